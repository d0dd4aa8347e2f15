import filecmp
from pathlib import Path

import numpy as np

from model import vectors

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"


def test_beat_packing():
    llr = np.zeros((64, 64), dtype=np.int64)
    llr[0, 0], llr[0, 15], llr[0, 16], llr[63, 63] = -1, 7, -8, 1
    beats = vectors.input_beats(llr)
    assert len(beats) == 256
    assert beats[0] == 0x7000_0000_0000_000F
    assert beats[1] == 0x8
    assert beats[255] == 0x1 << 60
    bits = np.zeros((64, 64), dtype=np.uint8)
    bits[2, 0], bits[2, 63] = 1, 1
    assert vectors.output_beats(bits)[2] == (1 << 63) | 1


def test_committed_vectors_are_current(tmp_path):
    vectors.main(["--out", str(tmp_path)])
    generated = sorted(path.name for path in tmp_path.iterdir())
    committed = sorted(path.name for path in CASES.glob("*.hex"))
    assert generated == committed
    for name in generated:
        assert filecmp.cmp(tmp_path / name, CASES / name, shallow=False), f"{name} differs from the model"
