=====================================
R08: the partitions' second pass
=====================================

This run takes both partitions from placement to GDS and a whole sign-off
run again, to close the misses that R04 and R05 left: hold, scan-enable
slew and scan port buffers in both, clock slew and port-register skew in
the central partition. The RTL is unchanged. The quadrant ends SIGNOFF
PASS; the central partition keeps a port-register skew and ten slew misses.
The top's pass on these views is R09.

The central partition's placement, tree and global route ran with the
scripts of commit fbbe646, the quadrant's placement with those of fbbe646
and its tree and global route with those of 97507e5; both partitions' ECO,
final and view stages with those of 05875b2. Timing figures are at SS
(setup) and FF (hold), sign-off's where a line comes from a sign-off run.

Scan ports and scan enable
==========================

A ``scan_in`` port that the RTL leaves unread had no net in the floorplan
stage, so the port-buffer step passed it by and the chain started at the
port itself (quadrant ``scan_in[6]``, central ``scan_in[1,3,7]``). The chain
stitcher now puts a buffer at such a port's pin.

The scan-enable tree hung about 300 leaf buffers on the root's net, and the
slew at the leaves' inputs reached 0.42 ns after routing. A branch level
(at most 16 leaves a branch) now sits between the root and the leaves, and
the repair after global routing lifts the scan enable's case analysis, as
the one after placement already did.

Clock trees
===========

In the central partition the macro row keeps the tree builder's buffers on
either side of it, and some tree nets ran 60 to 120 um from their buffer to
registers and SRAMs beyond it (R04: 154.7 ps of clock slew at TT). A new
step after the tree gives such loads (over 30 um from their driver) a
buffer of their own beside them. On the quadrant's first routed database of
this run that buffer made one port register, ``u_operand.opnd_mask[5]``,
24 ps late, 70.2 ps from the port registers' mean at SS (limit 50 ps), while
the clock slew passed. The step now first moves such a load to the nearest
leaf of the same tree (same gate or root) within reach, and only buffers
the loads that have none. The quadrant was built again from its tree with
that step (8 loads moved, 3 buffered), and its port-register skew came to
44.5 ps.

Hold
====

The partitions repair hold after global routing with 22 ps of margin (8 ps
before). That left the quadrant's data-macro inputs at 7.8 ps after the
legalization that follows the repair, and at -5.1 ps routed, one endpoint
(``u_miss_table.entry_data[671]`` to ``u_lookup.u_data_high.u_macro/wd_in[159]``)::

   TIMING ccu_quadrant grt ff setup WNS 316.8 ps, TNS 0.0 ps, hold WNS 7.8 ps
   fail hold/func/FF: -0.00509 ns (at least 0), ... 1 of 15018 endpoints miss

The delay cells crowd at the macro pins and move in legalization. For the
quadrant's second build the SRAM clock pins get 20 ps more hold uncertainty
while hold is repaired: 20.6 ps at global routing and 14.3 ps routed. The
extra delay cells cost setup on the same paths (-91.2 ps at SS before the
ECO), which the ECO's Vt swaps brought back (832 cells to SLVT, +14.2 ps).

The central partition's hold repair took 83 minutes: every delay cell makes
the global router reroute its nets incrementally, and a stack trace of the
running session showed those reroutes in the maze router. It ended at
0.96 ps of hold at FF after routing.

Slew after routing
==================

The central partition's routed database had 63 slew misses on logic nets
(up to 0.39 ns), which the estimate at global routing had under the limit.
The routed ECO now swaps the drivers of such nets to their SLVT twins, which
share the outline and pins, so nothing is rerouted: 20 drivers, 63 misses
to 10, hold unchanged. The 10 left are driven by cells that are SLVT
already. The quadrant's one miss (0.346 ns) was an input register driving
a 79 um wire; scan flops are now swapped too, and it cleared.

Partition figures
=================

Sign-off's whole runs (``build/signoff/ccu_quadrant`` and
``build/signoff/ccu_central``, recorded in ``runs/signoff.csv``)::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ccu_central (not signed off): 25 passed; open: clocks, electrical
   fail port_skew/func/SS/clk: 0.067157 ns (at most 0.05), u_registers.hold_ack$_SDFF_PN0_/CLK at 0.4343, mean 0.3671; 132 of 1559 port registers over
   fail slew/func/SS: 10 pins over; worst _28085_/A3 0.3444 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant R05
     - quadrant R08
     - central R04
     - central R08
   * - Setup at SS
     - +5.4 ps
     - +14.2 ps
     - +14.4 ps
     - +10.6 ps
   * - Hold at FF
     - -5.6 ps (3 endpoints)
     - +14.3 ps
     - -8.8 ps (6 endpoints)
     - +0.96 ps
   * - Slew misses
     - 127 (scan enable)
     - 0
     - 76
     - 10
   * - Port-register skew at SS
     - 46 ps
     - 44.5 ps
     - 92.6 ps
     - 67.2 ps
   * - Clock slew at TT
     - 63.4 ps
     - 49.1 ps
     - 154.7 ps
     - 51.7 ps
   * - Static drop, worst rail
     - 0.92%
     - 0.95%
     - 1.02%
     - 1.02%
   * - SLVT share of cells
     - 0.82%
     - 1.86%
     - 0.30%
     - 0.41%
   * - Cell area / utilization
     - 7,239 um2 / 52.6%
     - 7,548 um2 / 54.1%
     - 4,686 um2 / 54.6%
     - 5,073 um2 / 55.9%
   * - Router violations, DRC
     - 0, clean
     - 0, clean
     - 0, clean
     - 0, clean
   * - Power (workload, TT)
     - 38.8 mW
     - 39.2 mW
     - 67.8 mW
     - 67.9 mW

The routed quadrant and central partition, as the final stage draws them,
reduced to 640 pixels:

.. image:: images/ccu_quadrant_r08.png

.. image:: images/ccu_central_r08.png

The layout checks pass on the quadrant. On the central partition the spare
kits miss their reach by 0.1 um at one repair buffer (``wire10195``, 20.1 um
from a whole kit), placed at global routing after the kits.

What went wrong or was not checked
==================================

- The quadrant's first tree run of this pass stopped at its last line
  (``invalid command name "rite_db"``): its script was edited while the
  session ran, and OpenROAD reads a script as it goes. It was run again.
  The global-route script was edited the same way, in lines that only the
  top runs, while the central partition's global route ran; that session
  finished normally.
- The central partition's ten slew misses and its port-register skew stay
  open (``signoff/pending``); its port registers have no balancing step of
  their own, and a stronger driver for the ten nets needs rerouting.
- Partition drop is sign-off's, with the fakeram power as the
  specification gives it (estimate).
