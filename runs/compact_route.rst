Compact derivative: clock tree, routing and sign-off runs
=========================================================

The compact derivative is laid out from its own synthesis on the updated
kit (``make compact``, settings in ``flow/compact_config.mk``), on the
outline and floorplan of ``runs/compact_floorplan.rst``. Four development
runs were taken to GDS in the main build folder and signed off with
``signoff run signoff/llb_bridge_compact.toml``. Runs compact-dev1 to
compact-dev3 are of uncommitted states between commits dd4733b and a32ba5e,
run compact-dev4 is commit a32ba5e. The release figures are those of the
clean run of the release (``runs/release_1_2.rst``).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock taps
     - Sign-off failures
     - Cause and fix
   * - compact-dev1
     - leaf-buffer inputs, then up to 4 levels up the tree without a buffer
     - equiv and rtl (2 registers), gatesim (10 of 10 runs), routing (6 M5
       end-of-line markers); the own slew check found 27 gate clock inputs
       over 60 ps at TT
     - see `Scan-out paths`_ and `Macro clock taps`_
   * - compact-dev2
     - level 1 only, under a 60 ps slew bound at the gate
     - electrical: 2 hold buffers at 0.41 and 0.36 ns of slew at SS
     - 1,598 hold cells at macro inputs, two of them ``HB1xp67`` on write
       data and read address shared by three receive banks
   * - compact-dev3
     - a ``BUFx12f`` beside each gate from level 2 on
     - routing and drc: one pair of vias on one M5 track at neighbouring
       macro pins (27.56, 56.36 um)
     - see `Pin column repair`_
   * - compact-dev4
     - as compact-dev3
     - none but ``record`` (no row yet)
     - the repair routed the two nets again with 0 violations

Scan-out paths
--------------

In compact-dev1 the sign-off's equivalence check found two registers whose
next state differed from the synthesized netlist::

    fail registers: 2 of 9319 registers' next states differ from the synthesised netlist:
      g_rx_lane[2].u_deskew_fifo.head_word[8], u_deskew.row_data[72]

The netlists of the stages showed that placement repair had put a load
buffer (``load_slew2644``) on the output of ``head_word[8]``, which drove
two gates of its own next-state logic and the buffer to ``scan_out[6]``.
The tree stage's scan reorder walks back from each ``scan_out`` port
through buffers and reconnects the input of the last one to the new chain
end, so it moved the buffer, and the logic behind it, onto another flop.
The released layout never had such a buffer on a chain end. The compact
tree stage now joins the scan path to the input of any buffer on it that
also drives logic, before the reorder (1 path in compact-dev2 to dev4).
Equivalence and the RTL comparison pass from compact-dev2 on.

Macro clock taps
----------------

Each macro clock pin keeps the ``ICGx5`` from synthesis, moved to its pin
and legalized at the nearest row end. The tree is built for the registers
alone, and each gate then taps a net of the tree, one level at a time, by
the rule in the design plan (section Compact derivative (release 1.2)).

- compact-dev1: gates tapped trunks three and four levels up directly.
  ``make compact-clock-slew`` read 61 to 112 ps at 27 gate clock inputs at
  TT, because those trunks run far from the gates.
- compact-dev2: with a 60 ps bound at SS on the gate's clock input, every
  gate stayed at level 1, where its pin arrives with the registers. Inputs
  written on ``wclk`` missed hold at FF by 6 to 40 ps, and 1,598 hold cells
  were left at macro inputs, against 1,241 in the frozen database.
- compact-dev3 and dev4: from level 2 on a ``BUFx12f`` (``macro_tap_N``)
  beside the gate takes the tree net, so the gate's clock input sees 11 to
  16 ps of slew at SS. The gates ended on levels 1 (4), 3 (7), 4 (23) and 5
  (2) after five rounds.

Timing preview after the clock tree, compact-dev4, placement parasitics,
from the ``GATES cts`` lines of ``build/compact/8_cts.log`` (after the
stage's repair; worst input of each macro clock pin; hold in shift mode at
FF equals hold at FF for every pin):

.. list-table::
   :header-rows: 1

   * - Pins
     - Level
     - Latency SS (ps)
     - Input setup SS (ps)
     - Input hold FF (ps)
     - Read data SS (ps)
   * - receive ``wclk`` (8)
     - 3, 4
     - 207.5 to 267.2
     - 460.4 to 495.6
     - 11.5 to 24.2
     - --
   * - receive ``rclk`` (8)
     - 1, 3, 4
     - 212.7 to 311.6
     - 97.0 to 264.0
     - 25.5 to 41.5
     - 364.8 and more
   * - replay ``wclk`` (10)
     - 3, 4
     - 216.2 to 259.5
     - 421.7 to 514.5
     - 16.9 to 40.4
     - --
   * - replay ``rclk`` (10)
     - 3, 4, 5
     - 157.1 to 259.3
     - 483.6 to 572.8
     - 21.3 to 46.0
     - 364.8 and more

