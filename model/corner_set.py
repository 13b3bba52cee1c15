"""Weights, features and errors of the corner-case batches."""

import random

from arith import BF16_NAN, bf16_from_float, bf16_to_float

ONE = 0x3F80
MINUS_ONE = 0xBF80
BF16_MAX = 0x7F7F
PLUS_INF = 0x7F80


def bf(value):
    return bf16_from_float(value)


def neg(h):
    return h ^ 0x8000


def power(k):
    """BF16 2^k for a normal k."""
    return (k + 127) << 7


# Designed groups: each entry is a list of groups, each group a list of the
# values that meet a probe of 1.0, so every product equals its value.
TIE_DOWN = [[ONE, power(-24)]]
TIE_UP = [[ONE, power(-23), power(-24)]]
TIE_DOWN_ACROSS = [[ONE], [power(-24)]]
TIE_UP_ACROSS = [[ONE, power(-23)], [power(-24)]]
BF16_TIE_DOWN = [[ONE, power(-8)]]
BF16_TIE_UP = [[ONE, power(-7), power(-8)]]
BF16_CARRY = [[BF16_MAX, power(119)]]
FLUSH = [[power(-125), 0x80FF]]                       # 2^-125 - 255 * 2^-133 = 2^-133
OVERFLOW = [[power(127), power(127)]]
CANCEL = [[bf(1.5), bf(-1.5)]]
CANCEL_ACROSS = [[bf(-1.5)], [bf(1.5)]]
ROUND_INTO_OVERFLOW = [[BF16_MAX, 0x7B7F, 0x777F], [power(103)]]
DROP = [[ONE, power(-40), bf(-0.75)]]
TRUNCATE = [[ONE, 0x3083, neg(0x3085)]]              # (1 + 3/128) and -(1 + 5/128) times 2^-30


def negate(design):
    return [[neg(value) for value in group] for group in design]


class Palette:
    """Background values: mostly moderate, with spread, special fractions, zeros and subnormals."""

    def __init__(self, rng):
        self.rng = rng

    def value(self, low=120, high=128):
        rng = self.rng
        pick = rng.random()
        sign = rng.getrandbits(1) << 15
        if pick < 0.04:
            return rng.choice([0x0000, 0x8000])
        if pick < 0.07:
            return sign | rng.randint(1, 127)
        if pick < 0.17:
            return sign | rng.randint(80, low) << 7 | rng.getrandbits(7)
        if pick < 0.22:
            return sign | rng.randint(low, high) << 7 | rng.choice([1, 2, 64, 125, 127])
        return sign | rng.randint(low, high) << 7 | rng.getrandbits(7)

    def positive(self, low=120, high=128):
        return self.rng.randint(low, high) << 7 | self.rng.getrandbits(7)

    def negative(self, low=120, high=128):
        return 0x8000 | self.positive(low, high)

    def matrix(self, rows, columns, low=120, high=128):
        return [[self.value(low, high) for _ in range(columns)] for _ in range(rows)]


# Index roles. We plant the corners of each pass at a probe, where the other
# operand is 1.0 in every lane, so a result is exactly its designed groups.
# Extreme weights sit on units that a -2^40 bias kills on the ordinary samples,
# and extreme features on rows whose weight column is zero, so the infinities
# and NaNs stay in a few rows and columns of each result.

# inputs
I_INF = (0, 1, 8)             # +inf at sample 0, zero on ordinary samples
I_BIAS = 2                    # 1.0 on ordinary samples, kills the dead units
I_PROBE = 3                   # one-hot feature of the probe sample
I_WIDE = (4, 5, 6, 7)         # F1 design lanes that may hold extreme weights
I_NARROW = tuple(range(9, 16))  # F1 design lanes with ordinary features elsewhere
I_EX = tuple(range(16, 28))   # EX design columns, zero features
I_G1 = (28, 29, 30, 31)       # G1 design rows, zero weight columns
I_G2_PROBE = 32
I_G1_PROBE = 33

# hidden units
U_NAN = 0                     # NaN at sample 0 from inf * subnormal
U_MIX = 1                     # NaN at sample 0 from +inf and -inf in one group
U_INF = 2                     # +inf at sample 0, alive on ordinary samples
U_INF_DEAD = 3                # +inf at sample 0 and, by a BF16 carry, at sample 1
U_OPPOSITE = 24               # NaN at sample 0 from opposite infinities, +inf at sample 1
U_PROBE = tuple(range(8, 24))     # alive only at the probe sample
U_SAMPLE1 = tuple(range(32, 48))  # alive only at sample 1
U_G2_PROBE = 48
U_G1_PROBE = 49

