=====================================================
r4: release 4.0, a new base for both grades
=====================================================

Release 4.0 is release 3.1's function with four weaknesses fixed in the RTL and hold
repaired by its cause, laid out anew in the same slot (Rems-FRAG specification, section
Release 4.0). The patch is ``eco/release_4_0.patch`` after release 3.1's five, in a copy
under ``build/r4``. Slacks are the flow's own (``make r4-timing``: its extraction, SS setup
and FF hold, both modes) unless a row says sign-off.

Hold buffers of release 3.1 by cause (hs01)
===========================================

``make hold-causes-3.1`` read release 3.1's final database with its SPEF, both modes at both
corners, and traced each of the 7,206 hold buffers (delay cells and hold repair's own
instances) to the path that it pads. The stage's slacks equal the flow's timing report in all
four scenes (hold +28.6 and +10.9 ps). A second pass removes every hold buffer in memory and
times the chain exits again on placement-estimated wires: the estimate "slack without the
chain" is pessimistic by a median of 3.4 ps (5% to 95%: -0.4 to 12.7 ps), so the counts of
needed buffers lean high.

.. code-block:: text

   cause                            buffers   share  chains  short
   scan hop, same leaf                    2    0.0%       2      0
   scan hop, different leaf            4619   64.1%    3956    331
   macro clock arrival                  941   13.1%     838    252
   functional register to register      193    2.7%     126     55
   port paths                          1451   20.1%     662   1410
   total                               7206  100.0%    5584   2048

Of 11,200 scan hops between registers, 3,417 join flops on one clock leaf and carry 2
buffers; 7,783 cross leaves and carry 4,619, with a median hold skew of 12.6 ps from the 5%
derate of the clock path that the two flops do not share. Only 5 buffers bind in shift
alone. ``u_quote_low`` takes 282 buffers: its clock arrives 10 ps after its launching
registers, and 211 of its paths start at ``cfg_clk`` registers. ``s_axis_tdata`` and
``s_axis_tkeep`` take 1,322 buffers, needed under the zero minimum input delay. The whole
report is ``runs/hold_causes_3_1.txt``.

Order by leaf on release 3.0's placed design (lt01)
===================================================

