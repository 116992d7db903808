import functools
import os
import subprocess
import sys

import pytest

MODEL_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model")
sys.path.insert(0, MODEL_DIR)

import dbf_model as model  # noqa: E402
import gen_cases  # noqa: E402

DEFAULT = model.Config()


def segment(p_line, q_line, lines=4):
    return [list(p_line) for _ in range(lines)], [list(q_line) for _ in range(lines)]


# qp 32 and bS 2 give beta 104 and tc 13 with zero offsets

def test_normal_filter_line():
    record = model.pack_record(2, 32, 2, 0, 0, 0)
    p, q = segment([500, 504, 506, 510, 512, 514, 516, 518], [520, 522, 523, 523, 523, 523, 523, 523])
    p, q = model.filter_segment(0, False, (record, 0), p, q, DEFAULT)
    assert p[0] == [508, 507, 506, 510, 512, 514, 516, 518]
    assert q[0] == [512, 518, 523, 523, 523, 523, 523, 523]
    assert p[3] == p[0] and q[3] == q[0]


def test_strong_filter_line():
    record = model.pack_record(2, 32, 2, 0, 0, 0)
    p, q = segment([500, 501, 502, 503, 0, 0, 0, 0], [520, 521, 522, 523, 0, 0, 0, 0])
    p, q = model.filter_segment(0, False, (record, 0), p, q, DEFAULT)
    assert p[1] == [508, 506, 504, 503, 0, 0, 0, 0]
    assert q[1] == [513, 516, 519, 523, 0, 0, 0, 0]


def test_long_filter_line():
    record = model.pack_record(2, 32, 3, 1, 0, 0)
    p, q = segment([500] * 8, [520] * 8)
    new_p, new_q = model.filter_segment(0, False, (record, 0), p, q, DEFAULT)
    assert new_p[2] == [509, 508, 506, 505, 504, 502, 501, 500]
    assert new_q[2] == [511, 512, 514, 515, 516, 518, 519, 520]

    # on a window row boundary the same edge gets the strong filter
    new_p, _ = model.filter_segment(0, True, (record, 0), p, q, DEFAULT)
    assert new_p[0][:4] == [508, 505, 503, 500]


def test_long_filter_activity_limit():
    # qp 41 gives beta 176: 2*(dpL + dqL) = 12 fails beta >> 4 = 11, the strong filter follows
    record = model.pack_record(2, 41, 3, 3, 0, 0)
    p, q = segment([500, 506, 500, 500, 500, 500, 500, 500], [520] * 8)
    new_p, new_q = model.filter_segment(0, False, (record, 0), p, q, DEFAULT)
    assert new_p[0] == [509, 507, 503, 500, 500, 500, 500, 500]
    assert new_q[3] == [513, 515, 518, 520, 520, 520, 520, 520]


def test_long_filter_reads_p6():
    # p6 alone gives spL 30 against (3*beta) >> 5 = 9, so the strong filter is used
    record = model.pack_record(2, 32, 3, 3, 0, 0)
    p, q = segment([500, 500, 500, 500, 500, 500, 560, 500], [520] * 8)
    new_p, new_q = model.filter_segment(0, False, (record, 0), p, q, DEFAULT)
    assert new_p[1] == [508, 505, 503, 500, 500, 500, 560, 500]
    assert new_q[1] == [513, 515, 518, 520, 520, 520, 520, 520]


def test_chroma_normal_filter_when_busy():
    # d = 160 against beta 144 rules out the strong filter only
    record = model.pack_record(2, 37, 3, 3, 1, 0)
    p, q = segment([500, 540, 500, 540, 9, 9, 9, 9], [520, 520, 520, 520, 7, 7, 7, 7])
    new_p, new_q = model.filter_segment(1, False, (record, record), p, q, DEFAULT)
    for k in range(4):
        assert new_p[k] == [513, 540, 500, 540, 9, 9, 9, 9]
        assert new_q[k] == [507, 520, 520, 520, 7, 7, 7, 7]


