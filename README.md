# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz. It takes the 3,780 time-domain samples of a frame body two at a time, computes
their 3,780-point DFT in place in eight 256x64 SRAMs as three prime-factor passes of 4-, 27- and 35-point
DFTs, sends the 3,744 data carriers in natural order and decodes the 6-bit system-information word from the
other 36 carriers. One instance is time-shared by up to 48 channels, and a 288-bit bus of a neighbouring
block passes through it with two register stages.

<img src="runs/r20_units.jpg" width="560" alt="routed body_demod of release 1.3 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges, and the spare-cell clusters as short navy marks on a 16 um grid">

**Release 1.3** is signed off and is commit 51379a4 (runs 21 and 22). It is a new base with the same
function, logical interface, clocks and pins. Its standard cells draw 20.48 mW at TT on the workload, 21.7%
below release 1.2's 26.15 mW (goal 22.3 mW), because synthesis now turns every register enable shared by
four bits or more into a clock gate (1,477 gates), the change that release 1.2's power by unit and cell
class pointed to (runs 18 and 19). The smaller area gives a smaller outline from 52% starting utilization,
220.32 x 146.88 um, with every pin on its edge and in its order. Release 1.2's reset-order fix is now in
the RTL, so either reset pin may be released first, and the test-mode reset bypass is built from library
cells, so `rst_apb_n` is an asynchronous input with no false path and Liberty arcs that equal the
layout's. `make signoff` from a clean checkout ended in SIGNOFF PASS with the project's checks and the view
checks passing (run 21), and the release run on that layout (`signoff run signoff/body_demod.toml
--release`, run 22) ended in SIGNOFF PASS, 29 checks.

