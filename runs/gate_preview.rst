Clock-gate timing preview
=========================

Before the gating patch was applied, the kit-update ECO database was timed
with each macro clock buffer replaced by the real clock gate and its load
(``make gate-preview``, ``flow/gate_preview.tcl``). The database is read
and never written. Each corner runs in a session of its own (SS, TT, FF),
with the ECO's own extraction under the updated rules, and both modes.

The stage reads the tree as it is built. Every macro clock pin has its own
last ``BUFx12f``. For nine macros (``macro_clock_N`` and its clone) these
sit beside the pins and tap a tree leaf. For the other nine, whose nearest
row is 19 to 36 um from the pins, two leaf buffers at the channel end hang
below a ``macro_clock_N`` buffer that serves them alone. Each buffer is
replaced by one gate at its site on its input net, the read-pointer bank
decode is added for the receive-buffer read gates, and the gate's load is
the extracted wire of the replaced net with the macro pin. Where a gate taps
another net, the new branch is taken at 0.22 fF per um of Manhattan
distance to the nearest pin on that net, the value the far macro clock nets
show. These wire loads are estimates; the ECO stage measures the routed
result (``runs/gated_eco.rst``).

Runs
----

All runs are of commit f1ae445's stage script with ``ICGx5_ASAP7_75t_L``,
except gate-preview-x4.

- gate-preview-x4 (an earlier form of the script that put the whole old
  wire on every tapped net): ``ICGx4`` gave 3 to 4 ps more latency than
  ``ICGx5`` at SS and 62 to 92 ps of slew at SS at the macro pins, so that
  the far macros would reach about 65 ps at TT against the 60 ps limit.
  ``ICGx5`` is taken for all 36 gates.
- gate-preview-same (``GATE_ADVANCE=0``): each gate on the net of the buffer
  that it replaces.
- gate-preview-advance (``GATE_KEEP_TAP`` empty): each gate on the input
  net of the stage ahead, which is removed where it served macro clock
  buffers alone (seven such buffers).
- gate-preview (the setting in ``flow/gated.mk``): advanced, except the four
  macros whose stage ahead hangs below the ``BUFx6f`` ``clkbuf_leaf_18``.
  Advancing those loads that buffer with four more gates, and in
  gate-preview-mixed, with only two of them kept, the two advanced ones
  reached +29 ps at SS.

Findings
--------

- A gate on the buffer's own net is slower than the ``BUFx12f`` by +15 to
  +18 ps at SS, +8 to +11 ps at TT and +2 to +7 ps at FF. Advancing by one
  stage saves about 20 to 27 ps at SS and 10 to 13 ps at FF, so no single
  tap matches both corners. The chosen taps keep every pin within -8 to
  +17 ps at SS and -9 to +7 ps at FF in this estimate.
- Hold at the data inputs of each macro at FF is 28.1 to 43.6 ps before the
  change, not a few picoseconds: the closure's hold repair padded the macro
  inputs. After it, at FF, the least is 25.4 ps (replay1 banks 3 and 4).
- Setup into the macro inputs at SS is at least 41 ps before and 29 ps
  after (receive buffer 0, bank 0), the read data launched at the gated
  ``rclk`` keeps at least 359 ps at SS, and every enable path has at least
  300 ps of setup and 54 ps of hold at the gate.
- Slew at the macro pins at TT is at most 58.2 ps (receive buffer 0, bank
  0, with 7.4 fF of wire), against 60 ps.

