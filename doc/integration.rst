.. ===========================================================================
.. integration.rst   Placing, supplying and timing the macro in the chip
.. ===========================================================================

==========================
Ouzel-STCH integration
==========================

ouzel_stch is placed in the chip as one hard macro of 136.890 x 192.240 um.
It uses M1 to M7, brings its signal pins to its four edges on M4 and M5 and
its supplies to M7 straps, and leaves M8 and M9 to the top, whose mesh feeds
it from above. The integration level ouzel_top places the macro in a ring
of port buffers and is signed off as a level of its own, with the block as
a hardened macro.

Measured figures in this chapter come from run top-20 unless another run
is named. top-20 is the integration level of release 1.3, built and run
through sign-off in run full-19 (``make signoff`` from a clean clone of
d21bfca) on the views committed under views/, which full-19 rebuilt
byte for byte. The block is signed off there (SIGNOFF PASS). The top's sign-off
is OPEN on its listed ir tool limit (section 4.3). The views of earlier
releases are named in views/README.rst.

1. Views
========

1.1 Files
---------

``make views`` writes the views from the block's final database,
build/ouzel_stch/final.odb, into build/ouzel_stch/views/. With
``BUILD_DIR`` given on the command line it reads and writes that folder
instead and leaves the flow alone. The files are listed below.

==================  =======================  ================================
View                File                     Written from
==================  =======================  ================================
abstract            ouzel_stch.lef           final.odb, write_abstract_lef
timing, SS          ouzel_stch_ss.lib        final.odb and final.spef,
                                             write_timing_model, mode func
timing, TT          ouzel_stch_tt.lib        as SS
timing, FF          ouzel_stch_ff.lib        as SS
netlist             ouzel_stch.v             copy of final.v
parasitics          ouzel_stch_ss.spef,      copies of final.spef
                    ouzel_stch_ff.spef
constraints         func.sdc, shift.sdc      copies of the block's SDCs
==================  =======================  ================================

The layout is build/ouzel_stch/final.gds. The abstract obstructs M1 to M7
over the whole block, and its only supply pins are the M7 straps. The kit
has one extraction rule set, so the SS and FF parasitics are the same
extraction.

Each timing model is written in an OpenROAD session of its own with one
corner loaded, because with several corners loaded every model gets the
slow corner's clock-to-output. ``clk`` and ``apb_clk`` get an ideal edge
instead of the SDC's driving cell while the model is written, so the top's
own clock buffer is counted once. Every arc carries the block's clock tree
but the setup arcs of ``rst_n`` and ``apb_rst_n``. The SDC bounds each
reset from its port to its synchronizer with ``set_max_delay
-ignore_clock_latency``, and the model writer subtracts the synchronizer's
clock latency all the same (``rst_n`` at -291.6 ps at SS in full-19). Each
of the two arcs is therefore written again as the block's own figure, the
port's delay to the synchronizer less its recovery credit (7.1 ps at SS,
5.0 ps at TT and 4.3 ps at FF for ``rst_n`` in full-19), so that a top with the same bound asks of
the block what the SDC asks. A top that times these pins against the clock
with its latency reads them pessimistic by the synchronizer's latency.
``make views`` ends with a check that fails on a missing or empty view, on
an abstract whose supply pins are not on M7 alone or which lacks an
obstruction on any of M1 to M7, and on any clock-to-output entry of the FF
model that is not below the SS one.

1.2 Committed views
-------------------

The abstract and the three Liberty files are committed under views/, where
the top's flow and sign-off read them by default. The sign-off check
rebuilt holds each committed file equal to the one just rebuilt, with the
Liberty figures within 1 %. The top's sign-off configuration names the
block as a [[macro]] with that abstract, the three Liberty files by role
(slow, typical, fast), build/ouzel_stch/final.gds and the block's own
sign-off report. fakeram_256x64 and fakeram7_256x32 have [[macro]] entries
at both levels.

A working build points the top at views of its own with ``TOP_VIEWS``,
``TOP_BLOCK_GDS`` and ``BLOCK_REPORT`` given to make, which passes them to
sign-off as ``block_views``, ``block_gds`` and ``block_report``.

