.. ===========================================================================
.. repeatable.rst   Repeatable placement, ECO estimates and full-7
.. ===========================================================================

==============================================
Repeatable placement, ECO estimates and full-7
==============================================

Release 1.0 rests on full-5. A clean checkout after it, full-6, placed
three flip-flops in other orientations and failed in the ECO stage
(release.rst, sections 8 and 9). This record covers the two causes, the
changes to the flow that followed, and the runs made on them.

1. Placement repeats
====================

``optimize_mirroring`` at the end of the placement stage takes nets of
equal wire length in the order of their addresses, so its greedy flips
depend on the process (release.rst, section 8). Commit 84a6719 leaves the
command out and runs every OpenROAD stage under ``setarch -R``, as
synthesis already ran. Leaving the command out costs 1.2 % of wire length
at placement (339,829 um in full-7, where full-5 mirrored 17,801 cells to
reach 335,689 um). The placement's worst slack is +21.1 ps for setup and
+11.6 ps for hold in full-7, against +20.9 ps and +11.6 ps in full-5.

Run place-rep-2 placed full-6's floorplan database twice with the changed
placement script, in two checkouts one after the other at 12 threads. The
two 3_place.odb files are byte-identical, and so are the lists of cells,
masters, places, orientations and net pins written from them (121,905
lines each). Both runs stopped after writing the database, in the layout
picture, because they ran without ``QT_QPA_PLATFORM=offscreen``, which
the Makefile sets.

2. ECO estimates
================

full-6's first ECO round judged itself at +10.1 ps and reached -30.3 ps
once routed. Its worst path runs through clone11850, one of three buffers
that the repair cloned onto net4862, 55 um beyond the net's BUFx10
driver. The repair was run again on full-6's routed database (run eco-p1,
the ECO script stopped after the repair), and the path read at that point
shows no wire at all at the clone's input. The extracted round-1 database
shows 92 ps of wire there::

    after the repair (eco-p1)
      54.7   44.1   39.4  612.5 v place4863/Y (BUFx10_ASAP7_75t_L)
             44.1    0.0  612.5 v clone11850/A (BUFx4_ASAP7_75t_R)
    round-1 database, extracted
      60.2   44.5   41.1  614.9 v place4863/Y (BUFx10_ASAP7_75t_L)
            276.1   91.7  706.5 v clone11850/A (BUFx4_ASAP7_75t_R)

On a routed database ``repair_timing`` sets the parasitics source to
detailed routing and then warns::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

