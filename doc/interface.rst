..
   ==========================================================================
   interface.rst : ports, link rules and registers of the primitive sorter
   ==========================================================================

===================================
Inveraray-PSRT Interface Definition
===================================

1. Block Ports
==============

The primitive sorter (``psrt_top``) merges the replay streams of eight
geometry cores into one replay link towards the raster front end. Every
port is synchronous to ``gpu_clk`` except ``rst_n``, which is asynchronous,
and the scan ports, which are timed against ``scan_clk`` in shift mode.
The ports are listed below by interface.

======================= ====== ===== ======================================
Port                    Dir    Width Description
======================= ====== ===== ======================================
``gpu_clk``             in     1     Functional clock, 800 MHz
``scan_clk``            in     1     Scan shift clock, 100 MHz
``rst_n``               in     1     Asynchronous reset, active low
``core<k>_valid``       in     1     Core link k beat valid (k = 0 to 7)
``core<k>_ready``       out    2     Per-slot grant, bit s for slot s
``core<k>_slot``        in     1     Bin slot of the beat
``core<k>_keep``        in     2     Records present in the beat
``core<k>_last``        in     1     Beat ends the core's list for the bin
``core<k>_data``        in     64    Two records, record 0 in bits 31:0
``dst_valid``           in     1     Distributor packet valid
``dst_ready``           out    1     Distributor packet ready
``dst_data``            in     16    Distributor packet
``rp_valid``            out    1     Replay beat valid
``rp_ready``            in     1     Replay beat ready
``rp_slot``             out    1     Bin slot of the beat
``rp_last``             out    1     Final beat of the bin
``rp_keep``             out    4     Lanes holding an ID
``rp_first``            out    4     Lanes whose ID starts a batch
``rp_id``               out    88    Four primitive IDs, lane i in bits 22i+21:22i
``scan_en``             in     1     Scan shift enable
``scan_mode``           in     1     Scan mode, selects ``scan_clk``
``scan_in``             in     18    Scan chain inputs
``scan_out``            out    18    Scan chain outputs
======================= ====== ===== ======================================

A record is 32 bits. Bits 21:0 hold the primitive ID and bits 31:22 hold
the batch tag.

2. Terms
========

Slot
   One of two bin positions in flight. Each slot replays its bins one after
   the other, and the two slots are independent.

Bin number
   The count of bins that a slot has started since reset, modulo 32. The
   first bin of each slot after reset is number 0.

Oldest tag
   The oldest batch tag in flight, 0 after reset, moved only by RETIRE.

Relative tag
   ``(tag - oldest) mod 1024``. Every tag comparison in the block is made on
   relative tags, so tag 3 follows tag 1020 when the oldest tag is 1000.

Live core
   A core whose bit is set in the core mask that a slot latched at the start
   of its current bin. A core that is not live counts as having ended the
   bin and must send nothing for it.

API order of a bin
   All records of the bin, ordered by the relative tag of their batch, and
   within one batch in the order in which the owning core sent them.

3. Core Link
============

3.1 Beats
---------

A core sends, for each slot, the records of the slot's current bin and then
the records of the slot's following bins. A beat carries up to two records
of one slot, and the fields below describe it.

========== ==================================================================
Field      Meaning
========== ==================================================================
``slot``   Slot whose queue takes the beat
``keep``   ``01`` record 0 only, ``11`` both records, ``00`` no record
``last``   The beat ends the core's list for the current bin of that slot
``data``   Record 0 in bits 31:0, record 1 in bits 63:32
========== ==================================================================

``keep`` = ``10`` is not allowed. ``keep`` = ``00`` is allowed only with
``last`` set, which ends a list with no record or ends a list after its
final record was already sent. A beat with records and ``last`` ends the
list after those records. Every live core ends every bin of every slot,
with an empty list where it has no record.

Within one bin and slot a core sends its records in API order. The records
of one batch may be split over any number of beats, and one beat may carry
the end of one batch and the start of the next.

3.2 Grant
---------

``core<k>_ready[s]`` is a registered grant. When it is high in cycle n the
core may present one beat for slot s in cycle n+1, and that beat is always
taken. ``valid`` is not qualified by ``ready`` in the same cycle, so the
core decides a beat from the grant of the previous cycle. A beat presented
without a grant breaks the protocol.

While ``ready[s]`` stays high the core may send one beat for slot s in
every cycle. The grant of one slot never depends on the other slot, so a
full queue of one slot never blocks the other.

