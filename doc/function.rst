Function
========

The block applies the deblocking process of ITU-T H.266 (Versatile Video
Coding), clause 8.8.3, to 4:2:0 pictures with 10-bit samples, with the subset
and the arithmetic given on this page. The decision structure and the luma
normal and strong filters are those of ITU-T H.265 (High Efficiency Video
Coding), clause 8.7.2, as described in "A Deblocking Filter Hardware
Architecture for the High Efficiency Video Coding Standard" (Diniz et al.,
DATE 2015), section II.A. The long luma filter, the chroma strong filter, the
4-sample luma grid and the subblock edges follow H.266.

Order of filtering
------------------

All vertical edges of the picture are filtered first, every decision reading
the reconstructed samples. All horizontal edges are then filtered, every
decision reading the output of the vertical pass. The filter lengths below are
chosen so that no edge reads a sample that another edge of the same pass
modifies, so the result does not depend on the order in which edges of one
pass are processed.

Edges
-----

Edges are described for vertical edges. A horizontal edge is the same with
rows and columns exchanged, ``cu_top``, ``tu_top`` and ``tu_h_log2`` in place
of ``cu_left``, ``tu_left`` and ``tu_w_log2``.

The left edge of a 4x4 luma unit Q, with its left neighbour P, is a luma edge
when it lies inside the picture (x greater than 0 and less than the width) and
either of these holds:

* transform edge: ``tu_left`` of Q is set.
* subblock edge: x is a multiple of 8, ``subblock`` of Q is set and
  ``cu_left`` of Q is clear.

Units beyond the right or bottom edge of the picture are never P or Q of an
edge that is filtered.

Boundary strength
~~~~~~~~~~~~~~~~~

The luma boundary strength ``bS`` of an edge is the first that applies:

1. 2, if P or Q is intra.
2. 1, if the edge is a transform edge and ``cbf_y`` of P or Q is set.
3. 1, if the edge is a prediction edge and the prediction of P and Q differs,
   as below.
4. 0.

A prediction edge is a CU edge (``cu_left`` or ``cu_top`` of Q set) or a
subblock edge, as in ITU-T H.266, clause 8.8.3.5. A transform edge inside a
CU that is not also a subblock edge takes bS 1 only for coefficients. This
applies to the split of a subblock transform 4 or 12 samples into a CU 16
samples wide, or 4 samples into one 8 samples wide, even when the motion
vectors of P and Q differ.

Each unit uses one or two motion vectors, one for each list whose ``pred``
flag is set. The prediction differs when:

* the units use a different number of motion vectors, or different sets of
  reference pictures, or
* each uses one motion vector, and the horizontal or vertical components
  differ by 8 or more (half a sample), or
* each uses two motion vectors with two different reference pictures, and the
  two vectors that refer to the same picture differ by 8 or more in a
  component, or
* each uses two motion vectors that refer to the same picture, and both
  pairings (list 0 with list 0 and list 1 with list 1, list 0 with list 1 and
  list 1 with list 0) have a pair that differs by 8 or more in a component.

Filter lengths
~~~~~~~~~~~~~~

Every edge has a luma class, which sets how far the luma filters reach on
both sides, and a chroma edge also has a chroma class. The luma class of a
transform edge comes from the transform block widths (``tu_w_log2``) of P and
Q. It is 0 when either block is 4 samples wide, 3 when both are 32 samples or
more and neither unit has ``subblock`` set, and 2 otherwise.

A subblock edge that is not a transform edge lies inside a transform block.
Its luma class is 0 when the nearest transform block edge on either side is 4
samples away, 1 when it is 8 samples away, and 2 when it is farther. CU edges
and the picture edges count as transform block edges. The distance is counted
to the nearest edges marked by ``tu_left`` in the metadata. It is not derived
from ``tu_w_log2``, which is rounded down for the transform blocks of 12, 24
and 48 samples of a subblock transform. For example, in a CU 64 samples wide
split 16 and 48, the subblock edge 24 samples into the 48-sample block is of
class 2, and the one 8 samples before the right edge of the CU is of class 1.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Luma class
     - Filters
     - Samples read and modified on each side
   * - 0
     - normal filter without ``p(1)`` and ``q(1)``
     - 3 and 1
   * - 1
     - normal filter
     - 3 and 2
   * - 2
     - normal and strong filters
     - 4 and 3
   * - 3
     - long, normal and strong filters
     - 8 and 7

