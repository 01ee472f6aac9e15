=============================================
fast_views: release 2.0.1, the views again
=============================================

Release 2.0.1 is release 2.0's routed database and GDS with its hand-off views written
again. Two own checks of the 2.0 views failed: the timing model read the ``s_axil`` ports up
to 10.6 ps optimistic at SS, and the workload SAIF left out 32 pins. Neither is in the
silicon. No stage of the layout changed, and ``REVISION`` still reads 0x0000_0200.

The timing model at SS
======================

Cause
-----

The views' check times each corner's model in a top of its own against the flat routed
netlist with its extracted wires, in OpenROAD, whose timing the sign-off uses. The router
writes the models. At SS the model's latest ``cfg_clk`` insertion delay read 301.0 ps
against the block's 311.1 ps, and every ``s_axil`` port followed it: hold at the ``araddr``
inputs up to 10.65 ps optimistic (``araddr[0]``: -215.83 ps with the model, -226.48 ps in the
block), setup at ``arready`` 10.6 ps.

We followed the clock of ``u_regs.araddr_q[0]`` in both timers on the same netlist, SPEF
and constraints, derates off. OpenROAD put it at 307.84 ps, the router at 297.70 ps. The
paths part at the clock mux of ``cfg_clk``:

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - At SS, derates off
     - OpenROAD (sign-off)
     - Router (model)
   * - Slew at ``u_cfg_clock_mux.u_pass0/Y``
     - 50.1 ps
     - 21.9 ps
   * - Slew at ``u_pass0/B`` (``test_mode``, inverted)
     - 144.6 ps
     - 20.8 ps
   * - ``u_join/Y`` arrival
     - 55.08 ps
     - 47.31 ps
   * - ``araddr_q[0]`` clock pin
     - 307.84 ps
     - 297.70 ps

The functional constraints hold ``test_mode`` at 0 by case analysis. OpenROAD still gives
the buffered ``test_mode`` net its transition (105 ps out of ``test_mode_buffer6765``, 143 ps
out of ``rebuffer7439``), and takes the slowest transition into a gate, over all its inputs,
as the gate's output slew, so the clock leaves the mux's NAND gates with the select's slew.
``report_dcalc`` on ``u_pass0`` shows the B arc's 49.4 ps slew taking over from the A arc's
21.4 ps. The router gives a net held constant no transition. The join gate's delay grows
8 ps with the slower input, and the tree below adds 2 ps more. The sign-off reads the same
(``hold.rpt`` at SS shows 49.2 ps at ``u_pass0/Y`` on the capture path), so the flat block
is right against the sign-off, and the model was short of it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - What
     - Result at SS
   * - OpenROAD writes the models
     - The sign-off's own timer on the netlist and SPEF, ``write_timing_model`` as in the
       router's session
     - ``cfg_clk`` latest insertion 311.14 ps, equal to the block, but its clock-to-output
       arcs hold only the late delays: output hold up to +49.2 ps optimistic
       (``s_axil_rdata[20]``), 4,948 failures. Not taken.
   * - The router writes the models, ``test_mode`` left free and the arcs that it blocks
       disabled (``flow/model_modes.tcl``)
     - The case analysis on ``test_mode`` is taken out of the model's constraints, the three
       arcs that ``test_mode`` = 0 blocks are disabled (``core_clk`` into the cfg clock mux,
       the pin reset into each synchronizer) and no path is timed from the port
     - Select slew 144.4 ps as in OpenROAD, ``araddr_q[0]`` at 307.79 ps; ``cfg_clk``
       latest insertion 311.10 ps against 311.14 ps. MODEL PASS at SS, TT and FF. Taken.

With the second, the largest differences between model and block, model minus block:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Arc
     - SS
     - TT
     - FF
   * - Input setup
     - -4.84 ps
     - -3.26 ps
     - -2.39 ps
   * - Input hold
     - -12.19 ps
     - -8.96 ps
     - -6.97 ps
   * - Output setup
     - -0.78 ps
     - -0.99 ps
     - -0.72 ps
   * - Output hold
     - +1.19 ps
     - +0.87 ps
     - +0.66 ps
   * - ``cfg_clk`` latest insertion
     - -0.04 ps
     - +0.03 ps
     - -0.01 ps

