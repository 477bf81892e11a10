=================================
Tag-Granule Checker Specification
=================================

1 Design
========

The tag-granule checker guards the DMA data streams of a memory-tagging server
SoC. Memory is tagged in 16-byte granules, each with a 4-bit allocation tag,
and every DMA descriptor carries a pointer whose bits 59:56 hold a logical tag.
The checker passes 256-bit AXI4-Stream beats from input to output at one beat
per cycle and compares the logical tag with the allocation tag of every granule
that a beat carries. A mismatch ends the packet at the faulting beat, and the
descriptor's completion reports the granule and the tag found there.

Each of the eight stream ports has its own checker partition
(``stream_checker``, instances ``u_port0`` to ``u_port7``). The top level
(``tag_checker``) shares one fabric tag-read channel among the partitions,
routes descriptors to them, merges their completions and holds the APB3
register file and the fault log. The partition is hardened once and placed
eight times in one row.

Tags are fetched as 64-byte tag lines. A line holds 128 tags and covers 2 KB
of data. Each partition keeps up to 64 lines in a line store addressed by
entry number, and the entry number is the ID of the fetch. A response is
therefore written without any lookup, and a small state per entry gates the
check. This is the buffer of [1, section 4] and [2, sections 3.1.1 and 3.1.2],
in which the tag of a memory request names the buffer entry directly and one
flag per entry records that its data has arrived. Beats wait in a 64-beat
retire buffer while their tag line is fetched, and leave in arrival order.

The main figures of the design are listed below. Figures marked (estimate)
are made before synthesis and will be replaced by synthesis and placement
results.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Technology                 ASAP7, 7.5-track cells, OpenROAD-flow-scripts
Core clock ``clk``         937.5 ps (1.0667 GHz, one eighth of 8533 MT/s)
APB clock ``pclk``         10 ns, asynchronous to ``clk``
Stream ports               8 inputs and 8 outputs, AXI4-Stream, 256 bits
Throughput                 34.1 GB/s per port, 273 GB/s for eight
Resident-beat latency      6 cycles, ports included (limit 9)
Tag-line store             64 entries of 512 bits per partition
Retire buffer              64 beats of 256 bits per partition
Stream contexts            ``NUM_CONTEXTS`` = 8 per partition (legal 4 to 12)
Macros                     4 ``fakeram7_128x64`` and 4 ``fakeregfile_64x64``
                           per partition, 64 in all
Placed cells               24,000 per partition, 13,000 in the top, 205,000
                           in all (estimate)
Outline                    partition 70 x 168 um, top 728 x 208 um (estimate)
=========================  ====================================================

1.1 Levels, clocks and modes
----------------------------

The names below are used by the sign-off limits of both levels and must not
change.

===================  ===========================  ==============================
Item                 Name                         Value
===================  ===========================  ==============================
Top level            ``tag_checker``              one instance
Partition            ``stream_checker``           ``u_port0`` to ``u_port7``
Core clock, reset    ``clk``, ``rst_n``           937.5 ps, reset active low
APB clock, reset     ``pclk``, ``presetn``        10 ns, reset active low
Functional mode      ``func``                     both clocks at their periods
Shift mode           ``shift``                    ``clk`` and ``pclk`` at 5 ns,
                                                  ``scan_en`` = 1
Test ports           ``scan_en``, ``test_mode``,  24 chains in the partition,
                     ``scan_in``, ``scan_out``    27 in the top
===================  ===========================  ==============================

The ports, the descriptor and completion formats, the tag-read channel and the
registers are specified in the interface specification. This document covers
the design behind them.


2 Function
==========

2.1 Data flow
-------------

Descriptors arrive on one common channel and the top routes each by its port
field to a partition, which queues up to eight. The beats of a packet belong to
the port's next descriptor in arrival order. Each beat is written into the
retire buffer as it arrives, while the stride predictor fetches the tag lines
of the queued descriptors, usually before their data. The check compares the
two granules of each beat with the tags of its line, and the output stage
passes, replaces or drops the beat according to the result. A completion is
sent when the descriptor's last output beat has been accepted and every input
beat of its packet has been taken in. The beat and descriptor outcomes are
defined in section 5 of the interface specification.

The units of a partition are listed below, one module per file.

========================  =====================================================
Unit                      Function
========================  =====================================================
``stream_input``          input register and skid, beat to descriptor, beat
                          index, length events, retire buffer write
``descriptor_queue``      eight descriptor slots used as a ring, with fetch,
                          stream and completion pointers
