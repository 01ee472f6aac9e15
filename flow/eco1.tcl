source flow/load.tcl
source $::env(ECO_HOOKS)
read_db $::env(ECO_START_DB)
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set report_dir $layout_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_filler {inst} {
  global filler_cells
  return [expr {[[$inst getMaster] getName] in $filler_cells}]
}

proc touch_net {net} {
  global touched_nets
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched_nets [$net getName] $net
  }
}

# START STATE
# Every cell of the routed start, fill aside, by master, place and turn.
set start {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "start: [dict size $start] cells without fill"

# NEW NETLIST
# The netlist carries the start's scan chains; new flops loop their scan
# input back from their own output until they are stitched below.
global_route -start_incremental
set changed_nets [take_netlist $::env(ECO_NETLIST)]
puts "netlist update: $changed_nets nets with other pins"

set added {}
set kept {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  if {[dict exists $start [$inst getName]]} {
    dict set kept [$inst getName] $inst
  } else {
    dict set added [$inst getName] $inst
  }
}
set removed [lsort [lmap name [dict keys $start] {expr {[dict exists $kept $name] ? [continue] : $name}}]]
set resized {}
dict for {name inst} $kept {
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "cells: [dict size $added] added, [llength $removed] removed, [llength $resized] of another kind"

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# NEW CLOCK GATES
# Every gate of the start hangs on a leaf net of the tree and drives its
# registers through one buffer, which the tree builder balanced. A new gate
# takes the same form: it moves to the leaf net of the nearest start gate of
# its clock, and gets a buffer of that gate's kind in front of its
# registers, so its registers see about the arrival of that gate's own.
proc clock_of_pin {pin} {
  set clocks [get_full_name [get_property [get_pins $pin] clocks]]
  if {[llength $clocks] != 1} {
    error "$pin is clocked by {$clocks}"
  }
  return $clocks
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# A start leaf net keeps its load: the new cells hang on a leaf of their own,
# driven by a twin of the start leaf's buffer from the same parent net.
set eco_leaves {}
proc eco_leaf {leaf} {
  global eco_leaves block added
  if {[dict exists $eco_leaves [$leaf getName]]} {
    return [dict get $eco_leaves [$leaf getName]]
  }
  set driver [clock_driver $leaf]
  set parent [[$driver findITerm A] getNet]
  set index [dict size $eco_leaves]
  set buffer [odb::dbInst_create $block [$driver getMaster] "clkbuf_eco1_leaf_$index"]
  set net [odb::dbNet_create $block "clknet_eco1_leaf_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set added [$buffer getName] $buffer
  dict set eco_leaves [$leaf getName] $net
  puts "leaf [$net getName] beside [$leaf getName], from [$parent getName]"
  return $net
}

set start_gates {}
dict for {name inst} $kept {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set start_gates $name [list $inst [clock_of_pin $name/CLK]]
  }
}
set gate_count 0
dict for {name gate} $added {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock [clock_of_pin $name/CLK]
  set output [output_net $gate]
  set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $sinks]}]
  set center_y [expr {$sum_y / [llength $sinks]}]

  set nearest {}
  set nearest_distance {}
  dict for {start_name entry} $start_gates {
    lassign $entry start_gate start_clock
    if {$start_clock ne $clock} {
      continue
    }
    lassign [$start_gate getLocation] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest $start_gate
      set nearest_distance $distance
    }
  }
  if {$nearest eq {}} {
    error "no start gate of $clock near $name"
  }
  set leaf [eco_leaf [[$nearest findITerm CLK] getNet]]
  set clock_input [$gate findITerm CLK]
  $clock_input disconnect
  $clock_input connect $leaf

  set start_buffer [[lindex [[output_net $nearest] getITerms] 0] getInst]
  foreach iterm [[output_net $nearest] getITerms] {
    if {[$iterm isInputSignal]} {
      set start_buffer [$iterm getInst]
    }
  }
  set buffer_master [$start_buffer getMaster]
  if {![string match BUF* [$buffer_master getName]]} {
    error "start gate [$nearest getName] drives [[$start_buffer getMaster] getName], not a buffer"
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_eco1_$gate_count"]
  set buffered [odb::dbNet_create $block "clknet_eco1_$gate_count"]
  $buffered setSigType CLOCK
  $output setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $output
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation $center_x $center_y
  $buffer setPlacementStatus PLACED
  $gate setLocation $center_x $center_y
  dict set added [$buffer getName] $buffer
  puts [format "clock gate %s on %s beside %s, %d registers behind %s" $name [$leaf getName] [$nearest getName] \
    [llength $sinks] [$buffer_master getName]]
  incr gate_count
}

