===========================================
Run v5: release 1.1.2 with the release bars
===========================================

1 Run
=====

Both release 1.1.2 configurations were signed off with ``--release``,
which also holds every figure to the record of run h1, in the build folder
of run h1, one run at a time with eight jobs:

- ``make signoff_r112_eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at
  commit ef07225,
- ``make views_r112`` beside it, at commit ef07225,
- ``make signoff_r112_base SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at
  commit 6c67c4e.

The commits between ef07225 and 6c67c4e change documents, run records
and ``runs/signoff.csv`` only, no input of a layout or of the function
checks. Every stage of the two layouts was current, so no stage ran
again. The build was not started from an empty folder, as runs v2 and v3
were. The CI rehearsal of commit ef07225 (section 3) built release
1.0.1's flow from an empty folder.

2 Verdicts
==========

The table gives the verdicts. The own checks are the proof of release
1.1.2's synthesized netlist against its RTL, the SLVT share, the count of
changed instances, the four-state reset check on release 1.1.2's RTL, the
scan shift through every chain of the final netlist and the register
files' derates at the revision's period.

=====================================  ==================  ==================
Step                                   Base 1.1.2          ECO 1.1.2
=====================================  ==================  ==================
Whole sign-off, ``--release``          SIGNOFF PASS (30)   SIGNOFF PASS (30)
Record check against run h1            pass, 19 of 19      pass, 19 of 19
Project's own checks                   6 of 6 pass         6 of 6 pass
Views written, checked and compared    pass, as 1.1.1's    pass, as 1.1.1's
=====================================  ==================  ==================

The ECO revision's run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-eco-r112: 30 passed; not applicable: antenna, rebuilt, levels, faults

   drop/VDD 1.9926 % (at most 3), 13.9 mV at hold67383 (164.511, 221.13)
   drop/VSS 2.1653 % (at most 3), 15.2 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

Its figures equal run h1's: setup +5.9 ps at 675.6 ps, hold +9.5 ps,
248.0 mW at the workload, 535 cells added and 99 resized over release
1.0.1's ECO revision.

The base's run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-r112: 30 passed; not applicable: antenna, rebuilt, levels, faults

   drop/VDD 1.9106 % (at most 3), 13.4 mV at hold67383 (164.511, 221.13)
   drop/VSS 2.0926 % (at most 3), 14.6 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

Its figures equal run h1's: setup +18.2 ps at 704.2 ps, hold +9.8 ps,
239.2 mW at the workload, and 563 instances changed over release 1.0.1's
base.

The views check passed in both modes of all four 1.1.1 and 1.1.2
layouts, the model comparisons of the 1.1.2 revisions with each other and
with their 1.1.1 revisions passed with no figure changed, and each 1.1.2
abstract and pin list equals release 1.1.1's. Each 1.1.2 functional SDC
holds the added bound on the held address.

3 CI
====

``.ci/run`` on a clean clone of commit ef07225, with an empty home
folder, passed 13 of 13 steps in 27 minutes (1,602 s), beside the ECO
revision's sign-off run of run h1, and on commit 6c67c4e in 22 minutes
(1,341 s), beside the base's release run. The commits after ef07225
change no step's input.
