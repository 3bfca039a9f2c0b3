Link-layer repair (release 1.6)
===============================

Simulation at the ports found five defects of the frozen RTL against the
interface specification, and a reading of the flow found two own checks of
the speed grade and the equivalence job weaker than documented. The frozen
RTL stays as it is. The mends are one patch, ``eco/link_repair.patch``,
which the compact derivative, the speed grade and the metal revision take
first, ahead of their own patches. Those three were laid out again and are
the databases handed over. The frozen, kit-update ECO and clock-gated
databases keep the frozen RTL.

Defects and tests
-----------------

Each defect has a directed test, written from the specification by someone
other than the author of the mend. ``make directed`` runs them on the
repaired copy and ``make directed-fails`` on the frozen RTL, where each must
fail. Both run in CI. Runs directed-frozen and directed-repaired, commit
a9135e5:

.. list-table::
   :header-rows: 1

   * - Defect
     - Test
     - Frozen RTL
     - Repaired copy
   * - a ring reset and then a core reset 3 or 4 ring cycles later set
       ``CONTROL`` and ``REPLAY_TIMEOUT`` to 0
     - ``directed-config-resets``
     - 37 of 95 trials read 0/0
     - 50 written, 45 reset values, never 0
   * - after leaving UP the scheduler sent frames it had started and words
       it had held through a PHY reset
     - ``directed-leave-up-*`` (3 cases)
     - 29 of 123, 9 of 48, 7 of 54 trials
     - pass
   * - a frame ending just before the word or row that ends UP was
       discarded
     - ``directed-core-frame_end``
     - 36 of 50 cases
     - pass
   * - a NAK due at leaving UP was lost, and the class sent none for the
       replay
     - ``directed-core-nak_exit``, ``directed-core-nak_phy_reset``
     - 25 of 34 cases; 14 errors in 22 cases
     - pass
   * - the first INIT word with restart seen carried the old credit limits
     - ``directed-core-restart_fields``
     - 6 of 20 phases
     - pass

Causes and mends:

- The status crossing's source reset cleared the request toggle and the
  held word. The ring side, not yet in reset, took the toggle as a transfer
  of the cleared word, reloaded the ring copy from it, and the core reset
  then sent that copy to the core. The held word has no reset now, so any
  transfer finds the last word sent. In the window where the resets meet,
  the outcome is the written or the reset values, depending on the cycle.
- The scheduler starts a frame up to three rows ahead of its output
  register and loaded rows with no term for the link state, and its output
  register kept a row through a PHY reset while ``link_state`` still showed
  UP for two cycles. Outside UP, and from the cycle after the lane FIFOs
  enter reset, only the frame whose header has gone into the lane FIFOs now
  continues. A waiting header is taken back, other frames are popped whole
  and replayed from the window on reaching UP, and a held marker, control
  or INIT word becomes filler while the lane side is in reset.
- The framing applied the current link state to a trailer that had
  arrived before the word that ended UP. Each gearbox entry now carries the
  link state at its arrival, and the framing judges the word by it.
- Link control cleared a due NAK on leaving UP, after the framing had
  disarmed the class. It now reports a NAK dropped unsent, and the framing
  re-arms the class. A NAK that left is not repeated.
- The INIT fields lag the restart seen flag by about four cycles after a
  partner restart. Control and INIT words are held for those cycles.

Faults of the first mends
-------------------------

Two more faults were found in the first version of the patch and mended
before any layout was signed off:

- The transmit unit testbench's send-order model was brought to the new
  rule, and its new header check failed the ``stale_restart`` case: a
  header waiting through a one-cycle gap in the gearbox's ready was
  accepted in the first cycle after the link left UP. The output
  register's valid is now masked by the header drop.
- A review of the patch showed a NAK taken into the output register in the
  last cycles of UP and then turned into filler by the lane reset, never
  sent and never re-armed (3 of 18 offsets). The scheduler now reports the
  NAKs of a control word that it turns into filler or hands to lane FIFOs
  in reset, link control re-arms those classes, and ``NAKS_SENT`` counts a
  NAK when its word goes into the lane FIFOs. ``directed-core-nak_phy_reset``
  covers it (6 errors on the first version, none now).

The review also found that "a reset holds every crossing idle" was not
true while a reset has reached only one side, and the specification now
says that a crossing may deliver its last word again then. It found a gap
that the specification does not close: a NAK that left in UP can reach a
partner that has already left UP, which ignores it, and the class stays
disarmed until the partner's replay timer runs.

Own checks of the speed grade
-----------------------------