Write-pin figures (the read pin's differ by under 1.5 ps). Changes are
against the kit-update ECO database; hold is the worst data input at FF in
the functional mode, before and after, for the chosen taps.

.. list-table::
   :header-rows: 1

   * - macro
     - wire (fF)
     - latency SS / FF (ps)
     - same net, change SS / FF
     - every stage advanced
     - chosen
     - chosen, change SS / FF
     - slew TT (ps)
     - hold FF (ps)
   * - rx_buffer0_bank0
     - 7.41
     - 201.7 / 124.1
     - +17.0 / +2.3
     - +1.2 / -9.0
     - advanced
     - +1.2 / -9.0
     - 58.2
     - 31.6 > 39.0
   * - rx_buffer0_bank1
     - 3.50
     - 194.4 / 117.4
     - +17.2 / +4.4
     - +10.8 / -0.6
     - advanced
     - +10.8 / -0.6
     - 46.5
     - 29.2 > 30.0
   * - rx_buffer0_bank2
     - 3.96
     - 194.2 / 116.7
     - +18.1 / +5.6
     - +11.5 / +0.4
     - advanced
     - +11.5 / +0.4
     - 45.7
     - 29.2 > 29.2
   * - rx_buffer0_bank3
     - 0.49
     - 205.3 / 122.7
     - +15.9 / +5.0
     - -3.2 / -7.3
     - advanced
     - -3.2 / -7.3
     - 37.6
     - 40.4 > 44.3
   * - rx_buffer1_bank0
     - 0.34
     - 204.6 / 122.0
     - +16.4 / +5.6
     - -2.6 / -6.7
     - advanced
     - -2.6 / -6.7
     - 34.5
     - 33.6 > 36.9
   * - rx_buffer1_bank1
     - 2.48
     - 193.1 / 116.0
     - +17.6 / +5.6
     - +11.1 / +0.3
     - advanced
     - +11.1 / +0.3
     - 43.6
     - 28.1 > 28.0
   * - rx_buffer1_bank2
     - 3.10
     - 192.4 / 112.3
     - +17.6 / +5.3
     - +14.0 / +0.9
     - advanced
     - +14.0 / +0.9
     - 44.5
     - 37.0 > 32.0
   * - rx_buffer1_bank3
     - 0.51
     - 200.5 / 115.2
     - +16.5 / +5.4
     - -5.3 / -8.6
     - advanced
     - -5.3 / -8.6
     - 36.0
     - 31.0 > 37.3
   * - replay0_bank0
     - 0.45
     - 202.3 / 117.2
     - +16.6 / +5.5
     - +1.4 / -5.3
     - advanced
     - +1.4 / -5.3
     - 35.2
     - 32.4 > 40.9
   * - replay0_bank1
     - 3.99
     - 192.3 / 111.9
     - +18.3 / +5.8
     - +15.0 / +1.7
     - advanced
     - +15.0 / +1.7
     - 44.5
     - 43.5 > 43.5
   * - replay0_bank2
     - 3.72
     - 192.7 / 112.5
     - +17.7 / +5.2
     - +14.4 / +1.0
     - advanced
     - +14.4 / +1.0
     - 48.1
     - 43.6 > 44.4
   * - replay0_bank3
     - 5.28
     - 200.9 / 120.1
     - +16.6 / +2.7
     - +20.4 / +2.4
     - kept
     - +16.6 / +2.7
     - 52.6
     - 32.3 > 28.1
   * - replay0_bank4
     - 7.20
     - 201.8 / 120.7
     - +17.4 / +2.8
     - +21.5 / +2.7
     - kept
     - +17.4 / +2.8
     - 55.2
     - 32.5 > 31.2
   * - replay1_bank0
     - 0.32
     - 202.8 / 115.4
     - +17.3 / +6.5
     - -7.8 / -9.2
     - advanced
     - -7.8 / -9.2
     - 34.6
     - 43.1 > 56.1
   * - replay1_bank1
     - 0.86
     - 205.5 / 118.5
     - +14.7 / +3.7
     - +9.5 / -2.1
     - advanced
     - +9.5 / -2.1
     - 37.0
     - 40.2 > 44.4
   * - replay1_bank2
     - 0.82
     - 199.4 / 116.0
     - +17.7 / +6.8
     - -6.0 / -9.0
     - advanced
     - -6.0 / -9.0
     - 37.0
     - 37.9 > 40.4
   * - replay1_bank3
     - 0.79
     - 201.8 / 117.9
     - +17.0 / +6.0
     - +14.8 / +2.4
     - kept
     - +17.0 / +6.0
     - 36.7
     - 32.9 > 25.4
   * - replay1_bank4
     - 0.84
     - 201.5 / 117.5
     - +17.4 / +6.4
     - +15.2 / +2.9
     - kept
     - +17.4 / +6.4
     - 36.9
     - 33.4 > 25.9

Not checked here: the routed wire of the gates, which the ECO stage
extracts, and the TT hold and shift mode, which the gated sign-off times.
