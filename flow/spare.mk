# RELEASE 1.2: SPARE CELLS
# Release 1.1 stays as it is. One scripted stage adds clusters of spare
# cells to its routed database, with no change of function, so that later
# fixes can be made in metal alone.

SPARE_DIR = build/spare
SPARE_LAYOUT = $(SPARE_DIR)/layout
SPARE_PLAN = flow/spare_cells.txt
SPARE_START = $(ECO1_LAYOUT)/final
SPARE_CONFIG = signoff/rems_frag_spare.toml
MACRO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeregfile_64x64.lef fakeram_256x64.lef fakeram7_64x256.lef)
CELL_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix _1x_220121a.lef,asap7sc7p5t_28_R asap7sc7p5t_28_L asap7sc7p5t_28_SL))

.PHONY: spare spare-clusters

# CLUSTER CENTRES
$(SPARE_DIR)/clusters.txt: $(SPARE_START).def $(SPARE_PLAN) flow/spare_clusters.py
	@mkdir -p $(@D)
	$(PYTHON) -B flow/spare_clusters.py $(SPARE_START).def --plan $(SPARE_PLAN) \
	  $(addprefix --macro-lef ,$(MACRO_LEFS)) -o $@ | tee $(SPARE_DIR)/clusters.log

spare-clusters: $(SPARE_DIR)/clusters.txt

# SPARE STAGE
$(SPARE_LAYOUT)/spare.odb: private LAYOUT_DIR := $(SPARE_LAYOUT)
$(SPARE_LAYOUT)/spare.odb: $(SPARE_START).odb $(SPARE_DIR)/clusters.txt $(SPARE_PLAN) flow/spare.tcl $(ROUTE_COMMON)
	$(call run_stage,spare,spare,SPARE_START_DB=$(SPARE_START).odb SPARE_PLAN=$(SPARE_PLAN) \
	  SPARE_CLUSTERS=$(SPARE_DIR)/clusters.txt)

# The spares join no chain, so the chains are release 1.1's.
$(SPARE_LAYOUT)/scan_chains.txt: $(ECO1_LAYOUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# FINAL VIEWS
$(SPARE_LAYOUT)/final.odb $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v &: private LAYOUT_DIR := $(SPARE_LAYOUT)
$(SPARE_LAYOUT)/final.odb $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v &: $(SPARE_LAYOUT)/spare.odb flow/final.tcl \
    $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(SPARE_LAYOUT)/spare.odb)

$(SPARE_LAYOUT)/final.gds: $(SPARE_LAYOUT)/final.def flow/gds_merge.py scripts/layout_files.py flow/settings.tcl
	@echo "layout: GDS, log in $(SPARE_LAYOUT)/logs/final_gds.log"
	@$(PYTHON) -B flow/gds_merge.py $< -o $@ > $(SPARE_LAYOUT)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(SPARE_LAYOUT)/logs/final_gds.log; rm -f $@; exit 1; }

spare: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/final.gds $(SPARE_LAYOUT)/scan_chains.txt

# OWN CHECKS ON THE SPARE LAYOUT
# The spares against the plan, then release 1.1's checks of a layout: scan
# shift through every chain, instances and SLVT share, floorplan and scan
# targets. The function is release 1.1's, whose four-state run stands.
SPARE_CHECKS_DIR = $(CHECKS_DIR)/spare

.PHONY: spare-checks spare-check-spares spare-check-spares-selftest spare-check-scan-shift spare-check-cells \
  spare-check-floorplan spare-ir-map

spare-checks: spare-check-spares spare-check-spares-selftest spare-use-trial spare-check-scan-shift spare-check-cells \
  spare-check-floorplan

# dont_touch lives in the database alone, so a session lists it for the check.
$(SPARE_LAYOUT)/reports/spare_dont_touch.txt: private LAYOUT_DIR := $(SPARE_LAYOUT)
$(SPARE_LAYOUT)/reports/spare_dont_touch.txt: $(SPARE_LAYOUT)/final.odb flow/spare_dont_touch.tcl $(SPARE_PLAN)
	$(call run_stage,spare_dont_touch,spare_dont_touch,SPARE_DB=$(SPARE_LAYOUT)/final.odb SPARE_PLAN=$(SPARE_PLAN))

spare-check-spares: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/reports/spare_dont_touch.txt
	$(PYTHON) -B scripts/check_spares.py $(SPARE_LAYOUT)/final.def --plan $(SPARE_PLAN) \
	  --dont-touch $(SPARE_LAYOUT)/reports/spare_dont_touch.txt $(addprefix --lef ,$(CELL_LEFS)) \
	  --figures $(SPARE_LAYOUT)/reports/spare_figures.txt

spare-check-spares-selftest:
	bash scripts/check_spares_selftest.sh $(SPARE_CHECKS_DIR)/selftest

