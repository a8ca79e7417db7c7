Run 13: whole sign-off of release 1.1 from a clean checkout, SIGNOFF PASS
=========================================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit e19c5a6 with an empty
build folder: synthesis, the layout to GDS, the hand-off views and their checks, the path report, the
whole sign-off run in both modes and the project's checks. The flow took about 15 minutes on eight threads
and the sign-off run 25 minutes. The RTL is the frozen one of commit a18aafe, and the floorplan holds the
through pipeline's stages at their edges (commit ef02f65).

.. image:: r13_final.jpg
   :width: 600

The routed block (``make run-picture STAGE=6_final``). The README shows the same layout by unit
(``make unit-picture STAGE=6_final``, runs/r13_units.jpg).

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS body_demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   checks passed

The clone had no locked files beside it to compare with, so the lock check did not apply (N/A); the release
run compares them.
The project's checks passed on the final netlist and DEF: SLVT share 17.29% (at most 32%), starting
utilization 51.97%, SRAM power, four-state reset in both release orders, and the scan shift of all 16
chains. The view checks passed: LEF with 0 faults, Liberty within 2 ps of the flat timing at SS, TT and FF.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Run 08 (release 1.0)
     - Run 13 (release 1.1)
   * - cells by unit, synthesis: lanes, body store, operand file, SI unit, rest
     - 58,135, 12,083, 5,292, 5,730, 7,242
     - 47,787, 6,877, 5,249, 5,698, 7,317
   * - synthesized cells
     - 88,482
     - 72,930
   * - placed cells
     - 99,915
     - 89,647
   * - die
     - 239.76 x 159.84 um
     - 223.56 x 149.04 um
   * - utilization, start and final
     - 51.6%, 58.5%
     - 52.0%, 60.7%
   * - setup at SS, ``func``
     - +18.3 ps
     - +20.5 ps
   * - hold at SS, TT, FF
     - +27.4, +15.5, +9.3 ps
     - +17.9, +13.7, +9.2 ps
   * - setup in ``shift`` at SS
     - +693.6 ps
     - +695.4 ps
   * - hold buffers
     - 2,376
     - 3,656
   * - power at TT, workload
     - 55.5 mW (SRAMs 24.6)
     - 49.9 mW (SRAMs 24.4, estimate)
   * - static IR drop on VDD
     - 0.73%
     - 0.69%
   * - body latency, interval
     - 9,541 and 9,543 cycles
     - 9,566 and 9,568 cycles
   * - mutants caught, all and control
     - 93% and 90%
     - 96.7% and 95%

Worst paths
-----------

.. code-block:: text

   worst setup paths, func at SS (project's timing)
       14.4  core.lanes.g_row_engine.stage_a.seven.operand_im[7][2] -> seven.term_im[7][11]
       17.9  core.lanes.g_column_engine.stage_b.coef[6][3] -> g_product[6].multiply.low[19]
       18.2  core.lanes.g_row_engine.stage_a.seven.operand_im[4][2] -> seven.term_im[4][16]
       18.6  core.lanes.g_row_engine.stage_a.row_three.X_im[18] -> turned_im[1][14]

The worst paths are the 7-point kernel's constant products, as in release 1.0, then the column engine's
general products with their registered coefficients and the row engine's constant W9 products. The worst
``shift`` path is the status crossing's 900 ps bound.

Hold padding
------------

.. code-block:: text

   hold padding: 3656 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
         1890    379  clk_core input ports; func TT 1570, func FF 173, func SS 147
          557     67  output ports; func FF 557
          553     47  clk_apb registers; func FF 553
          289     25  clk_apb input ports; func FF 272, func TT 17
          250    145  scan shift paths; func FF 226, shift FF 19, func TT 5
          110     80  clk_core register to register; func FF 107, shift FF 3
            7      7  SRAM pins; func FF 7

The padding is above the 1,500 to 3,000 cells of design review row B3 and is accounted class by class.
The APB classes (output ports, ``clk_apb`` registers and input ports, 1,399 buffers) are those of release
1.0 (1,375), set by the 300 ps hold uncertainty of ``clk_apb``. The ``clk_core`` register class fell from
322 in run 12 to 110, since the through pipeline's hop now crosses the die, and the SRAM pins from 160 to
7. The ``clk_core`` input ports grew from 695 in release 1.0 to 1,890: most of them are the 289 bits of
``thru_in_data``, whose first stage now stands right under its pins, so the input path has no wire to
give hold delay against the minimum input delay of zero. Each such bit needs about 28 ps at TT and FF
without padding and carries 5 buffers (77 ps at FF), because the repair after global routing estimates
the misses about 40 ps worse than the extracted layout shows. A repair margin of 3 ps in place of 10 ps
(a trial on run 12's clock tree) saved only 87 buffers, so the margin is kept.

Not checked
-----------

The lock comparison did not apply in the clone; the release run makes it. Power and IR drop rest on the
typical-only SRAM view and are estimates.
