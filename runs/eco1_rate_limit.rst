======================================
eco1: report rate limit as a layout ECO
======================================

Release 1.1 adds the Packet Too Big rate limit of RFC 4443, section 2.4 (f): a token bucket
in the new unit ``frag_rate_limit``, the register ``RPT_LIMIT`` and the counter
``DROP_RPT_LIMIT`` (Rems-FRAG specification, section Report rate limit). Chip integration
already holds release 1.0, so the change is an ECO on its routed database. The RTL, model
and bench changes are the patch ``eco/rate_limit.patch``, which make applies to a copy under
``build/eco1/src``. The patched RTL synthesizes to 32,558 cells against release 1.0's
32,045: 513 more, of them 149 registers (the register's 29 bits, the core-domain sample and
copy of 29 bits each, the 24-bit timer, 4 tokens, the spent flag, the counter's 32 bits and
its event flop) and 7 clock gates.

The ECO stage (``make eco1``, ``flow/eco1.tcl``) reads the routed release database, gives
it the patched netlist through the router's netlist update, hangs the new gates and
registers on leaves of their own beside the existing tree, places the new cells legally in
the free sites with every start cell locked, stitches the new scan flops into the chains,
routes globally and in detail from what is left of the start's wires, and repairs only the
new logic. It reruns no floorplan, global placement, clock tree synthesis or full route.

How the stage came to be
========================

Each row is a run of the ECO stage on the release 1.0 database, timed by the router on its
global routes unless it says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - Run
     - What was seen
     - Fix that followed
   * - eco1a
     - The netlist update, given the synthesized netlist, changed the kind of all 11,067
       scan flops back to plain ones and took out 2,877 hold buffers of the scan paths:
       14,582 cells went and 11,817 came.
     - The patched netlist first takes the release's scan cells and chain order
       (``flow/eco1_scan_netlist.py``). The update then removed 97 cells and added 734.
   * - eco1b
     - The update hung each new clock gate on whichever leaf carried its clock, with up to
       32 registers on the gate's output: setup -226.2 ps and hold -244.9 ps at SS.
     - Each new gate hangs beside the nearest start gate of its clock and drives its
       registers through a buffer of that gate's kind, as every start gate does: hold
       -19.8 ps.
   * - eco1c
     - Setup -168.0 ps from the descriptor head through the judgment into the 4-bit token
       adder, with 78 ps of skew against it.
     - RTL: a spent token leaves the count one cycle later (``spent``), and the count of the
       specification is ``tokens - spent``. Synthesis then met the clock by 7 ps.
   * - eco1d
     - Setup -151.7 ps from ``RPT_LIMIT`` in the register domain through the 29-bit compare
       and its fan-out of 24 into the timer.
     - RTL: the register is sampled into the core domain first, and the compare starts
       from that sample. A write now applies one ``core_clk`` cycle later, as the interface
       states. Synthesis met the clock by 14 ps.
   * - eco1e
     - Repair resized 1,668 to 2,084 start cells and moved 5 of them.
     - Start cells are dont_touch and locked during every repair, and setup repair moves no
       cell. Only the 9 start cells that the update gives another kind may move.
   * - eco1f
     - Sign-off read setup +18.4 ps and hold +4.3 ps, both on start paths: the report
       checksum, whose cones the update partly rebuilt in the patched netlist's form, and
       scan neighbours whose leaf nets now carried the new gates.
     - Synthesis of the patch follows the release run's choices (66 of 68 operators built
       alike). The new cells hang on leaves of their own, each driven by a twin of the
       start leaf's buffer from the same parent net, so no start leaf gains load. Setup
       repair of the new logic aims at 25 ps. Sign-off: +45.2 ps and +7.1 ps.
   * - eco1g
     - 92 of the new core flops went into chain 13, which grew to 810 flops.
     - Each new flop goes to the nearest chained flop whose chain is below its domain's even
       share: chains of 316 and 722 to 727 flops.

What is left of the update's own changes: besides the patch's modules, the update rebuilds
parts of the report checksum's adder cones in the form that the new synthesis gave them,
since it pairs registers by name and the resynthesized netlist builds those sums from other
intermediate nets. The 91 start cells that go are those cones' and the changed decode and
read-back logic's. Each is named in the sign-off configuration's exceptions to the frozen
placement, which the ECO stage's record rebuilds and sign-off compares
(``signoff/rems_frag_eco1.frozen.toml``).

Run so06
========

``make signoff SIGNOFF_OPTIONS=--record`` on a clean checkout of commit 4de6af2, with an
empty HOME, rebuilt release 1.0 and then the ECO, and ran both sign-offs, the own checks of
both layouts, the views and the IR maps. It took 54 minutes::

    SIGNOFF PASS rems_frag: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS rems_frag_eco1: 29 passed; not applicable: lock, antenna, levels, faults, record
    PASS  frozen       6 of 6 items passed
          ports, pins, pin_order, outline: 0 changes; placement: 0 changes
          but the 100 that frozen.except names
    PASS  goals        7 of 7 items passed
          cells_added 1019 (at most 1400); cells_removed 91 (at most 513);
          cells_moved 9 (at most 51); nets_rerouted 1970 (at most 4200)

