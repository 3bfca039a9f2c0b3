Speed grade: spare cells on a planned clock tree
================================================

The speed grade (``llb_bridge_fast``) is laid out again with the compact
derivative's spare clusters, on a clock tree whose leaves follow a plan,
and with the hold padding on its ISP and fabric inputs trimmed on global
routes. The netlist (the copy with both patches, synthesized at 0.800 ns),
die, pin positions, macro sites, power grid, constraints and locked limits
are those of release 1.3. The other five databases are untouched.

Figures of the new layout come from the development run fast-dev-1.5 in
the development build (``make fast-route`` on commit 12021e6, four threads
a stage and eight for routing) and its sign-off signoff-fast-dev2. The
release run from a clean clone rebuilt the same DEF (see the release
record). Figures of release 1.4 come from its release build (runs fast-1.4
and signoff-fast-1.4).

Where the ISP input margin went
-------------------------------

The port-register report (``runs/port_arrivals.rst``) was read first, on
release 1.4. Its findings set what this layout could win:

- The timer gives no credit for a clock path shared by the reference
  register and a capture flop on a port path. The reconvergence
  pessimism line of the ``isp_ready`` path reads 0, also with the capture
  flop's own leaf neighbour as the reference.
- Without derates, a register's early and late arrivals still differ by
  about 10% of its latency (the libraries' pin capacitance ranges). With
  the 5% derates on two clock paths, the OCV of a port path is about 20%
  of the register latency, split between setup at SS and hold at FF.
- On release 1.4 the ISP capture flops stood 16.2 ps after the reference
  by mid-point at SS and 9.7 ps after it at FF, not 24 ps before and 19 ps
  after as the plan had read. Moving them to the reference would have
  cost setup at SS directly.

So the OCV can only be reduced through register latency, and the padding
only down to what the margin needs.

Changes
-------

- Spares. The compact's spare step runs in the speed grade's global
  placement with the compact settings (21 clusters of 16 cells, grid 24.13
  x 21.06 um, reach 18 um). The spare check passes on the placed and routed
  DEFs (336 spare cells, 1.03% of 32,640, farthest function gate 16.8 um
  from ``spare_16``). ``make fast-check-cases`` fails on the placed DEF
  without ``spare_20_xor2x1``.
- Stage inputs. Global placement lists the spare step, repair lists the
  scan script it reads, and every stage lists the compact settings. A trial
  edit to ``flow/spare_cells.tcl`` printed ``fast: 4_global_place inputs
  changed`` and reran the stage in a scratch build, and its undoing did the
  same (run s3-spare-edit).
- Leaves. The tree stage passes a leaf size of 32 registers, a leaf span of
  30 um and ``BUFx12f`` as the leaf driver (``CTS_LEAF_SIZE``,
  ``CTS_LEAF_SPAN``, ``CTS_LEAF_BUFFER``). The plan derives them.
- Hold padding. After the repair on global routes, each of the 102 hold
  cells on the ISP and fabric input paths steps down a size at a time, and
  is taken out from the smallest size, while every scene keeps the 6 ps
  hold margin. Setup and hold are then timed and repaired again
  (``flow/fast_global_route.tcl``). 33 size steps and 1 removal were taken.

Tree by plan
------------

The tree stage with the planned and with the present settings ran on three
placed databases in scratch folders (``make fast-tree-trial``): the released
speed grade without spares (fast-1.4), the speed grade with spares and the
compact derivative with spares of release 1.4 (compact-1.4, timed with its
own constraints). Figures at SS from ``flow/tree_report.tcl`` on the tree
stage's database, and the builder's own latency before the macro clock
taps (runs tree-planned and tree-present, one for each database):

.. list-table::
   :header-rows: 1

   * - Settings, database
     - Leaves
     - Largest
     - Builder latency
     - Register latency
     - Skew
     - Register slew
   * - present, fast-1.4
     - 187
     - 42
     - 189.0 to 205.7 ps
     - 231.9 ps
     - 23.5 ps
     - 59.0 ps
   * - present, with spares
     - 174
     - 42
     - 195.4 to 211.2 ps
     - 235.8 ps
     - 28.4 ps
     - 58.3 ps
   * - present, compact-1.4
     - 175
     - 40
     - 191.3 to 202.6 ps
     - 237.7 ps
     - 22.5 ps
     - 58.2 ps
   * - planned, fast-1.4
     - 280
     - 32
     - 197.8 to 206.7 ps
     - 251.2 ps
     - 15.3 ps
     - 33.3 ps
   * - planned, with spares
     - 260
     - 32
     - 190.5 to 207.5 ps
     - 216.8 ps
     - 24.1 ps
     - 34.5 ps
   * - planned, compact-1.4
     - 265
     - 32
     - 197.7 to 208.8 ps
     - 240.7 ps
     - 23.8 ps
     - 33.5 ps

The planned leaves hold the register slew at 33 to 35 ps on all three
databases, against 58 to 59 ps, and no leaf passes 32 registers. The
builder's own latency is 190 to 209 ps on all six runs. The register
latency of the whole stage, though, moves more with the plan (217 to 251
ps) than without it (232 to 238 ps). The difference is made after the
builder, by the macro clock taps: the gates move between levels over four
or five rounds, and a tap buffer beside a trunk driver loads that trunk.
The plan's aim that the tree moves little between layouts is met for the
leaves and the slew, not for the latency.

Taken on to global routes on the speed grade with spares, the present
settings reached +12.9 ps after the repair there (run fast-v1) and the
planned ones +18.2 ps (run fast-v2, the layout kept).

Two other leaf drivers were tried on the speed grade with spares and
dropped. ``BUFx8`` at 20 um gave 828 leaf nets, setup of -33.2 ps after the
repair on global routes and a 19-minute detailed route (run fast-plan32).
``BUFx8`` at 30 um gave a register latency of 255 ps at the tree stage and
+14.2 ps after the repair on global routes, against 217 ps and +18.2 ps with
``BUFx12f`` (run fast-v3, stopped before routing).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-fast-1.4)
     - Spares, planned tree (signoff-fast-dev2)
   * - setup at SS, TT, FF
     - +6.8, +83.7, +124.9 ps
     - +24.8, +98.5, +134.3 ps
   * - hold at SS, TT, FF (both modes)
     - +23.2, +11.0, +5.3 ps
     - +22.9, +10.8, +5.0 ps
   * - worst path at SS
     - ``isp_ready`` to ``u_isp_out.skid_valid``
     - the same, +24.8 ps
   * - worst path at SS off the ISP inputs
     - ``u_buffer.read_pointer[6]`` to a receive bank, +42.5 ps
     - ``u_frame.held_word[4]`` to ``u_frame.b_crc[12]``, +48.9 ps
   * - register latency at SS, TT, FF
     - 222.1, 160.7, 127.1 ps
     - 209.7, 153.3, 123.0 ps
   * - clock skew, port skew, clock slew at TT
     - 25.5, 16.2, 40.5 ps
     - 25.6, 11.7, 24.9 ps
   * - register clock slew at SS (tree stage)
     - 59.0 ps
     - 34.5 ps
   * - macro clock pin slew at TT, limit 60
     - 57.2 ps
     - 56.6 ps
   * - hold cells
     - 1,236
     - 1,343
   * - of these at macro inputs
     - 507
     - 626
   * - of these on the ISP input paths
     - 9
     - 4
   * - clock tree cells and area
     - 767, 143.5 um2
     - 812, 210.2 um2
   * - spare cells
     - none
     - 336 (42 flops, 42 ties)
   * - placed cells, cell area
     - 32,093, 5,430.7 um2
     - 32,640, 5,551.0 um2
   * - routed utilization, macros counted
     - 74.0%
     - 74.8%
   * - power (clock)
     - 94.09 mW (3.22)
     - 94.50 mW (3.58)
   * - IR drop
     - 1.19%
     - 1.19%
   * - core scan chains
     - 245 to 246 flops
     - 247 to 248 flops

