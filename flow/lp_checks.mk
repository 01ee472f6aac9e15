# OWN CHECKS ON THE RELEASE 3.0 LAYOUT
# Release 1.2's checks of a layout with spares, held to the grade's plan:
# the spares, their clock pins and the revision cells, scan shift through
# every chain, instances and SLVT share, floorplan and scan targets, and a
# four-state run of the grade's RTL after reset. The spare, cell and
# floorplan checks also run on the placed layout with its spares, before
# the clock trees.
LP_CHECKS_DIR = $(CHECKS_DIR)/lp
LP_CLOCK_PORTS = $(shell echo 'source flow/settings.tcl; puts $$clock_pins' | \
  FLOW_GRADE_SETTINGS=$(LP_SETTINGS) tclsh)

.PHONY: lp-checks lp-checks-placed lp-check-spares lp-check-spares-placed lp-check-spares-selftest \
  lp-check-scan-shift lp-check-xprop lp-check-cells lp-check-cells-placed lp-check-floorplan \
  lp-check-floorplan-placed

lp-checks: lp-check-spares lp-check-spares-selftest lp-check-scan-shift lp-check-xprop lp-check-cells \
  lp-check-floorplan

lp-checks-placed: lp-check-spares-placed lp-check-cells-placed lp-check-floorplan-placed

# SPARES AND REVISION CELLS
# $(call lp_check_spares,STAGE,OPTIONS)
# dont_touch lives in the database alone, so a session lists it for the
# check, with its log and list in the check's own folder.
define lp_check_spares
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call run_stage,spare_dont_touch,spare_dont_touch,SPARE_DB=$(LP_LAYOUT)/$(1).odb SPARE_PLAN=$(LP_SPARE_PLAN))
	$(PYTHON) -B scripts/check_spares.py $(LP_LAYOUT)/$(1).def --plan $(LP_SPARE_PLAN) \
	  --dont-touch $(LAYOUT_DIR)/reports/spare_dont_touch.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --clusters $(LP_LAYOUT)/spare_clusters.txt --clock-ports $(LP_CLOCK_PORTS) \
	  --figures $(LAYOUT_DIR)/reports/spare_figures.txt $(2)
endef

lp-check-spares lp-check-spares-placed lp-check-floorplan lp-check-floorplan-placed: \
  export FLOW_GRADE_SETTINGS = $(LP_SETTINGS)

lp-check-spares: private LAYOUT_DIR = $(LP_CHECKS_DIR)/final
lp-check-spares: $(LP_LAYOUT)/final.def $(LP_LAYOUT)/final.odb $(LP_LAYOUT)/spare_clusters.txt \
    $(LP_SPARE_PLAN) flow/spare_dont_touch.tcl
	$(call lp_check_spares,final)

# Before the trees the flops and clock gates are free, and their clock pins
# are on the clock ports' nets or on the cfg clock behind the test clock mux.
lp-check-spares-placed: private LAYOUT_DIR = $(LP_CHECKS_DIR)/placed
lp-check-spares-placed: $(LP_LAYOUT)/7_spare.def $(LP_LAYOUT)/7_spare.odb $(LP_LAYOUT)/spare_clusters.txt \
    $(LP_SPARE_PLAN) flow/spare_dont_touch.tcl
	$(call lp_check_spares,7_spare,--before-clock-trees)

lp-check-spares-selftest:
	bash scripts/check_spares_fast_selftest.sh $(LP_CHECKS_DIR)/selftest

# SCAN SHIFT
lp-check-scan-shift: $(LP_LAYOUT)/final.v $(LP_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(LP_LAYOUT)/final.v --chains $(LP_LAYOUT)/scan_chains.txt \
	  --out $(LP_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(LP_CHECKS_DIR)/scan_shift/netlist.v $(MACRO_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(LP_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(LP_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(LP_CHECKS_DIR)/scan_shift/sim.log

# FOUR-STATE RESET
lp-check-xprop: $(LP_RTL) $(MACRO_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(LP_RTL) $(MACRO_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(LP_CHECKS_DIR)/xprop/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(LP_CHECKS_DIR)/xprop/sim.log

# INSTANCES AND SLVT SHARE
lp-check-cells: $(LP_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

lp-check-cells-placed: $(LP_LAYOUT)/7_spare.def
	$(PYTHON) -B scripts/check_cells.py $<

# FLOORPLAN AND SCAN TARGETS
lp-check-floorplan: $(LP_LAYOUT)/final.def $(LP_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $< --chains $(LP_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(LP_SPARE_PLAN))

lp-check-floorplan-placed: $(LP_LAYOUT)/7_spare.def $(LP_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $< --chains $(LP_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(LP_SPARE_PLAN))

# READ DURING WRITE
# The report generator may hold a fetched quote row in the macro's output
# while rpt_axis_tready is low, and a capture may write the other row then.
# With a quote model whose read data takes the written row's old word on a
# write, as the kit's reference models do, the bench's random run 8 must
# still pass. It fails today (README, section Open items; design review R40),
# so it is not part of make signoff.
.PHONY: lp-check-quote-old-word
LP_BENCH = $(LP_SRC)/model/frag_model_pkg.sv $(LP_SRC)/tb/frag_tb_pkg.sv $(LP_SRC)/tb/rems_frag_tb.sv
lp-check-quote-old-word: $(LP_RTL) $(LP_BENCH) tests/cases/fakeram7_64x256_old_word.sv $(CELL_MODELS)
	$(call simulate,rems_frag_tb,$(LP_RTL) macros/fakeregfile_64x64.sv macros/fakeram_256x64.sv \
	  tests/cases/fakeram7_64x256_old_word.sv $(LP_BENCH),$(CELL_MODELS),$(LP_CHECKS_DIR)/quote_old_word/sim.log,+test=random +seed=8)
	@grep "^BENCH" $(LP_CHECKS_DIR)/quote_old_word/sim.log
	@grep -q "^BENCH PASS" $(LP_CHECKS_DIR)/quote_old_word/sim.log
