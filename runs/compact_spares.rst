Compact derivative: spare cells for metal-only changes
======================================================

The compact derivative is laid out again with clusters of spare gates and
scan flops, so that a later change to its logic can be made in the metal
layers alone. The netlist, die, pin order, macro sites, power grid,
constraints and settings are those of release 1.3.1. The spares are put in
by ``flow/spare_cells.tcl`` in the compact global placement stage
(``flow/compact_global_place.tcl``), after global placement and before the
scan stitch, when ``SPARE_CELLS`` is set in ``flow/compact_config.mk``. The
speed grade runs the same stage script without the setting.

Clusters
--------

The spare step lays a grid over the core at about 25 um (``SPARE_PITCH``),
which gives 7 columns at 24.13 um and 4 lines at 21.06 um. A grid site on a
macro or its halo moves to the nearest row within half a pitch, or is
dropped, and a cluster is added wherever the rows are left uncovered. The
rows, macros and halos are read from the database. We got 21 clusters:
9 of the 28 grid sites moved off a macro, 7 were dropped, and none had to be
added. Two clusters sit in the read mux channel between the replay tiers
(``spare_18`` and ``spare_20``), two in the rows under the replay block
(``spare_17`` and ``spare_19``), one in the ISP channel between the receive
classes (``spare_06``) and two in the gap between the receive buffers and
the replay banks north of the rows below them (``spare_15`` and
``spare_16``).

Each cluster holds these cells, all LVT:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``INVx2``, ``INVx4``
     - 1 each
     - output of the buffer of the same drive
   * - ``BUFx2``, ``BUFx4f``
     - 1 each
     - tie-high
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``XOR2x1``
     - 1 each
     - tie-low
   * - ``AO22x1`` (the kit has no 2:1 multiplexer)
     - 1
     - tie-low
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - tie-low
   * - ``SDFHx1`` scan flop on ``core_clk``
     - 2
     - D tie-low, SI, SE and QN stitched
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - --

That is 14 spare gates and flops and 2 ties, 16 cells a cluster and 336 in
all. The AOI21 and OAI21 are the ``x1`` drives, since the ``xp33`` drives
are banned by the kit update and the ``xp5`` drives are don't-use in every
stage (pattern ``*xp*``). The spare step refuses any gate or tie that a
don't-use pattern matches. The scan flop is exempt from the ``SDF*``
pattern alone, as for every scan flop that the flow puts in itself.

Every cell is named ``spare_NN_<cell>`` after its cluster, and its tie nets
are ``spare_NN_high`` and ``spare_NN_low``. Gate outputs are left open. Two
project rules shape the ties:

- The scan stitch removes every tie cell without a load, so the tie-high
  drives the inputs of the two spare buffers.
- The scan order after the tree removes every buffer without a load, so
  each spare buffer drives the input of the spare inverter of its drive
  (net ``spare_NN_<buffer>_out``). Either cell is freed by a metal change.

The gates, the ties and these nets are ``dont_touch``. The flops are not,
because the tree builder stops on a ``dont_touch`` sink. They are clocked
from the ``core_clk`` port net and take their place in the core chains by
location.

Reach
-----

Every function gate must lie within 18 um of a cluster's centre
(``COMPACT_SPARE_REACH``). Half the diagonal of a 24.13 x 21.06 um grid
square is 16.0 um, and the sites are laid to cover every fourth row to
16.5 um, which leaves 1.5 um for the detailed placement to move a cluster
when it legalizes it.

The check
---------

``scripts/spare_cells.py`` reads a DEF and the cluster list of the spare
step (``build/compact/spare_clusters.txt``). It writes the spares with
their cell, cluster and placement origin, prints the count by cell, the
cluster count and the function gate farthest from a cluster centre, and
fails when:

- a planned cluster lacks a cell of its list, or holds one too many;
- a spare input is not on its own cluster's tie net (or on its paired
  buffer's output), or a tie net reaches beyond its cluster;
- a spare gate drives anything, or a spare flop has an open pin;
- a function gate lies beyond the reach.

The compact flow runs it on the placed DEF (``compact-place``, list in
``build/compact/spare_cells_placed.txt``) and on the routed DEF
(``compact-route``, ``build/compact/spare_cells.txt``). ``make
compact-check-cases`` shows it failing twice: on
``tests/cases/spare_cells/function_input.def``, one cluster whose NAND2
has an input on a function net, and on a copy of the placed DEF without
``spare_00_nand2x1``. The good twin of the first case,
``tests/cases/spare_cells/tied.def``, must pass.

Runs
----

Runs spares-1 and spares-2 took the compact derivative to GDS. Runs
spares-t1 to spares-t8 ran the stages from global placement to the clock
tree only, in scratch folders outside the build folder, to find why the
clock slew rose.

