set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES

# The slow corner's cell libraries come first, since the first library sets the units (ps, fF).
# The SRAM views are in ns and go last.
read_liberty {*}$::env(CELL_LIBS)
read_liberty {*}$::env(MACRO_LIBS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef]
foreach macro {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE

# Scan flops replace plain ones after the floorplan, so only flops with a scan twin may be used
# (DFFHQNx1 to x3). Clock gates come only from the RTL wrapper, which ties their test enable to
# scan_en. The weakest drives (x1p, xp) are barred as in the kit's own flow.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# Registers keep their names and stored values, so equivalence and the RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN

read_rtl -top rems_frag {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the registers' mean clock arrival, not from the clock pins, so the
# estimate takes both clocks with no latency.
set_clock_latency 0 [all_clocks]

# Synthesis times paths 5% later than sign-off, to leave room for the scan muxes, wires and
# repair that come with the layout.
set_timing_derate -late 1.10 -cell_delay -net_delay

# A build of an ECO patch follows the choices of the released build (-like), so that the
# netlist update keeps the released logic wherever the patch leaves it alone.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne {}} {
    set like_options [list -like $::env(SYNTH_LIKE)]
}
synthesize -effort high -stages $out/stages {*}$like_options

# REPORTS

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_estimate > $out/estimate.rpt
report_checks -path_count 20 -group_path_count 5 > $out/paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
write_register_record $out/registers.tsv
report_choices > $out/choices.txt

write_netlist $out/rems_frag.v
