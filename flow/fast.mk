# RELEASE 2.0: THE 1.333 GHZ GRADE
# Release 1.3's function, the released patches and the revision patch of
# release 2.0 applied in turn to a copy under build/, laid out anew at 750 ps
# in the same outline. The released sources, constraints and layouts stay as
# they are: the grade has its own constraints, settings and build folder.

FAST_DIR = build/fast
FAST_SRC = $(FAST_DIR)/src
FAST_PATCHES = $(ECO2_PATCHES) eco/revision_2_0.patch
FAST_NEW_RTL = frag_rate_limit.sv frag_revision_bit.sv
FAST_RTL := $(addprefix $(FAST_SRC)/,$(RTL)) $(FAST_NEW_RTL:%=$(FAST_SRC)/rtl/%)
FAST_SDC = constraints/fast_func.sdc
FAST_SETTINGS = flow/fast_settings.tcl
FAST_SYNTH = $(FAST_DIR)/synth/rems_frag.v
FAST_LAYOUT = $(FAST_DIR)/layout
FAST_CONFIG = signoff/rems_frag_fast.toml

# The grade's slow-corner libraries: every threshold, since synthesis
# weighs each cell's leakage against its delay.
FAST_CELL_VT = R L SL

.PHONY: fast-source fast-synth

