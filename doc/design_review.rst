=====================================
thp_tributary: design review findings
=====================================

1 Scope
=======

The architecture plan was reviewed before design work by reviewers who had
only the requirements and the plan. Each finding below is a failing case
that they worked through the plan, with the fix now in the design
specification and the test or run that covers it. A row whose test does not
exist yet says so.

2 Findings
==========

The table lists every finding. Severity is serious where the case gives a
wrong sample, a hang or a missed target, and minor where it gives a wrong
figure in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - c1 = -0.5, c2 = 0, no reflections, every code 3: the candidate form
       settles to -2.0, 2.0, 3.98 while the serial recursion gives -3.14,
       1.43, 3.71, one sample unit apart.
     - serious
     - The function is the block-parallel form, stated exactly in the design
       specification (section 3); the window range and the departure are
       stated (section 3.5) and the model reports them as figures.
     - Reference model, ``model/figures.py`` and ``model/test_model.py``
       (O1 case); design specification, section 10. The exact function
       settles to 2.0, -4.0 in this case; the review's figures are those
       of the function without the rounding of V0.
   * - O2
     - A 16-lane ripple at 34 to 44 ps a lane takes about 560 ps against
       about 548 ps of logic time at 675.7 ps.
     - serious
     - The selection composes the lanes' nine-state maps as a prefix in two
       cycles (design specification, section 7.3).
     - ``thp_select`` synthesized alone at SS against 675.7 ps (run u1);
       the loop's paths after placement (run p4).
   * - O3
     - Correlating the error sign with sign x[n] leaves r_t wandering for
       random data.
     - serious
     - The regressor of r_t is sign x[n - D_t] from the tap's aligner,
       delayed by the error latency, on lanes 4, 12, 20 and 28.
     - Testbench run ``test=settle`` (reflection of 3/32 at 448 and C1 on
       a 1 - 0.5 z^-1 channel, each from one or two LSB away).
   * - O4
     - The stage table put block b in the output register at cycle 12, not
       14.
     - minor
     - Stage table renumbered (design specification, section 7.2).
     - Testbench run ``test=impulse`` at D = 448, 449, 479 and 1984.
   * - L1
     - Clock gates hide the synchronous resets, so a mid-traffic reset
       keeps the old seed and a four-state run leaves state unknown.
     - serious
     - Every clock gate's enable includes the synchronized reset; the reset
       registers are listed (design specification, section 6.3).
     - Testbench runs ``test=core_resets`` and ``test=reg_resets``, and
       the four-state reset check ``tests/reset_xcheck_tb.sv``
       (``make xcheck``, in CI): from an all-unknown start, no ``dac_`` or
       ``reg_`` output is unknown after both resets and after each alone
       in mid-traffic, at their minimum lengths. The clock gate check
       ``tests/clock_gate_tb.sv`` (``make gatecheck``, in CI) reads every
       gate's enable while the synchronized core reset is high (run m3).
   * - L2
     - After a delay change the aligner's older word belongs to the old
       delay (448 to 1000 gives x[n - 456] on lanes 0 to 7).
     - serious
     - The tap is masked for the first block under a new delay, and D_t and
       r_t switch with the same block.
     - Testbench run ``test=delays`` (448 to 1000, 480 to 479, 449 to 1983,
       1984 to 448).
   * - L3
     - A commit that crosses the synchronizer lands at block b or b + 1
       depending on phase.
     - serious
     - Commits name the block count at which they apply; a late commit sets
       STATUS.late.
     - Testbench run ``test=phase`` with the ``reg_clk`` phase swept over
       one core period in 16 steps, and ``test=commits`` for a late
       commit.
   * - L4
     - Committing a new D_3 restored c1 from 0.72 to its written 0.50.
     - serious
     - Only fields written since the last commit are copied; a commit
       replaces the adaptation step of the committed field only.
     - Testbench run ``test=commits`` (commit while adapting, write and step
       on R_3 at one edge).
   * - L5
     - A core reset clears the acknowledge one cycle after it rose, a pulse
       that ``reg_clk`` catches about 18% of the time.
     - serious
     - The core's acknowledge is not cleared by its reset while the request
       is high; every outcome is stated in the interface specification,
       section 4.1.
     - Testbench runs ``test=core_resets`` (core reset at every cycle
       from the request to 10 cycles after the acknowledge, two phases)
       and ``test=reg_resets`` (register reset at every cycle of a write,
       three phases).
   * - B1
     - Same case as O2 with 16 steps of 26 to 43 ps.
     - serious
     - As O2.
     - As O2.
   * - B2
     - Eight 5 by 8 products and their sum take about 480 ps, and the
       subtraction and the base multiplies were chained after them.
     - serious
     - Products, tap sum and base sum stay in carry-save form with one
       carry-propagate add; the symbol part is computed ahead of the loop.
     - Placement of the whole block at SS (run p4, worst loop path -31 ps
       at 675.7 ps before the clock tree); testbench run
       ``test=impulse`` with every tap at D = 448.
   * - B3
     - The lanes and bank filled the area below the keep-out at 64% while
       the north band was 24% full.
     - serious
     - The lanes span the full height west of the keep-out; the floorplan
       check reports utilization by region. No region holds the lanes in
       strips, and the placer spread them as the design specification,
       section 9.2, measures.
     - ``scripts/check_floorplan.py`` on every placed DEF in CI (run p4:
       whole 57.1%, highest strip 61.3%).
   * - B4
     - With the aligners crossing the bank's middle, 2,048 wires meet 2,438
       tracks on M5 and M7.
     - serious
     - Each tap's macros form one column and its aligner stays in that
       column's channel. Placement gives the aligners no region, and the
       tap logic gathers around the south macro row (design specification,
       section 9.2); the route figures stand.
     - Global route of the placed design (run p4: no overflow, M5 23.7%
       and M7 32.5% used over the bank).
   * - B5
     - 50 ps of macro hold on 2,496 pins needs about 12,500 hold buffers.
     - serious
     - Write data, address and enable are registered once a row; the macros
       are clocked from the register tree.
     - Clock tree and hold repair of the routed design: 601 hold buffers
       end at register file pins, 8,311 in the whole design, by the
       repair's names (run r4).
   * - B6
     - Sign-off counts the keep-out as core, so the plan's 58% reads 54.1%.
     - minor
     - Both definitions are stated (design specification, section 9).
     - The floorplan check and sign-off's ``utilisation_pct`` on the same
       routed design: 61.6% and 57.8% (run r4).
   * - G1
     - A delay change from 479 to 480 splits a block between the read
       (q = 14) and the aligner (r = 0).
     - serious
     - Each block carries its own values down the pipeline, and each stage
       switches its copy when that block reaches it.
     - Testbench run ``test=delays`` (479 to 480 with C1 and R_t, and
       commits in consecutive blocks).
   * - G2
     - The macro's typical Liberty understates its slow-corner delay by
       about 1.35, not 1.1.
     - minor
     - The flow times the macro with a derate of 1.35; sign-off keeps its
       10%.
     - ``make derate`` reports the register file's read and write paths at
       SS under both late derates on the routed design (run r4).

