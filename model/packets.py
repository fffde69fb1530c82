import os
from dataclasses import dataclass, field

SYNC = 0xA5
IDLE = 0x00000000
IDLE_RUN = 256
MAX_PAYLOAD = 255
MAX_PROG_WORDS = 254

BITS = 1
PROG = 2
LOOP = 3
TASK = 4
STATUS = 5
START = 6

TYPE_NAMES = {BITS: "BITS", PROG: "PROG", LOOP: "LOOP", TASK: "TASK",
              STATUS: "STATUS", START: "START"}

END_MARK = 1 << 11


def header(kind, argument, length):
    if not 0 <= length <= MAX_PAYLOAD:
        raise ValueError(f"payload length {length} out of range")
    if not 0 <= argument < 1 << 12:
        raise ValueError(f"argument 0x{argument:x} out of range")
    return (SYNC << 24) | ((kind & 0xF) << 20) | (argument << 8) | length


def idle(count=IDLE_RUN):
    return [IDLE] * count


# bitstream

def bytes_to_words(data, nbits=None):
    if nbits is None:
        nbits = 8 * len(data)
    if not 0 <= nbits <= 8 * len(data):
        raise ValueError("bit count exceeds the data")
    padded = bytes(data) + bytes(-len(data) % 4)
    words = [int.from_bytes(padded[i:i + 4], "big")
             for i in range(0, len(padded), 4)]
    count = (nbits + 31) // 32
    words = words[:count]
    tail = nbits % 32
    if tail:
        words[-1] &= (0xFFFFFFFF << (32 - tail)) & 0xFFFFFFFF
    return words, tail


def bits_packets(data, nbits=None, split=None, max_words=MAX_PAYLOAD):
    """Packets for one slice's data. split gives the payload length of
    each packet but the last, which takes what is left."""
    words, tail = bytes_to_words(data, nbits)
    sizes = []
    if split:
        rest = len(words)
        for size in split:
            size = min(size, rest, max_words)
            sizes.append(size)
            rest -= size
        while rest > max_words:
            sizes.append(max_words)
            rest -= max_words
        sizes.append(rest)
    else:
        rest = len(words)
        while rest > max_words:
            sizes.append(max_words)
            rest -= max_words
        sizes.append(rest)

    out = []
    position = 0
    for index, size in enumerate(sizes):
        last = index == len(sizes) - 1
        argument = (END_MARK | tail) if last else 0
        out.append(header(BITS, argument, size))
        out.extend(words[position:position + size])
        position += size
    return out


# configuration

def prog_packets(bundles, first=0):
    out = []
    per_packet = MAX_PROG_WORDS // 2
    for offset in range(0, len(bundles), per_packet):
        chunk = bundles[offset:offset + per_packet]
        address = first + offset
        if address + len(chunk) > 1024:
            raise ValueError("program exceeds 1,024 bundles")
        out.append(header(PROG, address, 2 * len(chunk)))
        for bundle in chunk:
            out.append((bundle >> 32) & 0xFFFFFFFF)
            out.append(bundle & 0xFFFFFFFF)
    return out


def loop_packet(entries, first=0):
    if first + len(entries) > 4:
        raise ValueError("loop table has four entries")
    out = [header(LOOP, first, 2 * len(entries))]
    for start, end, count in entries:
        out.append(((end & 0x3FF) << 10) | (start & 0x3FF))
        out.append(count & 0xFFFF)
    return out


def task_packet(addresses, first=0):
    if first + len(addresses) > 32:
        raise ValueError("task table has 32 entries")
    out = [header(TASK, first, len(addresses))]
    out.extend(address & 0x3FF for address in addresses)
    return out


def start_packet(address):
    return [header(START, address & 0x3FF, 0)]


def status_packet():
    return [header(STATUS, 0, 0)]


# parser

@dataclass
class Packet:
    kind: int
    argument: int
    payload: list = field(default_factory=list)

    @property
    def name(self):
        return TYPE_NAMES.get(self.kind, f"type{self.kind}")

    @property
    def end(self):
        return bool(self.argument & END_MARK)

    @property
    def tail_bits(self):
        return self.argument & 0x1F


@dataclass
class ParseResult:
    packets: list
    discarded: int
    idle_seen: bool


