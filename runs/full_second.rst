.. ===========================================================================
.. full_second.rst   make signoff from a clean checkout
.. ===========================================================================

=================================
Second full pass (full-2)
=================================

1. Run
======

full-2 is ``make signoff`` in a clean clone of commit 5176e36, with every
stage at the default of 8 threads. After the first sign-off run the final
stage was run again with the net renaming of commit bb3ab34 (section 3),
which ``make signoff`` did from the finish stage on, the earlier stages
being unchanged. It reached GDS and a whole ``signoff run`` in both modes
at SS, TT and FF. The verdict is SIGNOFF FAIL. The stage figures are given
in the table below.

=================  ===========  ============  ===============  ========  ===========
Stage              Setup WNS    Setup TNS     Hold WNS         Overflow  Run time
                   (ps)         (ps)          SS / FF (ps)
=================  ===========  ============  ===============  ========  ===========
placement          +0.8         0             +11.6 (ideal)    0         2,167 s
clock tree         -25.7        -1,128        +19.8 / +6.0     -         2,773 s
global route       -45.8        -2,063        +21.8 / +11.6    0         1,752 s
detailed route     -            -             -                -         8,428 s
final              -35.2        -1,399        +18.3 / +2.9     -         293 s
sign-off           -35.2        -1,399        +18.3 / +2.9     -         1,708 s
=================  ===========  ============  ===============  ========  ===========

The synthesized netlist has 58,226 cells, a seventh sample of the
non-repeatable synthesis that the freeze record describes, and the outline
is 136.782 x 192.240 um. Detailed routing ended with 0 markers, after 16,626, 1,861, 77 and 4 in
its first four passes. The final layout has 65,926
placed cells and 9,498 um2 of standard cells, 60.9 % of the core.

2. Sign-off
===========

The summary of the second sign-off run is runs/full_second/signoff_summary.txt.
23 checks pass, among them drc (0 markers on 56 of 280 windows, 21,805 in
stock rules not judged), lvs, routing, rtl, equiv, gatesim, crossings,
power (96.8 mW) and ir (7.9 mV, 1.12 % of the supply, with feed points at
the top's M8 crossings). The misses are listed below, each with a row in
signoff/pending.

===========  ==========================================================
Check        Miss
===========  ==========================================================
slack        setup at SS -35.2 ps, 74 endpoints, TNS -1,399 ps
electrical   10 pins over the 320 ps slew limit at SS, worst 374.4 ps
clocks       18 clock pins over 60 ps slew at TT, worst 73.0 ps
structure    30 constant outputs and 4 unread inputs not yet listed
record       runs/signoff.csv not yet written
===========  ==========================================================

The worst setup paths start at the static lens coefficients
(u_regs.u_core.cfg_coef) and end in the projection's final and P6
accumulators (runs/full_second/timing_final_ss.txt)::

    u_regs.u_core.cfg_coef[1]_reg -> u_project.project_final_acc_row[6]_reg   -35.2 ps
    u_regs.u_core.cfg_coef[1]_reg -> u_project.project_final_acc_row[26]_reg  -33.8 ps

3. Net names
============

In the first sign-off run of full-2, Yosys could not read the final
netlist (``Cannot add cell gate_delay9276 because a signal with the same
name was already created``), so rtl, structure, crossings, equiv, power,
ir and gatesim could not run, and 34 nets had no parasitics. The clock
stage names both the buffers and the nets that insert_buffer adds
``gate_delay`` and ``sram_clock``, and insert_buffer numbers both from one
counter, so a net could take a buffer's name. The final stage now renames
such nets (34 in full-2) before it writes the views, and every one of
those checks passed in the second run.

4. Own checks
=============

``make own-checks`` ran on the final database with its extracted
parasitics. Their figures are given in the table below.

=====================  ==========================================  ========
Check                  Figure                                      Verdict
=====================  ==========================================  ========
stage table            lowest arithmetic stage project P3 77.0 %,   FAIL
                       P6 -26.6 ps and cache T -2.6 ps setup
register fanout        44 sinks at most                            PASS
SLVT share             8.5 % of 65,926 cells                       PASS
utilization            60.9 % of the core                          report
clock report           2,116 port registers within 30 ps           PASS
scan shift             8 chains, each exactly its length           PASS
four-state             571 samples, no control output unknown      PASS
=====================  ==========================================  ========

Each check but utilization was run on a damaged copy of its input by
tests/own_faults.sh on this database, and each failed there (fanout 60
sinks on one register, SLVT 40 %, four port registers 143 ps late, the
rotate R2 stage at 17.7 %, one scan flip-flop bypassed, one APB register
without reset). utilization.tcl bounds nothing, so it cannot fail.

5. Next
=======

The ECO round (``make eco``) was started on full-2's final database with
the sign-off parasitics and had not finished. Its repair changed 180 cells
and left 401 nets to route again. The slew misses and the constant ports
are next, then the clock tree step's net names (clock.tcl still gives a
buffer and its net one prefix), then a full run of the repeatable
synthesis of commit 8811444.
