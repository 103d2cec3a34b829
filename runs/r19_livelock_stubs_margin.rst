===================================================================
R19: livelock mend, spare output stubs, compare margin, scan enable
===================================================================

This run lays out the changes of commits 71787ca to 0eb0ccb, all three
levels again from an empty build folder (the machine's build cache was
gone):

- 5133422: the L1 bank starts no fill after a demand fill's write until the
  launcher's lookup has passed the compare stage again (the livelock of a
  set wanted by more lines than it has ways). The bench's new
  ``contended_set`` run fails on the earlier RTL (``8 loads accepted, 0
  finished after 8000 cycles``) and passes with the mend.
- 71787ca, 01c5c7f: every spare gate output gets a V1 cut and an M2 stub
  just before detailed routing and again before an ECO reroute, and the
  spare check fails a kit pin without a cut on its own M1 shape.
- 71787ca: while the flow repairs, every endpoint reached from an L1 tag
  macro of the central partition takes 50 ps of setup uncertainty above the
  SDC's 30 ps, and ``scripts/run_compare_margin.sh`` measures those paths
  at SS on the sign-off netlist and parasitics.
- 71787ca: shift mode leaves ``scan_enable`` free, so that its 2,000 ps
  budget is timed, and the partitions' timing views are written with it
  free.

The partitions were built side by side from two work trees, the quadrant
with 8 threads and the central partition with 7, detailed routing with 8
each.

Spare output stubs
==================

The first routing of both partitions stopped at once: the kit cells are
dont_touch, which bars any new connection::

   [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_38_ao22

01c5c7f lifts the flag for the connection. The second routing drew 273
stubs in the quadrant and 350 in the central partition as ordinary wires
of single-pin nets, and the router then stalled on shorts at M2::

   [INFO DRT-0199]   Number of violations = 23.
   Viol/Layer          M2     M3
   Metal Spacing        0      2
   Short               21      0

The central partition stayed at 23 violations through its fifth pass and
the quadrant at 36 after its seventh, so both runs were stopped. On a small
test block the same stubs had routed clean, with nothing near them. In
1549a0f the stubs are special wires, which the router treats as fixed
shapes, as it does the supply straps. The spare check reads special wires
too, and its stub fault removes them.

The third routing, with special wires, routed both partitions clean
(``ROUTE ccu_quadrant: 0 router violations`` after 6,268 s of detailed
routing, the central partition after 4,626 s).

Quadrant
========

Stage times from the flow's logs::

   STAGE ccu_quadrant cts 298.8 s
   STAGE ccu_quadrant grt 516.7 s
   STAGE ccu_quadrant route 6281.8 s
   STAGE ccu_quadrant eco 171.3 s
   STAGE ccu_quadrant close 131.8 s
   STAGE ccu_quadrant final 81.6 s

The routed ECO repaired setup with Vt swaps alone and needed no rerouting::

   TIMING ccu_quadrant eco before ss setup WNS -91.4 ps, hold WNS 32.7 ps
   ECO ccu_quadrant: swap round 0, 73 endpoints under 2 ps and 0 input-port endpoints under 0 ps, 409 cells to SLVT, setup WNS 13.4 ps at SS
   ECO ccu_quadrant: no rerouting, 0 misses left

Its whole sign-off run (``signoff run signoff/ccu_quadrant.toml --record``)
passed every check but the DRC deck::

   FAIL  drc          3 of 4 items passed, 532 s
         fail rule/M2.S.6: 35 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (130.35, 91.90) in ccu_quadrant, (129.50, 91.90) in ccu_quadrant, (128.74, 91.94) in ccu_quadrant and 32 more; stock blocks have none
   SIGNOFF FAIL ccu_quadrant (not signed off): 26 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every one of the 40 marker shapes in the deck's reports touches a spare
output stub (measured against the stubs' special wires of the final
database), mostly beside the AOI22, OAI22 and NOR2 of a kit, whose pins
stand close together. The router keeps the stubs clear of shorts and
ordinary spacing, but nothing it checks kept their corners 20 nm from
the corners of neighbouring M2. This is a regression of the stubs alone;
R18, without them, ended SIGNOFF PASS. The stubs need a shape that the
router judges, for example an ordinary two-pin net from each output to a
spare input of its kit, which the router then routes and checks like any
other net. That needs another routing of every level and was not done in
this run.

Shift mode now times ``scan_enable``: all 7,203 scan flops are its port
registers, with shift setup +7,311.8 ps and hold +18.1 ps at SS.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - R18
     - R19
   * - Setup at SS / TT / FF (ps)
     - +4.3 / +243.9 / +291.6
     - +13.4 / +255.5 / +315.0
   * - Hold at SS / FF (ps)
     - +25.7 / +16.0
     - +18.1 / +15.0
   * - Port-register skew, worst corner (ps)
     - 34.0
     - 36.1 (FF)
   * - Clock slew (ps)
     - 48.1
     - 48.2
   * - IR drop, worst rail
     - 0.96%
     - 0.96%
   * - SLVT share of cells
     - 1.74%
     - 1.16%
   * - Spares: area, farthest cell
     - 0.52%, 17.3 um
     - 0.52%, 17.3 um
   * - Kit pins reaching M2 through V1
     - not measured
     - 1,248 of 1,248
   * - DRC deck (47 of 231 windows)
     - clean
     - 35 M2.S.6 markers at stubs
   * - Utilization, power (TT)
     - 54.1%, 39.2 mW
     - 54.1%, 39.2 mW

The first run of our spare check on the final database failed 114 pins of
the kits' scan flops (D, SE and SI). SDFHx1 brings those pins up to M2
itself, through its own V1, so the router joins them on M2 with no cut of
its own; 9a6c159 counts a pin with an M2 shape of the cell as stubbed. The
check then passed all 1,248 kit pins, and its fault, which removes one
kit's NAND2 stub, fails it (``1247 of 1248``). The layout checks (SLVT
share, spares, drop split) and the floorplan check pass.

