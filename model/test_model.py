import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import generate
import packets
import syntax
from generate import Writer
from syntax import CAT_CHROMA_DC, CAT_LUMA, Reader

FLIP = "--flip" in sys.argv
TESTS = []


def test(function):
    TESTS.append(function)
    return function


def bits_of(text, flip=None):
    text = text.replace(" ", "")
    if flip is not None:
        text = text[:flip] + ("1" if text[flip] == "0" else "0") + text[flip + 1:]
    padded = text + "1"
    padded += "0" * (-len(padded) % 8)
    data = bytes(int(padded[index:index + 8], 2) for index in range(0, len(padded), 8))
    return data, len(text)


def written(action):
    writer = Writer()
    action(writer)
    return "".join(map(str, writer.bits))


# hand-computed codes, typed in from H.264 clause 9 and its tables

@test
def exp_golomb_codes():
    cases = [(0, "1"), (1, "010"), (2, "011"), (3, "00100"), (7, "0001000"),
             (65534, "0" * 15 + "1" + "1" * 15),
             (65535, "0" * 16 + "1" + "0" * 16)]
    for value, code in cases:
        assert written(lambda writer: writer.ue(value)) == code, value
        data, _ = bits_of(code)
        assert Reader(data).ue() == value, value
    for value, code in [(1, "010"), (-1, "011"), (2, "00100"), (-2, "00101"), (0, "1")]:
        assert written(lambda writer: writer.se(value)) == code, value
        data, _ = bits_of(code)
        assert Reader(data).se() == value, value


@test
def coeff_token_codes():
    cases = [(0, 0, 0, "1"), (0, 1, 1, "01"), (0, 5, 3, "0000100"),
             (0, 16, 3, "0000 0000 0000 1000"), (0, 13, 1, "0000 0000 0000 001"),
             (2, 0, 0, "11"), (3, 1, 1, "10"), (5, 0, 0, "1111"), (7, 16, 0, "0000 0000 01"),
             (8, 0, 0, "0000 11"), (9, 1, 0, "0000 00"), (16, 16, 3, "1111 11"),
             (-1, 0, 0, "01"), (-1, 1, 1, "1"), (-1, 4, 3, "0000 000")]
    for nc, total, ones, code in cases:
        code = code.replace(" ", "")
        assert syntax.token_table(nc)[total][ones] == code, (nc, total, ones)


@test
def total_zeros_and_run_codes():
    assert syntax.TOTAL_ZEROS_CODES[0][0] == "1"
    assert syntax.TOTAL_ZEROS_CODES[0][15] == "000000001"
    assert syntax.TOTAL_ZEROS_CODES[14] == ["0", "1"]
    assert syntax.TOTAL_ZEROS_CODES[4][3] == "111"
    assert syntax.CHROMA_DC_TOTAL_ZEROS_CODES[0][3] == "000"
    assert syntax.CHROMA_DC_TOTAL_ZEROS_CODES[2] == ["1", "0"]
    assert syntax.RUN_BEFORE_CODES[0] == ["1", "0"]
    assert syntax.RUN_BEFORE_CODES[5][1] == "000"
    assert syntax.RUN_BEFORE_CODES[6][14] == "00000000001"


@test
def level_codes():
    assert generate.level_code(1, 0, False) == (0, 0, 0)
    assert generate.level_code(8, 0, False) == (14, 0, 4)
    assert generate.level_code(-15, 0, False) == (14, 15, 4)
    assert generate.level_code(16, 0, False) == (15, 0, 12)
    assert generate.level_code(3, 1, False) == (2, 0, 1)
    assert generate.level_code(2000, 6, False) == (15, 3038, 12)
    assert generate.level_code(2, 0, True) == (0, 0, 0)


@test
def worked_block():
    # 4x4 block of rows (0 3 -1 0) (0 -1 1 0) (1 0 0 0) (0 0 0 0), nC = 0
    code = "0000100 011 1 0010 111 10 1 1 01"
    # --flip corrupts the second trailing-one sign to show the check failing
    data, nbits = bits_of(code, 8 if FLIP else None)
    coefficients, total = syntax.read_block(Reader(data, nbits + 1), 0, CAT_LUMA)
    assert total == 5
    assert coefficients == [0, 3, 0, 1, -1, -1, 0, 1] + [0] * 8, coefficients
    rows = [0x0000_ffff_0003_0000, 0x0000_0001_ffff_0000, 0x0000_0000_0000_0001, 0]
    assert syntax.block_words(coefficients, CAT_LUMA) == rows
    assert written(lambda writer: generate.write_block(writer, coefficients, 0, CAT_LUMA)) == code.replace(" ", "")


