Penarth-LLB interface
=====================

Penarth-LLB (``llb_bridge``) carries CSI-2 packets over a four-lane,
full-duplex M-PHY link at HS-G4 rate B. Packets from the camera-control
fabric are cut into frames, kept for replay until acknowledged and sent on
the transmit lanes. Frames from the receive lanes are checked, stored and
delivered as packets on the ISP interface. This document gives what is seen
at the ports and registers, in enough detail to verify the block from it.

The RTL that it describes is frozen, built with ``DESKEW_DEPTH`` = 24, on a
die of 191.808 x 95.040 um (18,229 um2). The design plan (section RTL
freeze) gives the outline and the rule for later changes.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain contents
   * - ``core_clk``
     - 0.909 ns (1.1 GHz)
     - 10 ns
     - link layer, packet ports, read side of the receive lane FIFOs, write side of the transmit lane FIFOs
   * - ``phy_clk``
     - 3.430 ns (291.52 MHz)
     - 10 ns
     - lane ports, write side of the receive lane FIFOs, read side of the transmit lane FIFOs
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - register ring and the ring copy of every register

The three clocks are asynchronous to each other. Each domain has an
active-low reset (``core_rst_n``, ``phy_rst_n``, ``ring_rst_n``) that asserts
asynchronously and is released synchronously to its own clock. A reset also
holds every crossing that it touches idle once it has reached both sides of
it, so each reset reaches the other domains asynchronously and is released
in each of them by that domain's own synchronizer. Until then a crossing may
deliver its last word again, never a cleared one.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must stay low for at least four periods of the slowest clock that it
reaches, with every clock running:

.. list-table::
   :header-rows: 1

   * - Reset
     - Reaches
     - Minimum low time (functional)
     - Minimum low time (shift)
   * - ``core_rst_n``
     - core, PHY, ring
     - 40 ns
     - 40 ns
   * - ``phy_rst_n``
     - PHY, core
     - 14 ns
     - 40 ns
   * - ``ring_rst_n``
     - ring, core
     - 40 ns
     - 40 ns

A reset reaches a domain's logic through two plain flops behind the
synchronizer, so registered outputs take their reset values by the fourth
rising edge of their clock after the pin falls (the first flop may see the
reset one edge late). "During the reset" below means from that edge until
the logic leaves reset. After its release a domain's logic leaves reset
within eight periods of its own clock. Ports are not ready while the logic
behind them is in reset.

What a reset of one domain alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n``
     - Clears link state, replay and receive buffers, counters and the core
       copy of the configuration. ``isp_valid`` and ``cam_ready`` are 0 during
       the reset. Both lane FIFO directions are cleared. ``phy_tx_valid``
       is 0 during the reset. Before the reset reaches the PHY side, up to
       two rows may leave. Those in the first four ``core_clk`` cycles of
       the reset can hold any words that were queued, and later ones hold
       unflagged words, which a receiver discards as words outside a frame.
       The ring copy of the configuration is kept and is
       sent to the core again once both domains are out of reset, so
       configuration written over the ring survives a core reset. Status registers read 0 until the core
       sends new values. After the reset the link announces a restart
       (INIT with the restart flag). The ring node passes and serves flits
       during a core reset.
   * - ``phy_rst_n``
     - Clears the lane registers and both lane FIFO directions.
       ``phy_tx_valid`` is 0 during the reset, and also during a core
       reset. Before the reset reaches the PHY side, up to two rows may
       leave, as for a core reset. The receiver loses lock and the link
       goes to DOWN, but sequence numbers, credits, the replay buffer and
       the receive buffer are kept. The link trains again and resumes without
       a restart.
   * - ``ring_rst_n``
     - Clears the ring node and the ring copy of every register.
       ``ring_out_valid`` is 0 during the reset. No register in the core
       changes because of a ring reset. After the reset the ring copy of the
       configuration is loaded from the core with the next status copy, so
       reads return the configuration in use. A ring write that arrives
       before that copy wins over it.

If a core reset and a ring reset are low together, or the second falls
before the configuration has moved between the two copies after the first
(the next status copy after a ring reset, the send to the core after a core
reset), ``CONTROL`` and ``REPLAY_TIMEOUT`` keep their written values or
return to their reset values, depending on the cycle.

Ports
-----

