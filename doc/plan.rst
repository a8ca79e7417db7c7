=======================================
Barbados-DEMOD frame-body demodulator
=======================================

Barbados-DEMOD is the frame-body demodulator of a DTMB headend SoC. It takes the
3,780 time-domain samples of one frame body, computes their 3,780-point DFT in
place in eight SRAMs, sends the 3,744 data carriers to the per-carrier equalizer
in natural order and decodes the 6-bit system-information (SI) word from the
other 36 carriers. One instance is time-shared by up to 48 channels. A 288-bit
bus of a neighbouring block passes through with two register stages.

The block is hardened flat in ASAP7 as the single level ``body_demod``, which is
also the top module. This document is the specification: it fixes the
algorithm, the memory scheme, the schedule, the arithmetic, the floorplan and
the clocking. What is seen at the ports and registers is specified in the
interface specification, and the results of the plan's design review are kept
in the design review table.

Sizes and rates
===============

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - Symbol rate
     - 7.56 Msps
     - DTMB
   * - ``clk_core``
     - 1,088.64 MHz (918.58 ps); 1,209.6 MHz (826.72 ps) in the faster
       speed grade
     - 144 times the symbol rate; 160 times in the faster grade
   * - Frame
     - 4,200 symbols
     - 420-symbol header and 3,780-symbol body
   * - Body interval needed
     - 12,600 cycles
     - one frame lasts 4,200 x 144 = 604,800 cycles, shared by 48 channels;
       the faster grade keeps this bound, below the 14,000 cycles that 48
       channels need at 160 times the symbol rate; counted between the
       ``clk_core`` edges that transfer the first sample beats of two
       consecutive bodies
   * - Points per cycle ``L``
     - 2 (``LANES``)
     - even, 2 to 6; see the section Size and choice of L
   * - Body latency bound
     - 9,770 cycles at L = 2
     - 3 x 3,780 / L + 4,100; counted from the ``clk_core`` edge that
       transfers a body's first sample beat to the edge that transfers its
       last carrier beat
   * - Store
     - 1,890 words of 64 bits in 8 x 256 words
     - two complex 16-bit samples a word

The body store holds one body, so one body is in flight at a time and a body
takes its whole interval. The loader accepts the next body once the unload of
the current one has ended.

Arithmetic
==========

The arithmetic is fixed bit for bit. The reference model (``model/kernels.py`` for the kernels,
``model/reference.py`` for the body path and the SI decode) computes the 3,780-point DFT of one body as
three passes of small DFTs in a store indexed by the position (p1, p2, p3), rounding and saturating exactly
as the hardware does, so every carrier word and SI result of the RTL can be compared with it bit for bit.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - input sample component
     - 12 bits
     - signed integer, stored as ``v << 4`` in 16 bits (exact)
   * - stored sample component, carrier output
     - 16 bits
     - signed integer
   * - kernel and twiddle coefficient
     - 16 bits
     - signed, 14 fraction bits, ``c = floor(value * 16384 + 0.5)``
   * - channel value component
     - 16 bits
     - signed integer
   * - SI weight ``w_i``
     - 33 bits
     - signed integer, exact product sum
   * - SI margin
     - 16 bits
     - unsigned, limited to 65,535

A constant multiply rounds half up:

.. code-block:: text

   mulc(x, c) = (x * c + 8192) >>> 14

where ``>>>`` is an arithmetic shift. Python's ``round`` must not be used for the coefficients, because it
rounds half to even. All other arithmetic inside a pass is exact integer arithmetic. A pass ends with

.. code-block:: text

   y = sat16((v + (1 << (s - 1))) >>> s)

with s = 1, 2 and 3 for passes 1, 2 and 3. ``sat16`` clamps to [-32768, 32767], and a clamp of either
component of any point in any pass sets the body's sticky overflow flag. The overall gain from input
sample to carrier is 2^4 / 2^6, so a carrier is the DFT of the 12-bit input divided by 4.

Index maps
----------

3,780 = 4 x 27 x 35, and the three factors are coprime. Sample n is stored at position
(n mod 4, n mod 27, n mod 35). After the three passes carrier k is found at
(k mod 4, 11k mod 27, 12k mod 35). The factors 1, 11 and 12 are the inverses of 945, 140 and 108
(the products of the other two factors) modulo 4, 27 and 35. Pass 1 computes 4-point DFTs along p1,
pass 2 27-point DFTs along p2 and pass 3 35-point DFTs along p3, each the true DFT with
W_N = exp(-j 2 pi / N). There are no twiddle factors between passes.

Kernels
-------

Complex values are pairs of integers. The 4-point kernel is exact:

.. code-block:: text

   X0 = x0 + x1 + x2 + x3
   X1 = (x0 - x2) - j (x1 - x3)
   X2 = x0 - x1 + x2 - x3
   X3 = (x0 - x2) + j (x1 - x3)

The 3-point kernel uses the symmetric direct form. With s = x1 + x2 and d = x1 - x2, X0 = x0 + s and

.. code-block:: text

   A = x0 + mulc(s, C3[1])      (on both components)
   B = mulc(d, S3[1])
   X1 = (A.re + B.im) + j (A.im - B.re)
   X2 = (A.re - B.im) + j (A.im + B.re)

The 5- and 7-point kernels use the Winograd forms given below.

A twiddle by W = exp(-j theta) with CC = coefficient of cos theta and SS = coefficient of sin theta is

.. code-block:: text

   Z.re = mulc(Y.re, CC) + mulc(Y.im, SS)
   Z.im = mulc(Y.im, CC) - mulc(Y.re, SS)

It is exact for theta = 0 (CC = 16384, SS = 0).

The 9-point kernel is 3 x 3. With n = 3a + b and k = c + 3d, the 3-point kernel over a of x[3a + b]
gives T[b][c], T[b][c] is twiddled by W9^(bc), and the 3-point kernel over b gives X[c + 3d].

The 27-point kernel of pass 2 is 9 x 3. With n = 3a + b and k = c + 9d, the 9-point kernel over a of
x[3a + b] gives Y[b][c], every Y[b][c] is twiddled by W27^(bc) (b = 0 included, where it is exact), and the
3-point kernel over b gives X[c + 9d].

The 35-point kernel of pass 3 is 5 x 7 by a second prime-factor map and has no twiddles. The input index is
n = (7 n1 + 5 n2) mod 35 and the output index k = (21 k1 + 15 k2) mod 35. The 7-point kernel over n2 gives
Y[n1][k2] for each n1, and the 5-point kernel over n1 gives X[k] for each k2.

The coefficient tables are indexed by the exponent m (3-point kernel) or bc (twiddles):

.. list-table::
   :header-rows: 1

   * - table
     - values, m = 0, 1, 2, ...
   * - C3, S3
     - 16384, -8192, -8192 and 0, 14189, -14189
   * - CC9
     - 16384, 12551, 2845, -8192, -15396 (m = 0 .. 4)
   * - SS9
     - 0, 10531, 16135, 14189, 5604 (m = 0 .. 4)
   * - CC27
     - 16384, 15942, 14641, 12551, 9784, 6489, 2845, -953, -4699, -8192, -11243, -13689, -15396, -16273,
       -16273, -15396, -13689 (m = 0 .. 16)
   * - SS27
     - 0, 3778, 7353, 10531, 13142, 15044, 16135, 16356, 15696, 14189, 11917, 9003, 5604, 1902, -1902,
       -5604, -9003 (m = 0 .. 16)

Only the exponents listed for CC9, SS9, CC27 and SS27 occur (bc is at most 4 and 16).

5- and 7-point kernels
----------------------

The 5- and 7-point kernels use Winograd's small DFT algorithms, which rest on Rader's mapping of a prime-length
DFT to a cyclic convolution. They need 5 and 8 products by real constants of a complex value, against 16 and
36 real products in the symmetric direct form. The 3-point kernel keeps the direct form. The
results are bit-exact definitions: every product is rounded by ``mulc`` on the real and the imaginary part
separately, and all additions are exact.

As in the direct form, ``A_k`` is the cosine part and ``B_k`` the sine part of output k, and the outputs are
formed as

.. code-block:: text

   X_k     = (A_k.re + B_k.im) + j (A_k.im - B_k.re)
   X_(P-k) = (A_k.re - B_k.im) + j (A_k.im + B_k.re)

so X_k = A_k - j B_k. The factor -j is applied here as a swap of the components with a change of sign,
which is exact. Every product below is by a real constant.

5-point kernel
~~~~~~~~~~~~~~

.. code-block:: text

   s1 = x1 + x4        s2 = x2 + x3        d1 = x1 - x4        d2 = x2 - x3
   T  = s1 + s2
   X0 = x0 + T
   U  = X0 + mulc(T, W5[0])
   M1 = mulc(s1 - s2, W5[1])
   N0 = mulc(d1 - d2, W5[2])
   N1 = mulc(d2, W5[3])
   N2 = mulc(d1, W5[4])
   A1 = U + M1         A2 = U - M1
   B1 = N0 + N1        B2 = N0 - N2

The outputs are X0 and, for k = 1 and 2, X_k and X_(5-k) from A_k and B_k.

7-point kernel
~~~~~~~~~~~~~~

.. code-block:: text

   s_n = x_n + x_(7-n)      d_n = x_n - x_(7-n)      (n = 1, 2, 3)
   T  = s1 + s2 + s3
   X0 = x0 + T
   U  = X0 + mulc(T, W7[0])
   M1 = mulc(s1 - s3, W7[1])
   M2 = mulc(s2 - s3, W7[2])
   M3 = mulc(s1 - s2, W7[3])
   N0 = mulc(d1 + d2 - d3, W7[4])
   N1 = mulc(d1 + d3, W7[5])
   N2 = mulc(d2 + d3, W7[6])
   N3 = mulc(d1 - d2, W7[7])
   A1 = U + M1 + M3         B1 = N0 + N1 + N3
   A2 = U - M2 - M3         B2 = N0 - N2 - N3
   A3 = U - M1 + M2         B3 = N1 - N0 - N2

The outputs are X0 and, for k = 1, 2 and 3, X_k and X_(7-k) from A_k and B_k.

Coefficients
~~~~~~~~~~~~

With u = 2 pi / P, c_m = cos(m u) and s_m = sin(m u), each coefficient is
``floor(value * 16384 + 0.5)``. All values lie below 2 in magnitude, so every coefficient fits the 16-bit
signed format with 14 fraction bits. The first coefficient of each kernel is the mean of the cosines less
one, so that the product adds to the DC sum X0 and the trivial product of x0 by 1 is not formed.

.. list-table::
   :header-rows: 1

   * - coefficient
     - value
     - integer
   * - W5[0]
     - (c1 + c2) / 2 - 1 = -1.25
     - -20480
   * - W5[1]
     - (c1 - c2) / 2
     - 9159
   * - W5[2]
     - s1
     - 15582
   * - W5[3]
     - s1 + s2
     - 25212
   * - W5[4]
     - s1 - s2
     - 5952
   * - W7[0]
     - (c1 + c2 + c3) / 3 - 1 = -7/6
     - -19115
   * - W7[1]
     - (c1 + c2 - 2 c3) / 3
     - 12031
   * - W7[2]
     - (2 c1 - c2 - c3) / 3
     - 12946
   * - W7[3]
     - (c1 - 2 c2 + c3) / 3
     - 915
   * - W7[4]
     - (s1 + s2 - s3) / 3
     - 7225
   * - W7[5]
     - (s1 + s2 + 2 s3) / 3
     - 14333
   * - W7[6]
     - (2 s1 - s2 + s3) / 3
     - 5585
   * - W7[7]
     - (s1 - 2 s2 - s3) / 3
     - -8749

Accuracy
~~~~~~~~

Each output component of the 5-point kernel holds four rounded products and each of the 7-point kernel six,
X0 excepted, which is exact. A product rounds by at most half an LSB. The rounded coefficients add a
linear error whose worst case puts every input component at full scale with the sign of its weight. For
inputs within 16 bits this gives the bounds below against the exact DFT. For wider inputs the coefficient
part grows in proportion to the input range (a 5-point kernel of 20-bit inputs, as in stage B of pass 3,
stays within 2 + 16 x 2.06 = 35 LSB).

.. list-table::
   :header-rows: 1

   * - kernel
     - rounding
     - coefficients
     - bound
     - largest seen
     - rms seen
   * - 5-point
     - 2.0
     - 2.06
     - 4.1
     - 3.14
     - 0.94
   * - 7-point
     - 3.0
     - 12.24
     - 15.3
     - 10.8
     - 2.64

The bounds and the figures seen come from the model's kernel tests, which run 300 random and full-scale
inputs and the sign patterns that drive each output to its extreme. The direct form had bounds of 4.1 and
10.6 LSB. The 7-point bound is larger because the products of the sums T and d1 + d2 - d3, which reach six
times full scale, carry coefficients rounded by a third of an LSB. On the same inputs the 35-point kernel of
pass 3 shows a largest error of 54.1 LSB and an rms error of 6.5 LSB (30.9 and 4.9 with the direct form).

