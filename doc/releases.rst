Release history
===============

The figures of releases 1.0 to 1.2, as each release's whole sign-off gave them: run 16 is release 1.2's at
commit 3d31aa4, with the base's figures first where the metal-only fix changes them, run 13 release 1.1's at
commit e19c5a6, and run 08 release 1.0's at commit 923baf3. Release 1.2 is commit d6517b6 (runs 16 and 17),
release 1.1 commit 5c94d44 (runs 13 and 14) and release 1.0 commit a1e3bf9 (runs 08 and 09). Each stays
buildable from its commit: for example ``git worktree add ../release-1.2 d6517b6``, then ``make signoff``
in that tree builds and signs it off from its own files (release 1.2's metal-only fix with it). The
README gives the current release beside the one before it.

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 23 23

   * - Target
     - Limit
     - Release 1.2 (run 16)
     - Release 1.1 (run 13)
     - Release 1.0 (run 08)
   * - Setup, SS 0.63 V 100 C, 5% OCV, ``func``
     - no negative slack
     - +23.2 ps (TT +188.2, FF +258.0)
     - +20.5 ps (TT +179.0, FF +245.7)
     - +18.3 ps (TT +173.8, FF +254.8)
   * - Hold at SS, TT and FF
     - no negative slack
     - +14.1, +8.4, +3.4 ps, both modes; the fix +14.2, +8.4, +3.5
     - +17.9, +13.7, +9.2 ps, both modes
     - +27.4, +15.5, +9.3 ps, both modes
   * - Setup in ``shift`` (200 MHz)
     - no negative slack
     - +681.4 ps at SS; the fix +91.7
     - +695.4 ps at SS
     - +693.6 ps at SS
   * - Standard-cell power at TT, workload
     - release 1.3 goal at most 22.3 mW
     - 26.15 mW; total 50.5 mW, SRAMs 24.3 mW (estimate)
     - 25.5 mW; total 49.9 mW, SRAMs 24.4 mW
     - 30.9 mW; total 55.5 mW, SRAMs 24.6 mW
   * - Port-register skew
     - within 5% of the period of the mean
     - passed, 48.5 ps spread
     - passed, 39.8 ps spread
     - passed, 55.7 ps spread
   * - SLVT share
     - at most 32% of cells
     - 16.1%
     - 17.3%
     - 15.7%
   * - Outline
     - 3:2 from 52% starting utilization, die at most 38,324 um2
     - 223.56 x 149.04 um (33,319 um2), LEF equal to 1.1's; 52.0% starting, 60.6% final
     - 223.56 x 149.04 um, 52.0% starting, 60.7% final
     - 239.76 x 159.84 um (38,323 um2), 51.6% starting, 58.5% final
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.64% on VDD, each SRAM 3.04 to 3.05 mW (estimate)
     - 0.69% on VDD (estimate)
     - 0.73% (estimate)
   * - Body latency
     - 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2
     - 9,566 cycles
     - 9,566 cycles
     - 9,541 cycles
   * - Body interval
     - at most 12,600 cycles
     - 9,568 cycles
     - 9,568 cycles
     - 9,543 cycles
   * - Through-bus latency
     - exactly two ``clk_core`` stages
     - two
     - two, beat by beat across a core reset
     - two
   * - Size
     - ceiling 100,000; release 1.1 goal 66,000 synthesized cells
     - 72,930 synthesized, 89,245 placed of which 1,330 spare
     - 72,930 synthesized (goal missed), 89,647 placed
     - 88,482 synthesized, 99,915 placed
   * - Spare cells
     - about 1.5% on a regular grid, a cluster within reach of every unit
     - 1,330 cells, 1.49%, 93 clusters; within 31.1 um
     - none
     - none
   * - Hold padding
     - 1,500 to 3,000 cells (design review B3), or accounted by class
     - 2,603, within B3
     - 3,656, accounted by class
     - 2,376
   * - Reset release order
     - either pin first
     - only on the fixed layout
     - ``rst_apb_n`` first or together
     - ``rst_apb_n`` first or together
   * - ``rst_apb_n``
     - asynchronous, no false path (release 1.3)
     - false paths to 259 more endpoints in the fix; arc up to 1.2 ns stricter
     - synchronous to ``clk_apb``
     - synchronous to ``clk_apb``
   * - Exceptions
     - each with a written reason
     - 12, 384 (the fix 18, 643)
     - 12, 384
     - 12, 384
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass, both layouts
     - 0 router violations, DRC and LVS pass
     - clean
   * - Coverage, mutants
     - sign-off bars
     - 100% lines, 98.2% branches; 96.7% and 95%
     - 100% lines, 98.2% branches; 96.7% and 95%
     - 100%, 98.3%; 93% and 90%
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS for the base and for the fix
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - Release
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS on the fix (run 17)
     - SIGNOFF PASS, record within 2% (run 14)
     - SIGNOFF PASS (run 09)
   * - Hand-off views
     - LEF and Liberty match the layout
     - 0 faults for both layouts, but ``rst_apb_n``'s arc against ``clk_apb``, which is stricter
     - 0 faults, within 2 ps
     - 0 faults, within 2 ps

Release 1.3
-----------

Release 1.3's figures from its whole sign-off at commit f2538aa (run 21), as the README gave them beside
release 1.4's. Release 1.3 is commit 51379a4 (runs 21 and 22) and stays buildable from it.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.3 (run 21)
   * - Setup, SS 0.63 V 100 C, 5% OCV, ``func``
     - no negative slack
     - +16.6 ps (TT +187.4, FF +262.2)
   * - Hold at SS, TT and FF
     - no negative slack
     - +11.9, +8.2, +3.3 ps, both modes
   * - Setup in ``shift`` (200 MHz)
     - no negative slack
     - +288.9 ps at SS (the APB reset pin's 900 ps bound)
   * - Standard-cell power at TT, workload
     - release 1.3 goal at most 22.3 mW at 1,088.64 MHz
     - 20.48 mW, goal met; total 44.8 mW with the SRAMs' 24.3 mW (estimate)
   * - Port-register skew
     - within 5% of the period of the mean
     - passed, 36.1 ps spread
   * - SLVT share
     - at most 32% of cells
     - 15.7%
   * - Outline
     - 3:2 from 52% starting utilization, die at most 38,324 um2
     - 220.32 x 146.88 um (32,361 um2), pins on 1.2's edges and in its order; 51.3% starting (51.8% with spares), 60.4% final (59.9% without spares)
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply pins on M7
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.62% on VDD, each SRAM 3.04 to 3.05 mW (estimate: typical-only SRAM view)
   * - Body latency
     - 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2
     - 9,566 cycles
   * - Body interval
     - at most 12,600 cycles
     - 9,568 cycles
   * - Through-bus latency
     - exactly two ``clk_core`` stages
     - two
   * - Size
     - ceiling 100,000; release 1.1 goal 66,000 synthesized cells
     - 63,260 synthesized (1,477 of them clock gates), 80,079 placed of which 1,204 spare
   * - Spare cells
     - about 1.5% on a regular grid, a cluster within reach of every unit
     - 1,204 cells, 1.50% (1.66% at placement), 84 clusters; every placed cell within 30.2 um of one
   * - Hold padding
     - 1,500 to 3,000 cells (design review B3), or accounted by class
     - 3,477 hold buffers, accounted by class in run 20 (1,312 on ``clk_apb`` register paths, none on SRAM pins)
   * - Reset release order
     - either pin first
     - both orders and both together pass the four-state run of the final netlist
   * - ``rst_apb_n``
     - asynchronous, no false path (release 1.3)
     - 900 ps bound, no false path; Liberty arcs within 0.01 ps of the layout
   * - Exceptions
     - each with a written reason
     - 14, 429 excepted endpoints
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
   * - Coverage, mutants
     - sign-off bars
     - 100% lines, 98.5% branches; 96.7% and 95% of mutants caught
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks passed
   * - Release
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 29 checks, record within 2% (run 22)
   * - Hand-off views
     - LEF and Liberty match the layout
     - 0 faults; every Liberty arc within 2 ps of flat timing at SS, TT and FF
