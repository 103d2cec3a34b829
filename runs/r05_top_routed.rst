=====================================================
R05: the top's clock, the top routed, the swap ECO
=====================================================

This run takes the top level from its floorplan to GDS on the partitions'
routed views, and repairs the quadrant's last setup miss on its routed
database. Commits: the top's stages from floorplan to global routing and
the quadrant's ECO, extraction, GDS, views and sign-off run ran with the
scripts of commit 950b86c, the top's detailed routing and ECO with those of
de6607d, and its final stage, GDS and sign-off run with those of 306970b. The central partition is as in R04: its ECO found
no setup miss to swap, so its routed database, GDS, views and sign-off run
stand. Timing figures are at SS (setup) and FF (hold) in func mode, on
placement or global-route estimates where the stage says so, and sign-off's
where the line comes from a sign-off run.

The quadrant: setup by Vt swaps
===============================

The routed ECO of R04 added hold and setup cells and rerouted, and the router
ended in a segmentation fault on the quadrant. This run rewrote the ECO:
extraction now runs in a session of its own (extraction drops the router's
patches from the database in memory), and the stage reads its SPEF. The
reroute path was tried again on the quadrant with a port buffer on
scan_in[6], a split of the one slow clock leaf, seven slew buffers on the
scan-enable tree, 12 resized cells and 13 hold buffers (78 nets to reroute).
The router stopped in its first iteration::

   [ERROR DRT-1231] Pin u_late_queue.entry_line\[86\]$_DFFE_PP_/SE does not have access point

and its track assignment had taken every net of the block (248,337 vertical
wires), so that even with the patch routed the ECO would cost about a whole
detailed route. That path stays in the script as ``ECO_REPAIR=1`` and is not
used.

The default ECO (``ECO_REPAIR=swap``) now repairs setup by swapping LVT cells
for their SLVT twins, which share outline and pins, on the data paths of
every endpoint under 2 ps at SS; nothing moves and nothing is rerouted, and
the stage stops with an error if any cell was added, moved, removed or
resized. ``repair_timing -sequence vt_swap`` ended in a segmentation fault
on the same database, so the swap is made by the stage itself::

   TIMING ccu_quadrant eco before ss setup WNS -23.1 ps, hold WNS 20.2 ps
   TIMING ccu_quadrant eco before ff setup WNS 313.6 ps, hold WNS -5.6 ps
   ECO ccu_quadrant: swap round 0, 24 endpoints under 2 ps, 154 cells to SLVT, setup WNS 5.4 ps at SS
   ECO ccu_quadrant: 154 cells swapped between LVT and SLVT, no rerouting

Sign-off's whole run on the result (``build/signoff/ccu_quadrant``, recorded
in ``runs/signoff.csv``)::

   setup/func/SS pass 0.005363 ns (at least 0), u_replay.tag_miss[1]$_DFFE_PP_/QN to u_lookup.u_data_high.u_macro/wd_in[39]
   hold/func/FF fail -0.005562 ns (at least 0), u_miss_table.entry_data[1967]$_DFFE_PP_/QN to u_lookup.u_data_high.u_macro/wd_in[175]
   SIGNOFF OPEN ccu_quadrant (not signed off): 24 passed; open: slack, clocks, electrical

The hold miss (3 endpoints into the L0 data macro), the scan-enable slew, the
unbuffered scan_in[6] and the one slow clock pin remain: each needs new
cells, and so the rerouting path.

The top's clock
===============

R04 left the top's global route adding 1,866 hold cells on top of the 1,787
of the clock step, and its incremental global route had not ended after 40
minutes. The arrivals at the top's 2,246 registers on the R04 tree, read on
a global route of its database (SS, ps)::

   all registers            696 to 953, mean 725
   west side, on the tree   696 to 749 (987 registers)
   channels, on the tree    704 to 842 (1,179)
   behind a far buffer      762 to 953 (76: port strips, east side, channels)

The 76 late registers are those more than 40 um from their tree buffer
(spare-kit flops in the port strips and on the east side, reached only
across a partition, among them), which R04 had given a BUFx8 of their own
beside them, one stage and a long wire later than the rest. The port-budget
reference register that the SDC picks (the one nearest the mean arrival at
SS) was one of them, 160 ps late at FF, so the q*_opnd_data outputs showed
hold misses of about 160 ps at FF.

