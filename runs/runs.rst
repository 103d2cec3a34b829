====
Runs
====

One row per level and run. Setup slack is at the SS corner in func mode,
with scan flops, clock gates, 5% OCV derates, 10% on the fakeram views and
30 ps of uncertainty, on placement wire estimates with ideal clocks. Hold,
overflow and DRC have no figure before clock tree and routing. Area is the
standard-cell area without macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - R01
     - 24e4421
     - all
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,556 / 3,451 / 805
     - n/a
   * - R03
     - 882d52b
     - ccu_quadrant
     - placement
     - +84.0
     - 0.0
     - not run
     - not run
     - not run
     - 6,151
     - 50%
   * - R03
     - 882d52b (development run)
     - ccu_central
     - placement
     - +141.7
     - 0.0
     - not run
     - not run
     - not run
     - 4,112
     - 54%
   * - R03
     - 882d52b (development run)
     - ccu_top
     - placement
     - +6.5
     - 0.0
     - not run
     - not run
     - not run
     - 1,544
     - 78%

Records:

- ``r01_first_synthesis.rst``: cell counts at the first synthesis and the
  choice of two L1 banks.
- ``r02_netlist_read_mismatch.rst``: the mutation check's netlist run, a
  part-select that Verilator misread in Yosys's written Verilog, and its fix.
- ``r03_placement.rst``: placement of every level, with the layout pictures
  and the worst paths.
