Design review
=============

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Each row gives the failing case, its
severity, what was changed (or why nothing was) and the test or run that
covers it. Rows R1 to R10 come from the first review of the plan, rows C1 to
C6 from a second reading of the plan against the requirements, rows E1 to
E5 from the review of the closure and kit-update ECO plan after the RTL
freeze, rows G1 to G3 from the review of the clock-gating power ECO plan
rows D1 to D3 from the review of the compact derivative plan, rows F1 to
F3 from the review of the speed grade plan, rows M1 to M6 from the review
of the spare-cell and metal-revision plan, rows S1 to S3 from the review
of the plan for the speed grade with spare cells and rows L1 to L4 from the
review of the link-layer repair, which worked cases cycle by cycle through
the repaired RTL and simulated the first. Row L5 comes from simulation at
the ports of the repaired databases, and rows L6 and L7 from a review of
its mend that worked the same way. Row L8 comes from simulation at the
ports of release 1.7 and row L9 from a search of the control word path for
the same fault. A review of their mend, which worked cases cycle by cycle
and simulated link control alone, found no other. The last five reviews each
read the plan once against the requirements, the
implemented RTL and flow and the kit's Liberty and LEF, taking the budgets
first and then limits and mode changes. The compact review also recomputed
the outline, the routed utilization, the pin counts per edge and the static
drop, and found them sound. Bench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 4 40 6 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Header, trailer and control words with every symbol a control
       symbol cannot carry the control word's fields, because 8b10b has only
       twelve control symbols, so the link never leaves INIT.
     - high
     - One control symbol in byte 0 gives the word type, and bytes 1 to 7
       are data. Only marker rows, which carry no fields, are all control
       symbols.
     - every bench run: the partner checks that each word outside a marker
       row has at most one flag, on byte 0
   * - R2
     - With the acknowledgement in the second word of its row and the
       replayed header starting an empty row, acknowledgement to replay
       took 12 cycles against the limit of 11.
     - high
     - Control words are decoded from either half of a row in the same
       cycle, and the replay reads two banks at once so that its first row
       is whole.
     - own latency test (``make latency``), acknowledgement in each half
   * - R3
     - Frame descriptors kept in flops: 512 one-word frames per class are
       legal with ``isp_ready`` low, needing 10,240 flops or losing frames.
     - high
     - Each frame is stored as a descriptor word and its payload in the
       receive SRAMs, and the descriptor costs one credit.
     - bench ``backpressure``
   * - R4
     - A bound of one destination period on Gray pointer bits let two
       pointer steps mix in one sample.
     - medium
     - Pointer bits are bounded to 0.909 ns both ways, and a core-side
       pointer steps at most once in two core cycles.
     - sign-off timing in ``func``; bench ``workload``
   * - R5
     - A lone control word in the first half of a row waited for a second
       word, so the partner timed out after every burst.
     - medium
     - Frames start on a row boundary and an empty half row is sent as a
       filler.
     - bench ``burst``
   * - R6
     - After a partner's core reset alone the two ends disagreed on
       sequence and credit state for ever.
     - high
     - INIT carries a restart flag, the next expected sequence and the
       credit limit of each class. Only a core reset announces a restart.
     - message model; bench ``restart``
   * - R7
     - The receive buffer wrote before the CRC was known, so with the
       buffer full a frame with a corrupted class bit overwrote undrained
       words.
     - high
     - The writer never passes the read pointer; a frame that does not fit
       is dropped and NAKed.
     - bench ``backpressure``
   * - R8
     - A synchronous reset did not reach flops behind a closed clock gate,
       so ``isp_valid`` stayed 1 through reset with ``isp_ready`` low.
     - high
     - Every clock-gate enable includes its domain's reset.
     - bench ``resets``; the four-state reset check with ``isp_ready`` low
   * - R9
     - A ring reset alone flipped the configuration request toggle, and the
       core wrote reset data into the last addressed register.
     - high
     - Each handshake gets the other side's reset; both toggles clear and
       the crossing stays idle until both sides are out of reset.
     - bench ``resets``
   * - R10
     - The locked cell ceiling of 100,000 lets the size check pass far
       above the planned 50,000 cells.
     - medium
     - No change to the limit, which is a ceiling. The planned size is held
       by the project's own placed-cell figure.
     - own placed-cell check in CI
   * - C1
     - A partner restart in mid-packet left the ISP packet open for ever,
       or joined the next packet of the class to it.
     - high
     - On a partner restart an abort entry ends the open packet with
       ``isp_last`` and ``isp_error``; frames without start of packet are
       dropped while no packet is open; the rest of an interrupted camera
       packet is dropped through ``cam_last``.
     - bench ``restart``
   * - C2
     - Restart words still in flight reached the partner after it went UP,
       so it restarted twice and lost three accepted frames.
     - high
     - INIT carries a partner-seen flag. A restart is applied once per INIT
       visit, INIT is left only on a partner-seen word, and in UP a
       partner-seen word is answered without a restart. Lanes keep order,
       so no stale restart can arrive after UP.
     - message model; bench ``restart``
   * - C3
     - A partner already sending continuous markers when our PHY reset
       ends gave a false lock at zero offset, and every control word then
       failed its CRC.
     - high
     - Marker rows are isolated (one in 64 rows in training), and the
       receiver locks only on a marker that follows a non-marker.
     - PHY-side unit test; bench ``skew``
   * - C4
     - One end stopped sending markers when it reached INIT, before its
       partner had locked, and both ends hung.
     - high
     - Markers continue every 64 rows through INIT, between INIT words.
     - message model; bench ``skew``
   * - C5
     - An asynchronous reset edge reached data inputs and clock-gate
       enables directly, so one register bank could split across a clock
       edge or a gated clock could glitch.
     - high
     - Two plain flops follow each reset synchronizer, and all
       synchronous resets and clock-gate enables come from the second.
     - sign-off crossings (reset scheme); bench ``resets``
   * - C6
     - Lost credit updates could stop a class for ever, since no further
       control word was due once the buffer was empty.
     - high
     - While UP a control word is sent at least once every 1,024 rows.
     - message model; bench ``replay``
   * - E1
     - The unused fourth slot of the ``llb_tx_mux`` row buffer is read
       while undefined, and the plan proposed an RTL change after freeze to
       define it.
     - low
     - No change after freeze. The read was already defined for every
       pointer code before the freeze (commit 30a5e8b). The equivalence
       job's option for unknowns serves another read, that of the deskew
       FIFO past entry 23 (``runs/link_repair.rst``).
     - sign-off ``equiv`` and ``rtl`` on both databases
   * - E2
     - A ban of the weakest AOI and OAI cells by name alone misses the
       inverting compounds ``A2O1A1Ixp33``, ``A2O1A1O1Ixp25`` and
       ``O2A1O1Ixp33``, which then stay in the ECO netlist.
     - high
     - The banned list is derived from each cell's Liberty function: every
       inverting AND-OR or OR-AND of its inputs, grouped by function and
       threshold flavour, loses its weakest variant.
     - banned-instance check on the ECO netlist, and its case with one
       compound gate
   * - E3
     - A replacement up to 12 sites wider than the banned cell moves its
       neighbours and clock cells in legalization, so the tree and the
       routed wires of untouched nets change.
     - medium
     - Only new and resized cells may move: every other cell is locked
       around the legalizer, and the tree's nets and cells are held from
       repair.
     - ECO sign-off ``frozen`` (pins, outline, clock tree) and the ECO run
       record's moved-cell count
   * - E4
     - The plan named the ``isp_ready`` path and the replay write-data
       fan-out as the first paths the added wire capacitance reaches. Weak
       cells driving long M2 and M3 wires lose more (about 10 ps for an
       ``AOI21xp33`` on 30 um of M2 at SS).
     - medium
     - The frozen layout is timed with the updated rules before the ECO,
       and its near-failing ends are read by cell and layer.
     - kit-update preview run record
   * - E5
     - The plan took the margin of a buffer-free scan link at FF as 20 ps.
       It is about 14 ps: falling data binds, the SDFH scan input's hold is
       4 to 10 ps, clock to QN about 31 ps after the early derate, and the
       uncertainty 10 ps. Links between clock leaves then need buffers.
     - medium
     - Chains are ordered leaf by leaf after the tree, and the hold margin
       is set from the measured gap between the flow and sign-off.
     - hold repair run record (hold cells by class before and after)
   * - G1
     - The wrapper's ``ICGx1`` on a 25 fF macro clock pin gives about 190 ps
       of slew at TT against the 60 ps clock-slew limit, and much more
       latency than the ``BUFx12f`` that it replaces. At FF the added
       latency falls on the hold of every macro data input, whose margin the
       plan put at single picoseconds.
     - high
     - Each macro clock buffer is replaced by an ``ICGx5`` at its site,
       chosen over ``ICGx4`` by the timing preview. The gate taps the input
       net of the stage ahead, which is removed where it drove only macro
       clock buffers. No hold buffer is placed at a macro input.
     - ``make gate-preview`` (``runs/gate_preview.rst``); gated sign-off
       clocks, electrical and hold at FF in both modes
       (``runs/gated_eco.rst``)
   * - G2
     - The plan put each gate within a few micrometres of its pins. The pair
       and edge channels keep no rows, so at nine macros the nearest site is
       at the channel end, 19 to 36 um away. A gate placed nearer is
       moved by legalization, and the wire puts an ``ICGx4`` near the slew
       limit at TT.
     - medium
     - Each gate takes the site of the buffer that it replaces, at the
       channel end, and is sized for its net there, wire included.
     - per-gate report of the ECO stage (``build/gated/gate_report.txt``,
       ``runs/gated_eco.rst``); ``make gated-clock-slew`` at TT
   * - G3
     - The plan named an own clock-slew check, which the project does not
       have, because its SDC sets no clock-path slew limit.
     - low
     - The sign-off's clock slew figure counts register clock pins only, so
       the slew at every macro clock pin and gate clock input is read by an
       own check at TT in both modes against the same 60 ps, in ``make
       signoff``, with a bad input at 40 ps that must fail. The sign-off's
       electrical check holds the cells' own slew limits.
     - ``make gated-clock-slew``: 55.3 ps worst at TT (replay 0, bank 4,
       ``rclk``); gated sign-off clocks and electrical at every corner and
       mode (``runs/gated_eco.rst``)
   * - D1
     - The compact plan counted the two replay tiers as 67.2 um and left 15
       um of rows below them. The read-mux channel of 10.8 um lies between
       the tiers, so the block is 79.1 um tall with its halo, and a core of
       84.24 to 86.4 um keeps 5.2 to 7.3 um of rows below it, about 272 um2
       against about 975 um2 for the transmit gearbox and lane FIFOs.
       Dropping the channel instead puts the upper tier's clock pins 38 to
       42 um from a row, with 58 to 61 ps of slew at TT against 60 ps.
     - high
     - The replay block keeps its channel and is budgeted at 79.1 um. The
       transmit gearbox and lane FIFOs sit west of it over the south edge,
       and the east-half row budget is taken from the chosen outline.
     - row report of the floorplan stage, run compact-dev2 (259.4 um2 of
       rows under the block, farthest macro clock pin 33.1 um from a row);
       east-half density from ``make compact-place-preview`` (68.1% of
       3,012 um2 of rows)
   * - D2
     - One row of receive banks was justified by an ``isp_ready`` fan-out
       into the receive-buffer read. ``isp_ready`` reaches only the valid
       and skid flops of ``llb_isp_out``, and its +45.7 ps at SS comes from
       the port buffer and the hold padding for its 0 ps minimum input
       delay. The receive side's tight path is setup into the macro inputs
       (29 to 41 ps at SS), which the plan did not budget, and one row
       leaves 21 to 26 um for the 76 ``cam_*`` pins and the transmit
       framing against 38 um in the released floorplan.
     - medium
     - Reason restated. The bank arrangement is chosen at global placement
       on the setup into the macro inputs and the row budget, and the ISP
       input budget rests on the valid and skid flops staying in the ISP
       channel. Both arrangements met the macro inputs with over 160 ps at
       placement, and one row of eight was kept for the ``isp_in`` group,
       the west-edge pins and the rows.
     - ``make compact-place-preview`` of both candidates, runs compact-dev2
       and compact-b (``runs/compact_floorplan.rst``)
   * - D3
     - The compact plan balanced each macro clock gate with the register
       leaves. Input hold and read data both favour an early macro clock
       (50 ps of macro hold, 55 ps derated, and over 350 ps of read-data
       slack), and the bound on the early side is setup into the macro
       inputs at SS. Balancing puts the macro pins one gate delay late (15
       to 18 ps at SS, 2 to 7 ps at FF), which cost the frozen database
       1,241 hold cells at macro inputs.
     - medium
     - Each macro clock pin has a latency window. Its early edge keeps 20 ps
       of setup into the macro inputs at SS and its late edge is unpadded
       hold at FF, and the clock tree stage reaches it by the tree net that
       each gate taps. Hold cells at macro inputs are counted and held at
       or below 1,241, with their cause stated.
     - timing preview after the clock tree, at SS and FF in both modes (the
       ``GATES`` lines of ``build/compact/8_cts.log``, run compact-dev4):
       every macro clock pin meets input hold at FF unpadded and keeps 97
       ps or more of input setup at SS; 663 hold cells at macro inputs
       against 1,241, with their cause, in ``runs/compact_route.rst``
   * - F1
     - Idle filler rows go one every four core cycles: 3.636 ns at 0.909
       ns, slower than the 3.430 ns lane row, but 3.200 ns at 0.800 ns, so
       an idle link fills the transmit lane FIFOs in about 480 cycles and a
       replayed header waits behind filler, 13 to about 18 cycles against
       11. The latency test fixed the core period at 0.909 ns.
     - high
     - The speed grade's second patch holds a filler row back while any
       transmit lane FIFO has five words queued, so filler never outruns
       the lanes and the product's behaviour at 0.909 ns is unchanged. The
       row counts of the specification stay in issued rows, and the quiet
       period and the marker spacing were recomputed in lane rows (2,304
       and about 1,024 at 0.800 ns, against the partner's 2,048). The
       failing case did not reproduce at the bound's end point: the gated
       copy takes 10 cycles at 0.800 ns, because the scheduler loads no
       filler once the replay request is accepted, and the filler queue
       shows on the lanes instead (44 to 45 cycles to the lanes, against 20
       to 24 at 0.909 ns). The testbench's restart run failed at 0.800 ns
       on both copies, because its answer wait assumed a row every four
       core cycles; release 1.3.1 derives the wait for any core period.
     - ``make latency-fast`` (9 cycles at 0.800 and 0.909 ns, 16 replays
       each), ``make latency-gated-800`` (10 cycles) and
       ``make latency-pacing-fails`` (the gated copy fails a limit of 9
       cycles at 0.800 ns and meets it at 0.909 ns); ``make fast-bench``
       (ten of ten runs at 0.909 and 0.800 ns); the speed grade's
       sign-off of bench, coverage, mutants and gate-level runs at 0.800
       ns
   * - F2
     - The 97 ps of input setup at SS that the compact preview gave the
       receive framing is on the read-clock inputs (read pointer and read
       enable), set by their gates' tap level (213 to 312 ps against 271
       ps at the registers). With ideal clocks the same inputs keep +168
       ps, so two tiers of receive banks cannot fix it, and a later tap
       costs 20 to 26 ps of input hold at FF.
     - medium
     - The read-clock gates are tapped later within their window by the
       clock tree stage, which keeps 20 ps of input setup at SS. The banks
       stay in the compact derivative's row, since the placed report shows
       no wire-limited macro path. Hold cells at macro inputs are counted
       against 1,241.
     - ``make fast-place-preview`` (receive-buffer inputs +98.1 and +101.7
       ps at SS with ideal clocks, run fast-dev1); the ``GATES cts`` lines
       of the clock tree stage per macro clock pin at SS and FF in both
       modes; hold cells at macro inputs in the speed grade's run record
   * - F3
     - The clock-tree lever was listed without a size. Register latency
       rose from 185 to 271 ps with the tap buffers, 5% OCV on the 86 ps
       is under 9 ps, and returning to level-1 taps cost 1,598 hold cells
       at macro inputs. At least 38 of the 47 ps must come from synthesis,
       placement and SLVT.
     - medium
     - The gap is budgeted by lever in the plan. Each tap buffer stands
       beside the driver of the trunk net that it taps, so that its wire
       to the gate hangs on a branch of its own and not on the register
       trunk.
     - lever table of the speed grade's run record (worst slack at SS after
       each lever)
   * - M1
     - An own XOR of "every GDS layer below the first via above metal 1"
       fails the first legal revision or misses a real change. By GDS
       number (M1 19, V1 21, M2 20) M2 falls inside the set while the
       revision routes on M2, and the threshold-voltage markers (97, 98)
       and SDT (88) fall outside, so a Vt swap passes. By the stack, M1 is
       a base layer although the router uses it for pin access.
     - high
     - No own layer XOR. The metal level's ``[frozen]`` table starts from
       the compact DEF and keeps ``placement`` and ``base_layers`` (the
       same cells in the same places, fill included), with ports, pins,
       pin order and outline. Changed nets are routed on M2 to M7.
     - the ``frozen`` check of the metal level's sign-off; a development
       run with one spare moved by one site, which that check must fail
       (``make metal-moved-fails``)
   * - M2
     - Spare flops with tied inputs and an open output fail the chain
       check (a plain flop outside a reset synchronizer is no scan flop, a
       scan flop on no chain fails, a chain with a tied clock fails) and,
       with a tied clock, the sign-off's constrained check. Spares placed
       before stitching are stitched anyway.
     - medium
     - Spare flops are LVT scan flops of the core clock domain on a clock
       leaf, stitched into the chains, with only D tied. Spare gates get
       ``dont_touch``; the flops stay free for the tree builder, which
       stops on a ``dont_touch`` flop.
     - chain check and scan shift simulation of the compact layout
       (``make compact-checks compact-scan-shift``); the sign-off's scan,
       constrained and clocks checks of the compact level
   * - M3
     - Equivalence against the copy with all three patches would include
       the filler pacing, which only the speed grade carries. The metal
       layout has no filler hold, so the transmit lane outputs differ once
       a lane FIFO is nearly full.
     - medium
     - The metal level's synthesized netlist is the copy with the
       clock-gating and revision patches, and ``equiv`` proves the routed
       netlist against it.
     - the ``equiv`` check of the metal level's sign-off
   * - M4
     - The router's incremental mode also moves neighbours and clock
       trunks, so routing only the changed nets does not hold. The
       compact's worst hold at FF was +9.6 ps, with macro inputs at 1.6
       and 2.6 ps in its preview, and a moved trunk has no repair when no
       hold cell may be added.
     - medium
     - Every unchanged net is held as special wiring in a routing session
       read from the DEF, only the changed nets are routed, and their new
       wiring is spliced into the patched DEF. A goal holds
       ``nets_rerouted`` at the number of changed nets, and hold at FF is
       read on the result.
     - the ``frozen`` figure ``nets_rerouted`` and hold at FF of the metal
       level's sign-off
   * - M5
     - The speed grade runs the compact stage scripts wherever it has none
       of its own, so a spare step written as a compact stage would also
       place spares in the speed grade and change its DEF.
     - medium
     - The spare step runs only under a setting of the compact flow
       (``SPARE_CELLS``), which the speed grade does not set.
     - the speed grade's DEF byte-equal to release 1.3.1 in the release
       run
   * - M6
     - The kit has no 2:1 multiplexer cell. A cluster as first listed was
       16 cells, so 28 clusters were 448 cells (1.37%), not about 330, and
       clusters kept out of macro channels left the replay read-mux
       channel about 40 um from a spare.
     - low
     - The multiplexer is dropped for ``AO22``, a cluster is cut to about
       12 spare cells, and the replay read-mux channel gets clusters.
     - the spare list that the compact flow prints (count by type,
       clusters, farthest function gate from a cluster)
   * - S1
     - The plan read the ISP capture flops as 24 ps before the mean at SS
       and 32 ps after it at FF, and expected port registers on a clock
       path like the reference's to win that back. On the worst path of
       run signoff-fast-2 the reference's late arrival is 239.9 ps and the
       capture flop's early arrival 215.7 ps, but without the 5% derates
       they are 228.5 and 227.1 ps. The 24 ps at SS is clock OCV on two
       clock paths that share almost nothing, and the ISP budget had no
       line for it.
     - medium
     - The port-register report gives every ISP and fabric register's
       mid-point and the edges of its checks at SS, TT and FF. The timer
       credits no shared clock path on a port path, and a register's
       early and late arrivals differ by about 10% of its latency even
       without derates, so the OCV is budgeted in the plan and only a
       lower register latency reduces it. The hold padding on the ISP and
       fabric inputs is trimmed to the margin on global routes.
     - port-register reports on release 1.4 and on the new speed grade;
       the worst ``isp_ready`` path before and after; hold cells on the
       ISP inputs (run record of the speed grade with spare cells)
   * - S2
     - Reads of ``REVISION`` during and after a core reset alone pass a
       design that keeps ``REVISION`` in a ring register loaded from the
       core's status copy, as the configuration registers are. It reads 0
       only when a ring reset ends while the core reset is still asserted.
     - medium
     - The metal revision's testbench patch also reads ``REVISION`` in the
       first allowed ring cycle after a ring reset that ends inside a core
       reset. The status-copy design and the ring-register design are bad
       inputs of the metal level's checks.
     - ``make metal-bench-fails-revision`` and the metal revision's bench on
       its RTL and routed netlist (testbench record of the metal revision)
   * - S3
     - The speed grade's global placement listed the compact placement
       script but not the spare step, its repair lacked the scan script
       that it reads, and its common inputs lacked the compact settings.
       Once the speed grade runs the spare step, an edit to it would rerun
       the compact and metal levels but not the speed grade. Row M5's
       premise, that the speed grade never sets ``SPARE_CELLS``, no longer
       holds.
     - low
     - Every script and setting that a speed-grade stage reads is among
       its inputs, the compact settings included.
     - a trial edit to the spare step reran the speed grade's placement in
       a development build (run s3-spare-edit); the release from a clean
       clone
   * - L1
     - A NAK taken into the scheduler's output register in the last cycles
       of UP, and turned into filler there because the PHY reset had
       reached the lane side, never left, and its class stayed disarmed.
       The partner's damaged replay then got no NAK (3 of 18 offsets).
     - medium
     - The scheduler reports the NAKs of a control word that it turns into
       filler or hands to lane FIFOs in reset, and link control re-arms
       those classes.
     - ``make directed`` (``directed-core-nak_phy_reset``, which fails on
       the first version of the repair and on the frozen RTL)
   * - L2
     - A header waiting in the output register could be accepted in the
       first cycle after the link left UP, when the gearbox was ready, and
       its frame then left whole outside UP.
     - low
     - The header drop masks the output register's valid in any cycle
       outside UP.
     - transmit unit test ``stale_restart`` with the header check
   * - L3
     - "A reset holds every crossing that it touches idle" is false while
       the reset has reached only one side: the other can still take the
       toggle that the reset causes as a transfer.
     - low
     - The transfer now repeats the last word, never a cleared one, and the
       specification says so.
     - ``make directed`` (``directed-config-resets``)
   * - L4
     - A NAK that left in UP can reach a partner that has already left UP,
       which ignores it. The class stays disarmed, so the partner's damaged
       replay gets no NAK until its replay timer runs.
     - low
     - No change. The NAK counts as sent, the partner's replay timer
       recovers the frame, and the README lists the case.
     - none
   * - L5
     - A NAK whose control word a PHY reset cleared from the gearbox, the
       lane FIFOs or the lane output registers had counted as sent when it
       went into the FIFOs. ``NAKS_SENT`` counted it and its class stayed
       disarmed, so the partner's damaged replay got no NAK (6 of 64 fall
       times on the metal revision, 10 of 64 on the speed grade).
     - medium
     - A NAK counts as sent only when lane FIFO 0's read pointer, as the
       core side sees it, passes the entry that holds its word. A NAK
       still in the FIFOs when they enter reset re-arms its class. One
       that left less than three core cycles before the reset can be
       dropped too, and the specification says so.
     - ``make directed`` (``directed-nak-departure`` at 0.909 ns and on the
       speed grade's copy at 0.800 ns, which fails on the link-layer repair
       alone in ``directed-first-fails``)
   * - L6
     - With a NAK counted only when its word leaves the lane FIFOs, a NAK
       queued behind other rows when the link left UP without a PHY reset
       left outside UP and was counted, and nothing re-armed its class. The
       damaged replay after the return to UP got no NAK (4 of 4 delays).
     - medium
     - Out of UP the scheduler asks link control to re-arm every class
       whose NAK is in its output register or tagged in lane FIFO 0. The
       word still leaves and counts in ``NAKS_SENT``.
     - ``make directed`` (``directed-core-nak_in_lanes``)
   * - L7
     - The specification said that only unflagged words leave once a core
       or PHY reset has begun. A queued control word, a NAK among them, can
       still leave in the first core cycles of the reset, before the core
       side clears the FIFO entries.
     - low
     - The specification says which words can leave, and that such a NAK
       is taken as not sent.
     - ``directed-nak-departure`` (NAKs seen after the fall are dropped)
   * - L8
     - A NAK that was due when its expected frame was stored still left if
       the frame in progress ended in the next core cycle. Its pending
       flag cleared a cycle after the expected sequence moved, so the word
       built in the cycle of the store carried the new expected sequence
       with the NAK set. The partner then replayed every outstanding frame
       of the class after the stored one, although none was lost.
     - medium
     - The word's NAK fields and the demand that raises a word take the
       NAK masked in the cycle of the store. A word already taken still
       leaves with the old expected sequence and the NAK, and the
       specification says so.
     - ``make directed`` (``directed-nak-withdraw`` at 0.909 ns and on the
       speed grade's copy at 0.800 ns, ``directed-core-nak_withdraw``),
       both failing on the first two patches in ``directed-second-fails``
   * - L9
     - An INIT word with partner seen that arrived in UP in the core cycle
       in which our answer was taken raised a second answer, because the
       1,024-row answer gap restarted a cycle later. Two answers then left
       one or two rows apart.
     - low
     - The answer demand is masked in the cycle in which an answer is
       taken.
     - ``directed-core-answer_take``, failing on the first two patches in
       ``directed-second-fails``

The timing preview measured 28.1 to 43.6 ps of hold at the macro inputs at
FF on the kit-update ECO database, not single picoseconds, because the
frozen closure had padded those inputs. The premise of G1's hold argument
therefore did not hold on this database. The macro clock latency was still
kept as close to its old value as the tree allows, and moves by -7.1 to
+10.4 ps at FF and -7.3 to +24.6 ps at SS (gate report, run
signoff-gated-1.1).
