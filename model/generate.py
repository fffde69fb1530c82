import math
import random
from dataclasses import dataclass, replace

import syntax
from syntax import (CAT_AC16, CAT_CHROMA_AC, CAT_CHROMA_DC, CAT_DC16, CAT_LUMA,
                    I_16X16, I_NXN, MAX_COEFF, P_8X8, P_8X8REF0, P_PARTITIONS,
                    P_TYPES, SUB_PARTITIONS)


class Writer:
    def __init__(self):
        self.bits = []

    def __len__(self):
        return len(self.bits)

    def u(self, value, count):
        if count and not 0 <= value < 1 << count:
            raise ValueError(f"{value} does not fit {count} bits")
        self.bits.extend((value >> (count - 1 - index)) & 1 for index in range(count))

    def ue(self, value):
        if value < 0:
            raise ValueError("ue(v) of a negative value")
        count = (value + 1).bit_length() - 1
        self.u(0, count)
        self.u(value + 1, count + 1)

    def se(self, value):
        self.ue(2 * value - 1 if value > 0 else -2 * value)

    def te(self, value, top):
        if top > 1:
            self.ue(value)
        else:
            self.u(1 - value, 1)

    def code(self, text):
        self.bits.extend(int(character) for character in text)

    def trailing(self):
        self.bits.append(1)
        while len(self.bits) % 8:
            self.bits.append(0)

    def data(self):
        padded = self.bits + [0] * (-len(self.bits) % 8)
        return bytes(int("".join(map(str, padded[index:index + 8])), 2)
                     for index in range(0, len(padded), 8))


# residual encoding

def level_code(level, suffix_length, adjust):
    code = 2 * level - 2 if level > 0 else -2 * level - 1
    if adjust:
        code -= 2
    if suffix_length == 0:
        if code < 14:
            return code, 0, 0
        if code < 30:
            return 14, code - 14, 4
        suffix = code - 30
    else:
        if code < 15 << suffix_length:
            return code >> suffix_length, code & ((1 << suffix_length) - 1), suffix_length
        suffix = code - (15 << suffix_length)
    if suffix >= 1 << 12:
        raise ValueError(f"level {level} cannot be coded with suffixLength {suffix_length}")
    return 15, suffix, 12


def write_block(writer, coefficients, nc, category):
    maximum = MAX_COEFF[category]
    positions = [index for index, value in enumerate(coefficients) if value]
    total = len(positions)
    levels = [coefficients[index] for index in reversed(positions)]
    ones = 0
    for level in levels[:3]:
        if abs(level) != 1:
            break
        ones += 1

    table = syntax.token_table(-1 if category == CAT_CHROMA_DC else nc)
    writer.code(table[total][ones])
    if total == 0:
        return 0

    suffix_length = 1 if total > 10 and ones < 3 else 0
    for index, level in enumerate(levels):
        if index < ones:
            writer.u(1 if level < 0 else 0, 1)
            continue
        prefix, suffix, size = level_code(level, suffix_length, index == ones and ones < 3)
        writer.u(0, prefix)
        writer.u(1, 1)
        writer.u(suffix, size)
        if suffix_length == 0:
            suffix_length = 1
        if abs(level) > (3 << (suffix_length - 1)) and suffix_length < 6:
            suffix_length += 1

    zeros = positions[-1] + 1 - total
    if total < maximum:
        rows = syntax.CHROMA_DC_TOTAL_ZEROS_CODES if category == CAT_CHROMA_DC else syntax.TOTAL_ZEROS_CODES
        writer.code(rows[total - 1][zeros])
    reverse = list(reversed(positions))
    for index in range(total - 1):
        if zeros <= 0:
            break
        run = reverse[index] - reverse[index + 1] - 1
        writer.code(syntax.RUN_BEFORE_CODES[min(zeros, 7) - 1][run])
        zeros -= run
    return total


# parameter sets and slices

def write_nal_header(writer, nal_ref_idc, nal_type):
    writer.u(0, 1)
    writer.u(nal_ref_idc, 2)
    writer.u(nal_type, 5)


def write_sps(writer, sps, vui_bits=()):
    writer.u(sps["profile_idc"], 8)
    writer.u(sps["constraint_flags"], 8)
    writer.u(sps["level_idc"], 8)
    writer.ue(sps["seq_parameter_set_id"])
    writer.ue(sps["log2_max_frame_num_minus4"])
    writer.ue(sps["pic_order_cnt_type"])
    if sps["pic_order_cnt_type"] == 0:
        writer.ue(sps["log2_max_pic_order_cnt_lsb_minus4"])
    writer.ue(sps["max_num_ref_frames"])
    writer.u(sps["gaps_in_frame_num_value_allowed_flag"], 1)
    writer.ue(sps["pic_width_in_mbs_minus1"])
    writer.ue(sps["pic_height_in_map_units_minus1"])
    writer.u(sps["frame_mbs_only_flag"], 1)
    writer.u(sps["direct_8x8_inference_flag"], 1)
    writer.u(sps["frame_cropping_flag"], 1)
    if sps["frame_cropping_flag"]:
        for offset in sps["frame_crop_offsets"]:
            writer.ue(offset)
    writer.u(sps["vui_parameters_present_flag"], 1)
    for bit in vui_bits:
        writer.u(bit, 1)


