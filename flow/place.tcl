source flow/load.tcl
read_db $layout_dir/6_scan_swap.odb
source $layout_dir/outline.tcl
set report_dir $layout_dir/reports
file mkdir $report_dir

# CONSTRAINTS
# They must read without a warning, so a name that matches nothing stops the
# run, and every endpoint must be timed.
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
if {$sdc_messages ne {}} {
  puts $sdc_messages
  error "the constraints do not read clean"
}

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [utl::redirectStringEnd]
if {$setup_messages ne {}} {
  puts $setup_messages
  error "the constraints leave gaps"
}

source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# DENSITY CAP AT THE INNER CORNER
# The shifters and the egress lane mux gather where the data turns the
# corner, farthest from the bumps of both legs. The cap steers the global
# placer only: the legalizer would take these blockages as hard and refuse
# the taps under them, so they are removed again before legalization.
set corner_x [expr {$inner_x - $core_margin}]
set corner_y [expr {$inner_y - $core_margin}]
set corner_caps [list \
  [create_blockage -region [list [expr {$corner_x - $corner_cap_size}] [expr {$corner_y - $corner_cap_size}] \
    [expr {$corner_x + $corner_cap_size}] $corner_y] -max_density $corner_density_cap] \
  [create_blockage -region [list [expr {$corner_x - $corner_cap_size}] $corner_y \
    $corner_x [expr {$corner_y + $corner_cap_size}]] -max_density $corner_density_cap]]

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
foreach blockage $corner_caps {
  odb::dbBlockage_destroy $blockage
}

# SCAN CHAINS
source flow/scan_stitch.tcl

# REPAIR AND LEGALIZATION
# scan_en is held low in the functional constraints, and repair leaves held
# nets alone, so the hold is lifted while it gets its buffer tree.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable_port]

# Every port that switches gets a buffer of its own. test_mode is held in
# both modes, which buffer_ports leaves out, so its buffer is put in by hand.
buffer_ports -buffer_cell $port_buffer
insert_buffer -net [get_name [get_nets -of_objects [get_ports $test_mode_port]]] -buffer_cell $port_buffer \
  -buffer_name ${test_mode_port}_buffer -net_name ${test_mode_port}_buffered

# A metal spin moves a REVISION bit by its tie cell, so a grade that asks for
# it keeps repair off the bits' nets, and every load stays on the bit's cell.
if {[info exists revision_tie_cells]} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $revision_tie_cells [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}

repair_design
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
check_placement -verbose

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
  > $report_dir/7_place_setup.rpt
report_design_area

# MACROS
# Each must lie inside the core, on the manufacturing grid, firm, clear of the
# notch and of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set notch [list [expr {round($inner_x * [$block getDbUnitsPerMicron])}] \
  [expr {round($inner_y * [$block getDbUnitsPerMicron])}]]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name leaves the core"
  }
  if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} {
    error "macro $name reaches into the notch"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName] has supply pin [[$iterm getMTerm] getName] unconnected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $layout_dir/7_place.odb
write_def $layout_dir/7_place.def
write_verilog $layout_dir/7_place.v

# CONGESTION
# A trial global route after the database is saved, for its overflow only.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/7_place_congestion.rpt
