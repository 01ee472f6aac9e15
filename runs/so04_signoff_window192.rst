==================================================
so04: whole sign-off of the 192-byte window layout
==================================================

``make signoff SIGNOFF_OPTIONS="--record -j 8"`` on a clean checkout of commit 925fc23: the
layout rebuilt from the RTL, the hand-off views, ``signoff run signoff/rems_frag.toml
--record`` and the project's own checks, in about 26 minutes on 8 cores::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rebuilt      1 of 1 items passed
    figures: bench_latency_cycles=9 bench_frag_cycles=25 synth_cells=31777 power_mw=147.72
             setup_slack_ns=0.029398 hold_slack_ns=0.00778
    SIGNOFF PASS rems_frag: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The figures are in ``runs/signoff.csv``. ``lock`` is not applicable in a checkout that stands
alone, since the locked limits are compared only where their source is present. The limits
file in ``signoff/`` is the locked copy.

so03, the same run on commit 9625f6f, failed only on ``rebuilt``::

    ERROR rebuilt      0 of 1 items passed
            error run: rebuilt.built: there is no file build/layout/power_sources.toml

``make signoff`` did not write the bump sources, which the committed copy is compared with,
and that copy still held feed points of the 184 um outline near the north edge. The copy was
written again from the 186 um outline, and ``make signoff`` now builds it first. so03's other
27 checks passed with the same figures as so04.

.. list-table::
   :header-rows: 1

   * - Figure
     - so02 (window 128)
     - so04 (window 192)
   * - Setup slack, SS
     - +44.2 ps
     - +29.4 ps
   * - Hold slack, FF
     - +5.3 ps
     - +7.8 ps
   * - VSS drop at the workload's power
     - 16.3 mV (2.33%)
     - 15.7 mV (2.25%)
   * - VDD drop at the workload's power
     - 15.6 mV (2.23%)
     - 8.7 mV (1.25%)
   * - Power
     - 146.9 mW
     - 147.7 mW
   * - Placed instances (own check)
     - 43,064
     - 44,001
   * - Mutants caught
     - 27 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - pass
     - 99.6% and 98.9%

Own checks on the same layout, all passed: scan shift through all 16 chains (287 to 717
flops) and its cut-chain case failing as planted, the four-state run after reset, 44,001
placed instances with no SLVT, the floorplan and scan check on the final DEF, and the IR map
at 1.25 times the workload's power (VSS 19.68 mV, 2.81%, VDD 10.91 mV, 1.56%).

Four mutants survived, within the bars: ``frag_table.sv:80`` twice (forwarding to a lookup of
the same entry), ``frag_desc.sv:162`` (walk index) and ``frag_desc.sv:444`` (extra-header
count). Each needs two oversize packets closer together than 21 beats, which only a packet
whose payload length field overstates its length can give, and the interface excludes such
packets. The drc check read 73 of the die's 361 windows. The SRAM views are typical only, so
paths through macros, power and IR drop are estimates.
