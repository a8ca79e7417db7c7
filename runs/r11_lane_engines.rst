Run 11: folded lane engines, choice of L
========================================

Release 1.1 replaces the whole-row engines of the lanes at L = 2 by a row engine and a column engine that
are shared between the passes (the plan, section Lane engines). Two versions of the RTL were synthesized
with the flow's script and settings (``make synth``), and both values of L were built from the second.

The first version (commit 89714f5) gave each engine eight two-stage general products, which served the W9
twiddles and the 7-point products in the row engine and the W27 twiddles and 5-point products in the
column engine. It synthesized to 76,069 cells. With fixed borders (``make unit-cells``) its row engine
held 19,291 cells, of which 6,468 in the eight products, while release 1.0's 7-point engine and W9
products that they replaced held about 12,000 together with their adders. The general products were
larger than the constant products, so the second version (commit a18aafe) turns the W9 twiddles by three
constant complex products, one of them shared by two outputs, and keeps the 7-point row whole. The column
engine keeps its eight general products, since the W27 twiddles need a general coefficient anyway and the
5-point products come free in pass 3.

.. list-table:: Standard cells by unit, flow's synthesis, commit a18aafe
   :header-rows: 1

   * - Unit
     - Release 1.0, L = 2 (run 10)
     - L = 2
     - L = 4
   * - lanes
     - 58,135
     - 47,787
     - 64,561
   * - body store and crossbar
     - 12,083
     - 6,877
     - 9,378
   * - operand file
     - 5,292
     - 5,249
     - 5,060
   * - sequencer
     - 877
     - 866
     - 1,066
   * - ``body_core`` own cells
     - 802
     - 869
     - 1,475
   * - SI unit
     - 5,730
     - 5,698
     - 5,745
   * - unloader
     - 2,846
     - 2,854
     - 2,685
   * - through pipeline, loader, APB registers, crossings, resets, top level
     - 2,717
     - 2,728
     - 2,710
   * - **total**
     - 88,482
     - 72,928
     - 92,680

L = 4 keeps the whole-row engines, because a folded 9-point row takes four cycles and L = 4 brings one
every 2.25 cycles. L = 2 is nearer the planned 50,000 and is kept. The body store shrinks because its bank
queues hold one word instead of three at L = 2, which the schedule model shows is enough with the new
result timing.

The release 1.1 goal of 66,000 cells is missed by 6,928. The engines with fixed borders at commit a18aafe:

.. list-table:: Cells of the L = 2 engines with fixed borders (``make unit-cells``)
   :header-rows: 1

   * - Part
     - Cells
     - Release 1.0 part it replaces (run 10)
   * - row engine: 4-point kernel
     - 946
     - 4-point engine, 754
   * - row engine: two 3-point kernels, three constant W9 products, row and column registers
     - 8,485
     - 9-point engine, 13,962
   * - row engine: 7-point kernel
     - 7,422
     - 7-point engine, 7,075
   * - column engine: eight general products
     - 7,269
     - four W27 twiddle multipliers, 12,254
   * - column engine: 3-point kernel
     - 2,044
     - two 3-point column kernels, 3,889
   * - column engine: operands, coefficients, twiddle sums, row 0, 5-point sums and outputs
     - 6,475
     - 5-point engine, 4,634, and the row-0 delay, 247

What limits the count is, in this order: the 7-point kernel, which has to finish a row in one cycle
since folding it buys nothing with constant products; the eight general products; the transpose buffer,
whose 54 main and 14 early entries of 40 bits hold 2,720 flip-flops; and the registers that hold rows and
columns between the folded steps. The remaining units of the block are unchanged from release 1.0 apart
from the body store.

Function
--------

The locked testbench passes on both versions (15 of 15 runs), with a body latency of 9,570 cycles at
89714f5 and 9,566 at a18aafe, against 9,541 in release 1.0 and the bound 3 x 3,780 / 2 + 4,100 = 9,770,
and one body every 9,568 cycles. The engines' unit tests (``tests/kernels/run_engines.py``) compare every
output with the model in all passes, pass orders, cut passes and resets. The mutant check ran on the first
version (commit 89714f5) with the locked bench: 30 of 30 drawn mutants caught and 19 of 20 in control,
the survivor being number 96 in the pass-3 pairing, which the plan argues under section Mutant survivors.

Not run
-------

The mutant check was not run again on commit a18aafe before the layout; the sign-off runs of release 1.1
run it. The fixed-border counts vary by about 2% between builds of the same RTL.
