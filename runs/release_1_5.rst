Release 1.5: the speed grade with spare cells on a planned clock tree
=====================================================================

We cloned commit 6720e4a into a folder beside the main checkout, where the
sign-off command finds the locked limits and testbench from the first
command on, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--record``. Once the frozen power grid stood, a second ``make
-j2 compact-route fast-route`` in the same clone built the compact
derivative and the speed grade to GDS beside it. ``make release`` and
``make handoff`` followed side by side. The runs are flow-1.5, eco-1.5,
gated-1.5, compact-1.5, fast-1.5 and metal-1.5 (the layouts),
signoff-frozen-1.5 to signoff-metal-1.5, release-1.5 and handoff-1.5.

``make signoff`` took about 101 minutes::

    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

As in release 1.4, the metal level's log also holds ``SIGNOFF FAIL
llb_bridge_metal ... failed: frozen`` ahead of its whole run, from the bad
input of ``make metal-moved-fails``.

``lock`` passed in all six, and every own check of the six levels passed in
the same call. Those new in this release:

- The speed grade's spare list on the placed and routed DEFs::

      SPARE 336 spare cells in 21 clusters, 1.03 % of 32640 placed cells
      SPARE farthest of 32304 function gates: input3150, 16.8 um from spare_16 (reach 18.0 um)
      PASS spare cells: every planned cluster complete and tied, every function gate within reach

- Its tree report at SS (``make fast-tree-report``)::

      TREE leaves 260, registers 5207, per leaf median 18, 90% 32, largest 32
      TREE leaf drivers: BUFx12f_ASAP7_75t_L 260
      TREE slow core_clk register latency 204.9 to 229.0 ps, mean 216.8 ps, skew 24.1 ps
      TREE slow register clock pin slew 34.5 ps

- Its chains (32, longest 394, core chains of 247 and 248 flops with two
  spare flops each) and the scan shift through all 32, pin positions
  against the compact DEF, macro clock slew (56.6 ps at TT against 60, and
  the 40 ps limit refused), no banned instance, SLVT share 2.2%, the
  testbench on its routed netlist at 0.800 ns and the latency test at both
  periods.
- The port-register report on the sign-off's parasitics, and its four bad
  inputs::

      PORTS SS isp_in       2      4.2     4.2     4.2    -37.6   -37.6   -37.6     46.1    46.1    46.1 ...
      PORTS FF isp_in       2      3.9     3.9     3.9    -17.8   -17.8   -17.8     25.6    25.6    25.6 ...
      port-arrivals-fails: the report stopped on each of its four bad inputs, as it must

- The metal revision's testbench with the reads of ``REVISION`` across a
  core reset, and its bad designs and bad bench::

      status_copy failed as expected: REVISION read during a core reset came back as 0000
      reloaded  failed as expected: REVISION (core reset asserted) read in the first cycle allowed after a ring reset came back as 1/400a 1/0000
      metal-bench-fails-short-reset: the ring run stopped on its own check of the core reset, as it must

Released databases
------------------

The frozen, kit-update ECO, gated, compact and metal DEFs and layout
netlists of this clone equal those of the release 1.4 run byte for byte,
and so do their figures in ``runs/signoff.csv``. The speed grade's DEF and
netlist are new and equal those of the development run fast-dev-1.5 byte
for byte, and its sign-off figures equal those of signoff-fast-dev2 (the
simulation time aside), so the figures of ``runs/fast_spares.rst`` are
those of this release. Its row in ``runs/signoff.csv`` changed in setup
(+24.8 ps), hold (+5.0 ps), power (94.50 mW), cell area (5,551.0 um2),
wire length and timed end points.

The speed grade against release 1.4 (signoff-fast-1.4 against
signoff-fast-1.5):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - setup at SS, TT, FF
     - +6.8, +83.7, +124.9 ps
     - +24.8, +98.5, +134.3 ps
   * - hold at FF, both modes
     - +5.3 ps
     - +5.0 ps
   * - worst path at SS
     - ``isp_ready`` to ``u_isp_out.skid_valid``
     - the same
   * - register latency at SS
     - 222.1 ps
     - 209.7 ps
   * - clock skew, port skew, clock slew at TT
     - 25.5, 16.2, 40.5 ps
     - 25.6, 11.7, 24.9 ps
   * - hold cells (macro inputs, ISP inputs)
     - 1,236 (507, 9)
     - 1,343 (626, 4)
   * - power at TT (estimate), IR drop
     - 94.09 mW, 1.19%
     - 94.50 mW, 1.19%
   * - placed cells, of them spare cells
     - 32,093, 0
     - 32,640, 336
   * - routed utilization (macros counted)
     - 74.0%
     - 74.8%

Release bars
------------

``make release`` took 70 min 33 s and passed the release bars on all six::

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, and the record check compared every
figure with the one that ``make signoff`` wrote. ``runs/signoff.csv``
changed only in the speed grade's rows.

Hand-off
--------

``make handoff`` took 4 min 23 s beside ``make release`` and ran no layout
stage, only the views stage of each level (``12_views``, one run for each
corner of each level), then the model checks. Each of the six view sets
passed all 88 rows of its model check (SS and FF, both modes), and the
model written without parasitics was refused::

    flow-model-check-fails: the model without parasitics was refused

After the clone
---------------

Commit 2935c45, made after the cloned commit, adds the count of hold cells
on the ISP input paths to the speed grade's cell table and a bad input of
that count to ``make fast-check-cases``. After the release runs, the clone was brought to that commit and ``make
fast-final-checks fast-check-cases`` passed there without rerunning any
stage (4 hold cells on the ISP input paths, and the count refused a pattern
that matches no input). Later commits add only
documents and run records.

What failed or went unchecked
-----------------------------

- ``isp_ready`` binds at +24.8 ps, not near +80 ps as planned, and the
  speed grade's hold at FF, hold cells and power are a little worse than in
  release 1.4 (``runs/fast_spares.rst``).
- The sign-off's DRC reads 36 of the die's 162 windows a run, so each
  layout's DRC rests on one draw.
- CI (``.ci/run``) passed in a clean clone of b3e516e with an empty HOME
  in 13 min 9 s, while the release sign-off ran beside it, and again in a
  clean clone of 8fe9b19 (the release commit with the README naming it) in
  9 min 29 s. The later commits change only documents and run records.
