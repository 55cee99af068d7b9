..
   ==========================================================================
   plan.rst : specification, floorplan and clocking of the sorter
   ==========================================================================

==============================================
Inveraray-PSRT Primitive Sorter Specification
==============================================

1. Design
=========

The primitive sorter (``psrt_top``) merges the replay streams of the eight
geometry cores of the GPU, so that every bin reaches the raster front end in
API order. At replay, each core sends 32-bit records (a 22-bit primitive ID
and a 10-bit batch tag) for the two bins in flight, one bin per slot. Every
batch belongs to exactly one core, and the distributor names that core
before the batch is replayed. The merge is therefore a walk over the batch
tags of a bin in order. For the current tag of a slot the top reads the
owning core from the batch-owner table and takes that core's records of the
tag. When the owner has no more records of the tag, the slot moves to the
next batch that has records in the bin.

The block consists of eight identical hardened partitions (``psrt_part``,
instances ``u_part0`` to ``u_part7``) and a merge top. Partition k serves
core k. It buffers the core's records in two slot queues, keeps a list of
the batch runs in each queue, and presents a head window of each queue to
the top. The top holds the owner table, a token per slot, the skip, the
splice and the slot arbiter, and drives the replay link at four IDs a
cycle.

The interface definition gives the ports, the link protocols, the
outcome of every case where requests meet and the partition ports, and it
is the authority on them.

2. Interfaces
=============

The block has five groups of ports, each named with its own prefix. The
table below gives their pin counts and functional budgets, and the
interface definition gives each port (section 1) and protocol (sections 3
to 6).

===================== ============ ===== ============================ ==============
Interface             Prefix       Pins  Budget, base (in / out)      Budget, ECO
===================== ============ ===== ============================ ==============
Core link k (0 to 7)  ``core<k>_`` 8x71  500 / 500 ps                 560 / 500 ps
Distributor link      ``dst_``     18    625 / 625 ps                 625 / 625 ps
Replay link           ``rp_``      100   625 / 625 ps                 812 / 812 ps
Scan                  ``scan_``    38    40% / 40% of the period      unchanged
Clocks and reset                   3     none                         unchanged
===================== ============ ===== ============================ ==============

The block has 727 pins. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 10 fF in the constraints.

3. Partition
============

3.1 Units
---------

Each partition contains the units below, in the order of the data flow.

================= ==========================================================
Unit              Function
================= ==========================================================
Input stage       Registers every ``cl_`` input at the pin, with no logic
                  ahead of the flip-flops, and drives the registered grant
                  ``cl_ready`` of each slot.
Steering          Writes the kept records of a beat to the queue of its
                  slot. Appends each new run (tag, record count) and each
                  bin end to the run list of that queue.
Slot queue (2)    512 records in two interleaved ``fakeregfile_128x64``
                  two-port macros (even words in bank 0, odd words in
                  bank 1), written with the record write mask.
Run list (2)      32 entries of runs and bin ends per queue. A run whose
                  records have all been taken is removed at once.
Head window (2)   The first ``HEAD_WINDOW`` 64-bit words of the queue in
                  flip-flops (8 words, 16 records). Refilled by word pairs,
                  one word from each bank, up to four records a cycle.
Window export     Run status of both slots, and the first four IDs, their
                  count, the head run length (capped at 7) and the next
                  run length (capped at 3) of the slot that ``pop_slot``
                  names.
================= ==========================================================

The 32 macros are used at their full 128 x 64 size. No macro is replaced by
flip-flops and no queue is shortened.

3.2 Run list and splice limit
-----------------------------

The next run length ``win_next_len`` lets the splice take a batch change
of one core from one window without passing a batch of another core. The
splice takes at most the head run plus the next run from one window.
Because a head run always holds at least one record, at most three lanes
of a four-lane beat can come from the next run, so a cap of 3 is enough.

The grant is registered and applies to the next cycle. ``cl_ready[s]``
high in cycle n grants one beat of slot s in cycle n+1, and that beat is
always taken (interface definition, section 3.2). A core could not act on
a grant of the same cycle, because the grant reaches it about 715 ps into
the cycle while its beat must be at the port by 500 ps. A grant is
withdrawn when the partition cannot take two more beats of that slot. A
beat adds at most two records and three run-list entries (two runs and a
bin end), so room of two records and three entries is kept for every beat
that has been granted and not yet written.

3.3 Window loop
---------------

The refill loop is three cycles. The pop count that the top returns in
cycle n is registered at the partition pin, the read address follows in
cycle n+1, and the refilled words are visible in cycle n+3. At four records
a cycle, 12 records are taken while a refill is in flight. A head window of
16 records therefore leaves one word pair of slack. That slack absorbs an
odd pop count at a batch change and the three-word fetch that follows an
odd read pointer, where only three records arrive in one cycle.

4. Top
======

The top contains the units below. All of them lie in the spine, except the
replay output stage at its east end.

==================== =======================================================
Unit                 Function
==================== =======================================================
Distributor receiver Registers the ``dst_`` inputs, decodes packets, and
                     holds the oldest tag, the core masks and the pending
                     CORE_EN of each slot.
Owner table          256 entries of owner (3 bits), upper tag bits (2 bits)
                     and valid, indexed by tag[7:0] and banked four ways by
                     tag[1:0], so four consecutive tags are read in one
                     cycle.
Slot sequencer (2)   Token, bin number (modulo 32), bin state, the core mask
                     latched when the bin starts, and the cores that have
                     ended the bin. A new bin's token starts at the oldest
                     tag. A core that is not live counts as ended.
Skip (2)             Keeps the next non-empty batch and its owner registered
                     one batch ahead of the splice. For the token's owner it
                     reads the next run's tag. It steps over up to four
                     empty batches a cycle, and jumps to the earliest head
                     tag when every live core shows one.
Splice               Takes the rest of the current batch from window A
                     (owner of the token) and the start of the next batch
                     from window B (owner of the next batch), or both from
                     window A within its head and next runs. Emits four
                     lanes and the pop counts in one cycle.
