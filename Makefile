include tools/tools.mk

# The flow's scripts find the kit's platform through FLOW_HOME.
export FLOW_HOME

RTL = $(wildcard rtl/*.sv)
FUNC_SDC = constraints/func.sdc
SHIFT_SDC = constraints/shift.sdc
SIGNOFF_CONFIG = signoff/rems_frag.toml

.PHONY: synth equiv early floorplan place check-floorplan picture signoff python-packages

# SYNTHESIS

SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/rems_frag.v

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL) $(FUNC_SDC) $(SYNTH_TOOL_FILES)
	$(synthesize)

# EQUIVALENCE

EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = build/equiv

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(EQUIV_NETLIST))

# LAYOUT

# The layout's stages come from their own include. Without it every layout target fails.
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
floorplan place cts route finish check-floorplan check-floorplan-final picture:
	@echo "flow/layout.mk is missing, so '$@' cannot run" >&2
	@exit 1
endif

# ECO 1
include flow/eco1.mk

# RELEASE 1.2
include flow/spare.mk

# RELEASE 1.3
include flow/eco2.mk

# RELEASE 2.0 AND 2.0.1
include flow/fast.mk

# RELEASE 3.0
include flow/lp.mk

# RELEASE 3.1
include flow/rp.mk

# OWN CHECKS

include checks.mk
include flow/fast_checks.mk
include flow/lp_checks.mk
include flow/rp_checks.mk
include tools/window_sweep.mk

# CONSTRAINT CHECK

# The placed DEF once the layout include names it, else the synthesized netlist.
EARLY_DESIGN ?= $(SYNTH_NETLIST)

early: $(EARLY_DESIGN) $(FUNC_SDC) $(SHIFT_SDC)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DESIGN)

# PYTHON PACKAGES
# The IR map draws with matplotlib, which a fresh machine lacks.
PYTHON ?= python3

python-packages:
	$(PYTHON) -m pip install --quiet --disable-pip-version-check -r requirements.txt
	$(PYTHON) -c "import matplotlib"

# SIGN-OFF

# The whole sign-off, then the project's own checks on the final layout,
# the IR map drawn from the sign-off run's drop files, the IR part of the
# hand-off views, the self-tests of the views' checks and the worst paths on
# the sign-off parasitics. A verdict of FAIL or ERROR stops here; OPEN goes
# on, since its misses are listed as pending.
SIGNOFF_OPTIONS ?=

signoff: python-packages finish views $(LAYOUT_DIR)/power_sources.toml
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff.log
	@tail -1 build/signoff.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	$(MAKE) checks checks-selftest check-floorplan-final ir-map ir-views check-views-selftest ir-views-selftest signoff-paths
	$(MAKE) signoff-eco1
	$(MAKE) signoff-spare
	$(MAKE) signoff-eco2
	$(MAKE) signoff-fast
	$(MAKE) signoff-lp
	$(MAKE) signoff-rp

# The ECO of release 1.1 on the release 1.0 layout just rebuilt, its own
# sign-off configuration, and the own checks and views of its layout.
.PHONY: signoff-eco1
signoff-eco1: python-packages eco1 $(ECO1_LAYOUT)/frozen.toml eco1-views
	signoff run $(ECO1_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_eco1.log
	@tail -1 build/signoff_eco1.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	$(MAKE) eco1-checks eco1-ir-map eco1-ir-views eco1-picture

# Release 1.2's spare cells on the release 1.1 layout just rebuilt, its own
# sign-off configuration, and the own checks and views of its layout.
.PHONY: signoff-spare
signoff-spare: python-packages spare spare-views
	signoff run $(SPARE_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_spare.log
	@tail -1 build/signoff_spare.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	$(MAKE) spare-checks spare-ir-map spare-ir-views spare-picture

# Release 1.3's metal fix on the release 1.2 layout just rebuilt, its own
# sign-off configuration, the own checks and views of its layout, the mask
# list of the spin, and the dry run of a later spin with its equivalence.
.PHONY: signoff-eco2
signoff-eco2: python-packages eco2 eco2-synth eco2-views
	signoff run $(ECO2_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_eco2.log
	@tail -1 build/signoff_eco2.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	$(MAKE) eco2-checks eco2-equiv eco2-netlist-diff mask-list mask-list-selftest eco2-ir-map eco2-ir-views \
	  eco2-picture eco2-dry-run eco2-dry-equiv

# Release 2.0, the 1.333 GHz grade laid out anew, its own sign-off
# configuration with release 1.0's outline and pins frozen, the own checks,
# equivalence and views of its layout, its IR map and picture, and the dry
# run of a metal spin with its equivalence.
.PHONY: signoff-fast
# The views are release 2.0.1's: the same layout, with plain names and the
# models that keep the test_mode transitions, checked against release 2.0.
signoff-fast: python-packages fast-finish fast-power-sources fast-view-files
	signoff run $(FAST_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_fast.log
	@tail -1 build/signoff_fast.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	$(MAKE) fast-checks fast-equiv fast-ir-map fast-picture fast-dry-run fast-dry-equiv
	$(MAKE) fast-ir-views fast-views fast-views-checks

# Release 3.0, the fast grade on a new base at lower power, its own sign-off
# configuration with release 2.0's outline and pins frozen, the own checks,
# equivalence and views of its layout, its IR map and picture, and the dry
# run of a metal spin with its equivalence.
.PHONY: signoff-lp
signoff-lp: python-packages lp-finish lp-power-sources lp-view-files
	signoff run $(LP_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_lp.log
	@tail -1 build/signoff_lp.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	$(MAKE) lp-checks lp-equiv lp-ir-map lp-picture lp-dry-run lp-dry-equiv
	$(MAKE) lp-ir-views lp-views

# Release 3.1, a metal fix of release 3.0 for both grades: its sign-off at
# the fast grade's limits with release 3.0 frozen and at the 1.125 GHz
# grade's limits with release 1.3's outline and pins, the function checks
# with the write-through variant of the macros' read port, the bench runs
# with the kit's read port, the own checks, equivalence and views of its
# layout at both grades, the mask list of the spin and its picture.
RP_WT_CONFIG = signoff/rems_frag_rp_wt.toml

.PHONY: signoff-rp
signoff-rp: python-packages rp rp-synth
	signoff run $(RP_FAST_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_rp_fast.log
	@tail -1 build/signoff_rp_fast.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	signoff run $(RP_BASE_CONFIG) $(SIGNOFF_OPTIONS) | tee build/signoff_rp_base.log
	@tail -1 build/signoff_rp_base.log | grep -q '^SIGNOFF \(PASS\|OPEN\)'
	signoff run $(RP_WT_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rems_frag_rp_wt \
	  | tee build/signoff_rp_wt.log
	@tail -1 build/signoff_rp_wt.log | grep -q '^SIGNOFF PARTIAL'
	@! grep -q '^FAIL\|^ERROR' build/signoff_rp_wt.log
	$(MAKE) read-port-3.1 read-port-selftest rp-checks rp-equiv rp-mask-list rp-picture rp-ir-maps
	$(MAKE) rp-ir-views-fast rp-views-fast rp-ir-views-base rp-views-base

# CONTINUOUS INTEGRATION

# Function checks on the RTL, synthesis through placement with the floorplan
# checks, the constraint check on the placed design, and equivalence of the
# placed netlist to the RTL.
.PHONY: ci
ci:
	bash scripts/ci.sh
