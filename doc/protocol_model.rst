Link protocol models
====================

The acknowledgement, replay, credit and restart rules of the link layer are
checked in two Murphi models before ``llb_replay`` and ``llb_link_ctrl`` are
written. The first model covers the messages between two link ends, and the
second covers the transmit replay path of one end, cycle by cycle. Both run
in Rumur (Debian package ``rumur``) from ``make model``, which is defined in
``model/model.mk``.

We ran every model at the smallest size at which the requests of interest
collide. The models found four faults in the link rules of the Penarth-LLB
interface specification. The models as committed contain the corrected
rules, and each fault is kept as a variant that must still fail.

Running the models
------------------

``make model`` translates each model with ``rumur --threads 4 --value-type
int32_t``, compiles the verifier with ``cc -O2 -mcx16 -std=gnu11 ...
-lpthread`` and runs it. The build folder is ``build/model/``. A run fails
when the verifier reports an error, gives no pass line, or runs past 300 s
(``MODEL_LIMIT``). The thread count is ``MODEL_THREADS`` (4 by default).

Each run is a model with some of its constants changed. The fault runs must
end with the listed error, so a check that stops failing on its known bad
input also fails the target.

The figures below come from one ``make model`` on the 15-core build machine
with 4 threads. The whole target took 8 minutes.

.. list-table::
   :header-rows: 1

   * - Run
     - Model and settings
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_messages``
     - messages, as committed
     - 20,322,904
     - 130,237,883
     - 163 s
     - no error
   * - ``link_progress``
     - messages, ``PROGRESS=1 LOSSES=0``
     - 2,734,848
     - 17,141,613
     - 72 s
     - no error
   * - ``replay_pipeline``
     - replay path, as committed
     - 184,287
     - 3,395,798
     - 4 s
     - no error
   * - ``replay_pipeline_wide``
     - replay path, ``SEQ_MOD=8 WINDOW=4 FRAME_ROWS=3``
     - 4,357,216
     - 101,683,920
     - 166 s
     - no error
   * - ``fault_stale_restart``
     - messages, ``RESTART_ECHO=0``
     - stops early
     - --
     - 1 s
     - slot freed for a frame the partner never stored
   * - ``fault_reset_flush``
     - messages, ``RESET_FLUSH=0 RESETS=2 LOSSES=0``
     - stops early
     - --
     - 1 s
     - slot freed for a frame the partner never stored
   * - ``fault_abort_credit``
     - messages, ``CREDIT_SIGNED=0``
     - stops early
     - --
     - 4 s
     - frame in sequence does not fit although covered by credits
   * - ``fault_slot_reuse``
     - replay path, ``HOLD_READ_SLOT=0``
     - stops early
     - --
     - 1 s
     - slot read after a new frame was written into it
   * - ``fault_latency``
     - replay path, ``LATENCY_MAX=8``
     - stops early
     - --
     - 1 s
     - acknowledgement to replay over the limit

A failing run stops at its first error, after a count of states that changes
from run to run with the thread schedule.

Message model
-------------

``model/link_messages.m`` holds two link ends joined by one channel in each
direction. A channel keeps order. A word in it can be delivered, lost, or
corrupted. A corrupted frame is received as a frame with a CRC error, and a
corrupted control or INIT word is dropped, which is the same as a loss.

Each end holds:

- the link state (TRAIN, INIT, UP), the partner-seen and restart flags, and
  whether a partner restart has been applied in the current INIT visit;
- the transmit side: oldest unacknowledged, next and next-to-send sequence,
  the replay slots, the count of credits used and the partner's credit limit,
  and the camera port's position in its packet;
- the receive side: expected sequence, the NAK-sent and NAK-due flags, the
  open-packet flag, the receive buffer with its abort entries and a waiting
  abort, and the credit limit that it announces.

The events are lock, loss of lock (which stands for a PHY reset too), core
reset of either end, sending an INIT, control word, replayed frame or new
frame, the replay timeout, the ISP draining one entry, storing a waiting
abort entry, and the three outcomes of the word at the head of each channel.

Sizes
~~~~~

.. list-table::
   :header-rows: 1

   * - Constant
     - Model
     - Design
   * - sequence numbers
     - modulo 4
     - modulo 32
   * - window
     - 2 frames
     - 16 frames
   * - receive buffer
     - 2 credits
     - 512 words
   * - credit counters
     - modulo 4
     - modulo 2,048
   * - frame cost
     - 1 credit
     - payload words plus 1
   * - abort entry cost
     - 1 credit
     - 1 word
   * - packet
     - 2 frames
     - 1 or more frames
   * - words in flight
     - 2 in each direction
     - set by lane latency
   * - core resets, losses of lock
     - 1 and 1 in a run
     - any

Properties
~~~~~~~~~~

