=================================================================
R17: the top built on the central partition's R16 views, fill port
=================================================================

R16 left the top SIGNOFF OPEN on ``levels`` alone, because its layout held
the central partition's R13 LEF, and our own flat timing missing setup at
SS by 22.8 ps on the paths from ``fill_req_ready`` into the top's fill
request FIFO. This run rebuilds the top from synthesis to GDS on the
quadrant's R13 views and the central partition's R16 views (LEF, GDS and
Liberty at SS, TT and FF), with the partitions' databases held
(``make -o``) in a work tree at ae3b5a0 to the route stage and at bd3dfcc
from the ECO on. Sign-off ran at 5ae04e9.

What changed
============

- RTL, after the freeze, with the flat timing of R16 as its reason
  (ae3b5a0): the fill request FIFO forms its next state once for
  ``fill_req_ready`` low and once for it high, and the pin selects between
  the two at the flops. The FIFO behaves as before: the Yosys equivalence
  proof of ``scripts/fill_port_equiv.sh`` against 34f151b proves 451 of
  451 points, and with a wrong pop term planted (``--fault``) leaves 148
  unproven (02d33d1). Sign-off's design, bench, coverage and mutants groups
  pass on the top with it. On the placed top the pin's worst path into the
  entries has 3 logic cells and 4 buffers (R14: 7 and 10), and its slack
  at placement is +84.1 ps (R14: +24.1 ps, both with ideal clocks).
- The routed ECO's Vt swap rounds also take the LVT cells on paths from
  input ports under ``ECO_INPUT_SETUP_MARGIN`` (c8fcff8, bd3dfcc). In R16
  those paths went only to the rerouting repair, whose setup margin is
  2 ps. The first version read the second search's paths after the first
  search had freed them and aborted in ``sta::TableBlock`` on a trial with
  R14's routed top (not recorded); the fix reads each set of paths before
  the next search.
- The reset run's fault script looks for the FIFO's new valid update
  (5ae04e9). On ae3b5a0 it stopped with "the reset of entry_valid_q was
  not found", which failed CI, as a fault that cannot be planted must.

Flow
====

Stage figures from the flow's own logs (SS and FF, func mode)::

   TIMING ccu_top setup WNS 84.1 ps, TNS 0.0 ps                         (place, ideal clocks; R14 +24.1)
   CTS ccu_top: top registers at 499.9 ps, latest partition or far group at 719.6 ps
   TIMING ccu_top cts ss setup WNS 17.7 ps, hold WNS 4.2 ps             (R14 -10.0, -21.3)
   TIMING ccu_top grt ss setup WNS 5.9 ps, TNS 0.0 ps, hold WNS 23.4 ps (R14 -23.7, TNS -727.7)
   TIMING ccu_top grt ff setup WNS 175.3 ps, TNS 0.0 ps, hold WNS 20.0 ps

Global routing ended with overflow on 33 edges (M2 2, M4 22, M5 2, M6 7;
R14: none), after its 30 extra iterations::

   Total          5995883        403071            6.72%             5 /  1 / 33

The congestion report puts all of it on the north edge, between x 135.1
and 137.4 um and y 350.6 and 356.4 um, in quadrant 0's port strip, on
``q0_req_offset`` and ``q0_opnd_data`` nets and their port buffers. The
stages ran as one chain, so detailed routing started on that result
without a stop at the overflow. It closed in 23 passes, 3,562 s on 8
threads (R14: 21 passes)::

   [INFO DRT-0199]   Number of violations = 5288.
   [INFO DRT-0199]   Number of violations = 147.
   [INFO DRT-0199]   Number of violations = 0.

