#!/usr/bin/env python3
# Scan chain trace of the netlists

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:,.;]")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
LATCH = re.compile(r"^D[HL]Lx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = {}


def bits_of(tokens, position, widths):
    """Expand one connection expression into bit names, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = bits_of(tokens, position, widths)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return [f"const:{token}"], position + 1
    if token.startswith("\\"):
        return [token], position + 1
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            position += 5
        else:
            low = high
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)], position
    return [name], position


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
        tokens = TOKEN.findall(body)
        module = Module(tokens[0])
        modules[module.name] = module
        statements = []
        current = []
        for token in tokens[1:]:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements[1:]:
            if not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = statement[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in [token for token in rest if token != ","]:
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
                continue
            if keyword in ("assign", "supply0", "supply1", "tri"):
                raise SystemExit(f"trace: {path}: unsupported statement '{keyword}' in module {module.name}")
            cell = keyword
            instance = statement[1]
            pins = {}
            position = 3
            while position < len(statement) and statement[position] == ".":
                pin = statement[position + 1]
                position += 3
                if statement[position] == ")":
                    bits = []
                else:
                    bits, position = bits_of(statement, position, module.widths)
                pins[pin] = bits
                position += 1
                if position < len(statement) and statement[position] == ",":
                    position += 1
            module.instances[instance] = (cell, pins)
            for pin, bits in pins.items():
                for offset, bit in enumerate(bits):
                    module.loads.setdefault(bit, []).append((instance, pin, len(bits) - 1 - offset))
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.memo = {}

    def trace(self, module_name, start_port, end_port, chain):
        """Follow chain from port start_port[chain] to end_port[chain] in one module."""
        key = (module_name, chain)
        if key in self.memo:
            return self.memo[key]
        module = self.modules[module_name]
        net = f"{start_port}[{chain}]"
        length = 0
        inversions = 0
        lockups = 0
        segments = []
        visited = set()
        flops = set()
        while True:
            destinations = []
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                bit, parity = frontier.pop()
                if bit in seen:
                    continue
                seen.add(bit)
                if bit.startswith(f"{end_port}[") and end_port in module.ports:
                    kind = "port" if bit == f"{end_port}[{chain}]" else "wrong port"
                    destinations.append((kind, bit, None, parity))
                for instance, pin, index in module.loads.get(bit, []):
                    cell, pins = module.instances[instance]
                    if BUFFER.match(cell) and pin == "A":
                        frontier.append((pins["Y"][0], parity))
                    elif INVERTER.match(cell) and pin == "A":
                        frontier.append((pins["Y"][0], parity ^ 1))
                    elif SCAN_FLOP.match(cell) and pin == "SI":
                        destinations.append(("flop", instance, None, parity))
                    elif LATCH.match(cell) and pin == "D":
                        destinations.append(("latch", instance, None, parity))
                    elif cell in self.modules and pin == start_port:
                        destinations.append(("block", instance, index, parity))
            if len(destinations) != 1:
                found = ", ".join(f"{kind} {name}" for kind, name, _, _ in destinations) or "nothing"
                raise ChainError(f"{module_name} chain {chain}: net {net} after {length} flops reaches {found}")
            kind, name, index, parity = destinations[0]
            inversions ^= parity
            if kind == "port":
                break
            if kind == "wrong port":
                raise ChainError(f"{module_name} chain {chain}: ends at {name}")
            if name in visited:
                raise ChainError(f"{module_name} chain {chain}: loops at {name}")
            visited.add(name)
            cell, pins = module.instances[name]
            if kind == "flop":
                flops.add(name)
                length += 1
                inversions ^= 1 if "QN" in pins else 0
                net = (pins.get("QN") or pins.get("Q"))[0]
            elif kind == "latch":
                lockups += 1
                net = pins["Q"][0]
            else:
                inner = self.trace(cell, start_port, end_port, index)
                length += inner["length"]
                inversions ^= inner["invert"]
                lockups += inner["lockups"]
                segments.append(f"{name}:{index}")
                bits = pins.get(end_port, [])
                net = bits[len(bits) - 1 - index] if index < len(bits) else None
                if net is None or net.startswith("const:"):
                    raise ChainError(f"{module_name} chain {chain}: {name} {end_port}[{index}] is unconnected")
        result = {"length": length, "invert": inversions, "lockups": lockups, "segments": segments,
                  "flops": flops}
        self.memo[key] = result
        return result


class ChainError(Exception):
    pass


def scan_flop_count(module):
    return sum(1 for cell, _ in module.instances.values() if SCAN_FLOP.match(cell))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True)
    parser.add_argument("--top-chains", type=int, required=True)
    parser.add_argument("--block-chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--definitions")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        print(f"trace: reading {path}", flush=True)
        modules.update(parse_netlist(path))
    for name in (arguments.top, arguments.block):
        if name not in modules:
            raise SystemExit(f"trace: no module {name} in the netlists")

    tracer = Tracer(modules)
    errors = []
    results = {}
    for level, chains in ((arguments.block, arguments.block_chains), (arguments.top, arguments.top_chains)):
        for chain in range(chains):
            try:
                results[(level, chain)] = tracer.trace(level, "scan_in", "scan_out", chain)
            except ChainError as error:
                errors.append(str(error))
                results[(level, chain)] = None

    # Count flops that no chain reaches
    for level, chains in ((arguments.block, arguments.block_chains), (arguments.top, arguments.top_chains)):
        reached = set()
        for chain in range(chains):
            if results[(level, chain)]:
                reached |= results[(level, chain)]["flops"]
        total = scan_flop_count(modules[level])
        print(f"trace: {level}: {total} scan flops, {len(reached)} on its own chains", flush=True)
        if len(reached) != total:
            errors.append(f"{level}: {total - len(reached)} scan flops on no chain")

    # Write the lengths for the testbench, bit 0 the inversion
    block_through_top = set()
    with open(f"{arguments.out}/chains_top.mem", "w") as top_file:
        for chain in range(arguments.top_chains):
            result = results[(arguments.top, chain)]
            word = result["length"] * 2 + result["invert"] if result else 0
            top_file.write(f"{word:08x}\n")
            if result:
                block_through_top.update(segment.split(":")[1] for segment in result["segments"])
                print(f"trace: {arguments.top} chain {chain}: {result['length']} flops, {result['lockups']} lockup "
                      f"latches, {'inverting' if result['invert'] else 'non-inverting'}, "
                      f"{len(result['segments'])} block segments {' '.join(result['segments'])}".rstrip())
    with open(f"{arguments.out}/chains_block.mem", "w") as block_file:
        for chain in range(arguments.block_chains):
            result = results[(arguments.block, chain)]
            word = result["length"] * 2 + result["invert"] if result else 0
            block_file.write(f"{word:08x}\n")
            if result:
                print(f"trace: {arguments.block} chain {chain}: {result['length']} flops, "
                      f"{'inverting' if result['invert'] else 'non-inverting'}")

    # Summarize
    for level, chains in ((arguments.top, arguments.top_chains), (arguments.block, arguments.block_chains)):
        lengths = [results[(level, chain)]["length"] for chain in range(chains) if results[(level, chain)]]
        if lengths:
            mean = sum(lengths) / len(lengths)
            print(f"trace: {level}: {len(lengths)} of {chains} chains traced, {min(lengths)} to {max(lengths)} "
                  f"flops, mean {mean:.1f}, longest {100 * (max(lengths) / mean - 1):.1f}% over the mean")
    print(f"trace: {arguments.block} chains reached from {arguments.top} ports: "
          f"{len(block_through_top)} of {arguments.block_chains}")
    # Compare with the chain definitions that the flow wrote
    if arguments.definitions:
        agreed = 0
        listed = 0
        for line in open(arguments.definitions):
            match = re.match(r"chain (\d+) .*\blength (\d+) .*\blockup (\d+)", line)
            if not match:
                continue
            listed += 1
            chain, length, lockups = (int(value) for value in match.groups())
            result = results.get((arguments.top, chain))
            if not result:
                errors.append(f"{arguments.definitions} lists chain {chain}, which the netlist does not hold")
            elif (result["length"], result["lockups"]) != (length, lockups):
                errors.append(f"{arguments.definitions}: chain {chain} has {length} flops and {lockups} lockup "
                              f"latches, the netlist {result['length']} and {result['lockups']}")
            else:
                agreed += 1
        print(f"trace: {arguments.definitions}: {agreed} of {listed} chains agree with the netlist")
        if listed != arguments.top_chains:
            errors.append(f"{arguments.definitions} lists {listed} chains")

    for error in errors:
        print(f"trace: broken: {error}")
    if errors:
        print("trace: FAIL")
        return 1
    print("trace: all chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
