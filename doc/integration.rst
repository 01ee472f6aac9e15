============================
Rems-FRAG integration notes
============================

Rems-FRAG is delivered as one flat hard block, ``rems_frag``, in ASAP7. Each
of the 32 egress ports has one copy, between its header editor and its MAC.
These notes list what the chip must provide around the block and what it may
assume. The signals, packet formats and registers are in the Rems-FRAG
interface document. Every figure below comes from the layout of run so05,
which signed off, and from the hand-off views written from it, except in
section Release 1.1, whose figures come from the ECO layout of run so06.

Outline and placement
=====================

The outline is an L, a square box with a notch cut from its northeast corner.
The box is 186.03 x 186.03 um and the notch 74.52 x 83.70 um, with the inner
corner at (111.51, 102.33) um. This outline is fixed, since the RTL is
frozen.

- The notch holds no shape of the block on any layer, so the MAC's timestamp
  unit is placed there. The LEF blocks the L alone and leaves the notch open.
- The block routes its signals on M1 to M7 and its supply mesh on M8 and M9,
  so the chip routes nothing across the L. Above M9 the LEF blocks nothing,
  which leaves the bump connections to the chip.

Pins
====

The ingress stream is on the west edge, where the header editor abuts. The
egress stream is on the east edge of the southern leg, toward the MAC. The
report stream, the register port, the clocks, the resets and the test ports
are on the north edge of the western leg.

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 18 18

   * - Edge, counted from
     - Ports
     - Pins
     - Span (um)
     - Layers
   * - West, from the south
     - ``s_axis_*``
     - 589
     - 6.83 to 77.33
     - M4, M6
   * - East of the southern leg, from the south
     - ``m_axis_*``
     - 579
     - 60.78 to 100.24
     - M4, M6
   * - North of the western leg, from the west
     - ``rpt_axis_*``, ``s_axil_*``, clocks, resets, ``test_mode``,
       ``scan_*``
     - 721
     - 2.03 to 109.45
     - M5, M7

The router placed the pins of each edge for short wires inside the block, not
in bit order, so the chip must take the order from the pin list
``rems_frag_pins.csv``, which gives every pin's edge, place in the order,
layer and centre. On the north edge the report stream takes 24.30 to
86.03 um and the register port 83.34 to 109.26 um. The resets and
``test_mode`` sit at 102.5 to 103.0 um. The scan inputs are spread over the
whole edge, and the scan outputs sit at its east end, from 105.49 um. The two
clock pins sit side by side on M5 at the middle of the edge (x = 55.74 um for
``core_clk`` and 56.22 um for ``cfg_clk``), with no other pin between them.

Clocks
======

``core_clk`` runs at 889 ps. ``cfg_clk`` runs at 1,778 ps and is divided from
``core_clk`` at the chip top, in phase with it, so every rising edge of
``cfg_clk`` coincides with a rising edge of ``core_clk`` at the pins. The
block times the paths between the two clocks as synchronous, with no
synchronizer, which makes the skew between the pins part of its timing:

- At every corner, coinciding rising edges must reach the two pins within
  20 ps of each other, with either clock leading.
- The block's constraints add those 20 ps to the uncertainty between the
  clocks in both directions, and its two trees are balanced to each other
  inside.

The chip's clock tree should allow for the block's own insertion delay, from
the pin to the clock pins of its registers and SRAMs. The Liberty models give
it without derates, at a sharp edge on the pin:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - ``core_clk``
     - ``cfg_clk``
   * - SS
     - 214.1 to 254.9 ps
     - 230.2 to 253.6 ps
   * - TT
     - 155.0 to 188.6 ps
     - 169.8 to 189.8 ps
   * - FF
     - 122.5 to 152.1 ps
     - 135.8 to 153.3 ps

In scan test ``cfg_clk`` clocks nothing, since ``test_mode`` moves the
register domain onto ``core_clk``.

Port budgets
============

A budget is the part of the cycle that the chip takes on a port, counted from
the mean arrival of the port's clock at the block's registers. An input must
be valid at most that long after the rising edge, and an output is used that
long before the next one. The minimum delay, for hold, is 0 on every port.
The block meets the rest of the cycle in its own sign-off, so the chip must
deliver each input and take each output within the budget.

.. list-table::
   :header-rows: 1
   :widths: 34 20 20 26

   * - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ``s_axis_*``
     - ``core_clk``
     - 355 ps
     - 4.0 ns
   * - ``m_axis_*``
     - ``core_clk``
     - 400 ps
     - 4.0 ns
   * - ``rpt_axis_*``
     - ``core_clk``
     - 480 ps
     - 4.0 ns
   * - ``s_axil_*``
     - ``cfg_clk``
     - 890 ps
     - 4.0 ns on ``core_clk``
   * - ``scan_in``, ``scan_out``
     - ``core_clk``
     - 444 ps, no data
     - 4.0 ns
   * - ``scan_en``
     - ``core_clk``
     - held at 0
     - 4.0 ns

The block's timing assumes that each input is driven by a
``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. A longer wire or a
weaker driver must be buffered on the chip side. Every port is registered
inside the block, and each ``tready`` that enters it lands in a register.