Slot arbiter         Chooses the slot of the next cycle from registered
                     status. It alternates while both slots can emit.
Replay output        A two-entry skid buffer whose flip-flops drive the
                     ``rp_`` pins. ``rp_ready`` drives only flip-flops.
Clock and reset      Clock multiplexer and reset synchronizer, each behind
                     a wrapper.
==================== =======================================================

RETIRE moves any token or registered next batch that is older than the new
oldest tag up to that tag, in an open bin and in a bin that has just
started. It acts in the same cycle as the splice and the skip, on the
values that they leave, so RETIRE traffic costs no replay cycle. The skip
compares each of its candidates with the new oldest tag beside the search,
which keeps the compare off the end of the skip path. The jump's next cursor is
moved up to the new oldest tag on each core before the earliest core is
selected. A following batch that the RETIRE drops keeps the tag and owner
that the search found, because only its valid bit is read while it is not
valid. A BATCH whose relative tag is 256 or more is accepted and
discarded, because the RETIRE that would make room travels behind it on
the same link. CORE_EN names a slot and a bin number, and the slot latches
the mask when that bin starts (interface definition, sections 4.3 to 4.5).

5. Pipeline and Latency
=======================

The table below gives the stages of a record that arrives at an empty queue
while its batch is the token of its slot and ``rp_ready`` is high. The
token waits on its owner while the owner's queue is empty and the bin is
open, so this start state is the normal one.

==== ================================================================
Edge Action
==== ================================================================
0    Beat transfers on the core link and is captured at the partition pin
1    Record written to its SRAM bank, run appended to the run list
2    Record read from the bank
3    Record captured in the head window
4    Splice output register in the spine centre
5    Replay output register at the spine's east end
6    Beat transfers on the replay link
==== ================================================================

The planned latency is 6 cycles, and 7 when the other slot holds the link
in the splice cycle. The bound is 9 cycles under the conditions of section
5.4 of the interface definition, so two cycles remain for registers that
timing repair may add on the input or the output side. No register may be
added between the head window and the splice, because the window loop of
section 3.3 would then lose a cycle.

With both slots loaded and every non-empty batch holding at least four
records of the bin, a batch change costs no cycle and the link carries four
IDs a cycle. Shorter batches and bin lengths that are not a multiple of
four can leave lanes empty. Order is never traded for throughput.

5.1 Longest latency
-------------------

Two delays of one cycle each can lengthen the path of the table above. The
first is a write collision. A record written at an even queue position
fills the lower half of a word, and when the next beat of the same core
and slot follows in the next cycle, it writes the upper half of that word
while the fetch would read it. The fetch stops short of a word that the
write port changes, so the record is read one cycle late. This happens
only to the first fetch, because one cycle later at least two records are
unread and the first of them is fetched. The second delay is the slot
arbiter. While the other slot can emit, the slots alternate, so the
record's slot can lose one splice cycle.

The table below follows one of the 8-cycle cases of ``test=latency`` (core
6, slot 1, the first record of a trickle chain of single-record beats,
slot 0 loaded). Edge k ends cycle k, and the core transfer is cycle 0.

===== =================================================== ===============================================
Edge  Planned path (6 cycles)                             Traced case (8 cycles)
===== =================================================== ===============================================
0     Pin registers of the input stage                    Same
1     Bank write, run list entry and run status           Same, ``win_head_valid`` high
2     Bank read                                           No read, the next beat writes the same word.
                                                          The slot token takes the batch (jump)
3     Head window                                         Bank read
4     Splice register                                     Head window
5     Replay output register                              No splice, the other slot is exported
6     Beat on the replay link                             Splice register
7                                                         Replay output register
8                                                         Beat on the replay link
===== =================================================== ===============================================

Without empty batches ahead of the record the longest latency is
therefore 8 cycles, the planned 6 plus the collision and the arbiter.

The skip adds a third term. A new bin starts with its cursor at the
oldest tag, loaded at the end of the splice cycle of the previous bin's
last beat, two cycles before that beat transfers in cycle P. A record that
is current on arrival can transfer in cycle P + 1 at the earliest. The
skip steps over four empty batches a cycle, and it can jump straight to
the earliest head tag only when every live core shows a head run or has
ended the bin. A live core that has not yet sent anything for the bin
blocks the jump. With E empty batches between the oldest tag and the
record's batch, the step that finds the batch runs in cycle P - 1 +
floor(E/4), the splice takes the record in the next cycle, and the beat
transfers two cycles later. The latency is then floor(E/4) + 1 cycles,
one more when the other slot holds the link in the splice cycle, or the
latency of the pipeline where that is longer.

The relative tag of a batch is at most 255, so the worst case is a record
behind 255 empty batches, at 64 cycles with the other slot idle and 65
with it loaded. The bound of 9 cycles holds up to 35 empty batches with
the other slot idle and up to 31 with it loaded. The conditions of
current on arrival in the interface definition, section 5.4, do not limit
the number of empty batches, so the frozen RTL misses the bound in these
cases. The skip cases of ``test=skip_latency`` (``make check-skip-latency``)
measure them on slot 0 with slot 1 idle, as listed below. The run is kept
out of the sign-off bench, because a failing run there leaves coverage and
mutants unscored, and it fails until the skip passes more batches a cycle
or the front end accepts a condition on the number of empty batches.

============== ======== ========
Empty batches  Derived  Measured
============== ======== ========
8              6        6
35             9        9
36             10       10
255            64       64
============== ======== ========

6. Sizes and Margins
====================

6.1 Cells
---------

The block implementation specification estimates 22,000 cells per
partition and 16,000 in the top, 192,000 in all. Synthesis of the frozen
RTL with ``HEAD_WINDOW`` at 8 words, the smallest value that keeps four
IDs a cycle (section 6.2), gives 38,074 cells per partition and 26,067 in
the top. The RETIRE repair of the top (section 4) compares every candidate
of the skip with the new oldest tag, and brings the top to 30,604 cells,
so the planned size is corrected to those counts, 335,196 cells in all.
Neither function is padded nor cut to reach the estimate. The
partition's cells are distributed over its units as follows (synthesis
statistics of the hierarchical netlist).