Under that source the installed resizer estimates no net that it changes
(OpenROAD issue "RSZ: extract parasitics for repair timing and repair
design inside rsz code"). A changed net keeps its extracted network, a
pin added to it has no wire, and a new net has none either. The repair
therefore chose clones and buffers by wires it did not see.

Two sources were tried in its place, on the same database:

* Global routes (eco-p2). The repair could not trace its nets on them.
  ``repair_design`` stopped with RSZ-0074 on one net after another, the
  first being::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin
      '_099174_/Y' and net 'u_cache0.g_tag\[1\].u_gate_tag.enable' at grid
      (58995, 163305): found route to 1 pins, expected 3

  A trial that set each such net aside and ran the repair again gave up
  after 20 nets. A global route of the whole design before the repair
  changed nothing.
* Steiner trees with the layer RC of setup.tcl (eco-p3), the source of
  the placement stage. The extracted parasitics of every other net stay
  in place. Commit 5f6b52b took this source: the ECO script set the
  source to placement and kept ``repair_timing`` from setting it back
  for as long as the repair ran. Section 3 shows that it did not hold
  up on full-7.

The rounds on full-6's routed database compare as follows. Both start
from -11.4 ps (TNS -42.1 ps, 22 endpoints) and hold of +6.5 ps at FF.

=============================  =====================  =====================
Round 1 on full-6              detailed-routing       Steiner trees
                               source (full-6)        (eco-p3)
=============================  =====================  =====================
cells resized                  46                     33
buffers inserted (setup)       1                      5
gates cloned                   5                      0
pins swapped                   6                      4
hold buffers                   70                     69
nets routed again              359                    329
expected setup WNS at SS       +10.1 ps               +10.2 ps
routed setup WNS at SS         -30.3 ps               not routed
=============================  =====================  =====================

The changed round on full-6 was started through its detailed route at
three threads and stopped 13 minutes in, at 22 GB, to leave the machine's
memory to full-7's detailed route, so its routed figures were not
measured. Note that the Steiner estimate does not include detours or the
layers that the router takes, so the expected figures can still be
optimistic, as the 10 ps setup margin of the round allows for.

The ECO log now prints the expected figures (``eco_expected_round1``)
after the repair and before the detailed route, for comparison with the
routed ones.

3. ECO rounds of full-7 on Steiner estimates
============================================

full-7 is ``make`` from a clean checkout of 84a6719 through the detailed
route, with the ECO script of 4646f8c pulled in before the ECO stage
(section 4 gives its other figures). Its routed database started the
ECO stage at -17.7 ps (TNS -146.4 ps, 50 endpoints) and hold of +1.5 ps
at FF. The two rounds on Steiner estimates of the changed nets ended as
follows.

==========================  ====================  ====================
Figure                      round 1               round 2
==========================  ====================  ====================
setup WNS at SS, before     -17.7 ps              -2.9 ps
expected after the repair   +10.2 ps              +10.0 ps
setup WNS at SS, routed     -2.9 ps               -8.7 ps
setup TNS at SS, routed     -4.6 ps               -15.4 ps
hold WNS at FF, routed      +11.2 ps              +11.3 ps
cells changed               239                   41
nets routed again           602                   162
detailed route              1,829 s, 0 markers    1,512 s, 0 markers
==========================  ====================  ====================

The second round cloned one gate, clone11794, onto net4862, the same
BUFx10 net of 53 loads and about 70 um that misled full-6's first round,
at its far end (59.4, 146.3 um). Once routed, the stage from place4863
to _096112_ took 234.5 ps::

    53   57.9   40.6   39.4  612.2 v place4863/Y (BUFx10_ASAP7_75t_L)
     2    1.8   35.4  234.5  846.6 v _096112_/Y (OA211x2_ASAP7_75t_R)
    ...
                              -8.7   slack (VIOLATED)

The Steiner estimate misses most of that wire, because the router takes
M2 and M3 with their detours where the estimate takes the layer RC of
setup.tcl on a straight tree. With clones and buffers the rounds do not
converge. Commit b0312a1 therefore lets the setup repair swap threshold
voltages, size cells and swap pins only, under the tool's own source,
which keeps every extracted net as it is. A cell swapped in place to a
master whose pins and routing obstructions are the same (the R, L and SL
masters of one cell differ only in their implant layers) keeps its wires,
so only sized and new cells have their nets routed again.

4. full-7 and full-8
====================

full-7 started as ``make`` from a clean checkout of 84a6719. The ECO
script changed twice while it ran, and each time the new commit was
pulled into the checkout before its ECO stage ran again from the same
routed database, 5_2_route.odb. Stages before it read no file that those
commits changed. Its final database is that of b0312a1's ECO round, and
its views, committed in 35e8a78, come from that database.

The sizing round of b0312a1 closed setup in one round:

=============================  ============  ============
Figure                         before        after
=============================  ============  ============
setup WNS at SS                -17.7 ps      +4.8 ps
setup TNS at SS                -146.4 ps     0.0 ps
hold WNS at SS                 +7.6 ps       +24.9 ps
hold WNS at FF                 +1.5 ps       +10.2 ps
cells changed                  -             266
nets routed again              -             513
detailed-route DRC markers     0             0
=============================  ============  ============

The repair resized 103 cells (70 threshold-voltage swaps, 33 sizes up)
and swapped pins on 10, and the hold repair raised 177 endpoints from
+1.5 ps to its 12 ps margin at FF. It expected +10.0 ps at SS before the
detailed route and measured +4.8 ps after it, so the round lost 5.2 ps
to the new wires of its sized cells.

full-8 is ``make`` from a clean checkout of 2bcf6f0, whose flow files
equal 84a6719's, with b0312a1 pulled in before its ECO stage, run at the
same 12 threads while full-7's ECO rounds were running. Its synthesized
netlist, placement, clock tree and routed database 5_2_route.odb are
byte-identical to full-7's, and so were full-7's synthesis and floorplan
to full-5's. Its 5_1_grt.odb differs from full-7's by 40 bytes in its
length, while every cell, place, orientation, net and global-route guide
read from the two databases is the same. full-8's ECO stage then took
the same single round to +4.8 ps, and its 5_3_eco.odb, final.odb,
final.def and final.v are byte-identical to full-7's. Its final.spef
differs only in the date line, and its final.gds only in the stream's
time stamps: KLayout's layout comparison finds the two layouts
identical. full-8's views and sign-off were not run, since they read
only these files.

5. Sign-off of full-7, top-5 and flat-5
=======================================

``signoff run signoff/ouzel_stch.toml -j 3`` on full-7's build, with the
views of 35e8a78 committed, gave SIGNOFF FAIL with 28 checks passed and
clocks failed (runs/repeatable/signoff_full7.txt). rebuilt passed, and so
did record against runs/signoff.csv, whose figures are full-5's, so the
file was not written again. The one failing item is a clock pin's slew::

    fail slew/func/TT: 76.902 ps (at most 60), u_cache0.cache_d_p00[5]_reg/CLK; 1 of 8963 pins over

The register hangs on clknet_1_1__leaf_u_cache0.d_clk, whose other 16
pins are the BUFx16f driver and 15 leaf buffers, 31 um west of the
driver. clock_tree_synthesis put it there (4_1_tree.odb), and a timing
session at TT reads 76.9 ps at that pin on the routed database before the
ECO stage as after it. full-5's tree, on the mirrored placement, had no
such pin. The item is listed in signoff/pending, which makes the level
OPEN and not PASS. A fix in the clock stage, handing such a register to
the nearest leaf buffer, was not tried in this session.

Every own check passed on full-7's routed database
(runs/repeatable/own_checks_full7.txt). The figures that differ from
full-5 are listed below.

=============================  ==========================  ==========================
Figure                         full-5                      full-7
=============================  ==========================  ==========================
setup WNS at SS / TT / FF      +3.1 / +124.9 / +167.9 ps   +4.8 / +125.1 / +181.1 ps
hold WNS at SS / TT / FF       +22.3 / +16.1 / +8.7 ps     +24.9 / +17.7 / +10.2 ps
worst clock-pin slew at TT     38.6 ps                     76.9 ps
mean clk arrival at SS         380.1 ps                    374.4 ps
placed cells                   64,709                      64,558
static IR drop                 0.97 %                      1.37 %
power                          97.6 mW                     97.2 mW
=============================  ==========================  ==========================

top-5 is the integration level on full-7's views, built with ``make
top-gds`` and signed off with ``make top-signoff`` and the block's report
of the run above. It gave SIGNOFF FAIL: 26 checks passed, ir open under
its listed tool limit (4.34 % / 5.56 %, mesh drop 0.271 % / 0.278 %), and
levels failed because the block's run said FAIL
(runs/repeatable/signoff_top5.txt). Its port margins are +37.4 ps of
setup at SS on ``desc_valid`` and +30.4 ps of hold at FF on
``apb_pwdata[11]`` (runs/repeatable/port_margins_top5.txt).

flat-5, ``make flat-timing`` on full-7 and top-5, passed 24 of 28
comparisons. Register-to-register slack equals the block's sign-off
within 3.2 ps, and the four reset comparisons differ as in flat-4
(runs/repeatable/flat_timing_flat5.txt).

With the row listed, a whole sign-off run of the same build (``-j 6
--out build/signoff/ouzel_stch_open``) gave SIGNOFF OPEN: 28 checks
passed and clocks open. The top's levels check on that report
(``--only levels``) is then open as well, listed at the block's level
(runs/repeatable/signoff_full7_open.txt). The top's whole run was not
repeated on it, so top-5's other 26 checks and its open ir stand as
measured above.
