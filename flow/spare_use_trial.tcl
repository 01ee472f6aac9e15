source flow/load.tcl
read_db $::env(SPARE_DB)
source flow/scenes.tcl
set block [ord::get_db_block]

set source [open $::env(SPARE_PLAN)]
regexp -line {^prefix\s+(\S+)} [read $source] -> prefix
close $source
set source [open $::env(SPARE_CLUSTERS)]
regexp -line {^(c\d+) \S+ \S+ register_read$} [read $source] -> cluster
close $source

# A FIX IN THE REGISTER BLOCK
# The trial takes the AO21 of the read path's cluster off its tie and feeds
# it the cluster's constant 1, as a metal-only fix would, in memory only.
set gate [$block findInst ${prefix}${cluster}_ao21_0]
set input [$gate findITerm A1]
set tie_net [$input getNet]
set high [$block findInst ${prefix}${cluster}_const_high_0]
puts "trial on $cluster: [$gate getName]/A1 on [$tie_net getName], constant from [$high getName]"

# dont_touch must refuse the change first.
if {![catch {$input disconnect} message]} {
  error "SPARE USE FAIL: [$gate getName]/A1 left its dont_touch tie net"
}
puts "refused while dont_touch: $message"

global_route -start_incremental
foreach object [list $gate $high [lindex [$tie_net getITerms] 0] $tie_net] {
  if {[string match *dbITerm* $object]} {
    continue
  }
  $object setDoNotTouch 0
}
foreach iterm [$tie_net getITerms] {
  if {[$iterm isOutputSignal]} {
    [$iterm getInst] setDoNotTouch 0
  }
}
$input disconnect
set constant [odb::dbNet_create $block ${prefix}${cluster}_trial_high]
[$high findITerm H] connect $constant
$input connect $constant
if {[$tie_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$tie_net getWire]
}

# Only the two nets are routed, on M4 and below.
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -end_incremental
detailed_route -verbose 0
set marker_file $layout_dir/reports/spare_use_trial_drc.rpt
drt::check_drc -output_file $marker_file
set markers [regexp -all -line {^violation type:} [read [open $marker_file]]]

# The layers of the two nets, read back from a DEF of the trial.
write_def $layout_dir/trial.def
set source [open $layout_dir/trial.def]
set text [read $source]
close $source
set layers {}
foreach net [list $constant $tie_net] {
  if {![regexp "\n    - [$net getName] (\[^;\]*);" $text -> statement]} {
    error "SPARE USE FAIL: [$net getName] is not in the trial's DEF"
  }
  if {![regexp {ROUTED} $statement]} {
    error "SPARE USE FAIL: [$net getName] is not routed"
  }
  foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\w+)} $statement] {
    dict set layers $layer 1
  }
}
puts "wires of the two nets on [lsort [dict keys $layers]], $markers rule violations"
if {$markers > 0 || [llength [lsearch -all -regexp [dict keys $layers] {^M[5-9]}]] > 0} {
  error "SPARE USE FAIL: the rewired nets need a layer above M4 or break a rule"
}
puts "SPARE USE PASS: [$gate getName] rewired to a constant 1 once dont_touch was cleared, routed on M4 and below"
