Run 16: whole sign-off of release 1.2, base and fix, from a clean checkout, SIGNOFF PASS for both
=================================================================================================

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit 3d31aa4 with an empty build
folder: synthesis, the base layout with spare cells to GDS, its views and their checks, the path report,
its whole sign-off run in both modes and the project's checks; then the fixed sources, their synthesis, the
metal-only change on the routed base, the fixed layout's views and their checks, its whole sign-off run and
the project's checks. It took 58 minutes on 15 cores, the first 15 of them beside a CI run.

Both runs gave the same figures as run 15 to the last digit, and the fixed layout's DEF, its synthesized
reference and the fixed sources are byte for byte those of run 15, so the stage replays from committed
files. runs/signoff.csv holds the figures of both configurations from this run.

.. code-block:: text

   SIGNOFF PASS body_demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   known miss of the base: UNKNOWN smp_ready from core cycle 5 after reset
   checks passed
   SIGNOFF PASS body_demod_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   pass handshake_core_first (four-state, and two-state from random starts 1 2 3 4)
   checks passed

The clone had no locked files beside it, so the lock check did not apply; the working tree's runs (run 15)
and the release run compare them. The project's checks passed for both layouts: SLVT share 16.10%,
starting utilization 51.97%, SRAM power, four-state reset, scan shift of all 16 chains, on the base the
core-first order failing as its known miss, and on the fixed layout all three release orders and the
handshake test. The view checks passed for both, the base's LEF equal to release 1.1's and the fixed
layout's to the base's.

.. list-table:: Release 1.2 (run 16) against release 1.1 (run 13)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2 base
     - Release 1.2 fix
   * - setup at SS, ``func``
     - +20.5 ps
     - +23.2 ps
     - +23.2 ps
   * - hold at SS, TT, FF
     - +17.9, +13.7, +9.2 ps
     - +14.1, +8.4, +3.4 ps
     - +14.2, +8.4, +3.5 ps
   * - setup in ``shift`` at SS
     - +695.4 ps
     - +681.4 ps
     - +91.7 ps
   * - synthesized cells
     - 72,930
     - 72,930
     - 72,971 (the fixed RTL)
   * - placed cells
     - 89,647
     - 89,245 (1,330 spare)
     - 89,245
   * - hold buffers
     - 3,656
     - 2,603
     - 2,603, 21 of them idle
   * - power at TT (estimate)
     - 49.9 mW
     - 50.5 mW
     - 50.5 mW
   * - IR drop on VDD (estimate)
     - 0.69%
     - 0.64%
     - 0.64%
   * - timing exceptions, excepted endpoints
     - 12, 384
     - 12, 384
     - 18, 643

Not checked
-----------

Power and IR drop rest on the typical-only SRAM view and are estimates. The lock comparison did not apply
in the clone.
