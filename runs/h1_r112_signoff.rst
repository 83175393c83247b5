=====================================================================
Run h1: release 1.1.2, read data of an access that meets a core reset
=====================================================================

1 Cause
=======

Release 1.1.1 raises the core's acknowledge in every cycle of a core reset,
whether or not the core has taken the request. The register side
(``thp_regs.v``) sees it two or three ``reg_clk`` edges later, and until
then it accepts a request and, once the acknowledge arrives, completes it
at once with ``xfer_rdata``. That register is loaded only when the core
reads, so it still held the previous access's data. A read of CONTROL
accepted in the first 2.25 ``reg_clk`` cycles of a core reset, after a
read of ID, was acknowledged with 0x5448_0101, and a write with the same
value in place of zero.

Release 1.1.2 loads ``xfer_rdata`` with the reset value of the held address
in every cycle of a core reset in which the core neither reads an access
taken before the reset nor sees a request with its acknowledge high
(``eco/reset_read/rtl.patch``):

.. code-block:: verilog

   if (reading)
     xfer_rdata <= acc_rdata;
   else if (rst & ~(request_seen & xfer_ack))
     xfer_rdata <= acc_reset_rdata;

``thp_coef.v`` gives ``acc_reset_rdata``, the reset value of each
register (ID 0x5448_0101, D_t 448, all others and any write 0). The
held address has to settle in ``xfer_rdata`` before the request's second
synchronizer stage takes the request, so ``constraints/reset_read.sdc``
bounds it to one core period less 50 ps. The port samples the read data
one ``reg_clk`` period after acceptance at the earliest, which needs
``reg_clk``'s period to be at least five core periods (design
specification, section 6.2).

2 Checks before and after the mend
==================================

The bench's new test ``reset_reads`` (``eco/reset_read/tb.patch``) drops
``core_rst_n`` for 60 core cycles at 73 offsets from 20 ns before to 16 ns
after the edge that accepts a read of CONTROL, a write of CONTROL, a read
of ID and a read of D_t (set to a value other than 448), each after an
access that left other data on ``reg_rdata``. It checks one ``reg_ack``
each, the value before the reset for an access acknowledged before it,
either that value or the reset value for one acknowledged in it, the
reset value after it, zero for every write, and each register read back
after the reset. It runs as ``+test=reset_reads +seed=11 +then=gaps``,
since sign-off's design check allows twelve bench runs. Its closing lines
(``make read_bench READ_ONLY=reset_reads``):

.. code-block:: text

   1.1.1   INFO accesses across a core reset: 73 offsets from -20.0 to 16.0 ns, 48 acknowledged before it, 193 in it, 51 after it
           CHECK reset_read        1623 checks          82 errors
           BENCH FAIL
           ERROR 33362.0 ns [reset_read] read of 0x0001 accepted 0.0 ns after core_rst_n fell, acknowledged in the reset: reg_rdata 0x54480101, expected 0x00000101 or 0x00000000
   1.1.2   CHECK reset_read        1623 checks           0 errors
           BENCH PASS

On release 1.1.1's RTL the reads and writes accepted from 0.5 ns before
the fall to 10 ns after it return the previous access's data. On release
1.1.2's RTL every access passes: reads accepted up to 0.5 ns before the
fall return the value before it, later ones the reset value, and those
accepted 10.5 ns or more after the fall wait for the end of the reset.
The four-state reset check passes on release 1.1.2's RTL in both reset
orders, and the other eleven bench runs pass.

The change was reviewed before sign-off (design review, section 6). The
review found no fault in the port's function and two minor ones in the
documents, which are mended.

3 Layout edit
=============

``eco/reset_read.tcl`` adds the reset read logic, synthesized alone
(``make read_logic``, 42 cells), between the 32 read data registers' data
nets and their D pins on each routed 1.1.1 revision. Its inputs are the
held address and write flag (QN), the request synchronizer's second
stage, the acknowledge and ``reading`` (QN), and the leaf of the core
reset's tree that release 1.1.1's acknowledge gate takes. The cells were
legalized with every other cell locked, 53 nets were routed again and
eight fill cells were added.

=======================  ===============  ===============
Figure                   Base             ECO revision
=======================  ===============  ===============
Period                   704.2 ps         675.6 ps
Flow setup, before       +10.88 ps        +2.21 ps
Flow setup, after        +10.83 ps        +2.21 ps
Flow hold, after         +9.90 ps         +9.79 ps
Held address, bound      654.2 ps         625.6 ps
Held address, slack      +99.1 ps         +55.1 ps
Router violations        0                0
Cells added              42               42
Run time                 2.7 min          2.4 min
DEF sha256               c03e208b...      6231fff2...
=======================  ===============  ===============