def write_pps(writer, pps):
    writer.ue(pps["pic_parameter_set_id"])
    writer.ue(pps["seq_parameter_set_id"])
    writer.u(pps["entropy_coding_mode_flag"], 1)
    writer.u(pps["bottom_field_pic_order_in_frame_present_flag"], 1)
    writer.ue(pps["num_slice_groups_minus1"])
    writer.ue(pps["num_ref_idx_l0_default_active_minus1"])
    writer.ue(pps["num_ref_idx_l1_default_active_minus1"])
    writer.u(pps["weighted_pred_flag"], 1)
    writer.u(pps["weighted_bipred_idc"], 2)
    writer.se(pps["pic_init_qp_minus26"])
    writer.se(pps["pic_init_qs_minus26"])
    writer.se(pps["chroma_qp_index_offset"])
    writer.u(pps["deblocking_filter_control_present_flag"], 1)
    writer.u(pps["constrained_intra_pred_flag"], 1)
    writer.u(pps["redundant_pic_cnt_present_flag"], 1)


def active_refs(header, pps):
    return header.get("num_ref_idx_l0_active_minus1", pps["num_ref_idx_l0_default_active_minus1"])


def write_slice_header(writer, header, sps, pps, nal_type, nal_ref_idc):
    kind = syntax.slice_kind(header["slice_type"])
    writer.ue(header["first_mb_in_slice"])
    writer.ue(header["slice_type"])
    writer.ue(header["pic_parameter_set_id"])
    writer.u(header["frame_num"], sps["log2_max_frame_num_minus4"] + 4)
    if nal_type == 5:
        writer.ue(header["idr_pic_id"])
    if sps["pic_order_cnt_type"] == 0:
        writer.u(header["pic_order_cnt_lsb"], sps["log2_max_pic_order_cnt_lsb_minus4"] + 4)
        if pps["bottom_field_pic_order_in_frame_present_flag"]:
            writer.se(header["delta_pic_order_cnt_bottom"])
    if pps["redundant_pic_cnt_present_flag"]:
        writer.ue(header["redundant_pic_cnt"])
    if kind == "P":
        writer.u(header["num_ref_idx_active_override_flag"], 1)
        if header["num_ref_idx_active_override_flag"]:
            writer.ue(header["num_ref_idx_l0_active_minus1"])
        writer.u(header["ref_pic_list_modification_flag_l0"], 1)
        if header["ref_pic_list_modification_flag_l0"]:
            for idc, value in header["ref_pic_list_modification"]:
                writer.ue(idc)
                writer.ue(value)
            writer.ue(3)
    if nal_ref_idc:
        if nal_type == 5:
            writer.u(header["no_output_of_prior_pics_flag"], 1)
            writer.u(header["long_term_reference_flag"], 1)
        else:
            writer.u(header["adaptive_ref_pic_marking_mode_flag"], 1)
            if header["adaptive_ref_pic_marking_mode_flag"]:
                for operation, *arguments in header["memory_management"]:
                    writer.ue(operation)
                    for argument in arguments:
                        writer.ue(argument)
                writer.ue(0)
    writer.se(header["slice_qp_delta"])
    if pps["deblocking_filter_control_present_flag"]:
        writer.ue(header["disable_deblocking_filter_idc"])
        if header["disable_deblocking_filter_idc"] != 1:
            writer.se(header["slice_alpha_c0_offset_div2"])
            writer.se(header["slice_beta_offset_div2"])


