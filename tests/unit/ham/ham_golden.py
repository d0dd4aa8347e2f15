POSITIONS = 32


def sat7(value):
    return max(-7, min(7, value))


def syndrome(bits):
    position_xor = 0
    parity = 0
    for p in range(POSITIONS):
        if bits[p]:
            position_xor ^= p
            parity ^= 1
    return position_xor, parity


def least_reliable(magnitudes):
    order = sorted(range(POSITIONS), key=lambda p: (magnitudes[p], p))
    return order[0], order[1]


def chase_trace(messages, beta):
    hard = [1 if x < 0 else 0 for x in messages]
    magnitudes = [abs(x) for x in messages]
    first, second = least_reliable(magnitudes)

    candidates = []
    for t in range(4):
        word = list(hard)
        if t & 1:
            word[first] ^= 1
        if t & 2:
            word[second] ^= 1
        position_xor, parity = syndrome(word)
        if parity:
            word[position_xor] ^= 1
        elif position_xor != 0:
            candidates.append(None)
            continue
        metric = sum(magnitudes[p] for p in range(POSITIONS) if word[p] != hard[p])
        candidates.append((metric, word))

    valid = [t for t in range(4) if candidates[t] is not None]
    assert len(valid) >= 2
    best = min(valid, key=lambda t: (candidates[t][0], t))
    best_metric, decision = candidates[best]

    output = []
    trace = {"valid": len(valid), "best": best, "differences": [], "flipped without rival": 0}
    for p in range(POSITIONS):
        rivals = [candidates[t][0] for t in valid if candidates[t][1][p] != decision[p]]
        if not rivals:
            trace["flipped without rival"] += decision[p] != hard[p]
            output.append(-beta if decision[p] else beta)
            continue
        if decision[p] == hard[p]:
            difference = min(rivals) - best_metric - magnitudes[p]
        else:
            difference = min(rivals) - best_metric + magnitudes[p]
        trace["differences"].append(difference)
        output.append(sat7(-difference) if decision[p] else sat7(difference))
    return output, trace


def chase_check(messages, beta):
    return chase_trace(messages, beta)[0]
