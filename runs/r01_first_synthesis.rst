=======================================
R01: first synthesis and the bank count
=======================================

Each level was synthesized at full size with the flow's script (ASAP7 SS, LVT
and SLVT, Yosys clock gating with ICGx1, DFFHQx4 barred, macros as black
boxes). The counts include the buffers that synthesis inserts, and were taken
before scan, taps, spares and placement repair.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Standard cells
     - Flops
     - Clock gates
     - Cell area (um2)
   * - ccu_quadrant
     - 23,000
     - 40,820
     - 7,164
     - 70
     - 5,555.9
   * - ccu_central, 4 banks
     - 19,500
     - 31,188
     - 5,980
     - 90
     - 3,906.4
   * - ccu_central, 2 banks
     - 19,500
     - 30,321
     - 5,695
     - 82
     - 3,450.6
   * - ccu_top, own logic
     - 10,000
     - 5,022 (before about 6,960 port buffers)
     - 2,186
     - 26
     - 804.9

Lines from the flow's log::

   CELLS ccu_quadrant synthesized: 40820 standard cells (5555.9 um2), 7164 flops, 0 scan flops, 70 clock gates
   CELLS ccu_central synthesized: 31188 standard cells (3906.4 um2), 5980 flops, 0 scan flops, 90 clock gates
   CELLS ccu_top synthesized: 5022 standard cells (804.9 um2), 2186 flops, 0 scan flops, 26 clock gates

The plan sets ``L1_BANKS`` after the first synthesis to the value whose count
is nearest the estimate. Two banks give 30,321 standard cells and four give
31,188, so
the bank count is 2. With two banks the fill concurrency of the CCU is two
lines, and the bench's ``fill_stress`` run no longer reached 200 fills in
8,000 cycles; it now runs 12,000 cycles.

Every level is well above its estimate. The quadrant's largest parts are the
line-equality matrix with its source multiplexer (9,131 cells in a quick Yosys
count), the late queue (7,016, with 2,308 flops for four loads' offsets and
masks), the operand select (6,507) and the miss table (4,424, with eight
256-bit line buffers). These carry function that the plan asks for, so the
real size is reported and nothing was cut. The quadrant's outline therefore
grows from the plan's 167 x 83 um to 197.4 x 98.8 um at the same 46% starting
utilization, and the central partition's from 235 x 117 um to 246.7 x 123.7
um at 52%; the top's die follows at 404.8 x 350.5 um.

Not checked here: the counts at the SS corner after placement repair, which
are in R03.
