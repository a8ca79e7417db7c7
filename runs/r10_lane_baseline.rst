Run 10: cells of the release 1.0 lanes by engine
================================================

Release 1.0's RTL was synthesized at L = 2 and L = 4 to count the lanes' cells by engine and part, as the
baseline for folding the lane engines. The RTL was taken from commit 537134d in a separate work tree. Its
RTL, constraints and synthesis script are those of release 1.0 (commit a1e3bf9). Every build used the flow's
synthesis script, libraries and settings: the slow corner with LVT, RVT and SLVT cells, the flow's
don't-use list, every register kept and eight threads. L = 4 was set through the top's ``LANES``
parameter. Figures are synthesis estimates with no placement.

Each L was built twice:

* The flow's build (``make synth``). Every module is kept, but synthesis optimizes over their borders and
  then groups the cells into the modules. A build with no module kept gave the same 88,482 standard cells
  and the same area, so this grouping costs nothing.
* A build with fixed borders around ``lane_array`` and its kernel modules (``dft3_kernel``, ``dft4_kernel``,
  ``dft5_kernel``, ``dft7_kernel``, ``dft9_kernel``, ``twiddle_mult``, ``round_shift_sat``), made by
  ``make unit-cells``. Logic cannot move between these modules, so every engine's count is its own. The
  remaining modules are treated as in the flow.

At L = 2 the flow's build gives 88,482 standard cells and 8 SRAMs, which equals sign-off's count in run 08.
Its netlist and reports are byte-identical to those of the build that run 09 signed off. The fixed borders
give 92,220 cells, which is 4.2% more. The lanes' area stays the same (8,802.4 against 8,809.8 um2), because
the added cells are mostly single inverters (about 4,900 more in the lanes). With fixed borders the L = 2
build also misses the period by 11 ps in the synthesis estimate. The flow's L = 4 build misses it by less
than 1 ps, and the fixed-border L = 4 build meets it.

Attribution
-----------

The synthesized netlist names each cell by its instance path, and ``scripts/cell_parts.py`` counts the
cells from it. The parts follow the rules in ``scripts/lane_parts_1.0.txt``. Each register and each
cell of a kernel instance takes its part from its name. Logic cells of ``lane_array`` itself have no name
of their own. Each of these takes the part of the registers, kernel cells and outputs that it feeds, through
other such cells. A cell that feeds more than one part is counted as shared. In these builds about four
fifths of the shared cells are inverters on register outputs. The script exits with an error on any cell
that no rule names, so a new register in the RTL needs a rule.

.. list-table:: Parts of ``lane_array``
   :header-rows: 1

   * - Part
     - Contents
   * - row gather
     - lane input registers, slot gather (``held``) and the vector register
   * - transpose buffer
     - bank entries, early entries, their write selection, bank parity, group counters and keys
   * - transpose read
     - bank selection, row reordering and the stage-B column registers
   * - pairing
     - held halves (``previous``, ``first``, ``shared``, deferred words) and the word outputs
   * - control
     - tag pipelines of stages A and B, stage-B firing schedule, result tags and the clock gate

Lanes by engine and part
------------------------

.. list-table:: Standard cells of ``core.lanes``
   :header-rows: 1

   * - Engine or part
     - L = 2, flow
     - L = 2, fixed borders
     - L = 4, flow
     - L = 4, fixed borders
   * - 4-point engine
     - 754
     - 969
     - 726
     - 953
   * - 9-point engine
     - 13,962
     - 15,169
     - 14,024
     - 14,977
   * - of which three row 3-point kernels
     - 4,264
     - 4,651
     - 4,138
     - 4,505
   * - of which three column 3-point kernels
     - 4,739
     - 5,450
     - 4,611
     - 5,262
   * - of which W9 products, delays and twiddled-row registers
     - 4,959
     - 5,068
     - 5,275
     - 5,210
   * - 7-point engine
     - 7,075
     - 7,566
     - 6,886
     - 7,706
   * - **stage A**
     - 21,791
     - 23,704
     - 21,636
     - 23,636
   * - four W27 twiddle multipliers
     - 12,254
     - 12,694
     - 13,074
     - 13,082
   * - two 3-point column kernels
     - 3,889
     - 4,155
     - 3,907
     - 4,249
   * - pass-2 row-0 delay
     - 247
     - 240
     - 255
     - 240
   * - 5-point engine
     - 4,634
     - 4,947
     - 4,797
     - 5,083
   * - **stage B**
     - 21,024
     - 22,036
     - 22,033
     - 22,654
   * - rounding, 12 instances
     - 1,838
     - 2,049
     - 1,874
     - 2,039
   * - row gather
     - 4,029
     - 2,292
     - 6,748
     - 3,210
   * - transpose buffer
     - 6,075
     - 7,811
     - 8,547
     - 9,485
   * - transpose read
     - 1,533
     - 1,644
     - 1,542
     - 1,539
   * - pairing
     - 613
     - 1,488
     - 571
     - 1,460
   * - control
     - 541
     - 539
     - 551
     - 555
   * - shared between parts
     - 691
     - 602
     - 701
     - 595
   * - **lanes**
     - 58,135
     - 62,165
     - 64,203
     - 65,173
   * - lanes' area (um2)
     - 8,809.8
     - 8,802.4
     - 9,545.9
     - 9,236.4

The engines' RTL is the same at both values of L. Only the lane inputs, the gather and the early entries
of the transpose buffer change with L. The engines' counts still differ by up to 7% between the two values,
because synthesis builds each engine for the paths around it. Within an engine the instances are close in
size.
In the flow's build at L = 2 each twiddle multiplier has between 3,003 and 3,076 cells, the column 3-point
kernels have 1,919 and 1,970, the 9-point engine's 3-point kernels have between 1,412 and 1,685, and each
rounding instance has between 130 and 161.

