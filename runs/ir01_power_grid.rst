==================================
ir01: power grid for the VSS drop
==================================

Run so01 failed the drop limit on VSS::

    FAIL  ir  drop/VSS: 4.9781 % (at most 2.4), 34.8 mV at u_fifo.g_slice[0].u_ram.u_macro (20.488, 16.08)

The eight FIFO macros draw the largest SRAM current and stand in the south-west corner of the
southern leg. That corner has a VDD bump at (25, 25) but no VSS bump nearer than (50, 50), so
their VSS current ran 35 to 70 um through M8 and M9 straps of 1.8 um, shared evenly between
the two rails, and down a grid whose M7 had the density of M6.

The grid was changed at these causes:

- M8 and M9 straps are 2 um, the deck's widest on both layers, on sixteen slots a bump
  pitch, one slot under each VSS bump and one under each VDD bump.
- A 60 x 60 um box at the south-west corner, around the nearest VSS bump, gives most of its
  M8 and M9 slots to VSS, since VDD has its own bump inside the box.
- M7 runs at twice the M6 density, so every M6 strap reaches M8 without a detour.
- The FIFO macros get 0.408 um M5 straps at 1.08 um and M6 straps at 2.7 um over them.

Sign-off power and ir on the rebuilt layout (``signoff run --only power,ir``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Power
     - VDD drop
     - VSS drop
     - Worst place
   * - so01 (dev7)
     - 146.5 mW
     - 15.1 mV (2.16%)
     - 34.8 mV (4.98%)
     - FIFO macro 0, (20.5, 16.1)
   * - ir01
     - 146.9 mW
     - 15.6 mV (2.23%)
     - 16.3 mV (2.33%)
     - VSS at (14.9, 11.9), VDD at FIFO macro 6

Timing on the same layout stayed met (setup +37.3 ps at SS, hold +7.8 ps at FF) and the
router's check found no violation. The margin to the 2.4% limit is small: 0.5 mV on VSS.
Macro power is 125 of the 147 mW, because sign-off adds the specification's SRAM figures to
the power that the macros' Liberty views already state, so the drop is an estimate and likely
a pessimistic one.

Two denser grids were measured after so02 with sign-off power and ir only:

.. list-table::
   :header-rows: 1

   * - Grid
     - Change from ir01
     - VSS drop
     - VDD drop
     - Routing
   * - ir03
     - a VDD strap over the FIFO pairs, M5 and M6 at 2.7 um
     - 15.7 mV (2.25%)
     - 8.75 mV (1.25%)
     - no change
   * - ir04
     - ir03 with the VSS box widened to 80 um and M7 at 1.8 um
     - 14.0 mV (2.00%)
     - 9.49 mV (1.36%)
     - M7 signal wire 62,025 to 12,350 um, worst demand 123% to 137%,
       detailed routing 24 to 140 s

ir03 was taken and is the grid that run so04 signed off: on the 1.25-times IR map its worst
drop is 19.7 mV (2.81%) on VSS, over the FIFO pairs in the south-west corner, where the nearest
VSS bump is farthest away. ir04 buys 1.7 mV on VSS at the workload's power, about 2 mV on the
map, but it does so by taking M7 from the signals. The report macros' pin channel and the
inner corner, where the routing demand peaks, then route on M2 to M6 alone. That is a routing
cost, so the grid stays at ir03. The VSS margin on the map is 1.3 mV, and it rests on SRAM
power figures that are estimates and likely pessimistic, since sign-off adds the
specification's SRAM figures to the power that the macros' views already state.
