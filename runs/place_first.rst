.. ===========================================================================
.. place_first.rst   First placements at 889 ps
.. ===========================================================================

===============================
First placements at 889 ps
===============================

1. Runs
=======

Three placements of the full design were made with ``make place`` at the
real clock of 889 ps, with scan flip-flops swapped in, 23 to 91 clock
gates, 5 % derate and 27 ps setup uncertainty, and ideal clocks. The
figures of both are compared below.

==========================  =================  ==================
Figure                      place-1            place-2 (aa07605)
==========================  =================  ==================
setup WNS at SS             -44.5 ps           +4.3 ps
setup TNS at SS             -6,167 ps          0
hold WNS (ideal clocks)     not recorded       +9.9 ps
global-route overflow       0                  0
placed cells                not recorded       61,284
standard-cell area          not recorded       8,600 um2
utilization of the core     not recorded       57.1 %
SLVT share                  not recorded       13.0 %
placement run time          1,492 s            811 s
==========================  =================  ==================

2. place-1
==========

place-1 placed the first integration of the top. It was within the -45 ps
bound set for the trial netlist, but the figure does not stand for the design. The top
left the T-stage index copies of both caches unconnected, so every lookup
missed and the synthesized cache logic was not the function's. The worst
path ran from the replay count of the hold unit through the T input
select into the cache's lane flags::

    Startpoint: u_hold.hold_replay_count[0]_reg
    Endpoint:   u_cache1.cache_t_lane_first[1]_reg
    882.3   data arrival time
    -44.5   slack (VIOLATED)

The connection was made in commit debebf1, which the testbench's conflict
run found.

3. place-2
==========

place-2 placed the corrected RTL (commit aa07605, 62,043 cells after
synthesis with 8,407 flip-flops and 91 clock gates). Setup is met at SS
before the clock tree. The worst paths lie in the cache T stage (select
of the replayed pass, then the tag compare), bilinear B1 and projection
P4::

    u_cache0.cache_d_fx[1]_reg -> u_bilinear.bilinear_b1_top[8]_reg    4.6 ps
    u_hold.hold_index_select[1]_reg -> u_cache1.cache_t_miss_reg       5.8 ps
    u_project.project_p3_pass[71]_reg -> u_project.project_p4_acc[2]   7.3 ps

Global routing estimates no overflow, with M3 the busiest layer at 41 %.
The layout picture is runs/place.png.

3.1 Stage timing
----------------

The stage timing table of ``make reports`` (flow/scripts/stage_table.tcl)
gives each stage's worst D-pin arrival as a share of the period. Every
arithmetic stage lies between 77.5 % (P5) and 93.8 % (cache T), above the
55 % floor. The excerpt below shows the R and P stages by name.

=========  ===========  =======  ==========
Stage      delay (ps)   share    slack (ps)
=========  ===========  =======  ==========
rotate_r1  795.8        89.5 %   43.1
rotate_r2  763.1        85.8 %   67.3
project_p1 778.0        87.5 %   55.7
project_p2 791.7        89.1 %   47.1
project_p3 743.8        83.7 %   76.0
project_p4 826.0        92.9 %   7.3
project_p5 689.1        77.5 %   149.7
project_p6 797.8        89.7 %   33.8
project_x1 760.1        85.5 %   74.8
project_x2 792.4        89.1 %   16.9
=========  ===========  =======  ==========

issue I1 (44 %) holds only counters, and W1 and the fill stages are SRAM
reads or control, so the floor does not apply to them.

3.2 Register fanout
-------------------

The fanout report (flow/scripts/register_fanout.tcl) counts sinks through
repeaters. 141 of 8,411 register outputs drive more than 48 sinks, so the
target is missed. The largest are listed below.

======  ==============================================
Sinks   Register
======  ==============================================
852     u_fill.fill_pick_set[1]_reg
585     u_rst_sync.u_reset_sync_s2 (core reset)
581     u_desc.desc_read_pointer[0]_reg
514     u_fill.fill_w_word_reg
492     u_passq.passq_read_pointer[0]_reg
386     u_apb_rst_sync.u_reset_sync_s2 (APB reset)
362     u_cache0.cache_t_cx0_reg
======  ==============================================

The fix is in the RTL: register copies for the FIFO read pointers, the
fill's set select and the T-stage coordinates, and a registered reset
tree below each synchronizer. It is open for the next RTL round.

4. place-3
==========

place-3 placed the RTL of commit ef04581 (the cache rewritten for Icarus,
same logic) with the flow of commit 4907330, which keeps register names
through synthesis and lifts the ``scan_en`` case analysis only while
repair_design buffers it. Its figures are compared with place-2 below.

==========================  ==================  ==================
Figure                      place-2             place-3
==========================  ==================  ==================
setup WNS at SS             +4.3 ps             +0.6 ps
hold WNS (ideal clocks)     +9.9 ps             +11.7 ps
placed cells                61,284              61,813
standard-cell area          8,600 um2           8,643 um2
utilization of the core     57.1 %              57.3 %
SLVT share                  13.0 %              9.2 %
registers over 48 sinks     141                 138
placement run time          811 s               709 s
==========================  ==================  ==================

The worst path now runs from ``u_project.x2_sy[9]_reg`` to
``u_cache0.cache_t_miss_reg`` (cache T at 94.2 %). With the register names
kept, issue I1 shows its own worst path (``u_desc.desc_write_pointer[0]``
to ``u_issue.issue_i1_valid``) at 455 ps, 51.2 % of the period. I1 adds the
phase step, so it counts as an arithmetic stage and misses the 55 % floor.
Merging I1's work with a neighbour is open for the next RTL round. Every
other arithmetic stage lies between 76.7 % (P3) and 94.2 %. The layout
picture runs/place.png is from this run.

5. Not checked
==============

No clock tree, routing, hold repair or sign-off timing was run on these
databases. The SRAM timing rests on the typical-only fakeram Liberty with
the 10 % derate, so every slack here is an estimate.
