source flow/load.tcl
read_db $layout_dir/4_power_grid.odb

# TAPS AND ENDCAPS
# The tap cell also closes every row end, so a short row beside a macro or
# in a pin channel still has a tap at each end.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1]
global_connect

# TAP REACH PER ROW
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set worst 0
set worst_row {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centres {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend centres $x
      }
    }
  }
  if {[llength $centres] == 0} {
    error "row [$row getName] has no tap"
  }
  set centres [lsort -integer $centres]
  set reach [expr {max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end])}]
  foreach left [lrange $centres 0 end-1] right [lrange $centres 1 end] {
    set reach [expr {max($reach, ($right - $left) / 2)}]
  }
  if {$reach > $worst} {
    set worst $reach
    set worst_row [$row getName]
  }
}
puts [format "farthest site from a tap: %.2f um in %s" [expr {$worst / double($units)}] $worst_row]
if {$worst > $tap_limit * $units} {
  error [format "tap reach over %.1f um" $tap_limit]
}

write_db $layout_dir/5_taps.odb
