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
