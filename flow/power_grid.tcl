source flow/load.tcl
read_db $layout_dir/3_pins.odb
source $layout_dir/outline.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMP MESH
# M8 and M9 carry nothing but the supplies. Their straps stand on slots that
# divide the bump pitch, counted from the VSS bump lines, and each slot
# belongs to one rail, so every bump lies over straps of its own rail. The
# straps are drawn here and joined by the grid below, since the generator
# keeps straps of separate definitions further apart than the deck asks.
#
# The staggered array puts the first VSS bumps 50 um in from the south and
# west edges, against 25 um for VDD, and the FIFO macros draw most of the
# block's current in that corner. Inside the corner box most slots go to
# VSS, and straps that change rail at its edge are cut with a gap.
set core_low $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_inner_x [expr {$inner_x - $core_margin}]
set core_inner_y [expr {$inner_y - $core_margin}]
set slot_pitch [expr {$bump_pitch / [llength $mesh_pattern]}]
set slot_origin [expr {fmod($vdd_bump_offset + $bump_pitch / 2, $bump_pitch)}]
lassign $mesh_corner_size corner_x corner_y
set half_width [expr {$mesh_width / 2}]
set half_gap [expr {$mesh_split_gap / 2}]

set mesh_wires {}
set pin_boxes {VDD {} VSS {}}
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  $net_object setSpecial
  dict set mesh_wires $net [odb::dbSWire_create $net_object ROUTED]
}

proc dbu {value} {
  global units
  return [expr {round($value * $units)}]
}

# Draws one strap segment. Positions are the strap's centre line and its
# two ends, in um.
proc mesh_strap {net layer position low high} {
  global mesh_wires pin_boxes tech half_width
  if {$high - $low < 2 * $half_width} {
    return
  }
  if {$layer eq "M9"} {
    set box [list [dbu [expr {$position - $half_width}]] [dbu $low] [dbu [expr {$position + $half_width}]] [dbu $high]]
    dict lappend pin_boxes $net $box
  } else {
    set box [list [dbu $low] [dbu [expr {$position - $half_width}]] [dbu $high] [dbu [expr {$position + $half_width}]]]
  }
  odb::dbSBox_create [dict get $mesh_wires $net] [$tech findLayer $layer] {*}$box STRIPE
}

# M9 carries the block's supply pins, so a grade that shares the mesh
# otherwise may give M8 patterns of its own.
foreach layer {M9 M8} {
  set pattern $mesh_pattern
  set corner_pattern $mesh_corner_pattern
  if {$layer eq "M8" && [llength $mesh_m8_pattern] > 0} {
    set pattern $mesh_m8_pattern
    set corner_pattern $mesh_m8_corner_pattern
  }
  set slot [expr {int(ceil(($core_low + $half_width - $slot_origin) / $slot_pitch))}]
  while {1} {
    set position [expr {$slot_origin + $slot * $slot_pitch}]
    if {$position + $half_width > ($layer eq "M9" ? $core_right : $core_top) + 1e-6} {
      break
    }
    set index [expr {$slot % [llength $pattern]}]
    set rail [expr {[lindex $pattern $index] eq "P" ? "VDD" : "VSS"}]
    set corner_rail [expr {[lindex $corner_pattern $index] eq "P" ? "VDD" : "VSS"}]

    # Straps beside the notch stop at the inner corner.
    if {$layer eq "M9"} {
      set high [expr {$position + $half_width <= $core_inner_x ? $core_top : $core_inner_y}]
      set in_corner [expr {$position < $corner_x}]
      set corner_end $corner_y
    } else {
      set high [expr {$position + $half_width <= $core_inner_y ? $core_right : $core_inner_x}]
      set in_corner [expr {$position < $corner_y}]
      set corner_end $corner_x
    }

    if {!$in_corner || $corner_rail eq $rail} {
      mesh_strap [expr {$in_corner ? $corner_rail : $rail}] $layer $position $core_low $high
    } else {
      mesh_strap $corner_rail $layer $position $core_low [expr {$corner_end - $half_gap}]
      mesh_strap $rail $layer $position [expr {$corner_end + $half_gap}] $high
    }
    incr slot
  }
}

