Run 34: floorplan trial of the square
=====================================

The square puts release 1.6's base netlist into a 1:1 outline for a chip that gives the block a square
slot. The floorplan script's rule, at 52% starting utilization and with rows in groups of eight, weighed
cores of 174.96, 177.12 and 179.28 um and picked 174.96 um: 10,481.3 um2 of cells and 5,617.9 um2 of SRAM
give 52.6% there against 51.3% in the next larger core. The die is 179.28 x 179.28 um (32,141 um2), within
the specification's 38,324 um2. That is the first floorplan's log, and the chip's slot is taken from it.

Two macro arrangements went to global route side by side, four threads each, from the same copy of the
base's netlist (``make LAYOUT=square global-route``, the second with ``SRAM_INSET=17.28`` in a folder of
its own), both closed at the base's 826.72 ps:

- corners: the base's pairs, flush with the core's corners, which leave a column of 68.1 um between the
  upper pairs and between the lower pairs (109.1 um in the base), and a band of 91.0 um between the pairs
  (59.0 um in the base);
- inset: the pairs set in from the north and south core edges by 17.28 um (eight groups of rows), so that
  the band between them is 56.4 um, about the base's, and the far corner's SRAM read wire is shorter, with strips
  of 17.28 um behind the pairs.

Slack is setup at SS in ``func`` at 826.72 ps on the global-route database with placement parasitics, the
worst path of each class; the leads and hold are at FF on the clock-tree database before any hold padding.
The base's own figures at the same stage and period are given for comparison. The corners' and the
base's figures are those of ``make class-paths CLASS_STAGE=5_1_grt`` and ``CLASS_STAGE=4_cts
CLASS_CORNER=FF`` (``LAYOUT=square`` for the square). The inset's were taken with the same queries before
that target existed, and its databases were later rebuilt without the inset, so they cannot be read
again without rerunning the trial.

.. code-block:: text

                                          corners          inset            base (release 1.6)
   overflow, first global route           11 (M4 6, M5 5)  28               32
   congested gcells after repair          11               26               31
   global-route wirelength (um)           907,027          903,961          897,772
   SRAM read, far corner (bank 4)         +500.8           +564.9           +555.2
   SRAM read, other banks                 +551.6..+561.6   +556.8..+567.6   +553.2..+574.3
   operand-file read to the lanes         +120.2           +119.4           +117.9
   through bus, first to second stage     +250.1           +194.5           +241.0
   row engine                             +12.8            +7.9             -8.0
   column engine                          +11.2            +3.1             -16.5
   SRAM lead at FF (75 ps at SS)          36.9..43.5       38.5..44.4       35.9..41.5
   SRAM input hold at FF, before padding  +24.6..+30.1     +26.4..+34.1     +19.8..+28.6
   through-bus input registers at FF,     -0.2             +0.2             +6.4
     against the clk_core port mean

.. image:: r34_corners.jpg
   :width: 480
   :alt: corners arrangement at global route by unit, 11 congested gcells ringed

.. image:: r34_inset.jpg
   :width: 480
   :alt: inset arrangement at global route by unit, lanes spread into the strips behind the pairs, 26 congested gcells ringed

The corners arrangement is the square's floorplan. The lanes and the engines' kernels, which bind the
clock, close with 4 to 8 ps more in the corners, and the corners leave 11 congested gcells after repair
against 26. In the inset floorplan the placer spread the lanes into the strips behind the pairs and along
the north and south edges, away from the operand file, and its congestion gathered between the operand
file and the east arm. The SRAM read path, which the inset was meant to shorten, has over 500 ps of slack
in both and does not decide. Both arrangements keep the SRAM inputs' hold above the flow's 10 ps margin at
FF with the base's 75 ps lead at SS, so the square keeps that target.

In the corners floorplan the through bus's input registers are clocked 0.2 ps ahead of the ``clk_core``
port registers' mean at FF, against 6.4 ps after it in the base. The tree builder clocks that stage
through its own RTL gate and nine leaf buffers in both outlines; why the square's branch comes out earlier
was not traced.

Not run: detailed routing of either trial; the inset arrangement fails the floorplan check, which holds
the pairs flush with the core edges, and was taken only to global route.
