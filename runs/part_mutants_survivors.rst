..
   ==========================================================================
   part_mutants_survivors.rst : partition mutants that no legal input reaches
   ==========================================================================

=====================================
Surviving Mutants of the Partition
=====================================

1. Result
=========

Mutants 5, 14, 17 and 19 of the partition draw (``signoff run
signoff/psrt_part.toml``, default seed) change no output of ``psrt_part``
under inputs that the interface definition allows. The top testbench
cannot catch them with any stimulus or check, and it is left unchanged.
The mutants and the condition that each one needs are listed below.

====== ================================ =========================================== ==========================
Mutant Inserted change                  Needed to show                              Legal input reaches it
====== ================================ =========================================== ==========================
5      Queue 1, bank 0, ``wmask_in``    A read of SRAM bit 62 that reaches logic    Never, bit 62 has no reader
       bit 62 inverted
14     Queue 0, ``run_at[3]`` in the    No-pop status (k = 0) with the head moved   Never, needs ``pop_count``
       k = 0 next run terms             two entries                                 of 5 to 7
17     Queue 0, ``beyond[4][0]`` in     No-pop status with the head moved one       Never, as above
       the k = 0 lane mask              entry
19     Queue 1, lane mask of the k = 0  No-pop status with the head moved two       Never, as above
       ``window_records_d`` term        entries
====== ================================ =========================================== ==========================

2. Mutant 5
===========

The label names the net ``write_mask[32]``, which carries all of bits 63:32
of the mask. The inversion itself sits on pin bit 62 of
``g_queue[1].u_queue.u_bank0.u_macro`` (``mutants/mutated.v``, ``assign
_04051_ = _12144_[1] ^ _04211_[5]``, bit 62 of the ``wmask_in``
concatenation). The macro model writes each bit under its own mask bit, so
the mutant changes bit 62 of the stored words and nothing else. Bit 62 is
bit 8 of the batch tag of the upper record. The head window keeps IDs
alone and the run list takes its tags from the core beat, so the tag
fields of the read data (bits 63:54 and 31:22) have no reader.

A Yosys script checked this on the flattened RTL with the macro as a
black box. The read data of queue 1, bank 0 is cut into an input port,
mapped to gates and split into bits, and the cells that read each bit are
counted. The counts are given below, and the script asserts none for
bit 62 and some for bit 32.

=========== ====================== ===============
Read bits   Field                  Reading cells
=========== ====================== ===============
63:54       Tag, upper record      0
53:32       ID, upper record       2 each
31:22       Tag, lower record      0
21:0        ID, lower record       2 each
=========== ====================== ===============

A netlist with the same inversion moved to pin bit 32 (ID bit 0 of the
upper record) fails all twelve bench runs at the first record that lands
in the upper half of an even word of slot 1. The record data of the bench already
catches a write mask fault on any bit that is read.

3. Mutants 14, 17 and 19
========================

All three sit in the run status for a pop count of 0. In
``mutants/mutated.v`` their terms are selected by ``_02408_`` (queue 0) and
``_01985_`` (queue 1), the head selects that give ``3'h1`` at a bin end
marker, which only the k = 0 select does. Mutant 14 is the head position 2
term of ``next_valid_d[0]``, ``next_tag_d[0]`` and ``next_length_d[0]``,
mutant 17 the head position 1 lane mask of
``window_records_d[0]`` and mutant 19 the head position 2 lane mask of
``window_records_d[0]``.

With no pop the head leaves entry 0 only when entry 0 is a run whose end
lies at or behind the pop pointer after the pending pop
(``!beyond[0][0]``). After reset ``pop_select`` of each slot is one-hot for
every ``pop_count`` from 0 to 4, and ``removed`` takes out every run that
the status of that same pop emptied. A run holds at least one record and
the run ends rise along the list, so the entry that becomes entry 0 always
ends ahead of the pop pointer. A ``pop_count`` of 5 to 7 leaves
``pop_select`` with no bit set, which clears ``taken_onehot`` and with it
every ``beyond`` bit, and this is the only way in. The interface limits
``pop_count`` to 0 to 4 (interface definition, section 8). The sign-off
proofs reach the mutants in five or six frames because they start from
zeros and leave ``pop_count`` free.

The simulation evidence is listed below. A counter bound to
``psrt_part_runs`` and counts the cycles in which the no-pop
status moves the head.

================================================ ============= ==========
Runs                                             Queue cycles  Head moves
================================================ ============= ==========
Top bench, twelve runs, RTL                      710,832       0
Partition bench, random, seeds 3 to 32           1,202,636     0
Partition bench, count up to 4 in 3% of cycles   452 to 2,706  0
Partition bench, ``pop_count`` 5 in 2% of cycles 25 to 45      1 or 2
================================================ ============= ==========

The third row ignores ``win_count`` but keeps the count within 4, and the
fourth sends the illegal count 5. Both variants fail the partition bench
within a few dozen cycles, as they should.

The mutant netlist with the RTL partition in lockstep beside every
instance shows no output difference in any of the
twelve runs for mutants 5, 14, 17 and 19, while mutants 11 and 21 differ
within the first 1,400 cycles of ``test=latency``. In the partition bench
with ``pop_count`` 5 (seeds 1 to 8) mutant 14
differs in seed 4 at cycle 42 (``win_next_valid`` 10 against 11), and
mutants 17 and 19 show no difference before those short runs stop.

4. What Was Not Kept
====================

The Yosys script, the counter, the lockstep harness and the bench
variants with out-of-range pop counts were analysis aids of this record
(on main at 1a993db, partition RTL of 4a3f66e) and are not in the
repository. The sign-off run that drew the mutants, with the bench
unchanged, read 24 of 30 by the top testbench alone and 26 of 30 with
the partition's own bench (control 19 of 20). Closing the release bar
needs either a proof under the legal ``pop_count`` range, which the
sign-off command's equivalence step does not take, or a partition change
after the freeze. Neither was made.