Over the whole body path the change costs 0.16 dB. The reference model run over 100 bodies with seed 11
gives a mean SNR of 77.46 dB against a floating-point DFT (minimum 75.44 dB), where the direct form gave
77.62 dB (minimum 75.57 dB). Every SI word of that run and of the committed test cases still decodes.

Widths
~~~~~~

For an input width of w bits the values stay within these signed widths. None of them wraps.

.. list-table::
   :header-rows: 1

   * - value
     - 5-point
     - 7-point
   * - s_n, d_n
     - w + 1
     - w + 1
   * - T
     - w + 2
     - w + 3
   * - d1 + d2 - d3
     -
     - w + 3
   * - other product operands
     - w + 1 or w + 2
     - w + 2
   * - X0
     - w + 3
     - w + 4
   * - U, M, N
     - w + 2
     - w + 2
   * - A_k, B_k
     - w + 2
     - w + 3
   * - outputs
     - w + 3
     - w + 4

U stays small because it approximates x0 + c T, with c = -1/4 (5 points) or -1/6 (7 points), so the magnitude of U is at
most 2^w plus the rounding. The largest product, N0 of the 5-point kernel, stays below 1.91 x 2^w.

Pipelines
---------

Every kernel is a fixed-latency pipeline without reset on its data. The products of the 3-point kernel, of
the 9-point kernel's inner twiddles and of the W27 twiddle are split into two coefficient halves in one
stage, and the rounding and the sums follow in the next. The Winograd products of the 5- and 7-point kernels
are formed and rounded in one stage. In release 1.0 every stage synthesized within 500 ps at the slow
corner, which left room for placement, wires and the scan flops' setup time within the 918.58 ps period.

At L = 4 the lanes use these kernels whole, one of each for every row or column. At L = 2 the row and
column engines (section Lane engines) use the 3-, 4- and 7-point kernels and the general product below as
their parts, and do not use the 5-point, 9-point and twiddle kernels.

.. list-table::
   :header-rows: 1

   * - Kernel
     - Latency (cycles)
     - Stages
   * - 4-point
     - 1
     - the four sums
   * - 3-point
     - 2
     - the sum, the cosine term and the two half products of the sine term; the rounding merged into the
       output sums
   * - 9-point
     - 6
     - 3-point (2), the constant inner twiddles as half products and rounded sums (2), 3-point (2)
   * - 5-point
     - 3
     - operands; products, with the DC sum folded into the first product exactly; the outputs
   * - 7-point
     - 3
     - operands, products, outputs
   * - W27 twiddle
     - 2
     - the four products as half products by the two 8-bit coefficient halves; the rounded complex sums
   * - general product (``rounded_product``)
     - 2
     - the half products of a registered operand by the two 8-bit halves of a registered coefficient; the
       rounded sum
   * - rounding and saturation
     - 1
     -

In the 5-point kernel x0 + T + mulc(T, c) is formed as (T (c + 2^14) + 2^14 x0 + 2^13) >>> 14, which is
exact because 2^14 x0 is a whole multiple of the rounding step.

The general product gives mulc(x, c) exactly. It drops the low 8 bits of x c[7:0] before the sum, and these
never carry into the rounded result, because the rounding constant 2^13 has no bit below bit 8.

Widths
------

Pass inputs are 16-bit. The largest real or imaginary part of an N-point DFT output is 32,768 times the
largest sum over n of ``|cos(2 pi nk/N)| + |sin(2 pi nk/N)|``. The model's fixed-point kernels stay within this
bound plus 64 for every input tested, which includes the sign patterns that drive each output to its
extreme.

.. list-table::
   :header-rows: 1

   * - kernel output
     - bound on re, im
     - signed width
   * - 3-point
     - 122,292
     - 18
   * - 4-point (pass 1, exact)
     - 131,072
     - 18
   * - 5-point
     - 206,889
     - 19
   * - 7-point
     - 290,824
     - 20
   * - 9-point
     - 374,540
     - 20
   * - 27-point (pass 2)
     - 1,126,163
     - 22
   * - 35-point (pass 3)
     - 1,460,008
     - 22

Inside a composite kernel the second stage sees the first stage's outputs, so its width follows from the
first stage's bound (for example the 5-point stage of pass 3 takes inputs up to 290,824). A twiddled value
is no larger than the magnitude of its input, which is at most N x 32,768 x sqrt(2) (417,068 for 9 points,
20 bits). These bounds are derived and tested, but the internal nodes of the RTL take their widths from
the kernels' own derivation.

Data and SI carriers
--------------------

SI carrier i (i = 0 .. 35) is carrier k_i = 105i + 35 (i mod 2). The other 3,744 carriers are data
carriers, numbered by ordinal 0 .. 3743 in increasing carrier number. Every SI carrier lies at p3 = 0
and p1 = 0 or 2.

====  ======  =====  ===========
i     k       chip   position
====  ======  =====  ===========
0     0       0      (0, 0, 0)
1     140     1      (0, 1, 0)
2     210     2      (2, 15, 0)
3     350     3      (2, 16, 0)
4     420     4      (0, 3, 0)
5     560     5      (0, 4, 0)
6     630     6      (2, 18, 0)
7     770     7      (2, 19, 0)
8     840     8      (0, 6, 0)
9     980     9      (0, 7, 0)
10    1050    10     (2, 21, 0)
11    1190    11     (2, 22, 0)
12    1260    12     (0, 9, 0)
13    1400    13     (0, 10, 0)
14    1470    14     (2, 24, 0)
15    1610    15     (2, 25, 0)
16    1680    16     (0, 12, 0)
17    1820    17     (0, 13, 0)
18    1890    18     (2, 0, 0)
19    2030    19     (2, 1, 0)
20    2100    20     (0, 15, 0)
21    2240    21     (0, 16, 0)
22    2310    22     (2, 3, 0)
23    2450    23     (2, 4, 0)
24    2520    24     (0, 18, 0)
25    2660    25     (0, 19, 0)
26    2730    26     (2, 6, 0)
27    2870    27     (2, 7, 0)
28    2940    28     (0, 21, 0)
29    3080    29     (0, 22, 0)
30    3150    30     (2, 9, 0)
31    3290    31     (2, 10, 0)
32    3360    0      (0, 24, 0)
33    3500    1      (0, 25, 0)
34    3570    2      (2, 12, 0)
35    3710    3      (2, 13, 0)
====  ======  =====  ===========

SI decode
---------

Channel value i of a burst belongs to SI carrier i. With Y_i the carrier output and H_i the channel value:

.. code-block:: text

   w_i  = H_i.re * Y_i.re + H_i.im * Y_i.im          (Re(conj(H) Y), exact)
   w'_i = (w_i + 16384) >>> 15
   u[c] = sum of w'_i over i with i mod 32 = c        (c = 0 .. 31)
   U[r] = sum_c u[c] * (-1)^popcount(r & c)           (r = 0 .. 31)

``r*`` is the smallest r with the largest ``|U[r]|``. The word is ``{U[r*] < 0, r*[4:0]}``, and the margin
is ``min(65535, |U[r*]| - max over r != r* of |U[r]|)``. A body without matching channel values has word 0 and
margin 0.

Accuracy
--------

The error of the fixed-point path is measured against ``numpy.fft.fft`` of the same 12-bit input scaled by
2^4 / 2^6, over all 3,780 carriers. The bodies are random OFDM symbols: 16-QAM or QPSK data carriers, BPSK
SI carriers carrying the Walsh row of a random word, a random channel of a direct path and two echoes within
48 samples, and a time-domain peak of 1,024 in 12-bit units.

.. list-table::
   :header-rows: 1

   * - run
     - bodies
     - SNR min / mean / max
     - overflow
   * - ``python3 model/reference.py --bodies 100 --seed 11`` (16-QAM)
     - 100
     - 75.44 / 77.46 / 78.96 dB
     - none
   * - ``python3 model/reference.py --bodies 100 --seed 12 --qam 4`` (QPSK)
     - 100
     - 75.35 / 77.56 / 78.77 dB
     - none

The largest error of a single component in these runs is 3.33 LSB.

The shifts leave little headroom in pass 2, whose output grows by sqrt(108) / 8 = 1.3 in RMS over the input.
With the same 16-QAM bodies (``--seed 11``) and a larger input peak, pass 2 saturates first:

.. list-table::
   :header-rows: 1

   * - input peak (``--peak``)
     - bodies with overflow
     - passes that saturated
   * - 1,024 and 1,152
     - 0 of 100
     - none
   * - 1,280
     - 2 of 100
     - pass 2
   * - 1,408
     - 10 of 100
     - pass 2
   * - 1,536
     - 28 of 100
     - pass 2 in all 28, pass 1 in one
   * - 1,792
     - 84 of 100
     - pass 2 in all 84, pass 1 in 9

The input should therefore be scaled ahead of the block so that its peak stays near 1,152, about 5 dB below
full scale. Pass 3 never saturated in these runs.

Body store and passes
=====================

The body store holds one body in place in eight single-port SRAMs of 256 words by 64 bits. A word
holds two complex samples, sample A in bits 31:0 and sample B in bits 63:32, each with I in the low
half and Q in the high half. Every access writes or reads a whole word. The three passes read the
store, transform along one dimension and write the results back to the slots they were read from,
so one key, bank and address function serves the load, every pass and the unload.

Keys
----

A word is named by a key (q, x, m) with q = 0..3, x = 0..26 and m = 0..16, and by the 54 shared
keys (h, x, 17) with h = 0 or 1. The 1,890 keys are the same in every epoch, while the samples that
a key holds change from epoch to epoch.

.. list-table:: Contents of a key
   :header-rows: 1

   * - epoch
     - written by
     - key (q, x, m), m below 17
     - shared key (h, x, 17)
   * - 0
     - load
     - samples at (2q', x, 2m) and (2q'+1, x+1, 2m+1) for q = q' = 0, 1; for q = 2 + q', the samples
       at (2q', x+1, 2m+1) and (2q'+1, x+2, 2m+2)
     - (2h, x, 34) and (2h+1, x+1, 0)
   * - 1
     - pass 1
     - (q, x, 2m) and (q, x+1, 2m+1)
     - (2h, x, 34) and (2h+1, x, 34)
   * - 2, 3
     - passes 2 and 3
     - (q, x, 2m) and (q, x, 2m+1)
     - (2h, x, 34) and (2h+1, x, 34)

In epoch 0 the word of samples n and n+1 (n even) with sample n at (p1, p2, p3) has the key
(p1/2, p2, p3/2) when p3 is even and below 34, (2 + p1/2, p2 - 1, (p3 - 1)/2) when p3 is odd, and
(p1/2, p2, 17) when p3 is 34. In epoch 3 carrier k at (p1, p2, p3) is in key (p1, p2, p3/2), half
p3 mod 2, or in the shared key (p1/2, p2, 17), half p1 mod 2, when p3 is 34.

Bank and address
----------------

The address is 9x + (m >> 1), from 0 to 242. The bank has three bits::

    bank[2] = m[0] ^ M2[m >> 1] ^ X2[x]
    bank[1] = q[1] ^ M1[m] ^ X1[x]
    bank[0] = q[0]

.. list-table:: Bank masks (bit i belongs to index i)
   :header-rows: 1

   * - mask
     - index
     - value
   * - X2
     - x
     - 27'b100000000001011111111111110
   * - X1
     - x
     - 27'b100000001010100000001011110
   * - M1
     - m
     - 18'b000110000100100110
   * - M2
     - m >> 1
     - 9'b011000000

The eight keys that share an address differ in q or in m[0], so they fall in eight different banks
whatever the masks are. Bit 0 is q[0], which keeps carriers k and k+1 (k even) of the unload apart
except where one of them is in a shared key. The masks were found by a constraint solver so that
the shared keys, the read cycles of all three passes at L = 2, 4 and 6 and the result words that
leave the lanes in one cycle at L = 4 all keep to different banks. The schedule model checks these
properties for every cycle of a body.

Passes and read orders
----------------------

Each pass reads L/2 words a cycle in a fixed order and writes each result word when it is complete,
through a queue in front of its bank. A read has priority over a queued write, and a bank queue
writes whenever no read uses its bank, so a bank never sees two accesses in one cycle.

Pass 1 computes 945 four-point DFTs along the diagonal j = 0..944 at (x, z) = (j mod 27, j mod 35).
DFT j reads the epoch-0 words whose first samples are at (0, x, z) and (2, x, z). Its points p1 = 0
and 2 are the first halves of those words and its points p1 = 1 and 3 are the second halves of the
words of DFT j - 1. The pass therefore starts by reading the two words of DFT 944 for the second
halves that DFT 0 needs, and reads 1,892 words in all. DFTs j and j+1 with z = 2m below 34 form the
four words (q, x, m), with DFT j in half A, and DFT j with z = 34 forms the shared words (h, x, 17)
alone.

