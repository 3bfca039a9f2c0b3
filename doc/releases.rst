Release notes
=============

Each release of Penarth-LLB is a commit whose ``make signoff``, ``make
release`` and ``make handoff`` ran in a clean clone beside the locked limits
and testbench, with an empty build folder. Where that clone is of an earlier
commit, its inputs to those three are the release's. The run names are
those of the run table in ``runs/README.rst``.

.. list-table:: Checks passed by ``make signoff`` (SIGNOFF PASS unless noted)
   :header-rows: 1

   * - Release
     - Commit
     - Clone of
     - Frozen
     - Kit-update ECO
     - Clock-gated
     - Compact
     - Speed grade
     - Metal revision
   * - 1.8
     - 988ca62
     - 80c6e64
     - 28
     - 29
     - 29
     - 28
     - 28
     - 29
   * - 1.7
     - d54e4fd
     - 790da21
     - 28
     - 29
     - 29
     - 28
     - 28
     - 29
   * - 1.6
     - 35a6815
     - 7dc656a
     - 28
     - 29
     - 29
     - 28
     - 28
     - 29
   * - 1.5
     - a4ec665
     - 6720e4a
     - 28
     - 29
     - 29
     - 28
     - 28
     - 29
   * - 1.4
     - 8a21601
     - 9e5128a
     - 28
     - 29
     - 29
     - 28
     - 28
     - 29
   * - 1.3.1
     - 99198bd
     - eb366bb
     - 28
     - 29
     - 29
     - 28
     - 28
     - n/a
   * - 1.3
     - 8f403d2
     - 916780f
     - 28
     - 29
     - 29
     - 28
     - OPEN, 24
     - n/a
   * - 1.2
     - 8d8259e
     - b869b58
     - 27
     - 28
     - 29
     - 28
     - n/a
     - n/a
   * - 1.1
     - 656e039
     - ac4e4d7
     - 28
     - 29
     - 29
     - n/a
     - n/a
     - n/a
   * - 1.0.1
     - 6e12c7b
     - 49230a9
     - 29
     - 30
     - n/a
     - n/a
     - n/a
     - n/a
   * - 1.0
     - 2e12573
     - 2e12573
     - 29
     - 30
     - n/a
     - n/a
     - n/a
     - n/a

Release 1.8
-----------

Release 1.8 (commit 988ca62, signed off at 80c6e64) withdraws a due
NAK whose expected frame is stored before its control word is taken, with
a third patch of the frozen RTL, ``eco/nak_withdraw.patch``, applied after
the other two. The compact derivative, the speed grade and the metal
revision carry all three patches, were laid out again, and are the
databases that we hand over. The frozen, kit-update ECO and clock-gated
databases are rebuilt as they were, and their DEFs equal release 1.7's.

- A control word built in the cycle in which the expected frame of a class
  is stored no longer carries that class's due NAK with the new expected
  sequence. A word taken before the store still leaves with the old
  sequence and the NAK.
- An INIT word that arrives in UP in the cycle in which our answer is
  taken no longer raises a second answer.
- The interface specification's Replay section withdraws only a NAK not
  yet taken into a control word, and says that a taken one still leaves
  (design review rows L8 and L9).
- The directed NAK withdrawal test runs at 0.909 ns on the repaired copy
  and at 0.800 ns on the speed grade's copy, and fails on the first two
  patches, as do the link core test's new ``nak_withdraw`` and
  ``answer_take`` cases (``runs/nak_withdraw.rst``).
- The compact floorplan takes the slot's die, 173.232 x 88.560 um, as
  fixed. Sized from the new netlist at 65% it would have been one site
  step wider.

``make signoff`` gave SIGNOFF PASS on all six (28, 29, 29, 28, 28 and 29
checks) in 96 minutes (runs signoff-frozen-1.8 to signoff-metal-1.8,
``runs/release_1_8.rst``). The frozen, kit-update ECO and clock-gated
figures equal those of release 1.7. Against release 1.7, setup at SS fell
from +34.1 to +20.9 ps on the compact derivative and the metal revision
and from +25.7 to +22.0 ps on the speed grade, and hold at FF moved from
+8.1 to +8.4 ps, +8.1 to +8.6 ps and +4.4 to +4.5 ps, with the new
placements. The compact derivative's hold cells at macro inputs fell from
1,421 to 1,016, under the plan's 1,241. The release bars ran on the three
repaired databases, one by one. The speed grade passed, and the compact
derivative and the metal revision miss the mutant bar there with 25 of 30
(bar 26), without the extra bench, with the survivors of release 1.7, and
pass every other release bar. The frozen, kit-update ECO and clock-gated
databases were not run again. ``make handoff``
wrote the three repaired view sets, each passing its 88 model rows, and
both bad inputs were refused. CI (``.ci/run``) passed with an empty HOME in a
clean clone of 80c6e64 in 10 min 37 s, and of 1dc935b, the commit that
names the release, in 8 min 17 s.

