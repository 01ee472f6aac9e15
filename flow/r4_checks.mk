# OWN CHECKS ON THE RELEASE 4.0 LAYOUT
# Release 3.1's checks on the new layout, the bench runs with the kit's read
# port, the report stream's rate, the input buffer filled, the tunnel table
# across a scan load, and the hold buffers by cause.
R4_CHECKS_DIR = $(CHECKS_DIR)/r4

.PHONY: r4-checks r4-check-spares r4-check-scan-shift r4-check-scan-order r4-check-xprop r4-check-cells \
  r4-check-floorplan

r4-checks: r4-check-spares r4-check-scan-shift r4-check-scan-order r4-check-scan-order-selftest \
  r4-check-revision-loads r4-check-revision-loads-selftest r4-check-xprop \
  r4-check-cells r4-check-floorplan

# SPARES AND REVISION CELLS
r4-check-spares: export FLOW_GRADE_SETTINGS = $(R4_SETTINGS)
r4-check-spares: private LAYOUT_DIR = $(R4_CHECKS_DIR)/final
r4-check-spares: $(R4_LAYOUT)/final.def $(R4_LAYOUT)/final.odb $(R4_LAYOUT)/spare_clusters.txt $(LP_SPARE_PLAN) \
    flow/spare_dont_touch.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call run_stage,spare_dont_touch,spare_dont_touch,SPARE_DB=$(R4_LAYOUT)/final.odb SPARE_PLAN=$(LP_SPARE_PLAN))
	$(PYTHON) -B scripts/check_spares.py $(R4_LAYOUT)/final.def --plan $(LP_SPARE_PLAN) \
	  --dont-touch $(LAYOUT_DIR)/reports/spare_dont_touch.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --clusters $(R4_LAYOUT)/spare_clusters.txt --clock-ports $(LP_CLOCK_PORTS) \
	  --figures $(LAYOUT_DIR)/reports/spare_figures.txt

