Interface specification
=======================

body_demod is the frame-body demodulator of a DTMB headend. It takes the
3,780 time-domain samples of one frame body, computes their 3,780-point DFT,
sends the 3,744 data carriers in natural order and decodes the 6-bit
system-information (SI) word from the other 36 carriers, weighted by the
channel values that the channel estimator sends for that body. One instance
serves up to 48 channels in turn, and the block holds one body at a time. A
288-bit bus of another block passes through it with two register stages.

Everything except the APB registers runs on ``clk_core`` (the core domain).
The APB registers run on ``clk_apb`` (the APB domain), which is asynchronous
to ``clk_core``. This document gives what is seen at the ports and registers.
The arithmetic that produces the carrier values is fixed in the
specification, section Arithmetic, and the reference model is bit-exact to
it.

Ports
-----

Every output except ``thru_out_valid``, ``thru_out_data`` and ``scan_out`` is
driven straight from a register, and every ready is registered, so no port
has a combinational path to another port.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 7 63

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1,088.64 MHz (918.58 ps), or 1,209.6 MHz (826.72 ps) in the faster speed grade
   * - ``clk_apb``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core domain reset, active low, asynchronous at the pin
   * - ``rst_apb_n``
     - in
     - 1
     -
     - APB domain reset, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in functional mode. When 1, the reset pins act on the
       flops without synchronization, except the APB read-data and error
       registers, which take the synchronized APB reset in both modes.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, chains 0 to 15
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs. Tied low in the RTL and driven by the chains after
       stitching.
   * - ``thru_in_valid``
     - in
     - 1
     - core
     - Through bus beat valid
   * - ``thru_in_data``
     - in
     - 288
     - core
     - Through bus data
   * - ``thru_out_valid``
     - out
     - 1
     - core
     - ``thru_in_valid`` two cycles late
   * - ``thru_out_data``
     - out
     - 288
     - core
     - ``thru_in_data`` two cycles late
   * - ``smp_valid``
     - in
     - 1
     - core
     - Sample beat valid
   * - ``smp_ready``
     - out
     - 1
     - core
     - Sample beat ready
   * - ``smp_first``
     - in
     - 1
     - core
     - First beat of a body
   * - ``smp_chan``
     - in
     - 6
     - core
     - Channel tag, constant over a body
   * - ``smp_seq``
     - in
     - 4
     - core
     - Body sequence number, constant over a body
   * - ``smp_data``
     - in
     - 48
     - core
     - Two consecutive samples
   * - ``chv_valid``
     - in
     - 1
     - core
     - Channel value valid
   * - ``chv_ready``
     - out
     - 1
     - core
     - Channel value ready
   * - ``chv_first``
     - in
     - 1
     - core
     - First of the 36 channel values of a burst
   * - ``chv_chan``
     - in
     - 6
     - core
     - Channel tag of the burst, constant over the burst
   * - ``chv_seq``
     - in
     - 4
     - core
     - Sequence number of the body that the burst belongs to
   * - ``chv_data``
     - in
     - 32
     - core
     - One complex channel value
   * - ``car_valid``
     - out
     - 1
     - core
     - Carrier beat valid
   * - ``car_ready``
     - in
     - 1
     - core
     - Carrier beat ready
   * - ``car_chan``
     - out
     - 6
     - core
     - Channel tag of the body
   * - ``car_index``
     - out
     - 12
     - core
     - Data-carrier ordinal of the low carrier of the beat
   * - ``car_data``
     - out
     - 64
     - core
     - Two data carriers
   * - ``si_valid``
     - out
     - 1
     - core
     - SI result valid
   * - ``si_ready``
     - in
     - 1
     - core
     - SI result ready
   * - ``si_chan``
     - out
     - 6
     - core
     - Channel tag of the body
   * - ``si_word``
     - out
     - 6
     - core
     - Decoded SI word
   * - ``si_margin``
     - out
     - 16
     - core
     - Decision margin, 0 when there is no decision
   * - ``si_overflow``
     - out
     - 1
     - core
     - Sticky overflow flag of the body
   * - ``apb_psel``
     - in
     - 1
     - apb
     - APB3 select
   * - ``apb_penable``
     - in
     - 1
     - apb
     - APB3 enable
   * - ``apb_pwrite``
     - in
     - 1
     - apb
     - APB3 write
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address, word aligned
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data
   * - ``apb_pready``
     - out
     - 1
     - apb
     - 0 while the APB domain is in reset, else 1
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Transfer error

