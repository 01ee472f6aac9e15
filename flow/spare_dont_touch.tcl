source flow/load.tcl
read_db $::env(SPARE_DB)

set source [open $::env(SPARE_PLAN)]
set plan [read $source]
close $source
regexp -line {^prefix\s+(\S+)} $plan -> prefix
set revision_pattern {}
regexp -line {^revision\s+(\S+)} $plan -> revision_pattern

set listing [open $layout_dir/reports/spare_dont_touch.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "${prefix}*" [$inst getName]]} {
    puts $listing "[$inst getName] [$inst isDoNotTouch]"
    incr count
  }
}

# REVISION CELLS AND HELD NETS
# A plan with revision cells also holds them, their nets and the spare tie
# nets, so those are listed too.
if {$revision_pattern ne {}} {
  set cells 0
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match $revision_pattern $name]} {
      puts $listing "$name [$inst isDoNotTouch]"
      incr cells
    } elseif {![regexp "^${prefix}c\\d+_tie_\\d+\$" $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] [[$iterm getNet] isDoNotTouch]
      }
    }
  }
  dict for {name held} $nets {
    puts $listing "net $name $held"
  }
  puts "$cells revision cells and [dict size $nets] tie and revision nets listed"
}
close $listing
puts "$count spare and tie cells listed"
