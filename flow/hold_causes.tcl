source flow/load.tcl
# The settings' count is for the flow's own stages. This report runs beside
# other work, so it takes at most four threads.
set_thread_count [expr {min($thread_count, 4)}]
read_db $::env(HOLD_DB)
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints

# PARASITICS
# The final layout's own extraction, as its timing report wrote it. Nothing
# is extracted again and the database is never written back.
read_spef $::env(HOLD_SPEF)
report_scenes "of $::env(HOLD_DB) on $::env(HOLD_SPEF)"
set scenes {func_slow func_fast shift_slow shift_fast}
set report_dir $layout_dir/reports
file mkdir $report_dir

# CONNECTIVITY
# Both helpers return {kind object} pairs, kind pin or port.
proc driver_of {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [list pin $driver]
  }
  foreach port [get_ports -of_objects $net -filter "direction == input"] {
    return [list port $port]
  }
  return {}
}

proc loads_of {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set loads {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lappend loads pin $load
  }
  foreach port [get_ports -of_objects $net -filter "direction == output"] {
    lappend loads port $port
  }
  return $loads
}

# Start side: register, macro, gate, port or other. End side: scan (a
# register's SI), data (any other register input), macro, gate, port or
# logic.
proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set inst [get_property $pin instance]
  set output [expr {[get_property $pin direction] eq "output"}]
  if {[get_property $inst is_macro] || [get_property $inst is_memory]} {
    return macro
  }
  if {[get_property $inst is_clock_gate]} {
    return gate
  }
  if {[get_property $inst is_sequential]} {
    if {$output} {
      return register
    }
    return [expr {[get_property $pin name] eq "SI" ? "scan" : "data"}]
  }
  return [expr {$output ? "other" : "logic"}]
}

proc input_pin {inst} {
  return [lindex [get_pins -of_objects $inst -filter "direction == input"] 0]
}

# HOLD BUFFERS
# Every delay cell and every instance that hold repair named, as the power
# breakdown counts them. Spares are counted apart there, so they stay out.
set buffers [dict create]
foreach inst [concat [get_cells hold*] [get_cells -filter "ref_name =~ HB*" *]] {
  set name [get_full_name $inst]
  if {![string match spare_* $name]} {
    dict set buffers $name $inst
  }
}
puts "hold buffers: [dict size $buffers]"

dict for {name inst} $buffers {
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    error "$name ([get_property $inst ref_name]) is not a one-input buffer"
  }
  dict set input_of $name [lindex $inputs 0]
  dict set output_of $name [lindex $outputs 0]
}

# CHAINS
# A chain is a tree of hold buffers below one net that no hold buffer
# drives. Its root takes the name of the chain.
set parent [dict create]
set children [dict create]
set exits [dict create]
dict for {name inst} $buffers {
  lassign [driver_of [dict get $input_of $name]] kind driver
  if {$kind eq "pin"} {
    set above [get_full_name [get_property $driver instance]]
    if {[dict exists $buffers $above]} {
      dict set parent $name $above
      dict lappend children $above $name
    }
  }
  dict set exits $name {}
  foreach {kind load} [loads_of [dict get $output_of $name]] {
    if {$kind eq "pin" && [dict exists $buffers [get_full_name [get_property $load instance]]]} {
      continue
    }
    dict lappend exits $name [list $kind $load]
  }
}

proc root_of {name} {
  global parent
  set depth 1
  while {[dict exists $parent $name]} {
    set name [dict get $parent $name]
    incr depth
  }
  return [list $name $depth]
}

proc below {name} {
  global children
  set names [list $name]
  if {[dict exists $children $name]} {
    foreach child [dict get $children $name] {
      lappend names {*}[below $child]
    }
  }
  return $names
}

# The start of a chain or a scan hop is found behind hold buffers, plain
# buffers and inverters, such as the ports' input buffers and the inverter
# pairs of setup repair.
proc source_of {pin} {
  global buffers
  set count 0
  for {set step 0} {$step < 20} {incr step} {
    lassign [driver_of $pin] kind driver
    if {$kind eq ""} {
      return [list - other $count]
    }
    if {$kind eq "port"} {
      return [list $driver port $count]
    }
    set inst [get_property $driver instance]
    if {[dict exists $buffers [get_full_name $inst]]} {
      incr count
    } elseif {![get_property $inst is_buffer] && ![get_property $inst is_inverter]} {
      return [list $driver [pin_kind $driver] $count]
    }
    set pin [input_pin $inst]
  }
  return [list $driver other $count]
}

