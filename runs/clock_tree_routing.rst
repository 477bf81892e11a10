=========================================
Clock tree and routing, runs P10 and T7
=========================================

Run P10 takes the partition of run P9 through the clock tree, routing, the
ECO stage and GDS (``make stream_checker-final``), all on 8 threads. Run T7 is
a trial of the top's clock tree and routing scripts on views written from the
placed partition of P10 (``build/scratch``, not a make target), because the
routed partition was not ready. Its figures are not the top's final ones.
The experiments before both runs were made in scratch sessions on the placed
databases of the older 8-context build, and each is named as such.

1 Scan inputs and the order of the chains
=========================================

Chains stitched by location before the tree gave 8,898 hold violations at FF
after it with the 15 ps margin, nearly all on scan inputs. With ideal clocks
the scan inputs have 15 to 20 ps of hold slack, so the skew between two
neighbouring flops on different leaves is enough to break them:

.. code-block:: text

   scan inputs by hold slack at FF after the tree (8-context partition)
   stitched by location        2,407 below 0 ps    8,492 at or above
   stitched by clock leaf        237 below 0 ps   10,662 at or above

The chains are now stitched after the tree, leaf by leaf, and the hold margin
is 6 ps. Cut into 24 chains in one sequence, their ends fell anywhere in the
partition and ``scan_out[0]`` missed setup by 199 ps in functional mode. Each
chain now runs down one half of its strip and back up the other, so that both
ends lie at the north edge, and the worst ``scan_out`` path estimated at
placement misses by 43 ps, which repair takes.

2 Hold at the ``port_id`` inputs
================================

``port_id`` was timed from the clock pin's edge with zero delay. Behind the
230 ps tree every path from it needed 216 ps of hold delay at FF:

.. code-block:: text

   Startpoint: port_id[0] (input port clocked by clk)
   Endpoint: u_completion_builder.cpl_data[16]$_DFFE_PP_
                 -216.30   slack (VIOLATED)

It is now timed from the mean arrival with 100 ps outside, which keeps the
port compare of the configuration write timed (specification section 8).
This changed the SDC, so P10 synthesized and placed again. The placement
equals P9's (84.024 x 201.690 um, 37,908 cells, setup +5.8 ps).

3 Macro clock pins
==================

The first scratch tree hung a retire-buffer macro on a leaf behind the clock
gate of the stream input registers (``clknet_leaf_10_u_stream_input.pin_clk``),
which would clock the macro only while that gate is open.
``flow/common/macro_clock_attach.tcl`` now takes only leaves whose buffers
reach the clock pin through buffers. In P10 the 12 macro clock pins hang on
leaves of the ungated tree, 2.5 to 15.2 um from their drivers.

4 The top's clock tree
======================

Three faults of the stock tree builder were met on the top:

* It read the partitions' insertion delay from their views
  (``max_clock_tree_path``) and delayed every other sink by about 11 ns to
  meet it. The tree is now built with ``-no_insertion_delay``.
* It took the eight partition pins and the top's own subtree as nine sinks of
  one cluster and strung them on one chain of long-wire buffers, 2 ns deep
  (``wire13648/Y`` alone 608 ps). ``flow/tag_checker/clock_trunk.tcl`` removes
  that level and builds a binary trunk of seven buffers, so that every
  partition pin sees the same buffers and lengths of wire.
* A view written from the placed partition gives the clock pin the whole
  unbuffered clock net (2,270.7 fF at SS), and the trunk then took 3.36 ns to
  the pin. Views written from the routed partition have the tree's root
  buffer behind the pin. T7 patched the scratch views' pin to 1 fF.

``flow/tag_checker/clock_balance.tcl`` then compares the mean arrival at the
top's own registers with the partition pins' arrival plus the partition's mean
internal latency, written with the views, and adds one delay cell at a time to
whichever side is early. With the patched scratch views it took seven cells
and ended 10 ps apart.

The top's own chains first ran in vertical strips, and chain 25 ended 700 um
from its pin on the west edge (``scan_out[25]`` -454 ps). The top's chains now
run in horizontal strips from the west edge and back.

5 Routing
=========

Global routing of P10 had no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              336797        144051           42.77%             0 /  0 /  0
   M3              501097        238871           47.67%             0 /  0 /  0
   M4              383003         88332           23.06%             0 /  0 /  0
   M5              395182         70771           17.91%             0 /  0 /  0
   M6              216784          8228            3.80%             0 /  0 /  0
   Total wirelength: 399638 um

The router dropped the double-spacing rule of some congested clock nets
(``GRT-0273``, for example ``clknet_0_u_retire_buffer.g_slot[60].slot_clk``).
The repair after global routing ran for over 40 minutes and moved setup from
-23.0 to -19.6 ps on the channel input registers, so it was stopped, and the
stage is skipped (``SKIP_INCREMENTAL_REPAIR``). The last violations go to the
ECO stage on the routed database (``flow/common/eco.tcl``). Detailed routing
is slow on this partition, and most of its violations sit on M2:

.. code-block:: text

   pass 0   18,459 violations   53 min   peak 17.2 GB   (M2: eolKeepOut 4,602, Recheck 3,357, Short 1,634)
   pass 1    2,221 violations   73 min   peak 19.0 GB

   pass 2    1,486 violations
   pass 3       35 violations
   pass 4        5 violations
   pass 5        5 violations
   pass 6        0 violations   4 h 25 min in all, peak 19.5 GB

The routed partition has 313,707 um of signal wire (M2 65,005, M3 141,853,
M4 67,750, M5 33,721, M6 5,375 um) and 500,933 vias.

6 Trial T7 of the top
=====================

T7 ran the top from synthesis through the clock tree in a scratch folder, on
views written from the placed partition of P10 with the clock pin's
capacitance set to 1 fF and an internal latency of 300 ps. The chains, the
trunk and the balance worked as intended:

.. code-block:: text

   Scan stitching: 9298 flops on chains 24:4624 25:4601 26:73 0:8x 1:8x ... 23:8x
   Clock trunk: 12 cells of the tree removed, 7 trunk buffers placed
   Clock balance: top registers at 521.9 ps, partition registers at 502.2 ps
   Clock balance: top registers at 571.1 ps, partition registers at 580.9 ps

Setup then missed by 309.4 ps at ``u_port7/m_axis_tready``, and hold repair
stopped at the buffer limit after 10,385 buffers with 218.2 ps still missing
at ``u_tag_request_arbiter.lane[7].request_hop[0].data_q[21]``. Both come from
the views: a placed partition has no tree, so its Liberty carries none of the
partition's internal latency in its arcs, and every path out of a partition
looks about 300 ps early against the balanced top registers. The trial says
nothing about the top's timing on the routed partition's views, which has not
been run.

7 Timing of P10 on global-route parasitics
==========================================

``make flat-timing-partition`` and ``make clock-tree-partition`` were run on a
netlist and parasitics written from P10's global-route database, as a preview
of the routed partition:

.. code-block:: text

   CHECK clock-tree-partition FAIL insertion 460.7 ps (clk SS, limit 595), skew 166.2 ps (clk SS, limit 100)
     u_retire_buffer.g_slot[17].keep_q[14]$_DFF_P_/CLK against u_tag_line_store.g_line[60].line_q[18]$_DFF_P_/CLK
   CHECK flat-timing-partition FAIL setup WNS -202.7 ps (func SS), hold WNS -89.5 ps (func FF)
     setup: u_stream_input.write_pointer[0]$_SDFFE_PN0P_/QN to u_retire_buffer.g_slot[58].u_slot_gate.u_icg/ENA
     hold:  u_retire_buffer.g_slot[41].keep_q[14]$_DFF_P_/QN to u_retire_buffer.g_slot[31].keep_q[29]$_DFF_P_/SI

The late end of the skew is a register behind a slot clock gate of the retire
buffer, whose leaf net carries 99 ps of wire and a 328 ps slew. The worst
setup path ends at the enable of such a gate: the tree clocks the gate early,
by the depth of the subtree behind it, and the enable comes from a late
register through the slot decode. At placement, with ideal clocks, these
paths met. They are the first cause to take up once the partition is routed.

8 The routed partition and the ECO stage
========================================

The routed database of P10 (``build/stream_checker/routed.odb``) holds 43,723
cells without fill, taps and macros: 1,194 clock and delay buffers and 4,023
hold buffers among them, and 3.2% SLVT. The rule report passes on it:

.. code-block:: text

   CHECK rule-report-p10 PASS 0 exceptions in 4 rule and layer counts of stream_checker
   reserved tracks M6          7,274 shapes checked   0 exceptions   (788 reserved tracks)
   reserved track spacing M6   7,274 shapes checked   0 exceptions
   wide wire spacing M6        no wire wider than 0.032 um
   padding, rows               5,706 padded cells     0 exceptions

``make stream_checker-final`` then ran the ECO stage. With parasitics
extracted from the routed wires, at the slow and fast corners together:

.. code-block:: text

   ECO: routed setup slack 29.3 ps, hold slack -58.8 ps
   [INFO RSZ-0046] Found 1174 endpoints with hold violations.
       final |  3 |  0 |  0 | +0.2% | -44.034 | -1533.371 | u_tag_line_store.g_line[10].line_q[13]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR GRT-0116] Global routing finished with congestion.

Hold repair inserted no buffer and left 44.0 ps missing at a scan input, and
the incremental global route then stopped on congestion, so the stage failed
and wrote nothing. Its count of added cells also reads negative
(-55,786), because the fill cells it removes are counted. Both are open. The
partition was finished without the ECO stage by hand (``do-finish do-gds``
with ``flow/stream_checker/route.mk``) to see the routed figures, and that
result is not a make target.

9 The routed partition finished by hand
=======================================

The own checks were run on the partition finished without the ECO stage. The
picture below shows it routed, with the grid and the reserved-track
obstructions left out (``flow/common/routed_picture.tcl``). The logic crowds
the middle of the core and the fill takes both sides of the middle third,
which is where the router spent its hours.

.. image:: stream_checker_routed.png

.. code-block:: text

   CHECK scan-shift-partition PASS 6_final.v: 24 chains, 10468 flops on them, longest 448, shortest 421,
         960 cycles simulated, every scan_out returned its sequence at the chain length
   CHECK clock-tree-partition FAIL insertion 406.1 ps (clk SS, limit 595), skew 142.4 ps (clk SS, limit 100)
         SS  max 406.1  min 263.7  skew 142.4    TT  316.8 / 192.9 / 123.9    FF  270.4 / 154.0 / 116.4
   CHECK flat-timing-partition FAIL setup WNS -105.0 ps (func SS), hold WNS -64.6 ps (func FF)
         setup  u_stream_input.write_pointer[0]$_SDFFE_PN0P_/QN -> u_retire_buffer.g_slot[58].u_slot_gate.u_icg/ENA
         hold   scan_in[21] -> u_tag_line_store.g_line[16].line_q[21]$_DFF_P_/SI   (-58.4 ps at SS)
   CHECK reset-sim-gates FAIL 450 errors in 450 clk samples, 450 on scan_out (unknown bits 4ffbe4)

The flow reported setup met (+29.3 ps) where the flat check finds -105.0 ps.
Section 11 gives the cause: the ECO stage extracted the routed wires but
annotated none of them in its timer, so it timed every net by its pin loads
alone. The enable of ``g_slot[58]``'s clock gate, 21 um from its driver in
the placement, was routed over about 200 um around the crowded middle and
carries 25 fF, and its AND3x1 driver takes 204 ps into it. The hold misses are
scan inputs fed straight from ``scan_in`` and from neighbouring chains, which
the flow's repair gave up on within its margin.

