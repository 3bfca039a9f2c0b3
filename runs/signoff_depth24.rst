Routed depth-24 layout and whole sign-off runs
==============================================

These runs take the depth-24 netlist (``build/synth/llb_bridge.v``, 25,591
synthesized cells, 9,283 flops) through every stage to GDS in
``build/flow``, with ``NUM_CORES`` = 8 and the route stages on 8 threads,
and then through the whole sign-off command in both modes at SS, TT and FF.
Each sign-off run had its own output folder.

First layout and run (flow-d24, signoff-w1)
-------------------------------------------

The layout was made from commit ffced1d's flow and constraints, in 14.5
minutes, with 0 global-route overflow and 0 detailed-route violations after
two further router calls. The flow's own timing of the routed layout gave
+63.0 ps of setup at SS and +10.2 ps of hold at FF.

The whole run (15 min 46 s) failed three checks and left three open:

.. code-block:: text

    fail slew/func/SS: 1 pins over; worst hold9865/Y 0.4252 ns (at most 0.32)
    fail removal/shift/SS: -0.010999 ns (at least 0), ring_rst_n to u_core_ring_rst.release_chain[2]$_DFF_PN0_/RESETN; 3 of 21 endpoints miss
    fail pending/*: nothing fails under the pending row llb_bridge:gatesim: remove the row
    fail pending/*: nothing fails under the pending row llb_bridge:rtl: remove the row
    fail all: 83.333 % (at least 85), 25 of 30 caught

- ``hold9865`` is a BUFx2 put in by hold repair at global route, after that
  stage's slew repair, on a net of write data that one driver shares with
  nine register-file pins of a bank group. The global-route stage now runs
  slew and load repair once more after hold repair, and hold repair after
  that.
- The shift constraints give each reset pin an input delay against every
  clock whose synchronizers it reaches. A delay against ``ring_clk`` was
  then checked for removal at a ``core_clk`` release chain, across clocks
  that are unrelated. Hold and removal from the reset pins are now false
  only between different clocks (six exceptions, with their reason), as for
  every other crossing. Static timing of the same routed layout with the new
  constraints gave +38.6 ps of removal at SS as the worst release chain.
- Gate simulation (the synthesized and the routed netlist, three random
  starts and all ones) and the RTL comparison passed, so their open rows
  were removed.

A second flow run from the same files into ``build/flow-rerun`` gave the
same placed DEF, final DEF, netlist and chains file, byte for byte. The GDS
files differ only in the time stamps that the writer puts in them.

Second layout and run (flow-d24b, signoff-w2)
---------------------------------------------

The layout was made from commit f19c680 with the frozen outline, in 4
minutes 20 seconds (the detailed route took 140 s). The extra slew repair
added 314 cells. The whole run (about 15 minutes) passed 26 checks, with
mutants and the record left open:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        45 of 45 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF OPEN llb_bridge (not signed off): 26 passed; open: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - signoff-w1
     - signoff-w2
   * - placed cells (taps apart)
     - 37,681
     - 37,995
   * - utilization (%)
     - 64.8
     - 65.0
   * - setup slack, func SS / TT / FF (ps)
     - +66.2 / +135.8 / +173.1
     - +48.4 / +126.0 / +166.6
   * - hold slack, func SS / TT / FF (ps)
     - +27.6 / +16.3 / +9.6
     - +27.6 / +16.2 / +9.5
   * - hold and removal slack, shift SS / FF (ps)
     - -11.0 / -18.2
     - +21.8 / +5.7
   * - worst slew over the Liberty limit
     - 1 pin (0.425 ns)
     - none
   * - clock skew, port skew (ps)
     - 13.2, 9.1
     - 13.5, 8.7
   * - clock slew at TT (ps, limit 60)
     - 41.4
     - 41.3
   * - power (mW), IR drop (%)
     - 191.1, 2.42
     - 191.2, 2.42
   * - DRC markers outside the stock rules, LVS
     - 0, pass
     - 0, pass

The worst setup path at SS runs from ``isp_ready`` to the ISP skid
register's valid flop. It starts 590 ps into the cycle by the port budget
and passes three buffers that hold repair put in for the port's minimum
input delay of 0 (78 ps). In signoff-w1 the port buffer and the OR3 after
it were SLVT (BUFx6f, OR3x1). After the second slew repair they are LVT
(BUFx3, OR3x2) and 18 ps slower, which accounts for the drop from +66 to
+48 ps. This is the path that the kit update's added wire capacitance will
reach first.

Not checked in these runs: the lock comparison (both ran from a copy of the
checkout outside its usual folder, where the locked limits are not found),
antennas (the kit has no antenna rules) and the record, which is written by
the run from the final commit.

Recorded and final runs (signoff-final, signoff-pass)
-----------------------------------------------------

With the bench's new frame and answer checks (commit 087f437), ``make
signoff SIGNOFF_ARGS=--record`` ran the own checks of the routed layout and
then the whole sign-off from the main checkout, where the locked limits are
compared. The layout was not rebuilt, since no input of a stage had
changed. The run took 20 min 25 s, passed 28 checks, mutants among them,
and failed only on the open row of the record that it wrote:

.. code-block:: text

    PASS  lock         2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
    fail pending/*: nothing fails under the pending row llb_bridge:record: remove the row
    SIGNOFF FAIL llb_bridge (not signed off): 28 passed; failed: record

Its figures equal those of signoff-w2 above. ``runs/signoff.csv`` holds
them, and the row was removed before the next run.

``make signoff`` from commit 84e9984 then ran the own checks and the whole
sign-off again on the same layout (14 min 54 s for the sign-off). Every
check passed, the record within 2% of ``runs/signoff.csv``:

.. code-block:: text

    PASS  slack        45 of 45 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS llb_bridge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks in the same call passed: latency (9 cycles), the four-state
reset check, the floorplan and scan checks, the cell count, SLVT share and
outline of the routed layout, and the scan shift through all 32 chains,
each with its bad input failing as it must. Still open is the planned cell
count: 37,995 placed cells against about 50,000, of which 8,463 are hold
buffers (6,172 of them between scan stages, where the 10 ps hold margin
and 10 ps of uncertainty meet a direct flop-to-flop link at FF).

The same ``make signoff`` in a fresh clone of commit 9a0090b, with an empty
build folder, took 20 min 21 s from synthesis to verdict and gave the same
netlist and final DEF, byte for byte, and ``SIGNOFF PASS llb_bridge: 28
passed``. The lock was not applicable there, because the clone's folder has
no locked limits beside it.
