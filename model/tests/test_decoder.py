
import numpy as np
import pytest

from model import code, decoder


def spc_reference(inputs, offset=1):
    outputs = []
    for j, value in enumerate(inputs):
        others = [x for n, x in enumerate(inputs) if n != j]
        sign = sum(x < 0 for x in others) % 2
        magnitude = max(0, min(abs(x) for x in others) - offset)
        outputs.append(-magnitude if sign else magnitude)
    return outputs


def chase_reference(inputs, beta=6):
    hard = [int(x < 0) for x in inputs]
    magnitude = [abs(x) for x in inputs]
    order = sorted(range(32), key=lambda p: (magnitude[p], p))
    least, second = order[0], order[1]
    candidates = []
    for t in range(4):
        word = list(hard)
        if t & 1:
            word[least] ^= 1
        if t & 2:
            word[second] ^= 1
        syndrome = 0
        for p in range(32):
            if word[p]:
                syndrome ^= p
        if sum(word) % 2:
            word[syndrome] ^= 1
        elif syndrome:
            continue
        metric = sum(magnitude[p] for p in range(32) if word[p] != hard[p])
        candidates.append((metric, t, word))
    best_metric, _, decision = min(candidates)
    outputs = []
    for p in range(32):
        rivals = [metric for metric, _, word in candidates if word[p] != decision[p]]
        if not rivals:
            outputs.append(-beta if decision[p] else beta)
            continue
        difference = min(rivals) - best_metric
        difference += -magnitude[p] if decision[p] == hard[p] else magnitude[p]
        value = -difference if decision[p] else difference
        outputs.append(max(-7, min(7, value)))
    return outputs


def test_spc_examples():
    assert decoder.spc_check([3, -2, 5, 7, 2, 4, -4, 6, 7, 7, 7, 7, 7, 7, 7, -7]) == \
        [-1, 1, -1, -1, -1, -1, 1, -1, -1, -1, -1, -1, -1, -1, -1, 1]
    assert decoder.spc_check([7] * 15 + [-3]) == [-2] * 15 + [6]
    assert decoder.spc_check([0] + [7] * 15) == [6] + [0] * 15


def test_spc_matches_reference():
    generator = np.random.default_rng(1)
    for _ in range(2000):
        inputs = [int(v) for v in generator.integers(-7, 8, 16)]
        assert decoder.spc_check(inputs) == spc_reference(inputs)


def test_chase_single_error():
    inputs = [5] * 32
    inputs[7] = -4
    assert decoder.chase_check(inputs) == [6] * 32


def test_chase_tie_and_negative_extrinsic():
    inputs = [3] * 32
    inputs[7], inputs[9] = -2, -3
    expected = [6] * 32
    expected[0], expected[14], expected[7], expected[9] = -2, -2, 3, 4
    assert decoder.chase_check(inputs) == expected


def test_chase_matches_reference():
    generator = np.random.default_rng(2)
    for _ in range(2000):
        inputs = [int(v) for v in generator.integers(-7, 8, 32)]
        assert decoder.chase_check(inputs) == chase_reference(inputs)


def test_reference_catches_a_wrong_tie_rule():
    inputs = [3] * 32
    inputs[7], inputs[9] = -2, -3
    broken = list(decoder.chase_check(inputs))
    broken[0] = 6
    assert broken != chase_reference(inputs)


def test_status_word():
    assert decoder.status_word(8, True) == 0x18
    assert decoder.status_word(3, False) == 0x03


def test_pass_order():
    assert [f"{kind[0].upper()}{i}" for kind, i in decoder.pass_order(8)] == \
        "R1 T1 T2 R2 R3 T3 T4 R4 R5 T5 T6 R6 R7 T7 T8 R8".split()
    assert decoder.pass_order(3)[-1] == ("row", 3)


def test_clean_codeword_stops_at_first_iteration():
    construction = decoder.default_construction()
    encoder = code.Encoder(construction)
    sent = encoder.random_codeword(np.random.default_rng(3))
    llr = np.where(sent == 1, -3, 3)
    bits, iterations, converged = decoder.decode(llr, 8, True)
    assert (bits == sent).all() and iterations == 1 and converged
    bits, iterations, converged = decoder.decode(llr, 5, False)
    assert (bits == sent).all() and iterations == 5 and converged


def test_stop_frame_sends_the_checked_word():
    from model.vectors import stop_frame
    construction = decoder.default_construction()
    llr = stop_frame(construction)
    wrong = np.argwhere(llr < 0)
    assert len(wrong) == 2 and (wrong[:, 0] < 32).all()
    assert construction.tile_of_bit[tuple(wrong[0])] == construction.tile_of_bit[tuple(wrong[1])]

    bits, iterations, converged, trace = decoder.decode(llr, 8, True, trace=True)
    assert iterations == 1 and converged and not bits.any()

    # sign(V(1) + C(1)) would send both bits wrong
    column = decoder.Checks(construction).tile_messages(llr.ravel()).reshape(64, 64)
    stale = (trace["V"][1] + column < 0)
    assert stale[tuple(wrong[0])] and stale[tuple(wrong[1])]


def test_trace_shapes_and_relations():
    construction = decoder.default_construction()
    checks = decoder.Checks(construction)
    generator = np.random.default_rng(4)
    llr = generator.integers(-8, 8, (64, 64))
    bits, iterations, converged, trace = decoder.decode(llr, 4, False, trace=True)
    assert len(trace["V"]) == 5 and len(trace["C"]) == 4
    loaded = np.maximum(llr, -7).ravel()
    assert (trace["V"][0].ravel() == loaded).all()
    for i in range(1, 5):
        assert (trace["C"][i - 1].ravel() == checks.tile_messages(trace["V"][i - 1].ravel())).all()
        column = trace["C"][i - 2].ravel() if i > 1 else 0
        row = checks.row_messages(decoder.sat7(loaded + column))
        assert (trace["V"][i].ravel() == decoder.sat7(loaded + row)).all()
    assert (bits.ravel() == (trace["V"][4].ravel() + trace["C"][2].ravel() < 0)).all()


def test_decode_rejects_bad_arguments():
    with pytest.raises(ValueError):
        decoder.decode(np.zeros((64, 64), dtype=int), 9, False)
    with pytest.raises(ValueError):
        decoder.decode(np.full((64, 64), 8), 8, False)
