.. ===========================================================================
.. storage_gates.rst   Clock gates on idle storage (dev-5, dev-6)
.. ===========================================================================

==========================================
Clock gates on idle storage (dev-5, dev-6)
==========================================

The whole-tag prefetch check (runs/prefetch_tag.rst) raised the logic
power of dev-3 to 22.44 mW, against the 22.0 mW of the specification
(Ouzel-STCH specification, section 6.4). The excerpts named below are in
runs/storage_gates/.

1. Cause
========

Most of the logic's power is clock-pin energy. The 8,959 scan flip-flops
of dev-3 draw 10.04 mW on the workload, about 1.04 uW each, and the
flip-flop's internal energy on a clock edge barely depends on its data.
flow/scripts/idle_registers.py lists, from the power table and the pin
activity of a sign-off run, the flip-flops that see at least 80 % of the
clock edges while their outputs toggle in under 5 % of cycles. In dev-3
these are 2,684 flip-flops, which draw 3.61 mW (idle_registers_dev3.txt)::

    register                                          idle   all  idle mW
    u_desc.desc_fifo_entry                             576   576    0.751
    u_out.store_word                                   224   224    0.318
    u_regs.u_core.count                                216   224    0.301

The descriptor FIFO, the output FIFO and the event counters were loaded
through enables on the free clock. The stage groups are gated, but these
three are not part of any stage group.

2. Fix
======

9a2a72c gives each descriptor FIFO entry, each output FIFO entry and each
event counter a clock gate of its own, 18 gates in all, so the design has
109. The enables were first the writes themselves. Synthesis then gave
57,637 cells (13,658 um2), against 59,983 (13,832 um2) for ca27593,
because the enable multiplexers are gone. All 12 bench runs passed, at
620 pixels per kcycle.

3. Run dev-5
============

dev-5 (clean clone of 9a2a72c, 12 threads) stopped in the clock stage::

    clock.tcl: skew round 1, delay cells on 15 leaf nets, 0 stepped, 0 late registers moved up
    [ERROR EST-0104] inconsistent parasitics state
    Error: clock.tcl, 736 EST-0104

The descriptor entry gates took ``desc_valid`` into their enables and the
output FIFO entry gates ``pix_tready``. The port skew step takes every
endpoint in an input's combinational fanout as a port register, so it
counted the 11 gates, found their clock pins early (a gate leads its
registers) and put delay cells in front of them, on nets that the gate
balance had made in the database alone. The estimate that followed
stopped. The 11 gates were listed from dev-5's placement.

A gate enable from a port would also take the gate's lead out of the
port's input budget. f705dbc therefore builds both enables from registers
alone. The descriptor entry at the write pointer is open while ready is
high, and the output FIFO entry at the write pointer on every push. Both
entries are free then, and the pointers move as before, so the ports see
the same traffic, and all 12 bench runs pass. check_build.tcl, which CI
runs at global placement, now lists every clock gate in the combinational
fanout of an input. On dev-5's placement it fails::

    FAIL  gate_enables  11 problems; no clock gate enable in the combinational fanout of an input

4. Run dev-6
============

dev-6 is a clean clone of f705dbc beside the locked limits, built at 12
threads. Synthesis gave the same netlist as 9a2a72c apart from the gate
enables, and check_build passed at global placement with no gate enable
reached from an input. The stages are listed below.

============================  ==============  ==============  ==========
Stage                         Setup at SS     Hold SS / FF    Other
============================  ==============  ==============  ==========
placement (ideal clocks)      +20.9 ps        +11.8 ps        register
                                                              fanout 46
clock tree                    -0.2 ps         +12.2 / +10.3
global route, repaired        -3.7 ps         +13.3 / +12.0   no overflow
detailed route (extracted)    +4.0 ps         +14.2 / +3.4    0 DRC
============================  ==============  ==============  ==========

After the global route the worst path ran from the seam table's read data
through the 16-bit subtraction of W2 (``u_seam.seam_w2_distance[15]``),
with the SRAM clocked 83 ps after the capture register. After the
detailed route it no longer led.

The routed database met setup, hold and the port limits, but 69 gated
groups lay outside the 5 ps window and one net broke the slew limit
(``u_cache0.cache_d_p00[9]`` QN, 366 ps against 320 ps). The ECO stage
of f705dbc ran a full round. Its clock trims brought the groups to 29,
and its repair expected +10.3 ps, but once its 526 changed nets were
routed again setup read -30.6 ps at SS (eco_round_dev6.txt)::

    figure                                 before        after
    setup WNS ss (ps)                         4.0        -30.6
    hold WNS ff (ps)                          3.4         11.6
    max slew violations                         3            0
    nets rerouted                               -          526

The worst path after the round runs from ``u_project.x2_sy[9]`` to
``u_cache0.cache_t_raw_first[3]``, launched at 403.0 ps and captured at
342.3 ps, so it loses 61 ps to skew. The round was stopped there.

5. Electrical round (480aa22, 6909182)
======================================