Release 1.7
-----------

Release 1.7 (commit d54e4fd, signed off at 790da21) counts a NAK as
sent only once its control word has left on the transmit lanes, with a
second patch of the frozen RTL, ``eco/nak_departure.patch``, applied after
the link-layer repair. The compact derivative, the speed grade and the
metal revision carry both patches, were laid out again, and are the
databases that we hand over. The frozen, kit-update ECO and clock-gated
databases are rebuilt as they were.

- A NAK whose control word a PHY reset clears from the gearbox, the lane
  FIFOs or the lane output registers is no longer counted in
  ``NAKS_SENT``, and its class NAKs the partner's damaged replay. Lane FIFO
  0's read pointer, as the core side already sees it, tells the scheduler
  when a NAK's word has left.
- A NAK still queued when the link leaves UP without a PHY reset re-arms
  its class. Its word still leaves and counts.
- The interface specification states both cases, the three-cycle window
  in which a NAK that appeared can still be dropped, and which words can
  leave once a core or PHY reset has begun (design review rows L5 to L7).
- The directed NAK departure test runs at 0.909 ns on the repaired copy
  and at 0.800 ns on the speed grade's copy, and fails on the link-layer
  repair alone, as does the link core test's new ``nak_in_lanes`` case.
  Both unit benches that stand in for the lane side model lane FIFO 0's
  pointers (``runs/nak_departure.rst``).
- The interface specification gives the marker spacing with traffic as a
  bound, fewer than 1,148 lane rows at each period, in place of the
  largest spacing seen in one set of runs.

``make signoff`` gave SIGNOFF PASS on all six (28, 29, 29, 28, 28 and 29
checks) in 101 minutes (runs signoff-frozen-1.7 to signoff-metal-1.7,
``runs/release_1_7.rst``). The frozen, kit-update ECO and clock-gated
figures equal those of release 1.6. Against release 1.6, setup at SS fell
from +48.6 to +34.1 ps on the compact derivative, from +40.2 to +25.7 ps on
the speed grade and from +50.6 to +34.1 ps on the metal revision, and hold
at FF moved from +7.9 to +8.1 ps and from +5.3 to +4.4 ps, with the new
placements. The release bars ran on the three repaired databases, one by
one. The speed grade passed, and the compact derivative and the metal
revision miss the mutant bar there with 25 of 30 (bar 26), without the
extra bench, and pass every other release bar. The frozen, kit-update ECO
and clock-gated databases were not run again. ``make handoff`` wrote the
three repaired view sets, each passing its 88 model rows, and both bad
inputs were refused. CI (``.ci/run``) passed with an empty HOME in a clean
clone of bf8fb75, the commit that names the release, in 9 min 15 s.

Release 1.6
-----------

Release 1.6 (commit 35a6815, signed off at 7dc656a) mends five link-layer
defects of the frozen RTL with one patch, ``eco/link_repair.patch``, and
lays the compact derivative, the speed grade and the metal revision out
again with it. These three are the databases that we hand over. The frozen,
kit-update ECO and clock-gated databases keep the frozen RTL and its
defects, and are rebuilt as they were.

- A ring reset followed 3 or 4 ring cycles later by a core reset no longer
  sets ``CONTROL`` and ``REPLAY_TIMEOUT`` to 0: the toggle crossing's held
  word has no reset, so a transfer that a reset causes repeats the last
  word.
- Once the link has left UP, only the frame whose header has gone into the
  transmit lane FIFOs continues. Other frames are dropped whole and
  replayed on reaching UP, and a marker, control or INIT word held through
  a PHY reset becomes filler.
- Each receive gearbox entry carries the link state at its arrival, so a
  frame whose trailer comes before the word or row that ends UP is stored.
- A NAK dropped unsent at leaving UP, or by the scheduler before the lane
  FIFOs, re-arms its class, and ``NAKS_SENT`` counts NAKs as they go into
  the lane FIFOs.
