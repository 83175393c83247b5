================================================
Run e1: the ECO revision on the frozen base
================================================

1 Run
=====

``make eco_revision`` ran the round of ``eco/round1.tcl`` (commit
915f3b4) on the routed, filled database of run r7, the netlist freeze,
with four threads. The round times the core clock at 675.7 ps on its own
extraction and keeps the clock network found by the timer (1,793 nets and
1,791 buffers and clock gates) as it is. ``make equiv_eco`` then proved
its netlist against the RTL, and ``make signoff_eco
SIGNOFF_FLAGS=--record`` ran the whole sign-off of
``signoff/thp_tributary_eco.toml`` on it.

2 Cause and fix
===============

The base's own last stage had already moved the worst paths with
useful-skew buffers and repaired at the ECO period, so three endpoints
were left, all in the base sum's carry-save chains:

.. code-block:: text

   before, core_clk at 675.7 ps: setup at ss, worst -2.75 ps, TNS -6.10 ps, 3 failing endpoints
       u_base -> u_base                                  1     -2.75 ps
       u_base -> u_candidates                            2     -2.22 ps
   threshold voltage pass 1: 4 paths under the margin, 7 cells swapped, worst slack 2.07 ps
   threshold voltage: 2 cells RVT to LVT, 5 LVT to SLVT
   sizing: 0 cells
   after, core_clk at 675.7 ps: setup at ss, worst 2.07 ps, TNS 0.00 ps, 0 failing endpoints

The round's Vt pass mended them, and its sizing and like-pin steps found
nothing left to do. A second round on its result changed no cell, so the
revision is built in one round. Vt twins share outline and pins, so no
cell moved.

3 Result
========

The table gives the flow's figures on its own extraction, setup at SS and
hold at FF at 675.7 ps.

=========================  ===============  ===============
Figure                     Base (r7)        ECO revision
=========================  ===============  ===============
Setup WNS                  -2.75 ps         +2.07 ps
Setup TNS                  -6.10 ps         0
Failing endpoints          3                0
Hold WNS at FF             +9.90 ps         +9.79 ps
SLVT share                 30.35%           30.35%
Router violations          0                0
=========================  ===============  ===============

``scripts/eco_changes.py`` counts against the base's DEF:

.. code-block:: text

   base instances       155915  (fill, taps and decaps left out)
   added                     0
   resized                   0
   Vt swapped                7
   moved                     0
   changed                   7  0.00% of the base, limit 4%
   fill and taps kept   567945  of 567945

The proof of the round's netlist gave ``EQUIVALENT (exit 0)`` with scan
held off and the scan outputs removed. ``doc/figures/eco_changes.png``
marks the seven cells (``make eco_picture``).

4 Sign-off
==========

The whole run (``make signoff_eco SIGNOFF_FLAGS=--record``, four jobs,
108 minutes) passed every check but one goal:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 1071 s
   PASS  rtl          7 of 7 items passed, 2477 s
   PASS  power        4 of 4 items passed, 2601 s
   PASS  slack        36 of 36 items passed, 3061 s
   PASS  ir           2 of 2 items passed, 3603 s
   PASS  drc          3 of 3 items passed, 4970 s
   PASS  clocks       16 of 16 items passed, 5112 s
   PASS  routing      6 of 6 items passed, 6148 s
   PASS  mutants      2 of 2 items passed, 6494 s
   FAIL  goals        4 of 5 items passed, 0 s
         eco_symbol_rate_gbd: 47.358 (at least 47.36)
   SIGNOFF FAIL thp_tributary-eco (not signed off): 28 passed; failed: goals

Its figures: setup +6.0 ps at SS at 675.7 ps, hold +9.5 ps at FF, static
drop 1.72% on VDD and 2.14% on VSS at 235.8 mW of workload power at the
ECO period (the base, run r7: 1.65% and 2.07% at 227.6 mW), 7 cells
resized by the frozen check's count (its Vt swaps), none added or moved.
The run wrote the revision's figures to ``runs/signoff.csv``.

The failing goal was the configuration's own: 32 symbols at 0.6757 ns are
47.3583 GBd, and the bound had been written as 47.36, the quotient rounded
up. It is now 47.358, the quotient cut at the third decimal. A run of the
bench, sdc and goals checks alone followed; the whole run was not repeated
in this session.

5 Not checked
=============

A whole run with the corrected goal, and the release bars (``signoff run
--release``), were not run. The views of the ECO revision were not built.
Run v1 later made all three on a rebuild of the same layout.
