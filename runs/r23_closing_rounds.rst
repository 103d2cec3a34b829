=================================================================
R23: the closing stage in rounds, and the top on the new partitions
=================================================================

R22's central partition failed sign-off's clock slew limit on one pin::

   fail slew/func/TT: 62.937 ps (at most 60), u_fill_request.fill_req_valid$_SDFF_PN0_/CLK; 1 of 5759 pins over

This run lays out 3593a1c on the R22 databases. The closing stage of both
partitions ran again from their routed ECO databases with ``make
gds-LEVEL abstract-LEVEL`` (``FLOW_THREADS=4``, ``ROUTE_THREADS=8``) in the
main checkout at 3593a1c. Then ``make signoff SIGNOFF_RECORD=1``
(``THREADS=4``) ran from a clean clone of bbc04a5 on the same build folder:
it found both partitions built, ran their whole sign-off, built the top
from its floorplan on the new views, ran the top's whole sign-off and our
own checks. bbc04a5 differs from 3593a1c only in ``signoff/pending``.

Cause
=====

The clock slews of the central partition's register clock pins were read
again with OpenSTA on R22's databases, one corner loaded at a time, each
with the SPEF of its own stage::

   routed ECO database:    u_fill_request.fill_req_valid$_SDFF_PN0_/CLK 72.55 ps at SS, 64.08 ps at TT
   closing stage database: u_fill_request.fill_req_valid$_SDFF_PN0_/CLK 71.34 ps at SS, 62.94 ps at TT

The long wire to that register was already there after the routed ECO's
whole reroute, not made by the closing stage's, as R22's record had it.
The ECO judges clock slew at SS against 70 ps before its reroute and splits
far sinks off a slow leaf, and counts the slow leaves again afterwards,
but does nothing more::

   CLOCK ccu_central eco after: 2 leaf nets with a sink slew over 70.0 ps at the slow corner

The closing stage, the last stage that changes the routing, did not judge
clock slew at all. The reading at TT on the closing database equals
sign-off's figure to the last digit, so the flow's extraction can judge
this item directly. The 70 ps at SS is a loose stand-in for the limit: the
ratio of SS to TT slew was 1.13 on this pin.

Fix
===

3593a1c: the closing stage loads TT as well as SS and FF and works in up
to three routed rounds. A round makes the swaps that keep every wire
(setup, slew drivers, leaf buffers of slow clock pins, late port
registers), judges setup at SS, hold at every corner with ``scan_enable``
free, data slew and capacitance, register clock-pin slew at TT against
58 ps and the port registers' offsets, and puts in cells for what is left:
HB delay cells for hold, a BUFx8 fed from the leaf buffer's own input for a
slow leaf's sinks more than 15 um from its buffer, a BUFx12f for data slew.
The next round judges a new extraction. The split was tried before the run
on R22's closing database in a throwaway copy of the stage that stopped
before routing; it picked the same leaf and the one far sink.

Central partition
=================

The closing stage's log::

   CLOSE ccu_central round_0: 2 slew misses, 1 drivers to SLVT, 0 left, setup WNS 19.1 ps, hold WNS -19.6 ps
   JUDGE ccu_central close round_0: setup WNS 19.1 ps at SS, hold WNS -19.6 ps, 0 slew and 0 capacitance misses, 1 register clock pins over 58 ps at TT, 0 port registers more than 48 ps from the mean (worst -46.4 ps)
   CLOSE ccu_central round_0: hold at spare_7_flop/SE -19.6 ps, close_hold_114848 (HB3xp67_ASAP7_75t_L) put in front of it at (21.708, 43.740), 10.9 ps before routing
   ... nine more delay cells, as in R22
   CLOSE ccu_central round_0: close_clkbuf_1 (BUFx8_ASAP7_75t_SL) at (9.234, 69.660) takes 1 sinks of clknet_leaf_18_clk_regs from clkbuf_leaf_18_clk_regs
   CLOSE ccu_central: every wire taken out, 39407 nets routed again on their guides
   ROUTE ccu_central: 0 router violations after the round 0
   JUDGE ccu_central close round_1: setup WNS 18.8 ps at SS, hold WNS 6.4 ps, 0 slew and 0 capacitance misses, 0 register clock pins over 58 ps at TT, 0 port registers more than 48 ps from the mean (worst -45.5 ps)
   STAGE ccu_central close 3762.0 s

