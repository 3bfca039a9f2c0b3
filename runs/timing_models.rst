Timing models against the routed block
======================================

The chip times four copies of ``llb_bridge`` from the hand-off timing
models. We timed a top that holds only the model under the block's own port
budgets, for both databases, at SS and FF and in both modes, and held each
port group's worst setup and hold slack against the routed block's timing
from the same session and the same SPEF. The runs are models-frozen (the
frozen database) and models-eco (the ECO database with the updated
extraction rules), made by ``make flow-model-check``, ``make
eco-model-check`` and ``make flow-model-check-fails`` from the working tree
on top of 1fe2d5a, on the release 1.0 layouts. ``make handoff`` in the clean
clone of commit 49230a9 (run handoff-1.0.1, 8 min) gave the same figure in
every row of the tables below, and refused the model without parasitics in
the same 19 groups.

What the views now hold
-----------------------

- A functional model (``llb_bridge_slow.lib``, ``llb_bridge_fast.lib``) as
  before, and a shift model of each corner (``llb_bridge_shift_slow.lib``,
  ``llb_bridge_shift_fast.lib``). With scan_en and test_mode at 1 the scan
  inputs reach the flops' scan pins, the clock gates open and the reset
  pins become timed inputs of the synchronizers' output stages. The
  functional model has none of those arcs, so shift needs its own.
- Top constraints for each mode and corner
  (``llb_bridge_<mode>_<corner>_top.sdc``), written from the block's SDC
  with every port delay moved from its reference pin onto the block's clock
  pin, and reset budgets for the functional mode
  (``llb_bridge_resets_<corner>.sdc``).

Port budgets at the top
-----------------------

The block's port delays count from a register clock pin (``-reference_pin``),
which a top cannot name. The block times an input's max delay from the late
arrival at that pin and its min delay from the early one, and an output's
max delay against the early arrival and its min delay against the late one.
The top constraints add exactly those arrivals, read in the view session at
that corner, so an input of 590 ps on core_clk becomes 776.56 ps max and
160.42 ps min at SS in models-frozen. Clocks are propagated at the top, the
uncertainties, load and global derates are the block's, and the macro's own
derates and every internal exception are left out.

The model carries nominal delay arcs and derated checks. Its clock-to-output
arcs are the same with the block's 0.95 and 1.05 derates as with none, while
its setup and hold tables change (hold at cam_last, 36.45 ps derated
against 19.86 ps nominal at SS). The top therefore applies the block's
delay derates and no check derate, so nothing is derated twice. With that,
isp_valid at SS reads 274.51 ps min and 329.63 ps max at the top against
274.53 ps and 329.29 ps in the block.

Tolerance
---------

We compare model slack less block slack per group.