Pass 2 works on 70 groups of 27 words, (q, m) with m = 0..16 outside and q = 0..3 inside, then
(0, 17) and (1, 17). A group holds two 27-point DFTs, D0 = (q, ., 2m) in the A halves and
D1 = (q, ., 2m+1) in the B halves (for the shared groups D0 = (2h, ., 34) and D1 = (2h+1, ., 34)).
Position i of the group reads x = 9 (i mod 3) + 3 ((i div 3) mod 3) + i div 9. Each batch of nine
words (x = b mod 3) completes the stage-A row b of D0 and, since point x of D1 is in word x - 1,
the row b + 1 of D1 (row b in the shared groups).

Pass 3 works on 108 DFTs of 35 points in pairs, A = (2h, x) and B = (2h+1, x), with x outside and
h inside. A reads its 17 words and the shared word (h, x, 17) in the order in which its kernel
stream first needs them, m = 0, 2, 5, 7, 10, 12, 15, 3, 6, 8, 11, 13, 16, 1, 9, 14, 17, 4. B reads
the same order without the shared word and takes its point at p3 = 34 from the B half of the shared
word that A read. At L = 6 the model moves a later word of the same or the next DFT forward where a
read cycle would use one bank twice.

Kernel order
------------

The operand file hands the lanes a stream of L points a cycle in kernel order. Pass 1 sends each
DFT as p1 = 0..3. Pass 2 sends the six stage-A rows of a group in read order of their batches,
(0, D0), (1, D1), (1, D0), (2, D1), (2, D0), (0, D1), each as a = 0..8 for the 9-point kernel over
x = 3a + b. Pass 3 sends the rows n1 = 0..4 of a DFT, each as n2 = 0..6 at p3 = (7 n1 + 5 n2) mod 35.
The lanes gather the stream into whole rows and start a row in the cycle after its last point
arrives, so at L = 4 at most one row starts a cycle.

Stage B takes the columns of a group once every row of the group is in the transpose buffer, one a
cycle at L = 4 and at most one every two cycles at L = 2 (section Lane engines): pass 2 in the column
order 0, 3, 6, 1, 4, 7, 2, 5, 8 with both DFTs of the group side by side, pass 3 in the order 0..6.
The pass-2 twiddle W27^(bc) is applied to rows b = 1 and 2 as they leave the transpose buffer, which
gives the same values as applying it after stage A.

Operand file
------------

The operand file has 48 entries of 32 bits in 48/L rows of L entries. Point h of the w-th word read
in a pass (h = 0 for half A) goes to entry (2w + h) mod 48, so each cycle fills one row and each
write port serves one column. Each of the L read ports has a registered entry address, kept once for
each 16-bit slice, and a 48-to-1 multiplexer into its lane input register. The kernel stream starts
a fixed number of cycles after the first read of the pass, normally the smallest number at which
every point has arrived.

.. list-table:: Kernel start, cycles after the first read
   :header-rows: 1

   * - L
     - pass 1
     - pass 2
     - pass 3
   * - 2
     - 6
     - 9
     - 11
   * - 4
     - 5
     - 11
     - 8
   * - 6
     - 5
     - 6
     - 7

Pass 2 at L = 4 starts four cycles later than its points allow. This moves its result words into
cycles in which their banks are not read, so the bank queues need two words instead of five, at the
cost of four cycles a body.

Lane engines
------------

Stage A (the rows) and stage B (the columns) of every pass run on engines that depend on L. At L = 4 the
lanes keep release 1.0's whole-row engines: the 4-, 9- and 7-point kernels for stage A, and for stage B
four W27 twiddles with two 3-point kernels (pass 2) and the 5-point kernel (pass 3). Each takes a whole row
or column in one cycle, with the latencies of the section Pipelines. At L = 2 a row engine
(``row_engine``) takes the rows of all three passes and a column engine (``column_engine``) the columns of
passes 2 and 3. The parameter ``LANES`` selects the engines. A 9-point row holds the row engine for 4
cycles and a column holds the column engine for 2. At L = 2 a 9-point row arrives every 4.5 cycles on
average, but at L = 4 one arrives every 2.25 cycles and pass 3 fires a column in 80% of its kernel
cycles, so L = 4 keeps the whole-row engines.

.. list-table:: Engine timing at L = 2 (``lane_pkg``)
   :header-rows: 1

   * - Constant
     - Value
     - Meaning
   * - ``ROW4_LATENCY``
     - 1
     - vector cycle V to the 4-point row on ``four_re``, ``four_im``
   * - ``ROW9_LATENCY``
     - 11
     - V to the 9-point row on ``row_re``, ``row_im``
   * - ``ROW7_LATENCY``
     - 3
     - V to the 7-point row on elements 0 to 6 of ``row_re``, ``row_im``
   * - ``ROW9_INTERVAL``
     - 4
     - least spacing of two pass-2 vectors
   * - ``ROW7_INTERVAL``
     - 1
     - least spacing of two pass-3 vectors
   * - ``COLUMN27_LATENCY``
     - 8
     - column cycle C to the six pass-2 results
   * - ``COLUMN5_LATENCY``
     - 5
     - C to the five pass-3 results
   * - ``COLUMN_INTERVAL``
     - 2
     - least spacing of two columns of pass 2 or 3

Pass-1 vectors may come in every cycle. Outputs carry no valid flag. An output is valid in cycle V or C
plus its latency, and the lanes take it in that cycle, timed by their own tag pipelines of the same depth.
A closer spacing than the table allows is a schedule error in the model, and the engines assert it in
simulation (pass-2 vectors, and columns one cycle apart).

