=================================================================
R22: partitions from an empty build folder, scan_enable hold
=================================================================

A ``make signoff`` from a clean checkout of e14b95d ends with the central
partition's shift-mode hold at FF under zero::

   ccu_central:slack:hold/shift/FF: -0.005253 ns (at least 0), scan_enable to spare_7_flop/SE; 2 of 18643 endpoints miss, by 0.006108 ns in all

This run rebuilt both partitions on a new machine, from an empty build
folder, to find the cause and lay out the fix. The stages up to the routed
ECO ran with ``make eco-LEVEL`` (``FLOW_THREADS=4``, ``ROUTE_THREADS`` 8 by
default, both partitions side by side) on the scripts of 225fe0a, whose
stages up to the ECO differ from e14b95d in comments alone. The closing
stage and everything after it ran with ``make gds-LEVEL`` and
``make abstract-LEVEL`` at 0e2695d. The top was not rebuilt.

Cause
=====

The functional SDC holds ``scan_enable`` at 0 by case analysis and gives
the port no input delay. Every hold repair and hold judgement in the flow
(the tree and global-routing stages, the routed ECO, the closing stage)
frees ``scan_enable`` first, which times the shift paths into the SI pins,
but a port with no input delay starts no path: the paths from
``scan_enable`` to the SE pins and the clock-gate test pins were never
timed before sign-off, which times them in shift mode against a minimum
delay of zero at the mean clock arrival. A spare kit's flop sits late on
its clock leaf, so its SE pin is the first to miss.

On this build the closing stage, with the port given shift mode's minimum
delay, read 10 SE pins under 4 ps at SS or FF, the worst two at spare
flops::

   CLOSE ccu_central: hold at spare_7_flop/SE -19.6 ps, close_hold_114848 (HB3xp67_ASAP7_75t_L) put in front of it at (21.708, 43.740), 10.9 ps before routing
   CLOSE ccu_central: hold at spare_0_flop/SE -15.0 ps, close_hold_214849 (HB2xp67_ASAP7_75t_L) put in front of it at (16.902, 48.060), 6.4 ps before routing
   CLOSE ccu_central: hold at u_table.slot_bound[13]$_SDFFE_PN0P_/SE -3.0 ps, close_hold_314850 (HB1xp67_ASAP7_75t_L) put in front of it at (13.716, 63.720), 11.5 ps before routing
   ... seven more binding-table flops, from -3.4 to +1.1 ps

The miss is the same path as in the clean checkout's sign-off, but 14 ps
deeper: the two builds of the central partition are not the same layout.
Sign-off was not run on this build's database before the fix. On the
quadrant the closing stage's reading and sign-off's agree to 0.1 ps
(``spare_18_flop/SE``, +11.9 ps in the stage, +11.8 ps at FF in sign-off).

Fix
===

225fe0a: the closing stage gives ``scan_enable`` shift mode's minimum
delay (no maximum, which would read as a setup miss against the 1 ns
clock), so every hold it judges includes those paths. Each register or
clock-gate input still under 4 ps of hold at SS or FF, with at least 100 ps
of setup slack, gets an HB delay cell of its own, the smallest of HB1 to
HB4 that brings it 2 ps over the target before routing, in the nearest run
of fill within 3 um of rows. The slew buffers of R21 now use the same
placement and routing code. The comments of the hold repair and the routed
ECO say what they time.

Three closing runs stopped in the detailed router and were dropped::

   [ERROR DRT-1231] Pin u_fill_response.middle_data\[209\]$_DFFE_PP_/SE does not have access point

The first (225fe0a) had the delay cells against their neighbours. The
second (151ea05) kept two sites of fill at either end of each cell. The
third, a try that was not committed, also made the access points again
with ``pin_access`` first. Each stopped on the same pin, on a scan-enable
leaf net that none of the changes touched, 22 um from the nearest new
cell. 0e2695d routes the whole level again on its guides
where the level's ``ECO_REROUTE`` is ``all``, as the routed ECO does for
the central partition, with the ECO's thread count.

Results
=======

Central partition
-----------------

The closing stage of 0e2695d put in the ten delay cells, routed the whole
partition again and judged it on a new extraction::

   CLOSE ccu_central: every wire taken out, 39409 nets routed again on their guides
   ROUTE ccu_central: 0 router violations after the hold cells
   CLOSE ccu_central: 10 hold delay cells, setup WNS 22.1 ps at SS, hold WNS 6.1 ps, was -19.6 ps
   CLOSE ccu_central: slew round, 2 pins over the limit, 1 drivers of 1 to SLVT, 0 slew misses left, setup WNS 22.1 ps, hold WNS 6.1 ps
   STAGE ccu_central close 3743.5 s

