Metal revision of the compact derivative
========================================

The metal revision ``llb_bridge_metal`` adds a read-only ``REVISION``
register at ring address 0x0A that reads 0x0001. On the compact derivative
that address is unused and reads 0. The change is made on the compact's
routed database with spare cells, in the metal layers alone, by ``make
metal`` (``flow/metal.mk``). The RTL change is ``eco/revision.patch``,
applied after the clock-gating patch to a copy under ``build/metal/rtl``,
whose synthesis is the reference of the layout's equivalence. The filler
pacing patch is not applied, because only the speed grade carries it.

The stages ran on two spare bases of the compact flow: the one routed at
15:23 UTC (spares-1), on which the development runs metal-dev1,
metal-timing, metal-layout, metal-rest and metal-moved were made with
``signoff run --only``, and the one routed at 16:27 UTC (spares-2), which
replaces it and on which the figures below were taken. Both have 21
clusters of 16 cells, and the ECO chose the same spares and made the same
connections on both.

The change in the netlist
-------------------------

The ring node loads ``out_data`` with ``reg_read_data`` when a data flit
of a read for this node arrives (``data & target & ~target_write``). On
the base layout ``reg_read_data`` is 0 at 0x0A, so only bit 0 of the
register changes. Its D input becomes the base D input OR a term that is 1
on such a read at address 0x0A out of reset. The scan flops of the kit give
QN only, so the term is written on the inverted register outputs
(``eco/revision_cone.sv``). The stage finds every net by query:

.. list-table::
   :header-rows: 1

   * - Cone input
     - Net on the base layout
   * - ``address_n[7:0]``
     - QN of ``u_regs.u_ring_node.reg_address[7:0]``
   * - ``data_next_n``, ``target_n``, ``target_write_n``
     - QN of the node's registers of those names
   * - ``in_valid``
     - ``ring_in_valid`` behind its input buffer
   * - ``reset``
     - QN of ``u_ring_rst.output_stage[1]`` (the ring reset is its inverse)
   * - ``data_base``
     - D of ``u_regs.u_ring_node.out_data[0]``

Mapping onto spares
-------------------

A cluster holds one gate of each type. Synthesis restricted to the spare
gate types mapped the cone to 13 cells (5 ``AND2``, 4 ``NOR2``, 3 ``NAND2``
and an ``OR2``), which would take five clusters for the ``AND2`` gates
alone. We mapped it by hand instead, onto seven types, so that it fits two
clusters (``eco/revision_cone.v``). ``OAI21`` and ``AOI21`` serve as
``NAND2`` and ``NOR2`` with one input on the cluster's tie cell, and the
``AO22`` forms the final OR with ``B2`` tied high. ``make metal-cone-eq``
proves the mapped cone equal to the cone's RTL, and ``make
metal-cone-eq-fails`` shows the proof refusing a copy with that tie moved
low. The sign-off's ``equiv`` and ``rtl`` checks prove the routed netlist
as a whole.

The stage ranks the clusters by the distance of their centre from the
``out_data[0]`` flop (3.97, 36.05 um) and takes each cell from the nearest
cluster that still has one of its type.

.. list-table::
   :header-rows: 1

   * - Cone cell
     - Spare
     - Cluster, distance
   * - ``address_high_and``, ``address_low_nand``, ``address_set_nor``, ``address_even_oai``, ``read_or``, ``read_live_aoi``, ``data_ao``
     - ``spare_01_and2x2``, ``_nand2x1``, ``_nor2x1``, ``_oai21x1``, ``_or2x2``, ``_aoi21x1``, ``_ao22x1``
     - ``spare_01``, 10.4 um
   * - ``address_match_nor``, ``address_upper_and``, ``read_live_oai``, ``write_nand``, ``revision_aoi``
     - ``spare_02_nor2x1``, ``_and2x2``, ``_oai21x1``, ``_nand2x1``, ``_aoi21x1``
     - ``spare_02``, 18.2 um

Routing
-------

41 connections changed: 12 spare outputs, 28 spare inputs moved from their
tie nets, and the flop's D pin. 30 nets are routed again: the 12 new nets,
the 14 cone inputs and the four tie nets of the two clusters. In a scratch
session read from the patched DEF, the other 34,393 nets were made special
with their 691,814 wires and vias as special shapes, so the router took
them for blockages. Global and detailed routing of the 30 nets gave 353 um
of wire on M2 to M7, no router violation and no antenna violation, in 7 s.
Their wiring was spliced into the patched DEF, and a fresh session wrote
the final database, DEF, netlists and SPEF from it. Its check found no
routing violation and no wiring fault.

