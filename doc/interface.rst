=====================
Pinfish-CCU interface
=====================

Pinfish-CCU has four scheduler ports (one per quadrant), a configuration port,
a fill port to the L2 crossbar, one clock, one reset and the scan ports. Every
port is synchronous to the rising edge of ``clk``. A transfer on a
valid/ready pair takes place at a rising edge where both are 1, and every
ready and valid output comes from a register that does not look at the
opposite valid in the same cycle.

We number edges as integers. A load "accepted at edge A" had ``req_valid``
and ``req_ready`` both 1 when edge A sampled them. The cycle ending at edge A
is cycle 0 of that load, and cycle k ends at edge A+k. An output "in cycle k"
is driven after edge A+k-1 and sampled by the receiver at edge A+k.

Ports
=====

``N`` is 0 to 3. Quadrants 0 and 1 face the north edge and 2 and 3 the south
edge. Input budgets are the external delay already spent when a signal
reaches its pin, and output budgets the external delay that must remain after
it, both in picoseconds from the mean clock arrival at the port registers.
Every minimum delay is 0 ps. The scheduler, operand, configuration and fill
budgets are the locked limits of the top level. ``rst_n`` takes the
configuration budget.

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 10 12 47

   * - Port
     - Width
     - Dir
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - W
     - clock
     - 1.0 GHz in function, 100 MHz in scan shift
   * - ``rst_n``
     - 1
     - in
     - W
     - 500
     - synchronous reset, active low
   * - ``qN_req_valid``
     - 1
     - in
     - N, S
     - 400
     - a load is offered
   * - ``qN_req_warp``
     - 6
     - in
     - N, S
     - 400
     - warp of the load
   * - ``qN_req_slot``
     - 4
     - in
     - N, S
     - 400
     - constant bank slot
   * - ``qN_req_offset``
     - 512
     - in
     - N, S
     - 400
     - lane i's byte offset into the slot in ``[16i+15:16i]``, bits 1:0
       ignored
   * - ``qN_req_mask``
     - 32
     - in
     - N, S
     - 400
     - bit i set when lane i is active
   * - ``qN_req_ready``
     - 1
     - out
     - N, S
     - 450
     - the quadrant takes a load at this edge if one is offered
   * - ``qN_opnd_valid``
     - 1
     - out
     - N, S
     - 450
     - a pass is driven in this cycle
   * - ``qN_opnd_last``
     - 1
     - out
     - N, S
     - 450
     - final pass of its load
   * - ``qN_opnd_late``
     - 1
     - out
     - N, S
     - 450
     - late pass (0 for the fixed pass in cycle 6)
   * - ``qN_opnd_warp``
     - 6
     - out
     - N, S
     - 450
     - warp of the pass's load
   * - ``qN_opnd_mask``
     - 32
     - out
     - N, S
     - 450
     - lanes delivered by this pass
   * - ``qN_opnd_data``
     - 1,024
     - out
     - N, S
     - 450
     - lane i's word in ``[32i+31:32i]``, zero for lanes not in the mask
   * - ``cfg_valid``
     - 1
     - in
     - W
     - 500
     - a packet is offered
   * - ``cfg_packet``
     - 64
     - in
     - W
     - 500
     - configuration packet
   * - ``cfg_ready``
     - 1
     - out
     - W
     - 550
     - the decoder takes a packet at this edge if one is offered
   * - ``cfg_rsp_valid``
     - 1
     - out
     - W
     - 550
     - one-cycle answer to a READ
   * - ``cfg_rsp_data``
     - 32
     - out
     - W
     - 550
     - register value of the latest answer
   * - ``fill_req_valid``
     - 1
     - out
     - W
     - 550
     - a fill request is offered
   * - ``fill_req_ready``
     - 1
     - in
     - W
     - 550
     - the L2 channel takes the request at this edge
   * - ``fill_req_id``
     - 2
     - out
     - W
     - 550
     - L1 bank that asks, valid with ``fill_req_valid``
   * - ``fill_req_line``
     - 35
     - out
     - W
     - 550
     - global line address (byte address bits 39:5), valid with
       ``fill_req_valid``
   * - ``fill_rsp_valid``
     - 1
     - in
     - W
     - 550
     - a fill response is offered
   * - ``fill_rsp_ready``
     - 1
     - out
     - W
     - 550
     - 0 in reset, 1 otherwise
   * - ``fill_rsp_id``
     - 2
     - in
     - W
     - 550
     - bank the line is for
   * - ``fill_rsp_data``
     - 256
     - in
     - W
     - 550
     - the line, byte b in ``[8b+7:8b]``
   * - ``scan_enable``
     - 1
     - in
     - W
     - 2,000 (shift)
     - scan shift, held 0 in function
   * - ``scan_in``
     - 44
     - in
     - see below
     - 400, 2,000 (shift)
     - chain inputs
   * - ``scan_out``
     - 44
     - out
     - see below
     - 450, 2,000 (shift)
     - chain outputs, 0 in RTL

