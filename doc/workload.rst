.. ===========================================================================
.. workload.rst   Reference workload of the stitcher
.. ===========================================================================

==================
Reference workload
==================

The reference workload is one equirectangular frame of 5760 by 2880 pixels
rendered from two 190-degree fisheye lenses, with a stabilization rotation
that changes from row to row. The throughput of the interface
specification (Ouzel-STCH interface, section 9.1) is stated on this frame,
and the testbench measures it on a sample of it. The frame, the lenses,
the descriptors and the seam table are produced by ``model/workload.py``
with ``POLY_TERMS`` = 4, and every figure in this chapter is printed by::

    python3 model/workload.py            # a few minutes on two processes
    python3 model/workload.py --sample   # the sample only, about 2 s

All figures are computed with the bit-exact model ``model/stitch.py``.

1. Frame and lenses
===================

1.1 Output frame
----------------

The frame has 360 strips of 16 columns and 2880 rows. Row ``r`` lies at
latitude ``pi/2 - (r + 0.5) pi / 2880``. The phase step is
``round(2^24 / 5760)`` = 2913. Because of the rounding, the 5760 columns
cover 1664 phase units (0.036 degrees) more than one turn. The phase origin
is ``-round(2879.5 * 2913) mod 2^24``, which puts longitude 0 (the +x
direction of the stabilized frame) half-way between columns 2879 and 2880.

1.2 Source images and lens
--------------------------

Each lens delivers an image of 2944 by 2944 pixels (368 by 368 tiles) with
its optical centre at pixel (1472, 1472). The lens is equidistant, with an
image circle of 1440 pixels radius at 95 degrees from the axis, so the
focal length is ``f = 1440 / (95 pi / 180)`` = 868.4834 pixels per radian.
A direction at angle ``theta`` from the axis lands ``f theta`` pixels from
the centre. The datapath scales the lens-frame components ``(y', z')``,
whose length is ``sin theta``, by ``P``, so the polynomial must follow::

    P(u) = f theta / sin(theta),    theta = acos(1 - u)

Each image shows the scene with ``+y'`` to the right and ``+z'`` up, as the
sensor delivers it after the ISP. Both lenses use the same handedness, so
a point up and to the right of either lens axis (right meaning towards
larger longitude in the output) appears up and to the right in that lens's
image, and neither image is mirrored.

1.3 Lens polynomial
-------------------

The coefficients are written by software, so they are fitted to bound the
largest error of ``P`` over the lens's field rather than its mean. The fit
is a Remez exchange on 8193 evenly spaced points of ``u`` from 0 to 1.1
(0 to 95.7 degrees). In the seam band, from 85 degrees off the axis on,
each error counts twice, because a seam pixel blends both lenses and their
position errors add there. The real coefficients are rounded half up to 8
fraction bits. Both lenses use the same coefficients, which are listed
below.

=====  ========  ============  ============
Term   Value     Register      Real value
=====  ========  ============  ============
c[0]   221868    0x362AC       866.67275
c[1]   84936     0x14BC8       331.78010
c[2]   -8816     0xFDD90       -34.43663
c[3]   51478     0x0C916       201.08739
=====  ========  ============  ============

The fit error is measured with the integer Horner evaluation of the
interface at 4097 values of ``u`` from 0 to 1.1. The seam figure is the
largest distance between the directions that the two lenses give for one
world direction at 87, 90 or 93 degrees of longitude on either side and up
to 80 degrees of latitude, as the model's seam check measures it. The fits are compared in the table below.

=============================  ==========  ============  ==========
Fit (four terms)               Error of P  Image radius  Seam
=============================  ==========  ============  ==========
minimax, seam band counted x2  1.813 px    1.695 px      1.813 px
minimax, unweighted            1.362 px    1.361 px      2.477 px
least squares                  2.935 px    2.921 px      1.301 px
=============================  ==========  ============  ==========

