=====================================================
Run m3: the five surviving mutants and the gate check
=====================================================

1 Run
=====

The five survivors of run m2 (11, 91, 97, 100 and 110) were taken one at a
time, to find a legal input that changes an output, or else a sharper
reason why none does. The RTL is the frozen one and was not changed; each
mutant was applied by hand to a scratch copy under ``build/scratch/``, or
taken from sign-off's own mutated netlist.

- ``signoff run signoff/thp_tributary.toml --only bench,coverage,mutants -j 6``
  on commit d28be1a (before, 13 minutes), and with ``design`` added on
  commit 7f28602, which adds the gate check (after, 17 minutes).
- A lockstep comparison in Verilator (scratch, not committed): sign-off's
  mutated netlist twice in one bench, once with no mutant on and once with
  one mutant on, under the same random legal stimulus, with every output
  compared in every cycle of its clock.
- The new clock gate check ``tests/clock_gate_tb.sv`` (``make gatecheck``)
  on the RTL and on each hand-made mutant, in the simulator, and once in Verilator
  on the RTL.

2 Result
========

No legal input that the sign-off bench can give changes an output under
any of the five mutants, so none of them can be caught there. The mutant
figures are those of run m2: 29 of 30 and 16 of 20.

The sign-off bench sees the design only at its ports: sign-off's design
check fails a bench that names anything inside ``dut`` or uses ``bind``
(item ``bench/inside``), and the mutant check runs the bench on a flat
netlist, in which no RTL hierarchy is left to name. Both were seen on a
scratch copy of the bench with one reference to
``dut.u_input.stages[0].u_gate.enable``::

    FAIL  design       13 of 14 items passed, 16 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/thp_tributary_tb.sv:60 dut.u_input

and Verilator, given the mutants' flat netlist, stops with ``Can't find
definition of 'u_input' in dotted scope/variable: 'dut.u_input'``. A check
of the clock gates' enables therefore cannot be in the design's bench. It
stands beside it as ``make gatecheck``, which binds a checker into every
clock gate cell (170 of them) and checks two rules of the design
specification, section 6.3 (the second one added by this run):

- every enable is high while the synchronized core reset is high (from the
  third ``core_clk`` edge after ``core_rst_n`` falls until it rises);
- out of reset and before the first block, with no register access and no
  error word, at most one gate is open in a cycle (the error delay line's
  slot of that cycle).

The gate check catches three of the five. It is a project check, like the
four-state reset check, and does not count for sign-off's mutant figures.

.. list-table::
   :header-rows: 1
   :widths: 8 24 38 30

   * - Mutant
     - Change
     - Why no port changes under legal input
     - Caught by
   * - 11
     - ``u_input.stages[0].u_gate.enable`` stuck at 1
     - The input register then also loads in gap and idle cycles. Only
       stage 1 reads it, and only once the first block has set the sticky
       valid bit, at the edge at which both designs load that block. A
       gap's symbols reach the base stage marked as a gap, where they are
       not used: the gap's samples are zero on the output and in the
       history, and the next block starts with zero history and a zero
       seed. The bench already sends random symbols in every gap and idle
       cycle.
     - ``make gatecheck``: two gates open in each idle cycle
   * - 91
     - ``rst`` dropped from ``taps[1].u_tap.u_gate_word``'s enable
     - The tap's read word, older word and aligner setting keep their
       values through a reset in place of loading the reset-time ones.
       Their first reader with the tap unmasked is block 64, whose older
       word is block 63's read; blocks 0 to 63 are masked (their aligned
       lanes are zero). The product and sum stages do load the stale word
       while the reset is high, but each loads block 0 before any valid
       block reads it, and out of reset they load only with the valid
       bit.
     - ``make gatecheck``: the gate's enable is low in reset
   * - 97
     - ``u_refl_sum.sum_valid`` loses its reset
     - ``sum_valid`` is then one cycle late in clearing: it differs only
       in the cycle after the first edge of a reset, and there the reset
       itself is high, and both readers (``valid_base``'s reset branch and
       the gate ``sum_valid | rst``) take the reset. No other register
       differs once a reset lasts two ``core_clk`` edges; a one-cycle
       reset pulse is the only input that shows it, against the minimum of
       48 cycles. Even inside, the mutant keeps the specification's rule:
       the reset still clears ``sum_valid``, one edge later.
     - not caught (argued, and shown with a one-cycle reset)
   * - 100
     - ``~xfer_req`` dropped from the register port's accept
     - The held access is then reloaded from the pins in every cycle of a
       pending request. A legal master holds ``reg_req``, ``reg_write``,
       ``reg_addr`` and ``reg_wdata`` until ``reg_ack`` or the register
       reset, and keeps ``reg_req`` low during that reset, so the reloads
       write the same values. Only a master that changes the fields while
       it waits shows it; no rule of the specification says when the port
       samples them.
     - not caught (argued, and shown with an illegal master)
   * - 110
     - ``u_candidates.valid_second`` stuck at 1
     - The second and third copies of the candidate terms then load in
       every cycle. The decisions read them only with the base valid bit
       or the reset; from the first block on the weights come in every
       cycle, so each block's terms arrive in both designs at the same
       edges, and the extra loads before it are overwritten first.
     - ``make gatecheck``: three gates open in each idle cycle

