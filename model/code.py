from dataclasses import dataclass

import numpy as np

from model import tables as tables_module

ROWS = 64
COLUMNS = 64
BITS = ROWS * COLUMNS
HAMMING_CHECKS = 64
SEGMENT_CHECKS = 128
TILE_CHECKS = 256
CHECKS = HAMMING_CHECKS + SEGMENT_CHECKS + TILE_CHECKS
HAMMING_EQUATIONS = 6


def full_row_map(tables):
    """f_k(b) for k = 0 to 7, with f_{q+4}(b) = (f_q(b) + 4) mod 8."""
    return np.concatenate([tables.f_map, (tables.f_map + 4) % 8]) % 8


def tile_rows(tables, m, k):
    return [8 * ((m + int(full_row_map(tables)[k, b])) % 8) + b for b in range(8)]


def tile_lanes(tables):
    """Every (m, q, h, b, i): row, column, group and tile check of that lane."""
    m, q, h, b, i = np.meshgrid(np.arange(8), np.arange(4), np.arange(2), np.arange(8), np.arange(8),
                                indexing="ij")
    f = full_row_map(tables)
    word = q + 4 * h
    row = 8 * ((m + f[word, b]) % 8) + b
    column = word + 8 * i
    group = 8 * q + m
    offset = (tables.u_mul[h, b] * m + tables.v_mul[h, b] * q) % 8
    check = (tables.sigma[h, b, i] + offset) % 8
    return row, column, group, 8 * group + check


@dataclass
class Construction:
    tables: object
    tile_of_bit: np.ndarray
    tile_members: np.ndarray
    hamming_members: np.ndarray
    segment_members: np.ndarray

    @property
    def row_check_of_bit(self):
        owner = np.empty(BITS, dtype=np.int64)
        for check, members in enumerate(self.hamming_members):
            owner[members] = check
        for check, members in enumerate(self.segment_members):
            owner[members] = HAMMING_CHECKS + check
        return owner.reshape(ROWS, COLUMNS)


def build(tables=None):
    if tables is None:
        tables = tables_module.load()
    row, column, group, check = tile_lanes(tables)
    tile_of_bit = np.full((ROWS, COLUMNS), -1, dtype=np.int64)
    tile_of_bit[row.ravel(), column.ravel()] = check.ravel()

    # members ordered by (h, b)
    members = np.full((TILE_CHECKS, 16), -1, dtype=np.int64)
    flat_check = check.reshape(8, 4, 16, 8)
    flat_bits = (64 * row + column).reshape(8, 4, 16, 8)
    for m in range(8):
        for q in range(4):
            for word in range(16):
                members[flat_check[m, q, word], word] = flat_bits[m, q, word]

    hamming = np.array([[64 * x + 32 * h + p for p in range(32)] for x in range(32) for h in range(2)])
    segment = np.array([[64 * x + 16 * s + j for j in range(16)] for x in range(32, 64) for s in range(4)])
    return Construction(tables, tile_of_bit, members, hamming, segment)


