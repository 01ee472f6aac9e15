kind = "block"
kit = "asap7"

# about 48,000 instances planned; held to twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
# 3% of 0.7 V at 1.25 times the workload's power; static drop scales with current, so 2.4% at the workload's power
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
# SRAM power at one access per port per cycle; the FIFO macros are written and read every cycle
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_64x256 = 6.0

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.778
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# in shift mode the cfg domain may shift on core_clk, and cfg_clk then clocks nothing
[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
optional = true

# PORTS

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "rpt_axis_*"
modes = ["func"]
input_ns = [0.0, 0.480]
output_ns = [0.0, 0.480]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]

# THROUGHPUT AND LATENCY

# most egress cycles of a 1,500-byte packet cut for a 1,280-byte MTU, in the sustained workload
[[goal]]
figure = "bench_frag_cycles"
max = 26

# first beat in to first beat out, without backpressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# OUTLINE

# bounding box of the L, fixed at RTL freeze: 52% starting utilization of the frozen netlist gives 186.03 um square with the notch cut out
[[goal]]
figure = "die_area_um2"
max = 34610
