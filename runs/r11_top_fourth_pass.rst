===============================
R11: the top's fourth pass
===============================

This run takes the top from its power grid to GDS and a whole sign-off run,
with the fixes to the grid and the clock that R10's unrecorded run called
for, on the same partition views as R10 (the partitions' R08 databases).
The scripts are those of commit 3682586; the floorplan is R10's. The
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

SIGNOFF_RESULT

Own checks on this run: SLVT 0.88% of cells; spare kits 91 (3.79% of the
cell area), one cell, ``wire11290``, 20.7 um from a whole kit (R09: 356
cells, up to 22.9 um); channels and the M7 reservation pass. SCAN_RESULT
Flat timing was not run on R11: it reads the sign-off runs' netlists and
parasitics of all three levels, and the partitions' recorded runs are now
those of R10, which this top was not built on.

.. image:: images/ccu_top_r11.png

The quadrant's third pass
=========================

QUADRANT_RESULT

What went wrong or was not checked
==================================

- The far groups' lateness above.
- The top was built and signed off on the partitions' R08 views; the
  central partition's R10 views and the quadrant's were not yet used at
  the top.
- The own drop estimate counts the partitions' current only.
