# RELEASE 3.0: THE 1.333 GHZ GRADE AT LOWER POWER
# Release 1.3's function with the released patches, then the revision patch
# of release 3.0 and the clock gates of the SRAM macros, applied in turn to a
# copy under build/ and laid out anew at 750 ps in the same outline, with the
# same pins. Releases 1.0 to 2.0.1 keep their own sources and folders.

LP_DIR = build/lp
LP_SRC = $(LP_DIR)/src
LP_PATCHES = $(ECO2_PATCHES) eco/revision_3_0.patch eco/sram_clock_gate.patch
LP_NEW_RTL = frag_rate_limit.sv frag_revision_bit.sv
LP_RTL := $(addprefix $(LP_SRC)/,$(RTL)) $(LP_NEW_RTL:%=$(LP_SRC)/rtl/%)
LP_SDC = constraints/fast_func.sdc
LP_SETTINGS = flow/lp_settings.tcl
LP_SYNTH = $(LP_DIR)/synth/rems_frag.v
LP_LAYOUT = $(LP_DIR)/layout
LP_CONFIG = signoff/rems_frag_lp.toml

# The grade's slow-corner libraries: every threshold, since synthesis
# weighs each cell's leakage against its delay.
LP_CELL_VT = R L SL

.PHONY: lp-source lp-synth

# PATCHED COPY
$(LP_SRC)/inputs.sha256: $(LP_PATCHES) $(ECO1_SOURCES) FORCE
	@mkdir -p $(LP_SRC)
	@sha256sum $(LP_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -f $(LP_SRC)/applied; then rm $@.new; else \
	  echo "lp: applying $(LP_PATCHES) to a copy in $(LP_SRC)"; \
	  rm -rf $(LP_DIR)/patched $(LP_SRC)/applied && mkdir -p $(LP_DIR)/patched && \
	  cp -r rtl model tb $(LP_DIR)/patched/ && \
	  for patch in $(LP_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(LP_DIR)/patched < $$patch || exit 1; done && \
	  rsync -rc --delete $(LP_DIR)/patched/ $(LP_SRC)/ --exclude inputs.sha256 --exclude inputs.sha256.new && \
	  mv $@.new $@ && touch $(LP_SRC)/applied; fi
	@test -f $(LP_SRC)/applied

$(LP_RTL) $(LP_SRC)/model/frag_model_pkg.sv $(LP_SRC)/tb/rems_frag_tb.sv: $(LP_SRC)/inputs.sha256
	@test -f $@

lp-source: $(LP_SRC)/inputs.sha256

# SYNTHESIS
lp-synth: $(LP_SYNTH)

$(LP_SYNTH): private SYNTH_DIR := $(LP_DIR)/synth
$(LP_SYNTH): private RTL := $(LP_RTL)
$(LP_SYNTH): private FUNC_SDC := $(LP_SDC)
$(LP_SYNTH): private CELL_VT := $(LP_CELL_VT)
$(LP_SYNTH): $(LP_RTL) $(LP_SDC) $(SYNTH_TOOL_FILES)
	$(synthesize)

# LAYOUT
# The release flow's stages, run by a make of their own on the grade's
# netlist, constraints and settings. Spares and the revision cells' places
# come in a stage between placement and the clock trees.
# The pins are release 1.0's, taken from its placed DEF, so that the grade
# drops into the same slot.
LP_PIN_SOURCE = build/layout/7_place.def
LP_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(LP_LAYOUT) LAYOUT_NETLIST=$(LP_SYNTH) \
  LAYOUT_SDC=$(LP_SDC) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) VIEWS_DIR=$(LP_DIR)/views CTS_START=7_spare \
  FINAL_SOURCE=$(LP_LAYOUT)/13_hold.odb PIN_SOURCE_DEF=$(LP_PIN_SOURCE)

.PHONY: lp-place lp-spare lp-cts lp-global-route lp-finish

lp-place: $(LP_SYNTH) $(LP_PIN_SOURCE)
	$(LP_MAKE) place

lp-spare: $(LP_SYNTH) $(LP_PIN_SOURCE)
	$(LP_MAKE) $(LP_LAYOUT)/7_spare.odb

lp-cts: $(LP_SYNTH) $(LP_PIN_SOURCE)
	$(LP_MAKE) cts

lp-global-route: $(LP_SYNTH) $(LP_PIN_SOURCE)
	$(LP_MAKE) global-route

lp-finish: $(LP_SYNTH) $(LP_PIN_SOURCE)
	$(LP_MAKE) finish

# SPARE CELLS
# Cluster centres from the placed design, then the spares at them.
LP_SPARE_PLAN = flow/lp_spare_cells.txt

$(LP_LAYOUT)/spare_clusters.txt: $(LP_LAYOUT)/7_place.def $(LP_SPARE_PLAN) flow/spare_clusters.py
	$(PYTHON) -B flow/spare_clusters.py $< --plan $(LP_SPARE_PLAN) \
	  $(addprefix --macro-lef ,$(MACRO_LEFS)) -o $@ | tee $(LP_LAYOUT)/logs/spare_clusters.log

$(LP_LAYOUT)/7_spare.odb $(LP_LAYOUT)/7_spare.def &: private LAYOUT_DIR := $(LP_LAYOUT)
$(LP_LAYOUT)/7_spare.odb $(LP_LAYOUT)/7_spare.def &: $(LP_LAYOUT)/7_place.odb $(LP_LAYOUT)/spare_clusters.txt \
    $(LP_SPARE_PLAN) flow/fast_spare.tcl $(LAYOUT_COMMON)
	$(call run_stage,fast_spare,7_spare,SPARE_PLAN=$(LP_SPARE_PLAN) SPARE_CLUSTERS=$(LP_LAYOUT)/spare_clusters.txt)

# Once routed and repaired, the spare flops and clock gates are held too.
$(LP_LAYOUT)/13_hold.odb: private LAYOUT_DIR := $(LP_LAYOUT)
$(LP_LAYOUT)/13_hold.odb: $(LP_LAYOUT)/12_eco.odb $(LP_SPARE_PLAN) flow/fast_hold.tcl $(LAYOUT_COMMON)
	$(call run_stage,fast_hold,13_hold,HOLD_START_DB=$(LP_LAYOUT)/12_eco.odb SPARE_PLAN=$(LP_SPARE_PLAN))

# SUPPLY BUMPS
# The feed points follow the grade's M9 straps under each bump.
.PHONY: lp-power-sources
lp-power-sources: $(LP_SYNTH) $(LP_PIN_SOURCE)
	$(LP_MAKE) power-sources

# DRY RUN OF A METAL SPIN
# Not released: release 3.0's routed layout with MINOR 1, made in metal alone
# by moving bit 0 of REVISION onto its tie-high cell, judged by sign-off's
# frozen check against release 3.0, and proved equal to a copy of the
# grade's RTL with MINOR 1.
LP_DRY_DIR = build/lp_dry
LP_DRY_LAYOUT = $(LP_DRY_DIR)/layout
LP_DRY_CONFIG = signoff/rems_frag_lp_dry.toml
LP_DRY_RTL := $(subst $(LP_SRC)/,$(LP_DRY_DIR)/src/,$(LP_RTL))
LP_DRY_REVISION = 0x0301

$(LP_DRY_LAYOUT)/revision.odb: private LAYOUT_DIR := $(LP_DRY_LAYOUT)
$(LP_DRY_LAYOUT)/revision.odb: $(LP_LAYOUT)/final.def flow/fast_revision_eco.tcl flow/settings.tcl
	$(call run_stage,fast_revision_eco,revision,REVISION_START_DEF=$(LP_LAYOUT)/final.def \
	  REVISION_VALUE=$(LP_DRY_REVISION))

$(LP_DRY_LAYOUT)/final.odb $(LP_DRY_LAYOUT)/final.def $(LP_DRY_LAYOUT)/final.v &: private LAYOUT_DIR := $(LP_DRY_LAYOUT)
$(LP_DRY_LAYOUT)/final.odb $(LP_DRY_LAYOUT)/final.def $(LP_DRY_LAYOUT)/final.v &: $(LP_DRY_LAYOUT)/revision.odb \
    flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(LP_DRY_LAYOUT)/revision.odb)

