=============================================
fast: release 2.0, the 1.333 GHz grade
=============================================

Release 2.0 lays out release 1.3's function anew at 750 ps in release 1.0's slot (Rems-FRAG
specification, section Fast grade). The grade's netlist is release 1.3's RTL with
``eco/revision_2_0.patch``, synthesized against ``constraints/fast_func.sdc`` with the RVT,
LVT and SLVT libraries. The flow is release 1.0's, with ``flow/fast_settings.tcl`` over its
settings, a spare stage between placement and the clock trees and a stage after routing that
holds the spare registers. Each run below is a whole layout unless it says otherwise.

Trials
======

trial00
-------

Two trial syntheses of the twice-patched RTL against the grade's constraints both met 750 ps
in synthesis's own estimate: with RVT and LVT, 33,057 cells (2,910 LVT); with SLVT added,
32,806 cells (996 SLVT). The first was placed in the released floorplan. Read by family at SS
on the placement's wire estimate, before repair, the worst were the report stream output
(-44.7 ps), the checksum tree (-32.9 ps) and the chain end ``scan_out`` in ``func``
(-31.7 ps); the families that had least margin at 889 ps kept 16 to 54 ps. After the clock
trees and repair, global route read::

    func_slow   setup      5.1 ps  tns        0.0 ps   hold     26.6 ps
    func_fast   setup    150.0 ps  tns        0.0 ps   hold     11.3 ps

No path needed a change of RTL, so the grade went on with Vt, sizing and placement alone.

fast01
------

The grade's own netlist (32,399 cells, 1,254 SLVT) with the spare stage and M8 and M9
shared 11 to 5 for VSS. Routed with no violation in 28 s; sign-off's ``slack`` and
``electrical`` passed (setup +6.4 ps at SS, hold +8.3 ps at FF). Sign-off's ``power`` and
``ir`` failed::

    FAIL  ir           1 of 2 items passed, 719 s
            fail drop/VSS: 2.5376 % (at most 2.4), 17.8 mV at u_fifo.g_slice[0].u_ram.u_macro (20.488, 16.08)
    figures: power_mw=175.15

VDD read 1.85%. The re-share helped VSS by about 5% and cost VDD a quarter: the worst VSS
drop lies in the south-west box, whose pattern was unchanged, 64 um from the only VSS bump
that serves it.

irA, irB
--------

Two layouts that changed the box alone, each with sign-off's ``power`` and ``ir``:

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Run
     - Box
     - VDD
     - VSS
   * - irA
     - 80 um, VDD only in the three slots under its bumps
     - 2.70% (fails)
     - 2.39%
   * - irB
     - 60 um, VDD only in the three slots under its bump
     - 2.10%
     - 2.43% (fails)

The FIFO macros draw from both rails, and the VSS bump at (50, 50) stands where VDD needs
straps too, so each slot given to VSS in the box moved drop to VDD (irA's worst VDD drop is
at FIFO macro 6, beside that bump).

Placed trials of the grid
-------------------------

To see where the rest of the drop lies, grids were compared on placed layouts of the same
netlist. The router's static solver took irB's instance power and each layout's own feed
points, set up as sign-off sets them up; on irB's own placed layout it read 2.07% and 2.38%
against sign-off's 2.10% and 2.43% on the routed one. These figures are estimates for
comparison only:

.. list-table::
   :header-rows: 1
   :widths: 12 58 15 15

   * - Trial
     - Grid against irB
     - VDD
     - VSS
   * - c45
     - box of 45 um
     - 2.03%
     - 2.44%
   * - p8
     - one VDD slot in the box
     - 2.80%
     - 2.12%
   * - m7
     - M7 straps at 1.35 um
     - 1.73%
     - 1.99%
   * - m7w
     - M7 straps twice as wide, at 2.7 um
     - 1.65%
     - 1.96%
   * - m718
     - M7 straps at 1.8 um
     - 1.86%
     - 2.15%
   * - m7orig
     - M7 at 1.35 um with fast01's box and release 1.3's mesh
     - 1.31%
     - 2.18%
   * - f7
     - extra M7 straps at 1.35 um in the FIFO macros' own grid
     - 2.59%
     - 2.61%

M7 is the lever: much of the drop at the FIFO macros lies in the climb from the core grid to
the mesh, which M7 and its vias carry. Straps in the macros' own grid made it worse; why was
not looked into, and the grade does not use them. The release's M7 stands 2.7 um apart for
each rail, a strap of either rail every 1.35 um; the trials' figures are for each rail.

fast02
------

