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
