.. ===========================================================================
.. clock_power.rst   Clock network rebuilt for power, release 1.3
.. ===========================================================================

======================================
Clock network rebuilt for power
======================================

Release 1.2 takes 97.13 mW on the workload at the typical corner, and
its logic (sign-off power less the SRAMs) takes 25.69 mW, of which the
clock network draws 9.39 mW. Its tree holds 1,258 buffers, mostly BUFx12
and BUFx16f, with 9.6 flip-flops on each of its 933 leaves
(clock_inventory_full16.txt). This record covers the rebuild of the
network against the budget of the specification (section 6.4), the trials
that decided it, the trims of the routed tree in the ECO stage (dev-2),
and the clean-clone run full-18 of the release candidate. The excerpts
named below are in runs/clock_power/.

1. Trials of the tree builder
=============================

The trials ran the tree builder alone on full-16's 3_place.odb and took
the workload power of the result with flow/scripts/power_estimate.tcl,
which applies the pin activity of full-16's sign-off simulation to a stage
database at TT. On full-16's own 4_cts.odb the script reads 25.59 mW
against sign-off's 25.69 mW, and on its 5_1_grt.odb 26.21 mW. The figures
below are from the built tree before splits, balance and hold repair, so
they carry no hold cells.

====================================================  ==========
Builder settings (leaves of up to 24 within 30 um)    Logic (mW)
====================================================  ==========
BUFx12 tree, BUFx16f root, BUFx6f leaves (tree-5)     21.88
the same with BUFx4f leaves                           21.15
BUFx6f root and tree, BUFx6f leaves                   20.73
BUFx8 root and tree, BUFx6f leaves                    20.79
BUFx6f root and tree, leaves of up to 30              20.56
====================================================  ==========

The builder clusters only nets of more than 200 sinks. Below that it
draws its own tree down to 15 sinks a net with its root buffer, so with a
BUFx16f root 240 leaves of the small gated groups (about 8 flip-flops
each) were BUFx16f. A BUFx6f root and tree buffer gives every leaf the
BUFx6f. Leaves of up to 30 saved 0.17 mW more, but most of them exceed the
45 ps cap and are split again, so 24 stays.

2. Balance of the gated groups
==============================

With the new tree the builder's own latency balance left the gated groups
between 65 ps early and 43 ps late of the free tree at SS (tree-7). The
late ones are the 64 tag groups, each behind one to six of the builder's
delay buffers. The release 1.2 balance only delays early groups, by one
BUFx2 at a time (about 18 ps at SS), so it could not reach them.

The clock stage now runs in two sessions. The first builds the tree and
lifts each late gate past as many buffers of its branch as make its group
early (90 levels lifted and 20 buffers removed in tree-8). The second
splits slow leaves, delays every early group by a delay cell that it steps
through eight cells of 20 to 40 ps until the group lies within 5 ps at SS
and FF, gives a late group's gate a faster threshold voltage, and trims
the threshold voltage of a group's leaf buffers where a whole cell is too
coarse.

Reconnecting existing pins in a session whose parasitics were estimated
stopped the next estimate with EST-0104 (tree-7, tree-9)::

    [ERROR EST-0104] inconsistent parasitics state
    Error: clock.tcl, 430 EST-0104

so the lift ends the first session, and the balance edits the database
alone and legalizes before each estimate.

