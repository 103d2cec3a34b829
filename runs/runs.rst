====
Runs
====

One row per level and run. Setup slack is at the SS corner in func mode,
with scan flops, clock gates, 5% OCV derates, 10% on the fakeram views and
30 ps of uncertainty. Up to R03 it is on placement wire estimates with ideal
clocks, and hold, overflow and DRC have no figure. From R04 on, a routed
level's figures are sign-off's, on the extracted layout with propagated
clocks, hold at FF in both modes; a level that stopped earlier gives the
flow's figures at the stage it reached. Area is the standard-cell area
without macros; utilization is cells and macros over the core, fill aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - R01
     - 24e4421
     - all
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,556 / 3,451 / 805
     - n/a
   * - R03
     - 882d52b
     - ccu_quadrant
     - placement
     - +84.0
     - 0.0
     - not run
     - not run
     - not run
     - 6,151
     - 50%
   * - R03
     - 882d52b (development run)
     - ccu_central
     - placement
     - +141.7
     - 0.0
     - not run
     - not run
     - not run
     - 4,112
     - 54%
   * - R03
     - 882d52b (development run)
     - ccu_top
     - placement
     - +6.5
     - 0.0
     - not run
     - not run
     - not run
     - 1,544
     - 78%
   * - R04
     - 66bfb80, 0cc4c87, d888e50
     - ccu_quadrant
     - GDS, whole sign-off run (OPEN)
     - -23.1
     - -143.9
     - -5.6 (3 endpoints)
     - 0
     - 0
     - 7,239
     - 52.6%
   * - R04
     - 66bfb80, 0cc4c87, d888e50
     - ccu_central
     - GDS, whole sign-off run (OPEN)
     - +14.4
     - 0.0
     - -8.8 (6 endpoints)
     - 0
     - 0
     - 4,686
     - 54.6%
   * - R04
     - b1d341d
     - ccu_top
     - clock tree (global routing not finished)
     - +8.8 (placement wires)
     - 0.0
     - +7.2 (placement wires)
     - not run
     - not run
     - 1,976
     - n/a
   * - R05
     - 950b86c (ECO to sign-off)
     - ccu_quadrant
     - GDS, whole sign-off run (OPEN)
     - +5.4
     - 0.0
     - -5.6 (3 endpoints)
     - 0
     - 0
     - 7,239
     - 52.6%
   * - R05
     - 950b86c, de6607d, 306970b
     - ccu_top
     - GDS, whole sign-off run (OPEN)
     - +31.0
     - 0.0
     - -26.3 (11 endpoints; -32.8 at SS)
     - 220 (one tree net)
     - 0 (router); 4,862 deck markers in the grid's vias (sampled)
     - 2,040
     - n/a
   * - R06
     - 758bdb4
     - ccu_top
     - detailed routing (stopped)
     - +18.1 (own extraction)
     - 0.0
     - -22.5 (own extraction; -24.5 at SS)
     - 204 (south edge pins)
     - 12 shorts (router)
     - n/a
     - n/a
   * - R07
     - a1371a9, de6607d, 3b63247
     - ccu_top
     - GDS, whole sign-off run
     - +5.1
     - 0.0
     - -28.7 (4 endpoints; -20.5 at SS)
     - 0
     - 0 (router); deck clean in the 303 of 1,512 windows it ran on
     - 2,184
     - n/a
   * - R08
     - fbbe646, 97507e5, 05875b2
     - ccu_quadrant
     - GDS, whole sign-off run (PASS)
     - +14.2
     - 0.0
     - +14.3
     - 0
     - 0
     - 7,548
     - 54.1%
   * - R08
     - fbbe646, 05875b2
     - ccu_central
     - GDS, whole sign-off run (OPEN)
     - +10.6
     - 0.0
     - +0.96
     - 0
     - 0
     - 5,073
     - 55.9%
   * - R09
     - 05875b2
     - ccu_top
     - GDS, whole sign-off run (FAIL)
     - +23.0
     - 0.0
     - -4.5 (1 endpoint; +6.8 at SS)
     - 266 (first route, one scan-enable net over a quadrant)
     - 1 short (router); 1 deck marker in the 303 of 1,512 windows
     - 2,338
     - n/a
   * - R10
     - 6e69545
     - ccu_central
     - GDS, whole sign-off run (OPEN)
     - +8.0
     - 0.0
     - +10.8
     - 0
     - 0 (router); deck clean in the windows it ran on
     - 5,099
     - 56.0%
   * - R10
     - 6e69545
     - ccu_top
     - GDS, whole sign-off run, not recorded (FAIL)
     - +6.4
     - 0.0
     - -4.2 (1 endpoint; +2.8 at SS)
     - 273 (first route, one scan-enable net over a quadrant)
     - 0 (router); 6,032 V6.AUX.1 and 11,596 V7.AUX.1 markers in the 303 of 1,512 windows; a VDD to VSS short
     - 2,435
     - 78.4%
   * - R11
     - d866c3e
     - ccu_top
     - GDS, whole sign-off run (OPEN)
     - +9.0
     - 0.0
     - +4.7 at FF; -4.8 at SS (2 endpoints)
     - 0
     - 0 (router); deck clean in the windows it ran on
     - 2,420
     - 78.4%
   * - R12
     - 0a0b4f2
     - ccu_quadrant
     - GDS, SIGNOFF PASS
     - +9.8
     - 0.0
     - +12.1 (FF)
     - not noted
     - 0 (47 of 231 windows)
     - 7,564.5
     - n/a
   * - R12
     - 0a0b4f2
     - ccu_central
     - detailed routing (not finished)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R13
     - f2f1b1e
     - ccu_quadrant
     - GDS, SIGNOFF PASS
     - +10.2
     - 0.0
     - +10.4 (FF)
     - 0
     - 0 (47 of 231 windows)
     - 7,551.0
     - n/a
   * - R13
     - f2f1b1e
     - ccu_central
     - GDS, whole sign-off run (OPEN)
     - +6.1
     - 0.0
     - +5.3 at FF; -0.37 at SS (1 endpoint)
     - 0
     - 0 (65 of 325 windows)
     - 5,120.7
     - n/a
   * - R14
     - 5c502bc
     - ccu_top
     - GDS, whole sign-off run
     - +3.6
     - 0.0
     - +13.0 at FF, +43.7 at SS
     - 2 congested tiles
     - 0 (router)
     - 2,402.3
     - n/a
   * - R15
     - aeaa3db
     - ccu_top
     - routed ECO, GDS, whole sign-off run (OPEN on levels)
     - +3.1
     - 0.0
     - +13.1 at FF, +26.9 at SS
     - n/a (ECO)
     - 0 (router, DRC deck clean)
     - 2,402.3
     - 78.4%
   * - R15
     - d68d35b
     - ccu_central
     - routed ECO with a whole reroute, GDS, whole sign-off run (FAIL on port-register skew at FF)
     - +1.7
     - 0.0
     - +6.6 at FF, +27.7 at SS
     - n/a (ECO)
     - 0 (router, DRC deck clean)
     - 5,121.2
     - 56.0%

   * - R16
     - e29048d
     - ccu_central
     - routed ECO with a whole reroute, closing stage, GDS, whole sign-off run (PASS)
     - +4.3
     - 0.0
     - +6.0 at FF, +18.3 at SS
     - n/a (ECO)
     - 0 (router, DRC deck clean)
     - 5,121.2
     - 56.0%
   * - R16
     - e29048d
     - ccu_top
     - routed ECO, closing stage, GDS, whole sign-off run (OPEN on levels)
     - +8.6
     - 0.0
     - +6.1 at FF, +26.9 at SS
     - n/a (ECO)
     - 0 (router, DRC deck clean)
     - 2,402.1
     - 78.4%
   * - R17
     - 5ae04e9
     - ccu_top
     - rebuilt from synthesis on the central partition's R16 views, GDS, whole sign-off run (FAIL on levels alone)
     - +57.3
     - 0.0
     - +13.3 at FF, +17.2 at SS
     - 33 edges after global routing, 0 after detailed routing
     - 0 (router, DRC deck clean)
     - 2,347.4
     - 78.3%
   * - R18
     - 30dc0eb
     - ccu_quadrant
     - rebuilt from an empty build folder by ``make signoff``, GDS, whole sign-off run (PASS)
     - +4.3
     - 0.0
     - +16.0 at FF, +25.7 at SS
     - n/a (ECO)
     - 0 (router, DRC deck clean)
     - 7,544.9
     - 54.1%
   * - R18
     - 30dc0eb
     - ccu_central
     - rebuilt from an empty build folder by ``make signoff``, routed ECO with a whole reroute and margins, GDS, whole sign-off run (FAIL on port-register skew 55.1 ps and one pin at 0.3201 ns)
     - +2.1
     - 0.0
     - +6.1 at FF, +25.1 at SS
     - n/a (ECO)
     - 0 (router, DRC deck clean)
     - 5,118.8
     - 56.0%
   * - R18
     - a6147b3
     - ccu_top
     - probe build on the first R18 central views, stopped at global routing (collapsed after the hold repair)
     - -3,207.9 (grt estimate)
     - -46,750.6
     - -438.4 at SS (grt estimate)
     - 0 edges after the first route; 3,075 congested tiles after the incremental routes
     - n/a
     - 2,405.2
     - n/a
   * - R18
     - 30dc0eb
     - ccu_top
     - rebuilt on the R18 partitions by ``make signoff``, GDS, whole sign-off run (FAIL on levels alone, which reads the central partition's failing run)
     - +37.8
     - 0.0
     - +6.2 at FF, +5.3 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 2,373.2
     - 78.3%
   * - R19
     - 1549a0f
     - ccu_quadrant
     - rebuilt from an empty build folder with spare output stubs, GDS, whole sign-off run (FAIL on DRC alone: 35 M2.S.6 markers at the stubs)
     - +13.4
     - 0.0
     - +15.0 at FF, +18.1 at SS
     - n/a (ECO)
     - 0 (router); 35 deck markers (M2.S.6)
     - 7,542.2
     - 54.1%
   * - R19
     - 1549a0f
     - ccu_central
     - rebuilt from an empty build folder with the owed retry, stubs and the compare margin, routed ECO with a whole reroute, GDS, whole sign-off run (FAIL on DRC, 52 M2.S.6 markers at the stubs, and hold at FF after the reroute); compare path +98.3 ps
     - +10.6
     - 0.0
     - -45.6 at FF (miss), -3.0 at TT, +24.6 at SS
     - n/a (ECO)
     - 0 (router); 52 deck markers (M2.S.6)
     - 5,167.4
     - 56.2%
   * - R20
     - 1dffa84
     - ccu_quadrant
     - from global routing on the R19 tree with each spare output routed to the next kit member, GDS, whole sign-off run (PASS)
     - +2.7
     - 0.0
     - +13.5 at FF (shift; func +16.8), +26.7 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 7,545.5
     - 54.1%
   * - R20
     - 1dffa84
     - ccu_central
     - from global routing on the R19 tree with the spare output chain and the ECO's clock split at the pins, routed ECO with a whole reroute, GDS, whole sign-off run (PASS); compare path +98.4 ps
     - +15.1
     - 0.0
     - +3.0 at FF (shift; func +12.4), +21.2 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 5,180.3
     - 56.2%
   * - R20
     - 1dffa84
     - ccu_top
     - rebuilt from synthesis on the R20 partitions by ``make signoff``, routed ECO moving two repair buffers into a kit's reach, GDS, whole sign-off run (FAIL on electrical alone: two slew pins at 0.3275 and 0.3258 ns against 0.32 ns)
     - +40.9
     - 0.0
     - +11.4 at FF, +16.0 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 2,230.0
     - 78.2%
   * - R21
     - 9ff19bf
     - ccu_top
     - closing stage on the R20 ECO database splitting the one net over the slew limit with a new buffer, GDS, whole sign-off run (PASS); ``make signoff`` 18 of 18
     - +40.9
     - 0.0
     - +11.4 at FF, +16.0 at SS
     - n/a (closing stage)
     - 0 (router, DRC deck clean)
     - 2,230.3
     - 78.2%
   * - R22
     - 0e2695d (through the ECO: 225fe0a)
     - ccu_quadrant
     - from an empty build folder on a new machine, routed ECO by swaps alone, closing stage with no change (``spare_18_flop/SE`` +11.9 ps), GDS, whole sign-off run (PASS)
     - +9.4
     - 0.0
     - +11.8 at FF (shift; func +14.5), +32.1 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 7,543.5
     - 54.1%
   * - R22
     - 0e2695d (through the ECO: 225fe0a)
     - ccu_central
     - from an empty build folder on a new machine, routed ECO with a whole reroute, closing stage timing ``scan_enable`` (ten SE pins from -19.6 to +1.1 ps) with ten delay cells and a whole reroute, GDS, whole sign-off run (FAIL on one clock pin's slew, 62.9 ps at TT); two closing runs before it stopped with ``DRT-1231``
     - +36.8
     - 0.0
     - +8.2 at FF (shift; func +10.1), +17.4 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 5,160.1
     - 56.1%
   * - R23
     - 3593a1c (sign-off at bbc04a5)
     - ccu_quadrant
     - closing stage in rounds on the R22 ECO database, no change; whole sign-off run from a clean clone (PASS)
     - +9.4
     - 0.0
     - +11.8 at FF (shift; func +14.5), +32.1 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 7,543.5
     - 54.1%
   * - R23
     - 3593a1c (sign-off at bbc04a5)
     - ccu_central
     - closing stage in rounds on the R22 ECO database: ten delay cells and a clock buffer for the slow leaf, one whole reroute, judged clean; whole sign-off run from a clean clone (PASS, clock slew 49.6 ps)
     - +30.4
     - 0.0
     - +8.4 at FF (shift; func +10.4), +16.9 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 5,160.3
     - 56.2%
   * - R23
     - bbc04a5
     - ccu_top
     - built from its floorplan on the R23 partition views inside ``make signoff`` from a clean clone: routed ECO with two cells, closing stage with no change, whole sign-off run (PASS); flat timing and the scan flush pass; ``make signoff`` 18 of 18
     - +33.3
     - 0.0
     - +6.9 at FF (func and shift), +12.0 at SS
     - 0 congested tiles after global routing
     - 0 (router, DRC deck clean)
     - 2,285.3
     - 78.3%

Records:

- ``r01_first_synthesis.rst``: cell counts at the first synthesis and the
  choice of two L1 banks.
- ``r02_netlist_read_mismatch.rst``: the mutation check's netlist run, a
  part-select that Verilator misread in Yosys's written Verilog, and its fix.
- ``r03_placement.rst``: placement of every level, with the layout pictures
  and the worst paths.
- ``r04_first_pass.rst``: clock trees (the SDC read again after the tree,
  HB delay cells for hold, the top's partition clocks matched to its
  registers), routing, the routed ECO, and the partitions' whole sign-off
  runs, with the layout pictures.
- ``r05_top_routed.rst``: the routed ECO by Vt swaps on the quadrant, the
  top's clock (far registers on their own paths, matching by a measured
  stage delay), the top's global and detailed routing, and its whole
  sign-off run, with the layout picture.
- ``r06_top_grid_and_route.rst``: the top's grid rebuilt (VSS stacks, port
  strips, via spacing), the central partition's M7 opened to the global
  router, and the shorts that typing the quadrants as core cells caused.