def parse(words, synced=False):
    """Follows the block's parser. Without synced, words are discarded
    until a run of 256 idle words has been seen, as after a reset."""
    packets = []
    discarded = 0
    run = 0
    position = 0
    total = len(words)
    while position < total:
        word = words[position] & 0xFFFFFFFF
        position += 1

        if not synced:
            if word == IDLE:
                run += 1
                if run >= IDLE_RUN:
                    synced = True
            else:
                run = 0
                discarded += 1
            continue

        if word == IDLE:
            continue
        kind = (word >> 20) & 0xF
        argument = (word >> 8) & 0xFFF
        length = word & 0xFF
        if word >> 24 != SYNC:
            discarded += 1
            continue
        payload = list(words[position:position + length])
        position += length
        if kind not in TYPE_NAMES:
            discarded += 1
            continue
        if len(payload) < length:
            raise ValueError(f"{TYPE_NAMES[kind]} packet cut short")
        packets.append(Packet(kind, argument, payload))
    return ParseResult(packets, discarded, synced)


def slices(packets):
    """Joins BITS packets into (data, nbits) per slice."""
    out = []
    words = []
    for packet in packets:
        if packet.kind != BITS:
            continue
        words.extend(packet.payload)
        if packet.end:
            tail = packet.tail_bits
            nbits = 32 * len(words)
            if words and tail:
                nbits -= 32 - tail
            data = b"".join(word.to_bytes(4, "big") for word in words)
            out.append((data[:(nbits + 7) // 8], nbits))
            words = []
    if words:
        raise ValueError("slice data without an end mark")
    return out


def bundles_of(packet):
    payload = packet.payload[:len(packet.payload) & ~1]
    return [(payload[i] << 32) | payload[i + 1]
            for i in range(0, len(payload), 2)]


def loop_entries(packet):
    payload = packet.payload[:len(packet.payload) & ~1]
    return [(payload[i] & 0x3FF, (payload[i] >> 10) & 0x3FF,
             payload[i + 1] & 0xFFFF) for i in range(0, len(payload), 2)]


# vector files

def read_hex(path, digits=None):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].split("#")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                raise ValueError(f"{path}:{number}: address records are not supported")
            if digits is not None and len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
            values.append(int(text, 16))
    return values


def write_hex(path, values, digits, note=None):
    limit = 1 << (4 * digits)
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as handle:
        if note:
            handle.write(f"// {note}\n")
        for value in values:
            if not 0 <= value < limit:
                raise ValueError(f"{path}: 0x{value:x} does not fit {digits} digits")
            handle.write(f"{value:0{digits}x}\n")


def hdr_word(value, status=False):
    return (int(status) << 32) | (value & 0xFFFFFFFF)


def coef_word(data, block, last):
    return (int(last) << 69) | ((block & 0x1F) << 64) | (data & (1 << 64) - 1)


def split_coef_word(word):
    return word & (1 << 64) - 1, (word >> 64) & 0x1F, bool(word >> 69 & 1)


def read_firmware(directory):
    paths = {name: os.path.join(directory, name)
             for name in ("decode.hex", "tasks.hex", "entry.hex")}
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        raise FileNotFoundError(
            "firmware image not found: " + ", ".join(missing)
            + " (run the assembler that writes fw/ first)")
    bundles = read_hex(paths["decode.hex"], 16)
    tasks = read_hex(paths["tasks.hex"])
    entry = read_hex(paths["entry.hex"])
    if not bundles or len(bundles) > 1024:
        raise ValueError(f"{paths['decode.hex']}: {len(bundles)} bundles, expected 1 to 1,024")
    if len(tasks) != 32:
        raise ValueError(f"{paths['tasks.hex']}: {len(tasks)} entries, expected 32")
    if len(entry) != 1:
        raise ValueError(f"{paths['entry.hex']}: expected one line")
    return bundles, tasks, entry[0]


def input_stream(bundles, tasks, entry, nal_units):
    """nal_units holds (rbsp, nbits, split) per NAL unit."""
    words = idle()
    words += prog_packets(bundles)
    words += task_packet(tasks)
    words += start_packet(entry)
    for data, nbits, split in nal_units:
        words += bits_packets(data, nbits, split)
    return words
