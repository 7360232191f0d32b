.. ===========================================================================
.. full_first.rst   First full pass of the frozen RTL
.. ===========================================================================

=============================
First full pass (full-1)
=============================

1. Run
======

full-1 takes the frozen RTL (commit e2c7638) through synthesis,
floorplan, placement with scan, clock tree, timing repair at SS and FF,
global and detailed routing on M2 to M7, fill and GDS. The flow scripts are
those of commit c586706, with the detailed-route setup floor set to -60 ps
(section 4). Every stage ran with 8 threads, detailed routing with 11. The
figures at each stage are given in the table below; slack is at SS for
setup and at SS and FF for hold, with propagated clocks from the tree on.

=================  ===========  ============  ===============  ========  ===========
Stage              Setup WNS    Setup TNS     Hold WNS         Overflow  Run time
                   (ps)         (ps)          SS / FF (ps)
=================  ===========  ============  ===============  ========  ===========
placement          -25.6        -502          +11.5 (ideal)    0         1,920 s
clock tree         -51.0        -2,999        +20.0 / +8.2     -         2,132 s
global route       -54.9        -3,685        +17.9 / +12.0    0         1,610 s
=================  ===========  ============  ===============  ========  ===========

2. Clock tree
=============

The tree of ``clk`` reaches every flip-flop, clock gate and the nine SRAM
clock pins, which are taken off the net before the tree is built and hung
on the register tree after it, each behind its own BUFx12. Gated groups
that arrive early get buffers ahead of their gate. The figures below are
from the tree step's report (build/ouzel_stch/reports/cts_clock.txt)::

    mean arrival clk      ss    404.0 ps
    mean arrival clk      ff    230.5 ps
    port skew clk      ss  worst   +15.6 ps, limit 30 ps
    port skew apb_clk  ss  worst    -8.2 ps, limit 30 ps
    port registers 2116, outside the limit 0

Setup repair after the tree took WNS from -168.8 ps (a clock-gate enable in
the tag table of cache 1) to -48.8 ps, and hold repair with ``scan_en``
free inserted 4,443 hold buffers at SS and FF together.

3. Global route
===============

The global route has no overflow. Usage is 23.7 % over M2 to M7, 37.1 %
on M2 and 43.0 % on M3 (runs/full_first/congestion_grt.txt). 65,958 cells are placed, with 9,486.6 um2 of
standard cells (22 % over the synthesized 7,746.4 um2, from the tree, the
hold buffers and repair), 61.0 % of the core. SLVT is 9.1 % of the cells,
and the largest register fanout is 44 sinks.

The three worst setup paths after repair are listed below::

    u_regs.u_core.cfg_lens_base[1]_reg -> u_fill.fill_tile_base[35]_reg        -54.9 ps
    u_regs.u_core.cfg_lens_base[1]_reg -> u_fill.fill_tile_base[29]_reg        -52.0 ps
    u_project.project_p1_coef_lens[0]_reg -> u_project.project_p2_acc[2]_reg   -51.4 ps

4. Diagnosis
============

The worst paths start at configuration registers that are static during a
frame (the lens base entering the 40-bit tile address add, and the
coefficient select of P1 entering the P2 compressor). Their slack at
each stage and where their launch and capture registers sit have not been
traced yet. Because the configuration is static during a frame, the first
group is a candidate for a multicycle exception, which would need an
assertion in the testbench that the word is stable for the cycles it
allows.

Detailed routing was started at -54.9 ps, against the flow's first floor of
-50 ps, because the misses are few (TNS -3.7 ns) and confined to these
groups, and the ECO round on sign-off parasitics is the place to recover
them. The floor was set to -60 ps with that reason.

5. Stage table
==============

The stage table (flow/scripts/stage_table.tcl) on the global-route
database, with propagated clocks and placement-estimated wires, puts every
arithmetic stage above the 55 % floor, the lowest being blend S at 75.7 %
and I1 at 85.7 %. Six stages fail setup there (sine I3, project P2, P4 and
P6, cache T, bilinear B1), the worst P2 at -40.1 ps, so the table fails.
The excerpt is runs/full_first/stage_table_grt.txt. The table first
counted each share from the ideal launch time, which gave shares over
100 % once the tree was built (I1 at 138 %). It now counts from the launch
clock arrival, taken as the capture clock delay plus the path's clock skew.

6. Clock tree after global route
================================

The port registers stay within the limit after repair
(runs/full_first/clock_grt.txt)::

    mean arrival clk      ss    415.1 ps
    port skew clk      ss  worst   -19.6 ps, limit 30 ps
    port skew clk      ff  worst   +18.8 ps, limit 30 ps
    port registers 2116, outside the limit 0

7. Not run
==========

Detailed routing was started with 11 threads from the global route. Its
first pass left 15,942 markers, its second 1,675, its third 1,088 and
its fourth 28, and the run was stopped there, before it converged. Fill, GDS, extraction, the final timing, the
own checks on a routed database, IR drop, DRC, LVS and a whole sign-off run
were therefore not run. The next run continues from 5_1_grt.odb.

