"""BF16 products summed in groups of eight into an FP32 accumulator, bit-exact to the tile."""

FP32_NAN = 0x7FC00000
FP32_INF = 0x7F800000
BF16_NAN = 0x7FC0
BF16_INF = 0x7F80

ZERO = 0
FINITE = 1
INF = 2
NAN = 3

# Alignment window of the group sum: products are scaled by 2^18 before the
# shift, so the largest one keeps 32 bits below its leading position.
ALIGN_SCALE = 18
GROUP_BIAS = 286


def _decode_bf16(h):
    sign = h >> 15 & 1
    exponent = h >> 7 & 0xFF
    fraction = h & 0x7F
    if exponent == 0:
        return (ZERO, sign, 0, fraction)
    if exponent == 255:
        return (NAN if fraction else INF, sign, 255, 0)
    return (FINITE, sign, exponent, 128 + fraction)


# Operand table: kind, sign, exponent, significand (fraction for a zero, so a
# flushed subnormal can be told from a true zero)
BF16_TABLE = [_decode_bf16(h) for h in range(1 << 16)]


def _count(events, name):
    if events is not None:
        events[name] += 1


# Rounding to a given precision

def round_significand(n, x, bits):
    """Round |n| * 2^x to `bits` significant bits, ties to even.

    Returns (q, x, how) with the rounded magnitude q * 2^x, q in
    [2^(bits-1), 2^bits), and how one of exact, down, up, tie_down, tie_up.
    """
    magnitude = abs(n)
    shift = magnitude.bit_length() - bits
    if shift <= 0:
        return magnitude << -shift, x + shift, "exact"

    q = magnitude >> shift
    rest = magnitude - (q << shift)
    half = 1 << (shift - 1)
    if rest == 0:
        how = "exact"
    elif rest == half:
        how = "tie_up" if q & 1 else "tie_down"
    else:
        how = "up" if rest > half else "down"
    if how in ("up", "tie_up"):
        q += 1
        if q >> bits:
            q >>= 1
            shift += 1
    return q, x + shift, how


def fp32_from_exact(n, x, events=None):
    """FP32 bits of n * 2^x: one rounding to 24 bits, flush below 2^-126, overflow to infinity.

    The rounding keeps 24 significant bits at any exponent and the flush looks at
    the rounded value, so 2^-126 - 2^-150 (24 bits) flushes to +0 while
    2^-126 - 2^-151 rounds up to 2^-126.
    """
    if n == 0:
        return 0
    sign = 1 if n < 0 else 0
    q, x, how = round_significand(n, x, 24)
    if how in ("tie_up", "tie_down"):
        _count(events, "acc_" + how)
    biased = x + 150
    if biased < 1:
        _count(events, "acc_flush")
        return 0
    if biased > 254:
        _count(events, "acc_overflow")
        return sign << 31 | FP32_INF
    return sign << 31 | biased << 23 | (q - (1 << 23))


def bf16_from_exact(n, x):
    """BF16 bits of n * 2^x: one rounding to 8 bits, flush below 2^-126, overflow to infinity."""
    if n == 0:
        return 0
    sign = 1 if n < 0 else 0
    q, x, _ = round_significand(n, x, 8)
    biased = x + 134
    if biased < 1:
        return 0
    if biased > 254:
        return sign << 15 | BF16_INF
    return sign << 15 | biased << 7 | (q - 128)


def bf16_from_float(value):
    """BF16 bits nearest to a Python float (exact, since a float is a dyadic rational)."""
    if value != value:
        return BF16_NAN
    if value in (float("inf"), float("-inf")):
        return (0x8000 if value < 0 else 0) | BF16_INF
    numerator, denominator = value.as_integer_ratio()
    return bf16_from_exact(numerator, 1 - denominator.bit_length())


# Values, for tests and reports

def fp32_value(bits):
    """Exact value of FP32 bits as (n, x) meaning n * 2^x, or None for infinity and NaN."""
    exponent = bits >> 23 & 0xFF
    if exponent == 255:
        return None
    if exponent == 0:
        return (0, 0)
    n = (1 << 23) + (bits & 0x7FFFFF)
    return (-n if bits >> 31 else n, exponent - 150)


def bf16_value(bits):
    """Exact value of BF16 bits as (n, x) meaning n * 2^x, or None for infinity and NaN."""
    kind, sign, exponent, significand = BF16_TABLE[bits]
    if kind == ZERO:
        return (0, 0)
    if kind != FINITE:
        return None
    return (-significand if sign else significand, exponent - 134)


def fp32_to_float(bits):
    if bits & 0x7FFFFFFF == FP32_INF:
        return float("-inf") if bits >> 31 else float("inf")
    value = fp32_value(bits)
    if value is None:
        return float("nan")
    return value[0] * 2.0 ** value[1]


def bf16_to_float(bits):
    return fp32_to_float(bits << 16)


# Group of eight products

