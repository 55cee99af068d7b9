..
   ==========================================================================
   part_eco_p14.rst : buffer and sizing ECO on the routed partition
   ==========================================================================

=====================================================
Runs P14 and P14B: Routed ECO with New Cells
=====================================================

1. Cause
========

The routed partition P12E misses setup on four window outputs by up to
5.6 ps and the slew limit on 88 pins (record ``part_route_p11.rst``). Its
ECO stage swaps flavors only, which cannot add the buffers that the slew
misses need. Both runs tried a full ECO on P12's routed database instead:
repair on the extracted wires, legalization of the new and resized cells
only, and a detailed route of the changed nets. The script of these runs
was not committed, and the ECO stage of the flow still swaps flavors only.

2. Repair
=========

Both runs made the same repair, with a slew margin of 15% and a setup
margin of 10 ps, from P12's routed database and its extracted wires.

=============================== ==================================
Figure                          P14 and P14B
=============================== ==================================
Setup WNS before, SS            -46.4 ps (TNS -2,485 ps)
Slew repair                     137 misses, 140 buffers on 89 nets,
                                84 cells resized
Setup repair                    123 resized, 2 buffers
Setup WNS after, estimated      -4.8 ps on ``win_head_tag[6]``
Cells new, resized or moved     340
=============================== ==================================

The setup repair could not rebuffer the select register's fan-out
(``RSZ-0075 makeBufferedNet failed`` on ``rebuffer581/Y``,
``u_export._0743_/Y`` and ``u_export._0744_/Y``), so the window outputs
stayed short by about 5 ps even on the estimate.

3. Detailed Route
=================

P14 routed the changed nets incrementally. The first pass left 4,457
markers, and the router then stopped with ``[ERROR DRT-1231] Pin
g_queue\[1\].u_queue.u_window.record_q\[10\]\[1\]$_DFF_P_/SE does not have
access point``, a flop beside a new buffer whose net was not changed. The
run then took every signal wire off and routed again along the old
guides: 33,254, 15,291, 14,763, 5,407, 4,058, 3,734, 3,607, 3,553, 3,521
and 3,511 markers after ten passes, when it was stopped. The markers of
pass five were shorts (1,402), end-of-line keep-outs (1,185), cut spacing
(311) and metal spacing (299), many of them at the register files' pins.

P14B set the global route's layer reductions of the route stage for the
incremental route, and took the wires off the 4,024 nets of every cell
within 1 um of a changed one. Its first pass left 41,274 markers, more
than P12's full route from an empty database (29,347), and it was stopped.

4. Result
=========

A routed ECO that adds cells does not converge on this partition, so
slew and setup have to be met before the detailed route. The
global-route stage repairs slew with a 15% margin since 8fb3a58 (run P13:
191 buffers on 73 nets), and the window outputs need a shorter select
path in the RTL. The partition of record stays P12E.
