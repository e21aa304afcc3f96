#!/usr/bin/env python3
"""Toggle rates of every tile and of the band under the virus and the sustained workload.

Each VCD is a run's stream as scripts/vcd_window.py cuts it, so every rising clock edge in it is a cycle
of the stream.
"""

import argparse
import re
import sys
from pathlib import Path

TILES = 8
POSITIONS = 8
PORT = re.compile(r"^\s*output\s+logic\s*(\[[^]]*\])?\s*(\w+)")


class CannotRun(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def netlist_flops(path):
    """Register names (instance names less the synthesis suffix) and output nets of every flop."""
    text = Path(path).read_text()
    names, nets = set(), set()
    for match in re.finditer(r"^\s*((?:S?DFF|SDF)\w*_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*);", text, re.M):
        names.add(re.sub(r"\$_\w+$", "", plain(match[2])))
        pin = re.search(r"\.QN?\((\S+?)\)", match[3])
        if pin:
            nets.add(plain(pin[1]))
    if not names:
        raise CannotRun(f"{path} holds no flop")
    return names, nets


def decoder_outputs(path):
    names = [match[2] for match in map(PORT.match, Path(path).read_text().splitlines()) if match]
    if not names:
        raise CannotRun(f"{path} declares no output")
    return names


def value_bits(text, size):
    """(ones, known) of a VCD value, left-extended to size."""
    if len(text) < size:
        text = (text[0] if text[0] in "xXzZ" else "0") * (size - len(text)) + text
    ones = int(text.translate(ONES), 2)
    known = int(text.translate(KNOWN), 2)
    return ones, known


ONES = str.maketrans("01xXzZ", "010000")
KNOWN = str.maketrans("01xXzZ", "110000")


class Group:
    def __init__(self, name):
        self.name = name
        self.members = {}

    def add(self, code, mask):
        self.members[code] = self.members.get(code, 0) | mask

    def bits(self):
        return sum(bin(mask).count("1") for mask in self.members.values())


def read_header(handle, scope):
    """(scope, name, code, size) of every variable of the VCD but parameters."""
    stack, variables = [], []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            kind, size, code, name = words[1], int(words[2]), words[3], words[4]
            if kind != "parameter":
                variables.append((".".join(stack), name, code, size))
        elif words[0] == "$enddefinitions":
            break
    if not any(path == scope for path, _, _, _ in variables):
        raise CannotRun(f"the VCD holds no variable in scope {scope}")
    return variables


def bit_mask(size, wanted):
    """Mask of the bits whose index is in wanted (None: every bit)."""
    if wanted is None:
        return (1 << size) - 1
    mask = 0
    for index in wanted:
        if 0 <= index < size:
            mask |= 1 << index
    return mask


def build_groups(variables, scope, tile_registers, band_nets, outputs, tile_scope=None):
    """Groups of the top's run, or with tile_scope those of the tile's run, whose nets are that scope's own."""
    groups = {}

    def group(name):
        return groups.setdefault(name, Group(name))

    sizes = {}
    decoders = {}
    register_bits = {}
    for name in tile_registers:
        match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        register_bits.setdefault(base, set()).add(index)

    for path, name, code, size in variables:
        sizes[code] = size
        full = (1 << size) - 1
        if tile_scope is not None:
            if path == tile_scope:
                group("tile 0 netlist all").add(code, full)
                if plain(name) in band_nets:
                    group("tile 0 netlist registers").add(code, full)
            continue
        if path == scope:
            group("band all").add(code, full)
            if plain(name) in band_nets:
                group("band registers").add(code, full)
            continue
        match = re.match(re.escape(scope) + r"\.u_tile(\d)(\..*)?$", path)
        if not match:
            continue
        tile, rest = int(match[1]), match[2] or ""
        group(f"tile {tile} all").add(code, full)
        if not rest and name in register_bits:
            bits = register_bits[name]
            group(f"tile {tile} registers").add(code, bit_mask(size, None if None in bits else bits))
        position = re.fullmatch(r"\.g_position\[(\d)\]\.u_decoder", rest)
        if position and name in outputs:
            group(f"tile {tile} decoder outputs").add(code, full)
            decoders.setdefault((tile, int(position[1])), set()).add(code)
    return groups, sizes, decoders


def port_code(variables, scope, name):
    for path, var_name, code, _ in variables:
        if path == scope and var_name == name:
            return code
    raise CannotRun(f"the VCD has no {scope}.{name}")


def count(path, scope, tile_registers, band_nets, outputs, tile_scope=None):
    """Toggles of each group, and the cycles of the window (rising clock edges)."""
    with open(path) as handle:
        variables = read_header(handle, scope)
        groups, sizes, decoders = build_groups(variables, scope, tile_registers, band_nets, outputs, tile_scope)
        names = sorted(groups)
        membership = {}
        for number, name in enumerate(names):
            for code, mask in groups[name].members.items():
                membership.setdefault(code, []).append((number, mask))
        decoder_keys = sorted(decoders)
        decoder_of = {}
        for number, key in enumerate(decoder_keys):
            for code in decoders[key]:
                decoder_of.setdefault(code, []).append(number)
        clock = port_code(variables, scope, "clk")

        state = {}
        totals = [0] * len(names)
        changed = [0] * len(decoder_keys)
        cycles = 0
        pending = {}

        def settle():
            nonlocal cycles
            if clock in pending and state.get(clock) == "0" and pending[clock] == "1":
                cycles += 1
            touched = set()
            for code, text in pending.items():
                old = state.get(code)
                state[code] = text
                if old is None or code not in membership:
                    continue
                size = sizes[code]
                if size == 1:
                    flips = 1 if old in "01" and text in "01" and old != text else 0
                else:
                    old_ones, old_known = value_bits(old, size)
                    new_ones, new_known = value_bits(text, size)
                    flips = (old_ones ^ new_ones) & old_known & new_known
                if not flips:
                    continue
                for number, mask in membership[code]:
                    totals[number] += flips if size == 1 else bin(flips & mask).count("1")
                touched.update(decoder_of.get(code, ()))
            for number in touched:
                changed[number] += 1
            pending.clear()

        # the window's opening values are no change
        for line in handle:
            if line.startswith("$end"):
                break
            if line[0] in "01xXzZ":
                state[line[1:].strip()] = line[0].lower()
            elif line[0] in "bB":
                value, code = line[1:].split()
                state[code] = value.lower()

        for line in handle:
            if not line or line[0] == "$":
                continue
            first = line[0]
            if first == "#":
                settle()
            elif first in "01xXzZ":
                pending[line[1:].strip()] = first.lower()
            elif first in "bB":
                value, code = line[1:].split()
                pending[code] = value.lower()
        settle()

    if cycles == 0:
        raise CannotRun(f"{path}: the clock never rises")
    result = {"cycles": cycles, "groups": {}, "changed": {}}
    for number, name in enumerate(names):
        result["groups"][name] = (totals[number], groups[name].bits())
    for number, key in enumerate(decoder_keys):
        result["changed"][key] = changed[number] / cycles
    return result


def rate(run, name):
    toggles, bits = run["groups"][name]
    return toggles / (bits * run["cycles"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--virus", required=True, help="VCD of the top's virus run")
    parser.add_argument("--workload", required=True, help="VCD of the top's workload run")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--decoder", required=True, help="the position decoder's RTL")
    parser.add_argument("--scope", default="ild_power_tb.bench.dut")
    parser.add_argument("--tile-virus", help="VCD of the tile's virus run, tile 0 as its netlist")
    parser.add_argument("--tile-workload", help="VCD of the tile's workload run")
    arguments = parser.parse_args()

    try:
        for path in (arguments.virus, arguments.workload, arguments.top_netlist, arguments.tile_netlist,
                     arguments.decoder, arguments.tile_virus, arguments.tile_workload):
            if path and not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        tile_registers, tile_nets = netlist_flops(arguments.tile_netlist)
        _, band_nets = netlist_flops(arguments.top_netlist)
        outputs = decoder_outputs(arguments.decoder)
        runs = {name: count(getattr(arguments, name), arguments.scope, tile_registers, band_nets, outputs)
                for name in ("virus", "workload")}
        netlist_runs = None
        if arguments.tile_virus or arguments.tile_workload:
            if not (arguments.tile_virus and arguments.tile_workload):
                raise CannotRun("give both of the tile's runs or neither")
            netlist_runs = {name: count(getattr(arguments, "tile_" + name), arguments.scope, tile_registers,
                                        tile_nets, outputs, arguments.scope + ".u_tile0")
                            for name in ("virus", "workload")}

        # every group must be complete
        for run in runs.values():
            for tile in range(TILES):
                registers = run["groups"].get(f"tile {tile} registers", (0, 0))[1]
                decoders = run["groups"].get(f"tile {tile} decoder outputs", (0, 0))[1]
                if registers != len(tile_registers):
                    raise CannotRun(f"tile {tile}: {registers} register bits found, the netlist has "
                                    f"{len(tile_registers)}")
                if decoders == 0 or sum(key[0] == tile for key in run["changed"]) != POSITIONS:
                    raise CannotRun(f"tile {tile}: the decoders' outputs are not in the VCD")
            if run["groups"].get("band registers", (0, 0))[1] != len(band_nets):
                raise CannotRun(f"band: {run['groups'].get('band registers', (0, 0))[1]} register nets found, "
                                f"the netlist has {len(band_nets)} flops")
        if netlist_runs:
            for run in netlist_runs.values():
                if run["groups"].get("tile 0 netlist registers", (0, 0))[1] != len(tile_nets):
                    raise CannotRun("tile 0 netlist: not every flop's output net is in the VCD")
    except (CannotRun, OSError, ValueError, KeyError) as reason:
        print(f"toggle rates: cannot run: {reason}")
        return 2

    virus, workload = runs["virus"], runs["workload"]
    print(f"Toggles per bit per cycle over the stream, from the first fetch handshake to the last decode "
          f"handshake (virus {virus['cycles']} cycles, workload {workload['cycles']}).")
    print("Tiles 0 to 7 are the RTL under the top's netlist in the top's run, the band is that netlist, and")
    print("tile 0 (netlist run) is the tile's netlist in the tile's run.")
    print(f"{'':22} {'decoder outputs':>17} {'registers':>17} {'all nets':>17}")
    print(f"{'':22}" + f" {'virus':>8} {'workload':>8}" * 3)
    rows = [(f"tile {tile}", runs, f"tile {tile} ") for tile in range(TILES)] + [("band", runs, "band ")]
    if netlist_runs:
        rows.append(("tile 0 (netlist run)", netlist_runs, "tile 0 netlist "))
    compared, failed = 0, []
    for label, pair, prefix in rows:
        cells = []
        for kind in ("decoder outputs", "registers", "all"):
            name = prefix + kind
            if name not in pair["virus"]["groups"]:
                cells.append(f" {'-':>8} {'-':>8}")
                continue
            high, low = rate(pair["virus"], name), rate(pair["workload"], name)
            cells.append(f" {high:8.3f} {low:8.3f}")
            compared += 1
            if high <= low:
                failed.append(f"{label} {kind}: {high:.3f} against {low:.3f}")
        print(f"{label:22}" + "".join(cells))

    groups = virus["groups"]
    print(f"Bits: a tile has {groups['tile 0 decoder outputs'][1]} decoder outputs, {groups['tile 0 registers'][1]} "
          f"register bits and {groups['tile 0 all'][1]} bits in all, the band {groups['band registers'][1]} "
          f"registers and {groups['band all'][1]} nets.")
    for name, run in runs.items():
        least = min(run["changed"].values())
        where = min(run["changed"], key=run["changed"].get)
        print(f"{name}: every position decoder's result changes in at least {100 * least:.1f}% of the cycles "
              f"(least: tile {where[0]} position {where[1]})")
    if failed:
        print(f"toggle rates: FAIL (the virus does not switch more in {len(failed)} of {compared} groups, "
              f"first {failed[0]})")
        return 1
    print(f"toggle rates: PASS (the virus switches more than the workload in all {compared} groups)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
