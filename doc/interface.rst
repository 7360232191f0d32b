.. ===========================================================================
.. interface.rst   Ports, registers, formats and reset behaviour
.. ===========================================================================

==========================
Ouzel-STCH interface
==========================

ouzel_stch renders equirectangular output from two fisheye images. The
output is produced in strips 16 pixels wide. Within a strip the rows are
produced from top to bottom, and each strip row needs one row descriptor.
This document gives everything that is visible at the ports and registers,
and it is the reference for the testbench and the reference model.

1. Ports
========

1.1 Port list
-------------

The ports are listed below by interface. Every interface except APB is
synchronous to ``clk``. Every port name starts with its interface prefix.
The clock frequencies in the table are the rated ones, and ``clk`` must
never run slower than ``apb_clk``.

=================  ======  ====  =========================================
Port               Dir     Bits  Function
=================  ======  ====  =========================================
clk                in      1     core clock, 1.125 GHz
rst_n              in      1     core reset, asynchronous, active low
apb_clk            in      1     APB clock, 200 MHz, asynchronous to clk
apb_rst_n          in      1     APB reset, asynchronous, active low
pt_in_data         in      256   pass-through data from the ISP
pt_in_tag          in      16    pass-through tag
pt_in_valid        in      1     pass-through valid
pt_out_data        out     256   pass-through data to the encoder
pt_out_tag         out     16    pass-through tag
pt_out_valid       out     1     pass-through valid
m_axi_araddr       out     40    read address
m_axi_arlen        out     8     burst length, constant (5.2)
m_axi_arsize       out     3     beat size, constant (5.2)
m_axi_arburst      out     2     burst type, constant (5.2)
m_axi_arcache      out     4     memory type, constant (5.2)
m_axi_arprot       out     3     protection type, constant (5.2)
m_axi_arvalid      out     1     read address valid
m_axi_arready      in      1     read address ready
m_axi_rdata        in      128   read data
m_axi_rresp        in      2     read response
m_axi_rlast        in      1     last beat (not used, see 5.2)
m_axi_rvalid       in      1     read data valid
m_axi_rready       out     1     read data ready
desc_data          in      160   row descriptor
desc_valid         in      1     descriptor valid
desc_ready         out     1     descriptor ready
pix_tdata          out     32    output pixel
pix_tvalid         out     1     output valid
pix_tready         in      1     output ready
pix_tlast          out     1     last pixel of a strip row
pix_tuser          out     1     first pixel of a frame
apb_psel           in      1     APB select
apb_penable        in      1     APB enable
apb_pwrite         in      1     APB write
apb_paddr          in      12    APB byte address
apb_pwdata         in      32    APB write data
apb_pstrb          in      4     APB write strobes
apb_pprot          in      3     APB protection (not used, see 7.2)
apb_prdata         out     32    APB read data
apb_pready         out     1     APB ready
apb_pslverr        out     1     APB error
scan_en            in      1     scan shift enable, 0 in functional mode
scan_in            in      8     scan chain inputs
scan_out           out     8     scan chain outputs
=================  ======  ====  =========================================

1.2 Pass-through
----------------

``pt_out_data``, ``pt_out_tag`` and ``pt_out_valid`` equal ``pt_in_data``,
``pt_in_tag`` and ``pt_in_valid`` exactly two ``clk`` cycles earlier. The
path has two register stages and no logic. The registers have no reset, so
their content is unknown for two cycles after power-up. The ISP holds
``pt_in_valid`` low during ``rst_n``, so the path is flushed two cycles
after the reset asserts.

2. Number formats
=================

2.1 Formats
-----------

The formats used at the ports and registers are listed below. All
arithmetic is in two's complement, and every result is bit-exact to the
equations of section 3.

========================  =====  ========================================
Quantity                  Bits   Format
========================  =====  ========================================
vector component          16     signed Q1.15, range -1 to 1 - 2^-15
longitude phase           24     unsigned fraction of a turn
polynomial coefficient    20     signed, 8 fraction bits
polynomial value P        20     signed, 8 fraction bits
source coordinate         17     unsigned 12.5 (12 integer, 5 fraction)
lens centre               17     unsigned 12.5
seam offset               16     signed Q1.15
seam reciprocal width     16     unsigned, 8 fraction bits
seam weight w             9      unsigned, 0 to 256, 8 fraction bits
pixel channel             10     unsigned
========================  =====  ========================================