Both engines take ``pass_start``, which is asserted for one cycle, the first in which ``active`` is set and
``pass`` has a new value. The parts with phase flags (the row engine's 9-point part and the column
engine's 3- and 5-point parts) clear them in that cycle and in reset. A ``vector_valid`` or
``column_valid`` in the cycle of ``pass_start`` is therefore lost, and the first vector or column of a
pass must come at least one cycle after ``pass_start``. The kernel stream starts 5 or more cycles after the
first read of a pass (section Operand file), so the lanes keep this rule with a margin. The passes never
overlap (section Timing of a pass), so no row or column of the last pass is in an engine at a pass start.

Each part of an engine has its own clock gate (section Clock gating), so outside reset, its passes and
the pass starts a part holds its registers.

Row engine
~~~~~~~~~~

.. list-table:: Ports of ``row_engine``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - ``clk_core``, ungated; each part has a gate of its own
   * - ``rst``
     - in
     - 1
     - synchronized core reset
   * - ``scan_en``
     - in
     - 1
     - test pin of the part gates
   * - ``active``, ``pass``
     - in
     - 1, 2
     - a pass runs, and its number 1 to 3
   * - ``pass_start``
     - in
     - 1
     - first cycle of a pass
   * - ``vector_valid``
     - in
     - 1
     - a new row in ``vector`` in this cycle V
   * - ``vector[0:8]``
     - in
     - 9 x 32
     - input n of the row in element n as {im[15:0], re[15:0]}: p1 = 0..3 in pass 1, n = 0..8 of the
       9-point kernel in pass 2, n2 = 0..6 in pass 3
   * - ``four_re[0:3]``, ``four_im[0:3]``
     - out
     - 18, signed
     - the 4-point row in V + ``ROW4_LATENCY``
   * - ``row_re[0:8]``, ``row_im[0:8]``
     - out
     - 20, signed
     - X[0..8] of the 9-point row in V + ``ROW9_LATENCY`` (pass 2), or X[0..6] of the 7-point row in
       elements 0 to 6 in V + ``ROW7_LATENCY`` (pass 3)

``vector`` must keep its value from V to V + 2 in pass 2, because the 9-point part takes one of its three
rows in each of these cycles. The 4- and 7-point parts take it in V only. The lanes load ``vector`` only
together with ``vector_valid``, so it holds until the next vector.

.. list-table:: Parts of ``row_engine``
   :header-rows: 1

   * - Part
     - Gate
     - Pass
     - Contents
   * - 4-point
     - ``four_gate``
     - 1
     - a 4-point kernel on elements 0 to 3
   * - 9-point
     - ``nine_gate``
     - 2
     - phase flags, a row input register, a 3-point kernel for the rows, the twiddle register with three
       constant complex products, the twiddled rows, a column input register, a 3-point kernel for the
       columns and the held outputs of columns 0 and 1
   * - 7-point
     - ``seven_gate``
     - 3
     - a 7-point kernel on elements 0 to 6

The 9-point part computes the 9-point kernel of the section Kernels, a 3-point row b or column c a cycle:

.. list-table:: 9-point row, cycles after V
   :header-rows: 1

   * - Cycle
     - Step
   * - V + 1 to V + 3
     - the row register holds x[3a + b], a = 0..2, for b = 0, 1, 2
   * - V + 3 to V + 5
     - the row kernel gives T[b][c] for b = 0, 1, 2
   * - V + 4 to V + 6
     - the twiddle register holds row b = 0, 1, 2 turned by W9^(bc)
   * - V + 7 to V + 9
     - the column register holds column c = 0, 1, 2 of the turned rows
   * - V + 9 to V + 11
     - the column kernel gives X[c + 3d], d = 0..2, for c = 0, 1, 2
   * - V + 11
     - ``row_re``, ``row_im`` carry X[0..8], columns 0 and 1 from their hold registers and column 2
       from the kernel

The twiddle stage forms three constant complex products in one cycle: W9^1 on output 1 of row 1, W9^4 on
output 2 of row 2, and W9^2 on output 2 of row 1 or on output 1 of row 2. Output 0 of every row and the
whole of row 0 pass unturned. Each product is the twiddle of the section Kernels with CC9[m] and SS9[m],
and its products and rounded sums take one stage, unsplit. The rows and twiddled rows are 18 bits wide, as
in the 9-point kernel, and the columns' outputs 20 bits. The row register takes the three rows of a vector
in three cycles, and the next vector replaces the twiddled rows at the edge at which the last column takes
them, so pass-2 vectors must be ``ROW9_INTERVAL`` cycles apart.

Column engine
~~~~~~~~~~~~~

.. list-table:: Ports of ``column_engine``
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``, ``rst``, ``scan_en``, ``active``, ``pass``, ``pass_start``
     - in
     -
     - as for ``row_engine``
   * - ``column_valid``
     - in
     - 1
     - a new column in this cycle C
   * - ``column_index``
     - in
     - 4
     - pass-2 column c, 0 to 8, valid in C
   * - ``column_re[0:5]``, ``column_im[0:5]``
     - in
     - 20, signed
     - pass 2: row b of D0 in element b and row b of D1 in element b + 3; pass 3: rows n1 = 0..4 in
       elements 0 to 4
   * - ``result_re[0:5]``, ``result_im[0:5]``
     - out
     - 23, signed
     - pass 2: output d of D0's 3-point kernel, X[c + 9d], in element d and that of D1 in element d + 3, in
       C + ``COLUMN27_LATENCY``; pass 3: X[k1], k1 = 0..4, of the 5-point kernel in elements 0 to 4, in
       C + ``COLUMN5_LATENCY``

The column inputs must keep their values in C and C + 1. The lanes load their stage-B input register only
together with ``column_valid``, so it holds until the next column.

.. list-table:: Parts of ``column_engine``
   :header-rows: 1

   * - Part
     - Gate
     - Passes
     - Contents
   * - products
     - ``product_gate``
     - 2, 3
     - eight general products with their operand and coefficient registers, 3 cycles from the operand
       selection to the rounded product
   * - 3-point
     - ``three_gate``
     - 2
     - phase flags, the column index, the delay of row 0, the twiddled rows, one 3-point kernel and the
       held outputs of D0
   * - 5-point
     - ``five_gate``
     - 3
     - phase flags, the 5-point operands, the DC sum, the terms and the outputs

.. list-table:: Pass-2 column, cycles after C
   :header-rows: 1

   * - Cycle
     - Step
   * - C
     - the products take row 1 of D0 and D1 with CC27[c] and SS27[c] (Y.re CC, Y.im SS, Y.im CC and Y.re SS
       for each)
   * - C + 1
     - the products take row 2 of D0 and D1 with CC27[2c] and SS27[2c], and row 0 of both is registered
   * - C + 3, C + 4
     - twiddled rows 1 and 2, the sum and difference of the rounded products, 20 bits
   * - C + 5, C + 6
     - the 3-point kernel's input register holds rows 0 to 2 of D0, then of D1
   * - C + 8
     - the results, D0 from the hold register and D1 from the kernel

.. list-table:: Pass-3 column, cycles after C
   :header-rows: 1

   * - Cycle
     - Step
   * - C
     - products 2k and 2k + 1 (k = 0..3) take the real and imaginary parts of T, s1 - s2, d1 - d2 and d2
       with W5[k]
   * - C + 1
     - products 0 and 1 take d1 with W5[4] (products 2 to 7 take it too and are not used); X0 = x0 + T is
       registered
   * - C + 3
     - U = X0 + mulc(T, W5[0]), M1, N0 and N1 are registered
   * - C + 4
     - with N2, A_k and B_k are formed and the outputs registered
   * - C + 5
     - the results

The operands of the products are 22 bits wide and the products 23 bits. The pass-2 3-point outputs are 22
bits and the 5-point outputs 23 bits. U = X0 + mulc(T, W5[0]) is the same value as the 5-point kernel's
folded form.

Rounding
~~~~~~~~

The engines round at exactly the products of release 1.0's kernels, each by ``mulc`` on the real and the
imaginary part separately, and every other operation is exact:

.. list-table:: Rounded products of the engines
   :header-rows: 1

   * - Engine and pass
     - Products
     - Same as
   * - row engine, pass 1
     - none
     - the 4-point kernel
   * - row engine, pass 2
     - mulc(s, C3[1]) and mulc(d, S3[1]) in each 3-point row and column; mulc by CC9[m] and SS9[m] for
       m = bc = 1, 2 and 4
     - the 9-point kernel
   * - row engine, pass 3
     - the eight products by W7[0..7]
     - the 7-point kernel
   * - column engine, pass 2
     - mulc by CC27[bc] and SS27[bc] for b = 1 and 2 (row 0 is not turned); mulc(s, C3[1]) and
       mulc(d, S3[1]) in the 3-point kernel
     - the W27 twiddle and the 3-point kernel
   * - column engine, pass 3
     - the five products by W5[0..4]
     - the 5-point kernel

Every engine output therefore equals the model's kernels bit for bit: ``kernels.dft4``, ``kernels.dft9``
and ``kernels.dft7`` for the rows, ``kernels.dft5`` for the pass-3 columns, and for the pass-2 columns
``kernels.dft_odd`` of the three rows b = 0..2 of a DFT, each turned by ``kernels.twiddle`` with CC27[bc]
and SS27[bc]. The rounding and saturation at the end of the pass follows unchanged.

Transpose buffer and pairing
----------------------------

The transpose buffer has one bank for each stage-B column, nine banks of six entries of two 20-bit
values. The banks follow the stage-B order: pass 2 keeps column 0, 3, 6, 1, 4, 7, 2, 5, 8 in banks
0 to 8, and pass 3 keeps column k2 in bank k2 + 2. A bank holds the rows of its group by arrival
order, so stage A writes entry a of every bank, where a is the number of rows of the group written
before. Stage B reads one whole bank a cycle and puts the rows back in order at its input register.
Pass 2 rows arrive as 0, 4, 1, 5, 2, 3 in the usual groups and as 0, 3, 1, 4, 2, 5 in the two
shared groups (rows 0 to 2 belong to D0). Pass 3 rows arrive in order.

The rows of the next group start to arrive while stage B still reads the current one. A bank that
has not been read yet takes such a row into an early entry of the same arrival number, and in the
cycle in which the bank is read, its early entries move to the main entries. From that cycle on the
bank takes the rows of the next group directly. Each bank has a parity bit that names the group it
collects, and the two group counters of the stage-B schedule give the arrival number. The early
entries of each bank are the largest number of rows that arrive before that bank is read, as the
schedule model reports it:

.. list-table:: Early entries a bank
   :header-rows: 1

   * - L
     - bank 0 to 8
     - entries in all
   * - 2
     - 0, 0, 1, 1, 2, 2, 2, 3, 3
     - 68
   * - 4
     - 0, 1, 1, 2, 2, 2, 3, 3, 4
     - 72
   * - 6 (model only)
     - 0, 1, 2, 2, 3, 4, 4, 5, 6
     - 81

Release 1.0 had 0, 0, 0, 0, 1, 1, 1, 1, 2 at L = 2 (60 entries). The row and column engines of release 1.1
read each bank later, so more rows of the next group arrive before the read. The model fails a body if any
bank has one early entry less, and the RTL asserts that no row finds its early entry missing. At most 57
values are live at L = 4, but a row is written to all banks in one cycle, so each bank must be sized for its
own worst case.

Results become words as follows. Pass 2 gives three complete words a column, X[c + 9d] of D0 and D1
for d = 0..2. Pass 1 holds the four results of DFT j until DFT j+1 gives the other halves. In pass 3
column k2 holds the results k = (21 k1 + 15 k2) mod 35, which are the k with k mod 7 = k2, so the
partner of an odd k is in the previous column. The pairing register holds the previous column (five
results), X[21] and X[7] of column 0, and X[34] of A until B completes the shared word. X[6] and
X[20] of column 6 pair with X[7] and X[21] of column 0. Their two words leave one cycle after column
6, read straight from the pairing register, in a cycle in which no column gives words at L = 2 and the
next DFT's column 0 gives none at L = 4, so that at most one word a cycle goes to a bank queue.

.. list-table:: Sizes, maximum over a body (``python3 model/schedule.py --lanes 2 4 6``)
   :header-rows: 1

   * - L
     - operand entries live
     - transpose values live
     - pairing results held
     - bank queue depth
   * - 2
     - 16
     - 54
     - 8
     - 1
   * - 4
     - 32
     - 57
     - 8
     - 2
   * - 6
     - 24
     - 60
     - 8
     - 6

The schedule does not depend on the data, so one body gives the exact maxima. Each bank queue has the depth
of this table, and the model fails a body with one word less. At L = 2 the queues hold one word, against
three in release 1.0, because columns at least two cycles apart spread the result words over more cycles.
The operand file keeps 48 entries although at most 32 are live. Its entry is the read position modulo 48,
and the half of a shared word that the next pass-3 DFT takes stays for many cycles, so the model finds an
overwrite with 40 entries at L = 4 and with 36 at L = 2.

At L = 6 two stage-A rows (pass 1) and two stage-B columns (pass 3) can start in one cycle, and each
bank queue takes two words a cycle. The RTL supports L = 2 and 4.

Timing of a pass
----------------

All offsets below are clock cycles and the RTL keeps them exactly.

.. list-table:: Pipeline offsets
   :header-rows: 1

   * - step
     - cycles
   * - body_loaded to the first read of pass 1
     - 2
   * - read request to the operand file entry (SRAM input register, SRAM, hub register, crossbar)
     - 4
   * - operand read address to the kernel input register (lane input register, row gather)
     - 2
   * - stage A, from the kernel input register (V)
     - ``ROW4_LATENCY``, ``ROW9_LATENCY`` or ``ROW7_LATENCY`` at L = 2, ``DFT4_LATENCY``,
       ``DFT9_LATENCY`` or ``DFT7_LATENCY`` at L = 4
   * - stage A output to the transpose buffer
     - 1
   * - last row in the transpose buffer to the first column read
     - 1, or later while stage B still reads the previous group
   * - column read to the next column read
     - at least ``COLUMN_INTERVAL`` at L = 2, at least 1 at L = 4
   * - column read to the rounded result, pass 2 (stage-B input register, stage B, rounding)
     - 1 + ``COLUMN27_LATENCY`` + ``ROUND_LATENCY`` = 10 at L = 2, 1 + ``TWIDDLE_LATENCY`` +
       ``DFT3_LATENCY`` + ``ROUND_LATENCY`` = 6 at L = 4
   * - column read to the rounded result, pass 3 (stage-B input register, stage B, rounding)
     - 1 + ``COLUMN5_LATENCY`` + ``ROUND_LATENCY`` = 7 at L = 2, 1 + ``DFT5_LATENCY`` +
       ``ROUND_LATENCY`` = 5 at L = 4
   * - rounded result to the bank queue
     - 1
   * - bank queue to the SRAM (queue pop, SRAM input register)
     - 2
   * - last write of a pass to the first read of the next
     - 3
   * - last write of pass 3 to passes_done
     - 2
   * - unload request to unload_data (UNLOAD_LATENCY)
     - 3

The latencies are constants of ``lane_pkg``. Stage A takes 1, 11 or 3 cycles at L = 2 and 1, 6 or 3 at
L = 4. A pass ends when 1,890 words have been written, and the next pass starts then, so the passes never
overlap in the store or in the lanes. The model checks that no transpose entry, pairing result, queued word
or result in flight is left at a pass end.

Throughput
----------

The schedule model gives the length of each pass, from its first read to its last write, and the cycles
from body_loaded to passes_done:

.. list-table:: Pass lengths in cycles (``python3 model/schedule.py --lanes 2 4 6``, commit a18aafe)
   :header-rows: 1

   * - L
     - pass 1
     - pass 2
     - pass 3
     - body_loaded to passes_done
     - bound 3 x 3,780 / L + 320
   * - 2
     - 1,901
     - 1,941
     - 1,929
     - 5,778
     - 5,990
   * - 2, release 1.0 (``--engines whole``)
     - 1,901
     - 1,924
     - 1,921
     - 5,753
     - 5,990
   * - 4
     - 955
     - 981
     - 973
     - 2,916
     - 3,155
   * - 6 (model only)
     - 641
     - 661
     - 655
     - 1,964
     - 2,210

The passes read 1,892, 1,890 and 1,890 cycles at L = 2 and 946, 945 and 945 at L = 4. At L = 2 passes 2
and 3 take 17 and 8 cycles more than in release 1.0, for the longer engine latencies and the spacing of
the columns. The core testbench (``tests/core/run_core.py``, with ``--lanes 2`` for L = 2) measured the
model's 5,778 and 2,916 cycles on every case of ``tests/cases`` at commit a18aafe.

With 1,890 cycles of load, 1,890 of unload and the three-cycle unload latency, the model estimates 9,565
cycles from the first load word to the last carrier at L = 2 and 6,703 at L = 4, against bounds of 9,770
and 6,935. The core testbench measured 6,700 at L = 4, as in release 1.0. The top-level testbench's
workload run at commit a18aafe gives a body latency of 9,566 cycles and a body interval of 9,568 at L = 2
(release 1.0: 9,541 and 9,543), against the bound of 9,770 and the 12,600 cycles that 48 channels need.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
     - Cells at L = 2
   * - through pipeline
     - ``thru_pipe``
     - two register stages for the 288-bit bus, data clock-gated by valid
     - 869
   * - loader
     - ``sample_loader``
     - stream framing and errors, position counters, word packing
     - 287
   * - body store
     - ``body_memory``, ``sram_256x64``
     - SRAM wrappers, key, bank and address functions, crossbar, bank write queues, load and
       unload ports
     - 6,877
   * - sequencer
     - ``pass_sequencer``
     - pass, group and kernel schedule, read addresses, pass-1 carries
     - 866
   * - operand file
     - ``operand_file``
     - 48 complex entries, L write ports from the crossbar, L read ports with registered addresses
     - 5,249
   * - lanes
     - ``lane_array``, ``row_engine``, ``column_engine`` and the kernels
     - row gather, stage-A and stage-B engines (section Lane engines), transpose buffer, rounding,
       saturation, overflow, result pairing
     - 47,787
   * - unloader
     - ``carrier_unloader``
     - output-map counters, SI diversion, data-carrier packing, output buffer
     - 2,854
   * - SI unit
     - ``si_decoder``
     - burst buffer and association rule, weighting, Walsh correlation, decision and margin
     - 5,698
   * - control
     - ``apb_registers``, ``cdc_apb_to_core``, ``cdc_core_to_apb``, ``reset_sync``, ``sync_2ff``
     - APB registers, the two crossings, reset synchronizers
     - 588
   * - core glue
     - ``body_core``
     - the core's own logic between its units
     - 869
   * - top level
     - ``body_demod``
     - the top's own logic and the count gate
     - 984
   * - total
     -
     -
     - 72,928

The counts are those of the flow's synthesis (``make synth``) of commit a18aafe at L = 2, grouped by
unit, with no scan, clock tree or repair. Synthesis itself reports 72,938 cells, ten more than the
grouping finds. Release 1.0 had 88,482 cells (run 08). Every unit has its own clock gate, whose enable
includes the domain's reset, and each part of the row and column engines has one more (section Clock
gating).

Size and choice of L
--------------------

The plan sized the block at about 50,000 cells with L = 4. Release 1.0 synthesized to 91,606 cells at L = 4
and 84,863 at L = 2 (run 01) and was signed off at L = 2 with 88,482 cells (run 08), of which the lanes
held 58,135 (run 10). Each of its whole-row engines worked in one pass only. Release 1.1 folds the lane
engines at L = 2 and keeps them whole at L = 4 (section Lane engines):

.. list-table:: Standard cells of the flow's synthesis (``make synth``) of commit a18aafe
   :header-rows: 1

   * - L
     - lane engines
     - cells
     - lanes
     - body store
     - operand file
     - synthesis estimate of the 918.58 ps period
   * - 2
     - row and column engines
     - 72,928
     - 47,787
     - 6,877
     - 5,249
     - missed by 6 ps
   * - 4 (``FLOW_PARAMETERS=LANES=4``)
     - whole-row
     - 92,680
     - 64,561
     - 9,378
     - 5,060
     - missed by 8 ps

L is 2, the value nearer the planned 50,000. The locked cell ceiling is 100,000. The counts are grouped by
unit, and synthesis itself reports ten cells more in each build (72,938 and 92,690). The estimates include
wires, the clock tree and port buffers. The latest path runs inside the 7-point kernel's output stage at
L = 2 and inside a pass-2 3-point column kernel at L = 4.

Release 1.1 aimed at 66,000 cells at L = 2, and the 72,928 cells miss that by 6,928. Most of the lanes'
cells are in the two engines, which count 32,653 with fixed borders around the engines and kernels
(``make unit-cells`` at commit a18aafe):

