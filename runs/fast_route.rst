Speed grade: closure at 0.800 ns
================================

The speed grade is laid out by ``make fast`` (settings in
``flow/fast_config.mk``) in the compact derivative's slot, from its own
synthesis of the patched copy at 0.800 ns. The runs below were taken in the
main build folder. Runs fast-dev1 and fast-1 are uncommitted states before
commit a9e4ca7, runs fast-holdA to fast-holdE are experiments on the hold
repair settings of fast-1 (and fast-F, of fast-2), each in a folder of its own, and run fast-2 is
commit a9e4ca7 with every setting committed. Each was signed off, where
this says so, with ``signoff run signoff/llb_bridge_fast.toml``. The release
figures are those of the clean run (``runs/release_1_3.rst``).

Levers
------

The plan expected the compact derivative's +62.1 ps at SS (run
signoff-compact-1.2) to become about -47 ps at 0.800 ns. Worst setup slack
of ``core_clk`` at SS after each lever, in the order of the plan:

.. list-table::
   :header-rows: 1

   * - Lever
     - Run
     - Stage
     - Worst setup at SS
     - Worst path
   * - none: the compact netlist (synthesized at 0.909 ns), placed and
       repaired under the speed grade's constraints
     - fast-lever0
     - placed, ideal clocks
     - +36.0 ps
     - receive frame CRC check, ``u_frame.b_word[12]`` to ``c_crc_ok``
   * - synthesis at 0.800 ns, gated copy
     - fast-dev1
     - placed, ideal clocks
     - +45.5 ps
     - replay selection of the other class, ``high[1]`` to ``send[4]``
   * - synthesis at 0.800 ns, patched copy
     - fast-1
     - placed, ideal clocks
     - +44.6 ps
     - the same replay selection path (+48.7 ps in the report)
   * - placement and repair settings
     - --
     - --
     - not changed
     - the released density (0.68) and repair margins were kept
   * - SLVT on named paths
     - --
     - --
     - not applied
     - no path missed; SLVT stayed at 2.6 to 3.2% after repair
   * - clock tree, tap buffers beside their trunk drivers
     - fast-1
     - after the tree, before its repair
     - +27.9 ps
     - the ``isp_ready`` inputs
   * - hold repair at the tree stage and on global routes
     - fast-1
     - routed, sign-off (timing only)
     - +6.4 ps
     - ``isp_ready`` to ``u_isp_out.skid_valid``
   * - hold repair to 6 ps at missed ends only
     - fast-2
     - routed, sign-off
     - +6.8 ps
     - ``isp_ready`` to ``u_isp_out.skid_valid``

Most of the expected gap was never there. The compact derivative's flow
stopped repairing at its own period, so its slack at 0.909 ns said little
about what repair can reach at 0.800 ns: the same netlist placed and
repaired at 0.800 ns kept +36.0 ps. Synthesis at the new period added 9.5
ps at placement. No SLVT swap round was needed, so the power was read once,
at sign-off (93.8 mW, run signoff-fast-2).

From the tree stage on, the worst paths are the ISP inputs, not logic
inside the block. ``isp_ready`` has 520 ps outside and a minimum input delay
of 0 ps, against the register that the port delays refer to (a gearbox
register behind a clock gate). The capturing flops of ``llb_isp_out`` stand
32 ps after that register at FF and 24 ps before it at SS (run
signoff-fast-2), so hold at FF
needs padding on the input, and setup at SS pays for the padding twice
over. The sign-off report of run signoff-fast-2 for the worst path::

    239.9  759.9 v input external delay
      3.1  763.1 v isp_ready (in)
     18.0  781.1 v input3187/Y (BUFx6f_ASAP7_75t_SL)
     37.6  818.7 v _28684_/Y (OR3x2_ASAP7_75t_SL)
     35.9  854.6 v hold4674/Y (BUFx4_ASAP7_75t_L)
     31.5  886.1 v hold4675/Y (BUFx4_ASAP7_75t_L)
     21.5  907.6 ^ _44988_/Y (OAI22xp5_ASAP7_75t_L)
     27.2  934.8 ^ hold4115/Y (BUFx3_ASAP7_75t_L)
     19.0  953.8 ^ hold4116/Y (BUFx3_ASAP7_75t_L)
    215.7 1015.7   clock network delay (propagated)
                    6.8   slack (MET)

