#!/usr/bin/env python3
"""Cut a testbench VCD to its stream, from the first fetch handshake to the last decode handshake.

The window opens just after the clock edge that takes the first fetch block and closes with the edge
that takes the last decoded block, so it holds one rising edge for each of its cycles. Times are given
from the window's start. The window is written as a VCD, as a SAIF of every signal under the scope, or
both.
"""

import argparse
import re
import sys
from pathlib import Path

HANDSHAKES = ("clk", "fetch_valid", "fetch_ready", "dec_valid", "dec_ready")


class CannotRun(Exception):
    pass


def read_header(handle):
    """Header lines, and each variable as (scope path, name, code, size, range)."""
    lines, variables, stack = [], [], []
    for line in handle:
        lines.append(line)
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var":
            bits = words[5] if len(words) > 6 and words[5].startswith("[") else ""
            variables.append((tuple(stack), words[4], words[3], int(words[2]), words[1], bits))
        elif words[0] == "$enddefinitions":
            return lines, variables
    raise CannotRun("the VCD ends inside its header")


def find_window(path, scope):
    """Times of the first fetch handshake edge and of the last decode handshake edge."""
    with open(path) as handle:
        _, variables = read_header(handle)
        codes = {}
        for stack, name, code, _, _, _ in variables:
            if stack == scope and name in HANDSHAKES:
                codes[code] = name
        missing = set(HANDSHAKES) - set(codes.values())
        if missing:
            raise CannotRun(f"no {', '.join(sorted(missing))} in scope {'.'.join(scope)}")
        state = dict.fromkeys(HANDSHAKES, "x")
        time, first, last, edges = 0, None, None, []
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
            elif head in "01xz":
                name = codes.get(line[1:].rstrip())
                if name is None:
                    continue
                if name == "clk" and head == "1" and state["clk"] == "0":
                    edges.append(time)
                    if first is None and state["fetch_valid"] == "1" and state["fetch_ready"] == "1":
                        first = time
                    if state["dec_valid"] == "1" and state["dec_ready"] == "1":
                        last = time
                state[name] = head
    if first is None or last is None or last <= first:
        raise CannotRun(f"{path}: no fetch handshake before a decode handshake")
    cycles = sum(first < edge <= last for edge in edges)
    return first, last, cycles


class Activity:
    """Time high, time unknown and transitions of every bit of every variable.

    Most variables of a netlist are single bits, so they are kept as plain numbers and only vectors as
    lists of bits, least significant first.
    """

    def __init__(self, sizes):
        self.sizes = sizes
        self.value = {}
        self.since = {}
        self.high = {}
        self.unknown = {}
        self.toggles = {}
        for code, size in sizes.items():
            empty = 0 if size == 1 else [0] * size
            self.high[code] = empty
            self.unknown[code] = empty if size == 1 else [0] * size
            self.toggles[code] = empty if size == 1 else [0] * size

    def bits(self, code, text):
        size = self.sizes[code]
        if len(text) < size:
            text = (text[0] if text[0] in "xz" else "0") * (size - len(text)) + text
        return text[::-1]

    def start(self, time, values):
        for code, text in values.items():
            if code in self.sizes:
                self.value[code] = text if self.sizes[code] == 1 else self.bits(code, text)
                self.since[code] = time

    def change(self, time, code, text):
        old = self.value.get(code)
        if self.sizes[code] == 1:
            if old is not None:
                span = time - self.since[code]
                if old == "1":
                    self.high[code] += span
                elif old != "0":
                    self.unknown[code] += span
                if old != text and old in "01" and text in "01":
                    self.toggles[code] += 1
            self.value[code] = text
            self.since[code] = time
            return
        new = self.bits(code, text)
        if old is not None:
            self.hold(code, time)
            toggles = self.toggles[code]
            for index, (before, after) in enumerate(zip(old, new)):
                if before != after and before in "01" and after in "01":
                    toggles[index] += 1
        self.value[code] = new
        self.since[code] = time

    def hold(self, code, time):
        span = time - self.since[code]
        if self.sizes[code] == 1:
            bit = self.value[code]
            if bit == "1":
                self.high[code] += span
            elif bit != "0":
                self.unknown[code] += span
            return
        high, unknown = self.high[code], self.unknown[code]
        for index, bit in enumerate(self.value[code]):
            if bit == "1":
                high[index] += span
            elif bit != "0":
                unknown[index] += span

    def finish(self, time):
        for code in self.value:
            self.hold(code, time)
            self.since[code] = time

    def figures(self, code, index):
        """(time high, time unknown, transitions) of one bit."""
        if self.sizes[code] == 1:
            return self.high[code], self.unknown[code], self.toggles[code]
        return self.high[code][index], self.unknown[code][index], self.toggles[code][index]