def group_sum(a, b, events=None):
    """Sum of a[j] * b[j] over one group of eight BF16 pairs.

    Returns (kind, value, emax): (FINITE, S, Emax) for S * 2^(Emax - 286),
    (INF, sign, 0), (NAN, 0, 0) or (ZERO, 0, 0).
    """
    nan = False
    positive_inf = False
    negative_inf = False
    products = []
    for x, y in zip(a, b):
        kind_x, sign_x, exponent_x, significand_x = BF16_TABLE[x]
        kind_y, sign_y, exponent_y, significand_y = BF16_TABLE[y]
        if kind_x == NAN or kind_y == NAN:
            _count(events, "nan_operand")
            nan = True
            continue
        if kind_x == INF or kind_y == INF:
            if kind_x == ZERO or kind_y == ZERO:
                _count(events, "inf_times_zero")
                if (kind_x == ZERO and significand_x) or (kind_y == ZERO and significand_y):
                    _count(events, "inf_times_subnormal")
                nan = True
            elif sign_x ^ sign_y:
                negative_inf = True
            else:
                positive_inf = True
            continue
        if kind_x == ZERO or kind_y == ZERO:
            if events is not None and (
                (kind_x == ZERO and significand_x and kind_y == FINITE)
                or (kind_y == ZERO and significand_y and kind_x == FINITE)
            ):
                events["subnormal_flushed"] += 1
            continue
        products.append((sign_x ^ sign_y, exponent_x + exponent_y, significand_x * significand_y))

    if positive_inf and negative_inf:
        _count(events, "inf_mixed")
        return (NAN, 0, 0)
    if nan:
        return (NAN, 0, 0)
    if positive_inf or negative_inf:
        _count(events, "inf_group")
        return (INF, 1 if negative_inf else 0, 0)
    if not products:
        return (ZERO, 0, 0)

    emax = max(exponent for _, exponent, _ in products)
    total = 0
    for sign, exponent, significand in products:
        distance = emax - exponent
        aligned = (significand << ALIGN_SCALE) >> distance
        if events is not None and distance:
            if aligned == 0:
                events["product_dropped"] += 1
            elif aligned << distance != significand << ALIGN_SCALE:
                events["product_truncated_negative" if sign else "product_truncated"] += 1
        total += -aligned if sign else aligned
    return (FINITE, total, emax)


# Accumulate

def accumulate(acc, group, events=None):
    """One rounded addition of a group value to the FP32 accumulator bits."""
    kind, value, emax = group
    exponent = acc >> 23 & 0xFF
    fraction = acc & 0x7FFFFF
    acc_sign = acc >> 31

    if exponent == 255 and fraction:
        _count(events, "nan_propagated")
        return FP32_NAN
    if kind == NAN:
        return FP32_NAN
    if exponent == 255:
        if kind == INF and value != acc_sign:
            _count(events, "inf_opposite")
            return FP32_NAN
        if kind != INF:
            _count(events, "inf_plus_finite")
        return acc
    if kind == INF:
        if exponent:
            _count(events, "inf_plus_finite")
        return value << 31 | FP32_INF
    if kind == ZERO:
        return acc

    group_x = emax - GROUP_BIAS
    if exponent == 0:
        n = value
        x = group_x
    else:
        significand = (1 << 23) + fraction
        acc_x = exponent - 150
        x = min(acc_x, group_x)
        n = ((-significand if acc_sign else significand) << (acc_x - x)) + (value << (group_x - x))
    if n == 0:
        _count(events, "cancel_to_zero")
    return fp32_from_exact(n, x, events)


def dot(a, b, events=None):
    """FP32 bits of the dot product of two BF16 vectors, groups of eight in ascending order."""
    acc = 0
    for start in range(0, len(a), 8):
        acc = accumulate(acc, group_sum(a[start:start + 8], b[start:start + 8], events), events)
    return acc


# Conversion and activation

def fp32_to_bf16(bits, events=None):
    """Round FP32 bits to BF16, to nearest with ties to even on the upper 16 bits."""
    if bits >> 23 & 0xFF == 255 and bits & 0x7FFFFF:
        return BF16_NAN
    upper = bits >> 16
    lower = bits & 0xFFFF
    if lower == 0x8000:
        _count(events, "bf16_tie_up" if upper & 1 else "bf16_tie_down")
    if lower > 0x8000 or (lower == 0x8000 and upper & 1):
        upper += 1
        if upper & 0x7FFF == BF16_INF:
            _count(events, "bf16_carry_to_inf")
    return upper


def relu_bf16(bits, events=None):
    """Activation of F1: +0 for H <= 0 and for -inf, NaN for NaN, else the BF16 rounding of H."""
    if bits >> 23 & 0xFF == 255 and bits & 0x7FFFFF:
        return BF16_NAN
    if bits >> 31 or bits == 0:
        if events is not None and bits == 0xFF800000:
            events["relu_negative_inf"] += 1
        return 0
    return fp32_to_bf16(bits, events)


# Weight update of the testbench optimizer

def sgd_step(weight, gradient, shift=6):
    """BF16 weight minus 2^-shift times an FP32 gradient, rounded once to BF16."""
    w = bf16_value(weight)
    g = fp32_value(gradient)
    w_nan = weight & 0x7FFF > BF16_INF
    g_nan = gradient & 0x7FFFFFFF > FP32_INF
    if w_nan or g_nan:
        return BF16_NAN
    if w is None and g is None:
        return BF16_NAN if (weight >> 15) == (gradient >> 31) else weight
    if w is None:
        return weight
    if g is None:
        return (0 if gradient >> 31 else 0x8000) | BF16_INF
    x = min(w[1], g[1] - shift)
    n = (w[0] << (w[1] - x)) - (g[0] << (g[1] - shift - x))
    return bf16_from_exact(n, x)
