===============================
Tag-Granule Checker Interface
===============================

1 Boundary
==========

The checker (``tag_checker``) has eight stream ports, each an AXI4-Stream input
and output of 256 bits, one tag-read channel to the fabric, one descriptor
channel, one completion channel and an APB3 slave. Every interface but the APB
runs on ``clk`` (937.5 ps). The APB runs on ``pclk`` (10 ns), which is
asynchronous to ``clk``. Every data port is registered at its pin.

The interfaces and their timing budgets are listed below. A budget is the
external delay, in and out, counted from the mean clock arrival at the port
registers. In shift mode every port is held to 2 ns of the 5 ns period. The
resets are asserted asynchronously and reach the logic only through their
synchronizers.

====================  =======================================  =====  ========
Interface             Ports                                    Clock  Budget
====================  =======================================  =====  ========
stream in, port k     ``s{k}_axis_*``                          clk    420 ps
stream out, port k    ``m{k}_axis_*``                          clk    420 ps
tag-read request      ``tr_req_*``                             clk    610 ps
tag-read response     ``tr_rsp_*``                             clk    610 ps
descriptor            ``desc_*``                               clk    375 ps
completion            ``cpl_*``                                clk    375 ps
APB3                  ``apb_*``                                pclk   5 ns
test                  ``scan_en``, ``test_mode``, ``scan_*``   clk    375 ps
====================  =======================================  =====  ========


2 Ports
=======

The ports of ``tag_checker`` are listed below. k is the port number, 0 to 7,
and the names are exact.

========================  ===  =====  ========================================
Port                      Dir  Width  Description
========================  ===  =====  ========================================
``clk``                   in   1      core clock
``rst_n``                 in   1      core reset, active low, asserted
                                      asynchronously
``pclk``                  in   1      APB clock
``presetn``               in   1      APB reset, active low, asserted
                                      asynchronously
``scan_en``               in   1      scan shift enable
``test_mode``             in   1      test mode, bypasses the reset
                                      synchronizers and enables the clock
                                      gates
``scan_in``               in   27     scan chain inputs
``scan_out``              out  27     scan chain outputs
``s{k}_axis_tdata``       in   256    input beat data
``s{k}_axis_tkeep``       in   32     input byte enables
``s{k}_axis_tlast``       in   1      last beat of the packet
``s{k}_axis_tvalid``      in   1      input beat valid
``s{k}_axis_tready``      out  1      input beat ready
``m{k}_axis_tdata``       out  256    output beat data
``m{k}_axis_tkeep``       out  32     output byte enables
``m{k}_axis_tlast``       out  1      last beat of the packet
``m{k}_axis_tvalid``      out  1      output beat valid
``m{k}_axis_tready``      in   1      output beat ready
``tr_req_valid``          out  1      tag-read request valid
``tr_req_addr``           out  48     request address, bits 10:0 zero
``tr_req_id``             out  9      request ID, {port[2:0], entry[5:0]}
``tr_req_ready``          in   1      request ready
``tr_rsp_valid``          in   1      tag-read response beat valid
``tr_rsp_id``             in   9      ID of the request answered
``tr_rsp_data``           in   256    64 tags of 4 bits
``tr_rsp_ready``          out  1      response ready
``desc_valid``            in   1      descriptor valid
``desc_data``             in   128    descriptor (section 4)
``desc_ready``            out  1      descriptor ready
``cpl_valid``             out  1      completion valid
``cpl_data``              out  48     completion (section 6)
``cpl_ready``             in   1      completion ready
``apb_paddr``             in   12     byte address
``apb_psel``              in   1      APB select
``apb_penable``           in   1      APB enable
``apb_pwrite``            in   1      APB write
``apb_pwdata``            in   32     write data
``apb_prdata``            out  32     read data
``apb_pready``            out  1      transfer done, can add wait states
``apb_pslverr``           out  1      transfer error
``apb_irq``               out  1      high while the fault log holds a record
========================  ===  =====  ========================================


3 Transfer rules
================

Every ``clk`` interface uses valid and ready. A transfer takes place at a rising
edge of ``clk`` at which both are high. Once the design raises a valid it holds
the valid and the payload until the transfer, and it expects the same of every
sender. Nothing is lost or repeated under any pattern of ready.