set chain_size [dict create]
set chain_of [dict create]
dict for {name inst} $buffers {
  lassign [root_of $name] root depth
  dict set chain_of $name [list $root $depth]
  dict incr chain_size $root
}
puts "chains: [dict size $chain_size]"

# PATHS THROUGH EACH CHAIN EXIT
# For every pin that a chain feeds, the worst hold path through it in each
# scene. The chain's delay on that path runs from the root's input to the
# exit, and each buffer's share from its own input to the next pin.
proc time_exits {scenes} {
  global exits chain_of input_of buffers
  set found [dict create]
  dict for {name loads} $exits {
    set root [lindex [dict get $chain_of $name] 0]
    set root_input [get_full_name [dict get $input_of $root]]
    foreach load $loads {
      set object [lindex $load 1]
      set exit [get_full_name $object]
      dict set found $exit {}
      foreach scene $scenes {
        set ends [find_timing_paths -through $object -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
          continue
        }
        set end [lindex $ends 0]
        set names {}
        set arrivals {}
        foreach point [get_property $end points] {
          lappend names [get_full_name [get_property $point pin]]
          lappend arrivals [get_property $point arrival]
        }
        set first [lsearch -exact $names $root_input]
        set last [lsearch -exact $names $exit]
        if {$first < 0 || $last < $first} {
          error "the hold path through $exit in $scene misses the input of its chain $root"
        }
        set shares [dict create]
        for {set i $first} {$i < $last} {incr i} {
          set pin [lindex $names $i]
          set inst [file dirname $pin]
          if {[dict exists $buffers $inst] && $pin eq [get_full_name [dict get $input_of $inst]]} {
            dict set shares $inst [expr {[lindex $arrivals $i+2] - [lindex $arrivals $i]}]
          }
        }
        set start [get_property $end startpoint]
        set endpoint [get_property $end endpoint]
        dict set found $exit $scene [dict create \
          slack [get_property $end slack] \
          delay [expr {[lindex $arrivals $last] - [lindex $arrivals $first]}] \
          shares $shares \
          start [get_full_name $start] start_pin $start start_kind [pin_kind $start] \
          start_clock [get_name [get_property $end startpoint_clock]] \
          end [get_full_name $endpoint] end_kind [pin_kind $endpoint] \
          end_clock [get_name [get_property $end endpoint_clock]] \
          end_clock_pin [get_property $end endpoint_clock_pin]]
      }
    }
  }
  return $found
}

set exit_paths [time_exits $scenes]
puts "exits: [dict size $exit_paths]"

# CLOCK LEAVES AND SKEW
# The leaf of a register or macro is the cell that drives its clock pin.
# Skew is the capture clock's arrival less the launch clock's, midway
# between early and late. Hold skew is late capture less early launch less
# the pessimism removed at the last pin that both clock paths share, as the
# hold check sees it.
proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return {}
}

proc leaf_of {clock_pin} {
  lassign [driver_of $clock_pin] kind driver
  if {$kind eq "pin"} {
    return [get_full_name [get_property $driver instance]]
  }
  if {$kind eq "port"} {
    return [get_full_name $driver]
  }
  return -
}

# Early and late rise arrival of a clock at a pin.
proc clock_arrival {pin clock scene} {
  global arrival_cache
  set key [list [get_full_name $pin] $clock $scene]
  if {![info exists arrival_cache($key)]} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    set arrival_cache($key) {}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set arrival_cache($key) [list $early $late]
    }
  }
  return $arrival_cache($key)
}

# Output pins of the clock network above a clock pin, nearest first. Each
# step goes up through the input that carries the clock in the scene's mode.
proc clock_ancestors {pin clock scene} {
  global ancestor_cache
  lassign [driver_of $pin] kind driver
  if {$kind ne "pin"} {
    return {}
  }
  set key [list [get_full_name $driver] $clock $scene]
  if {![info exists ancestor_cache($key)]} {
    set next {}
    foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
      if {$clock in [lmap found [get_property $input clocks] {get_name $found}]} {
        set next $input
        break
      }
    }
    set ancestor_cache($key) [list $driver]
    if {$next ne ""} {
      lappend ancestor_cache($key) {*}[clock_ancestors $next $clock $scene]
    }
  }
  return $ancestor_cache($key)
}

