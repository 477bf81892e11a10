=======================================
Tag-Granule Checker Integration Notes
=======================================

1 Block
=======

The tag-granule checker is delivered as one hardened block, ``tag_checker``,
which contains eight copies of the hardened partition ``stream_checker`` in one
row. It checks the eight DMA stream ports of the SoC against the memory tags,
which it reads over one fabric tag-read channel. The ports, formats and
registers are specified in the interface specification, and the design and its
budgets in the specification.

Both levels are delivered routed, with their scan chains stitched by the flow.
The physical figures of the block are listed below, with the outlines that the
flow derives at ``NUM_CONTEXTS`` = 4 (specification, section 9).

=======================  ========================================================
Item                     Value
=======================  ========================================================
Top outline              850.554 x 243.000 um
Partition outline        84.510 x 202.770 um, eight in one row
Signal layers            M1 to M7 in the top, M1 to M6 in the partition
Supply straps            M5 in the partition, M5 to M9 in the top
Supply pins              M6 in the partition, M9 in the top
Supplies                 ``VDD``, ``VSS``
Clocks                   ``clk`` 937.5 ps, ``pclk`` 10 ns, asynchronous
Timing corners           SS (0.63 V, 100 C) for setup, SS and FF for hold,
                         5% OCV
=======================  ========================================================


2 Hand-off views
================

The Makefile builds every view from a clean checkout and the installed tools.
The views of both levels and the make targets that build them are listed
below.

============  =========  ================================  =========================
View          Levels     Contents                          Make target
============  =========  ================================  =========================
GDS           both       routed layout, the top's with     ``stream_checker-final``,
                         the eight partitions merged       ``tag_checker-route``
Netlist       both       final netlist with stitched       as the GDS
                         scan chains, Verilog
SPEF          both       parasitics extracted from the     as the GDS
                         routed layout
LEF abstract  partition  outline, pins and obstructions,   ``stream_checker-views``
                         with each reserved M6 track
                         drawn as an obstruction of its
                         own
Liberty       partition  one file per corner, slow (SS),   ``stream_checker-views``
                         typical (TT) and fast (FF)
SDC           both       functional and shift mode         in the repository
Pin order     both       side, layer and order of every    in the repository
                         pin
============  =========  ================================  =========================

The flow builds no LEF abstract or Liberty view of the top. The partition's
views are written to ``build/stream_checker/views/`` (``stream_checker.lef``,
``stream_checker_slow.lib``, ``stream_checker_typical.lib`` and
``stream_checker_fast.lib``) from the routed database and its extracted
parasitics. The abstract obstructs every layer that the partition uses in
full. The layout, final netlist and parasitics of each level are
``build/LEVEL/results/asap7/LEVEL/base/6_final.gds``, ``6_final.v`` and
``6_final.spef``, and ``make handoff`` collects the partition's views in
``build/handoff/stream_checker/``. The constraints are ``constraints/LEVEL.sdc``
and ``constraints/LEVEL_shift.sdc``, and the pin orders
``flow/LEVEL/pin_order.txt``.

Each Liberty view is written in a session with one corner only, and from an SDC
without a driving cell on the clock port. With several corners loaded, every
view would get the slow clock-to-output, and a driving cell on the clock port
would add about 25 ps to every arc. The memory macros inside have typical
timing views only, so every arc that passes through a macro is an estimate.


3 Pins
======

Pins are placed by side as below. The exact order and position of each pin is
given by the pin-order view.

==========  ==================================================================
Edge        Top (``tag_checker``)
==========  ==================================================================
south       ``s{k}_axis_*`` and ``m{k}_axis_*`` under partition k, in port
            order from port 0 at the west, on M5 and M7
north       ``tr_req_*``, ``tr_rsp_*`` and ``clk`` at the centre
west        ``desc_*``, ``cpl_*``, ``apb_*``, ``pclk``, ``presetn``,
            ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==========  ==================================================================

The partition has its 582 stream pins on the south edge and its 535 other pins
on the north edge, on M5 and M3, with its clock pin at the centre of the north
edge. The top connects the
stream pins to its own south pins over the 4 um gap below the row.


4 Reserved routing tracks
=========================

Tracks are reserved for the chip's own routing as below. No wire or pin of the
block lies on a reserved track.