Worst setup at SS by path group (sign-off reports, functional mode):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.4
     - Spares, planned tree
   * - ``core_clk``
     - +6.8 ps, ``isp_ready`` to ``u_isp_out.skid_valid``
     - +24.8 ps, the same path
   * - ``phy_clk``
     - +1,343.5 ps, ``u_tx_lane_out.tx_data[54]`` to ``scan_out[30]``
     - +1,332.0 ps, a receive FIFO entry to ``scan_out[30]``
   * - ``ring_clk``
     - +4,226.3 ps, ``ring_in_data[8]`` to the ring node's ``out_data[11]``
     - +4,228.9 ps, the same path
   * - crossing bounds (one core period)
     - +394.2 ps, receive FIFO entry to ``head_word[10]``
     - +400.4 ps, the same path

The sign-off passed every check on signoff-fast-dev2 except ``record``,
whose figures were those of release 1.4 (setup and cell area beyond their
bounds); the release run records the new ones.

The worst path is still ``isp_ready`` into the ISP output stage, now at
+24.8 ps:

.. code-block:: text

   0.2291 ^ clkbuf_leaf_71_core_clk/Y (BUFx12f_ASAP7_75t_L)
   0.2308 ^ u_tx_path.g_replay[1].u_replay.send[4]$_SDFF_PP0_/CLK
   0.7508 v input external delay
   0.8084 v _28684_/Y (OR3x2_ASAP7_75t_SL)
   0.8869 v hold4020/Y (HB4xp67_ASAP7_75t_L)
   0.9087 v ... skid_valid$_SDFF_PP0_/D
   0.9931 ^ u_rx_path.u_isp_out.skid_valid$_SDFF_PP0_/CLK
   0.0000   clock reconvergence pessimism
   0.0248   slack (MET)

