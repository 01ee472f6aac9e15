=======================================
spare: spare cells for metal-only fixes
=======================================

Release 1.2 adds 27 clusters of spare cells to the routed database of release 1.1, with no
change of function, so that a fix after the base masks needs new metal only (Rems-FRAG
specification, section Spare cells). Each cluster holds 19 spares of 17 kinds and six tie
cells that hold their 44 inputs low: 513 spare cells and 162 tie cells, 675 instances,
1.55% of release 1.1's 43,637.

The stage (``make spare``, ``flow/spare.tcl``) reads release 1.1's routed database and the
cluster centres that ``flow/spare_clusters.py`` derives from its DEF and the plan
(``flow/spare_cells.txt``). It takes the fill out, creates each cluster's cells at its
centre with their tie cells and tie nets, legalizes them into free sites with every start
cell fixed, routes the tie nets and the start wires that the spares displace on M2 to M4
from the incremental global route, and puts the fill back. The spares and their tie cells
are then fixed in place and ``dont_touch``, and so are the tie nets. It reruns no
floorplan, placement of the start, clock tree synthesis, full route or repair.

Centres
=======

``flow/spare_clusters.py`` on release 1.1's final DEF::

    region register_read: 32 registers, cluster at 95.31 127.71
    region register_control: 21 registers, cluster at 93.96 130.41
    region report_control: 27 registers, cluster at 50.76 125.01
    region fragmenter_control: 93 registers, cluster at 61.56 69.66
    27 clusters: 13 grid, 1 register_read, 1 register_control, 1 report_control,
      1 fragmenter_control, 10 fill
    7 pin channels, 3 pin edges, 6287 candidate centres
    largest distance 54.65 um at 57.48 183.73, outside the channels 29.70 um at 129.74 100.03

The staggered grid of 56 um gave 13 centres, since most grid points on the southern leg and
under the report macros fall on macros or their pin channels and no allowed point lies
within 14 um. The ten fill clusters went to the strips along the west and east edges, the
west end of the southern leg and the strip east of the report macros, which the grid
misses. The largest distance of any site from a centre is at the north end of the report
macros' pin channel, where no cluster may stand.

How the stage came to be
========================

Each row is a run of the stage on release 1.1's database, or a partial sign-off of its
layout.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - What was seen
     - Fix that followed
   * - spare0
     - ``make eco1`` on an empty build laid out release 1.0 in ``build/eco1/layout``, since
       the ECO's target-specific layout folder passed down to the prerequisites.
       Release 1.1's own runs had built release 1.0 first, which hid it.
     - The ECO's target variables are private, so release 1.0 builds in its own folder
       whatever target starts the build.
   * - spare1
     - The stage stopped after legalization: the database takes no placement status
       ``FIXED``.
     - The spares are set ``FIRM``, which the DEF writes as ``FIXED``.
   * - spare2
     - Sign-off's ``structure`` and ``equiv`` could not read the final netlist: each tie
       net had its tie cell's name, and a netlist may not give a cell and a net one name.
     - Tie nets are named ``<tie cell>_low``.
   * - spare3
     - ``frozen`` failed on ``logic`` (27 changes) and ``clock_tree`` (54): each spare
       flop counts as a new register and a new clock sink, and each spare clock gate as a
       new gate of the tree. Setup +51.7 ps and hold +7.0 ps, as release 1.1.
     - The frozen table excepts ``spare_c*_flop_*`` and ``spare_c*_gate_*``, each group
       with its reason (review R21).
   * - spare4
     - The plan's review found four tie nets with wires on M5 (``spare_c01_tie_3_low``,
       ``spare_c05_tie_1_low``, ``spare_c07_tie_1_low``, ``spare_c07_tie_3_low``). The own
       check of the spares, given a top layer of M4, failed on exactly these four
       (review R23). It also found that the design's ties mostly drive one load, not
       about ten (R25).
     - The stage routes on M2 to M4. Each tie cell ties at most 8 inputs, six a cluster,
       675 instances, and the goal on added cells followed the plan to 675 before the
       first whole sign-off run.
   * - spare5
     - ``frozen`` 8 of 8 with the exceptions, setup +51.7 ps and hold +7.0 ps, 648 cells
       added by sign-off's count and 202 nets rerouted.
     - None. 648 is 675 less the 27 ``const_high`` cells, whose only pin is open.
   * - spare6
     - The floorplan check of the spare layout failed: 11,216 of 11,243 scan flops in
       chains.
     - The plan keeps the spares out of the chains, so the check leaves flops with the
       plan's prefix out of its count and names them.

Run so07
========

``signoff run signoff/rems_frag_spare.toml --record -j 8`` on the layouts that ``make``
built on this machine from commit 09c6417, with release 1.0 and 1.1 rebuilt from an empty
build. It took 32 minutes::

    SIGNOFF PASS rems_frag_spare: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       8 of 8 items passed
          ports, pins, pin_order, outline, placement, logic, clock_tree: 0 changes
          note: logic: frozen.except allows 27 changes
          note: clock_tree: frozen.except allows 54 changes
    PASS  goals        8 of 8 items passed
          cells_added 648 (at most 675); cells_removed 0 (at most 0); cells_moved 0 (at most 0)
          cells_resized 0 (at most 0); nets_rerouted 202 (at most 420)
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       13 of 13 items passed
          port_skew/func/SS/core_clk 0.015155 ns (at most 0.04445)
          port_skew/func/SS/cfg_clk 0.0046492 ns (at most 0.0889)

