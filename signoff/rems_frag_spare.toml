# Release 1.2: spare cells, an ECO on the routed database of release 1.1 with no change of
# function. The limits are release 1.0's, and so are the bumps, since the outline is frozen.
include = ["signoff/rems_frag.limits.toml", "signoff/rems_frag.power.toml"]
name = "rems_frag_spare"
design = "eco/rems_frag_eco1.json"

# cfg_clk is core_clk divided by two at the chip top, with rising edges aligned at the pins
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/eco1/synth/rems_frag.v"
def = "build/spare/layout/final.def"
gds = "build/spare/layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

# PORT DRIVE AND LOAD

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan chain ends in functional mode: no data, timed at half a core period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# scan shift: every port on core_clk, 40% of the 10 ns period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# RESETS

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan test bypasses the synchronizers, and the tester holds both reset pins still while the chains shift"

# STRUCTURE

[[allow]]
what = "constant_output"
names = ["rpt_axis_tkeep", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every report is 20 full beats, and the register slave answers only OKAY or SLVERR"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "the register slave treats every protection type alike"

# GENERATED FILES

[[rebuilt]]
committed = "signoff/rems_frag.power.toml"
built = "build/layout/power_sources.toml"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# ECO START
# The routed database of release 1.1 as its DEF. The spares join no net of the start, so
# ports, pins, their order, the outline and every start cell's place stay whole, and so do
# the start's logic and clock tree but for the spare registers and clock gates, whose
# clock pins are tied low.
[frozen]
start = "build/eco1/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
reason = "spare flops count as new registers in the logic and as new sinks of the clock tree, and spare clock gates as new gates of the tree, though a tie holds each clock pin low and no output is connected"
except = [
  # spare flops: new registers and new clock sinks
  "spare_c*_flop_*",
  # spare clock gates: new gates of the clock tree
  "spare_c*_gate_*",
]

# ECO TARGETS
# Set before the first sign-off run of the stage, from the plan (Rems-FRAG specification,
# section Spare cells).

# 27 clusters of 19 spare cells, and 6 tie cells a cluster for their 44 inputs
[[goal]]
figure = "cells_added"
max = 675

# the stage adds cells and changes none of the start
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 162 tie nets, and at most one start net displaced for every two spare cells
[[goal]]
figure = "nets_rerouted"
max = 420

# POWER
# The workload runs twice, with the limit off and then under a limit above its report
# rate; the second pass, the block as it will run, gives the activity.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
