.. ===========================================================================
.. prefetch_tag.rst   Whole-tag prefetch check, run dev-3
.. ===========================================================================

================================
Whole-tag prefetch check (dev-3)
================================

The first read of a tile requests the tile below it (Ouzel-STCH tile
cache, section 4). The prefetch check of each lens cache took a candidate
as present when its set was Valid with a tag that agreed in ``tx[3:2]``
and ``ty[4:3]`` only. A set that held another tile 16 columns or 32 rows
away with those four bits equal therefore dropped the prefetch, and the
window later missed on that tile. No pixel was wrong, but each such tile
cost a demand miss (about 70 held cycles at a fill latency of 40). This
record covers the fix, its test and the layout run dev-3 that carries it.
The excerpts named below are in runs/prefetch_tag/.

1. Fix
======

The row word of the prefetch check now carries the whole 13-bit tag of the
candidate's set, and ``present`` compares it with ``{tx[8:2], ty[8:3]}``
of the candidate (ce7eb4b). A candidate is skipped only when its set is
Pending, or Valid with the candidate's tag, or on the other conditions of
section 4.2. The tile cache and interface chapters were corrected with it
(7eccd12).

2. Test
=======

The reference model's settled reads now skip a candidate only when its set
holds that very tile, which changed no earlier case. The generated case
``prefetch`` leaves tiles (18, 1) to (18, 3) of strip 0 in sets 6, 10 and
14, and strip 1 then moves down tile column 2 through (2, 1) to (2, 3),
which share those sets and the four tag bits (tests/cases/README.rst,
section 3.18). The cache rules give 2 demand misses, 9 prefetches and 11
reads. The bench runs the case at a fill latency of 40 cycles inside the
pass-through run, because sign-off allows twelve runs and the workload
run, whose activity gives the power, stays as it is. The run checks the
pixels, every tile read and the three counters.

On the RTL before ce7eb4b the run fails::

    FAIL prefetch: DEMAND_MISSES 5, the cache rules give 2 (cycle 10667, 9483.029 ns)
    FAIL prefetch: PREFETCHES 6, the cache rules give 9 (cycle 10667, 9483.029 ns)
    BENCH FAIL 2 failures

On 93086bc every run passes (tb/run.sh, 21.0 s for the twelve runs)::

    prefetch: 768 beats, 0 mismatches, 1046 cycles, DEMAND_MISSES 2 PREFETCHES 9 TILE_READS 11 HOLD_CYCLES 202, ends at cycle 10487
    prefetch: 11 tiles read by 11 reads, 11 listed; 0 outside the list, 0 above and 0 below their counts

The tile reads total 11 with either RTL, so only the counters catch the
fault. The workload run now gives 620 pixels a kcycle, against 608 with
the partial compare, because the workload also met such sets.

The Murphi pipeline model lost its free input that let any prefetch check
skip. It explores 37,684 states in 16 s (39,091 in 38 s before) and
reaches every cover. With the Pending test taken out of its prefetch check
it fails the invariant "a Pending set is owned by exactly one read".

``signoff run signoff/ouzel_stch.toml --only
lock,design,bench,mutants,coverage -j 3`` on 4ce97b5 passed every item in
401 s, with the same two survivors as release 1.2 (1, equivalent, and
101).

3. Run dev-3
============

dev-3 is ``make signoff`` on a clean clone of 7eccd12, beside the locked
limits, at 12 threads. Its netlist has 60,170 cells by sign-off's count,
against 57,544 in dev-2. The wider compare adds the 8-to-1 row read of nine more tag bits in
each column of both caches. The rest of the difference is not separated
from synthesis, which orders some of its work by memory address: the RTL
of ce7eb4b, whose files differ from 7eccd12's in comments only, gave
59,656 cells by Yosys's count, against 60,179 for 7eccd12's.

The flow reached the global route at +0.8 ps of setup at SS after repair
(eco_dev3.txt). Two ECO rounds then left the enable of the gate of tag
set 16 of lens 1 at -2.6 ps at SS::

    Startpoint: u_cache1.cache_d_pf_row_a[3]_reg
    Endpoint: u_cache1.g_tag[16].u_gate_tag.u_icg
      385.5  clock network delay (propagated)
     1128.1  data arrival time
      280.5  clock network delay (propagated)
       -2.6  slack (VIOLATED)

The path runs from the row register of the prefetch candidate through the
8-to-1 read of the tag (seven cells), the 13-bit compare (an XNOR and three
OR levels), the allocation and the gate's enable, and loses 105 ps to the
gate's lead over its registers, as the tag enables did before. Each round
repaired it on the extracted parasitics, +10.8 ps in round 2 and +11.1 ps
in round 3, and the routed round gave -2.6 ps and -0.2 ps with the same
cells on the path. Why the repair's expectation and the routed result part
by 11 to 13 ps on this path was not found. The sign-off command read the
same -2.554 ps on round 2's layout (``--only timing``).

The ECO stage therefore now allows three rounds (b9f44e9) and ends with
flow/ouzel_stch/eco_vt.tcl (b3de585), which swaps the logic cells of the
worst SS setup path to a faster threshold voltage in place, longest stage
first, until setup reaches +3 ps. Five swaps on round 3's database gave
+3.7 ps, with hold unchanged at +16.7 ps at SS and +11.3 ps at FF. Make
ran dev-3's flow to the finish of round 2. The third round and the swaps
were run by hand on its build with the committed scripts and the
commands that make uses, and ``make gds`` and ``make views`` followed.
A clean clone of b3de585 or later runs them inside ``make eco``.

