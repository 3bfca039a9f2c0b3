Release 1.8: the NAK withdrawal mend in the three databases handed over
=====================================================================

We cloned commit 80c6e64 into a folder beside the main checkout, where the
sign-off command finds the locked limits and testbench, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--record``. Once the frozen
power grid stood, a second ``make -j2 compact-route fast-route`` in the
same clone built the compact derivative and the speed grade to GDS beside
it (26 min 23 s). The same clone then ran the three repaired databases'
release bars one by one, with ``make handoff`` beside them. The runs are
flow-1.8, eco-1.8, gated-1.8, compact-1.8, fast-1.8 and metal-1.8 (the
layouts), signoff-frozen-1.8 to signoff-metal-1.8, release-1.8 and
handoff-1.8.

``make signoff`` took 96 minutes::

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

- the compact outline on the slot's die, which the floorplan stage now
  takes as fixed::

      PASS outline: die 173.232 x 88.560 um, aspect 1.956, core 168.912 x 84.240 um, utilization 65.17 %

- the spares of both layouts of the compact slot::

      SPARE 336 spare cells in 21 clusters, 1.01 % of 33117 placed cells
      SPARE farthest of 32781 function gates: hold4149, 16.8 um from spare_16 (reach 18.0 um)
      SPARE 336 spare cells in 21 clusters, 1.04 % of 32446 placed cells
      SPARE farthest of 32110 function gates: _28589_, 16.5 um from spare_15 (reach 18.0 um)

- the speed grade's tree::

      TREE leaves 280, registers 5247, per leaf median 16, 90% 32, largest 32
      TREE slow core_clk register latency 240.7 to 257.5 ps, mean 248.4 ps, skew 16.8 ps
      TREE slow register clock pin slew 33.2 ps

- the macro clock pins at TT: 56.2 ps on the compact derivative and 56.0
  ps on the speed grade, against the limit of 60 ps;
- the metal revision: 12 spares rewired with 41 connections, no cell
  added, removed, resized or moved, 30 nets routed, and its frozen check
  against the new compact layout.

Databases
---------

The frozen, kit-update ECO and clock-gated DEFs equal those of release 1.7
byte for byte, and so do their figures in ``runs/signoff.csv``. The compact
derivative, the speed grade and the metal revision are new layouts of the
RTL with the three repair patches, and their DEFs equal those of the
development layouts at 408b10c (``runs/nak_withdraw.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 1.7
     - Compact 1.8
     - Speed grade 1.7
     - Speed grade 1.8
     - Metal 1.7
     - Metal 1.8
   * - setup (SS)
     - +34.1 ps
     - +20.9 ps
     - +25.7 ps
     - +22.0 ps
     - +34.1 ps
     - +20.9 ps
   * - hold (FF)
     - +8.1 ps
     - +8.4 ps
     - +4.4 ps
     - +4.5 ps
     - +8.1 ps
     - +8.6 ps
   * - hold cells (at macro inputs)
     - 2,696 (1,421)
     - 2,255 (1,016)
     - 1,260 (563)
     - 1,225 (404)
     - as compact
     - as compact
   * - placed cells (synthesized)
     - 33,245 (26,944)
     - 33,117 (27,041)
     - 32,650 (27,224)
     - 32,446 (27,195)
     - 33,245
     - 33,117
   * - clock skew at TT
     - 27.4 ps
     - 35.4 ps
     - 22.5 ps
     - 17.8 ps
     - 27.4 ps
     - 35.4 ps
   * - power
     - 92.2 mW
     - 92.3 mW
     - 94.6 mW
     - 94.6 mW
     - 92.2 mW
     - 92.3 mW
   * - mutants caught (control)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)

The worst setup path at SS now runs from ``cam_valid`` into the camera
input register on all three. Acknowledgement to replay is 9 cycles on the
compact derivative's RTL (run latency-compact-1.8, 24 cycles onto the
lanes) and on the speed grade's at 0.800 and 0.909 ns (run
latency-fast-1.8, 27 and 24 cycles onto the lanes).

Release bars and hand-off
-------------------------

The three repaired databases' release runs were made one by one
(``signoff run ... --release``)::

    SIGNOFF FAIL llb_bridge_compact (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL llb_bridge_metal (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

On the compact derivative and the metal revision the only failing bar is
the mutant check without the extra bench, which the sign-off does not
count at a release, as in releases 1.6 and 1.7::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are those of release 1.7: mutants 5, 6, 12, 25 and 30 of the
full draw and 109 of the control draw, of which the extra bench catches 12
and 109 in the sign-off run. The release runs of the frozen, kit-update ECO
and clock-gated databases were not repeated, since their RTL, layouts and
figures are those of release 1.7.

``make handoff`` wrote the three view sets in 2 min 6 s. All 88 rows of
each set's model check passed, and both bad inputs were refused::

    compact-model-check-fails: the model without parasitics was refused
    fast-model-check-period-fails: the model 1 ps beyond the reset tolerance at 0.800 ns was refused

The documents' pictures of the compact derivative and the speed grade were
drawn again from this clone's layouts (``make compact-doc-pictures
compact-spare-doc-picture fast-doc-pictures fast-spare-doc-picture``).

CI
--

``.ci/run`` passed with an empty HOME in a clean clone of 80c6e64, the
commit signed off, in 10 min 37 s, with the NAK withdrawal tests and their
bad inputs among its checks. An earlier clean run of 80c6e64's ancestor
94bd477 failed in the compact checks on the die one site step too wide,
which 408b10c mends (``runs/nak_withdraw.rst``). It passed again in a
clean clone of 1dc935b, the commit that names the release in the README,
in 8 min 17 s.