def write_macroblock(writer, mb, kind, active, neighbours, address):
    name, intra_type = syntax.mb_kind(kind, mb["mb_type"])
    writer.ue(mb["mb_type"])
    counts = neighbours.start(address)

    if name in (P_8X8, P_8X8REF0):
        for sub in mb["sub_mb_type"]:
            writer.ue(sub)
        if name == P_8X8 and active > 0:
            for ref in mb["ref_idx"]:
                writer.te(ref, active)
        for x, y in mb["mvd"]:
            writer.se(x)
            writer.se(y)
    elif name in P_PARTITIONS:
        if active > 0:
            for ref in mb["ref_idx"]:
                writer.te(ref, active)
        for x, y in mb["mvd"]:
            writer.se(x)
            writer.se(y)
    else:
        if name == I_NXN:
            for flag, rem in mb["intra4x4_modes"]:
                writer.u(flag, 1)
                if not flag:
                    writer.u(rem, 3)
        writer.ue(mb["intra_chroma_pred_mode"])

    if name != I_16X16:
        table = syntax.CBP_INTRA_CODE if name == I_NXN else syntax.CBP_INTER_CODE
        writer.ue(table[mb["cbp"]])
    if "mb_qp_delta" in mb:
        writer.se(mb["mb_qp_delta"])

    for tag, coefficients, category, total in mb["residual"]:
        if category == CAT_CHROMA_DC:
            nc = -1
        elif category in (CAT_DC16, CAT_AC16, CAT_LUMA):
            nc = neighbours.luma_nc(address, 0 if category == CAT_DC16 else tag)
        else:
            component = "cb" if tag < syntax.BLOCK_CR_AC else "cr"
            block = tag - (syntax.BLOCK_CB_AC if component == "cb" else syntax.BLOCK_CR_AC)
            nc = neighbours.chroma_nc(address, component, block)
        written = write_block(writer, coefficients, nc, category)
        if written != total:
            raise ValueError(f"block {tag}: TotalCoeff {total} recorded, {written} coded")
        if category in (CAT_AC16, CAT_LUMA):
            counts["luma"][tag] = total
        elif category == CAT_CHROMA_AC:
            counts[component][block] = total


def write_slice_data(writer, header, sps, active):
    kind = syntax.slice_kind(header["slice_type"])
    neighbours = syntax.Neighbours(sps["pic_width_in_mbs_minus1"] + 1, header["first_mb_in_slice"])
    address = header["first_mb_in_slice"]
    run = 0
    for mb in header["macroblocks"]:
        if mb.get("skip"):
            neighbours.start(address)
            run += 1
        else:
            if kind != "I":
                writer.ue(run)
            run = 0
            write_macroblock(writer, mb, kind, active, neighbours, address)
        address += 1
    if run:
        writer.ue(run)


# random syntax

@dataclass
class Shape:
    skip: float = 0.45
    intra_in_p: float = 0.03
    intra16: float = 0.3
    luma_8x8: float = 0.35
    chroma: tuple = (0.6, 0.25, 0.15)
    block_mean: float = 1.6
    level_scale: float = 0.5
    mvd_scale: float = 3.0
    qp_change: float = 0.1
    density: float = 1.0
    p_types: tuple = (0.6, 0.12, 0.12, 0.14, 0.02)
    sub_types: tuple = (0.55, 0.15, 0.15, 0.15)


def geometric(rng, mean):
    if mean <= 0:
        return 0
    probability = 1.0 / (1.0 + mean)
    count = 0
    while rng.random() > probability:
        count += 1
    return count


def random_block(rng, category, mean, level_scale):
    maximum = MAX_COEFF[category]
    total = min(maximum, geometric(rng, mean))
    coefficients = [0] * maximum
    if total == 0:
        return coefficients
    spread = max(2.0, maximum * min(1.0, 0.25 + 0.08 * total))
    weights = [math.exp(-index / spread) for index in range(maximum)]
    chosen = set()
    while len(chosen) < total:
        chosen.add(rng.choices(range(maximum), weights)[0])
    for index in chosen:
        boost = level_scale * (1.0 + 3.0 * math.exp(-index / 2.0))
        magnitude = 1 + geometric(rng, boost)
        if rng.random() < 0.01 * level_scale:
            magnitude += rng.randint(10, 300)
        coefficients[index] = min(magnitude, 2000) * rng.choice((1, -1))
    return coefficients


def entry(tag, coefficients, category):
    return (tag, coefficients, category, sum(1 for value in coefficients if value))


