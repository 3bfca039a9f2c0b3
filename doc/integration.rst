Penarth-LLB integration notes
=============================

The chip has four camera ports, each with one ``llb_bridge``. These notes
list what the chip around the block must provide and what it can rely on.
Port behaviour is specified in the Penarth-LLB interface specification.

Clocks
------

- ``core_clk`` (1.1 GHz), ``phy_clk`` (291.52 MHz, the M-PHY word clock of
  the port) and ``ring_clk`` (100 MHz) are asynchronous to each other, and
  the block makes no assumption about their phase. The block's timing views
  time them separately, with every crossing bounded inside the block.
- In scan shift all three clocks come from the tester at 100 MHz.
- The macros' clock pins are on the core clock tree, balanced with the
  registers. In the clock-gated database each macro clock pin is driven by
  a clock gate of its own, which opens in cycles in which its port can be
  used.

Resets
------

- The three resets are active low and may assert at any time, in any order,
  without a clock. Each must stay low for the minimum time in the interface
  specification (40 ns for the core and ring resets, 14 ns for the PHY reset
  in functional mode).
- Each reset is released inside the block by a synchronizer of its own
  domain. The chip does not need to release them synchronously.
- A core reset of this block is seen by the partner as a restart: its replay
  buffer is discarded and a packet that it was receiving from us is cut.
  The camera-control fabric should start a new packet after the block's core
  reset, because the first word that moves is taken as a packet start.
- The ISP should treat ``isp_error`` with ``isp_last`` as the end of a
  damaged packet, and a core reset of this block as the end of any open
  packet.

Packet ports
------------

- ``isp_*`` outputs come straight from flops beside their pins, and
  ``isp_ready`` feeds only two register enables, so the ISP may decode
  headers combinationally from our outputs within its 590 ps.
- ``cam_ready`` comes from a flop, and a word moves only in a cycle where
  ``cam_valid`` and ``cam_ready`` are both 1. A two-entry skid inside the
  block takes the word that is already in flight when its own input stage
  stops.

Register ring
-------------

- The node answers the transaction whose hop count reaches 0 at it; the ring
  controller sets the hop count to the node's position on the ring.
- The ring adds one ``ring_clk`` cycle of latency per node.

Scan
----

- ``SCAN_CHAINS`` = 32 chain ports on the west edge. Chains are stitched by
  location in the layout, one clock domain per chain, each of at most 400
  flops. ASAP7's scan flops have only an inverted output, so a chain may
  invert its data; the chain list of the layout gives the polarity of each.
- ``test_mode`` bypasses the reset synchronizers, so every reset comes from
  its pin in test.
- In the clock-gated database ``scan_en`` opens every macro clock gate, and
  the chains are those of the other two databases.

Physical
--------

- Pins: PHY lanes and ``phy_clk`` on the south edge (receive west,
  transmit east), both packet interfaces and ``core_clk`` on the north edge
  (ISP west, camera east), ring and test pins on the west edge.
- Signals use M1 to M7. M8 and M9 carry the block's power mesh, which the
  chip grid joins from above.
- The static IR drop budget is 3% per rail for the block alone. The chip's
  own grid drop adds to it.

Views
-----

``make handoff`` writes the views of the three databases that carry the
link-layer repair of release 1.6: the compact derivative into
``build/compact/views``, the speed grade into ``build/fast/views`` and the
metal revision into ``build/metal/views``. The chip takes one of these sets.
The frozen, kit-update ECO and clock-gated databases keep the frozen RTL,
which has the five link-layer defects that the repair mends (release notes,
release 1.6), and ``make handoff-unrepaired`` writes their views into
``build/flow/views``, ``build/eco/views`` and ``build/gated/views`` for
reference only. The paragraphs below describe those three sets as released,
and the sections that follow the changes of each later database. Each set
holds the GDS, an abstract LEF, timing models of
both modes and parasitics at SS and at FF (each corner from a session of
its own), the top constraints and reset budgets of each corner, the routed
netlist, the block's constraints of both modes and the chains file. The
parasitics and timing models of both ECO databases come from the updated
extraction rules, with 12% more wire capacitance on M2 and M3 and 8% more on
M4 and M5.

