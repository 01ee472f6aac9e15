source flow/settings.tcl
set_thread_count $::env(VIEW_THREADS)

# ONE CORNER
# Each model is written in a session of its own. With several corners
# loaded, every model would get the slow corner's clock-to-output times.
set corner $::env(VIEW_CORNER)
set corner_tag _[string toupper $corner]_
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ $corner_tag] $lib]
}
read_db $::env(VIEWS_DB)

set views_dir $::env(VIEWS_DIR)
read_spef $views_dir/rems_frag_$corner.spef

# CONSTRAINTS
# The functional constraints as written for the hand-off, less the driving
# cells. The model would otherwise count the clock port's driver into every
# arc, and the chip brings its own drivers.
set sdc_text [read [set stream [open $views_dir/rems_frag_func.sdc]]]
close $stream
set model_lines [lsearch -all -inline -not -regexp [split $sdc_text \n] {^set_driving_cell }]

# MODE PORTS
# Where MODEL_MODES names a file, the case analysis that it lists is taken
# out and the arcs that the constant would have blocked are disabled in its
# place, with no path timed from the port. The mode nets then keep their
# transitions, which the flat block's timing merges into the slew of every
# gate they enter, clock gates and muxes included; under the case analysis
# the router's timing leaves them none.
if {[info exists ::env(MODEL_MODES)] && $::env(MODEL_MODES) ne {}} {
  source $::env(MODEL_MODES)
  foreach port [dict keys $model_mode_arcs] {
    set pattern "^set_case_analysis \[01\] \\\[get_ports \{$port\}\\\]\$"
    set found [lsearch -all -regexp $model_lines $pattern]
    if {[llength $found] != 1} {
      error "MODEL_MODES: [llength $found] case analysis lines for $port in the constraints, one expected"
    }
    set model_lines [lreplace $model_lines [lindex $found 0] [lindex $found 0]]
    foreach arc [dict get $model_mode_arcs $port] {
      lassign $arc cell from to
      if {[get_cells -quiet $cell] eq {}} {
        error "MODEL_MODES: no cell $cell"
      }
      lappend model_lines "set_disable_timing -from $from -to $to \[get_cells {$cell}\]"
    }
    lappend model_lines "set_false_path -from \[get_ports {$port}\]"
    puts "model: case analysis on $port replaced by [llength [dict get $model_mode_arcs $port]] disabled arcs"
  }
}
# MODEL_OUT writes the model elsewhere, for the self-test.
set model_file $views_dir/rems_frag_$corner.lib
set model_sdc $views_dir/work/model_$corner.sdc
if {[info exists ::env(MODEL_OUT)] && $::env(MODEL_OUT) ne {}} {
  set model_file $::env(MODEL_OUT)
  set model_sdc [file rootname $model_file].sdc
}
set stream [open $model_sdc w]
puts $stream [join $model_lines \n]
close $stream
read_sdc $model_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
# The setup and hold arcs keep the derates of the constraints. The
# clock-to-output arcs and the clock tree delays come out without them, so
# the chip's own derate on cell delays must cover those.
write_timing_model -library_name rems_frag_$corner -cell_name rems_frag $model_file
