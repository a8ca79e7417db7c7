# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz, and at 1,209.6 MHz in a faster speed grade. It takes the 3,780 time-domain
samples of a frame body two at a time, computes their 3,780-point DFT in place in eight 256x64 SRAMs as three
prime-factor passes of 4-, 27- and 35-point DFTs, sends the 3,744 data carriers in natural order and decodes
the 6-bit system-information word from the other 36 carriers. One instance is time-shared by up to 48
channels, and a 288-bit bus of a neighbouring block passes through it with two register stages.

<img src="runs/r39_units.jpg" width="560" alt="routed body_demod of release 1.8 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges, and the spare-cell clusters as short navy marks on a 16 um grid">

## Targets

Figures come from run 39, `make signoff SIGNOFF_ARGS=--record` in a clean clone at commit 8264e68, which
built all three layouts of release 1.8, and from run 40, their release runs at commit 2a7a59d on the same
layouts.

| Target | Limit | Base, 1,088.64 MHz | Base, 1,209.6 MHz | Derivative, 16 x 128x64 SRAMs, 1,088.64 MHz | Square, 1,088.64 MHz |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +103.7 ps (TT +232.2, FF +295.6) | +11.8 ps (TT +140.3, FF +203.7) | +29.3 ps (TT +210.3, FF +279.6) | +105.0 ps (TT +234.0, FF +299.1) |
| Hold at SS, TT and FF | no negative slack | +14.4, +7.6, +2.9 ps | +14.4, +7.6, +2.9 ps | +18.8, +11.7, +3.5 ps | +13.7, +12.5, +6.4 ps |
| Setup in `shift` (200 MHz) | no negative slack | +16.9 ps at SS, on the `rst_apb_n` bound | +16.9 ps at SS | +22.6 ps at SS | +41.3 ps at SS |
| Standard-cell power at TT, workload | release 1.3 goal at most 22.3 mW at 1,088.64 MHz | 20.53 mW, goal met, SRAMs 6.30 mW against their goal of 8.0 mW (estimate) | 22.76 mW, no goal, SRAMs 6.88 mW (estimate) | 20.40 mW, goal met, SRAMs 7.33 mW (estimate) | 20.74 mW, goal met, SRAMs 6.31 mW against their goal of 8.0 mW (estimate) |
| Port-register skew | within 5% of the period of the mean | 20.9 ps farthest from the mean, passed | 20.9 ps, passed | 24.3 ps, passed | 20.0 ps, passed |
| SLVT share | at most 32% of cells | 22.0% | 22.0% | 12.9% | 19.4% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 220.32 x 146.88 um (32,361 um2), release 1.4's outline and pins, 51.9% starting, 61.7% final | the same layout as at 1,088.64 MHz | the base's outline and pins, 52.2% starting, 62.9% final | 1:1 for the second chip's square slot, the chip's departure from the specification's 3:2; die 179.28 x 179.28 um (32,141 um2), 52.2% starting, 62.5% final |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.63% on VDD (estimate) | 0.69% on VDD (estimate) | 0.92% on VDD (estimate) | 0.64% on VDD, each SRAM at most 3.03 mW with 2.222 mW added (estimate) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,566 cycles | 9,566 cycles | 9,566 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles |
| Through-bus latency | exactly two `clk_core` stages | two | two | two | two |
| Size | ceiling 100,000; release 1.1 goal 66,000 synthesized cells | 64,775 synthesized (1,516 clock gates), 82,736 placed | 64,775 synthesized, 82,736 placed | 64,080 synthesized, 84,359 placed | 64,775 synthesized (the base's netlist), 83,871 placed |
| Spare cells | about 1.5% on a regular grid, a cluster within reach of every unit | 1,204 cells, 84 clusters, every cell within 34.1 um of one | the same layout | 1,204 cells, 84 clusters, every cell within 34.3 um of one | 1,218 cells, 85 clusters, every cell within 32.6 um of one |
| Hold padding | 1,500 to 3,000 cells (design review B3), or accounted by class | 2,910 hold buffers, none on SRAM pins | 2,910, as at 1,088.64 MHz | 2,961, none on SRAM pins | 3,325, above the range, accounted by class in run 39's record; 17 on SRAM pins |
| Reset release order | either pin first | project's checks pass | project's checks pass | project's checks pass | project's checks pass |
| `rst_apb_n` | asynchronous, no false path (release 1.3), 800 ps bound | 800 ps from the pin to the first stages without the clock's arrival, 740 ps of slack at SS; in `shift` 800 ps to every APB flop, 17 ps of slack | as at 1,088.64 MHz | 740 ps of slack at SS; in `shift` 23 ps | 742 ps of slack at SS; in `shift` 41 ps |
| Exceptions | each with a written reason | 14, 407 excepted endpoints | 14, 407 excepted endpoints | 14, 407 excepted endpoints | 14, 407 excepted endpoints |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Coverage, mutants | sign-off bars | 100% lines, 98.5% branches; 96.7% and 95.0% of mutants | the same sources | 100% lines, 98.5% branches; 93.3% and 90.0% of mutants | 100% lines, 98.5% branches; 96.7% and 95.0% of mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks, recorded (run 39) | SIGNOFF PASS, 28 checks, recorded (run 39) | SIGNOFF PASS, 28 checks, recorded (run 39) | SIGNOFF PASS, 28 checks, recorded (run 39) |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks, lock and record checks passed (run 40) | SIGNOFF PASS, 29 checks, lock and record checks passed (run 40) | SIGNOFF PASS, 29 checks, lock and record checks passed (run 40) | SIGNOFF PASS, 29 checks, lock and record checks passed (run 40) |
| Hand-off views | LEF and Liberty match the layout | view checks pass, 0 faults | the same views | view checks pass, 0 faults | view checks pass, 0 faults |

The `rst_apb_n` slacks in the functional mode are those of the path report, and the others sign-off's.

## Status

Release 1.8 is signed off by runs 39 and 40 on the layouts of commit 2a7a59d. It has three layouts from one
source tree, and a chip holds one of them: the base (`make`), signed off at 1,088.64 MHz and at
1,209.6 MHz, the derivative that builds each bank from two 128 x 64 SRAMs (`make LAYOUT=128x64`), and the
square, the base's netlist in a 179.28 um square for a chip with a square slot (`make LAYOUT=square`),
whose macro arrangement was chosen by a trial (run 34). Release 1.8 mends a fault that every earlier
release had: the APB read data and error are now cleared by the APB reset only while `apb_psel` is 0, so a
transfer whose setup cycle ends at the edge at which the reset takes effect waits through the reset and
completes after it with the response of the section Registers, with `test_mode` at 0 and at 1. The unit
test of transfers at the reset's edge checks it. Run 39 built the three layouts anew from the mended
sources; no ECO or metal change was made, so no ECO script or patch is in the tree for it.

Open in release 1.8:

- Setup at 1,209.6 MHz is +11.8 ps at SS, on the row engine's 7-point kernel.
- In `shift` the `rst_apb_n` bound reaches every APB flop through the reset bypass, and its 800 ps leave
  17 to 41 ps at SS.
- The square's hold padding is 3,325 buffers, 325 above review row B3's range and 17 of them on SRAM
  pins; run 39's record accounts for it by class (the `clk_core` input ports took about four buffers a
  pin, where release 1.7's square took three).
- The block's Liberty view times `rst_apb_n` from each clock's edge at the pin, so its setup arcs read
  the 800 ps bound less the first stage's clock arrival (up to 287 ps at SS). A chip must keep the pin's
  own 800 ps bound, which the view cannot express.
- With `test_mode` = 1, `apb_pready` is registered from the pin, so it is still 0 in the first cycle
  after an APB reset, and a transfer that waits through the reset completes in the second cycle after it
  (the reset-edge test accepts the first or the second). The interface specification gives the port's
  timing at a reset for the functional mode. The reset-edge test drives the pin half a period from a
  clock edge only.
- A master that holds an access phase through a whole power-up APB reset, with `apb_psel` never 0 at an
  edge of it, leaves the read data and error unknown until its next setup cycle.
- L = 6 is not built in the RTL, and both clocks must still run while either reset pin is low (design
  review E3).
- Releases 1.0 to 1.7 were not rebuilt from their commits. Power and IR drop rest on the typical-only SRAM
  view and are estimates.

Earlier releases stay buildable from their commits. The release history (doc/releases.rst) gives their
commits, figures and status.

## RTL freeze

Release 1.8's RTL was frozen at commit d9379c9, release 1.7's (commit 4268cbe) with the APB response mend.
The plan, sections RTL freeze and Release 1.8, lists the changes after each freeze with their reasons, and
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
its outline check against 1:1 and early sign-off. From a clean clone of commit 4bb6c88 with an empty HOME
it passed in 19 minutes on the machine's 15 cores with nothing else running.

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
- doc/releases.rst: the release history, with the commits, figures and status of releases 1.0 to 1.7.
- runs/runs.rst: the table of runs, with a record of each.