The clock step now takes those registers off the tree. Those behind a clock
gate keep a buffer beside them on the gate's clock; the 76 on the ungated
tree are grouped (30 um), and each of the 39 groups gets a BUFx8 beside it,
fed by buffers every 58 um along the shortest free path from the clock
port, found on a 2 um grid around the partitions. Tree buffers left with no
load are removed.

The first run of this measured a target of 871 ps: the clock port's own
driver then drove the register tree, five partition wires and 39 group
heads, and each branch that the matching moved off the port sped the others
up. A BUFx16f beside the port now drives every branch. The delay of one
BUFx4 stage is measured once (25.5 ps at SS) and each chain is added whole,
then corrected in up to three rounds, which took the step from over 15
minutes of matching to about 80 seconds::

   CTS ccu_top: 76 far registers of the ungated tree in 39 groups
   CTS ccu_top: top registers at 478.2 ps, latest partition or far group at 719.7 ps
   CTS ccu_top: 9 delay buffers ahead of the register tree (25.5 ps a stage), registers at 736.1 ps
   CTS ccu_top: 9 delay buffers shared by the far groups
   CTS ccu_top: u_quadrant_3 clock pin at 407.7 ps after 2 delay buffers, its registers at about 748.4 ps
   CTS ccu_top: u_quadrant_0 clock pin at 405.7 ps after 8 delay buffers, its registers at about 746.4 ps
   CTS ccu_top: u_central clock pin at 335.4 ps after 8 delay buffers, its registers at about 748.6 ps

The far groups end at 736 to 787 ps. Hold repair at the clock step still
found 1,823 endpoints (worst -105.7 ps at FF, spare_9_flop to spare_16_flop
on one chain, clocked 139 ps apart at FF; most are scan paths from a flop's
QN straight to the next SI) and added 1,601 delay cells; at global
route it found 47 and added 57, against 689 and 1,866 in R04::

   TIMING ccu_top cts ss setup WNS 10.0 ps, hold WNS 8.2 ps
   TIMING ccu_top cts ff setup WNS 164.0 ps, hold WNS 7.1 ps
   TIMING ccu_top grt ss setup WNS 7.0 ps, TNS 0.0 ps, hold WNS 8.1 ps
   TIMING ccu_top grt ff setup WNS 152.7 ps, TNS 0.0 ps, hold WNS 8.0 ps

Global routing of the top
=========================

The first global route of this run ended with 218 overflows on one net,
net7186, a tree net from a buffer north of the central partition to a leaf
buffer south of it; the router put the crossing on M5, where the partition
leaves no capacity::

   M5             1030514         46489            4.51%             0 /  1 / 218

and its incremental route after repair then stopped (GRT-0116). Taking the
tree's double-spacing rule off the top's clock nets (66 nets) did not change
the count. Three experiments on the clock step's database (``build/dev``,
not committed) gave the same 218 on that net: the clock nets on M6 and M7
only, the clock nets on M2 to M7, and the M7 reservation's obstructions
removed (M7 derated by 0.43 in their place). A fourth, with the partitions' M6
obstruction taken off their masters and put back as an M6 obstruction of
the top over each partition, gave 221. The global router does not put a
wire on M7 over a partition here, for a cause found only later (see Why the
global router will not cross a partition); its M7 demand was
33 to 586 of about 521,000 units in every run. The stage now lets the
incremental routes end with congestion (``-allow_congestion``) and leaves
that net to the detailed router.

The stage's count of congested tiles read only the last incremental
route's report, which lists the congestion that route adds, and printed 0
over the first route's 220 overflows::

   ROUTE ccu_top: 0 congested tiles after repair

The count now sums the three reports of the stage, and the stage deletes
them first; that change came after this run and has not yet run.

Detailed routing of the top
===========================

The first detailed route kept about 250 violations on M5 and M4 from its
17th iteration on, while the router was held to the M5 guide across the
central partition. It was stopped, and the routing stage now gives every
guide of the top on M2 to M6 that lies over a partition copies on each
layer above it up to M7 (commit de6607d; 436 guides on 40 nets). With them,
at 8 threads (4,068 violations after iteration 0, 1,036, 793, 331, then
the stubborn tiles)::

   [INFO DRT-0199]   Number of violations = 93.
   Viol/Layer          M4
   eolKeepOut          93
   STAGE ccu_top detailed_route 2973.3 s      (peak 11.9 GB)

