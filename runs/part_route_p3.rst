..
   ==========================================================================
   part_route_p3.rst : partition clock tree and route
   ==========================================================================

========================================
Run P3: Partition Clock Tree and Route
========================================

1. Run
======

The run takes the placed partition of run P2 (same RTL and placement,
rebuilt with WNS -13.0 ps) through the new stages ``cts``, ``groute`` and
``droute``. Detailed routing did not converge and was stopped, so the
final stage, the hand-off views and the full sign-off were not reached.
Every stage ran with 6 threads. Repair after the tree and at
global route works on the slow (SS) and the fast (FF) corner in one
session, with a setup margin of 10 ps after the tree and 5 ps at global
route, and a hold margin of 10 ps.

2. Clock Tree
=============

The tree is built from SLVT buffers (BUFx24 root, BUFx4 to BUFx12 below),
with clock wires estimated on M5. The register files' clock pins are taken
off the clock net before the tree is built. In the first attempt they were
then joined to the nearest register leaf. Their two pins load 50 fF, ten
times a leaf's flops, so those leaves arrived 30 ps late:

=================================== =====================
Sink (SS, without derates)          Arrival, first try
=================================== =====================
Earliest flop                       171.9 ps
95% of the flops by                 187.7 ps
Register file, queue 0, bank 0      213.6 ps
Flop on the same leaf               214.2 ps
=================================== =====================

Each register file now has a BUFx12 leaf of its own, fed from the net that
feeds the nearest register leaf, so it sits at the depth of the flops.
The flops then spread from 172.7 to 193.3 ps and the register files from
194.6 to 199.3 ps (SS, no derates).

The functional SDC holds ``scan_en`` at 0, which hides the shift paths
from each flop to the next one's SI from hold repair. The flow therefore
drops that case analysis after the tree and sets a false path from
``scan_en`` itself, which sign-off never times because it is constant in
both modes. Without the false path, hold repair spent 400 iterations on
the SE pins and left the scan enable paths 4 ps short.

3. Write Masks
==============

The worst setup path of runs P1 and P2 ends at a register file's write
mask. One NAND2 drives the 32 mask pins of a half word, and slew repair
had strung them along the pin edge as a chain of up to 29 buffers. The
chain cost -13 ps at placement and -96.5 ps on global-route wires::

   3  2.7 120.2 216.7  729.0 ^ g_queue[0].u_queue._0792_/Y (NAND2x2_ASAP7_75t_SL)
   2  6.3  20.8  29.2  758.3 ^ load_slew120/Y (BUFx6f_ASAP7_75t_SL)
   ...
   1  5.4  23.6  26.2 1459.9 ^ load_slew92/Y (BUFx3_ASAP7_75t_SL)
                      -96.5   slack (VIOLATED)

The clock tree stage now removes these chains (142 buffers on 8 masks)
and drives every eight mask pins from one BUFx4 placed 2 um off the pin
edge (32 buffers). The register file paths left the worst list at global
route.

4. Global Route
===============

The register files block M1 to M4 over the whole macro band, so every
horizontal wire between the queue channels and the middle of the
partition detours around them on M2 and M4. The first global route, with
the reduction of 0.45 on M2, did not converge. The table lists the
overflow after five congestion rounds on the tree's database for the
layer reductions tried.

====================== ========== ============
M2 / M3 / M4 / M5      Overflow   M2 usage
====================== ========== ============
0.45 / 0.30 / 0.25     3,738      80.6%
0.25 / 0.25 / 0.25     513        73.3%
0.30 / 0.25 / 0.10     154        71.8%
====================== ========== ============

A first pass, before the write mask change (P3a in the run table), ended
at a single overflow and was stopped by the stage (GRT-0116). With the
last setting and 50 rounds, the first route of the final database left
93 overflows. Repair and the incremental routes that follow
it ended at 109 overflows in 104 tiles, 72 of them tiles of no capacity
over a register file, where single nets cross the macro. A full route
after repair was worse (88). The stage stops on any overflow. This run
was passed on to detailed routing by ``PART_ALLOW_OVERFLOW=1``, so that
the detailed router could judge the route within the time of the run.

Timing read at the first global route was -402 ps at SS, because of slew
on the routed wires. ``repair_design`` and ``repair_timing`` on the
routed wires brought it to -11.3 ps.

5. Results
==========

The table gives the figures of the last database of each stage. Setup
and hold are read at SS and FF with 5% OCV, from placement estimates
after the tree and from global-route estimates at global route. The
skew is the spread of the register arrivals with the 5% derates, latest
late against earliest early. Without derates the flops spread over
20.6 ps and the register files reach 26.6 ps (SS, tree before the write
mask change).

===================== ============== ============== ==================
Figure                cts            groute         droute
===================== ============== ============== ==================
Setup WNS, SS         +0.4 ps        -11.3 ps       not read
Setup TNS, SS         0              -54.9 ps       not read
Setup WNS, FF         +112.9 ps      +105.1 ps      not read
Hold WNS, SS          +19.7 ps       +33.5 ps       not read
Hold WNS, FF          +10.0 ps       +9.6 ps        not read
Insertion, SS, late   209.5 ps       232.9 ps       not read
Skew, SS, derated     55.0 ps        64.3 ps        not read
Overflow              n/a            109            n/a
Router violations     n/a            n/a            799 (iteration 11)
Cells                 41,106         41,616         41,616
Design area           6,069 um2      6,147 um2      6,147 um2
Utilization           65%            66%            66%
SLVT share            32.1%          32.1%          32.1%
Wall time, 6 threads  5 min          41 min         stopped at 3 h 4 min
===================== ============== ============== ==================

The worst setup paths at global route run from the ID select registers
to ``win_id`` (-11.3 ps), whose budget leaves 300 ps inside the
partition. 26 pins in the run lists still break the 320 ps slew limit at
global route, the worst at 745 ps.

Detailed routing did not converge. The table lists the router's count
after each iteration.

========== ========== ============
Iteration  Violations Elapsed
========== ========== ============
0          38,638     22 min
1          18,244     29 min
2          17,421     23 min
3          4,977      19 min
5          2,070      8 min
7          1,514      5 min
9          1,108      10 min
10         930        14 min
11         799        22 min
========== ========== ============

At iteration 10, 758 of the 930 markers lay in queue 0's channel south of
its inner bank (x 20 to 30 um, y 0 to 40 um) and 104 at that bank's north
west corner, the tiles where global routing overflowed. Queue 1, the
mirror image, had 42. End-of-line keep-out (379), shorts (274) and metal
spacing (124) were the main kinds. The run was stopped there, because the
iterations had grown longer again while the count fell by about 12% each.

6. Open
=======

- Detailed routing was stopped, so there is no final database, GDS,
  SPEF, netlist, abstract or routed picture of this run, and the full
  sign-off was not run. The early sign-off on the global-routed database
  passed (lock, taps, sdc, constrained, exceptions).
- The cause is the density of queue 0's logic beside the macro band on
  four routing layers. Lower density in that channel or another macro
  arrangement is the next step. Neither was tried.
- The final stage ran only on the global-routed database in place of a
  routed one: fill, rule check, DEF, netlist and GDS merge worked, and
  extraction stopped as it must without wires. The abstract stage was not
  run.
- Placement estimates signal wires at the platform's 32 ohm/um, while
  routed M2 and M3 have 46 and 36 ohm/um, so placed timing is optimistic.
- The window pins became 18 nm wide after this run, so the partition is
  rerun from its pin stage.
- Insertion and skew are read by the flow, not by sign-off.
