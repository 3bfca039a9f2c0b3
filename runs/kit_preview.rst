Kit update: banned cells and timing preview of the frozen layout
================================================================

The kit update bans the weakest drive of every AOI and OAI function and
every SLVT sequential cell, and raises wire capacitance per unit length by
12% on M2 and M3 and by 8% on M4 and M5. We applied it by script to the
installed kit, counted the banned instances in the frozen netlist and timed
the frozen routed database with parasitics from both sets of rules. This is
a preview, not a sign-off. Nothing of the frozen flow was rebuilt.

The run (kit-preview-1) read ``build/flow/11_finish.odb``, ``llb_bridge.v``
and ``llb_bridge.def`` of routed run flow-d24b, the layout of commit
824355b, with the scripts of this change::

    make kit-update kit-preview banned-check banned-check-fails

Each timing session loads one corner and took under 25 s on 4 threads.
``banned-check`` fails on the frozen netlist, as it must until the ECO.

Frozen database
---------------

The hold change of commit 1901d1d (scan chains ordered by clock leaf) gave
a new layout, and with it the frozen database. We timed that layout in the
same way (run kit-preview-2, ``make kit-preview`` on the flow of commit
e862d84, whose layout equals run flow-hold byte for byte). With the updated
rules every check still passes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, old / new
     - Hold WNS, old / new
     - Hold ends within 20 ps, new
   * - func
     - SS
     - +40.9 / +34.5
     - +29.5 / +29.4
     - 0
   * - func
     - FF
     - +162.8 / +161.5
     - +7.6 / +7.7
     - 7,871
   * - shift
     - SS
     - +617.6 / +613.4
     - +29.5 / +29.4
     - 0
   * - shift
     - FF
     - +760.8 / +758.8
     - +7.6 / +7.7
     - 7,877

The 30 worst setup ends at SS are now all CRC cones (``u_rx_path.u_frame``
and ``u_tx_path.u_tx_frame``), which lose 5.9 to 8.3 ps each; the best of
them keeps 34.5 ps. As on flow-d24b, the cost of the update lies in the
replaced cells, not in the wire. The ECO trial on this layout (run
eco-try3, ``make eco`` at commit e862d84) measured it: after the banned
cells were swapped and replaced, setup at SS stood at -58.7 ps on 32 CRC
ends, and timing repair on the updated extraction took it to +21.3 ps. So
sizing and buffering in the ECO close every path that the update reaches,
and the frozen flow needed no change of placement, layers or drive for it.
The sections below are the first preview, on the layout of run flow-d24b.

Updated kit
-----------

``scripts/kit_update.py`` reads the SS Liberty of each flavour and writes
its results to ``build/kit_update``. A cell counts as AOI or OAI by its
Liberty function, when that is the negation of a read-once AND-OR formula.
Cells of one function and flavour form a group, and its weakest drive is
banned, also where the group has one cell only. Every cell of the SLVT
sequential Liberty is banned, and so are the nine SLVT cells of the kit's
multi-bit flop Liberty files.

.. list-table::
   :header-rows: 1

   * - Rule
     - RVT
     - LVT
     - SLVT
     - All
   * - weakest AOI and OAI drive
     - 31
     - 31
     - 31
     - 93
   * - SLVT sequential
     - --
     - --
     - 42 (33 and 9 multi-bit)
     - 42
   * - all
     - 31
     - 31
     - 73
     - 135

Where the group has a stronger cell, the replacement is a resize to the
next drive (27 cells, such as OAI22xp33 to OAI22xp5). The other 66 are
replaced by a small netlist of allowed cells of x1 or more, preferably the
non-inverting cell of the same function and an INVx1 (OAI221xp5 becomes
OA221x2 and INVx1), else a tree of AND, OR, NAND and NOR gates. The script
proves every replacement equal to the banned cell's Liberty function over
all input values and stops on any difference. A swapped pin pair and a
buffer in place of the inverter were both seen to fail that proof.

The extraction rules are the kit's own with the coupling and fringe columns
of every ``Metal 2`` to ``Metal 5`` table scaled (1,240 rows), resistance
and the RESOVER tables unchanged. A table's own layer sets the factor, also
for its capacitance to the layers above and below, because the extractor
puts each table's value on the wires of that layer. The layer values for
estimates are scaled the same way, and the signal average by 1.068, the
ratio of the summed layer capacitances after and before.

Banned instances in the frozen netlist
--------------------------------------

7,290 of the 38,013 instances are banned, all by the AOI and OAI rule
(7,200 LVT, 90 SLVT). No sequential cell is SLVT, as planned. The DEF gives
the same count. By the replacements above, 6,000 would be resized and 1,290
replaced by a netlist, which adds 2,245 cells.

