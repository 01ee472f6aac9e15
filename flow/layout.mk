# LAYOUT

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= $(FUNC_SDC)
LAYOUT_SHIFT_SDC ?= $(SHIFT_SDC)
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
# A grade's own settings, where one is given, count as an input of every stage.
LAYOUT_COMMON = flow/settings.tcl flow/load.tcl $(FLOW_GRADE_SETTINGS)
OPENROAD ?= openroad
PYTHON ?= python3

.PHONY: floorplan place cts global-route route eco finish timing check-floorplan check-floorplan-final check-floorplan-selftest picture power-sources ci-layout

# Each stage reads the database of the one before and writes its own, so a
# change restarts the flow at the first stage that it touches.
define run_stage
	@mkdir -p $(LAYOUT_DIR)/logs
	@echo "layout: $(1), log in $(LAYOUT_DIR)/logs/$(2).log"
	@start=$$(date +%s); \
	  LAYOUT_DIR=$(LAYOUT_DIR) NETLIST=$(LAYOUT_NETLIST) SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) \
	  LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) $(PNR) -exit flow/$(1).tcl > $(LAYOUT_DIR)/logs/$(2).log 2>&1 \
	  || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; rm -f $@; exit 1; }; \
	  echo "layout: $(1) took $$(( $$(date +%s) - start )) s"
endef

$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_DIR)/outline.tcl &: $(LAYOUT_NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call run_stage,floorplan,1_floorplan)

$(LAYOUT_DIR)/2_macros.odb: $(LAYOUT_DIR)/1_floorplan.odb flow/macros.tcl $(LAYOUT_COMMON)
	$(call run_stage,macros,2_macros)

# A grade in the release's slot takes its pins from the release's placed DEF.
PIN_SOURCE_DEF ?=

$(LAYOUT_DIR)/3_pins.odb: $(LAYOUT_DIR)/2_macros.odb flow/pins.tcl $(LAYOUT_COMMON) $(PIN_SOURCE_DEF)
	$(call run_stage,pins,3_pins,PIN_SOURCE_DEF=$(PIN_SOURCE_DEF))

$(LAYOUT_DIR)/4_power_grid.odb: $(LAYOUT_DIR)/3_pins.odb flow/power_grid.tcl $(LAYOUT_COMMON)
	$(call run_stage,power_grid,4_power_grid)

$(LAYOUT_DIR)/5_taps.odb: $(LAYOUT_DIR)/4_power_grid.odb flow/taps.tcl $(LAYOUT_COMMON)
	$(call run_stage,taps,5_taps)

$(LAYOUT_DIR)/6_scan_swap.odb: $(LAYOUT_DIR)/5_taps.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call run_stage,scan_swap,6_scan_swap)

$(LAYOUT_DIR)/7_place.odb $(LAYOUT_DIR)/7_place.def $(LAYOUT_DIR)/7_place.v $(LAYOUT_DIR)/scan_chains.txt &: \
    $(LAYOUT_DIR)/6_scan_swap.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SDC) $(LAYOUT_COMMON)
	$(call run_stage,place,7_place)

floorplan: $(LAYOUT_DIR)/6_scan_swap.odb

place: $(LAYOUT_DIR)/7_place.odb

# The placed netlist, with its scan chains, for the equivalence check.
PLACED_NETLIST = $(LAYOUT_DIR)/7_place.v

# The constraint check of the sign-off runs on the placed design.
EARLY_DESIGN = $(LAYOUT_DIR)/7_place.def

# CLOCK TREE AND ROUTING

# Both modes at both corners from the clock tree on.
ROUTE_COMMON = $(LAYOUT_COMMON) flow/scenes.tcl $(LAYOUT_SDC) $(LAYOUT_SHIFT_SDC) $(LAYOUT_HOOKS)

CTS_START ?= 7_place

$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/$(CTS_START).odb flow/cts.tcl $(ROUTE_COMMON)
	$(call run_stage,cts,8_cts,CTS_START=$(CTS_START))

$(LAYOUT_DIR)/9_grt.odb: $(LAYOUT_DIR)/8_cts.odb flow/grt.tcl $(ROUTE_COMMON)
	$(call run_stage,grt,9_grt)

$(LAYOUT_DIR)/10_drt.odb: $(LAYOUT_DIR)/9_grt.odb flow/drt.tcl $(ROUTE_COMMON)
	$(call run_stage,drt,10_drt)