# New registers without a gate of their own feed and are fed by the new
# gated ones, so they hang on the leaf net of the nearest new gate of their
# clock rather than where the netlist update put them.
set new_gates [dict filter $added script {name inst} {string match ICG* [[$inst getMaster] getName]}]
set rehung 0
set ungated {}
dict for {name flop} $added {
  if {![string match SDF* [[$flop getMaster] getName]]} {
    continue
  }
  set clock_input [$flop findITerm CLK]
  set driver [clock_driver [$clock_input getNet]]
  if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]] || [string match clkbuf_eco1_* [$driver getName]]} {
    continue
  }
  set clock [clock_of_pin $name/CLK]
  lassign [$flop getLocation] x y
  set nearest {}
  set nearest_distance {}
  dict for {gate_name gate} $new_gates {
    if {[clock_of_pin $gate_name/CLK] ne $clock} {
      continue
    }
    lassign [$gate getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  if {$nearest ne {}} {
    dict lappend ungated [[$nearest findITerm CLK] getNet] $clock_input
    incr rehung
  }
}

# They share one buffer for each leaf net, as a gate's registers do, so the
# leaf keeps its load and its slew.
dict for {leaf clock_inputs} $ungated {
  set sum_x 0
  set sum_y 0
  foreach clock_input $clock_inputs {
    lassign [[$clock_input getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_eco1_$gate_count"]
  set buffered [odb::dbNet_create $block "clknet_eco1_$gate_count"]
  $buffered setSigType CLOCK
  foreach clock_input $clock_inputs {
    $clock_input disconnect
    $clock_input connect $buffered
  }
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation [expr {$sum_x / [llength $clock_inputs]}] [expr {$sum_y / [llength $clock_inputs]}]
  $buffer setPlacementStatus PLACED
  dict set added [$buffer getName] $buffer
  puts "[llength $clock_inputs] new registers without a gate on [$leaf getName] behind [$buffer getName]"
  incr gate_count
}
puts "$rehung new registers without a gate hang beside the nearest new gate"
global_connect

# CLOCKS OF THE NEW CELLS
# Each new register and clock gate must hang on a leaf of the existing tree
# (the output of a tree buffer or of a clock gate), never on a root or a
# net that the tree builder left unbuffered.
set clock_faults {}
set clock_sinks 0
dict for {name inst} $added {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    continue
  }
  incr clock_sinks
  set net [$clock getNet]
  set driver [expr {$net eq "NULL" ? "NULL" : [clock_driver $net]}]
  if {$driver eq "NULL"} {
    lappend clock_faults "$name on a net without a cell driver"
    continue
  }
  set kind [[$driver getMaster] getName]
  if {[string match clkbuf_eco1_* [$driver getName]] && ![string match clkbuf_eco1_leaf_* [$driver getName]]} {
    set driver [clock_driver [[$driver findITerm A] getNet]]
    set kind [[$driver getMaster] getName]
  }
  if {[string match ICG* $kind]} {
    set gate_input [[$driver findITerm CLK] getNet]
    set gate_driver [clock_driver $gate_input]
    if {$gate_driver ne "NULL" && [string match clkbuf_eco1_leaf_* [$gate_driver getName]]} {
      set gate_driver [clock_driver [[$gate_driver findITerm A] getNet]]
    }
    if {$gate_driver eq "NULL" || ![dict exists $start [$gate_driver getName]]} {
      lappend clock_faults "$name behind gate [$driver getName], which is not on the existing tree"
    }
  } elseif {[string match clkbuf_eco1_leaf_* [$driver getName]]} {
    set parent_driver [clock_driver [[$driver findITerm A] getNet]]
    if {$parent_driver eq "NULL" || ![dict exists $start [$parent_driver getName]]} {
      lappend clock_faults "$name on a new leaf that no start buffer feeds"
    }
  } elseif {![dict exists $start [$driver getName]] || ![string match BUF* $kind]} {
    lappend clock_faults "$name on [$net getName], driven by [$driver getName] ($kind)"
  }
}
if {[llength $clock_faults] > 0} {
  puts [join $clock_faults \n]
  error "[llength $clock_faults] new clock sinks are not on the existing tree"
}
puts "$clock_sinks new clock sinks, each on a leaf of the existing tree or behind a gate on one"

# PLACEMENT OF THE NEW CELLS
# The fill goes, every start cell of unchanged kind is held fixed, and the
# legalizer moves only the new cells and those that changed kind, each to
# the nearest free sites. Fill comes back at the end.
remove_fillers
set held [dict filter $kept script {name inst} {expr {$name ni $resized}}]
set status {}
dict for {name inst} $held {
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name inst} $held {
  $inst setPlacementStatus [dict get $status $name]
}
check_placement -verbose

set moved {}
dict for {name inst} $kept {
  lassign [dict get $start $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
set unexpected [lmap name $moved {expr {$name in $resized ? [continue] : $name}}]
if {[llength $unexpected] > 0} {
  error "[llength $unexpected] start cells moved in legalization, first [lindex $unexpected 0]"
}
puts "[llength $moved] start cells of another kind moved: $moved"

set touched_nets {}
foreach inst [concat [dict values $added] [lmap name $resized {dict get $kept $name}]] {
  foreach iterm [$inst getITerms] {
    touch_net [$iterm getNet]
  }
}

# SCAN STITCH
# A new scan flop goes into the chain of its clock just ahead of the nearest
# chained flop. The scan path into that flop is traced back through buffers
# that feed it alone, and the new flop is put in at the start of that path,
# so that no functional load of the flop ahead changes.
set chains {}
set chain_of {}
set chain_clock {}
set source [open $::env(ECO_START_CHAINS)]
foreach line [split [string trim [read $source]] \n] {
  lassign [split $line " "] index clock position name
  dict lappend chains $index $name
  dict set chain_of $name $index
  dict set chain_clock $index $clock
}
close $source

proc clock_of {inst} {
  set clocks [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by {$clocks}"
  }
  return $clocks
}

proc scan_path_start {iterm} {
  while {1} {
    set net [$iterm getNet]
    set sinks 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        incr sinks
      }
    }
    set driver [clock_driver $net]
    if {$sinks != 1 || [llength [$net getBTerms]] > 0 || $driver eq "NULL"} {
      return $iterm
    }
    set kind [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB)} $kind]} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

# Chains stay balanced: a flop goes to the nearest chained flop whose chain
# is still below its domain's even share of all flops, new ones included.
set new_flops [lsort [dict keys [dict filter $added script {name inst} {string match SDF* [[$inst getMaster] getName]}]]]
set domain_flops {}
set domain_chains {}
dict for {index members} $chains {
  dict incr domain_flops [dict get $chain_clock $index] [llength $members]
  dict incr domain_chains [dict get $chain_clock $index]
}
foreach name $new_flops {
  dict incr domain_flops [clock_of [dict get $added $name]]
}
set chain_limit {}
dict for {clock count} $domain_flops {
  dict set chain_limit $clock [expr {int(ceil(double($count) / [dict get $domain_chains $clock]))}]
}
puts "chain limit by clock: $chain_limit"

foreach name $new_flops {
  set flop [dict get $added $name]
  set clock [clock_of $flop]
  lassign [$flop getLocation] x y
  set candidates {}
  dict for {chained index} $chain_of {
    if {[dict get $chain_clock $index] ne $clock || ![dict exists $kept $chained]} {
      continue
    }
    lassign [[dict get $kept $chained] getLocation] cx cy
    lappend candidates [list [expr {abs($cx - $x) + abs($cy - $y)}] $chained]
  }
  set nearest {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set chained [lindex $candidate 1]
    if {[llength [dict get $chains [dict get $chain_of $chained]]] < [dict get $chain_limit $clock]} {
      set nearest $chained
      break
    }
  }
  if {$nearest eq {}} {
    error "no chain of $clock below its share for $name"
  }

  set ahead [dict get $kept $nearest]
  set tap [scan_path_start [$ahead findITerm SI]]
  set feed [$tap getNet]
  set output [[$flop findITerm QN] getNet]
  set scan_input [$flop findITerm SI]
  $scan_input disconnect
  $scan_input connect $feed
  $tap disconnect
  $tap connect $output
  touch_net $feed
  touch_net $output

  set index [dict get $chain_of $nearest]
  set members [dict get $chains $index]
  dict set chains $index [linsert $members [lsearch -exact $members $nearest] $name]
  dict set chain_of $name $index
  dict set kept $name $flop
}
puts "[llength $new_flops] new scan flops stitched"

set chain_file [open $layout_dir/scan_chains.txt w]
dict for {index members} $chains {
  set position 0
  foreach name $members {
    puts $chain_file "$index [dict get $chain_clock $index] $position $name"
    incr position
  }
  puts [format "scan chain %2d  %-8s %5d flops" $index [dict get $chain_clock $index] [llength $members]]
}
close $chain_file

foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] is left out of the chains"
  }
}