10 Sign-off timing of the partition finished by hand
=====================================================

``signoff run signoff/stream_checker.toml --only timing`` on the same
database (``--out build/signoff/p10-timing``, 15 minutes on 4 jobs) agrees
with the flat check. Corners, parasitics, the SDC, constraint coverage and the
exceptions pass. The failures are:

.. code-block:: text

   slack       setup/func/SS  -0.10498 ns  write_pointer[0] -> g_slot[58].u_slot_gate.u_icg/ENA, 68 of 21670 endpoints
               hold/func/FF   -0.064559 ns g_slot[17].keep_q[9]/QN -> g_slot[17].keep_q[23]/SI, 354 of 21670 endpoints
               hold/func/SS   -0.054974 ns scan_in[21] -> g_line[16].line_q[21]/SI, 28 endpoints
   clocks      slew/func/TT   255.44 ps (at most 60) at g_slot[17].keep_q[14]/CLK, 82 of 10468 pins
   electrical  slew/func/SS   345 pins over, worst 0.8345 ns at g_slot[45].keep_q[9]/D (at most 0.32)
               port_buffers   27 scan ports meet logic with no buffer

Every failure but the scan ports sits in the retire buffer's slot registers
and their clock gates, which the picture shows at the crowded middle of the
core. The scan ports need a buffer each: the chains are stitched after the flow
buffers its ports, when these ports were still unread or tied.

11 The ECO stage on extracted parasitics
=======================================

``extract_parasitics`` alone annotates nothing in OpenROAD's timer: after it,
``report_parasitic_annotation`` counted 44,941 unannotated drivers, so the
stage's +29.3 ps of setup and -58.8 ps of hold were pin-load figures. The stage
now writes the extracted SPEF and reads it back for each corner (621 drivers
left unannotated, all constants and ports). On P10 it then reads what sign-off
read, in every digit:

.. code-block:: text

   ECO: routed, slow corner: setup slack -105.0 ps, hold slack -43.5 ps
   ECO: routed, fast corner: setup slack 63.5 ps, hold slack -64.6 ps

A first round that added port buffers, repair and hold delay cells (539 cells
added, 357 resized, 1,774 nets to route again) ran ``detailed_route`` on the
routed database. The router took every net again, not only the changed ones:
its first pass had reached 680,192 violations and 20 GB after 12 minutes. In
a test with only 277 nets unrouted, the first 10% of the first pass took 4
minutes, the pace of P10's whole first pass (53 minutes). On this partition a routing ECO is therefore a whole detailed
route, which took 4 h 25 min for P10. The stage was stopped.

The stage now only swaps threshold voltages unless ``ECO_ROUTING`` is set. A
swap keeps the cell's footprint and pins, so the routing stays as it is; the
stage stops if any cell is added or changes more than its threshold suffix.
The swaps are chosen in the timing session and made on the database by
``flow/common/eco_swaps.py`` through the odb module alone. In the timing
session a master swap without the global router's grid crashed the tool
(``grt::GlobalRouter::addDirtyNet``), and with the grid set up every net that
a swap touched lost its wires, whether or not the incremental route was ended:
829 nets, which sign-off's LVS found open (``trsp_data[85]``: ``hold7837/A``
does not reach the port). ``eco_swaps.py`` checks that each swap keeps the
cell's size and only changes its threshold suffix, and that no net loses its
wires; it stopped on a size change and on a stale master in its fault runs.
The repair runs without last-gasp sizing, which had upsized one gate. On P10:

.. code-block:: text

   ECO: 414 cells swapped to another threshold voltage, no cell added, routing unchanged
   ECO: after the threshold swaps, slow corner: setup slack 5.0 ps, hold slack -43.5 ps
   ECO: after the threshold swaps, fast corner: setup slack 73.2 ps, hold slack -64.6 ps

Hold, slew and the scan-port buffers must therefore be settled before
detailed routing: the top now repairs after global routing, and the partition
will in its next run.

12 Placement and capacity trials P11, P11b and P11c
===================================================

Three trials of the partition were taken from placement to global routing in
a separate working tree, to find why P10's detailed route took 4 h 25 min.
Each had the ECO and port-buffer changes above, the scan ports buffered after
stitching, and ``FASTROUTE_TCL`` read at floorplan and again before global
routing (the stock global route stage reads it only at floorplan, so P10 was
routed with the platform's file: a quarter of each layer held back, clock nets
on M4 to M6). All three held the clock nets above the leaf drivers to M5 and
M6, and placed at ``PLACE_DENSITY`` 0.56, just above the cells' 51% of the
free area, where P10 used 0.62.

.. list-table::
   :header-rows: 1

   * - run
     - capacity held back
     - global route
   * - P10
     - 0.25 on M2 to M6
     - overflow cleared after 12 extra iterations
   * - P11
     - 0.45 on M2, 0.35 on M3, 0.25 above
     - overflow left after 30 extra iterations (239 gcells at the 25th), a
       second round started; stopped
   * - P11b
     - 0.35 on M2, 0.30 on M3, 0.25 above
     - 391 to 495 gcells over at the 10th to 15th iteration, spread over
       x 7 to 75 um, y 34 to 177 um; stopped
   * - P11c
     - 0.25 on M2 to M6
     - 447 gcells over at the 10th iteration and 593 at the 25th, 80% of them
       within x 30 to 50 um, y 20 to 80 um; a second round started; stopped

The cells spread over the whole core at 0.56 (P10 left the sides of the
middle third to fill), and placement timing stayed as in P9 (setup +4.6 ps,
3.1% SLVT, 37,888 cells in P11c; HPWL 159,921 um against 154,935). But the
overflow gathers where the retire buffer's side arrays sit: 64 slots of 38
registers, each slot behind its own clock gate with a two-level subtree, the
38 write nets broadcast to all 64 slots, and two one-hot AND-OR read trees over
them. The congestion reports list those slot clocks, slot enables and
``write_keep`` bits in nearly every overflowing gcell, and the global router
gave up the double spacing of the slot clock roots (GRT-0273). Neither a lower
density nor less capacity on M2 and M3 relieves that spot, and P11 to P11c
also moved the slot clock roots from M4 to M6 to M5 and M6. The next partition
run needs the retire buffer's side arrays spread out by a region of their own
at a lower density, or built another way, before detailed routing is tried
again. P11 to P11c were scratch runs and are not in the committed flow.