def check_rules(tables):
    """Every rule of the construction; an empty list means the tables are valid."""
    broken = []
    for q in range(4):
        if sorted(tables.f_map[q]) != list(range(8)):
            broken.append(f"f_{q} is not a permutation")
    for h in range(2):
        for b in range(8):
            if sorted(tables.sigma[h, b]) != list(range(8)):
                broken.append(f"sigma_{h},{b} is not a permutation")
    for name, array in (("u", tables.u_mul), ("v", tables.v_mul)):
        if array.min() < 0 or array.max() > 7:
            broken.append(f"{name} outside 0 to 7")

    f = full_row_map(tables)
    for q in range(4):
        if list(f[q + 4]) != [(value + 4) % 8 for value in tables.f_map[q]]:
            broken.append(f"f_{q + 4} is not f_{q} + 4")

    for m in range(8):
        for k in range(8):
            rows = tile_rows(tables, m, k)
            if sorted((x + k) % 8 for x in rows) != list(range(8)):
                broken.append(f"tile ({m}, {k}) does not take one word per bank")
            if sum(x < 32 for x in rows) != 4:
                broken.append(f"tile ({m}, {k}) does not hold four Hamming and four segment rows")
    for k in range(8):
        covered = sorted(x for m in range(8) for x in tile_rows(tables, m, k))
        if covered != list(range(ROWS)):
            broken.append(f"tiles of word {k} do not cover all 64 rows")

    row, column, group, check = tile_lanes(tables)
    count = np.zeros((ROWS, COLUMNS), dtype=np.int64)
    np.add.at(count, (row.ravel(), column.ravel()), 1)
    if (count != 1).any():
        broken.append(f"{int((count != 1).sum())} bits not in exactly one tile check")
    for g in range(32):
        selected = group == g
        rows_of_group = set(row[selected].tolist())
        if len(rows_of_group) != 16:
            broken.append(f"group {g} does not hold sixteen distinct rows")
        for j in range(8):
            mine = row[check == 8 * g + j]
            if len(mine) != 16 or len(set(mine.tolist())) != 16 or set(mine.tolist()) != rows_of_group:
                broken.append(f"tile check {8 * g + j} does not take one bit of each row of its group")

    # row check membership
    construction = build(tables) if not broken else None
    if construction is not None:
        owners = np.zeros(BITS, dtype=np.int64)
        np.add.at(owners, construction.hamming_members.ravel(), 1)
        np.add.at(owners, construction.segment_members.ravel(), 1)
        if (owners != 1).any():
            broken.append("bits not in exactly one row check")
    return broken


def hamming_equations(p):
    """Rows of the extended Hamming (32,26) parity check for local position p."""
    return [(p >> bit) & 1 for bit in range(5)] + [1]


def parity_check_matrix(construction):
    """768 x 4096 binary matrix: six equations per Hamming check, one per single-parity check."""
    matrix = np.zeros((HAMMING_CHECKS * HAMMING_EQUATIONS + SEGMENT_CHECKS + TILE_CHECKS, BITS), dtype=np.uint8)
    local = np.array([hamming_equations(p) for p in range(32)], dtype=np.uint8).T
    for check, members in enumerate(construction.hamming_members):
        matrix[HAMMING_EQUATIONS * check:HAMMING_EQUATIONS * (check + 1), members] = local
    base = HAMMING_CHECKS * HAMMING_EQUATIONS
    for check, members in enumerate(construction.segment_members):
        matrix[base + check, members] = 1
    base += SEGMENT_CHECKS
    for check, members in enumerate(construction.tile_members):
        matrix[base + check, members] = 1
    return matrix


def incidence_matrix(construction):
    """448 x 4096 membership of bits in checks (Hamming, segment, tile)."""
    matrix = np.zeros((CHECKS, BITS), dtype=np.uint8)
    for check, members in enumerate(construction.hamming_members):
        matrix[check, members] = 1
    for check, members in enumerate(construction.segment_members):
        matrix[HAMMING_CHECKS + check, members] = 1
    for check, members in enumerate(construction.tile_members):
        matrix[HAMMING_CHECKS + SEGMENT_CHECKS + check, members] = 1
    return matrix


def row_reduce(matrix):
    """Reduced row echelon form over GF(2); returns the nonzero rows and pivot columns."""
    reduced = matrix.astype(np.uint8).copy()
    pivots = []
    rank = 0
    for column in range(reduced.shape[1]):
        if rank == reduced.shape[0]:
            break
        candidates = np.nonzero(reduced[rank:, column])[0]
        if len(candidates) == 0:
            continue
        pivot = rank + candidates[0]
        if pivot != rank:
            reduced[[rank, pivot]] = reduced[[pivot, rank]]
        hits = np.nonzero(reduced[:, column])[0]
        hits = hits[hits != rank]
        reduced[hits] ^= reduced[rank]
        pivots.append(column)
        rank += 1
    return reduced[:rank], np.array(pivots, dtype=np.int64)