def test_chroma_sections_decide_apart():
    # qp 37, bS 2, identity table: beta 144 and tc 21
    record = model.pack_record(2, 37, 3, 1, 1, 0)
    p = [[500, 500, 500, 500, 9, 9, 9, 9]] * 2 + [[530, 535, 540, 545, 9, 9, 9, 9]] * 2
    q = [[516, 516, 516, 516, 7, 7, 7, 7]] * 2 + [[500, 506, 510, 515, 7, 7, 7, 7]] * 2
    new_p, new_q = model.filter_segment(1, False, (record, record), p, q, DEFAULT)
    assert new_p[0] == [506, 504, 502, 500, 9, 9, 9, 9]
    assert new_q[1] == [510, 512, 514, 516, 7, 7, 7, 7]
    assert new_p[2] == [519, 535, 540, 545, 9, 9, 9, 9]
    assert new_q[3] == [511, 506, 510, 515, 7, 7, 7, 7]

    # the record's cb flag governs Cb only
    unchanged_p, unchanged_q = model.filter_segment(2, False, (record, record), p, q, DEFAULT)
    assert unchanged_p == p and unchanged_q == q


def inter(**fields):
    values = dict(pred_l0=1, ref_l0=1, tu_left=1, cu_left=1)
    values.update(fields)
    return model.make_unit(**values)


@pytest.mark.parametrize("p, q, transform, expected", [
    (model.make_unit(intra=1), inter(), True, 2),
    (inter(), inter(cbf_y=1), True, 1),
    (inter(), inter(cbf_y=1), False, 0),
    (inter(mv_l0_x=0), inter(mv_l0_x=7), True, 0),
    (inter(mv_l0_y=-4), inter(mv_l0_y=4), True, 1),
    (inter(), inter(ref_l0=2), True, 1),
    (inter(), inter(pred_l1=1, ref_l1=1), True, 1),
    (inter(pred_l1=1, ref_l1=2, mv_l0_x=40, mv_l1_x=-40),
     inter(pred_l0=1, ref_l0=2, mv_l0_x=-41, pred_l1=1, ref_l1=1, mv_l1_x=43), True, 0),
    (inter(pred_l1=1, ref_l1=1, mv_l0_x=40, mv_l1_x=-40),
     inter(pred_l1=1, ref_l1=1, mv_l0_x=-40, mv_l1_x=40), True, 0),
    (inter(pred_l1=1, ref_l1=1, mv_l0_x=40, mv_l1_x=-40),
     inter(pred_l1=1, ref_l1=1, mv_l0_x=40, mv_l1_x=0), True, 1),
    (inter(pred_l0=0, pred_l1=1, ref_l1=3, ref_l0=9, mv_l0_x=900),
     inter(ref_l0=3, mv_l0_y=5), True, 0),
])
def test_boundary_strength(p, q, transform, expected):
    assert model.boundary_strength(p, q, transform, True) == expected


# a transform edge inside a CU that is no subblock edge compares no motion
@pytest.mark.parametrize("p, q, transform, prediction, expected", [
    (inter(mv_l0_x=0), inter(mv_l0_x=12), True, False, 0),
    (inter(), inter(ref_l0=2), True, False, 0),
    (inter(mv_l0_x=0), inter(mv_l0_x=12, cbf_y=1), True, False, 1),
    (inter(mv_l0_x=0), inter(mv_l0_x=12), False, True, 1),
    (model.make_unit(intra=1), inter(), True, False, 2),
])
def test_boundary_strength_off_prediction_edges(p, q, transform, prediction, expected):
    assert model.boundary_strength(p, q, transform, prediction) == expected


def left_record(row, ux):
    return model.unpack_record(model.edge_record([row], ux, 0, True, (len(row), 1)))