$(LAYOUT_DIR)/11_finish.odb: $(LAYOUT_DIR)/10_drt.odb flow/finish.tcl $(LAYOUT_COMMON)
	$(call run_stage,finish,11_finish)

# TIMING ECO
# A round of repair and incremental routing on the finished layout, timed on
# its extracted parasitics. Where nothing fails it keeps the layout as it
# is; ECO=0 leaves the stage out.
ECO ?= 1

$(LAYOUT_DIR)/reports/11_finish.spef $(LAYOUT_DIR)/reports/11_finish_timing.rpt &: \
    $(LAYOUT_DIR)/11_finish.odb flow/report_timing.tcl $(ROUTE_COMMON)
	$(call run_stage,report_timing,11_finish_timing,TIMING_DB=$(LAYOUT_DIR)/11_finish.odb)

$(LAYOUT_DIR)/12_eco.odb: $(LAYOUT_DIR)/11_finish.odb $(LAYOUT_DIR)/reports/11_finish.spef flow/eco.tcl $(ROUTE_COMMON)
	$(call run_stage,eco,12_eco)

# FINAL VIEWS
# The GDS is streamed by KLayout from the DEF, with the cells' own layouts.
FINAL_SOURCE = $(LAYOUT_DIR)/$(if $(filter 1,$(ECO)),12_eco,11_finish).odb

$(LAYOUT_DIR)/final.odb $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v &: $(FINAL_SOURCE) flow/final.tcl $(LAYOUT_COMMON)
	$(call run_stage,final,final,FINAL_DB=$(FINAL_SOURCE))

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds_merge.py scripts/layout_files.py flow/settings.tcl
	@echo "layout: GDS, log in $(LAYOUT_DIR)/logs/final_gds.log"
	@$(PYTHON) -B flow/gds_merge.py $< -o $@ > $(LAYOUT_DIR)/logs/final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/final_gds.log; rm -f $@; exit 1; }

$(LAYOUT_DIR)/reports/final_timing.rpt: $(LAYOUT_DIR)/final.odb flow/report_timing.tcl $(ROUTE_COMMON)
	$(call run_stage,report_timing,final_timing,TIMING_DB=$(LAYOUT_DIR)/final.odb)

cts: $(LAYOUT_DIR)/8_cts.odb

global-route: $(LAYOUT_DIR)/9_grt.odb

route: $(LAYOUT_DIR)/10_drt.odb

eco: $(LAYOUT_DIR)/12_eco.odb

finish: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.gds

# Setup, hold, limits and clock trees of the final layout, both modes at
# both corners, on extracted parasitics.
timing: $(LAYOUT_DIR)/reports/final_timing.rpt
	@cat $<

# SIGN-OFF PATHS
# The worst paths of the final layout on the sign-off run's parasitics, one
# mode and corner a session: setup at the slow corner in functional mode with
# the known-risk path families, and hold at the fast corner in both modes.
SIGNOFF_PARASITICS ?= build/signoff/rems_frag/parasitics
PATHS_DIR = build/paths
PATHS_SCENES = func_slow func_fast shift_fast

.PHONY: signoff-paths

$(PATHS_DIR)/%.txt: $(LAYOUT_DIR)/final.def $(SIGNOFF_PARASITICS)/SS.spef $(SIGNOFF_PARASITICS)/FF.spef \
    flow/report_paths.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@mkdir -p $(PATHS_DIR)
	@mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	  spef=$(SIGNOFF_PARASITICS)/$$(test $$corner = slow && echo SS || echo FF).spef; \
	  test -s $$spef || { echo "paths: $$spef is missing" >&2; exit 1; }; \
	  PATHS_MODE=$$mode PATHS_CORNER=$$corner PATHS_DEF=$< PATHS_SPEF=$$spef \
	  PATHS_SDC=constraints/$$mode.sdc PATHS_REPORT=$@.part LAYOUT_DIR=$(LAYOUT_DIR) \
	  $(OPENROAD) -no_init -exit flow/report_paths.tcl > $(PATHS_DIR)/$*.log 2>&1 \
	  || { tail -20 $(PATHS_DIR)/$*.log; exit 1; }
	@mv $@.part $@

signoff-paths: $(PATHS_SCENES:%=$(PATHS_DIR)/%.txt)
	@cat $^

