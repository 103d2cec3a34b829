=========================
Pinfish-CCU specification
=========================

The design
==========

Pinfish-CCU is the constant cache of one streaming multiprocessor. Each of the
SM's four warp schedulers sends it decoded constant loads: a warp, one of 16
bound constant bank slots, a 16-bit byte offset for each of 32 lanes and an
active mask. The CCU returns every active lane's 32-bit word on a 1,024-bit
operand bus. When all active lanes read one 32-byte line (a uniform load) the
line is broadcast in one pass, exactly 6 cycles after the request handshake.
The schedulers issue dependent instructions against that figure, and it must
hold for every uniform load that hits, whatever else is in flight. Loads that touch
several lines or miss are finished later by passes marked late.

Each scheduler has its own quadrant partition with a 4 KB four-way L0. L0
misses go to a shared 32 KB L1 in the central partition, which refills from
the L2 crossbar over a 256-bit fill port. Configuration packets bind slots to
a global base and size, start launch preloads and read registers. The top
level decodes the packets, runs the preload sequencer and holds the pipeline
flops between partitions. With one uniform load per cycle in each quadrant the
CCU delivers 512 bytes of operands per cycle.

The block is closed in ASAP7 at 1.0 GHz and then respun metal-only as
revision B. What is seen at the ports and registers is specified in
*Pinfish-CCU interface*. This document is the plan of the implementation.

Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 12 30

   * - Level
     - Instances
     - Own cells
     - Macros
   * - ``ccu_quadrant``
     - ``u_quadrant_0`` to ``u_quadrant_3``
     - 29,688 (synthesis estimate)
     - 2 x fakeram7_64x256 (L0 data), 1 x fakeram_32x46 (L0 tag)
   * - ``ccu_central``
     - ``u_central``
     - 19,500 (plan)
     - 8 x fakeram_256x128 (L1 data), 4 x fakeram7_64x28 (L1 tag)
   * - ``ccu_top``
     - top
     - 10,000 (plan)
     - the five partitions

The central partition is the requirements' shared partition. Both partition
modules are hardened once and placed as blocks. The plan's estimates gave
52,500 unique and about 121,500 placed cells. With the quadrant's synthesis
figure in their place the count is about 59,200 unique and 148,300 placed,
with 24 SRAM macros. The central and top figures are still the plan's.

The quadrant figure comes from Yosys with ICGx1 clock gating and the ORFS
dont-use list, before placement, so it is an estimate. The flow's own counts
replace it when the quadrant has been placed. It is 29% above the
requirements' 23,000.

.. list-table::
   :header-rows: 1
   :widths: 40 20

   * - Quadrant, synthesis
     - Cells
   * - Total with clock gating
     - 29,688
   * - of which flops
     - 7,164
   * - of which clock gates
     - 36
   * - Group stage (line-equality matrix)
     - 9,131
   * - Late queue
     - 7,016
   * - Operand select and registers
     - 6,507
   * - Miss table
     - 4,424
   * - Total without clock gating
     - 43,525
   * - Total with clock gating and the delay-driven ABC script
     - 37,609

Widths, opcodes and register addresses are in the package ``ccu_pkg``. Every
SRAM sits behind a wrapper of our own (``ccu_sram_l0_data``,
``ccu_sram_l0_tag``, ``ccu_sram_l1_data``, ``ccu_sram_l1_tag``) with ports
``clk``, ``ce``, ``we``, ``addr``, ``wdata`` and ``rdata``. The testbench uses
our own behavioural models of the four macros because fakeram7 macros ship no
model and the fakeram models OR their writes.

The central partition has one parameter, ``L1_BANKS``. Four banks are planned
and two are accepted. It changes the bank mapping, the arbitration and the
crossbar sources, not the macro count. The value is fixed after the first
synthesis to the one whose cell count is nearest the estimate above, and the
top instantiates ``ccu_central`` with no parameter override. The top has two
L1 banks (``L1_BANKS`` = 2, the default of ``ccu_central``), so the bank of a
line and the ``fill_req_id`` of its fill are bit 0 of the line index, and
bit 1 of the id is 0.

Clocking and reset
==================

.. list-table::
   :header-rows: 1
   :widths: 20 50

   * - Item
     - Value
   * - Clock
     - ``clk`` at every level, one domain, rising edge only, no generated
       clocks
   * - Mode ``func``
     - ``clk`` at 1,000 ps, ``scan_enable`` held 0 by case analysis
   * - Mode ``shift``
     - ``clk`` at 10,000 ps (100 MHz scan clock), ``scan_enable`` free and
       timed from its port against the 2,000 ps budget
   * - Uncertainty
     - setup 30 ps, hold 8 ps, both modes
   * - Corners
     - SS 0.63 V 100 C for setup and hold, FF for hold, TT for power and drop
   * - Derates
     - 5% early and late on cells and nets, 10% on the fakeram instances,
       whose views are typical only

The CCU clock is locked 1:1 to the L2 crossbar clock (1/32 of the 32 Gb/s
GDDR7 pin rate), so the fill port is synchronous and the design has no
clock-domain crossing. There are no latches besides the clock-gating cells
that synthesis inserts.

``rst_n`` is active low and synchronous. No flop has an asynchronous reset,
because no ASAP7 scan flop has one. Only control flops are reset (valids,
states, counters, pointers, credits and ready registers), and data flops are
not. The top samples the port into ``rst_port_q`` beside the west pin, then
into one ``rst_link_q`` flop for each partition and one for its own logic.
Each partition registers its ``rst_n`` input once more before use, and the
top's own logic uses a third flop of its own. Every part of the CCU therefore
enters and leaves reset on the same edge, three edges after the port. The
port-level rule, the minimum low time and the state after reset are given in
*Pinfish-CCU interface*, section Reset.

Every ready output is one register in the level that owns the port, and the
same register decides acceptance. The top adds nothing to a ready but its port
buffer, so what the port shows is what the logic takes. Each ready register
also looks at its level's reset input ahead of the last reset flop, so it
falls one edge before the rest of the logic enters reset. No port then takes
a transfer while the logic behind it is in reset. In the quadrant,
``req_ready`` is reset from the partition's ``rst_n`` pin instead of the
quadrant's own reset register. In the top, ``cfg_ready`` and
``fill_rsp_ready`` are reset from the top's ``rst_link_q`` copy instead of
its third flop. All three are 0 after edge E+2 and take no transfer at E+3.

At release the top's readies are 1 after edge F+3. A quadrant walks its L0
at edges F+3 to F+34, and its ``req_ready`` is 1 after edge F+35.

The quadrant pipeline
=====================

A quadrant takes one load per cycle from its scheduler. Every accepted load
occupies one slot of a fixed seven-stage pipeline, and its first line is
looked up in the L0 at stage 3 whatever else is pending.

.. list-table::
   :header-rows: 1
   :widths: 6 10 60

   * - Cycle
     - Stage
     - Work
   * - 0
     - request
     - handshake, and the input registers load at the end of the cycle with
       no logic ahead of them
   * - 1
     - group
     - per-lane line address ``{slot, offset[15:5]}`` and the 496-bit
       pairwise line-equality matrix, registered
   * - 2
     - replay
     - lowest pending lane (find-first-set on 32 bits), its line's lane mask
       from the matrix row, pending mask cleared, and the L0 set
       (``offset[9:5]`` of that lane) to the tag macro
   * - 3
     - tag
     - tag word out of the macro, 4-way compare, hit way, and
       ``{set, way[0]}`` to the data macro that ``way[1]`` selects
   * - 4
     - data
     - data macro read into the 256-bit line register
   * - 5
     - select
     - each lane in the pass's mask takes word ``offset[4:2]`` from the
       line register into the operand register, and the other lanes take zero
   * - 6
     - deliver
     - the operand register drives the port

The replay loop in cycle 2 holds only the find-first-set, a 32-way AND-OR
selection of one matrix row and the clear. The line comparisons are made a
cycle earlier in the equality matrix to keep them out of the loop.

L0 organisation
---------------

The L0 holds 32 sets of 4 ways of 32-byte lines (4 KB). The set is
``offset[9:5]`` and the tag is ``{slot, offset[15:10]}`` (10 bits). One 46-bit
tag word per set sits in the fakeram_32x46 macro. Way ``w`` occupies bits
``[11w+10:11w]`` as a valid bit (``11w+10``) above its tag, and bits
``[45:44]`` hold the victim pointer. Data macro 0 (fakeram7_64x256) holds ways
0 and 1 and data macro 1 holds ways 2 and 3, both at address
``{set, way[0]}``. All three macros are single-port, so each does one read or
one write per cycle.

