==============================================
Run t2: narrower halo and the repair's price
==============================================

1 Runs
======

The floorplan of run r3 was changed to block M5 only 0.12 um past the
keep-out (section 3 of run r3), and the flow was run from the floorplan
with four threads. The new grid gave the global placer other congestion
figures, so the placement and everything after it changed. Three layouts
were then taken from that placement:

- t2-H: the committed flow of run r3, with the new floorplan only.
- t2-A: as t2-H, with hold repaired ahead of setup on the global routes.
- t2-B: as t2-A, with the repair's price of slack raised from 1.2 to 10
  percent of area for 1 percent of period after the tree, on the routes and
  in the ECO stage.

The flow's drop analysis at placement (SS, the flow's default activity,
1.5 mW a macro) read 4.14% on VDD and 13.16% on VSS on the floorplan of
run r3, and 2.89% and 2.92% on the new one.

2 Result
========

The table gives the worst setup slack at SS in ps, with the register file
derated by 1.35, at 704.2 ps and, in parentheses, at 675.7 ps. The column
r3 is the same flow on the old floorplan, run again on this machine, which
gave run r3's figures to the hundredth of a ps.

=========================  ================  ================  ================  ================
Point                      r3                t2-H              t2-A              t2-B
=========================  ================  ================  ================  ================
Tree, after repair         -48.4 (-76.9)     -47.8 (-76.3)     -47.8 (-76.3)     -26.2 (-54.7)
Global route               -89.0             -131.5            -131.5            -52.8
Global route, repaired     -14.3             -131.5            -24.3             -7.0
First detailed route       -11.0             -85.9             -30.8             +4.3
Routed, repaired           -3.1 (-31.6)      -58.2 (-86.7)     -9.5 (-38.0)      +10.1 (-18.4)
After the ECO stage        +1.5 (-27.1)      -42.8 (-71.3)     +2.1 (-26.4)      +10.1 (-18.4)
Hold at FF, final          +7.5              n/a               +9.8              +9.7
SLVT share, routed         28.3%             n/a               27.1%             36.8%
ECO instances changed      0.02%             1.16%             0.61%             0
=========================  ================  ================  ================  ================

3 Diagnosis
===========

In t2-H the repair on the global routes found a hold miss of 4.9 ps at a
tap's read-setting register that it could not mend, and took back every
step of its setup repair because hold had worsened, so the routes were
left at -131 ps. With hold repaired first (t2-A), the setup repair
kept its steps and reached -24 ps.

In t2-A, and in every earlier run, the repair after the tree and on the
global routes stopped with about a quarter of the core free, because its
default price judged further steps not worth their area. The layout
tool's messages are quoted in ``tools/logs/repair.txt``. The core has room and the specification sets no cell area, so the price was
raised to 10, the value that the layout tool's guide gives for that case
(``tools/hooks/repair_price.tcl``). In t2-B the tree's repair gained 22 ps,
the routed design met the base period with 10 ps to spare, and the ECO
period is 18.4 ps short, against 27 ps before.

t2-B bought that slack partly with threshold voltage: SLVT rose from
26.3% of the logic cells at placement to 36.8% routed, over the
specification's 32%.

4 Follow-up
===========

The ECO stage now first takes SLVT cells back to LVT, those with the most
setup slack first, until SLVT is 30% of the logic cells, and takes back any
swap that leaves an endpoint under 30 ps at 704.2 ps. LVT and SLVT twins
have the same outline and pins, so the routes stand. On t2-B's routed
database this took 10,483 cells back to LVT (792 more were tried and taken
back), left 30.1% SLVT, and left setup (+10.1 ps) and hold (+9.7 ps)
unchanged. The SLVT check in CI now reads the ECO stage's DEF. Run r4 signs
off the flow of t2-B with that step.