$(LP_DRY_RTL) &: $(LP_RTL)
	@mkdir -p $(LP_DRY_DIR)/src
	rsync -rc --delete $(LP_SRC)/rtl/ $(LP_DRY_DIR)/src/rtl/
	sed -i "s/REVISION_MINOR  = 8'd0;/REVISION_MINOR  = 8'd1;/" $(LP_DRY_DIR)/src/rtl/frag_regs.sv
	grep -q "REVISION_MINOR  = 8'd1;" $(LP_DRY_DIR)/src/rtl/frag_regs.sv

.PHONY: lp-dry-run lp-dry-equiv
lp-dry-run: $(LP_DRY_LAYOUT)/final.def
	signoff run $(LP_DRY_CONFIG) --only frozen --out $(LP_DRY_DIR)/signoff | tee $(LP_DRY_DIR)/signoff.log
	@grep -q "^PASS  frozen" $(LP_DRY_DIR)/signoff.log
	@$(PYTHON) -c "import json, sys; print('lp-dry-run figures:', json.load(open(sys.argv[1]))['figures'])" \
	  $(LP_DRY_DIR)/signoff/report.json

lp-dry-equiv: private RTL = $(LP_DRY_RTL)
lp-dry-equiv: private CELL_VT = $(LP_CELL_VT)
lp-dry-equiv: private SYNTH_DIR = $(LP_DIR)/synth
lp-dry-equiv: private EQUIV_DIR = $(LP_DRY_DIR)/equiv
lp-dry-equiv: $(LP_DRY_LAYOUT)/final.v $(LP_DRY_RTL) $(LP_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(LP_DRY_LAYOUT)/final.v)

