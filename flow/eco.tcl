source flow/load.tcl
read_db $layout_dir/11_finish.odb
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set report_dir $layout_dir/reports
read_spef $report_dir/11_finish.spef

# VIOLATIONS LEFT
# Timed on the parasitics extracted from the finished layout.
set misses {}
# A grade may ask for setup slack in hand, and may free cells for this round
# alone.
foreach scene [get_scenes] {
  foreach side {max min} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    if {$slack < ($side eq "max" ? $eco_setup_margin : 0)} {
      lappend misses [format "%s %s %.1f ps" [get_name $scene] [expr {$side eq "max" ? "setup" : "hold"}] $slack]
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

if {[llength $misses] == 0} {
  puts "nothing to fix: the finished layout is taken as it stands"
} else {
  puts "to fix: [join $misses {, }]"

  # REPAIR
  # Cells that are added, resized or moved lose their wires, which are
  # routed again from the incremental global route.
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  remove_fillers
  global_route -start_incremental
  if {[llength $eco_free_cells] > 0} {
    unset_dont_use $eco_free_cells
  }

  # Every port keeps its own buffer through the round, as placement left it.
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend port_buffers $inst
      }
    }
  }

  repair_design
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  foreach inst $port_buffers {
    $inst setDoNotTouch 0
  }
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "[dict size $touched] nets to route again"
  global_route -end_incremental

  # ROUTE AND FILL
  set_thread_count $route_thread_count
  set violation_file $report_dir/12_eco_violations.rpt
  detailed_route -output_drc $report_dir/12_eco_route.rpt -verbose 1
  filler_placement $filler_cells
  global_connect
  check_placement -verbose

  drt::check_drc -output_file $violation_file
  set markers [regexp -all -line {^violation type:} [read [open $violation_file]]]
  if {$markers > 0} {
    error "$markers rule violations after the round, listed in $violation_file"
  }
}

write_db $layout_dir/12_eco.odb