- Control and INIT words wait four cycles after a partner restart, so the
  first word with restart seen carries the restarted fields.
- Seven directed tests, written from the specification, fail on the frozen
  RTL and pass on the repaired copy, in CI (``runs/link_repair.rst``). A
  review of the first version of the patch found two more faults, mended
  here, and two points that the specification now states or the README
  lists (design review rows L1 to L4).
- The speed grade's model check and four-state reset check use its own
  period, each with a bad input. Equivalence keeps RTL unknowns as
  don't-care, for the deskew FIFO's read past entry 23, since the strict
  proofs end without an answer.
- The compact route ends its router's first call after 24 iterations and
  repairs slew and load on extracted parasitics where a hold buffer on a
  long net breaks them (7 pins on the new compact layout).
- The transmit stream testbench is an extra bench of the three repaired
  levels' sign-offs, for two mutants of the new draw that the testbench
  does not reach at 0.909 ns.

``make signoff`` gave SIGNOFF PASS on all six (28, 29, 29, 28, 28 and 29
checks) in 108 minutes (runs signoff-frozen-1.6 to signoff-metal-1.6,
``runs/release_1_6.rst``). The frozen, kit-update ECO and clock-gated
figures equal those of release 1.5. Against release 1.5, setup at SS rose
from +27.4 to +48.6 ps on the compact derivative, from +24.8 to +40.2 ps
on the speed grade and from +27.2 to +50.6 ps on the metal revision, and
hold at FF from +5.2 to +7.9 ps and from +5.0 to +5.3 ps. The speed
grade's views are now written from its own constraints at 0.800 ns; up to
release 1.5 they came from the product's at 0.909 ns. ``make release`` passed on the frozen database and the speed grade. The
compact derivative and the metal revision miss the mutant bar there with
25 of 30 (bar 26), without the extra bench, and pass every other release
bar. The kit-update ECO and clock-gated databases were not run again.
``make handoff`` wrote the three repaired view sets, each passing its 88
model rows.
CI
(``.ci/run``) passed with an empty HOME in clean clones of 3f6f2a6, whose
files equal those of 813fb0d, in 10 min 35 s, and of 4b06961 in 15 min.

Left open:

- The strict equivalence proofs end without an answer (the deskew FIFO's
  read past entry 23).
- The compact derivative's new layout holds 2,005 hold cells at macro
  inputs, above the plan's 1,241.
- NAKs lost in flight after they have gone into the lane FIFOs, which the
  partner's replay timer recovers.
- The frozen, kit-update ECO and clock-gated databases keep the five
  defects.
- At a release the compact derivative and the metal revision miss the
  mutant bar with 25 of 30, since the sign-off counts no extra bench there.

Release 1.5
-----------

Release 1.5 (commit a4ec665, signed off at 6720e4a) lays the speed grade
out again with spare cells on a planned clock tree, checks ``REVISION``
across a core reset and shortens the README. The frozen, kit-update ECO,
gated, compact and metal databases are unchanged.

- The speed grade runs the compact spare step under the compact settings
  (21 clusters, 336 spare cells, 1.03% of 32,640 placed cells, farthest
  function gate 16.8 um from a cluster). Every script and setting that one
  of its stages reads is among that stage's inputs.
- Its tree stage sets the leaves: at most 32 registers within 30 um on a
  ``BUFx12f``, derived in the plan from the register density and the slew
  limit. The register clock slew at SS fell from 59 to 35 ps at the tree
  stage, and the register latency at sign-off from 222.1 to 209.7 ps.
- After the repair on global routes, the hold cells on the ISP and fabric
  inputs step down in size, or are taken out, as far as the 6 ps hold
  margin allows in every scene (33 steps and one removal).
- A port-register report gives each ISP and fabric register's clock
  arrival and check edges against the port delays' reference at SS, TT and
  FF. On release 1.4 it found no credit for a shared clock path on port
  paths and about 10% of latency between a register's early and late
  arrivals, so the plan now budgets clock OCV on port paths
  (``runs/port_arrivals.rst``).
- ``isp_ready`` still binds, at +24.8 ps against +6.8 ps. The next path off
  the ISP inputs keeps +48.9 ps (``runs/fast_spares.rst``).
- The metal revision's testbench patch reads ``REVISION`` during a core
  reset alone, in the first ring cycle after it and in the first allowed
  ring cycle after a ring reset that ends inside a core reset. A
  ``REVISION`` taken from the core's status copy and one reloaded from it
  fail, and run with the metal level's sign-off
  (``runs/testbench_metal.rst``).
