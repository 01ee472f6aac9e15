source flow/load.tcl
# A grade may add cells after placement in a stage of its own.
set cts_start 7_place
if {[info exists ::env(CTS_START)] && $::env(CTS_START) ne {}} {
  set cts_start $::env(CTS_START)
}
read_db $layout_dir/$cts_start.odb
source flow/scenes.tcl
read_constraints
set report_dir $layout_dir/reports
file mkdir $report_dir

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign $clock_pins core_clock cfg_clock
set core_clock_net [[$block findBTerm $core_clock] getNet]
set cfg_clock_net [[$block findBTerm $cfg_clock] getNet]

# TEST CLOCK MUX
# The cfg registers are clocked through the test clock mux, whose other
# input takes core_clk in scan test. The mux is found from cfg_clk forward,
# through the gates that lead it alone, up to the net that clocks the cfg
# domain. Its cells are moved beside the clock pins, and its core_clk input
# leaves the net while the trees are built, so that cfg_clk gets a tree of
# its own below the mux instead of a branch of core_clk.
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

set mux_cells {}
set mux_output_net $cfg_clock_net
while {[set output [only_load $mux_output_net]] ne {}} {
  lappend mux_cells [$output getInst]
  set mux_output_net [$output getNet]
}
set test_clock_inputs {}
foreach iterm [$core_clock_net getITerms] {
  set inst [$iterm getInst]
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
      foreach load [[$other getNet] getITerms] {
        if {[$load getInst] in $mux_cells} {
          lappend test_clock_inputs $iterm
          lappend mux_cells $inst
        }
      }
    }
  }
  if {$inst in $mux_cells && $iterm ni $test_clock_inputs} {
    lappend test_clock_inputs $iterm
  }
}
if {[llength $test_clock_inputs] == 0} {
  error "no test clock mux between $core_clock and $cfg_clock"
}
set mux_cells [lsort -unique $mux_cells]
puts "test clock mux: [lmap inst $mux_cells {$inst getName}]"

set pin_box [[$block findBTerm $core_clock] getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $mux_cells {
  $inst setLocation [$pin_box xMin] [expr {[$pin_box yMin] - round($core_margin * $units) - 2 * $row_height}]
}
detailed_placement
foreach inst $mux_cells {
  $inst setPlacementStatus FIRM
}
foreach iterm $test_clock_inputs {
  $iterm disconnect
}

# CLOCK TREES
# The SRAM clock pins are sinks of the register tree, each on a leaf buffer
# of its own, and are checked below against the registers' arrival.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}$clock_tree_options
foreach iterm $test_clock_inputs {
  $iterm connect $core_clock_net
}
estimate_parasitics -placement

# TREE BALANCE
# Every cfg register value that the data path uses crosses to core_clk, so
# the cfg tree is delayed right behind the mux until its mean arrival meets
# that of core_clk. Scan test takes the same way and keeps the balance.
# Arrivals are read at the slow corner of the functional mode, midway
# between early and late, as the port budgets count them.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene func_slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc mean_arrival {clock} {
  set block [ord::get_db_block]
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      set total [expr {$total + [clock_arrival $pin]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

set core_mean [mean_arrival $core_clock]
set cfg_mean [mean_arrival $cfg_clock]
puts [format "mean arrival before balance: %s %.1f ps, %s %.1f ps" $core_clock $core_mean $cfg_clock $cfg_mean]
set delays 0
while {$core_mean - $cfg_mean > $clock_balance_tolerance} {
  if {[incr delays] > $clock_balance_most} {
    error "$cfg_clock is still [format %.1f [expr {$core_mean - $cfg_mean}]] ps early"
  }
  insert_buffer -net [$mux_output_net getName] -buffer_cell $clock_balance_buffer \
    -buffer_name cfg_clock_delay -net_name cfg_clock_delay
  estimate_parasitics -placement
  set cfg_mean [mean_arrival $cfg_clock]
}
puts [format "mean arrival after %d delay buffers: %s %.1f ps, %s %.1f ps" $delays \
  $core_clock $core_mean $cfg_clock $cfg_mean]
detailed_placement

# SRAM CLOCKS
set macro_window [expr {0.05 * [get_property [get_clocks $core_clock] period]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set arrival [clock_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      puts [format "%-40s %-5s %6.1f ps" [$inst getName] [[$iterm getMTerm] getName] $arrival]
      if {abs($arrival - $core_mean) > $macro_window} {
        error "[$inst getName] is clocked [format %.1f [expr {$arrival - $core_mean}]] ps off the registers"
      }
    }
  }
}

# SCAN ORDER BY LEAF
if {[info exists scan_order_by_leaf] && $scan_order_by_leaf} {
  source flow/scan_leaf_order.tcl
}

# REPAIR AT BOTH CORNERS
file delete $report_dir/8_cts_latency.rpt
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_scenes "after the tree"
foreach scene {func_slow func_fast} {
  report_clock_latency -scenes $scene -digits 1 >> $report_dir/8_cts_latency.rpt
}

repair_design
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "after repair"

# CLOCK SLEW
# The kit's limit holds at the clock pins of registers and macros. It is
# met here at the slow corner, which is slower than sign-off's typical one.
lassign [dict get [worst_clock_slews] sink] slew pin
puts [format "worst clock slew at register and macro pins %.1f ps at %s" $slew $pin]
if {$slew > $clock_slew_limit} {
  error [format "clock slew of %.1f ps at %s, over %s ps" $slew $pin $clock_slew_limit]
}

report_checks -path_delay max -scenes func_slow -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/8_cts_setup.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 10 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $report_dir/8_cts_hold.rpt
report_design_area

write_db $layout_dir/8_cts.odb