Before the tap buffers (compact-dev2, level 1) the same preview gave input
hold at FF of -40.1 to +30.5 ps. Register latency at SS rose from a mean of
184.7 ps (compact-dev2, routed) to 271.0 ps (compact-dev4, routed), because
the tap buffers load the trunks; skew fell from 23.5 to 13.9 ps.

Pin column repair
-----------------

The routing blockages beside the macro pin columns keep vias off the
macros' supply stripes while routing, and the finish stage removes them.
In compact-dev1 and dev3 the router's check then found a pair of vias on
one M5 track at ``rdata_out[24]`` and ``rdata_out[25]`` of one receive bank,
which the sign-off's deck also marked::

    fail rules/Lef58EolKeepOut/M5: 3 ... _09436_ and _09438_ at 27.552 56.356 um ...
    fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (27.56, 56.37)

Routing the two nets again with the blockages in place changed nothing
(compact-dev1, in a scratch session). The compact route stage
(``flow/compact_detail_route.tcl``) now removes the blockages itself, checks
the route, and routes the nets of each violation again, up to three times::

    ROUTE repair: 3 violations without the blockages
    ROUTE repair round 1: 2 nets routed again, 0 violations

Area by class
-------------

From ``scripts/cell_classes.py`` on the routed DEFs: the frozen database
(run flow-1.1), the clock-gated database (run gated-1.1) and the compact
derivative (run compact-dev4). A hold cell is counted by the kind of sink
its chain ends on.

.. list-table::
   :header-rows: 1

   * - Class
     - Frozen
     - Gated
     - Compact
   * - logic (synthesized cells)
     - 25,282
     - 27,539
     - 26,443
   * - of which flops (all scan)
     - 9,283
     - 9,283
     - 9,283
   * - clock tree (with gates and tap buffers in the gated and compact)
     - 779
     - 772
     - 726
   * - port buffers
     - 573
     - 573
     - 576
   * - hold cells on scan links
     - 696
     - 698
     - 627
   * - hold cells at macro inputs
     - 1,241
     - 1,173
     - 663
   * - hold cells at output ports
     - 0
     - 0
     - 0
   * - hold cells elsewhere (other and mixed sinks)
     - 719
     - 795
     - 654
   * - setup, slew and load repair
     - 1,212
     - 1,212
     - 1,328
   * - scan-enable tree
     - 428
     - 428
     - 429
   * - tie cells
     - 1,170
     - 1,170
     - 1,173
   * - placed cells / area (um2)
     - 32,100 / 5,410.7
     - 34,360 / 5,701.4
     - 32,619 / 5,408.6
   * - utilization with macros
     - 61.8%
     - 63.5%
     - 73.8%

The 663 hold cells at macro inputs sit on write data (240 pin connections),
read addresses (72), write addresses (2) and enables (28). Most are at
receive bank 0 of class 0 (64), replay banks 0 to 2 of class 1 (27 to 35
each) and receive bank 2 of class 1 (32). The tree stage added 237 of them
and global route the other 426. At the preview before repair the worst
input of every macro clock pin met hold at FF, two of them by only 1.6 and
2.6 ps, under the flow's 3 ps hold margin. The tap rule stops moving a gate
once its worst input meets hold at 0 ps, so inputs close to the edge are
padded to the margin, and the global-route estimate moves further inputs
under it. The cells were not traced pin by pin, and a rule that moves on
until the margin is kept was not tried.

Routing
-------

compact-dev4: global route 19.20% of capacity, no overflow; setup at SS
+17.6 ps at global route and +64.9 ps after its repair; detailed route in
340 s, with one repair round; 0 router violations and 0 wiring faults at
finish::

    TIMING routed slow       setup core_clk  WNS     55.0 ps  TNS        0.0 ps  failing 0
    TIMING routed fast       hold  core_clk  WNS      9.6 ps  TNS        0.0 ps  failing 0
    CELLS routed 32619 placed cells (and 1310 taps), SLVT 1.8 %

Own checks, compact-dev4 (``make compact-checks compact-check-cases
compact-final-checks compact-clock-slew compact-clock-slew-fails
compact-scan-shift compact-reset-check compact-bench-layout``): all passed.
The macro clock slew is 53.7 ps worst at TT against 60 (a 40 ps limit
fails, as it must), the pin order matches the frozen DEF on every edge, no
banned cell is placed, and the scan shift passed through all 32 chains.

Not checked
-----------

- The two-tier receive arrangement was not taken past placement.
- The hold cells at macro inputs were not traced pin by pin beyond the
  counts above.
- Transmit lane FIFO flops are not kept out of the rows under the replay
  block; 296 of them sit there in compact-dev2 (``runs/compact_floorplan.rst``).
