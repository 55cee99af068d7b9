..
   ==========================================================================
   top_eco_e2.rst : replay repeaters and second enable repair of the ECO
   ==========================================================================

=====================================================================
Run E2: Replay Repeaters and Second Enable Repair of the ECO Revision
=====================================================================

1. Run
======

Run E2 takes the routed ECO database of run E1 (its place and route stages
on T15's top with P15's views) through the new stages of
``flow/psrt_top_eco`` (extract, repair, second route, final and views) on
four threads, with the scripts of 04cbc71. The repair stage ran on one
thread, as the place stage does. E1's ``1_place.odb`` and ``2_route.odb``
were taken over as they were, and its ``final.spef`` serves as
``2_route.spef``, because E1's final database is its ``2_route.odb``
written again. The place, route and extract stages were therefore not run
again in E2.

2. Cause
========

Run E1 missed setup at SS on both sides of the replay link. Its long
replay nets, from the buffers that served the old ports at the east end
of the spine to the moved port buffers below ``u_part7``, took the 4.3 um
channel east of the partition on M2 and M3 (36 nets) or crossed it on M7,
partly over its west half. The cause is the M7 keep-out over the east half of
``u_part7``, which the base grid stage (``flow/psrt_top/pdn.tcl``) draws
to hold the corridor for this link. The ECO left it in place, so the
global router found no M7 capacity over the east half for the ECO's own
nets either. On the input side, the 99-load enable net behind
``place5784`` took 134 ps to its farthest load, which E1's repair had
timed from placement.

3. Fix
======

The repair stage (``repair.tcl``) starts from the routed ECO and its
extracted wires at SS and FF. It takes the M7 keep-out out before the
incremental global route, puts a ``BUFx4f`` on each of the 99 long output
nets in the two lowest spine rows (y = 101.52 and 101.79 um) right above
its pin, and moves the buffer behind the ``rp_ready`` port buffer
(``wire11789``) there for the input. It then splits each buffered enable
net of the cone with more than 50 loads along x into groups of at most 25,
each driven by a copy of its buffer at the group's centre. The stage
reported the lines below.

.. code-block:: text

   eco: M7 keep-out at x 377.748 to 427.644 um taken out
   eco: 99 repeaters added and 1 input buffer moved above the replay pins, rows at y 101.520 and 101.790 um
   eco: net5687 of 61 loads split into 3 groups behind place5689
   eco: net5770 of 99 loads split into 4 groups behind place5784
   eco: net5772 of 67 loads split into 3 groups behind place5786
   eco: net5795 of 60 loads split into 3 groups behind place5809
   eco: 9 enable buffer copies

Each step was judged at global route, with the extracted wires of every
net that the ECO left alone and the router's estimate of the rest. Timing
every net from the global route instead moved the clock's mean arrival by
about 80 ps and gave no usable port slack. The edits alone took the
outputs from -42.6 ps to -6.1 ps and left ``rp_ready`` at -34.1 ps.

The confined repair then works on the ``rp_ready`` cone (444 cells) and
the inverter and buffer chains of the replay outputs (597 cells), with
every other cell, the repeaters and the moved input buffer held, at a
margin of 40 ps. It estimates the nets that it changes from placement,
because on the global route of this database it stopped with RSZ-0074 on
a cone net whose route it could not rebuild. It inserted 11 buffers,
cloned 4 cells, resized 197 (39 up, 158 in flavor) and swapped pins on 4.

.. code-block:: text

   eco-repair: SS rp_out  setup    30.6 ps  hold   230.9 ps
   eco-repair: SS rp_in  setup    -1.0 ps  hold   102.0 ps
   eco-repair: 0 slew violations
   eco: 123 cells added, 164 cells moved or resized, 3929 fill cells taken out
   eco: 587 nets to route again

The second route took the wires off the 587 nets and off ``net12071``,
whose scan enable pin stopped E1's route with DRT-1231, and ended with no
marker after four passes (727, 52, 33 and 0 markers, 18.6 min on four
threads). The retry on DRT-1231 and the reroute of marked nets were not
needed.

4. Results
==========

The table gives the flow's timing of the final database with its
extracted wires against the ECO budgets, in mode ``func``, for E1 and E2.