2. Placement
============

The block is placed unrotated in a ring of port buffers. The figures of
top-4 are listed below.

======================  =====================================================
Item                    top-4
======================  =====================================================
ring width              5.184 um, 96 sites, a whole number of M4 and M5
                        pitches
die                     147.258 x 202.608 um
block                   at (5.184, 5.184) um, R0, fixed
ports                   1,048, each on the die edge facing its block pin, on
                        the same layer and track
port buffers            one BUFx2 for each signal port, scan_en and the 30
                        tied outputs included
clock buffers           one BUFx12 each for clk and apb_clk, no tree beyond
======================  =====================================================

Because the ring width is a whole number of track pitches, every block pin
lands on a track of the top and the wire through the ring is straight. The
top routes its signals on M1 to M7 only, which the abstract obstructs over
the block, so no top signal crosses the block and M8 and M9 over it carry
only the mesh. The ISP bus should reach ``pt_in_`` on the west edge and the
encoder bus leave from ``pt_out_`` on the east edge, whose pins sit at the
same heights.

3. Pins
=======

The pins are placed by interface and edge as the specification requires
(Ouzel-STCH stitcher macro, section 5.3), clear of the edge segments that
the lens groups cover. Pins on the west and east edges are on M4, and pins
on the north and south edges on M5. The table below gives each group with
the span of its pin centres along its edge, measured from the block's
south-west corner on the views of top-4.

==============  =====  ======  =====  ========================
Ports           Pins   Edge    Layer  Span (um)
==============  =====  ======  =====  ========================
``clk``         1      south   M5     66.492
``rst_n``       1      south   M5     68.412
``desc_``       162    south   M5     35.676 to 51.132
``pix_``        36     south   M5     72.540 to 75.900
``m_axi_``      195    north   M5     67.452 to 86.076
``pt_in_``      273    west    M4     18.012 to 44.124
``pt_out_``     273    east    M4     18.012 to 44.124
``apb_clk``     1      west    M4     70.812
``apb_rst_n``   1      west    M4     70.908
``apb_p``       88     west    M4     71.004 to 79.356
``scan_en``     1      west    M4     79.452
``scan_in``     8      west    M4     79.548 to 80.220
``scan_out``    8      west    M4     80.316 to 80.988
==============  =====  ======  =====  ========================

The supply pins are 13 VDD and 13 VSS straps on M7, 0.544 um wide and
10.8 um apart, running north to south from 1.071 to 191.169 um. The first
VDD strap is centred 4.104 um from the west edge, and each VSS strap lies
1.024 um west of its VDD strap.

4. Power
========

4.1 Mesh
--------

The block's drop figure is computed with its feed points at the crossings
of its M7 straps with the top's M8 straps. It holds only for the mesh
listed below, which the top must build.

======================  =====================================================
Item                    Value
======================  =====================================================
M8 straps               horizontal, 1.6 um wide, 21.6 um pitch
M9 straps               vertical, 1.6 um wide, 21.6 um pitch
VDD straps              5.4 um past the block's south edge (M8) and west
                        edge (M9), then every 21.6 um
VSS straps              10.8 um above (M8) or east of (M9) each VDD strap
feed points             every M7 and M8 crossing of a net joined by V7,
                        117 a net (13 M7 straps by 9 M8 straps)
======================  =====================================================

The top's flow stops when an M8 strap of either net is missing at any
feed-point height across the block. The ring's rails and straps rise to an
M8 and M9 ring inside the die edge on every side, because no mesh strap
passes over the south and north rows of the ring.

4.2 Drop budget
---------------

Each rail may lose 3 % from the top's supply pins to a cell, shared between
the levels as listed below (Ouzel-STCH stitcher macro, section 5.4).

==========  ===============================  =====================  ======
Level       From                             To                     Limit
==========  ===============================  =====================  ======
block       its M8 feed points               its cells              2.0 %
top         its supply pins                  the block's M7 pins    1.0 %
==========  ===============================  =====================  ======

4.3 Figures of top-20
---------------------

