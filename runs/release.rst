.. ===========================================================================
.. release.rst   Closing run of release 1.0: full-5, top-4 and flat-4
.. ===========================================================================

==============================================
Closing run of release 1.0 (full-5, top-4)
==============================================

1. Runs
=======

The closing run is ``make signoff`` from a clean clone of commit 31ecd5d
into an empty folder, at the flow's pinned 12 threads, with nothing else
running beside it. It took 130 minutes from synthesis to flat
timing. A first start from 45d7b31 was stopped in placement when the ECO
stage's second round was added. The runs below are full-5's parts and one
trial of the top's drop check.

=======  ============================================================  ==========
Run      What ran                                                      Commit
=======  ============================================================  ==========
full-5   ``make signoff``: the flow with its ECO stage, ``make          31ecd5d
         views``, the block's sign-off, own checks, then the
         integration level (top-4) and flat timing (flat-4)
top-4    ouzel_top built on the committed views and signed off,        31ecd5d
         inside full-5, then ``make top-port-margins`` by hand
flat-4   ``make flat-timing`` inside full-5                            31ecd5d
ir-1     top-3's build folder with the block's abstract rewritten to   ec482ee
         give each M7 strap a port of its own, the top's flow again
         and ``signoff run --only power,ir``
=======  ============================================================  ==========

The make target exits with status 2, because flat timing fails its four
listed reset comparisons (section 4). Every other part passed or is open
only on a listed item.

2. Sign-off
===========

The sign-off of ouzel_stch in full-5 gave SIGNOFF PASS with 30 checks
passed and frozen, antenna, levels and faults not applicable
(runs/release/signoff_full5.txt). It is the first run of ``make signoff``
in which rebuilt and record pass as well: the views that full-5 wrote are
byte for byte the committed ones of full-4, and the 19 recorded figures
lie within their bounds of runs/signoff.csv. Every own check passed on
the routed database (runs/release/own_checks_full5.txt).

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        42 of 42 items passed, 154 s
    PASS  drc          3 of 3 items passed, 521 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ouzel_stch: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  stage table: every arithmetic stage at or above 55.00000000000001% with setup met
    PASS  register fanout: the largest is 44 sinks, limit 48
    PASS  clock report: 2116 port registers within 30 ps of the mean arrival
    shift: 8 passed, 0 failed
    four_state: PASS, 571 samples

The same build folder was then signed off with the release bars
(``signoff run signoff/ouzel_stch.toml --release -j 6``), which allow
nothing open, and gave SIGNOFF PASS with the same 30 checks
(runs/release/signoff_full5_release.txt). The integration level was not
run with them, because its ir item is open.

The integration level gave SIGNOFF OPEN with 28 checks passed, levels and
record among them, and ir open under its listed tool limit
(runs/release/signoff_top4.txt). Its own mesh drop passed with 0.272 % on
VDD and 0.280 % on VSS against 1.0 %.

::

    OPEN  ir           0 of 2 items passed, 237 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ouzel_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults
    PASS  mesh_drop: VDD 0.272 % (at most 1), 1.91 mV at 84.888 10.584 um, 117 feed points of 1.192 mA
    PASS  mesh_drop: VSS 0.280 % (at most 1), 1.96 mV at 73.064 21.384 um, 117 feed points of 1.192 mA

3. Repetition
=============

full-5 repeated the earlier runs exactly. Up to the detailed route its
figures are those of full-3, a clean checkout of 0cff76a, and from the ECO
stage on those of full-4, which ran the ECO stage with its margin on
full-3's routed database. The views are byte for byte the committed ones,
and the final layout picture (runs/final.png) is the same file. rep-1, a
second placement of full-3's floorplan, had swapped two flip-flop
orientations (runs/closure_second.rst, section 10). Section 8 gives the
cause.

The table below compares the stages.

