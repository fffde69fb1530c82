#!/usr/bin/env python3
import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "fw"))

import asm
import core
import generate
import packets
import syntax

CASES = os.path.join(ROOT, "tests", "cases", "isa")
HALTED = 1 << 28
IN_SYNC = 1 << 27
ILLEGAL = 1 << 30
BITSTREAM = 1 << 31
LENGTH = 1 << 29
MASK = 0xFFFFFFFF

passed = 0
failed = 0
vectors = {}


def report(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
        print(f"pass  {name}")
    else:
        failed += 1
        print(f"FAIL  {name}  {detail}")


def assemble(name):
    assembler = asm.Assembler()
    with open(os.path.join(CASES, name + ".s")) as handle:
        bundles = assembler.assemble(handle.read())
    tasks = [assembler.tasks.get(index, 0) for index in range(32)]
    return bundles, tasks, assembler.entry, assembler.labels


def bits(text):
    text = text.replace(" ", "")
    data = bytes(int(text[index:index + 8].ljust(8, "0"), 2) for index in range(0, len(text), 8))
    return data, len(text)


def configuration(bundles, tasks, entry):
    return (packets.idle() + packets.prog_packets(bundles) + packets.task_packet(tasks)
            + packets.start_packet(entry))


def run(name, traffic=None, status=True, rf_depth=core.RF_DEPTH, prefix=(), limit=2_000_000):
    """Runs a case program: configuration, then traffic (default: one empty
    slice so that the closing status waits for halt or sync)."""
    bundles, tasks, entry, labels = assemble(name)
    words = list(prefix) + configuration(bundles, tasks, entry)
    words += packets.bits_packets(b"", 0) if traffic is None else traffic
    if status:
        words += packets.status_packet()
    machine = core.Core(rf_depth)
    result = machine.run(words, limit)
    if rf_depth == core.RF_DEPTH:
        label = name
        while label in vectors:
            label = f"{name}_{len([key for key in vectors if key.startswith(name)])}"
        vectors[label] = (words, result)
    return result, labels


def headers(result):
    return [value for status, value in result.hdr if not status]


def replies(result):
    return [value for status, value in result.hdr if status]


def expect(name, result, hdr, final_status=None):
    got = headers(result)
    want = [value & MASK for value in hdr]
    ok = got == want
    detail = ""
    if not ok:
        detail = f"header words {[hex(value) for value in got]} != {[hex(value) for value in want]}"
    if ok and final_status is not None:
        got_status = replies(result)
        ok = bool(got_status) and got_status[-1] == final_status
        if not ok:
            detail = f"status {[hex(value) for value in got_status]}, expected last {final_status:#x}"
    report(name, ok, detail)


# assembler errors

def test_assembler():
    bad = {
        "unknown mnemonic": "start: frob r1, r2",
        "slot-0-only op in slot 1": "start: nop ;; hdr r1",
        "immediate out of range": "start: addi r1, r0, 8192",
        "unknown label": "start: jmp nowhere",
        "duplicate label": "start: nop\nstart: nop",
        "more than 1,024 bundles": "\n".join(["nop"] * 1025),
    }
    for name, source in bad.items():
        try:
            asm.Assembler().assemble(source)
            report(f"assembler rejects {name}", False, "accepted")
        except asm.AsmError:
            report(f"assembler rejects {name}", True)
    bundles = asm.Assembler().assemble("addi r1, r0, -8192 ;; andi r63, r1, 16383\nbput 31")
    report("assembler encodes range limits", bundles == [0x40102000_47F07FFF, 0xF800001F << 32],
           f"{[hex(bundle) for bundle in bundles]}")


# instruction classes

def test_alu():
    result, _ = run("alu")
    want = [0xFFFFFFFE, 0xFFFFFFF8, 3, 0xFFFFFFFB, 0xFFFFFFF8, 0xFFFFFFD8, 0x1FFFFFFF,
            0xFFFFFFFF, 1, 0, 0xFFFFFFFB, 3, 0, 0xFFFFFFFB, 3, 5, 0x80000000, 1, 0,
            0x3FFB, 0x2ABC, 0xFFFFFF04, 0x80000000, 0xF, 0xFFFFFFFD, 1, 1, 0x300,
            0xFFFFF000, 0x1FFF, 0xFFFFE000]
    expect("alu", result, want, HALTED)


def test_bundle():
    result, _ = run("bundle")
    expect("bundle: read before write, slot 1 wins, r0", result,
           [22, 11, 2, 77, 0, 0, 101, 102], HALTED)


def test_registers():
    result, _ = run("registers")
    expect("registers r26 to r63 at distances 1 to 4", result,
           [0, 0, 0, 0, 0, 6, 5, 3, 3, 0, 5], HALTED | ILLEGAL)
    report("registers: a load to r26 holds nothing", result.holds == 0, f"holds {result.holds}")
    result, _ = run("registers", rf_depth=48)
    expect("registers with RF_DEPTH 48", result,
           [9, 18, 9, 9, 9, 6, 5, 7, 3, 0, 5], HALTED | ILLEGAL)
    report("registers: a load to r26 holds at RF_DEPTH 48", result.holds == 1, f"holds {result.holds}")


def test_memory():
    result, _ = run("memory")
    expect("memory: wrap, store-load, halves, one slot on each", result,
           [0x123, 8, 0xFFFFFFFF, 0x456, 0xABCDE000, 0x456, 0x123, 0xABCDE000, 0x55], HALTED)
    result, _ = run("conflict")
    expect("memory: both slots on one memory", result, [33, 5, 5, 33, 9, 33], HALTED | ILLEGAL)


def test_branch():
    result, labels = run("branch")
    expect("branch, jal, jr, task", result, [1, 2, 3, labels["return"], 5, 5, 6, 7, 8], HALTED)


def test_loops():
    result, _ = run("loops")
    want = []
    for size in range(1, 5):
        for count in range(5):
            want += [0xB0 + index for index in range(size)] * count + [0xEE]
    want += [3, 0, 3, 3]
    want += [3, 3, 0, 3]
    want += [3, 3, 3, 3]
    want += [1, 4, 4, 0, (-1) & MASK]
    want += [3, 3, 0, 3, 3]
    want += [2, 6]
    want += [2, 6, 2]
    want += [2, 6, 2, 2]
    want += [1, 1, 3]
    want += [1, 1, 1]
    want += [1, 1, 1]
    want += [2, 6, 12, 24]
    want += [65535, 2]
    expect("loops: sizes, counts, redirects near the end, nesting, task", result, want, HALTED)
    result, _ = run("loop5")
    expect("loops: fifth level runs once", result, [2, 4, 8, 16, 16], HALTED | ILLEGAL)


def test_holds():
    data, count = bits("010 011 1")
    result, _ = run("holds", packets.bits_packets(data, count))
    expect("holds: header words", result, [1, 2, 10, 10, 10, 12], HALTED)
    ok = (result.holds, result.redirects, result.bundles, result.cycles) == (2, 2, 21, 27)
    report("holds: cycle estimate", ok,
           f"holds {result.holds} redirects {result.redirects} bundles {result.bundles} cycles {result.cycles}")


def test_timing():
    data, count = bits("00101 011")
    result, _ = run("timing", packets.bits_packets(data, count))
    expect("timing: header words", result, [5, 10, 5, -5, 10, 5, 5, 0, 5, 5, 9, -1, 5, 0, 5], HALTED | ILLEGAL)
    want = [None, 3, 4, 4, 4, 4, 3, 3, 3, 3, 3, 3, 5, 5, 3]
    got = core.intervals(result.hdr_times)
    report("timing: one hold after a load or symbol read by the next bundle, none otherwise", got == want,
           f"intervals {got}")
    first = packets.bits_packets(bytes([0x11, 0x22]))
    second = packets.bits_packets(bytes([0x99]))
    result, _ = run("sync", first + second)
    got = core.intervals(result.hdr_times)
    report("timing: no interval across a wait in sync", got == [None, None], f"intervals {got}")


# bitstream

def test_bits():
    text = ("1" + "010" + "0001000" + "0" * 15 + "1" + "1" * 15 + "00101" + "00100"
            + "10110" + format(0xDEADBEEF, "032b") + "1010101" + "0" * 16 + "1" + "0" * 16
            + "110" + "1")
    text += "0" * (-len(text) % 8)
    data, count = bits(text)
    result, _ = run("bits", packets.bits_packets(data, count, split=(1,)))
    expect("bits: ue, se, getb, getbr, clz, mrbsp", result,
           [0, 1, 7, 65534, -2, 2, 0, 22, 0xDEADBEEF, 0x55, 16, 0, 1, 6, 0], HALTED)

    text = "0" * 16 + "1" + "0" * 15 + format(0x12345678, "032b") + "0" * 32
    data, count = bits(text)
    result, _ = run("bits_error", packets.bits_packets(data, count))
    expect("bits: long codes and bits past the end", result,
           [MASK, 0x12345678, 32, 0], HALTED | BITSTREAM)


def trailing_ones(coefficients):
    levels = [value for value in reversed(coefficients) if value]
    ones = 0
    for level in levels[:3]:
        if abs(level) != 1:
            break
        ones += 1
    return ones


def test_blocks():
    # H.264 textbook block: TotalCoeff 5, TrailingOnes 3, total_zeros 3
    writer = generate.Writer()
    writer.u(2, 3)
    writer.se(0)
    writer.code("000010001110010111101101")
    want_hdr = [0x305]
    want_coef = [packets.coef_word(word, 7, index == 3)
                 for index, word in enumerate([0x0000FFFF00030000, 0x00000001FFFF0000,
                                               0x0000000000000001, 0])]

    rng = random.Random(11)
    for number in range(400):
        category = number % 5
        maximum = syntax.MAX_COEFF[category]
        nc = rng.choice([0, 1, 2, 3, 4, 7, 8, 16, -3])
        total = rng.choice([0, 1, 2, 3, rng.randint(0, maximum), maximum])
        coefficients = [0] * maximum
        for position in rng.sample(range(maximum), total):
            scale = rng.choice([1, 1, 2, 5, 40, 2000])
            coefficients[position] = rng.choice([-1, 1]) * rng.randint(1, scale)
        writer.u(category, 3)
        writer.se(nc)
        generate.write_block(writer, coefficients, nc, category)
        want_hdr.append(trailing_ones(coefficients) << 8 | total)
        if total:
            words = syntax.block_words(coefficients, category)
            want_coef += [packets.coef_word(word, 7, index == 3) for index, word in enumerate(words)]
    writer.trailing()
    data = writer.data()
    result, _ = run("blocks", packets.bits_packets(data, 8 * len(data), split=(3, 7)))
    got_coef = [packets.coef_word(*word) for word in result.coef]
    ok = headers(result) == want_hdr and got_coef == want_coef
    detail = ""
    if not ok:
        index = next((i for i, (a, b) in enumerate(zip(got_coef, want_coef)) if a != b), None)
        detail = (f"headers equal {headers(result) == want_hdr}, coefficient words {len(got_coef)} "
                  f"of {len(want_coef)}, first difference at {index}")
    report("blocks: ctok, lvl, tzero, runb, bput, cmb over 401 blocks", ok, detail)
    report("blocks: no error flag", replies(result)[-1:] == [HALTED],
           f"status {[hex(value) for value in replies(result)]}")

    data, count = bits("1")
    result, _ = run("bank", packets.bits_packets(data, count))
    got = [tuple(word) for word in result.coef]
    want = [(0, 5, int(index == 127)) for index in range(128)]
    report("bank: empty cmb sends nothing, 33rd bput dropped", got == want and
           replies(result)[-1:] == [HALTED | ILLEGAL],
           f"{len(got)} words, status {[hex(value) for value in replies(result)]}")


# parser and ordering

def test_sync():
    first = packets.bits_packets(bytes([0x11, 0x22, 0x33, 0x44, 0x55, 0x66, 0x77, 0x88]))
    second = packets.bits_packets(bytes([0x99, 0xAA]))
    result, _ = run("sync", first + second)
    expect("sync drops the rest of the slice, BITS releases it", result, [0x11, 0x99], HALTED)

    words, tail = packets.bytes_to_words(bytes([0x11, 0x22, 0x33, 0x44]))
    unfinished = [packets.header(packets.BITS, 0, 1)] + words
    bundles, tasks, entry, labels = assemble("sync")
    traffic = unfinished + packets.task_packet(tasks) + second
    result, _ = run("sync", traffic)
    expect("configuration before the end mark ends the slice with an error", result,
           [0x11, 0x99], HALTED | BITSTREAM)

    traffic = first + packets.status_packet() + packets.start_packet(labels["other"])
    result, _ = run("sync", traffic, status=False)
    expect("START while in sync", result, [0x11, 0x77])
    report("STATUS after the slice waits for sync", replies(result) == [IN_SYNC],
           f"{[hex(value) for value in replies(result)]}")

    words, _ = packets.bytes_to_words(bytes(range(1, 9)))
    traffic = ([packets.header(packets.BITS, 0, 1), words[0]] + packets.status_packet()
               + [packets.header(packets.BITS, packets.END_MARK, 1), words[1]])
    result, _ = run("wait", traffic)
    order = [(status, value) for status, value in result.hdr]
    ok = order == [(1, 0), (0, 0x01020304), (0, 0x05060708), (1, HALTED)]
    report("STATUS inside an unfinished slice is answered at once", ok,
           f"{[(status, hex(value)) for status, value in order]}")

    halt_bundle = 0x32 << 58
    traffic = first
    traffic += [0x5A000000, packets.header(7, 0, 2), 0xAAAA, 0xBBBB]
    traffic += [packets.header(packets.PROG, 1000, 3), halt_bundle >> 32, 0, 0x1234]
    traffic += [packets.header(packets.STATUS, 0, 1), 0xCCCC]
    traffic += packets.start_packet(1000)
    result, _ = run("sync", traffic, status=False, prefix=[0x12345678, 0xA5100003])
    expect("parser: discards, unknown type, odd PROG, STATUS with payload", result, [0x11],
           IN_SYNC | LENGTH | 4)
    report("parser: odd PROG wrote its first bundle", result.stop == "halted", result.stop)


# decode program

def test_decode(fw, corrupt=False):
    try:
        bundles, tasks, entry = packets.read_firmware(fw)
    except (FileNotFoundError, ValueError) as error:
        report("decode program image", False, str(error))
        return
    for name in generate.CASES:
        stream = generate.CASES[name]()
        decoder = generate.self_check(stream)
        units = [(unit.data, unit.nbits, unit.split) for unit in stream.units]
        if corrupt:
            data, nbits, split = units[-1]
            units[-1] = (bytes([data[0], data[1] ^ 0x10]) + data[2:], nbits, split)
        want_hdr, want_coef = syntax.expected_words(decoder)
        words = packets.input_stream(bundles, tasks, entry, units)
        result = core.Core().run(words)
        got_hdr = [packets.hdr_word(value, status) for status, value in result.hdr]
        got_coef = [packets.coef_word(*word) for word in result.coef]
        ok = got_hdr == want_hdr and got_coef == want_coef and result.stop == "sync"
        rate = result.cycles / max(1, result.macroblocks)
        detail = ""
        if not ok:
            index = next((i for i, (a, b) in enumerate(zip(got_hdr, want_hdr)) if a != b),
                         min(len(got_hdr), len(want_hdr)))
            detail = (f"stop {result.stop}, header words {len(got_hdr)} of {len(want_hdr)} "
                      f"(first difference at {index}), coefficient words {len(got_coef)} "
                      f"of {len(want_coef)}")
        report(f"decode {name}: {result.macroblocks} macroblocks, {rate:.1f} cycles each", ok, detail)


def write_vectors(directory):
    note = "generated by model/test_core.py"
    for name, (words, result) in vectors.items():
        path = os.path.join(directory, name)
        packets.write_hex(os.path.join(path, "stream.hex"), words, 8, note)
        packets.write_hex(os.path.join(path, "hdr.hex"),
                          [packets.hdr_word(value, status) for status, value in result.hdr], 9, note)
        packets.write_hex(os.path.join(path, "coef.hex"),
                          [packets.coef_word(*word) for word in result.coef], 18, note)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fw", default=os.path.join(ROOT, "fw"), help="decode program image")
    parser.add_argument("--vectors", help="write stream, hdr and coef files of each directed case here")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one bit of each case's last NAL unit after the reference has decoded it")
    arguments = parser.parse_args()

    for test in (test_assembler, test_alu, test_bundle, test_registers, test_memory, test_branch, test_loops,
                 test_holds, test_timing, test_bits, test_blocks, test_sync):
        try:
            test()
        except Exception as error:
            report(test.__name__, False, f"{type(error).__name__}: {error}")
    test_decode(arguments.fw, arguments.corrupt)

    if arguments.vectors:
        write_vectors(arguments.vectors)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
