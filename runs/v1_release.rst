==============================================
Run v1: release build of both revisions
==============================================

1 Run
=====

Commit 11330d9 was checked out into an empty build folder and built with
four threads: ``make final`` (synthesis through the final layout of the
base), then ``make signoff_eco SIGNOFF_FLAGS=--release`` (the ECO round,
the whole release run of ``signoff/thp_tributary_eco.toml``, the proof and
the ECO checks), ``make views`` beside it, and ``make signoff_base
SIGNOFF_FLAGS=--release`` (the base's views, the whole release run of
``signoff/thp_tributary.toml`` and the project's own checks). These are the
three parts of ``make signoff``, run one by one so that the ECO
revision's run came first. Each sign-off run used four jobs, one at a
time.

2 Rebuild
=========

The rebuilt base is the layout of run r7. The flow's figures after its
ECO stage, the clock report and the ECO round are the same to the last
digit:

.. code-block:: text

   tns max -6.10
   clocks: core_clk  ss       18107   288.5   305.6   337.3   48.9     453    24.1    33.8
   clocks: core_clk  ff       18107   185.2   194.8   227.4   42.2     453    26.9    33.8
   SLVT before: 47311 of 155899 logic cells (30.35%)
   threshold voltage pass 1: 4 paths under the margin, 7 cells swapped, worst slack 2.07 ps, SLVT 47316 of 49887 allowed
   threshold voltage: 2 cells RVT to LVT, 5 LVT to SLVT
   changed                   7  0.00% of the base, limit 4%
   scan_trace: 64 chains, 18178 flip-flops, longest 288
   scan shift: every chain passed, 304 cycles

3 ECO revision
==============

The release run of the ECO configuration (67 minutes) ended in
``SIGNOFF PASS``, with ``release`` set in its report:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 640 s
   PASS  equiv        6 of 6 items passed, 663 s
   PASS  lvs          7 of 7 items passed, 799 s
   PASS  slack        36 of 36 items passed, 1703 s
   PASS  ir           2 of 2 items passed, 1820 s
   PASS  gatesim      24 of 24 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 3099 s
   PASS  routing      6 of 6 items passed, 3674 s
   PASS  mutants      2 of 2 items passed, 3998 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS thp_tributary-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   setup/func/SS        0.006035 ns, u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF         0.009509 ns, u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   output_setup/func/SS 0.085547 ns, u_output.dac_sample[159]$_DFF_P_/QN to dac_sample[159]
   drop/VDD             1.7216 % (at most 3), 12.1 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.1387 % (at most 3), 15 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)
   eco_symbol_rate_gbd  47.358 (at least 47.358)
   period_ns            0.6757 (at most 0.6757)
   frozen               ports, pins, pin_order, outline, clock_tree, logic: 0 changes
                        cells added 0, resized 7, moved 0, removed 0

The proof of the round's netlist, the SLVT share (30.4%) and the count of
changed instances (7, 0.00%) passed after it. The figures equal those of
run e1, whose record check this run passed.

4 Base revision
===============

The release run of the base configuration (63 minutes) ended in
``SIGNOFF PASS``, with ``release`` set in its report, and every check of
the project's own that ``make signoff_base`` runs after it passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 682 s
   PASS  slack        36 of 36 items passed, 1473 s
   PASS  ir           2 of 2 items passed, 1806 s
   PASS  gatesim      24 of 24 items passed, 2115 s
   PASS  clocks       16 of 16 items passed, 2726 s
   PASS  drc          3 of 3 items passed, 3240 s
   PASS  routing      6 of 6 items passed, 3366 s
   PASS  mutants      2 of 2 items passed, 3751 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS thp_tributary: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   setup/func/SS        0.03105 ns, u_base.refl_sum[166]$_DFF_P_/QN to u_base.base_rows[2029]$_DFF_P_/D
   hold/func/FF         0.009809 ns, u_output.dac_sample[180]$_DFF_P_/QN to u_output.dac_sample[173]$_DFF_P_/SI
   drop/VDD             1.6547 % (at most 3), 11.6 mV at hold67383 (164.511, 221.13)
   drop/VSS             2.0667 % (at most 3), 14.5 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)
   symbol_rate_gbd      45.442 (at least 45.44)

   PASS  floorplan check
   PASS  SLVT share
   PASS  four-state reset check
   PASS  scan shift on the final netlist
   PASS  clock report
   PASS  register file derates

The figures are those of run r7: setup +31.1 ps at SS, hold +9.8 ps at FF,
drop 1.65% on VDD and 2.07% on VSS at 227.6 mW, SLVT 30.3%.

The table gives both revisions' main figures of this run.

=============================  ===============  ===============
Figure                         Base             ECO revision
=============================  ===============  ===============
Period                         704.2 ps         675.7 ps
Setup, SS                      +31.1 ps         +6.0 ps
Setup, TT and FF               +99.5, +134.7    +87.3, +121.8
Hold, FF                       +9.8 ps          +9.5 ps
Static drop, VDD and VSS       1.65%, 2.07%     1.72%, 2.14%
Workload power                 227.6 mW         235.8 mW
SLVT share                     30.3%            30.4%
Cells changed against base     n/a              7 (0.00%)
Verdict (release)              SIGNOFF PASS     SIGNOFF PASS
=============================  ===============  ===============

5 Views
=======

``make views`` wrote the views of both revisions and checked the abstract
and the four models of each, and the comparison of the two revisions'
models passed:

.. code-block:: text

   check_views: base func ss least period of core_clk: 704.2 ps
   check_views: eco func ss least period of core_clk: 675.7 ps
   check_views: eco func ss clock-to-output of dac_valid: model 440.1 ps, layout 439.6 ps
   check_views: eco shift PASS
   compare_views: PASS

The abstract and the pin list of the two revisions are the same files.
``scripts/model_figures.py`` read the tree paths and port windows of the
integration notes from the eight models, which give the same figures.

6 Not checked
=============

No ``[[rebuilt]]`` view and no ``[[fault]]`` is listed, so those checks
had nothing to judge, and the ``levels`` and ``antenna`` checks do not apply
to one flat level on this kit. The base configuration freezes nothing, so
its ``frozen`` check is not applicable. The runs did not use
``--record``, so ``runs/signoff.csv`` keeps the figures of runs r7 and e1,
which both runs met. ``make signoff`` was not called as one command: its
three parts ran in the order of section 1, the views beside the ECO
revision's sign-off. The sign-off reports stay in the build folder and are
quoted here.

7 Release commit
================

A second build, of commit 526b956, which carries the release statement of
the README, followed in a fresh clone with an empty build folder and no
locked limits beside it: ``make signoff SIGNOFF_FLAGS=--release`` as one
command, which built the base, ran its release run and own checks, built
the ECO revision, ran its release run and checks, and wrote and checked
the views of both. Every step passed, with the figures of section 4 and 3
to the digit:

.. code-block:: text

   SIGNOFF PASS thp_tributary: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  floorplan check
   PASS  SLVT share
   PASS  four-state reset check
   PASS  scan shift on the final netlist
   PASS  clock report
   PASS  register file derates
   SIGNOFF PASS thp_tributary-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  proof of the last round
   PASS  SLVT share
   PASS  instances changed
   compare_views: PASS

The lock check had nothing to compare in that clone, which has no copy of
the locked limits beside it; in the build of section 1 it passed in both
configurations. A CI run (``.ci/run``) on another clean clone of 526b956,
with an empty home folder, passed 11 of 11 steps in 20 minutes beside it.
