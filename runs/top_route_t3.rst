..
   ==========================================================================
   top_route_t3.rst : first clock tree and global route of the top
   ==========================================================================

=====================================================
Run T3: First Clock Tree and Global Route of the Top
=====================================================

1. Run
======

The clock tree and routing stages (``make cts-top groute-top``) ran on the
placed database of run T2 with 4 threads. The partition views of run P2
come from the placed partition, which has no clock tree yet, so two sets
of views were used.

======= ======================================================================
Run     Partition views
======= ======================================================================
T3a     P2 views as written: no internal clock latency, and a ``clk`` pin of
        1,609 fF, which is the partition's unbuffered clock net
T3b     P2 views with a clock tree stand-in: ``clk`` pin of 2 fF, internal
        latency of 300 ps (SS) and 150 ps (FF) as ``max_clock_tree_path``,
        and every clock arc of the pins shifted by that latency
======= ======================================================================

The T3b figures rest on the stand-in latency and are estimates. They
show how the stages behave, not the final tree.

2. Clock Tree
=============

The tree builder reads each partition's latency from its view. It builds
one tree to the eight ``clk`` pins and one to the 2,129 top registers, and
delays the register tree until both arrive together with the partition's
own latency. In T3a the 1.6 pF pins took 3.4 to 8.5 ns to switch, and the
balancer added 312 delay buffers, so that run was stopped. In T3b the
balancer added 11 buffers (about 220 ps) ahead of the register tree::

   gpu_clk (in)                                     67.5
   _27344_/Y (AO21x1_ASAP7_75t_R)                  148.4
   delaybuf_0_gpu_clk/Y (BUFx16f_ASAP7_75t_L)      184.0
   ...
   delaybuf_10_gpu_clk/Y (BUFx16f_ASAP7_75t_L)     384.2

The table below gives the latest arrivals with the 5% late derate.

========================= ============= =============
Arrival (T3b)             SS            FF
========================= ============= =============
Partition ``clk`` pins    267 to 292 ps 157 to 181 ps
Plus own latency          567 to 592 ps 307 to 331 ps
Top registers             568 to 633 ps 338 to 401 ps
Skew over the block       65 ps         94 ps
Insertion, latest         633 ps        401 ps
========================= ============= =============

The partition pins are reached within the planned 280 ps, but the top
registers exceed the insertion limit of 595 ps by 38 ps, because their
own spread of 65 ps sits on top of the partition's 300 ps. The FF skew
depends on the stand-in's FF latency, which is a guess.

3. Timing and Repair
====================

The table gives the worst slack after the tree stage (placement
parasitics, port budgets from the tree's mean arrival).

=================== ============ ============
Figure              SS           FF
=================== ============ ============
Setup WNS           -328.0 ps    +287.6 ps
Setup TNS           -67.3 ns     0
Hold WNS            +9.9 ps      +10.0 ps
=================== ============ ============

Hold repair added 2,769 buffers in 1.5 minutes. The input ports that feed
a partition directly (``core*_data`` to ``cl_data``) fail hold by up to
93 ps before repair, because the 5% derate applies to 600 ps of tree
that the port and the partition do not share. Setup repair was skipped,
since the T2 placement misses by more than 100 ps. Each repair move
re-times both corners (about 0.2 s), and 15 minutes of setup repair on
this placement made no progress.

The stage took 8 min 46 s. The P2 views also give eight partition input
pins of 4,242 fF (the partition's unbuffered fan-out nets), which leave
eight slew and capacitance violations at the top.

4. Global Route
===============

``pin_access`` stops with DRT-0073 on the ``clk`` pins of ``u_part0`` and
``u_part4``, even with the clock allowed on M3 and the pin left
unconnected, while the M3 pins beside them (0.288 um apart) are reached.
The stage was therefore run without it. With 50 overflow iterations the
router needed about 3 minutes an iteration and was stopped after 12, and
a run with 3 iterations gave the figures below (10 min 11 s, 4 threads,
adjustments 0.50 on M2, 0.35 on M3 and 0.20 above)::

   Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
   M2         388067   147083     37.90%        10 /  0 /  5052
   M4         558102   222367     39.84%        11 /  0 /  9566
   M6         949209   205255     21.62%        20 /  1 / 20816
   Total     4774693   919780     19.26%        44 / 10 / 37255

Horizontal overflow makes up 35,435 of the 37,229 overflow tracks in the
congestion report. It lies over the partitions of both rows between x =
160 and 240 um (31,500) and in the spine beside them (2,150), where the
window wires of all partitions run on M6 towards ``psrt_pop_count`` at the
spine centre. The pop slices placed beside each partition remove most of
those wires. Detailed routing was not tried.

With global-route parasitics the tree is slower than its M5 estimate.

========================= ============= =============
SS, global route (T3b)    After tree    Global route
========================= ============= =============
Partition ``clk`` pins    267 to 292 ps 331 to 368 ps
Top registers             568 to 633 ps 636 to 795 ps
Skew over the block       65 ps         164 ps
Setup WNS                 -328.0 ps     -510.9 ps
Hold WNS                  +9.9 ps       -21.7 ps
========================= ============= =============

5. Next
=======

- Rerun on the routed partition views and the new top placement.
- Find the cause of DRT-0073 on ``clk`` before detailed routing.
- Route the tree on M5 and above (non-default rule or layer range), so
  that routed latency matches the estimate the tree was balanced with.
- Size the clock multiplexer (``AO21x1``, 81 ps) and tighten the register
  tree, so that insertion stays under 595 ps.
