.. ===========================================================================
.. specification.rst   Ouzel-STCH stitcher macro specification
.. ===========================================================================

==============================
Ouzel-STCH stitcher macro
==============================

1. Design
=========

ouzel_stch is the dual-fisheye stabilizing stitcher of the 360 action-camera
SoC, delivered as one flat ASAP7 hard macro. It renders equirectangular
frames in strips 16 pixels wide. For every output pixel it turns the pixel's
longitude into a direction, rotates it by the row's stabilized orientation,
projects it into one or both fisheye images, reads a 2x2 source window from
that lens's tile cache, filters it bilinearly and blends the two lenses
across the seam. Beside the stitcher the macro carries the 273-bit
ISP-to-encoder bus through two register stages.

The ports, formats, arithmetic, registers and resets are specified in the
interface chapter, the tile cache and its fill protocol in the tile cache
chapter, and the reference workload in the workload chapter. This chapter
gives the targets, the units and pipeline, the clocking, the floorplan and
the budgets they are derived from.

1.1 Targets
-----------

The targets of the macro are listed below. They are the specification's and
are never relaxed.

=========================  ===============================================
Item                       Target
=========================  ===============================================
core clock clk             1.125 GHz (889 ps) at SS, 0.63 V, 100 C
hold                       also at FF
APB clock apb_clk          200 MHz, asynchronous to clk
uncertainty                setup 27 ps, hold 8 ps
input/output delay         pass-through 444 ps in, 400 ps out; AXI4 356 ps;
                           descriptor and pixel out 400 ps; APB 2.0 ns
modes                      functional, and scan shift at 100 MHz
size                       about 50,000 cells plus nine SRAMs (estimate),
                           58,354 cells measured at RTL freeze (5.1)
outline                    rectangle fixed at RTL freeze (5.1)
routing                    signals on M1 to M7, M8 and M9 for the top
SLVT share                 at most 35 % of cells
static IR drop             2.0 % per rail (5.4)
latency                    at most 44 cycles issue to output, no misses;
                           pass-through exactly 2 cycles
stage balance              every arithmetic stage at least 55 % of the
                           period at SS, SRAM reads aside
fanout                     no register drives more than 48 sinks
sustained rate             at least 0.55 pixels a cycle on the reference
                           workload with 100-cycle fill latency
=========================  ===============================================

1.2 Size parameter
------------------

``POLY_TERMS`` sets the number of polynomial terms and so the number of
Horner stages. It is 4, and 4 to 6 are accepted. It was chosen once, after
the first synthesis, to bring the cell count nearest the estimate of 50,000
(runs synth-1 and synth-2).
The repeatable synthesis of the frozen RTL has 58,354 cells (5.1).

2. Units and pipeline
=====================

2.1 Units
---------

The units are listed below in the order in which a pixel meets them. Each is
one module.

=========  ===========================================================
Unit       Function
=========  ===========================================================
desc       descriptor FIFO of 4 entries, row sequence check
issue      strip, row and column counters, longitude phase
sine       quarter-wave table of 65 entries, interpolation
rotate     v = A cos L + B sin L + C
seam       seam table read, lens-0 weight, number of passes
passq      pass queue, splits seam pixels into two passes
project    lens frame, Horner polynomial, source coordinates
cache      one per lens: tags, four parity banks, 2x2 window read
fill       AXI4 read master, beat buffer, bank writes
bilinear   2x2 filter with 5-bit weights
blend      seam blend of the two passes
out        output FIFO and AXI4-Stream
hold       global hold, replay buffer, stage enables
regs       APB registers, clock-domain handshakes, counters
passthru   two register stages
=========  ===========================================================

SRAMs, clock gates and synchronizers are used only through wrappers.

2.2 Stage plan
--------------

The stage plan for ``POLY_TERMS = 4`` is given below. Every multiply-add
takes two stages cut inside its partial-product tree. The first stage
reduces the partial products to a registered carry-save pair. The second
adds the coefficient, or C, into the compressor and does the one
carry-propagate add, the rounding and the saturation. Rotation forms each
component of ``A cos L + B sin L + C`` in one tree.

