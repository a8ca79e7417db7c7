# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz, and at 1,209.6 MHz in a faster speed grade. It takes the 3,780 time-domain
samples of a frame body two at a time, computes their 3,780-point DFT in place in eight 256x64 SRAMs as three
prime-factor passes of 4-, 27- and 35-point DFTs, sends the 3,744 data carriers in natural order and decodes
the 6-bit system-information word from the other 36 carriers. One instance is time-shared by up to 48
channels, and a 288-bit bus of a neighbouring block passes through it with two register stages.

<img src="runs/r32_units.jpg" width="560" alt="routed body_demod of release 1.6 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges, and the spare-cell clusters as short navy marks on a 16 um grid">

## Targets

Figures come from the runs named in each column: run 32 is release 1.6's whole sign-off from a clean
checkout of commit 8b701f7 (the derivative's after commit 9451a8e), and run 33 its release runs at commit
ef47eb9 on the same layouts. Run 35, from a clean checkout of commit 3584231, rebuilt release 1.6's
layouts byte for byte and signed them off against run 32's rows, and gives the figures that run 32's record
lacks (skew, layers, spare cells, DRC and LVS, coverage) as well as the square's.

| Target | Limit | Release 1.6 base, 1,088.64 MHz (runs 32, 33 and 35) | Release 1.6 base, 1,209.6 MHz (runs 32, 33 and 35) | Release 1.6 derivative, 16 x 128x64 SRAMs, 1,088.64 MHz (runs 32, 33 and 35) | Square, 1,088.64 MHz (runs 35 and 36) |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +97.2 ps (TT +231.8, FF +292.5) | +5.3 ps (TT +140.0, FF +200.6) | +25.7 ps (TT +200.8, FF +280.4) | +112.6 ps (TT +241.1, FF +300.6) |
| Hold at SS, TT and FF | no negative slack | +8.3, +7.6, +3.9 ps | +8.3, +7.6, +3.9 ps | +20.7, +9.7, +6.3 ps | +14.3, +6.4, +6.7 ps |
| Setup in `shift` (200 MHz) | no negative slack | +282.7 ps at SS | +282.7 ps at SS | +280.4 ps at SS | +276.0 ps at SS |
| Standard-cell power at TT, workload | release 1.3 goal at most 22.3 mW at 1,088.64 MHz | 20.72 mW, goal met, SRAMs 6.29 mW against their goal of 8.0 mW (estimate) | 22.97 mW, no goal, SRAMs 6.87 mW (estimate) | 20.06 mW, goal met, SRAMs 7.33 mW (estimate) | 20.60 mW, goal met, SRAMs 6.31 mW against their goal of 8.0 mW (estimate) |
| Port-register skew | within 5% of the period of the mean | 20.2 ps farthest from the mean, passed | 20.2 ps, passed | 19.7 ps, passed | passed, 18.3 ps |
| SLVT share | at most 32% of cells | 17.9% | 17.9% | 9.6% | 15.3% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 220.32 x 146.88 um (32,361 um2), release 1.4's outline and pins, 52.3% starting, 62.0% final | the same layout as at 1,088.64 MHz | the base's outline and pins, 52.1% starting, 62.3% final | 1:1 for the second chip's square slot, the chip's departure from the specification's 3:2; die 179.28 x 179.28 um (32,141 um2) from the first floorplan's log, 52.6% starting, 63.3% final |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.59% on VDD (estimate) | 0.66% on VDD (estimate) | 0.92% on VDD (estimate) | 0.75% on VDD, each SRAM 3.00 to 3.02 mW with 2.222 mW added (estimate) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,566 cycles | 9,566 cycles | 9,566 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles |
| Through-bus latency | exactly two `clk_core` stages | two | two | two | two |
| Size | ceiling 100,000; release 1.1 goal 66,000 synthesized cells | 65,789 synthesized (1,516 clock gates), 83,471 placed | 65,789 synthesized, 83,471 placed | 63,665 synthesized, 83,156 placed | 65,789 synthesized (the base's netlist), 86,193 placed |
| Spare cells | about 1.5% on a regular grid, a cluster within reach of every unit | 1,204 cells, 84 clusters, every cell within 30.0 um of one | the same layout | 1,204 cells, 84 clusters, every cell within 29.8 um of one | 1,218 cells, 85 clusters, every cell within 34.4 um of one |
| Hold padding | 1,500 to 3,000 cells (design review B3), or accounted by class | 3,480 hold buffers, accounted by class in run 31, none on SRAM pins | 3,480 hold buffers, as at 1,088.64 MHz | 2,972 hold buffers, within B3, none on SRAM pins | 3,108 hold buffers, accounted by class against run 32 (input-port class 1,057 against 1,543), none on SRAM pins |
| Reset release order | either pin first | project's checks pass (run 32) | project's checks pass (run 32) | project's checks pass (run 32) | project's checks pass (run 35) |
| `rst_apb_n` | asynchronous, no false path (release 1.3) | 800 ps bound | 800 ps bound | 800 ps bound | 800 ps bound |
| Exceptions | each with a written reason | 14, 407 excepted endpoints | 14, 407 excepted endpoints | 14, 407 excepted endpoints | 14, 407 excepted endpoints |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Coverage, mutants | sign-off bars | 100% lines, 98.5% branches; 96.7% and 95.0% of mutants | the same sources | 100% lines, 98.5% branches; 93.3% and 90.0% of mutants | 100% lines, 98.5% branches; 96.7% and 95.0% of mutants |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (run 32) | SIGNOFF PASS (run 32) | SIGNOFF PASS, 27 checks (run 32) | SIGNOFF PASS, 28 checks, recorded (run 35) |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 28 checks, record within 2% (run 33) | SIGNOFF PASS, 28 checks, record within 2% (run 33) | SIGNOFF PASS, 28 checks, record within 2% (run 33) | SIGNOFF PASS, 29 checks, lock check passed, record within 2% (run 36) |
| Hand-off views | LEF and Liberty match the layout | view checks pass (run 32) | view checks pass (run 32) | view checks pass, every arc within 2 ps of flat timing, no waiver (run 32) | view checks pass, 0 faults (run 35) |

## Status

Release 1.6 is signed off and is commit ef47eb9 (runs 32 and 33). It gates the base's SRAM clocks: each of
the eight 256 x 64 macros is clocked through a gate of its own only in its access cycles, and in both
layouts the macro gates hang on a clock branch of their own that starts at the body store's clock gate,
sized for a lead over the bank registers that keeps the SRAM inputs free of hold padding at FF. Function,
interface, pins, outline, modes, grades and latency stay. At 1,088.64 MHz the base's SRAMs draw 6.29 mW
against release 1.4's 24.35 mW (estimates). The derivative, a second layout from the same tree
(`make LAYOUT=128x64`), builds each bank from two 128 x 64 SRAMs, and a chip holds one of the two layouts.
Run 32's record gives the figures against releases 1.4 and 1.5, and run 31 the branch's trial.

Open in release 1.6: the base's hold padding is 3,480 buffers, 480 above review row B3. Its `clk_core`
input-port class grew by 560, as the through bus's input registers are clocked about 5 ps after the port
registers' mean at FF, and the register-to-register class has 14. Setup at 1,209.6 MHz is +5.3 ps at SS,
on the row engine's 3-point kernels. L = 6 is not built in the RTL, and both clocks must still run while
either reset pin is low (design review E3).

Release 1.7, in progress, adds a third layout for a chip that gives the block a square slot
(`make LAYOUT=square`): the base's netlist in a 179.28 um square, the chip's departure from the
specification's 3:2, closed at the base's clock and signed off at 1,088.64 MHz. Its floorplan was chosen
by a trial of two macro arrangements (run 34). `make signoff` from a clean checkout signed it off and
recorded its rows (run 35), with release 1.6's layouts rebuilt byte for byte beside it, and its release
run passed with the lock check, as did the derivative's (run 36). Release 1.6 stays the signed-off state
until the release runs of the base's two configurations pass on these layouts. Open in the square: hold padding is 3,108 buffers,
108 above review row B3 and accounted by class in run 35; the through bus's input registers lead the port
registers' mean at FF by only 0.5 ps, with no setting of the layout's own that holds them there.

Earlier releases stay buildable from their commits. The release history (doc/releases.rst) gives their
commits, figures and status.

## RTL freeze

Release 1.6's RTL was frozen at commit e61fd81 with release 1.3's outline, 220.32 x 146.88 um. The plan,
section RTL freeze, lists the changes after each freeze with their reasons, and the release history gives
the earlier freezes.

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
its outline check against 1:1 and early sign-off.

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
the square's rows of runs/signoff.csv only. `make release-runs` then runs `signoff run ... --release` in the
four configurations two at a time on those layouts.

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/releases.rst: the release history, with the commits, figures and status of releases 1.0 to 1.5.
- runs/runs.rst: the table of runs, with a record of each.
