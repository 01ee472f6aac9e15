# Sourced by the stages from the clock tree on, after the database is read.

# FAST CORNER
foreach lib $fast_libs {
  if {$lib ni $slow_libs} {
    read_liberty $lib
  }
}

# MODES AND CORNERS
# Each mode is timed at the slow corner and at the fast one, as sign-off
# does, so that every repair sees hold at the fast corner and scan shift.
set mode_sdc [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
dict for {mode sdc} $mode_sdc {
  set_mode $mode
}
dict for {mode sdc} $mode_sdc {
  define_scene ${mode}_slow -mode $mode -liberty $slow_libs
  define_scene ${mode}_fast -mode $mode -liberty $fast_libs
}
set_scene func_slow

# CONSTRAINTS
# Port budgets count from the registers' mean clock arrival once the tree
# stands, so the constraints are read again after it is built.
proc read_constraints {} {
  global mode_sdc
  dict for {mode sdc} $mode_sdc {
    read_sdc -mode $mode $sdc
  }
}

# REPORTS
proc report_scenes {title} {
  puts "timing $title"
  foreach scene [get_scenes] {
    puts [format "  %-11s setup %8.1f ps  tns %10.1f ps   hold %8.1f ps  tns %10.1f ps" [get_name $scene] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Slew at every pin of the clock networks, over all scenes: at the clock
# pins of registers and macros (sink), where the kit's limit holds, and at
# the buffers, gates and mux of the trees (tree).
proc worst_clock_slews {} {
  set worst {sink {0.0 {}} tree {0.0 {}}}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set sink [expr {[$master isBlock] || ([$master isSequential] && ![string match ICG* [$master getName]])}]
      set kind [expr {$sink ? "sink" : "tree"}]
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin] slew_max]
      if {$slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $pin]
      }
    }
  }
  return $worst
}

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
foreach {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_wire_rc -clock -layer $clock_wire_layer

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
