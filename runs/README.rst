Runs
====

One row per run that decided something. Timing is at SS with 5% OCV and the
SDC's uncertainty; placement runs use ideal clocks. Each run names the
commit that it was made from and its record.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - synth, depths 8, 16, 24
     - 5cd6c9d
     - synthesis
     - (estimate) 0
     - --
     - --
     - --
     - --
     - 21,580 / 23,304 / 25,790 cells
     - `First synthesis and deskew depth <synth_deskew_depth.rst>`_
   * - flow-int1, depth 16
     - 4a00aa3 (flow) on the depth-16 netlist
     - detailed placement
     - +67.1
     - 0
     - not timed
     - 0 (trial global route)
     - --
     - 25,643 cells, 59.1% placed
     - `Placement at depths 16 and 24 <placement.rst>`_
   * - signoff-full, depth 16
     - 30a5e8b RTL, layout from the depth-16 netlist
     - GDS, whole sign-off
     - setup met in func at SS, TT, FF
     - 0 (func)
     - +8.6
     - --
     - 1,290 router markers (M5 spacing)
     - 23,286 synthesized cells
     - `First routed layout and sign-off run <route_first.rst>`_
   * - flow-int2, depth 24
     - 7247d0c
     - detailed placement
     - +60.1
     - 0
     - not timed
     - GPL final overflow 0.099
     - --
     - 28,140 cells, 59.6% placed
     - `Placement at depths 16 and 24 <placement.rst>`_
   * - flow-d24 and signoff-w1
     - ffced1d
     - GDS, whole sign-off
     - +66.2 (sign-off, SS)
     - 0
     - -18.2 (shift removal, FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 37,681 cells, 64.8%
     - `Routed depth-24 layout and whole sign-off runs <signoff_depth24.rst>`_
   * - flow-d24b and signoff-w2
     - f19c680
     - GDS, whole sign-off (open: mutants, record)
     - +48.4 (sign-off, SS)
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 37,995 cells, 65.0%
     - `Routed depth-24 layout and whole sign-off runs <signoff_depth24.rst>`_
   * - signoff-final and signoff-pass
     - 087f437 (recorded), 84e9984 (pass)
     - whole sign-off on the flow-d24b layout: SIGNOFF PASS
     - +48.4 (sign-off, SS)
     - 0
     - +5.7 (shift, FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 37,995 cells, 65.0%
     - `Routed depth-24 layout and whole sign-off runs <signoff_depth24.rst>`_
   * - kit-preview-1
     - ab5ad1e scripts on the flow-d24b layout
     - timing preview with the updated rules (not a sign-off)
     - +50.0 (func, SS)
     - 0
     - +3.1 (shift removal, FF)
     - --
     - --
     - 7,290 banned instances
     - `Kit update: banned cells and timing preview <kit_preview.rst>`_
   * - flow-hold and signoff-hold
     - 1901d1d
     - GDS; sign-off of logic, timing, layout and decks
     - +39.2 (sign-off, SS)
     - 0
     - +7.4 (FF, both modes)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,100 cells, 61.8%
     - `Hold repair at its cause <hold_repair.rst>`_
   * - kit-preview-2
     - e862d84, flow-hold layout
     - timing preview with the updated rules (not a sign-off)
     - +34.5 (func, SS)
     - 0
     - +7.7 (FF)
     - --
     - --
     - 7,575 banned instances
     - `Kit update: banned cells and timing preview <kit_preview.rst>`_
   * - eco-try3
     - e862d84, flow-hold layout
     - ECO to GDS; sign-off of logic, timing, layout and decks (signoff-eco-try)
     - -58.7 after the swaps, +29.2 (sign-off, SS, updated rules)
     - 0
     - +7.5 (FF)
     - 4 (global route, cleared)
     - 0 router, 0 deck markers outside the stock rules
     - 34,348 cells, 63.5%; 11,234 changed
     - `Kit-update ECO on the frozen database <eco.rst>`_
   * - flow-rec, eco-rec, signoff-frozen-rec, signoff-eco-rec
     - 2fed2bd, clean clone
     - GDS of both databases, whole sign-off of both (recorded)
     - +39.2 frozen, +29.2 ECO (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,100 and 34,348 cells
     - `Sign-off of the frozen and ECO databases <signoff_release.rst>`_
   * - flow-1.0, eco-1.0, signoff-frozen-1.0, signoff-eco-1.0, release-frozen-1.0, release-eco-1.0
     - 2e12573, clean clone (release 1.0)
     - GDS of both databases, whole sign-off and release bars of both
     - +39.2 frozen, +29.2 ECO (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,100 and 34,348 cells
     - `Sign-off of the frozen and ECO databases <signoff_release.rst>`_

   * - models-frozen, models-eco
     - working tree on 1fe2d5a, release 1.0 layouts; again as handoff-1.0.1 from 49230a9
     - timing models of both modes against the routed block, SS and FF
     - model less block: inputs within 0.5 ps, outputs down to -18.1 (func, SS)
     - --
     - --
     - --
     - --
     - --
     - `Timing models against the routed block <timing_models.rst>`_
   * - flow-1.0.1, eco-1.0.1, signoff-frozen-1.0.1, signoff-eco-1.0.1, release-frozen-1.0.1, release-eco-1.0.1, handoff-1.0.1
     - 49230a9, clean clone (release 1.0.1)
     - GDS of both databases, whole sign-off, release bars and views with their model check
     - +39.2 frozen, +29.2 ECO (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,100 and 34,348 cells, DEFs equal to release 1.0's
     - `Release 1.0.1 <release_1_0_1.rst>`_
   * - gate-preview-same, gate-preview-advance, gate-preview-mixed, gate-preview
     - f1ae445, kit-update ECO database of release 1.0.1
     - timing preview with the clock gates in place (not a sign-off)
     - enable setup at least +300, macro read data at least +359 (SS)
     - 0
     - macro inputs at FF: 28.1 to 43.6 before, at least 25.4 after
     - --
     - --
     - 36 gates, macro pin slew at most 58.2 ps at TT (estimate)
     - `Clock-gate timing preview <gate_preview.rst>`_
   * - gated-dev1, gated-dev2
     - f1ae445, main build folder
     - gated database to GDS, whole sign-off (dev1 stopped on a name clash)
     - +31.6 (sign-off, SS)
     - 0
     - +7.5 (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 34,360 cells, 63.5%; 248 changed, 91.7 mW
     - `Clock-gating ECO and its sign-off <gated_eco.rst>`_
   * - flow-1.1, eco-1.1, gated-1.1, signoff-frozen-1.1, signoff-eco-1.1, signoff-gated-1.1, release-1.1, handoff-1.1
     - ac4e4d7, clean clone (release 1.1)
     - GDS of three databases, whole sign-off, release bars and views with their model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,100, 34,348 and 34,360 cells; frozen and ECO DEFs equal to release 1.0's
     - `Release 1.1 <release_1_1.rst>`_
   * - compact-dev2 and compact-b
     - uncommitted states after dd4733b, main build folder
     - detailed placement and trial global route of both receive-bank arrangements
     - +73.7 one row, +87.1 two tiers (placed, ideal clocks)
     - 0
     - not timed
     - 0 (trial global route, 18.17% and 18.25% used)
     - --
     - 29,418 and 29,496 cells; 68.0% and 69.6% of the rows
     - `Compact floorplan <compact_floorplan.rst>`_
   * - compact-dev1
     - uncommitted state after dd4733b, main build folder
     - compact derivative to GDS, whole sign-off
     - +60.8 (sign-off, SS)
     - 0
     - +7.9 (FF)
     - 0
     - 6 router markers (M5 end of line at macro pins)
     - 33,520 cells; equivalence failed (scan-out path), gate simulation failed
     - `Compact clock tree and routing <compact_route.rst>`_
   * - compact-dev2
     - uncommitted state after dd4733b, main build folder
     - compact derivative to GDS, whole sign-off
     - +66.0 (sign-off, SS)
     - 0
     - +7.8 (FF)
     - 0
     - 0 router, 0 deck markers; 2 hold buffers over the slew limit
     - 33,470 cells; 1,598 hold cells at macro inputs; 91.4 mW
     - `Compact clock tree and routing <compact_route.rst>`_
   * - compact-dev3
     - uncommitted state before a32ba5e, main build folder
     - compact derivative to GDS, whole sign-off
     - +62.1 (sign-off, SS)
     - 0
     - +8.0 (FF)
     - 0
     - 1 router marker and 2 deck markers (M5 at one pin pair)
     - 32,619 cells; 663 hold cells at macro inputs; 91.7 mW
     - `Compact clock tree and routing <compact_route.rst>`_
   * - compact-dev4
     - a32ba5e, main build folder
     - compact derivative to GDS, whole sign-off (all but the record passed)
     - +62.1 (sign-off, SS)
     - 0
     - +8.0 (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,619 cells, 73.8%; 15,341 um2; 91.7 mW
     - `Compact clock tree and routing <compact_route.rst>`_
   * - flow-1.2, eco-1.2, gated-1.2, compact-1.2, signoff-frozen-1.2, signoff-eco-1.2, signoff-gated-1.2, signoff-compact-1.2, release-1.2, handoff-1.2
     - b869b58, clean clone (release 1.2)
     - GDS of four databases, whole sign-off, release bars and views with their model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +62.1 compact (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +8.0 compact (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,100, 34,348, 34,360 and 32,619 cells; compact 15,341 um2, 91.7 mW; released DEFs unchanged
     - `Release 1.2 <release_1_2.rst>`_
   * - fast-lever0
     - a9e4ca7 flow on the compact netlist, main build folder
     - speed grade through detailed placement
     - +36.0
     - 0
     - not timed
     - --
     - --
     - 29,447 cells
     - `Speed grade closure <fast_route.rst>`_
   * - fast-dev1
     - uncommitted, gated copy synthesized at 0.800 ns
     - speed grade to GDS
     - +48.2 (flow, routed)
     - 0
     - +7.6 (flow, FF)
     - 0
     - 0 router
     - 32,623 cells; 2,408 hold cells, 889 at macro inputs
     - `Speed grade closure <fast_route.rst>`_
   * - fast-1
     - uncommitted, patched copy, released hold repair
     - speed grade to GDS, sign-off timing
     - +6.4 (sign-off, SS)
     - 0
     - +7.4 (FF)
     - 0
     - 0 router
     - 32,623 cells
     - `Speed grade closure <fast_route.rst>`_
   * - fast-holdA to fast-holdE, fast-F
     - uncommitted hold repair settings on fast-1 and fast-2
     - global route or detailed route; fast-holdB signed off for timing
     - -6.2 to +10.3 (see record)
     - --
     - +5.3 (fast-holdB, FF)
     - 0
     - --
     - 875 to 1,236 hold cells after global route
     - `Speed grade closure <fast_route.rst>`_
   * - fast-2, signoff-fast-2
     - a9e4ca7, main build folder
     - speed grade to GDS, whole sign-off (open: the restart run and the checks it stops)
     - +6.8 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,093 cells, 74.0%; 15,341 um2; 93.8 mW
     - `Speed grade closure <fast_route.rst>`_
   * - flow-1.3, eco-1.3, gated-1.3, compact-1.3, fast-1.3, signoff-frozen-1.3, signoff-eco-1.3, signoff-gated-1.3, signoff-compact-1.3, signoff-fast-1.3, release-1.3, handoff-1.3, handoff-1.3b
     - 916780f, clean clone beside the locked limits (release 1.3)
     - GDS of five databases, whole sign-off (four PASS, the speed grade open), release bars and views with their model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +62.1 compact, +6.8 speed grade at 0.800 ns (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +8.0 compact, +5.3 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - speed grade 32,093 cells, 15,341 um2, 93.8 mW; released DEFs unchanged
     - `Release 1.3 <release_1_3.rst>`_
   * - tb-before, tb-1.3.1, m108-hand, signoff-fast-tb
     - 7e2a7a0 (tb-before) and eb366bb, main build folder's RTL copies
     - testbench at 0.800 and 0.909 ns; sign-off of bench, coverage, mutants and gate-level runs of the speed grade
     - --
     - --
     - --
     - --
     - --
     - restart run fails with the old wait and passes with the new one; 26 of 30 and 19 of 20 mutants caught
     - `Testbench at any core period <testbench_1_3_1.rst>`_
   * - flow-1.3.1, eco-1.3.1, gated-1.3.1, compact-1.3.1, fast-1.3.1, signoff-frozen-1.3.1 to signoff-fast-1.3.1, release-1.3.1, handoff-1.3.1
     - eb366bb, clean clone beside the locked limits (release 1.3.1)
     - GDS of five databases, whole sign-off (five PASS), release bars and views with their model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +62.1 compact, +6.8 speed grade at 0.800 ns (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +8.0 compact, +5.3 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - DEFs of release 1.3; speed grade 94.1 mW
     - `Release 1.3.1 <release_1_3_1.rst>`_
   * - spares-1, spares-t1 to spares-t8, spares-2, signoff-compact-spares-2
     - 72f0766 (spares-2; spares-1 and the trials from its working tree before that commit), main build folder
     - GDS of the compact derivative with 21 spare clusters (trials to the clock tree only); whole sign-off of spares-2
     - +27.4 (sign-off, SS), against +62.1 without spares
     - 0
     - +5.2 (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 33,074 cells with 336 spare cells, 15,341 um2, 92.1 mW; spares-1 failed register clock slew at TT (62.2 ps), spares-2 failed ``record`` alone
     - `Spare cells in the compact derivative <compact_spares.rst>`_
   * - metal-dev1, metal-timing, metal-layout, metal-rest, metal-moved, signoff-metal-spares-2
     - 2cd1492 (from its working tree before that commit), main build folder, on spares-1 and then spares-2
     - metal-only ECO on the routed compact derivative, sign-off groups, then whole sign-off on spares-2
     - +27.2 (sign-off, SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 12 spares used, 41 connections, 30 nets rerouted, 0 cells added, removed, resized or moved; failed ``record`` alone; a moved spare fails ``frozen``
     - `Metal revision <metal_revision.rst>`_
   * - metal-bench, metal-bench-layout, metal-bench-fails-compact, metal-bench-fails-revision, metal-function
     - c537846 (from its working tree before that commit), main build folder
     - patched testbench on the metal RTL and routed netlist, on the compact derivative and three bad designs; sign-off function groups
     - --
     - --
     - --
     - --
     - --
     - ten of ten runs on the metal RTL and netlist; the compact derivative fails the ``ring`` run on ``REVISION``; 99.8% lines, 98.7% branches, 26 of 30 and 19 of 20 mutants
     - `Testbench of the metal revision <testbench_metal.rst>`_
   * - flow-1.4, eco-1.4, gated-1.4, compact-1.4, fast-1.4, metal-1.4, signoff-frozen-1.4 to signoff-metal-1.4, release-1.4, handoff-1.4, metal-drc-seed2 to metal-drc-seed7
     - 9e5128a, clean clone beside the locked limits and testbench (release 1.4); the DRC seeds on the main build folder's identical metal DEF
     - GDS of six databases, whole sign-off (six PASS), release bars and views with their model check; DRC of the metal revision on six more window draws
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +27.4 compact, +6.8 speed grade at 0.800 ns, +27.2 metal (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +5.2 compact and metal, +5.3 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - four DEFs of release 1.3.1; compact 33,074 cells with 336 spare cells, 92.1 mW; metal 12 spares used, 30 nets rerouted
     - `Release 1.4 <release_1_4.rst>`_
   * - port-arrivals-fast-1.4, port-arrivals-compact-1.4 (with and without derates, reference by rule), port-arrivals-cases
     - 31d3738 (from its working tree before that commit), release 1.4's build read only
     - port-register clock arrivals at SS, TT and FF on the two routed layouts with the sign-off's parasitics; four bad inputs
     - +6.8 speed grade, +27.4 compact (sign-off, SS; read, not rerun)
     - --
     - --
     - --
     - --
     - ISP capture flops +16.2 ps (SS) and +9.7 ps (FF) from the reference by mid-point on the speed grade; no credit for a shared clock path on port paths
     - `Port-register clock arrivals <port_arrivals.rst>`_
   * - tree-planned and tree-present on fast-1.4, the speed grade with spares and compact-1.4; fast-plan32, fast-v1, fast-v2, fast-v3, fast-dev-1.5, signoff-fast-dev1, signoff-fast-dev2, port-arrivals-dev2, s3-spare-edit
     - cfb8de8 and 12021e6 (from their working trees before those commits), main build folder and scratch folders
     - tree stage on three placed databases with two settings; the speed grade with spares to GDS with leaf drivers ``BUFx8`` (20 um), ``BUFx12f`` (30 um) and ``BUFx8`` (30 um, stopped at global route); whole sign-off of the chosen layout
     - +24.8 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - 32,640 cells with 336 spare cells, 1,343 hold cells (626 at macro inputs, 4 on ISP inputs), 94.5 mW; failed ``record`` alone
     - `Speed grade: spare cells on a planned clock tree <fast_spares.rst>`_
   * - metal-tb-cases-before, metal-tb-rtl-2, metal-tb-layout-2, metal-tb-cases-2, metal-tb-short-reset, metal-tb-compact-2, signoff-metal-bench15
     - 0324e72 (from its working tree before that commit), main build folder
     - patched testbench with the reads of ``REVISION`` across a core reset, on the metal RTL and routed netlist, five bad designs and a bad bench
     - --
     - --
     - --
     - --
     - --
     - ten of ten runs; both new bad designs pass the old patch and fail the new one; 99.8% lines, 98.7% branches, 26 of 30 and 19 of 20 mutants as before
     - `Testbench of the metal revision <testbench_metal.rst>`_
   * - flow-1.5, eco-1.5, gated-1.5, compact-1.5, fast-1.5, metal-1.5, signoff-frozen-1.5 to signoff-metal-1.5, release-1.5, handoff-1.5
     - 6720e4a, clean clone beside the locked limits and testbench (release 1.5)
     - GDS of six databases, whole sign-off (six PASS), release bars and views with their model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +27.4 compact, +24.8 speed grade at 0.800 ns, +27.2 metal (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +5.2 compact and metal, +5.0 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - five DEFs of release 1.4; speed grade 32,640 cells with 336 spare cells, 94.5 mW
     - `Release 1.5 <release_1_5.rst>`_
   * - directed-frozen, directed-repaired, tx-unit-restart, review-nak-phy-reset, signoff-function-compact, eq-strict-synth, eq-strict-synth2, eq-strict-depth16, eq-strict-compact, eq-strict-fast
     - a287a44 to a9135e5 and c37138c (from their working trees), main build folder
     - directed and unit tests on the frozen RTL and the repaired copy; the sign-off's function groups on the compact derivative's repaired RTL; equivalence with RTL unknowns free
     - --
     - --
     - --
     - --
     - --
     - every directed test failing on the frozen RTL and passing on the repaired copy; mutants 25 of 30 without the extra bench; strict proofs without an answer after 1,478 to 1,736 s, 13 s at depth 16
     - `Link-layer repair <link_repair.rst>`_
   * - compact-1.6-route1, signoff-fast-dev, signoff-compact-dev, limits-trial, marker-spacing-1.6, latency-compact-1.6
     - c87236a to 0a2fe92 (from their working trees), main build folder
     - the repaired compact derivative and speed grade to GDS and whole sign-off; the route stage's limit repair on the compact's routed database; marker spacing with traffic
     - +40.2 speed grade (SS); +50.4 compact, failing electrical
     - 0
     - +5.3 speed grade, +7.6 compact (FF)
     - 0
     - 0 router markers; compact route stopped once at 2 to 15 violations
     - 7 pins over slew or load on the compact, 0 after the limit repair; 1,081 and 1,041 lane rows between markers
     - `Link-layer repair <link_repair.rst>`_
   * - flow-1.6, eco-1.6, gated-1.6, compact-1.6, fast-1.6, metal-1.6, signoff-frozen-1.6 to signoff-metal-1.6, release-1.6, handoff-1.6
     - 7dc656a, clean clone beside the locked limits and testbench (release 1.6); release and hand-off at 4b06961
     - GDS of six databases, whole sign-off (six PASS), release bars and views of the three repaired databases with their model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +48.6 compact, +40.2 speed grade at 0.800 ns, +50.6 metal (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +7.9 compact and metal, +5.3 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - compact 34,274 cells with 336 spares and 3,304 hold cells (2,005 at macro inputs); speed grade 32,926 cells, 1,417 hold cells
     - `Release 1.6 <release_1_6.rst>`_
   * - nak-departure-1.7, nak-departure-fast-1.7, nak-departure-first-1.7, nak-review, nak-in-lanes, nak-layout-1, nak-layout-2, latency-compact-1.7, latency-fast-1.7
     - 080a618 to c6c25c6 (from their working trees), main build folder
     - directed and unit tests on the repaired copy, the speed grade's copy and the link-layer repair alone; a review sweep of the mend; the compact derivative, the speed grade and the metal revision to GDS with the sign-off's slack and electrical groups, for both versions of the patch
     - +47.0 and +34.1 compact, +11.9 and +25.7 speed grade at 0.800 ns (sign-off, SS)
     - 0
     - +9.2 and +8.1 compact, +2.3 and +4.4 speed grade (FF)
     - 0
     - 0 router markers
     - the NAK departure test failing on the link-layer repair alone (108 errors) and passing at both periods; compact 2,696 hold cells (1,421 at macro inputs) with the second patch
     - `NAK departure <nak_departure.rst>`_
   * - flow-1.7, eco-1.7, gated-1.7, compact-1.7, fast-1.7, metal-1.7, signoff-frozen-1.7 to signoff-metal-1.7, release-1.7, handoff-1.7
     - 790da21, clean clone beside the locked limits and testbench (release 1.7)
     - GDS of six databases, whole sign-off (six PASS), release bars of the three repaired databases and their views with the model check
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +34.1 compact, +25.7 speed grade at 0.800 ns, +34.1 metal (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +8.1 compact and metal, +4.4 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - compact 33,245 cells with 336 spares and 2,696 hold cells (1,421 at macro inputs); speed grade 32,650 cells, 1,260 hold cells
     - `Release 1.7 <release_1_7.rst>`_
   * - nak-withdraw-1.8, nak-withdraw-fast-1.8, nak-withdraw-second-1.8, nak-withdraw-review, nak-withdraw-layout-1, nak-withdraw-layout-2
     - 67d4bf5 to 408b10c, main build folder
     - directed tests on the repaired copy, the speed grade's copy and the first two patches; a review of the mend with a link-control bench; the compact derivative, the speed grade and the metal revision to GDS with the sign-off's slack and electrical groups
     - +15.8 and +20.9 compact, +17.4 and +22.0 speed grade at 0.800 ns (sign-off, SS)
     - 0
     - +8.1 and +8.4 compact, +5.3 and +4.5 speed grade (FF)
     - 0
     - 0 router markers
     - the NAK withdrawal test failing on the first two patches (50 of 2,736 exchanges) and passing at both periods; compact 2,255 hold cells (1,016 at macro inputs) on the slot die, after a first layout whose die came out one site step too wide
     - `NAK withdrawal <nak_withdraw.rst>`_
   * - flow-1.8, eco-1.8, gated-1.8, compact-1.8, fast-1.8, metal-1.8, signoff-frozen-1.8 to signoff-metal-1.8, release-1.8, handoff-1.8, latency-compact-1.8, latency-fast-1.8
     - 80c6e64, clean clone beside the locked limits and testbench (release 1.8); latency runs in the main build folder at 80c6e64
     - GDS of six databases, whole sign-off (six PASS), release bars of the three repaired databases and their views with the model check; acknowledgement to replay 9 cycles on the compact and speed grade RTL
     - +39.2 frozen, +29.2 ECO, +31.6 gated, +20.9 compact, +22.0 speed grade at 0.800 ns, +20.9 metal (sign-off, SS)
     - 0
     - +7.4 frozen, +7.5 ECO and gated, +8.4 compact, +8.6 metal, +4.5 speed grade (FF)
     - 0
     - 0 router, 0 deck markers outside the stock rules
     - compact 33,117 cells with 336 spares and 2,255 hold cells (1,016 at macro inputs); speed grade 32,446 cells, 1,225 hold cells
     - `Release 1.8 <release_1_8.rst>`_