==========================  ====================  ====================  ====================
Stage                       full-3                full-4                full-5
==========================  ====================  ====================  ====================
placement setup / hold      +20.9 / +11.6 ps      (full-3's)            +20.9 / +11.6 ps
tree setup, hold SS / FF    +1.9, +19.1 / +10.1   (full-3's)            +1.9, +19.1 / +10.1
hold buffers of the tree    393                   (full-3's)            393
global route, repaired      -1.6 ps               (full-3's)            -1.6 ps
detailed route markers      0                     (full-3's)            0
ECO before, setup WNS/TNS   -7.9 / -27.5 ps       -7.9 / -27.5 ps       -7.9 / -27.5 ps
ECO after, setup WNS        -2.7 ps               +3.1 ps               +3.1 ps
ECO cells, nets rerouted    (no margin)           93, 298               93, 298
final hold SS / FF          +22.3 / +8.7 ps       +22.3 / +8.7 ps       +22.3 / +8.7 ps
block verdict               FAIL                  PASS                  PASS
==========================  ====================  ====================  ====================

The ECO summary of full-5 is runs/release/eco_summary_full5.txt. Its first
round ended at +3.1 ps, so the second round that 31ecd5d added did not
run.

4. Flat timing
==============

flat-4 gave the same report as flat-3 (runs/release/flat_timing_flat4.txt).
24 of the 28 comparisons lie within their bounds, register to register
within 3.0 ps of the block's sign-off and ports within the ring's delay.
The four reset comparisons fail as listed in signoff/pending: the top
times ``rst_n`` against the block's Liberty arc, 1.150 / 1.058 ns at SS /
FF, and the flat netlist times the synchronizer's SETN, 0.854 / 0.869 ns.

::

    func   SS     reset setup         0.8542     1.1497    -0.2955     0.0413  FAIL
    func   FF     reset setup         0.8694     1.0582    -0.1888     0.0220  FAIL
    FAIL  flat timing: 4 of 28 comparisons outside their bound, see build/flat_timing/flat_timing.rpt

The worst port margins of top-4 (runs/release/port_margins_top4.txt) equal
those of top-3: setup +36.4 ps at SS on ``desc_valid`` and hold +30.1 ps at
FF on ``apb_pwdata[9]``.

5. The top's drop check again
=============================

signoff 1.6d read the same drop as before, 4.3571 % on VDD and 5.5826 % on
VSS, at a node of the middle strap at the block's centre. ir-1 asked
whether the solver places the block's current once for each port of the
abstract rather than once for each pin. The committed abstract gives VDD
and VSS one port each with 13 M7 rectangles. The trial gave each strap a
port of its own, built the top again on that abstract and ran power and
ir. It read 4.3571 % and 5.5826 % again, at the same node, so the
solver's lumping does not follow the abstract's ports. The committed
abstract was not changed, and the item stays a tool limit in
signoff/pending, with the project's mesh drop in its place.

::

    fail drop/VDD: 4.3571 % (at most 1), 30.5 mV at u_stch (74.088, 101.304)
    fail drop/VSS: 5.5826 % (at most 1), 39.1 mV at u_stch (73.064, 101.304)

6. Stage times
==============

The stage times of full-5 are listed below (runs/release/stage_times_full5.txt).

===============================  =========
Part                             Time (s)
===============================  =========
synthesis                        141
floorplan                        9
placement                        457
clock tree                       706
global route                     415
detailed route                   2,224
ECO stage, one round             1,929
final stage and GDS              142
views (LEF, SS, TT, FF)          159
sign-off of ouzel_stch           735
integration level, flow          61
flat timing, four sessions       124
===============================  =========

7. Not run or not checked
=========================

* The ECO stage's second round did not run in full-5. At 31ecd5d it is
  started from the first round's session, which held 28 GB during its
  detailed route. The machine has 47 GB, so the second round's own
  detailed route may not fit beside it. After 1.0, make starts the second
  round in a session of its own once the first has ended. Its entry was
  tried on a copy of full-5's first-round database with ``ECO_ROUND=2``:
  it read +3.1 ps and +8.7 ps of hold, found nothing to repair and
  copied the database in 106 s of extraction and timing.
* The drc check ran the kit's deck on 56 of the die's 280 windows, as the
  command draws them, and does not judge 21,539 markers in 14 rules that
  stock blocks also break.
* Every timing, power and drop figure rests on the typical-only fakeram
  Liberty with the 10 % derate, so it is an estimate.
* The placement is not repeatable (section 8), so a clean checkout may
  end a few ps away from full-5.

8. Placement repetition (full-6)
================================

full-6 is ``make signoff`` from a clean checkout of acd4fbe, which
changes only how the ECO stage's second round is started. It failed in
the ECO stage (section 9). Its placement differs from full-5's in the
orientation of three pass-through flip-flops, the same two as in rep-1 and
one more, with every cell in the same place and the same placement slack
(+20.9 / +11.6 ps). The tree then inserted 385 hold buffers where full-5
inserted 393.

::

    full-5  u_passthru.passthru_s1_data\[162\]_reg 4212 32130 MX SDFHx1_ASAP7_75t_L
    full-6  u_passthru.passthru_s1_data\[162\]_reg 4212 32130 R180 SDFHx1_ASAP7_75t_L
    full-5  u_passthru.passthru_s1_data\[163\]_reg 4104 32670 R180 SDFHx1_ASAP7_75t_L
    full-6  u_passthru.passthru_s1_data\[163\]_reg 4104 32670 MX SDFHx1_ASAP7_75t_L
    full-5  u_passthru.passthru_s2_data\[49\]_reg 129006 22950 R180 SDFHx1_ASAP7_75t_L
    full-6  u_passthru.passthru_s2_data\[49\]_reg 129006 22950 MX SDFHx1_ASAP7_75t_L

The orientations come from ``optimize_mirroring`` at the end of the
placement stage. It orders the nets by their wire length alone, from a
table keyed by the nets' addresses, so nets of equal length are taken in
an order that changes from one process to the next, and the greedy
mirroring follows that order. The OpenROAD pull request "dpl: make
optimize_mirroring deterministic" describes this and breaks the ties by
net id. The installed OpenROAD behaves as before that change; its source
was not read. All three flip-flops are in the pass-through, whose many
nets of the same shape make ties likely. The flow was not changed for it
here. Running the stage with
address randomisation off, or without ``optimize_mirroring``, would make
it repeat, and either changes the layout, so it needs a run of its own.

9. ECO stage of full-6
======================

The different orientations carried through. full-6's detailed route
needed three stubborn-tile passes more than full-5's to clear its last two
spacing markers (2,976 s against 2,224 s), and its ECO stage started
from -11.4 ps of setup at SS (TNS -42.1 ps) where full-5's started from
-7.9 ps. The first round changed 122 cells and rerouted 359 nets, and
ended worse, at -30.3 ps (TNS -104.1 ps, 21 endpoints). Its worst path
runs through a buffer that the repair cloned, clone11850, whose stage
takes 213 ps for a load of 8 fF, so its wire is long: the repair judged
the clone on the old parasitics, and the clone's legal place or its new
route is far from its loads. This was read from the path only, and the
clone's place and wire were not inspected.

::

    4    8.0   45.5  213.3  828.2 v clone11850/Y (BUFx4_ASAP7_75t_R)
                             -30.3   slack (VIOLATED)

The second round then started in a session of its own, as acd4fbe
intends, and read the same -30.3 ps. Its repair_timing stopped at once
with RSZ-0074 on a net of the first round's database, whose global-route
guides no longer match its wires, and make stopped with status 2 at
136 minutes.

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_cache0.cache_d_pf_row_a\[15\]_reg/QN' and net '_002689_' at grid (59565, 100605): found route to 1 pins, expected 3
    make: *** [Makefile:137: build/ouzel_stch/5_3_eco.odb] Error 1

Three things follow and are open. A clean checkout of 1.0 need not
reproduce full-5, because its first ECO round is the same and can end as
full-6's did. The repair lets gate cloning place new drivers without
judging their new wires. The second round needs global-route guides that
match the first round's wires, for example from a global route of the
whole database ahead of its repair. None of these was tried in this
session.
