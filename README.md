# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz. It takes the 3,780 time-domain samples of a frame body two at a time, computes
their 3,780-point DFT in place in eight 256x64 SRAMs as three prime-factor passes of 4-, 27- and 35-point
DFTs, sends the 3,744 data carriers in natural order and decodes the 6-bit system-information word from the
other 36 carriers. One instance is time-shared by up to 48 channels, and a 288-bit bus of a neighbouring
block passes through it with two register stages.

<img src="runs/r02_placement.jpg" width="480" alt="placed body_demod: SRAM pairs in the corners, logic in the cross between them">

The design is **not signed off**: it has been placed, but the clock tree, routing and the whole sign-off
run are still open (see Status).

## Targets

Figures come from the run named in each row, made at the commit given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | -42.1 ps WNS at placement (within 5% of the period), no clock tree | 02d | a267a08 |
| Hold at SS and FF, every mode | no negative slack | not run | | |
| Setup and hold in `shift` | no negative slack | not run | | |
| SLVT share | at most 32% of cells | 13.9% at placement | 02c | e3016b9 |
| Outline | 3:2 from 52% starting utilization | 233.28 x 155.52 um, 52.6% | 02c | e3016b9 |
| Signal layers | M1 to M7 | flow limited to M7; not routed yet | | |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | not run | | |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,539 cycles | bench workload | e3016b9 |
| Body interval | at most 12,600 cycles | 9,541 cycles | bench workload | e3016b9 |
| Through-bus latency | exactly two `clk_core` stages | two, checked beat by beat across a core reset | bench thru | e3016b9 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 84,863 synthesized at L = 2 | 01 | a85a8ff |
| Operand file | standard cells, registered read address to lane input in one cycle | built so; its paths meet timing at placement | 02c | e3016b9 |
| Sign-off | SIGNOFF PASS | PARTIAL: lock, design, bench, coverage (100% lines, 99.3% branches) and mutants pass | `signoff run --only` | a85a8ff |

## Status

- The RTL is complete at full size and passes the top-level testbench (11 runs), coverage and mutants.
  `L = 2`, the value whose cell count is nearest the planned 50,000 (run 01).
- At placement the design is within 5% of the period (-42.1 ps worst slack at the slow corner, run 02d),
  before the clock tree and the repair that follows it.
- Clock tree, routing, GDS, the hand-off views, the IR-drop run and the whole sign-off run are open.

## Using the repository

Tools the project needs: the sign-off command `signoff` (version 1.6), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout and Python 3 with numpy and pytest. The synthesis, place and
route, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst),
which is the only place that names them.

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference-model and schedule tests, the vector check, the kernel, core and unit tests, the
sign-off checks that need only the sources (lock, design, bench, coverage, mutants), the flow through
detailed placement with its floorplan, scan and equivalence checks, the early sign-off of the placed
constraints and taps, and the project's checks on the placed netlist. It takes about 20 minutes on 15 cores.

Other targets: `make synth`, `make floorplan`, `make place`, `make checks` (the project's own checks:
SLVT share, outline, SRAM power, four-state reset, scan shift).

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- runs/runs.rst: the table of runs, with a record of each.
