===============================
Top placement, runs T1 to T6
===============================

These runs placed ``tag_checker`` with the eight partitions as hard macros
in one row. They ran on 4 threads through ``make tag_checker-place``. Timing
is at the slow corner with ideal clocks. "Functional" means with
``scan_en`` and ``test_mode`` held low, as sign-off times the functional
mode.

1 Stand-in partition outline (T1, T2)
=====================================

T1 used the planned 70 x 168 um outline for the partition and an early top
RTL. Global placement did not converge (overflow 0.54, rising to 0.69 after
470 iterations) and was stopped. T2 used the real top RTL with the same
outline and placed with functional setup met (worst +78 ps) but -399 ps with
the test controls free.

2 Merged reset stages (T3)
==========================

T3 was the first run on views of a placed partition (84.9 x 203.9 um). The
functional mode missed by 28.6 ps on one path:

.. code-block:: text

   centre_rst_pipe[0] -> u_completion_merger.stage[6].credit_q
   1 logic level, 10 buffers, 904 ps, slack -28.6 ps

The RTL distributes the synchronized reset through copied register stages,
one per region of the row. Synthesis had merged the copies into one flop,
which then drove the whole 850 um row. ``flow/tag_checker/keep_registers.tcl``
keeps every register as written (6 flops more), and the path closed in T4.

3 Test controls (T4)
====================

T4 met the functional mode (worst +18.8 ps, on the ``m*_axis_tready`` hold
paths) but read -313 ps with the test controls free, through eleven BUFx12f
stages from the ``scan_en`` pin to ``u_port6`` and ``u_port7``, about 640 um
away. Sign-off never times that path in one core period, since ``scan_en``
is constant in the functional mode and switches only at 5 ns in shift. The
flow constraints now time the test controls over five core cycles.

T5 placed the top on the views of partition run P7 with that change. Setup
met at every endpoint (+38.2 ps, TNS 0), hold at the fast corner +1.7 ps, and
the placed-design check passed with channels up to 10.368 um, a band of
36.198 um and end regions of 51.408 um. The run took 1,185 s and 2.4 GB.

Global routing of T4's database showed no overflow. The band along the north
edge was used to 24% on M2, 28% on M4 and 21% on M6, and 302 nets crossed the
west cut, 12% of the band's horizontal tracks.

T6 placed the top on the views of partition run P9, at four stream contexts.
Global placement swung between overflow 0.44 and 0.66 for about 2,900
iterations before it converged, and the run took 2,317 s. Setup met at
every endpoint (+24.2 ps, TNS 0) and hold at the fast corner is +1.8 ps. The
placed-design check passed every target but one: the clock pin lies 0.117 um
from the centre of the north edge, against a tolerance of one M7 pitch
(0.064 um). It stays listed until the pin placement or the tolerance is
settled.

The following table gives the figures.

===  ==================================  ==========  ==========  ==========  =========  ========
run  partition views                     WNS free    TNS free    WNS func    hold FF    cells
                                         (ps)        (ns)        (ps)        (ps)
===  ==================================  ==========  ==========  ==========  =========  ========
T1   planned outline, early RTL          stopped     -           -           -          -
T2   planned outline                     -399        -1,651      +78         -0.7       32,683
T3   placed partition P1                 -730        -2,865      -28.6       +1.8       33,107
T4   placed partition, 84.5 x 202.8 um   -313.2      -1,283      +18.8       +1.8       33,270
T5   placed partition P7                 +38.2       0.0         +38.2       +1.7       33,033
T6   placed partition P9                 +24.2       0.0         +24.2       +1.8       32,722
===  ==================================  ==========  ==========  ==========  =========  ========

Cells exclude the taps (17,245 in T5, 17,738 in T6) and the eight partitions. In T5 the
flow times the test controls over five cycles, so its "free" figures equal
the functional ones. Not run: clock tree, routing, IR drop and DRC.
