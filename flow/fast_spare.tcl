source flow/load.tcl
read_db $layout_dir/7_place.odb
set report_dir $layout_dir/reports
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

# PLAN
set kinds {}
set source [open $::env(SPARE_PLAN)]
foreach line [split [read $source] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $words 0] {
    prefix { set prefix [lindex $words 1] }
    cell { lappend kinds [lrange $words 1 3] }
    tie { lassign [lrange $words 1 2] tie_master tie_loads }
    clocked { set clocked_kinds [lrange $words 1 end] }
    cfg_clusters { set cfg_origins [lrange $words 1 end] }
    revision { set revision_pattern [lindex $words 1] }
  }
}
close $source

set clusters {}
set source [open $::env(SPARE_CLUSTERS)]
foreach line [split [string trim [read $source]] \n] {
  lappend clusters $line
}
close $source

proc master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the loaded libraries"
  }
  return $master
}

# UNGATED CLOCK NETS
# Before the tree, core_clk is one net from its pin. The cfg domain's net
# is found from cfg_clk forward through the test clock mux, whose gates
# each have one load.
proc only_load {net} {
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] != 1} {
    return {}
  }
  set inst [[lindex $loads 0] getInst]
  set outputs [lmap iterm [$inst getITerms] {if {[$iterm isOutputSignal]} {set iterm} else continue}]
  if {[[$inst getMaster] isSequential] || [llength $outputs] != 1} {
    return {}
  }
  return [lindex $outputs 0]
}

lassign $clock_pins core_clock cfg_clock
set core_clock_net [[$block findBTerm $core_clock] getNet]
set cfg_clock_net [[$block findBTerm $cfg_clock] getNet]
while {[set output [only_load $cfg_clock_net]] ne {}} {
  set cfg_clock_net [$output getNet]
}
if {[$cfg_clock_net getName] eq [[[$block findBTerm $cfg_clock] getNet] getName]} {
  error "no test clock mux found behind $cfg_clock"
}
puts "ungated clock nets: [$core_clock_net getName] and [$cfg_clock_net getName]"

# SPARES AND THEIR TIES
# Every cell of a cluster starts at its centre, and the legalizer gives
# each the nearest free sites. Data inputs are tied low. The clock pins of
# the spare flops and clock gates join the ungated net of their cluster's
# clock, so that the tree builder gives them a leaf and a later fix needs
# no clock wire; the register block's clusters take the cfg domain's.
set spares {}
set tie_nets {}
set clocked_pins 0
foreach cluster $clusters {
  lassign $cluster name x y origin
  set location [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  set clock_net [expr {$origin in $cfg_origins ? $cfg_clock_net : $core_clock_net}]
  set inputs {}
  foreach kind $kinds {
    lassign $kind kind cell count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master $cell] "${prefix}${name}_${kind}_$index"]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        if {$kind in $clocked_kinds && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $clock_net
          incr clocked_pins
        } else {
          lappend inputs $iterm
        }
      }
    }
  }

  set tie_count [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie_name "${prefix}${name}_tie_$index"
    set tie [odb::dbInst_create $block [master $tie_master] $tie_name]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block ${tie_name}_low]
    lappend tie_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$index * $tie_loads}] [expr {($index + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
  }
  puts [format "cluster %s at %.2f %.2f (%s): %d inputs on %d tie cells, clock %s" $name $x $y $origin \
    [llength $inputs] $tie_count [$clock_net getName]]
}
global_connect
puts "[llength $spares] spare and tie cells, [llength $tie_nets] tie nets, $clocked_pins clock pins on the trees"

# REVISION CELLS
# Each REVISION bit has a pair of tie cells, one driving the bit and one
# left open as the other value. Placement put the open one anywhere, so it
# goes beside its twin, where a metal fix can move the bit's wire onto it.
set revision_cells {}
set revision_nets {}
foreach inst [$block getInsts] {
  if {![string match $revision_pattern [$inst getName]]} {
    continue
  }
  lappend revision_cells $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend revision_nets [$iterm getNet]
    }
  }
}
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
    }
  }
  return 1
}

set pairs {}
foreach inst $revision_cells {
  dict lappend pairs [file dirname [string map {. /} [$inst getName]]] $inst
}
set open_cells {}
dict for {bit pair} $pairs {
  if {[llength $pair] != 2} {
    error "revision bit $bit has [llength $pair] tie cells, not 2"
  }
  lassign $pair first second
  if {[drives_nothing $first] == [drives_nothing $second]} {
    error "revision bit $bit does not have one tie cell in use and one open"
  }
  set open [expr {[drives_nothing $first] ? $first : $second}]
  set used [expr {$open eq $first ? $second : $first}]
  $open setLocation {*}[$used getLocation]
  lappend open_cells $open
}
if {[dict size $pairs] != 16} {
  error "[dict size $pairs] revision bits found by $revision_pattern, not 16"
}
puts "revision: [dict size $pairs] bits, [llength $revision_cells] tie cells"

# LEGAL PLACES
# Every placed cell but the open revision cells is held, so the legalizer
# moves the new cells alone.
set status {}
foreach inst [$block getInsts] {
  if {$inst in $spares} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
  }
}
foreach inst $open_cells {
  $inst setPlacementStatus PLACED
}
detailed_placement
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}
check_placement -verbose

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && ([$inst getLocation] ne [lindex [dict get $start $name] 0]) &&
      ![string match $revision_pattern $name]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] placed cells moved in legalization, first [lindex $moved 0]"
}

set spread 0.0
foreach cluster $clusters {
  lassign $cluster name x y
  foreach inst $spares {
    if {[string match "${prefix}${name}_*" [$inst getName]]} {
      lassign [$inst getLocation] ix iy
      set spread [expr {max($spread, abs($ix / double($units) - $x) + abs($iy / double($units) - $y))}]
    }
  }
}
puts [format "largest distance of a spare from its cluster centre: %.2f um" $spread]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# HOLDING THE SPARES
# Repair, the tree builder and the router leave held cells and nets alone.
# The flops and clock gates stay free until the trees are built, since the
# tree builder refuses a held sink; the finish stage holds them.
foreach inst $spares {
  set kind [lindex [split [string range [$inst getName] [string length $prefix] end] _] 1]
  if {$kind ni $clocked_kinds} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}
foreach inst $revision_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
foreach net $revision_nets {
  $net setDoNotTouch 1
}

# PORT BUFFERS
# Timing repair may fold a port's buffer into the logic behind it, which
# leaves the port without a buffer of its own, so each is held from here on.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr port_buffers
    }
  }
}
puts "$port_buffers port buffers held"

write_db $layout_dir/7_spare.odb
write_def $layout_dir/7_spare.def
