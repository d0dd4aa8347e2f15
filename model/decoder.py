from functools import lru_cache

import numpy as np

from model import code

LIMIT = 7
LARGE = 1 << 20
POSITION_BITS = np.array([[(p >> bit) & 1 for bit in range(5)] for p in range(32)], dtype=np.int64)


def sat7(values):
    return np.clip(values, -LIMIT, LIMIT)


def spc_many(inputs, offset=1):
    """Offset min-sum extrinsic outputs of many single-parity checks (one check per row)."""
    inputs = np.asarray(inputs, dtype=np.int64)
    magnitude = np.abs(inputs)
    negative = inputs < 0
    index = np.argmin(magnitude, axis=1)
    rows = np.arange(inputs.shape[0])
    min1 = magnitude[rows, index]
    others = magnitude.copy()
    others[rows, index] = LARGE
    min2 = others.min(axis=1)
    parity = np.bitwise_xor.reduce(negative, axis=1)
    chosen = np.where(np.arange(inputs.shape[1])[None, :] == index[:, None], min2[:, None], min1[:, None])
    output = np.maximum(0, chosen - offset)
    return np.where(parity[:, None] ^ negative, -output, output)


def chase_many(inputs, beta):
    """Chase soft outputs of many extended Hamming (32,26) checks (one check per row, index p)."""
    inputs = np.asarray(inputs, dtype=np.int64)
    count = inputs.shape[0]
    rows = np.arange(count)
    hard = (inputs < 0).astype(np.int64)
    magnitude = np.abs(inputs)

    # two least reliable positions
    least = np.argmin(magnitude, axis=1)
    others = magnitude.copy()
    others[rows, least] = LARGE
    second = np.argmin(others, axis=1)

    # test patterns
    patterns = np.repeat(hard[:, None, :], 4, axis=1)
    for t in range(4):
        if t & 1:
            patterns[rows, t, least] ^= 1
        if t & 2:
            patterns[rows, t, second] ^= 1

    # algebraic decoding
    syndrome_bits = (patterns @ POSITION_BITS) % 2
    syndrome = syndrome_bits @ (1 << np.arange(5))
    parity = patterns.sum(axis=2) % 2
    valid = (parity == 1) | (syndrome == 0)
    candidates = patterns.copy()
    flip_rows, flip_patterns = np.nonzero(parity == 1)
    candidates[flip_rows, flip_patterns, syndrome[flip_rows, flip_patterns]] ^= 1
    if (valid.sum(axis=1) < 2).any():
        raise AssertionError("fewer than two valid test patterns")

    # metrics and decision
    metric = ((candidates != hard[:, None, :]) * magnitude[:, None, :]).sum(axis=2)
    masked = np.where(valid, metric, LARGE)
    chosen = np.argmin(masked, axis=1)
    decision = candidates[rows, chosen]
    best = masked[rows, chosen]

    # competitors and soft output
    differs = (candidates != decision[:, None, :]) & valid[:, :, None]
    competitor = np.where(differs, metric[:, :, None], LARGE).min(axis=1)
    difference = np.where(decision == hard, competitor - best[:, None] - magnitude,
                          competitor - best[:, None] + magnitude)
    output = np.where(decision == 0, sat7(difference), sat7(-difference))
    fallback = np.where(decision == 0, beta, -beta)
    return np.where(competitor >= LARGE, fallback, output)


def spc_check(inputs, offset=None):
    """Extrinsic outputs of one 16-bit single-parity check (offset min-sum)."""
    if offset is None:
        offset = default_construction().tables.offset
    return [int(v) for v in spc_many(np.asarray(inputs)[None, :], offset)[0]]


def chase_check(inputs, beta=None):
    """Soft outputs of one extended Hamming (32,26) check, inputs by local position p."""
    if beta is None:
        beta = default_construction().tables.beta
    return [int(v) for v in chase_many(np.asarray(inputs)[None, :], beta)[0]]


@lru_cache(maxsize=1)
def default_construction():
    return code.build()


def status_word(iterations, converged):
    return (iterations & 0xF) | (int(converged) << 4)