================================  ==============  ===============================
Area                              Layer           Reserved tracks
================================  ==============  ===============================
over each partition               M6 and M7       every fourth track, 0.256 um
                                                  pitch on each layer
over the rest of the top          M7              every fourth track, 0.256 um
                                                  pitch
================================  ==============  ===============================

The reserved tracks are tracks 0, 4, 8 and so on of each level's track grid on
the layer, counted from the first track of the grid. Between two reserved
tracks only minimum-width (0.032 um) wires fit, because a wider wire on M6 or
M7 needs 0.072 um of space. A chip wire on a reserved track must therefore be
of minimum width. The reserved M6 tracks are those drawn as obstructions in the
partition abstract. The reserved M7 tracks are every fourth track of the top's
M7 track grid, and the top leaves them open.

The supplies use the free tracks as below. No supply wire or pin lies on a
reserved track, which the rule report checks at both levels.

=========  =====  ========================================================
Level      Layer  Supply wires
=========  =====  ========================================================
partition  M5     straps of 0.12 um at a 2.7 um pitch, and at a 0.675 um
                  pitch over the macros
partition  M6     supply pins of 0.032 um, VDD on track 20m + 1 and VSS on
                  track 20m + 3, one pair every 1.28 um, joined to each M5
                  strap by two VIA56 cuts where the via's M5 box lies
                  inside the strap
top        M5     straps of 0.12 um at a 5.4 um pitch, outside the partitions
top        M6     straps of 0.16 um at a 5.4 um pitch, outside the partitions
top        M7     single straps of 0.032 um, VDD on track 16n + 2 and VSS
                  on track 16n + 10, 1.024 um pitch
top        M8     straps of 1.5 um at a 5 um pitch
top        M9     straps of 1.6 um at a 20 um pitch, the top's supply pins
=========  =====  ========================================================

Each partition supply pin is joined to every M7 strap of its net that crosses
it by a single VIA67 cut.


5 Bump map
==========

The top is fed through bump pads of 16 x 16 um on M9, each supply on its own
40 um grid. The two grids are offset by 20 um in both directions, so the pads of
the two supplies form a checkerboard, and every pad lies over an M9 strap of
its own supply. Pad centres are given below, in um from the lower-left corner
of the 850.554 x 243.000 um outline.

======  ========================  =======================  =====
Supply  x centres                 y centres                Pads
======  ========================  =======================  =====
VDD     19.432 + 40i, i = 0..20   11.500 + 40j, j = 0..5   126
VSS     39.432 + 40i, i = 0..20   31.500 + 40j, j = 0..5   126
======  ========================  =======================  =====

The binding map is ``signoff/tag_checker.bumps.toml``, which ``make bumps``
writes from the top's database with ``flow/tag_checker/bumps.py``. For the
static drop, sign-off feeds each pad at ten points along the M9 strap under it,
not at a single point. The drop limit is 2% of the supply for the two levels
together, split into 0.3% in the partition and 1.7% in the top. The chip's
bumps must land on these pads, because the top's share assumes feeds at this
spacing.


6 Clock and reset entry
=======================

``clk`` enters at the centre of the north edge, beside the tag-read pins. The
top's tree runs along the band to each partition's clock pin, and the
partition's tree takes it to the registers. The latency from the ``clk`` pin to
the registers is budgeted at 510 ps at the slow corner, 536 ps with the late
derate, against a limit of 595 ps. The partition's own tree measured 377.8 ps
at SS on placement parasitics and 460.7 ps on global-route parasitics, so the
top keeps less than its 190 ps budget (specification section 7).
Skew over all registers of both levels stays within 100 ps. The port budgets
are counted from the mean clock arrival at the port registers, so the chip must
time its side of each port against that arrival and not against the ``clk``
pin. ``pclk`` enters on the west edge.

