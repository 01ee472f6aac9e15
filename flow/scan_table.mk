# TUNNEL TABLE ACROSS A SCAN LOAD
# Every table entry is written through the registers, every chain takes a
# full random load, and every entry is read back after the resets. Release
# 3.1 writes the macros during shift, so its run must fail on the compare.
SCAN_TABLE_DIR = $(CHECKS_DIR)/scan_table
SCAN_TABLE_BENCH = tests/scan_table_tb.sv
SCAN_TABLE_SEEDS = 1 2 3 4 5 6 7 8
SCAN_TABLE_LAYOUT_3.1 = $(RP_LAYOUT)
SCAN_TABLE_LAYOUT_4.0 = build/r4/layout

# Each seed gives other table values and another load. A loaded state can
# also write a row at the first edge after test_mode falls, before the reset
# synchronizers assert, as release 3.1 does with some seeds, so several
# seeds are run to cover that edge as well.
# $(call scan_table_seed,NAME,SEED)
define scan_table_seed
$(call simulate_log,scan_table_tb,$(SCAN_TABLE_DIR)/$(1)/netlist.v $(READ_PORT_MODELS) $(SCAN_TABLE_BENCH),$(CELL_MODELS),$(SCAN_TABLE_DIR)/$(1)/seed$(2).log,$$(cat $(SCAN_TABLE_DIR)/$(1)/plusargs) +seed=$(2))

endef

# The layout files are read where they stand and are no prerequisites, so
# that no rule of the release flows can rebuild a layout for this check.
# $(call scan_table_run,NAME,NETLIST,CHAINS)
define scan_table_run
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(2) --chains $(3) --out $(SCAN_TABLE_DIR)/$(1)
	$(foreach seed,$(SCAN_TABLE_SEEDS),$(call scan_table_seed,$(1),$(seed)))
	@grep -H "^TABLE COMPARED\|^BENCH" $(call SCAN_TABLE_LOGS,$(1)) || true
endef

SCAN_TABLE_LOGS = $(SCAN_TABLE_SEEDS:%=$(SCAN_TABLE_DIR)/$(1)/seed%.log)
SCAN_TABLE_INPUTS = $(SCAN_TABLE_BENCH) $(READ_PORT_MODELS) $(CELL_MODELS) scripts/check_scan_shift.py \
  scripts/judge_runs.py

.PHONY: scan-table-3.1 scan-table-4.0 scan-table-3.1-fails

scan-table-3.1 scan-table-4.0: scan-table-%: $(SCAN_TABLE_INPUTS)
	$(call scan_table_run,$*,$(SCAN_TABLE_LAYOUT_$*)/final.v,$(SCAN_TABLE_LAYOUT_$*)/scan_chains.txt)
	$(PYTHON) -B scripts/judge_runs.py "release $*, tunnel table across a scan load" \
	  $(foreach seed,$(SCAN_TABLE_SEEDS),seed$(seed)=$(SCAN_TABLE_DIR)/$*/seed$(seed).log) -o $(SCAN_TABLE_DIR)/$*/runs.txt

# Every run of release 3.1 must reach the compare with its table written and
# every chain shifting, and fail there alone.
scan-table-3.1-fails: $(SCAN_TABLE_INPUTS)
	$(call scan_table_run,3.1,$(SCAN_TABLE_LAYOUT_3.1)/final.v,$(SCAN_TABLE_LAYOUT_3.1)/scan_chains.txt)
	@for log in $(call SCAN_TABLE_LOGS,3.1); do \
	  if $(PYTHON) -B scripts/judge_runs.py "release 3.1" run=$$log > /dev/null; then \
	    echo "scan-table-3.1-fails: release 3.1 kept its table across the scan load ($$log)" >&2; exit 1; fi; \
	  grep -q "^TABLE WRITTEN: 1024 entries" $$log \
	    || { echo "scan-table-3.1-fails: the table was not written and read back ($$log)" >&2; exit 1; }; \
	  grep -q "^SCAN LOAD: [0-9]* shifts of random bits on every chain, 16 of 16 chains shift" $$log \
	    || { echo "scan-table-3.1-fails: the scan load did not shift every chain ($$log)" >&2; exit 1; }; \
	  grep -q "^BENCH FAIL: [1-9][0-9]* of 1024 table entries differ after the scan load" $$log \
	    || { echo "scan-table-3.1-fails: the run failed, but not on the table compare ($$log)" >&2; exit 1; }; \
	  test $$(grep -c "^BENCH FAIL" $$log) -eq 1 \
	    || { echo "scan-table-3.1-fails: the run failed on more than the table compare ($$log)" >&2; exit 1; }; \
	done
	@echo "scan-table-3.1-fails: every run of release 3.1 fails on the table compare alone"
