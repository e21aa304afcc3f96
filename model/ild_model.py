#!/usr/bin/env python3
"""Shad-ILD reference model: instruction lengths, block marks, predictor and cycle count."""

import argparse
import collections
import sys

OK = "OK"
LONG = "LONG"
INCOMPLETE = "INCOMPLETE"
STOP = "STOP"

WINDOW = 15
BLOCK = 64
TILE = 8
CLUSTER = 32
LATENCY = 7

# imm_class bits
IZ = 1
IV = 2
MOFFS = 4

# predecode fields
RELATIVE_BRANCH = 8
MODRM_PRESENT = 4


def byte_set(*items):
    values = set()
    for item in items:
        if isinstance(item, tuple):
            values.update(range(item[0], item[1] + 1))
        else:
            values.add(item)
    return frozenset(values)


# prefixes
LEGACY_PREFIXES = byte_set(0xF0, 0xF2, 0xF3, 0x2E, 0x36, 0x3E, 0x26, 0x64, 0x65, 0x66, 0x67)
REX_PREFIXES = byte_set((0x40, 0x4F))
PREFIXES = LEGACY_PREFIXES | REX_PREFIXES

# one-byte map
ONE_BYTE_MODRM = byte_set(
    (0x00, 0x03), (0x08, 0x0B), (0x10, 0x13), (0x18, 0x1B), (0x20, 0x23), (0x28, 0x2B),
    (0x30, 0x33), (0x38, 0x3B), 0x63, 0x69, 0x6B, 0x80, 0x81, 0x83, (0x84, 0x8F), 0xC0, 0xC1,
    0xC6, 0xC7, (0xD0, 0xD3), (0xD8, 0xDF), 0xF6, 0xF7, 0xFE, 0xFF)
ONE_BYTE_INVALID = byte_set(
    0x06, 0x07, 0x0E, 0x16, 0x17, 0x1E, 0x1F, 0x27, 0x2F, 0x37, 0x3F, 0x60, 0x61, 0x82, 0x9A,
    0xCE, 0xD4, 0xD5, 0xD6, 0xEA)
ONE_BYTE_IZ = byte_set(0x05, 0x0D, 0x15, 0x1D, 0x25, 0x2D, 0x35, 0x3D, 0x68, 0x69, 0x81, 0xA9)
ONE_BYTE_IB = byte_set(
    0x04, 0x0C, 0x14, 0x1C, 0x24, 0x2C, 0x34, 0x3C, 0x6A, 0x6B, (0x70, 0x7F), 0x80, 0x83, 0xA8,
    (0xB0, 0xB7), 0xC0, 0xC1, 0xCD, (0xE0, 0xE7), 0xEB)
ONE_BYTE_BRANCH = byte_set((0x70, 0x7F), (0xE0, 0xE3), 0xE8, 0xE9, 0xEB)

# map 0F
MAP1_NO_MODRM = byte_set(
    0x05, 0x06, 0x07, 0x08, 0x09, 0x0B, 0x0E, (0x30, 0x37), 0x77, (0x80, 0x8F), 0xA0, 0xA1, 0xA2,
    0xA8, 0xA9, 0xAA, (0xC8, 0xCF))
MAP1_IB = byte_set((0x70, 0x73), 0xA4, 0xAC, 0xBA, 0xC2, 0xC4, 0xC5, 0xC6, 0x0F)
MAP1_REL32 = byte_set((0x80, 0x8F))

# VEX and EVEX map 0F
VEX_MAP1_IB = byte_set((0x70, 0x73), 0xC2, 0xC4, 0xC5, 0xC6)

Decode = collections.namedtuple(
    "Decode", "status length need predecode imm_class map opcode invalid over_long")
Shape = collections.namedtuple(
    "Shape", "run any66 any67 rex_w vex map opcode modrm invalid relative need displacement immediate")


class Missing(Exception):
    """A deciding byte is not available."""

    def __init__(self, index):
        super().__init__(index)
        self.index = index


