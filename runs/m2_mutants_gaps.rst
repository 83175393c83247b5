========================================================
Run m2: bench, coverage and mutants after the gap change
========================================================

1 Run
=====

``signoff run signoff/thp_tributary.toml --only bench,coverage,mutants -j 4``
on the RTL with gap blocks and refused commits (commit 03fc87c) and the
testbench that checks them (commit 4f3f955). The command took 9 minutes.

2 Result
========

All 12 runs passed in Verilator, in 3.35 s together against a limit of
10 s a run. The longest is ``test=commits`` at 1.70 s, which carries the
count past 65,536 blocks (66,090 blocks, 49,646 of them gaps). Coverage
reached 507 of 507 lines and 167 of 167 branches, with no exclusion.

The table compares the mutant figures with run m1.

=================  ==============  ==============  ========
Figure             m1              m2              Limit
=================  ==============  ==============  ========
All modules        28 of 30        29 of 30        85%
Control logic      16 of 20        16 of 20        70%
Lines              469 of 469      507 of 507      90%
Branches           163 of 163      167 of 167      90%
=================  ==============  ==============  ========

Survivor 30 of run m1 (bit 0 of K(+1, +1) in lane 24) is now caught. The
phase run has blocks after a gap in which lane 24 selects (+1, +1) at
V = 127 with an even K(+1, +1). A copy of that mutant is caught by the
random part of the same run as well, so the kill cannot be credited to
those blocks alone.

The survivors below change no output under legal stimulus, by the
reasoning given; none was proved equivalent.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Survivor
     - Change
     - Reason no output changes
   * - 11
     - input stage clock gate enable stuck at 1
     - a gap's symbols are never used, and a block's symbols are loaded
       with it
   * - 91
     - reset term dropped from a tap's word clock gate
     - the words are masked until 64 blocks after the reset
   * - 97
     - tap sum valid bit loses its reset
     - the bit drains well within the 48-cycle minimum reset
   * - 100
     - ``~xfer_req`` dropped from the register port's accept
     - a legal master holds its request until ``reg_ack``
   * - 110
     - candidate stage valid stuck at 1
     - from block 0 on every cycle carries a block

3 Checks seen to fail
=====================

The new testbench fails on the RTL before the change (a gap shown with
non-zero samples, STATUS 0x6 where 0xE is expected). A run with
``+request_in_reset`` fails on the master's ``reg_req`` assertion, and a
run that sends from the third edge after ``core_rst_n`` rises
(``+send_edge=3``, not in the bench list) fails after every reset, its
block count one apart between a release on time and one cycle late.

Gate-level simulation of the longer commits run (48 us of simulated time)
was not measured before the whole run r3.