.. list-table::
   :header-rows: 1

   * - Banned cell
     - LVT
     - SLVT
     - Replacement
   * - OAI22xp33
     - 4,275
     - 35
     - OAI22xp5
   * - AOI22xp33
     - 687
     - 6
     - AOI22xp5
   * - OAI221xp5
     - 432
     - 6
     - OA221x2, INVx1
   * - OAI21xp33
     - 392
     - 10
     - OAI21xp5
   * - OAI322xp33
     - 386
     - 1
     - NAND3x1, OR2x2 (2), OR3x1
   * - AOI21xp33
     - 192
     - 8
     - AOI21xp5
   * - AOI322xp5
     - 150
     - 2
     - AO322x2, INVx1
   * - AOI211xp5
     - 144
     - 0
     - AOI211x1
   * - AOI221xp5
     - 127
     - 3
     - AOI221x1
   * - OAI32xp33
     - 78
     - 0
     - NAND2x1, OR2x2, OR3x1
   * - OAI211xp5
     - 57
     - 3
     - OA211x2, INVx1
   * - O2A1O1Ixp33
     - 57
     - 1
     - O2A1O1Ixp5
   * - AOI321xp33
     - 57
     - 0
     - NOR3x1, AND2x2, AND3x1
   * - OAI31xp33
     - 40
     - 2
     - OAI31xp67
   * - A2O1A1Ixp33
     - 30
     - 1
     - NAND2x1, OR2x2, AND2x2
   * - OAI33xp33, AOI32xp33, AOI31xp33, OAI321xp33
     - 21, 21, 17, 15
     - 2, 0, 4, 0
     - by netlist, by netlist, AOI31xp67, by netlist
   * - eight further cells
     - 23
     - 8
     - by netlist

Wire capacitance
----------------

Ten of the longest nets with at least 90% of their wire on M2 and M3, and
ten on M4 and M5, in fF at SS. The wire part rises by the layer's factor to
within a few parts in a thousand, and the total by 3 to 10%.

.. list-table::
   :header-rows: 1

   * - Net
     - Layers
     - Length (um)
     - Wire, old / new
     - Total, old / new
   * - net706
     - M2, M3
     - 58.6
     - 10.24 / 11.43
     - 25.29 / 26.48
   * - clknet_leaf_83_core_clk
     - M2, M3
     - 47.2
     - 7.38 / 8.24
     - 29.10 / 29.96
   * - clknet_leaf_82_core_clk
     - M2, M3
     - 45.1
     - 8.13 / 9.09
     - 30.78 / 31.73
   * - clknet_leaf_85_core_clk
     - M2, M3
     - 43.3
     - 7.88 / 8.82
     - 30.99 / 31.92
   * - net943
     - M2, M3
     - 40.9
     - 8.15 / 9.10
     - 21.08 / 22.04
   * - clknet_leaf_80_core_clk
     - M2, M3
     - 40.7
     - 7.00 / 7.82
     - 28.25 / 29.08
   * - clknet_leaf_29_core_clk
     - M2, M3
     - 39.1
     - 6.88 / 7.69
     - 29.98 / 30.80
   * - _09873_
     - M2, M3
     - 36.8
     - 5.32 / 5.95
     - 6.03 / 6.66
   * - net2181
     - M2, M3
     - 35.1
     - 4.40 / 4.92
     - 9.40 / 9.92
   * - net2178
     - M2, M3
     - 35.0
     - 4.51 / 5.04
     - 9.51 / 10.04
   * - _08517_
     - M4, M5
     - 57.6
     - 7.74 / 8.38
     - 10.34 / 10.97
   * - _08024_
     - M4, M5
     - 57.1
     - 7.82 / 8.46
     - 8.78 / 9.43
   * - clknet_leaf_61_core_clk
     - M4, M5
     - 49.9
     - 7.86 / 8.53
     - 29.58 / 30.25
   * - _18396_
     - M4, M5
     - 49.9
     - 6.65 / 7.18
     - 7.05 / 7.58
   * - _19881_
     - M4, M5
     - 49.8
     - 8.62 / 9.32
     - 9.14 / 9.84
   * - clknet_leaf_42_core_clk
     - M4, M5
     - 49.6
     - 7.21 / 7.83
     - 28.47 / 29.09
   * - _07226_
     - M4, M5
     - 49.2
     - 8.49 / 9.20
     - 9.54 / 10.25
   * - clknet_leaf_76_core_clk
     - M4, M5
     - 48.6
     - 7.27 / 7.91
     - 29.46 / 30.09
   * - _18308_
     - M4, M5
     - 48.5
     - 6.96 / 7.53
     - 7.36 / 7.93
   * - _18356_
     - M4, M5
     - 47.5
     - 11.01 / 11.89
     - 11.41 / 12.29

Timing preview
--------------

Slack in ps over every path group of the mode, asynchronous checks and
crossing bounds included, with parasitics from the kit's rules (old) and
the updated rules (new). No endpoint fails in either. The last column
counts the endpoints within 20 ps under the new rules.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, old / new
     - Hold WNS, old / new
     - Within 20 ps (setup, hold)
   * - func
     - SS
     - +51.2 / +50.0
     - +28.2 / +28.7
     - 0, 0
   * - func
     - FF
     - +167.9 / +167.1
     - +9.7 / +10.0
     - 0, 6,004
   * - shift
     - SS
     - +629.6 / +625.2
     - +23.4 / +23.0
     - 0, 0
   * - shift
     - FF
     - +768.1 / +765.8
     - +3.2 / +3.1
     - 0, 6,015