From ``build/metal/eco_changes.txt``::

    cells added: 0
    cells removed: 0
    cells resized: 0
    cells moved: 0
    spares used: 12
    connections changed: 41
    nets added: 12
    nets rerouted: 18 of 30 changed nets
    PASS metal changes: 12 spares, 41 connections, 30 nets routed, no instance added, removed, resized or moved

The sign-off counts the 12 new nets as rerouted too (``nets_rerouted`` =
30), and its goal holds that figure at 30, the number of changed nets.

Frozen check
------------

The ``[frozen]`` table keeps ports, pins, pin order, outline,
``placement`` and ``base_layers`` against the compact DEF. ``make
metal-moved-fails`` moves the first unused ``XOR2`` spare by one site (54
nm) in a copy of the final DEF, and the same check must fail on it. On
spares-2::

    FAIL  frozen       4 of 6 items passed, 127 s
            fail placement: 1 changes: spare_00_xor2x1 (was 13.23 12.96 R0, is 13.284 12.96 R0)
            fail base_layers: 2 changes: spare_00_xor2x1 (XOR2x1_ASAP7_75t_L gone from 13.23 12.96 R0), spare_00_xor2x1 (XOR2x1_ASAP7_75t_L new at 13.284 12.96 R0)
    SIGNOFF FAIL llb_bridge_metal (not signed off): 0 passed; failed: frozen; ...

Timing
------

No hold cell can be added in the metal layers, so hold at FF is read on
the result. The stage's own timing with the updated rules, against the
spare base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base (spares-2)
     - Metal revision
   * - setup at SS, core, PHY, ring clock
     - +31.6, +1333.9, +4227.8 ps
     - +31.7, +1333.9, +4211.4 ps
   * - hold at FF, core, PHY, ring clock
     - +7.8, +5.4, +11.2 ps
     - +7.8, +5.4, +11.1 ps
   * - register clock latency at SS, core clock
     - 281.6 to 308.9 ps
     - 281.7 to 309.1 ps
   * - register clock latency at SS, ring clock
     - 71.8 to 74.4 ps
     - 71.8 to 74.5 ps
   * - placed cells, SLVT share
     - 33,074, 1.1%
     - 33,074, 1.1%

No clock net was routed again. The latencies move by up to 0.4 ps through
the coupling of the new wires to the clock nets. The changed register's D
input has +41.9 ps of hold and +4517.3 ps of setup at FF, and +91.4 and
+4355.4 ps at SS (``register_fast.rpt``, ``register_slow.rpt``). The worst
setup path into it starts at ``ring_in_valid`` and passes the base D logic
and ``spare_01_ao22x1``.

Own checks
----------

On spares-2:

- ``metal-final-checks``: cell count 33,074 against the ceiling of 52,000,
  SLVT 1.1%, outline 173.232 x 88.560 um (1.956:1), pin order against the
  frozen DEF and no banned cell in the netlist or the DEF passed. The cell
  table counts the 336 spare cells apart, the 12 in use among them.
- ``metal-scan-shift``: all 32 chains of the compact's chain file shifted
  on the metal netlist.
- ``metal-reset-check``: the four-state reset check of the metal RTL
  passed.
- ``metal-cone-eq`` and ``metal-cone-eq-fails`` as above, and ``metal-eq``
  proved the metal synthesis equal to the patched RTL.
- ``metal-check-cases``: the change report failed on a moved cell and on a
  net rerouted without a changed connection, and the splice on a routed net
  on other pins, as they must.
- ``metal-model-check``: the hand-off views of the metal database were
  written, and each timing model agreed with the block in both modes at SS
  and FF.

Sign-off
--------

Development runs on spares-1:

.. list-table::
   :header-rows: 1

   * - Run
     - Groups
     - Result
   * - metal-dev1
     - size, structure, equiv, frozen, rtl, goals
     - all passed; ``goals`` found no figure of the bench, power and die area, which this run left out
   * - metal-timing
     - timing
     - ``parasitics``, ``slack`` (+26.9 ps of setup at SS, +8.0 ps of hold at FF), ``corners``, ``constrained``, ``exceptions`` and ``sdc`` passed; ``electrical`` and ``clocks`` failed as on spares-1 itself
   * - metal-layout
     - placement, macros, grid, routing, antenna, drc, lvs
     - all passed; ``antenna`` N/A, since the kit has no antenna rules
   * - metal-rest
     - crossings, gatesim, power, ir
     - all passed; 92.0 mW on the workload at TT (estimate)
   * - metal-function (the testbench's patched copy)
     - lock, design, bench, coverage, mutants
     - all passed: 99.8% of lines, 98.7% of branches, 26 of 30 and 19 of 20 mutants

The ``electrical`` failure on spares-1 was 10 hold buffer outputs over the
0.32 ns slew limit at SS (worst ``hold7186/Y``, 0.383 ns), none on a
changed net, and the compact configuration failed the same 10 pins on
spares-1 (run metal-base-electrical). The ``clocks`` failure was 5
register clock pins at 62.2 ps against 60 ps at TT, as the compact's own
run of that check found. Spares-2 passes the compact's ``electrical``.

The whole sign-off of the metal level on spares-2 (``signoff run
signoff/llb_bridge_metal.toml --out build/signoff-metal``, 12 min 38 s)
passed 29 checks and failed ``record`` alone, because ``runs/signoff.csv``
has no row of the level yet::

    PASS  frozen       6 of 6 items passed, 233 s
    PASS  equiv        6 of 6 items passed, 215 s
    PASS  rtl          6 of 6 items passed, 602 s
    PASS  gatesim      20 of 20 items passed, 614 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for llb_bridge_metal: run once with --record, and commit it
    SIGNOFF FAIL llb_bridge_metal (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Against the compact's whole sign-off of spares-2 (``build/signoff-compact``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base
     - Metal revision
   * - setup at SS, TT, FF
     - +27.4, +110.1, +150.4 ps
     - +27.2, +110.2, +150.4 ps
   * - hold at SS and FF, both modes
     - +23.8, +5.2 ps
     - +23.8, +5.2 ps
   * - clock skew, port skew, clock slew at TT
     - 27.4, 16.5, 42.1 ps
     - 27.5, 16.5, 42.1 ps
   * - power on the workload at TT (estimate), IR drop
     - 92.09 mW, 1.16%
     - 92.09 mW, 1.16%
   * - wire length, vias
     - 245,734 um, 341,055
     - 246,009 um, 341,230
   * - placed cells, router violations, DRC markers outside the stock rules
     - 33,074, 0, 0
     - 33,074, 0, 0
   * - lines, branches, mutants (of 30, of 20)
     - 99.8%, 98.7%, 26, 19
     - 99.8%, 98.7%, 26, 19
   * - cells added, removed, resized, moved, nets rerouted
     - --
     - 0, 0, 0, 0, 30

The worst hold at FF, +5.2 ps, is the base's own and did not move.

Deck windows over the change
----------------------------

The sign-off's DRC runs the flow's deck on 36 of the die's 162 windows of
about 10 um, drawn by seed, so one run need not look at the new wiring. The
rerouted nets lie within x 0 to 15.8 um and y 19 to 51.5 um, in eight
windows (two columns, four rows). We ran ``signoff run
signoff/llb_bridge_metal.toml --only drc --seed N`` for seeds 2 to 7 on the
same DEF (runs metal-drc-seed2 to metal-drc-seed7, in
``build/signoff-metal-drc-seedN``) and read each window's place from its
clipped GDS. Together with seed 1 of the whole run, every one of the eight
windows was checked at least once (the last, x 0 to 10.2 and y 38.7 to
49.8 um, by seed 7), and ``drc`` passed with no marker outside the stock
rules in every run.

What failed or went unchecked
-----------------------------

- The ``record`` check fails until a whole run with ``--record`` writes the
  level's row into ``runs/signoff.csv``.
- The sign-off's ``equiv`` and ``rtl`` compare the netlist with ``scan_en``
  held at 0, so the scan paths rest on ``metal-scan-shift`` alone.
- The own four-state testbench runs of the metal RTL and routed netlist
  (``metal-bench``, ``metal-bench-layout``, ``metal-bench-fails-compact``)
  belong to the patched testbench and were not run here. The sign-off's
  ``bench`` and ``gatesim`` ran that testbench.
- The moved-spare case and the own checks ran on spares-2. The ``--only``
  development runs were on spares-1 and were not repeated, since the whole
  run replaces them.
