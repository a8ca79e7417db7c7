Run 03: first whole sign-off of the routed design
=================================================

The flow from synthesis to GDS (``make signoff``: clock tree, repair at the slow and fast corners with the
constraints read again after the tree, global and detailed routing, fill, GDS, hand-off views) and the whole
sign-off run, every check in both modes, on the RTL of the re-pipelined kernels. The layout was built on
eight threads in about twenty minutes, and the sign-off run took about forty.

.. image:: r03_final.jpg
   :width: 600

The routed block, drawn by ``make run-picture STAGE=6_final``: the through bus crosses the middle on M7.

Verdict
-------

.. code-block:: text

   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      22 of 22 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 1669 of 19045 registers' next states differ from the RTL: core.lanes.control_last[0],
           core.lanes.control_last[1], core.lanes.control_valid[0], core.lanes.control_valid[1],
           core.lanes.held[0][0] and 1664 more
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL (27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults)

Both failures stand in ``signoff/pending``. ``record`` fails because ``runs/signoff.csv`` does not exist
before the first run made with ``--record``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - +15.9 ps
     - +169.7 ps
     - +241.2 ps
   * - Setup slack, ``shift``
     - +52.0 ps
     - +350.7 ps
     - +507.5 ps
   * - Hold slack, both modes
     - +29.2 ps
     - +15.0 ps
     - +8.7 ps
   * - ``clk_core`` insertion delay (mean at the registers)
     - 303 ps
     - 224 ps
     - 179 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Clock skew, port-register skew, clock slew at TT
     - 59 ps, 48 ps, 35.5 ps
   * - Cells
     - 109,701 placed (90,146 synthesized, 19,320 registers); about 10,700 hold buffers and 3,300 repair
       buffers
   * - Die, core, utilization
     - 239.76 x 159.84 um, 235.44 x 155.52 um, 60.8%
   * - Global-route overflow, router violations, DRC markers judged
     - 0, 0, 0 (41,880 markers in rules that stock blocks also break are not judged)
   * - Power at TT on the workload run
     - 56.1 mW, of which the eight SRAMs 24.7 mW
   * - Static IR drop on VDD
     - 0.77% (5.4 mV), limit 3%
   * - Coverage, mutants
     - 100% of lines, 98.3% of branches; 93% and 90% of mutants caught
   * - Project checks on the final netlist and DEF
     - SLVT 11.8%, outline 3:2 at 51.9% starting utilization, four-state reset clean, 16 of 16 chains
       shift, each SRAM 3.03 to 3.14 mW in the drop run

The SRAM view alone charges 3.03 to 3.14 mW an instance on the workload (2.90 mW internal, 0.13 mW
leakage, the rest switching), so the drop run takes at least the 3 mW per SRAM that the specification asks
for, and ``macro_mw`` is not set: the sign-off command refuses a macro power of zero or below, which the
difference of -0.08 mW would need.

What changed on the way
-----------------------

* The first whole run (on a layout built before the kernel re-pipelining) failed gatesim: from a random
  start the bench judged an SI result in the first cycle, before the reset synchronizer had put the core in
  reset. The bench now judges no transfer before the first reset has acted.
* The same run failed structure on 26 unread bits of ``apb_pwdata`` (the register fields are 6 bits wide),
  now allowed with that reason, and crossings until the two handshakes were listed.
* A later run failed crossings: chain 15 ended on the first stage of the acknowledge synchronizer, which a
  reset gate hid from the stitcher. The stitcher now looks through that gate.
* Hanging the SRAM clock pins on the nearest tree leaf made them up to 150 ps late. Each SRAM now has a
  buffer beside its clock pin, fed from the tree net whose arrival matches its registers.

The rtl check
-------------

The rtl check's reading of the RTL stores an unpacked array that is copied whole as one packed vector with
element 0 in its top bit, and names each register by that bit. Synthesis names the same flops by element
index, so lane 0 of the RTL was paired with lane 1 of the netlist, and every register whose next state
depends on the lane seemed to differ (1,669 of 19,045). A small example showed it: in the check's reading
``whole[0]`` takes ``in_bit[1]``, while Verilator and the synthesized netlist give ``whole[0]`` the value of
``in_bit[0]``. The equiv check, the equivalence proof of the placed netlist and the gate-level runs had
passed, since they compare behaviour. The lanes' whole-array copies are now element loops and the unload
half-select line a packed vector; behaviour is unchanged, and the rtl check passes on this layout:

.. code-block:: text

   signoff run signoff/body_demod.toml -D flow=build/be2 --only rtl
   registers pass: 16674 of 19333 proved, the other 2659 on 64 random runs with no difference

Setup at the slow corner has 15.9 ps of margin.
