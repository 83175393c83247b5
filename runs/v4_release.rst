=================================================
Run v4: release 1.1.1 with the release bars
=================================================

1 Run
=====

Both release 1.1.1 configurations were signed off with ``--release``,
which also holds every figure to the record of run g1, in the build folder
of run g1, one run at a time with eight jobs:

- ``make signoff_r111_eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at
  commit 0b6f504,
- ``make signoff_r111_base SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` at
  commit 196e549,
- ``make views_r111`` between them, at commit 196e549.

The commits between 9bbfca0, at which run g1 ended, and 196e549 change
documents, run records, ``runs/signoff.csv`` and the views target's list
of checks, no input of a layout or of the function checks. Every stage of
the two layouts was current, so no stage ran again. The build was not
started from an empty folder, as runs v2 and v3 were: the time left for
this release held one whole sign-off of each configuration after run g1.
The CI rehearsal of commit 9bbfca0 (section 3) built release 1.0.1's
flow from an empty folder.

2 Verdicts
==========

The table gives the verdicts. The own checks are the proof of release
1.1.1's synthesized netlist against its RTL, the SLVT share, the count of
changed instances, the four-state reset check on release 1.1.1's RTL, the
scan shift through every chain of the final netlist and the register
files' derates at the revision's period.

=====================================  ==================  ==================
Step                                   Base 1.1.1          ECO 1.1.1
=====================================  ==================  ==================
Whole sign-off, ``--release``          SIGNOFF PASS (30)   SIGNOFF PASS (30)
Record check against run g1            pass, 19 of 19      pass, 19 of 19
Project's own checks                   6 of 6 pass         6 of 6 pass
Views written, checked and compared    pass, as 1.1's      pass, as 1.1's
=====================================  ==================  ==================

The ECO revision's run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-eco-r111: 30 passed; not applicable: antenna, rebuilt, levels, faults

   drop/VDD 1.9926 % (at most 3), 13.9 mV at hold67383 (164.511, 221.13)
   drop/VSS 2.1653 % (at most 3), 15.2 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

Its figures equal run g1's: setup +5.9 ps at 675.6 ps, hold +9.5 ps,
248.0 mW at the workload, 493 cells added and 99 resized over release
1.0.1's ECO revision.

The base's run:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-r111: 30 passed; not applicable: antenna, rebuilt, levels, faults

   drop/VDD 1.9106 % (at most 3), 13.4 mV at hold67383 (164.511, 221.13)
   drop/VSS 2.0926 % (at most 3), 14.6 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

Its figures equal run g1's: setup +18.2 ps at 704.2 ps, hold +9.8 ps,
239.2 mW at the workload, and 521 instances changed over release 1.0.1's
base.

The views check passed in both modes of all four 1.1 and 1.1.1 layouts,
the model comparisons of the 1.1.1 revisions with each other and with
their 1.1 revisions passed with no figure changed, and each 1.1.1 abstract
and pin list equals release 1.1's.

3 CI
====

``.ci/run`` on a clean clone of commit 9bbfca0, with an empty home
folder, passed 13 of 13 steps in 31 minutes (``real 30m31.611s``), beside
the ECO revision's sign-off run of run g1. The commits after it change no
step's input other than the views target, which CI does not run.