Every port is sampled or launched on the rising edge of its clock.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``phy_clk``, ``ring_clk``
     - in
     - 1
     - --
     - clocks
   * - ``core_rst_n``, ``phy_rst_n``, ``ring_rst_n``
     - in
     - 1
     - async
     - active-low resets
   * - ``isp_valid``
     - out
     - 1
     - core
     - receive packet word valid
   * - ``isp_ready``
     - in
     - 1
     - core
     - ISP accepts the word
   * - ``isp_data``
     - out
     - 64
     - core
     - packet bytes, byte 0 in bits [7:0]
   * - ``isp_keep``
     - out
     - 8
     - core
     - bytes valid, contiguous from bit 0; partial only with ``isp_last``
   * - ``isp_last``
     - out
     - 1
     - core
     - last word of a packet
   * - ``isp_tc``
     - out
     - 1
     - core
     - traffic class of the packet
   * - ``isp_error``
     - out
     - 1
     - core
     - with ``isp_last`` and ``isp_keep`` 0: the packet was cut short by a partner restart
   * - ``cam_valid``
     - in
     - 1
     - core
     - transmit packet word valid
   * - ``cam_ready``
     - out
     - 1
     - core
     - bridge accepts the word
   * - ``cam_data``
     - in
     - 64
     - core
     - packet bytes, byte 0 in bits [7:0]
   * - ``cam_keep``
     - in
     - 8
     - core
     - bytes valid; read only with ``cam_last``
   * - ``cam_last``
     - in
     - 1
     - core
     - last word of a packet
   * - ``cam_tc``
     - in
     - 1
     - core
     - traffic class; read on a packet's first word
   * - ``phy_rx_data``
     - in
     - 128
     - PHY
     - lane ``l`` in bits [32l+31:32l], four decoded symbols, symbol 0 in the low byte
   * - ``phy_rx_ctrl``
     - in
     - 16
     - PHY
     - bit 4l+b set: symbol b of lane l is a control symbol
   * - ``phy_rx_valid``
     - in
     - 4
     - PHY
     - lane ``l`` delivers a word this cycle
   * - ``phy_tx_data``, ``phy_tx_ctrl``, ``phy_tx_valid``
     - out
     - 128, 16, 4
     - PHY
     - as the receive lanes; all four valid bits are 1 in every cycle outside a PHY or core reset
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - register ring input flit
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - register ring output flit
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - --
     - scan shift enable and test mode, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 32
     - per chain
     - scan chains; ``scan_out`` is 0 before the chains are stitched

Packet ports
~~~~~~~~~~~~

Both packet ports use a valid/ready handshake: a word moves in a cycle where
valid and ready are both 1. Once ``isp_valid`` is 1 the bridge holds the word
until it moves. A packet is a sequence of words ending with ``last``. Every
word but the last has all eight bytes valid. On ``cam_*`` the last word's byte
count is the position of the highest set bit of ``cam_keep`` plus one, and
``cam_keep`` of 0 counts as 8. ``cam_tc`` of a packet's first word selects its
class, and later words follow it. The bridge may hold ``cam_ready`` low for
any time, for example while the class's replay window is full.

``cam_ready`` comes from a register, and ``isp_*`` outputs come straight from
registers. ``isp_ready`` may be low for any time. Every ``isp_*`` output is 0
during a core reset and until a word is offered after it. While
``isp_valid`` is 0 the other ``isp_*`` outputs show 0 or a word offered since
the last core reset, never data from before it.

After a core reset the first ``cam_*`` word that moves starts a packet.

Lane mapping
~~~~~~~~~~~~

A row is the 128 bits of the four lanes in one PHY cycle, and carries two
64-bit core words. Word 0 of a row is on lanes 0 and 1 (bytes 0 to 3 on lane
0), word 1 on lanes 2 and 3. The control flag of byte 0 of word 0 is
``phy_*_ctrl[0]``, that of word 1 is ``phy_*_ctrl[8]``.

The receive lanes may arrive with up to 20 words of skew between the earliest
and latest lane. The tolerance is ``DESKEW_DEPTH`` - 4 words, and the block is
built with ``DESKEW_DEPTH`` = 24. A lane may drop ``phy_rx_valid`` in any
cycle; the bridge pairs the n-th valid word of each lane.

