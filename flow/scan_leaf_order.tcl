# Sourced by the clock tree stage once the trees stand, where the grade's
# settings ask for it.
set scan_block [ord::get_db_block]
set scan_row_height [[[lindex [$scan_block getRows] 0] getSite] getHeight]

# CONNECTIVITY
# Placement's repair may have buffered a busy flop output, so scan paths are
# followed through cells with one input and one output.
proc scan_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return 0
  }
  return [expr {[llength [lsearch -all [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]] == 2}]
}

proc scan_is_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc scan_buffer_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc scan_buffer_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Scan flops whose pin (SI or D) the net reaches through buffers.
proc flops_reached {net pin} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[scan_is_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq $pin} {
        lappend found $inst
      }
    } elseif {[scan_is_buffer $inst]} {
      set output [scan_buffer_output $inst]
      if {$output ne {} && [$output getNet] ne "NULL"} {
        lappend found {*}[flops_reached [$output getNet] $pin]
      }
    }
  }
  return $found
}

# The flop that reaches scan_out through buffers.
proc scan_out_source {out_term} {
  set net [$out_term getNet]
  while {1} {
    set driver [scan_driver $net]
    if {$driver eq {}} {
      error "[$out_term getName] has no driver"
    }
    set inst [$driver getInst]
    if {[scan_is_flop $inst]} {
      return $inst
    }
    if {![scan_is_buffer $inst]} {
      error "[$out_term getName] is reached from [$inst getName], not a scan flop"
    }
    set net [[scan_buffer_input $inst] getNet]
  }
}

# The net that a scan input port's own buffer drives, or the port's net.
proc port_entry {in_term} {
  set net [$in_term getNet]
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    return [[scan_buffer_output [[lindex $loads 0] getInst]] getNet]
  }
  return $net
}

# The input of a scan output port's own buffer and that buffer, or the port.
proc port_exit {out_term} {
  set driver [scan_driver [$out_term getNet]]
  if {$driver ne {} && [scan_is_buffer [$driver getInst]]} {
    return [list [scan_buffer_input [$driver getInst]] [$driver getInst]]
  }
  return [list $out_term {}]
}

proc scan_trace {in_term out_term} {
  set members {}
  set next [flops_reached [$in_term getNet] SI]
  while {[llength $next] == 1} {
    set inst [lindex $next 0]
    if {[info exists seen([$inst getName])]} {
      error "[$in_term getName] loops back to [$inst getName]"
    }
    set seen([$inst getName]) 1
    lappend members $inst
    set next [flops_reached [[$inst findITerm QN] getNet] SI]
  }
  if {[llength $next] > 1} {
    error "a flop of [$in_term getName] feeds [llength $next] scan inputs"
  }
  if {[llength $members] == 0} {
    error "[$in_term getName] reaches no scan flop"
  }
  set last [scan_out_source $out_term]
  if {$last ne [lindex $members end]} {
    error "[$out_term getName] is fed by [$last getName], not by the end of [$in_term getName]'s chain"
  }
  return $members
}

