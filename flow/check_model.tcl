source flow/settings.tcl

set work_dir $::env(CHECK_DIR)
file mkdir $work_dir
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set figures_file $work_dir/model_${corner}_flat.tsv

# Differences allowed between the model and the flat block. The router
# writes the model from its own timing, and OpenROAD's, which the sign-off
# uses, reads the same paths up to about 20 ps or 1% apart at the slow
# corner. A model slack above the block's could hide a miss at the chip, so
# that side is held to 10 ps. A slack below the block's only costs the chip
# margin, and is held to 25 ps. Of the minimum period only a shorter figure
# than the block's matters, and it is held to 1.5% of the block's.
set optimism_tolerance 10.0
set pessimism_tolerance 25.0
set latency_tolerance 10.0
set period_tolerance_percent 1.5
set capacitance_tolerance 2.0

# FLAT BLOCK OR MODEL
# The flat side times the routed netlist with its extracted wires at one
# corner. The model side puts the corner's Liberty model into a top of the
# same ports, as the chip would, and times that alone.
if {$side eq "flat"} {
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach macro $macro_names {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design rems_frag
  read_spef $::env(CHECK_SPEF)
} else {
  read_liberty $::env(CHECK_LIB)
  read_lef $::env(CHECK_TECH)
  read_lef $::env(CHECK_LEF)

  set netlist_text [read [set stream [open $::env(CHECK_NETLIST)]]]
  close $stream
  regexp {module rems_frag \(([^;]*)\);} $netlist_text -> port_list
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $netlist_text]
  set connections [lmap port [split [string map {" " "" "\n" ""} $port_list] ,] {string cat .$port ($port)}]
  set top_file $work_dir/model_top_$corner.v
  set stream [open $top_file w]
  puts $stream "module rems_frag_top ($port_list);"
  puts $stream [join $declarations \n]
  puts $stream "  rems_frag block ([join $connections {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $top_file
  link_design rems_frag_top
}

# PROBE CONSTRAINTS
# The clocks, uncertainty, case analysis, loads and derates of the hand-off
# constraints, with every synchronous port at a delay of 0 against its own
# clock and no driving cell. The model's setup and hold arcs already hold the
# block's derates, but its clock-to-output arcs are written without them, so
# the model side takes the 5% on cell delays as the chip's own timing would.
# The SRAM derates name cells that only the flat side has. Resets are left
# out, because their bound ignores the clock tree and a model arc cannot.
set sdc_text [read [set stream [open $::env(CHECK_SDC)]]]
close $stream
regsub -all {\\\n\s*} $sdc_text " " sdc_text
set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load set_timing_derate}
set probe_lines {}
set port_clock {}
foreach line [split $sdc_text \n] {
  set command [lindex [split $line] 0]
  if {$command eq "set_timing_derate" && $side eq "model" && [string match *get_lib_cells* $line]} {
    continue
  }
  if {$command in $kept} {
    lappend probe_lines $line
  } elseif {$command in {set_input_delay set_output_delay} && [string match *-reference_pin* $line]} {
    regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock
    regexp {\[get_ports \{(\S+)\}\]$} $line -> port
    dict set port_clock $port [list $command $clock]
  }
}
dict for {port setting} $port_clock {
  lassign $setting command clock
  lappend probe_lines "$command 0 -clock $clock \[get_ports {$port}\]"
}
set probe_sdc $work_dir/model_probe_${corner}_$side.sdc
set stream [open $probe_sdc w]
puts $stream [join $probe_lines \n]
close $stream
read_sdc $probe_sdc

# SLACK AT EACH PORT
# Setup and hold for each edge at the port: of the paths to the block's
# registers at an input, and of the paths from them at an output. An edge
# with no path reads as none, and so does a port that nothing inside reads,
# where the flat block would give a slack of 0.
set slacks {}
foreach port [lsort [dict keys $port_clock]] {
  set object [get_ports $port]
  set net [get_nets -quiet $port]
  set connected [expr {$net ne {} && [llength [get_pins -quiet -of_objects $net]] > 0}]
  set row {}
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set value [get_property $object $property]
    set timed [expr {$connected && [string is double -strict $value] && abs($value) < 1e20}]
    lappend row [expr {$timed ? [format %.2f $value] : "none"}]
  }
  dict set slacks $port $row
}