def test_edge_record_fields():
    p = model.make_unit(intra=1, qp_y=30, tu_w_log2=5, subblock=0, cu_left=1, tu_left=1)
    q = inter(qp_y=37, tu_w_log2=6, subblock=1, isp=0)
    row = [p] * 8 + [q] * 16
    assert left_record(row, 8) == model.Record(2, 34, 2, 1, 1, 1)

    # 8 but not 16 on the luma grid: no chroma edge
    assert left_record(row[2:], 6).cb == 0

    # subblock edges inside a 32-sample transform block: 8 samples from its
    # edges class 1, 16 samples from them class 2, never a chroma edge
    first = inter(subblock=1, qp_y=37, tu_w_log2=5)
    inside = inter(cu_left=0, tu_left=0, subblock=1, qp_y=37, tu_w_log2=5)
    moved = inside._replace(mv_l0_x=16)
    row = [first, inside, moved, moved, inside, inside, moved, moved, first]
    assert left_record(row, 2) == model.Record(1, 37, 1, 0, 0, 0)
    assert left_record(row, 4) == model.Record(1, 37, 2, 0, 0, 0)
    assert left_record(row, 6) == model.Record(1, 37, 1, 0, 0, 0)
    assert left_record(row, 5) == model.Record(0, 0, 0, 0, 0, 0)


def test_edge_record_lengths():
    # a 4-sample transform block on either side limits both sides to one sample
    wide = model.make_unit(intra=1, cu_left=1, tu_left=1, tu_w_log2=4)
    narrow = model.make_unit(cu_left=1, tu_left=1, tu_w_log2=2, pred_l0=1)
    assert left_record([wide] * 4 + [narrow], 4).luma_class == 0

    # a subblock edge 4 samples from a transform block edge, in a CU with
    # transform blocks of 4, 8 and 4 samples
    first = inter(subblock=1, tu_w_log2=2)
    middle = inter(subblock=1, cu_left=0, tu_w_log2=3, mv_l0_x=16)
    last = inter(subblock=1, cu_left=0, tu_w_log2=2, mv_l0_x=48)
    row = [first, middle, middle._replace(tu_left=0, mv_l0_x=32), last, first]
    assert left_record(row, 2) == model.Record(1, 0, 0, 0, 0, 0)


def test_chroma_record_sizes():
    # bSc 1 filters chroma only between chroma transform blocks of 8 samples or more
    small = inter(tu_w_log2=3, cbf_cb=1, cbf_cr=1)
    large = inter(tu_w_log2=4, cbf_cb=1)
    assert left_record([small] * 4 + [small._replace(mv_l0_x=16)] * 4, 4).cb == 0
    assert left_record([large] * 4 + [large._replace(mv_l0_x=16)] * 4, 4).cb == 1

    # the chroma transform block of an isp CU is the CU
    plain = model.make_unit(intra=1, cu_left=1, tu_left=1, tu_w_log2=4)
    isp = model.make_unit(intra=1, isp=1, tu_left=1, tu_w_log2=2)
    row = [plain] + [plain._replace(cu_left=0, tu_left=0)] * 3 + [isp._replace(cu_left=1)] + [isp] * 3
    assert left_record(row, 4) == model.Record(2, 0, 0, 1, 1, 1)
    assert left_record(row[:6] + [isp._replace(cu_left=1)] * 2, 4).chroma_class == 0


def test_output_rectangles_of_176x64():
    config = model.Config(width=176, height=64)
    picture = model.empty_picture(config, fill=5)
    counts = []
    for c in range(3):
        blocks = model.window_output_blocks(config, picture.planes, 0, c)
        counts.append(len(blocks))
        luma = (model.luma_output_range(config, 0, c))
        assert (luma[1] - luma[0]) // 4 == (14, 16, 14)[c]
        assert (luma[3] - luma[2]) // 4 == 16
    assert counts == [14 * 16 + 2 * 7 * 9, 16 * 16 + 2 * 8 * 9, 14 * 16 + 2 * 7 * 9]

    blocks = model.window_output_blocks(config, picture.planes, 0, 0)
    first_cb = model.unpack_block(blocks[14 * 16])
    last_cr = model.unpack_block(blocks[-1])
    assert first_cb == [[0] * 4, [0] * 4, [5] * 4, [5] * 4]
    assert last_cr == [[5] * 4, [5] * 4, [0] * 4, [0] * 4]


