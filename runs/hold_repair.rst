Hold repair at its cause: scan order by clock leaf
==================================================

The routed layout of run flow-d24b held 37,995 placed cells, 8,463 of them
hold buffers. We read the hold paths of every scan link at FF in shift mode
on that layout, with the sign-off run's FF parasitics (a scratch timing
session, one corner loaded), and then changed the tree stage of the flow.

Cause
-----

Of the 9,248 scan links, 2,940 joined two flops on one leaf net of the
clock tree. They had no buffer but 8, and their slack at sign-off was 10.2
ps at the least and 15.7 ps in the median. This confirms the margin of a
buffer-free link between flops of one leaf at about 14 ps: falling data
binds, the SDFH scan input's hold is 4 to 10 ps for 5 to 40 ps of clock
slew, clock to QN is about 31 ps after the early derate, and the clock
uncertainty takes 10 ps.

The other 6,276 links joined flops on different leaves, because the chains
were cut from a serpentine over placement bands before the tree existed.
Such a link also carries the latency difference of the two leaves and the
derate on the clock paths below their common buffer. 5,409 of them had a
hold buffer, 5,953 buffers in all, and the flow's hold margin of 10 ps made
most of them necessary. 32 links from the scan input ports held 128 more.

Fix
---

- After the tree (``flow/scan_reorder.tcl``), each domain's flops are
  ordered leaf by leaf and cut into the domain's chains again, with the
  same ports, at most 400 flops a chain and no chain ending on a
  synchronizer's first stage. The next leaf is the nearest one whose
  latency at FF is at most 4 ps above the last one's (``SCAN_LEAF_SKEW``).
  In the run below no step needed a later leaf.
- Hold repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``,
  freed by name only for that step.
- The hold margin is set by mode from the gap between the flow's estimate
  and sign-off at FF on flow-d24b: 0.4 ps on the worst functional end
  (9.85 ps against 9.47 ps) and 0.5 ps on the worst shift end. It is 3 ps
  in each mode, in place of 10. Removal at the reset pins in shift mode is
  not padded by hold repair, so its gap does not set the margin.

The scan shift simulation passed on the reordered chains of the new layout
(all 32 chains, ``make scan-shift`` with the tree stage's chains file), and
failed on its bad input as it must.

Result
------

Run flow-hold (the flow of commit 1901d1d) against flow-d24b. The sign-off
figures come from run signoff-hold, a sign-off of the logic, timing,
layout and decks groups on the flow-hold layout, and from signoff-pass for
flow-d24b.

.. list-table::
   :header-rows: 1

   * - Figure
     - flow-d24b
     - flow-hold
   * - hold cells on scan links
     - 6,051
     - 696
   * - hold cells at macro inputs
     - 1,508
     - 1,241
   * - hold cells at output ports
     - 0
     - 0
   * - other hold cells
     - 904
     - 719
   * - hold cells in all
     - 8,463
     - 2,656
   * - placed cells
     - 37,995
     - 32,100
   * - cell area
     - 5,955.6 um2
     - 5,410.7 um2
   * - utilization (macros counted)
     - 65.0%
     - 61.8%
   * - worst hold at FF, functional
     - +9.5 ps
     - +7.4 ps
   * - worst hold at FF, shift
     - +5.7 ps (reset removal)
     - +7.4 ps (removal +10.3 ps)
   * - worst setup at SS
     - +48.4 ps
     - +39.2 ps
   * - power (workload, TT)
     - 191.2 mW
     - 190.8 mW
   * - IR drop
     - 2.42%
     - 2.42%

Hold cells are classed by ``scripts/cell_classes.py``, which follows each
hold chain to the pins that it feeds. Of the links, 8,668 now join flops of
one leaf and need no buffer, and 548 cross leaves (635 buffers). Scan-link
hold cells on flow-d24b read 6,172 in an earlier record, by a count that is
not kept; the figure above is the script's.

Setup at SS lost 9 ps on the ``isp_ready`` path, which varies between
layouts. The functional hold ends are now scan inputs between leaves,
which sign-off times in both modes.