All 93 are end-of-line keep-outs between a west-edge port pin on M4 (57 of
them fill_rsp_data, the rest cfg_, fill_req_, rst_n and scan ports) and the
M4 pad of a VSS via stack of the first M5 strap, whose offset of 0.08 um
puts it against the die edge::

   violation type: Lef58EolKeepOut
        srcs: net:fill_rsp_data[7] net:VSS
        bbox = (0.0000, 160.8960) - (0.0280, 160.9080) on Layer M4

The final stage now takes those stacks out (below). Moving the strap in by
0.96 um at the grid step (five times 0.192 um, so that its stacks stay on
free M7 tracks) is the lasting fix; it was part of the second pass
described below, which did not reach detailed routing.

The crossing net (net7186) is routed on M7 over the central partition, and
the M7 reservation check passes on the routed top (759 M7 shapes, none
within spacing of a reserved track).

ECO, extraction and GDS
-----------------------

The swap ECO at the top::

   TIMING ccu_top eco before ss setup WNS -22.2 ps, hold WNS -32.8 ps
   ECO ccu_top: swap round 0, 115 endpoints under 2 ps, 137 cells to SLVT, setup WNS -14.6 ps at SS
   ECO ccu_top: 142 cells swapped between LVT and SLVT, no rerouting
   TIMING ccu_top final ss setup WNS -14.6 ps, TNS -469.6 ps, hold WNS -32.8 ps, TNS -170.0 ps
   TIMING ccu_top final ff setup WNS 139.9 ps, TNS 0.0 ps, hold WNS -26.3 ps, TNS -75.3 ps
   VT ccu_top: 298 of 16581 cells SLVT (1.8%)

The flow's setup figure is not sign-off's: the flow picks the port
budgets' reference register on its own, and its worst path is an input
budget (fill_req_ready, 550 ps) into the fill port's registers, clocked
111 ps before that reference. Sign-off's setup passes at every corner (see
below).

The hold misses are between registers on the tree and far-group registers:
the launch comes through the tree net that crosses the central partition,
now on M7, and the far groups' wires through the channels::

   583.4 ^ quadrant_link[3].u_response.out_data[27]$_DFFE_PP_/CLK   (tree, through clkbuf_leaf_5_clk)
   763.2 ^ quadrant_link[3].u_drain.out_bits[1]$_DFF_P_/CLK          (far group, clkbuf_top_197 to 202)
   -32.8   slack (VIOLATED)                                          (SS)

At global route, where that crossing was a short M5 wire with overflow,
hold had 8 ps to spare; the routed clock put 41 ps more between the sides.

The GDS merges the partitions' GDS (quadrant of this run, central of R04);
the layout picture is ``runs/images/ccu_top_final.png``.

A second pass, stopped at global routing
========================================

A second pass from the power grid tried three changes together: the M5
strap moved in from the west edge, delay buffers ahead of clock gates whose
registers sat early against the ungated ones (15 buffers on 26 gates), and
a hold margin of 20 ps at the top's global route. Its clock step ended at
-1.1 ps setup and +10.2 ps hold (SS) on placement wires, but its global
route found a detour for the crossing tree nets in place of the overflow,
and on the router's estimate one of them took 315 ps::

   746.3 ^ clkbuf_4_2_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
  1060.9 ^ wire7208/Y (BUFx16f_ASAP7_75t_SL)        (around a partition)

Hold repair found 1,870 endpoints (worst -181.4 ps and TNS -53.7 ns against
its 20 ps margin) and setup
fell to -41.3 ps after repair, so the pass was stopped and its three
changes taken out of the flow again; the patch is kept outside the
repository for the next pass. The cause is the same as above: the top's
tree builder draws wires straight across the partitions, which the global
router will not cross, so its estimate and the routed clock disagree by
tens to hundreds of ps depending on whether it detours or overflows. The
next section gives the router's reason and the change that lets it cross.

Why the global router will not cross a partition
--------------------------------------------------