3 Second review
===============

The plan and the requirements were read a second time, without a run, for
cases that the first review had not worked. The table gives each case, the
outcome on the design as it then stood, and the test that now shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 26 24

   * - Item
     - Failing case
     - Outcome
     - Fix
     - Covered by
   * - S1
     - A commit names a block count through 32-bit data. With an ordinary
       comparison a count that wraps, or a counter wider than the named
       count, makes every commit after the wrap apply at once and read as
       late.
     - already handled
     - The count is 16 bits wide and a commit is due when (b - N) mod
       65,536 < 32,768 (design specification, section 5.3); the horizon of
       32,768 blocks is now stated.
     - Testbench run ``test=commits``: the count passes 65,536, a commit
       named past the wrap applies on time with late clear, one named
       40,000 ahead applies at once with late set.
   * - S2
     - R_1 = 3 is committed for block 10,000, then R_1 = 7 is written and
       committed for block 20,000 while the first is armed. Copied when it
       applies, or replaced by the second, the value 3 is applied early or
       never.
     - fixed
     - A commit takes its fields when COMMIT is written. A COMMIT while one
       is armed is refused and sets STATUS bit 3, and newer writes wait for
       the next commit.
     - Testbench run ``test=commits``: the refused commit, 3 at the first
       N and 7 only after a later commit, and a sweep of COMMIT writes
       around the apply edge.
   * - S3
     - The history advanced per accepted block while the DAC line moves
       every cycle, so after one cycle without ``sym_valid`` every tap
       cancelled the echo of the wrong block for up to 62 blocks.
     - fixed
     - From the first block on, a block is taken every cycle. A gap is a
       block of zero samples that is written to the history, and the block
       after it starts its dense feedback afresh.
     - Testbench run ``test=gaps`` (impulses at 448, 449, 479 and 1,984 with
       gaps around their echoes, then random gaps with adaptation), and
       ``test=commits``, which carries the count with gaps.
   * - S4
     - A master that holds ``reg_req`` through a register reset makes a new
       request after it, so a cancelled write can run twice; a master that
       drops it may still be owed an acknowledge.
     - specified
     - ``reg_req`` must be low during a register reset, which cancels an
       access without acknowledge once its synchronizer has passed it; an
       acknowledge due before then still appears (interface
       specification, section 4.1). The RTL was unchanged.
     - Testbench runs ``test=reg_resets``: an assertion on the master's
       ``reg_req``, the read-back of a cancelled write, and an access in the
       first cycle after the reset.
   * - S5
     - The core reset synchronizer of each tributary releases two or three
       cycles after ``core_rst_n`` rises, so blocks sent at once are lost in
       one tributary and not in another, and one commit lands on different
       blocks.
     - specified
     - ``sym_valid`` must be low at the first four rising edges after
       ``core_rst_n`` rises (design specification, section 6.2). The RTL
       was unchanged.
     - Testbench runs ``test=core_resets``: each reset is released on time
       or one cycle late at random, and block 0 and a commit for block 160
       are checked in both cases; a bench that sends from the third edge
       fails, its count one block apart between the two delays.

