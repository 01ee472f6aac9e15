# Dry run of a later metal spin, not released: release 1.3's layout with MINOR moved from 3
# to 4 by its select wires alone. Only the frozen check and the goals are run on it.
include = ["signoff/rems_frag.limits.toml", "signoff/rems_frag.power.toml"]
name = "rems_frag_eco2_dry"
design = "eco/rems_frag_eco2.json"

# cfg_clk is core_clk divided by two at the chip top, with rising edges aligned at the pins
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/eco2/synth/rems_frag.v"
def = "build/eco2_dry/layout/final.def"
gds = "build/eco2_dry/layout/final.gds"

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
[frozen]
start = "build/eco2/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "a later spin of release 1.3 may change M1 to M4 and the vias up to V3 only"

# The dry run is judged by the frozen check alone, since the goals of the limits need a whole
# run. Its figures (cells added, removed, moved and resized, nets rerouted) are printed by
# make eco2-dry-run: MINOR 3 to 4 moves the select pins of bits 0, 1 and 2, so it should
# reroute the hit net and three tie nets and touch no cell.

# POWER
# The workload runs twice, with the limit off and then under a limit above its report
# rate; the second pass, the block as it will run, gives the activity.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
