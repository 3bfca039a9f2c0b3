Release 1.1
===========

Release 1.1 adds the clock-gated database: the RTL patch in ``eco/``, its
proofs and bench checks, the gating stages on the kit-update ECO database
and their sign-off. It changes neither the RTL, the frozen flow nor the
kit-update ECO stages, so those two layouts must come out as those of
release 1.0.

We ran ``make signoff``, then ``make release`` and ``make handoff`` side by
side, in a clean clone of commit ac4e4d7 with an empty build folder, beside
the main checkout so that the lock is compared. The runs are flow-1.1,
signoff-frozen-1.1, eco-1.1, signoff-eco-1.1, gated-1.1,
signoff-gated-1.1, release-1.1 and handoff-1.1. ``make signoff`` took
64 min on 4 and 8 threads, beside a CI run in another clone, and
wrote the sign-off record of the three configurations.

.. code-block:: text

    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    PASS  equiv        6 of 6 items passed, 297 s
    PASS  frozen       4 of 4 items passed, 311 s
    PASS  power        5 of 5 items passed, 661 s
    PASS  clocks       22 of 22 items passed, 783 s
    PASS  goals        4 of 4 items passed, 0 s
            note: cells_added = 55, with no bound
            note: cells_removed = 43, with no bound
            note: cells_resized = 0, with no bound
            note: cells_moved = 150, with no bound
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... synth_cells=25754 ... power_mw=91.733 period_ns=0.909 setup_slack_ns=0.031581 hold_slack_ns=0.007464 ...
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

An earlier clean run of 9efeb13 (signoff-1.1-try) passed the frozen and
kit-update ECO databases and failed the gated one in ``size``, ``equiv``
and ``gatesim``: ``files.synth``, the patched copy's synthesized netlist,
was not a prerequisite of ``signoff-gated`` and had only been built in the
working folder. Commit ac4e4d7 makes it one. That run's frozen, kit-update
ECO and gated DEFs and netlists equal those of run signoff-gated-1.1, and
its gated figures are those below.

``make release`` then passed the release bars on all three configurations
in 44 min, each record check finding every figure as recorded:

.. code-block:: text

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff`` wrote the three sets of views and timed every model
against its block in 17 min, beside the release run. All 264 rows of the
three sets were within their tolerances, and the model without parasitics
was refused (19 of its 23 rows failing). The gated set's worst rows at SS:

.. code-block:: text

    gated_func_slow    isp_in    setup     45.65     45.66     0.01       -0.5 to 0.5 ok
    gated_func_slow    isp_out   setup    119.15    113.45    -5.70      -31.5 to 0.5 ok
    gated_func_slow    cam_out   setup    316.25    305.08   -11.17      -31.5 to 0.5 ok
    gated_func_slow    phy_tx    hold      58.72     49.96    -8.76      -31.5 to 0.5 ok
    gated_func_slow    reset     setup    757.05    692.07   -64.98     -151.9 to 0.5 ok

Inputs agree within 0.01 ps in every group, and outputs differ by at most
-11.2 ps, inside the spread of the reference pins' early and late arrival,
as for the other two sets (``runs/timing_models.rst``).

The frozen and kit-update ECO DEFs and netlists equal, byte for byte,
those of the clean run of release 1.0.1 (and so of release 1.0), and the
gated DEF and netlist equal those of run gated-dev2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (signoff-frozen-1.1)
     - Kit-update ECO (signoff-eco-1.1)
     - Gated (signoff-gated-1.1)
   * - setup at SS (ps)
     - +39.2
     - +29.2
     - +31.6
   * - hold at FF, both modes (ps)
     - +7.4
     - +7.5
     - +7.5
   * - clock skew, port skew at TT (ps)
     - 14.0, 9.7
     - 13.7, 9.5
     - 16.7, 9.6
   * - placed cells, utilization
     - 32,100, 61.8%
     - 34,348, 63.5%
     - 34,360, 63.5%
   * - power on the workload (TT), IR drop (estimates)
     - 190.8 mW, 2.42%
     - 191.1 mW, 2.42%
     - 91.7 mW, 1.28%
   * - coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.7%
     - 99.8%, 98.7% (patched copy)
   * - mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 26 of 30, 19 of 20 (patched copy)

Own checks of the gated database in the same call: cell count 34,360
(ceiling 52,000), SLVT 2.9%, outline, no banned cell, macro clock slew
55.3 ps at TT (and its 40 ps bad input failing), scan shift through all 32
chains, the locked testbench on the patched RTL (Verilator) and on the
routed netlist (four-state, with the containment check bound in), all ten
runs passing with 33,761 and 34,075 Mbit/s, and the read-gate bad input
failing on the wrapper's assertion.

``make proofs`` passed at commit 601d750 (run proofs-1.1, 12 min, serial):
every mutant and clock-gating proof with its expected verdict, the wrapper
proof in 238 s. CI (``.ci/run``) passed in a clean clone of 88560cf with an
empty HOME in 15 min 46 s, and in a clean clone of 443c8df in 20 min, beside the release run.

Not run: the release bars and the views were not repeated after the
document commits that follow ac4e4d7, which change no input of them.