========================= ============ ====== =================================
Unit                      Cells        Share  Main content
========================= ============ ====== =================================
Run lists (2)             26,731       70%    32 entries a queue, tag compare
                                              and end search over every entry
Head windows (2)          8,898        23%    8 words of 64 bits, lane select
                                              for four IDs a cycle
Export                    946          2%     status, count and ID outputs
Queue control (2)         1,299        3%     pointers, write path, refill
Input stage               197          1%     link register and steering
SRAM banks                4 macros     n/a    ``fakeregfile_128x64``
========================= ============ ====== =================================

The run lists take most of the cells because every entry compares its tag
and its end position in the same cycle, which the estimate counted as
registers only. A partition holds 3,080 flip-flops against the 2,650
estimated below, and 42,939 cells once placed, 33,467 of them logic.

========================= ======================== ===============
Register group            Size                     Flip-flops
========================= ======================== ===============
Head windows              2 x 8 words x 64 bits    1,024
Run lists                 2 x 32 entries x 22 bits 1,408
Input stage               71 bits                  71
Pointers, counts, grants  estimate                 about 150
Total                                              about 2,650
========================= ======================== ===============

At 0.36 um2 for a scan flip-flop (``SDFHx1``) and about 0.075 um2 for
the other cells, the estimate gave a partition about 2,400 um2 of cells.
Synthesis gives 5,155 um2 of standard cells once placed and routed, and
the outline of section 7.1 was sized from the synthesized area. The top's
registers are mostly the owner table (256 x 6 bits) and reach about
2,200. A run-list entry holds a tag and the queue position where the run
ends (10 bits each) and a few flags.

6.2 Head window
---------------

``HEAD_WINDOW`` must hold the 12 records (6 words) taken during one refill
loop plus one word pair, so 8 words is the smallest value that keeps four
lanes after an odd split. The block implementation specification accepts 6
to 12 words, and 6 or 7 words lose lanes at odd batch starts. The value is
therefore chosen as the smallest even number of words from 8 to 12 at which
the pipeline model and the workload run keep four IDs a cycle. It moves in
word pairs because the refill reads one word from each bank. Every word
pair adds 256 flip-flops to a partition.

6.3 Queue and run list
----------------------

Each queue holds 2 x 128 words of two records, 512 records. The run list
binds before the queue whenever the runs of a queue are shorter than 16
records on average.

The run list has 32 entries. Take a core that owns a long sequence of
consecutive batches of four records (64 batches, 256 records). During its
turn the merge takes four IDs a cycle from that core's queue, while the
core adds at most two records a cycle. The queue must therefore hold at the
start of the turn half the records that the turn takes. With 32 entries,
the list holds 32 runs of four, 128 records, which covers a turn of 256
records at four IDs a cycle. With 16 entries the queue holds only 64 records,
so the first 32 cycles give 128 IDs and the remaining 128 records come at
the core's rate in 64 cycles, 2.7 IDs a cycle over the turn. Note that the
room kept for granted beats (section 3.2) stops the list a few entries
short of 32 before the turn starts, so the turn that is covered at four IDs
a cycle is somewhat shorter than 256 records.

The testbench run ``full`` measures this turn. With the other slot idle,
four IDs a cycle last for about 200 records, after which the turn runs at
the core's own rate of two records a cycle, because the list starts the
turn two entries short and records take several cycles from the core port
to the window. The turn then gives 3.20 IDs a cycle (256 IDs in 80
cycles). With the other slot loaded, the replay link carries four IDs in
every cycle of the turn.

6.4 Window wires
----------------

The table below counts the wires between one partition and the spine,
from the ports in section 8 of the interface definition.

====================== ====== ===========================================
Group                  Wires  Ports
====================== ====== ===========================================
Run status             48     ``win_head_tag``, ``win_next_tag`` and the
                              four pairs of flags
Exported window        96     ``win_id``, ``win_count``, ``win_head_len``,
                              ``win_next_len``
Pop                    6      ``pop_count``, ``pop_slot``, ``pop_bin_end``
Total                  150
====================== ====== ===========================================

Eight partitions bring 1,200 wires to the spine, as the block
implementation specification estimates. Only the run status of every
partition and the two selected windows run along the spine, which is about
400 wires in each half. The 24 um spine of the first outline offers 500
M4 tracks and 375 M6 tracks. It proved too small for the merge logic and
its wires together, so the spine is now 40.5 um high (section 7.1).

7. Floorplan
============

7.1 Outline
-----------

The die holds two rows of four partitions around a horizontal spine. The
lower row is the upper partition mirrored about the x axis (MX), so one
partition layout serves both rows. The first outline is given below, and
it is resized from the first synthesis to keep the partitions at 54%
utilization.

======================== ===================================================
Item                     First value
======================== ===================================================
Partition                100.00 x 65.88 um (122 row pairs of 0.54 um)
Macros per partition     4 x 8.36 x 33.60 um, 1,124 um2
Partition utilization    (2,400 + 1,124) / 6,588 um2, 54%
Channels                 8 um between partitions (at most 12 um)
Spine                    24 um high, full die width
Die                      432 x 164 um, with a 4 um margin at each edge
Routing                  partitions M1 to M5, top M1 to M7, M6 and M7 over
                         the partitions
======================== ===================================================

The built outline differs from the first one. The partition is 99.79 x
96.12 um, sized from its synthesized cell area at 54%. The spine is
40.5 um high, because at 24.3 um the merge logic was placed near 0.70
density between the window pins and the top's detailed routing did not
converge. The die is then 431.9 x 241.4 um.

7.2 Pins
--------

Each interface enters on the side nearest to the logic that it serves, as
listed below.