Release 1.0 came out with so05's figures exactly. ``lock`` found no lock folder beside the
clean checkout. The ECO's IR views first failed, because the IR map looked up the release's
DEF among the run's inputs, which for an ECO run hold the start layout as well. The script
now takes the DEF's own entry, and ``make eco1-ir-views eco1-picture`` passed on the same
build. The own check of the counter's wrap came in a later commit (4a454cf) and was run on
its own: it passes, and fails as planted on a counter that steps by two.

Run rel06
=========

``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit b412279, beside
the lock folder, with an empty HOME, on a machine that held no earlier build. It rebuilt
release 1.0 and then the ECO and ran both sign-offs as releases, the own checks of both
layouts, the views and the IR maps. It took 54 minutes::

    SIGNOFF PASS rems_frag: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS rems_frag_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS  lock         1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       19 of 19 items passed

Both configurations came out with so06's figures exactly (ECO: setup +51.7 ps, hold
+7.0 ps, 147.44 mW, 32,544 cells from synthesis, 7,146.1 um2 of cells), and the record
check found them equal to the committed ones. The own checks of the ECO layout passed: scan
shift through all 16 chains, the four-state run after reset, cells and SLVT share, the
floorplan checks, the counter's wrap and its self-test, the IR map, and the views with a
LEF and pin order equal to release 1.0's. Release 1.1 is this commit.

Equivalence on rel06's build: sign-off's ``equiv`` check compared the ECO's final netlist
with the patched RTL's own synthesis, and its ``rtl`` check compared it with the patched
RTL (6 of 6 items each, with ``scan_en`` at 0). The project's own ``make eco1-equiv`` and
``make eco1-equiv-synth`` then ran on the same build, and the equivalence checker found the
final ECO netlist and the synthesized patched netlist each equivalent to the patched RTL,
registers matched freely and ``scan_en`` held at 0 for the scan netlist.
Figures
=======

Release 1.0 figures are those of run so05, which so06 repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (so05)
     - Release 1.1 ECO (so06)
   * - Setup slack, SS, functional
     - +52.8 ps
     - +51.7 ps
   * - Hold slack, FF, both modes
     - +7.9 ps
     - +7.0 ps
   * - Clock skew at port registers, SS (core_clk, cfg_clk)
     - 14.3 ps, 5.0 ps
     - 15.2 ps, 4.7 ps
   * - Clock slew at register pins, TT
     - 35.0 ps
     - 35.0 ps
   * - Cells from synthesis, by sign-off's count
     - 32,031
     - 32,544
   * - Instances placed, without taps, fill and decap
     - 42,709
     - 43,637
   * - Standard cell area
     - 7,011.5 um2
     - 7,146.1 um2
   * - Power at the workload, of it SRAM (estimate)
     - 147.1 mW, 125.4 mW
     - 147.4 mW, 125.4 mW
   * - IR drop at the workload, VSS and VDD (estimate)
     - 2.24% (15.70 mV), 1.25% (8.73 mV)
     - 2.24% (15.70 mV), 1.25% (8.73 mV)
   * - IR drop at 1.25 times, VSS and VDD (estimate)
     - 2.80% (19.62 mV), 1.56% (10.92 mV)
     - 2.80% (19.63 mV), 1.56% (10.92 mV)
   * - Scan chains: register domain, core domain
     - 287; 718 to 719
     - 316; 722 to 727
   * - Scan flops
     - 11,067
     - 11,216
   * - Coverage, lines and branches
     - 100%, 99.0%
     - 100%, 99.0%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 30 of 30, 17 of 20
   * - Latency, frag_cycles
     - 9, 25
     - 9, 25

The ECO's power is taken over the workload's second pass, which runs under a limit above
its report rate (``[power]`` window from the bench's figures ``power_from_ns`` and
``power_to_ns``, 4,166 ns). The worst setup paths are still in the report checksum
(``u_report.cap_first_q`` to ``group_sum[1][10]``, +51.7 ps), and the worst hold path is
``u_report.previous_upper[21]`` to ``group_sum[1][6]`` (+7.0 ps). No rate-limit path is
among the five worst of either.

The layout picture ``doc/layout_eco1.png`` marks each of the 1,019 added cells. They sit
beside the register block and the report generator in the western leg, where the new logic
reads its neighbours, with the hold and repair buffers along the paths that they serve.

What was not checked
====================

- The three survivors of the mutant draw are release 1.0's (``frag_table.sv`` line 80,
  ``frag_ingress.sv`` line 102, ``frag_desc.sv`` line 126), with the arguments of run
  record len01. None lies in the patch.
- Two edits of the new unit that the bench's own mutation found no port to show: spending a
  token while the limit is off, which every turn-on overwrites by its refill, and the copy
  loading the sample during a core reset, which the reset overrides.
- The bench checks about 98% of the limit's judgments exactly; the rest lie in a window
  that holds a token, a change or a freed slot, and either outcome is taken there
  (specification, section Verification).
