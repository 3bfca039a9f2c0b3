Testbench of the metal revision
===============================

The metal revision (``llb_bridge_metal``) adds the read-only register
``REVISION`` at ring address 0x0A, which reads 0x0001 and ignores writes. On
every other level 0x0A is an unused address that reads 0, and the locked
testbench checks it as such in its ``ring`` run. The testbench is therefore
copied to ``build/metal/tb`` and ``eco/revision_tb.patch`` is applied to the
copy (``eco/metal_bench.mk``). The metal revision's design file names the
copy, so the sign-off's bench, coverage and mutant runs use it.

What the patch checks
---------------------

Only the ``ring`` run changes. The other nine runs are the same as in the
locked bench.

- ``REVISION`` reads 0x0001 among the reset values after power-on.
- 0x0A leaves the list of unused addresses and 0x0B takes its place, so six
  unused addresses are still written with 0xFFFF and must read 0.
- 0xFFFF and then 0x0000 are written to ``REVISION``. After each write
  ``REVISION`` must read 0x0001, and ``ID``, ``CONTROL``,
  ``REPLAY_TIMEOUT``, ``LINK_STATUS`` and the six counters must read what
  they read before.
- A ring reset of the minimum length follows. ``REVISION`` is read in the
  first cycle that a controller may use, after the eight quiet cycles, and
  must return 0x0001 with the header marked done. The configuration and
  ``LINK_STATUS`` must read as before once a status copy has had time to
  arrive.

- After the run's final drain, a core reset alone of 500 ns (50 ring
  cycles) is given with the ring running. Four ring cycles after
  ``core_rst_n`` falls, ``LINK_STATUS`` must read 0, so the core reset has
  reached the ring copy of the status. ``REVISION`` is read next and must
  return 0x0001, and ``core_rst_n`` must still be low after that read.
- ``REVISION`` is read again in the first ring cycle after ``core_rst_n``
  rises (the header goes out at the first ``ring_clk`` edge after the
  release) and must return 0x0001. The ring side is still in reset then, and
  no status copy has arrived.
- A second core reset of the same length follows. Four ring cycles into it,
  ``ring_reset`` gives a ring reset of the minimum length, which therefore
  ends while ``core_rst_n`` is low. ``REVISION`` is read in the first cycle
  that a controller may use after it (eight quiet cycles) and must return
  0x0001 with the header marked done. ``core_rst_n`` must still be low after
  that read and the ``ID`` read that ``ring_reset`` makes after it.
- The link must then come up again, and the configuration, ``LINK_STATUS``
  and ``REVISION`` must read as before.

``ring_reset`` takes the register of its first read as an argument. The
``resets`` and ``reset_sweep`` runs still read ``ID`` there, with the same
message, so the stand-in's ``ring_leave_cycles`` bad input is unchanged.

The core reset steps stand after the drain, so every earlier step of the
run has the same stimulus as with the patch of release 1.4, and its log is
the same up to the drain (42,939.875 ns). A first version placed them
before the drain. It passed, but the sign-off's coverage of that version
(signoff-metal-bench15-dev) lost the branch ``if (up_exit)`` in ``llb_link_ctrl.sv`` line 140, which
the old run reaches during its drain, so the steps were moved. The run
now ends at 54.2 us instead of 42.9 us, because the link comes up once
more, so its watchdog goes from 60 to 75 us.

Runs
----

