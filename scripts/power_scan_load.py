#!/usr/bin/env python3
# Random scan load for the capture power run

import argparse
import random
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift_sim_trace import BUFFER, INVERTER, SCAN_FLOP, ChainError, Tracer, parse_netlist  # noqa: E402


def drivers_of(module):
    """Map each net bit driven by a buffer or inverter to that cell's input and its inversion."""
    drivers = {}
    for name, (cell, pins) in module.instances.items():
        if (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("Y") and pins.get("A"):
            drivers[pins["Y"][0]] = (pins["A"][0], 1 if INVERTER.match(cell) else 0)
    return drivers


def forward_parity(module, net, parity, targets):
    """First target net reached from net through buffers and inverters, with the inversion on the way."""
    frontier = [(net, parity)]
    seen = set()
    while frontier:
        bit, bit_parity = frontier.pop()
        if bit in seen:
            continue
        seen.add(bit)
        if bit in targets:
            return bit, bit_parity
        for instance, pin, _ in module.loads.get(bit, []):
            cell, pins = module.instances[instance]
            if BUFFER.match(cell) and pin == "A":
                frontier.append((pins["Y"][0], bit_parity))
            elif INVERTER.match(cell) and pin == "A":
                frontier.append((pins["Y"][0], bit_parity ^ 1))
    return None


def block_pin_nets(module, block, pin):
    nets = set()
    for name, (cell, pins) in module.instances.items():
        if cell == block and pins.get(pin):
            nets.add(pins[pin][0])
    return nets


def flop_reaching(module, targets):
    """Scan flops whose output reaches a target net through buffers and inverters alone."""
    found = []
    for name, (cell, pins) in module.instances.items():
        if not SCAN_FLOP.match(cell):
            continue
        result = forward_parity(module, pins["QN"][0], 1, targets)
        if result:
            found.append((name, result[1]))
    return found


def flop_fed_by(module, port):
    """Scan flops whose D pin is fed by a port through buffers and inverters alone."""
    drivers = drivers_of(module)
    found = []
    for name, (cell, pins) in module.instances.items():
        if not SCAN_FLOP.match(cell) or not pins.get("D"):
            continue
        net = pins["D"][0]
        parity = 0
        for _ in range(64):
            if net == port or net == f"{port}[0]":
                found.append((name, parity))
                break
            if net not in drivers:
                break
            net, inversion = drivers[net]
            parity ^= inversion
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        print(f"scan_load: reading {path}", flush=True)
        modules.update(parse_netlist(path))
    top = modules[arguments.top]
    block = modules[arguments.block]

    # Find the reset and flush registers that hold the clock gates open, with the stored value that asserts each
    # A flop stores its SI or D value and drives QN, so the inversions counted to a pin start at one.
    forced = {}
    tile_reset = block_pin_nets(top, arguments.block, "rst_n")
    tile_flush = block_pin_nets(top, arguments.block, "cmd_flush")
    rules = [
        (arguments.top, "core reset synchronizer stage", flop_reaching(top, tile_reset), 0),
        (arguments.top, "flush register", flop_reaching(top, tile_flush), 1),
        (arguments.block, "tile reset register", flop_fed_by(block, "rst_n"), 0),
        (arguments.block, "tile flush register", flop_fed_by(block, "cmd_flush"), 1),
    ]
    for level, label, found, asserted in rules:
        if len(found) != 1:
            names = ", ".join(name for name, _ in found) or "none"
            print(f"scan_load: FAIL, {level} {label}: {len(found)} candidate flops ({names})")
            return 1
        name, parity = found[0]
        stored = asserted ^ parity
        forced[(level, name)] = stored
        print(f"scan_load: {level} {label} is {name}, held at {stored}")

    # Order every chain, tile segments included
    tracer = Tracer(modules)
    orders = []
    try:
        for chain in range(arguments.chains):
            traced = tracer.trace(arguments.top, "scan_in", "scan_out", chain)
            orders.append([(name, inverted) for kind, name, inverted in traced["cells"] if kind == "flop"])
    except ChainError as error:
        print(f"scan_load: FAIL, {error}")
        return 1
    longest = max(len(order) for order in orders)
    total = sum(len(order) for order in orders)
    print(f"scan_load: {arguments.chains} chains, {total} flops, longest {longest}")

    # Draw the stored values, then the bits that put them there
    # The bit shifted in at cycle c of `longest` ends in position longest - 1 - c of every chain.
    # The trace names the cells without their escapes.
    generator = random.Random(arguments.seed)
    held_values = {(level, name.lstrip("\\")): value for (level, name), value in forced.items()}
    columns = [[0] * longest for _ in range(arguments.chains)]
    held = 0
    for chain, order in enumerate(orders):
        for position, (path, parity) in enumerate(order):
            if "/" in path:
                tile, inner = path.split("/", 1)
                key = (arguments.block, inner)
            else:
                key = (arguments.top, path)
            value = held_values.get(key)
            if value is None:
                value = generator.getrandbits(1)
            else:
                held += 1
            columns[chain][longest - 1 - position] = value ^ parity
    print(f"scan_load: {held} flops held, the rest random from seed {arguments.seed}")

    with open(f"{arguments.out}/scan_load.mem", "w") as load_file:
        for cycle in range(longest):
            word = 0
            for chain in range(arguments.chains):
                word |= columns[chain][cycle] << chain
            load_file.write(f"{word:0{(arguments.chains + 3) // 4}x}\n")
    with open(f"{arguments.out}/scan_load_held.txt", "w") as held_file:
        for (level, name), value in sorted(forced.items()):
            held_file.write(f"{level} {name} {value}\n")
    print(f"scan_load: {longest} shift cycles written to {arguments.out}/scan_load.mem")
    return 0


if __name__ == "__main__":
    sys.exit(main())