=========  ========  =================================================
Stages     Unit      Work
=========  ========  =================================================
I1         issue     counters, phase accumulation
I2, I3     sine      quadrant fold and table read; interpolation
R1, R2     rotate    three trees to carry-save; add C, round, saturate
W1, W2     seam      seam table read; weight and pass count
Q          passq     skid queue of 8 items
P1 to P6   project   three Horner steps of two stages each
X1, X2     project   P y' and P z'; centre, round, clamp, addresses
T          cache     tag compare of up to four tiles, bank read address
D          cache     bank data capture, 2x2 crossbar
B1, B2     bilinear  horizontal, then vertical
S          blend     seam blend
O          out       output register
=========  ========  =================================================

R has exactly two stages and P exactly ``2 (POLY_TERMS - 1)``, because the
replay buffer and the descriptor schedule are sized to that latency. Timing
in R and P is closed by restructuring logic within these stages, never by
adding one. Stages may be added elsewhere within the latency limit.
Pipeline registers carry their stage in their name (for example
``project_p3_acc``), so the stage timing table can group endpoints.

2.3 Global hold
---------------

One global hold freezes every stage from I1 to O. It is set for a miss at
T, for a fill write in the next cycle, and when the output FIFO reaches its
high-water mark. The hold is a register, replicated so that each copy
drives a few clock gates, and nothing combinational leads from a tag
compare to a stage enable. Stages are frozen through one clock gate per
stage group. Because the hold acts one cycle after a miss is seen, the
items caught in flight are kept in order in a two-entry replay buffer and
re-enter T before anything else when the hold falls.

Storage that is written far less often than once a cycle is loaded through
clock gates too, because a flip-flop on the free clock draws about 1 uW on
the workload whether or not its data changes. Each descriptor FIFO entry,
each output FIFO entry and each event counter has a gate of its own. The
descriptor entry at the write pointer is open while ``desc_ready`` is high,
and the output FIFO entry at the write pointer on every push. Either entry
is free then, and its pointer moves only on a write. No gate enable is
reached from an input, because a gate's enable is checked at the gate's
clock pin, which leads its registers. A counter's gate is open on its
event, on a START and during the reset.

Every SRAM read is captured once, in the cycle after it, whatever the hold.
The bank read of an item is addressed in T, and its data is captured in the
next cycle, so no fill can write a set between the compare and the read of
an item that hit. Fill writes happen only in held cycles. The seam table
read in W1 follows the same rule.

2.4 Pass scheduling
-------------------

passq throttles issue by credits that I1 takes, so a run of seam pixels
waits before issue rather than inside the pipeline. In plain traffic one
pixel is issued a cycle. With every pixel a seam pixel, passq drains half a
pixel a cycle and the credits bound the pixels in flight. That case, not
the plain one, sets how many stages may be added outside R and P.

2.5 Lens selection and row parity
---------------------------------

Each Horner stage has both lenses' coefficient for its term and a 2:1
select driven by the lens bit that travels with the item. The select is
made one stage ahead of the add, and the selected coefficient is registered
beside the carry-save pair, so the add starts at a register of its own
stage clock and not at the shadow configuration. The shadow is loaded only
at an accepted START, and a frame ends only after its last pixel, so the
registered coefficient is the one that the add would select. At Q the
lens bit is registered three times: one copy travels with the item, and two
kept copies steer P1's multiplicand and the coefficient registered for P2,
20 bits each, so that no copy drives more than 48 selects. Each
item carries a row-parity bit in 15 kept copies, two for each component of
A and B and one for each component of C, so that no copy drives more than
48 selects. R1 reads A, B and C
from a two-entry descriptor register chosen by that bit, so the next row's
descriptor loads while the last pixels of the current row are still ahead
of R1.

3. Clocks, resets and modes
===========================

3.1 Clocks
----------

The core clock ``clk`` has a period of 889 ps at SS and clocks every
interface except APB. ``apb_clk`` runs at 200 MHz and is asynchronous to
``clk``. Every crossing between the two uses a four-phase request and
acknowledge handshake over two-flop synchronizers. The data that crosses
with a request is held stable until the acknowledge returns.

3.2 Resets
----------

