Port-register clock arrivals
============================

The ISP and fabric port delays count from the mean clock arrival at the
registers, through one reference register that the sign-off's SDC procedure picks
in each timing session: the rising-edge register of the core clock, macros
and clock gates left out, whose arrival midway between early and late lies
nearest the mean of all such registers. The sign-off times one corner per
session, so the reference differs between SS, TT and FF.

``flow/port_arrivals.tcl`` reads a routed database with one corner's
libraries and the sign-off's parasitics for that corner, and lists every
register of the core clock that captures an ISP or fabric input or launches
to an ISP or fabric output, on the paths that the timer checks. For each it
gives its early and late clock arrival and, against the reference:

.. list-table::
   :header-rows: 1

   * - Column
     - Input registers
     - Output registers
   * - middle
     - middle of early and late, minus the reference's
     - the same
   * - setup
     - capture early minus reference late
     - launch late minus reference early
   * - hold
     - capture late minus reference early
     - launch early minus reference late
   * - shared, common
     - clock cells shared with the reference, and late minus early arrival
       where the two clock paths part
     - the same

The reference is read from the sign-off's own constraints for that corner
(``timing/func/CORNER/effective.sdc`` of its output folder). Our session
applies the same rule, but its arrivals differ from the sign-off's by up
to 0.07 ps, and the registers nearest the mean lie within 0.01 ps of each
other, so the rule alone picked the sign-off's register at 1 of the 6
corners timed here. Registers of equal mid-point can differ by up to 1.2 ps
in their edges. The report names the rule's pick and the register that the
router's own reading of the constraints takes whenever either differs.

The report stops with a message on an empty or unreadable parasitics file,
on parasitics that leave a loaded net unannotated, on a missing database,
on sign-off constraints without a reference for the ports, on an interface
without a register and on an arrival that it cannot parse.

Runs
----

Both layouts are those of release 1.4, read in the release build folder
(``REL`` below) with the parasitics of runs signoff-fast-1.4 and
signoff-compact-1.4. The speed grade's layout is that of release 1.3.1.
Each session loads one corner on 4 threads and takes about 4 s. The
include line was not yet in the Makefile, so each command ran as ``make -f
Makefile -f flow/port_arrivals.mk``::

    # port-arrivals-fast-1.4
    make port-arrivals PORT_ARRIVALS_ODB=$REL/fast/11_finish.odb \
      PORT_ARRIVALS_SIGNOFF=$REL/signoff-fast PORT_ARRIVALS_DIR=build/port-arrivals-fast-1.4
    # port-arrivals-compact-1.4
    make port-arrivals PORT_ARRIVALS_ODB=$REL/compact/11_finish.odb \
      PORT_ARRIVALS_SIGNOFF=$REL/signoff-compact PORT_ARRIVALS_SDC=constraints/func.sdc \
      PORT_ARRIVALS_DIR=build/port-arrivals-compact-1.4

Runs port-arrivals-fast-1.4-underated and port-arrivals-compact-1.4-underated
add ``PORT_ARRIVALS_DERATES=0``, which keeps the reference and removes the
derates. Runs port-arrivals-fast-1.4-rule and port-arrivals-compact-1.4-rule
add ``PORT_ARRIVALS_REFERENCES=`` and take the rule's pick instead.

Speed grade
~~~~~~~~~~~

References: ``u_tx_path.u_tx_mux.buffer[122]`` at SS (199.4 / 244.7 ps
early / late), ``g_tx_lane[3].u_tx_lane_fifo.g_entry[3].word[24]`` at TT
(145.5 / 175.9) and ``g_tx_lane[3].u_tx_lane_fifo.g_entry[7].word[23]`` at
FF (116.4 / 137.7). The mean register arrival is 222.1, 160.7 and 127.0 ps.
Minimum, maximum and mean by interface, in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Registers
     - middle
     - setup
     - hold
   * - SS
     - ISP in
     - 2
     - +16.2
     - -29.8
     - +62.1
   * - SS
     - ISP out
     - 76
     - +6.2 to +16.2, mean +7.3
     - +51.6 to +62.1
     - -39.2 to -29.8
   * - SS
     - fabric in
     - 76
     - -1.2 to +6.0, mean +3.7
     - -44.6 to -38.6
     - +42.2 to +50.6
   * - SS
     - fabric out
     - 1
     - +5.2
     - +49.7
     - -39.3
   * - TT
     - ISP in
     - 2
     - +11.8
     - -19.4
     - +42.9
   * - TT
     - ISP out
     - 76
     - +3.3 to +11.8, mean +4.3
     - +33.9 to +42.9
     - -27.3 to -19.4
   * - TT
     - fabric in
     - 76
     - -0.1 to +5.8, mean +3.8
     - -29.5 to -24.6
     - +29.3 to +36.2
   * - TT
     - fabric out
     - 1
     - +4.9
     - +35.2
     - -25.3
   * - FF
     - ISP in
     - 2
     - +9.6 to +9.7
     - -12.8 to -12.7
     - +32.1
   * - FF
     - ISP out
     - 76
     - +1.7 to +9.6, mean +2.7
     - +23.7 to +32.1
     - -20.2 to -12.8
   * - FF
     - fabric in
     - 76
     - +0.4 to +5.5, mean +3.7
     - -20.8 to -16.4
     - +21.5 to +27.5
   * - FF
     - fabric out
     - 1
     - +4.6
     - +26.4
     - -17.2