13 The top on P10's views (T8)
==============================

T8 is the top level synthesized and placed on the views that ``make
stream_checker-views`` wrote from P10's final database (mean clock arrival
259.3 ps at SS, 162.4 ps at FF), through ``make tag_checker-route``. The
placement was made twice, the second time because a make file had changed,
and both gave the same database (``3_5_place_dp.odb``, sha1 d7382a28...):
32,672 cells, 69.2% utilization, setup +99.6 ps at SS with ideal clocks.

Clock tree: 908 of the top's sinks behind ``clock_core_split``, 13 cells of
the stock tree replaced by the 7-buffer trunk to the partitions, and 6 delay
cells that bring the top's registers to 566.5 ps against 563.9 ps at the
partitions' registers (slow corner, placement parasitics). 320 trunk nets
carry double spacing. The repair after the tree inserted 9,023 hold buffers
and left hold at -7.7 ps at ``u_port0/m_axis_tready`` (RSZ-0064). Setup after the tree, on placement parasitics (421 endpoints miss):

.. code-block:: text

   u_port7/scan_out[*] -> scan_out[*]              24 endpoints  -1,651 ps   chains return ~800 um to the west pins
   scan_en, test_mode -> APB registers (pclk)      113 endpoints  -280 to -366 ps   clk-to-pclk bound of 937.5 ps
   tr_rsp_data[*] -> u_tag_response_router.pin_data 256 endpoints  -34 ps   port budget of 610 ps

The first two are constraint faults of the flow's SDC, not of the design: the
flow leaves the test controls free so that shift paths get hold repair, and
so it times the chains' return to ``scan_out`` at the functional period, and
the test controls into the APB registers under the clk-to-pclk bound, which
overrides their five-cycle shift budget. Sign-off holds both controls low in
the functional mode. The flow-only exceptions for both were added to
``constraints/tag_checker.sdc`` after T8.

Global route: held to M6 and M7 by ``FASTROUTE_TCL`` (first attempt), the
fault log's gated clock roots overflowed single gcells eightfold (usage 204
of 26) and the overflow did not clear; the attempt was stopped and the global
route now keeps the floorplan's settings. So routed, the overflow cleared in
the extra iterations:

.. code-block:: text

   Layer   Resource   Demand   Usage
   M2      1864469    300690   16.13%
   M3      2383645    243985   10.24%
   M4      1759843    347340   19.74%
   M5      1738250     70283    4.04%
   M6      1251396    220013   17.58%
   M7       833748      3776    0.45%

The repair after the global route buffered 57 nets (439 buffers), resized
380 cells and left setup at -373.2 ps (``scan_out[4]``, 147 endpoints), all
but a few of them the two constraint faults above; hold repair then started on
4,256 endpoints.

The hold repair after the global route inserted 2,857 buffers and left
-27.8 ps at ``u_port1/m_axis_tready`` (RSZ-0064). The detailed route's first
pass stood at 43,675 violations halfway, after 25 minutes, when the session's
time ran out and the run was stopped. T8 has no routed database.

14 P12: the committed flow on P10's placement (stopped)
========================================================

The flow of commit c2e948b (scan ports buffered after stitching, repair after
the global route) was started on P10's placement in a separate working tree.
The tree stage buffered 50 ports and inserted 2,943 hold buffers (4,023 in
P10), leaving -11.1 ps at ``trsp_data_q[165]``. The global route had no
overflow (M2 42.8%, M3 47.9%, as P10). The repair after it found 622 setup
endpoints on global-route parasitics and stood at -30.5 ps when the run was
stopped with T8; no hold or detailed-route figures exist.

15 P13 and P13b: the partition on a new build machine, and the side arrays spread
==================================================================================

P13 is ``make stream_checker-route`` from the sources of commit 02d4e9b, on a
build machine with an empty ``build/``. Synthesis and placement took 7 min 18 s
and gave P9's placement again (37,908 cells, setup +5.8 ps, hold -15.8 ps at
FF with ideal clocks). The tree stage repeated P12 in every figure: 50 port
buffers, 2,943 hold buffers, hold left at -11.1 ps at ``trsp_data_q[165]``.
The global route cleared its overflow after 14 extra iterations (M2 42.8%, M3
47.9%, M4 23.5%, M5 18.2%, M6 3.8%). The repair after it then ran for 77
minutes:

.. code-block:: text

   repair_timing -setup_margin 5 -hold_margin 6 -repair_tns 100
   iter     0   WNS -272.948 ps  TNS -21,276 ps   u_retire_buffer.g_slot[28].u_slot_gate.u_icg/ENA
   iter  1885   WNS  -30.537 ps  TNS    -364 ps   u_descriptor_queue.g_slot[7].beats_q[11]/SI
                686 buffers removed, 755 cells resized, 9 buffers inserted
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The worst path from iteration 1,000 on is the first flop of a chain, fed from
``scan_in[0]`` through its port buffer. With placement parasitics after the
tree it has +25.5 ps: the port's input delay takes 737.5 ps of the period
after 349.9 ps of source latency, the port buffer drives 16.1 fF, and the
flop's clock arrives at 285.4 ps. On the global route's parasitics the wire
to the flop costs the rest. The incremental global route after the repair
stopped on congestion, so the stage wrote no database and P13 has no routed
result. The repair after global routing is off again in the committed flow
(``SKIP_INCREMENTAL_REPAIR`` in ``flow/stream_checker/route.mk``), as in P10.