On a fill the victim is the lowest invalid way, else the way that the pointer
names, and the pointer becomes victim + 1 (mod 4). A line never occupies two
ways of one set.

The valid bits live in the tag macro. After reset and after every rebind the
quadrant walks all 32 sets, writing a zero tag word (all ways invalid, pointer
0) to one set per cycle, with its request port closed.

Miss table and L1 link
----------------------

L0 misses enter an 8-entry miss table. Each entry holds a line (15 bits), its
state and a 256-bit buffer for the returned line. A miss on a line already in
the table attaches to that entry, and so does a miss on the line that the pass
just ahead has allocated. An entry goes through these states:

.. list-table::
   :header-rows: 1
   :widths: 16 60

   * - State
     - Entered when
   * - request
     - a pass misses at stage 3 and no entry holds its line
   * - outstanding
     - its L1 request is sent
   * - returned
     - ``l1_rsp`` names it, and the line is in its buffer
   * - filling
     - its fill pass is issued
   * - free
     - at the edge after its fill pass has written the L0

The quadrant sends at most one L1 request per cycle, for the lowest entry in
the request state, while it holds one of its 8 credits. The central partition
returns credits one pulse at a time. The request tag is the miss entry index,
and the response names the entry it answers. Responses come back in any order
and have no back-pressure, so the quadrant takes one every cycle if need be.
A load whose first line misses sends its request in cycle 5 when a credit is
free.

Only a returned entry asks for a fill pass, and it leaves that state in the
cycle its fill pass is issued. An entry that still asked while its first fill
pass was in stages 1 and 2 would get a second one (finding F2).

A returned line is written into the L0 by a fill pass that takes two
consecutive slots, because the tag macro is single-port. The fill pass reads
the set's tag word at stage 2. At stage 3 it chooses the victim and writes the
tag word and the data macro together. The slot behind it is kept empty, so no
stage-2 tag read meets that write. A returned entry holds ``req_ready`` low,
which keeps the slot behind the fill pass free. For a line taken from
``l1_rsp`` at the end of cycle r, ``req_ready`` is 0 from cycle r + 2, the
fill pass is at stage 1 in cycle r + 3, the L0 is written at the end of
cycle r + 5, and the load that the fill pass serves sees its late pass in
cycle r + 8.

A pass whose tag read came before a fill's tag write to its set, and whose
line then misses, must not allocate a second copy (review case R8). Its line's
miss entry stays in the table, and matchable, until the edge after the tag
write. The pass therefore attaches to that entry and retries from the L0 after
the fill, and a line never takes two ways of a set. The RTL relies on this
merge alone. The pipeline model shows that either the merge or the plan's
retry rule is enough (finding F3).

The late path
=============

A load leaves the fixed pipeline when its first line misses the L0, or when
its active lanes touch more than one line. Its remaining passes are late
passes, each marked with ``opnd_late``. The load's final pass carries
``opnd_last``.

Late queue
----------

The late queue has 4 entries. Every accepted load with active lanes reserves
an entry at stage 1 and holds it through stage 3. If its first pass delivers
all its lanes (a uniform hit) the entry is released at stage 3. Otherwise the
load stays in the entry as a late load. An empty-mask load reserves nothing.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - Entry field
     - Contents
   * - warp, slot
     - those of the load
   * - lines, words
     - ``offset[15:5]`` and ``offset[4:2]`` of every lane
   * - remaining
     - lanes not yet delivered
   * - pending
     - leader lanes of the lines that may take a pass, one lane per line
       (the lowest remaining lane on it)
   * - waiting
     - one bit per miss entry that the load waits on, with the leader lane
       of that line
   * - blocked
     - a pass found the miss table full
   * - age
     - older-than bits against every other entry

The pipeline model keeps a state per lane (pending, in flight, waiting on miss
entry m, done). These masks hold the same states with one leader per line. A
divergent load can wait on several miss entries at once, so it can have
several L1 requests outstanding.

Slots and passes
----------------

Late work enters the pipeline at stage 1 in a free slot. The stage-1 slot of
a cycle is free when ``req_ready`` was 0 in the cycle before, which is decided
from the registered ready and never from ``req_valid``. Loads already accepted
keep their slots, so no late work can delay a fixed delivery. A free slot goes
to the first of these that applies:

#. it stays empty when a fill pass is just ahead of it,
#. a fill pass for the lowest returned miss entry,
#. a late pass for the oldest candidate entry.

An entry is a candidate when it is late, is the oldest late entry of its warp,
is not blocked and has a pending leader. Fill passes go first because they
free miss entries. A late pass takes its entry's lowest pending leader when it
is issued, forms that lane's line at stage 1, and at stage 2 takes every
remaining lane on the line. Only the oldest late entry of each warp takes
passes, which keeps the late passes of one warp in acceptance order. That
choice is registered to keep it off the issue path.

When a pass misses at stage 3, its lanes wait on the line's miss entry, either
one already in the table or a new one. If the table is full and holds no entry
for the line, the leader goes back to pending and the entry is blocked until a
miss entry frees. A later late pass then tries the line again.

A fill pass chooses, when it is issued, the load it delivers for. This is the
oldest late load that is the oldest of its warp and waits on the miss entry.
Its lanes on the line are delivered from the miss buffer, which loads the line
register instead of the data macro. Every other waiter, including one that
attached after the choice, gets its leader back in the pending mask at the
fill pass's stage 3 and retries from the L0. Every L1 round trip therefore
delivers at least one line, even if the set thrashes.

A late load leaves the queue at stage 3 of the pass that delivers its last
remaining lanes, because its delivery is then certain, and ``opnd_last`` is
set on that pass. The next late load of the same warp can be issued a pass
two cycles later, once the registered choice has seen the release.

On a quadrant with nothing else to do, a load with lanes on several lines in
the L0 leaves the fixed pipeline at the end of cycle 3, ``req_ready`` is 0
from cycle 5, and the first late pass is delivered in cycle 11. Each further
line follows one cycle later.

Ready rule
----------

``req_ready`` for the next cycle is 1 when all of these hold:

- the quadrant is out of reset and its L0 walk has finished,
- ``hold`` is low,
- no entry is a candidate for a late pass and no miss entry is returned,
- the free entries, plus the entry released at this edge, number at least
  1 + (a load with active lanes at stage 1) + (a load accepted in this
  cycle).

Loads at stages 2 and 3 already hold entries. The three loads on the right are
the one at stage 1, the one accepted now and the one that the new ready may
admit. The plan counted the queue's occupancy against the loads in stages 1 to
3 plus one, which misses a load and lets a fifth load go late into a full
queue (finding F1). For a stream of uniform hits the load at stage 3 releases
its entry in every cycle, so the rule holds with 4 entries, ``req_ready``
stays 1 and one load is accepted every cycle.

The pipeline model counts the ready register where the RTL counts the load
actually accepted (``req_valid`` and ``req_ready``). The two are equal while
``req_valid`` is held high, and the RTL's count is exact otherwise. It has not
been model-checked in this form. Note that both the stage-3 hit (through the
release term) and ``req_valid`` reach the D input of the ready flop.

While late loads hold entries and only wait on the L1, the rule admits fewer
loads. Worked by hand from the rule and not model-checked, a stream of uniform
hits is accepted in 3 of 4 cycles with one entry held, 2 of 4 with two and 1
of 4 with three.

The central partition and the L1
================================

Binding table
-------------

The binding table holds, for each of 16 slots, a bound bit, a 35-bit base
line and a 12-bit size in lines (1 to 2,048). It is written only by the top
through ``tbl_wr_*``, one write for each BIND or UNBIND, and every table write
clears all L1 valid bits in the same cycle. The bound bits are control flops
and are cleared by reset.

Request queues
--------------

Each quadrant link ends in an 8-entry request queue that matches the
quadrant's 8 credits. The queue is not a FIFO, and any entry whose bank is
free may go. The bound and size check is made at the queue input beside the
table. A lookup whose slot is unbound, or whose line index (``line[10:0]``)
is at or beyond the slot's size, is marked zero. It returns an all-zero line
and allocates nothing in the L1. The per-request unbound flag stays a real
signal at the queue inputs, because revision B sets a status bit from it.

The preload queue has 4 entries and returns credits to the top. Its lookups
return nothing to any quadrant, and unbound or out-of-range preload lookups
are dropped.

L1 banks
--------

The L1 holds 1,024 lines of 32 bytes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20

   * - Field
     - ``L1_BANKS`` = 4
     - ``L1_BANKS`` = 2
   * - Bank
     - ``line[1:0]``
     - ``line[0]``
   * - Set
     - ``line[7:2]``, 64 sets of 4 ways
     - ``line[7:1]``, 128 sets of 4 ways
   * - Tag
     - ``line[14:8]``
     - ``line[14:8]``
   * - Macros per bank
     - 1 tag, 2 data
     - 2 tag, 4 data, ``set[6]`` selecting the pair

