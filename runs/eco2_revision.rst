==================================================
eco2: the REVISION register as a metal-only fix
==================================================

Release 1.3 adds the read-only register ``REVISION`` at 0x2C (Rems-FRAG specification,
section Revision register) to release 1.2's routed database with spare cells and metal
alone. The RTL, model and bench changes are ``eco/revision.patch``, which make applies after
``eco/rate_limit.patch`` to a copy under ``build/eco2``. The twice-patched RTL is
synthesized again only as the reference of the fix.

Gate-level difference
=====================

``make eco2-netlist-diff`` compares release 1.1's synthesis with that of the twice-patched
RTL by random simulation, with every register, clock gate enable, macro input and output
matched by name::

    COMPARED ITEMS: 11216 next state, 83 enable, 1960 macro input, 1198 output, 11321 clock
    DIFFERENCES (4)
      register u_regs.read_error: differs on 5 of 16384 patterns
      register u_regs.s_axil_rdata[0]: differs on 5 of 16384 patterns
      register u_regs.s_axil_rdata[1]: differs on 5 of 16384 patterns
      register u_regs.s_axil_rdata[8]: differs on 5 of 16384 patterns
    ON ONE SIDE ONLY (0)

With half the patterns drawn as reads of 0x2C in ``READ_EXECUTE`` the same four registers
differ, and no other. Run on release 1.1's synthesis against release 1.2's routed netlist,
the same script finds no difference (the spare flops and clock gates, tap cells and scan
ports excluded by rule), so the four registers are the whole fix. The script found none of
the nets that the obvious decode would use on M4 and below (the state decode with the reset,
the low address bits and ``araddr_q[2]`` and ``araddr_q[3]`` all have wires on M5 to M7),
which set the decode of the plan: ``READ_EXECUTE``, the register reset, ``araddr_q[7:4]``
equal to 2, the two low address bits from their registers, and the decodes of 0x20 and of
the low nibbles 4 and 8, all on M4 and below.

The stage
=========

``make eco2`` runs ``flow/eco2.tcl`` on release 1.2's DEF with the plan
``flow/revision_eco.txt``. It connects the pins that the plan lists and the ``MINOR``
selects, stops if a changed net had a wire above M4, destroys the wires of the changed nets,
and gives every other net a copy of its wire as special wiring, which the router neither
moves nor rips up. It then routes the changed nets on M2 to M4, removes the copies, checks
the routed nets' layers and the rules, and sets ``dont_touch`` again on the spares left and
the tie nets::

    plan: 59 connections, 8 select gates, MINOR 3
    MINOR bit 0 is 1: spare_c08_or2_0 B on revision_hit
    MINOR bit 2 is 0: spare_c13_or2_0 B on spare_c13_tie_1_low
    48 nets change, 18 of them new; 18 spares used
    46155 nets held
    [INFO DRT-9903] check_drc: 0 violations.