P13b is the committed flow of commit 6923ae6 run in a separate working tree
on 6 threads, which gave the same placed database as 8 threads (sha1
ac8f3940). It adds a partial placement blockage at 60% over the box where
P9 put the retire buffer's slot registers (x 20 to 60 um, y 15 to 85 um),
created after the floorplan and removed after global placement, since the
detailed placer reads any placement blockage as a hard one (a first try
that kept it failed its placement check with 161 taps outside their rows).
The slot registers and clock gates, counted per 10 x 20 um bin, spread by a
third:

.. code-block:: text

   slot registers and gates (2,688)   x 5/50/95%          y 5/50/95%          densest bin
   P9, P13                            26.8 / 41.2 / 58.7  22.9 / 48.9 / 77.2  275
   P13b                               22.8 / 43.2 / 66.0  28.6 / 58.6 / 88.6  181

The picture shows P13b placed (``flow/common/routed_picture.tcl`` on the
placed database): the lower half of the core, where the side arrays sit
between the four regfiles, is visibly sparser than the upper half.

.. image:: stream_checker_p13b_placed.png

Placement moved setup at SS from +5.8 to +0.4 ps (HPWL 160,486 um against
154,935) and left the cell count as in P9 (37,916 cells, 3.1% SLVT); the
placed-design check passes (``make stream_checker-check``). The tree stage
inserted 3,128 hold buffers and left -14.0 ps at ``trsp_data_q[62]``. The
global route again needed 14 extra iterations and ended without overflow, at
46.1% on M2 and 48.3% on M3. The detailed route's first pass was shorter and
ended with fewer violations than P10's:

.. code-block:: text

   run    threads   pass 0 violations   time     pass 1 violations   time     peak memory
   P10    8         18,459              53 min   2,221               73 min   19.0 GB
   P13b   6         16,589              24 min   1,755               32 min   17.3 GB
   pass 2: P10 1,486 violations; P13b 1,194 in 22 min (P13b stopped at half of pass 3, 910)
                    (pass 0 on M2: eolKeepOut 4,398, Recheck 2,880, Short 1,729)

The clock layers in ``flow/stream_checker/route.mk`` (``MIN_CLK_ROUTING_LAYER``
M5, ``FASTROUTE_TCL``) do not reach the global router: the flow sources the
router's layer file only at the floorplan, which runs on
``flow/stream_checker/config.mk``, and the floorplan logs of P13 and P13b show
the platform's file sourced there, with clock nets on M4 to M6 and a quarter
of every layer held back. P10, P13 and P13b were routed so.

The comparison is not clean: P13b carries 3,128 hold buffers from the tree
stage where P10 carried 4,023, its ports have their scan buffers, and it ran
on 6 threads where P10 ran on 8; part of the gain may come from the fewer
cells. P13b was stopped halfway through its fourth pass (pass 3, 910 violations),
1 h 35 min into the detailed route, when the session's time ran out,
so it has no routed database.

16 P14, P15 and P15b: slot clock roots at global routing, hold before the detailed route, chain ends
=====================================================================================================

P14 is ``make stream_checker-route`` from the sources of commit f04554f on a
new build machine with an empty ``build/``. It gave P13b's placed database
again (sha1 ac8f3940) on 8 threads, the same tree stage (44,409 cells after
it, -14.0 ps of hold left at ``trsp_data_q[62]`` with placement parasitics)
and the same global route (no overflow after 14 extra iterations, M2 46.1%,
M3 48.3%). Its detailed route repeated P13b's passes in every figure shown,
16,589 and 1,755 violations after passes 0 and 1, so the detailed route does
not depend on the thread count here. It reached 0 violations in its eighth
pass, after 3 h 17 min, with a second detailed route of 8 threads (P15b)
sharing the machine from its third pass on:

.. code-block:: text

   pass          0        1       2       3    4    5    6    7
   violations    16,589   1,755   1,194   32   16   15   15   0
   minutes       37       56      49      28   3    4    3    10
   peak 18.3 GB; 324,740 um of wire, 501,343 vias
   passes 5 and 6: 10 spacing, 3 end-of-line keep-out and 2 short violations on M2 to M4 at about
   (44.6, 156 to 160) um, signal wires against the supply vias' landing pads

The ECO stage on P14's extracted parasitics found setup at -44.8 ps (SS) and
hold at -44.3 ps (SS) and -52.4 ps (FF), and swapped 57 cells to a faster
threshold voltage, which left setup at +5.1 ps (SS) and hold as it was. The
design has 44,409 cells without taps, fillers and macros, as after the tree.

The first sign-off run on P14's final database failed structure and
equivalence: the written netlist drove ``scan_in[*]`` from two sides, left
the inputs of 24 hold buffers undriven, and looped ``cpl_data[46]`` and
``cpl_data[47]`` through their port buffers. The database was connected
right; the names were wrong. ``port_buffers.tcl`` moves a port to a new net
and leaves the port's old net, which still carries the port's name, inside
the block, and the netlist writer names a net by its name, so the inside net
reads as the port. The final stage now gives each port's net the port's
name (``flow/common/port_net_names.py``, commit 2a0c007), which renames 50
nets of P14 and changes no wire; it stops on a database where one net holds
two ports (made by hand from P14's, it stopped so). P10 had no scan port
buffers and was not affected.

With the final stage of commit 2a0c007 on the same routed database (ECO,
finishing, GDS and views by ``make stream_checker-views``), the recorded
sign-off run (``signoff run signoff/stream_checker.toml --record``) ended so:

.. code-block:: text

   PASS  structure    7 of 7      PASS  equiv       6 of 6      PASS  electrical 13 of 13
   PASS  lvs          7 of 7      PASS  drc         3 of 3      PASS  gatesim    22 of 22
   OPEN  slack       30 of 36     hold -44.3 ps SS (130 endpoints), -47.3 ps TT (425), -52.4 ps FF (531),
                                  worst u_stride_predictor.slot_first_entry[9]/QN -> u_retire_buffer.g_slot[4].check_q/SI
   OPEN  clocks       8 of 10     clock-pin slew 90.6 ps at TT (34 of 10,468 pins), worst u_granule_check.ahead_pointer[4]
   OPEN  ir           0 of 2      1.22% VDD, 1.16% VSS at u_retire_buffer.g_data[3].u_data.u_regfile (78.8, 52.4 um)
   SIGNOFF OPEN stream_checker (not signed off): 24 passed; open: ir, slack, clocks
   setup +3.8 ps SS, +51.3 ps TT, +74.4 ps FF; power 62.3 mW; utilization 58.4%; skew 124.1 ps

The project's own checks on it: the scan shift simulation passes (24 chains,
422 to 454 flops), the rule report passes (0 exceptions), flat timing misses
hold (-52.4 ps FF, -44.3 ps SS, -35.1 ps at the boundary; setup +3.7 ps), the
clock check reads 389.9 ps of insertion and 135.1 ps of skew at SS, and the
gate-level reset simulation finds 16 of 24 ``scan_out`` bits unknown after
reset (mask efbe86). Against P10, hold at FF improved from -64.6 to -52.4 ps
and the clock-pin slew from 255.4 to 90.6 ps, and the 345 slew misses are
gone.