.. image:: images/ccu_quadrant_r19.png

Central partition
=================

Stage times from the flow's logs::

   STAGE ccu_central cts 222.3 s
   STAGE ccu_central grt 431.9 s
   STAGE ccu_central route 4636.8 s
   STAGE ccu_central eco 4788.7 s
   STAGE ccu_central close 104.5 s

The flow's compare margin found 80 endpoints reached from the four L1 tag
macros and gave them 50 ps of extra setup uncertainty at every repair
stage. The flow's own figures, which include that margin, were::

   MARGIN ccu_central: 80 endpoints of the L1 tag macros held to 50 ps of setup slack
   TIMING ccu_central cts ss setup WNS 8.0 ps, hold WNS 27.5 ps
   TIMING ccu_central grt ss setup WNS -0.1 ps, TNS -0.1 ps, hold WNS 33.5 ps
   TIMING ccu_central eco before ss setup WNS -59.7 ps, hold WNS 31.7 ps
   TIMING ccu_central eco swapped ss setup WNS 18.9 ps, hold WNS 31.7 ps
   TIMING ccu_central eco swapped ff setup WNS 259.1 ps, hold WNS 13.5 ps
   ECO ccu_central: 6 misses left after the swaps, repaired with rerouting
   TIMING ccu_central eco after ss setup WNS 10.6 ps, hold WNS 30.4 ps
   TIMING ccu_central eco after ff setup WNS 258.8 ps, hold WNS -37.6 ps

