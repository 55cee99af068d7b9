..
   ==========================================================================
   part_route_p15.rst : the partition of the frozen RTL
   ==========================================================================

=====================================================
Run P15: Partition of the Frozen RTL
=====================================================

1. Cause
========

Run P12E, built from the RTL of 5e92806, missed setup on four window
outputs by up to 5.6 ps (``u_export.pop_select[4]`` to
``win_next_tag[5]``) and the slew limit on 88 pins at SS (record
``part_route_p11.rst``, sign-off excerpt ``signoff_p12e.txt``). The
frozen RTL of 4d39593 gives the window output multiplexer its own copies
of the select registers and ``win_id`` two copies of its select. P15 is
its first run, from synthesis, with the scripts of 4d39593 to global
route: a 15% slew margin and a 15 ps setup margin at global route, and
the partition height held at P12E's 96.12 um, so that the abstract and
the top floorplan stay as they were. The pin positions of P15's pin
stage equal P12E's, pin for pin (228 pin shapes).

2. Placement, Tree and Global Route
===================================

The figures are the flow's own, at SS with 5% OCV, on 10 threads.

=============================== ============ ============
Figure                          P12          P15
=============================== ============ ============
Instances after synthesis       n/a          38,078
Utilization at the floorplan    53.9%        54.1%
Tree setup WNS, SS              -10.5 ps     +1.9 ps
Tree hold WNS, FF               +10.0 ps     +10.0 ps
Global route setup WNS, SS      -17.0 ps     -3.5 ps
Global route setup TNS, SS      -390.2 ps    -5.7 ps
Global route hold WNS, SS / FF  n/a / +24.0  +58.5 / +24.5 ps
Instances after global route    44,166       44,182
SLVT share after global route   n/a          34.5%
Design area after global route  6,297 um2    6,315 um2
=============================== ============ ============

The two paths left below 0 ps at global route run from the input stage
(``u_input.beat_data[28]``) to ``cl_ready[0]`` and a register's end
flag; the window outputs are at +6.4 ps.

3. Detailed Route
=================

The router gave the same violation count after each pass in every one of
the four routes below, on 10 threads and on 14.

======= ======================= ==========================================
Route   Passes, threads         End
======= ======================= ==========================================
1       64, 10                  stopped in pass 53, in which one tile had
                                not finished after 55 minutes; 2 markers
                                from pass 21 and 1 from pass 32, a V4
                                cut spacing marker (Lef58CutSpacingTable)
                                on ``g_queue[0].u_queue.u_runs._00081_``
2       30, 10                  killed with the machine's session in pass 7
3       30, 10                  ended after pass 30 with 2 markers; the
                                reroute of the marked nets then stopped on
                                the net name (the report escapes the
                                brackets, as the database does), and the
                                route was lost, since it was written only
                                at the end of the stage
4       30, 14                  see below
======= ======================= ==========================================

Route 3 led to two changes of d2fbe42: the reroute takes the names as the
report writes them (seen to find both nets of route 3's report, and to
stop on a report with a changed name), and the stage writes the route
(``5_2_droute_first.odb``) before it reroutes.

========== ==========
Pass       Violations
========== ==========
0          27,330
1          12,717
2          12,666
3          2,896
4          1,149
5          807
6          479
7          338
8          275
9          226
10         108
11         75
12         62
15         48
16         39
18         18
19         14
21         2
30         2
========== ==========

Route 4 ran the detailed route stage of d2fbe42 on 14 threads: its first
30 passes took 1 h 55 min (18.7 GB peak) and ended with the same two
markers as route 3. The reroute of d2fbe42 then routed both marked nets
again from their guides, in 18 min, and ended with the same two markers
after 30 more passes (53 after the first pass, 2 from the seventh on):

======================= ==================================================
Marker                  Where
======================= ==================================================
M3 metal spacing        ``g_queue[0].u_queue.u_runs._02582_`` against
                        VSS, at (33.29, 88.54) um