``stride_predictor``      stream contexts, entry allocation, tag requests,
                          predictions, cancellation and discard
``tag_line_store``        four tag banks and the per-entry state, fills,
                          lookups, reads and releases
``granule_check``         walks the retire slots in order, reads tag words
                          ahead, compares and writes the results
``retire_buffer``         four register-file macros (64 beats of 256 bits),
                          with tkeep, tlast, flags and results in flops
``stream_output``         retire decision and output register, null beats and
                          dropped beats
``completion_builder``    one completion per descriptor, credit to the top,
                          slot release
``stream_checker``        boundary registers, configuration registers, wiring
========================  =====================================================

The top contains ``tag_request_arbiter``, ``tag_response_router``,
``descriptor_distributor``, ``completion_merger``, ``register_file`` and
``fault_log``. Every signal between the top and a partition is registered on
both sides. The exceptions are ``scan_en`` and ``test_mode``, which pass
through buffers only, and the stream ports, whose pin registers are inside the
partition at its south edge. Flow control between the levels uses credits, with
8 descriptor credits, 4 request credits and 2 completion credits per partition.
Responses need no credit because a partition accepts every response beat.

2.2 Tag-line store
------------------

Entry e holds a 512-bit line as eight 64-bit words. Word w holds the tags of
granules 16w to 16w+15 of the line, granule j of the word in bits 4j+3:4j.
Word w of entry e lies in bank w mod 4 at row {e[5:0], w[2]}, so one row of all
four banks holds half a line. A response beat for half h writes words 4h to
4h+3 into banks 0 to 3 at row {e, h} in one cycle, and it always takes the banks
in that cycle.

The 64 entries are divided among the stream contexts. Context c owns entries
c x ``RING`` to c x ``RING`` + ``RING`` - 1, where ``RING`` = 64 /
``NUM_CONTEXTS`` (integer division), and uses them as a ring. The table below
gives the ring size for the legal range.

=================  ========  ==============
``NUM_CONTEXTS``   ``RING``  Unused entries
=================  ========  ==============
4                  16        0
8 (default)        8         0
12                 5         4
=================  ========  ==============

2.3 Fetch and prediction
------------------------

The stride predictor walks the descriptor slots in arrival order. A descriptor
that is unchecked, misaligned or of length 0 needs no line, so its first entry
is recorded as none and the predictor moves on. Otherwise the descriptor needs
lines L0 = addr >> 11 to Ln = (addr + len - 1) >> 11. Each line is fetched into
the context's next ring entry, waiting while that entry is not free or no
request credit is left. The slot records its first entry, and the predictor
keeps a count of the lines allocated for each slot.

When every line of a descriptor is allocated, the context is updated. The
stride is L0 minus the previous descriptor's L0, signed and in lines. The
confidence rises when the stride repeats and is reset otherwise. When the
confidence is at least 1, the stride is not zero and the context's next ring
entry is free, one predicted line P = L0 + stride is fetched with its entry
marked as predicted. A context holds at most one pending prediction.

A prediction that turns out wrong must release its entry, or the context's ring
stops and the port hangs. The context's next descriptor therefore settles it.
If the descriptor's L0 equals P, the descriptor claims the predicted entry as
its first entry and the mark is cleared. Otherwise the entry is released and
skipped, and the descriptor's lines are fetched into the following entries.

The check sends one cancel request for every checked descriptor when it has
finished with it, naming the first line index that it no longer needs. The
predictor stops allocating for that slot and releases the slot's entries from
that index on. After a normal end the range is usually empty. After a fault or
a length error it holds the lines that will never be read.

2.4 Check
---------

The check walks the retire-buffer slots in order. The entry of a beat's line is
the slot's first entry, advanced by one within the context's ring at each line
crossing of the descriptor. The check reads tag words at least one word ahead
of the compare, never from a half that is not filled, and uses a bank output
only in the cycle after its read, because the kit's macros change their output
on every enabled cycle and drive X when not enabled. A word covers 16 granules,
that is 8 beats, and is kept in a word register for the later beats. The last
beat checked in a line releases its entry. Each beat gets one result (pass,
fault with granule and allocation tag, or skip). Beats of a faulted descriptor
after the fault are not checked and are dropped at the output.

2.5 Discard command
-------------------

A predicted line may hold tags that software has since changed. For example,
context 0 sees descriptors for 0x0000, 0x0800 and 0x1000, and the predictor
fetches line 0x1800 while its tags are 3 and keeps it. Software then retags
that memory to 7 and submits a descriptor with tag 7. Without a discard, the
resident line gives a false fault, or an old pointer with tag 3 passes.

