source flow/settings.tcl

# TECHNOLOGY WITH THE OVERLAP LAYER
# The kit's technology LEF has its OVERLAP layer commented out, and a reader
# then drops the outline of the block. The check reads a run-time copy in
# which the layer is defined.
set work_dir $::env(CHECK_DIR)
file mkdir $work_dir
set tech_text [read [set stream [open $tech_lef]]]
close $stream
set overlap_layer "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP"
set commented [join [lmap line [split $overlap_layer \n] {string cat # $line}] \n]
if {[string first $commented $tech_text] >= 0} {
  set tech_text [string map [list $commented $overlap_layer] $tech_text]
} elseif {![regexp -line {^LAYER OVERLAP$} $tech_text]} {
  error "$tech_lef defines no OVERLAP layer, commented or not"
}
set stream [open $work_dir/tech_overlap.lef w]
puts -nonewline $stream $tech_text
close $stream

# LAYOUT AND ABSTRACT
read_lef $work_dir/tech_overlap.lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set lef_file $::env(CHECK_LEF)
read_lef $lef_file

set db [ord::get_db]
set block [ord::get_db_block]
set master [$db findMaster rems_frag]
set failures {}
if {$master eq "NULL"} {
  puts "FAIL lef: $lef_file holds no block rems_frag"
  exit 1
}

# NOTCH
# Taken from the die polygon of the DEF: the rectangle between the one
# inner corner and the one corner of the bounding box that the L lacks.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set corners {}
set stream [open $::env(CHECK_DEF)]
while {[gets $stream line] >= 0 && $corners eq {}} {
  if {[regexp {^DIEAREA (.*);} $line -> points]} {
    set corners [regexp -all -inline -- {-?\d+ -?\d+} $points]
  }
}
close $stream
set inner {}
set missing {}
foreach x [list [$die xMin] [$die xMax]] {
  foreach y [list [$die yMin] [$die yMax]] {
    if {[list $x $y] ni $corners} {
      lappend missing [list $x $y]
    }
  }
}
foreach point $corners {
  lassign $point x y
  if {$x != [$die xMin] && $x != [$die xMax] && $y != [$die yMin] && $y != [$die yMax]} {
    lappend inner $point
  }
}
if {[llength $corners] != 6 || [llength $inner] != 1 || [llength $missing] != 1} {
  puts "FAIL outline: the die is no L ($corners)"
  exit 1
}
lassign [concat {*}$inner {*}$missing] x0 y0 x1 y1
set notch [list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
proc area {box} {
  lassign $box left bottom right top
  expr {wide($right - $left) * ($top - $bottom)}
}
set l_area [expr {[area $die_box] - [area $notch]}]
proc in_notch {box} {
  global notch
  lassign $box left bottom right top
  lassign $notch notch_left notch_bottom notch_right notch_top
  expr {$left < $notch_right && $right > $notch_left && $bottom < $notch_top && $top > $notch_bottom}
}
proc outside_die {box} {
  global die_box
  lassign $box left bottom right top
  lassign $die_box die_left die_bottom die_right die_top
  expr {$left < $die_left || $bottom < $die_bottom || $right > $die_right || $top > $die_top}
}
set units [$block getDbUnitsPerMicron]
puts [format "notch %.3f %.3f %.3f %.3f um" {*}[lmap value $notch {expr {double($value) / $units}}]]

# BLOCK
if {[$master getType] ne "BLOCK"} {
  lappend failures "class: [$master getType], not BLOCK"
}
if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die xMax] || [$master getHeight] != [$die yMax]} {
  lappend failures "size: [$master getWidth] x [$master getHeight], die $die_box"
}

# OBSTRUCTIONS
# Each routing layer up to the bump layer, and the OVERLAP layer, must
# cover the whole L and nothing else.
set area_by_layer {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[in_notch $shape]} {
    lappend failures "obstruction in the notch on $layer: $shape"
  }
  if {[outside_die $shape]} {
    lappend failures "obstruction outside the die on $layer: $shape"
  }
  dict incr area_by_layer $layer [area $shape]
}
set tech [$db getTech]
set top_level [[$tech findLayer $bump_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set covered [expr {[dict exists $area_by_layer $name] ? [dict get $area_by_layer $name] : 0}]
  set routing [expr {[$layer getType] eq "ROUTING"}]
  if {$name eq "OVERLAP" || ($routing && [$layer getRoutingLevel] <= $top_level)} {
    if {$covered != $l_area} {
      lappend failures [format "obstruction on %s covers %.1f um2 of the L's %.1f um2" $name \
        [expr {double($covered) / $units / $units}] [expr {double($l_area) / $units / $units}]]
    }
  } elseif {$routing && $covered > 0} {
    lappend failures "obstruction above $bump_layer on $name"
  }
}

# PINS
# Every port as placed in the layout: the same shapes on the same layers.
proc shapes {pin_boxes} {
  lsort [lmap box $pin_boxes {list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
}
set placed {}
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set placed [$bterm getName] [shapes $boxes]
}
set pin_count 0
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  set pin_shapes [shapes $boxes]
  foreach shape $pin_shapes {
    if {[in_notch [lrange $shape 1 4]]} {
      lappend failures "pin $name in the notch: $shape"
    }
  }
  if {![dict exists $placed $name]} {
    lappend failures "pin $name is not a port of the layout"
  } elseif {[dict get $placed $name] ne $pin_shapes} {
    lappend failures "pin $name differs from the layout"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach shape $pin_shapes {
      if {[lindex $shape 0] ne $bump_layer} {
        lappend failures "supply pin $name on [lindex $shape 0], not $bump_layer"
      }
    }
  }
  dict unset placed $name
  incr pin_count
}
foreach name [dict keys $placed] {
  lappend failures "port $name of the layout has no pin"
}
puts "lef: $pin_count pins, obstructions on [dict size $area_by_layer] layers"

# EDGES AND ORDER
# Each interface keeps to its edge: ingress on the west, egress on the east
# edge of the southern leg and every other signal on the north edge of the
# western leg. Along each edge the pins come in the order of the pin list.
set along_edge {west {} east {} north {}}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
  if {$left == [$die xMin]} {
    set edge west
    set along [expr {$bottom + $top}]
  } elseif {$right == [$die xMax]} {
    set edge east
    set along [expr {$bottom + $top}]
  } elseif {$top == [$die yMax]} {
    set edge north
    set along [expr {$left + $right}]
  } else {
    lappend failures "pin $name is on no edge of the die"
    continue
  }
  switch -glob -- $name {
    s_axis_* {set wanted west}
    m_axis_* {set wanted east}
    default {set wanted north}
  }
  if {$edge ne $wanted} {
    lappend failures "pin $name is on the $edge edge, its interface on the $wanted edge"
  }
  dict lappend along_edge $edge [list $along $name]
}

set listed {west {} east {} north {}}
set stream [open $::env(CHECK_PINS)]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line ,] name direction edge order
  dict lappend listed $edge [list $order $name]
}
close $stream
dict for {edge pins} $along_edge {
  set lef_order [lmap pin [lsort -integer -index 0 [lsort -index 1 $pins]] {lindex $pin 1}]
  set list_order [lmap pin [lsort -integer -index 0 [dict get $listed $edge]] {lindex $pin 1}]
  if {$lef_order ne $list_order} {
    set position 0
    while {[lindex $lef_order $position] eq [lindex $list_order $position]} {
      incr position
    }
    set names [lmap order [list $lef_order $list_order] {
      expr {$position < [llength $order] ? [lindex $order $position] : "none"}
    }]
    lappend failures [format "order on the %s edge: pin %d is %s in the abstract and %s in %s" $edge \
      [expr {$position + 1}] {*}$names $::env(CHECK_PINS)]
  }
  puts "edge $edge: [llength $lef_order] pins in the abstract, [llength $list_order] in the pin list"
}

