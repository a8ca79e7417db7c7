Run 24: release 1.4, whole sign-off of both speed grades in the working tree
============================================================================

``make signoff SIGNOFF_JOBS=8`` at commit 2189257 built release 1.4's layout at 826.72 ps, its views, their
checks and the path report, and ran the whole sign-off in both configurations on that one layout:
``signoff/body_demod.toml`` at 1,088.64 MHz with release 1.3's power goal, and
``signoff/body_demod_fast_grade.toml`` at 1,209.6 MHz. Every check passed in both but ``record``, which
compares with release 1.3's recorded figures (for the specification's configuration: synthesized cells,
cell area, setup slack, standard-cell power, excepted endpoints and the 0.8 ns bound, each beyond 2%) and
has no row yet for the faster grade. The project's checks (SLVT share, outline, SRAM power at both grades,
four-state reset in every release order on RTL and netlist, scan shift, handshake) and the view checks
passed. Run 25, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of the same commit with an
empty build folder, built the same DEF byte for byte, gave every figure of this run and ended in
SIGNOFF PASS in both configurations (27 checks each), with the project's checks and the view checks
passing; its figures are the recorded ones in runs/signoff.csv.

.. code-block:: text

   signoff run signoff/body_demod.toml (1,088.64 MHz)
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        4 of 4 items passed
   FAIL  record       14 of 20 items passed
   SIGNOFF FAIL body_demod (not signed off): 28 passed; failed: record
   signoff run signoff/body_demod_fast_grade.toml (1,209.6 MHz)
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   FAIL  record       run runs/signoff.csv has no row for body_demod_fast_grade
   SIGNOFF FAIL body_demod_fast_grade (not signed off): 28 passed; failed: record

Against release 1.3
-------------------

.. code-block:: text

   figure                                release 1.3 (run 21)     release 1.4, 1,088.64 MHz   release 1.4, 1,209.6 MHz
   setup, func, SS / TT / FF (ps)        +16.6 / +187.4 / +262.2  +106.7 / +242.4 / +298.1    +14.8 / +150.5 / +206.3
   setup, shift, SS (ps)                 +288.9                   +311.0                      +311.0
   hold, both modes, SS / TT / FF (ps)   +11.9 / +8.2 / +3.3      +11.4 / +8.5 / +3.9         the same
   standard-cell power at TT (mW)        20.48                    21.02 (goal 22.3)           23.32
   total power, SRAMs (mW)               44.82, 24.34             45.37, 24.35                50.21, 26.89
   static drop VDD / VSS                 0.62% / 0.49%            0.61% / 0.58%               0.68% / 0.65%
   SRAM power each (mW)                  3.04 to 3.05             3.04 to 3.05                3.36 to 3.37
   synthesized cells                     63,260                   66,480 (1,508 clock gates)
   placed cells, of which spare          80,079, 1,204            86,646, 1,204
   utilization, starting (with spares)   51.3% (51.8%)            52.5% (52.9%)
   utilization, final (without spares)   60.4% (59.9%)            62.5% (62.1%)
   SLVT share                            15.7%                    14.0%
   hold buffers                          3,477                    3,089
   exceptions, excepted endpoints        14, 429                  14, 407
   bound on crossings and rst_apb_n      900 ps                   800 ps
   body latency, interval (cycles)       9,566, 9,568             9,566, 9,568
   port-register skew                    36.1 ps                  35.4 ps

The layout's own final report, before sign-off, gave +11.1 ps of setup at SS at 826.72 ps and +3.0 ps of
hold at FF, with no router violation. The SLVT share fell although the period is 10% shorter; the kernels' sums
now come from synthesis as faster adders, and the repair swapped fewer cells to SLVT.

Hold padding by class
---------------------

.. code-block:: text

   buffers   pins  class (run 24)                        run 20
       983    354  clk_core input ports                    982
       647     59  clk_apb registers                     1,312 on 175 pins
       565    474  scan shift paths                        321
       557     67  output ports                            540
       284     37  clk_apb input ports                     305
        53     48  clk_core register to register            17
     3,089         all                                   3,477

The ``clk_apb`` register class halved: ``rst_apb_n``'s path through the test-mode bypass no longer ends on
the read-data register, so its input takes its own padding again (design review S1). The total is 89
above design review row B3's 3,000 and is accounted by class. The scan class grew with the SI unit's new
burst groups and the denser engines, on shift paths whose hold is repaired in the functional mode's
FF corner. No buffer pads an SRAM pin.

``rst_apb_n`` reaches two endpoints in ``func`` (``apb_reset.released_first`` at +549.0 ps and
``control_crossing.source_reset_sync.meta`` at +971.7 ps at SS) and 21 in ``shift``, the least at
+309.8 ps (``control_crossing.acknowledge_sync.q``); none is on the read data. The shift mode does not
depend on the grade, so the list serves both configurations.

Power by unit
-------------

.. code-block:: text

   make power-table, mW at TT on the workload    1,088.64 MHz   1,209.6 MHz   release 1.3 (run 20)
   row engine                                         2.586          2.864        2.443
   column engine                                      3.679          4.077        3.430
   lane registers, rounding, transpose                3.660          4.057        3.712
   bank crossbar and queues                           3.222          3.570        3.277
   operand file                                       1.737          1.925        1.750
   SRAM read registers                                1.350          1.497        1.288
   through pipeline                                   2.028          2.264        1.893
   SI unit                                            0.652          0.724        0.585
   spare cells                                        0.625          0.694        0.611
   other units                                        1.335          1.481        1.353
   by class: logic 4.825, flip-flops 7.261, clock buffers 4.758, repair buffers 2.974, hold 0.457 (1,088.64 MHz)

At 1,088.64 MHz the standard cells draw 0.54 mW more than release 1.3: the engines' faster adders (logic
+0.64 mW, row and column engines +0.39 mW) and the hold padding (+0.10 mW), less repair buffers
(-0.36 mW). The faster grade scales the switching figures by the clock, 23.32 mW.

Worst paths
-----------

.. code-block:: text

   worst setup paths, func at SS, 1,209.6 MHz (path report)
       11.1  core.lanes.g_row_engine.stage_a.three_in_im[1][0] -> ...row_three.sin_im_low[14]
       11.6  core.lanes.g_row_engine.stage_a.column_in_re[1][0] -> ...column_three.dc_re[19]
       12.9  core.lanes.g_row_engine.stage_a.seven.operand_im[0][0] -> ...seven.term_im[0][13]
       13.7  core.lanes.column_value[3][20] -> ...g_column_engine.stage_b.operand[5][20]
   worst hold paths, func at FF
        3.6  scan_in[1] -> ...g_product[6].multiply.product[2]/SI
        4.2  unloader.issue_p3[2] -> si.g_burst_group[0].entry[2][29]/SI

The path report's figures (+11.1 ps, +3.6 ps) come from the layout's extraction with both corners' views
read a corner at a time; sign-off's are +14.8 ps and +3.9 ps.

What was not run
----------------

The release run (``--release``) was not part of this run (run 26). The SRAM figures rest on the
typical-only SRAM view and are estimates, as are power and drop.