4. Sign-off of dev-3
====================

With dev-3's views copied into the clone's views/, ``signoff run
signoff/ouzel_stch.toml --record -j 12`` on its build gave SIGNOFF PASS
with 29 checks in 902 s, lock and rebuilt among them, and wrote the
block's rows of runs/signoff.csv in the clone (signoff_dev3.txt). Record
was not judged, because the run wrote it. The figures are compared with
dev-2's below, func at TT for power.

==================================  ======================  ======================
Figure                              dev-2                   dev-3
==================================  ======================  ======================
setup at SS, func (ps)              +7.0                    +3.7
hold at SS / TT / FF (ps)           +13.4 / +14.4 / +10.1   +16.7 / +15.5 / +11.3
power on the workload (mW)          93.27                   93.88
logic, power less the SRAMs (mW)    21.83                   22.44
clock network (mW)                  5.58                    5.74
workload rate (pixels a kcycle)     608                     620
synthesized cells                   57,544                  60,170
cell area (um2)                     9,187.0                 9,400.7
wire length (um)                    426,491                 446,189
mean clk arrival at SS / FF (ps)    369.1 / 199.7           366.6 / 199.0
worst port register (ps)            +27.3                   +27.0
gated groups over 5 ps at SS / FF   0 / 15                  6 / 29
==================================  ======================  ======================

The worst setup path at SS is the tag set 16 enable of lens 1 at +3.7 ps
(worst_setup_dev3.txt). The logic takes 22.44 mW against the
specification's 22.0 mW (section 6.4). Of the 0.61 mW added, the workload
runs 2 % faster, since fewer tiles miss, and the logic grew by 2,626
cells; the two were not separated. The gated groups over 5 ps are all
late tag groups, 6 at SS up to +15.8 ps and 29 at FF up to +11.3 ps
(own_checks_dev3.txt), against 15 at FF in dev-2. The static IR drop
is 0.97 % (6.8 mV).

The own checks passed but one. The shift simulation shifted every chain
through exactly its length (chains 0 to 5 at 1,212 flops, chain 6 at 1,211
inverted, chain 7 at 476), and the four-state simulation passed. Register
fanout failed: the eight tag copies of the prefetch row register drove 106
sinks each and two candidate column registers 64, against the
specification's 48. dev-3 is therefore not a release candidate, and its
views were not committed. Flat timing was not run on it.

The integration level was built and signed off on dev-3's views and
report (top-18, ``make top-signoff`` in the clone, signoff_top18.txt). It
gave SIGNOFF OPEN with 28 checks passed, levels and record among them,
+23.7 ps of setup, +32.7 ps of hold and 94.43 mW on the workload. The ir
item, tried again, still reads 4.19 % on VDD and 5.37 % on VSS and stays
open under its tool row, and the mesh drop is 0.262 % and 0.269 %.

5. Register copies (ca27593)
============================

Each column now reads the table through five kept copies of the prefetch
row register (flags and four parts of the tag) in place of two, and each
candidate selects its row word through two kept copies of its column. At
the floorplan of this RTL the register fanout check reads 43 sinks at
most (59,983 cells). Every bench run passes (21.7 s), and
``signoff run signoff/ouzel_stch.toml --only
lock,design,bench,mutants,coverage -j 3`` passed in 428 s with the same
two survivors. The copies also take the buffers off the row register on
the path that missed setup in dev-3 (94 ps of buffers behind the row
register in worst_setup_dev3.txt).

dev-4 is the flow on ca27593 in a working build at 8 threads, run to
judge the copies at placement and global route (eco_dev4.txt). On its
placed database the register fanout check reads 44 sinks at most. After the
tree, setup at SS is +8.9 ps (-5.9 ps in dev-3) and hold +17.4 / +10.7 ps
at SS / FF. After the global route and its repair, setup is -3.6 ps
(+0.8 ps in dev-3), on ``u_hold.hold_index_select[0]_reg`` to
``u_cache0.cache_t_raw_first[2]_reg``, with no overflow. The prefetch
paths now come after it: the worst from a row copy reaches
``u_cache0.entry_req[9]_reg`` at +3.1 ps, and no tag enable is among the
worst three. The detailed route ended with no DRC marker, and on its
extracted parasitics the ECO stage found -23.6 ps of setup at SS (TNS
-130.0 ps, -9.5 ps in dev-3), hold +12.1 / +2.6 ps at SS / FF, 58 gated
groups over 5 ps and 5 port registers outside their limits, 32 and 0
after its first trims. dev-4 was stopped there, in its first ECO round,
when the session ended. ci-12, ``.ci/run`` on a clean clone of ca27593 with an empty
HOME, passed in 1,205 s; its floorplan check reads chains of 1,225 and
1,224 flip-flops on ``clk`` and 476 on ``apb_clk`` at global placement.

6. Failed or unchecked
======================

* dev-3 failed the register fanout limit and the logic power target, as
  above. ca27593's fanout was checked at the floorplan and on dev-4's
  placement only, and its routed timing, clock tree and power are not
  measured.
* dev-4 was stopped in its first ECO round, with -23.6 ps of setup at
  SS on the routed database; its worst paths were not read.
* Why the ECO rounds' expected slack on the tag enable parted from the
  routed result by 11 to 13 ps was not found.
* The third ECO round and the threshold swaps ran by hand on dev-3's
  build with the committed scripts. No clean clone has yet run them
  inside ``make eco``.
* dev-3's flat timing was not run, and its views and records were not
  committed, because dev-3 is not a release candidate.
* The extra logic power of dev-3 was not split between the faster
  workload and the added cells.