# outputs
O_INF = (0, 1, 16)            # infinite errors at sample 0
O_NAN = 24                    # NaN error at the NaN sample
O_F2 = tuple(range(32, 47))   # F2 design rows
O_EH_OVERFLOW = 40
O_G2 = tuple(range(32, 40))   # G2 design rows
O_G1_PROBE = 45
O_PROBE = 47
O_EH = tuple(range(48, 64))   # EH design rows, zero error on every other sample

# samples
S_INF = 0
S_DESIGN = 1                  # F1 and EH designs
S_PROBE = 2                   # F2 and EX designs
S_NAN = 24
S_GRADIENT = tuple(range(8, 24))  # G2 and G1 designs, probe 1.0
S_HUGE = 25                   # G probe 2^127 (G2) and 2.0 (G1)
S_TINY = 26                   # G probe 2^-100 (G2) and 2^-30 (G1)
S_LZC = (tuple(range(3, 8)), tuple(range(8, 16)), tuple(range(16, 24)), tuple(range(27, 32)))
O_LZC = tuple(range(2, 16)) + tuple(range(17, 24)) + (25, 26, 27)

# Lane batches: the corner batches after the first two plant an infinity or a
# NaN in each lane of each dot-product unit, four sample lanes at a time.
U_LANE = tuple(range(56, 64))      # one unit per lane, infinite A on the lane samples
U_STATIONARY = (26, 27)            # infinite A on the lane samples, for G2
I_LANE = tuple(range(52, 60))      # -inf at one lane sample each, two per sample
I_KILL = 60                        # -2^40 on every other unit at the F2 sample
I_BIG = 61                         # 2^127 at the F2 sample, overflows on U_LANE
I_SELECT = (34, 35, 36, 37, 38, 39) + tuple(range(42, 52))  # pick one lane in EX and G1
O_SELECT = tuple(range(2, 16)) + (17, 18)                   # pick one lane in F2
O_BIG = 19                         # 2^127 error that overflows dH on U_LANE
I_PICK = (62, 63)                  # with I_BIG, leave one U_LANE unit alive
LANE_SAMPLES = ((0, 1, 2, 3), (4, 5, 6, 7))
NAN_SAMPLES = ((8, 9, 10, 11), (12, 13, 14, 15))
F2_SAMPLES = (12, 16)
LANE_SEED = 606

F1_DESIGNS = [
    (U_INF_DEAD, BF16_CARRY),
    (U_OPPOSITE, OVERFLOW),
    (32, TIE_DOWN),
    (33, TIE_UP),
    (34, TIE_DOWN_ACROSS),
    (35, TIE_UP_ACROSS),
    (36, BF16_TIE_DOWN),
    (37, BF16_TIE_UP),
    (38, FLUSH),
    (39, negate(OVERFLOW)),
    (40, CANCEL),
    (41, CANCEL_ACROSS),
    (42, DROP),
    (43, TRUNCATE),
    (44, BF16_TIE_UP),
    (45, TIE_UP),
    (46, BF16_TIE_DOWN),
    (47, TIE_DOWN),
]

# EH designs go on sample-1 units whose F1 result is positive, so the mask is 1
EH_DESIGNS = [
    (32, BF16_TIE_DOWN),
    (33, BF16_TIE_UP),
    (34, BF16_CARRY),
    (35, FLUSH),
    (36, OVERFLOW),
    (37, CANCEL_ACROSS),
    (42, TIE_DOWN_ACROSS),
    (43, TIE_UP_ACROSS),
    (44, BF16_TIE_DOWN),
    (45, TRUNCATE),
    (46, CANCEL),
    (47, negate(BF16_TIE_UP)),
]

PROBE_DESIGNS = [
    BF16_TIE_DOWN,
    BF16_TIE_UP,
    BF16_CARRY,
    FLUSH,
    OVERFLOW,
    CANCEL,
    CANCEL_ACROSS,
    ROUND_INTO_OVERFLOW,
    TIE_DOWN_ACROSS,
    TIE_UP_ACROSS,
    negate(BF16_TIE_UP),
    DROP,
    TRUNCATE,
    negate(ROUND_INTO_OVERFLOW),
    TIE_UP,
]

