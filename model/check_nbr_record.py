#!/usr/bin/env python3

import functools
import random
import sys

import numpy as np

RECORD_BITS = 128
MAX_MAGNITUDE = 200

# BIT MAP
MB_FIELDS = [
    ("kind", 48, 3),
    ("field", 51, 1),
    ("cbp_luma", 52, 4),
    ("cbp_chroma", 56, 2),
    ("t8x8", 58, 1),
    ("chroma_pred_nz", 59, 1),
    ("cbf_dc_y", 60, 1),
    ("cbf_dc_cb", 61, 1),
    ("cbf_dc_cr", 62, 1),
]
MVD_BASE = [0, 24, 64, 88]  # per position: x l0, y l0, x l1, y l1 in 6-bit steps
CBF_Y_LSB = 112
CBF_CB_LSB = 116
CBF_CR_LSB = 118
REF_LSB = [(120, 122), (124, 126)]  # per half: ref_gt0, ref_gt1 (list 0 in the lower bit)
RESERVED_BITS = [63]


def bit_map():
    """Every field of the record as (name, lsb, width)."""
    fields = [("mb." + name, lsb, width) for name, lsb, width in MB_FIELDS]
    for position, base in enumerate(MVD_BASE):
        for lst in range(2):
            fields.append((f"blk{position}.mvd_x{lst}", base + 12 * lst, 6))
            fields.append((f"blk{position}.mvd_y_class{lst}", base + 12 * lst + 6, 6))
    for position in range(4):
        fields.append((f"blk{position}.cbf_y", CBF_Y_LSB + position, 1))
    for position in range(2):
        fields.append((f"cbf_cb{position}", CBF_CB_LSB + position, 1))
        fields.append((f"cbf_cr{position}", CBF_CR_LSB + position, 1))
    for half, (gt0, gt1) in enumerate(REF_LSB):
        fields.append((f"half{half}.ref_gt0", gt0, 2))
        fields.append((f"half{half}.ref_gt1", gt1, 2))
    return fields


def check_bit_map():
    used = np.zeros(RECORD_BITS, dtype=int)
    for _, lsb, width in bit_map():
        used[lsb:lsb + width] += 1
    for bit in RESERVED_BITS:
        used[bit] += 1
    errors = []
    if np.any(used > 1):
        errors.append(f"bits used twice: {np.flatnonzero(used > 1).tolist()}")
    if np.any(used == 0):
        errors.append(f"bits unassigned: {np.flatnonzero(used == 0).tolist()}")
    return errors


# MVD CODING
def mvd_x_field(magnitude):
    return min(magnitude, 33)


def mvd_y_class(magnitude):
    if magnitude <= 33:
        return magnitude
    if magnitude <= 65:
        return 34 + (magnitude - 34) // 2
    return 50


def abs_mvd_from_record(value, component, cur_field, nbr_field):
    """absMvdCompN clipped at 33, from a stored field value."""
    if component == 0:
        return value
    if not cur_field and nbr_field:
        return 2 * value if value <= 16 else 33
    if cur_field and not nbr_field:
        if value <= 33:
            return value // 2
        if value <= 49:
            return value - 17
        return 33
    return min(value, 33)


def abs_mvd_standard(magnitude, component, cur_field, nbr_field):
    if component == 1 and not cur_field and nbr_field:
        return magnitude * 2
    if component == 1 and cur_field and not nbr_field:
        return magnitude // 2
    return magnitude


def ctx_idx_inc(total):
    return np.where(total < 3, 0, np.where(total <= 32, 1, 2))


# PACKING
def pack(edge):
    word = 0

    def put(value, lsb, width):
        nonlocal word
        if value < 0 or value >= 1 << width:
            raise ValueError(f"value {value} does not fit {width} bits")
        word |= value << lsb

    for name, lsb, width in MB_FIELDS:
        put(edge["mb"][name], lsb, width)
    for position, base in enumerate(MVD_BASE):
        blk = edge["blk"][position]
        for lst in range(2):
            put(blk["mvd_x"][lst], base + 12 * lst, 6)
            put(blk["mvd_y_class"][lst], base + 12 * lst + 6, 6)
        put(blk["cbf_y"], CBF_Y_LSB + position, 1)
    for position in range(2):
        put(edge["cbf_cb"][position], CBF_CB_LSB + position, 1)
        put(edge["cbf_cr"][position], CBF_CR_LSB + position, 1)
    for half, (gt0, gt1) in enumerate(REF_LSB):
        blk = edge["blk"][2 * half]
        put(blk["ref_gt0"][0] | blk["ref_gt0"][1] << 1, gt0, 2)
        put(blk["ref_gt1"][0] | blk["ref_gt1"][1] << 1, gt1, 2)
    return word