The clock-tree and global-route stages ran twice from release 3.0's ``7_spare.odb`` in a
folder of their own: once with release 3.0's settings, which gave databases byte for byte
release 3.0's, and once with the chains ordered again by leaf after the trees
(``flow/scan_leaf_order.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0 (as built)
     - Order by leaf
   * - Hold buffers at the clock tree
     - 2,996
     - 1,741
   * - Hold buffers at global route
     - 2,611
     - 1,864
   * - Hold cells on scan hops after global route
     - 3,206
     - 485
   * - Leaf crossings
     - 7,783
     - 864
   * - Global-route wire length
     - 622,533 um
     - 607,629 um
   * - Setup, hold at global route after repair (func_slow)
     - -8.2 ps, +28.0 ps
     - +1.2 ps, +29.1 ps

Hold cells on other paths rose by about 700, mostly port inputs into ``u_ingress``, for a
cause that was not found. All 16 chains shifted in simulation of a netlist written from the
trial's global-route database with its new chain file. The first version ended a chain
wherever its last leaf group lay, and the scan output's functional path fell to -257 ps
before repair, so the group nearest the scan output port is now always last.

Patch and bench runs (r4rtl)
============================

The first version of the patch quieted the macros on ``scan_en`` alone. Its 12 bench runs
passed with both model kinds, but the gate-level run of the tunnel table across a scan load
on release 3.1's netlist, with substitute models quiet on ``scan_en`` alone, kept the table
in 2 of 8 seeds only: with the loaded state still in the flops, the first function edges
after ``test_mode`` fell wrote one row before the reset synchronizers asserted (design
review R48). With the models quiet on ``scan_en``, ``test_mode`` or a low ``core_rst_n``, 8 of
8 passed. The patch therefore drives each wrapper's ``quiet`` with ``scan_en || rst``, and
the specification gives the exit from scan test with the reset pins low.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Run
     - Result
   * - ``make read-port-4.0``, 12 runs with the read-port models and 12 with the
       write-through models
     - 24 of 24 pass
   * - ``make report-rate-4.0``, six patterns of ``rpt_axis_tready``, both models
     - 12 of 12 pass with the bound at 40 cycles; always ready 20 to 40 cycles a report
       (mean 27.2); back to back 400 reports for 699 packets, 4.01 in 7
   * - ``make report-share-selftest``
     - release 3.1's back-to-back run, 400 for 799, 3.50 in 7, fails the share
   * - ``make fifo-full-4.0``, six runs a model
     - 12 of 12 pass; the writer one beat past ``fifo_free`` stops on ``frag_fifo: beat
       written with fifo_free 0`` with both models
   * - ``make scan-table-3.1-fails``, release 3.1's routed netlist, eight seeds
     - every seed fails on the compare alone, 182 to 209 of 1,024 entries changed
   * - ``make scan-table-4.0``, release 4.0's routed netlist, eight seeds
     - 8 of 8 pass, 1,024 entries kept across a load of 826 shifts

Layouts (r401, r402)
====================

Synthesis at 750 ps gave 33,022 cells, 11,735 of them registers (release 3.0: 32,406 and
11,216), and met the clock by 1 ps on its estimate. Each layout ran the release flow once,
with release 3.0's settings and the order by leaf; r402 also kept placement's repair off the
revision bits' nets (below).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (r402; r401 in brackets)
     - Setup func_slow
     - Hold func_fast
     - Hold buffers inserted
   * - Clock tree, after repair
     - +1.7 ps
     - +10.0 ps
     - 1,721 (1,703; release 3.0: 2,996)
   * - Global route, after repair
     - -14.2 ps (-12.5)
     - +10.1 ps
     - 1,583 (1,642; 2,611)
   * - Last round on the routed layout
     - +13.5 ps (+12.0)
     - +13.0 ps (+12.2)
     - 779 (651; 1,590)

The order by leaf cut the crossings from 8,015 to 772. The worst path at global route ran
from ``rpt_axis_tready`` to the clock gate of the report's output register (r401: -12.5 ps;
the port's 405 ps budget is counted from the registers' mean arrival at 335 ps, the gate is
clocked at 160 ps and needs 66 ps of setup), the path that release 3.0 also had on top; the
last round closed it by sizing. Detailed routing left no violation. r402 has 45,144
instances (SLVT 342, 0.8%) against release 3.1's 47,867, and 57.5% of the L core in cells,
taps and macros (release 3.1: 57.4%).

``make hold-causes-4.0`` splits r402's 4,080 hold buffers (``runs/hold_causes_4_0.txt``):

.. code-block:: text

   cause                            4.0 (r402)   3.1
   scan hop, same leaf                    5        2
   scan hop, different leaf             580     4619
   macro clock arrival                  979      941
   functional register to register      927      193
   port paths                          1589     1451
   total                               4080     7206

The functional paths' count rose from 193 to 927, and 861 of them keep 10 ps or more
without their chain by the estimate, so they were put in on an earlier stage's wires and
are no longer needed; the flow has no step that takes such buffers out again. 82 hold
buffers sit where the repair may not remove them (port buffers and held cells), so the
stage's check of its estimate leaves their 42 chains out.

``signoff run signoff/rems_frag_r4_fast.toml --only slack,electrical`` passed on r401 (setup
+16.8 ps, hold +11.9 ps) and on r402 (setup +17.9 ps, hold +12.7 ps, 13 of 13 electrical
items).

Equivalence and dry run
=======================

