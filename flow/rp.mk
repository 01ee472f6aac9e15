# RELEASE 3.1: MACRO READ DATA TAKEN BEFORE THE NEXT EDGE, BOTH GRADES
# Release 3.0's four patches and the fetch fix of the report generator,
# applied in turn to a copy under build/, which is synthesized again for the
# equivalence reference. The layout is release 3.0's routed database with
# the fix made in spare cells and metal, then MINOR 1 by metal.

RP_DIR = build/rp
RP_SRC = $(RP_DIR)/src
RP_PATCHES = $(LP_PATCHES) eco/quote_fetch.patch
RP_RTL := $(subst $(LP_SRC)/,$(RP_SRC)/,$(LP_RTL))
RP_BENCH = $(RP_SRC)/model/frag_model_pkg.sv $(RP_SRC)/tb/frag_tb_pkg.sv $(RP_SRC)/tb/rems_frag_tb.sv
RP_SYNTH = $(RP_DIR)/synth/rems_frag.v
RP_FIX = $(RP_DIR)/fix
RP_LAYOUT = $(RP_DIR)/layout
RP_PLAN = flow/quote_fetch_eco.txt
RP_REVISION = 0x0301
RP_FAST_CONFIG = signoff/rems_frag_rp_fast.toml
RP_BASE_CONFIG = signoff/rems_frag_rp_base.toml

.PHONY: rp-source rp-synth

# PATCHED COPY
$(RP_SRC)/inputs.sha256: $(RP_PATCHES) $(ECO1_SOURCES) FORCE
	@mkdir -p $(RP_SRC)
	@sha256sum $(RP_PATCHES) $(ECO1_SOURCES) > $@.new
	@if cmp -s $@.new $@ && test -f $(RP_SRC)/applied; then rm $@.new; else \
	  echo "rp: applying $(RP_PATCHES) to a copy in $(RP_SRC)"; \
	  rm -rf $(RP_DIR)/patched $(RP_SRC)/applied && mkdir -p $(RP_DIR)/patched && \
	  cp -r rtl model tb $(RP_DIR)/patched/ && \
	  for patch in $(RP_PATCHES); do \
	    patch -p1 -s -f --no-backup-if-mismatch -d $(RP_DIR)/patched < $$patch || exit 1; done && \
	  rsync -rc --delete $(RP_DIR)/patched/ $(RP_SRC)/ --exclude inputs.sha256 --exclude inputs.sha256.new && \
	  mv $@.new $@ && touch $(RP_SRC)/applied; fi
	@test -f $(RP_SRC)/applied

$(RP_RTL) $(RP_BENCH): $(RP_SRC)/inputs.sha256
	@test -f $@

rp-source: $(RP_SRC)/inputs.sha256

# SYNTHESIS OF THE PATCHED RTL
# The reference of the metal fix, synthesized with release 3.0's choices.
rp-synth: $(RP_SYNTH)

$(RP_SYNTH): private SYNTH_DIR := $(RP_DIR)/synth
$(RP_SYNTH): private RTL := $(RP_RTL)
$(RP_SYNTH): private FUNC_SDC := $(LP_SDC)
$(RP_SYNTH): private CELL_VT := $(LP_CELL_VT)
$(RP_SYNTH): private SYNTH_LIKE := $(dir $(LP_SYNTH))choices.txt
$(RP_SYNTH): $(RP_RTL) $(LP_SDC) $(SYNTH_TOOL_FILES) $(LP_SYNTH)
	$(synthesize)

# METAL FIX OF THE FETCH
# Release 1.3's stage on release 3.0's routed DEF: the spares of the plan
# take their connections, and only the changed nets are routed, on M4 and
# below, while every other wire is held. The plan has no MINOR select.
$(RP_FIX)/eco2.odb: private LAYOUT_DIR := $(RP_FIX)
$(RP_FIX)/eco2.odb: $(LP_LAYOUT)/final.def $(RP_PLAN) flow/eco2.tcl flow/settings.tcl
	$(call run_stage,eco2,eco2,ECO2_START_DEF=$(LP_LAYOUT)/final.def ECO2_PLAN=$(RP_PLAN) REVISION_MINOR=1)

$(RP_FIX)/final.odb $(RP_FIX)/final.def $(RP_FIX)/final.v &: private LAYOUT_DIR := $(RP_FIX)
$(RP_FIX)/final.odb $(RP_FIX)/final.def $(RP_FIX)/final.v &: $(RP_FIX)/eco2.odb flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(RP_FIX)/eco2.odb)

# MINOR 1
# Bit 0 of REVISION moves onto its tie-high cell, as in release 3.0's dry run.
$(RP_LAYOUT)/revision.odb: private LAYOUT_DIR := $(RP_LAYOUT)
$(RP_LAYOUT)/revision.odb: $(RP_FIX)/final.def flow/fast_revision_eco.tcl flow/settings.tcl
	$(call run_stage,fast_revision_eco,revision,REVISION_START_DEF=$(RP_FIX)/final.def \
	  REVISION_VALUE=$(RP_REVISION))