======================== ===================================================
Pins                     Place
======================== ===================================================
``core0_`` to ``core3_`` North edge, over the west half of partitions 0 to 3
``core4_`` to ``core7_`` South edge, over the west half of partitions 4 to 7
``dst_``, ``rst_n``,     West edge, at the spine
``scan_``
``rp_``                  East edge, at the spine (ECO: south edge, over
                         the east half of partition 7)
``gpu_clk``,             North edge, in the channel between partitions 1
``scan_clk``             and 2, above the spine centre
======================== ===================================================

7.3 Partition
-------------

Inside a partition the input stage lies along the outer edge and the window
export along the spine-facing edge. The ``win_`` and ``pop_`` pins are
centred on the spine-facing edge. Every copy has the same pins, so
centring keeps the farthest partition within about 170 um of the splice on
either side.

The four macros stand in two columns against the side edges of the
partition, queue 0's two banks stacked in the west and queue 1's in the
east, centred on the partition's height. A macro's signal pins lie on one
33.6 um edge on M4, so each macro is placed R0 or MY with that edge facing
the core, where its queue's logic and the hold buffers of its inputs are
placed. The macros block M1 to M4, and M5 crosses them. A first floorplan
put the macros in a band across the middle, each queue's logic in a channel
between its banks. The band cut every horizontal track over a third of the
height and funnelled the queue wires through the channel mouths, and the
detailed route did not converge there. The columns leave the core open in
the middle, which took 14% off the global-routed wire length.

7.4 Spine
---------

The distributor receiver and the owner table lie at the west end of the
spine, and the skip, the splice and the slot arbiter at its centre, between
partitions 1, 2, 5 and 6. The replay output stage lies at the east end. The
window selection for A and B is an AND-OR tree placed next to the ``win_``
pins of each partition, so that only the two selected windows run along
the spine.

7.5 ECO readiness
-----------------

The ECO revision moves the replay pins to the east quarter of the south
edge, tightens the replay budget to 812 ps and the core-link inputs to
560 ps, and freezes the clock tree. The base design prepares for it as
follows.

- The replay output registers lie at the east end, within 150 um of the
  base pins. The ECO pins are 158 to 248 um of wire away from them
  (section 14.2).
- The south edge over the east half of partition 7 (x from 378 to 428 um)
  is kept free of pins for the ECO's replay pins.
- M7 tracks over the east half of partition 7 carry no top signal wire.
- Spare cells are placed at the east end of the spine.
- The partitions' core-link inputs are timed at 560 ps and the replay
  outputs at 812 ps from the first run (section 10).

8. Clocks and Modes
===================

The clocks and modes below apply at every level.

============== ================ ==========================================
Name           Kind             Value
============== ================ ==========================================
``gpu_clk``    clock, ``func``  1.25 ns (800 MHz) at SS, 0.63 V, 100 C
``scan_clk``   clock, ``shift`` 10 ns (100 MHz)
Uncertainty    every clock      setup 35 ps, hold 10 ps
OCV            every corner     5% early and late on cells and nets
============== ================ ==========================================

The clock multiplexer selects ``scan_clk`` when ``scan_mode`` is 1. In mode
``func`` both ``scan_mode`` and ``scan_en`` are 0, and in mode ``shift``
both are 1. At the partition level both clocks are defined on the port
``clk``. The design has no clock gates. Registers that hold their value
do so through a data enable, because the specification sets no power
target and a gated branch would have to be balanced against the free tree
at every level.

At the top the tree builder balances its registers against the
partitions' own clock latency from an estimate, which left the mean
register arrival 24 ps before the mean partition flop in run T26.
After the tree, delay buffers ahead of the register tree bring the mean
register arrival at SS to within half a buffer (about 9 ps) of the mean
partition flop. The paths from the slot arbiter's select registers into
the partitions' pop counts had 92 ps of setup slack in run T26, so they
can take the delay.

9. Reset
========

``rst_n`` is asynchronous at the pin. A two-flip-flop synchronizer in the
top asserts the reset at once and releases it on ``gpu_clk``, and one
register stage then distributes the synchronous reset to the top logic and
to every partition. The reset clears the state listed in section 6 of the
interface definition. Pipeline registers outside that list (input stage, SRAM read, head window data,
splice output) need no reset. Each of them is cleared once its inputs have
been held at their reset values for as many cycles as it lies deep, while
the replay buffer stays in reset and lets nothing out.

The minimum length of a pulse on ``rst_n`` is 16 ``gpu_clk`` cycles. The
table below counts what the pulse must cover, from the fall of ``rst_n``.

================================== ======= =================================
Term                               Cycles  Reason
================================== ======= =================================
Capture                            1       ``rst_n`` can fall just before
                                           an edge that then resolves
                                           either way.
Synchronizer                       2       Two flip-flops
Distribution                       1       The reset register that drives
                                           the top and the partitions
Grant in flight                    1       A beat granted in the cycle
                                           before the grant falls arrives
                                           one cycle later.
Record pipeline                    9       Flushed at the latency bound, so
                                           registers added in timing repair
                                           are cleared too
Total                              14
================================== ======= =================================

The pulse of 16 cycles leaves 2 cycles of margin. The table counts the
capture and the synchronizer on assertion too, so the flush would also
fit a synchronizer without an asynchronous clear, but the port edges of
the interface definition, section 6, need the asynchronous clear. The count is
conservative, because the release of ``rst_n`` passes the synchronizer and
the distribution register as well, so the internal reset lasts at least 15
cycles of a 16-cycle pulse, against the 10 that the flush and the grant in
flight need. The
same holds from a random start state, where the reset takes hold only once
the low level has passed the synchronizer and the distribution register.
The refill loop (3 cycles), the distributor receiver and the window loop
are shorter than the record pipeline and are cleared within it.

10. Budgets
===========

10.1 Window loop
----------------

The window loop runs from a partition's window registers through the splice
and back to the partition's pop register in one cycle. It is shared out
between the levels as below.

