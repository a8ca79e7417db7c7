Run 31: the SRAM clock branch through the clock tree in both layouts
=====================================================================

Release 1.6 clocks each of the base's eight macros through a gate of its own and moves the macro gates of
both layouts onto the body store's ungated clock, the input of the store's clock gate (design review C1).
This run took both layouts with that RTL through synthesis, placement and the clock tree
(``make cts`` and ``make LAYOUT=128x64 cts``) with three versions of the branch, chose the lead target
from the SRAM inputs' hold at FF, and then took the last version to GDS and its path report in the
working tree. Slacks below come from the clock-tree database with placement parasitics, at SS and FF in
``func`` (826.72 ps for the base, 918.58 ps for the derivative); leads are the SRAM pin's lead over the
mean of its 74 bank registers.

The branch
----------

The root buffer (``BUFx16f``) stands beside the store's gate, on the gate's input net, which gains only
its input pin. It drives one buffer for each corner's pair of banks, which drives the corner's macro
gates; each gate stands beside its macro's clock pin behind a pin buffer, as in release 1.5. The bank
registers are clocked through the store's gate and the store tree's upper levels, which the branch skips,
so that path is the head start.

Three versions were taken through the tree:

- A: the corner buffer at the middle of its pins, strongest corner and pin buffers (``BUFx12f``,
  ``BUFx6f``), gates as synthesized (``ICGx1``).
- B: the corner buffer halfway between the root and its pins, pin buffers up to ``BUFx12f``.
- C: B with each gate and pin buffer sized together for the pin, and a buffer after the store's gate
  that clocks the bank registers 12 ps after the port registers' mean at SS (they came 4 to 5 ps ahead
  of it from the tree). Lead setting 75 ps at SS in the base and 60 ps in the derivative.

.. code-block:: text

                        base                               derivative
                 lead SS       lead FF    hold FF    lead SS       lead FF    hold FF
   today's tap   50.1..56.5    -          -          46.5..56.3    32.5..39.1  -      (runs 24, 28)
   A             38.4..54.3    13.4..23.8 -3.1..7.4  34.8..42.0    15.0..19.3  6.3..13.9
   B             52.4..69.4    25.4..36.0  6.5..17.2 47.5..59.0    24.2..32.0 18.7..24.4
   C             71.1..83.0    34.1..42.8 15.0..29.2 56.7..62.6    29.9..34.0 21.6..27.7

"hold FF" is the least hold slack on each SRAM's inputs at FF before any padding. Version A lost the
lead at FF: its branch delays at the base's south-west corner were, at SS and FF,

.. code-block:: text

   root buffer            41.1   21.5
   root to corner wire    33.6   32.7
   corner buffer          34.7   19.2
   corner to gate wire     8.4    7.8
   gate (ICGx1)           27.8   13.9
   pin buffer (BUFx6f)    42.2   20.4

The unbroken wire of about 110 um took 33 ps at both corners, while the store tree's cells, which make
the head start, are about twice as fast at FF. Halving the wire (B) took 12 ps off at each end of it. The
gates and pin buffers then set the rest, and the bank registers' 12 ps after the port registers (inside
release 1.4's 19 ps) gave the base's slowest pins the lead they need.

Target
------

The SRAM inputs' hold binds at FF, and the flow pads any end whose hold slack is under its 10 ps margin,
so the target is the smallest lead that leaves every SRAM input 10 ps or more at FF with a few ps for the
routed wires. In version C the base's least hold slack at FF is 15.0 ps (bank 7, 40.5 ps of lead at FF),
and the derivative's 21.6 ps. The targets are 75 ps at SS in the base and 60 ps in the derivative. The
SRAM inputs' setup at SS keeps 346.9 ps (base) and 292.6 ps (derivative), and the read path from the
macro clock keeps 528.8 ps at SS at 826.72 ps (base) and 492.4 ps at 918.58 ps (derivative), so the lead
costs neither. Both layouts gain over today's tap: at FF the derivative's pins lead by 30 to 34 ps
against 32.5 to 39.1 ps, and its store registers are clocked 1 to 3 ps after the port registers instead
of 46 ps, which the hold padding shows below.

To GDS
------

Version C was taken to GDS with two more changes that the routed layouts called for. In the base, bank
7's gate had been legalized 14 um from its pin buffer, beside the bank's input inverters, and the
routed layout clocked that pin 12 ps later than the tree's estimate (lead 62.8 ps at SS against 75). The
hooks now put a pin buffer beside its gate where legalization parts them, legalize the sized cells once
more and hold them, so that the repair's legalization moves its own cells around them. The leads at SS on
the routed layouts, from the path report:

.. code-block:: text

                          base (target 75)        derivative (target 60)
   SS                     76.3..84.7              59.1..66.8
   TT                     53.5..57.6              40.6..46.5
   FF                     39.4..42.6              29.6..35.0
   pin transition, SS     26.3..63.3              35.9..64.0
   gate enable slack, SS  setup 274.4, hold 307.2 setup 339.9, hold 300.1
   bank registers - port registers at SS  +4.3    +2.6

.. code-block:: text

   hold padding              base    run 24    derivative    run 28
   clk_core input ports      1,543     983        979          970
   clk_apb registers           625     647        603          633
   output ports                564     557        550          553
   scan shift paths            458     565        483          638
   clk_apb input ports         276     284        357          344
   register to register         14      53          0          460
   SRAM pins                     0       0          0            0
   total                     3,480   3,089      2,972        3,598

The SRAM-pin class is empty in both layouts and the register-to-register class is under run 24's 53
buffers. The derivative's padding is within review row B3. The base's is 480 over it: its
``clk_core`` input-port class grew by 560, because the tree clocks the through bus's input registers
about 5 ps after the port registers' mean at FF (0.5 ps in run 24), and the input budgets count from that
mean; the SRAM branch does not reach those registers.

Setup at SS on the routed base is +0.8 ps at 826.72 ps (path report), on the row engine's 3-point
kernels, against +11.1 ps in run 29's path report; synthesis of the changed RTL met 826.72 ps with 21 ps
to spare by its estimate, against 28 ps for release 1.4. The derivative has +18.9 ps at 918.58 ps.

Not checked in this run: sign-off, power and the hand-off views, which the whole sign-off run takes.
