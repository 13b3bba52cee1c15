"""Operand blocks for the dot-product unit: hand-made corners, then random blocks."""

from arith import dot

ONE = 0x3F80
MINUS_ONE = 0xBF80
TWO = 0x4000
THREE = 0x4040
BF16_MAX = 0x7F7F
PLUS_INF = 0x7F80
MINUS_INF = 0xFF80
TRUNC_A = 0x3982
TRUNC_B = 0x397D


def power(k):
    return (k + 127) << 7


def neg(h):
    return h ^ 0x8000


def _special(h):
    return h >> 7 & 0xFF == 255


# Slot recipes: groups of (broadcast, stationary) pairs, lanes 0 upwards
RECIPES = [
    # accumulate ties
    [[(ONE, ONE)], [(power(-12), power(-12))]],
    [[(ONE, ONE), (power(-12), power(-11))], [(power(-12), power(-12))]],
    [[(ONE, ONE), (power(-12), power(-12))]],
    [[(MINUS_ONE, ONE)], [(neg(power(-12)), power(-12))]],
    [[(MINUS_ONE, ONE), (neg(power(-12)), power(-11))], [(neg(power(-12)), power(-12))]],
    # alignment window
    [[(ONE, ONE)], [(power(-12), power(-12)), (power(-30), power(-30))]],
    [[(ONE, ONE)], [(power(-12), power(-12)), (0x31FF, 0x317F)]],
    [[(ONE, ONE)], [(power(-12), power(-12)), (0x31FF, 0x30FF)]],
    [[(ONE, ONE), (TRUNC_A, TRUNC_B)]],
    [[(ONE, ONE), (power(-12), power(-11))],
     [(power(-12), power(-11)), (neg(power(-12)), power(-12)), (power(-23), power(-24)), (0xB382, 0x33FD)]],
    [[(ONE, ONE), (power(-20), power(-20)), (power(-16), 0x3881), (0xBF81, power(-30))]],
    # carry into the next binade: 1 + (2^24 - 1) 2^-24 is a tie from an odd value
    [[(ONE, ONE), (0x3F7F, ONE), (0x3B7F, ONE), (0x377F, ONE)]],
    # cancellation
    [[(ONE, ONE), (0xBF7F, ONE)]],
    [[(ONE, ONE), (MINUS_ONE, ONE)]],
    [[(MINUS_ONE, THREE)], [(ONE, THREE)]],
    # zeros and subnormals
    [[(0x0001, BF16_MAX), (ONE, ONE)]],
    [[(0x8040, BF16_MAX)]],
    [[(0x8000, ONE)]],
    [[(0x8000, MINUS_ONE), (0x007F, ONE)]],
    # flush
    [[(power(-70), power(-70))]],
    [[(power(-63), power(-63))]],
    [[(power(-63), power(-63)), (neg(power(-75)), power(-75))]],
    [[(power(-63), power(-63)), (neg(power(-75)), power(-76))]],
    [[(0x0080, 0x0080)]],
    [[(power(-60), power(-60))], [(neg(power(-60)), power(-61))]],
    # overflow
    [[(power(127), TWO)]],
    [[(power(127), neg(TWO))]],
    [[(BF16_MAX, ONE), (BF16_MAX, ONE)]],
    [[(BF16_MAX, ONE)], [(BF16_MAX, ONE)]],
    [[(BF16_MAX, ONE), (0x7B7F, ONE), (0x777F, ONE)], [(power(103), ONE)]],
    [[(BF16_MAX, ONE), (0x7B7F, ONE), (0x777F, ONE)], [(power(102), ONE)]],
    [[(BF16_MAX, BF16_MAX)]],
    [[(BF16_MAX, 0x0080)]],
    # infinities and NaN
    [[(PLUS_INF, 0x0000)]],
    [[(0x0001, MINUS_INF)]],
    [[(MINUS_INF, MINUS_INF)]],
    [[(PLUS_INF, MINUS_INF)]],
    [[(PLUS_INF, ONE), (PLUS_INF, MINUS_ONE)]],
    [[(PLUS_INF, ONE), (BF16_MAX, MINUS_ONE)]],
    [[(MINUS_INF, ONE)], [(THREE, THREE)]],
    [[(THREE, THREE)], [(PLUS_INF, MINUS_ONE)]],
    [[(PLUS_INF, ONE)], [(PLUS_INF, MINUS_ONE)]],
    [[(0xFFC1, ONE), (ONE, ONE)], [(ONE, ONE)], [(PLUS_INF, ONE)]],
    [[(ONE, ONE)], [(0x7F81, 0x0000)]],
    [[(PLUS_INF, ONE), (0x7FC0, ONE)]],
    [[(BF16_MAX, ONE), (BF16_MAX, ONE)], [(MINUS_INF, ONE)]],
]