.. list-table:: Cells of the lane engines at L = 2 with fixed borders
   :header-rows: 1

   * - Engine or part
     - Cells
     - What limits it
   * - row engine
     - 16,859
     -
   * - 7-point kernel
     - 7,422
     - kept whole, because its eight constant products cost less than general products shared over the
       row (commit a18aafe), though it works in 29% of pass 3
   * - 3-point kernels of the rows and of the columns
     - 1,532 and 1,829
     - one each, working in 67% of pass 2
   * - 4-point kernel
     - 946
     - exact, pass 1 only
   * - own logic
     - 5,124
     - the three constant W9 products, the row, twiddle and column registers, the held rows and columns and
       the output selection
   * - column engine
     - 15,794
     -
   * - eight general products
     - about 930 each
     - 22-bit operands by any 16-bit coefficient in two stages, with registered operands and coefficients,
       working in 67% of pass 2 and 80% of pass 3
   * - 3-point kernel
     - 2,044
     - 20-bit inputs
   * - own logic
     - 6,475
     - operand and coefficient selection and registers, the row-0 delay and twiddled rows of pass 2, the
       5-point operands, sums and outputs, the result hold

A second fixed-border build of the same RTL, in which synthesis settled on another effort level, gave 17,239
cells for the row engine and 15,939 for the column engine, so these counts hold to about 2%. The rest of the
lanes holds the row gather, the transpose buffer with its 68 entries, the twelve rounding instances and the
pairing. The body store's bank queues of one word instead of three (section Transpose buffer and pairing)
took it from 12,083 cells in release 1.0 (run 10) to 6,877.

The model gives the share of each pass's kernel cycles (1,890 at L = 2) in which an engine part works:

.. list-table:: Busy share of the engine parts at L = 2 (``python3 model/schedule.py --lanes 2 --busy``)
   :header-rows: 1

   * - Part
     - pass 1
     - pass 2
     - pass 3
   * - row engine, 4-point
     - 0.500
     - 0
     - 0
   * - row engine, 3-point kernels
     - 0
     - 0.667
     - 0
   * - row engine, W9 products
     - 0
     - 0.444
     - 0
   * - row engine, 7-point
     - 0
     - 0
     - 0.286
   * - column engine
     - 0
     - 0.667
     - 0.800

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Uncertainty, hold / setup
   * - ``clk_core``
     - ``clk_core``
     - 1,088.64 MHz (918.58 ps); the faster grade 1,209.6 MHz (826.72 ps)
     - 8 / 30 ps
   * - ``clk_apb``
     - ``clk_apb``
     - 100 MHz, asynchronous to ``clk_core``
     - 300 / 300 ps

``clk_core`` runs at 144 times the 7.56 Msps symbol rate, or at 160 times in the faster speed grade of
release 1.4. One layout serves both grades: it is built at the faster clock and signed off at each.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
200 MHz (5.0 ns) from the tester with ``scan_en`` and ``test_mode`` at 1. In
``func`` both are 0.

Each reset pin is sampled by ``reset_sync``, two flops without an asynchronous
clear in the pin's own domain, so that both the assertion and the release of
the reset are launched by the domain clock and are timed to every flop. All
flops use the synchronized reset synchronously, and the clocks run during
reset. ``test_mode`` selects the pin instead of the synchronizer, in
``reset_select``, which is built from library cells (two AOI22 and an
inverter) so that synthesis keeps the selection as written and the timer sees
``test_mode`` = 0 close the pin's path. Every unit's clock gate has the
domain's reset in its enable, so every branch is clocked while the reset is
asserted. The APB read-data and error registers take the synchronizer's
output in both modes, so that ``rst_apb_n``'s path through the bypass ends at
the synchronizer and not on the read data's input, which needs most of the
300 ps of ``clk_apb`` hold padding. They take it only while ``apb_psel`` is 0:
a transfer whose setup cycle ends at the edge at which the reset takes effect
has its response loaded at that edge, and it keeps that response while its
access phase waits through the reset.

The core also synchronizes ``rst_apb_n`` into ``clk_core`` (``sync_2ff`` in
``cdc_apb_to_core``), and until it sees the pin released the core side of the
APB-to-core handshake loads nothing and keeps its acknowledge, so that either
reset may be released first. ``rst_apb_n`` is therefore an asynchronous input,
bounded by the crossings' 800 ps from the pin to the two first stages.

In the APB domain the read data, CTRL.enable, CHAN_COUNT and the status word
are loaded through clock gates of their own rather than through hold
multiplexers. A register that holds its value through a multiplexer has a
path from its own output back to its input, and with the 300 ps hold
uncertainty of ``clk_apb`` each such bit needs about 300 ps of delay cells. The
status word has no reset at all, so that no APB-side path reaches it: a valid
flag, cleared by the APB reset and set by the first word that crosses, masks it
to zero until then, which reads as the reset value did.

The two domains meet only in three places: the APB-to-core handshake (enable,
channel count and the clear pulse), the core-to-APB handshake (status and
counts) and the reset synchronizers. Both handshakes use a request that is
synchronized by ``sync_2ff`` and held data that is sampled only after the
synchronized request has changed. The first stage of ``sync_2ff`` has no reset
and samples in reset too, so that its input carries the crossing path alone;
the second stage takes the reset. Each crossing path is bounded by
``set_max_delay`` of 800 ps with the hold check removed, so that the held data
settles long before the two-flop delay of the request. After a core reset the
core-to-APB request stays low and its held data unchanged for 64 ``clk_core``
cycles, more than five APB periods, so that an APB capture in flight at the
reset completes on unchanged data before a new snapshot is loaded.

The through pipeline has no reset and copies the bus in every cycle, also while
the core is in reset, so that a core reset never drops a beat of the
neighbour's write path.

Scan
----

Full scan with 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). The
``clk_apb`` flops are on chains of their own, so that no chain crosses a clock
domain. Flops are swapped to scan flops after the floorplan and stitched by
location after the first global placement. Clock gates take ``scan_en`` on
their test pin. ``scan_out`` is tied low in the RTL and is driven by the
chains after stitching.

Once the clock tree stands, the 15 core chains are stitched again leaf by
leaf: each chain takes the flops of one clock leaf before it moves to the
next, in bands from the west edge, so that a shift step meets the skew between
two leaves only at a leaf's edge. Stitched by location alone, neighbouring
flops sat on different gated branches up to 65 ps apart, and 3,077 hold
buffers padded the core chains (run 03). The APB chain's scan data passes an
AND gate with ``scan_en`` before each scan input, so that in ``func`` the scan
inputs are constant and carry no hold check under the 300 ps uncertainty of
``clk_apb``. In ``shift`` the gates pass the data, and ``clk_apb`` has 8 ps of
uncertainty there. Unguarded, the APB chain took 2,539 hold buffers (run 03).

Floorplan
=========

The die is a rectangle 3:2 wide to high, sized so that the cells and macros of the synthesized netlist
fill 52% of the core, in steps of eight rows. Release 1.3 has 220.32 um x 146.88 um for its 63,268
synthesized cells (51.3% at the start, run 20). Releases 1.1 and 1.2 had 223.56 um x 149.04 um for 72,928
cells (52.0% at the start and 60.6% after scan, clock tree, hold and timing repair in run 12), and release
1.0 had 239.76 um x 159.84 um for 88,482 cells (51.6% and 58.5% in run 08). The eight SRAMs (16.72 um x 42.0 um, pins on one long edge
on M4) stand in four pairs, one pair in each corner of the core, flush with the core edges. The two SRAMs
of a pair face each other across a 20 um channel, with orientations MY and R0, so that both pin edges face
the channel, which opens toward the middle of the die. The channels carry soft placement blockages, so
that the channel is left to the SRAM pins' wiring. The crossbar slice of each pair, its queue and bank
registers, its SRAM wrappers and the logic that feeds only them, stands at the channel's mouth, where its
wires to both SRAMs are equally short. In release 1.0 the placer was not held there and gathered the body
store's logic between the north pairs.

This leaves a cross of free area. Its centre holds the hub: the operand file, the lane array and the
crossbar's lane side. The west arm holds the loader, the APB registers and the crossings next to their
pins, and the east arm the unloader and the SI unit. The through bus has its pins in the middle of the
north and south edges at the same x positions. Its first stage stands at the north edge and its second
at the south edge, and the register-to-register hop crosses the die over the hub on M7.

Global placement holds each of these places in a region of its own (``flow/unit_regions.tcl``): one for
each crossbar slice at its mouth, the width of its pair; one for each arm beside its edge; the operand
file at the core's centre with the sequencer north of it; and a band for each through-pipeline stage at
its own edge under its pins. The members are found by their hierarchy names, and each region is sized
from its cells' area at the placement density of 60%. The lanes and the crossbar's lane side stay free.
The regions are removed after the timing-driven global placement (``flow/release_regions.tcl``), because
a region keeps every other cell out, and the legalizer would push the repair and clock buffers of its
own nets to its edge. Run 12 left the through pipeline free, and the placer put both stages side by side
near the north edge, so its hop took hold padding on 232 bits; the bands came in after it.

Pins are placed by interface: ``thru_in_*`` north and ``thru_out_*`` south, the sample and channel-value
streams, APB, clocks, resets and scan on the west edge between the SRAM pairs, and the carrier and SI
streams on the east edge.

Signal routing uses M1 to M7. The block's grid uses M1 and M2 rails, M5 and M6 straps, and M7 straps
that are the block's supply pins. The chip's grid on M8 and M9 lands on the M7 straps, so the drop
analysis feeds each rail at the crossings of the block's M7 straps with the chip's M8 straps at the
pitch given in the integration notes. The SRAM grid is joined by M5 straps over the macros. The vias
between M6 and M7 use a cut pitch of 0.078 um, which keeps the via spacing rule.

Spare cells
-----------

From release 1.2 the base layout carries spare cells, so that a functional fix after tape-out can be made
in the metal layers alone. They are added after the taps (``flow/spare_cells.tcl``), as physical additions
like the taps, so the synthesized netlist and the starting utilization stay those of release 1.1. A
cluster stands at each point of a 16 um grid over the core whose rows are clear of the SRAM halos, the
unit regions, the channels and the port bands included: 93 clusters, 1,330 cells, 1.6% of the placed
cells.

.. list-table:: Contents of a cluster
   :header-rows: 1

   * - Cells
     - Use
   * - Two ``SDFHx1`` scan flip-flops
     - new registers; their ``CLK``, ``SE`` and ``SI`` are wired, so a change rewires only ``D`` and ``QN``
   * - ``NAND2x1``, ``NOR2x1``, ``AND2x2``, two ``INVx1``, ``BUFx2``, ``AOI21x1``, ``OAI21x1``
     - next-state and enable logic
   * - ``AO22x1``
     - a 2-to-1 multiplexer with one of the inverters, since the library has no multiplexer cell
   * - ``TIELOx1``, one for every eight inputs
     - ties every spare input low
   * - Six ``HB4xp67`` a flop, in the APB arm's clusters only
     - hold delay for a new ``clk_apb`` endpoint, which needs about 273 ps at FF under the 300 ps hold
       uncertainty, where a metal-only change can add no cell

The cells are RVT. Their flops hang on the clock ports' own nets before the tree is built, ``clk_core``
everywhere but in the two clusters of the APB arm, which take ``clk_apb``, so the tree balances them with
the registers. They are stitched into the scan chains by location like every other flop. Spare cells are
placed fixed and marked do-not-touch, so that no repair or removal step resizes, moves or removes them;
the marks come off the flops only for the chain stitching and the tree. Their outputs float, except the
flops' scan outputs. The floorplan check holds the grid, the contents, the tie-offs, the clocks and the
reach: every cell of the design lies within 32 um of a cluster along the axes.

Clock tree
----------

``clk_core`` enters at the west edge and is built on M5 and M6. Each unit's clock gate drives its own
branch. The SRAM clock pins are taken off the net before tree synthesis, so that the tree builder does
not put them on a macro tree of their own, and each is then driven by a buffer beside the pin, fed from the
tree net whose arrival comes nearest to 80 ps ahead of the registers that talk to that SRAM. Hung on the
nearest leaf instead, the SRAM clocks arrived up to 150 ps late. The SRAM's own hold time is large and
its inputs need hold at every corner, while its input and read paths keep over 380 ps of setup slack at
SS, so the lead takes hold padding off its inputs at no cost. ``clk_apb`` has a tree of its own.

After the tree the constraints are read again, because the port budgets count from the mean clock arrival
at the port registers, and setup is repaired at the slow and fast corners. Hold is repaired once, after
global routing, with a margin of 10 ps. Padded after the tree, on that stage's estimate of the leaf
wires, the clock-to-clock hold paths kept up to 60 ps more slack than they needed once routed (run 05).
Until release 1.1 the repair also kept slack in hand past the margin at every end that it padded, which
with both corners in its session put five or six buffers on each through-bus input bit; from release 1.2
it pads to the margin and no further (run 15).
Shift-mode hold is repaired from a flow constraint file that leaves ``scan_en`` and ``test_mode`` free.
After detailed routing a repair on extracted wires takes setup and hold to 3 ps of margin, routes the
changed nets again and keeps a round only if it gains.