Scan
~~~~

Every flop except those of the reset synchronizers is on a scan chain. A chain holds the flops of one clock only, and at most 400 of
them:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 20
     - ``core_clk``
   * - 21 to 30
     - ``phy_clk``
   * - 31
     - ``ring_clk``

In shift, ``scan_en`` and ``test_mode`` are 1, the three resets are held at
1 and each clock runs at 100 MHz. Every clock gate is open. A bit taken from
``scan_in[n]`` at a rising edge appears on ``scan_out[n]`` after L - 1 more
edges of the chain's clock, where L is the chain's length. Each stage
inverts, so a chain of odd length delivers the complement. Lengths and
flop order are fixed by the layout and handed over with it in its chains
file.

Link layer
----------

Word types
~~~~~~~~~~

Every word that is not payload carries one control symbol in byte 0, with
its flag set, and data in bytes 1 to 7. The symbol gives the word's type.

.. list-table::
   :header-rows: 1

   * - Type
     - Symbol
     - Byte 0
     - Use
   * - marker
     - K28.5
     - 0xBC
     - alignment; every byte of all four lanes of the row is K28.5 with its flag set
   * - filler
     - K28.0
     - 0x1C
     - idle word, bytes 1 to 7 zero
   * - header
     - K27.7
     - 0xFB
     - first word of a data frame
   * - trailer
     - K29.7
     - 0xFD
     - last word of a data frame
   * - control
     - K28.2
     - 0x5C
     - acknowledgement and credit word
   * - INIT
     - K28.3
     - 0x7C
     - link initialisation word

A payload word has no flag set. Outside a marker row at most one flag is set
in a word, and only on byte 0. A word with another flagged symbol, or flags
on other bytes, is a symbol error.

Field positions
~~~~~~~~~~~~~~~

Bits are numbered within the 64-bit word. Unlisted bits are sent as 0 and
not checked, but are covered by the CRC.

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - header
     - sequence number
     - [12:8]
   * - header
     - class
     - [13]
   * - header
     - start of packet
     - [14]
   * - trailer
     - byte count (1 to 272)
     - [16:8]
   * - trailer
     - end of packet
     - [17]
   * - trailer
     - CRC-16 of the frame
     - [63:48]
   * - control, INIT
     - class 0 next expected sequence
     - [12:8]
   * - control, INIT
     - class 0 NAK
     - [13]
   * - control, INIT
     - class 0 cumulative credit limit
     - [24:14]
   * - control, INIT
     - class 1 next expected sequence
     - [29:25]
   * - control, INIT
     - class 1 NAK
     - [30]
   * - control, INIT
     - class 1 cumulative credit limit
     - [41:31]
   * - INIT
     - restart
     - [42]
   * - INIT
     - partner seen
     - [43]
   * - INIT
     - restart seen
     - [44]
   * - control, INIT
     - CRC-16 of the word
     - [63:48]

CRC-16
~~~~~~

The CRC is CRC-16/CCITT: polynomial 0x1021, preset 0xFFFF, bits of each byte
taken most significant first, no final inversion. For a data frame it runs
over bytes 1 to 7 of the header, the valid payload bytes in order (byte 0 of
each word first) and bytes 1 to 5 of the trailer. For a control or INIT word
it runs over bytes 1 to 5. The check value of the bytes "123456789" is 0x29B1.

Frames
~~~~~~

A data frame is a header, 1 to 34 payload words and a trailer. The byte
count gives the number of valid payload bytes, so the frame has
ceil(count/8) payload words. Every frame of a packet but the last carries 272
bytes. The first frame of a packet has start of packet set, the last has end
of packet set, and a one-frame packet has both. A frame starts in word 0 of a
row. A control or INIT word may stand in either word of a row, and a row
holds at most one of them. A word of a row that carries nothing else is a
filler.

Sequence numbers run modulo 32, separately for each class. Each class has at
most 16 frames sent and not acknowledged.

Transmit order
~~~~~~~~~~~~~~

Between frames the transmitter sends, in this order of priority: a marker row
when one is due, a pending control or INIT word, a replayed frame, a new
frame. A replayed frame of either class goes before a new frame of either
class. Classes take turns (round robin) for replays and for new frames. A
frame is never cut, so a marker row that falls due during a frame waits for
its end. A new frame leaves only when it is covered by credits.

