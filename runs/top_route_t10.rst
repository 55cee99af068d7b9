..
   ==========================================================================
   top_route_t10.rst : the top's tree against later partition views
   ==========================================================================

=========================================================
Runs T10 and T11: Top Clock Tree with Later Partition Views
=========================================================

1. Run
======

Runs T9 and T9R built and routed the top against partition views written
from the tree stage of run P4 (placement estimates). Run T10 builds the
top's tree and global route again from T9's placed database, with the
scripts of d9b3b5c and 5 threads, against views written from run P8's
global-routed database: one corner a session, global-route parasitic
estimates, clock wires as the partition stages estimate them, and no port
driver (a variant of ``flow/psrt_part/abstract.tcl`` that reads
``5_1_groute.odb``). The partition's LEF is the same as P4's, byte for
byte. T10's detailed route was stopped in its first iteration to give
the partition's detailed route the threads.

2. Partition Views by Stage
===========================

Views of P8's tree stage were written as well, with placement estimates
as for P4, to tell the placement change from the change of estimate. The
figures are the largest entries of each table in the SS views.

===================================== ========= ========= =========
Figure (SS view)                      P4, tree  P8, tree  P8, GR
===================================== ========= ========= =========
Clock tree path, min                  133.0 ps  133.8 ps  148.5 ps
Clock tree path, max                  162.0 ps  165.2 ps  205.1 ps
``clk`` to ``win_head_valid[1]``      550.4 ps  562.9 ps  607.9 ps
``clk`` to ``win_id[80]``             559.3 ps  561.5 ps  622.1 ps
Setup of ``pop_count[1]``             48.0 ps   47.1 ps   69.8 ps
===================================== ========= ========= =========

P8's placement changes the views by at most 12.5 ps. Global-route
estimates add about 40 ps of clock latency, 45 to 60 ps to the window
outputs and 22 ps to the pop-count setup.

3. Top Results
==============

=============================== ============= =============
Figure (SS unless named)        T9            T10
=============================== ============= =============
Partition latency in the view   175.8 ps      221.0 ps
Partition pin arrival           287.5-297.3   288.3-297.7
Top register arrival, tree      427.2-489.7   466.1-528.7
Setup WNS, tree stage           -23.1 ps      -117.6 ps
Setup WNS, global route         -0.7 ps      -102.3 ps
Hold WNS at FF, global route    +10.1 ps      +10.1 ps
Block skew, global route        56.3 ps       57.4 ps
=============================== ============= =============

The tree balances the later partition latency by clocking the top's own
registers 39 ps later, so clock skew is unchanged. The window loop is
not: its worst path now runs from ``u_part4/win_head_valid[1]`` through
``gen_pop[4].u_pop_slice``, ``u_room_merge`` and
``gen_pop[3].u_pop_slice`` into ``u_part3/pop_count[1]`` (-102.3 ps at
global route), since the partition's output arc and input setup together
grew by about 80 ps, beyond what the tree moves. The setup repair of the
tree stage was skipped, as the stage does below -100 ps.

4. Conclusion
=============

The top cannot be judged against the partition's views of its tree
stage: at global route the partition's window outputs and pop inputs are
80 ps slower through the views. The views of the routed and extracted
partition decide whether the window loop closes through the views; the
flat timing of the whole block on the global-routed databases of T9 and
P4 gave the loop +61.4 ps (``scripts/check_flat.tcl``).

5. Run T11: Views of the Routed Partition
========================================

Run T11 builds the top's tree and global route again from T9's placed
database, as T10 did, with the views and LEF of run P8B's final partition
(``flow/psrt_part/abstract.tcl``, one corner a session, extracted wires),
scripts of 4090d7d and 8 threads. T9's placed database still holds the
partition LEF of P4's tree stage, so only the timing views changed.

=============================== ============= ============= =============
Figure (SS unless named)        T9            T10           T11
=============================== ============= ============= =============
Partition latency in the view   175.8 ps      221.0 ps      203.6 ps
Top register arrival, tree      427.2-489.7   466.1-528.7   446.6-509.2
Setup WNS, tree stage           -23.1 ps      -117.6 ps     -12.5 ps
Setup WNS, global route         -0.7 ps       -102.3 ps     +0.1 ps
Hold WNS at FF, global route    +10.1 ps      +10.1 ps      +10.1 ps
Block skew, global route        56.3 ps       57.4 ps       56.3 ps
=============================== ============= ============= =============

With the routed partition's views the top meets setup and hold at global
route again (18 hold buffers, 6 setup buffers in the stage). The views of
the routed partition are close to those of its tree stage and far from
the global-route estimates, so T10's window-loop miss came from the
estimates. T11's detailed route was started at the end of the session
that ran it.