def instruction_shape(byte):
    """Walk the deciding bytes of one instruction; byte(i) returns byte i or raises Missing."""

    # prefix run
    run = 0
    any66 = any67 = False
    rex_w = False
    while byte(run) in PREFIXES:
        value = byte(run)
        any66 = any66 or value == 0x66
        any67 = any67 or value == 0x67
        rex_w = value in REX_PREFIXES and bool(value & 0x08)
        run += 1

    # escape, VEX and EVEX
    index = run
    lead = byte(index)
    vex = None
    if lead == 0xC5:
        vex = "VEX2"
        byte(index + 1)
        space = 1
        index += 2
    elif lead == 0xC4:
        vex = "VEX3"
        space = byte(index + 1) & 0x03 or 1
        byte(index + 2)
        index += 3
    elif lead == 0x62:
        vex = "EVEX"
        space = byte(index + 1) & 0x03 or 1
        byte(index + 2)
        byte(index + 3)
        index += 4
    elif lead == 0x0F:
        second = byte(index + 1)
        if second == 0x38:
            space = 2
            index += 2
        elif second == 0x3A:
            space = 3
            index += 2
        else:
            space = 1
            index += 1
    else:
        space = 0
    opcode = byte(index)
    index += 1

    # ModRM presence
    if vex:
        has_modrm = not (vex != "EVEX" and space == 1 and opcode == 0x77)
    elif space == 0:
        has_modrm = opcode in ONE_BYTE_MODRM
    elif space == 1:
        has_modrm = opcode not in MAP1_NO_MODRM
    else:
        has_modrm = True

    # ModRM, SIB and displacement
    modrm = None
    displacement = 0
    if has_modrm:
        modrm = byte(index)
        index += 1
        mod = modrm >> 6
        rm = modrm & 7
        # MOV to and from control and debug registers ignores mod
        if not vex and space == 1 and 0x20 <= opcode <= 0x23:
            mod = 3
        if mod != 3 and rm == 4:
            base = byte(index) & 7
            index += 1
            if mod == 0 and base == 5:
                displacement = 4
        if mod == 1:
            displacement = 1
        elif mod == 2:
            displacement = 4
        elif mod == 0 and rm == 5:
            displacement = 4

    # immediate
    reg = (modrm >> 3) & 7 if modrm is not None else None
    operand = 2 if any66 and not rex_w else 4
    invalid = False
    relative = False
    if vex:
        if space == 3:
            immediate = 1
        elif space == 1 and opcode in VEX_MAP1_IB:
            immediate = 1
        else:
            immediate = 0
    elif space == 0:
        invalid = opcode in ONE_BYTE_INVALID
        relative = opcode in ONE_BYTE_BRANCH
        if opcode in ONE_BYTE_IZ:
            immediate = operand
        elif 0xB8 <= opcode <= 0xBF:
            immediate = 8 if rex_w else operand
        elif 0xA0 <= opcode <= 0xA3:
            immediate = 4 if any67 else 8
        elif opcode in ONE_BYTE_IB:
            immediate = 1
        elif opcode in (0xC2, 0xCA):
            immediate = 2
        elif opcode == 0xC8:
            immediate = 3
        elif opcode in (0xE8, 0xE9):
            immediate = 4
        elif opcode == 0xC6 and (reg == 0 or modrm == 0xF8):
            immediate = 1
        elif opcode == 0xC7 and (reg == 0 or modrm == 0xF8):
            immediate = operand
            relative = modrm == 0xF8
        elif opcode == 0xF6 and reg in (0, 1):
            immediate = 1
        elif opcode == 0xF7 and reg in (0, 1):
            immediate = operand
        else:
            immediate = 0
    elif space == 1:
        relative = opcode in MAP1_REL32
        if opcode in MAP1_REL32:
            immediate = 4
        elif opcode in MAP1_IB:
            immediate = 1
        else:
            immediate = 0
    elif space == 3:
        immediate = 1
    else:
        immediate = 0

    return Shape(run, any66, any67, rex_w, vex, space, opcode, modrm, invalid, relative,
                 index, displacement, immediate)


