source flow/load.tcl
read_db $::env(NAMES_DB)

# PLAIN NAMES FOR THE HAND-OFF
# Synthesis joins the levels of the hierarchy with a dot, but the cells of a
# wrapper that it keeps whole, such as the revision bits, take a slash from
# the level that the router flattens last. A slash inside a name reads as the
# divider to the SAIF reader and to others, so the hand-off names take a dot
# there too. Only names change: every cell, pin, wire and shape stays.
set block [ord::get_db_block]
set renamed {}
foreach kind {Insts Nets} {
  set count 0
  foreach object [$block get$kind] {
    set name [$object getName]
    if {[string first / $name] < 0} {
      continue
    }
    set plain [string map {/ .} $name]
    set taken [expr {$kind eq "Insts" ? [$block findInst $plain] : [$block findNet $plain]}]
    if {$taken ne "NULL"} {
      error "names: $name would take the name of another [string tolower [string range $kind 0 end-1]], $plain"
    }
    if {![$object rename $plain]} {
      error "names: $name could not be renamed"
    }
    incr count
  }
  dict set renamed $kind $count
}
puts "names: [dict get $renamed Insts] instances and [dict get $renamed Nets] nets renamed, a slash in each name made a dot"
set expected [expr {[info exists ::env(NAMES_EXPECTED)] ? $::env(NAMES_EXPECTED) : {}}]
if {$expected ne {} && [dict get $renamed Insts] != $expected} {
  error "names: [dict get $renamed Insts] instances renamed, $expected expected"
}

set prefix $::env(NAMES_OUT)
write_db $prefix.odb
write_def $prefix.def
write_verilog -remove_cells $filler_cells $prefix.v
