source flow/load.tcl

# NETLIST
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design rems_frag

# CELL AND MACRO AREA
# Flops are counted at the size of their scan twins, which replace them
# before placement, so the start utilization holds for the placed netlist.
set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $scan_flop_pattern [$master getName] -> drive vt]} {
    set master [$db findMaster [format $scan_flop_twin $drive $vt]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {($cell_area + $macro_area) / $start_utilization}]
puts [format "cells %.0f um2, macros %.0f um2, L core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $l_area [expr {100 * $start_utilization}]]

# OUTLINE
# A square box with the notch cut from its northeast corner. The core is the
# L drawn in by the margin, and every coordinate lies on a 0.27 um grid, which
# holds whole rows and whole sites.
set step 0.27
if {[llength $fixed_die_size] == 2} {
  lassign $fixed_die_size die_width die_height
} else {
  set low 10.0
  set high 2000.0
  while {$high - $low > 0.01} {
    set side [expr {($low + $high) / 2}]
    set notch_x [expr {$notch_width_share * $side}]
    set notch_y [expr {$notch_height_share * $side}]
    set core_l [expr {($side - 2 * $core_margin) * ($side - $notch_y - 2 * $core_margin)
                      + ($side - $notch_x - 2 * $core_margin) * $notch_y}]
    if {$core_l < $l_area} {
      set low $side
    } else {
      set high $side
    }
  }
  set die_width [expr {ceil($high / $step) * $step}]
  set die_height $die_width
}
set notch_width [expr {round($notch_width_share * $die_width / $step) * $step}]
set notch_height [expr {round($notch_height_share * $die_height / $step) * $step}]
set inner_x [expr {$die_width - $notch_width}]
set inner_y [expr {$die_height - $notch_height}]

set die_outline [list 0 0 $die_width 0 $die_width $inner_y $inner_x $inner_y \
  $inner_x $die_height 0 $die_height]
set core_low $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_inner_x [expr {$inner_x - $core_margin}]
set core_inner_y [expr {$inner_y - $core_margin}]
set core_outline [list $core_low $core_low $core_right $core_low $core_right $core_inner_y \
  $core_inner_x $core_inner_y $core_inner_x $core_top $core_low $core_top]

initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# NOTCH KEEP-OUT
# The notch lies outside the die, but routers work on the bounding box, so
# every layer gets an obstruction there and the placer a hard blockage. Some
# tools add these with a polygon die; only missing ones are made.
set notch_box [list [expr {round($inner_x * $units)}] [expr {round($inner_y * $units)}] \
  [expr {round($die_width * $units)}] [expr {round($die_height * $units)}]]
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_box} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $blocked_layers} {
    odb::dbObstruction_create $block $layer {*}$notch_box
  }
}
set notch_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $notch_box} {
    set notch_blocked 1
  }
}
if {!$notch_blocked} {
  odb::dbBlockage_create $block {*}$notch_box
}

set l_core [expr {($core_right - $core_low) * ($core_inner_y - $core_low)
                  + ($core_inner_x - $core_low) * ($core_top - $core_inner_y)}]
puts [format "die %.2f x %.2f um, notch %.2f x %.2f um, L core %.0f um2, utilization %.1f%%" \
  $die_width $die_height $notch_width $notch_height $l_core \
  [expr {100 * ($cell_area + $macro_area) / $l_core}]]

# Later stages and checks take the outline from here.
set outline_file [open $layout_dir/outline.tcl w]
foreach name {die_width die_height inner_x inner_y core_margin} {
  puts $outline_file [list set $name [set $name]]
}
close $outline_file

write_db $layout_dir/1_floorplan.odb