**Release 1.2** (commit d6517b6, runs 16 and 17), **release 1.1** (commit 5c94d44, runs 13 and 14) and
**release 1.0** (commit a1e3bf9, runs 08 and 09) stay buildable: for example
`git worktree add ../release-1.2 d6517b6`, then `make signoff` in that tree builds and signs it off from
its own files (release 1.2's metal-only fix with it).

## Targets

Figures come from the run named in each column: run 21 is release 1.3's whole sign-off from a clean
checkout at commit f2538aa (run 20 in the working tree gave the same layout byte for byte), run 16
release 1.2's at commit 3d31aa4, with the base's figures first where the fix changes them, run 13
release 1.1's at commit e19c5a6, and run 08 release 1.0's at commit 923baf3.

| Target | Limit | Release 1.3 (run 21) | Release 1.2 (run 16) | Release 1.1 (run 13) | Release 1.0 (run 08) |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +16.6 ps (TT +187.4, FF +262.2) | +23.2 ps (TT +188.2, FF +258.0) | +20.5 ps (TT +179.0, FF +245.7) | +18.3 ps (TT +173.8, FF +254.8) |
| Hold at SS, TT and FF | no negative slack | +11.9, +8.2, +3.3 ps, both modes | +14.1, +8.4, +3.4 ps, both modes; the fix +14.2, +8.4, +3.5 | +17.9, +13.7, +9.2 ps, both modes | +27.4, +15.5, +9.3 ps, both modes |
| Setup in `shift` (200 MHz) | no negative slack | +288.9 ps at SS (the APB reset pin's 900 ps bound) | +681.4 ps at SS; the fix +91.7 | +695.4 ps at SS | +693.6 ps at SS |
| Standard-cell power at TT, workload | release 1.3 goal at most 22.3 mW | 20.48 mW, goal met; total 44.8 mW with the SRAMs' 24.3 mW (estimate) | 26.15 mW; total 50.5 mW, SRAMs 24.3 mW (estimate) | 25.5 mW; total 49.9 mW, SRAMs 24.4 mW | 30.9 mW; total 55.5 mW, SRAMs 24.6 mW |
| Port-register skew | within 5% of the period of the mean | passed, 36.1 ps spread | passed, 48.5 ps spread | passed, 39.8 ps spread | passed, 55.7 ps spread |
| SLVT share | at most 32% of cells | 15.7% | 16.1% | 17.3% | 15.7% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 220.32 x 146.88 um (32,361 um2), pins on 1.2's edges and in its order; 51.3% starting (51.8% with spares), 60.4% final (59.9% without spares) | 223.56 x 149.04 um (33,319 um2), LEF equal to 1.1's; 52.0% starting, 60.6% final | 223.56 x 149.04 um, 52.0% starting, 60.7% final | 239.76 x 159.84 um (38,323 um2), 51.6% starting, 58.5% final |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.62% on VDD, each SRAM 3.04 to 3.05 mW (estimate: typical-only SRAM view) | 0.64% on VDD, each SRAM 3.04 to 3.05 mW (estimate) | 0.69% on VDD (estimate) | 0.73% (estimate) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,566 cycles | 9,566 cycles | 9,541 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles | 9,543 cycles |
| Through-bus latency | exactly two `clk_core` stages | two | two | two, beat by beat across a core reset | two |
| Size | ceiling 100,000; release 1.1 goal 66,000 synthesized cells | 63,260 synthesized (1,477 of them clock gates), 80,079 placed of which 1,204 spare | 72,930 synthesized, 89,245 placed of which 1,330 spare | 72,930 synthesized (goal missed), 89,647 placed | 88,482 synthesized, 99,915 placed |
| Spare cells | about 1.5% on a regular grid, a cluster within reach of every unit | 1,204 cells, 1.50% (1.66% at placement), 84 clusters; every placed cell within 30.2 um of one | 1,330 cells, 1.49%, 93 clusters; within 31.1 um | none | none |
| Hold padding | 1,500 to 3,000 cells (design review B3), or accounted by class | 3,477 hold buffers, accounted by class in run 20 (1,312 on `clk_apb` register paths, none on SRAM pins) | 2,603, within B3 | 3,656, accounted by class | 2,376 |
| Reset release order | either pin first | both orders and both together pass the four-state run of the final netlist | only on the fixed layout | `rst_apb_n` first or together | `rst_apb_n` first or together |
| `rst_apb_n` | asynchronous, no false path (release 1.3) | 900 ps bound, no false path; Liberty arcs within 0.01 ps of the layout | false paths to 259 more endpoints in the fix; arc up to 1.2 ns stricter | synchronous to `clk_apb` | synchronous to `clk_apb` |
| Exceptions | each with a written reason | 14, 429 excepted endpoints | 12, 384 (the fix 18, 643) | 12, 384 | 12, 384 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass, both layouts | 0 router violations, DRC and LVS pass | clean |
| Coverage, mutants | sign-off bars | 100% lines, 98.5% branches; 96.7% and 95% of mutants caught | 100% lines, 98.2% branches; 96.7% and 95% | 100% lines, 98.2% branches; 96.7% and 95% | 100%, 98.3%; 93% and 90% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS for the base and for the fix | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks, record within 2% (run 22) | SIGNOFF PASS on the fix (run 17) | SIGNOFF PASS, record within 2% (run 14) | SIGNOFF PASS (run 09) |
| Hand-off views | LEF and Liberty match the layout | 0 faults; every Liberty arc within 2 ps of flat timing at SS, TT and FF | 0 faults for both layouts, but `rst_apb_n`'s arc against `clk_apb`, which is stricter | 0 faults, within 2 ps | 0 faults, within 2 ps |

## Status

- The RTL is complete at full size with `L = 2`, the value whose cell count is nearest the planned 50,000
  (run 11). It passes the locked top-level testbench (11 runs), coverage and mutants, the engines' unit
  tests in every pass and pass order, and the unit tests, among them a check that every unit's and every
  engine part's gated clock stops while it has no work, the handshake test in every reset release order,
  and a test that applies core resets in every phase of a core-to-APB transfer and holds the crossing's
  word unchanged until the APB side lets it go.
- Release 1.3's RTL was frozen at commit 38a25d6. Its changes against release 1.2's base, and the
  synthesis change that gates register enables, are listed with their reasons in the plan, sections
  Release 1.3 and RTL freeze. Run 18 is the power baseline of release 1.2, run 19 the trials of the
  clock gating, runs 20 and 21 the whole sign-off of release 1.3.
- Release 1.3 hands over the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both
  modes (`make handoff`, checked against the layout and against release 1.2's pins); doc/integration.rst
  gives the change table against release 1.2, the pins, the spare-cell table and the reset conditions.
- Listed and not closed: the release 1.1 goal of 66,000 synthesized cells was missed (72,930); release
  1.3 has 63,260 because of the clock gates, not because of that work. L = 6 is not built in the RTL (its
  schedule model passes). Two mutant survivors of the sign-off draw (a stuck bit below the column
  engine's rounding point and the pass-3 shared-word compare) are argued unreachable in the plan, section
  Mutant survivors. Both clocks must still run while either reset pin is low (design review E3).
- Weak points: hold padding is 3,477 buffers, above review row B3's 3,000; the class on `clk_apb`
  register paths grew from 505 to 1,312 buffers, most on the status word's read path, because the APB
  read-data register's input now also carries `rst_apb_n`'s 900 ps bound through the reset bypass, so
  the padding goes onto each status bit before the read multiplexer (run 20). Hold has 3.3 ps of margin at FF and setup
  16.6 ps at SS, set by the row and column engines' products. Shift-mode setup is +288.9 ps, on
  `rst_apb_n`'s 900 ps bound through the reset bypass and that padding. One SRAM clock buffer that the
  clock tree stage adds lies 34.8 um from its nearest spare cluster (every placed cell within 30.2 um).
  The spare flops stay clocked on every edge (0.61 mW with their tree branches). Power and IR drop rest on
  the typical-only SRAM view (estimates). A mutant that drops one of the engines' phase-flag clears
  survives the engine unit tests. The CI flow stops at placement, so no CI step proves the clock-tree
  stage's netlist.

## RTL freeze

Release 1.0's RTL was frozen at commit e0fe353 with the outline 239.76 x 159.84 um, release 1.1's at
commit a18aafe with 223.56 x 149.04 um, which release 1.2's base keeps, and release 1.3's at commit
38a25d6 with 220.32 x 146.88 um. The plan, section RTL freeze, lists the changes after each freeze with
their reasons.

## Using the repository

Tools the project needs: the sign-off command `signoff` (version 1.6), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, ImageMagick (pictures only) and Python 3 with numpy and
pytest. The synthesis, place and
route, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst),
which is the only place that names them.

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference-model and schedule tests, the vector check, the kernel, engine, core and unit tests, the
sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the flow through
detailed placement with its floorplan, scan and equivalence checks, the early sign-off of the placed
constraints and taps, and the project's checks on the placed netlist. A clean clone with an empty HOME
passed it in 17 minutes on 15 cores at commit 0e4cfdf, whose sources release 1.3 keeps.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`
(GDS), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff),
`make view-checks` (the LEF and Liberty views against the layout and the LEF against release 1.2's pins),
`make signoff` (everything from a clean checkout: the layout to GDS, its views and their checks, the path
report, the whole sign-off run and the project's checks; `SIGNOFF_ARGS=--record` renews
runs/signoff.csv), `make checks` (SLVT share, outline, SRAM power, four-state reset in every release
order, scan shift, handshake), `make path-report` (worst paths, hold padding by class, clock arrival and
chains), `make power-table POWER_RUN=build/signoff/body_demod` (a sign-off run's power by unit, cell
class and clock gate), `make unit-picture STAGE=6_final OUT=NAME.jpg` (the layout by unit), `make
unit-cells` (synthesis with fixed borders, cells by unit and by lane engine part). A release run is
`signoff run signoff/body_demod.toml --release` on a layout that `make signoff` built.

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- runs/runs.rst: the table of runs, with a record of each.