def immediate_class(shape):
    """{moffs, iv, iz} of the one-byte opcode after the prefix run, as if it had no prefixes."""
    if shape.vex or shape.map != 0:
        return 0
    opcode = shape.opcode
    reg = (shape.modrm >> 3) & 7 if shape.modrm is not None else None
    if 0xA0 <= opcode <= 0xA3:
        return MOFFS
    if 0xB8 <= opcode <= 0xBF:
        return IV
    if opcode in ONE_BYTE_IZ:
        return IZ
    if opcode == 0xC7 and (reg == 0 or shape.modrm == 0xF8):
        return IZ
    if opcode == 0xF7 and reg in (0, 1):
        return IZ
    return 0


def decode_instruction(window, valid_mask=None, width=WINDOW):
    """Length function of one position: window bytes from the position, valid bit i = byte i.

    need counts the deciding bytes, 16 if the length is undecided within 15 bytes. When a deciding
    byte is missing it counts up to that byte, and the length is 0.
    """
    count = min(len(window), WINDOW)
    if valid_mask is None:
        valid_mask = (1 << count) - 1

    def byte(index):
        if index >= count or not (valid_mask >> index) & 1:
            raise Missing(index)
        return window[index]

    try:
        shape = instruction_shape(byte)
    except Missing as missing:
        # a missing byte past the decoder's own window is not seen, so that position is LONG
        if missing.index < WINDOW:
            status = INCOMPLETE if missing.index < width else LONG
            return Decode(status, 0, missing.index + 1, 0, 0, None, None, False, False)
        # undecided within 15 bytes
        status = LONG if width < WINDOW else OK
        return Decode(status, WINDOW, WINDOW + 1, 0, 0, None, None, False, True)

    length = shape.need + shape.displacement + shape.immediate
    over_long = length > WINDOW
    length = min(length, WINDOW)
    imm_class = immediate_class(shape)
    predecode = 0
    if not over_long:
        predecode = shape.map
        if shape.modrm is not None:
            predecode |= MODRM_PRESENT
        if shape.relative:
            predecode |= RELATIVE_BRANCH
    if min(shape.need, WINDOW) > width:
        return Decode(LONG, length, shape.need, 0, imm_class, shape.map, shape.opcode,
                      shape.invalid, over_long)
    return Decode(OK, length, shape.need, predecode, imm_class, shape.map, shape.opcode,
                  shape.invalid, over_long)


def expected_status(need, valid_mask, width):
    """Status of a decoder of window width from a vector's need and valid mask."""
    deciding = min(need, WINDOW)
    seen = (1 << min(deciding, width)) - 1
    if valid_mask & seen != seen:
        return INCOMPLETE
    if deciding > width:
        return LONG
    return OK


# block processing

Block = collections.namedtuple("Block", "address data start entry")
BlockResult = collections.namedtuple(
    "BlockResult",
    "address entry continuing starts ends predecode exit crossing guess first_upper mismatch "
    "stop long_count")


def stream_window(data, following, position):
    """Bytes from a position of a block, and their valid mask (next block's bytes if it continues)."""
    window = list(data[position:position + WINDOW])
    valid_mask = (1 << len(window)) - 1
    if following is not None and len(window) < WINDOW:
        extra = WINDOW - len(window)
        window += list(following[:extra])
        valid_mask = (1 << WINDOW) - 1
    return window, valid_mask


def prefix_run(window, valid_mask):
    """Prefix run over the window: length, any 66, any 67, REX.W and whether it hit an invalid byte."""
    run = 0
    while run < WINDOW and (valid_mask >> run) & 1 and window[run] in PREFIXES:
        run += 1
    hit_invalid = run < WINDOW and not (valid_mask >> run) & 1
    prefixes = window[:run]
    rex_w = run > 0 and prefixes[-1] in REX_PREFIXES and bool(prefixes[-1] & 0x08)
    return run, 0x66 in prefixes, 0x67 in prefixes, rex_w, hit_invalid


