.. ===========================================================================
.. release_second.rst   Clock stage fix, full-9, full-10 and release 1.1
.. ===========================================================================

================================================
Clock stage fix, full-9, full-10 and release 1.1
================================================

full-7 passed every sign-off check of ouzel_stch but one: a register that
the tree builder left on an upper net of its gated clock had 76.9 ps of
clock slew at TT against 60 ps (repeatable.rst, section 5). This record
covers the fix in the clock stage, run full-9 that built the block from a
clean checkout with it, the sign-off of both levels on full-9, run
full-10 that repeated it from a clean checkout of the recorded commit,
and release 1.1. The excerpts named below are in runs/release_second/.

1. Registers on upper tree nets
===============================

In full-7's 4_1_tree.odb, after ``clock_tree_synthesis``, one net of the
tree drove both clock buffers and a flip-flop:
``clknet_1_1__leaf_u_cache0.d_clk``, whose BUFx16f driver feeds 15 leaf
buffers and ``u_cache0.cache_d_p00[5]_reg``. The other 203 sinks of
``u_cache0.d_clk`` hang on leaf nets. The other nets of the tree that mix
buffers and sinks carry clock gates, whose place at the top of their own
trees is intended. The same listing of full-7's 4_cts.odb and 5_3_eco.odb
gave the same register on the same net, so the slew was set in the tree
stage and not by routing.

Commit 1619b23 adds a step to flow/ouzel_stch/clock.tcl right after
``clock_tree_synthesis``. Any flip-flop on a net driven by a clock buffer
that also drives other buffers moves to the nearest of those buffers
whose own net drives registers. The register then has the depth of its
siblings and the slew of a leaf net. Clock gates are not moved. A trial
of the changed stage on full-7's placement (``FLOW_STOP=tree``) moved the
one register, 11.7 um, to ``clknet_leaf_6_u_cache0.d_clk``. The stage's
other messages up to its first gate-balancing round matched full-7's.

2. full-9
=========

full-9 is ``make build/ouzel_stch/final.gds`` from a clean checkout of
1619b23 at 12 threads. Its synthesized netlist, floorplan and
3_place.odb are byte-identical to full-7's, as the flow repeats
(repeatable.rst, section 4). The clock stage moved the one register as in
the trial, and the stages after it gave:

=============================  ==================  ==================
Worst slack at SS              full-7              full-9
=============================  ==================  ==================
after the clock stage          +3.8 ps             +8.0 ps
global route, repaired         +2.6 ps             -0.4 ps
detailed route, before ECO     -17.7 ps            -5.8 ps
after the ECO stage            +4.8 ps             +9.6 ps
hold at SS / FF after ECO      +24.9 / +10.2 ps    +22.0 / +11.6 ps
detailed-route DRC markers     0                   0
=============================  ==================  ==================

The ECO stage ran one round (eco_summary_full9.txt). Its setup repair
resized 16 cells (11 threshold-voltage swaps, 5 sizes up) and expected
+10.0 ps at SS. The hold repair put in 158 buffers at FF to reach its
12 ps margin, and the electrical repair one buffer for a slew violation.
The round changed 174 cells and routed 380 nets again, and measured
+9.6 ps after the detailed route. The whole make took 5,391 s
(stage_times_full9.txt).

3. Sign-off of full-9
=====================

``make views`` and ``signoff run signoff/ouzel_stch.toml`` on the same
checkout, still at 1619b23 with full-7's Liberty committed, gave SIGNOFF
FAIL with 27 checks passed (signoff_full9_1619b23.txt). rebuilt failed,
because the rebuilt Liberty differs from the committed one, and clocks
failed only on its pending row, under which nothing failed any more. The
slew item reads::

    pass slew/func/TT: 44.037 ps (at most 60), u_cache1.cache_t_first_reg/CLK; 0 of 8963 pins over

Commit 604be89 takes full-9's Liberty at SS, TT and FF into views/ and
the block's mean register arrival into views/ouzel_stch_clock.json
(``make views-clock CLOCK_RUN=full-9``), and removes the clock-slew row
from signoff/pending. full-9's LEF equals the committed one. The checkout
was then moved to 604be89, which differs from 1619b23 only in those four
files and signoff/pending, none of them an input of a flow stage, and
``make signoff`` ran there. It rebuilt no stage: the views were written
again from final.odb, and every check and both levels ran.

The block's sign-off gave SIGNOFF PASS with 29 checks passed, in func and
shift at SS, TT and FF, with rebuilt and record passing
(signoff_full9.txt). Lock is not applicable in a checkout outside the
project folder; ``signoff run ... --only lock`` in the project folder
passed for both levels at 604be89. Every own check passed on the routed
database (own_checks_full9.txt). The per-stage timing table and the
register fanout report of the hand-off are stage_table_full9.txt and
register_fanout_full9.txt.