irB with M7 straps at 1.35 um. Global route read -24.9 ps after repair, with the clock trees
25 ps longer, and detailed routing failed with 1,659 violations left after six rounds
(``tools/README.rst`` has the router's lines). M7 kept 733 um of signal wire (32,302 in fast01), since its via arrays to M6 block the
tracks between the straps. Not taken.

fast03
------

irB with M7 straps at 1.8 um (``flow/fast_settings.tcl`` as released). Detailed routing took
397 s, with 19,390 um of signal wire left on M7, and ended with no violation. Sign-off's
``slack``, ``electrical``, ``power`` and ``ir`` passed (run on the same layout built in a
folder of its own; the release flow rebuilt it byte for byte)::

    PASS  ir           2 of 2 items passed, 701 s
    figures: power_mw=175.07 period_ns=0.75 setup_slack_ns=0.009271 hold_slack_ns=0.012465

VDD 1.88% (13.2 mV) and VSS 2.20% (15.4 mV) at the workload's power. Its pins, though, were
placed by the flow's own pin step for the grade's netlist, so the views' LEF differed from
release 1.0's from the 26th line on, and the drop-in failed.

fast04, fast05
--------------

fast03 with the pin step taking release 1.0's pins from its placed DEF. Global route held
(-3.4 ps after repair), but detailed routing left 50 violations, then 44 after a second call
of the router, all at x = 48 to 50 um, y = 150 to 185 um, where the report stream's wires
leave the report macros' pin channel for the north edge. The router named the supply straps over the report macros. fast05 takes every third M7
strap out above the southern leg, back to the release's density there, and keeps 1.8 um in
the southern leg, where the FIFO macros draw. It routed clean in 44 s with 25,672 um of
signal wire on M7, and read +0.7 ps of setup and +9.2 ps of hold on the flow's extraction,
too little in hand.

fast06
------

fast05 with the routed layout's last round aiming at 10 ps of setup slack, free to use SLVT
cells. Sign-off's ``slack`` read +6.9 ps and hold +8.3 ps, but ``electrical`` failed::

    FAIL  electrical   12 of 13 items passed, 147 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_axis_tready

The round's repair had folded the input buffer of ``rpt_axis_tready`` into the logic of its
path to the report's output clock gate, the path that held the least slack. The round now
holds every port's buffer through its repair, and aims at 20 ps, since sign-off read 3 ps
less than the round.

fast07
------

fast06 with the round aiming at 20 ps and holding the port buffers through its repair.
Sign-off read +20.5 ps of setup and +8.2 ps of hold, and ``electrical`` failed on
``rpt_axis_tready`` again: its buffer had gone before the round, in the repair after the
clock trees, and the round had nothing of it left to hold.

fast08
------

fast07 with every port buffer held (``dont_touch``) from the spare stage on, 1,881 of them,
so no repair after placement can fold one away.

fast09
------

fast08 with M9 kept exactly as released, since its straps are the block's supply pins and
fast08's LEF differed from release 1.0's in them (sign-off's frozen check of pins reads the
signal pins and passed; the views' byte comparison of the LEF failed). M8 alone is shared:
13 of 16 slots for VSS, 15 in the south-west box. Placed trials put that between fast08 and
irB (2.16% VDD and 2.09% VSS against 2.07% and 2.38%). The feed points are release 1.0's.
This is release 2.0's layout.

so10: sign-off of release 2.0
=============================

``signoff run signoff/rems_frag_fast.toml --record`` on fast09, built from the files of commit
739a397, ended ``SIGNOFF PASS`` with 30 checks passed::

    PASS  frozen       4 of 4 items passed, 202 s
    PASS  slack        36 of 36 items passed, 175 s
    PASS  ir           2 of 2 items passed
            drop/VDD 2.1766 % (at most 2.4), 15.2 mV at u_fifo.g_slice[2].u_ram.u_macro (50.836, 16.08)
            drop/VSS 2.1473 % (at most 2.4), 15 mV at u_fifo.g_slice[0].u_ram.u_macro (20.488, 16.08)
    SIGNOFF PASS rems_frag_fast: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - fast01
     - fast08 (so09)
     - fast09 (so10)
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +6.4, +8.3 ps
     - +9.3, +11.0 ps
     - +11.5, +10.5 ps
   * - Drop at the workload's power, VDD and VSS
     - 1.85%, 2.54%
     - 1.89%, 2.21%
     - 2.18%, 2.15%
   * - Power, leakage
     - 175.2 mW, 1.82 mW
     - 175.6 mW, 1.82 mW
     - 175.5 mW, 1.82 mW
   * - Instances placed, SLVT
     - 
     - 49,358
     - 48,948, 270 (0.6%)
   * - LEF and pin list against release 1.0
     - pins differ
     - supply pins differ
     - equal

The own checks on fast09 passed: 30 full clusters of spares, 570 spares and 180 tie cells,
60 spare clock pins on ungated leaves (52 on ``core_clk``, 8 behind the test clock mux), 16
revision pairs reading 0x0200; 16 chains of 316 to 727 flops shift; SLVT 270 of 48,948
instances; the floorplan and scan targets. ``make fast-equiv`` proved the final netlist equal
to the patched RTL. The LEF and pin list equal release 1.0's byte for byte.

The views' check of the timing models fails at SS and passes at TT and FF::

    ss input hold   1326 ports, largest difference -12.19 ps at m_axis_tready (fall)
    FAIL hold at s_axil_araddr[0] (rise): slack -215.83 ps with the model, -226.48 ps in the block
    FAIL setup at s_axil_arready (rise): slack 916.44 ps with the model, 905.85 ps in the block
    ss cfg_clk  insertion delay, latest 301.01 ps with the model, 311.14 ps in the block

The model reads the ``s_axil`` ports up to 10.6 ps optimistic, against the check's 10 ps.
The ``araddr`` registers sit on a deep branch of the cfg tree, their clock 312.6 ps after the
edge against a mean of 266 ps, and the model's clock arcs there fall about 10 ps short of
the block's timing at SS. Not mended: it stays an open item, and the integration notes ask
the chip for 11 ps of margin on those ports.

rel09, rel10: release
=====================

Run rel09, ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of d3cc02d with an
empty HOME, rebuilt the five releases in 121 minutes and ended ``SIGNOFF PASS`` as a release
for each::

    SIGNOFF PASS rems_frag: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rems_frag_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rems_frag_spare: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rems_frag_eco2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS rems_frag_fast: 31 passed; not applicable: antenna, levels, faults

Release 2.0's final DEF came out byte for byte as so10's. Its own checks passed up to the
check of the workload's SAIF, which read 190,630 pins against the sign-off run's 190,662::

    FAIL build/fast/views/rems_frag_workload.saif annotates 190630 pins, the sign-off run gives 190662

The 32 pins are the outputs of the revision tie cells, whose flat names keep the slash of
their kept wrapper module; the SAIF reader takes it for the divider. Escaping the slash in
the SAIF gave the same count. ``make`` stopped there, before the picture, the dry run and the
views' checks, which had passed on the same layout before (the picture, the dry run and its
equivalence) or failed as listed (the timing models at SS). Commit 49dfdaf moves the SAIF
check and the views' checks after the dry run and runs both even if one fails. Run rel10,
``make signoff-fast SIGNOFF_OPTIONS=--release`` on the same checkout moved to 49dfdaf,
ended ``SIGNOFF PASS`` as a release in 25 minutes::

    SIGNOFF PASS rems_frag_fast: 31 passed; not applicable: antenna, levels, faults

with so10's figures. The own checks, equivalence, the picture, the dry run (2 nets, frozen
check passed) and its equivalence passed; the SAIF check and the timing models' check at SS
failed as above, and ``make`` ended with an error on them. Both are open items.

