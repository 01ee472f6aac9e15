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

# RELEASE 4.0
include flow/r4.mk

# OWN CHECKS

include checks.mk
include flow/fast_checks.mk
include flow/lp_checks.mk
include flow/rp_checks.mk
include flow/r4_checks.mk
include flow/scan_table.mk
include flow/hold_causes.mk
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

# Every release is rebuilt and signed off with its own checks. The releases
# form chains (1.0 to 1.3 on one layout, 2.0 and 2.0.1 on another, 3.0 and
# 3.1 on a third), and the targets below run side by side as far as their
# inputs allow, each tool at its own thread count. flow/release_chains.txt
# gives the order, the threads of each target and the share of the cores
# counted for a sign-off run; at most one whole sign-off runs at a time.
# A verdict of FAIL or ERROR stops that chain; OPEN goes on, since its misses
# are listed as pending. Any failed target fails make signoff and is named.
SIGNOFF_OPTIONS ?=
CHAIN_CORES ?= 15
CHAIN_SIGNOFFS ?= 1
RELEASE_CHAINS ?=
CHAIN_DIR = build/chains

signoff: python-packages
	$(PYTHON) -B scripts/release_chains.py flow/release_chains.txt --out $(CHAIN_DIR) --cores $(CHAIN_CORES) \
	  --signoffs $(CHAIN_SIGNOFFS) $(if $(RELEASE_CHAINS),--chains $(RELEASE_CHAINS))

# The scheduler of the chains must name a failed chain, skip what follows the
# failure in that chain and finish the other chain.
.PHONY: release-chains-selftest
release-chains-selftest: scripts/release_chains.py tests/cases/release_chains.mk tests/cases/release_chains_table.txt
	@rm -rf $(CHAIN_DIR)/selftest
	@mkdir -p $(CHAIN_DIR)
	@if $(PYTHON) -B scripts/release_chains.py tests/cases/release_chains_table.txt --out $(CHAIN_DIR)/selftest \
	    --makefile tests/cases/release_chains.mk --every 1 > $(CHAIN_DIR)/selftest.log 2>&1; then \
	  cat $(CHAIN_DIR)/selftest.log; echo "release-chains-selftest: a failed chain passed" >&2; exit 1; fi
	@grep -q "^FAIL chains two: second-signoff; skipped: second-checks$$" $(CHAIN_DIR)/selftest.log
	@grep -q "^first-checks .* passed$$" $(CHAIN_DIR)/selftest.log
	@echo "release-chains-selftest: the failed chain is named, its next target skipped, the other chain finished"

# Each release's final DEF and netlist against those of run rel13
.PHONY: release-compare
release-compare: runs/rel13_finals.sha256
	cd build && sha256sum -c $(CURDIR)/runs/rel13_finals.sha256

# $(call signoff_verdict,CONFIGURATION,LOG): a whole sign-off run that must end PASS or OPEN
define signoff_verdict
	signoff run $(1) $(SIGNOFF_OPTIONS) | tee $(2)
	@tail -1 $(2) | grep -q '^SIGNOFF \(PASS\|OPEN\)'
endef

.PHONY: release-1.0-build release-1.0-signoff release-1.0-checks

# Release 1.0: the whole sign-off, then the project's own checks on the final
# layout, the IR map drawn from the sign-off run's drop files, the IR part of
# the hand-off views, the self-tests of the views' checks and the worst paths
# on the sign-off parasitics.
release-1.0-build: finish views $(LAYOUT_DIR)/power_sources.toml

release-1.0-signoff:
	$(call signoff_verdict,$(SIGNOFF_CONFIG),build/signoff.log)

release-1.0-checks:
	$(MAKE) checks checks-selftest check-floorplan-final ir-map ir-views check-views-selftest ir-views-selftest signoff-paths

# Release 1.1: the ECO on the release 1.0 layout, its own sign-off
# configuration, and the own checks and views of its layout.
.PHONY: release-1.1-build release-1.1-signoff release-1.1-checks signoff-eco1
release-1.1-build: eco1 $(ECO1_LAYOUT)/frozen.toml eco1-views

