# Release 1.3: the REVISION register, a metal-only ECO on the spare cells of release 1.2's
# routed database. The limits are release 1.0's, and so are the bumps, since the outline and
# the grid are frozen.
include = ["signoff/rems_frag.limits.toml", "signoff/rems_frag.power.toml"]
name = "rems_frag_eco2"
design = "eco/rems_frag_eco2.json"

# cfg_clk is core_clk divided by two at the chip top, with rising edges aligned at the pins
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/eco2/synth/rems_frag.v"
def = "build/eco2/layout/final.def"
gds = "build/eco2/layout/final.gds"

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
# The routed database of release 1.2 as its DEF. The fix is made in metal alone: the same
# cells in the same places, fill included, and no wire or via on M5 and above.
[frozen]
start = "build/spare/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.2's base masks are made, so release 1.3 may change M1 to M4 and the vias up to V3 only"

# ECO TARGETS
# Set before the first run of the stage, from the plan (Rems-FRAG specification, section
# Revision register).

# a metal fix: no cell is added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 48 nets in the plan: 10 next-state nets cut for a gate and their 10 new halves, 8 decode
# nets, 8 nets of the release that the decode taps, and 12 tie nets that lose a pin; 12 more
# for a gate that has to move to another cluster
[[goal]]
figure = "nets_rerouted"
max = 60

# POWER
# The workload runs twice, with the limit off and then under a limit above its report
# rate; the second pass, the block as it will run, gives the activity.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
