#!/usr/bin/env python3
import os
import sys
from collections import Counter, namedtuple
from dataclasses import dataclass, field

import numpy as np

WINDOW = 64
UNITS = 16
MARGIN = 8

BETA = [0] * 16 + list(range(6, 19)) + list(range(20, 89, 2))
TC = [0] * 18 + [
    3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9, 10, 10, 11, 13, 14, 15, 17, 19, 21,
    24, 25, 29, 33, 36, 41, 45, 51, 57, 64, 71, 80, 89, 100, 112, 125, 141,
    157, 177, 198, 222, 250, 280, 314, 352, 395,
]
LONG_F = (59, 50, 41, 32, 23, 14, 5)
LONG_T = (6, 5, 4, 3, 2, 1, 1)

# register map
ADDR_ID = 0x0000
ADDR_PIC_SIZE = 0x0004
ADDR_DISABLE = 0x0008
ADDR_LUMA_OFFSET = 0x000C
ADDR_CB_OFFSET = 0x0010
ADDR_CR_OFFSET = 0x0014
ADDR_CQP_TABLE = 0x0040
ID_VALUE = 0x57444246

WRITE_MASKS = {
    ADDR_PIC_SIZE: 0x1FFF1FFF,
    ADDR_DISABLE: 0x7,
    ADDR_LUMA_OFFSET: 0xFF,
    ADDR_CB_OFFSET: 0x3F00FF,
    ADDR_CR_OFFSET: 0x3F00FF,
}
for _n in range(16):
    WRITE_MASKS[ADDR_CQP_TABLE + 4 * _n] = 0x3F3F3F3F


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip3(low, high, value):
    if value < low:
        return low
    if value > high:
        return high
    return value


def count(stats, key, amount=1):
    if stats is not None:
        stats[key] += amount


def pack_table(table):
    words = []
    for n in range(16):
        word = 0
        for k in range(4):
            word |= (table[4 * n + k] & 0x3F) << (8 * k)
        words.append(word)
    return words


@dataclass(frozen=True)
class Config:
    width: int = 64
    height: int = 64
    disable: int = 0
    luma_offset: int = 0
    cb_offset: int = 0
    cr_offset: int = 0
    cqp_table: tuple = tuple(range(64))

    @property
    def columns(self):
        return (self.width + WINDOW - 1) // WINDOW

    @property
    def rows(self):
        return (self.height + WINDOW - 1) // WINDOW

    @property
    def windows(self):
        return self.columns * self.rows

    def offset_word(self, comp):
        return (self.luma_offset, self.cb_offset, self.cr_offset)[comp]

    def beta_offset(self, comp):
        return signed(self.offset_word(comp), 4)

    def tc_offset(self, comp):
        return signed(self.offset_word(comp) >> 4, 4)

    def qp_offset(self, comp):
        return signed(self.offset_word(comp) >> 16, 6)

    def disabled(self, comp):
        return (self.disable >> comp) & 1 == 1

    def validate(self):
        if self.width < 8 or self.width > 4096 or self.width % 8:
            raise ValueError(f"picture width {self.width} is not a multiple of 8 in 8..4096")
        if self.height < 8 or self.height > 4096 or self.height % 8:
            raise ValueError(f"picture height {self.height} is not a multiple of 8 in 8..4096")


class Registers:
    def __init__(self):
        self.values = {
            ADDR_PIC_SIZE: 64 | (64 << 16),
            ADDR_DISABLE: 0,
            ADDR_LUMA_OFFSET: 0,
            ADDR_CB_OFFSET: 0,
            ADDR_CR_OFFSET: 0,
        }
        for n, word in enumerate(pack_table(range(64))):
            self.values[ADDR_CQP_TABLE + 4 * n] = word

    def write(self, addr, data):
        if addr in WRITE_MASKS:
            self.values[addr] = data & WRITE_MASKS[addr]

    def read(self, addr):
        if addr == ADDR_ID:
            return ID_VALUE
        return self.values.get(addr, 0)

    def snapshot(self):
        table = []
        for n in range(16):
            word = self.values[ADDR_CQP_TABLE + 4 * n]
            table.extend((word >> (8 * k)) & 0x3F for k in range(4))
        size = self.values[ADDR_PIC_SIZE]
        return Config(
            width=size & 0x1FFF,
            height=(size >> 16) & 0x1FFF,
            disable=self.values[ADDR_DISABLE],
            luma_offset=self.values[ADDR_LUMA_OFFSET],
            cb_offset=self.values[ADDR_CB_OFFSET],
            cr_offset=self.values[ADDR_CR_OFFSET],
            cqp_table=tuple(table),
        )


def config_writes(config):
    writes = [
        (ADDR_PIC_SIZE, config.width | (config.height << 16)),
        (ADDR_DISABLE, config.disable),
        (ADDR_LUMA_OFFSET, config.luma_offset),
        (ADDR_CB_OFFSET, config.cb_offset),
        (ADDR_CR_OFFSET, config.cr_offset),
    ]
    for n, word in enumerate(pack_table(config.cqp_table)):
        writes.append((ADDR_CQP_TABLE + 4 * n, word))
    return writes


def offset_word(beta_offset, tc_offset, qp_offset=0):
    return (beta_offset & 0xF) | ((tc_offset & 0xF) << 4) | ((qp_offset & 0x3F) << 16)


# metadata unit

UNIT_FIELDS = (
    ("cu_left", 0, 1), ("cu_top", 1, 1), ("tu_left", 2, 1), ("tu_top", 3, 1),
    ("tu_w_log2", 4, 3), ("tu_h_log2", 7, 3), ("intra", 10, 1), ("isp", 11, 1),
    ("subblock", 12, 1), ("cbf_y", 13, 1), ("cbf_cb", 14, 1), ("cbf_cr", 15, 1),
    ("qp_y", 16, 6), ("pred_l0", 22, 1), ("pred_l1", 23, 1),
    ("ref_l0", 24, 4), ("ref_l1", 28, 4),
    ("mv_l0_x", 32, 16), ("mv_l0_y", 48, 16), ("mv_l1_x", 64, 16), ("mv_l1_y", 80, 16),
)
SIGNED_FIELDS = {"mv_l0_x", "mv_l0_y", "mv_l1_x", "mv_l1_y"}

Unit = namedtuple("Unit", [name for name, _, _ in UNIT_FIELDS])


