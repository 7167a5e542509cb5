#!/usr/bin/env python3
# Scan cell positions of the top chains

import argparse
import sys

from scan_shift_sim_trace import ChainError, Tracer, parse_netlist


def top_flops(traced):
    """Top flops of a traced chain in shift order, each with its place among all the chain's flops and the
    inversion from scan in to it."""
    cells = []
    position = 0
    for kind, name, inverted in traced["cells"]:
        if kind != "flop":
            continue
        position += 1
        if "/" not in name:
            cells.append((position, inverted, name))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        print(f"cells: reading {path}", flush=True)
        modules.update(parse_netlist(path))
    tracer = Tracer(modules)

    # Trace every chain, tile segments included, and list its top flops
    listed = 0
    with open(f"{arguments.out}/chains.mem", "w") as chain_file, open(f"{arguments.out}/cells.txt", "w") as cell_file:
        for chain in range(arguments.chains):
            try:
                traced = tracer.trace(arguments.top, "scan_in", "scan_out", chain)
            except ChainError as error:
                print(f"cells: broken: {error}")
                return 1
            chain_file.write(f"{traced['length'] * 2 + traced['invert']:08x}\n")
            cells = top_flops(traced)
            for position, cell_invert, name in cells:
                cell_file.write(f"{chain} {position} {cell_invert} {name}\n")
            listed += len(cells)
    print(f"cells: {listed} top flops placed on {arguments.chains} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