=============================  ==========================  ==========================
Figure                         full-7                      full-9
=============================  ==========================  ==========================
setup WNS at SS / TT / FF      +4.8 / +125.1 / +181.1 ps   +9.6 / +125.6 / +179.8 ps
hold WNS at SS / TT / FF       +24.9 / +17.7 / +10.2 ps    +22.0 / +16.4 / +10.7 ps
worst clock-pin slew at TT     76.9 ps                     44.0 ps
worst port register skew, SS   -15.0 ps                    -14.4 ps
mean clk arrival at SS         374.4 ps                    378.8 ps
placed cells                   64,558                      64,586
utilization                    60.6 %                      60.6 %
SLVT share                     11.0 %                      11.0 %
lowest stage slack             cache T +5.1 ps             bilinear B1 +9.6 ps
highest stage share            project X2 92.5 %           project X2 92.5 %
static IR drop                 1.37 %                      1.37 %
power                          97.2 mW                     97.2 mW
=============================  ==========================  ==========================

The function figures (rate 608 pixels per 1,000 cycles, latency 25
cycles, pass-through 2 cycles, coverage 99.65 % of lines and 99.48 % of
branches, mutants 29 of 30 and 19 of 20 control) are those of full-7,
since neither the RTL nor the bench changed.

After ``make signoff``, the same build was signed off once more with
``--record -j 4 --out build/signoff/ouzel_stch_record``. It gave SIGNOFF
PASS with 28 checks passed and record not applicable, and wrote
runs/signoff.csv: five figures of ouzel_stch moved from full-5's (setup
and hold slack, power, cell area and wire length), and those of ouzel_top
stayed as top-3 wrote them. The command refuses ``--record`` together
with ``--release``, so the release bars had a run of their own after it,
``--release -j 4 --out build/signoff/ouzel_stch_release`` on the same
build against that file: SIGNOFF PASS with 29 checks passed, record among
them, and the report marked as a release (signoff_full9_release.txt).

``.ci/run`` with an empty ``HOME`` on a clean clone of 604be89 passed in
829 s, beside the ``--record`` run.

The drc check runs the deck on 56 of the die's 280 windows of each draw.
Three more draws on full-9's build, ``--only drc --seed N -j 2`` with N
of 1, 2 and 3, each with its own ``--out``, passed as well: 0 markers in
the judged rules in each. Which windows the draws share was not
counted.

4. top-6 and flat-6
===================

top-6 is the integration level built by the same ``make signoff`` on
full-9's views and signed off on full-9's block report. It gave SIGNOFF
OPEN: 27 checks passed, and ir is open under its listed tool limit
(signoff_top6.txt). Levels passed, on the block's passing run of the
same GDS and RTL. The drop solver still reads 4.34 % on VDD and 5.56 %
on VSS with signoff 1.6d, at the block's centre, as in top-5; the
project's mesh drop reads 0.271 % and 0.278 % against the top's 1.0 %.
Port margins through the ring are +34.9 ps of setup at SS on
``desc_valid`` and +30.2 ps of hold at FF on ``apb_pwdata[11]``
(port_margins_top6.txt). The top draws 97.8 mW.

flat-6, ``make flat-timing`` in the same run, passed 24 of 28
comparisons (flat_timing_flat6.txt). Register-to-register slack equals
the block's sign-off within 3.2 ps, and ports agree
with the top within the ring's delay. The four reset comparisons differ
by 0.19 to 0.30 ns as in flat-5, since the top's sign-off times ``rst_n``
against the Liberty arc, which carries the block's clock latency, and the
flat netlist times the synchronizer's SETN; the item stays listed. ``make
signoff`` therefore exited non-zero.

5. full-10 and release 1.1
==========================

full-10 is ``make signoff`` from a clean checkout of 1b5e21d in an empty
build folder at 12 threads, both levels and every own check included. Its
flow inputs and views are those of 604be89. Its synthesized netlist,
placement, clock tree, global and detailed routes, ECO database, final
database, DEF and netlist are byte-identical to full-9's. Its SPEF
differs only in the date line, and its GDS only in the stream's time
stamps: KLayout's layout comparison finds the two layouts identical. The
whole make took 7,163 s (stage_times_full10.txt).

Its sign-off of ouzel_stch gave SIGNOFF PASS with 29 checks passed,
rebuilt and record among them (signoff_full10.txt), and every figure of
its report equals full-9's but the RTL simulation's run time. Every own
check passed with full-9's lines (own_checks_full10.txt). top-7, its
integration level, gave SIGNOFF OPEN with 27 checks passed and ir open
under its listed tool limit, as top-6 (signoff_top7.txt). Its final
database and port margins equal top-6's, and so does every figure of its
report but the RTL simulation's run time. flat-7 gave the report of
flat-6 line for line, 24 of 28 comparisons with the reset listed, so
``make signoff`` exited non-zero. A run with the release bars on
full-10's build, ``--release -j 6 --out
build/signoff/ouzel_stch_release``, gave SIGNOFF PASS with 29 checks
passed and the report marked as a release
(signoff_full10_release.txt).

Release 1.1 is a tag on the commit that records full-10. The commits
after 1b5e21d change only the README, doc/ and the run records under
runs/, and not runs/signoff.csv.
