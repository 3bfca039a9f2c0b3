Penarth-LLB design plan
=======================

Penarth-LLB is the link-layer bridge of one camera port. It terminates a
four-lane, full-duplex M-PHY link at HS-G4 rate B and carries CSI-2 packets
over it with a frame-based data link layer. Receive frames are checked,
stored and delivered to the ISP. Packets from the camera-control fabric are
cut into frames, kept for replay and sent on the transmit lanes. The block is
one flat level, ``llb_bridge``, in ASAP7 at 1.1 GHz, with about 26,000
synthesized cells and 18 ``fakeregfile_128x64`` macros. The ports, formats and
link rules are in the Penarth-LLB interface specification; this note gives
the structure, clocking, floorplan and the budgets behind them.

We keep the block flat. The longest control path, from an acknowledgement
on the receive side to the replay read on the transmit side, would cross any
partition boundary, and at this size a flat run places and routes in
minutes.

Rates
-----

- Each lane carries 32 bits per PHY word clock of 291.52 MHz, so the four
  lanes carry 4 x 32 x 291.52 = 37,315 Mbit/s in each direction.
- The core handles one 64-bit word per cycle in each direction at 1.1 GHz,
  which is 70,400 Mbit/s. A row (two words) arrives every 3.43 ns, or every
  3.77 core cycles, so the core datapath is busy 53% of the time.
- A full data frame is 36 words (18 rows) for 272 payload bytes, which is
  94.4% of the lane rate. A control word costs one row and is sent at most
  once in 32 rows while data flows; a marker row costs one row in 1,024. The
  payload rate of a long burst is then 37,315 x 34/36 x 18/18.56 x 1023/1024
  = 34,150 Mbit/s, which leaves 3.5% over the goal of 33,000 Mbit/s (88% of
  the lane rate).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port and edge
     - Functional
     - Shift
     - Setup / hold uncertainty
   * - core
     - ``core_clk``, north
     - 0.909 ns
     - 10 ns
     - 30 / 10 ps
   * - PHY word
     - ``phy_clk``, south
     - 3.430 ns
     - 10 ns
     - 100 / 10 ps
   * - ring
     - ``ring_clk``, west
     - 10 ns
     - 10 ns
     - 300 / 10 ps

- The three clocks are asynchronous in every mode. Every crossing has a
  ``set_max_delay -ignore_clock_latency`` bound and a hold false path, never
  a clock group.
- Each domain's reset asserts asynchronously and is released through a
  three-stage synchronizer followed by two plain flops in the receiving
  domain. All logic uses the output of the second plain flop as a
  synchronous reset, including clock-gate enables and resets passed in from
  other domains. An asynchronous edge of the pin therefore reaches no data
  input or clock-gate enable, and a reset that falls just before a clock edge
  cannot split one register bank, or open a clock gate for a short pulse.
  ASAP7's scan flops have no reset pin, which is the other reason for
  synchronous resets.
- In test mode the synchronizer is bypassed by the reset pin, so the tester
  controls every reset directly.
- The modes are ``func`` and ``shift``. In ``shift`` all three clocks run at
  100 MHz from the tester, and ``scan_en`` and ``test_mode`` are 1.
- Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5%
  OCV on cells and nets and 10% on the macros, whose view is typical-only.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``llb_rx_lane`` x4
     - PHY
     - port register of a receive lane
   * - ``llb_deskew_fifo`` x4
     - PHY to core
     - ``DESKEW_DEPTH`` words of 36 bits, Gray pointers
   * - ``llb_deskew``
     - core
     - lock on isolated markers, pops the four lanes together, loss of lock
   * - ``llb_rx_path``
     - core
     - receive side: ``llb_rx_gearbox``, ``llb_rx_frame``, two ``llb_rx_buffer`` and ``llb_isp_out``
   * - ``llb_tx_path``
     - core
     - transmit side: ``llb_cam_in``, ``llb_tx_frame``, two ``llb_replay``, ``llb_link_ctrl`` and ``llb_tx_mux``
   * - ``llb_tx_gearbox``
     - core
     - lane striping of a row, filler for an empty half row
   * - ``llb_tx_lane_fifo`` x4
     - core to PHY
     - 8 words of 36 bits, Gray pointers
   * - ``llb_tx_lane_out``
     - PHY
     - pops the four lanes together, filler rows when empty, port registers
   * - ``llb_regs``, ``llb_ring_node``
     - ring, core
     - register ring, configuration and status, handshake crossings
   * - ``llb_crc16_64``
     - core
     - parallel CRC-16 over up to eight bytes

SRAMs, clock gates and synchronizers sit behind ``llb_sram_128x64``,
``llb_clock_gate``, ``llb_sync`` and ``llb_reset_sync``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Store
     - Macros
     - Words
     - Organisation
   * - replay, per class
     - 5
     - 640
     - 16 slots of 40 words, 36 used; word w of slot s in bank w mod 5, row 8s + w div 5
   * - receive buffer, per class
     - 4
     - 512
     - circular, a descriptor word then the payload of each frame; bank = address bits [8:7]

A receive descriptor word holds the byte count in bits [8:0], start of
packet in [9], end of packet in [10] and the abort flag in [11]; other bits
are 0.

Two consecutive words of a slot always lie in different banks, so the replay
reads a whole row per cycle. The macro's read data appears 218 ps after the
clock at the typical corner, about 240 ps with the 10% derate, and is
registered before any logic uses it.

Sizing
------

- Receive buffer: one credit is one word, 512 per class. A frame costs its
  payload plus a descriptor, so 512 words hold 14 full frames or 256 one-word
  frames. Frame descriptors live in the SRAM, not in flops.
- Replay window: 16 frames of 18 rows each are 288 rows or 988 ns of
  transmission, against an acknowledgement round trip of at most 32 rows of
  control-word spacing plus about 50 rows of pipeline and partner latency, so
  the window never closes in a long burst.
- Deskew: ``DESKEW_DEPTH`` words per lane, even, 8 to 24. The lock search
  holds the leading lanes at their marker while the lagging lane catches
  up, so the leading lane's FIFO must hold the skew plus the synchronizer
  and read latency. The tolerated skew is ``DESKEW_DEPTH`` - 4 words. The
  first synthesis gave 21,580, 23,304 and 25,790 cells at depths 8, 16 and
  24, about 280 cells a word, so no allowed depth reaches the statement of
  work's estimate of 50,000 placed cells. We build at 24, the nearest, which
  tolerates 20 words.
- Markers are 64 rows apart in training, more than twice the largest
  tolerated skew at depth 24 (20 words), so a lane can never pair with the
  wrong marker.
- Scan: ``SCAN_CHAINS`` = 32 chain ports. Chains never cross a domain and
  hold at most 400 flops each: ports 0 to 20 carry the core domain, 21 to 30
  the PHY domain and 31 the ring domain, which holds 394 PHY flops a chain at
  depth 24.

Planned size
~~~~~~~~~~~~

The statement of work estimated about 50,000 placed cells. The specified
function does not reach that at any allowed deskew depth, and no logic is
added to reach it. The planned size is about 26,000 synthesized
cells, and the locked cell ceiling of 52,000 is twice that. The table below
is synthesis with the hierarchy kept (``make units``, run units-1, written
by ``scripts/unit_table.py``); cells and area are standard cells, and each
unit's macros are counted apart. It sums to 25,604 cells against 25,591 in
the flat netlist that the layout starts from, with the same 9,283 flops.
The four deskew FIFOs alone hold 7,529 cells, 29% of the design.