Number formats
--------------

All signed fields are two's complement. Samples are numbered n = 0 to 3,779
in time order, and carriers k = 0 to 3,779 are the DFT bins
X(k) = sum of x(n) W^(nk) with W = exp(-j 2 pi / 3780), carrier 0 being DC.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Format
   * - ``smp_data``
     - Beat j of a body carries samples n = 2j and 2j + 1 as 12-bit signed
       values: [11:0] I(n), [23:12] Q(n), [35:24] I(n+1), [47:36] Q(n+1).
   * - ``chv_data``
     - Beat i of a burst (i = 0 to 35) carries the channel value H of SI
       carrier i: [15:0] Re H and [31:16] Im H, 16-bit signed.
   * - ``car_data``
     - Beat b carries the data carriers of ordinals 2b and 2b + 1 as 16-bit
       signed values: [15:0] I and [31:16] Q of ordinal 2b, [47:32] I and
       [63:48] Q of ordinal 2b + 1.
   * - ``car_index``
     - Unsigned. Equals 2b for beat b, so it is always even and runs from 0
       to 3,742.
   * - ``smp_chan``, ``chv_chan``, ``car_chan``, ``si_chan``
     - Unsigned channel tag, 0 to 63.
   * - ``smp_seq``, ``chv_seq``
     - Unsigned, counted modulo 16.
   * - ``si_word``
     - [5] is 1 when the winning correlation is negative, [4:0] is the Walsh
       row r in natural Hadamard order.
   * - ``si_margin``
     - Unsigned, saturates at 65,535. 0 means no decision.

Each input component is stored as a 16-bit value 16 times the 12-bit input,
and the three passes shift right by 1, 2 and 3 bits with rounding half up and
saturation. A carrier value is therefore the DFT of the 12-bit samples
divided by 4, to within the rounding of each pass, unless it saturates. A
saturation of any component in any pass sets the body's overflow flag.

Stream handshake
----------------

The sample, channel-value, carrier and SI interfaces use valid and ready. A
beat is transferred at a rising edge of ``clk_core`` at which both are 1. The
block holds ``car_valid`` and ``si_valid`` and their data unchanged until the
beat is transferred. The block reads only transferred beats, so a source may
change or withdraw a beat that has not been transferred. Because every ready
comes from a register, a ready of 1 in a cycle is a promise to take the beat
offered in that cycle.

Sample bodies
-------------

A body is 1,890 beats. The first has ``smp_first`` = 1, and ``smp_chan`` and
``smp_seq`` are sampled on it and must not change until the 1,890th beat. A
beat with ``smp_first`` = 1 always starts a new body, so its tags are sampled
and not compared with those of the beat before. The tag must be below
CHAN_COUNT as applied in the core when the first beat is transferred. A later
change of CHAN_COUNT does not affect a body that has started.

The sample source numbers the bodies it sends consecutively modulo 16, across
all channels, and sends a body's channel values with the same number in
``chv_seq``. A skipped number does no harm. Numbers counted per channel would
defeat the association rule of the SI result, because two bodies of different
channels would then share a number.

``smp_ready`` is 1 in every cycle from the first beat of a body that the
loader keeps to its 1,890th beat. After the 1,890th beat ``smp_ready`` stays 0
until the body's unload has ended, which is when its last carrier beat is
transferred, and with enable 1 it is 1 again at most two cycles after the last
carrier beat. While CTRL.enable is 0 and no body is being loaded,
``smp_ready`` is 0. A body that the loader drops is not being loaded, so while
enable is 0 the rest of its beats wait at the port. Clearing enable in the
middle of a body lets that body finish its load, passes, unload and SI
result. No later body is accepted, except one whose first beat cuts the
current body short (see Malformed bodies).

