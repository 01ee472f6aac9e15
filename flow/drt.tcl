source flow/load.tcl
read_db $layout_dir/9_grt.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set report_dir $layout_dir/reports
file mkdir $report_dir

# DETAILED ROUTE
set_thread_count $route_thread_count
set violation_file $report_dir/10_drt_violations.rpt
detailed_route -output_drc $violation_file -verbose 1
write_db $layout_dir/10_drt.odb

# The router writes each marker that it leaves into the report. A route
# that one call leaves with a few markers gets a second call, which goes on
# from its wires.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  return [regexp -all -line {^violation type:} [read [open $file]]]
}
set markers [count_markers $violation_file]
if {$markers > 0} {
  puts "$markers routing violations after the first call"
  detailed_route -output_drc $violation_file -verbose 1
  write_db $layout_dir/10_drt.odb
  set markers [count_markers $violation_file]
}
puts "$markers routing violations left"
if {$markers > 0} {
  error "$markers routing violations left, listed in $violation_file"
}
