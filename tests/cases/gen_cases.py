#!/usr/bin/env python3
"""Generate the test inputs in tests/cases from the reference model."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ild_model  # noqa: E402

GENERATOR = "tests/cases/gen_cases.py"
WIDTHS = range(8, 16)

# ModRM and SIB form classes: (mod, rm, SIB base or None)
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
            assert (result.length, result.predecode) == (full.length, full.predecode)
        if result.status != ild_model.INCOMPLETE:
            assert result.imm_class == full.imm_class
    return "%s %04x %d %d %x %x" % (bytes(window).hex(), mask, full.need, full.length,
                                    full.predecode, full.imm_class)


def write_vectors(path, rng):
    groups = []
    for make in (one_byte_map, escape_maps, vex_evex, prefix_effects, prefix_runs):
        groups += make(rng)
    groups += partial_validity(groups, rng)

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
        "# need and length are those of the whole window. A decoder of window W gives INCOMPLETE",
        "# if a byte below min(need, 15) is invalid, else LONG if min(need, 15) > W, else OK with",
        "# this length and predecode. Predecode is 0 unless OK; imm_class holds unless INCOMPLETE.",
    ]
    with open(path, "w") as out:
        out.write("\n".join(header + body) + "\n")
    return count


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=HERE, help="output directory")
    arguments = parser.parse_args(argv)

    count = write_vectors(os.path.join(arguments.out, "decoder_vectors.txt"), random.Random(1))
    print("decoder_vectors.txt: %d vectors" % count)
    return 0


if __name__ == "__main__":
    sys.exit(main())
