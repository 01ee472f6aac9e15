# Two netlists of one layout, compared register by register: the first is the
# reference, the second a copy whose names alone may differ.
lassign $argv golden candidate work

set top rems_frag
set libs [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]

# The checker refuses paths through a link and inputs in its own folder.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in
file copy $golden $work/in/golden.v
file copy $candidate $work/in/candidate.v

# Taps, fill and decap have no function and no Liberty view.
set physical {}
foreach netlist [list $golden $candidate] {
  set stream [open $netlist]
  set physical [lsort -unique [concat $physical \
    [regexp -all -inline {\m(?:TAPCELL|FILLER|DECAP)\w*?_ASAP7_75t_[A-Z]+\M} [read $stream]]]]
  close $stream
}

set job [open $work/job.yaml w]
puts $job "input_paths: \['in/golden.v', 'in/candidate.v'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "registers: paired"
puts $job "mode: strict"
puts $job "clock: \['core_clk', 'cfg_clk'\]"
puts $job "control_rule: off"
if {[llength $physical]} {
  puts $job "ignored_cells: \[[join [lmap cell $physical { string cat ' $cell ' }] {, }]\]"
}
puts $job "threads: $::env(EQUIV_THREADS)"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# Only exit 0 is a proof.
cd $work
if {[catch {exec $::env(EQ) --config job.yaml >@stdout 2>@stderr} message]} {
  puts stderr "equivalence: no proof that $candidate equals $golden: $message"
  exit 1
}
puts "equivalence: $candidate equals $golden register by register"