After this run, one more experiment on the second pass's clock-step
database found the cause. The global router counts an instance whose master
is a block as blocked on every routing layer, M7 included: with the two
partition masters typed CORE for the experiment, the router read their M1
to M6 obstructions as it does a standard cell's, and M7 over the partitions
came free::

   M7              521834            33            0.01%      (masters typed BLOCK, the flow)
   M7             2177594         11396            0.52%      (masters typed CORE)
   Total overflow 114, none of it on the crossing nets      (masters typed CORE)

Adding M2 to M6 obstructions over the whole outline of each partition on
top of that blocked the partitions' edge pins (547 overflows), and the same
obstructions kept 2 um inside the outline changed nothing, so the
partitions' own obstructions serve. The next pass types the partition
masters CORE for the top's first global route and back to BLOCK after it;
that has not been run through routing yet.

Final stage and sign-off of the top
===================================

The first whole sign-off run of the routed top (stopped in its DRC part,
since the final database was then rewritten) found 86 shorts and the 93
keep-outs between west-edge port pins and the first M5 strap pair's rail
stacks, two LVS shorts from the same stacks, one unread input with no
allowance (cfg_packet[43], which no packet names; interface, section
Packets) and one unlisted crossing (the central partition's constant
fill_req_id[1]). The final stage of commit 306970b now takes out those
stacks (2,148 shapes: M3 and the vias from M2 to M5 within 1 um of the west
edge; the strap stays joined to M6 and M8, and the rails are fed by the
next strap 5.376 um on), and the top's sign-off settings list the unread
bit and the constant with their reasons. A first version that removed the
strap and its M6 piece too left a VDD pin on M6 cut off (sign-off's grid
check), and was replaced by this one before its run ended.

Sign-off's whole run on the result (``build/signoff/ccu_top``, recorded in
``runs/signoff.csv``)::

   setup_slack_func_SS_ns 0.030993, TT 0.121193, FF 0.167023; setup_slack_shift_SS_ns 7.526336  (report.json)
   hold/func/SS fail -0.032841 ns, quadrant_link[3].u_response.out_data[27]$_DFFE_PP_/QN to quadrant_link[3].u_drain.out_bits[1]$_DFF_P_/SI; 12 of 7933 endpoints miss
   hold/func/FF fail -0.026346 ns, quadrant_link[3].u_response.out_data[24]$_DFFE_PP_/QN to quadrant_link[3].u_response.out_valid$_SDFF_PN0_/SI; 11 of 7933 endpoints miss
   slew/func/SS fail 1 pins over; worst wire7188/A 0.4485 ns (at most 0.32)
   slew/func/TT fail 91.32 ps (at most 60), spare_20_flop/CLK; 1 of 2246 pins over
   port_skew/func/SS/clk pass 0.024932 ns (at most 0.05); 0 of 480 port registers over
   endpoints/func fail 1 endpoints are unconstrained: u_fill_request_link.out_data[36]$_DFFE_PP_/D
   drop/VDD fail 173.02 % (at most 1), 1.21e+03 mV at u_central (207.576, 177.441)
   drop/VSS fail 394.43 % (at most 1), 2.76e+03 mV at output4693 (401.031, 353.7)
   rule/M6.W.2 fail 169 of 'Max. vertical width of M6 : 640nm' at (102.42, 111.79) ...
   rule/V6.S.1-2-3 fail 4693 of 'Min. spacing between V6 : 45nm' at (107.79, 111.06) ...
   note: the deck ran on 303 of the die's 1512 windows
   PASS routing 6 of 6, lvs 7 of 7, grid 7 of 7, power 3 of 3 (232.5 mW), gatesim, equiv, rtl, crossings
   SIGNOFF FAIL ccu_top (not signed off): 22 passed; failed: drc; open: ir, slack, clocks, electrical, constrained, levels

The verdict is FAIL, not OPEN, because the DRC markers had no row in
``signoff/pending`` when the run started. The row was added and the whole
run repeated on the same database (53 minutes), with the same figures::

   SIGNOFF OPEN ccu_top (not signed off): 22 passed; open: ir, drc, slack, clocks, electrical, constrained, levels

