========================================================
R18: rebuild from an empty build folder, reroute margins
========================================================

The build folder of R13 to R17 was gone, so every level had to be built
again. ``make signoff SIGNOFF_RECORD=1`` was started at a6147b3 in a clean
work tree with an empty build folder, the partitions side by side on 4
threads each and 8 for detailed routing. It was stopped once the central
partition's sign-off run had failed, and started again at 30dc0eb in a
second work tree on a copy of the partitions' stages, which the content
stamps reused up to the routed databases.

Partitions from empty
=====================

Stage times from the flow's own logs, first run (a6147b3)::

   synth-ccu_quadrant 49.46 s
   synth-ccu_central 28.29 s
   STAGE ccu_quadrant cts 474.7 s
   STAGE ccu_quadrant grt 778.5 s
   STAGE ccu_quadrant route 4421.3 s
   STAGE ccu_central grt 460.5 s
   STAGE ccu_central route 3748.5 s
   STAGE ccu_central eco 3518.3 s

Both partitions were through their views 2 h 35 min after the start (R12
needed about three hours for the quadrant alone). The quadrant's routed ECO
made the same Vt swaps as in R13 and needed no rerouting, and its ECO
database was the same file in both runs (one md5 sum).

The central partition's whole reroute
=====================================

The central partition's ECO ends with a whole reroute on the guides
(``ECO_REROUTE=all``, see R15). In the first run it moved hold and slew
after the ECO had judged them::

   TIMING ccu_central eco swapped ss setup WNS 5.0 ps, hold WNS 7.3 ps
   DRV ccu_central eco swapped: 0 slew and 0 capacitance violations
   ROUTE ccu_central: 0 router violations after the ECO
   TIMING ccu_central eco after ss setup WNS 0.1 ps, hold WNS -1.1 ps
   DRV ccu_central eco after: 3 slew and 0 capacitance violations

and its whole sign-off run failed on both::

   fail hold/func/SS: -0.001142 ns (at least 0), g_bank[0].u_bank.fill_release$_SDFF_PN0_/QN to g_queue[4].u_queue.pick_line[8]$_DFFE_PP_/SI; 1 of 12767 endpoints miss
   fail slew/func/SS: 3 pins over; worst place4800/A 0.328 ns (at most 0.32), _28642_/B1 0.3202 ns (at most 0.32)
   SIGNOFF FAIL ccu_central (not signed off): 24 passed; failed: slack, electrical

The hold miss is a scan hop whose capture register is clocked 100 ps after
its launch register (445.4 against 344.6 ps at SS). Two changes followed:

- 30dc0eb: before a whole reroute the ECO's rerouting repair keeps 10% of
  slew and capacitance and 12 ps of hold in hand (4 ps otherwise). The
  closing stage gains a slew round, in which the LVT driver of each net
  over the limit takes its SLVT twin, kept only if setup and hold stay
  within the limits. On the first run's ECO database that round alone
  cleared the three pins (``2 drivers of 2 to SLVT, 0 slew misses left``).
- 98b3fff: a database that a stage copies unchanged now carries the time
  of the copy. Tcl keeps the source's time, so make took the quadrant's
  closing stage as out of date and ran it again at each call (it ran twice
  in the first run).

Second run (30dc0eb)::

   ECO ccu_central: 26 new, resized or moved cells
   ROUTE ccu_central: 0 router violations after the ECO
   TIMING ccu_central eco after ss setup WNS 2.1 ps, hold WNS 24.0 ps
   TIMING ccu_central eco after ff setup WNS 269.3 ps, hold WNS 6.2 ps
   DRV ccu_central eco after: 1 slew and 0 capacitance violations
   CLOSE ccu_central: slew round, 1 pins over the limit, 0 drivers of 1 to SLVT, 1 slew misses left
   CLOSE ccu_central: u_registers.preload_running$_SDFF_PN0_ 57.5 ps late, its leaf eco_clkbuf_2 to SLVT, now 52.2 ps
   CLOSE ccu_central: u_registers.reg_rd_done$_SDFF_PN0_ 55.0 ps late, its leaf delaybuf_36_clk kept, since SLVT gave 54.2 ps, setup WNS -1.9 ps
   STAGE ccu_central eco 4147.0 s

