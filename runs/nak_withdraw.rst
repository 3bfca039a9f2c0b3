NAK withdrawal (release 1.8)
============================

Simulation at the ports of release 1.7 found a NAK that left after its
expected frame had been stored. With the block sending long camera
packets, a NAK raised for a damaged frame waits for the end of the frame
in progress. When the partner's replay of that frame was stored in the
core cycle before the block's frame ended, the next row held a control
word with the NAK of the class and the expected sequence after the stored
frame. ``NAKS_SENT`` counted it, and a partner would replay every
outstanding frame of the class after the stored one, although none was
lost. The new bridge test below shows it on release 1.7's RTL at 0.909 ns
and at 0.800 ns.

Cause
-----

In link control the due flag of a NAK clears one cycle after the expected
sequence of its class moves. The control word fields and the demand that
raises a word took the flag unmasked, while the expected sequence field
came straight from the receive side. The word registered in the cycle of
the store therefore carried the new sequence with the stale NAK, and it
was offered for one cycle. If the frame in progress ended in that cycle,
the scheduler took it at the trailer or as a control row.

A search of the control word path for the same pattern, a field or demand
registered from a state that changes in the same cycle, found one more.
The INIT answer demand in UP was raised from the 1,024-row answer gap,
which restarts one cycle after an answer is taken. An INIT word with
partner seen that arrived in that very cycle raised a second answer one or
two rows after the first.

Mend
----

``eco/nak_withdraw.patch`` goes onto every repaired copy after the first
two patches and changes ``llb_link_ctrl`` alone. The word's NAK fields and
the control demand take the due flag masked by the store of the class's
expected frame, and the answer demand is masked in the cycle in which an
answer is taken. A word taken in the very cycle of the store still carries
the NAK with the old expected sequence and leaves, as the Replay section of
the interface specification now says. The patch adds gates only.

A review of the mend worked cases cycle by cycle and simulated link
control alone with a bench of its own that played the scheduler. It found
no other instance. A NAK request and a store of the same class are always
at least two cycles apart, so no new NAK is masked, and every other
demand is updated in the cycle after a word is taken, when the pending
flag is already masked.

Tests
-----

Engineers other than the mend's author wrote them, and all run in CI:

- ``directed-nak-withdraw`` drives the bridge with its own partner and
  continuous camera packets. In 2,736 exchanges per run, both classes, it
  sends a damaged frame of 1 to 24 bytes and the same frame good 2 to 20
  rows later, at 18 start offsets after a block header and with the
  trailer in either half of its row. Every control word with a NAK must
  carry the damaged frame's sequence, and ``NAKS_SENT`` must equal the
  control words seen with a NAK. It runs at 0.909 ns on the repaired copy
  and at 0.800 ns on the speed grade's copy.
- The link core test's ``nak_withdraw`` case sweeps the store from 8
  cycles before to 8 cycles after the end of the block's frame in progress
  in 204 exchanges, and fails unless at least five land in the failing
  alignment.
- The ``answer_take`` case aims a second INIT word with partner seen at
  the cycle in which the answer is taken and at its neighbours, in 56
  trials, and fails unless the exact alignment is hit.

``directed-second-fails`` runs all three on the first two patches, as
release 1.7 carried them, where each must fail. Runs nak-withdraw-1.8,
nak-withdraw-fast-1.8 and nak-withdraw-second-1.8, commit 2b40498, main
build folder:

.. list-table::
   :header-rows: 1

   * - Test
     - First two patches
     - With the mend, 0.909 ns
     - Speed grade's copy, 0.800 ns
   * - ``directed-nak-withdraw``
     - FAIL, 50 of 2,736 exchanges, first at exchange 14
     - PASS, 1,790 NAK words, all with the damaged frame's sequence, 946
       NAKs withdrawn, ``NAKS_SENT`` up by 1,790
     - PASS, 1,810 NAK words, 926 withdrawn, ``NAKS_SENT`` up by 1,810
   * - ``nak_withdraw`` case
     - FAIL, 22 errors in 11 aligned exchanges
     - PASS, 9 aligned exchanges
     - not run
   * - ``answer_take`` case
     - FAIL, 28 errors in 14 aligned trials
     - PASS, 15 aligned trials
     - not run

The first failing line on the first two patches::

    FAIL 11376.695 ns: exchange 14 class 0 s 7: NAK with expected sequence 8, word e16201098e85685c

The frozen RTL fails all three the same way.

What the tests leave out:

- The partner's rows and the block's rows both run on ``phy_clk``, so the
  bridge test reaches only the store-to-take distances that the lanes
  allow. The failing distance of one core cycle is reached 59 times a run
  at 0.909 ns and 22 times on the speed grade's copy.
- The link core case sends 272-byte frames only, so its NAK always leaves
  as a control row and never at a trailer in a half row. The bridge test's
  shorter last frames reach that path without a count of how often.
- The answer spacing is checked where the answer is taken, not on the
  lanes, and at one seed.

Layout
------

The compact derivative and the speed grade were laid out again from
synthesis of their patched copies, and the metal revision again put its
``REVISION`` term onto the new compact layout's spares. The first
development layouts (run nak-withdraw-layout-1 at 67d4bf5, main build
folder) kept the flow unchanged. The floorplan stage then sized the
compact die from the new netlist at 65% starting utilization, as it had
done since release 1.2, and the netlist had grown enough to widen the die
by one site step::

    FAIL outline: die 173.664 x 88.560 um, aspect 1.961, core 169.344 x 84.240 um, utilization 65.01 %: die 173.664 x 88.560 um, not the frozen 173.232 x 88.560

CI's compact checks refused it in a clean clone. The chip places the
bridges in slots of the compact die, so the floorplan stage now takes the
die as fixed (408b10c), and the same netlist fills its core to 65.17%. The
speed grade reads its die and pins from the compact floorplan and follows.
The second development layouts (run nak-withdraw-layout-2 at 408b10c)
took 23 minutes, most of it in the detailed routes of both layouts, which
ended with no violation. The sign-off's slack and electrical groups on
them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 1.7
     - Compact, wider die
     - Compact, slot die
     - Speed grade 1.7
     - Speed grade, wider die
     - Speed grade, slot die
   * - setup (SS)
     - +34.1 ps
     - +15.8 ps
     - +20.9 ps
     - +25.7 ps
     - +17.4 ps
     - +22.0 ps
   * - hold (FF)
     - +8.1 ps
     - +8.1 ps
     - +8.4 ps
     - +4.4 ps
     - +5.3 ps
     - +4.5 ps
   * - hold cells (at macro inputs)
     - 2,696 (1,421)
     - 2,838 (1,373)
     - 2,255 (1,016)
     - 1,260 (563)
     - 1,048 (280)
     - 1,225 (404)
   * - placed cells
     - 33,245
     - 33,842
     - 33,117
     - 32,650
     - 32,212
     - 32,446
   * - spare cells
     - 336 in 21 clusters
     - 352 in 22 clusters
     - 336 in 21 clusters
     - 336 in 21 clusters
     - 352 in 22 clusters
     - 336 in 21 clusters

On the slot die both worst setup paths at SS run from ``cam_valid`` into
the camera input register. On the wider die both ran from ``isp_ready`` to
the ISP output stage's skid register, which on the compact derivative
carried two hold cells (122 ps at SS) for the port's zero minimum input
delay. The compact derivative's hold cells at macro inputs are 1,016, under
the plan's 1,241 for the first time since release 1.5, with no change
aimed at them. The count follows the placement, and its cause is still not
traced.