write_db $layout_dir/eco1_stitched.odb

proc report_moved {step} {
  global start block
  set moved {}
  dict for {name state} $start {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne [lindex $state 1]} {
      lappend moved $name
    }
  }
  puts "start cells moved after $step: [llength $moved] [lrange $moved 0 9]"
  return $moved
}

# HOLDING THE START
# During repair the start's cells are marked dont_touch and locked in place,
# so that repair sizes and places new cells only. It may still buffer a net
# of the start, since the netlist update rebuilds parts of some cones of the
# start in the new netlist's form, and those paths need the room.
proc hold_start {held} {
  global block held_status
  set marked {}
  set held_status {}
  dict for {name inst} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch 1
      dict set held_status $name [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
      lappend marked $inst
    }
  }
  return $marked
}

proc release_start {marked} {
  global block held_status
  foreach object $marked {
    $object setDoNotTouch 0
  }
  dict for {name status} $held_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

# GLOBAL ROUTE OF WHAT CHANGED
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $touched_nets] nets of new cells and stitches to route"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt
estimate_parasitics -global_routing
report_scenes "after the netlist update"

# Slew, load and fanout of the new nets first; the start meets them already,
# so its cells are held as they are.
global_route -start_incremental
set marked [hold_start $held]
repair_design
release_start $marked
report_moved "electrical repair"
dict for {name inst} $held {
  $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name inst} $held {
  $inst setPlacementStatus [dict get $status $name]
}
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "after electrical repair"
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end

