=============================================
Run v3: release 1.1 build of both revisions
=============================================

1 Run
=====

Commit 94622df, which holds the figures of run f4 in
``runs/signoff.csv``, was cloned into a new folder beside the locked
limits, with an empty build folder, and ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8`` was run there as one command
with four threads. The target runs ``make signoff_r11_eco``, which built
release 1.0.1's base from synthesis to its final layout and its ECO
revision by one round, applied release 1.1's ECO to the ECO revision,
wrote its views and ran the whole release run of
``signoff/thp_tributary_eco_r11.toml`` with the project's own checks. It
then ran ``make signoff_r11_base`` (the same for the base at 704.2 ps) and
``make views``, which wrote and checked the views of all four layouts and
compared each 1.1 revision's with its 1.0.1 revision's. Each sign-off run
used eight jobs, one at a time. The command ran from 22:43 to 01:14 by
the clock of the build machine.

2 Rebuild
=========

Every layout came out as in run f4, which had been built in another
folder: the DEFs of release 1.0.1's base (sha256 53e58447...) and ECO
revision (18729066...), and of the 1.1 layouts of the base (c5d06c4a...)
and the ECO revision (43fa38d0...).

3 ECO revision 1.1
==================

The release run ended in ``SIGNOFF PASS`` with ``release`` set in its
report, and passed the record check against run f4's figures:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 536 s
   PASS  frozen       5 of 5 items passed, 717 s
   PASS  slack        36 of 36 items passed, 1718 s
   PASS  ir           2 of 2 items passed, 1900 s
   PASS  routing      6 of 6 items passed, 3696 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-eco-r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

   setup/func/SS        0.005935 ns, u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF         0.009509 ns, u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   drop/VDD             1.9916 % (at most 3), 13.9 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.1656 % (at most 3), 15.2 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

   PASS  proof of release 1.1's synthesis against its RTL
   PASS  SLVT share
   PASS  instances changed
   PASS  four-state reset check on release 1.1's RTL
   PASS  scan shift on the final netlist

4 Base revision 1.1
===================

The release run ended in ``SIGNOFF PASS`` with ``release`` set in its
report, and passed the record check against run f4's figures, and every
own check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 527 s
   PASS  frozen       5 of 5 items passed, 701 s
   PASS  slack        36 of 36 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 2113 s
   PASS  routing      6 of 6 items passed, 3407 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-r11: 30 passed; not applicable: antenna, rebuilt, levels, faults

   setup/func/SS        0.018216 ns, u_coef.block_count[1]$_DFF_P_/QN to u_coef.tap[0].accumulator_refl[11]$_DFF_P_/D
   hold/func/FF         0.009809 ns, u_output.dac_sample[180]$_DFF_P_/QN to u_output.dac_sample[173]$_DFF_P_/SI
   drop/VDD             1.917 % (at most 3), 13.4 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.093 % (at most 3), 14.7 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

   PASS  proof of release 1.1's synthesis against its RTL
   PASS  SLVT share
   PASS  instances changed
   PASS  four-state reset check on release 1.1's RTL
   PASS  scan shift on the final netlist

5 Views
=======

``make views`` wrote and checked the views of all four layouts. Each 1.1
revision's timing models matched its 1.0.1 revision's in every mode and
corner (``compare_views: PASS``, ``dac_valid`` clock-to-output 440.1 ps at
SS and 265.8 ps at FF in all four), and its abstract and pin list are
equal to release 1.0.1's:

.. code-block:: text

   compare_views: PASS
   views: thp_tributary.lef of r11_base equals release 1.0.1's
   views: thp_tributary_pins.txt of r11_base equals release 1.0.1's
   views: thp_tributary.lef of r11_eco equals release 1.0.1's
   views: thp_tributary_pins.txt of r11_eco equals release 1.0.1's

The figures of both 1.1 revisions are those of run f4
(``runs/f4_r11_signoff.rst``), which gives them against release 1.0.1's.

6 Not checked
=============

No ``[[rebuilt]]`` view and no ``[[fault]]`` is listed, so those checks had
nothing to judge, and the ``levels`` and ``antenna`` checks do not apply to
one flat level on this kit. The run did not use ``--record``, which the
command refuses with ``--release``; the figures it was held to were written
in run f4. Release 1.0.1's revisions were built on the way but not signed
off again: their sign-off stands from run v2. The sign-off reports stay
in the build folder and are quoted here.
