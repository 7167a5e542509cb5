# Scan chain definitions in STIL

import argparse
import os
import re
import subprocess
import sys

import odb

PASS_THROUGH = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"


def fail(message):
    print(f"write_chains: FAIL, {message}", flush=True)
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", plain(name))
    return int(match.group(1)) if match else None


class Level:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        self.path = path
        self.database = odb.dbDatabase.create()
        odb.read_db(self.database, path)
        chip = self.database.getChip()
        if chip is None:
            fail(f"{path} holds no design")
        self.block = chip.getBlock()
        self.name = self.block.getName()
        self.sources = {}

    def port(self, name):
        bterm = self.block.findBTerm(name)
        if bterm is None:
            fail(f"{self.name} has no port {name}")
        return bterm

    def loads(self, net, inverted):
        """Scan inputs and scan out ports that a net reaches through buffers and inverters."""
        found = []
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and plain(bterm.getName()).startswith(f"{SCAN_OUT}["):
                found.append(("port", bterm, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if PASS_THROUGH.match(master.getName()) or INVERTING.match(master.getName()):
                flip = 1 if INVERTING.match(master.getName()) else 0
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        found.extend(self.loads(output.getNet(), inverted ^ flip))
            elif SCAN_FLOP.match(master.getName()) and pin == "SI":
                found.append(("flop", iterm, inverted))
            elif LATCH.match(master.getName()) and pin == "D":
                found.append(("latch", iterm, inverted))
            elif master.isBlock() and plain(pin).startswith(f"{SCAN_IN}["):
                found.append(("block", iterm, inverted))
        return found

    def walk(self, net, label):
        """Follow a chain from a net to a scan out port or a block's scan input.

        Each cell comes with the inversion of the bit it loads, counted from the start net.
        """
        cells = []
        inverted = 0
        seen = set()
        while True:
            loads = self.loads(net, inverted)
            if len(loads) != 1:
                found = ", ".join(f"{kind} {plain(item.getName())}" for kind, item, _ in loads) or "nothing"
                fail(f"{self.name} {label}: net {plain(net.getName())} after {len(cells)} cells reaches {found}")
            kind, item, inverted = loads[0]
            if kind == "port":
                return cells, ("port", plain(item.getName()), inverted)
            inst = item.getInst()
            if kind == "block":
                return cells, ("block", inst, bit_index(item.getMTerm().getName()), inverted)
            if inst.getName() in seen:
                fail(f"{self.name} {label}: loops at {plain(inst.getName())}")
            seen.add(inst.getName())
            cells.append((kind, inst, inverted))
            if kind == "flop":
                output = inst.findITerm("QN")
                inverted ^= 1
            else:
                output = inst.findITerm("Q")
            net = output.getNet() if output is not None else None
            if net is None:
                fail(f"{self.name} {label}: {plain(inst.getName())} drives nothing")

    def source(self, iterm, through_gates):
        """The input port behind a pin, through buffers, inverters and optionally clock gates."""
        net = iterm.getNet()
        if net is None:
            fail(f"{self.name}: {plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()} is unconnected")
        path = []
        inverted = 0
        while True:
            key = (net.getName(), through_gates)
            if key in self.sources:
                port, tail = self.sources[key]
                result = (port, inverted ^ tail)
                break
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            if ports:
                result = (plain(ports[0].getName()), inverted)
                break
            drivers = [other for other in net.getITerms() if other.isOutputSignal()]
            if len(drivers) != 1:
                fail(f"{self.name}: net {plain(net.getName())} has {len(drivers)} drivers and no input port")
            driver = drivers[0].getInst()
            master = driver.getMaster().getName()
            if PASS_THROUGH.match(master) or INVERTING.match(master):
                pin = "A"
            elif through_gates and CLOCK_GATE.match(master):
                pin = "CLK"
            else:
                fail(f"{self.name}: net {plain(net.getName())} comes from {master} {plain(driver.getName())}")
            path.append((net.getName(), inverted))
            inverted ^= 1 if INVERTING.match(master) else 0
            net = driver.findITerm(pin).getNet()
            if net is None:
                fail(f"{self.name}: {plain(driver.getName())}/{pin} is unconnected")
        for name, before in path:
            self.sources[(name, through_gates)] = (result[0], result[1] ^ before)
        return result

    def shift_signals(self, inst):
        """Clock and, for a flop, scan enable of a cell, each as port and inversion."""
        clock = self.source(inst.findITerm("CLK"), True)
        enable = self.source(inst.findITerm("SE"), False) if SCAN_FLOP.match(inst.getMaster().getName()) else None
        return clock, enable

    def own_chains(self):
        """Chains from each scan in port to the scan out port of the same index, in this level alone."""
        chains = []
        while self.block.findBTerm(f"{SCAN_IN}[{len(chains)}]") is not None:
            index = len(chains)
            start = self.port(f"{SCAN_IN}[{index}]").getNet()
            if start is None:
                fail(f"{self.name}: {SCAN_IN}[{index}] is unconnected")
            cells, end = self.walk(start, f"chain {index}")
            if end[:2] != ("port", f"{SCAN_OUT}[{index}]"):
                fail(f"{self.name} chain {index} ends at {end[0]} {end[1]}, not at {SCAN_OUT}[{index}]")
            chains.append((cells, end[2]))
        return chains


class Cell:
    def __init__(self, kind, name, master, inverted, clock, enable):
        self.kind = kind
        self.name = name
        self.master = master
        self.inverted = inverted
        self.clock = clock
        self.enable = enable


def cells_of(level, walked, offset, prefix="", entry=None):
    """Turn walked cells into Cells, with the inversion moved by offset and names under prefix.

    entry, a pair of block instance and level, names the pins of the block that its cells'
    clock and scan enable reach, so that those are traced on in the level above.
    """
    result = []
    for kind, inst, inverted in walked:
        clock, enable = level.shift_signals(inst)
        if entry:
            block_inst, outer = entry
            clock = composed(outer, block_inst, clock, True)
            enable = composed(outer, block_inst, enable, False) if enable else None
        result.append(Cell(kind, prefix + plain(inst.getName()), inst.getMaster().getName(), inverted ^ offset,
                           clock, enable))
    return result


def composed(outer, block_inst, inner, through_gates):
    port, inverted = inner
    iterm = block_inst.findITerm(port)
    if iterm is None:
        fail(f"{plain(block_inst.getName())} has no pin {port}")
    outer_port, outer_inverted = outer.source(iterm, through_gates)
    return outer_port, inverted ^ outer_inverted


def chain_summary(cells, label):
    """The one clock and scan enable that shift a chain, failing on any other case."""
    clocks = {cell.clock for cell in cells}
    enables = {cell.enable for cell in cells if cell.kind == "flop"}
    if len(clocks) != 1 or next(iter(clocks))[1]:
        fail(f"{label} is clocked by {sorted(clocks)}, not by one uninverted port")
    if len(enables) != 1 or next(iter(enables))[1]:
        fail(f"{label} is enabled by {sorted(enables)}, not by one uninverted port")
    return next(iter(clocks))[0], next(iter(enables))[0]


def quoted(name):
    if '"' in name:
        fail(f"name {name} holds a quote")
    return f'"{name}"'


def scan_cell_lines(cells, tile_notes):
    """ScanCells entries, a '!' where a cell loads the complement of the cell before it."""
    lines = []
    previous = 0
    position = 0
    for cell in cells:
        if cell.kind == "latch":
            lines.append(f"      // lockup {quoted(cell.name)} {cell.master}")
            continue
        if position in tile_notes:
            lines.append(f"      // {tile_notes[position]}")
        position += 1
        mark = "! " if cell.inverted != previous else ""
        lines.append(f"      {mark}{quoted(cell.name)}")
        previous = cell.inverted
    return lines


def commit():
    try:
        result = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True)
        return result.stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--tile-database")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    print(f"write_chains: reading {arguments.database}", flush=True)
    level = Level(arguments.database)
    tile = None
    if arguments.tile_database:
        print(f"write_chains: reading {arguments.tile_database}", flush=True)
        tile = Level(arguments.tile_database)
        tile_chains = tile.own_chains()
        print(f"write_chains: {tile.name}: {len(tile_chains)} chains traced", flush=True)

    # Trace every chain, through a tile where it enters one
    chains = []
    for index in range(arguments.chains):
        start = level.port(f"{SCAN_IN}[{index}]").getNet()
        if start is None:
            fail(f"{level.name}: {SCAN_IN}[{index}] is unconnected")
        walked, end = level.walk(start, f"chain {index}")
        cells = cells_of(level, walked, 0)
        crossed = []
        notes = {}
        while end[0] == "block":
            _, block_inst, tile_chain, entry_inverted = end
            if tile is None or block_inst.getMaster().getName() != tile.name:
                fail(f"{level.name} chain {index} enters {plain(block_inst.getName())}, whose database is not given")
            if tile_chain is None or tile_chain >= len(tile_chains):
                fail(f"{level.name} chain {index} enters {plain(block_inst.getName())} on no chain of its own")
            tile_walked, tile_out_inverted = tile_chains[tile_chain]
            instance = plain(block_inst.getName())
            flops_before = sum(1 for cell in cells if cell.kind == "flop")
            tile_cells = cells_of(tile, tile_walked, entry_inverted, f"{instance}/", (block_inst, level))
            notes[flops_before] = (f"{instance} chain_{tile_chain} of ScanStructures {quoted(tile.name)}, "
                                   f"{sum(1 for cell in tile_cells if cell.kind == 'flop')} cells")
            cells.extend(tile_cells)
            crossed.append((instance, tile_chain))
            out_pin = block_inst.findITerm(f"{SCAN_OUT}[{tile_chain}]")
            if out_pin is None or out_pin.getNet() is None:
                fail(f"{level.name} chain {index}: {instance} {SCAN_OUT}[{tile_chain}] is unconnected")
            rest, end = level.walk(out_pin.getNet(), f"chain {index}")
            cells.extend(cells_of(level, rest, entry_inverted ^ tile_out_inverted))
            end = end[:-1] + (end[-1] ^ entry_inverted ^ tile_out_inverted,)
        if end[:2] != ("port", f"{SCAN_OUT}[{index}]"):
            fail(f"{level.name} chain {index} ends at {end[0]} {end[1]}, not at {SCAN_OUT}[{index}]")
        clock, enable = chain_summary(cells, f"{level.name} chain {index}")
        chains.append({"index": index, "cells": cells, "invert": end[2], "crossed": crossed, "notes": notes,
                       "clock": clock, "enable": enable})

    # Every scan flop and lockup latch of the level and its tiles lies on exactly one chain
    names = [cell.name for chain in chains for cell in chain["cells"]]
    if len(names) != len(set(names)):
        fail(f"{level.name}: a cell lies on two chains")
    own = sum(1 for inst in level.block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())
              or plain(inst.getName()).startswith("scan_lockup"))
    crossed = [entry for chain in chains for entry in chain["crossed"]]
    tiles = {instance for instance, _ in crossed}
    if tile and sorted(set(crossed)) != sorted((instance, index) for instance in tiles
                                               for index in range(len(tile_chains))):
        fail(f"{level.name}: {len(crossed)} tile chain crossings for {len(tiles)} tiles of {len(tile_chains)} chains")
    expected = own + sum(len(tile_chains[index][0]) for _, index in crossed)
    if len(names) != expected:
        fail(f"{level.name}: chains hold {len(names)} cells, the level and its tiles {expected}")
    latches = sum(1 for chain in chains for cell in chain["cells"] if cell.kind == "latch")
    print(f"write_chains: {level.name}: {len(chains)} chains traced, {len(names) - latches} flops and {latches} "
          "lockup latches", flush=True)

    # Write the STIL file
    os.makedirs(arguments.out, exist_ok=True)
    sources = arguments.database + (f" and {arguments.tile_database}" if tile else "")
    header = f"Generated by scripts/write_chains.py (make chains) from {sources} at commit {commit()}"
    stil_path = os.path.join(arguments.out, f"{level.name}_chains.stil")
    lines = [f"// {header}", "STIL 1.0 { Design 2005; }", ""]
    lines.append("// Chains as stitched in the final layout, scan in to scan out.")
    lines.append("// A '!' before a cell marks that it loads the complement of the cell before it (of ScanIn for")
    lines.append("// the first cell). Every SDFH drives the chain from QN, so most cells carry one. ScanInversion")
    lines.append("// gives the sense at ScanOut against ScanIn.")
    lines.append("// Lockup latches are listed as comments where they sit. They take no shift cycle and are")
    lines.append("// not counted in ScanLength.")
    if tile:
        lines.append("// Tile chains are flattened into the top chains that cross them, for a flat ATPG run on the")
        lines.append("// top and tile netlists. A tile cell is named by its tile instance, '/', and its name in")
        lines.append(f"// the tile. The tile's own chains are in {tile.name}_chains.stil.")
        lines.append("// Shift needs the SCAN instruction in the TAP (test_mode high), scan_en high and pulses on clk.")
    else:
        lines.append("// Shift needs test_mode and scan_en high and pulses on clk.")
    lines.append("")
    lines.append("Header {")
    lines.append(f"  Title {quoted(f'{level.name} scan chains')};")
    lines.append(f"  Source {quoted(sources)};")
    lines.append("}")
    lines.append("")
    signals = sorted({chain["clock"] for chain in chains} | {chain["enable"] for chain in chains})
    lines.append("Signals {")
    lines.extend(f"  {quoted(name)} In;" for name in signals)
    lines.extend(f"  {quoted(f'{SCAN_IN}[{chain}]')} In;" for chain in range(arguments.chains))
    lines.extend(f"  {quoted(f'{SCAN_OUT}[{chain}]')} Out;" for chain in range(arguments.chains))
    lines.append("}")
    lines.append("")
    lines.append(f"ScanStructures {quoted(level.name)} {{")
    for chain in chains:
        index = chain["index"]
        length = sum(1 for cell in chain["cells"] if cell.kind == "flop")
        chain["length"] = length
        chain["lockups"] = len(chain["cells"]) - length
        lines.append(f"  ScanChain {quoted(f'chain_{index}')} {{")
        lines.append(f"    ScanLength {length};")
        lines.append(f"    ScanIn {quoted(f'{SCAN_IN}[{index}]')};")
        lines.append(f"    ScanOut {quoted(f'{SCAN_OUT}[{index}]')};")
        lines.append(f"    ScanEnable {quoted(chain['enable'])};")
        lines.append(f"    ScanMasterClock {quoted(chain['clock'])};")
        lines.append(f"    ScanInversion {chain['invert']};")
        lines.append("    ScanCells")
        lines.extend(scan_cell_lines(chain["cells"], chain["notes"]))
        lines.append("    ;")
        lines.append("  }")
    lines.append("}")
    with open(stil_path, "w") as stil:
        stil.write("\n".join(lines) + "\n")
    print(f"write_chains: wrote {stil_path}", flush=True)

    # Write the table
    rst_path = os.path.join(arguments.out, f"{level.name}_chains.rst")
    rows = []
    for chain in chains:
        crossed = ", ".join(f"{instance} chain {tile_chain}" for instance, tile_chain in chain["crossed"]) or "none"
        rows.append([str(chain["index"]), f"``{SCAN_IN}[{chain['index']}]``",
                     f"``{SCAN_OUT}[{chain['index']}]``", str(chain["length"]), str(chain["lockups"]),
                     "yes" if chain["invert"] else "no", crossed])
    heading = ["Chain", "Scan in", "Scan out", "Length", "Lockup latches", "Inverted", "Tiles crossed"]
    if not tile:
        heading.pop()
        rows = [row[:-1] for row in rows]
    widths = [max(len(row[column]) for row in rows + [heading]) for column in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lengths = [chain["length"] for chain in chains]
    mean = sum(lengths) / len(lengths)
    title = f"Scan chains of {level.name}"
    text = [f".. {header}", "", title, "=" * len(title), ""]
    text.append(f"{level.name} has {len(chains)} chains of {min(lengths)} to {max(lengths)} flops (mean {mean:.1f}), "
                f"which shift on ``{chains[0]['clock']}`` while ``{chains[0]['enable']}`` is high. "
                f"The cells of each chain in shift order are given in {level.name}_chains.stil. "
                "Lockup latches take no shift cycle, and a chain is inverted where its scan out gives the "
                "complement of the bit shifted in.")
    text.extend(["", rule, "  ".join(name.ljust(width) for name, width in zip(heading, widths)).rstrip(), rule])
    text.extend("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in rows)
    text.append(rule)
    with open(rst_path, "w") as rst:
        rst.write("\n".join(text) + "\n")
    print(f"write_chains: wrote {rst_path}", flush=True)
    print(f"write_chains: PASS, {level.name}: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(chain['lockups'] for chain in chains)} lockup latches", flush=True)
    sys.stdout.flush()
    os._exit(0)


main()