Each domain has a reset synchronizer of two DFFASRHQNx1 flip-flops, which
asserts at once and releases on the second clock edge. These are the only
flip-flops with an asynchronous reset. They stay out of the scan chains
because the kit's scan flip-flops have no asynchronous reset. Every other
flip-flop has a synchronous reset from its domain's reset tree, or none.
The tree is one register stage of kept copies below each synchronizer, one
copy for each unit or group of registers, so no copy drives more than 48
sinks. Units therefore leave reset one cycle after the synchronizer
releases. The handshake outputs are forced low by the synchronizer output
itself from the moment the reset asserts, and ``m_axi_rready`` and the APB
transfer state also follow the synchronizer directly. The reset of the core domain is also
synchronized into the APB domain. The behaviour of each reset alone and the
minimum reset lengths are given in the interface chapter, section 8.

3.3 Modes
---------

There are two modes. In func, ``scan_en`` is 0. In shift, ``scan_en`` is 1
and both clocks run at 100 MHz from the tester. Every flip-flop except the
reset synchronizers is a scan flip-flop, in eight chains, seven on ``clk``
and one on ``apb_clk``. No chain ends on a synchronizer's first stage. The
clock gates are ICGx1 cells with SE tied to ``scan_en``. The scan
architecture is given in the scan chapter.

4. Memories
===========

The nine SRAMs are the kit's fakeram views, listed below. Their Liberty is
typical only, so sign-off derates them by 10 % at SS and FF, and every
figure that rests on it is an estimate.

==========================  ================  ==============  ============
Instance group              Macro             Size (um)       Use
==========================  ================  ==============  ============
4 per lens, 8 in all        fakeram_256x64    16.72 x 42.0    tile banks
1                           fakeram7_256x32   8.36 x 42.0     seam table
==========================  ================  ==============  ============

A pixel at ``(x, y)`` of a tile lies in bank ``{y[0], x[0]}``, at word
``{set[4:0], y[2:1], x[2]}`` and half ``x[1]``, so the four pixels of any
2x2 window lie in four different banks. A 128-bit beat is half a tile row
and carries one word for each of two banks. The clock-to-output time of the
banks is 218 ps typical and 240 ps derated.

5. Floorplan
============

5.1 Outline
-----------

The outline was fixed at RTL freeze, and the floorplan takes the die as
given. It is derived from the repeatable synthesis of the frozen RTL at
commit 8811444 (RTL freeze and outline, section 3). The areas of that
netlist are given in the table below, beside the estimate that set the
first floorplan.

==========================  ==========================  =====================
Item                        Estimate                    Frozen RTL (8811444)
==========================  ==========================  =====================
cells                       about 50,000, 8,500 flops   58,354 with the SRAMs
standard-cell area          7,000 um2                   7,813.8 um2
SRAMs (8 x 702.2 + 351.1)   5,969 um2                   5,969.0 um2
core at 54 %                24,000 um2, 131 x 184 um    25,524 um2
==========================  ==========================  =====================

The cells and SRAMs of the netlist, 13,782.8 um2, need 25,524 um2 of core
at 54 % utilization. With north-south 1.4 times east-west, the core width
is rounded to whole sites, and the row count is the nearest one that puts
the top banks on the M4 pin tracks under the north edge. A margin of
1.08 um on every side then gives the outline in the table below.

==========================  ==============================================
Figure                      Value
==========================  ==============================================
core                        134.730 x 190.080 um, 2,495 sites by 704 rows
core margin                 1.08 um on every side
die                         136.890 x 192.240 um
die area                    26,315.7 um2, limit 26,316 um2
north-south over east-west  1.404, limit 1.39 to 1.41
start utilization           53.8 %
==========================  ==============================================

The start utilization is the area of the synthesized cells and the SRAMs
over the core, measured on the floorplan database with taps and end caps
left out. It must lie within 3 points of 54 %. The utilization of the
final layout, with the scan, repair and clock tree cells, is reported and
not bounded.

5.2 Placement of macros and logic
---------------------------------

