Clock-gating ECO and its sign-off
=================================

The gated database is built by three stages on the kit-update ECO database
(``make gated``, settings in ``flow/gated.mk``), with the updated extraction
rules and the banned cells on the don't-use list throughout. The RTL patch
is applied to a copy, synthesized for the equivalence reference, and the
layout takes its gates by script. Runs gated-dev1 and gated-dev2 are of the
stages at commit f1ae445 in the main build folder, run signoff-gated-1.1 is
the clean ``make signoff`` of the release (``runs/release_1_1.rst``), whose
stage figures are the same.

Stages
------

- ``1_gate_swap``: each of the 36 macro clock buffers gives way to an
  ``ICGx5`` at its site, the bank decode of each receive buffer's read
  pointer is added (12 cells), and the stage ahead is advanced as the
  preview chose (``runs/gate_preview.rst``), which removes 7 buffers.
  Legalization may move only the gates, the decode cells and the cells
  within 3 um of a gate in its row and the rows beside it. It moved 137
  existing cells and left every gate within 1.46 um of its buffer's site.
  343 nets were routed again, with no router violation.
- ``2_gate_repair``: repair on the updated extraction, as in the kit-update
  ECO. It found one setup endpoint under its 20 ps margin (+19.4 ps) and
  added 7 hold buffers. None of them is at a macro input: they feed a reset
  synchronizer, two rebuffers and a flop.
- ``3_gate_finish``: fill, DEF, netlists, SPEF under the updated rules and
  the gate report.

The first sign-off (run gated-dev1) stopped in every check that reads the
netlist: each gate and its output net had the same name, which the sign-off
command's netlist reader refuses, and the SPEF gave those 36 nets no
parasitics. The nets now take the suffix ``_clock``; run gated-dev2 then
passed every check but ``record``.

Gate report
-----------

From ``build/gated/gate_report.txt``: the gate's displacement from its
buffer's site, its distance to its pin, the extracted capacitance of the
gated net and its wire, the pin's latency at SS and FF and its worst slew.
The first rows:

::

    gate                               cell               site_um pin_um net_fF wire_fF | slow_ps fast_ps slew_ps
    macro_gate_rx_buffer0_bank0_write  ICGx5_ASAP7_75t_L    0.00  33.43  29.99   4.99 |  207.3  123.2   72.2
    macro_gate_rx_buffer0_bank0_read   ICGx5_ASAP7_75t_L    0.11  34.72  30.16   5.16 |  207.3  123.1   72.6
    macro_gate_rx_buffer0_bank3_write  ICGx5_ASAP7_75t_L    0.22   2.89  25.50   0.50 |  202.5  117.6   52.9
    macro_gate_replay0_bank4_read      ICGx5_ASAP7_75t_L    0.00  34.34  31.32   6.32 |  225.5  130.5   74.5

Over the 36 gates the gated nets hold 25.3 to 31.3 fF (wire 0.29 to 6.32
fF), each gate is 2.4 to 36.0 um from its pin, and the pin's slew is 52.0 to
74.5 ps at SS. ``make gated-clock-slew`` reads the same pins and the gates'
clock inputs at TT in both modes: 55.3 ps worst (replay 0 bank 4, ``rclk``),
against 60 ps, and a limit of 40 ps fails 18 of them, as it must.

Latency at the macro pins against the kit-update ECO database, from the
preview's first session and the gate report:

.. list-table::
   :header-rows: 1

   * - Macros
     - Tap
     - SS (ps)
     - FF (ps)
   * - receive 0 banks 0 to 2, receive 1 banks 1 and 2, replay 0 banks 1 and 2
     - input of the removed stage ahead
     - +4.7 to +15.0
     - -1.7 to +5.3
   * - receive 0 bank 3, receive 1 banks 0 and 3, replay 0 bank 0, replay 1 banks 0 to 2
     - input of the stage ahead
     - -7.3 to +6.0
     - -7.1 to +0.9
   * - replay 0 banks 3 and 4, replay 1 banks 3 and 4
     - the buffer's own input
     - +19.9 to +24.6
     - +7.7 to +10.4