top-20 draws 92.68 mW in all, in which the block counts with the
92.14 mW of full-19's sign-off report, and the block's logic takes
20.70 mW of that. The sign-off drop check fails, because its solver puts
the block's whole current on one node of each M7 strap at the block's
centre, and most of what it reads is in the block's own M7. The project's
mesh drop (``make top-mesh-drop``) spreads the block's current evenly over
the 117 feed points of each net and solves each M8 strap between its M9
crossings. The two readings are listed below.

======  ================  ======================  ======
Rail    Sign-off ir       Mesh drop               Limit
======  ================  ======================  ======
VDD     4.11 %            0.257 % (1.80 mV)       1.0 %
VSS     5.27 %            0.264 % (1.85 mV)       1.0 %
======  ================  ======================  ======

The ir check is listed as a tool limit in the pending list, with the mesh
drop standing in for it. The block's own drop with the same feed points is
1.05 % (7.4 mV) in full-19, against its 2.0 %, so the two levels together
take about 1.3 % of the 3 % rail budget.

5. Timing
=========

5.1 Clocks
----------

``clk`` (889 ps) and ``apb_clk`` (5 ns) are asynchronous, and both run at
10 ns from the tester in shift mode. ``clk`` enters at the middle of the
south edge and ``apb_clk`` on the west edge. The block's trees are inside
the views, so the top drives each clock pin directly. In top-20 each has
one BUFx12 and nothing more.

5.2 Reference of the port budgets
---------------------------------

The specification counts every port budget from the mean clock arrival at
the registers behind the port, and those registers are all inside the
block. The top has no registers of its own whose arrival could stand in,
so its SDCs count the budgets from virtual clocks ``clk_outside`` and
``apb_clk_outside`` of the same periods. Their latency is the block's mean
register arrival at the session's corner, read from the figures
``clock_arrival_CLOCK_MODE_CORNER_ns`` of the block's own sign-off report.
A session that reads these SDCs must hold one corner. The arrivals of
release 1.3, from full-19's report, are listed below, as
views/ouzel_stch_clock.json holds them. Shift mode has the same figures.

======  ============  ==============
Corner  clk (ps)      apb_clk (ps)
======  ============  ==============
SS      373.1         151.5
TT      262.3         105.4
FF      200.8         80.1
======  ============  ==============

5.3 Port budgets and margins
----------------------------

The functional budgets are listed below with the worst slack of top-20 at
each port group, setup at SS and hold at FF, as ``make top-port-margins``
writes them (build/ouzel_top/reports/port_margins_ss.txt and
port_margins_ff.txt). Each budget is the maximum delay outside the block,
and the minimum is 0 ps at every port. Inputs are driven by a BUFx2 and
outputs loaded with 4 fF. The budgets of the scan ports are the
project's, since the specification leaves them open.

================================  =========  ============  ===========  ==========
Ports                             Clock      Budget (ps)   Setup (ps)   Hold (ps)
================================  =========  ============  ===========  ==========
``pt_in_``                        clk        444           +173.7       +49.4
``pt_out_``                       clk        400           +279.7       +51.4
``m_axi_`` inputs                 clk        356           +37.0        +42.1
``m_axi_`` outputs                clk        356           +150.5       +58.3
``desc_data``, ``desc_valid``     clk        400           +78.9        +49.2
``desc_ready``                    clk        400           +134.9       +125.3
``pix_tready``                    clk        400           +45.9        +55.8
``pix_`` outputs                  clk        400           +152.8       +66.4
``apb_p`` inputs                  apb_clk    2000          +1918.5      +29.5
``apb_p`` outputs                 apb_clk    2000          +2530.0      +67.4
``scan_in``                       both       400, 2000     +204.7       +46.6
``scan_out``                      both       400, 2000     +198.5       +62.5
================================  =========  ============  ===========  ==========

Chains 0 to 6 of the scan ports count from ``clk_outside`` with 400 ps and
chain 7 from ``apb_clk_outside`` with 2000 ps. In shift mode the scan ports
have 3000 ps and every other port keeps its functional budget. The 30 tied
outputs have no arc in the views and are held at their tied values by
case analysis.