``flow/views.tcl`` took the model check's reset tolerance and the reset
budgets from 909 ps. It now reads the core period from the level's
constraints. ``fast-model-check-period-fails`` feeds a model whose reset
slack lies 1 ps beyond the speed grade's tolerance, inside the one that
909 ps would give, and the comparison must refuse it. The four-state reset
check took 0.909 ns from its testbench. It now takes the period from the
constraints, and ``fast-reset-check`` ran at 0.800 ns and passed, while a
copy whose lane FIFO backlog flag never leaves its power-on unknown failed
(``fast-reset-check-fails``).

Equivalence with unknowns free
------------------------------

The job's reason for ``golden_x: dont_care`` named a read that was defined
before the freeze. The reference generator names the real unknown:

::

    Warning: [SV-276] rtl/llb_deskew_fifo.sv:164: this read of entry_word can pass
    the end of [0:23]: simulation gives x there, the netlist any value

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Job
     - Result
   * - eq-strict-synth
     - frozen, synthesized, depth 24
     - ``golden_x: free``
     - no answer after 1,478 s (exit 2)
   * - eq-strict-synth2
     - the same
     - ``golden_x: free``, ``unset_registers: chosen_after_reset``
     - no answer after 1,568 s (exit 2)
   * - eq-strict-compact, eq-strict-fast
     - compact derivative and speed grade, synthesized from the repaired RTL
     - ``golden_x: free``
     - no answer after 1,732 s and 1,736 s (exit 2)
   * - eq-strict-depth16
     - frozen RTL synthesized at depth 16
     - ``golden_x: free``
     - equivalent in 13 s

The option stays, with that reason, and ``make eq-strict`` repeats the
strict proofs outside CI.

Layouts and sign-off
--------------------

The compact derivative and the speed grade were laid out again from their
repaired RTL, and the metal revision's ECO ran again on the new compact
layout. Development runs on the working tree showed two faults of the flow
on the compact derivative, both mended before the release runs:

- The router's first call reached 4 violations by its seventh iteration
  and traded 2 to 15 of them for 16 more iterations, at up to 2.5 minutes
  each, and was stopped (run compact-1.6-route1). They were vias of
  neighbouring macro pins on one M5 track, which the repair rounds route
  again without the pin column blockages, so the first call now ends after
  24 iterations.
- Its sign-off failed electrical (run signoff-compact-dev)::

      fail slew/func/SS: 6 pins over; worst hold6961/Y 0.429 ns (at most 0.32)
      fail capacitance/func/SS: 1 pins over; worst hold6961/Y 23.19 fF (at most 23.04)

  Two ``HB1xp67`` hold buffers from the last hold repair on global routes
  drove receive write data shared by three register files. The route stage
  now extracts the routed design and repairs slew and load on extracted
  parasitics where a limit is broken. On the release layout it found 7
  pins and left none::

      ROUTE limits: 7 slew and load violations on extracted parasitics
      ROUTE limits: 0 slew and load violations after the repair

  On the speed grade it found none and changed nothing (its DEF equals the
  development layout made without the step).

The mutant check of the compact derivative caught 25 of 30 with the
testbench (run signoff-function-compact). The transmit stream testbench,
an extra bench of the three repaired levels, brought it to 26 of 30 and 20
of 20 (``tb/README.rst``, Draw of the repaired RTL).

Release runs (clean clone of 7dc656a, ``runs/release_1_6.rst``), at SS
with OCV:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact 1.5
     - Compact 1.6
     - Speed grade 1.5
     - Speed grade 1.6
     - Metal 1.5
     - Metal 1.6
   * - setup (SS)
     - +27.4 ps
     - +48.6 ps
     - +24.8 ps
     - +40.2 ps
     - +27.2 ps
     - +50.6 ps
   * - hold (FF)
     - +5.2 ps
     - +7.9 ps
     - +5.0 ps
     - +5.3 ps
     - +5.2 ps
     - +7.9 ps
   * - hold cells (at macro inputs)
     - 2,559 (1,182)
     - 3,304 (2,005)
     - 1,343 (626)
     - 1,417 (559)
     - as compact
     - as compact
   * - placed cells (synthesized)
     - 33,074 (26,869)
     - 34,274 (27,024)
     - 32,640 (27,077)
     - 32,926 (27,033)
     - 33,074
     - 34,274
   * - power
     - 92.1 mW
     - 91.8 mW
     - 94.5 mW
     - 94.6 mW
     - 92.1 mW
     - 91.8 mW

The worst setup path of the compact derivative and the metal revision is
still ``isp_ready`` to ``u_isp_out.skid_valid``. On the speed grade it is
now the fabric input's skid counter to the frame CRC.

Not recovered: the compact derivative's hold cells at macro inputs rose
from 1,182 to 2,005, above the plan's 1,241, and their cause at the macro
clock pins was not traced. Not run: the strict equivalence proof of the
metal revision's netlist.