The top has 6,973 signal pins. Scan chains ``[8N+7:8N]`` belong to quadrant N and have their pins on that
quadrant's edge. Chains ``[39:32]`` (central partition) and ``[43:40]`` (top)
have their pins on the west edge.

Every input is assumed to be driven by a BUFx2_ASAP7_75t_L, and every output
to carry 4 fF. Each top port has a buffer of the CCU's own beside its pin.

Loads
=====

A scheduler offers a load with ``req_valid`` and its fields. The load is
accepted at an edge where ``req_valid`` and ``req_ready`` are both 1, and the
fields are sampled at that edge only. ``req_ready`` comes from a register, so
the scheduler may raise, drop or change an offer in any cycle without
affecting the CCU. There is no requirement to hold an offer until it is
accepted.

Lane i's line is ``{slot, offset_i[15:5]}`` and its word within the line is
``offset_i[4:2]``. Offsets of lanes not in ``req_mask`` are ignored.

``req_ready`` is 0 only for these reasons:

- the quadrant is in reset, or walking its L0 after reset or a rebind,
- a BIND or UNBIND is draining the CCU,
- late work or an L0 fill needs the next pipeline slot,
- the late queue could not take every load in flight if the next one went late.

A stream of loads that are uniform hits sends no work late, so ``req_ready``
stays 1 and one load is accepted in every cycle.

Operands
========

The operand port has no ready. Every pass is driven for exactly one cycle and
the scheduler must take it. A pass delivers all the active lanes of one line
of one load. ``opnd_mask`` names those lanes, ``opnd_warp`` is the load's warp,
and ``opnd_data`` carries each named lane's word with zero in the other lanes.

The other operand outputs are loaded only with a pass, so while ``opnd_valid``
is 0 they hold the values of the last pass. There is one exception. A pass
that is one cycle from the port at the edge where the quadrant enters reset
(edge E+3, section Reset) is loaded into them but never shown with
``opnd_valid`` 1, and they then hold that pass. ``opnd_last`` and
``opnd_late`` are reset to 0 instead. Before the first pass after power-up
``opnd_warp``, ``opnd_mask`` and ``opnd_data`` are unknown. In every case
``opnd_data`` is zero in the lanes that ``opnd_mask`` does not name.

The first line of a load is the line of its lowest-numbered active lane. A
load whose active lanes touch k distinct lines is answered by exactly k
passes, and an empty-mask load by one.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Load accepted at edge A
     - Cycle 6 (sampled at edge A+6)
     - Late passes
   * - ``req_mask`` zero
     - one pass, ``opnd_mask`` 0, data 0, ``opnd_last`` 1, ``opnd_late`` 0
     - none
   * - one line, L0 hit (uniform hit)
     - one pass, ``opnd_last`` 1, ``opnd_late`` 0
     - none
   * - k > 1 lines, first line hits the L0
     - first line's pass, ``opnd_last`` 0, ``opnd_late`` 0
     - k - 1 passes, the final one with ``opnd_last`` 1
   * - first line misses the L0
     - nothing for this load
     - k passes, the final one with ``opnd_last`` 1

Late-return contract
--------------------

- A first line that hits the L0 is delivered in cycle 6, whatever other loads
  of the same warp or of other warps are pending. A uniform hit always
  returns in exactly 6 cycles.
- Every late pass carries ``opnd_late`` 1. Late passes appear only in cycles
  that hold no cycle-6 pass.
