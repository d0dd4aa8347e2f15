import argparse
import pathlib
import random
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spc_golden import spc_check

MODE_ROW = 0
MODE_HALF0 = 1
MODE_HALF1 = 2


def package_offset(package):
    match = re.search(r"localparam\s+int\s+OFFSET\s*=\s*(\d+)\s*;", package.read_text())
    if not match:
        sys.exit(f"no OFFSET in {package}")
    return int(match.group(1))


def pack(values):
    word = 0
    for n, value in enumerate(values):
        word |= (value & 15) << (4 * n)
    return word


def row_vector(messages, offset):
    return (MODE_ROW, messages, spc_check(messages, offset))


def tile_vectors(half0, half1, offset):
    # check A is lanes 0 to 7 of both halves, check B lanes 8 to 15
    check_a = spc_check(half0[:8] + half1[:8], offset)
    check_b = spc_check(half0[8:] + half1[8:], offset)
    return [(MODE_HALF0, half0, check_a[:8] + check_b[:8]),
            (MODE_HALF1, half1, check_a[8:] + check_b[8:])]


def random_messages(generator, low=-7, high=7):
    return [generator.randint(low, high) for _ in range(16)]


def tied_messages(generator):
    # few distinct magnitudes, so the least two are often equal
    levels = generator.sample(range(8), 2)
    return [generator.choice(levels) * generator.choice((-1, 1)) for _ in range(16)]


def placed_minimum(generator, position, magnitude):
    messages = [generator.choice((-1, 1)) * generator.randint(magnitude + 1, 7) if magnitude < 7 else 7
                for _ in range(16)]
    messages[position] = generator.choice((-1, 1)) * magnitude
    return messages


def build(generator, offset, count):
    vectors = []

    # corners
    vectors.append(row_vector([0] * 16, offset))
    for magnitude in range(1, 8):
        vectors.append(row_vector([magnitude] * 16, offset))
        vectors.append(row_vector([-magnitude] * 16, offset))
    for position in range(16):
        for magnitude in range(8):
            vectors.append(row_vector(placed_minimum(generator, position, magnitude), offset))
    for position in range(16):
        for magnitude in range(8):
            half0 = placed_minimum(generator, position, magnitude)
            half1 = placed_minimum(generator, 15 - position, magnitude)
            vectors += tile_vectors(half0, half1, offset)

    # random mix of rows and tile pairs
    while len(vectors) < count:
        choice = generator.random()
        if choice < 0.4:
            vectors.append(row_vector(random_messages(generator), offset))
        elif choice < 0.5:
            vectors.append(row_vector(tied_messages(generator), offset))
        elif choice < 0.9:
            vectors += tile_vectors(random_messages(generator), random_messages(generator), offset)
        else:
            vectors += tile_vectors(tied_messages(generator), tied_messages(generator), offset)
    return vectors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--count", type=int, default=20000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    offset = package_offset(arguments.package)
    vectors = build(random.Random(arguments.seed), offset, arguments.count)
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with arguments.output.open("w") as output:
        for mode, messages, expected in vectors:
            output.write(f"{mode:x} {pack(messages):016x} {pack(expected):016x}\n")
    print(f"{len(vectors)} vectors, offset {offset}")


if __name__ == "__main__":
    main()
