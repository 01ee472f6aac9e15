kind = "block"
kit = "asap7"

# The fast grade at lower power: release 1.3's function at a core clock of 1.333 GHz, in the
# same L outline, with the same pins and supply bumps, on a new base whose power at the
# workload is a tenth below release 2.0's. Every bar of the fast grade stands unchanged.

# about 48,000 instances planned; held to twice that, since synthesis settings alone move the count by half
cells = 96000

[limits]
# 3% of 0.7 V at 1.25 times the workload's power; static drop scales with current, so 2.4% at the workload's power
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry power only
top_layer = "M7"

[power]
# SRAM power at one access per port per cycle, scaled from the 1.125 GHz grade by 889/750 and rounded up
macro_mw.fakeregfile_64x64 = 4.75
macro_mw.fakeram_256x64 = 3.56
macro_mw.fakeram7_64x256 = 7.12

# CLOCKS
# core_clk 1.333 GHz; cfg_clk is core_clk divided by two at the top, as in the 1.125 GHz grade.
# Setup and hold uncertainty stay 27 ps and 8 ps: jitter and margin do not shrink with the period.

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.750
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.500
uncertainty_ns = [0.008, 0.027]

# scan shift stays at 100 MHz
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
# The neighbours run on the same faster clock, so each budget keeps its share of the period
# at 1.125 GHz, rounded up: ingress 355/889, egress 400/889, report stream 480/889 of the
# core period, AXI4-Lite 890/1778 of the cfg period.

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.338]
output_ns = [0.0, 0.338]

[[timing.port]]
name = "rpt_axis_*"
modes = ["func"]
input_ns = [0.0, 0.405]
output_ns = [0.0, 0.405]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.751]
output_ns = [0.0, 0.751]

# THROUGHPUT AND LATENCY, in cycles as for the 1.125 GHz grade

# most egress cycles of a 1,500-byte packet cut for a 1,280-byte MTU, in the sustained workload
[[goal]]
figure = "bench_frag_cycles"
max = 26

# first beat in to first beat out, without backpressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# OUTLINE
# the same slot in the chip: the bounding box of the L locked at the 1.125 GHz grade's RTL freeze
[[goal]]
figure = "die_area_um2"
max = 34610

# POWER
# Release 2.0 reads 175.5 mW at the workload (run so10), the SRAM estimates above included;
# the new base takes a tenth off that.
[[goal]]
figure = "power_mw"
max = 158