The four macros that kept their net moved more than the preview's +17 ps
at SS. Their gates drive the longest wires (replay 0) or sit on a branch
whose buffer now drives four gates, and the preview's lumped wire missed
part of that. The preview put the hold at their inputs at 25.4 ps or
more at FF after the change, and the sign-off's worst hold at FF is +7.464
ps on both databases, the same figure as before the ECO.

Changed instances
-----------------

From ``make gated-changes`` (``scripts/eco_changes.py``, against the
kit-update ECO DEF):

::

    added                                                               55
    removed                                                             43
    resized                                                              0
    moved                                                              150
    changed instances                                                  248
    hold repair (new hold buffers)                                       7
    rerouted                                                           643
    Banned cells left in the final layout: 0.

The sign-off's frozen check reports 741 nets rerouted. That is the 643
above plus the 55 nets added and the 43 removed, which the script lists on
lines of their own. The sign-off counts every net whose wiring differs
between the two layouts, and a net that exists in only one of them differs.
The added nets are the 36 gated clock nets, the 12 outputs of the read-bank
decode and the 7 hold buffers' outputs. The removed ones are the 36 nets of
the replaced macro clock buffers and the 7 of the buffers taken out of the
stage ahead. The supply wiring is the same in both layouts and adds nothing.

No banned cell is placed (``gated-banned-check``), placed cells are 34,360,
SLVT is 2.9%, and the outline check, the scan shift through all 32 chains
and the locked testbench on the routed netlist with the containment check
bound in all passed (``make signoff``, own checks of the gated database).

Sign-off
--------

Every check passed in run gated-dev2 except ``record``, whose row the
clean run wrote. Power and timing beside the kit-update ECO database (run
signoff-eco-1.0.1), same workload and extraction rules:

.. list-table::
   :header-rows: 1

   * - Figure
     - Kit-update ECO
     - Gated
   * - power, TT (estimate)
     - 191.09 mW
     - 91.73 mW
   * - macros (with 72 mW from 4 mW a macro)
     - 180.77 mW
     - 82.18 mW
   * - clock network
     - 3.35 mW
     - 2.59 mW
   * - internal
     - 113.12 mW
     - 14.27 mW
   * - switching
     - 3.60 mW
     - 3.09 mW
   * - leakage
     - 2.37 mW
     - 2.37 mW
   * - macro instances' own power (per-instance list)
     - 108.77 mW
     - 10.18 mW
   * - of which internal, the clock pins' share
     - 106.43 mW
     - 7.83 mW
   * - the 36 gates
     - --
     - 0.06 mW
   * - setup, SS, func / TT / FF
     - +29.2 / +120.2 / +161.4 ps
     - +31.6 / +119.4 / +160.7 ps
   * - hold, FF, both modes
     - +7.5 ps
     - +7.5 ps
   * - clock skew, port skew
     - 13.7 ps, 9.5 ps
     - 16.7 ps, 9.6 ps
   * - clock slew at the register pins, TT
     - 42.5 ps
     - 42.5 ps
   * - static IR drop (estimate)
     - 2.42%
     - 1.28%

The power falls by 99.4 mW against the 106.5 mW that the macro clock pins
drew, to 13.3 mW under the 105 mW target. It rests on the register file's
typical-only Liberty, so it is an estimate. The macros' clock share is
lower than the plan's 10.4 mW because the workload's streams average less
than half a word per cycle.

Not checked
-----------

- The sign-off's bench does not carry the containment check bound into the
  macro (its design check refuses a bind into the design), so in its own
  runs only the wrapper's assertion in the patched RTL holds containment.
  The bound check runs in the project's runs of both netlists.
- The sign-off's equivalence compares the layout netlist with the patched
  netlist only with ``scan_en`` at 0; in shift mode the gates are open.
