===========================================================
R15: the routed ECO at both corners, spare reach, rerouting
===========================================================

R13 left the central partition OPEN on one hold path and one slew pin, and
R14 left the top with port-register skew of 51.6 ps at FF and three repair
cells beyond a spare kit's reach. All four need the routed database changed,
and three of them need cells added or moved, which the rerouting ECO could
not do (it stopped in the router with DRT-1231, R13). This run changes only
the ECO stage and runs it again on the R13 and R14 routed databases, in work
trees with the earlier stages held (``make -o``).

What changed
============

- Port registers are measured against the mean arrival at SS and at FF
  (688ff82, 55879ee). The clock arrival at each corner comes from the clock
  pin's path iterator, after timing is brought up to date.
- A buffer or delay cell more than 19.5 um from a whole kit moves along the
  line to the nearest kit until it is 18 um from every member.
- The default ECO mode swaps first and goes on to the rerouting repair only
  when misses are left (hold under 4 ps, slew, a late port register, a cell
  beyond a kit's reach).
- The rerouting repair puts the old fillers back where no changed cell
  stands and fills the remaining gaps with plain fillers by script
  (bfedc1b, aeaa3db, 6c29aa2). It also reroutes the nets of the cells beside
  a changed one.
- ``ECO_REROUTE=all`` takes out every wire and routes the level again on
  its guides. The central partition uses it (d68d35b).
- ``make signoff`` runs each partition's sign-off beside the top's build.

The quadrant
============

The quadrant's ECO ran again with the new script. After the same 760 swaps
it had no miss left and wrote a database identical to R13's (same md5), so
R13's sign-off run stands for it::

   CLOCK ccu_quadrant eco swapped: 0 port registers more than 40 ps after the mean and 0 before it (worst 39.5 ps)
   ECO ccu_quadrant: no rerouting, 0 misses left

The top
=======

Work tree of aeaa3db on R14's routed database and the partitions' R13
views. The swaps alone left nine late port registers and the three cells
beyond reach, so the rerouting repair ran::

   CLOCK ccu_top eco before: 10 port registers more than 40 ps after the mean and 0 before it (worst 58.5 ps)
   ECO ccu_top: clock round 0, 10 port registers late, 10 clock buffers to SLVT, hold 13.0 ps
   ECO ccu_top: clock round 1, 9 port registers late, 8 clock buffers to SLVT, hold 13.1 ps
   ECO ccu_top: 69 cells swapped between LVT and SLVT
   ECO ccu_top: hold9011 moved from 22.2 um to 17.9 um of a whole kit
   ECO ccu_top: hold9092 moved from 21.1 um to 18.0 um of a whole kit
   ECO ccu_top: wire12800 moved from 26.5 um to 17.9 um of a whole kit
   ECO ccu_top: 87929 of 87935 fillers put back
   ECO ccu_top: 68 fillers in the gaps of 4 changed rows
   ROUTE ccu_top: 0 router violations after the ECO
   TIMING ccu_top eco after ss setup WNS 4.0 ps, hold WNS 26.9 ps
   TIMING ccu_top eco after ff setup WNS 159.8 ps, hold WNS 13.1 ps

The three cells sat on scan hops between kits in the south channel, where
kits stand 44 to 60 um apart. The router's first pass left no violation,
and the stage took 1,327 s. The first try of this stage, with DPL's own
filler placement after the fillers were put back, stopped in the placement
check because that placement does not see fillers made by script and
overlapped them.

Sign-off, whole and recorded, in the same work tree with the R14 row for
the top's clocks taken out of the pending list::

   SIGNOFF OPEN ccu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R14
     - R15
   * - Setup SS / TT / FF (ps)
     - +3.6 / +108.8 / +161.8
     - +3.1 / +107.6 / +163.1
   * - Hold SS / TT / FF (ps)
     - +43.7 / +26.3 / +13.0
     - +26.9 / +23.8 / +13.1
   * - Port-register skew SS / TT / FF (ps)
     - 29.2 / 41.6 / 51.6 (miss)
     - 29.3 / 26.3 / 43.7
   * - Farthest cell from a whole kit (um)
     - 26.5 (miss)
     - 18.0
   * - SLVT share of cells
     - 1.59%
     - 1.66%
   * - Static drop VDD / VSS
     - 0.90% / 0.76%
     - 0.90% / 0.76%

DRC (3 of 3 items, 6,002 s), LVS and routing pass. Levels is open because
the central partition's sign-off that it reads is R13's, OPEN. The layout
checks (SLVT share, spare kits, channels, M7 reservation, drop split) and
the floorplan check pass, and the scan flush passes on all 44 chains (36,818
scan flops).

Flat timing across the hierarchy now misses setup at SS, on the top's own
paths from ``fill_req_ready`` into the fill-port registers::

   FLAT func SS setup -29.7 -831.9
   PATH func SS setup top -29.6 fill_req_ready -> u_fill_port.entry_valid_q[1]$_SDFF_PN0_/D

R14 read +2.3 ps there. The clock swaps that brought those registers
within 50 ps of the mean at FF also clock them about 30 ps earlier at SS,
and the input's 550 ps budget counts from the mean arrival. The top's own
run takes that mean over the top's registers, which moved with the swaps,
so it reads +3.1 ps; flat timing takes it over all registers of the CCU,
most of them inside the partitions, which did not move. The registers are
late at FF because their leaf hangs behind a 90 ps wire (``wire7226``,
at FF) whose delay does not shrink with the corner while the cell-bound
paths around them do. The fix belongs in the tree: a leaf for the fill
port that does not pass that wire. It is not tried here.

The central partition
=====================

The first rerouting try rerouted the 13 changed nets and the 99 nets of
their neighbours on R13's routed database. The router still read 968
violations after its first pass, 513 of them M1 and M2 spacing at cell
pins, came down to 523 after the second, and stopped in the third on the
same pin as in R13::

   [INFO DRT-0199]   Number of violations = 968.
   [ERROR DRT-1231] Pin g_queue\[3\].u_queue.pick_tag\[1\]$_DFFE_PP_/SE does not have access point

The second try, in a work tree of d68d35b, takes out every wire after the
repair and routes the partition again on its guides
(``ECO_REROUTE=all``). The repair added one hold buffer on the
``scan_in[1]`` path, three slew buffers and a clock buffer for the far
sinks of one slow leaf, and moved two wire buffers into a kit's reach::

   ECO ccu_central: clock round 0, 9 port registers late, 9 clock buffers to SLVT, hold 2.0 ps
   ECO ccu_central: clock round 1 taken back, hold -11.5 ps with its 8 swaps
   ECO ccu_central: 12 misses left after the swaps, repaired with rerouting
   ECO ccu_central: wire14090 moved from 19.9 um to 17.9 um of a whole kit
   ECO ccu_central: every wire taken out, 38606 nets rerouted on their guides
   [INFO DRT-0199]   Number of violations = 13844.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE ccu_central: 0 router violations after the ECO
   TIMING ccu_central eco after ss setup WNS 1.7 ps, hold WNS 27.7 ps
   TIMING ccu_central eco after ff setup WNS 257.8 ps, hold WNS 6.6 ps
   CLOCK ccu_central eco after: 10 port registers more than 40 ps after the mean and 0 before it (worst 54.6 ps)

The router took nine passes, and the stage 9,410 s with the top's sign-off
and CI running beside it. The first whole sign-off run on the result, with
R13's central rows taken out of the pending list, ended::

   SIGNOFF FAIL ccu_central (not signed off): 26 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail port_skew/func/FF/clk: 0.051761 ns (at most 0.05), u_registers.preload_running$_SDFF_PN0_/CLK at 0.2664, mean 0.2146; 2 of 1559 port registers over

The recorded run is a second whole run on the same database, with the
pending list of 6951839, which holds a row for that skew. It gives the same
figures and ends::

   SIGNOFF OPEN ccu_central (not signed off): 26 passed; open: clocks; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R13
     - R15
   * - Setup SS / TT / FF (ps)
     - +6.1 / +213.2 / +256.1
     - +1.7 / +204.1 / +257.1
   * - Hold SS / TT / FF (ps)
     - -0.37 (miss) / +10.5 / +5.3
     - +27.7 / +19.2 / +6.6
   * - Worst slew against 0.32 ns
     - 0.3295 ns (miss)
     - passes
   * - Port-register skew SS / TT / FF (ps)
     - 37.4 / 41.5 / 47.9
     - 47.6 / 49.9 / 51.8 (miss)
   * - Clock slew at TT (ps)
     - 57.0
     - 58.1
   * - Farthest cell from a whole kit (um)
     - 19.9
     - 17.9
   * - Static drop, worst rail
     - 1.02%
     - 1.02%

The hold and slew misses are gone, and DRC, LVS and routing pass. The full
reroute moved clock wires after the ECO's clock swaps, and the latest port
register (``u_registers.preload_running``, on the leaf that the ECO splits)
ends 1.8 ps over at FF. One more round of the clock swaps on the rerouted
database was tried (the stage taken up at that step): it swapped ten more
clock buffers, left setup at -4.9 ps at SS and a port register 51.8 ps
early, so it was taken back and is not in the flow. The own layout checks
(SLVT 0.36%, kits 0.90% of cell area, drop 1.02% against the 1.5% share)
and the floorplan check pass.

Flat timing with this central partition, the R13 quadrant and the R15 top
reads the same setup miss on the top's fill-port inputs (-29.6 ps at SS);
the partitions' own paths pass.

``make signoff`` from an empty build folder
===========================================

Started in a work tree of 6c29aa2 beside the ECO runs, and stopped by hand
after about 90 minutes, with both partitions through the tree stage and the
central partition's global routing done, because two detailed routers and
the central ECO would have needed more than the machine's 47 GB. It has
still not run end to end.

.. image:: images/ccu_top_r15.png

.. image:: images/ccu_central_r15.png