A fakeram7_64x28 tag word holds the four 7-bit tags of one set (way ``w`` in
bits ``[7w+6:7w]``). Each bank's two data macros hold the two halves of a line
(bits 127:0 and 255:128) at address ``{set, way}``. The 1,024 valid bits and
the 2-bit victim pointers are flops.

Each bank runs a five-stage pipeline: pick, tag read, compare (with the data
read on a hit), data out, and the crossbar register, which drives the link.
In every cycle each bank picks one eligible entry from the four quadrant
queues and the preload queue, rotating priority among the sources. A fill
write takes the pick slot ahead of any lookup. A quadrant already chosen by
another bank in the same cycle is skipped, so the 4x4 return crossbar
delivers at most one line to each quadrant per cycle. On an idle CCU a line
that the L1 holds comes back 9 cycles after the quadrant's request. For a
load whose first line misses the L0, the request leaves in cycle 5, the line
is back at the quadrant in cycle 14 and the late pass comes in cycle 22.

Misses and fills
----------------

On a miss the bank's single fill register takes the lookup if it is free. The
victim is the lowest invalid way, else the way the pointer names, and the
pointer becomes victim + 1 (mod 4) when the fill writes the bank. A fill
request goes out with the bank number as its id and the line
``base + line index`` (a 35-bit add). The queue entry stays and retries after
the fill has written the bank. Until that retry has passed the compare stage,
the bank owes the launcher its line and starts no other fill, demand or
preload, so no later fill of the set can evict the line first. If the fill
register is busy, or the bank still owes a retry, the entry stays and retries
later. It sleeps only while the register is busy. Lookups that hit continue
under a fill.

Misses that wait for the fill register are taken in batches. A miss that has
to retry is marked into the forming batch of its bank. While the serving batch
has members, only they may take the fill register, and when it empties the
forming batch is served. A miss therefore waits at most two batches of fills,
each of which ends with its launcher's retry. The order of fills within a batch
is free.

A demand entry retires, and returns its credit, only on its hit or as a zero
line, and so after any fill that it launched. A quadrant that has all its
credits back therefore has no fill outstanding for its requests. Zero-marked
lookups read no L1 state and are answered without waiting for a fill hold. A
preload entry retires, and returns ``pre_credit``, when it hits or when its
miss launches a fill, so a preload fill leaves no retry owed. A preload that finds the fill register busy stays
queued, and an unbound or out-of-range preload is dropped at the queue input
with its credit returned.

The fill response is always accepted, since the bank's fill register waits
for it. It writes both data macros and the tag word, which was read at miss
time and has the new tag inserted (no other fill can touch that set
meanwhile). It also sets the valid bit, moves the pointer and releases the
hold, and a demand fill leaves the bank owing its launcher's retry. A response for a bank with no fill outstanding is a protocol error and
is dropped.

In the base revision two hold rules apply:

- while a demand fill is in flight, lookups to its set in that bank are held,
- while a launch preload fill is in flight, every lookup in that bank is held.

The per-bank comparator of a lookup's set against the fill register, used by
the first rule, and the flag that marks the fill as a preload are kept as
separate signals. Revision B rewires the second rule to use the comparator.

The owed retry is not a hold. Hits and zero-marked lookups continue, and only
the fill register's take waits. Without it, a set wanted by more lines than it
has ways can livelock: each fill write is followed by a take for another line
of the set, the launcher is then held by the new fill, and after four more
fills its own line is the victim again. The debt is kept per bank, so misses
to other sets of the bank also wait for the launcher's retry.

The partition registers ``hold`` on entry and raises ``hold_ack`` (a
register) when the registered ``hold`` is 1, every request queue and the
preload queue is empty, no fill is outstanding and the bank pipelines are
empty. It rises at the second edge after ``hold`` reaches the partition at
the earliest. Unlike a quadrant's, the central acknowledge can fall again
during a drain, when a request sent just before a quadrant's port closed
reaches its queue (finding F4).

The status register and the slot registers beside the table are read through
``reg_rd_*``. A ``reg_rd_valid`` sampled at edge X gives ``reg_rd_done`` and
``reg_rd_data`` after edge X+1. The address is decoded into a register at
edge X and the value is taken at edge X+1. An unbound slot's registers read 0.
Their contents are in *Pinfish-CCU interface*, section Registers.

The top level
=============

The configuration port registers the packet at the pins and the decoder sees
its opcode one cycle later. ``cfg_ready`` therefore falls after every accepted
packet, and the port takes at most one packet every two cycles. Decoding from
the pins would put logic between the port and its registers, and every packet
that does real work blocks the port for several cycles anyway. Opcodes other
than the four are accepted and ignored.

READ is answered on ``cfg_rsp_*`` and is served while a preload runs. The
request reaches the central partition in cycle 3 of the packet, and the answer
is on ``cfg_rsp_valid`` in cycle 7. A PRELOAD starts the sequencer, which
issues one preload lookup per cycle while it holds one of its 4 credits. The
first lookup reaches the central partition in cycle 4. A PRELOAD, BIND or
UNBIND that arrives while the sequencer is busy waits, with ``cfg_ready`` low,
until the sequencer is idle (all lines issued and all credits back). A
PRELOAD with count 0 waits in the same way. ``preload_active`` is 1 while the
sequencer is busy, and the central partition sees it one cycle later.

A BIND or UNBIND drains the CCU with a four-phase handshake:

#. accept the packet and drop ``cfg_ready``,
#. wait until the preload sequencer is idle,
#. raise ``hold`` to all five partitions,
#. wait until every ``hold_ack`` has been seen high,
#. write the table (one ``tbl_wr`` cycle) and send one ``rebind`` pulse to
   each quadrant,
#. wait until each quadrant's ``hold_ack`` has been seen low and then high
   again, which marks the end of its L0 walk,
#. drop ``hold``,
#. wait until every ``hold_ack`` has been seen low,
#. raise ``cfg_ready``.

The last wait keeps an acknowledge left from one drain from satisfying the
next. A quadrant raises ``hold_ack`` only when it has seen ``hold``, its ready
has been 0 for at least one full cycle, its pipeline, late queue and miss
table are empty, all 8 credits are back and it is not walking. For ``hold``
sampled at edge H, ``req_ready`` is 0 after H and ``hold_ack`` can be 1 after
H+1 at the earliest. For ``rebind`` sampled at edge R, ``hold_ack`` is 0 after
R, the walk writes at edges R+1 to R+32 and ``hold_ack`` is 1 again after
R+33. When ``hold`` falls, ``hold_ack`` falls at the next edge and the port
reopens.

``tbl_wr`` and the ``rebind`` pulses leave the top on the same edge through
equal link depths, so the central partition applies the table write no later
than any quadrant sees its rebind. The quadrants' 32-cycle walk outlasts the
``hold_ack`` link, so the top always sees the low phase. UNBIND writes a zero
base and size, and BIND passes its size field to the table unchanged.

For a BIND accepted at edge A with the sequencer idle, ``hold`` reaches the
partitions in cycle 3, every ``req_ready`` is 0 from cycle 4, and loads
accepted up to edge A+3 see the old binding. On a CCU with nothing in flight
``cfg_ready`` is 1 again in cycle 49, and 32 of those cycles are the walk.

The drain is correct only because of a timing fact (finding F4). A request
sent just before a quadrant's port closed can reach the central queue after
the central ``hold_ack`` has risen. It must pull that acknowledge low, and the
top must see the low, before the quadrant that sent it can finish and raise
its own ``hold_ack``. With one link flop each way the top sees the low two
cycles after the request enters the queue, and the quadrant's acknowledge can
follow only after the L1 response, the fill pass and the credit, about ten
cycles later. We therefore keep these rules:

- ``hold`` reaches all five partitions on the same edge, through equal link
  depths,
- the central ``hold_ack`` register and the top's flop that samples it stay
  one cycle each,
- the request and response paths between a quadrant and the central
  partition are never shorter than the ``hold_ack`` path.

Raising the central partition's ``hold`` only after every quadrant's
``hold_ack`` has been seen high needs no timing argument and passes in the
message model. It costs one flop and a few cycles per drain, and we keep it in
reserve for any change that breaks the rules above.

``hold``, ``rebind``, ``tbl_wr_*``, ``reg_rd_*``, ``pre_req_*`` and
``preload_active`` are top register outputs. Each crossing between the top's
logic and a partition, and each quadrant-central link in both directions, is
registered once in the top. These link flops are placed in the channels next
to the partition pins. Link flops that share an input (the reset copies and
the ``hold`` copies) carry a keep attribute, so that synthesis does not merge
them and every partition keeps a flop of its own.

