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
