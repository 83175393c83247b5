=====================================================
Run r7: the rebuilt base signed off, netlist freeze
=====================================================

1 Run
=====

The base revision was rebuilt from the floorplan with the new straps over
the register files and the clock tree of run t3 (one clock gate a stage,
``BUFx12_ASAP7_75t_SL``, useful-skew buffers and the ECO stage's repair at
the ECO period), at commit c00ef3e, with four threads. ``make signoff_base
SIGNOFF_FLAGS=--record`` then wrote the base's views and ran the whole
sign-off and the project's own checks; the run wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3546 s
   PASS  slack        36 of 36 items passed, 2734 s
   PASS  clocks       16 of 16 items passed, 4936 s
   PASS  routing      6 of 6 items passed, 6034 s
   PASS  mutants      2 of 2 items passed, 6414 s
   SIGNOFF PASS thp_tributary: 28 passed; not applicable: frozen, antenna,
                rebuilt, levels, faults, record

The floorplan and scan check, the SLVT share, the four-state reset check,
the scan shift through every chain of the final netlist, the clock report
and the register-file derates passed. The proof of the routed netlist
against the RTL gave EQUIVALENT in about a minute.

2 Failures on the way
=====================

The ECO stage first stopped in its Vt recovery: with the period at
675.7 ps, swapping 10,371 SLVT cells back to LVT moved the worst slack from
-18.60 to -18.73 ps, with no swapped cell on the worst path, because an
LVT input loads its driver a little differently. The stage's guard now
allows 1 ps.

The layout with leaf clock gates (run r6, run t3) passed every sign-off
check that its whole run reached, but the proof of its routed netlist
gave no answer in five settings. Its first whole run had been ended by the
machine's memory limit while other sign-off runs went beside it.

3 Result
========

The table compares the rebuilt base with the signed-off base of runs r4
and r5. Setup is at SS and hold at FF, in sign-off's figures unless marked
as the flow's.

=====================================  ===============  ===============
Figure                                 Runs r4, r5      Run r7
=====================================  ===============  ===============
Setup at 704.2 ps                      +17.3 ps         +31.1 ps
Hold, functional and shift, FF         +9.5 ps          +9.8 ps
Static drop, VDD                       2.54%            1.65%
Static drop, VSS                       2.98%            2.07%
Worst VSS node                         macro, 20.9 mV   macro, 14.5 mV
Workload power                         228.1 mW         227.6 mW
Clock latency at SS (sign-off)         342.5 ps         306.7 ps
Clock skew (sign-off)                  38.6 ps          45.4 ps
Port registers from the mean           15.9 ps          26.6 ps
Clock pin slew at TT                   23.7 ps          25.0 ps
Placed cells (sign-off)                157,100          155,899
Utilisation (sign-off)                 57.8%            57.7%
Mutants, control mutants               29 of 30, 16/20  29 of 30, 16/20
Router violations, DRC, LVS            0, pass, pass    0, pass, pass
SLVT share of the logic cells          30.1%            30.3%
Flow setup at 675.7 ps, extracted      -18.37 ps        -2.75 ps
Flow TNS at 675.7 ps                   -2,355.7 ps      -6.1 ps
=====================================  ===============  ===============

The worst VDD node moved from the macros to the row below the keep-out
(11.6 mV), as the strap trials of run t3 foresaw. The drop at the ECO
period is measured on the ECO revision (run e1), whose layout differs from
this one by seven cells of another Vt.

4 Start of the ECO revision
===========================

On this layout at 675.7 ps the flow reads three failing endpoints on its
extraction, with hold at FF 9.9 ps to spare:

.. code-block:: text

   before, core_clk at 675.7 ps: setup at ss, worst -2.75 ps, TNS -6.10 ps, 3 failing endpoints
       u_base -> u_base                                  1     -2.75 ps
       u_base -> u_candidates                            2     -2.22 ps
   SLVT before: 47311 of 155899 logic cells (30.35%)

Sign-off's slack check alone on this layout with the functional mode at
675.7 ps (``signoff run signoff/thp_tributary_eco.toml -D
layout=build/flow/final --only slack``) passed, with no failing endpoint:

.. code-block:: text

   figures: period_ns=0.6757 setup_slack_ns=0.00255 hold_slack_ns=0.009809

Sign-off reads the frozen base 5.3 ps better than the flow at the ECO
period, so the ECO round's seven Vt swaps mend the flow's own misses. The
static drop at the ECO period was measured on the ECO revision (run e1),
whose layout differs from this one by those seven cells: 1.72% on VDD and
2.14% on VSS at 235.8 mW.

5 Not checked
=============

The drop at 675.7 ps on this layout itself (it was measured on the ECO
revision). The views of the ECO revision were not built in this run.
