======================================
R12: rebuild from an empty build folder
======================================

The build folder of earlier runs was gone, so ``make signoff`` was started
on a clean work tree of commit 0a0b4f2 with an empty build folder. This is
the first time it ran from the start rather than in parts. The partitions
build side by side, each with 4 threads and 8 for detailed routing.

What was reached
================

- Synthesis took 73.5 s (quadrant) and 39.7 s (central).
- The quadrant partition reached GDS and its three timing views in about
  three hours, half of it in detailed routing (12:14 to 14:03).
- The central partition spent about two hours in global routing and its
  hold repair, and was still in detailed routing when this record was
  written (13 violations left at the end of the first iteration). Its ECO,
  final stage, GDS and views had not run.
- The top had not started, so its build, the sign-off runs of the central
  partition and the top, the layout checks, the scan flush and flat timing
  did not run in this session. ``make signoff`` has therefore still not
  completed end to end. At this pace the whole run needs about seven hours.

The quadrant's whole sign-off run, on the rebuilt database, in the same work
tree with ``--record``::

   SIGNOFF PASS ccu_quadrant: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The flow's own final report::

   TIMING ccu_quadrant final ss setup WNS 9.8 ps, TNS 0.0 ps, hold WNS 27.7 ps, TNS 0.0 ps
   TIMING ccu_quadrant final ff setup WNS 303.7 ps, TNS 0.0 ps, hold WNS 12.1 ps, TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - ccu_quadrant
     - R10 (scripts of 6e69545, unrecorded)
     - R12 (0a0b4f2, from empty)
   * - Setup at SS
     - +10.3 ps
     - +9.8 ps
   * - Hold at FF
     - +14.1 ps
     - +12.1 ps
   * - Port-register skew at SS
     - 41.1 ps
     - 43.6 ps
   * - Clock slew
     - 50.9 ps
     - 49.2 ps
   * - Static drop VDD / VSS
     - 0.97%
     - 0.81% / 0.61%
   * - Cell area
     - not noted
     - 7,564.5 um2
   * - Power (TT, workload)
     - 39.2 mW
     - 39.2 mW

The quadrant figures differ a little from R10's, whose scripts were the
same. Two mutants survive and are reported by the run
(``ccu_quad_l1_link.sv`` line 25, ``ccu_quad_operand.sv`` line 47); the
mutants check still passes its limit. The deck ran on 47 of the 231
windows. No layout picture was drawn for this run.

Open
====

- The central partition and the top must finish the rebuild before any of
  their figures can be taken from it. Until then their figures remain those
  of R10 and R11, on databases that no longer exist.
- The rebuild is slow mainly in the central partition's hold repair at global
  routing and in detailed routing at both partitions.
