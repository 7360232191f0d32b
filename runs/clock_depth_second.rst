.. ===========================================================================
.. clock_depth_second.rst   The ECO route in a session of its own (eco-1)
.. ===========================================================================

=================================================
The ECO route in a session of its own, and tree-4
=================================================

Run full-11 built the clock stage of tree-4 from a clean checkout and
stopped in its ECO stage with 562 detailed-route markers
(clock_depth.rst, section 3), so the fourth attempt at the clock tree's
depth was never signed off. This record finds why the ECO route did not
close, changes the ECO stage, and takes full-11's routed database through
the changed stage and the rest of the flow to sign-off (run eco-1, the
fifth attempt at the depth). It then checks the changed ECO stage on
release 1.1's layout (eco-2). The excerpts named below are in
runs/clock_depth_second/.

1. The ECO route of full-11
===========================

In full-11 the ECO round's detailed route stopped in its third pass with
DRT-1231 on ``u_hold.hold_copy[39]_reg/SE``, a pin of a kept scan-enable
net beside a new hold buffer. The stage removed that net's wire and called
the router again in the same session, as it was written to. That second
route began with 562 violations before its first pass had reached a
worker (the first route's count when it stopped) and held 562 through 35
passes, most of them spacing between clock nets and the M1 and M2 rails
(eco_log_eco1.txt). A route that begins on a saved database begins with
none.

2. The change
=============

flow/ouzel_stch/eco.tcl saves the round's database after its incremental
global route, with the guides, and runs the detailed route in an OpenROAD
session of its own on that database. A route that stops with DRT-1231
lists the pins it names and exits; the round removes those nets' wires in
its own session, saves the database again and starts a new route session,
up to three. The routed database is written by the route session, and the
round reads its extracted parasitics for the figures after it, since the
route changes no cell. The netlist and the round's repair are unchanged.

3. eco-1
========

eco-1 runs the changed ECO stage (eco.tcl of 5e0c574) on a copy of
full-11's build at 12 threads, then the flow to GDS, the views, the
block's sign-off at 3 threads and the own checks, with the flow files of
6d2d731 (tree-4's clock stage) and the present views.tcl. Its stages up
to the detailed route are full-11's. full-12, a clean checkout of the
same flow files on a side branch, repeated full-11's routed database
byte for byte and was stopped in its ECO stage once eco-1's sign-off had
decided against the tree.

The first round stopped on the same pin in the same pass. The new route
session began from no violations and ended with none after eight passes,
and the second round closed the setup miss that the first left
(eco_summary_eco1.txt):

=============================  ============  ============  ============
Figure at SS                   full-11       eco-1, 1      eco-1, 2
=============================  ============  ============  ============
setup before the round         -6.6 ps       -6.6 ps       -0.6 ps
hold at FF before the round    -2.2 ps       -2.2 ps       +9.5 ps
expected after the repair      +10.1 ps      +10.1 ps      +10.2 ps
setup after the round          -3.0 ps       -0.6 ps       +5.8 ps
hold at SS / FF after          +12.2 / +11.5 +12.2 / +9.5  +12.4 / +11.7
cells changed, nets rerouted   148, 370      148, 371      25, 104
detailed-route markers         562           0             0
=============================  ============  ============  ============

4. Sign-off of eco-1 against full-10
====================================

The block's sign-off of eco-1 passed every check but record, with the
views of eco-1 in place of the committed ones (signoff_eco1.txt). record
failed on the wire length, 440,317 um against the 430,268 um that full-9
recorded, beyond its 2 % band. Every own check passed. The figures below
are from the two sign-off reports and from clock_report_full10_eco1.txt
and clock_depth_full10_eco1.txt (``make clock-depth``).

=======================================  ==============  ==============
Figure                                   full-10         eco-1
=======================================  ==============  ==============
setup at SS                              +9.6 ps         +5.8 ps
hold at SS / TT / FF                     +22.0 / +16.4   +12.4 / +13.8
                                         / +10.7 ps      / +11.7 ps
mean clk arrival at SS / TT / FF         378.8 / 277.9   364.7 / 277.5
                                         / 222.5 ps      / 228.3 ps
clk register latency at SS               327.2 to        299.0 to
                                         441.1 ps        486.5 ps
clock skew (sign-off figure)             52.3 ps         125.0 ps
clk flip-flops 12 or more cells deep     3,430           5,002
placed cells                             64,586          65,349
wire length                              430,268 um      440,317 um
power on the workload run                97.22 mW        97.89 mW
clock power                              9.28 mW         9.89 mW
IR drop                                  1.37 %          1.38 %
=======================================  ==============  ==============

At sign-off the tree of tree-4 brings the mean arrival at SS down by
14.1 ps, not by the 41 to 43 ps that its global route showed, and raises
it by 5.9 ps at FF. Its BUFx2 balance chains pad the early groups by
more cells than the builder's delay buffers did, so more flip-flops sit
deep, the spread between the earliest and the latest register grows from
113.9 to 187.5 ps, and the clock's wire and power grow. Setup keeps
3.7 ps less margin. The depth at SS falls a little, and the skew, the
margin and the power all get worse, so the clock stage of release 1.1
stays. The fifth attempt is listed with the others.

5. The ECO stage on release 1.1's layout
========================================

The changed ECO stage is kept, since without it a DRT-1231 in any later
round ends the stage with markers. eco-2 runs it (eco.tcl of 5e0c574) on
a copy of full-10's build, release 1.1's flow at 12 threads, whose route
never stopped. Its round repaired and routed as full-10's did, 174 cells
and 380 nets, with the same passes of the detailed route (1,578, 580, 529,
5 and 0 violations) and the same figures, +9.6 ps of setup and +22.0 /
+11.6 ps of hold at SS / FF, and it wrote a 5_3_eco.odb byte-identical
to full-10's (the extracted SPEF differs only in its date line). The flow
of 5e0c574 therefore builds release 1.1's layout.

head-2 is ``make signoff`` of 5e0c574 on a copy of head-1's build at 12
threads. make ran the ECO stage again, since its script changed, and it
wrote the same 5_3_eco.odb as eco-2, so the final database stayed
full-10's. The views were written again with the reset arcs of
runs/reset_arcs.rst and equal the committed ones. The block's sign-off gave
SIGNOFF PASS with 29 checks, rebuilt and record among them, every figure
equal to head-1's but the RTL simulation time (17.0 s against 13.0 s),
and every own check passed (signoff_head2.txt). The integration level's
sign-off in the same run (top-11) gave SIGNOFF OPEN on its listed ir item
alone, with top-10's figures, and flat timing (flat-10) found all 28
comparisons within their bounds. ``make signoff`` exited zero.

``.ci/run`` on a clean clone of 161a72d, the commit that records these
runs, with an empty HOME passed in 869 s (14.5 minutes), on an otherwise
idle machine.

6. Runs
=======

==========  ==========================================================
Run         What ran
==========  ==========================================================
eco-1       the ECO stage of 5e0c574 on full-11's routed database, two
            rounds, then finish, GDS, views, the block's sign-off and
            the own checks with the flow files of 6d2d731; the top's
            sign-off was stopped, since the block's decided the outcome
full-12     clean checkout of the tree-4 flow files with 5e0c574's
            eco.tcl, stopped in its ECO stage
eco-2       the ECO stage of 5e0c574 on full-10's routed database
head-2      ``make signoff`` of 5e0c574 on a copy of head-1's build,
            with top-11 and flat-10
==========  ==========================================================
