.. ===========================================================================
.. cache.rst   Tile cache, tile fill and global hold
.. ===========================================================================

==========================
Ouzel-STCH tile cache
==========================

Each lens has a cache of 32 direct-mapped tiles of 8 by 8 pixels, held in
four single-port banks (fakeram_256x64). A pass looks up only the cache of
its own lens. The fill unit reads missing tiles over the AXI4 read master
for both caches, and the hold unit stops the pipeline while a window misses
or a fill writes the banks. This chapter gives the rules that decide when a
tile is read, when a pass waits and in which order passes leave the cache.
None of them changes a pixel value.

1. Organization
===============

1.1 Sets, tags and banks
------------------------

Tile ``(tx, ty)`` maps to set ``{ty[2:0], tx[1:0]}`` and is stored with the
tag ``{tx[8:2], ty[8:3]}``. Pixel ``(x, y)`` of a tile lies in bank
``{y[0], x[0]}`` at word ``{set, y[2:1], x[2]}``, in the low half of the
word (bits 31:0) when ``x[1]`` is 0 and in the high half otherwise. The four
pixels of any 2 by 2 window lie in four different banks.

1.2 Entry states
----------------

Every set of a cache is in one of the states below.

=============  =====  =======  ============================================
State          valid  pending  Meaning
=============  =====  =======  ============================================
Empty          0      0        no tile, after a frame start
Pending(tag)   0      1        a read of the tile is queued or outstanding
Valid(tag)     1      0        the tile is in the banks
=============  =====  =======  ============================================

Each set also has the bits listed below.

========  ==================================================================
Bit       Meaning
========  ==================================================================
first     set by the fill of a Valid tile, cleared by its first read
request   the read of a Pending tile is queued and not yet issued
demand    the queued read was needed by a lookup (not only a prefetch)
wait      a lookup that missed waits for this set to leave Pending
========  ==================================================================

1.3 Transitions
---------------

The transitions of a set are given below. Lookup effects are applied at the
end of stage D, and only for a kept pass (see 5.3).

========================  ===============  ===============  ================================
Event                     From             To               Bits
========================  ===============  ===============  ================================
lookup miss, not pending  Empty, Valid     Pending(tile)    request, demand, wait set
lookup miss, pending      Pending(any)     unchanged        demand, wait set
prefetch allocation       Empty, Valid     Pending(target)  request set, demand clear
read issued on AR         Pending          unchanged        request clear
last bank write of fill   Pending          Valid(tag)       first set, wait and demand clear
first read                Valid, first     unchanged        first clear
frame start               any              Empty            all clear
========================  ===============  ===============  ================================

A set that is Pending takes no second allocation, so it is owned by exactly
one read until its last write. When the last write of a set and a lookup
that sets its wait bit land on the same clock edge, the write wins and the
wait bit stays clear, because the set is no longer Pending.

2. Lookup and read
==================

2.1 Window tiles
----------------

With ``ix = sx >> 5`` and ``iy = sy >> 5``, the window's first tile is
``tx0 = ix >> 3``, ``ty0 = iy >> 3``. The second column is in tile
``tx1 = tx0 + 1`` when ``ix & 7`` is 7 and ``tx0 < TILES_X - 1``, and in
``tx0`` otherwise. ``ty1`` follows in the same way. The four lanes of a
lookup are the tiles 00 ``(tx0, ty0)``, 10 ``(tx1, ty0)``, 01 ``(tx0, ty1)``
and 11 ``(tx1, ty1)``, which lie in four different sets unless two lanes
name the same tile. At the right or bottom edge of the image the pixel
beyond the edge is column 0 or row 0 of the last tile, and its weight is
zero.

2.2 Stages T and D
------------------

The pass in stage T is looked up in all four lanes, and each bank is
addressed with the word of the window pixel that it holds, in the same
cycle. A lane hits when its set is Valid with the lane's tag. A lookup takes
place only in a cycle in which T advances (``t_run`` high, see 5.2).

In stage D the banks return their words and the crossbar puts the pixels in
window order onto ``d_p00`` to ``d_p11``. ``d_valid`` is high for a kept
pass whose four lanes hit. The other fields travel with the pass. A pass in
the X2 registers in a cycle in which T advances and no replay is waiting
appears on the ``d_*`` outputs two cycles later. Both caches drive zero
when they have no valid pass, and the two outputs are merged by an OR.

2.3 Effects of a lookup
-----------------------

At the end of D a kept pass allocates every missed lane whose set was not
Pending, with a demand request, sets the demand bit of every missed lane
whose set was Pending, and sets the wait bit of every missed lane. It also
clears the first bit of one lane and records prefetch candidates (4.1).

