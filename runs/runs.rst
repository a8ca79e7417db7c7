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
   * - 05a hold padding at its cause: gated APB registers, scan restitching and gating
     - GDS
     - -1.3 (project's timing)
     - -1.3
     - +1.4 (FF)
     - 0
     - not run
     - 4,613 hold buffers
   * - 05b hold padded after global routing only
     - GDS
     - -6.2 (project's timing)
     - -10.0
     - -1.3 (FF, shift)
     - 0
     - not run
     - 3,146 hold buffers
   * - 06 clock-gate enables without port compares; repair on extracted wires tried
     - GDS, sign-off slack on the trial
     - -2.2, then +12.1 in sign-off after the repair
     - 0 in sign-off
     - +10.1 (FF, sign-off)
     - 0
     - not run
     - 3,485 hold buffers
   * - 07 SRAM clock lead, status word without reset, repair on extracted wires
     - GDS
     - +13.9 (project's timing)
     - 0
     - +11.2 (FF)
     - 0
     - not run
     - 2,534 hold buffers
   * - 08 first attempt: restitching fault
     - sign-off, FAIL (equiv, rtl, gatesim, power, ir, clocks)
     - +12.8 (project's timing)
     - 0
     - +9.5 (FF)
     - 0
     - 0
     - 2,390 hold buffers
   * - 08 whole sign-off, recorded
     - SIGNOFF PASS
     - +18.3
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 239.76 x 159.84 um, 99,915 cells, 2,376 hold buffers
   * - 09 release 1.0
     - SIGNOFF PASS with ``--release``, views checked
     - +18.3
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 239.76 x 159.84 um, 99,915 cells
   * - 10 lanes of release 1.0 by engine
     - synthesis only, L = 2 and 4
     - not run
     - not run
     - not run
     - not run
     - not run
     - lanes 58,135 of 88,482 cells at L = 2, by engine and part
   * - 11 folded lane engines, L = 2 and 4
     - synthesis only, locked bench passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - 72,928 cells at L = 2 (92,680 at L = 4); mutants on the first version 30 of 30, 19 of 20
   * - 12 first whole sign-off of release 1.1
     - SIGNOFF FAIL on record only (release 1.0's figures)
     - +23.4
     - 0
     - +10.8 (FF)
     - 0
     - 0
     - 223.56 x 149.04 um, 88,580 cells, 3,541 hold buffers
   * - 13 release 1.1, whole sign-off from a clean checkout, recorded
     - SIGNOFF PASS
     - +20.5
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 223.56 x 149.04 um, 89,647 cells, 3,656 hold buffers
   * - 14 release 1.1
     - SIGNOFF PASS with ``--release``, views checked
     - +20.5
     - 0
     - +9.2 (FF)
     - 0
     - 0
     - 223.56 x 149.04 um, 89,647 cells
   * - 15a release 1.2 base, spare cells, whole sign-off
     - all checks but the record (wire length 2.4% under run 13's)
     - +23.2
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 223.56 x 149.04 um, 89,245 cells of which 1,330 spare, 2,603 hold buffers
   * - 15b release 1.2 metal-only fix on the base of 15a
     - SIGNOFF PASS, frozen against the base
     - +23.2
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - no cell added, moved or resized; 15 nets rerouted
   * - 16 release 1.2, base and fix, whole sign-off from a clean checkout, recorded
     - SIGNOFF PASS for both
     - +23.2
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 223.56 x 149.04 um, 89,245 cells of which 1,330 spare, 2,603 hold buffers
   * - 17 release 1.2
     - SIGNOFF PASS with ``--release`` on the fix, views checked
     - +23.2
     - 0
     - +3.5 (FF)
     - 0
     - 0
     - no cell added, moved or resized against the base
   * - 18 power baseline: release 1.2's fixed layout at TT on the workload, by unit and cell class
     - tables from run 16's power check
     -
     -
     -
     -
     -
     - standard cells 26.15 mW of 50.50 mW
   * - 19 clock gating at the register enables, five trials
     - whole flow; trials 1 and 4 through the power, slack and clock checks
     - +28.2 (trial 4)
     - 0
     - +5.9 (FF, trial 4)
     - 0
     - 0
     - standard cells 19.96 mW (trial 1), 20.56 mW (trial 4, kept)
   * - 20 release 1.3, whole sign-off in the working tree
     - all checks passed but crossings (an entry matching nothing, removed) and record (release 1.2's figures)
     - +16.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - 220.32 x 146.88 um, 80,079 cells of which 1,204 spare, 3,477 hold buffers, standard cells 20.48 mW
   * - 21 release 1.3, whole sign-off from a clean checkout, recorded
     - SIGNOFF PASS, 27 checks; project's checks and view checks passed
     - +16.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - the same DEF as run 20, byte for byte
   * - 22 release 1.3
     - SIGNOFF PASS with ``--release``, 29 checks, record within 2%
     - +16.6
     - 0
     - +3.3 (FF)
     - 0
     - 0
     - standard cells 20.48 mW at TT, goal 22.3 mW
   * - 23 release 1.3 at 826.72 ps, and the fixes tried through the clock tree
     - clock tree (the unchanged trial also to GDS for its power)
     - -56.9 after the tree; release 1.4's scripts and RTL -2.0
     - -3,490; -3.9
     - not run
     - not run
     - not run
     - 66,024 synthesized cells unchanged, 66,488 with release 1.4's synthesis; standard cells 20.74 mW at
       1,088.64 MHz for the unchanged trial
   * - 24 release 1.4, whole sign-off of both grades in the working tree
     - all checks passed in both configurations but record (release 1.3's figures; no row for the grade)
     - +14.8 at 1,209.6 MHz, +106.7 at 1,088.64 MHz
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 220.32 x 146.88 um, 86,646 cells of which 1,204 spare, 3,089 hold buffers, standard cells 21.02 mW
       at 1,088.64 MHz and 23.32 mW at 1,209.6 MHz
   * - 25 release 1.4, whole sign-off of both grades from a clean checkout, recorded
     - SIGNOFF PASS in both configurations, 27 checks each; project's checks and view checks passed
     - +14.8 at 1,209.6 MHz, +106.7 at 1,088.64 MHz
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - the same DEF as run 24, byte for byte, and every figure the same
   * - 26 release 1.4
     - SIGNOFF PASS with ``--release`` in both configurations, 29 checks each, record within 2%
     - +14.8 at 1,209.6 MHz, +106.7 at 1,088.64 MHz
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - standard cells 21.02 mW at TT at 1,088.64 MHz, goal 22.3 mW; 23.32 mW at 1,209.6 MHz
   * - 27 release 1.5, the 128 x 64 derivative through the clock tree and on to GDS
     - not run (flow's own reports); the stack's first two tries failed global and detailed routing
     - +22.6 after the tree at 918.58 ps (placement parasitics)
     - 0
     - not run
     - 0
     - 0
     - release 1.4's outline at 52.2% starting, 63,800 synthesized cells, SRAM pins 46.5 to 56.3 ps ahead
       of their bank registers at SS, macro clocks active in 9.9% to 11.9% of the cycles
   * - 28 release 1.5, the derivative's whole sign-off in the working tree
     - all checks passed but record (no row yet); project's checks and view checks passed, one Liberty
       arc waived
     - +24.5 at 1,088.64 MHz
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 83,739 cells of which 1,204 spare, 3,598 hold buffers, standard cells 20.13 mW and SRAMs 7.33 mW
       at 1,088.64 MHz, IR 0.98%
   * - 29 both layouts from a clean checkout, all three configurations recorded
     - SIGNOFF PASS in all three configurations, 27 checks each; project's checks and view checks passed
       in both layouts
     - +106.7 and +14.8 (release 1.4 at 1,088.64 and 1,209.6 MHz), +24.5 (derivative)
     - 0
     - +3.9 (FF), +3.0 (FF, derivative)
     - 0
     - 0
     - every figure of runs 25 and 28; the derivative's rows of runs/signoff.csv written
   * - 30 release 1.5 (the derivative) and release 1.4 by the release run
     - SIGNOFF PASS with ``--release`` in all three configurations, 29 checks each, every figure equal to
       the record
     - +106.7 and +14.8 (release 1.4 at 1,088.64 and 1,209.6 MHz), +24.5 (derivative)
     - 0
     - +3.9 (FF), +3.0 (FF, derivative)
     - 0
     - 0
     - derivative: standard cells 20.13 mW (goal 22.3 mW), SRAMs 7.33 mW (goal 24.35 mW) at TT at
       1,088.64 MHz (estimate)
   * - 31 release 1.6, the SRAM clock branch through the clock tree in both layouts, then to GDS
     - three versions of the branch through the clock tree, the third to GDS and the path report in the
       working tree
     - +0.8 (base at 1,209.6 MHz, path report), +18.9 (derivative)
     - 0
     - +5.1 (FF), +3.9 (FF, derivative)
     - 0
     - 0
     - lead targets 75 ps (base) and 60 ps (derivative) at SS, set from the SRAM inputs' hold at FF;
       hold padding 3,480 and 2,972
   * - 32 release 1.6, both layouts from a clean checkout, all three configurations recorded
     - SIGNOFF PASS in all three configurations, 27 checks each; project's checks and view checks passed
       in both layouts
     - +97.2 and +5.3 (base at 1,088.64 and 1,209.6 MHz), +25.7 (derivative)
     - 0
     - +3.9 (FF), +6.3 (FF, derivative)
     - 0
     - 0
     - SRAMs 6.29 mW (goal 8.0 mW), standard cells 20.72 mW (goal 22.3 mW) at TT at 1,088.64 MHz
       (estimate); runs/signoff.csv rewritten
   * - 33 release 1.6 by the release run
     - SIGNOFF PASS with ``--release`` in all three configurations, 28 checks each, record within 2%
     - +97.2 and +5.3 (base at 1,088.64 and 1,209.6 MHz), +25.7 (derivative)
     - 0
     - +3.9 (FF), +6.3 (FF, derivative)
     - 0
     - 0
     - release 1.6 is commit ef47eb9
   * - 34 release 1.7, the square's floorplan trial: corner pairs against inset pairs
     - global route of both arrangements at 826.72 ps, four threads each
     - +11.2 (corners), +3.1 (inset), on the lanes' kernels with placement parasitics
     - 0
     - not run
     - 11 and 26 congested gcells after repair
     - not run
     - die 179.28 x 179.28 um (32,141 um2) from the first floorplan; corners chosen
   * - 35 release 1.7, four configurations from a clean checkout, the square recorded
     - SIGNOFF PASS in all four configurations (28 checks for the square, 29 for release 1.6's three with
       the record check); project's checks and view checks passed in all three layouts; the base's run
       repeated after running out of memory
     - +112.6 (square), +97.2 and +5.3 (base at 1,088.64 and 1,209.6 MHz), +25.7 (derivative)
     - 0
     - +6.4 (TT, square), +3.9 (FF, base), +6.3 (FF, derivative)
     - 0
     - 0
     - square: die 179.28 x 179.28 um, standard cells 20.60 mW, SRAMs 6.31 mW (estimate), drop 0.75%,
       hold padding 3,108; release 1.6's DEFs equal run 32's
   * - 36 release 1.7 by the release run
     - SIGNOFF PASS with ``--release`` for the square and the derivative, 29 checks each with the lock
       check; the base's two configurations' runs not finished at the time of the record
     - +112.6 (square)
     - 0
     - +6.4 (TT, square)
     - 0
     - 0
     - release 1.7 not yet declared
   * - 37 release 1.7, the three layouts rebuilt with the APB mends, all four configurations recorded
     - SIGNOFF PASS in all four configurations, 28 checks each; project's checks and view checks passed in
       all three layouts
     - +107.0 and +15.1 (base at 1,088.64 and 1,209.6 MHz), +49.9 (derivative), +107.9 (square); ``shift``
       +25.1 (base, on the ``rst_apb_n`` bound)
     - 0
     - +2.9 (FF, base), +4.7 (FF, derivative), +4.4 (FF, square)
     - 0
     - 0
     - hold padding 2,875, 2,989 and 2,848; base standard cells 20.14 mW (estimate)
   * - 38 release 1.7 by the release runs
     - SIGNOFF PASS with ``--release`` in all four configurations, 29 checks each with the lock check and
       the record check against run 37's rows
     - as run 37
     - 0
     - as run 37
     - 0
     - 0
     - release 1.7 declared
   * - 39 release 1.8, the three layouts rebuilt with the APB response mend, all four configurations recorded
     - SIGNOFF PASS in all four configurations, 28 checks each; project's checks and view checks passed in
       all three layouts
     - +103.7 and +11.8 (base at 1,088.64 and 1,209.6 MHz), +29.3 (derivative), +105.0 (square); ``shift``
       +16.9 (base, on the ``rst_apb_n`` bound)
     - 0
     - +2.9 (FF, base), +3.5 (FF, derivative), +6.4 (FF, square)
     - 0
     - 0
     - hold padding 2,910, 2,961 and 3,325 (the square above review row B3, accounted by class); base
       standard cells 20.53 mW (estimate)
   * - 40 release 1.8 by the release runs
     - SIGNOFF PASS with ``--release`` in all four configurations, 29 checks each with the lock check and
       the record check against run 39's rows
     - as run 39
     - 0
     - as run 39
     - 0
     - 0
     - release 1.8 declared
