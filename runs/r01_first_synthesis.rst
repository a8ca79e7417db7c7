Run 01: first synthesis and the choice of L
===========================================

Synthesis at the full period (918.58 ps) with LVT, RVT and SLVT cells at the slow corner, scan-capable
flops and every register kept (``make synth``, settings in ``flow/flow.mk``). Cell counts by unit come from
``flow/unit_cells.py``. Figures are synthesis estimates: no placement, wires by fan-out.

First netlist
-------------

The first complete RTL at L = 4 gave 116,552 cells against the planned 50,000. The lanes took 82,243
(70.6%), of which the kernels were about 49,700: every constant product took two pipeline stages, the
9-point kernel's four inner twiddles held their coefficients in kept registers, and the transpose buffer
had 108 entries of which at most 57 are ever live. The bank write queues held four words each.

Changes that followed, each bit-exact against the model and checked by ``tests/kernels`` and
``tests/core``:

* the 5- and 7-point kernels in Winograd form (5 and 8 products instead of 16 and 36);
* one pipeline stage per rounded product, every stage under 650 ps at the slow corner, and constant
  products for the 9-point kernel's inner twiddles;
* the transpose buffer and the bank queues sized to what the schedule model proves (72 values and two
  words a queue at L = 4), with the model failing a body at one entry less.

Counts by unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - First, L = 4
     - After, L = 4
     - After, L = 2
   * - lanes (kernels, transpose, pairing)
     - 82,243
     - 62,535
     - 55,023
   * - body store and crossbar
     - 13,676
     - 8,380
     - 11,351
   * - operand file
     - 5,944
     - 6,010
     - 5,302
   * - sequencer
     - 1,150
     - 1,192
     - 934
   * - SI unit
     - 5,881
     - 5,801
     - 5,787
   * - unloader
     - 2,887
     - 2,790
     - 2,544
   * - through pipeline
     - 869
     - 869
     - 869
   * - loader, APB registers, crossings, top
     - 1,896
     - 1,559
     - 1,579
   * - total
     - 116,552
     - 91,606
     - 84,863

Choice of L
-----------

L is set to 2, the value whose count is nearer the planned 50,000 (84,863 against 91,606 at L = 4). L = 6
is not built in the RTL: its schedule model passes, but the lane engines and bank queues would have to
take two rows, two columns and two words a cycle. Both built values stay far above 50,000 because every
pass needs one engine of each kernel size (4, 9, 7, 5 and 3 points) whatever L is; only the twiddle
multipliers, the stage-B 3-point engines, the operand-file ports and the crossbar scale with L. The
locked cell ceiling is 100,000 and the size check allows 150,000 synthesized cells.

At L = 2 a body takes 9,539 cycles in the testbench's workload run against the bound of
3 x 3,780 / 2 + 4,100 = 9,770, and one body starts every 9,541 cycles against the 12,600 needed for 48
channels.
