#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import packets

MASK = 0xFFFFFFFF
RF_DEPTH = 26
PROGRAM_DEPTH = 1024
LOOP_LEVELS = 4
BANK_BLOCKS = 32
# a redirect in E addresses the program memory in the same cycle, so of the three
# squashed bundles only the two in D and F2 cost a cycle
REDIRECT_PENALTY = 2

# parser states of the slice in the window
IDLE, OPEN, ENDED = "idle", "open", "ended"

ZIGZAG = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)

# block categories: maxNumCoeff, first scan position
CATEGORIES = {0: (16, 0), 1: (15, 1), 2: (16, 0), 3: (4, 0), 4: (15, 1)}

LONGEST = {"ue": 32, "se": 32, "clz": 32, "getbr": 32, "mrbsp": 32,
           "ctok": 16, "lvl": 28, "tzero": 9, "runb": 11}


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x80000000 else value


# coeff_token, H.264 Table 9-5: code lengths and values, rows by TotalCoeff
# 0 to 16, columns by TrailingOnes 0 to 3

TOKEN_LENGTHS = (
    (1, 0, 0, 0, 6, 2, 0, 0, 8, 6, 3, 0, 9, 8, 7, 5, 10, 9, 8, 6,
     11, 10, 9, 7, 13, 11, 10, 8, 13, 13, 11, 9, 13, 13, 13, 10,
     14, 14, 13, 11, 14, 14, 14, 13, 15, 15, 14, 14, 15, 15, 15, 14,
     16, 15, 15, 15, 16, 16, 16, 15, 16, 16, 16, 16, 16, 16, 16, 16),
    (2, 0, 0, 0, 6, 2, 0, 0, 6, 5, 3, 0, 7, 6, 6, 4, 8, 6, 6, 4,
     8, 7, 7, 5, 9, 8, 8, 6, 11, 9, 9, 6, 11, 11, 11, 7,
     12, 11, 11, 9, 12, 12, 12, 11, 12, 12, 12, 11, 13, 13, 13, 12,
     13, 13, 13, 13, 13, 14, 13, 13, 14, 14, 14, 13, 14, 14, 14, 14),
    (4, 0, 0, 0, 6, 4, 0, 0, 6, 5, 4, 0, 6, 5, 5, 4, 7, 5, 5, 4,
     7, 5, 5, 4, 7, 6, 6, 4, 7, 6, 6, 4, 8, 7, 7, 5,
     8, 8, 7, 6, 9, 8, 8, 7, 9, 9, 8, 8, 9, 9, 9, 8,
     10, 9, 9, 9, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10, 10),
)

TOKEN_CODES = (
    (1, 0, 0, 0, 5, 1, 0, 0, 7, 4, 1, 0, 7, 6, 5, 3, 7, 6, 5, 3,
     7, 6, 5, 4, 15, 6, 5, 4, 11, 14, 5, 4, 8, 10, 13, 4,
     15, 14, 9, 4, 11, 10, 13, 12, 15, 14, 9, 12, 11, 10, 13, 8,
     15, 1, 9, 12, 11, 14, 13, 8, 7, 10, 9, 12, 4, 6, 5, 8),
    (3, 0, 0, 0, 11, 2, 0, 0, 7, 7, 3, 0, 7, 10, 9, 5, 7, 6, 5, 4,
     4, 6, 5, 6, 7, 6, 5, 8, 15, 6, 5, 4, 11, 14, 13, 4,
     15, 10, 9, 4, 11, 14, 13, 12, 8, 10, 9, 8, 15, 14, 13, 12,
     11, 10, 9, 12, 7, 11, 6, 8, 9, 8, 10, 1, 7, 6, 5, 4),
    (15, 0, 0, 0, 15, 14, 0, 0, 11, 15, 13, 0, 8, 12, 14, 12, 15, 10, 11, 11,
     11, 8, 9, 10, 9, 14, 13, 9, 8, 10, 9, 8, 15, 14, 13, 13,
     11, 14, 10, 12, 15, 10, 13, 12, 11, 14, 9, 12, 8, 10, 13, 8,
     13, 7, 9, 12, 9, 12, 11, 10, 5, 8, 7, 6, 1, 4, 3, 2),
)

CHROMA_DC_TOKEN_LENGTHS = (2, 0, 0, 0, 6, 1, 0, 0, 6, 6, 3, 0, 6, 7, 7, 6, 6, 8, 8, 7)
CHROMA_DC_TOKEN_CODES = (1, 0, 0, 0, 7, 1, 0, 0, 4, 6, 1, 0, 3, 3, 2, 5, 2, 3, 2, 0)