The gated group window is the specification's rule for the clock stage,
and it is listed as pending, while setup, hold, the port limits and the
electrical limits are sign-off checks. The ECO stage now starts a round
only for a sign-off miss, and a database that meets setup, hold and the
port limits gets an electrical round: repair_design alone, without clock
trims and timing repair. dev-6 ran its ECO stage again on 6909182. The
bench commits between f705dbc and 6909182 change design.json, and the
synthesis that this started gave the same netlist, so no later stage ran
again before the ECO stage.

The electrical round resized 3 cells and routed 95 nets again, 90 of them
because the incremental global route left their wires ending inside a
pin. It left 0 DRC markers::

    figure                                 before        after
    setup WNS ss (ps)                         4.0          3.6
    hold WNS ss (ps)                         14.2         14.0
    hold WNS ff (ps)                          3.4          3.3
    max slew violations                         3            0
    nets rerouted                               -           95

Setup stayed above the ECO stage's +3 ps target, so the threshold swaps
that follow the rounds made no change. The ECO stage took 2,417 s, of
which the detailed route of the 95 nets took most.

6. Sign-off of dev-6
====================

The views of dev-6 were committed at 78d76ab. On dev-6's build and that
commit, ``signoff run signoff/ouzel_stch.toml --record -j 12`` gave
SIGNOFF PASS with 29 checks, rebuilt among them (signoff_dev6.txt). Its
figures are compared with dev-3's in the table below.

==================================  ======================  ======================
Figure                              dev-3                   dev-6
==================================  ======================  ======================
setup at SS                         +3.7 ps                 +3.6 ps
hold (worst corner)                 +11.3 ps (FF)           +2.7 ps (FF)
block power                         93.88 mW                92.14 mW
logic power (less SRAMs)            22.44 mW                20.70 mW
flip-flops' power                   10.04 mW                8.87 mW
clock gates                         91                      109
cells by sign-off's synthesis       60,170                  58,162
cell area                           9,187 um2 (dev-2)       9,220 um2
register fanout                     106 (fails)             46
SLVT share                          \-                      13.7 %
gated groups outside 5 ps, SS/FF    6 / 29                  41 / 61
==================================  ======================  ======================

The worst setup path at SS runs from the tile cache's D stage to the
bilinear filter (``u_cache0.cache_d_p10[22]`` to
``u_bilinear.bilinear_b1_top[28]``, +3.6 ps, worst_setup_dev6.txt), and
the worst hold path at FF is an AXI read data capture register
(``m_axi_rdata[40]`` to ``u_fill.fill_r_data[40]``, +2.7 ps). Both views
and the workload run of the sign-off come from 78d76ab's bench, with the
empty frame and counter carry tests (the workload run itself is
unchanged, at 620 pixels per kcycle).

Every own check passed (own_checks_dev6.txt). The shift simulation
shifted chains 0 to 2 at 1,224 flip-flops (true), 3 to 6 at 1,223
(inverted) and 7 at 476 (true), 9,040 flip-flops in all. The four-state
run first stopped at compile. The register copies of ca27593 index the
prefetch word with a select of a packed array, which Icarus 13 takes for
a constant expression. Its copy of ouzel_cache.sv now reads the two words
through variables (a5e2596), the same logic, and the run passes with 571
samples. The same rewrite in the RTL itself would give another netlist
(58,251 cells against 57,637), so it waits for the next RTL change.

The layout picture is final_dev6.png.

7. Integration level (top-19)
=============================

On a5e2596, with dev-6's views and sign-off report, ``make top-gds`` and
``signoff run signoff/ouzel_top.toml --record -j 12`` gave SIGNOFF OPEN
with 27 checks passed, levels among them (signoff_top19.txt). Setup is
+37.0 ps and hold +29.5 ps through the ring, and the level takes
92.68 mW. ir is open under its tool row, and reads 4.11 % on VDD and
5.27 % on VSS, where the project's mesh drop gives 0.257 % and 0.264 %::

    fail drop/VDD: 4.1136 % (at most 1), 28.8 mV at u_stch (74.088, 101.304)
    fail drop/VSS: 5.2706 % (at most 1), 36.9 mV at u_stch (73.064, 101.304)
    PASS  mesh_drop: VDD 0.257 % (at most 1), 1.80 mV at 84.888 10.584 um, 117 feed points of 1.125 mA
    PASS  mesh_drop: VSS 0.264 % (at most 1), 1.85 mV at 73.064 21.384 um, 117 feed points of 1.125 mA

``make flat-timing`` on both sign-off runs passed its 28 comparisons
(flat_timing_dev6.txt). The thinnest flat margin is the input setup at SS
in func, +8.3 ps flat against +37.0 ps at the top.

8. Not run
==========

dev-6 is not a release. Its build was made from f705dbc up to the
detailed route and from 6909182 after it, the stage inputs being equal in
content apart from the ECO script and design.json, whose change gave the
same netlist. Release 1.3 needs ``make signoff`` from a clean clone of the
commit that holds dev-6's views and record, beside the locked limits.
