CHECKS_DIR = build/checks
LAYOUT_DIR ?= build/layout
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
RTL ?= $(wildcard rtl/*.sv)
MACRO_NAMES = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
MACRO_MODELS = $(MACRO_NAMES:%=macros/%.sv)

# The kit's read port, and a write-through variant of it
READ_PORT_MODELS = $(MACRO_NAMES:%=macros/%_read_port.sv)
WRITE_THROUGH_MODELS = $(MACRO_NAMES:%=macros/%_write_through.sv)

CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

# The final layout once it exists, else the placed one.
LATEST_LAYOUT = $(if $(wildcard $(LAYOUT_DIR)/final.def),final,7_place)
SCAN_NETLIST ?= $(LAYOUT_DIR)/$(LATEST_LAYOUT).v
CELLS_DEF ?= $(LAYOUT_DIR)/$(LATEST_LAYOUT).def

.PHONY: checks checks-selftest check-scan-shift check-scan-shift-selftest check-xprop check-xprop-selftest \
  check-cells check-cells-selftest ir-map ir-map-selftest

checks: check-scan-shift check-xprop check-cells

checks-selftest: check-scan-shift-selftest check-xprop-selftest check-cells-selftest ir-map-selftest

# SCAN SHIFT

SCAN_BENCH = tests/scan_shift_tb.sv
SCAN_CHAINS = $(LAYOUT_DIR)/scan_chains.txt
SCAN_DIR = $(CHECKS_DIR)/scan_shift

# $(call scan_shift,DIR,EXTRA_PREPARE_OPTIONS)
define scan_shift
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(1) $(2)
	$(call simulate,scan_shift_tb,$(1)/netlist.v $(MACRO_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(1)/sim.log,$$(cat $(1)/plusargs))
endef

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(CELL_MODELS)
	$(call scan_shift,$(SCAN_DIR))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(SCAN_DIR)/sim.log

# Chain 5 is cut in the middle of a copy of the netlist, and only that chain may fail.
check-scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) $(CELL_MODELS)
	$(call scan_shift,$(SCAN_DIR)_selftest,--cut 5)
	@if $(PYTHON) -B scripts/check_scan_shift.py judge $(SCAN_DIR)_selftest/sim.log > $(SCAN_DIR)_selftest/check.log; then \
	  cat $(SCAN_DIR)_selftest/check.log; echo "the cut chain passed" >&2; exit 1; fi
	@grep -v "^SCAN PASS: chain" $(SCAN_DIR)_selftest/check.log
	@grep -q "^SCAN FAIL: chain 5," $(SCAN_DIR)_selftest/check.log
	@test $$(grep -c "^SCAN FAIL: chain" $(SCAN_DIR)_selftest/check.log) -eq 1
	@echo "check-scan-shift-selftest: the cut chain fails as planted"

# FOUR-STATE RESET

XPROP_BENCH = tests/xprop_tb.sv
XPROP_DIR = $(CHECKS_DIR)/xprop

check-xprop: $(RTL) $(MACRO_MODELS) $(XPROP_BENCH) $(CELL_MODELS)
	$(call simulate,xprop_tb,$(RTL) $(MACRO_MODELS) $(XPROP_BENCH),$(CELL_MODELS),$(XPROP_DIR)/sim.log)
	$(PYTHON) -B scripts/check_xprop.py $(XPROP_DIR)/sim.log

# The stand-in design leaves s_axil_bvalid without a reset, and nothing else may fail.
check-xprop-selftest: tests/cases/xprop_bad.sv $(XPROP_BENCH)
	$(call simulate,xprop_tb,tests/cases/xprop_bad.sv $(XPROP_BENCH),,$(XPROP_DIR)_selftest/sim.log)
	@if $(PYTHON) -B scripts/check_xprop.py $(XPROP_DIR)_selftest/sim.log > $(XPROP_DIR)_selftest/check.log; then \
	  cat $(XPROP_DIR)_selftest/check.log; echo "the unreset output passed" >&2; exit 1; fi
	@cat $(XPROP_DIR)_selftest/check.log
	@grep -q "^XPROP FAIL: s_axil_bvalid is x" $(XPROP_DIR)_selftest/check.log
	@test $$(grep -c "^XPROP FAIL: [a-z_]* is" $(XPROP_DIR)_selftest/check.log) -eq 1
	@echo "check-xprop-selftest: the unreset output fails as planted"

# INSTANCES AND SLVT SHARE

check-cells: $(CELLS_DEF)
	$(PYTHON) -B scripts/check_cells.py $<

check-cells-selftest: tests/cases/cells_slvt_bad.def
	@mkdir -p $(CHECKS_DIR)
	@if $(PYTHON) -B scripts/check_cells.py $< > $(CHECKS_DIR)/cells_selftest.log; then \
	  cat $(CHECKS_DIR)/cells_selftest.log; echo "the SLVT-heavy layout passed" >&2; exit 1; fi
	@cat $(CHECKS_DIR)/cells_selftest.log
	@grep -q "^cells: 7 placed instances, without 4 tap, fill and decap cells and 1 macros" $(CHECKS_DIR)/cells_selftest.log
	@grep -q "^FAIL slvt: 3 of 7 instances are SLVT (42.9%)" $(CHECKS_DIR)/cells_selftest.log
	@echo "check-cells-selftest: the SLVT-heavy layout fails as planted"

# IR MAP
# Drawn from the sign-off run's static drop, which make signoff leaves in IR_DIR.

IR_DIR ?= build/signoff/rems_frag/ir
IR_DEF ?= $(LAYOUT_DIR)/final.def
IR_MAP ?= doc/ir_map.png

ir-map:
	$(PYTHON) -B scripts/ir_map.py $(IR_DIR) --def $(IR_DEF) -o $(IR_MAP)

ir-map-selftest: tests/cases/ir_unparsable/VDD.voltage.csv tests/cases/ir_unparsable/VSS.voltage.csv tests/cases/cells_slvt_bad.def
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/ir_map_selftest.png
	@if $(PYTHON) -B scripts/ir_map.py tests/cases/ir_unparsable --def tests/cases/cells_slvt_bad.def \
	    -o $(CHECKS_DIR)/ir_map_selftest.png > $(CHECKS_DIR)/ir_map_selftest.log; then \
	  cat $(CHECKS_DIR)/ir_map_selftest.log; echo "the unparsable drop file passed" >&2; exit 1; fi
	@cat $(CHECKS_DIR)/ir_map_selftest.log
	@grep -q "^FAIL ir_map: tests/cases/ir_unparsable/VSS.voltage.csv:3: cannot parse" $(CHECKS_DIR)/ir_map_selftest.log
	@test ! -e $(CHECKS_DIR)/ir_map_selftest.png
	@echo "ir-map-selftest: the unparsable drop file fails"
