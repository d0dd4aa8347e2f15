import re
from dataclasses import dataclass
from pathlib import Path

import numpy as np

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "gldpc_pkg.sv"


@dataclass
class Tables:
    f_map: np.ndarray
    sigma: np.ndarray
    u_mul: np.ndarray
    v_mul: np.ndarray
    beta: int = 6
    offset: int = 1

    def copy(self):
        return Tables(self.f_map.copy(), self.sigma.copy(), self.u_mul.copy(),
                      self.v_mul.copy(), self.beta, self.offset)


def _scalar(text, name):
    match = re.search(r"localparam\s+int\s+" + name + r"\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"{name} not found in the package")
    return int(match.group(1))


def _array(text, name, shape):
    match = re.search(r"localparam\s+logic\s*\[2:0\]\s*" + name + r"\s*\[[^=]*=\s*(.*?);", text, re.S)
    if match is None:
        raise ValueError(f"{name} not found in the package")
    values = [int(v) for v in re.findall(r"3'd(\d+)", match.group(1))]
    if len(values) != int(np.prod(shape)):
        raise ValueError(f"{name} holds {len(values)} values, expected {int(np.prod(shape))}")
    return np.array(values, dtype=np.int64).reshape(shape)


def parse_package(text):
    return Tables(
        f_map=_array(text, "F_MAP", (4, 8)),
        sigma=_array(text, "SIGMA", (2, 8, 8)),
        u_mul=_array(text, "U_MUL", (2, 8)),
        v_mul=_array(text, "V_MUL", (2, 8)),
        beta=_scalar(text, "BETA"),
        offset=_scalar(text, "OFFSET"),
    )


def load(path=PACKAGE):
    return parse_package(Path(path).read_text())


def _literal(values):
    return "'{" + ", ".join(f"3'd{int(v)}" for v in values) + "}"


def render(tables):
    lines = ["F_MAP:"]
    lines += ["    " + _literal(row) + ("," if q < 3 else "") for q, row in enumerate(tables.f_map)]
    lines.append("SIGMA:")
    for h in range(2):
        for b in range(8):
            lead = "'{" if b == 0 else "  "
            tail = "}" + ("," if h == 0 else "") if b == 7 else ","
            lines.append("    " + lead + _literal(tables.sigma[h, b]) + tail)
    for name, array in (("U_MUL", tables.u_mul), ("V_MUL", tables.v_mul)):
        lines.append(name + ":")
        lines += ["    " + _literal(row) + ("," if h == 0 else "") for h, row in enumerate(array)]
    return "\n".join(lines)