The ECO changes nothing at the boundary: ports, pin shapes and their order,
the outline and the clock tree are those of the frozen database, as the
ECO's sign-off compares them (its ``frozen`` check). The abstracts of the
two sets are therefore the same, and the chains file is shared, since the
ECO moves no scan flop. The timing models differ by the ECO's cells and the
updated wire capacitance.

The clock-gating ECO changes nothing at the boundary either. Ports, pin
shapes and their order and the outline are those of the kit-update ECO
layout, as the gated sign-off's ``frozen`` check compares them. The clock
tree changes only at the macro leaves, where two gates take the place of
each macro's last clock buffers, and the scan chains are unchanged, so the
gated set has the same abstract pins and chains file as the other two.

On the workload at TT the gated database draws 91.7 mW against 191.1 mW for
the kit-update ECO database (runs gated-dev2 and signoff-eco-1.0.1), so four
ports draw about 367 mW instead of 764 mW. Its static drop is 1.28%. Both
figures rest on the register file's typical-only Liberty and are estimates.

The latency at the macro clock pins moves by -7.3 to +24.6 ps at SS and by
-7.1 to +10.4 ps at FF against the kit-update ECO database (run gated-dev2).
The change is internal to the block, and the chip takes the port timing
from the gated set's timing models as before.

- The abstract blocks every layer over the whole die, M8 and M9 included.
  Its supply pins are the M9 straps (17 for VDD, 18 for VSS, 1.6 um wide),
  which the chip grid must join from above.
- Each corner has a functional model (``llb_bridge_slow.lib``,
  ``llb_bridge_fast.lib``) and a shift model (``llb_bridge_shift_slow.lib``,
  ``llb_bridge_shift_fast.lib``), because scan enable and test mode open
  arcs that the functional model lacks. Each was written in a session with
  its corner alone.
- The models hold nominal delay arcs and setup and hold checks that already
  carry the block's derates. The chip applies the block's delay derates
  (0.95 early, 1.05 late) to the models and no check derate.
- The models must be timed with propagated clocks. With ideal clocks the
  timer subtracts the latency of the block's earliest and latest register
  over the whole clock, and the minimum clock-to-output of a port can come
  out above its maximum (``isp_valid`` at SS: 129.8 ps against 126.4 ps).
- The block's port budgets count from a register clock pin inside the block,
  which a top cannot name. ``llb_bridge_<mode>_<corner>_top.sdc`` gives them
  at the block's clock pins for that mode and corner, together with the
  block's clocks, uncertainties, load and derates. The chip's own port
  budgets towards the ISP, the fabric and the PHY are taken from these
  files, not from ``llb_bridge_func.sdc``.
- The models leave out the functional bound from each reset pin to its
  release chains. ``llb_bridge_resets_<corner>.sdc``, read after
  ``block_instance`` is set to the block's instance name, bounds the chip's
  path to each reset pin by the core period (909 ps, 800 ps for the speed
  grade) less the block's own path from the pin,
  and sets removal at the pin false. The timer also takes the model's setup
  figure at the pin off that bound, so the budget is conservative by up to
  80 ps at SS. In shift the reset pins are timed inputs of the shift model.
- The models were written without the SDC's port driver, which the chip's
  own drivers replace.

``make handoff`` times a top that holds only each model under its top
constraints, in both modes at SS and FF, and compares every port group's
worst setup and hold slack with the routed block's own. Inputs agree within
0.5 ps. Outputs may read worse at the top by up to the early-to-late spread
at the reference pins (31 ps at SS, 17 ps at FF), because the top cannot
credit the clock path that they share with the launching registers.
The comparison and its figures are recorded in ``runs/timing_models.rst``.
The gated set's timing models pass the same check as those of release
1.0.1 (``make handoff``, target ``gated-model-check``). See
``runs/release_1_1.rst`` for the figures.

Compact database (release 1.2)
------------------------------