A first edit with the bound at three quarters of the period missed it by
36.2 ps in the base, on the path from ``u_regs.xfer_addr[12]``, 60 um
west of the logic, through three AND gates of the address decode. The
bound was then set from the synchronizer's timing (section 1), with
50 ps for the skew between the trees' leaves, instead of a quarter
period. Release 1.1.2's synthesized netlist was proved EQUIVALENT to its
RTL (``make equiv_read_synth``, exit 0), and each layout against that
netlist by sign-off's ``equiv`` check.

4 Sign-off
==========

``signoff run signoff/thp_tributary_eco_r112.toml -j 8 --record``, the
command line of ``make signoff_r112_eco`` with ``SIGNOFF_FLAGS=--record``,
ran first, at commit 157c92b, and ended in ``SIGNOFF PASS``. Its own
checks ran by their targets beside it: ``make equiv_read_synth``
(EQUIVALENT, exit 0), ``scan_sim_read_eco``, ``derate_r112_eco``,
``xcheck_r112`` and the SLVT share and instances changed of ``make
read_eco``, and all passed.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 377 s
   PASS  equiv        6 of 6 items passed, 508 s
   PASS  frozen       5 of 5 items passed, 661 s
   PASS  gatesim      24 of 24 items passed, 1093 s
   PASS  slack        36 of 36 items passed, 1638 s
   PASS  drc          3 of 3 items passed, 1744 s
   PASS  mutants      2 of 2 items passed, 1758 s
   PASS  ir           2 of 2 items passed, 1843 s
   SIGNOFF PASS thp_tributary-eco-r112: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS   0.005935 ns (at least 0), u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF    0.009509 ns (at least 0), u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   drop/VDD        1.9926 % (at most 3), 13.9 mV at hold67383 (164.511, 221.13)
   drop/VSS        2.1653 % (at most 3), 15.2 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

``make signoff_r112_base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` followed
at commit ef07225 in the same build folder, where every stage up to the
edit was current, and ended in ``SIGNOFF PASS`` with its own checks
passing:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 445 s
   PASS  crossings    5 of 5 items passed, 681 s
   PASS  slack        36 of 36 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 1675 s
   SIGNOFF PASS thp_tributary-r112: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS   0.018153 ns (at least 0), u_coef.block_count[1]$_DFF_P_/QN to u_coef.tap[0].accumulator_refl[11]$_DFF_P_/D
   hold/func/FF    0.009809 ns (at least 0), u_output.dac_sample[180]$_DFF_P_/QN to u_output.dac_sample[173]$_DFF_P_/SI

   PASS  proof of release 1.1.2's synthesis against its RTL
   PASS  SLVT share
   PASS  instances changed
   PASS  four-state reset check on release 1.1.2's RTL
   PASS  scan shift on the final netlist
   PASS  register file derates

Sign-off's ``crossings`` check takes the held address's new path into
the read data registers as a qualified crossing (1,716 crossings of
``u_regs.xfer_write*`` and the other held words), and its ``exceptions``
check finds the added bound on a path in the functional mode (17
exceptions, 1,197 excepted endpoints, against 16 and 1,134 in release
1.1.1). Coverage is 99.6% of lines (561 of 563) and 99.4% of branches in
both revisions, and 29 of 30 mutants and 16 of 20 control mutants are
caught. The survivors are those of release 1.1.1 under new numbers (12,
91, 96, 99 and 103, the last in ``thp_regs.v``). Two mutants were drawn
in the new logic, 3 (a bit of the tap delay's reset value stuck at 0) and
102 (the request stuck at 1 in the hold condition), and the
``reset_reads`` run catches both.

5 Results
=========

The table compares release 1.1.2 with release 1.1.1 (run g1). Figures are
sign-off's, at SS for setup and FF for hold.

================================  ===========  ===========  ===========  ===========
Figure                            Base 1.1.1   Base 1.1.2   ECO 1.1.1    ECO 1.1.2
================================  ===========  ===========  ===========  ===========
Setup slack                       +18.2 ps     +18.2 ps     +5.9 ps      +5.9 ps
Hold slack                        +9.8 ps      +9.8 ps      +9.5 ps      +9.5 ps
Drop, VDD and VSS                 1.91, 2.09%  1.91, 2.09%  1.99, 2.17%  1.99, 2.17%
Power at the workload, TT         239.2 mW     239.2 mW     248.0 mW     248.0 mW
Instances changed over 1.0.1      521          563          592          634
Synthesized cells                 124,628      125,690      124,628      125,690
Register files at 1.35, read      +109.4 ps    +109.4 ps    +80.8 ps     +80.8 ps
Bench ``reset_reads``             fails        passes       fails        passes
================================  ===========  ===========  ===========  ===========

Release 1.1.1's own bench has no ``reset_reads`` test; the row gives the
1.1.2 bench's run on release 1.1.1's RTL. The whole sign-off was run
with ``--record`` only. The release bars are run v5's.
