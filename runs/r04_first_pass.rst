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
their detailed routing and later stages at commit 0cc4c87, whose changes to
the shared stage scripts are guarded to the top and leave the partitions'
stages as they were. The top ran at commit 0cc4c87. Timing figures are at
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