Outgoing readies (``s{k}_axis_tready``, ``tr_rsp_ready``, ``desc_ready``) come
from flops and can fall in any cycle. Each input register has a one-entry skid
for the transfer that arrives in the cycle after ready falls. Incoming readies
(``m{k}_axis_tready``, ``tr_req_ready``, ``cpl_ready``) act in the same cycle.
An output register loads a new transfer only when it is empty or its ready pin
is high. No path runs from an input pin to an output pin without a register.

``desc_ready`` is low in reset and can be low for a cycle or two while the
distributor registers a descriptor. It is low for longer only when the producer
breaks the rule of section 4. ``tr_rsp_ready`` can fall for single cycles at
any time because of the response spacing of section 7.

The APB slave follows APB3. An access is started by ``apb_psel`` alone, and
``apb_penable`` is not used to start one. ``apb_pready`` adds wait states while
an access crosses to the ``clk`` domain, and the number of wait states is not
fixed.


4 Descriptor
============

A descriptor is a 128-bit word on ``desc_data``, with the fields below. The
top routes it to the partition named by its port field.

=======  ====================================================================
Bits     Field
=======  ====================================================================
47:0     address of the first byte, which must be 32-byte aligned
55:48    ignored
59:56    logical tag
63:60    ignored
87:64    length in bytes, beats expected = ceil(length / 32)
91:88    stream context, 0 to 15. A value of ``NUM_CONTEXTS`` or more is taken
         as context 0, with the check unchanged.
94:92    port number
95       ignored
111:96   descriptor ID, returned in the completion
127:112  ignored
=======  ====================================================================

The producer must keep at most eight descriptors outstanding per port. A
descriptor is outstanding from its acceptance at ``desc_*`` until its
completion is accepted at ``cpl_*``. Each partition queues eight descriptors,
so under this rule one stalled port never holds up the others. Without it, a
port's ninth descriptor waits at the head of the common channel and holds
``desc_ready`` low for all ports until that port frees a slot. Nothing is lost.

The context field only selects the stride history and the ring of tag-line
entries used for prefetching, so its value never changes a check result. Each
partition has four contexts (``NUM_CONTEXTS`` = 4, legal 4 to 8) with a ring of
16 entries each, so context values 4 to 15 share context 0. Streams that share
a context also share its stride history, so a strided stream is predicted best
on a context of its own.


5 Beats and outcomes
====================

The beats of a packet on ``s{k}_axis_*``, up to and including the beat with
tlast, belong to port k's next descriptor in arrival order. Beat i covers bytes
addr + 32i to addr + 32i + 31. Granule 0 of the beat is its lower 16 bytes
(tkeep[15:0]) and granule 1 its upper 16 bytes (tkeep[31:16]). The allocation
tag of granule g of beat i is the tag of granule address
(addr + 32i + 16g) >> 4.

A granule is checked when all three conditions below hold. The port's enable
and mask are sampled when the partition takes the descriptor in.

* Any of its 16 tkeep bits is set.
* Bit k of ``CHECK_EN`` is set.
* The descriptor's logical tag t does not have bit t set in ``TAG_MASK_k``.

A checked granule passes when its allocation tag equals the logical tag. The
outcome of a descriptor is decided by its first event in beat order. Within one
beat, granule 0 comes before granule 1 and a tag fault before a length event.
The outcomes are listed below. The null beat has tdata 0, tkeep 0 and tlast 1.

===============  ==============================================================
Status           Condition and output beats
===============  ==============================================================
0 OK             No event. Every beat passes unchanged.
1 TAG_FAULT      A checked granule g of beat i has a different tag. Beats 0 to
                 i - 1 pass, beat i is replaced by the null beat and the later
                 input beats of the packet are dropped. The completion gives
                 offset 2i + g and the tag found.
2 MISALIGNED     addr[4:0] is not 0. Beat 0 is replaced by the null beat and
                 the rest of the packet is dropped. No tag line is fetched,
                 and this holds whether or not the descriptor is checked.
3 LENGTH_SHORT   Input tlast comes on beat i, before the last expected beat.
                 The beats pass as checked, and the tlast beat ends the output
                 packet. A tag fault at or before beat i wins.
