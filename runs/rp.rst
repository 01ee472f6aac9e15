==========================================================
rp: release 3.1, the fetch fix by metal on release 3.0
==========================================================

Release 3.1 makes the report generator take every fetched quote row out of the macros at
the next edge (Rems-FRAG specification, section Macro read ports), on release 3.0's routed
database, with its spare cells and metal alone. The patch is ``eco/quote_fetch.patch`` after
release 3.0's four, in a copy under ``build/rp``. The stage is release 1.3's
(``flow/eco2.tcl``) with its own plan, ``flow/quote_fetch_eco.txt``, followed by release
3.0's revision stage for ``MINOR`` 1 and a stage that holds the spares again. Slacks below
are the flow's own (``make rp-timing``: its extraction, SS setup and FF hold, both modes)
unless a row says sign-off.

Read-port runs (rd01)
=====================

``make read-port-1.3``, ``read-port-3.0`` and ``read-port-3.1`` ran the 12 bench runs of each
release's RTL with the read-port models and with the write-through models, on the files of
commit 6ff3da5 (``make report-rate`` again on those of 5049994, with the bound below). Release 1.3 passed 0 of 24 (the input buffer's beat 1 waits over a free
read edge, ``directed`` fails at edge 592), release 3.0 passed 22 of 24 (``random`` seed 8
fails at edge 6,901 with both models, a report's checksum wrong), release 3.1 passed 24 of
24. ``make read-port-selftest`` saw both two-port models stop a same-row read and write.
``make fifo-full`` filled the input buffer to 64 unread rows about 700 times in each of six
runs a model and passed, and its writer one beat past ``fifo_free`` failed at cycle 1,132 on
the bench's own count of unread beats. ``make report-rate`` gave the rates of the
specification's table.

The first attempt at the patch let a fetch go with ``rpt_axis_tready`` high, so the stream
kept one beat a cycle; its 12 runs with the read-port models passed as well, and it was
dropped for the layout reasons below, not for its function.

Trials of the metal fix
=======================

Each trial ran the fix stage from release 3.0's routed DEF, then the revision stage and the
flow's timing report. Release 3.0 reads +13.8 ps setup at SS and +10.9 ps hold at FF there.

.. list-table::
   :header-rows: 1
   :widths: 8 40 14 14 24

   * - Trial
     - Plan
     - Setup at SS
     - Hold at FF
     - Outcome
   * - rp01
     - ``rpt_axis_tready`` and ``rpt_axis_tvalid`` gate release 3.0's fetch net
       ``net7998`` ahead of its one load, 5 spares
     - -334.1 ps, 17 ends
     - +10.9 ps
     - the send counters' cone behind a late fetch; ``sram_valid`` computes the fetch again
       and was missed
   * - rp02
     - a spare clock gate on the send state's flops, enabled by the fetch's room, with its
       test enable on ``scan_en``
     - 
     - 
     - refused by the stage: the ``scan_en`` net ``net496`` has wires on M5 to M7
   * - rp03
     - rp02 with the test enable on ``net494``, a leaf of the ``scan_en`` tree on M4 and
       below, 11 spares
     - -196.8 ps
     - -12.9 ps
     - ``rpt_axis_tready`` twice across the block to the quote gates' enables; the gated
       flops' clock 40 ps later than their scan neighbours
   * - rp04
     - the macros read on every request (so their enables keep release 3.0's logic), the
       gate on the six send flops, 9 spares
     - -39.2 ps
     - -4.0 ps
     - the port buffer of ``rpt_axis_tready`` now drives 58 um of wire: its output gate's
       enable -39.2 ps, ``count_rpt_sent`` -7.5 ps; hold on the gated flops' scan inputs
   * - rp05
     - room judged from registered state alone (the patch as released), gated at the fetch
       net, ``rpt_axis_tvalid`` taken from its flop, 7 spares
     - -41.6 ps
     - +10.9 ps
     - two gates ahead of the send counters' cone (``send_beat[3]``), and the flop's
       output drives the ``rpt_axis_tvalid`` port 11.9 ps late with the new load
   * - rp06
     - rp05 with ``rpt_axis_tvalid`` from the flop's port inverter ``net7285``
     - 
     - 
     - refused by the stage: ``net7285`` has wires on M5 and M6
   * - rp07
     - the fetch and its complement made by one gate each from release 3.0's inverted
       fetch, loads moved to them; ``rpt_axis_tvalid`` from its hold buffer's output
       ``net10528``; 8 spares
     - +13.8 ps
     - +10.9 ps
     - released: both slacks as release 3.0's

rp01 showed the limit of any plan with ``rpt_axis_tready`` in the fetch: the port arrives
405 ps after the clock's insertion, the send counters need some 300 ps after the fetch, and
only the gate enables (rp03, rp04) could take a late signal. rp04 met every path of the fix
itself, and what broke was release 3.0's own ``rpt_axis_tready`` path, whose port buffer
has no spare near it to drive the wire. With room judged from registered state the port
stays out of the fetch, and rp05 and rp07 only had to keep release 3.0's fetch arrival.
rp07 puts the new fetch one gate after release 3.0's first inverter, at the same depth as
before.

rp07 in numbers: 36 pin connections in the plan, 20 nets changed and routed again on M2 to
M4 (8 of them new), 0 routing violations; spares of cluster c15 in use: AND2, AO21, AOI22, INV, AO22,
NAND2, NOR2, OR2, with 11 left there and 29 of each other kind in the block. The revision
stage moved bit 0 to its tie-high cell (2 nets). The final DEF and netlist are the same
before and after the hold stage, which sets ``dont_touch`` only.

Checks of the layout
====================

- ``make rp-equiv``: the final netlist equals the patched RTL (equivalent, 14 boxes compared
  at their pins).
- ``make rp-checks``: spares and revision cells (29 full clusters, c15 with 8 in use, 16 bits
  reading 0x0301, ``dont_touch`` on every held cell and net), scan shift through the 16
  chains, the four-state run with the read-port models, 47,867 instances with 274 SLVT
  (0.6%), floorplan and scan targets.
- ``make rp-mask-list`` against release 3.0's GDS: 46 layers compared, 6 changed (M2, V1,
  V2, M3, V3, M4), all within the allowed metal and via layers, within (39.4, 118.7) to
  (97.8, 138.2) um.

Probe of the patch
==================

Sign-off's mutants drew no change in the patch's lines (30 of 30 caught, control 17 of 20,
release 3.0's three survivors). Five hand-made changes of ``row_room`` were run through the
report generator's own bench with the read-port model, stream patterns random 50% and 75%,
every other cycle and bursts:

- ``row_room`` always 1 (release 3.0's fetch), and each of the three products of the
  two-of-three term dropped: each fails at least one pattern on a report beat that waited
  across a capture write (``read_valid && skid_valid`` dropped fails only random 50% and
  bursts).
- The ``rpt_axis_tvalid`` term dropped, which only waits more: every pattern passed, so the
  bench then had no check that could see it. It now fails a report that takes more than the
  specification's 46 cycles with the stream always ready (``+cycles_bound``, in
  ``make report-rate``), and this change fails it at edge 195 (48 cycles).

Sign-off
========

so12, ``signoff run signoff/rems_frag_rp_fast.toml --record`` on the layout of commit
16cbba6: ``SIGNOFF PASS rems_frag_rp_fast: 30 passed``. Frozen 15 of 15 against release
3.0 (ports, pins, pin order, outline, base layers, M5 to M9 and V4 to V8 with 0 changes);
goals 9 of 9 (cells added, removed, moved, resized 0; nets rerouted 22 of at most 30); setup
+17.4 ps at SS (``rpt_axis_tready`` into the report's output clock gate, release 3.0's
path), hold +10.7 ps at FF; power 145.85 mW at the workload; IR 1.94% on VDD and 1.92% on
VSS at the workload (limit 2.4%); port register skew 10.3 ps (``core_clk``) and 3.0 ps
(``cfg_clk``) at SS; bench 16 of 16 with the read-port models, lines 100%, branches 99.0%,
mutants 100% and control 85%. Sign-off's gate-level simulation passed 24 of 24 (the 12
runs on the synthesized and on the routed netlist).

so13, ``signoff run signoff/rems_frag_rp_base.toml --record`` on the same layout:
``SIGNOFF PASS rems_frag_rp_base: 30 passed``. Frozen 4 of 4 against release 1.3 (ports,
pins, pin order, outline); goals 3 of 3; setup +81.4 ps at SS (the same path), hold +10.7 ps
at FF; power 123.25 mW at the workload at 889 ps, against release 1.3's 147.4 mW, since the
gated SRAM clocks of release 3.0 come along; IR 1.64% on VDD and 1.62% on VSS at the
workload; port register skew 10.3 ps and 3.0 ps at SS (limits 44.5 ps and 88.9 ps); bench,
coverage and mutants as so12.

The IR maps at 1.25 times each grade's workload power (``make rp-ir-maps``): 2.43% on VDD and
2.39% on VSS at 1.333 GHz, 2.05% and 2.02% at 1.125 GHz, against 3%. The views of both grades
passed their checks (LEF and pin list byte for byte release 1.0's, models at SS, TT and FF,
SDC read back, SAIF with every pin's activity).

The write-through configuration, ``signoff run signoff/rems_frag_rp_wt.toml --only
lock,design,bench,coverage,mutants``, ended ``SIGNOFF PARTIAL`` with those 5 passed: bench
16 of 16, lines 100%, branches 99.0%, mutants 100% and control 85%.

rel13 and ci14
==============

Run rel13, ``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit 5049994
with an empty HOME, rebuilt every release and ended ``SIGNOFF PASS`` for each as a release,
``rems_frag_rp_fast`` and ``rems_frag_rp_base`` with 31 checks each (the lock and the record
of so12's and so13's figures among them), ran release 3.1's own checks, read-port runs,
equivalence, mask list, picture, IR maps and the views of both grades, and exited 0 in
270 minutes. Its release 3.1 and release 3.0 final DEF and netlist are byte for byte
those of so12, so13 and so11. Run ci14, ``.ci/run`` on a clean checkout of commit e106ff4
with an empty HOME beside rel13: 24 passed, 0 failed, 1,613 s.

Not run
=======

No power estimate was made for the fix before routing: it adds 8 gates on a path that
switches only while a report is sent. The full-rate fetch was not tried as a new layout
(which would be release 4.0); the specification says why the rate is accepted.