# FLOORPLAN AND SCAN CHECK

check-floorplan: $(LAYOUT_DIR)/7_place.def $(LAYOUT_DIR)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $(LAYOUT_DIR)/7_place.def --chains $(LAYOUT_DIR)/scan_chains.txt

# The same targets on the final layout, with its wires, grid and vias.
check-floorplan-final: $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/scan_chains.txt
	$(PYTHON) -B scripts/check_floorplan.py $(LAYOUT_DIR)/final.def --chains $(LAYOUT_DIR)/scan_chains.txt

# The good case must pass and the bad one must fail on exactly its planted faults:
# an instance in the notch and an ingress pin on the north edge.
SELFTEST_CHECKS = outline,notch,pins

check-floorplan-selftest:
	@mkdir -p $(LAYOUT_DIR)
	$(PYTHON) -B scripts/check_floorplan.py tests/cases/floorplan_good.def --only $(SELFTEST_CHECKS)
	@if $(PYTHON) -B scripts/check_floorplan.py tests/cases/floorplan_bad.def --only $(SELFTEST_CHECKS) \
	    > $(LAYOUT_DIR)/floorplan_selftest.log; then \
	  cat $(LAYOUT_DIR)/floorplan_selftest.log; echo "the bad floorplan passed" >&2; exit 1; fi
	@cat $(LAYOUT_DIR)/floorplan_selftest.log
	@grep -q "^FAIL notch: 1 instances in the notch" $(LAYOUT_DIR)/floorplan_selftest.log
	@grep -q "^FAIL pins: 1 signal pins off their interface's edge, first s_axis_" $(LAYOUT_DIR)/floorplan_selftest.log
	@test $$(grep -c "^FAIL [a-z]*:" $(LAYOUT_DIR)/floorplan_selftest.log) -eq 2
	@echo "check-floorplan-selftest: the bad floorplan fails as planted"

# SUPPLY BUMPS

power-sources: $(LAYOUT_DIR)/power_sources.toml

$(LAYOUT_DIR)/power_sources.toml: $(LAYOUT_DIR)/7_place.def scripts/bump_sources.py scripts/layout_files.py flow/settings.tcl \
    $(FLOW_GRADE_SETTINGS)
	$(PYTHON) -B scripts/bump_sources.py $< -o $@

# PICTURE

PICTURE_DEF ?= $(LAYOUT_DIR)/7_place.def

picture: doc/layout.png

doc/layout.png: $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(LAYOUT_DIR)/logs doc
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$@ $(OPENROAD) -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture.log; exit 1; }

# CONTINUOUS INTEGRATION

# Synthesis through placement: the constraints must read clean and time every
# endpoint, macros must be legal and supplies connected (all in the placement
# stage), and the placed design must meet the floorplan and scan targets.
ci-layout: place check-floorplan check-floorplan-selftest

# HAND-OFF VIEWS
# Written from the final layout into a folder of their own. VIEWS_LAYOUT can
# point them at a copy of the final layout while the flow rebuilds its own.
VIEWS_DIR ?= build/views
VIEWS_LAYOUT ?= $(LAYOUT_DIR)
# The database, DEF and netlist that the views are written from. A grade may
# point them at a copy of the final layout whose names it has made plain.
VIEWS_SOURCE ?= $(VIEWS_LAYOUT)/final
# A Tcl file that replaces case analysis on mode ports in the models'
# constraints by the arcs that it disables (flow/model_modes.tcl says why).
VIEW_MODEL_MODES ?=
VIEW_THREADS = 4
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_COPIES = $(addprefix $(VIEWS_DIR)/rems_frag,.odb .def .gds .v)
VIEW_LIBS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/rems_frag_%.lib)
VIEW_SPEF = $(VIEW_CORNERS:%=$(VIEWS_DIR)/rems_frag_%.spef)
VIEW_SDC = $(VIEW_MODES:%=$(VIEWS_DIR)/rems_frag_%.sdc)
VIEW_FILES = $(VIEW_COPIES) $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv $(VIEW_LIBS) $(VIEW_SPEF) $(VIEW_SDC) \
  $(VIEWS_DIR)/rems_frag_scan_chains.txt
VIEW_CHECKS = $(VIEWS_DIR)/logs/check.log $(VIEW_CORNERS:%=$(VIEWS_DIR)/logs/check_model_%.log) \
  $(VIEW_MODES:%=$(VIEWS_DIR)/logs/check_sdc_%.log)