4 LENGTH_LONG    No tlast on the last expected beat, which includes length 0
                 (no beat expected). The expected beats pass as checked,
                 without tlast, the first extra beat is replaced by the null
                 beat and the later beats up to the input tlast are dropped. A
                 tag fault before the first extra beat wins.
===============  ==============================================================

A descriptor whose granules are not checked (check disabled or tag masked)
fetches no tag line, passes its beats, and still ends with MISALIGNED,
LENGTH_SHORT or LENGTH_LONG where these apply. tkeep of a passing beat is never
changed or checked against the length.


6 Completion
============

Each descriptor gets exactly one completion on ``cpl_data``, with the fields
below.

=======  ======================================================================
Bits     Field
=======  ======================================================================
15:0     descriptor ID
18:16    port
21:19    status (section 5)
41:22    offset in granules of the faulting granule from the address
         (TAG_FAULT only, else 0)
45:42    allocation tag found at that granule (TAG_FAULT only, else 0)
47:46    0
=======  ======================================================================

A completion is sent after the descriptor's last output beat (the beat with
tlast) has been accepted at ``m{k}_axis_*`` and every input beat of its packet,
up to the input tlast, has been taken in. Completions of one port leave in
descriptor order. Completions of different ports are merged in an order that is
free.


7 Tag-read channel
==================

A request asks for the tags of one 2 KB-aligned region. ``tr_req_addr[47:11]``
is the line address, ``tr_req_addr[10:0]`` is 0, and ``tr_req_id`` is
{port[2:0], entry[5:0]}. Requests of one port leave in the order in which the
partition made them.

The response is two beats with the request's ID. The first holds the tags of
the lower 1 KB (granules 0 to 63 of the line) and the second those of the upper
1 KB (granules 64 to 127). The tag of granule g of a half is
``tr_rsp_data[4g+3:4g]``. Beats of different IDs may interleave, and the two
beats of one ID come in that order. The design never reuses an ID while a
response to it is outstanding.

The integration must offer the last beat of every response within
``RSP_TIMEOUT`` = 1,024 cycles of the request's acceptance. Cycles in which
``tr_rsp_ready`` is low are not counted in ``RSP_TIMEOUT``. A beat offered while
``tr_rsp_ready`` is low is held until it is accepted. Two beats for one port can
be taken in consecutive cycles. The top holds the second for one cycle, and
``tr_rsp_ready`` then falls for one cycle.

After a core reset, every response beat is accepted and dropped for 1,024
cycles and no request is sent (``STATUS`` bit 0 is 1). A response beat for an
entry that has no beat due is also accepted and dropped. Both kinds are counted
in ``DROPPED_RSP``.


8 Registers
===========

The registers are 32-bit words at the byte addresses below, on the APB. All of
them live in the ``clk`` domain, so a reset of the APB domain alone leaves them
unchanged. The decode uses ``apb_paddr[11:2]`` and ignores ``apb_paddr[1:0]``.

=============  ===============  ==========  ============  =====================
Address        Name             Access      Reset         Contents
=============  ===============  ==========  ============  =====================
0x000          ``ID``           RO          0x5447_4301   identification
0x004          ``CHECK_EN``     RW          0x0000_00FF   bit k enables the
                                                          check of port k
0x008          ``DISCARD``      W1S, RO     0             bit k discards port
                                                          k's predicted tag
                                                          lines
0x00C          ``STATUS``       RO          0x0000_0001   bit 0 is 1 during
                                                          the quiet window
                                                          after a core reset
0x010          ``DROPPED_RSP``  RO, write   0             bits 15:0, dropped
                                clears                    response beats,
                                                          saturating
0x020 + 4k     ``TAG_MASK_k``   RW          0             bit t of 15:0 leaves
                                                          tag t unchecked on
                                                          port k
0x040          ``FAULT_COUNT``  RO          0             bits 4:0 records held
                                                          (0 to 16), bit 8
                                                          overflow
0x044          ``FAULT_DATA0``  RO          0             oldest record,
                                                          ``cpl_data[31:0]``
0x048          ``FAULT_DATA1``  RO          0             oldest record,
                                                          ``cpl_data[47:32]``
                                                          in bits 15:0
