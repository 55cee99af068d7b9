..
   ==========================================================================
   runs.rst : table of flow runs of both levels
   ==========================================================================

==========
Flow Runs
==========

1. Run Table
============

Each row below is one run of the flow. Setup is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 35 ps setup uncertainty, with ideal clocks
up to placement and the built tree from the clock tree stage on. Hold is
the worse of the slow and fast corners where a tree exists, and before
that only a pointer. Overflow is that of global routing where it was run.
The commit is that of the RTL and scripts that the run used. A plus sign
marks a variant of that commit's scripts, which the run's record describes.

======= ============= ========= ======== ========= ======== =========== ====== ============ ===========
Run     Level         Stage     WNS (ps) TNS (ps)  Hold     Overflow    DRC    Design area  Commit
======= ============= ========= ======== ========= ======== =========== ====== ============ ===========
P1      ``psrt_part`` dplace    -11.2    -22.4     -9.6     not run     n/a    5,869 um2    0df0833
P2      ``psrt_part`` dplace    -13.0    -103.9    -9.6     not run     n/a    5,861 um2    e8fd471
T1      ``psrt_top``  place     -211.1   -28,900   not read not run     n/a    see record   ea99ef6
T2      ``psrt_top``  place     -152.3   -17,229   not read not run     n/a    81,130 um2   e8fd471
P3a     ``psrt_part`` groute    -96.5    -820.5    +10.0    1           n/a    6,156 um2    337a7d4
P3      ``psrt_part`` droute    -11.3    -54.9     +9.6     109         799    6,147 um2    337a7d4
T3a     ``psrt_top``  cts       stopped  n/a       n/a      not run     n/a    n/a          e8fd471
T3b     ``psrt_top``  groute    -510.9   -97,100   -21.7    37,255      n/a    81,451 um2   e8fd471
T4      ``psrt_top``  place     -69.9    -1,833    not read not run     n/a    81,302 um2   5e92806
T5      ``psrt_top``  place     -132.0   -21,171   not read not run     n/a    81,703 um2   5e92806
T7      ``psrt_top``  cts       -211.7   -39,964   +10.0    not run     n/a    81,542 um2   337a7d4
T7      ``psrt_top``  groute    -535.3   -116,893  +0.2     0           n/a    81,855 um2   f9f2638
P4      ``psrt_part`` dplace    -13.2    -587.2    n/a      not run     n/a    5,861 um2    ffb6f09
P4      ``psrt_part`` cts       -12.3    -39.6     +9.5     not run     n/a    6,072 um2    ffb6f09
P4      ``psrt_part`` groute    -25.8    -486.6    +10.0    8           n/a    6,155 um2    ffb6f09
P4      ``psrt_part`` droute    stopped  n/a       n/a      8           1,530  n/a          ffb6f09
T8      ``psrt_top``  place     -14.5    -27.3     not read not run     n/a    81,166 um2   ffb6f09
T8      ``psrt_top``  cts       -68.1    -7,515    +10.0    not run     n/a    81,424 um2   ffb6f09
T8      ``psrt_top``  groute    -77.9    -5,172    +10.0    0           n/a    81,429 um2   ffb6f09
T8      ``psrt_top``  droute    stopped  n/a       n/a      0           84,569 n/a          ffb6f09
T9      ``psrt_top``  place     +1.6     0         not read not run     n/a    80,920 um2   3000ff1
T9      ``psrt_top``  cts       -23.1    -330      +9.0     not run     n/a    81,110 um2   3000ff1
T9      ``psrt_top``  groute    -0.7     -0.8      +10.1    0           n/a    81,114 um2   3000ff1
T9      ``psrt_top``  droute    -91.0    -4,278    +29.4 SS 0           0      81,114 um2   3000ff1
P5      ``psrt_part`` dplace    -39.0    -218.4    n/a      not run     n/a    5,860 um2    25a5f0a
P5      ``psrt_part`` cts       -6.9     -11.2     +7.4     not run     n/a    6,070 um2    25a5f0a
P5      ``psrt_part`` groute    -168.2   -11,292   +10.1    58          n/a    6,156 um2    25a5f0a
P6      ``psrt_part`` dplace    -104.1   -51,204   n/a      not run     n/a    5,867 um2    470175f+
P7      ``psrt_part`` dplace    -105.9   -57,399   n/a      not run     n/a    5,867 um2    470175f+
P8      ``psrt_part`` dplace    -33.3    -3,908    n/a      not run     n/a    5,861 um2    f5321ab
P8      ``psrt_part`` cts       -20.5    -61.4     +10.0    not run     n/a    6,070 um2    f5321ab
P8      ``psrt_part`` groute    -28.3    -1,429    +10.0    1           n/a    6,151 um2    f5321ab
P9      ``psrt_part`` groute    -4.1     -4.4      -59.8    25          n/a    6,147 um2    f5321ab+
P10     ``psrt_part`` groute    stopped  n/a       n/a      824         n/a    n/a          f5321ab+
T9R     ``psrt_top``  repair    -18.5    -416.1    -5.8     0           0      81,126 um2   7af7f8d
T10     ``psrt_top``  cts       -117.6   n/a       +10.0    not run     n/a    n/a          d9b3b5c+
T10     ``psrt_top``  groute    -102.3   n/a       +10.1    0           n/a    n/a          d9b3b5c+
P8R     ``psrt_part`` droute    stopped  n/a       n/a      n/a         286    n/a          95424bf
P8B     ``psrt_part`` final     +10.5    0         -6.0     n/a         1,381  6,151 um2    a96f1b6
P8C     ``psrt_part`` droute    stopped  n/a       n/a      n/a         n/a    n/a          a96f1b6+
T9S     ``psrt_top``  final     -32.1    -1,080    -8.4     0           0      81,126 um2   a96f1b6
T11     ``psrt_top``  cts       -12.5    n/a       +10.0    not run     n/a    n/a          4090d7d
T11     ``psrt_top``  groute    +0.1     0         +10.1    0           n/a    n/a          4090d7d
P11     ``psrt_part`` dplace    -31.2    -320.8    n/a      not run     n/a    5,878 um2    65f844c
P11     ``psrt_part`` groute    -13.9    -373.3    +23.9    0           n/a    6,289 um2    65f844c
P11     ``psrt_part`` droute    stopped  n/a       n/a      0           28,528 n/a          65f844c
P12     ``psrt_part`` dplace    -28.1    -1,906    n/a      not run     n/a    5,889 um2    e83defc
P12     ``psrt_part`` cts       -10.5    -102.2    +10.0    not run     n/a    n/a          e83defc
P12     ``psrt_part`` groute    -17.0    -390.2    +24.0    0           n/a    6,297 um2    e83defc
P12     ``psrt_part`` droute    -46.4    -2,485    +18.6    0           0      6,297 um2    e83defc
P12     ``psrt_part`` final     -5.1     -14.6     +4.9     0           0      6,297 um2    e83defc
T12     ``psrt_top``  place     +0.7     0         not read not run     n/a    80,954 um2   f1e19cf
T12     ``psrt_top``  cts       -9.5     n/a       +10.0    not run     n/a    81,083 um2   f1e19cf
T12     ``psrt_top``  groute    +0.1     n/a       +10.0    0           n/a    81,085 um2   f1e19cf
T12     ``psrt_top``  droute    -89.7    -1,589    +6.2     0           0      81,085 um2   f1e19cf
P12E    ``psrt_part`` final     -5.6     -16.8     +17.6    0           0      6,297 um2    25ee638
T12     ``psrt_top``  final     -67.4    -799.1    +9.7     0           1      81,139 um2   25ee638
P13     ``psrt_part`` groute    -17.0    -380.8    +15.2    0           n/a    6,320 um2    8fb3a58
P14     ``psrt_part`` eco       -4.8     -12.1     n/a      n/a         3,511  n/a          25ee638+
P14B    ``psrt_part`` eco       -4.8     -12.1     n/a      n/a         41,274 n/a          25ee638+
T13     ``psrt_top``  groute    -9.5     -17.5     +10.0    0           n/a    81,086 um2   444063d
T13     ``psrt_top``  droute    -96.2    n/a       +1.2     0           0      81,086 um2   444063d
T13     ``psrt_top``  final     -27.2    -511.0    +3.3     0           0      81,137 um2   434d24e
P15     ``psrt_part`` groute    -3.5     -5.7      +24.5    0           n/a    6,315 um2    4d39593
P15     ``psrt_part`` droute    stopped  n/a       n/a      0           1      n/a          4d39593
T14     ``psrt_top``  eco       -13.0    -13.0     +6.0     0           0      81,137 um2   79d180e
P15     ``psrt_part`` droute    -84.2    -7,179    +20.3    0           2      6,315 um2    d2fbe42
P15     ``psrt_part`` final     +6.7     0         +20.3    0           0      6,315 um2    d2fbe42
T15     ``psrt_top``  eco       -12.8    -12.9     +6.0     0           0      81,137 um2   d2fbe42
P16     ``psrt_part`` final     +6.7     0         +20.4    0           0      6,315 um2    4a3f66e
T17     ``psrt_top``  fix       stopped  n/a       n/a      0           66     n/a          c8e8d05
T18     ``psrt_top``  grid      -12.8    -12.9     +6.0     0           0      81,137 um2   590eaf8
E1      ``psrt_top``  eco rev   -42.6    -2,473    +8.5     n/a         0      81,143 um2   7bdb0b1
E2      ``psrt_top``  eco rev   -12.8    -12.9     +8.5     n/a         0      81,159 um2   04cbc71
T19     ``psrt_top``  fix       -12.9    n/a       +10.0    n/a         0      81,138 um2   8fa28ae+
T20     ``psrt_top``  fix       -3.6     -4.6      +8.4     n/a         0      81,150 um2   8fa28ae
T21     ``psrt_top``  fix       -18.4    -34.4     +7.6     n/a         0      81,155 um2   8fa28ae+
E3      ``psrt_top``  eco rev   -3.6     n/a       +7.5     n/a         0      81,177 um2   4e43584
T22     ``psrt_top``  lift      -3.3     -3.3      +6.8     n/a         0      81,150 um2   56c48a5+
E4      ``psrt_top``  eco rev   -3.3     -3.3      +6.8     n/a         0      81,176 um2   ab6d854
T23     ``psrt_top``  chain     +13.1    0         +6.6     n/a         0      81,151 um2   ab6d854+
E5      ``psrt_top``  eco rev   -2.3     -7.6      +6.8     n/a         0      81,177 um2   e361977
T24a    ``psrt_top``  place     +0.7     0         not read not run     n/a    80,953 um2   fcd0b1a
T24b    ``psrt_top``  place     +1.6     0         not read not run     n/a    81,687 um2   f6bfaf9
P17     ``psrt_part`` final     +6.7     0         +20.4    0           0      6,315 um2    253d739
T25     ``psrt_top``  place     +2.7     0         not read not run     n/a    81,645 um2   af747b4
T25     ``psrt_top``  cts       -26.6    n/a       +10.0    not run     n/a    n/a          af747b4
T25     ``psrt_top``  groute    -33.6    -677.6    +10.0    0           n/a    81,738 um2   af747b4
T26     ``psrt_top``  place     +0.5     0         not read not run     n/a    81,621 um2   eb0b3f5
T26     ``psrt_top``  cts       -58.5    n/a       +10.0    not run     n/a    n/a          eb0b3f5
T26     ``psrt_top``  groute    -42.0    -2,590.6  +10.0    0           n/a    81,723 um2   eb0b3f5
T27     ``psrt_top``  cts       -45.7    n/a       +10.0    not run     n/a    n/a          35a60e2
T27     ``psrt_top``  groute    -24.5    -323.7    +10.1    0           n/a    81,722 um2   35a60e2
T27     ``psrt_top``  droute    -100.2   -13,236   +7.0     0           0      81,722 um2   124a8e9
T28     ``psrt_top``  place     -9.5     -18.4     not read not run     n/a    82,046 um2   b32b5e2
T28     ``psrt_top``  cts       -40.1    -2,753    +8.3     not run     n/a    82,138 um2   b32b5e2
T28     ``psrt_top``  groute    -35.8    -1,088    +10.1    0           n/a    82,144 um2   b32b5e2
T27     ``psrt_top``  repair    -54.3    -2,814    +11.8    0           0      81,789 um2   1a993db
T28     ``psrt_top``  droute    -34.8    -782      +1.7     0           0      82,144 um2   b32b5e2
T28     ``psrt_top``  repair    -23.8    n/a       +12.9    0           0      82,187 um2   b32b5e2
T28     ``psrt_top``  eco       +12.4    0         +12.9    n/a         0      n/a          b32b5e2
======= ============= ========= ======== ========= ======== =========== ====== ============ ===========

