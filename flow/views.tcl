source flow/load.tcl
set_thread_count $::env(VIEW_THREADS)
read_db $::env(VIEWS_DB)

set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
file mkdir $work_dir
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]

# ABSTRACT
set raw_lef $work_dir/rems_frag_raw.lef
write_abstract_lef -bloat_occupied_layers $raw_lef

# OUTLINE
# The die polygon is cut into horizontal slabs, one rectangle for each span
# inside it, and slabs with the same span are joined again. For the L this
# gives the southern leg and the western leg.
set vertices [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach start $vertices end [concat [lrange $vertices 1 end] [lrange $vertices 0 0]] {
  lassign $start x0 y0
  lassign $end x1 y1
  if {$x0 == $x1} {
    lappend edges [list $x0 [expr {min($y0, $y1)}] [expr {max($y0, $y1)}]]
  }
}
set levels [lsort -integer -unique [lmap point $vertices {lindex $point 1}]]
set outline_rects {}
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
  set crossings {}
  foreach edge $edges {
    lassign $edge x low high
    if {$low <= $bottom && $high >= $top} {
      lappend crossings $x
    }
  }
  foreach {left right} [lsort -integer $crossings] {
    set last [lindex $outline_rects end]
    if {[llength $last] == 4 && [lindex $last 0] == $left && [lindex $last 2] == $right && [lindex $last 3] == $bottom} {
      lset outline_rects end 3 $top
    } else {
      lappend outline_rects [list $left $bottom $right $top]
    }
  }
}
puts "outline: [llength $vertices] vertices, [llength $outline_rects] rectangles"

proc microns {values} {
  global units
  join [lmap value $values {format %.3f [expr {double($value) / $units}]}]
}

# NOTCH
# The tool blocks every layer over the whole bounding box, notch included.
# Each layer is blocked again over the L alone, and the outline goes on the
# OVERLAP layer as a polygon. That layer comes last, because a reader whose
# technology has no OVERLAP layer drops the rest of the obstructions after it.
# Nothing of the block lies above the bump layer, so the chip keeps that
# space for its bump connections.
set raw_text [read [set stream [open $raw_lef]]]
close $stream
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $raw_text -> body]} {
  error "no obstructions in $raw_lef"
}
set die [$block getDieArea]
set full_rect [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]
set top_level [[$tech findLayer $bump_layer] getRoutingLevel]
set obstructions {}
set layer {}
foreach line [split [string range $raw_text {*}$body] \n] {
  if {[regexp {^\s*LAYER (\S+) ;$} $line -> layer]} {
    continue
  }
  if {![regexp {^\s*RECT\s+(.*\S)\s*;$} $line -> rect]
      || [join [lmap value $rect {format %.3f $value}]] ne $full_rect} {
    error "unexpected obstruction in $raw_lef on $layer: $line"
  }
  set tech_layer [$tech findLayer $layer]
  if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} {
    continue
  }
  append obstructions "    LAYER $layer ;\n"
  foreach outline_rect $outline_rects {
    append obstructions "      RECT [microns $outline_rect] ;\n"
  }
}
append obstructions "    LAYER OVERLAP ;\n      POLYGON [microns [concat {*}$vertices]] ;\n"
set lef_text [string replace $raw_text {*}$body [string trimright $obstructions \n]]
set stream [open $views_dir/rems_frag.lef w]
puts -nonewline $stream $lef_text
close $stream

# PIN ORDER
# Every signal pin by edge, counted along it: west and east edges from
# south to north, the north edge from west to east. Pins at the same place
# on two layers go by name.
set pins_by_edge {west {} east {} north {}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } else {
    error "pin [$bterm getName] is on no edge of the die"
  }
  dict lappend pins_by_edge $edge [list $along [$bterm getName] [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] $x $y]
}
set stream [open $views_dir/rems_frag_pins.csv w]
puts $stream "pin,direction,edge,order,layer,x_um,y_um"
dict for {edge pins} $pins_by_edge {
  set order 0
  foreach pin [lsort -real -index 0 [lsort -index 1 $pins]] {
    lassign $pin along name direction layer x y
    puts $stream [join [list $name $direction $edge [incr order] $layer [microns $x] [microns $y]] ,]
  }
}
close $stream

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same
# extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef_files [lmap corner $::env(VIEW_CORNERS) {string cat $views_dir/rems_frag_$corner.spef}]
foreach spef $spef_files {
  write_spef $spef
}

# CONSTRAINTS
# Read as sign-off reads them, after the tree and with the extracted wires,
# so each port budget is written against the register clock pin that stands
# for the mean clock arrival. The driving cells lose the slow library's name,
# so the files serve at every corner.
source flow/scenes.tcl
read_spef [lindex $spef_files 0]
set ::clock_tree_built 1
read_constraints
foreach mode {func shift} {
  write_sdc -mode $mode $work_dir/rems_frag_$mode.sdc
  set sdc_text [read [set stream [open $work_dir/rems_frag_$mode.sdc]]]
  close $stream
  regsub -all -line {^(set_driving_cell.*) -library \S+} $sdc_text {\1} sdc_text
  if {[regexp -line {^.*(/opt/signoff|at_mean_arrival|-library).*$} $sdc_text line]} {
    error "the $mode constraints still depend on the sign-off helper or a library: $line"
  }
  set stream [open $views_dir/rems_frag_$mode.sdc w]
  puts -nonewline $stream $sdc_text
  close $stream
}