Writing 1 to bit k of the ``DISCARD`` register sends a discard command to
partition k. The partition releases every entry marked as predicted at once,
those still being fetched included, and forgets its pending predictions. Beats
that still arrive for such an entry are dropped because it is no longer wanted.
The partition pulses ``stat_discard_done`` in the next cycle, and bit k reads 1
until that pulse has reached the register. The software rule that goes with the
command is given in the integration notes, section 7.3.

2.6 Context mapping
-------------------

The descriptor's context field has 4 bits, but only ``NUM_CONTEXTS`` contexts
exist. A value of ``NUM_CONTEXTS`` or more is mapped to context 0. The check
is unchanged, and only the ring and the stride history that the descriptor
uses are those of context 0.


3 Pipelines
===========

3.1 Resident-beat pipeline
--------------------------

A beat whose tag line is already in the store follows the pipeline below,
counted from the input register to the output register. It crosses the
subsystem in 6 cycles, within the limit of 9 cycles, ports included. One beat
per cycle is sustained while lines are resident or fetched ahead.

=====  ========================================================================
Cycle  Stage
=====  ========================================================================
1      input register (the beat is accepted at the port)
2      granule index and entry, retire buffer write
3      granule select and compare, from the bank output after a read or from
       the word register, result register
4      retire decision, retire buffer read address
5      retire buffer read data
6      output register (the beat is presented at the port)
=====  ========================================================================

3.2 Bank sharing and response spacing
-------------------------------------

A fill takes all four banks in its cycle, and a read of the check is then not
granted and is repeated. The check needs one word read per 8 beats. The
response router never sends a partition beats in two consecutive cycles. A
beat for the same port as the previous cycle's waits one cycle, which the router
enforces by holding ``tr_rsp_ready`` low for that cycle. The check therefore
gets at least every other bank cycle, and a burst of fills cannot hold up a
resident beat. Without the spacing, 16 back-to-back fills to one port would
make a resident beat wait 16 cycles.

3.3 Fetch loop
--------------

The retire buffer must cover the whole loop from a descriptor's arrival to the
check of its first beat, not only the fabric latency. The loop is counted below
from a descriptor and its first beat arriving at the pins in cycle 0. L is the
fabric latency in cycles from the acceptance of a request to the first response
beat at the pins. The count follows the planned register stages (estimate).

========  =====================================================================
Cycle     Stage
========  =====================================================================
1         descriptor register at the pins (top)
2         distributor broadcast register
3         partition descriptor register
4         descriptor queue slot written
5         entry allocated, request pulse from the predictor
6         partition request register
7         request FIFO in the top
8         round-robin selection
9         ``tr_req`` output register, request on the pins
L + 10    response register at the pins
L + 11    router broadcast register
L + 12    partition response register
L + 13    bank write, first half filled
L + 14    bank read of the first word
L + 15    compare and result register
L + 16    retire decision, first retire-buffer slot freed
========  =====================================================================

The design's own registers take 16 cycles of the loop. The retire buffer holds
64 beats, so a descriptor that arrives together with its data covers
64 - 16 = 48 cycles, or 45.0 ns, of fabric latency without stalling the input.
A fabric latency of 60 ns is 64 cycles. It is covered when the descriptor
precedes its data by at least 16 cycles (15 ns), as a DMA engine's descriptors do,
or when the line was predicted. Otherwise the input stalls once per cold miss
for about L - 48 cycles, 16 cycles at 60 ns (estimate). The ``predictor`` bench
run measures this stall, and its figure replaces the estimate.

3.4 Throughput
--------------

A port carries 32 bytes per cycle, 32 B x 1.0667 GHz = 34.13 GB/s, and the
eight ports carry 273.07 GB/s. The sign-off goals are at least 34.0 GB/s for
the slowest port and at least 273.0 GB/s in all. The aggregate goal therefore
allows one lost beat in about 4,100 over the eight ports, and the port goal one
in about 256 on the slowest port.

The tag-read channel is lightly loaded at full rate. A line serves 64 beats, so
a port streaming through memory needs one request per 64 cycles and two
response beats. Eight such ports use 12.5% of the request channel and 25% of
the response channel. The response channel carries at most one beat per
cycle, so full rate on all eight ports needs, on average, no more than one new
tag line per 16 beats on each port (for example descriptors of 512 bytes or
more, each starting a new line).


