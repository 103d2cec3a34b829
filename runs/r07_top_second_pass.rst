============================================
R07: the top's second pass to GDS and sign-off
============================================

This run takes the top from its power grid to GDS and a whole sign-off run
again, on the partitions' routed views of R04 and R05, which are unchanged.
The grid and global-route stages ran with the scripts of commit a1371a9,
detailed routing with the same stage script as R05 (de6607d), and the ECO,
final stage, GDS and sign-off with those of commit 3b63247. Timing figures
are at SS (setup) and FF (hold), sign-off's where the line comes from the
sign-off run.

The grid
========

R06 rebuilt the grid's stacks and M8 (see that record). This run adds two
changes for the drop, judged first with an own estimate on the placed
database (OpenROAD's analyze_power_grid with sign-off's layer resistances,
the partitions at their own runs' power and the bumps as sources; a
development script, not committed):

- A stack from a partition's M6 pin to M9 was one column of three cuts per
  layer, 7.6 ohm, since the M7 reservation allows one track. Its V6 and V7
  cuts are now split into eight single vias on every third track
  (``-split_cuts {M7 0.192}``), all of them free, with the M9 pairs moved
  half a track so that the splits land on free tracks. A V8 array of
  3 x 16 cuts stays. The stack is now 2.2 ohm.
- M8 straps over the partitions, between their M6 pin pairs, at 10.8 um,
  where pdngen had cut the core grid's M8 away. Under a partition the mesh
  had only the M9 straps.

Sign-off feeds each partition's current into the middle of each of its M6
supply pins, so the drop at the partitions follows the stacks nearest those
points. The reservation check passed with the split cuts::

   PDN ccu_top: 17504 supply shapes on M7, 0 within spacing of a reserved track

Global and detailed routing
===========================

Only the central partition's master is typed as a core cell for the first
global route, with M2 to M6 closed inside it from 1 um in. The route ended
with no overflow::

   M7   969,516 resource, 254 demand
   Total overflow 0
   TIMING ccu_top grt ss setup WNS 1.2 ps, TNS 0.0 ps, hold WNS 16.4 ps
   TIMING ccu_top grt ff setup WNS 163.8 ps, TNS 0.0 ps, hold WNS 10.3 ps

Detailed routing reached no violation in its 23rd iteration (1,573 s at
8 threads).

The ECO's reference register
============================

The first ECO run on this database swapped 815 cells to SLVT and still
reported setup -110.6 ps at SS, all on paths from ``fill_req_ready`` and
``cfg_valid``::

   TIMING ccu_top eco before ss setup WNS -131.5 ps, hold WNS -20.5 ps
   838.9  clock network delay (propagated)     input port reference
   618.0  clock network delay (propagated)     u_fill_port.entry_q[1][34]

The port budgets count from the register nearest the tree's mean arrival,
which the SDC picks when it is read, and the ECO and final stages read it
before the SPEF, on estimates without wires. Both stages now read the SDC
again after the SPEF, as the global-route stage and sign-off do. The ECO
then found nothing to swap::

   TIMING ccu_top eco before ss setup WNS 5.5 ps, hold WNS -20.5 ps
   ECO ccu_top: 0 cells swapped between LVT and SLVT, no rerouting

Sign-off
========

The first whole run ended SIGNOFF FAIL, because the grid's DRC markers
were gone and the pending row for them was still listed (``nothing fails
under the pending row ccu_top:drc: remove the row``). The row was removed
and the whole run repeated. The figures of the runs (``build/signoff/ccu_top``,
recorded in ``runs/signoff.csv``)::

   OPEN  slack     hold/func/SS -20.5 ps, u_reset.top_rst_n to quadrant_link[2].u_drain.out_bits[0]; 9 endpoints
                   hold/func/FF -28.7 ps, spare_38_flop/QN to spare_43_flop/SI; 4 endpoints
   OPEN  electrical  slew 0.555 ns at wire7206/A, 0.445 ns at wire7190/A (3 pins)
   OPEN  clocks    slew 92.3 ps at TT, spare_20_flop/CLK
   OPEN  ir        drop/VDD 3.53% (24.7 mV at u_central), drop/VSS 2.94% (20.6 mV at u_quadrant_2)
   PASS  drc       3 of 3 items in the repeated run; the deck ran on 303 of the die's 1512 windows
   PASS  routing 6 of 6, lvs 7 of 7, grid 7 of 7, power 3 of 3 (232.9 mW), sdc, exceptions, crossings
   SIGNOFF OPEN ccu_top (not signed off): 23 passed; open: ir, slack, clocks, electrical, constrained, levels