The central partition's registered ``fill_req_*`` passes a link flop into a
4-entry FIFO beside the west pins, whose head drives ``fill_req_valid``,
``fill_req_id`` and ``fill_req_line`` from flops. Each bank has at most one
fill outstanding, so four entries never overflow and the central partition
needs no back-pressure. The FIFO's next state is formed for ``fill_req_ready``
low and for it high, and the pin selects between the two at the flops, so the
pin enters the next-state logic last: after synthesis its worst path into the
entries has 3 logic cells and 4 buffers, against 7 and 10 with the pop decoded
first (the placed top of run R17 against R14). A request leaving the central partition in cycle c is
at the pins in cycle c + 2 when the FIFO is empty. ``fill_rsp_ready`` is a top
register, 0 in reset and 1 otherwise. An accepted fill response is registered
at the pins and passes one link flop to the central partition, which it
reaches two cycles after the handshake. The configuration port registers
(``cfg_packet`` input register, ``cfg_ready``, ``cfg_rsp_valid`` and
``cfg_rsp_data``) sit within 20 µm of the west pins.

Scheduler and operand ports go straight to the quadrant ports, with the port
buffer that the flow adds at each top port. ``scan_in[8N+7:8N]`` and
``scan_out[8N+7:8N]`` belong to quadrant N, ``[39:32]`` to the central
partition, and ``scan_out[43:40]`` are the top's own chains.

Protocol models
===============

The ordering and replay rules of the late path, the miss table, the L1 and
the drain were model-checked in Murphi before their RTL was written. The two
models are in ``model/``. ``ccu_pipeline.m`` (846 lines) follows one
quadrant's pipeline and one L1 bank cycle by cycle. ``ccu_messages.m``
(811 lines) interleaves the messages between the top, the partitions and the
L2. ``make model`` runs both with rumur on 4 threads, together with a
throughput configuration and six variants that must fail, each showing that
one check can fail. The whole run takes about 9 minutes.

.. list-table::
   :header-rows: 1
   :widths: 24 34 12 8 22

   * - Run
     - Configuration
     - States
     - Time
     - Result
   * - ``pipeline``
     - 3 loads, 2 warps, 2 lanes
     - 698,591
     - 180 s
     - pass
   * - ``pipeline_stream``
     - 4 late entries, a uniform L0 hit offered in every cycle
     - 2,557
     - < 1 s
     - pass, ``req_ready`` never falls
   * - ``pipeline_literal_ready``
     - ready rule as the plan stated it
     - 51,330
     - 1 s
     - finds a late queue overflow
   * - ``pipeline_no_r8_rule``
     - neither the merge nor the retry rule
     - 212,426
     - 5 s
     - finds an L0 line in a second way
   * - ``pipeline_no_warp_order``
     - late passes without per-warp order
     - 11,359
     - < 1 s
     - finds a late pass that overtakes its warp's older late load
   * - ``messages``
     - 2 loads, 3 packets, 1 reset
     - 3,344,064
     - 179 s
     - pass
   * - ``messages_no_preload_guard``
     - neither preload guard
     - 25,868
     - < 1 s
     - finds a table write with traffic in flight
   * - ``messages_two_phase``
     - release without the wait for low acknowledges
     - 36,974
     - < 1 s
     - finds a table write without hold and acknowledge
   * - ``messages_slow_central_ack``
     - central acknowledge without the timing of F4
     - 68,921
     - 1 s
     - finds a table write without hold and acknowledge
   * - ``messages_central_hold_last``
     - central ``hold`` raised last, no timing assumption (not in the
       default run)
     - 3,384,466
     - 188 s
     - pass

State counts change by a few percent from run to run (3.34 to 3.42 million
for ``messages``), because rumur's symmetry reduction is heuristic across
threads. About 90% of each main run is rumur's liveness check, which is
single-threaded. Liveness here means that from every reachable state a
completed state stays reachable. That rules out deadlock and any loop that
cannot be left, but it does not prove completion under every unfair schedule.

Pipeline model
--------------

The pipeline model holds one quadrant (stages 1 to 6, a late queue of 2, a
miss table of 2 with its credits, an L0 of 2 sets of 2 ways with lines 0, 1
and 2 in set 0 and line 3 in set 1), the link flops and one L1 bank (a request
queue of 2, the pick, tag, compare, data and crossbar stages, one fill
register, 2 sets of 2 ways). The L2 answers 1 to 3 cycles after the fill
leaves. The model starts warm, with line 0 in the L0 and lines 0, 1 and 3 in
the L1.

It checks that no line is in two ways of an L0 or L1 set, that every lane is
delivered exactly once with its own line, that ``opnd_last`` marks exactly
the final pass, the per-warp order of late passes, that the late queue never
overflows, that a fill pass always keeps its second slot, that ``l1_rsp``
comes only for a requesting entry, that no credit or queue overflows, and that
every accepted load completes. No stage stalls, so the uniform-hit latency is
fixed by construction. What protects it is the slot rules (late work only in
slots after ``req_ready`` was 0, and the fill pass's second slot) together
with the ``pipeline_stream`` run.

It leaves out hold, rebind, the walk and reset, zero lines, preloads, more
than one quadrant (and so the crossbar arbitration), two or four banks, and
the top's fill FIFO and pin stages, which are folded into the 1 to 3 cycle
L2. It has 2 lanes, and leaves out loads with only lane 1 active or with both
lanes on one line, which behave as loads of lane 0 alone. It does not start
cold.

Message model
-------------

The message model holds two quadrants (load slots, miss table, credits and
L0 lines with data), the central partition (a request queue per quadrant
indexed by the miss tag, a preload queue with one credit, the binding of one
slot, two banks of one L1 way each, and their fill registers), the top
(decoder, four-phase drain and preload sequencer), an L2 that answers in any
order, and one reset at any time. Every link flop is a step of its own. A
level may change again only after the far side has seen it, so no edge is
lost. Data values name the binding (base) and the line.

It checks that every delivered line belongs to the binding in force when its
load was accepted, that no L1 line, and outside a rebind no L0 line, belongs
to another binding, that nothing is in flight anywhere at ``tbl_wr`` and the
central partition then sees ``hold`` with its own ``hold_ack`` high, that
``rebind`` comes only under ``hold`` and ``hold_ack``, that no fill response
comes without a fill, that no line is filled twice into an L0 or a bank, that
no queue or credit overflows, and that every load completes and every drain
and PRELOAD finishes. A message that a state does not expect is an error.

It leaves out L0 capacity and eviction, cycle timing inside a partition, slot
size (a line out of range behaves as an unbound one), READ and the status
register, more than one slot, revision B's set-only preload hold (each bank
has one set), more than one preload credit (the design has four) and more
than 2 loads per run (3 loads reach 23 million states). A BIND always moves
the slot to the other base, and a PRELOAD uses one of three first and count
pairs, which run to the end of the slot or cover two lines.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 50 45

   * - Case
     - Finding
     - Decision
   * - F1
     - The ready rule as the plan stated it misses one load. Five divergent
       loads accepted in cycles 0 to 4, each with lane 0 on a line in the L0
       and lane 1 on another line, all go late at stage 3 while
       ``req_ready`` falls only for cycle 5, and the fifth enters a full
       queue at the end of cycle 7.
     - The ready rule counts the load at stage 1, the load accepted now and
       the one the new ready may admit against the free entries (section
       Ready rule). Design fault M1.
   * - F2
     - A miss entry that still asks for a fill pass while its first fill
       pass is in stages 1 and 2 gets a second one, which reads a freed
       entry or writes the line into a second way.
     - An entry leaves the returned state when its fill pass is issued, and
       only returned entries ask for one. Design fault M2.
   * - F3
     - A load that misses a line whose fill pass is in stages 1 or 2 read
       the tag word before the fill's tag write. With neither the merge nor
       the retry rule it allocates a second miss entry, and the line lands
       in two ways of the set (review case R8).
     - Either rule alone is enough. The RTL keeps the merge: an entry stays
       matchable until the edge after its tag write.
   * - F4
     - The central ``hold_ack`` can rise, fall and rise again in one drain.
       Without the timing of the link flops, a stale high acknowledge lets
       a second BIND write the table while a preload fill is outstanding,
       and a line of the old binding enters the L1 after the valid clear.
     - The timing rules of section The top level, with the central
       ``hold`` raised last in reserve. Design fault M3.
   * - F5
     - A BIND after an unfinished PRELOAD is safe with either of the plan's
       two guards (the sequencer idle before ``hold``, and a central
       acknowledge that waits for an empty preload queue and every fill).
       With neither, the table is written with a preload fill outstanding.
     - Both guards stay (review case S2).
   * - F6
     - Without the wait for every acknowledge to be seen low, a second
       BIND's drain is satisfied by the first drain's acknowledges and the
       table is written before any partition has seen the new ``hold``.
     - The four-phase release stays (review case S3).