Hold now passes, but the reroute left a different pin just over the slew
limit, whose driver has no LVT twin, and three port registers late at FF::

   fail slew/func/SS: 1 pins over; worst place6383/A 0.3201 ns (at most 0.32)
   fail port_skew/func/FF/clk: 0.055128 ns (at most 0.05), u_registers.reg_rd_done$_SDFF_PN0_/CLK at 0.2732, mean 0.2181; 3 of 1559 port registers over
   SIGNOFF FAIL ccu_central (not signed off): 25 passed; failed: clocks, electrical

R15 and R16 met the same limits after the same kind of reroute; each whole
reroute moves these figures by a few ps either way, and the closing
stage's swaps cannot always bring them back. Both misses stand in
``signoff/pending``.

The quadrant passes::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The first run's quadrant run also passed, with 26 checks, since that work
tree had no lock folder beside it and ``lock`` was not applicable.

The top's global routing
========================

The first run built the top on the first central views while the fix
above was written, as a probe of the top's scripts on this machine (its
layout and views were then replaced). The tree stage met timing on
placement estimates, but global routing collapsed::

   TIMING ccu_top cts ss setup WNS 9.8 ps, hold WNS 25.8 ps
   TIMING ccu_top cts ff setup WNS 184.9 ps, hold WNS 15.4 ps
   [INFO RSZ-0046] Found 593 endpoints with hold violations.
   ROUTE ccu_top: 3075 congested tiles after repair, over the three reports
   TIMING ccu_top grt ss setup WNS -3207.9 ps, TNS -46750.6 ps, hold WNS -438.4 ps

Probe runs of the stage's steps (scripts outside the repository, on the
same tree database) show where it breaks:

- After the first route the estimate is close to the tree stage's: setup
  -13.5 ps at SS, hold -47.4 ps at FF, no overflow. The worst hold misses
  are register paths inside the top (``u_preload.remaining_q``, spare flops'
  scan inputs), about 60 ps worse than on the placement estimate. The
  worst, a scan hop into ``spare_78_flop``, is captured 140 ps after its
  launch at FF (525.8 against 385.9 ps).
- The hold repair puts in 679 delay cells (``HB4xp67``), 300 of them off
  the rows and 465 overlapping. Legalizing them moves 4,940 cells, 15,176 um
  in all.
- The incremental route that follows reroutes those nets, now with the
  central partition typed as a block again, and sends them over the
  partition, where no horizontal track is left to the top: its congestion
  report lists 3,075 tiles, 2,791 of them horizontal, at x 80 to 120 um
  along the partition's west edge. The worst path then runs 1.3 ns of
  clock and an inverter with 2.9 ns of delay into quadrant 0.
- Legalizing only the 679 new cells (the others locked) still moved them
  7,617 um in all and gave -3,522 ps.
- Keeping the central partition typed as a core cell through the
  incremental routes (a block only while cells are legalized) gave
  -3,799 ps. The partition's type is therefore not the cause: the delay
  cells find no room near their nets in the west strip and the channels,
  and their nets are routed far around.

The second run's top, built on the final central views with the same
scripts, went through: its global-route hold repair put in 199 delay cells,
legalizing them moved cells 1,147 um in all, and no tile was congested::

   TIMING ccu_top cts ss setup WNS 10.7 ps, hold WNS 23.5 ps
   [INFO RSZ-0032] Inserted 199 hold buffers.
   ROUTE ccu_top: 0 congested tiles after repair, over the three reports
   TIMING ccu_top grt ss setup WNS -3.8 ps, TNS -7.4 ps, hold WNS 28.5 ps
   TIMING ccu_top grt ff setup WNS 163.8 ps, TNS 0.0 ps, hold WNS 12.0 ps
   STAGE ccu_top detailed_route 2178.5 s
   ROUTE ccu_top: 0 router violations

So the collapse depends on how many delay cells the routing stage has to
place, and the stage has no guard against it. A first attempt at one, a
hold repair on a first global route at the end of the tree stage followed
by the routing stage on a fresh route, was tried on the probe's tree
database; it did not help, since the routing stage's report already listed
3,150 congested tiles when that trial was stopped (not kept). Why the
probe's tree left 593 hold misses on the routed estimate, and the final
tree 199, was not studied.

The top on the R18 partitions
=============================

