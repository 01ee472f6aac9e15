source flow/settings.tcl
set_thread_count $thread_count

# One mode and one corner a session, with the sign-off run's parasitics.
set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set libs [expr {$corner eq "fast" ? $fast_libs : $slow_libs}]
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_names {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(PATHS_DEF)

# The constraints pick the port budgets' reference pins from the clock
# arrivals, so the parasitics come first. They are read again after, since a
# net's reduced model from before a set_load would otherwise stay.
# A placed design without parasitics takes the placement's estimate, with
# ideal clocks, for a trial.
if {$::env(PATHS_SPEF) eq {}} {
  source $platform_dir/setRC.tcl
  read_sdc $::env(PATHS_SDC)
  estimate_parasitics -placement
} else {
  read_spef $::env(PATHS_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PATHS_SDC)
  read_spef $::env(PATHS_SPEF)
}

set report [open $::env(PATHS_REPORT) w]
proc tell {text} {
  global report
  puts $report $text
}

# PATH SPLIT
# Times are in ps. From the startpoint on, delay at an output pin is a
# cell's and delay at an input pin a wire's, and the first cell is the
# launching register or macro. Skew is the capture clock's arrival at the
# endpoint, less the capture edge and the launch clock's arrival, plus the
# common path pessimism removed.
proc split_path {text} {
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> finish
  set result [dict create launch 0.0 cells 0.0 wires 0.0 skew 0.0 check 0.0 budget 0.0]
  set state clock
  set launch_time 0.0
  set edge 0.0
  set crpr 0.0
  set capture_time {}
  foreach line [split $text "\n"] {
    if {[regexp {data arrival time} $line]} {
      set state capture
      continue
    }
    if {$state eq "capture" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> delay time]} {
      set edge $time
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+(?:[\^v]\s+)?(input|output) external delay} $line -> delay]} {
      dict set result budget [expr {abs($delay)}]
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      set crpr $delay
      continue
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+library (setup|hold) time} $line -> delay]} {
      dict set result check [expr {abs($delay)}]
      continue
    }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time pin cell]} {
      continue
    }
    switch $state {
      clock {
        if {$pin eq $start && $cell eq "in"} {
          set state first
        } elseif {[string first "$start/" $pin] == 0} {
          set launch_time $time
          set state first
        }
      }
      first {
        if {[get_property [get_pins $pin] direction] eq "output"} {
          dict set result launch $delay
          set state data
        } else {
          dict set result wires [expr {[dict get $result wires] + $delay}]
        }
      }
      data {
        set kind [expr {$cell in {in out} || [get_property [get_pins $pin] direction] eq "input" ? "wires" : "cells"}]
        dict set result $kind [expr {[dict get $result $kind] + $delay}]
      }
      capture {
        if {[string first "$finish/" $pin] == 0} {
          set capture_time $time
        }
      }
    }
  }
  if {$capture_time ne {} && $launch_time != 0.0} {
    dict set result skew [expr {$capture_time - $edge - $launch_time + $crpr}]
  }
  return $result
}

proc split_text {parts} {
  set text [format "launch %5.1f, cells %5.1f, wires %5.1f, %s %4.1f, skew %+6.1f" \
    [dict get $parts launch] [dict get $parts cells] [dict get $parts wires] \
    [expr {$::side eq "max" ? "setup" : "hold"}] [dict get $parts check] [dict get $parts skew]]
  if {[dict get $parts budget] != 0.0} {
    append text [format ", port budget %.1f" [dict get $parts budget]]
  }
  return $text
}

proc path_text {side args} {
  # The report's body is run out of this scope, so it gets no variables.
  set command [list report_checks -path_delay $side -format full_clock_expanded -fields {input_pins} -digits 4 {*}$args]
  with_output_to_variable text $command
  return $text
}

proc path_line {label args} {
  set text [path_text $::side {*}$args]
  if {![regexp -line {^\s*([-0-9.]+)\s+slack} $text -> slack]} {
    tell [format "%-28s no path" $label]
    return
  }
  tell [format "%-28s %7.1f  %s" $label $slack [split_text [split_path $text]]]
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> finish
  tell "    $start -> $finish"
}

# WORST PATHS
# The five worst endpoints over all path groups.
set side [expr {$corner eq "fast" ? "min" : "max"}]
tell "mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], times in ps"
tell ""
set full [path_text $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set blocks [lrange [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $full] 0 4]
set path_index 0
foreach block $blocks {
  incr path_index
  regexp -line {^\s*([-0-9.]+)\s+slack} $block -> slack
  tell [format "path %d: slack %.1f, %s" $path_index $slack [split_text [split_path $block]]]
  set lines [split $block "\n"]
  tell [join [lsearch -all -inline -regexp $lines {^(Startpoint|Endpoint|Path Group):}] "\n"]
  tell [join [lsearch -all -inline -regexp $lines {data arrival time|data required time}] "\n"]
  tell ""
}
if {$path_index < 5} {
  error "only $path_index paths were reported"
}

# PATH FAMILIES
# The known risks by name, at the slow corner of functional mode only.
if {$mode eq "func" && $corner eq "slow"} {
  proc flops {pattern} {
    lmap cell [all_registers -cells] {
      if {![string match $pattern [get_full_name $cell]]} continue
      set cell
    }
  }
  proc macros {master} {
    lmap cell [get_cells *] {
      if {[get_property $cell ref_name] ne $master} continue
      set cell
    }
  }
  tell "path families, worst setup slack"
  path_line "walker step" -from [flops u_walker.*] -to [flops u_walker.*]
  path_line "lane decode into walker" -from [flops u_ingress.g_beat*] -to [flops u_walker.*]
  path_line "table read to decision" -from [flops u_table.*] -to [flops u_desc.*]
  path_line "payload extract shifter" -to [get_pins {u_fragmenter.extract_data*/D}]
  path_line "header merge and lane mux" -from [flops u_fragmenter.extract_*] -to [flops u_egress.*]
  path_line "input buffer read" -from [macros fakeregfile_64x64]
  path_line "tunnel table read" -from [macros fakeram_256x64]
  path_line "quote read" -from [macros fakeram7_64x256]
  path_line "input buffer write" -to [macros fakeregfile_64x64]
  path_line "tunnel table write" -to [macros fakeram_256x64]
  path_line "quote write" -to [macros fakeram7_64x256]
}
close $report
