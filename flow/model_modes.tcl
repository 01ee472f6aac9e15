# MODE PORT OF THE TIMING MODELS
# In function mode test_mode is held at 0, and the functional constraints
# say so by case analysis. The flat block's timing (OpenROAD's, which the
# sign-off and the views' own check use) still gives the buffered test_mode
# net its transitions, up to 145 ps at SS, and takes the slowest transition
# into each gate that the net enters as that gate's output slew: the clock
# mux of cfg_clk and both reset synchronizers. The router's timing, which
# writes the models, gives a constant net no transition, so its cfg_clk
# slew after the mux is the clock's own and every cfg_clk register reads
# its clock about 10 ps earlier at SS than in the block.
#
# The models are therefore written with test_mode free and the three arcs
# that test_mode = 0 blocks disabled by hand: the core_clk input of the
# cfg_clk mux, and the pin reset's input of each synchronizer, which only
# test mode uses (design document, section Clocks and resets). No path is
# timed from test_mode itself, so the model gains no arc on that port.
#
# port -> list of {cell from_pin to_pin}
set model_mode_arcs {
  test_mode {
    {u_clkrst.u_cfg_clock_mux.u_pass1 A Y}
    {u_clkrst.u_cfg_reset_sync.u_pass_pin A Y}
    {u_clkrst.u_core_reset_sync.u_pass_pin A Y}
  }
}