``rst_n`` and ``presetn`` are independent. Each is asserted asynchronously and
released inside through its own reset synchronizer. The clock must run while
its reset is asserted, and each reset must be held for at least 16 cycles of
its clock. The core holds its synchronized reset for at least 32 cycles, and
``desc_ready`` rises 38 cycles and ``tr_rsp_ready`` 41 cycles after ``rst_n``
rises. APB accesses end with ``apb_pslverr`` = 1 until at most 40 ``clk``
cycles and 3 ``pclk`` cycles after ``rst_n`` rises. A core reset alone ends all
traffic. Descriptors accepted before it get no completion, and each producer
must start again at a packet boundary with new descriptors. After the release,
tag-line fetches wait 1,024 cycles, so checked traffic can stall for that long.
An APB reset alone leaves traffic and the registers unchanged.


7 Rules for the chip
====================

7.1 Descriptor producer
-----------------------

The producer must keep at most eight descriptors outstanding per port, a
descriptor being outstanding from its acceptance at ``desc_*`` until its
completion is accepted at ``cpl_*``. Under this rule ``desc_ready`` is low only
in reset and for a cycle or two while a descriptor is registered. If the rule is
broken, a port's ninth descriptor waits at the head of the common channel and
blocks the other ports until that port frees a slot. Nothing is lost, but the
throughput of all ports falls. The design's own registers take 37 cycles of the
fetch loop, so the 64-beat retire buffer covers a fabric latency of 60 ns only
when descriptors precede their data by at least 37 cycles (34.7 ns) or the
line was predicted. Every descriptor fetches its own lines, so at 60 ns of
fabric latency a port runs at full rate only with descriptors of at least 16
beats.

7.2 Tag-read fabric
-------------------

The fabric must answer each request with two response beats carrying the
request's ID, the lower 1 KB of tags first. Beats of different IDs may
interleave. The last beat of every response must be offered within 1,024
cycles (``RSP_TIMEOUT``) of the request's acceptance, and a beat must be held
until it is accepted. Cycles in which ``tr_rsp_ready`` is low are not counted
in ``RSP_TIMEOUT``. ``tr_rsp_ready`` falls for single cycles at any time and
stays low during a core reset. Up to 512 IDs can be outstanding, and the fabric
may hold ``tr_req_ready`` low to limit them. A response later than 1,024 cycles
stalls the port, and after a core reset it could fill a reused entry with the
wrong tags, so the limit must be guaranteed by the fabric and not merely met on
average.

7.3 Retagging memory (``DISCARD``)
----------------------------------

The stride predictor fetches tag lines ahead of the descriptors that will need
them. After software changes the tags of memory that a port may stream, a
predicted line can still hold the old tags. Software must therefore follow the
sequence below for every port k whose streams may cover the retagged memory.

1. Complete the tag stores, so that later tag reads of the fabric return the
   new tags.
2. Wait until ``DISCARD`` bit k reads 0.
3. Write 1 to ``DISCARD`` bit k.
4. Wait until ``DISCARD`` bit k reads 0.
5. Submit the descriptors that depend on the new tags.

A write to a bit that still reads 1 queues exactly one more discard, which is
sent after the current one is done, so step 2 only keeps the sequence simple to
follow. Note that descriptors submitted before step 3 may be checked against
either the old or the new tags.

7.4 Configuration and faults
----------------------------

A descriptor submitted after an APB write to ``CHECK_EN`` or ``TAG_MASK_k`` has
completed is checked with the new value. ``apb_irq`` is high while the fault
log holds a record. Software reads ``FAULT_DATA0`` and ``FAULT_DATA1`` and then
writes ``FAULT_POP`` for each record, until ``FAULT_COUNT`` reads 0. The log
holds 16 records, and bit 8 of ``FAULT_COUNT`` shows that a fault was lost.


8 Test
======

The block has 27 scan chains (``scan_in[26:0]``, ``scan_out[26:0]``). Chains 0
to 23 run through the eight partitions in row order, about 3,490 flops each.
Chains 24 and 25 hold the top's ``clk`` flops and chain 26 its ``pclk`` flops,
so the longest chain holds up to about 4,700 flops. The flow stitches the
chains after the clock tree, and chains 0 to 23 return to their west pins
through six of the top's ``clk`` registers each. In shift mode ``scan_en`` is 1
and both clocks run at 5 ns, and every port is timed to 2 ns of that period.
``test_mode`` bypasses the reset synchronizers, so that the tester drives
``rst_n`` and ``presetn`` directly, and turns on every clock gate. In
functional use ``scan_en`` and ``test_mode`` must be held at 0.