All the markers
lie in the via arrays of the grid's stacks from M5 to M8 at the M8 straps
(V6 cuts 45 nm apart at the least, M6 pads over 640 nm tall), which the
grid script must space with a wider ``-cut_pitch``; no signal shape is
involved. Setup passes at every corner; the hold misses, the one long tree
wire and the one slow clock pin are the clock's, above.

The static drop is not a small miss: the mesh is fed only at its M8 pins on
the die's east and west edges, and its M8 straps stop at the partitions'
edges, so the partitions' current (223 of the 233 mW) runs along the M9
straps for up to 200 um::

   Worstcase IR drop: 1.21e+00 V      (VDD, at u_central)
   Worstcase IR drop: 2.76e+00 V      (VSS, at output4693 in the north-east port strip)

The specification gives no feed points for the top; they are to be set with
the chip's supply plan, together with M8 straps over the partitions.

Flat timing and scan flush
==========================

Flat timing (``scripts/run_flat_timing.sh``: each level's final netlist,
each partition copy's SPEF by path, from the sign-off runs of R04 for the
central partition and R05 for the others)::

   PASS func SS setup: WNS +5.3 ps
   FAIL func SS hold: WNS -32.9 ps, TNS -178.4 ps
   PASS func FF setup: WNS +165.3 ps
   FAIL func FF hold: WNS -26.4 ps, TNS -500.1 ps
   (shift mode: the same hold figures, setup +7,465.7 ps at SS)

At FF the endpoints split as follows (worst slack, ps)::

   SPLIT func FF hold top 3329 -26.4 -76.2
   SPLIT func FF hold inside:u_central 12324 -6.3 -15.0
   SPLIT func FF hold inside:u_quadrant_0 12469 -2.9 -4.3
   SPLIT func FF hold crossing:u_quadrant_0 3644 -9.1 -294.6
   PATH func FF hold crossing -9.1 q0_req_offset[346] -> u_quadrant_0/u_input.load_line[236]$_DFF_P_/D

Inside the partitions, hold is 2.5 to 2.7 ps better flat than alone. The
request ports' paths into quadrants 0, 1 and 2 miss by up to 9.1 ps flat
(quadrant 3 passes), where the top's run on the partitions' views passes
them: at FF the views are optimistic by at least that much on those
input paths.

The clock report across the hierarchy (``scripts/run_clock_report.sh
flat``, SS, arrival at register clock pins in ps)::

   CLOCK flat func SS top 2246 617.6 839.2 641.6 221.7 197.6 spare_38_flop/CLK spare_21_flop/CLK
   CLOCK flat func SS u_quadrant_0 7203 649.7 719.1 672.5 69.4 46.7
   CLOCK flat func SS u_quadrant_1 7203 616.9 686.2 639.6 69.4 46.6
   CLOCK flat func SS u_central 5741 542.3 726.0 623.8 183.7 102.2
   (columns: registers, earliest, latest, mean, spread, farthest from the mean)

The means of the top and the partitions lie within 50 ps of each other;
the clock step had matched them at about 745 ps on placement wires, so the
routed clock is about 100 ps faster than that estimate on every side. The
top's spread comes from its far groups (spare_21_flop is clocked 198 ps
after the top's mean).

The scan flush (``scripts/run_scan_flush.sh``, Icarus on the three final
netlists) passes on all 44 chains, 36,799 scan flops each on exactly one
chain, and its fault (two SI pins swapped, one tied low) fails the three
chains concerned and no other.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - DRC
     - Drop, worst rail
     - SLVT
     - Spares (area, farthest cell)
   * - ccu_quadrant (R04, then R05)
     - -23.1, then +5.4
     - -5.6
     - clean
     - 0.92%
     - 0.52%, then 0.82%
     - 0.54%, 17.3 um
   * - ccu_top (R04 tree stage, then R05 routed)
     - +8.8 (placement wires), then +31.0 (sign-off)
     - +7.2 (placement wires), then -26.3 (-32.8 at SS)
     - none routed, then 4,862 deck markers in the grid's vias, router clean
     - none, then 394% (VSS), feed at the edges only
     - 0.95%, then 1.80%
     - 3.05% with 12 cells beyond 20 um, then 2.97% with 55

What was not run: the central partition was not taken through this run's
ECO (it has no setup miss to swap); ``make signoff`` was not run end to
end; the rerouting ECO path was not made to work; the second top pass was
stopped at global routing.