# G designs on the probe samples: huge and tiny lanes meet 2^127 and 2^-100
# (G2) or 2.0 and 2^-30 (G1) rather than 1.0
G2_DESIGNS = [
    {"groups": TIE_UP_ACROSS},
    {"groups": CANCEL_ACROSS},
    {"huge": bf(2.0)},
    {"tiny": power(-30)},
    {"groups": BF16_TIE_UP},
    {"huge": bf(-1.5), "groups": [[bf(-1.0)]]},
    {"groups": DROP},
    {"groups": TRUNCATE},
]

G1_DESIGNS = [
    {"huge": power(127)},
    {"tiny": power(-100)},
    {"groups": CANCEL_ACROSS},
    {"groups": TIE_DOWN_ACROSS},
]


# Leading-one positions of the accumulator. Each O_LZC error row is a chain of
# four groups that the G probe units meet with A = 1.0 in G2, so the same chain
# runs in unit 0 (column U_G2_PROBE) and unit 1 (column U_G1_PROBE). The
# accumulator adds a group exactly in a window of 62 bits, F[62:1], where the
# operand with the higher position has its leading bit at F[62]. The position
# of the accumulator is its FP32 exponent, that of a group its largest
# exponent sum less 123, which puts a lone product of value 2^e at position
# e + 131 and its leading bit at F[58]. A result R then has its leading one at
# L = log2(R) - p + 189 for the higher position p.

def _low(k, position):
    """Positions 2 to 25: a group of S = 1 at 2^k, 37 positions above the
    accumulator -(2^k - 2^j), leaves 2^j in the accumulator's own bits."""
    j = k - 26 + position
    setup = [neg(power(k)), power(j)]
    event = [power(k + 32), neg(power(k + 32)), power(k)]
    return setup, event, j


def _step(a, position):
    """Groups that move an accumulator of 2^a (or 1.5 and 1.75 times it, as
    noted) to a leading one at position, and the exponent left behind."""
    if position <= 57:
        # -2^a + 2^(a - 58 + L) sits 4 positions above 2^a and leaves 2^(a - 58 + L)
        return [neg(power(a)), power(a - 58 + position)], a - 58 + position
    if position == 58:
        # from 1.5 * 2^a: minus 1.5 * 2^(a - 1) leaves 1.5 * 2^(a - 1)
        return [neg(power(a - 1) | 0x40)], a - 1
    if position == 59:
        # minus 2^(a - 2) leaves 1.5 * 2^(a - 1)
        return [neg(power(a - 2))], a - 1
    if position == 60:
        # minus 2^(a - 3) leaves 1.75 * 2^(a - 1)
        return [neg(power(a - 3))], a - 1
    if position == 61:
        return [neg(power(a - 33))], a
    if position == 62:
        return [power(a - 33)], a
    # from 1.75 * 2^a: four times 2^(a - 4) carry into 2^(a + 1)
    return [power(a - 4)] * 4, a + 1


def lzc_chains():
    """Four groups per O_LZC row that reach every leading-one position from 2 to 63."""
    tails = [(62, 61), (60, 63), (59, 58)]
    tails += [(position, position - 1) for position in range(57, 26, -2)]
    tails += [(57, 57)] * (len(O_LZC) - len(tails))
    chains = []
    for row, (first, second) in enumerate(tails):
        setup, event, a = _low(-32, row + 2)
        third, a = _step(a, first)
        fourth, a = _step(a, second)
        chains.append([setup, event, third, fourth])
    return chains


def place(design, lanes):
    """Map a design onto lanes: lanes[g] lists the indices of group g."""
    placed = {}
    for g, group in enumerate(design):
        if len(group) > len(lanes[g]):
            raise ValueError("design does not fit its lanes")
        for index, value in zip(lanes[g], group):
            placed[index] = value
    return placed