.. list-table::
   :header-rows: 1

   * - Instance
     - Unit
     - Cells
     - Flops
     - Area (um2)
     - Macros
   * - top level
     - ``llb_bridge``
     - 541
     - 35
     - 40.4
     - 0
   * - ``g_rx_lane[0].u_rx_lane``
     - ``llb_rx_lane``
     - 74
     - 37
     - 14.0
     - 0
   * - ``g_rx_lane[1].u_rx_lane``
     - ``llb_rx_lane``
     - 74
     - 37
     - 14.0
     - 0
   * - ``g_rx_lane[2].u_rx_lane``
     - ``llb_rx_lane``
     - 74
     - 37
     - 14.0
     - 0
   * - ``g_rx_lane[3].u_rx_lane``
     - ``llb_rx_lane``
     - 74
     - 37
     - 14.0
     - 0
   * - ``g_rx_lane[0].u_deskew_fifo``
     - ``llb_deskew_fifo``
     - 1,918
     - 969
     - 365.7
     - 0
   * - ``g_rx_lane[1].u_deskew_fifo``
     - ``llb_deskew_fifo``
     - 1,865
     - 969
     - 365.2
     - 0
   * - ``g_rx_lane[2].u_deskew_fifo``
     - ``llb_deskew_fifo``
     - 1,872
     - 969
     - 365.7
     - 0
   * - ``g_rx_lane[3].u_deskew_fifo``
     - ``llb_deskew_fifo``
     - 1,874
     - 969
     - 365.7
     - 0
   * - ``u_deskew``
     - ``llb_deskew``
     - 395
     - 171
     - 68.3
     - 0
   * - ``u_rx_path``
     - ``llb_rx_path``
     - 297
     - 0
     - 22.4
     - 0
   * - ``u_rx_path.u_gearbox``
     - ``llb_rx_gearbox``
     - 1,428
     - 385
     - 209.4
     - 0
   * - ``u_rx_path.u_frame``
     - ``llb_rx_frame``
     - 1,629
     - 320
     - 222.6
     - 0
   * - ``u_rx_path.g_buffer[0].u_buffer``
     - ``llb_rx_buffer``
     - 618
     - 209
     - 93.7
     - 4
   * - ``u_rx_path.g_buffer[1].u_buffer``
     - ``llb_rx_buffer``
     - 618
     - 209
     - 93.7
     - 4
   * - ``u_rx_path.u_isp_out``
     - ``llb_isp_out``
     - 1,133
     - 505
     - 196.2
     - 0
   * - ``u_tx_path``
     - ``llb_tx_path``
     - 440
     - 0
     - 30.7
     - 0
   * - ``u_tx_path.u_cam_in``
     - ``llb_cam_in``
     - 548
     - 226
     - 93.9
     - 0
   * - ``u_tx_path.u_tx_frame``
     - ``llb_tx_frame``
     - 1,105
     - 131
     - 136.0
     - 0
   * - ``u_tx_path.u_link_ctrl``
     - ``llb_link_ctrl``
     - 847
     - 205
     - 116.7
     - 0
   * - ``u_tx_path.g_replay[0].u_replay``
     - ``llb_replay``
     - 748
     - 192
     - 99.8
     - 5
   * - ``u_tx_path.g_replay[1].u_replay``
     - ``llb_replay``
     - 778
     - 192
     - 101.1
     - 5
   * - ``u_tx_path.u_tx_mux``
     - ``llb_tx_mux``
     - 2,547
     - 629
     - 351.3
     - 0
   * - ``u_tx_gearbox``
     - ``llb_tx_gearbox``
     - 1
     - 1
     - 0.3
     - 0
   * - ``g_tx_lane[0].u_tx_lane_fifo``
     - ``llb_tx_lane_fifo``
     - 437
     - 321
     - 103.4
     - 0
   * - ``g_tx_lane[1].u_tx_lane_fifo``
     - ``llb_tx_lane_fifo``
     - 437
     - 321
     - 103.3
     - 0
   * - ``g_tx_lane[2].u_tx_lane_fifo``
     - ``llb_tx_lane_fifo``
     - 436
     - 321
     - 103.3
     - 0
   * - ``g_tx_lane[3].u_tx_lane_fifo``
     - ``llb_tx_lane_fifo``
     - 436
     - 321
     - 103.3
     - 0
   * - ``u_tx_lane_out``
     - ``llb_tx_lane_out``
     - 939
     - 148
     - 112.8
     - 0
   * - ``u_regs``
     - ``llb_regs``
     - 1,243
     - 389
     - 172.7
     - 0
   * - ``u_regs.u_ring_node``
     - ``llb_ring_node``
     - 178
     - 28
     - 20.5
     - 0
   * - total
     - 
     - 25,604
     - 9,283
     - 4,114.1
     - 18

The routed layout adds cells that synthesis does not make. In the frozen
layout (run flow-hold, counted by ``scripts/cell_classes.py``):

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Area (um2)
   * - logic (synthesized cells, scan flops among them)
     - 25,282
     - 4,819.1
   * - clock tree (buffers, root and macro clock buffers)
     - 779
     - 148.5
   * - port buffers
     - 573
     - 61.0
   * - hold cells
     - 2,656
     - 171.6
   * - other repair buffers (setup, slew, load)
     - 1,212
     - 109.3
   * - scan-enable tree
     - 428
     - 49.9
   * - tie cells
     - 1,170
     - 51.2
   * - placed cells in all
     - 32,100
     - 5,410.7
   * - taps (not counted as placed cells)
     - 1,599
     - 46.6

Timing budgets
--------------

- Acknowledgement to replay: at most 11 core cycles from the row holding the
  control word leaving the deskew FIFOs to the replayed header entering the
  transmit lane FIFOs. Each stage is registered:

  .. list-table::
     :header-rows: 1

     * - Cycle
       - Stage
     * - 1
       - deskew FIFO read, aligned row registered
     * - 2
       - control word found in either half, CRC checked by one checker per half, fields registered
     * - 3
       - acknowledgement and NAK compared against the class's window
     * - 4
       - replay request accepted, row address registered
     * - 5
       - address relayed to the replay macro group
     * - 6
       - macro read of two banks
     * - 7
       - read words registered after the ten-macro one-hot mux
     * - 8
       - framing
     * - 9
       - row written into the four lane FIFOs
     * - 10, 11
       - spare

- ISP interface: the ISP decodes headers from our ports, so the outside uses
  590 ps of the 909 ps period and 319 ps is ours, from the clock pin through
  the output flop and the wire to the pin, or from the pin to the first
  flop. Every ``isp_*`` output comes straight from a flop beside its pin, and
  ``isp_ready`` drives only the enables of the output and skid registers.
  Reads of the receive buffer are issued from the registered occupancy of a
  four-entry prefetch FIFO.
- Camera interface: 410 ps outside, 499 ps ours. ``cam_ready`` comes from a
  flop, and a two-entry skid takes the word that arrives after it falls.
- PHY lanes: 1.37 ns of the 3.43 ns period outside, so lane inputs and
  outputs are registered at the pins.