===================== ============ ============ ============ ============
Ports                 E1 setup SS  E2 setup SS  E2 hold SS   E2 hold FF
===================== ============ ============ ============ ============
``rp_`` outputs       -42.6 ps     +46.7 ps     +216.9 ps    +110.6 ps
``rp_ready``          -34.3 ps     +13.3 ps     +90.1 ps     +58.9 ps
``core<k>_`` inputs   +300.2 ps    +299.4 ps    +101.1 ps    +26.7 ps
All paths             -42.6 ps     -12.8 ps     +30.3 ps     +8.5 ps
===================== ============ ============ ============ ============

Setup at FF is +208.1 ps on the outputs, +155.5 ps on ``rp_ready`` and
+483.2 ps on the core-link inputs. The remaining -12.8 ps at SS is T15's
own miss into ``u_part4/pop_count[0]`` (record ``top_fix_t17.rst``),
which the ECO does not touch. In mode ``shift`` hold is +30.3 ps at SS and
+3.3 ps at FF (``dst_in``, as in the base). The flow reports no pin over
the slew limit in either mode or corner.

The own checks of the ECO pass on the final database and DEF.

.. code-block:: text

   clock cells: 129 in the base, 129 in the ECO revision, 0 differ
   top        32785 cells,  151 added,  139 moved,  242 resized in place, 0 removed, limit 983 (3%): pass
   partition  42943 cells,    0 added,    0 moved,    0 resized in place, 0 removed, limit 429 (1%): pass
   replay pins: 100, x 378.912 to 426.456 um on the south edge, east quarter from 323.959 um, 284 other pins on that edge
   over u_part7: 100 nets, layers ['M6', 'M7']; 0 replay nets in the channel east of it
   PINS PASS

SLVT cells are 33.69% of the 376,440 cells of the top and its eight
partitions (E1 33.66%). The cell area is 81,159 um2.

5. Sign-off
===========

Sign-off of E2 (every check but drc, four jobs, configuration and pending
list of 04cbc71) passed 25 checks and failed electrical, levels and
record, with mutants and slack open. Electrical found no pin over a limit
and failed only on the pending row of E1's slew misses, which then went
from the list. A run of electrical and slack alone with the new list
passed electrical and left slack open. Levels and record fail as in E1.
The lines below are its own.

.. code-block:: text

   fail setup/func/SS: -0.012821 ns (at least 0), u_part4/win_next_end[1] to u_part4/pop_count[0]; 2 of 4955 endpoints miss, by 0.01289 ns in all
   pass setup/func/TT: 0.10569 ns (at least 0), rp_ready to u_replay_out.skid_beat[9]$_DFFE_PP_/D
   pass setup/func/FF: 0.15347 ns (at least 0), rp_ready to u_replay_out.skid_beat[9]$_DFFE_PP_/D
   pass output_setup/func/SS: 0.035732 ns (at least 0), u_part7/scan_out[0] to scan_out[14]
   pass hold/shift/FF: 0.006046 ns (at least 0), dst_data[0] to u_dst_rx.packet[0]$_DFF_P_/D
   pass slew/func/SS: 0 pins over; worst _35952_/A2 0.2502 ns (at most 0.32)

The worst output at SS is a scan output of the base, so every replay
output is at least 35.7 ps inside its budget at sign-off. Routing found
no marker, and frozen found the clock tree, logic, ports and outline
unchanged. Hold is +30.3 ps at SS and +8.6 ps at FF in mode ``func``.

6. Not run
==========

The place, route and extract stages were taken over from E1 and not run
again, so the chain from a base database through all stages has not been
run in one go. ``check_eco_partition.py`` was not run, because it needs
the hand-off folders. Sign-off's drc was left out.

Flat timing (``make check-flat-eco`` at 005cc92) fails in mode ``func``
at SS with -28.0 ps (TNS -0.72 ns), only in the window loop groups that
T15's flat timing shows (u_part0 into u_part4 -28.0 ps, u_part4 into u_part7
-22.4 ps and four more), where E1 failed with -42.6 ps from the replay
ports. Mode ``shift`` at SS and mode ``func`` at FF pass, with hold of
+30.3 ps and +8.5 ps.

7. Run E3 on the Base of T20
============================

Run E3 runs the whole ECO chain (place, route, extract, repair, second
route, final, views, abstract and stream) in one ``make eco-top-rev`` from
the final database of the base top T20 (``ECO_BUILD=build/e3``, four
threads for the routes). Both routes ended with no marker. The table
gives the flow's timing of E3's final database at SS and FF in mode
``func``.

