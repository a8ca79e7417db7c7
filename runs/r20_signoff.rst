Runs 20 and 21: whole sign-off of release 1.3, in the working tree and from a clean checkout
===========================================================================================

Run 20 is ``make signoff SIGNOFF_JOBS=8`` in the working tree at commit 34d5b0a with the changes that
commit 31d66fe then made, all but the removal of a crossing entry: synthesis with the clock gates of run 19 and the reset-order fix in the RTL, the
new outline, the layout to GDS, its views and their checks, the path report, the whole sign-off run and
the project's checks. It passed every check but two: crossings, whose shift-mode entry for ``rst_apb_n``
matched nothing because that mode is not searched (the entry was removed, and ``--only crossings`` then
passed), and record, whose figures were release 1.2's. Run 21 is ``make signoff SIGNOFF_ARGS=--record``
in a fresh clone of commit f2538aa with an empty build folder; its synthesized netlist and final DEF are
byte for byte those of run 20, and it records the figures in runs/signoff.csv.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        4 of 4 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
         note: timed by set_max_delay alone, with no port budget: rst_apb_n
   PASS  crossings    7 of 7 items passed
         note: listed with a reason, and not verified: other/rst_apb_n
   figures: synth_cells=63260 die_area_um2=32361 power_mw=44.821 setup_slack_ns=0.016621
            hold_slack_ns=0.00327 exceptions=14 excepted_endpoints=429 standard_cell_power_mw=20.483

Power
-----

Standard cells draw 20.48 mW at TT on the workload, 21.7% below release 1.2's 26.15 mW and under the goal
of 22.3 mW. The SRAMs draw 24.34 mW (3.04 to 3.05 mW each, their own view, not counted).

.. code-block:: text

   make power-table, release 1.3 (run 20) against release 1.2's fixed layout (run 18), mW
   group                          1.3      1.2
   total                       44.821   50.502
   internal                    34.331   39.106
   switching                    9.327   10.219
   leakage                      1.163    1.176
   clock                        5.239    5.573
   sequential                   7.362   12.005
   combinational                7.883    8.575
   macro                       24.337   24.348
   standard cells              20.483   26.153

   unit                                  1.3      1.2
   sample loader                       0.237    0.250
   bank crossbar and queues            3.277    4.175
   SRAM read registers                 1.288    1.226
   pass sequencer                      0.269    0.273
   operand file                        1.750    2.753
   row engine                          2.443    2.516
   column engine                       3.430    3.568
   lane registers, rounding, transpose 3.712    6.635
   core glue                           0.288    0.295
   carrier unloader                    0.421    0.464
   SI unit                             0.585    1.002
   APB registers, crossings, resets    0.117    0.251
   status counters                     0.021    0.036
   through pipeline                    1.893    1.950
   spare cells                         0.611    0.620
   SRAMs' clock buffers                0.143    0.140

   class            cells      mW   1.2 mW
   clock buffers    2,310   4.714    5.554
   clock gates      1,500   0.525    0.019
   flip-flops      16,801   7.144   11.763
   hold buffers     3,477   0.358    0.462
   repair buffers   8,627   3.337    3.765
   spare cells      1,204   0.218    0.242
   logic           46,160   4.187    4.348

The SRAM read registers draw 0.907 mW against 0.914: they have no enable and no gate, so no part of the
gain rests on the SRAM model's read data (design review P4). The SRAM clock pins toggle at the body
store's gate, 98.6% of the edges, as in release 1.2 (P1). The through pipeline is 1.89 mW (1.95).

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base (run 16)
     - Release 1.3 (runs 20 and 21)
   * - setup at SS, TT and FF, ``func``
     - +23.2, +188.2, +258.0 ps
     - +16.6, +187.4, +262.2 ps
   * - hold at SS, TT and FF, both modes
     - +14.1, +8.4, +3.4 ps
     - +11.9, +8.2, +3.3 ps
   * - setup in ``shift`` at SS
     - +681.4 ps
     - +288.9 ps, on ``rst_apb_n``'s 900 ps bound to the APB read-data register through the bypass
   * - synthesized cells
     - 72,930
     - 63,260, of them 1,477 clock gates that synthesis added
   * - placed cells
     - 89,245 of which 1,330 spare
     - 80,079 of which 1,204 spare
   * - outline
     - 223.56 x 149.04 um
     - 220.32 x 146.88 um, from 51.3% starting utilization (51.8% with spares)
   * - final utilization
     - 60.6% (60.1% without spares)
     - 60.4% (59.9% without spares)
   * - SLVT share
     - 16.1%
     - 15.7%
   * - static IR drop, VDD and VSS
     - 0.64%, 0.50%
     - 0.62% (4.3 mV), 0.49% (3.5 mV), estimates
   * - timing exceptions, excepted endpoints
     - 12, 384 (the fix 18, 643)
     - 14, 429
   * - hold buffers
     - 2,603
     - 3,477