def corner_weights(rng):
    """W1 and W2 shared by both corner batches (the first batch holds its weights)."""
    palette = Palette(rng)
    w1 = palette.matrix(64, 64)
    w2 = palette.matrix(64, 64)

    # Every unit is -inf at sample 0 unless set otherwise below
    for h in range(64):
        for i in I_INF:
            w1[h][i] = palette.negative()
    w1[U_NAN][0] = 0x0005
    w1[U_MIX][0] = palette.positive()
    for i in I_INF:
        w1[U_INF][i] = palette.positive()
        w1[U_INF_DEAD][i] = palette.positive()
    w1[U_OPPOSITE][8] = palette.positive()

    # Columns whose features are zero or special on ordinary samples
    for h in range(64):
        w1[h][I_PROBE] = 0
        for i in I_WIDE:
            w1[h][i] = palette.value()
        for i in I_G1 + (I_G2_PROBE, I_G1_PROBE):
            w1[h][i] = 0
    w1[U_INF][I_WIDE[0]] = bf(64.0)

    # Dead units: a bias of -2^40 on every ordinary sample
    for h in (U_INF_DEAD, U_OPPOSITE) + U_PROBE + U_SAMPLE1:
        w1[h][I_BIAS] = bf(-2.0 ** 40)
        for i in I_WIDE + I_NARROW:
            w1[h][i] = 0

    # Probe units: H = 1.0 at the probe sample, negative at sample 1
    for h in U_PROBE:
        w1[h][I_PROBE] = ONE
        w1[h][I_NARROW[0]] = MINUS_ONE

    # F1 designs at sample 1, whose features are 1.0 on I_WIDE + I_NARROW
    for h, design in F1_DESIGNS:
        extreme = any(abs(bf16_to_float(value)) >= 2.0 ** 30 for value in sum(design, []))
        lanes = [I_WIDE, I_NARROW] if not extreme else [I_WIDE, ()]
        for i, value in place(design, lanes).items():
            w1[h][i] = value

    # EX designs at the probe sample, where dH is 1.0 on the probe units
    for i, design in zip(I_EX, PROBE_DESIGNS[:len(I_EX)]):
        for h in U_PROBE:
            w1[h][i] = 0
        for h, value in place(design, [U_PROBE[:8], U_PROBE[8:]]).items():
            w1[h][i] = value
    w1[U_INF][40] = 0
    w1[U_INF][41] = 0x0003

    # G probe units see only their own feature
    for h, i in ((U_G2_PROBE, I_G2_PROBE), (U_G1_PROBE, I_G1_PROBE)):
        for column in range(64):
            if column not in I_INF:
                w1[h][column] = 0
        w1[h][i] = ONE

    # W2: infinite errors at sample 0 give dH = +inf on U_INF and -inf on U_INF_DEAD
    w2[O_INF[0]][U_INF] = palette.positive()
    w2[O_INF[1]][U_INF] = palette.negative()
    w2[O_INF[2]][U_INF] = palette.negative()
    w2[O_INF[0]][U_INF_DEAD] = palette.negative()
    w2[O_INF[1]][U_INF_DEAD] = palette.positive()
    w2[O_INF[2]][U_INF_DEAD] = palette.positive()
    w2[O_INF[0]][50] = 0
    w2[O_INF[0]][51] = 0x0005
    w2[50][U_INF_DEAD] = 0
    w2[51][U_INF_DEAD] = 0x8002

    # F2 designs at the probe sample, where A is 1.0 on the probe units
    for o in O_F2 + (O_PROBE,):
        for h in U_PROBE:
            w2[o][h] = 0
    for h in U_PROBE:
        w2[O_PROBE][h] = ONE
    for o, design in zip(O_F2, PROBE_DESIGNS):
        for h, value in place(design, [U_PROBE[:8], U_PROBE[8:]]).items():
            w2[o][h] = value

    # EH designs at sample 1, where dY is 1.0 on O_EH
    for o in O_EH + (O_EH_OVERFLOW,):
        for h in U_SAMPLE1:
            w2[o][h] = 0
    for h, design in EH_DESIGNS:
        for o, value in place(design, [O_EH[:8], O_EH[8:]]).items():
            w2[o][h] = value
    w2[O_EH_OVERFLOW][U_INF] = neg(BF16_MAX)

    # G1 probe unit: dH is the error of O_G1_PROBE
    for o in range(64):
        w2[o][U_G1_PROBE] = 0
        w2[o][U_G2_PROBE] = 0
    w2[O_G1_PROBE][U_G1_PROBE] = ONE
    lane_weights(w1, w2)
    return w1, w2