# EQUIVALENCE
# The placed and the final netlists against the grade's RTL, guided by the
# stages of its synthesis.
.PHONY: lp-equiv lp-equiv-placed
lp-equiv lp-equiv-placed: private RTL = $(LP_RTL)
lp-equiv lp-equiv-placed: private SYNTH_DIR = $(LP_DIR)/synth
lp-equiv lp-equiv-placed: private CELL_VT = $(LP_CELL_VT)
lp-equiv: private EQUIV_DIR = $(LP_DIR)/equiv
lp-equiv-placed: private EQUIV_DIR = $(LP_DIR)/equiv_placed

lp-equiv: $(LP_LAYOUT)/final.v $(LP_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(LP_LAYOUT)/final.v)

lp-equiv-placed: $(LP_LAYOUT)/7_place.v $(LP_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(LP_LAYOUT)/7_place.v)

# PICTURE WITH THE SPARES AND REVISION CELLS MARKED
.PHONY: lp-picture
lp-picture: doc/layout_lp.png

doc/layout_lp.png: $(LP_LAYOUT)/final.def flow/picture.tcl flow/mark_spare_cells.py $(LP_SPARE_PLAN)
	@mkdir -p $(LP_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(LP_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(LP_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(LP_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_spare_cells.py $(LP_LAYOUT)/layout.png --def $< --plan $(LP_SPARE_PLAN) \
	  --revision "$$(awk '$$1 == "revision" {print $$2}' $(LP_SPARE_PLAN))" -o $@

# HAND-OFF VIEWS OF RELEASE 3.0
# The LEF and pin list must equal release 1.0's, since the grade is a
# drop-in; the timing models are written at the grade's periods, as for
# release 2.0.1.
LP_VIEWS_DIR = $(LP_DIR)/views
LP_SIGNOFF_DIR = build/signoff/rems_frag_lp
LP_VIEWS_MAKE = $(LP_MAKE) VIEWS_DIR=$(LP_VIEWS_DIR) VIEWS_LAYOUT=$(LP_LAYOUT) \
  VIEWS_SOURCE=$(LP_VIEWS_DIR)/names/named VIEW_NAMES_EXPECTED=32 VIEW_MODEL_MODES=flow/model_modes.tcl

.PHONY: lp-view-files lp-views lp-ir-views lp-ir-map
lp-view-files: $(LP_LAYOUT)/final.odb $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final.v $(LP_LAYOUT)/final.gds \
    $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv
	$(LP_VIEWS_MAKE) view-files
	cmp $(VIEWS_DIR)/rems_frag.lef $(LP_VIEWS_DIR)/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(LP_VIEWS_DIR)/rems_frag_pins.csv
	@echo "lp-views: LEF and pin list equal release 1.0's"

# The views with every check of release 1.0's views.
lp-views: lp-view-files views
	$(LP_VIEWS_MAKE) views

lp-ir-views:
	$(LP_VIEWS_MAKE) ir-views IR_DIR=$(LP_SIGNOFF_DIR)/ir

lp-ir-map:
	$(PYTHON) -B scripts/ir_map.py $(LP_SIGNOFF_DIR)/ir --def $(LP_LAYOUT)/final.def -o doc/ir_map_lp.png

# WORST PATHS
# The known-risk path families at SS on the sign-off run's parasitics, for
# releases 2.0 and 3.0 side by side.
.PHONY: lp-paths
lp-paths: $(LP_DIR)/paths/func_slow.txt $(FAST_DIR)/paths/func_slow.txt
	@cat $^

$(LP_DIR)/paths/func_slow.txt: private PATHS_LAYOUT = $(LP_LAYOUT)
$(LP_DIR)/paths/func_slow.txt: private PATHS_PARASITICS = $(LP_SIGNOFF_DIR)/parasitics
$(LP_DIR)/paths/func_slow.txt: $(LP_LAYOUT)/final.def $(LP_SIGNOFF_DIR)/parasitics/SS.spef
$(FAST_DIR)/paths/func_slow.txt: private PATHS_LAYOUT = $(FAST_LAYOUT)
$(FAST_DIR)/paths/func_slow.txt: private PATHS_PARASITICS = $(FAST_SIGNOFF_DIR)/parasitics
$(FAST_DIR)/paths/func_slow.txt: $(FAST_LAYOUT)/final.def $(FAST_SIGNOFF_DIR)/parasitics/SS.spef
$(LP_DIR)/paths/func_slow.txt $(FAST_DIR)/paths/func_slow.txt: flow/report_paths.tcl flow/settings.tcl $(LP_SDC)
	@mkdir -p $(@D)
	PATHS_MODE=func PATHS_CORNER=slow PATHS_DEF=$(PATHS_LAYOUT)/final.def PATHS_SPEF=$(PATHS_PARASITICS)/SS.spef \
	  PATHS_SDC=$(LP_SDC) PATHS_REPORT=$@.part LAYOUT_DIR=$(PATHS_LAYOUT) \
	  $(OPENROAD) -no_init -exit flow/report_paths.tcl > $(@D)/func_slow.log 2>&1 || { tail -20 $(@D)/func_slow.log; exit 1; }
	@mv $@.part $@