- Ownership. A slot is freed by an acknowledgement only after the partner has
  stored its frame. A new frame is never written into an unacknowledged slot.
  The receive buffer is never written over an undrained entry.
- Credits. A frame that arrives in sequence always fits in the buffer.
- Data and order. The ISP side sees every packet whole, in order and once.
  A packet may be missing only where the sender's stream was cut by a
  restart, and a packet cut short ends with an abort entry and is never
  joined to the next one. A frame without start of packet never opens a
  packet.
- Progress (``link_progress`` only). From every reachable state, a state can
  be reached in which the reset has happened, both ends are UP, nothing is
  outstanding, both buffers are drained and both channels are empty. This is
  Rumur's liveness property, so a path that loses no word always exists, and
  no state traps the link with data pending.

The checker carries a packet tag and a sender epoch with every frame. The
epoch advances at each core reset and each partner restart that an end
applies.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

The full model with both directions of data, three words in flight and two
resets ran past 40 million states without finishing in five minutes, so it
was cut down as follows:

- Data flows one way (end 0 sends packets, end 1 returns control and INIT
  words). The rules are the same in both directions, but a frame and a
  control word of one end never compete for the same channel.
- One class. The round robin between classes and a corrupted class bit are
  not modelled.
- At most one INIT word and one control word are in flight in each
  direction. A newer word of the same kind supersedes an older one, so the
  case of two stale words of one kind in flight is not covered.
- One core reset and one loss of lock in a run. Two resets are run only in
  ``fault_reset_flush``, without loss of lock.
- Progress is checked with one reset and no loss of lock, and only as
  "a good path exists". Rumur's liveness check on the full model took longer
  than the state search itself.
- DOWN is merged with TRAIN (link enable is held at 1), and marker rows,
  row counts and the replay timer's value are abstracted. The timer may fire
  at any time while frames are outstanding.
- A frame costs one credit, so the buffer is counted in frames. Length and
  symbol errors are covered by the corrupted frame.

Replay path model
-----------------

``model/replay_pipeline.m`` holds the transmit replay path of one class. One
rule firing is one ``core_clk`` cycle, and the inputs of the cycle (a control
word with its ACK and NAK, a replay timeout, a new frame offered by the frame
writer) are chosen freely. The stages are those of the acknowledgement to
replay path:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Model register or step
   * - 1
     - ``deskew``: control word read from the receive lane FIFOs
   * - 2
     - ``decoded``: fields registered
   * - 3
     - compare against the window, slots freed, ``replay_request`` set
   * - 4
     - request accepted at a frame boundary, ``address`` registered
   * - 5
     - ``relay``
   * - 6
     - ``macro``: read of banks 0 and 1, checked against the slot
   * - 7
     - ``data``
   * - 8
     - ``framing``
   * - 9
     - row written into the lane FIFOs, order and latency checked

The slot table holds a state for each slot (free, being written, full) with
its sequence. The oldest-unacknowledged, next and next-to-send pointers are
kept as in the design. The frame writer writes a new frame into its slot one
row per cycle, and a frame is read for sending only once its slot is full.
The plan's stalls are modelled: a replay request waits for the end of the
frame being addressed, and a new frame does not take a slot that is freed in
the same cycle.

Properties:

- No row is read from a slot after a new frame has been written into it. A
  slot is written only when an acknowledgement has freed it.
- Every acknowledged frame had left.
- New frames leave in sequence order, a replay sends the outstanding frames
  from the oldest in order, and no new frame leaves while a replay is due.
- From a control word with NAK that arrives while the transmit path is idle,
  the first replayed row is written into the lane FIFOs within 11 cycles.
  The model gives exactly 9: it passes at a limit of 9, and
  ``fault_latency`` fails at a limit of 8.

The model leaves out the second class and the round robin, marker rows and
control words on the transmit side, lane FIFO backpressure, CRC and the
individual banks. ``replay_pipeline`` runs at sequence modulo 4, two slots and
frames of two rows, and ``replay_pipeline_wide`` at modulo 8, four slots and
three rows.

Findings
--------

Stale restart after loss of lock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``fault_stale_restart`` (rules as specified):

#. End 1 has a core reset. Both ends lock and exchange INIT words.
#. End 0 applies the restart from the first INIT with restart set. Then an
   INIT with partner seen and restart set brings it to UP.
#. End 0 sends frame 0 (packet 0). End 1 is still in INIT, and more of its
   INIT words (partner seen, restart set) are on the lanes.
#. End 0 loses lock and locks again, which opens a new INIT visit. The next
   of those INIT words is applied as a new partner restart, and end 0 goes to
   UP with its sequence back at 0.
#. End 1 reaches UP and stores the old frame 0. End 0 sends packet 1 as a new
   frame 0, which end 1 drops as a duplicate, and end 1's ACK of 1 frees it.
   Packet 1 is lost.

