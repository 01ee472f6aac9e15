=========================================
win01: the 192-byte header window, layout
=========================================

The header window was set from the first synthesis, as the accepted value that comes nearest
48,000 placed instances. Both ends of the range were synthesized at the locked clock:

.. list-table::
   :header-rows: 1

   * - ``HDR_WINDOW_BYTES``
     - Cells after synthesis
     - Placed instances, final layout
   * - 128 (so02)
     - 31,347
     - 43,064
   * - 192
     - 31,791
     - 44,001

Taps, fill and decap are not counted. Both stay below the plan's 48,000, so the window is 192
bytes, the end of the range, and the RTL was changed at commit 0100744. The bench was then
made to follow the window (commit 26d5ecb), since its model self-checks and window-edge
cases had been written for 128 and every run failed at edge 0 on the first of them::

    BENCH FAIL: edge 0: model: U = 136 must overrun the window and still take an identifier

The same layout took the power grid of ir03 (core M5 and M6 straps at 2.7 um, a VDD strap
over the FIFO pairs), which had been measured on the 128-byte layout.

Hold at the AXI4-Lite inputs
----------------------------

The first layout at 192 met timing in the flow's own report, but sign-off's slack check read
only 1.7 ps of hold::

    Startpoint: s_axil_wdata[28] (input port clocked by cfg_clk)
    Endpoint: u_regs.wdata_q[28]$_DFF_P_
        0.1735   data required time
       -0.1752   data arrival time
        0.0017   slack (MET)

Sign-off times the fast corner alone and refers the AXI4-Lite input budget to a register clock
pin 30 ps ahead of this endpoint's, so the flow's view of the same path was about 10 ps more
optimistic. Hold repair now aims at 10 ps in place of 5.

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow setup (SS)
     - Flow hold (FF)
     - Sign-off setup
     - Sign-off hold
     - Instances
   * - 192, hold repair to 5 ps
     - +32.7 ps
     - +12.2 ps
     - +31.6 ps
     - +1.7 ps
     - 43,128
   * - 192, hold repair to 10 ps
     - +14.8 ps
     - +9.0 ps
     - +29.4 ps
     - +7.8 ps
     - 44,001

Sign-off figures are from ``signoff run --only slack,electrical`` (both passed). Global route
ended with no overflow and detailed routing with no violation in both layouts, and the ECO
stage found nothing to fix. Power, IR, DRC and LVS of the second layout are in run so03.
