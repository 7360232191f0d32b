.. ===========================================================================
.. release_third.rst   Release 1.3: full-19, top-20 and flat-14
.. ===========================================================================

==========================================
Release 1.3: full-19, top-20 and flat-14
==========================================

Release 1.3 carries the whole-tag prefetch check of the tile caches
(prefetch_tag.rst), the clock network planned for power (clock_power.rst)
and the storage clock gates (storage_gates.rst). Run dev-6 built its
layout in two steps, from f705dbc up to the detailed route and from
6909182 after it, and its views were committed at 78d76ab. Run full-19 is
``make signoff`` from a clean clone of d21bfca at 12 threads, in a folder
beside the locked limits, so that the lock check runs. This record covers
full-19, the integration level built in it (top-20) and the flat timing of
both (flat-14). The excerpts named below are in runs/release_third/.

1. Flow
=======

The stages ran as listed below. Every log from synthesis to the ECO stage
equals dev-6's line for line, apart from run times.

============  ==========  =================================================
Stage         Time (s)    Result against dev-6
============  ==========  =================================================
synthesis     206         synth.v byte-identical
floorplan     13          2_floorplan.odb byte-identical
placement     667         3_place.odb byte-identical
clock tree    60, 1,155   4_1_tree.odb and 4_cts.odb byte-identical
global route  421         same log; the database differs in the order of
                          one stored list (20 bytes)
detailed      4,335       same log, 0 DRC markers; the database differs
route                     as at the global route
ECO           2,842, 97   the same electrical round (eco_summary_full19.txt)
finish, GDS   207, 16     final.def and final.v byte-identical
views         211         LEF and Liberty byte-identical to 78d76ab's
============  ==========  =================================================

The routed database met setup, hold and the port limits, with 3 slew
misses on one scan net, so the ECO stage ran its electrical round::

    figure                                 before        after
    setup WNS ss (ps)                         4.0          3.6
    hold WNS ss (ps)                         14.2         14.0
    hold WNS ff (ps)                          3.4          3.3
    max slew violations                         3            0
    nets rerouted                               -           95

The flow took 10,019 s from synthesis to the views.

2. Sign-off of ouzel_stch
=========================

The block's sign-off in ``make signoff`` gave (signoff_full19.txt)::

    SIGNOFF PASS ouzel_stch: 30 passed; not applicable: frozen, antenna,
    levels, faults

Lock, rebuilt, goals and record are among the checks passed. Every figure
of its report equals dev-6's, apart from the RTL simulation's run time
(28.5 s against 15.3 s). The main figures are listed below.

==================================  ======================================
Figure                              full-19
==================================  ======================================
setup WNS at SS / TT / FF           +3.6 / +159.4 / +230.0 ps
hold WNS at SS / TT / FF            +14.0 / +9.1 / +2.7 ps
block power                         92.14 mW
logic power (less the SRAMs)        20.70 mW
cells by sign-off's synthesis       58,162
placed cells                        64,214
cell area                           9,220.3 um2
static IR drop                      7.4 mV (1.05 %)
worst clock-pin slew                41.0 ps
worst port register skew            25.0 ps
coverage                            99.79 % of lines, 99.48 % of branches
mutants                             29 of 30, 19 of 20 control
==================================  ======================================

The worst setup path at SS runs from the tile cache's D stage into the
bilinear filter, ``u_cache0.cache_d_p10[22]`` to
``u_bilinear.bilinear_b1_top[28]`` (worst_setup_full19.txt). The worst
hold path at FF is the capture register of ``m_axi_rdata[40]``.

Every own check passed (own_checks_full19.txt): the stage table, register
fanout (46 sinks), SLVT share (13.7 %), utilization and outline (53.8 % at
the floorplan, 59.8 % final), the clock report (1,887 port registers
within 30 ps of the mean, 836 input capture registers within their
limits), the shift simulation of all 8 chains (0 to 2 at 1,224 flip-flops,
true, 3 to 6 at 1,223, inverted, 7 at 476, true) and the four-state reset
simulation (571 samples).

The command refuses ``--record`` together with ``--release``, and
``make signoff`` runs neither, so the release bars had a run of their own
on full-19's build, ``signoff run signoff/ouzel_stch.toml --release -j 3
--out build/signoff/ouzel_stch_release`` (signoff_full19_release.txt).
It gave SIGNOFF PASS with 30 checks passed, record among them, and the
report marked as a release::

    SIGNOFF PASS ouzel_stch: 30 passed; not applicable: frozen, antenna,
    levels, faults

Three more draws of the drc check on the same build, ``--only drc --seed
N -j 3`` with N of 1, 2 and 3, each with its own ``--out``, passed as
well, each on 56 of the die's 280 windows with 0 markers in the judged
rules.

3. Integration level (top-20)
=============================

The integration level was built on the committed views, full-19's GDS and
full-19's block report, and signed off (signoff_top20.txt)::

    SIGNOFF OPEN ouzel_top (not signed off): 28 passed; open: ir; not
    applicable: frozen, antenna, rebuilt, goals, faults

Lock, levels and record are among the checks passed. Every figure of its
report equals top-19's, apart from the RTL simulation's run time. Setup is
+37.0 ps at SS (``m_axi_arready``) and hold +29.5 ps at FF
(``apb_paddr[9]``) through the ring, and the level takes 92.68 mW. The ir
check was tried again with signoff 1.6d and reads as before::

    fail drop/VDD: 4.1136 % (at most 1), 28.8 mV at u_stch (74.088, 101.304)
    fail drop/VSS: 5.2706 % (at most 1), 36.9 mV at u_stch (73.064, 101.304)
    PASS  mesh_drop: VDD 0.257 % (at most 1), 1.80 mV at 84.888 10.584 um, 117 feed points of 1.125 mA
    PASS  mesh_drop: VSS 0.264 % (at most 1), 1.85 mV at 73.064 21.384 um, 117 feed points of 1.125 mA

The item stays open under its tool row. ``make top-port-margins`` on the
same build gave the margins of each port group (port_margins_top20.txt),
which the integration notes list.

4. Flat timing (flat-14)
========================

``make flat-timing`` on both sign-off runs passed its 28 comparisons, and
its report equals dev-6's line for line (flat_timing_flat14.txt). The
thinnest flat margin is the input setup at SS in func, +8.3 ps flat
against +37.0 ps at the top, within the comparison's bound of 52.9 ps.

5. Not run
==========

Nothing of ``make signoff`` was left out. The gated group window of the
clock stage stays open as listed in signoff/pending (41 of 109 groups
outside 5 ps at SS and 61 at FF, the clock report of full-19), as do the
top's ir item under its tool row and the lens fit. Which windows the four
drc draws of full-19 share was not counted.
