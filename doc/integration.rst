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
  registers.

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

``make handoff`` writes the views of both databases: the frozen database
into ``build/flow/views`` and the kit-update ECO database into
``build/eco/views``. Each set holds the GDS, an abstract LEF, a timing model
and parasitics at SS and at FF (each corner from a session of its own),
the routed netlist, the constraints of both modes and the chains file. The
ECO's parasitics and timing models come from the updated extraction rules,
with 12% more wire capacitance on M2 and M3 and 8% more on M4 and M5. The
chip takes the ECO set once it has the updated kit, and the frozen set
before.

The ECO changes nothing at the boundary: ports, pin shapes and their order,
the outline and the clock tree are those of the frozen database, as the
ECO's sign-off compares them (its ``frozen`` check). The abstracts of the
two sets are therefore the same, and the chains file is shared, since the
ECO moves no scan flop. The timing models differ by the ECO's cells and the
updated wire capacitance.

- The abstract blocks every layer over the whole die, M8 and M9 included.
  Its supply pins are the M9 straps (17 for VDD, 18 for VSS, 1.6 um wide),
  which the chip grid must join from above.
- The timing models assume propagated clocks and carry nominal delays, so
  the chip applies its own derates. With ideal clocks the model's minimum
  clock-to-output exceeds its maximum.
- The models leave out the block's exceptions at the reset pins. The chip
  constrains the three resets as asynchronous inputs of the block.
- The models were written without the SDC's port driver, which the chip's
  own drivers replace.