===================== ============ ============ ============ ============
Ports                 Setup SS     Hold SS      Setup FF     Hold FF
===================== ============ ============ ============ ============
``rp_`` outputs       +60.8 ps     +216.9 ps    +207.5 ps    +110.6 ps
``rp_ready``          +12.8 ps     +93.6 ps     +158.9 ps    +58.9 ps
``core<k>_`` inputs   +298.4 ps    +102.0 ps    +482.3 ps    +27.5 ps
All paths             -3.6 ps      +36.2 ps     +158.9 ps    +12.6 ps
===================== ============ ============ ============ ============

The remaining -3.6 ps is T20's own miss into ``u_part4/pop_count[0]``.
No pin is over a slew or capacitance limit in either mode. The own checks
pass on E3.

.. code-block:: text

   clock cells: 129 in the base, 129 in the ECO revision, 0 differ
   top        32796 cells,  160 added,  166 moved,  267 resized in place, 0 removed, limit 983 (3%): pass
   over u_part7: 100 nets, layers ['M6', 'M7']; 0 replay nets in the channel east of it

Flat timing of E3 at func SS (``make check-flat-func-SS`` on E3's
netlist, wires and resolved SDC) misses by 23.2 ps (TNS -0.34 ns), only
in the window loop groups of T20, and no replay port fails.

.. code-block:: text

   FLAT FAIL u_part4 win_ to u_part7 pop_, slack -23.2 ps
   FLAT FAIL func SS: 5 failures

Sign-off of E3 at a69fd6a (``runs/signoff_e3.txt``; every check but drc
on 6 jobs with ``--record``, then drc on 7 jobs) passed 27 checks and DRC
on 220 windows and was open only on T20's -3.6 ps and the mutant score.
Every output met its budget by at least 46.1 ps at SS, ``rp_ready`` by
108.2 ps at TT and 157.7 ps at FF, and hold by 8.5 ps (shift FF). Its
other three flat runs were not run, and no hand-off folder was written
from it, since run E4 (below) replaced it as the chain's ECO revision.

8. Run E4 on the Base of T22
============================

Run E4 is the ECO revision that ``make`` builds from the commit that adds
the base's layer stage: the whole ECO chain in one ``make eco-top-rev``
from the final database of T22 (``runs/top_lift_t22.rst``), four threads
for the routes and one for the place and repair stages. Both routes ended
with no marker. The repair added 123 cells and moved or resized 127. The
table gives the flow's timing of E4's final database in mode ``func``.

===================== ============ ============ ============ ============
Ports                 Setup SS     Hold SS      Setup FF     Hold FF
===================== ============ ============ ============ ============
``rp_`` outputs       +51.8 ps     +216.6 ps    +217.2 ps    +110.5 ps
``rp_ready``          +10.9 ps     +100.3 ps    +157.0 ps    +62.9 ps
``core<k>_`` inputs   +298.4 ps    +101.7 ps    +482.3 ps    +27.3 ps
All paths             -3.3 ps      +36.0 ps     +157.0 ps    +10.8 ps
===================== ============ ============ ============ ============

The remaining -3.3 ps is T22's own miss into ``u_part4/pop_count[0]``.
No pin is over a slew or capacitance limit. The own checks
(``make check-eco``) pass on E4:

.. code-block:: text

   clock cells: 129 in the base, 129 in the ECO revision, 0 differ
   top        32796 cells,  153 added,  163 moved,  277 resized in place, 0 removed, limit 983 (3%): pass
   partition  42943 cells,    0 added,    0 moved,    0 resized in place, 0 removed, limit 429 (1%): pass
   replay pins: 100, x 378.912 to 426.456 um on the south edge, east quarter from 323.959 um, 284 other pins on that edge
   over u_part7: 100 nets, layers ['M6', 'M7']; 0 replay nets in the channel east of it
   partitions: 8 placed alike in both DEFs, 11 views compared

Sign-off of E4 (``runs/signoff_e4.txt``, every check but drc on 4 jobs
with ``--record``) passed 27 checks, frozen and levels among them, and is
open only on T22's -3.3 ps and the mutant score. Every output meets its
budget by at least 36.7 ps at SS and 160.6 ps at TT, ``rp_ready`` by
106.2 ps at TT and 155.6 ps at FF, and hold by 6.8 ps (shift FF,
``dst_data[11]``). Sign-off's frozen check counts 153 cells added, 163
moved, 340 resized (the own check counts 277 resized in place, since it
leaves out cells that also moved) and 969 nets routed again. The
release run on the same build (``runs/signoff_e4r.txt``, 6 jobs) passed
28 checks, DRC on 220 windows and record among them, and ended with
SIGNOFF FAIL on setup, mutants and levels, as the base's did. Flat timing
of E4 (``make check-flat-eco``) misses at func SS by 9.2 ps (TNS
-99.3 ps), only in T22's window loop groups and with no replay port among
them; shift SS, func FF and shift FF pass (hold +36.0, +10.8 and
+5.7 ps). The hand-off folders are written from T22 and E4.

