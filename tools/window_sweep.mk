# WINDOW SWEEP

# The testbench runs at every header window that the design takes. Only this build defines
# WINDOW_SWEEP, which hands the bench's window to the design, so the sign-off bench keeps the
# window as built. window-sweep runs release 1.0; window-sweep-4.0 runs release 4.0 with the
# kit's read-port models, and its ingress gaps run holds the paced fragmented packets.
WINDOW_SWEEP_SIZES = 96 128 160 192
WINDOW_SWEEP_TESTS = directed errors latency
WINDOW_SWEEP_DEFINES = -DWINDOW_SWEEP
WINDOW_SWEEP_DIR = build/window_sweep
WINDOW_SWEEP_BENCH = model/frag_model_pkg.sv tb/frag_tb_pkg.sv tb/rems_frag_tb.sv
WINDOW_SWEEP_4_0_TESTS = directed errors latency ingress_gaps
WINDOW_SWEEP_4_0_DIR = build/window_sweep_4.0

# $(call sweep_simulate,WINDOW,TEST,LOG,DIR,SOURCES) gives one run as a shell command.
sweep_simulate = timeout $(SIM_TIME_LIMIT_S) $(SIM) sim --top rems_frag_tb --timescale 1ns/1ps -nospecify \
  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) --cache $(4)/cache \
  $(WINDOW_SWEEP_DEFINES) -GHDR_WINDOW_BYTES=$(1) $(addprefix -v ,$(CELL_MODELS)) \
  $(5) +test=$(2) > $(3) 2>&1

# $(call window_sweep,DIR,SOURCES,TESTS,NAME)
# A run passes when the simulator exits with 0, the bench ends with BENCH PASS and names the
# window asked for, and no BENCH FAIL appears. Every window must print a latency figure.
define window_sweep
	@rm -rf $(1)
	@mkdir -p $(1)
	@failed=0; \
	for window in $(WINDOW_SWEEP_SIZES); do \
	  verdicts=""; \
	  latency=""; \
	  for test in $(3); do \
	    log=$(1)/$$window-$$test.log; \
	    if $(call sweep_simulate,$$window,$$test,$$log,$(1),$(2)) \
	      && [ "$$(grep '^BENCH ' $$log | tail -1)" = "BENCH PASS" ] \
	      && ! grep -q 'BENCH FAIL' $$log \
	      && grep -q "^test $$test seed [0-9]* window $$window:" $$log; then \
	      verdicts="$$verdicts $$test PASS"; \
	    else \
	      verdicts="$$verdicts $$test FAIL ($$log)"; \
	      failed=1; \
	    fi; \
	    latency="$$latency $$(sed -n 's/^FIGURE latency_cycles \([0-9]*\)$$/\1/p' $$log)"; \
	  done; \
	  worst=$$(echo $$latency | tr ' ' '\n' | sort -n | tail -1); \
	  if [ -z "$$worst" ]; then worst=none; failed=1; fi; \
	  echo "window $$window:$$verdicts; FIGURE latency_cycles $$worst"; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(4): FAIL" >&2; exit 1; fi; \
	echo "$(4): PASS"
endef

.PHONY: window-sweep window-sweep-4.0

window-sweep: $(RTL) $(MACRO_MODELS) $(WINDOW_SWEEP_BENCH) $(CELL_MODELS)
	$(call window_sweep,$(WINDOW_SWEEP_DIR),$(RTL) $(MACRO_MODELS) $(WINDOW_SWEEP_BENCH),$(WINDOW_SWEEP_TESTS),window-sweep)

window-sweep-4.0: $(R4_RTL) $(READ_PORT_MODELS) $(R4_BENCH) $(CELL_MODELS)
	$(call window_sweep,$(WINDOW_SWEEP_4_0_DIR),$(R4_RTL) $(READ_PORT_MODELS) $(R4_BENCH),$(WINDOW_SWEEP_4_0_TESTS),window-sweep-4.0)
