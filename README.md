# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz, and at 1,209.6 MHz in a faster speed grade. It takes the 3,780 time-domain
samples of a frame body two at a time, computes their 3,780-point DFT in place in eight 256x64 SRAMs as three
prime-factor passes of 4-, 27- and 35-point DFTs, sends the 3,744 data carriers in natural order and decodes
the 6-bit system-information word from the other 36 carriers. One instance is time-shared by up to 48
channels, and a 288-bit bus of a neighbouring block passes through it with two register stages.

<img src="runs/r24_units.jpg" width="560" alt="routed body_demod of release 1.4 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges, and the spare-cell clusters as short navy marks on a 16 um grid">

**Release 1.4** is the block's faster speed grade: one layout, built at `clk_core` = 1,209.6 MHz
(826.72 ps, 160 times the 7.56 Msps symbol rate) and signed off twice on the same files, against the
specification's limits at 1,088.64 MHz (`signoff/body_demod.toml`) and against the grade's limits
(`signoff/body_demod_fast_grade.toml`). The grade's limits, `signoff/body_demod_fast_grade.limits.toml`,
are the project's own file, not a locked one: they equal the specification's but for the `clk_core`
period in `func` and an 800 ps bound on crossings and asynchronous inputs. Function, logical interface,
modes, `clk_apb`, scan shift, pins and outline are release 1.3's, and no pipeline stage was added. A chip
may clock the block at up to 1,209.6 MHz; release 1.3's power goal is still met at 1,088.64 MHz.
`make signoff` from a clean checkout at commit 2189257 ended in SIGNOFF PASS in both configurations with
the project's checks and the view checks passing (run 25), and the release runs on that layout
(`signoff run signoff/body_demod.toml --release` and the same with the grade's configuration, run 26)
ended in SIGNOFF PASS in each, 29 checks, record within 2%. Release 1.4 is signed off and is commit
b3b469d (runs 25 and 26).

**Release 1.5** adds a derivative for chips whose memory list has the platform's 128 x 64 SRAM: each of
the eight banks is two `fakeram7_128x64` macros, each clocked through a gate of its own only in its access
cycles. It is the same block (function, interface, pins, outline, modes, latency), a drop-in replacement
for release 1.4 at 1,088.64 MHz, built as a second layout from the same tree (`make LAYOUT=128x64`,
`signoff/body_demod_128x64.toml`) against the specification's locked limits; release 1.4 stays the
eight-SRAM block at both grades, its netlist and DEF unchanged; a chip holds one of the two.
`make signoff SIGNOFF_ARGS=--record` from a clean checkout at commit 7a49efe built both layouts and ended
in SIGNOFF PASS in all three configurations with the project's checks and the view checks passing
(run 29), and the release runs on those layouts (`signoff run ... --release` in each configuration,
run 30) ended in SIGNOFF PASS in each, release 1.4's against its recorded rows unchanged. Release 1.5 is
signed off and is commit f19ff27 (runs 29 and 30).

**Release 1.6** gates the base's SRAM clocks: each of the eight 256 x 64 macros is clocked through a gate
of its own only in its access cycles, and in both layouts the macro gates hang on a clock branch of their
own that starts at the body store's clock gate, sized for a lead over the bank registers that keeps the
SRAM inputs free of hold padding at FF. Function, interface, pins, outline, modes, grades and latency stay.
`make signoff SIGNOFF_ARGS=--record` from a clean checkout (commit 8b701f7, the derivative's sign-off
after commit 9451a8e) ended in SIGNOFF PASS in all three configurations with the project's checks and view
checks (run 32), and the release runs on those layouts passed in each, 28 checks, record within 2% (run
33). At 1,088.64 MHz the base's SRAMs draw 6.29 mW against release 1.4's 24.35 mW and its standard cells
20.72 mW (estimates), setup is +97.2 ps at SS (+5.3 ps at 1,209.6 MHz), and the derivative keeps its
7.33 mW. Run 32's record gives the figures against releases 1.4 and 1.5, and run 31 the branch's trial.
Release 1.6 is signed off and is commit ef47eb9 (runs 32 and 33); the table below still gives releases
1.5 and 1.4.

**Release 1.3** (commit 51379a4, runs 21 and 22) and the releases before it stay buildable from their
commits: for example `git worktree add ../release-1.3 51379a4`, then `make signoff` in that tree builds
and signs it off from its own files. The figures of releases 1.0 to 1.3 are in the release history
(doc/releases.rst).

## Targets

Figures come from the run named in each column: run 28 is the derivative's whole sign-off in the working
tree at commit 69ca2e3, and run 24 release 1.4's at commit 2189257, both configurations on one layout.
Run 25, from a clean checkout of commit 2189257, built the same DEF byte for byte and gave every figure of
run 24; run 29, from a clean checkout of commit 7a49efe, gave every figure of runs 25 and 28.

| Target | Limit | Release 1.5 derivative, 16 x 128x64 SRAMs, 1,088.64 MHz (runs 28 and 29) | Release 1.4 at 1,088.64 MHz (run 24) | Release 1.4 at 1,209.6 MHz (run 24) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +24.5 ps (TT +184.7, FF +266.4) | +106.7 ps (TT +242.4, FF +298.1) | +14.8 ps (TT +150.5, FF +206.3) |
| Hold at SS, TT and FF | no negative slack | +18.0, +9.8, +3.0 ps, both modes | +11.4, +8.5, +3.9 ps, both modes | +11.4, +8.5, +3.9 ps, both modes |
| Setup in `shift` (200 MHz) | no negative slack | +292.5 ps at SS (the `rst_apb_n` bound) | +311.0 ps at SS (the `rst_apb_n` bound) | +311.0 ps at SS (the `rst_apb_n` bound) |
| Standard-cell power at TT, workload | release 1.3 goal at most 22.3 mW at 1,088.64 MHz | 20.13 mW, goal met (20.42 mW with the read registers' idle saving added back); SRAMs 7.33 mW against release 1.4's 24.35 mW, goal met; total 27.5 mW (estimate) | 21.02 mW, goal met; total 45.4 mW with the SRAMs' 24.3 mW (estimate) | 23.32 mW, no goal; total 50.2 mW with the SRAMs' 26.9 mW (estimate) |
| Port-register skew | within 5% of the period of the mean | passed, 51.6 ps spread | passed, 35.4 ps spread | passed, 35.4 ps spread |
| SLVT share | at most 32% of cells | 14.4% | 14.0% | 14.0% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | release 1.4's outline and pins (LEF pins equal byte for byte); 52.2% starting, 62.8% final | 220.32 x 146.88 um (32,361 um2), release 1.3's; 52.5% starting (52.9% with spares), 62.5% final (62.1% without spares) | 220.32 x 146.88 um (32,361 um2), release 1.3's; 52.5% starting (52.9% with spares), 62.5% final (62.1% without spares) |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.98% on VDD, each SRAM 3.00 to 3.06 mW with 2.574 mW added to its own (estimate) | 0.61% on VDD, each SRAM 3.04 to 3.05 mW (estimate) | 0.68% on VDD, each SRAM 3.36 to 3.37 mW (estimate: typical-only SRAM view) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,566 cycles | 9,566 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,568 cycles | 9,568 cycles |
| Through-bus latency | exactly two `clk_core` stages | two | two | two |
| Size | ceiling 100,000; release 1.1 goal 66,000 synthesized cells | 63,784 synthesized (1,524 clock gates), 83,739 placed of which 1,204 spare | 66,480 synthesized (1,508 of them clock gates), 86,646 placed of which 1,204 spare | 66,480 synthesized (1,508 of them clock gates), 86,646 placed of which 1,204 spare |
| Spare cells | about 1.5% on a regular grid, a cluster within reach of every unit | 1,204 cells, 84 clusters; every placed cell within 30.1 um of one at placement | 1,204 cells, 1.39% (1.66% at placement), 84 clusters; every placed cell within 30.2 um of one at placement, one SRAM clock buffer 34.8 um at final | 1,204 cells, 1.39% (1.66% at placement), 84 clusters; every placed cell within 30.2 um of one at placement, one SRAM clock buffer 34.8 um at final |
| Hold padding | 1,500 to 3,000 cells (design review B3), or accounted by class | 3,598 hold buffers, accounted by class in run 28 (register to register 460, into the body store's registers; none on SRAM pins) | 3,089 hold buffers, accounted by class in run 24 (647 on `clk_apb` register paths, none on SRAM pins) | 3,089 hold buffers, accounted by class in run 24 (647 on `clk_apb` register paths, none on SRAM pins) |
| Reset release order | either pin first | both orders and both together pass the four-state run of the final netlist | both orders and both together pass the four-state run of the final netlist | both orders and both together pass the four-state run of the final netlist |
| `rst_apb_n` | asynchronous, no false path (release 1.3) | 800 ps bound in both modes, no false path | 800 ps bound in both modes, no false path; 21 endpoints in `shift`, none on the read data; Liberty arcs equal the layout's | 800 ps bound in both modes, no false path; 21 endpoints in `shift`, none on the read data; Liberty arcs equal the layout's |
| Exceptions | each with a written reason | 14, 407 excepted endpoints | 14, 407 | 14, 407 excepted endpoints |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass | 0 router violations, DRC and LVS pass |
| Coverage, mutants | sign-off bars | 100% lines, 98.5% branches; 93.3% and 90% of mutants caught (two survivors in the bank wrapper, refused by the bank unit test) | 100% lines, 98.5% branches; 96.7% and 95% of mutants caught | 100% lines, 98.5% branches; 96.7% and 95% of mutants caught |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed (run 29, clean checkout) | SIGNOFF PASS, 27 checks passed (runs 25 and 29) | SIGNOFF PASS, 27 checks passed (runs 25 and 29) |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks, record within 2% (run 30) | SIGNOFF PASS, 29 checks, record within 2% (runs 26 and 30) | SIGNOFF PASS, 29 checks, record within 2% (runs 26 and 30) |
| Hand-off views | LEF and Liberty match the layout | 0 faults but one waived arc (`car_ready` falling setup 4.5 ps low in the view at SS); SDC for each mode | 0 faults; every Liberty arc within 2 ps of flat timing at SS, TT and FF; SDC for each mode and grade | 0 faults; every Liberty arc within 2 ps of flat timing at SS, TT and FF; SDC for each mode and grade |

## Status

- The RTL is complete at full size with `L = 2`, the value whose cell count is nearest the planned 50,000
  (run 11). It passes the locked top-level testbench (11 runs) at both grades' clocks, coverage and
  mutants, the engines' unit tests in every pass and pass order, and the unit tests, among them a check
  that every unit's and every engine part's gated clock stops while it has no work, the handshake test in
  every reset release order, and a test that applies core resets in every phase of a core-to-APB transfer
  and holds the crossing's word unchanged until the APB side lets it go.
- Release 1.4's RTL was frozen at commit c6037c5. Run 23 took release 1.3 to the faster clock through the
  clock tree (-56.9 ps on 282 endpoints, all in the engines' kernels but for the SI unit's burst gate),
  priced the candidate cuts, and tried the fixes: the misses came from ripple adders that synthesis built
  for an estimate without on-chip variation, so synthesis now derates and aims at 96% of the period and
  the setup repair runs at a higher effort and price of speed (tools/README.rst), and the SI unit's burst
  buffer has a gate for each group of four entries. The APB read-data and error registers take the
  synchronized reset in test mode too (design review S1). The plan, sections Release 1.4 and RTL freeze,
  lists the changes with their reasons.
- Release 1.5's derivative (RTL frozen at commit 68ab6b7): a bank wrapper with release 1.4's ports
  (`rtl/derivative_128x64/sram_256x64.sv`), the project's model of `fakeram7_128x64`, and a bank unit test
  that holds the two-macro bank (and, from release 1.6, the base's gated bank) to one 256 x 64 model on
  every read and refuses nine wrapper mutants.
  Each bank's macros stand stacked in the site of a 256 x 64 macro, 2.16 um apart (run 27). Its hand-off
  views are in build/handoff_128x64 (`make LAYOUT=128x64 handoff`); doc/integration.rst says what
  differs from release 1.4. The plan (sections Release 1.5 and RTL freeze) and the design review (rows
  D1 to D5) give the changes and their reasons.
- Release 1.4 hands over the GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of
  each mode at each grade (`make handoff`, checked against the layout and against release 1.2's pins);
  doc/integration.rst says at which grade a chip may clock the block and gives the change table against
  release 1.3.
- Listed and not closed: the release 1.1 goal of 66,000 synthesized cells was missed (72,930 then; 66,480
  in release 1.4, because of the clock gates and the faster adders, not because of that work). L = 6 is
  not built in the RTL (its schedule model passes). Two mutant survivors of the sign-off draw (a stuck bit
  below the column engine's rounding point and the pass-3 shared-word compare) are argued unreachable in
  the plan, section Mutant survivors. Both clocks must still run while either reset pin is low (design
  review E3).
- Open in release 1.6 (runs 31 and 32): the base's hold padding is 3,480 buffers, 480 above review row
  B3, accounted by class (input ports up by 560 as the through bus's input registers are clocked 5 ps after
  the port registers' mean at FF; register to register 14, SRAM pins none); setup at 1,209.6 MHz is +5.3 ps
  at SS. The derivative's padding (2,972) is within B3, and its
  `car_ready` waiver is gone.
- Weak points of the derivative: hold padding is 3,598 buffers, 598 above review row B3, since the 16
  macro gates load the body store's tree root and clock its registers about 40 ps after the port
  registers; the SRAM pins lead their bank registers by 46.5 to 56.3 ps at SS, not the clock-tree hooks'
  80 ps target (release 1.4's lead 50.1 to 56.5 ps); one Liberty arc (`car_ready` falling setup) is
  waived in the view check; CI takes it to global placement only.
- Weak points of release 1.4: hold padding is 3,089 buffers, 89 above review row B3's 3,000 and accounted by class (run
  24): the `clk_apb` register class fell from 1,312 buffers on 175 pins to 647 on 59, and the scan shift
  class grew from 321 to 565. Setup at the faster grade has 14.8 ps at SS, on the row engine's 3-point
  kernels, and hold 3.9 ps at FF. The grade's standard cells draw 23.32 mW at 1,209.6 MHz, with no goal
  there. One SRAM clock buffer that the clock tree stage adds lies 34.8 um from its nearest spare cluster
  (every placed cell within 30.2 um at placement). The spare flops stay clocked on every edge. Power and
  IR drop rest on the typical-only SRAM view (estimates). A mutant that drops one of the engines'
  phase-flag clears survives the engine unit tests. The CI flow stops at placement, so no CI step proves
  the clock-tree stage's netlist, and CI times neither grade after placement.

## RTL freeze

Release 1.0's RTL was frozen at commit e0fe353 with the outline 239.76 x 159.84 um, release 1.1's at
commit a18aafe with 223.56 x 149.04 um, which release 1.2's base keeps, release 1.3's at commit 38a25d6
and release 1.4's at commit c6037c5, both with 220.32 x 146.88 um, release 1.5's derivative at
commit 68ab6b7 and release 1.6's at commit e61fd81 with the same outline. The plan, section RTL freeze,
lists the changes after each freeze with their reasons.

## Using the repository

Tools the project needs: the sign-off command `signoff` (version 1.6), OpenROAD-flow-scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator, KLayout, ImageMagick (pictures only) and Python 3 with numpy and
pytest. The synthesis, place and
route, simulation and equivalence tools and their versions are listed in [tools/README.rst](tools/README.rst),
which is the only place that names them.

The test command, which CI runs from a clean checkout:

    make ci

It runs the reference-model and schedule tests, the vector check, the kernel, engine, core and unit tests
(the derivative's bank test among them), the sign-off checks that need only the sources (lock, design,
bench, coverage, mutants, and design and bench at the faster grade's clock), then two layouts side by
side: release 1.4's flow through detailed placement with its floorplan, scan and equivalence checks, the
early sign-off in both configurations and the project's checks on the placed netlist, and the derivative's
bench, coverage and mutants, its flow to global placement and its early sign-off. A clean clone with an
empty HOME passed it on 15 cores with both layouts in 17 minutes at commit c6cd41a and in 23 minutes at
commit fa93c10 (release 1.4 alone: 16 minutes at commit 4d464f3).

Other targets, each for the derivative too with `LAYOUT=128x64` (folders build/flow_128x64 and
build/handoff_128x64): `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`
(GDS), `make handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in build/handoff),
`make view-checks` (the LEF and Liberty views against the layout and the LEF against release 1.2's pins),
`make signoff` (everything from a clean checkout: both layouts to GDS, their views and checks, the path
reports, the whole sign-off of all three configurations and the project's checks; `SIGNOFF_ARGS=--record`
renews runs/signoff.csv), `make checks` (SLVT share, outline, SRAM power, four-state reset in every release
order, scan shift, handshake), `make path-report` (worst paths, hold padding by class, clock arrival and
chains), `make power-table POWER_RUN=build/signoff/body_demod` (a sign-off run's power by unit, cell
class and clock gate; `build/signoff/body_demod_fast_grade` at the faster grade), `make unit-picture STAGE=6_final OUT=NAME.jpg` (the layout by unit), `make
unit-cells` (synthesis with fixed borders, cells by unit and by lane engine part). A release run is
`signoff run signoff/body_demod.toml --release`, and the same with
`signoff/body_demod_fast_grade.toml` and with `signoff/body_demod_128x64.toml`, on the layouts that
`make signoff` built.

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- doc/releases.rst: the release history, with the figures of releases 1.0 to 1.2.
- runs/runs.rst: the table of runs, with a record of each.