# total_zeros, H.264 Tables 9-7 and 9-8 (rows by TotalCoeff 1 to 15) and
# Table 9-9 (chroma DC, TotalCoeff 1 to 3)

TOTAL_ZEROS_LENGTHS = (
    (1, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9),
    (3, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 6, 6, 6, 6),
    (4, 3, 3, 3, 4, 4, 3, 3, 4, 5, 5, 6, 5, 6),
    (5, 3, 4, 4, 3, 3, 3, 4, 3, 4, 5, 5, 5),
    (4, 4, 4, 3, 3, 3, 3, 3, 4, 5, 4, 5),
    (6, 5, 3, 3, 3, 3, 3, 3, 4, 3, 6),
    (6, 5, 3, 3, 3, 2, 3, 4, 3, 6),
    (6, 4, 5, 3, 2, 2, 3, 3, 6),
    (6, 6, 4, 2, 2, 3, 2, 5),
    (5, 5, 3, 2, 2, 2, 4),
    (4, 4, 3, 3, 1, 3),
    (4, 4, 2, 1, 3),
    (3, 3, 1, 2),
    (2, 2, 1),
    (1, 1),
)

TOTAL_ZEROS_CODES = (
    (1, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 3, 2, 1),
    (7, 6, 5, 4, 3, 5, 4, 3, 2, 3, 2, 3, 2, 1, 0),
    (5, 7, 6, 5, 4, 3, 4, 3, 2, 3, 2, 1, 1, 0),
    (3, 7, 5, 4, 6, 5, 4, 3, 3, 2, 2, 1, 0),
    (5, 4, 3, 7, 6, 5, 4, 3, 2, 1, 1, 0),
    (1, 1, 7, 6, 5, 4, 3, 2, 1, 1, 0),
    (1, 1, 5, 4, 3, 3, 2, 1, 1, 0),
    (1, 1, 1, 3, 3, 2, 2, 1, 0),
    (1, 0, 1, 3, 2, 1, 1, 1),
    (1, 0, 1, 3, 2, 1, 1),
    (0, 1, 1, 2, 1, 3),
    (0, 1, 1, 1, 1),
    (0, 1, 1, 1),
    (0, 1, 1),
    (0, 1),
)

CHROMA_DC_ZEROS_LENGTHS = ((1, 2, 3, 3), (1, 2, 2), (1, 1))
CHROMA_DC_ZEROS_CODES = ((1, 1, 1, 0), (1, 1, 0), (1, 0))

# run_before, H.264 Table 9-10, rows by zerosLeft 1 to 6 and above 6

RUN_LENGTHS = (
    (1, 1), (1, 2, 2), (2, 2, 2, 2), (2, 2, 2, 3, 3), (2, 2, 3, 3, 3, 3),
    (2, 3, 3, 3, 3, 3, 3), (3, 3, 3, 3, 3, 3, 3, 4, 5, 6, 7, 8, 9, 10, 11),
)

RUN_CODES = (
    (1, 0), (1, 1, 0), (3, 2, 1, 0), (3, 2, 1, 1, 0), (3, 2, 3, 2, 1, 0),
    (3, 0, 1, 3, 2, 5, 4), (7, 6, 5, 4, 3, 2, 1, 1, 1, 1, 1, 1, 1, 1, 1),
)


def code_table(lengths, codes, key):
    table = {}
    for index, (length, code) in enumerate(zip(lengths, codes)):
        if length:
            table[(length, code)] = key(index)
    return table


def token_key(index):
    return index // 4, index % 4


TOKEN_TABLES = [code_table(TOKEN_LENGTHS[n], TOKEN_CODES[n], token_key) for n in range(3)]
CHROMA_DC_TOKEN_TABLE = code_table(CHROMA_DC_TOKEN_LENGTHS, CHROMA_DC_TOKEN_CODES, token_key)
TOTAL_ZEROS_TABLES = [code_table(TOTAL_ZEROS_LENGTHS[n], TOTAL_ZEROS_CODES[n], int)
                      for n in range(15)]
CHROMA_DC_ZEROS_TABLES = [code_table(CHROMA_DC_ZEROS_LENGTHS[n], CHROMA_DC_ZEROS_CODES[n], int)
                          for n in range(3)]
RUN_TABLES = [code_table(RUN_LENGTHS[n], RUN_CODES[n], int) for n in range(7)]