The MAC's timestamp correction can rely on a latency of at most 10
``core_clk`` cycles from a packet's first beat in to its first beat out,
while ``m_axis_tready`` stays high from the packet's first beat in to its
first beat out and the header editor does not pause inside
the first ``HDR_WINDOW_BYTES`` bytes (192) of a packet.

Timing against the model
========================

The Liberty models (``rems_frag_ss.lib``, ``rems_frag_tt.lib``,
``rems_frag_ff.lib``) cover the functional mode. Each was written in a session
with its corner alone loaded, from the hand-off constraints less their
driving cells, so no arc carries the delay of a driver on the clock pins.

- The setup and hold arcs of the inputs already hold the block's 5% derate and
  the SRAMs' 10%. The clock-to-output arcs and the insertion delays are written
  without them. The chip's own 5% derate on cell delays, which leaves timing
  checks alone as ``set_timing_derate -cell_delay`` does, must therefore apply
  to the model cell too. The SRAM derate needs no repeat.
- With that derate, ``make views`` holds every port's setup and hold slack
  through the model to at most 10 ps above the flat block's and at most 25 ps
  below it, timed with the routed netlist and its extracted wires in OpenROAD.
  The model is written from the router's timing, which reads some paths
  differently from OpenROAD. On the layout of run so05 the model reads at most
  1.2 ps above the block and at most 19.5 ps below it
  (hold at ``m_axis_tready`` at SS).
- The chip top should therefore keep at least 10 ps of hold slack, on top of
  its own clock uncertainty, on every path into or out of the block that it
  times against the model, and the same margin for setup.

The SRAM macros have typical timing views only, so every arc through an SRAM,
at every corner, is an estimate.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each
enters a synchronizer in its own domain. Each must stay low for at least 16
``core_clk`` cycles (8 ``cfg_clk`` cycles) with both clocks running. At
power-up both must be asserted, since no register has a known value before.
After that either may be asserted alone or with the other, and no order is
required between them. They may be released in either order and in either
phase of ``cfg_clk``. During a core reset ``s_axis_tready`` is low and
neither output stream drives ``tvalid``.

A core reset in mid-traffic discards every packet inside the block, so both
neighbours must handle a cut packet:

- The header editor must restart at a packet boundary after a core reset,
  because the block takes the next beat offered as the first beat of a
  packet. Resetting the editor with ``core_rst_n`` does this.
- A packet on ``m_axis`` or a report on ``rpt_axis`` can stop without
  ``tlast``. The MAC and recirculation must accept such a packet, discard it,
  and take the next beat as the first beat of a new packet.
- A transaction on ``s_axil`` under a register reset is lost without a
  response, so the AXI4-Lite master must be reset with ``cfg_rst_n`` or
  abandon it.

Software
========

- The tunnel table is not cleared by any reset, and its content at power-up
  is undefined. Software writes a tunnel's entry (``TBL_ID`` and ``TBL_CFG``
  through ``TBL_INDEX``) before it sends traffic on that tunnel.
- ``RPT_SRC0`` to ``RPT_SRC3`` are written before the policy bit of any
  tunnel is set to report.
- From release 1.1, ``RPT_LIMIT`` is written after power-up and after every
  register reset, before any tunnel's policy bit selects a report. Its reset
  value turns the report rate limit off, which RFC 4443, section 2.4 (f)
  does not allow in operation.
- After a core reset, software waits for ``STATUS[0]`` to read 0 before it
  uses the table or the counters.
- From release 1.3, the driver reads ``REVISION`` (0x2C) once after the
  register reset and applies its workarounds by the value. An answer of
  SLVERR means release 1.0 to 1.2, which ``RPT_LIMIT`` (0x0C) then tells
  apart (Rems-FRAG interface document, section Release identification). The
  chip must return that SLVERR to the driver as an error code.

Scan test
=========

The block has full scan in 16 chains of 11,067 scan flops in all. Chain ``i``
runs from ``scan_in[i]`` to ``scan_out[i]``, and no chain mixes the two clock
domains.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Chains
     - Ports
     - Flops each
     - Domain
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 287
     - register (``cfg_clk``)
   * - 1, 4, 7, 10, 13
     - ``scan_in[i]``, ``scan_out[i]``
     - 718
     - core (``core_clk``)
   * - 2, 3, 5, 6, 8, 9, 11, 12, 14, 15
     - ``scan_in[i]``, ``scan_out[i]``
     - 719
     - core (``core_clk``)

The scan flops have only an inverted output, so chains invert. The order of
the flops in every chain is in ``rems_frag_scan_chains.txt``.

- ``test_mode`` is static: 1 for the whole of scan test and 0 in operation.
  It moves the register domain onto ``core_clk`` and lets each reset pin drive
  its domain directly. The chip drives it from its test controller, or ties it
  to 0 where the block is not tested.
- ``scan_en`` is 0 in operation. In scan test it is a timed input on
  ``core_clk`` with the 4.0 ns budget, and it is also the test enable of every
  clock gate.