The specification's argument that a stale restart cannot follow UP holds
only while the receiving end stays in one INIT visit. We fixed it with a
restart-seen flag:

- INIT word bit [44] is "restart seen". An end sets it in its INIT words once
  it has applied a partner restart in the current INIT visit. It is clear in
  answers sent in UP.
- The restart flag stays 1 from a core reset until the end receives a good
  INIT word with restart seen set (not until it reaches UP).
- An end leaves INIT for UP only on a good INIT word with partner seen set
  and restart clear, and only while its own restart flag is clear.

Every INIT word with restart set then reaches the partner before the word
that brings it to UP, because the lanes keep order.

Words from before a second core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``fault_reset_flush`` (restart-seen rule in, two resets, partner keeps
lock across a core reset):

#. End 0 has a core reset. End 1 applies it, and its INIT words carry partner
   seen and restart seen.
#. End 0 reaches UP, answers and sends frame 0. Then end 0 has a second core
   reset.
#. After the second reset, end 0 takes one of end 1's INIT words, sent for
   its previous life, and goes to UP without sending any INIT word of its
   own.
#. End 1 reaches UP on end 0's earlier answer and stores the old frame 0.
   End 0's new frame 0 is dropped as a duplicate and then freed by end 1's
   ACK.

An end cannot tell INIT words sent for two lives of its partner apart, so the
partner must see every core reset. We fixed it with a quiet period after a
core reset:

- After a core reset an end sends filler rows, without markers, for 2,304
  rows before it enters TRAIN, and ignores every word it receives until then.
- The transmit lanes are idle during the reset itself, so the partner's
  count of rows without a marker only runs once the reset ends. It reaches
  2,048 within the quiet period, the partner loses lock and starts a new INIT
  visit. The last 256 rows cover the lane latency, so every word sent before
  the reset, by either end, has then arrived or been dropped before the reset
  end takes words again.

The model gives this as a core reset that also takes lock from the partner
and empties both channels. With one reset in a run the fault does not occur.

Credit limit below the count after a restart
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``fault_abort_credit`` (rules as specified):

#. With the ISP stalled, end 1's buffer is full: the last frame of one
   packet and the first frame of the next, which stays open.
#. End 0 has a core reset. End 1 applies the restart, and its abort entry has
   to wait for space.
#. End 1's credit limit restarts at 2 − 2 − 1 = −1, that is 3 modulo 4.
   End 0, whose count is 0, takes this as 3 credits and sends a frame.
#. The frame arrives in sequence and does not fit.

At full size the limit is 2,047 against a count of 0. The sender is then
never held by credits again, because its count stays about 2,048 behind the
limit, and the receiver drops and NAKs every frame that does not fit. We
fixed it on the sender:

- The sender sends a frame of n payload words only when the limit less the
  count, modulo 2,048, is at least n + 1 and at most 512. A difference above
  512 is a deficit left by a waiting abort entry and counts as no credit.

Slot rewritten during a replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run ``fault_slot_reuse`` (rules as specified), in cycles:

#. Frame 0 is written into slot 0 and sent. Frame 1 is written into slot 1.
#. A NAK arrives, and the replay of frame 0 is addressed in cycles 6 and 7.
#. An ACK of 1, arriving behind the NAK, frees slot 0 in cycle 7. The frame
   is not cut, so its second row is still to be read.
#. In cycle 8, one cycle after the free as the specification allows, the
   frame writer starts frame 2 in slot 0.
#. In cycle 9 the macro read of the replayed frame's second row returns
   frame 2's data. The partner receives a frame with a CRC error.

We fixed the slot rule:

- A slot freed while its frame is being sent is not written until the last
  row of that frame has been read from the macros (cycle 6 of the replay
  path). The frame writer then waits at most the frame's rows plus two
  cycles.

Decisions not stated in the specification
-----------------------------------------

The models needed these rules, which the specification leaves open:

- The INIT word with partner seen clear that takes an end from UP back to
  INIT opens the new visit: it counts as a received INIT (partner seen is
  set at once), and its restart flag, if set, is applied. The model passes
  with either choice (``ENTRY_WORD_COUNTS``), and this one saves a round
  trip.
- The acknowledgement and credit fields of an INIT word received in UP are
  ignored. The word is only answered.
- The fields of an INIT word received in INIT are used only when that word
  brings the end to UP.
- Frames and control words received outside UP are ignored, and words
  received while not locked are dropped.
- A NAK that is due and not yet taken into a control word is withdrawn when
  the expected frame is stored. One whose control word has been taken still
  leaves.
- An acknowledgement that passes the next-to-send pointer during a replay
  moves that pointer to the new oldest frame, and the replay goes on from
  there. A frame being sent is finished even if it has just been
  acknowledged.