# The spares left, the tie and revision cells and their nets are held again,
# since both stages start from a DEF.
$(RP_LAYOUT)/held.odb: private LAYOUT_DIR := $(RP_LAYOUT)
$(RP_LAYOUT)/held.odb: $(RP_LAYOUT)/revision.odb $(LP_SPARE_PLAN) $(RP_FIX)/eco2.odb flow/spare_hold.tcl \
    $(LAYOUT_COMMON)
	$(call run_stage,spare_hold,held,HOLD_START_DB=$(RP_LAYOUT)/revision.odb SPARE_PLAN=$(LP_SPARE_PLAN) \
	  SPARE_USED=$(RP_FIX)/reports/eco2_spares.txt)

$(RP_LAYOUT)/final.odb $(RP_LAYOUT)/final.def $(RP_LAYOUT)/final.v &: private LAYOUT_DIR := $(RP_LAYOUT)
$(RP_LAYOUT)/final.odb $(RP_LAYOUT)/final.def $(RP_LAYOUT)/final.v &: $(RP_LAYOUT)/held.odb \
    flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(RP_LAYOUT)/held.odb)

$(RP_LAYOUT)/final.gds: $(RP_LAYOUT)/final.def flow/gds_merge.py scripts/layout_files.py flow/settings.tcl
	@echo "layout: GDS, log in $(RP_LAYOUT)/logs/final_gds.log"
	@$(PYTHON) -B flow/gds_merge.py $< -o $@ > $(RP_LAYOUT)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(RP_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

# The fix joins no chain, and the spares, their clusters and the supply
# bumps are release 3.0's.
$(RP_LAYOUT)/scan_chains.txt $(RP_LAYOUT)/spare_clusters.txt $(RP_LAYOUT)/power_sources.toml: \
    $(RP_LAYOUT)/%: $(LP_LAYOUT)/%
	@mkdir -p $(@D)
	cp $< $@

.PHONY: rp rp-timing
rp: $(RP_LAYOUT)/final.def $(RP_LAYOUT)/final.v $(RP_LAYOUT)/final.gds $(RP_LAYOUT)/scan_chains.txt \
  $(RP_LAYOUT)/spare_clusters.txt $(RP_LAYOUT)/power_sources.toml

$(RP_LAYOUT)/reports/final_timing.rpt: private LAYOUT_DIR := $(RP_LAYOUT)
$(RP_LAYOUT)/reports/final_timing.rpt: private LAYOUT_SDC := $(LP_SDC)
$(RP_LAYOUT)/reports/final_timing.rpt: $(RP_LAYOUT)/final.odb flow/report_timing.tcl $(ROUTE_COMMON)
	$(call run_stage,report_timing,final_timing,TIMING_DB=$(RP_LAYOUT)/final.odb FLOW_GRADE_SETTINGS=$(LP_SETTINGS))

rp-timing: $(RP_LAYOUT)/reports/final_timing.rpt
	@cat $<

# EQUIVALENCE OF THE METAL FIX
# The final netlist, spares included, against the patched RTL, guided by the
# stages of that RTL's synthesis.
.PHONY: rp-equiv rp-equiv-synth
rp-equiv rp-equiv-synth: private RTL = $(RP_RTL)
rp-equiv rp-equiv-synth: private SYNTH_DIR = $(RP_DIR)/synth
rp-equiv rp-equiv-synth: private CELL_VT = $(LP_CELL_VT)
rp-equiv rp-equiv-synth: private EQUIV_DIR = $(RP_DIR)/equiv

rp-equiv: $(RP_LAYOUT)/final.v $(RP_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(RP_LAYOUT)/final.v)

rp-equiv-synth: $(RP_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(RP_SYNTH))

# MASK LIST
# Release 3.0 against release 3.1, layer by layer: metal and via layers up
# to M4 only.
.PHONY: rp-mask-list
rp-mask-list: $(LP_LAYOUT)/final.gds $(RP_LAYOUT)/final.gds scripts/mask_list.py
	$(PYTHON) -B scripts/mask_list.py $(LP_LAYOUT)/final.gds $(RP_LAYOUT)/final.gds --top rems_frag \
	  --tech $(KLAYOUT_TECH) --allow $(MASK_LIST_ALLOW) -o $(RP_DIR)/mask_list.txt

# PICTURE WITH THE FIX'S SPARES MARKED
.PHONY: rp-picture
rp-picture: doc/layout_rp.png

doc/layout_rp.png: $(RP_LAYOUT)/final.def flow/picture.tcl flow/mark_spare_cells.py $(RP_FIX)/eco2.odb
	@mkdir -p $(RP_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(RP_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(RP_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(RP_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_spare_cells.py $(RP_LAYOUT)/layout.png --def $< --plan $(LP_SPARE_PLAN) \
	  --used $(RP_FIX)/reports/eco2_spares.txt -o $@