Two further runs found nothing within the model's bounds. With the fill
pass's own delivery removed, so that every waiter retries from the L0, no
livelock appeared. The liveness check shows only that completion stays
reachable, so it does not rule out an unfair loop. The models leave out the
owed retry of the L1 bank, and a set thrash in which later fills evict a
launcher's line before its retry is such a loop. The delivery stays as the guarantee of progress when a set
thrashes. With late passes ahead of fill passes in the free-slot priority no
livelock appeared either, and fill passes stay first because they free miss
entries.

Decisions and the RTL
---------------------

Where the plan was silent, the models' writer had to decide, and those
decisions are part of the design. They are described where they apply: the
late-queue bookkeeping, free-slot priority, fill-pass delivery, retirement and
full miss table in section The late path, the miss entry states in section
Miss table and L1 link, queue retirement and zero lookups in section Misses
and fills, and the shared edge of ``tbl_wr`` and ``rebind`` in section The
top level. The message model also fixed that the bound bits are control flops
reset to unbound, so every load returns zero lines after reset until a BIND.

The models check the protocol, not the RTL, and the RTL differs from them in
three places:

- The ready rule counts the load accepted in the cycle where the pipeline
  model counts the ready register (section Ready rule).
- The late queue keeps one pending leader per line where the pipeline model
  keeps a state per lane. The model picks a late pass's load at stage 1 and
  drops a pass that finds nothing pending at stage 2, while the RTL takes the
  leader when the pass is issued, so that case cannot arise.
- The RTL prevents a second copy of a line by the merge alone (F3).

The bench runs named in *Pinfish-CCU design review* carry the findings to the
RTL.

Floorplan
=========

Outlines
--------

The first outlines assume 0.14 µm² per synthesized cell and count the macros
inside the utilization, as the OpenROAD floorplan does. Each partition is a
2:1 rectangle. Macro areas come from the ASAP7 fakeram LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 28 30 30

   * - Item
     - ``ccu_quadrant``
     - ``ccu_central``
   * - Cell area
     - 23,000 x 0.14 = 3,220.0 µm²
     - 19,500 x 0.14 = 2,730.0 µm²
   * - Data macros
     - 2 x 33.25 x 46.8 = 3,112.2 µm²
     - 8 x 16.72 x 84.0 = 11,235.8 µm²
   * - Tag macros
     - 1 x 6.08 x 11.2 = 68.1 µm²
     - 4 x 14.63 x 6.0 = 351.1 µm²
   * - Total
     - 6,400.3 µm²
     - 14,317.0 µm²
   * - Utilization
     - 46%
     - 52%
   * - Outline area
     - 13,913.7 µm²
     - 27,532.6 µm²
   * - 2:1 outline (W = √(2A))
     - 166.8 x 83.4 µm
     - 234.7 x 117.3 µm

The floorplan script snaps these to the placement grid (0.054 µm sites,
0.27 µm rows). At 0.14 µm² per cell the quadrant's synthesized 29,688 cells
take 4,156.3 µm², so the first outline would hold the quadrant at
7,336.6 / 13,913.7 = 53% utilization instead of 46%.

Outlines at RTL freeze
----------------------

At RTL freeze the floorplan computes each outline from the synthesized
netlist itself. Every flop is counted at the size of the SDFH that replaces
it, the macros are added, and the sum is divided by the starting
utilization. The core is a 2:1 rectangle with a 1.08 µm margin to the die on
every side, rounded up to 0.432 µm in width and 0.54 µm in height.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``ccu_quadrant``
     - ``ccu_central``
   * - Standard cells with scan flops
     - 6,073.0 µm² (40,821 cells, 7,164 flops)
     - 4,144.3 µm² (30,321 cells, 5,695 flops)
   * - Macros
     - 3,180.3 µm²
     - 11,587.0 µm²
   * - Starting utilization
     - 46%
     - 52%
   * - Core area
     - 20,115.8 µm²
     - 30,252.4 µm²
   * - Die
     - 203.040 x 101.520 µm (20,612.6 µm²)
     - 248.400 x 124.200 µm (30,851.3 µm²)

The top's die follows from these with the 9.936 µm channel between the
quadrant columns, 5 µm port strips at the north and south edges, and the
height rounded up to the row pitch, which leaves 9.58 µm channels above and
below the central partition. The die is 416.016 x 356.400 µm
(148,268.1 µm²), and the side strips beside the central partition are
83.8 µm wide.

Die
---

The quadrants sit in two rows at the north and south edges, each facing its
scheduler. The central partition sits between the rows, centred under the gap
between the quadrants. Every top port needs a buffer of the top's own beside
its pin. A quadrant touching the die edge would leave the buffers of its 1,637
outer ports 83 µm from the nearest top row, so a port strip of 5 µm lies
between each quadrant row and its die edge.

- Width: 166.8 + 10 + 166.8 = 343.6 µm (two quadrants and a 10 µm channel).
- Height: 5 + 83.4 + 10 + 117.3 + 10 + 83.4 + 5 = 314.1 µm (two port strips,
  two quadrant rows, two 10 µm channels and the central partition).
- Side strips beside the central partition: (343.6 - 234.7) / 2 = 54.5 µm
  each.

The die is about 343.6 x 314.1 µm (107,925 µm²). All channels are 10 µm, the
limit of the requirements.

.. code-block:: text

        north edge: q0_*, q1_*, scan_in[15:0], scan_out[15:0]
    +--------------------------------------------------------------------+
    | port strip 5 um: port buffers                                      |
    +--------------------------------+----+------------------------------+
    | u_quadrant_0  R0  166.8 x 83.4 |    | u_quadrant_1  R0             |
    |                                | 10 |                              |
    |  [data MY] [tag]  [data R0]    |    |  [data MY] [tag]  [data R0]  |
    +-----------[window]-------------+----+-----------[window]-----------+
    | channel 10 um: Q0 and Q1 link flops                                |
    +---------+-[window]------------------------------[window]+----------+
    | west    | u_central  R0  234.7 x 117.3                  | east     |
    | 54.5 um |                                               | 54.5 um  |
    | decoder | [d MY][t][d R0] [d MY][t][d R0] [..] [..]     | clock,   |
    | fill    |  bank 0          bank 1          2    3       | reset,   |
    | config  |                                               | decap    |
    +---------+-[window]------------------------------[window]+----------+
    | channel 10 um: Q2 and Q3 link flops                                |
    +-----------[window]-------------+----+-----------[window]-----------+
    |  [data MY] [tag]  [data R0]    |    |  [data MY] [tag]  [data R0]  |
    |                                | 10 |                              |
    | u_quadrant_2  MX               |    | u_quadrant_3  MX             |
    +--------------------------------+----+------------------------------+
    | port strip 5 um                                                    |
    +--------------------------------------------------------------------+
        south edge: q2_*, q3_*, scan_in[31:16], scan_out[31:16]
        west edge, middle band: cfg_*, fill_*, clk, rst_n, scan_enable,
        scan_in[43:32], scan_out[43:32]

Q2 and Q3 are mirrored about the x axis (MX), so all four copies have their
link window at the middle of the inner edge. Q0's window centre lies at
x = 83.4 µm and the central partition spans x = 54.5 to 289.1 µm, so each
window faces the central partition straight across its channel, 29 µm from
the central partition's west or east end. The crossbar's four outputs
therefore leave the central partition near its four corners.

Quadrant
--------

The scheduler, operand and scan pins line the outer long edge, lane-major, so
each lane's 16 offset bits, 32 operand bits and two mask bits share about
5 µm of edge (50 pins at 0.096 µm). Lane slices (input registers, word select, operand register) run along
that edge. The 256-bit line register sits at the centre, and its bus runs east
and west through the lane slices.

The two data macros stand on the inner edge either side of the centre, the
left one MY and the right one R0, so their pins (on the west side of an R0
fakeram) face the centre. They are 44 µm apart, which holds the tag macro with
its 2 µm halo and at least 14 µm of rows on each side of it. Between them sit
the tag macro, the miss table, the L1 link registers and the link window. The
rows left beside the macros are (166.8 - 2 x 33.25 - 44) / 2 = 28.2 µm wide,
and the outer band above the macros is about 35 µm deep.

Central partition
-----------------

