source flow/settings.tcl
set_thread_count $thread_count

set layout_dir $::env(LAYOUT_DIR)
set report_dir $layout_dir/reports
file mkdir $report_dir

# START
# The release is read from its DEF, since only a session built from the DEF
# lets the held nets below become special wiring.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(REVISION_START_DEF)
set block [ord::get_db_block]

# SUPPLY PINS LAST
# The DEF lists the supply pins first, where the release's database, built
# by the power grid step, holds them last. They are made again at the end,
# so that the views list the pins in the release's order.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set kind [list [$bterm getSigType] [$bterm getIoType] [$bterm isSpecial]]
  set pins {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  lassign $kind sig_type io_type special
  $bterm setSigType $sig_type
  $bterm setIoType $io_type
  if {$special} {
    $bterm setSpecial
  }
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}
# REVISION BITS
# Each bit has a tie-high and a tie-low cell side by side, one driving the
# bit's read logic and the other open. A bit changes by moving every load of
# the driving cell's net onto the open cell's output.
set value [expr {$::env(REVISION_VALUE)}]
set top_layer M4
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {g_revision_bit\\?\[([0-9]+)\\?\]\.u_bit/u_tie_(high|low)$} [$inst getName] -> bit level]} {
    dict set cells $bit $level $inst
  }
}
if {[dict size $cells] != 16} {
  error "[dict size $cells] revision bits found, not 16"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc loads_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  return [lmap load [$net getITerms] {expr {$load eq $iterm ? [continue] : $load}}]
}

set touched {}
set changed {}
for {set bit 0} {$bit < 16} {incr bit} {
  set want [expr {($value >> $bit) & 1 ? "high" : "low"}]
  set other [expr {$want eq "high" ? "low" : "high"}]
  set target [output_of [dict get $cells $bit $want]]
  set source [output_of [dict get $cells $bit $other]]
  set loads [loads_of $source]
  if {[llength $loads] == 0} {
    if {[llength [loads_of $target]] == 0} {
      error "revision bit $bit drives nothing"
    }
    continue
  }
  set net [$target getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block revision_bit${bit}_$want]
    $target connect $net
  }
  set old [$source getNet]
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  dict set touched [$old getName] $old
  dict set touched [$net getName] $net
  lappend changed "bit $bit to $want, [llength $loads] loads from [$old getName] to [$net getName]"
}
puts "REVISION [format 0x%04X $value]: [llength $changed] bits change"
foreach line $changed {
  puts "  $line"
}
if {[llength $changed] == 0} {
  error "REVISION already reads [format 0x%04X $value]"
}

# METAL ONLY
# A changed net is routed again from its pins, so it must have no wire above
# the top layer of the fix in the start: its old wire there would vanish.
proc wire_layers {wire} {
  set layers {}
  set shape [odb::new_dbShape]
  set itr [odb::new_dbWireShapeItr]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend layers [[$via getTopLayer] getName] [[$via getBottomLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set too_high {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach layer [wire_layers $wire] {
    set level [[$tech findLayer $layer] getRoutingLevel]
    if {$level > $top_level} {
      lappend too_high "$name uses $layer"
    }
  }
  odb::dbWire_destroy $wire
}
if {[llength $too_high] > 0} {
  error "changed nets with wires above $top_layer in the start: [join [lsort -unique $too_high] {; }]"
}

# HOLD THE REST
# Every other net keeps its wire and, for the router, gets a copy of it as
# special wiring, which the router neither moves nor rips up. The copies go
# once the changed nets are routed.
set held {}
set shape [odb::new_dbShape]
set itr [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y STRIPE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
  }
  $net setSpecial
  lappend held $net
}
puts "[llength $held] nets held"

# ROUTE
set_routing_layers -signal M2-$top_layer
global_route -congestion_report_file $report_dir/revision_congestion.rpt
set_thread_count $route_thread_count
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report_dir/revision_route.rpt -verbose 1

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# CHECK
set unrouted {}
set record [open $report_dir/revision_nets.txt w]
dict for {name net} $touched {
  set pins [llength [$net getITerms]]
  set wire [$net getWire]
  set layers {}
  if {$wire ne "NULL"} {
    set layers [wire_layers $wire]
    foreach layer $layers {
      if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        lappend too_high "$name needs $layer"
      }
    }
  } elseif {$pins > 1} {
    lappend unrouted $name
  }
  puts $record [format "net %s pins %d layers %s" $name $pins [join $layers ,]]
}
close $record
if {[llength $unrouted] > 0 || [llength $too_high] > 0} {
  error "after routing, unrouted: [join $unrouted {, }]; above $top_layer: [join $too_high {; }]"
}

set marker_file $report_dir/revision_drc.rpt
drt::check_drc -output_file $marker_file
set markers [regexp -all -line {^violation type:} [read [open $marker_file]]]
if {$markers > 0} {
  error "$markers rule violations after the metal fix, listed in $marker_file"
}

write_db $layout_dir/revision.odb
