source flow/load.tcl
read_db $layout_dir/2_macros.odb
source $layout_dir/outline.tcl

# RELEASE PINS
# A grade that drops into the release's slot takes every signal pin of the
# release's placed DEF as it stands: layer, shape and place.
if {[info exists ::env(PIN_SOURCE_DEF)] && $::env(PIN_SOURCE_DEF) ne {}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set source [open $::env(PIN_SOURCE_DEF)]
  set text [read $source]
  close $source
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins]} {
    error "$::env(PIN_SOURCE_DEF) has no PINS section"
  }
  set placed 0
  foreach statement [split [string map {" ;\n" "\x01"} "$pins\n"] "\x01"] {
    if {![regexp {^\s*- (\S+) \+ NET} $statement -> name] || [string match "*+ SPECIAL*" $statement]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N$} \
        [string trim $statement] -> layer x1 y1 x2 y2 status x y]} {
      error "cannot read the pin $name of $::env(PIN_SOURCE_DEF)"
    }
    set bterm [$block findBTerm [string map {\\ {}} $name]]
    if {$bterm eq "NULL"} {
      error "the design has no port $name"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr placed
  }
  set ports [llength [lmap bterm [$block getBTerms] {expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}}]]
  if {$placed != $ports} {
    error "$placed pins taken from $::env(PIN_SOURCE_DEF) for $ports signal ports"
  }
  puts "$placed pins taken from $::env(PIN_SOURCE_DEF)"
} else {
  # INTERFACES BY EDGE
  set west_edge left:*
  set east_edge [format "right:0-%.3f" $inner_y]
  set north_edge [format "top:0-%.3f" $inner_x]

  set edge_of_port {}
  foreach port [get_ports *] {
    set name [get_name $port]
    switch -glob -- $name {
      s_axis_*   {set edge $west_edge}
      m_axis_*   {set edge $east_edge}
      rpt_axis_* -
      s_axil_*   -
      *_rst_n    -
      test_mode  -
      scan_*     {set edge $north_edge}
      default    {set edge {}}
    }
    if {$name in $clock_pins} {
      set edge clock
    }
    if {$edge eq {}} {
      error "port $name belongs to no interface"
    }
    dict lappend edge_of_port $edge $name
  }

  foreach edge [list $west_edge $east_edge $north_edge] {
    set_io_pin_constraint -region $edge -pin_names [dict get $edge_of_port $edge]
  }

  # CLOCK PINS
  # Side by side at the middle of the north edge of the western leg, so both
  # trees start from one point and can be balanced to each other. No other pin
  # goes between or right beside them.
  set clock_start [expr {$clock_pin_share * $inner_x}]
  set clock_x $clock_start
  foreach name $clock_pins {
    place_pin -pin_name $name -layer M5 -location [list $clock_x $die_height] -force_to_die_boundary
    set clock_x [expr {$clock_x + $clock_pin_pitch}]
  }
  set clock_keepout [format "top:%.3f-%.3f" [expr {$clock_start - $clock_pin_pitch}] $clock_x]

  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -corner_avoidance $pin_corner_clearance -exclude $clock_keepout

}

write_db $layout_dir/3_pins.odb
