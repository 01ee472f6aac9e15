=======================
Rems-FRAG design review
=======================

The plan was reviewed by reading, against the requirements alone, before any
design work. Each row below is a fault shown with a concrete case that was
worked through the plan. R1 to R8 come from the first round, and R9 to R12
from a second round on the fixed plan. R13 was found while the specification
was written, R14 is a change of the power grid made during layout, and R15
was found by the bench after the interface gave the outcome of length errors.
R16 to R20 come from a review of the report rate limit of release 1.1, made
on the change to the specification and the interface before its patch was
written. R21 to R26 come from a review of the spare cell plan of release 1.2,
made on the plan and a trial layout before the release runs. R27 to R32 come
from a review of the REVISION register of release 1.3, made on the
specification, the interface and the RTL change before the bench change and
the release runs. R33 to R38 come from a review of the fast grade of release
2.0 (Rems-FRAG specification, section Fast grade), made on the plan after
the trial placement and before the release runs. R39 to R41 come from a
review of the power recovery of release 3.0 (Rems-FRAG specification,
section Power recovery), made on the plan and the SRAM clock gate patch, with
a trial of its own through global route, before the flow of release 3.0 was
written. R42 to R46 come from a review of the macros' read ports against the
kit's read port and a write-through variant (Rems-FRAG specification,
section Macro read ports), made on the RTL of releases 1.3 and 3.0 and the
fetch patch of release 3.1 with the bench's 12 runs on those models. R47
lists a weakness of release 3.1 that release 4.0 fixes, R48 was found by the
gate-level run of the tunnel table across a scan load, and R49 to R54 come
from a review of release 4.0's plan (Rems-FRAG specification, section Release
4.0) against the requirements alone, before its layout was signed off. R55 was
found by the dry run of a metal spin on release 4.0's first layout. R56 to
R58 are weaknesses of release 4.0's second layout, found against the
requirements and fixed in its third. Every
fix is written into the Rems-FRAG specification or the Rems-FRAG interface
document. The bench runs named below are those of the specification, section
Verification, and a row's test is closed only when its run passes. The run
records list which runs have passed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 17 13

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Two back-to-back 1,500-byte packets at an MTU of 1,280 (24 beats in,
       25 out) and then a 2-beat packet, without backpressure. The small
       packet leaves 11 cycles after it entered, and 14 after a 9,000-byte
       packet. Latency had been judged only from an idle block.
     - serious
     - A packet's first beat is admitted only while at most 8 work units are
       owed by the packets ahead. Beats inside a packet are never held. The
       latency figure is the maximum over every packet of every run without
       egress backpressure.
     - ``latency``, ``workload``, goal ``bench_max_latency_cycles``
     - Fixed in the plan and the RTL.
   * - R2
     - A 1,500-byte reporting packet. Summing all 32 words of 20 beats covers
       bytes 0 to 1,279, 48 bytes beyond the quote. Almost all reports had a
       wrong checksum, and a model written from the same text agreed.
     - serious
     - Only the 1,232 quoted bytes (16 of beat 19) enter the sum, with the
       pseudo-header, type, code and MTU.
     - ``reports``, checksum recomputed from ``rpt_axis`` alone
     - Fixed in the plan and the RTL.
   * - R3
     - Two back-to-back reporting packets. The first report's send holds both
       single-port quote SRAMs when the second packet reaches the buffer
       head, and the second is dropped. About 20% of reports were lost in the
       workload.
     - minor
     - Two report slots in the 64 rows. Capture has priority over send, and a
       packet is dropped only when both slots are in use.
     - ``reports``, ``errors``
     - Fixed in the plan and the RTL.
   * - R4
     - IPv6, a 96-byte destination-options header, then TCP, at a 128-byte
       window. RFC 8200 gives ``U = 40``, but the walker counted 136 and
       dropped the packet as an overrun. With a tunnel encapsulation limit
       option (60, then 41) it repeated the option in every fragment.
     - serious
     - A destination-options header counts in ``U`` only when a routing
       header follows it. Three steps still suffice.
     - ``directed``, chains 60-41, 60-43-41, 0-60-6, 0-60-43-60-6 with ``U``
       just inside and over the window
     - Fixed in the plan and the RTL.
   * - R5
     - Packet A on tunnel 7 takes identifier 1,000 with a write-back of 1,001
       pending. An MTU write two cycles later writes the whole word with
       1,000 and cancels the write-back, so the next packet reuses 1,000. The
       kit's model also ORs write data into the word, so 1,280 written over
       1,500 reads back 1,500.
     - serious
     - {policy, MTU} writes are read-modify-writes that keep the identifier.
       Every AXI4-Lite access waits while a lookup of its entry is in flight,
       so the write-back reaches the SRAM first, and a {policy, MTU} write
       reads again when a write-back lands between its read and its write.
       The project's models of all three macros replace the word.
     - ``table``, both write kinds at offsets 0 to 8 after a lookup
     - Fixed in the plan and the RTL.
   * - R6
     - ``cfg_clk`` was divided inside the block, with a phase set by reset
       release, while the AXI4-Lite master runs on the chip top's divided
       clock. With the phases one core period apart, an input launched at 0
       arrives at 890 ps against a capture edge at 889 ps, which timing
       cannot see. A joint reset also held the divider, and the register
       logic was not reset until release.
     - serious
     - ``cfg_clk`` is an input port, divided at the chip top and in phase with
       ``core_clk`` at the pins. The block has no divider, only the test clock
       mux.
     - Sign-off port budgets of ``s_axil`` at SS and FF, ``reset_both``, the
       four-state simulation
     - Fixed in the plan, the RTL and the constraints.
   * - R7
     - An 88-byte hop-by-hop header and a 24-byte routing header
       (``U = 152``) at a 160 or 192-byte window. The routing header starts
       in beat 2, whose lane decode was registered at the same edge as walker
       step 2, and ``U`` came out wrong.
     - serious
     - A walker step reads a lane only once its beat has been decoded, and
       waits a cycle for beat 2 when it must. The fragment length comes from
       the MTU alone. The longest walk at these windows ends at edge 5, for a
       latency of 9.
     - ``directed`` at the 192-byte window as built, and ``make
       window-sweep`` (``directed``, ``errors``, ``latency``) at 96, 128, 160
       and 192. The ``U = 152`` case fragments at 160 and 192 and overruns at
       96 and 128.
     - Fixed in the plan and the RTL. Tested at every window.
   * - R8
     - At a 186 um box the west third of the southern leg is about
       62 x 102 um. The twelve buffer and table macros cover 4,682 um2 before
       channels, and four buffer macros in a column are 112 um tall, taller
       than the leg. Every macro pin is on the west edge on M4 and needs a
       channel.
     - serious
     - Buffer macros in two rows of four, in mirrored pairs sharing a pin
       channel, beside the west strip. Table macros in one row along the
       south edge east of them. Walker and descriptor queue above the table,
       fragmenter toward the inner corner.
     - Floorplan check, CI through global placement
     - Fixed in the plan and the floorplan scripts.
   * - R9
     - Entry 5 holds an MTU of 1,500 and identifier 100. A write of MTU
       1,400 reads the entry at cycle 0, a packet's lookup reads
       {1,500, 100} at cycle 1, and the write stores {1,400, 100} at cycle 2.
       The write-back then stores {1,500, 101} and restores the old MTU.
     - serious
     - The write waits while the lookup of its entry is in flight, the
       write-back lands first, and the write then reads the entry again, so
       the entry ends as {1,400, 101}.
     - ``table``
     - Fixed in the plan and the RTL.
   * - R10
     - A 24-byte hop-by-hop header at byte 40 and a 24-byte routing header at
       64, with beat 1 arriving at edge 8 after an ingress pause. The walker
       read lane 8 as left by the previous packet and found ``U = 72``
       instead of 88.
     - serious
     - Each walker step waits until the beat holding its header has been
       decoded, and the decode flags are cleared on every first beat. Only
       the descriptor of a packet that needs the walker waits.
     - ``ingress_gaps``
     - Fixed in the plan and the RTL.
   * - R11
     - Paths between ``core_clk`` and ``cfg_clk`` are timed as synchronous,
       but the skew between the two clock pins had no budget. A skew of a few
       tens of picoseconds at the chip top would break paths that sign-off
       passed.
     - serious
     - Integration requirement of at most 20 ps between the two pins at every
       corner, added to the uncertainty between the clocks in both
       directions (47 ps setup, 28 ps hold).
     - Sign-off timing in ``func`` mode at SS and FF
     - Fixed in the plan, the constraints and the integration notes.
   * - R12
     - ``scan_in``, ``scan_out`` and ``scan_en`` were exempted from timing as
       static, but they switch in every shift cycle. Setup and hold at the
       chain ends and on the scan-enable tree were left unchecked.
     - serious
     - In ``shift`` mode the three carry port budgets against ``core_clk``,
       minimum and maximum. Only ``test_mode`` is static, and the resets are
       asynchronous.
     - Sign-off timing in ``shift`` mode
     - Fixed in the plan and the constraints.
   * - R13
     - IPv6, a 24-byte routing header, then a fragment header, on a
       fragmenting tunnel. The first walker rules ended the walk at the
       routing header without reading its next-header byte, so a packet that
       already had a fragment header would have been fragmented again.
     - serious
     - The step that ends the walk at a routing header also reads that
       header's next-header class, and a fragment header there drops the
       packet (``DROP_FRAG_HDR``).
     - ``errors``: routing then fragment, hop-by-hop, routing, fragment and
       hop-by-hop, destination options, routing, fragment, each followed by
       a good packet, with the drop counted. Model self-checks of the same
       chains.
     - Fixed in the plan, the RTL and the model.
   * - R14
     - Static IR drop with M8 and M9 straps shared evenly between the rails.
       The eight FIFO macros sit in the south-west corner, which has no VSS
       bump nearer than (50, 50): sign-off read 34.8 mV of VSS drop there
       against the 16.8 mV limit at the workload's power (run so01).
     - serious
     - 2 um M8 and M9 straps on sixteen slots a bump pitch, most of them VSS in
       a 60 x 60 um box at the south-west corner with one VDD slot over the
       FIFO pairs, core M5, M6 and M7 straps at 2.7 um, and wide M5 straps
       over the FIFO macros.
     - Sign-off IR check, IR map at 1.25 times the workload's power
     - Fixed in the power grid script: 16.3 mV (2.33%) in run so02, 15.7 mV
       (2.25%) in run so04.
   * - R15
     - A 5-beat packet whose payload length field says 1,500 bytes, on a
       fragmenting tunnel, then any packet. The fragmenter follows the field,
       so it sends the missing beats without the buffer, and each took a
       unit off the owed count that no input beat had added. The count
       wrapped and ingress took no more first beats. Short packets claiming
       1,500 bytes every 2 cycles also overlapped walks, write-backs and
       extra-beat sums, and a report of under 20 beats was never finished.
     - serious
     - The interface gives the outcome of every length error. Output beats
       past an early ``tlast`` are not counted as owed work, a report goes on
       to 20 beats, a walk that needs a beat never sent ends as a broken
       chain, and a long packet whose ``tlast`` comes early holds the next
       first beat until the block is empty.
     - ``errors``: fields above and below the bytes sent for each decision,
       back-to-back bursts, and long fields cut short by beat index, each
       between consistent packets whose content, order and latency are
       checked.
     - Fixed in the interface, the plan, the RTL and the model (run record
       len01).
   * - R16
     - The rate limit's rules were stated by the cycle in which a reporting
       packet is judged, which no port shows. Two reporting packets whose
       first beats enter at the same cycle, one into an idle block and one
       behind a passed packet, are judged up to 8 cycles apart, so a token
       that arrives between them decides one and not the other, and the
       bench cannot tell which outcome is right. With ``m_axis_tready`` low
       the judgment can wait without bound.
     - serious
     - The interface gives the judge point in port terms (edge 4 after the
       first beat in an idle block, 6 in the workload, later behind a packet
       that is leaving, unbounded under egress backpressure). The
       bench judges each reporting packet against the bucket over the window
       in which it can be judged, and takes either outcome only where a
       token, a change of ``RPT_LIMIT`` or a freed slot falls inside it.
     - ``rate_limit``
     - Fixed in the interface and the bench.
   * - R17
     - No bench run set ``RPT_LIMIT``, so the new unit was never exercised. A
       mutant that lets a busy drop spend a token, or that skips the refill
       on a change, passed every run.
     - serious
     - A run for the limit: bursts against ``BURST`` of 1 and 15, a long run
       at a set rate, writes around a judgment, a write that changes
       nothing, edge values of ``INTERVAL`` and ``BURST``, partial
       ``wstrb``. Each reset run sets the limit and sends a reporting packet
       right after release.
     - ``rate_limit``, ``reset_core``, ``reset_cfg``, ``reset_both``
     - Fixed in the bench.
   * - R18
     - ``RPT_LIMIT`` with ``ENABLE``, ``BURST`` 4 and ``INTERVAL`` 1,125. Four
       reports empty the bucket, a register reset follows, and software
       writes the same value again. The change rule refills the bucket, but
       the documents said that the bucket keeps its state through a
       register reset, which allowed only one report.
     - minor
     - A register reset empties the bucket through the copy, and the first
       write that changes the register refills it. Only ``DROP_RPT_LIMIT``
       keeps its count.
     - ``reset_cfg``
     - Fixed in the plan and the interface.
   * - R19
     - The plan claimed that an ``INTERVAL`` below 40 with a ``BURST`` of 1
       never withholds a report that release 1.0 would send. With
       ``INTERVAL`` 39 and ``BURST`` 1, the second of two back-to-back
       1,500-byte reporting packets is judged 24 cycles after the first,
       finds a slot free and no token, and is withheld.
     - minor
     - The claim was removed.
     - none needed
     - Fixed in the plan.
   * - R20
     - After power-up or a register reset the limit is off until
       ``RPT_LIMIT`` is written, and the software steps of the integration
       notes did not ask for that write, so a reset alone would leave
       reports unlimited.
     - minor
     - The integration notes ask software to write ``RPT_LIMIT`` after
       power-up and after every register reset.
     - none needed
     - Fixed in the integration notes.
   * - R21
     - The sign-off configuration kept the frozen logic and clock tree with
       no exception, but every cluster's spare flop is a new register and a
       new clock sink, and its spare clock gate a new gate of the tree. The
       frozen check counts 27 and 54 changes, so release 1.2 could not pass.
     - serious
     - The frozen table excepts the spare flops and clock gates by name
       pattern, each group with its reason, and keeps everything else.
     - sign-off ``frozen``
     - Fixed in the sign-off configuration.
   * - R22
     - The plan had a fix clear ``dont_touch`` only on the spares that it
       uses. Taking ``spare_c13_ao21_0/A1`` off its tie net is then still
       refused (ODB-0372), since the tie net is ``dont_touch`` too, and every
       gate of a fix starts that way.
     - serious
     - A fix clears ``dont_touch`` on the spares that it uses and on the tie
       cells and tie nets whose pins it changes. A trial rewires one spare of
       the register block on a copy in memory.
     - ``make spare-use-trial``
     - Fixed in the plan and an own check.
   * - R23
     - Four tie nets of the trial layout (``spare_c01_tie_3_low``,
       ``spare_c05_tie_1_low``, ``spare_c07_tie_1_low`` and
       ``spare_c07_tie_3_low``) were routed on M5. A later metal-only fix that
       cuts one of their spares from its tie reroutes the net and changes
       M5.
     - serious
     - The stage routes the tie nets and the wires that the spares displace
       on M2 to M4, and the own check of the spares fails on any spare net
       above M4.
     - ``make spare-check-spares``
     - Fixed in the stage and the own check.
   * - R24
     - The plan gave each cluster's distance to a ``core_clk`` leaf counting
       leaves behind clock gates. Counting only ungated leaves, four clusters
       in the north of the western leg lie 56 to 84 um from one, and a spare
       flop or clock gate needs an ungated clock.
     - minor
     - The plan gives the distances to ungated leaves and what a fix at the
       four far clusters does instead.
     - none needed
     - Fixed in the plan.
   * - R25
     - The plan said the design's tie cells drive about ten loads each. In
       the layout 598 of the 608 drive one and none more than 8, while each
       spare tie drove 11 inputs.
     - minor
     - A spare tie cell ties at most 8 inputs, the design's largest group: six
       tie cells a cluster, 675 instances in all. The plan states the
       difference and its reason.
     - ``make spare-check-spares``
     - Fixed in the plan and the stage.
   * - R26
     - The plan said one cluster holds a fix of ten to fifteen gates and that
       the register block's clusters lie within 3 um of its registers. A
       REVISION register whose minor field can change in metal needs nine
       read-data gates with a constant input each, which one cluster cannot
       make, and ``s_axil_rdata[6]`` lies 18.6 um from the nearest cluster.
     - minor
     - The plan gives about five gates a cluster, the two clusters of the
       read path with a third 23 um away in reserve, and 2 to 20 um to the
       registers.
     - release 1.3's metal-only stage
     - Fixed in the plan. The mapping itself is open until release 1.3.
   * - R27
     - The plan wrote down the metal-only rule without enforcing it. Its rule
       for wires above M4 covered only the nets cut for a gate, not the nets
       that the decode of ``hit`` taps, and the nets that it named for that
       decode (the read state with the reset, the low-bits decode,
       ``araddr_q[2]`` and ``araddr_q[3]``) have wires on M5 to M7. Routed
       again they would change M5 to M7, and the mask list would only list
       it. V0 was counted among the masks that may change.
     - serious
     - Every net whose pins change must have no wire above M4 in release 1.2:
       the stage stops and names the net and layer otherwise, and checks the
       routed nets again. The decode taps nets on M4 and below. The mask list
       fails on any difference outside M1 to M4 and V1 to V3, and sign-off's
       frozen check keeps the cells, fill included, and M5 to M9 with their
       vias. Each check is seen to fail on a bad input.
     - ``make eco2-stage-selftest``, ``make mask-list-selftest``, sign-off
       ``frozen``
     - Fixed in the plan, the stage and own checks.
   * - R28
     - The revision patch changed only the RTL. No bench run touched 0x2C,
       so a patch that swapped ``MAJOR`` and ``MINOR`` or left out the
       decode entry passed every run, and equivalence would then prove the
       metal fix equal to the wrong RTL.
     - serious
     - The patch carries the bench change: the ``errors``, ``table`` and
       reset runs read ``REVISION`` after each reset, during a core reset
       and behind an outstanding table access, write it with several
       ``wstrb`` values and read its neighbours.
     - runs ``errors``, ``table``, ``reset_core``, ``reset_cfg``,
       ``reset_both``, mutants
     - Fixed in the patch.
   * - R29
     - The plan gave the read data registers the whole ``cfg_clk`` period and
       several hundred ps of slack. They also take ``core_clk`` to
       ``cfg_clk`` paths with 889 ps, and their slack at SS in release 1.2 is
       167 ps for bit 6 to 249 ps for ``read_error``. The gate of bit 6 lies
       11 um from its register, and the ``read_error`` path runs through six
       spares, not two to four.
     - minor
     - The plan states the crossing margins and the paths as built. The run
       record lists the slack of the ten registers before and after.
     - sign-off ``slack``, run record eco2
     - Fixed in the plan.
   * - R30
     - The plan named c11 as the third cluster, while the plan of the fix
       uses c08.
     - minor
     - The plan names c08 (101, 101), nearer to read data bits 0 and 6, and
       the record lists the spares used and left by kind and cluster.
     - ``make eco2-check-spares``
     - Fixed in the plan.
   * - R31
     - The insertion rule (a net that carries the old next state or a term
       ORed into it) does not cover bit 1. Its D net and its ORed term have
       wires on M5, and its gate goes on a factor of a product term, which is
       right only because that product's other factor holds whenever
       ``hit`` does.
     - minor
     - The plan states the rule as a net through which a 1 reaches the next
       state while ``hit`` holds, and names each register's cut.
     - ``make eco2-equiv``, sign-off ``equiv`` and ``rtl``
     - Fixed in the plan.
   * - R32
     - Releases 1.1 and 1.2 read alike at every address, so a driver cannot
       tell all four releases apart as asked. The probe also reads an
       address that answers SLVERR on three releases, which some processors
       take as an exception.
     - note
     - The interface says so plainly and asks the chip to return SLVERR to
       the driver as an error code. No release can change the first point,
       since 1.2's function is 1.1's and its masks are made.
     - none possible
     - Listed in the interface.
   * - R33
     - The plan shared the M8 and M9 slots 11 to 5 for VSS but left the
       south-west box as it was, where the worst drop sits. Release 1.3's
       19.6 mV on VSS at 1.25 times, scaled by 889/750, gives 23.3 mV
       (3.3%), and the re-share cannot reach a drop that lies in the box.
     - serious
     - Measured, not scaled: run fast01 read 2.54% on VSS at the workload's
       power (limit 2.4%). M9 stays as released, M8 gives VSS 13 of 16 slots
       (15 in the box), and each rail's M7 straps stand 1.8 um apart in the
       southern leg. The plan gives the figures of each grid tried.
     - sign-off ``ir`` of runs fast01, irA, irB and so10, the IR map at
       1.25 times
     - Fixed in the plan and the grade's settings.
   * - R34
     - The report stream output and the chain end in functional mode had
       over 139 ps of slack at 889 ps, and their budgets shrink by only 64
       and 70 ps, yet the trial missed them by 45 and 32 ps. Their loss is
       wire and an x1 driver, not cell delay as the plan said, and the
       screen of families used 132 ps where a path loses 139 ps.
     - serious
     - The plan states the cause and the 139 ps screen. Repair buffers and
       sizes both paths, and sign-off times every port against its budget.
     - sign-off ``slack`` (port budgets) of the release run
     - Fixed in the plan.
   * - R35
     - The plan's figures came from a netlist of RVT and LVT without the
       revision patch or spares (33,057 cells), while its Vt plan counted
       the grade's own netlist (32,399), and hold at FF with SLVT cells had
       not been measured.
     - minor
     - The plan gives run fast01 on the grade's own netlist for setup, hold
       and hold buffers, and the cell growth as 2.4% and 3.2%.
     - run fast01, sign-off ``slack``
     - Fixed in the plan.
   * - R36
     - Layout repair clones a constant's tie cell beside its loads, which
       would leave a revision bit with two cells in use and no open twin,
       and the plan said both that every placed cell stays and that the
       open cells move.
     - minor
     - The spare stage stops unless every bit has one cell in use and one
       open, moves only the open ones and holds all 32 and their nets. The
       own check counts the pairs, their distance and ``dont_touch``.
     - ``make fast-check-spares``, its self-test
     - Fixed in the plan, the stage and the check.
   * - R37
     - With spare flops and gates on the clock trees, the spare check of
       release 1.2 (every input tied) fails by design, and a register block
       spare on the ``cfg_clk`` pin net would not shift on ``core_clk`` in
       scan test.
     - minor
     - The check takes a clock pin on an ungated leaf of the cluster's
       clock, traced to the clock pin or to the net behind the test clock
       mux. The register block's clusters take that net.
     - ``make fast-check-spares``, ``make fast-check-spares-selftest``
     - Fixed in the check.
   * - R38
     - The interface and the integration notes gave only the 1.125 GHz
       budgets. A chip that drives ``s_axis`` at 355 ps leaves the block
       368 ps inside against the 423 ps it was closed for. ``INTERVAL`` of
       the rate limit counts cycles, so 1,125 is 0.84 us, not 1 us, at
       1.333 GHz.
     - serious
     - The integration notes give release 2.0's clock, budgets, reset
       bound, power, IR and REVISION, and the interface says that
       ``INTERVAL`` counts cycles of the grade's clock.
     - the views of release 2.0, ``make fast-views``
     - Fixed in the integration notes and the interface.
   * - R39
     - The plan said that scan never clocks the macros, but each new gate
       has its test enable tied low and follows its enable in ``shift``,
       which comes from scan flops. A shifted 1 in ``u_ingress.port_valid``
       opens all eight input buffer write gates, and a shifted
       ``u_table.slot_queued`` writes a shifted word into a table entry. The
       free clock of release 2.0 did the same, but the text said otherwise,
       and the gates broke the written rule that every clock gate takes its
       test enable from ``scan_en``.
     - minor
     - The plan states that the gates are an exception to that rule, why,
       and that a scan load leaves the macros' contents undefined, so
       software writes the tunnel table again after scan test.
     - none: a statement of behaviour that release 2.0 shares;
       from release 4.0 ``make scan-table-4.0``
     - Fixed in the plan; fixed in the RTL from release 4.0 (R48).
   * - R40
     - The report generator can hold a fetched quote row in the macro's
       output while ``rpt_axis_tready`` is low, and a capture may write the
       other row meanwhile. With the read data of the kit's reference
       models, which give the old word of the written row on a write, the
       waiting beat would be replaced and no longer match the checksum. Our
       models hold the read data through a write. The gates pass write edges,
       so they change nothing here, but the plan's argument leaned on the
       hold without saying so. The exposure dates from release 1.0.
     - minor
     - The plan states the reliance. Registering the quote read data would
       add a cycle to the report path, whose cycle counts are locked, so the
       real macros' read-during-write behaviour must be confirmed before
       silicon; listed in the README's open items.
     - ``make lp-check-quote-old-word``: the bench's random run 8 with a
       quote model that gives the old word on a write fails (a report beat
       replaced, its checksum wrong at edge 6,901)
     - Fixed in release 3.1 (R43). Open for releases 1.0 to 3.0, listed in
       the README's erratum; the check still fails on release 3.0.
   * - R41
     - The plan put the enable's extra setup at 30 to 60 ps. A trial through
       global route read the gate's clock 66 to 79 ps ahead of the macro's
       pin at SS and the gate's setup at 60 to 85 ps against the macro's
       50 ps, 75 to 115 ps in all. The table banks' enable then had +6.2 ps
       at global route.
     - minor
     - The plan gives the measured figures and adds the table enable at the
       gate to the paths watched at each stage.
     - sign-off ``slack`` of release 3.0's runs
     - Fixed in the plan.
   * - R42
     - A 65-byte packet into an idle block on release 1.3. Beat 1 is read at
       edge 3 and waits in the input buffer macros' output until beat 0 is
       popped at edge 5. The free read clock gives the macros edge 4 with
       ``ren_in`` low, and with the kit's read port the beat is then
       unknown. Every bench run fails (``directed`` at edge 592, packet 0,
       beat 1). Releases 1.0 to 2.0.1 share this buffer.
     - serious
     - None in releases 1.0 to 2.0.1, which are released. They rely on the
       read data holding while the read enable is low, as ``macros/``
       defines and no document of the macros promises. From release 3.0 the
       read clock gate gives the macros no edge until the next read, which
       is the edge that takes the waiting beat.
     - ``make read-port-1.3`` (0 of 24 runs pass), ``make read-port-3.0``
       and ``read-port-3.1`` (no input buffer failure), run rd01
     - Fixed from release 3.0. Open for releases 1.0 to 2.0.1, listed in
       the README's erratum.
   * - R43
     - The case of R40, now run. On release 3.0 with the kit's read port,
       random run 8 fetches a quote row while ``rpt_axis_tready`` is low
       with the output and skid registers full. The row waits in the macro
       output, a capture of the next quote writes the macro, and the row
       becomes the written row's old word (the write-through variant gives
       the new word). The report's ICMPv6 checksum is wrong at edge 6,901.
       In releases 1.0 to 2.0.1 the waiting row also meets idle edges.
     - serious
     - Release 3.1 fetches only when the row will be loaded into
       ``read_data`` at the next edge: the fetch also waits while
       ``rpt_axis_tvalid`` is high and two of ``sram_valid``,
       ``read_valid`` and ``skid_valid`` are set. The specification gives
       the case analysis. Made in spare cells and metal on release 3.0's
       database.
     - ``make read-port-3.0`` (22 of 24 pass, ``random`` fails),
       ``make read-port-3.1`` (24 of 24), ``make report-rate``, run rd01
     - Fixed in release 3.1. Open for releases 1.0 to 3.0, listed in the
       README's erratum.
   * - R44
     - The kit's two-port read port gives the old word when a row is read
       and written in one cycle, and the write-through variant an unknown
       word. A design that read the row being written would depend on which
       one the real macro has.
     - note
     - None needed. ``frag_fifo`` reads only while the pointers differ, so
       a read and a write meet on one row only with all 64 rows unread.
       ``fifo_free`` frees a row only after its beat leaves the output
       register, and the ingress raises ``s_axis_tready`` only while a row
       is free for every beat on its way, so that never happens. Both of
       our two-port models stop the run with an ``$error`` at a read edge
       that meets the write row. The 12 runs leave at most 40 rows unread.
     - every run of ``make read-port-*`` (no ``$error``),
       ``make read-port-selftest`` (the check stops a same-row access),
       ``make fifo-full`` (the buffer filled to 64 unread rows)
     - Closed.
   * - R45
     - A lookup or a table register access whose bank is idle, written back
       or accessed at the edge after the read. With the kit's read port
       the macro output then changes or becomes unknown.
     - note
     - None needed. ``read_q`` takes the read data at that very edge in
       every release, and ``looked_up`` and the merged word come from
       ``read_q``.
     - ``make read-port-3.0`` and ``read-port-3.1``, which drive the
       table's lookups and register accesses with the kit's read port
     - Closed.
   * - R46
     - The fix of R43 judges room from registered state, so with
       ``rpt_axis_tready`` high a fetch still waits while the SRAM and read
       stages are both full, and a send moves one beat every two cycles
       while the output register holds a beat. With reporting packets back
       to back the unit sends one report every 48 cycles, against 42 in
       release 3.0.
     - minor
     - Accepted. Taking ``rpt_axis_tready`` into the fetch keeps full rate,
       but puts the port on the macros' enables, which section Budgets keeps
       it off; on release 3.0's layout the metal fix then missed setup at
       the output register's gate enable by 39 ps and hold at the send
       counters' clock gate (run record rp). The workload's one report in
       100 cycles and any rate limit up to the requirement's 1,000,000 a
       second are far below the unit's rate.
     - ``make report-rate`` (rates with and without backpressure), run rd01;
       ``make report-rate-4.0``
     - Accepted in release 3.1; fixed in release 4.0.
   * - R47
     - ``fifo_free`` is 7 bits and counts ``fifo_free - write + pop``. A
       writer one beat past a full buffer wraps it from 0 to 127, the
       ingress then sees free rows, and only the bench's own count of unread
       beats notices.
     - minor
     - From release 4.0 the count stops at 0 and at 64, and two assertions
       in ``frag_fifo`` stop any run that writes with no row free or pops an
       empty buffer.
     - ``make fifo-full-4.0``: the writer one beat past ``fifo_free`` stops on
       the assertion
     - Fixed in release 4.0.
   * - R48
     - With the macros quiet in scan shift alone, a gate-level run that
       writes the table, shifts a full load and leaves test mode before the
       resets loses one table row in six of eight seeds: the first function
       edges run on the loaded state before the reset synchronizers assert.
     - serious
     - ``quiet`` is ``scan_en || rst``, and the specification gives the
       tester's exit from scan test: reset pins low before ``scan_en``
       falls, 16 edges, then ``test_mode`` falls.
     - ``make scan-table-4.0`` (eight seeds), ``make scan-table-3.1-fails``
     - Fixed in release 4.0.
   * - R49
     - A capture cycle of an ATPG pattern runs with ``scan_en`` low and the
       resets high, so a loaded ``u_table.slot_queued`` writes a table entry
       and the plan's claim that the tester's patterns keep the table is
       false. With the kit's read-port models a capture with equal loaded
       input buffer pointers also stops a pattern simulation on the
       same-row check.
     - minor
     - The specification says that a scan load and the exit keep the
       macros' words, that a pattern set with capture cycles leaves them
       undefined, and that software writes the table again after scan test,
       as before. Capture stays unchanged, as required.
     - none: a statement of behaviour
     - Fixed in the plan.
   * - R50
     - ``quiet`` puts one more gate level on the table banks' enable, the
       tightest macro enable at 750 ps, which had 6 ps at global route in
       release 3.0's trial.
     - minor
     - None in the RTL. The layout times it at both grades; the worst path
       of release 4.0 is elsewhere (run record r4).
     - sign-off's slack check of ``rems_frag_r4_fast`` and
       ``rems_frag_r4_base``
     - Closed by the sign-off runs.
   * - R51
     - The order by leaf could put a synchronizer's second stage ahead of
       its first, or end a chain on a first stage, which breaks the scan
       rules of section Clocks, modes and resets.
     - minor
     - The stage keeps each pair as one unit in order, and the floorplan and
       scan check runs on the final layout.
     - ``make r4-check-floorplan`` (0 chains end on or split a
       synchronizer)
     - Closed.
   * - R52
     - After the order by leaf the chain file written at placement no
       longer matches the netlist. The scan shift run checks chain lengths
       only, so it passes with the old file, and a tester's patterns made
       from it would load the wrong flops.
     - serious
     - The stage writes the chain file again, and ``make
       r4-check-scan-order`` traces every hop of the final netlist against
       it.
     - ``make r4-check-scan-order`` and its self-test with two flops swapped
     - Closed.
   * - R53
     - The locked bench never raises ``scan_en`` and never reaches a limit
       of ``fifo_free``, so a mutant of ``quiet`` or of the saturation is
       seen only by the project's own runs, and the saturation's branches
       cannot be covered.
     - minor
     - The runs that see them are part of make signoff: ``make
       scan-table-4.0``, ``make fifo-full-4.0`` and the report generator's
       bench. Sign-off's mutants and coverage are reported as drawn (run
       record r4).
     - ``make scan-table-4.0``, ``make fifo-full-4.0``, ``make
       report-rate-4.0``
     - Open as a limit of the locked bench.
   * - R54
     - The interface and the plan still describe release 3.1 in places: the
       report beat spacing, ``REVISION``, the report rate in section Report
       rate limit, the chain lengths, and the rule that
       ``rpt_axis_tready`` lands in a flip-flop before it fans out, which
       release 4.0 no longer keeps.
     - minor
     - The interface and the specification give release 4.0's figures and
       the port's fan-out.
     - none: document text
     - Fixed in the documents.
   * - R55
     - The dry run of a metal spin of release 4.0's first layout set
       ``MINOR`` 1 and failed equivalence at ``s_axil_rdata[0]``:
       synthesis joined both inputs A2 and A3 of one AO32 to bit 0's net,
       and placement's repair gave the second a tie cell of its own, so the
       spin changed one of the two. Releases 2.0 to 3.1 have the same split
       on bits 1, 3, 4, 5 and 6 (2.0) and 1 to 7 (3.0, 3.1); their dry runs
       moved bit 0 only, which is whole.
     - serious
     - From release 4.0 placement keeps repair off the revision bits' nets,
       and an own check traces every load of each bit to the bit's own tie
       cell. Releases 2.0 to 3.1 are made; a later spin of an affected bit
       must move its other load too (README, section Erratum).
     - ``make r4-check-revision-loads`` and its self-test on release 3.1,
       ``make r4-dry-equiv``; ``make revision-loads-released`` fails
     - Fixed in release 4.0; open for releases 2.0 to 3.1.
   * - R56
     - Behind a fragmented packet whose beats after the header window come
       paced, the fragmenter waits for each beat, and the last fragment's
       repeated header follows the last beat's pop. The owed count assumed
       one unit done a cycle, so a 100-byte packet right behind a
       2,796-byte packet (``U`` 192, MTU 1,500, a beat every second cycle)
       left after 11 cycles. Releases 1.0 to 3.1 behave alike.
     - serious
     - The ingress also counts the extra beats owed and the edges until the
       newest beat can be popped, and takes a first beat only while their
       sum is at most 7 (Rems-FRAG specification, section Admission).
     - bench run ingress_gaps (eight paced cases), ``make
       window-sweep-4.0``
     - Fixed in release 4.0; open for releases 1.0 to 3.1.
   * - R57
     - The workload's power window ran from the start of its pass to its
       end, so 697 of its 4,686 cycles carried no packet and the power, the
       IR drop and the activity handed over were averaged down by them.
     - major
     - The bench opens the window at the first packet beat in and closes it
       at the last beat out, and fails a window more than 4 cycles from
       that traffic.
     - bench run workload, ``make power-window-selftest``
     - Fixed in release 4.0.
   * - R58
     - CI ran release 4.0's bench only, so a landing that broke its
       synthesis or placement, left an endpoint unconstrained or made its
       placed netlist differ from its RTL passed.
     - major
     - CI synthesizes and places release 4.0 with the constraint checks,
       runs sign-off's early check on the placed design and proves the
       placed netlist equal to the RTL.
     - CI steps r4_layout, r4_early and r4_equivalence
     - Closed: CI run ci18 passed them.