4 Clock tree review
===================

The clock tree of the design specification (section 6.5) was reviewed
while it had leaf gates, before any base on it was signed off, by a
reviewer who had only the requirements and the specification. The leaf
gates were later taken back (run t3), and the fixes below stand for the
tree as built. The table gives each failing case
that the review reported, its severity, the fix or the reason for none, and
the run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clock gates, not the registers, are the tree's sinks, so a gated
       register would arrive one gate delay (about 40 ps at SS) after a
       free-running one, and the spread at the registers would reach 60 ps.
     - serious
     - The leaf gates were taken back. The tree builder balances each
       gate's subtree against the free-running registers at their clock
       pins, and the spread is a target at the register pins at SS and at
       FF (50 ps).
     - Run r7: 48.9 ps at SS and 42.2 ps at FF at the register pins
       (flow's clock report); sign-off's ``clocks`` check.
   * - C2
     - Clusters are cut by count only, so a small group spread over the
       die keeps one gate driving a long unbuffered net, against the slew
       and spread targets.
     - serious
     - The leaf gates were taken back, so no gate drives a cluster cut by
       count; the tree builder builds each gate's subtree.
     - Run r7: sign-off's ``clocks`` check (slew at TT, 60 ps).
   * - C3
     - Each macro's clock buffer hangs on its own leaf, and the macro is
       clocked with the registers that launch into it, so the 58 ps of hold
       at FF is built by hold buffers on the macro pins, which section 8
       said it avoided.
     - serious
     - No change to the tree: the macros stay within about 15 ps of the
       registers' mean, and the hold buffers at the macro pins are counted
       in the cells as placed (889 in run r7, 601 in run r4). Section 8 now
       says so.
     - Run r7: sign-off's ``slack`` check (hold at FF), the flow's count of
       hold buffers at the register files.
   * - C4
     - The specification gave the chip team only the mean insertion delay
       at SS, put the pin at the middle of a rejected outline, and gave no
       FF figure or port-register window.
     - serious
     - Section 6.5 gives the insertion delay at SS and FF (minimum, mean,
       maximum), the spread, the port-register window and the pin as
       placed (x = 86.7 um). The integration notes give the figures that
       the top balances against and the hold margins at the ports.
     - Run r7 figures in the specification and the integration notes;
       sign-off's ``clocks`` and ``slack`` checks.
   * - C5
     - The pessimism removed in the table implies 55 to 67 ps a shared
       driver, against 330 ps over 8.3 drivers.
     - minor
     - Not a fault of the tree: the upper drivers carry the trunk's wire
       from the pin and take about 60 ps each at SS. The specification now
       says so and gives the table from the routed base.
     - Run r7: ``build/flow/eco/tree_cost_675.7.rpt``.
   * - C6
     - Nothing kept the tree as it was during the ECO rounds: legalization
       could move a clock cell, routing could reroute a leaf net, and a
       resized register changes its leaf's load.
     - serious
     - The ECO rounds keep every clock buffer and gate as it is and in
       place, and every clock net as routed. A register may take another
       size or Vt, whose small change of load sign-off times. The ECO
       configuration's ``frozen`` check keeps the clock tree (cells, places
       and sinks).
     - The ECO revision's sign-off ``frozen`` check.
   * - C7
     - The useful-skew buffers check room for hold in the functional mode
       only, so shift-mode hold at FF could fail on a bare scan-in wire.
     - minor
     - Shift-mode hold at FF is left to sign-off, which times both modes
       at every corner; the rule is stated in section 6.5.
     - Run r7: sign-off's ``slack`` check, ``hold/shift/FF``.
   * - C8
     - Chains are stitched before the clusters are cut, so scan links cross
       clusters and see the whole spread on their hold.
     - minor
     - No change: the flow repairs hold in the functional mode only, so
       the scan-in paths rest on sign-off, which times the shift mode at
       every corner. A miss there would be mended by a hold buffer on the
       scan-in pin.
     - Run r7: sign-off's ``slack`` check in the shift mode; scan shift
       through every chain of the final netlist.
   * - C9
     - The slew target is set at TT, which is not a sign-off corner of the
       requirements.
     - minor
     - TT is where sign-off judges clock pin slew; the target stays there.
     - Run r7: sign-off's ``clocks`` check.
   * - C10
     - The reset length's terms add to 51.8 cycles, more than the 48
       required, and the reset's distribution to the leaf gates was not
       stated.
     - minor
     - The terms overlap: synchronizer and pipeline take at most 34 cycles
       and the register port's three periods run beside them. Section 6.2
       now says so. With the leaf gates taken back, each stage's enable
       reaches one gate.
     - Testbench run ``test=core_resets`` at the minimum length; sign-off's
       ``slack`` check on the enables.