def intra_picture(tu_log2, tu_every):
    config = model.Config(width=64, height=64)
    picture = model.empty_picture(config, fill=512)
    for uy in range(16):
        for ux in range(16):
            edge_x = (4 * ux) % tu_every == 0
            edge_y = (4 * uy) % tu_every == 0
            unit = model.make_unit(cu_left=int(edge_x), cu_top=int(edge_y), tu_left=int(edge_x), tu_top=int(edge_y),
                                   tu_w_log2=tu_log2, tu_h_log2=tu_log2, intra=1, qp_y=40)
            picture.words[uy][ux] = model.encode_unit(unit)
    return picture


def test_overlap_check_passes_valid_metadata():
    model.deblock(intra_picture(5, 32))
    model.deblock(intra_picture(2, 4))


def test_overlap_check_catches_inconsistent_metadata():
    # 32-sample transform blocks that claim an edge every 8 samples
    with pytest.raises(model.OverlapError, match="samples that"):
        model.deblock(intra_picture(5, 8))


def test_register_write_applies_to_next_picture():
    first = model.Config(width=64, height=64)
    picture = model.empty_picture(first)
    meta, pix = model.picture_streams(picture)
    writes = [(0, model.ADDR_ID, 0xFFFF), (0, model.ADDR_LUMA_OFFSET, 0x21), (100, model.ADDR_LUMA_OFFSET, 0x43),
              (256, model.ADDR_DISABLE, 5), (300, model.ADDR_PIC_SIZE, 8 | (8 << 16))]
    pictures = model.split_pictures(writes, meta * 3, pix * 3)
    assert [(p.config.luma_offset, p.config.disable, p.config.width) for p in pictures] == \
        [(0x21, 0, 64), (0x43, 5, 64), (0x43, 5, 8)]
    assert model.Registers().read(model.ADDR_ID) == 0x57444246


def test_filter_vector_lines_round_trip(tmp_path):
    prefix = str(tmp_path / "segments")
    subprocess.run([sys.executable, os.path.join(MODEL_DIR, "gen_filter_vectors.py"), prefix, "120", "7"],
                   check=True, capture_output=True)
    inputs = open(prefix + ".in").read().split()
    expected = open(prefix + ".exp").read().split()
    assert len(inputs) == len(expected) == 120
    for line, result in zip(inputs, expected):
        assert len(line) == 274 and len(result) == 160
        word = int(line, 16)

        def bits(high, low):
            return (word >> low) & ((1 << (high - low + 1)) - 1)

        q = bits(319, 0)
        p = bits(639, 320)
        table = bits(1023, 640)
        cqp_offsets = bits(1037, 1024)
        offsets = bits(1061, 1038)
        disable = bits(1064, 1062)
        record1 = bits(1078, 1065)
        record0 = bits(1092, 1079)
        boundary = bits(1093, 1093)
        comp = bits(1095, 1094)
        config = model.Config(disable=disable, luma_offset=offsets & 0xFF,
                              cb_offset=((offsets >> 8) & 0xFF) | ((cqp_offsets & 0x3F) << 16),
                              cr_offset=((offsets >> 16) & 0xFF) | (((cqp_offsets >> 8) & 0x3F) << 16),
                              cqp_table=tuple((table >> (6 * i)) & 0x3F for i in range(64)))
        unpack = [[[(side >> (10 * (8 * k + i))) & 0x3FF for i in range(8)] for k in range(4)] for side in (p, q)]
        new_p, new_q = model.filter_segment(comp, bool(boundary), (record0, record1), unpack[0], unpack[1], config)
        out = int(result, 16)
        p_out = (out >> 320) & ((1 << 320) - 1)
        q_out = out & ((1 << 320) - 1)
        for k in range(4):
            for i in range(8):
                assert (p_out >> (10 * (8 * k + i))) & 0x3FF == new_p[k][i]
                assert (q_out >> (10 * (8 * k + i))) & 0x3FF == new_q[k][i]


