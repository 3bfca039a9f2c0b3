Release 1.0.1
=============

Release 1.0.1 adds the mutant proofs, the configuration bound in the bench
and the model check of the hand-off views. It changes neither the RTL, the
frozen flow nor the ECO stages, so both layouts must come out as those of
release 1.0.

We ran ``make signoff``, then ``make release`` and ``make handoff``, in a
clean clone of commit 49230a9 with an empty build folder, beside the main
checkout so that the lock is compared. The runs are flow-1.0.1,
signoff-frozen-1.0.1, eco-1.0.1, signoff-eco-1.0.1, release-frozen-1.0.1,
release-eco-1.0.1 and handoff-1.0.1. ``make signoff`` took 41 min on 4 and 8
threads, beside a CI run in another clone.

.. code-block:: text

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        15 of 15 items passed, 93 s
    PASS  slack        45 of 45 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make release`` then passed the sign-off command's release bars on both
configurations in 29 min:

.. code-block:: text

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen DEF and netlist and the ECO DEF and netlist equal, byte for
byte, those of the clean run of release 1.0 (signoff-frozen-1.0 and
signoff-eco-1.0), and the record check found every figure as recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen (signoff-frozen-1.0.1)
     - ECO (signoff-eco-1.0.1)
   * - setup at SS (ps)
     - +39.2
     - +29.2
   * - hold at FF, both modes (ps)
     - +7.4
     - +7.5
   * - clock skew, port skew at TT (ps)
     - 14.0, 9.7
     - 13.7, 9.5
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

The bench that sign-off ran holds the new lane check of link enable, and it
passed in both runs. The white-box check of the configuration bound is not
part of that bench, since it reaches inside the design. It ran in every run
of ``make bench-all`` in the CI run of commit 4940301, which has the same
bench, and saw a worst latency of 1.27 ring cycles.

``make handoff`` wrote both sets of views in 8 min, with the models of both
modes, the top constraints and the reset budgets, and its model check passed
on every port group of both databases at SS and FF in both modes. The model
written without parasitics failed it, as it must:

.. code-block:: text

    flow_func_slow     scan_out  setup    124.09    105.99   -18.10      -31.4 to 0.5 ok
    eco_func_slow      reset     setup    772.75    692.11   -80.64     -136.2 to 0.5 ok
    flow_bare_func_slow: 19 groups beyond tolerance, missing or untimed on one side only
    flow-model-check-fails: the model without parasitics was refused

Each row equals that of runs models-frozen and models-eco
(``runs/timing_models.rst``).

Not part of these runs: ``make proofs`` (run proofs-1.0.1, commit 334e48f,
every job as expected in 8 min, ``tb/README.rst``) and ``make model``. The
commits after 49230a9 add the proofs, their make include and CI entry, and
documents, and leave every input of ``make signoff``, ``make release`` and
``make handoff`` as it was.