``make r4-equiv`` proved each final netlist equal to the patched RTL (exit 0). ``make
r4-dry-run`` sets ``MINOR`` 1 by moving bit 0 of ``REVISION`` onto its tie-high cell and
passed sign-off's frozen check against the layout with base layers and M5 to M9 kept (15 of
15; one pin moved, 2 nets rerouted, no cell added, removed, moved or resized) on both
layouts. On r401 ``make r4-dry-equiv`` failed twice, the second time with the reference's
synthesis guiding it: the dry run's netlist differed from the RTL with ``MINOR`` 1 at
``s_axil_rdata[0]``. Synthesis had joined inputs A2 and A3 of one AO32 to bit 0's net, and
placement's repair, which splits tie nets with several pins, had given A3 a tie-low cell of
its own, so the spin moved A2 alone and bit 0 still read 0 through A3. The new own check
``scripts/check_revision_loads.py`` found the same on bits 0, 2, 3, 6 and 7 of r401, and on
bits 1, 3, 4, 5 and 6 of release 2.0 and 1 to 7 of releases 3.0 and 3.1, whose dry runs
moved bit 0 only, which is whole there (design review R55). r402 keeps repair off the
bits' nets at placement (``revision_tie_cells`` in ``flow/r4_settings.tcl``): the check
passes (21 load pins, each on its bit's tie cell) and ``make r4-dry-equiv`` proves the
spin equal to the RTL with ``MINOR`` 1.

Own checks on r402
==================

``make r4-checks`` passed: spares and revision cells against release 3.0's plan (29
clusters, 725 spare instances, 16 bits reading 0x0400), scan shift through the 16 chains
with the read-port models, the scan order hop by hop (11,735 flops) and its self-test,
revision loads and their self-test on release 3.1, the four-state run, SLVT 0.8%, floorplan
and scan targets. ``make scan-table-4.0`` kept all 1,024 entries in 8 of 8 seeds.

Earlier layouts with the new hooks (vl01)
=========================================

The order by leaf sits in the clock-tree stage and the hold on the revision nets in the
placement stage, both behind a setting that only release 4.0's settings give. With both in
the scripts, the working build rebuilt the layouts of releases 1.0 (from placement), 2.0
and 3.0 (from the floorplan) and the ECO stages of releases 1.1, 1.2, 1.3 and 3.1, and
``make release-compare`` found all 14 final DEFs and netlists byte for byte those of run
rel13.

Releases 1.0 to 3.1 side by side (rel14)
========================================

``make signoff SIGNOFF_OPTIONS=--release`` on a clean checkout of commit dbed8ea with an
empty HOME ran the three chains of ``flow/release_chains.txt`` and exited 0 after 12,657 s
(211 minutes; run rel13, one release after another, took 270). Every target passed and
``make release-compare`` found the 14 final DEFs and netlists byte for byte rel13's. From
``build/chains/summary.txt``:

.. code-block:: text

   target                     chain  threads  start s  time s  cores   GiB  result
   release-1.0-build          1.x          8        0     324    2.6   2.9  passed
   release-1.0-signoff        1.x    signoff      324     854    9.9   9.6  passed
   release-1.1-signoff        1.x    signoff     1178    1254    8.3  10.9  passed
   release-1.2-signoff        1.x    signoff     2433    1184    9.1  10.6  passed
   release-1.3-signoff        1.x    signoff     3617    1386    8.0  11.2  passed
   release-2.0-signoff        2.0    signoff     5003    1490    8.1  12.2  passed
   release-3.0-build          3.x          8     1821     686    2.1   3.6  passed
   release-3.0-signoff        3.x    signoff     6494    1524    7.8  11.4  passed
   release-3.1-signoff-fast   3.x    signoff     8018    1508    8.2  12.0  passed
   release-3.1-signoff-base   3.x    signoff     9527    1666    7.6  10.1  passed
   release-3.1-function       3.x    signoff    11193     744    3.4   3.7  passed
   release-3.1-checks         3.x         12    11937     716    1.7   1.7  passed
   elapsed 12653 s (211 min), peak memory 28.3 GiB, mean busy cores 11.5 of 15