The effects are applied one cycle after the compare so that the compare
drives only a few registers. No other allocation or wait bit takes effect
in between, because the pass behind a missing pass is always caught (5.3),
and a prefetch never allocates a set of the pass of the same lens in T,
nor while the pass of the same lens in D misses (4.2).

3. Reads and bank writes
========================

3.1 Request queue
-----------------

The request bits of both caches form the request queue. The fill unit picks
one request at a time in this order: demand requests of lens 0, demand
requests of lens 1, prefetch requests of lens 0, prefetch requests of
lens 1, each from the lowest set up. A prefetch request whose tile is then
missed by a lookup becomes a demand request. The pick clears the request
bit, reads the pending tag and computes the address::

    LENS_BASE[l] + (ty * TILES_X + tx) * 256

in a pipeline of six cycles (pick, tag read, multiply, index, add, AR). A
pick waits until the read before it has been accepted on AR, and while
eight reads are outstanding.

3.2 Slot FIFO and beats
-----------------------

Each read accepted on AR pushes its ``(lens, set)`` onto an eight-entry slot
FIFO. It counts toward the eight outstanding reads until the end of the
cycle after its last beat. ``m_axi_rready`` is high whenever the core is
out of reset, and every beat is taken into a port register. Data returns in
order, so the 16 beats that leave the port register next belong to the head
of the FIFO, which is popped with beat 15. Beat ``k`` is then stored in
entry ``k & 3`` of a four-beat buffer, so the buffer holds two tile rows.

3.3 Bank writes
---------------

A group of four beats ``4j`` to ``4j + 3`` is written in two cycles, each
writing all four banks of the lens at one word. The writes are listed below.

=====  ============  ===============  ==================  ===============
Write  After beat    Word             Banks 0 and 1       Banks 2 and 3
=====  ============  ===============  ==================  ===============
A      ``4j + 2``    ``{set, j, 0}``  beat ``4j``         beat ``4j + 2``
B      ``4j + 3``    ``{set, j, 1}``  beat ``4j + 1``     beat ``4j + 3``
=====  ============  ===============  ==================  ===============

Bank ``{y0, 0}`` takes ``{beat[95:64], beat[31:0]}`` and bank ``{y0, 1}``
takes ``{beat[127:96], beat[63:32]}`` of its beat. A write is announced on
``fill_write_next`` in the cycle after its beat leaves the port register and
is made in the cycle after that, in which the hold is set. A tile thus costs
eight held cycles, and every beat is written three cycles after it arrives,
before the entry it uses is taken again, so the buffer never overflows. The
last write (B with ``j = 3``) makes the set Valid.

A beat with ``rresp`` other than OKAY is written like any other and pulses
``ev_axi_error``.

4. Prefetch
===========

4.1 Candidates
--------------

At the end of D, a kept pass chooses the first of its lanes, in the order
01, 11, 00, 10, that hit a tile whose first bit is set, and clears that bit.
The tile ``(tx, ty)`` of that lane gives up to two candidates, the tile
below ``(tx, ty + 1)`` and the tile below on the drift side
``(tx + d, ty + 1)``. A candidate outside the image is dropped.

A pass chooses among the first bits as they were read at its lookup in T,
not as they stand at the end of D. The pass looked up right behind one that
clears a first bit thus still sees it set, and both can choose the same
tile.

The drift ``d`` of a lens is +1, -1 or none. It is set from the ``ix`` of
consecutive passes of that lens with ``last`` set (column 15 of a strip
row) whose four lanes hit, +1 when ``ix`` grew and -1 when it fell, and it
is kept when ``ix`` is unchanged. A new drift applies from the second cycle
after the pass that sets it has left D. A frame start clears it to none.

4.2 Allocation
--------------

The candidates are held in a register, which is checked in every cycle.
At the end of every cycle in which the stages from T on advance (5.2), the
register takes the candidates of the pass then in D, or none when there is
no pass or it brings none. The exception is a pass that misses in D and
brings no candidates, which leaves the register as it is.

A candidate is skipped when its set is Pending or Valid with the
candidate's tag, when its set is a lane set of the pass of the same lens in
T, or while the pass of the same lens in D misses. Otherwise it allocates
its set as Pending with a prefetch request, and later checks of the same
candidate skip it. In a cycle in which T looks up no pass, the pass in T is
the one that T takes next, the head of the replay buffer or else the pass
in X2.