proc leaf_of_flop {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [scan_driver $net]
  if {$driver ne {}} {
    return [[$driver getInst] getName]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc leaf_crossings {leaves} {
  set count 0
  for {set i 1} {$i < [llength $leaves]} {incr i} {
    if {[lindex $leaves $i] ne [lindex $leaves [expr {$i - 1}]]} {
      incr count
    }
  }
  return $count
}

proc hop_length {members} {
  set total 0
  for {set i 1} {$i < [llength $members]} {incr i} {
    lassign [[lindex $members [expr {$i - 1}]] getLocation] x0 y0
    lassign [[lindex $members $i] getLocation] x1 y1
    incr total [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $total
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_point {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_leaf {point centroids} {
  set nearest {}
  dict for {leaf centroid} $centroids {
    set d [scan_distance $point $centroid]
    if {$nearest eq {} || $d < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $d
    }
  }
  return $nearest
}

# Units {x y flops} of one leaf in a snake through bands. Bands of
# sqrt(3 W H / n) keep a snake through n points in a W by H box about
# shortest.
proc leaf_snake {units row_height} {
  set xs [lmap unit $units {lindex $unit 0}]
  set ys [lmap unit $units {lindex $unit 1}]
  set y_min [tcl::mathfunc::min {*}$ys]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - $y_min)}]
  set band_height [expr {max($row_height, sqrt(3.0 * $area / [llength $units]))}]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    set band [expr {int(($y - $y_min) / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# SYNCHRONIZERS
# The first stage stays right ahead of the second, as the placement stage
# chained them.
set sync_second_of {}
foreach port $scan_async_ports {
  foreach first [flops_reached [[$scan_block findBTerm $port] getNet] D] {
    set seconds [flops_reached [[$first findITerm QN] getNet] D]
    if {[llength $seconds] != 1} {
      error "synchronizer [$first getName] feeds [llength $seconds] flops"
    }
    dict set sync_second_of [$first getName] [lindex $seconds 0]
  }
}
puts "[dict size $sync_second_of] synchronizer first stages"

# CHAINS AS STITCHED
set scan_chains_before {}
for {set index 0} {$index < $scan_chain_count} {incr index} {
  set in_term [$scan_block findBTerm "$scan_in_port\[$index\]"]
  set out_term [$scan_block findBTerm "$scan_out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "no scan port for chain $index"
  }
  lappend scan_chains_before [scan_trace $in_term $out_term]
}

# ORDER BY LEAF
# Flops on one leaf share their whole clock path, so a hop between them sees
# almost no derated skew. Each chain visits its leaves one after the other,
# nearest first from the scan input pin, and snakes through each leaf's
# flops from the end nearest the previous flop.
set scan_chains_after {}
set index 0
foreach members $scan_chains_before {
  set seconds [lmap first [dict keys $sync_second_of] {dict get $sync_second_of $first}]
  set position_of {}
  set i 0
  foreach inst $members {
    dict set position_of $inst $i
    incr i
  }

  set units_of {}
  foreach inst $members {
    if {$inst in $seconds} {
      continue
    }
    set unit [list $inst]
    if {[dict exists $sync_second_of [$inst getName]]} {
      set second [dict get $sync_second_of [$inst getName]]
      if {![dict exists $position_of $second] || [dict get $position_of $second] != [dict get $position_of $inst] + 1} {
        error "synchronizer [$inst getName] is not right ahead of its second stage in chain $index"
      }
      lappend unit $second
    }
    dict lappend units_of [leaf_of_flop $inst] [list {*}[$inst getLocation] $unit]
  }

  set in_point [pin_point [$scan_block findBTerm "$scan_in_port\[$index\]"]]
  set out_point [pin_point [$scan_block findBTerm "$scan_out_port\[$index\]"]]
  set centroids {}
  dict for {leaf units} $units_of {
    set sum_x 0
    set sum_y 0
    foreach unit $units {
      incr sum_x [lindex $unit 0]
      incr sum_y [lindex $unit 1]
    }
    dict set centroids $leaf [list [expr {$sum_x / [llength $units]}] [expr {$sum_y / [llength $units]}]]
  }

  # The leaf nearest scan_out comes last, since the functional constraints
  # time the last flop to the port.
  set last_leaf [nearest_leaf $out_point $centroids]
  set point $in_point
  set order {}
  while {[dict size $centroids] > 0} {
    set remaining $centroids
    if {[dict size $remaining] > 1} {
      dict unset remaining $last_leaf
    }
    set leaf [nearest_leaf $point $remaining]
    dict unset centroids $leaf

    set snake [leaf_snake [dict get $units_of $leaf] $scan_row_height]
    if {[dict size $centroids] == 0} {
      set reverse [expr {[scan_distance $out_point [lindex $snake 0]] < [scan_distance $out_point [lindex $snake end]]}]
    } else {
      set reverse [expr {[scan_distance $point [lindex $snake end]] < [scan_distance $point [lindex $snake 0]]}]
    }
    if {$reverse} {
      set snake [lreverse $snake]
    }
    foreach unit $snake {
      lappend order {*}[lindex $unit 2]
    }
    set point [lrange [lindex $snake end] 0 1]
  }

  if {[lsort [lmap inst $order {$inst getName}]] ne [lsort [lmap inst $members {$inst getName}]]} {
    error "chain $index lost or gained flops in the new order"
  }
  lappend scan_chains_after $order
  incr index
}

# STITCH
# The chain joins the scan ports at their own buffers. Repair buffers that
# led from them to the old first and last flops, or that fed only a scan
# input, are left without a load and go with their nets. The repair below
# buffers the new wires where they need it.
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  set driver [scan_driver $net]
  if {$driver eq {} || [$net isDoNotTouch]} {
    return 0
  }
  set inst [$driver getInst]
  if {![scan_is_buffer $inst] || [$inst isDoNotTouch]} {
    return 0
  }
  set upstream [[scan_buffer_input $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set removed 1
  if {$upstream ne "NULL"} {
    incr removed [remove_unloaded $upstream]
  }
  return $removed
}

# Nets are kept by name, since removing one buffer can remove the net of
# the buffer ahead of it.
set scan_freed {}
set scan_removed 0
set index 0
foreach members $scan_chains_before order $scan_chains_after {
  set entry_net [port_entry [$scan_block findBTerm "$scan_in_port\[$index\]"]]
  lassign [port_exit [$scan_block findBTerm "$scan_out_port\[$index\]"]] exit_pin exit_owner
  lappend scan_freed [[$exit_pin getNet] getName]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    lappend scan_freed [[$scan_input getNet] getName]
    $scan_input disconnect
  }

  set previous $entry_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Port buffers are held from the spare stage on, so the hold is lifted
  # for this one move.
  set held [expr {$exit_owner ne {} && [$exit_owner isDoNotTouch]}]
  if {$held} {
    $exit_owner setDoNotTouch 0
  }
  $exit_pin disconnect
  $exit_pin connect $previous
  if {$held} {
    $exit_owner setDoNotTouch 1
  }

  incr index
}
foreach name [lsort -unique $scan_freed] {
  set net [$scan_block findNet $name]
  if {$net ne "NULL"} {
    incr scan_removed [remove_unloaded $net]
  }
}
puts "$scan_removed buffers left without a load removed"

# CHECKS
# The chains are traced again from their ports and must match the new order.
set chain_file [open $layout_dir/scan_chains.txt w]
set scan_totals {0 0 0 0}
set index 0
foreach members $scan_chains_before order $scan_chains_after {
  set traced [scan_trace [$scan_block findBTerm "$scan_in_port\[$index\]"] [$scan_block findBTerm "$scan_out_port\[$index\]"]]
  if {[lmap inst $traced {$inst getName}] ne [lmap inst $order {$inst getName}]} {
    error "chain $index does not trace as ordered"
  }

  set first [lindex $order 0]
  set clocks [get_full_name [get_property [get_pins [$first getName]/CLK] clocks]]
  if {[llength $clocks] != 1 || $clocks ni $scan_clocks} {
    error "scan flop [$first getName] is clocked by {$clocks}"
  }
  set position 0
  foreach inst $order {
    puts $chain_file "$index $clocks $position [$inst getName]"
    incr position
  }

  set leaves [lsort -unique [lmap inst $order {leaf_of_flop $inst}]]
  set before [leaf_crossings [lmap inst $members {leaf_of_flop $inst}]]
  set after [leaf_crossings [lmap inst $order {leaf_of_flop $inst}]]
  set length_before [hop_length $members]
  set length_after [hop_length $order]
  puts [format "scan chain %2d  %-8s %5d flops %4d leaves, leaf crossings %5d before %5d after, hops %7.0f um before %7.0f um after" \
    $index $clocks [llength $order] [llength $leaves] $before $after \
    [expr {double($length_before) / [$scan_block getDbUnitsPerMicron]}] \
    [expr {double($length_after) / [$scan_block getDbUnitsPerMicron]}]]
  set scan_totals [lmap total $scan_totals value [list [llength $order] [llength $leaves] $before $after] {expr {$total + $value}}]
  incr index
}
close $chain_file
puts [format "scan chains     all     %6d flops %4d leaves, leaf crossings %5d before %5d after" {*}$scan_totals]

# Every scan input must come from another flop or a scan input port.
foreach inst [$scan_block getInsts] {
  if {[scan_is_flop $inst]} {
    set source [[$inst findITerm SI] getNet]
    if {$source eq "NULL" || $source eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is left out of the chains"
    }
  }
}
# No net that lost a scan input may be left without a load.
foreach name [lsort -unique $scan_freed] {
  set net [$scan_block findNet $name]
  if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loaded 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set loaded 1
      }
    }
    if {!$loaded} {
      error "net $name is left without a load"
    }
  }
}