- Shift runs at 10 ns on ``core_clk``, and the longest chain loads in 719
  cycles, 7.19 us. Both reset pins are held still while the chains shift.

Supply
======

Supply enters only from the package's bumps, each a 16 um square on a 50 um
staggered array, which land on M9 over three straps of their own rail. VDD
bumps stand at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j)
um from the die's lower left corner. Only bumps wholly over the L feed the
block:

- VDD at x = 25 and 75 um with y = 25, 75, 125 and 175 um, and at x = 125 and
  175 um with y = 25 and 75 um (12 bumps).
- VSS at x = 50 and 100 um with y = 50, 100 and 150 um, and at (150, 50) um
  (7 bumps).

The bumps over the notch feed the neighbour. They are VDD at (125, 125),
(125, 175), (175, 125) and (175, 175) um and VSS at (150, 150) um. The VSS
bump at (150, 100) um straddles the notch edge, and the block does not land
on it.
M8 and M9 over the L carry the block's supply mesh and no signal.

The block's static IR drop is measured from the bumps and held to the
specification's limit there, 3% of 0.7 V (21 mV) per rail at 1.25 times the
workload's power. At that power (183.91 mW) the worst drop of run so05 is
19.62 mV (2.80%) on VSS and 10.92 mV (1.56%) on VDD, both at FIFO SRAMs in the
south-west of the southern leg. Any drop in the package and the chip's bump
network adds to it, and must fit in the chip's own share.

These figures are estimates. Of the 147.13 mW at the workload's power,
125.39 mW is in the SRAMs, taken from their Liberty views plus the
specification's figures for one access per port per cycle.

The power and the drop rest on the activity that the sign-off run gave its
power analysis, that of the testbench's sustained workload on the final
netlist over 4,192 ns, with power taken at TT. ``rems_frag_workload.saif`` is
that activity, written pin by pin as SAIF from the run's own activity file,
and no new simulation was run for it. ``make signoff`` checks that the SAIF
read back into OpenROAD gives every pin the run's activity.

Release 1.1
===========

Release 1.1 adds the Packet Too Big rate limit (Rems-FRAG specification, section Report
rate limit), made as an ECO on the routed database of release 1.0. Its views come from the
ECO layout of run so06 with ``make eco1-views`` and ``make eco1-ir-views`` into
``build/eco1/views``, with the same files and checks as release 1.0's.

What the chip sees:

- The outline, the pins, their shapes and their order are those of release 1.0. The
  ECO's LEF and pin list are compared with release 1.0's byte for byte, and sign-off's
  frozen check finds no change in ports, pins, pin order or outline.
- One new register and one new counter on ``s_axil``, below. The address map is otherwise
  unchanged, and the reset value of ``RPT_LIMIT`` turns the limit off, so software of
  release 1.0 sees release 1.0's behaviour. Software should write ``RPT_LIMIT`` after
  power-up and after every register reset (section Software).
- The timing models, the SPEF, the netlist, the GDS, the scan order, the IR map and its
  activity are new and replace those of release 1.0. The port budgets, clock pins and
  resets are unchanged. Setup slack is +51.7 ps and hold slack +7.0 ps at sign-off
  (+52.8 ps and +7.9 ps in release 1.0), so the 10 ps of margin against the model asked
  above still holds.
- The scan chains keep their ports and domains and grow: chain 0 (register domain) has 316
  flops, the core chains 722 to 727, 11,216 in all. The longest chain loads in 727 shift
  cycles, 7.27 us at 100 MHz.
- Power at the workload is 147.4 mW, and the static IR drop at 1.25 times that power is
  19.63 mV (2.80%) on VSS and 10.92 mV (1.56%) on VDD, both estimates as for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 9 55

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0C
     - ``RPT_LIMIT``
     - RW
     - 0
     - [23:0] ``INTERVAL``, ``core_clk`` cycles between tokens (0 acts as 1); the rate is
       1.125e9 / ``INTERVAL`` reports a second. [27:24] ``BURST``, 0 to 15. [31]
       ``ENABLE``.
   * - 0x64
     - ``DROP_RPT_LIMIT``
     - RO
     - 0
     - Reporting packets withheld by the limit. 32 bits, wraps, cleared by a core reset.

Release 1.2
===========

Release 1.2 adds spare cells for metal-only fixes, with no change of function
(Rems-FRAG specification, section Spare cells). It is an ECO on the routed
database of release 1.1, and its views come from ``make spare-views`` and
``make spare-ir-views`` into ``build/spare/views``, with the same files and
checks as release 1.0's. The chip's base masks take release 1.2, so every later
fix of this block that the spares can carry changes metal masks only.

What the chip sees:

- The outline, the pins, their shapes and their order are those of release 1.0.
  The LEF and pin list are compared with release 1.0's byte for byte, and
  sign-off's frozen check finds no change in ports, pins, pin order, outline,
  the start's placement, logic or clock tree but the spares themselves.
- The function, the registers, the scan chains (16 chains, 11,216 flops) and the
  scan ports are release 1.1's. The spares join no chain.