- Inputs (and the shift mode's resets): the move is exact, so the limit is
  0.5 ps either way for the 0.01 ps rounding of the top's delays. The worst
  seen was 0.18 ps (ring_in setup, shift at SS).
- Outputs: the block credits the common clock path of the reference pin and
  the launching register, which the top cannot see, so the model may read
  worse by up to that credit and never better. The credit is bounded by the
  spread of early and late arrivals at the reference pins, which each view
  session measures: 31.4 ps at SS and 17.4 ps at FF in the functional mode,
  26.1 ps and 12.5 ps in shift (models-frozen). The worst seen was 18.1 ps
  (scan_out setup, functional at SS).
- Functional resets: the writer drops the block's bound from the reset pins
  to the release chains. The reset budgets put that bound on the pin, and
  the top then also takes off the model's own setup figure at the pin
  (80.1 ps at SS, 40.9 ps at FF in models-frozen). The limit is the block's
  whole path from the pin inward (134.9 ps at SS), so this group is checked
  loosely, in the safe direction only.

A group that is missing, timed on one side only or unparsed fails the check,
as does a session that stops.

Results
-------

models-frozen
~~~~~~~~~~~~~

====== ====== ========= ===== ======== ======== ======= ===============
Mode   Corner Group     Check Block    Model    Diff    Tolerance
====== ====== ========= ===== ======== ======== ======= ===============
func   SS     isp_in    setup 50.28    50.28    -0.00   -0.5 to 0.5
func   SS     isp_in    hold  96.83    96.82    -0.01   -0.5 to 0.5
func   SS     isp_out   setup 125.41   119.79   -5.61   -31.4 to 0.5
func   SS     isp_out   hold  68.48    63.17    -5.31   -31.4 to 0.5
func   SS     cam_in    setup 115.48   115.48   0.00    -0.5 to 0.5
func   SS     cam_in    hold  60.87    60.87    -0.00   -0.5 to 0.5
func   SS     cam_out   setup 311.00   305.48   -5.52   -31.4 to 0.5
func   SS     cam_out   hold  79.04    73.73    -5.31   -31.4 to 0.5
func   SS     phy_rx    setup 1764.53  1764.53  0.00    -0.5 to 0.5
func   SS     phy_rx    hold  45.79    45.79    -0.00   -0.5 to 0.5
func   SS     phy_tx    setup 1738.67  1729.39  -9.28   -31.4 to 0.5
func   SS     phy_tx    hold  58.11    49.36    -8.75   -31.4 to 0.5
func   SS     ring_in   setup 4309.14  4309.14  -0.00   -0.5 to 0.5
func   SS     ring_in   hold  37.61    37.61    -0.00   -0.5 to 0.5
func   SS     ring_out  setup 4552.77  4548.98  -3.79   -31.4 to 0.5
func   SS     ring_out  hold  85.64    81.60    -4.04   -31.4 to 0.5
func   SS     scan_in   setup 181.94   181.94   -0.00   -0.5 to 0.5
func   SS     scan_in   hold  41.86    41.86    0.00    -0.5 to 0.5
func   SS     scan_out  setup 124.09   105.99   -18.10  -31.4 to 0.5
func   SS     scan_out  hold  86.16    80.87    -5.29   -31.4 to 0.5
func   SS     reset     setup 774.09   693.99   -80.10  -134.9 to 0.5
func   SS     reset     hold  --       --       --      untimed
func   FF     isp_in    setup 166.49   166.49   0.00    -0.5 to 0.5
func   FF     isp_in    hold  34.76    34.76    0.00    -0.5 to 0.5
func   FF     isp_out   setup 198.19   194.81   -3.38   -17.4 to 0.5
func   FF     isp_out   hold  31.14    27.94    -3.21   -17.4 to 0.5
func   FF     cam_in    setup 280.32   280.32   0.00    -0.5 to 0.5
func   FF     cam_in    hold  20.39    20.39    -0.00   -0.5 to 0.5
func   FF     cam_out   setup 385.03   381.65   -3.38   -17.4 to 0.5
func   FF     cam_out   hold  35.88    32.68    -3.21   -17.4 to 0.5
func   FF     phy_rx    setup 1861.09  1861.09  0.00    -0.5 to 0.5
func   FF     phy_rx    hold  13.81    13.81    -0.00   -0.5 to 0.5
func   FF     phy_tx    setup 1851.83  1846.63  -5.20   -17.4 to 0.5
func   FF     phy_tx    hold  26.58    21.54    -5.04   -17.4 to 0.5
func   FF     ring_in   setup 4498.31  4498.31  -0.00   -0.5 to 0.5
func   FF     ring_in   hold  11.60    11.59    -0.01   -0.5 to 0.5
func   FF     ring_out  setup 4624.97  4622.87  -2.10   -17.4 to 0.5
func   FF     ring_out  hold  40.71    38.42    -2.29   -17.4 to 0.5
func   FF     scan_in   setup 291.47   291.47   -0.00   -0.5 to 0.5
func   FF     scan_in   hold  14.45    14.45    0.00    -0.5 to 0.5
func   FF     scan_out  setup 258.70   252.09   -6.61   -17.4 to 0.5
func   FF     scan_out  hold  42.26    39.06    -3.19   -17.4 to 0.5
func   FF     reset     setup 833.40   792.54   -40.86  -75.6 to 0.5
func   FF     reset     hold  --       --       --      untimed
shift  SS     isp_in    setup 4761.74  4761.74  0.00    -0.5 to 0.5
shift  SS     isp_in    hold  85.13    85.13    0.00    -0.5 to 0.5
shift  SS     isp_out   setup 4830.55  4827.21  -3.34   -26.1 to 0.5
shift  SS     isp_out   hold  70.98    68.01    -2.97   -26.1 to 0.5
shift  SS     cam_in    setup 4683.83  4683.83  0.00    -0.5 to 0.5
shift  SS     cam_in    hold  39.01    39.01    -0.00   -0.5 to 0.5
shift  SS     cam_out   setup 4843.71  4836.86  -6.85   -26.1 to 0.5
shift  SS     cam_out   hold  67.08    60.62    -6.45   -26.1 to 0.5
shift  SS     phy_rx    setup 4719.46  4719.46  0.00    -0.5 to 0.5
shift  SS     phy_rx    hold  46.53    46.53    0.00    -0.5 to 0.5
shift  SS     phy_tx    setup 4773.65  4771.40  -2.25   -26.1 to 0.5
shift  SS     phy_tx    hold  34.35    32.37    -1.98   -26.1 to 0.5
shift  SS     ring_in   setup 4381.98  4381.80  -0.18   -0.5 to 0.5
shift  SS     ring_in   hold  28.54    28.54    0.00    -0.5 to 0.5
shift  SS     ring_out  setup 4571.54  4568.80  -2.74   -26.1 to 0.5
shift  SS     ring_out  hold  80.32    77.67    -2.65   -26.1 to 0.5
shift  SS     scan_in   setup 4618.66  4618.66  0.00    -0.5 to 0.5
shift  SS     scan_in   hold  22.71    22.71    0.00    -0.5 to 0.5
shift  SS     scan_out  setup 4581.20  4578.47  -2.73   -26.1 to 0.5
shift  SS     scan_out  hold  63.14    56.80    -6.35   -26.1 to 0.5
shift  SS     reset     setup 4410.91  4410.91  -0.00   -0.5 to 0.5
shift  SS     reset     hold  30.60    30.60    0.00    -0.5 to 0.5
shift  FF     isp_in    setup 4858.99  4858.99  0.00    -0.5 to 0.5
shift  FF     isp_in    hold  39.00    39.00    -0.00   -0.5 to 0.5
shift  FF     isp_out   setup 4899.52  4897.77  -1.75   -12.5 to 0.5
shift  FF     isp_out   hold  30.06    28.42    -1.64   -12.5 to 0.5
shift  FF     cam_in    setup 4816.06  4816.06  -0.00   -0.5 to 0.5
shift  FF     cam_in    hold  12.79    12.79    0.00    -0.5 to 0.5
shift  FF     cam_out   setup 4904.26  4902.51  -1.75   -12.5 to 0.5
shift  FF     cam_out   hold  27.38    25.74    -1.64   -12.5 to 0.5
shift  FF     phy_rx    setup 4809.38  4809.38  -0.00   -0.5 to 0.5
shift  FF     phy_rx    hold  14.96    14.96    0.00    -0.5 to 0.5
shift  FF     phy_tx    setup 4835.57  4832.15  -3.43   -12.5 to 0.5
shift  FF     phy_tx    hold  16.84    13.52    -3.32   -12.5 to 0.5
shift  FF     ring_in   setup 4526.87  4526.87  -0.00   -0.5 to 0.5
shift  FF     ring_in   hold  9.08     9.07     -0.01   -0.5 to 0.5
shift  FF     ring_out  setup 4634.14  4632.56  -1.58   -12.5 to 0.5
shift  FF     ring_out  hold  37.99    36.45    -1.54   -12.5 to 0.5
shift  FF     scan_in   setup 4655.96  4655.97  0.01    -0.5 to 0.5
shift  FF     scan_in   hold  5.83     5.82     -0.01   -0.5 to 0.5
shift  FF     scan_out  setup 4638.83  4637.19  -1.64   -12.5 to 0.5
shift  FF     scan_out  hold  29.03    27.88    -1.14   -12.5 to 0.5
shift  FF     reset     setup 4541.40  4541.40  0.00    -0.5 to 0.5
shift  FF     reset     hold  11.96    11.95    -0.01   -0.5 to 0.5
====== ====== ========= ===== ======== ======== ======= ===============

models-eco
~~~~~~~~~~

====== ====== ========= ===== ======== ======== ======= ===============
Mode   Corner Group     Check Block    Model    Diff    Tolerance
====== ====== ========= ===== ======== ======== ======= ===============
func   SS     isp_in    setup 52.27    52.27    0.00    -0.5 to 0.5
func   SS     isp_in    hold  98.59    98.59    0.00    -0.5 to 0.5
func   SS     isp_out   setup 121.35   115.64   -5.71   -31.5 to 0.5
func   SS     isp_out   hold  69.91    64.55    -5.36   -31.5 to 0.5
func   SS     cam_in    setup 100.00   99.99    -0.01   -0.5 to 0.5
func   SS     cam_in    hold  62.80    62.80    0.00    -0.5 to 0.5
func   SS     cam_out   setup 308.83   303.22   -5.61   -31.5 to 0.5
func   SS     cam_out   hold  80.83    75.46    -5.37   -31.5 to 0.5
func   SS     phy_rx    setup 1762.67  1762.67  0.00    -0.5 to 0.5
func   SS     phy_rx    hold  46.44    46.44    -0.00   -0.5 to 0.5
func   SS     phy_tx    setup 1738.91  1729.91  -9.00   -31.5 to 0.5
func   SS     phy_tx    hold  58.72    49.96    -8.76   -31.5 to 0.5
func   SS     ring_in   setup 4248.25  4248.25  -0.00   -0.5 to 0.5
func   SS     ring_in   hold  34.68    34.68    -0.00   -0.5 to 0.5
func   SS     ring_out  setup 4550.91  4547.09  -3.82   -31.5 to 0.5
func   SS     ring_out  hold  86.17    82.12    -4.05   -31.5 to 0.5
func   SS     scan_in   setup 181.73   181.73   -0.00   -0.5 to 0.5
func   SS     scan_in   hold  43.46    43.46    0.00    -0.5 to 0.5
func   SS     scan_out  setup 128.10   122.31   -5.79   -31.5 to 0.5
func   SS     scan_out  hold  90.40    85.05    -5.35   -31.5 to 0.5
func   SS     reset     setup 772.75   692.11   -80.64  -136.2 to 0.5
func   SS     reset     hold  --       --       --      untimed
func   FF     isp_in    setup 166.40   166.40   -0.00   -0.5 to 0.5
func   FF     isp_in    hold  35.47    35.48    0.01    -0.5 to 0.5
func   FF     isp_out   setup 196.25   192.81   -3.44   -17.4 to 0.5
func   FF     isp_out   hold  31.76    28.51    -3.24   -17.4 to 0.5
func   FF     cam_in    setup 271.47   271.46   -0.01   -0.5 to 0.5
func   FF     cam_in    hold  20.82    20.83    0.01    -0.5 to 0.5
func   FF     cam_out   setup 384.08   380.65   -3.44   -17.4 to 0.5
func   FF     cam_out   hold  36.73    33.48    -3.25   -17.4 to 0.5
func   FF     phy_rx    setup 1860.27  1860.27  0.00    -0.5 to 0.5
func   FF     phy_rx    hold  14.30    14.29    -0.01   -0.5 to 0.5
func   FF     phy_tx    setup 1848.77  1843.56  -5.21   -17.4 to 0.5
func   FF     phy_tx    hold  26.95    21.90    -5.05   -17.4 to 0.5
func   FF     ring_in   setup 4459.80  4459.80  0.00    -0.5 to 0.5
func   FF     ring_in   hold  10.31    10.31    0.00    -0.5 to 0.5
func   FF     ring_out  setup 4624.16  4622.05  -2.11   -17.4 to 0.5
func   FF     ring_out  hold  40.97    38.67    -2.31   -17.4 to 0.5
func   FF     scan_in   setup 291.34   291.34   -0.00   -0.5 to 0.5
func   FF     scan_in   hold  15.26    15.26    0.00    -0.5 to 0.5
func   FF     scan_out  setup 261.40   257.77   -3.62   -17.4 to 0.5
func   FF     scan_out  hold  43.75    41.14    -2.61   -17.4 to 0.5
func   FF     reset     setup 832.83   791.88   -40.95  -76.2 to 0.5
func   FF     reset     hold  --       --       --      untimed
shift  SS     isp_in    setup 4764.40  4764.39  -0.00   -0.5 to 0.5
shift  SS     isp_in    hold  87.54    87.54    0.00    -0.5 to 0.5
shift  SS     isp_out   setup 4835.58  4828.32  -7.25   -25.6 to 0.5
shift  SS     isp_out   hold  72.76    65.88    -6.88   -25.6 to 0.5
shift  SS     cam_in    setup 4676.97  4676.97  -0.00   -0.5 to 0.5
shift  SS     cam_in    hold  39.61    39.61    -0.00   -0.5 to 0.5
shift  SS     cam_out   setup 4841.62  4838.25  -3.37   -25.6 to 0.5
shift  SS     cam_out   hold  61.19    58.22    -2.97   -25.6 to 0.5
shift  SS     phy_rx    setup 4720.73  4720.73  -0.00   -0.5 to 0.5
shift  SS     phy_rx    hold  45.62    45.62    -0.00   -0.5 to 0.5
shift  SS     phy_tx    setup 4772.75  4770.49  -2.26   -25.6 to 0.5
shift  SS     phy_tx    hold  35.73    33.75    -1.99   -25.6 to 0.5
shift  SS     ring_in   setup 4323.57  4323.57  0.00    -0.5 to 0.5
shift  SS     ring_in   hold  28.59    28.58    -0.01   -0.5 to 0.5
shift  SS     ring_out  setup 4576.45  4568.53  -7.92   -25.6 to 0.5
shift  SS     ring_out  hold  80.72    78.06    -2.66   -25.6 to 0.5
shift  SS     scan_in   setup 4619.05  4619.05  0.00    -0.5 to 0.5
shift  SS     scan_in   hold  22.44    22.44    0.00    -0.5 to 0.5
shift  SS     scan_out  setup 4586.24  4578.20  -8.04   -25.6 to 0.5
shift  SS     scan_out  hold  65.29    58.94    -6.35   -25.6 to 0.5
shift  SS     reset     setup 4407.87  4407.87  0.00    -0.5 to 0.5
shift  SS     reset     hold  30.33    30.33    0.00    -0.5 to 0.5
shift  FF     isp_in    setup 4858.13  4858.13  0.00    -0.5 to 0.5
shift  FF     isp_in    hold  41.22    41.22    0.00    -0.5 to 0.5
shift  FF     isp_out   setup 4900.65  4898.91  -1.75   -12.5 to 0.5
shift  FF     isp_out   hold  27.62    25.98    -1.64   -12.5 to 0.5
shift  FF     cam_in    setup 4811.05  4811.05  -0.00   -0.5 to 0.5
shift  FF     cam_in    hold  14.25    14.25    0.00    -0.5 to 0.5
shift  FF     cam_out   setup 4906.13  4904.38  -1.75   -12.5 to 0.5
shift  FF     cam_out   hold  24.94    23.30    -1.64   -12.5 to 0.5
shift  FF     phy_rx    setup 4809.33  4809.33  -0.00   -0.5 to 0.5
shift  FF     phy_rx    hold  14.96    14.96    0.00    -0.5 to 0.5
shift  FF     phy_tx    setup 4835.57  4832.15  -3.43   -12.5 to 0.5
shift  FF     phy_tx    hold  16.84    13.52    -3.32   -12.5 to 0.5
shift  FF     ring_in   setup 4494.53  4494.52  -0.01   -0.5 to 0.5
shift  FF     ring_in   hold  8.26     8.26     -0.00   -0.5 to 0.5
shift  FF     ring_out  setup 4634.47  4632.89  -1.58   -12.5 to 0.5
shift  FF     ring_out  hold  37.55    36.01    -1.55   -12.5 to 0.5
shift  FF     scan_in   setup 4655.53  4655.53  0.00    -0.5 to 0.5
shift  FF     scan_in   hold  6.16     6.15     -0.01   -0.5 to 0.5
shift  FF     scan_out  setup 4639.16  4637.52  -1.64   -12.5 to 0.5
shift  FF     scan_out  hold  27.60    25.96    -1.64   -12.5 to 0.5
shift  FF     reset     setup 4539.07  4539.07  0.00    -0.5 to 0.5
shift  FF     reset     hold  12.29    12.28    -0.01   -0.5 to 0.5
====== ====== ========= ===== ======== ======== ======= ===============

A model written without parasitics (``flow-model-check-fails``) failed 19
of the 21 timed groups against models-frozen's block, for example:

::

  flow_bare_func_slow isp_in    setup     50.28      8.81   -41.47       -0.5 to 0.5 FAIL
  flow_bare_func_slow scan_out  setup    124.09    300.78   176.69      -31.4 to 0.5 FAIL
  flow_bare_func_slow: 19 groups beyond tolerance, missing or untimed on one side only

One corner a session
--------------------

Each timing view is written by a router session of its own, in which only
that corner's Liberty is read (``define_corners`` with the one corner), and
the shift model of a corner takes a scene of the same libraries. This has
been so since the views were first written, so no view changed and the
tables above stand. In the release 1.2 clean clone (commit b869b58) the
fast session of the frozen database read the eleven FF libraries and the
register file's view, and its timing report lists the fast scene alone. The
first row of the ``isp_valid`` rise table of each functional model, from
that run:

====== =========================== ================
Corner Libraries in the session    isp_valid (ps)
====== =========================== ================
SS     SS only                     285.21 to 532.30
FF     FF only                     168.70 to 286.82
====== =========================== ================

A fast view that took the slow clock-to-output would read about 285 ps
here, and its hold slack at the top would come out larger than the block's
by the difference, which the model check refuses (limit 0.5 ps above the
block). We did not write such a view to show it.

Clock-to-output with ideal clocks
---------------------------------

With ideal clocks the timer takes the model's clock tree figures off every
arc: the min_clock_tree_path figure off the early arc and the
max_clock_tree_path figure off the late one. Those figures are the earliest
and the latest register over the whole clock (core_clk: 159.17 and 187.58 ps
at SS, 99.22 and 118.38 ps at FF, at zero clock slew), while a port's early
and late arcs come from the same few registers. Where the clock's spread
over all registers exceeds a port's own spread of early and late delay, the
minimum clock-to-output comes out above the maximum. The early groups with
``sdf_cond "1'b1"`` are read as the min arcs, as intended, and play no part.
Figures for isp_valid, models-frozen, at the top with ideal clocks:

====== ============= ========= =========
Corner Top derates   Min (ps)  Max (ps)
====== ============= ========= =========
SS     none          129.79    126.35
SS     0.95 and 1.05 115.34    142.05
FF     none          72.58     64.08
FF     0.95 and 1.05 63.99     73.20
====== ============= ========= =========

With propagated clocks the figures are unused and the arcs hold the whole
clock-to-output from the block's clock pin. The top constraints set
propagated clocks, and the chip must time the models that way.

Not checked
-----------

- The functional reset group is compared only loosely, as above. The exact
  budget would need the bound to end at the pin without the model's setup
  figure, which the writer gives no way to do.
- The top leaves out the macro's 10% derates. Any boundary path through a
  register file would read 5% less derated at the top than in the block,
  and we did not look for one; the comparison shows no such gap.
- Slew and load at the boundary: the top drives the model's inputs with
  zero slew and loads its outputs with 4 fF, as the block's views SDC does.
  A chip driver with real slew reads the model's tables elsewhere, which
  this check does not exercise.
- The reference pin of core_clk is the register file's rclk pin
  (``u_tx_path.g_replay[1].u_replay.g_bank[3].u_sram.u_macro/rclk``), since
  the view session reads the SDC before the parasitics and picks the pin
  nearest the mean on unextracted timing. Its arrival after extraction is
  used, so the top constraints are exact for the SDC as written.
- The ideal-clock figures above come from hand runs on models-frozen's
  models at the top, not from a make target.