0x04C          ``FAULT_POP``    WO          none          any write removes the
                                                          oldest record
=============  ===============  ==========  ============  =====================

The access rules are listed below.

===================================  ==========================================
Access                               Outcome
===================================  ==========================================
unmapped address                     ``apb_pslverr`` = 1, a read returns 0, a
                                     write has no effect
``apb_paddr[1:0]`` not 0             ignored, the access goes to the word
any access while the core is in      ``apb_pslverr`` = 1, a read returns 0, a
reset, and until at most 40 ``clk``  write has no effect
cycles and 3 ``pclk`` cycles after
``rst_n`` rises
write to a read-only register        no effect, no error
read of ``FAULT_POP``                returns 0, no error
reserved bits                        read 0, writes ignored
===================================  ==========================================

``CHECK_EN`` and ``TAG_MASK_k``. A write to ``CHECK_EN`` sends all eight
enables to the partitions on the configuration bus, and a write to
``TAG_MASK_k`` sends the mask of port k. The bus carries one setting per cycle,
and a setting written again before it has been sent is sent with the last value
written.

``DISCARD``. Writing 1 to bit k while it reads 0 sets it and sends one discard
command to partition k. Partition k then releases every predicted tag line,
those still in flight included, and bit k reads 1 until it has done so. Writing
0 has no effect. Writing 1 to a bit that still reads 1 queues exactly one more
discard, which is sent when the current one is done, and the bit reads 1 until
the queued discard is done as well. Further writes while a discard is queued
add nothing. The software rule for this register is given in section 7.3 of
the integration notes.

``DROPPED_RSP`` counts every response beat dropped in the quiet window after a
core reset or for an entry with no beat due. The count saturates at 0xFFFF.
Any write clears it, and the drops counted in the cycle of the clear are kept
as the new count. Beats inside the response router or on the response bus when
a core reset hits are lost without being counted.

Fault log. Every completion with a non-zero status is recorded as it is
accepted at ``cpl_*``, in that order, up to 16 records. A fault that finds the
log full is lost and sets the overflow bit (``FAULT_COUNT`` bit 8). A write to
``FAULT_POP`` removes the oldest record. A pop that leaves the log empty, or a
pop on an empty log, clears the overflow bit and has no other effect.
``FAULT_DATA0`` and
``FAULT_DATA1`` read 0 when the log is empty. ``apb_irq`` is high while the log
is not empty, as seen in the ``pclk`` domain within 3 ``pclk`` cycles of the
change.

Configuration changes. A descriptor accepted at ``desc_*`` after an APB write to
``CHECK_EN`` or ``TAG_MASK_k`` has completed (``apb_pready`` high) is checked
with the new value. A descriptor accepted while the write is in progress may be
checked with either value. A descriptor accepted before the access starts
(``apb_psel`` high) is checked with the old value.


9 Where requests meet
=====================

The table below gives the outcome, or states that the order is free, wherever
two requests can meet on one address or resource.

==============================  ===============================================
Case                            Outcome
==============================  ===============================================
Two or more partitions request  Each request waits in its port's four-entry
a tag line in one cycle         FIFO in the top, and the arbiter sends one per
                                cycle in round-robin order over the ports. The
                                order between ports is free. One port's
                                requests leave in the order made, none lost.
A fill and a check read on one  The fill takes all four banks and the read is
bank in one cycle               not granted. The read is repeated in the next
                                cycle, which has no fill for that partition.
                                Nothing is visible at the ports.
Response beats for one port     Both are taken. The top holds the second
in consecutive cycles           for one cycle, and ``tr_rsp_ready`` then falls
                                for one cycle.
A response beat for an entry    Accepted and dropped, ``DROPPED_RSP`` + 1.
with no beat due
A response beat for an entry    Accepted and dropped, not counted.
released with a beat due
An APB write to ``DISCARD``     The clear is applied first, so the write sets
and the partition's done pulse  the bit again and sends a new command.
in one cycle
An APB write of 1 to a          Exactly one more discard is queued and sent
``DISCARD`` bit that reads 1    after the current one is done.
An APB write to                 The count restarts from the drops of that
``DROPPED_RSP`` and a dropped   cycle, which are kept.
beat in one cycle
A ``FAULT_POP`` write and a     The pop is applied first. With a full log the
new fault in one cycle          new record is kept and overflow is not set.
An APB write to ``CHECK_EN``    As in section 8, a descriptor accepted after
or ``TAG_MASK_k`` and a         the write completes sees the new value, one
descriptor for port k           accepted during it either value and one
                                accepted before it the old value.