The chroma class is 1 when the chroma transform blocks on both sides are 8
chroma samples or more across the edge, and 0 otherwise. A chroma transform
block is half the size of its luma transform block, except in a CU with
``isp`` set, whose chroma transform block is the whole CU. Its width is then
the distance between the CU boundaries (``cu_left``) on either side of the
unit. A chroma edge of class 1 reads four samples and modifies up to three on
each side, and one of class 0 reads two and modifies one.

At a horizontal edge on a window boundary (y a multiple of 64), the P side,
which lies in the window above, modifies at most three luma samples and one
chroma sample, and the long luma filter and the chroma strong filter are not
used. The above-line buffer therefore holds four luma rows and two chroma
rows.

QP, beta and tc
~~~~~~~~~~~~~~~

``qPL = (qp_y(P) + qp_y(Q) + 1) >> 1``. For luma, with ``bo`` and ``to`` the
luma beta and tc offsets (div 2) of the picture::

    Qb   = Clip3(0, 63, qPL + 2*bo)
    beta = BETA[Qb] * 4
    Qt   = Clip3(0, 65, qPL + 2*(bS - 1) + 2*to)
    tc   = TC[Qt]

``BETA`` and ``TC`` are the beta' and tc' tables of H.266, Table 43:

* ``BETA[0..15]`` = 0; ``BETA[16..28]`` = 6 to 18 in steps of 1;
  ``BETA[29..63]`` = 20 to 88 in steps of 2.
* ``TC[0..17]`` = 0; ``TC[18..65]`` = 3, 4, 4, 4, 4, 5, 5, 5, 5, 7, 7, 8, 9,
  10, 10, 11, 13, 14, 15, 17, 19, 21, 24, 25, 29, 33, 36, 41, 45, 51, 57, 64,
  71, 80, 89, 100, 112, 125, 141, 157, 177, 198, 222, 250, 280, 314, 352, 395.

For chroma component ``k`` with QP offset ``qo``, beta offset ``bo`` and tc
offset ``to`` of that component::

    QpC  = CQP_TABLE[Clip3(0, 63, qPL + qo)]
    beta = BETA[Clip3(0, 63, QpC + 2*bo)] * 4
    tc   = TC[Clip3(0, 65, QpC + 2*(bSc - 1) + 2*to)]

where ``bSc`` is the chroma boundary strength below.

Luma decisions
--------------

A luma edge is processed in segments of four lines, one segment for each unit
edge. Lines 0 and 3 of the segment decide for all four lines. ``p(i,k)`` is
sample ``i`` away from the edge on the P side in line ``k`` (``p(0,k)`` next
to the edge), and likewise ``q(i,k)``. A segment with ``bS`` 0, or whose plane
is disabled, is not filtered.

Long filter, when allowed::

    dpL(k) = (|p(2,k) - 2p(1,k) + p(0,k)| + |p(5,k) - 2p(4,k) + p(3,k)| + 1) >> 1
    dqL(k) = the same on the Q side
    dL     = dpL(0) + dqL(0) + dpL(3) + dqL(3)
    spL(k) = (|p(3,k) - p(0,k)| + |p(4,k) - p(5,k) - p(6,k) + p(7,k)| + |p(7,k) - p(3,k)| + 1) >> 1
    sqL(k) = the same on the Q side
    samL(k) = 2*(dpL(k) + dqL(k)) < (beta >> 4)
              and spL(k) + sqL(k) < ((3*beta) >> 5)
              and |p(0,k) - q(0,k)| < ((5*tc + 1) >> 1)

The long filter is used when ``dL < beta`` and ``samL(0)`` and ``samL(3)``.
Otherwise, and when the long filter is not allowed, the normal decisions
apply::

    dp(k) = |p(2,k) - 2p(1,k) + p(0,k)|
    dq(k) = |q(2,k) - 2q(1,k) + q(0,k)|
    d     = dp(0) + dq(0) + dp(3) + dq(3)
    sam(k) = 2*(dp(k) + dq(k)) < (beta >> 2)
             and |p(3,k) - p(0,k)| + |q(0,k) - q(3,k)| < (beta >> 3)
             and |p(0,k) - q(0,k)| < ((5*tc + 1) >> 1)

* ``d >= beta``: the segment is not filtered.
* Luma class 2 or 3, ``sam(0)`` and ``sam(3)``: strong filter.
* Otherwise the normal filter, which also modifies ``p(1)`` when the luma
  class is 1 or more and ``dp(0) + dp(3) < ((beta + (beta >> 1)) >> 3)``, and
  ``q(1)`` likewise.

Edges of luma class 0 and 1 read only ``p(0)`` to ``p(2)`` and ``q(0)`` to
``q(2)``.