- Crossings: the Gray pointer bits of the lane FIFOs are bounded to 0.909 ns
  in both directions. A core-side pointer steps at most once in two core
  cycles (1.818 ns), and a PHY-side one once per PHY cycle, so no sample can
  mix two steps.
- Placement: the placed design at SS, with scan flops, clock gates, OCV and
  uncertainty, must be within 5% of the core period (-45 ps) before routing
  starts.
- Vt: flops and clock-tree cells are LVT. SLVT goes only to critical logic,
  at most 28% of cells, with 20% as our aim.

Floorplan
---------

The outline is a 2:1 rectangle at 54% starting utilization, macros counted,
sized from the first synthesis and fixed at RTL freeze. Receive data flows
south to north in the west half and transmit data north to south in the
east half. Link control sits in the middle, where the two halves meet.

.. code-block:: text

    north   core_clk  isp_*  (west half)                 cam_*  (east half)
      +------------------------------------------------------------------------+
      | RXB0 x4   isp_out   RXB1 x4       |  cam_in   tx_frame                 |
      |   rx_buffer control               |  RPL0 x5  read mux  RPL1 x5        |
    W | rx_frame   crc          link_ctrl |  replay control                    |
      | deskew  rx_gearbox   ring, regs   |  tx_mux   tx_gearbox               |
      | rx lane FIFOs                     |  tx lane FIFOs                     |
      +------------------------------------------------------------------------+
    south   phy_clk  phy_rx_*  (west half)               phy_tx_*  (east half)
    west: ring_*, ring_clk, ring_rst_n, scan_*, test_mode

- Macro pins, all on one 33.6 um edge on M4, face the logic that they serve.
  Macros stand in back-to-back pairs with a pin channel between pairs, flush
  with the core edge or with rows long enough for taps (30 um).
- Every replay macro pin lies within about 60 um of the read mux and address
  registers, because the replay address and read data are the long wires of
  the acknowledgement-to-replay path.
- Port pins are spread over the span of the logic that they feed.

RTL freeze
~~~~~~~~~~

The RTL is frozen at ``DESKEW_DEPTH`` = 24, and the outline with it:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 191.808 x 95.040 um (18,229 um2), aspect 2.02
   * - core
     - 187.488 x 90.720 um (17,009 um2), 2.16 um inside the die
   * - starting utilization
     - 53.91%: 4,114 um2 of cells and 5,056 um2 of macros in the frozen netlist

The outline is what 54% gave the frozen netlist, rounded to the row and
track grid (``CORE_SIZE`` and ``DIE_SIZE`` in the flow settings), and it no
longer follows the netlist. A later RTL change needs a reason from a report,
a review or a failing test, and is listed here with that reason.

The frozen database is the routed layout that ``make`` builds from commit
2fed2bd and from the later commits, which leave its flow unchanged (run
flow-rec): 32,100 placed cells, 61.8% utilization with the
macros, setup +39.2 ps at SS and hold +7.4 ps at FF at sign-off, 190.8 mW
on the workload and 2.42% static drop (run signoff-frozen-rec). Its
chains are ordered by clock leaf after the tree, which left 2,656 hold
cells. The kit-update ECO starts from it and leaves it as it is. Nothing
is open on it.

Power
-----

M1 and M2 rails, M5, M6 and M7 straps down to the rows and over the macros
(whose supply pins are M4 stripes), and an M8 and M9 mesh as the feed.
Signals route on M1 to M7. The static drop is at most 3% on each rail at the
workload's power with 4 mW added for each macro.

Kit update
----------

A later kit update raises M2 and M3 capacitance by 12% and M4 and M5 by 8%,
and bans the weakest AOI and OAI variants and every SLVT sequential cell.
Flops are LVT from the start, so the ban on SLVT sequentials touches none of
them. The long routes (replay address and data, lane buses) are steered to
M6 and M7 where timing allows, and the frozen design keeps setup margin on
them.

The update is applied by script from the installed kit
(``scripts/kit_update.py``), and the extraction rules and layer values are
scaled copies of the kit's. The banned cells follow two rules:

- Weakest AOI and OAI drive: every cell whose Liberty function is the
  negation of a read-once AND-OR formula of its inputs, grouped by function
  and threshold flavour, loses the variant of least drive, also where the
  group has one cell. This takes the compounds ``A2O1A1Ixp33``,
  ``A2O1A1O1Ixp25`` and ``O2A1O1Ixp33`` too. 31 functions in each of R, L
  and SL: 93 cells.
- SLVT sequential: every cell of the SLVT sequential Liberty and the SLVT
  multi-bit flops: 42 cells.

That is 135 cells, with 7,575 instances in the frozen netlist, all of the
first rule. The banned-instance check reads the same list. The ECO resizes each banned instance to the next
drive of its function, or replaces it by allowed cells of the same logic,
legalizes only the changed cells, routes their nets again and repairs
timing on the updated extraction, with the pins, outline and clock tree
kept. A timing preview of the frozen layout with the updated rules
found no path that the ECO could not close, so the frozen flow was not
changed for the update.

Clock-gating power ECO (release 1.1)
------------------------------------

The register file's Liberty charges 1.345 pJ on every rising and every
falling edge of ``wclk`` and ``rclk``, whether or not the port is used, and
sets no condition on the enables. The 36 clock pins of the 18 macros
therefore draw 36 x 2 x 1.345 pJ x 1.1 GHz = 106.5 mW of the 191.1 mW that
the kit-update ECO database draws on the workload at TT (run
signoff-eco-1.0.1). Release 1.1 puts a clock gate on each macro clock pin,
so that a pin toggles only in cycles in which its port can be used. The
gated database is built on the kit-update ECO database and signed off as
``llb_bridge_gated``. Every power figure here rests on the register file's
typical-only Liberty and is an estimate.

Power budget
~~~~~~~~~~~~

A macro clock pin that runs in every cycle costs 2 x 1.345 pJ x 1.1 GHz =
2.96 mW. On the workload each direction moves about 0.5 words per core
cycle, so each access stream clocks about one pin in two cycles. The
receive-buffer read is gated by bank (below), so one read pin of each class
runs in every cycle, busy or not. The sign-off adds 4 mW for each macro,
which no change of ours moves. The rest of the 191.1 mW, 12.6 mW, is the
logic (about 10 mW) and the macros' other pins and leakage.

.. list-table::
   :header-rows: 1

   * - Part
     - Basis
     - mW
   * - replay write
     - 0.5 pin per cycle
     - 1.5
   * - replay read
     - 0.5 pin per cycle
     - 1.5
   * - receive-buffer write
     - 0.5 pin per cycle
     - 1.5
   * - receive-buffer read
     - one pin per class in every cycle
     - 5.9
   * - 36 gates
     - 
     - under 0.1
   * - macros, fixed by the sign-off
     - 18 x 4 mW
     - 72.0
   * - logic, other macro pins, leakage
     - 191.1 - 106.5 - 72.0
     - 12.6
   * - total
     - 
     - about 95

The release target is at most 105 mW on the workload at TT, which leaves
about 10 mW for a busier workload or a worse estimate.

Clock enables
~~~~~~~~~~~~~

