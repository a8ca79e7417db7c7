Runs
====

One row per run that decided something. Timing is setup at the slow corner in ``func``; hold, overflow and
DRC are given once the stage that produces them has run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - 01 first synthesis (L = 4, then 2)
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 116,552 cells, then 84,863
   * - 02a first placement, L = 4
     - detailed placement
     - -23.6
     - -438
     - not run
     - not run
     - not run
     - 255.96 x 170.64 um
   * - 02b L = 2
     - detailed placement
     - -73.3
     - -92
     - not run
     - not run
     - not run
     - 233.28 x 155.52 um
   * - 02c twiddle coefficients registered
     - detailed placement
     - -70.4
     - -12,295
     - not run
     - not run
     - not run
     - 233.28 x 155.52 um
   * - 02d long products in two stages
     - detailed placement
     - -42.1
     - -495
     - not run
     - not run
     - not run
     - 233.28 x 155.52 um
   * - 03 first whole sign-off
     - GDS, sign-off
     - +15.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 239.76 x 159.84 um, 109,701 cells
   * - 04 whole sign-off on the frozen RTL, recorded
     - sign-off
     - +15.9
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 239.76 x 159.84 um, 109,701 cells