Power and IR drop
-----------------

The drop run takes the power of the testbench's workload run on the final netlist with extracted
parasitics. Each SRAM must carry 3 mW in it. The SRAM view already charges its clock energy and leakage:
on the workload each instance gives 3.03 to 3.14 mW (2.90 mW internal, 0.13 mW leakage and 0.01 to 0.12 mW
switching), which is already at least 3 mW. The configured ``macro_mw``, which adds to each instance, would
be 3 mW less that figure, -0.08 mW on average, and the sign-off command takes no macro power of zero or
below, so none is set. The drop run therefore charges each SRAM 0 to 5% more than 3 mW, which is on the
safe side; the project's SRAM power check holds each instance to that band. At the faster grade the view
charges its clock energy 11% more often, 3.36 to 3.37 mW an instance (run 24), and the check's band
follows the clock. In the 128 x 64 derivative each macro is clocked only when accessed and gives 0.43 to
0.49 mW on the workload, so ``macro_mw`` adds 2.574 mW to each, 3 mW less the least-loaded instance; the
SRAM power check then holds every instance at 3 mW or more and the least-loaded one within 5% of it, and
the SRAMs' own workload power, the macro figure less 16 x 2.574 mW, is a goal of its own. These figures
rest on the typical-only SRAM view and are estimates.

RTL freeze
==========

The RTL of release 1.0 was frozen at commit e0fe353. The die outline is 239.76 um x 159.84 um (38,323 um2),
with a core of 235.44 um x 155.52 um. The last RTL changes before the freeze came from the runs: a further
pipeline stage in the kernels' long products (placement), a reset on car_index (four-state simulation) and
element loops for the lanes' whole-array copies (the sign-off rtl check). A later RTL change needs a reason
from a report, a review or a failing test, and is recorded with that reason.

Changes after the release 1.0 freeze, none of which changes the interface:

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Read data, CTRL.enable, CHAN_COUNT and the status word on gated clocks instead of hold multiplexers
     - hold padding report of run 03: 2,095 buffers on APB registers whose only hold path was their own
       multiplexer, 17 of them on the bounded status crossing path
   * - The status word without a reset, masked by a valid flag until the first word
     - run 06: the padding of the reset's path into the word again delayed the bounded crossing path
   * - The loader's and SI unit's clock-gate enables take their ready term from the state alone, the same
       function
     - run 05: setup at SS missed by 6.2 ps and 3.8 ps from ``smp_seq`` and ``chv_chan`` to the gate
       enables
   * - The first stage of ``sync_2ff`` without a reset
     - run 07: the padding of the APB reset's path into the first stage lay on the bounded crossing path
       (shift setup +75 ps)

Release 1.1
-----------

The RTL of release 1.1 was frozen at commit a18aafe after its first whole sign-off run (run 12), which
passed every check but the comparison with release 1.0's recorded figures. Its outline is 223.56 um x
149.04 um (33,319 um2) with a core of 219.24 um x 144.72 um, from 52% starting utilization at 3:2 on the
72,928 synthesized cells. The locked outline goal of 38,324 um2 holds. Later RTL changes follow the rule
above.

.. list-table:: RTL changes of release 1.1, none of which changes the interface
   :header-rows: 1

   * - Change
     - Reason
   * - At L = 2 a row engine takes the 4-, 9- and 7-point rows and a column engine the pass-2 and pass-3
       columns, each folded over several cycles and shared between the passes. L = 4 keeps the whole-row
       engines (commit 89714f5).
     - run 10: the lanes held 58,135 of release 1.0's 88,482 cells, and each whole-row engine worked in one
       pass only, at L = 2 in a quarter to two fifths of that pass's kernel cycles
   * - The column engine's eight two-stage general products are shared by the pass-2 W27 twiddles and the
       pass-3 5-point products (commit 89714f5).
     - run 10: the four W27 twiddle multipliers held 12,254 cells and worked in 11% of the kernel cycles
   * - The row engine turns its W9 twiddles by three constant complex products, one W9^2 product shared,
       and takes the 7-point rows on the whole-row 7-point kernel, in place of eight general products
       (commit a18aafe).
     - synthesis at L = 2: 76,069 cells with the row engine's general products (commit 89714f5), 72,928
       with the constant products
   * - Stage-B columns at L = 2 at least two cycles apart, and the stage-B input register loaded only with
       a column (commit 89714f5).
     - the column engine takes a column over two cycles and reads its inputs in both
   * - Early entries of the transpose banks at L = 2: 0, 0, 1, 1, 2, 2, 2, 3, 3 (commit 89714f5).
     - the schedule model with the engines' latencies and column spacing
   * - ``pass_start`` to the engines, which clear their phase flags on it, and a clock gate for each engine
       part enabled in reset, at a pass start and in its own passes (commit 89714f5).
     - the parts' clocks stop outside their passes, so no phase of an earlier or cut pass may wait in a
       part for its next pass
   * - Bank queues of one word at L = 2, and a queue pointer that allows one word (commit 89714f5).
     - the schedule model with the engines: one word a queue instead of three
   * - The engines' latencies and least spacings in ``lane_pkg`` (commits 89714f5 and a18aafe).
     - the lanes, the model and the engine tests take the engines' timing from there

Release 1.3
-----------

Release 1.3 is a new base with the same function, logical interface, clocks and pins as release 1.2. Its
standard cells draw less power, and release 1.2's reset-order fix is in its RTL. The power changes started
from run 18, which measured release 1.2's fixed layout on the workload by unit and cell class, and each
was measured in run 19; changes that gained nothing were dropped. The RTL was frozen again after them,
at commit 38a25d6, and later RTL changes follow the rule above.

.. list-table:: Changes of release 1.3
   :header-rows: 1

   * - Change
     - Reason
   * - The ``rst_apb_n`` pin is synchronized into ``clk_core`` by ``sync_2ff``, and until it is seen
       released the core side of the APB-to-core handshake loads nothing and keeps its acknowledge
       (``cdc_apb_to_core``), as release 1.2's metal-only fix did.
     - design review R6: either release order must be allowed in the base
   * - The test-mode reset bypass of ``reset_sync`` is built from library cells in ``reset_select``, and
       the synchronizer flops store the pin's level.
     - release 1.2: synthesis merged the bypass into the APB reset gates, so the timer could not see
       ``test_mode`` = 0 close it and ``rst_apb_n`` needed false paths to 259 endpoints
   * - Synthesis gates every register enable shared by four bits or more (not an RTL change; the
       synthesis script).
     - run 18: flip-flops drew 11.76 mW of the standard cells' 26.15 mW, on clocks that the unit gates
       pass in 59.6% to 98.6% of the cycles while most registers hold; run 19: 20.56 mW in all
   * - The SRAMs' write data registers keep the body store's gate.
     - run 19, trial 1: behind gates of their own they took the SRAM clock's lead away, and 520 hold
       buffers went onto the SRAM pins

The gates took 688 um2 off the synthesized area, more than the window in which 52% starting utilization
keeps release 1.2's outline, so release 1.3 has a new abstract from 52%: 220.32 um x 146.88 um (32,361
um2) with a core of 216.00 um x 142.56 um. The pins keep their edges, order, layers and shapes, and the
integration notes give the change table. The spare cells keep their scheme on the smaller core: 84
clusters, 1,204 cells.

Release 1.4
-----------

Release 1.4 adds a faster speed grade, ``clk_core`` at 1,209.6 MHz (826.72 ps), with the same function,
logical interface, modes, ``clk_apb``, scan shift and pins as release 1.3. It is a new base: one layout,
built at the faster clock and signed off twice, against the specification's limits at 1,088.64 MHz and
against the grade's limits (``signoff/body_demod_fast_grade.limits.toml``, the project's own file). The
grade's limits equal the specification's but for the ``clk_core`` period in ``func`` and a bound of 800 ps
on crossings and asynchronous inputs, which the constraints now use in both grades. The port budgets stay
in ns, so ``thru_in`` leaves 336.7 ps from pin to first stage and the streams 426.7 ps at the faster grade.

Release 1.3's RTL and scripts at 826.72 ps missed by 56.9 ps after the clock tree, on 282 endpoints in
every stage of the engines' kernels (run 23). The misses came from how synthesis had built the kernels'
sums, as ripple adders that met its estimate, which counted no on-chip variation, so the sums were
rebuilt by synthesis before any stage was added. The cuts that were priced for the engines (2,320
registers, about 1.5 mW at 1,088.64 MHz) were not needed, so no kernel latency changed: the body latency
stays 9,566 cycles and the interval 9,568, the schedule model, the pass sequencer, the transpose buffer and
the bank queues are as in release 1.3, and the operand-file read stays one cycle from the registered
address to the lane input register. The RTL was frozen again after the changes below, at commit c6037c5,
and later RTL changes follow the rule above.

.. list-table:: Changes of release 1.4
   :header-rows: 1

   * - Change
     - Reason
   * - The SI unit's burst buffer is clocked through nine gates, one for each group of four entries, in
       place of one gate for all 36 (``si_decoder``).
     - run 23: the single gate sat near the tree's root, so its enable from the channel-value ports
       missed by 26.1 ps at 826.72 ps, since the port budget stays 370 ps
   * - The APB read-data and error registers and their clock gate take the reset synchronizer's output in
       both modes (``apb_registers``, ``reset_sync``).
     - design review S1: ``rst_apb_n``'s path through the test-mode bypass ended on the read data's
       input, and its bound left the hold repair too little room there (run 20)
   * - Synthesis derates its estimate by 5% and aims at 96% of the period (not an RTL change; the
       synthesis script).
     - run 23: without the derate that the constraints apply, synthesis built the kernels' sums as
       ripple adders that missed by up to 57 ps after the tree
   * - The setup repair runs at the router's higher effort with speed priced at 10% of area for 1% of the
       period (not an RTL change; ``tools/repair_settings.tcl``).
     - run 23: the default price, set for cores short of room, left -44.8 ps where this closed every end
   * - The crossing and ``rst_apb_n`` bound is 800 ps in both grades (constraints).
     - the bound stays below one ``clk_core`` period of the faster grade, as 900 ps was below 918.58 ps

Release 1.5
-----------

Release 1.5 adds a derivative for a chip whose memory list has the platform's 128-word by 64-bit SRAM,
``fakeram7_128x64``, and not the 256-word one. It is the same block, with the same function, logical
interface, pins, modes, clocks and port budgets, signed off at 1,088.64 MHz against the specification's
limits (``signoff/body_demod_128x64.toml``); only the body store's banks change. It is a second layout
from the same tree (``make LAYOUT=128x64``), built at 918.58 ps, and release 1.4 stays the eight-SRAM
block at both grades with its sources and layout unchanged: rebuilt with the scripts of release 1.5,
release 1.4's netlist and DEF are the same byte for byte.

Each bank is two macros behind a wrapper with release 1.4's bank ports, ``rtl/derivative_128x64/
sram_256x64.sv``, which ``design_128x64.json`` names in place of ``rtl/sram_256x64.sv``. Address bit 7
selects the macro and bits 6:0 the word, so the upper macro holds words 128 to 242 and every access
touches one macro of one bank; the banking, masks, queues and sequencer are unchanged, and the schedule
model checks one access a macro and cycle. No stage is added: the body latency stays 9,566 cycles and the
interval 9,568. The RTL was frozen again after the changes below, at commit 68ab6b7, and later RTL changes
follow the rule above.

.. list-table:: Changes of release 1.5
   :header-rows: 1

   * - Change
     - Reason
   * - Each macro's clock goes through a clock gate of its own, enabled by the registered bank enable and
       address bit 7; chip and write enables reach only the addressed macro. The gates' test pins are tied
       low in the RTL and take ``scan_en`` in the layout's scan swap, as synthesis's gates do.
     - the view charges 2.69 pJ of clock energy a cycle whatever the chip enable: sixteen free-running
       macros would draw about 48.7 mW, gated they draw 7.3 mW on the workload (run 28, estimate)
   * - A select register in each bank, loaded from address bit 7 when the bank reads, drives the 2:1 read
       select in front of the store's read register.
     - design review D4: the bank address register follows the write queue while the bank idles
   * - Each bank's macros stand one above the other in its 256 x 64 site, 2.16 um apart, with the same
       orientation (layout, ``SRAM_STACK`` and ``SRAM_STACK_GAP``).
     - run 27: a flipped lower macro had its pins off the M4 tracks, and abutting macros left routing
       violations at the upper macro's lowest pins
   * - A clock buffer between each gate and its macro's pin, and the gate hung on the register tree's
       tap for the lead (layout, clock-tree hooks).
     - design review D1 and D2