The run went on to the top's routed ECO, GDS and whole sign-off run::

   TIMING ccu_top eco swapped ss setup WNS 41.5 ps, hold WNS -6.8 ps
   ECO ccu_top: 2 misses left after the swaps, repaired with rerouting
   TIMING ccu_top eco after ss setup WNS 41.5 ps, hold WNS 5.3 ps
   TIMING ccu_top eco after ff setup WNS 184.1 ps, hold WNS 6.2 ps
   CLOSE ccu_top: no change
   PASS  routing      6 of 6 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 2450 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail ccu_central: build/signoff/ccu_central/report.json says FAIL
   SIGNOFF FAIL ccu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the top passes but levels, which reads the central
partition's failing run; a row for it now stands in ``signoff/pending``.
The top's figures: setup +37.8 / +134.1 / +187.8 ps at SS / TT / FF, hold
+5.3 / +11.2 / +6.2 ps, port-register skew 26.0 ps at SS (R17 21.8 ps),
clock slew 48.1 ps, static drop 0.90% (VDD) and 0.76% (VSS), utilization
78.3%, 234.0 mW, the DRC deck on 303 of 1512 windows with no judged
marker. Our own checks on it pass: SLVT 0.55% of cells, spare kits 3.86%
of cell area and 18.1 um of reach, channels 9.544 to 9.936 um, the M7
reservation, the drop split, the floorplan check, and the scan flush on
all 44 chains (36,825 scan flops). Flat timing across the hierarchy
passes: func setup +4.3 ps at SS, hold +5.2 ps at SS and +6.0 ps at FF,
shift mode too.

``make signoff`` thus completed end to end for the first time, in two
calls (the second reused the first's partition stages up to routing)::

   PASS build/ccu_top                5700 s, log build/signoff-logs/build-ccu_top.log
   PASS flat_timing                  PASS flat_timing: 2 modes at SS and FF
   PASS layout/ccu_top               LAYOUT ccu_top: 5 of 5 checks passed on build/flow/ccu_top/final.odb
   FAIL signoff/ccu_central          SIGNOFF FAIL ccu_central (not signed off): 25 passed; failed: clocks, electrical; ..., 992 s
   FAIL signoff/ccu_top              SIGNOFF FAIL ccu_top (not signed off): 28 passed; failed: levels; ..., 2455 s
   13 passed, 2 failed

From the first call's start to the summary took about 6 h 30 min, with
the stop and the central partition's second ECO inside it.

.. image:: images/ccu_top_r18.png

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - quadrant R13
     - quadrant R18
     - central R16
     - central R18
   * - Setup SS / TT / FF (ps)
     - +10.2 / +251.0 / +311.6
     - +4.3 / +243.9 / +291.6
     - +4.3 / +204.9 / +258.2
     - +2.1 / +208.2 / +275.6
   * - Hold SS / TT / FF (ps)
     - +15.3 / +14.5 / +10.4
     - +25.7 / +22.8 / +16.0
     - +18.3 / +18.9 / +6.0
     - +25.1 / +20.0 / +6.1
   * - Port-register skew (ps)
     - 36.6
     - 34.0
     - 48.6
     - 55.1 (miss)
   * - Clock slew (ps)
     - 47.5
     - 48.1
     - 55.0
     - 51.5
   * - Static drop, worst rail
     - 0.82%
     - 0.96%
     - 1.02%
     - 1.02%
   * - Cell area, power
     - 7,551.0 um2, 39.3 mW
     - 7,544.9 um2, 39.2 mW
     - 5,120.7 um2, 68.0 mW
     - 5,118.8 um2, 67.9 mW
   * - SLVT share of cells
     - 1.77%
     - 1.74%
     - 0.43%
     - 0.42%
   * - Spare kits (area, reach)
     - 0.52%, 17.3 um
     - 0.52%, 17.3 um
     - 0.90%, 17.9 um
     - 0.90%, 17.9 um
   * - Utilization
     - 54.1%
     - 54.1%
     - 56.0%
     - 56.0%
   * - Verdict
     - PASS
     - PASS (27)
     - PASS
     - FAIL (slew 0.3201 ns, port skew 55.1 ps)

The DRC deck ran on 47 of 231 windows (quadrant) and 65 of 325 (central)
and found no judged marker; the router left no violation at either level.
Our own layout checks (SLVT share, spare kits, drop split) and the
floorplan check pass at both partitions on the R18 databases.

The central partition's two misses, and through them the top's levels
check, are what stands between this run and sign-off.

.. image:: images/ccu_quadrant_r18.png

.. image:: images/ccu_central_r18.png