Channel-value bursts
--------------------

A burst is 36 beats, the first with ``chv_first`` = 1, and ``chv_chan`` and
``chv_seq`` constant over it. Beat i is the channel value of SI carrier i.
The SI unit holds one complete burst, and ``chv_ready`` is 0 while it holds
one, and 1 otherwise. ``chv_ready`` does not depend on CTRL.enable. A burst
is held from its 36th beat until the body it belongs to has its SI result
loaded, or until the association rule drops it.

Carrier stream
--------------

A body's unload sends 1,872 beats, in order of ``car_index`` from 0 to 3,742,
with ``car_chan`` set to the body's tag. The unload takes at least 1,890
cycles, so ``car_valid`` can be 0 between beats of one body. There is no end
marker, and ``car_index`` = 0 starts each body. A low ``car_ready`` stalls the
unload, and the next body is not accepted until the unload has ended.

Data carriers and SI carriers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SI carrier i (i = 0 to 35) is carrier k_i = 105 i + 35 (i mod 2). The other
3,744 carriers are data carriers, numbered by ordinal 0 to 3,743 in
increasing carrier number. The table lists, after each SI carrier, the run of
data carriers up to the next SI carrier and their ordinals. Within a run the
carrier is the ordinal plus i + 1.

.. list-table::
   :header-rows: 1
   :widths: 10 16 14 30 30

   * - i
     - SI carrier
     - Walsh chip
     - Data carriers after it
     - Ordinals
   * - 0
     - 0
     - 0
     - 1 to 139
     - 0 to 138
   * - 1
     - 140
     - 1
     - 141 to 209
     - 139 to 207
   * - 2
     - 210
     - 2
     - 211 to 349
     - 208 to 346
   * - 3
     - 350
     - 3
     - 351 to 419
     - 347 to 415
   * - 4
     - 420
     - 4
     - 421 to 559
     - 416 to 554
   * - 5
     - 560
     - 5
     - 561 to 629
     - 555 to 623
   * - 6
     - 630
     - 6
     - 631 to 769
     - 624 to 762
   * - 7
     - 770
     - 7
     - 771 to 839
     - 763 to 831
   * - 8
     - 840
     - 8
     - 841 to 979
     - 832 to 970
   * - 9
     - 980
     - 9
     - 981 to 1,049
     - 971 to 1,039
   * - 10
     - 1,050
     - 10
     - 1,051 to 1,189
     - 1,040 to 1,178
   * - 11
     - 1,190
     - 11
     - 1,191 to 1,259
     - 1,179 to 1,247
   * - 12
     - 1,260
     - 12
     - 1,261 to 1,399
     - 1,248 to 1,386
   * - 13
     - 1,400
     - 13
     - 1,401 to 1,469
     - 1,387 to 1,455
   * - 14
     - 1,470
     - 14
     - 1,471 to 1,609
     - 1,456 to 1,594
   * - 15
     - 1,610
     - 15
     - 1,611 to 1,679
     - 1,595 to 1,663
   * - 16
     - 1,680
     - 16
     - 1,681 to 1,819
     - 1,664 to 1,802
   * - 17
     - 1,820
     - 17
     - 1,821 to 1,889
     - 1,803 to 1,871
   * - 18
     - 1,890
     - 18
     - 1,891 to 2,029
     - 1,872 to 2,010
   * - 19
     - 2,030
     - 19
     - 2,031 to 2,099
     - 2,011 to 2,079
   * - 20
     - 2,100
     - 20
     - 2,101 to 2,239
     - 2,080 to 2,218
   * - 21
     - 2,240
     - 21
     - 2,241 to 2,309
     - 2,219 to 2,287
   * - 22
     - 2,310
     - 22
     - 2,311 to 2,449
     - 2,288 to 2,426
   * - 23
     - 2,450
     - 23
     - 2,451 to 2,519
     - 2,427 to 2,495
   * - 24
     - 2,520
     - 24
     - 2,521 to 2,659
     - 2,496 to 2,634
   * - 25
     - 2,660
     - 25
     - 2,661 to 2,729
     - 2,635 to 2,703
   * - 26
     - 2,730
     - 26
     - 2,731 to 2,869
     - 2,704 to 2,842
   * - 27
     - 2,870
     - 27
     - 2,871 to 2,939
     - 2,843 to 2,911
   * - 28
     - 2,940
     - 28
     - 2,941 to 3,079
     - 2,912 to 3,050
   * - 29
     - 3,080
     - 29
     - 3,081 to 3,149
     - 3,051 to 3,119
   * - 30
     - 3,150
     - 30
     - 3,151 to 3,289
     - 3,120 to 3,258
   * - 31
     - 3,290
     - 31
     - 3,291 to 3,359
     - 3,259 to 3,327
   * - 32
     - 3,360
     - 0
     - 3,361 to 3,499
     - 3,328 to 3,466
   * - 33
     - 3,500
     - 1
     - 3,501 to 3,569
     - 3,467 to 3,535
   * - 34
     - 3,570
     - 2
     - 3,571 to 3,709
     - 3,536 to 3,674
   * - 35
     - 3,710
     - 3
     - 3,711 to 3,779
     - 3,675 to 3,743

