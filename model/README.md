# Reference model

`dbf_model.py` is the reference model of `weta_dbf` at its ports. It reads the
register writes, metadata beats and sample beats of a case, cuts them into
pictures with the register snapshot rule, deblocks each picture and produces
the output beats. It follows the Interface and Function pages of the
specification, and the Filter engine page for the engine views. It needs
Python 3.11 and NumPy, and the unit tests also need pytest.

A picture is deblocked in these steps, each a function of the library:

| Step | Function |
| --- | --- |
| Metadata unit decode | `decode_unit`, `encode_unit` |
| Edge derivation, boundary strength, classes, record | `edge_record`, `boundary_strength`, `luma_class`, `EdgeLine`, `picture_records` |
| Filter datapath (one segment) | `filter_segment`, `filter_luma`, `filter_chroma` |
| Vertical pass, then horizontal pass | `deblock_pass` (decisions read the pass input) |
| No-overlap check of each pass | `overlap_violations` |
| Output windows | `window_output_blocks` |
| Register snapshot and picture split | `Registers`, `split_pictures`, `run_case` |
| Engine views of a window | `engine_window`, checked by `engine_reference` |

`deblock(picture, check=True)` raises `OverlapError` when an edge of a pass
reads a sample that another edge of the same pass may modify, or reads outside
the picture. The read and modified extents are the static ones of the edge's
luma or chroma class, as the Function page gives them, with the window
boundary limits. Every generated case outside `tests/cases/invalid` is run
with the check on.

## Commands

| Command | Action |
| --- | --- |
| `python3 model/gen_cases.py [DIR [NAME...]]` | Writes the bench cases (all, or those named) to `tests/cases` (or DIR) and prints window and beat counts and the decision histogram of each case. Exits 1 if a case was left unwritten for missing its fixed samples. |
| `python3 model/dbf_model.py check DIR [NAME...]` | Recomputes `.out` and `.len` of the cases in DIR from their inputs and compares. Exits 1 on a difference. |
| `python3 model/dbf_model.py vectors DIR OUT [NAME...]` | Writes the engine views of every window of the cases to `OUT/NAME/`, after recomputing each window from its engine inputs alone. |
| `python3 model/gen_filter_vectors.py PREFIX COUNT SEED` | Writes filter datapath vectors to `PREFIX.in` and `PREFIX.exp`. |
| `python3 -m pytest tests/unit` | Unit tests of the model. |

## Case files

Each file of `tests/cases` starts with a `//` comment line and holds one hex
word a line, most significant digit first, for `$readmemh`.

| File | Width | Line |
| --- | --- | --- |
| `NAME.reg` | 80 | `{meta_beat[31:0], addr[15:0], data[31:0]}`, one register write. The last line has `meta_beat` 0xFFFFFFFF and ends the list. |
| `NAME.meta` | 128 | One metadata beat. |
| `NAME.pix` | 320 | One sample input beat. |
| `NAME.out` | 320 | One expected output beat. |
| `NAME.len` | 32 | Counts, then one line per window (below). |

Register writes are listed with `meta_beat` never decreasing. The testbench
starts a write after metadata beat `meta_beat - 1` has been transferred (at
once for 0) and offers beat `meta_beat` only after the write is acknowledged.
The model applies a write to the first picture whose first metadata beat has a
number of `meta_beat` or more. Every case starts from the reset values, and
only registers that differ from them are written.

`NAME.len` holds, in order: the number of register writes (terminator
excluded), sample beats, metadata beats, output beats, pictures and windows,
then for each window the number of output beats of the case up to and
including its last beat, which is the index of the next window's first beat.

Samples of the padding outside the picture and the metadata of units outside
it are random, as are the reserved metadata bits and the motion fields that
the boundary strength must ignore.

Each `h266_*` case fixes the sample values that ITU-T H.266, clause 8.8.3,
gives at the edges it is built on. `gen_cases.py` writes such a case only when
the model gives those values, and `tests/unit/test_model.py` checks the model
against an H.266 computation of its own at the same edges.

The cases in `tests/cases/invalid` hold metadata that is not a valid
partition. Their output samples are unspecified, so their `.out` is the
model's output with the overlap check off, and only their lengths bind. The
`check` and `vectors` commands and the unit benches read the cases of one
folder, so they leave these out.

## Cases