The router started from 13,267 markers and ended clean. The whole sign-off
run (``--record``) passes every timing item, shift hold at FF among them,
and fails the clock slew limit on one pin::

   slack hold/shift/FF: 0.008154 ns (at least 0), scan_enable to spare_17_flop/SE
   slack hold/func/FF: 0.010069 ns (at least 0), g_bank[1].u_bank.fill_tag_word[17]$_DFFE_PP_/QN to g_bank[1].u_bank.fill_tag_word[15]$_DFFE_PP_/SI
   fail slew/func/TT: 62.937 ps (at most 60), u_fill_request.fill_req_valid$_SDFF_PN0_/CLK; 1 of 5759 pins over
   SIGNOFF FAIL ccu_central (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slow pin is the fill-request port register, 57 um west of its leaf
buffer ``clkbuf_leaf_18_clk_regs`` (a BUFx8 that is SLVT already); the
other ten sinks of that leaf read 44 to 45 ps at SS, and this one 71.3 ps,
so the wire sets it. The routed ECO judges clock slew (70 ps at SS) and
splits far sinks off a slow leaf, but only before its own whole reroute,
and the closing stage does not judge it. This record first put the long
wire down to the closing stage's reroute. Read again in R23, the ECO's own
database already had this pin at 72.6 ps at SS and 64.1 ps at TT, and the
ECO's log counts two slow leaves after its reroute, which it left as they
were. A split needs one more whole reroute of the partition, about an
hour, and was not run. The miss stands in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Central
     - R20
     - R22
   * - Verdict
     - PASS (27 passed)
     - FAIL (clocks: one clock pin's slew)
   * - Setup at SS / TT / FF (ps)
     - +15.1 / +225.1 / +264.8
     - +36.8 / +261.0 / +324.8
   * - Hold at SS / TT / FF, func (ps)
     - +21.2 / +21.8 / +12.4
     - +17.4 / +18.6 / +10.1
   * - Shift hold at FF (ps)
     - +3.0
     - +8.2 (``scan_enable`` to ``spare_17_flop/SE``)
   * - Port-register skew, worst corner (ps)
     - 38.1 (SS)
     - 45.6 (SS)
   * - Clock slew at TT (ps)
     - 49.0
     - 62.9 (miss)
   * - Worst data slew, SS / FF (ns)
     - 0.2927 / 0.2942
     - 0.302 / 0.2583
   * - IR drop, worst rail
     - 1.02%
     - 1.02%
   * - DRC deck markers judged (65 of 325 windows)
     - 0
     - 0
   * - Cell area, power (TT)
     - 5,180.3 um2, 67.9 mW
     - 5,160.1 um2, 67.9 mW

Our own checks on the central partition's final database pass: SLVT 163
of 38,375 cells (0.42%); 50 kits at 0.97% of cell area, farthest cell
18.4 um, all 1,600 kit pins on M2 through a V1 cut; the drop split
(1.02%). The L1 compare path keeps +101.6 ps of setup slack at SS over its
96 endpoints (``scripts/run_compare_margin.sh`` on this run's sign-off
netlist and parasitics; its fault was not run again). Utilization, cells
and macros over the core with fill aside, is 56.1% (R20 56.2%).

Layout pictures: ``images/ccu_quadrant_r22.png``,
``images/ccu_central_r22.png``.

Quadrant
--------

The quadrant's closing stage read ``spare_18_flop/SE`` at +11.9 ps and
changed nothing, so its databases are the ECO's. Its whole sign-off run
(``--record``) passes::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures lie close to R20's, which was built from R19's trees: cell
area 7,543.5 against 7,545.5 um2 and wire length 475,396 against
475,398 um.

.. list-table::
   :header-rows: 1

   * - Quadrant
     - R20
     - R22
   * - Setup at SS / TT / FF (ps)
     - +2.7 / +236.5 / +283.6
     - +9.4 / +248.4 / +320.2
   * - Hold at SS / TT / FF, func (ps)
     - +30.6 / +28.0 / +16.8
     - +32.1 / +29.8 / +14.5
   * - Shift hold at FF (ps)
     - +13.5
     - +11.8 (``scan_enable`` to ``spare_18_flop/SE``)
   * - Port-register skew, worst corner (ps)
     - 36.9 (SS)
     - 38.6 (SS)
   * - Clock slew (ps)
     - 47.7
     - 47.6
   * - Worst data slew, SS / FF (ns)
     - 0.3046 / 0.2998
     - 0.2945 / 0.3057
   * - IR drop, worst rail
     - 0.78%
     - 0.78%
   * - Power (TT)
     - 39.2 mW
     - 39.2 mW

Our own checks on the quadrant's final database pass: SLVT 877 of 53,241
cells (1.65%); 39 kits at 0.52% of cell area, farthest cell 17.3 um, all
1,248 kit pins on M2 through a V1 cut; the drop split (0.78%).
Utilization is 54.1%, as in R20.

Stage times
===========

From the flow's logs (global routing with 4 threads, detailed routing and
the ECO with 8 each, side by side)::

   STAGE ccu_quadrant grt 603.2 s
   STAGE ccu_quadrant route 4901.6 s
   STAGE ccu_quadrant eco 161.4 s
   STAGE ccu_central grt 434.3 s
   STAGE ccu_central route 3181.8 s
   STAGE ccu_central eco 4197.2 s

Not run
=======

The top was not rebuilt on these partitions, so its level, flat timing
across the hierarchy and the scan flush were not run on R22; their latest
figures are R21's, laid out on the R20 partitions. ``make signoff`` has not
run end to end on the scripts of 0e2695d.
