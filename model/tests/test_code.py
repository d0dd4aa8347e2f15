import re
from pathlib import Path

import numpy as np

from model import code, search, tables

SPECIFICATION = Path(__file__).resolve().parents[2] / "doc" / "specification.rst"


def package_tables():
    return tables.load()


def test_package_parses():
    parsed = package_tables()
    assert parsed.f_map.shape == (4, 8) and parsed.sigma.shape == (2, 8, 8)
    assert parsed.beta == 6 and parsed.offset == 1


def test_rendered_tables_parse_back():
    parsed = package_tables()
    text = tables.render(parsed)
    values = [int(v) for v in re.findall(r"3'd(\d+)", text)]
    flat = np.concatenate([parsed.f_map.ravel(), parsed.sigma.ravel(), parsed.u_mul.ravel(), parsed.v_mul.ravel()])
    assert values == flat.tolist()


def test_package_tables_keep_every_rule():
    assert code.check_rules(package_tables()) == []


def test_broken_lane_wiring_is_caught():
    broken = package_tables().copy()
    broken.sigma[1, 3, 5] = broken.sigma[1, 3, 6]
    found = code.check_rules(broken)
    assert "sigma_1,3 is not a permutation" in found
    assert any("does not take one bit of each row of its group" in line for line in found)


def test_broken_row_map_is_caught():
    broken = package_tables().copy()
    broken.f_map[2, 4] = broken.f_map[2, 5]
    found = code.check_rules(broken)
    assert "f_2 is not a permutation" in found
    assert any("does not hold four Hamming and four segment rows" in line for line in found)


def test_broken_second_half_map_is_caught(monkeypatch):
    original = code.full_row_map

    def shifted(current):
        rows = original(current)
        rows[4:] = rows[:4]
        return rows

    monkeypatch.setattr(code, "full_row_map", shifted)
    found = code.check_rules(package_tables())
    assert "f_4 is not f_0 + 4" in found
    assert any("does not hold sixteen distinct rows" in line for line in found)


def test_broken_tile_rows_are_caught(monkeypatch):
    original = code.tile_rows

    def repeated(current, m, k):
        rows = original(current, m, k)
        return rows[:7] + [rows[0]] if (m, k) == (3, 5) else rows

    monkeypatch.setattr(code, "tile_rows", repeated)
    found = code.check_rules(package_tables())
    assert "tile (3, 5) does not take one word per bank" in found
    assert "tiles of word 5 do not cover all 64 rows" in found


def test_broken_row_checks_are_caught(monkeypatch):
    original = code.build

    def overlapping(current):
        construction = original(current)
        construction.segment_members[0, 0] = construction.segment_members[0, 1]
        return construction

    monkeypatch.setattr(code, "build", overlapping)
    assert "bits not in exactly one row check" in code.check_rules(package_tables())


def test_every_bit_has_one_row_check_and_one_tile_check():
    construction = code.build(package_tables())
    incidence = code.incidence_matrix(construction)
    assert (incidence.sum(axis=0) == 2).all()
    assert (incidence[:64].sum(axis=0) + incidence[64:192].sum(axis=0) == 1).all()
    assert (incidence[192:].sum(axis=1) == 16).all()


def test_weight_four_count_by_enumeration():
    current = package_tables()
    construction = code.build(current)
    words = code.weight_four_words(current)
    four, _ = code.low_weight_counts(current)
    assert len(words) == four
    matrix = code.parity_check_matrix(construction).astype(np.int64)
    for word in words[:: max(1, len(words) // 50)]:
        bits = np.zeros(code.BITS, dtype=np.int64)
        bits[word] = 1
        assert not ((matrix @ bits) % 2).any()
        bits[word[0]] = 0
        assert ((matrix @ bits) % 2).any()


def test_search_evaluator_matches_model():
    current = package_tables()
    assert search.Evaluator().counts(current) == code.low_weight_counts(current)


def test_row_sharing_bound():
    current = package_tables()
    four, _ = code.low_weight_counts(current)
    assert four >= 64 * search.row_sharing_cost(current.f_map) >= 64 * 26


def test_encoder_gives_codewords():
    construction = code.build(package_tables())
    encoder = code.Encoder(construction)
    generator = np.random.default_rng(5)
    for _ in range(3):
        word = encoder.random_codeword(generator)
        assert code.syndrome_ok(construction, word)
    word[0, 0] ^= 1
    assert not code.syndrome_ok(construction, word)


def documented_properties():
    text = SPECIFICATION.read_text()
    section = text.split("Code properties\n---------------", 1)[1].split("\nDecoding\n", 1)[0]
    found = {}
    for name in ("rank", "dimension", "weight 4", "weight 6", "minimum distance"):
        match = re.search(r"\* - " + name + r"\s*\n\s*- ([\d,]+)", section)
        assert match is not None, f"{name} missing from the specification"
        found[name] = int(match.group(1).replace(",", ""))
    return found


def test_properties_match_the_specification():
    current = package_tables()
    documented = documented_properties()
    encoder = code.Encoder(code.build(current))
    four, six = code.low_weight_counts(current)
    assert documented["rank"] == encoder.rank
    assert documented["dimension"] == encoder.dimension
    assert documented["weight 4"] == four
    assert documented["weight 6"] == six
    assert documented["minimum distance"] == (4 if four else 6 if six else None)


def documented_tables():
    text = SPECIFICATION.read_text()
    section = text.split("Construction tables\n-------------------", 1)[1].split("Code properties\n---", 1)[0]
    rows = []
    for entry in section.split("   * - ")[1:]:
        cells = [cell.strip() for cell in entry.split("\n     - ")]
        rows.append([cell.split("\n")[0] for cell in cells])
    f_map = [[int(v) for v in row[1:]] for row in rows if len(row) == 9 and row[0].isdigit()]
    sigma = [[int(v) for v in row[2].split()] for row in rows if len(row) == 3 and row[0].isdigit()]
    multipliers = {(row[0], int(row[1])): [int(v) for v in row[2:]] for row in rows if row[0] in ("u", "v")}
    return f_map, sigma, multipliers


def test_documented_tables_match_the_package():
    current = package_tables()
    f_map, sigma, multipliers = documented_tables()
    assert f_map == current.f_map.tolist()
    assert sigma == current.sigma.reshape(16, 8).tolist()
    for h in range(2):
        assert multipliers[("u", h)] == current.u_mul[h].tolist()
        assert multipliers[("v", h)] == current.v_mul[h].tolist()
