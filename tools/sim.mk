# SIMULATION

SIM_THREADS = 4
SIM_SEED = 1
SIM_TIME_LIMIT_S = 600

# $(call simulate,TOP,SOURCES,CELL_MODELS,LOG,PLUSARGS)
# Cell models are read as libraries, so only the cells that the sources use are
# built. Every run is zero-delay, with timing checks and specify paths off, and
# starts from an unknown state. A run that ends with an error or runs out of
# time fails.
define simulate
	@mkdir -p $(dir $(4))
	@echo "simulation: $(1), log in $(4)"
	@timeout $(SIM_TIME_LIMIT_S) $(SIM) sim --top $(1) --timescale 1ns/1ps -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
	  $(addprefix -v ,$(3)) $(2) $(5) > $(4) 2>&1 \
	  || { tail -20 $(4); echo "simulation: $(1) failed or ran out of time" >&2; exit 1; }
endef

# $(call simulate_log,TOP,SOURCES,CELL_MODELS,LOG,PLUSARGS)
# As simulate, but a run that fails or runs out of time only leaves its log,
# with the exit status on its last line, for a script to judge.
define simulate_log
	@mkdir -p $(dir $(4))
	@echo "simulation: $(1) $(5), log in $(4)"
	@timeout $(SIM_TIME_LIMIT_S) $(SIM) sim --top $(1) --timescale 1ns/1ps -nospecify \
	  --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed $(SIM_SEED) \
	  $(addprefix -v ,$(3)) $(2) $(5) > $(4) 2>&1; echo "exit status $$?" >> $(4)
endef
