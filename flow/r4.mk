# RELEASE 4.0: RELEASE 3.1'S FUNCTION WITH ITS WEAKNESSES FIXED, NEW BASE
# Release 3.1's five patches and release 4.0's change, applied in turn to a
# copy under build/, synthesized at the fast grade and laid out anew in the
# same outline with the same pins. One layout serves both grades.

R4_DIR = build/r4
R4_SRC = $(R4_DIR)/src
R4_PATCHES = $(RP_PATCHES) eco/release_4_0.patch
R4_RTL := $(subst $(LP_SRC)/,$(R4_SRC)/,$(LP_RTL))
R4_BENCH = $(R4_SRC)/model/frag_model_pkg.sv $(R4_SRC)/tb/frag_tb_pkg.sv $(R4_SRC)/tb/rems_frag_tb.sv
R4_SDC = $(LP_SDC)
R4_SETTINGS = flow/r4_settings.tcl
R4_SYNTH = $(R4_DIR)/synth/rems_frag.v
R4_LAYOUT = $(R4_DIR)/layout
R4_FAST_CONFIG = signoff/rems_frag_r4_fast.toml
R4_BASE_CONFIG = signoff/rems_frag_r4_base.toml
R4_WT_CONFIG = signoff/rems_frag_r4_wt.toml

.PHONY: r4-source r4-synth

# PATCHED COPY
$(R4_SRC)/inputs.sha256: $(R4_PATCHES) $(ECO1_SOURCES) FORCE
	@mkdir -p $(R4_SRC)
	@sha256sum $(R4_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -f $(R4_SRC)/applied; then rm $@.new; else \
	  echo "r4: applying $(R4_PATCHES) to a copy in $(R4_SRC)"; \
	  rm -rf $(R4_DIR)/patched $(R4_SRC)/applied && mkdir -p $(R4_DIR)/patched && \
	  cp -r rtl model tb $(R4_DIR)/patched/ && \
	  for patch in $(R4_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(R4_DIR)/patched < $$patch || exit 1; done && \
	  rsync -rc --delete $(R4_DIR)/patched/ $(R4_SRC)/ --exclude inputs.sha256 --exclude inputs.sha256.new && \
	  mv $@.new $@ && touch $(R4_SRC)/applied; fi
	@test -f $(R4_SRC)/applied

$(R4_RTL) $(R4_BENCH): $(R4_SRC)/inputs.sha256
	@test -f $@

r4-source: $(R4_SRC)/inputs.sha256

# SYNTHESIS
r4-synth: $(R4_SYNTH)

$(R4_SYNTH): private SYNTH_DIR := $(R4_DIR)/synth
$(R4_SYNTH): private RTL := $(R4_RTL)
$(R4_SYNTH): private FUNC_SDC := $(R4_SDC)
$(R4_SYNTH): private CELL_VT := $(LP_CELL_VT)
$(R4_SYNTH): $(R4_RTL) $(R4_SDC) $(SYNTH_TOOL_FILES)
	$(synthesize)

# LAYOUT
# The release flow's stages on the new netlist, with release 3.0's spares,
# revision cells and grid, and the pins of release 1.0's placed DEF.
R4_PIN_SOURCE = build/layout/7_place.def
R4_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(R4_LAYOUT) LAYOUT_NETLIST=$(R4_SYNTH) \
  LAYOUT_SDC=$(R4_SDC) FLOW_GRADE_SETTINGS=$(R4_SETTINGS) VIEWS_DIR=$(R4_DIR)/views CTS_START=7_spare \
  FINAL_SOURCE=$(R4_LAYOUT)/13_hold.odb PIN_SOURCE_DEF=$(R4_PIN_SOURCE)

.PHONY: r4-place r4-spare r4-cts r4-global-route r4-route r4-finish r4-power-sources

r4-place: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) place

r4-spare: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) $(R4_LAYOUT)/7_spare.odb

r4-cts: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) cts

r4-global-route: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) global-route

r4-route: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) route

r4-finish: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) finish

r4-power-sources: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) power-sources

# SPARE CELLS
# Release 3.0's plan: cluster centres from the placed design, then the
# spares and the revision cells at them.
$(R4_LAYOUT)/spare_clusters.txt: $(R4_LAYOUT)/7_place.def $(LP_SPARE_PLAN) flow/spare_clusters.py
	$(PYTHON) -B flow/spare_clusters.py $< --plan $(LP_SPARE_PLAN) \
	  $(addprefix --macro-lef ,$(MACRO_LEFS)) -o $@ | tee $(R4_LAYOUT)/logs/spare_clusters.log

$(R4_LAYOUT)/7_spare.odb $(R4_LAYOUT)/7_spare.def &: private LAYOUT_DIR := $(R4_LAYOUT)
$(R4_LAYOUT)/7_spare.odb $(R4_LAYOUT)/7_spare.def &: $(R4_LAYOUT)/7_place.odb $(R4_LAYOUT)/spare_clusters.txt \
    $(LP_SPARE_PLAN) flow/fast_spare.tcl $(LAYOUT_COMMON)
	$(call run_stage,fast_spare,7_spare,SPARE_PLAN=$(LP_SPARE_PLAN) SPARE_CLUSTERS=$(R4_LAYOUT)/spare_clusters.txt)