4 Entry protocol
================

Each entry of the tag-line store has the state below. An entry is free when it
is not wanted and no beat is due.

=============  =====  =========================================================
Field          Bits   Meaning
=============  =====  =========================================================
``wanted``     1      a descriptor or a prediction still needs the line
``due``        2      response beats still due (0, 1 or 2)
``filled``     2      one bit per half, set when the half is written
``line``       37     line address (address[47:11])
``predicted``  1      fetched as a prediction and not yet claimed
=============  =====  =========================================================

The events that change the state are listed below. Allocation, claim, release,
discard and a check release may all act in one cycle on different entries.

===================  ===========================  =============================
Event                Condition                    Effect
===================  ===========================  =============================
Fetch                entry free                   wanted = 1, due = 2,
                                                  filled = 00, line and
                                                  predicted set as requested
Claim                next descriptor's L0 = P     predicted = 0
Response beat        due = 0                      beat dropped and counted
                                                  (``stat_dropped``)
Response beat        due > 0, wanted              half 0 when due = 2, half 1
                                                  when due = 1, written and
                                                  marked filled, due - 1
Response beat        due > 0, not wanted          data dropped, due - 1, not
                                                  counted
Release              check finished with the      wanted = 0, predicted = 0
                     line, cancellation, a
                     misprediction
Discard              predicted = 1                wanted = 0, predicted = 0
===================  ===========================  =============================

A word is read only when the entry is wanted, holds the beat's line and has
the word's half filled. Keeping ``wanted`` and ``due`` apart is what makes
cancellation safe. An entry released after one beat of its response still waits
for the second beat, which is then dropped, so the late beat can never land in
a reused entry. An entry released before any beat waits for both. Because an
entry is reused only when free, a fetch ID is never reused while its response
is outstanding. A release and a fill of one entry in the same cycle both take
effect, and the half written is never read.

4.1 Protocol models
-------------------

The fetch protocol and the check's use of the entry state are model-checked in
Murphi before their RTL is trusted. ``make model`` runs both models outside CI.

=============================  ================================================
Model                          Contents
=============================  ================================================
``models/tag_fetch.m``         messages between predictor, store and fabric:
                               allocation, fetch, two-beat responses with
                               interleaving, cancellation in both half states,
                               misprediction release, reuse, core reset with
                               stale responses. A message that a state does not
                               expect is an error.
``models/check_pipeline.m``    the check pipeline cycle by cycle with its
                               tables: fills taking the banks, reads ahead from
                               filled halves only, macro output used only in
                               the cycle after a read
=============================  ================================================

Both models check ownership (a written half belongs to the entry's current
line), data (a compared word is that of the beat's line), order (halves and
beats in order) and freedom from deadlock. The target is that each model
completes in under five minutes with no error at the smallest size at which
requests collide. Every counterexample found becomes a bench case.


5 Errors and faults
===================

The table below lists every error and fault, where it is detected and what the
design does about it inside. The results at the ports are defined in the
interface specification.

==============================  ==========================  ===================
Condition                       Detected by                 Action
==============================  ==========================  ===================
Tag mismatch in a checked       ``granule_check``           later beats
granule                                                     dropped, unused
                                                            lines cancelled,
                                                            TAG_FAULT
Pointer not 32-byte aligned     descriptor intake           no line fetched,
                                                            MISALIGNED
Input tlast before the last     ``stream_input``            unused lines
expected beat                                               cancelled,
                                                            LENGTH_SHORT
No tlast on the last expected   ``stream_input``            extra beats
beat, or length 0                                           replaced or
                                                            dropped,
                                                            LENGTH_LONG
Check disabled or tag masked    descriptor intake           no line fetched,
                                                            length events
                                                            still apply
Context of ``NUM_CONTEXTS`` or  descriptor intake           mapped to
more                                                        context 0
Response beat for an entry      ``tag_line_store``          dropped,
with no beat due                                            ``DROPPED_RSP`` + 1
Response beat during the quiet  ``tag_response_router``     dropped,
window                                                      ``DROPPED_RSP`` + 1
Response beat for a released    ``tag_line_store``          dropped, not
entry                                                       counted
Fault while the log holds 16    ``fault_log``               record lost,
records                                                     overflow bit set
Ninth outstanding descriptor    ``descriptor_distributor``  held at the head
of one port                                                 of the channel
                                                            until a slot frees
