=================================
Tag-Granule Checker Design Review
=================================

1 Scope
=======

The plan of the tag-granule checker was reviewed against the requirements
alone. The reviewers worked concrete cases through it step
by step, recomputed its budgets, and reported only faults that they could show
with a failing case. Findings R1 to R14 come from the first review of the plan,
and S1 to S5 from a second review of the revised plan. Every finding was fixed
in the plan and in the design definition. M1 to M3 are counterexamples found
by the protocol models, and T1 is a finding of the placement runs.

Severity is graded as follows. A serious finding loses or corrupts data, hangs
a port or misses a limit. A moderate finding erodes a margin or leaves a
requirement unmeasured. A minor finding is an error in the documents alone.


2 Findings
==========

The findings are listed below with the test or run that covers each and its
state. Bench runs are named by their ``+test`` name and pass on the RTL at the
landed commit. The Murphi models are named by their file and pass under ``make
model``. The other checks are named by what they are, and "not run yet" marks
those that have not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The output register at ``tr_req_*`` saw only a registered
       ``tr_req_ready``. With the request for entry 5 on the pins and ready
       low in cycle T, the register loaded the next request at the end of T,
       so request 5 was lost and its port hung. The same lost a beat at
       ``m{k}_axis_*`` and a completion at ``cpl_*``.
     - Each incoming ready drives the hold enable of its output register
       straight from the pin through a buffer tree, on a budgeted path.
       Outgoing readies come from flops, with a one-entry skid at each input
       register.
     - ``stalls`` (random and single-cycle stalls on every incoming ready),
       passes. Sign-off timing of the partition (run P21): setup met at
       every corner but one scan output (-2.6 ps at SS), hold open (-9.3 ps
       at SS, -17.7 ps at FF). At the top, the first top by make (T15)
       misses setup by 61.3 ps at SS from ``tr_req_ready`` into the backup
       register's clock gate (T13: 67.0 ps); T16 (``make signoff`` at
       commit 2ec5664) misses by 72.7 ps at SS from ``tr_rsp_valid`` into
       the response router's pin gate, and no longer at the backup gate.
       The partition of run P24e meets setup and hold at every corner
       (+4.7 ps at SS, +0.7 ps at FF).
   * - R2
     - serious
     - With valid and ready registered on both sides of the top-partition
       boundary, the distributor's copy of port 2's ready was two cycles old.
       With the queue full, a sixth back-to-back descriptor was sent and lost.
       Requests were lost the same way while the fabric held ``tr_req_ready``
       low.
     - Credit flow control on every channel between the top and a partition
       (8 descriptor, 4 request and 2 completion credits). Responses need
       none, because a partition accepts every response beat.
     - ``bursts`` (eight descriptors back to back to one port with the
       request channel stalled, and a ninth that blocks the channel),
       passes.
   * - R3
     - serious
     - The check relied on each bank holding its last read word. The kit's
       macro models change the output on every enabled cycle, writes
       included, and drive X when not enabled, so a fill to another entry
       changed the word under the check. A word read ahead from an entry still
       being fetched was also stale once the entry filled.
     - The tag words under check are kept in flops (the queue and the word
       store). A bank output is used only in the cycle after its read, and a
       word is read only from a filled half. The wrapper models follow the
       kit's read behaviour.
     - ``fills`` (fill bursts during a resident descriptor, upper halves
       late), passes. ``check_pipeline.m``, passes.
   * - R4
     - serious
     - A single "discard" state cannot follow a two-beat response. If a
       cancelled entry returned to idle after one beat, the late second beat
       landed in the reused entry as its lower half. If it waited for two
       beats, an entry cancelled while half filled waited for ever.
     - Each entry keeps ``wanted`` and beats ``due`` apart. An entry is reused
       only when it is not wanted and no beat is due.
     - ``faults`` (faults with later lines in flight and interleaved
       responses, cancelled entries reused while their responses drain),
       passes. ``tag_fetch.m`` (cancellation in both half states), passes.
   * - R5
     - serious
     - A core reset alone in mid-traffic. Entry 0 was requested for line X,
       the reset cleared the state, entry 0 was requested again for line Y,
       and X's response filled it as Y's tags.
     - After a core reset the top sends no tag request for ``RSP_TIMEOUT``
       (1,024 cycles) and accepts, drops and counts every response in that
       time. ``STATUS`` bit 0 shows the window.
     - ``core_reset`` (reads in flight at the reset, stale responses in the
       quiet window, ``DROPPED_RSP`` exactly 4), passes. ``tag_fetch.m``
       (core reset with stale responses), passes.
   * - R6
     - serious
     - One descriptor channel for all ports. A port whose queue was full held
       ``desc_ready`` low for all eight. Posting eight 4 KB descriptors port
       by port gave about 91 GB/s, a third of the target.
     - Eight-descriptor queues, and the interface rule that a producer keeps
       at most eight descriptors outstanding per port until their completions.
     - ``bursts`` (one port's output held low while the others run, and
       port-by-port posting of 4 KB descriptors), passes. ``workload``,
       273.07 GB/s.
   * - R7
     - moderate
     - The 64-beat retire buffer must cover the whole fetch loop. About 16
       cycles go to the design's own registers, so a descriptor that arrives
       with its data covers about 45 ns of fabric latency, not 60 ns.
     - The specification gives the loop counted in cycles. The built loop
       takes 37 cycles of the design's own, so 60 ns is covered when
       descriptors precede their data by 37 cycles (34.7 ns) or the line was
       predicted.
     - ``predictor`` (cold miss on port 7), measured 102 cycles with the
       fabric offering its first beat 65 cycles after acceptance, 37 of them
       the design's own. ``workload`` at 60 ns with descriptors
       ahead of their data, passes.
   * - R8
     - minor
     - A resident beat takes six cycles, not five, because the register
       file's read data comes a cycle after its read.
     - Pipeline table corrected.
     - ``workload`` (``resident_latency_cycles`` = 5 from acceptance to
       acceptance, goal 9), passes.
   * - R9
     - moderate
     - ``scan_en`` and ``test_mode`` registered at the boundary are scan flops
       themselves. During shift they load chain data, the clock-gate test
       enables follow it, and gated registers lose bits.
     - The test controls pass from the top's ports to the partitions through
       buffers only, and are timed in each mode.
     - Scan shift simulation through every chain at both levels
       (``make scan-shift-partition``, ``scan-shift-top``): passes on stitched
       netlists of scratch sessions, fails on a chain with a flop cut off.
       On the partition's final netlist (run P21), passes. On the top's
       final netlist of run T15, by make, passes (27 chains, 93,042
       flops).
   * - R10
     - serious
     - The partition's macros draw 14 mW in 0.0118 mm2 (1.2 W/mm2), and the
       partition about 22 mW. With bumps 50 um apart, each fed at one point,
       the static drop is about 2%, and with pad-sized feeds about 1.5%, which
       leaves no margin for the top's share.
     - Bump pads of 16 um on a 40 um grid per supply, each fed as points over
       the pad. The 2% limit is split into 0.3% in the partition and 1.7% in
       the top.
     - Bump feed points for sign-off generated from the top's straps
       (``make bumps``, 126 pads a supply). ``signoff`` ir of the partition:
       1.22% and 1.16% in run P19b, 0.53% and 0.50% in run P21 on a denser
       grid, over its 0.3% share, and 0.28% and 0.26% in run P23b with
       macro straps every 0.675 um and two-cut pin vias, within it. At the top, 1.35% and 1.46% in run T15
       on the grid of commits 4306c26 and 00d6662, within its 1.7% share
       (T13: 3.57% and 4.89%), and the IR sum (``make ir-sum``) 1.88% and
       1.96% over both levels with P21, which passes. In ``make signoff``
       at commit 2ec5664 (T16 on P23b): top 1.47%, sum 1.63% and 1.73%,
       both pass.
   * - R11
     - serious
     - Insertion budgets of 250 ps in the top and 330 ps in the partition make
       580 ps, and the 5% late derate makes 609 ps, above the 595 ps limit.
     - Budgets of 190 ps (top) and 320 ps (partition) at the slow corner,
       536 ps with the derate.
     - Skew and insertion script (``make clock-tree``). The partition's tree
       alone in run P10: 377.8 ps of insertion and 67.8 ps of skew at SS on
       placement parasitics, 460.7 ps and 166.2 ps on global-route
       parasitics, both over budget. Routed and final (run P10,
       ``make clock-tree-partition``): 406.1 ps and 142.4 ps at SS, over
       budget. Final partition of run P21: 351.3 ps and 69.6 ps at SS, skew
       met and insertion over the partition's 320 ps. Over both levels in
       run T15 with P21: 947.8 ps and 505.5 ps, over both limits (T13:
       1,003.7 ps and 537.4 ps). Final partition of run P24e: 385.2 ps and
       99.8 ps at SS. The top's tree of commit 922c108 (regions along the
       band, a repeated trunk, gates at their registers, subtree balance),
       on T17's placement at placement parasitics: partition clock pins at
       227 to 230 ps (T17: 321 ps) and the top's registers at 442 to 552 ps
       (1st to 99th percentile; T17: 455 to 856 ps); not yet signed off.
   * - R12
     - moderate
     - On M6 and M7 a wire wider than 0.032 um needs 0.072 um of space.
       Reserved tracks are 0.224 um apart at their edges, so only a 0.032 um
       wire fits between them, and a stock 0.288 um strap covers a reserved
       track.
     - Supply pins and straps on these layers are built from minimum-width
       wires on free tracks. Double-spaced clock wires take the middle free
       track. The rule report checks spacing to the reserved tracks.
     - Placed-design check (no pin or supply wire on a reserved track),
       passes at both levels (runs P7 and T5). Rule report
       (``make rule-report``) written and seen to fail on planted faults.
       On the final partition (runs P10 and P21): 0 exceptions, and
       ``signoff`` routing and drc pass. On the top of run T15: 224
       exceptions, all at the top's M6 straps in the channels, 0.065 um
       from the partitions' edges; ``signoff`` routing and drc pass
       there.
   * - R13
     - moderate
     - A cell count fixed at synthesis leaves out hold and repair cells.
       About 3,000 at the macro inputs and 1,800 at the scan flops bring a
       partition near 28,800 placed cells and the whole near 243,000.
     - The size is judged as placed cells. The macros' clock pins hang on the
       register tree. ``NUM_CONTEXTS`` is set from the synthesized count plus
       the expected repair cells and corrected at the first placed run.
     - Placed counts: 38,592 cells at 8 contexts (partition run P7), then
       ``NUM_CONTEXTS`` corrected to 4, the legal value nearest the estimate,
       with 37,908 cells (partition run P9). Top 33,033 (top run T5, on the
       8-context views). Both far above the estimates. The partition's clock
       tree in run P10 adds about 1,500 tree and hold buffers. Routed: 43,723
       cells in the partition (run P10), 44,712 (run P21). All levels in
       run T15 with P21: 405,019 placed cells.
   * - R14
     - moderate
     - In a 36 um band with completions wired straight to the west end, 941
       wires cross beside port 0, 72% of the M4 and M6 tracks.
     - Completions merge in a registered chain, configuration uses one common
       write bus, and the partitions' scan chains are concatenated along the
       row. The west cut falls to about 570 wires (43%).
     - Global route of top run T4: 302 nets at the west cut (12%), no
       overflow. Run T5 not globally routed. Run T8 (on P10's views): no
       overflow after the global route's extra iterations, M2 16.1%, M4
       19.7%, M6 17.6% used. The first top by make (T15): no overflow, 12.7%
       of all resources used after the repair stage, and the usage map in
       ``runs/tag_checker_t15_congestion.png``. ``signoff`` routing passes on
       T15, routed to zero violations in seven passes.
   * - S1
     - serious
     - Predicted tags out of date. Context 0 sees descriptors for 0x0000,
       0x0800 and 0x1000, and the predictor fetches 0x1800 (tags 3) and keeps
       it. Software retags that memory to 7 and submits a descriptor with tag
       7. The resident line gives a false fault, or an old pointer with tag 3
       passes.
     - Register ``DISCARD`` (bit per port, write 1, reads 1 until done)
       releases every predicted line, those in flight included. Software must
       write it after changing tags and before submitting a descriptor that
       depends on them.
     - ``predictor`` (discard after retagging, the predicted line resident on
       one port and in flight on another), ``registers`` (discard of every
       port), ``random`` (discards racing claims), all pass.
   * - S2
     - serious
     - The entries of mispredicted lines were never released, so the
       context's ring stopped and the port hung.
     - Predicted entries are marked. The context's next descriptor claims the
       entry if its first line matches and releases it otherwise. A discard
       releases them as well.
     - ``predictor`` (mispredictions with the line resident and in flight),
       passes. ``tag_fetch.m`` (misprediction release), passes.
   * - S3
     - serious
     - An asynchronous reset assertion reached the synchronous-reset flops at
       an arbitrary time, so ``cpl_data`` could be partly reset while
       ``cpl_valid`` was 1.
     - ``reset_sync`` holds two flops with asynchronous assertion followed by
       two plain flops, so assertion and release both reach the logic on a
       clock edge and are timed. The ``pclk`` domain has the same.
     - ``core_reset`` and ``apb_reset`` (resets in mid-traffic), pass.
       Four-state reset simulation and ``signoff`` timing and crossings, not
       run yet.
   * - S4
     - serious
     - Fill bursts blocked resident beats beyond the nine-cycle limit and
       below full rate. 16 back-to-back fills to one port made a resident
       beat wait 16 cycles.
     - The response router never passes a partition beats in two
       consecutive cycles. It holds the second for a cycle, with
       ``tr_rsp_ready`` low for one cycle, so the check always gets every
       other bank cycle.
     - ``fills`` (longest resident beat 5 cycles during a fill burst, and
       at most 7 behind two or three packets in a row that end early, with
       fills), passes. ``workload`` (5 cycles), passes.
   * - S5
     - moderate
     - A descriptor can name a context that does not exist (4-bit field,
       ``NUM_CONTEXTS`` 4 to 8).
     - A context of ``NUM_CONTEXTS`` or more is mapped to context 0, with the
       check unchanged.
     - ``errors`` (contexts 0 to 15), passes.
   * - M1
     - serious
     - The check walked on to the next descriptor while its cancel was still
       releasing, and checked a beat against a cancelled entry that still
       held the same line.
     - The check starts on the next descriptor only when the cancel's
       releases are done.
     - ``tag_fetch.m``, passes. ``predictor`` (check walks on during a
       cancel), passes.
   * - M2
     - serious
     - A word register kept a word across the release of its entry, and a
       beat of the line fetched next into that entry was compared with it.
     - The word registers of an entry are cleared at its release.
     - ``check_pipeline.m``, passes. ``predictor`` (word register kept
       across a release), passes.
   * - M3
     - serious
     - With requests restarting at once after a core reset, a stale response
       filled an entry fetched again after the reset.
     - The quiet window of R5, as built.
     - ``tag_fetch.m``, passes. ``core_reset`` (stale responses after a core
       reset), passes.
   * - T1
     - moderate
     - The flow timed ``scan_en`` and ``test_mode`` at the functional period.
       Repair stalled at -84 ps on SE pins (partition run P5), and top run T4
       read -313 ps across its 640 um ``scan_en`` tree.
     - The partition builds its own scan-enable tree, and the flow's
       constraints time the test controls over five core cycles. Sign-off
       holds them low in the functional mode and times shift at 5 ns.
     - Partition run P9, +5.8 ps with TNS 0, passes. Top run T5, +38.2 ps
       with TNS 0, passes. ``signoff`` timing in shift mode on the final
       partition (run P10): setup +2.53 ns at SS, hold -55.0 ps at SS and
       -64.6 ps at FF on the same scan paths as in the functional mode; in
       run P21 setup +2.52 ns and hold -17.7 ps at FF. At the top, run
       T15 misses setup in shift by 2.15 ns from ``test_mode`` into the
       register file (40 endpoints); the scan wires that T13 missed on are
       buffered.


3 Status
========

All fixes are part of the design and the RTL. A finding counts as closed only
when every covering run has passed. R2 to R6, R8, S1, S2, S4, S5 and M1 to M3
are closed by the bench and the models. R1 and S3 still need sign-off runs.
R7 is measured and its fix restated with the built loop. The RTL is frozen
at commit 150970b. On it a resident beat behind one, two or three packets in
a row that end early or fault, with and without fills, takes 5 to 7 cycles
against the limit of 9 (``fills`` run). Both levels are laid out on it and
signed off OPEN, with every miss listed (SUMMARY PASS): P28, the partition,
meets setup between registers at every corner and misses ``scan_out[22]``
by 1.5 ps and hold by 14.0 ps at SS and 5.0 ps at FF; T23, the top on its
views, meets functional setup at every corner and its clocks (clock-pin
slew 52.4 ps) and misses hold by 0.4 ps at FF at one input and the slew
limit at nine pins (362.6 ps). R9 (scan shift) passes at both levels; R10
is met, with 1.601% and 1.749% over both levels and P28's 0.28% within its
0.3% share; R12 stays open: the reserved tracks, spacing, wide wires,
padding and clock-net double spacing read 0 exceptions at both levels, and
the clock-net layers 613 of 646 nets in P28 and 757 of 905 at the top; R11
(insertion 627.3 ps and skew 131.1 ps over both levels, 120.4 ps of it
inside each partition), R13 (42,045 placed cells a partition, 434,881 routed
in all) and R14 (routed, with the misses above) stay open. T1 is met at
placement at both levels; in the shift mode sign-off reads scan_en's paths
into the pclk registers as crossings that miss their one-period bound by
2,323.7 ps, since the pin's shift budget counts inside it. Later changes
to the architecture get the same review and are added to this table.