The sign-off runs, one at a time, make the critical path: from the end of release 1.0's
build to the start of release 3.1's checks they ran back to back. Every build and check of
the three chains ran beside them. The work on release 4.0 (its layouts, bench runs and
function checks) ran on the same machine for most of the run, which slowed its sign-off
runs (854 to 1,666 s), and the peak memory and busy cores count that work too. A probe of
one sign-off run before the chains existed (release 3.1 at the fast grade, with other work
beside it) took 1,426 s and 23.1 GiB of the machine at its peak. The sign-off runs averaged 7.6 to 9.9 cores, more than the 7 that
the table counts for them, so the machine ran above 15 threads at times.

Sign-off (so14, so15)
=====================

Both ran on r402 with ``--record``, one after the other, each alone on the machine apart from
the end of rel14.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - so14, ``rems_frag_r4_fast``
     - so15, ``rems_frag_r4_base``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS, hold (worst, FF)
     - +17.9 ps, +12.7 ps
     - +81.9 ps, +12.7 ps
   * - Port skew at SS, ``core_clk`` and ``cfg_clk``
     - 7.4 ps, 4.0 ps
     - 7.4 ps, 4.0 ps
   * - Power at the workload (estimate)
     - 145.8 mW
     - 123.2 mW
   * - IR at the workload, VDD and VSS; at 1.25 times (``make r4-ir-maps``)
     - 1.94%, 1.92%; 2.43%, 2.40%
     - 1.64%, 1.62%; 2.05%, 2.03%
   * - Placed cells, cell area, utilization
     - 45,144, 7,461 um2, 46.6%
     - as so14

The function checks with the write-through models (``rems_frag_r4_wt``, ``--only
lock,design,bench,coverage,mutants``) passed: bench 16 of 16, lines 100%, branches 99.0%,
mutants 100%, control 85%, with the three control survivors of earlier releases and none in
the patch. The views of both grades passed their checks at SS, TT and FF, with the LEF and
pin list byte for byte release 1.0's, the SDC read back and the SAIF activity check.

Release runs of release 4.0 and CI (rr01, ci15, ci16)
=====================================================

``signoff run signoff/rems_frag_r4_fast.toml --release`` on commit a0f366c (rr01) was started
beside CI on a clean checkout of the same commit (ci15), whose seven function checks run
side by side. The machine ran out of memory: the kernel killed the sign-off run's main
process after 17 of its checks had passed (the last, rtl, at 726 s), so it ended with no
verdict, and one of CI's mutant runs, repeated under that pressure, failed to run again
(``ERROR mutants``: a run that passed once did not pass again, its log empty), so ci15
failed on ``eco1_function``. Both are failures of the machine's load, not of the design, but
neither run counts. The run of release 4.0's 1.125 GHz configuration with ``--release`` was
stopped to let CI run alone again as ci16. No ``--release`` run of release 4.0 has passed
yet; a whole sign-off run must not share the machine with CI's function checks.

ci16, CI alone on a clean checkout of a0f366c with an empty HOME, passed 27 steps and failed
one in 1,719 s: the release chains' self-test wrote into ``build/chains``, which a clean
checkout lacks. Commit 135610a makes the folder first; the self-test then passed in a fresh
clone. The seven configurations' function checks took 1,305 s side by side, release 4.0's
among them.

Admission, power window and CI (r4adm, r403)
============================================

Three weaknesses of r402 were found against the requirements (design review R56 to R58).

