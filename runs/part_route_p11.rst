..
   ==========================================================================
   part_route_p11.rst : register file columns and the first clean route
   ==========================================================================

=====================================================
Runs P11 and P12: Register File Columns
=====================================================

1. Cause
========

Every partition run up to P8 placed the four register files in a band
across the middle of the core, each queue's logic in a 20 um channel
between its two banks. The macros block M1 to M4, so the band cut every
horizontal track over 35 um of the height, and the queue wires reached the
export logic and the window pins only through the channel mouths. The
router's markers stayed there in every run (records ``part_route_p4.rst``
and ``part_route_p8.rst``), and P8's full route took about 5 hours to reach
286 violations.

2. Runs
=======

Both runs stack each queue's two banks in one column against a side edge,
queue 0 in the west and queue 1 in the east, pin edges facing the core and
the columns centred on the height (``flow/psrt_part/macros.tcl``). The same
commits also put a buffer on every port but ``clk`` (sign-off had found 149
ports without one) and raise the hold margin of the global-route stage from
10 to 25 ps, since P8B missed hold into the register files by 6 ps at FF.

======= ===================================================================
Run     Scripts and netlist
======= ===================================================================
P11     Scripts of 65f844c, P8's synthesized netlist, 8 threads
P12     Scripts of e83defc, new synthesis that maps the register arrays to
        flops word by word (``flow/psrt_part/synth_arrays.tcl``), 6 threads
        to global route and 10 in detailed route
======= ===================================================================

3. Placement and Global Route
=============================

The table gives the figures at SS with 5% OCV from the flow's reports.

=============================== ============ ============ ============
Figure                          P8           P11          P12
=============================== ============ ============ ============
Placed setup WNS, legal         -33.3 ps     -31.2 ps     -28.1 ps
Placed setup TNS, legal         -3,908 ps    -320.8 ps    -1,906 ps
Tree setup WNS                  -20.5 ps     -1.3 ps      -10.5 ps
First global route, runtime     12 min 12 s  33 s         48 s
First global route, wire length 434,426 um   372,383 um   386,689 um
First global route, M2 to M5    59.3%        50.5%        52.9%
Overflow after repair           1            0            0
Global route setup WNS          -28.3 ps     -13.9 ps     -17.0 ps
Global route hold WNS, FF       +10.0 ps     +23.9 ps     +24.0 ps
Instances after global route    41,696       43,917       44,166
=============================== ============ ============ ============

The columns take 11 to 14% off the wire length, and M4 and M5 carry 48%
and 25% of their tracks against 55% and 38% in P8. P12 has 0.8% more
cells than P11 from the word-by-word arrays. Port buffers and the larger
hold margin add about 2,200 instances, 420 of them hold buffers at global
route.

4. Detailed Route
=================

P11's route was stopped in its second iteration to give P12 the threads.
The router's count after each iteration is compared below.

========== ========== ========== ==========
Iteration  P8         P11        P12
========== ========== ========== ==========
0          41,267     28,528     29,347
1          21,788     stopped    12,104
2          21,051                11,482
3          6,884                 1,676
4          4,308                 623
5          2,891                 283
6          2,262                 182
7          1,763                 84
8          1,452                 69
9          1,237                 69
10         987                   26
11         772                   26
12         653                   0
========== ========== ========== ==========

P12 routed without violation after 13 iterations in 1 h 17 min on 10
threads (16.5 GB peak), and ``check_antennas`` found nothing.

5. ECO and Final Stage
======================

The threshold-voltage ECO swapped 177 cells, with 8 cells held for hold.
The figures are the flow's own, with the SPEF read for each corner.

=============================== ================ ================
Figure                          Before ECO       Final
=============================== ================ ================
Setup WNS, SS                   -46.4 ps         -5.1 ps
Setup TNS, SS                   -2,485 ps        -14.6 ps
Hold WNS, SS / FF               +53.7 / +18.6 ps +24.1 / +4.9 ps
Flavors (LVT, RVT, SLVT)        n/a              12.4%, 56.0%, 31.6%
Design area, utilization        n/a              6,297 um2, 67%
Instances with fill             n/a              104,424
=============================== ================ ================

The remaining setup misses are output ports against their budget, for
example ``u_export.pop_select[4]`` to ``win_next_tag[5]``, whose path now
passes the port buffer.

The router's own rule check after fill (``drt::check_drc``) was killed by
the kernel at 44 GB on this 47 GB machine, after the final database, DEF
and netlist had been written. It was taken out of the final stage, because
sign-off's DRC covers the same layout.

6. Flavor ECO and Open Nets
===========================

P12's first sign-off run found 503 of 42,931 nets open, for example
``g_queue[0].u_queue.u_runs._06358_ (..._17023_/A on M1 at 31.248 57.978
um does not reach ..._13888_/A)``, although the router had ended without a
violation. A comparison of ``5_2_droute.odb`` and ``5_3_eco.odb`` showed
that exactly 503 nets had lost their wires in the ECO stage, which are the
nets of the 177 swapped cells: ending the global router's incremental mode
takes the wires off every net that the swaps touched. P8B's 298 open nets
after 93 swaps had the same cause and had been put down to the bounded
route. The ECO now applies its swaps to a fresh copy of the routed
database and stops if any net of two or more pins is left without wires
(0 in run P12E, 503 when the check is run on P12's ECO database).

7. Sign-off of P12E
===================

The full ``signoff`` run on P12E (scripts, RTL and testbench of 94d55f8,
excerpt in ``signoff_p12e.txt``) ends ``SIGNOFF OPEN psrt_part (not signed
off): 23 passed; open: mutants, slack, electrical``. Routing, DRC, LVS,
parasitics, gate-level simulation from every start, the RTL match, IR drop
and hold at every corner pass.

=============================== =======================================
Figure                          P12E (sign-off)
=============================== =======================================
Setup WNS, func                 SS -5.6 ps (4 of 148 output endpoints,
                                TNS -16.8 ps), TT +60.6 ps, FF +96.9 ps
Hold WNS, func and shift        SS +48.8 ps, TT +30.0 ps, FF +17.6 ps
Setup WNS, shift                SS +5.30 ns
Slew                            88 pins over 320 ps at SS, worst 349.9 ps
Cells                           38,251 synthesized, 42,923 placed
Utilization                     67.1%, cell area 5,137.5 um2
Wire length                     317,562 um, 604,220 vias
Clock latency, skew             162.1 ps, 20.6 ps (SS)
IR drop                         0.39% (2.7 mV)
Power                           42.9 mW, register files 33.7 mW
Mutants                         22 of 30 with this testbench
=============================== =======================================

8. Open
=======

- Setup on four window outputs (-5.6 ps) and slew on 88 pins (349.9 ps).
  The global-route stage now repairs with a 15% slew margin and a 15 ps
  setup margin (8fb3a58). Run P13 took P12's tree stage through it: the
  slew repair added 191 buffers on 73 nets (86 pins found within the
  margin), but the worst output path stayed at -17.0 ps, with hold at
  +15.2 ps (FF) and 44,372 instances. The path runs from
  ``u_export.pop_select[4]`` (SDFHx1 in LVT, 65 ps to its output) through
  its fanout buffers and two multiplexer stages to the port buffer (52 ps),
  282 ps against 265 ps of budget, so it has to be restructured before
  the next route.
- The top is to be built against P12E's LEF and views (record
  ``top_route_t12.rst``).
