..
   ==========================================================================
   top_retire_t24.rst : RETIRE repair of the top, its test and placement
   ==========================================================================

=================================================
Runs T24a and T24b: RETIRE Repair of the Top RTL
=================================================

1. Cause
========

Every RETIRE packet held the splice and the skip of both slots for one
cycle, whether it moved the oldest tag, named it or was discarded. The
splice was gated in ``psrt_top`` (``splice_run = ~retire_hold &
beat_space``), the skip in ``psrt_slot`` (``skip_run = ~ahead_valid &
~retire_hold``), and the slot's RETIRE branch of the token update took
precedence over every update of the splice and the skip. RETIRE traffic
therefore took replay cycles, against the four IDs a cycle and the
latency bound of the interface definition, section 5.4. The distributor
may send RETIRE at any rate (section 4.4).

2. Fix
======

The splice and the skip now run in every cycle. The slot applies the
RETIRE's moves to the values that the splice and the skip leave: the token
is marked done, the following and the registered next batch are dropped or
moved up, and the cursor moves to the new oldest tag, each only where it is
older than that tag. The skip result's compare with the new oldest tag is
formed on every candidate beside the search (head and next run of each
core, the cursor steps) and selected with the result.

The committed form was proved equivalent to a plain form that applies the
moves in one block after the update (Yosys ``equiv_make``,
``equiv_simple``, ``equiv_induct`` on ``psrt_slot``: 1,228 cells proved,
0 unproven; with one term of the committed form changed, 1 unproven).

3. Test
=======

``test=retire_flow`` loads both slots with one long bin each, raises
``rp_ready`` and sends RETIREs that move the oldest tag, name it, or lie
256 to 1023 tags ahead, in every cycle and then in every second cycle.
It checks four IDs in every cycle under the rule of section 5.4, and in
two rounds sends records that are current on arrival while RETIREs run.
The bench holds twelve runs at most, so the test follows ``test=retire``
after a reset in the same run (``+test=retire +then=retire_flow``).

The table compares the two RTLs at seed 1 (the figures were the same at
seeds 1 to 100).

=============================================== ============= ============
Figure                                          Before        Repaired
=============================================== ============= ============
IDs a cycle, RETIRE in every cycle              0.00          4.00
IDs a cycle, RETIRE in every second cycle       2.02          4.00
Cycles checked without four IDs                 189 of 289    0 of 329
Latency of a current record, RETIRE every cycle 95 cycles     6 cycles
Run verdict                                     BENCH FAIL    BENCH PASS
=============================================== ============= ============

The other eleven runs pass on both RTLs at seed 1, and on the repaired
RTL at seed 2 as well.

4. Function Sign-off
====================

``make ci-function`` on f6bfaf9 (lock, design, bench, coverage and
mutants at both levels):

.. code-block:: text

   psrt_part  mutants  86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
              control  95 % (at least 70), 19 of 20 caught
   psrt_top   mutants  86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
              control  95 % (at least 70), 19 of 20 caught
              pending  nothing fails under the pending row psrt_top:mutants: remove the row

The top's draw changes with its RTL. Mutant 26 now lies in the new
compare of the slot (``next_age`` of core 4) and ``test=beats`` catches
it. The survivors are 0, 9, 21, 22 and control 99, whose reasons stand
in the record of the earlier draw.

5. Placement
============

Both RTLs were taken through the top's synthesis and placement stages
(``make place-top``) against the placed partition's views, the views that
CI uses, since the routed partition was not yet rebuilt. T24a is the RTL
before the repair, T24b the repaired RTL, with the same scripts.

=================================== ============== ==============
Figure                              T24a           T24b
=================================== ============== ==============
Cells at synthesis                  26,075         29,786
Setup before timing repair          -154.2 ps      -142.3 ps
Violating endpoints before repair   359            365
Worst endpoint before repair        ``u_part0/``   ``gen_slot[1].``
                                    ``pop_count``  ``u_slot.token``
Setup after repair and legalizing   +0.7 ps        +1.6 ps
Worst window loop slack             +1.0 ps        +1.7 ps
Design area                         80,953 um2     81,687 um2
=================================== ============== ==============

The repaired slot's token and cursor paths need more sizing (1,008 cells
resized against 242 in the first repair), and the top grows by 3,711 cells
and 734 um2, within the limit of 32,000 cells. The window loop is not
worse.

6. Not Run
==========

Neither the base top nor the ECO revision was routed with the repaired
RTL, so T23 and E5 remain the last layouts, and they are of the RTL
before the repair. The routed partition was rebuilt on this machine from
a clean checkout while these runs went on.