- ``r07_top_second_pass.rst``: split cuts under the partitions' stacks, M8
  over the partitions, the ECO's reference register, and the top's second
  whole sign-off run with the layout picture; the rerouting ECO tried on
  the partitions.
- ``r08_partitions_second_pass.rst``: scan port buffers, a branch level in
  the scan-enable tree, far tree loads moved to nearer leaves, SRAM inputs
  repaired for hold with extra uncertainty, slew swaps in the routed ECO,
  and both partitions' whole sign-off runs (the quadrant signed off), with
  the layout pictures.
- ``r09_top_third_pass.rst``: the top's grid with wider M9 straps and
  three-cut stack columns, the central partition's LEF from its own shapes,
  the top's tree wire repair after the far registers, targeted hold
  uncertainty, and the top's whole sign-off run, with the layout picture.
- ``r10_third_round.rst``: the port-register step in the tree, a slew margin
  at every level, the top's M8 feed bars over the partitions' pins, kits
  fixed and added after the top's tree, the central partition's third pass
  and whole sign-off run, and the top's unrecorded run with the grid faults
  it showed.
- ``r11_top_fourth_pass.rst``: core straps cut at the partitions' edges,
  column pads that cover their cuts, clock buffers kept apart, and the
  top's whole sign-off run (OPEN), with the layout picture; the quadrant's
  third pass.