APB access to an unmapped       ``register_file``           ``apb_pslverr`` = 1
address or during a core reset
Response later than             not detected                the entry waits,
``RSP_TIMEOUT``                                             and the port stalls
==============================  ==========================  ===================

Note that a response later than ``RSP_TIMEOUT`` (1,024 cycles) breaks the
protection after a core reset as well. The integration must guarantee the limit.


6 Resets
========

6.1 Reset structure
-------------------

``rst_n`` and ``presetn`` are asserted asynchronously at the pins. Each domain
has its own ``reset_sync``, which holds two flops with asynchronous assertion
followed by two plain flops. Both assertion and release therefore reach the
logic on a clock edge, and both are timed as synchronous paths. Without the
plain flops, an asynchronous assertion would reach the synchronous-reset flops
at an arbitrary time, and for example ``cpl_data`` could be partly reset while
``cpl_valid`` is still 1. In ``test_mode`` the synchronizer stages are bypassed
so that the tester controls reset.

Below the synchronizer every register has a synchronous active-low reset,
because the ASAP7 scan flops have no asynchronous reset. The clock must run
while reset is asserted. The top registers the synchronized core reset to each
partition, which registers it once more inside. A reset must be held for at
least 16 cycles of its clock so that it passes these stages. Large data
registers whose contents do not matter after reset are not reset. Control state
always is.

The port states while each domain is in reset are given in section 10 of the
interface specification. In short, no port accepts a transfer while the logic
behind it is in reset, and no valid is driven.

6.2 Core reset alone
--------------------

A core reset ends all traffic. Every queue, entry, retire buffer, credit count
and pending completion is cleared, and descriptors that were accepted before
the reset get no completion. ``CHECK_EN``, ``TAG_MASK_k``, ``DISCARD``,
``DROPPED_RSP`` and the fault log return to their reset values, and
``apb_irq`` falls once the empty log has been synchronized to ``pclk``. APB
accesses during the reset complete at once with ``apb_pslverr`` = 1. The APB
domain itself keeps running.

The fabric may still return responses to fetches sent before the reset.
After the release, the top therefore sends no tag request for ``RSP_TIMEOUT``
= 1,024 cycles, and it accepts, drops and counts every response beat in that
time. ``STATUS`` bit 0 reads 1 while this quiet window runs. Descriptors and
beats are accepted during the window. Unchecked and misaligned descriptors
complete normally, and beats that need a tag line wait in the retire buffer
until their line is fetched after the window, so the input of such a port
stalls when the buffer is full.

6.3 APB reset alone
-------------------

An APB reset clears only the ``pclk`` domain: the APB slave, its side of the
four-phase handshake and the ``apb_irq`` synchronizer. All registers live in
the ``clk`` domain and keep their values, and traffic continues unchanged. A
write that is crossing to the ``clk`` domain when ``presetn`` falls either
takes effect once or not at all, and either outcome is allowed. The handshake
restarts cleanly from a reset of either side, and a request is never applied
twice. After the release, ``apb_irq`` rises again within a few ``pclk`` cycles
if the fault log holds records.

6.4 First access after a reset
------------------------------

The table below gives what an access sees in the first cycle after each reset
is released at its pin. The delay from release to the first ready is a few
cycles (the four synchronizer stages and, in a partition, its two reset
registers). It is not part of the interface, and a producer must hold its
transfer until it is accepted.

===========  =======================  =========================================
Reset        Access                   Outcome
===========  =======================  =========================================
``rst_n``    descriptor on            held while ``desc_ready`` is low, then
             ``desc_*``               accepted once and handled normally
``rst_n``    beat on                  held while ``s{k}_axis_tready`` is low,
             ``s{k}_axis_*``          then accepted once. It belongs to the
                                      port's first descriptor after the reset.
``rst_n``    response beat on         held while ``tr_rsp_ready`` is low, then
             ``tr_rsp_*``             accepted, dropped and counted
``rst_n``    APB access in the        completes with ``apb_pslverr`` = 1 while
             first ``pclk`` cycle     the ``pclk`` side has not yet seen the
                                      release, else normally with reset values.
                                      Either outcome is allowed.
``presetn``  APB access in the        waits (``apb_pready`` low) until the
             first ``pclk`` cycle     slave leaves reset, then completes
                                      normally and reads the values from
                                      before the reset
``presetn``  any stream, descriptor   unaffected
             or tag-read transfer
===========  =======================  =========================================


7 Clocking
==========

