from collections import Counter

import packets

# header tags

TAG_FIRST_MB = 0x01
TAG_SLICE_TYPE = 0x02
TAG_FRAME_NUM = 0x03
TAG_IDR_PIC_ID = 0x04
TAG_SLICE_QP = 0x05
TAG_ERROR = 0x0E
TAG_SLICE_END = 0x0F
TAG_MB = 0x10
TAG_SKIP = 0x11
TAG_MB_TYPE = 0x12
TAG_INTRA_MODES = (0x13, 0x14, 0x15)
TAG_CHROMA_PRED = 0x16
TAG_SUB_MB_TYPE = 0x17
TAG_REF_IDX = 0x18
TAG_MVD_X = 0x19
TAG_MVD_Y = 0x1A
TAG_CBP = 0x1B
TAG_QP = 0x1C
TAG_MB_END = 0x1F

ERROR_PCM = 1
ERROR_UNSUPPORTED = 2

# coefficient block tags

BLOCK_DC16 = 16
BLOCK_CB_DC = 17
BLOCK_CR_DC = 18
BLOCK_CB_AC = 19
BLOCK_CR_AC = 23

CAT_DC16, CAT_AC16, CAT_LUMA, CAT_CHROMA_DC, CAT_CHROMA_AC = range(5)
MAX_COEFF = (16, 15, 16, 4, 15)
FIRST_POSITION = (0, 1, 0, 0, 1)

ZIGZAG = (0, 1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)

# coeff_token, H.264 table 9-5, one row per TotalCoeff, TrailingOnes 0 first

COEFF_TOKEN_CODES = [
    [
        ("1",),
        ("000101", "01"),
        ("00000111", "000100", "001"),
        ("000000111", "00000110", "0000101", "00011"),
        ("0000000111", "000000110", "00000101", "000011"),
        ("00000000111", "0000000110", "000000101", "0000100"),
        ("0000000001111", "00000000110", "0000000101", "00000100"),
        ("0000000001011", "0000000001110", "00000000101", "000000100"),
        ("0000000001000", "0000000001010", "0000000001101", "0000000100"),
        ("00000000001111", "00000000001110", "0000000001001", "00000000100"),
        ("00000000001011", "00000000001010", "00000000001101", "0000000001100"),
        ("000000000001111", "000000000001110", "00000000001001", "00000000001100"),
        ("000000000001011", "000000000001010", "000000000001101", "00000000001000"),
        ("0000000000001111", "000000000000001", "000000000001001", "000000000001100"),
        ("0000000000001011", "0000000000001110", "0000000000001101", "000000000001000"),
        ("0000000000000111", "0000000000001010", "0000000000001001", "0000000000001100"),
        ("0000000000000100", "0000000000000110", "0000000000000101", "0000000000001000"),
    ],
    [
        ("11",),
        ("001011", "10"),
        ("000111", "00111", "011"),
        ("0000111", "001010", "001001", "0101"),
        ("00000111", "000110", "000101", "0100"),
        ("00000100", "0000110", "0000101", "00110"),
        ("000000111", "00000110", "00000101", "001000"),
        ("00000001111", "000000110", "000000101", "000100"),
        ("00000001011", "00000001110", "00000001101", "0000100"),
        ("000000001111", "00000001010", "00000001001", "000000100"),
        ("000000001011", "000000001110", "000000001101", "00000001100"),
        ("000000001000", "000000001010", "000000001001", "00000001000"),
        ("0000000001111", "0000000001110", "0000000001101", "000000001100"),
        ("0000000001011", "0000000001010", "0000000001001", "0000000001100"),
        ("0000000000111", "00000000001011", "0000000000110", "0000000001000"),
        ("00000000001001", "00000000001000", "00000000001010", "0000000000001"),
        ("00000000000111", "00000000000110", "00000000000101", "00000000000100"),
    ],
    [
        ("1111",),
        ("001111", "1110"),
        ("001011", "01111", "1101"),
        ("001000", "01100", "01110", "1100"),
        ("0001111", "01010", "01011", "1011"),
        ("0001011", "01000", "01001", "1010"),
        ("0001001", "001110", "001101", "1001"),
        ("0001000", "001010", "001001", "1000"),
        ("00001111", "0001110", "0001101", "01101"),
        ("00001011", "00001110", "0001010", "001100"),
        ("000001111", "00001010", "00001101", "0001100"),
        ("000001011", "000001110", "00001001", "00001100"),
        ("000001000", "000001010", "000001101", "00001000"),
        ("0000001101", "000000111", "000001001", "000001100"),
        ("0000001001", "0000001100", "0000001011", "0000001010"),
        ("0000000101", "0000001000", "0000000111", "0000000110"),
        ("0000000001", "0000000100", "0000000011", "0000000010"),
    ],
]

