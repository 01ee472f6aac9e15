source flow/load.tcl
read_db $::env(HOLD_START_DB)
set block [ord::get_db_block]

# PLAN
set source [open $::env(SPARE_PLAN)]
set plan [read $source]
close $source
regexp -line {^prefix\s+(\S+)} $plan -> prefix
set revision_pattern {}
regexp -line {^revision\s+(\S+)} $plan -> revision_pattern

set used {}
set source [open $::env(SPARE_USED)]
foreach line [split [read $source] \n] {
  if {[lindex $line 0] eq "used"} {
    lappend used [lindex $line 1]
  }
}
close $source

# HELD CELLS AND NETS
# A layout read from DEF carries no dont_touch, so every spare left, every
# tie and revision cell and their output nets are held again, as in the
# release's own database. The spares in use stay free.
set cells 0
set nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set spare [string match "${prefix}*" $name]
  set revision [expr {$revision_pattern ne {} && [string match $revision_pattern $name]}]
  if {!$spare && !$revision} {
    continue
  }
  if {$spare && [lsearch -exact $used $name] >= 0} {
    $inst setDoNotTouch 0
    continue
  }
  $inst setDoNotTouch 1
  incr cells
  if {$revision || [regexp "^${prefix}c\\d+_tie_\\d+\$" $name]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
        incr nets
      }
    }
  }
}
if {$cells == 0} {
  error "no spare or revision cell found with the prefix $prefix"
}
puts "held $cells cells and $nets tie and revision nets; [llength $used] spares in use stay free"

write_db $layout_dir/held.odb
