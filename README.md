# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz. It takes the 3,780 time-domain samples of a frame body two at a time, computes
their 3,780-point DFT in place in eight 256x64 SRAMs as three prime-factor passes of 4-, 27- and 35-point
DFTs, sends the 3,744 data carriers in natural order and decodes the 6-bit system-information word from the
other 36 carriers. One instance is time-shared by up to 48 channels, and a 288-bit bus of a neighbouring
block passes through it with two register stages.

<img src="runs/r13_units.jpg" width="560" alt="placed body_demod of release 1.1 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges">

**Release 1.1** is signed off and is commit 5c94d44. It folds the lane engines at L = 2 into a row
engine and a column engine shared between the passes, which brings the block from 88,482 to 72,930
synthesized cells and the die from 239.76 x 159.84 um to 223.56 x 149.04 um with the same function,
logical interface, clock and targets. `make signoff` from a clean checkout ended in SIGNOFF PASS with the
project's checks and the view checks passing (run 13), and the release run (`signoff run --release`, run
14) ended in SIGNOFF PASS. The new outline is a new physical abstract for the chip; the integration notes
list what changed.

**Release 1.0** (commit a1e3bf9, runs 08 and 09) stays buildable: `git worktree add ../release-1.0 a1e3bf9`,
then `make signoff` in that tree builds and signs it off from its own files.

## Targets

Figures come from the run named in each column: run 13 is release 1.1's whole sign-off run from a clean
checkout at commit e19c5a6 (RTL of commit a18aafe), and run 08 is release 1.0's at commit 923baf3.

| Target | Limit | Release 1.1 (run 13) | Release 1.0 (run 08) |
|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +20.5 ps (TT +179.0, FF +245.7) | +18.3 ps (TT +173.8, FF +254.8) |
| Hold at SS, TT and FF | no negative slack | +17.9, +13.7, +9.2 ps, both modes | +27.4, +15.5, +9.3 ps, both modes |
| Setup in `shift` (200 MHz) | no negative slack | +695.4 ps at SS (a crossing's 900 ps bound) | +693.6 ps at SS |
| Port-register skew | within 5% of the period of the mean | passed, 39.8 ps spread | passed, 55.7 ps spread |
| SLVT share | at most 32% of cells | 17.3% | 15.7% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 223.56 x 149.04 um (33,319 um2), 52.0% starting, 60.7% final | 239.76 x 159.84 um (38,323 um2), 51.6% starting, 58.5% final |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.69% on VDD, each SRAM 3.04 to 3.06 mW (estimate: typical-only SRAM view) | 0.73%, each SRAM 3.03 to 3.13 mW (estimate) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,541 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,543 cycles |
| Through-bus latency | exactly two `clk_core` stages | two, beat by beat across a core reset | two |
| Size | release 1.1 goal 66,000 synthesized cells; ceiling 100,000 | 72,930 synthesized (goal missed, run 11), 89,647 placed | 88,482 synthesized, 99,915 placed |
| Hold padding | 1,500 to 3,000 cells (design review B3), or accounted by class | 3,656 hold buffers, accounted by class in run 13 | 2,376 hold buffers |
| Power at TT, workload | none set | 49.9 mW, SRAMs 24.4 mW (estimate) | 55.5 mW, SRAMs 24.6 mW (estimate) |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | clean |
| Coverage, mutants | sign-off bars | 100% lines, 98.2% branches; 96.7% and 95% of mutants caught | 100%, 98.3%; 93% and 90% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, record within 2% (run 14) | SIGNOFF PASS, 29 checks (run 09) |
| Hand-off views | LEF and Liberty match the layout | 0 faults; Liberty within 2 ps of flat timing at SS, TT and FF (run 13) | 0 faults, within 2 ps (run 09) |

## Status

- The RTL is complete at full size with `L = 2`, the value whose cell count is nearest the planned 50,000
  (72,930 at L = 2, 92,680 at L = 4, where the lanes keep whole-row engines; run 11). It passes the locked
  top-level testbench (11 runs), coverage and mutants, the engines' unit tests in every pass and pass
  order, and the unit tests, among them a check that every unit's and every engine part's gated clock
  stops while it has no work.
- The RTL of release 1.1 was frozen at commit a18aafe with its outline after its first whole sign-off run
  (run 12); the plan, section RTL freeze, lists its changes with their reasons.
- Release 1.1 hands over GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and the constraints of both
  modes, built by `make handoff` and checked by `make view-checks`; doc/integration.rst lists them and
  the changes from release 1.0.
- Listed and not closed: the release 1.1 goal of 66,000 synthesized cells is missed by 6,930; run 11 shows
  that the 7-point kernel, the column engine's eight general products, the transpose buffer and the
  folded engines' row and column registers limit it. L = 6 is not built in the RTL (its schedule model
  passes). Two mutant survivors of the sign-off draw (a stuck bit below the column engine's rounding point
  and the pass-3 shared-word compare) are argued unreachable in the plan, section Mutant survivors. The
  core-first reset release order (design review R6) is forbidden by the integration notes and not
  simulated.
- Weak points: the hold padding (3,656 buffers) is above design review row B3's range; most of it is the
  through bus's 289 input bits, whose first stage stands right under the pins, and the 300 ps hold
  uncertainty of the APB side. Setup has 20.5 ps of margin at SS, set by the 7-point kernel's constant
  products. The SRAM view alone charges 3.04 to 3.06 mW per SRAM in the drop run, since the sign-off
  command takes no negative macro power. A mutant that drops one of the engines' phase-flag clears survives
  the engine unit tests, because a drained pass leaves every flag at zero and the pass-start cycle itself
  moves any flag of a cut pass past the selections; the clears guard state that the sequencing already
  empties. The CI flow stops at placement, so no CI step proves the clock-tree stage's netlist.

## RTL freeze

Release 1.0's RTL was frozen at commit e0fe353 with the outline 239.76 x 159.84 um, and release 1.1's at
commit a18aafe with 223.56 x 149.04 um. The plan, section RTL freeze, lists the changes after each freeze
with their reasons.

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
passed it in 12 minutes on 15 cores at commit 5c94d44.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`
(GDS), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff),
`make view-checks` (the LEF and Liberty views against the layout), `make signoff` (everything from a clean
checkout to GDS, the views and their checks, the path report, then the whole sign-off run and the project's
checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `SIGNOFF_ARGS=--release` makes a release run), `make checks` (SLVT share, outline,
SRAM power, four-state reset, scan shift), `make path-report` (worst paths, hold padding by class, clock
arrival and chains of the routed layout), `make unit-picture STAGE=6_final OUT=NAME.jpg` (the layout by
unit), `make unit-cells` (synthesis with fixed borders, cells by unit and by lane engine part).

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- runs/runs.rst: the table of runs, with a record of each.
