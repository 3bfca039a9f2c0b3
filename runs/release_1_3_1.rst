Release 1.3.1: the speed grade signed off with the testbench at any core period
===============================================================================

We cloned commit eb366bb into a folder beside the main checkout, where the
sign-off command finds the locked limits from the first command on, with an
empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``. Once the
frozen power grid stood, a second ``make -j2 compact-route fast-route`` in
the same clone built the compact derivative and the speed grade to GDS
beside it (10 min 47 s). ``make release`` and ``make handoff`` followed side
by side. The runs are flow-1.3.1, eco-1.3.1, gated-1.3.1, compact-1.3.1
and fast-1.3.1 (the layouts), signoff-frozen-1.3.1 to signoff-fast-1.3.1,
release-1.3.1 and handoff-1.3.1. Later commits add only documents and run
records.

``make signoff`` took 93 min 23 s::

    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed in all five. The speed grade's testbench checks, which
release 1.3 left open, now pass at 0.800 ns::

    PASS  coverage     3 of 3 items passed, 157 s
    PASS  bench        15 of 15 items passed, 162 s
    PASS  gatesim      20 of 20 items passed, 500 s
    PASS  mutants      2 of 2 items passed, 642 s
            note: survivor 108 (control): .../fast/rtl/llb_link_ctrl.sv:374: 'state_next == state' stuck at 1 in
                  'due & ~ctl_taken & (state_next == state)', in the logic of u_tx_path.u_link_ctrl.ctl_pending
    figures: bench_rx_payload_mbps=33504 bench_tx_payload_mbps=34075 synth_cells=27077 die_area_um2=15341
      core_area_um2=14229 cell_area_um2=5430.7 wire_length_um=2.4917e+05 power_mw=94.092 period_ns=0.8
      setup_slack_ns=0.006763 hold_slack_ns=0.005324 timed_endpoints=40874 exceptions=55
      excepted_endpoints=2098 max_delays_ns=0.8

Every own check of the five levels passed in the same call. Those of the
speed grade: cell count, SLVT share (2.6%), outline (aspect 1.956, 73.70%
routed), every pin at the compact floorplan's and the compact routed DEF's
position, no banned instance, the scan shift through all 32 chains, macro
clock slew (57.2 ps worst at TT, and the 40 ps limit failed as it must),
the four-state reset check, the latency test at 0.800 and 0.909 ns (9
cycles at both), and the testbench on the routed netlist at 0.800 ns with
the containment check bound in, all ten runs passing, the restart run
among them.

Testbench figures of the released levels
----------------------------------------

The frozen, kit-update ECO, gated and compact levels run the testbench at
0.909 ns, where its answer wait and reset sweep are unchanged, and every
run now makes a configuration write near its end. Their bench, coverage
and mutant figures are those of release 1.3:

.. list-table::
   :header-rows: 1

   * - Level
     - Payload rx / tx (Mbit/s)
     - Lines, branches
     - Mutants caught (whole draw, control draw)
     - Survivors
   * - frozen, ECO, gated, compact
     - 33,761 / 34,075
     - 99.82%, 98.70%
     - 26 of 30, 19 of 20
     - 5, 6, 25, 30, 93
   * - speed grade (0.800 ns)
     - 33,504 / 34,075
     - 99.55%, 98.28%
     - 26 of 30, 19 of 20
     - 5, 6, 25, 30, 108

Power and IR drop moved a little, because the workload run, whose activity
gives the power, now writes ``REPLAY_TIMEOUT`` after its throughput window
and before its drain. The write waits up to 63 ring cycles, so traffic
runs up to 0.7 us longer at full rate and the average activity rises.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT, 1.3 (mW)
     - Power at TT, 1.3.1 (mW)
     - IR drop, 1.3
     - IR drop, 1.3.1
   * - frozen
     - 190.84
     - 190.93
     - 2.424%
     - 2.424%
   * - kit-update ECO
     - 191.09
     - 191.19
     - 2.424%
     - 2.424%
   * - gated
     - 91.73
     - 92.04
     - 1.277%
     - 1.276%
   * - compact
     - 91.67
     - 91.98
     - 1.161%
     - 1.160%
   * - speed grade
     - 93.80
     - 94.09
     - 1.203%
     - 1.188%

The limits are 105 mW for the last three and 3% of drop for all. Every
other figure of ``runs/signoff.csv`` is unchanged.

Released databases
------------------

All five DEFs and layout netlists of this clone equal those of the release
1.3 run byte for byte, and through it those of releases 1.0 to 1.2.

Release bars
------------

``make release`` took 66 min 7 s and passed the release bars on all five::

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, and the record check compared every
figure with the one that ``make signoff`` wrote.

Hand-off
--------

``make handoff`` took 5 min 44 s beside ``make release`` and ran no layout
stage: only the views stage of each level (``12_views``), then the model
checks. Each of the five view sets passed all 88 rows of its model check
(SS and FF, both modes), and the model written without parasitics was
refused. CI (``.ci/run``) passed in a clean clone of eb366bb with an empty
HOME in 12 min 13 s.
