# CLOCKS

# test_mode moves the cfg domain onto core_clk, so cfg_clk clocks nothing here.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their own delays take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]

# MODE

# Scan test: the cfg domain shifts on core_clk and each reset pin drives its domain directly.
set_case_analysis 1 [get_ports test_mode]

# BOUNDARY

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# SCAN PORTS

# scan_en is a timed input, not a constant, so its tree to every scan flop and clock gate must
# settle within one shift cycle. The tester and the chip top take 40% of the period each way.
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]

# FUNCTIONAL PORTS

set_input_delay {*}$core_outside -max 4000 [get_ports -filter "direction == input" {s_axis_* m_axis_* rpt_axis_* s_axil_*}]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" {s_axis_* m_axis_* rpt_axis_* s_axil_*}]
set_output_delay {*}$core_outside -max 4000 [get_ports -filter "direction == output" {s_axis_* m_axis_* rpt_axis_* s_axil_*}]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" {s_axis_* m_axis_* rpt_axis_* s_axil_*}]

# RESETS

# A zero input delay on each reset only lets the timer count its paths as clocked. The bound
# below replaces the clock's own requirement.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock core_clk [get_ports cfg_rst_n]

# The resets stay asynchronous in scan test. With the synchronizers bypassed each pin reaches
# every register of its domain, so the bound is one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]

# The tester holds the resets still around each shift edge, so no hold check applies.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