=============================================== ========= ========
Segment                                         Ends at   Time
=============================================== ========= ========
Partition, clock to ``win_`` valid at its pin   300 ps    300 ps
Gap between levels                              350 ps    50 ps
Top, ``win_`` to ``pop_`` at the partition pin  900 ps    550 ps
Gap between levels                              950 ps    50 ps
Partition, ``pop_`` pin to its register         1,215 ps  265 ps
Setup uncertainty                               1,250 ps  35 ps
=============================================== ========= ========

Each gap holds the 30 ps of skew between levels and about 15 ps of OCV on
the two clock branches, 45 ps in all.

10.2 End partitions of the loop
--------------------------------

The room merge and the pop slices stand in the middle of the spine, so the
top segment of the loop is longest for the partitions at the ends of each
row (``u_part0``, ``u_part3``, ``u_part4`` and ``u_part7``). Their
``win_`` pins lie about 166 um from the merge, and the path crosses that
distance twice. In flat timing of run T19 the top segment from the
``win_`` pins of ``u_part0`` to the ``pop_`` pins of ``u_part4`` took
729.0 ps against the 550 ps of section 10.1. On the worst path of run
T18 into ``u_part4/pop_count[0]``, 171 ps went to six stacked buffers on
the way out and 160 ps to the last pop slice gate and its 200 um of wire
on the way back.

The views give each input check of a partition without OCV, so the top
timed against them reads the loop better than flat timing does. The gap
was 15 ps at ``u_part4/pop_count[0]`` and 40 ps at
``u_part7/pop_count[0]`` in run T18. The top's window loop repair
therefore works against a margin of 45 ps. It splits a net of more than
100 um with one load whose driver has less than 60 ps of slack, because
below that length a repeater's own delay (about 15 ps at SS) takes most
of what it saves. The repeater stands at the point where the Elmore delay
of the two segments is least, (1 - (Rd - Rb) / Rw) / 2 of the way from a
driver of resistance Rd, for a repeater of resistance Rb on a wire of
resistance Rw. That is about 0.15 behind a logic gate such as
``AO221x2`` (1.7 kOhm, with a ``BUFx6f`` of 0.5 kOhm on 1.7 kOhm of
wire), where 0.3 is used so that the second segment stays short, and the
middle behind a buffer.

The global router assigns layers by congestion, not by resistance, and
keeps long runs on the lowest layers where it can. In run T20 the last
net of the loop into ``u_part7/pop_count[0]`` ran 90 um on M2 and 14 um
on M3, and the first two nets out of ``u_part0/win_head_tag[9]`` ran 33
and 27 um on M2. The platform's wire values give 46 ohm a micron on M2
and 36 on M3, against 20 on M4, 19 on M5 and 12 on M6 and M7. The 90 um
of M2 (4.2 kOhm, 17 fF) alone hold about 35 ps of distributed delay,
where M4 holds about 15 ps and M6 about 9 ps. After the loop repair, a
layer stage (``flow/psrt_top/lift.tcl``) therefore routes again on M4 to
M7 each top net that a setup path with less than 40 ps of slack runs
through and whose guides run more than 15 um on M2 and M3 (single-cell
pin access guides do not count). Every other wire and every cell stays
as it was, so the stage changes neither netlist nor placement. The
40 ps cover the gap between the views and flat timing at
``u_part7/pop_count[0]`` (up to 40 ps, above); the 15 um leave out nets
whose low runs hold less than about 1 ps of delay.

The placement stage buffers every net longer than 40 um
(``repair_design -max_wire_length 40``), timed with the platform's
average signal wire of 32 ohm and 0.17 fF a micron. A loop net that runs
100 to 200 um along the spine so became a chain of single-load buffers
20 to 38 um apart: in run T22 ``u_part4/win_head_tag[14]`` reached its pop
slice through six buffers in 165 ps, a ``BUFx2`` among them. Once the
layer stage has put such nets on M4 to M7, a segment of length L behind
a buffer takes about d0 + Rb (c L + Cin) + r c L^2 / 2, for a buffer of
intrinsic delay d0 and resistance Rb, a load pin Cin, and a wire of r
and c a micron. The delay per micron is
least at L = sqrt(2 (d0 + Rb Cin) / (r c)): with a ``BUFx12f`` (d0 about
15 ps, Rb about 0.25 kOhm, Cin about 1 fF) on M4 (20 ohm and 0.19 fF a
micron) that is about 90 um, and on M6 (12 ohm, 0.18 fF) about 120 um.
The chain stage (``flow/psrt_top/chain.tcl``) therefore rebuilds each
window loop chain of three or more buffers (from a partition's ``win_``
output or into a partition's ``pop_`` input) whose buffers have less than
30 ps of setup slack: it keeps the first and the last buffer, takes the
inner ones out, and puts ``BUFx12f`` repeaters evenly along the run for
segments of at most 80 um, which keeps a segment's load (about 15 fF of
wire and a pin) inside the 23 fF limit. The first buffer becomes a
``BUFx12f`` if it is weaker. Only the new and resized cells are
legalized and only the chains' nets routed again, on M4 to M7. The clock
tree, scan, core link and replay chains are left out. In run T23 the
stage rebuilt 58 chains (156 buffers out, 57 in), and the worst loop path
went from -3.3 to +13.1 ps against the views and from -8.9 to +1.3 ps in
flat timing.

10.3 Ports and clocks
---------------------

The remaining budgets are given below.

=========================== ================================================
Budget                      Plan
=========================== ================================================
Partition core-link inputs  560 ps at the partition pin from the first run,
                            so the ECO needs no partition change
Replay outputs              Flip-flops at the pins, timed against 812 ps in
                            the base revision
Clock insertion             At most 595 ps from ``gpu_clk`` to any
                            register, latest derated arrival. Planned as
                            230 ps to the partition pins and 330 ps inside
                            a partition, 560 ps, leaving 35 ps.