The same end keeps 24.2 ps of hold at FF in that run, against the 6 ps
margin, so about 18 ps at FF (about 35 ps at SS) of its padding is surplus.
It was placed at the tree stage on placement estimates.

Hold repair
-----------

The released flow repairs hold to a 3 ps margin at the tree stage and on
global routes, and the router adds padding at ends that meet the margin
narrowly (its message RSZ-9495). Run fast-1 ended with 2,408 hold cells,
889 of them at macro inputs. The experiments:

.. list-table::
   :header-rows: 1

   * - Run
     - Change from fast-1
     - Hold cells after global route
     - Result
   * - fast-holdA
     - missed ends only, margin 3 ps
     - 875
     - detailed route did not converge in 18 minutes (4 to 9 markers in
       each pass); stopped
   * - fast-holdB
     - missed ends only, margin 6 ps
     - 1,236
     - routed in 42 s; sign-off timing +6.8 ps setup at SS, +5.3 ps hold
       at FF
   * - fast-holdC
     - as fast-holdB, setup margin 30 ps on global routes
     - --
     - routed -6.2 ps: ``ren_in`` of receive bank 0 of class 0 driven by a
       ``NOR3xp33`` over 33 um at 440 ps of slew; ``isp_ready`` +28.9 ps
   * - fast-holdD
     - as fast-holdC, setup margin 30 ps at the tree stage too
     - --
     - -5.4 ps at global route; stopped
   * - fast-holdE
     - as fast-holdB, no hold repair at the tree stage
     - 1,086
     - +9.6 ps at global route, detailed route did not converge (5 to 9
       markers); stopped

A sixth try, fast-F, kept fast-holdB's settings and let the router's setup
repair only take buffers out (``-sequence unbuffer``) on global routes
where a path keeps less than 30 ps at SS, then repaired hold again. It
removed 18 buffers and inserted 19 elsewhere, and the ``isp_ready`` input
stayed at +7.9 ps there, so it was dropped.

We kept fast-holdB's settings (``HOLD_MARGIN_FUNC`` and
``HOLD_MARGIN_SHIFT`` of 6 ps and the router's missed-only hold repair for
the speed grade's stages), as run fast-2, whose DEF equals fast-holdB's
byte for byte though it routed on 8 threads instead of 4. It removes 1,172
hold cells and 530 placed cells against fast-1 and keeps the setup slack.
The surplus on the ``isp_ready`` inputs was not removed. A repair that
takes hold cells out where an end keeps more than its margin, on global
routes, is the next step for those inputs.

Clock tree
----------

The tree stage is the compact derivative's with two changes:

- Each tap buffer (``macro_tap_N``, from level 2 on) stands beside the
  driver of the trunk net that it taps, not beside its gate, so that the
  long wire to the gate hangs on its own net. On the compact derivative the
  wires on the trunks raised the register latency at SS from about 200 to
  284 ps at the tree stage. In run fast-1 it was 231.9 ps there, and the
  sign-off reads 222.1 ps (run signoff-fast-2), against 271.7 ps for the
  compact derivative (run signoff-compact-1.2).
- The slew bound at a gate's clock input moves a gate on an unbuffered tap
  (level 1) one level earlier, behind a tap buffer, where setup allows,
  instead of later. With the compact rule, run fast-dev1 first put 26 of
  the 36 gates on level 0, after the registers, which left 1,068 ends
  missing hold at FF by up to 76 ps before repair.

Gates ended on levels 1 (4), 2 (4), 3 (8), 4 (18) and 5 (2) in runs fast-1
and fast-2. The receive read-clock gates tap late (levels 1 and 2), which
leaves their inputs 27.8 to 109.2 ps of setup at SS and their read data
364.6 ps or more. The ``GATES cts`` lines of ``build/fast/8_cts.log`` give
each macro clock pin at SS and FF in both modes. After the tree and its
repair, from those lines of run fast-2 (placement parasitics; input hold
after repair, at the 6 ps margin where padded):