The 48 nets are those of the plan: 10 cut nets and their 10 new halves, 8 decode nets, 8
nets of the release that the decode taps and 12 tie nets that lost a pin. Every one is
routed on M1 to M4. The stage takes 17 s.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - What was seen
     - Fix that followed
   * - rev0
     - A trial on release 1.2's DEF: one spare OR2 rewired to a two-pin net and to a second
       spare, every other net held as special wiring. The three changed nets routed on M2 to
       M4, every other net, the special nets and the components came out byte for byte as in
       release 1.2's DEF, and the rule check found nothing. The router's own last count gave
       514,610 violations, all cut shorts of held vias against their own special copies.
     - The method became the stage. The rule check runs after the copies are removed, and
       its count is the one that is judged.
   * - rev1
     - First run of the stage. 48 nets changed as planned, 0 rule violations. Equivalence
       of the final netlist to the twice-patched RTL: equivalent; release 1.2's netlist
       against the same RTL: not equivalent, on ``s_axil_rdata[0]`` first. Sign-off's frozen
       check passed 15 of 15, and slack passed (setup +50.8 ps, hold +7.1 ps).
     - None needed.
   * - rev2
     - A fresh review of the change found that the plan did not enforce the metal-only
       rule, that no bench run read 0x2C, and that the read data registers take
       ``core_clk`` crossings with 889 ps (rows R27 to R32 of the design review).
     - The stage's refusal of a wire above M4 got a planted case, the mask list fails
       outside M1 to M4 and V1 to V3, the patch got its bench change, and the plan states
       the crossing margins.
   * - rev3
     - Whole sign-off of rev1's layout before the bench change: 30 checks passed, the
       record alone failed, since ``runs/signoff.csv`` had no row yet. Coverage showed the
       decode entry of ``REVISION`` unread by any run.
     - The bench change of the patch reads it.
   * - rev4
     - ``make eco2-views``: the LEF of release 1.3 differed from release 1.0's. It held the
       same pins, but ``VDD`` and ``VSS`` came first, since the stage's database is read
       from the DEF, which lists them first, where the release's database, built by the
       power grid step, holds them last.
     - The stage makes the two supply pins again, with their shapes, at the end of the
       database. The LEF and pin list then equal release 1.0's byte for byte, and the
       routed nets are rev1's.
   * - so08
     - ``signoff run signoff/rems_frag_eco2.toml --record`` on the layouts built from the
       files of commit 2fd35e4: ``SIGNOFF PASS``, 30 checks passed, the figures written to
       ``runs/signoff.csv``. Frozen 15 of 15 with no change; goals 8 of 8, with 0 cells
       added, removed, moved or resized and 48 nets rerouted against a ceiling of 60; 100%
       of the lines of the patched RTL covered and 30 of 30 mutants caught. The own checks
       of the layout (``make eco2-checks``) passed.
     - Release.
   * - rel08
     - ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit f5c469c with
       an empty HOME: releases 1.0 to 1.3 rebuilt from nothing and signed off as releases,
       ``SIGNOFF PASS`` for each (30, 31, 31 and 31 checks, the lock and the record among
       them, the figures equal to so05's, so06's, so07's and so08's). The own checks of
       the four layouts, the mask list and its self-test, the gate-level difference, the
       dry run and its equivalence passed. 100 minutes.
     - Release 1.3 is commit f5c469c.
   * - dry
     - ``make eco2-dry-run``: the stage on release 1.3's DEF with ``MINOR`` 4. It moved the
       select pins of bits 0 and 1 to their clusters' tie nets and that of bit 2 to the hit
       net: 4 nets rerouted, no cell touched, 0 rule violations. Sign-off's frozen check
       against release 1.3 passed 15 of 15 (cells 0 added, removed, moved and resized), and
       the netlist is equivalent to the twice-patched RTL with ``MINOR`` 4.
     - Not released.

Timing of the changed registers
===============================