# CLOCK PINS
# Load on each clock pin, the shortest clock period and the insertion delay
# to the clock pins of registers and macros, early and late. The model gives
# the insertion delay without the derates, so they are taken off first.
set clock_figures {}
if {$side eq "flat"} {
  with_output_to_variable periods {report_clock_min_period}
  foreach clock {core_clk cfg_clk} {
    with_output_to_variable net_report [list report_net -digits 4 $clock]
    regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $net_report -> capacitance
    regexp "$clock period_min = (\\S+)" $periods -> period
    dict set clock_figures $clock [list $capacitance $period]
  }
  # all_registers follows the clock network past the case analysis, so the
  # core_clk list also holds the cfg_clk registers behind the test clock mux.
  # Only pins that the clock reaches in the timing count for it.
  unset_timing_derate
  foreach clock {core_clk cfg_clk} {
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
      if {$clock ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
      }
      lappend arrivals [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    dict lappend clock_figures $clock [lindex $arrivals 0] [lindex $arrivals end]
  }

  set stream [open $figures_file w]
  dict for {port row} $slacks {
    puts $stream [join [list port $port {*}$row] \t]
  }
  dict for {clock row} $clock_figures {
    puts $stream [join [list clock $clock {*}$row] \t]
  }
  close $stream
  puts "flat $corner: [dict size $slacks] ports, figures in $figures_file"
  exit 0
}

# MODEL AGAINST THE BLOCK
set block_slacks {}
set block_clocks {}
set stream [open $figures_file]
while {[gets $stream line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "port"} {
    dict set block_slacks [lindex $fields 1] [lrange $fields 2 end]
  } else {
    dict set block_clocks [lindex $fields 1] [lrange $fields 2 end]
  }
}
close $stream

set failures {}
set worst {}
set compared {}
foreach port [dict keys $slacks] {
  set direction [lindex [dict get $port_clock $port] 0]
  set kind [expr {$direction eq "set_input_delay" ? "input" : "output"}]
  foreach check {setup setup hold hold} edge {rise fall rise fall} model [dict get $slacks $port] \
      block [dict get $block_slacks $port] {
    set arc "$kind $check"
    if {$model eq "none" && $block eq "none"} {
      continue
    }
    if {$model eq "none" || $block eq "none"} {
      lappend failures "$check at $port ($edge): slack $model with the model, $block in the block"
      continue
    }
    dict incr compared $arc
    set difference [expr {$model - $block}]
    if {![dict exists $worst $arc] || abs($difference) > abs([lindex [dict get $worst $arc] 0])} {
      dict set worst $arc [list $difference $port $edge $model $block]
    }
    if {$difference > $optimism_tolerance || $difference < -$pessimism_tolerance} {
      lappend failures "$check at $port ($edge): slack $model ps with the model, $block ps in the block"
    }
  }
}
foreach arc {{input setup} {input hold} {output setup} {output hold}} {
  if {![dict exists $compared $arc]} {
    lappend failures "no $arc arc to compare"
    continue
  }
  lassign [dict get $worst $arc] difference port edge model block
  puts [format "%s %-12s %4d ports, largest difference %+.2f ps at %s (%s): %.2f with the model, %.2f in the block" \
    $corner $arc [dict get $compared $arc] $difference $port $edge $model $block]
}

# CLOCK PINS OF THE MODEL
set lib_text [read [set stream [open $::env(CHECK_LIB)]]]
close $stream
proc first_value {text type} {
  if {![regexp "timing_type : $type;.*?values\\(\"(\[^,\"\]+)\[,\"\]" $text -> value]} {
    return none
  }
  return $value
}
foreach clock {core_clk cfg_clk} {
  if {![regexp "pin\\(\"$clock\"\\) \\{(.*?)\n    \\}\n" $lib_text -> pin_text]} {
    lappend failures "the model has no pin $clock"
    continue
  }
  if {![regexp {clock : true;} $pin_text] || ![regexp {direction : input;} $pin_text]} {
    lappend failures "the model's $clock is not a clock input"
  }
  regexp {\n\s*capacitance : (\S+);} $pin_text -> capacitance
  set model [list $capacitance [first_value $pin_text minimum_period] \
    [first_value $pin_text min_clock_tree_path] [first_value $pin_text max_clock_tree_path]]
  lassign [dict get $block_clocks $clock] block_capacitance block_period block_early block_late
  set capacitance_off [expr {100.0 * ($capacitance - $block_capacitance) / $block_capacitance}]
  puts [format "%s %-8s capacitance %.3f fF with the model, %.3f fF in the block (%+.1f%%)" \
    $corner $clock $capacitance $block_capacitance $capacitance_off]
  if {abs($capacitance_off) > $capacitance_tolerance} {
    lappend failures [format "%s capacitance %.3f fF with the model, %.3f fF in the block" $clock \
      $capacitance $block_capacitance]
  }
  foreach figure {period early late} model_value [lrange $model 1 end] \
      block_value [list $block_period $block_early $block_late] \
      tolerance [list [expr {$period_tolerance_percent * $block_period / 100}] $latency_tolerance $latency_tolerance] \
      label {{minimum period} {insertion delay, earliest} {insertion delay, latest}} {
    if {![string is double -strict $model_value]} {
      lappend failures "$clock $label: none in the model"
      continue
    }
    puts [format "%s %-8s %s %.2f ps with the model, %.2f ps in the block" $corner $clock $label \
      $model_value $block_value]
    set difference [expr {$model_value - $block_value}]
    if {$figure eq "period" ? $difference < -$tolerance : abs($difference) > $tolerance} {
      lappend failures [format "%s %s %.2f ps with the model, %.2f ps in the block" $clock $label \
        $model_value $block_value]
    }
  }
}

# VERDICT
foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "FAIL and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "MODEL PASS: $::env(CHECK_LIB) agrees with the block at $corner, slack within +$optimism_tolerance and -$pessimism_tolerance ps"
