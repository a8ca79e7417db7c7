Run 23: release 1.3 at the faster grade's clock, and the fixes tried before the first routing
=============================================================================================

Release 1.3 signs off with +16.6 ps of setup slack at SS at 918.58 ps (run 21). This run takes release
1.3's RTL and scripts, unchanged but for the constraints, through synthesis, floorplan, placement and the
clock tree at 826.72 ps (1,209.6 MHz), with scan flops, clock gates, spare cells, OCV derates and clock
uncertainty in, and sorts the late endpoints by design group (``flow/group_report.tcl`` and
``scripts/group_summary.py`` on the clock tree's database, slow corner, placement parasitics, functional
mode). The constraints were those of the grade: ``clk_core`` at 826.72 ps and the 800 ps bound on crossings
and on ``rst_apb_n``. Each fix was then tried through the clock tree in a tree of its own before anything
was routed.

Trial at the grade, release 1.3 unchanged
-----------------------------------------

Synthesis met 826.72 ps by its own estimate with 0.7 ps to spare (66,024 cells, 16,801 registers). After
the clock tree and the flow's setup repair the worst slack was -56.9 ps, with 282 endpoints below 0 and
none that would fail at 918.58 ps (every one has more than -91.9 ps). SLVT was 17.0% of 78,479 cells.

.. code-block:: text

     worst  failing  fail@918.58  group; worst path (period 826.72 ps)
     -56.9      182           0  row engine; ...stage_a.seven.operand_im[0][2] -> ...stage_a.seven.term_im[0][8]
     -31.2       92           0  column engine and twiddle products; core.lanes.column_value[3][21] -> ...stage_b.operand[5][20]
     -26.5        2           0  clock-gate enables, RTL gates; chv_chan[1] -> si.burst_gate.gate/ENA
     -17.2        1           0  SI unit; si.y_re[14] -> si.product[32]
     -11.5        3           0  sequencer; core.sequencer.kernel_state[17] -> core.operands.address[1][0][5]
      11.5        0           0  clock-gate enables, inferred gates; chv_chan[1] -> si.clockgate$_9/ENA
      13.9        0           0  stream ports; smp_chan[1] -> loader.smp_ready
      29.0        0           0  SRAM read and crossbar; core.sequencer.pass[0] -> core.memory.queue_data[0][37]
      32.4        0           0  transpose and rounding; core.sequencer.pass[1] -> core.lanes.g_round[3].finish_im.y[10]
      72.7        0           0  operand-file read; core.operands.address[1][1][0] -> core.lanes.lane_value[1][23]
         -        0  through bus; no endpoint below +100 ps
         -        0  status counters, APB registers and crossings; no endpoint below +100 ps

The engines' misses are spread over every stage of their kernels: the 7-point kernel's operand sums,
products and output sums, the 3-point kernels' dc and conjugate-pair sums, the 4-point row and the column
engine's 22 x 8 products and their operand selection, each 2 to 57 ps short. The worst of them, read
with the router's report of failing paths after the first fix, spend 665 to 680 ps in logic over 19 to 26 cells,
30 to 57 ps in wires and 15 ps in the clock tree's OCV beyond its common part. The logic is a chain of
full adders: synthesis had built each kernel sum as a ripple adder, which its estimate, with no OCV derate
and an ideal tree, let it do. Only the SI unit's burst gate is short for another reason (below).

Candidate cuts, priced before any RTL change
--------------------------------------------

Each cut is priced by the registers that it adds and their power at 1,088.64 MHz from run 18's
per-register figures, which include each unit's clock duty: (flip-flops + clock buffers + clock gates) /
registers of the unit, 0.526 uW a register in the row engine (1.336 mW, 2,538 registers), 0.776 uW in the
column engine (1.765 mW, 2,276) and 0.403 uW in the SI unit (0.927 mW, 2,303). The figures are estimates.

.. code-block:: text

   cut                                                         registers   mW at 1,088.64 MHz   latency
   7-point kernel, output sums registered before the pairs          280       0.15            +1 (ROW7)
   7-point kernel, carry-save cut inside the 16 products            670       0.35            +1 (ROW7)
   the row engine's two 3-point kernels, carry-save pair sums       290       0.15            +2 (ROW9)
   column engine, carry-save cut in the eight 22 x 8 products       850       0.66            +1 (both)
   column engine, 5-point operand sums registered ahead             230       0.18            +1 (COLUMN5)
   SI unit, product cut                                              70       0.03            +1 (SI)
   sequencer, kernel state copied for each lane                      60       0.03             0
   all of the engines' cuts                                       2,320       1.49

Together the engines' cuts would take 1.49 mW of release 1.3's 1.82 mW of headroom under the power goal,
before any upsizing, and four of them lengthen the kernels that the schedule model and the pass sequencer
time. Since the misses came from how synthesis had built the sums, not from a stage that holds more
logic than the others, the sums were rebuilt first and the cuts kept in reserve.

Fixes tried through the clock tree
----------------------------------