A skipped candidate is checked again in every cycle until the register is
next loaded. So one skipped because its set is Pending or a lane set of the
pass in T is dropped at the next load, and one skipped for a missing pass
in D gets one more check, in the first held cycle. When that missing pass
is in D in the first held cycle of a hold that has already begun, the
checks go on until the end of the first cycle after the hold. Because a
demand allocation and a prefetch allocation of one cache never share a
cycle, the tag written into a set is chosen by its row and column alone.

5. Global hold
==============

5.1 Hold register
-----------------

The hold ``h`` is a register. ``h`` is set for the cycle after any of the
causes below is seen, and ``hold_active`` equals ``h``.

=================  ==========================================================
Cause              Seen in the cycle
=================  ==========================================================
miss               a kept pass in D missed (registered flag of the cache)
wait               any wait bit of either cache is set
fill write         ``fill_write_next`` is high
output full        ``out_high`` is high
=================  ==========================================================

No tag compare reaches ``h`` without a register in between.

5.2 Stage enables
-----------------

The hold unit drives the registered enables below, each as replicated kept
flip-flops. ``hp`` is the value of ``h`` in the previous cycle and ``R`` the
number of passes in the replay buffer.

==========  ========================  ======================================
Enable      Value in a cycle          Stages
==========  ========================  ======================================
t_run       ``not h``                 lookups and bank reads of stage T
front_run   ``not h and R = 0``       I1 to X2
back_run    ``not (h and hp)``        T and D registers, B1 to O
==========  ========================  ======================================

The stages from T on run in the first held cycle of every hold, in which T
passes a bubble. So the D registers capture the words of the last read
before a hold in the cycle after the read, whatever the hold.

5.3 Catch and replay
--------------------

The miss of a pass is seen in the cycle after its lookup, so the pass
behind it has been looked up as well. In the cycle in which the miss flag
is seen, the missing pass (from its copy in the hold unit) and the pass in
T are caught, in that order, into the two-entry replay buffer. The caught
pass in T is marked invalid in the T registers and its lookup has no
effect. All other passes are kept. The buffer never holds more than two
passes, because a miss flag is never seen while the buffer holds two.

While the replay buffer is not empty, T takes its passes, oldest first,
before the pass in X2, and ``front_run`` stays low, so the front end holds
X2 until the last replayed pass has entered T. The table below shows a miss
of pass A with B behind it and C in X2, a fill of 8 held cycles and no
other cause.

======  =====  =====  ======  =========  ===============================
Cycle   h      T      D       front_run  Note
======  =====  =====  ======  =========  ===============================
n       0      A      ..      1          A misses
n+1     0      B      A       1          miss flag seen, A and B caught
n+2     1      C      bubble  0          A's wait bits set
n+3     1      C      ..      0          held until the wait bits clear
r       0      A      ..      0          replay of A
r+1     0      B      A       0          replay of B
r+2     0      C      B       1          front end resumes
======  =====  =====  ======  =========  ===============================

5.4 Bank reads and fill writes
------------------------------

A bank read is addressed in T in a cycle with ``t_run`` high, and D
captures the data at the end of the next cycle, in which ``back_run`` is
always high. Fill writes are made only in held cycles, in which T addresses
no read. So no fill write lands between the compare of a pass and the
capture of its data, and every bank output is captured in the cycle after
its read.

5.5 Output high-water mark
--------------------------

After ``out_high`` is high in cycle ``c``, the stages from T on still
advance at the ends of cycles ``c`` and ``c + 1``, so the output FIFO must
accept two more passes after it raises ``out_high``.

6. Frame start and end
======================

``frame_start`` invalidates both caches (every set Empty, every bit clear),
clears the drift and the prefetch candidates, and empties the replay
buffer. It comes only when no read is queued or outstanding.
``fill_idle`` is high when no request bit is set, the address pipeline and
the slot FIFO are empty and no bank write is announced or in progress. It
is a register, one cycle behind that state. The last prefetch of a frame is
allocated at most two cycles after the last pass leaves D, so
``fill_idle`` is low before that pass reaches the output stream.

7. Events
=========

The events below are one-cycle pulses.

=================  ==========================================================
Event              Pulse
=================  ==========================================================
ev_demand_miss     a kept pass missed (one pulse per miss hold)
ev_tile_read       a read accepted on AR
ev_prefetch        a read accepted on AR that was a prefetch request
ev_axi_error       a beat with ``rresp`` other than OKAY
=================  ==========================================================

8. Model checking
=================

8.1 Models
----------

