.. ===========================================================================
.. README.rst   Run table of ouzel_stch
.. ===========================================================================

==========
Run table
==========

Every run that decided something is listed below, with its record. Slack
is at SS with the signed-off SDC (5 % derate, 27 ps setup and 8 ps hold
uncertainty) and ideal clocks until a clock tree is built, propagated
clocks after it. Hold is at SS before the tree and at SS / FF after it.
Overflow is the global-route estimate that placement reports, or the
global route itself. DRC is the sign-off count on the GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells / area
     - Record
   * - synth-1
     - 315d2fe
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 74,676 cells
     - synth_poly_terms.rst
   * - synth-2
     - 2d953e2
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 72,820 cells
     - synth_poly_terms.rst
   * - place-1
     - 2d953e2 and uncommitted cache units
     - placement
     - -44.5
     - -6,167
     - not recorded
     - 0
     - not run
     - not recorded
     - place_first.rst
   * - place-2
     - aa07605
     - placement
     - +4.3
     - 0
     - +9.9
     - 0
     - not run
     - 61,284 cells, 8,600 um2, 57.1 %
     - place_first.rst
   * - bench-1
     - d952076
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - 605 pixels per 1,000 cycles
     - bench_first.rst
   * - place-3
     - RTL ef04581, flow 4907330
     - placement
     - +0.6
     - 0
     - +11.7
     - 0
     - not run
     - 61,813 cells, 8,643 um2, 57.3 %
     - place_first.rst
   * - rtl-freeze
     - e2c7638
     - synthesis and floorplan
     - -
     - -
     - -
     - -
     - -
     - 57,867 cells, 7,746.4 um2 cells, 5,969.0 um2 SRAMs
     - rtl_freeze.rst
   * - full-1
     - RTL e2c7638, flow c586706
     - global route (detailed route started, not finished)
     - -54.9
     - -3,685
     - +17.9 / +12.0
     - 0
     - not run
     - 65,958 cells, 9,486.6 um2, 61.0 %
     - full_first.rst
   * - full-2
     - 5176e36, final stage of bb3ab34
     - sign-off (make signoff, clean checkout)
     - -35.2
     - -1,399
     - +18.3 / +2.9
     - 0
     - 0
     - 65,926 cells, 9,498 um2, 60.9 %
     - full_second.rst
   * - closure-1
     - b3f9664 to placement, c1ba66b from the tree, 49db716 final
     - sign-off before the ECO stage (make stages, working build)
     - -10.1
     - -10.1
     - +13.3 / +0.3
     - 0
     - 0
     - 58,267 synthesized cells, 15,497 um2 with SRAMs, 61 %
     - closure_first.rst
   * - closure-1 ECO
     - 49db716
     - ECO stage on closure-1's routed database
     - +3.8 (estimate)
     - -
     - +12.0 (FF, estimate)
     - -
     - not ended
     - 112 cells changed, 220 nets rerouted
     - closure_first.rst
   * - func-3
     - 6bf49f8
     - function checks (signoff --only)
     - -
     - -
     - -
     - -
     - -
     - 16 of 16 bench items, 29 of 30 mutants
     - closure_second.rst
   * - closure-2
     - 6bf49f8
     - global route (detailed route cut off by a machine restart)
     - -14.6
     - -43.5
     - +22.1 / +11.0
     - 0
     - not run
     - not recorded
     - closure_second.rst
   * - top-1
     - views of closure-1, a2451a1
     - ouzel_top sign-off on unsigned views
     - +7.3
     - 0
     - +26.8 (FF)
     - -
     - 0
     - 26 checks passed, ir, levels, record open or failing
     - closure_second.rst
   * - flat-1
     - 103fdf1
     - flat timing of closure-1 and top-1
     - -
     - -
     - -
     - -
     - -
     - 24 of 28 comparisons within bound
     - closure_second.rst
   * - func-4
     - 0cff76a
     - function checks (signoff --only)
     - -
     - -
     - -
     - -
     - -
     - 16 of 16, 20.0 s of simulation
     - closure_second.rst
   * - full-3
     - 0cff76a
     - sign-off (make signoff, clean checkout)
     - -2.7
     - -2.7
     - +22.3 / +8.7
     - 0
     - 0
     - 57,972 synthesized cells, 64,709 placed, 60.7 %
     - closure_second.rst
   * - top-2
     - 0cff76a
     - ouzel_top sign-off on full-3's views
     - +36.4
     - 0
     - +30.1 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, levels, record)
     - closure_second.rst
   * - flat-2
     - 0cff76a
     - flat timing of full-3 and top-2
     - -
     - -
     - -
     - -
     - -
     - 24 of 28 comparisons within bound
     - closure_second.rst
   * - full-4
     - c541e8a flow, ea3f6d3 views
     - sign-off after the ECO stage again on full-3's routed database
     - +3.1
     - 0
     - +22.3 / +8.7
     - 0
     - 0
     - SIGNOFF PASS; 57,972 synthesized cells, 64,709 placed, 60.7 %
     - closure_second.rst
   * - top-3
     - ec482ee
     - ouzel_top sign-off on full-4's views
     - +36.4
     - 0
     - +30.1 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit)
     - closure_second.rst
   * - flat-3
     - ec482ee
     - flat timing of full-4 and top-3
     - -
     - -
     - -
     - -
     - -
     - 24 of 28 comparisons within bound, reset listed
     - closure_second.rst
   * - rep-1
     - b04c8c2, full-3's synthesis and floorplan
     - placement, tree and global route again, to test repetition
     - +3.8 (global route)
     - 0
     - +20.5 / +12.0
     - 0
     - not run
     - 62,409 cells at full-3's places, 2 orientations differ
     - closure_second.rst
   * - ir-1
     - ec482ee, abstract edited outside the repository
     - ouzel_top rebuilt on an abstract with one port for each M7 strap,
       power and ir only
     - -
     - -
     - -
     - -
     - -
     - drop 4.36 % / 5.58 %, as on the committed abstract
     - release.rst
   * - full-5
     - 31ecd5d
     - sign-off (make signoff, clean checkout)
     - +3.1
     - 0
     - +22.3 / +8.7
     - 0
     - 0
     - SIGNOFF PASS; 57,972 synthesized cells, 64,709 placed, 60.7 %
     - release.rst
   * - top-4
     - 31ecd5d
     - ouzel_top sign-off in full-5, on the committed views
     - +36.4
     - 0
     - +30.1 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit)
     - release.rst
   * - flat-4
     - 31ecd5d
     - flat timing of full-5 and top-4
     - -
     - -
     - -
     - -
     - -
     - 24 of 28 comparisons within bound, reset listed
     - release.rst
   * - full-6
     - acd4fbe
     - sign-off (make signoff, clean checkout), stopped in the ECO stage
     - -30.3 (ECO round 1)
     - -104.1
     - +22.7 / +9.9
     - 0
     - not run
     - ECO round 1 worse than its start (-11.4 ps), round 2 stopped by
       RSZ-0074
     - release.rst
   * - place-rep-2
     - acd4fbe with the placement script of 84a6719, on full-6's
       floorplan database
     - placement twice, without optimize_mirroring and under setarch -R
     - +21.1 (placement)
     - 0
     - +11.6
     - -
     - not run
     - the two databases byte-identical
     - repeatable.rst
   * - eco-p1 to eco-p3
     - acd4fbe with the ECO script of 5f6b52b (eco-p3) and two earlier
       forms, on full-6's routed database
     - ECO round 1 up to the repair, three parasitics sources for the
       changed nets
     - +10.2 expected (Steiner trees)
     - 0
     - +12.0 (FF) expected
     - -
     - not run
     - detailed-routing source sees no wire on changed nets; global-route
       source stopped by RSZ-0074; Steiner trees kept
     - repeatable.rst
   * - full-7
     - 84a6719 through the detailed route, ECO stage of b0312a1
     - sign-off of ouzel_stch (make from a clean checkout, the ECO script
       pulled in twice)
     - +4.8
     - 0
     - +24.9 / +10.2
     - 0
     - 0
     - SIGNOFF FAIL on clock slew only (76.9 ps at TT on one pin), OPEN
       with that row listed;
       57,972 synthesized cells, 64,558 placed, 60.6 %; views committed
       in 35e8a78
     - repeatable.rst
   * - top-5
     - 35e8a78 on full-7's build
     - ouzel_top sign-off on full-7's views
     - +37.4
     - 0
     - +30.4 (FF)
     - -
     - 0
     - SIGNOFF FAIL (levels, because the block's run failed; ir open, a
       listed tool limit)
     - repeatable.rst
   * - flat-5
     - 42806df on full-7's build
     - flat timing of full-7 and top-5
     - -
     - -
     - -
     - -
     - -
     - 24 of 28 comparisons within bound, reset listed
     - repeatable.rst
   * - full-8
     - 2bcf6f0, b0312a1 pulled in before its ECO stage
     - make from a clean checkout to repeat full-7, to the GDS
     - +4.8
     - 0
     - +24.9 / +10.2
     - 0
     - not run
     - final database, DEF and netlist byte-identical to full-7, GDS
       identical by layout comparison
     - repeatable.rst
   * - full-9
     - 1619b23
     - make from a clean checkout to the GDS, then views and sign-off
       of ouzel_stch
     - +9.6
     - 0
     - +22.0 / +10.7
     - 0
     - 0
     - SIGNOFF FAIL on rebuilt (views not yet committed) and on the
       clock-slew row, under which nothing failed (slew 44.0 ps);
       64,586 placed, 60.6 %
     - release_second.rst
   * - full-9
     - 604be89 in the same checkout (views committed, no stage rebuilt)
     - make signoff: both levels, own checks, flat timing; then
       --record and --release of ouzel_stch
     - +9.6
     - 0
     - +22.0 / +10.7
     - 0
     - 0
     - SIGNOFF PASS of ouzel_stch in func and shift at SS, TT and FF;
       every own check passed
     - release_second.rst
   * - top-6
     - 604be89 on full-9's build
     - ouzel_top sign-off on full-9's views
     - +34.9
     - 0
     - +30.2 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit); 27 checks passed,
       levels among them
     - release_second.rst
   * - flat-6
     - 604be89 on full-9's build
     - flat timing of full-9 and top-6
     - -
     - -
     - -
     - -
     - -
     - 24 of 28 comparisons within bound, reset listed
     - release_second.rst
   * - full-10
     - 1b5e21d
     - make signoff from a clean checkout: both levels (ouzel_stch and
       top-7), own checks and flat timing (flat-7); then --release of
       ouzel_stch
     - +9.6
     - 0
     - +22.0 / +10.7
     - 0
     - 0
     - byte-identical to full-9 to the final database, GDS identical by
       layout comparison; SIGNOFF PASS of ouzel_stch, every own check
       passed; top-7 OPEN on ir (listed), flat-7 as flat-6; release 1.1
     - release_second.rst
   * - tree-4
     - 112b149 with the clock stage of 6d2d731, on full-9's placement
     - clock stage and global route
     - -1.8 (global route)
     - -1.8
     - +12.9 / +12.0
     - 0
     - not run
     - mean clk arrival 393.7 ps at SS against full-9's 436.3 ps; 185
       hold buffers against 4,661
     - clock_depth.rst
   * - func-5
     - d06922e
     - function checks of ouzel_top (signoff --only)
     - -
     - -
     - -
     - -
     - -
     - 16 of 16 bench items, 30 of 30 mutants and 17 of 20 control
     - clock_depth.rst
   * - func-6
     - d06922e
     - function checks of ouzel_stch (signoff --only)
     - -
     - -
     - -
     - -
     - -
     - 16 of 16 bench items, 29 of 30 mutants and 19 of 20 control
     - clock_depth.rst
   * - ir-2
     - 1b5e21d, full-10's build
     - ouzel_top power and ir (signoff --only)
     - -
     - -
     - -
     - -
     - -
     - drop 4.34 % / 5.56 %, as in top-5 to top-7
     - clock_depth.rst
   * - full-11
     - 104df46 (the flow of 6d2d731)
     - flow to the ECO stage, clean checkout
     - -3.0 (after the ECO round)
     - -5.2
     - +12.2 / +11.5
     - 0
     - 562 detailed-route markers
     - stopped in the ECO stage; the clock stage went back to full-9's in
       490d3aa
     - clock_depth.rst
   * - head-1
     - 490d3aa on full-10's build
     - sign-off (make signoff) of both levels and own checks
     - +9.6
     - 0
     - +22.0 / +10.7
     - 0
     - 0
     - SIGNOFF PASS of ouzel_stch, figures as full-10's but the workload
       run's (97.07 mW); every own check passed
     - clock_depth.rst
   * - top-8
     - 490d3aa on full-10's build
     - ouzel_top sign-off on the committed views
     - +34.9
     - 0
     - +30.2 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit, 4.33 % / 5.55 %); 27
       checks passed; mutants 30 of 30, 17 of 20 control
     - clock_depth.rst
   * - flat-8
     - 490d3aa on full-10's build
     - flat timing of full-10 and top-8
     - -
     - -
     - -
     - -
     - -
     - report equal to flat-7's, 24 of 28 comparisons within bound, reset
       listed
     - clock_depth.rst
   * - top-9
     - 490d3aa on full-10's build
     - ouzel_top sign-off with --record
     - +34.9
     - 0
     - +30.2 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit); wrote the top's rows of
       runs/signoff.csv
     - reset_arcs.rst
   * - top-10
     - views.tcl and views of the reset-arc commit, on full-10's build
     - ouzel_top flow and sign-off on views with the reset arcs written
       without the clock latency
     - +34.9
     - 0
     - +30.2 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit); 27 checks passed; rst_n
       0.850 ns at SS against 1.157 ns in top-8
     - reset_arcs.rst
   * - flat-9
     - as top-10
     - flat timing of full-10 and top-10
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 comparisons within bound
     - reset_arcs.rst
   * - eco-1
     - eco.tcl of 5e0c574 on full-11's routed database (flow files of
       6d2d731)
     - ECO stage (two rounds), finish, views, block sign-off and own
       checks
     - +5.8
     - 0
     - +12.4 / +11.7
     - 0
     - 0 (router and sign-off)
     - SIGNOFF FAIL on record alone (wire length 440,317 um against
       430,268 um); mean clk arrival 364.7 ps at SS against 378.8 ps,
       register latency spread 187.5 ps against 113.9 ps, 65,349 placed
       cells, 97.89 mW; the clock stage stays release 1.1's
     - clock_depth_second.rst
   * - full-12
     - tree-4 flow files with 5e0c574's eco.tcl, on a side branch
     - flow from a clean checkout, stopped in the ECO stage
     - -
     - -
     - -
     - 0
     - -
     - routed database byte-identical to full-11's; stopped once eco-1
       had decided
     - clock_depth_second.rst
   * - eco-2
     - eco.tcl of 5e0c574 on full-10's routed database
     - ECO stage
     - +9.6
     - 0
     - +22.0 / +11.6
     - 0
     - 0 (router)
     - 5_3_eco.odb byte-identical to full-10's
     - clock_depth_second.rst
   * - head-2
     - 5e0c574 on full-10's build
     - sign-off (make signoff) of both levels and own checks; the ECO
       stage ran again
     - +9.6
     - 0
     - +22.0 / +10.7
     - 0
     - 0
     - SIGNOFF PASS of ouzel_stch (29 checks), figures as head-1's but
       the RTL simulation time; every own check passed; final database
       full-10's
     - clock_depth_second.rst
   * - top-11
     - 5e0c574 on full-10's build (in head-2)
     - ouzel_top sign-off on the committed views
     - +34.9
     - 0
     - +30.2 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit); 27 checks passed; figures
       as top-10's
     - clock_depth_second.rst
   * - flat-10
     - 5e0c574 on full-10's build (in head-2)
     - flat timing of full-10 and top-11
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 comparisons within bound
     - clock_depth_second.rst
   * - full-13
     - e3215f0
     - flow from a clean checkout, stopped at the detailed route's gate
     - -75.5
     - -3,013
     - +17.1 / +12.0
     - 0
     - -
     - netlist differs from full-10's with the same inputs; 28 tree
       buffers swapped to SLVT by the clock stage's repair
     - synthesis_repeat.rst
   * - syn-1 to syn-4
     - e3215f0 and the staged synthesis of f18d9d6
     - synthesis in checkouts of 24 to 33 characters
     - -
     - -
     - -
     - -
     - -
     - 48,087 to 48,942 ABC gates, six netlists from the same files;
       one netlist from every staged run
     - synthesis_repeat.rst
   * - dt-1
     - full-13's placement, tree cells dont-touch
     - clock stage and global route
     - -44.2
     - -547
     - +19.8 / +12.0
     - 0
     - -
     - tag set gate enables still the worst endpoints
     - synthesis_repeat.rst
   * - gate-1
     - dt-1's global route, in one session
     - SLVT cell for 55 clock gates on slow enables
     - -16.0
     - -69
     - +15.5 / +7.4
     - -
     - -
     - taken into the clock stage by f18d9d6
     - synthesis_repeat.rst
   * - func-7
     - f18d9d6
     - function checks of ouzel_top (signoff --only bench,mutants)
     - -
     - -
     - -
     - -
     - -
     - 16 of 16 bench items, 30 of 30 mutants and 18 of 20 control;
       mutant 90 caught by the latency run
     - tb/README.rst, section 8.4
   * - full-14
     - f18d9d6
     - flow from a clean checkout, views, block sign-off; stopped
       after it
     - +0.3
     - 0
     - +24.8 / +11.3
     - 0
     - 0
     - SIGNOFF FAIL on grid and ir (2,518 supply pins of tree cells on
       no net) and rebuilt (full-9's views); 26 checks passed; 64,113
       placed cells
     - synthesis_repeat.rst
   * - head-3
     - full-14's build, finish stage of 01b4f77; then make signoff of
       f3a5f19 on it
     - finish, views, block sign-off with --record, own checks; then
       the whole make signoff
     - +0.3
     - 0
     - +24.8 / +11.3
     - 0
     - 0
     - SIGNOFF PASS of ouzel_stch (28 checks, then 29 with record);
       every own check passed; 64,113 placed cells, 97.13 mW
     - synthesis_repeat.rst
   * - top-12
     - f3a5f19 on head-3's build
     - ouzel_top flow and sign-off on head-3's views
     - +16.7
     - 0
     - +30.3 (FF)
     - -
     - 0
     - SIGNOFF FAIL on record (figures of full-9's views), ir open (a
       listed tool limit); 26 checks passed; 97.68 mW
     - synthesis_repeat.rst
   * - top-13
     - as top-12
     - ouzel_top sign-off with --record
     - +16.7
     - 0
     - +30.3 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit); 26 checks passed; wrote
       the top's rows of runs/signoff.csv
     - synthesis_repeat.rst
   * - flat-11
     - as top-12
     - flat timing of head-3 and top-12
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 comparisons within bound
     - synthesis_repeat.rst
   * - ci-7
     - 2d807d9
     - .ci/run on a clean clone with an empty HOME, three cores
     - -
     - -
     - -
     - -
     - -
     - passed in 1,108 s
     - synthesis_repeat.rst
   * - full-15
     - f3a5f19
     - flow from a clean checkout, views, block sign-off and own checks;
       the integration level's flow stopped by the session's end in its
       global route
     - +0.3
     - 0
     - +24.8 / +11.3
     - 0
     - 0
     - SIGNOFF PASS of ouzel_stch (29 checks), every own check passed;
       stage databases byte-identical to full-14's, final database and
       views to head-3's
     - synthesis_repeat.rst
   * - ci-8
     - 7549493
     - .ci/run on a clean clone with an empty HOME, three cores
     - -
     - -
     - -
     - -
     - -
     - passed in 1,100 s
     - synthesis_repeat.rst
   * - full-16
     - 17ab80e
     - make signoff from a clean checkout: flow, views, block sign-off,
       own checks, integration level (top-14) and flat timing (flat-12);
       then --release of ouzel_stch and three more drc draws
     - +0.3
     - 0
     - +24.8 / +11.3
     - 0
     - 0
     - SIGNOFF PASS of ouzel_stch (29 checks), every own check passed;
       every database byte-identical to full-15's, views to the
       committed ones; 7,590 s; SIGNOFF PASS with the release bars; each
       drc draw passed
     - synthesis_repeat.rst
   * - top-14
     - as full-16
     - ouzel_top flow and sign-off in full-16
     - +16.7
     - 0
     - +30.3 (FF)
     - -
     - 0
     - SIGNOFF OPEN (ir, a listed tool limit, 4.34 % and 5.56 % with
       signoff 1.6d); 27 checks passed, record among them
     - synthesis_repeat.rst
   * - flat-12
     - as full-16
     - flat timing of full-16 and top-14
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 comparisons within bound, flat-11's lines
     - synthesis_repeat.rst
   * - path-1
     - f3a5f19 at a 56-character path
     - floorplan to finish from full-15's netlist
     - +0.3
     - 0
     - +24.8 / +11.3
     - 0
     - not run
     - every stage database and the final database byte-identical to
       full-15's
     - synthesis_repeat.rst
   * - ci-9
     - f5e57e7
     - .ci/run on a clean clone with an empty HOME, three cores
     - -
     - -
     - -
     - -
     - -
     - passed in 1,094 s
     - synthesis_repeat.rst
   * - tree-5
     - fb9ae2f, trial flow files
     - clock stage to the balance on full-16's placement, 8 threads
     - -
     - -
     - -
     - -
     - -
     - BUFx6f leaves of 24 within 30 um on a BUFx12 tree; 21.88 mW of
       logic estimated before balance and hold repair
     - clock_power.rst
   * - tree-8
     - fb9ae2f, trial flow files
     - clock stage to the port skew on full-16's placement, 8 threads
     - -
     - -
     - -
     - -
     - -
     - BUFx6f tree, late gates lifted; 66 of 91 gated groups outside
       5 ps with delay cells alone; 21.15 mW estimated before hold repair
     - clock_power.rst
   * - tree-10
     - fb9ae2f, trial flow files
     - as tree-8, stepped delay cells
     - -
     - -
     - -
     - -
     - -
     - 46 of 91 groups outside 5 ps, worst +8.8 ps; 21.35 mW estimated
       before hold repair
     - clock_power.rst
   * - tree-12
     - fb9ae2f
     - as tree-8, stepped cells and leaf threshold trim, 3 threads
     - -
     - -
     - -
     - -
     - -
     - 29 of 91 groups outside 5 ps, worst -10.6 ps at SS
     - clock_power.rst
   * - dev-1
     - fb9ae2f, with e665c34's ECO stage
     - make views from a clone at 12 threads, then make signoff of
       ff764cd on its build (sign-off at 3 cores)
     - +9.9
     - 0
     - +19.6 / +11.3
     - 0
     - 0
     - 58,330 cells synthesized, 9,180.6 um2; logic 21.85 mW, block
       93.29 mW; SIGNOFF FAIL of ouzel_stch on record alone (28 passed);
       own clock report failed (12 port registers at up to +31.2 ps);
       views committed in ff764cd
     - clock_power.rst
   * - full-17
     - ff764cd
     - make signoff from a clean clone beside the lock, 12 threads;
       stopped during the detailed route, since it could not finish in
       the session
     - +1.9 at global route
     - 0
     - +19.9 / +11.7 at global route
     - 0
     - not run
     - netlist and databases to 4_cts.odb byte-identical to dev-1's;
       5_1_grt.odb differs in its bytes with the same figures
     - clock_power.rst
   * - top-15
     - ff764cd
     - ouzel_top flow (3 threads) and sign-off on dev-1's views
     - +33.7
     - 0
     - +29.8
     - 0
     - 0
     - SIGNOFF FAIL: 25 passed, levels (block run FAIL) and record
       (power 93.83 mW) failed, ir open (4.16 % / 5.34 %); mesh drop
       0.260 % / 0.267 %
     - clock_power.rst
   * - flat-13
     - ff764cd
     - flat timing of dev-1 and top-15
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 comparisons within bound
     - clock_power.rst
   * - ci-10
     - 275f7f2
     - .ci/run on a clean clone with an empty HOME, beside dev-1's
       integration level
     - -
     - -
     - -
     - -
     - -
     - passed in 980 s
     - clock_power.rst
   * - dev-2
     - 37aec46 (flow up to 5_2_route.odb as dev-1)
     - make views from dev-1's clone at 12 threads, ECO stage with clock
       trims on the routed tree; sign-off timing, power and lvs (signoff
       1.6d) and the own checks on its build
     - +7.0
     - 0
     - +13.4 / +10.1
     - 0
     - not run
     - 9,187.0 um2; logic 21.83 mW, block 93.27 mW; every port register
       within 30 ps (worst +27.3 ps); 15 of 91 groups outside 5 ps at FF
       (worst +7.1 ps), none at SS; every own check passed; views and
       block figures committed in 8239f7c; make signoff of cef9082 on
       its build beside the lock: SIGNOFF PASS of ouzel_stch (30 checks,
       lock, rebuilt and record among them), own checks and flat timing
       (28 of 28) passed
     - clock_power.rst
   * - top-16
     - 8239f7c
     - ouzel_top flow and sign-off power and slack on dev-2's views,
       recorded in 334568a
     - +30.9
     - 0
     - +29.8
     - 0
     - not run
     - 93.82 mW on the workload
     - clock_power.rst
   * - ci-11
     - d4f3244
     - .ci/run on a clean clone with an empty HOME, on 3 cores beside
       full-18
     - -
     - -
     - -
     - -
     - -
     - passed in 1,513 s
     - clock_power.rst
   * - top-17
     - cef9082
     - ouzel_top sign-off on dev-2's views within make signoff on dev-2's
       build (3 cores)
     - +30.9
     - 0
     - +29.8
     - 0
     - 0
     - SIGNOFF OPEN: 28 passed, levels and record among them, ir open
       under its tool row (4.16 % / 5.34 %)
     - clock_power.rst
   * - full-18
     - 334568a
     - make signoff from a clean clone beside the lock, 12 threads;
       stopped in its ECO stage at the session's end
     - +10.5 expected in ECO round 1
     - 0
     - +13.1 / +12.0 expected
     - 0
     - not run
     - netlist and databases to 5_2_route.odb byte-identical to dev-1's,
       and 5_3_eco_round1.odb to dev-2's
     - clock_power.rst
   * - func-8
     - 4ce97b5
     - function checks of ouzel_stch with the prefetch case (signoff
       --only lock,design,bench,mutants,coverage -j 3)
     - -
     - -
     - -
     - -
     - -
     - every item passed in 401 s; 620 pixels a kcycle; survivors 1
       (equivalent) and 101
     - prefetch_tag.rst
   * - dev-3
     - 7eccd12 (ECO rounds 3 and threshold swaps of b9f44e9 and b3de585
       by hand)
     - make signoff from a clean clone beside the lock, 12 threads, to its
       views; signoff --record -j 12 and own checks on its build
     - +3.7
     - 0
     - +16.7 / +11.3
     - 0
     - 0
     - 9,400.7 um2, 60,170 cells; SIGNOFF PASS of ouzel_stch (29 checks,
       lock and rebuilt among them); logic 22.44 mW, block 93.88 mW;
       own check register fanout failed (106 sinks); 6 / 29 gated groups
       over 5 ps at SS / FF
     - prefetch_tag.rst
   * - func-9
     - ca27593
     - function checks of ouzel_stch with the register copies (signoff
       --only lock,design,bench,mutants,coverage -j 3)
     - -
     - -
     - -
     - -
     - -
     - every item passed in 428 s; survivors 1 (equivalent) and 101;
       register fanout 43 at the floorplan
     - prefetch_tag.rst
   * - ci-12
     - ca27593
     - .ci/run on a clean clone with an empty HOME, 4 flow threads and 3
       sign-off cores beside dev-4
     - -
     - -
     - -
     - -
     - -
     - passed in 1,205 s; chains at global placement 1,225 / 1,224 (clk)
       and 476 (apb_clk)
     - prefetch_tag.rst
   * - top-18
     - 7eccd12 (dev-3's clone)
     - ouzel_top flow and sign-off on dev-3's views and report (6 threads)
     - +23.7
     - 0
     - +32.7
     - 0
     - 0
     - SIGNOFF OPEN: 28 passed, levels and record among them, ir open
       under its tool row (4.19 % / 5.37 %); 94.43 mW; mesh drop
       0.262 % / 0.269 %
     - prefetch_tag.rst
   * - dev-4
     - ca27593
     - flow in a working build at 8 threads; stopped in its first ECO
       round at the session's end
     - -3.6 after the global route's repair; -23.6 routed
     - -130.0 routed
     - +12.1 / +2.6 routed
     - 0
     - 0 after detailed route
     - register fanout 44 on the placement; 58 gated groups over 5 ps and
       5 port registers outside their limits on the routed tree, 32 and 0
       after the first trims
     - prefetch_tag.rst
   * - dev-4 (ECO)
     - ca27593 (working build)
     - its first ECO round finished on 4 cores and was stopped in the
       second
     - +10.0 expected, -1.6 routed
     - -1.6
     - +17.7 / +11.5
     - 0
     - 0
     - worst path u_project.x2_sy[8] to u_cache1.cache_t_raw_first[1],
       58 ps of launch against capture clock
     - storage_gates.rst
   * - func-10
     - 9a2a72c
     - function checks of the storage clock gates (signoff --only
       lock,design,bench,mutants,coverage -j 3)
     - -
     - -
     - -
     - -
     - -
     - every item passed in 575 s; new survivor 103 (upper half of the
       DESC_DROPPED counter), killed by the drop_carry test
     - storage_gates.rst
   * - dev-5
     - 9a2a72c
     - clean clone beside the lock, 12 threads; stopped in the clock
       stage
     - -
     - -
     - -
     - -
     - -
     - EST-0104 in the port skew step: 11 clock gates whose enables came
       from desc_valid and pix_tready were taken for port registers
     - storage_gates.rst
   * - func-11
     - 271a886
     - function checks with the empty_frame and drop_carry tests
     - -
     - -
     - -
     - -
     - -
     - every item passed in 769 s; survivors 1 (equivalent) and 101
     - storage_gates.rst
   * - dev-6
     - f705dbc to the route, 6909182 from the ECO stage; views 78d76ab
     - clean clone beside the lock, 12 threads; signoff --record -j 12
       and own checks on its build
     - +3.6 (+4.0 routed; -30.6 after a trimming round, replaced)
     - 0
     - +14.0 / +2.7
     - 0
     - 0
     - 9,220.3 um2, 58,162 cells; SIGNOFF PASS of ouzel_stch (29 checks);
       logic 20.70 mW, block 92.14 mW; register fanout 46; every own
       check passed; 41 / 61 gated groups over 5 ps at SS / FF
     - storage_gates.rst
   * - top-19
     - a5e2596 (dev-6's views and report)
     - ouzel_top flow and sign-off --record -j 12 on dev-6's build
     - +37.0
     - 0
     - +29.5
     - 0
     - 0
     - SIGNOFF OPEN: 27 passed, levels among them, ir open under its
       tool row (4.11 % / 5.27 %); 92.68 mW; mesh drop 0.257 % / 0.264 %
     - storage_gates.rst
   * - ci-13
     - 34de0cd
     - .ci/run on a clean clone with an empty HOME, 4 flow threads and 3
       sign-off cores, beside top-19 and flat timing for its first minutes
     - -
     - -
     - -
     - -
     - -
     - passed in 1,777 s (mutants 604 s); check_build's gate_enables rule
       passes at global placement
     - storage_gates.rst
   * - full-19
     - d21bfca
     - make signoff from a clean clone beside the lock, 12 threads: flow,
       views, block sign-off, own checks, integration level (top-20) and
       flat timing (flat-14); then --release of ouzel_stch and three more
       drc draws
     - +3.6
     - 0
     - +14.0 / +2.7
     - 0
     - 0
     - 9,220.3 um2, 58,162 cells; SIGNOFF PASS of ouzel_stch (30 checks);
       every own check passed; every figure equal to dev-6's, views equal
       to 78d76ab's; 12,679 s; SIGNOFF PASS with the release
       bars; each drc draw passed
     - release_third.rst
   * - top-20
     - as full-19
     - ouzel_top flow and sign-off in full-19
     - +37.0
     - 0
     - +29.5 (FF)
     - -
     - 0
     - SIGNOFF OPEN: 28 passed, lock and levels among them, ir open under
       its tool row (4.11 % / 5.27 %); 92.68 mW; mesh drop 0.257 % / 0.264 %
     - release_third.rst
   * - flat-14
     - as full-19
     - flat timing of full-19 and top-20
     - -
     - -
     - -
     - -
     - -
     - 28 of 28 comparisons within bound, dev-6's lines
     - release_third.rst
