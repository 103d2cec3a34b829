=========================================
R04: clock trees, routing and sign-off
=========================================

Every level was taken from placement through clock tree, global and
detailed routing, the routed ECO, extraction and GDS, on the outlines of the
RTL freeze (section Outlines at RTL freeze of the specification). This
record has three parts: the runs on the trial outlines that set the clock
tree and hold repair, the runs on the frozen outlines that reached GDS, and
the sign-off results.

Commits: the partitions' stages up to global routing ran at commit 66bfb80,
their detailed routing with the stage script of commit 0cc4c87, and their
ECO, extraction, GDS, views and sign-off runs at commit d888e50. The changes
to the shared stage scripts in between are guarded to the top and leave the
partitions' stages as they were. The top's stages ran at commit b1d341d. Timing figures are at
SS (setup) and FF (hold) in func mode with the hold repair seeing the shift
paths (scan enable free), on placement or global-route estimates where the
stage says so.

Part 1: the trial outlines
==========================

These runs used the flow of commit 7a3b172 on the outlines of the trial
netlist (quadrant 197.4 x 98.8 um, central 244.9 x 122.6 um). Their
databases did not survive the machine; the figures and the tool's lines
below are those the runs printed.

Clock tree
----------

The tree is built on an M5 wire estimate with BUFx4, BUFx8 and BUFx12 (LVT),
with the SRAM clock pins taken off the clock net beforehand and joined to
the nearest ungated leaf net afterwards. The SDC is read again once the tree
stands, so that the port budgets count from the tree's mean arrival.

The first tree on the central partition kept the budgets on the ideal clock,
and every input port showed a hold miss of up to 480 ps::

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: rst_q$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
          -479.6   slack (VIOLATED)

Reading the SDC again after the tree removed those misses. Hold repair then
found 4,468 endpoints, most of them scan paths from a flop's QN straight to
the next flop's SI, and filled them with 10,077 buffers, because the
platform's HB delay cells fall under the ``*xp*`` rule that keeps small
cells out of the pin-crowded rows. With HB1 to HB4 freed for hold repair
alone and the hold margin at 10 ps instead of 15 ps:

.. list-table::
   :header-rows: 1

   * - ccu_central after the tree
     - hold buffers
     - cells
     - cell area (um2)
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - buffers only, 15 ps margin
     - 10,077
     - 40,557
     - 5,079.0
     - +10.2
     - +10.9
   * - HB delay cells, 10 ps margin
     - 3,245
     - 33,725
     - 4,674.3
     - +10.2
     - +6.2

Global routing
--------------

With layer adjustments of 0.45 (M2), 0.30 (M3) and 0.20 (M4 to M6), the
central partition kept 153 overflows after ten rounds, 53 of them in the
20 um around its first tag macro. With 0.35, 0.20 and 0.10 a copy of the
same database ended at 15, and the committed run had none. Those
adjustments stand in the flow.

Part 2: the frozen outlines
===========================

Partitions
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - ccu_quadrant
     - ccu_central
   * - placed cells (incl. taps)
     - 43,738
     - 33,603
   * - utilization, start / placed
     - 46.4% / 47.3%
     - 52.3% / 52.7%
   * - setup WNS SS, placed (ps)
     - +80.1
     - +124.5
   * - tree: setup SS / hold FF before repair (ps)
     - +28.0 / -79.1
     - -213.0 / -103.1
   * - tree: after repair (ps)
     - -21.8 / +1.4
     - +14.4 / +4.6
   * - cells after the tree
     - 50,069
     - 33,549
   * - global route overflow
     - 0
     - 0
   * - global route: setup SS / hold FF (ps)
     - -0.3 (TNS -0.3) / +1.6
     - +7.2 / +2.6
   * - cells after global route
     - 50,265
     - 33,834

The quadrant's tree-stage miss is the L0 data macro's write data, where hold
repair put two HB4 cells on a path that setup already found short::

   hold9003/Y (HB4xp67_ASAP7_75t_L)          163.8  1280.8 v
   u_lookup.u_data_low.u_macro/wd_in[86] (fakeram7_64x256)
                             -21.8   slack (VIOLATED)

