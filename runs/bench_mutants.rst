===========================
Bench and mutants, B1 to B2
===========================

Both runs were ``signoff run signoff/tag_checker.toml --only bench,mutants``
on 8 cores. Mutants are single-bit faults of the RTL as Yosys reads it, drawn
30 over all modules and 20 in control logic.

1 First mutant run (B1)
=======================

The first attempt hung on every run with no mutant switched on. A write of
``slot_first_entry`` at a variable part-select in ``stride_predictor`` was
lost when Yosys's netlist of the RTL ran in Verilator, so each port stopped
after its first descriptor. The write now uses constant slot indices.

B1 then caught 24 of 30 mutants over all modules, below the bar of 26, and
17 of 20 in control logic:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 749 s
         fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
         note: survivor 96 (control): rtl/tag_line_store.v:76: u_port6.u_stride_predictor.release_valid stuck at 0 ...

Most survivors sat on ports that the directed cases did not use (ports 1, 2,
4, 5 and 6), or changed what the bench did not observe although the
specification defines it: which lines are fetched, which port a DISCARD
affects, and how long a ready completion may wait behind other ports.

2 Better tests (B2)
===================

The bench now checks every port's tag requests against the stride rule, runs
the cancellation and discard cases on every context of every port, wraps
every ring of entries several times, and bounds how many completions of other
ports may overtake a ready one (40). The RTL was not changed.

The following table gives the figures before and after.

====  =============  ==============  =====================
run   all modules    control logic   bench time (11 runs)
====  =============  ==============  =====================
B1    24 of 30       17 of 20        11.6 s
B2    28 of 30       20 of 20        21.8 s
====  =============  ==============  =====================

Two mutants of B2 survive, both on the reset value of ``slot_count`` in the
predictor (mutants 22 and 28). The count is written when a descriptor's
fetch finishes, before any cancel can read it, so neither is expected to
change an output, but the prover did not finish on them. They stay listed as
survivors.

At four stream contexts, with the bench's cases laid out for rings of 16
entries, the mutant run on the sources of commit f105e34 again caught 28 of
30 and 20 of 20. Its survivors are 22 and 29, both on ``slot_count``.

On the RTL of commit 5d37781 (twelve channel-input gates) and again on that
of commit 91ae5c8 (the gates enabled by the registered reset), ``make
mutants`` caught 28 of 30 and 19 of 20 in control, in 535 s on 8 threads
for the latter. The survivors of all modules are still 22 and 29. The
control survivor is mutant 98, the test enable of
``u_port7.g_desc_input[0].u_desc_input_gate`` stuck at 1. At 91ae5c8 it
only keeps that gate open while the partition is in reset, when
``desc_valid_q`` is held at 0 and nothing reads the unreset descriptor
registers, so no bench at either level can tell it apart from the design.
It stays listed as a survivor.