The eight data macros form one row across the middle, each bank a facing pair
(MY then R0) with its tag macro and bank logic between the pins. Neighbouring
banks meet back to back. With a 20 µm gap inside each pair and 4 µm between
banks the row is 4 x (2 x 16.72 + 20) + 3 x 4 = 225.8 µm long, which leaves
8.9 µm of the 234.7 µm outline, most of it at the west end. The strips above
and below the 84 µm row are (117.3 - 84.0) / 2 = 16.7 µm deep and hold the
request queues, the crossbar and its output registers. Crossbar wires use M5
and M6 over the macros. The fill data, binding table and register path enter
from the west edge. With two banks each bank takes two neighbouring pairs and
the row is unchanged.

Top
---

The port strips hold the port buffers of the scheduler, operand and scan
ports. At 0.27 µm per BUFx2_ASAP7_75t_L, one row of a quadrant's strip holds
617 buffers, so the 1,637 buffers of a quadrant fill 3 of the strip's 18 rows.
The west strip holds the fill and configuration pipeline, the decoder and the
sequencer. The east strip takes clock and reset distribution and decap. The
link flops sit in the horizontal channels next to each window. The vertical
channels between quadrants are blocked for placement, because their 10 µm
row segments would need taps of their own and nothing needs to sit there.

Pins and pitch
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 14 40

   * - Edge
     - Pins
     - Length used
     - Pitch
   * - Top north
     - 3,274
     - 2 x 166.8 µm
     - 1,637 per quadrant need 0.102 µm. Every second M5 track (0.096 µm)
       takes 157.2 µm of the quadrant's 166.8 µm.
   * - Top south
     - 3,274
     - 2 x 166.8 µm
     - as north
   * - Top west
     - 425
     - 137.3 µm (middle band)
     - 0.323 µm needed. Every sixth M4 track (0.288 µm) takes 122.4 µm.
   * - Top east
     - 0
     -
     -
   * - Quadrant outer
     - 1,637
     - 166.8 µm
     - every second M5 track, 157.2 µm, aligned with the die pins
   * - Quadrant inner
     - 286
     - window
     - every second M5 track, 27.5 µm
   * - Central north, south
     - 2 x 280 each
     - two windows
     - every second M5 track, 26.9 µm per window
   * - Central west
     - 431
     - 117.3 µm
     - 0.272 µm needed. Every fifth M4 track (0.240 µm) takes 103.4 µm.

A quadrant's outer edge carries 1,621 scheduler and operand pins and its 16
scan pins. Its inner edge carries the 280 link pins, ``hold``, ``rebind``,
``hold_ack``, ``clk``, ``rst_n`` and ``scan_enable``. The west edge of the die
carries 99 configuration pins, 299 fill pins, ``clk``, ``rst_n``,
``scan_enable`` and the 24 scan pins of chains 32 to 43. Pins on the north and
south edges are on M5 and pins on the west edge on M4 (track pitch 0.048 µm
on both).

Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 22 36 36

   * - Level
     - Signal layers
     - Supply
   * - ``ccu_quadrant``, ``ccu_central``
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps, supply pins on M6
   * - ``ccu_top``
     - M2 to M7, every third M7 track blocked
     - M8 and M9 mesh, stacked vias through M7 to the partitions' M6

The M7 reservation keeps every third M7 track free for the SM dispatch buses
that pass over the CCU. It is a routing obstruction on every third M7 track
over the whole die, made by a script from the track grid. At the 0.064 µm M7
pitch this leaves about 1,740 of the 2,606 M7 tracks over one quadrant. The
power grid's stacked vias also stay off the reserved tracks.

Power grid and drop
===================

The requirements allow a static drop of 2.5% on each rail, and the drops of
the two levels add. We split it as follows, at the TT corner (0.70 V).

.. list-table::
   :header-rows: 1
   :widths: 30 14 14

   * - Level
     - Share
     - Drop per rail
   * - ``ccu_quadrant``, ``ccu_central``
     - 1.5%
     - 10.5 mV
   * - ``ccu_top``
     - 1.0%
     - 7.0 mV
   * - Sum along any path
     - 2.5%
     - 17.5 mV

Drop is judged with 3 mW added to each data macro and 1 mW to each tag macro.
A quadrant's macros add 2 x 3 + 1 = 7 mW (10 mA at 0.70 V) and the central
partition's 8 x 3 + 4 x 1 = 28 mW (40 mA). The fakeram supply pins are M4 bars
across each macro, so the partition grid adds denser M5 straps over the
macros. At the top, each partition is loaded with the power of its own
sign-off run, macro allowance included. That default is confirmed at the first
top-level sign-off run. Strap widths and pitches are set in the grid scripts
and held to these budgets by the drop check.

The top's mesh is fed from the chip's bump array above the CCU. We assume
12 um pads on the M9 straps in rows 56 um apart, one bump over each strap
pair in a row, VDD and VSS in a checkerboard (67 VDD and 66 VSS bumps over
the die, the first and last rows over the port strips). The chip team must
provide at least that density. Sign-off takes these bumps as its feed
points.

The top's grid has M5 and M6 straps over its own rows, M8 straps in two
sets placed in the gaps between the M6 strap pairs (one set also runs along
each port strip) and M9 straps 3.2 um wide over the whole die. The M7
reservation limits every supply stack through M7 to cuts on free tracks: a
stack from M5 to M8 is a single column of six cuts, and a stack from a
partition's M6 pin has a column of four V6 and four V7 cuts on every third
track.