def random_residual(rng, shape, intra16, luma_cbp, chroma_cbp, forced):
    mean = shape.block_mean * shape.density
    scale = shape.level_scale * math.sqrt(shape.density)
    blocks = []

    def pick(tag, category, block_mean):
        if tag in forced:
            return entry(tag, list(forced[tag]), category)
        return entry(tag, random_block(rng, category, block_mean, scale), category)

    if intra16:
        blocks.append(pick(syntax.BLOCK_DC16, CAT_DC16, 1.5 * mean))
    for block in range(16):
        if luma_cbp >> (block // 4) & 1:
            blocks.append(pick(block, CAT_AC16 if intra16 else CAT_LUMA, mean))
    if chroma_cbp:
        blocks.append(pick(syntax.BLOCK_CB_DC, CAT_CHROMA_DC, 0.8 * mean))
        blocks.append(pick(syntax.BLOCK_CR_DC, CAT_CHROMA_DC, 0.8 * mean))
    if chroma_cbp == 2:
        for base in (syntax.BLOCK_CB_AC, syntax.BLOCK_CR_AC):
            for block in range(4):
                blocks.append(pick(base + block, CAT_CHROMA_AC, 0.5 * mean))
    return blocks


def random_cbp(rng, shape, forced):
    luma = 0
    for index in range(4):
        if rng.random() < min(0.95, shape.luma_8x8 * shape.density):
            luma |= 1 << index
    chroma = rng.choices((0, 1, 2), shape.chroma)[0]
    for tag in forced:
        if tag < 16:
            luma |= 1 << (tag // 4)
        elif tag in (syntax.BLOCK_CB_DC, syntax.BLOCK_CR_DC):
            chroma = max(chroma, 1)
        elif tag > syntax.BLOCK_CR_DC:
            chroma = 2
    return luma, chroma


def random_qp_delta(rng, shape, qp):
    if rng.random() >= shape.qp_change:
        return 0
    return max(-26, min(25, rng.choice((-1, 1)) * (1 + geometric(rng, 1.0))))


def random_mvd(rng, shape):
    def component():
        if rng.random() < 0.3:
            return 0
        value = 1 + geometric(rng, shape.mvd_scale)
        if rng.random() < 0.02:
            value += rng.randint(16, 400)
        return value * rng.choice((1, -1))
    return component(), component()


def finish_residual(rng, shape, mb, intra16, luma_cbp, chroma_cbp, forced, qp):
    if luma_cbp or chroma_cbp or intra16:
        mb["mb_qp_delta"] = random_qp_delta(rng, shape, qp)
        mb["residual"] = random_residual(rng, shape, intra16, luma_cbp, chroma_cbp, forced)
    else:
        mb["residual"] = []


def random_intra(rng, shape, kind, forced):
    offset = 5 if kind == "P" else 0
    intra16 = rng.random() < shape.intra16 and not any(tag < 16 for tag in forced)
    if intra16:
        luma_cbp = 15 if rng.random() < min(0.9, 0.4 * shape.density) else 0
        _, chroma_cbp = random_cbp(rng, shape, forced)
        mode = rng.randrange(4)
        mb = {"mb_type": offset + syntax.intra16x16_type(mode, chroma_cbp, luma_cbp)}
    else:
        mb = {"mb_type": offset}
        luma_cbp, chroma_cbp = random_cbp(rng, shape, forced)
        mb["intra4x4_modes"] = [(1, 0) if rng.random() < 0.55 else (0, rng.randrange(8))
                                for _ in range(16)]
    mb["intra_chroma_pred_mode"] = rng.randrange(4)
    if not intra16:
        mb["cbp"] = luma_cbp | chroma_cbp << 4
    return mb, intra16, luma_cbp, chroma_cbp


def random_inter(rng, shape, active, forced, p_types=None):
    index = rng.choices(range(5), p_types or shape.p_types)[0]
    name = P_TYPES[index]
    mb = {"mb_type": index}
    if name in (P_8X8, P_8X8REF0):
        mb["sub_mb_type"] = [rng.choices(range(4), shape.sub_types)[0] for _ in range(4)]
        if name == P_8X8 and active > 0:
            mb["ref_idx"] = [rng.randint(0, active) for _ in range(4)]
        count = sum(SUB_PARTITIONS[sub] for sub in mb["sub_mb_type"])
    else:
        count = P_PARTITIONS[name]
        if active > 0:
            mb["ref_idx"] = [rng.randint(0, active) for _ in range(count)]
    mb["mvd"] = [random_mvd(rng, shape) for _ in range(count)]
    luma_cbp, chroma_cbp = random_cbp(rng, shape, forced)
    if not forced and rng.random() < 0.25:
        luma_cbp, chroma_cbp = 0, 0
    mb["cbp"] = luma_cbp | chroma_cbp << 4
    return mb, False, luma_cbp, chroma_cbp


def random_macroblocks(rng, shape, kind, count, active, qp, forced=None, trailing_skip=None):
    forced = forced or {}
    macroblocks = []
    for index in range(count):
        blocks = forced.get(index, {})
        if kind == "P" and not blocks and rng.random() < shape.skip:
            macroblocks.append({"skip": True})
            continue
        if kind == "I" or rng.random() < shape.intra_in_p:
            mb, intra16, luma_cbp, chroma_cbp = random_intra(rng, shape, kind, blocks)
        else:
            mb, intra16, luma_cbp, chroma_cbp = random_inter(rng, shape, active, blocks)
        finish_residual(rng, shape, mb, intra16, luma_cbp, chroma_cbp, blocks, qp)
        if "mb_qp_delta" in mb:
            qp = (qp + mb["mb_qp_delta"] + 52) % 52
        macroblocks.append(mb)
    if trailing_skip is not None and kind == "P":
        if trailing_skip:
            macroblocks[-1] = {"skip": True}
        elif macroblocks[-1].get("skip"):
            mb, _, luma_cbp, chroma_cbp = random_inter(rng, shape, active, {})
            finish_residual(rng, shape, mb, False, luma_cbp, chroma_cbp, {}, qp)
            macroblocks[-1] = mb
    return macroblocks


# parameter sets

def make_sps(width=120, height=68, poc_type=0, frame_bits=4, poc_bits=6,
             crop=(0, 0, 0, 4), vui=False, profile=66, constraint=0xC0, level=40,
             sps_id=0, max_refs=1):
    sps = {
        "profile_idc": profile, "constraint_flags": constraint, "level_idc": level,
        "seq_parameter_set_id": sps_id,
        "log2_max_frame_num_minus4": frame_bits - 4,
        "pic_order_cnt_type": poc_type,
    }
    if poc_type == 0:
        sps["log2_max_pic_order_cnt_lsb_minus4"] = poc_bits - 4
    sps.update({
        "max_num_ref_frames": max_refs,
        "gaps_in_frame_num_value_allowed_flag": 0,
        "pic_width_in_mbs_minus1": width - 1,
        "pic_height_in_map_units_minus1": height - 1,
        "frame_mbs_only_flag": 1,
        "direct_8x8_inference_flag": 1,
        "frame_cropping_flag": int(crop is not None),
    })
    if crop is not None:
        sps["frame_crop_offsets"] = list(crop)
    sps["vui_parameters_present_flag"] = int(vui)
    return sps


def make_pps(refs=1, qp=26, chroma_offset=0, deblocking=1, bottom_present=0,
             redundant=0, pps_id=0, sps_id=0, constrained_intra=0):
    return {
        "pic_parameter_set_id": pps_id,
        "seq_parameter_set_id": sps_id,
        "entropy_coding_mode_flag": 0,
        "bottom_field_pic_order_in_frame_present_flag": bottom_present,
        "num_slice_groups_minus1": 0,
        "num_ref_idx_l0_default_active_minus1": refs - 1,
        "num_ref_idx_l1_default_active_minus1": 0,
        "weighted_pred_flag": 0,
        "weighted_bipred_idc": 0,
        "pic_init_qp_minus26": qp - 26,
        "pic_init_qs_minus26": 0,
        "chroma_qp_index_offset": chroma_offset,
        "deblocking_filter_control_present_flag": deblocking,
        "constrained_intra_pred_flag": constrained_intra,
        "redundant_pic_cnt_present_flag": redundant,
    }


def make_slice_header(sps, pps, nal_type, nal_ref_idc, slice_type, first_mb, frame_num,
                      idr_pic_id=0, poc_lsb=0, qp_delta=0, rng=None, extras=None):
    header = {"first_mb_in_slice": first_mb, "slice_type": slice_type,
              "pic_parameter_set_id": pps["pic_parameter_set_id"], "frame_num": frame_num}
    extras = extras or {}
    if nal_type == 5:
        header["idr_pic_id"] = idr_pic_id
    if sps["pic_order_cnt_type"] == 0:
        header["pic_order_cnt_lsb"] = poc_lsb
        if pps["bottom_field_pic_order_in_frame_present_flag"]:
            header["delta_pic_order_cnt_bottom"] = extras.get("delta_pic_order_cnt_bottom", 0)
    if pps["redundant_pic_cnt_present_flag"]:
        header["redundant_pic_cnt"] = extras.get("redundant_pic_cnt", 0)
    if syntax.slice_kind(slice_type) == "P":
        override = "num_ref_idx_l0_active_minus1" in extras
        header["num_ref_idx_active_override_flag"] = int(override)
        if override:
            header["num_ref_idx_l0_active_minus1"] = extras["num_ref_idx_l0_active_minus1"]
        modification = extras.get("ref_pic_list_modification")
        header["ref_pic_list_modification_flag_l0"] = int(bool(modification))
        if modification:
            header["ref_pic_list_modification"] = modification
    if nal_ref_idc:
        if nal_type == 5:
            header["no_output_of_prior_pics_flag"] = 0
            header["long_term_reference_flag"] = extras.get("long_term_reference_flag", 0)
        else:
            operations = extras.get("memory_management")
            header["adaptive_ref_pic_marking_mode_flag"] = int(bool(operations))
            if operations:
                header["memory_management"] = operations
    header["slice_qp_delta"] = qp_delta
    if pps["deblocking_filter_control_present_flag"]:
        header["disable_deblocking_filter_idc"] = extras.get("disable_deblocking_filter_idc", 0)
        if header["disable_deblocking_filter_idc"] != 1:
            header["slice_alpha_c0_offset_div2"] = extras.get("slice_alpha_c0_offset_div2", 0)
            header["slice_beta_offset_div2"] = extras.get("slice_beta_offset_div2", 0)
    return header


# NAL units

@dataclass
class Unit:
    nal_ref_idc: int
    nal_unit_type: int
    body: dict
    data: bytes = b""
    nbits: int = 0
    split: tuple = ()
    last_token: int = 0


class Stream:
    """NAL units in order, with the parameter sets in force for each."""

    def __init__(self):
        self.units = []
        self.sps = None
        self.pps = None

    def add_sps(self, sps, vui_bits=(), nal_ref_idc=3):
        writer = Writer()
        write_nal_header(writer, nal_ref_idc, 7)
        write_sps(writer, sps, vui_bits)
        return self._finish(writer, Unit(nal_ref_idc, 7, {"sps": sps}), sps=sps)

    def add_pps(self, pps, nal_ref_idc=3):
        writer = Writer()
        write_nal_header(writer, nal_ref_idc, 8)
        write_pps(writer, pps)
        return self._finish(writer, Unit(nal_ref_idc, 8, {"pps": pps}), pps=pps)

    def add_other(self, nal_type, payload_bits, nal_ref_idc=0):
        writer = Writer()
        write_nal_header(writer, nal_ref_idc, nal_type)
        for bit in payload_bits:
            writer.u(bit, 1)
        return self._finish(writer, Unit(nal_ref_idc, nal_type, {}))

    def add_slice(self, header, nal_type, nal_ref_idc, split=(), trim=False):
        writer = Writer()
        write_nal_header(writer, nal_ref_idc, nal_type)
        write_slice_header(writer, header, self.sps, self.pps, nal_type, nal_ref_idc)
        write_slice_data(writer, header, self.sps, active_refs(header, self.pps))
        unit = Unit(nal_ref_idc, nal_type, {"slice": header}, split=tuple(split))
        return self._finish(writer, unit, trim=trim)

    def _finish(self, writer, unit, sps=None, pps=None, trim=False):
        unit.last_token = len(writer)
        writer.trailing()
        unit.data = writer.data()
        unit.nbits = unit.last_token + 1 if trim else 8 * len(unit.data)
        self.units.append(unit)
        if sps is not None:
            self.sps = sps
        if pps is not None:
            self.pps = pps
        return unit

    def slice_bits(self):
        return sum(8 * len(unit.data) for unit in self.units)

    def macroblock_count(self):
        return sum(len(unit.body["slice"]["macroblocks"]) for unit in self.units if "slice" in unit.body)


# self-check

def self_check(stream):
    decoder = syntax.Decoder()
    for index, unit in enumerate(stream.units):
        decoded = decoder.decode(unit.data, unit.nbits)
        if "error" in decoded:
            raise AssertionError(f"unit {index}: decoder reported error {decoded['error']}")
        for key in ("nal_ref_idc", "nal_unit_type"):
            if decoded[key] != getattr(unit, key):
                raise AssertionError(f"unit {index}: {key} {decoded[key]} != {getattr(unit, key)}")
        for key, value in unit.body.items():
            if decoded.get(key) != value:
                raise AssertionError(f"unit {index}: {key} differs after decoding\n"
                                     + describe_difference(value, decoded.get(key)))
    return decoder


def describe_difference(expected, actual, path=""):
    if isinstance(expected, dict) and isinstance(actual, dict):
        for key in sorted(set(expected) | set(actual), key=str):
            if expected.get(key) != actual.get(key):
                return describe_difference(expected.get(key), actual.get(key), f"{path}.{key}")
    if isinstance(expected, list) and isinstance(actual, list):
        if len(expected) != len(actual):
            return f"{path}: length {len(expected)} != {len(actual)}"
        for index, (left, right) in enumerate(zip(expected, actual)):
            if left != right:
                return describe_difference(left, right, f"{path}[{index}]")
    return f"{path}: {expected!r} != {actual!r}"


# streams

def random_slice(stream, rng, shape, nal_type, nal_ref_idc, slice_type, first_mb, count,
                 frame_num, idr_pic_id=0, poc_lsb=0, qp=26, extras=None, forced=None,
                 trailing_skip=None, split=(), trim=False):
    sps, pps = stream.sps, stream.pps
    qp_delta = qp - 26 - pps["pic_init_qp_minus26"]
    header = make_slice_header(sps, pps, nal_type, nal_ref_idc, slice_type, first_mb, frame_num,
                               idr_pic_id, poc_lsb, qp_delta, extras=extras)
    kind = syntax.slice_kind(slice_type)
    header["macroblocks"] = random_macroblocks(rng, shape, kind, count,
                                               active_refs(header, pps), qp, forced, trailing_skip)
    return stream.add_slice(header, nal_type, nal_ref_idc, split, trim)


def workload(seed=1, density=1.0):
    rng = random.Random(seed)
    stream = Stream()
    stream.add_sps(make_sps(poc_type=0, frame_bits=8, poc_bits=8, max_refs=2))
    stream.add_pps(make_pps(refs=1, qp=28))

    intra = Shape(density=density, block_mean=1.3, luma_8x8=0.8, chroma=(0.25, 0.45, 0.3),
                  level_scale=0.8, qp_change=0.05)
    inter = Shape(density=density, skip=0.5, block_mean=0.9, luma_8x8=0.22,
                  chroma=(0.75, 0.18, 0.07), level_scale=0.35, qp_change=0.08)
    random_slice(stream, rng, intra, 5, 3, 7, 0, 30, 0, idr_pic_id=0, qp=30)
    random_slice(stream, rng, inter, 1, 2, 5, 0, 160, 1, poc_lsb=2, qp=30)
    random_slice(stream, rng, inter, 1, 2, 5, 0, 80, 2, poc_lsb=4, qp=31)
    random_slice(stream, rng, intra, 1, 2, 2, 80, 12, 2, poc_lsb=4, qp=31)
    random_slice(stream, rng, inter, 1, 2, 5, 92, 88, 2, poc_lsb=4, qp=31, split=(40,))
    return stream


def bits_per_macroblock(stream):
    slice_bits = sum(8 * len(unit.data) for unit in stream.units if "slice" in unit.body)
    return slice_bits / stream.macroblock_count()


def tuned_workload(seed=1, target=82.0):
    low, high = 0.2, 4.0
    best = None
    for _ in range(14):
        density = (low + high) / 2
        stream = workload(seed, density)
        rate = bits_per_macroblock(stream)
        if best is None or abs(rate - target) < abs(best[1] - target):
            best = (stream, rate, density)
        if rate > target:
            high = density
        else:
            low = density
    return best


def short_intra(seed=2):
    rng = random.Random(seed)
    stream = Stream()
    stream.add_sps(make_sps())
    stream.add_pps(make_pps())
    shape = Shape(block_mean=1.5, luma_8x8=0.7, chroma=(0.3, 0.4, 0.3), level_scale=0.8, qp_change=0.2)
    random_slice(stream, rng, shape, 5, 3, 2, 0, 6, 0, idr_pic_id=1, qp=28)
    return stream


def short_inter(seed=3):
    rng = random.Random(seed)
    stream = Stream()
    stream.add_sps(make_sps(max_refs=2))
    stream.add_pps(make_pps(refs=2))
    shape = Shape(skip=0.3, block_mean=1.0, luma_8x8=0.4, intra_in_p=0.1,
                  p_types=(0.3, 0.2, 0.2, 0.2, 0.1))
    random_slice(stream, rng, shape, 1, 2, 0, 0, 12, 1, poc_lsb=2, qp=27, trailing_skip=True)
    return stream


def slice_ending(stream, rng, shape, condition, *arguments, attempts=200, **keywords):
    for _ in range(attempts):
        probe = Stream()
        probe.sps, probe.pps = stream.sps, stream.pps
        state = rng.getstate()
        unit = random_slice(probe, rng, shape, *arguments, **keywords)
        if condition(unit.last_token):
            rng.setstate(state)
            return random_slice(stream, rng, shape, *arguments, **keywords)
    raise RuntimeError("no slice meets the ending condition")


def ending_two_bits(stream, rng, shape, *arguments, **keywords):
    """Slice whose last token ends 6 bits into a byte, so the stop bit and
    one alignment zero close it."""
    return slice_ending(stream, rng, shape, lambda end: end % 8 == 6, *arguments, **keywords)


def short_tail(seed=4):
    rng = random.Random(seed)
    stream = Stream()
    stream.add_sps(make_sps())
    stream.add_pps(make_pps())
    shape = Shape(skip=0.3, block_mean=1.0, luma_8x8=0.4)
    ending_two_bits(stream, rng, shape, 1, 2, 5, 0, 8, 1, poc_lsb=2, qp=26, trailing_skip=False)
    return stream


# corner blocks, in the category's scan order

def corner_blocks():
    full = [7, -4, 3, 3, -2, 2, 2, -2, 2, -2, 2, 2, -1, 1, -1, 1][:13] + [-1, 1, -1]
    escalation = [2000, 100, 40, 20, 10, 5, 2] + [0] * 9
    prefix14 = [0, 8, 0, 0, 1, 0, -1, 1] + [0] * 8
    prefix14_max = [0, 0, -15, 1, -1, 1] + [0] * 10
    prefix15 = [16, 0, 0, 1, 1, -1] + [0] * 10
    prefix15_adjusted = [0, 0, 0, -17, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 3]
    last_only = [0] * 15 + [1]
    widest_run = [5] + [0] * 14 + [-1]
    wide_ac = [0] * 14 + [-9]
    full_ac = [9, -7, 6, 5, -4, 4, 3, -3, 2, 2, -2, 2, 1, -1, 1]
    long_suffix = [-2063, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]
    many_adjusted = [30, -20, 12, 9, 7, -6, 5, 4, 3, 2, -2, 0, 0, 0, 0, 0]
    return {
        "full": full, "escalation": escalation, "prefix14": prefix14,
        "prefix14_max": prefix14_max, "prefix15": prefix15,
        "prefix15_adjusted": prefix15_adjusted, "last_only": last_only,
        "widest_run": widest_run, "wide_ac": wide_ac, "full_ac": full_ac,
        "long_suffix": long_suffix, "many_adjusted": many_adjusted,
        "dc_last": [0, 0, 0, 2], "dc_full": [3, -1, 1, -1], "dc_one": [-1, 0, 0, 0],
    }


def corner(seed=5):
    rng = random.Random(seed)
    blocks = corner_blocks()
    stream = Stream()

    # narrow picture, long frame_num and lsb fields, VUI flags left for the drop
    sps = make_sps(width=5, height=4, poc_type=0, frame_bits=16, poc_bits=16, crop=(1, 2, 0, 3),
                   vui=True, constraint=0x00, level=30, max_refs=4)
    stream.add_sps(sps, vui_bits=(0,) * 9)
    stream.add_pps(make_pps(refs=4, qp=20, chroma_offset=-3, bottom_present=1, redundant=1))
    stream.add_other(9, (0, 1, 0))

    heavy = Shape(block_mean=9.0, luma_8x8=0.95, chroma=(0.05, 0.15, 0.8), level_scale=1.5,
                  qp_change=0.4, intra16=0.35)
    forced = {
        0: {0: blocks["full"], 5: blocks["escalation"], 17: blocks["dc_last"], 18: blocks["dc_full"],
            19: blocks["wide_ac"], 26: blocks["full_ac"]},
        1: {3: blocks["prefix14"], 6: blocks["prefix15"], 9: blocks["last_only"], 15: blocks["widest_run"],
            17: blocks["dc_one"]},
        2: {2: blocks["prefix14_max"], 8: blocks["prefix15_adjusted"], 12: blocks["long_suffix"],
            13: blocks["many_adjusted"]},
    }
    random_slice(stream, rng, heavy, 5, 3, 2, 0, 20, 0, idr_pic_id=65535, poc_lsb=65535, qp=34,
                 extras={"delta_pic_order_cnt_bottom": -3, "redundant_pic_cnt": 0,
                         "disable_deblocking_filter_idc": 2, "slice_alpha_c0_offset_div2": -6,
                         "slice_beta_offset_div2": 6, "long_term_reference_flag": 1},
                 forced=forced)

    # P slices: te() with two references, ue() with four, every partition shape
    mixed = Shape(skip=0.25, intra_in_p=0.12, block_mean=5.0, luma_8x8=0.6, chroma=(0.3, 0.3, 0.4),
                  level_scale=1.0, qp_change=0.5, mvd_scale=20.0, p_types=(0.2, 0.2, 0.2, 0.25, 0.15),
                  sub_types=(0.25, 0.25, 0.25, 0.25))
    random_slice(stream, rng, mixed, 1, 2, 5, 0, 11, 1, poc_lsb=4, qp=51,
                 extras={"num_ref_idx_l0_active_minus1": 1, "delta_pic_order_cnt_bottom": 1,
                         "redundant_pic_cnt": 0,
                         "ref_pic_list_modification": [(0, 0), (1, 2), (2, 1)],
                         "memory_management": [(1, 0), (2, 3), (3, 1, 0), (6, 1), (4, 2)]},
                 trailing_skip=True)
    random_slice(stream, rng, mixed, 1, 2, 0, 11, 9, 1, poc_lsb=4, qp=0,
                 extras={"delta_pic_order_cnt_bottom": 0, "redundant_pic_cnt": 0,
                         "disable_deblocking_filter_idc": 1},
                 split=(1, 1, 2, 3, 5))
    # data ends at the stop bit, inside a byte and inside a word
    slice_ending(stream, rng, mixed, lambda end: end % 8 < 5 and end % 32 > 8,
                 1, 0, 5, 0, 20, 2, poc_lsb=6, qp=26,
                 extras={"delta_pic_order_cnt_bottom": 0, "redundant_pic_cnt": 1},
                 trailing_skip=False, trim=True)

    # full-width picture with pic_order_cnt_type 2 and one reference
    stream.add_sps(make_sps(poc_type=2, frame_bits=4, constraint=0x40, level=40))
    stream.add_pps(make_pps(refs=1, qp=30, deblocking=0, constrained_intra=1))
    bright = replace(heavy, block_mean=4.0, intra16=0.5)
    random_slice(stream, rng, bright, 5, 1, 7, 118, 5, 0, idr_pic_id=0, qp=30)
    ending_two_bits(stream, rng, replace(mixed, p_types=(0.3, 0.1, 0.1, 0.2, 0.3)),
                    1, 1, 5, 117, 127, 1, qp=30, trailing_skip=False)
    return stream


CASES = {
    "workload": lambda: tuned_workload()[0],
    "corner": corner,
    "intra_short": short_intra,
    "inter_short": short_inter,
    "tail_short": short_tail,
}


if __name__ == "__main__":
    stream, rate, density = tuned_workload()
    self_check(stream)
    print(f"workload: {stream.macroblock_count()} macroblocks, {rate:.1f} bits/macroblock, density {density:.3f}")
    for name, build in CASES.items():
        stream = build()
        self_check(stream)
        print(f"{name}: {len(stream.units)} NAL units, {stream.macroblock_count()} macroblocks, "
              f"{bits_per_macroblock(stream) if stream.macroblock_count() else 0:.1f} bits/macroblock")
