"""The six passes of one training batch, as the tile computes them."""

from collections import Counter

from arith import dot, fp32_to_bf16, relu_bf16, sgd_step

FEATURES = 64
HIDDEN = 64
OUTPUTS = 64
SAMPLES = 32
PASSES = ("F1", "F2", "G2", "EH", "G1", "EX")


def transpose(matrix):
    return [list(column) for column in zip(*matrix)]


def _pass_events(events, name):
    if events is None:
        return None
    return events.setdefault(name, Counter())


def batch(x, w1, w2, dy, events=None):
    """Run F1, F2, G2, EH, G1 and EX on BF16 bit patterns.

    x[i][s], w1[h][i], w2[o][h] and dy[o][s] are BF16 bits. Returns a dict with
    the FP32 results h, dw2, dw1 and the BF16 tensors a, y, dh, dx. When events
    is a dict, it receives one Counter of arithmetic events per pass.
    """
    xt = transpose(x)
    w1t = transpose(w1)
    w2t = transpose(w2)
    dyt = transpose(dy)

    # F1: H = W1 X, reduced over inputs
    counts = _pass_events(events, "F1")
    h = [[dot(w1[r], xt[s], counts) for s in range(SAMPLES)] for r in range(HIDDEN)]
    a = [[relu_bf16(value, counts) for value in row] for row in h]
    at = transpose(a)

    # F2: Y = W2 A, reduced over hidden units
    counts = _pass_events(events, "F2")
    y = [[fp32_to_bf16(dot(w2[o], at[s], counts), counts) for s in range(SAMPLES)] for o in range(OUTPUTS)]

    # G2: dW2 = dY A^T, reduced over samples
    counts = _pass_events(events, "G2")
    dw2 = [[dot(dy[o], a[r], counts) for r in range(HIDDEN)] for o in range(OUTPUTS)]

    # EH: dH = (W2^T dY) masked by A != 0, reduced over outputs
    counts = _pass_events(events, "EH")
    dh = [[0] * SAMPLES for _ in range(HIDDEN)]
    for r in range(HIDDEN):
        for s in range(SAMPLES):
            value = dot(w2t[r], dyt[s], counts)
            if a[r][s]:
                dh[r][s] = fp32_to_bf16(value, counts)
            elif counts is not None and value >> 23 & 0xFF == 255:
                counts["mask_hides_nonfinite"] += 1
    dht = transpose(dh)

    # G1: dW1 = dH X^T, reduced over samples
    counts = _pass_events(events, "G1")
    dw1 = [[dot(dh[r], x[i], counts) for i in range(FEATURES)] for r in range(HIDDEN)]

    # EX: dX = W1^T dH, reduced over hidden units
    counts = _pass_events(events, "EX")
    dx = [[fp32_to_bf16(dot(w1t[i], dht[s], counts), counts) for s in range(SAMPLES)] for i in range(FEATURES)]

    return {"h": h, "a": a, "y": y, "dw2": dw2, "dh": dh, "dw1": dw1, "dx": dx}


def sgd(weights, gradient, shift=6):
    """W - 2^-shift dW, each element rounded once to BF16."""
    return [[sgd_step(w, g, shift) for w, g in zip(row, grow)] for row, grow in zip(weights, gradient)]
