======================================
so02: whole sign-off, SIGNOFF PASS
======================================

The layout built from commit ddc1e8e (power grid of run ir01), signed off with ``signoff run
signoff/rems_frag.toml --record`` on 8 cores in 21 minutes::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: bench_latency_cycles=9 bench_frag_cycles=25 synth_cells=31333 power_mw=146.9
             setup_slack_ns=0.04417 hold_slack_ns=0.005293
    SIGNOFF PASS rems_frag: 29 passed; not applicable: frozen, antenna, levels, faults, record

Against so01, the ``[[inserted]]`` entry cleared equiv and rtl, the bench fixes cleared bench,
coverage, mutants and gatesim, and the grid of ir01 cleared ir (VSS 34.8 to 16.3 mV). The
figures are in ``runs/signoff.csv``.

Own checks on the same layout: scan shift through all 16 chains (287 to 677 flops), the
four-state run of the RTL, 43,064 placed instances with no SLVT, and the IR map at 1.25 times
the workload's power (VSS 20.4 mV, 2.92%). The floorplan check was not run on the routed DEF,
whose wiring its reader does not parse; it ran on the placed DEF of the same flow.

Seven mutants survived, within the bars (27 of 30 and 16 of 20 caught). The drc check read 73
of the die's 361 windows.