The two carriers of a beat are adjacent except in the 18 beats that straddle
an SI carrier of odd i. These are the beats with ``car_index`` 138, 346, 554,
762, 970, 1,178, 1,386, 1,594, 1,802, 2,010, 2,218, 2,426, 2,634, 2,842,
3,050, 3,258, 3,466 and 3,674, whose carriers are k_i - 1 and k_i + 1.

SI result
---------

Each body that reaches its unload produces one SI result. The result
register holds one result, and ``si_chan`` is the body's tag. A body's unload
waits at its start while the previous result has not been transferred.

Association with a burst
~~~~~~~~~~~~~~~~~~~~~~~~

At the start of a body's unload the SI unit compares the held burst with the
body. When the unload waits for the previous result's transfer, the
comparison is made when the wait ends. Let d = (body ``smp_seq`` - burst
``chv_seq``) mod 16.

.. list-table::
   :header-rows: 1
   :widths: 34 26 18 22

   * - Held burst at the unload start
     - Burst
     - Result
     - Counts
   * - d = 0, same tag
     - used, freed when the result is loaded
     - decoded
     -
   * - d = 0, other tag
     - dropped
     - missing
     - CHV_ERROR_COUNT, SI_MISSING_COUNT
   * - d from 1 to 7 (older)
     - dropped
     - missing
     - CHV_ERROR_COUNT, SI_MISSING_COUNT
   * - d from 8 to 15 (later)
     - kept
     - missing
     - SI_MISSING_COUNT
   * - none, or a burst still arriving
     - a burst still arriving continues
     - missing
     - SI_MISSING_COUNT

The same comparison is made when the 1,890th sample beat of a body that the
loader keeps is accepted: a held burst with d from 1 to 7 against that body is
dropped and counted in CHV_ERROR_COUNT, so that the burst of a body that the
loader dropped cannot block the burst of the next body. A burst in use by the
body being unloaded is never dropped.

The channel estimator must complete a body's burst before that body's unload
starts. The cycle of the unload start is internal. A burst whose 36th beat is
transferred no later than the body's 1,890th sample beat is always in time,
and a burst completed after the body's first carrier beat is always late.

Decoding
~~~~~~~~

Y_i is the value of SI carrier k_i after the third pass, in the format of
``car_data``, and H_i is channel value i of the burst. All arithmetic is exact
integer arithmetic, and ``>>>`` is an arithmetic right shift.

* w_i = Re H_i Re Y_i + Im H_i Im Y_i, and w'_i = (w_i + 16384) >>> 15.
* The chip of carrier i is c = i mod 32, so carriers 32 to 35 repeat chips 0
  to 3, and u[c] is the sum of w'_i over the carriers of chip c.