The ISP input registers are ``u_isp_out.skid_valid`` and
``u_isp_out.output_valid`` (early / late 214.9 / 261.6 ps at SS, 125.0 /
148.4 at FF). The worst fabric input at SS is ``u_cam_in.input_word[2]``
(setup -44.6 ps, middle -1.2), the worst ISP output at FF
``u_isp_out.output_word[56]`` (hold -20.2 ps). The enable of
``u_isp_out.u_output_gate`` is also reached from ``isp_ready`` and is not
in the table, since a clock gate is no register of the tree. Every port
register shares exactly one clock cell with the reference at every
corner, the root buffer ``clkbuf_0_core_clk``, where the two paths' late
and early arrivals differ by 16.0 ps at SS and 7.2 ps at FF.

Compact derivative
~~~~~~~~~~~~~~~~~~

References: ``u_rx_path.u_frame.write_base[13]`` at SS (264.7 / 318.5),
``u_rx_path.g_buffer[1].u_buffer.commit_target[3]`` at TT (186.2 / 221.0)
and ``u_tx_path.g_replay[1].u_replay.send[0]`` at FF (147.4 / 174.1), with
mean arrivals of 291.6, 203.6 and 160.7 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Interface
     - Registers
     - middle
     - setup
     - hold
   * - SS
     - ISP in
     - 2
     - +16.5
     - -39.7
     - +72.7
   * - SS
     - ISP out
     - 76
     - +4.6 to +16.5, mean +5.5
     - +60.1 to +72.7
     - -51.0 to -39.7
   * - SS
     - fabric in
     - 76
     - -5.5 to +8.4, mean +0.8
     - -59.8 to -47.5
     - +48.8 to +64.3
   * - SS
     - fabric out
     - 1
     - +2.3
     - +56.9
     - -52.3
   * - TT
     - ISP in
     - 2
     - +11.8
     - -24.7 to -24.6
     - +48.3
   * - TT
     - ISP out
     - 76
     - +1.8 to +11.8, mean +2.8
     - +37.8 to +48.3
     - -34.1 to -24.7
   * - TT
     - fabric in
     - 76
     - -4.4 to +6.2, mean +0.2
     - -39.5 to -30.1
     - +30.8 to +42.5
   * - TT
     - fabric out
     - 1
     - +1.4
     - +36.7
     - -34.0
   * - FF
     - ISP in
     - 2
     - +9.2
     - -18.7
     - +37.0
   * - FF
     - ISP out
     - 76
     - +0.4 to +9.2, mean +1.5
     - +27.7 to +37.0
     - -26.9 to -18.7
   * - FF
     - fabric in
     - 76
     - -3.3 to +5.5, mean +0.3
     - -30.1 to -22.3
     - +23.6 to +33.3
   * - FF
     - fabric out
     - 1
     - +1.3
     - +28.3
     - -25.8

The same two ISP input registers stand at 278.8 / 337.4 ps at SS. The
worst fabric input at SS is ``u_cam_in.input_word[28]`` (setup -59.8 ps,
middle -5.5). Here every port register shares the root buffer and one
level-2 buffer with the reference (37.2 ps between late and early where
the paths part at SS), and at FF the fabric registers share a third cell.

Comparison with the sign-off
----------------------------

The sign-off's worst setup path at SS of run signoff-fast-1.4
(``timing/func/SS/setup.rpt``), ``isp_ready`` to ``u_isp_out.skid_valid``,
has the same reference as our SS session::

    0.0017    0.2447 ^ u_tx_path.u_tx_mux.buffer[122]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.5200    0.7647 v input external delay
    ...
    0.0019    1.0149 ^ u_rx_path.u_isp_out.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   -0.0300    0.9849   clock uncertainty
    0.0000    0.9849   clock reconvergence pessimism
                                        0.0068   slack (MET)

Our SS table gives 244.7 ps for the reference's late arrival and 214.9 ps
for the capture flop's early arrival, equal to the report. Without
derates they are 233.0 and 226.2 ps, the same figures divided by 1.05 and
0.95. The record of run signoff-fast-2 (release 1.3, the same DEF) quotes
239.9 and 215.7 ps, and 228.5 and 227.1 ps without derates, against
another reference, a gearbox register behind a clock gate. That run's
folder no longer exists, so those figures were not reproduced. Compact: the
sign-off's report of run signoff-compact-1.4 gives 318.3 ps and 278.7 ps
(+27.4 ps slack), against 318.5 and 278.8 ps here. Our mid-points of all
5,165 core registers of the speed grade at SS differ from those that the
sign-off recorded by -0.02 ps on average and by at most 0.07 ps.