# The M9 straps are the block's supply pins, where the bumps land.
foreach net {VDD VSS} {
  set net_object [$block findNet $net]
  set port [$block findBTerm $net]
  if {$port eq "NULL" || $port eq ""} {
    set port [odb::dbBTerm_create $net_object $net]
  }
  $port setIoType INOUT
  $port setSigType [$net_object getSigType]
  $port setSpecial
  set pin [odb::dbBPin_create $port]
  foreach box [dict get $pin_boxes $net] {
    odb::dbBox_create $pin [$tech findLayer M9] {*}$box
  }
  $pin setPlacementStatus FIRM
}

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# MESH VIAS
define_pdn_grid -name bump_mesh -existing
add_pdn_connect -grid bump_mesh -layers {M7 M8}
add_pdn_connect -grid bump_mesh -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# FIFO MACRO GRID
# A FIFO macro draws as much as a few thousand cells from 8 x 28 um, so its
# M4 supply pins get M5 straps more than three times the usual width.
define_pdn_grid -name fifo_macros -macro -cells $fifo_macro -voltage_domains CORE \
  -halo $macro_grid_halo
lassign $fifo_m5_strap width pitch offset
add_pdn_stripe -grid fifo_macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid fifo_macros -layers {M4 M5}
add_pdn_connect -grid fifo_macros -layers {M5 M6}

# OTHER MACRO GRIDS
define_pdn_grid -name macros -macro -cells [lsearch -all -inline -not $macro_names $fifo_macro] \
  -voltage_domains CORE -halo $macro_grid_halo
lassign $macro_m5_strap width pitch offset
add_pdn_stripe -grid macros -layer M5 -width $width -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# M7 THINNED IN THE NORTH
# A grade with denser M7 straps than the release keeps them in the southern
# leg, where the FIFO macros draw, and takes every third out above it, back
# to the release's density, where the report stream's wires leave the pin
# channel of the report macros. Each cut strap ends above its last via.
if {$m7_thin_north} {
  set cut_y [expr {round($core_inner_y * $units)}]
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M7" && [$sbox yMax] > $cut_y} {
          lappend straps [list [$sbox xCenter] $sbox $swire]
        }
      }
    }
  }
  set columns [lsort -integer -unique [lmap strap $straps {lindex $strap 0}]]
  set removed 0
  foreach strap $straps {
    lassign $strap x sbox swire
    if {[lsearch -exact -integer $columns $x] % 3 != 2} {
      continue
    }
    set x_low [$sbox xMin]
    set x_high [$sbox xMax]
    set y_low [$sbox yMin]
    set top $cut_y
    foreach via [$swire getWires] {
      if {![$via isVia] || [$via xCenter] < $x_low || [$via xCenter] > $x_high} {
        continue
      }
      set definition [$via getTechVia]
      if {$definition eq "NULL"} {
        set definition [$via getBlockVia]
      }
      set layers [list [[$definition getBottomLayer] getName] [[$definition getTopLayer] getName]]
      if {"M7" ni $layers} {
        continue
      }
      if {[$via yCenter] > $cut_y} {
        odb::dbSBox_destroy $via
      } else {
        set top [expr {max($top, [$via yMax])}]
      }
    }
    set type [$sbox getWireShapeType]
    set layer [$sbox getTechLayer]
    odb::dbSBox_destroy $sbox
    if {$top > $y_low} {
      odb::dbSBox_create $swire $layer $x_low $y_low $x_high $top $type
    }
    incr removed
  }
  puts "M7: $removed pieces of [llength $columns] straps cut at y = [format %.2f $core_inner_y] um"
}

write_db $layout_dir/4_power_grid.odb