* U[r] = sum over c of u[c] (-1)^popcount(r AND c), for r = 0 to 31.
* r* is the smallest r with the largest \|U[r]\|.
* ``si_word`` = {U[r*] < 0, r*}, and ``si_margin`` = min(65535, \|U[r*]\| -
  max over r not r* of \|U[r]\|).

A missing result has ``si_word`` = 0 and ``si_margin`` = 0. A tie between two
rows also gives a margin of 0. ``si_overflow`` is the body's overflow flag in
both cases.

The result is loaded once the last SI carrier of the body has reached the SI
unit. The last SI carrier precedes ordinals 3,675 to 3,743 in the unload, so
the result may appear before or after the body's last carrier beat, and the
order is free. The result is loaded at most 64 cycles after the body's last
carrier beat.

Through bus
-----------

At every rising edge of ``clk_core``, ``thru_out_valid`` takes the value
that ``thru_in_valid`` had two edges earlier, whatever the state of either
reset. When ``thru_out_valid`` is 1, ``thru_out_data`` is the
``thru_in_data`` of that same beat. While ``thru_out_valid`` is 0,
``thru_out_data`` keeps the last valid beat, except during a core reset, in
which it may change. There is no back-pressure. The through bus has no reset,
so after power-up ``thru_out_valid`` is known two cycles after
``thru_in_valid`` is known.

Registers
---------

The APB3 slave has 32-bit registers at word-aligned byte addresses of
``apb_paddr``. Every transfer has zero wait states once the APB domain is out
of reset, so a transfer takes a setup cycle and an access cycle.

.. list-table::
   :header-rows: 1
   :widths: 9 22 8 14 47

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] enable
   * - 0x004
     - CHAN_COUNT
     - RW
     - 48
     - [5:0] channels in use. A tag not below this value is mistagged.
   * - 0x008
     - CLEAR
     - WO
     - 0
     - Writing [0] = 1 clears every count.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] enable as applied in the core, [1] a body is in the block, [2]
       overflow flag of the last SI result loaded
   * - 0x010
     - BODY_COUNT
     - RO
     - 0
     - [15:0] SI results loaded, missing ones included
   * - 0x014
     - OVERFLOW_COUNT
     - RO
     - 0
     - [15:0] SI results with ``si_overflow`` = 1
   * - 0x018
     - SMP_ERROR_COUNT
     - RO
     - 0
     - [15:0] short bodies, mistagged bodies and runs of stray beats
   * - 0x01C
     - CHV_ERROR_COUNT
     - RO
     - 0
     - [15:0] short bursts, mistagged bursts, runs of stray beats and bursts
       dropped by the association rule
   * - 0x020
     - SI_MISSING_COUNT
     - RO
     - 0
     - [15:0] missing SI results
   * - 0x024
     - ID
     - RO
     - 0x4244_0001
     - Constant
   * - 0x028
     - CONFIG
     - RO
     - LANES
     - [3:0] LANES, the points per cycle of each pass

Bits not listed read as 0, and writes to them are ignored. A write to a RO
address, or any access to an address from 0x02C to 0xFFC, completes with
``apb_pslverr`` = 1 and changes nothing. A read of CLEAR or of an unmapped
address returns 0. Every other transfer completes with ``apb_pslverr`` = 0.
Writing CLEAR with [0] = 0 has no effect. The outcome of an access with
``apb_paddr[1:0]`` not 0 is not specified.

A write takes effect in the APB register at the edge that completes it. Read
data is registered at the edge that ends the setup cycle, so a read returns
the value after every earlier completed write. ``apb_prdata`` and
``apb_pslverr`` are defined only in the access cycle.

STATUS[1] is 1 from the transfer of a body's first sample beat until its SI
result is loaded or the body is dropped. A count increments at most once per
cycle, saturates at 0xFFFF, and is cleared by CLEAR and by a core reset, not
by an APB reset. The counts, STATUS[0] and STATUS[1] live in the core domain,
and the registers from 0x00C to 0x020 are shadows of them in the APB domain.