Marker rows
~~~~~~~~~~~

In TRAIN and INIT a marker row is sent once every 64 rows, with no other
marker row between. In UP one is sent every 1,024 rows. The marker count
restarts on entry to TRAIN, so across a visit to DOWN a partner may lose
lock. A marker is
therefore always isolated: the rows before and after it on each lane are not
markers. The receiver locks only on isolated markers, so a partner that is
already sending when the receiver starts, with any skew up to the tolerance,
gives the true alignment.

Deskew and lock
~~~~~~~~~~~~~~~

Out of lock, the receiver discards words on each lane until the lane holds a
marker that follows a non-marker word, then holds that lane. When all four
lanes hold a marker it locks, and from then on takes one word from each lane
together. It loses lock when a row has a marker on some lanes and not on the
others, when no marker has arrived for 2,048 rows, when a held lane's FIFO
fills before the others reach their marker, or when the PHY domain is reset.

Link states
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Sends
     - Leaves
   * - DOWN
     - filler rows
     - to TRAIN when link enable (``CONTROL`` bit 0) is 1 and the quiet
       period after a core reset has passed
   * - TRAIN
     - marker rows every 64 rows, fillers between
     - to INIT when the receiver locks
   * - INIT
     - marker rows every 64 rows, INIT words between them (one at least every 8 rows)
     - to UP on a good INIT word with partner seen set and restart clear,
       while our own restart flag is clear
   * - UP
     - frames, control words, marker rows every 1,024 rows
     - to INIT on a good INIT word with partner seen clear

Loss of lock, a PHY reset or link enable at 0 returns any state to DOWN.
Within 64 rows of the core taking link enable at 0, the transmit lanes
start no new header, marker, control or INIT word. When link enable returns
to 1 in DOWN after the quiet period, the end goes to TRAIN, and on to INIT at
once if its receiver has kept lock. A marker row or an INIT word then leaves
on the transmit lanes within 128 rows of the core taking the value. The
first marker of TRAIN is the 64th row issued, so an end that kept lock may
reach UP before it. Both bounds count rows on the lanes (3.430 ns each).
A frame that has started leaving when the link leaves UP is finished, whole
and with its CRC, before the filler rows, since a frame is never cut. This
holds across a PHY reset alone too: the frame continues into the transmit
lanes once the PHY side leaves its reset. A frame has started leaving once
its header has gone into the transmit lane FIFOs. After a PHY reset its rest
may arrive without its header.

After a core reset an end sends filler rows, with no marker, for a quiet
period of 2,304 rows. During the quiet period the receiver deskews and may
lock, and every word it receives is ignored.
The partner's last marker was at most 1,024 rows before the reset, so the
partner finds no marker for 2,048 rows, loses lock and starts a new INIT
visit. Every word sent before the reset, by either end, has then arrived or
been dropped. An end can't tell apart INIT words sent to two lives of its
partner, so the partner must see every core reset this way.

INIT words carry the next expected sequence and the cumulative credit limit
of each class, the NAK flags as 0, and three flags:

- restart (bit [42]) is 1 from a core reset until a good INIT word with
  restart seen set is received.
- partner seen (bit [43]) is 1 once a good INIT word has been received in
  this visit to INIT (and always in UP).
- restart seen (bit [44]) is 1 once a partner restart has been applied in
  this visit to INIT. It is 0 in INIT words sent in UP.

An INIT word received outside INIT and UP changes nothing: it neither
clears the restart flag nor counts as seen.

The first good INIT word with restart set in each visit to INIT is applied as
a partner restart. Later ones in the same visit are ignored. An end reaches
UP only on a word with restart clear, which the partner sends only after it
has seen our restart seen flag. Because the lanes keep order, every INIT word
with restart set reaches us before the word that brings us to UP, so no stale
restart can be applied afterwards, even across a loss of lock.

In INIT an INIT word is sent every 4 rows. An INIT word with restart seen
set clears our restart flag but does not itself take the end to UP; a later
word with partner seen set and restart clear does. The row counts of the
quiet period, the control-word spacing and the marker spacing count rows
issued by the transmitter, whose idle filler rows are issued once every
four core cycles, so on the lanes the quiet period lasts at least 2,304 rows. It
is counted whether or not link enable is set. Loss of lock in any state,
TRAIN included, returns to DOWN.