The unweighted minimax fit halves the error of ``P`` but leaves 1.22 px of
error at 90 degrees in both lenses, so the lenses disagree by
more than the 2 px that the model's seam check allows. The weighted fit
bounds the single-lens error and the seam mismatch by the same 1.81 px.
The model's self-check bounds the error of ``P`` at 1 px, which four terms
do not reach with any of these fits, nor with any other: the unweighted
Remez exchange ends with equal errors of alternating sign at five points
of the fit's grid, so by the alternation theorem 1.362 px is the smallest
largest error that any cubic in ``u`` reaches on that grid, before the
coefficients are rounded. With ``--terms 5`` the weighted fit
gives 0.31 px of ``P`` error and with ``--terms 6`` 0.06 px. Four terms is
the size that the first synthesis chose (run record synth_poly_terms), so
the lens is matched to about 1.8 pixels.

1.4 Registers
-------------

The configuration registers of the full frame are given below.

==============  ==============  ===========================================
Register        Value           Meaning
==============  ==============  ===========================================
OUT_STRIPS      360             5760 columns
OUT_ROWS        2880            rows per strip
PHASE_ORIGIN    0x800270        8389232
PHASE_STEP      0x000B61        2913
SRC_TILES       0x01700170      368 by 368 tiles
LENS0_BASE      0x01_0000_0000  LENS0_BASE_HI = 0x01, LENS0_BASE_LO = 0
LENS1_BASE      0x01_8000_0000  LENS1_BASE_HI = 0x01, LENS1_BASE_LO =
                                0x80000000
LENSn_CENTRE_X  0x0B800         1472.0 in 12.5, both lenses
LENSn_CENTRE_Y  0x0B800         1472.0 in 12.5, both lenses
LENSn_COEF_k    section 1.3     both lenses
==============  ==============  ===========================================

2. Rotation and descriptors
===========================

The stabilization rotation of row ``r`` is
``R = Rz(yaw) Ry(pitch) Rx(roll)`` with a pitch of 6 degrees, a roll of 4
degrees and a yaw of ``8 + 0.5 r / 2879`` degrees. The yaw term that grows
from the first row to the last stands for the rolling shutter. The
descriptor of row ``r`` holds ``A = cos(lat) R e_x``,
``B = cos(lat) R e_y`` and ``C = sin(lat) R e_z``, each component rounded
half up to Q1.15 and limited to 32767, and the row index ``r``. Every strip
uses the same 2880 descriptors.

3. Seam table
=============

Every bin holds a reciprocal band width of 1600 (6.25), which gives a band
half-width of ``0.5 / 6.25`` = 0.08 in ``v.x``. The offset is a small
calibration trim that varies smoothly around the seam. For bin ``k`` and
``a = 2 pi ((k mod 128) + 0.5) / 128`` it is ``0.006 sin(a)`` for bins 0 to
127 (``v.z`` not negative) and ``0.006 cos(a)`` for bins 128 to 255, in
Q1.15 (at most 197 in magnitude). The band therefore reaches at most 0.086
from ``v.x = 0``, which stays inside the 190-degree field of both lenses
(``sin 5`` degrees = 0.0872).

The half-width of 0.08 is the largest that stays inside both fields. It
gives a seam share of 0.118 because the pitch and roll tilt the seam circle
away from the poles, where the equirectangular frame has the most pixels
per solid angle.

4. Figures
==========

4.1 Definitions
---------------

The figures below are counted over every pixel of the 360 strips and 2880
rows (and over every pixel of the sample).

* The seam share ``s`` is the number of seam pixels (``0 < w < 256``)
  divided by the number of pixels.
* The tiles per pixel ``f`` of a lens is the number of distinct tiles that
  the windows of a strip touch in that lens, summed over the strips and
  divided by the number of pixels of the frame.
* The tile fills and demand misses come from a zero-latency model of each
  lens cache (32 direct-mapped tiles, set ``{ty[2:0], tx[1:0]}``, a fill of
  the tile below and of the tile below on the side of the footprint's
  movement at the first read of a tile). It starts empty at every strip and
  counts every fill, including prefetches that are never read.
* The sideways travel of a strip is the sum over its rows of the change of
  the mean source column of the strip's windows in each lens.
* The miss hold ``m`` takes 118 held cycles for each demand miss (100
  cycles of fill latency, 16 beats and the last bank write).

4.2 Whole frame and sample
--------------------------

The figures of the whole frame and of the bench sample (section 5) are
compared below. The two values of a per-lens figure are for lens 0 and
lens 1.

