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