def unpack(word):
    def get(lsb, width):
        return (word >> lsb) & ((1 << width) - 1)

    edge = {"mb": {name: get(lsb, width) for name, lsb, width in MB_FIELDS}, "blk": []}
    for position, base in enumerate(MVD_BASE):
        gt0 = get(REF_LSB[position // 2][0], 2)
        gt1 = get(REF_LSB[position // 2][1], 2)
        edge["blk"].append({
            "cbf_y": get(CBF_Y_LSB + position, 1),
            "ref_gt0": [gt0 & 1, gt0 >> 1],
            "ref_gt1": [gt1 & 1, gt1 >> 1],
            "mvd_x": [get(base + 12 * lst, 6) for lst in range(2)],
            "mvd_y_class": [get(base + 12 * lst + 6, 6) for lst in range(2)],
        })
    edge["cbf_cb"] = [get(CBF_CB_LSB + position, 1) for position in range(2)]
    edge["cbf_cr"] = [get(CBF_CR_LSB + position, 1) for position in range(2)]
    return edge


def random_edge(rng):
    edge = {"mb": {name: rng.getrandbits(width) for name, _, width in MB_FIELDS}, "blk": []}
    for position in range(4):
        if position % 2 == 0:
            gt0 = [rng.getrandbits(1) for _ in range(2)]
            gt1 = [gt0[lst] & rng.getrandbits(1) for lst in range(2)]
        edge["blk"].append({
            "cbf_y": rng.getrandbits(1),
            "ref_gt0": list(gt0),
            "ref_gt1": list(gt1),
            "mvd_x": [mvd_x_field(rng.randrange(300)) for _ in range(2)],
            "mvd_y_class": [mvd_y_class(rng.randrange(300)) for _ in range(2)],
        })
    edge["cbf_cb"] = [rng.getrandbits(1) for _ in range(2)]
    edge["cbf_cr"] = [rng.getrandbits(1) for _ in range(2)]
    return edge


def check_round_trip(count):
    rng = random.Random(6)
    errors = []
    for index in range(count):
        edge = random_edge(rng)
        word = pack(edge)
        if word >> RECORD_BITS:
            errors.append(f"record {index} is wider than {RECORD_BITS} bits")
        if unpack(word) != edge:
            errors.append(f"record {index} does not survive pack and unpack")
        if len(errors) > 10:
            break
    return errors


# STORED VALUES THROUGH THE RECORD
@functools.cache
def stored_values(component, position, lst):
    """Field value read back from a record for every magnitude 0 to MAX_MAGNITUDE."""
    rng = random.Random(position * 4 + lst * 2 + component)
    values = np.zeros(MAX_MAGNITUDE + 1, dtype=int)
    for magnitude in range(MAX_MAGNITUDE + 1):
        edge = random_edge(rng)
        blk = edge["blk"][position]
        if component == 0:
            blk["mvd_x"][lst] = mvd_x_field(magnitude)
        else:
            blk["mvd_y_class"][lst] = mvd_y_class(magnitude)
        back = unpack(pack(edge))["blk"][position]
        values[magnitude] = back["mvd_x"][lst] if component == 0 else back["mvd_y_class"][lst]
    return values


def check_ctx_idx_inc():
    """Compare ctxIdxInc over every neighbor combination, returns (cases, errors)."""
    magnitudes = np.arange(MAX_MAGNITUDE + 1)
    errors = []
    cases = 0
    for mbaff in (0, 1):
        for cur_field in (0, 1):
            for cur_bottom in (0, 1):
                for left_field in (0, 1):
                    for above_field in (0, 1):
                        if not mbaff and (cur_bottom or left_field != cur_field or above_field != cur_field):
                            continue

                        # Neighbor B of a frame bottom macroblock is the top macroblock of its own pair.
                        a_field = left_field
                        b_field = cur_field if (mbaff and not cur_field and cur_bottom) else above_field
                        for component in (0, 1):
                            for position in range(4):
                                for lst in range(2):
                                    stored = stored_values(component, position, lst)
                                    from_record_a = np.array([abs_mvd_from_record(v, component, cur_field, a_field)
                                                              for v in stored])
                                    from_record_b = np.array([abs_mvd_from_record(v, component, cur_field, b_field)
                                                              for v in stored])
                                    exact_a = np.array([abs_mvd_standard(m, component, cur_field, a_field)
                                                        for m in magnitudes])
                                    exact_b = np.array([abs_mvd_standard(m, component, cur_field, b_field)
                                                        for m in magnitudes])
                                    got = ctx_idx_inc(from_record_a[:, None] + from_record_b[None, :])
                                    want = ctx_idx_inc(exact_a[:, None] + exact_b[None, :])
                                    cases += got.size
                                    bad = np.argwhere(got != want)
                                    for a, b in bad[:3]:
                                        errors.append(
                                            f"mbaff {mbaff} cur_field {cur_field} cur_bottom {cur_bottom} "
                                            f"left_field {left_field} above_field {above_field} "
                                            f"component {component} position {position} list {lst}: "
                                            f"|mvdA| {a} |mvdB| {b} gives ctxIdxInc {got[a, b]}, "
                                            f"standard {want[a, b]}")
    return cases, errors


def main():
    errors = check_bit_map()
    errors += check_round_trip(2000)
    cases, ctx_errors = check_ctx_idx_inc()
    errors += ctx_errors
    for line in errors[:20]:
        print("FAIL", line)
    if errors:
        print(f"FAIL {len(errors)} mismatches")
        return 1
    print(f"PASS record of {RECORD_BITS} bits, {cases} mvd ctxIdxInc cases match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
