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
in the plan and in the design definition.

Severity is graded as follows. A serious finding loses or corrupts data, hangs
a port or misses a limit. A moderate finding erodes a margin or leaves a
requirement unmeasured. A minor finding is an error in the documents alone.


2 Findings
==========

The findings are listed below with the test or run that covers each. Bench runs
are named by their ``+test`` name. The other checks are named by what they are.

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
     - ``stalls``. Sign-off timing at both levels.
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
     - ``bursts``, with assertions that no buffer overflows.
   * - R3
     - serious
     - The check relied on each bank holding its last read word. The kit's
       macro models change the output on every enabled cycle, writes
       included, and drive X when not enabled, so a fill to another entry
       changed the word under the check. A word read ahead from an entry still
       being fetched was also stale once the entry filled.
     - The current and next tag word are kept in flops. A bank output is used
       only in the cycle after its read, and a word is read only from a filled
       half. The wrapper models follow the kit's read behaviour.
     - ``fills``. ``make model`` (check pipeline model).
   * - R4
     - serious
     - A single "discard" state cannot follow a two-beat response. If a
       cancelled entry returned to idle after one beat, the late second beat
       landed in the reused entry as its lower half. If it waited for two
       beats, an entry cancelled while half filled waited for ever.
     - Each entry keeps ``wanted`` and beats ``due`` apart. An entry is reused
       only when it is not wanted and no beat is due.
     - ``faults`` (a fault with fetches in flight and interleaved responses).
       ``make model`` (fetch model, cancellation in both half states).
   * - R5
     - serious
     - A core reset alone in mid-traffic. Entry 0 was requested for line X,
       the reset cleared the state, entry 0 was requested again for line Y,
       and X's response filled it as Y's tags.
     - After a core reset the top sends no tag request for ``RSP_TIMEOUT``
       (1,024 cycles) and accepts, drops and counts every response in that
       time. ``STATUS`` bit 0 shows the window.
     - ``core_reset``. ``make model`` (fetch model with reset and stale
       responses).
   * - R6
     - serious
     - One descriptor channel for all ports. A port whose queue was full held
       ``desc_ready`` low for all eight. Posting eight 4 KB descriptors port
       by port gave about 91 GB/s, a third of the target.
     - Eight-descriptor queues, and the interface rule that a producer keeps
       at most eight descriptors outstanding per port until their completions.
     - ``bursts`` (one port's output held low while the others run).
       ``workload`` with port-by-port posting.
   * - R7
     - moderate
     - The 64-beat retire buffer must cover the whole fetch loop. About 16
       cycles go to the design's own registers, so a descriptor that arrives
       with its data covers about 45 ns of fabric latency, not 60 ns.
     - The specification gives the loop counted in cycles. 60 ns is covered
       when descriptors precede their data by 16 cycles or the line was
       predicted.
     - ``predictor`` (cold-miss stall). ``workload`` at 60 ns latency with
       descriptors ahead of their data.
   * - R8
     - minor
     - A resident beat takes six cycles, not five, because the register
       file's read data comes a cycle after its read.
     - Pipeline table corrected.
     - ``workload`` (``resident_latency_cycles``, held to 9 by the sign-off
       goal).
   * - R9
     - moderate
     - ``scan_en`` and ``test_mode`` registered at the boundary are scan flops
       themselves. During shift they load chain data, the clock-gate test
       enables follow it, and gated registers lose bits.
     - The test controls pass from the top's ports to the partitions through
       buffers only, and are timed in each mode.
     - Scan shift simulation through every chain at both levels.
   * - R10
     - serious
     - The partition's macros draw 14 mW in 0.0118 mm2 (1.2 W/mm2), and the
       partition about 22 mW. With bumps 50 um apart, each fed at one point,
       the static drop is about 2%, and with pad-sized feeds about 1.5%, which
       leaves no margin for the top's share.
     - Bump pads of 16 um on a 40 um grid per supply, each fed as points over
       the pad. The 2% limit is split into 0.3% in the partition and 1.7% in
       the top.
     - ``signoff`` ir at both levels. The IR sum script (both drops add to at
       most 2%).
   * - R11
     - serious
     - Insertion budgets of 250 ps in the top and 330 ps in the partition make
       580 ps, and the 5% late derate makes 609 ps, above the 595 ps limit.
     - Budgets of 190 ps (top) and 320 ps (partition) at the slow corner,
       536 ps with the derate.
     - Skew and insertion script over both levels at every corner.
       ``signoff`` clocks at both levels.
   * - R12
     - moderate
     - On M6 and M7 a wire wider than 0.032 um needs 0.072 um of space.
       Reserved tracks are 0.224 um apart at their edges, so only a 0.032 um
       wire fits between them, and a stock 0.288 um strap covers a reserved
       track.
     - Supply pins and straps on these layers are built from minimum-width
       wires on free tracks. Double-spaced clock wires take the middle free
       track. The rule report checks spacing to the reserved tracks.
     - Rule report from both routed databases. ``signoff`` routing and drc at
       both levels.
   * - R13
     - moderate
     - A cell count fixed at synthesis leaves out hold and repair cells.
       About 3,000 at the macro inputs and 1,800 at the scan flops bring a
       partition near 28,800 placed cells and the whole near 243,000.
     - The size is judged as placed cells. The macros' clock pins hang on the
       register tree. ``NUM_CONTEXTS`` is set from the synthesized count plus
       the expected repair cells and corrected at the first placed run.
     - Placed-design check, with the placed-cell count of both levels at the
       first placement and after the clock tree recorded in ``runs/``.
   * - R14
     - moderate
     - In a 36 um band with completions wired straight to the west end, 941
       wires cross beside port 0, 72% of the M4 and M6 tracks.
     - Completions merge in a registered chain, configuration uses one common
       write bus, and the partitions' scan chains are concatenated along the
       row. The west cut falls to about 570 wires (43%).
     - Global-route congestion of the top, with its map kept in ``runs/``.
       ``signoff`` routing at the top.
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
     - ``predictor`` (retag after a prediction, with discard). ``registers``
       (``DISCARD`` read-back).
   * - S2
     - serious
     - The entries of mispredicted lines were never released, so the
       context's ring stopped and the port hung.
     - Predicted entries are marked. The context's next descriptor claims the
       entry if its first line matches and releases it otherwise. A discard
       releases them as well.
     - ``predictor`` (mispredictions). ``make model`` (fetch model with
       misprediction).
   * - S3
     - serious
     - An asynchronous reset assertion reached the synchronous-reset flops at
       an arbitrary time, so ``cpl_data`` could be partly reset while
       ``cpl_valid`` was 1.
     - ``reset_sync`` holds two flops with asynchronous assertion followed by
       two plain flops, so assertion and release both reach the logic on a
       clock edge and are timed. The ``pclk`` domain has the same.
     - ``core_reset`` and ``apb_reset`` (resets in mid-traffic). Four-state
       reset simulation. ``signoff`` timing and crossings at the top.
   * - S4
     - serious
     - Fill bursts blocked resident beats beyond the nine-cycle limit and
       below full rate. 16 back-to-back fills to one port made a resident
       beat wait 16 cycles.
     - The response router never sends a partition beats in two consecutive
       cycles (back-pressure through ``tr_rsp_ready``), so the check always
       gets every other bank cycle.
     - ``fills`` (back-to-back responses to one port). ``workload``
       (``resident_latency_cycles``).
   * - S5
     - moderate
     - A descriptor can name a context that does not exist (4-bit field,
       ``NUM_CONTEXTS`` 4 to 12).
     - A context of ``NUM_CONTEXTS`` or more is mapped to context 0, with the
       check unchanged.
     - ``errors`` (contexts 0 to 15).


3 Status
========

All nineteen fixes are part of the design definition. The covering runs are
recorded in ``runs/`` as they are made, and a finding counts as closed only
when its covering run has passed. Later changes to the architecture get the
same review and are added to this table.
