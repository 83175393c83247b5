==================================================
Run e2: the ECO revision at 675.6 ps
==================================================

1 Run
=====

The ECO revision had been timed at 675.7 ps, which is 1.47995 GHz and
carries 32 symbols at 47.358 GBd. It therefore did not meet the
specification's core clock of 1.48 GHz (675.676 ps) or its 47.36 GBd, and
the configuration's symbol-rate goal had been lowered to the figure that run
e1 reached. The ECO revision is now timed at 675.6 ps, the 1.48 GHz period
rounded down, and its goals are a period of at most 0.6756 ns and a symbol
rate of at least 47.36 GBd (32 symbols at 675.6 ps are 47.365 GBd).

The base keeps the settings that it was frozen with. Its synthesis and
layout stages now take the repair target ``REPAIR_PERIOD`` (675.7 ps), and
only the ECO rounds, the ECO configuration and the ECO views take
``ECO_PERIOD`` (675.6 ps). The frozen base's hash, which the rounds' stamp
holds, now depends on the base's final database, so that ``make
eco_revision`` and ``make signoff_eco`` build the base where it is missing.
At commit 01c244e both stopped at once on an empty build folder:

.. code-block:: text

   sha256sum: build/flow/final/thp_tributary.odb: No such file or directory
   make: *** [Makefile:457: build/eco_revision/base.sha] Error 1

Commit b5c6d0c was cloned into a new folder with an empty build folder,
and ``make signoff_eco`` was run there with four threads. It built the
base from synthesis to its final layout, ran the round of
``eco/round1.tcl`` at 675.6 ps, proved the round's netlist, and checked the
SLVT share and the instances changed. Its sign-off run had been given
``--release --record``, which the sign-off command refuses ("CI and
releases compare figures with the record; write it in a run of your
own"), so the same target was called again in that folder with
``--record``, which reused every built stage and ran the whole sign-off.
The release bars are applied in run v2 against the figures written here.

2 The base rebuilds exactly
===========================

The base's final layout was built from an empty build folder at commit
01c244e, before the change, and again at commit b5c6d0c, after it, both
in the project checkout and in the new clone. All three builds gave the
same files, and the frozen-base hash of the round's stamp records the same
database and DEF:

.. code-block:: text

   53e584476421ed1164e27b9b0a162a38f1c22c4569fecd735eecbb9df0b76ec2  build/flow/final/thp_tributary.def
   7f0474eadf8891073e3a0f1f7f940a50caede3e9bd5ed54e9f91aaf53b00099c  build/flow/final/thp_tributary.odb
   4156f657726e7426cacc266a93e2b996b2ee8d778281af7094f7d5825d4fd87c  build/flow/final/thp_tributary.v

The flow's figures after the base's ECO stage are those of runs r7 and v1
(setup -2.75 ps and TNS -6.10 ps at 675.7 ps, hold +9.90 ps at FF).

3 Round
=======

At 675.6 ps the frozen base has the same three failing endpoints as at
675.7 ps, each 0.1 ps worse. The round's Vt pass took nine cells to
another Vt, two more than in run e1, and its sizing and like-pin steps
found nothing left to do:

.. code-block:: text

   before, core_clk at 675.6 ps: setup at ss, worst -2.85 ps, TNS -6.40 ps, 3 failing endpoints
       u_base -> u_base                                  1     -2.85 ps
       u_base -> u_candidates                            2     -2.32 ps
   threshold voltage pass 1: 5 paths under the margin, 9 cells swapped, worst slack 2.21 ps, SLVT 47317 of 49887 allowed
   threshold voltage: 3 cells RVT to LVT, 6 LVT to SLVT
   sizing: 0 cells
   after, core_clk at 675.6 ps: setup at ss, worst 2.21 ps, TNS 0.00 ps, 0 failing endpoints
   after, core_clk at 675.6 ps: hold at ff, worst 9.79 ps, TNS 0.00 ps, 0 failing endpoints

``scripts/eco_changes.py`` against the base's DEF:

.. code-block:: text

   base instances       155915  (fill, taps and decaps left out)
   added                     0
   resized                   0
   Vt swapped                9
   moved                     0
   changed                   9  0.01% of the base, limit 4%

The proof of the round's netlist against the RTL gave ``EQUIVALENT (exit
0)`` with scan held off and the scan outputs removed, and the SLVT share
is 30.4% (47,317 of 155,899 logic cells). The round's DEF is the same file
(sha256 18729066...) in the clone and in the project checkout, where
``make views`` then wrote and checked the views of both revisions (every
check and the comparison passed) and ``make eco_picture`` drew the nine
cells in ``doc/figures/eco_changes.png``.

4 Sign-off
==========

The whole run of ``signoff/thp_tributary_eco.toml`` (four jobs, 63
minutes) ended in ``SIGNOFF PASS`` and wrote the revision's figures to
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 553 s
   PASS  equiv        6 of 6 items passed, 915 s
   PASS  slack        36 of 36 items passed, 1619 s
   PASS  ir           2 of 2 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 2116 s
   PASS  drc          3 of 3 items passed, 3290 s
   PASS  routing      6 of 6 items passed, 3417 s
   PASS  mutants      2 of 2 items passed, 3792 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_tributary-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS   0.005935 ns, u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF    0.009509 ns, u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   period_ns              0.6756 (at most 0.6756)
   eco_symbol_rate_gbd    47.365 (at least 47.36)
   drop/VDD   1.7216 % (at most 3), 12.1 mV at hold67383 (164.511, 221.13)
   drop/VSS   2.1387 % (at most 3), 15 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

The lock check passed, since the clone stood beside the locked copy. The
run's figures are those of run v1's ECO revision at 675.7 ps within 0.1 ps
of setup, because the worst path is the same one and the period is 0.1 ps
shorter. The workload's power reads the same to the microwatt. The
error stream's worst setup path at SS, from ``err_valid`` to the enable of
``u_adapt.u_gate_word``, has +24.6 ps (design specification, section 9.3).

5 Before and after
==================

The table compares the ECO revision of run v1 (675.7 ps) with that of run
e2 (675.6 ps), sign-off's figures unless marked as the flow's.

==========================  ===================  ===================
Figure                      v1, 675.7 ps         e2, 675.6 ps
==========================  ===================  ===================
Setup WNS at SS             +6.0 ps              +5.9 ps
Setup at TT and FF          +87.3, +121.8 ps     +87.3, +121.8 ps
Hold WNS at FF              +9.5 ps              +9.5 ps
Flow TNS before the round   -6.10 ps             -6.40 ps
Flow TNS after the round    0                    0
Static drop, VDD            1.72%                1.72%
Static drop, VSS            2.14%                2.14%
Workload power at TT        235.8 mW             235.8 mW
SLVT share                  30.4% (47,316)       30.4% (47,317)
Instances changed           7 (Vt only)          9 (Vt only)
Symbol rate                 47.358 GBd           47.365 GBd
==========================  ===================  ===================

6 Not checked here
==================

The release bars (``--release``) were not applied in this run, because the
sign-off command refuses them together with ``--record``. Run v2 applies
them to a build from a clean checkout. The views of the ECO revision were
built and checked in the project checkout from the same DEF, not in the
clone.
