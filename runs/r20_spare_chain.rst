==========================================================
R20: spare output chain, clock split at the pins, rebuild
==========================================================

This run lays out the flow changes of 1dffa84 on every level, with
``make signoff SIGNOFF_RECORD=1`` (``ROUTE_THREADS=7``, ``THREADS=4``) in a
work tree at fa24cd3, with ``signoff/pending`` and the spare fault script
as in d66040d. The build folder of R19 was still there, so every stage
whose inputs had not changed was reused: both partitions restarted at
global routing, from the R19 tree databases; the top restarted at
synthesis, since its partitions' views changed.

- Each spare gate's output drives one tied input of the next member of its
  kit (NAND2, NOR2, INV, AOI22, OAI22, XOR2, AO22, then the kit flop's D),
  as an ordinary net made before global routing. The router brings both
  ends up through V1 to M2 under the deck's rules. This replaces R19's
  output stubs, special wires that the router kept clear of shorts and
  spacing but not of M2.S.6 corner spacing (35 quadrant and 52 central
  markers in R19).
- The routed ECO's clock split measures a sink's distance from its leaf
  buffer at the pins, and places the new buffer at the pins. In R19 it took
  the cells' origins: the clock pin of one L1 data macro lay 6 um from its
  leaf buffer but 84 um above the macro's origin, so the pin was split off
  to a buffer at the origin, and the new wire made the macro's clock 136 ps
  later at FF (found in the R19 sign-off's worst hold path and the R19
  final database). That was the whole of R19's central hold miss at FF
  (-45.6 ps on 152 fill-data paths into the macro's write data).

Partitions
==========

The chain's first global routing stage made the nets::

   SPARES ccu_central: 350 kit outputs chained to the next member's input in 50 kits
   SPARES ccu_quadrant: 273 kit outputs chained to the next member's input in 39 kits

Stage times from the flow's logs (global routing with 4 threads, detailed
routing and the ECO with 7 each, side by side)::

   STAGE ccu_quadrant grt 847.3 s
   STAGE ccu_quadrant route 7138.7 s
   STAGE ccu_quadrant eco 168.8 s
   STAGE ccu_quadrant close 169.8 s
   STAGE ccu_quadrant final 96.0 s
   STAGE ccu_central grt 632.9 s
   STAGE ccu_central route 7057.0 s
   STAGE ccu_central eco 5045.5 s
   STAGE ccu_central close 89.3 s
   STAGE ccu_central final 47.5 s

Both detailed routes ended clean (``0 router violations``); the central
partition's held 17 to 18 violations from its fourth pass into the
stubborn-tile passes before they cleared.

The quadrant's routed ECO repaired setup with Vt swaps alone::

   TIMING ccu_quadrant eco before ss setup WNS -84.8 ps, hold WNS 42.8 ps
   ECO ccu_quadrant: swap round 0, 186 endpoints under 2 ps and 0 input-port endpoints under 0 ps, 982 cells to SLVT, setup WNS 2.7 ps at SS
   ECO ccu_quadrant: no rerouting, 0 misses left

The central partition's ECO again had two slow clock leaves after its
swaps and repaired them with rerouting. Measured at the pins, the leaf of
the data macro's clock now has every sink within 15 um, so its buffer was
sized up in place of a split; one split of two far flops remains. The
whole reroute that follows kept hold::

   ECO ccu_central: 2 misses left after the swaps, repaired with rerouting
   ECO ccu_central: eco_clkbuf_1 takes 2 sinks of clknet_leaf_200_clk_regs more than 15 um from clkbuf_leaf_200_clk_regs
   ECO ccu_central: leaf buffer clkbuf_leaf_31_clk_regs sized up
   ECO ccu_central: every wire taken out, 38800 nets rerouted on their guides
   TIMING ccu_central eco after ss setup WNS 15.1 ps, hold WNS 21.2 ps
   TIMING ccu_central eco after ff setup WNS 264.0 ps, hold WNS 12.4 ps

Whole sign-off runs (``--record``), from the ``make signoff`` logs::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ccu_central: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 47 of the quadrant's 231 windows and 65 of the
central partition's 325, and judged no marker in either.

.. list-table::
   :header-rows: 1

   * - Figure
     - Quadrant R19
     - Quadrant R20
     - Central R19
     - Central R20
   * - Verdict
     - FAIL (drc)
     - PASS
     - FAIL (drc, slack)
     - PASS
   * - Setup at SS / TT / FF (ps)
     - +13.4 / +255.5 / +315.0
     - +2.7 / +236.5 / +283.6
     - +10.6 / +207.0 / +262.0
     - +15.1 / +225.1 / +264.8
   * - Hold at SS / TT / FF, func (ps)
     - +18.1 / n/a / +15.0
     - +30.6 / +28.0 / +16.8
     - +24.6 / -3.0 / -45.6
     - +21.2 / +21.8 / +12.4
   * - Shift: setup at SS, hold at FF (ps)
     - +7,311.8 / n/a
     - +7,309.5 / +13.5
     - +7,100.7 / n/a
     - +7,146.0 / +3.0
   * - Port-register skew, worst corner (ps)
     - 36.1
     - 36.9 (SS)
     - 36.9
     - 38.1 (SS)
   * - Clock slew (ps)
     - 48.2
     - 47.7
     - 48.2
     - 49.0
   * - IR drop, worst rail
     - 0.96%
     - 0.78%
     - 1.02%
     - 1.02%
   * - DRC deck markers judged
     - 35 (M2.S.6)
     - 0
     - 52 (M2.S.6)
     - 0
   * - Utilization, power (TT)
     - 54.1%, 39.2 mW
     - 54.1%, 39.2 mW
     - 56.2%, 67.9 mW
     - 56.2%, 67.9 mW

The quadrant's setup margin is smaller than in R19: the ECO stops swapping
once every endpoint is above 2 ps, and this routing left 186 endpoints
under that (R19: 73), worst u_replay.tag_miss[0] to the L0 data macro's
write data. The central partition's worst shift hold, +3.0 ps at FF, is
``scan_enable`` to a scan flop's SE.

Our own checks on the final databases (``run_layout_checks.sh``,
``check_floorplan.tcl``, ``run_compare_margin.sh``) pass:

- SLVT: quadrant 1,244 of 53,261 cells (2.34% by count, 1.82% by area);
  central 198 of 38,502 (0.51%, 0.45%).
- Spares: quadrant 39 kits, 0.52% of cell area, farthest cell 17.3 um;
  central 50 kits, 0.97%, 18.4 um. Kit pins reaching M2 through a V1 cut
  on the pin or an M2 pin shape of the cell: 1,248 of 1,248 and 1,600 of
  1,600.
- Drop split: quadrant 0.778%, central 1.02% of the worst rail.
- Floorplan and scan: both pass (7,203 and 5,759 flops on chains).
- Compare margin: +98.4 ps at SS over 96 endpoints of the four L1 tag
  macros, worst at a clock gate's enable; on 30-times parasitics the check
  fails at -8,043.9 ps, as it must.

The routed spare faults first could not be built: the chain nets are
dont_touch, and removing a kit member (faults ``sparse`` and ``broken``)
stopped on ``ODB-0372``. d66040d lifts the flag from the removed member's
nets. All four faults then fail the check as they must; ``stubless``,
which takes out the wires of one NAND2 output's chain net, fails it with
``1246 of 1248 ... without: spare_0_nor2/A, spare_0_nand2/Y``.

Layout pictures: ``images/ccu_quadrant_r20.png`` and
``images/ccu_central_r20.png``.

Top
===

The top restarted at synthesis on the new partition views and went to GDS
in 5,277 s (route 2,338 s, ECO 1,621 s). Its kit outputs were chained like
the partitions' (``567 kit outputs chained to the next member's input in
81 kits``), global routing left no congested tile (``TIMING ccu_top grt
ss setup WNS 6.2 ps``), and the detailed route ended clean. The routed ECO
swapped 144 cells to SLVT for the input paths under 40 ps, then moved two
repair buffers into a spare kit's reach and rerouted their four nets::

   ECO ccu_top: wire11703 moved from 48.0 um to 18.0 um of a whole kit
   ECO ccu_top: wire11707 moved from 19.7 um to 17.9 um of a whole kit
   ROUTE ccu_top: 0 router violations after the ECO
   DRV ccu_top eco after: 2 slew and 0 capacitance violations

