=============================================
R02: the mutation check's netlist run failed
=============================================

The first mutation run on the quadrant stopped before judging any mutant,
because the bench failed on the RTL as Yosys reads it, with no mutant on,
while it passed on the RTL itself::

   error run: with no mutant on, run test=workload of ccu_top_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL cycle 2711: q0: first line is resident in the L0 but nothing was delivered in cycle 6:
   q0 load #128 (accepted cycle 2705, warp 22, slot 2, mask ffffffff, remaining ffffffff)

Diagnosis. Traces of the RTL and of a copy of the Yosys netlist that keeps
register names first differ in quadrant 2 at cycle 232, on the tag word of an
L0 fill into way 1. The RTL wrote the new way with a part-select at a variable
base (``tag_write_word[WAY_BITS*victim +: WAY_BITS]``). read_slang turns this
into a shift by a negative amount, which Yosys writes back as a select at a
signed, negative offset. Yosys's own reading is right (a SAT check on a small
copy gives the right word), but Verilator reads that select as zero for
victims 1 to 3. Fills into those ways therefore left the way invalid, and the
bench, which models the line as resident, saw the missing hit.

Fix. Each way's field of the new tag word is written under its own compare
with the victim, at a constant base (``rtl/quadrant/ccu_quad_lookup.sv``). Synthesis
now builds four 11-bit 2:1 multiplexers in place of a shifter. No other
variable-base part-select write remains in the quadrant.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - quadrant mutants, all modules
     - not judged
     - 28 of 30 (then 29 of 30 with the stronger bench)
   * - quadrant mutants, control logic
     - not judged
     - 20 of 20
   * - top bench (lock, design, bench)
     - pass
     - pass

The plain RTL simulation never showed the fault, because Verilator reads the
source's part-select correctly. The same construct would have reached the gate
level unchanged, since Yosys itself synthesizes it correctly; the fault lay only in
the round trip through written Verilog.