.PHONY: views view-files check-views-selftest ir-views ir-views-selftest

# The views alone, without their checks.
view-files: $(VIEW_FILES)

# $(call view_session,SCRIPT,LOG,ENVIRONMENT)
define view_session
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(2), log in $(VIEWS_DIR)/logs/$(2).log"
	@LAYOUT_DIR=$(VIEWS_LAYOUT) VIEWS_DB=$(VIEWS_SOURCE).odb VIEWS_DIR=$(VIEWS_DIR) MODEL_MODES=$(VIEW_MODEL_MODES) \
	  VIEW_THREADS=$(VIEW_THREADS) VIEW_CORNERS="$(VIEW_CORNERS)" \
	  SDC=$(LAYOUT_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(3) \
	  $(PNR) -exit flow/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 \
	  || { tail -30 $(VIEWS_DIR)/logs/$(2).log; rm -f $@; exit 1; }
endef

$(filter-out %.gds,$(VIEW_COPIES)): $(VIEWS_DIR)/rems_frag.%: $(VIEWS_SOURCE).%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rems_frag.gds: $(VIEWS_LAYOUT)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# A copy of the final layout with plain names (flow/view_names.tcl), for a
# grade whose VIEWS_SOURCE points at it. VIEW_NAMES_EXPECTED is the count of
# instances that must be renamed.
VIEW_NAMES_EXPECTED ?=
$(VIEWS_DIR)/names/named.odb $(VIEWS_DIR)/names/named.def $(VIEWS_DIR)/names/named.v &: $(VIEWS_LAYOUT)/final.odb \
    flow/view_names.tcl $(ROUTE_COMMON)
	@mkdir -p $(VIEWS_DIR)/names
	$(call view_session,view_names,view_names,NAMES_DB=$(VIEWS_LAYOUT)/final.odb NAMES_OUT=$(VIEWS_DIR)/names/named \
	  NAMES_EXPECTED=$(VIEW_NAMES_EXPECTED))
	@grep "^names:" $(VIEWS_DIR)/logs/view_names.log

$(VIEWS_DIR)/rems_frag_scan_chains.txt: $(VIEWS_LAYOUT)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/work/rems_frag_raw.lef $(VIEWS_DIR)/rems_frag_pins.csv $(VIEW_SPEF) $(VIEW_SDC) &: \
    $(VIEWS_SOURCE).odb flow/views.tcl $(ROUTE_COMMON)
	$(call view_session,views,views)

$(VIEWS_DIR)/rems_frag_%.lib: $(VIEWS_SOURCE).odb $(VIEWS_DIR)/rems_frag_%.spef $(VIEWS_DIR)/rems_frag_func.sdc \
    flow/timing_model.tcl flow/settings.tcl $(VIEW_MODEL_MODES)
	$(call view_session,timing_model,timing_model_$*,VIEW_CORNER=$*)

# CHECKS OF THE VIEWS
# Each check runs in OpenROAD in a session of its own and keeps its log only
# when it passes.

# $(call check_session,SCRIPT,LOG,ENVIRONMENT)
define check_session
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_DIR)/work
	@$(3) $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/$(1).tcl > $(2).part 2>&1 \
	  || { grep "^FAIL" $(2).part || tail -20 $(2).part; exit 1; }
	@mv $(2).part $(2)
endef

# $(call check_views,LEF,LIBS,LOG,FOLDER)
define check_views
	CHECK_DIR=$(4) CHECK_DEF=$(VIEWS_LAYOUT)/final.def CHECK_LEF=$(1) CHECK_LIBS="$(2)" \
	  CHECK_PINS=$(VIEWS_DIR)/rems_frag_pins.csv $(OPENROAD) -exit flow/check_views.tcl > $(3) 2>&1
endef

# The abstract must read back without a warning, keep the notch free, carry
# the ports as placed, each on its edge in the pin list's order, and each
# timing model must have the abstract's pins.
$(VIEWS_DIR)/logs/check.log $(VIEWS_DIR)/work/tech_overlap.lef &: $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv \
    $(VIEW_LIBS) $(VIEWS_LAYOUT)/final.def flow/check_views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@$(call check_views,$(VIEWS_DIR)/rems_frag.lef,$(VIEW_LIBS),$(VIEWS_DIR)/logs/check.part,$(VIEWS_DIR)/work) \
	  || { tail -20 $(VIEWS_DIR)/logs/check.part; exit 1; }
	@! grep -n "\[WARNING\|\[ERROR" $(VIEWS_DIR)/logs/check.part
	@mv $(VIEWS_DIR)/logs/check.part $(VIEWS_DIR)/logs/check.log