The INIT word with partner seen clear that takes an end from UP back to INIT
opens the new visit: it counts as a received INIT word (partner seen is set
at once), and its restart flag, if set, is applied.

While UP, a good INIT word with partner seen set is answered by one INIT
word of ours (partner seen set, restart and restart seen clear), without a
change of state, unless an answer has been sent in the last 1,024 rows.
Answers are not answered in turn for ever. This lets a partner whose copy of our INIT was corrupted reach UP.
The acknowledgement and credit fields of an INIT word received in UP are
ignored, and those of an INIT word received in INIT are used only when that
word brings the end to UP.

On reaching UP from INIT each end takes the partner's expected sequence as
an acknowledgement and the partner's credit limits, and replays every class
that has frames not yet acknowledged, from the oldest. Frames and control
words received outside UP are ignored, and words received while not locked
are dropped.

A partner restart discards the replay buffer (counted in ``RESTARTS``),
restarts transmit and receive sequence numbers at 0, sets the credits sent
to 0, and drops the rest of an open camera packet up to and including its
``cam_last`` word. If a received packet of a class is open (its last stored
frame lacked end of packet), a one-word abort entry is stored behind the
frames already in the buffer, which leaves the ISP port as a word with
``isp_last`` and ``isp_error`` set and ``isp_keep`` 0. If the buffer is full
the entry waits for space. The receive credit limit of each class restarts at
512 less the words the buffer then holds, waiting abort entries included.

A core reset of our own end clears everything, so the link comes up as after
power-on, with restart set in its INIT words. The open camera packet is
dropped, so the next camera word starts a packet.

Receiving frames
~~~~~~~~~~~~~~~~

Frames and control words are taken only in UP. A frame is checked at its
trailer. Events are taken in lane order: a frame whose trailer arrives
before the word or row that takes the link out of UP was received in UP. For
each class the receiver keeps the next expected sequence.

.. list-table::
   :header-rows: 1

   * - Frame as received
     - Action
   * - CRC, symbol or length error
     - discard; NAK the class in the header
   * - sequence equal to expected, fits in the buffer
     - store, advance the expected sequence, acknowledge
   * - sequence equal to expected, does not fit
     - discard; NAK
   * - sequence ahead of expected (1 to 15 ahead)
     - discard; NAK
   * - sequence behind expected (1 to 16 behind)
     - discard as a duplicate, and send a control word again
   * - start of packet clear while no packet of the class is open
     - acknowledge and discard (part of a packet cut by a restart)

A NAK is sent when its control word appears on ``phy_tx_data``. The class
then sends no further NAK until the expected frame has been stored, except
in the two cases below, in which it can NAK the same expected frame a
second time.

- When the link leaves UP, every class whose NAK has not been sent is
  re-armed and NAKs the next damaged frame. A NAK that is still due is
  dropped. One whose control word is already in the transmit lane path
  still leaves and counts in ``NAKS_SENT``.
- A PHY reset drops every NAK whose control word it clears from the
  transmit lane path, and re-arms its class. It can also drop one whose
  control word appeared less than three ``core_clk`` cycles before
  ``phy_rst_n`` fell, or while ``phy_rst_n`` was already low, because the
  core side sees the reset before it sees that the word has left.

A control word with a CRC or symbol error is discarded; because its fields
are cumulative, the next one supersedes it. Such words are counted in
``CRC_ERRORS`` in every link state. Flags on bytes 1 to 7 of a control or
INIT word are a symbol error.

The following cases complete the table:

- A frame without end of packet whose byte count is not 272, or whose word
  count does not match its byte count, has a length error.
- A header, a flagged word of another type, or a lost word before the
  trailer ends the open frame with a symbol error (NAK of the class in its
  header, counted in ``CRC_ERRORS``).
- Payload and trailer words outside a frame are discarded and not counted.
- A frame with start of packet set while a packet of its class is open is
  stored as a continuation.
- A frame without start of packet while no packet is open is acknowledged
  whether or not it fits, is not counted in ``DROPPED``, and re-arms the NAK.
  A sender that keeps this specification never sends one; the rule only
  makes the receiver robust.
