import argparse
import pathlib
import random
import re


def literal(values):
    return "'{" + ", ".join(f"3'd{value}" for value in values) + "}"


def replace(text, name, body):
    pattern = re.compile(r"(localparam\s+logic\s*\[2:0\]\s*" + name + r"\s*\[[^=]*=\s*)(.*?)(;)", re.S)
    if not pattern.search(text):
        raise SystemExit(f"{name} not found in the package")
    return pattern.sub(lambda match: match.group(1) + body + match.group(3), text, count=1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    generator = random.Random(arguments.seed)

    # any lane permutation and any offset keep one bit of each row in every tile check
    sigma = []
    for _ in range(2):
        words = []
        for _ in range(8):
            lanes = list(range(8))
            generator.shuffle(lanes)
            words.append(literal(lanes))
        sigma.append("'{" + ", ".join(words) + "}")
    text = arguments.package.read_text()
    text = replace(text, "SIGMA", "'{" + ", ".join(sigma) + "}")
    for name in ("U_MUL", "V_MUL"):
        rows = [literal(generator.randrange(8) for _ in range(8)) for _ in range(2)]
        text = replace(text, name, "'{" + ", ".join(rows) + "}")
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(text)


if __name__ == "__main__":
    main()
