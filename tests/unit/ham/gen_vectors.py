import argparse
import pathlib
import random
import re
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2]))
from ham_golden import POSITIONS, chase_trace, syndrome
from model.decoder import chase_check


def package_beta(package):
    match = re.search(r"localparam\s+int\s+BETA\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        sys.exit(f"no BETA in {package}")
    return int(match.group(1))


def random_codeword(generator):
    word = [generator.randint(0, 1) for _ in range(POSITIONS)]
    for bit in range(5):
        word[1 << bit] = 0
    position_xor, _ = syndrome(word)
    for bit in range(5):
        word[1 << bit] = (position_xor >> bit) & 1
    word[0] = 0
    word[0] = syndrome(word)[1]
    assert syndrome(word) == (0, 0)
    return word


def transmit(word, generator, low, high):
    return [(-1 if bit else 1) * generator.randint(low, high) for bit in word]


def flip(messages, positions, generator, low, high):
    for p in positions:
        sign = 1 if messages[p] < 0 else -1
        messages[p] = sign * generator.randint(low, high)
    return messages


def noisy(word, generator, amplitude, spread):
    messages = []
    for bit in word:
        value = round((-amplitude if bit else amplitude) + generator.gauss(0, spread))
        messages.append(max(-7, min(7, value)))
    return messages


def corner_cases(generator):
    cases = []

    # constant words
    cases.append(("zero", [0] * POSITIONS))
    for magnitude in range(1, 8):
        cases.append(("constant", [magnitude] * POSITIONS))
        cases.append(("constant", [-magnitude] * POSITIONS))

    # equal magnitudes everywhere or in two levels
    for _ in range(200):
        magnitude = generator.randint(0, 7)
        cases.append(("tie", [generator.choice((-1, 1)) * magnitude for _ in range(POSITIONS)]))
    for _ in range(400):
        low = generator.randint(0, 6)
        cases.append(("tie", [generator.choice((-1, 1)) * generator.choice((low, low + 1)) for _ in range(POSITIONS)]))
    for first in range(POSITIONS):
        messages = transmit(random_codeword(generator), generator, 5, 7)
        second = generator.choice([p for p in range(POSITIONS) if p != first])
        magnitude = generator.randint(0, 3)
        messages[first] = generator.choice((-1, 1)) * magnitude
        messages[second] = generator.choice((-1, 1)) * magnitude
        cases.append(("tie", messages))

    # codewords with large magnitudes
    for _ in range(100):
        cases.append(("codeword", transmit(random_codeword(generator), generator, 7, 7)))
        cases.append(("codeword", transmit(random_codeword(generator), generator, 5, 7)))

    # every single error position
    for error in range(POSITIONS):
        for low, high in ((1, 2), (3, 5), (7, 7)):
            for _ in range(4):
                messages = transmit(random_codeword(generator), generator, 5, 7)
                cases.append(("single", flip(messages, [error], generator, low, high)))

    # every pair of error positions
    for first in range(POSITIONS):
        for second in range(first + 1, POSITIONS):
            messages = transmit(random_codeword(generator), generator, 4, 7)
            cases.append(("double", flip(messages, [first, second], generator, 1, 4)))

    # three and four errors
    for count in (3, 4):
        for _ in range(300):
            messages = transmit(random_codeword(generator), generator, 3, 7)
            errors = generator.sample(range(POSITIONS), count)
            cases.append(("multiple", flip(messages, errors, generator, 0, 3)))
    return cases


def random_cases(generator, count):
    cases = []
    for index in range(count):
        kind = index % 4
        if kind == 0:
            messages = [generator.randint(-7, 7) for _ in range(POSITIONS)]
        elif kind == 1:
            messages = [generator.randint(-3, 3) for _ in range(POSITIONS)]
        else:
            amplitude = generator.uniform(1.0, 6.0)
            messages = noisy(random_codeword(generator), generator, amplitude, generator.uniform(0.5, 3.0))
        cases.append(("random", messages))
    return cases


def identical_candidates(generator, count):
    cases = []
    while len(cases) < count:
        messages = noisy(random_codeword(generator), generator, 2.0, 2.5)
        _, trace = chase_trace(messages, 0)
        if not trace["differences"]:
            cases.append(("identical", messages))
    return cases


def pack(values):
    word = 0
    for p, value in enumerate(values):
        word |= (value & 0xF) << (4 * p)
    return f"{word:032x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--random", type=int, default=8000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    beta = package_beta(arguments.package)
    generator = random.Random(arguments.seed)
    cases = corner_cases(generator)
    cases += identical_candidates(generator, 200)
    cases += random_cases(generator, arguments.random)

    counts = {}
    coverage = {"valid 2": 0, "valid 3": 0, "best 0": 0, "best 1": 0, "best 2": 0, "best 3": 0,
                "no rival anywhere": 0, "flipped without rival": 0, "difference above 7": 0, "difference below 0": 0}
    lines = []
    disagreements = 0
    for kind, messages in cases:
        assert all(-7 <= value <= 7 for value in messages)
        output = chase_check(messages)
        golden, trace = chase_trace(messages, beta)
        if golden != output:
            disagreements += 1
            if disagreements <= 5:
                print(f"model and golden differ on {messages}: {output} and {golden}")
        counts[kind] = counts.get(kind, 0) + 1
        coverage[f"valid {trace['valid']}"] += 1
        coverage[f"best {trace['best']}"] += 1
        if not trace["differences"]:
            coverage["no rival anywhere"] += 1
        if trace["flipped without rival"]:
            coverage["flipped without rival"] += 1
        if any(value > 7 for value in trace["differences"]):
            coverage["difference above 7"] += 1
        if any(value < 0 for value in trace["differences"]):
            coverage["difference below 0"] += 1
        lines.append(f"{pack(messages)} {pack(output)}\n")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(lines))
    print(f"{len(lines)} vectors, BETA {beta}")
    print("cases: " + ", ".join(f"{kind} {count}" for kind, count in counts.items()))
    print("coverage: " + ", ".join(f"{name} {count}" for name, count in coverage.items()))
    missing = [name for name, count in coverage.items() if count == 0]
    if missing:
        sys.exit("not covered: " + ", ".join(missing))
    if disagreements:
        sys.exit(f"model and golden differ on {disagreements} vectors")


if __name__ == "__main__":
    main()