spare-check-scan-shift: $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/scan_chains.txt $(SCAN_BENCH) $(CELL_MODELS)
	$(PYTHON) -B scripts/check_scan_shift.py prepare $(SPARE_LAYOUT)/final.v --chains $(SPARE_LAYOUT)/scan_chains.txt \
	  --out $(SPARE_CHECKS_DIR)/scan_shift
	$(call simulate,scan_shift_tb,$(SPARE_CHECKS_DIR)/scan_shift/netlist.v $(MACRO_MODELS) $(SCAN_BENCH),$(CELL_MODELS),$(SPARE_CHECKS_DIR)/scan_shift/sim.log,$$(cat $(SPARE_CHECKS_DIR)/scan_shift/plusargs))
	$(PYTHON) -B scripts/check_scan_shift.py judge $(SPARE_CHECKS_DIR)/scan_shift/sim.log

spare-check-cells: $(SPARE_LAYOUT)/final.def
	$(PYTHON) -B scripts/check_cells.py $<

spare-check-floorplan: $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $(SPARE_LAYOUT)/final.def --chains $(SPARE_LAYOUT)/scan_chains.txt \
	  --spares $$(awk '$$1 == "prefix" {print $$2}' $(SPARE_PLAN))

# The IR map of the spare layout from its own sign-off run.
SPARE_SIGNOFF_DIR = build/signoff/rems_frag_spare

spare-ir-map:
	$(PYTHON) -B scripts/ir_map.py $(SPARE_SIGNOFF_DIR)/ir --def $(SPARE_LAYOUT)/final.def -o doc/ir_map_spare.png

# HAND-OFF VIEWS OF RELEASE 1.2
SPARE_VIEWS_DIR = $(SPARE_DIR)/views

.PHONY: spare-views spare-ir-views
spare-views: $(SPARE_LAYOUT)/final.odb $(SPARE_LAYOUT)/final.def $(SPARE_LAYOUT)/final.v $(SPARE_LAYOUT)/final.gds \
    $(SPARE_LAYOUT)/scan_chains.txt views
	$(MAKE) --no-print-directory views VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEWS_LAYOUT=$(SPARE_LAYOUT)
	cmp $(VIEWS_DIR)/rems_frag.lef $(SPARE_VIEWS_DIR)/rems_frag.lef
	cmp $(VIEWS_DIR)/rems_frag_pins.csv $(SPARE_VIEWS_DIR)/rems_frag_pins.csv
	@echo "spare-views: LEF and pin list equal release 1.0's"

spare-ir-views:
	$(MAKE) --no-print-directory ir-views VIEWS_DIR=$(SPARE_VIEWS_DIR) VIEWS_LAYOUT=$(SPARE_LAYOUT) \
	  IR_DIR=$(SPARE_SIGNOFF_DIR)/ir

# PICTURE WITH THE CLUSTERS MARKED
.PHONY: spare-picture
spare-picture: doc/layout_spare.png

doc/layout_spare.png: $(SPARE_LAYOUT)/final.def flow/picture.tcl flow/mark_spare_cells.py
	@mkdir -p $(SPARE_LAYOUT)/logs
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(SPARE_LAYOUT)/layout.png $(OPENROAD) -exit flow/picture.tcl \
	  > $(SPARE_LAYOUT)/logs/picture.log 2>&1 || { tail -20 $(SPARE_LAYOUT)/logs/picture.log; exit 1; }
	$(PYTHON) -B flow/mark_spare_cells.py $(SPARE_LAYOUT)/layout.png --def $< --plan $(SPARE_PLAN) -o $@

# USE OF A SPARE
# A fix on a copy in memory: dont_touch refuses it first, and once cleared
# the spare takes a constant and routes on M4 and below with no violation.
.PHONY: spare-use-trial
spare-use-trial: private LAYOUT_DIR = $(SPARE_CHECKS_DIR)/use_trial
spare-use-trial: $(SPARE_LAYOUT)/final.odb $(SPARE_DIR)/clusters.txt flow/spare_use_trial.tcl
	@mkdir -p $(SPARE_CHECKS_DIR)/use_trial/reports
	$(call run_stage,spare_use_trial,spare_use_trial,SPARE_DB=$(SPARE_LAYOUT)/final.odb SPARE_PLAN=$(SPARE_PLAN) \
	  SPARE_CLUSTERS=$(SPARE_DIR)/clusters.txt)
	@grep "^SPARE USE PASS" $(SPARE_CHECKS_DIR)/use_trial/logs/spare_use_trial.log

# EQUIVALENCE OF THE SPARE LAYOUT
# The final netlist with its spares against release 1.1's patched RTL,
# guided by the stages of that RTL's synthesis.
.PHONY: spare-equiv
spare-equiv: private RTL = $(ECO1_RTL)
spare-equiv: private SYNTH_DIR = $(ECO1_DIR)/synth
spare-equiv: private EQUIV_DIR = $(SPARE_DIR)/equiv
spare-equiv: $(SPARE_LAYOUT)/final.v $(ECO1_SYNTH) $(EQUIV_TOOL_FILES)
	$(call check_equivalence,$(SPARE_LAYOUT)/final.v)