# Each Liberty model in a top of its own against the flat routed netlist
# with its extracted wires, at the model's corner: setup and hold at every
# port, and the load, insertion delay and shortest period of each clock pin.
MODEL_CHECK_ENVIRONMENT = CHECK_DIR=$(VIEWS_DIR)/work CHECK_NETLIST=$(VIEWS_DIR)/rems_frag.v \
  CHECK_SDC=$(VIEWS_DIR)/rems_frag_func.sdc CHECK_LEF=$(VIEWS_DIR)/rems_frag.lef CHECK_TECH=$(VIEWS_DIR)/work/tech_overlap.lef

$(VIEWS_DIR)/logs/check_model_%_flat.log: $(VIEWS_DIR)/rems_frag.v $(VIEWS_DIR)/rems_frag_%.spef \
    $(VIEWS_DIR)/rems_frag_func.sdc flow/check_model.tcl flow/settings.tcl
	$(call check_session,check_model,$@,$(MODEL_CHECK_ENVIRONMENT) CHECK_SIDE=flat CHECK_CORNER=$* \
	  CHECK_SPEF=$(VIEWS_DIR)/rems_frag_$*.spef)

# The flat side's figures serve the self-test too, so make keeps them.
.SECONDARY: $(VIEW_CORNERS:%=$(VIEWS_DIR)/logs/check_model_%_flat.log)

$(VIEWS_DIR)/logs/check_model_%.log: $(VIEWS_DIR)/rems_frag_%.lib $(VIEWS_DIR)/logs/check_model_%_flat.log \
    $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/work/tech_overlap.lef flow/check_model.tcl
	$(call check_session,check_model,$@,$(MODEL_CHECK_ENVIRONMENT) CHECK_SIDE=model CHECK_CORNER=$* CHECK_LIB=$<)

# Each hand-off SDC read into a fresh session with the routed netlist.
$(VIEWS_DIR)/logs/check_sdc_%.log: $(VIEWS_DIR)/rems_frag_%.sdc $(VIEWS_DIR)/rems_frag.v flow/check_sdc.tcl
	$(call check_session,check_sdc,$@,CHECK_NETLIST=$(VIEWS_DIR)/rems_frag.v CHECK_SDC=$<)