def lane_weights(w1, w2):
    """Weights that the lane batches need, zero or finite wherever the first two batches meet them."""
    magnitude = Palette(random.Random(LANE_SEED)).positive

    # Lane features give every unit -inf, U_LANE and U_STATIONARY +inf, and
    # the two U_LANE units of their own sample NaN
    for k, feature_pair in enumerate(zip(I_LANE[0::2], I_LANE[1::2])):
        for i in feature_pair:
            for h in range(64):
                w1[h][i] = magnitude(110, 126)
            for h in U_LANE + U_STATIONARY:
                w1[h][i] = neg(magnitude(110, 126))
            for h in U_LANE[2 * k:2 * k + 2]:
                w1[h][i] = 0

    # F2 sample: U_LANE overflows to +inf and every other unit is killed.
    # NaN samples: H = 0.25 - (n - m)^2 on U_LANE unit n, so only unit m lives.
    for h in range(64):
        w1[h][I_KILL] = 0 if h in U_LANE else bf(-2.0 ** 40)
        w1[h][I_BIG] = bf(2.0) if h in U_LANE else 0
    for n, h in enumerate(U_LANE):
        w1[h][I_PICK[0]] = bf(n)
        w1[h][I_PICK[1]] = bf(n * n)

    # O_BIG gives dH = +inf on the first four U_LANE units and -inf on the others
    for n, h in enumerate(U_LANE):
        w2[O_BIG][h] = bf(2.0) if n % 2 == 0 else bf(-2.0)
    for h in U_STATIONARY:
        w2[O_BIG][h] = power(-10)

    # One lane has the odd sign in every selector, for each lane and unit
    for n, i in enumerate(I_SELECT):
        for m, h in enumerate(U_LANE):
            value = magnitude(110, 126) ^ (w2[O_BIG][h] & 0x8000)
            w1[h][i] = neg(value) if m == n // 2 else value
    for n, o in enumerate(O_SELECT):
        for m, h in enumerate(U_LANE):
            w2[o][h] = neg(magnitude(110, 126)) if m == n // 2 else magnitude(110, 126)


