import argparse
import pathlib
import random
import re
import sys

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(ROOT / "tests" / "unit" / "ham"))

from model import code, tables as tables_module  # noqa: E402
from spc_golden import spc_check  # noqa: E402
from ham_golden import chase_check  # noqa: E402

KIND_PRELUDE = 0
KIND_ROW = 1
KIND_TILE = 2
KIND_OUTPUT = 3
REGION_V = 0
REGION_C = 1


def package_int(text, name):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if not match:
        sys.exit(f"no {name} in the package")
    return int(match.group(1))


def sat7(value):
    return np.clip(value, -7, 7)


class Decoder:
    """Flooding schedule of the specification, pass by pass, on 64 x 64 arrays."""

    def __init__(self, tables):
        self.tables = tables
        self.construction = code.build(tables)
        self.matrix = code.parity_check_matrix(self.construction).astype(np.int64)
        self.row_map = code.full_row_map(tables)

    def row_pass(self, llr, column):
        inputs = sat7(llr + column)
        message = np.zeros_like(llr)
        for x in range(64):
            if x < 32:
                for half in range(2):
                    span = slice(32 * half, 32 * half + 32)
                    message[x, span] = chase_check([int(v) for v in inputs[x, span]], self.tables.beta)
            else:
                for segment in range(4):
                    span = slice(16 * segment, 16 * segment + 16)
                    message[x, span] = spc_check([int(v) for v in inputs[x, span]], self.tables.offset)
        variable = sat7(llr + message)
        decision = (variable + column < 0).astype(np.int64)
        satisfied = not ((self.matrix @ decision.ravel()) % 2).any()
        return variable, decision, satisfied

    def tile_pass(self, variable):
        flat = variable.ravel()
        column = np.zeros(4096, dtype=np.int64)
        for members in self.construction.tile_members:
            column[members] = spc_check([int(flat[bit]) for bit in members], self.tables.offset)
        return column.reshape(64, 64)

    def tile_row(self, m, k, b):
        return 8 * ((m + int(self.row_map[k, b])) % 8) + b

    def passes(self, llr, iterations):
        """Every pass in issue order: (kind, iteration, written array, decisions, satisfied).

        The tile pass of an even last iteration writes C(N), which nothing reads, so it is not
        issued. It stays in the list with kind None because its 64 slots keep their cycles.
        """
        zero = np.zeros_like(llr)
        variable = {0: llr.copy()}
        column = {0: zero}
        result = [(KIND_PRELUDE, 0, llr.copy(), None, None)]
        for i in range(1, iterations + 1):
            order = ["row", "tile"] if i % 2 == 1 else ["tile", "row"]
            if i == iterations:
                order = ["row"] if i % 2 == 1 else ["dead", "row"]
            for name in order:
                if name == "dead":
                    result.append((None, i, None, None, None))
                elif name == "row":
                    variable[i], decision, satisfied = self.row_pass(llr, column[i - 1])
                    result.append((KIND_ROW, i, variable[i], decision, satisfied))
                else:
                    column[i] = self.tile_pass(variable[i - 1])
                    result.append((KIND_TILE, i, column[i], None, None))
        sent = ((variable[iterations] + column[iterations - 1]) < 0).astype(np.int64)
        return result, sent


def pack_lanes(values):
    word = 0
    for n, value in enumerate(values):
        word |= (int(value) & 15) << (4 * n)
    return word


def word_of(array, x, k):
    return pack_lanes(array[x, k + 8 * i] for i in range(8))


class Bench:
    """Issue sequence with the write-slot reservation, and what the datapath must show per cycle."""

    def __init__(self, generator, l_spc, l_ham, gap):
        self.generator = generator
        self.latency = {False: l_spc, True: l_ham}
        self.gap = gap
        self.stimulus = []
        self.expected = {}
        self.reserved = set()
        self.loads = []

    def idle(self):
        self.stimulus.append(None)

    def issue(self, slot, hamming=False, writes=None, out=None, synd=None, gaps=True):
        if gaps:
            while self.generator.random() < self.gap:
                self.idle()
        if writes is not None:
            span = 2 if slot["kind"] == KIND_TILE and slot["half"] == 0 else 1
            while any(len(self.stimulus) + 7 + self.latency[hamming] + n in self.reserved for n in range(span)):
                self.idle()
        t = len(self.stimulus)
        self.stimulus.append(slot)
        if writes is not None:
            due = t + 7 + self.latency[hamming]
            self.reserved.add(due)
            self.expect(due, "write", writes)
        if out is not None:
            self.expect(t + 3, "out", out)
        if synd is not None:
            self.expect(t + 7 + self.latency[False], "synd", synd)

    def expect(self, cycle, name, value):
        entry = self.expected.setdefault(cycle, {})
        if name in entry:
            sys.exit(f"bench schedule puts two {name} results in cycle {cycle}")
        entry[name] = value

    def drain(self, cycles):
        for _ in range(cycles):
            self.idle()