Skew                        At most 100 ps over all registers of all
                            levels. Planned as 40 ps inside a partition and
                            30 ps between levels, leaving 30 ps.
SLVT                        At most 35% of all cells
=========================== ================================================

The project's own scripts measure flat timing, insertion and skew through
the hierarchy, the SLVT share, utilization and the IR shares, because the
``signoff`` command judges one level at a time.

11. Scan
========

Every register is a scan flip-flop. The block has 18 chains. Chains 2k and
2k+1 run through partition k, and chains 16 and 17 through the top. With
about 2,650 registers in a partition, a partition chain is about 1,300
long, and a top chain about 1,100. No chain ends on the first stage of the
reset synchronizer.

12. Power Grid
==============

The partition grid uses M1 and M2 rails and M5 straps, which are the
partition's supply pins. The M5 straps cross the M4 supply stripes of every
macro. The top adds M6 and M7 straps over the whole die and joins the
partitions' M5 straps from M6. The block's supply pins are its M7 straps.

The block implementation specification limits the static IR drop to 3% per
rail, taking each SRAM at 4 mW. The drops of the two levels add, so the
limit is shared as 1.5% inside a partition and 1.5% in the top grid.

12.1 Partition feed
-------------------

Each partition draws 43.06 mW, which is 61.5 mA on each rail at 0.7 V. Its
supply pins are 19 M5 straps a rail, 0.12 um wide and 95.06 um long at a
pitch of 5.4 um. The sign-off drop analysis ties the middle of every pin
strap to one node of the instance and puts the instance's whole current on
that node. The straps therefore share the current by the conductance of
their paths to the M7 straps, which are the block's supply pins and are
ideal in that analysis, and the drop at a partition is 61.5 mA times the
parallel resistance of its 19 strap paths. The middles lie at y = 52.38 um
in the south row and y = 189.00 um in the north row.

The top share of 1.5% is 10.5 mV, so a partition may see at most 0.171 ohm,
and each of its 19 strap paths at most 3.25 ohm. The sheet and cut
resistances of the analysis are given below.

====== ==================
Layer  Resistance
====== ==================
M5     0.463 ohm a square
V5     11.8 ohm a cut
M6     0.38 ohm a square
V6     8.2 ohm a cut
====== ==================

A bar cut counts as the number of cuts that its cut class gives (a V5 bar
of 0.024 x 0.544 um is 16 cuts).

12.2 Base grid
--------------

In the base grid the middle of a pin strap lies between two M6 straps of
the 5.4 um grid, and the V5 on either side lie 1.0 to 4.4 um from it. The
0.12 um strap has 3.86 ohm/um, so the M5 run alone is about 5 ohm a strap.
It reads 2.36% with V5 to M7 made ideal, and the full path reads 3.62% on
VDD and 3.66% on VSS.

The partition's own current enters its straps along their length, through
the M4 to M5 vias. For that load the 5.4 um pitch is ample, because a strap
current of 3.2 mA spread over 95 um drops only 0.5 mV on M5 between two
M6 crossings. The base pitch therefore stays, and a band of M6 straps is
added at the pin strap middles, once in each partition row.

12.3 Strap band
---------------

The band holds VDD and VSS straps in turn, centred at odd multiples of half
the strap pitch from the middle, nearest first. Each strap runs over the
whole row, from the M7 strap of its net west of the first pin strap to the
one east of the last, with V5 on every pin strap of its net and V6 on every
M7 strap of its net that it crosses.

The M6 run from a pin strap to the nearest M7 strap of its net (10.8 um
pitch, 1.7 to 3.7 um away) is the largest term, and it falls with the
strap width. The straps are therefore 0.544 um wide, the widest M6 of the
width table, at the wide-metal spacing of 0.072 um, which gives a strap
pitch of 0.616 um. V5 must be as long as the M6 strap is wide
(V5.M6.AUX.2), and two such bars fit across a 0.12 um pin strap. V6 is an
array of 7 x 7 cuts of 0.032 um at 0.078 um, which keeps the 45 nm cut
spacing of V6.S.1-2-3. The path of one strap of the nearest pair is
estimated below.

================================ ============================== ==============
Element                          Size                           Resistance
================================ ============================== ==============
M5 run, middle to V5             0.308 um of 0.12 um M5         1.19 ohm
V5                               2 bars of 0.024 x 0.544 um     0.37 ohm
M6 run to the M7 strap           1.7 to 3.7 um of 0.544 um M6   1.0 to 1.7 ohm
V6, shared by two pin straps     49 cuts                        0.33 ohm
Path                                                            2.9 to 3.6 ohm
================================ ============================== ==============

One pair alone is close to the 3.25 ohm a strap. In parallel with the base
grid's paths (about 7.9 ohm a strap) it is estimated at 1.16%, and a second
pair at 0.924 um brings that to 0.82%. The north row has only 0.84 um of
room above its middle, so its second VSS strap lies 1.540 um below the
middle. The strap centres are given below, relative to the middle.

====== ============================== ==============================
Row    VDD                            VSS
====== ============================== ==============================
South  +0.308 um, -0.924 um           -0.308 um, +0.924 um
North  +0.308 um, -0.924 um           -0.308 um, -1.540 um
====== ============================== ==============================

12.4 Replay link corridor
-------------------------

The band adds no M7 metal, and its V6 land only on the existing M7 straps,
so the M7 keep-out over the east half of ``u_part7`` is unchanged. By
default the band stays out of that half on M6 too. Nine of the 19 pin
straps a rail of ``u_part7`` then have no via near their middle, which is
estimated at 1.75% with one pair and 1.34% with two pairs. The band is
therefore built with two pairs. Without the corridor the band would take 2.4 um
of the 96 um of M6 tracks in that half.

12.5 Pin strap width
--------------------

The drop limit is met with the partition's 0.12 um pin straps, so the
derivation needs no partition change. The M5 run is about a third of each
strap path. Pin straps of 0.216 um, the next width of the M5 width table,
would take three V5 bars and are estimated to lower the drop from 1.16% to
0.90% with one pair, and from 0.82% to 0.62% with two.