class Encoder:
    def __init__(self, construction):
        self.construction = construction
        self.reduced, self.pivots = row_reduce(parity_check_matrix(construction))
        self.rank = len(self.pivots)
        self.free = np.setdiff1d(np.arange(BITS), self.pivots)
        self.dependence = self.reduced[:, self.free].astype(np.int64)

    @property
    def dimension(self):
        return BITS - self.rank

    def encode(self, information):
        word = np.zeros(BITS, dtype=np.uint8)
        word[self.free] = information
        word[self.pivots] = (self.dependence @ np.asarray(information, dtype=np.int64)) % 2
        return word.reshape(ROWS, COLUMNS)

    def random_codeword(self, generator):
        return self.encode(generator.integers(0, 2, self.dimension))


def syndrome_ok(construction, bits):
    """True when the 64 x 64 bit array satisfies all 448 checks."""
    flat = np.asarray(bits, dtype=np.int64).ravel()
    matrix = parity_check_matrix(construction)
    return not ((matrix.astype(np.int64) @ flat) % 2).any()


def segment_tile_incidence(tables):
    """128 x 256 incidence of segment checks and tile checks through segment-row bits."""
    row, column, group, check = tile_lanes(tables)
    selected = row >= 32
    segment = 4 * (row[selected] - 32) + column[selected] // 16
    incidence = np.zeros((SEGMENT_CHECKS, TILE_CHECKS), dtype=np.float64)
    incidence[segment, check[selected]] = 1.0
    return incidence


def cycle_counts(incidence):
    """Numbers of 4-cycles and 6-cycles of a simple bipartite graph given by its 0/1 incidence.

    Rows are one side (segment checks), columns the other (tile checks). For a pair
    of rows with M common columns there are C(M, 2) 4-cycles. A 6-cycle is a
    triple of rows with one distinct common column per pair. Summed over row
    triples this is abc - t(a + b + c) + 2t, where a, b, c are the pairwise common
    counts and t the columns common to all three; the t terms are gathered per
    column, over the triples of rows that the column joins.
    """
    common = incidence @ incidence.T
    np.fill_diagonal(common, 0)
    four = float((common * (common - 1)).sum() / 4)
    degree = incidence.sum(axis=0)
    pair_sum = np.einsum("it,ij,jt->t", incidence, common, incidence) / 2
    six = (np.trace(common @ common @ common) / 6
           - ((degree - 2) * pair_sum).sum()
           + 2 * (degree * (degree - 1) * (degree - 2) / 6).sum())
    return int(round(four)), int(round(six))


def low_weight_counts(tables):
    """Exact numbers of codewords of weight 4 and of weight 6.

    Every bit lies in one row check and one tile check, so a codeword is a set of
    edges in the graph whose nodes are checks, and every check must see a local
    codeword. A nonzero pattern in a Hamming check has at least 4 bits, and these
    bits lie in 4 distinct rows' worth of tile checks: a tile check takes one bit
    of each row, so the bits of one row lie in distinct tile checks. Each of these
    tile checks then needs a further bit of the codeword, which is a different bit
    for every tile check, so a codeword that touches a Hamming row has weight 8 or
    more. Below weight 8 only segment checks and tile checks take part; they are
    single-parity checks that share at most one bit, so the codewords of weight 4
    and 6 are exactly the 4-cycles and 6-cycles of the bipartite graph of segment
    checks and tile checks (a 6-edge even subgraph of a bipartite simple graph is
    a single 6-cycle).
    """
    return cycle_counts(segment_tile_incidence(tables))


def weight_four_words(tables, limit=None):
    """The weight-4 codewords as lists of four bit numbers (64 x + c)."""
    construction = build(tables)
    row_check = construction.row_check_of_bit.ravel()
    tile = construction.tile_of_bit.ravel()
    by_pair = {}
    for bit in range(32 * 64, BITS):
        by_pair.setdefault(int(row_check[bit]), {})[int(tile[bit])] = bit
    checks = sorted(by_pair)
    words = []
    for first_index, first in enumerate(checks):
        for second in checks[first_index + 1:]:
            shared = sorted(set(by_pair[first]) & set(by_pair[second]))
            for a in range(len(shared)):
                for b in range(a + 1, len(shared)):
                    words.append(sorted([by_pair[first][shared[a]], by_pair[first][shared[b]],
                                         by_pair[second][shared[a]], by_pair[second][shared[b]]]))
                    if limit is not None and len(words) >= limit:
                        return words
    return words