- A frame of a class whose abort entry is still waiting does not fit.
- A frame that is open when the link leaves UP, or at a partner restart, is
  discarded with no NAK and no count. An INIT word that cuts a frame ends it
  first, as a flagged word of another type.

The buffer writer never passes the words that the ISP has not yet read. A
frame's words are written as they arrive, and the write pointer moves past
them only when the trailer is good.

Acknowledgements and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The next expected sequence acknowledges every earlier frame. A control word
is sent when an acknowledgement, a NAK or a credit limit has changed since
the last one, or a duplicate has arrived, but at most once in 32 rows, except
that a new NAK goes at once. While UP a control word is also sent at least
once every 1,024 rows, so that a lost one is always followed by another.

The 32-row spacing applies to control words only. An INIT answer sent in UP
neither counts toward it nor counts as having sent the acknowledgement and
credit fields. On reaching UP a control word is due at once, subject to the
spacing. The keepalive control word falls due 992 rows after the last one,
which leaves room for a marker row and a longest frame within 1,024 rows.
A control word with NAKs of both classes counts once in ``NAKS_SENT``.

When traffic stops, a control word with the final acknowledgement leaves
within 64 rows of the last trailer received, and one with the final credit
limit within 64 rows of the last word read by the ISP.

One credit is one 64-bit word of a class's receive buffer, which holds 512.
A frame costs its payload words plus one descriptor word. The cumulative
credit limit is the count of words that the ISP has drained from the class,
plus 512, modulo 2,048. A word counts as drained when it is read from the
buffer, descriptor and abort words included, so the words in the four
prefetch entries and the output and skid registers, and the descriptors of
their frames, may count before the ISP takes them. The sender counts the words of new frames that it has sent,
modulo 2,048, and sends a frame of n payload words only when the limit less
that count, modulo 2,048, is at least n + 1 and at most 512. A difference
above 512 is the deficit left by a waiting abort entry after a partner
restart with a full buffer, and counts as no credit.

Replay
~~~~~~

Each class keeps its frames in 16 slots, by sequence modulo 16, from first
transmission until acknowledged. A good control word with NAK set for a
class, or no acknowledgement progress for the replay timeout while frames are
outstanding, replays the class from its oldest unacknowledged frame, in
order, before any new frame of that class. The acknowledgement in the same
word is applied first.

An acknowledgement that names a sequence outside the outstanding range is
ignored. An acknowledgement that passes the next frame to send during a
replay moves the replay to the new oldest frame. A frame that is being sent
is finished even if it has just been acknowledged. A replay request (NAK or
timeout) that arrives while a frame is being sent is held and taken at the
end of that frame; a second request before then merges with the first. A
request that finds nothing outstanding after the acknowledgement in the same
word is dropped. A timeout in the same cycle as an acknowledgement replays
from the oldest frame after that acknowledgement.

The replay timer of each class runs only in UP with frames of the class
outstanding. It restarts on acknowledgement progress of the class and at
each replay start, and counts the value of ``REPLAY_TIMEOUT`` that the core
holds at its restart. Whether a count in progress keeps that value or takes
a newer one is not specified. While a replay request is held, its class
offers neither a replay nor a new frame, so a stream of new
frames can't postpone it. ``REPLAYS`` counts replays started by a NAK or a
timeout; merged requests count once, a dropped request not at all, and the
replay on reaching UP is not counted.

A new frame is sent from its replay slot once all of it has been written.
A slot freed while its frame is being sent is not written again until that
frame's last row has been read. A NAK that is due and not yet taken into a
control word is withdrawn when the expected frame is stored. One whose
control word has been taken still leaves. A frame behind the expected
sequence makes a control word due.

Acknowledgement to replay takes at most 11 ``core_clk`` cycles when nothing
else is being sent: from the control word leaving the receive lane FIFOs to
the first word of the replayed frame entering the transmit lane FIFOs. A new
frame that starts on the transmit path before the replay is accepted delays
it by that frame's length.

Speed grade
~~~~~~~~~~~

The speed grade (``llb_bridge_fast``) runs ``core_clk`` at 0.800 ns
(1.25 GHz). The other clocks, the ports and every rule and bound of this
document are those of the product, except for the idle pacing below.