The SRAM's clock comes from a leaf 27 um away, 40 ps ahead of the launching
flop, and the fakeram needs 50 ps of hold, so the path needs the delay at
FF and has none to spare at SS. Repair at global route brought it to
-0.3 ps; the routed ECO takes what is left.

The top's clock
---------------

The top was first placed and clocked on its partitions' global-route views
with the partitions left on the clock net. The tree builder put the five
partition clock pins and the 26 clock gates on one macro tree; the gated link
registers then sat some 200 ps after the partitions' registers::

   Startpoint: u_central (rising edge-triggered flip-flop clocked by clk)
   Endpoint: quadrant_link[3].u_response.out_data[256]$_DFFE_PP_
    200.3  200.3   clock network delay (propagated)
    378.8  579.2 v u_central/link3_rsp_tag[0] (ccu_central)
    780.3  780.3   clock network delay (propagated)
           -199.1   slack (VIOLATED)

Hold repair filled the channels with about 1,000 delay cells each (the top
went from 12,684 placed cells to 18,815), and global routing ended with
2,338 overflows, 1,881 of them in tiles that lie over a partition, where
only M7 is free, and most in the channel between quadrant 3 and the central
partition::

   M2              841199         94253           11.20%             4 /  0 / 1062
   Total          5452975        391927            7.19%            14 /  5 / 2338

The clock step now takes the partitions' clock pins off the net before the
tree, gives each a buffered wire of its own from the clock port (a BUFx12
every 60 um at most along the west strip and the channels, one beside the
pin), and matches the sides at SS: a partition's registers are clocked at
its pin's arrival plus its insertion delay from its view
(``max_clock_tree_path``), the top's at their mean arrival. Delay buffers
went ahead of the register tree until it reached the latest partition, then
ahead of each partition's wire::

   CTS ccu_top: top registers at 465.1 ps, latest partition registers at 732.4 ps
   CTS ccu_top: 10 delay buffers ahead of the register tree, registers at 739.0 ps
   CTS ccu_top: u_quadrant_3 clock pin at 403.2 ps after 1 delay buffers, its registers at about 761.5 ps
   CTS ccu_top: u_central clock pin at 285.9 ps after 7 delay buffers, its registers at about 748.5 ps

On the same placement, the tree stage ended at +9.7 ps setup (SS) and
+7.2 ps hold (FF) with 16,351 cells in place of 18,815, and global routing
with the same adjustments had no overflow::

   Total          5452975        331392            6.08%             0 /  0 /  0

The price is a long insertion delay, about 740 ps at SS on both sides, with
the branches parting at the port, so that little of it is common to a
path's two ends. A shared trunk with the partitions hung where the
arrivals meet would keep more of it common; that is open.

Detailed routing
----------------

