Sign-off of the frozen and ECO databases
========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit
2fed2bd, with an empty build folder, in a folder beside the main checkout
so that the lock is compared. It built the frozen database from synthesis
to GDS (run flow-rec), ran its own checks and its whole sign-off (run
signoff-frozen-rec), wrote the kit update, ran the ECO on the frozen
database (run eco-rec), the ECO's own checks and its whole sign-off with the
updated extraction rules (run signoff-eco-rec). Everything took 28 min on 8
threads. The frozen DEF and netlist equal, byte for byte, those of run
flow-hold and of the main checkout's build; the ECO database equals that of
run eco-try3.

Both runs wrote their figures to ``runs/signoff.csv``, so their record
checks were not compared (N/A); the later runs compare with them.

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=5410.7 ... power_mw=190.84 ... setup_slack_ns=0.039213 hold_slack_ns=0.007402
    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  lock         1 of 1 items passed
    PASS  frozen       5 of 5 items passed
    PASS  corners      14 of 14 items passed
            note: SS takes the project's own build/kit_update/rcx_patterns.rules as given
    PASS  goals        3 of 3 items passed
            note: cells_added = 3538, with no bound
            note: cells_removed = 1290, with no bound
            note: cells_resized = 6366, with no bound
            note: cells_moved = 497, with no bound
            note: nets_rerouted = 16740, with no bound
    figures: ... cell_area_um2=5699.9 ... power_mw=191.09 ... setup_slack_ns=0.029233 hold_slack_ns=0.007464
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks in the same call passed, each bad input failing as it must:
latency (9 cycles), the four-state reset check, the floorplan and scan
checks of the placed design, cell count, SLVT share and outline of both
routed layouts, and the scan shift through all 32 chains of both netlists.
The banned-instance check failed on its case in ``tests/cases/eco_banned``
(three instances) and found none in the ECO netlist or DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (signoff-frozen-rec)
     - ECO (signoff-eco-rec)
   * - setup at SS, TT, FF (ps)
     - +39.2, +120.0, +162.1
     - +29.2, +120.2, +161.4
   * - hold at FF, both modes (ps)
     - +7.4
     - +7.5
   * - removal in shift at FF (ps)
     - +10.3
     - +14.2
   * - clock skew, port skew, clock slew at TT
     - 14.0 ps, 9.7 ps, 41.3 ps
     - 13.7 ps, 9.5 ps, 42.5 ps
   * - placed cells, utilization
     - 32,100, 61.8%
     - 34,348, 63.5%
   * - power on the workload (TT), IR drop
     - 190.8 mW, 2.42%
     - 191.1 mW, 2.42%
   * - coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20

The worst setup end of the frozen database is ``isp_ready`` to the ISP skid
register; in the ECO database it is the transmit CRC, whose cone took
replaced cells. Not judged by either run: antennas (the kit has no antenna
rules), rebuilt views, levels and faults (none listed).

Release 1.0
-----------

The same ``make signoff`` then ran in a clean clone of commit 2e12573
(runs flow-1.0, signoff-frozen-1.0, eco-1.0, signoff-eco-1.0), this time
comparing the record, followed by ``make release``, which runs the sign-off
command with ``--release`` on both configurations (runs release-frozen-1.0
and release-eco-1.0). The frozen and ECO DEFs equal those of the recorded
runs byte for byte. The sign-off took 35 min 47 s with CI running beside
it, and the two release runs 26 min 10 s.

.. code-block:: text

    PASS  record       17 of 17 items passed
    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

    signoff run signoff/llb_bridge.toml --release
    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/llb_bridge_eco.toml --release
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
