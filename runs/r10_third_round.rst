=====================================
R10: the third round on every level
=====================================

This round reruns both partitions from their clock trees and the top from
its floorplan, to close the central partition's port-register skew and slew
misses, the top's static drop, its routing short beside the central
partition and its spare reach. The RTL is unchanged. The partitions ran with
the scripts of commits a739d41 to 6e69545; the top ran with the same scripts
on the partitions' R08 views (the central partition's LEF written again from
its R08 database with the new obstruction setting). Timing figures are at
SS (setup) and FF (hold), sign-off's where a line comes from a sign-off run.

Port registers
==============

Sign-off holds every register on a port path within 50 ps of the mean
arrival over all registers. The central partition's port registers spread
from 57 ps before that mean to 67 ps after it in R08. A new step after the
tree finds the port registers by tracing from the ports through logic (the
same 1,559 that sign-off lists), and moves each one more than 30 ps off the
mean to a leaf of its own tree nearer the mean, shares a delay buffer among
the early ones of a leaf, or lifts a late gated tree's clock gate one level::

   CTS ccu_central: port registers round 0, 507 of 1559 more than 30 ps off the mean of 388.4 ps (worst 56.3 ps), 77 moved to another leaf, 400 delayed in 58 groups, 2 gates lifted
   CTS ccu_central: port registers round 2, 10 of 1559 more than 30 ps off the mean of 390.8 ps (worst 49.8 ps), 4 moved to another leaf, 0 delayed in 0 groups, 0 gates lifted

After routing, sign-off counts 12 port registers over 50 ps (R08: 132), but
the latest, ``u_registers.reg_rd_done``, is 75.0 ps after the mean (R08:
67.2 ps), and 11 clock pins on leaves that the step loaded reach 62.6 ps of
slew at TT (R08: 51.7 ps). The step judges late registers against leaves
within 40 um on the placement estimate, and the few in ``u_registers`` and
the queues' credit flops had none earlier.

Slew and hold in the central partition
======================================

The repair after global routing now keeps a 20% slew margin at every level
(the top had it since R07). It found 140 slew violations and put in 192
buffers; after routing the ECO swapped one driver and no slew miss is left
(R08: ten, up to 0.344 ns). Hold at FF is +10.8 ps (R08: +0.96 ps). The
first detailed route of this round was killed by the kernel for memory
(15.2 GB resident, with a development run and the top's sign-off beside
it); it ran again from the global-route database.

The top's grid
==============

Sign-off feeds each partition's current into the middle of each of its M6
supply pins. Reading the current map of an own estimate (OpenROAD's grid
analysis with sign-off's resistances, the partitions' powers and the bump
array), all of a central pin's 9.5 mA ran east along the M6 pin to the
stacks under the nearest M9 strap: 5.9 mV in the first 0.47 um, and nearly
all of the 15.9 mV on the pin. The top now lays an M8 bar of 2.0 um over
each partition pin, widened away from the other net's pin and joined to
every M9 strap of its net, puts stacks to it on the free M7 tracks within
2 um of the pin's middle on both sides, and makes every stack column four
cuts tall::

   PDN ccu_top: 198 M8 feed bars, 2140 feed stacks on 62 M7 tracks
   PDN ccu_top: 103383 supply shapes on M7, 0 within spacing of a reserved track

The estimate fell from 2.27% to 0.94% on VDD and from 2.10% to 0.78% on VSS.
Only one free M7 track per partition is taken beyond the M9 stacks' own.

The top's whole sign-off run on this layout (run in a separate work tree
whose build folder held this run's top and the partitions' R08 views, so
without ``--record``) showed three faults of that grid, fixed for R11:

- ``lvs`` and ``routing``: a VDD to VSS short on M7 at (205.728, 119.795) um.
  With the central partition's LEF taken from its own shapes, pdngen ran
  core M6 straps of the top across the partition wherever it leaves M6
  free (also in R09), with stacks to them; one such VSS stack met a VDD
  feed bar. Core M5 and M6 straps over a partition are now cut at its
  edges and their stacks removed (208 straps, 7,479 vias and patches).
- ``drc``: 6,032 V6.AUX.1 and 11,596 V7.AUX.1 markers (a cut outside its
  metal) in the 303 windows the deck ran on. The technology gives V6 no
  width, so the column pads were sized 16 nm short of the outer cuts.
