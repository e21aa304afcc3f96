#!/usr/bin/env python3
"""Compare the model's instruction lengths with GNU objdump on the project's code streams."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ild_model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_STREAMS = [os.path.join(ROOT, "tests", "cases", "workload.hex")]

# exit codes
PASS = 0
DIFFERENT = 1
CANNOT_RUN = 2

LINE = re.compile(r"^\s*([0-9a-f]+):\t((?:[0-9a-f]{2} )+)\s*(?:\t(.*))?$")
BRANCH_MNEMONICS = re.compile(r"^(j[a-z]+|call|loop[a-z]*|xbegin)$")
PREFIX_WORDS = {"bnd", "notrack", "data16", "addr32", "cs", "ds", "es", "ss", "fs", "gs", "lock",
                "rep", "repz", "repnz", "repe", "repne", "xacquire", "xrelease"}


def fail(message):
    print("objdump check: cannot run: " + message)
    sys.exit(CANNOT_RUN)


def stream_bytes(path):
    if not os.path.exists(path):
        fail("no stream file " + path)
    return b"".join(block.data for block in ild_model.read_hex_stream(path))


def objdump_listing(data, work):
    binary = os.path.join(work, "stream.bin")
    with open(binary, "wb") as out:
        out.write(data)
    command = ["objdump", "-D", "-z", "-b", "binary", "-m", "i386:x86-64", "-M", "intel64",
               "--insn-width=16", binary]
    output = subprocess.run(command, capture_output=True, text=True)
    if output.returncode != 0:
        fail("objdump failed: " + output.stderr.strip())
    instructions = []
    for line in output.stdout.splitlines():
        match = LINE.match(line)
        if match:
            instructions.append((int(match.group(1), 16), len(match.group(2).split()),
                                 (match.group(3) or "").strip()))
    return instructions


def relative_branch(text):
    """objdump's view: a branch mnemonic whose operand is a plain target address."""
    words = text.split()
    while words and (words[0] in PREFIX_WORDS or words[0].startswith("rex")):
        words = words[1:]
    if len(words) < 2 or not BRANCH_MNEMONICS.match(words[0]):
        return False
    return re.match(r"^0x[0-9a-f]+$", words[1]) is not None


def model_length(data, address, inject):
    window = list(data[address:address + ild_model.WINDOW])
    result = ild_model.decode_instruction(window)
    length = result.length
    if inject is not None and result.map == 0 and result.opcode == inject:
        length += 1
    return result, length


def check_stream(path, data, instructions, inject):
    compared = 0
    skipped = 0
    branches = 0
    differences = 0
    expected_address = 0
    for address, length, text in instructions:
        if address != expected_address:
            fail("%s: objdump listing is not contiguous at 0x%x" % (path, address))
        expected_address = address + length
        result, model = model_length(data, address, inject)
        code = data[address:address + length].hex()

        if "(bad)" in text:
            if result.invalid:
                skipped += 1
                continue
            print("  %s 0x%05x %s: objdump (bad), model %d bytes" % (os.path.basename(path), address,
                                                                     code, model))
            differences += 1
            continue

        compared += 1
        branch = relative_branch(text)
        branches += branch
        if result.status != ild_model.OK or model != length:
            print("  %s 0x%05x %s: objdump %d bytes (%s), model %d bytes %s"
                  % (os.path.basename(path), address, code, length, text, model, result.status))
            differences += 1
        elif branch != bool(result.predecode & ild_model.RELATIVE_BRANCH):
            print("  %s 0x%05x %s: objdump relative branch %d (%s), model predecode %x"
                  % (os.path.basename(path), address, code, branch, text, result.predecode))
            differences += 1
    if expected_address != len(data):
        fail("%s: objdump listing covers %d of %d bytes" % (path, expected_address, len(data)))
    return compared, skipped, branches, differences


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("streams", nargs="*", default=DEFAULT_STREAMS,
                        help="hex block streams (default: tests/cases/workload.hex)")
    parser.add_argument("--inject-error", type=lambda text: int(text, 16), default=None,
                        metavar="OPCODE",
                        help="add one byte to the model's length of this one-byte opcode (hex)")
    arguments = parser.parse_args(argv)

    if shutil.which("objdump") is None:
        fail("objdump not found")
    if arguments.inject_error is not None:
        print("objdump check: model perturbed, one-byte opcode %02X is one byte longer"
              % arguments.inject_error)

    totals = [0, 0, 0, 0]
    with tempfile.TemporaryDirectory() as work:
        for path in arguments.streams:
            data = stream_bytes(path)
            instructions = objdump_listing(data, work)
            if not instructions:
                fail("objdump listed no instructions for " + path)
            counts = check_stream(path, data, instructions, arguments.inject_error)
            totals = [total + count for total, count in zip(totals, counts)]
            print("  %s: %d instructions compared, %d (bad) skipped, %d differ"
                  % (os.path.basename(path), counts[0], counts[1], counts[3]))

    compared, skipped, branches, differences = totals
    verdict = "PASS" if differences == 0 else "FAIL"
    print("objdump check: %s, %d instructions compared (%d relative branches), %d differ, "
          "%d (bad) skipped where the opcode is invalid in 64-bit mode"
          % (verdict, compared, branches, differences, skipped))
    return PASS if differences == 0 else DIFFERENT


if __name__ == "__main__":
    sys.exit(main())
