# RELEASE 1.3: REVISION REGISTER, METAL ONLY
# Release 1.2 stays as it is. Its patch of release 1.1 and the revision
# patch are applied in turn to a copy of the RTL, model and bench under
# build/, which is synthesized again for the equivalence reference, and the
# change is made on release 1.2's routed database with its spare cells and
# metal alone.

ECO2_DIR = build/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(ECO1_PATCH) eco/revision.patch
ECO2_RTL := $(addprefix $(ECO2_SRC)/,$(RTL)) $(ECO1_NEW_RTL:%=$(ECO2_SRC)/rtl/%)
ECO2_SYNTH = $(ECO2_DIR)/synth/rems_frag.v
ECO2_CONFIG = signoff/rems_frag_eco2.toml

.PHONY: eco2-source eco2-synth

# TWICE-PATCHED COPY
$(ECO2_SRC)/inputs.sha256: $(ECO2_PATCHES) $(ECO1_SOURCES) FORCE
	@mkdir -p $(ECO2_SRC)
	@sha256sum $(ECO2_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO2_SRC)/applied; then rm $@.new; else \
	  echo "eco2: applying $(ECO2_PATCHES) to a copy in $(ECO2_SRC)"; \
	  rm -rf $(ECO2_DIR)/patched $(ECO2_SRC)/applied && mkdir -p $(ECO2_DIR)/patched && \
	  cp -r rtl model tb $(ECO2_DIR)/patched/ && \
	  for patch in $(ECO2_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(ECO2_DIR)/patched < $$patch || exit 1; done && \
	  rsync -rc --delete $(ECO2_DIR)/patched/ $(ECO2_SRC)/ --exclude inputs.sha256 --exclude inputs.sha256.new && \
	  mv $@.new $@ && touch $(ECO2_SRC)/applied; fi
	@test -f $(ECO2_SRC)/applied

$(ECO2_RTL) $(ECO2_SRC)/model/frag_model_pkg.sv $(ECO2_SRC)/tb/rems_frag_tb.sv: $(ECO2_SRC)/inputs.sha256
	@test -f $@

eco2-source: $(ECO2_SRC)/inputs.sha256

# SYNTHESIS OF THE PATCHED RTL
# The reference of the metal fix: the twice-patched RTL synthesized with the
# choices of the release run, as release 1.1's was.
eco2-synth: $(ECO2_SYNTH)

$(ECO2_SYNTH): private SYNTH_DIR := $(ECO2_DIR)/synth
$(ECO2_SYNTH): private RTL := $(ECO2_RTL)
$(ECO2_SYNTH): private SYNTH_LIKE := $(dir $(RELEASE_SYNTH))choices.txt
$(ECO2_SYNTH): $(ECO2_RTL) $(FUNC_SDC) $(SYNTH_TOOL_FILES) $(RELEASE_SYNTH)
	$(synthesize)

# METAL FIX
# One stage on release 1.2's routed DEF: the spares of the plan take their
# connections and the MINOR selects, and only the changed nets are routed,
# on M4 and below, while every other wire is held.
ECO2_LAYOUT = $(ECO2_DIR)/layout
ECO2_START = $(SPARE_LAYOUT)/final
ECO2_PLAN = flow/revision_eco.txt
REVISION_MINOR = 3

$(ECO2_LAYOUT)/eco2.odb: private LAYOUT_DIR := $(ECO2_LAYOUT)
$(ECO2_LAYOUT)/eco2.odb: $(ECO2_START).def $(ECO2_PLAN) flow/eco2.tcl flow/settings.tcl
	$(call run_stage,eco2,eco2,ECO2_START_DEF=$(ECO2_START).def ECO2_PLAN=$(ECO2_PLAN) REVISION_MINOR=$(REVISION_MINOR))

# The fix joins no chain, so the chains are release 1.1's.
$(ECO2_LAYOUT)/scan_chains.txt: $(SPARE_LAYOUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# FINAL VIEWS
$(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v &: private LAYOUT_DIR := $(ECO2_LAYOUT)
$(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v &: $(ECO2_LAYOUT)/eco2.odb flow/final.tcl \
    $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(ECO2_LAYOUT)/eco2.odb)

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/gds_merge.py scripts/layout_files.py flow/settings.tcl
	@echo "layout: GDS, log in $(ECO2_LAYOUT)/logs/final_gds.log"
	@$(PYTHON) -B flow/gds_merge.py $< -o $@ > $(ECO2_LAYOUT)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

$(ECO2_LAYOUT)/reports/final_timing.rpt: private LAYOUT_DIR := $(ECO2_LAYOUT)
$(ECO2_LAYOUT)/reports/final_timing.rpt: $(ECO2_LAYOUT)/final.odb flow/report_timing.tcl $(ROUTE_COMMON)
	$(call run_stage,report_timing,final_timing,TIMING_DB=$(ECO2_LAYOUT)/final.odb)

.PHONY: eco2 eco2-timing
eco2: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.gds $(ECO2_LAYOUT)/scan_chains.txt

eco2-timing: $(ECO2_LAYOUT)/reports/final_timing.rpt
	@cat $<

# EQUIVALENCE OF THE METAL FIX
# The final netlist, spares included, against the twice-patched RTL, guided
# by the stages of that RTL's synthesis; eco2-equiv-synth proves the
# synthesis itself.
.PHONY: eco2-equiv eco2-equiv-synth
eco2-equiv eco2-equiv-synth: private RTL = $(ECO2_RTL)
eco2-equiv eco2-equiv-synth: private SYNTH_DIR = $(ECO2_DIR)/synth
eco2-equiv eco2-equiv-synth: private EQUIV_DIR = $(ECO2_DIR)/equiv

eco2-equiv: $(ECO2_LAYOUT)/final.v $(ECO2_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(ECO2_LAYOUT)/final.v)

eco2-equiv-synth: $(ECO2_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(ECO2_SYNTH))

# The stage must refuse a plan that taps a net with a wire above M4.
.PHONY: eco2-stage-selftest
eco2-stage-selftest: private LAYOUT_DIR = $(CHECKS_DIR)/eco2/stage_selftest
eco2-stage-selftest: $(ECO2_START).def flow/eco2.tcl tests/cases/revision_eco_high.txt
	@mkdir -p $(CHECKS_DIR)/eco2/stage_selftest/logs
	@if $(MAKE) --no-print-directory eco2-stage-case LAYOUT_DIR=$(CHECKS_DIR)/eco2/stage_selftest > /dev/null 2>&1; then \
	  echo "eco2-stage-selftest: the stage took a plan that changes M5" >&2; exit 1; fi
	@grep -q "net4164 uses M5" $(CHECKS_DIR)/eco2/stage_selftest/logs/eco2.log \
	  || { echo "eco2-stage-selftest: the stage failed, but not on the M5 wire" >&2; exit 1; }
	@echo "eco2-stage-selftest: the stage refused the plan that taps net4164 on M5"

.PHONY: eco2-stage-case
eco2-stage-case:
	$(call run_stage,eco2,eco2,ECO2_START_DEF=$(ECO2_START).def ECO2_PLAN=tests/cases/revision_eco_high.txt REVISION_MINOR=3)

# OWN CHECKS ON THE METAL FIX
# The spares against the plan with those in use, the stage's refusal of a
# fix above M4, scan shift through every chain, a four-state run of the
# twice-patched RTL after reset, instances and SLVT share, and the floorplan
# and scan targets.
ECO2_CHECKS_DIR = $(CHECKS_DIR)/eco2

.PHONY: eco2-checks eco2-check-spares eco2-check-scan-shift eco2-check-xprop eco2-check-cells eco2-check-floorplan
eco2-checks: eco2-check-spares eco2-stage-selftest eco2-check-netlist eco2-netlist-diff-selftest eco2-check-scan-shift \
  eco2-check-xprop eco2-check-cells \
  eco2-check-floorplan

$(ECO2_LAYOUT)/reports/spare_dont_touch.txt: private LAYOUT_DIR := $(ECO2_LAYOUT)
$(ECO2_LAYOUT)/reports/spare_dont_touch.txt: $(ECO2_LAYOUT)/final.odb flow/spare_dont_touch.tcl $(SPARE_PLAN)
	$(call run_stage,spare_dont_touch,spare_dont_touch,SPARE_DB=$(ECO2_LAYOUT)/final.odb SPARE_PLAN=$(SPARE_PLAN))

eco2-check-spares: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/reports/spare_dont_touch.txt
	$(PYTHON) -B scripts/check_spares.py $(ECO2_LAYOUT)/final.def --plan $(SPARE_PLAN) \
	  --dont-touch $(ECO2_LAYOUT)/reports/spare_dont_touch.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --used $(ECO2_LAYOUT)/reports/eco2_spares.txt --figures $(ECO2_LAYOUT)/reports/spare_figures.txt

eco2-check-scan-shift: $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(ECO2_LAYOUT)/final.v --chains $(ECO2_LAYOUT)/scan_chains.txt \
	  --out $(ECO2_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(ECO2_CHECKS_DIR)/scan_shift/netlist.v $(MACRO_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(ECO2_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(ECO2_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(ECO2_CHECKS_DIR)/scan_shift/sim.log

eco2-check-xprop: $(ECO2_RTL) $(MACRO_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(ECO2_RTL) $(MACRO_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(ECO2_CHECKS_DIR)/xprop/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(ECO2_CHECKS_DIR)/xprop/sim.log

eco2-check-cells: $(ECO2_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

eco2-check-floorplan: $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $(ECO2_LAYOUT)/final.def --chains $(ECO2_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(SPARE_PLAN))

# DRY RUN OF A LATER SPIN
# Not released: release 1.3's layout with MINOR 4, made by the same stage,
# whose plan then moves the select wires alone, judged by sign-off's frozen
# check and goals against release 1.3. Its netlist is proved equal to a copy
# of the twice-patched RTL with MINOR 4.
ECO2_DRY_DIR = build/eco2_dry
ECO2_DRY_LAYOUT = $(ECO2_DRY_DIR)/layout
ECO2_DRY_CONFIG = signoff/rems_frag_eco2_dry.toml
ECO2_DRY_RTL := $(subst $(ECO2_SRC)/,$(ECO2_DRY_DIR)/src/,$(ECO2_RTL))

$(ECO2_DRY_LAYOUT)/eco2.odb: private LAYOUT_DIR := $(ECO2_DRY_LAYOUT)
$(ECO2_DRY_LAYOUT)/eco2.odb: $(ECO2_LAYOUT)/final.def $(ECO2_PLAN) flow/eco2.tcl flow/settings.tcl
	$(call run_stage,eco2,eco2,ECO2_START_DEF=$(ECO2_LAYOUT)/final.def ECO2_PLAN=$(ECO2_PLAN) REVISION_MINOR=4)

$(ECO2_DRY_LAYOUT)/final.odb $(ECO2_DRY_LAYOUT)/final.def $(ECO2_DRY_LAYOUT)/final.v &: private LAYOUT_DIR := $(ECO2_DRY_LAYOUT)
$(ECO2_DRY_LAYOUT)/final.odb $(ECO2_DRY_LAYOUT)/final.def $(ECO2_DRY_LAYOUT)/final.v &: $(ECO2_DRY_LAYOUT)/eco2.odb \
    flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(ECO2_DRY_LAYOUT)/eco2.odb)

$(ECO2_DRY_RTL) &: $(ECO2_RTL)
	@mkdir -p $(ECO2_DRY_DIR)/src
	rsync -rc --delete $(ECO2_SRC)/rtl/ $(ECO2_DRY_DIR)/src/rtl/
	sed -i "s/REVISION_MINOR  = 8'd3;/REVISION_MINOR  = 8'd4;/" $(ECO2_DRY_DIR)/src/rtl/frag_regs.sv
	grep -q "REVISION_MINOR  = 8'd4;" $(ECO2_DRY_DIR)/src/rtl/frag_regs.sv

.PHONY: eco2-dry-run eco2-dry-equiv
eco2-dry-run: $(ECO2_DRY_LAYOUT)/final.def
	signoff run $(ECO2_DRY_CONFIG) --only frozen --out $(ECO2_DRY_DIR)/signoff | tee $(ECO2_DRY_DIR)/signoff.log
	@grep -q "^PASS  frozen" $(ECO2_DRY_DIR)/signoff.log
	@$(PYTHON) -c "import json, sys; print('eco2-dry-run figures:', json.load(open(sys.argv[1]))['figures'])" \
	  $(ECO2_DRY_DIR)/signoff/report.json

eco2-dry-equiv: private RTL = $(ECO2_DRY_RTL)
eco2-dry-equiv: private SYNTH_DIR = $(ECO2_DIR)/synth
eco2-dry-equiv: private EQUIV_DIR = $(ECO2_DRY_DIR)/equiv
eco2-dry-equiv: $(ECO2_DRY_LAYOUT)/final.v $(ECO2_DRY_RTL) $(ECO2_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(ECO2_DRY_LAYOUT)/final.v)

# PICTURE WITH THE SPARES IN USE MARKED
.PHONY: eco2-picture
eco2-picture: doc/layout_eco2.png

doc/layout_eco2.png: $(ECO2_LAYOUT)/final.def flow/picture.tcl flow/mark_spare_cells.py $(ECO2_LAYOUT)/eco2.odb
	@mkdir -p $(ECO2_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(ECO2_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(ECO2_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(ECO2_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_spare_cells.py $(ECO2_LAYOUT)/layout.png --def $< --plan $(SPARE_PLAN) \
	  --used $(ECO2_LAYOUT)/reports/eco2_spares.txt -o $@

# HAND-OFF VIEWS OF RELEASE 1.3
ECO2_VIEWS_DIR = $(ECO2_DIR)/views
ECO2_SIGNOFF_DIR = build/signoff/rems_frag_eco2

.PHONY: eco2-views eco2-ir-views eco2-ir-map
eco2-views: $(ECO2_LAYOUT)/final.odb $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/final.v $(ECO2_LAYOUT)/final.gds \
    $(ECO2_LAYOUT)/scan_chains.txt views
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_LAYOUT=$(ECO2_LAYOUT)
	cmp $(VIEWS_DIR)/rems_frag.lef $(ECO2_VIEWS_DIR)/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(ECO2_VIEWS_DIR)/rems_frag_pins.csv
	@echo "eco2-views: LEF and pin list equal release 1.0's"

eco2-ir-views:
	$(MAKE) --no-print-directory ir-views VIEWS_DIR=$(ECO2_VIEWS_DIR) VIEWS_LAYOUT=$(ECO2_LAYOUT) \
	  IR_DIR=$(ECO2_SIGNOFF_DIR)/ir

eco2-ir-map:
	$(PYTHON) -B scripts/ir_map.py $(ECO2_SIGNOFF_DIR)/ir --def $(ECO2_LAYOUT)/final.def -o doc/ir_map_eco2.png

# GATE-LEVEL DIFFERENCE
# Registers, clock gate enables, macro inputs and outputs whose function
# differs between release 1.1's synthesis and that of the twice-patched RTL,
# by random simulation; then the final netlist of the fix against the
# second, with half the patterns drawn as reads of 0x2C.
REVISION_READ = rbus('u_regs.araddr_q') == 0x2C and rbus('u_regs.state') == 4

.PHONY: eco2-netlist-diff eco2-check-netlist eco2-netlist-diff-selftest
eco2-netlist-diff: $(ECO1_SYNTH) $(ECO2_SYNTH) scripts/netlist_diff.py
	$(PYTHON) -B scripts/netlist_diff.py diff $(ECO1_SYNTH) $(ECO2_SYNTH) -o $(ECO2_DIR)/netlist_diff.txt
	$(PYTHON) -B scripts/netlist_diff.py diff $(ECO1_SYNTH) $(ECO2_SYNTH) --focus "$(REVISION_READ)" \
	  -o $(ECO2_DIR)/netlist_diff_read.txt

eco2-check-netlist: $(ECO2_SYNTH) $(ECO2_LAYOUT)/final.v scripts/netlist_diff.py
	$(PYTHON) -B scripts/netlist_diff.py same $(ECO2_SYNTH) $(ECO2_LAYOUT)/final.v --focus "$(REVISION_READ)" \
	  -o $(ECO2_CHECKS_DIR)/netlist_same.txt

eco2-netlist-diff-selftest: $(ECO1_SYNTH) $(SPARE_LAYOUT)/final.v scripts/netlist_diff.py
	bash scripts/netlist_diff_selftest.sh $(ECO2_CHECKS_DIR)/netlist_diff_selftest $(ECO1_SYNTH) $(SPARE_LAYOUT)/final.v

# MASK LIST
# A layer-by-layer XOR of the GDS of releases 1.2 and 1.3: the masks of the
# metal spin, which fails on any change outside M1 to M4 and V1 to V3.
MASK_LIST_BEFORE = $(SPARE_LAYOUT)/final.gds
MASK_LIST_AFTER = $(ECO2_LAYOUT)/final.gds
MASK_LIST = $(ECO2_DIR)/mask_list.txt
MASK_LIST_ALLOW = M1,M2,M3,M4,V1,V2,V3
KLAYOUT_TECH = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt

.PHONY: mask-list mask-list-selftest
mask-list: $(MASK_LIST_BEFORE) $(MASK_LIST_AFTER) scripts/mask_list.py
	$(PYTHON) -B scripts/mask_list.py $(MASK_LIST_BEFORE) $(MASK_LIST_AFTER) --top rems_frag \
	  --tech $(KLAYOUT_TECH) --allow $(MASK_LIST_ALLOW) -o $(MASK_LIST)

mask-list-selftest: $(MASK_LIST_BEFORE) scripts/mask_list.py tests/cases/mask_list_case.py
	bash scripts/mask_list_selftest.sh $(ECO2_CHECKS_DIR)/mask_list_selftest $(MASK_LIST_BEFORE)
