====
Runs
====

One row for each run that decided something. Slack is in ps at the slow corner (SS) for
setup and the worst of the fast corner (FF) in both modes for hold, from the flow's own
extracted timing unless the row says sign-off. Area is standard cells and macros after
repair, without fill. The records beside this file give the cause and fix of each.

.. list-table::
   :header-rows: 1
   :widths: 12 18 14 9 7 9 9 7 10 25

   * - Run
     - Netlist
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - syn01
     - RTL of ec8664c, window 128
     - synthesis
     - +2 (estimate)
     - 0
     -
     -
     -
     - 12,794
     - syn01
   * - cts1
     - syn01
     - clock tree
     - -249.7
     -
     - -323.5
     -
     -
     -
     - lay01
   * - cts2
     - syn01
     - clock tree and repair
     - +9.5
     -
     - -46.0
     -
     -
     - 14,990
     - lay01
   * - cts5
     - syn01
     - clock tree and repair
     - +17.1
     - 0
     - +5.3
     -
     -
     - 14,432
     - lay01
   * - drt6
     - syn01
     - detailed route
     - +31.8
     - 0
     - +6.4
     - 0
     - 13
     - 14,530
     - lay02
   * - dev3
     - syn01
     - final and one ECO round
     - +23.7
     - 0
     - +9.2
     - 0
     - 0
     - 14,606
     - lay02
   * - dev7
     - syn01
     - final
     - +35.7
     - 0
     - +5.7
     - 0
     - 0
     - 14,645
     - lay02
   * - so01
     - dev7 layout
     - whole sign-off
     - +45.6 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0
     - 14,645
     - so01
   * - ir01
     - RTL of ddc1e8e
     - final, sign-off power and ir
     - +37.3
     - 0
     - +7.8
     - 0
     - 0
     -
     - ir01
   * - so02
     - ir01 layout
     - whole sign-off, PASS
     - +44.2 (sign-off)
     - 0
     - +5.3 (sign-off)
     - 0
     - 0
     - 14,439
     - so02
   * - win01a
     - RTL of 0100744, window 192, grid ir03
     - final, sign-off slack
     - +31.6 (sign-off)
     - 0
     - +1.7 (sign-off)
     - 0
     - 0
     -
     - win01
   * - win01b
     - as win01a, hold repair to 10 ps
     - final, sign-off slack
     - +29.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     -
     - win01
   * - so03
     - win01b layout, commit 9625f6f
     - whole sign-off, FAIL (rebuilt)
     - +29.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 14,892
     - so04
   * - so04
     - win01b layout, commit 925fc23
     - whole sign-off
     - +29.4 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0
     - 14,892
     - so04
   * - len01a
     - RTL of a first length-error fix, not kept
     - final, sign-off slack
     - +34.7 (sign-off)
     - 0
     - +7.7 (sign-off)
     - 0
     - 0
     -
     - len01
   * - len01b
     - RTL of b3f17c8, die following the netlist (186.30 um)
     - final, sign-off slack
     - +23.9 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 0
     - 0
     -
     - len01
   * - len01c
     - RTL of b3f17c8, die fixed at 186.03 um (dd579c2)
     - final, sign-off slack
     - +52.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     -
     - len01
   * - so05
     - len01c layout, commit c84487d
     - whole sign-off, PASS
     - +52.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 14,805
     - so05
   * - rel05
     - so05 layout, commit ec348b9
     - whole sign-off with ``--release``, PASS
     - +52.8 (sign-off)
     - 0
     - +7.9 (sign-off)
     - 0
     - 0
     - 14,805
     - so05
   * - eco1a
     - RTL of the first patch, release 1.0 layout
     - netlist update only
     -
     -
     -
     -
     -
     -
     - eco1
   * - eco1b
     - as eco1a, scan chains kept
     - ECO global route
     - -226.2 (global route)
     -
     - -244.9 (global route)
     - 0
     -
     -
     - eco1
   * - eco1f
     - patch as in 4de6af2, own leaves
     - ECO, sign-off slack
     - +45.2 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     -
     - eco1
   * - so06
     - release 1.0 and ECO, commit 4de6af2
     - whole sign-off of both, PASS
     - +51.7 (sign-off, ECO)
     - 0
     - +7.0 (sign-off, ECO)
     - 0
     - 0
     - 14,940
     - eco1
   * - rel06
     - release 1.0 and ECO, commit b412279
     - whole sign-off of both with ``--release``, PASS
     - +51.7 (sign-off, ECO)
     - 0
     - +7.0 (sign-off, ECO)
     - 0
     - 0
     - 14,940
     - eco1
   * - spare3
     - release 1.1 and spares, trial
     - spare stage, partial sign-off
     - +51.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 15,007
     - spare
   * - so07
     - release 1.1 and spares, commit 09c6417
     - whole sign-off of the spares, PASS
     - +51.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0
     - 15,009
     - spare
   * - rel07
     - releases 1.0, 1.1 and 1.2, commit ed9f96a
     - whole sign-off of the three with ``--release``, PASS
     - +51.7 (sign-off, 1.2)
     - 0
     - +7.0 (sign-off, 1.2)
     - 0
     - 0
     - 15,009
     - spare
   * - rev0
     - release 1.2 and one trial spare
     - held-wire routing trial
     - 
     - 
     - 
     - 0
     - 0
     - 15,009
     - eco2
   * - rev1
     - release 1.2 and the revision fix, commit 27774d1
     - metal fix stage, partial sign-off
     - +50.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 15,009
     - eco2
   * - rev3
     - release 1.2 and the revision fix, commit 6170403
     - whole sign-off before the bench change, record missing
     - +50.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 15,009
     - eco2
   * - rev4
     - release 1.2 and the revision fix, commit 1809177
     - metal fix stage with the supply pins last, views
     - +35.6
     - 0
     - +7.5
     - 0
     - 0
     - 15,009
     - eco2
   * - dry
     - release 1.3 with MINOR 4, not released
     - select wires moved, frozen check
     - 
     - 
     - 
     - 0
     - 0
     - 15,009
     - eco2
   * - so08
     - release 1.2 and the revision fix, commit 2fd35e4
     - whole sign-off of the metal fix, PASS
     - +50.8 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 15,009
     - eco2
   * - rel08
     - releases 1.0 to 1.3, commit f5c469c
     - whole sign-off of the four with ``--release``, PASS
     - +50.8 (sign-off, 1.3)
     - 0
     - +7.1 (sign-off, 1.3)
     - 0
     - 0
     - 15,009
     - eco2
   * - trial00
     - RTL of 1.3 at 750 ps, RVT and LVT
     - global route
     - +5.1
     - 0
     - +11.3
     - 0
     - 
     - 
     - fast
   * - fast01
     - the grade's netlist, 32,399 cells
     - sign-off slack and IR, IR FAIL
     - +6.4 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 
     - fast
   * - irA
     - fast01, 80 um box
     - sign-off IR, VDD FAIL
     - 
     - 
     - 
     - 0
     - 0
     - 
     - fast
   * - irB
     - fast01, 60 um box
     - sign-off IR, VSS FAIL
     - 
     - 
     - 
     - 0
     - 0
     - 
     - fast
   * - fast02
     - irB, M7 at 1.35 um
     - detailed route, FAIL
     - -24.9 (global route)
     - 
     - +10.4
     - 0
     - 1,659
     - 
     - fast
   * - fast03
     - irB, M7 at 1.8 um
     - sign-off slack and IR, pins differ
     - +9.3 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0
     - 
     - fast
   * - fast05
     - fast03, release 1.0's pins, M7 thinned north
     - routed
     - +0.7
     - 0
     - +9.2
     - 0
     - 0
     - 
     - fast
   * - fast06
     - fast05, last round at 10 ps
     - sign-off slack, electrical FAIL
     - +6.9 (sign-off)
     - 0
     - +8.3 (sign-off)
     - 0
     - 0
     - 
     - fast
   * - so09
     - fast08, port buffers held
     - whole sign-off, PASS; LEF supply pins differ
     - +9.3 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 0
     - 0
     - 15,349
     - fast
   * - so10
     - fast09, M9 as released, commit 739a397
     - whole sign-off, PASS
     - +11.5 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 15,309
     - fast
   * - fastdry
     - release 2.0 with MINOR 1, not released
     - one bit's wire moved, frozen check
     - 
     - 
     - 
     - 0
     - 0
     - 15,309
     - fast
   * - rel09
     - releases 1.0 to 1.3 and 2.0, commit d3cc02d
     - whole sign-off of the five with ``--release``, PASS; stopped at the SAIF check of 2.0
     - +11.5 (sign-off, 2.0)
     - 0
     - +10.5 (sign-off, 2.0)
     - 0
     - 0
     - 15,309
     - fast
   * - rel10
     - release 2.0, commit 49dfdaf
     - sign-off of 2.0 with ``--release`` and its own checks
     - +11.5 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 0
     - 0
     - 15,309
     - fast
   * - lp01
     - release 3.0, patched copy (32,454 cells), release 2.0's settings
     - routed and last round; sign-off slack, electrical, power
     - +17.7 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 15,224
     - lp
   * - lp02, so11
     - lp01 with its own spare plan (29 clusters), commit 521d5e0
     - whole sign-off, PASS (30 checks), 145.8 mW; own checks, views, dry run
     - +17.7 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 15,224
     - lp
   * - rel12
     - releases 1.0 to 1.3, 2.0.1 and 3.0, commit 51e702d
     - whole sign-off of the six with ``--release``, PASS each, every own check, exit 0
     - +17.7 (sign-off, 3.0)
     - 0
     - +10.7 (sign-off, 3.0)
     - 0
     - 0
     - 15,224
     - fast_views, lp
   * - rd01
     - releases 1.3, 3.0 and 3.1 RTL with the read-port models, commit 6ff3da5
     - 12 bench runs each with two models; unit benches
     -
     -
     -
     -
     -
     -
     - rp
   * - rp01
     - release 3.0 routed DEF, fetch gated with ``rpt_axis_tready``
     - metal fix, flow timing
     - -334.1
     - -3297.1
     - +10.9
     - 0
     - 0
     - 7,430
     - rp
   * - rp02
     - as rp01, a spare clock gate on the send state
     - refused by the fix stage (``scan_en`` net on M5 to M7)
     -
     -
     -
     -
     -
     -
     - rp
   * - rp03
     - rp02 with a ``scan_en`` leaf on M4
     - metal fix, flow timing
     - -196.8
     - -815.1
     - -12.9
     - 0
     - 0
     - 7,430
     - rp
   * - rp04
     - macros read on each request, gate on six send flops
     - metal fix, flow timing
     - -39.2
     - -48.3
     - -4.0
     - 0
     - 0
     - 7,430
     - rp
   * - rp05
     - room from registered state (the released patch)
     - metal fix, flow timing
     - -41.6
     - -85.8
     - +10.9
     - 0
     - 0
     - 7,430
     - rp
   * - rp06
     - rp05, ``rpt_axis_tvalid`` from the port inverter
     - refused by the fix stage (net on M5 and M6)
     -
     -
     -
     -
     -
     -
     - rp
   * - rp07
     - rp05, fetch and its complement one gate after release 3.0's
     - metal fix, MINOR 1, flow timing
     - +13.8
     - 0
     - +10.9
     - 0
     - 0
     - 7,430
     - rp
   * - so12
     - rp07 at 1.333 GHz, commit 16cbba6
     - whole sign-off, SIGNOFF PASS (30)
     - +17.4 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 7,430
     - rp
   * - so13
     - rp07 at 1.125 GHz, commit 16cbba6
     - whole sign-off, SIGNOFF PASS (30)
     - +81.4 (sign-off)
     - 0
     - +10.7 (sign-off)
     - 0
     - 0
     - 7,430
     - rp
   * - ci14
     - commit e106ff4, clean checkout, empty HOME
     - CI, 24 passed, 0 failed, 27 minutes beside rel13
     -
     -
     -
     -
     -
     -
     - rp
   * - rel13
     - releases 1.0 to 1.3, 2.0.1, 3.0 and 3.1, commit 5049994
     - whole sign-off of the eight configurations with ``--release``, PASS each, every own check, exit 0
     - +17.4 (sign-off, 3.1 at 1.333 GHz)
     - 0
     - +10.7 (sign-off, 3.1)
     - 0
     - 0
     - 7,430
     - rp
   * - hs01
     - release 3.1's routed layout
     - hold buffers by cause, 7,206 split
     -
     -
     - +10.9
     -
     -
     -
     - r4
   * - lt01
     - release 3.0's placed design, chains ordered by leaf
     - global route, trial
     - +1.2
     - 0
     - +29.1
     - 0
     -
     -
     - r4
   * - r401
     - release 4.0 patch, first layout
     - routed, last round, flow timing; dry run's equivalence failed
     - +12.0
     - 0
     - +12.2
     - 0
     - 0
     -
     - r4
   * - r402
     - r401 with the revision nets kept from repair
     - routed, last round, flow timing
     - +13.5
     - 0
     - +13.0
     - 0
     - 0
     - 7,461
     - r4
   * - rel14
     - releases 1.0 to 1.3, 2.0.1, 3.0 and 3.1, commit dbed8ea
     - the three chains side by side with ``--release``, PASS each, every own check, exit 0, 211 minutes
     - +17.4 (sign-off, 3.1 at 1.333 GHz)
     - 0
     - +10.7 (sign-off, 3.1)
     - 0
     - 0
     - 7,430
     - r4
   * - so14
     - r402 at 1.333 GHz, commit d91c04f
     - whole sign-off, SIGNOFF PASS (30)
     - +17.9 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0
     - 7,461
     - r4
   * - so15
     - r402 at 1.125 GHz, commit d91c04f
     - whole sign-off, SIGNOFF PASS (30)
     - +81.9 (sign-off)
     - 0
     - +12.7 (sign-off)
     - 0
     - 0
     - 7,461
     - r4
   * - rr01
     - r402 at 1.333 GHz with ``--release``, commit a0f366c
     - killed by the machine's memory limit beside ci15, no verdict
     -
     -
     -
     -
     -
     -
     - r4
   * - ci15
     - commit a0f366c, clean checkout, empty HOME
     - CI, failed on a mutant rerun under memory pressure beside rr01, stopped
     -
     -
     -
     -
     -
     -
     - r4
   * - ci16
     - commit a0f366c, clean checkout, empty HOME, alone
     - CI, 27 passed, 1 failed (the chains' self-test lacked its folder, fixed in 135610a), 29 minutes
     -
     -
     -
     -
     -
     -
     - r4
   * - r403
     - release 4.0 with the admission fix and the new power window (commit f402454)
     - routed, last round, flow timing
     - +9.0
     - 0
     - +12.6
     - 0
     - 0
     - 7,514
     - r4
   * - so16
     - r403 at 1.333 GHz
     - whole sign-off, SIGNOFF PASS (30)
     - +7.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0
     - 7,514
     - r4
   * - so17
     - r403 at 1.125 GHz
     - whole sign-off, SIGNOFF PASS (30)
     - +71.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0
     - 7,514
     - r4
   * - ci17
     - commit 0180f9d, clean checkout, empty HOME
     - CI, seven function checks at once ran out of memory, three mutant compiles killed, stopped
     -
     -
     -
     -
     -
     -
     - r4
   * - ci18
     - commit 8d7d535, clean checkout, empty HOME
     - CI with the staggered function checks, 32 passed, 0 failed, 32 minutes
     -
     -
     -
     -
     -
     -
     - r4
   * - rr02
     - r403 at 1.333 GHz with ``--release``, commit 1104b53
     - whole sign-off, SIGNOFF PASS (31) as a release
     - +7.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0
     - 7,514
     - r4
   * - rr03
     - r403 at 1.125 GHz with ``--release``, commit 1104b53
     - whole sign-off, SIGNOFF PASS (31) as a release
     - +71.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 0
     - 0
     - 7,514
     - r4