R56. With release 4.0's RTL of r402 and a bench case of a 2,796-byte packet (hop-by-hop of
152 bytes, so ``U`` 192, tunnel MTU 1,500) whose beats after the header window came every
second cycle, the 100-byte packet right behind it left after 11 cycles. A trace of the
fragmenter showed the cause: its last beat, taken at edge ``t``, was popped at ``t + 4``,
and the second fragment's last beat and the four beats of the 212-byte last fragment
followed, so the units owed when the short packet was taken, 7, took 9 cycles. A sweep of
12,960 such pairs at the 192-byte window, each in both of the bench's passes (sizes 1,290 to 4,085 bytes in steps
of 13, ``U`` of 40, 96, 128, 160 and 192, MTUs of 1,280, 1,400 and 1,500, the beats after
the header window every second or third cycle or with random gaps of up to one or two
cycles), gave 11 cycles in 32 of its 25,920 cases, all with ``U`` 192, MTU 1,500 and a last
fragment of 1 to 27 payload bytes. The mend counts in the ingress the extra output beats owed (from the
fragmenter's new ``extra_step``) and the edges until the newest accepted beat can be popped,
and takes a first beat only while their sum is at most 7 as well as the owed count at most
8 (Rems-FRAG specification, section Admission). On the same sweep every case met the bound
at every window from 96 to 192 bytes (at 192: 263 cases at 10 cycles, the rest at 7 to 9),
and an assertion
that the count of extra beats is 0 whenever the block is empty held in all 12 bench runs.
The first try saturated the count at 0; the errors run then left it at 1 after a 9,000-byte
packet cut for a small MTU, whose second fragment starts before its sum is in, so the count
is two's complement. The bench's ingress gaps run now sends eight of the failing pairs
(2,796, 2,785, 2,811 and 4,085 bytes, beats every second and every third cycle): r402's
RTL fails all eight with 11 cycles, as do release 3.1's RTL and release 1.0's with their own
benches given the same cases; the mended RTL passes with 10. In the workload at most one
extra beat is owed when a first beat is taken, and its packets still take 25 cycles.

R57. The workload's power window ran from the start of the pass under the limit to its end.
The bench now opens it half a cycle before the pass's first accepted packet beat and closes
it half a cycle after its last output beat on either stream: 3,990 edges of traffic, against
the 4,686 cycles of the old window, which began 541 cycles before the first beat and ended
156 after the last. ``make power-window-selftest`` runs the workload with the old window
and the run fails on that check alone. A first version of the change called the tests from
two places, and the simulator's C++ model of the bench, which then held every test twice,
took over 40 minutes to compile; the call is now in one place (9 minutes).

R58. CI now runs ``make r4-spare`` (synthesis, placement with the constraint checks, spares),
``signoff run signoff/rems_frag_r4_fast.toml --early`` on its placed DEF and ``make
r4-equiv-placed``, and ``make window-sweep-4.0`` and ``make power-window-selftest``.

Layout r403 ran the release flow once on the new netlist with r402's settings. Synthesis at
750 ps gave 33,661 cells, 11,750 of them registers (r402: 33,022 and 11,735), and met the
clock by 1 ps on its estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage (r403; r402 in brackets)
     - Setup func_slow
     - Hold func_fast
     - Hold buffers inserted
   * - Clock tree, after repair
     - -6.2 ps (+1.7)
     - +10.0 ps
     - 1,633 (1,721)
   * - Global route, after repair
     - -13.2 ps (-14.2)
     - +11.8 ps
     - 1,768 (1,583)
   * - Last round on the routed layout
     - +9.0 ps (+13.5)
     - +12.6 ps (+13.0)
     - 578 (779)

The worst path at every stage runs from ``rpt_axis_tready`` to the clock gate of the report's
output register, as in r402; the ingress's ready path is not among the worst. The hold split
(``make hold-causes-4.0``, ``runs/hold_causes_4_0.txt``) counts 4,010 buffers: 627 on scan
hops across leaves, 0 on one leaf, 909 into macros, 662 functional (603 of them keep 10 ps or
more without their chain by the split's estimate) and 1,812 on port paths. The chains hold
316 flops in the register domain and 762 or 763 in each core chain (11,750 in all), a load
of 827 shifts.

Own checks on r403: spares and revision cells against release 3.0's plan (29 clusters, 725
spare instances, largest distance 54.96 um, 16 bits reading 0x0400), every one of the 20
load pins of the revision bits on its bit's own tie cell (self-test on release 3.1: 7 of 23
off), scan shift through 16 chains, scan order hop by hop for 11,750 flops (self-test with
two flops swapped fails), the four-state run (every control output known 126 cycles after
reset), 271 of 46,118 instances SLVT (0.6%), floorplan and scan targets, equivalence of the
final netlist to the patched RTL, the 24 runs of ``make read-port-4.0``, the 12 of ``make
report-rate-4.0`` and of ``make fifo-full-4.0`` with the overrun stopped on its assertion,
``make scan-table-4.0`` (1,024 entries kept in 8 of 8 seeds; release 3.1's netlist loses 182
to 209 on every seed), ``make window-sweep-4.0`` (16 of 16 runs, at most 9 cycles at 96 to
160 bytes and 10 at 192), and the dry run of a metal spin to ``MINOR`` 1 (frozen check 15 of
15, proved equal to the RTL with ``MINOR`` 1).

