KIND_MB = 0x1
KIND_SUB = 0x4
KIND_REF = 0x5
KIND_MVD = 0x6
KIND_CODED = 0x7
KIND_BLOCK = 0x8
KIND_LEVEL = 0x9
KIND_SLICE_END = 0xE


def _signed(value, bits):
    return value & ((1 << bits) - 1)


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def mb_word(addr, skip, field, mb_type, transform_8x8):
    return (KIND_MB << 60 | addr << 44 | int(skip) << 43 | int(field) << 42
            | mb_type << 36 | int(transform_8x8) << 35)


def modes_word(modes):
    word = 0
    for k, (flag, rem) in enumerate(modes):
        word |= (flag << 3 | (0 if flag else rem)) << (4 * k)
    return word


def pcm_word(chunk):
    return int.from_bytes(bytes(chunk), "big")


def sub_word(sub_types):
    word = KIND_SUB << 60
    for k, sub in enumerate(sub_types):
        word |= sub << (4 * k)
    return word


def ref_word(lst, refs):
    word = KIND_REF << 60 | lst << 56
    for k, ref in enumerate(refs):
        word |= (ref & 0x3F) << (6 * k)
    return word


def mvd_word(lst, part, sub, horizontal, vertical):
    return (KIND_MVD << 60 | lst << 56 | part << 54 | sub << 52
            | _signed(_saturate(horizontal, 16), 16) << 16 | _signed(_saturate(vertical, 16), 16))


def coded_word(cbp, transform_8x8, chroma_pred, qp_delta, qp_parsed):
    return (KIND_CODED << 60 | cbp | int(transform_8x8) << 6 | chroma_pred << 7
            | _signed(qp_delta, 8) << 9 | int(qp_parsed) << 17)


def block_word(cat, index, count):
    return KIND_BLOCK << 60 | cat << 56 | index << 48 | count << 40


def level_word(index, level):
    return KIND_LEVEL << 60 | index << 50 | _signed(_saturate(level, 24), 24)


def slice_end_word(cause, next_addr):
    return KIND_SLICE_END << 60 | int(cause != 0) << 56 | cause << 53 | (next_addr & 0xFFFF)


def describe(word):
    kind = word >> 60
    if kind == KIND_MB:
        return (f"MB addr={word >> 44 & 0xFFFF} skip={word >> 43 & 1} field={word >> 42 & 1} "
                f"type={word >> 36 & 0x3F} t8x8={word >> 35 & 1}")
    if kind == KIND_SUB:
        return f"SUB {word & 0xFFFF:04x}"
    if kind == KIND_REF:
        return f"REF list={word >> 56 & 1} {word & 0xFFFFFF:06x}"
    if kind == KIND_MVD:
        def s16(v):
            return v - 0x10000 if v & 0x8000 else v
        return (f"MVD list={word >> 56 & 1} part={word >> 54 & 3} sub={word >> 52 & 3} "
                f"x={s16(word >> 16 & 0xFFFF)} y={s16(word & 0xFFFF)}")
    if kind == KIND_CODED:
        qp = word >> 9 & 0xFF
        return (f"CODED cbp={word & 0x3F:02x} t8x8={word >> 6 & 1} chroma={word >> 7 & 3} "
                f"qp_delta={qp - 256 if qp & 0x80 else qp} parsed={word >> 17 & 1}")
    if kind == KIND_BLOCK:
        return f"BLOCK cat={word >> 56 & 0xF} idx={word >> 48 & 0xFF} count={word >> 40 & 0xFF}"
    if kind == KIND_LEVEL:
        level = word & 0xFFFFFF
        return f"LEVEL idx={word >> 50 & 0x3F} level={level - (1 << 24) if level & 0x800000 else level}"
    if kind == KIND_SLICE_END:
        return f"SLICE_END error={word >> 56 & 1} cause={word >> 53 & 7} next={word & 0xFFFF}"
    return f"payload {word:016x}"