P17 is ``make handoff-part`` from an empty build folder on a new machine, with
the partition scripts and RTL of P16 (253d739, the same as f6bfaf9 for the
partition). Its detailed route ended with the same two router markers,
and its sign-off (excerpt ``signoff_p17.txt``) repeats P16's figures:
setup +6.7 ps, hold +20.4 ps, 43.064 mW, 38,074 cells at synthesis.

T27's droute row is its detailed route extracted (``9_droute.spef``), with
no repair after the route, and its repair row the repair stage's new route
extracted (``9_1_repair.spef``, record ``top_route_t25.rst``, section 9).
T28 is T27's netlist (``5_scan.odb`` of T26) placed again by ``make
groute-top`` with the kit's wire capacitance scaled to T27's extraction
(run with 1a993db's scripts and the change that b32b5e2 lands, whose flow
files are the same); its place, cts and groute figures rest on the scaled
estimates, its droute row on the extraction (record ``top_route_t25.rst``,
sections 8 and 10).

T25 is the top of the repaired RTL built by ``make groute-top`` from an
empty build folder against P17's views (record ``top_route_t25.rst``,
which also gives the trials on the slot paths). T26 is the slot form of
eb0b3f5 built the same way, and T27 takes T26's placement through the
clock tree stage of 35a60e2, which balances the register tree against the
partitions.

