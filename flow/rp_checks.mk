# OWN CHECKS ON THE RELEASE 3.1 LAYOUT
# Release 3.0's checks of its layout, with the spares that the fix uses, and
# the bench runs with the kit's read port on releases 1.3, 3.0 and 3.1.
RP_CHECKS_DIR = $(CHECKS_DIR)/rp

.PHONY: rp-checks rp-check-spares rp-check-scan-shift rp-check-xprop rp-check-cells rp-check-floorplan

rp-checks: rp-check-spares lp-check-spares-selftest rp-check-scan-shift rp-check-xprop rp-check-cells \
  rp-check-floorplan

# SPARES AND REVISION CELLS
rp-check-spares: export FLOW_GRADE_SETTINGS = $(LP_SETTINGS)
rp-check-spares: private LAYOUT_DIR = $(RP_CHECKS_DIR)/final
rp-check-spares: $(RP_LAYOUT)/final.def $(RP_LAYOUT)/final.odb $(RP_LAYOUT)/spare_clusters.txt $(LP_SPARE_PLAN) \
    flow/spare_dont_touch.tcl $(RP_FIX)/eco2.odb
	@mkdir -p $(LAYOUT_DIR)/reports
	$(call run_stage,spare_dont_touch,spare_dont_touch,SPARE_DB=$(RP_LAYOUT)/final.odb SPARE_PLAN=$(LP_SPARE_PLAN))
	$(PYTHON) -B scripts/check_spares.py $(RP_LAYOUT)/final.def --plan $(LP_SPARE_PLAN) \
	  --dont-touch $(LAYOUT_DIR)/reports/spare_dont_touch.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --clusters $(RP_LAYOUT)/spare_clusters.txt --clock-ports $(LP_CLOCK_PORTS) \
	  --used $(RP_FIX)/reports/eco2_spares.txt --figures $(LAYOUT_DIR)/reports/spare_figures.txt

