# TOOLS

SYN = gatesyn
PNR = laypnr
SIM = poppy
EQ = eqcheck

# LIBRARIES

FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# SLVT stays out until a path needs it, because the specification caps its share of instances.
CELL_VT = R L
CELL_LIBS = $(foreach vt,$(CELL_VT),$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib*)))
MACRO_LIBS = $(foreach macro,fakeregfile_64x64 fakeram_256x64 fakeram7_64x256,$(KIT_LIB_DIR)/$(macro).lib)

ifneq ($(words $(CELL_LIBS)),$(words $(foreach vt,$(CELL_VT),INVBUF SIMPLE AO OA SEQ)))
$(error the slow-corner Liberty for $(CELL_VT) is incomplete in $(KIT_LIB_DIR))
endif

# SYNTHESIS

SYNTH_THREADS = 8
SYNTH_LIKE ?=
SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# Any SDC line that the synthesis tool could not apply (SDC-002 and its kin) fails the stage,
# since the tool itself only warns. An input that changes while the tool runs would leave a
# netlist newer than its sources, so the run is thrown away then.
define synthesize
	@echo "synthesis: $(SYNTH_DIR), log in $(SYNTH_DIR)/synth.log"
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	@sha256sum $(RTL) $(FUNC_SDC) $(SYNTH_TOOL_FILES) > $(SYNTH_DIR)/inputs.sha256
	@SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_LIKE=$(SYNTH_LIKE) \
	  CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  $(SYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@sha256sum --quiet -c $(SYNTH_DIR)/inputs.sha256 || { rm -f $@; echo "synthesis: inputs changed during the run" >&2; exit 1; }
	@! grep -n 'SDC-0\|ERROR' $(SYNTH_DIR)/synth.log
	@grep '\[FLOW-040\]' $(SYNTH_DIR)/synth.log
endef

# EQUIVALENCE

EQUIV_THREADS = 4
EQUIV_WALL_S = 3600
EQUIV_TOOL_FILES = tools/equiv.tcl tools/equiv_netlists.tcl tools/tools.mk

define check_equivalence
	@echo "equivalence: $(1) against the RTL, log in $(EQUIV_DIR)/equiv.log"
	@SYN=$(SYN) EQ=$(EQ) RTL="$(RTL)" CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" \
	  EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  tclsh tools/equiv.tcl $(1) $(SYNTH_DIR)/stages $(EQUIV_DIR)
endef

# Two netlists of one layout, register by register: $(call check_netlists,REFERENCE,COPY,FOLDER)
EQUIV_NETLISTS = EQ=$(EQ) CELL_LIBS="$(CELL_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) tclsh tools/equiv_netlists.tcl
define check_netlists
	@echo "equivalence: $(2) against $(1), log in $(3)/equiv.log"
	@$(EQUIV_NETLISTS) $(1) $(2) $(3)
endef

# SIMULATION

include tools/sim.mk
