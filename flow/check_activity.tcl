source flow/settings.tcl

# HAND-OFF NETLIST
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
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

# ACTIVITY OF THE SIGN-OFF RUN
# Transitions per second and share of time high for each pin, as the
# sign-off's power analysis was given them.
set source_file $::env(CHECK_SOURCE)
set source {}
set stream [open $source_file]
while {[gets $stream line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate high]} {
    dict set source [subst -nocommands -novariables $name] [list $rate $high]
  }
}
close $stream

# SAIF
set saif $::env(CHECK_SAIF)
set stream [open $saif]
set header [read $stream 1000]
close $stream
if {![regexp {\(TIMESCALE 1 ps\)\s*\(DURATION (\d+)\)} $header -> duration_ps]} {
  puts "FAIL $saif gives no duration in ps"
  exit 1
}
set duration_s [expr {$duration_ps * 1e-12}]
with_output_to_variable messages [list read_saif -scope rems_frag $saif]
puts $messages
if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
  set annotated 0
}

# PIN BY PIN
# The SAIF keeps whole transitions over the run, so a rate may move by half
# a transition over the run's length, and the property gives the share of
# time high to three places. With the kit's SRAM views, OpenSTA takes the
# activity behind each SRAM read port from the macro and not from the SAIF,
# so those pins are counted apart.
set rate_tolerance [expr {0.5 / $duration_s}]
set high_tolerance 6e-4
set matched 0
set found 0
set elsewhere 0
set differing {}
foreach object [concat [get_pins -hierarchical *] [get_ports *]] {
  set name [string map {\\ {} / .} [get_full_name $object]]
  if {![dict exists $source $name]} {
    continue
  }
  incr found
  lassign [dict get $source $name] rate high
  lassign [get_property $object activity] density duty origin
  if {$origin ne "saif"} {
    incr elsewhere
  } elseif {abs($density - $rate) > $rate_tolerance + 1e-5 * $rate || abs($duty - $high) > $high_tolerance} {
    lappend differing "$name: $density and $duty from the SAIF, $rate and $high in the sign-off run"
  } else {
    incr matched
  }
}
puts "activity: [dict size $source] pins and ports in $source_file, $annotated annotated from $saif,\
  $matched of them equal, $elsewhere behind SRAM outputs"

# VERDICT
set failures {}
if {$annotated != [dict size $source]} {
  lappend failures "$saif annotates $annotated pins, the sign-off run gives [dict size $source]"
}
if {$found != [dict size $source]} {
  lappend failures "[expr {[dict size $source] - $found}] pins of the sign-off run are not in the netlist"
}
if {[llength $differing] > 0} {
  lappend failures "[llength $differing] pins differ, first [lindex $differing 0]"
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "ACTIVITY PASS: $saif gives every pin the sign-off run's activity"