# 8 <= nC is a 6-bit fixed-length code
COEFF_TOKEN_CODES.append(
    [("000011",)] + [tuple(format(4 * (total - 1) + ones, "06b")
                           for ones in range(min(total, 3) + 1))
                     for total in range(1, 17)])

CHROMA_DC_TOKEN_CODES = [
    ("01",),
    ("000111", "1"),
    ("000100", "000110", "001"),
    ("000011", "0000011", "0000010", "000101"),
    ("000010", "00000011", "00000010", "0000000"),
]

# total_zeros, H.264 tables 9-7 to 9-9, one row per TotalCoeff from 1

TOTAL_ZEROS_CODES = [row.split() for row in (
    "1 011 010 0011 0010 00011 00010 000011 000010 0000011 0000010 00000011 00000010 000000011 000000010 000000001",
    "111 110 101 100 011 0101 0100 0011 0010 00011 00010 000011 000010 000001 000000",
    "0101 111 110 101 0100 0011 100 011 0010 00011 00010 000001 00001 000000",
    "00011 111 0101 0100 110 101 100 0011 011 0010 00010 00001 00000",
    "0101 0100 0011 111 110 101 100 011 0010 00001 0001 00000",
    "000001 00001 111 110 101 100 011 010 0001 001 000000",
    "000001 00001 101 100 011 11 010 0001 001 000000",
    "000001 0001 00001 011 11 10 010 001 000000",
    "000001 000000 0001 11 10 001 01 00001",
    "00001 00000 001 11 10 01 0001",
    "0000 0001 001 010 1 011",
    "0000 0001 01 1 001",
    "000 001 1 01",
    "00 01 1",
    "0 1",
)]

CHROMA_DC_TOTAL_ZEROS_CODES = [row.split() for row in (
    "1 01 001 000",
    "1 01 00",
    "1 0",
)]

# run_before, H.264 table 9-10, one row per zerosLeft from 1, the last for 7 and above

RUN_BEFORE_CODES = [row.split() for row in (
    "1 0",
    "1 01 00",
    "11 10 01 00",
    "11 10 01 001 000",
    "11 10 011 010 001 000",
    "11 000 001 011 010 101 100",
    "111 110 101 100 011 010 001 0001 00001 000001 0000001 00000001 000000001 0000000001 00000000001",
)]

# coded_block_pattern me(v), H.264 table 9-4 for chroma formats 1 and 2

CBP_INTRA = (47, 31, 15, 0, 23, 27, 29, 30, 7, 11, 13, 14, 39, 43, 45, 46,
             16, 3, 5, 10, 12, 19, 21, 26, 28, 35, 37, 42, 44, 1, 2, 4,
             8, 17, 18, 20, 24, 6, 9, 22, 25, 32, 33, 34, 36, 40, 38, 41)
CBP_INTER = (0, 16, 1, 2, 4, 8, 32, 3, 5, 10, 12, 15, 47, 7, 11, 13,
             14, 6, 9, 31, 35, 37, 42, 44, 33, 34, 36, 40, 39, 43, 45, 46,
             17, 18, 20, 24, 19, 21, 26, 28, 23, 27, 29, 30, 22, 25, 38, 41)


def table_index(nc):
    if nc < 2:
        return 0
    if nc < 4:
        return 1
    if nc < 8:
        return 2
    return 3


