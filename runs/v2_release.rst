==============================================
Run v2: release 1.0.1 build of both revisions
==============================================

1 Run
=====

Commit 5902a55 was cloned into a new folder beside the locked limits, with
an empty build folder, and ``make signoff SIGNOFF_FLAGS=--release`` was run
there as one command with four threads. The target runs the ECO
revision's part first (``make signoff_eco``), which built the frozen base
from synthesis to its final layout, ran the ECO round at 675.6 ps, the
whole release run of ``signoff/thp_tributary_eco.toml``, the proof of the
round and the ECO checks. It then ran the base's part (``make
signoff_base``: the base's views, the whole release run of
``signoff/thp_tributary.toml`` and the project's own checks) and wrote and
checked the views of both revisions. Each sign-off run used four jobs,
one at a time. The whole command ran from 09:11 to 11:48 by the clock of the build machine.

2 Rebuild
=========

The base's final layout, database and netlist have the hashes of run e2
(DEF 53e58447..., database 7f0474ea..., netlist 4156f657...), and the ECO
round gave the same nine Vt swaps and the same DEF (18729066...).

3 ECO revision
==============

The release run of the ECO configuration (64 minutes) ended in
``SIGNOFF PASS``, with ``release`` set in its report, and passed the record
check against the figures that run e2 wrote:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 610 s
   PASS  equiv        6 of 6 items passed, 464 s
   PASS  slack        36 of 36 items passed, 1659 s
   PASS  ir           2 of 2 items passed, 1988 s
   PASS  drc          3 of 3 items passed, 3097 s
   PASS  routing      6 of 6 items passed, 3496 s
   PASS  mutants      2 of 2 items passed, 3853 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   setup/func/SS        0.005935 ns, u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF         0.009509 ns, u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   drop/VDD             1.7216 % (at most 3), 12.1 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.1387 % (at most 3), 15 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)
   period_ns            0.6756 (at most 0.6756)
   eco_symbol_rate_gbd  47.365 (at least 47.36)
   frozen               ports, pins, pin_order, outline, clock_tree, logic: 0 changes

   PASS  proof of the last round
   PASS  SLVT share
   PASS  instances changed

This is the first build in which ``make signoff_eco`` ran on an empty
build folder as its own first step and built the base itself.

4 Base revision
===============

The release run of the base configuration ended in
``SIGNOFF PASS``, with ``release`` set in its report, and every check of
the project's own that ``make signoff_base`` runs after it passed:

.. code-block:: text

   SIGNOFF PASS thp_tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS        0.03105 ns
   hold/func/FF         0.009809 ns
   drop/VDD             1.6547 % (at most 3), 11.6 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.0667 % (at most 3), 14.5 mV at taps[2].u_tap.rows[3].u_ram.u_macro

   PASS  floorplan check
   PASS  SLVT share
   PASS  four-state reset check
   PASS  scan shift on the final netlist
   PASS  clock report
   PASS  register file derates

The figures are those of runs r7 and v1: setup +31.1 ps at SS, hold
+9.8 ps at FF, drop 1.65% on VDD and 2.07% on VSS at 227.6 mW. The error
stream's worst setup path at SS, ``err_valid`` to the enable of
``u_adapt.u_gate_word``, has +37.4 ps.

The four-state reset check in this run is the new one, kept to the
interface's input rules. It was seen to fail once, before this run, on a
copy of the RTL in a scratch folder with the reset of ``reg_ack`` taken out
of ``thp_regs.v`` (``make xcheck XCHECK_RTL=...``):

.. code-block:: text

   ERROR: tests/reset_xcheck_tb.sv:129: 1382.001 ns: reg_ack with no open request
   XCHECK 9257 checks, 4 output errors, 0 input rules broken
   XCHECK FAIL
   make: *** [Makefile:213: xcheck] Error 1

On the real RTL it reports 9,257 checks, no output error and no broken
input rule, 155 timed accesses of three ``reg_clk`` cycles each, and
``XCHECK PASS``.

5 Views and figures
===================

``make views`` wrote and checked the views of both revisions, and the
comparison of the two revisions' models passed (``compare_views: PASS``,
``dac_valid`` clock-to-output 440.1 ps at SS and 265.8 ps at FF in both).

The table gives both revisions' main figures of this run.

=============================  ===============  ===============
Figure                         Base             ECO revision
=============================  ===============  ===============
Period                         704.2 ps         675.6 ps
Setup, SS                      +31.1 ps         +5.9 ps
Setup, TT and FF               +99.5, +134.7    +87.3, +121.8
Hold, FF                       +9.8 ps          +9.5 ps
Static drop, VDD and VSS       1.65%, 2.07%     1.72%, 2.14%
Workload power                 227.6 mW         235.8 mW
SLVT share                     30.3%            30.4%
Cells changed against base     n/a              9 (0.01%)
Verdict (release)              SIGNOFF PASS     SIGNOFF PASS
=============================  ===============  ===============

6 Not checked
=============

No ``[[rebuilt]]`` view and no ``[[fault]]`` is listed, so those checks had
nothing to judge, and the ``levels`` and ``antenna`` checks do not apply to
one flat level on this kit. The base configuration freezes nothing, so its
``frozen`` check is not applicable. The run did not use ``--record``, which
the command refuses with ``--release``. A CI run (``.ci/run``) on another
clean clone of 5902a55 with an empty home folder passed 11 of 11 steps in
20 minutes beside it. The sign-off reports stay in the build folder and
are quoted here.
