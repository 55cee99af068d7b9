..
   ==========================================================================
   top_lift_t22.rst : window loop nets routed again on the upper layers
   ==========================================================================

==========================================================
Run T22: Window Loop Nets Routed Again on the Upper Layers
==========================================================

1. Cause
========

After the loop repair of run T20 the worst window loop groups of flat
timing all ended at ``u_part7/pop_count[0]`` (-22.7 ps at func SS). The
layers of the routed nets on the worst paths were read from T20's DEF:

.. code-block:: text

   fix_net_312946 {'M2': 89.7, 'M3': 14.2}              into u_part7/pop_count[0]
   net11579       {'M2': 27.3, 'M3': 3.7}               out of u_part0/win_head_tag[9]
   net11578       {'M2': 32.9, 'M3': 4.9}
   net9258        {'M2': 7.9, 'M3': 12.8, 'M4': 50.5, 'M5': 7.5, 'M6': 11.5}
   net7899        {'M3': 0.2, 'M4': 0.2, 'M5': 0.2, 'M6': 64.6, 'M7': 10.7}

The net from the loop repair's repeater into ``u_part7/pop_count[0]``
ran 90 um on M2, whose resistance a micron is about four times that of
M6 (plan, section 10.2). The global router had put it there, and its
guides were M2 and M3 only.

2. Stage
========

The layer stage (``flow/psrt_top/lift.tcl``) runs between the loop repair
and the final stage, on the loop repair's database and its extraction
(``9_3_fix.spef``). It selects every top signal net with a driver pin of
less than 40 ps of setup slack at SS or FF against the views whose guides
run more than 15 um on M2 and M3, a guide's run being its longer side
less its shorter side, so that single-cell pin access guides count
nothing. Each selected net loses its wire and is given to the global
router alone (``grt::add_net_to_route``) with the signal layers set to
M4 to M7. The global router then routes only those nets and leaves every
other net's guides as they were. The detailed router routes the nets
without wires and repairs its markers. No cell is added, moved or
resized, and the stage stops with an error if one is, or if a selected
net still runs more than 15 um on M2 and M3 after the global route.

Two trials failed before the stage ran. ``set_nets_to_route`` read the
names as patterns and stopped (STA-0341), so the nets now go to the router
as database objects. A first length measure counted the single-cell pin
access guides, so that 80 of 710 nets seemed to stay low and the stage
stopped on its own check. With the run measure, 459 nets were selected.

3. Run
======

T22 starts from T20's loop repair database (``9_3_fix``, 8fa28ae) and its
extraction, whose content equals that of T20's ``final.spef`` (the same
MD5 without the date lines), with P16's views, on 6 threads. The stage ran
in a scratch folder on those inputs, and its database was taken into the
chain's build folder, where the final, grid, GDS and view stages ran with
``make``. The global route of the 459 nets took 3 seconds, and the
detailed route 17.5 minutes: 3,950 markers after the first pass of its
first iteration, none at the end.

.. code-block:: text

   lift-before: SS setup    -3.6 ps, hold    36.2 ps
   lift-before: FF setup   245.6 ps, hold    12.6 ps
   lift: 459 nets under 40.0 ps of slack with more than 15.0 um on M2 and M3
   lift: fix_net_312946 now 0.0 um on M2 and M3 (was 103.7; ... M4 90.06 M5 13.11)
   lift: 459 of 459 nets now within 15.0 um on M2 and M3
   lift: 0 routing violations

4. Results
==========