# A block is four accumulator slots of G groups. As in the tile, the four slots
# of a group share one stationary chunk, so recipes are packed into a block only
# where their stationary lanes agree.
class Block:
    def __init__(self, groups):
        self.groups = groups
        self.stationary = [[None] * 8 for _ in range(groups)]
        self.slots = []

    def fits(self, recipe):
        if len(recipe) > self.groups or len(self.slots) == 4:
            return False
        for g in range(self.groups):
            pairs = recipe[g] if g < len(recipe) else []
            for j in range(8):
                current = self.stationary[g][j]
                if j < len(pairs):
                    wanted = pairs[j][1]
                    if current is not None and current != wanted:
                        return False
                    # a new infinite lane would meet +0 in the slots already placed
                    if current is None and _special(wanted) and self.slots:
                        return False
                elif current is not None and _special(current):
                    return False
        return True

    def add(self, recipe):
        broadcast = [[0] * 8 for _ in range(self.groups)]
        for g, pairs in enumerate(recipe):
            for j, (b, s) in enumerate(pairs):
                self.stationary[g][j] = s
                broadcast[g][j] = b
        self.slots.append(broadcast)

    def fill(self, rng):
        """Random finite stationary values in unused lanes, random slots to make four."""
        for g in range(self.groups):
            for j in range(8):
                if self.stationary[g][j] is None:
                    self.stationary[g][j] = moderate(rng)
        while len(self.slots) < 4:
            self.slots.append([[moderate(rng) for _ in range(8)] for _ in range(self.groups)])

    def lines(self):
        """Per line: (broadcast chunk, stationary chunk), line 4g + k is group g of slot k."""
        return [(self.slots[k][g], self.stationary[g]) for g in range(self.groups) for k in range(4)]

    def results(self, events=None):
        column = sum(self.stationary, [])
        return [dot(sum(slot, []), column, events) for slot in self.slots]


def moderate(rng):
    return rng.getrandbits(1) << 15 | rng.randint(118, 136) << 7 | rng.getrandbits(7)


def random_value(rng, kind, base=127):
    sign = rng.getrandbits(1) << 15
    fraction = rng.getrandbits(7)
    if kind == "wide":
        return sign | rng.randint(1, 254) << 7 | fraction
    if kind == "spread":
        return sign | max(1, min(254, base - rng.randint(0, 22))) << 7 | fraction
    if kind == "special" and rng.random() < 0.08:
        return rng.choice([0x0000, 0x8000, 0x0001, 0x807F, PLUS_INF, MINUS_INF, 0x7FC0, 0xFFFF, BF16_MAX, 0x0080])
    if kind == "powers":
        return sign | rng.randint(100, 140) << 7
    return sign | rng.randint(118, 136) << 7 | fraction


def random_block(rng, groups, kind):
    block = Block(groups)
    for g in range(groups):
        base = rng.randint(40, 214)
        block.stationary[g] = [random_value(rng, kind, base) for _ in range(8)]
    for _ in range(4):
        slot = []
        for g in range(groups):
            base = rng.randint(40, 214)
            chunk = [random_value(rng, kind, base) for _ in range(8)]
            if kind == "cancel":
                # lanes in pairs with equal stationary values and opposite broadcasts
                for j in range(0, 8, 2):
                    block.stationary[g][j + 1] = block.stationary[g][j]
                    chunk[j + 1] = chunk[j] ^ 0x8000
                if rng.random() < 0.5:
                    chunk[7] = random_value(rng, "powers")
            slot.append(chunk)
        block.slots.append(slot)
    return block


def blocks(rng, groups, random_count):
    """Corner blocks packed from the recipes that fit, then random blocks."""
    result = []
    pending = [recipe for recipe in RECIPES if len(recipe) <= groups]
    while pending:
        block = Block(groups)
        remaining = []
        for recipe in pending:
            if block.fits(recipe):
                block.add(recipe)
            else:
                remaining.append(recipe)
        block.fill(rng)
        result.append(block)
        pending = remaining

    kinds = ("moderate", "wide", "spread", "special", "powers", "cancel")
    for n in range(random_count):
        result.append(random_block(rng, groups, kinds[n % len(kinds)]))
    return result
