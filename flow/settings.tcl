# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8
set site_name asap7sc7p5t

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_names {fakeregfile_64x64 fakeram_256x64 fakeram7_64x256}

# Slow corner only; the macros have a typical view alone, so they come last.
set slow_libs {}
foreach vt {R L SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib
                 SIMPLE_${vt}VT_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $group]
  }
}
foreach macro $macro_names {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}

# From the clock tree on, hold is timed at the fast corner too. The macros'
# typical views serve both corners.
set fast_libs [lmap lib $slow_libs {string map {_SS_ _FF_} $lib}]

# Cells that no placement step may add. SLVT stays at what synthesis chose,
# because the block's SLVT share is capped.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* SDF* ICG* *_SL}

# M8 and M9 have no resistance in the platform's RC file.
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# FLOORPLAN
set start_utilization 0.52
set utilization_band {0.50 0.58}        ;# placed, with the buffers that placement adds
set notch_width_share 0.40               ;# of the die's width, northeast
set notch_height_share 0.45              ;# of the die's height
set core_margin 2.16                     ;# die edge to core; over the M8 and M9 strap width, so no strap crosses the edge

# Die width and height in um, frozen with the RTL. Empty before the freeze,
# when the box follows the netlist's area at the start utilization.
set fixed_die_size {186.03 186.03}

# MACROS
set macro_row_halo {1.08 0.54}            ;# rows kept off each macro, x and y
set west_strip_width 14.04               ;# ingress register and lane decode
set east_strip_width 14.04               ;# egress skid buffer, least room
# Pin channel of each mirrored pair, by macro. The report macros bring 519
# signal pins each, so theirs is the widest; the table's is held to what the
# southern leg leaves beside the FIFO and the egress strip.
set pin_channel_width {fakeregfile_64x64 13.50 fakeram_256x64 10.26 fakeram7_64x256 18.36}
set fifo_row_gap 8.10                    ;# between the two FIFO rows
# Macros that stand back to back keep this gap. Snapped to the site grid
# alone, their obstructions came 0.01 um apart, under the metal spacing.
set macro_back_gap 0.1
set row_min_width 2.16                   ;# slivers beside macros are dropped

# PINS
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_clearance 2.0
set clock_pin_share 0.5                  ;# along the north edge of the western leg
set clock_pins {core_clk cfg_clk}
set clock_pin_pitch 0.48                 ;# ten M5 tracks

# POWER GRID
set rail_width 0.018
set m5_strap {0.12 2.7 0.300}            ;# width, pitch, offset; every cell rail gets a via up within 2.7 um
set m6_strap {0.544 2.7 0.513}
set m7_strap {0.544 2.7 2.0}             ;# one M7 strap for each M6 strap on its way to M8
set bump_pitch 50.0                      ;# per rail
set bump_size 16.0
set bump_layer M9
set bump_points_per_strap 3              ;# sign-off feed points along each strap under a bump
set vdd_bump_offset 25.0                 ;# VDD bumps at 25 + 50i, VSS 25 um further

# M8 and M9 straps on sixteen slots a bump pitch, slot 0 under a VSS bump
# and slot 8 under a VDD bump, P for VDD and G for VSS. The width is the
# deck's largest on both layers, and neighbours stand 1.125 um apart.
set mesh_width 2.0
set mesh_pattern        {G G P G P G P G P G P G P G P G}
set mesh_corner_pattern {G G G G G G P G P G P G G P G G}   ;# slot 13 stays VDD over the FIFO pairs
set mesh_corner_size {60.0 60.0}         ;# south-west box, from the die's corner, holding the nearest VSS bump
set mesh_split_gap 2.0                   ;# where a strap changes rail at the box edge
set mesh_m8_pattern {}                   ;# M8 as M9
set mesh_m8_corner_pattern {}

set fifo_macro fakeregfile_64x64
set fifo_m5_strap {0.408 1.08 0.54}      ;# width, pitch, offset over the FIFO macros
set macro_m5_strap {0.12 1.08 0.54}      ;# over the other macros
set macro_grid_halo {1.0 0.5 1.0 0.5}  ;# left, bottom, right, top; within the rows' halo
set cut_pitch_m6_m7 0.078
set m7_thin_north 0                      ;# M7 at one density over the whole core
set cut_pitch_m8_m9 0.114

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set tap_limit 30.0                       ;# farthest a cell may sit from a tap in its row

# SCAN
set scan_chain_count 16
set scan_enable_port scan_en
set test_mode_port test_mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_clocks {core_clk cfg_clk}
set scan_async_ports {core_rst_n cfg_rst_n}   ;# their first flops are synchronizer stages
set scan_flop_pattern {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$}
set scan_flop_twin {SDFHx%s_ASAP7_75t_%s}

# PLACEMENT
set signal_layers M2-M7
set port_buffer BUFx2_ASAP7_75t_R        ;# the constraints' driving cell
set clock_layers M4-M7
set place_density 0.62
set corner_density_cap 45                ;# percent, where data turns the inner corner
set corner_cap_size 30.0                 ;# um on each side of the inner corner

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5                  ;# the platform's clock estimate has 2.7 times its resistance
set clock_slew_limit 60                  ;# ps at register clock pins, the kit's limit, met at the slow corner
set clock_skew_limit 30                  ;# ps, within sign-off's window for port registers
set clock_balance_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 10           ;# ps between the mean arrivals of core_clk and cfg_clk
set clock_balance_most 12                ;# buffers behind the test clock mux
set clock_tree_options {}                ;# the router's own, from its hook file
# Sign-off times each corner in a session of its own, which moves the port
# budgets' reference register. The AXI4-Lite input paths read 10 ps less
# hold slack there than in the flow, so repair aims at 10 ps.
set hold_margin 10
# Delay cells, barred from setup repair as weak drivers, serve hold repair.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# TIMING ECO
set eco_setup_margin 0                   ;# ps of setup slack the round aims at
set eco_free_cells {}                    ;# cells barred elsewhere that the round may use

# GLOBAL ROUTE
# Detailed routing starts only from a route with no overflow and slack
# within these bounds (ps) at every mode and corner.
set route_start_setup_slack -27
set route_start_hold_slack -5

# DETAILED ROUTE
set route_thread_count 8

# FINISH
# Decap cells fill the wide gaps, which takes the count of fill cells down
# about fivefold. Their own M1 lies inside the cell, below the signal
# layers, and the rule check of the finish stage holds them to the wires.
set filler_cells {}
foreach vt {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$vt
  }
}
set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set klayout_tech $platform_dir/KLayout/asap7.lyt
set gds_allow_empty {fake.*}             ;# the kit ships no layout of its SRAMs


# GRADE
# A speed grade of its own, such as release 2.0's, overrides some of the
# settings above from a file of its own.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne {}} {
  source $::env(FLOW_GRADE_SETTINGS)
}