.. list-table::
   :header-rows: 1

   * - Run
     - State
     - Result
   * - spares-1
     - spare step, scan-out inverter pairs made buffers in the repair stage
     - routed with 0 violations; ``signoff run ... --only clocks`` failed the
       register clock slew at TT (62.2 ps, 5 pins over 60)
   * - spares-t1 to spares-t8
     - spare sites moved off crowded rows or 3 um off the macro halos,
       spare gates or one cluster taken out, dummy cells added to the
       released placement
     - register clock slew after the macro clock taps 59.4 to 103.0 ps at SS
       (see `Clock leaves`_)
   * - spares-2
     - scan paths taken off inverters in the repair stage, leaf sizes in the
       tree stage
     - routed with 0 violations; own checks passed; sign-off failed
       ``record`` alone (see `Before and after`_)

Scan paths
----------

The spare flops lengthen each core chain by two, so the chains end on
other flops than on the released layout. In the repair stage the router's
repair then shielded two chain ends from the long wire to their
``scan_out`` port by a pair of inverters, and in one chain hung the next
scan input on a net two logic inverters behind the flop it shifts from
(``u_tx_path.u_tx_frame.in_packet``, chain 19). The scan order after the
tree stopped on the first::

    Error: compact_cts.tcl, 361 scan_out[15] is driven by INVx3_ASAP7_75t_L

and the placed chain check failed on the second (spares-2 before the fix)::

    FAIL scan chains: 32 chains, longest 394, 9184 flops; scan_en fanout at most 24 over 9466 enables
      chain 19: u_tx_path.u_tx_frame.in_packet$_SDFFE_PP0P_ does not shift from the flop before it

Both follow buffers only. The compact repair stage
(``flow/compact_repair.tcl``, run when ``SPARE_CELLS`` is set) now puts
every scan input and scan-out path that reaches its flop through inverters
back onto the flop's own output net, and removes the cells left without a
load. In spares-2 it moved 3 pins and removed the 4 inverters of the two
pairs::

    SCAN 3 scan paths taken off inverters, 4 cells left without a load removed

The scan order then took 2 scan-out paths off buffers that also drive
logic, as on the released layout (1 there).

Clock leaves
------------

In spares-1 the register clock slew at SS rose from 59.4 ps (released
layout) to 88.9 ps after the macro clock taps, and the sign-off read
62.2 ps at TT against its 60 ps limit::

    fail slew/func/TT: 62.249 ps (at most 60), u_rx_path.u_isp_out.output_valid$_SDFFE_PP0P_/CLK; 5 of 9325 pins over

The tree builder had formed heavier leaves than on the released layout:
up to 53 registers on a ``BUFx8`` in spares-1 and 65 in one trial, against
39 on the released layout. The worst pin hangs on a ``BUFx8`` with 46
registers in the ISP channel. We ran the tree stage alone on variants of
the placed database, always with the released settings:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Register slew at SS after the taps (ps)
   * - released layout, tree stage run again
     - 59.4 (as released)
   * - spares-1, ``dont_touch`` cleared on every spare
     - 88.8
   * - spares-1 without the spare gates and ties (flops kept)
     - 69.4
   * - spares-1 without the gates of the ISP channel cluster
     - 88.3
   * - released layout with 345 dummy ``AO22x1`` spread over the south half
     - 98.2
   * - released layout with the same dummies packed under the replay block
     - 81.4
   * - spare sites moved to the least crowded row within 4 um
     - 91.3
   * - spare sites kept 3 um from the macro halos
     - 103.0

The tree builder's leaves follow where room is left in the rows, and a
fraction of a percent of cell area spread over the core changes them
throughout, the ``phy_clk`` tree included, which holds no spare flop. We found
no spare placement that keeps the released tree, so the compact tree stage
now ends with a leaf step (``flow/compact_leaf_slew.tcl``, run by
``COMPACT_FOLLOW_8_cts`` in ``flow/compact.mk``). A leaf buffer whose
registers see more than ``CTS_MAX_SLEW`` (60 ps) at SS once the macro
clock gates are tapped takes the next larger tree buffer, and a leaf still
over it on a ``BUFx12f`` is split in two by location. On the released tree
no leaf is over the limit, so the step would change nothing there. In
spares-2 it raised one leaf::

    CLOCK 1 leaf buffer sizes raised, 0 leaves split
    CLOCK leaves slow clock pin slew 58.0 ps at registers, 94.7 ps at macros, 262 trunk and 340 leaf nets

Before and after
----------------

