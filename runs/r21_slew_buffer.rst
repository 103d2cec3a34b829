=====================================================
R21: the top's slew miss split by the closing stage
=====================================================

This run lays out the closing-stage change of 9ff19bf on the R20
databases, with ``make gds-ccu_top`` (``ROUTE_THREADS=7``,
``FLOW_THREADS=4``) and then ``make signoff SIGNOFF_RECORD=1``
(``THREADS=4``) in a work tree at 9ff19bf. The build folder of R20 was
still there, so every stage whose inputs had not changed was reused:
each level's closing stage ran again, since its script changed; the
partitions' closing stages found nothing to do and copied their ECO
databases, so nothing after them ran again; the top went on through its
final and GDS stages.

Cause of R20's miss
===================

R20's routed ECO moved repair buffer ``wire11703`` (a BUFx24, on a branch
of the scan-enable tree) from (1.08, 108.675) to (30.7, 115.4), 48.0 um
to 18.0 um of a whole spare kit. Its loads lie in the bottom row, 112 um
lower, and the only way down past quadrant 2 below M7 is the 1.08 um
strip on the partition's west edge that its LEF leaves open. The wires
read from the R20 databases (``dbWireDecoder`` on the route and close
databases, slews at FF from each stage's SPEF)::

   before the move: net11703 M2 38.3 um, M3 109.5, M4 7.6, M6 27.4; load_slew7144/A 294.5 ps, spare_0_flop/SE 248.0 ps
   after the move:  net11703 M2 69.2 um, M3 116.4, M4 5.9, M6 27.6; load_slew7144/A 327.5 ps, spare_0_flop/SE 292.3 ps

The move added 31 um of M2 to a net whose slew was already 92% of the
limit, and the resistance of that wire, not the driver, set the slew:
the driver's own output slew was 15.5 ps.

Repair
======

A first attempt, rerouting the net at double width (``create_ndr`` with
twice the width on every layer) in the closing stage, left 18 *Rect Only*
markers on M5 after 17 router passes and stopped with ``DRT-0206``
(checkConnectivity). It was dropped, and no database of it was kept.

The closing stage now splits a net that is still over the limit after
its SLVT round: the net's loads over 80% of the limit move to a new
BUFx12f, placed in the run of fill cells nearest the one of them with
the least slew, which is where the route reaches them first. The changed
nets and those of the buffer's neighbours are routed again, and the
database is extracted again in a session of its own and judged::

   CLOSE ccu_top: slew round taken back, 2 slew misses with its 1 swaps, setup WNS 42.8 ps, hold WNS 11.4 ps
   CLOSE ccu_top: net net11703 over the slew limit, 4 of its loads (292.3 to 327.5 ps) moved to close_slew_112026 (BUFx12f_ASAP7_75t_L) at (8.748, 2.700)
   CLOSE ccu_top: 2 nets of the buffers' neighbours routed again
   ROUTE ccu_top: 0 router violations after the slew buffers
   CLOSE ccu_top: 1 slew buffers, 0 slew misses left of 2, setup WNS 42.8 ps at SS, hold WNS 11.4 ps
   STAGE ccu_top close 2693.3 s

The detailed router started from 3 markers (two M3 shorts, one M5
spacing) and ended clean after six passes; its first pass took 19.7
minutes with 4 threads. On the final database and SPEF, with
``scan_enable`` free, the slews at SS and FF (the larger of the two) are::

   close_slew_112026/A 116.8 ps (the long wire, now with one load)
   load_slew7144/A 39.7 ps, spare_16_flop/SE 38.8 ps, spare_7_flop/SE 35.5 ps, spare_0_flop/SE 29.9 ps

The final stage's slew, capacitance and fanout report is empty, and its
timing equals the ECO's: setup +42.8 ps at SS, hold +16.0 ps at SS and
+11.4 ps at FF.

Sign-off
========

``make signoff SIGNOFF_RECORD=1`` found every level built and ended
``18 passed, 0 failed``. Each level's whole sign-off run wrote its rows of
``runs/signoff.csv``::

   PASS signoff/ccu_quadrant  SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record, 1223 s
   PASS signoff/ccu_central   SIGNOFF PASS ccu_central: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record, 983 s
   PASS signoff/ccu_top       SIGNOFF PASS ccu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record, 3266 s

The partitions' databases are R20's, and their figures are R20's to the
last digit (quadrant setup +2.7 ps at SS, hold +13.5 ps at FF in shift;
central setup +15.1 ps, hold +3.0 ps at FF in shift). The top's
electrical check now passes every item::

   slew/func/SS: 0 pins over; worst _3881_/Y 0.271 ns (at most 0.32)
   slew/func/TT: 0 pins over; worst input2547/A 0.1931 ns (at most 0.32)
   slew/func/FF: 0 pins over; worst input2547/A 0.1758 ns (at most 0.32)

and shift mode reads the same. The top's other figures are R20's within
the last digit:

.. list-table::
   :header-rows: 1

   * - Top
     - R20
     - R21
   * - Verdict
     - FAIL (electrical: 2 slew pins)
     - PASS (29 passed)
   * - Setup at SS / TT / FF (ps)
     - +40.9 / +148.0 / +203.0
     - +40.9 / +148.0 / +203.0
   * - Hold at SS / TT / FF (ps)
     - +16.0 / +19.3 / +11.4
     - +16.0 / +19.3 / +11.4
   * - Shift setup at SS (ps)
     - +6,814.5
     - +6,814.5
   * - Worst data slew, TT / FF (ns)
     - 0.3215 / 0.3275 (miss)
     - 0.1931 / 0.1758
   * - Port-register skew, worst corner (ps)
     - 27.3 (FF)
     - 27.3 (FF)
   * - Clock slew (ps)
     - 36.4
     - 36.4
   * - IR drop VDD / VSS (top's share, at most 1%)
     - 0.90% / 0.76%
     - 0.90% / 0.76%
   * - DRC deck
     - clean
     - clean
   * - Placed cells, utilization, power for the whole CCU (TT)
     - 18,573, 78.2%, 233.7 mW
     - 18,574, 78.2%, 233.7 mW

Our own checks on the top's final database pass: SLVT 183 of 18,574
cells (0.99%); 81 kits at 3.66% of cell area, farthest cell 19.0 um
(``hold10671``), all 2,592 kit pins on M2 through a V1 cut; the drop
split (0.9% VDD, 0.759% VSS); the floorplan and scan check. Flat timing
across the hierarchy passes both modes (func setup +2.7 ps at SS, hold
+16.0 ps at SS and +7.5 ps at FF; shift setup +6,768.4 ps at SS). The scan
flush passes all 44 chains, with all 36,833 scan flops on exactly one
chain, and its fault fails the chains it breaks. The partitions' own
checks, the compare margin (+98.4 ps at SS; its fault -8,043.9 ps) and
the four-state reset run pass as in R20.

Layout picture: ``images/ccu_top_r21.png``.
