lassign $argv netlist stages work

set top rems_frag
set libs [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
set threads $::env(EQUIV_THREADS)

# The checker refuses paths through a link and inputs in its own folder, so it runs in the
# real folder with its inputs one level below.
set work [file normalize $work]
file delete -force $work
file mkdir $work/in

set source [open $netlist]
set text [read $source]
close $source

# SCAN

# A netlist from the layout holds scan flops and stitched chains. The chains are compared in
# functional mode only (scan_en held low), and scan_out, which the RTL ties low, is left out.
set scanned [regexp {\mSDFH[A-Za-z0-9]*_ASAP7_75t_} $text]
set reference_options {}
if {$scanned} {
    lappend reference_options --remove-port scan_out
    regsub {(module\s+\w+\s*\([^;]*?)\s*,\s*scan_out\M} $text {\1} text
    regsub {(module\s+\w+\s*\()\s*scan_out\s*,} $text {\1} text
    regsub {\moutput\s+(\[\d+:\d+\]\s*)?scan_out\s*;} $text {wire \1scan_out;} text
}

set target [open $work/in/net.v w]
puts -nonewline $target $text
close $target

# Taps, fill and decap have no function and no Liberty view.
set physical [lsort -unique [regexp -all -inline {\m(?:TAPCELL|FILLER|DECAP)\w*?_ASAP7_75t_[A-Z]+\M} $text]]

file copy $stages $work/in/stages

# REFERENCE

set library_options {}
foreach lib $libs {
    lappend library_options --lib $lib
}
exec $::env(SYN) ref --top $top {*}$library_options {*}$reference_options --threads $threads \
    -o $work/in/ref.v --findings $work/in/ref.findings {*}$::env(RTL) >@stdout 2>@stderr

# An x that the RTL writes or leaves undriven may take any value in the netlist. Without one,
# the stricter reading holds.
set golden_x free
set findings [open $work/in/ref.findings]
foreach line [split [read $findings] \n] {
    if {[lindex [split $line] 0] in {x undriven full_case parallel_case}} {
        set golden_x dont_care
    }
}
close $findings

# JOB

set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['core_clk', 'cfg_clk'\]"
# Two clocks: glitches and crossings between them are left to the crossing check.
puts $job "control_rule: off"
if {$scanned} {
    puts $job "constants: {scan_en: 0}"
}
if {[llength $physical]} {
    puts $job "ignored_cells: \[[join [lmap cell $physical { string cat ' $cell ' }] {, }]\]"
}
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: $::env(EQUIV_WALL_S)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'equiv.log'"
close $job

# Only exit 0 is a proof. 1 is a difference, 2 no answer, and the rest a refused job.
cd $work
if {[catch {exec $::env(EQ) --config job.yaml >@stdout 2>@stderr} message options]} {
    puts stderr "equivalence: no proof for $netlist: $message"
    exit 1
}
puts "equivalence: $netlist matches the RTL"
