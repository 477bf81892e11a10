============================
RTL changes after the freeze
============================

The RTL was first frozen at commit f105e34. Every change since then is listed
below with the report, review or failing test that gave its reason. The RTL
is frozen at commit 150970b.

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
3aea908    granule check: the first two tag     ``fills`` bench run, 12 to 18
to         words of each of the next four       cycles for a resident beat behind
150970b    descriptors read ahead into a        two or three early ends in a row;
           store; a waiting cancel holds        placement of the partition for
           reads only in its own context;       the last two commits
           output: a dropped last beat no
           longer waits for the output to
           empty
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

4 Resident beat behind early ends in a row (3aea908 to 150970b)
===============================================================

The ``fills`` run now times every beat of a resident 1 KB descriptor B right
behind two or three two-beat packets in a row of four-line descriptors
(contexts 0, 3 and 0), each ending short at its second beat or faulting at
its first, with B in context 1 starting at varied beats of its line. With
fills, the responses of a 24 KB descriptor are let go 10 to 13 cycles ahead,
so that they take the banks while B is checked. These scenes run in the
sign-off bench and replace the two scenes that ran outside it.

Three causes showed, one behind the other:

- The reader started on a descriptor's words only once it had left the one
  before, and took four cycles to the first word (leave, load, look up,
  read). Commit 3aea908 added a prefetch that reads the first word of each
  of the next four descriptors into a store, on bank cycles that the reader
  leaves free. Its own lookup port took the partition from 38,296 to 45,073
  cells after synthesis, so commit 3bc81e8 shares the reader's port.
- With the first word stored, B's second beat still waited where B started
  on the last beat of a tag word: the reader reached B's second word only
  four cycles after the previous packet ended, and a waiting cancel held
  back that word where it lay in B's second line. The store now holds two
  words a descriptor and the reader starts at the third. A waiting cancel
  holds back reads beyond the first line only in its own context's ring,
  since the rings of other contexts cannot alias its entries.
- Each packet that faulted cost two cycles more, because the output held its
  dropped last beat until the output was empty, so that the packet would not
  complete before its null beat was taken. The packet end now moves to the
  youngest beat still in the output stage.

Two commits then shortened new paths that placement found, with the bench
figures unchanged. On 0369d65's RTL the placed partition repaired setup only
to -2.7 ps at SS with ideal clocks (P26 and P27: +9.9 ps), on the descriptor
pointer's fanout to the store's word select and the prefetch pointer's
fanout to its descriptor view, after the lookup owner's choice had already
been registered (1a80a16, -36.8 ps at ``hit_q`` before). Commit 150970b
picks the stored word by a one-hot register of its own, builds the view as
an AND-OR over the decoded pointer, and keeps at entry whether a descriptor
needs a second word. Its placement reads +0.3 ps, on the compare path from
the banks that also bounds P26 and P27.

The longest beat of B, on ports 0 and 7 alike, limit 9 cycles:

==========================================  ========  ===================  ===========
Scene                                       3cde18d   3aea908 and 3bc81e8  from 0369d65
==========================================  ========  ===================  ===========
behind two early ends                       12        10                   5
behind two early ends, with fills           14        10                   5
behind two early ends after a long walk     15        15                   5
behind three early ends                     15        14                   7
behind three early ends, with fills         18        15                   7
from byte 992 behind a fault, with fills    10        8                    5
==========================================  ========  ===================  ===========

The first beat behind one early end, one early end with fills, one fault with
fills and a short packet during a long walk now takes 5 cycles in each
(8, 9, 9 and 9 at 3cde18d). Behind three early ends the compare holds the
third packet's end for one or two cycles until the first of the two waiting
cancels has been taken; the bench counted those stall cycles. The cold miss
of the ``predictor`` run takes 102 cycles (101 at 3cde18d), so the design's
own registers take 37 cycles of the fetch loop. The partition synthesizes to
41,864 cells and 8,453.9 um2 at 0369d65 and to 41,672 cells and 8,408.4 um2
at 150970b (38,296 and 7,904.3 um2 at 3cde18d).

Not run: B in the context of a packet that ended early, where a waiting
cancel holds back B's reads beyond its first line; four or more early ends
in a row. The models ``models/tag_fetch.m`` and ``models/check_pipeline.m``
describe neither the store nor the per-context cancel hold.

5 Checks on the RTL at 150970b
==============================

Bench, coverage and mutants ran by ``signoff run signoff/tag_checker.toml
--only lock,design,bench,mutants,coverage -j 6`` on the RTL of 150970b.

===================  ===================================================
Check                Result
===================  ===================================================
bench                every run passes, 12 runs; random seeds 1 to 8 pass
coverage             99.6% of lines, 99.2% of branches
mutants              28 of 30, 19 of 20 in control; survivors 22 and 29
                     on ``slot_count``, 99 a clock gate's test enable
                     stuck at 1
``make reset-sim``   pass
``make model``       both models pass; they describe neither the store nor
                     the per-context cancel hold, and their mutants were
                     not run
===================  ===================================================