T24a and T24b placed the top of the RTL before and after the RETIRE repair
against the placed partition's views, the views that CI uses (record
``top_retire_t24.rst``).

P11, P12 and P12E are described in record ``part_route_p11.rst``. P12E is
P12's routed database taken through the ECO of 25ee638, which applies the
swaps to a copy of the routed database, and the final stage again. T12
was built from its synthesis against P8B's LEF and views, with the grid,
port buffers and repair of f1e19cf and 25ee638 (record
``top_route_t12.rst``). The final rows of P12E and T12 are sign-off's
figures, T12's against P12E's views, with one routing marker that the
detailed router did not report. P13 is P12's tree stage taken through the
global-route stage of 8fb3a58, with its slew and setup margins, and was
not routed.

P14 and P14B repaired P12's routed database with new buffers and sizing;
their slack is the repair's estimate, and their detailed routes were
stopped with the markers shown (record ``part_eco_p14.rst``). T13 is T12's
tree stage taken through the later stages against P12E's abstract and
views (record ``top_route_t13.rst``). Its final row is sign-off's, with
hold at FF in shift mode.

P15 is the first run of the frozen RTL, from synthesis, with the
partition height held at P12E's 96.12 um (record ``part_route_p15.rst``).
Its first detailed route was stopped in pass 53, in which one tile had
not finished after 55 minutes (first P15 droute row). The route that
ended (second row) ran the detailed route stage of d2fbe42 on 14
threads: 30 passes and the reroute of the nets under markers, which left
the router's two markers; its figures are those before the flavor ECO.
The final row of P15 is sign-off's, whose DRC and router count found no
violation. T18 is T15's final top through the grid stage of 590eaf8, with P16's
views and GDS; its row is sign-off's (every check but drc, excerpt
``signoff_t18.txt``): the drop reads 1.319% on VDD and 1.365% on VSS,
against 3.62% and 3.67% without the strap band. P16 is P15's detailed route taken through the ECO stage of 4a3f66e,
which also repairs slew by flavor (record ``part_eco_p16.rst``); its row
is sign-off's, which passed. T15 is T13's repaired database taken through the flavor ECO
and the final stage against P15's views; its row is sign-off's (every
check but drc; excerpt ``signoff_t15.txt``), with hold at FF in shift
mode. T14 is T13's repaired database taken through the
flavor ECO stage of 79d180e and the final stage, against P12E's views
(record ``top_eco_t14.rst``); its row is sign-off's, with hold at FF in
shift mode.

