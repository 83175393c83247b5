=====================================================
Runs r4 and r5: whole sign-off of the base revision
=====================================================

1 Runs
======

``make signoff`` rebuilt every stage with the flow of run t2-B and the
ECO stage's threshold voltage recovery, from synthesis on, and then ran the
whole sign-off command in both modes at every corner (four jobs, a
patience of 3) and the project's own checks. Run r4 was the first such
run. Run r5 was the same command on the same build with ``--record``
(``make signoff SIGNOFF_FLAGS=--record``), which writes the main figures
to ``runs/signoff.csv``.

2 Result of run r4
==================

Every check passed but ``record``, which holds a run's main figures to
``runs/signoff.csv``. That file did not exist yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for thp_tributary: run once
           with --record, and commit it
   SIGNOFF FAIL thp_tributary (not signed off): 28 passed; failed: record;
           not applicable: frozen, antenna, rebuilt, levels, faults

The key lines of the other checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2456 s
         pass setup/func/SS: 0.017278 ns (at least 0),
              u_base.base_rows[1659]$_DFF_P_/QN to u_candidates.cand_offset[437]$_DFF_P_/D
         pass hold/func/SS: 0.0261 ns (at least 0)
   PASS  ir           2 of 2 items passed, 3201 s
         pass drop/VDD: 2.537 % (at most 3), 17.8 mV at taps[0].u_tap.rows[3].u_ram.u_macro
         pass drop/VSS: 2.9843 % (at most 3), 20.9 mV at taps[2].u_tap.rows[3].u_ram.u_macro
   PASS  power        4 of 4 items passed, 2770 s
         pass total: 228.1 mW on the run test=workload,seed=1, mode func, corner TT
   PASS  electrical   13 of 13 items passed, 2447 s
         pass slew/func/SS: 0 pins over; worst rebuffer218/A 0.2771 ns (at most 0.32)
   PASS  clocks       16 of 16 items passed, 4865 s
         pass port_skew/func/SS/core_clk: 0.01591 ns (at most 0.03521); 0 of 453 port registers over
   PASS  mutants      2 of 2 items passed, 5965 s
         pass all: 96.667 % (at least 85), 29 of 30 caught
         pass control: 80 % (at least 70), 16 of 20 caught
   PASS  gatesim      24 of 24 items passed, 3735 s
   PASS  drc          3 of 3 items passed, 4508 s
   PASS  lvs          7 of 7 items passed, 2192 s
   PASS  routing      6 of 6 items passed, 5580 s
         pass opens: 0 of 173415 signal nets open
   PASS  crossings    5 of 5 items passed, 1420 s

Hold at FF, the worst of every corner, was +9.5 ps. The sign-off figures
put setup 7.2 ps above the flow's own extraction (+10.1 ps).

The project's checks in the same ``make signoff`` passed: the floorplan
and scan check (58.3% placed, no region above 63.3%), the SLVT share
(30.1% of 157,100 logic cells on the ECO stage's DEF), the four-state
reset check (789 checks, 0 errors), the scan shift through the 64 chains
of the final netlist (longest 288, 304 cycles), the clock report (mean
insertion 339.7 ps at SS, worst port register 16.6 ps from the mean
against 33.8 ps) and the register file's paths under both derates:

.. code-block:: text

   derate        read (ps)     write (ps)
   1.10              165.4          192.2
   1.35              110.9          179.7

3 Result of run r5
==================

Every check passed, and the record check, which had no figures to compare
with, wrote the 15 main figures to ``runs/signoff.csv``. The figures
equalled those of run r4.

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS thp_tributary: 28 passed; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

The project's own checks passed again with the same figures. Later runs
are held to ``runs/signoff.csv`` within 2% (2% of the period for a
slack).

4 Follow-up
===========

The base revision meets every limit of the specification that sign-off
judges at 704.2 ps. The ECO period of 675.7 ps is 18.4 ps short on the
flow's extraction. One trial round of the ECO stage at 675.7 ps on this
database (clock-pin buffers on 385 capture registers and one sizing round,
not committed as a revision) reached -10.6 ps with 0.45% of the instances
added, resized or moved, and +17.9 ps at 704.2 ps. The VSS drop (2.98%)
is at its limit, set by the top macro row, so a denser strap over the
macros or more feed points is the first fix if a later change moves it.