release-1.1-signoff:
	$(call signoff_verdict,$(ECO1_CONFIG),build/signoff_eco1.log)

release-1.1-checks:
	$(MAKE) eco1-checks eco1-ir-map eco1-ir-views eco1-picture

# Release 1.2: spare cells on the release 1.1 layout, its own sign-off
# configuration, and the own checks and views of its layout.
.PHONY: release-1.2-build release-1.2-signoff release-1.2-checks signoff-spare
release-1.2-build: spare spare-views

release-1.2-signoff:
	$(call signoff_verdict,$(SPARE_CONFIG),build/signoff_spare.log)

release-1.2-checks:
	$(MAKE) spare-checks spare-ir-map spare-ir-views spare-picture

# Release 1.3: the metal fix on the release 1.2 layout, its own sign-off
# configuration, the own checks and views of its layout, the mask list of
# the spin, and the dry run of a later spin with its equivalence.
.PHONY: release-1.3-build release-1.3-signoff release-1.3-checks signoff-eco2
release-1.3-build: eco2 eco2-synth eco2-views

release-1.3-signoff:
	$(call signoff_verdict,$(ECO2_CONFIG),build/signoff_eco2.log)

release-1.3-checks:
	$(MAKE) eco2-checks eco2-equiv eco2-netlist-diff mask-list mask-list-selftest eco2-ir-map eco2-ir-views \
	  eco2-picture eco2-dry-run eco2-dry-equiv

# Release 2.0, the 1.333 GHz grade laid out anew, its own sign-off
# configuration with release 1.0's outline and pins frozen, the own checks,
# equivalence and views of its layout, its IR map and picture, and the dry
# run of a metal spin with its equivalence. The views are release 2.0.1's:
# the same layout, with plain names and the models that keep the test_mode
# transitions, checked against release 2.0.
.PHONY: release-2.0-build release-2.0-signoff release-2.0-checks signoff-fast
release-2.0-build: fast-finish fast-power-sources fast-view-files

release-2.0-signoff:
	$(call signoff_verdict,$(FAST_CONFIG),build/signoff_fast.log)

release-2.0-checks:
	$(MAKE) fast-checks fast-equiv fast-ir-map fast-picture fast-dry-run fast-dry-equiv
	$(MAKE) fast-ir-views fast-views fast-views-checks

# Release 3.0, the fast grade on a new base at lower power, its own sign-off
# configuration with release 2.0's outline and pins frozen, the own checks,
# equivalence and views of its layout, its IR map and picture, and the dry
# run of a metal spin with its equivalence.
.PHONY: release-3.0-build release-3.0-signoff release-3.0-checks signoff-lp
release-3.0-build: lp-finish lp-power-sources lp-view-files

release-3.0-signoff:
	$(call signoff_verdict,$(LP_CONFIG),build/signoff_lp.log)

release-3.0-checks:
	$(MAKE) lp-checks lp-equiv lp-ir-map lp-picture lp-dry-run lp-dry-equiv
	$(MAKE) lp-ir-views lp-views

# Release 3.1, a metal fix of release 3.0 for both grades: its sign-off at
# the fast grade's limits with release 3.0 frozen and at the 1.125 GHz
# grade's limits with release 1.3's outline and pins, the function checks
# with the write-through variant of the macros' read port, the bench runs
# with the kit's read port, the own checks, equivalence and views of its
# layout at both grades, the mask list of the spin and its picture.
RP_WT_CONFIG = signoff/rems_frag_rp_wt.toml

.PHONY: release-3.1-build release-3.1-signoff-fast release-3.1-signoff-base release-3.1-function \
  release-3.1-checks signoff-rp
release-3.1-build: rp rp-synth

release-3.1-signoff-fast:
	$(call signoff_verdict,$(RP_FAST_CONFIG),build/signoff_rp_fast.log)

release-3.1-signoff-base:
	$(call signoff_verdict,$(RP_BASE_CONFIG),build/signoff_rp_base.log)