The cause of the overflow in that strip (the port buffers' spread against
R14's) was not studied; with 0 router violations, sign-off's routing and
DRC groups judge the result.

The routed ECO found the routed top at +22.4 ps (R14 -28.6 ps) with
35 input-port endpoints under the 40 ps margin, all of which the swaps
lifted over it::

   TIMING ccu_top eco before ss setup WNS 22.4 ps, hold WNS 17.2 ps
   TIMING ccu_top eco before ff setup WNS 197.5 ps, hold WNS 10.9 ps
   CLOCK ccu_top eco before: 0 port registers more than 40 ps after the mean and 0 before it (worst -25.0 ps)
   INPUTS ccu_top eco before: 35 endpoints of input ports under 40 ps of setup at SS
   ECO ccu_top: swap round 0, 0 endpoints under 2 ps and 35 input-port endpoints under 40 ps, 63 cells to SLVT, setup WNS 53.4 ps at SS
   TIMING ccu_top eco swapped ff setup WNS 212.4 ps, hold WNS 3.4 ps
   ECO ccu_top: 2 misses left after the swaps, repaired with rerouting
   ECO ccu_top: wire12876 moved from 47.1 um to 17.7 um of a whole kit
   ECO ccu_top: 4 nets rerouted
   ROUTE ccu_top: 0 router violations after the ECO
   TIMING ccu_top eco after ss setup WNS 53.4 ps, hold WNS 17.2 ps
   TIMING ccu_top eco after ff setup WNS 212.4 ps, hold WNS 12.1 ps
   STAGE ccu_top eco 1990.5 s

The swaps cost hold at FF (3.4 ps, under the ECO's 4 ps target), which the
rerouting repair's hold repair restored. The closing stage changed nothing.

Sign-off
========

Sign-off, whole and recorded, at 5ae04e9 on the quadrant's R13 and the
central partition's R16 views, with the partitions' reports of R13 and R16
beside it::

   PASS  macros       11 of 11 items passed, 226 s
   PASS  slack        30 of 30 items passed, 144 s
   PASS  routing      6 of 6 items passed, 4689 s
   PASS  drc          3 of 3 items passed, 5424 s
   FAIL  levels       0 of 2 items passed, 0 s
           fail ccu_quadrant: build/signoff/ccu_quadrant/report.json says PASS, but changed since: rtl/top/ccu_top_fill_port.sv
           fail ccu_central: build/signoff/ccu_central/report.json says PASS, but changed since: rtl/top/ccu_top_fill_port.sv
   SIGNOFF FAIL ccu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes, ``macros`` among them, now that the layout and
the views are the central partition's R16 ones. ``levels`` failed because
each partition is tested where it stands, by the top's bench, whose files
include the top's RTL: the partitions' passing runs predate the fill-port
change. Their layouts and views are unchanged. Both partitions' whole
sign-off runs were run again at 5ae04e9 on the same databases, recorded,
and both pass with the figures of their earlier runs (setup +10.2 and
+4.3 ps at SS, hold +10.4 and +6.0 ps at FF, port skew 36.6 and 48.6 ps)::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ccu_central: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

With their reports in place, the top's levels check alone passes::

   PASS  levels       2 of 2 items passed, 8 s
   SIGNOFF PARTIAL ccu_top (not signed off): 1 passed; not run: lock, design, ...

A whole top run after them, which takes about 90 minutes, was not started
in this session, so the top's recorded verdict is still the FAIL above.

.. list-table::
   :header-rows: 1

   * - Figure
     - R16
     - R17
   * - Setup SS / TT / FF (ps)
     - +8.6 / +107.6 / +163.2
     - +57.3 / +155.0 / +206.8
   * - Hold SS / TT / FF (ps)
     - +26.9 / +23.8 / +6.1
     - +17.2 / +21.0 / +13.3
   * - Port-register skew SS / TT / FF (ps)
     - 29.3 / 26.3 / 43.6
     - 21.8 / 8.9 / 9.7
   * - Clock slew at TT (ps)
     - 40.1
     - 36.8
   * - Static drop VDD / VSS
     - 0.90% / 0.76%
     - 0.90% / 0.76%
   * - Utilization, power at TT
     - 78.4%, 233.9 mW
     - 78.3%, 234.2 mW

The worst setup path at SS is ``fill_req_ready`` into
``u_fill_port.entry_valid_q[3]`` (+57.3 ps); at TT the pin into a fill-port
clock gate's enable. DRC (the deck on 303 of 1512 windows, 0 judged
markers), LVS, routing, the bench, coverage and mutants pass. Our own
layout checks pass on the final database: SLVT 101 of 19,710 cells (0.51%),
88 kits at 3.78% of the cell area with the farthest cell 18.9 um from a
whole kit, channels 9.544 to 9.936 um, the M7 reservation, and the drop
split (0.901% VDD, 0.76% VSS). The floorplan and scan check passes, and the
scan flush passes on all 44 chains of the R17 top with the R13 quadrant and
R16 central netlists.

.. image:: images/ccu_top_r17.png
   :alt: The routed top level of R17

The routed top of R17, drawn from its final database by
``flow/tcl/picture.tcl`` at 1,400 pixels and reduced with ImageMagick: the quadrants in the corners,
the central partition between them, the configuration and fill logic in
the west strip.

Flat timing
===========

``scripts/run_flat_timing.sh`` on the top of R17, the quadrant of R13 and
the central partition of R16, each copy with its own SPEF::

   FLAT func SS setup +9.3 0.0
   FLAT func SS hold +17.2 0.0
   FLAT func FF setup +209.9 0.0
   FLAT func FF hold +5.9 0.0
   FLAT shift SS setup +7454.6 0.0
   FLAT shift SS hold +17.2 0.0
   FLAT shift FF hold +5.9 0.0
   SPLIT func SS setup top 3362 +62.9 0.0
   PATH func SS setup top +81.4 fill_req_ready -> u_fill_port.entry_q[0][22]$_DFFE_PP_/D
   PASS flat_timing: 2 modes at SS and FF

The worst path of the top's own logic is now ``fill_req_ready`` into
``u_fill_port.entry_valid_q[3]`` at +63.0 ps, and the pin's paths into the
entries read +81.4 ps. The worst flat path lies inside the central
partition (+9.3 ps at SS), where the partition's own run reads +4.3 ps.

Not run here: ``make signoff`` end to end from an empty build folder.