9. Run E5 on the Base of T23
============================

Run E5 is the ECO revision that ``make`` builds from the commit that adds
the base's chain stage: the ECO chain of ``flow/psrt_top_eco`` from the
final database of T23 (``runs/top_chain_t23.rst``), whose scripts now take
their shared edit procedures from ``flow/psrt_top/edit.tcl``. Its first
route was killed by the kernel for want of memory while the base's
sign-off runs and flat runs shared the machine, and the chain was run
again with ``make`` from the placed ECO database, which it had already
written. Both routes then ended with no marker. The repair added 128
cells and moved or resized 156. The table gives the flow's timing of E5's
final database in mode ``func``.

===================== ============ ============ ============ ============
Ports                 Setup SS     Hold SS      Setup FF     Hold FF
===================== ============ ============ ============ ============
``rp_`` outputs       +56.9 ps     +216.4 ps    +210.0 ps    +111.3 ps
``rp_ready``          +0.1 ps      +96.3 ps     +150.9 ps    +62.9 ps
``core<k>_`` inputs   +298.1 ps    +101.8 ps    +482.2 ps    +27.5 ps
All paths             +0.1 ps      +36.6 ps     +150.9 ps    +10.9 ps
===================== ============ ============ ============ ============

The repair's estimate for ``rp_ready`` was -11.0 ps (E4: +0.4 ps), on the
path from ``rp_ready`` through the input buffer, the two wire buffers of
the base and the cone's OR gates into ``u_replay_out.skid_beat[80]``, and
the routed result +0.1 ps (E4: +10.9 ps). The base's window loop, which
set E4's worst path, now has +13.1 ps. The own checks (``make check-eco``)
pass on E5:

.. code-block:: text

   clock cells: 129 in the base, 129 in the ECO revision, 0 differ
   top        32697 cells,  162 added,  152 moved,  259 resized in place, 0 removed, limit 980 (3%): pass
   partition  42943 cells,    0 added,    0 moved,    0 resized in place, 0 removed, limit 429 (1%): pass
   replay pins: 100, x 378.912 to 426.456 um on the south edge, east quarter from 323.959 um, 284 other pins on that edge
   over u_part7: 100 nets, layers ['M6', 'M7']; 0 replay nets in the channel east of it
   partitions: 8 placed alike in both DEFs, 11 views compared

Sign-off of E5 (``runs/signoff_e5.txt``, every check but drc on 4 jobs
with ``--record``) passed 27 checks, frozen and levels among them, failed
on setup and left mutants open. The setup miss is -2.3 ps at SS on 4
endpoints (TNS -7.6 ps), all from ``rp_ready`` into the skid registers of
``u_replay_out``: sign-off counts the 812 ps input budget from a register
whose clock arrives 2.5 ps later than the one that the flow's SDC chose,
so the flow's +0.1 ps reads -2.3 ps there. At TT ``rp_ready`` meets its
budget by 98.8 ps and at FF by 149.8 ps; every output meets its budget by
at least 39.2 ps at SS and 159.6 ps at TT; hold is met by 6.8 ps (shift
FF, ``dst_data[11]``). Sign-off's frozen check counts 162 cells added,
152 moved, 311 resized and 949 nets routed again, and no change to the
clock tree, the logic, the ports or the outline. IR drop is 1.319% on VDD
and 1.365% on VSS. The miss stands in the pending row
``psrt_top_eco:slack``; the confined repair was not run again with a
margin for the 2.5 ps.

Flat timing of E5 (``make check-flat-eco``) passes all four runs: func SS
setup +0.1 ps on the same ``rp_ready`` path (the flat script reads the top's
SDC as the flow resolved it, with the flow's reference register) and
hold +36.6 ps, every partition crossing met (worst +1.3 ps, ``u_part5``
into ``u_part4``, as in the base); shift SS, func FF and shift FF pass
(hold +36.6, +10.9 and +5.8 ps). SLVT share 33.7% of 376,363 cells, scan
18 of 18 chains. The release run on the same build
(``runs/signoff_e5r.txt``, 5 jobs) passed 28 checks, DRC on 220 windows
and record among them, and ended with SIGNOFF FAIL on setup, mutants and
levels. The hand-off folders are written from T23 and E5.