- The netlist, the DEF, the GDS, the SPEF and the timing models are new and
  carry the spares. Timing, power and IR drop are release 1.1's: setup slack
  +51.7 ps and hold slack +7.0 ps at sign-off, 147.4 mW at the workload, of
  which 1.82 mW leakage, and 19.63 mV (2.80%) on VSS and 10.92 mV (1.56%) on
  VDD at 1.25 times that power, all estimates where they rest on the SRAMs.

Spares
------

The layout holds 27 clusters. Each has every kind below, so each cluster can
make a small fix of about five gates on its own.

.. list-table::
   :header-rows: 1
   :widths: 24 28 14 14

   * - Kind
     - Cell
     - Each cluster
     - In all
   * - ``inv``
     - ``INVx1_ASAP7_75t_R``
     - 2
     - 54
   * - ``inv_strong``
     - ``INVx3_ASAP7_75t_R``
     - 1
     - 27
   * - ``buf``
     - ``BUFx2_ASAP7_75t_R``
     - 1
     - 27
   * - ``nand2``, ``nor2``
     - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - 27 each
   * - ``and2``, ``or2``
     - ``AND2x2``, ``OR2x2``
     - 1 each
     - 27 each
   * - ``ao21``
     - ``AO21x1``
     - 1
     - 27
   * - ``aoi21``, ``oai21``, ``aoi22``, ``oai22``
     - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 27 each
   * - ``mux2``
     - ``AO22x1`` (with an ``inv`` on the select)
     - 1
     - 27
   * - ``xor2``, ``xnor2``
     - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - 27 each
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 27
   * - ``gate``
     - ``ICGx1_ASAP7_75t_R``
     - 1
     - 27
   * - ``const_high``
     - ``TIEHIx1_ASAP7_75t_L``
     - 1
     - 27
   * - input ties
     - ``TIELOx1_ASAP7_75t_L``
     - 6
     - 162

Cells without a suffix above are RVT (``_ASAP7_75t_R``). That makes 513 spare
cells and 162 tie cells, 675 instances. The clusters stand on a staggered
grid over both legs of the L, with one more at each of the register block's
read data and control, the report generator's control and the fragmenter's
control, and more along the west and east strips. Every standard-cell site
lies within 30 um (Manhattan) of a cluster centre outside the macros' pin
channels and within 55 um inside them. Centres in um from the die's lower
left corner, with what placed them:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Clusters
     - Centres
   * - grid
     - c00 (12, 16), c01 (44, 35), c02 (99, 47), c03 (156, 48), c04 (16, 72),
       c05 (72, 72), c06 (128, 72), c07 (44, 101), c08 (101, 101),
       c09 (156, 97), c10 (16, 128), c11 (72, 128), c12 (106, 156)
   * - register block, report generator, fragmenter
     - c13 (95, 128) read data, c14 (94, 130) control, c15 (51, 125),
       c16 (62, 70)
   * - strips and leg ends
     - c17 (178, 6), c18 (9, 178), c19 (178, 72), c20 (9, 99), c21 (9, 45),
       c22 (178, 37), c23 (72, 35), c24 (9, 149), c25 (106, 178),
       c26 (178, 97)

A fix with the spares:

1. Find the cells by name. A spare is ``spare_c<NN>_<kind>_<n>``, a tie cell
   ``spare_c<NN>_tie_<n>`` and its net ``spare_c<NN>_tie_<n>_low``. The spares
   are ``dont_touch`` and fixed in place, as are the tie cells and tie nets.
2. Clear ``dont_touch`` on the spares that the fix uses and on the tie cells
   and tie nets whose pins it changes. The database refuses the change before
   that (``make spare-use-trial`` shows both).
3. Take each used input off its tie net and connect it to its signal. A
   constant 1 comes from the cluster's ``const_high``, a constant 0 from one of
   its tie nets. Outputs drive the new loads.
4. A spare flop takes its clock from the nearest leaf net of its clock that no
   clock gate stops, its synchronous reset through the cluster's ``and2``, and
   joins the nearest chain of its clock by two rewired nets, or the fix lists
   the coverage that it loses. Four clusters in the north of the western leg
   (c12, c18, c24, c25) lie 56 to 84 um from an ungated ``core_clk`` leaf.
5. Route the changed nets and the tie nets that lost a pin on M4 and below.
   The tie nets are routed there already, so no mask above M4 changes. Leave
   cells and fill in place, set ``dont_touch`` again on what stays spare, and
   time the fix in its own sign-off.


Release 1.3
===========

Release 1.3 adds the read-only register ``REVISION`` (Rems-FRAG specification,
section Revision register) as a metal-only fix on release 1.2's routed database, made
with 18 of its spare cells. Its views come from ``make eco2-views`` and
``make eco2-ir-views`` into ``build/eco2/views``, with the same files and checks as
release 1.0's.

What the chip sees:

- The outline, the pins, their shapes and their order are those of release 1.0. The
  LEF and pin list are compared with release 1.0's byte for byte.
- Every cell of release 1.2 stands where it stood, fill included, and sign-off's frozen
  check finds M5 to M9 and the vias V4 to V8 unchanged. The metal spin needs the masks
  below and no other.