def tile_position(data, following, position, fast_limit):
    """A position as the tile sees it: (OK, LONG or STOP, length, predecode).

    A tile's lookahead reaches 14 bytes past its last byte, so a 15-byte window from any of its
    positions lies inside it. Bytes of the next block are valid when that block continues the stream.
    """
    window, valid_mask = stream_window(data, following, position)
    result = decode_instruction(window, valid_mask, fast_limit)
    if result.status == OK:
        return OK, result.length, result.predecode
    if result.status == INCOMPLETE:
        return STOP, 0, 0

    # long resolution from the position after the prefix run
    run, any66, any67, rex_w, hit_invalid = prefix_run(window, valid_mask)
    if run == WINDOW:
        return LONG, WINDOW, 0
    target = position + run
    if hit_invalid or target >= BLOCK:
        return STOP, 0, 0
    target_window, target_mask = stream_window(data, following, target)
    resolved = decode_instruction(target_window, target_mask, fast_limit)
    if resolved.status == INCOMPLETE:
        return STOP, 0, 0
    assert resolved.status == OK
    adjust = 0
    if resolved.imm_class == IZ and any66 and not rex_w:
        adjust = -2
    elif resolved.imm_class == IV:
        adjust = 4 if rex_w else -2 if any66 else 0
    elif resolved.imm_class == MOFFS and any67:
        adjust = -4
    length = run + resolved.length + adjust

    # an over-long result gets predecode 0, as the full decoder gives it
    if length > WINDOW:
        return LONG, WINDOW, 0
    return LONG, length, resolved.predecode


def predictor_index(address):
    """XOR fold of fetch_addr[63:6] into 8 bits."""
    value = address >> 6
    index = 0
    while value:
        index ^= value & 0xFF
        value >>= 8
    return index


def chain_block(data, following, entry):
    """Start positions from the entry, and the exit (None if the last length is undecided)."""
    starts = []
    position = entry
    while position < BLOCK:
        starts.append(position)
        window, valid_mask = stream_window(data, following, position)
        result = decode_instruction(window, valid_mask)
        if result.status != OK:
            return starts, None
        position += result.length
    return starts, position


def process_stream(blocks, fast_limit=11, predictor_enable=True):
    """Outputs of every block of a stream in a full pipeline, in order."""
    table = [0] * 256
    pending = None
    results = []
    carried = None
    for number, block in enumerate(blocks):
        continuing = number > 0 and not block.start
        following = None
        if number + 1 < len(blocks) and not blocks[number + 1].start:
            following = blocks[number + 1].data

        # entry
        if continuing:
            entry = carried[0]
        else:
            entry = block.entry

        # marks and exit
        starts, exit_position = chain_block(block.data, following, entry)
        crossing = exit_position is None or exit_position > BLOCK
        start_mask = 0
        for position in starts:
            start_mask |= 1 << position
        end_mask = start_mask >> 1
        if entry > 0 and not continuing:
            end_mask &= ~(1 << (entry - 1))
        if exit_position == BLOCK:
            end_mask |= 1 << (BLOCK - 1)

        # predecode
        predecode = [0] * BLOCK
        if continuing and entry > 0:
            predecode[entry - 1] = carried[1]
        crossing_predecode = 0
        for position in starts:
            window, valid_mask = stream_window(block.data, following, position)
            value = decode_instruction(window, valid_mask).predecode
            if crossing and position == starts[-1]:
                crossing_predecode = value
            else:
                predecode[position] = value
        carried = None
        if exit_position is not None and exit_position >= BLOCK:
            carried = (exit_position - BLOCK, crossing_predecode)

        # predictor: this block's guess sees training up to two blocks back
        index = predictor_index(block.address)
        guess = CLUSTER + (table[index] if predictor_enable else 0)
        if pending is not None:
            table[pending[0]] = pending[1]
            pending = None
        first_upper = None
        mismatch = False
        if entry < CLUSTER:
            first_upper = next(position for position in starts if position >= CLUSTER)
            mismatch = first_upper != guess
            if mismatch and predictor_enable:
                pending = (index, first_upper - CLUSTER)

        # slow path and crossing stop
        long_count = 0
        stop = False
        for position in starts:
            status, length, value = tile_position(block.data, following, position, fast_limit)
            if status == STOP:
                assert position == starts[-1] and crossing
                stop = following is not None
                continue
            window, valid_mask = stream_window(block.data, following, position)
            full = decode_instruction(window, valid_mask)
            assert (length, value) == (full.length, full.predecode)
            if status == LONG:
                long_count += 1

        results.append(BlockResult(block.address, entry, continuing, start_mask, end_mask, predecode,
                                   exit_position, crossing, guess, first_upper, mismatch, stop,
                                   long_count))
    return results