def read_addresses(kind, x, iteration, tile_rows):
    if kind == KIND_ROW:
        return [(((iteration - 1) % 2) << 7) | (REGION_C << 6) | x] * 8, [0] * 8
    if kind == KIND_TILE:
        return [(((iteration - 1) % 2) << 7) | (REGION_V << 6) | tile_rows[n] for n in range(8)], [0] * 8
    if kind == KIND_OUTPUT:
        a = [((iteration % 2) << 7) | (REGION_V << 6) | x] * 8
        b = [(((iteration - 1) % 2) << 7) | (REGION_C << 6) | x] * 8
        return a, b
    return [0] * 8, [0] * 8


def run_frame(bench, decoder, llr, iterations, frame_buffer, trace):
    passes, sent = decoder.passes(llr, iterations)
    last_row_pass = max(n for n, entry in enumerate(passes) if entry[0] == KIND_ROW)
    for number, (kind, iteration, written, decision, satisfied) in enumerate(passes):
        trace.append((kind, iteration, satisfied))
        if kind is None:
            bench.drain(64)
        elif kind == KIND_TILE:
            for g in range(32):
                m, q = g % 8, g // 8
                for half in range(2):
                    k = q + 4 * half
                    rows = [decoder.tile_row(m, k, (n - k) % 8) for n in range(8)]
                    bank_rows = rows
                    writes = [((iteration % 2) << 7 | REGION_C << 6 | bank_rows[n],
                               word_of(written, bank_rows[n], k)) for n in range(8)]
                    slot = dict(kind=kind, row=0, m=m, q=q, half=half, iteration=iteration,
                                first=int(g == 0 and half == 0), last=int(g == 31 and half == 1),
                                frame=frame_buffer, reads=read_addresses(kind, 0, iteration, bank_rows),
                                llr_row=0)
                    bench.issue(slot, writes=writes, gaps=half == 0)
        else:
            for x in range(64):
                parity = iteration % 2 if kind == KIND_ROW else 0
                writes = [((parity << 7) | (REGION_V << 6) | x, word_of(written, x, (n - x) % 8)) for n in range(8)]
                synd = None
                if kind == KIND_ROW and x == 63:
                    synd = (int(satisfied), iteration)
                slot = dict(kind=kind, row=x, m=0, q=0, half=0, iteration=max(iteration, 1 if kind == KIND_ROW else 0),
                            first=int(x == 0), last=int(x == 63), frame=frame_buffer,
                            reads=read_addresses(kind, x, iteration, None), llr_row=x)
                bench.issue(slot, hamming=kind == KIND_ROW and x < 32, writes=writes, synd=synd)
        if number == last_row_pass:
            break

    # output pass after the drain
    bench.drain(18)
    for x in range(64):
        bits = 0
        for c in range(64):
            bits |= int(sent[x, c]) << c
        slot = dict(kind=KIND_OUTPUT, row=x, m=0, q=0, half=0, iteration=iterations, first=int(x == 0),
                    last=int(x == 63), frame=frame_buffer, reads=read_addresses(KIND_OUTPUT, x, iterations, None),
                    llr_row=0)
        bench.issue(slot, out=(x, bits))
    bench.drain(4)
    return sent


def llr_words(llr, frame_buffer):
    """LLR bank writes of one frame: (bank, row, 64-bit word)."""
    words = []
    for x in range(64):
        for j in range(4):
            words.append((4 * frame_buffer + j, x, pack_lanes(llr[x, 16 * j:16 * j + 16])))
    return words


def channel(codeword, generator, amplitude, spread, flips):
    signs = 1 - 2 * codeword
    llr = np.rint(signs * amplitude + generator.normal(0, spread, codeword.shape)).astype(np.int64)
    for _ in range(flips):
        x, c = generator.integers(0, 64, 2)
        llr[x, c] = -signs[x, c] * generator.integers(1, 8)
    return sat7(llr)


