.. ===========================================================================
.. design_review.rst   Findings of the plan review and their cover
.. ===========================================================================

======================
Design review
======================

1. Findings
===========

The plan was reviewed before design work by reviewers with no part in it,
who worked concrete cases through it and reported only faults they could
show. Each finding below gives the failing case, its severity, the fix now
in the specification and the test or run that covers it. Bench runs are
named as in the testbench chapter (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - O1
     - One scalar P on (vy, vz) for both lenses mirrors lens 1: the point
       v = (-0.8, 0.42, 0.42) needs +k on the column and -k on the row.
     - high
     - Lens 1 works on (-vx, -vy, vz), the direction turned 180 degrees
       about z (interface 3.5).
     - Model self-check of known points in each image quadrant of both
       lenses; bench run quadrants.
   * - O2
     - With the tile below as the only prefetch, a strip at 45 degrees
       from lens 0's axis enters about 170 unfetched tile columns:
       m = 0.43 and r = 0.51.
     - medium
     - Four beats buffered and written in one held cycle each (c = 8), and
       the first read also requests the tile below on the drift side.
     - Bench run workload (rate, misses and prefetches counted) on a
       sample that includes sideways strips.
   * - O3
     - In a seam-only strip passq drains half a pixel a cycle; freezing
       I1 to W2 puts 23 pixels in flight and 46 cycles of latency.
     - medium
     - passq throttles by credits taken at I1.
     - Bench run latency (plain row and seam-only row).
   * - B1
     - A 16x16 Booth product with its add is about 1,000 ps at SS in one
       stage, while an add-only stage is under the 489 ps floor.
     - high
     - Every multiply-add is two stages cut inside its tree.
     - Stage timing table after placement.
   * - B2
     - The plan allowed stages to be added in R and P, whose latency the
       replay buffer and descriptor schedule depend on.
     - high
     - R is exactly two stages and P exactly 2 (POLY_TERMS - 1).
     - Bench run latency; stage table lists R and P stages by name.
   * - B3
     - With 97 to 118 ps of clock-to-output and 36 ps of setup, the logic
       budget is about 675 ps, not 740, and a 90 % ceiling passes stages
       that fail setup.
     - medium
     - About 675 ps of logic and wire a stage; share defined from the
       D-pin arrival; setup slack bounds it from above.
     - Stage timing table after placement.
   * - B4
     - At 14.4 pixels a degree the same sideways drift gives 162 misses in
       46,080 pixels, m = 0.35 and r = 0.53.
     - high
     - As O2.
     - As O2.
   * - B5
     - One row-parity register selects all 144 descriptor bits at R1,
       three times the fanout limit.
     - medium
     - Nine kept copies, one per 16-bit component.
     - Register fanout report after placement.
   * - L1
     - A hold for a fill write lets the seam SRAM read the next item's bin
       (or give X with ce low), and W2 later captures that word as the
       held item's, about once every 40 pixels.
     - high
     - The seam word is captured in the cycle after its read whatever the
       hold, as the bank data is.
     - Bench run seam (hold landing on every stage offset of seam
       pixels); cache pipeline model.
   * - L2
     - A START acknowledged 1 ns before rst_n falls gives a 4 ns
       acknowledge pulse; a status or seam-table read during rst_n never
       completes.
     - high
     - The core reset is synchronized into apb_clk; while it is set the
       APB side drops its request and pending start and ends core
       accesses with pslverr (interface 8.1).
     - Bench run resets (rst_n in each apb_clk cycle of a START, a status
       read and a seam-table write; a read issued during rst_n); regs
       unit test.
   * - L3
     - With seam-only strips passq fills and a pixel waits up to 16
       cycles, leaving fewer stages for additions than the plan assumed.
     - medium
     - Credits equal to the I1-to-Q depth; seam-only latency about 33
       cycles; at most 11 stages added outside R and P.
     - Bench run latency on a seam-only row, as O3.
   * - L4
     - With a plain two-flop synchronizer the internal reset asserts two
       edges late, so handshake outputs stay active while the partner is
       already in reset.
     - medium
     - Reset synchronizers that assert at once force the handshake
       outputs low; the pass-through has no reset and flushes in two
       cycles.
     - Bench run resets (each handshake output high when rst_n falls);
       four-state reset simulation.

2. Findings of the specification review
=======================================

Writing the interface chapter added the findings below. Each is now part of
the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Lens 1 negates v.x = -32768, which has no positive Q1.15 value.
     - medium
     - The lens frame saturates the negation (interface 3.5).
     - Project unit test at -32768; model self-check.
   * - S2
     - A window at the last column or row needs a pixel beyond the image.
     - medium
     - Coordinates are clamped so that the outside pixel has weight zero,
       and its tile coordinate is clamped to the grid (interface 3.6).
     - Bench run quadrants (windows at the image edge).
   * - S3
     - An APB seam-table access during a frame meets the W1 read of the
       pipeline on the single SRAM port.
     - medium
     - Seam-table accesses are refused while BUSY (interface 7.2).
     - Bench run apb.
   * - S4
     - If BUSY were taken from the core's status alone, a configuration
       write could land between the START acknowledge and the synchronized
       busy bit.
     - medium
     - BUSY is set by the START write and held until the synchronized frame
       end (interface 7.3).
     - Bench run apb; regs unit test.
   * - S5
     - The kit's SRAM model returns X after a cycle with ce low, so a read
       result held over a stall is lost.
     - high
     - Every SRAM read is captured in the cycle after it, whatever the
       hold (specification 2.3).
     - Bench runs seam and backpressure.

3. Cases from a second reading of the plan
==========================================

A second reading of the plan against the requirements raised the four
cases below. Each now has a directed test in the testbench, and each test
passes on the design as it stands, so the design was left unchanged. The
tests are named as ``test=NAME`` with the bench run that carries them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Id
     - Case
     - Rule that holds
     - Cover
   * - P1
     - A frame reuses tiles that the previous frame left valid, because
       tags hold tile coordinates only, and blends old pixels into the new
       image.
     - A start comes only after the frame end, which waits until no read
       is queued or outstanding, and ``frame_start`` empties every set of
       both caches (tile cache chapter, section 6; interface 7.3).
     - ``test=frames`` in run quadrants: six frames back to back, two
       images at two pairs of bases, same geometry, each bit-exact.
   * - P2
     - The bank data of the pass in T is captured in a held cycle over the
       window of the older pass in B1, or the seam word over W2.
     - The stages from T on run in the first held cycle, so D and W2
       capture every read in the cycle after it, whatever the hold (tile
       cache chapter, section 5.4; S5 above).
     - ``test=holds`` in run latency: seam geometry in which most
       neighbouring pixels change bin, fill latency and output
       back-pressure stepped through every phase, bit-exact.
   * - P3
     - Two replayed passes whose tiles share sets evict each other for
       ever, and the block hangs.
     - The pass behind a missing pass is caught with it and its lookup has
       no effect, so only the oldest pass allocates until it hits (tile
       cache chapter, section 5.3); the pipeline model proves that every
       pass leaves.
     - ``test=poles`` in run conflict: consecutive pixels on the two poles
       of one lens, tiles in clashing sets, five fill latencies, each frame
       ending within its time-out.
   * - P4
     - An APB read of the seam table during a frame meets the W1 read on
       the single SRAM port.
     - Every seam-table access is refused with ``apb_pslverr`` while BUSY
       (interface 7.2; S3 above).
     - ``test=apb_frame`` in run apb: hundreds of refused accesses in
       running frames, each frame bit-exact, reads between frames
       returning what was written.

4. Findings of the integration review
=====================================

The review of the integration plan gave the three findings below. Each fix
is now part of the block's views or of the integration level ouzel_top,
and each cover names the run that covers it. Run top-6 is ouzel_top on
the views of release 1.1, which run full-9 rebuilt byte for byte and whose
block sign-off passed, and flat-6 the flat timing of both
(runs/release_second.rst). top-4, full-5 and flat-4 covered the same
findings for release 1.0 (runs/release.rst). On the views committed from
head-3, top-12 and top-13 gave the same results, with ir open as before,
and flat-11 passed all 28 comparisons. The clean-checkout run full-16,
the run of release 1.2, rebuilt those views byte for byte, and its top-14
and flat-12 gave the same results again (runs/synthesis_repeat.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - T1
     - Port budgets at the top count from the wrong edge. The registers
       behind every port are inside the block, and the top has none whose
       arrival could stand in, so counted from the clock ports each output
       loses the block's tree latency (360.1 ps of ``clk`` at SS in
       closure-1) and each input's hold at FF needs it again.
     - high
     - Virtual clocks ``clk_outside`` and ``apb_clk_outside`` arrive with
       the block's mean register arrival at each corner, read from the
       block's sign-off report, and the budgets are listed in the
       integration level's sign-off configuration (integration 5.2).
     - The top's sign-off in top-6, both modes at SS, TT and FF, passed
       slack with +34.9 ps of setup and +30.2 ps of hold, and the worst
       slack of each port group is in the integration notes (5.3). Flat
       timing in flat-6, both modes at SS and FF, agrees with the block's
       sign-off within 3.2 ps register to register and with the top's
       within the ring's delay at the ports. The reset arc differed there
       and agrees in flat-9 on the views that write it without the clock
       latency, all 28 comparisons within their bounds (integration 5.4).
   * - T2
     - No typical view of the block. The views were listed at SS and FF
       only, while the top's sign-off also needs the block at the typical
       corner, where it times the top and takes its power and clock
       figures.
     - high
     - A TT Liberty written in its own one-corner session, committed with
       the others and held equal to the rebuilt one by [[rebuilt]]. The
       two SRAM kinds have [[macro]] entries at both levels.
     - The top's whole sign-off run in top-6 ran timing, power and clocks
       with the TT view and passed them. The block's sign-off in full-9
       passed rebuilt, holding the committed LEF and the three Liberty
       files equal to the rebuilt ones.
   * - T3
     - The top's grid reaches no ring cell. The mesh is placed for the
       block's feed points and no strap of it passes over the south and
       north rows of the ring, so the port buffers there have no path to
       the top's supply pins.
     - medium
     - The ring's rails and straps are joined up to M8 and M9 on every
       side (integration 4.1).
     - The grid check passed in top-6. The ir check is listed as a tool
       limit, because its solver puts the block's current at the block's
       centre, and the project's mesh drop stands in for it with 0.271 %
       on VDD and 0.278 % on VSS against 1.0 % (integration 4.3).

5. Findings of the clock network review
=======================================

The plan to rebuild the clock network for power was reviewed against its
budgets by a reviewer with no part in it, who recomputed them from the
sign-off reports of release 1.2. Run dev-1 built the rebuilt network, and
run dev-2 added the clock trims of the ECO stage on the routed tree. Their
sign-off and own checks cover the findings below (runs/clock_power.rst).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - C1
     - The clock stage estimated every clock wire at the 19.3 ohm/um of
       M5, but 7,651 of the 9,957 um of routed leaf wire lies on M2 and M3
       (46.2 and 36.3 ohm/um). A leaf limited by its wire reads nearly the
       same slew at every corner (``u_cache1.cache_t_fy[2]_reg`` has 47.0,
       45.0 and 45.2 ps at SS, TT and FF), and leaves estimated at 50 ps
       reached 61.0 ps at TT in closure-1.
     - high
     - Leaves are capped at about 45 ps on the clock stage's SS estimate,
       with leaf wire taken at the resistance of M3. The TT slew at the
       clock pins is checked after global routing.
     - Sign-off clocks check of dev-2: worst clock-pin slew 45.8 ps at
       TT against 60 ps, with 672 leaves of up to 24 flip-flops.
   * - C2
     - The position of a gate cannot replace balancing cells. A gate leads
       its registers by whole buffer stages (31 to 49 ps each at SS), and
       moving it along a branch gives about 11 ps per 50 um. Wire delay
       does not shrink at FF, so a group balanced by wire at SS arrives
       about 14 ps late at FF, more than the +11.3 ps hold margin of
       release 1.2.
     - high
     - Small delay cells in front of the gates hold every gated group
       within 5 ps of the free tree at SS and FF.
     - Open at FF. After routing 61 of 91 groups of dev-1 lay more than
       5 ps from the free tree (worst +22.4 ps at SS). With the ECO
       stage's trims of threshold voltage on the routed tree, every group
       of dev-2 is within 5 ps at SS and 15 lie 5.2 to 7.1 ps off at FF,
       listed as gated_group_window. Setup +7.0 ps and hold +10.1 ps at
       FF.
   * - C3
     - The port register window of 30 ps either side of the mean is wider
       than the input budgets. ``m_axi_rresp[1]`` reaches
       ``u_fill.fill_r_error_reg`` with +10.4 ps at SS while that register
       sits 6.5 ps after the mean, and the worst ``desc_`` and ``pix_``
       inputs fail when their registers are about 30 ps early. A trial
       tree had ``u_fill.slot_count[2]`` 29 ps early, with -21.8 ps from
       ``m_axi_arready``.
     - medium
     - The limits at SS are one-sided. AXI capture registers are clocked
       no earlier than the mean, and descriptor and pixel capture
       registers no earlier than 20 ps before it.
     - Clock report of dev-2: every input capture register within its
       limit (AXI +4.4 ps, descriptor and pixel -9.4 ps at worst), and
       every port register within 30 ps (worst +27.3 ps at SS). Port
       slack passed in sign-off.
   * - C4
     - Clocking the enable register of a tag gate no later than its gate
       moves whole groups. The launching register of the worst path sits
       at the mean, and the 132 ps of skew comes from the tag gate leading
       its own 13 registers by about 80 ps. Moving the 204 registers of
       the ``d_clk`` group 80 ps early, or the 832 tag registers 80 ps
       late, would drive 208 tag hold endpoints negative at FF.
     - medium
     - Each tag enable is budgeted as the subtree delay of its gate plus
       variation within the 132 ps. The tag subtrees are no deeper than in
       release 1.2, and both groups stay at the mean.
     - dev-2: worst setup +7.0 ps at SS on the gate of tag set 30, hold
       +10.1 ps at FF; each tag gate drives one BUFx6f.
   * - C5
     - The power target closed only at the slew cap. The network draws
       9.39 mW, of which 1.85 mW charges sink pins and 0.81 mW leaf wire
       that no rebuild removes. Slower edges raise the internal power of
       the flip-flops by 0.18 to 0.33 mW, and leaf buffers of any size
       cost about the same energy per flip-flop served at the same slew.
       Fuller leaves give a network of about 4.6 to 5.1 mW and a logic
       power of 21.1 to 21.7 mW, which left a target of 21.8 mW almost no
       reserve.
     - medium
     - A power budget for each part of the network, with a reserve, is
       given in the specification, section 6.4 (Clock network power), and
       the target is 22.0 mW.
     - dev-2: logic 21.83 mW, network 5.58 mW, against the budget in
       runs/clock_power.rst, section 4.

6. Findings of the functional ECO review
========================================

A functional ECO that would refuse START with ``OUT_STRIPS`` or
``OUT_ROWS`` at 0 was reviewed against the interface, the register RTL, the
testbench notes and the sign-off ECO checks. It was withdrawn on the first
finding, and E2 to E4 apply to the next ECO. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - The hazard that the ECO guards against does not exist in the RTL.
       With ``OUT_STRIPS`` or ``OUT_ROWS`` at 0, START is accepted,
       the core copies the configuration, and the frame meets its end
       condition one cycle later. ``desc_ready`` stays low, no read or
       pixel is issued, and BUSY falls a few ``apb_clk`` cycles after the
       write. The counters and ERRORS are cleared and both tile caches
       invalidated, as for any frame.
     - high
     - No ECO. The interface (7.3) is corrected to describe the empty
       frame that the RTL runs.
     - The bench test ``empty_frame`` (apb run) starts three empty
       frames, ``OUT_STRIPS`` at 0, ``OUT_ROWS`` at 0 and both at their
       reset values, each after a frame that leaves every counter and
       ERRORS non-zero. It checks that BUSY falls within 11 ``apb_clk``
       cycles, that no descriptor, read or beat passes, and the counters.
   * - E2
     - The integration level of an ECO would simulate the old RTL. The
       top's design file lists the block's RTL files, which stay unpatched
       under the ECO rule, and the levels check compares only those top
       RTL files that appear among the inputs of the block run.
     - medium
     - An ECO gets a top design file of its own, which lists the patched
       copy, and a top configuration of its own.
     - Integration level sign-off of the next ECO.
   * - E3
     - A LEF rebuilt from another folder differs in its header. The views
       script names the database path in the first comment of the LEF, and
       the rebuilt-views check compares tokens, so the LEF of an ECO
       written from its own folder differs from the committed LEF in one
       token while every pin and obstruction is equal.
     - low
     - An ECO commits its views as its own, each with a rebuilt entry of
       its own, and its record states what differs.
     - Sign-off of the next ECO.
   * - E4
     - Two refusal rules would meet during a core reset. A START written
       while CORE_RESET is set is dropped without ``apb_pslverr``
       (interface 8.1), while the ECO would have answered the same write
       with ``apb_pslverr`` when either register is 0.
     - low
     - Moot, because the ECO is withdrawn. A later change to refusals
       states which rule applies where two meet, and tests a START during
       a long ``rst_n`` with a register at 0.
     - The next ECO that changes refusals.

7. Review of the storage clock gates
====================================

The clock gates on the descriptor FIFO entries, the output FIFO entries
and the event counters (specification, section 2.3), and the ECO stage's
rule that only sign-off misses start a round, were reviewed once by one
reviewer with no part in them. The reviewer read the requirements, the
specification, the interface, the changed RTL and ECO script and the run
record, and worked the cases below. No fault was shown.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Result
   * - Descriptor entry at the write pointer live while its gate is open
     - Never. ``desc_ready_q`` is high only with at most three entries
       held, by reading and by a search of all 128 reachable states of
       the pointers, the pending push and ready, with drops, frame starts
       and core resets. Lockstep simulation of the old and new modules,
       3 seeds of 400,000 cycles with the FIFO full in about 23,000 of
       them, gave no difference at the ports.
   * - Output FIFO entry at the write pointer live on a push
     - Never. The store holds at most 6 of its 7 entries, by a search of
       21 states of the store, the stream register and the hold with
       ``pix_tready`` free, and by lockstep simulation at four
       ``pix_tready`` patterns.
   * - Counters
     - Every condition that changes a counter opens its gate. Lockstep
       simulation took ``CYCLE_COUNT`` past 65,536.
   * - Gate enables
     - Every enable comes from registers, and check_build fails on a
       gate enable reached from an input.
   * - ECO rule
     - Every sign-off timing and electrical miss still starts a round.
       The stage measures hold in func alone, so after an electrical
       round shift-mode hold is left to sign-off, whose slack check
       covers both modes (+2.7 ps in dev-6).
   * - Power
     - The figures add up. The workload's descriptor source is eager,
       which keeps the FIFO full. A source that delivers each descriptor
       just in time keeps one entry clocked, about 0.2 to 0.3 mW more by
       estimate, within the 22.0 mW target.
