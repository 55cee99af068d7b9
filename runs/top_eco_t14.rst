..
   ==========================================================================
   top_eco_t14.rst : flavor ECO of the routed top
   ==========================================================================

=================================================
Run T14: Flavor ECO of the Routed Top
=================================================

1. Cause
========

Run T13 ended 27.2 ps short at SS in the slot arbiter
(``gen_slot[0].u_slot.cursor[5]`` into ``u_slot_arbiter.select_a[7]``),
after its repair had estimated +12 ps there and the new detailed route
took 40 ps of it (record ``top_route_t13.rst``). The path crosses a
fanout tree of six buffers behind an SDFHx1 in LVT, of which four cells
were LVT or RVT. Another repair with a new route would again move every
wire.

2. Changes
==========

The kit's three flavors of a cell share one layout but for the implant
layers, so a cell can change flavor on the routed database with no change
of placement or wiring. A new stage after the repair
(``flow/psrt_top/eco.tcl``, ``make eco-top``) extracts the repaired
database, repairs setup on both corners by flavor swaps only, with a
15 ps margin, and applies the swaps to a fresh copy of the routed
database. Cells that drive a pin with less than 20 ps of hold slack at
either corner keep their flavor. The stage fails on any change other than
a flavor. Run T14 takes T13's repaired database (``9_1_repair.odb``)
through the new stage and the final stage of 79d180e, against P12E's
views.

3. Results
==========

The table gives the flow's figures at SS with 5% OCV, against P12E's
views.

=================================== ============== ==============
Figure                              T13            T14
=================================== ============== ==============
Setup WNS, func SS                  -27.2 ps       -13.0 ps
Endpoints below 0 ps                44             1
Slot arbiter, worst                 -27.2 ps       +15.2 ps
Hold WNS, SS                        +30.3 ps       +30.3 ps
Hold WNS, FF                        +8.5 ps        +8.5 ps
Cells changed in flavor             n/a            96
Cells kept for hold                 n/a            883
=================================== ============== ==============

The one endpoint left is a window loop path from ``u_part0`` (its view
gives 397.9 ps to ``win_head_tag[12]``) through the pop slices into
``u_part4/pop_count[0]``, -13.0 ps. Its last top gate
(``gen_pop[4].u_pop_slice/_213_``, AO221x2 in SLVT) drives 32.8 fF of
wire with 150 ps of slew, which a swap of flavor cannot mend. Every cell
on it is SLVT already. The partition's window outputs are shorter in the
RTL of 4d39593, whose views this path will be timed against next.
