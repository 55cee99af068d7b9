..
   ==========================================================================
   part_route_p8.rst : wider queue channels and cell padding in the partition
   ==========================================================================

==================================================
Runs P6 to P10: Queue Channels and Cell Padding
==================================================

1. Runs
=======

Detailed routing of run P4 stalled among queue 0's run list and head
window, south of the channel between the queue's two register file banks
(run record ``part_route_p4.rst``). Four variants of P4 were run side by
side from the floorplan, with P4's synthesis and 4 threads each, and
judged at placement and global route. A fifth took P8's tree stage into
global route with less of M2 and M3.

======= ===================================================================
Run     Change from P4
======= ===================================================================
P6      Queue channels 28.08 um wide instead of 20.088 um, so that the
        inner banks stand 8 um nearer the partition centre
P7      P6 and one site of padding right of every cell, in global and
        legal placement (density 0.72)
P8      One site of padding right of every cell, same floorplan as P4
P9      P8 and one more site each side of the head-window cells in legal
        placement
P10     P8's tree stage, global route with 40% of M2 and 35% of M3 held
        back (30% and 25% in P4)
======= ===================================================================

2. Results
==========

The table gives the figures at SS with 5% OCV, read from placement
estimates up to the tree stage and from global-route estimates after.
The hold slack is the worse of SS and FF.

============================= ========== ========== ========== ==========
Figure                        P4         P6         P8         P9
============================= ========== ========== ========== ==========
Placed setup WNS, global      n/a        -86.0 ps   -16.6 ps   -16.6 ps
Placed setup WNS, legal       -13.2 ps   -104.1 ps  -33.3 ps   -33.3 ps
Placed setup TNS, legal       -587.2 ps  -51.2 ns   -3.91 ns   -3.91 ns
Tree setup WNS                -12.3 ps   stopped    -20.5 ps   -20.2 ps
First global route overflow   8          n/a        0          4
Global route setup WNS        -25.8 ps   n/a        -28.3 ps   -4.1 ps
Global route setup TNS        -486.6 ps  n/a        -1,428.9   -4.4 ps
Global route hold WNS         +10.0 ps   n/a        +10.0 ps   -59.8 ps
Overflow after repair         8 (10)     n/a        1 (1)      25 tiles
Cells after global route      41,639     n/a        41,696     41,626
SLVT share                    32.6%      n/a        33.2%      32.7%
============================= ========== ========== ========== ==========

With the wider channels (P6, P7) the inner banks close off the centre
column, and the export logic there is cut off from both queues. The worst
paths run from ``u_export.id_select_q`` to the ``win_id`` pins and from
``u_export.pop_select`` into the run lists, 86 to 104 ps short (P7: -105.9
ps after legalization). Both runs were stopped after placement.

Padding (P8) costs 20 ps of placed slack and leaves the global route with
one overflowing tile, at x = 28 um, y = 2.5 um, among head-window nets
of queue 0. The extra padding of the head-window cells (P9) changed
little in placement and left 25 overflowing tiles.

3. Detailed Route
=================

The router's count after each iteration (6 threads) is compared with the
runs before.

========== ========== ========== ==========
Iteration  P3         P4         P8
========== ========== ========== ==========
0          38,638     43,355     41,267
1          18,244     21,683     21,788
2          17,421     21,481     21,051
3          4,977      7,246      6,884
4          not read   not read   4,308
5          2,070      3,362      2,891
6          not read   not read   2,262
7          1,514      2,159      1,763
8          not read   not read   1,452
9          1,108      1,530      1,237
10         stopped    stopped    987
11                               772
12                               653
13                               552
========== ========== ========== ==========

The report after iteration 5 (``reports/droute_drc.rpt-5.rpt``) holds
2,891 markers, again mostly end-of-line keep-out (1,274) and shorts (801)
on M2 (1,518) and M3 (707). They lie where P4's did: 1,383 between x = 20
and 30 um below y = 30 um, 297 above queue 0's inner bank and about 620
in queue 1's mirror region. Queue 0's run list (2,504 references) and head
window (1,431) are named most. The cell density in that box (59%, 19
signal pins a square micron) is no higher than in the box east of it,
which holds no marker, so the wires that pass through the box on their
way from the queue channel to the export logic and the window pins set
the count, not the cells in it.

4. Less of M2 and M3
====================

P10 held back 40% of M2 and 35% of M3 at global route, to move wires
from the crowded lower layers onto M4 and M5 (54% and 38% used in P4).
Its first global route ended with 824 overflows (M2 and M3 short of
tracks over the whole queue logic), so it was stopped in the repair
rounds of the global-route stage.

5. Detailed Route to the End
============================

P8's first detailed route ended with its machine session, in iteration 14,
and wrote no database, since the router writes one only when it ends. Two
runs took P8's global-routed database again (scripts of 95424bf):

======= ===================================================================
Run     Detailed route
======= ===================================================================
P8R     The router's own bound of 64 iterations, 14 threads
P8B     Bounded by ``PART_DROUTE_ITERATIONS=12`` (iterations 0 to 12), 10
        threads, then extraction, ECO, final stage, GDS and views
======= ===================================================================

Both gave the counts of the first run at every iteration they shared (the
table in section 3), so the router repeats itself across thread counts
on this database. P8R went on to 495, 434, 322 and 286 after iterations
14 to 17. Its single-threaded tails took 20 to 35 minutes an iteration,
and it was stopped in iteration 18 when the final stage of P8B needed its
memory (P8B's router check after fill took 36 GB). P8B ended with 653
violations after iteration 12 and no antenna violation.

6. P8B: Final Database and Sign-off
===================================

The ECO stage swapped 93 cells to a faster flavor (``flow/psrt_part/eco.tcl``;
2,705 cells near a hold miss were held). The final stage then read, with
its own extraction after fill:

=================================== =====================================
Figure                              P8B final (flow's reports)
=================================== =====================================
Setup WNS, SS                       +10.5 ps, TNS 0
Hold WNS, SS / FF                   +12.6 ps / -6.0 ps (TNS -7.7 ps)
Router rule markers after fill      1,381 (733 end-of-line keep-out, 190
                                    spacing, 147 shorts, 119 end-of-line
                                    spacing, 92 corner spacing, 63 minimum
                                    width; 634 on M2, 437 on M3)
Design area, utilization            6,151 um2, 66%
Flavors of the logic cells          LVT 14.2%, RVT 52.3%, SLVT 33.5%
Instances with fill                 99,301
=================================== =====================================

The FF hold miss runs from ``u_input.beat_data[23]`` into the write data
of ``g_queue[1].u_queue.u_bank1.u_macro``, whose clock arrives 45 ps after
the flop's, against the register file's 50 ps hold time.

The full ``signoff`` run of the partition on P8B is recorded in
``runs/signoff_p8b.txt``.

7. Open
=======

- The router's last violations. A second ``detailed_route`` on P8B's
  routed database (run P8C, 6 threads) did not continue from the wires:
  with the guides in the database it assigned tracks to every net again,
  began a new iteration 0, and reported ``[ERROR DRT-1231] Pin
  g_queue\[0\].u_queue.u_runs.length_q\[1\]\[2\]$_SDFFE_PP0P_/SE does
  not have access point``; it was stopped after 20% of that iteration. A
  route to the end therefore needs one run of the whole router (P8R's
  pace: about 17 iterations in 5 hours on 14 threads, 286 violations
  left) or a change of the queue-0 region.
- Port buffers (149 ports meet logic directly, sign-off's electrical
  check) and the FF hold miss into the register file need a new
  placement and route.
- P9 was stopped in its first iteration (42,753 violations) to free the
  threads for P10.