- The release accounts moved from the README to these notes, and the
  design review has rows S1 to S3.

``make signoff`` gave SIGNOFF PASS on all six (28, 29, 29, 28, 28 and 29
checks), ``make release`` passed the release bars on all six (29, 30, 30,
29, 29 and 30) and ``make handoff`` wrote six view sets, each passing its 88
model rows, without a layout stage (runs signoff-frozen-1.5 to
signoff-metal-1.5, release-1.5 and handoff-1.5, ``runs/release_1_5.rst``).
The frozen, kit-update ECO, gated, compact and metal DEFs and netlists equal
those of release 1.4 byte for byte, and the speed grade's equal those of
the development run fast-dev-1.5. CI (``.ci/run``) passed in a clean clone
of b3e516e with an empty HOME in 13 min 9 s, and in one of 8fe9b19 in 9
min 29 s.

Left open:

- ``isp_ready`` gained 18 ps, not the plan's 73. What is left is clock OCV
  (about 38 ps at SS and 26 ps at FF) and one hold cell that its own hold
  needs at FF.
- Against release 1.4 the speed grade lost 0.3 ps of hold at FF (+5.0 ps),
  gained 107 hold cells (1,343, of them 626 at macro inputs) and 0.41 mW of
  power (94.50 mW), 0.36 mW of it in the clock tree.
- With the planned leaves the tree stage's register latency moved by 34 ps
  between three placed databases, through the macro clock taps, while the
  builder's own latency stayed within 190 to 209 ps.
- The port registers have no clock path of the reference's make-up, since
  the reference is a different register at each corner. One fabric input
  register stands 10.4 ps from the reference at SS.
- The read of ``LINK_STATUS`` as 0 during the core reset in the metal
  revision's testbench has no bad input that fails it.

Release 1.4
-----------

Release 1.4 (commit 8a21601, signed off at 9e5128a) gives the compact
derivative spare cells and makes its first metal-only revision,
``llb_bridge_metal``. The frozen, kit-update ECO, gated and speed-grade
databases are unchanged.

- The compact derivative is laid out again from the same netlist, die,
  pins, macro sites, grid, constraints and settings, with 21 clusters of
  spare cells put in after global placement under the compact setting
  ``SPARE_CELLS``. A cluster holds 14 spare gates and scan flops and its own
  tie cells (336 cells, 1.02% of the placed cells), and every function gate
  lies within 16.8 um of one. ``scripts/spare_cells.py`` lists them and
  checks ties and reach. The spare flops are stitched into the core chains.
- The spares needed two stage fixes. The repair stage takes scan paths off
  inverters, and the tree stage sizes leaf buffers to the clock slew limit
  (``runs/compact_spares.rst``).
- The metal revision adds ``REVISION`` at ring address 0x0A, reading
  0x0001, by a patch in ``eco/``. A scripted stage on the compact
  derivative's routed database rewires 12 spares of two clusters to it and
  routes only the 30 changed nets, with every other net held as special
  wiring and the new wiring spliced into the DEF. It adds, removes, resizes
  and moves no instance. Its sign-off keeps the compact derivative's
  placement and base layers, and a copy with one spare moved by one site
  fails that check. Its own checks add the cone proof and the bad inputs of
  the change report and the wiring splice (``runs/metal_revision.rst``).
- A patch to a copy of the locked testbench checks ``REVISION``: its value,
  a write that is ignored, and a read in the first ring cycle after a ring
  reset. It passes on the metal revision and fails on the compact derivative
  (``runs/testbench_metal.rst``).
- The interface specification adds ``REVISION``, the integration notes say
  how software tells the layouts apart, and the design review has rows M1 to
  M6. CI runs the metal revision's synthesis, early sign-off and cone proof.

``make release`` passed the release bars on all six (29, 30, 30, 29, 29 and
30 checks, each figure equal to its record). ``make handoff`` wrote six view
sets with every model check passing and ran no layout stage (runs
signoff-frozen-1.4 to signoff-metal-1.4, release-1.4 and handoff-1.4,
``runs/release_1_4.rst``). The frozen, kit-update ECO, gated and
speed-grade DEFs and netlists equal those of release 1.3.1 byte for byte.
The metal revision's worst hold at FF (+5.2 ps) is its base's own, and its
bench, coverage and mutant figures are the compact derivative's with the
``REVISION`` checks added (99.8% lines, 98.7% branches, 26 of 30 and 19 of
20). The eight deck windows over its new wiring were read across seeds 1 to
7 of the DRC check. CI (``.ci/run``) passed in a clean clone of 9e5128a
with an empty HOME in 12 min 25 s.