Run spares-2 was first built with ``COMPACT`` pointing at a scratch
folder, then again by ``make compact-route`` in ``build/compact``, where
every stage reran and the DEF came out the same byte for byte. The "before"
column is release 1.3.1's compact derivative, whose layout is that of
compact-1.2: the sign-off figures are from its ``report.json``
(run signoff-compact-1.3.1), the hold cells from ``runs/release_1_2.rst``
and the chains and macro clock slew from its build folder. The "after"
column is spares-2: sign-off figures from
``build/signoff-compact/report.json``, hold cells from
``scripts/cell_classes.py`` on ``build/compact/llb_bridge.def``, macro
clock slew from ``make compact-clock-slew`` and chains from
``build/compact/scan_chains_final.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3.1
     - With spares (spares-2)
   * - setup at SS (TT, FF)
     - +62.1 ps (+129.8, +163.7)
     - +27.4 ps (+110.1, +150.4), on ``isp_ready``
   * - hold at FF, both modes
     - +8.0 ps
     - +5.2 ps
   * - hold cells (at macro inputs)
     - 1,944 (663)
     - 2,559 (1,182)
   * - placed cells, cell area
     - 32,619, 5,408.6 um2
     - 33,074 (336 spares), 5,445.4 um2
   * - routed utilization
     - 73.8%
     - 74.1%
   * - power on the workload at TT (estimate)
     - 92.0 mW
     - 92.1 mW
   * - static IR drop (estimate)
     - 1.16%
     - 1.16%
   * - clock skew, port skew
     - 19.2 ps, 8.9 ps
     - 27.4 ps, 16.5 ps
   * - clock latency at SS
     - 271.7 ps
     - 291.4 ps
   * - register clock slew at TT
     - 40.9 ps
     - 42.1 ps
   * - macro clock pin slew at TT (own check)
     - 53.7 ps
     - 55.8 ps
   * - scan chains
     - 32, longest 394; core chains 245 and 246
     - 32, longest 394; core chains 247 and 248
   * - wire length
     - 244,436 um
     - 245,734 um

The spares take 1.02% of the placed cells of spares-2 and 0.8% of the cell
area. The tree is coarser than the released one (262 trunk and 340 leaf
nets against 340 and 565), and the larger skew took about 600 more hold
cells, 519 of them at macro inputs. Setup at SS now binds on the
``isp_ready`` input of ``u_rx_path.u_isp_out``, whose port budget follows
the tree's mean arrival.

Sign-off and own checks
-----------------------

``signoff run signoff/llb_bridge_compact.toml --out build/signoff-compact``
(log ``build/signoff-compact.log``) passed 28 checks and failed one::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.027352, recorded as 0.062104 (within 0.0182)
    SIGNOFF FAIL llb_bridge_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The setup slack is real and positive, but it moved by more than 2% of the
period from the figure recorded for release 1.3.1, so the compact
derivative is not signed off until ``runs/signoff.csv`` is recorded anew
(``--record``), which was not done here. Every other recorded figure is
within its bound. The clock check that failed in spares-1 passed::

    pass slew/func/TT: 42.082 ps (at most 60), u_tx_path.g_replay[1].u_replay.relay_addr[16]$_SDFF_PP0_/CLK; 0 of 9325 pins over

The own checks passed on spares-2 (``build/compact/checks_spares.log`` and
``build/compact/sims_spares.log``): ``compact-checks`` (32 chains, longest
394, 9,290 flops), ``compact-check-cases`` with every bad input failing,
``compact-final-checks`` (no banned cell, 33,074 placed cells), the macro
clock slew at 55.8 ps and its 40 ps bad limit, the scan shift through
9,290 stages, the ten testbench runs on the routed netlist and the reset
check. The spare check gave, on the placed and the routed DEF::

    SPARE 336 spare cells in 21 clusters, 1.13 % of 29730 placed cells
    SPARE farthest of 29394 function gates: u_tx_path.g_replay[1].u_replay.slot_length[4]$_SDFFE_PP0P_, 16.1 um from spare_15 (reach 18.0 um)
    SPARE 336 spare cells in 21 clusters, 1.02 % of 33074 placed cells
    SPARE farthest of 32738 function gates: hold4863, 16.8 um from spare_15 (reach 18.0 um)

The speed grade's stages 4 and 6 now run ``flow/compact_global_place.tcl``
and ``flow/compact_repair.tcl`` without the setting. They reran after the
change and wrote the same databases, so ``make fast-route`` gave a
``build/fast/llb_bridge.def`` equal byte for byte to release 1.3.1's.

Open and unchecked
------------------

- The sign-off fails ``record`` until the compact rows of
  ``runs/signoff.csv`` are recorded again.
- The tree builder's leaves depend on where room is left in the rows, not
  on anything the spare step sets, so another placement of the spares can
  give another tree. The leaf step bounds the register slew but not the
  skew. With the coarser tree, setup at SS fell by 35 ps and the hold
  cells rose by about 600, and we did not try to win either back.
- The spare picture (``build/compact/spares.png``, ``flow/spare_picture.tcl``)
  was drawn for the build folder only; ``make compact-spare-doc-picture``
  writes the document copy and was not run.
- No metal-only change was made with the spares, so their use is not
  shown here. A spare used in such a change fails the spare check as it
  stands, which checks the base layout.
