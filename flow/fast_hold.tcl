source flow/load.tcl
read_db $::env(HOLD_START_DB)

# SPARE REGISTERS
# The spare flops and clock gates have their leaves now, so they are held
# like the other spares, and no later repair sizes or moves them.
set prefix {}
set source [open $::env(SPARE_PLAN)]
foreach line [split [read $source] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $words 0] {
    prefix { set prefix [lindex $words 1] }
    clocked { set clocked_kinds [lrange $words 1 end] }
  }
}
close $source

set held 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {![string match "${prefix}*" $name]} {
    continue
  }
  set kind [lindex [split [string range $name [string length $prefix] end] _] 1]
  if {$kind in $clocked_kinds} {
    $inst setDoNotTouch 1
    incr held
  }
}
if {$held == 0} {
  error "no spare flop or clock gate found with the prefix $prefix"
}
puts "held $held spare flops and clock gates"

write_db $layout_dir/13_hold.odb