One routed round was enough. The setup figure in the stage includes the
50 ps held on the L1 compare path. The whole sign-off run passes::

   pass slew/func/TT : 49.57 ps (at most 60), g_bank[1].u_bank.way_valid[22][0]$_DFF_P_/CLK; 0 of 5759 pins over
   pass hold/shift/FF : 0.008439 ns (at least 0), scan_enable to g_queue[2].u_queue.entry_ready[6]$_SDFF_PN0_/SE
   SIGNOFF PASS ccu_central: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A first ``make signoff`` from a clean clone of 3593a1c ended the central
partition's run with ``fail pending/slew/*: nothing fails under the
pending row ccu_central:clocks:slew/*: remove the row``. It was stopped
while the top was in global routing, the row was taken out (bbc04a5), and
the second call reused the top's stages up to the tree.

.. list-table::
   :header-rows: 1

   * - Central
     - R22
     - R23
   * - Verdict
     - FAIL (clocks: one clock pin's slew)
     - PASS (27 passed)
   * - Setup at SS / TT / FF (ps)
     - +36.8 / +261.0 / +324.8
     - +30.4 / +271.1 / +324.2
   * - Hold at SS / TT / FF, func (ps)
     - +17.4 / +18.6 / +10.1
     - +16.9 / +19.0 / +10.4
   * - Shift hold at FF (ps)
     - +8.2
     - +8.4
   * - Port-register skew, worst corner (ps)
     - 45.6 (SS)
     - 45.5 (SS)
   * - Clock slew at TT (ps)
     - 62.9 (miss)
     - 49.6
   * - Worst data slew, SS / FF (ns)
     - 0.302 / 0.2583
     - 0.3003 / 0.293
   * - IR drop, worst rail
     - 1.02%
     - 1.02%
   * - DRC deck markers judged (65 of 325 windows)
     - 0
     - 0
   * - Cell area, power (TT)
     - 5,160.1 um2, 67.9 mW
     - 5,160.3 um2, 67.9 mW

Quadrant
========

The quadrant's closing stage judged its ECO database, found nothing to
mend and copied it, so its databases are R22's and its sign-off figures
equal R22's::

   JUDGE ccu_quadrant close round_0: setup WNS 9.4 ps at SS, hold WNS 11.8 ps, 0 slew and 0 capacitance misses, 0 register clock pins over 58 ps at TT, 0 port registers more than 48 ps from the mean (worst 38.6 ps)
   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Our own checks on both partitions' final databases pass (``make signoff``'s
layout checks): central SLVT 164 of 38,376 cells (0.43%), 50 kits at 0.97%
of cell area, farthest cell 18.4 um, 1,600 of 1,600 kit pins on M2, drop
1.02%; quadrant as in R22. The L1 compare path keeps +101.3 ps at SS over
its 96 endpoints, and its fault (30-times parasitics) reads -7,947.5 ps
and fails as it must.

Top
===

The top was built from its floorplan on the R23 partition views, in the
build step of ``make signoff`` (``FLOW_THREADS=4``, detailed routing, ECO
and closing stage with 8 threads)::

   ROUTE ccu_top: 0 congested tiles after repair, over the three reports
   STAGE ccu_top grt 828.1 s
   STAGE ccu_top route 1700.0 s
   TIMING ccu_top eco swapped ff setup WNS 160.8 ps, hold WNS -2.1 ps
   ECO ccu_top: 2 new, resized or moved cells
   ROUTE ccu_top: 0 router violations after the ECO
   STAGE ccu_top eco 1194.1 s
   JUDGE ccu_top close round_0: setup WNS 32.3 ps at SS, hold WNS 6.9 ps, 0 slew and 0 capacitance misses, 0 register clock pins over 58 ps at TT, 0 port registers more than 48 ps from the mean (worst -27.9 ps)
   CLOSE ccu_top: no change

The top's floorplan, grid, placement and tree ran in the first call, which
was stopped in global routing; the second call began at global routing.
Global routing ran beside both partitions' sign-off runs, which is why it
took 828 s (288 s in a probe of the same stage on the R22 views with the
machine otherwise idle).

.. list-table::
   :header-rows: 1

   * - Top
     - R21 (on the R20 partitions)
     - R23
   * - Verdict
     - PASS (29 passed)
     - PASS (29 passed)
   * - Setup at SS / TT / FF (ps)
     - +40.9 / +148.0 / +203.0
     - +33.3 / +121.2 / +166.6
   * - Hold at SS / TT / FF (ps)
     - +16.0 / +19.3 / +11.4
     - +12.0 / +16.6 / +6.9
   * - Shift setup at SS (ps)
     - +6,814.5
     - +6,804.0
   * - Worst data slew, SS / TT / FF (ns)
     - 0.271 / 0.1931 / 0.1758
     - 0.2904 / 0.2348 / 0.2327
   * - Port-register skew, worst corner (ps)
     - 27.3 (FF)
     - 27.9 (SS)
   * - Clock slew (ps)
     - 36.4
     - 40.5
   * - IR drop VDD / VSS (top's share, at most 1%)
     - 0.90% / 0.76%
     - 0.90% / 0.76%
   * - DRC deck markers judged (303 of 1,512 windows)
     - 0
     - 0
   * - SLVT, spares, farthest cell
     - 0.99%, 3.66%, 19.0 um
     - 0.90%, 3.79%, 18.9 um
   * - Power for the whole CCU (workload, TT)
     - 233.7 mW
     - 233.9 mW

The hold at FF is worst from ``spare_70_flop`` into the SI pin of
``quadrant_link[2].u_hold_ack.out_bits``, in both modes. Flat timing across
the hierarchy (``scripts/run_flat_timing.sh``) passes in both modes::

   PASS func SS setup: WNS +9.3 ps
   PASS func SS hold: WNS +12.0 ps
   PASS func FF hold: WNS +6.8 ps
   PASS shift SS setup: WNS +6760.0 ps
   PASS shift FF hold: WNS +6.8 ps

The scan flush passes all 44 chains of the routed netlists, with each of
the 36,838 scan flops on exactly one chain, and its fault (two SI pins
swapped) fails. The top's layout checks pass: SLVT 172 of 19,072 cells,
86 kits, 2,752 of 2,752 kit pins on M2, channels 9.544 to 9.936 um, the M7
reservation, and the drop split.

Layout pictures: ``images/ccu_central_r23.png``, ``images/ccu_top_r23.png``
(the quadrant's is R22's, ``images/ccu_quadrant_r22.png``).

make signoff
============

The summary of the second call, from a clean clone of bbc04a5::

   PASS build/ccu_quadrant           2 s
   PASS build/ccu_central            2 s
   PASS build/ccu_top                3940 s
   PASS compare_margin               ... +101.3 ps (at least 50 ps), at _49083_/ENA
   PASS compare_margin_fault         ... -7947.5 ps (at least 50 ps) ...
   PASS scan_flush                   ...
   PASS flat_timing                  PASS flat_timing: 2 modes at SS and FF
   PASS signoff/ccu_quadrant         SIGNOFF PASS ccu_quadrant: 27 passed; ... 1038 s
   PASS signoff/ccu_central          SIGNOFF PASS ccu_central: 27 passed; ... 796 s
   PASS signoff/ccu_top              SIGNOFF PASS ccu_top: 29 passed; ... 3262 s
   18 passed, 0 failed

A second call, ``make signoff`` without ``SIGNOFF_RECORD`` from a clean clone
of 02fba86 (which adds only run records and the README to bbc04a5), found
every level built, ran every sign-off run and own check again and ended
``18 passed, 0 failed``. Without ``--record``, each level's record check
compares its figures with ``runs/signoff.csv`` and passes::

   PASS signoff/ccu_quadrant         SIGNOFF PASS ccu_quadrant: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, 1128 s
   PASS signoff/ccu_central          SIGNOFF PASS ccu_central: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, 775 s
   PASS signoff/ccu_top              SIGNOFF PASS ccu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults, 2613 s

The fill port's equivalence proof, which ``make signoff`` does not run,
was run again on the same clone: 451 of 451 points proven, and with
``--fault`` 148 left unproven, as it must.

Not run
=======

Both calls reused the build folder: every partition stage up to the routed
ECO is R22's, built from an empty folder on scripts whose content the
stages' input lists show to be the same as bbc04a5's, and the closing
stage onward is this run's. A ``make signoff`` from an empty build folder
was not run on these scripts; it takes about 6.5 hours. The routed ECO
still judges clock slew at SS against 70 ps and leaves what it finds after
its own reroute to the closing stage. Revision B is not built.
