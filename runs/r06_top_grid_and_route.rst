==============================================================
R06: the top's grid rebuilt, M7 over the partitions at global route
==============================================================

This run repeats the top from its power grid to detailed routing with the
scripts of commit 758bdb4, on the partitions' routed views of R04 and R05.
It was stopped after detailed routing, since the router left 12 shorts, and
its fixes went into R07. Timing figures are at SS (setup) and FF (hold), in
func mode with the scan enable free.

The grid
========

Three faults of the R05 grid were found by reading its shapes and the
static drop of R05's sign-off run:

- Every VSS stack from M5 to M8 in the middle band was missing (78 VSS
  stacks against 290 VDD ones). Each stack's M6 pad was as tall as the M8
  strap (1.6 um) and crossed an M6 strap of the other net, so pdngen left
  it out. The VSS mesh of the top's own rows hung on the M1 rails, which
  is where R05's 394% came from.
- The port strips had no M8 of their own, so the port buffers were fed
  along 200 um of M6.
- The stacks' V6 cuts stood 34 nm apart and their M6 pads were 1.6 um tall
  (R05's 4,693 V6.S and 169 M6.W.2 markers).

The grid now puts its M8 straps in the gaps between the M6 strap pairs, in
two sets with a pitch of five M6 periods (27 um), the narrow set also in
each port strip, and cuts the stacks to six V6 cuts at an 80 nm pitch
(M6 pads of 0.45 um). The partitions' stacks use a 100 nm pitch, which
keeps the V8 cuts 60 nm apart. The M5 straps start 1.04 um from the west
edge, clear of the port pins, so the final stage no longer removes rail
stacks there. Shapes of the grid, per net::

   R05: VDD  290 stacks M5-M8, VSS   78
   R06: VDD  628 stacks M5-M8, VSS  628 (M6 pads 0.432 and 0.454 um)
   R06: 19 M8-to-M9 via arrays in each port strip for each net (R05: 1 for VDD in the south strip)

Sign-off now feeds the mesh at a bump array instead of the die edges
(specification, section Power grid and drop).

Global routing over the partitions
==================================

The partitions' masters are typed as core cells for the first global route.
M7 over them becomes available, as the R05 experiment had shown::

   R05  M7   521,834 resource
   R06  M7 2,177,546 resource, 11,680 demand

and the clock step's tree now crosses the partitions on M7. The route still
left 204 overflows (190 congested tiles), all along the south edge: in the
mirrored quadrants 2 and 3, the tile that holds an edge pin lies wholly
inside the partition, which has no capacity there as a core cell. Some of
those port nets were routed into the partition along its M6 supply pins,
which do not block a core cell's area, and the detailed router followed::

   [INFO DRT-0199]   Number of violations = 12.
   Short  net1617 net:VDD  (89.589, 34.240) - (91.307, 34.272) on M6
   ... six port nets between the south strip and quadrants 2 and 3

For R07 only the central partition is typed as a core cell, with M2 to M6
closed inside it 1 um in from its edges, and the quadrants stay blocks.

Timing
======

The clock step balanced the 26 clock gates against the ungated registers
(25 delay buffers ahead of gates) and the tree ended with setup -18.5 ps
and hold -10.2 ps on placement wires. Global routing repaired to::

   TIMING ccu_top grt ss setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 15.9 ps
   TIMING ccu_top grt ff setup WNS 162.9 ps, TNS 0.0 ps, hold WNS 11.1 ps

The routed database, extracted in a session of its own and timed with the
stage's SDC read again after the SPEF, gave setup +18.1 ps at SS and hold
-24.5 ps at SS and -22.5 ps at FF (development script, not sign-off). The
worst hold paths are scan hops between spare flops of different far
groups, whose clock arrivals moved by up to 31 ps from the global-route
estimate::

   spare_48_flop/CLK  global route 422.5 ps   routed 405.7 ps  (FF)
   spare_54_flop/CLK  global route 493.9 ps   routed 525.0 ps  (FF)

So typing the partitions as core cells brought the over-partition clock
onto M7 but did not close the routed hold by itself.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Overflow after global routing
     - 220 (one clock net on M5)
     - 204 (south edge pins)
   * - Router violations
     - 0 after the final stage
     - 12 shorts (stopped here)
   * - Setup at SS, routed
     - +31.0 ps (sign-off)
     - +18.1 ps (own extraction)
   * - Hold, routed
     - -32.8 ps SS, -26.3 ps FF (sign-off)
     - -24.5 ps SS, -22.5 ps FF (own extraction)
   * - VSS stacks M5 to M8
     - 78
     - 628

Not run: ECO, final stage, GDS and sign-off of this run.
