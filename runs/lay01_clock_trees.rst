=========================================
lay01: clock trees, runs cts1 to cts5
=========================================

cts1. The tree builder took the test clock mux for a gate of ``core_clk`` and built the cfg
registers as a branch of that tree. cfg registers came 116 to 245 ps after the edge and core
registers 151 to 316 ps, so every cfg to core path lost about 100 ps::

    func_slow setup -249.7 hold -323.5   (before repair)

The mux input that takes ``core_clk`` is now taken off its net while the trees are built and
put back after, so ``cfg_clk`` gets a tree of its own below the mux.

cts2. The SRAM clock pins had been cut before the tree and joined to the nearest leaf that no
clock gate feeds. The report macros sat 60 to 75 um from such a leaf::

    u_report.u_quote_low.u_macro/clk -> clknet_leaf_165_core_clk 74.82 um
    latency 427.6 ps at the macro against about 330 ps at the registers
    hold -173.5 at u_report.u_quote_low.u_macro/wd_in[108]
    RSZ-0508: hold repair stopped at 8090 buffers, -46.0 left

The SRAM pins now stay on their net as sinks of the register tree, each on a leaf buffer of its
own. They arrive within 3 ps of the register mean, and the stage fails if one is more than 5%
of the period off.

cts4 and cts5. With its own tree the cfg clock came 66 to 110 ps early. Buffers behind the
mux output bring its mean arrival to that of ``core_clk``. Hold repair then closed every mode
with 4,011 buffers. Allowing the HB delay cells for the hold repair alone took that to 1,920
with the same slack.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS
     - Hold WNS
     - Hold cells
   * - cts1
     - -249.7
     - -323.5
     - 0
   * - cts2
     - +9.5
     - -46.0
     - 8,090
   * - cts4
     - +15.2
     - +5.0
     - 4,011
   * - cts5
     - +17.1
     - +5.3
     - 1,920
