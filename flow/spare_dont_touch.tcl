source flow/load.tcl
read_db $::env(SPARE_DB)

set source [open $::env(SPARE_PLAN)]
regexp -line {^prefix\s+(\S+)} [read $source] -> prefix
close $source

set listing [open $layout_dir/reports/spare_dont_touch.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    puts $listing "[$inst getName] [$inst isDoNotTouch]"
    incr count
  }
}
close $listing
puts "$count spare and tie cells listed"