- ``r12_rebuild_from_empty.rst``: ``make signoff`` started from an empty
  build folder; the quadrant rebuilt to GDS and SIGNOFF PASS, the central
  partition still in detailed routing and the top not started when the
  record was written.
- ``r13_partitions_fourth_pass.rst``: hold repaired at the tree stage, the
  port-register step with a measuring round, the routed ECO's clock swaps
  for late port registers and slow leaves, both partitions' whole sign-off
  runs (quadrant PASS, central OPEN on two small misses), with the layout
  pictures.
- ``r14_top_fifth_pass.rst``: the top on the R13 views, with the late
  chains trimmed and the fill request link's constant bit; slack, flat
  timing and the scan flush pass, port-register skew misses at FF, with
  the layout picture.
- ``r15_routed_eco_corners_and_reach.rst``: the routed ECO judging port
  registers at SS and FF, moving repair cells into a spare kit's reach and
  rerouting with the old fillers kept; the top's whole sign-off run (OPEN
  on levels alone) and flat timing's new setup miss, with the layout
  picture; the central partition's reroute.
- ``r16_closing_stage_and_input_paths.rst``: a far port register moved to
  a sibling leaf, hold buffers taken off the top's input paths, and the
  closing stage of Vt swaps after the ECO; the central partition's SIGNOFF
  PASS, the top's whole run (OPEN on levels) and flat timing at -22.8 ps,
  with the layout pictures.
