=====================================
Partition placement, runs P1 to P9
=====================================

These runs took ``stream_checker`` from its first synthesis to a placed
database at the slow corner (SS, 0.63 V, 100 C), with ideal clocks, 5% OCV
and 28 ps of setup uncertainty. All ran on 8 threads through
``make stream_checker-place``. The RTL was still changing between P1 and P4,
so each of those runs synthesized again.

1 First placement (P1)
======================

The first placement missed by 136 ps. Every one of the worst endpoints was
the scan enable pin of a scan flop, reached from the ``scan_en`` port:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_completion_builder.cpl_data[20]$_SDFFCE_PP1P_
                               -136.1   slack (VIOLATED)

The flow reads the functional constraints with the test controls free, so
``scan_en`` was timed from a 600 ps input delay to about 10,600 SE pins in
one core period. Setup repair after placement was added to the flow
(``flow/common/place_repair.tcl``), and ``port_id``, which is tied at the top,
was given a zero input delay instead of the channel budget (P2).

2 Repair stuck on the scan enable (P5)
======================================

With the RTL of the data side settled, repair stopped improving at -84 ps
after more than a thousand iterations, all on SE pins:

.. code-block:: text

      1074* | 0 | 83 | 7 | 8 | 0 | +0.1% | -83.660 | -17783.7 | -364236.9 | 10688 | u_granule_check.check_last$_DFFE_PP_/SE

The tree that repair had grown was nine stages deep with a fanout of three.
The run was stopped. ``flow/common/scan_enable_tree.tcl`` now builds the
``scan_en`` tree by splitting the loads into about four stages of wide
buffers before repair (P6).

3 Result (P6) and what followed
===============================

P6 reached -6.5 ps, again only on SE pins. Every functional path met with at
least 29 ps. The test controls switch only in shift mode, whose clock is
5 ns, so the functional constraints now time them over five core cycles in
the flow alone. Sign-off holds them low in the functional mode and times
shift at 5 ns. P7 is the run with that change.

The following table gives the figures before and after.

===  ==========================================  ========  ==========  =========  ==========  ==========
run  change                                      WNS (ps)  TNS (ns)    hold FF    cell area   instances
                                                                       (ps)       (um2)
===  ==========================================  ========  ==========  =========  ==========  ==========
P1   first placement                             -136.1    -638.1      -15.6      6,606       41,233
P2   repair after placement, port_id delay 0     -19.6     -23.6       -15.9      6,522       40,241
P3   new RTL                                     -10.3     -7.3        -15.7      6,545       40,490
P4   new RTL                                     -42.7     -135.7      -15.8      6,577       40,617
P5   new RTL, stopped in repair                  -83.7     -368        -          -           -
P6   own scan enable tree                        -6.5      -6.0        -15.8      6,672       40,974
P7   test controls over five cycles in the flow  +14.8     0.0         -15.9      6,655       40,921
===  ==========================================  ========  ==========  =========  ==========  ==========

Not checked in these runs: clock tree, routing, hold repair (the -16 ps at
the fast corner sit at the fakeram data inputs before the clock tree) and the
padding rule on the final database.

4 Four stream contexts (P9)
===========================

``NUM_CONTEXTS`` is chosen within its legal range of 4 to 12 so that the
partition's placed cell count comes nearest the plan's 24,000. P7 placed
38,592 cells at 8 contexts. P9 was made at 4 contexts from the state after
commit f739945 and places 37,908, so 4 is the legal value nearest the target.
The partition still holds about 13,900 cells more than the estimate. Only the
stride predictor's contexts scale with the parameter. A generic synthesis of
that unit had predicted about 1,340 cells fewer, but the placed difference is
684. Each context now owns a ring of 16 entries, and a context field of 4 to
15 selects context 0. The bench figures do not change (273.07 GB/s in all,
34.13 GB/s on the slowest port, 5 cycles of resident latency).

The outline derived from the smaller netlist is 84.024 x 201.690 um, against
85.104 x 204.390 um in P7, at the same aspect of 2.40. Setup is met with less
margin than in P7. The worst path now runs from a tag bank output through the
compare to a retire-buffer result flop:

.. code-block:: text

   Startpoint: u_tag_line_store.g_bank[3].u_bank.u_ram
   Endpoint: u_retire_buffer.g_slot[44].action_q[0]$_DFFE_PP_
                                     5.83   slack (MET)

Hold at the fast corner is -15.8 ps, again at the fakeram data inputs before
the clock tree. The abstract LEF and the slow, typical and fast Liberty views
were written from P9, with 788 reserved M6 tracks as obstructions.

The following table compares P7 and P9.

========================================  ===================  ===================
Figure                                    P7, 8 contexts       P9, 4 contexts
========================================  ===================  ===================
die (um)                                  85.104 x 204.390     84.024 x 201.690
core area (um2)                           16,773.8             16,334.3
cell area, taps included (um2)            6,655.2              6,441.8
utilization                               53.9%                54.0%
placed instances                          40,921               40,202
flops (all scan)                          10,899               10,468
clock gates                               154                  146
buffers                                   2,785                2,849
inverters                                 4,577                4,641
other logic                               20,177               19,804
tap cells                                 2,321                2,286
cells without taps and macros             38,592               37,908
SLVT share                                5.3%                 3.1%
setup WNS at SS (ps)                      +14.8                +5.8
setup TNS at SS (ns)                      0.0                  0.0
hold WNS at SS (ps)                       +10.9                +11.1
hold WNS at FF (ps)                       -15.9                -15.8
========================================  ===================  ===================

Not checked in P9: the clock tree, routing and hold repair.