@test
def chroma_dc_block():
    coefficients = [0, 0, 0, -2]
    text = written(lambda writer: generate.write_block(writer, coefficients, -1, CAT_CHROMA_DC))
    assert text == "000111" + "01" + "000", text
    assert syntax.block_words(coefficients, CAT_CHROMA_DC) == [0xfffe_0000_0000_0000, 0, 0, 0]


@test
def code_tables_are_prefix_free():
    tables = [[code for row in table for code in row] for table in syntax.COEFF_TOKEN_CODES]
    tables.append([code for row in syntax.CHROMA_DC_TOKEN_CODES for code in row])
    tables += syntax.TOTAL_ZEROS_CODES + syntax.CHROMA_DC_TOTAL_ZEROS_CODES + syntax.RUN_BEFORE_CODES
    for table in tables:
        for first in table:
            for second in table:
                assert first is second or not second.startswith(first), (first, second)
    assert all(len(row) == 17 - index for index, row in enumerate(syntax.TOTAL_ZEROS_CODES, 1))
    assert [len(row) for row in syntax.RUN_BEFORE_CODES] == [2, 3, 4, 5, 6, 7, 15]


@test
def cbp_mapping():
    assert sorted(syntax.CBP_INTRA) == list(range(48))
    assert sorted(syntax.CBP_INTER) == list(range(48))
    assert syntax.CBP_INTRA[0] == 47 and syntax.CBP_INTRA[3] == 0 and syntax.CBP_INTRA[47] == 41
    assert syntax.CBP_INTER[0] == 0 and syntax.CBP_INTER[1] == 16 and syntax.CBP_INTER[12] == 47


@test
def neighbour_nc():
    neighbours = syntax.Neighbours(3, 1)
    for address in (1, 2, 3):
        counts = neighbours.start(address)
        counts["luma"] = [address * 2] * 16
        counts["cb"] = [address] * 4
    neighbours.start(4)
    assert neighbours.luma_nc(4, 0) == (6 + 2 + 1) >> 1
    assert neighbours.luma_nc(4, 5) == (0 + 2 + 1) >> 1
    assert neighbours.luma_nc(3, 0) == 0
    assert neighbours.luma_nc(3, 10) == 6
    assert neighbours.chroma_nc(4, "cb", 0) == (3 + 1 + 1) >> 1
    assert neighbours.chroma_nc(4, "cr", 0) == 0


# packets

@test
def bits_packet_round_trip():
    rng = random.Random(11)
    for _ in range(200):
        data = bytes(rng.randrange(256) for _ in range(rng.randrange(0, 1500)))
        nbits = 8 * len(data) - (rng.randrange(8) if data else 0)
        split = tuple(rng.randrange(1, 300) for _ in range(rng.randrange(4)))
        words = packets.bits_packets(data, nbits, split)
        result = packets.parse(words, synced=True)
        assert result.discarded == 0
        assert all(len(packet.payload) <= 255 for packet in result.packets)
        assert sum(packet.end for packet in result.packets) == 1 and result.packets[-1].end
        assert all(packet.tail_bits == 0 for packet in result.packets[:-1])
        assert result.packets[-1].tail_bits == nbits % 32
        (joined, joined_bits), = packets.slices(result.packets)
        assert joined_bits == nbits
        assert packets.bytes_to_words(joined, nbits) == packets.bytes_to_words(data, nbits)


