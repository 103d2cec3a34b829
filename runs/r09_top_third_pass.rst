=================================
R09: the top's third pass
=================================

This run takes the top from its floorplan to GDS and a whole sign-off run
on the partitions' views of R08, with a new grid, a reworked clock tree and
targeted hold repair. It took four starts; the first three stopped at or
before global routing, for the causes below. The last ran with the scripts
of commit 05875b2, on the partitions' views as they stood before their last
ECO round, which swapped one of the quadrant's input registers to SLVT;
the GDS and sign-off read the final views. Timing figures are at SS (setup)
and FF (hold), sign-off's where a line comes from the sign-off run.

The grid
========

An own estimate (OpenROAD's analyze_power_grid on the top's grid, with
sign-off's layer resistances, the partitions' powers and the bump array;
a development script, not committed) gave 3.52% on VDD for R07's grid,
against sign-off's 3.53%. Each partition pin's current leaves through the
stacks next to the pin's middle, where sign-off feeds it, over an M6 pin of
1.3 ohm per um. Two changes:

- M9 straps of 3.2 um instead of 1.6 um, each stack with sixteen split cuts
  instead of eight: 3.52% to 2.82%.
- pdngen splits a stack's V6 and V7 into single cuts whatever ``-max_rows``
  says. A step after pdngen makes each split a column of three cuts, the
  M6 pin being 288 nm tall: 2.82% to 2.27% on VDD, 2.10% on VSS.

The M7 reservation step counted only generated vias and skipped the tech
vias of the split stacks. It now checks both. With the partitions' new
views it found 108 split shapes at quadrants 1 and 3 within spacing of a
reserved track, where the partitions' own M6 wires had trimmed a stack and
pdngen started its splits off the free tracks; those splits are now taken
out before the rest become columns::

   PDN ccu_top: 108 partition stack shapes off the free M7 tracks removed
   PDN ccu_top: 63794 partition stack vias as columns of three cuts
   PDN ccu_top: 98971 supply shapes on M7, 0 within spacing of a reserved track

The partitions' views
=====================

The central partition's router used M6 in R08, and its LEF, which covered
every occupied layer whole, then closed M6 along its edges. The top's first
global route overflowed 486 times in the channels beside it (R07: none),
and after repair the router reported 4,710 congested tiles and setup at
-1,836.8 ps. That start was stopped before detailed routing. The central
partition's LEF now takes its obstructions from its own shapes, bloated
and merged (12,246 rectangles). The quadrant's LEF was written the same way
for the next start, and the top's pin access then found no access point on
two of its operand pins (DRT-0073), so the quadrant keeps whole-layer
obstructions.

The top's clock tree
====================

The tree builder's own repair of long clock wires ran before the far
registers were taken off the tree, and put a 160 um chain of repeaters over
a quadrant between a tree buffer and the port strip. The far-register step
then found the strip's spare flops next to the last repeater and left them
there. That chain carried the 0.555 ns and 0.445 ns slews of R07, and a
capture clock 320 ps late in a development run. The top now runs the wire
repair after the far and local loads are settled. Tree loads 25 to 40 um
from their buffer move to a nearer leaf or get a local buffer, as in the
partitions (R07: 92.3 ps of clock slew at ``spare_20_flop``, 38 um away).

Hold, slew and kits
===================