The table gives the top timed against the partition views (the final
stage's views) and flat timing (``make check-flat``, ``scripts/check_flat.tcl``)
of T20 and T22.

=================================== ========== ==========
Figure                              T20        T22
=================================== ========== ==========
Setup, func SS, views               -3.6 ps    -3.3 ps
``u_part7/pop_count[0]``, views     -1.0 ps    +9.1 ps
``u_part4/pop_count[0]``, views     -3.6 ps    -3.3 ps
``u_part3/pop_count[0]``, views     +5.0 ps    +0.7 ps
Hold, func FF, views                +12.6 ps   +10.8 ps
Hold, shift FF, views               +8.4 ps    +5.7 ps
Flat setup, func SS                 -22.7 ps   -8.9 ps
Flat TNS, func SS                   -331.9 ps  -97.2 ps
Router markers                      0          0
=================================== ========== ==========

The flat crossings at func SS by partition (worst setup and hold, ps):

.. code-block:: text

   partition way      setup      hold
   u_part0   in         0.3      87.2
   u_part0   out        4.3     205.9
   u_part1   in        -0.4      88.6
   u_part1   out       -3.5     177.4
   u_part2   in        32.1      96.3
   u_part2   out       82.9      95.5
   u_part3   in        -5.4      95.2
   u_part3   out       26.6     198.6
   u_part4   in        -8.6      86.9
   u_part4   out       -8.9     208.0
   u_part5   in        -0.9      89.1
   u_part5   out        1.7     194.5
   u_part6   in        10.8      96.9
   u_part6   out       50.8     111.3
   u_part7   in        -8.9      96.2
   u_part7   out       32.0     183.6

   FLAT FAIL u_part1 win_ to u_part4 pop_, slack -3.5 ps
   FLAT FAIL window loop of u_part4, slack -8.6 ps
   FLAT FAIL u_part4 win_ to u_part7 pop_, slack -8.9 ps

The worst path against the views is now ``u_part4``'s own window loop,
from ``win_head_tag[14]`` through six stacked buffers (165 ps), the pop
slice of ``u_part4`` (``_135_``, ``AND4x2``, drives 12.9 fF with 80 ps of
slew) and back to ``u_part4/pop_count[0]`` over the loop repair's
repeater and a ``BUFx12f`` on M6. None of its nets runs on M2 or M3 any
more, so the layer stage has nothing left to take there.

The routes that the detailed router moved to make room cost other loop
endpoints a few ps (``u_part3/pop_count[0]`` +5.0 to +0.7 ps), and the
lower resistance shortened hold paths by up to 2.7 ps (shift FF +8.4 to
+5.7 ps, still met).

5. Sign-off and own checks
==========================

Sign-off of T22 (``runs/signoff_t22.txt``, every check but drc, 4 jobs)
passed 27 checks, record among them (setup -3.3 ps against the recorded
-27.2 ps of T13, within 2% of the period), and is open on setup (-3.3 ps
on 1 of 4,955 endpoints) and mutants (25 of 30). Hold is +36.0 ps at SS,
+10.8 ps at FF and +6.8 ps in shift at FF; TT setup +179.8 ps, FF
+244.2 ps; IR drop 1.365% on VSS. The release run on the same build
(``runs/signoff_t22r.txt``, 6 jobs, 104 minutes for drc beside the other
runs) passed DRC on 220 windows and failed, as T20's did, on setup,
mutants and levels (the partition's release run fails on mutants).

The own checks on T22 with P16:

.. code-block:: text

   FLAT FAIL func SS: 4 failures                 (setup WNS -8.9 ps, hold +36.0 ps)
   FLAT PASS shift SS                            (hold +36.0 ps)
   FLAT PASS func FF                             (hold +10.8 ps)
   FLAT PASS shift FF                            (hold +5.7 ps)
   TOP IR net VSS worst  10.202 mV  1.457 %      TOP IR PASS limit 1.5 %
   block              376300   126552   33.6%    SLVT PASS
   TRACE scan flops 26805: top 2165, partition 3080 x 8   SCAN PASS

6. Not run
==========

No setup repair ran after the layer stage, so the view path of
``u_part4``'s own loop (-3.3 ps) and the flat groups that still fail were
left as they are. A confined sizing repair on T22's extracted wires with a
route of only the changed nets, as the ECO's repair stage does, was not
tried.