# MANIFEST
# Every hand-off file with the make target and the source that wrote it.
# The IR part exists only once make signoff has run ir-views.
VIEW_MANIFEST = $(VIEWS_DIR)/MANIFEST
MANIFEST_ROWS = $(foreach view,$(VIEW_COPIES),$(view)@views@$(if $(filter %.gds,$(view)),$(VIEWS_LAYOUT)/final,$(VIEWS_SOURCE))$(suffix $(view))) \
  $(VIEWS_DIR)/rems_frag_scan_chains.txt@views@$(VIEWS_LAYOUT)/scan_chains.txt \
  $(foreach view,$(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/rems_frag_pins.csv $(VIEW_SPEF) $(VIEW_SDC),$(view)@views@flow/views.tcl) \
  $(foreach view,$(VIEW_LIBS),$(view)@views@flow/timing_model.tcl) \
  $(foreach view,$(VIEWS_DIR)/rems_frag_ir.png $(VIEWS_DIR)/rems_frag_ir.txt,$(view)@ir-views@scripts/ir_map.py) \
  $(VIEWS_DIR)/rems_frag_workload.saif@ir-views@scripts/activity_saif.py

define write_manifest
	@printf "file\tmake target\twritten by\tbytes\tsha256\n" > $(VIEW_MANIFEST).part
	@for row in $(MANIFEST_ROWS); do \
	  file=$${row%%@*}; rest=$${row#*@}; target=$${rest%%@*}; source=$${rest#*@}; \
	  if [ -s $$file ]; then \
	    size=$$(stat -c %s $$file); hash=$$(sha256sum $$file | cut -c1-64); \
	  else \
	    size="not built"; hash=""; \
	  fi; \
	  printf "%s\tmake %s\t%s\t%s\t%s\n" "$$(basename $$file)" "$$target" "$$source" "$$size" "$$hash"; \
	done >> $(VIEW_MANIFEST).part
	@mv $(VIEW_MANIFEST).part $(VIEW_MANIFEST)
endef

# Every view must be there, not empty, and pass its checks.
views: $(VIEW_FILES) $(VIEW_CHECKS)
	@for view in $(VIEW_FILES); do \
	  test -s $$view || { echo "views: $$view is missing or empty" >&2; exit 1; }; done
	@grep -h "PASS" $(VIEW_CHECKS)
	$(write_manifest)
	@du -h $(VIEW_FILES)

# IR MAP AND ITS ACTIVITY
# From the sign-off run that make signoff has just made: its drop files, the
# power that it solved them with, and the activity that its power analysis
# was given, which goes out as SAIF.
SIGNOFF_RUN_DIR = $(patsubst %/,%,$(dir $(patsubst %/,%,$(IR_DIR))))

ir-views: $(VIEWS_DIR)/rems_frag.v $(VIEWS_LAYOUT)/final.def scripts/ir_map.py scripts/activity_saif.py \
    flow/check_activity.tcl
	$(PYTHON) -B scripts/activity_saif.py $(SIGNOFF_RUN_DIR)/activity/activity.tcl \
	  --signoff-report $(SIGNOFF_RUN_DIR)/report.json -o $(VIEWS_DIR)/rems_frag_workload.saif
	$(PYTHON) -B scripts/ir_map.py $(IR_DIR) --def $(VIEWS_LAYOUT)/final.def -o $(VIEWS_DIR)/rems_frag_ir.png \
	  --report $(VIEWS_DIR)/rems_frag_ir.txt --signoff-report $(SIGNOFF_RUN_DIR)/report.json \
	  --activity $(VIEWS_DIR)/rems_frag_workload.saif
	$(call check_session,check_activity,$(VIEWS_DIR)/logs/check_activity.log,CHECK_NETLIST=$(VIEWS_DIR)/rems_frag.v \
	  CHECK_SOURCE=$(SIGNOFF_RUN_DIR)/activity/activity.tcl CHECK_SAIF=$(VIEWS_DIR)/rems_frag_workload.saif)
	@grep -h "^activity:\|PASS" $(VIEWS_DIR)/logs/check_activity.log
	$(write_manifest)
	@cat $(VIEWS_DIR)/rems_frag_ir.txt

# SELF-TESTS
# Bad copies of the views under the work folder, each of which must fail on
# exactly its planted fault:
# - the router's own abstract, which blocks the notch
# - the abstract with the core_clk pin moved into the notch
# - the abstract with the first pin of the west edge moved to its top end
# - the TT model with the setup and hold arcs of s_axis_tvalid swapped, and
#   the earliest and latest insertion delay of core_clk (three of the four
#   arcs then lie outside the tolerances, two on the optimistic side)
# - the functional SDC with the port m_axis_tlast misspelt in its load
SELFTEST_DIR = $(VIEWS_DIR)/work/selftest

check-views-selftest: $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/work/rems_frag_raw.lef $(VIEWS_DIR)/rems_frag_pins.csv \
    $(VIEWS_LAYOUT)/final.def $(VIEWS_DIR)/rems_frag_tt.lib $(VIEWS_DIR)/logs/check_model_tt_flat.log \
    $(VIEWS_DIR)/work/tech_overlap.lef $(VIEWS_DIR)/rems_frag_func.sdc $(VIEWS_DIR)/rems_frag.v \
    flow/check_views.tcl flow/check_model.tcl flow/check_sdc.tcl
	@mkdir -p $(SELFTEST_DIR)
	@if $(call check_views,$(VIEWS_DIR)/work/rems_frag_raw.lef,,$(SELFTEST_DIR)/raw.log,$(SELFTEST_DIR)); then \
	  echo "the abstract that blocks the notch passed" >&2; exit 1; fi
	@grep -q "^FAIL obstruction in the notch on M1:" $(SELFTEST_DIR)/raw.log
	@grep -q "^FAIL obstruction on OVERLAP covers 0.0 um2" $(SELFTEST_DIR)/raw.log

	@awk '/^  SIZE / {width = $$2; height = $$4} /^  PIN core_clk$$/ {moving = 1} \
	  moving && /^ *RECT / {printf "        RECT %.3f %.3f %.3f %.3f ;\n", width - 1, height - 1, width, height; moving = 0; next} \
	  {print}' $(VIEWS_DIR)/rems_frag.lef > $(SELFTEST_DIR)/moved_pin.lef
	@if $(call check_views,$(SELFTEST_DIR)/moved_pin.lef,,$(SELFTEST_DIR)/moved_pin.log,$(SELFTEST_DIR)); then \
	  echo "the abstract with a pin in the notch passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/moved_pin.log
	@grep -q "^FAIL pin core_clk in the notch:" $(SELFTEST_DIR)/moved_pin.log
	@grep -q "^FAIL pin core_clk is on the east edge, its interface on the north edge" $(SELFTEST_DIR)/moved_pin.log
	@test $$(grep -c "^FAIL" $(SELFTEST_DIR)/moved_pin.log) -eq 5

	@first=$$(awk -F, '$$3 == "west" && $$4 == 1 {print $$1}' $(VIEWS_DIR)/rems_frag_pins.csv); \
	  awk -v pin="$$first" '/^  SIZE / {height = $$4} $$0 == "  PIN " pin {moving = 1} \
	    moving && /^ *RECT / {printf "        RECT %s %.3f %s %.3f ;\n", $$2, height - 1, $$4, height - 1 + $$5 - $$3; moving = 0; next} \
	    {print}' $(VIEWS_DIR)/rems_frag.lef > $(SELFTEST_DIR)/shifted_pin.lef
	@if $(call check_views,$(SELFTEST_DIR)/shifted_pin.lef,,$(SELFTEST_DIR)/shifted_pin.log,$(SELFTEST_DIR)); then \
	  echo "the abstract with a pin out of order passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/shifted_pin.log
	@grep -q "^FAIL order on the west edge: pin 1 is " $(SELFTEST_DIR)/shifted_pin.log
	@test $$(grep -c "^FAIL" $(SELFTEST_DIR)/shifted_pin.log) -eq 2

	@awk '/^    pin\(/ {arcs = /"s_axis_tvalid"/; clock = /"core_clk"/} \
	  arcs && sub(/setup_rising/, "hold_rising") {print; next} arcs && sub(/hold_rising/, "setup_rising") {print; next} \
	  clock && sub(/min_clock_tree_path/, "max_clock_tree_path") {print; next} \
	  clock && sub(/max_clock_tree_path/, "min_clock_tree_path") {print; next} {print}' \
	  $(VIEWS_DIR)/rems_frag_tt.lib > $(SELFTEST_DIR)/rems_frag_tt.lib
	@if $(MODEL_CHECK_ENVIRONMENT) CHECK_SIDE=model CHECK_CORNER=tt CHECK_LIB=$(SELFTEST_DIR)/rems_frag_tt.lib \
	    $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/check_model.tcl > $(SELFTEST_DIR)/model.log 2>&1; then \
	  echo "the model with swapped arcs passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/model.log
	@test $$(grep -c "^FAIL setup at s_axis_tvalid\|^FAIL hold at s_axis_tvalid" $(SELFTEST_DIR)/model.log) -eq 3
	@test $$(grep -c "^FAIL core_clk insertion delay" $(SELFTEST_DIR)/model.log) -eq 2
	@test $$(grep -c "^FAIL" $(SELFTEST_DIR)/model.log) -eq 5

	@sed 's/^\(set_load .*\)\[get_ports {m_axis_tlast}\]$$/\1[get_ports {m_axis_last}]/' $(VIEWS_DIR)/rems_frag_func.sdc \
	  > $(SELFTEST_DIR)/rems_frag_func.sdc
	@if CHECK_NETLIST=$(VIEWS_DIR)/rems_frag.v CHECK_SDC=$(SELFTEST_DIR)/rems_frag_func.sdc \
	    $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/check_sdc.tcl > $(SELFTEST_DIR)/sdc.log 2>&1; then \
	  echo "the SDC with an unknown port passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/sdc.log
	@grep -q "^FAIL .*port 'm_axis_last' not found" $(SELFTEST_DIR)/sdc.log
	@test $$(grep -c "^FAIL" $(SELFTEST_DIR)/sdc.log) -eq 1
	@echo "check-views-selftest: every bad view fails as planted"

# Where VIEW_MODEL_MODES is set, the SS model written without it, with the
# case analysis on test_mode as the constraints give it, must fail the
# model's check at the araddr inputs, and only at the cfg_clk ports and that
# clock's insertion delay among the failures that the check lists (the first
# 20), the fault that the mode file mends.
.PHONY: model-modes-selftest
model-modes-selftest: $(VIEWS_SOURCE).odb $(VIEWS_DIR)/rems_frag_ss.spef $(VIEWS_DIR)/rems_frag_func.sdc \
    $(VIEWS_DIR)/logs/check_model_ss_flat.log $(VIEWS_DIR)/rems_frag.lef $(VIEWS_DIR)/work/tech_overlap.lef \
    flow/timing_model.tcl flow/check_model.tcl $(VIEW_MODEL_MODES)
	@test -n "$(VIEW_MODEL_MODES)" || { echo "model-modes-selftest: VIEW_MODEL_MODES is not set" >&2; exit 1; }
	@mkdir -p $(SELFTEST_DIR)
	$(call view_session,timing_model,selftest_model_ss,VIEW_CORNER=ss MODEL_MODES= MODEL_OUT=$(SELFTEST_DIR)/unmoded_ss.lib)
	@if $(MODEL_CHECK_ENVIRONMENT) CHECK_SIDE=model CHECK_CORNER=ss CHECK_LIB=$(SELFTEST_DIR)/unmoded_ss.lib \
	    $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/check_model.tcl > $(SELFTEST_DIR)/unmoded.log 2>&1; then \
	  echo "the model written under the case analysis on test_mode passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/unmoded.log | head -5
	@grep "cfg_clk  insertion delay, latest" $(SELFTEST_DIR)/unmoded.log
	@grep -q "^FAIL hold at s_axil_araddr" $(SELFTEST_DIR)/unmoded.log
	@! grep "^FAIL" $(SELFTEST_DIR)/unmoded.log | grep -v "^FAIL \(setup\|hold\) at s_axil_\|^FAIL cfg_clk insertion delay, latest\|^FAIL and [0-9]* more$$"
	@echo "model-modes-selftest: the model without the mode file fails at the cfg_clk ports as planted"

# A copy of the SAIF with one instance renamed must fail the activity check,
# and the IR report must refuse a layout that the sign-off run did not read.
ir-views-selftest: $(VIEWS_DIR)/rems_frag_workload.saif $(VIEWS_DIR)/rems_frag.v flow/check_activity.tcl \
    scripts/ir_map.py tests/cases/cells_slvt_bad.def
	@mkdir -p $(SELFTEST_DIR)
	@if $(PYTHON) -B scripts/ir_map.py $(IR_DIR) --def tests/cases/cells_slvt_bad.def -o $(SELFTEST_DIR)/ir.png \
	    --report $(SELFTEST_DIR)/ir.txt --signoff-report $(SIGNOFF_RUN_DIR)/report.json \
	    --activity $(VIEWS_DIR)/rems_frag_workload.saif > $(SELFTEST_DIR)/ir.log; then \
	  echo "the IR report on another layout passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/ir.log
	@grep -q "^FAIL ir_map: tests/cases/cells_slvt_bad.def is not the layout that the sign-off run read" $(SELFTEST_DIR)/ir.log
	@test ! -e $(SELFTEST_DIR)/ir.txt

	@sed '0,/^  (INSTANCE u_/s//  (INSTANCE renamed_u_/' $< > $(SELFTEST_DIR)/renamed.saif
	@if CHECK_NETLIST=$(VIEWS_DIR)/rems_frag.v CHECK_SOURCE=$(SIGNOFF_RUN_DIR)/activity/activity.tcl \
	    CHECK_SAIF=$(SELFTEST_DIR)/renamed.saif \
	    $(OPENROAD) -exit -no_splash -threads $(VIEW_THREADS) flow/check_activity.tcl > $(SELFTEST_DIR)/activity.log 2>&1; then \
	  echo "the SAIF with a renamed instance passed" >&2; exit 1; fi
	@grep "^FAIL" $(SELFTEST_DIR)/activity.log
	@grep -q "^FAIL .* annotates [0-9]* pins, the sign-off run gives [0-9]*" $(SELFTEST_DIR)/activity.log
	@test $$(grep -c "^FAIL" $(SELFTEST_DIR)/activity.log) -eq 1
	@echo "ir-views-selftest: the other layout and the SAIF with a renamed instance fail as planted"