The two lens groups sit in the north-west and north-east corners, flush
with the north edge and the side edges. Each group is two columns of two
banks facing a shared pin channel of about 14 um, with the west column
flipped (MY) and the east column unflipped (R0). The channel holds the bank
addresses, write data and read capture. A central column between the
groups, under the AXI pins in the middle of the north edge, holds the fill
unit and both tag arrays. The north row takes 130.9 um of the width, so a
narrower outline shrinks the central column first, to no less than 14 um.

The datapath fills the south half. Descriptor and issue logic lie near the
``desc_`` pins on the south edge, rotation, seam and projection towards the
centre, bilinear and blend under the groups, and the output FIFO next to the
``pix_`` pins. The seam table stands in the south half beside the seam logic
with its pins facing it.

5.3 Pins and the pass-through band
----------------------------------

The pin edges are listed below. Edge pins stay clear of the segments that
the lens groups cover.

=============================  ===============================================
Pins                           Edge
=============================  ===============================================
``pt_in_``                     west, lower part
``pt_out_``                    east, at the height of ``pt_in_``
``apb_p``, ``scan_``           west, above the pass-through
``apb_clk``, ``apb_rst_n``     west
``m_axi_``                     north, middle
``desc_``, ``pix_``            south
``clk``, ``rst_n``             south, middle
=============================  ===============================================

The pass-through crosses the south half in a band of its own. Stage-one
flip-flops lie within 10 um of the west edge and stage-two flip-flops
within 10 um of the east edge, held there by placement regions. The wires
between them run on M4 and M6 and never cross the lens groups or their pin
channels.

5.4 Power grid
--------------

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. The top's M8 and M9 mesh runs over the block and feeds
it at the M7 crossings, so the sign-off feed points are those crossings at
the top's M8 pitch. Macro grids join the SRAMs' M4 supply pins from M5. The
static drop is computed with 5 mW for each tile bank and 3 mW for the seam
table. In a hierarchy the drops of the levels add. Each rail may lose 3 %
from the top's mesh to a cell. The integration level takes 1.0 % of that,
and the rest is the block's limit in 1.1.

5.5 Clock tree
--------------

The ``clk`` pin is at the middle of the south edge. One tree reaches the
flip-flops, the 109 clock gates and the SRAM clock pins, with no separate
macro tree. ``apb_clk`` enters from the west edge. The tree is planned from
its sinks for power, because its buffers draw most of the logic's power,
and its rules are listed below.

===========================  ===============================================
Part                         Rule
===========================  ===============================================
leaves                       BUFx6f, up to 24 flip-flops within 30 um; a
                             leaf whose clock pins read more than 45 ps on
                             the clock stage's SS estimate, with the leaf
                             wire at M3's resistance, is split in two
upper tree and gate          BUFx6f
subtrees
SRAM clock pins              one BUFx12 each, fed from the nearest
                             register leaf's input net
gated groups                 within 5 ps of the free tree's mean arrival
                             at SS and FF
tag gate subtrees            one buffer between gate and registers
port registers               within 30 ps of the mean arrival at every
                             corner
input capture registers      at SS, AXI no earlier than the mean, descriptor
                             and pixel no earlier than 20 ps before it
===========================  ===============================================

Most leaf wire is routed on M2 and M3, and a leaf whose slew is set by its
wire reads nearly the same slew at every corner, so the leaf cap is taken
on M3's resistance rather than M5's. A larger leaf buffer drives more
flip-flops only where the wire allows it, and a smaller one saves nothing
for each flip-flop at the same slew. The TT slew at the clock pins is
checked after the global route, against the 60 ps of the sign-off limit.

The tree builder balances the gated groups against the free registers with
chains of delay buffers, and leaves most tag groups late. Each late gate is
lifted past as many buffers of its branch as make its group early, and
every early group then gets a delay cell in front of its gate. The delay
cell is stepped through eight cells of 20 to 40 ps at SS until its group
is inside the window at both corners, and past the fastest cell the gate
takes a faster threshold voltage. Wire detours cannot do this, because
their delay does not shrink at FF.

