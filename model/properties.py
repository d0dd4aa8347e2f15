from model import code, search
from model import tables as tables_module


def main():
    current = tables_module.load()
    broken = code.check_rules(current)
    if broken:
        raise SystemExit("construction rules broken:\n" + "\n".join(broken))
    encoder = code.Encoder(code.build(current))
    four, six = code.low_weight_counts(current)
    distance = 4 if four else 6 if six else None
    print(f"checks {code.CHECKS}, parity equations {code.parity_check_matrix(encoder.construction).shape[0]}")
    print(f"rank {encoder.rank}")
    print(f"dimension {encoder.dimension}")
    print(f"rate {encoder.dimension}/{code.BITS} = {encoder.dimension / code.BITS:.4f}, "
          f"overhead {100 * (code.BITS / encoder.dimension - 1):.2f}%")
    print(f"minimum distance {distance if distance else 'at least 8'}")
    print(f"weight 4 codewords {four}")
    print(f"weight 6 codewords {six}")
    sharing = search.row_sharing_cost(current.f_map)
    print(f"row-sharing cost {sharing}, weight-4 bound {64 * sharing} (26 and 1664 at best)")


if __name__ == "__main__":
    main()