@test
def configuration_round_trip():
    rng = random.Random(12)
    bundles = [rng.getrandbits(64) for _ in range(700)]
    tasks = [rng.randrange(1024) for _ in range(32)]
    loops = [(1, 9, 3), (20, 20, 65535)]
    words = packets.idle() + packets.prog_packets(bundles) + packets.loop_packet(loops, 2) \
        + packets.task_packet(tasks) + packets.start_packet(0x155) + packets.status_packet()
    result = packets.parse(words)
    progs = [packet for packet in result.packets if packet.kind == packets.PROG]
    assert all(len(packet.payload) <= 254 for packet in progs)
    assert [packet.argument for packet in progs] == list(range(0, 700, 127))
    assert sum((packets.bundles_of(packet) for packet in progs), []) == bundles
    kinds = [packet.kind for packet in result.packets[len(progs):]]
    assert kinds == [packets.LOOP, packets.TASK, packets.START, packets.STATUS]
    loop, task, start, _ = result.packets[len(progs):]
    assert loop.argument == 2 and packets.loop_entries(loop) == loops
    assert task.payload == tasks and start.argument == 0x155
    assert words[256] == 0xA520_00FE and words[-1] == 0xA550_0000 and words[-2] == 0xA561_5500


@test
def parser_resynchronizes():
    garbage = [0x12345678, 0, 0, 0xA5100003, 7]
    words = garbage + packets.idle(255) + [0xA5600000] + packets.idle() + packets.start_packet(3)
    result = packets.parse(words)
    assert result.discarded == 4, result.discarded
    assert [packet.kind for packet in result.packets] == [packets.START]
    words = packets.idle() + [0x5A600000, 0xA5F00002, 1, 2] + packets.start_packet(1)
    result = packets.parse(words)
    assert result.discarded == 2 and len(result.packets) == 1


@test
def vector_file_round_trip():
    directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "build", "model")
    path = os.path.join(directory, "round_trip.hex")
    values = [packets.coef_word(0x8000_7fff_0001_ffff, 26, True), packets.coef_word(1, 0, False)]
    packets.write_hex(path, values, 18)
    assert packets.read_hex(path, 18) == values
    assert packets.split_coef_word(values[0]) == (0x8000_7fff_0001_ffff, 26, True)
    with open(path) as handle:
        assert handle.readline().strip() == "3a8000_7fff0001ffff".replace("_", "")


# generator against the reference decoder

def random_stream(seed):
    rng = random.Random(seed)
    stream = generate.Stream()
    width = rng.choice((1, 2, 3, 5, 11, 120))
    height = rng.randint(1, 68)
    size = width * height
    poc_type = rng.choice((0, 2))
    refs = rng.choice((1, 1, 2, 3, 16))
    stream.add_sps(generate.make_sps(width=width, height=height, poc_type=poc_type,
                                     frame_bits=rng.randint(4, 16), poc_bits=rng.randint(4, 16),
                                     crop=rng.choice((None, (0, 0, 0, 4))), vui=rng.random() < 0.3),
                   vui_bits=(0,) * 9)
    stream.add_pps(generate.make_pps(refs=refs, qp=rng.randint(0, 51), chroma_offset=rng.randint(-12, 12),
                                     deblocking=rng.randint(0, 1), bottom_present=rng.randint(0, 1),
                                     redundant=rng.randint(0, 1)))
    shape = generate.Shape(skip=rng.random() * 0.8, intra_in_p=rng.random() * 0.3,
                           intra16=rng.random(), luma_8x8=rng.random(), density=rng.uniform(0.2, 3.0),
                           block_mean=rng.uniform(0.5, 8), level_scale=rng.uniform(0.2, 3),
                           qp_change=rng.random(), mvd_scale=rng.uniform(0.5, 40))
    frame_limit = 1 << (stream.sps["log2_max_frame_num_minus4"] + 4)
    for index in range(rng.randint(1, 4)):
        intra = index == 0 or rng.random() < 0.2
        nal_type = 5 if index == 0 else 1
        first = rng.randrange(0, min(size, 3 * width))
        extras = {}
        if not intra and rng.random() < 0.5:
            extras["num_ref_idx_l0_active_minus1"] = rng.randint(0, 15)
        if nal_type == 1 and rng.random() < 0.3:
            extras["memory_management"] = [(1, rng.randint(0, 9)), (3, 2, 1)]
        generate.random_slice(stream, rng, shape, nal_type, rng.randint(0 if nal_type == 1 else 1, 3),
                              rng.choice((2, 7)) if intra else rng.choice((0, 5)), first,
                              rng.randint(1, min(40, size - first)), index % frame_limit, idr_pic_id=rng.randrange(65536),
                              qp=rng.randint(0, 51), extras=extras,
                              trailing_skip=rng.choice((None, True, False)), trim=rng.random() < 0.3)
    return stream


