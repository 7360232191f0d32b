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
  in place. This is what commit 5f6b52b keeps: the ECO script sets the
  source to placement and keeps ``repair_timing`` from setting it back
  for as long as the repair runs.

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