The derivative's first synthesis gave 52.2% starting utilization in release 1.4's core, so the outline,
pins, straps and feed points are release 1.4's and the derivative is a drop-in replacement (review D3).
The SRAM pins lead their bank registers by 46.5 to 56.3 ps at SS, as release 1.4's do (50.1 to 56.5 ps),
short of the hooks' 80 ps target, and need no hold padding. The gates' wires load the store's tree root,
which clocks the store's registers later than release 1.4 and adds hold padding on paths into them
(run 28).

Release 1.6
-----------

Release 1.6 is a new base with release 1.4's function, logical interface, pins, outline, modes, clocks,
port budgets and grades, in which the eight 256 x 64 macros are clocked only in the cycles that access
them. In release 1.4 their clocks ran on every edge, and the view charges 2.69 pJ of clock energy a cycle
whatever the chip enable, so the eight macros drew 24.35 mW of the block's 45.4 mW on the workload at
1,088.64 MHz (run 24, estimate). Both layouts also take their SRAM clocks from a branch of their own
instead of the store's register tree. No stage is added, so the body latency stays 9,566 cycles and the
interval 9,568. The RTL was frozen again after the changes below, at commit e61fd81, and later RTL
changes follow the rule above.

.. list-table:: Changes of release 1.6
   :header-rows: 1

   * - Change
     - Reason
   * - In the base's bank wrapper the macro's clock goes through a clock gate of its own, enabled by the
       registered bank enable that drives the chip enable. The gate's test pin is tied low in the RTL and
       takes ``scan_en`` in the layout's scan swap, as in the derivative.
     - the macros' clock energy on idle cycles; each bank is accessed in about 22% of the workload's
       cycles
   * - In both layouts the macro gates take the store's ungated clock, the input of the store's clock
       gate, through a second clock port of the bank wrapper (``ungated_clk``); the derivative's select
       registers stay on the store's gated clock. An assertion in the body store states that every bank
       enable holds the store's gate open, so the macros see the same edges as before.
     - design review C1: a branch that starts below the store's gate puts the SRAM pins behind their
       bank registers, and hanging the gates on the store's gated root clocked the derivative's store
       registers 46 ps after the port registers (run 28)
   * - The SRAM clock branch (layout, clock-tree hooks): a root buffer at the store gate's input, a buffer
       halfway to each corner's macros, and each macro's gate and pin buffer beside its clock pin, sized
       for a lead over the bank registers of 75 ps at SS in the base and 60 ps in the derivative. Where
       the tree clocks the bank registers ahead of the port registers, a buffer after the store's gate
       brings them to 12 ps after the port registers' mean at SS.
     - design review C1 and C3, and run 31: the lead that keeps the SRAM inputs out of hold padding at
       FF

Release 1.7
-----------

Release 1.7 adds a third layout of release 1.6's base for a chip that gives the block a square slot, with
the same neighbours on the same sides (``make LAYOUT=square``). Its netlist is a copy of the base's,
closed at the base's 826.72 ps and signed off at 1,088.64 MHz only (``signoff/body_demod_square.toml``),
so the RTL, function, interface, modes, clocks, port budgets and latency are the base's and only the
outline's effect shows against it. The specification's 3:2 aspect is the one target that changes: the
square's 1:1 is named in its own configuration, and the outline check still holds every other layout to
3:2.

The floorplan script sizes the square by the same rule, 52% starting utilization with rows in groups of
eight. With the base's 16,099 um2 of cells and SRAMs it picks a core of 174.96 um (52.6%) over 177.12 um
(51.3%), a die of 179.28 um a side. The SRAM pairs stand in the core's corners as in the base. That leaves
a column of 68.1 um between the pairs of each edge, which takes the through bus's 289 pins at the base's
pitch of four M5 tracks, and a band of 91.0 um between the upper and lower pairs for the operand file,
the lanes and the two arms. Macro sites, unit regions, pin segments, the spare-cell grid and the supply
straps are derived from the outline by the same scripts. Pairs set in from the core's edges by 17.28 um,
which shorten the far corner's SRAM read wire, were tried beside the corners and left the lanes' kernels
4 to 8 ps worse with twice the congestion (run 34).

The SRAM clock branch is the base's with the same lead target, 75 ps at SS, which leaves each SRAM input
24.6 ps or more of hold slack at FF before any padding in the square (run 34). The tree clocks the through
bus's input registers no later than the ``clk_core`` port registers' mean at FF without a setting of its
own, since the square's floorplan brings them in line (run 35).

Release 1.7 also mends two faults in all three layouts, which are built again from the mended sources.
The RTL was frozen again after the first, at commit 4268cbe.

.. list-table:: The mends of release 1.7
   :header-rows: 1

   * - Change
     - Reason
   * - ``apb_pready`` is registered from the product of the APB reset synchronizer's two stages, so it is
       0 only in the cycles that end at an edge at which the APB flops take the reset.
     - Taken from the first stage alone, it fell one edge early, and a transfer whose access cycle ended
       at the reset's first edge got a wait state and completed after the reset.
   * - The ``rst_apb_n`` bound of 800 ps counts from the pin to the two first stages without the capture
       clock's arrival (``-ignore_clock_latency``) in both modes and in the layout's constraints. The
       block's Liberty view gives the pin setup arcs from each clock's edge at the pin, so they equal the
       flat requirement less the first stage's clock arrival, and the view check holds them to that.
     - Counted with the arrival, the bound let the pin's path into the ``clk_core`` synchronizer take
       about 1.1 ns at SS.
   * - Where every delay buffer after the store's clock gate would clock the bank registers more than
       12 ps after the port registers at SS, the clock tree stage takes the least overshoot up to 19 ps.
     - The derivative's rebuilt tree needed 12.3 ps.

Release 1.8
-----------

Release 1.8 is release 1.7 with one mend in all three layouts, which are built again from the mended
sources. Interface, pins, outlines, straps, modes, port budgets, grades and latency are release 1.7's. The
RTL was frozen again at commit d9379c9, the mend itself.

.. list-table:: The mend of release 1.8
   :header-rows: 1

   * - Change
     - Reason
   * - The APB read-data and error registers take the synchronized reset only while ``apb_psel`` is 0,
       and their clock gate opens on the same terms, so no hold multiplexer is added
       (``apb_registers``).
     - Cleared at every edge of the reset, the response of a transfer whose setup cycle ended at the edge
       at which the reset took effect was lost while its access phase waited through the reset, and the
       transfer completed after the reset with read data 0 and no error, with ``test_mode`` at 0 and at 1.

With ``apb_psel`` at 0 at one edge or more of a reset, which is the APB bus's state while its master is in
reset, the response is cleared as before; a master that holds a transfer's access phase through a whole
power-up reset leaves it unknown, as it leaves the transfer itself unspecified.

Release 1.2
-----------

Release 1.2 keeps release 1.1's RTL, outline, pins and straps, adds the spare cells to the base layout and
makes one functional change as a metal-only change on the signed-off base layout. The base's RTL and scripts
stayed as they were, so that ``make`` rebuilt the base database exactly, and the change was a patch that
``make eco`` applied to a copy of the sources. The patch, its stage and its sign-off configuration stay in
release 1.2's commit, d6517b6; release 1.3 has the change in its RTL.

.. list-table:: The change of release 1.2
   :header-rows: 1

   * - Change
     - Reason
   * - The ``rst_apb_n`` pin is synchronized into ``clk_core`` by two flops that the core reset clears.
       Until the pin is seen released, the core side of the APB-to-core handshake loads nothing and keeps
       its acknowledge. The pin is timed as an asynchronous input in both modes.
     - design review R6: a core that leaves reset before the APB domain has taken its own loads an
       unknown request; forcing the request low instead would drop the acknowledge early and load a word
       twice after a short APB reset (review row E4)

The change was made from spare cells: the nearest free core-clocked cluster gave the two flops, an inverter and a NOR2 for the first stage's input, an AOI21 for the second's, an
inverter for the released level, and an AO22 that handed the core side its own acknowledge as the
request until the pin was seen released. With the acknowledge as the request the core side neither loads
nor changes the acknowledge, which is the frozen state the RTL describes. The pin's input buffer also
moved from the end of the base's hold padding to the pin, because the pin had no hold check then and the
padding alone would have used up the 900 ps bound.

Verification
============

The specification and the reference model came before the RTL, and every layer below compares the
design with the model or with a rule of this document. A check that cannot run fails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Command
     - What it shows
   * - Reference model
     - ``python3 -m pytest -q model``
     - Kernels and the 3,780-point path against floating-point DFTs, the SI decode, the vectors, and
       each check failing once on an injected fault
   * - Schedule model
     - ``python3 model/schedule.py --lanes 2 4 6``
     - For every cycle of a body at L = 2, 4 and 6: no bank accessed twice, no slot written before it
       is read, the engines' least spacing, nothing of a pass left in the lanes at its end, the sizes of
       the operand file, transpose buffer, pairing register and bank queues, the data against the
       reference model, and the cycle count against the bound
   * - Vectors
     - ``python3 model/make_cases.py --check``
     - The committed vectors equal a fresh run of the generator
   * - Kernels
     - ``python3 tests/kernels/run_kernels.py``
     - Every kernel bit-exact against the model on random and full-scale vectors, latency included
   * - Engines
     - ``python3 tests/kernels/run_engines.py``
     - The row and column engines of L = 2 through passes in every order, cut passes and resets, at the
       least and at irregular spacing, every output bit-exact against the model's kernels at the
       latencies of ``lane_pkg``
   * - Core
     - ``python3 tests/core/run_core.py``
     - ``body_core`` bit-exact on every case, back to back, with the cycle count of the schedule model
   * - Stream and control units
     - ``sh tests/units/run.sh``
     - APB map, crossings under random resets of either domain, framing errors, SI decode, and
       transfers at the APB reset's edge: ``apb_pready`` in every cycle, the edge at which each transfer
       completes, and the response of a transfer whose setup cycle ends at the edge at which the reset
       takes effect, with ``test_mode`` at 0 and at 1; the script builds the RTL with release 1.6's ready
       and with release 1.7's response and requires the test to fail on each
   * - Clock gating
     - ``sh tests/units/run.sh``
     - Every unit's gated clock runs in reset and while the unit works, and stops while it is idle
   * - Top-level testbench
     - the sign-off bench check
     - The runs below, written from the interface specification

The top-level testbench is self-checking. It reads the expected carriers and SI results that the
model wrote into ``tests/cases`` and checks every output in the first cycle after each reset.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=single``
     - One body: every carrier beat, ``car_index`` and the SI result
   * - ``+test=workload``
     - Back-to-back bodies with different data on rotating channels, input kept full; prints the
       figures ``lanes``, ``body_cycles`` and ``body_interval`` and gives the activity for power
   * - ``+test=stalls +seed=1``
     - Random stalls on the sample, channel-value, carrier and SI streams
   * - ``+test=core_reset``
     - A core reset alone in mid-traffic and an access on every port in the first cycle after it
   * - ``+test=apb_reset``
     - An APB reset alone in mid-traffic and an APB access in the first cycle after it
   * - ``+test=idle_reset``
     - A core reset while the units are idle, every output checked in the first cycle after
   * - ``+test=malformed``
     - Short, long and mistagged sample bodies and bursts, the counts, and a body that decodes after
   * - ``+test=si_order``
     - A short burst followed by correct bodies on one channel: only the first result is missing
   * - ``+test=overflow``
     - A body that saturates: ``si_overflow`` and OVERFLOW_COUNT
   * - ``+test=apb``
     - Register map, reset values, ``pslverr``, a clear against an increment
   * - ``+test=thru``
     - Every through-bus beat exactly two cycles late, also across a core reset

The project's own checks cover the targets that the sign-off command does not measure. Each exits
non-zero on a miss or on an input it cannot read, and ``tests/checks_test.py`` shows each failing on a bad
input.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Target
   * - SLVT share
     - ``make check-slvt``
     - at most 32% of the standard cells
   * - Outline
     - ``make check-outline``
     - die 3:2 wide to high, sized from 52% starting utilization
   * - SRAM power
     - ``make check-sram-power``
     - each SRAM carries 3 mW in the sign-off drop run
   * - Four-state reset
     - ``make check-four-state``
     - no control output unknown from the first cycle after reset, from an all-unknown start, with
       ``rst_apb_n`` released first, ``rst_core_n`` released first and both released together, on the
       RTL and on the layout's netlist (``make check-four-state-netlist``)
   * - Handshake
     - ``tests/units/run_handshake.sh``
     - the APB-to-core handshake in every release order, with core resets alone and APB resets of
       the least length in every phase of a transfer; a mutant that drops the acknowledge and the
       crossing without the fix must fail
   * - Core resets in the status crossing
     - ``tests/units/run_core_reset.sh``
     - core resets of 1 to 200 cycles in every phase of a core-to-APB transfer: the held word unchanged
       until the APB side drops its acknowledge, every captured word whole; three mutants of the held
       word must fail
   * - Scan shift
     - ``make check-scan``
     - every chain of the stitched netlist shifts a pattern through in exactly its length
   * - Floorplan rules
     - ``scripts/check_floorplan.py``
     - utilization, keep-outs, pin sides, macro orientation, chains by clock domain, routing layers, and
       the spare cells' grid, contents, tie-offs, clocks and reach

