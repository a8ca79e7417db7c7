Run 07: SRAM clock lead, status word without reset, repair on extracted wires
============================================================================

Three changes from run 06 went into one whole flow:

* The status word has no reset; a valid flag, cleared by the APB reset and set by the first word that
  crosses, masks it to zero until then (RTL change after the freeze).
* Each SRAM's clock buffer aims 80 ps ahead of the mean arrival at the SRAM's registers at SS. The SRAM
  pins' hold padding was the largest class in run 06, while their input and read paths kept at least
  380 ps of setup slack at SS (bank 1: input setup 383.9 ps, read setup 494.8 ps).
* The detailed-route stage ends with the repair on extracted wires.

.. code-block:: text

   [INFO RCX-0910] Routed: setup slack 14.123, total 0.000, hold slack 1.214, pins at or over limits 0.
   [INFO RCX-0911] Round 1 kept: setup slack 14.123, total 0.000, hold slack 11.245, pins at or over limits 0.

.. list-table::
   :header-rows: 1

   * - Figure (project's timing)
     - Run 06
     - Run 07
   * - Setup at SS, ``func``
     - -2.2 ps
     - +13.9 ps
   * - Hold at FF
     - +5.2 ps
     - +11.2 ps
   * - Setup at SS, ``shift``
     - +44.1 ps
     - +75.2 ps
   * - Hold buffers
     - 3,485
     - 2,534
   * - of which on SRAM pins
     - 961
     - 213

The padding is within the 1,500 to 3,000 cells of review row B3. The worst shift-mode setup path was now
``status_crossing.request`` into the first stage of its synchronizer, at +75.2 ps against the 900 ps
crossing bound: the first stage's reset multiplexer put the APB reset's path, padded against 300 ps of
hold uncertainty, on the crossing's input. The first synchronizer stage no longer has a reset (run 08).

The placement differs from run 03's: the crossbar and queue logic of ``core.memory`` gathered west of the
hub, near banks 0, 1, 4 and 5, rather than at the mouths of all four channels, so the east pairs' wires
cross the die. The SRAM paths keep hundreds of picoseconds of setup slack, so this costs no timing, but the
floorplan's intent is not met there.