``ready[s]`` is high in cycle n+1 when the queue of slot s, as it stands
after cycle n, has room for one beat more than the grants of slot s in
cycles n-1 and n, at two records and three run-list entries a beat. Space
for the beat in flight is reserved, so a granted beat is never dropped.

3.3 Reset
---------

Both ready bits of every core are low while the block is in reset. With
empty queues they rise together with ``dst_ready`` (section 6).

4. Distributor Link
===================

4.1 Handshake
-------------

``dst_valid`` and ``dst_ready`` form a valid/ready pair, and a packet
transfers in a cycle where both are high. ``dst_ready`` is registered. It is
low while the block is in reset and high at every other time, so no packet
ever waits on the state of a queue, a slot or the owner table.

4.2 Packets
-----------

Each packet is one 16-bit beat. The type is in bits 15:14.

======== ===== ========= ==========================================
Packet   Type  Bits      Field
======== ===== ========= ==========================================
BATCH    00    9:0       Tag of the batch
\              12:10     Owning core
\              13        Zero
RETIRE   01    9:0       New oldest tag
\              13:10     Zero
CORE_EN  10    7:0       Core mask, bit k for core k
\              8         Slot
\              13:9      Bin number from which the mask applies
Reserved 11    13:0      Accepted and ignored
======== ===== ========= ==========================================

4.3 BATCH
---------

BATCH announces the owner of a tag. The distributor announces tags in
order, one BATCH per tag. The owner table keeps the owner of every tag whose
relative tag is below 256. A BATCH whose relative tag is 256 or more is
accepted and discarded, and does not stall the link. The distributor must
send RETIRE first to make room.

Records of a batch may reach the block before its BATCH. They wait in their
queue, and the slot whose token reaches that tag waits until the BATCH
arrives.

4.4 RETIRE
----------

RETIRE(t) says that no bin will need a batch older than t, and sets the
oldest tag to t. A RETIRE whose tag lies 256 or more tags ahead of the
current oldest tag is discarded. A slot whose token or next batch is older
than t moves it to t, in an open bin and in a bin that has just started.
The distributor must not retire a batch while any bin still holds records
of it, and sends RETIRE(t) only after the BATCH of every tag older than t,
so that no owner-table entry outlives its tag.

4.5 CORE_EN
-----------

CORE_EN(mask, s, b) sets the core mask of slot s from its bin number b
onwards. The slot latches the mask when bin b starts. Bin b starts after
the final ``last`` beat of bin b-1 reaches the block and no later than the
cycle in which the ``rp_last`` beat of bin b-1 transfers. A CORE_EN for
that slot that transfers in that cycle or later finds bin b started, and
one that transfers between the two may or may not be seen by the start of
bin b. Each slot holds one
pending CORE_EN, and a later one for the same slot replaces it. A pending
CORE_EN whose bin has already started waits until that bin number comes
round again, 32 bins later.

The distributor sends CORE_EN for bin b before any core whose state changes
sends a beat of bin b, and before the final ``last`` beat of bin b-1 of that
slot reaches the block, because the slot can start bin b as soon as bin b-1
has ended on every live core. A core that is disabled from bin b sends nothing for
bin b and later bins, and a core that is enabled from bin b sends every
bin from b onwards.

The core mask of both slots is ``8'hFF`` after reset. Bin 0 of each slot
starts when the reset ends, with the mask ``8'hFF``, so a CORE_EN for bin 0
takes effect when bin number 0 comes round again.

5. Replay Link
==============

5.1 Handshake
-------------

``rp_valid`` and ``rp_ready`` form a valid/ready pair. Once ``rp_valid`` is
high it stays high, with every other ``rp_`` output unchanged, until the
beat transfers. Every ``rp_`` output is driven by a flip-flop. ``rp_ready``
may change in any cycle. ``rp_valid`` is low while the block is in reset.

5.2 Beats
---------

A beat carries up to four IDs of one bin of one slot.

============ ==============================================================
Field        Meaning
============ ==============================================================
``rp_slot``  Slot of the bin
``rp_keep``  Lanes that hold an ID, always packed from lane 0 (``0000``,
             ``0001``, ``0011``, ``0111`` or ``1111``)
``rp_first`` Lane i is set when its ID is the first record of its batch in
             this bin. It is a subset of ``rp_keep``
``rp_last``  The beat is the final beat of the bin. It may carry lanes, or
             none (``rp_keep`` = ``0000``)
``rp_id``    Lane i in bits 22i+21:22i. Lanes outside ``rp_keep`` are not
             defined
============ ==============================================================

A bin with no record produces exactly one beat, with ``rp_last`` set and no
lane kept. A beat with no lane kept always has ``rp_last`` set. A beat holds
records of at most two batches.