def decode_unit(word):
    values = []
    for name, lsb, width in UNIT_FIELDS:
        value = (word >> lsb) & ((1 << width) - 1)
        if name in SIGNED_FIELDS:
            value = signed(value, width)
        values.append(value)
    return Unit(*values)


def encode_unit(unit, reserved=0):
    word = 0
    for name, lsb, width in UNIT_FIELDS:
        word |= (getattr(unit, name) & ((1 << width) - 1)) << lsb
    return word | ((reserved & 0xFFFFFFFF) << 96)


def make_unit(**fields):
    values = {name: 0 for name, _, _ in UNIT_FIELDS}
    values["tu_w_log2"] = 2
    values["tu_h_log2"] = 2
    values.update(fields)
    return Unit(**values)


# edge records

Record = namedtuple("Record", "bs qp luma_class chroma_class cb cr")


def pack_record(bs, qp, luma_class, chroma_class, cb, cr):
    return bs | (qp << 2) | (luma_class << 8) | (chroma_class << 10) | (cb << 12) | (cr << 13)


def unpack_record(word):
    return Record(word & 3, (word >> 2) & 0x3F, (word >> 8) & 3, (word >> 10) & 1,
                  (word >> 12) & 1, (word >> 13) & 1)


def motion_vectors(unit):
    vectors = []
    if unit.pred_l0:
        vectors.append((unit.ref_l0, unit.mv_l0_x, unit.mv_l0_y))
    if unit.pred_l1:
        vectors.append((unit.ref_l1, unit.mv_l1_x, unit.mv_l1_y))
    return vectors


def vectors_differ(a, b):
    return abs(a[1] - b[1]) >= 8 or abs(a[2] - b[2]) >= 8


def prediction_differs(p, q, stats=None):
    mp = motion_vectors(p)
    mq = motion_vectors(q)
    if len(mp) != len(mq):
        count(stats, "motion: vector counts differ")
        return True
    if sorted(m[0] for m in mp) != sorted(m[0] for m in mq):
        count(stats, "motion: reference pictures differ")
        return True
    if len(mp) == 0:
        return False
    if len(mp) == 1:
        differs = vectors_differ(mp[0], mq[0])
        count(stats, f"motion: one vector, {'differs' if differs else 'close'}")
        return differs
    if mp[0][0] != mp[1][0]:
        by_ref = {m[0]: m for m in mq}
        differs = any(vectors_differ(m, by_ref[m[0]]) for m in mp)
        count(stats, f"motion: two references, {'differs' if differs else 'close'}")
        return differs
    straight = vectors_differ(mp[0], mq[0]) or vectors_differ(mp[1], mq[1])
    crossed = vectors_differ(mp[0], mq[1]) or vectors_differ(mp[1], mq[0])
    count(stats, f"motion: one reference twice, {'both pairings differ' if straight and crossed else 'a pairing is close'}")
    return straight and crossed


def boundary_strength(p, q, transform, prediction, stats=None):
    if p.intra or q.intra:
        count(stats, "bS 2 intra")
        return 2
    if transform and (p.cbf_y or q.cbf_y):
        count(stats, "bS 1 coefficients")
        return 1
    # motion counts at CU and subblock edges only, not at a transform split inside a CU
    if prediction and prediction_differs(p, q, stats):
        count(stats, "bS 1 motion")
        return 1
    count(stats, "bS 0")
    return 0


class EdgeLine:
    """The units on the line through unit (ux, uy) across its left (vertical) or top edge."""

    def __init__(self, units, ux, uy, vertical, limits):
        self.units = units
        self.vertical = vertical
        self.fixed = uy if vertical else ux
        self.index = ux if vertical else uy
        self.count = limits[0] if vertical else limits[1]

    def unit(self, k):
        return self.units[self.fixed][k] if self.vertical else self.units[k][self.fixed]

    def size(self, k):
        unit = self.unit(k)
        return unit.tu_w_log2 if self.vertical else unit.tu_h_log2

    def transform_edge(self, k):
        """The edge before unit k is a transform block edge; the picture edges count as ones."""
        if k <= 0 or k >= self.count:
            return True
        unit = self.unit(k)
        return bool(unit.tu_left if self.vertical else unit.tu_top)

    def cu_edge(self, k):
        if k <= 0 or k >= self.count:
            return True
        unit = self.unit(k)
        return bool(unit.cu_left if self.vertical else unit.cu_top)

    def chroma_size(self, k):
        """Luma samples across the chroma transform block of unit k, which is the whole CU with isp."""
        if not self.unit(k).isp:
            return 1 << self.size(k)
        start = k
        while not self.cu_edge(start):
            start -= 1
        end = k + 1
        while not self.cu_edge(end):
            end += 1
        return 4 * (end - start)


def luma_class(line, transform, p, q):
    k = line.index
    if transform:
        p_size, q_size = line.size(k - 1), line.size(k)
        if p_size <= 2 or q_size <= 2:
            return 0
        if p_size >= 5 and q_size >= 5 and not p.subblock and not q.subblock:
            return 3
        return 2
    # subblock edge: the nearest transform block edge limits both sides
    if line.transform_edge(k - 1) or line.transform_edge(k + 1):
        return 0
    if line.transform_edge(k - 2) or line.transform_edge(k + 2):
        return 1
    return 2


def edge_record(units, ux, uy, vertical, limits, stats=None):
    """Record of the left (vertical) or top edge of unit (ux, uy); limits is the picture size in units."""
    line = EdgeLine(units, ux, uy, vertical, limits)
    k = line.index
    p, q = line.unit(k - 1), line.unit(k)
    position = 4 * k
    cu_edge = line.cu_edge(k)
    transform = line.transform_edge(k)
    subblock_edge = position % 8 == 0 and q.subblock and not cu_edge
    if not transform and not subblock_edge:
        return 0
    bs = boundary_strength(p, q, transform, cu_edge or subblock_edge, stats)
    luma = luma_class(line, transform, p, q)
    if not transform:
        count(stats, f"subblock edge, luma class {luma}")

    cb = cr = chroma = 0
    if position % 16 == 0 and (cu_edge or (transform and not q.isp)):
        intra = p.intra or q.intra
        chroma = int(line.chroma_size(k - 1) >= 16 and line.chroma_size(k) >= 16)
        cb = int(bool(intra or (transform and (p.cbf_cb or q.cbf_cb) and chroma)))
        cr = int(bool(intra or (transform and (p.cbf_cr or q.cbf_cr) and chroma)))
        if not intra and not chroma and transform and (p.cbf_cb or q.cbf_cb or p.cbf_cr or q.cbf_cr):
            count(stats, "chroma bSc 1 beside a small transform block")

    # a record that filters nothing is sent as zero
    if bs == 0 and not cb and not cr:
        return 0
    return pack_record(bs, (p.qp_y + q.qp_y + 1) >> 1, luma, chroma, cb, cr)


