.. ===========================================================================
.. synthesis_repeat.rst   Repeatable synthesis and slow clock gate enables
.. ===========================================================================

==================================================
Repeatable synthesis and slow clock gate enables
==================================================

Run full-13 was ``make signoff`` from a clean checkout of e3215f0, the
commit after head-2, at 12 threads. Its flow files equal those of
release 1.1 but for the ECO and views stages, so it was expected to build
full-10's layout again. It stopped before the detailed route after 1,909
s::

    Error: route.tcl, 111 route.tcl: stopped before detailed routing, setup
    WNS -75.6 ps (floor -50) and hold WNS 8.3 ps (floor -5)

This record covers the two causes, the changes that followed and run
full-14 on them.

1. Synthesis moved with the checkout
====================================

full-13's synth.inputs equal full-10's, hash for hash, yet its netlist
differs. The synthesis logs agree up to the technology mapping, where the
order of the techmap templates and then ABC's result change. Further
syntheses of the same files gave the results below (abc_summary.txt).

===========================  ===================  =========  ==========  ==========
Run                          Checkout path        ABC gates  ABC delay   synth.v
===========================  ===================  =========  ==========  ==========
full-10 (earlier session)    27 characters        48,515     1,099.4     99064403
full-13                      27 characters        48,643     1,114.3     ecc39d33
syn-1 (FLOW_THREADS=4)       25 characters        48,942     1,061.4     9e83cbc6
syn-2a and syn-2b            24 characters each   48,910     1,070.2     95a281d5
syn-3a (``env -i``)          24 characters        48,417     1,089.1     d1637d97
syn-3b (``env -i``)          33 characters        48,536     1,124.3     ddd7875b
syn-4a and syn-4b (staged)   24 and 33            48,087     1,092.6     2fa55238
full-14 (staged)             27 characters        48,087     1,092.6     2fa55238
===========================  ===================  =========  ==========  ==========

Yosys orders some of its work by memory address. With address
randomization off, as the flow has run it since full-7, the addresses
still move with the length of the working folder's path, with the
environment (syn-2a and syn-2b agree, syn-1 does not) and with the
session. Two checkouts of the same length in one session agree, which is
why full-9 to full-12 repeated each other, and a fixed environment alone
(syn-3) is not enough.

Synthesis now runs through flow/scripts/synth_staged.sh. It copies the
stage's inputs to /tmp/ouzel_stch_synth, runs Yosys there under ``env -i``
with a fixed ``PATH``, ``FLOW_HOME``, ``TMPDIR`` and ``BUILD_DIR``, one run
at a time under a lock, and copies the netlist, ABC files and reports
back. Checkouts of 24, 33 and 27 characters (syn-4a, syn-4b and full-14)
then gave the same netlist, byte for byte. The OpenROAD stages had
already repeated across checkouts and sessions (full-9 to full-12), so no
change was made there.

2. Clock gate enables
=====================