Two APB writes to one setting   The last value written reaches the partition.
before it has been sent
Completions of several ports    All are kept (two completion credits per
ready in one cycle              partition). The merge order between ports is
                                free, and each port's completions stay in
                                descriptor order. The fault log records them in
                                the order in which they leave at ``cpl_*``.
A descriptor for a port whose   It waits at the head of the channel with
queue is full                   ``desc_ready`` low for all ports until that
                                port frees a slot. Descriptors of other ports
                                behind it wait too. Nothing is lost.
The producer keeps at most      ``desc_ready`` is then low only in reset and
eight descriptors outstanding   for the cycle or two the distributor takes to
per port                        register a descriptor.
Two response beats of           Either order. The two beats of one ID come
different IDs                   lower half first.
A discard and a descriptor of   Lines predicted before the discard took effect
the same port                   are released. A descriptor accepted after bit k
                                reads 0 never uses them.
An APB reset during an access   The access may or may not take effect, and it
                                never takes effect twice.
A core reset during an access   The access ends with ``apb_pslverr`` = 1,
                                except one that the core served before the
                                reset reached it, which ends normally within 5
                                ``clk`` cycles and 3 ``pclk`` cycles of the
                                fall of ``rst_n``. The
                                core serves no request until it has seen the
                                request low, so an access that the APB side
                                dropped is never performed.
==============================  ===============================================


10 Reset at the ports
=====================

No port accepts a transfer while the logic behind it is in reset, and none
drives a valid. The port states during each reset are listed below. The reset
sequence, and what an access sees in the first cycle after each reset, are
given in section 6 of the specification.

=========================================  ===================  ===============
Ports                                      ``rst_n`` low        ``presetn`` low
=========================================  ===================  ===============
``s{k}_axis_tready``, ``desc_ready``,      0                    unchanged
``tr_rsp_ready``
``m{k}_axis_tvalid``, ``tr_req_valid``,    0                    unchanged
``cpl_valid``
``apb_pready``                             1 during an access,  0
                                           with
                                           ``apb_pslverr`` = 1
                                           (section 9)
``apb_prdata``                             0                    0
``apb_irq``                                0 once the empty     0
                                           log is synchronized
=========================================  ===================  ===============

The ``rst_n`` column holds from at most 13 ``clk`` cycles after ``rst_n``
falls. A transfer in those cycles is ended by the reset like the traffic before
it.

The clock must run during reset, and each reset must be held for at least 16
cycles of its clock. The core holds its synchronized reset for at least 32
cycles and then leaves reset unit by unit along the row. The ports leave reset
at the times below, counted in ``clk`` cycles from the rising edge of ``rst_n``.
A producer must not rely on these times and must hold its transfer until it is
accepted.

===================================================  ===============
Event                                                ``clk`` cycles
===================================================  ===============
``desc_ready`` rises                                 38
``tr_rsp_ready`` rises                               41
===================================================  ===============

APB accesses end with ``apb_pslverr`` = 1 until at most 40 ``clk`` cycles and 3
``pclk`` cycles after ``rst_n`` rises.


11 Partition ports
==================

The partition (``stream_checker``) is hardened on its own and placed eight
times. Its ports are listed below. All are on ``clk``, and every output is
driven from a flop except the hold of the ``m_axis_*`` output register, which
uses ``m_axis_tready`` directly.

===============================  ===  ===============  =========================
Port                             Dir  Width            Description
===============================  ===  ===============  =========================
``clk``                          in   1                core clock
``rst_n``                        in   1                synchronized reset,
                                                       active low, registered
                                                       once inside
``scan_en``, ``test_mode``       in   1, 1             test controls
``scan_in``, ``scan_out``        in,  24, 24           scan chains
                                 out
``port_id``                      in   3                port number, tied by the
                                                       top
