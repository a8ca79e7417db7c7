# Barbados-DEMOD

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC, hardened as one flat ASAP7 block,
`body_demod`, at 1,088.64 MHz. It takes the 3,780 time-domain samples of a frame body two at a time, computes
their 3,780-point DFT in place in eight 256x64 SRAMs as three prime-factor passes of 4-, 27- and 35-point
DFTs, sends the 3,744 data carriers in natural order and decodes the 6-bit system-information word from the
other 36 carriers. One instance is time-shared by up to 48 channels, and a 288-bit bus of a neighbouring
block passes through it with two register stages.

<img src="runs/r15_units.jpg" width="560" alt="routed body_demod of release 1.2 by unit: SRAM pairs in the corners with the crossbar slices at their channel mouths, lanes and operand file in the middle, loader, APB and crossings on the west edge, unloader and SI unit on the east edge, the through pipeline's stages at the north and south edges, and the spare-cell clusters as short navy marks on a 16 um grid">

**Release 1.2** is signed off and is commit d6517b6 (runs 16 and 17). It keeps release 1.1's RTL, outline, pins and
straps, adds 1,330 spare cells to the base layout in 93 clusters on a 16 um grid, and fixes the reset
order (design review R6) by a change in the metal layers alone: the core synchronizes `rst_apb_n` and
leaves the APB-to-core handshake alone until it sees the pin released, so either reset pin may be released
first. The fix is the patch in eco/ and the script eco/reset_order.tcl on the routed base, with its own
sign-off configuration, signoff/body_demod_eco.toml, which holds it to the base (no cell added, moved or
resized). `make signoff` from a clean checkout builds and signs off the base and then the fix, and ended
in SIGNOFF PASS for both with the project's checks and the view checks passing (run 16); the release run
on the fix (`signoff run signoff/body_demod_eco.toml --release`, run 17) ended in SIGNOFF PASS. The fixed
layout is the one to hand off: `make eco-handoff` writes its views to build/eco/handoff.

**Release 1.1** (commit 5c94d44, runs 13 and 14) and **release 1.0** (commit a1e3bf9, runs 08 and 09)
stay buildable: for example `git worktree add ../release-1.1 5c94d44`, then `make signoff` in that tree
builds and signs it off from its own files.

## Targets

Figures come from the run named in each column: run 16 is release 1.2's whole sign-off from a clean
checkout at commit 3d31aa4, with the base's figures first where the fix changes them, run 13 is
release 1.1's at commit e19c5a6, and run 08 release 1.0's at commit 923baf3.

