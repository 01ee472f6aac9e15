source flow/load.tcl
read_db $layout_dir/10_drt.odb

# FILL
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROW CHECK
# Every row must be full.
set block [ord::get_db_block]
set cells_at {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set short_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set filled 0
  if {[dict exists $cells_at [$box yMin]]} {
    foreach span [dict get $cells_at [$box yMin]] {
      lassign $span left right
      if {$left >= [$box xMin] && $right <= [$box xMax]} {
        incr filled [expr {$right - $left}]
      }
    }
  }
  if {$filled < [$box xMax] - [$box xMin]} {
    lappend short_rows [$row getName]
  }
}
if {[llength $short_rows] > 0} {
  error "[llength $short_rows] rows are not filled, first [lindex $short_rows 0]"
}

# RULE CHECK
set report_dir $layout_dir/reports
file mkdir $report_dir
set marker_file $report_dir/11_finish_drc.rpt
drt::check_drc -output_file $marker_file
set markers [regexp -all -line {^violation type:} [read [open $marker_file]]]
if {$markers > 0} {
  error "$markers rule violations after fill, listed in $marker_file"
}

write_db $layout_dir/11_finish.odb
