from dataclasses import dataclass

from syntax import SliceParam

HIGH_PROFILES = (100, 110, 122, 244, 44, 83, 86, 118, 128, 138, 139, 134, 135)


class RbspReader:
    def __init__(self, data):
        self.data = data
        self.pos = 0

    def u(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | ((self.data[self.pos >> 3] >> (7 - (self.pos & 7))) & 1)
            self.pos += 1
        return value

    def ue(self):
        zeros = 0
        while self.u(1) == 0:
            zeros += 1
        return (1 << zeros) - 1 + self.u(zeros)

    def se(self):
        code = self.ue()
        return (code + 1) // 2 if code % 2 else -(code // 2)

    def last_one(self):
        for index in range(len(self.data) - 1, -1, -1):
            byte = self.data[index]
            if byte:
                return index * 8 + 7 - (byte & -byte).bit_length() + 1
        return -1

    def more_rbsp_data(self):
        return self.pos < self.last_one()


def nal_units(stream):
    """Split an Annex B byte stream into (nal_unit_type, nal_ref_idc, rbsp)."""
    starts = []
    index = 0
    while True:
        index = stream.find(b"\x00\x00\x01", index)
        if index < 0:
            break
        starts.append(index + 3)
        index += 3
    for number, start in enumerate(starts):
        end = starts[number + 1] - 3 if number + 1 < len(starts) else len(stream)
        payload = stream[start:end]
        while payload.endswith(b"\x00") and number + 1 < len(starts):
            payload = payload[:-1]
        header = payload[0]
        yield header & 0x1F, (header >> 5) & 3, remove_emulation(payload[1:])


def remove_emulation(payload):
    out = bytearray()
    zeros = 0
    for byte in payload:
        if zeros >= 2 and byte == 3:
            zeros = 0
            continue
        out.append(byte)
        zeros = zeros + 1 if byte == 0 else 0
    return bytes(out)


def _scaling_list(reader, size):
    last = next_scale = 8
    for _ in range(size):
        if next_scale:
            next_scale = (last + reader.se() + 256) % 256
        last = next_scale or last


@dataclass
class Sps:
    chroma_format_idc: int = 1
    log2_max_frame_num: int = 4
    poc_type: int = 0
    log2_max_poc_lsb: int = 4
    delta_pic_order_always_zero: bool = False
    width_mbs: int = 0
    height_map_units: int = 0
    frame_mbs_only: bool = True
    mbaff: bool = False
    direct_8x8_inference: bool = True


@dataclass
class Pps:
    sps_id: int = 0
    entropy_coding_mode: bool = False
    bottom_field_pic_order_present: bool = False
    num_ref_l0_default: int = 1
    num_ref_l1_default: int = 1
    weighted_pred: bool = False
    weighted_bipred_idc: int = 0
    pic_init_qp: int = 26
    deblocking_control: bool = False
    redundant_pic_cnt_present: bool = False
    transform_8x8_mode: bool = False


def parse_sps(rbsp):
    r = RbspReader(rbsp)
    sps = Sps()
    profile = r.u(8)
    r.u(16)
    sps_id = r.ue()
    if profile in HIGH_PROFILES:
        sps.chroma_format_idc = r.ue()
        if sps.chroma_format_idc == 3:
            r.u(1)
        r.ue()
        r.ue()
        r.u(1)
        if r.u(1):
            for index in range(8 if sps.chroma_format_idc != 3 else 12):
                if r.u(1):
                    _scaling_list(r, 16 if index < 6 else 64)
    sps.log2_max_frame_num = r.ue() + 4
    sps.poc_type = r.ue()
    if sps.poc_type == 0:
        sps.log2_max_poc_lsb = r.ue() + 4
    elif sps.poc_type == 1:
        sps.delta_pic_order_always_zero = bool(r.u(1))
        r.se()
        r.se()
        for _ in range(r.ue()):
            r.se()
    r.ue()
    r.u(1)
    sps.width_mbs = r.ue() + 1
    sps.height_map_units = r.ue() + 1
    sps.frame_mbs_only = bool(r.u(1))
    if not sps.frame_mbs_only:
        sps.mbaff = bool(r.u(1))
    sps.direct_8x8_inference = bool(r.u(1))
    return sps_id, sps


def parse_pps(rbsp, sps_table):
    r = RbspReader(rbsp)
    pps = Pps()
    pps_id = r.ue()
    pps.sps_id = r.ue()
    pps.entropy_coding_mode = bool(r.u(1))
    pps.bottom_field_pic_order_present = bool(r.u(1))
    if r.ue() != 0:
        raise ValueError("slice groups are not supported")
    pps.num_ref_l0_default = r.ue() + 1
    pps.num_ref_l1_default = r.ue() + 1
    pps.weighted_pred = bool(r.u(1))
    pps.weighted_bipred_idc = r.u(2)
    pps.pic_init_qp = 26 + r.se()
    r.se()
    r.se()
    pps.deblocking_control = bool(r.u(1))
    r.u(1)
    pps.redundant_pic_cnt_present = bool(r.u(1))
    if r.more_rbsp_data():
        pps.transform_8x8_mode = bool(r.u(1))
        if r.u(1):
            chroma_format = sps_table[pps.sps_id].chroma_format_idc
            count = 6 + (2 if chroma_format != 3 else 6) * int(pps.transform_8x8_mode)
            for index in range(count):
                if r.u(1):
                    _scaling_list(r, 16 if index < 6 else 64)
        r.se()
    return pps_id, pps


@dataclass
class SliceHeader:
    param: SliceParam
    data: bytes          # slice data from the first byte after cabac_alignment_one_bit
    stop_ends: tuple     # candidate lengths in bits through the rbsp_stop_one_bit


def _ref_list_modification(r):
    if r.u(1):
        while True:
            idc = r.ue()
            if idc == 3:
                break
            r.ue()


def _pred_weight_table(r, chroma, counts):
    r.ue()
    if chroma:
        r.ue()
    for count in counts:
        for _ in range(count):
            if r.u(1):
                r.se()
                r.se()
            if chroma and r.u(1):
                for _ in range(2):
                    r.se()
                    r.se()


def parse_slice(nal_type, nal_ref_idc, rbsp, sps_table, pps_table):
    r = RbspReader(rbsp)
    first_mb = r.ue()
    slice_type = r.ue() % 5
    pps = pps_table[r.ue()]
    sps = sps_table[pps.sps_id]
    r.u(sps.log2_max_frame_num)
    field_pic = bottom = False
    if not sps.frame_mbs_only:
        field_pic = bool(r.u(1))
        if field_pic:
            bottom = bool(r.u(1))
    if nal_type == 5:
        r.ue()
    if sps.poc_type == 0:
        r.u(sps.log2_max_poc_lsb)
        if pps.bottom_field_pic_order_present and not field_pic:
            r.se()
    if sps.poc_type == 1 and not sps.delta_pic_order_always_zero:
        r.se()
        if pps.bottom_field_pic_order_present and not field_pic:
            r.se()
    if pps.redundant_pic_cnt_present:
        r.ue()
    if slice_type == 1:
        r.u(1)
    num_l0, num_l1 = pps.num_ref_l0_default, pps.num_ref_l1_default
    if slice_type in (0, 1):
        if r.u(1):
            num_l0 = r.ue() + 1
            if slice_type == 1:
                num_l1 = r.ue() + 1
    if slice_type != 2:
        _ref_list_modification(r)
        if slice_type == 1:
            _ref_list_modification(r)
    chroma = sps.chroma_format_idc != 0
    if pps.weighted_pred and slice_type == 0:
        _pred_weight_table(r, chroma, [num_l0])
    elif pps.weighted_bipred_idc == 1 and slice_type == 1:
        _pred_weight_table(r, chroma, [num_l0, num_l1])
    if nal_ref_idc:
        if nal_type == 5:
            r.u(2)
        elif r.u(1):
            while True:
                op = r.ue()
                if op == 0:
                    break
                if op in (1, 3):
                    r.ue()
                if op == 2:
                    r.ue()
                if op in (3, 6):
                    r.ue()
                if op == 4:
                    r.ue()
    cabac_init_idc = 0
    if pps.entropy_coding_mode and slice_type != 2:
        cabac_init_idc = r.ue()
    slice_qp = pps.pic_init_qp + r.se()
    if pps.deblocking_control:
        if r.ue() != 1:
            r.se()
            r.se()
    while r.pos % 8:
        r.u(1)
    start = r.pos

    # The x264 encoder sets the final bit of a slice's last byte from the frame
    # number, after the rbsp_stop_one_bit. When that bit is 1 the stop bit is
    # either that bit itself or the last 1 before it, so both ends are kept.
    stop = r.last_one()
    ends = [stop + 1 - start]
    if stop % 8 == 7:
        earlier = RbspReader(rbsp[:stop // 8] + bytes([rbsp[stop // 8] & 0xFE])).last_one()
        if earlier >= start:
            ends.append(earlier + 1 - start)

    mbaff = sps.mbaff and not field_pic
    frame_height = (1 if sps.frame_mbs_only else 2) * sps.height_map_units
    param = SliceParam(
        slice_type=slice_type,
        cabac_init_idc=cabac_init_idc,
        slice_qp=slice_qp,
        mbaff=mbaff,
        field_pic=field_pic,
        bottom_field=bottom,
        transform_8x8_mode=pps.transform_8x8_mode,
        direct_8x8_inference=sps.direct_8x8_inference,
        monochrome=sps.chroma_format_idc == 0,
        num_ref_l0_minus1=num_l0 - 1 if slice_type != 2 else 0,
        num_ref_l1_minus1=num_l1 - 1 if slice_type == 1 else 0,
        first_mb=first_mb * (2 if mbaff else 1),
        width_mbs=sps.width_mbs,
        height_mbs=frame_height // (2 if field_pic else 1),
    )
    return SliceHeader(param, rbsp[start // 8:], tuple(ends))


def slices(stream):
    """Yield the CABAC slices of a byte stream with their parameters and data."""
    sps_table = {}
    pps_table = {}
    for nal_type, nal_ref_idc, rbsp in nal_units(stream):
        if nal_type == 7:
            sps_id, sps = parse_sps(rbsp)
            sps_table[sps_id] = sps
        elif nal_type == 8:
            pps_id, pps = parse_pps(rbsp, sps_table)
            pps_table[pps_id] = pps
        elif nal_type in (1, 5):
            yield parse_slice(nal_type, nal_ref_idc, rbsp, sps_table, pps_table)