- One register is new, below. Every other register, the scan chains (16 chains, 11,216
  flops) and the scan ports are release 1.2's.
- The netlist, the DEF, the GDS, the SPEF and the timing models are new. Setup slack is
  +50.8 ps and hold slack +7.1 ps at sign-off (release 1.2: +51.7 ps and +7.0 ps), so the
  10 ps of margin against the model asked above still holds. Power is 147.4 mW at the
  workload, of which 1.82 mW leakage, and the static IR drop at 1.25 times that power is
  2.80% on VSS and 1.56% on VDD, as in release 1.2, all estimates where they rest on the
  SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 9 18 9 14 50

   * - Address
     - Name
     - Access
     - Value
     - Fields
   * - 0x2C
     - ``REVISION``
     - RO
     - 0x0000_0103
     - [15:8] ``MAJOR``, [7:0] ``MINOR``. Reads OKAY in every cycle outside a register
       reset; a write of any ``wstrb`` ends in SLVERR with no effect.

What a driver reads at 0x2C and at 0x0C (``RPT_LIMIT``) in each release:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Release
     - 0x2C
     - 0x0C
   * - 1.0
     - SLVERR, data 0
     - SLVERR, data 0
   * - 1.1
     - SLVERR, data 0
     - OKAY, ``RPT_LIMIT``
   * - 1.2
     - SLVERR, data 0
     - OKAY, ``RPT_LIMIT``
   * - 1.3
     - OKAY, 0x0000_0103
     - OKAY, ``RPT_LIMIT``

Releases 1.1 and 1.2 have one function and read alike. A later metal spin of release 1.3
moves ``MINOR`` by the select wires of its gates alone. A dry run that sets it to 4
changed four nets on M4 and below and passed the frozen check against release 1.3.

Masks of the metal spin, from a layer-by-layer XOR of the GDS of releases 1.2 and 1.3
(``make mask-list``; every other layer of the GDS is equal):

.. list-table::
   :header-rows: 1
   :widths: 16 18 22 22

   * - Mask
     - GDS layer
     - XOR area
     - Polygons
   * - M2
     - 20/0
     - 1.481 um2
     - 205
   * - V1
     - 21/0
     - 0.038 um2
     - 117
   * - V2
     - 25/0
     - 0.103 um2
     - 317
   * - M3
     - 30/0
     - 9.262 um2
     - 221
   * - V3
     - 35/0
     - 0.064 um2
     - 149
   * - M4
     - 40/0
     - 1.959 um2
     - 74

Spares left for the next fix: 495 of 513. The register block's clusters c13 and c14
have used their and2, or2, ao21, mux2 (AO22), nand2 and nor2, and c14 one inverter, so a
further fix of the register block takes those kinds from c11 (72, 128) or c12
(106, 156), or from c08 (101, 101), which has used five cells. The other 24 clusters are
untouched.

Release 2.0
===========

Release 2.0 is the block for the chip's faster grade: release 1.3's function, with the
same cycle counts, at ``core_clk`` 750 ps (1.333 GHz) and ``cfg_clk`` 1,500 ps, laid out
anew in release 1.0's slot (Rems-FRAG specification, section Fast grade). Its views come
from ``make fast-views`` and ``make fast-ir-views`` into ``build/fast/views``, with the same
files and checks as release 1.0's, the timing models written at the grade's periods.

What stays for the chip:

- The outline, the pins, their shapes and their order, and the supply bumps are those of
  release 1.0. The LEF and pin list are compared with release 1.0's byte for byte, and
  sign-off's frozen check keeps release 1.0's ports, pins, pin order and outline.
- The function, the register map, the reset lengths in cycles, the latency of at most 10
  ``core_clk`` cycles and the scan ports and shift speed (100 MHz) are release 1.3's.
- The block's drive and load assumptions at the ports (``BUFx2_ASAP7_75t_R``, 4 fF).

What changes:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Releases 1.0 to 1.3
     - Release 2.0
   * - ``core_clk``, ``cfg_clk``
     - 889 ps, 1,778 ps
     - 750 ps, 1,500 ps
   * - ``s_axis_*`` budget
     - 355 ps
     - 300 ps
   * - ``m_axis_*`` budget
     - 400 ps
     - 338 ps
   * - ``rpt_axis_*`` budget
     - 480 ps
     - 405 ps
   * - ``s_axil_*`` budget (``cfg_clk``)
     - 890 ps
     - 751 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 444 ps, no data
     - 375 ps, no data
   * - Reset pins to the first synchronizer stage
     - 889 ps
     - 750 ps
   * - Clock insertion delay in the Liberty models, SS, ``core_clk``
     - 214.1 to 254.9 ps
     - 270.2 to 307.2 ps
   * - Power at the workload, of it leakage (estimate)
     - 147.4 mW, 1.82 mW (release 1.3)
     - 175.5 mW, 1.82 mW
   * - Static IR drop at 1.25 times the workload's power (estimate)
     - 2.80% VSS, 1.56% VDD
     - 2.68% VSS, 2.72% VDD
   * - ``REVISION`` at 0x2C
     - 0x0000_0103 (release 1.3)
     - 0x0000_0200

