.. ===========================================================================
.. bench_first.rst   First passing whole-chip bench, mutants and coverage
.. ===========================================================================

===================================================
First passing bench, mutants and coverage
===================================================

1. Bench
========

``signoff run signoff/ouzel_stch.toml --only lock,design,bench`` at commit
d952076 passed all twelve runs in 41 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 41 s
    figures: bench_pixels_per_kcycle=605 bench_latency_cycles=25 bench_pt_latency_cycles=2

The workload run compared 28,800 beats with no mismatch. Its counters are
given below.

==============  ======
Counter         Value
==============  ======
DEMAND_MISSES   81
PREFETCHES      933
TILE_READS      1,000
HOLD_CYCLES     15,362
==============  ======

The latency run measured 25 cycles on plain rows and, on seam-only rows 6
and 7, a first beat 26 cycles after the descriptor with beats two cycles
apart.

2. Faults found on the way
==========================

The first whole-chip runs failed everywhere. The causes, in the order they
were found, are listed below. Each fix names its commit.

=====================================  =========================  ========
Symptom                                Cause                      Fix
=====================================  =========================  ========
configuration reads one access late,   bench drove its outputs    dae6bd3
descriptors accepted after the last    at the rising edge, which
                                       gated clocks saw early
first access after apb_rst_n never     APB slave took transfers   25cdd04
answered                               only in the setup phase
counter read during a core reset       core reset cleared the     a2bec24
returned 0 without pslverr             answer in flight
every lookup missed, no pixels         top left the T index of    debebf1
                                       both caches open
seam-only latency rows not resident    case rows needed new       0841965
                                       tiles while measured
=====================================  =========================  ========

3. Mutants and coverage
=======================

``signoff run signoff/ouzel_stch.toml --only mutants,coverage -j 6`` at the
same commit passed in about five minutes. Coverage reached 99.1 % of lines
and 97.8 % of branches. The benches caught 27 of 30 mutants drawn over all
modules and 18 of 20 in control logic. The five survivors are listed below.
Each needs a better test, which is open.

=====  =========================================  ===============================
No.    Place                                      Why no run sees it
=====  =========================================  ===============================
12     ouzel_csa_level.sv:25, cosine head of      bit 0 of one majority term
       the sine interpolation                     stuck at 1
20     ouzel_horner_round.sv:33, P4 step          positive saturation never
                                                  reached
25     ouzel_project_place.sv:19, row clamp       no case clamps rows at a limit
                                                  whose bit 8 is 0
100    ouzel_regs_apb.sv:288, read answer         condition stuck at 1
103    ouzel_issue.sv:138, strip counter          no frame has more than 16
                                                  strips
=====  =========================================  ===============================