``llb_bridge_compact`` is the clock-gated design laid out anew on a smaller
outline with the updated kit, and from release 1.6 on with the link-layer
repair. A chip that takes it uses its views in place of the gated set. At the boundary it behaves as the gated database does:
the ports, the pin sides and the order of the pins along every edge are
those of the released databases, and so are the block's constraints with
their port budgets and the assumptions on clocks, resets, packet ports,
ring and scan given above.

For the chip three things change:

- The die is 173.232 x 88.560 um (15,341 um2) instead of 191.808 x 95.040
  um (18,229 um2), which saves 2,888 um2 for each port.
- The pins move along their edges. Each run of pins keeps its released
  spacing and order and is shifted as a whole, and the west edge keeps its
  released positions. A chip floorplan built around the released abstract
  must be redone around the new one, while the order and pitch of each bus
  stay the same.
- The layout, clock tree and scan chains are new, so the abstract,
  parasitics, timing models, top constraints and chains file of the
  compact set are its own. The top constraints restate the same port
  budgets at the block's clock pins, whose latency is that of the new
  tree.

The table gives each run of pins with the positions of its pin centres, in
um from the die's southwest corner (x on the south and north edges, y on
the west edge). The compact positions come from the floorplan stage of run compact-dev2 and the
released ones from the released floorplan DEF, whose pins the routed
databases keep.

.. list-table::
   :header-rows: 1

   * - Edge
     - Run
     - Pins
     - From
     - To
     - Released from
     - Released to
   * - south
     - ``phy_rx_*``
     - 148
     - 15.852
     - 72.876
     - 28.812
     - 85.836
   * - south
     - ``phy_rst_n``, ``phy_clk``
     - 2
     - 80.652
     - 82.620
     - 89.916
     - 91.884
   * - south
     - ``phy_tx_*``
     - 148
     - 99.084
     - 158.604
     - 99.948
     - 159.468
   * - north
     - ``isp_*``
     - 77
     - 47.052
     - 54.348
     - 46.188
     - 53.484
   * - north
     - ``core_rst_n``, ``core_clk``
     - 2
     - 80.652
     - 82.620
     - 89.916
     - 91.884
   * - north
     - ``cam_*``
     - 76
     - 101.100
     - 114.444
     - 121.836
     - 135.180
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in*``
     - 34
     - 4.236
     - 23.532
     - 4.236
     - 23.532
   * - west
     - ``ring_*``
     - 36
     - 30.012
     - 37.356
     - 30.012
     - 37.356
   * - west
     - ``scan_out*``
     - 32
     - 38.412
     - 41.580
     - 38.412
     - 41.580

No pin is on the east edge. The clock and reset pins keep their distance
from the middle of their edge (5.96 um to the reset pin on the compact die,
5.99 um on the released one).

``make handoff`` writes the compact views into ``build/compact/views``,
the same kinds of view as for the other databases: the GDS, an abstract
LEF, timing models of both modes at SS and FF, parasitics at SS and FF
(each corner from a session of its own), the top constraints and reset
budgets of each corner, the routed netlist, the block's constraints of both
modes and the chains file. Parasitics and timing models come from the
updated extraction rules. The abstract again blocks every layer over the
whole die and takes its supply pins from the M9 straps. ``make handoff``
also times each compact model against the routed block (target
``compact-model-check``), in both modes at SS and FF, with the same
comparison as for the other sets.

Speed grade (release 1.3)
-------------------------

``llb_bridge_fast`` is the compact database closed at a core period of
0.800 ns (1.25 GHz). It drops into the compact slot: the die, every pin
shape and position and the pin layers are those of the compact database,
which ``make fast-pin-position`` holds against the compact routed DEF.
``phy_clk`` and ``ring_clk`` keep their periods, and so do the lane and ring
budgets.

For the chip these things change:

- The core clock is 0.800 ns. The ISP ports keep 65% of the period outside
  (520 ps) and the camera-control fabric ports 45.1% (361 ps), as the
  product's 590 and 410 ps do at 0.909 ns. The block's constraints of both
  modes are in ``constraints/fast``, and every crossing and reset bound is
  0.800 ns.