The budgets keep each port's share of the period at 1.125 GHz, so the chip's neighbours must
meet the shorter figures. The report stream crosses the die to the recirculation port, and
its wire does not shrink with the clock, so the chip must confirm that it meets 405 ps.
The 20 ps between the two clock pins at every corner stays as at 1.125 GHz.

The rate limit's ``INTERVAL`` counts ``core_clk`` cycles, so a driver that wants 1 us
between report tokens writes 1,333 in release 2.0 where it wrote 1,125 before.

The supply bumps land on the same M9 straps as in release 1.0, three of their own rail under
each bump, so the LEF's supply pins are release 1.0's too. Below M9 the grid differs: M8
gives VSS 13 of every 16 slots (15 in the south-west box), since each VSS bump carries 1.7
times the current of a VDD bump, and each rail's M7 straps stand 1.8 um apart in the southern
leg. Nothing of this changes what the chip sees at M9.

Setup slack is +11.5 ps at SS and hold slack +10.5 ps at FF at sign-off (run so10).

Release 2.0.1 is the same silicon: release 2.0's routed database and GDS, its views written
again (``make fast-views`` and ``make fast-ir-views``). The chip gets anew:

- Liberty models at SS, TT and FF that agree with the flat block within the own check's
  bounds at every port and corner. Release 2.0's SS model read the ``s_axil`` ports up to
  10.6 ps optimistic, because the router's timing gave the ``cfg_clk`` mux a faster slew
  than the sign-off's timing does. On the optimistic side the models now read at most
  1.2 ps above the block, so the 11 ps of margin that release 2.0 asked for on the
  ``s_axil`` ports is no longer needed. The models have no arc on ``test_mode``, which the
  chip holds at 0 in function mode as before.
- A workload SAIF that annotates every pin that the sign-off's power read, 190,662, the 32
  outputs of the revision tie cells included.
- A netlist, DEF, SPEF and database in which those 32 cells and their 16 nets are named
  ``u_regs.g_revision_bit[N].u_bit.u_tie_high`` (and ``u_tie_low``, ``_1_``), with a dot
  where release 2.0's names had a slash. Nothing else is renamed, and the netlist is proved
  equal to release 2.0's, register by register.

The GDS, LEF, pin list, scan chains and constraints are release 2.0's, and ``REVISION``
still reads 0x0000_0200, since the masks are the same.

A driver reads ``MAJOR`` 2 and ``MINOR`` 0 at 0x2C. Each of the 16 bits is built so that a
later metal spin can change it: a dry run that set ``MINOR`` to 1 moved one bit's wire to the
other tie cell of its pair, 2 nets on M1 to M3, no cell, and passed the frozen check against
release 2.0 with the base layers and M5 to M9 kept.

Release 3.0
===========

Release 3.0 is a new base for the faster grade: release 1.3's function, with the same cycle
counts, at ``core_clk`` 750 ps and ``cfg_clk`` 1,500 ps, laid out anew in release 2.0's
slot, with a clock gate in front of each SRAM clock pin (Rems-FRAG specification, section
Power recovery). Its views come from ``make lp-views`` and ``make lp-ir-views`` into
``build/lp/views``, with the same files and checks as release 2.0.1's.

What stays for the chip: the outline, pins, their order, the supply bumps and the LEF and
pin list (byte for byte release 1.0's, as for release 2.0), the clocks, every port budget,
the reset bound, the scan ports and chains' lengths (16 chains of 316 to 727 flops, new
orders in ``rems_frag_scan_chains.txt``), the function and the register map.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Release 2.0 and 2.0.1
     - Release 3.0
   * - Power at the workload (estimate)
     - 175.5 mW
     - 145.8 mW
   * - Static IR drop at 1.25 times the workload's power, VDD and VSS (estimate)
     - 2.72%, 2.68%
     - 2.43%, 2.40%
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +11.5 ps, +10.5 ps
     - +17.7 ps, +10.7 ps
   * - ``REVISION`` at 0x2C
     - 0x0000_0200
     - 0x0000_0300

Across the chip's 32 ports the block takes 4.67 W at the workload instead of 5.62 W, the
SRAM estimates included. The current per bump falls in proportion.

A driver reads ``MAJOR`` 3 and ``MINOR`` 0 and needs no workaround for it, since release 3.0
behaves as release 2.0 at every port. Its 16 bits are built as in release 2.0, so a later
metal spin can change any of them, bits 1 to 7 only with a second load moved as well
(section Release 4.0): a dry run that set ``MINOR`` to 1 moved one bit's wire, 2
nets, no cell, and passed the frozen check against release 3.0 with the base layers and M5
to M9 kept.

In scan test the SRAM macros are written as in release 2.0, whenever the enable logic that
the chains load is high, so a scan load leaves their contents undefined, and software writes
the tunnel table again after scan test, as before.

Release 3.1
===========