Hold at the tree stage and at the global route
----------------------------------------------

On P14's tree database with placement parasitics, the SDC read again and the
fast corner, the 201 worst hold endpoints are all registers behind channel
inputs (``trsp_data_q`` 100, ``desc_addr_q`` 46, ``desc_len_q`` 19,
``cfg_data_q`` 14 and others), worst -37.7 ps. These inputs count from the
mean clock arrival with a minimum delay of 0, and their registers sit on
leaves of the register tree that arrive up to 27 ps after the mean at FF
(register arrivals at FF: 176.9 to 235.0 ps, mean 207.7 ps). Their setup
slack at SS is about 38 ps, which a chain of hold buffers that covers 37 ps at
FF would use up, so the tree stage's repair stops there (RSZ-0064).

On P14's global route (``estimate_parasitics -global_routing``) hold is
worse, -79.8 ps at FF and -70.2 ps at SS, and the worst paths are scan paths
between the retire buffer's slot registers:

.. code-block:: text

   u_retire_buffer.g_slot[21].keep_q[10] -> u_retire_buffer.g_slot[4].check_end_q/SI   (FF, global-route parasitics)
   capture clock: ... u_slot_gate.u_icg/GCLK 153.7  clkbuf_0_..g_slot[4].slot_clk/Y 170.0
                  clkbuf_2_3__f_..g_slot[4].slot_clk/Y 280.3   (+110.3 ps)
   slack -79.8 ps