# PATCHED COPY
$(FAST_SRC)/inputs.sha256: $(FAST_PATCHES) $(ECO1_SOURCES) FORCE
	@mkdir -p $(FAST_SRC)
	@sha256sum $(FAST_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -f $(FAST_SRC)/applied; then rm $@.new; else \
	  echo "fast: applying $(FAST_PATCHES) to a copy in $(FAST_SRC)"; \
	  rm -rf $(FAST_DIR)/patched $(FAST_SRC)/applied && mkdir -p $(FAST_DIR)/patched && \
	  cp -r rtl model tb $(FAST_DIR)/patched/ && \
	  for patch in $(FAST_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(FAST_DIR)/patched < $$patch || exit 1; done && \
	  rsync -rc --delete $(FAST_DIR)/patched/ $(FAST_SRC)/ --exclude inputs.sha256 --exclude inputs.sha256.new && \
	  mv $@.new $@ && touch $(FAST_SRC)/applied; fi
	@test -f $(FAST_SRC)/applied

$(FAST_RTL) $(FAST_SRC)/model/frag_model_pkg.sv $(FAST_SRC)/tb/rems_frag_tb.sv: $(FAST_SRC)/inputs.sha256
	@test -f $@

fast-source: $(FAST_SRC)/inputs.sha256

# SYNTHESIS
fast-synth: $(FAST_SYNTH)

$(FAST_SYNTH): private SYNTH_DIR := $(FAST_DIR)/synth
$(FAST_SYNTH): private RTL := $(FAST_RTL)
$(FAST_SYNTH): private FUNC_SDC := $(FAST_SDC)
$(FAST_SYNTH): private CELL_VT := $(FAST_CELL_VT)
$(FAST_SYNTH): $(FAST_RTL) $(FAST_SDC) $(SYNTH_TOOL_FILES)
	$(synthesize)

# LAYOUT
# The release flow's stages, run by a make of their own on the grade's
# netlist, constraints and settings. Spares and the revision cells' places
# come in a stage between placement and the clock trees.
# The pins are release 1.0's, taken from its placed DEF, so that the grade
# drops into the same slot.
FAST_PIN_SOURCE = build/layout/7_place.def
FAST_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(FAST_LAYOUT) LAYOUT_NETLIST=$(FAST_SYNTH) \
  LAYOUT_SDC=$(FAST_SDC) FLOW_GRADE_SETTINGS=$(FAST_SETTINGS) VIEWS_DIR=$(FAST_DIR)/views CTS_START=7_spare \
  FINAL_SOURCE=$(FAST_LAYOUT)/13_hold.odb PIN_SOURCE_DEF=$(FAST_PIN_SOURCE)

.PHONY: fast-place fast-spare fast-cts fast-global-route fast-finish

fast-place: $(FAST_SYNTH) $(FAST_PIN_SOURCE)
	$(FAST_MAKE) place

fast-spare: $(FAST_SYNTH) $(FAST_PIN_SOURCE)
	$(FAST_MAKE) $(FAST_LAYOUT)/7_spare.odb

fast-cts: $(FAST_SYNTH) $(FAST_PIN_SOURCE)
	$(FAST_MAKE) cts

fast-global-route: $(FAST_SYNTH) $(FAST_PIN_SOURCE)
	$(FAST_MAKE) global-route

fast-finish: $(FAST_SYNTH) $(FAST_PIN_SOURCE)
	$(FAST_MAKE) finish

# SPARE CELLS
# Cluster centres from the placed design, then the spares at them.
FAST_SPARE_PLAN = flow/fast_spare_cells.txt

$(FAST_LAYOUT)/spare_clusters.txt: $(FAST_LAYOUT)/7_place.def $(FAST_SPARE_PLAN) flow/spare_clusters.py
	$(PYTHON) -B flow/spare_clusters.py $< --plan $(FAST_SPARE_PLAN) \
	  $(addprefix --macro-lef ,$(MACRO_LEFS)) -o $@ | tee $(FAST_LAYOUT)/logs/spare_clusters.log

$(FAST_LAYOUT)/7_spare.odb $(FAST_LAYOUT)/7_spare.def &: private LAYOUT_DIR := $(FAST_LAYOUT)
$(FAST_LAYOUT)/7_spare.odb $(FAST_LAYOUT)/7_spare.def &: $(FAST_LAYOUT)/7_place.odb $(FAST_LAYOUT)/spare_clusters.txt \
    $(FAST_SPARE_PLAN) flow/fast_spare.tcl $(LAYOUT_COMMON)
	$(call run_stage,fast_spare,7_spare,SPARE_PLAN=$(FAST_SPARE_PLAN) SPARE_CLUSTERS=$(FAST_LAYOUT)/spare_clusters.txt)

# Once routed and repaired, the spare flops and clock gates are held too.
$(FAST_LAYOUT)/13_hold.odb: private LAYOUT_DIR := $(FAST_LAYOUT)
$(FAST_LAYOUT)/13_hold.odb: $(FAST_LAYOUT)/12_eco.odb $(FAST_SPARE_PLAN) flow/fast_hold.tcl $(LAYOUT_COMMON)
	$(call run_stage,fast_hold,13_hold,HOLD_START_DB=$(FAST_LAYOUT)/12_eco.odb SPARE_PLAN=$(FAST_SPARE_PLAN))

# SUPPLY BUMPS
# The feed points follow the grade's M9 straps under each bump.
.PHONY: fast-power-sources
fast-power-sources: $(FAST_SYNTH) $(FAST_PIN_SOURCE)
	$(FAST_MAKE) power-sources

# DRY RUN OF A METAL SPIN
# Not released: release 2.0's routed layout with MINOR 1, made in metal alone
# by moving bit 0 of REVISION onto its tie-high cell, judged by sign-off's
# frozen check against release 2.0, and proved equal to a copy of the
# grade's RTL with MINOR 1.
FAST_DRY_DIR = build/fast_dry
FAST_DRY_LAYOUT = $(FAST_DRY_DIR)/layout
FAST_DRY_CONFIG = signoff/rems_frag_fast_dry.toml
FAST_DRY_RTL := $(subst $(FAST_SRC)/,$(FAST_DRY_DIR)/src/,$(FAST_RTL))
FAST_DRY_REVISION = 0x0201

$(FAST_DRY_LAYOUT)/revision.odb: private LAYOUT_DIR := $(FAST_DRY_LAYOUT)
$(FAST_DRY_LAYOUT)/revision.odb: $(FAST_LAYOUT)/final.def flow/fast_revision_eco.tcl flow/settings.tcl
	$(call run_stage,fast_revision_eco,revision,REVISION_START_DEF=$(FAST_LAYOUT)/final.def \
	  REVISION_VALUE=$(FAST_DRY_REVISION))

$(FAST_DRY_LAYOUT)/final.odb $(FAST_DRY_LAYOUT)/final.def $(FAST_DRY_LAYOUT)/final.v &: private LAYOUT_DIR := $(FAST_DRY_LAYOUT)
$(FAST_DRY_LAYOUT)/final.odb $(FAST_DRY_LAYOUT)/final.def $(FAST_DRY_LAYOUT)/final.v &: $(FAST_DRY_LAYOUT)/revision.odb \
    flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(FAST_DRY_LAYOUT)/revision.odb)

$(FAST_DRY_RTL) &: $(FAST_RTL)
	@mkdir -p $(FAST_DRY_DIR)/src
	rsync -rc --delete $(FAST_SRC)/rtl/ $(FAST_DRY_DIR)/src/rtl/
	sed -i "s/REVISION_MINOR  = 8'd0;/REVISION_MINOR  = 8'd1;/" $(FAST_DRY_DIR)/src/rtl/frag_regs.sv
	grep -q "REVISION_MINOR  = 8'd1;" $(FAST_DRY_DIR)/src/rtl/frag_regs.sv

.PHONY: fast-dry-run fast-dry-equiv
fast-dry-run: $(FAST_DRY_LAYOUT)/final.def
	signoff run $(FAST_DRY_CONFIG) --only frozen --out $(FAST_DRY_DIR)/signoff | tee $(FAST_DRY_DIR)/signoff.log
	@grep -q "^PASS  frozen" $(FAST_DRY_DIR)/signoff.log
	@$(PYTHON) -c "import json, sys; print('fast-dry-run figures:', json.load(open(sys.argv[1]))['figures'])" \
	  $(FAST_DRY_DIR)/signoff/report.json

fast-dry-equiv: private RTL = $(FAST_DRY_RTL)
fast-dry-equiv: private CELL_VT = $(FAST_CELL_VT)
fast-dry-equiv: private SYNTH_DIR = $(FAST_DIR)/synth
fast-dry-equiv: private EQUIV_DIR = $(FAST_DRY_DIR)/equiv
fast-dry-equiv: $(FAST_DRY_LAYOUT)/final.v $(FAST_DRY_RTL) $(FAST_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(FAST_DRY_LAYOUT)/final.v)

# EQUIVALENCE
# The placed and the final netlists against the grade's RTL, guided by the
# stages of its synthesis.
.PHONY: fast-equiv fast-equiv-placed
fast-equiv fast-equiv-placed: private RTL = $(FAST_RTL)
fast-equiv fast-equiv-placed: private SYNTH_DIR = $(FAST_DIR)/synth
fast-equiv fast-equiv-placed: private CELL_VT = $(FAST_CELL_VT)
fast-equiv: private EQUIV_DIR = $(FAST_DIR)/equiv
fast-equiv-placed: private EQUIV_DIR = $(FAST_DIR)/equiv_placed

fast-equiv: $(FAST_LAYOUT)/final.v $(FAST_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(FAST_LAYOUT)/final.v)

fast-equiv-placed: $(FAST_LAYOUT)/7_place.v $(FAST_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(FAST_LAYOUT)/7_place.v)

# PICTURE WITH THE SPARES AND REVISION CELLS MARKED
.PHONY: fast-picture
fast-picture: doc/layout_fast.png

doc/layout_fast.png: $(FAST_LAYOUT)/final.def flow/picture.tcl flow/mark_spare_cells.py $(FAST_SPARE_PLAN)
	@mkdir -p $(FAST_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(FAST_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(FAST_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(FAST_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_spare_cells.py $(FAST_LAYOUT)/layout.png --def $< --plan $(FAST_SPARE_PLAN) \
	  --revision "$$(awk '$$1 == "revision" {print $$2}' $(FAST_SPARE_PLAN))" -o $@

# HAND-OFF VIEWS OF RELEASE 2.0
# The LEF and pin list must equal release 1.0's, since the grade is a
# drop-in; the timing models are written at the grade's periods.
FAST_VIEWS_DIR = $(FAST_DIR)/views
FAST_SIGNOFF_DIR = build/signoff/rems_frag_fast
# Release 2.0.1 issues the views again from the same layout: with plain names
# for the 32 revision cells, which the SAIF reader could not find under the
# slash of their wrapper, and with models that keep the test_mode net's
# transitions (flow/model_modes.tcl).
FAST_VIEWS_MAKE = $(FAST_MAKE) VIEWS_DIR=$(FAST_VIEWS_DIR) VIEWS_LAYOUT=$(FAST_LAYOUT) \
  VIEWS_SOURCE=$(FAST_VIEWS_DIR)/names/named VIEW_NAMES_EXPECTED=32 VIEW_MODEL_MODES=flow/model_modes.tcl

.PHONY: fast-view-files fast-views fast-ir-views fast-ir-map
fast-view-files: $(FAST_LAYOUT)/final.odb $(FAST_LAYOUT)/final.def $(FAST_LAYOUT)/final.v $(FAST_LAYOUT)/final.gds \
    $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv
	$(FAST_VIEWS_MAKE) view-files
	cmp $(VIEWS_DIR)/rems_frag.lef $(FAST_VIEWS_DIR)/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(FAST_VIEWS_DIR)/rems_frag_pins.csv
	@echo "fast-views: LEF and pin list equal release 1.0's"

# The views with every check of release 1.0's views.
fast-views: fast-view-files views
	$(FAST_VIEWS_MAKE) views

fast-ir-views:
	$(FAST_VIEWS_MAKE) ir-views IR_DIR=$(FAST_SIGNOFF_DIR)/ir

fast-ir-map:
	$(PYTHON) -B scripts/ir_map.py $(FAST_SIGNOFF_DIR)/ir --def $(FAST_LAYOUT)/final.def -o doc/ir_map_fast.png

# RELEASE 2.0.1
# The views' GDS against release 2.0's, layer by layer, with no layer allowed
# to differ; FAST_REFERENCE_GDS may name the GDS of release 2.0's own run.
# Then the netlist's equivalence and the model's self-test of the fault that
# the mode file mends.
FAST_REFERENCE_GDS ?= $(FAST_LAYOUT)/final.gds

.PHONY: fast-gds-compare fast-model-modes-selftest fast-views-checks
fast-gds-compare: $(FAST_REFERENCE_GDS) $(FAST_VIEWS_DIR)/rems_frag.gds scripts/mask_list.py
	$(PYTHON) -B scripts/mask_list.py $(FAST_REFERENCE_GDS) $(FAST_VIEWS_DIR)/rems_frag.gds --top rems_frag \
	  --tech $(KLAYOUT_TECH) -o $(FAST_VIEWS_DIR)/work/gds_compare.txt

fast-model-modes-selftest:
	$(FAST_VIEWS_MAKE) model-modes-selftest

fast-views-checks: fast-gds-compare fast-views-equiv fast-views-equiv-selftest fast-model-modes-selftest

# The hand-off netlist of release 2.0.1, whose names alone differ, against
# release 2.0's routed netlist, register by register. The self-test plants a
# tie-low in place of the tie-high of REVISION bit 9, which must fail.
.PHONY: fast-views-equiv fast-views-equiv-selftest
fast-views-equiv fast-views-equiv-selftest: private CELL_VT = $(FAST_CELL_VT)

fast-views-equiv: $(FAST_LAYOUT)/final.v $(FAST_VIEWS_DIR)/rems_frag.v $(EQUIV_TOOL_FILES)
	$(call check_netlists,$(FAST_LAYOUT)/final.v,$(FAST_VIEWS_DIR)/rems_frag.v,$(FAST_DIR)/equiv_views)

fast-views-equiv-selftest: $(FAST_LAYOUT)/final.v $(FAST_VIEWS_DIR)/rems_frag.v $(EQUIV_TOOL_FILES)
	@mkdir -p $(FAST_DIR)/equiv_views_selftest_in
	@sed 's/^ TIEHIx1_ASAP7_75t_R \(\\u_regs.g_revision_bit\[9\]\.u_bit\.u_tie_high  \)(\.H(/ TIELOx1_ASAP7_75t_R \1(.L(/' \
	  $(FAST_VIEWS_DIR)/rems_frag.v > $(FAST_DIR)/equiv_views_selftest_in/planted.v
	@test $$(cmp -l $(FAST_VIEWS_DIR)/rems_frag.v $(FAST_DIR)/equiv_views_selftest_in/planted.v | wc -l) -gt 0
	@if $(EQUIV_NETLISTS) $(FAST_LAYOUT)/final.v $(FAST_DIR)/equiv_views_selftest_in/planted.v $(FAST_DIR)/equiv_views_selftest \
	    > $(FAST_DIR)/equiv_views_selftest.log 2>&1; then \
	  echo "the netlist with REVISION bit 9 tied low passed" >&2; exit 1; fi
	@grep -q "no proof that" $(FAST_DIR)/equiv_views_selftest.log
	@echo "fast-views-equiv-selftest: the netlist with REVISION bit 9 tied low fails as planted"
