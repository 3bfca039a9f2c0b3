First routed layout and sign-off run
====================================

The flow now runs past detailed placement in four more stages, each saving
its database in the build folder: the clock tree with repair at both corners
(``8_cts``), global route with repair (``9_global_route``), detailed route
(``10_detail_route``) and fill with the outputs (``11_finish``). The GDS is
merged from the kit's cell GDS in KLayout (``flow/stream.py``), and a
picture of the routed layout is drawn from the final DEF. ``make -f
tools/layout.mk flow-route FLOW_BUILD_DIR=build/flow-be`` runs all of it.

All runs below are on the depth-16 netlist (``build/synth/llb_bridge.v``,
23,286 cells), in ``build/flow-be``, with stages 1 to 8 on 4 threads and the
route stages on 8. Timing is at SS for setup and at SS and FF for hold, with
5% OCV and the SDC's uncertainty.

Clock tree
----------

The tree is built from LVT buffers, BUFx12f at the root and on the trunks,
with the skew bounded to 20 ps and the leaf slew to 60 ps at SS. Clock
estimates take M5's resistance, and trunks route on M4 to M7. Trunks get a
non-default rule of double spacing. Double width is not possible in this
kit, since the technology LEF's width tables jump from 24 to 120 nm on M4
and M5 (32 to 160 nm on M6 and M7); a rule at twice the width was written
back by the router as taper on 4,788 um of trunk.

The register files' clock pins first followed the recipe of taking them off
the clock before the tree and hanging them on the nearest leaf buffer's
input afterwards. Their pins sit at the top of 33.6 um macros in rowless
channels, so every macro buffer drives 25 to 48 um of wire, and the loads
that it added to the trunks spread the registers too:

.. list-table::
   :header-rows: 1

   * - Macro clock pins (slow corner, placement estimate)
     - Registers (ps)
     - Register skew (ps)
     - Macros (ps)
   * - hung on the tree after it was built
     - 200.3 to 228.2
     - 27.9
     - 212.6 to 259.7
   * - behind a buffer of their own, before the tree
     - 199.2 to 208.1
     - 8.9
     - 192.4 to 208.8

We kept the second form. Each macro's clock pins leave the clock net for a
BUFx12f beside them before the tree is built, and the tree builder balances
that buffer against the registers like a clock gate. The three clocks get
trees of their own (ring_clk has 180 registers and got 11 buffers), and a
port net left driving a register would get a root buffer.

After the tree the SDC is read again with ``::clock_tree_built`` set, so the
port budgets count from the tree's mean arrival, and setup (10 ps margin) and
hold (10 ps margin) are repaired with both corners loaded.

Routing
-------

The first detailed route stalled at about 1,700 violations and was stopped
after 15 iterations:

.. code-block:: text

    Viol/Layer          M4     V4     M5     V5     M6
    Metal Spacing     1627      0     38      0      0
    (1,600 of 1,690 were Fixed Spacing on M4 at the register files' pins)

Each register-file pin is a one-track M4 square at the macro edge, and the
macro's own M4 supply stripes start one spacing inside it. A via dropped on
a pin from an M5 track over it overhangs by 11 nm towards the stripes, and
wide-metal spacing (72 nm) then fails. Two changes cured it:

- The floorplan puts each macro pair on a 48 nm grid that keeps every M5
  track off the pins of both macros (``MACRO_X_GRID``, ``MACRO_X_OFFSET``).
  This left 704 violations, now at the replay banks' MY macros, where the
  router reached pins from M5 tracks over the macro and added M4 patches
  between the stripes.
- The route stages block M5 over the strip between each pin column and the
  macro's M4 obstruction, so pins are reached from the channel side. The
  blockages hold no metal and are taken out before the final DEF is
  written, since a checker reading the DEF takes them for wires.

The first call of the detailed route then ends with 50 to 200 violations in
the channels next to the replay banks, and one further call clears them.

Sign-off runs
-------------

``signoff run ... --only slack,electrical,clocks`` on the first routed layout
(9 min 38 s) passed electrical and clocks, and failed slack in the shift
mode alone:

.. code-block:: text

    fail recovery/shift/SS: -4.3828 ns, core_rst_n to u_ring_core_rst.release_chain[2]$_DFF_PN0_/RESETN; 21 of 21 endpoints miss
    fail hold/shift/SS: -0.097847 ns, ring_rst_n to u_core_ring_rst.output_stage[0]$_DFF_P_/D; 2 of 17532 endpoints miss
    fail hold/shift/FF: -0.065179 ns, ring_rst_n to u_core_ring_rst.output_stage[0]$_DFF_P_/D; 3 of 17532 endpoints miss

The hold misses are on the reset bypass, which only test mode opens, so the
flow never timed them. The shift SDC is now read as a second mode in the
tree and global-route stages, and hold is repaired over all four scenes.
The recovery misses come from the shift SDC: the reset pins take a 5 ns
input delay there, against the 0.909 ns bound on the pin-to-synchronizer
paths. They need a change of constraints, not of layout.

The whole sign-off on the next layout (12 min 43 s) failed three layout
checks, all with one cause each:

.. code-block:: text

    fail SS: 42 of 35838 loaded nets have no or partial parasitics (unrouted or open?): _00841_, _01146_, ...
    error run: the parasitics do not fit the layout (net scan_out\[12\]_driver not found)
    fail rules/Metal_Spacing/M5: 1290 in routing/violations.txt: _00008_ and obstruction: at 57.162 90.398 um, ...

The scan stitching names its output drivers ``scan_out[N]_driver``, with
brackets that are not escaped, and SPEF reads those as bus indices. The
tree stage now renames them with underscores, which cleared parasitics,
power and ir. All 1,290 router markers were wire-to-blockage spacing on M5,
and went once the blockages were removed before the outputs. A run of the
layout and timing groups on the mended layout (9 min 46 s) then passed
placement, grid, macros, parasitics, power, routing, ir, electrical,
clocks, corners, sdc, constrained and exceptions; slack failed only on the
shift recovery above.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - First layout
     - Mended layout
   * - setup slack, func SS / TT / FF (ps)
     - +57.3 / +127.4 / +165.8
     - +54.4 / +126.3 / +166.2
   * - hold slack, func SS / FF (ps)
     - +24.4 / +8.8
     - +27.5 / +8.6
   * - hold slack, shift SS / FF (ps)
     - -97.8 / -65.2
     - +27.5 / +8.6
   * - unannotated nets
     - 42
     - 0
   * - router markers
     - 1,290
     - 0
   * - power (mW), IR drop (%)
     - not run
     - 191.3, 2.19
   * - clock skew, latency, slew at TT (ps)
     - 11.5, 188, 31.9
     - 11.6, 188, 34.3
   * - port skew (ps, limit 45)
     - 4.7
     - 4.7

The flow's own routed figures are 6 to 8 ps more pessimistic than sign-off
for setup at SS and within 0.5 ps of it for hold at FF. DRC (0 markers outside the rules that stock
blocks break) and LVS passed on the first whole run.

Final layout
------------

The last run takes in the floorplan's eastward rounding of the macro pairs,
which keeps every pin channel at 4.32 um, and every scan port carrying a
chain. It passes every floorplan and scan check and routes clean:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cells
     - Util. (%)
     - core_clk setup SS (ps)
     - hold SS / FF (ps)
     - Route
   * - 7 detailed placement
     - 6
     - 25,740
     - 59
     - +57.7 (ideal clocks)
     - not timed
     - trial route, no overflow
   * - 8 clock tree and repair
     - 43
     - 32,526
     - 63
     - +41.1
     - +25.6 / +7.3
     - --
   * - 9 global route and repair
     - 32
     - 33,803
     - 64
     - +39.6
     - +30.5 / +10.1
     - no overflow, tightest gcell 121%
   * - 10 detailed route
     - 61
     - 33,803
     - 64
     - --
     - --
     - 0 violations after 2 calls
   * - 11 fill and outputs (extracted)
     - 21
     - 33,803
     - 64
     - +53.3
     - +30.0 / +9.5
     - 0 violations, 0 wiring faults

Sign-off of the final layout with the layout, timing, decks and logic
groups (``build/signoff-final``, 15 min 53 s) passed placement, size, grid,
macros, equiv, crossings, parasitics, electrical, corners, lvs, power, drc,
routing, ir, constrained, clocks, exceptions and sdc in substance. The
checks that printed FAIL did so only on pending rows that no longer match a
failure (structure, parasitics, power, routing, ir). Slack is open on the
shift recovery alone, and rtl on a synthesized netlist that is older than
the RTL.

.. list-table::
   :header-rows: 1

   * - Figure (signoff-final)
     - Value
   * - setup slack, func SS / TT / FF
     - +61.2 / +145.0 / +179.5 ps
   * - hold slack, SS / TT / FF
     - func +29.9 / +17.2 / +9.0 ps, shift +29.9 / +17.2 / +7.8 ps
   * - clock skew, mean latency (SS), slew at TT
     - 11.9 ps, 181 ps, 33.1 ps
   * - port skew (limit 45 ps)
     - 5.3 ps
   * - router markers, DRC markers
     - 0, 0 (40,405 in rules that stock blocks break)
   * - power, IR drop (limit 3%)
     - 190.8 mW (180.8 mW of it the 18 macros), 2.19%
   * - placed cells, utilization
     - 33,803, 63.6%

The routed tree has core_clk registers at 174.5 to 186.6 ps at SS (skew
12.1 ps), phy_clk 147.8 to 156.9 ps and ring_clk 71.3 to 72.9 ps, with the
macros at 170.4 to 187.2 ps and at most 44.6 ps of clock slew at SS. Wire
length is 247,400 um, 83% of it on M3 to M6. The depth-24 netlist
(``build/synth/depth24``) also routes clean through the same stages, at
37,403 cells and +11.8 ps of setup at SS.

Open
----

- Hold repair adds about 7,000 buffers, 4,200 of them at scan inputs and 740
  at the register files' write data. The 10 ps hold margin is more than the
  0.5 ps that the flow and sign-off differ by; 5 ps should save much of it.
- The shift recovery misses need the shift SDC's reset bound changed.
- Antennas are not checked: the kit has no antenna rules.
- The bench, gate-level, coverage, mutant and RTL checks failed on the
  first whole run for reasons outside the layout (the bench's reset and
  skew runs, the macro model's same-row read from the all-ones start, and a
  netlist that predated the RTL's registered credit count).
