=====================================
Run f3: the testbench of release 1.1
=====================================

1 Run
=====

Release 1.1's testbench is release 1.0.1's with ``eco/region/tb.patch``
applied to a copy. Its reference takes the rule of section 4.4 of the
design specification, STATUS.edge and the new ID. It was written from the
specification, and its runs were made with ``signoff run
signoff/thp_tributary_r11.toml --only design,bench`` and ``--only
bench,coverage,mutants`` at four jobs on the patched RTL of commit b2dbb03,
and again with the bench on the RTL of commit 44405fe after the review's
change of the rule for a step from -1 to 0.

2 Cases
=======

The new run ``test=region`` checks every sample against the reference and
each register read against the value the specification gives. The table
lists its cases.

=======================================  ================================================
Case                                     What is checked
=======================================  ================================================
ID and STATUS after reset                0x5448_0101, STATUS 0
C1 driven from 124                       reaches 125 (STATUS 0x4, then 0x14), 150 more
                                         steps held, C2 at 0; 63 steps back keep 125
                                         and the 64th gives 124, so the fraction bits
                                         were kept
C2 driven from -61                       held at -62, then back to exactly -61
Three taps in one word                   R_0 and R_1 held at 5 beside R_3 = 5 while R_2
                                         reaches 0 from -1; 63 and 64 steps down
Masked tap                               its value counts in the sum in the masked block
Saturation without clipping C'           each tap in turn at 4095, judged as 16
Step and commit at one edge              R_1 judged against R_0' = 9, not the committed 4
Values committed outside, adaptation on  read back as written, outward steps held,
                                         inward ones applied
STATUS bit 4 read only                   writes of 0x10 and all ones change nothing
Random words on the edge                 every enable set, STATUS against the reads
Workload with adaptation off             after the workload with adaptation on; FIGURE
                                         symbols_per_cycle 32.00
=======================================  ================================================

Checks of release 1.0.1 that release 1.1 changes were changed with a
comment in the code: every ID compare, STATUS bit 4 in the reads checked
against the reference, taps and C1 pushed outward from outside the region
(now held at their written values), five STATUS values of the commits and
phase runs whose coefficients lie on or beyond the edge, and the settle
run, whose channel 1 - 0.5 z^-1 lies outside the region, so C1 is now held
at -125 (observed -125), with a second settle on 1 - 0.375 z^-1 inside it
(-96 within one step, observed -96).

To stay within the sign-off's twelve runs, the vectors case now follows the
impulse run after a core reset (``+test=impulse +seed=2 +then=vectors``),
with all 514 vector checks. The twelve runs took 4.4 s together.

3 Results
=========

The table gives the results.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
Bench, release 1.1, twelve runs         16 of 16 items pass (at 44405fe as well)
Bench, release 1.0.1, unpatched RTL     16 of 16 items pass
Coverage                                lines 99.64% (548 of 550), branches
                                        99.43% (174 of 175)
Mutants, all modules                    29 of 30 caught (limit 26)
Mutants, control logic                  16 of 20 caught (limit 14)
======================================  ==========================================

The line not covered is the saturation of the 17-bit dense accumulators
(``thp_coef.v``, the dense sum's clip), which release 1.1 cannot reach: at
either end of that format abs(C1) + 2 abs(C2) lies beyond 125, so every
outward step is held. A first mutant run caught 28 of 30. Its survivor, a
wrong saturated value in tap 2's accumulator, is now caught by saturating
every tap in turn in the region run. Five mutants survive, the same ones
as release 1.0.1's runs m2 and m3: 12 (input stage 0's clock gate enable
stuck at 1), 91 (the reset term of tap 1's aligner gate stuck at 0), 97
(a lost reset on ``u_refl_sum.sum_valid``), 100 (``~xfer_req`` stuck at 1
in the register port's accept) and 110 (``u_candidates.valid_second`` stuck
at 1). None changes an output under a legal input; none is proved
equivalent.

4 Seen to fail
==============

In scratch copies that were not committed, the region run failed on a
reference that counted only the stepping taps in the sum (2,048 samples
differ), on one that formed C' with saturation (2,278 samples differ), and
on a stimulus of 63 steps where 64 were needed ("R_0 after a commit met by
a held step: read 0x00000004, expected 0x00000005"). The bench of the first
rule for a step from -1 to 0 failed on the RTL of the review's rule
("block 3078: samples differ from the reference") until its reference and
three-tap case took the new rule.

5 Weakness
==========

The bench's simulator gave the wrong arm of a conditional operator in the
new reference code (a flag read 1 while the expression took the other
value), which let C1 through to -126. Those lines are written as ``if``
statements. The fault was not reproduced in a small case, so the same form
elsewhere in the bench may hide the same error.
