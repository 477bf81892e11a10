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

The main figures of the design are listed below. Measured figures name the run
that produced them. The bench figures come from the bench at the landed
commit, and the physical figures from the runs named, all at
``NUM_CONTEXTS`` = 4. Figures marked (estimate) come from the plan.

=========================  ====================================================
Item                       Value
=========================  ====================================================
Technology                 ASAP7, 7.5-track cells, OpenROAD-flow-scripts
Core clock ``clk``         937.5 ps (1.0667 GHz, one eighth of 8533 MT/s)
APB clock ``pclk``         10 ns, asynchronous to ``clk``
Stream ports               8 inputs and 8 outputs, AXI4-Stream, 256 bits
Throughput                 273.07 GB/s for eight ports, 34.13 GB/s on the
                           slowest (bench, ``workload``)
Resident-beat latency      5 cycles from acceptance at ``s{k}_axis`` to
                           acceptance at ``m{k}_axis`` with the descriptor
                           8 + k cycles ahead (bench, limit 9)
Cold-miss first beat       101 cycles at 64 cycles (60 ns) of fabric latency
                           (bench)
Tag-line store             64 entries of 512 bits per partition
Retire buffer              64 beats of 256 bits per partition
Stream contexts            ``NUM_CONTEXTS`` = 4 per partition (legal 4 to 8)
Macros                     4 ``fakeram7_128x64`` and 4 ``fakeregfile_64x64``
                           per partition, 64 in all