- Idle filler rows are held back while a transmit lane FIFO has five words
  queued, so at 0.800 ns the lanes carry one idle row per lane row. The
  rules at the ports and on the link are otherwise those of the product,
  as the interface specification's section on the speed grade states.
- The layout, clock tree and scan chains are new, so every view of the
  speed grade's set is its own: GDS, abstract, timing models of both modes
  at SS and FF (each corner from a session of its own), parasitics, top
  constraints, reset budgets, netlist and chains file, in
  ``build/fast/views``. ``make handoff`` also times each model against the
  routed block (target ``fast-model-check``).

Spare cells and the metal revision (release 1.4)
------------------------------------------------

From release 1.4 the compact database holds spare cells, so that a later
change of its function can be made in the metal masks alone. Its boundary
is that of release 1.2: die, ports, pin shapes and positions, constraints
and port budgets are unchanged. The layout, clock tree and scan chains are
new (the spare flops sit on chains of the core clock), so its views are
its own again.

``llb_bridge_metal`` is the first metal-only revision of that database. It
has the same base layers as the compact database, the same cells in the
same places, and differs only in the wiring of the spare cells that it
uses. It drops into the compact slot with the same boundary, and its views
(in ``build/metal/views``) are its own, because a few nets and their
parasitics change.

Software tells the layouts apart by reading ``REVISION`` at ring address
0x0A:

.. list-table::
   :header-rows: 1

   * - Layout
     - Read of 0x0A
   * - ``llb_bridge_metal``
     - 0x0001
   * - every other database (frozen, kit-update ECO, gated, compact, speed
       grade)
     - 0, as an unused address

The read works from the first ``ring_clk`` cycle after a ring reset, like
every register, so boot code can read it before it enables the link. The
``ID`` register reads 0x4C42 on all of them.

From release 1.5 the speed grade holds the same spare clusters. Its
boundary, constraints and port budgets are those of release 1.3, and its
layout, clock tree, scan chains and views are new. Its port registers now
stand within 4.2 ps of the port delays' reference register at every corner
on the ISP side and within 10.4 ps on the fabric side, so the ISP keeps its
share of the period with +24.8 ps to spare at SS.

Link-layer repair (release 1.6)
-------------------------------

From release 1.6 the compact derivative, the speed grade and the metal
revision carry the link-layer repair, and these are the databases that we
hand over. Each was laid out again from its repaired RTL. Die, ports, pin
shapes and positions, constraints and port budgets are those of release
1.5, and the layouts, clock trees, scan chains and views are new. The metal
revision is again the revision patch in the metal layers of the compact
layout, on the same spare cells.

At the ports the repair changes only what the interface specification now
states: events are taken in lane order at the exit from UP, a NAK not sent
at that exit is sent for the next damaged frame, no new header leaves once
the link has left UP, and ``CONTROL`` and ``REPLAY_TIMEOUT`` never take a
value other than the written or reset ones when a core reset and a ring
reset meet. The frozen, kit-update ECO and clock-gated databases keep the
frozen RTL, and a chip should not take them.

NAK departure (release 1.7)
---------------------------

From release 1.7 the same three databases count a NAK as sent only once its
control word has left on the lanes. At the ports, ``NAKS_SENT`` counts NAKs
as their words leave, and a class can NAK the same expected frame a second
time after a PHY reset, or when the link leaves UP before its NAK has been
sent. Die, ports, pin shapes and positions, constraints and port budgets
are unchanged, and the layouts, clock trees, scan chains and views are new.
The metal revision is again the revision patch on the same spare cells.

NAK withdrawal (release 1.8)
----------------------------

From release 1.8 a NAK that is due when its expected frame is stored is
withdrawn unless its control word has already been taken, so no control
word carries a NAK together with the expected sequence after the stored
frame. An INIT word that arrives in UP as our answer is taken gets no
second answer. Die, ports, pin shapes and positions, constraints and port
budgets are unchanged, and the layouts, clock trees, scan chains and views
are new. The metal revision is again the revision patch on the same spare
cells of the new compact layout.
