# HOLD BUFFERS BY CAUSE
# A routed layout's hold buffers split by the paths that they pad, read from
# its final database and the SPEF of its timing report. The stage runs in a
# folder of its own and writes nothing back to the layout.

HOLD_CAUSES_DIR = build/hold_causes

# The layout's files are no prerequisites, since their own rules would
# rebuild a released layout. A digest of them stands in, and it changes only
# when one of them does.
# $(call hold_causes_rules,NAME,LAYOUT,NETLIST,SDC,SETTINGS)
define hold_causes_rules
$(HOLD_CAUSES_DIR)/$(1)/inputs.sha256: FORCE
	@mkdir -p $$(@D)
	@for file in $(2)/final.odb $(2)/final.def $(2)/reports/final.spef; do \
	  test -s $$$$file || { echo "hold-causes-$(1): $$$$file is missing" >&2; exit 1; }; done
	@sha256sum $(2)/final.odb $(2)/final.def $(2)/reports/final.spef > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_raw.txt $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_hops.txt \
    $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_check.txt &: private LAYOUT_DIR := $(HOLD_CAUSES_DIR)/$(1)
$(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_raw.txt $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_hops.txt \
    $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_check.txt &: private LAYOUT_NETLIST := $(3)
$(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_raw.txt $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_hops.txt \
    $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_check.txt &: private LAYOUT_SDC := $(4)
$(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_raw.txt $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_hops.txt \
    $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_check.txt &: $(HOLD_CAUSES_DIR)/$(1)/inputs.sha256 \
    flow/hold_causes.tcl flow/scenes.tcl flow/settings.tcl flow/load.tcl $(5) $(4) $(LAYOUT_SHIFT_SDC) $(LAYOUT_HOOKS)
	$$(call run_stage,hold_causes,hold_causes,HOLD_DB=$(2)/final.odb HOLD_SPEF=$(2)/reports/final.spef \
	  FLOW_GRADE_SETTINGS=$(5))

runs/hold_causes_$(subst .,_,$(1)).txt: $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_raw.txt \
    $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_hops.txt $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_check.txt \
    $(HOLD_CAUSES_DIR)/$(1)/inputs.sha256 scripts/hold_causes.py
	$(PYTHON) -B scripts/hold_causes.py $$< --hops $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_hops.txt \
	  --check $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_check.txt --def $(2)/final.def --name "release $(1)" \
	  -o $$@.part > $(HOLD_CAUSES_DIR)/$(1)/summary.log || { cat $(HOLD_CAUSES_DIR)/$(1)/summary.log; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
	@head -14 $$@

.PHONY: hold-causes-$(1) hold-causes-$(1)-selftest
hold-causes-$(1): runs/hold_causes_$(subst .,_,$(1)).txt

# A copy of the buffer table with one slack that is no number must fail.
hold-causes-$(1)-selftest: $(HOLD_CAUSES_DIR)/$(1)/reports/hold_causes_raw.txt $(HOLD_CAUSES_DIR)/$(1)/inputs.sha256 \
    scripts/hold_causes.py
	@awk 'BEGIN { FS = OFS = "\t" } NR == 3 { $$$$14 = "seven" } { print }' $$< > $(HOLD_CAUSES_DIR)/$(1)/selftest_raw.txt
	@if $(PYTHON) -B scripts/hold_causes.py $(HOLD_CAUSES_DIR)/$(1)/selftest_raw.txt --def $(2)/final.def \
	    -o $(HOLD_CAUSES_DIR)/$(1)/selftest.txt > $(HOLD_CAUSES_DIR)/$(1)/selftest.log; then \
	  echo "hold-causes-$(1)-selftest: the bad table passed" >&2; exit 1; fi
	@cat $(HOLD_CAUSES_DIR)/$(1)/selftest.log
	@grep -q "^FAIL hold_causes: .*selftest_raw.txt:3: 'seven' is not a number" $(HOLD_CAUSES_DIR)/$(1)/selftest.log
	@echo "hold-causes-$(1)-selftest: the bad line fails"
endef

ifeq ($(RP_LAYOUT),)
$(error flow/hold_causes.mk needs the release 3.1 variables of flow/rp.mk, so it is included after that file)
endif


# RELEASE 3.1
$(eval $(call hold_causes_rules,3.1,$(RP_LAYOUT),$(RP_SYNTH),$(LP_SDC),$(LP_SETTINGS)))

# RELEASE 4.0
$(eval $(call hold_causes_rules,4.0,$(R4_LAYOUT),$(R4_SYNTH),$(R4_SDC),$(R4_SETTINGS)))