The 110 ps are the wire from the slot's first clock buffer to one of its four
leaf buffers. That net (``clknet_0_u_retire_buffer.g_slot[4].slot_clk``) has
four sinks within 22 x 34 um, but 37.8 fF of wire: its global-route guides
run in steps of M4 and M5 down to about (14, 19) um, well outside its sinks,
round the congested middle of the core. Clock nets may use M4 to M6 there
(the platform's layer file, section 15).

P15: the clock layers held to M5 and M6 (stopped)
-------------------------------------------------

P15 set ``FASTROUTE_TCL`` and the clock layers M5 to M6 in
``flow/stream_checker/config.mk``, where the floorplan reads them (in a
separate working tree). Placement was P14's in every reported figure. The
global route did not converge: after 30 extra iterations the router
dropped the double spacing from 24 slot clock roots and began another 30,
then dropped it from one more net and began a third round; the run was
stopped there. M5 carries the supply straps (every 5.4 um, every 2.7 um
over the macros) and M6 the 788 reserved tracks and the supply pins, so M5
and M6 alone did not hold the slot clock roots with double spacing over the
retire buffer. The change was not kept.

Hold repair on the global route's parasitics
--------------------------------------------

``flow/common/grt_hold.tcl`` (``POST_GLOBAL_ROUTE_TCL``) repairs hold alone
after the global route, with the tree stage's margins, and routes the new
buffers incrementally. Run on P14's global-routed database as a separate
step, it took hold at FF from -79.8 to -15.2 ps with 296 buffers in 66 s, and
its incremental global route completed. The setup repair after global
routing stays off (P13).

P15b: the committed flow of commit 4ab5699
------------------------------------------

P15b is the flow of commit 4ab5699 (the hold stage above, and chains that end
on a reset flop) run by ``make stream_checker-route`` in a separate working
tree, on P14's synthesis and placement (same input hashes). Each chain now
ends on the reset flop nearest its old last flop, so that ``scan_out`` is
known after reset; 20 of the 24 chains changed their end, by 1.1 to 104.5 um
(median about 30 um). The tree stage left 44,432 cells (23 more than P14)
and setup at -4.1 ps at ``scan_out[0]`` (4 endpoints; +5.1 ps in P14): the
longer returns from the moved flops to the scan pins. The repair's message
"Inserted N hold buffers" reads 3,128 in P14 and 4,610 in P15b for designs
that differ by 23 cells, so it does not give the number of buffers left in
the design; this record gives cell counts instead.

The global route cleared its overflow after 12 extra iterations (31.1% of
all resources used). The hold stage found 611 endpoints, worst -77.5 ps,
and its repair reached -13.9 ps with 363 buffers; after the incremental
route and a new estimate one slot scan path stood at -81.6 ps
(``u_retire_buffer.g_slot[38].kind_q[1]/SI``), and every other endpoint at
-18.8 ps or better, almost all of them channel-input registers:

.. code-block:: text

   hold at FF, global-route parasitics, 201 worst endpoints
   P14 (no hold stage)    worst -79.8 ps   slot scan and data paths, channel inputs
   P15b (hold stage)      worst -81.6 ps   one slot scan path; next -18.8 ps
                          trsp_data_q 97, desc_addr_q 38, desc_len_q 18, cfg_data_q 14, others 34

P15b's detailed route reached 0 violations in its seventh pass, after
3 h 29 min on a machine shared with P14's detailed route and sign-off and with
T10:

.. code-block:: text

   pass          0        1       2       3    4   5   6
   violations    16,316   2,055   1,424   34   5   5   0
   minutes       47       64      55      30   2   0   4
   peak 19.5 GB; 326,561 um of wire, 503,332 vias

Its ECO stage found hold at -36.2 ps (SS) and -53.1 ps (FF) on extracted
parasitics, against P14's -44.3 and -52.4 ps, and setup at -54.1 ps (SS),
which 63 threshold swaps brought to +5.3 ps. Its sign-off run (not recorded;
the working tree held the pending list and record of commit 4ab5699) against
P14's recorded one:

.. code-block:: text

                     P14                    P15b
   hold SS           -44.3 ps, 130 endp.    -36.2 ps, 18 endp.  (0.12 ns in all, 1.23 in P14)
   hold TT           -47.3 ps, 425          -44.4 ps, 229
   hold FF           -52.4 ps, 531          -53.1 ps, 377       (3.79 ns in all, 7.14 in P14)
   setup SS          +3.8 ps                +8.7 ps
   clock skew        124.1 ps               117.9 ps
   clock-pin slew    90.6 ps TT, 34 pins    90.4 ps TT, 34 pins
   slew at SS        none over              1 pin, 0.3216 ns against 0.32 ns
   IR drop           1.22% / 1.16%          1.22% / 1.16%
   cells             44,409                 44,795
   wire              324,740 um             326,561 um
   verdict           SIGNOFF OPEN, 24 pass  23 pass; open ir, slack, clocks, electrical; record against P10's file

The hold stage halved the hold misses by count and total, but not the worst
path: the slot scan path into ``u_retire_buffer.g_slot[38].kind_q[1]/SI``,
whose clock branch the incremental global route lengthened after the repair
(-81.6 ps on global-route parasitics), is the worst at every corner. The gate-level reset simulation on P15b
finds 7 of 24 ``scan_out`` bits unknown (mask fc0800; 16 in P14): six chains
end on ``$_SDFFCE_`` flops, whose reset waits for the enable, and one on a
flop without reset. The stitching now passes over ``$_SDFFCE_`` flops (commit
e2eaf22); no run has used it yet. The other own checks on P15b: the scan shift simulation
passes (24 chains, 422 to 454 flops), flat timing reads setup +6.6 ps and hold
-53.1 ps (FF), -36.2 ps (SS) and -19.1 ps at the boundary (-35.1 ps in P14),
and the clock check 384.6 ps of insertion and 127.1 ps of skew at SS, the
skew again at ``g_slot[38]``.

T9: the top on views of P14's tree (scratch, stopped)
-----------------------------------------------------

T9 is the top level through ``make tag_checker-route`` in a separate working
tree, on partition views written from P14's tree database with placement
parasitics (mean register arrival 302.0 ps at SS, 198.6 ps at FF), so that
the top could start before the partition's detailed route ended. Its tree
stage stopped: the hold repair reached the maximum buffer count (RSZ-0060)
after 10,393 buffers with -212.6 ps left at
``u_tag_response_router.stage[0].data_q[34]/SI``; 6,146 endpoints missed
hold before it. Read on the database before the repair, most misses are the
partitions' input pins (``s_axis_tdata`` and ``trsp_data`` of every port,
-109 to -133 ps at FF), then the tag request arbiter's lanes, the fault log
and the response router's stages. The worst scan path runs from a
completion merger register whose clock arrives at 293 ps to a response
router stage register at 680 ps (FF): the stage's clock gate hangs on a
leaf buffer with 188 ps of delay, and the tree after the gate adds 220 ps
over registers spread across 190 um of the band and the channels.

The top's tree builder runs with ``-no_insertion_delay`` (section 13), so it
does not balance the gated subtrees against the ungated registers. T9c left
the partitions' clock pins off the tree for the trunk script and let the
builder read insertion delay: the top's registers then arrived at 729.7 ps
at SS (533.3 ps in T9), the balance step added 6 delay cells to the
partitions, and the hold repair again stopped at the maximum buffer count
(10,444 buffers, -123.8 ps left, 6,478 endpoints before it). Neither change
was kept. T9's views differ from the final ones (placement parasitics, no
extracted wires), so its hold figures are not the top's; T8 on P10's views
finished the same repair with 9,023 buffers.

T10: the top on P14's final views
---------------------------------

T10 is the top through placement by ``make tag_checker-place`` and through the
tree stage and global route by the flow's own steps, in a working tree of
commit f04554f on P14's final views (mean register arrival 261.7 ps at SS,
162.2 ps at FF). Placement gave 32,626 cells with no SLVT cell. The balance
step put 5 delay cells ahead of the top's registers (556.0 ps against the
partitions' 563.7 ps at SS). The tree stage's hold repair started from 4,915
endpoints and left -0.3 ps at ``u_port0/m_axis_tready`` (the repair's count
reads 9,715 buffers); setup after it stood at -74.5 ps at
``u_register_file.apb_prdata[6]`` (8 endpoints). So T9's failure came from its
views, not from the top's flow. The repair after global routing started on
359 setup endpoints at -217.1 ps. Its first global route had no overflow
(12.2% of all resources used). The repair after it ran for 59 minutes: setup
stayed at -217.1 ps at ``u_register_file.apb_prdata[6]`` (16 endpoints left,
777 cells resized, 633 buffers added), and hold went from 2,549 endpoints to
-3.0 ps at ``u_port5/m_axis_tready`` with 182 buffers. The incremental global
route after it then ended with congestion (GRT-0116), as the partition's did
in P13, so T10 wrote no global-routed database. The top's flow keeps the
repair after global routing; the partition's answer, a hold-only stage after
the global route (``grt_hold.tcl``), is not yet in the top's flow.

