=================================================
Run t3: clock tree and register-file straps
=================================================

1 Runs
======

Two parts of the signed-off base of runs r4 and r5 left the ECO revision
no way to 675.7 ps: a VSS drop of 2.98% against the 3% limit, and a clock
tree that cost the worst paths about 33 ps. This run changed the grid over
the register files, took one placement with the new grid through the flow
to the clock tree stage, and built five trees on it side by side, each in
a build folder of its own with four threads. Two of them then went
through routing and the ECO stage, as runs r6 and r7.

2 Grid over the register files
==============================

Sign-off draws each register file's current at the macro's centre, and
counts each macro at its Liberty power plus the specification's 1.5 mW,
about 9.4 mW at the workload (13.4 mA). Its drop map of run r4 put the 16
macros on top, at 17.8 to 20.9 mV on VSS, against 8 mV for the worst
standard cell:

.. code-block:: text

   taps\[2\].u_tap.rows\[3\].u_ram.u_macro,VSS,M1,88.4200,238.5600,0.020890
   taps\[2\].u_tap.rows\[2\].u_ram.u_macro,VSS,M1,88.4200,173.7600,0.020756
   ...
   macro_clock_buffer_5,VSS,M1,53.6220,116.6400,0.008192

So 13.4 mA went through about 1.5 ohm: the 0.12 um M5 straps over each
macro, two pairs at a 4.32 um pitch, met the macro's M4 stripes with one
cut each and the M6 straps with one cut at each crossing. The rails' reach
past the keep-out and the feed points near it gave 7.5 mV on VDD at the
row below the keep-out, well under the macros' figure.

The grid was rebuilt in a copy of run r4's placement for each setting, and
the drop solved with sign-off's per-instance power of run r5 and feed
points on M9. That analysis reads higher than sign-off's (4.64% against
2.98% on VSS for the same grid, since it takes the supply at the slow
corner's 0.63 V), so it was read only for the change between settings.

===========================  =========  =========  =========================
Macro straps (width, pitch)  VDD        VSS        Worst VSS node
===========================  =========  =========  =========================
0.12 um, 4.32 um (run r4)    3.76%      4.64%      macro, 29.2 mV
0.12 um, 2.16 um             2.40%      2.33%      macro
0.216 um, 2.16 um            2.33%      1.88%      macro
0.408 um, 4.32 um            2.33%      2.32%      macro
0.12 um, 1.08 um (chosen)    2.87%      2.19%      macro, 13.8 mV
===========================  =========  =========  =========================

The first four rows took the supply from the feed file directly, the first
and last from pins at the feed points as sign-off does. With four times as
many straps the macros' drop fell by half on both rails, and the worst VDD
node moved to the row below the keep-out. The straps take about a fifth of
M5 over the macros, where the router used 25% of M5 in run r4.

3 Clock trees
=============

All five trees were built on the same placement (-25.7 ps at 675.7 ps
after placement) and repaired to 10 ps past 704.2 ps. The figures are at
SS with placement parasitics. The cost is the mean over the 100 worst
register paths at 675.7 ps of the late launch latency less the early
capture latency less the pessimism removed (``scripts/tree_cost.tcl``).

==================================  ========  ==========  ======  ======  ========  ======  ====
Tree                                WNS 675.7 TNS 675.7   Cost    CRPR    Shared    Spread  Hold
                                    (ps)      (ns)        (ps)    (ps)    drivers   (ps)    bufs
==================================  ========  ==========  ======  ======  ========  ======  ====
T0 one gate a stage, BUFx12         -47.3     -18.1       27.7    14.3    2.4 of 8  38.1    2724
T1 leaf gates of 24                 -62.0     -24.8       34.3    15.2    3.0 of 8  25.0    2114
T2 leaf gates, clustering 20/40     -46.4     -22.4       27.4    16.3    3.3 of 8  22.9    2099
T3 as T2, 30/50, BUFx16f, BUFx24    -40.8     -19.3       26.0    17.8    3.1 of 8  42.4    3178
T4 one gate a stage, clustering     -56.0     -33.8       26.0    18.0    4.0 of 9  39.6    2612
==================================  ========  ==========  ======  ======  ========  ======  ====

Splitting the gates let launch and capture share about one more driver,
but the binding paths run from the base sum in the west half to the
candidates in the east half and part below the third level in every
tree, so the cost stayed between 26 and 34 ps. Leaf gates alone lost slack
to the enables, which then reached a hundred gates each before repair.
T3 gave the best slack at the tree stage. It was routed with the skew
buffers of the ECO stage moved to the ECO period (run r6), and T0's
settings were routed the same way beside it.

4 Routed trees and the proof
============================

The table compares the routed base of run r4 with the two routed trees, on
extracted wires after the ECO stage, for the 100 worst register paths at
675.7 ps at SS.

================================  ==============  ==============  ==============
Figure                            Run r4          r6 (T3)         r7 (T0)
================================  ==============  ==============  ==============
Launch latency, late (ps)         364.5           316.2           333.2
Capture latency, early (ps)       317.8           270.2           285.9
Pessimism removed (ps)            13.8            19.1            13.2
Tree cost (ps)                    32.9            26.9            34.1
Insertion at SS, mean (ps)        339.7           290.7           305.6
Spread at SS / FF (ps)            38.8 / 23.5     42.6 / 31.8     48.9 / 42.2
Hold buffers, at the macros       8,311, 601      6,684, 582      6,707, 889
Useful-skew buffers               0               337             284
WNS at 675.7 ps before the stage  -18.4           -18.60          n/a
WNS at 675.7 ps (ps)              -18.37          -4.76           -2.75
TNS at 675.7 ps (ps)              -2,355.7        -7.0            -6.1
WNS at 704.2 ps (ps)              +10.1           +23.7           +25.8
SLVT share                        30.1%           30.3%           30.3%
Routed netlist against the RTL    equivalent      no answer       equivalent
================================  ==============  ==============  ==============

The leaf gates took the tree's cost down by 6 ps, but the useful skew and
the ECO stage's repair at the ECO period, not the tree's structure, closed
most of the gap in both layouts. The proof of r6's routed netlist gave no
answer within its 20 minutes in five settings: as before; with copies of a
clock gate allowed; with both resets named; with the gates read as enables;
and register by register, which refused the copied gates. Its first runs
found registers that differed between the designs with no port showing
it, since each copy of a gate powers up with a latch of its own. Sign-off's
own equivalence check passed on r6 (6 of 6 items), and its whole run passed
every check it reached (setup and hold in both modes at every corner among
them) before it was stopped for r7. A first whole run of r6 had been ended
by the machine's memory limit while other runs went beside it.

The netlist of r7 was proved equal to the RTL in about a minute, so the
leaf gates were taken back and r7 became the base.

5 Not checked
=============

The grid trials did not run sign-off's ``ir`` check; run r7 does. The tree
trials were judged at the clock tree stage, and only T3 and T0 were routed.
The five trees ran on one placement, and a placement of its own might have
ranked them otherwise.
