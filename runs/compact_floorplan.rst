Compact floorplan: receive banks in one row or two tiers
========================================================

On the compact outline (173.232 x 88.560 um) the eight receive banks fit
either in one row along the north edge of the west half or in two tiers of
four, class 0 above class 1. We took both through floorplan, placement,
repair and detailed placement and compared them with ``make
compact-place-preview``, which times the placed layout at SS with ideal
clocks and estimated wires and runs a trial global route. Both runs read the
same synthesized netlist (run compact-dev2, the same file byte for byte)
and the same scripts. Their settings differ in ``RECEIVE_TIERS``.

- Run compact-dev2 (``RECEIVE_TIERS`` = 1, ``build/compact``): one row from
  6.5 to 95.1 um, two pairs per class with the ISP channel between the
  classes.
- Run compact-b (``RECEIVE_TIERS`` = 2, ``build/compact-b``): two tiers from
  6.5 to 52.9 um, the lower one down to 14.9 um, with a 4.32 um channel
  between them and the ISP channel running through both.

The outline, the replay block and the rows under it are the same in both:

.. code-block:: text

    FLOORPLAN die 173.232 x 88.560 um (15341.4 um2, aspect 1.96), core 168.912 x 84.240 um, utilization 65.02 %
    FLOORPLAN read mux region 120.50 42.00 171.07 52.80, farthest replay pin 33.5 um
    FLOORPLAN farthest macro clock pin from a row 33.1 um

Results
-------

Timing is setup at SS with ideal clocks, on the placed layout after
repair. The density is placed cell area over row area, split at the middle
of the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - One row (compact-dev2)
     - Two tiers (compact-b)
   * - core to the replay block
     - 25.4 um
     - 67.6 um
   * - rows in the core / east half / under the replay block (um2)
     - 7,484.0 / 3,012.0 / 259.4
     - 7,357.0 / 3,382.5 / 259.4
   * - taps
     - 1,310
     - 1,577
   * - placed cells, SLVT share
     - 29,418, 2.3%
     - 29,496, 1.4%
   * - density west / east half
     - 68.0% / 68.1%
     - 69.5% / 69.6%
   * - placed cells east of the middle
     - 2,050.0 um2
     - 2,355.7 um2
   * - ``core_clk`` WNS
     - +73.7 ps
     - +87.1 ps
   * - receive buffer 0 / 1 inputs
     - +198.9 / +168.0 ps
     - +214.4 / +262.5 ps
   * - replay 0 / 1 inputs
     - +533.9 / +518.9 ps
     - +571.3 / +546.2 ps
   * - ``isp_in``, from the ``isp_*`` inputs
     - +196.4 ps
     - +187.1 ps
   * - ``isp_out``, to the ``isp_*`` outputs
     - +170.4 ps
     - +172.4 ps
   * - ``cam_in`` / ``cam_out``
     - +251.8 / +351.9 ps
     - +251.8 / +353.7 ps
   * - ``isp_*`` pins
     - 47.05 to 54.35 um
     - 26.03 to 33.32 um
   * - ``cam_*`` pins
     - 101.10 to 114.44 um (13.3 um)
     - 98.89 to 112.24 um (13.3 um)
   * - trial global route, share of capacity used
     - 18.17%, no overflow
     - 18.25%, no overflow

From the preview of run compact-dev2:

.. code-block:: text

    PREVIEW receive buffer 0 inputs            setup SS   198.9 ps over 320 ends
    PREVIEW receive buffer 1 inputs            setup SS   168.0 ps over 320 ends
    PREVIEW isp_in (from isp_* inputs)         setup SS   196.4 ps
    PREVIEW density east half              cells  2050.0 um2 on rows of  3012.0 um2,  68.1 %

and of run compact-b:

.. code-block:: text

    PREVIEW receive buffer 0 inputs            setup SS   214.4 ps over 320 ends
    PREVIEW receive buffer 1 inputs            setup SS   262.5 ps over 320 ends
    PREVIEW isp_in (from isp_* inputs)         setup SS   187.1 ps
    PREVIEW density east half              cells  2355.7 um2 on rows of  3382.5 um2,  69.6 %

Decision
--------

We keep one row of eight. Both arrangements meet the receive macro inputs
with large setup slack, so the receive side's tight path does not decide
between them. Two tiers are ahead there by 15.5 and 94.5 ps and on the
worst core path by 13.4 ps. Neither overflows at the trial route, and the
``cam_*`` pins keep their released span of 13.3 um in both. The row wins on
the rest:

- The ``isp_in`` group keeps +196.4 ps in one row against +187.1 ps in two
  tiers. It is the tightest port group once the tree and hold repair are
  in (+45.7 ps at SS on the gated database, in the model check of release
  1.1).
- Two tiers put 79 of the 102 west-edge pins (the scan and ring pins, at
  their released positions from 4.2 to 41.6 um) beside the lower tier. They
  can reach the logic only through the 4.32 um edge channel, which also
  serves the pins of the westernmost banks. In compact-b the ring registers
  moved to the southwest corner, south of the lower tier.
- Two tiers cut the rows into more pieces, 1,577 taps against 1,310, and
  leave 127 um2 fewer rows in the core.
- Two tiers push the receive logic east. The flops of the receive lanes and
  deskew FIFOs have their centre at 73.1 um against 45.3 um in one row, and the cells east of
  the middle grow by 306 um2, more than the 370 um2 of extra rows there
  can absorb at the target density. The east half then runs at 69.6%,
  where the transmit gearbox and lane FIFOs must also fit.

The longer wires to the lower tier cost nothing at placement. Its inputs
(receive buffer 1) kept 262.5 ps in compact-b against 168.0 ps in one row.

Not checked
-----------

- The two-tier candidate was not taken through the clock tree or routing.
  Its macro clock gates, hold repair and detailed route are unknown.
- Both previews use ideal clocks. The macro-input figures are far above
  the routed ones of the gated database (29 to 41 ps at SS), and the latency
  window of each macro clock pin moves them after the tree. Only the
  difference between the candidates is used here.
- The ``isp_in`` figure at placement does not include the hold padding
  that repair adds at ``isp_ready`` after the tree.