Luma filters
------------

For each line of the segment, with ``Clip1`` clipping to 0..1023.

Normal filter::

    delta = (9*(q0 - p0) - 3*(q1 - p1) + 8) >> 4
    if |delta| < 10*tc:
        delta = Clip3(-tc, tc, delta)
        p0' = Clip1(p0 + delta)
        q0' = Clip1(q0 - delta)
        if p1 is modified:
            p1' = Clip1(p1 + Clip3(-(tc >> 1), tc >> 1, (((p2 + p0 + 1) >> 1) - p1 + delta) >> 1))
        if q1 is modified:
            q1' = Clip1(q1 + Clip3(-(tc >> 1), tc >> 1, (((q2 + q0 + 1) >> 1) - q1 - delta) >> 1))

The line is left as it is when ``|delta| >= 10*tc``.

Strong filter, each output clipped to within ``2*tc`` of its input::

    p0' = (p2 + 2*p1 + 2*p0 + 2*q0 + q1 + 4) >> 3
    p1' = (p2 + p1 + p0 + q0 + 2) >> 2
    p2' = (2*p3 + 3*p2 + p1 + p0 + q0 + 4) >> 3

and the same with P and Q exchanged.

Long filter, for ``i`` = 0 to 6::

    mid   = (2*(p0 + q0) + p1 + q1 + p2 + q2 + p3 + q3 + p4 + q4 + p5 + q5 + p6 + q6 + 8) >> 4
    refP  = (p6 + p7 + 1) >> 1
    refQ  = (q6 + q7 + 1) >> 1
    F     = 59, 50, 41, 32, 23, 14, 5
    T     = 6, 5, 4, 3, 2, 1, 1
    pi'   = Clip3(pi - ((tc*T[i]) >> 1), pi + ((tc*T[i]) >> 1),
                  (mid*F[i] + refP*(64 - F[i]) + 32) >> 6)

and the same on the Q side with ``refQ``.

Chroma
------

A chroma edge lies on the 8-sample chroma grid (luma x a multiple of 16) at a
luma edge of the unit Q that is a CU boundary or a transform edge of a CU
without ``isp``. Intra sub-partition boundaries inside a CU are luma edges
only. The chroma boundary strength ``bSc`` of component Cb is 2 if P or Q is
intra, else 1 if the edge is a transform edge and ``cbf_cb`` of P or Q is set,
else 0. Cr is the same with ``cbf_cr``. A section is filtered when ``bSc``
is 2, or when ``bSc`` is 1 and the chroma class is 1, and its component is
not disabled.

A chroma edge is processed in sections of two chroma lines, one section for
each luma unit edge, and each section decides from its own two lines. The
strong chroma filter is allowed when the chroma class is 1 and the edge is
not a horizontal window boundary. When it is allowed::

    d      = dp(0) + dq(0) + dp(1) + dq(1)
    sam(k) as for luma, on chroma samples with the chroma beta and tc

The strong chroma filter is used when ``d < beta``, ``sam(0)`` and ``sam(1)``.
Otherwise the section is filtered with the chroma normal filter. This applies
to a section with ``d >= beta`` as well, and to every section where the strong
filter is not allowed.

Chroma normal filter::

    delta = Clip3(-tc, tc, ((((q0 - p0) << 2) + p1 - q1 + 4) >> 3))
    p0' = Clip1(p0 + delta)
    q0' = Clip1(q0 - delta)

Strong chroma filter, each output clipped to within ``tc`` of its input::

    p0' = (p3 + p2 + p1 + 2*p0 + q0 + q1 + q2 + 4) >> 3
    p1' = (2*p3 + p2 + 2*p1 + p0 + q0 + q1 + 4) >> 3
    p2' = (3*p3 + 2*p2 + p1 + p0 + q0 + 4) >> 3

and the same with P and Q exchanged.

Not supported
-------------

* Asymmetric long filters (seven samples on one side and three or five on the
  other) and the five-sample filter of H.266. Such edges use the normal and
  strong filters with three samples a side.
* Deblocking control per slice or CU, tiles, slices and virtual boundaries:
  the picture is one slice and the offsets are per picture.
* Chroma formats other than 4:2:0 and bit depths other than 10, luma mapping
  with chroma scaling, palette mode and lossless coding.
* Separate chroma QP mapping tables for Cb and Cr: one table serves both.
* Separate luma and chroma coding trees: chroma edges follow the luma
  partition.

Conformance with H.266 bitstreams has not been tested. The arithmetic on this
page is the specification that the reference model and the RTL implement.