A filler row every four core cycles takes 3.636 ns at 0.909 ns, slower than
the 3.430 ns lane row, but 3.200 ns at 0.800 ns, which would fill the
transmit lane FIFOs and hold a replayed frame behind filler. The speed grade
therefore also holds a filler row back while any transmit lane FIFO has five
or more words that its read side has not yet been seen to take. We chose this
over a longer idle count because it leaves the product's behaviour at
0.909 ns unchanged, where the lane FIFOs stay nearly empty while idle and the
hold never acts. A filler every five cycles would give 4.0 ns and 4.5 ns a
row and lengthen the quiet period by a quarter at 0.909 ns. With that count
the locked testbench failed its skew run at 0.909 ns on the watchdog (link
up 10.9 us after power-on) and its replay run at 0.800 ns.

Rows are counted as in the product, as rows issued. A row leaves the lanes
after every row issued before it, and the PHY side adds only its own filler
rows, so between two issued rows the lanes never carry fewer rows than were
issued. Every lower bound counted in issued rows therefore holds on the
lanes at both periods.

.. list-table::
   :header-rows: 1

   * - Figure, link idle unless noted
     - 0.909 ns
     - 0.800 ns
   * - issued filler rows
     - one every 3.636 ns
     - one every 3.430 ns, held at the lane rate
   * - words in each transmit lane FIFO
     - under 5, so the hold never acts
     - at most 5 from filler rows, by the hold
   * - quiet period after a core reset (2,304 issued rows)
     - 8.38 us, about 2,440 lane rows
     - 7.90 us, 2,304 lane rows and a few PHY filler rows
   * - quiet period beyond the partner's 2,048-row loss of lock
     - about 390 rows
     - 256 rows
   * - marker spacing in UP (1,024 issued rows), on the lanes
     - about 1,086 rows
     - about 1,024 rows
   * - keepalive control word (992 issued rows), on the lanes
     - about 1,052 rows
     - about 992 rows
   * - marker spacing in UP with traffic, on the lanes
     - fewer than 1,148 rows
     - fewer than 1,148 rows
   * - acknowledgement to replay, into the lane FIFOs
     - 9 cycles (limit 11)
     - 9 cycles (limit 11)
   * - acknowledgement to replay, onto the lanes
     - 24 cycles
     - 27 cycles

The latency figures come from the latency test on the speed grade's RTL
(``make latency-fast``). A longest frame that delays a due marker adds up to 18
rows to the marker spacing at either period, and with traffic the lane FIFO
queue and the PHY side's filler rows add more, which still leaves more than
900 rows below the partner's loss of lock.

At 0.800 ns the 1,024 issued rows after an INIT answer in UP take at least
1,024 lane rows (3.51 us), not 4,096 core cycles (3.28 us), because no idle
row is issued faster than the lanes take it. At either period n rows issued
while idle take at most n times the slower of four core cycles and one lane
row, plus five lane rows at 0.800 ns for the words that the hold lets
queue. A partner that has received 1,030 rows at 0.800 ns, or 1,087 at
0.909 ns, since our last INIT answer therefore gets an answer to its next
INIT word. An INIT word that a partner
sends within that time after our last answer gets no answer, as in the
product. A replayed frame enters the lane FIFOs within the 11-cycle bound.
Its first word reaches the lanes 27 cycles (21.6 ns) after the control word
at 0.800 ns, against 24 cycles (21.8 ns) at 0.909 ns.

Register ring
-------------

The ring carries 16-bit flits, one per ``ring_clk`` cycle with
``ring_in_valid``. A transaction is two flits in consecutive cycles: a header
and a data flit.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - [15]
     - 1 write, 0 read
   * - [14]
     - done
   * - [13:8]
     - hop count
   * - [7:0]
     - register address

Every node passes every flit on after one ``ring_clk`` cycle, so
``ring_out`` is ``ring_in`` delayed by one cycle except as follows. A header
with done clear and hop count 0 is for this node: a write stores the data
flit into the register and a read replaces the data flit with the register's
value, and the header leaves with done set. A header with done clear and hop
count above 0 leaves with the hop count less one. A header with done set
passes unchanged. A data flit with no header before it passes unchanged. A
read of an unused address returns 0, and a write to it or to a read-only
register is ignored; either is still marked done.

