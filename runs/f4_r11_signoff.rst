=============================================================
Run f4: sign-off of both release 1.1 revisions, with records
=============================================================

1 Run
=====

Commit 1462de4 was cloned into a new folder with an empty build folder,
and ``make signoff_r11_eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` was run
there with four threads. It built release 1.0.1's base from synthesis to
its final layout and its ECO revision by one round, applied release 1.1's
ECO to the ECO revision (``eco/region.tcl`` and one timing round at
675.6 ps), wrote its views and ran the whole sign-off of
``signoff/thp_tributary_eco_r11.toml`` with ``--record``, then the
project's own checks. ``make signoff_r11_base`` followed in the same
folder with ``--record``, at commit 7f03f5f, and built and signed off the
base's 1.1 layout at 704.2 ps. The two commits between them change a
make prerequisite and the reset check's expected ID (section 2), no input
of a layout. Each sign-off run used eight jobs and took 34 GB at its peak,
one run at a time. The sign-off command refuses ``--release`` together
with ``--record``, so the figures are recorded here and the release bars
are applied in a run of their own against them.

Both 1.0.1 layouts came out of the empty build folder as released (base
DEF sha256 53e58447..., ECO revision DEF 18729066...), and the ECO of
release 1.1 gave the cells of run f1 again: 492 added with 28 Vt swaps on
the base and 99 on the ECO revision, none moved or removed.

2 Faults found on the way
=========================

The first call, at commit 1462de4, stopped after the ECO revision's edit
and round, because the change report read release 1.0.1's DEF before make
had written it:

.. code-block:: text

   eco_changes: [Errno 2] No such file or directory: 'build/eco_revision/final/thp_tributary.def'
   make: *** [Makefile:754: build/region_eco/final/changes.rpt] Error 2

In the earlier build folder that DEF had been written by other targets.
The report now depends on it (commit aef5f17), and the call was run again
on the stages already built, at commit aef5f17.

The four-state reset check on release 1.1's RTL then failed on the ID
register, whose expected value was release 1.0.1's:

.. code-block:: text

   ERROR: tests/reset_xcheck_tb.sv:132: 60.001 ns: read of 0x0000 returned 0x54480101, expected 0x54480001
   XCHECK 9257 checks, 11 output errors, 0 input rules broken
   XCHECK FAIL

The check now takes the expected ID as ``+id=``, and ``make
signoff_r11_*`` gives it 0x5448_0101 (commit 7f03f5f). On the same
build it passes on release 1.1's RTL with that ID and on release 1.0.1's
RTL with its own, and fails on release 1.0.1's RTL given release 1.1's ID.
The ECO revision's own checks had run before the fix, so its reset check
was run again alone afterwards. The base's part ran with the fix.

3 ECO revision
==============

The whole sign-off ended in ``SIGNOFF PASS``, with every figure written to
``runs/signoff.csv``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 526 s
   PASS  frozen       5 of 5 items passed, 702 s
   PASS  slack        36 of 36 items passed, 1693 s
   PASS  ir           2 of 2 items passed, 1776 s
   PASS  drc          3 of 3 items passed, 1779 s
   PASS  mutants      2 of 2 items passed, 1781 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_tributary-eco-r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS        0.005935 ns, u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF         0.009509 ns, u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   drop/VDD             1.9916 % (at most 3), 13.9 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.1656 % (at most 3), 15.2 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)
   total                248 mW on the run test=workload,seed=1 +period_ns=0.6756, mode func, corner TT
   frozen               ports, pins, pin_order, outline, clock_tree: 0 changes
   equiv                18178 of 18178 registers' next states proved equal to the synthesised netlist

   PASS  proof of release 1.1's synthesis against its RTL
   PASS  SLVT share
   PASS  instances changed
   FAIL  four-state reset check on release 1.1's RTL
   PASS  scan shift on the final netlist

The reset check's failure is the ID fault of section 2. Run again alone
after the fix, it passed (``XCHECK PASS``, 9,257 checks).

4 Base revision
===============

The whole sign-off ended in ``SIGNOFF PASS`` at 704.2 ps, and every own
check of ``make signoff_r11_base`` passed, the four-state reset check on
release 1.1's RTL among them:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 548 s
   PASS  frozen       5 of 5 items passed, 705 s
   PASS  slack        36 of 36 items passed, 1666 s
   PASS  drc          3 of 3 items passed, 1848 s
   PASS  ir           2 of 2 items passed, 2071 s
   PASS  routing      6 of 6 items passed, 3766 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_tributary-r11: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS        0.018216 ns, u_coef.block_count[1]$_DFF_P_/QN to u_coef.tap[0].accumulator_refl[11]$_DFF_P_/D
   hold/func/FF         0.009809 ns, u_output.dac_sample[180]$_DFF_P_/QN to u_output.dac_sample[173]$_DFF_P_/SI
   drop/VDD             1.917 % (at most 3), 13.4 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.093 % (at most 3), 14.7 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)
   total                239.4 mW on the run test=workload,seed=1, mode func, corner TT

   PASS  proof of release 1.1's synthesis against its RTL
   PASS  SLVT share
   PASS  instances changed
   PASS  four-state reset check on release 1.1's RTL
   PASS  scan shift on the final netlist

The base's worst setup path is now one of the region logic's, from the
block counter through the held step of a reflection accumulator, 18.2 ps
inside the period where release 1.0.1 had 31.1 ps on another path.

5 Before and after
==================

The table compares sign-off's figures of each release 1.0.1 revision (run
v2) with its release 1.1 revision (this run).

==============================  ==========  ==========  ==========  ==========
Figure                          Base 1.0.1  Base 1.1    ECO 1.0.1   ECO 1.1
==============================  ==========  ==========  ==========  ==========
Period                          704.2 ps    704.2 ps    675.6 ps    675.6 ps
Setup slack, SS                 +31.1 ps    +18.2 ps    +5.9 ps     +5.9 ps
Hold slack, FF                  +9.8 ps     +9.8 ps     +9.5 ps     +9.5 ps
Static drop, VDD                1.65%       1.92%       1.72%       1.99%
Static drop, VSS                2.07%       2.09%       2.14%       2.17%
Power at the workload, TT       227.6 mW    239.4 mW    235.8 mW    248.0 mW
SLVT share of logic cells       30.3%       30.4%       30.4%       30.5%
Cell area                       22,510 um2  22,559 um2  22,510 um2  22,559 um2
Synthesized cells               123,922     124,256     123,922     124,256
Instances changed               n/a         520         9           591
==============================  ==========  ==========  ==========  ==========

Instances changed are counted against the revision that each layout
starts from: the ECO revision 1.0.1 against the base (nine Vt swaps), each
1.1 layout against its 1.0.1 revision (0.33% and 0.38% of 155,915, with
a limit of 4%). The SLVT shares are ``scripts/slvt_share.py`` on each
final DEF, and the 1.0.1 figures are those of run v2.

The ECO revision's worst setup and hold paths, and their slacks, are
release 1.0.1's. On the base the region logic's paths met the period by
less than release 1.0.1's worst path, and one of them is now the worst. The region logic and the round add
49 um2 of cell area (22,559.0 um2 against 22,509.8 um2 on the ECO
revision). The workload of release 1.1's testbench is not release
1.0.1's: after the adaptive part it runs 200 more blocks with adaptation
off and reads the coefficients and STATUS, so the power figures compare
two workloads as well as two layouts. Summed over the 492 added instances
in sign-off's power table of each instance (``power/instances.tsv`` of
each run), the region logic draws 0.028 mW on the base and 0.029 mW on the
ECO revision, since the accumulators that it reads change only at
adaptation steps. The rest of the rise of about 12 mW comes from the
longer workload and from the added loads on existing nets, which were not
measured apart. The drop rises with the power and stays
under the limit of 3% on both rails.

6 Not checked here
==================

Sign-off's ``rtl`` check (release 1.1's synthesized netlist against its
RTL) passed with a note that 232 of 57,128 compare points rest on 20,000
random cycles, not a proof. The project's own proof of that netlist
against release 1.1's RTL (``make equiv_region_synth``), which is part of
each ``make signoff_r11_*``, proved every point. The release bars are not
applied in this run.