What the edges are made of
--------------------------

On the speed grade's ISP input, at SS and FF:

.. list-table::
   :header-rows: 1

   * - Item
     - setup edge at SS
     - hold edge at FF
   * - middle, capture flop after the reference
     - +16.2
     - +9.6
   * - early and late spread without derates (half of each flop's)
     - -23.0
     - +9.3
   * - derates, 5% early and late on both clock paths
     - -23.0
     - +13.2
   * - edge
     - -29.8
     - +32.1

The derates cost 23.0 ps at SS and 13.2 ps at FF at the speed grade's 222
ps latency, and 29.8 and 16.5 ps on the compact derivative's 292 ps, about
10% of the latency. The early and late arrivals of one register also differ
without derates, by 23 ps at SS and 9 to 10 ps at FF on the speed grade,
because the timer takes the low end of the Liberty's pin capacitance
ranges (``rise_capacitance_range``) for early arrivals and the high end
for late ones. The core clock port's net, for example, reads 11.2 to 13.0
fF. On the compact
derivative the spread is 25 to 28 ps at SS and 11 to 12 ps at FF. Since an input
register later than the reference gains setup and loses hold, aligning the
ISP input flops to the reference's mid-point would give back 9.6 ps of hold
at FF and take 16.2 ps of setup at SS directly. What that does to the hold
padding, and so to setup, was not measured.

Shared clock path and reconvergence credit
------------------------------------------

The timer gives no reconvergence credit on a port path. In the report
above the two clock paths share the clock port and ``clkbuf_0_core_clk``
(late 83.7 ps on the reference's path, early 67.7 ps on the capture
flop's), and the credit is 0.0000. Register-to-register paths of the same
report are credited, for example 0.0306 ns where
``u_cam_in.skid_count[1]`` and ``u_tx_frame.crc[7]`` part after
``clkbuf_3_3_0_core_clk`` and 0.0160 ns at ``clkbuf_0_core_clk`` on a path
into a receive bank.

No port register shares a leaf with a reference, so run port-arrivals-crpr
timed a constructed case: an OpenROAD session, as the sign-off runs it, on
that sign-off's layout, SS libraries and SS parasitics, with the speed
grade's clock, uncertainty, case analysis, driver, load and derate lines
and ``isp_ready`` at 520 ps and 0 ps against three reference pins in turn.
The session script stayed in ``build/port-arrivals-crpr`` and is not
committed. The results for ``isp_ready`` to ``u_isp_out.skid_valid``:

.. list-table::
   :header-rows: 1

   * - Reference pin
     - Shared clock path
     - Credit
     - Setup at SS
   * - ``u_tx_mux.buffer[122]/CLK`` (the sign-off's)
     - port and root buffer
     - 0.0000
     - +6.8 ps
   * - ``u_buffer.bank_wr_data[48]/CLK``, on the capture flop's leaf
     - all but the last wire
     - 0.0000
     - -10.3 ps
   * - the capture flop's own clock pin
     - all of it
     - 0.0000
     - -10.2 ps

With its own clock pin as the reference the capture flop meets its own
path's full spread::

    2.4886  261.6169 ^ u_rx_path.u_isp_out.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  520.0000  781.6168 v input external delay
    ...
    1.8608 1014.9224 ^ u_rx_path.u_isp_out.skid_valid$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  -30.0000  984.9224   clock uncertainty
    0.0000  984.9224   clock reconvergence pessimism
             -10.1607   slack (VIOLATED)

The common part is therefore derated twice, and a clock path shared with
the reference is no lever for the port budgets. The same session credits
24.6 ps on a register-to-register path that parts after
``clkbuf_2_0__f_core_clk``, so reconvergence credit is on in it.

Bad inputs
----------

``make port-arrivals-fails`` runs the SS session on four bad inputs and
passes only if each stops with its own message:

.. code-block:: text

    PORTS ERROR empty parasitics: build/port-arrivals-cases/empty-spef/SS.spef
    PORTS ERROR no database: build/port-arrivals-cases/missing.odb does not exist
    PORTS ERROR no reference found: tests/cases/port_arrivals/SS/effective.sdc gives no ISP or fabric input delay on core_clk a reference pin
    PORTS ERROR parasitics incomplete for this database: 0 partly annotated drivers, 33617 loaded drivers unannotated (...)
    port-arrivals-fails: the report stopped on each of its four bad inputs, as it must

The last case reads the speed grade's routed database (run with
``PORT_ARRIVALS_ODB=$REL/fast/11_finish.odb``). It is not part of CI.

Not done
--------

- The interface without a register, the unparsed arrival and the unreadable
  parasitics file have no case of their own.
- The speed grade of release 1.5 is being laid out again, so no run here
  reads it.
- The rule's pick, without the sign-off's constraints, can differ from the
  sign-off's by a register of the same mid-point, which moves the edges by
  up to 1.2 ps.
