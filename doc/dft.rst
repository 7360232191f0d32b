.. ===========================================================================
.. dft.rst   Scan chains, shift mode and the floorplan check
.. ===========================================================================

===========================
Ouzel-STCH design for test
===========================

Every flip-flop of ouzel_stch except the two reset synchronizers is a muxed
scan flip-flop. The flip-flops are stitched into eight chains after global
placement, seven on ``clk`` and one on ``apb_clk``, and each chain runs from
``scan_in[c]`` to ``scan_out[c]``. In shift mode ``scan_en`` is 1, every
clock gate is open and both clocks run at 100 MHz from the tester. In
functional mode ``scan_en`` is 0 and the chains are invisible.

1. Scan architecture
====================

1.1 Scan cells
--------------

Synthesis maps every register to DFFHQNx1 (DFFHQx4 is excluded because it has
no scan twin). After the floorplan, ``flow/scan/swap.tcl`` replaces every
DFFHQNx1, x2 and x3 by SDFHx1 of the same Vt flavour. The instance keeps its
name, its placement, its region group and its D, CLK and QN nets, so the
functional netlist is unchanged when SE is 0. SE goes to ``scan_en``. SI is
parked on ``scan_en`` until the chains are stitched.

The cells used by the chains are listed below.

=========================  =================================================
Cell                       Use
=========================  =================================================
SDFHx1_ASAP7_75t_{R,L,SL}  scan flip-flop, QN = not (SE ? SI : D)
ICGx1_ASAP7_75t_R          stage clock gate, SE on ``scan_en``
BUFx2_ASAP7_75t_{R,L,SL}   ``scan_out`` driver, flavour of the last flop
DFFASRHQNx1_ASAP7_75t_R    reset synchronizer stages, not scanned
=========================  =================================================

1.2 Chains
----------

The chains are assigned to the ports as shown below. The ``clk`` flip-flops
are split into seven bands of equal count from south to north, and chain 0 is
the southernmost. The shift mode constraints use the same assignment.

=======  =========  ============  =============  ============================
Chain    Clock      Input         Output         Length
=======  =========  ============  =============  ============================
0 to 6   clk        scan_in[c]    scan_out[c]    N_clk / 7, rounded up or down
7        apb_clk    scan_in[7]    scan_out[7]    N_apb
=======  =========  ============  =============  ============================

N_clk and N_apb are the numbers of scan flip-flops in each domain. The
hand-off layout (release 1.3, run full-19) holds 9,040 scan flip-flops,
8,564 on ``clk`` and 476 on ``apb_clk``, and its chains measure as listed
below in the shift simulation of that layout.

=======  =========  ======  ==========
Chain    Clock      Length  scan_out
=======  =========  ======  ==========
0 to 2   clk        1224    true
3 to 6   clk        1223    inverted
7        apb_clk    476     true
=======  =========  ======  ==========

The seven ``clk`` chains differ in length by one flip-flop at most. The
stitcher writes the lengths of the current layout, and every chain in order,
to ``build/ouzel_stch/reports/scan_chains.txt``, and the floorplan check and
the shift simulation both read the chains back from the database.

Within a band the chain follows a serpentine over an even number of
horizontal strips, so that it starts and ends at the west side of the band,
next to the scan pins on the west edge. The strip height is
sqrt(3 A / n) for a band of area A holding n flip-flops, which minimizes the
sum of the hop lengths (the Manhattan distances between consecutive flops)
for an even spread. The stitcher's report gives that sum for each chain.

1.3 Inversion
-------------

SDFHx1 has only a QN output, so every stage inverts the bit that it shifts.
The last QN drives ``scan_out[c]`` through a buffer. A bit applied to
``scan_in[c]`` before rising edge k therefore appears on ``scan_out[c]``
after edge k + L - 1, where L is the chain length, and it is inverted when L
is odd. Test patterns must be written with this parity. Buffers or inverter
pairs that the flow adds later between QN and SI change neither the length
nor the parity.

1.4 Flip-flops left out
-----------------------

The four DFFASRHQNx1 stages of the two reset synchronizers (``rst_n`` and
``apb_rst_n``) are not scanned. The kit has no scan flip-flop with an
asynchronous set or reset, and a plain muxed flop would need a reset bypass
in test mode, which fails the crossing check in the test modes. Their
outputs are static during shift, because every scan flip-flop takes its reset
through D, which SE deselects. The chains therefore do not depend on
``rst_n`` or ``apb_rst_n``. The kept reset copies below each synchronizer
are ordinary scan flip-flops.

Each two-flop synchronizer (ouzel_sync2) stays in the chain of its
destination clock. Its first stage (``*sync_s1*``) is always followed
directly by its own second stage, so the first stage gains no new load and
never ends a chain. A chain ending on a first stage would give that stage a
second load at a port, which the crossing check fails.

1.5 Clock gates in shift mode
-----------------------------

Every stage group is clocked through an ICGx1 whose SE is tied to
``scan_en``. In shift mode the gate latch is held open whatever its enable,
so every gated branch receives each shift edge. No chain mixes ``clk`` and
``apb_clk``, so no lockup latch is needed. Within ``clk``, the gated and the
free branches come from one tree, and a hop from one branch to another is a
hold path that the flow repairs like any other.