The core clock enters at the north centre of the top, beside the tag-read pins,
and runs along the band to each partition's clock pin at the centre of its
north edge. The top's own registers are balanced to the partitions' internal
arrival, and the macros' clock pins hang on the register tree rather than on a
tree of their own to limit hold repair at their inputs. Clock nets above the
leaf drivers run on M5 and M6 in the partition and on M6 and M7 in the top, at
double spacing. On a layer with reserved tracks a clock wire takes the middle
free track between two reserved tracks, which gives it that spacing.

Insertion delay is budgeted at the slow corner as below. Skew over every
register of both levels must stay within 100 ps at every corner.

===========================================  ========
Item                                         Delay
===========================================  ========
Top, ``clk`` pin to the partition pins       190 ps
Partition, clock pin to its registers        320 ps
Sum at the slow corner                       510 ps
Sum with the 5% late derate                  536 ps
Limit                                        595 ps
Margin                                       59 ps
===========================================  ========

``pclk`` enters on the west edge and clocks only the APB slave and its side of
the crossings. Signals cross between the domains through ``sync_bit``
(two flops) or through the four-phase handshake of the register file.
Register banks with a common enable are gated through ``clock_gate``, an ICG
cell whose test enable is ``scan_en`` or ``test_mode``.


8 Timing budgets
================

Setup is closed at the SS corner (0.63 V, 100 C) with 5% OCV, and hold at the
SS and FF corners, in both modes. Setup uncertainty is 28 ps on ``clk`` and
300 ps on ``pclk``, and hold uncertainty is 8 ps on both. The Liberty views of
the fakeram and fakeregfile macros are typical only, so their timing takes a
10% derate and every figure that depends on it is an estimate.

Port budgets are external delays counted from the mean clock arrival at the
port registers. The table below gives what is left inside the boundary for the
pin-to-register path, after the 28 ps setup uncertainty of a 937.5 ps cycle.

==============================  ========  ===========
Top ports                       Budget    Left inside
==============================  ========  ===========
``tr_*`` (tag-read channel)     610 ps    299.5 ps
``s*_axis_*``, ``m*_axis_*``    420 ps    489.5 ps
``desc_*``, ``cpl_*``           375 ps    534.5 ps
other ports                     375 ps    534.5 ps
``apb_*`` (``pclk``)            5 ns      4.7 ns
all ports in shift mode         2 ns      2.97 ns
==============================  ========  ===========

No logic sits between a tag-read pin and its register, which the 300 ps left
inside requires. The one exception is the incoming ready (``tr_req_ready``,
``m{k}_axis_tready``, ``cpl_ready``), which drives the hold enable of its
output register straight from the pin through a buffer tree. A registered ready
would load a new transfer over one that is still waiting, so this path keeps the
full port budget with no timing exception.

The partition budgets are set so that each path across a level boundary fits
one cycle. The table below lists the external delays of the partition's own
ports and what is left inside on the same terms.

=====================================  ========  ===========
Partition ports                        Budget    Left inside
=====================================  ========  ===========
stream inputs, ``m_axis_tready``       445 ps    464.5 ps
stream outputs, ``s_axis_tready``      460 ps    449.5 ps
channels to and from the top (north)   737.5 ps  172 ps
``scan_en``, ``test_mode``             600 ps    309.5 ps
=====================================  ========  ===========

The stream budgets are the top's 420 ps plus its port buffer (25 ps in, 38 ps
out) and 4 um of wire. A channel path runs from a register on one side over the
band wire to a register on the other. The partition keeps 200 ps of it for its
port buffer, setup or clock-to-output, the uncertainty and the wire to a
register near the edge. The top gets the other 737.5 ps, because its band wires run up to
700 um from the west end or the north centre to the far partition.

SLVT cells may make up at most 25% of the cells at each level. LVT cells are
not restricted.


9 Floorplan
===========

9.1 Partition
-------------

The partition's area is estimated below at the starting utilization of 53%,
with utilization counted over cells and macros.

================================================  ==================
Item                                              Area
================================================  ==================
6,500 scan flops at 0.36 um2                      2,340 um2
17,500 other cells at 0.085 um2                   1,490 um2
Cells, rounded up                                 3,900 um2
4 ``fakeram7_128x64`` (16.72 x 21.60 um)          1,445 um2
4 ``fakeregfile_64x64`` (8.36 x 28.00 um)         936 um2
Cells and macros                                  6,280 um2
Core at 53%                                       11,850 um2
Outline 70 x 168 um (1:2.4)                       11,760 um2 (53.4%)
================================================  ==================