- ``r17_top_on_central_r16.rst``: the fill request FIFO with the pin
  selecting at the flops (after the freeze, proven equivalent), the routed
  ECO's swaps on input paths under the margin, and the top rebuilt on the
  central partition's R16 views to GDS, with its whole sign-off run, flat
  timing and the layout picture.
- ``r18_rebuild_on_new_machine.rst``: ``make signoff`` from an empty build
  folder completed end to end for the first time (quadrant PASS, central
  FAIL on port-register skew and one slew pin, top FAIL on levels alone,
  flat timing and scan flush pass), the reroute margins and closing slew
  round, and the top's global routing collapse on a probe build, with the
  layout pictures.
- ``r19_livelock_stubs_margin.rst``: both partitions rebuilt with the L1
  bank's owed retry, M2 stubs on the spare outputs, the compare margin in
  the flow and ``scan_enable`` timed in shift mode; the stubs' first two
  routing attempts (ODB-0369, then M2 shorts) and the special wires that
  routed clean; the quadrant fails only the DRC deck, at the stubs, and the
  central partition the deck and hold at FF after its whole reroute, with
  the compare path at +98.3 ps.
- ``r20_spare_chain.rst``: every spare gate output routed to an input of
  the next kit member in place of the special-wire stubs, and the routed
  ECO's clock split measured at the pins; both partitions rebuilt from
  global routing end SIGNOFF PASS, the top FAIL on two slew pins after the
  ECO's kit-reach move, flat timing and scan flush pass, with the layout
  pictures.
- ``r21_slew_buffer.rst``: the cause of R20's top slew miss (the kit-reach
  move lengthened a net's M2 by 31 um), a double-width reroute that the
  router could not finish, and the closing stage's split of the net with a
  new buffer; the top ends SIGNOFF PASS and ``make signoff`` 18 of 18, with
  the top's layout picture.
- ``r22_scan_enable_hold.rst``: both partitions rebuilt from an empty
  build folder; the cause of the central partition's shift hold miss at
  FF (``scan_enable`` had no input delay wherever the flow repaired or
  judged hold), the closing stage's delay cells and the router's
  ``DRT-1231`` stops before its whole reroute; the quadrant PASS, the
  central partition's hold met and one clock pin's slew missed, with the
  layout pictures.
- ``r23_closing_rounds.rst``: the slow clock leaf traced to the routed
  ECO's own reroute, the closing stage judging every item after each of
  its reroutes in up to three rounds, clock-pin slew at TT among them; both
  partitions SIGNOFF PASS, the top built on their views and ``make
  signoff`` from a clean clone, with the layout pictures.