The excepted endpoints are those of release 1.2's base plus ``rst_apb_n``'s bound: two first stages in
``func`` and the 43 APB flops and gate enables that the reset bypass reaches in ``shift``. No false path
names the pin.

Hold padding
------------

.. code-block:: text

   hold padding: 3477 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
         1312    175  clk_apb registers; func FF 1312
          982    351  clk_core input ports; func SS 945, func TT 28, func FF 9
          540     45  output ports; func FF 540
          321    231  scan shift paths; func FF 270, func SS 31, shift FF 20
          305     38  clk_apb input ports; func FF 305
           17     12  clk_core register to register; func FF 14, func TT 3

The padding is above design review row B3's 1,500 to 3,000 and is accounted by class. No buffer pads an
SRAM pin. The ``clk_apb`` register class grew from 505 buffers on 36 pins to 1,312 on 175: 120 of the
padded pins are the read path from the status word (``status_crossing.target_data``) to the APB
read-data register, against 13 in release 1.2, each needing most of the 300 ps hold uncertainty of
``clk_apb``. In release 1.2 the repair put that delay on the read-data register's own input, one chain
a bit behind the read multiplexer (18 buffers on ``apb_prdata[5]``). In release 1.3 that input also
carries ``rst_apb_n``'s path through the reset bypass, which the shift-mode constraints and the layout's
own constraints bound by 900 ps, so the chain there stops at about 180 ps (+288.9 ps of shift setup
left) and the rest goes onto each status bit's output before the multiplexer, eight buffers a bit
(traced at FF on ``target_data[5]`` to ``apb_prdata[5]`` in both layouts). These buffers switch only
with APB reads, 0.003 mW in all. The ``clk_core`` input ports take 982 buffers (1,023).

Worst paths
-----------

.. code-block:: text

   worst setup paths, func at SS (path report)
       10.3  core.lanes.g_row_engine.stage_a.column_in_re[1][0] -> ...column_three.sin_re_low[17]
       11.0  core.lanes.g_column_engine.stage_b.coef[5][3] -> ...g_product[5].multiply.low[19]
       11.0  core.lanes.g_row_engine.stage_a.seven.operand_im[7][4] -> ...seven.term_im[7][10]
   worst hold paths, func at FF
        4.2  core.lanes.g_transpose_bank[4].g_early.early[0][9] -> g_transpose_bank[6]...early[0][6]/SI
        4.5  core.lanes.bank_entry[5][0][19] -> g_transpose_bank[5].g_early.early[1][21]/SI

The path report reads the flow's own extraction and gives setup 6.3 ps under the sign-off figure.

Checks and views
----------------

The project's checks passed: SLVT share 15.71%, outline 51.31% at the floorplan (52% with a step of eight
rows spans 49.80 to 52.90%), SRAM power 3.039 to 3.045 mW each, the four-state reset run on RTL and on
the final netlist in the orders ``apb_first``, ``core_first`` and ``together`` with no unknown control
output, scan shift through all 16 chains (ten of 1,121 flops, five of 1,122, one of 149 on ``clk_apb``),
and the handshake unit test in every order. The view checks passed: the LEF equals the DEF and keeps
release 1.2's 918 signal pins on their edges and in their order (0 faults; the outline and the straps'
count, 20 a rail against 21, are noted), and every Liberty arc at SS, TT and FF lies within 2 ps of the
flat timing, ``rst_apb_n``'s setup and hold arcs within 0.01 ps. The floorplan check of the placed design
passed: 84 clusters, 1.66% of the placed cells, every cell within 30.2 um of a cluster. In the final
layout one of the SRAM clock buffers that the tree stage adds lies 34.8 um from its nearest cluster.

Not run
-------

The ``--release`` run is run 22.

.. image:: r20_units.jpg
   :width: 640