All figures in this table are estimates. The padding of one site on each side of
cells with five or more signal pins adds about 190 um2 if every scan flop is
padded, which the first placement must confirm.

The wide stream data stays in the south half and the wide tag data in the north
half. The four retire-buffer macros stand at the west and east core edges of
the south half, two on each side, with their pins facing inward. The stream
registers and the retire control sit in the 53 um between them. The four tag
banks stand at the west and east edges of the north half, two on each side,
pins inward, with the fill, check, predictor and descriptor logic in the 37 um
between them. Only beat addresses and check results cross between the halves.

The pin counts of the partition are given below. Both edges use vertical M5
tracks at a 0.048 um pitch, 1,458 tracks over the 70 um width.

=====  ==================================================  =====  =========
Edge   Pins                                                Count  M5 tracks
=====  ==================================================  =====  =========
south  stream input and output                             582    40%
north  descriptor, completion, requests, responses,        535    37%
       configuration, status, clock, reset, test
=====  ==================================================  =====  =========

9.2 Top
-------

The top is a 3.5:1 rectangle with the eight partitions in one row. Its height
is the 4 um gap under the row, the 168 um partitions and a 36 um band along the
north edge, 208 um in all, so its width is 3.5 x 208 = 728 um. The row takes
8 x 70 um of partitions and nine 10 um channels, 650 um, which leaves an end
region of 39 um at each end. The channels stay within the 12 um limit. These
figures are estimates that follow the partition's outline.

The tag-request arbiter and the response router sit in the band at the north
centre, beside the tag-read pins. The descriptor distributor, the end of the
completion chain, the register file and the fault log sit at the west end,
beside the descriptor, completion and APB pins. The stream pins are on the
south edge under their partition, in port order from the west, on M5 and M7.

The band carries the response bus and the descriptor bus along the full width,
the completion chain, the configuration write bus, the scan chains and each
partition's request wires to the centre. Its busiest cut lies between ports 0
and 1, where the wires below cross.

===============================================================  =====
Group                                                            Wires
===============================================================  =====
response bus (data, entry, valid of port 0)                      263
descriptor bus (fields, valids of ports 1 to 7) and credits      110
completion chain link and its credit                             50
configuration write bus                                          22
requests of port 0 and their credit                              45
status pulses of ports 1 to 7                                    14
scan chains, onward and returning                                48
reset, test controls, router status                              5
Total                                                            557
===============================================================  =====

A 36 um band has 750 horizontal M4 tracks and 562 M6 tracks, 1,312 in all. The
count of about 560 wires takes 42% of these tracks and stays within the 570
wires (43%) allowed for in the floorplan (estimate). Wired straight to the west end, the
completions alone would have raised the cut to about 941 wires (72%).

9.3 Layers and reserved tracks
------------------------------

The layer use of each level is given below. M8 and M9 carry power only.

=========  ===========  ============  ======================================
Level      Signals      Clock trunks  Reserved tracks
=========  ===========  ============  ======================================
partition  M1 to M6     M5, M6        every fourth M6 track (0.256 um pitch)
top        M1 to M7     M6, M7        every fourth M7 track (0.256 um pitch)
=========  ===========  ============  ======================================

Reserved tracks are left free for the chip's routing, with no wire or pin on
them, and the partition's abstract shows its reserved tracks as obstructions.
On M6 and M7 a wire wider than 0.032 um needs 0.072 um of space. Two reserved
tracks are 0.224 um apart at their edges, so a wire between them may be at
most 0.224 - 2 x 0.072 = 0.080 um wide. The next width that the rules allow is
0.16 um, so only minimum-width wires fit. The partition's M6 supply pins and
the top's M7 straps are therefore built from minimum-width wires on free
tracks. These rules are scripted from the installed kit's LEF at build time and
checked by the rule report on both routed databases.


10 Power
========

The partition's grid has rails on M1 and M2 and straps on M5. The M5 straps
over each macro join its M4 supply pins, and the partition's supply pins are on
M6. The top adds straps on M7, M8 and M9 and is fed at bump pads of 16 um on a
40 um grid per supply, each given to sign-off as points over its pad. The bump
map is stated in the integration notes, section 5. Each partition supply
crosses from M7 to M6 through single vias, so each supply needs several hundred
such crossings.

Sign-off takes 1.5 mW for each ``fakeram7_128x64`` and 2.0 mW for each
``fakeregfile_64x64``. The partition's macros thus draw 14 mW in 0.0118 mm2,
about 1.2 W/mm2, and the partition about 22 mW in all (estimate). The drops of
the two levels add, so the 2% static drop limit is split as below. The top's
drop dominates and gets the larger share.