Worst setup slack at SS in the functional mode, from sign-off's timing of release 1.2
(so07's build) and of rev1's layout. The paths into these registers from the table and
counter acknowledges are ``core_clk`` to ``cfg_clk`` crossings with 889 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Register (D pin)
     - Release 1.2
     - Release 1.3
     - Change
   * - ``s_axil_rdata[0]``
     - 190.5 ps
     - 147.8 ps
     - -42.7 ps
   * - ``s_axil_rdata[1]``
     - 382.3 ps
     - 382.2 ps
     - -0.1 ps
   * - ``s_axil_rdata[2]``
     - 310.7 ps
     - 269.5 ps
     - -41.2 ps
   * - ``s_axil_rdata[3]``
     - 195.1 ps
     - 156.9 ps
     - -38.1 ps
   * - ``s_axil_rdata[4]``
     - 197.4 ps
     - 100.2 ps
     - -97.2 ps
   * - ``s_axil_rdata[5]``
     - 203.1 ps
     - 155.8 ps
     - -47.3 ps
   * - ``s_axil_rdata[6]``
     - 166.8 ps
     - 96.1 ps
     - -70.7 ps
   * - ``s_axil_rdata[7]``
     - 205.3 ps
     - 132.2 ps
     - -73.1 ps
   * - ``s_axil_rdata[8]``
     - 219.4 ps
     - 178.1 ps
     - -41.2 ps
   * - ``read_error``
     - 249.1 ps
     - 177.7 ps
     - -71.4 ps

Bit 4 lost most, since its gate stands in c08, 20 um south of its register; bit 1's gate
sits in front of a term that its worst path does not pass. Every register keeps at least
96 ps, so no repair was made. The block's worst setup path, elsewhere, went from +51.7 ps to
+50.8 ps, from the coupling of the new wires; hold stayed at +7.0 to +7.1 ps.

Masks
=====

``make mask-list`` on the GDS of releases 1.2 and 1.3::

    mask list: 45 layers compared in 52 s, 6 changed, written to build/eco2/mask_list.txt
      changed M2 drawing 20/0: XOR 1.480608 um2 in 205 polygons
      changed V1 drawing 21/0: XOR 0.037908 um2 in 117 polygons
      changed V2 drawing 25/0: XOR 0.102708 um2 in 317 polygons
      changed M3 drawing 30/0: XOR 9.262008 um2 in 221 polygons
      changed V3 drawing 35/0: XOR 0.064368 um2 in 149 polygons
      changed M4 drawing 40/0: XOR 1.958880 um2 in 74 polygons
    MASK LIST PASS: masks changed: M2, V1, V2, M3, V3, M4

M1 does not change, since every new wire leaves the cells' M1 pins by V1. The same script on
releases 1.1 and 1.2 fails as it should, since 1.2 added cells, and names the base layers.
It also shows that release 1.2 moved one M5 wire and two V4 cuts, at (44.08, 33.6) to
(44.08, 34.14) on the start net ``net12938`` that a spare of c01 displaced, although the
release 1.2 record says that the displaced wires kept to M4 and below. Release 1.2 changed
base masks anyway, so no spin is affected, but that statement of its record is wrong in this
one place.

Spares used and left
====================

``make eco2-check-spares`` on release 1.3's DEF: 18 of the 513 spares are in use, and every
spare left is tied, open and ``dont_touch`` as release 1.2 left it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Cluster (centre, um)
     - In use
     - Left
     - Kinds in use
   * - c08 (101, 101), grid
     - 5
     - 14
     - nand2, nor2, or2, ao21, mux2
   * - c13 (95, 128), register read data
     - 6
     - 13
     - nand2, nor2, and2, or2, ao21, mux2
   * - c14 (94, 130), register control
     - 7
     - 12
     - nand2, nor2, and2, or2, ao21, mux2, inv
   * - the other 24 clusters
     - 0
     - 456
     - none

By kind, the layout keeps 24 each of nand2, nor2, or2, ao21 and mux2, 25 and2, 53 inv, and
27 of every other kind. The register block's two clusters have no and2, or2, ao21, mux2,
nand2 or nor2 left, so its next fix takes those from c11 (72, 128), c08 or c12.

Figures
=======

From so07 (release 1.2) and so08 (release 1.3). IR at 1.25 times the workload's power is
sign-off's drop at the workload scaled by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Setup slack at SS, hold slack at FF
     - +51.7 ps, +7.0 ps
     - +50.8 ps, +7.1 ps
   * - Port register skew at SS, ``core_clk`` and ``cfg_clk``
     - 15.2 ps, 4.6 ps
     - 15.2 ps, 4.6 ps
   * - Static IR drop at 1.25 times the workload's power, VSS and VDD
     - 2.80%, 1.56%
     - 2.80%, 1.56%
   * - Power at the workload, of it leakage
     - 147.44 mW, 1.81639 mW
     - 147.44 mW, 1.81639 mW
   * - Instances placed
     - 44,312
     - 44,312
   * - Cells added, removed, moved, resized; nets rerouted
     - 648, 0, 0, 0; 202 (against release 1.1)
     - 0, 0, 0, 0; 48
   * - Lines and branches covered; mutants caught, all and control
     - 100%, 99.0%; 100%, 85%
     - 100%, 99.0%; 100%, 85%

Power and leakage do not move at the figures' precision, since no cell is added and the
spares in use drive short nets of the register block. The IR map of release 1.3 is ``doc/ir_map_eco2.png``.

What was not checked
====================

- The gate-level difference rests on random simulation (16,384 patterns, half of them
  reads of 0x2C), not on a proof. The final netlist is proved equal to the twice-patched
  RTL and to its synthesis by sign-off's equiv and rtl checks and by ``make eco2-equiv``.
- The dry run is judged by sign-off's frozen check and equivalence alone; it is not
  timed or signed off as a whole.
