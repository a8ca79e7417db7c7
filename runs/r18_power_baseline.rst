Run 18: power of release 1.2's fixed layout on the workload, the baseline for release 1.3
==========================================================================================

Release 1.2's fixed layout (run 16, commit 3d31aa4) draws 50.50 mW at TT on the workload: 24.35 mW in
the eight SRAMs and 26.15 mW in the standard cells. This record sorts the 26.15 mW by unit and by cell
class, before any change, so that each change of release 1.3 can name the row that it attacks.

The figures are the power check of run 16's sign-off of the fixed layout, as the command reports them
(``power_mw`` and its groups in ``report.json``), with the per-instance table that the power check
writes for the same run (``power/instances.tsv``: internal, switching and leakage power of each instance
with the extracted TT parasitics and the workload's activity). ``scripts/power_table.py`` sums that table
by unit and class, follows the clock network from the two clock ports through buffers and clock gates to
the registers, and reads each gate's clock activity from the activity file of the same run
(``make power-table``). The per-instance sums add up to the reported total (50.502 mW).

Workload
--------

The figures are those of the locked workload and depend on its assumptions:

* bodies run back to back, one every 9,568 cycles, so the chip's idle time between bodies (about 24% at
  48 channels) never appears and no gain that rests on idle time is counted;
* every one of the 288 ``thru_in_data`` bits takes random data in every cycle, with half the beats
  valid, so the through pipeline's input stage, its hold padding and its port buffers toggle about every
  second cycle;
* the activity is that of a zero-delay simulation, without glitches;
* the SRAM model drives unknown read data on every edge without an access, which the power check turns
  into fixed values, so the 512 registers that take the read data (``core.memory.hub_data``) toggle in
  idle cycles, which a real macro that holds its output would not do. Their power is its own row below,
  and any gain on it is reported on its own line and not counted (design review P4);
* the SRAMs' view charges clock energy on every edge, so their figure (3.04 to 3.05 mW each) is reported
  on its own line and does not count.

Power by group
--------------