The routed leaf wire moves the groups and the port registers away from the
clock stage's estimates, most of all the tag groups of lens 1, whose
leaves run along the pin channel. The ECO stage therefore trims them again
on extracted parasitics, by swapping the threshold voltage of clock cells
in place, which keeps every wire. A group steps the buffers below its gate
first, deepest level first, then the gate and the delay cells in front of
it, and last a shared cell above several gates whose sinks are all gates.
A port register later than 28 ps at either corner takes a faster driver.
A step changes a cell's delay about twice as much at SS as at FF, so a
group whose routed wire leaves it late at FF and early at SS at once
cannot be brought inside the window by these steps.

A clock gate's enable is checked against the gate's own clock pin, which
leads the gate's registers by the gate and its subtree. The tag set gates'
enables come from registers at the mean arrival, so each tag enable has
the period less its gate's subtree delay and the variation on it. Each
gate whose enable has less than the clock stage's 10 ps margin after the
tree takes the SLVT cell of its drive, whose setup at SS is about 20 ps
shorter, and the groups are then balanced again. From then on every cell
that drives a clock net is kept out of the timing repairs, so that no
repair changes the balanced tree.

6. Budgets
==========

6.1 Stage budget
----------------

Each stage has 889 ps less 27 ps of uncertainty, about 100 ps of scan
flip-flop clock-to-output, 36 ps of setup and the 5 % derate on data and
clock. From ``(97 + L) x 1.05 + 36 + 27 <= 889``, about 675 ps remain for
logic and wire. A stage's share is the arrival at its capturing D pin less
the launch clock arrival, over the period. Each arithmetic stage, SRAM
reads aside, must reach 55 % (489 ps) at SS after placement, and setup
slack bounds it from above.

6.2 Rate
--------

The sustained rate is ``r = 1 / (1 + s + f c + m)``, where ``s`` is the
seam share of pixels, ``f`` the tiles filled per pixel, ``c`` the held
cycles per tile and ``m`` the demand-miss hold per pixel. Buffering four
beats and writing all four banks of a lens in each held cycle gives
``c = 8``. A strip at 45 degrees from a lens axis drifts sideways across
many tile columns, so the first read of a tile also requests the tile below
on the drift side. The goal of 0.55 pixels a cycle leaves 1.82 cycles a
pixel. The workload chapter gives ``s`` and ``f`` for the reference
workload and its sample.

6.3 Latency
-----------

The latency from issue to output is the depth of the pipeline plus the
wait in the pass queue. In a seam-only strip passq drains half a pixel a
cycle and the credits bound the pixels in flight, so a pixel spends about
33 cycles from issue to output beat there. This case leaves room for at
most 11 stages added outside R and P within the 44-cycle limit.

6.4 Clock network power
-----------------------

Release 1.2 takes 97.13 mW on the workload at the typical corner, of which
the nine SRAMs take 71.44 mW and the logic 25.69 mW. The clock network
draws 9.39 mW of the logic's power, from about 1,250 buffers (809 BUFx12,
411 BUFx16f and 29 BUFx2) with about ten flip-flops on each leaf. The
logic's power must fall to 22.0 mW or less at the same clock, outline and
workload, with setup at SS no worse than +0.3 ps and hold positive at
every corner. The budget of the network is given below, part by part, and
each run of the tree is judged against it.

=============================================  ============  ============
Part                                           Release 1.2   Budget
                                               (mW)          (mW)
=============================================  ============  ============
clock pins of flip-flops, gates and SRAMs      1.85          1.85
leaf wire                                      0.81          0.81
leaf buffers                                   about 5.3     1.2
upper tree and balancing cells                 about 1.4     1.0
flip-flop internal power from slower edges     0             0.33
hold cells                                     0.45          0.45
reserve                                                      0.4
=============================================  ============  ============

The first two parts are set by the sinks and their wire, and no tree
removes them. Leaf buffers of any size cost about the same energy for each
flip-flop served at the same slew, so the saving comes from filling the
leaves to the slew cap. The budget gives a network of about 4.9 mW and a
logic power of about 21.5 mW, within the target with the reserve.

The whole-tag prefetch check raised the logic power to 22.44 mW, because
its compare adds logic and the workload runs about 2 % faster with fewer
misses. The clock gates on the descriptor FIFO, the output FIFO and the
event counters (2.3) take about 1.2 mW of flip-flop clock power off the
free tree, and the logic then draws 20.70 mW.