# {launch_leaf capture_leaf skew hold_skew}, or dashes where a clock has no arrival.
proc skew_of {launch_pin launch_clock capture_pin capture_clock scene} {
  set launch [clock_arrival $launch_pin $launch_clock $scene]
  set capture [clock_arrival $capture_pin $capture_clock $scene]
  set leaves [list [leaf_of $launch_pin] [leaf_of $capture_pin]]
  if {$launch eq "" || $capture eq ""} {
    return [concat $leaves - -]
  }
  set credit 0.0
  if {$launch_clock eq $capture_clock} {
    set_scene $scene
    set shared [lmap pin [clock_ancestors $capture_pin $capture_clock $scene] {get_full_name $pin}]
    foreach pin [clock_ancestors $launch_pin $launch_clock $scene] {
      if {[get_full_name $pin] in $shared} {
        lassign [clock_arrival $pin $launch_clock $scene] early late
        if {$early ne ""} {
          set credit [expr {$late - $early}]
        }
        break
      }
    }
  }
  lassign $launch launch_early launch_late
  lassign $capture capture_early capture_late
  set skew [expr {($capture_early + $capture_late - $launch_early - $launch_late) / 2}]
  set hold_skew [expr {$capture_late - $launch_early - $credit}]
  return [concat $leaves [format %.2f $skew] [format %.2f $hold_skew]]
}

proc value {number} {
  if {$number eq ""} {
    return -
  }
  return [format %.2f $number]
}

# BUFFER TABLE
# One line a buffer. The scene columns give, for each scene, the worst of
# the endpoints that the buffer feeds: the slack with the chain, the
# chain's delay on that path, the buffer's own share of it, and the slack
# less that delay. The binding endpoint and scene are those with the least
# slack once the delay is taken off. Scenes within 0.05 ps of it bind too,
# since a scan hop times alike in both modes.
set raw_path $report_dir/hold_causes_raw.txt
set raw [open $raw_path.part w]
puts $raw "# layout $::env(HOLD_DB), parasitics $::env(HOLD_SPEF), hold buffers [dict size $buffers]"
set columns {buffer cell chain depth chain_buffers start start_kind exits endpoint endpoint_kind
             path_start path_start_kind binding}
foreach scene $scenes {
  lappend columns slack_$scene chain_$scene own_$scene without_$scene
}
lappend columns launch_leaf capture_leaf skew hold_skew skew_scene
puts $raw [join $columns \t]

set untimed 0
foreach name [lsort -dictionary [dict keys $buffers]] {
  lassign [dict get $chain_of $name] root depth
  lassign [source_of [dict get $input_of $root]] start start_kind
  if {$start ne "-"} {
    set start [get_full_name $start]
  }
  set exit_names {}
  foreach below_name [below $name] {
    foreach load [dict get $exits $below_name] {
      lappend exit_names [get_full_name [lindex $load 1]]
    }
  }

  set worst [dict create]
  set binding {}
  foreach exit $exit_names {
    dict for {scene path} [dict get $exit_paths $exit] {
      set without [expr {[dict get $path slack] - [dict get $path delay]}]
      if {![dict exists $worst $scene] || $without < [lindex [dict get $worst $scene] 0]} {
        dict set worst $scene [list $without $exit]
      }
      if {$binding eq "" || $without < [lindex $binding 0]} {
        set binding [list $without $exit $scene]
      }
    }
  }

  set row [list $name [get_property [dict get $buffers $name] ref_name] $root $depth \
    [dict get $chain_size $root] $start $start_kind [llength $exit_names]]
  if {$binding eq ""} {
    incr untimed
    lappend row - - - - -
  } else {
    lassign $binding least exit scene
    set path [dict get $exit_paths $exit $scene]
    set bound {}
    foreach other $scenes {
      if {[dict exists $worst $other] && [lindex [dict get $worst $other] 0] < $least + 0.05} {
        lappend bound $other
      }
    }
    lappend row [dict get $path end] [dict get $path end_kind] [dict get $path start] [dict get $path start_kind] \
      [join $bound +]
  }
  foreach scene $scenes {
    if {![dict exists $worst $scene]} {
      lappend row - - - -
      continue
    }
    lassign [dict get $worst $scene] without exit
    set path [dict get $exit_paths $exit $scene]
    set own {}
    if {[dict exists $path shares $name]} {
      set own [dict get $path shares $name]
    }
    lappend row [value [dict get $path slack]] [value [dict get $path delay]] [value $own] [value $without]
  }

  # Clocks of the binding path, at the fast corner of its mode
  set clocks {- - - - -}
  if {$binding ne ""} {
    lassign $binding least exit scene
    set fast [lindex [split $scene _] 0]_fast
    if {[dict exists $exit_paths $exit $fast]} {
      set path [dict get $exit_paths $exit $fast]
      if {[dict get $path start_kind] in {register macro} && [dict get $path end_clock_pin] ne ""} {
        set launch_pin [clock_pin_of [get_property [dict get $path start_pin] instance]]
        set clocks [concat [skew_of $launch_pin [dict get $path start_clock] \
          [dict get $path end_clock_pin] [dict get $path end_clock] $fast] $fast]
      }
    }
  }
  lappend row {*}$clocks
  puts $raw [join $row \t]
}
close $raw
file rename -force $raw_path.part $raw_path
puts "buffer table in $raw_path, [dict size $buffers] buffers, $untimed without a timed path"

