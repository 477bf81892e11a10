=========
Run table
=========

Every run that decided something is listed below, newest last at each level.
Timing is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 5% OCV and
28 ps of setup uncertainty. Hold is at the fast corner before the clock tree.
Only P10 has reached routing as a flow stage. For the others overflow is the
congestion of a global route made on the placed database where one was made.
DRC counts the detailed router's violations. From P10 on, timing is given after the
clock tree with propagated clocks, and hold at the fast corner. The records beside this table give the cause
and fix of each step.

.. list-table::
   :header-rows: 1
   :widths: 6 16 22 10 10 9 9 6 12 10

   * - run
     - level
     - change
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - DRC
     - cell area (um2)
     - cells
   * - P1
     - stream_checker
     - first placement
     - placed
     - -136.1
     - -638.1
     - -15.6
     - n/a
     - 6,606
     - 38,911
   * - P2
     - stream_checker
     - repair after placement
     - placed
     - -19.6
     - -23.6
     - -15.9
     - n/a
     - 6,522
     - 37,919
   * - P5
     - stream_checker
     - new RTL
     - stopped in repair
     - -83.7
     - -368
     - n/a
     - n/a
     - n/a
     - n/a
   * - P6
     - stream_checker
     - own scan enable tree
     - placed
     - -6.5
     - -6.0
     - -15.8
     - n/a
     - 6,672
     - 38,645
   * - P7
     - stream_checker
     - test controls over shift cycles
     - placed, views
     - +14.8
     - 0.0
     - -15.9
     - n/a
     - 6,655
     - 38,592
   * - P9
     - stream_checker
     - ``NUM_CONTEXTS`` 8 to 4
     - placed, views
     - +5.8
     - 0.0
     - -15.8
     - n/a
     - 6,442
     - 37,908
   * - T1
     - tag_checker
     - planned partition outline
     - stopped in global placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - T3
     - tag_checker
     - views of a placed partition
     - placed
     - -28.6 (func)
     - n/a
     - +1.8
     - n/a
     - n/a
     - 33,107
   * - T4
     - tag_checker
     - registers kept as written
     - placed, global route (overflow 0)
     - +18.8 (func)
     - 0.0 (func)
     - +1.8
     - n/a
     - 5,771
     - 33,270
   * - T5
     - tag_checker
     - test controls over shift cycles, P7's views
     - placed
     - +38.2
     - 0.0
     - +1.7
     - n/a
     - 5,727
     - 33,033
   * - T6
     - tag_checker
     - views of P9 (4 contexts)
     - placed
     - +24.2
     - 0.0
     - +1.8
     - n/a
     - 5,692
     - 32,722
   * - P10
     - stream_checker
     - ``port_id`` from the mean arrival; clock tree, chains, global route
     - routed, 0 router violations; ECO stage failed
     - +29.3 (routed, extracted)
     - 0.0
     - -58.8 (routed, extracted)
     - 0
     - n/a
     - 43,723
   * - T7
     - tag_checker
     - trial of the top's tree on views of the placed P10 (scratch)
     - stopped in hold repair after the tree
     - -309.4 (tree)
     - n/a
     - -218.2
     - n/a
     - n/a
     - n/a
   * - P10 final
     - stream_checker
     - ECO stage on extracted parasitics, threshold swaps only (414 cells)
     - GDS and views through make; signoff run
     - +5.4 (signoff, SS)
     - 0.0
     - -64.6 (signoff, FF)
     - 0
     - 7,038
     - 43,723
   * - P11
     - stream_checker
     - density 0.56; 0.45 and 0.35 of M2 and M3 held back; clock nets on M5 and M6 (scratch)
     - stopped in global routing, overflow over the retire buffer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P11b
     - stream_checker
     - as P11 with 0.35 and 0.30 (scratch)
     - stopped in global routing, overflow over most of the core
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P11c
     - stream_checker
     - as P11 with 0.25 on every layer (scratch)
     - stopped in global routing, overflow over the retire buffer
     - +4.6 (placed)
     - 0.0
     - -15.9 (placed)
     - n/a
     - n/a
     - 37,888
   * - T8
     - tag_checker
     - on P10's views; port buffers, repair after global routing
     - stopped in the detailed route (43,675 violations halfway through the first pass)
     - -373.2 (global route)
     - n/a
     - -27.8 (global route)
     - n/a
     - n/a
     - 32,672 placed
   * - P13
     - stream_checker
     - the flow of commit 02d4e9b by make on a new machine: P9's placement, repair after global routing
     - stopped in the incremental global route after the repair (GRT-0232)
     - -30.5 (global route, after repair)
     - -0.36
     - -11.1 (tree)
     - n/a
     - 6,442 (placed)
     - 37,908 placed
   * - P13b
     - stream_checker
     - partial blockage at 60% over the side arrays in global placement, no repair after global routing (6 threads)
     - detailed route stopped in pass 3: 16,589 violations after pass 0 (24 min), 1,755 after pass 1 (32 min), 1,194 after pass 2 (22 min)
     - +0.4 (placed)
     - 0.0
     - -14.0 (tree)
     - 1,194 (pass 2)
     - 6,445 (placed)
     - 37,916 placed
   * - P14
     - stream_checker
     - the flow of commit f04554f by make on a new machine (P13b's settings); final stage of commit 2a0c007
     - routed, 0 violations after 8 passes (3 h 17 min); ECO (57 threshold swaps), GDS, views; signoff run
     - +3.8 (signoff, SS)
     - 0.0
     - -52.4 (signoff, FF)
     - 0
     - 7,162
     - 44,409
   * - P15
     - stream_checker
     - clock nets above the leaf drivers held to M5 and M6 at the floorplan (scratch)
     - stopped in global routing, no convergence after three rounds of extra iterations
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P15b
     - stream_checker
     - hold repair on global-route parasitics, chains ending on reset flops (flow of commit 2a0c007)
     - routed, 0 violations after 7 passes (3 h 29 min); ECO (63 swaps), GDS, views; signoff run (not recorded)
     - +8.7 (signoff, SS)
     - 0.0
     - -53.1 (signoff, FF)
     - 0
     - n/a
     - 44,795
   * - T9
     - tag_checker
     - on views written from P14's tree database with placement parasitics (scratch)
     - stopped in the tree stage: hold repair at the buffer limit (RSZ-0060, 10,393 buffers)
     - -52.3 (tree)
     - n/a
     - -212.6 (tree)
     - n/a
     - n/a
     - n/a
   * - T9c
     - tag_checker
     - as T9, tree builder with insertion delay, partition pins left to the trunk (scratch)
     - stopped as T9 (10,444 buffers)
     - -224.9 (tree)
     - n/a
     - -123.8 (tree)
     - n/a
     - n/a
     - n/a
   * - T10
     - tag_checker
     - on P14's final views, flow of commit f04554f
     - tree stage done; stopped in the incremental global route after the repair (GRT-0116)
     - -74.5 (tree)
     - n/a
     - -0.3 (tree)
     - n/a
     - n/a
     - 32,626 placed
   * - T11
     - tag_checker
     - T10's placement; chain 26 timed against pclk; setup by sizing, hold, incremental global route (commit 1b4a0e5, scratch, 6 threads)
     - tree stage done; stopped in the incremental global route after the repairs (GRT-0116, 16 gcells over by one)
     - -89.3 (global route)
     - n/a
     - -12.6 (global route, after repair)
     - n/a
     - n/a
     - 47,947 after repair
   * - P16
     - stream_checker
     - the committed flow of commit 4ed973f (hold stage on global-route parasitics, chains ending on reset flops) by make
     - routed, 0 violations after 8 passes (2 h 49 min); ECO (63 swaps), GDS, views; recorded signoff run
     - +5.0 (signoff, SS)
     - 0.0
     - -38.7 (signoff, SS); -35.1 (FF)
     - 0
     - 7,112
     - 44,604
   * - T12
     - tag_checker
     - as T11, the whole top routed globally again after the repairs (commit bea01ae, scratch, 6 threads)
     - global route without overflow; detailed route's first pass 77,924 violations (1 h 35 min); stopped in the second
     - -93.3 (global route)
     - n/a
     - -39.1 (global route)
     - n/a
     - n/a
     - 47,854 after repair
   * - P17
     - stream_checker
     - channel-input registers behind clock gates enabled out of reset (commit cb3ee3f's RTL) by make
     - tree stage; global route stopped with 145 gcell edges over (GRT-0116)
     - n/a
     - n/a
     - -1.7 at trsp_data_q (tree stage, FF; P16 -30.8)
     - n/a
     - n/a
     - 5,589 hold buffers at the tree stage
   * - T13
     - tag_checker
     - T12's global-route database with the grid of commit 7e1d66a (M5 and M6 straps), routed globally again (scratch, 6 threads)
     - global route without overflow; detailed route 0 violations after 28 passes (about 4 h 30 min); then ECO (554 threshold swaps), GDS and a whole sign-off run, not recorded (SIGNOFF FAIL, section 19)
     - -107.9 (global route)
     - n/a
     - -75.2 (global route)
     - 0
     - n/a
     - 47,854
   * - P17b
     - stream_checker
     - as P17, with a partial placement blockage at 45% over the north strip (commit c4db967) by make
     - global route without overflow and its hold stage; detailed route running at the last record
     - -39.5 (global route)
     - n/a
     - -18.8 (global route)
     - n/a
     - n/a
     - 44,840
   * - T13 final
     - tag_checker
     - T13 through the ECO stage, GDS and sign-off (scratch, P14's views)
     - final database; DRC, LVS, antenna and routing pass at sign-off
     - -115.7 (extracted)
     - n/a
     - -47.2 (SS, extracted)
     - 0
     - n/a
     - 47,854
   * - P19
     - stream_checker
     - channel-input registers behind twelve gates of at most 38 registers (commit 5d37781) by make
     - global route and its hold stage; stopped in the detailed route for P19b
     - -26.8 (global route)
     - n/a
     - -14.1 (global route)
     - n/a
     - n/a
     - n/a
   * - P19b
     - stream_checker
     - as P19, with a buffer for each macro clock pin (commit 26f432d) by make
     - routed, 0 violations after seven passes (3 h 10 min), ECO stage, GDS and views; recorded sign-off: hold -15.2 ps (SS) and IR open, clock slew met
     - -26.8 (global route)
     - n/a
     - -14.1 (global route)
     - 0
     - n/a
     - n/a
   * - P20
     - stream_checker
     - input gates enabled by the registered reset (commit 91ae5c8) by make, on P19b's grid
     - stopped: the incremental global route after 2,562 hold buffers ended on congestion (GRT-0232)
     - n/a
     - n/a
     - -87.0 (global route, before repair)
     - n/a
     - n/a
     - n/a
   * - P21
     - stream_checker
     - as P20, with core straps every 2.7 um, macro straps every 1.35 um and M6 pins every 1.28 um (commit f8df7c9) by make
     - routed, 0 violations after seven passes (1 h 30 min), ECO stage, GDS and views; recorded sign-off: hold -9.3 ps (SS), -17.7 ps (FF), IR 0.53% and one net's slew open
     - -2.6 (extracted, SS)
     - n/a
     - -17.7 (FF, extracted)
     - 0
     - 7,121
     - 44,712
   * - P22
     - stream_checker
     - scratch: P21's placement, slew repair and a 15 ps hold margin on the global route's parasitics (6 threads)
     - stopped in the detailed route; hold -66.1 ps after the incremental global route; not kept
     - -33.0 (global route)
     - n/a
     - -66.1 (global route)
     - n/a
     - n/a
     - n/a
   * - T14
     - tag_checker
     - scratch top on views of P21's global-route database with placement parasitics
     - placed; tree stage stopped at the maximum buffer count (RSZ-0060); grid trials IR2
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - T15
     - tag_checker
     - top by make on P21's views, with the grid of commits 4306c26 and 00d6662 (routed from commit 29107bb)
     - routed, 0 violations after seven passes (1 h 30 min), ECO stage and GDS; recorded sign-off: IR 1.35% and 1.46% met, setup -61.3 ps, hold -34.8 ps (SS), clocks and slew open
     - -61.3 (extracted, SS)
     - -1.424 (extracted, SS)
     - -31.4 (FF, extracted)
     - 0
     - 5,714 (placed)
     - 32,938 (placed)
   * - P23
     - stream_checker
     - hold split with the top (25 ps minimum input delay at the band inputs), macro straps every 0.675 um, core straps every 1.35 um, two cuts in each VIA56, by make in a separate tree
     - global route without overflow (35.2%), spacing rule dropped on the slot clocks; stopped in the hold stage
     - -174.8 (global route)
     - n/a
     - -17.5 (global route, stalled)
     - n/a
     - n/a
     - n/a
   * - P23b
     - stream_checker
     - as P23 with the core straps every 2.7 um (commits ee7a967 and a7c91ff, the flow of this state) by make
     - routed, 0 violations after seven passes (1 h 47 min), ECO stage, GDS and views; sign-off: IR 0.28% and 0.26% and setup met, hold -10.2 ps (SS), -30.1 ps (FF) and the keep bit nets' slew open
     - +6.1 (extracted, SS)
     - 0 (extracted)
     - -30.1 (FF, extracted)
     - 0
     - 7,144
     - 37,771 (placed)
   * - T16
     - tag_checker
     - top by make on P23b's views, the channels' M6 straps cut back to 0.080 um from the partitions (commit ed3d2a5)
     - floorplan (38 strap ends cut) and placement; tree stage running at the last record
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - E1
     - stream_checker
     - scratch: ECO on P21's routed database with buffers and a detailed route of the changed nets (4 threads)
     - stopped: 708,333 violations in the first pass; with the other nets' guides cleared, DRT-1231 on an untouched pin
     - -15.7 (routed)
     - n/a
     - -18.4 (FF, routed)
     - n/a
     - n/a
     - n/a
   * - P26
     - stream_checker
     - the repaired RTL of commit 3cde18d; clock layers set at the global route and double spacing on every clock net above the leaf drivers (commit cd23ebc), by make
     - routed, 0 violations after 25 passes (3 h 49 min on 14 threads), ECO stage, GDS and views; rule report: 607 of 649 clock nets off M5 and M6
     - -33.4 (ECO stage, SS)
     - -0.093 (ECO stage)
     - -9.5 (SS), -2.9 (FF), ECO stage
     - 0
     - 6,532
     - 38,536 (placed)
   * - T20
     - tag_checker
     - top by make on P26's views, the flow of commit cd23ebc (chains returned through the top's registers, clock layers M6 and M7)
     - placed, 850.554 x 243.000 um, 69.3% utilization; global route 0 overflow, setup -39.8 ps after sizing, hold repair stuck at -86.3 ps on u_port3/m_axis_tready
     - +0.1 (placed, ideal clocks)
     - 0
     - -22.0 (FF, placed)
     - n/a
     - 5,694
     - 32,758 (placed)
   * - T21
     - tag_checker
     - top by make on P26's views and T20's placement, the flow of commit 9ad713d (a net whose only other load is a dummy load counts as a leaf net)
     - stopped in the global-route hold repair: hold -54.2 ps on u_port3/m_axis_tready after 3,900 buffers; the pair nets of the trunk routed on M2 to M5, partition clock pins 166.5 to 256.3 ps at FF
     - -42.3 (global route, after sizing)
     - n/a
     - -55.0 (global route, before repair)
     - n/a
     - n/a
     - n/a
   * - T22
     - tag_checker
     - as T21 with a trunk buffer above each partition's clock pin (commit eea22d6)
     - routed, 0 violations after seven passes (1 h 18 min on 14 threads), ECO stage and GDS; sign-off FAIL on M5.AUX.3 inside P26's grid, slack, clocks and slew open
     - -17.9 (extracted, SS)
     - -0.103 (extracted, SS)
     - -0.9 (FF, extracted)
     - 0
     - n/a
     - 32,758 (placed)
   * - P26g
     - stream_checker
     - P26 with a metal ECO: 96 VIA56 cuts whose M5 box left its strap removed (commit d7f0faa), finished again by make -o stream_checker-route
     - ECO stage, GDS and views (byte for byte P26's views); sign-off OPEN with P26's figures
     - -29.8 (extracted, SS)
     - -2.138 (extracted, SS)
     - -2.4 (FF, extracted)
     - 0
     - 6,532
     - 38,536 (placed)
   * - T22g
     - tag_checker
     - T22 with its final stage run again on P26g's GDS (make -o stream_checker-route)
     - ECO stage and GDS; sign-off drc 0 markers; slack, clocks and slew open
     - -17.9 (extracted, SS)
     - -0.103 (extracted, SS)
     - -0.9 (FF, extracted)
     - 0
     - n/a
     - 32,758 (placed)
   * - P27
     - stream_checker
     - the partition laid out again: grid of commit 634076b, leaf-net rule of 9410b5c, hold repair keeping 20 ps of setup slack (commit 1835f50), in a build folder of its own
     - routed, 0 violations after eight passes (1 h 50 min on 14 threads, after one route killed by the memory limit), ECO stage, GDS and views; sign-off (not recorded) FAIL on 41 slew pins (353.8 ps) and one clock pin (63.7 ps), hold open
     - +1.9 (extracted, SS)
     - 0 (extracted, SS)
     - -5.0 (FF, extracted)
     - 0
     - 6,532
     - 38,536 (placed, as P26)
   * - P28
     - stream_checker
     - the frozen RTL of commit 150970b (word store, per-context cancel hold), fanout limit 64 at placement, from an empty build folder; the final stage names the word store's flops by entry
     - routed, 0 violations after seven passes (1 h 19 min on 14 threads), ECO stage (549 swaps), GDS and views; sign-off: rtl failed on the flops' row names, then passed once they were named by entry; output and hold open
     - +12.6 (extracted, SS); scan_out[22] -1.5
     - 0 (extracted, SS)
     - -5.0 (FF, extracted); -14.0 (SS)
     - 0
     - 7,108 (placed)
     - 42,045 (placed)
   * - T23
     - tag_checker
     - the top on P28's views (commit 0bbec50's top flow; the fanout limit of 64 at placement), its final stage on P28's GDS of commit 6b33142
     - routed, 0 violations after eight passes (1 h 31 min on 14 threads), ECO stage (30 swaps) and GDS; recorded sign-off at commit 3e96720: SIGNOFF OPEN, hold at one input, 9 slew pins and the shift-mode scan_en crossings open; SUMMARY PASS
     - +11.5 (extracted, SS)
     - 0 (extracted, SS)
     - -0.4 (FF, extracted)
     - 0
     - 5,852 (routed)
     - 32,901 (placed)

Cells count placed standard cells without taps and macros; cell area includes
the taps. The partition's runs are recorded in ``partition_placement.rst``,
the top's in ``top_placement.rst`` and the bench's mutant runs in
``bench_mutants.rst``. P7 was made from commit f72c1c7 and T5 from commit
e97f010, on P7's views. T1 to T4 ran on working trees between commits. The CI
run of ``make check`` on a clean checkout of commit 55f824f placed the
partition again and gave P7's figures in every digit. P7 and T5 are the
8-context runs. P9 was made from the working tree after commit f739945 with
``NUM_CONTEXTS`` set to 4, and it is the reference run of the partition.
P10 was made through ``make stream_checker-route`` from the sources of commit
bf67c9a, and its placement equals P9's. Detailed routing took 4 h 25 min to
reach 0 violations. The ECO stage stopped on a congested incremental global
route, so P10 has no final database from make. T7 was a scratch trial whose views lacked the
partition's tree, so its hold figures say nothing about the top. P10 and T7
are recorded in ``clock_tree_routing.rst``. "P10 final" is P10's routed
database carried through the ECO stage, finishing, GDS and views by ``make
stream_checker-views`` from the sources of commit 4196c84, with the figures of
its recorded ``signoff run`` (``signoff run signoff/stream_checker.toml
--record``). P11 to
P11c ran from placement to global routing in a separate working tree and are
recorded in section 12 of ``clock_tree_routing.rst``, and P13 and P13b in its
section 15, and P14, P15, P15b, T9, T9c and T10 in its section 16, and T11, P16 and T12 in its
section 17, and T13, P17 and P17b in its section 18, and T13's final database,
P19 and P19b in its section 19, and P20, P21, P22, T14 and T15 in its section 20, and T15's sign-off, P23, P23b, T16 and E1 in its section 21, and T16's sign-off and P24 in its section 22, and P24e, T17 and T18 in its section 23, and the shift SDC's test_mode bound, T18's detailed route and sign-off, P25 and T19 in its section 24, and P26 and T20 in its section 25, and P26's m_axis_tready, T21 and T22 in its section 26, and P26g, T22g and P27 in its section 27, and P28 in its section 28, and T23 in its section 29.
