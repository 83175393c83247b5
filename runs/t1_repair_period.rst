=====================================
Run t1: repair toward the base period
=====================================

1 Run
=====

The RTL with gap blocks was placed at the frozen outline (172.8 by
276.48 um) and taken through the clock tree and routing twice from the
same placement, with four threads. Run t1-B kept the settings of run r1,
which repair toward the ECO period of 675.7 ps (5 ps past it at the tree,
0 ps on the routes). Run t1-A repaired 10 ps past the base period of
704.2 ps at both stages.

2 Result
========

The table gives the worst setup slack at SS with the register file derated
by 1.35, on placement parasitics after the tree and on the flow's
extraction after routing.

==========================  ==================  ==================
Point                       t1-B (675.7)        t1-A (704.2)
==========================  ==================  ==================
Tree, before repair         -106 ps at 675.7    -77 ps at 704.2
Tree, after repair, 704.2   -30.8 ps            -36.4 ps
Tree, after repair, 675.7   -59.3 ps            -64.9 ps
Routed, 704.2 ps            -18.0 ps            -5.9 ps (TNS -37 ps)
Routed, 675.7 ps            -46.5 ps            -34.4 ps
Routed hold at FF           not kept            +10.2 ps
Router violations           0                   0
==========================  ==================  ==================

In t1-B the repair after the tree stopped early: after its first
steps it judged the target out of reach, with more than 10% of the period
still missed, and took fewer steps. It did the same on global routes,
where it resized 39 cells in all. The first full run of this RTL, with the
same settings, had ended 27.4 ps short at 704.2 ps for the same reason.
In t1-A the repair ran its course, and the routed design ended 12 ps
better at both periods.

The worst path in both runs is the base sum into the candidates
(``u_base.base_rows`` to ``u_candidates.cand_offset``). In the first full
run it lost 64 ps between the launch clock (357.9 ps with the late
derate) and the capture clock (293.5 ps with the early derate), a spread
that the skew bound of 20 ps at the tree and 5% OCV on 320 ps of
insertion give together; the logic took 626 ps.

3 Follow-up
===========

The flow now repairs 10 ps past the base period after the tree and on the
routes (``CTS_REPAIR_PERIOD``, ``ROUTE_REPAIR_PERIOD``). Placement still
repairs toward the ECO period, where it ends near zero. A count of the
failing endpoints at 675.7 ps on a routed database of the previous RTL,
made with the same flow, found about 1,900, in the base sum (755), the
candidates (537), the weights (138), the RS rounding (128) and smaller
groups, 20 to 36 ps short. That is the work of the ECO revision.

4 Timing ECO on t1-A
====================

The ECO stage (``flow/eco.tcl``) then ran on the routed database of
t1-A. Of the 104 endpoints under 3 ps of slack at 704.2 ps, 89 registers
had room for a 15 ps later clock and got one ``BUFx2_ASAP7_75t_L`` on their
clock pin. The first version checked hold only at the D pin, and hold fell
to +1.9 ps on a scan path into a delayed register; checked at every data
input, hold stayed where it was.

=========================  ===============  ===============
Figure                     Before the ECO   After the ECO
=========================  ===============  ===============
Setup at 704.2 ps          -5.9 ps          +0.7 ps
TNS at 704.2 ps            -37 ps           0
Setup at 675.7 ps          -34.4 ps         -27.8 ps
Hold at FF                 +10.2 ps         +10.2 ps
Instances changed          n/a              89 added, 0.06%
Router violations          0                0
=========================  ===============  ===============