Release 3.1 is release 3.0's silicon with a metal fix of the report generator, and it is the
part for both grades: the same layout is signed off at the 1.333 GHz grade's limits and
constraints and at the 1.125 GHz grade's, so it drops into the slot of every earlier release
(Rems-FRAG specification, section Macro read ports). Its views come from ``make
rp-views-fast`` and ``make rp-ir-views-fast`` into ``build/rp/views_fast``, and from ``make
rp-views-base`` and ``make rp-ir-views-base`` into ``build/rp/views_base``: the same files
and checks as release 3.0's, one set of timing models and constraints per grade, and the
same LEF, pin list and GDS. The LEF and pin list of both sets are release 1.0's byte for
byte.

What the chip no longer needs to assume: that an SRAM macro's read data holds through a
write or over an edge with the macro idle. Releases 1.0 to 3.0 need it (README, section
Erratum); from release 3.1 every read is taken before the macro's next clock edge.

What stays for the chip: the outline, pins, their order, the supply bumps, the function and
register map apart from ``REVISION``, the cycle counts of the packet path (25 cycles for a
1,500-byte packet, latency at most 9), the reset bound, the scan ports and chains (16 chains
of 316 to 727 flops, release 3.0's order), and at each grade its clocks and port budgets.

What changes:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 3.0
     - Release 3.1 at 1.333 GHz
     - Release 3.1 at 1.125 GHz
   * - ``REVISION`` at 0x2C
     - 0x0000_0300
     - 0x0000_0301
     - 0x0000_0301
   * - Report beats with ``rpt_axis_tready`` high
     - back to back between captures
     - about every second cycle
     - about every second cycle
   * - Reports for back-to-back reporting 1,500-byte packets
     - 4 for every 7
     - 1 for every 2
     - 1 for every 2
   * - Power at the workload (estimate)
     - 145.8 mW
     - 145.9 mW
     - 123.2 mW
   * - Static IR drop at 1.25 times that power, VDD and VSS (estimate)
     - 2.43%, 2.40%
     - 2.43%, 2.40%
     - 2.05%, 2.02%
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +17.7 ps, +10.7 ps
     - +17.4 ps, +10.7 ps
     - +81.4 ps, +10.7 ps

A driver reads ``MAJOR`` 3 and ``MINOR`` 1 and needs no workaround. The report stream's
receiver must take ``rpt_axis_tvalid`` low between a report's beats, which the AXI4-Stream
protocol allows and releases 1.0 to 3.0 already did while a capture paused a send. At the
1.125 GHz grade the block is release 3.0's layout timed at 889 ps, so its port budgets are
those of the 1.125 GHz grade's constraints and leave more margin inside than releases 1.0 to
1.3 had; the Liberty models of ``build/rp/views_base`` give them.

Release 4.0
===========

Release 4.0 is the part that we recommend for both grades. It is release 3.1's function on a
new layout in the same slot: the outline, the pins, their order and the supply bumps are
release 1.0's, and the LEF and pin list of its views are release 1.0's byte for byte. Its
views come from ``make r4-views-fast`` and ``make r4-ir-views-fast`` into
``build/r4/views_fast``, and from ``make r4-views-base`` and ``make r4-ir-views-base`` into
``build/r4/views_base``, one set of timing models and constraints per grade, as for release
3.1.

What the chip gets anew:

- The report stream sends a report's beats back to back again while ``rpt_axis_tready`` is
  high: a 20-beat report takes 20 to 40 cycles from its first beat offered to its last taken,
  and back-to-back reporting packets get four reports in seven, as in releases 1.0 to 3.0.
  ``rpt_axis_tready`` now reaches nine flip-flops and one clock gate through a few gates,
  inside the report stream's input budget at both grades.
- The SRAM macros see no clock edge and no write while ``scan_en`` is high or the core reset
  is asserted. A scan load that ends as below keeps the tunnel table, so a chain test or a
  load and unload no longer costs the table. A pattern set with capture cycles can still
  write table entries from the loaded state, so after such a set software writes the table
  again, as before.
- The input buffer's free count stops at its limits, and a write into a full buffer stops a
  simulation with an error.
- A packet right behind a fragmented packet whose beats after its first ``HDR_WINDOW_BYTES``
  bytes come paced leaves within 10 cycles, as the MAC's timestamp correction assumes.
  Releases 1.0 to 3.1 can take 11 cycles there. To keep the bound the block may hold such a
  packet's first beat a few cycles longer than before.
- The views' ``rems_frag_workload.saif``, the power and the IR map come from the workload's
  traffic alone, from its first packet beat in to its last beat out (2,993 ns at 1.333 GHz,
  3,548 ns at 1.125 GHz). Earlier releases took a window that also held the table set-up and
  the drain, with 15% of its cycles idle, so their figures are averaged down.
- ``REVISION`` reads 0x0000_0400. Every load of each of its 16 bits hangs on the bit's own
  tie cell, so a later metal spin can change any bit; a dry run set ``MINOR`` to 1 by metal
  alone and was proved equal to the RTL.

The tester ends scan test in this order, so that no macro edge runs on the loaded state:

1. Both reset pins low while ``scan_en`` is still high.
2. ``scan_en`` low, then at least 16 ``core_clk`` edges with the reset pins low.
3. ``test_mode`` low, then the reset pins high after the reset's minimum length.

The scan chains keep their ports and count, but each chain is ordered again by clock leaf
after the clock trees are built, so the chain order of release 4.0's views
(``rems_frag_scan_chains.txt``) is its own: 16 chains, 316 flops in the register domain and
762 or 763 in each core chain, 7.63 us a load at 100 MHz.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Release 3.1 (both grades)
     - Release 4.0 at 1.333 GHz
     - Release 4.0 at 1.125 GHz
   * - ``REVISION`` at 0x2C
     - 0x0000_0301
     - 0x0000_0400
     - 0x0000_0400
   * - Report beats with ``rpt_axis_tready`` high
     - about every second cycle
     - back to back between captures
     - back to back between captures
   * - Reports for back-to-back reporting 1,500-byte packets
     - 1 for every 2
     - 4 for every 7
     - 4 for every 7
   * - Tunnel table across a scan load ended as above
     - undefined
     - kept
     - kept
   * - Power at the workload (estimate)
     - 145.9 mW; 123.2 mW, over a window with the set-up and drain
     - 157.7 mW, over the traffic alone
     - 133.2 mW, over the traffic alone
   * - Static IR drop at 1.25 times that power, VDD and VSS (estimate)
     - 2.43%, 2.39%; 2.05%, 2.02%
     - 2.66%, 2.63%
     - 2.25%, 2.22%
   * - Setup slack at SS, hold slack at FF (sign-off)
     - +17.4 ps, +10.7 ps; +81.4 ps, +10.7 ps
     - +7.6 ps, +12.5 ps
     - +71.6 ps, +12.5 ps
   * - Latency behind a fragmented packet whose later beats come paced
     - up to 11 cycles
     - at most 10 cycles
     - at most 10 cycles

A driver reads ``MAJOR`` 4 and ``MINOR`` 0 and needs no workaround. The chip keeps release
3.1's clocks, port budgets, reset bound and cycle counts (25 cycles for a 1,500-byte packet,
latency at most 10).