- A load that shows nothing in cycle 6, or a cycle-6 pass with ``opnd_last``
  0, finishes by late passes.
- Every late pass of an older load of warp W comes before any late pass of a
  younger load of W. A late pass of W therefore belongs to the oldest load of
  W that still waits for late passes.
- The order between warps, and among the lines of one load, is free.
- Every late pass of a load comes after its cycle 6, and it can come any
  number of cycles after acceptance. There is no upper bound at the port,
  because it depends on L1 misses and the L2. Every load finishes as long as
  the L2 answers every fill request.

Late timing
-----------

The scheduler must not depend on the following figures, which give the RTL's
timing on a quadrant that has nothing else to do. Cycles are counted from the
load's acceptance at edge A.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Event
     - Cycle
   * - Load leaves the fixed pipeline (first line misses, or lanes on more
       than one line)
     - end of cycle 3
   * - Load with further lines to look up
     - ``req_ready`` 0 from cycle 5 while its late passes are issued
   * - First late pass of a load whose lines are all in the L0
     - cycle 11, and each further line one cycle later
   * - L1 request of a first line that misses the L0
     - leaves the quadrant in cycle 5 if a credit is free
   * - Line back from the L1 at the quadrant in cycle r
     - ``req_ready`` 0 from cycle r + 2, L0 written at the end of cycle
       r + 5, the oldest waiting load's late pass in cycle r + 8
   * - L1 round trip, quadrant request to quadrant response
     - 9 cycles for a line that the L1 holds, so the request in cycle 5
       brings the line back in cycle 14 and the late pass in cycle 22

Each L0 fill takes two pipeline slots in which no load is accepted. Other
loads that waited on the same line retry from the L0 after the fill.

Data
----

Lane i's word is word ``offset_i[4:2]`` of global line
``base + offset_i[15:5]`` (modulo 2\ :sup:`35`) of the slot as it was bound when
the load was accepted. Word w of a line is bits ``[32w+31:32w]`` of the line
as the L2 returns it. A lane gets zero when its slot is unbound or
``offset_i[15:5]`` is at or beyond the slot's size.

The CCU never reads a line again while it holds it. Memory under a bound
slot must not change until the BIND or UNBIND that ends the binding has
finished, with ``cfg_ready`` 1 again, because loads accepted before the ports
close still read it with the old binding.

Configuration port
==================

A packet is accepted at an edge where ``cfg_valid`` and ``cfg_ready`` are both
1, and an offer may change or be withdrawn before that. ``cfg_ready`` is 0 in
the cycle after every accepted packet, because the opcode is decoded one cycle
after acceptance. The port therefore takes at most one packet every two
cycles. Packets take effect in acceptance order, except that a READ accepted
while a preload runs is answered before the preload ends.

In the figures below a packet is accepted at edge A.

Packets
-------

.. list-table::
   :header-rows: 1
   :widths: 12 10 60

   * - Packet
     - ``[63:60]``
     - Fields
   * - BIND
     - 0x1
     - slot ``[59:56]``, size in lines ``[55:44]``, base line ``[34:0]``
   * - UNBIND
     - 0x2
     - slot ``[59:56]``
   * - PRELOAD
     - 0x3
     - slot ``[59:56]``, count ``[55:44]`` (0 = none), first line index
       ``[42:32]``
   * - READ
     - 0x4
     - register address ``[7:0]``
   * - other
     - 0x0, 0x5 to 0xF
     - accepted and ignored, with ``cfg_ready`` 0 in the decode cycle
       (cycle 1) only and 1 again from cycle 2

Bits not named are ignored and should be driven 0.

Behaviour
---------

READ
   ``cfg_ready`` is 0 from the edge after acceptance. One ``cfg_rsp_valid``
   pulse carries the value in cycle 7 (sampled at edge A+7), and
   ``cfg_ready`` is 1 again from cycle 8, so answers come in packet order.
   ``cfg_rsp_data`` is loaded only with an answer and holds it while
   ``cfg_rsp_valid`` is 0. The exception is an answer that reaches the port
   register at the edge where the top enters reset (edge E+3, section
   Reset). It is loaded without a pulse and then held. Before the first
   answer after power-up the value is unknown.

