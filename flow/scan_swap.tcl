source flow/load.tcl
read_db $layout_dir/5_taps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# FLOPS TO SCAN FLOPS
# Each flop takes the scan flop of the same drive and threshold voltage, and
# keeps its name for equivalence. Its scan input is looped back from its own
# output until the chains are stitched after global placement, so that no
# tie net of ten thousand loads pulls the placement together.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_pattern [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin_name [format $scan_flop_twin $drive $vt]
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan flop $twin_name for [$inst getName]"
  }
  # The scan flop has two more pins, so the cell is made anew under the same name.
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$inst findITerm QN] connect $output
  }
  [$inst findITerm SI] connect $output
  incr swapped
}
global_connect

set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![string match ICG* $name]} {
    lappend left "[$inst getName] ([$master getName])"
  }
}
puts "$swapped flops swapped to scan flops"
if {[llength $left] > 0} {
  puts [join $left \n]
  error "[llength $left] sequential cells have no scan twin"
}

write_db $layout_dir/6_scan_swap.odb