Sign-off feeds each partition's current into the middle of each of its M6
supply pins, and an M6 pin is 1.3 ohm per um, so the drop at the top is set
by the path from that point to the mesh. With stacks only under the M9
strap beside each middle, the current ran along the pin to one side, and
the top's drop was 2.2% (run R09). Over each partition pin the top now lays
an M8 bar of the layer's maximum width (2.0 um), widened away from the other
net's pin and joined to every M9 strap of its net, and puts stacks to the
bar on the free tracks within 2 um of the middle, on both sides of it. The
V7 cuts of each column continue along its track over the bar. Only one free
M7 track per partition is taken beyond those that the M9 stacks already
held. Our own estimate of this grid (OpenROAD's grid analysis with sign-off's
layer resistances, the partitions' powers and the bump array) reads 0.94% on
VDD and 0.78% on VSS, against 2.27% and 2.10% for the grid of R09, and
sign-off reads 0.90% and 0.78% on the routed top of run R11. Core M5 and M6
straps that pdngen would run over the central partition, whose LEF leaves
those layers partly free, are cut at its edges with their stacks, so that
no top supply shape lies over a partition except on its own pins.

Timing plan
===========

Stage budgets
-------------

Every boundary is registered next to its pin, so the critical paths are the
stages inside the partitions. At SS we count an SDFHx1 flop as 80 ps clock to
output and 30 ps setup (Liberty at a 20 ps slew and 3 fF, with the 5% derate).
The fakeram clock-to-output is 218 ps in its typical view, 240 ps with the 10%
derate, and its input setup is 50 ps, 55 ps with the derate. Setup
uncertainty is 30 ps. Clock skew between launch and capture comes out of the
figures below.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 16

   * - Stage
     - Path
     - Fixed part (ps)
     - Left for logic and wire (ps)
   * - Quadrant group
     - input registers to matrix
     - 30 + 80 + 30
     - 860
   * - Quadrant replay
     - pending mask loop, set index to tag macro
     - 30 + 80 + 30, 30 + 80 + 55
     - 860, 835
   * - Quadrant tag
     - tag macro to data macro address
     - 30 + 240 + 55
     - 675
   * - Quadrant data
     - data macro to line register
     - 30 + 240 + 30
     - 700
   * - Quadrant select
     - line register to operand register
     - 30 + 80 + 30
     - 860
   * - Central compare
     - tag macro to data macro address and hit
     - 30 + 240 + 55
     - 675
   * - Central data out
     - data macro to bank output register
     - 30 + 240 + 30
     - 700
   * - Central crossbar
     - bank register to crossbar register, up to about 220 µm
     - 30 + 80 + 30
     - 860

The quadrant's late path adds two paths that the table does not list. Before
placement its longest path is 758 ps, from the late queue's pending masks
through the late-pass choice to the leader line at stage 1. The ready flop
takes ``req_valid`` and the stage-3 hit through the room compare (section
Ready rule). The ``req_valid`` part must fit in the 490 ps that the port
budget leaves inside the quadrant (section Port budgets).

The tag stages hold no more than the compare, the way select and the address
route. The central compare stage also carries the hold terms, which
revision B's change 1 extends by one gate. We close that path in the base with
at least 50 ps of setup slack so that the change fits with a spare gate and
its metal-only wires. The take also waits on a registered flag while a retry
is owed, which adds one input to the take and none to the hold, the hit or the
data enable. The flow holds every path from an L1 tag macro to this margin,
and ``scripts/run_compare_margin.sh`` measures it on the signed-off layout.

Port budgets
------------

Budgets are external delays counted from the mean clock arrival at the port
registers. Every minimum delay is 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 14

   * - Level
     - Ports
     - Input (ps)
     - Output (ps)
   * - ``ccu_top``
     - ``q*_req_*`` (``q*_req_ready`` out)
     - 400
     - 450
   * - ``ccu_top``
     - ``q*_opnd_*``
     -
     - 450
   * - ``ccu_top``
     - ``cfg_*``, ``rst_n``
     - 500
     - 550
   * - ``ccu_top``
     - ``fill_*``
     - 550
     - 550
   * - ``ccu_top``
     - ``scan_in``, ``scan_out`` in ``func``
     - 400
     - 450
   * - ``ccu_quadrant``
     - ``req_*`` (``req_ready`` out), ``opnd_*``
     - 450
     - 500
   * - ``ccu_quadrant``
     - ``l1_*``, ``hold``, ``rebind``, ``hold_ack``, ``rst_n``
     - 250
     - 250
   * - ``ccu_quadrant``
     - ``scan_in``, ``scan_out`` in ``func``
     - 450
     - 500
   * - ``ccu_central``
     - ``link*``, ``pre_*``, ``tbl_*``, ``reg_*``, ``preload_active``,
       ``hold``, ``hold_ack``, ``fill_*``, ``rst_n``
     - 250
     - 250
   * - ``ccu_central``
     - ``scan_in``, ``scan_out`` in ``func``
     - 450
     - 500
   * - every level, ``shift``
     - ``scan_in``, ``scan_enable``, ``scan_out``
     - 2,000
     - 2,000

In ``shift`` the other ports keep their ``func`` budgets in picoseconds. The
top's inputs are driven by BUFx2_ASAP7_75t_L and its outputs carry 4 fF. The
partition constraints use the same driving cell and 2 fF.

The quadrant's scheduler and operand budgets are the top's plus 50 ps, which
pays for the top's port buffer and its 5 µm strip wire. A BUFx2_ASAP7_75t_L at
SS driving 4 fF takes about 32 ps. Inside the quadrant this leaves
1,000 - 450 - 30 - 30 = 490 ps from a request pin to its input register, and
1,000 - 500 - 30 = 470 ps from the clock to an operand pin. Both registers sit
within 20 µm of their pins. The 250 ps link budgets cover a link flop and
about 10 µm of channel wire on each side.

Clock tree
----------

Each partition builds its own tree, with the SRAM clock pins on the register
tree. A quadrant's clock pin is at the centre of its link window, and the
central partition's is on its west edge. The top's tree runs from the west
pin to its own flops and to the five partition clock pins, balanced with the
partitions' insertion delays. Each partition clock pin, and each group of
top flops that lies more than 40 µm from the tree (the port-strip kits and
the east side), is fed over a buffered path of its own from the clock pin
along the channels, with delay buffers at the pin that match its arrival to
the top's flops at SS. Flat timing across the hierarchy is checked by
a script of our own, because the hierarchical sign-off times the top with the
partitions' Liberty views and leaves their inner paths out.

Sign-off holds every register on a port path within 50 ps of the mean
arrival over all registers of its level. Once the tree is built, each level
moves a port register more than 30 ps off that mean (on the placement
estimate) to a leaf of its own tree, within 25 um (up to 60 um for a late one),
whose registers are clocked nearer the mean. Early port registers with no
such leaf share a delay buffer ahead of their clock pins, and a late gated
tree with none takes its gate's clock one level up. In the central partition
late registers are moved from 15 ps, since there the routed mean came out
about 30 ps before the estimate's while the latest registers kept their
arrival. After routing, the ECO measures the same registers on the extracted
layout at SS and at FF, and one more than 40 ps after the mean at either
corner gets the buffers of its clock path swapped to their SLVT twins from
the leaf up. Both corners are needed because a clock path with a long wire
keeps its wire delay at FF while the cell-bound paths that set the mean get
faster, so such a register can pass at SS and miss at FF. A late port
register more than 15 µm from its leaf buffer moves instead to a sibling leaf
within 15 µm whose registers arrive earlier. A whole reroute moves clock
wires too, so the closing stage measures the routed port registers again,
as the port budgets do, and gives the nearest LVT buffer on the clock path
of one more than 48 ps late its SLVT twin, where setup and hold allow. On
the top, a partition
or far group that comes out later than its registers by more than half a
delay stage loses delay buffers from its own chain.

A partition's timing view gives its hold checks without the 5% derate on its
own tree, which flat timing applies, so the top repairs hold with 20 ps more
uncertainty at the partitions' clock pins.

Hold is repaired and judged on the functional constraints with
``scan_enable`` free, so the shift paths into the SI pins are timed in every
stage. Those constraints give ``scan_enable`` no input delay, so its own
paths to the SE pins and the clock-gate test pins are timed only from the
closing stage on, which gives the port shift mode's minimum delay (zero at
the register nearest the mean arrival). The spare flops sit late on their
clock leaves, so their SE pins are the usual candidates for repair there.

The closing stage is the last stage that changes a level's routing, so it
judges after each of its reroutes every item that a new wire can move:
setup at SS, hold at SS, TT and FF with ``scan_enable`` free, data slew and
capacitance, the registers' clock-pin slew at TT and the port registers'
offsets from the mean. It works in rounds. A round first makes the swaps
that keep every wire (SLVT twins on data paths under 2 ps of setup, on the
drivers of nets over the slew limit, on the leaf buffer of a slow clock pin
and on the clock path of a late port register), each kept only where setup
and hold stay met. It then puts in cells for what is left:

- an HB delay cell in front of each register or clock-gate input under 4 ps
  of hold at any corner with at least 100 ps of setup slack,
- a BUFx8 that takes the sinks of a leaf with a register clock pin over
  58 ps at TT (2 ps under the limit) that lie more than 15 µm from the leaf
  buffer, fed from the leaf buffer's own input so that the sinks keep their
  number of stages,
- a BUFx12f in front of the loads of a net still over the data slew limit
  that are over 80% of it.

Each new cell goes into the run of fill nearest to its loads. The cells of a
round are routed together (the whole level on its guides in the central
partition, as its routed ECO does; only the changed nets elsewhere), and the
next round judges a new extraction. After three routed rounds the stage
stops with what its last judgement reads.

Flat timing measures the top's input budgets from the register nearest the
mean over every register, the partitions' included, and that register is
clocked about 33 ps after the top's own reference at SS. The top's routed
ECO therefore holds paths from input ports to 40 ps of setup slack at SS. It
takes the hold buffers off such paths, and the hold repair that follows puts
back only the delay that hold needs.

Vt plan
=======

LVT is the default at every level. SLVT is allowed only where timing repair
needs it, on the critical stages above, and is held to at most 35% of the
cells of each level by a script of our own on the placed and routed database.

Scan and clock gating
=====================

Full scan uses SDFH flops (QN only, so chains invert), swapped in by our own
script and stitched by location. Each partition has 8 chains and the top 4,
which gives ``scan_in[43:0]`` and ``scan_out[43:0]`` at the top. The RTL has
the scan ports but no scan logic: ``scan_out`` is tied to zero and
``scan_enable`` drives nothing until the flow connects it to the scan flops
and the clock-gate test pins. After a shift the CCU must be reset before
functional use.

Clock gates are inserted by synthesis (Yosys ``clockgate`` with ICGx1). The
RTL only writes enables on wide registers (operand register, line register,
miss buffers, late queue, crossbar registers), and contains no clock gate.

Spare cells and revision B
==========================

Spare kits
----------

A spare kit is one spare scan flop on a clock leaf and a scan chain, plus
NAND2, NOR2, INV, AOI22, OAI22, XOR2 and AO22 with their inputs tied low
through a TIELO cell of the kit. ASAP7 has no MUX2, so AO22 stands in for it.
Every level must have a kit within 20 µm of every cell, measured straight
between cell centres to every cell of the kit, at no more than 4% of the
level's cell area.

Every level uses the same kit, each function in its smallest cell, to keep
the top's kits under 4% of its cell area: SDFHx1, NAND2xp5, NOR2xp33, INVx1,
AOI22xp5, OAI22xp5, XOR2xp5, AO22x1 and TIELOx1, 1.006 µm² in all.