| Case | Pictures | Windows | Output beats | Content |
| --- | --- | --- | --- | --- |
| `dense` | 320x192 | 15 | 2920 | 8x8 bi-predicted CUs with 4x4 transform blocks and every flag `cbf` set: every 4x4 edge has bS 1. |
| `sparse` | 200x72, 192x136 | 17 | 1948 | CUs of 16 to 64 samples, few edges. |
| `random_200x72` | 200x72 | 8 | 700 | Random quad and binary partitions of CUs and transform blocks, intra with ISP, affine and SbTMVP, random motion and QP, random offsets and chroma QP table. |
| `random_136x200` | 136x200 | 12 | 1292 | As `random_200x72`, with a monotone random table. |
| `random_248x128` | 248x128 | 8 | 1519 | As `random_200x72`. |
| `long` | 192x128 | 6 | 1176 | Transform blocks of 32 and 64 with smooth content, for the long filter. |
| `borrowed` | 256x128 | 8 | 1568 | Small CUs in luma columns 48 to 63 of every window, so that horizontal edges lie in the columns that the next window filters. |
| `rowend` | 192x128 | 6 | 1176 | Mostly intra, small CUs in columns 48 to 63 over the window row boundary, large ones elsewhere, so the row boundary has P transform blocks of 32 samples or more. |
| `chroma_sections` | 128x64 | 2 | 400 | Intra 32x32 CUs. In every four chroma lines, lines 0 and 1 are flat and lines 2 and 3 a ramp, so the two sections of a chroma segment decide apart. |
| `widths` | 64x128, 176x128, 4096x64 | 72 | 14270 | Medium random partitions with a small QP range. |
| `config_change` | 128x64, 128x128, 64x64 | 7 | 1384 | New offsets, table and `DISABLE` written between the first two pictures, and a write in the middle of the second picture that applies to the third only. |
| `motion` | 256x128 | 8 | 1568 | Inter 8x8 CUs without coefficients, so that motion alone sets bS. Each CU's motion is made from its left or top neighbour: one component moved by 1 to 9 sixteenths, the lists or the two vectors swapped, the second vector moved half a sample or more away, or the ends of the vector range. |
| `decisions` | 192x128, 128x64 | 8 | 1576 | CUs of 32 and 64 samples, QP 18 to 51, random offsets and noise, for long, strong and normal decisions of every kind. Then sparse dots on black in 4x4 transform blocks at QP 40 to 63 with large offsets, where the normal filter clips at zero and the chroma QP index is clipped at 63. |
| `long_margin` | 4 x 128x64 | 8 | 1600 | CUs of 32 and 64 samples with luma `512 + a*(g(x) + g(y))`, where `g` repeats 0, 0, 1, 1 and `a` is 1 to 4, at QP 29, 39, 45 and 55, where `beta >> 4` exceeds `2*(dpL + dqL)` by 1 or 2, so every long filter decision passes its first test by one or two steps. |
| `h266_subblock` | 64x64 | 1 | 200 | An affine CU at x 0 to 31 with bS 1 at its subblock edges. Those at x 8 and 24 lie 8 samples from a CU edge, where H.266 allows two samples a side and no strong filter. Luma falls by 1 every two samples. |
| `h266_long_decision` | 64x64 | 1 | 200 | Intra CUs with 32-wide transform blocks at qPL 41 and tc offset 6, luma 350 with noise of 1 or 2. In rows 12 to 15 of the edge at x 32, 2 (dpL + dqL) lies between beta >> 4 and beta >> 2. |
| `h266_long_spread` | 64x64 | 1 | 200 | The same CUs at QP 60 and 63, flat luma but for column 25, which only the middle term of spL reads. |
| `h266_narrow` | 64x64 | 1 | 200 | The edge at x 56 between a 16-wide intra and a 4-wide inter transform block, where neither p1 nor q1 may change. |
| `h266_chroma_bs1` | 64x64 | 1 | 200 | 4x4 inter CUs with Cb coefficients: Cb edges of bS 1 between chroma blocks of 2 samples, which H.266 leaves unfiltered. |
| `h266_chroma_off` | 64x64 | 1 | 200 | Intra chroma edges between blocks of 8 and 16 chroma samples, with Cr textured so that d >= beta, where the normal chroma filter still applies. |
| `h266_isp` | 64x64 | 1 | 200 | Intra 16x16 CUs, one of them with four 4x16 sub-partitions. Its chroma transform block is the whole CU, so the edge at chroma x 8 takes the strong filter. |
| `h266_sbt_lengths` | 7 x 64x64 | 7 | 1400 | Inter CUs with subblock set and a subblock transform, with bS 1 at every subblock edge. The pictures hold 32x64 CUs split across 24 samples into the first CU and 8 into the second, 64x32 CUs split down alike, 16x16 CUs split across or down 12 samples in, then 64x64 CUs split across 16, down 48, across 48 and down 16 samples in. The blocks of 12, 24 and 48 samples carry `tu_w_log2` or `tu_h_log2` rounded down, so the class of a subblock edge must come from the transform edges of the metadata. In a block of 48 samples, the subblock edge 24 samples in takes the strong filter and the one 8 samples before the block ends takes the normal filter with two samples a side. |
| `h266_sbt_motion` | 2 x 64x64 | 2 | 400 | Inter CUs with subblock set whose vectors differ by 12 between neighbouring 4x4 units, split by a subblock transform 12 samples into a 16x16 CU, then 4 samples into 16x16 and 8x8 CUs. The splits are no prediction edges, so they take bS 0 without coefficients. |
| `open_pictures` | 64x128, 64x128, 128x128, 64x128, 112x144, 32x112 | 18 | 2902 | 4x4 intra CUs with `DISABLE` 7, so the output equals the input. The testbench opens each picture while the one before is still going out. |
| `invalid/partition` | 3 x 64x64, 128x64, 64x128, 64x64 | 8 | 1592 | Metadata that is not a valid partition: long edges 4 samples apart along the first unit row, subblock edges 8 samples above a long edge, then four pictures of random words. |