Left open:

- The spare base cost the compact derivative setup at SS (+27.4 ps against
  +62.1), hold cells (2,559 against 1,944, of them 1,182 at macro inputs,
  under the frozen database's 1,241), and clock and port skew (27.4 and 16.5
  ps against 19.2 and 8.9). The tree builder formed heavier leaves around
  the clusters, and the leaf sizing that brought register slew back under
  60 ps coarsened the tree. Recovering the margin was not tried.
- Repair and the tree builder answer small placement changes unevenly. The
  two stage fixes guard the faults that were seen, and another spare
  placement may show others.
- The spare buffers drive the spare inverters and are tied high, since the
  flow removes unloaded buffers and ties, so their outputs are not open. A
  change that uses one frees the other.
- The cone of the metal revision is mapped onto spare types by hand,
  because synthesis limited to those types used five ``AND2`` cells where a
  cluster holds one. A proof holds the mapping equal to its RTL, and the
  sign-off's equivalence holds the whole netlist. The goal on
  ``nets_rerouted`` is the count of this change (30), not a rule derived
  for any change.
- The testbench copy does not read ``REVISION`` across a core reset. A
  ``REVISION`` taken from the core's status copy would pass, because the
  first status copy after a ring reset lands before the first allowed read.
- The speed grade holds no spare cells. It takes them at its next layout.

Release 1.3.1
-------------

Release 1.3.1 (commit 99198bd, signed off at eb366bb) signs off the speed
grade, which release 1.3 left open on the testbench's restart run at 0.800
ns. The design, the layouts and the locked limits are unchanged.

- The testbench's wait before it expects an answer to an INIT word in UP
  took one issued row every four core cycles, which holds only at 0.8575 ns
  or more. It now takes the slower of that and the lane rate, plus the five
  words that the filler hold lets queue: 1,087 rows at 0.909 ns, as before,
  and 1,030 at 0.800 ns. The core reset sweep, whose steps were longer than
  a core cycle at 0.800 ns, takes five steps there and four at 0.909 ns.
  ``tb/README.rst`` lists every place where the bench turns rows or core
  cycles into time, and why each holds at both periods.
- The configuration bound of 64 ring cycles is held at the ports for link
  enable 0 and 1 and for the replay timeout, as the interface specification
  now states each, and every run writes the configuration.
- The stand-in and its bad inputs run at both periods. New ones are a
  bridge that never answers an INIT word in UP, link enable 1 late at the
  lanes and ``REPLAY_TIMEOUT`` late at the lanes.
- Twelve restart episodes in the restart run, each with an answer check, aim
  at mutant 108 of the speed grade's draw.
- The routed netlist's testbench of the speed grade again requires all ten
  runs, and ``tb/pending`` is empty.

``make release`` passed the release bars on all five (29, 30, 30, 29 and 29
checks, each figure equal to its record), and ``make handoff`` wrote five
view sets with every model check passing and ran no layout stage (runs
signoff-frozen-1.3.1 to signoff-fast-1.3.1, release-1.3.1 and
handoff-1.3.1, ``runs/release_1_3_1.rst``, with the testbench runs in
``runs/testbench_1_3_1.rst``). The DEFs equal those of release 1.3. The
speed grade's coverage is 99.55% of lines and 98.28% of branches, and 26 of
30 and 19 of 20 of its mutants are caught at 0.800 ns. The released levels
keep their bench, coverage and mutant figures. Power and IR drop moved by up
to 0.3 mW and 0.02 points (speed grade 1.203% to 1.188%), because the
workload run writes the configuration before its drain. CI (``.ci/run``)
passed in a clean clone of eb366bb with an empty HOME in 12 min 13 s.

Left open:

- Mutant 108 still survives at 0.800 ns. It can break the answer rule at
  the ports, and the bench catches it in 21 of 30 runs at 0.909 ns but in 1
  of 30 at 0.800 ns, where the filler hold ties the bridge's rows to the
  lane rate and the bench cannot set the phase that exposes it. The twelve
  restart episodes did not reach it.
