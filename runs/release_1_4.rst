Release 1.4: spare cells in the compact derivative and the metal revision
=========================================================================

We cloned commit 9e5128a into a folder beside the main checkout, where the
sign-off command finds the locked limits and testbench from the first
command on, with an empty build folder, and ran ``make signoff
SIGNOFF_ARGS=--record``. Once the frozen power grid stood, a second ``make
-j2 compact-route fast-route`` in the same clone built the compact
derivative and the speed grade to GDS beside it (6 min 51 s). ``make
release`` and ``make handoff`` followed side by side. The runs are
flow-1.4, eco-1.4, gated-1.4, compact-1.4, fast-1.4 and metal-1.4 (the
layouts), signoff-frozen-1.4 to signoff-metal-1.4, release-1.4 and
handoff-1.4. Later commits add only documents and run records.

``make signoff`` took 90 min 47 s::

    SIGNOFF PASS llb_bridge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_gated: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS llb_bridge_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The metal level's log shows one more verdict line, ``SIGNOFF FAIL
llb_bridge_metal ... failed: frozen``, ahead of its whole run. That is the
bad input of ``make metal-moved-fails``, a copy of the metal DEF with one
spare ``XOR2`` moved by one site, which the frozen check must refuse.

``lock`` passed in all six. Every own check of the six levels passed in the
same call. Those new in this release:

- The spare list of the routed compact layout (``scripts/spare_cells.py``,
  in the ``make -j2 compact-route fast-route`` beside it)::

      SPARE 336 spare cells in 21 clusters, 1.02 % of 33074 placed cells
      SPARE farthest of 32738 function gates: hold4863, 16.8 um from spare_15 (reach 18.0 um)
      PASS spare cells: every planned cluster complete and tied, every function gate within reach

- The compact derivative's chains with the spare flops (32 chains, longest
  394, 9,290 flops, core chains of 247 and 248 flops), its cell table with
  the spare row apart (336 cells, 42.9 um2), SLVT share 1.1%, no banned
  instance, scan shift, macro clock slew and the testbench on its routed
  netlist.
- The metal revision's stages (1 s, 4 s and 14 s) and change report::

      PASS metal changes: 12 spares, 41 connections, 30 nets routed, no instance added, removed, resized or moved

- The metal revision's cell count, SLVT share, outline, pin order, banned
  check, scan shift through all 32 chains and four-state reset check; the
  cone proof and its bad input; the bad inputs of the change report and
  the splice; the moved spare that the frozen check refused; the testbench
  copy with the ``REVISION`` checks, ten of ten runs on the metal RTL and
  ten of ten on its routed netlist in four states, and its ``ring`` run
  failing first on ``REVISION`` on the compact derivative's RTL::

      metal-check-cases: the change report and the splice failed on their bad inputs
      metal-cone-eq-fails: the cone with its OR tied low was refused, as it must
      metal-moved-fails: the frozen check failed on a spare moved by one site, as it must
      metal-bench-fails-compact: the ring run failed first on REVISION on the compact derivative's RTL, as it must

Released databases
------------------

The frozen, kit-update ECO, gated and speed-grade DEFs and layout netlists
of this clone equal those of the release 1.3.1 run byte for byte, and the
speed grade's stages ran the new compact stage scripts without
``SPARE_CELLS``. The compact DEF is new and equals that of the development
run spares-2 byte for byte, so the figures of ``runs/compact_spares.rst``
are those of this release. The metal DEF is new.

The compact derivative against release 1.3.1, whose layout is that of
release 1.2 (signoff-compact-1.3.1 against signoff-compact-1.4):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 1.3.1
     - Compact 1.4 (spares)
     - Metal revision 1.4
   * - setup at SS, TT, FF
     - +62.1, +129.8, +163.7 ps
     - +27.4, +110.1, +150.4 ps
     - +27.2, +110.2, +150.4 ps
   * - hold at FF, both modes
     - +8.0 ps
     - +5.2 ps
     - +5.2 ps
   * - clock skew, port skew, clock slew at TT
     - 19.2, 8.9, 40.9 ps
     - 27.4, 16.5, 42.1 ps
     - 27.5, 16.5, 42.1 ps
   * - power at TT (estimate), IR drop
     - 91.98 mW, 1.16%
     - 92.09 mW, 1.16%
     - 92.09 mW, 1.16%
   * - placed cells, of them spare cells
     - 32,619, 0
     - 33,074, 336
     - 33,074, 336 (12 in use)
   * - routed utilization (macros counted)
     - 73.8%
     - 74.1%
     - 74.1%
   * - wire length
     - 244,436 um
     - 245,734 um
     - 246,009 um
   * - cells added, removed, resized, moved; nets rerouted
     - --
     - --
     - 0, 0, 0, 0; 30

Hold cells, macro clock slew and chain lengths of the spare base are in
``runs/compact_spares.rst`` (2,559 hold cells against 1,944, 1,182 at
macro inputs against 663, macro clock pins 55.8 ps against 53.7 ps at TT,
core chains 247 to 248 flops against 245 to 246). Every figure of the
other four levels in ``runs/signoff.csv`` is unchanged.

Release bars
------------

``make release`` took 75 min 46 s and passed the release bars on all six::

    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_gated: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS llb_bridge_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release bars allow no open item, and the record check compared every
figure with the one that ``make signoff`` wrote. ``runs/signoff.csv``
changed only in the compact rows and gained the metal rows.

Hand-off
--------

``make handoff`` took 6 min 21 s beside ``make release`` and ran no layout
stage: only the views stage of each level (``12_views``, twelve runs, one
for each corner of each level), then the model checks. Each of the six view
sets passed all 88 rows of its model check (SS and FF, both modes), the
metal revision's in ``build/metal/views`` among them, and the model written
without parasitics was refused::

    flow-model-check-fails: the model without parasitics was refused

What failed or went unchecked
-----------------------------

- The sign-off's DRC reads 36 of the die's 162 windows a run. The eight
  windows over the metal revision's new wiring were all read only across
  seeds 1 to 7 (``runs/metal_revision.rst``), not in one run.
- The spare base costs the compact derivative setup margin (+27.4 ps at
  SS against +62.1) and 615 hold cells. Recovering them was not tried.
- The testbench copy does not read ``REVISION`` across a core reset.
- The speed grade holds no spare cells.
- CI (``.ci/run``) passed in a clean clone of 9e5128a with an empty HOME
  in 12 min 25 s, with the metal revision's synthesis, early sign-off and
  cone proof. It was not run again on the later commits, which change
  only documents and run records.
