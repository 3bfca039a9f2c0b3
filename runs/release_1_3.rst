Release 1.3: the speed grade and the five databases
===================================================

We cloned commit 916780f into a folder beside the main checkout, where the
sign-off command finds the locked limits from the first command on, with an
empty build folder, and ran ``make signoff SIGNOFF_ARGS=--record``. Once the
frozen floorplan stood, a second ``make -j2 compact-route fast-route`` in
the same clone built the compact derivative and the speed grade to GDS
beside it (9 min 18 s), which the first call then found up to date. ``make
release`` and ``make handoff`` followed side by side, and a second ``make
handoff`` after them. The runs are flow-1.3, eco-1.3, gated-1.3,
compact-1.3 and fast-1.3 (the layouts), signoff-frozen-1.3,
signoff-eco-1.3, signoff-gated-1.3, signoff-compact-1.3 and
signoff-fast-1.3, release-1.3, handoff-1.3 and handoff-1.3b. Later commits
add only documents and run records.

``make signoff`` took 76 min 0 s::

    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN llb_bridge_fast (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed in all five runs, the frozen and ECO ones included, which
in release 1.2 found no locked limits. The four earlier databases wrote the
same figures to ``runs/signoff.csv`` as before, and the speed grade added
its rows.

The speed grade's four open checks all come from the locked testbench's
restart run at 0.800 ns, listed in ``tb/pending``: the run fails on the RTL
and on both netlists, and the coverage and mutant checks cannot run
without it passing on the unmutated RTL. Every layout, timing, crossing,
equivalence, power and drop check of the speed grade passed::

    OPEN  bench        14 of 15 items passed
          fail run/test=restart,seed=1: BENCH FAIL ... [open: restart run at 0.800 ns, ...]
    figures: bench_rx_payload_mbps=33504 bench_tx_payload_mbps=34075 synth_cells=27077 die_area_um2=15341
      core_area_um2=14229 cell_area_um2=5430.7 wire_length_um=2.4917e+05 power_mw=93.798 period_ns=0.8
      setup_slack_ns=0.006763 hold_slack_ns=0.005324 timed_endpoints=40874 exceptions=55
      excepted_endpoints=2098 max_delays_ns=0.8

Every own check passed in the same call. Those of the speed grade: cell
count (32,093 placed), SLVT share (2.6%), outline (die 173.232 x 88.560 um,
aspect 1.956), every pin at the compact floorplan's and the compact routed
DEF's position (and a pin moved by one step refused), no banned instance in
the netlist or DEF, the scan shift through all 32 chains, macro clock slew
(57.2 ps worst at TT, and a 40 ps limit failed as it must), the four-state
reset check of the patched RTL, the latency test of the patched RTL at
0.800 and 0.909 ns (9 cycles at both), and the locked testbench on the
routed netlist at 0.800 ns with the containment check bound in, in which
nine runs passed and the restart run failed as the listed miss.

Released databases
------------------

The frozen, kit-update ECO, gated and compact DEFs and netlists of this
clone equal those of the clean run of release 1.2 byte for byte, and
through it those of releases 1.0 and 1.1. The speed grade's DEF equals
that of run fast-2 in the main build folder.

Release bars
------------

``make release`` took 64 min 32 s and exited with an error on the speed
grade, the last level::

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL llb_bridge_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars allow no open item, so the four rows of ``tb/pending``
fail them. Every other check of the speed grade passed, the record among
them: each figure equals the one that ``make signoff`` wrote.

Hand-off
--------

``make handoff`` wrote the five sets of views in 5 min 52 s. It ran no
layout stage: the only stage stamps it wrote were those of the views. Each
model passed its check against its block in both modes at SS and FF (88
rows for each database, all within tolerance), and the frozen model
written without parasitics was refused. A second ``make handoff`` (run
handoff-1.3b) took 13 s and wrote nothing but the comparisons and the bad
input's model session, which runs on every call.

In release 1.2 the first ``make handoff`` rebuilt all four layouts. A bare
``.SECONDARY`` in ``model/model.mk`` made every file intermediate, so make
looked through each stage's stamp to its always-run prerequisite whenever a
missing target (the first views stamp) stood below a stage database. It now
names only the verifiers' files.