def write_files(bench, folder, tail):
    folder.mkdir(parents=True, exist_ok=True)
    length = len(bench.stimulus) + tail
    loads = dict(bench.loads)
    with (folder / "stimulus.hex").open("w") as output:
        for t in range(length):
            slot = bench.stimulus[t] if t < len(bench.stimulus) else None
            load = loads.get(t)
            if slot is None:
                fields = [0] * 10 + [0, 0, 0]
            else:
                a, b = slot["reads"]
                fields = [1, slot["kind"], slot["row"], slot["m"], slot["q"], slot["half"], slot["iteration"],
                          slot["first"], slot["last"], slot["frame"], slot["llr_row"],
                          sum(value << (8 * n) for n, value in enumerate(a)),
                          sum(value << (8 * n) for n, value in enumerate(b))]
            if load is None:
                fields += [0, 0, 0, 0]
            else:
                fields += [1, load[0], load[1], load[2]]
            output.write(" ".join(f"{value:x}" for value in fields) + "\n")
    with (folder / "expected.hex").open("w") as output:
        for t in range(length):
            entry = bench.expected.get(t, {})
            write = entry.get("write")
            out = entry.get("out")
            synd = entry.get("synd")
            fields = []
            if write is None:
                fields += [0, 0, 0]
            else:
                fields += [1, sum(addr << (8 * n) for n, (addr, _) in enumerate(write)),
                           sum(data << (32 * n) for n, (_, data) in enumerate(write))]
            fields += [0, 0, 0] if out is None else [1, out[0], out[1]]
            fields += [0, 0, 0] if synd is None else [1, synd[0], synd[1]]
            output.write(" ".join(f"{value:x}" for value in fields) + "\n")
    return length


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", type=pathlib.Path, required=True)
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--gap", type=float, default=0.05)
    arguments = parser.parse_args()

    text = arguments.package.read_text()
    l_spc = package_int(text, "L_SPC")
    l_ham = package_int(text, "L_HAM")
    tables = tables_module.load(arguments.package)
    decoder = Decoder(tables)
    encoder = code.Encoder(decoder.construction)
    generator = np.random.default_rng(arguments.seed)
    bench = Bench(random.Random(arguments.seed), l_spc, l_ham, arguments.gap)

    # frames: (amplitude, spread, flips, iterations); buffers alternate and load during the frame before
    frames = [(3.0, 2.0, 40, 4), (6.0, 1.0, 0, 3), (0.0, 4.0, 0, 1), (4.0, 1.5, 10, 2), (7.0, 0.0, 0, 5), None]
    trace = []
    load_start = 0
    for number, frame in enumerate(frames):
        frame_buffer = number % 2
        if frame is None:
            # zero word with one segment bit at -6: its row message is +6, so V + C is exactly 0 and d = 0
            iterations = 2
            codeword = np.zeros((64, 64), dtype=np.int64)
            llr = np.full((64, 64), 7, dtype=np.int64)
            llr[40, 21] = -6
        else:
            amplitude, spread, flips, iterations = frame
            codeword = encoder.random_codeword(generator).astype(np.int64)
            llr = channel(codeword, generator, amplitude, spread, flips)
        for offset, load in enumerate(llr_words(llr, frame_buffer)):
            bench.loads.append((load_start + offset, load))
        bench.drain(max(0, load_start + 257 - len(bench.stimulus)))
        load_start = len(bench.stimulus)
        first_pass = len(trace)
        sent = run_frame(bench, decoder, llr, iterations, frame_buffer, trace)
        errors = int((sent != codeword).sum())
        checks = [int(ok) for kind, _, ok in trace[first_pass:] if kind == KIND_ROW]
        print(f"frame {number}: {iterations} iterations, buffer {frame_buffer}, "
              f"{errors} bit errors sent, row passes satisfied {checks}")

    length = write_files(bench, arguments.output, tail=32)
    satisfied = sum(1 for kind, _, ok in trace if kind == KIND_ROW and ok)
    failed = sum(1 for kind, _, ok in trace if kind == KIND_ROW and not ok)
    print(f"{length} cycles, {len(bench.expected)} checked cycles, "
          f"row passes satisfied {satisfied}, not satisfied {failed}")


if __name__ == "__main__":
    main()
