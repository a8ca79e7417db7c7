Run 06: clock-gate enables and the repair on extracted wires
============================================================

Run 05b missed setup at SS by 6.2 ps on an input-to-clock-gate path:

.. code-block:: text

   Startpoint: smp_seq[0] (input port clocked by clk_core)
   Endpoint: loader.gate.gate (rising clock gating-check end-point clocked by clk_core)
     688.5 v input external delay
     ... ten gates of the loader's framing decision ...
    1008.3 ^ loader.gate.gate/ENA (ICGx1_ASAP7_75t_R)
    1095.7 ^ loader.gate.gate/CLK
     -63.6   library setup time
      -6.2   slack (VIOLATED)

The ready term of the loader's clock-request followed the framing decision, which compares the beat's
channel and sequence number with the body's, and the gate's clock arrives about 120 ps ahead of its
registers. The SI unit's enable had the same shape from ``chv_chan`` (-3.8 ps). Without a beat the
loader's mode moves only on a store release, and the SI unit's burst state only on a drop or a release,
so the term is now taken from the state alone. The enable is the same function, with a path of two gates
from the ports. The testbench, unit tests, coverage and mutants pass on the change.

Result of the whole flow, in the project's timing (flow extraction, one session a corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05b
     - Run 06
   * - Setup at SS, ``func``
     - -6.2 ps
     - -2.2 ps
   * - Hold at FF
     - -1.3 ps (shift)
     - +5.2 ps
   * - Setup at SS, ``shift``
     - +351.6 ps
     - +44.1 ps
   * - Hold buffers
     - 3,146
     - 3,485

The new worst setup paths were ``core.lanes.row_dft7`` (operand to term, -2.2 ps) and
``core.sequencer.kernel_state`` into ``core.operands.address`` (-1.3 ps), where an SDFHx1 drives five
loads with 113 ps of clock-to-output. The shift-mode figure fell because the status word's reset path,
under the 300 ps uncertainty, was padded at the word's data pins, on the bounded crossing path again.
SRAM pins took 961 hold buffers: the SRAM clocks arrived up to 50 ps after their registers at FF.

Repair on extracted wires
-------------------------

A trial on this layout ran the router's repair on extracted wires after detailed routing
(``tools/routed_repair.tcl``, 3 ps margins), then fill and the final report:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack 3.856, total 0.000, hold slack 10.457, pins at or over limits 0.

It took 5 seconds. The sign-off slack check on the trial layout passed, 36 of 36 items, with setup
+12.1 ps and hold +10.1 ps, while the project's timing of the same database read -2.2 ps of setup and
+10.5 ps of hold. Sign-off's own extraction is about 14 ps kinder to setup on these paths than the
flow's, and within 1 ps on hold. The repair became a stage of the flow, and the status word lost its
reset (run 07).
