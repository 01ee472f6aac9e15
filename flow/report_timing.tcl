source flow/load.tcl
read_db $::env(TIMING_DB)
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set name [file rootname [file tail $::env(TIMING_DB)]]
set report_dir $layout_dir/reports
file mkdir $report_dir

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, which both corners share.
set spef $report_dir/$name.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# SLACK BY MODE AND CORNER
set summary [open $report_dir/${name}_timing.rpt w]
proc tell {text} {
  global summary
  puts $text
  puts $summary $text
}

tell [format "%-11s %9s %11s %6s   %9s %11s %6s" scene "setup ps" "tns ps" ends "hold ps" "tns ps" ends]
foreach scene [get_scenes] {
  set row [get_name $scene]
  foreach side {max min} {
    with_output_to_variable ends {
      report_checks -path_delay $side -scenes $scene -format end -group_path_count 100000 -slack_max 0
    }
    lappend row [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]] \
      [regexp -all -line {\(VIOLATED\)$} $ends]
  }
  tell [format "%-11s %9.1f %11.1f %6d   %9.1f %11.1f %6d" {*}$row]
}

# LIMITS
foreach scene [get_scenes] {
  with_output_to_variable limits {
    report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators
  }
  set count [regexp -all -line {\(VIOLATED\)$} $limits]
  tell [format "%-11s %d slew, capacitance or fanout violations" [get_name $scene] $count]
}

# CLOCK TREES
# Arrival at the clock pins of registers and macros, midway between early
# and late, at each mode and corner.
foreach scene [get_scenes] {
  set_scene $scene
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        lappend arrivals [expr {($early + $late) / 2}]
      }
    }
    set arrivals [lsort -real $arrivals]
    tell [format "%-11s %-8s %5d clock pins, arrival %6.1f to %6.1f ps, mean %6.1f ps" \
      [get_name $scene] [get_name $clock] [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
}
set_scene func_slow

# Slew over all scenes, so at the slow corner.
set worst [worst_clock_slews]
tell [format "worst clock slew at register and macro pins %.1f ps (%s), limit %s ps" {*}[dict get $worst sink] $clock_slew_limit]
tell [format "worst clock slew inside the trees %.1f ps (%s)" {*}[dict get $worst tree]]
close $summary

# WORST PATHS
set paths $report_dir/${name}_paths.rpt
file delete $paths
foreach scene [get_scenes] {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
  report_checks -path_delay min -scenes $scene -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
}
puts "summary in $report_dir/${name}_timing.rpt, paths in $paths"