PRELOAD
   The sequencer issues preload lookups of line indices first, first+1, ...,
   first+count-1 in the slot, stopping after index 2047, one per cycle while
   it holds one of its 4 credits. A lookup of a line that misses the L1
   allocates it through a fill, a hit does nothing, and a lookup of an
   unbound slot or of an index at or beyond the size is dropped. No line is
   sent to a quadrant. If the sequencer is busy when a PRELOAD is accepted,
   ``cfg_ready`` stays 0 until the sequencer is idle (all lines issued and all
   credits back) and the new PRELOAD then starts. A PRELOAD that finds the
   sequencer idle starts at once and ``cfg_ready`` is 1 again from cycle 2,
   so READs and ignored packets are accepted while it runs. The first lookup
   reaches the central partition in cycle 4. A PRELOAD with count 0 issues
   nothing and does not make STATUS bit 0 read 1, though it still waits for
   the sequencer to be idle.

BIND and UNBIND
   BIND binds the slot to ``size`` lines from ``base``, replacing any earlier
   binding. UNBIND marks the slot unbound. The size field is compared as a
   12-bit number with the line index, so size 0 leaves every line out of
   range and a size above 2,048 acts as 2,048. Both packets drain the CCU:

   #. ``cfg_ready`` is 0 from the edge after acceptance.
   #. The CCU waits until the preload sequencer is idle. Loads are still
      accepted meanwhile.
   #. Every quadrant's ``req_ready`` falls. Loads already accepted finish
      with the old binding, including their misses and fills.
   #. When every partition is empty and no fill is outstanding, the table is
      written, all L1 lines are invalidated and every quadrant walks its L0
      (32 cycles).
   #. Every ``req_ready`` returns to 1, and then ``cfg_ready`` does.

   Loads accepted before a quadrant's ``req_ready`` fell see the old binding
   and loads accepted after it rose see the new one. No load is accepted in
   between. The drain drops everything cached, for every slot.

   When the sequencer is idle at acceptance, ``req_ready`` is 0 in every
   quadrant from cycle 4, so the last load with the old binding is accepted
   at edge A+3 at the latest. On a CCU with nothing in flight, ``cfg_ready``
   is 1 again in cycle 49, and 32 of those cycles are the L0 walk. A busy
   sequencer, loads in flight and outstanding fills make the drain longer.

Registers
=========

READ addresses are 8 bits. Registers read as below, and every other address
reads 0. All registers read 0 after reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Address
     - Name
     - Bits
     - Meaning
   * - 0x00
     - STATUS
     - 0
     - preload running (sequencer busy)
   * -
     -
     - 6:4
     - number of banks whose fill register is busy, from the miss that takes
       it until the returned line is written into the bank (0 to
       ``L1_BANKS``)
   * -
     -
     - 8
     - reserved, reads 0 (revision B: unbound slot seen)
   * -
     -
     - others
     - 0
   * - 0x10 + slot
     - SLOT_BASE
     - 31:0
     - base line bits 31:0, or 0 if the slot is unbound
   * - 0x20 + slot
     - SLOT_CTRL
     - 31
     - bound
   * -
     -
     - 27:16
     - size as written by the BIND, or 0 if unbound
   * -
     -
     - 2:0
     - base line bits 34:32, or 0 if unbound
   * -
     -
     - others
     - 0

For a READ accepted at edge A, STATUS is sampled in the central partition at
edge A+4. Bit 0 then shows the sequencer as it stood after edge A+1, because
the sequencer's busy flag passes a link flop and an input register of the
central partition. Bits 6:4 count the fill registers busy at edge A+4, which
can include a fill whose request has not yet left the central partition. No
READ can be accepted during a drain, so none can see a table write half done.

Fill port
=========

The CCU sends a fill request for each L1 miss, demand or preload, of a line
within a bound slot's size. The top has two L1 banks (``L1_BANKS`` = 2). The
bank of a line, and so the ``fill_req_id`` of its request, is bit 0 of its
line index, and bit 1 of the id is always 0. Each L1 bank has at most one fill
outstanding, so at most ``L1_BANKS`` requests are outstanding and every id in
flight is unique. ``fill_req_valid``, ``fill_req_id`` and ``fill_req_line``
come from registers and hold until the request is accepted at an edge where
``fill_req_valid`` and ``fill_req_ready`` are both 1. ``fill_req_ready`` may
be 0 for any time. The order of requests between banks is free. A miss that
leaves the central partition in cycle c reaches the pins in cycle c + 2 when
no other request waits.

