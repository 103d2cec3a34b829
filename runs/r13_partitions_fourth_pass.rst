=============================================
R13: partitions' fourth pass, hold at the tree
=============================================

The build folder was empty again. Both partitions were built from
synthesis in a work tree, placement with the scripts of b3033b0 (the same
as 0a0b4f2) and the tree onwards with those of f2f1b1e. The later commits
2d3c9d0 and 5c502bc change only the top's branch of the tree stage, move
the port-register tracing into a file of its own and touch documents, so
the partitions' scripts at 2d3c9d0 give the same stages.

What changed
============

Hold repair at the tree
-----------------------

In R12 the central partition spent about two hours in global routing,
nearly all of it in hold repair, where every delay cell is rerouted at once
(R08 measured 83 minutes). The tree stage now repairs hold with the margins
of global routing (22 ps, 28 ps of hold uncertainty on the SRAM clock pins)
on the placement estimate, and global routing only tops it up::

   central, tree stage:    Found 7374 endpoints with hold violations.  Inserted 6660 hold buffers.   (316 s)
   central, global route:  Found 354 endpoints with hold violations.   Inserted 254 hold buffers.
   STAGE ccu_central grt 919.5 s

The quadrant's repair at the tree stopped early (RSZ-0064, 34 delay cells),
so its global-route stage kept most of the work (1,457 s).

Port registers
--------------

R10 left the central partition's latest port registers 75 ps after the
mean after routing, where the placement estimate had read 50 ps or less.
They sit at the partition's south and west edges, at the end of a 100 to
110 um wire from their fifth-level tree buffer. The tree stage's step now
ends with a round that only measures, takes late registers from 15 ps in
the central partition, caps the registers moved onto one leaf at three,
upsizes the drivers of the clock nets it loads while their estimated slew
is over 45 ps, and from its second round lets a late register with no
earlier leaf take its leaf buffer's input net. A first version that opened
that last step to every register and used a 20 ps window spread the
quadrant's port registers to 70 ps on the estimate and was not kept::

   CTS ccu_quadrant: port registers round 1, 481 of 3660 more than 20 ps off the mean of 365.8 ps, 7 more than 50 ps (worst 59.8 ps)

The kept version, on the estimate::

   CTS ccu_central: port registers measured, 15 of 1559 outside the window (30 ps) around the mean of 392.4 ps, 0 more than 50 ps (worst 49.0 ps)
   CTS ccu_quadrant: port registers measured, 37 of 3660 outside the window (30 ps) around the mean of 365.5 ps, 0 more than 50 ps (worst 34.7 ps)

The routed ECO now judges the port registers on the extracted layout. One
more than 40 ps after the mean gets the buffers of its clock path swapped
to their SLVT twins from the leaf up, one more each round, and a round that
breaks hold is taken back. Leaf buffers of clock nets over the slow corner's
slew limit take their SLVT twins as well. Both keep every cell's outline,
so nothing is rerouted.

Routed ECO
==========

The extraction of each routed database shows how far the placement
estimate was from the routed tree. Both partitions had port registers
more than 40 ps late, which the swaps brought in::

   CLOCK ccu_central eco before: 9 port registers more than 40 ps after the mean and 0 before it (worst 66.9 ps)
   ECO ccu_central: clock round 0, 9 port registers late, 9 clock buffers to SLVT, hold 2.0 ps
   CLOCK ccu_central eco after: 0 port registers more than 40 ps after the mean and 1 before it (worst -41.9 ps)
   CLOCK ccu_quadrant eco before: 69 port registers more than 40 ps after the mean and 0 before it (worst 55.1 ps)
   CLOCK ccu_quadrant eco after: 0 port registers more than 40 ps after the mean and 0 before it (worst -39.1 ps)

Setup went from -33.0 to +6.1 ps at SS in the central partition (31 cells
swapped) and from -108.7 to +10.2 ps in the quadrant (760 cells).