def stream_figures(results):
    """Blocks, mismatches, crossing stops, slow-path instructions and cycles of a full pipeline run."""
    blocks = len(results)
    mismatches = sum(result.mismatch for result in results)
    stops = sum(result.stop for result in results)
    long_count = sum(result.long_count for result in results)
    cycles = blocks + mismatches + LATENCY
    return {"blocks": blocks, "mismatches": mismatches, "crossing_stops": stops,
            "long": long_count, "cycles": cycles}


# stream files

def read_hex_stream(path, address=None):
    """Blocks of a hex file: one 64-byte block per line, byte 0 leftmost, as one stream from the file's
    address, or lines of fetch_addr[63:6], fetch_entry, fetch_start and the bytes, each block as given."""
    rows = []
    with open(path) as source:
        for line in source:
            text = line.strip()
            if text.startswith("// address ") and address is None:
                address = int(text.split()[2], 16)
            if not text or text.startswith("//"):
                continue
            rows.append(text.split())
    if address is None:
        address = 0
    blocks = []
    for number, fields in enumerate(rows):
        data = bytes.fromhex(fields[-1])
        assert len(data) == BLOCK, "%s: block %d is not 64 bytes" % (path, number)
        if len(fields) == 4:
            assert fields[2] in ("0", "1"), "%s: block %d has fetch_start %s" % (path, number, fields[2])
            blocks.append(Block(int(fields[0], 16) << 6, data, fields[2] == "1", int(fields[1], 16)))
        else:
            assert len(fields) == 1, "%s: block %d is not one field or four" % (path, number)
            blocks.append(Block(address + BLOCK * number, data, number == 0, 0))
    return blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    decode = commands.add_parser("decode", help="decode one window")
    decode.add_argument("window", help="up to 15 bytes in hex, byte 0 first")
    decode.add_argument("--valid", type=lambda text: int(text, 16), default=None,
                        help="valid mask in hex, bit i = byte i")
    decode.add_argument("--width", type=int, default=WINDOW, help="decoder window (8..15)")

    stream = commands.add_parser("stream", help="run a hex block stream")
    stream.add_argument("path", help="hex file, one block per line")
    stream.add_argument("--fast-limit", type=int, default=11)
    stream.add_argument("--address", type=lambda text: int(text, 16), default=None,
                        help="byte address of the first block in hex (default: the file's own)")
    stream.add_argument("--no-predictor", action="store_true", help="predictor_enable = 0")
    stream.add_argument("--blocks", action="store_true", help="print every block's outputs")

    arguments = parser.parse_args(argv)
    if arguments.command == "decode":
        window = list(bytes.fromhex(arguments.window))
        result = decode_instruction(window, arguments.valid, arguments.width)
        print(f"status {result.status} length {result.length} need {result.need} "
              f"predecode {result.predecode:x} imm_class {result.imm_class:x}")
        return 0

    blocks = read_hex_stream(arguments.path, arguments.address)
    results = process_stream(blocks, arguments.fast_limit, not arguments.no_predictor)
    if arguments.blocks:
        for number, result in enumerate(results):
            predecode = "".join("%x" % value for value in reversed(result.predecode))
            exit_text = "%d" % result.exit if result.exit is not None else "none"
            print(f"{number} address {result.address:016x} entry {result.entry} "
                  f"start {result.starts:016x} end {result.ends:016x} predecode {predecode} "
                  f"exit {exit_text} guess {result.guess} mismatch {int(result.mismatch)} "
                  f"stop {int(result.stop)} long {result.long_count}")
    figures = stream_figures(results)
    print(" ".join(f"{name} {value}" for name, value in figures.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