The 202 rerouted nets are the 162 tie nets and 40 start nets that the spares displaced.
The own checks of the spare layout then passed (``make spare-checks``): the spares against
the plan, the self-test of that check, the trial use of a spare, scan shift through all 16
chains, cells and SLVT share, and the floorplan and scan targets. ``make spare-views``
wrote the views with a LEF and pin list equal to release 1.0's, and ``make spare-ir-views``
the IR map::

    SPARE CHECK PASS: 27 full clusters, 675 spare-prefixed instances, largest distance
      54.67 um (limit 60 um), 99th percentile 47.49 um
    tie nets: 162, 4 to 8 inputs each, plan at most 8
    spare nets: wires on M1, M2, M3, M4, plan M4 at most
    SPARE USE PASS: spare_c13_ao21_0 rewired to a constant 1 once dont_touch was cleared,
      routed on M4 and below
    cells: 44312 placed instances, without 75628 tap, fill and decap cells and 14 macros
    PASS: 0 failed in outline, utilization, notch, pins, macros, layers, scan
    spare-views: LEF and pin list equal release 1.0's

Run rel07
=========

``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit ed9f96a, beside
the lock folder, with an empty HOME, in an empty build folder. It rebuilt release 1.0,
the ECO of release 1.1 and the spares of release 1.2, and ran the three sign-offs as
releases, the own checks of the three layouts, the views and the IR maps. It took 65
minutes::

    SIGNOFF PASS rems_frag: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rems_frag_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rems_frag_spare: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         1 of 1 items passed
    PASS  frozen       8 of 8 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SPARE CHECK PASS: 27 full clusters, 675 spare-prefixed instances, largest distance
      54.67 um (limit 60 um), 99th percentile 47.49 um
    spare selftest: PASS, the good case passes and each planted fault fails
    SPARE USE PASS: spare_c13_ao21_0 rewired to a constant 1 once dont_touch was cleared,
      routed on M4 and below
    spare-views: LEF and pin list equal release 1.0's

Each configuration came out with its recorded figures (release 1.2: setup +51.7 ps, hold
+7.0 ps, 147.44 mW), and the record check found them equal to the committed ones. Release
1.2 is commit ed9f96a.

Equivalence on so07's build: sign-off's ``equiv`` check compared the spare layout's netlist
with release 1.1's synthesized netlist, and its ``rtl`` check with release 1.1's patched RTL
(6 of 6 items each, with ``scan_en`` at 0). The project's own ``make spare-equiv``, added
after the release commit and outside ``make signoff``, then found the same netlist
equivalent to the patched RTL, with registers matched freely and ``scan_en`` held at 0; it
drops the cells that reach no output, the spares among them.

Figures
=======

Release 1.1's figures are so06's, which rel06 repeated, but for its leakage, which
``signoff run signoff/rems_frag_eco1.toml --only power`` gave on the same build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (so06)
     - Release 1.2 (so07)
   * - Setup slack, SS, functional
     - +51.7 ps
     - +51.7 ps
   * - Hold slack, FF, both modes
     - +7.0 ps
     - +7.0 ps
   * - Clock skew at port registers, SS (core_clk, cfg_clk)
     - 15.2 ps, 4.7 ps
     - 15.2 ps, 4.6 ps
   * - Clock slew at register pins, TT
     - 35.0 ps
     - 35.0 ps
   * - Power at the workload, of it SRAM (estimate)
     - 147.4 mW, 125.4 mW
     - 147.4 mW, 125.4 mW
   * - Leakage at TT
     - 1.81632 mW
     - 1.81639 mW
   * - IR drop at the workload, VSS and VDD (estimate)
     - 2.24% (15.70 mV), 1.25% (8.73 mV)
     - 2.24% (15.70 mV), 1.25% (8.73 mV)
   * - IR drop at 1.25 times, VSS and VDD (estimate)
     - 2.80% (19.63 mV), 1.56% (10.92 mV)
     - 2.80% (19.63 mV), 1.56% (10.92 mV)
   * - Instances placed, without taps, fill and decap
     - 43,637
     - 44,312
   * - Standard cell area
     - 7,146.1 um2
     - 7,215.7 um2
   * - Scan chains: register domain, core domain; scan flops
     - 316; 722 to 727; 11,216
     - 316; 722 to 727; 11,216
   * - Coverage, mutants (release 1.1's function)
     - 100%, 99.0%; 30 of 30, 17 of 20
     - 100%, 99.0%; 30 of 30, 17 of 20

The spares switch nothing, so power, IR drop and timing are release 1.1's to the figure;
the worst setup path is still in the report checksum (``u_report.cap_first_q`` to
``group_sum[1][10]``). The leakage grows by the spares' own, 0.07 uW at TT for the 675
cells, which hold every input low. The layout picture
``doc/layout_spare.png`` marks each cluster's centre with its name, and
``doc/ir_map_spare.png`` is the IR map of the spare layout.

What was not checked
====================

- No fix has been made on the spares. The trial rewires one AO21 in memory, routes its two
  nets on M4 and below and checks the rules; it writes nothing and is not signed off.
  Release 1.3 is the first fix.
- The cost of hanging a spare flop on a clock leaf is an estimate (Rems-FRAG specification,
  section Spare cells). Four clusters in the north of the western leg lie 56 to 84 um from
  an ungated ``core_clk`` leaf.
- The spares are out of the scan chains; their stuck-at faults are untestable until a fix
  uses them, and none of them can disturb the design.
- Found later by the mask list of release 1.3 (run record eco2): the stage moved one M5
  wire and two V4 cuts of the start net ``net12938``, which a spare of c01 displaced, at
  about (44.1, 33.6) to (44.1, 34.1) um. The stage set M2 to M4 for routing, yet the net's
  wire up to M5 came out 0.53 um further north. The
  statement above that the displaced wires keep to M4 and below is therefore wrong in this
  one place. Release 1.2 changed base masks anyway, so no spin is affected.
