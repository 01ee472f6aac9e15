# CLOCKS

create_clock -name core_clk -period 750 [get_ports core_clk]
create_clock -name cfg_clk -period 1500 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# The chip top must hold core_clk and cfg_clk within 20 ps of each other at the pins, at every
# corner. Paths between the two clocks carry that skew on top of the usual margins.
set_clock_uncertainty -setup 47 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 47 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 28 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 28 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]

# MODE

# Functional mode: cfg_clk clocks the cfg domain and both resets go through their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off, so the scan flops load their data inputs and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# BOUNDARY

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# INGRESS STREAM

set_input_delay {*}$core_outside -max 300 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core_outside -max 300 [get_ports -filter "direction == output" s_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" s_axis_*]

# EGRESS STREAM

set_input_delay {*}$core_outside -max 338 [get_ports -filter "direction == input" m_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" m_axis_*]
set_output_delay {*}$core_outside -max 338 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" m_axis_*]

# REPORT STREAM

set_input_delay {*}$core_outside -max 405 [get_ports -filter "direction == input" rpt_axis_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" rpt_axis_*]
set_output_delay {*}$core_outside -max 405 [get_ports -filter "direction == output" rpt_axis_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" rpt_axis_*]

# REGISTER ACCESS

set_input_delay {*}$cfg_outside -max 751 [get_ports -filter "direction == input" s_axil_*]
set_input_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == input" s_axil_*]
set_output_delay {*}$cfg_outside -max 751 [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$cfg_outside -min 0 [get_ports -filter "direction == output" s_axil_*]

# SCAN CHAIN ENDS

# The chain ends carry no data in this mode. They are timed at half a core period so that no
# port is left untimed once the chains are stitched.
set_input_delay {*}$core_outside -max 375 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 375 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# RESETS

# A zero input delay on each reset only lets the timer count its paths as clocked. The bound
# below replaces the clock's own requirement.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# Both resets are asynchronous at the pins and enter two-flop synchronizers. The wire from each
# pin to its first stage is held to one core_clk period, so a release is seen within a cycle.
set_max_delay 750 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# A release may come at any time, and the synchronizer resolves it, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