- A replay request (NAK or timeout) that arrives while a frame is being sent
  is held and accepted at the end of that frame. A second request before
  acceptance merges with the first. A request that finds no frame
  outstanding after the acknowledgement in the same word is dropped.
- A timeout in the same cycle as an ACK replays from the oldest frame after
  that ACK is applied.
- A new frame is sent from its replay slot, and only after all its rows have
  been written. There is no bypass from the frame writer to the lane FIFOs.
- The 11-cycle bound assumes that no frame starts on the transmit path
  between the control word's arrival and the acceptance of the replay (cycles
  1 to 4). A new frame that starts in that time delays the replay by its
  length.
- On a core reset the open camera packet is dropped, so the next camera word
  starts a packet, as after a partner restart.
- A frame with a sequence behind the expected one makes a control word due.
  A corrupted control or INIT word is treated as lost.

Bench test cases
----------------

Each finding becomes a directed test on the top-level testbench:

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
   * - stale restart after loss of lock
     - Core reset of the link partner. As soon as our end reaches UP, while
       the partner still sends INIT words with restart set, force loss of
       lock on our receive lanes for one marker period, then resume traffic.
     - ``RESTARTS`` increases by exactly 1. Every packet sent after the
       restart reaches the partner once and in order.
   * - second core reset of the partner
     - Partner core reset. After both ends are UP and our end has sent one
       frame, reset the partner again.
     - Our end applies a second restart (``RESTARTS`` 2), and no frame of the
       first life is taken after the second reset. Traffic then runs without
       loss or duplicates.
   * - restart with a full receive buffer
     - ``isp_ready`` low. Fill one class's receive buffer to 512 words ending
       with the first frame of an open packet. Partner core reset, then keep
       ``isp_ready`` low for 10,000 cycles before draining.
     - The partner sends no frame of that class until the ISP drains. The
       abort word (``isp_last``, ``isp_error``, ``isp_keep`` 0) follows the
       stored frames. ``DROPPED`` does not change.
   * - ACK during a replayed frame
     - Window full. The partner sends a NAK and then an ACK that covers the
       frame being replayed, while the camera port offers a new frame.
     - The replayed frame leaves whole with a good CRC. The new frame's slot
       write starts only after the replayed frame's last row has been read.
   * - acknowledgement to replay latency
     - Idle transmit path. A control word with NAK in word 0 of a row, and
       again in word 1.
     - First replayed word in the transmit lane FIFOs 9 cycles after the
       control word left the receive lane FIFOs, and never more than 11.

Proposed specification changes
------------------------------

These replace or extend rules in "Link states" and "Acknowledgements and
credits" of the interface specification:

- INIT word bit [44] is "restart seen". It is set in INIT words sent in INIT
  once a partner restart has been applied in the current visit, and clear
  otherwise.
- Restart is 1 from a core reset until a good INIT word with restart seen
  set is received.
- INIT is left for UP on a good INIT word with partner seen set and restart
  clear, and only while the end's own restart flag is clear.
- After a core reset the end sends filler rows for 2,304 rows and ignores its
  receive lanes before it enters TRAIN.
- A frame of n payload words is sent only when the credit limit less the
  count, modulo 2,048, is between n + 1 and 512.
- A slot freed by an acknowledgement while its frame is being sent is not
  written until that frame's last row has been read.
- The decisions listed above, stated as rules.

Filler pacing of the speed grade
--------------------------------

The speed grade holds idle filler rows back while a transmit lane FIFO has a
backlog (Penarth-LLB interface, section Speed grade). Neither model holds the
pacing, so neither is rerun for it:

- The message model has no rows, markers or row counts. A channel keeps
  order and delivers, loses or corrupts words, and the quiet period is a core
  reset that also takes lock from the partner and empties both channels. The
  rows issued after a core reset still number 2,304 and the lanes still
  carry at least that many, so the partner's loss of lock, on which that
  abstraction rests, still comes inside the quiet period.
- The replay path model ends when the first replayed row is written into
  the lane FIFOs and leaves out lane FIFO backpressure. The hold acts only on
  filler rows and keeps three FIFO entries free of them, so that row is written
  without a stall and the path stays at 9 cycles. The latency test on the
  speed grade's RTL measures 9 cycles at 0.800 ns and at 0.909 ns.

The reference model used by the testbench holds the row constants (quiet
period, marker and control spacing) but no relation between rows and core
cycles. The only pacing assumption is in the testbench's restart run, which
waits 4 core cycles for each of the 1,024 rows of the INIT answer spacing.
At 0.800 ns no idle row is issued faster than the lanes take it, so that
wait is too short and the run fails there, as it does with the product's
pacing. It is listed in the testbench's open items.
