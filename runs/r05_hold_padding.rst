Run 05: hold padding at its cause
=================================

Run 03 met hold with about 10,700 hold buffers, three to seven times the 1,500 to 3,000 cells that review
row B3 budgets. ``make path-report`` (``flow/path_report.tcl`` and ``scripts/path_summary.py``) times the
routed database in one session for each mode and corner, follows every hold buffer to the pins that it pads,
and sorts it by the class of those pins and by the mode and corner whose slack without the padding is least.
On the layout of run 03 it gave:

.. code-block:: text

   hold padding: 10683 buffers
      buffers   pins  class; mode and corner whose slack without the padding is least
         5616   1653  scan shift paths; func FF 5453, func SS 101, func TT 47, shift FF 15
         2063    135  clk_apb registers; func FF 2063
         1218    398  clk_core input ports; func SS 782, func FF 274, func TT 162
          605    416  SRAM pins; func FF 605
          572     52  output ports; func FF 572
          302     34  clk_apb input ports; func FF 270, func TT 32
          170    165  clk_core register to register; func FF 168, shift FF 2

Scan inputs hold in both modes alike, so ``func FF`` there stands for ``shift FF`` as well.

Causes
------

* APB registers (2,095 buffers with the mixed rows). 87 of the 135 pins were bits of the status word whose
  worst hold path ran from the bit's own output through its hold multiplexer, and 16 more were read-data
  bits. Under the 300 ps hold uncertainty of ``clk_apb`` each such bit took about 15 buffers. The 17 buffers
  on each status bit also lay on the bounded status crossing path, which is why shift mode had only
  +52.0 ps of setup slack at a 5 ns period: that path is bounded at 900 ps by the crossing limit in both
  modes, and the padding took 650 ps of it.
* APB chain (2,539 buffers). The 144 scan inputs of the APB chain carried the functional 300 ps hold check,
  since the scan flop's timing checks do not depend on its enable.
* Core chains (3,077 buffers). Chains were stitched by location before the tree, so neighbouring flops sat
  on different gated branches. A shift step from ``unloader`` into ``thru``, or from ``si`` into
  ``core.memory``, met 30 to 65 ps of skew.
* Core input ports (1,218 buffers). An input's hold window is the clock's 5% early and late derating on
  300 ps of insertion, about 30 ps, plus hold time and uncertainty, so each port needs about one buffer.
  The repair after the tree, on its estimate of the leaf wires, put three there, and routed paths kept up
  to 75 ps of slack at SS.

Fixes
-----

* The read data, CTRL.enable, CHAN_COUNT and the status word load through clock gates of their own, with
  no hold multiplexer (RTL change after the freeze, with this report as its reason; the plan, section RTL
  freeze, lists it).
* The APB chain's scan data passes an AND gate with ``scan_en`` before each scan input, so that the scan
  inputs are constant in ``func``. The flow constraints drop the functional hold check on those paths
  between flops; ``shift`` still times them.
* The core chains are stitched again after the tree, leaf by leaf (``flow/scan_restitch.tcl``).
* 05b only: the repair after the tree repairs setup alone, and hold is padded once, after global routing,
  with the hold margin cut from 12 to 10 ps.

Results
-------

Both runs are the whole flow from synthesis on eight threads.

.. list-table::
   :header-rows: 1

   * - Class
     - Run 03
     - Run 05a
     - Run 05b
   * - scan shift paths
     - 5,616
     - 305
     - 350
   * - ``clk_apb`` registers
     - 2,063
     - 686
     - 604
   * - ``clk_core`` input ports
     - 1,218
     - 675
     - 371
   * - SRAM pins
     - 605
     - 890
     - 655
   * - output ports
     - 572
     - 592
     - 545
   * - ``clk_apb`` input ports
     - 302
     - 294
     - 330
   * - ``clk_core`` register to register
     - 294
     - 1,171
     - 291
   * - total
     - 10,683
     - 4,613
     - 3,146

In run 05a the repair after the tree still padded hold on its own estimate, and 1,171 buffers went on core
register-to-register paths (``core.memory.queue_data`` from the lanes, ``thru.first_data`` to
``thru.out_data``) that kept a median of 59 ps of hold slack once routed. Padding after global routing took
them back to 291 in run 05b.

Both runs missed setup at SS in the project's timing of the final database: 05a by 1.3 ps and 05b by
6.2 ps, from ``smp_seq`` to the loader's clock-gate enable and from ``chv_chan`` to the SI unit's (run 06
follows that). Run 05b also missed shift-mode hold by 1.3 ps from ``scan_in[15]`` into the first APB scan
flop, since the flow constraints had dropped the hold check through every scan gate, including the first
one behind the port; the exception now covers only paths that start at a flop.

The worst shift-mode setup path became ``status_crossing.held`` to ``status_crossing.target_data`` at
+314.6 ps (05a) and +351.6 ps (05b), from +48.3 ps in run 03 (+52.0 ps in its sign-off run).