class Window:
    """Bits of the slice in progress. end is the bit count of the slice's
    data once its end mark has been delivered."""

    def __init__(self):
        self.flush()
        self.error = False

    def flush(self):
        self.bits = bytearray()
        self.position = 0
        self.end = None

    def buffered(self):
        return len(self.bits) - self.position

    def deliver(self, word, count):
        for index in range(count):
            self.bits.append((word >> (31 - index)) & 1)

    def ready(self, longest):
        return self.buffered() >= longest or self.end is not None

    def peek(self, count):
        value = 0
        for index in range(self.position, self.position + count):
            value = value << 1 | (self.bits[index] if index < len(self.bits) else 0)
        return value

    def take(self, count):
        value = self.peek(count)
        self.position += count
        if self.end is not None and self.position > self.end:
            self.error = True
        return value

    def leading_zeros(self, limit):
        count = 0
        while count < limit and self.peek_bit(self.position + count) == 0:
            count += 1
        return count

    def peek_bit(self, index):
        return self.bits[index] if index < len(self.bits) else 0

    def lookup(self, table, longest):
        for length in range(1, longest + 1):
            key = (length, self.peek(length))
            if key in table:
                self.take(length)
                return table[key]
        return None

    def more_rbsp_data(self):
        if self.end is None or self.end - self.position > 32:
            return 1
        last = None
        for index in range(self.position, self.end):
            if self.bits[index]:
                last = index
        return int(last is not None and last > self.position)


class Block:
    def __init__(self):
        self.coefficients = [0] * 16
        self.category = 2
        self.total = 0
        self.ones = 0
        self.levels = []
        self.suffix = 0
        self.zeros_left = 0
        self.placed = 0
        self.position = -1


class Result:
    def __init__(self):
        self.hdr = []
        self.coef = []
        self.bundles = 0
        self.cycles = 0
        self.redirects = 0
        self.holds = 0
        self.stop = ""
        self.hdr_times = []

    @property
    def macroblocks(self):
        return sum(1 for status, value in self.hdr
                   if not status and (value >> 24) in (0x10, 0x11))


