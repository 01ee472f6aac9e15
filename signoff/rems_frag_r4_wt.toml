# Release 4.0's function checks with the write-through variant of the macros' read port. Only
# lock, design and bench are run from it; rems_frag_r4_fast signs the layout off.
include = ["signoff/rems_frag_lp.limits.toml", "signoff/rems_frag_lp.power.toml"]
name = "rems_frag_r4_wt"
design = "eco/rems_frag_r4_fast.json"

# cfg_clk is core_clk divided by two at the chip top, with rising edges aligned at the pins
related_clocks = [["cfg_clk", "core_clk"]]

[files]
synth = "build/r4/synth/rems_frag.v"
def = "build/r4/layout/final.def"
gds = "build/r4/layout/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/fast_func.sdc"]

# scan shift runs at 100 MHz in both grades
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# A write edge gives the new word, a same-row read and write of the register file gives an
# unknown word, and an edge with the macro or its read port disabled leaves the read data unknown.

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64_write_through.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64_write_through.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256_write_through.sv"]

# PORT DRIVE AND LOAD

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# scan chain ends in functional mode: no data, timed at half a core period
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.375]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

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
committed = "signoff/rems_frag_lp.power.toml"
built = "build/r4/layout/power_sources.toml"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# FROZEN
# Not judged here; the fast grade's configuration freezes release 3.1's routed DEF.
[frozen]
start = "build/rp/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "as in rems_frag_r4_fast"