5.4 Sign-off of top-20
----------------------

The whole sign-off run of top-20 passed 28 checks, among them lock,
levels on full-19's passing run of the same GDS and RTL, sdc, slack, clocks,
electrical, constrained, exceptions, macros, grid, routing, record, drc
and lvs on the merged GDS, and ir is open under its listed tool limit
(section 4.3). The worst setup slack is +37.0 ps at SS on
``m_axi_arready`` and the worst hold slack +29.5 ps at FF on
``apb_paddr[9]``.

The top is timed by the block's Liberty as given, so its slack leaves out
the paths inside the block, and sign-off does not judge whether the two
levels' budgets agree. ``make flat-timing`` times both levels flat in both
modes at SS and FF, the block's netlist and SPEF under ``u_stch``, and
compares the worst slack of each class of path with both sign-offs. The
reset arcs of section 1.1 bring the top's ``rst_n`` bound within the
flat figure (runs/reset_arcs.rst). In flat-14, on full-19 and top-20, all
28 comparisons are within their bounds. The thinnest flat margin is the
input setup at SS in func, +8.3 ps flat against +37.0 ps at the top,
within the comparison's bound of 52.9 ps.

6. Resets, scan and mode
========================

6.1 Resets
----------

The two resets are listed below with the outputs that each forces low.
Each asserts asynchronously and is released by the block's own two-flop
synchronizer (Ouzel-STCH interface, section 8).

=============  =======  ==================================  ==================
Pin            Domain   Released on                         Low from assertion
=============  =======  ==================================  ==================
``rst_n``      clk      second ``clk`` edge after it rises  ``desc_ready``,
                                                            ``m_axi_arvalid``,
                                                            ``m_axi_rready``,
                                                            ``pix_tvalid``
``apb_rst_n``  apb_clk  second ``apb_clk`` edge after it    ``apb_pready``
                        rises
=============  =======  ==================================  ==================

The units of the core domain leave reset one ``clk`` edge after the
synchronizer releases. Each reset must be held low for at least three
periods of each clock, 15 ns, with both clocks running. ``rst_n`` must be the reset that the NoC
port, the encoder stream, the descriptor source and the pass-through
source receive, because AXI needs both ends of a link to reset together.
The pass-through registers have no reset. The ISP holds ``pt_in_valid``
low during ``rst_n``, so the path is flushed two cycles after the reset
asserts. At the top each reset is bounded to one period of its own clock
and its removal is not checked, since the synchronizer releases on a clock
edge.

6.2 Scan and mode
-----------------

``scan_en`` is the only mode pin. The chip must hold it at 0 in functional
mode, where the chains are invisible. In shift mode it is 1, every clock
gate of the block is open and both clocks come from the tester at 100 MHz.
The eight chains are listed below (Ouzel-STCH design for test, section 1.2).

=======  =========  ============  =============
Chain    Clock      Input         Output
=======  =========  ============  =============
0 to 6   clk        scan_in[c]    scan_out[c]
7        apb_clk    scan_in[7]    scan_out[7]
=======  =========  ============  =============

The tester drives ``scan_in[c]`` valid 3.0 ns after the edge of the
chain's clock and strobes ``scan_out[c]`` 3.0 ns before the next edge.
Every stage inverts, so patterns must follow the parity given in the
design-for-test chapter, section 1.3. The reset synchronizers are not
scanned, and ``rst_n`` and ``apb_rst_n`` must stay high during shift.

7. Estimates
============

The kit's SRAM Liberty is typical only. Every corner of the block carries
the same SRAM file, and the block's SDCs derate the SRAM cells by 10 %
(0.90 early, 1.10 late). The SS and FF views are therefore slow and fast
for the standard cells and a derated typical model for the nine SRAMs.
Every timing figure of the block, and of the top that is timed through its
views, rests on that model and is an estimate. In this chapter these are
the arcs of the three Liberty views, the clock arrivals in 5.2 and the
margins and slacks of top-20 in 5.3 and 5.4.