def token_table(nc):
    if nc == -1:
        return CHROMA_DC_TOKEN_CODES
    return COEFF_TOKEN_CODES[table_index(nc)]


def _inverse(rows):
    lookup = {}
    for total, row in enumerate(rows):
        for ones, code in enumerate(row):
            lookup[code] = (total, ones)
    return lookup


def _inverse_list(row):
    return {code: value for value, code in enumerate(row)}


TOKEN_LOOKUP = {id(table): _inverse(table)
                for table in COEFF_TOKEN_CODES + [CHROMA_DC_TOKEN_CODES]}
TOTAL_ZEROS_LOOKUP = [_inverse_list(row) for row in TOTAL_ZEROS_CODES]
CHROMA_DC_TOTAL_ZEROS_LOOKUP = [_inverse_list(row) for row in CHROMA_DC_TOTAL_ZEROS_CODES]
RUN_BEFORE_LOOKUP = [_inverse_list(row) for row in RUN_BEFORE_CODES]
CBP_INTRA_CODE = {cbp: code for code, cbp in enumerate(CBP_INTRA)}
CBP_INTER_CODE = {cbp: code for code, cbp in enumerate(CBP_INTER)}


# macroblock types

I_NXN = "I_NxN"
I_16X16 = "I_16x16"
I_PCM = "I_PCM"
P_16X16 = "P_L0_16x16"
P_16X8 = "P_L0_L0_16x8"
P_8X16 = "P_L0_L0_8x16"
P_8X8 = "P_8x8"
P_8X8REF0 = "P_8x8ref0"

P_TYPES = (P_16X16, P_16X8, P_8X16, P_8X8, P_8X8REF0)
P_PARTITIONS = {P_16X16: 1, P_16X8: 2, P_8X16: 2}
SUB_PARTITIONS = (1, 2, 2, 4)


def slice_kind(slice_type):
    return {0: "P", 2: "I"}.get(slice_type % 5)


def mb_kind(slice_kind_name, mb_type):
    """Returns (name, intra mb_type in the I-slice numbering)."""
    if slice_kind_name == "P":
        if mb_type < 5:
            return P_TYPES[mb_type], None
        mb_type -= 5
    if mb_type == 0:
        return I_NXN, 0
    if mb_type == 25:
        return I_PCM, 25
    if 1 <= mb_type <= 24:
        return I_16X16, mb_type
    raise ValueError(f"mb_type {mb_type} out of range")