# SCAN SHIFT
r4-check-scan-shift: $(R4_LAYOUT)/final.v $(R4_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(R4_LAYOUT)/final.v --chains $(R4_LAYOUT)/scan_chains.txt \
	  --out $(R4_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(R4_CHECKS_DIR)/scan_shift/netlist.v $(READ_PORT_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(R4_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(R4_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(R4_CHECKS_DIR)/scan_shift/sim.log

# FOUR-STATE RESET
r4-check-xprop: $(R4_RTL) $(READ_PORT_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(R4_RTL) $(READ_PORT_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(R4_CHECKS_DIR)/xprop/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(R4_CHECKS_DIR)/xprop/sim.log

# INSTANCES AND SLVT SHARE
r4-check-cells: $(R4_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

# FLOORPLAN AND SCAN TARGETS
r4-check-floorplan: export FLOW_GRADE_SETTINGS = $(R4_SETTINGS)
r4-check-floorplan: $(R4_LAYOUT)/final.def $(R4_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $< --chains $(R4_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(LP_SPARE_PLAN))

# SCAN ORDER
# The chains are ordered again after the clock trees, so the chain file must
# follow the netlist hop by hop; the scan shift run checks lengths only.
r4-check-scan-order: $(R4_LAYOUT)/final.v $(R4_LAYOUT)/scan_chains.txt scripts/check_scan_order.py
	$(PYTHON) -B scripts/check_scan_order.py $(R4_LAYOUT)/final.v $(R4_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(LP_SPARE_PLAN))

# Two neighbours swapped in a copy of the chain file must fail.
.PHONY: r4-check-scan-order-selftest
r4-check-scan-order-selftest: $(R4_LAYOUT)/final.v $(R4_LAYOUT)/scan_chains.txt scripts/check_scan_order.py
	@mkdir -p $(R4_CHECKS_DIR)/scan_order
	@awk 'NR == 10 {held = $$0; next} NR == 11 {print; print held; next} {print}' $(R4_LAYOUT)/scan_chains.txt \
	  > $(R4_CHECKS_DIR)/scan_order/swapped.txt
	@if $(PYTHON) -B scripts/check_scan_order.py $(R4_LAYOUT)/final.v $(R4_CHECKS_DIR)/scan_order/swapped.txt \
	    --spares spare_ > $(R4_CHECKS_DIR)/scan_order/selftest.log; then \
	  echo "r4-check-scan-order-selftest: the swapped chain file passed" >&2; exit 1; fi
	@tail -1 $(R4_CHECKS_DIR)/scan_order/selftest.log
	@grep -q "^FAIL scan order: [1-9][0-9]* differences" $(R4_CHECKS_DIR)/scan_order/selftest.log

# VIEWS OF BOTH GRADES
# As for release 3.1: the LEF and pin list must equal release 1.0's, and the
# timing models are written at each grade's periods from the same layout,
# each in a layout folder of its own so that no rule of the flow applies.
R4_SIGNOFF_DIR_fast = build/signoff/rems_frag_r4_fast
R4_SIGNOFF_DIR_base = build/signoff/rems_frag_r4_base
R4_SDC_fast = $(R4_SDC)
R4_SDC_base = $(FUNC_SDC)
R4_VIEWS_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(R4_DIR)/views_$(1)/flow LAYOUT_NETLIST=$(R4_SYNTH) \
  LAYOUT_SDC=$(R4_SDC_$(1)) FLOW_GRADE_SETTINGS=$(R4_SETTINGS) FINAL_SOURCE=$(R4_LAYOUT)/13_hold.odb \
  VIEWS_DIR=$(R4_DIR)/views_$(1) VIEWS_LAYOUT=$(R4_LAYOUT) VIEWS_SOURCE=$(R4_DIR)/views_$(1)/names/named \
  VIEW_NAMES_EXPECTED=32 VIEW_MODEL_MODES=flow/model_modes.tcl

.PHONY: r4-views-fast r4-views-base r4-ir-views-fast r4-ir-views-base r4-ir-maps
r4-views-fast r4-views-base: r4-views-%: $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv
	$(call R4_VIEWS_MAKE,$*) views
	cmp $(VIEWS_DIR)/rems_frag.lef $(R4_DIR)/views_$*/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(R4_DIR)/views_$*/rems_frag_pins.csv
	@echo "r4-views-$*: LEF and pin list equal release 1.0's"

r4-ir-views-fast r4-ir-views-base: r4-ir-views-%:
	$(call R4_VIEWS_MAKE,$*) ir-views IR_DIR=$(R4_SIGNOFF_DIR_$*)/ir

r4-ir-maps:
	$(PYTHON) -B scripts/ir_map.py $(R4_SIGNOFF_DIR_fast)/ir --def $(R4_LAYOUT)/final.def -o doc/ir_map_r4_fast.png
	$(PYTHON) -B scripts/ir_map.py $(R4_SIGNOFF_DIR_base)/ir --def $(R4_LAYOUT)/final.def -o doc/ir_map_r4_base.png

# REPORT STREAM RATE
# Release 3.1's cases on release 4.0's report generator, with the bound of
# release 3.0 (a report within 40 cycles with the stream always ready), and
# at least four reports for every seven reporting packets back to back
# (Rems-FRAG specification, section Release 4.0).
R4_REPORT_RATE_RTL = $(addprefix $(R4_SRC)/rtl/,frag_clock_gate.sv frag_ram_quote.sv frag_report.sv)
R4_REPORT_RATE_ARGS_always = +ready=always +cycles_bound=40
R4_REPORT_RATE_ARGS_back_to_back = +ready=always +packet_beats=24 +reports=400 +cycles_bound=40
$(foreach case,random75 random50 alternate bursts,$(eval R4_REPORT_RATE_ARGS_$(case) = $(REPORT_RATE_ARGS_$(case))))

# $(call r4_report_rate_run,MODEL_KIND,CASE)
define r4_report_rate_run
$(REPORT_RATE_DIR)/4.0/$(1)/$(2).log: $$(R4_REPORT_RATE_RTL) macros/fakeram7_64x256_$(1).sv $$(REPORT_RATE_BENCH) \
    $$(CELL_MODELS)
	$$(call simulate_log,report_read_port_tb,macros/fakeram7_64x256_$(1).sv $$(R4_REPORT_RATE_RTL) $$(REPORT_RATE_BENCH),$$(CELL_MODELS),$$@,+seed=1 $$(R4_REPORT_RATE_ARGS_$(2)))
endef

$(foreach kind,$(READ_PORT_MODEL_KINDS),$(foreach case,$(REPORT_RATE_CASES),\
  $(eval $(call r4_report_rate_run,$(kind),$(case)))))

R4_REPORT_RATE_LOGS = $(foreach kind,$(READ_PORT_MODEL_KINDS),$(REPORT_RATE_CASES:%=$(REPORT_RATE_DIR)/4.0/$(kind)/%.log))

.PHONY: report-rate-4.0 report-rate-logs-4.0
report-rate-logs-4.0: $(R4_REPORT_RATE_LOGS)

report-rate-4.0: scripts/judge_runs.py
	@$(MAKE) --no-print-directory -j $(READ_PORT_JOBS) report-rate-logs-4.0
	$(PYTHON) -B scripts/judge_runs.py "release 4.0's report generator with the kit's read port" \
	  $(foreach log,$(R4_REPORT_RATE_LOGS),$(patsubst $(REPORT_RATE_DIR)/4.0/%.log,%,$(log))=$(log)) \
	  -o $(REPORT_RATE_DIR)/4.0/runs.txt
	@for log in $(R4_REPORT_RATE_LOGS); do \
	  echo "$$(echo $$log | sed 's|$(REPORT_RATE_DIR)/||; s|\.log$$||'): $$(grep -h '^RATE\|^REPORT CYCLES' $$log | tr '\n' ' ')"; \
	done | tee $(REPORT_RATE_DIR)/4.0/rate.txt
	@for kind in $(READ_PORT_MODEL_KINDS); do \
	  $(PYTHON) -B scripts/check_report_share.py $(REPORT_RATE_DIR)/4.0/$$kind/back_to_back.log --at-least 4/7 \
	    || exit 1; \
	done

# Release 3.1's back-to-back run, one report in two, must fail the share.
.PHONY: report-share-selftest
report-share-selftest: $(REPORT_RATE_DIR)/3.1/read_port/back_to_back.log scripts/check_report_share.py
	@if $(PYTHON) -B scripts/check_report_share.py $< --at-least 4/7; then \
	  echo "report-share-selftest: release 3.1's one report in two passed" >&2; exit 1; fi

# INPUT BUFFER FILLED
# Release 3.1's cases on release 4.0's input buffer. The writer one beat past
# fifo_free must now stop on the buffer's own assertion of the free-row rule.
R4_FIFO_FULL_RTL = $(addprefix $(R4_SRC)/rtl/,frag_fifo.sv frag_ram_fifo.sv frag_clock_gate.sv)
R4_FIFO_FULL_DIR = $(FIFO_FULL_DIR)/4.0

# $(call r4_fifo_full_run,MODEL_KIND,CASE)
define r4_fifo_full_run
$(R4_FIFO_FULL_DIR)/$(1)/$(2).log: $$(R4_FIFO_FULL_RTL) macros/fakeregfile_64x64_$(1).sv $$(FIFO_FULL_BENCH) $$(CELL_MODELS)
	$$(call simulate_log,fifo_full_tb,macros/fakeregfile_64x64_$(1).sv $$(R4_FIFO_FULL_RTL) $$(FIFO_FULL_BENCH),$$(CELL_MODELS),$$@,+define+FIFO_SCAN_EN $$(FIFO_FULL_ARGS_$(2)))
endef

$(foreach kind,$(READ_PORT_MODEL_KINDS),$(foreach case,$(FIFO_FULL_CASES) overrun,\
  $(eval $(call r4_fifo_full_run,$(kind),$(case)))))

R4_FIFO_FULL_LOGS = $(foreach kind,$(READ_PORT_MODEL_KINDS),$(FIFO_FULL_CASES:%=$(R4_FIFO_FULL_DIR)/$(kind)/%.log))
R4_FIFO_OVERRUN_LOGS = $(READ_PORT_MODEL_KINDS:%=$(R4_FIFO_FULL_DIR)/%/overrun.log)

.PHONY: fifo-full-4.0 fifo-full-logs-4.0
fifo-full-logs-4.0: $(R4_FIFO_FULL_LOGS) $(R4_FIFO_OVERRUN_LOGS)

fifo-full-4.0: scripts/judge_runs.py
	@$(MAKE) --no-print-directory -j $(READ_PORT_JOBS) fifo-full-logs-4.0
	$(PYTHON) -B scripts/judge_runs.py "release 4.0's input buffer filled" \
	  $(foreach log,$(R4_FIFO_FULL_LOGS),$(patsubst $(R4_FIFO_FULL_DIR)/%.log,%,$(log))=$(log)) \
	  -o $(R4_FIFO_FULL_DIR)/runs.txt
	@grep -h "^BENCH PASS" $(R4_FIFO_FULL_LOGS) | sed 's/^/  /'
	@for log in $(R4_FIFO_OVERRUN_LOGS); do \
	  if $(PYTHON) -B scripts/judge_runs.py overrun overrun=$$log > /dev/null; then \
	    echo "fifo-full-4.0: a writer one beat past fifo_free passed ($$log)" >&2; exit 1; fi; \
	  grep -q "frag_fifo: beat written with fifo_free 0" $$log \
	    || { echo "fifo-full-4.0: the overrun failed, but not on the free-row assertion ($$log)" >&2; exit 1; }; \
	  echo "overrun, $$(basename $$(dirname $$log)): $$(grep -m1 'frag_fifo: beat written' $$log)"; \
	done

# REVISION BITS
# Every load of each REVISION bit must hang on the bit's own tie cell, so
# that a metal spin changes the whole bit. Releases 2.0 to 3.1 let the layout
# put a second load of some bits on a tie cell of its own, so a spin of those
# bits would change them only in part (README, section Erratum); their run
# is a listed miss outside make signoff, and release 3.1's serves as the
# check's bad input.
.PHONY: r4-check-revision-loads r4-check-revision-loads-selftest revision-loads-released
r4-check-revision-loads: $(R4_SYNTH) $(R4_LAYOUT)/final.v scripts/check_revision_loads.py
	$(PYTHON) -B scripts/check_revision_loads.py $(R4_SYNTH) $(R4_LAYOUT)/final.v

# Release 3.1's files are read where they stand, so that no rule of its
# flow can rebuild them here.
r4-check-revision-loads-selftest: scripts/check_revision_loads.py
	@test -s $(LP_SYNTH) && test -s $(RP_LAYOUT)/final.v
	@mkdir -p $(R4_CHECKS_DIR)
	@if $(PYTHON) -B scripts/check_revision_loads.py $(LP_SYNTH) $(RP_LAYOUT)/final.v \
	    > $(R4_CHECKS_DIR)/revision_loads_selftest.log; then \
	  echo "r4-check-revision-loads-selftest: release 3.1's split bits passed" >&2; exit 1; fi
	@tail -1 $(R4_CHECKS_DIR)/revision_loads_selftest.log

revision-loads-released: scripts/check_revision_loads.py
	$(PYTHON) -B scripts/check_revision_loads.py $(FAST_SYNTH) $(FAST_LAYOUT)/final.v
	$(PYTHON) -B scripts/check_revision_loads.py $(LP_SYNTH) $(LP_LAYOUT)/final.v
	$(PYTHON) -B scripts/check_revision_loads.py $(LP_SYNTH) $(RP_LAYOUT)/final.v

# POWER WINDOW
# The bench opens the workload's power window at its first packet beat in and
# closes it at its last beat out, and fails a window whose ends lie more than
# a few cycles from that traffic. A window of the whole pass, the table set-up
# and the drain included, must fail that check.
R4_POWER_WINDOW_LOG = $(R4_CHECKS_DIR)/power_window/whole_pass.log

.PHONY: power-window-selftest
power-window-selftest: $(R4_RTL) $(R4_BENCH) $(READ_PORT_MODELS) $(CELL_MODELS)
	$(call simulate_log,rems_frag_tb,$(R4_RTL) $(READ_PORT_MODELS) $(R4_BENCH),$(CELL_MODELS),$(R4_POWER_WINDOW_LOG),+test=workload +power_window=pass)
	@grep -m1 "^power window:" $(R4_POWER_WINDOW_LOG) \
	  || { echo "power-window-selftest: the run printed no power window" >&2; exit 1; }
	@if grep -q "^BENCH PASS" $(R4_POWER_WINDOW_LOG); then \
	  echo "power-window-selftest: a window of the whole pass passed" >&2; exit 1; fi
	@grep -m1 "^BENCH FAIL: edge [0-9]*: power window: from" $(R4_POWER_WINDOW_LOG) \
	  || { echo "power-window-selftest: the run failed, but not on the power window" >&2; exit 1; }
	@if [ "$$(grep -c '^BENCH FAIL: edge' $(R4_POWER_WINDOW_LOG))" != 1 ]; then \
	  echo "power-window-selftest: the run failed on more than the power window" >&2; exit 1; fi
	@echo "power-window-selftest: the whole pass's window fails the check"