2. Shift mode
=============

2.1 Assumptions
---------------

The shift mode constraints rest on the assumptions listed below.

=========================  =================================================
Item                       Assumption
=========================  =================================================
clk, apb_clk               10 ns each from the tester, asynchronous to each
                           other, no path between them in shift
scan_en                    1 for the whole shift, set before the first
                           shift edge, held by case analysis
scan_in[c]                 driven by the tester, valid 3.0 ns after the edge
                           of the chain's clock
scan_out[c]                strobed by the tester 3.0 ns before the next edge
rst_n, apb_rst_n           high, with the clocks running
other inputs               any value, they reach no SI pin
=========================  =================================================

The capture cycle is not part of this mode. The shift paths are QN to SI
connections with little logic, so hold at the fast corner decides them and
setup has nearly the whole 10 ns period.

2.2 Ports
---------

The scan ports are declared in the RTL, ``scan_in`` unused and ``scan_out``
tied low. The stitcher connects ``scan_in[c]`` to the first SI of chain c and
replaces the constant on ``scan_out[c]`` by a buffer from the last QN. The
sign-off configuration lists these ports as inserted after synthesis and
compares the layout with the RTL with ``scan_en`` held at 0.

3. Verification
===============

3.1 Shift simulation
--------------------

``flow/scan/shift_sim.sh`` flushes every chain of a netlist written from the
stitched database::

    flow/scan/shift_sim.sh [DB.odb [scan_chains.txt]]

The database defaults to ``build/ouzel_stch/3_place.odb`` and the chain
list to ``build/ouzel_stch/reports/scan_chains.txt``.

The script writes the netlist with OpenROAD, builds the combinational cell
models from the kit Liberty with Yosys, and uses the models of
``tests/scan/scan_cells.v`` for SDFH, DFFASRHQN and ICG. Every flip-flop
output changes 20 ps after its edge while the clock tree, the gates and the
logic have no delay, so no flop can take its neighbour's new value at the same
edge. Macros get stubs with unknown outputs. A cell without a model stops the
run, so an unswapped DFFHQN fails it.

The bench ``tests/scan/shift_tb.sv`` runs Icarus with ``scan_en`` at 1, both
clocks at 10 ns, and a separate pseudo-random stream on each ``scan_in``. It
shifts for the longest chain plus 96 cycles and checks each chain as follows:

* before edge L - 1, ``scan_out[c]`` is still unknown, so no path is shorter
  than L;
* from edge L - 1 on, every bit equals the input of L - 1 edges earlier,
  inverted when L is odd, for at least 96 bits.

It prints one PASS or FAIL line a chain and a closing count, and exits
non-zero on any failure or when it cannot run. A chain with one flip-flop
bypassed fails with errors from the first expected bit on.

3.2 Floorplan check
-------------------

``flow/scripts/check_floorplan.tcl`` judges a placed database, by default
``build/ouzel_stch/3_place.odb``::

    FLOORPLAN_DB=build/ouzel_stch/3_place.odb CORE_UTILIZATION=54 \
      openroad -exit -no_splash flow/scripts/check_floorplan.tcl

The rules are listed below. Each prints one PASS or FAIL line with its
figures and up to ten offending objects, and the run ends with
``floorplan: N passed, N failed`` and a non-zero exit on any failure.

==============  ============================================================
Rule            Requirement
==============  ============================================================
utilization     cell and macro area over core area within 3 points below
                and 8 points above the start target (CORE_UTILIZATION,
                54% by default); scan cells and repair buffers add area
                after the core is sized
outline         die height over width 1.40 +- 0.02
macros          8 fakeram_256x64 and 1 fakeram7_256x32, fixed, inside the
                core, origin on the manufacturing grid, every signal pin on
                a track of its layer; per lens group (west and east half)
                the west column MY and the east column R0; each group
                within 2 um of the north edge and of its side edge
keep-outs       every macro side that faces cells keeps 1 um clear, by
                halo, hard placement blockage or cut rows
pins            every port on the edge of its interface (``pt_in_``,
                ``apb_p``, ``scan_``, ``apb_clk``, ``apb_rst_n`` west;
                ``pt_out_`` east; ``m_axi_`` north; ``desc_``, ``pix_``,
                ``clk``, ``rst_n`` south), none on an edge segment covered
                by a macro, both pass-through sides in the lower half at
                overlapping heights, APB and scan pins above ``pt_in_``
pass-through    the flop behind each ``pt_in_`` port and before each
                ``pt_out_`` port (traced through buffers and inverters) lies
                inside its placement region and within 10 um of its side of
                the die
layers          the block's signal and clock layer limits, pins, guides and
                wires on M1 to M7
scan            once ``scan_in`` drives anything: each chain traced from
                ``scan_in[c]`` through SI and QN reaches ``scan_out[c]``,
                7 chains on ``clk`` and 1 on ``apb_clk``, lengths within one
                flop per domain, every scan flop on a chain, no chain ending
                on a synchronizer's first stage, and every SDFH and ICG
                taking SE from ``scan_en``
==============  ============================================================

Each rule was shown to fail on a copy of a placed database broken for it.
