# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz. It takes the 3,780 time-domain samples of a frame body two at a time, computes
their 3,780-point DFT in place in eight 256x64 SRAMs as three prime-factor passes of 4-, 27- and 35-point
DFTs, sends the 3,744 data carriers in natural order and decodes the 6-bit system-information word from the
other 36 carriers. One instance is time-shared by up to 48 channels, and a 288-bit bus of a neighbouring
block passes through it with two register stages.

<img src="runs/r08_units.jpg" width="560" alt="placed body_demod by unit: SRAM pairs in the corners, lanes in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge">

**Release 1.0** is signed off: the whole sign-off run of `make signoff` (run 08) and the release run
(`signoff run --release`, run 09) ended in SIGNOFF PASS in both modes, and the project's own checks and the
checks of the hand-off views passed. The release is commit a1e3bf9, and the table below gives its figures.

**Release 1.1**, which folds the lane engines at L = 2 and shares them between the passes, is under way
and not signed off. Its RTL synthesizes to 72,928 cells against release 1.0's 88,482 (run 11), the locked
testbench passes with a body latency of 9,566 cycles, and its first whole sign-off run passed every check
except the comparison with release 1.0's recorded figures (run 12: setup +23.4 ps at SS, hold +10.8 ps at
FF, 49.7 mW, a 223.56 x 149.04 um die). The goal of 66,000 cells is missed; run 11 shows what limits it.

## Targets

Figures come from the run named in each row, made at the commit given. Run 08 is the whole sign-off run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +18.3 ps (TT +173.8, FF +254.8) | 08 | 923baf3 |
| Hold at SS, TT and FF | no negative slack | +27.4, +15.5, +9.3 ps, both modes | 08 | 923baf3 |
| Setup in `shift` (200 MHz) | no negative slack | +693.6 ps at SS (a crossing's 900 ps bound) | 08 | 923baf3 |
| Port-register skew | within 5% of the period of the mean | passed, 55.7 ps spread | 08 | 923baf3 |
| SLVT share | at most 32% of cells | 15.7% | 08 | 923baf3 |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 239.76 x 159.84 um (38,323 um2), 51.6% starting, 58.5% final | 08 | 923baf3 |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | 08 | 923baf3 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.73% on VDD, each SRAM 3.03 to 3.13 mW (estimate: typical-only SRAM view) | 08 | 923baf3 |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,541 cycles | 08, bench workload | 923baf3 |
| Body interval | at most 12,600 cycles | 9,543 cycles | 08, bench workload | 923baf3 |
| Through-bus latency | exactly two `clk_core` stages | two, beat by beat across a core reset | 08, bench thru | 923baf3 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 88,482 synthesized, 99,915 placed with scan, tree and repair | 08 | 923baf3 |
| Hold padding | 1,500 to 3,000 cells (design review B3) | 2,376 hold buffers | 08 | 923baf3 |
| Power at TT, workload | none set | 55.5 mW, SRAMs 24.6 mW (estimate) | 08 | 923baf3 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 08 | 923baf3 |
| Coverage, mutants | sign-off bars | 100% lines, 98.3% branches; 93% and 90% of mutants caught | 08 | 923baf3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | 08 | 923baf3 |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks passed, record within 2% | 09 | 923baf3 layout |
| Hand-off views | LEF and Liberty match the layout | 0 faults; Liberty within 2 ps of flat timing at SS, TT and FF | 09 | 923baf3 layout |

## Status

- The RTL is complete at full size with `L = 2`, the value whose cell count is nearest the planned 50,000
  (run 01). It passes the top-level testbench (11 runs), coverage and mutants, and the unit tests, among
  them a check that every unit's gated clock stops while the unit is idle.
- Run 08 is signed off. The hold padding report of run 03 showed 10,683 hold buffers; the APB registers
  now load through clock gates, the APB chain's scan data is gated by `scan_en`, the core chains are
  stitched again by clock leaf after the tree, the SRAMs are clocked 80 ps ahead of their registers and
  hold is padded once after global routing, which brought it to 2,376 (runs 05 to 08).
- Release 1.0 hands over GDS, LEF, Liberty at SS, TT and FF, the netlist, SPEF and the constraints of both
  modes, built by `make handoff` and checked by `make view-checks`; doc/integration.rst lists them.
- Listed and not closed: L = 6 is not built in the RTL (its schedule model passes); the four mutant
  survivors, argued unreachable from the ports; the core-first reset release order (design review R6),
  which the integration notes forbid and which is not simulated.
- Weak points: setup has 18.3 ps of margin at SS, set by the lanes' constant multiplications; the block
  is 88,482 synthesized cells against the planned 50,000; the SRAM view alone charges 3.03 to 3.14 mW per
  SRAM in the drop run, since the sign-off command takes no negative macro power; four mutant survivors
  are argued unreachable from the ports in the plan, section Mutant survivors; the core-first reset
  release order is not allowed and not simulated (design review R6); the placement of the body store's
  crossbar logic is far from the south SRAM pairs (run 08).

## RTL freeze

The RTL was frozen at commit e0fe353 with the die outline 239.76 um x 159.84 um (38,323 um2), which the
locked limits now hold. Four changes followed, each with the report that asked for it, and none changes the
interface: gated clocks for the APB registers, the status word without a reset, the clock-gate enables of
the loader and the SI unit, and the synchronizer's first stage without a reset. The plan, section RTL
freeze, lists them.

## Using the repository

Tools the project needs: the sign-off command `signoff` (version 1.6), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, ImageMagick (pictures only) and Python 3 with numpy and
pytest. The synthesis, place and
route, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst),
which is the only place that names them.

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference-model and schedule tests, the vector check, the kernel, core and unit tests, the
sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the flow through
detailed placement with its floorplan, scan and equivalence checks, the early sign-off of the placed
constraints and taps, and the project's checks on the placed netlist. It took 13 minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`
(GDS), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff),
`make view-checks` (the LEF and Liberty views against the layout), `make signoff` (everything from a clean
checkout to GDS, the views and their checks, the path report, then the whole sign-off run and the project's
checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv, `SIGNOFF_ARGS=--release` makes a release run), `make checks` (SLVT share, outline,
SRAM power, four-state reset, scan shift), `make path-report` (worst paths, hold padding by class, clock
arrival and chains of the routed layout), `make unit-picture STAGE=6_final OUT=NAME.jpg` (the layout by
unit).

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- runs/runs.rst: the table of runs, with a record of each.
