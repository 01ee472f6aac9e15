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
read_def $::env(ECO2_START_DEF)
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
set minor $::env(REVISION_MINOR)
set top_layer M4

# PLAN
set connections {}
set selects {}
set source [open $::env(ECO2_PLAN)]
foreach line [split [read $source] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $words 0] {
    "" {}
    prefix { set prefix [lindex $words 1] }
    hit { set hit_name [lindex $words 1] }
    connect { lappend connections [lrange $words 1 3] }
    select { lappend selects [lrange $words 1 end] }
    default { error "unknown plan line: $line" }
  }
}
close $source
puts "plan: [llength $connections] connections, [llength $selects] select gates, MINOR $minor"

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name in the start"
  }
  return $inst
}

proc find_or_create_net {name} {
  global block created
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    lappend created $name
  }
  return $net
}

# A pin changes net only on a spare, or where a load of the release moves to
# the output of a spare.
set touched {}
set created {}
set used {}
proc connect_pin {inst_name pin net_name} {
  global prefix touched used
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $pin on $inst_name"
  }
  set spare [string match "${prefix}*" [$inst getName]]
  if {!$spare && ![$iterm isInputSignal]} {
    error "$inst_name/$pin is a driver of the release, which the fix may not move"
  }
  set net [find_or_create_net $net_name]
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$spare && [lsearch -exact $used [$inst getName]] < 0} {
    lappend used [$inst getName]
  }
}

# CONNECTIONS
foreach connection $connections {
  connect_pin {*}$connection
}

# MINOR SELECTS
# A 0 keeps or takes a tie-low net of the gate's own cluster, the one with
# the fewest loads, so that no tie cell drives more than the plan's eight.
proc cluster_tie_net {inst_name} {
  global block prefix
  if {![regexp "^${prefix}(c\[0-9\]+)_" $inst_name -> cluster]} {
    error "$inst_name is not a spare of a cluster"
  }
  set best NULL
  set best_loads 0
  foreach net [$block getNets] {
    if {[string match "${prefix}${cluster}_tie_*_low" [$net getName]]} {
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$best eq "NULL" || $loads < $best_loads} {
        set best $net
        set best_loads $loads
      }
    }
  }
  if {$best eq "NULL" || $best_loads >= 8} {
    error "no tie-low net of cluster $cluster can take another load"
  }
  return [$best getName]
}

foreach select $selects {
  set pins [lassign $select bit inst_name]
  set value [expr {($minor >> $bit) & 1}]
  foreach pin $pins {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$value} {
      connect_pin $inst_name $pin $hit_name
    } elseif {$net eq "NULL" || ![string match "${prefix}c*_tie_*_low" [$net getName]]} {
      connect_pin $inst_name $pin [cluster_tie_net $inst_name]
    }
  }
  set select_net [[[find_inst $inst_name] findITerm [lindex $pins 0]] getNet]
  puts "MINOR bit $bit is $value: $inst_name [join $pins ,] on [$select_net getName]"
}
puts "[dict size $touched] nets change, [llength $created] of them new; [llength $used] spares used"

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
global_route -congestion_report_file $report_dir/eco2_congestion.rpt
set_thread_count $route_thread_count
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $report_dir/eco2_route.rpt -verbose 1

foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

# CHECK
set unrouted {}
set record [open $report_dir/eco2_nets.txt w]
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

set marker_file $report_dir/eco2_drc.rpt
drt::check_drc -output_file $marker_file
set markers [regexp -all -line {^violation type:} [read [open $marker_file]]]
if {$markers > 0} {
  error "$markers rule violations after the metal fix, listed in $marker_file"
}

# HOLDING THE SPARES LEFT
# The DEF carries no dont_touch, so it is set again on every spare that stays
# spare, on the tie cells and on the tie nets.
set record [open $report_dir/eco2_spares.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "${prefix}*" $name]} {
    continue
  }
  if {[lsearch -exact $used $name] >= 0} {
    puts $record "used $name [[$inst getMaster] getName]"
  } else {
    $inst setDoNotTouch 1
  }
}
close $record
foreach net [$block getNets] {
  if {[string match "${prefix}c*_tie_*_low" [$net getName]]} {
    $net setDoNotTouch 1
  }
}

write_db $layout_dir/eco2.odb