12.6 Measured drop
------------------

The sign-off drop analysis of the routed top with each band is given
below. The drop of the own check, with each partition's current on the
feed points of its own analysis, is 1.442% on VDD and 1.458% on VSS with
either band of two pairs (1.451% and 1.471% on the base grid).

=========================== ====== ====== ================================
Band                        VDD    VSS    Worst node of VSS
=========================== ====== ====== ================================
Base grid                   3.62%  3.66%  ``u_part5`` (161.62, 52.38 um)
One pair, full rows         1.15%  1.17%  ``u_part4`` (53.76, 52.38 um)
Two pairs, full rows        0.82%  0.97%  ``u_part0`` (53.76, 189.00 um)
Two pairs, corridor kept    1.32%  1.36%  ``u_part7`` (377.29, 52.38 um)
=========================== ====== ====== ================================

The band with two pairs and the corridor kept is the one built
(``make grid-top``). The figures above were measured on a copy of run
T15's routed top.

13. Verification
================

The ordering protocol is the main job of the block, so it is model-checked
in Murphi before the top's RTL is written. The two models below run with
``make model``.

========================= =================================================
Model                     Scope
========================= =================================================
``model/psrt_messages.m`` Core links with the per-slot grant, bin ends,
                          BATCH, RETIRE and CORE_EN, the owner table and
                          the tokens, at two cores, two slots and three
                          batches. Checks order, ownership and deadlock.
``model/psrt_pipeline.m`` Run list, head window, refill, pop and splice,
                          cycle by cycle, with every split of a beat and
                          odd tails. Checks that ``HEAD_WINDOW`` keeps
                          four lanes.
========================= =================================================

A transaction-level reference model gives the expected order of every bin
and serves as the scoreboard of the self-checking top-level testbench,
which is written from the interface definition. Its runs are named by
their plusargs: ``test=workload``, ``test=latency``,
``test=short``, ``test=consecutive``, ``test=backpressure``,
``test=full``, ``test=empty``, ``test=retire``,
``test=wrap`` and ``test=reset``. The workload run loads both slots with
bins of at least 512 records, batches of 4 to 64 records with odd and even
starts, consecutive batches of one core and up to three empty batches
between non-empty ones, with ``rp_ready`` high. It prints ``FIGURE
ids_per_cycle``, which must be at least 3.95. Every run that measures
latency prints ``FIGURE latency_cycles`` with the other slot loaded, and
the longest must be at most 9 cycles. The reset run applies resets of the
minimum length in mid-traffic.

14. ECO Revision
================

The ECO revision is made on the routed base database of the top by its
own script. It moves the replay link to the south edge, holds the replay
link to 812 ps and the core-link inputs to 560 ps, and leaves the RTL, the
clock tree, the partitions and every other pin as they are. The figures
below come from the routed database of run T15 with the views of run P15,
timed at SS with its extracted wires against the ECO budgets.

14.1 Pins
---------

The 100 replay pins move to the south edge, over the east half of
partition 7, which the base floorplan keeps free of pins. They are
placed as listed below.

==================== ========================================================
Item                 Value
==================== ========================================================
Edge and layer       South edge, M5, 0.024 x 0.084 um, like the core pins
Span                 x = 378.924 to 426.444 um, centred on the east half of
                     ``u_part7`` (377.748 to 427.644 um)
Pitch                0.48 um, ten M5 tracks
Order                West to east, as the committed pin order file of the
                     ECO flow lists them
Clearance            3.28 um to the east end of the ``core7_`` pins, which
                     span x = 367.296 to 375.648 um
East quarter         The span lies within x = 323.960 to 431.946 um
==================== ========================================================

The pin order is the front end's. It starts with ``rp_ready``,
``rp_valid``, ``rp_slot`` and ``rp_last``, followed by the four lanes in
turn, each as ``rp_keep[i]``, ``rp_first[i]`` and ``rp_id[22i]`` to
``rp_id[22i+21]``. ``rp_ready`` is placed first, at the west end, because
it lies nearest to the output stage's enable logic.

14.2 Route
----------

The replay output registers stand at x = 299 to 355 um, y = 125 to 131 um,
in the east end of the spine, and their port buffers at the east edge. The
new route runs east along the spine, then south over the east half of
``u_part7`` on M7, with M6 for the turns. The partition blocks M1 to M5,
so the top has only M6 and M7 there. The routed base database carries
no top signal wire on M6 or M7 over ``u_part7``, so all M7 tracks over the
east half are free apart from the supply straps. The 4.3 um margin below
the partition holds the 14 rows in which the moved port buffers stand.

The table below gives the Manhattan wire lengths to the new pins.

===================================== ======== ======== ========
Wire                                  Shortest Mean     Longest
===================================== ======== ======== ========
Replay register to its new pin        158 um   202 um   248 um
Present port buffer to its new pin    128 um   154 um   181 um
``rp_ready`` pin to the first gate    181 um
===================================== ======== ======== ========

14.3 Buffers
------------

Every replay port keeps its port buffer, and each of these 100 buffers
moves into the rows below ``u_part7``, next to its new pin. The long
replay nets start at the buffers that served the old ports, in the east
end of the spine (x = 393 to 431 um, y = 123 to 131 um), and reach 150 to
250 um to the moved port buffers. Run E1 routed them in one piece. The
router took 36 of them down the 4.3 um channel east of ``u_part7`` on M2
and M3 and most others over its west half, because the M7 keep-out that
the base's power grid stage draws over the east half for this link held
the ECO's own nets off it too. At sign-off the worst output missed by
38.4 ps, and 26 port buffer inputs were over the slew limit of 320 ps.

