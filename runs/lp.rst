=================================================
lp: release 3.0, the fast grade at lower power
=================================================

Release 3.0 lays out release 1.3's function anew at 750 ps in release 2.0's slot, with a
clock gate on each of the 22 SRAM clock pins (Rems-FRAG specification, section Power
recovery). The flow is release 2.0's, with ``flow/lp_settings.tcl`` equal to the grade's
settings, on the netlist of the patched copy in ``build/lp``.

Breakdown
=========

``scripts/power_breakdown.py`` splits a sign-off run's power by instance class, unit and
threshold from its ``power/instances.tsv``, activity and report. Run on so10 it gave the
figures of the specification's section Power recovery; the whole output is
``runs/power_breakdown_so10.txt``. The SRAM macros' own Liberty power, 81.9 mW, sat among the
109 mW that is not the sign-off's SRAM estimate, and all of their internal power (78.9 mW) is
their 22 clock pins at 1.345 pJ an edge, enabled or not. The logic took 27.2 mW and cell
leakage 0.019 mW.

Trials
======

lp01
----

The patched netlist (32,454 cells from synthesis, 11,216 registers, met at 750 ps with 4 ps
to spare by synthesis's estimate) through placement with spares, trees, route and the last
round, with release 2.0's settings unchanged. The function checks of the patched design
passed first: the 12 runs with the rate-limit run (bench 16 of 16), lines 100% and branches
99.0%, mutants 100% and control 85% (17 of 20, the survivors release 2.0's three).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, SS setup and FF hold
     - Release 2.0 (fast01 to fast09)
     - lp01
     - Note
   * - Placement, worst slack
     - -51.1 ps
     - -40.9 ps
     - router's estimate
   * - Global route
     - -9.1 ps, +11.6 ps
     - -8.2 ps, +10.8 ps
     - 
   * - Routed, before the last round
     - 
     - +3.5 ps, +8.0 ps
     - 0 routing violations
   * - Sign-off slack and power
     - +11.5 ps, +10.5 ps, 175.5 mW
     - +17.7 ps, +10.7 ps, 145.8 mW
     - ``--only slack,electrical,power``

The own spare check then failed: the cluster step placed 29 clusters where the plan says 30.
The fill clusters follow the placement, and with the lp01 placement 10 fill clusters brought
every site outside the pin channels within 30 um, against 11 in release 2.0. Nothing was
wrong with the spares; the plan's count was release 2.0's. ``flow/lp_spare_cells.txt`` is
release 2.0's plan with 29 clusters, and the layout was made again from the spare stage
(lp02).

lp02
----

lp01 with its own spare plan. The check passed: 29 full clusters, 725 spare-prefixed
instances (551 spares, 174 ties), largest distance 56.2 um, 58 spare clock pins on ungated
leaves, 16 revision bits reading 0x0300. Scan shift through the 16 chains (316 to 727
flops), the four-state run, the floorplan targets and equivalence of the final netlist to
the patched RTL passed; 47,867 instances, RVT 38,963, LVT 8,630, SLVT 274 (0.6%).

Power by class
==============

From ``scripts/power_breakdown.py`` on lp01's sign-off power run. Release 3.0's own figures
are in the README from its sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - so10 (release 2.0), mW
     - lp01, mW
     - Change
   * - SRAM estimate that sign-off adds
     - 66.48
     - 66.48
     - 0
   * - SRAM macros, their Liberty power
     - 81.89
     - 52.67
     - -29.22
   * - Registers
     - 13.28
     - 13.36
     - +0.08
   * - Combinational logic
     - 6.40
     - 6.47
     - +0.07
   * - Clock tree buffers and mux
     - 5.40
     - 4.83
     - -0.57
   * - Port buffers
     - 0.99
     - 0.96
     - -0.03
   * - Hold buffers (8,158 and 7,206)
     - 0.99
     - 0.92
     - -0.07
   * - Clock gates, spares and ties
     - 0.10
     - 0.15
     - +0.05
   * - Total
     - 175.53
     - 145.84
     - -29.69

The saving is the one planned, 29.2 mW on the macros' clock pins, with 0.6 mW more from the
tree that no longer drives the 22 macro pins directly. No other lever was needed.

so11: sign-off of release 3.0
=============================

``make signoff-lp SIGNOFF_OPTIONS=--record`` on the layout built from commit 521d5e0:
``SIGNOFF PASS rems_frag_lp: 30 passed``, with ``power total pass 145.8 mW on the run
test=workload`` (goal at most 158), the frozen check against release 2.0's routed DEF
(ports, pins, pin order, outline), setup +17.7 ps at SS and hold +10.7 ps at FF, IR at the
workload 1.94% on VDD and 1.92% on VSS (limit 2.4%), port register skew at SS 10.3 ps on
``core_clk`` and 3.0 ps on ``cfg_clk``. The layout came out as lp01's, with the same
figures to the last digit. The breakdown of its power is ``runs/power_breakdown_so11.txt``.

The own checks, equivalence, IR map, picture, the dry run (``MINOR`` 1 on 2 nets, 0 cells;
frozen check with base layers and M5 to M9 kept, 15 of 15) and its equivalence passed, and
so did the activity check of the SAIF. The views' model check then failed at SS on one
figure: ``FAIL core_clk insertion delay, latest 270.89 ps with the model, 288.26 ps in the
block``. The block's figure was the check's fault. It took the latest arrival over every pin
that ``all_registers -rise_clock core_clk`` lists, and that list follows the clock network
past the case analysis into the cfg_clk registers behind the test clock mux, so in release
3.0, whose cfg_clk tree is the later one, the core_clk figure was cfg_clk's 288.26 ps. In
release 2.0 the same mix had read 311.14 ps for both clocks and hid within the bound. The
check now counts a pin for a clock only where the timing brings that clock to it
(``get_property clocks``): core_clk's latest reads 270.82 ps in the block. With it the
models pass at every corner, at most +1.3 ps on the optimistic side:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Largest difference, model minus block
     - SS
     - TT
     - FF
   * - Input setup; input hold
     - -5.10; -9.15 ps
     - -3.42; -6.55 ps
     - -2.64; -4.96 ps
   * - Output setup; output hold
     - -0.80; +1.28 ps
     - -0.90; +0.93 ps
     - -0.53; +0.71 ps
   * - ``core_clk`` and ``cfg_clk`` latest insertion
     - +0.07; +0.08 ps
     - +0.11; +0.08 ps
     - +0.09; +0.04 ps

Release 1.0's and release 2.0.1's views pass the corrected check as well.

rel12: release
==============

Within rel12 (run record fast_views), ``signoff run signoff/rems_frag_lp.toml --release``
ended ``SIGNOFF PASS rems_frag_lp: 31 passed`` with the lock and so11's recorded figures
(145.8 mW, setup +17.7 ps, hold +10.7 ps), and the own checks, equivalence, IR map,
picture, dry run and its equivalence, the SAIF and the views' checks at every corner passed.

Port registers
==============

The ``araddr`` registers were said to take ``cfg_clk`` 46 ps after its mean arrival in release
2.0. Measured in OpenROAD on each release's views at SS with the derates, they take it at
321.9 to 323.9 ps in release 2.0 against a mean of 323.1 ps over the 320 ``cfg_clk``
registers, and at 291.9 to 293.5 ps in release 3.0 against 294.1 ps: at the mean in both.
The 266 ps that they had been held against is ``core_clk``'s mean, and the ``cfg_clk`` tree
as a whole runs later than ``core_clk``'s, behind the test clock mux. The sign-off's port
register skew reads 10.3 ps on ``core_clk`` and 3.0 ps on ``cfg_clk`` at SS (limits 37.5 and
75 ps), so no port register was moved.

Read during write
=================

Design review R40 asked what the report generator does if a quote macro's read data takes
the old word of the written row on a write, as the kit's reference models do, rather than
holding as the project's models do. ``make lp-check-quote-old-word`` runs the locked bench
on release 3.0's RTL with such a model (``tests/cases/fakeram7_64x256_old_word.sv``). The
runs backpressure (seed 3) and reports pass; random (seed 8) fails::

  BENCH FAIL: edge 6901: rpt_axis: ICMPv6 checksum ae84 of a 1280-byte report is wrong
  BENCH FAIL: edge 6901: rpt_axis: packet 135 (tunnel 618, 1696 bytes, reported): byte 384
  (beat 6 lane 0) expected ec4c97b2bfe55186 seen 63e85ed405dda023, 128 bytes differ

The check stays in as a listed miss. Registering the quote read data would add a cycle to
the report path; the real macros' behaviour decides which is needed.

Not run
=======

No power estimate was run at placement or global route: the router's power needs the
workload's activity, which only the sign-off's run of the routed netlist gives. The saving
was estimated from release 2.0's breakdown (29.2 mW from the enables' shares) and first
measured on lp01's routed layout (29.2 mW on the macros' clock pins). The timing cost was
judged at placement and global route (table above).

Hold was not reworked by cause: the breakdown puts the hold buffers at 0.99 mW in release
2.0 (0.92 mW in 3.0), and the goal was met without it. Sizing and threshold recovery were not
run for power, since the standard cells leak 0.019 mW in all.