The four-state check runs the RTL, or with ``check-four-state-netlist`` the placed netlist, once for each
reset order that the integration notes allow. The harness selects the order with ``+resets``:
``apb_first`` releases ``rst_apb_n`` after four ``clk_apb`` cycles and ``rst_core_n`` after 48
``clk_core`` cycles, and ``together`` releases both pins in one instant after four ``clk_apb`` cycles, as
one chip reset does. Both clocks run from the start. Each run then idles for 2,000 cycles and passes one
body through the block.

Assertions in the RTL stop a simulation on a bank accessed twice in a cycle, two words for one bank
queue in a cycle, an overflow of a bank queue, the operand file, the transpose buffer or the pairing
register, a pass-2 vector less than ``ROW9_INTERVAL`` cycles after the last, and two columns in
consecutive cycles at L = 2.

Clock gating
------------

From release 1.3 synthesis also turns every register enable that four bits or more share into a clock
gate of its own, 1,477 gates on 8,516 bits, below the unit gates. Such a gate takes the register's enable
exactly as the RTL writes it, with the reset term only where the register itself takes the reset, so a
register without reset (the crossings' held words, the status word) gets a gate with no reset term and a
core reset cannot reload a word that the other domain is capturing (design review P2). The SRAMs' write
data registers are left out, so that the body store's tree keeps the levels from which the SRAM clock pins
take their lead (P1). The gates' test pins take ``scan_en``. The equivalence proof carries the RTL's enables
to the netlist; the harness below checks the unit gates.

Each unit's clock gate is there to stop the unit's branch while the unit has nothing to do, and its
enable includes the domain's reset (section Units). A unit's gated clock must therefore run while its
domain is in reset and while the unit works, and must have no rising edge while the unit is idle. The two
data gates of the through pipeline and the burst and ring gates of the SI unit have no reset term and
open only for their data. The unit-test harness ``tests/units/gate_harness.sv`` checks the rule at the
output of each clock gate below, through hierarchical references into ``body_demod``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock gates
     - Runs in reset
   * - loader
     - ``loader.gate``
     - yes
   * - sequencer, body store, operand file, lanes
     - ``core.sequencer.gate``, ``core.memory.gate``, ``core.operands.gate``, ``core.lanes.gate``
     - yes
   * - unloader
     - ``unloader.gate``
     - yes
   * - SI unit
     - ``si.control_gate``
     - yes
   * - SI burst buffer and Walsh ring
     - ``si.burst_gate``, ``si.ring_gate``
     - no
   * - counts
     - ``counts_gate``
     - yes
   * - APB registers
     - ``registers.gate``
     - yes, in the APB reset
   * - through pipeline
     - ``thru.first_gate``, ``thru.second_gate``
     - no
   * - row engine parts (L = 2)
     - ``core.lanes.g_row_engine.stage_a.four_gate``, ``nine_gate``, ``seven_gate``
     - yes
   * - column engine parts (L = 2)
     - ``core.lanes.g_column_engine.stage_b.three_gate``, ``five_gate``, ``product_gate``
     - yes

The six engine part gates take ``clk_core`` directly, beside the lanes' own gate:

.. list-table:: Engine part gates
   :header-rows: 1

   * - Gate
     - Passes
     - Enable
   * - ``four_gate``
     - 1
     - ``rst | pass_start | (active & pass == 1)``
   * - ``nine_gate``
     - 2
     - ``rst | pass_start | (active & pass == 2)``
   * - ``seven_gate``
     - 3
     - ``rst | pass_start | (active & pass == 3)``
   * - ``three_gate``
     - 2
     - ``rst | pass_start | (active & pass == 2)``
   * - ``five_gate``
     - 3
     - ``rst | pass_start | (active & pass == 3)``
   * - ``product_gate``
     - 2 and 3
     - ``rst | pass_start | (active & pass[1])``

``pass_start`` opens every part gate at the start of every pass, so that the parts with phase flags clear
them then (section Lane engines). Besides the unit rule, the harness checks each part gate by pass: its
clock must run in its own passes and at a pass start, and must have no rising edge in another pass outside a
pass start. It is seen to fail on a copy of the row engine whose 9-point gate takes ``active`` in place of
its pass term (``tests/cases/row_gate_stuck.sed``), and passes on commit a18aafe.

The APB-side register gates (``registers.response_gate``, ``registers.enable_gate``,
``registers.count_gate`` and ``status_crossing.target_gate``) are not in the harness. They open for a bus
access or a status word, and status words keep crossing while the block is idle, so the idle rule does
not apply to them as written.

The harness releases both resets together and counts the edges of each gated clock during the reset. It
then leaves the block idle, writes CTRL.enable, sends one body with its burst and eight through-bus
beats, and leaves the block idle again with enable set. It fails when a gate has no edge in reset (where
its enable has the reset term) or while the unit works, or any edge in either idle stretch of 3,000
``clk_core`` cycles.

An idle stretch starts once the last work has left the pipelines. The first starts 50 ``clk_apb`` cycles
after the reset pins rise, by which time the APB side has re-sent CTRL and CHAN_COUNT for its own reset
and for the core's request, within the 40 ``clk_apb`` cycles that the interface specification allows
(section Clock-domain crossings). The second starts 16 ``clk_core`` cycles after the SI result is
transferred. The SI unit loads the result only after the unload has ended, so that transfer is the last
of a body, and after it only the counts take one more edge. The body store stops four cycles after its
last unload request (three hub stages and the bank enable register), and that request comes before the
last carrier beat.

The same harness is also built with a copy of ``body_memory.sv`` in which the clock request's bank queue
term is stuck at 1 (``tests/cases/memory_gate_stuck.sed``, the sign-off mutant 106 of run 04). That build must fail
with a body store clock edge in an idle stretch. ``tests/units/run.sh`` runs both, as the runs ``gates``
and ``gates_mutant``.

Mutant survivors
----------------

The sign-off mutant run on the RTL of commit 7a19643 left five survivors, numbered 1, 8, 12, 95 and 106
in its draw. Run 04, on the frozen RTL, left 1, 12, 95 and 106 again and drew another expression as
number 8, which was caught. The expression of mutant 8 no longer exists in that form, because the
kernels' long products were split into two halves afterwards. The whole sign-off run 08, on the RTL
with the gated APB registers, left the same four, drawn there as 1, 13, 95 and 107. No survivor changes
a port.

The mutant run on the first release 1.1 RTL (commit 89714f5) caught all 30 mutants of its general draw and
19 of the 20 of its control draw. The survivor, number 96 of the control draw, is the expression of mutant
95 in the same place, and the argument below holds for it unchanged. That run also drew the expression of
mutant 1 (as number 3), and the single-body test caught it. The argument for mutant 1 rests on release
1.0's single early entry in bank 6 at L = 2, which release 1.1 raised to two. The expressions of 12 and 106
were not drawn. The sign-off mutant run of run 12, on commit a18aafe, caught 29 of 30 and 19 of 20. Its
survivors are number 96 of the control draw, as above, and number 19 of the general draw, a stuck bit of
the column engine's general product below its rounding point. The mutant run of release 1.3 (run 20) left
two survivors of the same two kinds, number 20 of the general draw (bit 2 of a general product's sum in
``rounded_product``, below the rounding point) and number 96 of the control draw, the expression above.
The draw on the 128 x 64 derivative's RTL (run 28) left those two kinds again (numbers 21 and 97) and two
in the bank wrapper: number 16 of the general draw, a macro's clock-gate enable stuck at 1, and number 96
of the control draw, the read select register loaded whenever the bank does not write. The first leaves
the access to the macro's chip enable, the second changes the select only after the cycle in which the
read register takes the data, so no port sees either; the bank unit test refuses both, by its clock count
and by its assertion on the select register.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port sees it
   * - 1 (release 1.0)
     - ``lane_array``, transpose bank 6: ``early_write[b] && arrival == 3'(a)``, the write condition of
       its early entry, stuck at 1
     - In release 1.0 bank 6 had one early entry at L = 2. Stuck on, the entry takes the stage-A output
       in every cycle instead of only when the next group's first row arrives before the bank is read,
       and the entry is read only in the cycle in which the bank is read. At most one row of the next group
       arrives before that read, which the schedule model and an RTL assertion hold, and no other row
       leaves stage A in between, because the current group is complete by then. The stage-A output
       registers keep a row until the next row leaves, so the entry still holds the right row at the
       read. Where no row arrived early, the copied value goes to main entry 0, which the group's first
       row overwrites before the bank is read again.
   * - 8
     - ``dft3_kernel``: bit 3 of the sine product difference ``first * S - second * S`` stuck at 1
     - The difference was rounded by adding 2^13 and shifting right by 14 bits. The constant has no
       bit below bit 13, so the addition never carries out of bits 0 to 12, and those bits, bit 3
       among them, never reach the result, whatever the inputs.
   * - 12 (13 in run 08)
     - ``dft4_kernel``: bit 1 of ``x_im[2]`` stuck at 0 in ``x_im[0] - x_im[2]``
     - The rounding stage takes the 4-point kernel's results in pass 1 only. Pass 1 reads the loaded
       samples, whose components are the 12-bit inputs shifted left by 4, so bits 3 to 0 of every
       kernel input in pass 1 are 0.
   * - 95 (96 on commit 89714f5)
     - ``lane_array`` result pairing: ``column_point(w, result_column) == 6'd34`` inverted in the
       write condition of ``shared``
     - ``shared`` is written in column 6 of a pass-3 A transform, in a loop over the result lanes w.
       ``column_point(w, 6)`` is 20, 6, 27, 13 and 34 for w = 0 to 4, so the compare holds only for
       w = 4, where ``result_column == 4'd6`` already implies it. Inverted for a lane below 4, it adds
       a write of that lane's result under the same condition as the write of ``y[4]``, which comes
       later in the loop and replaces it at the same edge. Inverted for w = 4 it would leave
       ``shared`` unwritten and the shared carrier words wrong.
   * - 19 (run 12)
     - ``rounded_product`` of the column engine's product 7: bit 2 of ``high + low`` stuck at 1
     - The rounded product is ``(high + low + 2^5) >> 6``. The constant has no bit below bit 5, so the
       addition never carries out of bits 0 to 4, and those bits never reach the result, whatever the
       operands.
   * - 106 (107 in run 08)
     - ``body_memory``: ``queues_busy | (queue_count[b] != '0)`` stuck at 1 in the clock request
     - The body store's gated clock never stops, which changes power and no function. The sign-off
       mutant run cannot see it, because its testbench sees only the ports. The clock gating check
       above fails on it.

The arguments for 1, 12 and 95 were also tried on the unit body test (``+test=body`` on body0, and on
overflow0 with stalls) with each change applied to a copy of the RTL: all three pass, and 95 applied to
the compare for w = 4 fails at carrier beat 15.

Test vectors
------------

``python3 model/make_cases.py`` writes the vectors, and ``python3 model/make_cases.py --check`` compares the
committed files with a fresh run and fails on any difference. Every file starts with a ``//`` line naming
the generator, the case, its seed and the SI word sent.

.. list-table::
   :header-rows: 1

   * - file
     - lines after the comment
     - content of each line
   * - NAME.smp
     - 1,890
     - ``smp_data`` of beat 0 .. 1889, 12 hex digits
   * - NAME.chv
     - 36
     - ``chv_data`` of value 0 .. 35, 8 hex digits
   * - NAME.car
     - 1,872
     - ``car_data`` of beat 0 .. 1871, 16 hex digits
   * - NAME.si
     - 1
     - overflow << 22 | word << 16 | margin, 6 hex digits
   * - index.txt
     - one per case
     - the case name

.. list-table::
   :header-rows: 1

   * - case
     - data
     - SI word
     - margin
     - overflow
   * - body0, body2, body4
     - QPSK, peak 1,024
     - 0d, 26, 2e
     - 20,970, 20,762, 17,386
     - 0
   * - body1, body3, body5
     - 16-QAM, peak 1,024
     - 39, 12, 1b
     - 23,394, 19,060, 18,784
     - 0
   * - overflow0
     - 16-QAM driven to 4 times full scale and clipped (2,167 components clipped)
     - 1d
     - 64,686
     - 1 (all three passes saturate)

Channel values are the SI carriers' channel with a gain of 1 sent as 4,096. The SI word of every case is
the word that was sent, and overflow0 still decodes.

``python3 -m pytest model/test_reference.py`` checks the kernels against ``numpy.fft`` (the 4-point kernel
exactly, the odd kernels within their rounding bound of 2.5 LSB for each of their P - 1 products, the
composite kernels within twice the largest error measured), the path against ``numpy.fft`` (at least 74 dB
and at most 8 LSB), the SI word and margin of every case, the overflow flag, the file formats and the
committed vectors. Each check is also run once on a deliberate fault (a wrong coefficient, twiddle sign,
shift, input map or output map, a lost overflow flag, SI chips taken one carrier late, a coefficient 1 LSB
off against the committed vectors, swapped I and Q) and must fail there.
