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

``ring_reset`` takes the register of its first read as an argument. The
``resets`` and ``reset_sweep`` runs still read ``ID`` there, with the same
message, so the stand-in's ``ring_leave_cycles`` bad input is unchanged.

Runs
----

Every run is seed 1 at 0.909 ns, on uncommitted files on top of 5d8f60c,
with the build folder's copies. Each bench run used four threads.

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

The ring logic leaves reset five cycles after ``ring_rst_n`` rises, and the
node takes the read's data flit at the fifth rising edge after that. In a
scratch copy the same design with four cycles in place of five passed the
run, so the read after the ring reset sits exactly at the first cycle in
which a controller can see the value.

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

What is not checked
-------------------

- ``REVISION`` is not read during or after a core reset. A design that took
  it from the core's status copy would pass, because in this RTL the first
  status copy after a ring reset lands before the first read allowed.
- The stand-in has no ``REVISION``, so the patched ``ring`` run is not run
  against it, and ``bench-selftest`` and its bad inputs stay with the
  locked bench.
- The patched bench runs at 0.909 ns and seed 1 only. The gate-level runs
  of the sign-off (``gatesim``) were not part of this run.
