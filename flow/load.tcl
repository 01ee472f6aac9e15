source flow/settings.tcl
set_thread_count $thread_count

set layout_dir $::env(LAYOUT_DIR)
foreach lib $slow_libs {
  read_liberty $lib
}