# ITU-T H.266, clause 8.8.3, written apart from the model: the edges below are where the two differ

H266_BETA = [0] * 16 + list(range(6, 19)) + list(range(20, 89, 2))
H266_TC = [0] * 18 + [3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9, 10, 10, 11, 13, 14, 15, 17, 19, 21, 24, 25, 29, 33, 36,
                      41, 45, 51, 57, 64, 71, 80, 89, 100, 112, 125, 141, 157, 177, 198, 222, 250, 280, 314, 352, 395]


def h266_clip(low, high, value):
    return max(low, min(high, value))


def h266_thresholds(qp, bs, beta_offset, tc_offset):
    beta = H266_BETA[h266_clip(0, 63, qp + 2 * beta_offset)] * 4
    tc = H266_TC[h266_clip(0, 65, qp + 2 * (bs - 1) + 2 * tc_offset)]
    return beta, tc


def h266_curve(side, start=0):
    return abs(side[start] - 2 * side[start + 1] + side[start + 2])


def h266_short_decision(p, q, dp, dq, beta, tc):
    return (2 * (dp + dq) < (beta >> 2)
            and abs(p[3] - p[0]) + abs(q[0] - q[3]) < (beta >> 3)
            and abs(p[0] - q[0]) < ((5 * tc + 1) >> 1))


