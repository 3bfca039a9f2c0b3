NAK departure (release 1.7)
===========================

Simulation at the ports of release 1.6 found one case of the NAK defect that
the link-layer repair left. The repair counted a NAK as sent once its control
word was handed to the transmit lane FIFOs. A PHY reset clears the gearbox,
the lane FIFOs and the lane output registers, so a control word caught there
never reached ``phy_tx_data``. ``NAKS_SENT`` still counted it, and its class
stayed disarmed, so the partner's damaged replay after the return to UP got
no NAK. Only the partner's replay timer recovered the frame, and a partner
with the timer off waited until the link next left UP. It happened with
``phy_rst_n`` falling 5 to 25 ns before the NAK would have appeared, in 6 of
64 fall times on the metal revision and 10 of 64 on the speed grade.

Mend
----

``eco/nak_departure.patch`` goes onto every repaired copy after
``eco/link_repair.patch``. Lane FIFO 0 gives the scheduler the entry of its
next write and its read pointer as the core side already sees it, after the
two-flop synchronizer. The scheduler tags each entry with the NAKs of the
row written into it. A NAK counts as sent when the read pointer steps past
its entry, and every tagged entry is reported dropped when the FIFOs enter
reset, which re-arms its class. The four lane FIFOs are written and read
together, so lane 0 stands for the row. The mend adds 20 flops (two tag
bits for each of the eight entries and the last read pointer seen) and no
new crossing.

The core side sees a PHY reset two or three core cycles after
``phy_rst_n`` falls, before the PHY side clears anything, and sees a word
leave two or three cycles after it appears. A NAK whose word appeared just
before the fall, or in the first PHY cycles of the reset, can therefore be
dropped as well, and its class can NAK the same frame again. The
specification now says so, with a bound of three core cycles.

Tests
-----

``directed-nak-departure`` drives the bridge with its own partner. It sends
a damaged frame, sweeps the fall of ``phy_rst_n`` from 8 ns after to 57 ns
before the NAK's time, lets the link reach UP again, replays the frame
damaged and then intact, and reads ``NAKS_SENT`` over the ring. It runs at
0.909 ns on the repaired copy and at 0.800 ns on the speed grade's copy,
and ``directed-first-fails`` runs it on the link-layer repair alone, where
it must fail. The transmit unit test has a new case, ``nak_lane_reset``, and
both unit benches that stand in for the lane side now model lane FIFO 0's
pointers. Runs nak-departure-1.7, nak-departure-fast-1.7 and
nak-departure-first-1.7, commit a4842f9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Link-layer repair alone
     - With the mend, 0.909 ns
     - Speed grade's copy, 0.800 ns
   * - rounds with a reset (fall 5 to 25 ns before the NAK)
     - 186 (121)
     - 186 (121)
     - 186
   * - first NAK seen on the lanes
     - --
     - 27 rounds, 2 after the fall
     - 28 rounds, 7 after the fall
   * - NAK sent again for the damaged replay
     - none in the rounds that fail
     - 162 rounds
     - 166 rounds
   * - dropped although it appeared (three-cycle window)
     - --
     - 9 rounds, widest gap 0.43 ns after appearing
     - 15 rounds, widest gap 0.24 ns
   * - result
     - FAIL, 108 errors (counted a NAK that never appeared)
     - PASS
     - PASS

``nak_lane_reset`` on the link-layer repair alone fails with 267 errors
(``NAKS_SENT event without a NAK row seen read out of the lane FIFOs``).

Review
------

A review of the first version of the patch worked cases cycle by cycle
and swept the reset fall in 0.1 ns steps through the real scheduler,
gearbox, FIFOs, lane output and reset synchronizers, with each
synchronizer resolving late as well as on time. No run counted a NAK that
had not appeared or counted one twice, and the widest gap from a word's
appearance to a fall that still left it uncounted was 1.70 ns (1.87 core
cycles, with the read pointer's synchronizer resolving late). It found two
faults of its own (design review rows L6 and L7):

- A NAK queued behind other rows when the link left UP without a PHY reset
  left outside UP and was counted, and nothing re-armed its class. The
  scheduler's drop report became a re-arm request, which out of UP also
  carries the NAKs in its output register and in lane FIFO 0. Their tags
  stay, so a word that leaves still counts. The link core test's
  ``nak_in_lanes`` case fails 45 of 82 exits on the first version and
  passes on the second.
- The reset table said that only unflagged words leave once a reset has
  begun. A queued control word can leave in its first core cycles.

Layout
------

The compact derivative and the speed grade were laid out again from their
patched RTL with the flow unchanged, and the metal revision again put its
``REVISION`` term onto the new compact layout's spares. Development layouts
of both versions of the patch, with the sign-off's slack and electrical
groups (runs nak-layout-1 at 080a618 and nak-layout-2 at d15f524, main
build folder):

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 1.6
     - Compact, first
     - Compact, second
     - Speed grade 1.6
     - Speed grade, first
     - Speed grade, second
   * - setup (SS)
     - +48.6 ps
     - +47.0 ps
     - +34.1 ps
     - +40.2 ps
     - +11.9 ps
     - +25.7 ps
   * - hold (FF)
     - +7.9 ps
     - +9.2 ps
     - +8.1 ps
     - +5.3 ps
     - +2.3 ps
     - +4.4 ps
   * - hold cells (at macro inputs)
     - 3,304 (2,005)
     - 2,594 (1,086)
     - 2,696 (1,421)
     - 1,417 (559)
     - 1,311 (445)
     - 1,260 (563)
   * - placed cells
     - 34,274
     - 33,442
     - 33,245
     - 32,926
     - 32,724
     - 32,650

A few gates of change move the placement enough to shift these figures by
tens of picoseconds. The compact derivative's worst setup path is now the
fabric input's skid counter to the frame CRC, and the speed grade's is
``isp_ready`` to the ISP output stage's skid register. The compact
derivative's hold cells at macro inputs stay above the plan's 1,241 with
the second version, and their cause was not traced. The release layouts
equal the second development layouts (``runs/release_1_7.rst``).