The rules above were model-checked in Murphi (Rumur) before the RTL was
written. ``model/murphi/run.sh`` generates, compiles and runs both models
and fails on any error or on a run longer than five minutes. Both models
use one lens with two sets and three tiles (t0 and t2 in set 0, t1 in
set 1), so that two tiles compete for one set, and a pass uses one or both
sets. Their sizes and results are given below.

======================  =======  ======  =====  ======  =========  ========
Model                   Passes   Reads   Beats  States  Rules      Run time
======================  =======  ======  =====  ======  =========  ========
``cache_messages.m``    4        2       2      15,317  39,614     < 1 s
``cache_pipeline.m``    4        2       2      37,684  1,808,832  16 s
======================  =======  ======  =====  ======  =========  ========

``cache_messages.m`` lets the lookups, prefetch checks, picks, address
handshakes, beats (OKAY or error) and bank writes interleave in any order
the channels allow. A beat with no read outstanding, a beat out of order, a
write to a set that is not Pending or waits for another tile, and a pick of
a set that is not Pending are errors. ``cache_pipeline.m`` steps the X2
register, stage T and D registers, bank outputs, tag table, request bits,
prefetch register, slot FIFO, announce and write registers, hold register
and replay buffer one clock cycle at a time, with the X2 pass, ``out_high``
and the memory's address and beat handshakes as free inputs of each cycle.

Both check that a Pending set is owned by exactly one read, that a wait bit
is only set on a Pending set, that every pass reads the tile it hit, that
passes leave D in issue order, and that from every state all passes can
still leave and the fill can drain. The pipeline model also checks that
fill writes fall in held cycles and that the replay buffer never holds more
than two passes.

8.2 What the models leave out
-----------------------------

A tile is two beats and two bank writes instead of sixteen and eight, the
six-cycle address pipeline is one register, the R channel has no port
register, and only the tile below is a prefetch candidate. The pipeline
model has no second lens, so it has no seam pass pairs, and no frame
start. With two sets a prefetch request is always picked before a lookup
can meet it, so the promotion of a queued prefetch to demand is covered by
the messages model only. Liveness is checked as reachability of the end
state, so a starvation that some input sequence can escape is not found.

8.3 Rules the models decided
----------------------------

Each rule below was checked by writing it otherwise in the pipeline model,
which then found the failing sequence given. Each sequence is a unit bench
scenario.

============================  ============================================
Rule                          Failing sequence without it
============================  ============================================
back stages run in the first  a pass misses in T in the cycle in which
held cycle (5.2)              ``out_high`` rises; with ``back_run = not h``
                              it stays frozen in D, its effects repeat and
                              its set is allocated twice
the pass in T is caught with  two passes back to back, the first misses;
the missing pass (5.3)        the second is looked up before the first's
                              allocation and overtakes it
the last write clears a wait  a pass looks up a Pending set in the cycle
bit set on the same edge      before the set's last write; its wait bit
(1.3)                         outlives the fill and the hold never falls
a prefetch skips the sets of  a candidate allocates the set that the pass
the pass in T (4.2)           in T saw as not Pending; that pass then
                              allocates it a second time
a prefetch waits while the    a candidate and the missing pass in D
pass in D misses (4.2)        allocate one set on the same edge
a prefetch skips a Pending    a candidate held through a hold is checked
set (4.2)                     again after it allocated its set; it sets
                              the request bit again while the set's read
                              is in the address register, so the set has
                              two owners
the hold covers every fill    a bank write announced without the hold
write (5.1)                   lands in a cycle in which T reads
============================  ============================================

9. Unit signals
===============

The signals between the hold unit, the two caches and the fill unit are
listed below. All of them are registered at their source except the T pass,
which the hold unit selects from the replay buffer or X2 by a register.

====================  =========  ===========================================
Signal                From       Meaning
====================  =========  ===========================================
t_valid, t_sx, ...    hold       pass in T, replay head before X2
t_index[c]            hold       copy of ``{sy[10:8], sx[9:8]}`` for cache c
t_run[c]              hold       ``not h``, T of cache c looks up
t_catch               hold       the pass in T is caught (a miss flag is seen)
miss                  cache      the kept pass in D missed
waiting               cache      a wait bit of the cache is set
req, req_demand       cache      request bits, and those needed by a lookup
take, take_set        fill       request picked, cleared at the end of the
                                 cycle; the cache returns the tile of
                                 ``take_set`` on take_tx and take_ty
take_hot              fill       one-hot copy of ``take_set``, which
                                 clears the request bit of its set
fill_we, fill_addr    fill       bank write of all four banks of lens l
fill_last             fill       the write is the last of its tile
fill_write_next       fill       a bank write is made in the next cycle
====================  =========  ===========================================

