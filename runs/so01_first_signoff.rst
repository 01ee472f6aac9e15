=====================================
so01: first whole sign-off run
=====================================

The layout of run dev7 (RTL of ec8664c), signed off with ``signoff run
signoff/rems_frag.toml`` on 6 cores in 31 minutes. 22 checks passed, among them lvs, drc,
routing, slack, clocks, electrical, sdc, constrained, crossings, structure, placement, grid,
power and goals::

    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    figures: bench_latency_cycles=9 bench_frag_cycles=25 power_mw=146.47
             setup_slack_ns=0.045603 hold_slack_ns=0.005434

What failed, and what followed:

- equiv and rtl: every register differed, because the stitched scan chains were unknown to
  the check. An ``[[inserted]]`` entry now holds ``scan_en`` at 0 and leaves the scan ports
  out.
- bench: two runs of the testbench itself failed (``reset_both`` on a bench rule about racing
  lookups, ``random`` on an AXI4-Lite response check), and with them coverage, mutants and
  gatesim, which rerun the bench.
- ir::

      FAIL  ir  drop/VSS: 4.9781 % (at most 2.4), 34.8 mV at u_fifo.g_slice[0].u_ram.u_macro (20.488, 16.08)

  VDD read 15.1 mV (2.16%). The south-west corner holds the eight FIFO macros, the largest
  SRAM current, and has a VDD bump at (25, 25) but no VSS bump nearer than (50, 50). Macro
  power was 125 of the 146.5 mW, since sign-off adds the specification's SRAM figures to what
  the macros' Liberty views already state. This is the open item of the power grid.
- record: no ``runs/signoff.csv`` yet.

The drc run read 73 of the die's 361 windows and left 120,189 markers in 14 rules that stock
blocks also break, as sign-off does for ASAP7.
