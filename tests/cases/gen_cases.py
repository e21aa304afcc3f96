#!/usr/bin/env python3
"""Generate the test inputs in tests/cases from the reference model."""

import argparse
import os
import random
import re
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ild_model  # noqa: E402

GENERATOR = "tests/cases/gen_cases.py"
WIDTHS = range(8, 16)
PLANNED_LIMIT = 11
SOURCE = os.path.join(HERE, "src", "ild_length.c")
WORKLOAD_OPTIONS = ["-O2", "-O3", "-Os", "-O0"]
WORKLOAD_ADDRESS = 0x0000555555555000
VIRUS_ADDRESS = 0x00007F0000000000
LONG_ADDRESS = 0x0000000000400000
VIRUS_BLOCKS = 400
LOOP_BODY_LIMIT = 512
LOOP_ITERATIONS = 6
WARM_ITERATIONS = 2
NOP = 0x90

# ModRM and SIB form classes: (name, mod, rm or None for any, SIB base or None)
FORMS = [
    ("register", 3, None, None),
    ("indirect", 0, None, None),
    ("rip", 0, 5, None),
    ("sib", 0, 4, "other"),
    ("sib_disp32", 0, 4, 5),
    ("disp8", 1, None, None),
    ("sib_disp8", 1, 4, "any"),
    ("disp32", 2, None, None),
    ("sib_disp32_mod2", 2, 4, "any"),
]


def modrm_bytes(form, reg, rng):
    name, mod, rm, base = form
    if rm is None:
        rm = rng.choice([0, 1, 2, 3, 6, 7] if mod == 0 else [0, 1, 2, 3, 5, 6, 7])
        if mod == 3:
            rm = rng.randrange(8)
    out = [(mod << 6) | (reg << 3) | rm]
    if base is not None:
        if base == "other":
            base = rng.choice([0, 1, 2, 3, 4, 6, 7])
        elif base == "any":
            base = rng.randrange(8)
        out.append((rng.randrange(4) << 6) | (rng.randrange(8) << 3) | base)
    return out


def random_bytes(rng, count):
    return [rng.randrange(256) for _ in range(count)]


def vector_window(instruction, rng):
    """Instruction bytes followed by random bytes, cut to 15."""
    window = list(instruction[:ild_model.WINDOW])
    return window + random_bytes(rng, ild_model.WINDOW - len(window))


def tail(rng, count=12):
    """Displacement and immediate bytes: random, long enough for any form."""
    return random_bytes(rng, count)


# vector groups