2.2 Rounding and saturation
---------------------------

Every product is rounded half up. In the equations below this is written
as ``(x + 2^(n-1)) >> n``, where ``>>`` is an arithmetic shift that rounds
towards minus infinity. ``sat16`` limits a value to -32768 .. 32767, and
``sat20`` to -524288 .. 524287. ``clamp(x, lo, hi)`` limits ``x`` to the
closed range. Sums saturate where the equations show it.

2.3 Pixel word
--------------

A pixel is 10-bit YCbCr 4:4:4 in the word ``{2'b00, Cr, Cb, Y}``, with Y in
bits 9:0, Cb in bits 19:10 and Cr in bits 29:20. The same word is used in
source memory and on ``pix_tdata``. The output always has bits 31:30 at 0.

3. Datapath
===========

3.1 Output raster
-----------------

A frame has ``OUT_STRIPS`` strips of 16 columns and ``OUT_ROWS`` rows. The
pixels are produced in this order: strip 0 row 0 columns 0 to 15, strip 0
row 1, up to strip 0 row ``OUT_ROWS - 1``, then strip 1 row 0, and so on.
The frame column of pixel ``j`` of strip ``s`` is ``x = 16 s + j``.

3.2 Longitude and sine
----------------------

The phase of column ``x`` is::

    phase = (PHASE_ORIGIN + x * PHASE_STEP) mod 2^24

The sine table has 65 entries, for i = 0 to 64::

    T[i] = min(32767, floor(32768 * sin(i * pi / 128) + 0.5))

For an argument ``a`` from 0 to 2^22 the interpolated quarter wave is::

    i  = a >> 16                      (0 to 64)
    f  = (a >> 6) & 1023
    S(a) = T[i] + (((T[min(i + 1, 64)] - T[i]) * f + 512) >> 10)

With ``q = phase[23:22]``, ``p = phase[21:0]`` and ``m = 2^22 - p``, the
sine and cosine are given in the table below.

===  ==========  ==========
q    sin L       cos L
===  ==========  ==========
0    S(p)        S(m)
1    S(m)        -S(p)
2    -S(p)       -S(m)
3    -S(m)       S(p)
===  ==========  ==========

3.3 Rotation
------------

The descriptor of the pixel's row gives the vectors A, B and C. For each
component c of x, y and z::

    v.c = sat16((A.c * cosL + B.c * sinL + C.c * 2^15 + 2^14) >> 15)

3.4 Seam weight and passes
--------------------------

The seam table has 256 words. The bin of a vector is::

    bin = 128 * (v.z < 0) + ((v.y >> 9) & 127)

The table word holds the seam offset in bits 15:0 and the reciprocal band
width in bits 31:16. The lens-0 weight is::

    d = v.x - offset                        (17-bit signed)
    t = (d * recip + 2^14) >> 15
    w = clamp(128 + t, 0, 256)

A pixel with ``w = 256`` takes one pass through lens 0. A pixel with
``w = 0`` takes one pass through lens 1. Any other pixel is in the seam
band and takes two passes, lens 0 first and lens 1 second.

3.5 Projection
--------------

A pass through lens ``l`` works on the vector in the lens's own frame.
Lens 0 looks along +x and lens 1 along -x::

    lens 0:  (x', y', z') = (v.x, v.y, v.z)
    lens 1:  (x', y', z') = (sat16(-v.x), sat16(-v.y), v.z)

The polynomial in ``u = 1 - x'`` is evaluated by Horner's rule over the
``POLY_TERMS`` (N) coefficients ``c[l][0..N-1]`` of the lens::

    u   = 32768 - x'                        (17-bit unsigned, 1 to 65536)
    acc = c[l][N-1]
    for k = N-2 down to 0:
        acc = sat20(c[l][k] + ((acc * u + 2^14) >> 15))
    P = acc

The source coordinates are::

    sx = clamp(CX[l] + ((P * y' + 2^17) >> 18), 0, XMAX)
    sy = clamp(CY[l] - ((P * z' + 2^17) >> 18), 0, YMAX)
    XMAX = (8 * TILES_X - 1) * 32
    YMAX = (8 * TILES_Y - 1) * 32

Each source image shows the scene with +y' to the right and +z' up, the
same for both lenses, so neither image is mirrored in the output.

3.6 Bilinear filter
-------------------

With ``ix = sx >> 5``, ``fx = sx & 31``, ``iy = sy >> 5`` and
``fy = sy & 31``, the window is ``p00 = img(ix, iy)``,
``p10 = img(ix + 1, iy)``, ``p01 = img(ix, iy + 1)`` and
``p11 = img(ix + 1, iy + 1)``. Each channel is filtered separately::

    top = (p00 * (32 - fx) + p10 * fx + 16) >> 5
    bot = (p01 * (32 - fx) + p11 * fx + 16) >> 5
    val = (top * (32 - fy) + bot * fy + 16) >> 5

Because of the clamp, ``fx`` is 0 whenever ``ix`` is the last column, and
``fy`` is 0 whenever ``iy`` is the last row. The pixel beyond the edge is
then read from the last tile of the row or column and has weight zero, so
its value does not affect the result.

3.7 Seam blend
--------------

A single-pass pixel is output as filtered. For a seam pixel with lens-0
result ``a0`` and lens-1 result ``a1``, each channel is::

    out = (w * a0 + (256 - w) * a1 + 128) >> 8

4. Row descriptors
==================

4.1 Format
----------

The descriptor fields are listed below. Software folds the row's latitude
into the vectors, ``A = cos(lat) R e_x``, ``B = cos(lat) R e_y`` and
``C = sin(lat) R e_z``, so that ``v = A cos L + B sin L + C``.

==========  ========================================
Bits        Field
==========  ========================================
15:0        A.x
31:16       A.y
47:32       A.z
63:48       B.x
79:64       B.y
95:80       B.z
111:96      C.x
127:112     C.y
143:128     C.z
159:144     row index
==========  ========================================

4.2 Sequence
------------

A frame takes ``OUT_STRIPS * OUT_ROWS`` descriptors, in the order of the
raster of 3.1. All 16 bits of the row index are compared. The expected row index starts at 0, counts up with every
accepted descriptor that matches it, and returns to 0 after
``OUT_ROWS - 1``. ``desc_ready`` is high only while a frame runs, the core
is out of reset, the descriptor FIFO (4 entries) has room and the frame
still needs descriptors.

A descriptor whose row index differs from the expected one is accepted and
dropped. It sets ``DESC_ERROR`` in ``ERRORS``, increments ``DESC_DROPPED``,
and does not change the expected index. The frame waits for a descriptor
with the expected index.

``desc_ready`` is registered. In the cycle after a descriptor with the
expected row index is accepted, it is high whenever the frame still needs
descriptors and the FIFO, counting that descriptor, holds at most three.
A row's descriptor leaves the FIFO when the row starts to issue, before
the row's first beat. After a dropped descriptor ``desc_ready`` may be low
for one cycle even with room in the FIFO.

5. Source images and tile fill
==============================

5.1 Memory layout
-----------------

Each lens has a source image of ``8 * TILES_X`` by ``8 * TILES_Y`` pixels
in tiles of 8 by 8 pixels. A tile is 256 contiguous bytes: 8 rows of 32
bytes, each row 8 pixel words with the lowest column at the lowest
address. Tile ``(tx, ty)`` of lens ``l`` starts at::

    LENS_BASE[l] + (ty * TILES_X + tx) * 256      (modulo 2^40)

5.2 Read bursts
---------------

Each read fetches one whole tile as a 16-beat INCR burst of 16-byte beats.
Every read starts at a tile boundary, so ``m_axi_araddr[7:0]`` is 0. The
other fields of the read address channel are constant, with the values
listed below.

=================  ========  ==========================================
Port               Value     Meaning
=================  ========  ==========================================
m_axi_arlen        8'd15     16 beats
m_axi_arsize       3'd4      16 bytes a beat
m_axi_arburst      2'b01     INCR
m_axi_arcache      4'b0010   normal, non-cacheable, non-bufferable
m_axi_arprot       3'b000    unprivileged, secure, data access
=================  ========  ==========================================

Beat ``k`` holds row ``k >> 1`` and columns ``4 (k & 1)`` to
``4 (k & 1) + 3``, with the lowest column in bits 31:0. At most eight reads
are outstanding. Data returns in order and is never interleaved, because
the master issues no IDs. ``m_axi_rready`` is high whenever the core is out
of reset. The core counts 16 beats for each read and does not read
``m_axi_rlast``, so the last beat is not checked against the beat count.
The interconnect must return exactly 16 beats for every read, as AXI4
requires for this burst length, because a burst of any other length would
shift every later beat into the wrong tile. A beat with ``rresp`` other
than OKAY is written like any other and sets ``AXI_ERROR`` in ``ERRORS``.

5.3 Tile cache
--------------

Each lens has a cache of 32 direct-mapped tiles. Tile ``(tx, ty)`` maps to
set ``{ty[2:0], tx[1:0]}``. A tile is read when a pixel window needs it
(demand miss) or when a tile above it is read for the first time
(prefetch). The rules for sets, pending fills, prefetch and the global
hold are given in the tile cache chapter. Which tiles are prefetched, and
when, changes only the timing and the read addresses, never a pixel value.

6. Output stream
================

6.1 Beats
---------

Each output pixel is one beat on ``pix_tdata``. ``pix_tlast`` is high on
column 15 of every strip row, and ``pix_tuser`` is high on the first pixel
of the frame. The stream follows AXI4-Stream rules: once ``pix_tvalid`` is
high, the beat stays unchanged until ``pix_tready`` is high.

6.2 Beat timing
---------------

The output holds up to eight pixels: the one in the output register, which
drives the ``pix_`` ports, and seven in a FIFO behind it. A pixel counts as
held from the cycle in which it enters the output until the edge at which
its beat is accepted. A beat is accepted at a rising edge of ``clk`` with
``pix_tvalid`` and ``pix_tready`` high. If the output holds another pixel
at that edge, or a pixel arrives at it, that pixel is presented in the
cycle right after the edge. So the output adds no cycle between two beats,
and with ``pix_tready`` held high it gives one beat a cycle for as long as
the pipeline delivers one pixel a cycle (section 9.1).

A stall of ``S`` cycles is ``S`` rising edges with ``pix_tready`` low while
a beat waits. After a stall, the waiting beat is accepted at the first edge
with ``pix_tready`` high, and the held pixels follow in consecutive cycles.
The pipeline restarts before they run out, so a stall in a stream of one
pixel a cycle delays the beats that follow by exactly ``S`` cycles for as
long as the pipeline keeps that rate.

6.3 Output hold
---------------

The global hold (section 9.1) is set for the output in every cycle that
follows a cycle in which the output holds five or more pixels. In a
stream of one pixel a cycle, the pipeline delivers a pixel at the end of
every cycle except the second and later cycles of a hold and the cycle in
which the bubble that T passes in the first held cycle reaches the output
(tile cache chapter, section 5.2). Six registers (T, D, B1, B2, S and O)
lie between T and the output register, so with no other hold in between
that bubble leaves the sixth cycle after the hold without a pixel. At most
two more pixels therefore arrive once the hold is set, at most seven are
held, and one place stays free.

A stall from a stream of one pixel a cycle, with one pixel held when
``pix_tready`` falls, adds one pixel a cycle to the output. A stall of
``S`` cycles therefore sets the hold for ``S - 1`` cycles when ``S`` is 4
or more, and for none when ``S`` is 3 or less. The
output reaches five pixels at the fourth edge, and the hold falls in the
cycle after the third beat accepted once ``pix_tready`` has risen.

7. Registers
============

7.1 Register map
----------------

The registers are listed below. Configuration registers are held in the
``apb_clk`` domain. The core copies them into its own registers when a
frame starts, so a change takes effect at the next frame. Registers marked
core are read from the core through a handshake, and the access takes
several ``apb_clk`` cycles. ``N`` is ``POLY_TERMS``.

============  ===================  ====  =====  ==================================
Address       Name                 Dir   Where  Fields
============  ===================  ====  =====  ==================================
0x000         ID                   R     APB    0x53540000 + N
0x004         CONTROL              W     APB    bit 0 START (reads as 0)
0x008         STATUS               R     APB    bit 0 BUSY, bit 1 CORE_RESET
0x00C         ERRORS               R     core   bit 0 AXI_ERROR, bit 1 DESC_ERROR
0x010         OUT_STRIPS           RW    APB    8:0 strips per frame
0x014         OUT_ROWS             RW    APB    11:0 rows per strip
0x018         PHASE_ORIGIN         RW    APB    23:0 phase of column 0
0x01C         PHASE_STEP           RW    APB    23:0 phase step per column
0x020         SRC_TILES            RW    APB    8:0 TILES_X, 24:16 TILES_Y
0x024         LENS0_BASE_LO        RW    APB    31:8 base address bits 31:8
0x028         LENS0_BASE_HI        RW    APB    7:0 base address bits 39:32
0x02C         LENS1_BASE_LO        RW    APB    31:8
0x030         LENS1_BASE_HI        RW    APB    7:0
0x034         LENS0_CENTRE_X       RW    APB    16:0 CX[0], 12.5
0x038         LENS0_CENTRE_Y       RW    APB    16:0 CY[0]
0x03C         LENS1_CENTRE_X       RW    APB    16:0 CX[1]
0x040         LENS1_CENTRE_Y       RW    APB    16:0 CY[1]
0x080 + 4k    LENS0_COEF_k         RW    APB    19:0 c[0][k], k < N
0x0A0 + 4k    LENS1_COEF_k         RW    APB    19:0 c[1][k], k < N
0x0C0         PIXEL_COUNT          R     core   pixels output in this frame
0x0C4         CYCLE_COUNT          R     core   clk cycles since START
0x0C8         DEMAND_MISSES        R     core   lookups that missed
0x0CC         PREFETCHES           R     core   prefetch reads issued
0x0D0         TILE_READS           R     core   all reads issued
0x0D4         HOLD_CYCLES          R     core   cycles with the global hold set (9.1)
0x0D8         DESC_DROPPED         R     core   descriptors dropped
0x400-0x7FC   SEAM_TABLE[bin]      RW    core   bin = paddr[9:2]
============  ===================  ====  =====  ==================================

Fields not listed read as 0 and ignore writes. Every configuration register
resets to 0. TILES_X and TILES_Y must be at least 1, because with either at
0 the XMAX or YMAX of section 3.5 is negative. The seam table is not reset,
so software must write it before the first frame after power-up.
``apb_pstrb`` is honoured on configuration registers. The
counters are 32 bits wide, count while a frame runs, stop at the frame end,
and are cleared by START and by a reset of the core. ERRORS is cleared by
the same two events. ``CYCLE_COUNT`` stops at the frame end, so
``PIXEL_COUNT * 1000 / CYCLE_COUNT`` is the frame's rate in pixels per
thousand cycles.

7.2 Refused accesses
--------------------

An access that is refused completes with ``apb_pslverr`` high and has no
effect. Reads that are refused return 0. These accesses are refused:

* any address not in the map, an address with ``apb_paddr[1:0]`` other than
  0, and a write to a register that is read-only;
* a write to a configuration register, to CONTROL or to the seam table
  while BUSY is set;
* a read or write of the seam table while BUSY is set;
* a seam table write with ``apb_pstrb`` other than 4'b1111;
* any access marked core while CORE_RESET is set, which ends at once.

A write to CONTROL with bit 0 clear is accepted and does nothing.
``apb_pprot`` is ignored, so the protection type of an access never causes
it to be refused.

7.3 Frame start and end
-----------------------

A write of 1 to START sets BUSY and sends a start request to the core. On
the request the core copies the configuration, clears the counters and
ERRORS, invalidates both tile caches, resets its strip and row counters and
starts to accept descriptors. The frame ends when the last pixel of the
frame has been accepted on the output stream and no read is outstanding.
BUSY then falls, a few ``clk`` cycles and two synchronizer stages later,
within four ``apb_clk`` cycles at the frequencies of section 1.1. BUSY
stays set from the START write to the frame end, so
no configuration write can land during a frame or while the request is in
flight.

A frame with ``OUT_STRIPS`` or ``OUT_ROWS`` at 0 is empty. Its START is
accepted like any other, and the core copies the configuration, clears the
counters and ERRORS and invalidates both tile caches. The frame then meets
its end condition at once and runs for one ``clk`` cycle. ``desc_ready``
stays low, so no descriptor is taken, and no read is issued and no pixel
is output. BUSY falls a few ``apb_clk`` cycles after the START write, when
the handshake of the start request has completed. ``CYCLE_COUNT`` then
reads 1, and the other counters and ERRORS read 0. Note that
``OUT_STRIPS`` resets to 0, so a START written before the frame size is
set runs an empty frame.

7.4 Order of requests on one resource
-------------------------------------

The outcome where two requests meet on one resource is given below.

==========================  ==============================================
Resource                    Outcome
==========================  ==============================================
configuration registers     APB writes and the core's copy at START never
                            meet, because writes are refused while BUSY
seam table                  APB accesses are refused while a frame runs,
                            so they never meet the pipeline's reads
tile set                    a set that is pending takes no second fill
                            until its fill is written (tile cache chapter)
counters                    a read captures all counters in one clk cycle
==========================  ==============================================

8. Resets
=========

8.1 Reset of the core domain
----------------------------

``rst_n`` resets the ``clk`` domain. It asserts asynchronously and is
released on the second rising ``clk`` edge after ``rst_n`` rises. The
units leave reset on the third edge, behind the registered reset tree. From the
moment it asserts, ``desc_ready``, ``m_axi_arvalid``, ``m_axi_rready`` and
``pix_tvalid`` are low. A reset of the core alone abandons the frame, all
outstanding reads and all pixels in flight. The APB side sees the core
reset through a synchronizer and sets CORE_RESET. While CORE_RESET is set
it drops any pending start request and ends every access marked core at
once with ``apb_pslverr``. The APB configuration registers keep their
values, and BUSY falls, so a new START can follow once CORE_RESET has
cleared. No start request survives a core reset. The seam table keeps its
contents, except a table write in flight, which either completes or is
lost, so the bin holds the old or the new word.

A START written while CORE_RESET is set is dropped in the same way. The
write completes without ``apb_pslverr``, BUSY stays clear, and no frame
starts when the core leaves reset, so software must wait until CORE_RESET
has cleared and write START again.

The core reset clears ERRORS and every counter, so the figures of an
abandoned frame, and those of the last frame, are lost. Once CORE_RESET has
cleared, ERRORS and the counters read 0 until the next START. The same
values are read after the power-on reset. A reset of the APB domain alone
leaves them unchanged.

8.2 Reset of the APB domain
---------------------------

``apb_rst_n`` resets the ``apb_clk`` domain. It asserts asynchronously and
is released on the second rising ``apb_clk`` edge after ``apb_rst_n``
rises, and the configuration registers one ``apb_clk`` cycle later.
``apb_pready`` is low from the moment it asserts until the domain leaves
reset, so a transfer set up in the first ``apb_clk`` cycles after
``apb_rst_n`` rises waits and then completes. The configuration
registers return to 0, and a request in flight to the core is dropped. The
core then drops its acknowledge. A frame that is running continues to its
end. A start request in flight either started the frame before the reset
or is lost, and a seam table write in flight either completed or is lost.
A register or table write that is repeated after the reset is harmless, and
a start is never repeated by the hardware.

8.3 Minimum reset lengths
-------------------------

Each reset must be held low for at least three ``apb_clk`` periods and
three ``clk`` periods, which is 15 ns with the clocks in 1.1. The core
reset needs this long so that the APB side samples CORE_RESET (two
synchronizer stages and one sample) before the core leaves reset, and the
APB reset needs it so that the core's request synchronizer (two stages)
sees the request fall. Both clocks must run during a reset.

9. Performance
==============

9.1 Throughput
--------------

The pipeline takes one pixel a cycle while every window hits and two
cycles for each seam pixel. A miss, a fill write or a full output FIFO
sets the global hold, which holds the whole pipeline. The tile cache
chapter gives the held cycles of a miss and of a fill, and section 6.3
those of the output. ``HOLD_CYCLES`` counts every ``clk`` cycle of the
frame in which the hold is set, once whatever the number of causes. On the
reference workload with a fill latency of 100 cycles from the address
handshake to the first beat, the frame rate is at least 550 pixels per
thousand cycles.

9.2 Latency
-----------

Latency is at most 44 cycles from the issue of a pixel's coordinates to its
output beat, when no window misses and the output is ready. The testbench
measures it from outside. With the pipeline empty and the row's tiles
resident, it presents the row's descriptor and records the cycle ``t0`` in
which the descriptor is accepted and the cycle ``t(j)`` of each output beat
``j`` of the row. Because column ``j`` is issued no earlier than cycle
``t0 + 1 + j``, the figure ``max over j of (t(j) - t0 - j)`` bounds the
latency of every pixel from above. The latency figure is measured on a row
of single-pass pixels.

In a row of seam pixels the pass queue drains half a pixel a cycle, and
the credits make later pixels wait before issue rather than inside the
pipeline, so the bound above grows by about one cycle a pixel and does not
measure the latency there. For such a row the testbench reports
``t(0) - t0``, the latency of the first pixel, which is issued at once,
and the spacing of the beats, which must be two cycles.
