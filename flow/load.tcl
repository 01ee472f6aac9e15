source flow/settings.tcl
set_thread_count $thread_count

set layout_dir $::env(LAYOUT_DIR)

# The router's own options, by stage, come from its hook file in tools/.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne {}} {
  source $::env(LAYOUT_HOOKS)
}

foreach lib $slow_libs {
  read_liberty $lib
}