def one_byte_map(rng):
    lines = [("one-byte map", None)]
    escapes = {0x0F, 0xC4, 0xC5, 0x62}
    for opcode in range(256):
        if opcode in ild_model.PREFIXES or opcode in escapes:
            continue
        if opcode not in ild_model.ONE_BYTE_MODRM:
            lines.append(([opcode] + tail(rng), None))
            continue
        if opcode in (0xC6, 0xC7, 0xF6, 0xF7):
            for reg in range(8):
                for shift in range(3):
                    form = FORMS[(reg + 3 * shift) % len(FORMS)]
                    lines.append(([opcode] + modrm_bytes(form, reg, rng) + tail(rng), None))
            continue
        for form in FORMS:
            lines.append(([opcode] + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
    lines.append(("XABORT and XBEGIN", None))
    for opcode in (0xC6, 0xC7):
        for last in range(0xF8, 0x100):
            lines.append(([opcode, last] + tail(rng), None))
    return lines


def escape_maps(rng):
    lines = [("map 0F", None)]
    for opcode in range(256):
        if opcode in (0x38, 0x3A):
            continue
        if opcode in ild_model.MAP1_NO_MODRM:
            lines.append(([0x0F, opcode] + tail(rng), None))
            continue
        forms = FORMS if opcode in (0x0F, 0x1F, 0xBA, 0x01) else [
            FORMS[opcode % 9], FORMS[(opcode + 4) % 9]]
        for form in forms:
            lines.append(([0x0F, opcode] + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
    for escape, name in ((0x38, "map 0F38"), (0x3A, "map 0F3A")):
        lines.append((name, None))
        for opcode in range(256):
            forms = FORMS if opcode in (0x00, 0x0F, 0xF0, 0xFF) else [FORMS[opcode % 9]]
            for form in forms:
                lines.append(([0x0F, escape, opcode] + modrm_bytes(form, rng.randrange(8), rng)
                              + tail(rng), None))
    return lines


def vex_evex(rng):
    lines = [("two-byte VEX", None)]
    for opcode in range(256):
        form = FORMS[opcode % 9]
        lines.append(([0xC5, rng.randrange(256), opcode] + modrm_bytes(form, rng.randrange(8), rng)
                      + tail(rng), None))
    lines.append(("three-byte VEX, every map value", None))
    for space in range(32):
        for opcode in (0x77, 0x70, 0x10, rng.randrange(256)):
            p0 = (rng.randrange(8) << 5) | space
            form = FORMS[(space + opcode) % 9]
            lines.append(([0xC4, p0, rng.randrange(256), opcode]
                          + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
    lines.append(("EVEX, every map value", None))
    for space in range(8):
        for opcode in (0x77, 0x70, 0x72, 0xC4, 0xC5, 0x10, 0x0F, rng.randrange(256)):
            p0 = (rng.randrange(32) << 3) | space
            form = FORMS[(space + opcode) % 9]
            lines.append(([0x62, p0, rng.randrange(256), rng.randrange(256), opcode]
                          + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
    lines.append(("VEX and EVEX forms", None))
    for space in (1, 2, 3):
        for form in FORMS:
            opcode = rng.randrange(256)
            lines.append(([0xC4, 0xE0 | space, rng.randrange(256), opcode]
                          + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
            lines.append(([0x62, 0xF0 | space, rng.randrange(256), rng.randrange(256), opcode]
                          + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
    lines.append(("prefixes before VEX and EVEX", None))
    for prefixes in ([0x66], [0x67], [0xF3], [0xF2], [0x48], [0x66, 0x48], [0xF0], [0x2E, 0x67, 0x4F]):
        for lead in ([0xC5, 0xF9, 0x77], [0xC5, 0xF9, 0x70], [0xC4, 0xE3, 0x79, 0x0F], [0xC4, 0xE2, 0x79, 0xA0],
                     [0x62, 0xF1, 0x7D, 0x48, 0x72], [0x62, 0xF2, 0xFD, 0x48, 0x10]):
            form = FORMS[len(lines) % 9]
            lines.append((prefixes + lead + modrm_bytes(form, rng.randrange(8), rng) + tail(rng), None))
    return lines


PREFIX_SETS = [
    [], [0x66], [0x67], [0x48], [0x40], [0x4F], [0x66, 0x48], [0x48, 0x66], [0x66, 0x40],
    [0x66, 0x47], [0x67, 0x48], [0x48, 0x67], [0x66, 0x67], [0x66, 0x66], [0xF2, 0x48],
    [0xF3, 0x66], [0x66, 0xF0, 0x48], [0x48, 0xF2], [0x2E, 0x66, 0x4C], [0x64, 0x67, 0x41],
]


def prefix_effects(rng):
    lines = [("prefixes that change lengths", None)]
    opcodes = [[0x05], [0x0D], [0x15], [0x1D], [0x25], [0x2D], [0x35], [0x3D], [0x68], [0xA9],
               [0x69, 0xC0], [0x81, 0x84, 0x24, 0x11, 0x22, 0x33, 0x44], [0xC7, 0x05], [0xC7, 0xF8],
               [0xF7, 0x40, 0x10], [0xF7, 0xC9], [0xF7, 0xD0], [0xC7, 0x08],
               [0xA0], [0xA1], [0xA2], [0xA3]]
    opcodes += [[0xB8], [0xBF], [0xE8], [0x0F, 0x84], [0x8B, 0x04, 0x25]]
    for opcode in opcodes:
        for prefixes in PREFIX_SETS:
            lines.append((prefixes + opcode + tail(rng), None))
    others = [[opcode] for opcode in range(0xB9, 0xBF)]
    others += [[0xE9], [0xC2], [0xC8], [0x6A], [0x8B, 0x05], [0x0F, 0x3A, 0x0F, 0xC1]]
    for number, opcode in enumerate(others):
        for prefixes in PREFIX_SETS[number % 4::4]:
            lines.append((prefixes + opcode + tail(rng), None))
    lines.append(("REX followed by a legacy prefix", None))
    for rex in (0x48, 0x4F, 0x41):
        for legacy in sorted(ild_model.LEGACY_PREFIXES):
            for opcode in ([0xB8], [0x05], [0x90]):
                lines.append(([rex, legacy] + opcode + tail(rng), None))
    lines.append(("opcodes invalid in 64-bit mode", None))
    for opcode in sorted(ild_model.ONE_BYTE_INVALID):
        for prefixes in ([], [0x66], [0x48], [0xF3, 0x67, 0x41]):
            lines.append((prefixes + [opcode] + tail(rng), None))
    return lines


# MOV to and from control and debug registers ignores mod, so the bytes that a memory form would take
# as SIB and displacement start the next instruction
CONTROL_MOVES = [
    [0x0F, 0x20, 0x05, 0x00, 0x00, 0x00, 0x00],
    [0x0F, 0x22, 0x44, 0x24, 0x08],
    [0x0F, 0x21, 0x80, 0x48, 0x89, 0xC3, 0x90],
    [0x0F, 0x23, 0x04, 0x25, 0x11, 0x22, 0x33, 0x44],
    [0x41, 0x0F, 0x22, 0x58, 0x10],
]


def control_moves():
    lines = [("MOV to and from control and debug registers", None)]
    for instruction in CONTROL_MOVES:
        window = instruction + [NOP] * (ild_model.WINDOW - len(instruction))
        lines.append((window, None))
        # valid up to the ModRM, and one byte short of it
        need = ild_model.decode_instruction(window).need
        lines.append((window, (1 << need) - 1))
        lines.append((window, (1 << (need - 1)) - 1))
    return lines


def random_prefixes(rng, count):
    prefixes = sorted(ild_model.PREFIXES)
    return [rng.choice(prefixes) for _ in range(count)]


RUN_TARGETS = [
    [0x90], [0xB8], [0xA1], [0x05], [0x0F, 0x1F, 0x84, 0x00], [0x0F, 0x38, 0x00, 0x44, 0x24],
    [0xC4, 0xE2, 0x7D, 0x18, 0x05], [0x62, 0xF1, 0xFE, 0x48, 0x6F, 0x84, 0x24], [0xC7, 0x84, 0x24],
    [0xE8], [0x0F, 0x85], [0xC5, 0xF8, 0x77],
]


def prefix_runs(rng):
    lines = [("prefix runs of every length", None)]
    for run in range(16):
        for number, target in enumerate(RUN_TARGETS):
            lines.append((random_prefixes(rng, run) + target + tail(rng), None))
            if number % 2 == run % 2:
                lines.append(([0x66] * run + target + tail(rng), None))
    lines.append(("the 15-byte NOP and over-long sequences", None))
    nop15 = [0x66] * 6 + [0x2E, 0x0F, 0x1F, 0x84, 0, 0, 0, 0, 0]
    lines.append((nop15, None))
    lines.append(([0x66] * 7 + nop15[6:], None))
    for run in range(11, 15):
        lines.append(([0x66] * run + [0x0F, 0x38, 0x00, 0xC0], None))
        lines.append(([0x66] * run + [0x0F, 0x01, 0x04, 0x24], None))
        lines.append(([0x67] * run + [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x04, 0x24], None))
        lines.append(([0x48] * run + [0xB8] + tail(rng), None))
        lines.append(([0xF3] * run + [0xC4, 0xE3, 0x79, 0x0F, 0xC0, 0x01], None))
    for count in (15, 16, 20):
        lines.append((random_prefixes(rng, count) + [0x90], None))
    lines.append(([0x66] * 10 + [0xC7, 0x84, 0x24] + tail(rng), None))
    lines.append(([0x48] * 5 + [0xB8] + tail(rng), None))
    lines.append(([0x67] * 6 + [0xA0] + tail(rng), None))
    return lines


def partial_validity(base, rng):
    """Masked copies of every 20th vector: at the deciding edge, one short of it and at random."""
    lines = [("partial validity", None)]
    vectors = [entry for entry in base if not isinstance(entry[0], str)]
    for position, (instruction, _) in enumerate(vectors[::20]):
        window = vector_window(instruction, rng)
        full = ild_model.decode_instruction(window)
        deciding = min(full.need, ild_model.WINDOW)
        counts = {deciding - 1, rng.randrange(ild_model.WINDOW)}
        if deciding < ild_model.WINDOW:
            counts.add(deciding)
        if position % 5 == 0:
            counts.add(0)
        for count in sorted(counts):
            lines.append((window, (1 << count) - 1))
    return lines


def vector_text(window, mask):
    full = ild_model.decode_instruction(window)
    for width in WIDTHS:
        result = ild_model.decode_instruction(window, mask, width)
        assert result.status == ild_model.expected_status(full.need, mask, width)
        if result.status == ild_model.OK:
            assert (result.length, result.predecode, result.imm_class) == (
                full.length, full.predecode, full.imm_class)
        else:
            assert result.predecode == 0
    return "%s %04x %d %d %x %x" % (bytes(window).hex(), mask, full.need, full.length,
                                    full.predecode, full.imm_class)


def write_vectors(path, rng):
    groups = []
    for make in (one_byte_map, escape_maps, vex_evex, prefix_effects, prefix_runs):
        groups += make(rng)
    groups += partial_validity(groups, rng)
    groups += control_moves()

    body = []
    count = 0
    for instruction, mask in groups:
        if isinstance(instruction, str):
            body.append("# " + instruction)
            continue
        window = instruction if mask is not None else vector_window(instruction, rng)
        if mask is None:
            mask = (1 << ild_model.WINDOW) - 1
        body.append(vector_text(window, mask))
        count += 1

    header = [
        "# Generated by %s from model/ild_model.py; do not edit." % GENERATOR,
        "# bytes[0..14] valid_mask need length predecode imm_class (%d vectors)" % count,
        "# need and length are those of the whole window. With n = min(need, 15), a decoder of window",
        "# W gives INCOMPLETE if a byte below min(n, W) is invalid, else LONG if n > W, else OK with",
        "# this length, predecode and imm_class. Predecode is 0 unless OK.",
    ]
    with open(path, "w") as out:
        out.write("\n".join(header + body) + "\n")
    return count


# C port against the model

def random_window(rng):
    """A window biased towards prefixes, escapes and VEX/EVEX leads."""
    run = min(rng.choice([0, 0, 0, 1, 1, 2, 3]) + (rng.randrange(16) if rng.random() < 0.2 else 0), 16)
    lead = rng.choice([[], [], [0x0F], [0x0F, 0x38], [0x0F, 0x3A], [0xC4], [0xC5], [0x62],
                       [0xC7], [0xF7], [0xC6], [0xF6]])
    window = random_prefixes(rng, run) + lead + random_bytes(rng, ild_model.WINDOW)
    return window[:ild_model.WINDOW]


def check_c_decoder(program, rng, vector_path):
    cases = []
    for _ in range(20000):
        window = random_window(rng)
        count = ild_model.WINDOW if rng.random() < 0.7 else rng.randrange(ild_model.WINDOW + 1)
        cases.append((window, (1 << count) - 1, rng.choice(list(WIDTHS))))
    with open(vector_path) as vectors:
        for line in vectors:
            if line.startswith("#"):
                continue
            fields = line.split()
            for width in (8, PLANNED_LIMIT, 15):
                cases.append((list(bytes.fromhex(fields[0])), int(fields[1], 16), width))

    text = "".join("%s %x %d\n" % (bytes(window).hex(), mask, width) for window, mask, width in cases)
    output = subprocess.run([program, "decode"], input=text, capture_output=True, text=True, check=True)
    lines = output.stdout.splitlines()
    assert len(lines) == len(cases), "C decoder gave %d lines for %d windows" % (len(lines), len(cases))
    for (window, mask, width), line in zip(cases, lines):
        result = ild_model.decode_instruction(window, mask, width)
        expected = "%s %d %d %x %x" % (result.status, result.length, result.need, result.predecode,
                                       result.imm_class)
        if line != expected:
            raise SystemExit("C decoder differs on %s %x %d: %s, model %s"
                             % (bytes(window).hex(), mask, width, line, expected))
    return len(cases)


def model_block_lines(path):
    blocks = ild_model.read_hex_stream(path)
    lines = []
    for width in WIDTHS:
        results = ild_model.process_stream(blocks, width)
        for number, result in enumerate(results):
            predecode = "".join("%x" % value for value in reversed(result.predecode))
            exit_text = "%d" % result.exit if result.exit is not None else "none"
            lines.append("%d address %016x entry %d start %016x end %016x predecode %s exit %s guess %d "
                         "mismatch %d stop %d long %d"
                         % (number, result.address, result.entry, result.starts, result.ends, predecode,
                            exit_text, result.guess, result.mismatch, result.stop, result.long_count))
        figures = ild_model.stream_figures(results)
        lines.append(" ".join("%s %d" % item for item in figures.items()))
    return lines


def c_figures(line):
    """The C stream's figures line with the model's cycle count.

    The C stream still charges two cycles for each crossing stop, as the pipeline did while the
    resolver waited in stage 5. The C source is also the workload, so it stays as it is.
    """
    words = line.split()
    if words[:1] != ["blocks"]:
        return line
    figures = dict(zip(words[::2], map(int, words[1::2])))
    figures["cycles"] -= 2 * figures["crossing_stops"]
    return " ".join("%s %d" % item for item in figures.items())


def check_c_stream(program, path):
    lines = []
    for width in WIDTHS:
        output = subprocess.run([program, "stream", path, str(width), "blocks"], capture_output=True,
                                text=True, check=True)
        lines += [c_figures(line) for line in output.stdout.splitlines()]
    expected = model_block_lines(path)
    for number, (line, model_line) in enumerate(zip(lines, expected)):
        if line != model_line:
            raise SystemExit("C stream differs on %s:\n  C     %s\n  model %s" % (path, line, model_line))
    assert len(lines) == len(expected)


# hex streams

def figures_text(blocks):
    lines = []
    for width in WIDTHS:
        figures = ild_model.stream_figures(ild_model.process_stream(blocks, width))
        lines.append("fast_limit %d " % width + " ".join("%s %d" % item for item in figures.items()))
    return lines


def write_hex(path, title, address, rows, notes):
    """rows: 64-byte blocks, or strings for comment lines."""
    data = [row for row in rows if not isinstance(row, str)]
    blocks = [ild_model.Block(address + ild_model.BLOCK * number, bytes(row), number == 0, 0)
              for number, row in enumerate(data)]
    header = ["// Generated by %s; do not edit. %s" % (GENERATOR, title),
              "// address %016x" % address,
              "// One 64-byte block per line, byte 0 leftmost. Block 0 starts the stream at entry 0,",
              "// every later block continues it at the next address."]
    header += ["// " + note for note in notes]
    header += ["// " + line for line in figures_text(blocks)]
    body = []
    for row in rows:
        body.append("// " + row if isinstance(row, str) else bytes(row).hex())
    with open(path, "w") as out:
        out.write("\n".join(header + body) + "\n")
    return blocks


def pad_block(stream):
    stream += [NOP] * (-len(stream) % ild_model.BLOCK)
    return stream


def text_sections(program_object):
    """Code sections of an object file, in file order."""
    listing = subprocess.run(["objdump", "-h", program_object], capture_output=True, text=True,
                             check=True).stdout.splitlines()
    names = []
    for number, line in enumerate(listing):
        fields = line.split()
        if len(fields) >= 7 and fields[0].isdigit() and number + 1 < len(listing):
            if "CODE" in listing[number + 1] and int(fields[2], 16) > 0:
                names.append(fields[1])
    return names


def compile_builds(work):
    """Each build of the workload: option, object, code sections with their offsets, padded code."""
    builds = []
    for option in WORKLOAD_OPTIONS:
        program_object = os.path.join(work, "ild_length%s.o" % option)
        subprocess.run(["gcc", option, "-c", "-o", program_object, SOURCE], check=True)
        code = []
        sections = []
        for name in text_sections(program_object):
            binary = os.path.join(work, "section.bin")
            subprocess.run(["objcopy", "-O", "binary", "-j", name, program_object, binary], check=True)
            with open(binary, "rb") as section:
                content = section.read()
            sections.append((name, len(code), len(content)))
            code += list(content)
        pad_block(code)
        builds.append((option, program_object, sections, code))
    return builds


def compiler_version():
    return subprocess.run(["gcc", "--version"], capture_output=True, text=True,
                          check=True).stdout.splitlines()[0]


def workload_rows(builds):
    rows = []
    for option, _, _, code in builds:
        rows.append("gcc %s, %d blocks" % (option, len(code) // ild_model.BLOCK))
        rows += [code[start:start + ild_model.BLOCK] for start in range(0, len(code), ild_model.BLOCK)]
    return rows


def write_expect(path, source, blocks):
    with open(path, "w") as expect:
        expect.write("// Generated by %s; do not edit. Figures of %s, planned FAST_LIMIT %d.\n"
                     % (GENERATOR, source, PLANNED_LIMIT))
        expect.write("// cycles = blocks + mismatches + 7 (first handshake to last dec_valid)\n")
        for line in figures_text(blocks):
            expect.write(line + "\n")


def write_workload(out, builds):
    rows = workload_rows(builds)
    notes = ["The code sections of tests/cases/src/ild_length.c compiled with %s by %s,"
             % (" ".join(WORKLOAD_OPTIONS), compiler_version()),
             "each build padded with NOP to whole blocks. Figures of a full pipeline run:"]
    blocks = write_hex(os.path.join(out, "workload.hex"), "Sustained workload.", WORKLOAD_ADDRESS,
                       rows, notes)
    write_expect(os.path.join(out, "workload.expect"), "workload.hex", blocks)
    return blocks


# Loops of the compiled code. Every backward conditional branch of a body up to LOOP_BODY_LIMIT bytes
# closes a loop from its target (the head) to its own end. Each loop is fetched LOOP_ITERATIONS times
# in a row, at the addresses that workload.hex gives its code: an iteration starts a stream at the
# head's block and entry and ends with the block that holds the branch's last byte.

LISTING_LINE = re.compile(r"^\s*([0-9a-f]+):\s+(\S+)(?:\s+([0-9a-f]+) <)?")


def disassemble(program_object, name):
    """(offset, mnemonic, branch target or None) of each instruction of a section."""
    listing = subprocess.run(["objdump", "-d", "-w", "--no-show-raw-insn", "-j", name, program_object],
                             capture_output=True, text=True, check=True).stdout.splitlines()
    instructions = []
    for line in listing:
        match = LISTING_LINE.match(line)
        if match:
            target = int(match[3], 16) if match[3] else None
            instructions.append((int(match[1], 16), match[2], target))
    return instructions


def find_loops(builds):
    """Each loop as (build option, section, stream offset of the head, of the end, instruction offsets)."""
    loops = []
    base = 0
    for option, program_object, sections, code in builds:
        for name, start, size in sections:
            instructions = disassemble(program_object, name)
            ends = [offset for offset, _, _ in instructions[1:]] + [size]
            for (offset, mnemonic, target), end in zip(instructions, ends):
                conditional = mnemonic.startswith("j") and mnemonic != "jmp" or mnemonic.startswith("loop")
                if not conditional or target is None or target > offset or end - target > LOOP_BODY_LIMIT:
                    continue
                body = [base + start + item for item, _, _ in instructions if target <= item < end]
                assert body and body[0] == base + start + target, "%s %s: head 0x%x is no instruction" % (
                    option, name, target)
                loops.append((option, name, base + start + target, base + start + end, body))
        base += len(code)
    return loops


def loop_blocks(image, loops):
    """Blocks and comment rows of the loop stream, and the loop and iteration of every block."""
    rows, blocks, places = [], [], []
    for number, (option, name, head, end, _) in enumerate(loops):
        first, last = head // ild_model.BLOCK, (end - 1) // ild_model.BLOCK
        count = last - first + 1
        rows.append("loop %d: gcc %s %s, head %x, end %x, %d block%s an iteration"
                    % (number, option, name, WORKLOAD_ADDRESS + head, WORKLOAD_ADDRESS + end, count,
                       "s" if count > 1 else ""))
        for iteration in range(LOOP_ITERATIONS):
            for index in range(first, last + 1):
                start = index == first
                block = ild_model.Block(WORKLOAD_ADDRESS + ild_model.BLOCK * index,
                                        bytes(image[ild_model.BLOCK * index:ild_model.BLOCK * (index + 1)]),
                                        start, head % ild_model.BLOCK if start else 0)
                rows.append(block)
                blocks.append(block)
                places.append((number, iteration))
    return rows, blocks, places


def check_loop_starts(loops, blocks, places):
    """The model's starts inside every body are the disassembler's instructions."""
    results = ild_model.process_stream(blocks, PLANNED_LIMIT)
    starts = {}
    for block, result, (number, iteration) in zip(blocks, results, places):
        if iteration == 0:
            offset = block.address - WORKLOAD_ADDRESS
            starts.setdefault(number, set()).update(
                offset + position for position in range(ild_model.BLOCK) if result.starts >> position & 1)
    for number, (option, name, head, end, body) in enumerate(loops):
        found = sorted(position for position in starts[number] if head <= position < end)
        if found != body:
            raise SystemExit("loop %d (gcc %s %s, 0x%x): the model's starts differ from the disassembly"
                             % (number, option, name, head))


def write_loop(out, builds):
    image = []
    for _, _, _, code in builds:
        image += code
    loops = find_loops(builds)
    rows, blocks, places = loop_blocks(image, loops)
    check_loop_starts(loops, blocks, places)

    results = ild_model.process_stream(blocks, PLANNED_LIMIT)
    figures = ild_model.stream_figures(results)
    warm = sum(result.mismatch for result, (_, iteration) in zip(results, places)
               if iteration >= WARM_ITERATIONS)
    header = ["// Generated by %s; do not edit. Sustained workload in loops." % GENERATOR,
              "// Loops of workload.hex's code (%s, %s). Every backward"
              % (" ".join(WORKLOAD_OPTIONS), compiler_version()),
              "// conditional branch over at most %d bytes closes one, %d in all, and each is fetched %d times"
              % (LOOP_BODY_LIMIT, len(loops), LOOP_ITERATIONS),
              "// in a row. An iteration starts a stream at the loop head and ends with the block that holds",
              "// the branch, at workload.hex's addresses. One block per line: fetch_addr[63:6] (15 hex digits),",
              "// fetch_entry (2 hex digits), fetch_start and the 64 bytes, byte 0 leftmost. Mispredictions",
              "// after the first %d iterations of each loop: %d. Figures of a full pipeline run:"
              % (WARM_ITERATIONS, warm)]
    header += ["// " + line for line in figures_text(blocks)]
    body = []
    for row in rows:
        if isinstance(row, str):
            body.append("// " + row)
        else:
            body.append("%015x %02x %d %s" % (row.address >> 6, row.entry, int(row.start), row.data.hex()))
    with open(os.path.join(out, "loop.hex"), "w") as stream:
        stream.write("\n".join(header + body) + "\n")
    write_expect(os.path.join(out, "loop.expect"), "loop.hex", blocks)

    # the file reads back as the same stream
    assert ild_model.read_hex_stream(os.path.join(out, "loop.hex")) == blocks
    return blocks, len(loops), warm, figures["mismatches"] - warm


# The power virus alternates a block A and its complement B = ~A, so every data bit of the A, B and
# lookahead registers toggles every cycle. A is found by a seeded hill climb that mutates one byte at a
# time and keeps the change when the score does not drop. The score counts, position by position, the
# bits that differ between A's and B's decoder results (length, status, imm_class, predecode) and, tile
# by tile, between the per-entry marks and exits. It penalises a position whose length or predecode is
# the same in A and B, a position that needs more than 8 deciding bytes (so the stream is the same at
# every FAST_LIMIT and never takes the slow path or a stop) and a steady-state chain that misses byte 32
# (so the predictor, which is never trained, always guesses right and the stream runs at one block a
# cycle).

def virus_results(block):
    complement = bytes(value ^ 0xFF for value in block)
    results = []
    for data, following in ((block, complement), (complement, block)):
        results.append([ild_model.decode_instruction(*ild_model.stream_window(data, following, position))
                        for position in range(ild_model.BLOCK)])
    return results


def entry_code(result):
    status = {ild_model.OK: 0, ild_model.LONG: 1, ild_model.INCOMPLETE: 2}[result.status]
    return result.length | status << 4 | result.imm_class << 6 | result.predecode << 9


def tile_chains(results):
    chains = []
    for tile in range(ild_model.BLOCK // ild_model.TILE):
        first = ild_model.TILE * tile
        for entry in range(ild_model.TILE):
            position = first + entry
            marks = 0
            while position < first + ild_model.TILE:
                marks |= 1 << (position - first)
                position += results[position].length
            chains.append((marks, position - first))
    return chains


def virus_score(block):
    results = virus_results(block)
    score = 0
    for first, second in zip(*results):
        score += bin(entry_code(first) ^ entry_code(second)).count("1")
        score -= 30 * (first.length == second.length) + 30 * (first.predecode == second.predecode)
        score -= 60 * (first.need > 8) + 60 * (second.need > 8)
    for (marks_a, exit_a), (marks_b, exit_b) in zip(*map(tile_chains, results)):
        score += bin(marks_a ^ marks_b).count("1") + bin(exit_a ^ exit_b).count("1")

    # steady-state chain through byte 32
    entry = 0
    for number in range(6):
        position = entry
        upper = None
        while position < ild_model.BLOCK:
            if upper is None and position >= ild_model.CLUSTER:
                upper = position
            position += results[number % 2][position].length
        score -= 80 * (upper != ild_model.CLUSTER)
        entry = position - ild_model.BLOCK
    return score


def virus_block(rng, steps=4000):
    block = bytearray(rng.randrange(256) for _ in range(ild_model.BLOCK))
    best = virus_score(block)
    for _ in range(steps):
        position = rng.randrange(ild_model.BLOCK)
        old = block[position]
        block[position] = rng.randrange(256)
        score = virus_score(block)
        if score >= best:
            best = score
        else:
            block[position] = old
    return bytes(block)


def write_virus(out, rng):
    block = virus_block(rng)
    complement = bytes(value ^ 0xFF for value in block)
    results = virus_results(block)
    same_length = sum(first.length == second.length for first, second in zip(*results))
    same_predecode = sum(first.predecode == second.predecode for first, second in zip(*results))
    rows = [block if number % 2 == 0 else complement for number in range(VIRUS_BLOCKS)]
    notes = ["Power virus: a block and its complement, alternating. Positions with the same length in",
             "both: %d, with the same predecode: %d. Figures of a full pipeline run:"
             % (same_length, same_predecode)]
    blocks = write_hex(os.path.join(out, "virus.hex"), "Power virus.", VIRUS_ADDRESS, rows, notes)
    figures = ild_model.stream_figures(ild_model.process_stream(blocks, PLANNED_LIMIT))
    assert figures["mismatches"] <= 1 and figures["crossing_stops"] == 0 and figures["long"] == 0
    return blocks


# directed long instructions: each pattern repeats with an odd period, so its copies start at every
# byte position of a block (the period is coprime to 64)

NOP15 = [0x66] * 6 + [0x2E, 0x0F, 0x1F, 0x84, 0x00, 0x00, 0x00, 0x00, 0x00]
MIXED = [0xF3, 0x2E, 0x3E, 0x26, 0x64, 0x65, 0x36, 0xF2, 0x67, 0x66, 0xF0, 0x3E, 0x2E, 0x26]

LONG_PATTERNS = [
    ("15-byte NOP", NOP15),
    ("over-long NOP (16 bytes decoded as 15 and a NOP)", [0x66] * 7 + NOP15[6:-1] + [NOP]),
    ("11 prefixes and a NOP", MIXED[:10] + [0x40, NOP]),
    ("12 prefixes and push imm8", MIXED[:11] + [0x41, 0x6A, 0x7F]),
    ("13 prefixes and syscall", MIXED[:13] + [0x0F, 0x05]),
    ("14 prefixes and ret", MIXED[:14] + [0xC3]),
    ("9 prefixes with 66 and mov r16, imm16", MIXED[:8] + [0x66, 0xB8, 0x34, 0x12]),
    ("10 prefixes with 67 and mov eax, moffs32", MIXED[:9] + [0x67, 0xA1, 0x00, 0x10, 0x00, 0x00]),
    ("9 prefixes with REX.W and mov r64, imm64 (over-long)",
     MIXED[:8] + [0x48, 0xB8, 1, 2, 3, 4, 5, NOP, NOP, NOP]),
    ("10 prefixes with 66 and add ax, imm16", MIXED[:9] + [0x66, 0x81, 0xC0, 0x34, 0x12]),
    ("8 prefixes and EVEX with SIB", MIXED[:8] + [0x62, 0xF1, 0x7C, 0x48, 0x10, 0x04, 0x24]),
    ("6 prefixes and VEX with RIP displacement", MIXED[:6] + [0xC4, 0xE2, 0x7D, 0x18, 0x05, 0, 0, 0, 0]),
    ("5 prefixes and 0F3A with SIB and disp8", MIXED[:5] + [0x0F, 0x3A, 0x0F, 0x44, 0x24, 0x08, 0x04]),
    ("15 prefixes (over-long) and a NOP", [0x2E] * 15 + [NOP]),
    ("20 prefixes: 15 over-long, then 5 and a NOP", [0x66] * 20 + [NOP]),
    ("13 prefixes and 0F 38 (undecided within 15)", [0x66] * 13 + [0x0F, 0x38, 0x00, 0xC0]),
    ("14 prefixes and mov r16, imm16 (over-long)", [0x66] * 14 + [0xB8, NOP, NOP]),
    ("11 prefixes and adc al, imm8", MIXED[:11] + [0x14, 0x7F]),
    ("5 segment prefixes and VEX vpextrw with imm8", [0x2E, 0x3E, 0x26, 0x64, 0x65, 0xC5, 0xF9, 0xC5, 0xC1, 0x07]),
]


def write_long(out):
    rows = []
    for title, pattern in LONG_PATTERNS:
        period = pattern + [NOP] * (1 - len(pattern) % 2)
        stream = period * ild_model.BLOCK
        rows.append(title)
        rows += [stream[start:start + ild_model.BLOCK] for start in range(0, len(stream), ild_model.BLOCK)]
    notes = ["Long instructions, prefix runs and over-long sequences at every byte position, each",
             "pattern repeated 64 times. Figures of a full pipeline run:"]
    blocks = write_hex(os.path.join(out, "long.hex"), "Directed long instructions.", LONG_ADDRESS,
                       rows, notes)

    # every copy must start an instruction; a pattern of period P fills exactly P blocks
    results = ild_model.process_stream(blocks, PLANNED_LIMIT)
    number = 0
    for title, pattern in LONG_PATTERNS:
        period = len(pattern) + 1 - len(pattern) % 2
        for copy in range(ild_model.BLOCK):
            offset = copy * period
            block = results[number + offset // ild_model.BLOCK]
            assert block.starts >> (offset % ild_model.BLOCK) & 1, title
        number += period
    return blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="output directory")
    arguments = parser.parse_args(argv)

    out = arguments.out
    vector_path = os.path.join(out, "decoder_vectors.txt")
    count = write_vectors(vector_path, random.Random(1))
    print("decoder_vectors.txt: %d vectors" % count)

    with tempfile.TemporaryDirectory() as work:
        program = os.path.join(work, "ild_length")
        subprocess.run(["gcc", "-O2", "-Wall", "-Wextra", "-Werror", "-o", program, SOURCE], check=True)
        checked = check_c_decoder(program, random.Random(2), vector_path)
        print("C decoder agrees with the model on %d windows" % checked)

        builds = compile_builds(work)
        streams = {
            "workload.hex": write_workload(out, builds),
            "virus.hex": write_virus(out, random.Random(3)),
            "long.hex": write_long(out),
        }
        for name, blocks in streams.items():
            path = os.path.join(out, name)
            check_c_stream(program, path)
            figures = ild_model.stream_figures(ild_model.process_stream(blocks, PLANNED_LIMIT))
            print("%s: %s (FAST_LIMIT %d; C stream agrees at 8..15)"
                  % (name, " ".join("%s %d" % item for item in figures.items()), PLANNED_LIMIT))

        # the C stream takes no entries or addresses, so the model alone runs the loops
        blocks, loops, warm, cold = write_loop(out, builds)
        figures = ild_model.stream_figures(ild_model.process_stream(blocks, PLANNED_LIMIT))
        print("loop.hex: %s (FAST_LIMIT %d; %d loops, %d mispredictions in the first %d iterations and %d after, "
              "%.1f bytes a cycle)" % (" ".join("%s %d" % item for item in figures.items()), PLANNED_LIMIT, loops,
                                       cold, WARM_ITERATIONS, warm,
                                       ild_model.BLOCK * figures["blocks"] / (figures["cycles"] - ild_model.LATENCY)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