T9S is no new flow run: it is T9R's final top, with its GDS merged with
P8B's and timed and signed off against P8B's views (``flow/psrt_top/views.tcl``,
one mode and corner a session). T10 used views of P8's global-routed
database (record ``top_route_t10.rst``). P8B's and T9S's hold figures are
the flow's own (``final.tcl``, ``views.tcl``); sign-off read -6.0 ps for
P8B and met for T9S.

T1 used stand-in partition views (a port-accurate abstract from a scratch
floorplan and a Liberty model made from the budgets), so its figures are
estimates of the top's own paths only.

T19, T20 and T21 run the window loop repair stage (``flow/psrt_top/fix.tcl``)
with a full new route (record ``top_fix_t20.rst``). T19 is T15's flavor ECO
database with the stage's repeaters only, and T21 is a second round of the
whole stage on T20. T20 is the base top's database from 8fa28ae on, and its
row is sign-off's (excerpt ``signoff_t20.txt``, DRC included).

T22 runs the layer stage (``flow/psrt_top/lift.tcl``) on T20's loop repair
database and its extraction (record ``top_lift_t22.rst``): 459 near-critical
nets that the global router had left on M2 and M3 are routed again on M4
to M7, and no cell changes. It ran in a scratch folder on inputs equal to
the chain's (same database, same extraction by MD5), and its database was
taken into the chain. T22 is the base top's database from the commit that
adds the stage on, and its row is sign-off's (excerpt ``signoff_t22.txt``;
DRC in the release run, ``signoff_t22r.txt``); the plus sign marks that
the run used the scripts of 56c48a5 with the layer stage, which the next
commit adds, and that the stage ran outside ``make``.

