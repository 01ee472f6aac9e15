==================================
so05: closing sign-off after len01
==================================

``make signoff SIGNOFF_OPTIONS="--record -j 8"`` on a clean checkout of commit c84487d:
synthesis, the layout in the fixed 186.03 um outline, the hand-off views and their checks,
``signoff run signoff/rems_frag.toml --record``, the project's own checks and their
self-tests, the IR part of the views and the path report. It took 23.5 minutes after the
layout.

::

    SIGNOFF PASS rems_frag: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    PASS  goals        3 of 3 items passed
          bench_frag_cycles 25 (at most 26); bench_max_latency_cycles 9 (at most 10);
          die_area_um2 34607 (at most 34610)

``lock`` found no lock folder beside this checkout, and ``record`` wrote
``runs/signoff.csv``. The layout is the same as that of run len01c, byte for byte in its
DEF.

Release
=======

Run rel05 was ``make signoff SIGNOFF_OPTIONS="--release -j 8"`` on a clean checkout of commit
ec348b9, which holds the recorded figures, beside the lock folder::

    PASS  lock         2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS rems_frag: 30 passed; not applicable: frozen, antenna, levels, faults

Its figures equal so05's, and its own checks, views and self-tests passed.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - so04
     - so05
   * - Setup slack, SS, functional
     - +29.4 ps
     - +52.8 ps
   * - Hold slack, FF, both modes
     - +7.8 ps
     - +7.9 ps
   * - Cells from synthesis, by sign-off's count
     - 31,777
     - 32,031
   * - Instances placed, without taps, fill and decap
     - 44,001
     - 42,709
   * - Utilization of the L, floorplan and final
     - 52.0%, 56.1%
     - 52.0%, 55.8%
   * - Clock slew at TT, skew at port registers (core_clk, SS)
     - 44.7 ps, 11.9 ps
     - 35.0 ps, 14.3 ps
   * - Power at the workload, of it SRAM
     - 147.7 mW, 125.3 mW
     - 147.1 mW, 125.4 mW
   * - IR drop at the workload, VSS and VDD
     - 2.25%, 1.25%
     - 2.24% (15.70 mV), 1.25% (8.73 mV)
   * - IR drop at 1.25 times, VSS and VDD
     - 2.81%, 1.56%
     - 2.80% (19.62 mV), 1.56% (10.92 mV)
   * - Coverage, lines and branches
     - 99.6%, 98.9%
     - 100%, 99.0%
   * - Mutants caught, all and control
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

The setup slack rose although the netlist grew by 26 registers. The paths that bound so04,
the tunnel table's write from the register port (+29.4 ps) and the extra-beat sum
(+38.7 ps), came out at +81.4 ps and above in this placement, and repair added fewer
buffers, hence the fewer instances.

Worst paths
===========

From ``make signoff-paths`` on this run's parasitics, which reads the final DEF in a
session of its own for each mode and corner, as sign-off does. Its worst setup and hold
equal sign-off's. Times are in ps. Launch is the clock-to-output of the first register or
macro, cells and wires the rest of the data path, and skew the capture clock's arrival less
the launch clock's, with the common path pessimism taken off. The clock uncertainty is
27 ps for setup and 8 ps for hold.

Setup at SS, functional mode:

.. list-table::
   :header-rows: 1
   :widths: 8 40 8 8 8 8 8 12

   * - Slack
     - Start, end
     - Launch
     - Cells
     - Wires
     - Setup
     - Skew
     - Unit
   * - 52.8
     - ``u_report.tree_first`` to ``u_report.half_sum[0][18]``
     - 99.7
     - 654.0
     - 2.8
     - 37.2
     - -15.6
     - report checksum
   * - 58.7
     - ``u_desc.head_mtu[5]`` to ``u_fragmenter.rest[16]``
     - 153.4
     - 630.2
     - 2.3
     - 17.1
     - -0.3
     - fragmenter
   * - 59.4
     - ``u_regs.g_counter[5].counter[0]`` to ``counter[31]``
     - 117.2
     - 648.0
     - 3.2
     - 32.7
     - -1.6
     - counters
   * - 61.0
     - ``rpt_axis_tready`` to the report output clock gate
     - 26.1
     - 71.1
     - 4.9
     - 48.1
     - 0
     - report, 480 ps port budget
   * - 67.4
     - ``u_report.half_first`` to ``u_report.accumulator[24]``
     - 103.3
     - 645.1
     - 2.9
     - 21.8
     - -21.5
     - report checksum

::

    Startpoint: u_report.tree_first$_DFF_P_
    Endpoint: u_report.half_sum[0][18]$_DFF_P_
              1031.3335   data arrival time
              1084.0884   data required time