The RTL change is ``eco/clock_gating.patch``, which make applies to a copy
of ``rtl/`` under ``build/gated/rtl``. The frozen RTL is not touched.
``llb_sram_128x64`` takes ``scan_en``, ``wr_clock_en`` and ``rd_clock_en``
and puts an ``llb_clock_gate`` on each macro clock pin (``u_wr_gate``,
``u_rd_gate``). A clock enable must be settled well before the clock edge
that it passes, so each one is a flop output or a short decode of flops.

.. list-table::
   :header-rows: 1

   * - Caller
     - Port
     - Clock enable
   * - ``llb_replay``
     - write
     - ``wr_en[bank]``, the registered bank write enable of ``llb_tx_frame``
   * - ``llb_replay``
     - read
     - ``relay_en[bank]``, registered
   * - ``llb_rx_buffer``
     - write
     - ``bank_wr_en[b]``, registered
   * - ``llb_rx_buffer``
     - read
     - ``read_pointer[8:7] == b``, the read pointer's bank

Three clock enables are the access enables themselves. The receive-buffer
read is ``rd_req`` and the bank decode, and ``rd_req`` comes too late in the
cycle for a gate, so the read clock of a bank runs while the read pointer is
in it. That is the 5.9 mW above. In reset the read pointer is 0, so bank 0's
read clock of each class runs. The macro holds no reset state, so its gate
enables need no reset term.

An open gate with its access enable at 0 changes nothing in the macro (no
write, read data held). The patched design therefore equals the frozen one
at every port as long as each access enable implies its clock enable. We
call this containment. ``make proofs`` proves it at each caller from any
state, and proves the gated wrapper equal to the frozen wrapper under it,
each proof with variants that must fail. Every bench run of the patched
copy asserts it in the wrapper, and the project's runs on netlists bind a
check of it into the macro. The equivalence checker cannot take the
condition when it compares the gated wrapper with the frozen one, so these
proofs stand in for it there.

Gates in the layout
~~~~~~~~~~~~~~~~~~~

The layout ECO runs three stages on the kit-update ECO database, with its
updated extraction rules and its banned cells on the don't-use list. There
every macro clock pin has a last-stage ``BUFx12f`` of its own, 36 in all. At
the nine near macros they are ``macro_clock_N`` and its clone beside the
pins. At the nine far macros they are two leaf buffers at the channel end,
19 to 36 um from the pins, below a dedicated ``macro_clock_N``. The pair and
edge channels keep no rows, so no gate can stand nearer to those pins.

Each of the 36 buffers is replaced by one ``ICGx5_ASAP7_75t_L`` at its site
(``macro_gate_<macro>_write`` and ``_read``), and legalization leaves each
gate within 1.46 um of the buffer's site. A gate's enable is the net on the
macro's ``wen_in`` or ``ren_in`` pin. For the receive-buffer read ports it is
a new bank decode beside the read pointer flops, two ``INVx1`` and four
``AND2x2`` per class. Its test enable is the scan-enable net of the nearest
scan flop.

The gate drive follows from a timing preview (``make gate-preview``,
estimates with the lumped wire of each replaced net). The wrapper's
``ICGx1`` would give about 190 ps of slew on a 25 fF pin against the 60 ps
clock-slew limit at TT. ``ICGx4`` gave 62 to 92 ps of slew at SS, up to
about 65 ps at TT on the far macros, and 3 to 4 ps more latency at SS than
``ICGx5``. ``ICGx5`` stays at or under 58.2 ps at TT, the worst being
receive buffer 0 bank 0 with 7.4 fF of wire. All 36 gates are ``ICGx5``.

Even ``ICGx5`` is slower than the buffer on the same net, by 15 to 18 ps at
SS, 8 to 11 ps at TT and 2 to 7 ps at FF (preview). Each gate therefore taps
the input net of the stage ahead, which advances it by one stage. The stage
ahead is removed where it drove only macro clock buffers, which removes
seven ``macro_clock_N`` buffers (receive buffer 0 banks 0 to 2, receive
buffer 1 banks 1 and 2, replay 0 banks 1 and 2). Banks 3 and 4 of both
replay classes keep the replaced buffer's own input net. Their advance point
is the net of a ``BUFx6f`` leaf (``clkbuf_leaf_18``), which the extra gates
load enough that the preview put their latency up by 20 to 30 ps at SS,
against 17 ps without advancing. No hold buffer is placed at a macro input.

The preview also measured the margins that the latency change must fit,
and the layout's change is taken from the gate report
(``build/gated/gate_report.txt``) of run gated-dev2.

.. list-table::
   :header-rows: 1

   * - Margin (preview)
     - Measured
     - Latency change that uses it (layout)
   * - hold at the macro inputs, FF
     - 28.1 to 43.6 ps
     - later macro clock, at most +10.4 ps
   * - setup into the macro inputs, SS
     - at least 41 ps (receive buffer 0 bank 0)
     - earlier macro clock, at most -7.3 ps
   * - macro read data setup, SS
     - at least 374 ps
     - later macro clock, at most +24.6 ps
   * - gate enable setup, SS
     - at least 300 ps
     - --
   * - gate enable hold, FF
     - at least 54 ps
     - --

At SS the far macros that were advanced moved by +11 to +15 ps, the near
ones by -7 to +6 ps and the four that kept their net by +20 to +25 ps, more
than the preview's 17 ps. At FF the change is -7.1 to +10.4 ps. The gated
nets hold 25.3 to 31.3 fF (0.29 to 6.32 fF of wire), with each gate 2.4 to
36.0 um from its pin, and the slew at the macro pins is 52.0 to 74.5 ps at
SS.

Scan
~~~~

In shift mode ``scan_en`` opens every gate, so every macro is clocked as
before. The chains are those of the frozen layout, unchanged.

Result
~~~~~~

The gated database draws 91.7 mW on the workload at TT, 3.3 mW under the
estimate and 13.3 mW under the target. The macros' own power falls from 108.8
to 10.2 mW, of which the clock pins' share falls from 106.4 to 7.8 mW, and
the 36 gates draw 0.06 mW. Run signoff-eco-1.0.1 is the kit-update ECO
database and run gated-dev2 the gated one, with the updated extraction
rules.

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update ECO
     - Gated
   * - power on the workload, TT (estimate)
     - 191.09 mW
     - 91.73 mW
   * - macros, with the sign-off's 72 mW
     - 180.77 mW
     - 82.18 mW
   * - clock network
     - 3.35 mW
     - 2.59 mW
   * - sequential
     - 5.34 mW
     - 5.34 mW
   * - combinational
     - 1.63 mW
     - 1.63 mW
   * - setup at SS, func
     - +29.2 ps
     - +31.6 ps
   * - hold at FF
     - +7.5 ps
     - +7.5 ps
   * - clock skew
     - 13.7 ps
     - 16.7 ps
   * - clock slew at the registers, TT
     - 42.5 ps
     - 42.5 ps
   * - static IR drop (estimate)
     - 2.42%
     - 1.28%
   * - placed cells
     - 34,348
     - 34,360

Against the kit-update ECO layout the ECO added 55 cells (36 gates, 12
decode cells and 7 hold buffers) and removed 43 (36 buffers and 7 stages
ahead), resized none, moved 150 and rerouted 741 nets, with no router
violation. The hold buffers feed a reset synchronizer, two rebuffers and a
flop, none of them a macro input. No banned cell is placed, and SLVT is
2.9% of cells. Every check of run gated-dev2 passed except ``record``,
whose row the clean release run writes.