The three request outputs are the head of a 4-entry FIFO whose entries move
toward the head as requests leave. While ``fill_req_valid`` is 0,
``fill_req_id`` and ``fill_req_line`` show what the head last took, which is
never a request. After the last request has left, this is the old contents of
the second entry, which is an earlier request or a value left from power-up.
After reset it can also be a request that reset dropped.

The L2 channel returns exactly one response for each accepted request, with
the request's id and the 32 bytes of its line, any number of cycles later
(at least one). Responses for different ids may come in any order.
``fill_rsp_ready`` is 1 outside reset, so a response is taken at the first
edge where ``fill_rsp_valid`` is 1. A response taken at edge r reaches the
central partition in cycle r + 2. A response whose id has no request
outstanding is a protocol error, and the CCU drops it.

Reset
=====

The CCU has one clock domain and one reset, ``rst_n``, which is active low and
synchronous.

- If ``rst_n`` is first sampled low at edge E, the whole CCU is in reset after
  edge E+3. Control flops take their reset values at edges E+3, E+4 and on.
- ``rst_n`` must stay low for at least 8 cycles (8 consecutive edges sample
  it low). This covers the reset pipeline and the fill request path, so no
  fill request issued before the CCU entered reset can be accepted by the L2
  channel after that channel's own reset. The CCU does not detect a shorter
  pulse.
- The L2 crossbar's channel to this CCU must be reset by the same ``rst_n``.
- If ``rst_n`` is first sampled high again at edge F, edge F+3 is the first at
  which control flops make a normal update.

Every ready output (``req_ready``, ``cfg_ready`` and ``fill_rsp_ready``) is 0
after edge E+2, one edge ahead of the other control flops. The last transfer
that any port can take is at edge E+2, and none is taken while the logic
behind it is in reset. After edge E+3, ``opnd_valid``, ``cfg_rsp_valid`` and
``fill_req_valid`` are 0 as well. Data flops are not reset, so the other
outputs may be unknown in simulation until their first transfer.

Reset drops all work in flight:

- every load not finished by a pass sampled at or before edge E+3 returns
  nothing more, including loads accepted at edges E to E+2,
- the late queues, miss tables, L1 request queues and outstanding fills,
  including responses accepted at edges E to E+2,
- the fill request FIFO and the preload sequencer. A request can still leave
  at edges up to E+3, and the L2 channel's own reset must drop it,
- a packet in progress or accepted at edges E to E+2. A READ gets no answer
  and a BIND or UNBIND may or may not have written the table, which does not
  matter because reset unbinds every slot.

After reset every slot is unbound, the L1 is empty and every L0 is empty once
its walk has finished. The STATUS register reads 0.

After edge F+3, ``cfg_ready`` and ``fill_rsp_ready`` are 1, so the first
packet can be accepted at edge F+4. Each quadrant first walks its 32 L0 sets
at edges F+3 to F+34. ``req_ready`` is 1 after edge F+35, so the first load
can be accepted at edge F+36.

An access in the first cycle after reset ends behaves as in any later cycle:

- A scheduler that holds ``req_valid`` high from edge F on has its load
  accepted once, at the first edge where ``req_ready`` is 1. With no BIND yet
  it returns zeros by late passes.
- A packet offered from edge F on is accepted at edge F+4. A READ returns 0
  for every register. A BIND waits for the quadrants' walks to finish and then
  drains as usual, including a second walk.
- A fill response before any request is a protocol error and is dropped.