=================================  ===================  ===================
Figure                             Whole frame          Bench sample
=================================  ===================  ===================
pixels                             16,588,800           28,800
seam share s                       0.1176               0.1091
tiles per pixel f                  0.01264, 0.01265     0.01236, 0.01240
tile fills per pixel               0.01745, 0.01747     0.01747, 0.01747
demand misses per pixel            0.00096, 0.00098     0.00142, 0.00042
largest strip travel (px)          2160, 2205           284, 241
largest travel in 300 rows (px)    431, 432             284, 241
miss hold per pixel m              0.229                0.217
=================================  ===================  ===================

A strip at about 45 degrees from a lens axis travels about 1,400 pixels
sideways over the full height (1385 and 1419 pixels in lens 0 for frame
strips 124 and 220, 1421 and 1394 in lens 1 for frame strips 40 and 304).
The strips that travel furthest (up to 2205 pixels) run along the seam,
where the footprint crosses the top and bottom of the image circle.

4.3 Expected rate
-----------------

The expected rate is estimated with ``r = 1 / (1 + s + f c + m)``, with
``c`` = 8 held cycles per tile fill and ``f`` the sum of both lenses. The
estimates are listed below.

===============================  ============  ============
Tile count used for f            Whole frame   Bench sample
===============================  ============  ============
distinct tiles per strip         0.646         0.656
fills of the zero-latency cache  0.615         0.623
===============================  ============  ============

These are estimates, not measurements. They assume that every prefetch
returns before its tile is needed and that demand misses do not overlap,
and they leave out the output FIFO and the descriptor supply. The
testbench measures the rate of the sample with a fill latency of 100
cycles. Its workload run gave 608 pixels per thousand cycles
(``signoff run signoff/ouzel_stch.toml --only lock,design,bench,mutants,coverage``
on the design at commit c1ba66b with the coefficients of section 1.3),
against the estimate of 0.62 from tile fills.

5. Bench sample
===============

The bench runs six 300-row slices of frame strips as one frame of 6 strips
and 300 rows (28,800 pixels). The slices were chosen to include a strip
that crosses the seam, strips at about 45 degrees from each lens axis
where the footprint moves sideways fastest, and enough of the rest for
``s``, ``f`` and ``m`` to match the whole frame. They are listed below (the
longitude is that of the strip's centre before rotation, and the rotation
adds about 8 degrees of yaw).

======  ===========  ===========  =========  =====  ========  ========
Sample  Frame strip  Frame rows   Longitude  Seam   Tiles     Travel
strip                                        px     (l0, l1)  (l0, l1)
======  ===========  ===========  =========  =====  ========  ========
0       4            2340-2639    -175.52    0      0, 82     0, 71
1       40           180-479      -139.51    1438   27, 106   116, 232
2       84           900-1199     -95.51     1704   165, 82   172, 74
3       124          0-299        -55.51     0      84, 0     258, 0
4       220          0-299        40.50      0      80, 0     284, 0
5       304          2520-2819    124.51     0      0, 87     0, 241
======  ===========  ===========  =========  =====  ========  ========

The sample uses the registers of the full frame except ``OUT_STRIPS`` = 6
and ``OUT_ROWS`` = 300. Because ``PHASE_ORIGIN`` is one value per frame,
sample strip ``k`` would face the longitude of frame strip ``k``. Its
descriptors therefore fold the difference into the rotation. Row ``i`` of
sample strip ``k``, which shows frame row ``r = first + i`` of frame strip
``S``, carries the latitude of row ``r``, the rotation ``R(r) Rz(d)`` with
``d = (16 (S - k) 2913 mod 2^24) / 2^24`` of a turn, and the row index
``i``. The pixels show the same directions as the frame's, but they are not
bit-identical to them because the descriptors are rounded differently.

6. Test image
=============

The testbench and the model compute every source pixel from the lens
``l``, the column ``x`` and the row ``y`` with the formula below, so that
no image file is needed::

    Y    = (3 x + 5 y + 301 l) mod 1024
    Cb   = (x y + 17 l) mod 1024
    Cr   = ((x >> 1) XOR (3 y) XOR (341 l)) mod 1024
    word = (Cr << 20) | (Cb << 10) | Y
