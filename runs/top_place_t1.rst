..
   ==========================================================================
   top_place_t1.rst : first placed top
   ==========================================================================

========================
Run T1: First Placed Top
========================

1. Run
======

``make place-top`` with the top RTL of commit ea99ef6 and stand-in
partition views, 4 threads. The partition abstract did not exist yet, so a
port-accurate LEF of a 100 x 66.4 um scratch floorplan and a Liberty model
made from the budgets (``win_`` out at 350 ps, ``pop_`` setup 350 ps) stood
in. The figures are therefore estimates of the top's own paths.

======================== ===========================
Item                     Value
======================== ===========================
Top cells, synthesis     22,584 (2,129 flops)
Top cells, placed        31,187 (10,698 buffers)
Die                      432.81 x 165.78 um
Channels, spine          8.09 um, 24.3 um
Placed WNS, TNS          -211.1 ps, -28.9 ns
Failing endpoints        330
======================== ===========================

2. Cause
========

Every failing endpoint lies in the window loop, from one partition's
``win_`` outputs through the window selection and the splice to another
partition's ``pop_count``. The worst is ``u_part4/win_head_tag[18]`` to
``u_part7/pop_count[0]``, which arrives 561 ps after ``win_`` against
515 ps. It holds about 165 ps of wire out of the partition, about 15 levels
of logic (450 ps) and 60 ps of wire back. The compare of the incoming head
tag with the token sits in series with the lane and pop computation.

WNS moved from -385 ps (synthesis without a clock target) to -236 ps with
ABC mapped at 515 ps, and to -211 ps with long wires buffered every 40 um
and a second repair round. The flow cannot recover the rest, so the splice
path is restructured in the RTL.