def lane_inputs(rng, half):
    """X and dY of a lane batch, for sample lanes 0 to 3 (half 0) or 4 to 7 (half 1)."""
    palette = Palette(rng)
    x = palette.matrix(64, 32)
    dy = palette.matrix(64, 32, 116, 126)
    lane_samples = LANE_SAMPLES[half]
    nan_samples = NAN_SAMPLES[half]
    f2_sample = F2_SAMPLES[half]

    # Ordinary samples as in the corner batches, without their probes
    for s in range(32):
        for i in I_INF + (I_PROBE,) + I_WIDE + I_EX + I_G1 + (I_G2_PROBE, I_G1_PROBE) + I_LANE + (I_KILL, I_BIG) + I_PICK:
            x[i][s] = 0
        x[I_BIAS][s] = ONE
    for o in O_EH + (O_EH_OVERFLOW,):
        for s in range(32):
            dy[o][s] = 0

    # Lane samples: -inf on two features each; the selectors are nonzero and
    # give one lane its own sign, in the order of the lanes
    for k, s in enumerate(lane_samples):
        for i in range(64):
            x[i][s] = 0
        x[I_LANE[2 * k]][s] = neg(PLUS_INF)
        x[I_LANE[2 * k + 1]][s] = neg(PLUS_INF)
    for n, i in enumerate(I_SELECT[:8]):
        for k, s in enumerate(lane_samples):
            sign = 0x8000 if (k % 2 == 1) != (k == n // 2) else 0
            x[i][s] = sign | palette.positive(110, 126)

    # Errors on the lane samples: O_BIG overflows dH, the first four rows pick
    # one lane of U_STATIONARY in G2, and no error there is zero
    for o in range(64):
        for s in lane_samples:
            dy[o][s] = palette.positive(110, 124)
    for k, s in enumerate(lane_samples):
        dy[O_BIG][s] = power(127) if k % 2 == 0 else neg(power(127))
        dy[k][s] = neg(dy[k][s])

    # NaN samples: one U_LANE unit lives, and a NaN error in its own row each
    # makes its dH NaN while every other unit's A is zero
    for k, s in enumerate(nan_samples):
        m = 4 * half + k
        for i in range(64):
            x[i][s] = 0
        x[I_KILL][s] = ONE
        x[I_BIG][s] = bf((1 - 4 * m * m) / 8)
        x[I_PICK[0]][s] = bf(2 * m)
        x[I_PICK[1]][s] = MINUS_ONE
        dy[O_SELECT[8 + k]][s] = BF16_NAN

    # F2 sample: only U_LANE lives, with A = +inf
    for i in range(64):
        x[i][f2_sample] = 0
    x[I_KILL][f2_sample] = ONE
    x[I_BIG][f2_sample] = power(127)
    return x, dy


def corner_inputs(rng):
    """X and dY of one corner batch."""
    palette = Palette(rng)
    x = palette.matrix(64, 32)
    dy = palette.matrix(64, 32, 116, 126)

    # Feature rows that are zero or special on ordinary samples
    for s in range(32):
        for i in I_INF + (I_PROBE,) + I_WIDE + I_EX + I_G1 + (I_G2_PROBE, I_G1_PROBE) + I_LANE + (I_KILL, I_BIG) + I_PICK:
            x[i][s] = 0
        x[I_BIAS][s] = ONE

    # Sample 0: +inf on the three inf features, and a subnormal feature that
    # G1 meets with the infinite dH of U_INF
    for i in I_INF:
        x[i][S_INF] = PLUS_INF
    x[40][S_INF] = 0x0001

    # Sample 1: 1.0 on the F1 design lanes, zero elsewhere
    for i in range(64):
        x[i][S_DESIGN] = ONE if i in I_WIDE + I_NARROW else 0

    # Probe sample: one-hot feature
    for i in range(64):
        x[i][S_PROBE] = ONE if i == I_PROBE else 0

    # NaN sample: a large feature kills every unit with a negative weight on it
    x[0][S_NAN] = bf(2.0 ** 20)

    # G probes
    for s in S_GRADIENT:
        x[I_G2_PROBE][s] = ONE
        x[I_G1_PROBE][s] = ONE
    x[I_G2_PROBE][S_HUGE] = power(127)
    x[I_G2_PROBE][S_TINY] = power(-100)
    x[I_G1_PROBE][S_HUGE] = ONE
    x[I_G1_PROBE][S_TINY] = ONE
    for s in S_LZC[0] + S_LZC[3]:
        x[I_G2_PROBE][s] = ONE
        x[I_G1_PROBE][s] = ONE

    # Error rows that are zero off their design sample
    for o in O_EH + (O_EH_OVERFLOW,):
        for s in range(32):
            dy[o][s] = 0

    # Sample 0: infinite errors and a subnormal
    dy[O_INF[0]][S_INF] = PLUS_INF
    dy[O_INF[1]][S_INF] = neg(PLUS_INF)
    dy[O_INF[2]][S_INF] = neg(PLUS_INF)
    dy[O_EH_OVERFLOW][S_INF] = MINUS_ONE
    dy[O_INF[0]][S_NAN] = neg(PLUS_INF)

    # Sample 1: 1.0 on the EH design rows, 2.0 on the overflow row
    for o in range(64):
        dy[o][S_DESIGN] = ONE if o in O_EH else 0
    dy[O_EH_OVERFLOW][S_DESIGN] = bf(2.0)

    # Probe sample: one-hot error
    for o in range(64):
        dy[o][S_PROBE] = ONE if o == O_PROBE else 0

    # NaN sample
    dy[O_NAN][S_NAN] = 0x7FC0

    # G2 designs against the G2 probe unit
    lanes = [S_GRADIENT[:8], S_GRADIENT[8:]]
    for o, design in zip(O_G2, G2_DESIGNS):
        for s in S_GRADIENT + (S_HUGE, S_TINY) + S_LZC[0] + S_LZC[3]:
            dy[o][s] = 0
        for s, value in place(design.get("groups", []), lanes).items():
            dy[o][s] = value
        dy[o][S_HUGE] = design.get("huge", 0)
        dy[o][S_TINY] = design.get("tiny", 0)

    # Leading-one chains, and a subnormal error that G2 meets with an infinite A
    for o, chain in zip(O_LZC, lzc_chains()):
        dy[o] = [0] * 32
        for samples, group in zip(S_LZC, chain):
            for s, value in zip(samples, group):
                dy[o][s] = value
    dy[O_LZC[0]][S_INF] = 0x0001

    # G1 probe error, then G1 designs in the feature rows
    for s in S_GRADIENT:
        dy[O_G1_PROBE][s] = ONE
    dy[O_G1_PROBE][S_HUGE] = bf(2.0)
    dy[O_G1_PROBE][S_TINY] = power(-30)
    for i, design in zip(I_G1, G1_DESIGNS):
        for s, value in place(design.get("groups", []), lanes).items():
            x[i][s] = value
        x[i][S_HUGE] = design.get("huge", 0)
        x[i][S_TINY] = design.get("tiny", 0)
    return x, dy
