Release 1.6: the link-layer repair in the three databases handed over
=====================================================================

We cloned commit 7dc656a into a folder beside the main checkout, where the
sign-off command finds the locked limits and testbench, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--record``. Once the frozen
power grid stood, a second ``make -j2 compact-route fast-route`` in the
same clone built the compact derivative and the speed grade to GDS beside
it (18 min 53 s). The clone then took the commits up to 4b06961, which
change only documents, tests outside the sign-off and the speed grade's
view rules, and ran ``make release`` and ``make handoff`` side by side. The
runs are flow-1.6, eco-1.6, gated-1.6, compact-1.6, fast-1.6 and metal-1.6
(the layouts), signoff-frozen-1.6 to signoff-metal-1.6, release-1.6 and
handoff-1.6.

``make signoff`` took 108 minutes::

    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal level's log also holds ``SIGNOFF FAIL llb_bridge_metal ...
failed: frozen`` ahead of its whole run, from the bad input of ``make
metal-moved-fails``, as before. ``lock`` passed in all six, and every own
check of the six levels passed in the same call, among them:

- the speed grade's four-state reset check at 0.800 ns, and its bad input
  (the lane FIFO backlog flag left unknown) failing there;
- the compact derivative's spares::

      SPARE 336 spare cells in 21 clusters, 1.12 % of 30074 placed cells
      SPARE farthest of 29738 function gates: _28410_, 16.7 um from spare_16 (reach 18.0 um)

- the speed grade's tree::

      TREE leaves 266, registers 5227, per leaf median 15, 90% 32, largest 32
      TREE slow core_clk register latency 219.4 to 247.8 ps, mean 229.2 ps, skew 28.4 ps
      TREE slow register clock pin slew 34.6 ps

- the metal revision: 12 spares rewired with 41 connections, no cell
  added, removed, resized or moved, 30 nets rerouted, and its frozen check
  against the new compact layout with 0 changes in ports, pins, outline,
  placement and base layers.

Databases
---------

The frozen, kit-update ECO and clock-gated DEFs of this clone equal those
of the development build made at the start of this work from the same
inputs, and their figures equal those of release 1.5 in
``runs/signoff.csv``. The compact derivative, the speed grade and the metal
revision are new layouts of the repaired RTL (``runs/link_repair.rst``).
The speed grade's DEF equals that of its development layout, made before
the route stage's limit repair, which found nothing to repair on it.

Release bars and hand-off
-------------------------

``make release`` passed the frozen database's release bars and was then
stopped to save time. The kit-update ECO and clock-gated databases'
release runs were not repeated: their RTL, layouts and figures are those of
release 1.5, whose release run passed them. The three repaired databases'
release runs were made one by one (``signoff run ... --release``)::

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL llb_bridge_compact (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL llb_bridge_metal (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

On the compact derivative and the metal revision the only failing bar is
the mutant check without the extra bench, which the sign-off does not
count at a release::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

Mutant 12 of the repaired RTL's draw needs a full transmit lane FIFO with
its entry 0 unread, which the testbench reaches at 0.800 ns but not at
0.909 ns (``tb/README.rst``, Draw of the repaired RTL). The ``record`` bar
passed on all four runs against the figures that the sign-off wrote.

``make handoff`` first stopped on the speed grade's new bad input of its
model check: the views had been written from the product's constraints,
whose reset tolerance was block slack less 909 ps::

    reset tolerance -147.63 is not block slack 761.370361 less 0.800 ns

The view rules took the product's SDCs for every level since release 1.3.
Commit 4b06961 gives the speed grade its own, and ``make handoff`` ran
again.

The copy of the product's SDC that the first run had written for the
speed grade was older than the speed grade's SDC, so make kept it: the
copy goes by dates, and the two copies were removed by hand before the
third run. A clean build writes them from the speed grade's SDC. The third
``make handoff`` wrote the three view sets in 38 s of its own (the compact
and metal sets stood from the first run). All 88 rows of each set's
model check passed, and both bad inputs were refused::

    compact-model-check-fails: the model without parasitics was refused
    fast-model-check-period-fails: the model 1 ps beyond the reset tolerance at 0.800 ns was refused

The speed grade's reset budgets now count from 800 ps (``set_max_delay
652.37`` at ``core_rst_n`` at SS).

CI
--

``.ci/run`` passed with an empty HOME in clean clones of 3f6f2a6 (the files
of 813fb0d) in 10 min 35 s, of 4b06961 in 15 min 0 s, and of 2e8de46, the
commit that names the release in the README, in 10 min 9 s.