The global route's worst path in full-13 ends at the enable of a tag set
clock gate of lens 1 (grt_path_full13.txt)::

    444.8  444.8   clock network delay (propagated)
    ...    444.8 ^ u_hold.hold_select[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
    ...   1166.3 ^ u_cache1.g_tag[29].u_gate_tag.u_icg/ENA (ICGx1_ASAP7_75t_R)
    293.4 1182.4   clock network delay (propagated)
    -64.6 1090.8   library setup time
                    -75.5   slack (VIOLATED)

The enable comes from the hold select through the tag compare and the
allocation, 639 ps of logic in 23 cells after 83 ps of clock to output,
almost all already SLVT. The gate's
clock pin is reached 151 ps before the launching register, and the RVT
gate asks 64.6 ps of setup. In full-10 the same class closed with +1.1 ps
after the global route, so the class sits at the edge, and a netlist a few
cells different tips it.

Two causes were found in the clock stage (clock_cells_full13.txt,
slack_by_stage.txt).

* The setup repair after the tree swaps threshold voltages, and it took 28
  cells of the built tree to SLVT (11 clkbuf, 15 delaybuf and 2 of the
  stage's balancing buffers), between 4_1_tree.odb and 4_cts.odb. full-10's
  repair had swapped none. The capture clock of the worst gate ran through
  eight of them.
* The gate itself. The kit's ICGx1 needs 57 to 67 ps of setup at SS as RVT
  and 34 to 49 ps as SLVT. The repair cannot choose it, because ``ICG*``
  is on the list of cells the repair may not use, so that no clock gate
  is taken as a replacement cell.

Trial dt-1 ran full-13's clock and global route stages again with every
cell that drives a clock net marked dont-touch before the repair. The
worst slack after the tree's repair went from -88.5 to -51.0 ps and after
the global route's repair from -75.5 to -44.2 ps, with the tag set gates
still the worst endpoints. An OpenROAD session on dt-1's global route
(gate-1) then gave the SLVT gate to each of the 55 clock gates whose
enable had less than 10 ps of slack. The worst slack went from -44.2 to
-16.0 ps and the total from -547.5 to -68.5 ps, while hold at FF went
from +12.0 to +7.4 ps, because the gated registers are clocked a few ps
earlier.

Commit f18d9d6 puts both into the clock stage. After the port register
skew step, every clock gate whose enable has less slack than the stage's
setup margin (10 ps) takes the SLVT cell of its drive, and every cell
that drives a clock net is marked dont-touch, which the route and ECO
stages read from the database. The repairs that follow work around the
tree.

3. full-14
==========

full-14 was ``make signoff`` from a clean checkout of f18d9d6 at 12
threads. Its netlist is the staged one of section 1 (48,087 ABC gates,
57,544 cells with the SRAMs). The clock stage gave 64 of the 91 clock
gates the SLVT cell and kept 1,350 tree cells out of the repair, and the
stages then went as listed below.

==============================  ===========  ==========  ==============
Stage                           Setup (ps)   TNS (ps)    Hold SS / FF
==============================  ===========  ==========  ==============
tree, before repair             -137.8       -11,216.8   -59.4 / -45.5
clock stage                     +8.0         0           +18.4 / +11.7
global route                    -37.7        -2,754.0    +19.0 / -3.0
global route, repaired          -20.5        -122.1      +19.0 / +12.0
detailed route (0 markers)      -11.1        -20.1       +7.7 / +2.9
ECO round 1 (0 markers)         +0.3         0           +24.8 / +11.3
==============================  ===========  ==========  ==============

The global route's worst path was no longer a gate enable but the tile
cache's T stage of lens 0, ``u_project.x2_sy[9]`` to ``cache_t_miss``, the
class of full-2's closure record. The ECO round swapped, sized or moved 140
cells and routed 327 nets again with no marker. The stages took 5,619 s
from synthesis to the GDS.

The block's sign-off of full-14 failed on three checks and passed the 26
others, among them slack (+0.3 ps of setup at SS in func, +11.3 ps of hold
at FF), clocks, electrical, drc and lvs::

    FAIL  grid  fail pins: 2518 supply pins are on no net of their kind
          (global_connect ties cells that were added late):
          clkbuf_4_8__f_u_project.u_gate_x.gclk/VDD, ...
    ERROR ir    the current of clkbuf_4_8__f_u_project.u_gate_x.gclk, ...
          and 1256 more cannot be counted, since their supply pins are on
          no supply net
    FAIL  rebuilt  4292 entries differ from build/ouzel_stch/views/
          ouzel_stch_ss.lib: ...

``global_connect`` leaves a dont-touch cell as it is, so the supply pins
of the 1,259 tree buffers that the clock stage had marked were never
tied. The marking had gone in with f18d9d6 and was not seen at the
global route, where no check reads the supplies. Commit 01b4f77 lifts the
mark in the finish stage while the supplies are tied, and the stage now
stops when any supply pin is left on no net. That check, run on full-14's
final database, stops with ``2518 supply pins are on no net``. The
committed views were full-9's, so rebuilt failed until the views of this
layout were committed. The make run was stopped after the block's
sign-off.

4. head-3
=========

head-3 is full-14's build with the finish stage of 01b4f77 run again
(``make finish``, which found every earlier stage's inputs unchanged). The
stage tied the supplies of the 1,350 dont-touch cells with the rest, and
no supply pin was left on no net. Its final timing equals full-14's (+0.3 ps of setup at
SS, +24.8 ps and +11.3 ps of hold at SS and FF), and ``make views`` wrote
the same LEF and Liberty files as full-14. The LEF equals the committed
one of full-9, and the three Liberty files were committed from this run.

``signoff run signoff/ouzel_stch.toml -j 12 --record`` on it gave::

    SIGNOFF PASS ouzel_stch: 28 passed; not applicable: lock, frozen,
    antenna, levels, faults, record

and wrote runs/signoff.csv, and ``make own-checks`` passed every own
check. The main figures are listed below beside head-2's, which signed
off full-10's layout.

===============================  ========================  ========================
Figure                           head-2                    head-3
===============================  ========================  ========================
setup, func SS / TT / FF (ps)    +9.6 / +125.6 / +179.8    +0.3 / +141.7 / +200.1
hold, SS / FF (ps)               +22.0 / +10.7             +24.8 / +11.3
mean clk arrival, SS (ps)        378.8                     356.0
worst clock-pin slew, TT (ps)    44.0                      45.0
synthesized / placed cells       57,972 / 64,586           57,544 / 64,113
utilization, final               60.6 %                    60.4 %
wire length (um)                 430,268                   426,491
SLVT share                       11.0 %                    10.7 %
static drop in the block         1.37 %                    0.97 %
power (mW)                       97.07                     97.13
===============================  ========================  ========================

The worst static drop moved from a clock buffer of the free tree (9.57 mV
on VDD at ``clkbuf_5_29__f_clk_regs`` in head-2) to a tile bank (6.82 mV at
``u_cache1.u_bank1``), with VSS unchanged at 6.51 mV. The average drop
on VDD is 1.71 mV in both runs. The node voltages of the two sign-off
runs (ir/VDD.voltage.csv) show that head-2's worst node is a hot spot of
one cell: ``clkbuf_5_29__f_clk_regs``, a BUFx16f leaf driver of the free
tree drawing 22.2 uW, stands at the left end of the row at y = 187.65 um,
where the rows meet the SRAM column and their rails are fed from the
right only. Its row read 9.57 mV there against 3.5 to 5.2 mV in the rows
above and below. In head-3 the leaf drivers were placed again by the new
clock stage, and the one in that corner (``clkbuf_5_21__f_clk_regs``,
18.8 uW) stands on the top row at y = 190.89 um, which reads 6.75 mV,
while the row at y = 187.65 um reads 5.2 mV. The worst figure of the
block thus follows where the tree's largest leaf drivers land at the row
ends beside the SRAM column; the grid and the total current did not
change.

``make signoff`` of f3a5f19, which commits these views and the record, on
the same build then gave SIGNOFF PASS of ouzel_stch with 29 checks, record
among them, and every own check passed again.

The setup margin at SS is thin. The worst path is again a tag set gate
enable, ``u_cache0.cache_d_pf_row_a[15]`` to ``u_cache0.g_tag[19]``, with
+0.3 ps, and the worst arithmetic stage is bilinear B1 with +9.7 ps.

The layout picture runs/final.png is head-3's
build/ouzel_stch/reports/final.png, scaled to 600 pixels wide with 256
colours by ImageMagick's ``convert``. The excerpts of this record are in
runs/synthesis_repeat/: the block's sign-off of full-14 and head-3, the
own checks of head-3, and the integration level's sign-off, port margins
and flat timing below.

5. Integration level on the new views
=====================================

In the same ``make signoff``, the integration level was built again on the
committed views of head-3 (run top-12). Its sign-off passed 26 checks,
levels among them, left ir open on its listed tool limit (4.34 % and
5.56 %, as before) and failed record alone::

    FAIL  record  17 of 18 items passed
          fail setup_slack_ns: 0.016738, recorded as 0.03494 (within 0.0178)

The recorded figure was top-9's, on full-9's views. The worst setup slack
moved from ``desc_valid`` (+34.9 ps) to ``m_axi_rresp[1]`` (+16.7 ps), and
the worst hold slack is +30.3 ps at FF on ``apb_pwdata[22]``
(port_margins_top12.txt). The project's mesh drop read 0.271 % and 0.278 %
as before, and flat-11 found all 28 comparisons within their bounds
(flat_timing_flat11.txt). ``make signoff`` exited with status 2, because
the top's sign-off failed.

The top's sign-off was then run again with ``--record`` on the same build
(top-13, signoff_top13.txt)::

    SIGNOFF OPEN ouzel_top (not signed off): 26 passed; open: ir; not
    applicable: lock, frozen, antenna, rebuilt, goals, faults, record

and its rows of runs/signoff.csv now hold the figures of this layout.

6. CI
=====

``.ci/run`` on a clean clone of 2d807d9 with an empty ``HOME`` (run ci-7),
held to three cores beside full-14's detailed route, passed in 1,108 s.
Its flow through global placement used the staged synthesis. ci-8 did the
same on a clean clone of 7549493, which holds head-3's views and record,
and passed in 1,100 s beside full-15's detailed route.
ci-9 did the same on a clean clone of f5e57e7, which records full-16,
and passed in 1,094 s beside path-1's detailed route and ECO stage.

7. full-15
==========

full-15 is ``make signoff`` from a clean checkout of f3a5f19 at 12
threads, in a checkout of another name but the same path length as
full-14's. Its netlist and every stage database from the floorplan to the
ECO stage are byte-identical to full-14's, and its final database, DEF and
netlist to head-3's. The views it wrote equal the committed ones, byte
for byte. The stages took 6,279 s beside ci-8.

Its sign-off of ouzel_stch gave (signoff_full15.txt)::

    SIGNOFF PASS ouzel_stch: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults

with every figure of the report equal to head-3's but the RTL simulation's
run time, and every own check passed with head-3's lines. The
integration level's flow was in its global route when the session ended,
which stopped the run, so full-15 has no sign-off of the integration
level and no flat timing, and is not a whole clean-checkout run of both
levels. full-16 below is.

8. full-16
==========

full-16 is ``make signoff`` from a clean checkout of 17ab80e at 12
threads, in a checkout whose path has full-15's length. 17ab80e differs
from f3a5f19 only in records: the README, the integration notes, the
review table, runs/ and the pending list, with runs/signoff.csv holding
top-13's rows of the integration level. The run took 7,590 s from
synthesis to the flat timing, with path-1 (section 9) beside it, and
``make`` exited with status 0.

Its netlist and every stage database from the floorplan to the ECO
stage, and its final database, DEF and netlist, are byte-identical to
full-15's (``cmp``). The GDS differs only in the dates of its library
and structure headers (182 records), and the SPEF views only in their
``*DATE`` line. The LEF, the three Liberty files, the netlist and the
SDCs of the views equal the committed ones byte for byte, and the layout
picture equals head-3's.

Its sign-off of ouzel_stch gave (signoff_full16.txt)::

    SIGNOFF PASS ouzel_stch: 29 passed; not applicable: lock, frozen,
    antenna, levels, faults

and every figure of its report equals head-3's but the RTL simulation's
run time (15.4 s against 12.2 s). Every own check passed with head-3's
lines (own_checks_head3.txt): the stage table, register fanout (44),
SLVT share (10.7 %), utilization and outline, the clock report (2,116
port registers within 30 ps), scan shift through all 8 chains and the
four-state reset simulation.

The integration level was then built on the committed views (run
top-14) and signed off (signoff_top14.txt)::

    SIGNOFF OPEN ouzel_top (not signed off): 27 passed; open: ir; not
    applicable: lock, frozen, antenna, rebuilt, goals, faults

Record now passes with the rows that top-13 wrote, and ir stays open on
its listed tool limit with the same figures as top-12, 4.34 % on VDD and
5.56 % on VSS, with signoff 1.6d. Every figure of the top's report
equals top-12's but the RTL simulation's run time. The project's mesh
drop read 0.271 % and 0.278 %, and the flat timing of both levels
(run flat-12) found all 28 comparisons within their bounds, with the
lines of flat-11.

The command refuses ``--record`` together with ``--release``, and
``make signoff`` runs neither, so the release bars had a run of their
own on full-16's build, ``signoff run signoff/ouzel_stch.toml --release
-j 6 --out build/signoff/ouzel_stch_release``. It gave SIGNOFF PASS with
29 checks passed, record among them, and the report marked as a release
(signoff_full16_release.txt). Three more draws of the drc check on the
same build, ``--only drc --seed N -j 2`` with N of 1, 2 and 3, each with
its own ``--out``, passed as well, each on 56 of the die's 280 windows
with 0 markers in the judged rules. Which windows the draws share was
not counted.

full-16 is thus the first whole clean-checkout run of both levels on
this layout: ouzel_stch signs off with SIGNOFF PASS, with the release
bars too, and ouzel_top is open only on the listed tool limit of its ir
check. Release 1.2 is a tag on the commit that records it.

9. Stages at another path length
================================

Section 1 showed that Yosys's netlist moved with the checkout's path, and
full-14 and full-15 were made in checkouts whose paths have the same
length (27 characters), so they did not show whether the OpenROAD stages
move with it. Run path-1 took a clean checkout
of f3a5f19 at a path of 56 characters, gave it full-15's synthesized
netlist (which section 1 shows to be the same at any path) and ran
``make`` of the stages from the floorplan to the finish at 12 threads,
beside full-16 and ci-9. Each of
2_floorplan.odb, 3_1_global.odb, 3_place.odb, 4_1_tree.odb, 4_cts.odb,
5_1_grt.odb, 5_2_route.odb and 5_3_eco.odb, and the final database, DEF
and netlist, is byte-identical to full-15's (``cmp``), and the final SPEF
differs only in its ``*DATE`` line. Its ECO summary gives full-15's
figures (+0.3 ps of setup at SS, +24.8 ps and +11.3 ps of hold at SS and
FF, 0 detailed-route markers). The detailed route took 2,444 s and the
ECO stage 1,742 s. The GDS, the views and sign-off were not run at
that path.