.. list-table::
   :header-rows: 1

   * - Macro (class.bank)
     - Pin
     - Level
     - Latency SS / FF (ps)
     - Input setup SS
     - Input hold FF, func / shift
     - Read data SS
   * - receive 0.0
     - wclk
     - 3
     - 229.0 / 135.0
     - 369.9
     - 6.7 / 6.7
     - --
   * - receive 0.0
     - rclk
     - 1
     - 268.2 / 159.1
     - 27.8
     - 13.0 / 13.0
     - 416.2
   * - receive 0.1
     - wclk
     - 3
     - 220.5 / 126.7
     - 462.2
     - 6.5 / 6.5
     - --
   * - receive 0.1
     - rclk
     - 2
     - 246.5 / 143.1
     - 32.8
     - 27.2 / 27.2
     - 401.3
   * - receive 0.2
     - wclk
     - 3
     - 218.2 / 124.0
     - 464.4
     - 8.2 / 8.2
     - --
   * - receive 0.2
     - rclk
     - 2
     - 244.2 / 140.8
     - 60.1
     - 28.2 / 28.2
     - 404.6
   * - receive 0.3
     - wclk
     - 3
     - 210.6 / 117.0
     - 464.0
     - 7.8 / 7.8
     - --
   * - receive 0.3
     - rclk
     - 2
     - 235.7 / 133.0
     - 60.5
     - 28.3 / 28.3
     - 417.7
   * - receive 1.0
     - wclk
     - 3
     - 208.6 / 115.8
     - 442.1
     - 7.4 / 7.4
     - --
   * - receive 1.0
     - rclk
     - 2
     - 236.9 / 133.8
     - 84.6
     - 23.9 / 23.9
     - 388.1
   * - receive 1.1
     - wclk
     - 4
     - 185.6 / 105.5
     - 445.4
     - 11.8 / 11.8
     - --
   * - receive 1.1
     - rclk
     - 1
     - 268.4 / 153.8
     - 96.7
     - 10.5 / 10.5
     - 377.7
   * - receive 1.2
     - wclk
     - 4
     - 181.6 / 102.1
     - 441.2
     - 16.5 / 16.5
     - --
   * - receive 1.2
     - rclk
     - 1
     - 257.0 / 148.3
     - 109.2
     - 12.8 / 12.8
     - 370.5
   * - receive 1.3
     - wclk
     - 3
     - 214.0 / 120.0
     - 451.4
     - 6.5 / 6.5
     - --
   * - receive 1.3
     - rclk
     - 1
     - 250.2 / 142.1
     - 105.7
     - 11.2 / 11.2
     - 364.6
   * - replay 0.0
     - wclk
     - 4
     - 179.1 / 99.3
     - 436.5
     - 13.8 / 13.8
     - --
   * - replay 0.0
     - rclk
     - 4
     - 179.3 / 99.5
     - 499.0
     - 10.4 / 10.4
     - 322.6
   * - replay 0.1
     - wclk
     - 4
     - 187.2 / 106.5
     - 430.9
     - 11.9 / 11.9
     - --
   * - replay 0.1
     - rclk
     - 4
     - 187.9 / 107.2
     - 393.3
     - 8.1 / 8.1
     - 316.7
   * - replay 0.2
     - wclk
     - 4
     - 189.6 / 109.4
     - 430.7
     - 13.1 / 13.1
     - --
   * - replay 0.2
     - rclk
     - 4
     - 189.1 / 108.7
     - 445.3
     - 9.2 / 9.2
     - 320.1
   * - replay 0.3
     - wclk
     - 4
     - 198.8 / 118.3
     - 426.2
     - 23.4 / 23.4
     - --
   * - replay 0.3
     - rclk
     - 5
     - 145.1 / 88.9
     - 356.9
     - 19.6 / 19.6
     - 351.2
   * - replay 0.4
     - wclk
     - 4
     - 199.5 / 118.5
     - 421.2
     - 23.8 / 23.8
     - --
   * - replay 0.4
     - rclk
     - 5
     - 146.0 / 89.7
     - 423.1
     - 19.6 / 19.6
     - 385.2
   * - replay 1.0
     - wclk
     - 3
     - 204.0 / 114.8
     - 411.3
     - 22.7 / 22.7
     - --
   * - replay 1.0
     - rclk
     - 4
     - 174.9 / 96.3
     - 495.9
     - 12.8 / 12.8
     - 379.2
   * - replay 1.1
     - wclk
     - 4
     - 178.5 / 99.0
     - 375.3
     - 14.8 / 14.8
     - --
   * - replay 1.1
     - rclk
     - 4
     - 177.8 / 98.2
     - 490.5
     - 11.9 / 11.9
     - 344.6
   * - replay 1.2
     - wclk
     - 4
     - 180.5 / 100.3
     - 374.8
     - 15.2 / 15.2
     - --
   * - replay 1.2
     - rclk
     - 4
     - 181.5 / 101.2
     - 490.6
     - 9.3 / 9.3
     - 340.8
   * - replay 1.3
     - wclk
     - 3
     - 220.1 / 125.0
     - 405.4
     - 15.0 / 15.0
     - --
   * - replay 1.3
     - rclk
     - 4
     - 186.8 / 105.2
     - 510.1
     - 6.6 / 6.6
     - 311.0
   * - replay 1.4
     - wclk
     - 4
     - 186.0 / 104.6
     - 373.5
     - 25.1 / 25.1
     - --
   * - replay 1.4
     - rclk
     - 4
     - 186.6 / 105.0
     - 512.9
     - 6.6 / 6.6
     - 310.4

