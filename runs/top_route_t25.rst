..
   ==========================================================================
   top_route_t25.rst : top of the repaired RTL built by make, to global route
   ==========================================================================

=====================================================
Run T25: Top of the Repaired RTL to Global Route
=====================================================

1. Run
======

T25 is ``make groute-top`` from an empty top build folder with the RTL of
f6bfaf9 (the RETIRE repair) and the views of the rebuilt partition P17,
with the scripts of af747b4 and ``TOP_THREADS`` at 4. Synthesis,
floorplan, pins, grid, scan, placement, clock tree and global route took
41 minutes. The detailed route was started after it and had not ended
when this record was written.

2. Results
==========

The table gives the stage reports of T25. Setup is at SS in mode func.

=================================== ====================================
Figure                              T25
=================================== ====================================
Cells at synthesis                  29,786
Placement, setup before repair      -139.0 ps (``u_part3/pop_count[0]``)
Placement, setup after repair       +2.7 ps
Placement, window loop, worst       +3.4 ps (into ``u_part4``)
Clock tree, setup                   -26.6 ps (``u_part5`` into ``u_part3``)
Clock tree, hold SS and FF          +27.2 ps and +10.0 ps
Clock tree, register skew SS        49.2 ps
Global route, overflow              0 (M2 28.6% used)
Global route, setup before repair   -56.9 ps (``gen_slot[1].u_slot.cursor[9]``)
Global route, setup after repair    -33.6 ps, TNS -677.6 ps, 66 endpoints
Global route, hold SS and FF        +30.4 ps and +10.0 ps
Design area after global route      81,738 um2
=================================== ====================================

The worst endpoints after the global route's repair are the slot paths
that the RETIRE repair lengthened, not the window loop:

.. code-block:: text

   u_part0 -> u_slot_arbiter.select_b[2]            -33.6 ps   (follow_owner_d)
   u_part0 -> u_slot_arbiter.select_b[7]            -28.0 ps
   u_part7 -> gen_slot[0].u_slot.follow_tag[9]      -27.4 ps
   u_part0 -> u_slot_arbiter.select_b[6]            -25.4 ps
   u_part6 -> gen_slot[1].u_slot.cursor[9]          -23.6 ps
   u_part0 -> gen_slot[0].u_slot.follow_owner[2]    -21.9 ps

Each runs from a partition's window outputs through the skip search into
the following batch's tag or owner or the cursor. The RETIRE repair put one
more select after the search on each: whether the picked candidate is
older than the new oldest tag, which arrives with the search result. T12,
the last top built from synthesis on the RTL before the repair (scripts of
f1e19cf), read +0.1 ps at global route.

3. Trial on the Slot Paths
==========================

A trial moved the RETIRE's choice ahead of the search: each candidate of
the skip (the head or next run of each core, each cursor step) carries the
value that it would have after the RETIRE, so the search only selects.
The form was proved equivalent to that of f6bfaf9 (Yosys ``equiv_make``,
``equiv_simple``, ``equiv_induct``: 1,186 cells, 0 unproven) and passed
the twelve bench runs at seed 1. Built the same way as T25, it gave the
figures below, and it stands on branch ``retire-timing`` (3df9bbc), not
on main. Its global route was stopped after the clock tree stage.

=================================== ============== ==============
Figure                              T25            Trial
=================================== ============== ==============
Cells at synthesis                  29,786         31,816
Placement, setup after repair       +2.7 ps        +0.5 ps
Clock tree, setup                   -26.6 ps       -50.9 ps
Worst endpoint at the clock tree    ``u_part5`` to ``gen_slot[1].``
                                    ``u_part3``    ``follow_tag[8]``
=================================== ============== ==============

The copies of each candidate load the search's outputs and add 2,030
cells, close to the limit of 32,000, so the trial makes the slot paths
longer, not shorter.

4. Open
=======

The detailed route and the later stages of T25 (repair on extracted wires,
flavor swaps, window loop repair, layer and chain stages) did not run to
their end in this session, so whether the repair stages close the 33.6 ps
on the slot paths is not known. Other remedies not tried: a register
stage on the following batch's owner ahead of the slot arbiter, which
would cost a cycle at every batch change, or leaving the tag and owner of
a following batch that the RETIRE drops as the search picked them. The
second changes the registered owner of a following batch that is not
valid. The lanes, pop counts and rooms that read ``select_b`` are gated by
``follow_valid``, but the ID lanes and the finish terms of the splice read
it directly, so it needs a proof over the top's states before it can be
used.