Both partitions were routed with the router's default of 64 iterations at
8 threads, on M2 to M6, with fill and decaps placed first. The router's own
count fell as follows (ccu_central, then ccu_quadrant)::

   [INFO DRT-0199]   Number of violations = 13339.      (iteration 0, 17 min)
   [INFO DRT-0199]   Number of violations = 2463.       (iteration 1, 24 min)
   [INFO DRT-0199]   Number of violations = 1805.       (iteration 2, 17 min)
   [INFO DRT-0199]   Number of violations = 0.          (8th stubborn tiles iteration)
   STAGE ccu_central detailed_route 5296.5 s

   [INFO DRT-0199]   Number of violations = 24399.      (iteration 0)
   [INFO DRT-0199]   Number of violations = 6346.       (iteration 1)
   [INFO DRT-0199]   Number of violations = 6044.       (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.          (7th stubborn tiles iteration)
   STAGE ccu_quadrant detailed_route 6149.5 s

Each run took about 19 GB. The first central run reached no violation and
then stopped before writing its database: the stage counted the report's
lines with ``grep -c``, which exits 1 on an empty report. The count is now
taken in Tcl, and the central partition was routed again (4,950 s, the same
result). The quadrant's run had read the stage script before that change,
and was let finish with a ``grep`` on the machine's path that returns 0 for
an empty count; its database is the one the corrected script writes.

The router's antenna check found nothing on either partition::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

Routed ECO
----------

On the extracted routed databases::

   TIMING ccu_quadrant eco before ss setup WNS -23.1 ps, hold WNS 20.2 ps
   TIMING ccu_quadrant eco before ff setup WNS 313.6 ps, hold WNS -5.6 ps
   TIMING ccu_central eco before ss setup WNS 14.4 ps, hold WNS 4.1 ps
   TIMING ccu_central eco before ff setup WNS 291.3 ps, hold WNS -8.8 ps

On the quadrant, repair touched 112 nets, and the router ended its reroute
with a segmentation fault::

   Error: checkConnectivity break, net scan_in[3]
   make: *** [flow/flow.mk:139: build/flow/ccu_quadrant/eco.odb] Segmentation fault

No time was left in this pass to find the net that repair left half wired,
so both partitions went on with ``ECO_REPAIR=0``, which keeps the routed
database as it is. The misses above stand in ``signoff/pending``.

A first sign-off run of both partitions then found thousands of routing and
DRC faults that the router had not reported, for example::

   fail rules/Min_Area/M2: 14129 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 12993 of 'enclosure of V1 by M2 on one side : 5nm'

The ECO stage had written its database after extraction, which drops the
router's patches from the database in memory. A database that the ECO
leaves alone is now the routed one, copied, and with it the partitions'
routing, DRC and LVS checks pass. In the repair path, the patches of nets
that the reroute does not touch still depend on the router putting them
back; that path is open with the segmentation fault above.

The top on the committed flow
-----------------------------

The top ran at commit b1d341d on its partitions' views from global routing
(the final views were not yet written when it started), with the clock step
above and one more change found on the way: the tree builder drove the kit
flops of the south port strip from a buffer in the channel, over 200 um of
wire, and after global routing that flop's clock pin, picked by the SDC as
the reference for every port budget, read::

   352.0  116.3  908.2 ^ spare_39_flop/CLK (SDFHx1_ASAP7_75t_L)
                                  -189.0   slack (VIOLATED)

Registers more than 40 um from their tree buffer now get a buffer beside
them, and the global routing stage reads the SDC again on its estimate, as
sign-off reads it on the extracted layout. The tree stage then ended at
+8.8 ps setup (SS) and +7.2 ps hold (FF) on placement wires, with 16,349
cells, and global routing had no overflow. Hold repair on the router's
estimate then found 689 endpoints, the worst at a port strip kit's scan
input, and added 1,866 delay cells::

   [INFO RSZ-0046] Found 689 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -225.878 | -41833.938 | spare_3_flop/SI
   [INFO RSZ-0032] Inserted 1866 hold buffers.

The incremental global route that follows was still working through
congestion after more than 40 minutes when this pass had to be recorded,
so the top has no routed database, GDS or sign-off run yet. The hold
repair's endpoints and the port strips' clocking are the next things to
read at the top.

Part 3: sign-off
================

Each partition had a whole ``signoff run``, and then a second whole run with
``--record`` once ``signoff/pending`` named exactly what failed; the second
run's lines::

   SIGNOFF OPEN ccu_quadrant (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ccu_central (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ccu_quadrant
     - ccu_central
   * - setup WNS func, SS / TT / FF (ps)
     - -23.1 / +212.1 / +327.7
     - +14.4 / +199.7 / +301.5
   * - hold WNS func, SS / TT / FF (ps)
     - +13.1 / +11.0 / -5.6
     - +12.0 / +4.4 / -8.8
   * - setup WNS shift, SS (ps)
     - +7,704
     - +7,681
   * - hold WNS shift, SS / TT / FF (ps)
     - +13.1 / +11.0 / -5.6
     - +12.0 / +4.4 / -8.8
   * - DRC (KLayout deck), routing rules, LVS
     - clean, clean, pass
     - clean, clean, pass
   * - antenna
     - not judged (the kit has no antenna rules)
     - not judged (the kit has no antenna rules)
   * - static drop, VDD / VSS
     - 0.921% / 0.606%
     - 1.02% / 1.02%
   * - power on the bench's workload (TT)
     - 38.8 mW
     - 67.8 mW
   * - clock latency / skew / port-register skew (SS)
     - 333 / 69 / 46 ps
     - 356 / 185 / 93 ps
   * - cells placed / logic cells / synthesis cells
     - 50,265 / 35,618 / 40,821
     - 33,834 / 24,300 / 30,321
   * - cell area / core / utilization
     - 7,238.6 um2 / 19,959.4 um2 / 52.6%
     - 4,685.9 um2 / 30,051.1 um2 / 54.6%
   * - SLVT share (own check)
     - 0.52% of cells
     - 0.30% of cells
   * - spare kits (own check)
     - 39 kits, 0.54% of cell area, farthest cell 17.3 um
     - 46 kits, 0.99%, farthest cell 19.4 um

The open items, each also in ``signoff/pending``::

   fail setup/func/SS: -0.02305 ns (at least 0), u_control.group_entry[0]$_DFFE_PP_/QN to u_group.replay_row[86]$_DFFE_PP_/D; 18 of 15018 endpoints miss, by 0.1439 ns in all
   fail hold/func/FF: -0.005562 ns (at least 0), u_miss_table.entry_data[1967]$_DFFE_PP_/QN to u_lookup.u_data_high.u_macro/wd_in[175]; 3 of 15018 endpoints miss
   fail slew/func/SS: 127 pins over; worst scan_enable_leaf_283/A 0.4211 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[6]
   fail slew/func/TT: 63.421 ps (at most 60), u_operand.opnd_mask[5]$_DFFE_PP_/CLK; 1 of 7203 pins over
   (ccu_quadrant)

   fail hold/func/FF: -0.008755 ns (at least 0), g_queue[3].u_queue.entry_line[0][0]$_DFFE_PP_/QN to g_queue[3].u_queue.entry_wait[0]$_SDFF_PN0_/D; 6 of 12767 endpoints miss
   fail slew/func/SS: 76 pins over; worst clone_1__49153_/SE 0.4675 ns (at most 0.32)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[1], scan_in[3], scan_in[7]
   fail port_skew/func/SS/clk: 0.092628 ns (at most 0.05), g_queue[3].u_queue.credit$_SDFF_PN0_/CLK at 0.4488, mean 0.3562; 170 of 1559 port registers over
   fail slew/func/TT: 154.67 ps (at most 60), u_crossbar.link_valid[3]$_SDFF_PN0_/CLK; 83 of 5741 pins over
   (ccu_central)

Causes: the worst slews sit on the scan-enable net (leaf buffer inputs in
the quadrant, a cloned gate's scan enable in the central partition), which
is held by case analysis; the electrical repair after placement buffers it
with the case analysis lifted, the repairs after the tree do not. Why the
four scan inputs have no port buffer, and which registers carry the
central partition's port skew and clock slew, was not traced in this pass.

Two structure items are allowed in the configurations with their reasons:
the quadrant's 64 unread offset bits (bits 1:0 of each lane's byte offset,
since loads read whole words) and the central partition's fill_req_id[1],
which stays 0 with two L1 banks.

Own checks on the routed partitions: SLVT share, spare kits, drop split and
the floorplan and scan check (outline, utilization at the start, macros,
supplies, halos, pins, layers, 8 chains each, every flop on a chain) all
pass. The four-state reset run passes on the RTL. The scan flush, flat
timing and the top's channel and M7 reservation checks on a routed top
were not run, since the top is not routed.

The top's own checks after the tree (``run_layout_checks.sh ccu_top
build/flow/ccu_top/cts.odb``)::

   PASS m7_reservation/obstructions: 2167 of 2167 reserved tracks of 6500 obstructed over the whole die
   PASS vt_mix: 156 of 16349 standard cells in ccu_top are SLVT, 0.95% by count (at most 35%) and 1.12% of 1981.2 um2 by area
   PASS spares/area: 60 kits, 60.5 um2, 3.05% of 1981.2 um2 standard-cell area (at most 4%)
   FAIL spares/reach: farthest of 16349 cells is 30.9 um from a whole kit (clkbuf_2_1_1_clk_regs), 12 cells beyond 20 um

The kits go in after placement repair and before the tree, so the tree's
buffers and the wire repeaters that it adds in the channels and the gap
between the quadrants are not served. The M7 check's wire half has nothing
to judge before routing.
