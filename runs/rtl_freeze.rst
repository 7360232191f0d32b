.. ===========================================================================
.. rtl_freeze.rst   RTL freeze and the outline built on it
.. ===========================================================================

===========================
RTL freeze and outline
===========================

1. Frozen RTL
=============

The RTL is frozen at commit e2c7638. From this commit on, an RTL change
needs a reason from a report, a review finding or a failing test. The last
changes before the freeze came from the place-3 reports: register copies
for every register over 48 sinks, a registered reset tree below each
reset synchronizer, and the I1 accumulators moved forward so that I1
reaches the stage floor. The bench, the unit tests, lint, the four-state
simulation and ``signoff run --only lock,design,bench,mutants,coverage``
pass on it (run full-1, section 3 of the run table).

The synthesized netlist of the frozen RTL is given in the table below
(``make synth``, build of run full-1).

==============================  ==================
Figure                          Value
==============================  ==================
cells, with the SRAMs           57,867
standard-cell area              7,746.4 um2
SRAM area (9 macros)            5,969.0 um2
flip-flops (after scan swap)    8,929 in 8 chains
==============================  ==================

2. Outline
==========

The outline follows from a starting utilization of 54 % of the core and a
die 1.4 times as tall as it is wide. The core must hold 13,715.4 um2 of
cells and SRAMs, so the 54 % target gives 25,399 um2. The row count is
then moved by at most four rows so that the top banks stand on the M4 pin
tracks, which gives the outline below (``make floorplan``, log line
``floorplan:``).

==============================  ==========================
Figure                          Value
==============================  ==========================
die                             136.566 x 192.240 um
core                            134.406 x 190.080 um
core margin                     1.08 um on every side
north-south over east-west      1.408
utilization at the floorplan    53.7 %
==============================  ==========================

The floorplan of run full-1 is built on this outline from the frozen
netlist. The floorplan script derives the outline from the netlist's area
each time, so a netlist of the same area gives the same outline.

3. Repeatable synthesis
=======================

The frozen RTL did not synthesize to the same netlist twice. Six runs of
commit e2c7638's RTL gave 57,741 to 58,627 cells, among them the 57,867
above and the 58,226 of run full-2. Every Yosys statistic before ABC was equal, but the order of
the netlist handed to ABC was not, and ABC maps a reordered netlist
differently. The order depends on slang parsing on several threads and on
Yosys ordering some objects by address. From commit 8811444 on, slang
parses on one thread and ``make synth`` runs Yosys under ``setarch -R``,
and two runs then gave byte-equal netlists. The table below gives that
netlist and the outline the floorplan script derives from it
(``make synth floorplan`` of commit 8811444, build folders synth_c1 and
synth_c2).

==============================  ==========================
Figure                          Value
==============================  ==========================
cells, with the SRAMs           58,354
standard-cell area              7,813.8 um2
SRAM area (9 macros)            5,969.0 um2
die                             136.890 x 192.240 um
core                            134.730 x 190.080 um
utilization at the floorplan    53.8 %
==============================  ==========================

Run full-2 (commit 5176e36) was started before this change.
