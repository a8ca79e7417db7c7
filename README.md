# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz, and at 1,209.6 MHz in a faster speed grade. It takes the 3,780 time-domain
samples of a frame body two at a time, computes their 3,780-point DFT in place in eight 256x64 SRAMs as three
prime-factor passes of 4-, 27- and 35-point DFTs, sends the 3,744 data carriers in natural order and decodes
the 6-bit system-information word from the other 36 carriers. One instance is time-shared by up to 48
channels, and a 288-bit bus of a neighbouring block passes through it with two register stages.

<img src="runs/r37_units.jpg" width="560" alt="routed body_demod of release 1.7 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges, and the spare-cell clusters as short navy marks on a 16 um grid">

## Targets

Figures come from run 37, `make signoff SIGNOFF_ARGS=--record` in a clean clone at commit dd80ee6 (its
synthesis and placement ran at commit e582f1c, with the same inputs), which built all three layouts of
release 1.7, and from run 38, their release runs at commit 18990d0 on the same layouts.

| Target | Limit | Base, 1,088.64 MHz | Base, 1,209.6 MHz | Derivative, 16 x 128x64 SRAMs, 1,088.64 MHz | Square, 1,088.64 MHz |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +107.0 ps (TT +240.6, FF +303.2) | +15.1 ps (TT +148.7, FF +211.3) | +49.9 ps (TT +195.5, FF +257.6) | +107.9 ps (TT +237.3, FF +300.7) |
| Hold at SS, TT and FF | no negative slack | +10.0, +8.7, +2.9 ps | +10.0, +8.7, +2.9 ps | +21.0, +11.2, +4.7 ps | +15.9, +10.3, +4.4 ps |
| Setup in `shift` (200 MHz) | no negative slack | +25.1 ps at SS, on the `rst_apb_n` bound | +25.1 ps at SS | +29.4 ps at SS | +30.9 ps at SS |
| Standard-cell power at TT, workload | release 1.3 goal at most 22.3 mW at 1,088.64 MHz | 20.14 mW, goal met, SRAMs 6.30 mW against their goal of 8.0 mW (estimate) | 22.33 mW, no goal, SRAMs 6.88 mW (estimate) | 20.24 mW, goal met, SRAMs 7.33 mW (estimate) | 20.46 mW, goal met, SRAMs 6.30 mW against their goal of 8.0 mW (estimate) |
| Port-register skew | within 5% of the period of the mean | 24.6 ps farthest from the mean, passed | 24.6 ps, passed | 21.0 ps, passed | 21.8 ps, passed |
| SLVT share | at most 32% of cells | 17.3% | 17.3% | 15.0% | 20.4% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 220.32 x 146.88 um (32,361 um2), release 1.4's outline and pins, 51.8% starting, 62.2% final | the same layout as at 1,088.64 MHz | the base's outline and pins, 52.5% starting, 63.4% final | 1:1 for the second chip's square slot, the chip's departure from the specification's 3:2; die 179.28 x 179.28 um (32,141 um2), 52.1% starting, 62.8% final |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.64% on VDD (estimate) | 0.71% on VDD (estimate) | 0.92% on VDD (estimate) | 0.67% on VDD, each SRAM 3.00 to 3.02 mW with 2.222 mW added (estimate) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,566 cycles | 9,566 cycles | 9,566 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles |
| Through-bus latency | exactly two `clk_core` stages | two | two | two | two |
| Size | ceiling 100,000; release 1.1 goal 66,000 synthesized cells | 64,631 synthesized (1,516 clock gates), 84,263 placed | 64,631 synthesized, 84,263 placed | 64,935 synthesized, 85,859 placed | 64,631 synthesized (the base's netlist), 84,099 placed |
| Spare cells | about 1.5% on a regular grid, a cluster within reach of every unit | 1,204 cells, 84 clusters, every cell within 34.2 um of one | the same layout | 1,204 cells, 84 clusters, every cell within 34.1 um of one | 1,218 cells, 85 clusters, every cell within 32.6 um of one |
| Hold padding | 1,500 to 3,000 cells (design review B3) | 2,875 hold buffers, none on SRAM pins | 2,875, as at 1,088.64 MHz | 2,989, none on SRAM pins | 2,848, none on SRAM pins |
| Reset release order | either pin first | project's checks pass | project's checks pass | project's checks pass | project's checks pass |
| `rst_apb_n` | asynchronous, no false path (release 1.3), 800 ps bound | 800 ps from the pin to the first stages without the clock's arrival, 742 ps of slack at SS; in `shift` 800 ps to every APB flop, 25 ps of slack | as at 1,088.64 MHz | 747 ps of slack at SS; in `shift` 29 ps | 724 ps of slack at SS; in `shift` 31 ps |
| Exceptions | each with a written reason | 14, 407 excepted endpoints | 14, 407 excepted endpoints | 14, 407 excepted endpoints | 14, 407 excepted endpoints |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Coverage, mutants | sign-off bars | 100% lines, 98.5% branches; 96.7% and 95.0% of mutants | the same sources | 100% lines, 98.5% branches; 93.3% and 90.0% of mutants | 100% lines, 98.5% branches; 96.7% and 95.0% of mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded (run 37) | SIGNOFF PASS, 28 checks, recorded (run 37) | SIGNOFF PASS, 28 checks, recorded (run 37) | SIGNOFF PASS, 28 checks, recorded (run 37) |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks, lock and record checks passed (run 38) | SIGNOFF PASS, 29 checks, lock and record checks passed (run 38) | SIGNOFF PASS, 29 checks, lock and record checks passed (run 38) | SIGNOFF PASS, 29 checks, lock and record checks passed (run 38) |
| Hand-off views | LEF and Liberty match the layout | view checks pass, 0 faults | the same views | view checks pass, 0 faults | view checks pass, 0 faults |

The `rst_apb_n` slacks in the functional mode are those of the path report, and the others sign-off's.

## Status

Release 1.7 is signed off by runs 37 and 38 on the layouts of commit 18990d0. It has three layouts from one source tree,
and a chip holds one of them: the base (`make`), signed off at 1,088.64 MHz and at 1,209.6 MHz, the
derivative that builds each bank from two 128 x 64 SRAMs (`make LAYOUT=128x64`), and the square, the
base's netlist in a 179.28 um square for a chip with a square slot (`make LAYOUT=square`), whose macro
arrangement was chosen by a trial (run 34). Release 1.7 also mends two faults that every earlier release
had. `apb_pready` now stays 1 up to the edge at which the APB reset takes effect, so a transfer whose access
cycle ends there completes with zero wait states, and a unit test with the reset's least length checks
it. The `rst_apb_n` bound of 800 ps now counts from the pin to the first stages without the clock's
arrival, as the integration notes state. Run 37 rebuilt the three layouts from the mended sources, and
hold padding is within review row B3 in all of them.

Open in release 1.7:

- Setup at 1,209.6 MHz is +15.1 ps at SS, on the row engine's 7-point kernel.
- In `shift` the `rst_apb_n` bound reaches every APB flop through the reset bypass, and its 800 ps leave
  25 to 31 ps at SS.
- The block's Liberty view times `rst_apb_n` from each clock's edge at the pin, so its setup arcs read
  the 800 ps bound less the first stage's clock arrival (up to 269 ps at SS). A chip must keep the pin's
  own 800 ps bound, which the view cannot express.
- A transfer whose setup cycle ends at the edge at which the APB reset takes effect gets a wait state and
  completes after the reset; a read of ID then returns 0 with `apb_pslverr` = 0. The interface
  specification does not cover that case, and the design was left as it is. The reset-edge test drives
  the pin half a period from a clock edge only, and not with `test_mode` = 1.
- L = 6 is not built in the RTL, and both clocks must still run while either reset pin is low (design
  review E3).
- Releases 1.0 to 1.6 were not rebuilt from their commits. Power and IR drop rest on the typical-only SRAM
  view and are estimates.

Earlier releases stay buildable from their commits. The release history (doc/releases.rst) gives their
commits, figures and status.

## RTL freeze

Release 1.7's RTL was frozen at commit 4268cbe, release 1.6's (commit e61fd81) with the APB ready mend.
The plan, sections RTL freeze and Release 1.7, lists the changes after each freeze with their reasons, and
the release history gives the earlier freezes.

## Using the repository

Tools the project needs: the sign-off command `signoff` (version 1.6), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, ImageMagick (pictures only) and Python 3 with numpy and
pytest. The synthesis, place and route, simulation and equivalence tools and their versions are listed
in [tools/README.rst](tools/README.rst), which is the only place that names them.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model, kernel, engine, core and unit tests, the sign-off checks that need only the sources,
the base's synthesis, and then three layouts side by side: the base through detailed placement with its
floorplan, scan and equivalence checks, early sign-off and project checks, the derivative to global
placement with its bench, coverage, mutants and early sign-off, and the square to global placement with
its outline check against 1:1 and early sign-off. From a clean clone of commit 410c5fb with an empty HOME
it passed in 23 minutes on the machine's 15 cores with nothing else running.

Other targets, each for the derivative with `LAYOUT=128x64` and for the square with `LAYOUT=square`
(folders build/flow_128x64 and build/flow_square, and the hand-off folders beside them): `make synth`,
`make floorplan`, `make place`, `make cts`, `make route`, `make final` (GDS), `make handoff` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff), `make view-checks` (the LEF and Liberty
views against the layout and the LEF against release 1.2's pins), `make checks` (SLVT share, outline, SRAM
power, four-state reset in every release order, scan shift, handshake), `make path-report` (worst paths,
hold padding by class, clock arrival and chains), `make power-table POWER_RUN=build/signoff/body_demod` (a
sign-off run's power by unit, cell class and clock gate), `make unit-picture STAGE=6_final OUT=NAME.jpg`
(the layout by unit), `make unit-cells` (synthesis with fixed borders, cells by unit and by lane engine
part).

`make signoff` builds everything from a clean checkout: the base's synthesis, the three layouts side by
side to GDS with their views, view checks and path reports, the four sign-off runs two at a time, and each
layout's project checks, with each step's time in build/signoff/times.txt. `SIGNOFF_ARGS=--record` renews
the rows of all four configurations in runs/signoff.csv. `make release-runs` then runs
`signoff run ... --release` in the four configurations two at a time on those layouts.

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/releases.rst: the release history, with the commits, figures and status of releases 1.0 to 1.6.
- runs/runs.rst: the table of runs, with a record of each.