$(R4_LAYOUT)/13_hold.odb: private LAYOUT_DIR := $(R4_LAYOUT)
$(R4_LAYOUT)/13_hold.odb: $(R4_LAYOUT)/12_eco.odb $(LP_SPARE_PLAN) flow/fast_hold.tcl $(LAYOUT_COMMON)
	$(call run_stage,fast_hold,13_hold,HOLD_START_DB=$(R4_LAYOUT)/12_eco.odb SPARE_PLAN=$(LP_SPARE_PLAN))

.PHONY: r4
r4: r4-finish r4-power-sources

# Setup, hold, limits and clock trees of the final layout, on its extracted
# parasitics, which the hold split reads too.
.PHONY: r4-timing
r4-timing: $(R4_SYNTH) $(R4_PIN_SOURCE)
	$(R4_MAKE) timing

# DRY RUN OF A METAL SPIN
# Not released: release 4.0's routed layout with MINOR 1 by metal alone,
# judged by sign-off's frozen check against release 4.0, and proved equal to
# a copy of the RTL with MINOR 1.
R4_DRY_DIR = build/r4_dry
R4_DRY_LAYOUT = $(R4_DRY_DIR)/layout
R4_DRY_CONFIG = signoff/rems_frag_r4_dry.toml
R4_DRY_RTL := $(subst $(R4_SRC)/,$(R4_DRY_DIR)/src/,$(R4_RTL))
R4_DRY_REVISION = 0x0401

$(R4_DRY_LAYOUT)/revision.odb: private LAYOUT_DIR := $(R4_DRY_LAYOUT)
$(R4_DRY_LAYOUT)/revision.odb: $(R4_LAYOUT)/final.def flow/fast_revision_eco.tcl flow/settings.tcl
	$(call run_stage,fast_revision_eco,revision,REVISION_START_DEF=$(R4_LAYOUT)/final.def \
	  REVISION_VALUE=$(R4_DRY_REVISION))

$(R4_DRY_LAYOUT)/final.odb $(R4_DRY_LAYOUT)/final.def $(R4_DRY_LAYOUT)/final.v &: private LAYOUT_DIR := $(R4_DRY_LAYOUT)
$(R4_DRY_LAYOUT)/final.odb $(R4_DRY_LAYOUT)/final.def $(R4_DRY_LAYOUT)/final.v &: $(R4_DRY_LAYOUT)/revision.odb \
    flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(R4_DRY_LAYOUT)/revision.odb)

$(R4_DRY_RTL) &: $(R4_RTL)
	@mkdir -p $(R4_DRY_DIR)/src
	rsync -rc --delete $(R4_SRC)/rtl/ $(R4_DRY_DIR)/src/rtl/
	sed -i "s/REVISION_MINOR  = 8'd0;/REVISION_MINOR  = 8'd1;/" $(R4_DRY_DIR)/src/rtl/frag_regs.sv
	grep -q "REVISION_MINOR  = 8'd1;" $(R4_DRY_DIR)/src/rtl/frag_regs.sv

.PHONY: r4-dry-run r4-dry-equiv
r4-dry-run: $(R4_DRY_LAYOUT)/final.def
	signoff run $(R4_DRY_CONFIG) --only frozen --out $(R4_DRY_DIR)/signoff | tee $(R4_DRY_DIR)/signoff.log
	@grep -q "^PASS  frozen" $(R4_DRY_DIR)/signoff.log
	@$(PYTHON) -c "import json, sys; print('r4-dry-run figures:', json.load(open(sys.argv[1]))['figures'])" \
	  $(R4_DRY_DIR)/signoff/report.json

r4-dry-equiv: private RTL = $(R4_DRY_RTL)
r4-dry-equiv: private CELL_VT = $(LP_CELL_VT)
r4-dry-equiv: private SYNTH_DIR = $(R4_DIR)/synth
r4-dry-equiv: private EQUIV_DIR = $(R4_DRY_DIR)/equiv
r4-dry-equiv: $(R4_DRY_LAYOUT)/final.v $(R4_DRY_RTL) $(R4_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(R4_DRY_LAYOUT)/final.v)

# EQUIVALENCE
.PHONY: r4-equiv r4-equiv-placed
r4-equiv r4-equiv-placed: private RTL = $(R4_RTL)
r4-equiv r4-equiv-placed: private SYNTH_DIR = $(R4_DIR)/synth
r4-equiv r4-equiv-placed: private CELL_VT = $(LP_CELL_VT)
r4-equiv: private EQUIV_DIR = $(R4_DIR)/equiv
r4-equiv-placed: private EQUIV_DIR = $(R4_DIR)/equiv_placed

r4-equiv: $(R4_LAYOUT)/final.v $(R4_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(R4_LAYOUT)/final.v)

r4-equiv-placed: $(R4_LAYOUT)/7_place.v $(R4_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(R4_LAYOUT)/7_place.v)

# PICTURE WITH THE SPARES AND REVISION CELLS MARKED
.PHONY: r4-picture
r4-picture: doc/layout_r4.png

doc/layout_r4.png: $(R4_LAYOUT)/final.def flow/picture.tcl flow/mark_spare_cells.py $(LP_SPARE_PLAN)
	@mkdir -p $(R4_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(R4_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(R4_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(R4_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_spare_cells.py $(R4_LAYOUT)/layout.png --def $< --plan $(LP_SPARE_PLAN) \
	  --revision "$$(awk '$$1 == "revision" {print $$2}' $(LP_SPARE_PLAN))" -o $@

# The clock-tree stage orders the chains again by leaf.
$(R4_LAYOUT)/8_cts.odb: flow/scan_leaf_order.tcl