- The port checks of the configuration catch a late effect only where it
  shows beyond their allowances: ``REPLAY_TIMEOUT`` past about 160 ring
  cycles in the ``resets`` run (the stand-in's bad input is 200), and link
  enable 1 past 64 ring cycles and 129 rows. The white-box check in the core
  copy catches any delay past 64 cycles, but the sign-off's bench cannot
  hold it.

Release 1.3
-----------

Release 1.3 (commit 8f403d2, signed off at 916780f) adds the speed grade
``llb_bridge_fast``, the compact derivative closed at a core period of 0.800
ns (1.25 GHz) in the compact slot, for a chip whose camera subsystem runs at
that clock. The frozen RTL and flow and the stages of the three other
databases are unchanged.

- A second RTL patch in ``eco/``, applied after the clock-gating patch to
  the speed grade's copy, holds idle filler rows back while a transmit lane
  FIFO has five words queued, so that filler never outruns the lanes at
  0.800 ns. The specification gives the speed grade's figures (quiet period
  2,304 lane rows, marker spacing about 1,024). The latency test runs at any
  core period (9 cycles at 0.800 and 0.909 ns, ``make latency-fast``), and
  the gated copy's filler cost is its bad input.
- The speed grade's constraints (``constraints/fast``) keep the product's
  shares of the period at the ISP (520 ps) and fabric ports (361 ps), and
  every crossing and reset bound is 0.800 ns.
- The patched copy is synthesized at 0.800 ns with the banned cells
  don't-use. The floorplan takes the compact derivative's die, pins and
  macro sites, which ``scripts/pin_order.py positions`` checks against the
  compact DEFs.
- Tap buffers of the macro clock gates stand beside the trunk driver they
  tap, so the register latency at SS is 222 ps against 272 on the compact
  derivative. Hold is repaired only where it misses 6 ps (1,236 hold cells,
  507 at macro inputs). The gap that the plan feared (about 47 ps) closed at
  placement and synthesis (``runs/fast_route.rst``).
- ``make handoff`` no longer rebuilds the layouts below a first view,
  because a bare ``.SECONDARY`` had made every stage database intermediate.
- The product's sign-off modes moved to ``signoff/llb_bridge.modes.toml``,
  so that the speed grade's configuration can name its own constraints.
- CI runs the speed grade through placement with its checks, their bad
  inputs, its early sign-off and the latency test at both periods.

The first four databases passed as listed above. The speed grade got
SIGNOFF OPEN (24 passed, open: bench, coverage, mutants, gatesim), and
``make release`` failed it on those four open items alone while passing the
other four. ``make handoff`` wrote all five view sets with every model check
passing and ran no layout stage, and a second ``make handoff`` took 13 s
(runs signoff-frozen-1.3 to signoff-fast-1.3, release-1.3, handoff-1.3 and
handoff-1.3b, ``runs/release_1_3.rst``). The speed grade draws 93.8 mW on
the workload at TT (estimate) with +6.8 ps of setup at SS and +5.3 ps of
hold at FF at 0.800 ns. CI (``.ci/run``) passed in a clean clone of 916780f
with an empty HOME in 10 min 45 s, beside the release run.

Left open:

- The testbench's restart run failed at 0.800 ns on the RTL and both
  netlists, and with it the coverage and mutant runs. Release 1.3.1 fixed
  the bench.
- Design-review row F1 did not reproduce at the bound's end point. The gated
  copy takes 10 cycles at 0.800 ns, not 13 to 18, and the filler queue shows
  on the lanes instead (44 to 45 cycles to the lanes against 27 with the
  patch).
- No mutant of the sign-off's draw falls in the filler hold. The hold is
  held by the latency test at 0.800 ns, not by a testbench run, because a
  hold that never acts gives 10 cycles, within the specification's 11.
- The speed grade keeps +6.8 ps of setup at SS on ``isp_ready``. About 35 ps
  of the hold padding on that input is surplus once routes are known, and
  two ways of letting the router remove it did not.

Release 1.2
-----------

Release 1.2 (commit 8d8259e, signed off at b869b58) adds the compact
derivative ``llb_bridge_compact``, the clock-gated product on a smaller
outline, because the chip places four bridges. The frozen RTL and flow, the
kit-update ECO stages and the clock-gating stages are unchanged.

- The patched copy is synthesized with the kit update's banned cells
  don't-use (26,869 cells) and laid out on the updated kit, every corner
  extracted with the updated rules (``flow/compact.mk``, settings in
  ``flow/compact_config.mk``).
- The outline is sized from that netlist at 65% starting utilization:
  173.232 x 88.560 um, 15,341 um2 against 18,229. Pins stay on the sides the
  specification gives and in the released order along every edge, which
  ``scripts/pin_order.py`` checks against the frozen DEF.
