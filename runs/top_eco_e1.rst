..
   ==========================================================================
   top_eco_e1.rst : first trial of the ECO revision on run T15
   ==========================================================================

==============================================
Run E1: ECO Revision on the Routed Top of T15
==============================================

1. Run
======

Run E1 takes the routed top of run T15 and the views of run P15 through
the ECO stages of ``flow/psrt_top_eco`` (place, route, final, views and
stream) on four threads, with the scripts of 7bdb0b1. The place stage ran
on one thread after a run on four stopped without a message inside
``repair_timing``. The route went on from its own database after its
first session, as section 2 describes.

2. Place and route
==================

The confined repair of the ``rp_ready`` cone (411 cells) at a 40 ps
margin added 21 buffers and 7 clones, resized 237 cells (72 up, 165 in
flavor) and swapped pins on 20. Then the 100 replay pins moved and their
port buffers moved next to them. The stage reported the lines below.

.. code-block:: text

   eco: 100 replay pins on the south edge, x 378.924 to 426.444 um, pitch 0.480 um
   eco: 28 cells added, 241 cells moved or resized, 3606 fill cells taken out
   eco: 558 nets to route again

The first detailed route stopped at 60% of its first pass with the error
that run T16 met.

.. code-block:: text

   [ERROR DRT-1231] Pin u_owner_table.entry_valid\[2\]\[27\]$_SDFFCE_PN0P_/SE does not have access point

The wires of that pin's net (``net12071``) came off and the second
attempt ran through. It then held 510 markers from its third to its 30th
pass, nearly all between changed nets and the fixed wires around them in
the east end of the spine (x = 290 to 360 um). A new session sent the 253
signal nets under the markers back to their guides. It met DRT-1231 on
the same pin again, so the stage now takes that net's wires off ahead of
every route. The next route ended with 0 markers (701, 76, 39, 0 over its
passes, 18 min).

3. Timing
=========

The table gives the flow's timing of the final database with its
extracted wires, at SS and FF in mode ``func``, against the ECO budgets.

===================== ============ ============ ============ ============
Ports                 Setup, SS    Hold, SS     Setup, FF    Hold, FF
===================== ============ ============ ============ ============
``rp_`` outputs       -42.6 ps     +213.3 ps    +120.7 ps    +112.6 ps
``rp_ready``          -34.3 ps     +122.8 ps    +93.2 ps     +77.9 ps
``core<k>_`` inputs   +300.2 ps    +101.1 ps    +483.2 ps    +26.7 ps
``core<k>_`` outputs  +417.5 ps    +234.9 ps    +548.0 ps    +123.4 ps
All paths             -42.6 ps     +30.3 ps     +93.2 ps     +8.5 ps
===================== ============ ============ ============ ============

The worst output, ``rp_id[71]``, runs 125 um down the 4.3 um channel east
of ``u_part7`` on M3 and M2, where the plan routes it over the partition
on M7. Its long net alone takes about 140 ps. Of the 100 long replay nets,
36 took that channel and 53 crossed ``u_part7``, some over its west half.
``rp_ready`` lost its margin in the 99-load net behind ``place5784``
(134 ps to one load), whose wire the repair estimated from placement. The
clock tree is untouched, so insertion (483.8 ps at SS) and skew (66.7 ps)
are those of T15.

4. Next
=======

Giving the channel (M2 to M7) and the west half of ``u_part7`` (M6 and M7)
no capacity with ``set_global_routing_region_adjustment`` before the
incremental global route did not hold the replay nets. On the placed
database of a second run the guides of 39 of the 100 long replay nets
still entered the channel (16 in E1), so that change was dropped. The
next step is a repeater on each long replay net at the south edge of the
spine above its pin, which leaves the router a straight run over the east
half on M7. ``rp_ready`` then needs a second confined repair on the
extracted wires of the ECO database, followed by a route of the changed
nets. Neither is a stage yet.

5. Sign-off
===========

Sign-off of E1 (every check but drc, four jobs) passed 24 checks and
failed mutants (23 of 30, as in the base), frozen, slack, electrical,
levels and record. The lines below are its own.

.. code-block:: text

   fail placement: 121 changes: _30983_ (was 322.974 127.17 MX, is 323.082 126.9 R0), ...
   fail setup/func/SS: -0.038415 ns (at least 0), rp_ready to u_replay_out.rp_id[64]$_DFFE_PP_/D; 161 of 4955 endpoints miss
   fail output_setup/func/SS: -0.038409 ns (at least 0), u_replay_out.rp_id[71]$_DFFE_PP_/QN to rp_id[71]; 8 of 134 endpoints miss
   fail slew/func/SS: 26 pins over; worst output7813/A 0.4135 ns (at most 0.32)
   fail psrt_part: no run of its own has judged this GDS
   error run: runs/signoff.csv has no row for psrt_top_eco

Its frozen check counted 28 cells added, 121 moved, 142 resized, none
removed and 659 nets routed again, with the clock tree, logic, ports and
outline unchanged. The placement item, which flagged the intended moves,
is no longer in the configuration. Equivalence, the RTL match, LVS,
routing, clocks, the constraints and the gate-level simulation passed.
Power (9.2 mW) and IR drop passed without the partitions' own runs, so
they leave out the partitions' power and are not figures of the block.