The sign-off's clock-slew limit is checked at the register clock pins
only, so ``make gated-clock-slew`` reads the slew at every macro clock pin
and gate clock input at TT in both modes and fails above 60 ps. The worst
is 55.3 ps, at the read pin of replay 0 bank 4.

Compact derivative (release 1.2)
--------------------------------

The chip places four bridges, so the block's area counts four times.
Release 1.2 adds ``llb_bridge_compact``, the clock-gated product (the
frozen RTL with ``eco/clock_gating.patch``, as the chip takes it since
release 1.1) laid out anew on a smaller outline. The kit update has
arrived, so the derivative is built on the updated kit from synthesis on.
Nothing changes at the ports, in the RTL or in the testbench, and the three
released databases are rebuilt as they were.

The derivative runs the released stages with the settings in
``flow/compact_config.mk``, and has a floorplan stage and a clock tree stage
of its own. Power grid, scan, constraints and repair are those of the
released flow.

Outline
~~~~~~~

The core was sized from the derivative's first netlist at 65% starting
utilization, macros counted. In run compact-dev2 the netlist holds 4,195.7
um2 of cells and the macros 5,056.1 um2, so the core needs 14,234 um2. We
took the height of a 2:1 die with the released 2.16 um margin, rounded the
core height to whole steps of 2.16 um and rounded the width down to whole
steps of 0.432 um, so that the utilization cannot fall below 65%. That
gives a core of 168.912 x 84.240 um. The chip places four bridges in slots
of this die, so from release 1.8 the floorplan stage takes the die as
fixed, and a later netlist must fill the same core to 65% or more (65.17%
with the third repair patch).

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen outline
     - Compact outline (run compact-dev2)
   * - starting utilization, macros counted
     - 53.91%
     - 65.02%
   * - cells and macros
     - 4,114 and 5,056 um2
     - 4,196 and 5,056 um2
   * - core
     - 187.488 x 90.720 um
     - 168.912 x 84.240 um
   * - die
     - 191.808 x 95.040 um
     - 173.232 x 88.560 um
   * - aspect of the die
     - 2.02
     - 1.96
   * - die area
     - 18,229 um2
     - 15,341 um2

The compact die is 2,888 um2 (15.8%) smaller, 11,552 um2 over the four
ports, and is under its locked limit of 15,400 um2. ``make compact-checks``
holds the floorplan to at least 65% and an aspect of 1.8 to 2.2, and the
final checks hold the routed layout to this die.

Floorplan
~~~~~~~~~

The data flow is that of the frozen floorplan, with receive data moving
south to north in the west half and transmit data north to south in the
east half.

- The replay block stands in the northeast corner, class 0 above class 1,
  and keeps the 10.8 um read-mux channel between its tiers. With the 1.08 um
  row halo it is 79.1 um tall, so its lower tier stands 6.24 um above the
  core's south edge and leaves 259.4 um2 of rows under it. No replay pin is
  more than 33.5 um from the read-mux region.
- The transmit gearbox and lane FIFOs need about 975 um2 of rows after
  growth, far more than fits under the replay block. They therefore sit west
  of it over the south edge, beside the west end of the ``phy_tx_*`` pins.
  The floorplan sets no region for them and the placer puts them there. In
  the placed layout of run compact-dev2, 1,020 of the 1,316 lane FIFO flops
  lie west of the block and 296 under it, most of them lane 3's.
- The eight receive banks stand in one row along the north edge of the west
  half, two pairs per class with the 12.96 um ISP channel between the
  classes, from 6.5 to 95.1 um. That leaves 25.4 um between the row and the
  replay block for the ``cam_*`` pins, the camera input and the transmit
  framing. We chose the row over two tiers of four at global placement, as
  the run record *Compact floorplan: receive banks in one row or two tiers*
  (``runs/compact_floorplan.rst``) explains.
- The pair and edge channels keep no rows, so a macro clock gate can stand
  up to 33.1 um from its pin.

Rows and placed cells of run compact-dev2, split at the middle of the die
(86.6 um):

.. list-table::
   :header-rows: 1

   * - Region
     - Rows (um2)
     - Placed cells (um2)
     - Density
   * - whole core
     - 7,484.0
     - 5,091.7
     - 68.0%
   * - west half
     - 4,472.0
     - 3,041.7
     - 68.0%
   * - east half
     - 3,012.0
     - 2,050.0
     - 68.1%
   * - under the replay block
     - 259.4
     - 172.9
     - 66.6%

East of the middle the core holds 7,115 um2. The ten replay banks take
2,809 um2 and the easternmost receive bank 281 um2, and the pair channels,
the mux channel and the halos take the rest, which leaves 3,012 um2 of
rows. The placed cells fill them at the placer's target density of 0.68.
The released flow places at 0.62 on a core that started at 54%. On this
outline the placed cells cover 68% of the rows, and the target follows
them.

Pins
~~~~

The pin sides are those of the released databases, and so is the order
along every edge, so that the chip's buses keep their order. The floorplan
stage reads the released floorplan DEF and places each pin from it:

- A run of pins of one interface keeps its released spacing and is shifted
  by whole steps of 0.048 um, the M4 and M5 pin step, so that its middle
  lands at the middle of its place on the new outline. ``phy_rx_*`` is
  centred on the west half of the core and ``phy_tx_*`` on the east half,
  ``isp_*`` over the ISP channel and ``cam_*`` between the east end of the
  receive row and the replay block.
- The clock and reset pins keep their released distance from the middle of
  their edge.
- The west edge keeps the released positions (4.2 to 41.6 um), which lie
  within the smaller core.

The stage prints each run as a ``FLOORPLAN pins`` line and stops if a run
would reach the one before it or leave the core's span. ``make
compact-checks`` compares the order along every edge with the released
floorplan DEF (``scripts/pin_order.py``), the final checks compare the
routed layout with the released routed DEF, and ``make
compact-check-cases`` holds a case with one swapped pair, which must fail.
The new span of each run is listed in the integration notes.

Synthesis and kit
~~~~~~~~~~~~~~~~~

The patched copy goes through the frozen design's synthesis script with
the kit update's 135 banned cells don't-use from the start. Run
compact-dev2 gave 26,887 cells, 9,283 of them registers, with none of the
banned cells. Every layout stage keeps the banned cells on its don't-use
list and takes its layer values and extraction from the updated rules, and
so does every corner of the sign-off.

Macro clock gates
~~~~~~~~~~~~~~~~~

The synthesized netlist holds one ``llb_clock_gate`` for each of the 36
macro clock pins. Read data and hold at the macro inputs both favour an
early macro clock, because the macro needs 50 ps of hold (55 ps with the
derate of its typical-only view) and its read data has over 350 ps of
slack. The early side is bounded by setup into the macro inputs at SS.
Balancing the gates with the register leaves would put each pin one gate
delay late (15 to 18 ps at SS, 2 to 7 ps at FF) and bring back the 1,241
hold cells at macro inputs of the frozen database. Each macro clock pin
therefore gets a latency window instead of a balance target. Its early
edge keeps 20 ps of setup into the macro inputs at SS, and its late edge is
unpadded hold at those inputs at FF.

