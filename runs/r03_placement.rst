=================================
R03: placement of every level
=================================

Every level was taken through synthesis, scan swap, floorplan, power grid,
global placement, repair, spare kits, scan stitching and detailed placement.
Timing is at the SS corner in func mode with the level's SDC (5% derates, 10%
on the fakeram views, 30 ps uncertainty), ideal clocks and placement wire
estimates.

The quadrant's figures come from the CI run of commit 882d52b. The central
partition's and the top's come from development runs of the flow made between
that commit and the one before it, with the same floorplan and placement
steps; they will be taken again from a committed flow at the next run.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - SLVT
     - Spares
   * - ccu_quadrant
     - 197.4 x 98.8
     - 46.3% start, 50% placed
     - 40,883 (7,204 scan flops, 70 clock gates, 360 spare cells)
     - +84.0
     - 0.0
     - 0.0%
     - 0.65% of cell area, farthest cell 17.4 um
   * - ccu_central
     - 244.9 x 122.6
     - 52% start, 54% placed
     - 29,146 (5,749 scan flops, 82 clock gates, 486 spare cells)
     - +141.7
     - 0.0
     - 0.0%
     - 1.32%, 16.8 um
   * - ccu_top
     - 404.8 x 349.4 die
     - 78% placed, partitions counted
     - 12,565 own (2,241 scan flops, 495 spare cells, port buffers)
     - +6.5
     - 0.0
     - 0.0%
     - 3.59%, 36.8 um: 12 cells beyond 20 um

Worst paths::

   ccu_quadrant  u_late_queue.entry_pending[63] -> u_control.group_leader[3]   arrival 865.4 ps  slack 80.5 ps
   ccu_quadrant  u_late_queue.entry_pending[77] -> u_late_queue.entry_pending[27]   depth 21  slack 92.0 ps
   ccu_central   u_crossbar.link_data[343] -> scan_out[7] (output port)   arrival 328.3 ps  slack 141.7 ps
   ccu_top       fill_req_ready (input, 550 ps) -> u_fill_port.entry_q[1][14]   arrival 930.0 ps  slack 6.5 ps

The quadrant's worst path is the late queue's pick of the next line: the
pending mask of every entry, the per-warp eligibility and the leader search
in one cycle, 21 cells deep. It was -40.7 ps in an early placement with the
area-oriented logic mapping, which builds long OR chains; the flow maps logic
for delay, and placement repair then met it. The top's worst path is the fill
request FIFO's shift enable behind the 550 ps input budget of fill_req_ready,
which leaves 420 ps for the pin, its buffer and the enable of the FIFO head.

The floorplan and scan check of CI found 6,850 supply pins of repair buffers
and spare cells unconnected on the quadrant (``FAIL supplies``). Placement
now runs global_connect after repair and spares, and joins the spare cells,
which are dont_touch, directly; on the same database the check then passes.

.. image:: images/ccu_quadrant_place.png

.. image:: images/ccu_central_place.png

.. image:: images/ccu_top_place.png

Not run: clock tree, routing, hold, congestion and DRC. The top's spare kits
leave 12 cells beyond 20 um; this is open.