The repeated run gave the same figures in 53 minutes, 49 of them in DRC.

Setup passes at every corner: +5.1 ps at SS (``cfg_valid`` to
``u_config_port.cfg_ready``), +121.2 ps at TT and +170.7 ps at FF; shift
mode +7.51 ns at SS.

The hold misses are scan hops between spare flops of different far groups
and one reset register into a quadrant link. The global-route estimate put
them at 10 ps or more of slack, and the routed clock moved them by up to
39 ps (spare_38_flop clocked at 401.3 ps and spare_43_flop at 526.2 ps at FF
on the routed layout). The far groups' clock paths are long buffered wires
in the channels, whose routed delay the estimate misses by about that much.
An ECO that adds hold cells needs rerouting, which is not yet available
(below).

The rerouting ECO on the partitions
===================================

The ECO's rerouting mode was reworked on copies of the partitions' routed
databases (development folder, 4 threads): the router run in a session of
its own, and on DRT-1231 the named net's wires destroyed and the route run
again, up to three times. The quadrant got past two such stops (a
scan-enable pin and a data pin of untouched flops) and was stopped in its
third attempt at 471 violations; the central partition's route was stopped
twice for memory while the top's detailed route ran. Each attempt repeats
the router's first three iterations over the whole block (about 25, 22 and
9 minutes at 4 threads, 17 to 19 GB), and the first iteration leaves about
420 M1 and M2 spacing violations even on the central partition, where only
12 nets were touched. That rework is not committed; the partitions keep
their R04 and R05 databases and their hold, slew and port-buffer misses.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R07
   * - Setup at SS (sign-off)
     - +31.0 ps
     - +5.1 ps
   * - Hold at SS / FF (sign-off)
     - -32.8 / -26.3 ps
     - -20.5 / -28.7 ps
   * - Overflow after global routing
     - 220
     - 0
   * - Router violations
     - 0 after the final stage
     - 0
   * - Static drop VDD / VSS (sign-off)
     - 173% / 394%
     - 3.53% / 2.94%
   * - Slew misses (pins)
     - 1
     - 3
   * - SLVT share
     - 1.80%
     - 1.86%
   * - Spare kits
     - 2.97%, 55 cells beyond 20 um
     - 2.77%, 135 cells beyond 20 um (farthest 27.5 um)
   * - DRC (deck, sampled windows)
     - 4,862 markers in the grid's stacks
     - none
   * - Flat timing, setup at SS / hold at FF
     - +5.3 / -26.4 ps
     - -3.9 / -28.7 ps (paths across partition edges +0.5 ps)

Own checks on this run: the scan flush passes on all 44 chains (and its
fault fails the chains concerned); the clock report gives the top's port
registers a spread of 57.9 ps at SS (23.2 ps at FF) and the registers as a
whole 257 ps, from the far groups; SLVT 1.86% of cells; the M7 reservation
and the channels pass; the spare kits fail their reach (above). Flat
timing in sta, on every level's final netlist and SPEF, fails setup at SS
by 3.9 ps on ``cfg_valid`` to ``u_config_port.cfg_ready``, which the top's
own run passes by 5.1 ps. The two runs pick different reference registers
for the port budget (the flat run's clock reaches it through clkbuf_top_358,
sign-off's through clkbuf_top_330), and the input's arrival differs by
8.9 ps (1,544.4 against 1,535.5 ps).