release-3.1-function:
	signoff run $(RP_WT_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rems_frag_rp_wt \
	  | tee build/signoff_rp_wt.log
	@tail -1 build/signoff_rp_wt.log | grep -q '^SIGNOFF PARTIAL'
	@! grep -q '^FAIL\|^ERROR' build/signoff_rp_wt.log

release-3.1-checks:
	$(MAKE) read-port-3.1 read-port-selftest rp-checks rp-equiv rp-mask-list rp-picture rp-ir-maps
	$(MAKE) rp-ir-views-fast rp-views-fast rp-ir-views-base rp-views-base

# Release 4.0, release 3.1's function with the report stream at full rate,
# the macros quiet in scan shift and the input buffer's count saturated,
# laid out anew in the same slot: its sign-off at both grades as for release
# 3.1, the function checks with the write-through variant, the bench runs with
# the kit's read port, the own checks, equivalence and views at both grades,
# the dry run of a metal spin, the tunnel table across a scan load and the
# hold buffers by cause.
.PHONY: release-4.0-build release-4.0-signoff-fast release-4.0-signoff-base release-4.0-function \
  release-4.0-checks signoff-r4
release-4.0-build: r4 r4-timing

release-4.0-signoff-fast:
	$(call signoff_verdict,$(R4_FAST_CONFIG),build/signoff_r4_fast.log)

release-4.0-signoff-base:
	$(call signoff_verdict,$(R4_BASE_CONFIG),build/signoff_r4_base.log)

release-4.0-function:
	signoff run $(R4_WT_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/rems_frag_r4_wt \
	  | tee build/signoff_r4_wt.log
	@tail -1 build/signoff_r4_wt.log | grep -q '^SIGNOFF PARTIAL'
	@! grep -q '^FAIL\|^ERROR' build/signoff_r4_wt.log

release-4.0-checks:
	$(MAKE) read-port-4.0 report-rate-4.0 report-share-selftest fifo-full-4.0 scan-table-4.0 scan-table-3.1-fails \
	  window-sweep-4.0 power-window-selftest r4-checks r4-equiv r4-picture r4-ir-maps \
	  r4-dry-run r4-dry-equiv rp-timing hold-causes-3.1 hold-causes-4.0 hold-causes-4.0-selftest
	$(MAKE) r4-ir-views-fast r4-views-fast r4-ir-views-base r4-views-base

# One release alone, in the chain's order, as before the chains ran side by side
signoff-eco1: python-packages
	$(MAKE) release-1.1-build
	$(MAKE) release-1.1-signoff
	$(MAKE) release-1.1-checks

signoff-spare: python-packages
	$(MAKE) release-1.2-build
	$(MAKE) release-1.2-signoff
	$(MAKE) release-1.2-checks

signoff-eco2: python-packages
	$(MAKE) release-1.3-build
	$(MAKE) release-1.3-signoff
	$(MAKE) release-1.3-checks

signoff-fast: python-packages
	$(MAKE) release-2.0-build
	$(MAKE) release-2.0-signoff
	$(MAKE) release-2.0-checks

signoff-lp: python-packages
	$(MAKE) release-3.0-build
	$(MAKE) release-3.0-signoff
	$(MAKE) release-3.0-checks

signoff-rp: python-packages
	$(MAKE) release-3.1-build
	$(MAKE) release-3.1-signoff-fast
	$(MAKE) release-3.1-signoff-base
	$(MAKE) release-3.1-function
	$(MAKE) release-3.1-checks

signoff-r4: python-packages
	$(MAKE) release-4.0-build
	$(MAKE) release-4.0-signoff-fast
	$(MAKE) release-4.0-signoff-base
	$(MAKE) release-4.0-function
	$(MAKE) release-4.0-checks

# CONTINUOUS INTEGRATION

# Function checks on the RTL, synthesis through placement with the floorplan
# checks, the constraint check on the placed design, and equivalence of the
# placed netlist to the RTL.
.PHONY: ci
ci:
	bash scripts/ci.sh
