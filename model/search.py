import os

# one thread per worker: the products are small and threads only contend
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import argparse
import itertools
import multiprocessing
import time

import numpy as np

from model import code
from model import tables as tables_module

MESH = np.meshgrid(np.arange(8), np.arange(4), np.arange(2), np.arange(8), np.arange(8), indexing="ij")


class Evaluator:
    def __init__(self):
        self.m, self.q, self.h, self.b, self.i = MESH

    def incidence(self, tables):
        f = code.full_row_map(tables)
        word = self.q + 4 * self.h
        band = (self.m + f[word, self.b]) % 8
        selected = band >= 4
        row = 8 * band + self.b
        segment = 4 * (row - 32) + (word + 8 * self.i) // 16
        offset = (tables.u_mul[self.h, self.b] * self.m + tables.v_mul[self.h, self.b] * self.q) % 8
        check = 8 * (8 * self.q + self.m) + (tables.sigma[self.h, self.b, self.i] + offset) % 8
        incidence = np.zeros((code.SEGMENT_CHECKS, code.TILE_CHECKS), dtype=np.float32)
        incidence[segment[selected], check[selected]] = 1.0
        return incidence

    def weight_four(self, tables):
        incidence = self.incidence(tables)
        common = incidence @ incidence.T
        np.fill_diagonal(common, 0)
        return int(round(float((common * (common - 1)).sum()) / 4))

    def counts(self, tables):
        return code.cycle_counts(self.incidence(tables).astype(np.float64))


def row_sharing_cost(f_map):
    """Pairs (q, q') and lane-group pairs (b, b') whose rows meet in both q and q'.

    Segment rows (a, b) and (a', b') lie in one group pair of word q exactly when
    a - a' = f_q(b) - f_q(b') mod 4. Two rows that meet in two words q and q'
    meet in four groups, and such a row pair closes at least sixteen 4-cycles.
    """
    residue = f_map % 4
    cost = 0
    for first, second in itertools.combinations(range(4), 2):
        difference = (residue[first] - residue[second]) % 4
        counts = np.bincount(difference, minlength=4)
        cost += int((counts * (counts - 1) // 2).sum())
    return cost


def random_tables(generator, base):
    tables = base.copy()
    tables.f_map = np.array([generator.permutation(8) for _ in range(4)])
    tables.sigma = np.array([[generator.permutation(8) for _ in range(8)] for _ in range(2)])
    tables.u_mul = generator.integers(0, 8, (2, 8))
    tables.v_mul = generator.integers(0, 8, (2, 8))
    return tables


def mutate(tables, generator, move_f):
    changed = tables.copy()
    choice = generator.integers(0, 4 if move_f else 3)
    if choice == 0:
        h, b = generator.integers(0, 2), generator.integers(0, 8)
        first, second = generator.choice(8, 2, replace=False)
        changed.sigma[h, b, [first, second]] = changed.sigma[h, b, [second, first]]
    elif choice == 1:
        changed.u_mul[generator.integers(0, 2), generator.integers(0, 8)] = generator.integers(0, 8)
    elif choice == 2:
        changed.v_mul[generator.integers(0, 2), generator.integers(0, 8)] = generator.integers(0, 8)
    else:
        q = generator.integers(0, 4)
        first, second = generator.choice(8, 2, replace=False)
        changed.f_map[q, [first, second]] = changed.f_map[q, [second, first]]
    return changed


def settle_row_maps(tables, generator, steps=4000):
    """Swap entries of f, keeping every swap that does not raise the row-sharing cost (26 at best)."""
    cost = row_sharing_cost(tables.f_map)
    for _ in range(steps):
        f_map = tables.f_map.copy()
        q = generator.integers(0, 4)
        first, second = generator.choice(8, 2, replace=False)
        f_map[q, [first, second]] = f_map[q, [second, first]]
        changed = row_sharing_cost(f_map)
        if changed <= cost:
            tables.f_map, cost = f_map, changed
    return tables


def anneal(seed, seconds, base, start=None, temperature_start=20.0):
    generator = np.random.default_rng(seed)
    evaluator = Evaluator()
    if start is None:
        current = settle_row_maps(random_tables(generator, base), generator)
    else:
        current = start.copy()
    sharing = row_sharing_cost(current.f_map)
    current_four = evaluator.weight_four(current)
    best, best_four = current, current_four
    begin = time.time()
    temperature_end = 0.3
    steps = 0
    while True:
        elapsed = time.time() - begin
        if elapsed > seconds:
            break
        temperature = temperature_start * (temperature_end / temperature_start) ** (elapsed / seconds)
        candidate = mutate(current, generator, True)
        steps += 1
        if row_sharing_cost(candidate.f_map) > sharing:
            continue
        four = evaluator.weight_four(candidate)
        if four <= current_four or generator.random() < np.exp((current_four - four) / temperature):
            current, current_four = candidate, four
            if four < best_four:
                best, best_four = candidate, four
    return best, best_four, steps


def refine(tables, seed, seconds):
    """Lower the weight-6 count without raising the weight-4 count."""
    generator = np.random.default_rng(seed)
    evaluator = Evaluator()
    current = tables
    current_four, current_six = evaluator.counts(current)
    best = (current_four, current_six, current)
    start = time.time()
    steps = 0
    while time.time() - start < seconds:
        fraction = (time.time() - start) / seconds
        temperature = 200.0 * (1.0 / 200.0) ** fraction
        candidate = mutate(current, generator, False)
        four = evaluator.weight_four(candidate)
        steps += 1
        if four > best[0]:
            continue
        four, six = evaluator.counts(candidate)
        if four < current_four or six <= current_six or generator.random() < np.exp((current_six - six) / temperature):
            current, current_four, current_six = candidate, four, six
            if (four, six) < best[:2]:
                best = (four, six, candidate)
    return best, steps


def _anneal_job(arguments):
    return anneal(*arguments)


def _refine_job(arguments):
    return refine(*arguments)


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model.search")
    parser.add_argument("--seed", type=int, default=2)
    parser.add_argument("--workers", type=int, default=2)
    parser.add_argument("--restarts", type=int, default=2)
    parser.add_argument("--anneal-seconds", type=float, default=600.0)
    parser.add_argument("--refine-seconds", type=float, default=300.0)
    parser.add_argument("--continue", dest="resume", action="store_true",
                        help="anneal from the package tables at a lower temperature")
    options = parser.parse_args()

    base = tables_module.load()
    start, temperature = (base, 4.0) if options.resume else (None, 20.0)
    jobs = [(options.seed * 1000 + run, options.anneal_seconds, base, start, temperature)
            for run in range(options.restarts)]
    with multiprocessing.Pool(options.workers) as pool:
        results = pool.map(_anneal_job, jobs)
    for run, (tables, four, steps) in enumerate(results):
        print(f"anneal {run}: weight 4 = {four}, sharing cost = {row_sharing_cost(tables.f_map)}, steps = {steps}")
    results.sort(key=lambda result: result[1])
    starts = [result[0] for result in results[:options.workers]]
    with multiprocessing.Pool(options.workers) as pool:
        refined = pool.map(_refine_job, [(tables, options.seed * 1000 + 500 + n, options.refine_seconds)
                                          for n, tables in enumerate(starts)])
    refined.sort(key=lambda result: result[0][:2])
    (four, six, tables), steps = refined[0]
    if code.check_rules(tables):
        raise SystemExit("search produced tables that break a rule")
    print(f"best: weight 4 = {four}, weight 6 = {six}")
    print(tables_module.render(tables))


if __name__ == "__main__":
    main()