5.3 Order
---------

For each slot, the bins leave in the order in which the cores sent them,
and the IDs of a bin leave in the API order of that bin. The beats of the
two slots interleave freely, and no order between slots is defined. Every
record that a live core sent for a bin leaves exactly once, in that bin.

While both slots have a beat to send, the block alternates between them in
every cycle. A slot that has nothing to send gives way to the other.

5.4 Throughput and latency
--------------------------

With both slots loaded, ``rp_ready`` high and every non-empty batch holding
at least four records of the bin, the link carries four IDs in every cycle
apart from the end of a bin, where the beat with the bin's last records may
be partial and may be followed by an empty ``rp_last`` beat. Both slots are
loaded when every live core ended its list of each slot's current bin, and
every tag of that bin was announced, at least 10 cycles earlier. The rule
holds from the seventh cycle in a row in which both slots are loaded and
``rp_ready`` is high. In the three cycles after
either slot sends the last beat of a bin, that slot starts its next bin
and the other slot may take the link alone. A cycle may then carry no
beat, or a partial beat between two consecutive batches of one core.

A record is *current on arrival* when all of the following hold in the
cycle in which its core beat transfers:

- the previous bin of its slot has left on the replay link, with its
  ``rp_last`` beat,
- every record that precedes it in the API order of its bin has left on the
  replay link,
- every tag from the oldest tag up to its own tag was announced by BATCH at
  least 8 cycles earlier,
- for every batch of the bin that is older than its own, the owning core
  sent a record of a newer batch, or ended the bin, at least 8 cycles
  earlier, or is not live,
- no other record of the same core and slot is waiting in the block,
- ``rp_ready`` is high from that cycle until the record leaves.

Such a record leaves on the replay link at most 9 cycles after its core
beat transfers, counting the cycle of the core transfer as 0 and the cycle
of the replay transfer as the latency. With both queues empty and the
link free the design gives 6 cycles. Batches of one to four records sent
back to back into both slots took up to 8 cycles in the testbench
(``test=latency``). Note that these conditions do not limit the number of
empty batches between the oldest tag and the record's batch. Behind E such
batches, while a live core has not yet sent a record of the bin, the
design takes floor(E/4) + 1 cycles, so it misses the bound behind 36 or
more empty batches (64 cycles behind 255). This deviation is open.

6. Reset
========

``rst_n`` is asynchronous at the pin and is synchronized inside the block
to ``gpu_clk``. The whole block is one reset domain. A fall of ``rst_n``
clears the reset synchronizer at once, also while ``gpu_clk`` is stopped,
and the internal reset is asserted at the next rising edge of
``gpu_clk``. A rise of ``rst_n`` passes both synchronizer stages, so the
internal reset is released at the third rising edge after it, or at the
fourth when the rise falls within the setup window of the first stage.
The minimum length of a reset pulse on ``rst_n`` is 16 ``gpu_clk``
cycles in which the clock runs.

The ports change around a reset as listed below. Edges are rising edges
of ``gpu_clk``, and the first edge after the fall or rise of ``rst_n`` is
edge 1. The release is the edge at which the internal reset is released.

================= ======================== ===================================
Port              Low from                 High again
================= ======================== ===================================
``core<k>_ready`` Edge 2 after the fall    Both bits at the edge after the
                                           release, when the queues are empty
``dst_ready``     Edge 2 after the fall    At the edge after the release
``rp_valid``      Edge 2 after the fall    Not before the edge after the
                                           release
================= ======================== ===================================

The edge after the release is edge 4 or 5 after the rise of ``rst_n``.
When ``rst_n`` is low from power-up, the ports are low from edge 3 of the
running clock. A reset that falls while ``gpu_clk`` is stopped is seen at
the ports at edge 2 once the clock runs again.

The reset clears the pointers, run lists, owner table valid bits, tokens, bin
numbers, pending CORE_EN and the replay buffer. The oldest tag becomes 0
and the core masks ``8'hFF``. The SRAM contents are not cleared. Records,
packets and beats in flight when reset is asserted are lost, and the cores,
the distributor and the front end restart their streams from a new pass
after reset.

7. Cases Where Requests Meet
============================

The outcome of each case where two requests compete for one resource is
given below.

================================== ===========================================
Case                               Outcome
================================== ===========================================
Both slots can send a beat         Alternate in every cycle
One slot can send                  It takes every cycle
Two cores at a batch change        The beat takes the rest of the current
                                   batch from its owner and the start of the
                                   next batch from its owner, in API order
