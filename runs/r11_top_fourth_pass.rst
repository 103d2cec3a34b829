===============================
R11: the top's fourth pass
===============================

This run takes the top from its power grid to GDS and a whole sign-off run,
with the fixes to the grid and the clock that R10's unrecorded run called
for, on the same partition views as R10 (the partitions' R08 databases).
The scripts are those of commit d866c3e (3682586 only caches the macro outlines that the clock-buffer spacing reads); the floorplan is R10's. The
quadrant's third pass ran beside it and is recorded here too.

Changes from R10
================

- Core M5 and M6 straps that pdngen ran over the central partition are cut
  at its edges and their stacks removed, since one of those stacks met a
  VDD feed bar (R10: a VDD to VSS short on M7)::

     PDN ccu_top: 208 core straps cut at partition edges, 7479 vias and patches over partitions off their pins removed
     PSM-0040 All shapes on net VDD are connected.

  Our own check of the grid database finds no overlap and no spacing
  conflict between the two nets' supply shapes on M6 to M9.
- The stack columns' pads now cover their outer cuts (the technology gives
  V6 no width; R10: V6.AUX.1 and V7.AUX.1 markers).
- Clock buffers of the tree keep 3 um apart, to break up the two clusters
  that set R10's drop.
- The registers behind a ``scan_in`` port take the far groups' extra hold
  margin while hold is repaired, and a late port register may find a leaf
  up to 60 um away.

The clock buffers' spacing had a cost that the tree's log shows: the far
groups' delay chains, which stand beside the clock port, are now spread
over rings around it and are slower than the stage that the matching
measures, so the far groups came out late::

   CTS ccu_top: far group of clkbuf_far_group_8 at 892.0 ps          (registers at 785.1 ps)
   CTS ccu_top: port registers round 1, 1 of 480 more than 30 ps off the mean of 747.3 ps (worst 144.7 ps)

In R10 the same group ended at 814.5 ps against 797.3 ps. ``u_reset.rst_port_q``
is a far group of one register, so its port-register skew follows. A
development run that put half the count first and added the rest in more
rounds still left that group 70 ps late; it was not kept. The next pass
needs the far groups' chains measured on their own, or kept out of the
spacing rule.

Routing
=======

Global routing left no congested tile after repair, and detailed routing
ended with 0 violations (2,009 s at 8 threads).

Sign-off
========

The whole run (``--record``; run from a work tree of commit 3682586 whose
build folder held this top and the partitions' R08 views and sign-off
reports, since the main build folder held the partitions' third pass)::

   PASS  ir           drop/VDD: 0.89971 % (at most 1), 6.3 mV at u_central; drop/VSS: 0.778 %, 5.45 mV at clkbuf_top_198
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        hold/func/SS: -0.004835 ns, spare_18_flop/QN to u_table_link.out_data[9]$_DFFE_PP_/SI; 2 of 7964 endpoints miss
   OPEN  clocks       port_skew/func/SS/clk: 0.11894 ns (at most 0.05), u_reset.rst_port_q$_DFF_P_/CLK at 0.7856, mean 0.6666; 1 of 480 port registers over
   OPEN  constrained  u_fill_request_link.out_data[36]$_DFFE_PP_/D unconstrained
   SIGNOFF OPEN ccu_top (not signed off): 25 passed; open: slack, clocks, constrained, levels

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10 (unrecorded)
     - R11
   * - Setup at SS / TT / FF
     - +23.0 / +121.5 / +171.9 ps
     - +6.4 / +102.8 / +151.5 ps
     - +9.0 / +101.8 / +149.9 ps
   * - Hold at SS / FF
     - +6.8 / -4.5 ps
     - +2.8 / -4.2 ps
     - -4.8 / +4.7 ps
   * - Port-register skew at SS
     - 60.4 ps
     - 51.5 ps
     - 118.9 ps (one register)
   * - Clock slew at TT
     - 36.9 ps
     - 43.1 ps
     - 52.0 ps
   * - Static drop VDD / VSS
     - 2.22% / 2.10%
     - 1.49% / 1.27%
     - 0.90% / 0.78%
   * - Router violations, LVS, deck markers
     - 1 short, 1 short, 1
     - 0, a supply short, 17,628 via enclosure
     - 0, clean, none
   * - Cell area, power
     - 2,338 um2, 233.8 mW
     - 2,435 um2, 233.7 mW
     - 2,420 um2, 233.7 mW

The drop now passes the top's 1% share and the drop split passes at every
level. The hold misses are scan hops out of a late far group's spare flop
into a link register.

Own checks on this run: SLVT 0.88% of cells; spare kits 91 (3.79% of the
cell area), one cell, ``wire11290``, 20.7 um from a whole kit (R09: 356
cells, up to 22.9 um); channels and the M7 reservation pass. The scan flush, on this top with the partitions' R08 netlists, passes on all 44 chains (36,830 scan flops, each on exactly one chain), and its fault fails the chains concerned.
Flat timing was not run on R11: it reads the sign-off runs' netlists and
parasitics of all three levels, and the partitions' recorded runs are now
those of R10, which this top was not built on.

.. image:: images/ccu_top_r11.png

The quadrant's third pass
=========================

The quadrant ran from its tree to GDS with the scripts of 6e69545 (its
placement is R08's). The new port-register step moved 38, 28 and 35
registers in its three rounds and ended with 35 more than 30 ps off the
mean on the placement estimate (worst 47.6 ps), since it has no round that
only measures. After routing, setup was -99.4 ps at SS, and the ECO swapped
912 cells to SLVT for +10.3 ps; hold at FF is +14.1 ps, no slew miss. Its
whole sign-off run went to a folder of its own and was not recorded, so
that R08's recorded PASS stays the quadrant's figure until the top is built
on a new set of views. That run ends SIGNOFF PASS (28 passed): setup
+10.3 ps at SS, hold +25.5 ps at SS and +14.1 ps at FF, port-register skew
41.1 ps (R08 44.5 ps), clock slew 50.9 ps, drop 0.97%, utilization 54.1%,
39.2 mW.

What went wrong or was not checked
==================================

- The far groups' lateness above.
- The top was built and signed off on the partitions' R08 views; the
  central partition's R10 views and the quadrant's were not yet used at
  the top.
- The own drop estimate counts the partitions' current only.