A negative difference is pessimism, which the check holds to 25 ps; the optimistic side is
held to 10 ps and now reads 1.2 ps at most. The 10 ps bound is unchanged.
``model-modes-selftest`` writes the SS model without the mode file, as release 2.0 did, and
requires the check to fail on it at the ``s_axil`` ports and the ``cfg_clk`` insertion delay
alone (in the first 20 failures that the check lists). The model is otherwise written as
before: one corner a session, from the hand-off constraints less the driving cells.

Releases 1.0 to 1.3 keep their views as released; their models are written without the
mode file. The check itself was corrected later (run record lp): its block figure for the
latest ``core_clk`` insertion delay took the ``cfg_clk`` registers in too, and read 311.14 ps
for both clocks here. Counting each clock's own registers, the block's ``core_clk`` latest
reads 307.30 ps at SS against the model's 307.22 ps, and the views pass at every corner.

The workload SAIF
=================

The SAIF annotated 190,630 pins against the 190,662 that the sign-off's power read. The
missing 32 are the outputs of the revision tie cells, whose flat names keep the slash of
the kept wrapper (``u_regs.g_revision_bit[0].u_bit/u_tie_high``). The SAIF reader's names
take no escaped slash, so the instance is never found. The fix is in the names that the
views are written from: ``flow/view_names.tcl`` takes a copy of the final database and
gives the 32 instances and their 16 nets a dot where the slash stood, as synthesis writes
every other level, and writes the database, DEF and netlist of the views from it. Every
cell, pin, wire and shape stays: the DEF differs from the final DEF in those 48 names and
the order of 32 component lines only, the netlist in the names alone. The SPEF, models and
constraints of the views are written from the renamed database, and the GDS is the final
layout's.

Renamed, in the views only (the layout keeps its names):

- ``u_regs.g_revision_bit[N].u_bit/u_tie_high`` and ``.../u_tie_low`` (N 0 to 15) become
  ``u_regs.g_revision_bit[N].u_bit.u_tie_high`` and ``.u_tie_low``
- the nets ``u_regs.g_revision_bit[N].u_bit/_1_`` become ``u_regs.g_revision_bit[N].u_bit._1_``

``make fast-views-equiv`` proves the views' netlist equal to release 2.0's routed netlist,
register by register (strict mode, 14 macros compared at their pins), and its self-test
plants a tie-low for the tie-high of ``REVISION`` bit 9, which fails. The activity check
now reads ``190662 annotated ... 188138 of them equal, 2524 behind SRAM outputs`` and passes,
with its count unchanged. The IR map and report were drawn again from the sign-off's
solution with the complete SAIF beside them: VDD 19.04 mV (2.72%) and VSS 18.79 mV (2.68%)
at 1.25 times, as in so10. The IR solution itself is the sign-off's, which took the same
activity that the SAIF now carries; no IR analysis was run from the SAIF.

The layout
==========

``make fast-gds-compare``, with the reference set to the GDS of run rel10 (release 2.0's
release run): ``mask list: 46 layers compared in 42 s, 0 changed``, ``MASK LIST PASS: masks
changed: none``. The final DEF and netlist rebuilt on this commit are byte for byte those of
rel10. The LEF and pin list still equal release 1.0's byte for byte.

rel12: release
==============

``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit 51e702d with an
empty HOME, 175 minutes: ``SIGNOFF PASS rems_frag_fast: 31 passed`` with the lock and the
record, release 2.0's final DEF and netlist byte for byte those of rel10, and every own check
of the views: ``MODEL PASS`` at SS, TT and FF, ``ACTIVITY PASS`` with 190,662 pins
annotated, ``MASK LIST PASS: masks changed: none``, the views' netlist equal to the final
netlist register by register with its planted fault failing, and the self-test of the mode
file. ``make`` exited 0 after the six releases.

CI on the same commit, clean checkout, empty HOME: ``ci: 21 passed, 0 failed`` in 18 min 48 s,
with rel12 running beside it; the five configurations' function checks took 837 s side by
side.