5 Review of release 1.1
=======================

The change of release 1.1, adaptation held inside the supported region
(design specification, sections 4.4 and 10.2), was reviewed before any of
its layouts was signed off, by a reviewer who had only the requirements,
the specification and the change (the specification's text and the RTL
patch). The reviewer checked the region logic against a model of the rule
on 650,000 random and corner vectors and found no difference, and reported
the failing cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The change alters the function after freeze: ID reads 0x5448_0101,
       and C1 = 125 (accumulator 0x07DFF) with a step of +1 is held where
       the frozen RTL goes to 126, so release 1.1 cannot be proved against
       the frozen RTL.
     - serious
     - Release 1.1 is a functional change made as an ECO. Release 1.0.1's
       revisions keep the frozen RTL and its proofs. Release 1.1's RTL is a
       patch on a copy, each 1.1 revision is proved against it and has its
       own sign-off configuration, and the instances added, resized or
       moved are counted against the 4% limit.
     - ``make equiv_region_base`` and ``equiv_region_eco``; sign-off
       configurations of ``thp_tributary-r11`` and ``thp_tributary-eco-r11``;
       run f1 (0.44% and 0.48% of instances changed).
   * - R2
     - The loop from the accumulators through their magnitudes, the sum,
       the compare and the held step back into the saturating add, as
       patched, misses 675.6 ps by 244 ps with every cell SLVT in an
       estimate on a stand-alone wrapper, and by 128 ps with the select
       after the add.
     - serious
     - The held step selects the accumulator at its D pin, after the
       frozen adder. The region is judged on the sum of magnitudes before
       the steps plus each step's change of its magnitude, so that the
       steps reach the hold through a few gates only. The logic is
       synthesized on its own against 400 ps with SLVT allowed, and a
       timing round follows the edit.
     - Run f1: setup after the round +1.56 ps at 675.6 ps and +4.59 ps at
       704.2 ps in the flow's extraction; sign-off's ``slack`` check.
   * - R3
     - At a reflection sum of 16 and C2 = 0 the measured edge is exactly
       125, with 0.17 LSB of residual margin, and a held coefficient stays
       on the edge whenever the channel lies beyond it.
     - serious
     - No change of the bounds: they are the largest of the chosen form
       in which the model saw no error, which is how the region is
       defined. The soft edge, its margin and the error rates just beyond
       it are stated (section 10.2), and the hold figure (section 10.3)
       shows what a channel beyond the edge leaves. Listed as an open item.
     - Run f2 (region search) and the model's tests of release 1.1.
   * - R4
     - RS already saturates at a sum of 16: R_0 = -16 on a sample of -4
       gives (2048 + 32) >> 6 = 32, clipped to 31, one LSB, against the
       section's statement that RS leaves its range only above 16.
     - minor
     - Section 10.2 now says where RS saturates at 16 and by how much,
       and that the runs at 16 included a single tap at -16.
     - Run f2.
   * - R5
     - A commit at the edge of a step leaves the region: C1 committed to
       125 while C2 steps from 0 to 1 gives 127, and R_0 committed to -16
       while other taps cross outward gives a sum above 16.
     - minor
     - Section 4.4 states the bound on the excess (2 for the dense pair,
       TAPS - 1 for the taps), that the outward steps that follow are held,
       and that software clears the adaptation enables around such a
       commit. Judging the committed values would put the commit's select
       ahead of the region logic, on paths that the frozen layouts cannot
       lengthen.
     - Model tests of a commit and a step at one edge; testbench run
       ``test=region``.
   * - R6
     - A step from C1 = -1 to 0 counted as away from zero: with C2 = 63
       (sum 127) it was held, although abs(C1) falls.
     - minor
     - A positive step moves away from zero only from a value of 0 or
       more; RTL, model and testbench take the same rule.
     - Model test ``test_step_from_minus_one_to_zero_is_applied``; the
       region logic against the rule on 200,000 vectors (run f1).
   * - R7
     - Two rows of the interface's table 4.2 read per coefficient: C1 at
       100 is held with C2 stepping beyond the bound, and C2 moves away
       from zero while the pair is outside.
     - minor
     - Both rows now state the joint rule of section 4.4.
     - Interface specification, table 4.2.
   * - R8
     - Section 10.2 named (126, 0) as beyond the edge although its table
       gives 126 as error-free without reflections.
     - minor
     - The text now names (126, 0) with a reflection sum of 16.
     - Run f2.
   * - R9
     - STATUS.edge reads 1 both on the edge and beyond it, alternates
       while a coefficient is held on the edge, and holds no state, so an
       excursion can be missed.
     - minor
     - Section 4.4 says what a 1 means, how software tells on the edge from
       beyond (reading C1, C2 and R_t), and that a sticky bit would need a
       register, which the frozen layouts cannot take.
     - Testbench run ``test=region`` (STATUS.edge on and off).
   * - R10
     - The region module was not lint-clean (three width warnings and two
       unused bits).
     - minor
     - The compares are sized and the unused bit is gone.
     - Lint of the patched RTL with every warning on.