The rerouting repair added two clock buffers for three sinks more than
15 um from their leaf buffers and moved 23 repair buffers (``wire14828``
and others) back within 18 um of a whole kit. The whole reroute on the
guides that follows it then ended with no violation, but took hold at FF
from +13.5 to -37.6 ps, which the closing stage left as it was. The whole
sign-off run::

   FAIL  slack        32 of 36 items passed, 145 s
   FAIL  drc          3 of 4 items passed, 471 s
         fail rule/M2.S.6: 52 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (20.35, 42.52) in ccu_central, (19.27, 42.49) in ccu_central, (19.50, 42.26) in ccu_central and 49 more; stock blocks have none
   SIGNOFF FAIL ccu_central (not signed off): 23 passed; failed: drc, slack, clocks, electrical

   hold/func/FF: -0.045598 ns (at least 0), u_fill_response.fill_data[217]$_DFFE_PP_/QN to g_bank[0].u_bank.g_data[0].u_high.u_macro/wd_in[89]; 152 of 12800 endpoints miss, by 2.501 ns in all
   hold/func/TT: -0.003044 ns (at least 0), same path; 2 of 12800 endpoints miss

The clocks and electrical checks failed only on the two pending rows of
R18, which no longer match a miss (port-register skew is 36.9 ps, and no
pin is over the slew limit); the rows are removed. The hold misses are the
fill response registers' paths into the L1 data macros' write data, whose
macro pins need about 50 ps of hold. Why the reroute moved them by 50 ps
was not studied. The DRC markers are the stubs' corner spacing, as in the
quadrant.

The compare margin, measured on the sign-off netlist and SS parasitics
(``scripts/run_compare_margin.sh``)::

   PATH +98.3 g_bank[1].u_bank.g_tag[1].u_tag.u_macro/rd_out[26] -> _49083_/ENA
   PATH +120.8 g_bank[1].u_bank.g_tag[1].u_tag.u_macro/rd_out[26] -> g_bank[1].u_bank.result_mark$_DFFE_PP_/D
   PATH +120.8 g_bank[0].u_bank.g_tag[1].u_tag.u_macro/rd_out[23] -> g_bank[0].u_bank.g_data[1].u_low.u_macro/ce_in
   PASS compare_margin: worst setup slack at SS over 96 endpoints reached from 4 L1 tag macros is +98.3 ps (at least 50 ps), at _49083_/ENA

and with every capacitance of those parasitics multiplied by 30 it fails
(``-6408.3 ps``). Its first two runs ended in a segmentation fault of sta
inside ``report_checks -from`` the tag macros' clock pins after the verdict
lines had been computed, so the script now prints the five worst paths
itself and writes no full report. The check counts 96 endpoints, and the
flow's margin the 80 capture clock pins behind them, since several pins of
a data macro share its clock pin.

.. list-table::
   :header-rows: 1

   * - Central partition
     - R18
     - R19
   * - Setup at SS / TT / FF (ps)
     - +2.1 / +208.2 / +275.6
     - +10.6 / +207.0 / +262.0
   * - Hold at SS / TT / FF (ps)
     - +25.1 / +20.0 / +6.1
     - +24.6 / -3.0 / -45.6
   * - Port-register skew, worst corner (ps)
     - 55.1 (FF, miss)
     - 36.9 (SS)
   * - Slew
     - one pin at 0.3201 ns (miss)
     - none over
   * - L1 compare path at SS (ps)
     - not measured
     - +98.3
   * - Kit pins reaching M2 through V1
     - not measured
     - 1,600 of 1,600
   * - DRC deck (65 of 325 windows)
     - clean
     - 52 M2.S.6 markers at stubs
   * - SLVT share, spares
     - 0.42%, 0.90%, 17.9 um
     - 0.54%, 0.97%, 18.4 um
   * - IR drop, utilization, power (TT)
     - 1.02%, 56.0%, 67.9 mW
     - 1.02%, 56.2%, 67.9 mW

Our own layout checks (SLVT share, spares with the stubs, drop split) and
the floorplan check pass on the central partition's final database.

.. image:: images/ccu_central_r19.png

Not run
=======

- The top: not rebuilt on the R19 partitions, so no top sign-off, flat
  timing or scan flush on the current RTL, and the top's kits have no
  stubs yet.
- ``make signoff`` end to end on the current scripts.
- The DRC deck ran on 47 of the quadrant's 231 windows and 65 of the
  central partition's 325, as it draws them.