The scheduler must treat every load without a final pass at edge E+3 as lost.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Two lanes of one load on one line
     - One pass carries both.
   * - Two loads of one warp, the older goes late
     - The younger's first line is looked up at stage 3. If it hits, it is
       delivered in its cycle 6, which may come before the older's late
       passes. Any late pass of the younger comes after every late pass of
       the older.
   * - Late passes of different warps, or lines of one load
     - Order free.
   * - Empty-mask load
     - One pass in cycle 6 with ``opnd_mask`` 0, zero data, ``opnd_last`` 1
       and ``opnd_late`` 0. It makes no L0 lookup and needs no binding.
   * - Two loads of one quadrant missing the same L0 line
     - A miss on a line that already has a miss table entry attaches to it,
       so one L1 request is made. Both loads are delivered, and the line
       takes one L0 way.
   * - A pass whose set is written by an L0 fill after its tag read
     - If its line then misses, it retries. A line never takes two ways of a
       set.
   * - L0 fill and a load in one quadrant cycle
     - Fills use only slots where ``req_ready`` was 0, so accepted loads keep
       their slots and their cycle-6 delivery.
   * - Two quadrants missing the same L1 line
     - The bank serves the two lookups in either order. The first misses and
       sends one fill request. The second waits while that fill is in flight
       (same set) or while the fill register is busy, then hits. Each quadrant
       gets the line once. The line takes one L1 way.
   * - L1 fill write and a lookup in one bank cycle
     - The fill write takes the bank, and the lookup is picked in a later
       cycle and sees the new line.
   * - Preload and demand miss to one line
     - In either order one fill is sent. The lookup that comes second waits
       and then hits. The preload returns nothing to a quadrant.
   * - Preload and demand miss to one set, different lines
     - A demand fill holds lookups to its set in that bank, and a preload fill
       holds every lookup in that bank. Both lines are filled, one after the
       other.
   * - Two banks returning lines to one quadrant in one cycle
     - One waits a cycle. A quadrant receives at most one line per cycle.
   * - BIND with loads, misses, fills and a preload in flight
     - The preload finishes first, with the old binding. Loads accepted before
       ``req_ready`` fell finish with the old binding, and their misses and
       fills complete. Then the table is written, the L1 and L0s are emptied
       and the ports reopen with the new binding.
   * - Two BIND or UNBIND packets back to back
     - The second is accepted only after the first has finished, and drains
       again.
   * - PRELOAD, BIND or UNBIND while the sequencer is busy
     - It waits with ``cfg_ready`` 0 until the sequencer is idle.
   * - READ while a preload runs
     - Answered without waiting for the preload to end.
   * - READ of STATUS in the cycle a lookup would set bit 8
     - In the base, bit 8 reads 0. For revision B see section Revision B.
   * - Reset in mid-traffic, and an access in the first cycle after reset ends
     - See section Reset.
   * - Fill response with an id that has no request outstanding
     - Dropped.

Partition ports
===============

The partitions rely on two rules that the top and the central partition keep
by construction and that no partition checks. A testbench that drives a
hardened partition directly must keep them too.

- A quadrant never receives more ``l1_credit`` pulses than it has requests
  outstanding, so it never holds more than 8 credits. An extra pulse would
  let it send a ninth request into an 8-entry queue.
- ``rebind`` is pulsed only while the quadrant's ``hold`` is 1 and its
  ``hold_ack`` is 1. A pulse at any other time starts an L0 walk under
  traffic.

Revision B
==========

Revision B is a metal-only stepping with two changes, both in the central
partition. Everything not named here is as in the base.

Change 1
   In the base, a launch preload fill holds every lookup in the L1 bank it
   writes. In revision B it holds only lookups to the set being filled, as a
   demand fill does. Results at the ports are unchanged. Lookups to other sets
   of that bank proceed during the fill, so late passes can come earlier. This
   change awaits the driver team's approval to overlap preload with the first
   warps.

Change 2
   STATUS bit 8 becomes a sticky bit, set when an L1 lookup names an unbound
   slot. It awaits approval of the register map.

   - Any lookup that arrives at an L1 queue input (from a quadrant or from
     the preload sequencer) with an unbound slot sets the bit. A lookup of a bound slot
     beyond its size does not.
   - Only reset clears the bit. BIND, UNBIND and READ leave it as it is.
   - A quadrant load reaches the L1 only on an L0 miss, so the first load
     since reset with active lanes in an unbound slot sets the bit. A READ accepted after that
     load's final pass reads 1.
   - A READ whose STATUS sample is taken at the same edge as the lookup sets
     the bit, or earlier, reads 0 in bit 8. A READ sampled at a later edge
     reads 1.