The stage also takes pairs of inverters off the scan-out paths before the
scan order: repair had put one on the path to ``scan_out[1]`` in run
fast-dev1, and the scan order, which walks buffers alone, stopped on it.

Area by class
-------------

From ``scripts/cell_classes.py`` on the routed DEFs of the compact
derivative (run compact-dev4) and the speed grade (run fast-2). A hold cell
is counted by the kind of sink its chain ends on.

.. list-table::
   :header-rows: 1

   * - Class
     - Compact
     - Speed grade
   * - logic (synthesized cells)
     - 26,443
     - 26,699
   * - of which flops (all scan)
     - 9,283
     - 9,287
   * - clock tree (with gates and tap buffers)
     - 726
     - 767
   * - port buffers
     - 576
     - 557
   * - hold cells on scan links
     - 627
     - 356
   * - hold cells at macro inputs
     - 663
     - 507
   * - hold cells at output ports
     - 0
     - 0
   * - hold cells elsewhere (other and mixed sinks)
     - 654
     - 373
   * - setup, slew and load repair
     - 1,328
     - 1,481
   * - scan-enable tree
     - 429
     - 184
   * - tie cells
     - 1,173
     - 1,169
   * - placed cells / area (um2)
     - 32,619 / 5,408.6
     - 32,093 / 5,430.7
   * - utilization with macros
     - 73.8%
     - 74.0%

The 507 hold cells at macro inputs are under the frozen database's 1,241.
Their cause is that of the compact derivative: the tap rule stops once a
gate's worst input meets hold at 0 ps, under the 6 ps margin of repair, so
the inputs nearest the edge are padded to the margin.

Sign-off
--------

Run signoff-fast-2 on the DEF of run fast-2 (12 min)::

    PASS  slack        45 of 45 items passed
    OPEN  bench        14 of 15 items passed
          fail run/test=restart,seed=1: BENCH FAIL ... [open: restart run at 0.800 ns, ...]
    ERROR mutants      0 of 1 items passed
    ERROR coverage     1 of 2 items passed
    FAIL  gatesim      18 of 20 items passed
    figures: ... power_mw=93.798 period_ns=0.8 setup_slack_ns=0.006763 hold_slack_ns=0.005324 ...
    SIGNOFF FAIL llb_bridge_fast (not signed off): 24 passed; failed: coverage, mutants, gatesim, record; open: bench

Every layout, timing, power and drop check passed. The four that did not
all come from the locked testbench's restart run at 0.800 ns, which fails
on the RTL, on both netlists and therefore as the unmutated base of the
coverage and mutant runs. Its cause, and why no pacing can cure it, is in
the testbench's open items and in design-review row F1. ``record`` had no
row for the speed grade before the release run.

What was not done
-----------------

- The surplus hold padding on the ``isp_ready`` inputs was found, not
  removed.
- Mutants and coverage could not be measured for the speed grade's RTL at
  0.800 ns, and were not measured at 0.909 ns either.
- The two-tier receive arrangement was not tried again, since no placed
  report showed a wire-limited macro path.