17 T11 and T12: the top to routing; hold at the channel inputs
===============================================================

The runs below were made on a new session's machine, whose build folder
still held P14's partition and T10's top. The top's runs use P14's final
views, kept apart from the partition's build folder, which P16 reused.

The chain 26 constraint
-----------------------

The -217.1 ps of T10 at ``u_register_file.apb_prdata[6]/SI`` is a
constraint error, not a slow path. The SDC timed every ``scan_in`` port
against ``clk``, but chain 26 holds the ``pclk`` registers, so the path from
``scan_in[26]`` was a ``clk`` to ``pclk`` crossing. Its one-period bound
(``set_max_delay 937.5 -ignore_clock_latency``) dropped the clock latency
but not the reference register's 732 ps arrival that the input delay
starts from. Read on T10's tree database with placement parasitics, the
path stood at -212.0 ps. Both modes' SDCs now time ``scan_in[26]`` and
``scan_out[26]`` against ``pclk`` (commit 1b4a0e5). On the same database the
path then meets setup, and hold at its ``SI`` pin is -13.3 ps before repair.

The top's clock pin
-------------------

The floorplan put the clock pin on the first free M7 track at or past the
centre of the north edge, 0.117 um east of it. It now takes the nearest
free track on either side (commit a7ebc08). A floorplan-only run on T10's
netlist put it 0.011 um west of the centre. No routed top has used it yet:
T11 and T12 start from T10's placement.

T11: setup by sizing, hold, incremental global route (stopped)
--------------------------------------------------------------

T11 is the top's tree stage and global route with the settings of commit
1b4a0e5, from T10's placement, on 6 threads. Its tree stage ended with
setup at -44.3 ps at ``u_tag_request_arbiter.u_backup_gate.u_icg/ENA`` (T10:
-74.5 ps at the chain 26 path). The tree stage's hold repair started from
4,931 endpoints and added 9,759 cells (34,077 to 43,836). Followed to their
loads, the hold buffers drive the partitions' ``s_axis_tdata`` pins (1,743
cells) and ``s_axis_tkeep`` pins (240), the response router's registers
(921 at ``D``, 328 at ``SI``), the descriptor distributor (266) and the tag
request arbiter (207), then a long tail.

On the first global route's parasitics, setup stood at -162.3 ps. The
sizing-only repair (``grt_repair.tcl``) resized 2,318 cells (984 larger,
1,334 to another threshold) and left -89.3 ps at the same clock gate
enable. Hold then went from -105.2 ps at 2,674 endpoints to -12.6 ps at
``u_port3/m_axis_tready`` with 1,178 buffers. The incremental global route
after them stopped on 16 gcells over capacity by one track each (GRT-0116),
all round the response router under the clock root (x 420 to 461 um, y 208
to 240 um). The stage ran 66 minutes and wrote no database.

T12 routes the whole top globally again after the two repairs, with the
first route's 30 extra iterations, in place of the incremental route
(commit bea01ae). It starts from T11's tree database, on 6 threads. Its
first global route and setup repair repeated T11's figures. Hold, read
without estimating the resized wires again, started from 2,798 endpoints
at -110.6 ps and ended at -14.2 ps at ``u_port3/m_axis_tready``, the cell
count going from 43,836 to 47,854. The second global route cleared its
overflow in its extra iterations (12.5% of all resources used, no gcell
over). On its parasitics setup stood at -93.3 ps and hold at -39.1 ps, so
rerouting every net undid part of the hold repair. The stage took 68
minutes with the partition's detailed route beside it.

The routing ECO on P14's routed database (stopped)
--------------------------------------------------

The ECO stage's routing branch (``ECO_ROUTING = 1``) was tried on P14's
routed database, with the full repair replaced by threshold swaps for
setup and a hold repair: 57 swaps, 121 hold buffers from the repair and
99 delay cells from the endpoint loop, 457 cells added and 1,087 nets
rerouted. Before routing, hold stood at -35.0 ps (SS) and -36.5 ps (FF),
from -44.3 and -52.4 ps, with setup at +5.1 ps. Its detailed route then
worked on the whole block, as in P10: 705,820 violations at 30% of the
first pass, after 29 minutes and at 20.8 GB. It was stopped, and the
change was not kept. The ECO stage still swaps thresholds only.

Hold at the channel inputs
--------------------------

Most of the endpoints left by that repair are registers behind the
partition's input ports: ``trsp_data_q`` (254), ``desc_addr_q`` (48),
``desc_len_q`` (24), ``desc_id_q`` and ``cfg_data_q`` (16 each). P14's
``trsp_data_q[166]``, read with its SPEF:

.. code-block:: text

   corner  capture clock   mean arrival   slack
   SS      297.3 ps        309.6 ps       setup +57.9 ps
   FF      215.4 ps        156.6 ps       hold  -36.5 ps

The input delays count from the mean register arrival at each corner. At
SS the register is clocked 12.3 ps before the mean, at FF 58.8 ps after it.
Its clock passes four delay buffers that the tree builder added to balance
the ungated registers, then long leaf wires, and scales by 1.38 from FF to
SS; the mean is set by the registers behind clock gates, whose gate delay
scales by 2.46 (36.1 and 14.7 ps), and scales by 1.98. A buffer's delay
scales by 1.56 to 2.0 between the same corners (``BUFx12f_SL`` to
``BUFx2_R``, read from the kit's Liberty), so the 42.5 ps of hold delay that
the register needs at FF (with the 6 ps margin) costs at least 66 ps at SS,
where 52.9 ps are left. Data-path delay cannot close these endpoints; the
clock to them must scale like the mean. The partitions' views carry the same
window to the top, where it shows as the 1,983 hold cells on the partitions'
``s_axis_tdata`` and ``s_axis_tkeep`` pins.