The flow's grouping moves logic between units. In the flow's builds the row gather also holds the operand
file's read selection, which reads the operand file's entry registers directly. These are about 1,690 cells
at L = 2 and 3,410 at L = 4, which is the difference in gather-input logic between the two builds. With
fixed borders that logic is counted in ``body_core``'s own cells. The pairing's word multiplexers go the
other way, into the body store, so the flow's builds show about 880 pairing cells fewer. With fixed borders the
transpose buffer's write selection grows by about 1,700 cells at L = 2 and 940 at L = 4. The cause of that
growth was not traced.

Whole block by unit
-------------------

.. list-table:: Standard cells by unit (the 8 SRAMs are in the body store and not counted)
   :header-rows: 1

   * - Unit
     - L = 2, flow
     - L = 2, fixed borders
     - L = 4, flow
     - L = 4, fixed borders
   * - lanes
     - 58,135
     - 62,165
     - 64,203
     - 65,173
   * - body store and crossbar
     - 12,083
     - 11,137
     - 9,247
     - 8,674
   * - operand file
     - 5,292
     - 4,752
     - 4,949
     - 5,507
   * - sequencer
     - 877
     - 796
     - 1,061
     - 1,027
   * - ``body_core`` own cells
     - 802
     - 2,312
     - 1,426
     - 4,687
   * - **body core**
     - 77,189
     - 81,162
     - 80,886
     - 85,068
   * - SI unit
     - 5,730
     - 5,701
     - 5,769
     - 5,708
   * - unloader
     - 2,846
     - 2,648
     - 2,668
     - 2,765
   * - through pipeline
     - 869
     - 869
     - 869
     - 869
   * - loader
     - 288
     - 293
     - 288
     - 293
   * - APB registers
     - 140
     - 138
     - 139
     - 138
   * - crossings, status and control
     - 443
     - 443
     - 441
     - 450
   * - reset synchronizers and count gate
     - 11
     - 11
     - 10
     - 10
   * - top level
     - 966
     - 955
     - 951
     - 952
   * - **total**
     - 88,482
     - 92,220
     - 92,021
     - 96,253

All builds have 19,321 registers at L = 2 and 19,401 at L = 4.

Busy fraction by pass
---------------------

The schedule model (``model/schedule.py --busy``) gives the share of each pass's kernel cycles (stream
points divided by L, 1,890 at L = 2 and 945 at L = 4) in which an engine works. A release 1.0 engine takes a
whole row or column in one cycle.

.. list-table:: Busy fraction of the release 1.0 engines
   :header-rows: 1

   * - Engine
     - L = 2, pass 1
     - L = 2, pass 2
     - L = 2, pass 3
     - L = 4, pass 1
     - L = 4, pass 2
     - L = 4, pass 3
   * - 4-point engine
     - 0.500
     - 0
     - 0
     - 1.000
     - 0
     - 0
   * - 9-point engine
     - 0
     - 0.222
     - 0
     - 0
     - 0.444
     - 0
   * - 7-point engine
     - 0
     - 0
     - 0.286
     - 0
     - 0
     - 0.571
   * - pass-2 column engine (two 3-point kernels, four twiddle multipliers)
     - 0
     - 0.333
     - 0
     - 0
     - 0.667
     - 0
   * - 5-point engine
     - 0
     - 0
     - 0.400
     - 0
     - 0
     - 0.800

Each engine idles through two of the three passes, and in its own pass works a quarter to two fifths of
the cycles at L = 2. Over the three passes the twiddle multipliers work in 11% of the kernel cycles and the
9-point engine in 7%, though together they hold 26,200 cells at L = 2.

Rerunning
---------

The counts come from ``make unit-cells``, which can build the RTL of another work tree at any L:

.. code-block:: text

   git worktree add --detach build/baseline/head 537134d
   RELEASE_10="UNIT_PARTS=scripts/lane_parts_1.0.txt UNIT_MODULES='lane_array dft3_kernel dft4_kernel \
     dft5_kernel dft7_kernel dft9_kernel twiddle_mult round_shift_sat'"
   eval make unit-cells UNIT_TREE=build/baseline/head UNIT_LANES=2 UNIT_DIR=build/baseline/units_l2 $RELEASE_10
   eval make unit-cells UNIT_TREE=build/baseline/head UNIT_LANES=4 UNIT_DIR=build/baseline/units_l4 $RELEASE_10
   make unit-cells UNIT_TREE=build/baseline/head UNIT_LANES=2 UNIT_MODULES= UNIT_PARTS=scripts/lane_parts_1.0.txt \
     UNIT_DIR=build/baseline/flow_l2

An empty ``UNIT_MODULES`` gives the flow's own build. At L = 2 it produced the same netlist as
``make synth``. Each run writes ``units.txt`` (cells by instance path, two levels) and ``lane_parts.txt``
(the lanes by instance and by part) in ``UNIT_DIR``. The target's defaults now name release 1.1's engine
modules and rules (``scripts/lane_parts_1.1.txt``), so a release 1.0 tree needs the two settings above.
With the wrong rules the script stops at the first register that no rule names.

Not checked
-----------

* The fixed-border netlists are used for counting only. They were not checked for equivalence and not
  placed.
* Assigning unnamed logic to the parts it feeds is a convention. A multiplexer that feeds one register
  group is counted with that group, even where another part's signal selects it.
* ``flow/unit_cells.py`` and ``scripts/slvt_share.py`` miss the two top-level registers whose names are
  plain identifiers with a ``$`` (``last_overflow`` and ``config_wanted``). They therefore count 88,480
  cells at L = 2, where sign-off and ``scripts/cell_parts.py`` count 88,482.