Sign-off of r403 (so16, so17)
=============================

Both ran on r403 with ``--record``, one after the other, with light own checks beside them.
They replace so14 and so15, whose layout r402 had the old admission rule and whose power
window held the set-up and drain.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - so16, ``rems_frag_r4_fast``
     - so17, ``rems_frag_r4_base``
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at SS, hold (worst, FF)
     - +7.6 ps, +12.5 ps
     - +71.6 ps, +12.5 ps
   * - Worst setup path; the ingress's ``s_axis_tready`` register
     - ``rpt_axis_tready`` to the report's output clock gate; +34.8 ps
     - the same
   * - Port skew at SS, ``core_clk`` and ``cfg_clk``
     - 16.9 ps, 2.1 ps
     - 16.9 ps, 2.1 ps
   * - Power window (bench figures)
     - 4,008 to 7,001 ns
     - 4,750 to 8,298 ns
   * - Power at the workload (estimate), goal
     - 157.7 mW, at most 158
     - 133.2 mW, none
   * - IR at the workload, VDD and VSS; at 1.25 times (``make r4-ir-maps``)
     - 2.13%, 2.10%; 2.66%, 2.63%
     - 1.80%, 1.77%; 2.25%, 2.22%
   * - Bench latency figures: workload, most of any run
     - 9, 10 cycles
     - 9, 10 cycles
   * - Placed cells, cell area, utilization
     - 46,118, 7,514 um2, 46.8%
     - as so16

The function checks with the write-through models (``make release-4.0-function``, on
``rems_frag_r4_wt``) passed: bench 16 of 16, coverage and mutants (100%, control 85%), with
the same three control survivors as so16 and so17 (``frag_table.sv`` line 81,
``frag_ingress.sv`` line 111 and ``frag_desc.sv`` line 126, all of release 1.3's code) and
none in the patch. The views of both grades passed their checks at SS, TT and FF (models
within +10 and -25 ps, LEF and pin list byte for byte release 1.0's, both SDC files read
back, the SAIF activity check).

CI and release runs of r403 (ci17, ci18, rr02, rr03)
====================================================

ci17, CI on a clean checkout of 0180f9d with an empty HOME, started its seven function checks
at once, as before. Each compiles three models of its bench, up to 15 GiB together for a few
minutes, and the machine's 47 GiB ran out: three mutant compiles were killed (``c++: fatal
error: Killed signal``), so ``fast_function``, ``rp_function`` and ``r4_function`` failed,
and the run was stopped. ``scripts/ci.sh`` now starts each function check once 3 minutes
have passed since the one before and 24 GiB are free, in the background, and runs the other
steps beside them. ci18 on a clean checkout of 8d7d535 with an empty HOME passed 32 steps of
32 in 1,912 s, the new release 4.0 steps among them (``r4_layout``, ``r4_early`` in 198 s,
``r4_equivalence``, ``window_sweep_4_0``, the power window's self-test); the checks started
at 0, 180, 360, 540, 721, 901 and 1,081 s, and the least memory free was 26 GiB.

``signoff run signoff/rems_frag_r4_fast.toml --release`` on layout r403 at commit 1104b53
(rr02), alone on the machine, ended ``SIGNOFF PASS`` with 31 checks as a release, the lock and
the record among them (19 figures within 2% of ``runs/signoff.csv``), in about 36 minutes.
``signoff run signoff/rems_frag_r4_base.toml --release`` on the same layout and commit (rr03),
alone, ended ``SIGNOFF PASS`` with 31 checks as a release, the record among them, in about
40 minutes. No ``make signoff`` of the whole with release 4.0's chain was run.
