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
set model_sdc $views_dir/work/model_$corner.sdc
set stream [open $model_sdc w]
puts $stream [join [lsearch -all -inline -not -regexp [split $sdc_text \n] {^set_driving_cell }] \n]
close $stream
read_sdc $model_sdc

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# MODEL
# The setup and hold arcs keep the derates of the constraints. The
# clock-to-output arcs and the clock tree delays come out without them, so
# the chip's own derate on cell delays must cover those.
write_timing_model -library_name rems_frag_$corner -cell_name rems_frag $views_dir/rems_frag_$corner.lib