``s_axis_tdata``,                in   256, 32, 1, 1    stream input
``s_axis_tkeep``,
``s_axis_tlast``,
``s_axis_tvalid``
``s_axis_tready``                out  1                stream input ready
``m_axis_tdata``,                out  256, 32, 1, 1    stream output
``m_axis_tkeep``,
``m_axis_tlast``,
``m_axis_tvalid``
``m_axis_tready``                in   1                stream output ready
``desc_valid``                   in   1                one descriptor,
                                                       registered inside
``desc_addr``, ``desc_tag``,     in   48, 4, 24, 4,    descriptor fields
``desc_len``, ``desc_ctx``,           16
``desc_id``
``desc_credit``                  out  1                pulse per freed
                                                       descriptor slot
``cpl_valid``, ``cpl_data``      out  1, 48            completion, port field
                                                       = ``port_id``
``cpl_credit``                   in   1                pulse per completion
                                                       credit returned
``treq_valid``, ``treq_line``,   out  1, 37, 6         tag request, line =
``treq_entry``                                         address[47:11]
``treq_credit``                  in   1                pulse per request credit
                                                       returned
``trsp_valid``, ``trsp_entry``,  in   1, 6, 256        response beat, always
``trsp_data``                                          accepted
``cfg_valid``, ``cfg_port``,     in   1, 3, 2, 16      configuration write,
``cfg_addr``, ``cfg_data``                             taken when ``cfg_port``
                                                       = ``port_id``
``stat_dropped``                 out  1                pulse per response beat
                                                       dropped with no beat due
``stat_discard_done``            out  1                pulse when a discard has
                                                       taken effect
===============================  ===  ===============  =========================

The configuration write bus addresses the three partition settings below.

========  ===================  ========  =======================================
Address   Setting              Reset     Effect of a write
========  ===================  ========  =======================================
0         check enable         1         bit 0 of ``cfg_data``
1         unchecked-tag mask   0         bits 15:0 of ``cfg_data``
2         discard              none      discards the predicted lines, data
                                         ignored
========  ===================  ========  =======================================

Address 3 is not used, and a write to it has no effect. A write to address 0 or
1 takes effect at the next descriptor that the partition takes in, because the
enable and the mask are sampled then. A descriptor presented in the same cycle
as a write to address 0 or 1 is taken in with the old value. The partition
starts with 2 completion credits and 4 request credits, and the top with 8
descriptor credits per partition. Credit pulses last one cycle. ``trsp_valid``
is never high in two consecutive cycles. While the registered ``rst_n`` is low,
``s_axis_tready`` and ``m_axis_tvalid`` are 0, no valid, credit or pulse is
driven, and every queue and state is emptied. The credits restart at their
initial counts.

A transfer may be presented at the first clock edge after the registered
``rst_n`` rises, which is the second edge after ``rst_n`` rises at the pin:
the channel-input data registers are clocked through gates whose enable is
the registered reset, so they load at that edge with the valid registers.
The test ``make first-edge-partition`` drives a partition alone with a
descriptor or a configuration write at that edge and at the edge after it,
and passes (4 of 4 runs) at commit 91ae5c8, where before it 2 of 4 runs
failed. The top presents its first descriptor two edges later at the
earliest, its first configuration write five edges later and its first
response after its quiet window of 1,024 cycles.

The partition's port budgets are external delays counted from the mean clock
arrival at its port registers, as at the top. The budgets are derived in
section 8 of the specification and are listed below.

=========================================================  ========
Ports                                                      Budget
=========================================================  ========
``s_axis_*`` inputs and ``m_axis_tready``                  445 ps
``m_axis_*`` outputs and ``s_axis_tready``                 460 ps
channels to and from the top (``desc_*``, ``cpl_*``,       737.5 ps
``treq_*``, ``trsp_*``, ``cfg_*``, ``stat_*``, ``rst_n``)
``scan_in``, ``scan_out``                                  737.5 ps
``scan_en``, ``test_mode``                                 600 ps
``port_id``                                                100 ps
=========================================================  ========

The top delivers every input from the band (the channels into the
partition, ``rst_n`` and ``scan_in``) at least 25 ps after the mean clock
arrival at the partition's port registers, in both modes. The partition's
constraints take that as their minimum input delay, and the top meets it
through its hold repair against the partition's views.
