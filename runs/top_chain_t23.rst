..
   ==========================================================================
   top_chain_t23.rst : window loop buffer chains rebuilt for the upper layers
   ==========================================================================

=======================================================
Run T23: Window Loop Buffer Chains for the Upper Layers
=======================================================

1. Cause
========

After the layer stage of run T22 the top missed setup against the views by
3.3 ps on one endpoint, ``u_part4/pop_count[0]``, and flat timing by
8.9 ps. The worst path left ``u_part4/win_head_tag[14]`` through six
single-load buffers before it reached its pop slice (sign-off's
``setup.rpt`` of T22; places read from T22's database):

.. code-block:: text

   u_part4/win_head_tag[14]   pin at (38.1, 100.4) um           684.9 ps
   wire11237   BUFx6f   (67.1, 104.8)                            707.7
   place6356   BUFx6f   (93.3, 108.5)                            727.6
   wire10088   BUFx2    (112.5, 110.7)                           756.9
   wire10087   BUFx6f   (130.0, 112.6)                           784.4
   wire10086   BUFx4f   (162.9, 116.1)                           816.3
   place6355   BUFx4f   (197.1, 120.2), 6 loads                  850.4

The buffers stand 20 to 38 um apart. They are the placement stage's
(``repair_design -max_wire_length 40``, timed with the platform's average
signal wire of 32 ohm and 0.17 fF a micron), and the loop repair left them,
since its estimate used that average wire too. The layer stage had since
put their nets on M4 to M7. Of the 17 endpoints within 25 ps of the
views' limit at SS, 11 were reached from this pin; the other partitions'
``win_`` pins lead through chains of the same kind (``u_part1``'s into
``u_part4``'s pop slice holds four buffers, one a ``BUFx2``).

2. Stage
========

The chain stage (``flow/psrt_top/chain.tcl``, plan section 10.2) runs
between the layer stage and the final stage, on the layer stage's database
and its extraction (``9_4_lift.spef``). It finds each chain of at least
three buffers of the window loop (starting at a partition's ``win_``
output or ending at a partition's ``pop_`` input) whose inner nets have one
load each and whose buffers have less than 30 ps of setup slack against
the views at SS, clock nets left out. It keeps the first and the last
buffer, takes out the inner ones, and puts in evenly along the run from
the first buffer's output to the last buffer's input as many ``BUFx12f``
as segments of at most 80 um need. A first buffer weaker than ``BUFx12f``
becomes one. The shared procedures of ``flow/psrt_top/edit.tcl``, which
the ECO revision's scripts also use, legalize only the new and resized
cells and time the changed nets on their global route with every other net
on its extracted wire. The chains' nets are routed again, globally on M4
to M7 and then in detail, while every other wire stays. The stage is
pinned at 6 threads.

A first trial selected by slack alone and took out ten clock tree delay
buffers (``delaybuf_*_gpu_clk``), whose output pins carry data slack
because the partitions' clock pins time their outputs. Its estimate gave
setup -118.8 ps and hold -55.3 ps at FF on the core link inputs, which
the clock's new arrival had moved. The stage now leaves out every cell on
a net of the clock type and every chain outside the window loop.

3. Run
======

T23 starts from T22's layer stage database (``9_4_lift``, ab6d854) and its
extraction, whose content equals that of T22's ``final.spef`` (the same
MD5 without the date lines; the extraction of ``9_4_lift`` was run again
to show it), with P16's views, on 6 threads. The stage ran in a scratch
folder on those inputs, and its database was taken into the chain's build
folder, where the final, grid, GDS, view and abstract stages ran with
``make``. The stage took 21 minutes, 13 of them in the detailed route:
1,149 markers after the first pass, none at the end.

.. code-block:: text

   chain-before: SS setup    -3.3 ps, hold    36.0 ps
   chain-before: FF setup   245.6 ps, hold    10.8 ps
   chain: slack -3.3 ps, 5 buffers over 106.8 um become 3: wire11237 BUFx6f (67.1, 104.8), place6356 ...
   chain: 58 chains found, 156 buffers taken out, 57 repeaters added, 52 first buffers resized
   chain: 109 cells legalized, 9550 fill cells taken out
   chain: 167 nets routed again
   chain-global: SS setup    13.8 ps, hold    36.0 ps
   chain-global: FF setup   245.6 ps, hold    10.8 ps
   chain: 0 slew and 0 capacitance violations
   chain: 0 routing violations

The top has 99 cells fewer than T22 (156 out, 57 in). The estimate on the
global route (+13.8 ps) and the extracted result (+13.1 ps) differ by
0.7 ps.

4. Results
==========

The table gives the top timed against the partition views (the final
stage's views) and flat timing (``make check-flat``,
``scripts/check_flat.tcl``) of T22 and T23.

=================================== ========== ==========
Figure                              T22        T23
=================================== ========== ==========
Setup, func SS, views               -3.3 ps    +13.1 ps
``u_part4/pop_count[0]``, views     -3.3 ps    +13.1 ps
``u_part3/pop_count[0]``, views     +0.7 ps    +34.5 ps
``u_part7/pop_count[0]``, views     +9.1 ps    +32.7 ps
``u_part5/pop_count[0]``, views     +6.5 ps    +52.9 ps
``u_part1/pop_count[0]``, views     +11.7 ps   +37.5 ps
Hold, func SS, views                +36.0 ps   +36.6 ps
Hold, func FF, views                +10.8 ps   +10.9 ps
Hold, shift FF, views               +5.7 ps    +5.8 ps
Flat setup, func SS                 -8.9 ps    +1.3 ps
Flat TNS, func SS                   -97.2 ps   0
Flat hold, func FF                  +10.8 ps   +10.9 ps
Flat hold, shift SS                 +36.0 ps   +36.6 ps
Flat hold, shift FF                 +5.7 ps    +5.8 ps
Router markers                      0          0
=================================== ========== ==========

The worst path against the views now starts at ``u_part5/win_head_tag[1]``,
whose two buffers ahead of the pop slice are no chain of three, and ends at
``u_part4/pop_count[0]`` (+13.1 ps).

All four flat runs pass (``make check-flat``): func SS setup +1.3 ps and
hold +36.6 ps, func FF hold +10.9 ps, shift SS hold +36.6 ps, shift FF hold
+5.8 ps. Clock insertion is 478.2 ps and skew 66.5 ps at func SS (limits
595 and 100 ps). The views read the worst loop path 11.8 ps better than
flat timing (+13.1 against +1.3 ps), the gap that the views' check arcs
without OCV leave (plan, section 10.2).

The flat crossings at func SS by partition (worst setup and hold, ps), and
the window loop of each partition (worst slack of its own loop; win and
pop are the times at which that path leaves the partition's last cell and
reaches its first cell again, top the time between them; the last columns
give the worst slack from the partition's ``win_`` pins into any
partition's ``pop_`` pins and that partition):

.. code-block:: text

   partition way      setup      hold
   u_part0   in        28.7      87.4
   u_part0   out        9.8     205.6
   u_part1   in        24.3      88.8
   u_part1   out       21.9     177.5
   u_part2   in        55.4      96.4
   u_part2   out       84.0      95.4
   u_part3   in        27.7      95.3
   u_part3   out       27.2     198.4
   u_part4   in         1.3      87.1
   u_part4   out       24.7     170.4
   u_part5   in        39.1      89.3
   u_part5   out        1.3     194.6
   u_part6   in        34.2      97.0
   u_part6   out       49.8     111.3
   u_part7   in         7.2      96.3
   u_part7   out       32.7     183.6

   partition     slack       win       top       pop    any pop into
   u_part0        45.9     675.5     688.5    1364.1        9.8 u_part4
   u_part1        55.5     668.0     682.2    1350.2       21.9 u_part4
   u_part2       166.5     647.7     579.7    1227.4       84.0 u_part4
   u_part3        82.4     663.3     659.1    1322.4       27.2 u_part4
   u_part4        25.6     677.2     706.8    1384.0       24.7 u_part7  farthest
   u_part5        49.4     668.3     692.1    1360.4        1.3 u_part4
   u_part6       197.0     650.6     558.0    1208.6      109.7 u_part4  nearest
   u_part7        76.5     661.3     657.4    1318.7       32.7 u_part4

5. Sign-off and own checks
==========================

Sign-off of T23 (``runs/signoff_t23.txt``, every check but drc, 4 jobs,
``--record``) passed 26 checks, levels among them, and left mutants open
(25 of 30, the same survivors as T22). Its slack check passed every item
but one, which asked to remove the pending row of T22's setup miss; with
the row removed, the slack check alone passed 36 of 36 items: setup
+13.1 ps at SS (``u_part5/win_head_tag[1]`` to ``u_part4/pop_count[0]``),
+179.7 ps at TT and +244.3 ps at FF; hold +36.6, +21.6 and +11.0 ps; shift
hold +6.6 ps at FF (``dst_data[11]``). IR drop 1.319% on VDD and 1.365% on
VSS, worst slew 263.3 ps, worst load 16.8 fF, 0 router violations, power
353.5 mW.

The own checks on T23 with P16:

.. code-block:: text

   FLAT PASS func SS                             (setup WNS +1.3 ps, hold +36.6 ps)
   FLAT PASS func FF                             (hold +10.9 ps)
   FLAT PASS shift SS                            (hold +36.6 ps)
   FLAT PASS shift FF                            (hold +5.8 ps)
   TOP IR net VSS worst  10.202 mV  1.457 %      TOP IR PASS limit 1.5 %
   block              376201   126474   33.6%    SLVT PASS
   TRACE scan flops 26805: top 2165, partition 3080 x 8   SCAN PASS

The release run on the same build (``runs/signoff_t23r.txt``, 5 jobs,
started after the pending row of T22's setup miss was removed) passed 28
checks, slack, DRC on 220 windows (110 minutes) and record among them, and
failed only on mutants and levels, which reads the partition's release
run (it fails on mutants, with the design's own bench alone).

6. Not run
==========

The stage ran outside ``make`` on inputs of the same content as the
chain's; ``make`` has not run it. No setup or
hold repair ran after it, and chains of two buffers (such as the one
ahead of ``u_part5``'s pop slice on the worst path) were left as they
are. The views still carry no OCV on their check arcs, so the 11.8 ps gap
to flat timing stands; flat timing passes with 1.3 ps to spare.
