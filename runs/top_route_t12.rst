..
   ==========================================================================
   top_route_t12.rst : top grid halo, port buffers and routed repair
   ==========================================================================

=================================================
Run T12: Top with the Spine Rails Fed
=================================================

1. Changes
==========

Run T12 builds the top from its synthesis with the routed partition's
LEF and views of run P8B, 6 threads to global route and 4 in detailed
route, with three changes.

- The partition grid's halo is 0.9 um in y instead of 1.08 um
  (``flow/psrt_top/pdn.tcl``). At 1.08 um it ended exactly on the spine's
  outer rails at y = 101.52 and 139.86 um, which then had 16 vias to M5
  each against 244 now, and sign-off read 4.79% of VSS drop on them (run
  T9S).
- Every top port except the clocks gets a buffer in placement. Sign-off
  had found the 16 ``core<k>_ready`` ports without one. The procedure that
  finds a core's partition now looks through the port buffer.
- The repair after detailed routing sizes and swaps cells only. With
  rebuffering it stopped twice with ``[ERROR RSZ-0074] Failed to build
  tree from global routes for pin 'place7124/Y' and net 'net7110' ...
  found route to 1 pins, expected 4``, also after a fresh global route.
  Run T9R's repair had added only 10 buffers.

2. Results
==========

The table gives the flow's figures at SS with 5% OCV against P8B's views.

=============================== ============ ============
Figure                          T9 / T9R     T12
=============================== ============ ============
Placed setup WNS                +1.6 ps      +0.7 ps
Tree setup WNS                  -23.1 ps     -9.5 ps
Global route setup WNS          -0.7 ps      +0.1 ps
Global route hold WNS, FF       +10.1 ps     +10.0 ps
Detailed route, iterations      17 (T9)      13
Setup WNS after detailed route  -91.0 ps     -89.7 ps
Repair: cells resized, swapped  419, 145     993, 272
Repair: hold buffers            n/a          355
Route after repair, iterations  17 (T9R)     13, 0 violations
Design area                     81,126 um2   81,139 um2
=============================== ============ ============

3. Timing against the Routed Partition P12E
===========================================

The partition was routed again in the same session (runs P12 and P12E,
record ``part_route_p11.rst``), with the register files in columns. The
routed top was therefore merged with P12E's GDS and timed and signed off
against P12E's views (``flow/psrt_top/views.tcl``, one mode and corner a
session), although its tree and repair had been balanced against P8B's.

=================================== ============ ============
Figure (flow's views)               func         shift
=================================== ============ ============
Setup WNS, SS                       -67.4 ps     +1,169.7 ps
Setup TNS, SS                       -799.1 ps    0
Hold WNS, SS                        +37.6 ps     +30.8 ps
Hold WNS, FF                        +11.7 ps     +9.7 ps
=================================== ============ ============

At SS the partition clock pins are reached at 235.3 to 272.4 ps (415.4 to
452.4 ps with the partition's own latency) and the top's registers at
417.2 to 480.1 ps.

The worst path is the window loop from ``u_part1/win_head_tag[6]`` through
the pop slices into ``u_part0/pop_count[2]``. The clock reaches
``u_part1`` at 272.3 ps through a balance buffer and ``u_part0`` at
209.5 ps (early, at the capture edge), so the loop loses about 60 ps to
the spread of the partition clock pins. P12E's clock-to-output of
``win_head_tag[6]`` is 421.7 ps in its view. The top's tree and repair are
to be run again against P12E's views.

4. Open
=======

- Setup against P12E's views (-67.4 ps, 47 endpoints): the tree, repair
  and route of the top against the final partition views.
- One router marker that the detailed router did not report, M4 spacing
  and end-of-line keep-out between ``VDD`` and ``net11523`` at 82.084,
  138.525 um.
- Slew at the clock multiplexer (``_38469_/B`` and ``_38468_/A``, 370.9 ps
  at SS against 320 ps).
- The partition LEF in the database is P8B's, whose obstructions run from
  x = 0.325 to 99.461 um, while P12E's run from 0.54 to 99.252 um, so
  sign-off's LEF comparison fails until the top is synthesized against
  the final LEF.