# SCAN HOPS
# Every register's SI pin, back to the register or port that feeds it, with
# the hold buffers between and the clocks at the fast corner of scan shift.
set hops_path $report_dir/hold_causes_hops.txt
set hops [open $hops_path.part w]
puts $hops "# layout $::env(HOLD_DB), scene shift_fast"
puts $hops [join {capture launch launch_kind hold_buffers launch_leaf capture_leaf skew hold_skew} \t]
set hop_count 0
foreach inst [get_cells -filter "is_sequential == 1" *] {
  set scan_in [get_pins -of_objects $inst -filter "name == SI"]
  if {$scan_in eq ""} {
    continue
  }
  lassign [source_of $scan_in] launch launch_kind count
  set clocks {- - - -}
  set capture_pin [clock_pin_of $inst]
  if {$launch_kind eq "register" && $capture_pin ne ""} {
    set launch_pin [clock_pin_of [get_property $launch instance]]
    set clocks [skew_of $launch_pin core_clk $capture_pin core_clk shift_fast]
  }
  if {$launch ne "-"} {
    set launch [get_full_name $launch]
  }
  puts $hops [join [list [get_full_name $scan_in] $launch $launch_kind $count {*}$clocks] \t]
  incr hop_count
}
close $hops
file rename -force $hops_path.part $hops_path
puts "scan hops in $hops_path: $hop_count"

# CHECK OF THE ESTIMATE
# The exits are timed on placement-estimated wires with the buffers, then
# again with every hold buffer taken out of the design in memory, so that
# the slack less the chain's delay can be held against a true removal on
# the same wire model. The estimate replaces the extracted parasitics from
# here on, and nothing is written back.
estimate_parasitics -placement
set fast_scenes {func_fast shift_fast}
set estimated [time_exits $fast_scenes]
remove_buffers [dict values $buffers]

# Buffers that the repair may not remove (held cells, port buffers) stay in,
# and the exits of their chains are left out of the check.
set held_roots [dict create]
set held 0
foreach cell [concat [get_cells -quiet hold*] [get_cells -quiet -filter "ref_name =~ HB*" *]] {
  set name [get_full_name $cell]
  if {![dict exists $chain_of $name]} {
    error "$name is no hold buffer of the table, yet stayed in after remove_buffers"
  }
  dict set held_roots [lindex [dict get $chain_of $name] 0] 1
  incr held
}
set exit_objects [dict create]
dict for {name loads} $exits {
  if {[dict exists $held_roots [lindex [dict get $chain_of $name] 0]]} {
    continue
  }
  foreach load $loads {
    dict set exit_objects [get_full_name [lindex $load 1]] [lindex $load 1]
  }
}
puts "estimate check: $held hold buffers stayed in, [dict size $held_roots] chains left out"
estimate_parasitics -placement

set check_path $report_dir/hold_causes_check.txt
set check [open $check_path.part w]
puts $check "# layout $::env(HOLD_DB), placement-estimated wires, [dict size $buffers] hold buffers removed,\
  $held stayed in, [dict size $held_roots] chains left out"
puts $check [join {exit scene slack chain estimate removed} \t]
dict for {exit object} $exit_objects {
  foreach scene $fast_scenes {
    if {![dict exists $estimated $exit $scene]} {
      continue
    }
    set path [dict get $estimated $exit $scene]
    set ends [find_timing_paths -through $object -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack]
    set removed {}
    if {[llength $ends]} {
      set removed [get_property [lindex $ends 0] slack]
    }
    puts $check [join [list $exit $scene [value [dict get $path slack]] [value [dict get $path delay]] \
      [value [expr {[dict get $path slack] - [dict get $path delay]}]] [value $removed]] \t]
  }
}
close $check
file rename -force $check_path.part $check_path
puts "check of the estimate in $check_path"