The clock tree stage (``flow/compact_cts.tcl``) reaches the window by
choosing the tree net that each gate taps:

- Before the tree, each gate is sized to ``ICGx5_ASAP7_75t_L`` by query,
  moved to its pin and legalized, which puts it at the row end nearest the
  pin. Its clock input is left open, so that the tree is built for the
  registers alone.
- After the tree, each gate taps the input of the leaf buffer nearest to
  it (level 1, where level 0 is that buffer's output). Higher levels follow
  that buffer's path up towards the root. Those nets run far from the gate,
  so from level 2 on the gate is driven by a ``BUFx12f_ASAP7_75t_L`` of its
  own beside it (``macro_tap_N``), whose input taps the net.
- In each of up to eight rounds, on placement parasitics, a gate moves one
  level later where setup into its macro inputs at SS keeps less than 20
  ps, or where the slew at its clock input passes 60 ps at SS. It moves one
  level earlier where its inputs miss hold at FF, in either mode, and setup
  at SS would still keep at least 20 ps after one more level, taken as 20
  ps.
- A gate that has moved later never moves earlier again.

Tapping a trunk directly was tried first. On run compact-dev1 gates three
and four levels up drew 61 to 112 ps of slew at their clock inputs at TT,
and with the slew bound alone (run compact-dev2) every gate stayed on level
1 and 1,598 hold cells were left at macro inputs.

The stage reports each macro pin after every round and after repair, with
its level, latency, input setup and hold at SS and FF, hold in shift at
FF, the slew at the gate and at the pin, and for a read pin the read-data
slack. The hold cells left at macro inputs are counted against the frozen
database's 1,241, and the macro clock pins are held to 60 ps of slew at TT
by ``make compact-clock-slew``, as on the gated database. The level on which each
gate ended and the hold cells at macro inputs are in the clock tree run
record (``runs/compact_route.rst``).

Speed grade (release 1.3)
-------------------------

The next chip runs the camera subsystem's core clock at 1.25 GHz. Release
1.3 adds ``llb_bridge_fast``, the compact derivative closed at a core period
of 0.800 ns in the same slot: the same die, the same pin positions and, to
start with, the same macro sites. Its RTL is the clock-gated copy with a
second patch, ``eco/filler_pacing.patch``, applied after the clock-gating
patch. Every other rule of the product stands: the PHY word clock, the ring,
scan shift at 100 MHz, the corners, 5% OCV, the uncertainties, the layers,
the Vt mix, the drop limit, the throughput goals, acknowledgement to replay
within 11 core cycles, the configuration bound, the reset lengths and the
link protocol. The four released databases are rebuilt as they were.

The speed grade runs the compact derivative's stages with the settings in
``flow/fast_config.mk``, its own constraints (``constraints/fast``), its
own synthesis (``tools/fast.mk``), a floorplan stage that copies the
compact floorplan (``flow/fast_floorplan.tcl``) and a clock tree stage of
its own (``flow/fast_cts.tcl``).

Budgets at 0.800 ns
~~~~~~~~~~~~~~~~~~~

The ISP and the camera-control fabric run on the core clock, so their port
delays keep the product's share of the period. The lanes and the ring have
clocks of their own and keep their budgets. A crossing or reset bound is
one core period, the time between two steps of a core-side pointer being
two periods.

.. list-table::
   :header-rows: 1

   * - Item
     - Product, 0.909 ns
     - Speed grade, 0.800 ns
   * - ISP ports, outside (65%)
     - 590 ps, 319 ps ours
     - 520 ps, 280 ps ours
   * - fabric ports, outside (410 of 909 ps, 45.1%)
     - 410 ps, 499 ps ours
     - 361 ps, 439 ps ours
   * - scan and test ports against the core clock (half the period)
     - 454.5 ps
     - 400 ps
   * - crossing and reset bounds
     - 0.909 ns
     - 0.800 ns
   * - PHY lanes, ring
     - 1.37 ns, 5 ns
     - the same
   * - power on the workload at TT
     - at most 105 mW
     - at most 105 mW
   * - die
     - 15,341 um2
     - the same outline, at most 15,400 um2
   * - clock OCV on ISP and fabric port paths (5% early and late derates on
       two unshared clock paths, about 10% of register latency)
     - 30 ps at SS, 17 ps at FF (compact derivative, 292 ps)
     - 23 ps at SS, 13 ps at FF (222 ps)

Of the 280 ps at an ISP input, 30 ps is uncertainty and about 25 ps the
capturing flop's setup, which leaves about 225 ps for the port buffer, the
logic, the hold padding that a 0 ps minimum input delay needs at FF, and
the skew between the capturing flop and the register that the port delays
refer to.

The clock OCV of an ISP or fabric port path is spent inside our share.
The timer credits no clock path shared with the reference register on a
port path, so only a lower register latency reduces it. Without derates
the early and late arrivals of a register still differ by about 10% of its
latency, from the Liberty's pin capacitance ranges (run record
*Port-register clock arrivals*, ``runs/port_arrivals.rst``).

Closing the gap
~~~~~~~~~~~~~~~

The compact derivative signed off with +62.1 ps at SS at 0.909 ns, so the
same netlist and layout would miss 0.800 ns by about 47 ps. We budgeted the
gap by lever, each judged on the worst paths at placement or after the
clock tree: synthesis at 0.800 ns, then the placement and repair settings,
then SLVT on paths that a report names, then the clock tree (at most 9 ps,
5% of OCV on the 86 ps that the tap buffers added to the register
latency), and only then a retiming patch.

The levers were worth more and in another order than budgeted (run record
*Speed grade: closure at 0.800 ns*, ``runs/fast_route.rst``):

- Placement and repair at the new period: the compact netlist, placed and
  repaired under the speed grade's constraints, kept +36.0 ps at SS with
  ideal clocks. The compact flow had stopped repairing at its own period.
- Synthesis at 0.800 ns: +9.5 ps more at placement (+45.5 ps on the gated
  copy, +44.6 ps on the patched copy), with no setting of the flow changed.
  The patched copy gives 27,095 cells, 9,287 of them registers, and 1,761
  SLVT cells (6.5%), none of them banned, and ``make fast-eq`` proves it
  equal to the patched RTL (run fast-1).
- SLVT: not needed. The share stayed at 2.6% after repair, against 28%.
- Clock tree: the register latency at SS fell from 271.7 to 222.1 ps at
  sign-off (see below).
- No retiming patch was needed.

From the clock tree on, the worst paths are the ISP inputs. Hold at FF
needs padding on ``isp_ready``, whose minimum input delay is 0 ps, because
its capturing flops in ``llb_isp_out`` stand about 32 ps after the port
delays' reference register at FF. The padding costs setup at SS, where
those flops stand 24 ps before it. The speed grade repairs hold only at
ends that miss its 6 ps margin, which removed 1,172 hold cells against the
released repair. The final slack at SS is +6.8 ps on ``isp_ready``, and
about 35 ps of the padding there is surplus, placed at the tree stage on
placement estimates.

Idle filler pacing
~~~~~~~~~~~~~~~~~~

