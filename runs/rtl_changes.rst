============================
RTL changes after the freeze
============================

The RTL was first frozen at commit f105e34. Every change since then is listed
below with the report, review or failing test that gave its reason. The RTL
is frozen at commit 3cde18d.

=========  ===================================  ====================================
Commit     Change                               Reason
=========  ===================================  ====================================
cb3ee3f    channel-input registers of the       sign-off hold report of run P16
           partition behind clock gates that
           open once reset ends
5d37781    those gates split into groups of at  tree-stage hold report of run P17b:
           most 38 registers                    one gate for 262 response registers
                                                clocked them 35 ps after the mean
91ae5c8    the gates take the registered reset  ``make first-edge-partition``, 2 of
           itself as their enable               4 runs failed
cda2fcb    register file: read data and error   ``core_reset`` bench run, a read cut
           keep their value across a core       by a core reset ended without an
           reset                                error and returned 0
722255d    input: beats enter the retire        ``descriptor_lag`` bench run, 29.20
           buffer on arrival and are            GB/s on port 7 with the descriptor
           classified once their descriptor is  presented with the first beat
           at the head of the queue
8746029    granule check: the reader leaves a   ``fills`` bench run, 10 cycles for
           descriptor at the beat that ends     the first beat behind an early end
           its check, and a waiting cancel      with fills
           holds only reads beyond the first
           line
3133ff6    granule check: a second cancel       ``fills`` bench run, 12 cycles for
           waits in a spare register, not in    the first beat behind a short
           the compare                          packet during a long release walk
=========  ===================================  ====================================

1 Read across a core reset (cda2fcb)
====================================

``read_data`` and ``read_error`` were cleared by the core reset on the edge
that cleared ``ack`` and ``core_running``. The ``pclk`` side sees those two
only through their synchronizers, so for up to two ``pclk`` cycles it still
completed the access, with the cleared data and no error. The two registers
now load only when the core serves a request and take no reset. ``ack`` rises
only with that load, so they are never read before it.

The ``core_reset`` run reads ``ID`` and ``CHECK_EN`` (written with a value
from 0x01 to 0xFE) 49 times, with ``rst_n`` falling 12 to 60 ``clk`` cycles
into the access and held 16 to 36 cycles.

.. code-block:: text

   before  BENCH ERROR: [cycle 8349] read of 004 cut by a core reset 23 cycles into it:
           pslverr 0, data 00000000, expected 000000ca          (falls 23 to 42 failed)
   after   core_reset: 11 of 49 cut reads ended with pslverr    BENCH PASS

The failing window starts at a fall 23 cycles into the access in this bench,
where the filed case gave 29, since the ``pclk`` phase differs. The mixed
capture of old data and 0 at a ``pclk`` edge cannot be shown in RTL
simulation.

2 Input stall behind a late descriptor (722255d)
================================================

A beat left the input register and skid only once the port's queue held its
descriptor, which reaches partition k about 8 + k cycles after its acceptance.
With every descriptor presented in the cycle of its packet's first beat, the
input stalled after beats 0 and 1 of every packet while the retire buffer
stood empty. The input now writes each beat into the buffer on arrival (data,
tkeep, tlast and granules) and a second pointer classifies the written beats
in order once the descriptor is at the head (kind, check, check end, length
events). Each slot gains a second clock gate for the classification flags.

.. code-block:: text

   before  descriptor_lag: port 0 carried 32.00 GB/s, s0_axis_tready low in 32 cycles, longest 4
           descriptor_lag: port 7 carried 29.20 GB/s, s7_axis_tready low in 73 cycles, longest 11
   after   descriptor_lag: port k carried 34.13 GB/s, s{k}_axis_tready low in 0 cycles (every port)

With the descriptor 8 cycles ahead the stall was up to 3 cycles before the
change and is gone after it. The longest beat of a resident packet, by lead L
from the descriptor's acceptance to the first beat's acceptance, is
max(5, 13 + k - L) cycles before and after the change. After it, every beat of
a back-to-back packet carries that latency until the input pauses, where
before only beats 0 and 1 did. The partition grew from 37,556 to 38,209 cells
after synthesis (+0.9% of cell area), and its derived outline from 84.132 x
201.960 um to 84.456 x 202.770 um.

3 Resident beat behind an early end (8746029, 3133ff6)
======================================================

The reader read the next descriptor's first tag word only after it had left
the previous descriptor, once the compare had finished it, and after that
descriptor's cancel had been taken. It now leaves at the beat that ends the
check, from registered signals, and a waiting cancel holds back only reads
beyond the first line of the reader's descriptor, whose entry belongs to it
alone. A second cause showed in a new scene: every compare step that needs a
word stopped while a cancel waited, so a long release walk held up resident
beats. A second cancel now waits in a spare register.

The ``fills`` run times the first beat of a resident descriptor on ports 0
and 7, with fabric latency 20. A dash marks a scene written after that
commit.

==========================================  ======  =======  =======
Scene                                       before  8746029  3133ff6
==========================================  ======  =======  =======
behind an early end                         9       8        8
behind an early end, with fills             10      9        9
behind a fault, with fills                  9       9        9
behind a short packet during a long walk    \-      12       9
behind two early ends                       \-      13       13
behind two early ends after a long walk     \-      14       13
==========================================  ======  =======  =======

The filed case gave 10, 11 and 10 cycles for the first three scenes, one more
than this bench, whose cause was not found. The last two scenes still miss
the limit of 9: the reader needs four cycles from the beat that ends a
descriptor to the next descriptor's first tag word (leave, load, look up,
read), so each early end in a row adds three. They run outside the sign-off
bench by ``make early-end-pairs`` and are listed in ``signoff/pending``.

Not shown or not run: the model ``models/tag_fetch.m`` keeps one cancel
register and does not describe the spare. Its rule that the check waits until
a cancel's releases are done is not what the RTL does, which waits only until
the cancel is taken. A same-context descriptor whose line aliases a cancelled
entry still being released after its ring wraps was built as a scene and
checked correctly at fabric latencies of 1 to 16 cycles, because the walk
releases the entry about 18 cycles before the new descriptor's first read at
the earliest. That margin is one of timing, not of structure. The flop
``reader_first_line`` stuck at 0 is caught by no run of the sign-off bench.

4 Checks on the RTL at 3cde18d
==============================

Bench, coverage and mutants ran on the RTL of each change before its merge.

===================  ===================================================
Check                Result
===================  ===================================================
bench                every run passes, 12 runs in about 22 s
coverage             99.5% of lines, 99.1% of branches (3133ff6)
mutants              28 of 30, 19 of 20 in control (3133ff6, 722255d)
``make reset-sim``   pass
``make model``       both models pass, all three model mutants caught
===================  ===================================================
