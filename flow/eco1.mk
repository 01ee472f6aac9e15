# ECO 1: REPORT RATE LIMIT
# Release 1.0 stays as it is. The patch in eco/ is applied to a copy of the
# RTL, model and bench under build/, which is synthesized again, and the
# layout of release 1.0 takes on the new netlist in one scripted stage.

ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/rate_limit.patch
ECO1_NEW_RTL = frag_rate_limit.sv
ECO1_RTL := $(addprefix $(ECO1_SRC)/,$(RTL)) $(ECO1_NEW_RTL:%=$(ECO1_SRC)/rtl/%)
ECO1_SOURCES := $(RTL) $(wildcard model/*.sv) $(wildcard tb/*.sv)
ECO1_SYNTH = $(ECO1_DIR)/synth/rems_frag.v
ECO1_CONFIG = signoff/rems_frag_eco1.toml

.PHONY: eco1-source eco1-synth

# PATCHED COPY
# The copy is made again only when the patch or a released source changes
# in content, and a copied file is replaced only where its content changes,
# so that a change of the bench alone leaves synthesis and layout as they are.
$(ECO1_SRC)/inputs.sha256: $(ECO1_PATCH) $(ECO1_SOURCES) FORCE
	@mkdir -p $(ECO1_SRC)
	@sha256sum $(ECO1_PATCH) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -f $(ECO1_SRC)/applied; then rm $@.new; else \
	  echo "eco1: applying $(ECO1_PATCH) to a copy in $(ECO1_SRC)"; \
	  rm -rf $(ECO1_DIR)/patched $(ECO1_SRC)/applied && mkdir -p $(ECO1_DIR)/patched && \
	  cp -r rtl model tb $(ECO1_DIR)/patched/ && \
	  patch -p1 -s -f --no-backup-if-mismatch -d $(ECO1_DIR)/patched < $(ECO1_PATCH) && \
	  rsync -rc --delete $(ECO1_DIR)/patched/ $(ECO1_SRC)/ --exclude inputs.sha256 --exclude inputs.sha256.new && \
	  mv $@.new $@ && touch $(ECO1_SRC)/applied; fi
	@test -f $(ECO1_SRC)/applied

$(ECO1_RTL) $(ECO1_SRC)/model/frag_model_pkg.sv $(ECO1_SRC)/tb/rems_frag_tb.sv: $(ECO1_SRC)/inputs.sha256
	@test -f $@

eco1-source: $(ECO1_SRC)/inputs.sha256

.PHONY: FORCE
FORCE:

# SYNTHESIS OF THE PATCHED RTL
eco1-synth: $(ECO1_SYNTH)

# The build follows the choices of the released one, so that the logic that
# the patch leaves alone comes out as it was.
RELEASE_SYNTH := $(SYNTH_NETLIST)
$(ECO1_SYNTH): private SYNTH_DIR := $(ECO1_DIR)/synth
$(ECO1_SYNTH): private RTL := $(ECO1_RTL)
$(ECO1_SYNTH): private SYNTH_LIKE := $(dir $(RELEASE_SYNTH))choices.txt
$(ECO1_SYNTH): $(ECO1_RTL) $(FUNC_SDC) $(SYNTH_TOOL_FILES) $(RELEASE_SYNTH)
	$(synthesize)

# NETLIST WITH THE START'S SCAN CHAINS
RELEASE_LAYOUT := $(LAYOUT_DIR)
ECO1_START := $(RELEASE_LAYOUT)/final
ECO1_LAYOUT = $(ECO1_DIR)/layout
ECO1_NETLIST = $(ECO1_DIR)/scan_netlist.v

$(ECO1_NETLIST) $(ECO1_DIR)/new_flops.txt &: $(ECO1_SYNTH) $(ECO1_START).v $(RELEASE_LAYOUT)/scan_chains.txt \
    flow/eco1_scan_netlist.py
	$(PYTHON) -B flow/eco1_scan_netlist.py $(ECO1_SYNTH) --layout-netlist $(ECO1_START).v \
	  --chains $(RELEASE_LAYOUT)/scan_chains.txt -o $(ECO1_NETLIST) --new-flops $(ECO1_DIR)/new_flops.txt

# ECO STAGE
# One stage on the routed database of release 1.0: netlist update, legal
# places for the new cells, scan stitch, incremental global and detailed
# route, repair of what misses, fill.
ECO1_HOOKS = tools/eco_hooks.tcl

$(ECO1_LAYOUT)/eco1.odb $(ECO1_LAYOUT)/scan_chains.txt &: private LAYOUT_DIR := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/eco1.odb $(ECO1_LAYOUT)/scan_chains.txt &: $(ECO1_START).odb $(RELEASE_LAYOUT)/scan_chains.txt \
    $(ECO1_NETLIST) flow/eco1.tcl $(ECO1_HOOKS) $(ROUTE_COMMON)
	$(call run_stage,eco1,eco1,ECO_START_DB=$(ECO1_START).odb ECO_NETLIST=$(ECO1_NETLIST) \
	  ECO_START_CHAINS=$(RELEASE_LAYOUT)/scan_chains.txt ECO_HOOKS=$(ECO1_HOOKS))

# FINAL VIEWS OF THE ECO
$(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v &: private LAYOUT_DIR := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v &: $(ECO1_LAYOUT)/eco1.odb flow/final.tcl \
    $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(ECO1_LAYOUT)/eco1.odb)

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def flow/gds_merge.py scripts/layout_files.py flow/settings.tcl
	@echo "layout: GDS, log in $(ECO1_LAYOUT)/logs/final_gds.log"
	@$(PYTHON) -B flow/gds_merge.py $< -o $@ > $(ECO1_LAYOUT)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(ECO1_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

$(ECO1_LAYOUT)/reports/final_timing.rpt: private LAYOUT_DIR := $(ECO1_LAYOUT)
$(ECO1_LAYOUT)/reports/final_timing.rpt: $(ECO1_LAYOUT)/final.odb flow/report_timing.tcl $(ROUTE_COMMON)
	$(call run_stage,report_timing,final_timing,TIMING_DB=$(ECO1_LAYOUT)/final.odb)

.PHONY: eco1 eco1-timing
eco1: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/final.gds

eco1-timing: $(ECO1_LAYOUT)/reports/final_timing.rpt
	@cat $<

# EQUIVALENCE OF THE ECO
# The ECO netlist against the patched RTL, guided by the stages of its
# synthesis; the synthesized netlist of the patch alone with eco1-equiv-synth.
.PHONY: eco1-equiv eco1-equiv-synth
eco1-equiv eco1-equiv-synth: private RTL := $(ECO1_RTL)
eco1-equiv eco1-equiv-synth: private SYNTH_DIR := $(ECO1_DIR)/synth
eco1-equiv eco1-equiv-synth: private EQUIV_DIR := $(ECO1_DIR)/equiv

eco1-equiv: $(ECO1_LAYOUT)/final.v $(ECO1_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(ECO1_LAYOUT)/final.v)

eco1-equiv-synth: $(ECO1_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(ECO1_SYNTH))

# START CELLS THAT GO OR MOVE
# The sign-off configuration's exceptions to the frozen placement, written
# from the ECO stage's record; sign-off compares the committed copy with it.
$(ECO1_LAYOUT)/frozen.toml: $(ECO1_LAYOUT)/eco1.odb flow/eco1_frozen.py
	$(PYTHON) -B flow/eco1_frozen.py $(ECO1_LAYOUT)/reports/eco1_cells.txt -o $@

.PHONY: eco1-frozen
eco1-frozen: $(ECO1_LAYOUT)/frozen.toml
	@cmp -s $< signoff/rems_frag_eco1.frozen.toml && echo "eco1-frozen: the committed exceptions are current" \
	  || { cp $< signoff/rems_frag_eco1.frozen.toml; echo "eco1-frozen: signoff/rems_frag_eco1.frozen.toml written anew"; }

# OWN CHECKS ON THE ECO LAYOUT
# Scan shift through every chain, four-state run of the patched RTL after
# reset, instances and SLVT share, and the floorplan and scan targets.
ECO1_CHECKS_DIR = $(CHECKS_DIR)/eco1

.PHONY: eco1-checks eco1-check-scan-shift eco1-check-xprop eco1-check-cells eco1-check-floorplan eco1-ir-map
eco1-checks: eco1-check-scan-shift eco1-check-xprop eco1-check-cells eco1-check-floorplan eco1-check-counter-wrap \
  eco1-check-counter-wrap-selftest

eco1-check-scan-shift: $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(ECO1_LAYOUT)/final.v --chains $(ECO1_LAYOUT)/scan_chains.txt \
	  --out $(ECO1_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(ECO1_CHECKS_DIR)/scan_shift/netlist.v $(MACRO_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(ECO1_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(ECO1_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(ECO1_CHECKS_DIR)/scan_shift/sim.log

eco1-check-xprop: $(ECO1_RTL) $(MACRO_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(ECO1_RTL) $(MACRO_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(ECO1_CHECKS_DIR)/xprop/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(ECO1_CHECKS_DIR)/xprop/sim.log

eco1-check-cells: $(ECO1_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

eco1-check-floorplan: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $(ECO1_LAYOUT)/final.def --chains $(ECO1_LAYOUT)/scan_chains.txt

# The IR map of the ECO from its own sign-off run.
ECO1_SIGNOFF_DIR = build/signoff/rems_frag_eco1

eco1-ir-map:
	$(PYTHON) -B scripts/ir_map.py $(ECO1_SIGNOFF_DIR)/ir --def $(ECO1_LAYOUT)/final.def -o doc/ir_map_eco1.png

# HAND-OFF VIEWS OF RELEASE 1.1
# The views of release 1.0's recipes, from the ECO layout into their own
# folder; the LEF must equal release 1.0's.
ECO1_VIEWS_DIR = $(ECO1_DIR)/views

.PHONY: eco1-views eco1-ir-views
eco1-views: $(ECO1_LAYOUT)/final.odb $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/final.v $(ECO1_LAYOUT)/final.gds views
	$(MAKE) --no-print-directory views VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_LAYOUT=$(ECO1_LAYOUT)
	cmp $(VIEWS_DIR)/rems_frag.lef $(ECO1_VIEWS_DIR)/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(ECO1_VIEWS_DIR)/rems_frag_pins.csv
	@echo "eco1-views: LEF and pin list equal release 1.0's"

eco1-ir-views:
	$(MAKE) --no-print-directory ir-views VIEWS_DIR=$(ECO1_VIEWS_DIR) VIEWS_LAYOUT=$(ECO1_LAYOUT) \
	  IR_DIR=$(ECO1_SIGNOFF_DIR)/ir

# PICTURE WITH THE ECO CELLS MARKED
.PHONY: eco1-picture
eco1-picture: doc/layout_eco1.png

doc/layout_eco1.png: $(ECO1_LAYOUT)/final.def $(ECO1_LAYOUT)/eco1.odb flow/picture.tcl flow/mark_eco_cells.py
	@mkdir -p $(ECO1_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(ECO1_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(ECO1_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(ECO1_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_eco_cells.py $(ECO1_LAYOUT)/layout.png --def $< \
	  --cells $(ECO1_LAYOUT)/reports/eco1_cells.txt -o $@

# COUNTER WRAP
# DROP_RPT_LIMIT wraps at 2^32, which no bench run reaches: the register
# block of the patch alone counts through the end from a forced start.
WRAP_BENCH = tests/counter_wrap_tb.sv
WRAP_DIR = $(ECO1_CHECKS_DIR)/counter_wrap
ECO1_REGS_RTL = $(ECO1_SRC)/rtl/frag_regs.sv $(ECO1_SRC)/rtl/frag_clock_gate.sv

.PHONY: eco1-check-counter-wrap eco1-check-counter-wrap-selftest
eco1-check-counter-wrap: $(ECO1_RTL) $(WRAP_BENCH) $(CELL_MODELS)
	$(call simulate,counter_wrap_tb,$(ECO1_REGS_RTL) $(WRAP_BENCH),$(CELL_MODELS),$(WRAP_DIR)/sim.log)
	@! grep "WRAP FAIL" $(WRAP_DIR)/sim.log
	@grep "^WRAP PASS: the counter wraps" $(WRAP_DIR)/sim.log

# A copy of the register block whose counters step by two must fail.
eco1-check-counter-wrap-selftest: $(ECO1_RTL) $(WRAP_BENCH) $(CELL_MODELS)
	@mkdir -p $(WRAP_DIR)_selftest
	sed 's/counter <= counter + 32.d1;/counter <= counter + 32'"'"'d2;/' $(ECO1_SRC)/rtl/frag_regs.sv \
	  > $(WRAP_DIR)_selftest/frag_regs.sv
	@! cmp -s $(ECO1_SRC)/rtl/frag_regs.sv $(WRAP_DIR)_selftest/frag_regs.sv
	$(call simulate,counter_wrap_tb,$(WRAP_DIR)_selftest/frag_regs.sv $(ECO1_SRC)/rtl/frag_clock_gate.sv $(WRAP_BENCH),$(CELL_MODELS),$(WRAP_DIR)_selftest/sim.log)
	@grep "WRAP FAIL" $(WRAP_DIR)_selftest/sim.log
	@! grep -q "^WRAP PASS: the counter wraps" $(WRAP_DIR)_selftest/sim.log
	@echo "eco1-check-counter-wrap-selftest: the counter that steps by two fails as planted"
