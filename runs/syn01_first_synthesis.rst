===============================
syn01: first synthesis at size
===============================

The whole RTL of commit ec8664c, with ``HDR_WINDOW_BYTES`` at 128, synthesized at the locked
889 ps clock with the slow-corner RVT and LVT libraries and no SLVT.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 32,099 (14 macros, 73 clock gates)
   * - Flip-flops
     - 10,441, all with a scan twin
   * - Area
     - 12,794 um2, of which 7,621 um2 macros
   * - Timing estimate of synthesis
     - met by 2 ps, with a 10% late derate

Before the FIFO's read-ahead was finished an earlier synthesis missed by 580 ps on the read
pointer of ``frag_fifo``; that was mended in the RTL before this run.

The plan estimated about 48,000 instances as placed. After placement, the clock trees, hold
repair and port buffers this netlist gave 41,403 placed standard cells (run dev7, without
taps, fill and decap). That is below the plan, so the header window is to be set to 192 bytes,
the end of the accepted range that comes nearest.