Placed cells, partition    42,045 (run P28), 24,000 (estimate)
Placed cells, top          32,901 (run T23, on P28's views), 13,000
                           (estimate)
Placed cells, total        369,261 (8 partitions of run P28 and the top of
                           run T23), 205,000 (estimate)
Outline, partition         87.102 x 208.980 um (run P28, RTL of commit
                           150970b)
Outline, top               872.262 x 249.210 um (run T23, on P28's views)
=========================  ====================================================

Placed-cell counts exclude tap cells and macros. The partition is about 42,000
placed cells at ``NUM_CONTEXTS`` = 4, well above the 24,000 of the
requirement. Section 11 gives the breakdown.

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

The RTL is frozen at commit 3cde18d. A change after freeze needs a reason from
a report, a review or a failing test, named in its commit. The changes since
the first freeze at commit f105e34 are listed with their reasons in
``runs/rtl_changes.rst``.


2 Function
==========

2.1 Data flow
-------------

Descriptors arrive on one common channel and the top routes each by its port
field to a partition, which queues up to eight. The beats of a packet belong to
the port's next descriptor in arrival order. Each beat is written into the
retire buffer as it leaves the input register or skid, whether or not its
descriptor has reached the partition, and the input stalls only when all 64
slots are in use. The beats are then classified in arrival order, one a cycle,
while their descriptor is at the head of the queue. The stride predictor
fetches the tag lines of the queued descriptors, usually before their data. The
check compares the two granules of each beat with the tags of its line, and the
output stage passes, replaces or drops the beat according to the result. A
completion is sent when the descriptor's last output beat has been accepted and
every input beat of its packet has been taken in. The beat and descriptor
outcomes are defined in section 5 of the interface specification.

The units of a partition are listed below, one module per file.

========================  =====================================================
Unit                      Function
========================  =====================================================
``stream_input``          input register and skid, retire buffer write,
                          beat to descriptor, beat index, length events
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

The buses along the row are staged. The descriptor bus and the configuration
write bus have one register stage above each partition, moving east from the
west end. Each partition's request lane is registered above the partition and
once per partition position on its way to the arbiter, which sits between
ports 3 and 4. Response beats for ports 0 to 3 enter the row at stage 3 and
move west, and those for ports 4 to 7 enter at stage 4 and move east, one
partition width per cycle. Completions move west along a registered chain with
one merge stage per partition. Stage k serves its own partition once per 7 - k
grants of the chain, so that every port gets an equal share when all are busy.
Tag requests also get a second boundary register inside the partition.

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
4 (default)        16        0
8                  8         0
=================  ========  ==============

2.3 Fetch and prediction
------------------------

The stride predictor walks the descriptor slots in arrival order. A descriptor
that is unchecked, misaligned or of length 0 needs no line, so its first entry
is recorded as none and the predictor moves on. It neither settles a pending
prediction nor updates the stride history. Otherwise the descriptor needs
lines L0 = addr >> 11 to Ln = (addr + len - 1) >> 11. Each line is fetched into
the context's next ring entry, waiting while that entry is not free or no
request credit is left. The slot records its first entry, and the predictor
keeps a count of the lines allocated for each slot. Every descriptor fetches its
own lines, so at 60 ns of fabric latency a port runs at full rate only with
descriptors of at least 16 beats.

When every line of a descriptor is allocated, the context is updated. The
stride is L0 minus the previous descriptor's L0, signed and in lines, and is
held as a 16-bit signed number. A larger difference never predicts, and a
context's first descriptor has no stride. Line numbers wrap modulo
2\ :sup:`37`, for the stride and for the predicted line. The confidence is 1
when the latest stride repeats the one before it and 0 otherwise. When the
confidence is 1, the stride is not zero and the context's next ring entry is
free at that moment, one predicted line P = L0 + stride is fetched with its
entry marked as predicted. A context holds at most one pending prediction.

A prediction that turns out wrong must release its entry, or the context's ring
stops and the port hangs. The context's next descriptor therefore settles it.
If the descriptor's L0 equals P, the descriptor claims the predicted entry as
its first entry and the mark is cleared. Otherwise the entry is released before
the descriptor's first line is fetched, and the descriptor's lines are fetched
into the following entries.

The check sends one cancel request for every checked descriptor when it has
finished with it, naming the first line index that it no longer needs. The
predictor stops allocating for that slot and releases the slot's entries from
that index on, one per cycle. After a normal end the range is usually empty.
After a fault or a length error it holds the lines that will never be read. A
cancelled descriptor makes no context update and no prediction. A descriptor
cancelled before it settles the prediction leaves it pending.

2.4 Check
---------

The check walks the retire-buffer slots in order. The entry of a beat's line is
the slot's first entry, advanced by one within the context's ring at each line
crossing of the descriptor. A word covers 16 granules, that is 8 beats. The
check never reads a word from a half that is not filled, and uses a bank output
only in the cycle after its read, because the kit's macros change their output
on every enabled cycle and drive X when not enabled. Each beat gets one result
(pass, fault with granule and allocation tag, or skip). Beats of a faulted
descriptor after the fault are not checked and are dropped at the output.

Two readers share the lookup port and the banks. The prefetch reads the first
two words of each descriptor, from the one under check up to three ahead of
it, into a word store of four descriptors. The reader reads the third and
later words of one descriptor at a time into a two-word queue. The compare
takes a descriptor's first two words from the store and the rest from the
queue, so a packet that ends after a beat or two delays neither the next
descriptor's first beat nor its second word. The reader has the banks
whenever it has a word to read, and the lookup port unless its queue is full
or the compare waits for a stored word that the prefetch is after.

Every beat of a checked descriptor within its length waits for its tag word,
even a beat whose tkeep is all zero. The line is then always resident before
the check releases it. The check releases a line when it leaves it. At the end
of a descriptor it releases the current line and sends the cancel from the next
line index. A cancel raised while the previous one still waits to be taken is
held in a spare register and follows it, so the compare stops only while both
wait. As long as a cancel waits, neither reader reads beyond the first line of
a descriptor in the same context. The first line's entry was allocated for its
descriptor alone, and other contexts use other rings, so no entry that the
cancel releases can match the line read. A word register that holds a word of
a released entry is cleared with the release.

Both readers leave a descriptor once the beat that ends its check has its
word, or once a fault has ended it.

2.5 Discard command
-------------------

A predicted line may hold tags that software has since changed. For example,
context 0 sees descriptors for 0x0000, 0x0800 and 0x1000, and the predictor
fetches line 0x1800 while its tags are 3 and keeps it. Software then retags
that memory to 7 and submits a descriptor with tag 7. Without a discard, the
resident line gives a false fault, or an old pointer with tag 3 passes.

Writing 1 to bit k of the ``DISCARD`` register sends a discard command to
partition k. The partition holds its fetcher for one cycle, releases every
entry marked as predicted one cycle later, those still being fetched included,
and forgets its pending predictions. It pulses ``stat_discard_done`` one cycle
after the release. A claim therefore never crosses a discard. Beats that still
arrive for a released entry are dropped because it is no longer wanted. Bit k
reads 1 until the done pulse has reached the register. The software rule that
goes with the command is given in the integration notes, section 7.3.

2.6 Context mapping
-------------------

The descriptor's context field has 4 bits, but only ``NUM_CONTEXTS`` contexts
exist. A value of ``NUM_CONTEXTS`` or more is mapped to context 0. The check
is unchanged, and only the ring and the stride history that the descriptor
uses are those of context 0.

2.7 Behaviour at the ports
--------------------------

The RTL settled the points below, which the plan left open.

=====================================  ========================================
Point                                  Behaviour
=====================================  ========================================
MISALIGNED                             MISALIGNED applies to every descriptor,
                                       checked or not, and wins over length 0.
Completion timing                      A completion also waits until the fetch
                                       side has finished with its slot and no
                                       cancel for the slot is pending.
Output hold                            ``m_axis_tready`` holds the output
                                       register and a 2-entry output skid. The
                                       retire-buffer read is decided from
                                       registered occupancy only.
Dropped last beat                      Dropped beats leave the retire buffer
                                       without waiting for the output. When
                                       the last beat of a packet is dropped,
                                       the packet completes once its youngest
                                       beat still in the output stage is
                                       taken.
Completion merge order                 Stage k of the chain serves its own
                                       partition once per 7 - k grants, so
                                       ports share evenly.
Fault log overflow                     A pop that leaves the log empty, or a
                                       pop on an empty log, clears the
                                       overflow bit.
Beats in flight at a core reset        Beats inside the router or on the
                                       response bus when a reset hits are lost
                                       without being counted.
Completion bits 47:46                  The top ties ``cpl_data[47:46]`` to 0
                                       and keeps no register for them.
                                       Registers there would be fed from no
                                       flop in the partitions, and they left
                                       32 endpoints unconstrained in the early
                                       sign-off check.
=====================================  ========================================


3 Pipelines
===========

3.1 Resident-beat pipeline
--------------------------

A beat whose tag line is already in the store follows the pipeline below,
counted from the input register to the output register. One beat per cycle is
sustained while lines are resident or fetched ahead.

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

The bench measures 5 cycles from the acceptance of a beat at ``s{k}_axis`` to
its acceptance at ``m{k}_axis`` in the ``workload`` run, which is the six
stages above with the output ready high. The limit is 9 cycles, ports included.
A beat that arrives before its descriptor has reached the partition and been
settled by the predictor waits in the retire buffer. By the lead L from the
descriptor's acceptance at ``desc_*`` to the beat's, the beat crosses in
max(5, 13 + k - L) cycles on port k (measured on the RTL of commit 722255d),
so the figure holds from a lead of 8 + k cycles and the limit from 4 + k. The
beats behind it in a back-to-back packet keep that latency until the input
pauses. During a burst of fills the longest resident beat took 5 cycles
(``fills`` run). The same run
times every beat of a descriptor right behind one, two or three packets in a
row that ended early or faulted, also with fills taking the banks (section
13.1). Behind two such packets the longest beat takes 5 cycles. Behind three
it takes 6 or 7, because the compare holds the third packet's end for one or
two cycles until the first of the two waiting cancels has been taken.

3.2 Bank sharing and response spacing
-------------------------------------

A fill takes all four banks in its cycle, and a read of the check is then not
granted and is repeated. The check needs one word read per 8 beats. The
response router never sends a partition beats in two consecutive cycles. A
beat for the same port as the previous cycle's waits one cycle in the router's
skid, and ``tr_rsp_ready`` then falls for one cycle. The check therefore
gets at least every other bank cycle, and a burst of fills cannot hold up a
resident beat. Without the spacing, 16 back-to-back fills to one port would
make a resident beat wait 16 cycles.

3.3 Fetch loop
--------------

The retire buffer must cover the whole loop from a descriptor's arrival to the
check of its first beat, not only the fabric latency. The plan counted 16
register stages of the design's own on this loop. The built design has more,
among them the staged descriptor, request and response buses of section 2.1
and the second request boundary register in the partition.

Fabric latency is counted from the acceptance of the request at ``tr_req_*`` to
the first offer of its first response beat. The ``predictor`` bench run
measures a cold miss on port 7, the partition farthest from the descriptor
pins, with the descriptor arriving together with its data. The bench's fabric
offers the first response beat 65 cycles after the request's acceptance, and
the packet's first beat leaves 102 cycles after it arrived. At a fabric latency
of 64 cycles (60 ns) the cold-miss first beat therefore takes 101 cycles, and
the design's own registers take 37 cycles of the loop. The retire buffer holds
64 beats, so a descriptor that arrives with its data covers only 64 - 37 = 27
cycles (25.3 ns) of fabric latency without stalling the input. A fabric latency
of 60 ns is covered when the descriptor precedes its data by at least 37 cycles
(34.7 ns) or when the line was predicted. Otherwise the input of a long packet
stalls for about 101 - 64 = 37 cycles once per cold miss.

3.4 Throughput
--------------

A port carries 32 bytes per cycle, 32 B x 1.0667 GHz = 34.13 GB/s, and the
eight ports carry 273.07 GB/s. The sign-off goals are at least 34.0 GB/s for
the slowest port and at least 273.0 GB/s in all. The aggregate goal therefore
allows one lost beat in about 4,100 over the eight ports, and the port goal one
in about 256 on the slowest port. The ``workload`` run measured 273.07 GB/s and
34.13 GB/s over a steady window of 4,096 cycles (1,621.4 ns to 5,461.4 ns), so
no beat was lost in that window.

The tag-read channel is lightly loaded at full rate. A line serves 64 beats, so
a port streaming through memory needs one request per 64 cycles and two
response beats. Eight such ports use 12.5% of the request channel and 25% of
the response channel. The response channel carries at most one beat per
cycle. Each descriptor fetches its own lines, even one that an earlier
descriptor fetched. At one fetch per 16 beats on all eight ports the response
channel is full and the slowest port runs at about 32.5 GB/s.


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
discard and a check release may all act in one cycle on different entries. An
allocation overrides every other update of the same entry in its cycle.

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
Murphi (``models/tag_fetch.m`` and ``models/check_pipeline.m``, run by ``make
model``). Each model found one or more orderings that the plan allowed and that
corrupt a check. The fixes are the rules of sections 2.4 and 6.2 that the check
waits for its cancel's releases, that a word register is cleared with its
entry, and that no request leaves during the quiet window after a core reset.
Section 13.2 describes the models and their counterexamples.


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
while reset is asserted. A reset must be held at the pin for at least 16 cycles
of its clock. Large data registers whose contents do not matter after reset are
not reset. Control state always is.

The synchronized core reset is held inside for at least 32 cycles, which also
lasts more than two ``pclk`` periods, so the APB side always sees a core reset.
The units then leave reset in a fixed order, because each copy of the reset is
registered on its way along the row. The release reaches the west-end units one
cycle after the hold ends, the centre units four cycles after it and partition
k after k + 1 cycles, before the partition registers it once more inside. The
measured exit times at the pins are given below (bench, ``core_reset`` and
``registers`` runs), counted in ``clk`` cycles from the release of ``rst_n``.

==============================================  ================
Event                                           Cycles after
                                                ``rst_n`` rises
==============================================  ================
``desc_ready`` rises                            38
``tr_rsp_ready`` rises                          41
``STATUS`` bit 0 falls (quiet window ends)      at least 1,024
==============================================  ================

APB accesses end with ``apb_pslverr`` = 1 until at most 40 ``clk`` cycles and 3
``pclk`` cycles after ``rst_n`` rises.

The port states while each domain is in reset are given in section 10 of the
interface specification. In short, no port accepts a transfer while the logic
behind it is in reset, and no valid is driven.

6.2 Core reset alone
--------------------

A core reset ends all traffic. Every queue, entry, retire buffer, credit count
and pending completion is cleared, and descriptors that were accepted before
the reset get no completion. Beats inside the response router or on the
response bus when the reset hits are lost without being counted. ``CHECK_EN``,
``TAG_MASK_k``, ``DISCARD``, ``DROPPED_RSP`` and the fault log return to their
reset values, and ``apb_irq`` falls once the empty log has been synchronized to
``pclk``. An APB access during the reset ends with ``apb_pslverr`` = 1, except
one that the core served before the reset reached it, which ends normally
within 5 ``clk`` cycles and 3 ``pclk`` cycles of the fall of ``rst_n``.
Accesses also end with
``apb_pslverr`` = 1 until at most 3 ``pclk`` cycles after the core runs again.
The APB domain itself keeps running. After a core reset the core side of the
register file serves an APB request only once it has seen the request low, so
that an access dropped by the APB side is never performed.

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
the ``clk`` domain and keep their values, and traffic continues unchanged. An
access cut by an APB reset may or may not take effect, and either outcome is
allowed. The handshake restarts cleanly from a reset of either side, and a
request is never applied twice. The two synchronizers that carry the core's
acknowledge and reset state to ``pclk`` are not reset, so that they show the
core's real state as soon as the APB reset ends. After the release, ``apb_irq``
rises again within 7 ``pclk`` cycles of the rise of ``presetn`` if the fault
log holds records.

6.4 First access after a reset
------------------------------

The table below gives what an access sees in the first cycle after each reset
is released at its pin. A producer must hold its transfer until it is accepted,
and the delays of section 6.1 are not part of the interface.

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
``rst_n``    APB access in the        completes with ``apb_pslverr`` = 1 and
             first ``pclk`` cycle     read data 0, as every access does until
                                      at most 40 ``clk`` cycles and 3 ``pclk``
                                      cycles after ``rst_n`` rises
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

Insertion delay is budgeted at the slow corner as below, and skew over every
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

In the partition the tree builder works from the clock pin with BUFx12f, BUFx8
and BUFx4f buffers. The macros' clock pins are taken off the clock before the
tree. Each is then driven by a BUFx4f of its own, fed from the input of the
nearest leaf driver of the ungated tree, never behind a clock gate, because a
macro clock pin (25 fF on the fakeregfile) on a leaf net slows the clock edge
at that leaf's registers. The constraints are read again on the built tree, so that
the port budgets count from its mean arrival, and setup and hold are repaired
then with a hold margin of 6 ps.

Every clock net above the leaf drivers, that is every net of the tree that
feeds a buffer, an inverter or a clock gate whose output drives a pin,
registers beside them or not, gets double spacing (``flow/common/clock_ndr.tcl``). The global router holds
these nets to M5 and M6 in the partition and to M6 and M7 in the top, with
those layers' whole capacity, and the detailed router follows its guides. The
partition's signal nets are routed below M6, so that the slot clock roots of
the retire buffer take M6 without detours. The rule report lists every one of
these nets with a wire off its two layers or nearer than double spacing to
another net; the vias and landing pads within 0.2 um of a pin of the net are
its pin access and are counted apart.

In the top the tree is built in three steps. Before the tree, the top's own
registers and clock gates move behind one buffer for each partition's column
of the band (``clock_core_split_*``), so that each region gets a subtree of its
own. After the tree, the level that feeds the partitions is replaced by a
binary trunk in the band (a root under the clock pin, one buffer over each half
of the row, one over each pair of partitions and one above each partition's
clock pin, with repeaters between), so that every partition pin sees the
same buffers and wire, and each pair's net also feeds the region buffers
beside its two partitions. Every trunk net thus feeds buffers only: the
global router takes a net that reaches a timing model's clock pin for a leaf
net and routes it on the signal layers, so only the short net from each pin
buffer to its partition is routed that way. Delay cells are then
added ahead of each early subtree of a region, from the region buffer down,
until the top's registers arrive with the partitions' pin arrival plus their
mean internal latency, which the partition's views record.

``pclk`` enters on the west edge and clocks only the APB slave and its side of
the crossings. Signals cross between the domains through ``sync_bit``
(two flops) or through the four-phase handshake of the register file.
Register banks with a common enable are gated through ``clock_gate``, an ICG
cell whose test enable is ``scan_en`` or ``test_mode``. The partition's
channel-input registers (``desc_*_q``, ``cfg_*_q``, ``trsp_entry_q`` and
``trsp_data_q``) are clocked through twelve such gates of at most 38
registers each (three for the descriptor, one for configuration, eight for the
response data), enabled by the registered reset (``reset_q``), so that they
pass the first edge at which the partition leaves reset. The port budgets count from the mean arrival of
the partition's registers, most of which are gated, and on the free-running
tree these registers were clocked after that mean at FF and before it at SS,
so that hold failed at every corner in run P16. Enabled by the channels' valid
inputs, the gates failed setup at their enables by 54 to 143 ps at the tree
stage, since a gate is clocked about 140 ps ahead of its registers. Behind
one gate for all 262 response registers, spread along the north edge, the
gated tree took three levels and clocked them 35 ps after the mean at FF (run
P17b); behind eight gates their worst hold at the tree stage was -9.1 ps at FF
against -35.7 ps. The partition's netlist holds 158 clock gates (run P19) and
the placed top 132.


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
ports (``constraints/stream_checker.sdc``) and what is left inside on the same
terms.

=====================================  ========  ===========
Partition ports                        Budget    Left inside
=====================================  ========  ===========
stream inputs, ``m_axis_tready``       445 ps    464.5 ps
stream outputs, ``s_axis_tready``      460 ps    449.5 ps
channels to and from the top (north)   737.5 ps  172 ps
``scan_in``, ``scan_out``              737.5 ps  172 ps
``scan_en``, ``test_mode``             600 ps    309.5 ps
``port_id`` (tied at the top)          100 ps    809.5 ps
=====================================  ========  ===========

The stream budgets are the top's 420 ps plus its port buffer (25 ps in, 38 ps
out) and 4 um of wire. A channel path runs from a register on one side over the
band wire to a register on the other. The partition keeps 200 ps of it for its
port buffer, setup or clock-to-output, the uncertainty and the wire to a
register near the edge. The top gets the other 737.5 ps, because its band wires
run up to 700 um from the west end or the north centre to the far partition.
The scan chain ends run from partition to partition through the top and are
timed as channels. Hold on the inputs from the band (the channels into the
partition, ``rst_n`` and ``scan_in``) is split the same way: the top delivers
each of them at least 25 ps after the mean arrival, so the partition's
minimum input delay there is 25 ps. Inside the partition, a register behind
a line or slot gate is clocked up to 42 ps after the mean at FF and 35 ps
before it at SS, so hold delay there costs the setup of the 200 ps that the
partition keeps (run P21, section 20 of ``runs/clock_tree_routing.rst``). The
top has the other 737.5 ps to add that delay in, and repairs hold against
the partition's Liberty views, whose hold arcs at those pins come from the
partition's own paths. ``port_id`` is tied at the top and never switches. It feeds
the port compare of the configuration write combinationally, so it keeps only
100 ps outside. Timed from the clock pin's edge with zero delay, as in runs P9
and T6, it asked for 216 ps of hold delay at FF behind the partition's clock
tree.

``scan_en`` and ``test_mode`` switch only in shift mode, whose period is 5 ns.
The flow's constraints therefore time paths from them over five core cycles
(4.69 ns), as a multicycle path of 5 for setup and 4 for hold. Sign-off reads
no such exception. It holds both controls low in the functional mode and
leaves both free in the shift mode, which times their paths at 5 ns: ``scan_en``
through its tree to every scan flop and clock gate, and ``test_mode`` through
the reset and synchronizer bypasses. Every functional bench run checks that both
stay low.

SLVT cells may make up at most 25% of the cells at each level. LVT cells are
not restricted.

8.1 Results at placement
------------------------

The timing of the placed designs is listed below, with ideal clocks and
placement parasitics. Both runs time the test controls over five core cycles.
Hold is repaired only after the clock tree.

===================================  ==================  ===================
Check                                Partition, run P9   Top, run T6
===================================  ==================  ===================
Setup WNS at SS                      +5.8 ps             +24.2 ps
Setup TNS at SS                      0                   0
Hold WNS at SS                       +11.1 ps            +17.4 ps
Hold WNS at FF                       -15.8 ps            +1.8 ps
SLVT share                           3.1%                0%
===================================  ==================  ===================

The partition's worst setup path runs from the output of a tag bank through
the compare to a result flop of the retire buffer. Its hold misses at the FF
corner sit at the data inputs of the fakeram macros and are left to the hold
repair after the clock tree.

Runs P9 and T6 contain two changes made after run T5. The partition's
``port_id`` is timed from the clock pin's edge, and the top keeps no register
for completion bits 47:46 (section 2.7).


9 Floorplan
===========

9.1 Partition
-------------

The partition outline is derived by ``flow/stream_checker/outline.tcl`` from the
synthesized netlist. Plain flops are counted at the size of their scan twins,
because they are swapped right after the floorplan. The core area is that cell
area plus the macros divided by the starting utilization of 53%, the aspect is
1:2.4 and the core stays 1.08 um inside the die on every side. The table below
gives the figures of placement run P9. On the frozen RTL of commit 150970b the
same derivation gives 87.102 x 208.980 um, with a core of 84.942 x 206.820 um
(run P28).

=================================================  ===================
Item                                               Value
=================================================  ===================
Die                                                84.024 x 201.690 um
                                                   (1:2.40)
Core, 81.864 x 199.530 um                          16,334.3 um2
Standard cells after placement, taps included      6,441.8 um2
4 ``fakeram7_128x64`` and 4 ``fakeregfile_64x64``  2,380.9 um2
Cells and macros                                   8,822.7 um2
Utilization after placement                        54.0%
=================================================  ===================

The plan's estimate was 70 x 168 um, from 24,000 placed cells. The padding of
one site on each side of cells with five or more signal pins binds the detailed
placer only.

The wide stream data stays in the south half and the wide tag data in the north
half. The four retire-buffer macros stand at the west and east core edges of
the south half, two on each side, with their pins facing inward. The stream
registers and the retire control sit between them. The four tag banks stand at
the west and east edges of the north half, two on each side, pins inward, with
the fill, check, predictor and descriptor logic between them. Each macro pair
keeps a channel of 5.4 um (20 rows) to the north or south core edge for the
boundary registers, and no standard cell is placed within 2 um of a macro. Only
beat addresses and check results cross between the halves.

The pin counts of the partition are given below. Both edges use vertical M5 and
M3 tracks. There are 1,750 M5 tracks at a 0.048 um pitch over the 84.024 um
width.

=====  ==================================================  =====  =========
Edge   Pins                                                Count  M5 tracks
=====  ==================================================  =====  =========
south  stream input and output                             582    33%
north  descriptor, completion, requests, responses,        535    31%
       configuration, status, clock, reset, test
=====  ==================================================  =====  =========

9.2 Top
-------

The top is a 3.5:1 rectangle with the eight partitions in one row. The outline
is derived by ``flow/tag_checker/outline.tcl`` from the partition abstract. The
height is the 4.032 um strip under the row, the partition height and a band of
at least 36 um along the north edge, rounded up to whole rows. The width is 3.5
times the height, on whole sites. The partitions are placed at a step of their
width plus 10 um, rounded up to a multiple of 0.432 um (the M3, M5 and site
pitches), and the end regions take what the row leaves. The figures built in
run T23, on the views of partition run P28, are given below.

=============================================  =====================
Item                                           Value
=============================================  =====================
Partition abstract                             87.102 x 208.980 um
Die                                            872.262 x 249.210 um
                                               (3.50:1)
Core                                           216,690.5 um2
Band                                           36.198 um
Channels between partitions (7)                10.098 um
End regions                                    52.272 um (west),
                                               52.488 um (east)
=============================================  =====================

The height is 4.032 + 208.980 + 36.198 = 249.210 um. Of the 872.262 um width,
the eight partitions take 696.816 um, the seven channels 70.686 um and the two
end regions 104.760 um. The channels stay within the 12 um limit. The
placed-design check confirms the row in port order, the channels, the band
and the end regions.

The tag-request arbiter and the response router sit in the band at the north
centre, beside the tag-read pins. The descriptor distributor, the end of the
completion chain, the register file and the fault log sit at the west end,
beside the descriptor, completion and APB pins. The stream pins are on the
south edge under their partition, in port order from the west, on M5 and M7.

The band carries the response bus and the descriptor bus along the full width,
the completion chain, the configuration write bus, the scan chains and each
partition's request wires to the centre. Its busiest cut lies between ports 0
and 1. The plan counted the wires below at that cut.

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
floorplan allowed for 570 wires (43%). The global route of top placement run T4
found 302 nets crossing the west cut, 12% of the band's horizontal tracks, with
no overflow. Band usage was 24% on M2, 28% on M4 and 21% on M6. Wired straight
to the west end, the completions alone would have raised the cut to about 941
wires (72%).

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
are checked by the rule report on both routed databases.


10 Power
========

The partition's grid has rails on M1 and M2 and straps on M5, 0.12 um wide at
a 2.7 um pitch. Over each macro, M5 straps at a 0.675 um pitch join its M4
supply pins. The partition's supply pins are M6 wires of 0.032 um on free
tracks, VDD on track 20m + 1 and VSS on track 20m + 3, with one pair every
1.28 um. They are joined to each M5 strap by two VIA56 cuts drawn by
``flow/stream_checker/supply_pins.tcl``, because pdngen builds no via to a
minimum-width M6 wire. A via is drawn only where its M5 box lies inside the
strap, so that no merged M5 shape bends (the kit's M5.AUX.3) at a strap's
end.

The top's grid has rails on M1 and M2, straps on M5 and M6 outside the
partitions, and straps on M7, M8 and M9 over the whole die. The M5 straps are
0.12 um wide and the M6 straps 0.16 um wide, both at a 5.4 um pitch. Rails
joined straight to M7 would need a stack of vias at every crossing, and each
stack's M4 and M6 landing is a square of wide metal that needs 0.072 um of
space on every side. The M7 straps are single minimum-width wires on tracks
16n + 2 (VDD) and 16n + 10 (VSS), at a 1.024 um pitch. The M8 straps are
1.5 um wide at a 5 um pitch and the M9 straps 1.6 um wide at a 20 um pitch.
Each partition supply crosses from M7 to M6 through single VIA67 cuts, placed
by ``flow/tag_checker/partition_vias.tcl`` at every crossing on the same net.
The top is fed at bump pads of 16 um on a 40 um grid per supply, each given to
sign-off as points along its M9 strap. The bump map is stated in the
integration notes, section 5.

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
included and tap cells and macros left out. The placed counts and the plan's
estimates are given below. The counts are from placement. The partition's
clock tree in run P10 adds 1,167 clock buffers, 26 delay buffers and 316 hold
buffers, about 1,500 cells or 4%, which the table leaves out.

===============  ==========================  ================
Level            Placed cells                Plan (estimate)
===============  ==========================  ================
partition        42,045 (placement run P28)  24,000
top              32,901 (placement run T23)  13,000
total (8 + top)  369,261                     205,000
===============  ==========================  ================

The placed partition of run P28 holds 44,432 instances, made up as listed
below.

=========================  ========
Kind                       Count
=========================  ========
flops (all scan)           11,163
clock gates                222
buffers                    3,304
inverters                  3,983
other logic                23,373
tap cells                  2,379
macros                     8
=========================  ========

The placed top of run T23 holds 51,220 instances: 9,302 flops, 132 clock
gates, 8,462 buffers, 6,660 inverters, 8,345 other cells, 18,311 tap cells and
the eight partitions. Its synthesis gave 25,428 cells.

The partition synthesizes to 41,672 cells and 8,408.4 um2 including the macros
(ORFS Yosys with the slang frontend, ``NUM_CONTEXTS`` = 4, RTL of commit
150970b, run P28). The split by unit
below comes from an earlier Yosys run with ABC on the LVT SS library, made at
``NUM_CONTEXTS`` = 8.

========================  ======  =====
Unit                      Cells   Flops
========================  ======  =====
``tag_line_store``        8,525   2,819
``stride_predictor``      5,163   1,480
``retire_buffer``         4,814   2,624
``stream_output``         3,749   981
``descriptor_queue``      3,202   1,116
``granule_check``         2,259   491
``stream_input``          1,691   617
``completion_builder``    1,116   276
``stream_checker`` top    570     499
========================  ======  =====

``NUM_CONTEXTS`` is set by the size. Within its legal range of 4 to 8 it
takes the value that brings the partition's placed count nearest 24,000 cells,
and only the stream contexts scale with it. The partition placed 38,592 cells
at 8 contexts (run P7) and places 37,908 at 4 (run P9), so 4 is the legal value
nearest the target. The partition is still about 13,900 cells above the
requirement. A generic synthesis of ``stride_predictor`` gave 5,434 cells at 8
contexts and 4,094 at 4, an expected saving of about 1,340 cells, but the
placed difference is only 684. Throughput does not depend on the parameter.
With 4 contexts each ring has 16 entries, and fewer streams keep their own
stride history.


12 Scan
=======

Every flop is on a scan chain except the reset synchronizers' stages, which
``test_mode`` bypasses. During a shift the tester holds ``test_mode`` at 1
and ``rst_n`` and ``presetn`` inactive, so that neither the reset pins nor
``test_mode`` switch while the clocks run. The placement flow replaces every
plain flop by its scan twin, and the chains are stitched after the clock tree
(``flow/common/scan_stitch.tcl``), so that they can follow it. ``scan_out`` is
tied low in the RTL and driven by the last flop of each chain in the netlist.

Flops on one leaf net of the clock tree follow each other on a chain, so that
most scan paths see no clock skew and need no hold buffer. The leaves are dealt
into strips of about equal flop count, one strip a chain, along the edge that
holds the scan pins (north in the partition, west in the top). Each chain runs
away from that edge in one half of its strip and back in the other, so that
both of its ends lie near its pins. Stitched in location order without regard
to the leaves, 2,407 scan inputs of the partition missed hold at FF after the
tree, against 237 with the leaves kept together. ASAP7's scan flops have only
an inverted output, so every stage inverts, and the shift simulation allows
for each chain's parity.

Chains do not mix clock domains and never end on a synchronizer's first stage.
A synchronizer's second stage always follows its first stage on the chain, so
that the first stage drives nothing else. The chains are listed below for the
placed flop counts of runs P10 and T6.

================================  ======  ================  ======================
Chains                            Count   Flops each        Pins
================================  ======  ================  ======================
partition                         24      421 to 448        ``scan_in[23:0]``
top, through the eight            24      about 3,490       ``scan_in[23:0]``
partitions west to east
top, own ``clk`` flops            2       about 4,660       ``scan_in[25:24]``
top, own ``pclk`` flops           1       73                ``scan_in[26]``
================================  ======  ================  ======================

The plan assumed chains of about 2,000 flops. At this size a load of the
longest chain takes about 23 us at 200 MHz. ``scan_en`` and ``test_mode``
reach the partitions through buffers only, because a boundary register on
them would itself be a scan flop and would load chain data during shift. The
partition flow builds its own scan-enable tree on the global placement
(``flow/common/scan_enable_tree.tcl``).


13 Verification
===============

13.1 Testbench
--------------

A reference model (``model/tag_checker_model.sv``) and the self-checking
testbench (``tb/tag_checker_tb.sv``) are written from this specification. The
bench runs one test per ``+test=NAME`` and ends a passing run with
``BENCH PASS``. Every run has a watchdog, compares every output beat,
completion and register read with the model, and holds ``scan_en`` and
``test_mode`` low with an assertion that they stay low, which the flow's
five-cycle exception on the test controls relies on. The runs are listed
below. On the RTL at the landed commit all 12 runs pass in about 22 s of
simulation in Verilator.

==================  ===========================================================
Run                 Covers
==================  ===========================================================
``workload``        all eight ports at full rate, 60 ns fabric latency,
                    descriptors ahead of their data. Prints
                    ``FIGURE aggregate_gbps``, ``FIGURE port_gbps`` and
                    ``FIGURE resident_latency_cycles``, and gives the activity for
                    power.
``faults``          tag faults in both granules of the first beat, later beats and
                    the tlast beat, granules without tkeep, late faults after
                    twenty lines through one ring, faults while the same descriptor still
                    allocates lines, faults with later lines in flight and
                    interleaved responses, a fault whose cancelled entries are
                    reused by the next descriptor while their responses drain, and
                    cancels that wrap every ring on every context of every port
``errors``          length too short and too long, partial last beats, length 0,
                    misaligned pointers, contexts 0 to 15, check disabled and tags
                    masked
``stalls``          random ready stalls, single cycles included, on
                    ``tr_req_ready``, every ``m{k}_axis_tready`` and ``cpl_ready``
``bursts``          eight descriptors back to back to one port with the request
                    channel stalled, one port's output held low while the others
                    run, port-by-port posting of 4 KB descriptors, a ninth
                    descriptor that blocks the channel, and a bound of 40
                    completions of other ports overtaking a ready completion
``fills``           fill bursts to one port during a resident four-line
                    descriptor, late first fills of a new context, ring entries
                    reused with their upper half late, and on ports 0 and 7 the
                    first beat of a resident descriptor right behind a two-beat
                    packet that ended early or faulted, with fills taking the
                    banks in either phase to its first tag read, and behind a
                    four-beat packet that ends while the cancel of an earlier
                    early end releases eight lines; every beat of a resident
                    1 KB descriptor from varied beats of its line behind two
                    or three two-beat packets in a row, each ending short or
                    faulting, with and without fills and after a long release
                    walk, and from byte 992 behind a fault with fills
``core_reset``      core reset in mid-traffic with reads in flight, accesses
                    during the reset, traffic waiting for the first cycle after
                    it, an access in the first ``pclk`` cycle, stale responses
                    returned in the quiet window, and reads of ``ID`` and
                    ``CHECK_EN`` cut by a core reset that falls 12 to 60 ``clk``
                    cycles into the access
``apb_reset``       APB reset alone in mid-traffic and mid-access, access in the
                    first ``pclk`` cycle after it, ``apb_irq`` after the reset
``predictor``       regular strides, the tag requests of every port checked
                    against the stride rule, mispredictions with the predicted line
                    resident and in flight, many lines through one ring, discard
                    after retagging, ``DISCARD`` of each port alone (only that
                    port fetches again), the two check-side counterexample cases
                    of section 13.2, and the cold-miss stall
``registers``       reset values, every register, unmapped addresses, the quiet
                    window, 17 faults into the log with overflow and ``apb_irq``,
                    dropped responses, discard of every port
``random``          random traffic, errors and stalls over all ports, with
                    discards racing claims of predicted lines
``descriptor_lag``  on every port, 2 KB descriptors at consecutive lines presented
                    in the cycle of their packet's first beat at 64 cycles of
                    fabric latency, with at least 34.0 GB/s and no
                    ``s{k}_axis_tready`` stall required once the lines are
                    predicted, then short packets of random length, tkeep and
                    errors whose data precede their descriptors
==================  ===========================================================

The goals held by sign-off are at least 34.0 GB/s per port and 273.0 GB/s in
all from the workload, and a resident latency of at most 9 cycles. The bench
results are listed below.

================================  ==========================  ============
Figure                            Run                         Result
================================  ==========================  ============
aggregate throughput              ``workload``                273.07 GB/s
slowest port                      ``workload``                34.13 GB/s
resident latency                  ``workload``                5 cycles
longest resident beat in fills    ``fills``                   5 cycles
first beat behind an early end    ``fills``                   5 cycles
the same, with fills              ``fills``                   5 cycles
first beat behind a fault, fills  ``fills``                   5 cycles
first beat during a long walk     ``fills``                   5 cycles
longest beat behind two ends      ``fills``                   5 cycles
longest beat behind three ends    ``fills``                   7 cycles
cold miss, fabric at 65 cycles    ``predictor``               102 cycles
``desc_ready`` after reset        ``core_reset``              38 cycles
``tr_rsp_ready`` after reset      ``core_reset``              41 cycles
================================  ==========================  ============

13.2 Protocol models
--------------------

The fetch protocol and the check's use of the entry state are model-checked in
Murphi with rumur. ``make model`` builds and runs both models outside CI with 4
threads and fails a model that runs past 300 s. ``make model-mutants`` sets
each of the three switches below false in a copy of its model, which must then
fail. The two models are described below. Both pass.

=============================  ================================================
Model                          Contents
=============================  ================================================
``models/tag_fetch.m``         messages between predictor, store, check and
                               fabric for one context: allocation, fetch,
                               two-beat responses with interleaving, claim
                               and misprediction release, discard,
                               cancellation in both half states, reuse, core
                               reset with stale responses. A beat that the
                               entry does not expect is an error.
``models/check_pipeline.m``    the check pipeline cycle by cycle with its
                               tables: fills taking the banks, reads one beat
                               ahead from filled halves only, two word
                               registers, the macro output used only in the
                               cycle after a read, releases and allocation in
                               ring order
=============================  ================================================

The sizes, run times and state counts are listed below.

====================  =============================================  ==========  ======
Model                 Size                                           States      Time
====================  =============================================  ==========  ======
``tag_fetch``         2 entries, 2 slots, 3 lines, 2 lines per       5,508,485   90 s
                      descriptor, 2 request credits, 1 core reset
``check_pipeline``    2 entries, 2 lines of 4 words, check queue     766,319     111 s
                      of 3 beats
====================  =============================================  ==========  ======

The models check ownership (a filled half of a wanted entry holds its line),
data (a checked or compared word is that of the beat's line), order (the two
beats of one response in order, no fetch ID reused while its response is
outstanding) and deadlock (every descriptor completes and every entry drains,
and every queued beat is checked).

Their writer had to decide the points below. Line addresses wrap modulo 3 in
``tag_fetch`` so that a stride can repeat within three lines. Descriptor slots
are renumbered from the oldest in place of ring pointers. A check read changes
no state, so it is modelled as an assertion on the word. The fault or early end
of a descriptor is a free choice of the check at each line. The quiet window is
modelled as lasting until the fabric has drained, which stands for the 1,024
cycles of ``RSP_TIMEOUT``. In ``check_pipeline`` the fill, the allocation and
the next input beat are free choices in every cycle.

The models leave out the beat data, tkeep and length events, more than one
context, the stride arithmetic beyond equality, descriptor queues longer than
two, response timing, credits at the top, and the APB side. ``tag_fetch`` does
not model the bank timing, and ``check_pipeline`` does not model cancellation
or predictions.

The models found the three counterexamples below, each against a rule that the
plan had left open. Each is fixed in the RTL and reproduced by a bench case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 25

   * - ID
     - Counterexample
     - Fix (model switch)
     - Bench case
   * - M1
     - The check walks on to the next descriptor while its cancel is still
       releasing. A line of the next descriptor matches a cancelled entry
       that is still wanted and is checked against the old copy.
     - The check starts on the next descriptor only when the releases of its
       cancel are done (``CHECK_WAITS_FOR_CANCEL`` in ``tag_fetch``).
     - ``predictor``, check walks on during a cancel (port 0, context 0)
   * - M2
     - A word register keeps a word of an entry across its release. The entry
       is fetched again for another line, and a beat of that line is
       compared with the stale word.
     - The word registers of an entry are cleared when it is released
       (``CLEAR_ON_RELEASE`` in ``check_pipeline``).
     - ``predictor``, word register kept across a release (port 2,
       context 0)
   * - M3
     - Without the quiet window, a response to a fetch sent before a core
       reset lands in the same entry fetched again after it.
     - No request leaves and every response is dropped for 1,024 cycles
       after a core reset (``QUIET_WINDOW`` in ``tag_fetch``).
     - ``core_reset``, stale responses after a core reset

13.3 Coverage and mutants
-------------------------

Sign-off measured the coverage of the bench on the RTL at commit f72c1c7, at
8 contexts, and its mutant score on the sources of commit f105e34, at 4
contexts. The figures are listed below.

===================================  ==============  ==========  ========
Figure                               Check           Result      Bar
===================================  ==============  ==========  ========
line coverage                        ``coverage``    99.0%
branch coverage                      ``coverage``    98.9%
mutants caught, all modules          ``mutants``     28 of 30    26
mutants caught, control logic        ``mutants``     20 of 20    14
===================================  ==============  ==========  ========

Both bars are met. Mutants 22 and 29 survive, both on ``slot_count`` in the
stride predictor (at 8 contexts the survivors were 22 and 28, on its reset
value). The count is written when a
descriptor's fetch finishes, before any cancel can read it, so neither is
expected to change an output. The prover did not show them equivalent within
its time, so they are counted as survivors.

13.4 Scan shift simulation
--------------------------

Two checks take the stitched netlists: ``make scan-shift-partition`` the
partition's, and ``make scan-shift-top`` the top's together with the
partition's for its eight instances. Each check first traces every chain from
``scan_out[k]`` back to ``scan_in[k]`` through buffers, inverters and, at the
top, chain k of each partition. It fails on a chain that does not close, a flop
on two chains, a scan flop on no chain or a chain with flops on two clocks.
A chain with an odd number of flops returns its data inverted.

The check then simulates shift with ``scan_en``, ``test_mode`` and both resets
high, and with ``clk`` and ``pclk`` running in phase at 5 ns. A random
sequence, 64 cycles longer than the longest chain, enters every ``scan_in`` at
once, and every ``scan_out`` must return its own sequence after exactly the
traced number of flops, inverted where the chain inverts. The cell models are
written by Yosys from the kit's Liberty at run time, with an own model of the
integrated clock gate, and the macros use the models in ``macros/``. The
partition runs in Icarus with four states, and the top in Verilator with the
partition built once as a block. Hold on the chains is timed by sign-off in
shift mode. ``make scan-shift-fault`` ties low the scan input of one flop of
partition chain 5, its scan enable, and the scan input of one flop of top
chain 24, and the check fails on each.

The partition's final netlist from make (run P10, ECO stage and finishing at
commit 4196c84) passes. The earlier runs were on P10 finished by hand without
the ECO stage, on a netlist written from its global-route database, and on the
placed top of run T6 stitched by the same script in a scratch session, before
the script grouped flops by clock leaf.

===========================  ======  =======  ===========  ======  ======
Netlist                      Chains  Flops    Lengths      Cycles  Result
===========================  ======  =======  ===========  ======  ======
partition, P10 final (make)  24      10,468   421 to 448   960     pass
partition, P10 routed,       24      10,468   421 to 448   960     pass
finished without the ECO
partition, P10 global route  24      10,468   421 to 448   960     pass
top, T6 stitched (scratch)   27      93,142   73 to 4,663  9,390   pass
===========================  ======  =======  ===========  ======  ======


13.5 Open items
---------------

Neither level has been signed off. Both go through make to their routed
databases and GDS, and every open item of their sign-off is listed with its
figure in ``signoff/pending``.

14 References
=============

[1] N. Shimizu, "Scalable Latency Tolerant Architecture", section 4
("Scalable Latency Tolerant Architecture: SCALT").

[2] H. Haramiishi, K. Miyasaka, N. Shimizu, "A study of the computer system
that is intended to have latency tolerance", section 3.1.1 (affinity with the
load/store architecture) and section 3.1.2 (the buffer as a software context).