3 Lockstep comparison
=====================

The legal stimulus sends blocks with 30% gaps and random symbols in every
cycle (gaps, idle and reset included), error words in 40% of the cycles,
core resets of exactly 48 cycles in half of the cases and 48 to 60 in the
others, at random points of the traffic, with the first block at the 5th
to 42nd ``core_clk`` edge after each release, register resets of 8 to 12
cycles with ``reg_req`` low in them, and a register master that reads and
writes every register (CONTROL, ERR_DELAY, STATUS, COMMIT, the
coefficients and delays) and holds its fields until ``reg_ack``, sometimes
keeping ``reg_req`` high for the next access. Memories and registers start at random values, and
the outputs are compared from the fifth cycle of each clock.

Over four seeds of 100,000 core cycles each (232,845 blocks, 735 core
resets, 192 register resets and 9,951 acknowledged accesses), none of the
five mutants changed an output in any cycle, and neither did the design
against itself. The same harness showed a difference for 41 of the 45
mutants of the draw that the bench catches (one seed, 30,000 cycles), so
it is not blind; the four it missed (1, 5, 30 and 94) are caught by the
bench's ``delays``, ``phase`` and ``vectors`` runs.

Inputs outside the specification that do show two of them:

=========================================  ========  =============================
Input                                      Mutant    Outputs that differ
=========================================  ========  =============================
core resets of one cycle (60,000 cycles)   97        9,720 cycles
core resets of 2 to 47 cycles              97        none
master changing its fields while waiting   100       5,182 of 100,000 cycles
either of the two                          others    none
=========================================  ========  =============================

Mutants 11, 91 and 110 changed no output with core resets of any length
from 1 to 47 cycles either, nor with the changing master.

4 Checks seen to fail
=====================

``make gatecheck`` passes on the RTL, in the simulator and in Verilator::

    CHECK clock gates 170, 191 reset cycles, 53 idle cycles, 1 gates open at most in an idle cycle
    GATECHECK PASS

On the hand-made mutants (scratch copies of ``rtl/``), in the simulator:

=======  ==========================================================================================  ========
Mutant   First error                                                                                 Verdict
=======  ==========================================================================================  ========
11       ``2 clock gates open in an idle cycle, at most 1 allowed``                                  FAIL
91       ``clock_gate_tb.dut.taps[1].m91.u_tap.u_gate_word.u_icg.u_clock_gate_rule: enable 0 while   FAIL
         the synchronized core reset is high``
97       none                                                                                        PASS
100      none                                                                                        PASS
110      ``3 clock gates open in an idle cycle, at most 1 allowed``                                  FAIL
=======  ==========================================================================================  ========

The mutant 91 copy moves tap 1 into a generate branch of its own, hence
``m91`` in its path.

The four-state reset check (``make xcheck``) passes on all five copies, so
before this run no check of the project caught any of them.

5 Sign-off lines
================

Before (commit d28be1a, ``build/mutants_before``) and after (commit
7f28602, ``build/mutants``) give the same lines, as the design's bench is
unchanged; the after run also passed ``design`` (14 of 14 items), and its
mutant check took 807 s against 608 s::

    PASS  mutants      2 of 2 items passed, 608 s
            note: survivor 11 (all): rtl/thp_input.v:65: u_input.stages[0].u_gate.enable stuck at 1
            note: survivor 91 (control): rtl/thp_refl_tap.v:153: taps[0].u_tap.rst stuck at 0 in 'valid[ALIGN-1] | rst', in the logic of taps[1].u_tap.u_gate_word.enable
            note: survivor 97 (control): rtl/thp_refl_sum.v:67: u_core_reset.second stuck at 1 in 'if (rst) begin', in the logic of u_refl_sum.sum_valid
            note: survivor 100 (control): rtl/thp_regs.v:37: '~xfer_req' stuck at 1, in the logic of u_regs.accept
            note: survivor 110 (control): rtl/thp_candidates.v:47: u_candidates.valid_second stuck at 1

with ``all`` at 29 of 30 (96.7%) and ``control`` at 16 of 20 (80%).
``make bench`` ended in ``BENCH PASS`` for all 12 runs in the simulator.

6 Not done
==========

- No survivor is caught by sign-off's bench, and the mutant figures do not
  move. Sign-off's proof of each (``yosys-abc`` under a 20 s CPU limit)
  again gave no verdict, so each stays a survivor rather than being
  replaced as equivalent.
- Mutants 97 and 100 stay argued. Catching them would need an input that
  the specification forbids, or a check of ``sum_valid`` or of the held
  access inside the design; the gate check reads only the gate cells.
- The idle rule is checked before the first block after each reset only;
  the gating of gap blocks after the first block is not checked.
- The gate check was not run on the synthesized or final netlists.
