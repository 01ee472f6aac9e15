source flow/load.tcl
read_db $layout_dir/8_cts.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set report_dir $layout_dir/reports
file mkdir $report_dir

# GLOBAL ROUTE
# Signals stay on M2 to M7, since M8 and M9 carry the supplies alone. The
# route fails on any overflow left.
global_route -congestion_report_file $report_dir/9_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "on global routes"

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/9_grt_congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_scenes "after repair"
report_checks -path_delay max -scenes func_slow -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/9_grt_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/9_grt_hold.rpt
report_design_area

# ANTENNAS
# The kit's technology file carries no antenna rules, so this finds nothing
# unless the rules are changed; any violation stops the flow here.
set antenna_nets [check_antennas -report_file $report_dir/9_grt_antennas.rpt]
if {$antenna_nets > 0} {
  error "$antenna_nets nets break the antenna rules"
}

# ROUTE READINESS
# Detailed routing is the longest stage, so it starts only from timing
# that is nearly met.
set misses {}
foreach scene [get_scenes] {
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  if {$setup < $route_start_setup_slack || $hold < $route_start_hold_slack} {
    lappend misses [format "%s setup %.1f hold %.1f ps" [get_name $scene] $setup $hold]
  }
}
if {[llength $misses] > 0} {
  error "timing too far from met for detailed routing: [join $misses {, }]"
}

write_db $layout_dir/9_grt.odb
