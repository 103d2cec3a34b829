=========================================================
R16: sibling leaves, the closing stage, input-path margin
=========================================================

R15 left two misses. The central partition's sign-off failed port-register
skew at FF by 1.8 ps (51.8 ps on ``u_registers.preload_running``), and our
own flat timing missed setup at SS by 29.7 ps on the top's paths from
``fill_req_ready``. This run changes the routed ECO, adds a closing stage
after it, and runs both on the R13 (central) and R14 (top) routed
databases again, in work trees with the earlier stages held (``make -o``).

What changed
============

- A late port register more than 15 um from its leaf buffer moves to a
  sibling leaf on the same parent net, within 15 um of it, whose registers
  arrive earlier (578834f, 6bb88f4).
- ``ECO_INPUT_SETUP_MARGIN`` holds paths from input ports to a setup slack
  at SS, 40 ps on the top. Flat timing measures the input budgets from the
  register nearest the mean over every register of the CCU, which came
  33 ps after the top's own reference at SS in R15 (679.9 against
  647.2 ps). Hold buffers on such paths come off one at a time, each kept
  out only while the pins it drove keep 3 ps of hold over the target
  (7d04083, 65b85e8, 236fe18).
- The ECO stage's stamp lists its settings (dfcfbe7).
- A closing stage (``close``) between the ECO and the final stage
  (f7dfeee, e29048d). On the extracted routed database it gives every LVT
  cell on the data path to an endpoint under 2 ps at SS its SLVT twin, and
  the nearest LVT buffer on the clock path of a port register more than
  48 ps after the mean (measured as the SDC's port budgets measure it) its
  SLVT twin. Each swap keeps outline and pins, so no wire changes, and a
  swap that breaks setup or hold is taken back.

The central partition
=====================

The ECO ran again on R13's routed database with ``ECO_REROUTE=all``. It
made the same swaps and repairs as R15 and moved the one far, late port
register::

   ECO ccu_central: u_registers.preload_running$_SDFF_PN0_ (53.0 ps late) moves from clkbuf_leaf_19_clk_regs, 49.3 um away, to clkbuf_leaf_26_clk_regs, whose registers are 42.6 ps late
   ECO ccu_central: every wire taken out, 38604 nets rerouted on their guides
   [INFO DRT-0199]   Number of violations = 14130.
   [INFO DRT-0199]   Number of violations = 0.
   ROUTE ccu_central: 0 router violations after the ECO
   TIMING ccu_central eco after ss setup WNS -1.3 ps, hold WNS 22.8 ps
   TIMING ccu_central eco after ff setup WNS 258.2 ps, hold WNS 6.0 ps
   STAGE ccu_central eco 8968.5 s

Four other late port registers lie 18 to 59 um from their leaves with no
earlier sibling within 15 um, and stayed. The whole reroute moved setup by
3 ps against R15 (+1.7 ps) and left a different register late: a probe
sign-off run (not recorded) read setup -1.3 ps at SS (4 endpoints in
``g_queue[3].u_queue``) and port-register skew 51.4 ps at FF on
``g_queue[2].u_queue.request_valid``. The closing stage repaired both
without touching a wire::

   CLOSE ccu_central: swap round 0, 8 endpoints under 2 ps, 25 cells to SLVT, setup WNS 4.3 ps at SS, hold WNS 6.0 ps
   CLOSE ccu_central: g_queue\[2\].u_queue.request_valid$_SDFF_PN0_ 51.4 ps late, its leaf clkbuf_4_3_0_clk_regs to SLVT, now 49.8 ps, setup WNS 4.3 ps, hold WNS 6.0 ps
   CLOSE ccu_central: u_crossbar.link_valid\[2\]$_SDFF_PN0_ 48.2 ps late, its leaf clkbuf_2_0_0_clk_regs to SLVT, now 45.5 ps, setup WNS 4.3 ps, hold WNS 6.0 ps

Sign-off, whole and recorded, with the central partition's pending row
taken out::

   SIGNOFF PASS ccu_central: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Setup SS / TT / FF (ps)
     - +1.7 / +204.1 / +257.1
     - +4.3 / +204.9 / +258.2
   * - Hold SS / TT / FF (ps)
     - +27.7 / +19.2 / +6.6
     - +18.3 / +18.9 / +6.0
   * - Port-register skew SS / TT / FF (ps)
     - 47.6 / 49.9 / 51.8 (miss)
     - 33.9 / 42.4 / 48.6
   * - Clock slew at TT (ps)
     - 58.1
     - 55.0
   * - SLVT share of cells
     - 0.36%
     - 0.43%
   * - Static drop, worst rail
     - 1.02%
     - 1.02%

DRC, LVS, routing, mutants and the bench pass. Our own layout checks (SLVT
share, spare kits with the farthest cell 17.9 um from a whole kit, drop
split) and the floorplan and scan check pass on the final database.
Utilization is 56.0% and power 68.0 mW at TT.

The top
=======

The ECO ran again on R14's routed database in a work tree that held the
quadrant's R13 views and the central partition's R15 Liberty views. Its
swaps matched R15's. The first try took every hold buffer with hold to
spare off the input paths under 40 ps at once (7d04083) and left hold to
the repair that follows, which put slower LVT delay cells back on
``cfg_valid``::

   ECO ccu_top: 10 hold buffers taken off 115 input paths under 40 ps at SS
   [INFO RSZ-0032] Inserted 3 hold buffers.
   TIMING ccu_top eco after ss setup WNS -3.0 ps, hold WNS 25.7 ps
   TIMING ccu_top eco after ff setup WNS 160.8 ps, hold WNS 4.4 ps

Before that, ``remove_buffers`` had stopped incremental global routing with
GRT-0703, and a query that updated timing while the short paths were still
being read crashed the session (65b85e8). The second try (236fe18) takes
the buffers off one at a time and puts each back where hold would fall
under 7 ps without it::

   ECO ccu_top: hold buffer hold13607 taken off, hold 52.7 ps before and 21.6 ps after
   ECO ccu_top: hold buffer hold13608 stays, -11.0 ps of hold without it
   ECO ccu_top: hold buffer hold13610 taken off, hold 40.7 ps before and 8.4 ps after
   ECO ccu_top: 2 hold buffers taken off 115 input paths under 40 ps at SS
   ROUTE ccu_top: 0 router violations after the ECO
   TIMING ccu_top eco after ss setup WNS 9.5 ps, hold WNS 26.9 ps
   TIMING ccu_top eco after ff setup WNS 159.8 ps, hold WNS 9.4 ps
   STAGE ccu_top eco 2509.2 s

The router needed two passes (65 violations after the first). The
closing stage, run with the R13 views at e29048d, changed nothing. Nine
fill and configuration port registers stay 42 to 46 ps late by the ECO's
measure, 17 to 24 um from their leaves, with no earlier sibling leaf
within 15 um.

A first sign-off run put the central partition's R15 LEF and GDS beside a
layout that was made with R13's LEF, and failed ``macros`` on ten
differences in the LEF (obstructions on the implant layers and M1 to M6).
It was stopped, and the run below uses the R13 views the layout was made
with. A partition's new LEF needs the top built again from its floorplan,
which this run does not do.

Sign-off, whole and recorded, on the R13 views::

   SIGNOFF OPEN ccu_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Setup SS / TT / FF (ps)
     - +3.1 / +107.6 / +163.1
     - +8.6 / +107.6 / +163.2
   * - Hold SS / TT / FF (ps)
     - +26.9 / +23.8 / +13.1
     - +26.9 / +23.8 / +6.1
   * - Port-register skew SS / TT / FF (ps)
     - 29.3 / 26.3 / 43.7
     - 29.3 / 26.3 / 43.6
   * - Flat timing, func SS setup (ps)
     - -29.7 (TNS -831.9)
     - -22.8 (TNS -650.0)

DRC, LVS and routing pass. Our own layout checks (SLVT 1.66%, spare reach
18.0 um, drop split 0.90%) and the floorplan check pass, and the scan
flush passes on all 44 chains (36,818 scan flops) of the R16 netlists.
Flat timing ran on the top of R16, the quadrant of R13 and the central
partition of R16. Its worst paths now carry no hold buffer::

   FLAT func SS setup -22.8 -650.0
   PATH func SS setup top -22.7 fill_req_ready -> u_fill_port.entry_q[1][25]$_DFFE_PP_/D

The path is 13 cells of logic between ``fill_req_ready`` and the fill
port's entries, captured by a register clocked 80 ps before the reference
register at SS in the top's own run (5% derate on each side included).
Taking hold buffers off cannot close it. It needs faster logic there or a
later clock leaf for those registers, and the tree stage is the place for
the second. Not run here: the top built on the central partition's R16
views, and ``make signoff`` end to end.