- The replay block keeps its read-mux channel. The two-tier receive
  arrangement was better at placement on setup into the macro inputs, but
  the receive banks stay in one row for the ``isp_in`` group, the west-edge
  pins and the rows, after both were placed side by side with ``make
  compact-place-preview`` (``runs/compact_floorplan.rst``).
- Each macro clock pin keeps its synthesized gate, sized to ``ICGx5`` and
  placed at the row end nearest the pin. Its latency is set within a window
  by the tree net it taps, from the second level on through a buffer of its
  own. Every macro input meets hold at FF unpadded at the tree, and 663 hold
  cells remain at macro inputs against 1,241 in the frozen database (1,944
  hold cells in all against 2,656, ``runs/compact_route.rst``).
- The compact flow joins each scan-out path to a repair buffer's input
  before the scan reorder, and routes again the nets of router violations at
  macro pins once the pin column blockages are gone. The sign-off found both
  faults on development runs.
- The compact database has its own sign-off
  (``signoff/llb_bridge_compact.toml``) with the locked compact limits (die
  at most 15,400 um2, power at most 105 mW), its own checks (outline with
  utilization and aspect, pin order, four-state reset of the patched RTL),
  views in ``build/compact/views`` and a run in CI through placement with
  its early sign-off. CI runs in three groups side by side.

``make release`` passed the release bars on all four, and ``make handoff``
wrote four view sets with every model check passing (runs
signoff-frozen-1.2, signoff-eco-1.2, signoff-gated-1.2,
signoff-compact-1.2, release-1.2 and handoff-1.2,
``runs/release_1_2.rst``). The compact derivative draws 91.7 mW on the
workload at TT (estimate) with +62.1 ps of setup at SS and +8.0 ps of hold
at FF.

Left open:

- The macro clock gates stop moving once the worst input of their pin meets
  hold at FF at 0 ps, under the flow's 3 ps margin, so 663 hold cells
  remained at macro inputs. A rule that keeps the margin was not tried.
- The tap buffers load the trunks, and register latency at SS rose from 185
  to 271 ps against a level-1 tap.
- Nothing keeps the transmit lane FIFOs out of the rows under the replay
  block (296 of their flops sit there), and hold padding at ``isp_ready`` is
  not limited. The sign-off's port budgets passed without either.

Release 1.1
-----------

Release 1.1 (commit 656e039, signed off at ac4e4d7) adds the clock-gated
database ``llb_bridge_gated``. The frozen RTL, the frozen flow and the
kit-update ECO stages are unchanged, and both of their DEFs are byte for
byte those of release 1.0. The commits after its sign-off clone add only
documents and run records.

- Every macro clock pin is gated, as a power ECO on the kit-update ECO
  database. The RTL change is a patch in ``eco/``, applied by make to a copy
  with its own design file. Each caller drives a clock enable that contains
  its access enable: the registered bank write enables and ``relay_en``, and
  the read pointer's bank for the receive-buffer read.
- ``make proofs`` proves that containment at every caller from any state,
  and the gated wrapper equal to the frozen one under it, each with failing
  variants. The wrapper asserts it in every bench run of the patched copy,
  and our own runs of the netlists bind a check of it into the macro.
- The layout stages put an ``ICGx5`` at the site of each of the 36 macro
  clock buffers and advance the stage ahead, as a timing preview with the
  real gates decided (``make gate-preview``, ``runs/gate_preview.rst``).
- The gated database has its own sign-off (``signoff/llb_bridge_gated.toml``)
  with a ``frozen`` table against the kit-update ECO layout, and draws 91.7
  mW on the workload at TT against 191.1 mW (estimate, target 105 mW,
  ``runs/gated_eco.rst``).
- An own check holds the slew at every macro clock pin and gate clock input
  to 60 ps at TT, which the sign-off's clock slew figure does not count.
- ``make handoff`` also writes the gated database's views into
  ``build/gated/views`` and times its models against the block.
- The list of open items moved from the ``signoff/`` folder to
  ``tb/pending``, beside the locked testbench. It is empty.

``make release`` passed the release bars on all three, and ``make handoff``
wrote three view sets with every model check passing (runs
signoff-frozen-1.1, signoff-eco-1.1, signoff-gated-1.1, release-1.1 and
handoff-1.1, ``runs/release_1_1.rst``). ``make proofs`` passed at commit
601d750 (run proofs-1.1). CI (``.ci/run``) passed in a clean clone of
88560cf with an empty HOME in 15 min 46 s, and in a clean clone of 443c8df
in 20 min beside the release run.