T23 runs the chain stage (``flow/psrt_top/chain.tcl``) on T22's layer stage
database and its extraction (record ``top_chain_t23.rst``): 58 window loop
buffer chains are rebuilt for the upper layers (156 buffers out, 57
``BUFx12f`` in), and only their cells and nets change. It ran in a scratch
folder on inputs equal to the chain's (the same database, and an extraction
with the same MD5 as T22's), and its database was taken into the chain.
T23 is the base top's database from the commit that adds the stage on, and
its row is sign-off's (excerpt ``signoff_t23.txt``; DRC in the release
run, ``signoff_t23r.txt``); the plus sign marks that the run used the
scripts of ab6d854 with the chain stage, which the next commit adds, and
that the stage ran outside ``make``.

E5 is the ECO revision that ``make`` builds on T23: the ECO chain from
T23's final database (record ``top_eco_e2.rst``, section 9), whose first
route the kernel killed for want of memory and which ``make`` then went on
with from its placed database. Its row is sign-off's (excerpt
``signoff_e5.txt``; DRC in the release run, ``signoff_e5r.txt``).

E4 is the ECO revision that ``make`` builds on T22: the whole ECO chain in
one ``make eco-top-rev`` from T22's final database (record
``top_eco_e2.rst``, section 8). Its row is sign-off's (excerpt
``signoff_e4.txt``; DRC in the release run, ``signoff_e4r.txt``). E3 is the
same chain on T20, whose sign-off is in ``signoff_e3.txt``.

2. Records
==========

The runs that decided something have a record of their own.

========================== ===================================================
Record                     Decision
========================== ===================================================
``part_place_p1.rst``      Partition outline at 54% from the first synthesis,
                           placed timing within 5% of the period
``top_place_t1.rst``       The window loop misses in the top's splice logic,
                           not in the flow
``part_place_p2.rst``      Power recovery after repair brings SLVT under 35%
``top_place_t2.rst``       With the real views the skip and the wire of the
                           window loop set the top's slack
``top_route_t3.rst``       Partition views need a clock tree before the top's
                           tree can be built (T3a, T3b)
``top_place_t4.rst``       Pop slices per partition; regions for them rejected
                           (T4, T5)
``top_route_t7.rst``       Window pins too narrow for M3; no layer adjustment
                           at the top's global route
``part_route_p3.rst``      Write-mask buffer trees, register file leaves;
                           detailed routing stalls in queue 0's channel
``part_route_p4.rst``      Window IDs centred in the pin row; the partition's
                           detailed routing still stalls in the same place
``top_route_t8.rst``       No wire length limit after placement, partition
                           pins balanced, resistance-aware global route
``top_route_t9.rst``       Spine 40.5 um high; top timing holds at global
                           route
``part_route_p5.rst``      Density caps in the queue channels rejected
``part_route_p8.rst``      Cell padding kept (P8); wider queue channels (P6,
                           P7) and less M2 and M3 (P10) rejected
``top_route_t9r.rst``      Repair after detailed routing, with a full new
                           route and extraction in its own session
``top_route_t10.rst``      The top's tree against the partition's views of
                           global route (T10, -102.3 ps) and of the routed
                           partition (T11, +0.1 ps at global route)
