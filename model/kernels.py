import math

COEF_FRACTION_BITS = 14
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767


def coef(value):
    # round half up, never python's round (banker's)
    return math.floor(value * (1 << COEF_FRACTION_BITS) + 0.5)


def cos_table(size):
    return [coef(math.cos(2 * math.pi * m / size)) for m in range(size)]


def sin_table(size):
    return [coef(math.sin(2 * math.pi * m / size)) for m in range(size)]


# odd kernels, indexed by m = n*k mod P
C3 = cos_table(3)
S3 = sin_table(3)
C5 = cos_table(5)
S5 = sin_table(5)
C7 = cos_table(7)
S7 = sin_table(7)

# twiddles, indexed by the exponent b*c
CC9 = cos_table(9)
SS9 = sin_table(9)
CC27 = cos_table(27)
SS27 = sin_table(27)


def odd_tables(size):
    if size == 3:
        return C3, S3
    if size == 5:
        return C5, S5
    if size == 7:
        return C7, S7
    raise ValueError("no odd kernel of size %d" % size)


def mulc(x, c):
    return (x * c + (1 << (COEF_FRACTION_BITS - 1))) >> COEF_FRACTION_BITS


def cmulc(z, c):
    return (mulc(z[0], c), mulc(z[1], c))


def twiddle(z, cc, ss):
    re, im = z
    return (mulc(re, cc) + mulc(im, ss), mulc(im, cc) - mulc(re, ss))


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def dft4(xs):
    x0, x1, x2, x3 = xs
    even_sum = add(x0, x2)
    even_diff = sub(x0, x2)
    odd_sum = add(x1, x3)
    odd_diff = sub(x1, x3)
    return [
        add(even_sum, odd_sum),
        (even_diff[0] + odd_diff[1], even_diff[1] - odd_diff[0]),
        sub(even_sum, odd_sum),
        (even_diff[0] - odd_diff[1], even_diff[1] + odd_diff[0]),
    ]


def dft_odd(xs):
    size = len(xs)
    cos_coef, sin_coef = odd_tables(size)
    half = (size - 1) // 2

    sums = [add(xs[n], xs[size - n]) for n in range(1, half + 1)]
    diffs = [sub(xs[n], xs[size - n]) for n in range(1, half + 1)]

    out = [None] * size
    dc = xs[0]
    for s in sums:
        dc = add(dc, s)
    out[0] = dc

    for k in range(1, half + 1):
        a = xs[0]
        b = (0, 0)
        for n in range(1, half + 1):
            m = (n * k) % size
            a = add(a, cmulc(sums[n - 1], cos_coef[m]))
            b = add(b, cmulc(diffs[n - 1], sin_coef[m]))
        out[k] = (a[0] + b[1], a[1] - b[0])
        out[size - k] = (a[0] - b[1], a[1] + b[0])
    return out


def dft9(xs):
    inner = [dft_odd([xs[3 * a + b] for a in range(3)]) for b in range(3)]
    out = [None] * 9
    for c in range(3):
        column = [twiddle(inner[b][c], CC9[b * c], SS9[b * c]) for b in range(3)]
        outer = dft_odd(column)
        for d in range(3):
            out[c + 3 * d] = outer[d]
    return out


def dft27(xs):
    inner = [dft9([xs[3 * a + b] for a in range(9)]) for b in range(3)]
    out = [None] * 27
    for c in range(9):
        column = [twiddle(inner[b][c], CC27[b * c], SS27[b * c]) for b in range(3)]
        outer = dft_odd(column)
        for d in range(3):
            out[c + 9 * d] = outer[d]
    return out


def dft35(xs):
    rows = [dft_odd([xs[(7 * n1 + 5 * n2) % 35] for n2 in range(7)]) for n1 in range(5)]
    out = [None] * 35
    for k2 in range(7):
        column = dft_odd([rows[n1][k2] for n1 in range(5)])
        for k1 in range(5):
            out[(21 * k1 + 15 * k2) % 35] = column[k1]
    return out


def round_sat(v, s):
    y = (v + (1 << (s - 1))) >> s
    if y > SAMPLE_MAX:
        return SAMPLE_MAX, True
    if y < SAMPLE_MIN:
        return SAMPLE_MIN, True
    return y, False


def round_sat_complex(z, s):
    re, re_over = round_sat(z[0], s)
    im, im_over = round_sat(z[1], s)
    return (re, im), re_over or im_over