.. code-block:: text

   trial                                                         synthesized   after the tree   failing
   release 1.3 unchanged                                         66,024        -56.9 ps          282
   b  estimate with the 5% OCV derate                            64,837        -44.8 ps          187
   c  as b, and a clock skew of 15% of the tree's latency        64,199        -56.1 ps            -
   d  as b, and an aim at 96% of the period                      65,581        -15.0 ps           25
   e  b's database repaired again, higher effort and price       -             +7.5 ps             0
   f  as b, with e's settings in the flow                        64,837         0.0 ps             0
   release 1.4's RTL with d's synthesis and e's settings         66,488         -2.0 ps            3

Trial c missed its own estimate by 99 ps, and synthesis then relaxes the whole clock, so it came out
smaller and slower; it was dropped. Trial d's synthesis missed its estimate by 15 ps and built the kernel
sums as faster adders. Trial e, a repair of trial b's database in a session of its own at the router's higher effort, with
speed priced at 10% of area for 1% of period instead of 1.2%, closed every endpoint (the settings in
``tools/repair_settings.tcl``), for 369 um2 (about 3%) more standard-cell area. Given to the flow as environment variables the same settings changed nothing, since
they are commands of the session; trial f runs them in the clock tree's repair and was carried on to GDS:
+8.2 ps at SS in the flow's final report and 45.317 mW at 1,088.64 MHz, against 45.371 mW for release 1.4
with +11.1 ps.

The one miss with an RTL cause was the SI unit's burst buffer gate (``chv_seq[3]`` to
``si.burst_gate.gate/ENA``, -26.1 ps in trial b, -13.8 ps in trial d). The port budget stays 370 ps in
ns at the faster grade, and the single gate for all 1,152 bits of the buffer sat near the tree's root,
where its clock arrived at 170 ps against the registers' 342 ps, so the enable had 172 ps less than a
register's input. The buffer's clock is now gated in nine groups of four entries, each gate beside its
registers at the end of the tree. In release 1.4's first layout the groups' enables have +5.1 ps at
worst after the tree (``si.g_burst_group[7]``), 18.9 ps more than the single gate in trial d with the same
synthesis; the enable's own net now reaches nine gates. The worst SI gate enable is ``si.control_gate``
at +4.2 ps.

Release 1.4 keeps trial d's synthesis, trial e's repair settings and the SI unit's gate groups. No cut was made
in an engine. After the clock tree the groups stand as follows (release 1.4's RTL, same report):

.. code-block:: text

     worst  failing  group; worst path (period 826.72 ps)
       4.2        0  clock-gate enables, RTL gates; chv_valid -> si.control_gate.gate/ENA
       6.0        0  row engine; ...stage_a.three_in_im[1][0] -> ...stage_a.row_three.sin_im_low[14]
       8.8        0  column engine and twiddle products; ...stage_b.coef[7][3] -> ...g_product[7].multiply.low[16]
       9.9        0  SRAM read and crossbar; core.lanes.result_tag[9] -> core.memory.queue_data[2][52]
      14.6        0  sequencer; unloader.unload_pos1_p3[1] -> core.sequencer.write_count[7]
      23.9        0  SI unit; si.ring_row[1] -> si.ring[31][22]
      29.7        0  clock-gate enables, inferred gates; smp_chan[1] -> loader.clockgate$_2/ENA
      44.8        0  transpose and rounding; core.sequencer.pass[0] -> core.lanes.g_round[4].finish_re.y[14]
      49.6        0  stream ports; smp_chan[4] -> loader.smp_ready
      95.9        0  operand-file read; core.operands.address[0][1][3] -> core.lanes.lane_value[0][21]
         -        0  through bus, status counters, APB registers and crossings; none below +100 ps

The flow's own report after the tree, with ``scan_en`` and ``test_mode`` free as its constraints leave
them, gave -1.95 ps (TNS -3.9 ps), 0.24% of the period, within the 5% that the plan asks for before the
first routing. The flow repairs setup only once the tree stands, so the placement stage's own check, on
ideal clocks and before any setup repair, reads -112.0 ps (TNS -11.1 ns); the figure that the flow
routes from is the one after the tree. The operand-file read stays one cycle from the registered address to the lane input
register, with +95.9 ps.

The unchanged trial at 1,088.64 MHz
-----------------------------------

For review row S3 the unchanged trial was carried on to GDS and its power measured at 1,088.64 MHz by the
sign-off power check of the specification's configuration (``signoff run --only power``), against run 20
(``make power-table``). The repairs after global and detailed routing closed what the tree had left: the
flow's own final report gave +3.4 ps of setup at SS, not signed off. Its standard cells draw 20.74 mW,
0.26 mW more than release 1.3, with 3,830 hold buffers (release 1.3's RTL, with the 800 ps bound).

.. code-block:: text

   make power-table, mW at TT on the workload at 1,088.64 MHz
                          trial    release 1.3 (run 20)
   standard cells        20.738    20.483
   clock buffers          4.596     4.714
   flip-flops             7.127     7.144
   hold buffers           0.434     0.358
   repair buffers         3.521     3.337
   logic                  4.313     4.187
   row engine             2.540     2.443
   column engine          3.522     3.430

What was not run
----------------

The trials b to e were timed after the clock tree only; none was routed or signed off, and their power was
not measured. The unchanged trial's +3.4 ps is the flow's figure, not sign-off's. The cuts' prices are estimates from run 18's per-register figures, not measured.