Clock-domain crossings
----------------------

Two request and acknowledge handshakes with held data connect the domains.
The APB side sends CTRL, CHAN_COUNT and any pending CLEAR to the core after
each write and after a reset of either domain. The core sends a snapshot of
STATUS and the five counts continuously, one transfer after another. A
snapshot is taken in one core cycle and loaded into every shadow at one
``clk_apb`` edge, so no register is ever read half old and half new. Two
registers read in separate transfers may come from different snapshots.

No port crosses a domain. Each port is synchronous to the clock in the ports
table, and the reset pins are synchronized inside the block. The latencies
below are limits that the testbench checks. They assume the clock
frequencies above.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Limit
   * - A CTRL, CHAN_COUNT or CLEAR write is applied in the core
     - 20 ``clk_apb`` cycles after the write completes
   * - A change in the core is seen in the shadows
     - 20 ``clk_apb`` cycles
   * - First fresh snapshot after a core reset
     - not before 64 ``clk_core`` cycles and within 40 ``clk_apb`` cycles
       after the reset ends
   * - CTRL and CHAN_COUNT re-applied in the core after a core reset
     - 40 ``clk_apb`` cycles after the reset ends
   * - CTRL and CHAN_COUNT reset values applied in the core after an APB reset
     - 20 ``clk_apb`` cycles after the reset ends
   * - First fresh snapshot after an APB reset alone
     - 20 ``clk_apb`` cycles after the reset ends

Writes reach the core in the order written. Writes that complete while a
transfer is in flight are merged into the next transfer, which carries the
latest CTRL and CHAN_COUNT and one clear if any CLEAR write with [0] = 1 was
among them. An intermediate value can therefore be skipped in the core, but
the last written value is always applied.

Malformed bodies
----------------

Each case below adds one to SMP_ERROR_COUNT. A beat that ends one case and
starts another adds one in all.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - Short body
     - A beat with ``smp_first`` = 1 arrives before the 1,890th beat. The
       partial body is dropped, and the beat with ``smp_first`` starts a new
       body. The new body is loaded even if enable has been cleared, because
       the beat was accepted while a body was being loaded.
   * - Mistagged body
     - ``smp_chan`` or ``smp_seq`` changes inside a body, or ``smp_chan`` is
       not below CHAN_COUNT at the first beat. The body is dropped, and
       further beats are accepted and dropped until the next beat with
       ``smp_first`` = 1, without further counts.
   * - Stray beats
     - A beat with ``smp_first`` = 0 arrives while the loader waits for a
       first beat, as after a long body. It is accepted and dropped. One
       count is made for each run of such beats, and a run ends with the
       next beat with ``smp_first`` = 1.

The same rules hold for bursts, which add to CHV_ERROR_COUNT. A short burst
has ``chv_first`` = 1 before its 36th beat, a mistagged burst changes
``chv_chan`` or ``chv_seq`` inside the burst, and stray beats have
``chv_first`` = 0 outside a burst. A burst tag is not compared with
CHAN_COUNT. The beats of a long burst after its 36th wait at the port while
the burst is held and are then counted as one run of stray beats.

A burst that belongs to a sample body that the loader drops is removed when
the next body's 1,890th sample beat is accepted, because its sequence number
is then older than that body's (see the association rule below).

Resets
------

Each reset pin is synchronized by two flops in its own domain, and both the
assertion and the release act at clock edges. With ``test_mode`` = 0, the
domain's flops take the reset at the third rising edge of the domain clock
after the pin falls and leave it after the second rising edge after the pin
rises, one edge later in each case when the pin changes within the setup
window of the first flop. The first cycle after a reset is the cycle that
follows the last edge at which the flops take the reset. A pin must stay low
for at least two cycles of its domain clock, and the clock must run while it
is low. A transfer at or before the edge at which the reset takes effect
completes normally at the port. A transfer whose setup cycle ends at that edge
waits through the reset and completes in the first cycle after it, by the
rules of the section Registers.