``signoff_p8b.txt``        First full sign-off run of the partition (P8B)
``signoff_t9s.txt``        First full sign-off run of the top (T9S)
``part_route_p11.rst``     Register files in columns at the side edges;
                           the partition routes without violation (P12)
                           and keeps its wires through the flavor ECO
                           (P12E)
``top_route_t12.rst``      Top grid halo feeds the spine rails; port
                           buffers; repair by sizing only
``signoff_p12e.txt``       Sign-off run of the partition on P12E
``signoff_t12.txt``        Sign-off run of the top on T12 with P12E
``part_eco_p14.rst``       A routed ECO with new buffers does not converge
                           in detailed route (P14, P14B)
``top_route_t13.rst``      Partition clock pins balanced on global routes;
                           the window loop closes, the slot arbiter is left
``signoff_t13.txt``        Sign-off runs of the top on T13 and of the
                           partition P12E with the testbench of f59aeeb
``top_eco_t14.rst``        Flavor ECO of the routed top: the slot
                           arbiter closes, one window loop path is left
``signoff_t14.txt``        Sign-off run of the top on T14 with P12E
``part_route_p15.rst``     The partition of the frozen RTL meets timing
                           (P15); two router markers in queue 0 that a
                           reroute does not clear, five pins over the
                           slew limit
``signoff_p15.txt``        Sign-off run of the partition on P15
``signoff_t15.txt``        Sign-off run of the top on T15 with P15
``top_fix_t17.rst``        Repeaters on long nets of the routed top; the
                           local route leaves 66 markers (T17), so the
                           stage stays out of the chain
``part_eco_p16.rst``       Slew repair of the routed partition by flavor;
                           the partition passes sign-off (P16)
``signoff_p16.txt``        Sign-off run of the partition on P16: PASS
``signoff_t18.txt``        Sign-off run of the top on T18 (T15 with the
                           strap band and P16): the IR drop passes
``top_eco_e1.rst``         First trial of the ECO revision on T15: pins and
                           clock tree as planned, replay outputs and
                           ``rp_ready`` short at SS, repeaters on the long
                           replay nets next
``top_eco_e2.rst``         Repeaters on the long replay nets and a second
                           repair of the ``rp_ready`` cone on E1's routed
                           ECO: the replay link meets its budgets (E2)
``top_fix_t20.rst``        Window loop repair of the routed top with a full
                           new route: T20 enters the chain, a second round
                           (T21) loses in its route
``signoff_t20.txt``        Sign-off runs of the top on T20, DRC included
``signoff_t20r.txt``       Release sign-off run of the top on T20: FAIL on
                           its open items
``signoff_e3.txt``         Sign-off runs of the ECO revision on E3 (the
                           chain from T20), DRC included: open only on
                           T20's setup and mutants
``top_lift_t22.rst``       Window loop nets routed again on M4 to M7: T22
                           enters the chain, flat timing -22.7 to -8.9 ps
``signoff_t22.txt``        Sign-off run of the top on T22 (every check but
                           drc)
``signoff_t22r.txt``       Release sign-off run of the top on T22: DRC
                           passes, FAIL on its open items and levels
``signoff_e4.txt``         Sign-off run of the ECO revision on E4 (the
                           chain from T22), every check but drc
``signoff_e4r.txt``        Release sign-off run of the ECO revision on E4
``top_chain_t23.rst``      Window loop buffer chains rebuilt for the upper
                           layers: T23 enters the chain, setup -3.3 to
                           +13.1 ps, flat timing -8.9 to +1.3 ps
``signoff_t23.txt``        Sign-off runs of the top on T23 (every check but
                           drc): open only on mutants
``signoff_t23r.txt``       Release sign-off run of the top on T23: DRC
                           passes, FAIL only on mutants and levels
``signoff_e5.txt``         Sign-off run of the ECO revision on E5 (the
                           chain from T23), every check but drc: setup
                           -2.3 ps on rp_ready, mutants
``signoff_e5r.txt``        Release sign-off run of the ECO revision on E5:
                           DRC passes, FAIL on setup, mutants and levels
``part_mutants_survivors`` Partition mutants 5, 14, 17 and 19: no legal
``.rst``                   input shows them at an output
========================== ===================================================

``signoff.csv`` is generated by ``signoff run signoff/psrt_part.toml
--record`` (run P15) and ``signoff run signoff/psrt_top.toml --record``
(run T13). It holds the main figures
of the recorded run of each level, and sign-off's ``record`` check holds
later runs to within 2% of them.