def saif_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def write_saif(path, root, scope, variables, activity, duration, timescale):
    """Every variable under the scope, each bit as a net of its instance."""
    tree = {}
    for stack, name, code, size, kind, bits in variables:
        if kind == "parameter" or stack[:len(scope)] != scope:
            continue
        node = tree
        for part in stack[len(scope):]:
            node = node.setdefault(("instance", part), {})
        nets = node.setdefault("nets", [])
        match = re.fullmatch(r"\[(\d+)(?::(\d+))?\]", bits)
        if size == 1:
            nets.append((f"{name}[{match[1]}]" if match else name, code, 0))
            continue
        low = int(match[2]) if match and match[2] is not None else 0
        high = int(match[1]) if match else size - 1
        step = 1 if high >= low else -1
        for index in range(size):
            nets.append((f"{name}[{low + index * step}]", code, index))

    with open(path, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN "%s")\n' % root)
        out.write('(PROGRAM_NAME "vcd_window.py")\n(DIVIDER / )\n(TIMESCALE %s)\n(DURATION %d)\n'
                  % (timescale, duration))

        def emit(name, node, depth):
            pad = " " * depth
            out.write("%s(INSTANCE %s\n" % (pad, name))
            seen = set()
            nets = [net for net in node.get("nets", []) if not (net[0] in seen or seen.add(net[0]))]
            if nets:
                out.write("%s (NET\n" % pad)
                for net, code, index in nets:
                    high, unknown, toggles = activity.figures(code, index)
                    out.write("%s  (%s (T0 %d) (T1 %d) (TX %d) (TC %d) (IG 0))\n"
                              % (pad, saif_name(net), duration - high - unknown, high, unknown, toggles))
                out.write("%s )\n" % pad)
            for key in sorted(key for key in node if key != "nets"):
                emit(key[1], node[key], depth + 1)
            out.write("%s)\n" % pad)

        emit(root, tree, 1)
        out.write(")\n")


def cut(path, scope, first, last, vcd_out, saif_out, root):
    with open(path) as handle:
        header, variables = read_header(handle)
        timescale = re.search(r"\$timescale\s+(\S+\s*\S*?)\s*\$end", "".join(header).replace("\n", " "))
        if not timescale:
            raise CannotRun(f"{path} has no timescale")
        widths = {code: size for _, _, code, size, _, _ in variables}
        sizes = {}
        if saif_out:
            for stack, _, code, size, kind, _ in variables:
                if kind != "parameter" and stack[:len(scope)] == scope:
                    sizes[code] = size
        activity = Activity(sizes)
        out = open(vcd_out, "w") if vcd_out else None

        state, time, opened, written = {}, 0, False, None
        if out:
            out.writelines(line for line in header if not line.startswith("$date"))

        def open_window():
            activity.start(0, state)
            if out:
                out.write("#0\n$dumpvars\n")
                for code, text in state.items():
                    out.write(("b%s %s\n" % (text, code)) if widths.get(code, 1) > 1 else text + code + "\n")
                out.write("$end\n")

        # single bits inline: a netlist's VCD has tens of millions of their changes
        value, since, high, unknown, toggles = (activity.value, activity.since, activity.high, activity.unknown,
                                                activity.toggles)
        offset = 0
        for line in handle:
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time > first and not opened:
                    open_window()
                    opened = True
                if time > last:
                    break
                offset = time - first
                if opened and out:
                    written = offset
                    out.write("#%d\n" % written)
                continue
            if head in "01xz":
                code = line[1:].rstrip()
                if not opened:
                    state[code] = head
                    continue
                if sizes.get(code) == 1:
                    old = value.get(code)
                    if old is not None:
                        span = offset - since[code]
                        if old == "1":
                            high[code] += span
                        elif old != "0":
                            unknown[code] += span
                        if old != head and old in "01" and head in "01":
                            toggles[code] += 1
                    value[code] = head
                    since[code] = offset
                elif code in sizes:
                    activity.change(offset, code, head)
            elif head in "bB":
                text, code = line[1:].split()
                if not opened:
                    state[code] = text
                    continue
                if code in sizes:
                    activity.change(offset, code, text.lower())
            else:
                continue
            if out:
                out.write(line)
        if not opened:
            open_window()
        activity.finish(last - first)
        if out:
            if written != last - first:
                out.write("#%d\n" % (last - first))
            out.close()
    if saif_out:
        write_saif(saif_out, root, scope, variables, activity, last - first, timescale[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("vcd")
    parser.add_argument("--scope", default="ild_power_tb.bench.dut", help="the design's instance in the bench")
    parser.add_argument("--vcd-out", help="the window as a VCD")
    parser.add_argument("--saif-out", help="the window as a SAIF, rooted at --root")
    parser.add_argument("--root", default="ild_top", help="the SAIF's name for the scope")
    arguments = parser.parse_args()

    scope = tuple(arguments.scope.split("."))
    try:
        if not Path(arguments.vcd).is_file():
            raise CannotRun(f"{arguments.vcd} is missing")
        if not arguments.vcd_out and not arguments.saif_out:
            raise CannotRun("give --vcd-out, --saif-out or both")
        first, last, cycles = find_window(arguments.vcd, scope)
        cut(arguments.vcd, scope, first, last, arguments.vcd_out, arguments.saif_out, arguments.root)
    except (CannotRun, OSError, ValueError) as reason:
        print(f"vcd window: cannot run: {reason}")
        return 2
    print(f"vcd window: {arguments.vcd}: {cycles} cycles, {first} to {last} of the run's time")
    return 0


if __name__ == "__main__":
    sys.exit(main())