# SCAN SHIFT
rp-check-scan-shift: $(RP_LAYOUT)/final.v $(RP_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(RP_LAYOUT)/final.v --chains $(RP_LAYOUT)/scan_chains.txt \
	  --out $(RP_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(RP_CHECKS_DIR)/scan_shift/netlist.v $(READ_PORT_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(RP_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(RP_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(RP_CHECKS_DIR)/scan_shift/sim.log

# FOUR-STATE RESET
rp-check-xprop: $(RP_RTL) $(READ_PORT_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(RP_RTL) $(READ_PORT_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(RP_CHECKS_DIR)/xprop/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(RP_CHECKS_DIR)/xprop/sim.log

# INSTANCES AND SLVT SHARE
rp-check-cells: $(RP_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

# FLOORPLAN AND SCAN TARGETS
rp-check-floorplan: $(RP_LAYOUT)/final.def $(RP_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $< --chains $(RP_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(LP_SPARE_PLAN))

# BENCH RUNS WITH THE KIT'S READ PORT
# The twelve runs of the bench on a release's RTL with the models of the
# kit's read port and of the write-through variant. Releases 1.3 and 3.0 rely
# on read data that holds in the macro output, and fail (README, section
# Erratum), so only release 3.1's runs are part of make signoff.
READ_PORT_DIR = $(CHECKS_DIR)/read_port
READ_PORT_RUNS = workload directed latency backpressure ingress_gaps errors reports table reset_core reset_cfg \
  reset_both random
READ_PORT_MODEL_KINDS = read_port write_through
READ_PORT_JOBS = 3

READ_PORT_ARGS_workload = +test=workload
READ_PORT_ARGS_directed = +test=directed
READ_PORT_ARGS_latency = +test=latency,rate_limit
READ_PORT_ARGS_backpressure = +test=backpressure +seed=3
READ_PORT_ARGS_ingress_gaps = +test=ingress_gaps +seed=4
READ_PORT_ARGS_errors = +test=errors
READ_PORT_ARGS_reports = +test=reports
READ_PORT_ARGS_table = +test=table
READ_PORT_ARGS_reset_core = +test=reset_core +seed=5
READ_PORT_ARGS_reset_cfg = +test=reset_cfg +seed=6
READ_PORT_ARGS_reset_both = +test=reset_both +seed=7
READ_PORT_ARGS_random = +test=random +seed=8

READ_PORT_RTL_1.3 = $(ECO2_RTL)
READ_PORT_BENCH_1.3 = $(ECO2_SRC)/model/frag_model_pkg.sv $(ECO2_SRC)/tb/frag_tb_pkg.sv $(ECO2_SRC)/tb/rems_frag_tb.sv
READ_PORT_RTL_3.0 = $(LP_RTL)
READ_PORT_BENCH_3.0 = $(LP_BENCH)
READ_PORT_RTL_3.1 = $(RP_RTL)
READ_PORT_BENCH_3.1 = $(RP_BENCH)
READ_PORT_RTL_4.0 = $(R4_RTL)
READ_PORT_BENCH_4.0 = $(R4_BENCH)

# $(call read_port_run,RELEASE,MODEL_KIND,RUN)
define read_port_run
$(READ_PORT_DIR)/$(1)/$(2)/$(3).log: $$(READ_PORT_RTL_$(1)) $$(READ_PORT_BENCH_$(1)) $$(MACRO_NAMES:%=macros/%_$(2).sv) \
    $$(CELL_MODELS)
	$$(call simulate_log,rems_frag_tb,$$(READ_PORT_RTL_$(1)) $$(MACRO_NAMES:%=macros/%_$(2).sv) $$(READ_PORT_BENCH_$(1)),$$(CELL_MODELS),$$@,$$(READ_PORT_ARGS_$(3)))
endef

$(foreach release,1.3 3.0 3.1 4.0,$(foreach kind,$(READ_PORT_MODEL_KINDS),$(foreach run,$(READ_PORT_RUNS),\
  $(eval $(call read_port_run,$(release),$(kind),$(run))))))

READ_PORT_LOGS = $(foreach kind,$(READ_PORT_MODEL_KINDS),$(READ_PORT_RUNS:%=$(READ_PORT_DIR)/$(1)/$(kind)/%.log))
READ_PORT_PAIRS = $(foreach kind,$(READ_PORT_MODEL_KINDS),$(foreach run,$(READ_PORT_RUNS),\
  $(kind)/$(run)=$(READ_PORT_DIR)/$(1)/$(kind)/$(run).log))

.PHONY: read-port-1.3 read-port-3.0 read-port-3.1 read-port-4.0 read-port-logs-1.3 read-port-logs-3.0 \
  read-port-logs-3.1 read-port-logs-4.0 read-port-selftest

read-port-logs-1.3: $(call READ_PORT_LOGS,1.3)
read-port-logs-3.0: $(call READ_PORT_LOGS,3.0)
read-port-logs-3.1: $(call READ_PORT_LOGS,3.1)
read-port-logs-4.0: $(call READ_PORT_LOGS,4.0)

read-port-1.3 read-port-3.0 read-port-3.1 read-port-4.0: read-port-%: scripts/judge_runs.py
	@$(MAKE) --no-print-directory -j $(READ_PORT_JOBS) read-port-logs-$*
	$(PYTHON) -B scripts/judge_runs.py "release $* with the kit's read port" $(call READ_PORT_PAIRS,$*) \
	  -o $(READ_PORT_DIR)/$*/runs.txt

# The two-port models must stop a run that reads a row in the cycle that
# writes it.
read-port-selftest: tests/cases/same_row_tb.sv $(MACRO_NAMES:%=macros/%_read_port.sv) \
    $(MACRO_NAMES:%=macros/%_write_through.sv) scripts/judge_runs.py
	$(call simulate_log,same_row_tb,macros/fakeregfile_64x64_read_port.sv tests/cases/same_row_tb.sv,,$(READ_PORT_DIR)/selftest/read_port.log,)
	$(call simulate_log,same_row_tb,macros/fakeregfile_64x64_write_through.sv tests/cases/same_row_tb.sv,,$(READ_PORT_DIR)/selftest/write_through.log,)
	@for kind in read_port write_through; do \
	  log=$(READ_PORT_DIR)/selftest/$$kind.log; \
	  if $(PYTHON) -B scripts/judge_runs.py "same-row case, $$kind" $$kind=$$log > /dev/null; then \
	    echo "read-port-selftest: the $$kind model let a same-row read and write pass" >&2; exit 1; fi; \
	  grep -q "row 5 read and written in one cycle" $$log \
	    || { echo "read-port-selftest: the $$kind run failed, but not on the same-row access" >&2; exit 1; }; \
	done
	@echo "read-port-selftest: both two-port models stop a same-row read and write"

# VIEWS OF BOTH GRADES
# The LEF and pin list must equal release 1.0's; the timing models are
# written at each grade's periods from the same layout.
RP_SIGNOFF_DIR_fast = build/signoff/rems_frag_rp_fast
RP_SIGNOFF_DIR_base = build/signoff/rems_frag_rp_base
RP_SDC_fast = $(LP_SDC)
RP_SDC_base = $(FUNC_SDC)
# The layout folder of the views' make is an empty one of its own, so that
# the release flow's rules, which would rebuild the layout from its
# floorplan, never apply to release 3.1's layout.
RP_VIEWS_MAKE = $(MAKE) --no-print-directory LAYOUT_DIR=$(RP_DIR)/views_$(1)/flow LAYOUT_NETLIST=$(RP_SYNTH) \
  LAYOUT_SDC=$(RP_SDC_$(1)) FLOW_GRADE_SETTINGS=$(LP_SETTINGS) FINAL_SOURCE=$(RP_LAYOUT)/held.odb \
  VIEWS_DIR=$(RP_DIR)/views_$(1) VIEWS_LAYOUT=$(RP_LAYOUT) VIEWS_SOURCE=$(RP_DIR)/views_$(1)/names/named \
  VIEW_NAMES_EXPECTED=32 VIEW_MODEL_MODES=flow/model_modes.tcl

.PHONY: rp-views-fast rp-views-base rp-ir-views-fast rp-ir-views-base rp-ir-maps
rp-views-fast rp-views-base: rp-views-%: rp $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv
	$(call RP_VIEWS_MAKE,$*) views
	cmp $(VIEWS_DIR)/rems_frag.lef $(RP_DIR)/views_$*/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(RP_DIR)/views_$*/rems_frag_pins.csv
	@echo "rp-views-$*: LEF and pin list equal release 1.0's"

rp-ir-views-fast rp-ir-views-base: rp-ir-views-%:
	$(call RP_VIEWS_MAKE,$*) ir-views IR_DIR=$(RP_SIGNOFF_DIR_$*)/ir

rp-ir-maps:
	$(PYTHON) -B scripts/ir_map.py $(RP_SIGNOFF_DIR_fast)/ir --def $(RP_LAYOUT)/final.def -o doc/ir_map_rp_fast.png
	$(PYTHON) -B scripts/ir_map.py $(RP_SIGNOFF_DIR_base)/ir --def $(RP_LAYOUT)/final.def -o doc/ir_map_rp_base.png

# REPORT STREAM RATE
# The report generator alone, against its own reference of the report's
# bytes, with the kit's read port and the write-through variant, under each
# pattern of rpt_axis_tready. Each run prints the rate at which the stream
# takes beats; release 3.0's runs with the stream always ready give the
# rate before the fix.
REPORT_RATE_DIR = $(CHECKS_DIR)/report_rate
REPORT_RATE_BENCH = tests/report_read_port_tb.sv
REPORT_RATE_CASES = always random75 random50 alternate bursts back_to_back
# With the stream always ready a report takes at most 46 cycles
# (Rems-FRAG specification, section Macro read ports).
REPORT_RATE_ARGS_always = +ready=always +cycles_bound=46
REPORT_RATE_ARGS_random75 = +ready=random +ready_pct=75
REPORT_RATE_ARGS_random50 = +ready=random +ready_pct=50
REPORT_RATE_ARGS_alternate = +ready=alternate
REPORT_RATE_ARGS_bursts = +ready=bursts
REPORT_RATE_ARGS_back_to_back = +ready=always +packet_beats=24 +reports=400 +cycles_bound=46
REPORT_RATE_RTL_3.0 = $(addprefix $(LP_SRC)/rtl/,frag_clock_gate.sv frag_ram_quote.sv frag_report.sv)
REPORT_RATE_RTL_3.1 = $(addprefix $(RP_SRC)/rtl/,frag_clock_gate.sv frag_ram_quote.sv frag_report.sv)

# $(call report_rate_run,RELEASE,MODEL_KIND,CASE)
define report_rate_run
$(REPORT_RATE_DIR)/$(1)/$(2)/$(3).log: $$(REPORT_RATE_RTL_$(1)) macros/fakeram7_64x256_$(2).sv $$(REPORT_RATE_BENCH) \
    $$(CELL_MODELS)
	$$(call simulate_log,report_read_port_tb,macros/fakeram7_64x256_$(2).sv $$(REPORT_RATE_RTL_$(1)) $$(REPORT_RATE_BENCH),$$(CELL_MODELS),$$@,+seed=1 $$(REPORT_RATE_ARGS_$(3)))
endef

$(foreach kind,$(READ_PORT_MODEL_KINDS),$(foreach case,$(REPORT_RATE_CASES),\
  $(eval $(call report_rate_run,3.1,$(kind),$(case)))))
$(foreach case,always back_to_back,$(eval $(call report_rate_run,3.0,read_port,$(case))))

REPORT_RATE_LOGS = $(foreach kind,$(READ_PORT_MODEL_KINDS),$(REPORT_RATE_CASES:%=$(REPORT_RATE_DIR)/3.1/$(kind)/%.log)) \
  $(REPORT_RATE_DIR)/3.0/read_port/always.log $(REPORT_RATE_DIR)/3.0/read_port/back_to_back.log

.PHONY: report-rate report-rate-logs
report-rate-logs: $(REPORT_RATE_LOGS)

report-rate: scripts/judge_runs.py
	@$(MAKE) --no-print-directory -j $(READ_PORT_JOBS) report-rate-logs
	$(PYTHON) -B scripts/judge_runs.py "report generator with the kit's read port" \
	  $(foreach log,$(REPORT_RATE_LOGS),$(patsubst $(REPORT_RATE_DIR)/%.log,%,$(log))=$(log)) \
	  -o $(REPORT_RATE_DIR)/runs.txt
	@for log in $(REPORT_RATE_LOGS); do \
	  echo "$$(echo $$log | sed 's|$(REPORT_RATE_DIR)/||; s|\.log$$||'): $$(grep -h '^RATE\|^REPORT CYCLES' $$log | tr '\n' ' ')"; \
	done | tee $(REPORT_RATE_DIR)/rate.txt

# INPUT BUFFER FILLED
# The input buffer alone, filled to 64 unread rows again and again by a
# writer as eager as fifo_free allows, with both two-port models. A writer
# that overruns fifo_free by one beat must fail.
FIFO_FULL_DIR = $(CHECKS_DIR)/fifo_full
FIFO_FULL_BENCH = tests/fifo_full_tb.sv
FIFO_FULL_RTL = $(addprefix $(RP_SRC)/rtl/,frag_fifo.sv frag_ram_fifo.sv frag_clock_gate.sv)
FIFO_FULL_CASES = seed1 seed2 seed3 eager resets short
FIFO_FULL_ARGS_seed1 = +seed=1
FIFO_FULL_ARGS_seed2 = +seed=2
FIFO_FULL_ARGS_seed3 = +seed=3
FIFO_FULL_ARGS_eager = +seed=6 +write_pct=100 +pause_pct=0
FIFO_FULL_ARGS_resets = +seed=8 +resets=4
FIFO_FULL_ARGS_short = +seed=10 +stall_pct=3 +ready_pct=50 +packet_max=2
FIFO_FULL_ARGS_overrun = +seed=1 +overrun=1

# $(call fifo_full_run,MODEL_KIND,CASE)
define fifo_full_run
$(FIFO_FULL_DIR)/$(1)/$(2).log: $$(FIFO_FULL_RTL) macros/fakeregfile_64x64_$(1).sv $$(FIFO_FULL_BENCH) $$(CELL_MODELS)
	$$(call simulate_log,fifo_full_tb,macros/fakeregfile_64x64_$(1).sv $$(FIFO_FULL_RTL) $$(FIFO_FULL_BENCH),$$(CELL_MODELS),$$@,$$(FIFO_FULL_ARGS_$(2)))
endef

$(foreach kind,$(READ_PORT_MODEL_KINDS),$(foreach case,$(FIFO_FULL_CASES) overrun,\
  $(eval $(call fifo_full_run,$(kind),$(case)))))

FIFO_FULL_LOGS = $(foreach kind,$(READ_PORT_MODEL_KINDS),$(FIFO_FULL_CASES:%=$(FIFO_FULL_DIR)/$(kind)/%.log))
FIFO_OVERRUN_LOGS = $(READ_PORT_MODEL_KINDS:%=$(FIFO_FULL_DIR)/%/overrun.log)

.PHONY: fifo-full fifo-full-logs
fifo-full-logs: $(FIFO_FULL_LOGS) $(FIFO_OVERRUN_LOGS)

fifo-full: scripts/judge_runs.py
	@$(MAKE) --no-print-directory -j $(READ_PORT_JOBS) fifo-full-logs
	$(PYTHON) -B scripts/judge_runs.py "input buffer filled" \
	  $(foreach log,$(FIFO_FULL_LOGS),$(patsubst $(FIFO_FULL_DIR)/%.log,%,$(log))=$(log)) -o $(FIFO_FULL_DIR)/runs.txt
	@grep -h "^BENCH PASS" $(FIFO_FULL_LOGS) | sed 's/^/  /'
	@for log in $(FIFO_OVERRUN_LOGS); do \
	  if $(PYTHON) -B scripts/judge_runs.py overrun overrun=$$log > /dev/null; then \
	    echo "fifo-full: a writer one beat past fifo_free passed ($$log)" >&2; exit 1; fi; \
	  echo "overrun, $$(basename $$(dirname $$log)): $$(grep -m1 '^BENCH FAIL' $$log)"; \
	done
