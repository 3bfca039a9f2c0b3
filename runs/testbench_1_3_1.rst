Testbench at any core period (release 1.3.1)
============================================

Release 1.3 left the speed grade open on the restart run at 0.800 ns. The
run waits, before it sends an INIT word to a bridge in UP, until the
partner has received ``ceil(1024 x 4 x core_period / 3.430) + 1`` rows with
no INIT word from the bridge. That count takes one issued row every four
core cycles, which holds only at a core period of 0.8575 ns or more. The
speed grade holds idle rows at the lane rate, so at 0.800 ns the bench
waited 957 rows where 1,024 issued rows take at least 1,024, and the bridge
correctly kept its answer back. We changed the bench, not the design.

Cause and fix
-------------

Run tb-before is the testbench of 7e2a7a0 on the speed grade's RTL at
0.800 ns (the restart run alone)::

    9078.905 ns power-on: bridge has answered an INIT word in UP
    22325.565 ns ERROR bridge did not answer an INIT word received while UP

The wait is now 1,024 rows at the slower of four core cycles and one lane
row, plus the five words a lane that the filler hold lets queue where it
acts, plus one row for the partner's edge. In run tb-1.3.1 (the testbench
of eb366bb) the restart run prints::

    answer spacing: waiting for 1087 rows with no INIT word from the bridge    (0.909 ns)
    answer spacing: waiting for 1030 rows with no INIT word from the bridge    (0.800 ns)

and passes on the speed grade's RTL at 0.800 ns. At 0.909 ns the wait is
the earlier figure, so the released levels see the same stimulus up to the
configuration writes that every run now makes near its end.

Reading the other conversions of rows and core cycles into time found one
more place that assumed the product's period: the core reset sweep stepped
a quarter PHY cycle, longer than a core cycle at 0.800 ns. It now takes
``ceil(PHY_PERIOD / core_period)`` steps, 4 at 0.909 ns and 5 at 0.800 ns.
The testbench notes list every place and why it holds.

Runs of tb-1.3.1
----------------

Every run is seed 1 unless stated, on the main build folder's RTL copies.

.. list-table::
   :header-rows: 1

   * - Design
     - Period
     - Runs passed
     - Payload rx / tx (Mbit/s)
   * - stand-in
     - 0.909 and 0.800 ns
     - 10 and 10
     - --
   * - stand-in, 15 bad inputs
     - 0.909 and 0.800 ns
     - 30 of 30 failed as they must
     - --
   * - speed grade's RTL (both patches)
     - 0.800 ns
     - 10
     - 33,504 / 34,075
   * - speed grade's RTL (both patches)
     - 0.909 ns
     - 10
     - 33,599 / 34,075
   * - clock-gated RTL
     - 0.909 ns
     - 10
     - 33,761 / 34,075
   * - frozen RTL
     - 0.909 ns
     - 10
     - 33,761 / 34,075

The payload figures of the gated and frozen RTL are those of release 1.3.
The new port checks on the speed grade's RTL:

- link enable 1: a marker row or INIT word 3.6 ring cycles after the write
  at 0.800 ns (3.5 at 0.909 ns), against 64 ring cycles and 129 rows.
- ``REPLAY_TIMEOUT``: first timeout replay 878 ns after the acknowledgements
  for 819 ns written (0x0040, 0.800 ns) and 1,670 ns for 1,638 ns (0x0080);
  1,026 ns for 931 ns at 0.909 ns. The allowance is -50 to +600 ns.
- the core copy took every write within 1.27 ring cycles.

The stand-in's bad inputs of the new checks fail with::

    answer_gap_rows=1000000  restart  bridge did not answer an INIT word received while UP
    answer_gap_rows=0        restart  INIT answers 4 rows apart
    enable_delay_rows=140    ring     link enable write 1 (CONTROL 1 at 37109.040 ns) not in effect at the lanes: no marker row or INIT word 108.4 ring_clk cycles after it
    config_delay_cycles=200  resets   replay timeout write (0080 at 33349.040 ns) not in effect at the lanes: first timeout replay 988 ns after the last acknowledgement, expected 1862 ns

Sign-off of the testbench checks
--------------------------------

Run signoff-fast-tb ran ``signoff run signoff/llb_bridge_fast.toml --only
bench,coverage,mutants,gatesim`` on the main build folder's speed grade
with an empty ``tb/pending``::

    PASS  coverage     3 of 3 items passed, 120 s
    PASS  bench        15 of 15 items passed, 151 s
    PASS  gatesim      20 of 20 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 362 s
    figures: bench_rx_payload_mbps=33504 bench_tx_payload_mbps=34075

Coverage is 99.55% of lines (1,116 of 1,121) and 98.28% of branches (457
of 465). The mutants caught are 26 of 30 in the whole draw and 19 of 20 in
the control draw. Mutants 5, 6, 25 and 30 survive, as on the other levels,
mutant 93 is caught by the ``reset_sweep`` run, and mutant 108 survives.
No drawn mutant falls in the filler hold.

Mutant 108
----------

Mutant 108 keeps ``ctl_pending`` set across a change of link state. By hand
on a copy of the speed grade's RTL (run m108-hand, the ten runs at seeds 1
to 3), 21 of 30 runs failed at 0.909 ns and 1 of 30 at 0.800 ns, each on
an INIT word in UP that the bridge left unanswered::

    9939.385 ns ERROR power-on: bridge did not answer an INIT word received in UP

The stale INIT word is sent only when the partner's word that takes the
bridge to UP decodes in the cycle or two in which the bridge's next INIT
word is due. At 0.800 ns the filler hold ties the bridge's rows to the lane
rate, and that cycle is seldom met. We added twelve restart episodes to the
restart run with the partner's INIT words 4 to 7 rows apart, each followed
by the answer check. They caught the mutant once more at 0.909 ns (seed 3)
and not at 0.800 ns (seeds 1 to 3, 36 episodes), so the sign-off's run at
0.800 ns leaves it alive, and it stays a listed weakness of the bench.