# REPAIR
# New logic aims at some slack in hand, since sign-off's extraction differs
# from the router's. Only ends that miss are repaired, so that the start's paths keep their
# cells. Hold is repaired to zero here; the margin that the main flow keeps
# would pad paths of the start that it left at a few ps.
set eco_setup_margin 25
set misses 0
foreach scene [get_scenes] {
  foreach side {max min} {
    if {[sta::time_sta_ui [sta::worst_slack_scene $scene $side]] < 0} {
      incr misses
    }
  }
}
if {$misses > 0} {
  global_route -start_incremental
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # The start's cells are held as they are, so repair works on the new
  # logic alone; the misses of the first layout runs all lay in it.
  set marked [hold_start $held]
  repair_timing -setup -skip_cell_moves -skip_placing_again -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_missed_only -skip_placing_again
  set_dont_use $hold_cells
  release_start $marked
  report_moved "timing repair"
  # Repair may have taken out buffers of the start, so cells go by name.
  set held_now {}
  dict for {name inst} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set held_now $name $inst
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {name inst} $held_now {
    $inst setPlacementStatus [dict get $status $name]
  }
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  report_moved "legalization after repair"
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_scenes "after repair"
}

# DETAILED ROUTE AND FILL
set_thread_count $route_thread_count
set violation_file $report_dir/eco1_route.rpt
detailed_route -output_drc $violation_file -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

