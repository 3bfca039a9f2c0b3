Release 1.2: the compact derivative and the four databases
==========================================================

We cloned commit b869b58 into a folder beside the main checkout with an
empty build folder and ran ``make signoff SIGNOFF_ARGS=--record``. Once the
frozen floorplan stood, a second ``make compact-route`` in the same clone
built the compact derivative to GDS beside it, which the first call then
found up to date. ``make release`` and ``make handoff`` followed side by
side. The runs are flow-1.2, eco-1.2, gated-1.2 and compact-1.2 (the
layouts), signoff-frozen-1.2, signoff-eco-1.2, signoff-gated-1.2 and
signoff-compact-1.2, release-1.2 and handoff-1.2. Later commits add only
documents and run records.

``make signoff`` took 74 min 50 s, and the compact flow beside it 9 min 10
s::

    SIGNOFF PASS llb_bridge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clone first stood where the sign-off command finds no locked limits, so
the frozen and ECO runs read ``lock`` as not applicable. The locked limits
were made reachable from the clone before the gated run, ``signoff lock``
passed there, and ``lock`` passed in the gated and compact runs and in
every run of ``make release``. Each run wrote its 15 figures to
``runs/signoff.csv``; the three released configurations wrote the same
figures as before, and the compact one added its rows.

Every own check passed in the same call, among them those of the compact
derivative: cell count (32,619 placed), SLVT share (1.8%), outline (die
173.232 x 88.560 um, aspect 1.956, 65.02% at the floorplan), pin sides and
order against the frozen floorplan and final DEF, no banned instance in the
netlist or DEF, the scan shift through all 32 chains, macro clock slew (53.7
ps worst at TT, and a 40 ps limit failed as it must), the locked testbench
on the routed netlist with the containment check bound in (all ten runs,
33,761 and 34,075 Mbit/s) and the four-state reset check of the patched
RTL.

Released databases
------------------

The frozen, kit-update ECO and gated DEFs and netlists of this clone equal
those of the clean run of release 1.1 (run signoff-gated-1.1) byte for
byte, and through it those of release 1.0. The compact DEF equals that of
run compact-dev4 in the main build folder.

Compact derivative
------------------

From the report of run signoff-compact-1.2 beside the gated database
(run signoff-gated-1.1, same RTL, extraction rules and workload):

.. list-table::
   :header-rows: 1

   * - Figure
     - Gated
     - Compact
   * - die area (um2)
     - 18,229
     - 15,341
   * - core (um)
     - 187.488 x 90.720
     - 168.912 x 84.240
   * - utilization with macros, routed
     - 63.5%
     - 73.8%
   * - placed cells, cell area (um2)
     - 34,360, 5,701.4
     - 32,619, 5,408.6
   * - hold cells (of them at macro inputs)
     - 2,666 (1,173)
     - 1,944 (663)
   * - setup at SS (ps)
     - +31.6
     - +62.1
   * - hold at FF (ps)
     - +7.5
     - +8.0
   * - clock skew, port skew (ps)
     - 16.7, 9.6
     - 19.2, 8.9
   * - clock latency at SS (ps)
     - --
     - 271.7
   * - power on the workload at TT (mW)
     - 91.73
     - 91.67
   * - static IR drop
     - 1.28%
     - 1.16%
   * - wire length (um)
     - 257,264
     - 244,437

Power and IR drop rest on the register file's typical-only view and are
estimates.

Release bars and views
----------------------

``make handoff`` ran next and took 20 min 23 s. Before it wrote any view it
rebuilt the layouts of all four databases stage by stage, although no input
of any stage had changed (no stage reported changed inputs), and the
rebuilt DEFs are the same byte for byte as those that were signed off. We
did not find why make judged them out of date. A first ``make release``
ran beside it and was stopped once the rebuild was seen, since it read the
files being rewritten. ``make release`` then ran alone in the same clone
(run release-1.2, 54 min)::

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Each record check found every figure as recorded, and ``lock`` passed in
all four.

``make handoff`` (run handoff-1.2) wrote the views of the four databases
into ``build/flow/views``, ``build/eco/views``, ``build/gated/views`` and
``build/compact/views``. The model check timed each functional and shift
model at SS and FF against its block: 88 rows of each database within
tolerance, and the model written without parasitics was refused, as it
must be.