=========  ======  ================
Level      Limit   At 0.7 V nominal
=========  ======  ================
partition  0.3%    2.1 mV
top        1.7%    11.9 mV
total      2.0%    14.0 mV
=========  ======  ================


11 Size
=======

The size is counted as placed cells, with scan, clock tree and repair buffers
included. The estimate below assumes 6,500 scan flops and 17,500 other cells
per partition.

===============  ================
Level            Placed cells
===============  ================
partition        24,000 (estimate)
top              13,000 (estimate)
total (8 + top)  205,000 (estimate)
===============  ================

Hold repair at the macro inputs (about 3,000 cells) and at the scan flops
(about 1,800) is not visible at synthesis and could bring a partition near
28,800 placed cells and the whole near 243,000. ``NUM_CONTEXTS`` is therefore
set within 4 to 12 from the synthesized count plus the expected repair cells,
so that the partition's placed count comes nearest 24,000, and is corrected at
the first placed run. Throughput does not depend on it.


12 Scan
=======

Every flop is on a scan chain except the reset synchronizers' stages, which
``test_mode`` bypasses. Chains do not mix clock domains, hold about 2,000 flops
each and never end on a synchronizer's first stage. The partition has 24 chains
of about 270 flops. The top concatenates them along the row through
``u_port0`` to ``u_port7`` into 24 chains of about 2,170 flops, on
``scan_in[23:0]``. Its own ``clk`` flops form two chains (``scan_in[25:24]``)
and its ``pclk`` flops one (``scan_in[26]``). All chain lengths are estimates. A
load of the longest chain takes about 11 us at 200 MHz. ``scan_en`` and
``test_mode`` reach the partitions through buffers only, because a boundary
register on them would itself be a scan flop and would load chain data during
shift.


13 Verification
===============

A reference model (``model/tag_checker_model.sv``) and the self-checking
testbench (``tb/tag_checker_tb.sv``) are written from this specification. The
bench runs one test per ``+test=NAME`` and ends a passing run with
``BENCH PASS``. Its runs are listed below.

==============  ===============================================================
Run             Covers
==============  ===============================================================
``workload``    all eight ports at full rate, 60 ns fabric latency,
                descriptors ahead of their data, port-by-port posting. Prints
                ``FIGURE aggregate_gbps``, ``FIGURE port_gbps`` and
                ``FIGURE resident_latency_cycles``, and gives the activity for
                power.
``faults``      tag faults at every position, with fetches in flight and
                interleaved responses
``errors``      length errors, misaligned pointers, unchecked descriptors,
                contexts 0 to 15
``stalls``      random ready stalls, single cycles included, on
                ``tr_req_ready``, every ``m{k}_axis_tready`` and ``cpl_ready``
``bursts``      descriptor bursts to one port, long request stalls, one port's
                output held low while the others run
``fills``       fills to other entries during the beats of one word, late fills
                of a new context, back-to-back responses to one port
``core_reset``  core reset in mid-traffic with reads in flight and returned
                after the reset, traffic in the first cycle after it
``apb_reset``   APB reset alone in mid-traffic and mid-access, access in the
                first cycle after it
``predictor``   strides, mispredictions, reuse, discard, cold-miss stall
``registers``   every register, reset values, access errors, fault log
``random``      random traffic, errors and stalls over all ports
==============  ===============================================================

Sign-off runs at both levels (timing, clocks, ir, routing, drc, lvs and the
other checks of the ``signoff`` command). The project's own scripts cover the
rest: a scan shift simulation through every chain, a four-state reset
simulation in which no control output is unknown after reset, flat timing
across both levels, skew and insertion over both levels, the SLVT share, the
sum of the two levels' IR drops, the rule report and the placed-design check.
``make model`` runs the two Murphi models.

The goals held by sign-off are at least 34.0 GB/s per port and 273.0 GB/s in
all from the workload, and a resident latency of at most 9 cycles.


14 References
=============

[1] N. Shimizu, "Scalable Latency Tolerant Architecture", section 4
("Scalable Latency Tolerant Architecture: SCALT").

[2] H. Haramiishi, K. Miyasaka, N. Shimizu, "A study of the computer system
that is intended to have latency tolerance", section 3.1.1 (affinity with the
load/store architecture) and section 3.1.2 (the buffer as a software context).