.. code-block:: text

   group                              mW
   total                          50.502
   internal                       39.106
   switching                      10.219
   leakage                         1.176   (1.031 of it in the SRAMs)
   clock                           5.573
   sequential                     12.005
   combinational                   8.575   (includes the SRAMs' read logic)
   macro                          24.348
   standard cells (total-macro)   26.153

Power by unit and cell class
----------------------------

Clock buffers and clock gates belong to the unit of most of the registers below them, repair and hold
buffers to the unit of the cell that they drive. The SRAM read registers are the 512 registers whose data
input is an SRAM read-data pin; the rest of ``core.memory`` is the bank crossbar and queues.

.. code-block:: text

   unit (mW)                          clock buf  gates  flip-flops  hold  repair  spare  logic   total   cells
   sample loader                          0.069  0.001       0.148 0.019   0.008  0.000  0.005   0.250     526
   bank crossbar and queues               0.877  0.002       1.600 0.002   1.115  0.000  0.579   4.175   8,460
   SRAM read registers                    0.303  0.000       0.914 0.002   0.006  0.000  0.000   1.226     613
   pass sequencer                         0.078  0.001       0.162 0.000   0.001  0.000  0.032   0.273     906
   operand file                           0.564  0.001       1.189 0.000   0.873  0.000  0.125   2.753   6,425
   row engine                             0.349  0.002       0.985 0.001   0.198  0.000  0.981   2.516  17,591
   column engine                          0.451  0.003       1.311 0.000   0.398  0.000  1.406   3.568  16,189
   lane registers, rounding, transpose    1.689  0.001       3.737 0.000   0.431  0.000  0.776   6.635  20,629
   core glue                              0.000  0.000       0.000 0.000   0.201  0.000  0.094   0.295   1,722
   carrier unloader                       0.082  0.001       0.218 0.000   0.020  0.000  0.143   0.464   2,987
   SI unit                                0.289  0.003       0.635 0.000   0.044  0.000  0.032   1.002   6,127
   APB registers, crossings, resets       0.101  0.000       0.146 0.002   0.001  0.000  0.000   0.251   1,652
   status counters                        0.010  0.000       0.000 0.000   0.000  0.000  0.025   0.036   1,309
   through pipeline                       0.188  0.003       0.718 0.436   0.456  0.000  0.148   1.950   2,627
   spare cells                            0.378  0.000       0.000 0.000   0.000  0.242  0.000   0.620   1,402
   SRAMs' clock buffers                   0.126  0.000       0.000 0.000   0.014  0.000  0.000   0.140      80
   all standard cells                     5.554  0.019      11.763 0.462   3.765  0.242  4.348  26.153  89,245
   SRAMs (macro, not counted)                                                                   24.348       8

.. list-table:: By cell class
   :header-rows: 1

   * - Class
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
   * - clock buffers
     - 789
     - 2.140
     - 3.411
     - 0.003
     - 5.554
   * - clock gates
     - 23
     - 0.015
     - 0.005
     - 0.000
     - 0.019
   * - flip-flops
     - 16,811
     - 10.900
     - 0.848
     - 0.015
     - 11.763
   * - hold buffers
     - 2,603
     - 0.374
     - 0.088
     - 0.000
     - 0.462
   * - repair buffers
     - 10,206
     - 0.547
     - 3.192
     - 0.026
     - 3.765
   * - spare cells
     - 1,330
     - 0.242
     - 0.000
     - 0.000
     - 0.242
   * - logic
     - 57,483
     - 1.709
     - 2.539
     - 0.100
     - 4.348

Switching power is charged to the cell that drives the net, so the repair buffers' 3.19 mW is mostly the
wire and pin load of the nets that they drive, which the nets would draw without them. Logic includes the
4,079 cells that the placement repair rebuilt (``remap``). Leakage of the standard cells is 0.145 mW at
TT, so the SLVT share (16.1%) is not worth working on at this corner: no change attacks it.

Clock gates
-----------

Each unit has one clock gate, opened by its own busy state. The share is the gate's output clock
activity against its input clock over the workload.

.. code-block:: text

   gate                                              clock     flip-flops   share of edges
   core.lanes.gate                                   clk_core      4,603      59.6%
   core.memory.gate (body store)                     clk_core      1,735      98.6%
   core.operands.gate                                clk_core      1,560      59.6%
   core.lanes.g_row_engine.stage_a.nine_gate         clk_core      1,402      20.2%
   si.burst_gate                                     clk_core      1,152       0.7%
   core.lanes.g_row_engine.stage_a.seven_gate        clk_core        952      20.0%
   core.lanes.g_column_engine.stage_b.product_gate   clk_core        888      40.0%
   core.lanes.g_column_engine.stage_b.three_gate     clk_core        861      20.2%
   si.ring_gate                                      clk_core        768      11.9%
   unloader.gate                                     clk_core        666      19.7%
   core.lanes.g_column_engine.stage_b.five_gate      clk_core        501      20.0%
   si.control_gate                                   clk_core        383      85.7%
   thru.first_gate, thru.second_gate                 clk_core    288 each     50.0%
   core.sequencer.gate                               clk_core        166      59.7%
   core.lanes.g_row_engine.stage_a.four_gate         clk_core        144      19.7%
   loader.gate                                       clk_core        117      85.5%
   status_crossing.target_gate                       clk_apb          84      16.6%
   counts_gate                                       clk_core         82       0.1%
   APB register gates (4)                            clk_apb          42    0.2 to 0.5%
   free-running: spare flip-flops                    both            186     100%
   free-running: crossings, synchronizers, resets    both            127     100%

Flip-flops draw 11.76 mW, 45% of the standard cells, and 93% of it is internal power, most of it on the
clock pin: a register draws it on every edge that its gate passes, whether it loads or holds. Inside
each unit, most registers load only in some cycles of those that their unit's gate passes, and hold by a
multiplexer in the others (7,650 AO32 cells in the core alone), so the unit gates leave most of that
power in place. The body store's clock runs in 98.6% of the cycles.

SRAM read registers
-------------------

The 512 registers that take the SRAM read data draw 0.914 mW, and their clock buffers 0.303 mW. They load
on every edge of the body store's clock and follow the model's read data, which changes in idle cycles
too (design review P4).

Repair buffers
--------------

The repair buffers by the driver at the root of their tree, largest first:

.. code-block:: text

       mW   cells  driver
    0.899   1,403  core.memory (bank crossbar logic)
    0.721     808  core.memory.hub_data (SRAM read registers)
    0.287     463  thru (through pipeline logic)
    0.204     713  core.lanes (lane glue)
    0.169     494  top-level logic
    0.158     364  core.lanes.g_column_engine.stage_b.operand registers
    0.145     159  core.operands
    0.105     288  thru_in_data ports (the port buffers)
    0.087     229  loader.load_data registers

The largest trees carry the crossbar's read words from the SRAM pairs to the operand file and lanes
across the hub, real loads over long wires, and their switching is set by the read data's activity.

Largest instances and nets
--------------------------

Past the SRAMs, the largest instances are the body store's clock tree (``clkbuf_0_core_memory__01716_``
0.041 mW, its level-3 buffers 0.023 to 0.028 mW) and the free-running clock's leaf buffers
(``clkbuf_leaf_1_clk_core`` 0.025 mW). The largest nets are the same clock nets and the SRAMs' read data
nets (0.019 to 0.023 mW each).

Where the power is
------------------

* Registers clocked while they hold: flip-flops 11.76 mW and most of the clock buffers' 5.55 mW. This is
  the largest row by far.
* Spare flip-flops: 186 of them hang on the clock ports' nets, and with their tree branches draw
  0.62 mW on every edge while they do nothing.
* Through pipeline: 1.95 mW, of which 0.44 mW in its 887 hold buffers on the toggling inputs.
* Repair buffers: 0.55 mW of internal power in their own cells; their switching is the nets' own.
* Leakage: 0.145 mW. Not worth a change at TT.
