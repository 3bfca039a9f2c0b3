Kit-update ECO on the frozen database
=====================================

The kit update bans the weakest drive of every AOI and OAI function and
every SLVT sequential cell, and adds 12% of wire capacitance per unit length
on M2 and M3 and 8% on M4 and M5. ``make eco`` applies it to the frozen
routed database (``build/flow/11_finish.odb``) in three stages, and the
ECO's sign-off (``signoff/llb_bridge_eco.toml``) extracts every corner with
the updated rules. The frozen database itself is never written.

Stages
------

- ``1_eco_swap``: the banned cells are resized to the next drive of their
  function (6,285), or replaced by the kit update's proved template of
  allowed cells (1,290 cells by 3,535, named ``eco_replace_*``). Only the
  new and resized cells are legalized, with every other cell locked. The
  nets of those cells (22,276) lose their wires and are routed again, with
  the macro pin columns blocked on M5 as in the frozen flow's global route.
- ``2_eco_repair``: setup, hold, slew and load are repaired on parasitics
  that the updated rules extract from the routed wires, at both corners in
  both modes, with the banned cells barred and the clock tree's nets and
  cells held. The repair aims at 20 ps of setup slack and 3 ps of hold.
- ``3_eco_finish``: blockages removed, fill, DEF, netlists and parasitics
  with the updated rules, then GDS and the changed-instance report.

Banned instances
----------------

The frozen netlist holds 7,575 banned instances in 26 functions, all of
them weakest AOI and OAI drives (7,242 LVT, 333 SLVT); no sequential cell
is SLVT. The ECO netlist and DEF hold none (``make eco-banned-check``).

.. list-table::
   :header-rows: 1

   * - Banned cell
     - Frozen, LVT and SLVT
     - ECO
     - Replaced by
   * - OAI22xp33
     - 4,281 and 264
     - 0
     - OAI22xp5 (resize)
   * - AOI22xp33
     - 688 and 11
     - 0
     - AOI22xp5 (resize)
   * - OAI221xp5
     - 432 and 6
     - 0
     - OA221x2 and INVx1
   * - OAI21xp33
     - 425 and 12
     - 0
     - OAI21xp5 (resize)
   * - OAI322xp33
     - 386 and 1
     - 0
     - NAND3x1, two OR2x2 and OR3x1
   * - AOI21xp33
     - 193 and 10
     - 0
     - AOI21xp5 (resize)
   * - AOI322xp5
     - 150 and 2
     - 0
     - AO322x2 and INVx1
   * - AOI211xp5
     - 145 and 1
     - 0
     - AOI211x1 (resize)
   * - AOI221xp5
     - 127 and 7
     - 0
     - AOI221x1 (resize)
   * - OAI32xp33
     - 78 and 0
     - 0
     - NAND2x1, OR2x2 and OR3x1
   * - 16 further functions
     - 356
     - 0
     - next drive, or a template

Timing
------

Slack in ps. The preview is run kit-preview-2 on the frozen layout. After
the swaps and after the repair are the ECO stages' own extraction and
timing. The sign-off column is the ECO sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Frozen, kit rules (sign-off)
     - Frozen, updated rules (preview)
     - After the swaps
     - After the repair
     - ECO sign-off
   * - setup, func, SS
     - +39.2
     - +34.5
     - -58.7 (32 ends)
     - +21.3
     - +29.2
   * - setup, func, FF
     - +162.1
     - +161.5
     - +160.0
     - +160.0
     - +161.4
   * - hold, func, FF
     - +7.4
     - +7.7
     - +7.7
     - +7.7
     - +7.5
   * - hold and removal, shift, FF
     - +7.4 (removal +10.3)
     - +7.7
     - +7.7
     - +7.7
     - +7.5 (removal +14.2)

The swaps cost the CRC cones most: a template puts one stage more on a
path of 19 to 26 XOR, XNOR and OAI stages, and a stage there takes 10 to 50
ps at SS. One round of repair on the extracted wires recovered them; the
worst end after the ECO is the transmit CRC (``u_tx_path.u_tx_frame.crc[8]``
from ``u_cam_in.skid_count[1]``).

Changed instances
-----------------

From ``scripts/eco_changes.py`` (frozen DEF against ECO DEF, fill left out):

.. list-table::
   :header-rows: 1

   * - Cause
     - Instances
   * - banned swaps (resized in place)
     - 6,285
   * - replacements (1,290 removed, 3,535 added)
     - 4,825
   * - timing repair (setup, slew and load)
     - 81
   * - hold repair
     - 3
   * - moved by the repair's legalization only
     - 40
   * - changed instances in all
     - 11,234

The sign-off command's own figures of the same pair: 3,538 cells added,
1,290 removed, 6,366 resized, 497 moved (457 of them resized too) and
16,740 nets rerouted, against 14,492 rerouted and 2,248 added by the
script, which counts a net as rerouted only where its wiring text
differs.

Router
------

The stages took 33 s, 25 s and 15 s on 8 threads. Global routing of the
22,276 nets left an overflow of 4, cleared in its own passes. Detailed
routing left 2 violations after its first call and none after the second;
the finish stage found 0 violations and 0 wiring faults. Placed cells rose
from 32,100 to 34,348 (cell area 5,410.7 to 5,699.9 um2, utilization 61.8%
to 63.5%).