class Core:
    def __init__(self, rf_depth=RF_DEPTH):
        self.rf_depth = rf_depth
        self.regs = [0] * rf_depth
        self.program = [0] * PROGRAM_DEPTH
        self.tasks = [0] * 32
        self.params = [0] * 256
        self.counts = [0] * 256
        self.loops = []
        self.pc = 0
        self.halted = True
        self.in_sync = False
        self.illegal = False
        self.length_error = False
        self.discarded = 0
        self.window = Window()
        self.block = Block()
        self.bank = []
        self.result = Result()
        self.last_values = set()
        self.trace = None
        self.epoch = 0
        self.waited = True

        self.words = []
        self.word_index = 0
        self.synced = False
        self.idle_run = 0
        self.packet = None
        self.state = IDLE
        self.discarding = False

    # packet parser

    def feed(self, words, synced=False):
        self.words = list(words)
        self.word_index = 0
        self.synced = synced

    def next_word(self):
        word = self.words[self.word_index] & MASK
        self.word_index += 1
        return word

    def status_reply(self):
        value = (self.window.error << 31 | self.illegal << 30 | self.length_error << 29
                 | self.halted << 28 | self.in_sync << 27 | min(self.discarded, 0xFFFF))
        self.result.hdr.append((1, value))
        self.window.error = False
        self.illegal = False
        self.length_error = False
        self.discarded = 0

    def force_end(self):
        self.window.error = True
        if self.discarding:
            self.discarding = False
            self.state = IDLE
            return
        self.window.end = len(self.window.bits)
        self.state = ENDED

    def pump(self):
        """Runs the parser until it must wait. Returns True on progress."""
        progress = False
        while True:
            if self.packet is None:
                if self.word_index >= len(self.words):
                    return progress
                word = self.next_word()
                progress = True
                if not self.synced:
                    if word == packets.IDLE:
                        self.idle_run += 1
                        self.synced = self.idle_run >= packets.IDLE_RUN
                    else:
                        self.idle_run = 0
                        self.discarded += 1
                    continue
                if word == packets.IDLE:
                    continue
                kind = (word >> 20) & 0xF
                argument = (word >> 8) & 0xFFF
                length = word & 0xFF
                if word >> 24 != packets.SYNC:
                    self.discarded += 1
                    continue
                if kind not in packets.TYPE_NAMES:
                    self.discarded += 1
                    self.packet = {"kind": None, "left": length}
                    continue
                self.packet = {"kind": kind, "argument": argument, "length": length,
                               "left": length, "payload": []}
            if not self.step_packet():
                return progress
            progress = True

    def take_payload(self, packet):
        available = len(self.words) - self.word_index
        count = min(packet["left"], available)
        packet["payload"] += [word & MASK for word in self.words[self.word_index:self.word_index + count]]
        self.word_index += count
        packet["left"] -= count
        return packet["left"] == 0

    def step_packet(self):
        packet = self.packet
        kind = packet["kind"]

        if kind is None:
            count = min(packet["left"], len(self.words) - self.word_index)
            self.word_index += count
            packet["left"] -= count
            if packet["left"]:
                return False
            self.packet = None
            return True

        if kind == packets.BITS:
            return self.step_bits(packet)

        if kind == packets.STATUS:
            if packet["length"]:
                if not self.take_payload(packet):
                    return False
            if self.state == ENDED and not (self.halted or self.in_sync):
                return False
            if packet["length"]:
                self.length_error = True
            self.status_reply()
            self.packet = None
            return True

        if self.state == OPEN:
            self.force_end()
            return True
        if not (self.halted or self.in_sync):
            # a core that waits for bits of a slice not yet begun
            if self.state == IDLE and not self.can_issue():
                self.force_end()
                return True
            return False
        if not self.take_payload(packet):
            return False
        self.configure(packet)
        self.packet = None
        return True

    def configure(self, packet):
        kind = packet["kind"]
        argument = packet["argument"]
        payload = packet["payload"]
        if kind in (packets.PROG, packets.LOOP) and len(payload) % 2:
            self.length_error = True
            payload = payload[:-1]
        if kind == packets.PROG:
            for index in range(0, len(payload), 2):
                address = (argument + index // 2) % PROGRAM_DEPTH
                self.program[address] = payload[index] << 32 | payload[index + 1]
        elif kind == packets.LOOP:
            first = argument & 3
            if not payload and first == 0:
                self.loops = []
            for index in range(0, len(payload), 2):
                level = first + index // 2
                if level >= LOOP_LEVELS:
                    break
                entry = [payload[index] & 0x3FF, (payload[index] >> 10) & 0x3FF,
                         payload[index + 1] & 0xFFFF]
                while len(self.loops) <= level:
                    self.loops.append([0, 0, 0])
                self.loops[level] = entry
                del self.loops[level + 1:]
        elif kind == packets.TASK:
            for index, word in enumerate(payload):
                if (argument & 0x1F) + index < 32:
                    self.tasks[(argument & 0x1F) + index] = word & 0x3FF
        elif kind == packets.START:
            if payload:
                self.length_error = True
            self.pc = argument & 0x3FF
            self.halted = False
            self.in_sync = False
            self.last_values = set()

    def step_bits(self, packet):
        if self.discarding:
            if not self.take_payload(packet):
                return False
            self.packet = None
            if packet["argument"] & packets.END_MARK:
                self.discarding = False
                self.state = IDLE
            return True

        if self.state == ENDED:
            if not self.in_sync:
                return False
            self.state = IDLE
        if self.in_sync:
            self.in_sync = False
            self.last_values = set()
        self.state = OPEN

        last = packet["argument"] & packets.END_MARK
        while packet["left"]:
            if self.window.buffered() > 64:
                return False
            if self.word_index >= len(self.words):
                return False
            word = self.next_word()
            packet["left"] -= 1
            count = 32
            if last and packet["left"] == 0 and packet["argument"] & 0x1F:
                count = packet["argument"] & 0x1F
            self.window.deliver(word, count)
        if last:
            self.window.end = len(self.window.bits)
            self.state = ENDED
        self.packet = None
        return True

    # register file

    def read(self, specifier):
        if specifier >= self.rf_depth:
            self.illegal = True
            return 0
        return self.regs[specifier] if specifier else 0

    def check_write(self, specifier):
        if specifier >= self.rf_depth:
            self.illegal = True
            return False
        return specifier != 0

    # residual block

    def decode_token(self, nc, category):
        window = self.window
        start = window.position
        block = self.block = Block()
        block.category = category
        maximum, first = CATEGORIES[category]
        if category == 3 or nc == -1:
            found = window.lookup(CHROMA_DC_TOKEN_TABLE, 8)
        elif nc >= 8:
            code = window.peek(6)
            total, ones = (code >> 2) + 1, code & 3
            if code == 3:
                total, ones = 0, 0
            if ones > min(total, 3):
                found = None
            else:
                window.take(6)
                found = (total, ones)
        else:
            nc = max(nc, 0)
            table = 0 if nc < 2 else 1 if nc < 4 else 2
            found = window.lookup(TOKEN_TABLES[table], 16)
        if found is None or found[0] > maximum:
            window.position = start
            window.take(16)
            window.error = True
            found = (0, 0)
        block.total, block.ones = found
        block.suffix = 1 if block.total > 10 and block.ones < 3 else 0
        block.position = first + block.total - 1
        return block.ones << 8 | block.total

    def decode_level(self):
        window = self.window
        block = self.block
        index = len(block.levels)
        if index >= block.total:
            window.error = True
            return
        if index < block.ones:
            block.levels.append(-1 if window.take(1) else 1)
            return
        prefix = window.leading_zeros(16)
        if prefix >= 16:
            window.take(16)
            window.error = True
            block.levels.append(0)
            return
        window.take(prefix + 1)
        suffix_length = block.suffix
        code = min(15, prefix) << suffix_length
        if suffix_length or prefix >= 14:
            if prefix == 14 and suffix_length == 0:
                size = 4
            elif prefix >= 15:
                size = prefix - 3
            else:
                size = suffix_length
            code += window.take(size) if size else 0
        if prefix >= 15 and suffix_length == 0:
            code += 15
        if index == block.ones and block.ones < 3:
            code += 2
        level = (code + 2) >> 1 if code % 2 == 0 else (-code - 1) >> 1
        if block.suffix == 0:
            block.suffix = 1
        if abs(level) > (3 << (block.suffix - 1)) and block.suffix < 6:
            block.suffix += 1
        block.levels.append(level)

    def decode_total_zeros(self):
        window = self.window
        block = self.block
        maximum, first = CATEGORIES[block.category]
        zeros = 0
        if 0 < block.total < maximum:
            if maximum == 4:
                zeros = window.lookup(CHROMA_DC_ZEROS_TABLES[block.total - 1], 3)
            else:
                zeros = window.lookup(TOTAL_ZEROS_TABLES[block.total - 1], 9)
            if zeros is None:
                window.take(9 if maximum != 4 else 3)
                window.error = True
                zeros = 0
            if zeros > maximum - block.total:
                window.error = True
                zeros = maximum - block.total
        block.zeros_left = zeros
        block.position = first + block.total - 1 + zeros

    def place_level(self):
        window = self.window
        block = self.block
        if block.placed >= block.total:
            window.error = True
            return
        index = block.placed
        level = block.levels[index] if index < len(block.levels) else 0
        if 0 <= block.position < 16:
            raster = block.position if block.category == 3 else ZIGZAG[block.position]
            block.coefficients[raster] = level & 0xFFFF
        run = 0
        if block.zeros_left > 0 and index < block.total - 1:
            run = window.lookup(RUN_TABLES[min(block.zeros_left, 7) - 1], 11)
            if run is None:
                window.take(11)
                window.error = True
                run = 0
            if run > block.zeros_left:
                window.error = True
                run = block.zeros_left
            block.zeros_left -= run
        block.position -= run + 1
        block.placed += 1

    def put_block(self, tag):
        if len(self.bank) >= BANK_BLOCKS:
            self.illegal = True
            return
        self.bank.append((tag, list(self.block.coefficients)))

    def close_bank(self):
        words = []
        for tag, coefficients in self.bank:
            for row in range(4):
                data = 0
                for column in range(4):
                    data |= coefficients[4 * row + column] << (16 * column)
                words.append([data, tag, 0])
        if words:
            words[-1][2] = 1
        self.result.coef += [tuple(word) for word in words]
        self.bank = []

    # execution

    def slot_fields(self, word):
        return ((word >> 26) & 0x3F, (word >> 20) & 0x3F, (word >> 14) & 0x3F,
                (word >> 8) & 0x3F, word & 0x3FFF)

    def bitstream_need(self, word):
        op = (word >> 26) & 0x3F
        name = BITSTREAM_OPS.get(op)
        if name is None:
            return 0
        if name == "getb":
            n = word & 0x3F
            return n if n <= 32 else 0
        return LONGEST[name]

    def can_issue(self):
        need = self.bitstream_need(self.program[self.pc] >> 32)
        return need == 0 or self.window.ready(need)

    def alu(self, op, a, b, imm):
        a &= MASK
        b &= MASK
        simm = imm - 0x4000 if imm & 0x2000 else imm
        if op == 0x01:
            return a + b
        if op == 0x02:
            return a - b
        if op == 0x03:
            return a & b
        if op == 0x04:
            return a | b
        if op == 0x05:
            return a ^ b
        if op == 0x06:
            return a << (b & 31)
        if op == 0x07:
            return a >> (b & 31)
        if op == 0x08:
            return signed(a) >> (b & 31)
        if op == 0x09:
            return int(signed(a) < signed(b))
        if op == 0x0A:
            return int(a < b)
        if op == 0x0B:
            return min(signed(a), signed(b))
        if op == 0x0C:
            return max(signed(a), signed(b))
        if op == 0x0D:
            if signed(a) < 0:
                return 0
            return b if signed(a) > signed(b) else a
        if op == 0x0E:
            return abs(signed(a)) if a != 0x80000000 else a
        if op == 0x0F:
            return int(a == b)
        if op == 0x10:
            return a + simm
        if op == 0x11:
            return a & imm
        if op == 0x12:
            return a | imm
        if op == 0x13:
            return a ^ imm
        if op == 0x14:
            return a << (imm & 31)
        if op == 0x15:
            return a >> (imm & 31)
        if op == 0x16:
            return signed(a) >> (imm & 31)
        if op == 0x17:
            return int(signed(a) < simm)
        if op == 0x18:
            return int(signed(a) == simm)
        raise AssertionError(op)

    def memory_of(self, op):
        if op in (0x20, 0x21):
            return "params"
        if op in (0x22, 0x23, 0x24, 0x25):
            return "counts"
        return None

    def step(self):
        """Issues the bundle at pc. Returns its cycle cost."""
        pc = self.pc
        bundle = self.program[pc]
        if self.trace:
            self.trace(self, pc)
        slots = [(bundle >> 32) & MASK, bundle & MASK]
        decoded = []
        for slot, word in enumerate(slots):
            op, rd, ra, rb, imm = self.slot_fields(word)
            if op not in LEGAL_OPS or (slot == 1 and op >= 0x28):
                self.illegal = True
                op = 0
            elif op == 0x36 and (imm & 0x3F) > 32:
                self.illegal = True
                op = 0
            elif op == 0x3A and (imm & 7) > 4:
                self.illegal = True
                op = 0
            decoded.append((op, rd, ra, rb, imm))

        # operand reads, both slots before any write
        operands = []
        reads = set()
        for op, rd, ra, rb, imm in decoded:
            sources = READS.get(op, ())
            if op == 0x3A and (imm & 7) == 3:
                sources = ()
            values = {}
            for field in sources:
                specifier = {"rd": rd, "ra": ra, "rb": rb}[field]
                values[field] = self.read(specifier)
                if 0 < specifier < self.rf_depth:
                    reads.add(specifier)
            operands.append(values)

        hold = int(bool(reads & self.last_values))
        self.result.holds += hold
        cost = 1 + hold
        issue = self.result.cycles + hold

        # memory conflicts
        memories = [self.memory_of(entry[0]) for entry in decoded]
        slot1_suppressed = memories[1] is not None and memories[0] == memories[1]
        if slot1_suppressed:
            self.illegal = True

        writes = []
        loaded = set()
        redirect = None
        for slot in (0, 1):
            op, rd, ra, rb, imm = decoded[slot]
            values = operands[slot]
            simm = imm - 0x4000 if imm & 0x2000 else imm
            if op == 0:
                continue
            if slot == 1 and slot1_suppressed:
                continue
            if 0x01 <= op <= 0x18:
                writes.append((rd, self.alu(op, values.get("ra", 0), values.get("rb", 0), imm), False))
            elif op == 0x19:
                writes.append((rd, (slots[slot] & 0xFFFFF) << 12, False))
            elif op in (0x20, 0x22, 0x23):
                address = (values["ra"] + simm) & 0xFF
                if op == 0x20:
                    value = self.params[address]
                elif op == 0x22:
                    value = self.counts[address] & MASK
                else:
                    value = self.counts[address] >> 32
                writes.append((rd, value, True))
            elif op in (0x21, 0x24, 0x25):
                address = (values["ra"] + simm) & 0xFF
                value = values["rd"] & MASK
                if op == 0x21:
                    self.params[address] = value
                elif op == 0x24:
                    self.counts[address] = (self.counts[address] & (MASK << 32)) | value
                else:
                    self.counts[address] = (self.counts[address] & MASK) | value << 32
            elif 0x28 <= op <= 0x2B:
                a, b = signed(values["rd"]), signed(values["ra"])
                taken = {0x28: a == b, 0x29: a != b, 0x2A: a < b, 0x2B: a >= b}[op]
                if taken:
                    redirect = imm & 0x3FF
            elif op == 0x2C:
                redirect = imm & 0x3FF
            elif op == 0x2D:
                writes.append((rd, (pc + 1) % PROGRAM_DEPTH, False))
                redirect = imm & 0x3FF
            elif op == 0x2E:
                redirect = values["rd"] & 0x3FF
            elif op == 0x2F:
                redirect = ("task", self.tasks[values["rd"] & 0x1F])
            elif op == 0x30:
                count = min(values["rd"] & MASK, 0xFFFF)
                redirect = ("loop", count, imm & 0x3FF)
            elif op == 0x31:
                redirect = ("sync",)
            elif op == 0x32:
                redirect = ("halt",)
            elif op == 0x33:
                self.result.hdr.append((0, values["rd"] & MASK))
                self.result.hdr_times.append((self.epoch, issue))
            elif op in BITSTREAM_OPS:
                value = self.bitstream(op, values, imm)
                if value is not None:
                    writes.append((rd, value, True))
            elif op == 0x3E:
                self.put_block(imm & 0x1F)
            elif op == 0x3F:
                self.close_bank()

        # register writes, slot 1 last so that it wins
        final = {}
        for rd, value, late in writes:
            if self.check_write(rd):
                self.regs[rd] = value & MASK
                final[rd] = late
        self.last_values = {rd for rd, late in final.items() if late}

        # next fetch
        sequential = self.loop_end(pc)
        if redirect is None:
            self.pc = sequential
        else:
            cost += REDIRECT_PENALTY
            self.result.redirects += 1
            self.last_values = set()
            if isinstance(redirect, int):
                self.pc = redirect
            elif redirect[0] == "task":
                self.loops = []
                self.pc = redirect[1]
            elif redirect[0] == "loop":
                count, end = redirect[1], redirect[2]
                if count == 0:
                    self.pc = (end + 1) % PROGRAM_DEPTH
                elif len(self.loops) >= LOOP_LEVELS:
                    self.illegal = True
                    self.pc = (pc + 1) % PROGRAM_DEPTH
                else:
                    self.loops.append([(pc + 1) % PROGRAM_DEPTH, end, count])
                    self.pc = (pc + 1) % PROGRAM_DEPTH
            elif redirect[0] == "sync":
                self.pc = (pc + 1) % PROGRAM_DEPTH
                self.enter_sync()
                self.waited = True
            elif redirect[0] == "halt":
                self.pc = (pc + 1) % PROGRAM_DEPTH
                self.end_slice()
                self.halted = True
                self.waited = True

        self.result.bundles += 1
        self.result.cycles += cost
        return cost

    def loop_end(self, pc):
        """Counts an iteration when pc ends the innermost level and gives
        the next sequential fetch address."""
        while self.loops and self.loops[-1][1] == pc:
            level = self.loops[-1]
            if level[2] > 1:
                level[2] -= 1
                return level[0]
            self.loops.pop()
        return (pc + 1) % PROGRAM_DEPTH

    def end_slice(self):
        self.window.flush()
        if self.state == OPEN:
            self.discarding = True
        self.state = IDLE if self.state == ENDED else self.state

    def enter_sync(self):
        self.end_slice()
        self.in_sync = True

    def bitstream(self, op, values, imm):
        window = self.window
        if op == 0x34 or op == 0x35:
            zeros = window.leading_zeros(32)
            if zeros > 15:
                window.take(32)
                window.error = True
                return MASK
            window.take(zeros + 1)
            code = (1 << zeros) - 1 + (window.take(zeros) if zeros else 0)
            if op == 0x34:
                return code
            return (code + 1) >> 1 if code & 1 else -(code >> 1)
        if op == 0x36:
            count = imm & 0x3F
            return window.take(count) if count else 0
        if op == 0x37:
            count = values["ra"] & 0x3F
            if count > 32:
                window.error = True
                count = 32
            return window.take(count) if count else 0
        if op == 0x38:
            zeros = window.leading_zeros(32)
            if zeros == 32:
                window.take(32)
                window.error = True
                return 32
            window.take(zeros + 1)
            return zeros
        if op == 0x39:
            return window.more_rbsp_data()
        if op == 0x3A:
            category = imm & 7
            nc = -1 if category == 3 else signed(values.get("ra", 0))
            return self.decode_token(nc, category)
        if op == 0x3B:
            self.decode_level()
        elif op == 0x3C:
            self.decode_total_zeros()
        elif op == 0x3D:
            self.place_level()
        return None

    # top level

    def run(self, words, limit=50_000_000, synced=False):
        self.feed(words, synced)
        result = self.result
        self.waited = True
        while result.bundles < limit:
            progress = self.pump()
            if not (self.halted or self.in_sync) and self.can_issue():
                if self.waited:
                    self.epoch += 1
                    self.waited = False
                self.step()
                continue
            self.waited = True
            if not progress:
                if self.halted:
                    result.stop = "halted"
                elif self.in_sync:
                    result.stop = "sync"
                else:
                    result.stop = "waiting for bits"
                return result
        result.stop = "bundle limit"
        return result


BITSTREAM_OPS = {0x34: "ue", 0x35: "se", 0x36: "getb", 0x37: "getbr", 0x38: "clz",
                 0x39: "mrbsp", 0x3A: "ctok", 0x3B: "lvl", 0x3C: "tzero", 0x3D: "runb"}

LEGAL_OPS = set(range(0x00, 0x1A)) | set(range(0x20, 0x26)) | set(range(0x28, 0x40))

# register fields read by each opcode; "rd" is the field in bits 25:20
READS = {}
for _op in range(0x01, 0x0E):
    READS[_op] = ("ra", "rb")
READS[0x0E] = ("ra",)
READS[0x0F] = ("ra", "rb")
for _op in range(0x10, 0x19):
    READS[_op] = ("ra",)
for _op in (0x20, 0x22, 0x23):
    READS[_op] = ("ra",)
for _op in (0x21, 0x24, 0x25):
    READS[_op] = ("rd", "ra")
for _op in range(0x28, 0x2C):
    READS[_op] = ("rd", "ra")
for _op in (0x2E, 0x2F, 0x30, 0x33):
    READS[_op] = ("rd",)
READS[0x37] = ("ra",)
READS[0x3A] = ("ra",)


def intervals(times):
    """Cycles between the bundles of successive header words, None where
    the core waited between them."""
    gaps = [None] * min(1, len(times))
    for (epoch, cycle), (next_epoch, next_cycle) in zip(times, times[1:]):
        gaps.append(next_cycle - cycle if next_epoch == epoch else None)
    return gaps


def full_stream(directory, words):
    """Prepends the image's configuration when the stream carries no START."""
    parsed = packets.parse(words)
    if any(packet.kind == packets.START for packet in parsed.packets):
        return words
    bundles, tasks, entry = packets.read_firmware(directory)
    return (packets.idle() + packets.prog_packets(bundles) + packets.task_packet(tasks)
            + packets.start_packet(entry) + [word for word in words])


def main():
    parser = argparse.ArgumentParser(description="Jambolan-VLD instruction-level model")
    parser.add_argument("image", help="directory with decode.hex, tasks.hex and entry.hex")
    parser.add_argument("stream", help="input words, one 8-digit hex word a line")
    parser.add_argument("--hdr", help="header port vector file")
    parser.add_argument("--coef", help="coefficient port vector file")
    parser.add_argument("--rf-depth", type=int, default=RF_DEPTH)
    parser.add_argument("--limit", type=int, default=50_000_000, help="bundle limit")
    args = parser.parse_args()

    words = packets.read_hex(args.stream, 8)
    words = full_stream(args.image, words)
    core = Core(args.rf_depth)
    result = core.run(words, args.limit)

    note = f"generated by model/core.py from {os.path.basename(args.stream)}"
    if args.hdr:
        packets.write_hex(args.hdr, [packets.hdr_word(value, status)
                                     for status, value in result.hdr], 9, note)
    if args.coef:
        packets.write_hex(args.coef, [packets.coef_word(data, block, last)
                                      for data, block, last in result.coef], 18, note)
    macroblocks = result.macroblocks
    print(f"stopped: {result.stop}")
    print(f"bundles {result.bundles}, cycles {result.cycles}, redirects {result.redirects}, "
          f"holds {result.holds}")
    print(f"header words {len(result.hdr)}, coefficient words {len(result.coef)}, "
          f"macroblocks {macroblocks}")
    if macroblocks:
        print(f"cycles per macroblock {result.cycles / macroblocks:.1f}")
    return 0 if result.stop in ("sync", "halted") else 1


if __name__ == "__main__":
    sys.exit(main())