6 Review of release 1.1.2
=========================

The change of release 1.1.2, the reset read data of the register port
(interface specification, section 4.1, and design specification, section
6.2), was reviewed before its layouts were signed off, by a reviewer who
had only the change (the RTL before and after it, the added timing
exception and the specification's text). The reviewer worked the request
at every position against the first core edge of the reset, an access
carried out before the reset, a reset that ends with a request in flight,
a second core reset soon after the first, back-to-back requests, the
register reset, early and late synchronizer outcomes and every register
whose reset value is not zero, and found no wrong data, hang, double or
missing acknowledge, or register changed by an access that the master
did not make. A randomized simulation of the port in a scratch
testbench, with a delay on each crossing up to its bound and a window of
metastability at each synchronizer, gave no error in 310,929 accesses and
98,662 core resets at both core periods, and the same checker found the
stale data of release 1.1.1. That testbench is not part of the project.
The table gives the two findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The register table gives no ID for release 1.1.2, and ID reads
       0x5448_0101 in releases 1.1, 1.1.1 and 1.1.2, so software cannot
       tell whether the reset read data are defined.
     - minor
     - The table names release 1.1.2. ID is not stepped, because the
       release mends the read data only; listed as an open item.
     - README, open items.
   * - Q2
     - Design specification 6.2 said that the core loads the reset value
       in every cycle of the reset without a request seen under a high
       acknowledge, which would overwrite the data of an access strobed
       in the last cycle before the reset, read in the reset's first
       cycle. The RTL gives that read priority.
     - minor
     - The section now says that the load gives way to a read of an access
       taken before the reset.
     - Only the review's scratch simulation. The bench's ``reset_reads``
       test accepts either value for a read acknowledged in the reset
       (README, open items).
