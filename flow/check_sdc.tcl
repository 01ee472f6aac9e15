source flow/settings.tcl

# HAND-OFF NETLIST
foreach lib $slow_libs {
  read_liberty $lib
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

# CONSTRAINTS
# The reader only warns where a port, pin, cell or clock matches nothing, so
# every message that it gives counts as a failure.
set sdc $::env(CHECK_SDC)
set result [with_output_to_variable messages [list read_sdc $sdc]]
set failures [lsearch -all -inline -regexp [split $messages \n] {\[(WARNING|ERROR)}]
if {$result ne {}} {
  lappend failures $result
}
foreach failure $failures {
  puts "FAIL $sdc: $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "SDC PASS: $sdc reads back with every object matched, [llength [all_clocks]] clocks"