class Checks:
    def __init__(self, construction):
        self.construction = construction
        self.hamming = construction.hamming_members
        self.segment = construction.segment_members
        self.tile = construction.tile_members
        self.offset = construction.tables.offset
        self.beta = construction.tables.beta

    def row_messages(self, inputs):
        messages = np.zeros(code.BITS, dtype=np.int64)
        messages[self.hamming] = chase_many(inputs[self.hamming], self.beta)
        messages[self.segment] = spc_many(inputs[self.segment], self.offset)
        return messages

    def tile_messages(self, inputs):
        messages = np.zeros(code.BITS, dtype=np.int64)
        messages[self.tile] = spc_many(inputs[self.tile], self.offset)
        return messages

    def satisfied(self, decisions):
        hamming = decisions[self.hamming]
        if ((hamming @ POSITION_BITS) % 2).any() or (hamming.sum(axis=1) % 2).any():
            return False
        if (decisions[self.segment].sum(axis=1) % 2).any():
            return False
        return not (decisions[self.tile].sum(axis=1) % 2).any()


@lru_cache(maxsize=1)
def default_checks():
    return Checks(default_construction())


def pass_order(max_iter):
    order = []
    for iteration in range(1, max_iter + 1):
        if iteration % 2:
            order += [("row", iteration), ("tile", iteration)]
        else:
            order += [("tile", iteration), ("row", iteration)]
    return order[:-1] if max_iter % 2 else order


def decode(llr, max_iter, early_stop, trace=False, construction=None):
    """Decode one frame of 64 x 64 LLRs (positive favours bit 0, -8 is loaded as -7).

    Returns (bits, iterations, converged), and the trace as a fourth item when
    trace is set: {"V": [V(0), V(1), ...], "C": [C(1), ...]} as 64 x 64 arrays of
    every pass that completed before the output pass.
    """
    if not 1 <= max_iter <= 8:
        raise ValueError("max_iter must be 1 to 8")
    llr = np.asarray(llr, dtype=np.int64)
    if llr.shape != (code.ROWS, code.COLUMNS) or llr.min() < -8 or llr.max() > 7:
        raise ValueError("llr must be 64 x 64 values in -8 to +7")
    checks = Checks(construction) if construction is not None else default_checks()
    loaded = np.maximum(llr.ravel(), -LIMIT)

    # message memory halves by iteration parity
    region_v = [loaded.copy(), np.zeros(code.BITS, dtype=np.int64)]
    region_c = [np.zeros(code.BITS, dtype=np.int64), np.zeros(code.BITS, dtype=np.int64)]
    trace_v = [loaded.reshape(code.ROWS, code.COLUMNS).copy()]
    trace_c = []

    order = pass_order(max_iter)
    stop = None
    for position, (kind, iteration) in enumerate(order):
        if kind == "tile":
            region_c[iteration % 2] = checks.tile_messages(region_v[(iteration - 1) % 2])
            trace_c.append(region_c[iteration % 2].reshape(code.ROWS, code.COLUMNS).copy())
            continue
        column = region_c[(iteration - 1) % 2] if iteration > 1 else np.zeros(code.BITS, dtype=np.int64)
        row = checks.row_messages(sat7(loaded + column))
        region_v[iteration % 2] = sat7(loaded + row)
        trace_v.append(region_v[iteration % 2].reshape(code.ROWS, code.COLUMNS).copy())
        decisions = (region_v[iteration % 2] + column < 0).astype(np.int64)
        satisfied = checks.satisfied(decisions)
        if iteration == max_iter or (early_stop and satisfied):
            stop = (position, iteration, decisions, satisfied)
            break

    position, iteration, decisions, satisfied = stop

    # a pass abandoned after the stop may have written its half completely
    if position + 1 < len(order):
        kind, following = order[position + 1]
        if kind == "tile":
            region_c[following % 2] = checks.tile_messages(region_v[(following - 1) % 2])
        else:
            column = region_c[(following - 1) % 2]
            region_v[following % 2] = sat7(loaded + checks.row_messages(sat7(loaded + column)))

    # output pass reads V of the stopping row pass and the C half that it read
    column = region_c[(iteration - 1) % 2] if iteration > 1 else np.zeros(code.BITS, dtype=np.int64)
    sent = (region_v[iteration % 2] + column < 0).astype(np.int64)
    if (sent != decisions).any():
        raise AssertionError("sent word differs from the checked word")

    bits = sent.reshape(code.ROWS, code.COLUMNS).astype(np.uint8)
    if trace:
        return bits, iteration, bool(satisfied), {"V": trace_v, "C": trace_c}
    return bits, iteration, bool(satisfied)
