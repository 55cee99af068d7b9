..
   ==========================================================================
   top_route_t13.rst : partition clock pins balanced on global routes
   ==========================================================================

=================================================
Run T13: Top Balanced on Routed Estimates
=================================================

1. Cause
========

Run T12 balanced the eight partition clock pins on placement estimates,
within 8 ps, and then reached them 235.3 to 272.4 ps apart at SS after the
route (record ``top_route_t12.rst``). The end partitions, fed over long
wires, came out early, while those beside the root had a balance buffer
each. The window loop from a late partition into an early one missed by
67.4 ps against P12E's views. T12 had also been built against P8B's
partition abstract, so sign-off's LEF comparison failed, and the
``scan_mode`` port drove two clock multiplexer pins with 371 ps of slew.

2. Changes
==========

Run T13 takes T12's tree stage (``7_cts.odb``) through the global route,
detailed route, repair and final stages of 444063d and 434d24e, against
P12E's abstract and views, 4 threads to global route and 6 after.

- The global-route stage balances the partition clock pins again on the
  global routes, against the latest pin of the first reading, with a
  BUFx4 in front of each early pin (``balance_partition_clocks`` in
  ``flow/psrt_top/corners.tcl``). A first version that raised its target
  each round ran away, to 21 buffers and 337 ps, and was stopped.
- The global-route, repair and final stages swap in the current
  partition abstract, as the tree stage did.
- The repair stage buffers ``scan_mode`` and ``scan_en`` at their ports
  when a port drives anything but one buffer (``buffer_ports`` skips
  inputs under case analysis). Placement does the same from now on.

3. Results
==========

The table gives the flow's figures at SS with 5% OCV. T12 was built
against P8B's views and T13 against P12E's, and the final rows of both
are timed against P12E's.

=================================== ============== ==============
Figure                              T12            T13
=================================== ============== ==============
First global route setup WNS        -25.8 ps       -62.3 ps
Partition pins, first global route  250.1-276.2 ps 250.7-276.8 ps
Partition pins after balancing      n/a            276.5-284.6 ps
Global route setup WNS              +0.1 ps        -9.5 ps
Global route hold WNS, FF           +10.0 ps       +10.0 ps
Detailed route, passes              13             14, 1 h 24 min
Setup WNS after detailed route      -89.7 ps       -96.2 ps
Repair: cells resized               993            885
Repair: hold buffers                355            372
Route after repair, passes          13             13, 0 markers,
                                                   1 h 27 min
Final partition pins, SS            235.3-272.4 ps 265.2-274.0 ps
Final setup WNS, func SS            -67.4 ps       -27.2 ps
Final hold WNS, func FF             +11.7 ps       +8.5 ps
Final hold WNS, shift FF            +9.7 ps        +3.3 ps
=================================== ============== ==============

The partition pins now stay within 8.8 ps of each other at SS. The worst
path is no longer the window loop but the slot arbiter:
``gen_slot[0].u_slot.cursor[5]`` into ``u_slot_arbiter.select_a[7]``,
-27.2 ps, whose scan flop (SDFHx1 in LVT) drives 9.5 fF with 114.5 ps
to its output and 127 ps of slew. The repair had estimated +12 ps on
that path with its 30 ps margin, and the new route took 40 ps of it. The
repair stage sizes and swaps logic only, since every scan flop is barred
(``SDF*``), so the next repair should allow the larger scan flops
(SDFHx2 to SDFHx4), which keep the scan chain as it is.