# ROUND ON EXTRACTED WIRES
# What the detailed route leaves is timed on extracted parasitics. Where a
# limit or a slack misses, one round of repair follows, with the same
# incremental route; the start's cells may change size here, but not place.
proc extracted_misses {} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set misses {}
  foreach scene [get_scenes] {
    foreach side {max min} {
      set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      if {$slack < 0} {
        lappend misses [format "%s %s %.1f ps" [get_name $scene] $side $slack]
      }
    }
    with_output_to_variable limits {
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    set count [regexp -all -line {\(VIOLATED\)$} $limits]
    if {$count > 0} {
      lappend misses "[get_name $scene] $count limits"
    }
  }
  return $misses
}

set misses [extracted_misses]
if {[llength $misses] == 0} {
  puts "extracted: nothing to repair"
} else {
  puts "extracted: [join $misses {, }]"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  # Start cells stay untouched, but for the drivers of nets over a limit.
  set limit_drivers {}
  foreach scene [get_scenes] {
    with_output_to_variable limits {
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
    }
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s.*\(VIOLATED\)$} $limits] {
      set net [get_nets -of_objects [get_pins $pin]]
      foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set limit_drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  puts "drivers of nets over a limit: [dict keys $limit_drivers]"
  set round_held [dict filter $held script {name inst} {expr {![dict exists $limit_drivers $name]}}]
  remove_fillers
  global_route -start_incremental
  set marked [hold_start $round_held]
  repair_design
  if {[regexp { max } [join $misses]]} {
    repair_timing -setup -skip_cell_moves -skip_placing_again
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_missed_only -skip_placing_again
  set_dont_use $hold_cells
  release_start $marked
  set held_now {}
  dict for {name inst} $held {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      dict set held_now $name $inst
      $inst setPlacementStatus FIRM
    }
  }
  detailed_placement
  dict for {name inst} $held_now {
    $inst setPlacementStatus [dict get $status $name]
  }
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  report_moved "the round on extracted wires"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/eco1_route_repair.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  set misses [extracted_misses]
  if {[llength $misses] > 0} {
    puts "extracted after the round: [join $misses {, }]"
  }
}

set marker_file $report_dir/eco1_drc.rpt
drt::check_drc -output_file $marker_file
set markers [regexp -all -line {^violation type:} [read [open $marker_file]]]
if {$markers > 0} {
  error "$markers rule violations after the ECO, listed in $marker_file"
}

# RECORD
# Cells added, removed and of another kind, against the start, for the run
# record and the sign-off configuration's exceptions.
set record [open $report_dir/eco1_cells.txt w]
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $start $name]} {
    puts $record "added [[$inst getMaster] getName] $name"
  } elseif {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} {
    puts $record "kind [lindex [dict get $start $name] 0] [[$inst getMaster] getName] $name"
  }
}
foreach name $removed {
  puts $record "removed [lindex [dict get $start $name] 0] $name"
}
close $record

write_db $layout_dir/eco1.odb
