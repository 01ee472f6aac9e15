# Sourced by the placement stage after global placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# FLOPS BY CLOCK
# The functional constraints decide the domain, since the cfg clock reaches
# its flops through the test clock mux.
set flops_of {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_full_name [get_property [get_pins [$inst getName]/CLK] clocks]]
  if {[llength $clocks] != 1 || $clocks ni $scan_clocks} {
    error "scan flop [$inst getName] is clocked by {$clocks}"
  }
  dict lappend flops_of $clocks $inst
}

# SYNCHRONIZERS
# A flop whose data comes from an asynchronous input, through buffers or
# inverters only, is a first stage. It is chained right ahead of the second
# stage that it feeds, so that its output reaches exactly one flop in every
# mode and never a scan output.
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      }
    } elseif {[llength [lsearch -all [lmap term [$master getMTerms] {$term getSigType}] SIGNAL]] == 2} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet]]
        }
      }
    }
  }
  return $found
}

set second_stage_of {}
foreach port $scan_async_ports {
  foreach first [loads_through_buffers [[$block findBTerm $port] getNet]] {
    set seconds [loads_through_buffers [[$first findITerm QN] getNet]]
    if {[llength $seconds] != 1} {
      error "synchronizer [$first getName] feeds [llength $seconds] flops"
    }
    dict set second_stage_of [$first getName] [lindex $seconds 0]
  }
}
puts "[dict size $second_stage_of] synchronizer first stages"

# CHAINS PER DOMAIN
# Each domain gets chains in turn, to the one whose chains are longest, so
# that the longest chain is as short as the split into domains allows.
set chains_of {}
dict for {clock flops} $flops_of {
  dict set chains_of $clock 1
}
for {set given [dict size $flops_of]} {$given < $scan_chain_count} {incr given} {
  set longest {}
  set longest_length 0
  dict for {clock flops} $flops_of {
    set length [expr {ceil([llength $flops] / double([dict get $chains_of $clock]))}]
    if {$length > $longest_length} {
      set longest $clock
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# ORDER BY LOCATION
# A snake through bands 10 um high, cut into equal parts, keeps each chain in
# one compact stretch of the die.
set band_height [expr {10.0 * $units}]
set chains {}
dict for {clock flops} $flops_of {
  set seconds [dict values $second_stage_of]
  set units_in_order {}
  foreach inst $flops {
    if {$inst in $seconds} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    set members [list $inst]
    if {[dict exists $second_stage_of [$inst getName]]} {
      lappend members [dict get $second_stage_of [$inst getName]]
    }
    lappend units_in_order [list $band $key $members]
  }
  # lsort is stable, so the second sort keeps the order along each band.
  set units_in_order [lsort -integer -index 1 $units_in_order]
  set units_in_order [lsort -integer -index 0 $units_in_order]

  # Cuts fall between units, so the two stages of a synchronizer stay together.
  set count [dict get $chains_of $clock]
  set total [llength $flops]
  set members {}
  set assigned 0
  set chain 0
  foreach unit $units_in_order {
    lappend members {*}[lindex $unit 2]
    incr assigned [llength [lindex $unit 2]]
    if {$chain < $count - 1 && $assigned >= ($chain + 1) * $total / $count} {
      lappend chains [list $clock $members]
      set members {}
      incr chain
    }
  }
  lappend chains [list $clock $members]
}

# STITCH
# Chain i runs from scan_in[i] to scan_out[i]. The scan output port leaves
# the tie cell that held it low, and the tie cell goes once it drives nothing.
set chain_file [open $layout_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock members
  set in_term [$block findBTerm "$scan_in_port\[$index\]"]
  set out_term [$block findBTerm "$scan_out_port\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "no scan port for chain $index"
  }

  set previous [$in_term getNet]
  foreach inst $members {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set tie_net [$out_term getNet]
  $out_term disconnect
  $out_term connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set position 0
  foreach inst $members {
    puts $chain_file "$index $clock $position [$inst getName]"
    incr position
  }
  puts [format "scan chain %2d  %-8s %5d flops" $index $clock [llength $members]]
  incr index
}
close $chain_file

# Every scan input must now come from another flop or a scan input port.
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set source [[$inst findITerm SI] getNet]
    if {$source eq [[$inst findITerm QN] getNet]} {
      error "[$inst getName] is left out of the chains"
    }
  }
}