def h266_luma(p, q, length_p, length_q, bs, qp, beta_offset=0, tc_offset=0):
    """One four-line luma segment with its maxFilterLengthP and Q (1, 2, 3, or 7 on both sides)."""
    p = [list(line) for line in p]
    q = [list(line) for line in q]
    beta, tc = h266_thresholds(qp, bs, beta_offset, tc_offset)
    dp = [h266_curve(line) for line in p]
    dq = [h266_curve(line) for line in q]

    if length_p == 7 and length_q == 7:
        dpl = [(dp[k] + h266_curve(p[k], 3) + 1) >> 1 for k in range(4)]
        dql = [(dq[k] + h266_curve(q[k], 3) + 1) >> 1 for k in range(4)]

        def spread(side):
            return (abs(side[3] - side[0]) + abs(side[4] - side[5] - side[6] + side[7]) + abs(side[3] - side[7]) + 1) >> 1

        def long_sample(k):
            return (2 * (dpl[k] + dql[k]) < (beta >> 4)
                    and spread(p[k]) + spread(q[k]) < ((3 * beta) >> 5)
                    and abs(p[k][0] - q[k][0]) < ((5 * tc + 1) >> 1))

        if dpl[0] + dql[0] + dpl[3] + dql[3] < beta and long_sample(0) and long_sample(3):
            for k in range(4):
                middle = (2 * (p[k][0] + q[k][0]) + sum(p[k][1:7]) + sum(q[k][1:7]) + 8) >> 4
                for side in (p[k], q[k]):
                    ref = (side[6] + side[7] + 1) >> 1
                    old = list(side)
                    for i, (f, t) in enumerate(zip((59, 50, 41, 32, 23, 14, 5), (6, 5, 4, 3, 2, 1, 1))):
                        side[i] = h266_clip(old[i] - ((tc * t) >> 1), old[i] + ((tc * t) >> 1),
                                            (middle * f + ref * (64 - f) + 32) >> 6)
            return p, q

    if dp[0] + dq[0] + dp[3] + dq[3] >= beta:
        return p, q

    if (length_p > 2 and length_q > 2 and h266_short_decision(p[0], q[0], dp[0], dq[0], beta, tc)
            and h266_short_decision(p[3], q[3], dp[3], dq[3], beta, tc)):
        # H.266 clips at 3, 2 and 1 tc where the model clips at 2 tc, so no edge here may reach either bound
        for a, b in zip(p, q):
            p0, p1, p2, p3 = a[:4]
            q0, q1, q2, q3 = b[:4]
            a[0] = h266_clip(p0 - 3 * tc, p0 + 3 * tc, (p2 + 2 * p1 + 2 * p0 + 2 * q0 + q1 + 4) >> 3)
            a[1] = h266_clip(p1 - 2 * tc, p1 + 2 * tc, (p2 + p1 + p0 + q0 + 2) >> 2)
            a[2] = h266_clip(p2 - tc, p2 + tc, (2 * p3 + 3 * p2 + p1 + p0 + q0 + 4) >> 3)
            b[0] = h266_clip(q0 - 3 * tc, q0 + 3 * tc, (p1 + 2 * p0 + 2 * q0 + 2 * q1 + q2 + 4) >> 3)
            b[1] = h266_clip(q1 - 2 * tc, q1 + 2 * tc, (p0 + q0 + q1 + q2 + 2) >> 2)
            b[2] = h266_clip(q2 - tc, q2 + tc, (p0 + q0 + q1 + 3 * q2 + 2 * q3 + 4) >> 3)
        return p, q

    side_limit = (beta + (beta >> 1)) >> 3
    second_p = length_p > 1 and length_q > 1 and dp[0] + dp[3] < side_limit
    second_q = length_p > 1 and length_q > 1 and dq[0] + dq[3] < side_limit
    for a, b in zip(p, q):
        p0, p1, p2 = a[:3]
        q0, q1, q2 = b[:3]
        delta = (9 * (q0 - p0) - 3 * (q1 - p1) + 8) >> 4
        if abs(delta) >= 10 * tc:
            continue
        delta = h266_clip(-tc, tc, delta)
        a[0] = h266_clip(0, 1023, p0 + delta)
        b[0] = h266_clip(0, 1023, q0 - delta)
        if second_p:
            a[1] = h266_clip(0, 1023, p1 + h266_clip(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
        if second_q:
            b[1] = h266_clip(0, 1023, q1 + h266_clip(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))
    return p, q


def h266_chroma(p, q, large, bs, qpc, beta_offset=0, tc_offset=0):
    """One two-line chroma section. large: both chroma transform blocks are 8 samples or more across the edge."""
    p = [list(line) for line in p]
    q = [list(line) for line in q]
    if bs == 0 or (bs == 1 and not large):
        return p, q
    beta, tc = h266_thresholds(qpc, bs, beta_offset, tc_offset)
    dp = [h266_curve(line) for line in p]
    dq = [h266_curve(line) for line in q]

    if (large and sum(dp) + sum(dq) < beta and h266_short_decision(p[0], q[0], dp[0], dq[0], beta, tc)
            and h266_short_decision(p[1], q[1], dp[1], dq[1], beta, tc)):
        for a, b in zip(p, q):
            p0, p1, p2, p3 = a[:4]
            q0, q1, q2, q3 = b[:4]
            a[0] = h266_clip(p0 - tc, p0 + tc, (p3 + p2 + p1 + 2 * p0 + q0 + q1 + q2 + 4) >> 3)
            a[1] = h266_clip(p1 - tc, p1 + tc, (2 * p3 + p2 + 2 * p1 + p0 + q0 + q1 + 4) >> 3)
            a[2] = h266_clip(p2 - tc, p2 + tc, (3 * p3 + 2 * p2 + p1 + p0 + q0 + 4) >> 3)
            b[0] = h266_clip(q0 - tc, q0 + tc, (p2 + p1 + p0 + 2 * q0 + q1 + q2 + q3 + 4) >> 3)
            b[1] = h266_clip(q1 - tc, q1 + tc, (p1 + p0 + q0 + 2 * q1 + q2 + 2 * q3 + 4) >> 3)
            b[2] = h266_clip(q2 - tc, q2 + tc, (p0 + q0 + q1 + 2 * q2 + 3 * q3 + 4) >> 3)
        return p, q

    for a, b in zip(p, q):
        delta = h266_clip(-tc, tc, (((b[0] - a[0]) << 2) + a[1] - b[1] + 4) >> 3)
        a[0] = h266_clip(0, 1023, a[0] + delta)
        b[0] = h266_clip(0, 1023, b[0] - delta)
    return p, q


def vertical_lines(plane, x, y, lines, reach=4):
    p = [[int(plane[y + k, x - 1 - i]) for i in range(reach)] for k in range(lines)]
    q = [[int(plane[y + k, x + i]) for i in range(reach)] for k in range(lines)]
    return p, q


def horizontal_lines(plane, x, y, lines, reach=4):
    p = [[int(plane[y - 1 - i, x + k]) for i in range(reach)] for k in range(lines)]
    q = [[int(plane[y + i, x + k]) for i in range(reach)] for k in range(lines)]
    return p, q


@functools.cache
def edge_case_results(name):
    case = gen_cases.BUILDERS[name]()
    results, _, _ = model.run_case(case.writes, case.meta, case.pix)
    return results


def edge_case_result(name):
    return edge_case_results(name)[0]


def test_h266_subblock_edge_near_cu_edge():
    result = edge_case_result("h266_subblock")
    luma = result.final[0]
    for x in (8, 24):
        p, q = vertical_lines(result.picture.planes[0], x, 0, 4)
        assert vertical_lines(luma, x, 0, 4) == h266_luma(p, q, 2, 2, bs=1, qp=40, beta_offset=2, tc_offset=3)
    assert [luma[0, 10], luma[1, 10], luma[2, 9], luma[3, 9]] == [495, 495, 495, 495]
    assert list(luma[0:4, 10]) == list(result.picture.planes[0][0:4, 10])


def test_h266_long_decision_threshold():
    result = edge_case_result("h266_long_decision")
    p, q = vertical_lines(result.picture.planes[0], 32, 12, 4, 8)
    assert vertical_lines(result.final[0], 32, 12, 4, 8) == h266_luma(p, q, 7, 7, bs=2, qp=41, tc_offset=6)
    assert result.final[0][12, 26] == 348


def test_h266_long_spread_middle_term():
    result = edge_case_result("h266_long_spread")
    p, q = vertical_lines(result.picture.planes[0], 32, 0, 4, 8)
    assert vertical_lines(result.final[0], 32, 0, 4, 8) == h266_luma(p, q, 7, 7, bs=2, qp=62, tc_offset=6)
    assert list(result.final[0][0, 25:28]) == [602, 509, 509]


def test_h266_narrow_transform_block():
    result = edge_case_result("h266_narrow")
    p, q = vertical_lines(result.picture.planes[0], 56, 0, 4)
    assert vertical_lines(result.final[0], 56, 0, 4) == h266_luma(p, q, 1, 1, bs=2, qp=38, beta_offset=2, tc_offset=1)
    assert list(result.final[0][0:4, 54]) == [509, 509, 510, 518]


def test_h266_chroma_bs1_small_blocks():
    result = edge_case_result("h266_chroma_bs1")
    p, q = vertical_lines(result.picture.planes[1], 8, 4, 2)
    assert vertical_lines(result.final[1], 8, 4, 2) == h266_chroma(p, q, large=False, bs=1, qpc=37)
    assert list(result.final[1][4:6, 7]) == [741, 741]


def test_h266_chroma_normal_filter_past_beta():
    result = edge_case_result("h266_chroma_off")
    p, q = vertical_lines(result.picture.planes[2], 24, 6, 2)
    assert vertical_lines(result.final[2], 24, 6, 2) == h266_chroma(p, q, large=True, bs=2, qpc=29)
    assert list(result.final[2][6:8, 23]) == [546, 543]


def test_h266_isp_chroma_block():
    result = edge_case_result("h266_isp")
    p, q = vertical_lines(result.picture.planes[1], 8, 0, 2)
    assert vertical_lines(result.final[1], 8, 0, 2) == h266_chroma(p, q, large=True, bs=2, qpc=41, tc_offset=3)
    assert list(result.final[1][0:2, 6]) == [599, 599]


def h266_subblock_length(offset, size, transform_edges):
    """maxFilterLength of a subblock edge `offset` samples into a CU of `size`, with the CU's transform edges."""
    if offset + 4 >= size or offset - 4 in transform_edges or offset + 4 in transform_edges:
        return 1
    if offset == 8 or offset + 8 >= size or offset - 8 in transform_edges or offset + 8 in transform_edges:
        return 2
    return 3


# picture, vertical, edge, CU start and size across the edge, subblock transform split within the CU
SBT_EDGES = (
    (0, True, 16, 0, 32, 24), (0, True, 56, 32, 32, 8),
    (1, False, 16, 0, 32, 24), (1, False, 56, 32, 32, 8),
    (2, True, 8, 0, 16, 12), (2, False, 24, 16, 16, 12),
    (3, True, 24, 0, 64, 16), (3, True, 40, 0, 64, 16), (3, True, 48, 0, 64, 16), (3, True, 56, 0, 64, 16),
    (4, False, 8, 0, 64, 48), (4, False, 24, 0, 64, 48), (4, False, 40, 0, 64, 48), (4, False, 56, 0, 64, 48),
    (5, True, 8, 0, 64, 48), (5, True, 16, 0, 64, 48), (5, True, 24, 0, 64, 48), (5, True, 32, 0, 64, 48),
    (5, True, 40, 0, 64, 48), (5, True, 56, 0, 64, 48),
    (6, False, 8, 0, 64, 16), (6, False, 24, 0, 64, 16), (6, False, 32, 0, 64, 16), (6, False, 40, 0, 64, 16),
    (6, False, 48, 0, 64, 16), (6, False, 56, 0, 64, 16),
)


@pytest.mark.parametrize("number, vertical, edge, start, size, split", SBT_EDGES)
def test_h266_subblock_transform_lengths(number, vertical, edge, start, size, split):
    result = edge_case_results("h266_sbt_lengths")[number]
    length = h266_subblock_length(edge - start, size, (0, split, size))
    if vertical:
        p, q = vertical_lines(result.picture.planes[0], edge, 0, 4)
        final = vertical_lines(result.final[0], edge, 0, 4)
        record = result.left_records[0, edge // 4]
    else:
        p, q = horizontal_lines(result.vertical[0], 0, edge, 4)
        final = horizontal_lines(result.final[0], 0, edge, 4)
        record = result.top_records[edge // 4, 0]
    assert model.unpack_record(int(record)).luma_class == length - 1
    assert final == h266_luma(p, q, length, length, bs=1, qp=37)


def test_h266_subblock_transform_samples():
    results = edge_case_results("h266_sbt_lengths")
    assert list(results[0].final[0][0, 13:18]) == [504, 505, 506, 506, 507]
    assert list(results[0].final[0][0:4, 53]) == [508] * 4
    assert list(results[3].final[0][0:4, 37]) == [501] * 4


def test_h266_transform_split_without_motion():
    results = edge_case_results("h266_sbt_motion")
    first, second = results

    # splits at 12 across and down: bS 0, while the subblock edges at 8 take bS 1 from the same vectors
    assert model.unpack_record(int(first.left_records[0, 3])).bs == 0
    assert model.unpack_record(int(first.top_records[3, 5])).bs == 0
    assert model.unpack_record(int(first.left_records[0, 2])).bs == 1
    assert model.unpack_record(int(first.top_records[2, 5])).bs == 1
    units = first.picture.units
    assert model.prediction_differs(units[0][2], units[0][3])

    # the three samples a side that a class 0 edge reads, clear of the neighbouring edges
    for result, x, y, lines in ((first, 12, 0, 4), (second, 4, 0, 4), (second, 4, 36, 3)):
        source = result.picture.planes[0]
        assert vertical_lines(result.final[0], x, y, lines, 3) == vertical_lines(source, x, y, lines, 3)
    for result, x, y in ((first, 20, 12), (second, 20, 4), (second, 8, 36)):
        assert horizontal_lines(result.final[0], x, y, 4, 3) == horizontal_lines(result.vertical[0], x, y, 4, 3)
    assert list(first.final[0][0:4, 11]) == [500] * 4
    assert list(first.final[0][0:4, 12]) == [506] * 4
