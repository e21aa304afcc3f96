#!/usr/bin/env python3
"""Trace every scan chain of a placed or routed netlist, then shift a pattern through all of them in simulation.

    scan_shift.py --top ild_top --netlist TOP.v --netlist TILE.v --cells CELLS.v ... --work DIR

Netlists of lower levels (the tile under the top) are given with --netlist as well, and each chain is traced
through them. Exits 1 on a broken, forked or wrongly shifting chain, and 2 when the check cannot run.
"""

import argparse
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

HARNESS = Path(__file__).resolve().parent.parent / "tests" / "scan" / "scan_shift_tb.sv"
PATTERN_BITS = 256
BUFFERS = re.compile(r"^(BUF|HB)")
# Clock inverters (CKINVDC) serve as repeaters too, where repair picked them for a chain net
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOPS = re.compile(r"^SDF")
OTHER_FLOPS = re.compile(r"^(DFF|ASYNC_DFF)")


class CannotRun(Exception):
    pass


class ChainBroken(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}  # name: (direction, (msb, lsb)), with None for a scalar
        self.widths = {}  # wire or port name: (msb, lsb)
        self.instances = []  # (master, name, {pin: [bit keys, msb first]})
        self.assigns = []  # (left bit key, right bit key)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


TOKEN = re.compile(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    return TOKEN.findall(text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def parse_netlist(path, modules):
    text = strip_comments(Path(path).read_text())
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        module = Module(identifier(match.group(1)))
        body = match.group(2)
        header_end = body.index(";")
        parse_header(module, body[:header_end])
        for statement in split_statements(body[header_end + 1:]):
            parse_statement(module, statement)
        modules[module.name] = module


def parse_header(module, header):
    """Ports declared in the module's header, as cell models often do."""
    words = [word for word in tokens(header) if word not in "()"]
    direction, width, index = None, None, 0
    while index < len(words):
        word = words[index]
        if word in ("input", "output", "inout"):
            direction, width = word, None
            index += 1
            if index < len(words) and words[index] in ("wire", "reg", "logic"):
                index += 1
            width, index = parse_range(words, index)
            continue
        if direction and word != ",":
            module.ports[identifier(word)] = (direction, width)
            module.widths[identifier(word)] = width
        index += 1


def split_statements(body):
    statement = []
    for token in tokens(body):
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def parse_range(words, index):
    if index < len(words) and words[index] == "[":
        close = words.index("]", index)
        msb, lsb = words[index + 1:close][0], words[index + 1:close][-1]
        return (int(msb), int(lsb)), close + 1
    return None, index


def parse_statement(module, words):
    if not words:
        return
    kind = words[0]
    if kind in ("input", "output", "inout", "wire"):
        width, index = parse_range(words, 1)
        for name in (identifier(word) for word in words[index:] if word != ","):
            module.widths[name] = width
            if kind != "wire":
                module.ports[name] = (kind, width)
    elif kind == "assign":
        equal = words.index("=")
        left, right = expression(module, words[1:equal]), expression(module, words[equal + 1:])
        for left_bit, right_bit in zip(left, right):
            module.assigns.append((left_bit, right_bit))
    elif len(words) > 2 and words[2] == "(":
        pins = {}
        position = 3
        while position < len(words) and words[position] == ".":
            pin = identifier(words[position + 1])
            depth, end = 0, position + 2
            while True:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = expression(module, words[position + 3:end])
            position = end + 1
            if position < len(words) and words[position] == ",":
                position += 1
        module.instances.append((identifier(words[0]), identifier(words[1]), pins))


def expression(module, words):
    """Bit keys of a connection, msb first: (net, index) or (net, None), or ('1'b0', None) for a constant."""
    if not words:
        return []
    if words[0] == "{":
        bits, part = [], []
        for word in words[1:-1]:
            if word == ",":
                bits += expression(module, part)
                part = []
            else:
                part.append(word)
        return bits + expression(module, part)
    if "'" in words[0]:
        return [(words[0], None)]
    name = identifier(words[0])
    if len(words) > 1 and words[1] == "[":
        close = words.index("]", 1)
        inside = words[2:close]
        if ":" in inside:
            return [(name, bit) for bit in pin_bits((int(inside[0]), int(inside[-1])))]
        return [(name, int(inside[0]))]
    return [(name, bit) for bit in pin_bits(module.widths.get(name))]


def pin_bits(width):
    if width is None:
        return [None]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


class Tracer:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.summaries = {}
        self.wiring = {}

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].ports[pin][0]
        if master in self.cells:
            return self.cells[master].ports.get(pin, ("input", None))[0]
        raise CannotRun(f"no model of the cell {master}")

    def connect(self, module):
        loads, outputs = defaultdict(list), {}
        for master, name, pins in module.instances:
            for pin, bits in pins.items():
                width = self.modules[master].ports[pin][1] if master in self.modules else None
                for bit, key in zip(pin_bits(width), bits):
                    if self.direction(master, pin) == "output":
                        outputs[(name, pin, bit)] = key
                    else:
                        loads[key].append((master, name, pin, bit))
        aliases = defaultdict(list)
        for left, right in module.assigns:
            aliases[right].append(left)
        return loads, outputs, aliases

    def sinks(self, module, wiring, start):
        """Chain inputs that a net reaches through buffers and inverters: (kind, target, inverted)."""
        loads, outputs, aliases = wiring
        found, stack, seen = [], [(start, 0)], set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net[0] == "scan_out" and net[0] in module.ports:
                found.append(("port", net[1], inverted))
            for alias in aliases[net]:
                stack.append((alias, inverted))
            for master, name, pin, bit in loads[net]:
                if master in self.modules:
                    if pin == "scan_in":
                        found.append(("block", (master, name, bit), inverted))
                elif SCAN_FLOPS.match(master):
                    if pin == "SI":
                        found.append(("flop", name, inverted))
                elif BUFFERS.match(master) or INVERTERS.match(master):
                    output = outputs.get((name, "Y", None))
                    if output:
                        stack.append((output, inverted ^ bool(INVERTERS.match(master))))
        return found

    def trace(self, module_name, chain):
        """Length, inversion, exit bit and flops of the chain that enters module_name at scan_in[chain]."""
        key = (module_name, chain)
        if key in self.summaries:
            return self.summaries[key]
        module = self.modules[module_name]
        if module_name not in self.wiring:
            self.wiring[module_name] = self.connect(module)
        wiring = self.wiring[module_name]
        outputs = wiring[1]
        net, length, inverted, flops, seen = ("scan_in", chain), 0, 0, [], set()
        where = f"{module_name} scan_in[{chain}]"
        while True:
            found = self.sinks(module, wiring, net)
            if len(found) != 1:
                reason = "ends nowhere" if not found else f"forks to {len(found)} places"
                raise ChainBroken(f"{where}: the chain {reason} after {length} flops (net {format_key(net)})")
            kind, target, step_inverted = found[0]
            inverted ^= step_inverted
            if kind == "port":
                result = (length, inverted, target, flops)
                self.summaries[key] = result
                return result
            if kind == "flop":
                if target in seen:
                    raise ChainBroken(f"{where}: the chain loops at {target}")
                seen.add(target)
                flops.append(target)
                length += 1
                # ASAP7's scan flop has only QN, so every flop of a chain inverts
                inverted ^= 1
                net = outputs.get((target, "QN", None))
                if net is None:
                    raise ChainBroken(f"{where}: {target} drives nothing from QN")
            else:
                master, name, bit = target
                inner_length, inner_inverted, exit_bit, inner_flops = self.trace(master, bit)
                length += inner_length
                inverted ^= inner_inverted
                flops.extend(f"{name}/{flop}" for flop in inner_flops)
                net = outputs.get((name, "scan_out", exit_bit))
                if net is None:
                    raise ChainBroken(f"{where}: {name}/scan_out[{exit_bit}] drives nothing")


def format_key(key):
    return key[0] if key[1] is None else f"{key[0]}[{key[1]}]"


def scan_flops(modules, module_name, prefix=""):
    module = modules[module_name]
    found, others = [], []
    for master, name, _ in module.instances:
        if master in modules:
            inner, inner_others = scan_flops(modules, master, f"{prefix}{name}/")
            found += inner
            others += inner_others
        elif SCAN_FLOPS.match(master):
            found.append(prefix + name)
        elif OTHER_FLOPS.match(master):
            others.append(prefix + name)
    return found, others


def simulate(arguments, top, chains, expected):
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    with open(work / "expected.hex", "w") as table:
        for chain in range(chains):
            length, inverted = expected[chain]
            table.write(f"{length:x}\n{inverted:x}\n")
    (work / "files.f").write_text("\n".join([*arguments.cells, *arguments.netlist, str(HARNESS)]) + "\n")
    command = [*arguments.simulator.split(), "-f", str(work / "files.f"), "--top", "scan_shift_tb",
               f"-DSCAN_TOP={top.name}", f"-DSCAN_CHAINS={chains}", f"+expected={work / 'expected.hex'}",
               f"+pattern_bits={PATTERN_BITS}"]
    if "reg_clk" in top.ports:
        command.append("-DSCAN_REGISTER_CLOCK")
    (work / "run.cmd").write_text(" ".join(command) + "\n")
    run = subprocess.run(command, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    results = {}
    for chain, checked, wrong in re.findall(r"^CHAIN (\d+) CHECKED (\d+) WRONG (\d+)$", run.stdout, re.M):
        results[int(chain)] = (int(checked), int(wrong))
    if run.returncode != 0 or len(results) != chains:
        raise CannotRun(f"the simulation reported {len(results)} of {chains} chains (exit {run.returncode}); see {work / 'run.log'}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="cell models, for pin directions and simulation")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, given -f, --top, -D and plusargs")
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist + arguments.cells:
            if not Path(path).is_file():
                raise CannotRun(f"{path} is missing")
        modules, cells = {}, {}
        for path in arguments.netlist:
            parse_netlist(path, modules)
        for path in arguments.cells:
            parse_netlist(path, cells)
        if arguments.top not in modules:
            raise CannotRun(f"no module {arguments.top} in {', '.join(arguments.netlist)}")
        top = modules[arguments.top]
        for master, name, _ in top.instances:
            if master not in modules and master not in cells:
                raise CannotRun(f"no netlist or model of {master} ({name})")
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise CannotRun(f"{arguments.top} has no scan_in and scan_out ports")
        chains = len(pin_bits(top.ports["scan_in"][1]))

        # Chains in the netlist
        tracer = Tracer(modules, cells)
        expected, broken, on_chains = {}, [], set()
        for chain in range(chains):
            try:
                length, inverted, exit_bit, flops = tracer.trace(arguments.top, chain)
            except ChainBroken as fault:
                broken.append(str(fault))
                continue
            if exit_bit != chain:
                broken.append(f"scan_in[{chain}] comes out at scan_out[{exit_bit}]")
                continue
            expected[chain] = (length, inverted)
            on_chains.update(flops)
            print(f"chain {chain:2d}: {length:4d} flops, {'inverting' if inverted else 'not inverting'}")
        flops, others = scan_flops(modules, arguments.top)
        missed = [flop for flop in flops if flop not in on_chains]
        print(f"{len(on_chains)} of {len(flops)} scan flops lie on the {chains} chains")
        for fault in broken:
            print(f"FAIL {fault}")
        if missed:
            print(f"FAIL {len(missed)} scan flops lie on no chain, such as {', '.join(missed[:3])}")
        if others:
            print(f"FAIL {len(others)} flops have no scan input, such as {', '.join(others[:3])}")
        if broken or missed or others:
            print("scan shift: FAIL (netlist)")
            return 1

        # Shift
        results = simulate(arguments, top, chains, expected)
        failed = 0
        for chain in range(chains):
            checked, wrong = results[chain]
            if wrong or checked < PATTERN_BITS:
                print(f"FAIL chain {chain}: {wrong} of {checked} bits came out wrong after {expected[chain][0]} cycles")
                failed += 1
        shortest = min(length for length, _ in expected.values())
        longest = max(length for length, _ in expected.values())
        if failed:
            print(f"scan shift: FAIL ({failed} of {chains} chains)")
            return 1
        print(f"scan shift: PASS ({chains} chains of {shortest} to {longest} flops, {PATTERN_BITS} bits each)")
        return 0
    except CannotRun as reason:
        print(f"scan shift: cannot run: {reason}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