The central partition's ECO left one slew miss and a hold path at +2.0 ps
on its own extraction, which sign-off reads as -0.37 ps. A swap cannot
mend either. An ECO run with rerouting (``ECO_REPAIR=1``, in a copy of the
build folder) buffered the slew net, put two delay cells on the hold paths
and rerouted 17 nets, but the detailed router stopped at its start on a pin
of a net that the ECO had not touched::

   [ERROR DRT-1231] Pin g_queue\[3\].u_queue.pick_tag\[1\]$_DFFE_PP_/SE does not have access point

So the central partition stays at its swap-only ECO, and the top was built
on its views.

Sign-off
========

Whole runs, recorded, in the work tree of f2f1b1e with the build folder of
this run::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF OPEN ccu_central (not signed off): 25 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   fail hold/func/SS: -0.000372 ns (at least 0), scan_in[1] to g_queue[3].u_queue.entry_tag[0][11]$_DFFE_PP_/SI; 1 of 12767 endpoints miss
   fail slew/func/SS: 1 pins over; worst place4800/A 0.3295 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - ccu_quadrant R12
     - ccu_quadrant R13
     - ccu_central R10
     - ccu_central R13
   * - Setup at SS
     - +9.8 ps
     - +10.2 ps
     - +8.0 ps
     - +6.1 ps
   * - Hold at SS / FF
     - +27.7 / +12.1 ps
     - +15.3 / +10.4 ps
     - +18.6 / +10.8 ps
     - -0.37 (miss) / +5.3 ps
   * - Port-register skew at SS / TT / FF
     - 43.6 ps at SS
     - 35.0 / 33.7 / 36.6 ps
     - 75.0 / 70.6 / 67.6 ps (miss)
     - 37.4 / 41.5 / 47.9 ps
   * - Clock slew at TT
     - 49.2 ps
     - 47.5 ps
     - 62.6 ps (miss)
     - 57.0 ps
   * - Data slew
     - pass
     - pass
     - pass
     - 0.3295 ns on one pin (miss)
   * - Static drop VDD / VSS
     - 0.81 / 0.61%
     - 0.82 / 0.61%
     - 1.02%
     - 1.02 / 1.02%
   * - Cell area, power
     - 7,564.5 um2, 39.2 mW
     - 7,551.0 um2, 39.3 mW
     - not noted, 67.8 mW
     - 5,120.7 um2, 68.0 mW
   * - SLVT share of cells
     - not noted
     - 1.77%
     - 0.37%
     - 0.36%
   * - Global routing stage
     - not noted
     - 1,457 s
     - about 2 hours (R12)
     - 920 s
   * - Detailed routing
     - about 110 minutes
     - 7,461 s
     - not finished in R12
     - 6,014 s

Detailed routing ran with 8 threads at each partition, side by side, and
started with 24,823 (quadrant) and 13,836 (central) violations after its
first iteration, most of them M2 end-of-line keep-out and shorts. Both
ended with none. The DRC deck ran on 47 of 231 windows (quadrant) and 65
of 325 (central) and found no judged marker. Our own layout checks (SLVT
share, spare kits, drop split) and the floorplan check pass at both
partitions: spare kits 0.52% and 0.90% of cell area, farthest cell 17.3 and
19.9 um from a whole kit. The central partition's mutant run reports four
survivors, and its mutants check passes.

.. image:: images/ccu_quadrant_r13.png

.. image:: images/ccu_central_r13.png

Open
====

- The central partition's hold miss of 0.37 ps and its slew miss need an
  ECO that adds cells, and the rerouting ECO stops with DRT-1231. The
  router's message names a pin of an untouched net. A second rerouting ECO
  run, with 4 router threads and a loop that was to destroy the named net's
  wires and route again, stopped the same way about 20% into an iteration
  (520 violations); the loop could not act, since the Tcl error carries only
  the code ``DRT-1231`` and the session's log was not yet written out when
  it was read. That loop was not kept. The next attempt must take the pin
  from the router itself or run the route again in a session of its own.
- The quadrant's hold repair at the tree stage stopped after 34 delay cells
  (RSZ-0064), so for the quadrant the speed-up of global routing did not
  come; its global-route stage took 24 minutes.
- ``make signoff`` was not run end to end; the stages ran through make
  targets in work trees, and the top's build follows in its own record.
