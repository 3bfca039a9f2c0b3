Placement at depths 16 and 24
=============================

Both runs took the synthesized netlist through the flow's seven stages
(floorplan, grid and taps, scan swap, global placement, chain stitching,
repair and detailed placement) with ``make place`` on 4 threads, in about
35 s each.

Depth 16 (flow-int1)
--------------------

The floorplan came out at 186.6 by 92.9 um (core 182.3 by 88.6 um) at 53.95%
utilization, 59.1% once placed. Placed timing at SS with ideal clocks:

.. code-block:: text

    TIMING placed core_clk  WNS     67.1 ps  TNS        0.0 ps  failing 0
    TIMING placed phy_clk   WNS   1400.1 ps  TNS        0.0 ps  failing 0
    TIMING placed ring_clk  WNS   4290.9 ps  TNS        0.0 ps  failing 0
    CELLS placed 25643 placed cells (and 1555 taps), SLVT 2.2 %

A trial global route had no overflow. The tightest spot is the pin channel
of the first receive-buffer pair (122% of what detailed routing can fill);
1.9% of the die is above 100%.

Depth 24 (flow-int2)
--------------------

The first synthesis gave about 280 cells a deskew word, so we moved to depth
24, the nearest to the planned size. The first floorplan at the wider die
failed our own check:

.. code-block:: text

    FAIL macros: 18 macros in R0 and MY, pins to channels of 4.32 um
      u_rx_path.g_buffer[0].u_buffer.g_bank[0].u_sram.u_macro: pins face a gap of 4.30 um, under the 4.32 um channel
      u_tx_path.g_replay[0].u_replay.g_bank[4].u_sram.u_macro: its back leaves a sliver of 0.02 um

The macro width (8.36 um) is not a multiple of the 0.048 um pin grid, and
each pair was rounded west onto it. Pairs are now rounded east, the replay
block starts two grid steps further west, and the single replay bank sits
flush with the core edge. The rerun passes every floorplan and scan check:

.. code-block:: text

    FLOORPLAN die 191.808 x 95.040 um, core 187.488 x 90.720 um, utilization 53.91 %
    TIMING placed core_clk  WNS     60.1 ps  TNS        0.0 ps  failing 0
    CELLS placed 28140 placed cells (and 1599 taps), SLVT 3.0 %
    PASS scan chains: 32 chains, longest 394, 9248 flops; scan_en fanout at most 24 over 9388 enables

The placed netlist with its stitched chains is equivalent to the RTL
(16.7 s), and the early sign-off of the placed DEF passes constrained 19/19,
exceptions 3/3 and sdc 22/22 (SIGNOFF PARTIAL, the best an early run gives).

The placed cell count is 44% under the planned 50,000. No allowed depth
reaches the plan and no logic is added for size, so the figure stays listed
as open.