# TIMING MODELS
# Each model must have every signal pin of the abstract, in the same
# direction, and no other. A model's library is named after its file.
set signal_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set signal_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
foreach lib_file [expr {[info exists ::env(CHECK_LIBS)] ? $::env(CHECK_LIBS) : {}}] {
  read_liberty $lib_file
  set library [file rootname [file tail $lib_file]]
  if {[sta::find_liberty $library] eq "NULL"} {
    lappend failures "$lib_file holds no library $library"
    continue
  }
  set model_pins {}
  foreach pin [get_lib_pins -quiet $library/rems_frag/*] {
    if {![$pin is_bus]} {
      dict set model_pins [get_name $pin] [get_property $pin direction]
    }
  }
  if {[dict size $model_pins] == 0} {
    lappend failures "$lib_file has no cell rems_frag with pins"
    continue
  }
  dict for {name direction} $signal_pins {
    if {![dict exists $model_pins $name]} {
      lappend failures "$lib_file has no pin $name"
    } elseif {[dict get $model_pins $name] ne $direction} {
      lappend failures "$lib_file has $name as [dict get $model_pins $name], the abstract as $direction"
    }
  }
  foreach name [dict keys $model_pins] {
    if {![dict exists $signal_pins $name]} {
      lappend failures "$lib_file has pin $name, which the abstract lacks"
    }
  }
  puts "lib: $lib_file, [dict size $model_pins] signal pins"
}

# VERDICT
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "VIEWS PASS: $lef_file keeps the notch free and matches the layout, pins in the order of $::env(CHECK_PINS)"
