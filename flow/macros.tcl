source flow/load.tcl
read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

source $layout_dir/outline.tcl
set core_inner_x [expr {$inner_x - $core_margin}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no instance of $master_name"
  }
  set by_name {}
  foreach inst $found {
    lappend by_name [list [$inst getName] $inst]
  }
  return [lmap entry [lsort -dictionary -index 0 $by_name] {lindex $entry 1}]
}

# Places a row of mirrored pairs from x to the east, each pair facing a shared
# pin channel: the west macro is flipped so that its pins face east. Returns
# the east edge of the row.
proc place_pair_row {macros x y orientation_west orientation_east} {
  global pin_channel_width macro_back_gap
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [dict get $pin_channel_width [[[lindex $macros 0] getMaster] getName]]
  set index 0
  foreach inst $macros {
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($units)}]
    set side [expr {$index % 2}]
    if {$side == 1} {
      set x [expr {$x + $channel}]
    } else {
      set x [expr {$x + $macro_back_gap}]
    }
    set x [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
    set orientation [expr {$side == 0 ? $orientation_west : $orientation_east}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set x [expr {[$box xMax] / double($units)}]
    incr index
  }
  return $x
}

# FIFO
# Two rows of four, flush with the south edge and beside the west strip.
set fifo [macros_of fakeregfile_64x64]
set fifo_height [expr {[[[lindex $fifo 0] getMaster] getHeight] / double($units)}]
set fifo_left [expr {$core_left + $west_strip_width}]
set fifo_upper_y [expr {ceil(($core_bottom + $fifo_height + $fifo_row_gap) / 0.27) * 0.27}]
set fifo_right [place_pair_row [lrange $fifo 0 3] $fifo_left $core_bottom MY R0]
place_pair_row [lrange $fifo 4 7] $fifo_left $fifo_upper_y MY R0

# TUNNEL TABLE
# One row along the south edge, backed onto the FIFO.
set table [macros_of fakeram_256x64]
set table_right [place_pair_row $table $fifo_right $core_bottom MY R0]
if {$core_right - $table_right < $east_strip_width} {
  error [format "table row ends %.2f um from the east edge, under %.2f" \
    [expr {$core_right - $table_right}] $east_strip_width]
}

# REPORT QUOTE
# Along the north edge of the western leg, beside the west strip.
set quote [macros_of fakeram7_64x256]
set quote_height [expr {[[[lindex $quote 0] getMaster] getHeight] / double($units)}]
set quote_y [expr {floor(($core_top - $quote_height) / 0.27 + 1e-6) * 0.27}]
set quote_right [place_pair_row $quote $fifo_left $quote_y MY R0]
if {$quote_right > $core_inner_x} {
  error [format "report macros overrun the western leg by %.2f um" \
    [expr {$quote_right - $core_inner_x}]]
}

# ROWS AROUND MACROS
cut_rows -halo_width_x [lindex $macro_row_halo 0] -halo_width_y [lindex $macro_row_halo 1] \
  -row_min_width $row_min_width

foreach inst [concat $fifo $table $quote] {
  set box [$inst getBBox]
  puts [format "%-40s %-18s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}]]
}

write_db $layout_dir/2_macros.odb