def check_words(decoder):
    blocks = [tag for _, tag, _ in decoder.coefficients]
    assert len(blocks) % 4 == 0
    put = sum(word & 0xFFFFFF for word in decoder.headers if word >> 24 == syntax.TAG_MB_END)
    assert put * 4 == len(blocks)
    last = sum(1 for _, _, flag in decoder.coefficients if flag)
    closing = sum(1 for word in decoder.headers if word >> 24 == syntax.TAG_MB_END and word & 0xFFFFFF)
    assert last == closing
    for index in range(0, len(blocks), 4):
        assert len(set(blocks[index:index + 4])) == 1


@test
def generator_round_trip():
    for seed in range(150):
        stream = random_stream(seed)
        try:
            decoder = generate.self_check(stream)
            check_words(decoder)
        except Exception as error:
            raise AssertionError(f"seed {seed}: {error}") from error


@test
def cases_round_trip():
    for name, build in generate.CASES.items():
        stream = build()
        decoder = generate.self_check(stream)
        check_words(decoder)
        units = [(unit.data, unit.nbits, unit.split) for unit in stream.units]
        words = packets.input_stream([0] * 3, list(range(32)), 5, units)
        joined = packets.slices(packets.parse(words).packets)
        assert [bits for _, bits in joined] == [unit.nbits for unit in stream.units], name
        again = syntax.decode_stream(joined)
        assert again.headers == decoder.headers and again.coefficients == decoder.coefficients, name


@test
def workload_rate():
    stream, rate, _ = generate.tuned_workload()
    assert 78 <= rate <= 86, rate
    assert 300 <= stream.macroblock_count() <= 400


@test
def corner_coverage():
    decoder = generate.self_check(generate.corner())
    stats = decoder.stats
    assert {key[1] for key in stats if key[0] == "table"} == {-1, 0, 1, 2, 3}
    assert stats[("token", CAT_LUMA, 16, 3)]
    assert any(key[0] == "level_prefix" and key[1] == 14 and key[2] == 0 for key in stats)
    assert any(key[0] == "level_prefix" and key[1] == 15 and key[2] == 0 for key in stats)
    assert any(key[0] == "level_prefix" and key[2] == 6 for key in stats)
    assert stats[("total_zeros", CAT_LUMA, 1, 15)] and stats[("total_zeros", CAT_CHROMA_DC, 1, 3)]
    assert stats[("run_before", 7, 14)]
    assert 65535 in [word & 0xFFFFFF for word in decoder.headers if word >> 24 == syntax.TAG_IDR_PIC_ID]
    units = generate.corner().units
    assert units[-1].last_token % 8 == 6
    assert any(unit.nbits % 8 for unit in units) and any(len(unit.split) > 2 for unit in units)


@test
def flipped_bit_is_caught():
    stream = generate.short_intra()
    unit = stream.units[-1]
    data = bytearray(unit.data)
    data[len(data) // 2] ^= 0x10
    unit.data = bytes(data)
    try:
        generate.self_check(stream)
    except (AssertionError, syntax.BitstreamError, ValueError, KeyError, IndexError):
        return
    raise AssertionError("a flipped bit in the slice data went unnoticed")


@test
def error_words():
    writer = Writer()
    generate.write_nal_header(writer, 3, 8)
    pps = generate.make_pps()
    pps["entropy_coding_mode_flag"] = 1
    generate.write_pps(writer, pps)
    writer.trailing()
    decoder = syntax.Decoder()
    decoder.decode(writer.data())
    assert decoder.headers == [0x0E000002]

    stream = generate.Stream()
    stream.add_sps(generate.make_sps(width=2))
    stream.add_pps(generate.make_pps())
    header = generate.make_slice_header(stream.sps, stream.pps, 5, 3, 7, 0, 0)
    writer = Writer()
    generate.write_nal_header(writer, 3, 5)
    generate.write_slice_header(writer, header, stream.sps, stream.pps, 5, 3)
    writer.ue(25)
    writer.u(0, 3)
    writer.u(0xFF, 8)
    writer.trailing()
    decoder = syntax.decode_stream([(unit.data, unit.nbits) for unit in stream.units])
    decoder.decode(writer.data())
    assert decoder.headers[-3:] == [0x10000000, 0x12000019, 0x0E000001], [hex(word) for word in decoder.headers]


def main():
    passed = failed = 0
    for function in TESTS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=3)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
