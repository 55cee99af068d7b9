..
   ==========================================================================
   top_fix_t17.rst : repeaters on long nets of the routed top
   ==========================================================================

=================================================
Run T17: Repeaters on Long Nets of the Routed Top
=================================================

1. Cause
========

Run T15 (T13's repaired route through the flavor ECO, against P15's
views) missed setup at SS by 12.8 ps on two endpoints, both into
``u_part4/pop_count[0]``. The last top gate of the path,
``gen_pop[4].u_pop_slice/_213_`` (``AO221x2`` in SLVT at (256.7, 118.3)
um), drives 117 um of wire (32.8 fF, 150 ps of slew) to one buffer
(``wire7919``, ``BUFx6f`` at (139.4, 111.2) um). No flavor or size of
that gate mends it. Flat timing of T15 with P15 read the window loop
about 18 ps worse than the views did, because the views give each input
check as one value without OCV.

2. Stage
========

The repeater stage (``flow/psrt_top/fix.tcl``, ``make fix-top``) splits
every net that a top cell drives to one load more than 80 um away, where
the driver pin has less than 20 ps of setup slack against the views. The
margin covers the 18 ps gap to flat timing. A ``BUFx6f`` in SLVT is
placed at the midpoint, only the fill within 3 um of it is taken out,
every other cell is locked through legalization, and only the changed
nets are routed again.

Three trials on T15 (T16, on 3 threads) placed the one repeater that the
first version of the stage chose and stopped in detailed route with
DRT-1231 on the scan enable pin of an untouched flop,
``u_owner_table.entry_valid[2][27]$_SDFFCE_PN0P_/SE``. The third trial
took the wires off the nets of the pins that DRT-1231 names, read from
the stage's log, and stopped with "no wire left to take off". The cause
is the log: the error line stands at line 279 of that log once the
session has ended, but a three-line session that raises DRT-1231 under
``-log`` and then reads its own log file does not find the line, since
the file is not yet written. The stage now takes the router's messages
from a tee of the logger (``utl::teeStringBegin``), which finds the pin.

3. Route
========

T17 runs the stage on T15's flavor ECO database with P16's views, on 8
threads. It split five nets.

.. code-block:: text

   fix: gen_pop\[0\].u_pop_slice/_187_ drives pop_count\[22\] over 116.1 um to wire7944/A, slack 7.1 ps
   fix: gen_pop\[0\].u_pop_slice/_213_ drives pop_count\[21\] over 116.0 um to wire7914/A, slack 4.2 ps
   fix: gen_pop\[4\].u_pop_slice/_213_ drives pop_count\[9\] over 124.8 um to wire7919/A, slack -12.8 ps
   fix: gen_pop\[7\].u_pop_slice/_213_ drives pop_count\[0\] over 148.3 um to u_part7/pop_count[0], slack 18.1 ps
   fix: place6837 drives net6823 over 85.3 um to wire9253/A, slack 6.9 ps

The first detailed route stopped in its first pass with DRT-1231 on the
same scan enable pin. The stage took the wires off that pin's net
(``net12071``) and routed again, which then ran through.

The route then ended with 66 markers after its first two passes: 56
shorts, 6 end-of-line keep-outs, 2 end-of-line spacings and 2 metal
spacings, each between a new net and an untouched neighbour.

.. code-block:: text

   Short | srcs: net:_17944_ net:pop_count\[9\]       | (235.3410, 107.0720) - (235.4350, 107.1040) on Layer M6
   Short | srcs: net:_20416_ net:pop_count\[22\]      | (207.4640, 138.4960) - (207.5490, 138.5280) on Layer M6
   Short | srcs: net:net5844 net:fix_net_312946       | (339.1130, 110.1960) - (339.1590, 110.2140) on Layer M2
   Short | srcs: net:pop_count\[0\] net:net10755      | (295.2510, 118.3680) - (295.2970, 118.3860) on Layer M2

The shorts repeat about every 4 um along the new nets' runs on M6 and
M2. Passes 2 to 30 took no time and changed nothing. The stage then took
the wires off both nets of every marker (31 nets) and routed them again
from their guides, which ended with the same 66 markers. The route of
the stage needs 45 min on 8 threads for each detailed route, most of it
in the first pass over the whole die.

4. Decision
===========

The stage is kept as ``make fix-top`` but is not part of the chain to
the final database, which stays the flavor ECO's (``9_2_eco``), as in
T15. The base's top is T15 with P16's views, and its setup miss of
12.8 ps stays open. Two ways remain: a new detailed route of the whole
top from its guides after the repeaters are placed (the repair stage of
T13 does so, in about 1 h 30 min), or placing the pop slices beside the
partitions' ``pop_`` pins in a new top placement. Neither was run.

============================= ============= ================
Figure                        T15           T17 (stopped)
============================= ============= ================
Setup WNS, func SS (views)    -12.8 ps      not timed
Nets split                    0             5
Router markers                0             66
============================= ============= ================
