============================
Rems-FRAG integration notes
============================

Rems-FRAG is delivered as one flat hard block, ``rems_frag``, in ASAP7. Each
of the 32 egress ports has one copy, between its header editor and its MAC.
These notes list what the chip must provide around the block. The signals,
packet formats and registers are in the Rems-FRAG interface document.

Outline and placement
=====================

The outline is an L, a square box with a notch cut from its northeast corner.
The box is 186.03 x 186.03 um and the notch 74.52 x 83.70 um, with the inner
corner at (111.51, 102.33) um. This outline is fixed, since the RTL is
frozen.

- The notch holds no shape of the block, so the MAC's timestamp unit is placed
  there.
- The ingress stream is on the west edge, where the header editor abuts. The
  egress stream is on the east edge of the southern leg, toward the MAC. The
  report stream, the register port, the clocks, the resets and the test
  ports are on the north edge of the western leg.
- The two clock pins sit side by side on M5 at the middle of the north edge of
  the western leg (x = 55.74 um for core_clk and 56.22 um for cfg_clk).
- The block routes its signals on M1 to M7 and its supply mesh on M8 and M9,
  so the chip routes nothing across the L.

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

In scan test ``cfg_clk`` clocks nothing, since ``test_mode`` moves the
register domain onto ``core_clk``.

Port budgets
============

A budget is the part of the cycle that the chip takes on a port, counted from
the mean arrival of the port's clock at the block's registers. An input must
be valid at most that long after the rising edge, and an output is used that
long before the next one. The minimum delay, for hold, is 0 on every port.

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - ``scan_en`` held at 0
     - 4.0 ns

The block's timing assumes that each input is driven by a
``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. A longer wire or a
weaker driver must be buffered on the chip side. Every port is registered
inside the block, and each ``tready`` that enters it lands in a register.

The MAC's timestamp correction can rely on a latency of at most 10
``core_clk`` cycles from a packet's first beat in to its first beat out,
while ``m_axis_tready`` stays high and the header editor does not pause inside
the first ``HDR_WINDOW_BYTES`` bytes (192) of a packet.

Resets
======

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each
enters a synchronizer in its own domain. Either may be asserted alone or with
the other, and each must stay low for at least 16 ``core_clk`` cycles
(8 ``cfg_clk`` cycles) with both clocks running. During a core reset
``s_axis_tready`` is low and neither output stream drives ``tvalid``.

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
- After a core reset, software waits for ``STATUS[0]`` to read 0 before it
  uses the table or the counters.

Scan test
=========

- 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. The scan flops have
  only an inverted output, so chains invert. The layout writes the chain
  order to ``build/layout/scan_chains.txt``. Chain 0 holds the 287 flops of
  the register domain and chains 1 to 15 hold 716 or 717 core flops each.
- Shift runs at 10 ns on ``core_clk``, and the longest chain loads in 7.17 us.
- ``test_mode`` is static: 1 for the whole of scan test and 0 in operation.
  It moves the register domain onto ``core_clk`` and lets each reset pin drive
  its domain directly.
- ``scan_en``, ``scan_in`` and ``scan_out`` are timed against ``core_clk`` in
  shift mode, with the budgets above. ``scan_en`` is also the test enable of
  every clock gate, and it must be 0 in operation.

Supply
======

Supply enters only from the package's bumps over the L, each a 16 um square
on a 50 um staggered array. VDD bumps stand at (25 + 50i, 25 + 50j) um and VSS
bumps at (50 + 50i, 50 + 50j) um from the die's lower left corner. Only bumps
wholly over the L feed the block, 12 VDD and 7 VSS at the current outline, and
bumps over the notch feed the neighbour. Each bump lands on M9 over three
straps of its own rail. M8 and M9 over the L carry the block's supply mesh
and no signal.

The block's static IR drop is measured from the bumps and held to the
specification's limit there. Any drop in the package and the chip's bump
network adds to it, and must fit in the chip's own share.

Hand-off views
==============

``make views`` writes every view into ``build/views`` from the finished layout, and checks
that none is missing or empty, that the LEF reads back with no shape over the notch, and that
each Liberty model has the LEF's pins.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - View
     - File
     - Built by
   * - GDS
     - ``rems_frag.gds``
     - ``make views``
   * - LEF with the notch and pin order
     - ``rems_frag.lef``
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

Note the following before using the views:

- The PDK ships no layout of its SRAM macros, so the GDS holds the 14 macro
  cells empty.
- The LEF describes the L by an OVERLAP obstruction, which the chip's
  technology LEF must define (the PDK's own LEF has it commented out). Its
  routing obstructions cover the L only, never the notch.
- The three SPEF files are the same extraction, because the PDK has one set of
  extraction rules for all corners.
- The Liberty models cover functional mode and already hold the block's 5%
  derate and the SRAMs' 10%, so the chip should not derate the model cell
  again. Each was written in a session with its corner alone loaded, from
  constraints without a driving cell on the clock ports.
- The hand-off SDC files need no procedure of the sign-off command. Their port
  delays refer to clock pins of registers inside the block, so they apply to the
  flat netlist. The SDC files under ``constraints/`` take the mean clock arrival
  from the sign-off command's procedure (``at_mean_arrival``) instead.