Hold at FF, both modes. The four worst are scan shift paths between neighbouring flops, a
flop's output straight into the next one's scan input, where the capture clock comes
16 to 18 ps after the launch clock and the 38 to 41 ps clock-to-output is all the delay.
They are timed in the functional mode too, since the scan flop's check on its scan input
does not depend on ``scan_en``. The fifth in functional mode is an AXI4-Lite input.

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Slack
     - Start, end
     - Launch
     - Cells and wires
     - Hold
     - Skew
   * - 7.9
     - ``u_report.previous_upper[21]`` to ``u_report.group_sum[1][6]``
     - 40.8
     - 0.2
     - 7.0
     - +18.0
   * - 8.0
     - ``u_desc.g_entry[8].ident_q[10]`` to ``g_entry[9].ident_q[10]``
     - 38.8
     - 0.2
     - 7.3
     - +15.7
   * - 8.0
     - ``u_report.skid_data[242]`` to ``u_report.rpt_axis_tdata[212]``
     - 38.8
     - 0.2
     - 6.8
     - +16.2
   * - 8.2
     - ``u_desc.g_entry[11].mtu_q[0]`` to ``g_entry[0].mtu_q[0]``
     - 38.0
     - 0.1
     - 6.1
     - +15.8
   * - 8.5 (functional)
     - ``s_axil_wvalid`` to ``u_regs.wvalid_q``
     - 20.6
     - 23.0
     - 2.7
     - 0
   * - 9.4 (shift)
     - ``u_fragmenter.g_segment[1]...stored[19]`` to ``g_segment[2]...stored[19]``
     - 39.4
     - 0.1
     - 7.0
     - +15.1

Known risks
===========

Worst setup slack of each path family that the specification names as a risk, at SS in
functional mode:

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 8 8 8 34

   * - Family
     - Slack
     - Launch
     - Cells
     - Wires
     - Skew
     - Limited by
   * - Walker step (``u_walker`` to itself)
     - 99.0
     - 129.8
     - 564.5
     - 5.9
     - -32.6
     - cell delay: the 24-lane select of the header record and the step decision
   * - Table read to the decision (``u_table`` to ``u_desc``)
     - 83.4
     - 89.0
     - 616.3
     - 12.4
     - -32.0
     - cell delay: the forwarding select, the MTU floor and the fragment payload
       subtract into the extra-beat sum
   * - Payload extract shifter (into ``extract_data``)
     - 119.3
     - 106.0
     - 544.8
     - 34.4
     - -37.4
     - cell delay, with the most wire of any family at the inner corner
   * - Header merge and lane mux (into the egress register)
     - 127.1
     - 126.5
     - 518.8
     - 39.5
     - -27.0
     - cell delay and wire across the inner corner
   * - Input buffer read
     - 442.6
     - 239.8
     - 41.8
     - 77.0
     - -29.9
     - the macro's clock-to-output (218 ps in its view, 10% derate)
   * - Tunnel table read
     - 585.4
     - 239.8
     - 0
     - 1.1
     - -7.9
     - the macro's clock-to-output, registered at once
   * - Quote read
     - 545.2
     - 239.8
     - 0
     - 8.9
     - -38.3
     - the macro's clock-to-output, registered at once
   * - Tunnel table write (from the register port)
     - 81.4
     - 100.8
     - 545.1
     - 11.2
     - -53.4
     - cell delay and the macro's 50 ps setup, with the register domain's clock
       arriving 53 ps late
   * - Input buffer write, quote write
     - 217.7, 253.1
     - 
     -
     -
     -
     - cell delay and the macro's 50 ps setup

Every family is limited by cell delay, not wire: no path in the list has more than 40 ps of
wire, and the SRAM reads are registered at once behind the macros' clock-to-output. The
margin of 52.8 ps is held by the report's checksum adder tree (``half_sum`` and
``accumulator``), a chain of about 650 ps of adder cells between two registers, and by the
fragmenter's remaining-bytes subtract from the descriptor's MTU. The next picoseconds would
come from those two, by another register stage in the checksum tree or a subtract from a
register loaded one cycle earlier. Both add registers, and neither is needed for the
target.

The paths through the SRAMs rest on typical-only timing views with a 10% derate, so those
figures are estimates.

Views and IR
============

``make views`` wrote the database, DEF, GDS, LEF, the three Liberty models, netlist, SPEF and
SDC, and every check passed. The models agree with OpenROAD's flat timing of the block to
within 1.2 ps on the optimistic side and 19.5 ps on the pessimistic side (input hold of
``m_axis_tready`` at SS). The IR report of the views gives 19.62 mV (2.80%) on VSS and
10.92 mV (1.56%) on VDD at 183.91 mW, both at FIFO SRAMs in the south-west corner.

What was not run
================

- The drc deck ran on 73 of the die's 361 windows, as sign-off draws them.
- The SRAMs have no layout and no LVS deck exists for ASAP7, so drc and lvs took the macros
  as their LEF pins, and lvs traced metal and vias to the cells' pins without extracting
  devices.
- Power and IR rest on the specification's SRAM figures and on activity from a run without
  cell delays, so glitch power is left out.