Left open:

- The sign-off command refuses the containment check bound into the macro
  in its bench, because a bench may not reach inside the design. Its bench
  and gate-level runs hold containment only by the wrapper's assertion.
- The macro clock latency moves by -7.3 to +24.6 ps at SS and -7.1 to +10.4
  ps at FF. Four macros (replay banks 3 and 4 of both classes) keep their
  buffer's net and are the +20 to +25 ps at SS, because advancing them loads
  a ``BUFx6f`` branch more. The hold at the macro inputs was 28 to 44 ps at
  FF before, not the few picoseconds that the plan feared, and the sign-off
  hold figures are unchanged.
- The gated power is an estimate on the register file's typical-only
  Liberty, and the workload's streams are less busy than the plan's half a
  word per cycle, so a busier load draws more (up to the plan's 95 mW).
- The synthesis of the patched copy only simulates one of its self-check
  steps (``tools/README.rst``). ``make gated-eq`` proves it equal to the
  patched RTL, and the sign-off's equivalence of the layout netlist with it
  passed.

Release 1.0.1
-------------

Release 1.0.1 (commit 6e12c7b, signed off at 49230a9) adds the mutant
proofs, the configuration bound in the bench and timing models in the views.
It changes neither the RTL, the frozen flow nor the ECO stages, and both
routed DEFs are byte for byte those of release 1.0. The commits between its
sign-off clone and the release add only the mutant proofs and documents.

- The proofs of the two surviving mutants that rested on work outside the
  repository are kept and run with ``make proofs``, each with a failing
  variant that must fail in the same call (``tb/README.rst``). Mutant 5 and
  the bank order of mutant 30 are proved unbounded.
- Every bench run holds every configuration write to the specification's 64
  ``ring_clk`` cycles, at the transmit lanes for link enable at 0 and in the
  core copy by a white-box check, and the stand-in with the configuration
  delayed past the bound fails it.
- The views carry a shift model for each corner, top constraints that give
  the port budgets at the block's clock pins, and reset budgets. ``make
  handoff`` times a top that holds only each model and compares every port
  group with the routed block, in both modes at SS and FF, and shows that
  check refusing a model written without parasitics
  (``runs/timing_models.rst``). The integration notes say how the chip must
  time the models.

``make release`` passed the release bars on both, and ``make handoff``
wrote both view sets with every model check passing (runs
signoff-frozen-1.0.1, signoff-eco-1.0.1, release-frozen-1.0.1,
release-eco-1.0.1 and handoff-1.0.1, ``runs/release_1_0_1.rst``). ``make
proofs`` passed at commit 334e48f (run proofs-1.0.1). CI (``.ci/run``)
passed in a clean clone of 4940301 with an empty HOME in 15 min 40 s,
beside the release run.

Left open:

- The step of mutant 30 that no write reaches the slot between its two
  reads is checked to 30 cycles from reset only, which does not reach a wrap
  of the replay window, and rests on ``slot_free`` beyond that.
- The models' reset budgets are conservative by the model's own setup
  figure at each reset pin (up to 80 ps at SS), so the model check holds the
  functional reset group only loosely. The check drives the model's inputs
  with the views' zero slew and 4 fF loads only.

Release 1.0
-----------

Release 1.0 (commit 2e12573) is the first sign-off of the frozen database
and of the kit-update ECO database. The RTL is frozen at ``DESKEW_DEPTH`` =
24 with its outline, hold repair works at its cause (8,463 hold cells down
to 2,656, ``runs/hold_repair.rst``), the kit update is written by script
with its banned-instance check, and the ECO writes its changed-instance
report. ``make kit-preview`` times the frozen layout with the updated rules
(``runs/kit_preview.rst``).

``make signoff`` gave SIGNOFF PASS for both, the record among the frozen
database's checks, and ``make release`` then passed the sign-off command's
release bars on both (runs signoff-frozen-1.0, signoff-eco-1.0,
release-frozen-1.0 and release-eco-1.0, ``runs/signoff_release.rst``). Both
layouts equal those of the recorded runs byte for byte in DEF. CI
(``.ci/run``) passed in a clean clone of the same commit with an empty HOME
in 11 min 32 s. The commits after it up to 1fe2d5a change only documents
and run records.
