Run 29: both layouts from a clean checkout, all three configurations recorded
=============================================================================

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 7a49efe with an empty HOME and an empty
build folder, on 15 cores: both layouts built side by side (release 1.4's at 826.72 ps and the 128 x 64
derivative at 918.58 ps, eight threads each, 6 minutes to GDS), then for each layout its views, the view
checks, the path report and the whole sign-off of each configuration, one at a time: release 1.4 at
1,088.64 MHz (``signoff/body_demod.toml``) and at 1,209.6 MHz (``signoff/body_demod_fast_grade.toml``) on
one layout, and the derivative (``signoff/body_demod_128x64.toml``) on the other. The whole target took
2 hours 35 minutes; a CI run shared the machine in its first half hour. It ended in SIGNOFF PASS in all
three configurations, with the project's checks and the view checks passing in both layouts, and wrote
runs/signoff.csv: release 1.4's rows came out unchanged, and the derivative's rows are new.

.. code-block:: text

   signoff run signoff/body_demod.toml --record (1,088.64 MHz)
   figures: synth_cells=66480 power_mw=45.371 setup_slack_ns=0.1067 hold_slack_ns=0.003931
            exceptions=14 excepted_endpoints=407 standard_cell_power_mw=21.021
   SIGNOFF PASS body_demod: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/body_demod_fast_grade.toml --record (1,209.6 MHz)
   figures: synth_cells=66480 power_mw=50.208 period_ns=0.82672 setup_slack_ns=0.014842
            hold_slack_ns=0.003931 exceptions=14 excepted_endpoints=407
   SIGNOFF PASS body_demod_fast_grade: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

   signoff run signoff/body_demod_128x64.toml --record (1,088.64 MHz)
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        5 of 5 items passed
   figures: synth_cells=63784 cell_area_um2=13445 power_mw=68.646 period_ns=0.91858
            setup_slack_ns=0.024483 hold_slack_ns=0.002994 timed_endpoints=73630 exceptions=14
            excepted_endpoints=407 standard_cell_power_mw=20.128 sram_workload_power_mw=7.3346
   SIGNOFF PASS body_demod_128x64: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

In a clone outside the project's home the lock check has nothing to compare and is not applicable; the
release runs (run 30), made in the project's own checkout, compare the lock. The record check is not
applicable in a run that writes the record.

Every figure of release 1.4's two configurations equals run 25's, and every figure of the derivative run
28's. The unit pictures drawn from the two final DEFs equal runs 24's and 27's byte for byte
(``make unit-picture STAGE=6_final``; the derivative's is in the run 27 record). The final files' SHA-256
prefixes, for comparison with later builds:

.. code-block:: text

   release 1.4   6_final.def 015adb15c43d18eb   6_final.v 2fc9f3f93bbf2dc1
   derivative    6_final.def 5b48223a675645ca   6_final.v d4124b3663b43fb0

Project's checks and view checks
--------------------------------

.. code-block:: text

   release 1.4   slvt_share_pct 13.96 (at most 32); SRAMs 3.038 to 3.048 mW at 1,088.64 MHz and 3.355 to
                 3.367 mW at 1,209.6 MHz; four-state reset in every release order 0 unknowns; scan shift
                 16 of 16 chains; handshake in every reset order, its mutant and the base RTL refused
                 LEF: 918 pins in release 1.2's order, 0 faults; Liberty at SS, TT and FF: 0 faults
   derivative    slvt_share_pct 14.39 (at most 32); SRAMs 3.001 to 3.062 mW with 2.574 mW added to each
                 macro's own 0.427 to 0.488 mW (estimates); four-state reset 0 unknowns; scan shift 16 of
                 16 chains; LEF: 918 pins, 0 faults; Liberty: 0 faults with one waived arc
                 (car_ready setup fall: view -3.4 ps, flat +1.1 ps at SS, within the waiver's 6 ps)

The handshake check runs on the RTL that both layouts share and is made once, in release 1.4's checks.

Not run here: the release bars (``--release``), which run 30 makes on these two layouts.