- Kits stand on points of a 5.5 µm grid, and a point that falls on a macro
  moves just outside its nearest edge. After placement and repair, the cells
  are counted in 2 µm squares, and kit points are chosen until every
  occupied square has one within the level's reach: 17 µm in the partitions
  and 16 µm at the top. The rest of the 20 µm limit covers the kit's own
  span and legalization.
- A kit's flop goes into the chain behind the nearest chained flop. At the
  top the port strips hold no chained flop, so a strip's kits chain behind
  one another.
- Kit cells are fixed once legalized. Left movable, later legalizations
  spread a top kit's members over 18 µm (run R09).
- The top runs the kit step again after its clock tree, whose buffers stand
  along channel stretches that held no cell at placement. The new kits'
  flops clock from the nearest ungated leaf.
- Repair at global routing can still put a buffer or delay cell beyond a
  kit's reach, for example on a scan hop between two channel kits. The
  routed ECO moves such a cell along the line to the nearest kit until it is
  within 18 µm of every member, and reroutes its nets.

Because ASAP7 cell pins are on M1 and
revision B may not touch any layer below M2, every spare pin is brought up
through V1 to M2 in the base. The inputs get their cuts from the routing of
their tie net, which runs through M2 so that it can be cut there. Before
global routing, each gate's output is joined to one tied input of the next
member of its kit, in the order NAND2, NOR2, INV, AOI22, OAI22, XOR2, AO22,
and the AO22 drives the kit flop's D. These are ordinary routed nets, so
the router brings both ends up through V1 to M2 under the same rules as any
other net. Every value on them is a constant, since the NAND2's inputs are
tied low, so the kit stays inert; a revision B change cuts the chain's M2
wherever it takes a gate. The scan flop's D, SI and SE reach M2 within the
cell. A script of our own measures distance and area on every level's
placed and final databases, and on a routed database it fails any kit pin
without a V1 cut on its own M1 shape.

Revision B
----------

Both changes are in the central partition and belong to the B stepping. Each
uses at most 30 gates from the spares placed in the base, and any new flop is
a spare scan flop already on a clock leaf and a chain. No cell is added, moved
or resized, and every layer below M2 stays as in the base.

#. A launch preload fill holds only lookups to the set being filled, like a
   demand fill. The per-bank set comparator against the fill register already
   exists, so the change rewires the hold term of each bank with a few gates.
   This awaits the driver team's approval to overlap preload with the first
   warps.
#. A sticky bit, status bit 8, is set when an L1 lookup names an unbound slot.
   The unbound flags are made at the request queue inputs and the status
   register's decode and read path exist in the base, so the change takes one
   spare flop and a few gates. This awaits approval of the register map.

Revision B is not built yet. The plan is that the frozen base keeps its RTL
and scripts, so ``make`` rebuilds the base database, and each change is an ECO
script on that database, with its RTL change as a patch in ``eco/`` that
``make`` applies to a copy. Revision B is to have its own sign-off
configuration with the same limits and a ``[frozen]`` table. The hand-over is
to hold the base database, the ECO scripts, the B database, the spare-cell map
and a base-layer comparison that shows no difference.

Verification
============

The specification and a SystemVerilog reference model (``tb/ccu_ref_model.sv``)
come before the RTL. The self-checking testbench ``ccu_top_tb`` is written
from this specification and *Pinfish-CCU interface* by someone other than the
RTL's author. It runs all four quadrants at once against an L2 crossbar model
(``tb/ccu_l2_model.sv``) that answers fills in any order and is reset by the
same ``rst_n``. The macro models are in ``tb/models``.

The bench takes the run name as ``+test=NAME``. Every run checks each
delivered lane, the cycle-6 rule and the per-warp order of late passes against
the reference model.

.. list-table::
   :header-rows: 1
   :widths: 18 62

   * - Run
     - Traffic and checks
   * - ``workload``
     - uniform L0 hits in every quadrant and cycle for 2,000 cycles. It fails
       on any quadrant-cycle without an accepted load and prints
       ``FIGURE operand_bytes_per_cycle`` (at least 512),
       ``FIGURE uniform_hit_latency_cycles`` (the largest seen, at most 6)
       and the window used for power.
   * - ``late_order``
     - 8,000 cycles of uniform hits mixed with divergent loads of 2 and 32
       lines, misses, a miss followed by a hit of the same warp, and
       empty-mask loads. Every uniform hit is asserted at 6 cycles.
   * - ``fill_stress``
     - L1 misses under fill back-pressure (``fill_req_ready`` low for up to
       40 cycles), responses out of order, back-to-back loads to one missing
       line and two lines of one L0 set in one load.
   * - ``preload``
     - a PRELOAD overlapping demand misses with STATUS reads, a BIND while a
       64-line PRELOAD runs, preloads past the size, past index 2047, of an
       unbound slot and of count 0, register reads and ignored opcodes.
   * - ``rebind``
     - BIND, UNBIND and back-to-back BINDs in traffic, with slot register
       reads. Each load must see the binding on its side of the drain, and
       ``req_ready`` must be low for at least 32 cycles in each drain.
   * - ``reset``
     - four resets in traffic, 8 to 20 cycles long, with fills outstanding,
       inside a rebind and during a preload, stray fill responses after
       reset, and a load and a packet waiting in the first ready cycle.
   * - ``refill``
     - a sweep of preloaded lines with every lane on its own line, so every
       line misses the L0 and hits the L1. It prints
       ``FIGURE refill_lines_per_cycle``.
   * - ``random``
     - 15,000 cycles of random loads and packets with one reset, run with
       seeds 1 and 2.
   * - ``directed``
     - the case files listed in ``tests/cases/directed.list``, below.
   * - ``contended_set``
     - after BINDs of slots 0 and 1, two 32-lane loads in every quadrant
       over ten lines that share one L1 set of bank 0, with the L2 answering
       1 or 5 cycles after it accepts each request. Every load must finish
       within 8,000 cycles, and four rounds are run. It then streams misses
       to bank 0 from three quadrants while the fourth sends loads of eight
       missing lines, each of which must finish before the stream has made
       200 more fill requests.

.. list-table::
   :header-rows: 1
   :widths: 28 52

   * - Case file
     - Content
   * - ``r8_same_line.case``
     - back-to-back loads to one missing line, then hits on every line of
       the set, which a second copy of the line would have evicted
   * - ``r8_same_set.case``
     - missing lines of one L0 set in one load, and a load of 32 lines of
       one set, so the set thrashes
   * - ``late_hit.case``
     - hits of a warp while its miss waits in the late queue, and uniform
       hits in every cycle behind a 32-line load that misses
   * - ``empty_mask.case``
     - empty-mask loads alone and between late loads of the same warp
   * - ``unbound.case``
     - an unbound slot, the last line inside a size and lines beyond it,
       their zero lines hitting in the L0, then the same loads after a BIND
   * - ``bind_during_preload.case``
     - a BIND while a 64-line PRELOAD runs, with the preloaded lines
       fetched under the old base
   * - ``back_to_back_binds.case``
     - five BIND and UNBIND packets with no gap, loads before, between and
       after
   * - ``registers.case``
     - STATUS, slot and unmapped registers, and a base that wraps at the top
       of the line space
   * - ``l1_replace.case``
     - six rounds of lines into four L1 sets of both banks, read back by
       other quadrants, with the L2 fetch count of every line checked
       against the replacement rule
   * - ``stray_response.case``
     - fill responses whose id has no request outstanding, with nothing in
       flight and while a bank waits for its fill; they must be dropped
   * - ``miss_table_full.case``
     - 96 missing lines in one quadrant with a slow L2, so that its miss
       table and all eight credits are in use

The bench sees only the ports. The internal checks proposed with the model
findings (at most one L0 way hit, one tag write per returned line, nothing in
flight at a table write) are not in it, and the counterexamples of F1, F3 (at
each offset around the fill) and F4 are not yet directed cases. The random
and stress runs cover those situations without aiming at them.

The protocol models are described in section Protocol models.

Sign-off is the ``signoff`` command, configured in ``signoff/`` for each
partition and for the top. Scripts of our own cover what it does not measure:

- a scan shift simulation through every chain,
- a short four-state simulation (Icarus) in which no control output is
  unknown after reset,
- flat timing across the hierarchy,
- the SLVT share, the spare-kit distance and area, the outlines, keep-outs,
  pin sides, macro orientation, chains and routing layers of each placed
  level.

CI runs ``signoff run --only lock,design,bench``, ``signoff run --early`` on
every level, and the flow through global placement. ``make signoff`` rebuilds
the three levels of the base (revision A) from a clean checkout to GDS, with
the partitions' LEF and Liberty views, runs the ``signoff`` command at each
level and these scripts, and prints one summary. Revision B is not built
yet. Figures that rest on the typical-only fakeram views
are estimates.
