Release 1.7: the NAK departure mend in the three databases handed over
=====================================================================

We cloned commit 790da21 into a folder beside the main checkout, where the
sign-off command finds the locked limits and testbench, with an empty build
folder, and ran ``make signoff SIGNOFF_ARGS=--record``. Once the frozen
power grid stood, a second ``make -j2 compact-route fast-route`` in the
same clone built the compact derivative and the speed grade to GDS beside
it (28 min 52 s). The same clone then ran the three repaired databases'
release bars one by one and ``make handoff`` beside them. The runs are
flow-1.7, eco-1.7, gated-1.7, compact-1.7, fast-1.7 and metal-1.7 (the
layouts), signoff-frozen-1.7 to signoff-metal-1.7, release-1.7 and
handoff-1.7.

``make signoff`` took 101 minutes::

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

- the four-state reset checks of the compact derivative and of the speed
  grade at 0.800 ns, and the speed grade's bad input failing there;
- the spares of both layouts of the compact slot::

      SPARE 336 spare cells in 21 clusters, 1.01 % of 33245 placed cells
      SPARE farthest of 32909 function gates: rebuffer15, 16.7 um from spare_16 (reach 18.0 um)
      SPARE 336 spare cells in 21 clusters, 1.03 % of 32650 placed cells
      SPARE farthest of 32314 function gates: macro_tap_24, 16.5 um from spare_16 (reach 18.0 um)

- the speed grade's tree::

      TREE leaves 249, registers 5247, per leaf median 23, 90% 32, largest 32
      TREE slow core_clk register latency 222.6 to 242.2 ps, mean 231.1 ps, skew 19.7 ps
      TREE slow register clock pin slew 32.4 ps

- the macro clock pins at TT: 54.2 ps on the compact derivative and 54.4
  ps on the speed grade, against the limit of 60 ps;
- the metal revision: 12 spares rewired with 41 connections, no cell
  added, removed, resized or moved, 30 nets routed (12 new, 18 rerouted),
  and its frozen check against the new compact layout.

Databases
---------

The frozen, kit-update ECO and clock-gated figures equal those of release
1.6 in ``runs/signoff.csv``. The compact derivative, the speed grade and the
metal revision are new layouts of the RTL with both repair patches, and
their DEFs equal those of the development layouts at d15f524
(``runs/nak_departure.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 1.6
     - Compact 1.7
     - Speed grade 1.6
     - Speed grade 1.7
     - Metal 1.6
     - Metal 1.7
   * - setup (SS)
     - +48.6 ps
     - +34.1 ps
     - +40.2 ps
     - +25.7 ps
     - +50.6 ps
     - +34.1 ps
   * - hold (FF)
     - +7.9 ps
     - +8.1 ps
     - +5.3 ps
     - +4.4 ps
     - +7.9 ps
     - +8.1 ps
   * - hold cells (at macro inputs)
     - 3,304 (2,005)
     - 2,696 (1,421)
     - 1,417 (559)
     - 1,260 (563)
     - as compact
     - as compact
   * - placed cells (synthesized)
     - 34,274 (27,024)
     - 33,245 (26,944)
     - 32,926 (27,033)
     - 32,650 (27,224)
     - 34,274
     - 33,245
   * - power
     - 91.8 mW
     - 92.2 mW
     - 94.6 mW
     - 94.6 mW
     - 91.8 mW
     - 92.2 mW
   * - mutants caught (control)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)
     - 26 of 30 (20 of 20)

The compact derivative's and the metal revision's worst setup path at SS is
the fabric input's skid counter to the frame CRC, and the speed grade's is
``isp_ready`` to the ISP output stage's skid register.

Release bars and hand-off
-------------------------

The three repaired databases' release runs were made one by one
(``signoff run ... --release``)::

    SIGNOFF FAIL llb_bridge_compact (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL llb_bridge_metal (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

On the compact derivative and the metal revision the only failing bar is
the mutant check without the extra bench, which the sign-off does not
count at a release, as in release 1.6::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

The survivors are those of release 1.6: mutants 5, 6, 12, 25 and 30 of the
full draw and 109 of the control draw, of which the extra bench catches 12
and 109 in the sign-off run. The release runs of the frozen, kit-update ECO
and clock-gated databases were not repeated, since their RTL, layouts and
figures are those of release 1.6.

``make handoff`` wrote the three view sets in 2 min 45 s. All 88 rows of
each set's model check passed, and both bad inputs were refused::

    compact-model-check-fails: the model without parasitics was refused
    fast-model-check-period-fails: the model 1 ps beyond the reset tolerance at 0.800 ns was refused

The documents' pictures of the compact derivative and the speed grade were
drawn again from this clone's layouts (``make compact-doc-pictures
compact-spare-doc-picture fast-doc-pictures fast-spare-doc-picture``).

CI
--

``.ci/run`` passed with an empty HOME in a clean clone of bf8fb75, the
commit that names the release in the README, in 9 min 15 s, with the NAK
departure tests and their bad inputs among its checks.