A filler row every four idle core cycles is 3.636 ns at 0.909 ns, slower
than the 3.430 ns lane row, but 3.200 ns at 0.800 ns, so an idle link
would fill the transmit lane FIFOs. ``eco/filler_pacing.patch`` holds a
filler row back while any transmit lane FIFO has five or more words
queued, from a registered flag per lane. At 0.909 ns the hold never acts,
and at 0.800 ns idle rows leave at the lane rate. Rows are still counted as
issued, and the lanes never carry fewer rows than were issued between two
issued rows, so the quiet period after a core reset lasts 2,304 lane rows
at 0.800 ns, 256 beyond the partner's 2,048-row loss of lock, and the UP
marker spacing about 1,024 lane rows. The interface specification gives
the figures at both periods in its section on the speed grade.

A longer idle count (a filler every five cycles) was rejected: it
lengthens the quiet period by a quarter at 0.909 ns, and the locked
testbench then failed its skew run at 0.909 ns and its replay run at
0.800 ns. The latency test measures 9 cycles from acknowledgement to replay
at both periods with the patch (``make latency-fast``), and the replayed
header reaches the lanes after 27 cycles at 0.800 ns against 44 to 45
without it.

In release 1.3 the testbench's restart run failed at 0.800 ns with or
without the patch. It expected an answer to an INIT word sent 957 lane rows
after our last answer, counting four core cycles a row, while its own
partner requires answers to be at least 1,024 lane rows apart. At 0.800 ns
the lanes carry no more than one row per 3.430 ns whatever the transmitter
issues, so the two could not both hold. Release 1.3.1 fixed the bench (see
Testbench at any core period).

Floorplan and clock tree
~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage reads the compact floorplan DEF and takes from it the
die, every pin with its layer and position, and every macro's site and
orientation. The rows are cut around the macros with the released halos.
``make fast-checks`` compares every pin of the floorplan with the compact
floorplan, and the final checks compare the routed DEF with the compact
routed DEF (``scripts/pin_order.py positions``), with a pin moved by one
step as the bad input. The receive banks stay in one row: with ideal
clocks their inputs keep +98.1 and +101.7 ps at SS (run fast-dev1), so no
macro path is limited by its wires.

The clock tree stage keeps the compact derivative's latency window at each
macro clock pin, with two changes:

- Each tap buffer stands beside the driver of the trunk net that it taps,
  not beside its gate. The long wire to the gate then hangs on the tap
  buffer's own net, which is the separate branch that the register trunks
  need. The register latency at SS is 222.1 ps at sign-off, against 271.7
  ps on the compact derivative.
- A gate on an unbuffered tap whose clock input passes the 60 ps slew bound
  moves one level earlier, behind a tap buffer, where setup allows. The
  compact rule moved it later, which put 26 of 36 gates after the registers
  at 0.800 ns.

The receive read-clock gates tap late (levels 1 and 2), since the setup of
their inputs at SS, not hold, bounds them. Their inputs keep 27.8 ps or
more of setup at SS after the tree, and their read data 364.6 ps or more.
The hold cells at macro inputs number 507, under the frozen database's
1,241. Macro clock pins keep 57.2 ps of slew at TT against 60 ps (``make
fast-clock-slew``).

Testbench at any core period (release 1.3.1)
--------------------------------------------

Release 1.3 left the speed grade open on the testbench's restart run. The
run waits, before it sends an INIT word to a bridge in UP, until the
bridge's 1,024-row answer spacing has passed, and it turned those issued
rows into lane rows at one row every four core cycles. That holds only
while four core cycles are longer than a lane row (0.8575 ns or more). The
speed grade issues no idle row faster than the lanes take it, so at 0.800
ns the bench waited 957 lane rows where 1,024 issued rows take at least
1,024, and the bridge rightly stayed silent. The design and the layouts
stay as they are, and the bench is fixed at the cause:

- The wait is 1,024 rows at the slower of four core cycles and one lane
  row, plus the five words a lane that the filler hold lets queue where it
  acts, plus one row for the partner's edge: 1,087 rows at 0.909 ns, as
  before, and 1,030 at 0.800 ns.
- Every other place where the bench turns rows or core cycles into time
  was read for the same premise. Only the core reset sweep also failed it
  (its steps were longer than a core cycle at 0.800 ns); its step count is
  now derived from the period and stays 4 at 0.909 ns. The testbench notes
  list each place.
- The configuration bound of 64 ring cycles is held at the ports for link
  enable 0 and 1 and for the replay timeout, as the interface specification
  now states each, and every run writes the configuration.
- The stand-in and its bad inputs run at both periods, among them a bridge
  that never answers an INIT word in UP and one that answers within 1,024
  rows.

The frozen, kit-update ECO, gated and compact levels run the same stimulus
at 0.909 ns up to the new writes, which come late in each run, so their
sign-off figures are expected to stay, and the release run compares them.

Spare cells and a metal-only revision (release 1.4)
---------------------------------------------------

A block in a chip is changed after tape-out through its metal masks alone,
so its base layers must already hold the cells that such a change uses.
Release 1.4 gives the compact derivative, the layout that the chip takes
for its four ports, a base with spare cells, and makes its first metal-only
revision on it. The frozen, kit-update ECO, gated and speed-grade databases
are rebuilt unchanged.

Spare clusters
~~~~~~~~~~~~~~

The compact derivative is laid out again from the same netlist, die, pins,
macro sites, power grid, constraints and settings. The spare step runs in
its global placement stage under the setting ``SPARE_CELLS``, which the
speed grade does not set, although it runs the same stage script.

- A grid of about 25 um (7 columns at 24.13 um, 4 lines at 21.06 um) is
  laid over the core. A site on a macro or its halo moves to the nearest
  row within half a pitch or is dropped. That leaves 21 clusters, among
  them two in the replay read-mux channel and one in the ISP channel.
- Half the diagonal of a grid square is 16.0 um. Every function gate must
  lie within 18 um of a cluster centre, which leaves room for legalization.
  The farthest lies at 16.8 um on the routed layout.
- A cluster holds 14 spares and its own tie cells, all LVT: ``INVx2``,
  ``INVx4``, ``BUFx2``, ``BUFx4f``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
  ``OR2x2``, ``XOR2x1``, ``AO22x1`` (the kit has no 2:1 multiplexer),
  ``AOI21x1``, ``OAI21x1``, two ``SDFHx1`` scan flops, ``TIEHIx1`` and
  ``TIELOx1``. The AOI21 and OAI21 are the smallest drives that the kit
  update and the don't-use list allow.
- That is 336 spare cells (294 gates and flops and 42 ties), 1.02% of the
  33,074 placed cells. The cell table counts them apart from the
  function's cells.

Spare gates have their inputs tied low and ``dont_touch`` set. The buffers
are the exception: the scan stitch removes a tie without loads and the scan
reorder a buffer without loads, so each buffer is tied high and drives the
inverter of its drive, and either is freed by a metal change. Spare flops
are scan flops of ``core_clk`` with only D tied. They are sinks of the
clock tree and are stitched into the core chains by location, which grow by
two flops each (247 to 248 flops, 394 at most on any chain).

The spares moved two things that the released flow had left alone, and
the compact stages now handle both:

- Repair put inverter pairs on two scan-out paths and hung one scan input
  two inverters behind its flop. The scan order follows buffers only, so
  the repair stage puts such pins back onto the flop's own output net.
