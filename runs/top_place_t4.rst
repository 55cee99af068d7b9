..
   ==========================================================================
   top_place_t4.rst : top placement with the pop slices
   ==========================================================================

=================================================
Runs T4 and T5: Top Placement with the Pop Slices
=================================================

1. Runs
=======

Both runs placed the RTL of commit 5e92806 with 4 threads, on the
partition views of run P2 (placed partition, ideal clocks). In that RTL
the skip keeps the batch after the following one in registers and searches
one-hot with precomputed cursor sums, and ``psrt_pop_count`` is replaced by
one ``psrt_pop_slice`` per partition and an OR merge of the room that the
token owner leaves to the following batch. T4 used ``place.tcl`` as
committed. T5 added an inclusive region for each slice, a strip of
6 x 53 um in the spine right under the partition's window pins, so that
global placement keeps the slice beside its partition.

2. Results
==========

The table compares the placed timing of both runs with run T2. The window
loop is given as the worst path into each partition.

=========================== ============= ============= =============
Figure                      T2            T4            T5 (regions)
=========================== ============= ============= =============
WNS                         -152.3 ps     -69.9 ps      -132.0 ps
TNS                         -17.2 ns      -1.83 ns      -21.2 ns
Skip path, worst            -152.3 ps     -51.0 ps      -132.0 ps
Window loop, ``u_part0``    n/a           -65.1 ps      -72.0 ps
Window loop, ``u_part4``    -71.6 ps      -69.9 ps      -66.2 ps
Window loop, ``u_part1``    n/a           -4.0 ps       -46.2 ps
Window loop, ``u_part6``    n/a           +16.0 ps      -60.5 ps
Top cells, placed           n/a           34,847        n/a
Utilization                 84%           84%           85%
=========================== ============= ============= =============

3. Paths
========

In T4 the placer put every slice between x = 277 and 331 um, next to the
slot sequencers at x = 240 um, so the window loop of the west partitions
crosses half the die twice. The worst loop path of T4 ends on a single
buffered wire of 154 ps back to ``u_part4``::

   u_part4/win_head_tag[9] (psrt_part)                      281.4
   gen_pop[4].u_pop_slice/_221_/Y (AO21x2_ASAP7_75t_SL)     642.7
   u_room_merge/_13_/Y (OR4x2_ASAP7_75t_SL)                 744.7
   gen_pop[4].u_pop_slice/_213_/Y (AO221x2_ASAP7_75t_SL)    931.3
   u_part4/pop_count[0] (psrt_part)                        1120.3
   slack (VIOLATED)                                          -69.9

In T5 the slices stayed beside their partitions, but the room merge and
its fan-out to the eight slices still cross the die, and the loop of the
partitions next to the centre became worse. The skip's search also lost
61 ps, since its cells were pushed out of the slice strips. T5 was
rejected and the regions were taken out again.

4. Cause and Next Step
======================

The window loop carries the token owner's remaining room to the slice of
the following batch's partition in the same cycle. Between the two end
partitions of a row that is about 330 um of wire, whatever the slices'
placement, on top of about 490 ps of slice and merge logic. Closing it
needs fewer logic levels between ``win_`` and ``pop_`` (for example, the
room sent as a thermometer code computed in the partition beside its
run-length registers) or lower-resistance layers (M6 and M7) for the
spine's long wires, not placement alone.

The partition's own share of the loop is as large as the top's. In the
views of run P2 the ``win_`` outputs are valid 281 ps after the clock and
``pop_count`` needs 134 to 224 ps of setup, so about 450 ps of the period
stay inside the two partitions of a loop path. Registering the exported
run status at the pins, computed from the window's next state, would cut
the first share to a clock-to-output delay, at the cost of logic in the
partition's own ``pop_`` path.