def intra16x16_fields(intra_type):
    step = intra_type - 1
    return step % 4, (step // 4) % 3, 15 if intra_type >= 13 else 0


def intra16x16_type(pred_mode, chroma_cbp, luma_cbp):
    return 1 + pred_mode + 4 * chroma_cbp + (12 if luma_cbp else 0)


# block geometry

def luma_xy(block):
    return (block // 4 % 2) * 2 + block % 2, (block // 8) * 2 + block % 4 // 2


LUMA_INDEX = {luma_xy(block): block for block in range(16)}


class Neighbours:
    """TotalCoeff of the blocks already decoded in the slice, for nC as in
    H.264 clause 9.2.1. Skipped macroblocks hold zeros."""

    def __init__(self, width, first_mb):
        self.width = width
        self.first_mb = first_mb
        self.counts = {}

    def start(self, address):
        self.counts[address] = {"luma": [0] * 16, "cb": [0] * 4, "cr": [0] * 4}
        return self.counts[address]

    def _available(self, address):
        return address >= self.first_mb and address in self.counts

    def _left(self, address):
        if address % self.width == 0:
            return None
        return address - 1 if self._available(address - 1) else None

    def _above(self, address):
        above = address - self.width
        return above if above >= 0 and self._available(above) else None

    @staticmethod
    def _combine(left, above):
        if left is not None and above is not None:
            return (left + above + 1) >> 1
        if left is not None:
            return left
        if above is not None:
            return above
        return 0

    def luma_nc(self, address, block):
        x, y = luma_xy(block)
        own = self.counts[address]["luma"]
        if x > 0:
            left = own[LUMA_INDEX[(x - 1, y)]]
        else:
            neighbour = self._left(address)
            left = None if neighbour is None else self.counts[neighbour]["luma"][LUMA_INDEX[(3, y)]]
        if y > 0:
            above = own[LUMA_INDEX[(x, y - 1)]]
        else:
            neighbour = self._above(address)
            above = None if neighbour is None else self.counts[neighbour]["luma"][LUMA_INDEX[(x, 3)]]
        return self._combine(left, above)

    def chroma_nc(self, address, component, block):
        x, y = block % 2, block // 2
        own = self.counts[address][component]
        if x > 0:
            left = own[block - 1]
        else:
            neighbour = self._left(address)
            left = None if neighbour is None else self.counts[neighbour][component][y * 2 + 1]
        if y > 0:
            above = own[block - 2]
        else:
            neighbour = self._above(address)
            above = None if neighbour is None else self.counts[neighbour][component][2 + x]
        return self._combine(left, above)


# bit reader

class BitstreamError(Exception):
    pass


class Reader:
    def __init__(self, data, nbits=None):
        self.data = bytes(data)
        self.end = 8 * len(self.data) if nbits is None else nbits
        self.position = 0
        self.stop = self._last_one()

    def _last_one(self):
        for position in range(self.end - 1, -1, -1):
            if self.data[position >> 3] >> (7 - (position & 7)) & 1:
                return position
        return -1

    def bit(self):
        if self.position >= self.end:
            raise BitstreamError(f"read past the end at bit {self.position}")
        value = self.data[self.position >> 3] >> (7 - (self.position & 7)) & 1
        self.position += 1
        return value

    def u(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value

    def zeros(self):
        count = 0
        while self.bit() == 0:
            count += 1
            if count > 32:
                raise BitstreamError("more than 32 leading zeros")
        return count

    def ue(self):
        count = self.zeros()
        return (1 << count) - 1 + self.u(count)

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code & 1 else -(code // 2)

    def te(self, top):
        if top > 1:
            return self.ue()
        return 1 - self.bit()

    def code(self, lookup, longest=16):
        text = ""
        while len(text) < longest:
            text += str(self.bit())
            if text in lookup:
                return lookup[text]
        raise BitstreamError(f"no code matches {text} at bit {self.position}")

    def more_rbsp_data(self):
        return self.position < self.stop


# residual block

def read_levels(reader, total, ones, stats=None):
    levels = []
    suffix_length = 1 if total > 10 and ones < 3 else 0
    for index in range(total):
        if index < ones:
            levels.append(-1 if reader.bit() else 1)
            continue
        prefix = reader.zeros()
        if prefix > 15:
            raise BitstreamError(f"level_prefix {prefix} above 15")
        if prefix == 14 and suffix_length == 0:
            suffix_size = 4
        elif prefix >= 15:
            suffix_size = prefix - 3
        else:
            suffix_size = suffix_length
        code = (min(15, prefix) << suffix_length) + (reader.u(suffix_size) if suffix_size else 0)
        if prefix >= 15 and suffix_length == 0:
            code += 15
        if index == ones and ones < 3:
            code += 2
        level = (code + 2) >> 1 if code % 2 == 0 else (-code - 1) >> 1
        levels.append(level)
        if stats is not None:
            stats[("level_prefix", prefix, suffix_length)] += 1
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1
    return levels


def read_block(reader, nc, category, stats=None):
    """Returns the coefficients in scan order from the category's first
    position, maxNumCoeff of them, and TotalCoeff."""
    maximum = MAX_COEFF[category]
    table = token_table(-1 if category == CAT_CHROMA_DC else nc)
    total, ones = reader.code(TOKEN_LOOKUP[id(table)])
    if stats is not None:
        stats[("table", -1 if category == CAT_CHROMA_DC else table_index(nc))] += 1
        stats[("token", category, total, ones)] += 1
    coefficients = [0] * maximum
    if total == 0:
        return coefficients, 0
    if total > maximum:
        raise BitstreamError(f"TotalCoeff {total} above {maximum}")

    levels = read_levels(reader, total, ones, stats)
    zeros = 0
    if total < maximum:
        lookup = (CHROMA_DC_TOTAL_ZEROS_LOOKUP if category == CAT_CHROMA_DC
                  else TOTAL_ZEROS_LOOKUP)[total - 1]
        zeros = reader.code(lookup)
        if zeros > maximum - total:
            raise BitstreamError("total_zeros too large")
        if stats is not None:
            stats[("total_zeros", category, total, zeros)] += 1

    position = total + zeros - 1
    for index, level in enumerate(levels):
        coefficients[position] = level
        run = 0
        if zeros > 0 and index < total - 1:
            run = reader.code(RUN_BEFORE_LOOKUP[min(zeros, 7) - 1])
            if run > zeros:
                raise BitstreamError("run_before too large")
            if stats is not None:
                stats[("run_before", min(zeros, 7), run)] += 1
            zeros -= run
        position -= run + 1
    return coefficients, total


def block_words(coefficients, category):
    grid = [0] * 16
    first = FIRST_POSITION[category]
    for index, value in enumerate(coefficients):
        if category == CAT_CHROMA_DC:
            grid[index] = value
        else:
            grid[ZIGZAG[first + index]] = value
    words = []
    for row in range(4):
        word = 0
        for column in range(4):
            word |= (grid[4 * row + column] & 0xFFFF) << (16 * column)
        words.append(word)
    return words


# decoder

class Unsupported(Exception):
    pass


class PcmMacroblock(Exception):
    pass


class Decoder:
    def __init__(self):
        self.sps = None
        self.pps = None
        self.headers = []
        self.coefficients = []
        self.macroblocks = 0
        self.units = []
        self.stats = Counter()

    def put(self, tag, value):
        self.headers.append(((tag & 0xFF) << 24) | (value & 0xFFFFFF))

    def check(self, condition):
        if not condition:
            raise Unsupported()

    def decode(self, data, nbits=None):
        reader = Reader(data, nbits)
        forbidden = reader.u(1)
        nal_ref_idc = reader.u(2)
        nal_type = reader.u(5)
        unit = {"nal_ref_idc": nal_ref_idc, "nal_unit_type": nal_type}
        self.units.append(unit)
        try:
            if forbidden:
                raise Unsupported()
            if nal_type == 7:
                unit["sps"] = self.read_sps(reader)
            elif nal_type == 8:
                unit["pps"] = self.read_pps(reader)
            elif nal_type in (1, 5):
                unit["slice"] = self.read_slice(reader, nal_type, nal_ref_idc)
        except Unsupported:
            self.put(TAG_ERROR, ERROR_UNSUPPORTED)
            unit["error"] = ERROR_UNSUPPORTED
        except PcmMacroblock:
            self.put(TAG_ERROR, ERROR_PCM)
            unit["error"] = ERROR_PCM
        return unit

    def read_sps(self, reader):
        sps = {}
        sps["profile_idc"] = reader.u(8)
        sps["constraint_flags"] = reader.u(8)
        sps["level_idc"] = reader.u(8)
        sps["seq_parameter_set_id"] = reader.ue()
        self.check(sps["profile_idc"] not in (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135))
        sps["log2_max_frame_num_minus4"] = reader.ue()
        sps["pic_order_cnt_type"] = reader.ue()
        self.check(sps["pic_order_cnt_type"] in (0, 2))
        if sps["pic_order_cnt_type"] == 0:
            sps["log2_max_pic_order_cnt_lsb_minus4"] = reader.ue()
        sps["max_num_ref_frames"] = reader.ue()
        sps["gaps_in_frame_num_value_allowed_flag"] = reader.u(1)
        sps["pic_width_in_mbs_minus1"] = reader.ue()
        sps["pic_height_in_map_units_minus1"] = reader.ue()
        sps["frame_mbs_only_flag"] = reader.u(1)
        self.check(sps["frame_mbs_only_flag"] == 1)
        sps["direct_8x8_inference_flag"] = reader.u(1)
        sps["frame_cropping_flag"] = reader.u(1)
        if sps["frame_cropping_flag"]:
            sps["frame_crop_offsets"] = [reader.ue() for _ in range(4)]
        sps["vui_parameters_present_flag"] = reader.u(1)
        self.sps = sps
        return sps

    def read_pps(self, reader):
        pps = {}
        pps["pic_parameter_set_id"] = reader.ue()
        pps["seq_parameter_set_id"] = reader.ue()
        pps["entropy_coding_mode_flag"] = reader.u(1)
        self.check(pps["entropy_coding_mode_flag"] == 0)
        pps["bottom_field_pic_order_in_frame_present_flag"] = reader.u(1)
        pps["num_slice_groups_minus1"] = reader.ue()
        self.check(pps["num_slice_groups_minus1"] == 0)
        pps["num_ref_idx_l0_default_active_minus1"] = reader.ue()
        pps["num_ref_idx_l1_default_active_minus1"] = reader.ue()
        pps["weighted_pred_flag"] = reader.u(1)
        self.check(pps["weighted_pred_flag"] == 0)
        pps["weighted_bipred_idc"] = reader.u(2)
        pps["pic_init_qp_minus26"] = reader.se()
        pps["pic_init_qs_minus26"] = reader.se()
        pps["chroma_qp_index_offset"] = reader.se()
        pps["deblocking_filter_control_present_flag"] = reader.u(1)
        pps["constrained_intra_pred_flag"] = reader.u(1)
        pps["redundant_pic_cnt_present_flag"] = reader.u(1)
        self.pps = pps
        return pps

    def read_slice(self, reader, nal_type, nal_ref_idc):
        sps, pps = self.sps, self.pps
        self.check(sps is not None and pps is not None)
        header = {}
        header["first_mb_in_slice"] = reader.ue()
        self.put(TAG_FIRST_MB, header["first_mb_in_slice"])
        header["slice_type"] = reader.ue()
        self.put(TAG_SLICE_TYPE, header["slice_type"])
        kind = slice_kind(header["slice_type"])
        self.check(kind is not None and header["slice_type"] <= 9)
        header["pic_parameter_set_id"] = reader.ue()
        header["frame_num"] = reader.u(sps["log2_max_frame_num_minus4"] + 4)
        self.put(TAG_FRAME_NUM, header["frame_num"])
        if nal_type == 5:
            header["idr_pic_id"] = reader.ue()
            self.put(TAG_IDR_PIC_ID, header["idr_pic_id"])
        if sps["pic_order_cnt_type"] == 0:
            header["pic_order_cnt_lsb"] = reader.u(sps["log2_max_pic_order_cnt_lsb_minus4"] + 4)
            if pps["bottom_field_pic_order_in_frame_present_flag"]:
                header["delta_pic_order_cnt_bottom"] = reader.se()
        if pps["redundant_pic_cnt_present_flag"]:
            header["redundant_pic_cnt"] = reader.ue()

        active = pps["num_ref_idx_l0_default_active_minus1"]
        if kind == "P":
            header["num_ref_idx_active_override_flag"] = reader.u(1)
            if header["num_ref_idx_active_override_flag"]:
                header["num_ref_idx_l0_active_minus1"] = reader.ue()
                active = header["num_ref_idx_l0_active_minus1"]
            header["ref_pic_list_modification_flag_l0"] = reader.u(1)
            if header["ref_pic_list_modification_flag_l0"]:
                operations = []
                while True:
                    idc = reader.ue()
                    if idc == 3:
                        break
                    self.check(idc <= 2)
                    operations.append((idc, reader.ue()))
                header["ref_pic_list_modification"] = operations

        if nal_ref_idc:
            if nal_type == 5:
                header["no_output_of_prior_pics_flag"] = reader.u(1)
                header["long_term_reference_flag"] = reader.u(1)
            else:
                header["adaptive_ref_pic_marking_mode_flag"] = reader.u(1)
                if header["adaptive_ref_pic_marking_mode_flag"]:
                    operations = []
                    while True:
                        operation = reader.ue()
                        if operation == 0:
                            break
                        self.check(operation <= 6)
                        arguments = []
                        if operation in (1, 3):
                            arguments.append(reader.ue())
                        if operation == 2:
                            arguments.append(reader.ue())
                        if operation in (3, 6):
                            arguments.append(reader.ue())
                        if operation == 4:
                            arguments.append(reader.ue())
                        operations.append((operation, *arguments))
                    header["memory_management"] = operations

        header["slice_qp_delta"] = reader.se()
        if pps["deblocking_filter_control_present_flag"]:
            header["disable_deblocking_filter_idc"] = reader.ue()
            if header["disable_deblocking_filter_idc"] != 1:
                header["slice_alpha_c0_offset_div2"] = reader.se()
                header["slice_beta_offset_div2"] = reader.se()
        qp = 26 + pps["pic_init_qp_minus26"] + header["slice_qp_delta"]
        self.put(TAG_SLICE_QP, qp)

        state = SliceState(sps, header, kind, active, qp)
        header["macroblocks"] = self.read_slice_data(reader, state)
        return header

    def read_slice_data(self, reader, state):
        macroblocks = []
        address = state.header["first_mb_in_slice"]
        more = True
        while more:
            if state.kind != "I":
                run = reader.ue()
                for _ in range(run):
                    state.neighbours.start(address)
                    self.put(TAG_SKIP, address)
                    macroblocks.append({"skip": True})
                    address += 1
                    self.macroblocks += 1
                if run > 0:
                    more = reader.more_rbsp_data()
                    if not more:
                        break
            macroblocks.append(self.read_macroblock(reader, state, address))
            address += 1
            self.macroblocks += 1
            more = reader.more_rbsp_data()
        self.put(TAG_SLICE_END, len(macroblocks))
        return macroblocks

    def read_macroblock(self, reader, state, address):
        mb = {"mb_type": reader.ue()}
        self.put(TAG_MB, address)
        self.put(TAG_MB_TYPE, mb["mb_type"])
        name, intra_type = mb_kind(state.kind, mb["mb_type"])
        counts = state.neighbours.start(address)
        if name == I_PCM:
            raise PcmMacroblock()

        if name == P_8X8 or name == P_8X8REF0:
            self.read_sub_mb_pred(reader, state, mb, name)
        elif name in P_PARTITIONS:
            self.read_inter_pred(reader, state, mb, P_PARTITIONS[name])
        else:
            self.read_intra_pred(reader, mb, name)

        if name == I_16X16:
            _, chroma_cbp, luma_cbp = intra16x16_fields(intra_type)
        else:
            code = reader.ue()
            if code > 47:
                raise BitstreamError(f"coded_block_pattern code {code}")
            mb["cbp"] = (CBP_INTRA if name == I_NXN else CBP_INTER)[code]
            self.put(TAG_CBP, mb["cbp"])
            luma_cbp, chroma_cbp = mb["cbp"] & 15, mb["cbp"] >> 4

        if luma_cbp or chroma_cbp or name == I_16X16:
            mb["mb_qp_delta"] = reader.se()
            if not -26 <= mb["mb_qp_delta"] <= 25:
                raise BitstreamError(f"mb_qp_delta {mb['mb_qp_delta']}")
            state.qp = (state.qp + mb["mb_qp_delta"] + 52) % 52
            self.put(TAG_QP, state.qp)
            mb["residual"] = self.read_residual(reader, state, address, counts,
                                                name == I_16X16, luma_cbp, chroma_cbp)
        else:
            mb["residual"] = []

        put = [(tag, coefficients, category) for tag, coefficients, category, total in mb["residual"] if total]
        for tag, coefficients, category in put:
            words = block_words(coefficients, category)
            for word in words:
                self.coefficients.append([word, tag, False])
        if put:
            self.coefficients[-1][2] = True
        self.put(TAG_MB_END, len(put))
        return mb

    def read_intra_pred(self, reader, mb, name):
        if name == I_NXN:
            modes = []
            for _ in range(16):
                flag = reader.u(1)
                modes.append((flag, 0 if flag else reader.u(3)))
            mb["intra4x4_modes"] = modes
            nibbles = [(flag << 3) | rem for flag, rem in modes]
            for index, tag in enumerate(TAG_INTRA_MODES):
                value = 0
                for position, nibble in enumerate(nibbles[6 * index:6 * index + 6]):
                    value |= nibble << (4 * position)
                self.put(tag, value)
        mb["intra_chroma_pred_mode"] = reader.ue()
        self.put(TAG_CHROMA_PRED, mb["intra_chroma_pred_mode"])

    def read_ref_idx(self, reader, state, mb, count):
        if state.active > 0:
            mb["ref_idx"] = [reader.te(state.active) for _ in range(count)]
            value = 0
            for position, ref in enumerate(mb["ref_idx"]):
                value |= (ref & 15) << (4 * position)
            self.put(TAG_REF_IDX, value)

    def read_mvd(self, reader, mb):
        x = reader.se()
        y = reader.se()
        mb.setdefault("mvd", []).append((x, y))
        self.put(TAG_MVD_X, x)
        self.put(TAG_MVD_Y, y)

    def read_inter_pred(self, reader, state, mb, partitions):
        self.read_ref_idx(reader, state, mb, partitions)
        for _ in range(partitions):
            self.read_mvd(reader, mb)

    def read_sub_mb_pred(self, reader, state, mb, name):
        mb["sub_mb_type"] = [reader.ue() for _ in range(4)]
        value = 0
        for position, sub in enumerate(mb["sub_mb_type"]):
            if sub > 3:
                raise BitstreamError(f"sub_mb_type {sub}")
            value |= sub << (2 * position)
        self.put(TAG_SUB_MB_TYPE, value)
        if name == P_8X8:
            self.read_ref_idx(reader, state, mb, 4)
        for sub in mb["sub_mb_type"]:
            for _ in range(SUB_PARTITIONS[sub]):
                self.read_mvd(reader, mb)

    def read_residual(self, reader, state, address, counts, intra16, luma_cbp, chroma_cbp):
        blocks = []
        neighbours = state.neighbours
        if intra16:
            coefficients, total = read_block(reader, neighbours.luma_nc(address, 0), CAT_DC16, self.stats)
            blocks.append((BLOCK_DC16, coefficients, CAT_DC16, total))
        category = CAT_AC16 if intra16 else CAT_LUMA
        for block in range(16):
            if luma_cbp >> (block // 4) & 1:
                coefficients, total = read_block(reader, neighbours.luma_nc(address, block), category, self.stats)
                counts["luma"][block] = total
                blocks.append((block, coefficients, category, total))
        if chroma_cbp:
            for tag in (BLOCK_CB_DC, BLOCK_CR_DC):
                coefficients, total = read_block(reader, -1, CAT_CHROMA_DC, self.stats)
                blocks.append((tag, coefficients, CAT_CHROMA_DC, total))
        if chroma_cbp == 2:
            for component, base in (("cb", BLOCK_CB_AC), ("cr", BLOCK_CR_AC)):
                for block in range(4):
                    nc = neighbours.chroma_nc(address, component, block)
                    coefficients, total = read_block(reader, nc, CAT_CHROMA_AC, self.stats)
                    counts[component][block] = total
                    blocks.append((base + block, coefficients, CAT_CHROMA_AC, total))
        return blocks


class SliceState:
    def __init__(self, sps, header, kind, active, qp):
        self.header = header
        self.kind = kind
        self.active = active
        self.qp = qp
        self.neighbours = Neighbours(sps["pic_width_in_mbs_minus1"] + 1, header["first_mb_in_slice"])


def decode_stream(units):
    """units holds (rbsp, nbits) per NAL unit."""
    decoder = Decoder()
    for data, nbits in units:
        decoder.decode(data, nbits)
    return decoder


def expected_words(decoder):
    headers = [packets.hdr_word(word) for word in decoder.headers]
    coefficients = [packets.coef_word(word, tag, last) for word, tag, last in decoder.coefficients]
    return headers, coefficients