- The tree builder formed heavier leaves (up to 53 registers on a
  ``BUFx8`` against 39), and register clock slew at TT rose to 62.2 ps
  against 60. The tree stage now upsizes or splits a leaf buffer whose slew
  at SS passes 60 ps. Register slew is 42.1 ps at TT, and the tree cost
  setup margin (+27.4 ps at SS against +62.1) and hold cells (2,559 against
  1,944, 1,182 at macro inputs against the frozen database's 1,241).

Metal revision
~~~~~~~~~~~~~~

``llb_bridge_metal`` adds ``REVISION`` at ring address 0x0A, read-only,
reading 0x0001. On the base that address is unused and reads 0, so software
tells the two layouts apart. The RTL change is a patch on the compact
derivative's patched copy, and its synthesis is the equivalence reference
of the metal level (without the speed grade's filler pacing patch).

The change is confined to bit 0 of the ring node's output register. Its D
input becomes the base D input OR a term that is 1 on a read data flit for
this node at 0x0A out of reset. That term has 13 inputs (the address, the
node's flit state, ``ring_in_valid`` and the ring reset) and is mapped by
hand onto 12 spares of seven types in the two clusters nearest the
register (10.4 and 18.2 um away). Synthesis limited to the spare types gave
five ``AND2`` cells, which would have taken five clusters. A proof holds
the mapping equal to the term's RTL.

The ECO stage finds the register, the inputs and the spares by query,
moves the spares' inputs from their ties to the new nets and moves the
register's D pin. No instance is added, removed, resized or moved, and
fill stays. Only the 30 changed nets are routed (12 new, 14 inputs of the
term and 4 tie nets), on M2 to M7. The router's incremental mode also
moves neighbours and clock trunks, so every other net is held as special
wiring in a session read from the patched DEF, and the new wiring is
spliced back in. Hold at FF is read on the result, since no hold cell can
be added.

The metal level's sign-off includes the compact limits and settings and
keeps ports, pins, pin order, outline, ``placement`` and ``base_layers``
against the compact DEF. Its goals hold cells added, removed, resized and
moved at 0 and nets rerouted at 30. A copy with one spare moved by one
site fails that frozen check. The testbench checks of ``REVISION`` are a
patch to a copy of the locked testbench, which passes on the metal level
and fails on the compact derivative.

Speed grade with spare cells (release 1.5)
------------------------------------------

Release 1.5 lays the speed grade out again with the compact derivative's
spare clusters, so that every layout of the slot can take a metal-only
change. Its netlist, die, pins, macro sites, grid, constraints and limits
stay as in release 1.3, and the other five databases are rebuilt as they
were. The spares cost the compact derivative 35 ps of setup and about 600
hold cells through a tree that the builder formed by its own defaults, and
the speed grade has less to spare, so its tree now follows a plan.

Spare cells
~~~~~~~~~~~

The speed grade runs the compact spare step under the compact settings:
the same grid, cluster contents, ties, reach of 18 um and spare flops on
the core clock in the core chains. Every script and setting that a
speed-grade stage reads is among that stage's inputs, the compact settings
included, so an edit to any of them reruns the speed grade.

Leaves
~~~~~~

The core clock has 5,207 registers, the spare flops included. The rows
outside the macros and their halos cover about 6,100 um2, which the PHY's
3,940 registers share, so there are about 0.85 core registers per um2. A
leaf of 32 registers then covers about 38 um2, some 6 um on a side, or
12 um of half perimeter. We allow 30 um, so that a leaf can still fill
where core registers are sparse among PHY logic.

On the released tree the slew at a leaf's registers at SS fits about
-5 ps + 1.0 ps per register + 0.37 ps per um of half perimeter for a
``BUFx12f`` driver, and 13 ps + 0.68 ps per register + 0.38 ps per um for a
``BUFx8``. A ``BUFx12f`` leaf of 32 registers over 30 um comes to about
38 ps, which leaves 22 ps of the 60 ps limit for the load that the macro
clock taps put on the trunks and for routing. The builder's defaults filled
leaves with up to 42 registers over up to 69 um and sized their drivers to
the limit, so the register slew stood at 58 to 59 ps and a small change of
placement moved the leaves. The tree stage therefore sets a leaf size of
32, a span of 30 um and ``BUFx12f`` as the leaf driver. With ``BUFx8``
leaves the tree had more leaves and a longer latency (see the run record).

Port paths
~~~~~~~~~~

Clock OCV on the ISP and fabric port paths comes to about 20% of the
register latency, with no credit for a shared clock path (see the budget
table above). Lower latency is the only lever, and the planned leaves
brought it from 222 to 210 ps at SS. The ISP and fabric registers then
stood within 10.4 ps of the reference by mid-point at every corner. The
reference is a different register at each corner, so no clock path of
its make-up was built for them.

The hold cells that repair puts on the ISP and fabric inputs are sized on
placement estimates. On global routes, the stage steps each one down a
size at a time, and takes it out from the smallest size, while every scene
keeps the 6 ps hold margin. It then times and repairs setup and hold again.

Link-layer repair (release 1.6)
-------------------------------

Release 1.6 mends five link-layer defects of the frozen RTL with one patch,
``eco/link_repair.patch``, which the copies of the compact derivative, the
speed grade and the metal revision take ahead of their own patches. The
frozen RTL, its flow and the frozen, kit-update ECO and clock-gated
databases stay as they are, so ``make`` still builds release 1.0's
database. A functional change of this size, in the receive framing, the
transmit scheduler and link control, cannot be made in the metal layers,
so the compact derivative and the speed grade are laid out again from
synthesis on, with their released die, pins, macro sites, grid,
constraints and settings. The metal revision is again the revision patch
in the metal layers of the new compact layout, on the same spare cells,
and its ECO script finds them by query as before.

The repair adds about 20 flops: the link state of each receive gearbox
entry through the framing stages, the NAK re-arm and restart hold in link
control, and the drop state of the transmit scheduler. No path through an
ISP or fabric port was changed.

Release 1.7 adds a second patch, ``eco/nak_departure.patch``, applied
after the first. Lane FIFO 0 gives the transmit scheduler the entry of its
next write and its read pointer as the core side already sees it, after
the FIFO's own synchronizer, so no new crossing is made. The scheduler
keeps the NAK bits of the row in each of the eight entries, counts a NAK
as sent when the read pointer passes its entry, and asks link control to
re-arm the class of a NAK that a lane reset clears, or that is still
queued when the link leaves UP. The four lane FIFOs are written and read
together, so lane 0 stands for the row. This adds 20 flops, and the three
databases were laid out again as for release 1.6.

Release 1.8 adds a third patch, ``eco/nak_withdraw.patch``, to link
control. A due NAK clears one cycle after the expected sequence of its
class moves, so the control word fields and the demand that raises a word
take it masked in the cycle of the store. The INIT answer demand is masked
in the cycle in which an answer is taken, because the answer gap restarts
one cycle later. The patch adds gates only, and the three databases were
laid out again from synthesis with the flow unchanged.

Two settings of the compact route change with the new placement. The
router's first call ends after 24 iterations, since a few vias of
neighbouring macro pins on one M5 track are routed again without the pin
column blockages afterwards, while the call itself only traded them. The
route stage then extracts the routed design and repairs slew and load on
extracted parasitics where a hold buffer on a long net breaks them. The
speed grade runs the same stage script, and its route had no such pin.