Every run is seed 1 at 0.909 ns, with the build folder's copies. The runs
of release 1.4 were made on uncommitted files on top of 5d8f60c, and those
of the core reset checks (the second table) on uncommitted files on top of
d99adcd. Each bench run used four threads, and at most two ran at once.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Design
     - Result
     - Logs
   * - metal-tb-rtl
     - ``make metal-bench``
     - ``build/metal/rtl``
     - 10 of 10 passed, 33,761 and 34,075 Mbit/s
     - ``build/metal/bench/logs``
   * - metal-tb-layout
     - ``make metal-bench-layout``
     - ``build/metal/llb_bridge.v`` (routed, four states from unknown)
     - 10 of 10 passed, 33,761 and 34,075 Mbit/s, 8 to 15 s a run
     - ``build/metal/bench-layout/logs``
   * - metal-tb-compact
     - ``make metal-bench-fails-compact``
     - ``build/gated/rtl`` (the compact derivative's RTL)
     - ``ring`` failed, first on ``REVISION``
     - ``build/metal/bench-compact/logs/ring.log``
   * - metal-tb-compact-layout
     - ``make metal-bench-layout-fails-compact``
     - ``build/compact/llb_bridge.v``
     - ``ring`` failed, first on ``REVISION``
     - ``build/metal/bench-layout-compact/logs/ring.log``
   * - metal-tb-cases
     - ``make metal-bench-fails-revision``
     - ``build/gated/rtl`` with each patch of ``tests/cases/metal_revision``
     - ``ring`` failed on each, first at its own check
     - ``build/metal/bench-cases/*/logs/ring.log``
   * - signoff-metal-function
     - ``signoff run signoff/llb_bridge_metal.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-metal-function``
     - ``build/metal/design.json``
     - lock, design, bench, coverage and mutants passed
     - ``build/signoff-metal-function``

The core reset checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Design
     - Result
     - Logs
   * - metal-tb-cases-before
     - ``make metal-bench-all BENCH_RUNS=ring METAL_BENCH_DIR=build/metal/bench-before/NAME METAL_BENCH_RTL=...``
       with the patch of release 1.4
     - ``build/gated/rtl`` with ``status_copy.patch`` or ``reloaded.patch``
     - ``ring`` passed on both
     - ``build/metal/bench-before/*/logs/ring.log``
   * - metal-tb-dev
     - as metal-tb-cases-before, with the steps before the drain
     - ``build/metal/rtl``, ``status_copy``, ``reloaded``
     - ``ring`` passed on the RTL and failed on both bad designs; not kept
       (see above)
     - ``build/metal/bench-dev``
   * - signoff-metal-bench15-dev
     - as signoff-metal-bench15, on the version of metal-tb-dev
     - ``build/metal/design.json``
     - bench and coverage passed, 457 of 464 branches; stopped during the
       mutants when the steps were moved
     - overwritten by signoff-metal-bench15
   * - metal-tb-rtl-2
     - ``make metal-bench``
     - ``build/metal/rtl``
     - 10 of 10 passed, 33,761 and 34,075 Mbit/s; ``ring`` ends at 54.2 us
     - ``build/metal/bench/logs``
   * - metal-tb-layout-2
     - ``make -o build/metal/llb_bridge.v metal-bench-layout``
     - ``build/metal/llb_bridge.v`` (routed, four states from unknown)
     - 10 of 10 passed, 33,761 and 34,075 Mbit/s, 7 to 14 s a run; netlist
       and DEF unchanged (SHA-256 before and after)
     - ``build/metal/bench-layout/logs``
   * - metal-tb-cases-2
     - ``make metal-bench-fails-revision``
     - ``build/gated/rtl`` with each patch of ``tests/cases/metal_revision``
     - ``ring`` failed on each of the five, first at its own check (see below)
     - ``build/metal/bench-cases/*/logs/ring.log``
   * - metal-tb-short-reset
     - ``make metal-bench-fails-short-reset``
     - ``build/metal/rtl``, bench with ``short_core_reset.tb.patch``
     - ``ring`` failed, first on the bench's own check of the core reset
     - ``build/metal/bench-short-reset/logs/ring.log``
   * - metal-tb-compact-2
     - ``make metal-bench-fails-compact``
     - ``build/gated/rtl``
     - ``ring`` failed, first on ``REVISION``
     - ``build/metal/bench-compact/logs/ring.log``
   * - signoff-metal-bench15
     - ``signoff run signoff/llb_bridge_metal.toml --only bench,coverage,mutants -j 2 --out build/signoff-metal-bench15``
     - ``build/metal/design.json``
     - bench, coverage and mutants passed
     - ``build/signoff-metal-bench15``

The layout run was given ``-o`` on the routed netlist, so that no stage of
the metal layout could run. metal-tb-cases-2 ran with a sixth entry,
``status_kept``, in which the ring copy of the status was cleared by a ring
reset alone. It passed the run, because the core side's reset of the
status crossing still loads zeros into the ring copy before the copy's own
reset would, so it is no bad input of the ``LINK_STATUS`` read and was
dropped. The target was not run again with the five entries that remain.

On the compact derivative's RTL and on its routed netlist the first error
of the ``ring`` run is the same::

    10409.040 ns ERROR register 0a reads 0000, expected 0001 (mask ffff)

The RTL run goes on to fail the write checks and the read after the ring
reset (``REVISION read in the first cycle allowed after a ring reset came
back as 1/400a 1/0000``). Those messages only repeat that the value is
missing, so each check also has a bad input of its own:

.. list-table::
   :header-rows: 1

   * - Case
     - Design
     - First error
   * - ``writable``
     - ``REVISION`` is a register reset to 0x0001 that takes writes
     - ``register 0a reads ffff, expected 0001``
   * - ``aliased``
     - ``REVISION`` reads 0x0001, but a write to 0x0A also writes
       ``REPLAY_TIMEOUT``
     - ``register 02 reads ffff, expected 0100``
   * - ``late``
     - ``REVISION`` reads 0x0001 only once five ring cycles have passed
       since the ring logic left reset
     - ``REVISION read in the first cycle allowed after a ring reset came
       back as 1/400a 1/0000``
   * - ``status_copy``
     - ``REVISION`` is a ring copy of a value sent with the core's status
       snapshot, cleared while the crossing is held in reset, as
       ``LINK_STATUS`` is
     - ``REVISION read during a core reset came back as 0000``
   * - ``reloaded``
     - ``REVISION`` is a ring register that a ring reset clears and the
       next status snapshot reloads, as the configuration registers are
     - ``REVISION (core reset asserted) read in the first cycle allowed
       after a ring reset came back as 1/400a 1/0000``

The ring logic leaves reset five cycles after ``ring_rst_n`` rises, and the
node takes the read's data flit at the fifth rising edge after that. In a
scratch copy the same design with four cycles in place of five passed the
run, so the read after the ring reset sits exactly at the first cycle in
which a controller can see the value.

With the patch of release 1.4, both ``status_copy`` and ``reloaded`` passed
the ``ring`` run (metal-tb-cases-before). Neither is read during a core
reset there, and after a ring reset alone the first status snapshot lands
before the first read allowed. With the new patch ``status_copy`` fails all
three reads across the core resets (0000 during the reset, 0000 in the
first ring cycle after it, and 1/400a 1/0000 after the ring reset inside
the second one). ``reloaded`` holds 0x0001 through a core reset alone and
fails only the read after the ring reset that ends inside the core reset,
because no status snapshot can load while the core reset is asserted.

The bench's own checks that its reads fall inside the core reset have a bad
input of their own, ``short_core_reset.tb.patch``, which cuts that core
reset to ten ring cycles. On the metal revision's RTL the run then fails
with::

    43059.040 ns ERROR core reset ended before the read of REVISION inside it
    43439.040 ns ERROR core reset ended before the first read allowed after the ring reset inside it

Both bad-input targets are prerequisites of ``make signoff-metal``.

Sign-off of the function groups
-------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 33 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  bench        15 of 15 items passed, 159 s
    PASS  mutants      2 of 2 items passed, 459 s
    figures: bench_rx_payload_mbps=33761 bench_tx_payload_mbps=34075

Coverage is 99.82% of lines (1,113 of 1,115) and 98.71% of branches (458 of
464), and the ``REVISION`` line of the read mux is covered. The mutants
caught are 26 of 30 in the whole draw and 19 of 20 in the control draw. The
survivors are mutants 5, 6, 25, 30 and 93, the same five as on the
released levels (testbench notes). No drawn mutant falls in the
``REVISION`` line. A stuck or inverted bit of its value fails the read of
the reset values, and a changed address bit leaves 0x0A reading 0, which
the same read catches.

The same groups on the patch with the core reset checks
(signoff-metal-bench15)::

    PASS  coverage     3 of 3 items passed, 195 s
    PASS  bench        15 of 15 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 672 s
    figures: bench_rx_payload_mbps=33761 bench_tx_payload_mbps=34075

.. list-table::
   :header-rows: 1

   * - Figure
     - Patch of release 1.4 (signoff-metal-function)
     - With the core reset checks (signoff-metal-bench15)
   * - lines
     - 99.82% (1,113 of 1,115)
     - 99.82% (1,113 of 1,115)
   * - branches
     - 98.71% (458 of 464)
     - 98.71% (458 of 464), the same six uncovered
   * - mutants, whole draw
     - 26 of 30
     - 26 of 30
   * - mutants, control draw
     - 19 of 20
     - 19 of 20
   * - survivors
     - 5, 6, 25, 30, 93
     - 5, 6, 25, 30, 93
   * - payload, receive and transmit
     - 33,761 and 34,075 Mbit/s
     - 33,761 and 34,075 Mbit/s

The core resets catch no further drawn mutant. Mutant 6 (``~config_send``
stuck at 1) still changes only the timing of configuration transfers, as
the testbench notes describe. The run used ``-j 2``, against ``-j 4`` for
signoff-metal-function, so its times are longer.

What is not checked
-------------------

- Closed: the patch of release 1.4 did not read ``REVISION`` during or
  after a core reset, and a design that took it from the core's status copy
  passed, because the first status copy after a ring reset lands before the
  first read allowed. The ``ring`` run now reads it during a core reset, in
  the first ring cycle after it and after a ring reset that ends inside a
  core reset, and both designs of that kind (``status_copy``, ``reloaded``)
  fail it.
- Each of those reads falls at one point of one core reset, with the clock
  phases of seed 1, and the core resets are 500 ns long, not the minimum of
  40 ns. A design that read ``REVISION`` wrong only at other points of a
  core reset would pass.
- The read of ``LINK_STATUS`` as 0 during the core reset has no bad input
  that fails it (the ``status_kept`` design above did not).
- The stand-in has no ``REVISION``, so the patched ``ring`` run is not run
  against it, and ``bench-selftest`` and its bad inputs stay with the
  locked bench.
- The patched bench runs at 0.909 ns and seed 1 only. The gate-level runs
  of the sign-off (``gatesim``) were not part of these runs, and neither
  was a whole sign-off of the metal revision.
- ``metal-bench-layout-fails-compact`` was not run again with the new
  patch. Its first error is in the reset values, which come before every
  changed step.
