==============================================
lay02: routing and the ECO stage, drt6 to dev7
==============================================

drt6. The first detailed route ended with 13 spacing violations on M1 to M4 between macros
standing back to back::

    srcs: inst:u_fifo.g_slice[1].u_ram.u_macro inst:u_fifo.g_slice[2].u_ram.u_macro
    bbox = (46.4300, 2.1600) - (46.4400, 30.1600) on Layer M1

Snapping each macro to the site grid left a 0.01 um gap between their obstructions. The macro
stage now keeps 0.1 um between backs before the snap, and every later route ended with no
violation after 5 to 6 iterations.

dev2. Timing repair moved the test clock mux back to the middle of the die, 85 um from the
clock pins, and ``core_clk`` reached it 56 ps late. The mux cells are now fixed once placed,
and the cfg clock is balanced on the arrival at the slow corner in functional mode.

dev3. Sign-off wants a buffer on every port that switches, so placement now buffers the
ports. The finished layout then missed hold by 1.8 ps at the fast corner, and one ECO round on
the routed database mended it::

    to fix: func_fast hold -1.8 ps
    313 hold buffers, 673 nets routed again, 0 violations after 5 iterations
    final: func_slow setup 23.7, func_fast hold 9.2

dev7. The flow timed both corners in one session, where sign-off times each alone. Timed with
the FF library alone, shift-mode hold read 4.1 ps against 5.7 in the joint session. Hold
repair now aims at 5 ps, which left 5.7 ps in both modes at 590 more delay cells. A forced ECO
round on dev7 added 1,088 hold cells, routed 2,296 nets again and ended clean in 27 s.

The same final DEF timed in OpenROAD with the platform's extraction rules gave setup 35.5 and
hold 4.5 ps, against 36.6 and 4.0 from the router's own extraction.

Not checked in these runs: KLayout DRC and LVS (see so01).