A flit is a header unless the flit in the cycle before was a header. A
node in reset drops flits. Only bit 0 of ``CONTROL`` is stored; the other
bits read 0. A write to ``CONTROL`` or ``REPLAY_TIMEOUT`` sends both fields to
the core together.

A ring controller sends no flit for eight ``ring_clk`` cycles after
``ring_rst_n`` rises. A ring reset within 64 ``ring_clk`` cycles of a write
may cancel it; reads after the next status copy show the value that the core
kept.

Ring reads and writes take effect in the ring copy of the registers at once.
Configuration moves to the core within 64 ``ring_clk`` cycles of the write.
Status registers are copied from the core at least once every 64
``ring_clk`` cycles, so a read returns a value at most that old.

At the ports a configuration write shows as follows, with no ring or core
reset between. Rows are rows on the lanes (3.430 ns).

.. list-table::
   :header-rows: 1

   * - Write
     - Seen at the ports
   * - link enable 0
     - From 64 ``ring_clk`` cycles and 64 rows after the write, the transmit
       lanes start no new header, marker, control or INIT word. The rest of
       a frame already started and filler rows may follow.
   * - link enable 1, link in DOWN by link enable, quiet period over
     - A marker row or an INIT word leaves on the transmit lanes within 64
       ``ring_clk`` cycles and 128 rows of the write.
   * - ``REPLAY_TIMEOUT``
     - A class's timer restarted by acknowledgement progress of the class
       that reaches the receive lanes 64 ``ring_clk`` cycles or more after
       the write counts the new value. With no later control word, the
       first replayed header leaves on the transmit lanes 16 x value
       ``core_clk`` cycles after the earliest such acknowledgement, plus the
       receive path, the transmit path and at most one frame being sent
       (600 ns in all).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x4C42
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x0001
     - [0] link enable
   * - 0x02
     - ``REPLAY_TIMEOUT``
     - RW
     - 0x0100
     - replay timeout in units of 16 ``core_clk`` cycles; 0 disables the timer
   * - 0x03
     - ``LINK_STATUS``
     - RO
     - 0
     - [1:0] link state (0 DOWN, 1 TRAIN, 2 INIT, 3 UP), [2] receiver locked
   * - 0x04
     - ``CRC_ERRORS``
     - RO
     - 0
     - frames discarded for a CRC, symbol or length error, and control and
       INIT words discarded for a CRC or symbol error
   * - 0x05
     - ``NAKS_SENT``
     - RO
     - 0
     - NAKs sent, both classes, counted as their control words leave on the
       lanes; a dropped NAK is not counted
   * - 0x06
     - ``REPLAYS``
     - RO
     - 0
     - replays started (NAK or timeout), both classes
   * - 0x07
     - ``RESTARTS``
     - RO
     - 0
     - partner restarts applied, the partner's restart at power-up included
   * - 0x08
     - ``LOCK_LOSSES``
     - RO
     - 0
     - losses of lock by the lock rules (a PHY reset is not counted)
   * - 0x09
     - ``DROPPED``
     - RO
     - 0
     - frames discarded as ahead of sequence, duplicate or not fitting
   * - 0x0A
     - ``REVISION``
     - RO
     - 0x0001
     - metal revision of the layout (``llb_bridge_metal`` only)

Counters saturate at 0xFFFF and are cleared by a core reset.

``REVISION`` exists only in the metal revision of the compact derivative,
where it reads 0x0001 from the first ``ring_clk`` cycle after a ring reset
ends, and a write to it is ignored. On every other layout 0x0A is an unused
address and reads 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - transmit lanes
     - marker, control word, replay, new frame due together
     - the order of "Transmit order"; a frame is never cut
   * - transmit lanes
     - both classes with a replay or a new frame
     - round robin, starting with class 0 after reset
   * - ISP port
     - both classes with a stored frame
     - the class changes only at a packet boundary, round robin between
       classes that have a whole frame stored
   * - receive buffer
     - a write and an ISP read of the same class in one cycle
     - both proceed; the writer never reaches an unread word
   * - replay slot
     - an acknowledgement that frees a slot and a new frame for it in one cycle
     - the new frame waits at least one cycle, and until the slot's frame has
       been read if it is being sent
   * - ring register
     - a ring write and a status copy from the core
     - status registers are read-only, so nothing meets; a write to
       ``CONTROL`` while an earlier one is moving to the core is sent next
