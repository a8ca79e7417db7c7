Run 12: first whole sign-off of release 1.1
===========================================

``make signoff SIGNOFF_JOBS=8`` on the RTL of commit a18aafe with the floorplan of commit a06c7c9 (unit
regions through global placement), from synthesis to GDS, hand-off views, path report, the whole sign-off
run in both modes and the project's checks. The flow took about 15 minutes on eight threads and the
sign-off run 26 minutes. The die comes out at 223.56 um x 149.04 um from 52% starting utilization at 3:2.

.. image:: r12_units.jpg
   :width: 600

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       11 of 19 items passed
         fail synth_cells: 72930, recorded as 88482 (within 1.77e+03)
         fail die_area_um2: 33319, recorded as 38323 (within 766)
         fail power_mw: 49.712, recorded as 55.491 (within 1.11)
   SIGNOFF FAIL body_demod (not signed off): 28 passed; failed: record

Every check passed except the record, which compares the figures with release 1.0's in runs/signoff.csv
and finds the new block smaller, as it should be. The project's checks passed: SLVT share 15.85%, outline
51.97% starting utilization, four-state reset, scan shift of all 16 chains. The view checks passed on the
new outline once their tests stopped matching release 1.0's coordinates (commit 830f74d).

.. list-table:: Figures against run 08 (release 1.0)
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 12
   * - synthesized cells
     - 88,482
     - 72,930
   * - placed cells
     - 99,915
     - 88,580
   * - die
     - 239.76 x 159.84 um
     - 223.56 x 149.04 um
   * - setup at SS, ``func``
     - +18.3 ps
     - +23.4 ps
   * - hold at FF
     - +9.3 ps
     - +10.8 ps
   * - power at TT, workload
     - 55.5 mW
     - 49.7 mW
   * - IR drop
     - 0.73%
     - 0.67%
   * - body latency slack
     - 229 cycles
     - 204 cycles
   * - hold buffers
     - 2,376
     - 3,541

Hold padding
------------

.. code-block:: text

   hold padding: 3541 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
         1408    424  clk_core input ports; func FF 1115, func TT 293
          554     67  output ports; func FF 554
          526     37  clk_apb registers; func FF 526
          322    268  clk_core register to register; func FF 322
          318     27  clk_apb input ports; func FF 318
          253    163  scan shift paths; func FF 224, shift FF 19, func TT 10
          160    160  SRAM pins; func FF 160

Of the 268 register pins, 232 belong to the through pipeline's hop: the placer left both stages side by
side near the north edge (first stage at a mean y of 124.9 um, second at 119.6 um of 149.04), so the hop
was short and took padding, and the second stage's outputs ran to the south pins. The plan puts the
first stage at the north edge and the second at the south edge. Commit ef02f65 holds each stage in a band
at its own edge during global placement; the next run shows the result.

Worst paths
-----------

The ten worst ``func`` setup paths at SS in the project's timing (17.0 to 20.0 ps) are all inside the new
engines: the column engine's 3-point kernel, the row engine's constant W9 products and both engines'
3-point kernels, the 5-point output sums and the column engine's general products. The worst ``shift``
path is the status crossing's 900 ps bound at +680.7 ps.