With the kit's rules the preview is within 3 ps of the sign-off run of the
same layout (setup +48.4 at SS, hold +9.5 at FF, shift removal +5.7 at FF),
since the router's extraction is not sign-off's. The differences are of the
size of the changes that we measure, so the new rules must be signed off
before the ECO is judged.

The worst setup endpoints at SS (func) under the new rules:

.. code-block:: text

     1     50.0     51.2    -1.2  u_rx_path.u_isp_out.skid_valid$_SDFF_PP0_/D  from isp_ready
     2     64.2     71.8    -7.6  u_tx_path.u_tx_frame.crc[8]$_SDFFE_PP0P_/D  from u_tx_path.u_cam_in.skid_count[1]$_SDFF_PP0_/QN
     3     64.9     72.9    -8.0  u_rx_path.u_frame.b_crc[3]$_SDFF_PP0_/D  from u_rx_path.u_frame.crc_acc[11]$_SDFFE_PP0P_/QN
     4     67.7     68.9    -1.2  u_rx_path.u_isp_out.output_valid$_SDFFE_PP0P_/D  from isp_ready
     5     69.2     76.1    -6.8  u_tx_path.u_tx_frame.crc[5]$_SDFFE_PP0P_/D  from u_tx_path.u_cam_in.skid_count[1]$_SDFF_PP0_/QN

- The ISP paths (1 and 4) lose only 1.2 ps. Their wire is short (the port
  net 3.6 um on M3 to M5, the port buffer's net 10.5 um, mostly M3), and
  the slack goes to the port budget and the three hold buffers (BUFx2 and
  BUFx4) that hold repair put in for the port's minimum delay of 0. Each
  holds one banned cell, O2A1O1Ixp33 (a resize) and A2O1A1Ixp33 (replaced
  by NAND2x1, OR2x2 and AND2x2, two stages more).
- The CRC paths (2, 3 and 5, and most of the 30) lose 4 to 9 ps. They are
  19 to 26 stages of XOR, XNOR and OAI gates on M2 and M3 wire, and each
  holds one to four banned cells, up to three of them replaced by a netlist
  (OAI33xp33, OAI221xp5, OAI331xp33, OAI322xp33).
- The worst hold and removal check, shift at FF, is the release chain of
  ``u_core_ring_rst`` from ``ring_rst_n`` (three hold buffers and the port's
  BUFx3). It moves by 0.1 ps. The hold paths at FF are register to scan
  input and gain 0.1 to 0.3 ps, because the new capacitance slows them.

Path 2 at SS under the new rules, in part (cap in fF, slew and delay in ps):

.. code-block:: text

       2.2   72.1   49.9  540.1 v _27016_/Y (OAI33xp33_ASAP7_75t_SL)
       2.1   40.8   26.9  567.1 ^ _27017_/Y (INVx1_ASAP7_75t_SL)
       2.0   69.6   27.0  594.0 v _27018_/Y (OAI221xp5_ASAP7_75t_SL)
       1.3   38.1   42.1  636.1 v _27019_/Y (XNOR2xp5_ASAP7_75t_L)
     ...
       0.8   15.5    9.7  953.5 v _42006_/Y (INVx1_ASAP7_75t_SL)
       0.8   60.4   25.5  979.0 ^ _42021_/Y (OAI331xp33_ASAP7_75t_SL)
                           64.2   slack (MET)

Conclusions
-----------

The added wire capacitance alone leaves every check met, with at most 9 ps
lost on any of the 30 worst endpoints. The replacements of the banned
cells cost more. A replacement by a netlist puts one more stage on the path
(two for A2O1A1Ixp33), and a stage on these paths takes 10 to 50 ps at SS,
so a CRC path with 64 ps and three such replacements can fail once the ECO
is placed. The replacements add 2,245 cells and 287 um2 of cell area, 1.7
points of the core's utilization.

- Sizing and buffering in an ECO should fix the ISP paths, the resized
  cells and the release-chain removal. Path 4 gets two more stages against
  68 ps, which upsizing its port buffer and OR3 can pay for (an estimate
  from the stage delays above). The removal check needs one more delay
  cell at most.
- The CRC paths can be kept at their depth where the template's inverter
  meets another inversion. On path 2 the OAI33xp33 drives an INVx1, so
  OA33x2 alone replaces both, and the OAI221xp5 drives an XNOR, which
  takes the inversion as an XOR. That is a logic change of the ECO and
  needs its own proof of equivalence. Where the banned cell drives the
  flop (OAI331xp33 on path 2) the inverter stays. The hold buffer at the
  end of path 3 (BUFx2, 33 ps) is setup that the ECO can take back only if
  hold at FF allows.
- A CRC cone that still misses after that needs a drive or placement change
  in the frozen flow, such as a tighter placement of the CRC registers.
  Most of their cells are SLVT already, so a change of flavour gains little.

Not checked: the new rules were not run through the sign-off command, the
replacements were not placed or timed, and the preview uses the router's
extraction and timing only.