The general hold margin at global routing is 20 ps, and the registers
clocked from a far group get 25 ps more hold uncertainty during the repair,
since the far groups' channel wires moved up to 39 ps from the estimate
(R07). A 40 ps margin over the whole top would have touched some 3,000
endpoints (count on R07's global-route database). The repair after global
routing keeps a 20% slew and capacitance margin on the top. The top's kit
reach is 16 um (18.5 before), for the 135 cells beyond 20 um in R07.

Global and detailed routing
===========================

The first global route kept 266 overflows, 178 of them on M3, and its
congestion report puts most of them in one column over quadrant 2, on one
net: ``net7212``, a scan-enable net that the electrical repair buffered,
runs from the link registers in the channel above quadrant 2 to a repeater
in the south port strip. The scan-enable tree's new branch
level groups leaves in band order, and one branch took leaves on both
sides of the quadrant. The detailed router takes such nets over the
quadrant on M7, on the guides that the routing stage adds (3,004 guides on
160 nets). The repair reroutes left no congestion::

   ROUTE ccu_top: 313 congested tiles after repair, over the three reports
   TIMING ccu_top grt ss setup WNS -1.2 ps, TNS -1.3 ps, hold WNS 21.7 ps
   TIMING ccu_top grt ff setup WNS 154.4 ps, TNS 0.0 ps, hold WNS 15.3 ps

(The 313 tiles are those of the first route's report; the two repair
routes reported none.) Detailed routing ran its 64 iterations in 3,293 s at 8
threads and ended with one short on M3, between the top's net ``_1009_``
and the central partition's obstruction 0.43 um inside its lower edge::

   violation type: Short
   	srcs: net:_1009_ inst:u_central
   	bbox = (304.7760, 116.4910) - (304.7940, 116.5010) on Layer M3

Sign-off
========

The whole run (``build/signoff/ccu_top``, recorded in ``runs/signoff.csv``)
read a pending list in which the port-register skew, the short and its LVS
twin were not yet listed, so it ends SIGNOFF FAIL; the list now has them::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        hold/func/FF: -0.004493 ns, quadrant_link[2].u_response.out_data[213]$_DFFE_PP_/QN to spare_32_flop/SI; 1 of 7948 endpoints
   FAIL  clocks       port_skew/func/SS/clk: 0.060422 ns (at most 0.05), u_fill_port.response_valid$_SDFF_PN0_/CLK at 0.7424, mean 0.682; 3 of 480 port registers over
   FAIL  routing      rules/Short/M3: 1 ... _1009_ and inst:u_central at 304.785 116.496 um
   FAIL  lvs          shorts: 1 shorts: _1009_ to central_rsp_data[161]
   OPEN  ir           drop/VDD: 2.2186 % (at most 1), 15.5 mV at u_central; drop/VSS: 2.1027 %, 14.7 mV at u_quadrant_2
   OPEN  constrained  u_fill_request_link.out_data[36]$_DFFE_PP_/D unconstrained
   FAIL  drc          rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (113.10, 116.58) in ccu_top
   SIGNOFF FAIL ccu_top (not signed off): 21 passed; failed: routing, drc, lvs, clocks; open: ir, slack, constrained, levels

Both routing faults lie just inside the central partition's lower edge,
beside its pins, where its LEF now gives its own shapes as obstructions.

.. list-table::
   :header-rows: 1

   * - Figure
     - R07
     - R09
   * - Setup at SS / TT / FF
     - +5.1 / +121.2 / +170.7 ps
     - +23.0 / +121.5 / +171.9 ps
   * - Hold at SS / FF
     - -20.5 / -28.7 ps (9 and 4 endpoints)
     - +6.8 / -4.5 ps (one endpoint)
   * - Slew misses
     - 3 (up to 0.555 ns)
     - 0
   * - Clock slew at TT
     - 92.3 ps
     - 36.9 ps
   * - Port-register skew at SS
     - 37.8 ps
     - 60.4 ps
   * - Static drop VDD / VSS
     - 3.53% / 2.94%
     - 2.22% / 2.10%
   * - Overflow, first global route
     - 0
     - 266
   * - Router violations / deck markers
     - 0 / 0
     - 1 short / 1 (M3.S.6)
   * - Spare kits
     - 2.77%, 135 cells beyond 20 um
     - 3.23%, 356 cells beyond 20 um
   * - SLVT share, cell area
     - 1.86%, 2,184 um2
     - 0.88%, 2,338 um2
   * - Power (workload, TT, whole CCU)
     - 232.9 mW
     - 233.8 mW

The hold miss is a scan hop from a link register into a spare flop clocked
92 ps later, through one delay cell (the flow's figures at FF). The clock
slew (limit 60 ps) and all electrical limits now pass.

Own checks on this run: the scan flush passes on all 44 chains (36,814
scan flops, each on exactly one chain), and its fault fails the chains
concerned. Flat timing in sta on every level's final netlist and SPEF:
setup +14.2 ps at SS, inside the quadrants; hold -15.0 ps at SS and
-7.7 ps at FF in both modes, the worst at FF on top input ports into
quadrant 0's input registers (``q0_req_offset[5]`` to
``u_input.load_line[0]``, -7.6 ps), which the top's own run, with the
quadrant's timing view, passes, and ``scan_in[43]`` into a link register
(-7.3 ps). The clock report gives the top's port registers a spread of
79.1 ps at SS and 32.0 ps at FF.

.. image:: images/ccu_top_r09.png

What went wrong or was not checked
==================================

- The short needs a rerouting ECO on one net, which the flow does not
  have yet (R07); it is open.
- ``net7212`` crosses quadrant 2 because the scan-enable tree's branch
  grouping has no distance limit; the branch level should group leaves by
  distance as the leaf level does. Not changed in this run.
- The own drop estimate that chose the grid is a development script and is
  not committed; sign-off's figures above are the record.
- The spare kits were placed with 16 um of reach and had no cell beyond
  20 um after placement; the tree, hold repair and legalization put 356
  cells beyond it. Kits placed again after the tree, on clock leaves, are
  not done.
- The M8 and M9 supply pairs stand closer than the LEF's wide-metal
  spacing (1.0 um between straps over 1 um wide): the M9 pairs 0.064 um
  apart (0.128 um in R07), the M8 pairs 0.2 and 0.3 um. The kit's deck
  does not check that rule, and sign-off's drc passed them.
