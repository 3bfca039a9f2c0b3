First synthesis and deskew depth
================================

This run took the whole RTL through synthesis for the first time, at the
planned ``DESKEW_DEPTH`` of 16 and at the two ends of the allowed range, 8
and 24. It was made with ``make synth DESKEW_DEPTH=N SYNTH_DIR=build/synth/depthN``
(depth 16 in ``build/synth``), from the functional SDC at the slow corner. The
figures come from ``cell_counts.txt`` and ``flops_by_clock.txt`` of each run.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - Depth
     - Cells
     - Flops
     - Core / PHY / ring flops
     - Clock gates
     - Logic and buffers
     - SLVT cells
     - Area (um2)
   * - 8
     - 21,580
     - 6,858
     - 5,080 / 1,598 / 180
     - 76
     - 14,626
     - 1,337 (6.2%)
     - 8,192
   * - 16
     - 23,304
     - 8,054
     - 5,104 / 2,770 / 180
     - 108
     - 15,122
     - 958 (4.1%)
     - 8,608
   * - 24
     - 25,790
     - 9,250
     - 5,128 / 3,942 / 180
     - 140
     - 16,380
     - 1,139 (4.4%)
     - 9,075

Every count includes the 18 register-file macros and two tie cells, and the
area includes the macros at 275 um2 each. Flops and clock gates are all LVT.
Each word of depth costs about 280 cells, almost all of them in the PHY
domain (four lanes of 36 flops, a clock gate and the read multiplexer).

At depth 16 the design has 23,304 cells, less than half of the planned
50,000 placed cells. The gap cannot be closed by the depth: even 24 words
give 25,790 cells, and the plan's figure would need a depth of about 100.
Placement will add tap cells, the clock tree, scan muxing inside the scan
flops (no extra cells) and repair buffers, but we do not expect those to
double the count. The planned size, the outline that follows from it (54%
utilization) and the placed-cell target should be revised from this run
rather than met by adding logic. We measure the placed count after the
first global placement.

The SLVT share stays between 4% and 6%, well inside the 28% limit and the
20% aim, because synthesis gives SLVT only to the paths that need it.

Timing at synthesis
-------------------

Synthesis aims at a late derate of 10%, 5% above sign-off's, and its own
estimate of the placed netlist (wires by rough placement, buffers on large
fan-outs) meets the 909 ps core clock with 5 ps to spare at depth 16. A
static timing run of the same netlist with the sign-off SDC, ideal clocks, no
wire load and no buffering gives:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst setup slack
     - Endpoint
   * - ``core_clk``
     - -98.7 ps (718 endpoints below 0, total -25.5 ns)
     - ``u_rx_path.g_buffer[0].u_buffer.credit_limit[10]``
   * - ``phy_clk``
     - +774.8 ps
     - ``u_tx_lane_out.tx_ctrl[10]``
   * - ``ring_clk``
     - +803.1 ps
     - ``u_regs.ring_link_enable``
   * - crossings (0.909 ns bounds)
     - +709.4 ps
     - ``g_rx_lane[1].u_deskew_fifo.head_word[23]``

Only three groups of core endpoints miss without buffering:

- ``credit_limit`` of both receive buffers (8 endpoints, -98.7 ps): the read
  pointer drives eight loads through the smallest inverter (780 ps of slew),
  followed by an 11-bit ripple of full adders.
- The write data of the ten replay macros (640 endpoints, -40.9 ps) and their
  write address (70 endpoints, -35.4 ps): one ``u_tx_frame`` flop drives the
  same pin of all ten macros, 50 fF through the smallest inverter, against a
  macro setup time of 55 ps with its 10% derate.

Buffering in placement removes most of the first two terms, but these are
the paths to watch. The deepest logic that synthesis had to close lies in
``u_isp_out`` (``tag2_class`` to ``remaining``, 14 levels, 5 ps of estimated
slack), from the camera skid counter in ``u_cam_in`` through to the CRC of
``u_tx_frame`` (22 levels), and in the 64-bit CRC step of ``u_rx_frame``
(``held_word`` to ``crc_acc``, 20 levels). All of them exceed the 12 to 15
gate levels that the plan budgets for one core cycle.

Scan chains
-----------

The chain ports are shared out by these flop counts, since a chain never
crosses a domain and holds at most 400 flops: chains 0 to 20 take the core
domain (5,089 scan flops at depth 16, at most 243 a chain), 21 to 30 the PHY domain (2,760 at
depth 16, 3,932 at depth 24, at most 394 a chain) and 31 the ring domain
(170). The reset synchronizers (five flops each) are left out. This split
holds at every depth from 8 to 24, and the SDCs time each chain's ports on
its domain's clock.

Not checked
-----------

Hold, wire parasitics, placement and the clock tree are not part of this
run. The static timing above has no buffering, so its core figure is
pessimistic, and the synthesis estimate is only an estimate.