The first move lengthened the wire of the BUFx24 ``wire11703``'s output
net, and two of its loads went over the 0.32 ns slew limit at TT and FF.
The closing stage swapped the driver to SLVT, which left both pins over,
and took the swap back::

   CLOSE ccu_top: slew round taken back, 2 slew misses with its 1 swaps, setup WNS 42.8 ps, hold WNS 11.4 ps

The top's whole sign-off run fails on that alone::

   FAIL  electrical   9 of 13 items passed, 63 s
         fail slew/func/TT: 1 pins over; worst load_slew7144/A 0.3215 ns (at most 0.32)
         fail slew/func/FF: 2 pins over; worst load_slew7144/A 0.3275 ns (at most 0.32), spare_16_flop/SE 0.3258 ns (at most 0.32)
   SIGNOFF FAIL ccu_top (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The same two pins fail in shift mode. Its levels check passes, reading
both partitions' passing runs. The ECO does not judge slew again after
its kit-reach moves; a repair (a stronger or second driver for the moved
buffer's net, or a move that keeps the net's length) needs another ECO
stage and sign-off run of the top, which did not fit in this run.

.. list-table::
   :header-rows: 1

   * - Top
     - R18
     - R20
   * - Verdict
     - FAIL (levels)
     - FAIL (electrical: 2 slew pins)
   * - Setup at SS / TT / FF (ps)
     - +37.8 / +134.1 / +187.8
     - +40.9 / +148.0 / +203.0
   * - Hold at SS / TT / FF (ps)
     - +5.3 / n/a / +6.2
     - +16.0 / +19.3 / +11.4
   * - Shift setup at SS (ps)
     - ``scan_enable`` held at 1
     - +6,814.5, ``scan_enable`` to a quadrant's pin
   * - Port-register skew, worst corner (ps)
     - 26.0
     - 27.3 (FF)
   * - Clock slew (ps)
     - 48.1
     - 36.4
   * - IR drop VDD / VSS (top's share, at most 1%)
     - 0.90% / 0.76%
     - 0.90% / 0.76%
   * - DRC deck (303 of 1,512 windows)
     - clean
     - clean
   * - Utilization, power for the whole CCU (TT)
     - 78.3%, 234.0 mW
     - 78.2%, 233.7 mW

Our own checks on the top's final database pass: SLVT 183 of 18,573
cells (0.99%); 81 kits at 3.66% of cell area, farthest cell 19.0 um, all
2,592 kit pins on M2 through a V1 cut; channels of 9.544 to 9.936 um; the
M7 reservation; the drop split (0.9%); the floorplan and scan check.

Across the hierarchy, ``scripts/run_flat_timing.sh`` on the R20 netlists
and parasitics passes both modes: func setup +2.7 ps at SS (inside the
quadrants, as alone), hold +16.0 ps at SS and +7.5 ps at FF (quadrant 2's
``q2_req_offset`` inputs); shift setup +6,768.4 ps at SS. The scan flush
passes all 44 chains (36,833 scan flops, each on exactly one chain), and
its fault fails the chains it breaks. ``make signoff`` ended ``17 passed,
1 failed``, the miss being the top's verdict.

Layout picture: ``images/ccu_top_r20.png``.