Dry run of a metal spin
=======================

``make fast-dry-run`` runs ``flow/fast_revision_eco.tcl`` on release 2.0's routed DEF with
``REVISION`` 0x0201. The stage moves every load of a bit whose value changes from its tie cell
to the open twin, holds every other net as special wiring, routes the changed nets on M2 to
M4 and checks the rules::

    REVISION 0x0201: 1 bits change
      bit 0 to high, 1 loads from _15943_ to u_regs.g_revision_bit\[0\].u_bit/_1_

and the rule check after the stage found no violation.

Two nets changed, the tie-low cell's, which lost its load, and the tie-high cell's, routed on
M1 to M3. Sign-off's frozen check against release 2.0, keeping the base layers and M5 to M9
with their vias, passed (cells added, removed, moved and resized 0, nets rerouted 2), and
``make fast-dry-equiv`` proved the netlist equal to the RTL with ``MINOR`` 1. In the
synthesized netlist bits 1, 3, 4, 5 and 6 drive two pins of one gate, which the stage moves
together. Not released.

Not run
=======

The trials between runs were judged on sign-off's ``slack``, ``electrical``, ``power`` and
``ir`` alone; only so09 and so10 ran every check. The placed trials of the grid are estimates
on another run's instance power. The path families of release 1.3 were not read again at
750 ps; at 889 ps they are run so05's.