Consecutive batches of one core    Taken from the one window, in API order
Records arrive before their BATCH  Queued, the token waits for the BATCH
Token owner's queue empty, bin     The slot waits on that core
open
BATCH 256 or more tags ahead       Accepted and discarded
RETIRE passes a token              Token and next batch move to the new
                                   oldest tag
CORE_EN during an open bin         Applies from its stated bin number
Tag wrap-around                    Handled by relative tags, no stall
Queue of one slot full             Grant of that slot low, other slot
                                   unaffected
Reset during traffic               Everything in flight is lost, ports
                                   low until the reset ends
================================== ===========================================

8. Partition Ports
==================

Each partition (``psrt_part``) serves one core link. The top connects
``core<k>_`` to partition k's ``cl_`` ports, and the ``win_`` and ``pop_``
ports to its own merge logic. The ports are listed below.

=================== ==== ===== ===============================================
Port                Dir  Width Description
=================== ==== ===== ===============================================
``clk``             in   1     Clock
``rst_n``           in   1     Synchronous reset, active low
``cl_valid``        in   1     Core link, as ``core<k>_valid``
``cl_ready``        out  2     Core link grant, as ``core<k>_ready``
``cl_slot``         in   1     Core link, as ``core<k>_slot``
``cl_keep``         in   2     Core link, as ``core<k>_keep``
``cl_last``         in   1     Core link, as ``core<k>_last``
``cl_data``         in   64    Core link, as ``core<k>_data``
``win_head_tag``    out  20    Head run tag, slot s in bits 10s+9:10s
``win_next_tag``    out  20    Next run tag, slot s in bits 10s+9:10s
``win_head_valid``  out  2     Slot s has a head run in its current bin
``win_next_valid``  out  2     Slot s has a run after the head run
``win_head_end``    out  2     Slot s has ended its current bin and has no
                               record of it left
``win_next_end``    out  2     The bin of slot s ends right after the head run
``win_id``          out  88    First four IDs of the exported slot
``win_count``       out  3     IDs of the current bin in ``win_id``, 0 to 4
``win_head_len``    out  3     Records left in the head run, capped at 7
``win_next_len``    out  2     Records in the next run, capped at 3
``pop_count``       in   3     Records taken from the exported slot, 0 to 4
``pop_slot``        in   1     Slot to export in the next cycle
``pop_bin_end``     in   2     Retire the ended bin of slot s
``scan_en``         in   1     Scan shift enable
``scan_in``         in   2     Scan chain inputs
``scan_out``        out   2    Scan chain outputs
=================== ==== ===== ===============================================

8.1 Run status
--------------

For each slot the partition keeps a list of the runs of its queue. A run
is a group of consecutive records with one tag. A bin end is kept as a
marker after the last run of the bin. The head run is the first run of the
current bin that still holds records, and the next run is the one after it
in the same bin.

``win_head_valid[s]`` is high when the head run exists, even if its records
have not reached the head window yet. A run whose records have all been
taken is removed at once, even while more records of its tag can follow.
Such records then start a new run with the same tag, so a head run always
holds at least one record. Each queue holds up to 32 entries of runs and
bin ends. ``win_next_valid[s]`` and
``win_next_end[s]`` are never both high. The head run is closed, so that
no more records can join it, when either is high. ``win_head_end[s]`` is
high when the core has ended the bin and every record of the bin has been
taken. It is never high together with ``win_head_valid[s]``.

8.2 Exported window
-------------------

``win_id`` holds the first four records of the queue of the exported slot,
oldest in lane 0. ``win_count`` counts the lanes, from lane 0, that hold
records of the current bin which have reached the head window. A record of
a following bin is never counted. ``win_head_len`` counts the records of
the head run that have not been taken, capped at 7, whether or not they
have reached the window. ``win_next_len`` counts the records of the next
run, capped at 3, and is 0 when there is no next run.

8.3 Window loop
---------------

In cycle n the partition exports the slot that ``pop_slot`` named in cycle
n-1. In the same cycle the top returns ``pop_count``, the number of
records that it took from the head of that slot's queue. The count never
exceeds ``win_count``, and a count that crosses the head run never
exceeds the head run and the next run together.

Every ``win_`` output in cycle n+1 shows the state after the pops of cycle
n, for both slots. The top may therefore take records from the same slot
of the same partition in consecutive cycles. ``pop_bin_end[s]`` in cycle n
is sent only when ``win_head_end[s]`` is high in cycle n, and the run
status of slot s in cycle n+1 shows the next bin.

The ``win_`` outputs are valid 300 ps after the clock edge at the
partition pins, and the ``pop_`` inputs arrive 950 ps after it.
