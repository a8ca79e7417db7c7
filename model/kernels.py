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


# 3-point kernel, indexed by m = n*k mod P
C3 = cos_table(3)
S3 = sin_table(3)


def winograd5_table():
    u = 2 * math.pi / 5
    c1, c2 = math.cos(u), math.cos(2 * u)
    s1, s2 = math.sin(u), math.sin(2 * u)
    return [coef(v) for v in ((c1 + c2) / 2 - 1, (c1 - c2) / 2, s1, s1 + s2, s1 - s2)]


def winograd7_table():
    u = 2 * math.pi / 7
    c1, c2, c3 = math.cos(u), math.cos(2 * u), math.cos(3 * u)
    s1, s2, s3 = math.sin(u), math.sin(2 * u), math.sin(3 * u)
    values = ((c1 + c2 + c3) / 3 - 1, (c1 + c2 - 2 * c3) / 3, (2 * c1 - c2 - c3) / 3, (c1 - 2 * c2 + c3) / 3,
              (s1 + s2 - s3) / 3, (s1 + s2 + 2 * s3) / 3, (2 * s1 - s2 + s3) / 3, (s1 - 2 * s2 - s3) / 3)
    return [coef(v) for v in values]


# 5- and 7-point Winograd kernels: cosine products first, then sine products
W5 = winograd5_table()
W7 = winograd7_table()

# twiddles, indexed by the exponent b*c
CC9 = cos_table(9)
SS9 = sin_table(9)
CC27 = cos_table(27)
SS27 = sin_table(27)


def odd_tables(size):
    if size == 3:
        return C3, S3
    raise ValueError("no direct-form kernel of size %d" % size)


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


def conjugate_pair(a, b):
    # X_k = A - jB and X_(P-k) = A + jB
    return (a[0] + b[1], a[1] - b[0]), (a[0] - b[1], a[1] + b[0])


def dft5(xs):
    x0, x1, x2, x3, x4 = xs
    s1, s2 = add(x1, x4), add(x2, x3)
    d1, d2 = sub(x1, x4), sub(x2, x3)
    total = add(s1, s2)
    dc = add(x0, total)

    # the DC sum plus the product by the cosine mean less one
    centre = add(dc, cmulc(total, W5[0]))
    m1 = cmulc(sub(s1, s2), W5[1])
    n0 = cmulc(sub(d1, d2), W5[2])
    n1 = cmulc(d2, W5[3])
    n2 = cmulc(d1, W5[4])

    a1, a2 = add(centre, m1), sub(centre, m1)
    b1, b2 = add(n0, n1), sub(n0, n2)
    out1, out4 = conjugate_pair(a1, b1)
    out2, out3 = conjugate_pair(a2, b2)
    return [dc, out1, out2, out3, out4]


def dft7(xs):
    x0, x1, x2, x3, x4, x5, x6 = xs
    s1, s2, s3 = add(x1, x6), add(x2, x5), add(x3, x4)
    d1, d2, d3 = sub(x1, x6), sub(x2, x5), sub(x3, x4)
    total = add(add(s1, s2), s3)
    dc = add(x0, total)

    centre = add(dc, cmulc(total, W7[0]))
    m1 = cmulc(sub(s1, s3), W7[1])
    m2 = cmulc(sub(s2, s3), W7[2])
    m3 = cmulc(sub(s1, s2), W7[3])
    n0 = cmulc(sub(add(d1, d2), d3), W7[4])
    n1 = cmulc(add(d1, d3), W7[5])
    n2 = cmulc(add(d2, d3), W7[6])
    n3 = cmulc(sub(d1, d2), W7[7])

    a1 = add(add(centre, m1), m3)
    a2 = sub(sub(centre, m2), m3)
    a3 = add(sub(centre, m1), m2)
    b1 = add(add(n0, n1), n3)
    b2 = sub(sub(n0, n2), n3)
    b3 = sub(sub(n1, n0), n2)
    out1, out6 = conjugate_pair(a1, b1)
    out2, out5 = conjugate_pair(a2, b2)
    out3, out4 = conjugate_pair(a3, b3)
    return [dc, out1, out2, out3, out4, out5, out6]


def dft_odd(xs):
    size = len(xs)
    if size == 5:
        return dft5(xs)
    if size == 7:
        return dft7(xs)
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
