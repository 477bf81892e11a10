=====================================
Partition placement, runs P1 to P7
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
the fast corner sit at the fakeram data inputs before the clock tree), the
padding rule on the final database, and the partition's size against the
plan's 24,000 cells (it holds about 38,600 at ``NUM_CONTEXTS`` = 8).