The reference's late arrival is 230.8 ps and the capture flop's early
arrival 193.1 ps, so the check loses 37.7 ps to clock OCV (-37.6 ps setup
edge in the port-register report, with the mid-points 4.2 ps apart). One
``HB4xp67`` of 78.5 ps at SS remains. At FF it is the padding that this
input needs for its own hold: the path keeps 14.0 ps at FF against the
6 ps margin, and a size step took 7 to 8 ps at FF on the other trimmed
cells. The global-route estimate
read 10.7 ps there, so the trim kept it. Of the trimmed cells, the
sign-off's slack at the cell output was 2.8 ps above the estimate in the
median (from -0.9 to +13.0 ps over 65 cells), so a trim on estimates
cannot go much closer.

Port registers after the change (port-register report on
signoff-fast-dev2, run port-arrivals-dev2), mid-point against the reference,
mean of each interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - SS
     - TT
     - FF
   * - ISP inputs (2 registers)
     - +4.2 ps
     - +3.8 ps
     - +3.9 ps
   * - ISP outputs (76)
     - -1.4 ps
     - -0.8 ps
     - -0.4 ps
   * - fabric inputs (76)
     - +9.7 ps (up to 10.4)
     - +6.8 ps
     - +4.9 ps
   * - fabric outputs (1)
     - +9.3 ps
     - +6.3 ps
     - +4.4 ps

Every interface is within 10 ps of the reference at every corner except
the fabric inputs at SS, whose worst register stands 10.4 ps after it.
This came from the planned leaves. No step gives the port registers a clock
path of the reference's make-up, because the reference is a different
register at each corner (``u_replay.send[4]`` at SS,
``u_link_ctrl.sent_limit[8]`` at TT and ``u_isp_out.output_word[17]`` at
FF on this layout), and the timer would credit no shared part.

Open and weak
-------------

- ``isp_ready`` gained 18 ps, not the plan's 73. The plan counted on 19 ps
  of misalignment at FF and on credit for a shared clock path, neither of
  which the report found. What is left is clock OCV (about 38 ps at SS and
  26 ps at FF) and one hold cell that its own hold needs.
- Hold at FF fell from +5.3 to +5.0 ps, hold cells rose by 107 (119 at
  macro inputs) and power by 0.41 mW, of which 0.36 mW is the clock tree
  (larger leaf drivers, 45 more clock cells). We did not recover them.
- The register latency of the tree stage moves by 34 ps between the three
  placed databases with the planned leaves, through the macro clock taps.
- The port registers have no clock path of their own make-up, and one
  fabric input register stands 10.4 ps from the reference at SS.
- The hold trim works on global-route estimates and the shift mode's scenes
  included, and it does not move padding from a shared segment onto a
  single branch.
