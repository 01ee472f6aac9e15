# OWN CHECKS ON THE RELEASE 2.0 LAYOUT
# Release 1.2's checks of a layout with spares, held to the grade's plan:
# the spares, their clock pins and the revision cells, scan shift through
# every chain, instances and SLVT share, floorplan and scan targets, and a
# four-state run of the grade's RTL after reset. The spare, cell and
# floorplan checks also run on the placed layout with its spares, before
# the clock trees.
FAST_CHECKS_DIR = $(CHECKS_DIR)/fast
FAST_CLOCK_PORTS = $(shell echo 'source flow/settings.tcl; puts $$clock_pins' | \
  FLOW_GRADE_SETTINGS=$(FAST_SETTINGS) tclsh)

.PHONY: fast-checks fast-checks-placed fast-check-spares fast-check-spares-placed fast-check-spares-selftest \
  fast-check-scan-shift fast-check-xprop fast-check-cells fast-check-cells-placed fast-check-floorplan \
  fast-check-floorplan-placed

fast-checks: fast-check-spares fast-check-spares-selftest fast-check-scan-shift fast-check-xprop fast-check-cells \
  fast-check-floorplan

fast-checks-placed: fast-check-spares-placed fast-check-cells-placed fast-check-floorplan-placed

# SPARES AND REVISION CELLS
# $(call fast_check_spares,STAGE,OPTIONS)
# dont_touch lives in the database alone, so a session lists it for the
# check, with its log and list in the check's own folder.
define fast_check_spares
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call run_stage,spare_dont_touch,spare_dont_touch,SPARE_DB=$(FAST_LAYOUT)/$(1).odb SPARE_PLAN=$(FAST_SPARE_PLAN))
	$(PYTHON) -B scripts/check_spares.py $(FAST_LAYOUT)/$(1).def --plan $(FAST_SPARE_PLAN) \
	  --dont-touch $(LAYOUT_DIR)/reports/spare_dont_touch.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --clusters $(FAST_LAYOUT)/spare_clusters.txt --clock-ports $(FAST_CLOCK_PORTS) \
	  --figures $(LAYOUT_DIR)/reports/spare_figures.txt $(2)
endef

fast-check-spares fast-check-spares-placed fast-check-floorplan fast-check-floorplan-placed: \
  export FLOW_GRADE_SETTINGS = $(FAST_SETTINGS)

fast-check-spares: private LAYOUT_DIR = $(FAST_CHECKS_DIR)/final
fast-check-spares: $(FAST_LAYOUT)/final.def $(FAST_LAYOUT)/final.odb $(FAST_LAYOUT)/spare_clusters.txt \
    $(FAST_SPARE_PLAN) flow/spare_dont_touch.tcl
	$(call fast_check_spares,final)

# Before the trees the flops and clock gates are free, and their clock pins
# are on the clock ports' nets or on the cfg clock behind the test clock mux.
fast-check-spares-placed: private LAYOUT_DIR = $(FAST_CHECKS_DIR)/placed
fast-check-spares-placed: $(FAST_LAYOUT)/7_spare.def $(FAST_LAYOUT)/7_spare.odb $(FAST_LAYOUT)/spare_clusters.txt \
    $(FAST_SPARE_PLAN) flow/spare_dont_touch.tcl
	$(call fast_check_spares,7_spare,--before-clock-trees)

fast-check-spares-selftest:
	bash scripts/check_spares_fast_selftest.sh $(FAST_CHECKS_DIR)/selftest

# SCAN SHIFT
fast-check-scan-shift: $(FAST_LAYOUT)/final.v $(FAST_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(FAST_LAYOUT)/final.v --chains $(FAST_LAYOUT)/scan_chains.txt \
	  --out $(FAST_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(FAST_CHECKS_DIR)/scan_shift/netlist.v $(MACRO_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(FAST_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(FAST_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(FAST_CHECKS_DIR)/scan_shift/sim.log

# FOUR-STATE RESET
fast-check-xprop: $(FAST_RTL) $(MACRO_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(FAST_RTL) $(MACRO_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(FAST_CHECKS_DIR)/xprop/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(FAST_CHECKS_DIR)/xprop/sim.log

# INSTANCES AND SLVT SHARE
fast-check-cells: $(FAST_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

fast-check-cells-placed: $(FAST_LAYOUT)/7_spare.def
	$(PYTHON) -B scripts/check_cells.py $<

# FLOORPLAN AND SCAN TARGETS
fast-check-floorplan: $(FAST_LAYOUT)/final.def $(FAST_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $< --chains $(FAST_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(FAST_SPARE_PLAN))

fast-check-floorplan-placed: $(FAST_LAYOUT)/7_spare.def $(FAST_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $< --chains $(FAST_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(FAST_SPARE_PLAN))