- ``ir``: 1.49% on VDD and 1.27% on VSS, no longer at the partitions
  (central 0.89%, quadrants up to 0.75%) but at two clusters of the top's
  own clock buffers: the delay chains beside the clock port and twelve
  BUFx12 of the channel paths at the central partition's north-west
  corner. Clock buffers now keep 3 um apart.

Routing beside the central partition
====================================

The central partition's LEF is now bloated by two pitches instead of the
writer's default of ten. The top's detailed route ended with 0 violations
(R09: one short next to ``central_rsp_data[161]``), and sign-off's routing
check found no signal short. The global route's 273 congested tiles were on
one net, ``net7217``: the scan-enable leaf of the link registers above
quadrant 2, which also feeds the kits' flops in the south port strip, since
a kit's flop takes the scan enable of the flop it is chained behind. The
branch span limit added for R09's ``net7212`` does not reach that case.

Other results of the top
========================

.. list-table::
   :header-rows: 1

   * - Figure
     - R09
     - R10 (unrecorded run)
   * - Setup at SS / TT / FF
     - +23.0 / +121.5 / +171.9 ps
     - +6.4 / +102.8 / +151.5 ps
   * - Hold at SS / FF
     - +6.8 / -4.5 ps
     - +2.8 / -4.2 ps (one endpoint, ``scan_in[43]`` into a link register)
   * - Port-register skew at SS
     - 60.4 ps (3 over)
     - 51.5 ps (1 over, ``u_reset.rst_port_q``)
   * - Clock slew at TT
     - 36.9 ps
     - 43.1 ps
   * - Static drop VDD / VSS
     - 2.22% / 2.10%
     - 1.49% / 1.27%
   * - Router violations
     - 1 short
     - 0
   * - Spare kits after the tree
     - 3.23%, 356 cells beyond 20 um
     - 88 kits, 3.97% of the cell area after the tree, one hold buffer at 20.6 um
   * - Cell area, power
     - 2,338 um2, 233.8 mW
     - 2,435 um2, 233.7 mW

Kits now stay where they were legalized, and the top places more kits after
its tree. Its run also failed sign-off's record check, since the cell area
and wire length moved from the recorded R09 figures.

.. image:: images/ccu_top_r10.png

The central partition
=====================

Whole sign-off run, recorded (``build/signoff/ccu_central``)::

   OPEN  clocks       port_skew/func/SS/clk: 0.07497 ns (at most 0.05), u_registers.reg_rd_done$_SDFF_PN0_/CLK at 0.4341, mean 0.3591; 12 of 1559 port registers over
                      slew/func/TT: 62.58 ps (at most 60), u_crossbar.link_data[503]$_DFFE_PP_/CLK; 11 of 5741 pins over
   PASS  electrical, slack, routing, lvs, ir

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R10
   * - Setup at SS / TT / FF
     - +10.6 / +195.9 / +294.1 ps
     - +8.0 / +207.9 / +283.9 ps
   * - Hold at SS / FF
     - +12.8 / +0.96 ps
     - +18.6 / +10.8 ps
   * - Slew misses
     - 10 (up to 0.344 ns)
     - 0
   * - Port-register skew at SS
     - 67.2 ps (132 over)
     - 75.0 ps (12 over)
   * - Clock slew at TT
     - 51.7 ps
     - 62.6 ps (11 over)
   * - Static drop
     - 1.02%
     - 1.02%
   * - Utilization, power
     - 55.9%, 67.9 mW
     - 56.0%, 67.8 mW

The rerouting ECO
=================

The rerouting path of the routed ECO was tried on R09's top database to
insert one hold cell. Its detailed route stopped on DRT-1231 (no access
point on ``quadrant_link[1].u_response.out_data[190]/SE``) as in R07, also
with the nets of every cell within 2 um of the new cell rerouted. With the
access points made again for every cell, the router started from 5,900
violations and did not converge; that run was stopped. The path stays
unavailable, and the changes were not kept.

What went wrong or was not checked
==================================

- The top's sign-off run of R10 was not recorded; its figures above come
  from its report. R11 is the top's recorded run.
- The own drop estimate that chose the grid counts only the partitions'
  current; the top's own cells were seen only in sign-off.
- The quadrant's R10 pass is listed in R11's record.