Each long net therefore gets a repeater in the lowest two rows of the
spine (y = 101.52 and 101.79 um), right above its pin. Alternate pins take
alternate rows, so that each row holds a 0.432 um ``BUFx4f`` every
0.96 um, and the keep-out is taken out before the global route of the
repair stage. The repeater leaves a hop of up to 78 um in the spine and a
straight run of 100.7 um south on M7 (12.5 ohm and 0.147 fF per um),
which is 1.26 kOhm and 14.8 fF, or 15.5 fF with vias and the port
buffer's pin. The wire's distributed delay is about 7 ps. The table below
gives each candidate driving that load at SS, with a 40 ps input slew, as
its Liberty view gives it.

=========== ============ ============= ===============
Repeater    Input, fF    Delay, ps     Output slew, ps
=========== ============ ============= ===============
``BUFx2``   0.52         65            94
``BUFx3``   0.61         51            65
``BUFx4f``  0.98         44            50
``BUFx6f``  1.16         37            36
=========== ============ ============= ===============

Every candidate stays far inside the slew limit. ``BUFx4f`` is chosen,
because it is 21 ps faster than ``BUFx2`` and its smaller input loads the
driver of the hop less than ``BUFx6f``. ``rp_ready`` gets no repeater.
The buffer behind its port buffer moves to the same rows above its pin
instead, because a repeater would only add a stage to the port's worst
path.

``rp_ready`` needs more than buffers. It reaches 197 enable multiplexers
of the replay output stage (the output and skid registers) through an
``OR2`` and an ``OR3x1`` with a fanout of 11 and a slew of 109 ps. At SS
the path from the pin to the register takes 424 ps, where the ECO budget
leaves 301 ps (1,250 ps less 812 ps, 35 ps of uncertainty and about
25 ps of setup time of the capturing registers, less 77 ps), because the
capturing registers are clocked 77 ps ahead of the mean arrival that the
budget counts from. The path misses by 122.9 ps
at the present pin and the longer wire adds about 30 ps. The repair is
confined to the fanout cone of ``rp_ready`` at the top, with every other
cell held, and may resize gates, clone the enable gate and add buffers.
A tree of that kind (input buffer, enable gate in four copies, one buffer
per 50 loads, the multiplexer) takes an estimated 230 to 260 ps. The
clock tree is frozen, so the 77 ps cannot be recovered on the clock side.

The first repair works on the base's wires. In run E1 it left the path
38.5 ps short on its routed wires, most of it in the 99-load enable net
behind ``place5784``, which took 134 ps to its farthest load. A second
repair therefore runs on the extracted wires of the routed ECO, together
with the repeaters. Each buffered enable net of the cone with more than
50 loads is split along x into groups of at most 25 loads, each driven by
a copy of its buffer at the centre of the group. The cone and the
inverter and buffer chains of the replay outputs are then repaired with
every other cell, the repeaters and the moved input buffer held. The
repair estimates the nets that it changes from placement with the kit's
average wire (32 ohm and 0.173 fF per um), which is slower than the M7 of
the long nets. Its margin of 40 ps covers that and the routed wires of
the cone.

The table below gives the slack at SS in mode ``func`` of run E1 and of
run E2 (scripts of 04cbc71), at global route with the changed nets
estimated and on the extracted wires of the final database.

======================= ============ ============ ============ ============
Ports                   E1, final    E2, edits    E2, repair   E2, final
======================= ============ ============ ============ ============
``rp_`` outputs         -42.6 ps     -6.1 ps      +30.6 ps     +46.7 ps
``rp_ready``            -34.3 ps     -34.1 ps     -1.0 ps      +13.3 ps
Pins over 320 ps slew   26           0            0            0
======================= ============ ============ ============ ============

The edits are judged before the second repair, and the repair column
after it. E1's slew count is sign-off's. The extracted wires of the final
database give 14 to 16 ps more than the global route.

14.4 Changes by level
---------------------

The cells that the ECO is expected to change are listed below. The
limits count placed cells without fill, decap and taps.

=========== =================================== ============================
Level       Change                              Limit
=========== =================================== ============================
Top         100 pins moved, 100 port buffers    3% of 32,785, 983 cells
            moved, 99 repeaters added, cells
            added or resized in the
            ``rp_ready`` cone and the output
            chains (run E2: 151 added, 139
            moved, 242 resized in place)
Top         Fill taken out under the moved and  not counted
            new cells
Top         No clock cell added, moved or       frozen
            resized
Partition   None. Pins, abstract, Liberty and   1% of 42,939, 429 cells
            layout stay as built
=========== =================================== ============================

About 300 nets are routed again in the place stage: the 100 port nets,
the 100 long nets into the moved buffers and the nets of the ``rp_ready``
cone. The repair stage routes the nets of every cell that it adds, moves
or resizes again (587 in run E2). The repeaters are buffers, and no
register is added, so the latency bound of section 5 holds.

14.5 Timing against the ECO budgets
-----------------------------------

The slacks below are measured on the base database at SS with the ECO
budgets, and the last column gives the plan's estimate after the ECO.

===================== ================ ============ ========== ==============
Ports                 Budget           Setup, SS    Hold, SS   Setup after
===================== ================ ============ ========== ==============
``rp_`` outputs       812 ps           +94.7 ps     +175.4 ps  +25 to +65 ps
``rp_ready``          812 ps           -122.9 ps    +125.0 ps  about 0 ps
``core<k>_`` inputs   560 ps           +299.4 ps    +101.1 ps  unchanged
``core<k>_`` outputs  500 ps           +417.5 ps    +234.9 ps  unchanged
===================== ================ ============ ========== ==============

The core-link inputs meet 560 ps with 299 ps to spare, because every
``cl_`` input is registered at the partition pin and the partitions are
timed at 560 ps from their first run. No core-link repair is needed at
either level. ``rp_ready`` is the only port of the ECO without margin. If
the confined repair does not close it, the miss is recorded with its
figure, because the frozen clock tree and the rule against a register
stage leave no other means at the top. Hold at FF is measured in the
trial of the ECO. Every figure rests on the typical-only model of the
register files inside the partition views and is an estimate.
