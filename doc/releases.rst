Release history
===============

The figures of releases 1.0 to 1.2, as each release's whole sign-off gave them: run 16 is release 1.2's at
commit 3d31aa4, with the base's figures first where the metal-only fix changes them, run 13 release 1.1's at
commit e19c5a6, and run 08 release 1.0's at commit 923baf3. Release 1.2 is commit d6517b6 (runs 16 and 17),
release 1.1 commit 5c94d44 (runs 13 and 14) and release 1.0 commit a1e3bf9 (runs 08 and 09). Each stays
buildable from its commit: for example ``git worktree add ../release-1.2 d6517b6``, then ``make signoff``
in that tree builds and signs it off from its own files (release 1.2's metal-only fix with it). Releases
1.3 to 1.7 follow in sections of their own, and the README gives the current release.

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
release 1.4's. Release 1.3 is commit 51379a4 (runs 21 and 22) and stays buildable from it, as do the
releases before it from their commits: for example ``git worktree add ../release-1.3 51379a4``, then
``make signoff`` in that tree builds and signs it off from its own files.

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

Release 1.4
-----------

Release 1.4 is the block's faster speed grade: one layout, built at ``clk_core`` = 1,209.6 MHz (826.72 ps,
160 times the 7.56 Msps symbol rate) and signed off twice on the same files, against the specification's
limits at 1,088.64 MHz (``signoff/body_demod.toml``) and against the grade's limits
(``signoff/body_demod_fast_grade.toml``). The grade's limits, ``signoff/body_demod_fast_grade.limits.toml``,
are the project's own file, not a locked one: they equal the specification's but for the ``clk_core`` period
in ``func`` and an 800 ps bound on crossings and asynchronous inputs. Function, logical interface, modes,
``clk_apb``, scan shift, pins and outline are release 1.3's, and no pipeline stage was added. A chip may
clock the block at up to 1,209.6 MHz; release 1.3's power goal is still met at 1,088.64 MHz.
``make signoff`` from a clean checkout at commit 2189257 ended in SIGNOFF PASS in both configurations with
the project's checks and the view checks passing (run 25), and the release runs on that layout
(``signoff run signoff/body_demod.toml --release`` and the same with the grade's configuration, run 26)
ended in SIGNOFF PASS in each, 29 checks, record within 2%. Release 1.4 is signed off and is commit b3b469d
(runs 25 and 26).

Release 1.4's figures from its whole sign-off at commit 2189257 (run 24), both configurations on one layout,
as the README gave them beside release 1.5's derivative until release 1.6. Run 25, from a clean checkout of
commit 2189257, built the same DEF byte for byte and gave every figure of run 24, and run 29, from a clean
checkout of commit 7a49efe, gave every figure of runs 25 and 28.

.. list-table::
   :header-rows: 1
   :widths: 16 18 33 33

   * - Target
     - Limit
     - Release 1.4 at 1,088.64 MHz (run 24)
     - Release 1.4 at 1,209.6 MHz (run 24)
   * - Setup, SS 0.63 V 100 C, 5% OCV, ``func``
     - no negative slack
     - +106.7 ps (TT +242.4, FF +298.1)
     - +14.8 ps (TT +150.5, FF +206.3)
   * - Hold at SS, TT and FF
     - no negative slack
     - +11.4, +8.5, +3.9 ps, both modes
     - +11.4, +8.5, +3.9 ps, both modes
   * - Setup in ``shift`` (200 MHz)
     - no negative slack
     - +311.0 ps at SS (the ``rst_apb_n`` bound)
     - +311.0 ps at SS (the ``rst_apb_n`` bound)
   * - Standard-cell power at TT, workload
     - release 1.3 goal at most 22.3 mW at 1,088.64 MHz
     - 21.02 mW, goal met; total 45.4 mW with the SRAMs' 24.3 mW (estimate)
     - 23.32 mW, no goal; total 50.2 mW with the SRAMs' 26.9 mW (estimate)
   * - Port-register skew
     - within 5% of the period of the mean
     - passed, 35.4 ps spread
     - passed, 35.4 ps spread
   * - SLVT share
     - at most 32% of cells
     - 14.0%
     - 14.0%
   * - Outline
     - 3:2 from 52% starting utilization, die at most 38,324 um2
     - 220.32 x 146.88 um (32,361 um2), release 1.3's; 52.5% starting (52.9% with spares), 62.5% final (62.1% without spares)
     - 220.32 x 146.88 um (32,361 um2), release 1.3's; 52.5% starting (52.9% with spares), 62.5% final (62.1% without spares)
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.61% on VDD, each SRAM 3.04 to 3.05 mW (estimate)
     - 0.68% on VDD, each SRAM 3.36 to 3.37 mW (estimate: typical-only SRAM view)
   * - Body latency
     - 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2
     - 9,566 cycles
     - 9,566 cycles
   * - Body interval
     - at most 12,600 cycles
     - 9,568 cycles
     - 9,568 cycles
   * - Through-bus latency
     - exactly two ``clk_core`` stages
     - two
     - two
   * - Size
     - ceiling 100,000; release 1.1 goal 66,000 synthesized cells
     - 66,480 synthesized (1,508 of them clock gates), 86,646 placed of which 1,204 spare
     - 66,480 synthesized (1,508 of them clock gates), 86,646 placed of which 1,204 spare
   * - Spare cells
     - about 1.5% on a regular grid, a cluster within reach of every unit
     - 1,204 cells, 1.39% (1.66% at placement), 84 clusters; every placed cell within 30.2 um of one at placement, one SRAM clock buffer 34.8 um at final
     - 1,204 cells, 1.39% (1.66% at placement), 84 clusters; every placed cell within 30.2 um of one at placement, one SRAM clock buffer 34.8 um at final
   * - Hold padding
     - 1,500 to 3,000 cells (design review B3), or accounted by class
     - 3,089 hold buffers, accounted by class in run 24 (647 on ``clk_apb`` register paths, none on SRAM pins)
     - 3,089 hold buffers, accounted by class in run 24 (647 on ``clk_apb`` register paths, none on SRAM pins)
   * - Reset release order
     - either pin first
     - both orders and both together pass the four-state run of the final netlist
     - both orders and both together pass the four-state run of the final netlist
   * - ``rst_apb_n``
     - asynchronous, no false path (release 1.3)
     - 800 ps bound in both modes, no false path; 21 endpoints in ``shift``, none on the read data; Liberty arcs equal the layout's
     - 800 ps bound in both modes, no false path; 21 endpoints in ``shift``, none on the read data; Liberty arcs equal the layout's
   * - Exceptions
     - each with a written reason
     - 14, 407
     - 14, 407 excepted endpoints
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass
   * - Coverage, mutants
     - sign-off bars
     - 100% lines, 98.5% branches; 96.7% and 95% of mutants caught
     - 100% lines, 98.5% branches; 96.7% and 95% of mutants caught
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks passed (runs 25 and 29)
     - SIGNOFF PASS, 27 checks passed (runs 25 and 29)
   * - Release
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 29 checks, record within 2% (runs 26 and 30)
     - SIGNOFF PASS, 29 checks, record within 2% (runs 26 and 30)
   * - Hand-off views
     - LEF and Liberty match the layout
     - 0 faults; every Liberty arc within 2 ps of flat timing at SS, TT and FF; SDC for each mode and grade
     - 0 faults; every Liberty arc within 2 ps of flat timing at SS, TT and FF; SDC for each mode and grade

The README's status notes on the RTL and on release 1.4, as it gave them until release 1.6:

- The RTL is complete at full size with ``L = 2``, the value whose cell count is nearest the planned 50,000
  (run 11). It passes the locked top-level testbench (11 runs) at both grades' clocks, coverage and mutants,
  the engines' unit tests in every pass and pass order, and the unit tests, among them a check that every
  unit's and every engine part's gated clock stops while it has no work, the handshake test in every reset
  release order, and a test that applies core resets in every phase of a core-to-APB transfer and holds the
  crossing's word unchanged until the APB side lets it go.
- Release 1.4's RTL was frozen at commit c6037c5. Run 23 took release 1.3 to the faster clock through the
  clock tree (-56.9 ps on 282 endpoints, all in the engines' kernels but for the SI unit's burst gate),
  priced the candidate cuts, and tried the fixes: the misses came from ripple adders that synthesis built
  for an estimate without on-chip variation, so synthesis now derates and aims at 96% of the period and the
  setup repair runs at a higher effort and price of speed (tools/README.rst), and the SI unit's burst buffer
  has a gate for each group of four entries. The APB read-data and error registers take the synchronized
  reset in test mode too (design review S1). The plan, sections Release 1.4 and RTL freeze, lists the
  changes with their reasons.
- Release 1.4 hands over the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of each
  mode at each grade (``make handoff``, checked against the layout and against release 1.2's pins);
  doc/integration.rst says at which grade a chip may clock the block and gives the change table against
  release 1.3.
- Listed and not closed: the release 1.1 goal of 66,000 synthesized cells was missed (72,930 then; 66,480 in
  release 1.4, because of the clock gates and the faster adders, not because of that work). L = 6 is not
  built in the RTL (its schedule model passes). Two mutant survivors of the sign-off draw (a stuck bit below
  the column engine's rounding point and the pass-3 shared-word compare) are argued unreachable in the plan,
  section Mutant survivors. Both clocks must still run while either reset pin is low (design review E3).
- Weak points of release 1.4: hold padding is 3,089 buffers, 89 above review row B3's 3,000 and accounted by
  class (run 24): the ``clk_apb`` register class fell from 1,312 buffers on 175 pins to 647 on 59, and the
  scan shift class grew from 321 to 565. Setup at the faster grade has 14.8 ps at SS, on the row engine's
  3-point kernels, and hold 3.9 ps at FF. The grade's standard cells draw 23.32 mW at 1,209.6 MHz, with no
  goal there. One SRAM clock buffer that the clock tree stage adds lies 34.8 um from its nearest spare
  cluster (every placed cell within 30.2 um at placement). The spare flops stay clocked on every edge. Power
  and IR drop rest on the typical-only SRAM view (estimates). A mutant that drops one of the engines'
  phase-flag clears survives the engine unit tests. The CI flow stops at placement, so no CI step proves the
  clock-tree stage's netlist, and CI times neither grade after placement.

Release 1.5
-----------

Release 1.5 adds a derivative for chips whose memory list has the platform's 128 x 64 SRAM: each of the
eight banks is two ``fakeram7_128x64`` macros, each clocked through a gate of its own only in its access
cycles. It is the same block (function, interface, pins, outline, modes, latency), a drop-in replacement for
release 1.4 at 1,088.64 MHz, built as a second layout from the same tree (``make LAYOUT=128x64``,
``signoff/body_demod_128x64.toml``) against the specification's locked limits; release 1.4 stays the
eight-SRAM block at both grades, its netlist and DEF unchanged; a chip holds one of the two.
``make signoff SIGNOFF_ARGS=--record`` from a clean checkout at commit 7a49efe built both layouts and ended
in SIGNOFF PASS in all three configurations with the project's checks and the view checks passing (run 29),
and the release runs on those layouts (``signoff run ... --release`` in each configuration, run 30) ended in
SIGNOFF PASS in each, release 1.4's against its recorded rows unchanged. Release 1.5 is signed off and is
commit f19ff27 (runs 29 and 30).

The derivative's figures from its whole sign-off in the working tree at commit 69ca2e3 (run 28), as the
README gave them beside release 1.4's until release 1.6. Run 29, from a clean checkout of commit 7a49efe,
gave every figure of run 28.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Target
     - Limit
     - Release 1.5 derivative, 16 x 128x64 SRAMs, 1,088.64 MHz (runs 28 and 29)
   * - Setup, SS 0.63 V 100 C, 5% OCV, ``func``
     - no negative slack
     - +24.5 ps (TT +184.7, FF +266.4)
   * - Hold at SS, TT and FF
     - no negative slack
     - +18.0, +9.8, +3.0 ps, both modes
   * - Setup in ``shift`` (200 MHz)
     - no negative slack
     - +292.5 ps at SS (the ``rst_apb_n`` bound)
   * - Standard-cell power at TT, workload
     - release 1.3 goal at most 22.3 mW at 1,088.64 MHz
     - 20.13 mW, goal met (20.42 mW with the read registers' idle saving added back); SRAMs 7.33 mW against release 1.4's 24.35 mW, goal met; total 27.5 mW (estimate)
   * - Port-register skew
     - within 5% of the period of the mean
     - passed, 51.6 ps spread
   * - SLVT share
     - at most 32% of cells
     - 14.4%
   * - Outline
     - 3:2 from 52% starting utilization, die at most 38,324 um2
     - release 1.4's outline and pins (LEF pins equal byte for byte); 52.2% starting, 62.8% final
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply pins on M7
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.98% on VDD, each SRAM 3.00 to 3.06 mW with 2.574 mW added to its own (estimate)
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
     - 63,784 synthesized (1,524 clock gates), 83,739 placed of which 1,204 spare
   * - Spare cells
     - about 1.5% on a regular grid, a cluster within reach of every unit
     - 1,204 cells, 84 clusters; every placed cell within 30.1 um of one at placement
   * - Hold padding
     - 1,500 to 3,000 cells (design review B3), or accounted by class
     - 3,598 hold buffers, accounted by class in run 28 (register to register 460, into the body store's registers; none on SRAM pins)
   * - Reset release order
     - either pin first
     - both orders and both together pass the four-state run of the final netlist
   * - ``rst_apb_n``
     - asynchronous, no false path (release 1.3)
     - 800 ps bound in both modes, no false path
   * - Exceptions
     - each with a written reason
     - 14, 407 excepted endpoints
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
   * - Coverage, mutants
     - sign-off bars
     - 100% lines, 98.5% branches; 93.3% and 90% of mutants caught (two survivors in the bank wrapper, refused by the bank unit test)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 27 checks passed (run 29, clean checkout)
   * - Release
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 29 checks, record within 2% (run 30)
   * - Hand-off views
     - LEF and Liberty match the layout
     - 0 faults but one waived arc (``car_ready`` falling setup 4.5 ps low in the view at SS); SDC for each mode

The README's status notes on release 1.5's derivative, as it gave them until release 1.6:

- Release 1.5's derivative (RTL frozen at commit 68ab6b7): a bank wrapper with release 1.4's ports
  (``rtl/derivative_128x64/sram_256x64.sv``), the project's model of ``fakeram7_128x64``, and a bank unit
  test that holds the two-macro bank (and, from release 1.6, the base's gated bank) to one 256 x 64 model on
  every read and refuses nine wrapper mutants. Each bank's macros stand stacked in the site of a 256 x 64
  macro, 2.16 um apart (run 27). Its hand-off views are in build/handoff_128x64
  (``make LAYOUT=128x64 handoff``); doc/integration.rst says what differs from release 1.4. The plan
  (sections Release 1.5 and RTL freeze) and the design review (rows D1 to D5) give the changes and their
  reasons.
- Weak points of the derivative: hold padding is 3,598 buffers, 598 above review row B3, since the 16 macro
  gates load the body store's tree root and clock its registers about 40 ps after the port registers; the
  SRAM pins lead their bank registers by 46.5 to 56.3 ps at SS, not the clock-tree hooks' 80 ps target
  (release 1.4's lead 50.1 to 56.5 ps); one Liberty arc (``car_ready`` falling setup) is waived in the view
  check; CI takes it to global placement only.

``make ci``, the test command, passed from a clean clone with an empty HOME on 15 cores with both layouts in
17 minutes at commit c6cd41a and in 23 minutes at commit fa93c10 (release 1.4 alone: 16 minutes at commit
4d464f3).

Release 1.6
-----------

Release 1.6 gates the base's SRAM clocks: each of the eight 256 x 64 macros is clocked through a gate of
its own only in its access cycles, and in both layouts the macro gates hang on a clock branch of their own
that starts at the body store's clock gate, sized for a lead over the bank registers that keeps the SRAM
inputs free of hold padding at FF. Function, interface, pins, outline, modes, grades and latency stayed
those of release 1.5. Release 1.6 is commit ef47eb9 (runs 32 and 33). Run 35, from a clean checkout of
commit 3584231, rebuilt its layouts byte for byte and gave the figures that run 32's record lacks. Its
figures, as the README gave them until release 1.7:

.. list-table::
   :header-rows: 1
   :widths: 16 14 24 23 23

   * - Target
     - Limit
     - Base, 1,088.64 MHz (runs 32, 33 and 35)
     - Base, 1,209.6 MHz (runs 32, 33 and 35)
     - Derivative, 16 x 128x64 SRAMs, 1,088.64 MHz (runs 32, 33 and 35)
   * - Setup, SS 0.63 V 100 C, 5% OCV, ``func``
     - no negative slack
     - +97.2 ps (TT +231.8, FF +292.5)
     - +5.3 ps (TT +140.0, FF +200.6)
     - +25.7 ps (TT +200.8, FF +280.4)
   * - Hold at SS, TT and FF
     - no negative slack
     - +8.3, +7.6, +3.9 ps
     - +8.3, +7.6, +3.9 ps
     - +20.7, +9.7, +6.3 ps
   * - Setup in ``shift`` (200 MHz)
     - no negative slack
     - +282.7 ps at SS
     - +282.7 ps at SS
     - +280.4 ps at SS
   * - Standard-cell power at TT, workload
     - release 1.3 goal at most 22.3 mW at 1,088.64 MHz
     - 20.72 mW, goal met, SRAMs 6.29 mW against their goal of 8.0 mW (estimate)
     - 22.97 mW, no goal, SRAMs 6.87 mW (estimate)
     - 20.06 mW, goal met, SRAMs 7.33 mW (estimate)
   * - Port-register skew
     - within 5% of the period of the mean
     - 20.2 ps farthest from the mean, passed
     - 20.2 ps, passed
     - 19.7 ps, passed
   * - SLVT share
     - at most 32% of cells
     - 17.9%
     - 17.9%
     - 9.6%
   * - Outline
     - 3:2 from 52% starting utilization, die at most 38,324 um2
     - 220.32 x 146.88 um (32,361 um2), release 1.4's outline and pins, 52.3% starting, 62.0% final
     - the same layout as at 1,088.64 MHz
     - the base's outline and pins, 52.1% starting, 62.3% final
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.59% on VDD (estimate)
     - 0.66% on VDD (estimate)
     - 0.92% on VDD (estimate)
   * - Body latency
     - 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2
     - 9,566 cycles
     - 9,566 cycles
     - 9,566 cycles
   * - Body interval
     - at most 12,600 cycles
     - 9,568 cycles
     - 9,568 cycles
     - 9,568 cycles
   * - Through-bus latency
     - exactly two ``clk_core`` stages
     - two
     - two
     - two
   * - Size
     - ceiling 100,000; release 1.1 goal 66,000 synthesized cells
     - 65,789 synthesized (1,516 clock gates), 83,471 placed
     - 65,789 synthesized, 83,471 placed
     - 63,665 synthesized, 83,156 placed
   * - Spare cells
     - about 1.5% on a regular grid, a cluster within reach of every unit
     - 1,204 cells, 84 clusters, every cell within 30.0 um of one
     - the same layout
     - 1,204 cells, 84 clusters, every cell within 29.8 um of one
   * - Hold padding
     - 1,500 to 3,000 cells (design review B3), or accounted by class
     - 3,480 hold buffers, accounted by class in run 31, none on SRAM pins
     - 3,480 hold buffers, as at 1,088.64 MHz
     - 2,972 hold buffers, within B3, none on SRAM pins
   * - Reset release order
     - either pin first
     - project's checks pass (run 32)
     - project's checks pass (run 32)
     - project's checks pass (run 32)
   * - ``rst_apb_n``
     - asynchronous, no false path (release 1.3)
     - 800 ps bound
     - 800 ps bound
     - 800 ps bound
   * - Exceptions
     - each with a written reason
     - 14, 407 excepted endpoints
     - 14, 407 excepted endpoints
     - 14, 407 excepted endpoints
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass
   * - Coverage, mutants
     - sign-off bars
     - 100% lines, 98.5% branches; 96.7% and 95.0% of mutants
     - the same sources
     - 100% lines, 98.5% branches; 93.3% and 90.0% of mutants
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS (run 32)
     - SIGNOFF PASS (run 32)
     - SIGNOFF PASS, 27 checks (run 32)
   * - Release
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 28 checks, record within 2% (run 33)
     - SIGNOFF PASS, 28 checks, record within 2% (run 33)
     - SIGNOFF PASS, 28 checks, record within 2% (run 33)
   * - Hand-off views
     - LEF and Liberty match the layout
     - view checks pass (run 32)
     - view checks pass (run 32)
     - view checks pass, every arc within 2 ps of flat timing, no waiver (run 32)

Weak points of release 1.6: the base's hold padding was 3,480 buffers, 480 above review row B3, as the
through bus's input registers were clocked about 5 ps after the port registers' mean at FF; setup at
1,209.6 MHz was +5.3 ps at SS. Like every earlier release, it registers ``apb_pready`` from the APB reset
synchronizer's first stage alone, so a transfer whose access cycle ends at the edge at which the APB reset
takes effect waits through the reset, and its ``rst_apb_n`` bound counts the capture clock's arrival at the
first stages. Release 1.7 mends both.

Release 1.7
-----------

Release 1.7 adds the square, a layout of release 1.6's base netlist in a 179.28 um square for a chip with a
square slot, and mends two faults in all three layouts: ``apb_pready`` is registered from both stages of the
APB reset synchronizer, so a transfer whose access cycle ends at the edge at which the APB reset takes
effect completes without a wait state, and the ``rst_apb_n`` bound of 800 ps counts from the pin to the
first stages without the capture clock's arrival. Release 1.7 is commit 18990d0 (runs 37 and 38), its RTL
frozen at commit 4268cbe. Its figures, as the README gave them until release 1.8:

.. list-table::
   :header-rows: 1
   :widths: 14 12 19 19 18 18

   * - Target
     - Limit
     - Base, 1,088.64 MHz (runs 37 and 38)
     - Base, 1,209.6 MHz (runs 37 and 38)
     - Derivative, 16 x 128x64 SRAMs, 1,088.64 MHz (runs 37 and 38)
     - Square, 1,088.64 MHz (runs 37 and 38)
   * - Setup, SS 0.63 V 100 C, 5% OCV, ``func``
     - no negative slack
     - +107.0 ps (TT +240.6, FF +303.2)
     - +15.1 ps (TT +148.7, FF +211.3)
     - +49.9 ps (TT +195.5, FF +257.6)
     - +107.9 ps (TT +237.3, FF +300.7)
   * - Hold at SS, TT and FF
     - no negative slack
     - +10.0, +8.7, +2.9 ps
     - +10.0, +8.7, +2.9 ps
     - +21.0, +11.2, +4.7 ps
     - +15.9, +10.3, +4.4 ps
   * - Setup in ``shift`` (200 MHz)
     - no negative slack
     - +25.1 ps at SS, on the ``rst_apb_n`` bound
     - +25.1 ps at SS
     - +29.4 ps at SS
     - +30.9 ps at SS
   * - Standard-cell power at TT, workload
     - release 1.3 goal at most 22.3 mW at 1,088.64 MHz
     - 20.14 mW, goal met, SRAMs 6.30 mW against their goal of 8.0 mW (estimate)
     - 22.33 mW, no goal, SRAMs 6.88 mW (estimate)
     - 20.24 mW, goal met, SRAMs 7.33 mW (estimate)
     - 20.46 mW, goal met, SRAMs 6.30 mW against their goal of 8.0 mW (estimate)
   * - Port-register skew
     - within 5% of the period of the mean
     - 24.6 ps farthest from the mean, passed
     - 24.6 ps, passed
     - 21.0 ps, passed
     - 21.8 ps, passed
   * - SLVT share
     - at most 32% of cells
     - 17.3%
     - 17.3%
     - 15.0%
     - 20.4%
   * - Outline
     - 3:2 from 52% starting utilization, die at most 38,324 um2
     - 220.32 x 146.88 um (32,361 um2), release 1.4's outline and pins, 51.8% starting, 62.2% final
     - the same layout as at 1,088.64 MHz
     - the base's outline and pins, 52.5% starting, 63.4% final
     - 1:1 for the second chip's square slot, the chip's departure from the specification's 3:2; die 179.28 x
       179.28 um (32,141 um2), 52.1% starting, 62.8% final
   * - Signal layers
     - M1 to M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
     - M1 to M7, supply pins on M7
   * - Static IR drop
     - at most 3% per rail, 3 mW per SRAM
     - 0.64% on VDD (estimate)
     - 0.71% on VDD (estimate)
     - 0.92% on VDD (estimate)
     - 0.67% on VDD, each SRAM 3.00 to 3.02 mW with 2.222 mW added (estimate)
   * - Body latency
     - 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2
     - 9,566 cycles
     - 9,566 cycles
     - 9,566 cycles
     - 9,566 cycles
   * - Body interval
     - at most 12,600 cycles
     - 9,568 cycles
     - 9,568 cycles
     - 9,568 cycles
     - 9,568 cycles
   * - Through-bus latency
     - exactly two ``clk_core`` stages
     - two
     - two
     - two
     - two
   * - Size
     - ceiling 100,000; release 1.1 goal 66,000 synthesized cells
     - 64,631 synthesized (1,516 clock gates), 84,263 placed
     - 64,631 synthesized, 84,263 placed
     - 64,935 synthesized, 85,859 placed
     - 64,631 synthesized (the base's netlist), 84,099 placed
   * - Spare cells
     - about 1.5% on a regular grid, a cluster within reach of every unit
     - 1,204 cells, 84 clusters, every cell within 34.2 um of one
     - the same layout
     - 1,204 cells, 84 clusters, every cell within 34.1 um of one
     - 1,218 cells, 85 clusters, every cell within 32.6 um of one
   * - Hold padding
     - 1,500 to 3,000 cells (design review B3)
     - 2,875 hold buffers, none on SRAM pins
     - 2,875, as at 1,088.64 MHz
     - 2,989, none on SRAM pins
     - 2,848, none on SRAM pins
   * - Reset release order
     - either pin first
     - project's checks pass
     - project's checks pass
     - project's checks pass
     - project's checks pass
   * - ``rst_apb_n``
     - asynchronous, no false path (release 1.3), 800 ps bound
     - 800 ps from the pin to the first stages without the clock's arrival, 742 ps of slack at SS; in
       ``shift`` 800 ps to every APB flop, 25 ps of slack
     - as at 1,088.64 MHz
     - 747 ps of slack at SS; in ``shift`` 29 ps
     - 724 ps of slack at SS; in ``shift`` 31 ps
   * - Exceptions
     - each with a written reason
     - 14, 407 excepted endpoints
     - 14, 407 excepted endpoints
     - 14, 407 excepted endpoints
     - 14, 407 excepted endpoints
   * - DRC, LVS, routing
     - clean
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass
     - 0 router violations, DRC and LVS pass
   * - Coverage, mutants
     - sign-off bars
     - 100% lines, 98.5% branches; 96.7% and 95.0% of mutants
     - the same sources
     - 100% lines, 98.5% branches; 93.3% and 90.0% of mutants
     - 100% lines, 98.5% branches; 96.7% and 95.0% of mutants
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 28 checks, recorded (run 37)
     - SIGNOFF PASS, 28 checks, recorded (run 37)
     - SIGNOFF PASS, 28 checks, recorded (run 37)
     - SIGNOFF PASS, 28 checks, recorded (run 37)
   * - Release
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 29 checks, lock and record checks passed (run 38)
     - SIGNOFF PASS, 29 checks, lock and record checks passed (run 38)
     - SIGNOFF PASS, 29 checks, lock and record checks passed (run 38)
     - SIGNOFF PASS, 29 checks, lock and record checks passed (run 38)
   * - Hand-off views
     - LEF and Liberty match the layout
     - view checks pass, 0 faults
     - the same views
     - view checks pass, 0 faults
     - view checks pass, 0 faults

Weak points of release 1.7: setup at 1,209.6 MHz was +15.1 ps at SS; in ``shift`` the ``rst_apb_n`` bound
reached every APB flop through the reset bypass with 25 ps to spare. Like every earlier release, it cleared
the APB read data and error at every edge of the APB reset, so a transfer whose setup cycle ended at the
edge at which the reset took effect completed after the reset with the cleared response: a read of ID
returned 0, and an unmapped read or a write of a RO address gave no error, with ``test_mode`` at 0 and at
1. Release 1.8 mends it.

RTL freezes
-----------

Release 1.0's RTL was frozen at commit e0fe353 with the outline 239.76 x 159.84 um, release 1.1's at commit
a18aafe with 223.56 x 149.04 um, which release 1.2's base keeps, release 1.3's at commit 38a25d6 and release
1.4's at commit c6037c5, both with 220.32 x 146.88 um, release 1.5's derivative at commit 68ab6b7 and
release 1.6's at commit e61fd81, release 1.7's at commit 4268cbe and release 1.8's at commit d9379c9 with
the same outline, beside which the square of releases 1.7 and 1.8 has one of its own. The plan, section RTL freeze, lists the changes after each freeze
with their reasons.
