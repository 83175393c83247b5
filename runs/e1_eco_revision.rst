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

The whole run's lines are quoted below as far as it had gone when this
record was written.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 158 s
   PASS  bench        16 of 16 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 851 s
   PASS  frozen       6 of 6 items passed, 1071 s
   PASS  crossings    5 of 5 items passed, 1273 s

An earlier run of the ``frozen`` and ``power`` checks alone on the same
layout passed (6 of 6 and 4 of 4 items).

5 Not checked
=============

The verdict of the whole run, and with it sign-off's setup slack at
675.7 ps and the static drop at the ECO period's workload power, were not
known when this record was written. The release bars (``signoff run
--release``) were not run.