=============================  ============  ===========  ===========
Trial (full-16's placement)    Outside 5 ps  Worst SS     Worst FF
=============================  ============  ===========  ===========
tree-8, delay cells only       66 of 91      +16.3 ps     +8.5 ps
tree-10, stepped cells         46 of 91      +8.8 ps      +8.0 ps
tree-11, trim of subtrees      21 of 91      +30.5 ps     +16.3 ps
tree-12, trim of leaves        29 of 91      -10.6 ps     +9.7 ps
=============================  ============  ===========  ===========

The trim of whole subtrees moved a large group by one threshold step at
every level (u_project.step_gate[2] to +30.5 ps), so only the leaves are
trimmed. The groups left outside the window are those early at SS and
late at FF (u_project.step_gate[1] at -7.3 / +7.6 ps), which no delay in
front of the gate can correct, and tag groups one step from the window.

3. The rebuilt tree
===================

Run dev-1 is ``make views`` from a clone of fb9ae2f at 12 threads, with
the ECO stage of e665c34, followed by the block's sign-off on its build
(signoff 1.6d, 3 cores). Its views are the ones committed in ff764cd.
The table below compares its tree with release 1.2's (full-16). Cells,
leaves and depth are counted in each final database
(flow/scripts/clock_inventory.tcl and clock_depth.tcl), latency and slack
are sign-off's.

=====================================  ======================  ======================  ======================
Figure                                 full-16 (release 1.2)   dev-1                   dev-2
=====================================  ======================  ======================  ======================
clock buffers                          1,258: 809 BUFx12,      1,001: 931 BUFx6f,      1,001: 931 BUFx6f
                                       411 BUFx16f, 29 BUFx2,  33 BUFx2, 28 BUFx4f,    (465 L, 250 R, 216 SL),
                                       9 other                 9 BUFx12 (SRAMs)        33 BUFx2, 28 BUFx4f,
                                                                                       9 BUFx12 (SRAMs)
leaves, flip-flops a leaf              933, 9.6                672, 13.3 (185 of 24)   672, 13.3 (185 of 24)
median leaf half-perimeter             10.2 um                 17.0 um                 17.0 um
clk levels above the flip-flops        8 to 11                 9 to 15                 9 to 15
mean clk arrival SS / TT / FF          356.0 / 260.2 / 207.9   366.0 / 258.3 / 198.5   369.1 / 260.2 / 199.7
clock skew (sign-off)                  57.0 ps                 56.0 ps                 47.7 ps
worst clock-pin slew at TT             45.0 ps                 45.9 ps                 45.8 ps
port skew clk SS / TT / FF             21.8 ps at SS           31.2 / - / 18.2 ps      27.3 / 18.4 / 15.6 ps
gated groups outside 5 ps              -                       61 of 91, worst +22.4   15 of 91, all at FF,
                                                               ps at SS                worst +7.1 ps
SLVT clock gates                       64                      66                      66
hold cells (HB)                        4,613                   4,301                   4,363
setup SS / TT / FF                     +0.3 / +141.7 / +200.1  +9.9 / +124.7 / +180.2  +7.0 / +122.0 / +177.6
hold SS / TT / FF                      +24.8 / +18.4 / +11.3   +19.6 / +15.6 / +11.3   +13.4 / +14.4 / +10.1
shift setup SS                         +334.1                  +405.6                  +406.0
=====================================  ======================  ======================  ======================

In dev-1 every input capture register met its one-sided limit at SS, but
12 AXI capture registers sat up to 1.2 ps past the 30 ps window
(clock_report_dev1.txt). In dev-2 every port register lies within
+27.3 ps of the mean and every capture register within its limit
(clock_report_dev2.txt, clock_inventory_dev2.txt). Before the limits,
full-16's layout had 105 AXI capture registers earlier than the mean, up
to 9.2 ps (clock_report_full16_fails.txt), which the clock report now
fails. dev-2's tree is dev-1's with 472 and then 51 clock cells at
another threshold voltage (section 9), so its buffer count, leaves and
depth are unchanged.

4. Power
========

The table below splits sign-off's workload power at TT by the parts of
the budget (power/instances.tsv of each run). Leaf buffers are those that
drive flip-flop clock pins, and their switching power charges the clock
pins and the leaf wire.

======================================  ===========  ==========  ==========  ==========
Part (mW)                               full-16      Budget      dev-1       dev-2
======================================  ===========  ==========  ==========  ==========
leaf buffers, internal                  4.05         1.2         1.29        1.27
clock pins and leaf wire                2.43         2.66        2.48        2.48
upper tree and balancing cells          2.81         1.0         1.74        1.74
clock gates                             0.09         -           0.09        0.09
flip-flops                              9.92         +0.33       9.94        9.94
hold cells                              0.45         0.45        0.39        0.39
other logic                             5.94         -           5.92        5.92
logic (power_mw less macro_power_mw)    25.69        22.0        21.85       21.83
power_mw                                97.13        -           93.29       93.27
======================================  ===========  ==========  ==========  ==========

The network draws 5.60 mW against 9.39 mW. The upper tree is over its
budget by 0.7 mW: the builder draws a tree of its own under each of the
91 gates, and the lift and balance add 69 delay cells that run at the full
clock rate. The flip-flops took 0.02 mW of the 0.33 mW that their slower
edges were given, which covers it, and the logic lands 0.15 mW under the
target. In dev-2 the trims took 250 leaf and gate-subtree buffers to RVT
and 216 to SLVT, which saved 0.02 mW in the leaf buffers, so the logic
lands 0.17 mW under the target (clock network 5.58 mW).

5. Worst paths
==============

The worst setup path of dev-1 at SS is again the enable of a tag set
clock gate, now with +9.9 ps (worst_setup_dev1.txt)::

    Startpoint: u_cache1.cache_d_pf_row_a[9]_reg
    Endpoint: u_cache1.g_tag[30].u_gate_tag.u_icg
              0.4068 ^ u_cache1.cache_d_pf_row_a[9]_reg/CLK (SDFHx1_ASAP7_75t_L)
              1.0997   data arrival time
              1.1609 ^ u_cache1.g_tag[30].u_gate_tag.u_icg/CLK (ICGx1_ASAP7_75t_SL)
              0.0099   slack (MET)

The launching register is clocked at 406.8 ps with the late derate and
the gate at 271.9 ps with the early one, so the path loses 135 ps to the
gate's lead and the variation, against 132 ps in release 1.2. The tag
gates sit behind one delay cell each, and their subtree is one BUFx6f, so
the lead is the gate, that buffer and the variation on the common part
of the tree. The worst hold path at FF (+11.3 ps) runs from
``u_sine.sine_i3_last_reg`` to ``u_rotate.rotate_r1_first_reg``
(worst_hold_dev1.txt).

In dev-2 the same gate's enable is again the worst setup path, now from
``u_hold.hold_select[2]_reg`` with +7.0 ps (worst_setup_dev2.txt). The
trims did not touch that gate, which is still clocked at 271.9 ps with
the early derate, and the launching register sits on a free leaf at
389.2 ps::

    Startpoint: u_hold.hold_select[2]_reg
    Endpoint: u_cache1.g_tag[30].u_gate_tag.u_icg
                        0.0373    0.0005    0.3892 ^ u_hold.hold_select[2]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                            1.0900   data arrival time
                        0.0092    0.0001    1.1609 ^ u_cache1.g_tag[30].u_gate_tag.u_icg/CLK (ICGx1_ASAP7_75t_SL)
                                            0.0070   slack (MET)

The worst hold path at FF is the same scan path as in dev-1, with
+10.1 ps (worst_hold_dev2.txt).

6. The netlist changed with setup.tcl
=====================================

setup.tcl, which the synthesis stage reads, took the clock stage's new
settings. Synthesis, which orders some of its work by memory address,
then gave another netlist from the same RTL: 58,339 cells and 13,666 um2
against full-16's 57,544, with the same ABC script and constraints. Every
stage from the floorplan on was built on it, and the comparison of power
above is therefore of two netlists as well as two trees. The logic other
than the clock network and the flip-flops draws 5.92 mW against 5.94 mW,
so the netlist accounts for little of the saving. Keeping the clock
settings out of setup.tcl would have kept full-16's netlist, and is left
for a later change, because it would move the layout of this release.

7. ECO rounds
=============

dev-1's routed database missed setup by 7.8 ps. The first ECO round
expected +10.0 ps and ended at -10.6 ps on one endpoint after its route
(``u_hold.hold_index_select[1]_reg`` to
``u_cache1.cache_t_raw_first[1]_reg``, through a BUFx6f with 62 loads),
and the second round closed at +9.9 ps with 0 markers::

    slack eco_before_round1 ss  setup WNS     -7.8 TNS      -15.6  hold WNS     17.9
    slack eco_after_round1 ss  setup WNS    -10.6 TNS      -10.6  hold WNS     19.8
    slack eco_after_round2 ss  setup WNS      9.9 TNS        0.0  hold WNS     19.6
    slack eco_after_round2 ff  setup WNS    180.6 TNS        0.0  hold WNS     11.3
    eco.tcl: 5_3_eco.odb is 5_3_eco_round2.odb

The ECO stage now counts setup under +0.3 ps as a violation, so that a
routed database between 0 and +0.3 ps also gets its round.

The final layout of dev-1 is below. Its floorplan, macros and pins are
release 1.2's.

.. image:: clock_power/final_dev1.png
   :width: 300

8. Sign-off of dev-1 and run full-17
====================================

The block's sign-off on dev-1's build (signoff 1.6d, 3 cores) passed 28
checks and failed record alone, because power and cell area moved with
the tree (signoff_dev1.txt)::

    FAIL  record       17 of 19 items passed, 0 s
            fail cell_area_um2: 9180.6, recorded as 9386.6 (within 188)
            fail power_mw: 93.287, recorded as 97.131 (within 1.94)
    SIGNOFF FAIL ouzel_stch (not signed off): 28 passed; failed: record;
    not applicable: lock, frozen, antenna, levels, faults

runs/signoff.csv was not renewed with ``--record``, since the clock stage
must change again (section 9). The clone had no lock folder beside it, so
lock was N/A. The own clock report failed on 12 port registers
(clock_report_dev1.txt)::

    port skew clk      ss  worst   +31.2 ps, limit 30 ps
    port registers 2116, outside the limit 12
    capture registers 1067, early 0
    FAIL  clock report: 12 of 2116 port register arrivals are more than 30 ps from the mean

The other own checks passed: stage table, register fanout (44), SLVT
share (10.0 %), utilization and outline, the shift simulation of all 8
chains and the four-state simulation. The integration level on dev-1's
views (top-15, 3 threads) passed 25 checks, among them slack with +33.7 ps
of setup and +29.8 ps of hold (+16.7 and +30.3 ps in top-14), and its ir
item stays open under its tool row (4.16 % and 5.34 %). It failed levels,
because the block's run said FAIL, and record, because its power moved
(93.83 mW against 97.68 mW). The mesh drop reads 0.260 % on VDD and
0.267 % on VSS. Flat timing of both levels (flat-13) found all 28
comparisons within their bounds (flat_timing_flat13.txt).

Run full-17 is ``make signoff`` from a clean clone of ff764cd at 12
threads, in a folder beside the locked limits. Its netlist and its
databases up to 4_cts.odb are byte-identical to dev-1's. Its 5_1_grt.odb
differs from dev-1's in 384,617 bytes of the same file size, with the same
wire length and slack at every step of the global route, and the stage
that differs is not yet explained. At its pace the run could not finish
before the session's end, so it was stopped during its detailed route,
which freed the cores for a CI run and for the integration level on
dev-1's views. Release 1.3 therefore has no clean-clone run.

9. Clock trims on the routed tree (dev-2)
=========================================

dev-1 missed two of the tree's rules only after routing, while the clock
stage had held both on placement estimates. The cause is the leaf wire:
the tag groups of lens 1 run along the pin channel, where their routed
wire is longer and lower than the estimate, and most other groups came
out early against the free tree. A balance on global-route parasitics
would still miss the detailed route's wire, so the ECO stage now trims
the tree again on the extracted parasitics of the routed database
(commits 7ae9907 and 37aec46, specification section 5.5). It swaps the
threshold voltage of clock cells in place. The kit's R, L and SL masters
of a cell draw the same pins and obstructions, so no clock wire is
rerouted. A group steps its deepest buffers first, then each level above,
then its gate when late, then the delay cells in front of the gate, and
last a shared cell above several gates whose sinks are all gates. A step
that leaves its group no closer is undone. A port register later than
28 ps at either corner takes a faster driver. The tree cells keep their
dont_touch, which each swap lifts and sets again, and the trimmed cells
stay locked while the new hold cells are legalized. A round also runs
when only a clock rule is missed.

On dev-1's final layout the first version of the trims left 26 groups
outside 5 ps, with the tag groups of lens 1 up to +18.7 ps late, since
their own cells were already SLVT. The steps of shared cells above them
took the worst to -9.3 ps at SS and +7.2 ps at FF. Run dev-2 is
``make views`` from the same clone as dev-1 with the ECO stage of
37aec46, at 12 threads, so that everything up to 5_2_route.odb is dev-1's.
Its ECO log::

    slack eco_before_round1 ss  setup WNS     -7.8 TNS      -15.6  hold WNS     17.9 TNS        0.0 ps
    eco.tcl: 59 gated groups more than 5 ps from the free tree, 8 port registers outside their limits
    eco.tcl: 472 clock cells trimmed
    eco.tcl: 21 gated groups more than 5 ps from the free tree, 0 port registers outside their limits
    slack eco_after_round1 ss  setup WNS      6.1 TNS        0.0  hold WNS     13.2 TNS        0.0 ps
    slack eco_after_round1 ff  setup WNS    180.3 TNS        0.0  hold WNS     10.2 TNS        0.0 ps
    eco.tcl: 51 clock cells trimmed
    eco.tcl: 14 gated groups more than 5 ps from the free tree, 0 port registers outside their limits
    slack eco_after_round2 ss  setup WNS      7.0 TNS        0.0  hold WNS     13.4 TNS        0.0 ps
    slack eco_after_round2 ff  setup WNS    179.4 TNS        0.0  hold WNS     10.1 TNS        0.0 ps
    eco.tcl: 15 gated groups more than 5 ps from the free tree, 0 port registers outside their limits

The table below compares the two layouts by the clock report.

===================================  ====================  ====================
Clock report figure                  dev-1                 dev-2
===================================  ====================  ====================
port skew clk at SS / FF             +31.2 / +18.2 ps      +27.3 / +15.6 ps
port registers outside 30 ps         12                    0
earliest AXI capture register, SS    +7.3 ps               +4.4 ps
groups outside 5 ps at SS            60                    0
groups outside 5 ps at FF            51                    15
worst group at SS / FF               +22.4 / +13.8 ps      +4.8 / +7.1 ps
===================================  ====================  ====================

Every group now lies within 5 ps of the free tree at SS. At FF, 11 tag
groups of lens 1 are 5.3 to 7.1 ps late and u_bilinear.u_gate_b2,
u_out.u_gate_o and u_seam.u_gate_w1 5.7 to 6.4 ps early (the b1 group
+5.2 ps). Their routed wire sets an offset that is nearly the same at SS
and FF, while a threshold step moves a cell about twice as far at SS as
at FF, so any further step takes the SS figure out of the window before
the FF figure is in it. These groups stay listed (gated_group_window).
The block's sign-off on dev-2 passed slack, clocks, electrical,
parasitics, corners, sdc, constrained, exceptions, power and lvs (signoff
1.6d), and every own check passed, the clock report among them. Its
views are committed in 8239f7c, with runs/signoff.csv recorded from it
(``--record --only placement,power`` and ``--only slack`` for the block,
and ``--only power,slack`` for ouzel_top built on dev-2's views, whose
block report came from timing, power and lvs on dev-2's build, because
the top takes the block's power only from a report that read the same
GDS).

10. Sign-off of dev-2 and run full-18
=====================================

``make signoff`` on dev-2's build, from a clone of cef9082 beside the
locked limits (sign-off at 3 cores), rebuilt the views, which equal the
committed ones, and gave SIGNOFF PASS for ouzel_stch with 30 checks, lock,
rebuilt and record among them (signoff_dev2.txt)::

    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        42 of 42 items passed, 1474 s
    PASS  clocks       16 of 16 items passed, 3208 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ouzel_stch: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check passed, the clock report and the 8 scan chains among
them. The integration level on dev-2's views gave SIGNOFF OPEN with
28 checks passed, levels and record among them, and ir open under its
tool row, which was tried again with the same result (4.16 % on VDD and
5.34 % on VSS)::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ouzel_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, goals, faults

The mesh drop read 0.260 % on VDD and 0.267 % on VSS, flat timing of both
levels found all 28 comparisons within their bounds, and the make target
exited 0 after 5,971 s.

Run full-18 is ``make signoff`` from a clean clone of 334568a at 12
threads, in a folder beside the locked limits, started once the views and
the recorded figures were committed. Its netlist and its databases up to
5_2_route.odb are byte-identical to dev-1's, the global route included
this time, and its first ECO round gave dev-2's 5_3_eco_round1.odb byte
for byte::

    eco.tcl: 21 gated groups more than 5 ps from the free tree, 0 port registers outside their limits
    eco.tcl: 716 cells new, resized, moved or removed, 549 nets to route again (79 of them cut at a pin)
    slack eco_expected_round1 ss  setup WNS     10.5 TNS        0.0  hold WNS     13.1 TNS        0.0 ps
    slack eco_after_round1 ss  setup WNS      6.1 TNS        0.0  hold WNS     13.2 TNS        0.0 ps
    eco.tcl: round 1 leaves a violation, round 2 follows on 5_3_eco_round1.odb

It ran slower than dev-1 (route 4,234 s against 3,064 s, beside CI and
dev-2's sign-off) and was stopped in the second ECO round, because it could not finish
before the session's end. Release 1.3 therefore rests on the next
clean-clone run of 334568a.

11. What failed or went unchecked
=================================

* The gated groups: 15 of 91 lie 5.2 to 7.1 ps from the free tree at FF
  in dev-2, all within 5 ps at SS (listed as gated_group_window, section
  9). The clock stage still balances on placement estimates, and the
  trims of the ECO stage cannot separate the SS and FF offsets of a
  wire-bound group. A delay cell whose delay is mostly wire, or a leaf
  buffer placed nearer its registers, would be needed for those groups.
* The port window of dev-1 (12 AXI capture registers up to +31.2 ps) is
  closed by the trims: dev-2's worst is +27.3 ps.
* The tag gate enables remain the thinnest setup margin (+7.0 ps in
  dev-2, +9.9 ps in dev-1, +0.3 ps in release 1.2).
* The power script's estimates are from full-16's activity, whose names
  no longer match the rebuilt netlist, so from dev-1 on only sign-off's
  power is quoted, split by part with the groups of
  flow/scripts/power_estimate.tcl applied to power/instances.tsv.
* The top's power figure in runs/signoff.csv comes from a partial block
  report (timing, power and lvs on dev-2's build), because the top takes
  the block's power only from a report that read the same GDS.
* full-17 did not finish, and no run of dev-1's or dev-2's builds used
  ``--release``.