A core reset alone drops the body in flight, the held burst and the SI result
not yet transferred. It clears every count and returns the core's copy of
CTRL and CHAN_COUNT to their reset values, so enable is 0 until the APB side
re-sends them. The carrier stream of a body in flight ends without its
remaining beats. The through bus keeps copying. The APB registers are not
changed, and the shadows keep the last complete snapshot until the first
fresh one. The core's request to the APB side stays low, with its held data
unchanged, for 64 ``clk_core`` cycles after the reset ends. The core then
waits for the acknowledge to be low and sends a fresh snapshot. Sample beats
that continue a body cut off by the reset arrive as stray beats and are
counted.

An APB reset alone returns the APB registers and the shadows to their reset
values and holds ``apb_pready`` at 0. The APB side then re-sends CTRL and
CHAN_COUNT with enable = 0, and the core finishes the body in flight,
including its unload and SI result, and accepts no further body. The counts
in the core are kept and appear in the shadows with the next snapshot. A
write or clear not yet delivered to the core is lost.

From release 1.2 the core also synchronizes ``rst_apb_n`` by two flops, the
second of which the core reset clears. From the second ``clk_core`` edge after it sees the
pin low until the second edge after it sees the pin high, it applies nothing
from the APB side and keeps its acknowledge as it was. Each write is applied
in the core at most once, also when an APB reset of the least length falls
in the middle of its transfer.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - First cycle after
     - Ports
   * - A core reset
     - ``smp_ready``, ``chv_ready``, ``car_valid`` and ``si_valid`` are 0.
       ``chv_ready`` can rise from the next cycle, ``smp_ready`` once enable
       is re-applied. The data outputs of the carrier and SI interfaces are
       not specified while their valid is 0. The APB ports are unaffected,
       and a read returns the last complete snapshot from before the reset.
   * - An APB reset
     - ``apb_pready`` is 1, so a transfer whose setup cycle is this cycle
       completes without wait states. A transfer that started while the
       domain was in reset has no specified outcome. The core ports are
       unaffected.

Concurrent events
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Events
     - Outcome
   * - An APB write to CTRL in the cycle in which the core applies an
       earlier value
     - The core applies the earlier value. The new value follows in the next
       transfer.
   * - ``smp_first`` in the middle of a body
     - Short body, as in Malformed bodies.
   * - A count clear in the core cycle in which the count increments
     - The clear wins, and the count is 0.
   * - Enable cleared in the middle of a body
     - The body is loaded, transformed, unloaded and gets its SI result.
       ``smp_ready`` then stays 0.
   * - A burst arrives while one is held
     - ``chv_ready`` is 0, so the burst waits at the port and nothing is
       lost. It is accepted once the held burst is freed or dropped.
   * - The next body's unload is due while the SI result is not transferred
     - The unload waits at its start, so no carrier beat of that body is
       sent until the result is transferred. Nothing is lost.
   * - A read of a count while its snapshot is in flight
     - The read returns the complete previous or the complete new snapshot,
       and the order is free.
   * - A burst completes in the cycle in which its body's unload starts
     - The burst is either used or kept, and the order is free.
   * - A read of a count soon after a CLEAR write
     - The read returns the old value until the clear has been applied in the
       core and a fresh snapshot has arrived, within the limits of the
       crossing table.
   * - Both resets at once
     - Each domain resets as described above. Once both have ended, the APB
       side sends the reset values of CTRL and CHAN_COUNT.
   * - The core reset ends while ``rst_apb_n`` is still low (from release 1.2)
     - The core keeps the reset values of CTRL and CHAN_COUNT, so enable is
       0, until the APB side sends its registers after its own reset.
   * - A write while a core reset is in progress
     - The write is kept in the APB register and applied in the core by the
       re-send after the reset.
   * - An SI result or carrier beat transferred at the edge at which a core
       reset takes effect
     - The transfer is complete at the port. The block drops its state.