V4 cut spacing          ``g_queue[0].u_queue.u_runs._00081_`` alone, at
(Lef58CutSpacingTable)  (33.77, 90.05) um
======================= ==================================================

Both lie within 2 um of each other in a packed part of queue 0's run
list near the north edge, among four input port buffers (``input61`` to
``input69``), nine hold buffers and SDFHx1 flops, with no filler between
cells. Neither was mended by routing the nets again; moving the cells
apart is the next step. No antenna violation.

4. ECO and Final Stage
======================

The figures are the flow's own, with the SPEF read for each corner.

=============================== ================ ================
Figure                          Before ECO       Final
=============================== ================ ================
Setup WNS, SS                   -84.2 ps         +10.1 ps
Setup TNS, SS                   -7,179 ps        0
Endpoints below 0 ps, SS        666              0
Hold WNS, SS / FF               +55.0 / +20.3 ps +51.9 / +20.3 ps
Setup WNS, FF                   +117.8 ps        +121.0 ps
Flavors (LVT, RVT, SLVT)        n/a              13.3%, 52.1%, 34.6%
Design area, utilization        6,315 um2, 67%   6,315 um2, 67%
Instances with fill             n/a              104,135
=============================== ================ ================

The flavor ECO swapped 49 cells and kept none for hold. Its first five
swaps took the worst path (into ``u_runs.head_tag[32]``) from -84.2 to
-24.6 ps. The abstract's LEF equals P12E's byte for byte, so the top's
floorplan and routes stand.

5. Sign-off
===========

``signoff run signoff/psrt_part.toml -j 8 --record`` on P15 (scripts of
d2fbe42; excerpt ``signoff_p15.txt``) passed 25 checks. Its only open
check is the slew limit; the one failed item is the pending row of the
setup miss of P12E, under which nothing fails any more, and which is
removed.

=============================== ================ ================
Figure                          P12E             P15
=============================== ================ ================
Setup WNS, func SS / TT / FF    -5.6 / +60.6 /   +6.7 / +78.7 /
                                +96.9 ps         +118.5 ps
Hold WNS, func SS / TT / FF     +48.8 / +30.0 /  +51.9 / +33.6 /
                                +17.6 ps         +20.3 ps
Setup WNS, shift SS             +5.30 ns         +5.27 ns
Pins over the 320 ps slew limit 88 (349.9 ps)    5 (334.2 ps)
Router violations, DRC          0, clean         0, clean
LVS                             clean            clean
Static IR drop                  0.39%            0.388% (2.7 mV)
Power                           42.9 mW          43.1 mW
Cell area, utilization          n/a              5,155 um2, 67.3%
Placed cells                    42,923           42,939
Clock skew, latency (SS)        20.6 ps, n/a     16.0 ps, 160.6 ps
Mutants (all, control)          26/30, 19/20     26/30, 19/20
=============================== ================ ================

The router's two markers of section 3 are not among sign-off's figures:
it counts 0 router violations, and its DRC (36 of the die's 100 windows,
seeded as in every run) found none beyond the 13 rules that stock blocks
break too. The five pins over the slew limit lie on nets into queue 1's
register file column. The window outputs now meet their budget: the
worst clock-to-output arc of the view at 2 fF is ``win_id[38]`` at
392.6 ps, against ``win_next_tag[5]`` at 403.7 ps in P12E's view.

6. Views and the Top
====================

The abstract, LEF equal to P12E's, and the Liberty and SPEF of each
corner were each written in a session of their own. At the top, T15 takes
T13's repaired database through the flavor ECO of 79d180e against P15's
views (record ``top_eco_t14.rst`` for the stage). The window loop
endpoint that T14 missed by 13.0 ps is set by the top's own wire:
``win_head_tag[12]``, through which it ran, is 378.2 ps in P15's view
against 379.1 ps in P12E's.