Releases 2.0 to 3.1 differ here: in each, placement's repair gave a second load of some
``REVISION`` bits a tie cell of its own (bits 1, 3, 4, 5 and 6 of release 2.0, bits 1 to 7
of releases 3.0 and 3.1), so a metal spin of such a bit must move that load as well. Bit 0,
which their dry runs and release 3.1 moved, is whole.

Hand-off views
==============

``make views`` writes every view from the finished layout into ``build/views``
and checks it. After the sign-off run, ``make signoff`` adds the IR part with
``make ir-views``. The folder's ``MANIFEST`` lists each file with the target
and the script that wrote it, its size and its SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - View
     - File
     - Built by
   * - Routed database and DEF
     - ``rems_frag.odb``, ``rems_frag.def``
     - ``make views``
   * - GDS
     - ``rems_frag.gds``
     - ``make views``
   * - LEF with the notch
     - ``rems_frag.lef``
     - ``make views``
   * - Pin order
     - ``rems_frag_pins.csv``
     - ``make views``
   * - Liberty timing models
     - ``rems_frag_ss.lib``, ``rems_frag_tt.lib``, ``rems_frag_ff.lib``
     - ``make views``
   * - Routed netlist, fill cells removed
     - ``rems_frag.v``
     - ``make views``
   * - SPEF
     - ``rems_frag_ss.spef``, ``rems_frag_tt.spef``, ``rems_frag_ff.spef``
     - ``make views``
   * - SDC by mode
     - ``rems_frag_func.sdc``, ``rems_frag_shift.sdc``
     - ``make views``
   * - Scan chain order
     - ``rems_frag_scan_chains.txt``
     - ``make views``
   * - IR map at 1.25 times the workload's power
     - ``rems_frag_ir.png``, ``rems_frag_ir.txt``
     - ``make ir-views``
   * - Activity of the IR map's power
     - ``rems_frag_workload.saif``
     - ``make ir-views``

The checks of ``make views`` are these:

- The LEF reads back without a warning, has the die's size, blocks the L and
  not the notch, and carries every port with the shapes of the layout, each on
  its interface's edge and in the order of the pin list.
- Each Liberty model has the LEF's signal pins, and agrees with the flat block
  at its corner as above, at most 10 ps optimistic and 25 ps pessimistic. Its
  clock pins' loads agree within 2% and their insertion delays within 10 ps,
  and no minimum period is more than 1.5% shorter than the block's.
- Each SDC reads into a fresh session with the routed netlist without a
  message, so every port, pin, cell and clock that it names exists.

Note the following before using the views:

- The PDK ships no layout of its SRAM macros, so the GDS holds the 14 macro
  cells empty.
- The LEF describes the L by an OVERLAP obstruction, which the chip's
  technology LEF must define (the PDK's own LEF has it commented out).
- The three SPEF files are the same extraction, because the PDK has one set of
  extraction rules for all corners.
- The hand-off SDC files need no procedure of the sign-off command. Their port
  delays refer to clock pins of registers inside the block, so they apply to the
  flat netlist. The SDC files under ``constraints/`` take the mean clock arrival
  from the sign-off command's procedure (``at_mean_arrival``) instead.