## Engine views

`vectors` writes these files for window `w` of a case (numbered from 0 over
the case, as the windows arrive), in `OUT/NAME/`:

| File | Width | Contents |
| --- | --- | --- |
| `wNNN_edge.hex` | 32 | The 307 `edge_in` beats. |
| `wNNN_win.hex` | 160 | The 384 `win_in` blocks of tag 0. |
| `wNNN_left.hex` | 160 | The 48 `win_in` blocks of tag 1, empty in the first column. |
| `wNNN_lb.hex` | 240 | The `lb_in` beats, empty in the first row. |
| `wNNN_out.hex` | 160 | Expected `win_out` beats of tag 0. |
| `wNNN_right.hex` | 160 | Expected `win_out` beats of tag 1, empty in the last column. |
| `wNNN_bottom.hex` | 160 | Expected `win_out` beats of tag 2, empty in the last row. |
| `wNNN_len.hex` | 32 | Line counts of the seven files above, in that order. |
| `windows.hex` | 32 | The number of windows, then `{picture[7:0], row[11:0], column[11:0]}` of each. |

A testbench should read `wNNN_len.hex` first and skip a file whose count is
zero. The order of beats within each tag is fixed; the interleaving of tags
is not.

An edge record whose edge filters nothing (bS 0 and neither chroma flag) is
zero. This includes the records of absent edges and of units outside the
picture.

## Filter datapath vectors

Each line of `PREFIX.in` is one four-line segment, 1096 bits (274 hex digits),
most significant field first:

| Field | Bits | Meaning |
| --- | --- | --- |
| `comp` | 2 | 0 luma, 1 Cb, 2 Cr |
| `boundary` | 1 | Horizontal edge on a window boundary |
| `record0` | 14 | Luma: the segment's record. Chroma: section 0 (lines 0 and 1). |
| `record1` | 14 | Chroma: section 1 (lines 2 and 3). Zero for luma. |
| `disable` | 3 | `DISABLE` |
| `offsets` | 24 | As descriptor beat 1 |
| `cqp_offsets` | 14 | As descriptor beat 2 (`[5:0]` Cb, `[13:8]` Cr) |
| `cqp_table` | 384 | Entry `i` at `[6i+5:6i]` |
| `p` | 320 | `p(i,k)` at `[10*(8k+i)+9 : 10*(8k+i)]`, line `k`, distance `i` |
| `q` | 320 | As `p` |

Each line of `PREFIX.exp` is `{p_out[319:0], q_out[319:0]}` (160 hex digits)
in the same layout. Samples that the segment does not modify keep their
values, and for chroma only `i` = 0 to 3 are samples of the plane. Two thirds
of the segments are chosen to reach each decision outcome, luma and chroma
class and clipping case in turn, and the rest are random. Samples beyond the reach of a
segment's classes are random, so they must not change the result.
