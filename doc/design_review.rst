=========================
Pinfish-CCU design review
=========================

Before any design work the plan was reviewed by reviewers who had no part in
it and had only the requirements and the plan. They worked concrete cases
through it and reported only the faults that they could show with a failing
case. Their findings are R1 to R10. The plan was then fixed, and nothing in
the requirements was eased. The reviewers also recomputed the outlines, die
size, macro fit, edge pin counts, stage timing at SS and the drop split, and
found them consistent with the plan.

A second review of the plan as fixed found S1 to S6, which were decided as
below.

The protocol models of the plan as fixed then found six cases, F1 to F6 in
the specification's section Protocol models. Three of them were faults in the
design and are listed below as M1 to M3. The other three confirmed rules that
the reviews had already put in (R8, S2 and S3). The specification and the
interface describe the design after the reviews and the models.

Bench runs are named as the testbench's ``+test`` names in the
specification's section Verification, and ``directed`` with the case files in
``tests/cases/`` that it runs. Every run checks each delivered lane against
the reference model. Model runs are the ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 32 22

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Load A needs two lines or misses the L0 and is accepted in cycle 0.
       Uniform hit B is accepted in cycle 1, because the registered ready
       cannot fall in time. B waits behind A's replay or L1 round trip and
       returns after 7 to 37 cycles, when the scheduler has already issued
       its dependents at 6.
     - high
     - Accepted loads never wait. A divergent or missing load leaves the fixed
       pipeline for a 4-entry late queue and finishes in slots freed by
       dropping ready, one line per pass, named by ``opnd_mask`` and ended by
       ``opnd_last``. The order of late passes was changed by S1.
     - ``late_order`` (uniform hits asserted at 6 cycles behind divergent
       loads, misses and fills), ``workload`` (no cycle without an
       accepted load), ``directed`` with ``late_hit.case``. Model runs
       ``pipeline`` and ``pipeline_stream``.
   * - R2
     - The decoder raises hold in cycle 0 but a quadrant's ready falls only in
       cycle 3, and its idle flag is a cycle old. A load accepted after the
       L0 walk has started reads the single-port tag macro while the walk
       writes it, and a line of the old binding stays valid. At reset
       release, a ready gated in the top that differs from the quadrant's own
       accepts one load twice.
     - high
     - Each ready is one register in its partition that also decides
       acceptance, with no top logic on it. The drain uses hold and an
       acknowledge raised only when the port has been closed for a full
       cycle and every queue is empty. The end of the walk is reported the
       same way.
     - ``rebind`` (each load checked against the binding on its side of the
       drain, ``req_ready`` low for the whole walk), ``reset`` (a load
       waiting in the first ready cycle is accepted once), ``directed``
       with ``back_to_back_binds.case``. Model run ``messages``.
   * - R3
     - A load to an unbound slot misses and gets an all-zero line that is not
       allocated. It misses again and never finishes, so the next BIND waits
       forever for its drain.
     - high
     - The zero line is written into the L0 like any other line, and the L1
       still allocates nothing. Every rebind walks the L0, so the line cannot
       outlive the binding.
     - ``directed`` with ``unbound.case`` (zero lines that then hit in the
       L0, and the same loads after a BIND), ``rebind`` and ``random``
       (slots beyond their size, size 0 and sizes above 2,048).
   * - R4
     - Bank 2 requests line X with id 2 and the CCU is reset. After reset bank
       2 requests Y with id 2, and the late response for X is written as Y. A
       response arriving during reset is taken by a port whose logic is in
       reset.
     - high
     - ``fill_rsp_ready`` was added and is 0 in reset. The L2 crossbar's
       channel to the CCU must be reset by the same ``rst_n``. S5 adds the
       minimum low time.
     - ``reset`` (resets with fills outstanding, the L2 model reset with
       the CCU, stray responses after reset, then misses to the same
       banks). Model run ``messages`` (one reset at any point).
   * - R5
     - Revision B's gates would need new V1 cuts on spare outputs, because
       ASAP7 cell pins are on M1 and V1 lies below M2. The spare kit also
       named a MUX2, which ASAP7 lacks.
     - high
     - Every spare pin is brought up through V1 to M2 in the base: input
       ties run through M2, and each gate output is routed to an input of
       the next kit member. AO22 replaces MUX2.
     - Base-layer comparison of the revision B database against the base
       (the sign-off frozen check on base layers and placement).
   * - R6
     - Sign-off needs a top buffer at each of the 6,400 scheduler and operand
       ports. Quadrants touching the die edge leave the nearest top rows
       83 µm away, and the detour needs 3,206 M7 wires over a quadrant where
       1,739 tracks are free.
     - high
     - A top port strip of about 5 µm between each quadrant row and its die
       edge holds the port buffers. The die grows to about 314 µm.
     - Sign-off electrical and routing checks at ``ccu_top``.
   * - R7
     - The status register read constant zero in the base, so synthesis
       removes its decode and read path. Change 2 then grows to about 16
       gates with a 190 µm path from bank 3.
     - medium
     - The status register holds live base state (preload running, fills
       outstanding) with bit 8 reserved. The unbound flags are made beside
       the binding table, at the request queue inputs.
     - Gate count of the change 2 ECO script and its equivalence proof
       against the revision B RTL. ``preload`` and ``directed`` with
       ``registers.case`` read the live status bits.
   * - R8
     - Loads A and B go back to back to missing line X. B reads the tag word
       before X's fill is written, misses and fills X again into a second
       way, so a later lookup matches two ways.
     - medium
     - The miss table merges loads on one line, and a pass whose tag read
       came before a fill write to its set retries instead of allocating.
     - ``directed`` with ``r8_same_line.case`` and ``r8_same_set.case``,
       ``fill_stress`` (back-to-back loads to one missing line, two lines
       of one set). Model runs ``pipeline`` and ``pipeline_no_r8_rule``
       (finding F3).
   * - R9
     - With one L1 request outstanding per quadrant and a round trip of about
       10 cycles, refills reach about 0.44 lines per cycle in total, so the
       bank count would not change performance.
     - medium
     - Up to 8 L1 requests per quadrant against credits, an 8-entry request
       queue per quadrant in the central partition, and one returned line
       per quadrant per cycle.
     - ``refill`` (``FIGURE refill_lines_per_cycle``). The runs so far give
       0.72 to 0.73 lines per cycle for the whole CCU. That is above the
       0.44 of the failing case but below one line per cycle, so the bank
       count does not show in it yet. The cause is open.
   * - R10
     - The top's spare kits were all in the east strip, 200 to 235 µm from
       the decoder and from the Q0 and Q2 link flops, against a 20 µm limit.
     - medium
     - Kits on every top area (port strips, side strips, channels), with the
       distance measured straight between cell centres.
     - The spare-cell script on every level's placed database.
   * - S1
     - Under the fix for R1, a warp with a load in the late queue sent its
       next loads late too. Warp W issues divergent load A and then uniform
       hit B. B goes late behind A and returns after cycle 6 although it
       hits.
     - high
     - The first line of every load is looked up at stage 3, and a hit is
       delivered in cycle 6 with ``opnd_late`` 0 whatever is pending. Only
       late passes keep per-warp order. The output ``opnd_late`` was added so
       that the scheduler can tell the two kinds apart.
     - ``late_order`` (a miss followed by a hit of the same warp, late
       passes checked in per-warp order), ``directed`` with
       ``late_hit.case``. Model runs ``pipeline`` and
       ``pipeline_no_warp_order``.
   * - S2
     - A PRELOAD is still issuing lines when a BIND arrives. The central
       acknowledge can be high between two preload lookups, so the table is
       written while a preload lookup or its fill is on its way, and a line
       of the old binding is allocated after the L1 was cleared.
     - high
     - The BIND waits until the preload sequencer is idle (all lines issued,
       all credits back) before it raises hold.
     - ``preload`` (a BIND while a 64-line PRELOAD runs, the lines fetched
       under the old base), ``directed`` with
       ``bind_during_preload.case``. Model runs ``messages`` and
       ``messages_no_preload_guard`` (finding F5).
   * - S3
     - Two BINDs back to back. Acknowledges left high from the first drain
       are still seen through the link flops when the second raises hold, so
       the second table write is made without a drain.
     - high
     - Four-phase handshake. After dropping hold the top waits until every
       acknowledge has been seen low before it raises ``cfg_ready``, and the
       end of each walk is seen as a fall and a rise of ``hold_ack``.
     - ``directed`` with ``back_to_back_binds.case``, ``rebind`` (three
       BINDs back to back in traffic). Model runs ``messages`` and
       ``messages_two_phase`` (finding F6).
   * - S4
     - The top's IR drop, if judged with the top's own cells only, would
       leave out the partitions' current, which flows through the top's M8
       and M9 mesh.
     - medium
     - None in the design, because the sign-off command loads each hardened
       block with the power of its own run by default, macro allowance
       included. This is to be confirmed at the first top-level sign-off run.
     - Sign-off IR check at ``ccu_top``, whose report shows each
       partition's power.
   * - S5
     - A reset pulse of one or two cycles. A fill request leaves just before
       the CCU's reset acts and is taken by the L2 channel after the
       channel's own reset. Its response comes after reset and is written as
       the answer to a new request of the same bank, as in R4.
     - medium
     - Interface rule: ``rst_n`` stays low for at least 8 cycles, which
       covers the reset pipeline and the fill request path.
     - ``reset`` with fills outstanding at each reset. Its resets last 8
       (the minimum), 9, 13 and 20 cycles, and ``random`` resets for 8 to
       16. No run applies a shorter pulse, which the rule forbids, and the
       CCU does not detect one.
   * - S6
     - A load with an empty mask has no lowest pending lane, so no pass is
       made and the scheduler waits forever for ``opnd_last``.
     - high
     - Exactly one empty pass in cycle 6 (``opnd_mask`` 0, zero data,
       ``opnd_last`` 1, ``opnd_late`` 0), with no L0 lookup.
     - ``directed`` with ``empty_mask.case``, ``late_order`` (empty-mask
       loads mixed into the traffic).
   * - M1
     - Five divergent loads of a warp are accepted in cycles 0 to 4 on an
       idle quadrant, each with lane 0 on a line in the L0 and lane 1 on
       another line. Each goes late at stage 3, but the ready rule as first
       stated, counting the queue's occupancy against the loads in stages
       1 to 3 plus one, lets ``req_ready`` fall only for cycle 5. The
       fifth load enters a full 4-entry late queue at the end of cycle 7,
       and its lanes are lost.
     - high
     - Every load with active lanes reserves an entry at stage 1. The ready
       register counts the free entries, plus the one released at this
       edge, against the load at stage 1, the load accepted now and the
       one the new ready may admit. Uniform hits still go one per cycle.
     - Model runs ``pipeline``, ``pipeline_literal_ready`` (finds the
       overflow with the first rule) and ``pipeline_stream``.
       ``late_order`` and ``workload``. The five-load sequence is not yet a
       directed case.
   * - M2
     - A load misses line X and the line returns. Its miss entry keeps
       asking for a fill pass while the first fill pass is in stages 1 and
       2, and ``req_ready`` is still low, so a second fill pass for the same
       entry takes the next free slot pair. It reads a freed entry or
       writes X into a second way.
     - high
     - The entry moves from returned to filling in the cycle its fill pass
       is issued, and only returned entries ask for a fill pass.
     - Model run ``pipeline`` (no line in two ways, the fill pass keeps its
       second slot). ``directed`` with ``r8_same_line.case`` and
       ``r8_same_set.case``, and ``fill_stress``, through the data and the
       residency of the other lines. The bench has no check of one tag
       write per returned line.
   * - M3
     - The central ``hold_ack`` can fall again during a drain, when an L1
       request sent just before a quadrant's port closed reaches its queue.
       If the top still saw the old high value, a trace of BIND, PRELOAD of
       a line that misses the L1, and a second BIND writes the table while
       the preload's fill is outstanding, and a line of the old binding
       enters the L1 after the valid clear.
     - high
     - Specification rules: ``hold`` reaches all five partitions on the
       same edge, the central ``hold_ack`` register and the top's sampling
       flop stay one cycle each, and the quadrant-central request and
       response paths are never shorter than the ``hold_ack`` path. Raising
       the central ``hold`` last needs no timing and is kept in reserve.
     - Model runs ``messages``, ``messages_slow_central_ack`` (finds the
       fault without the timing) and ``messages_central_hold_last``.
       ``rebind``, ``reset`` and ``random`` (BINDs with misses in flight).
       The sweep of a missing load against the BIND is not yet a directed
       case.
