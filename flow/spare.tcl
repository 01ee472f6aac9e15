source flow/load.tcl
read_db $::env(SPARE_START_DB)
source flow/scenes.tcl
set ::clock_tree_built 1
read_constraints
set report_dir $layout_dir/reports
file mkdir $report_dir

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc is_filler {inst} {
  global filler_cells
  return [expr {[[$inst getMaster] getName] in $filler_cells}]
}

# START STATE
set start {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
puts "start: [dict size $start] cells without fill"

# PLAN
set kinds {}
set source [open $::env(SPARE_PLAN)]
foreach line [split [read $source] \n] {
  set words [regexp -inline -all {\S+} [lindex [split $line #] 0]]
  switch -- [lindex $words 0] {
    prefix { set prefix [lindex $words 1] }
    cell { lappend kinds [lrange $words 1 3] }
    tie { lassign [lrange $words 1 2] tie_master tie_loads }
  }
}
close $source

set clusters {}
set source [open $::env(SPARE_CLUSTERS)]
foreach line [split [string trim [read $source]] \n] {
  lassign $line name x y origin
  lappend clusters [list $name $x $y $origin]
}
close $source
puts "[llength $clusters] clusters of [llength $kinds] kinds, inputs tied by $tie_master with $tie_loads loads at most"

proc master {name} {
  global db
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the loaded libraries"
  }
  return $master
}

# SPARES AND THEIR TIES
# Every cell of a cluster starts at the cluster's centre; the legalizer
# below gives each the nearest free sites. Inputs are tied low, each tie
# cell taking the next loads up to the design's own tie fanout.
global_route -start_incremental
remove_fillers

set spares {}
set tie_nets {}
foreach cluster $clusters {
  lassign $cluster name x y origin
  set location [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  set inputs {}
  foreach kind $kinds {
    lassign $kind kind cell count
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master $cell] "${prefix}${name}_${kind}_$index"]
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      lappend spares $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend inputs $iterm
        }
      }
    }
  }

  set tie_count [expr {([llength $inputs] + $tie_loads - 1) / $tie_loads}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie_name "${prefix}${name}_tie_$index"
    set tie [odb::dbInst_create $block [master $tie_master] $tie_name]
    $tie setLocation {*}$location
    $tie setPlacementStatus PLACED
    lappend spares $tie
    set net [odb::dbNet_create $block ${tie_name}_low]
    lappend tie_nets $net
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs [expr {$index * $tie_loads}] [expr {($index + 1) * $tie_loads - 1}]] {
      $iterm connect $net
    }
  }
  puts [format "cluster %s at %.2f %.2f (%s): %d inputs on %d tie cells" $name $x $y $origin [llength $inputs] $tie_count]
}
global_connect
puts "[llength $spares] spare and tie cells, [llength $tie_nets] tie nets"

# LEGAL PLACES
# Every start cell is held where it is, so the legalizer moves spares only.
set status {}
dict for {name state} $start {
  set inst [$block findInst $name]
  dict set status $name [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name state} $start {
  [$block findInst $name] setPlacementStatus [dict get $status $name]
}
check_placement -verbose

set moved {}
dict for {name state} $start {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne [lindex $state 1] || [$inst getOrient] ne [lindex $state 2]} {
    lappend moved $name
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] start cells moved in legalization, first [lindex $moved 0]"
}

# Spread of each cluster once legal: the largest distance of a cell from
# its cluster's centre.
set spread 0.0
foreach cluster $clusters {
  lassign $cluster name x y
  foreach inst [$block getInsts] {
    if {[string match "${prefix}${name}_*" [$inst getName]]} {
      lassign [$inst getLocation] ix iy
      set distance [expr {abs($ix / double($units) - $x) + abs($iy / double($units) - $y)}]
      set spread [expr {max($spread, $distance)}]
    }
  }
}
puts [format "largest distance of a spare from its cluster centre: %.2f um" $spread]
foreach inst $spares {
  $inst setPlacementStatus FIRM
}

# ROUTE
# Only the tie nets are new. The detailed router takes them and any start
# wire that a spare's pins or blockages now meet. Both keep to M4 and below,
# so that a later fix that cuts a spare from its tie changes no mask above
# M4.
set_routing_layers -signal M2-M4 -clock $clock_layers
global_route -end_incremental -congestion_report_file $report_dir/spare_congestion.rpt
set_thread_count $route_thread_count
detailed_route -output_drc $report_dir/spare_route.rpt -verbose 1
filler_placement $filler_cells
global_connect
check_placement -verbose

set marker_file $report_dir/spare_drc.rpt
drt::check_drc -output_file $marker_file
set markers [regexp -all -line {^violation type:} [read [open $marker_file]]]
if {$markers > 0} {
  error "$markers rule violations after the spare stage, listed in $marker_file"
}

estimate_parasitics -global_routing
report_scenes "after the spare cells"

# HOLDING THE SPARES
# Set last, since a cell under dont_touch takes no new connection: a later
# fix clears it on the spares that it uses.
foreach inst $spares {
  $inst setDoNotTouch 1
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# RECORD
set record [open $report_dir/spare_cells.txt w]
set removed 0
set changed 0
dict for {name state} $start {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr removed
  } elseif {[[$inst getMaster] getName] ne [lindex $state 0] || [$inst getLocation] ne [lindex $state 1]} {
    incr changed
  }
}
foreach inst [$block getInsts] {
  if {![is_filler $inst] && ![dict exists $start [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $record [format "added %s %s %.3f %.3f" [[$inst getMaster] getName] [$inst getName] \
      [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
close $record
if {$removed > 0 || $changed > 0} {
  error "$removed start cells removed and $changed changed in kind or place"
}

write_db $layout_dir/spare.odb
