# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz. It takes the 3,780 time-domain samples of a frame body two at a time, computes
their 3,780-point DFT in place in eight 256x64 SRAMs as three prime-factor passes of 4-, 27- and 35-point
DFTs, sends the 3,744 data carriers in natural order and decodes the 6-bit system-information word from the
other 36 carriers. One instance is time-shared by up to 48 channels, and a 288-bit bus of a neighbouring
block passes through it with two register stages.

<img src="runs/r03_final.jpg" width="480" alt="routed body_demod: SRAM pairs in the corners, the through bus across the middle">

The design is **not signed off** yet: the routed block passes every check of the sign-off command, and a
whole run ending in SIGNOFF PASS has still to be made (see Status).

## Targets

Figures come from the run named in each row, made at the commit given.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +15.9 ps (TT +169.7, FF +241.2) | 03 | 1112ef7 |
| Hold at SS, TT and FF | no negative slack | +29.2, +15.0, +8.7 ps, both modes | 03 | 1112ef7 |
| Setup in `shift` (200 MHz) | no negative slack | +52.0 ps at SS | 03 | 1112ef7 |
| SLVT share | at most 32% of cells | 11.8% | 03 | 1112ef7 |
| Outline | 3:2 from 52% starting utilization | 239.76 x 159.84 um, 51.9% starting, 60.8% final | 03 | 1112ef7 |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | 03 | 1112ef7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.77% on VDD, each SRAM 3.03 to 3.14 mW (estimate: typical-only SRAM view) | 03 | 1112ef7 |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,541 cycles | bench workload | 1112ef7 |
| Body interval | at most 12,600 cycles | 9,543 cycles | bench workload | 1112ef7 |
| Through-bus latency | exactly two `clk_core` stages | two, beat by beat across a core reset | bench thru | 1112ef7 |
| Size | about 50,000 cells (estimate), ceiling 100,000 | 90,146 synthesized, 109,701 placed with scan, tree and repair | 03 | 1112ef7 |
| Operand file | standard cells, registered read address to lane input in one cycle | built so, timed in the run above | 03 | 1112ef7 |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 03 | 1112ef7 |
| Sign-off | SIGNOFF PASS | every check passes; the run's one failure was the stale pending row for record, now removed; no run has yet ended in SIGNOFF PASS | 04 | bcdb3a3 |

## Status

- The RTL is complete at full size with `L = 2`, the value whose cell count is nearest the planned 50,000
  (run 01), and frozen. It passes the top-level testbench (11 runs), coverage and mutants.
- The routed block passes every check of the sign-off command in both modes (runs 03 and 04). The recorded
  run 04 ended in SIGNOFF FAIL only because the pending row for the record check had nothing left under it;
  that row is removed and signoff/pending is empty. A whole run that ends in SIGNOFF PASS is the next step,
  so the block is not yet signed off.
- Weak points: setup has 15.9 ps of margin at the slow corner; the block is 90,146 synthesized cells
  against the planned 50,000; the SRAM view alone charges 3.03 to 3.14 mW per SRAM in the drop run, since
  the sign-off command takes no negative macro power.

## RTL freeze

The RTL is frozen at commit e0fe353. Die outline: 239.76 um x 159.84 um (38,323 um2). Later RTL changes need a
reason from a report, a review or a failing test.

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

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`
(GDS), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff),
`make signoff` (everything from a clean checkout to GDS, then the whole sign-off run and the project's
checks), `make checks` (SLVT share, outline, SRAM power, four-state reset, scan shift).

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- runs/runs.rst: the table of runs, with a record of each.