def picture_records(units, config, stats=None):
    rows = len(units)
    cols = len(units[0])
    limits = (config.width // 4, config.height // 4)
    left = np.zeros((rows, cols), dtype=np.int64)
    top = np.zeros((rows, cols), dtype=np.int64)
    for uy in range(config.height // 4):
        for ux in range(config.width // 4):
            if ux > 0:
                left[uy, ux] = edge_record(units, ux, uy, True, limits, stats)
            if uy > 0:
                top[uy, ux] = edge_record(units, ux, uy, False, limits, stats)
    return left, top


# filter arithmetic

def clip1(value, stats=None, key=None):
    if value < 0 or value > 1023:
        count(stats, key)
        return clip3(0, 1023, value)
    return value


def luma_thresholds(qp, bs, config):
    beta = BETA[clip3(0, 63, qp + 2 * config.beta_offset(0))] * 4
    tc = TC[clip3(0, 65, qp + 2 * (bs - 1) + 2 * config.tc_offset(0))]
    return beta, tc


def chroma_thresholds(qp, bsc, comp, config):
    qpc = config.cqp_table[clip3(0, 63, qp + config.qp_offset(comp))]
    beta = BETA[clip3(0, 63, qpc + 2 * config.beta_offset(comp))] * 4
    tc = TC[clip3(0, 65, qpc + 2 * (bsc - 1) + 2 * config.tc_offset(comp))]
    return beta, tc


def second_difference(side):
    return abs(side[2] - 2 * side[1] + side[0])


def sample_decision(p, q, dp, dq, beta, tc):
    return (2 * (dp + dq) < (beta >> 2)
            and abs(p[3] - p[0]) + abs(q[0] - q[3]) < (beta >> 3)
            and abs(p[0] - q[0]) < ((5 * tc + 1) >> 1))


def long_decision(p, q, beta, tc):
    def activity(side):
        return (second_difference(side) + abs(side[5] - 2 * side[4] + side[3]) + 1) >> 1

    def spread(side):
        return (abs(side[3] - side[0]) + abs(side[4] - side[5] - side[6] + side[7])
                + abs(side[7] - side[3]) + 1) >> 1

    dl = 0
    for k in (0, 3):
        dpl = activity(p[k])
        dql = activity(q[k])
        dl += dpl + dql
        if not (2 * (dpl + dql) < (beta >> 4)
                and spread(p[k]) + spread(q[k]) < ((3 * beta) >> 5)
                and abs(p[k][0] - q[k][0]) < ((5 * tc + 1) >> 1)):
            return False
    return dl < beta


def long_line(p, q, tc):
    mid = (2 * (p[0] + q[0]) + sum(p[1:7]) + sum(q[1:7]) + 8) >> 4
    ref_p = (p[6] + p[7] + 1) >> 1
    ref_q = (q[6] + q[7] + 1) >> 1
    new_p = list(p)
    new_q = list(q)
    for i in range(7):
        limit = (tc * LONG_T[i]) >> 1
        new_p[i] = clip3(p[i] - limit, p[i] + limit, (mid * LONG_F[i] + ref_p * (64 - LONG_F[i]) + 32) >> 6)
        new_q[i] = clip3(q[i] - limit, q[i] + limit, (mid * LONG_F[i] + ref_q * (64 - LONG_F[i]) + 32) >> 6)
    p[:] = new_p
    q[:] = new_q


def strong_line(p, q, tc):
    p0, p1, p2, p3 = p[0], p[1], p[2], p[3]
    q0, q1, q2, q3 = q[0], q[1], q[2], q[3]
    limit = 2 * tc
    p[0] = clip3(p0 - limit, p0 + limit, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
    p[1] = clip3(p1 - limit, p1 + limit, (p2 + p1 + p0 + q0 + 2) >> 2)
    p[2] = clip3(p2 - limit, p2 + limit, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
    q[0] = clip3(q0 - limit, q0 + limit, (q2 + 2 * q1 + 2 * q0 + 2 * p0 + p1 + 4) >> 3)
    q[1] = clip3(q1 - limit, q1 + limit, (q2 + q1 + q0 + p0 + 2) >> 2)
    q[2] = clip3(q2 - limit, q2 + limit, (2 * q3 + 3 * q2 + q1 + q0 + p0 + 4) >> 3)


def normal_line(p, q, tc, modify_p1, modify_q1, stats=None):
    p0, p1, p2 = p[0], p[1], p[2]
    q0, q1, q2 = q[0], q[1], q[2]
    delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
    if abs(delta) >= 10 * tc:
        count(stats, "luma line |delta| >= 10 tc")
        return
    delta = clip3(-tc, tc, delta)
    p[0] = clip1(p0 + delta, stats, "luma clip1")
    q[0] = clip1(q0 - delta, stats, "luma clip1")
    half = tc >> 1
    if modify_p1:
        p[1] = clip1(p1 + clip3(-half, half, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1), stats, "luma clip1")
    if modify_q1:
        q[1] = clip1(q1 + clip3(-half, half, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1), stats, "luma clip1")


def filter_luma(p, q, record, boundary, config, stats=None):
    """Filters one four-line luma segment in place. p[k][i] is sample i from the edge in line k."""
    rec = unpack_record(record)
    if rec.bs == 0:
        count(stats, "luma bs 0")
        return
    if config.disabled(0):
        count(stats, "luma disabled")
        return
    count(stats, f"luma class {rec.luma_class}")
    if boundary:
        count(stats, "luma window boundary")
    beta, tc = luma_thresholds(rec.qp, rec.bs, config)

    if rec.luma_class == 3 and not boundary:
        if long_decision(p, q, beta, tc):
            count(stats, "luma long")
            for k in range(4):
                long_line(p[k], q[k], tc)
            return

    dp0 = second_difference(p[0])
    dp3 = second_difference(p[3])
    dq0 = second_difference(q[0])
    dq3 = second_difference(q[3])
    if dp0 + dq0 + dp3 + dq3 >= beta:
        count(stats, "luma off")
        return

    # sam reads p3 and q3, so classes 0 and 1 never get there
    if (rec.luma_class >= 2
            and sample_decision(p[0], q[0], dp0, dq0, beta, tc)
            and sample_decision(p[3], q[3], dp3, dq3, beta, tc)):
        count(stats, "luma strong")
        for k in range(4):
            strong_line(p[k], q[k], tc)
        return

    side_limit = (beta + (beta >> 1)) >> 3
    modify_p1 = rec.luma_class >= 1 and dp0 + dp3 < side_limit
    modify_q1 = rec.luma_class >= 1 and dq0 + dq3 < side_limit
    count(stats, "luma normal" + {(0, 0): "", (1, 0): " p1", (0, 1): " q1", (1, 1): " p1 q1"}[(modify_p1, modify_q1)])
    for k in range(4):
        normal_line(p[k], q[k], tc, modify_p1, modify_q1, stats)


def chroma_normal_line(p, q, tc, stats=None):
    delta = clip3(-tc, tc, (((q[0] - p[0]) << 2) + p[1] - q[1] + 4) >> 3)
    p0, q0 = p[0], q[0]
    p[0] = clip1(p0 + delta, stats, "chroma clip1")
    q[0] = clip1(q0 - delta, stats, "chroma clip1")


def chroma_strong_line(p, q, tc):
    p0, p1, p2, p3 = p[0], p[1], p[2], p[3]
    q0, q1, q2, q3 = q[0], q[1], q[2], q[3]
    p[0] = clip3(p0 - tc, p0 + tc, (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3)
    p[1] = clip3(p1 - tc, p1 + tc, (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3)
    p[2] = clip3(p2 - tc, p2 + tc, (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3)
    q[0] = clip3(q0 - tc, q0 + tc, (q3 + q2 + q1 + 2 * q0 + p0 + p1 + p2 + 4) >> 3)
    q[1] = clip3(q1 - tc, q1 + tc, (2 * q3 + q2 + 2 * q1 + q0 + p0 + p1 + 4) >> 3)
    q[2] = clip3(q2 - tc, q2 + tc, (3 * q3 + 2 * q2 + q1 + q0 + p0 + 4) >> 3)


def filter_chroma(p, q, lines, record, comp, boundary, config, stats=None):
    """Filters one two-line chroma section (lines of p and q) in place."""
    rec = unpack_record(record)
    if not (rec.cb if comp == 1 else rec.cr):
        count(stats, "chroma section off")
        return
    if config.disabled(comp):
        count(stats, "chroma disabled")
        return
    if boundary:
        count(stats, "chroma window boundary")
    beta, tc = chroma_thresholds(rec.qp, 2 if rec.bs == 2 else 1, comp, config)
    first, second = lines

    if rec.chroma_class and not boundary:
        dp = [second_difference(p[k]) for k in lines]
        dq = [second_difference(q[k]) for k in lines]
        if sum(dp) + sum(dq) >= beta:
            count(stats, "chroma normal, d >= beta")
        elif (sample_decision(p[first], q[first], dp[0], dq[0], beta, tc)
                and sample_decision(p[second], q[second], dp[1], dq[1], beta, tc)):
            count(stats, "chroma strong")
            for k in lines:
                chroma_strong_line(p[k], q[k], tc)
            return
        else:
            count(stats, "chroma normal decided")
    else:
        count(stats, "chroma normal")
    for k in lines:
        chroma_normal_line(p[k], q[k], tc, stats)


def filter_segment(comp, boundary, records, p, q, config, stats=None):
    """The filter datapath: one four-line segment, returns new p and q."""
    p = [list(line) for line in p]
    q = [list(line) for line in q]
    if comp == 0:
        filter_luma(p, q, records[0], boundary, config, stats)
    else:
        filter_chroma(p, q, (0, 1), records[0], comp, boundary, config, stats)
        filter_chroma(p, q, (2, 3), records[1], comp, boundary, config, stats)
    return p, q


# picture passes

def side_extents(rec, comp, boundary):
    """Samples (read, modified) on the P and Q sides of a filtered edge."""
    if comp == 0:
        if rec.luma_class == 3 and not boundary:
            return (8, 7), (8, 7)
        reach = {0: (3, 1), 1: (3, 2)}.get(rec.luma_class, (4, 3))
        return reach, reach
    if rec.chroma_class and not boundary:
        return (4, 3), (4, 3)
    return (2, 1), (2, 1)


def record_segments(items):
    """Expands (x, y, record, boundary) of luma unit edges into (comp, x, y, lines, record, boundary)."""
    for x, y, word, boundary in items:
        rec = unpack_record(word)
        if rec.bs:
            yield 0, x, y, 4, word, boundary
        if rec.cb:
            yield 1, x // 2, y // 2, 2, word, boundary
        if rec.cr:
            yield 2, x // 2, y // 2, 2, word, boundary


def picture_edges(records, vertical):
    """(group, x, y, record, boundary) of every unit edge with a record, group being the window column or row."""
    rows, cols = records.shape
    for uy, ux in zip(*np.nonzero(records)):
        x = 4 * int(ux)
        y = 4 * int(uy)
        group = x // WINDOW if vertical else y // WINDOW
        yield group, x, y, int(records[uy, ux]), not vertical and y % WINDOW == 0


def pass_segments(records, vertical):
    for group, x, y, word, boundary in picture_edges(records, vertical):
        for segment in record_segments([(x, y, word, boundary)]):
            yield (segment[0], group) + segment[1:]


def gather(plane, vertical, x, y, lines):
    # plane carries a margin of MARGIN samples on every side
    x += MARGIN
    y += MARGIN
    if vertical:
        block = plane[y:y + lines, x - 8:x + 8].tolist()
        return [row[7::-1] for row in block], [row[8:] for row in block]
    block = plane[y - 8:y + 8, x:x + lines].T.tolist()
    return [col[7::-1] for col in block], [col[8:] for col in block]


def scatter(plane, vertical, x, y, old_p, old_q, new_p, new_q):
    x += MARGIN
    y += MARGIN
    for k in range(len(new_p)):
        for i in range(8):
            if new_p[k][i] != old_p[k][i]:
                if vertical:
                    plane[y + k, x - 1 - i] = new_p[k][i]
                else:
                    plane[y - 1 - i, x + k] = new_p[k][i]
            if new_q[k][i] != old_q[k][i]:
                if vertical:
                    plane[y + k, x + i] = new_q[k][i]
                else:
                    plane[y + i, x + k] = new_q[k][i]


def apply_segments(source, result, segments, vertical, config, stats=None):
    """Filters segments reading source and writing result, both with the margin."""
    for comp, x, y, lines, word, boundary in segments:
        p, q = gather(source[comp], vertical, x, y, lines)
        new_p = [list(line) for line in p]
        new_q = [list(line) for line in q]
        if comp == 0:
            filter_luma(new_p, new_q, word, boundary, config, stats)
        else:
            filter_chroma(new_p, new_q, (0, 1), word, comp, boundary, config, stats)
        scatter(result[comp], vertical, x, y, p, q, new_p, new_q)


def deblock_pass(planes, records, config, vertical, stats=None, on_group=None):
    """One pass over the picture. Every decision and filter reads the pass input.

    on_group(g, planes) is called after the edges of window column (vertical)
    or window row (horizontal) g are done, in increasing g.
    """
    source = [np.pad(plane, MARGIN) for plane in planes]
    result = [plane.copy() for plane in source]
    groups = {}
    for segment in pass_segments(records, vertical):
        groups.setdefault(segment[1], []).append(segment[:1] + segment[2:])
    count_groups = (records.shape[1] if vertical else records.shape[0]) // UNITS
    for g in range(count_groups):
        apply_segments(source, result, groups.get(g, ()), vertical, config, stats)
        if on_group is not None:
            on_group(g, [plane[MARGIN:-MARGIN, MARGIN:-MARGIN] for plane in result])
    return [plane[MARGIN:-MARGIN, MARGIN:-MARGIN].copy() for plane in result]


def overlap_violations(records, config, vertical, limit=20):
    """Edges of one pass that read a sample another edge of the pass may modify, or read outside the picture."""
    found = []
    name = "vertical" if vertical else "horizontal"
    plane_sizes = [(config.height, config.width), (config.height // 2, config.width // 2), (config.height // 2, config.width // 2)]
    rows, cols = records.shape
    shapes = [(4 * rows, 4 * cols), (2 * rows, 2 * cols), (2 * rows, 2 * cols)]
    for comp in range(3):
        owner = np.full((shapes[comp][0] + 2 * MARGIN, shapes[comp][1] + 2 * MARGIN), -1, dtype=np.int64)
        segments = []
        for seg_comp, _, x, y, lines, word, boundary in pass_segments(records, vertical):
            if seg_comp != comp:
                continue
            (read_p, modify_p), (read_q, modify_q) = side_extents(unpack_record(word), comp, boundary)
            height, width = plane_sizes[comp]
            along = x if vertical else y
            across = y if vertical else x
            extent = width if vertical else height
            where = f"{name} {'Y Cb Cr'.split()[comp]} edge at x={x} y={y}"
            if along - read_p < 0 or along + read_q > extent:
                found.append(f"{where} reads outside the picture")

            def rect(before, after):
                if vertical:
                    return (slice(across + MARGIN, across + lines + MARGIN),
                            slice(max(along - before + MARGIN, 0), along + after + MARGIN))
                return (slice(max(along - before + MARGIN, 0), along + after + MARGIN),
                        slice(across + MARGIN, across + lines + MARGIN))

            segments.append((len(segments), where, rect(read_p, read_q), rect(modify_p, modify_q)))
        for index, where, _, modified in segments:
            region = owner[modified]
            if (region != -1).any():
                other = segments[int(region[region != -1][0])][1]
                found.append(f"{where} modifies samples that {other} also modifies")
            owner[modified] = index
        for index, where, read, _ in segments:
            region = owner[read]
            clash = region[(region != -1) & (region != index)]
            if clash.size:
                found.append(f"{where} reads samples that {segments[int(clash[0])][1]} modifies")
        if len(found) >= limit:
            break
    return found[:limit]


class OverlapError(AssertionError):
    pass


# pictures

@dataclass
class Picture:
    config: Config
    words: list
    planes: list

    @property
    def units(self):
        return [[decode_unit(word) for word in row] for row in self.words]


def empty_picture(config, fill=0):
    rows = config.rows * UNITS
    cols = config.columns * UNITS
    planes = [
        np.full((4 * rows, 4 * cols), fill, dtype=np.int64),
        np.full((2 * rows, 2 * cols), fill, dtype=np.int64),
        np.full((2 * rows, 2 * cols), fill, dtype=np.int64),
    ]
    return Picture(config, [[0] * cols for _ in range(rows)], planes)


def pack_block(samples):
    word = 0
    for y in range(4):
        for x in range(4):
            word |= (int(samples[y][x]) & 0x3FF) << (10 * (4 * y + x))
    return word


def unpack_block(word):
    return [[(word >> (10 * (4 * y + x))) & 0x3FF for x in range(4)] for y in range(4)]


def pair_beats(blocks):
    if len(blocks) % 2:
        raise ValueError("odd number of blocks")
    return [blocks[n] | (blocks[n + 1] << 160) for n in range(0, len(blocks), 2)]


def split_beats(beats):
    blocks = []
    for beat in beats:
        blocks.append(beat & ((1 << 160) - 1))
        blocks.append(beat >> 160)
    return blocks


def window_position(config, w):
    return w // config.columns, w % config.columns


def window_input_blocks(picture, R, c):
    blocks = []
    luma, cb, cr = picture.planes
    for b in range(256):
        y = 64 * R + 4 * (b // 16)
        x = 64 * c + 4 * (b % 16)
        blocks.append(pack_block(luma[y:y + 4, x:x + 4].tolist()))
    for plane in (cb, cr):
        for b in range(64):
            y = 32 * R + 4 * (b // 8)
            x = 32 * c + 4 * (b % 8)
            blocks.append(pack_block(plane[y:y + 4, x:x + 4].tolist()))
    return blocks


def set_window_blocks(picture, R, c, blocks):
    luma, cb, cr = picture.planes
    for b in range(256):
        y = 64 * R + 4 * (b // 16)
        x = 64 * c + 4 * (b % 16)
        luma[y:y + 4, x:x + 4] = unpack_block(blocks[b])
    for n, plane in enumerate((cb, cr)):
        for b in range(64):
            y = 32 * R + 4 * (b // 8)
            x = 32 * c + 4 * (b % 8)
            plane[y:y + 4, x:x + 4] = unpack_block(blocks[256 + 64 * n + b])


def window_meta_words(picture, R, c):
    return [picture.words[16 * R + i][16 * c + j] for i in range(16) for j in range(16)]


def picture_streams(picture):
    meta = []
    blocks = []
    for w in range(picture.config.windows):
        R, c = window_position(picture.config, w)
        meta.extend(window_meta_words(picture, R, c))
        blocks.extend(window_input_blocks(picture, R, c))
    return meta, pair_beats(blocks)


# output windows

def luma_output_range(config, R, c):
    x0 = max(64 * c - 8, 0)
    x1 = config.width if c == config.columns - 1 else 64 * c + 56
    y0 = max(64 * R - 4, 0)
    y1 = config.height if R == config.rows - 1 else 64 * R + 60
    return x0, x1, y0, y1


def chroma_output_range(config, R, c):
    x0 = max(32 * c - 4, 0)
    x1 = config.width // 2 if c == config.columns - 1 else 32 * c + 28
    y0 = 32 * R - 2
    y1 = config.height // 2 if R == config.rows - 1 else 32 * R + 30
    return x0, x1, y0, y1


def chroma_block(plane, top, left, height):
    rows = []
    for y in range(top, top + 4):
        if 0 <= y < height:
            rows.append(plane[y, left:left + 4].tolist())
        else:
            rows.append([0, 0, 0, 0])
    return pack_block(rows)


def window_output_blocks(config, planes, R, c):
    blocks = []
    x0, x1, y0, y1 = luma_output_range(config, R, c)
    for y in range(y0, y1, 4):
        for x in range(x0, x1, 4):
            blocks.append(pack_block(planes[0][y:y + 4, x:x + 4].tolist()))
    x0, x1, y0, y1 = chroma_output_range(config, R, c)
    for plane in planes[1:]:
        for y in range(y0, y1, 4):
            for x in range(x0, x1, 4):
                blocks.append(chroma_block(plane, y, x, config.height // 2))
    return blocks


# deblocking a picture

@dataclass
class Result:
    picture: Picture
    left_records: np.ndarray
    top_records: np.ndarray
    vertical: list
    final: list
    left_strips: dict = field(default_factory=dict)
    bottom_strips: dict = field(default_factory=dict)

    @property
    def config(self):
        return self.picture.config

    def output_blocks(self, R, c):
        return window_output_blocks(self.config, self.final, R, c)


def deblock(picture, stats=None, check=True):
    config = picture.config
    config.validate()
    left, top = picture_records(picture.units, config, stats)
    if check:
        problems = overlap_violations(left, config, True) + overlap_violations(top, config, False)
        if problems:
            raise OverlapError("; ".join(problems))

    left_strips = {}

    def keep_left(g, planes):
        # after window column g: left context of column g + 1
        x = 64 * (g + 1)
        left_strips[g + 1] = [planes[0][:, x - 8:x].copy(), planes[1][:, x // 2 - 4:x // 2].copy(),
                              planes[2][:, x // 2 - 4:x // 2].copy()]

    vertical = deblock_pass(picture.planes, left, config, True, stats, keep_left)

    bottom_strips = {}

    def keep_bottom(g, planes):
        y = 64 * (g + 1)
        bottom_strips[g] = [planes[0][y - 4:y, :].copy(), planes[1][y // 2 - 2:y // 2, :].copy(),
                            planes[2][y // 2 - 2:y // 2, :].copy()]

    final = deblock_pass(vertical, top, config, False, stats, keep_bottom)
    return Result(picture, left, top, vertical, final, left_strips, bottom_strips)


# streams of a case

def split_pictures(reg_writes, meta_words, pix_beats):
    """Cuts the case streams into pictures with the register snapshot rule."""
    registers = Registers()
    writes = list(reg_writes)
    pictures = []
    next_write = 0
    meta_at = 0
    blocks = split_beats(pix_beats)
    block_at = 0
    while meta_at < len(meta_words):
        while next_write < len(writes) and writes[next_write][0] <= meta_at:
            registers.write(writes[next_write][1], writes[next_write][2])
            next_write += 1
        config = registers.snapshot()
        config.validate()
        picture = empty_picture(config)
        for w in range(config.windows):
            R, c = window_position(config, w)
            words = meta_words[meta_at + 256 * w:meta_at + 256 * (w + 1)]
            window_blocks = blocks[block_at + 384 * w:block_at + 384 * (w + 1)]
            if len(words) != 256 or len(window_blocks) != 384:
                raise ValueError("streams end inside a window")
            for n, word in enumerate(words):
                picture.words[16 * R + n // 16][16 * c + n % 16] = word
            set_window_blocks(picture, R, c, window_blocks)
        meta_at += 256 * config.windows
        block_at += 384 * config.windows
        pictures.append(picture)
    if block_at != len(blocks):
        raise ValueError(f"sample stream has {len(blocks) - block_at} blocks beyond the last picture")
    return pictures


def run_case(reg_writes, meta_words, pix_beats, stats=None, check=True):
    pictures = split_pictures(reg_writes, meta_words, pix_beats)
    results = []
    out_beats = []
    window_ends = []
    for picture in pictures:
        result = deblock(picture, stats, check)
        results.append(result)
        for w in range(picture.config.windows):
            R, c = window_position(picture.config, w)
            out_beats.extend(pair_beats(result.output_blocks(R, c)))
            window_ends.append(len(out_beats))
    return results, out_beats, window_ends


# engine views

def descriptor(config, R, c):
    word = int(c == 0) | (int(c == config.columns - 1) << 1)
    word |= (int(R == 0) << 2) | (int(R == config.rows - 1) << 3)
    word |= (min(64, config.width - 64 * c) // 8) << 4
    word |= (min(64, config.height - 64 * R) // 8) << 8
    word |= (config.disable & 7) << 12
    return word


def edge_beats(result, R, c):
    config = result.config
    beats = [
        descriptor(config, R, c),
        (config.luma_offset & 0xFF) | ((config.cb_offset & 0xFF) << 8) | ((config.cr_offset & 0xFF) << 16),
        ((config.cb_offset >> 16) & 0x3F) | (((config.cr_offset >> 16) & 0x3F) << 8),
    ]
    beats.extend(pack_table(config.cqp_table))
    for j in (14, 15):
        for i in range(16):
            word = int(result.top_records[16 * R + i, 16 * (c - 1) + j]) if c > 0 else 0
            beats.append(word << 16)
    last_column = c == config.columns - 1
    for j in range(16):
        for i in range(16):
            uy = 16 * R + i
            ux = 16 * c + j
            word = int(result.left_records[uy, ux])
            if j < 14 or last_column:
                word |= int(result.top_records[uy, ux]) << 16
            beats.append(word)
    return beats


def context_blocks(strip, R):
    luma, cb, cr = strip
    blocks = []
    for row in range(16):
        y = 64 * R + 4 * row
        for col in range(2):
            blocks.append(pack_block(luma[y:y + 4, 4 * col:4 * col + 4].tolist()))
    for plane in (cb, cr):
        for row in range(8):
            y = 32 * R + 4 * row
            blocks.append(pack_block(plane[y:y + 4, 0:4].tolist()))
    return blocks


def slice_chroma(plane_rows, x):
    word = 0
    for r in range(2):
        for k in range(2):
            word |= (int(plane_rows[r, x + k]) & 0x3FF) << (10 * (2 * r + k))
    return word


def slice_words(strip, config, c):
    """(luma block, Cb rows, Cr rows) of every slice of window column c's output columns."""
    luma, cb, cr = strip
    x0, x1, _, _ = luma_output_range(config, 0, c)
    slices = []
    for x in range(x0, x1, 4):
        slices.append((pack_block(luma[:, x:x + 4].tolist()), slice_chroma(cb, x // 2), slice_chroma(cr, x // 2)))
    return slices


def engine_window(result, R, c):
    config = result.config
    views = {
        "edge": edge_beats(result, R, c),
        "win": window_input_blocks(result.picture, R, c),
        "left": context_blocks(result.left_strips[c], R) if c > 0 else [],
        "lb": [],
        "out": result.output_blocks(R, c),
        "right": context_blocks(result.left_strips[c + 1], R) if c < config.columns - 1 else [],
        "bottom": [],
    }
    if R > 0:
        views["lb"] = [luma | (cb << 160) | (cr << 200) for luma, cb, cr in slice_words(result.bottom_strips[R - 1], config, c)]
    if R < config.rows - 1:
        slices = slice_words(result.bottom_strips[R], config, c)
        for n in range(0, len(slices), 2):
            first, second = slices[n], slices[n + 1]
            views["bottom"].append(first[0])
            views["bottom"].append(second[0])
            views["bottom"].append(first[1] | (first[2] << 40) | (second[1] << 80) | (second[2] << 120))
    return views


def config_from_edge_beats(beats):
    table = []
    for word in beats[3:19]:
        table.extend((word >> (8 * k)) & 0x3F for k in range(4))
    return Config(
        disable=(beats[0] >> 12) & 7,
        luma_offset=beats[1] & 0xFF,
        cb_offset=((beats[1] >> 8) & 0xFF) | ((beats[2] & 0x3F) << 16),
        cr_offset=((beats[1] >> 16) & 0xFF) | (((beats[2] >> 8) & 0x3F) << 16),
        cqp_table=tuple(table),
    )


def engine_reference(views, stats=None):
    """Filters one window from its engine inputs alone; returns its out, right and bottom beats.

    Local luma arrays cover rows -4..63 and columns -8..63 of the window, the
    chroma arrays rows -2..31 and columns -4..31.
    """
    beats = views["edge"]
    word = beats[0]
    first_column, last_column, first_row, last_row = [bool((word >> n) & 1) for n in range(4)]
    width = ((word >> 4) & 0xF) * 8
    height = ((word >> 8) & 0xF) * 8
    config = config_from_edge_beats(beats)
    planes = [np.zeros((68, 72), dtype=np.int64), np.zeros((34, 36), dtype=np.int64), np.zeros((34, 36), dtype=np.int64)]
    luma, cb, cr = planes

    for b, block in enumerate(views["win"]):
        if b < 256:
            luma[4 + 4 * (b // 16):8 + 4 * (b // 16), 8 + 4 * (b % 16):12 + 4 * (b % 16)] = unpack_block(block)
        else:
            n = (b - 256) % 64
            plane = cb if b < 320 else cr
            plane[2 + 4 * (n // 8):6 + 4 * (n // 8), 4 + 4 * (n % 8):8 + 4 * (n % 8)] = unpack_block(block)
    for n, block in enumerate(views["left"]):
        if n < 32:
            luma[4 + 4 * (n // 2):8 + 4 * (n // 2), 4 * (n % 2):4 * (n % 2) + 4] = unpack_block(block)
        else:
            plane = cb if n < 40 else cr
            row = (n - 32) % 8
            plane[2 + 4 * row:6 + 4 * row, 0:4] = unpack_block(block)

    x0 = 0 if first_column else -8
    x1 = width if last_column else 56
    vertical_items = []
    horizontal_items = []
    for n, word in enumerate(beats[51:]):
        j, i = n // 16, n % 16
        if word & 0x3FFF:
            vertical_items.append((8 + 4 * j, 4 + 4 * i, word & 0x3FFF, False))
        if (word >> 16) & 0x3FFF:
            horizontal_items.append((8 + 4 * j, 4 + 4 * i, (word >> 16) & 0x3FFF, i == 0))
    for n, word in enumerate(beats[19:51]):
        j, i = 14 + n // 16, n % 16
        if (word >> 16) & 0x3FFF:
            horizontal_items.append((8 + 4 * (j - 16), 4 + 4 * i, (word >> 16) & 0x3FFF, i == 0))

    source = [np.pad(plane, MARGIN) for plane in planes]
    result = [plane.copy() for plane in source]
    apply_segments(source, result, record_segments(vertical_items), True, config, stats)
    planes = [plane[MARGIN:-MARGIN, MARGIN:-MARGIN].copy() for plane in result]
    luma, cb, cr = planes

    right = []
    if not last_column:
        for row in range(16):
            for col in range(2):
                right.append(pack_block(luma[4 + 4 * row:8 + 4 * row, 64 + 4 * col:68 + 4 * col].tolist()))
        for plane in (cb, cr):
            for row in range(8):
                right.append(pack_block(plane[2 + 4 * row:6 + 4 * row, 32:36].tolist()))

    if not first_row:
        for s, word in enumerate(views["lb"]):
            x = 8 + x0 + 4 * s
            luma[0:4, x:x + 4] = unpack_block(word & ((1 << 160) - 1))
            for plane, lsb in ((cb, 160), (cr, 200)):
                for r in range(2):
                    for k in range(2):
                        plane[r, x // 2 + k] = (word >> (lsb + 10 * (2 * r + k))) & 0x3FF

    source = [np.pad(plane, MARGIN) for plane in planes]
    result = [plane.copy() for plane in source]
    apply_segments(source, result, record_segments(horizontal_items), False, config, stats)
    luma, cb, cr = [plane[MARGIN:-MARGIN, MARGIN:-MARGIN] for plane in result]

    out = []
    y0 = 0 if first_row else -4
    y1 = height if last_row else 60
    for y in range(y0, y1, 4):
        for x in range(x0, x1, 4):
            out.append(pack_block(luma[4 + y:8 + y, 8 + x:12 + x].tolist()))
    for plane in (cb, cr):
        for y in range(-2, height // 2 if last_row else 30, 4):
            for x in range(x0 // 2, x1 // 2, 4):
                rows = []
                for r in range(y, y + 4):
                    inside = (r >= 0 or not first_row) and (r < height // 2 or not last_row)
                    rows.append(plane[2 + r, 4 + x:8 + x].tolist() if inside else [0, 0, 0, 0])
                out.append(pack_block(rows))

    bottom = []
    if not last_row:
        for x in range(x0, x1, 8):
            chroma = 0
            for n, xs in enumerate((x, x + 4)):
                bottom.append(pack_block(luma[64:68, 8 + xs:12 + xs].tolist()))
                for plane, lsb in ((cb, 0), (cr, 40)):
                    for r in range(2):
                        for k in range(2):
                            chroma |= int(plane[32 + r, 4 + xs // 2 + k]) << (80 * n + lsb + 10 * (2 * r + k))
            bottom.append(chroma)
    return {"out": out, "right": right, "bottom": bottom}


ENGINE_FILES = (("edge", 8), ("win", 40), ("left", 40), ("lb", 60), ("out", 40), ("right", 40), ("bottom", 40))


# case files

def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def write_hex(path, values, digits, header=None):
    with open(path, "w") as handle:
        if header:
            handle.write(header + "\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def load_case(case_dir, name):
    base = os.path.join(case_dir, name)
    reg_lines = read_hex(base + ".reg")
    writes = []
    for line in reg_lines:
        meta_beat = line >> 48
        if meta_beat == 0xFFFFFFFF:
            break
        writes.append((meta_beat, (line >> 32) & 0xFFFF, line & 0xFFFFFFFF))
    return writes, read_hex(base + ".meta"), read_hex(base + ".pix")


def case_names(case_dir):
    return sorted(name[:-4] for name in os.listdir(case_dir) if name.endswith(".reg"))


def len_words(writes, meta_words, pix_beats, out_beats, pictures, window_ends):
    return [len(writes), len(pix_beats), len(meta_words), len(out_beats), pictures, len(window_ends)] + window_ends


def format_histogram(stats):
    width = max((len(key) for key in stats), default=0)
    return "\n".join(f"  {key:<{width}}  {stats[key]}" for key in sorted(stats))


def command_check(case_dir, names):
    failed = False
    for name in names or case_names(case_dir):
        writes, meta_words, pix_beats = load_case(case_dir, name)
        try:
            results, out_beats, window_ends = run_case(writes, meta_words, pix_beats)
        except OverlapError as error:
            print(f"{name}: FAIL overlap: {error}")
            failed = True
            continue
        expected = read_hex(os.path.join(case_dir, name + ".out"))
        lengths = read_hex(os.path.join(case_dir, name + ".len"))
        mismatch = [n for n in range(max(len(out_beats), len(expected)))
                    if n >= len(out_beats) or n >= len(expected) or out_beats[n] != expected[n]]
        wanted = len_words(writes, meta_words, pix_beats, out_beats, len(results), window_ends)
        if mismatch or lengths != wanted:
            failed = True
            where = f"first differing output beat {mismatch[0]}" if mismatch else "lengths differ"
            print(f"{name}: FAIL {len(mismatch)} output beats differ, {where}")
        else:
            print(f"{name}: ok, {len(results)} pictures, {len(window_ends)} windows, {len(out_beats)} output beats")
    return 1 if failed else 0


def command_vectors(case_dir, out_dir, names):
    for name in names or case_names(case_dir):
        writes, meta_words, pix_beats = load_case(case_dir, name)
        results, _, _ = run_case(writes, meta_words, pix_beats)
        folder = os.path.join(out_dir, name)
        os.makedirs(folder, exist_ok=True)
        index = 0
        table = []
        for picture, result in enumerate(results):
            for w in range(result.config.windows):
                R, c = window_position(result.config, w)
                views = engine_window(result, R, c)
                again = engine_reference(views)
                for kind in ("out", "right", "bottom"):
                    if again[kind] != views[kind]:
                        raise AssertionError(f"{name} window {index}: {kind} from the engine inputs differs from the picture model")
                for kind, digits in ENGINE_FILES:
                    write_hex(os.path.join(folder, f"w{index:03d}_{kind}.hex"), views[kind], digits)
                write_hex(os.path.join(folder, f"w{index:03d}_len.hex"), [len(views[kind]) for kind, _ in ENGINE_FILES], 8)
                table.append((picture << 24) | (R << 12) | c)
                index += 1
        write_hex(os.path.join(folder, "windows.hex"), [len(table)] + table, 8)
        print(f"{name}: {index} windows written to {folder}")
    return 0


def main(argv):
    if len(argv) >= 2 and argv[0] == "check":
        return command_check(argv[1], argv[2:])
    if len(argv) >= 3 and argv[0] == "vectors":
        return command_vectors(argv[1], argv[2], argv[3:])
    print("usage: dbf_model.py check CASE_DIR [NAME...]\n"
          "       dbf_model.py vectors CASE_DIR OUT_DIR [NAME...]", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