| Target | Limit | Release 1.2 (run 16) | Release 1.1 (run 13) | Release 1.0 (run 08) |
|---|---|---|---|---|
| Setup, SS 0.63 V 100 C, 5% OCV, `func` | no negative slack | +23.2 ps (TT +188.2, FF +258.0) | +20.5 ps (TT +179.0, FF +245.7) | +18.3 ps (TT +173.8, FF +254.8) |
| Hold at SS, TT and FF | no negative slack | +14.1, +8.4, +3.4 ps, both modes; the fix +14.2, +8.4, +3.5 | +17.9, +13.7, +9.2 ps, both modes | +27.4, +15.5, +9.3 ps, both modes |
| Setup in `shift` (200 MHz) | no negative slack | +681.4 ps at SS; the fix +91.7 (the APB reset pin's 900 ps bound) | +695.4 ps at SS (a crossing's 900 ps bound) | +693.6 ps at SS |
| Port-register skew | within 5% of the period of the mean | passed, 48.5 ps spread | passed, 39.8 ps spread | passed, 55.7 ps spread |
| SLVT share | at most 32% of cells | 16.1% | 17.3% | 15.7% |
| Outline | 3:2 from 52% starting utilization, die at most 38,324 um2 | 223.56 x 149.04 um (33,319 um2), LEF equal to 1.1's; 52.0% starting (52.5% with spares), 60.6% final (60.1% without spares) | 223.56 x 149.04 um (33,319 um2), 52.0% starting, 60.7% final | 239.76 x 159.84 um (38,323 um2), 51.6% starting, 58.5% final |
| Signal layers | M1 to M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 | M1 to M7, supply pins on M7 |
| Static IR drop | at most 3% per rail, 3 mW per SRAM | 0.64% on VDD, each SRAM 3.04 to 3.05 mW (estimate: typical-only SRAM view) | 0.69% on VDD, each SRAM 3.04 to 3.06 mW (estimate) | 0.73%, each SRAM 3.03 to 3.13 mW (estimate) |
| Body latency | 3 x 3,780 / L + 4,100 = 9,770 cycles at L = 2 | 9,566 cycles | 9,566 cycles | 9,541 cycles |
| Body interval | at most 12,600 cycles | 9,568 cycles | 9,568 cycles | 9,543 cycles |
| Through-bus latency | exactly two `clk_core` stages | two | two, beat by beat across a core reset | two |
| Size | ceiling 100,000; release 1.1 goal 66,000 synthesized cells | 72,930 synthesized (the fix's RTL 72,971), 89,245 placed of which 1,330 spare | 72,930 synthesized (goal missed, run 11), 89,647 placed | 88,482 synthesized, 99,915 placed |
| Spare cells | about 1.5% on a regular grid, a cluster within reach of every unit | 1,330 cells, 1.49%, 93 clusters; every cell within 31.1 um of one | none | none |
| Hold padding | 1,500 to 3,000 cells (design review B3), or accounted by class | 2,603 hold buffers, within B3 (887 on `thru_in_data`, 3 or 4 a bit) | 3,656 hold buffers, accounted by class in run 13 | 2,376 hold buffers |
| Reset release order | either pin first (release 1.2) | both orders and both together pass the four-state run of the fixed netlist; the base fails core first, as listed | `rst_apb_n` first or together | `rst_apb_n` first or together |
| Metal-only fix | no cell added, moved or resized; base layers, clock tree, pins and outline kept | 0 added, 0 moved, 0 resized, 15 nets rerouted; frozen check passed | none | none |
| Power at TT, workload | none set | 50.5 mW, SRAMs 24.3 mW (estimate) | 49.9 mW, SRAMs 24.4 mW (estimate) | 55.5 mW, SRAMs 24.6 mW (estimate) |
| DRC, LVS, routing | clean | 0 router violations, DRC and LVS pass, both layouts | 0 router violations, DRC and LVS pass | clean |
| Coverage, mutants | sign-off bars | 100% lines, 98.2% branches; 96.7% and 95% of mutants caught, both RTLs | 100% lines, 98.2% branches; 96.7% and 95% | 100%, 98.3%; 93% and 90% |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS for the base and for the fix | SIGNOFF PASS, 27 checks passed | SIGNOFF PASS, 28 checks passed |
| Release | SIGNOFF PASS with `--release` | SIGNOFF PASS on the fix (run 17) | SIGNOFF PASS, 29 checks passed, record within 2% (run 14) | SIGNOFF PASS, 29 checks (run 09) |
| Hand-off views | LEF and Liberty match the layout | 0 faults for both layouts; Liberty within 2 ps of flat timing at SS, TT and FF, but for `rst_apb_n`'s arc against `clk_apb`, which is stricter | 0 faults, within 2 ps (run 13) | 0 faults, within 2 ps (run 09) |

## Status

- The RTL is complete at full size with `L = 2`, the value whose cell count is nearest the planned 50,000
  (72,930 at L = 2, 92,680 at L = 4, where the lanes keep whole-row engines; run 11). It passes the locked
  top-level testbench (11 runs), coverage and mutants, the engines' unit tests in every pass and pass
  order, and the unit tests, among them a check that every unit's and every engine part's gated clock
  stops while it has no work.
- Release 1.2's base is release 1.1's RTL, frozen at commit a18aafe. Its one change, the reset-order fix,
  is the patch eco/r6_reset_order.patch, which `make eco` applies to a copy of the sources; the handshake's
  unit test runs on that copy in every release order (`make unit-test`), and the plan, section Release
  1.2, gives the change and its reason.
- Release 1.2 hands over the fixed layout's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the
  constraints of both modes (`make eco-handoff`, checked against the layout and the base's LEF);
  doc/integration.rst gives the spare-cell table, what a metal-only change can reach in each clock
  domain, and the reset conditions, which now allow either release order.
- Listed and not closed: the release 1.1 goal of 66,000 synthesized cells is missed by 6,930; run 11 shows
  that the 7-point kernel, the column engine's eight general products, the transpose buffer and the
  folded engines' row and column registers limit it. L = 6 is not built in the RTL (its schedule model
  passes). Two mutant survivors of the sign-off draw (a stuck bit below the column engine's rounding point
  and the pass-3 shared-word compare) are argued unreachable in the plan, section Mutant survivors. The
  base layout alone still fails the core-first release order (design review R6), kept in view by
  `check-base-core-first`; only the fixed layout allows it. Both clocks must still run while either reset
  pin is low (design review E3).
- Weak points: hold has 3.4 ps of margin at FF, since the repair now pads to its 10 ps margin and no
  further, and the flow's estimate runs a few ps ahead of the extraction on the scan inputs. Setup has
  23.2 ps at SS, set by the column and row engines' products. In the fixed layout the APB reset pin's
  paths through the test-mode reset bypass are false in the constraints and taken by the crossing check
  on their reason; its Liberty arc against `clk_apb` keeps them and is stricter than the layout by up to
  1.2 ns at SS, so the chip should time the pin as the block does, by a maximum delay. The 21 hold buffers
  that the base put on that pin now drive nothing. The SRAM view alone charges 3.04 to 3.05 mW per SRAM
  in the drop run, since the sign-off command takes no negative macro power. A mutant that drops one of
  the engines' phase-flag clears survives the engine unit tests. The CI flow stops at placement, so no CI
  step proves the clock-tree stage's netlist, and the metal-only change runs only in `make signoff`.

## RTL freeze

Release 1.0's RTL was frozen at commit e0fe353 with the outline 239.76 x 159.84 um, and release 1.1's at
commit a18aafe with 223.56 x 149.04 um, which release 1.2's base keeps. The plan, section RTL freeze, lists
the changes after each freeze with their reasons, and release 1.2's one change is a patch in eco/.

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
passed it in 20 minutes on 15 cores at commit d6517b6.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`
(the base's GDS), `make handoff` (the base's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC in
build/handoff), `make view-checks` (the LEF and Liberty views against the layout), `make eco` (the fixed
sources, their synthesis and the metal-only change on the routed base, to GDS), `make eco-handoff` (the
fixed layout's views in build/eco/handoff, and their checks), `make signoff` (everything from a clean
checkout: the base to GDS, its views and their checks, the path report, its whole sign-off run and the
project's checks, then the same for the fix; `SIGNOFF_ARGS=--record` renews runs/signoff.csv for both),
`make checks` (SLVT share, outline, SRAM power, four-state reset, scan shift), `make path-report` (worst
paths, hold padding by class, clock arrival and chains of the base), `make unit-picture STAGE=6_final
OUT=NAME.jpg` (the layout by unit), `make unit-cells` (synthesis with fixed borders, cells by unit and by
lane engine part). A release run is `signoff run signoff/body_demod_eco.toml --release` on a layout that
`make signoff` built.

## Documents

- doc/plan.rst: the specification (arithmetic, body store and passes, units, clocking, floorplan,
  verification).
- doc/interface.rst: ports, framing, APB registers and resets, enough to verify from.
- doc/integration.rst: notes for the chip's integration.
- doc/design_review.rst: the review findings, their fixes and the tests that cover them.
- runs/runs.rst: the table of runs, with a record of each.
