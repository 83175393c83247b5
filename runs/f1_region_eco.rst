============================================================
Run f1: the functional ECO of release 1.1 on both revisions
============================================================

1 Run
=====

Release 1.1 holds adaptation inside the supported region (design
specification, section 4.4). The change was made as an ECO on the routed,
filled final databases of release 1.0.1's two revisions: the base at
704.2 ps (``build/flow/final``) and the ECO revision at 675.6 ps
(``build/eco_revision/final``). The frozen layouts have no spare cells,
so every layer can change.

``eco/region.tcl`` is one script, run on each revision by ``make
region_base`` and ``make region_eco``. It finds the registers by their RTL
names, binds the region logic's ports to their QN nets and D pins, adds the
logic's cells, places each at the mean of the registers that it reads or
feeds and of its neighbours, legalizes the new cells with every frozen cell
locked, takes the wires off every net whose pins changed, and routes them
again incrementally. It stops if a cell of the start was removed or a cell
of the clock network changed master or place. The timing round of the ECO
revision (``eco/round1.tcl``) then runs on the result at the revision's
period. The region logic is release 1.1's ``thp_region`` inside
``eco/region/thp_region_netlist.v``, which takes the frozen flip-flops'
QN outputs and the accumulators' existing D nets, and is synthesized on
its own (``make region_logic``, constraints ``constraints/region.sdc``).

All runs used four threads. The trials below were run from the working
tree before commit 2f9abf4 and on it, and the final one at commit 44405fe.

2 Trials
========

The first form masked the step ahead of the frozen adder and placed each
new cell at the mean of every pin on its nets. Its cells spread over the
die, because the block counter and address nets reach across it, and the
base missed 704.2 ps by 634 ps, mostly in wire. Placed at the mean of the
registers that they read or feed, the same cells missed by 166 ps. The
accumulator paths of the frozen layouts had been repaired to about 30 ps of
slack (``u_adapt.half_c2[0]`` to ``u_coef.accumulator_c2[4]``: 32.0 ps at
675.6 ps), so any logic ahead of the adder adds to a path that has nothing
to spare.

The held step was then moved to the D pin, as a select between the
accumulator's own value and the frozen D logic's, which keeps the frozen
adder's path to one more cell. The commit and the reset already act ahead
of that select, so the select gives way to them through the commit's apply,
formed again from its registers. Bounds on each coefficient alone (333
cells) met 704.2 ps and missed 675.6 ps by 25 ps on the apply path. The
diamond with a bound on each tap (393 cells) and the diamond with the
reflection sum (546 cells) missed 675.6 ps by 139 ps and 126 ps, because
the magnitude sums came after the steps. The logic was rewritten to judge
the sum before the steps plus each step's change of magnitude, and was
synthesized against 400 ps from the registers, with SLVT allowed. It
then missed by 76 ps before the round and met after it.

The review of the change (design review, section 5) then changed the rule
for a step from -1 to 0, moved the hold into the RTL's accumulator, and
removed a lint warning. The logic then had 491 cells (trial g).

A sign-off run of the timing and layout checks on trial g's ECO revision
(all but the function checks, at commit 1afba9b) passed every check but one
item:

.. code-block:: text

   fail setup/func/SS: -0.002172 ns (at least 0), u_core_reset.second$_DFF_P_/QN to
   u_base.u_gate_symbol.u_icg/ENA; 1 of 37255 endpoints miss, by 0.002172 ns in all

The logic had taken the reset from the synchronizer's own output, whose
net then carried 12.5 fF and fed the reset tree of the whole core, and a
clock gate's enable behind that tree lost its 2 ps. The logic now takes
the reset through a buffer of its own placed beside the synchronizer
(trial h), which adds one input to that net, and both revisions were built
again. This is the final layout.

The table gives each trial's setup slack in the flow's extraction after the
edit, and after the timing round where one was run.

=====  =======================================  =====  ================  =================
Trial  Logic                                    Cells  Base, 704.2 ps    ECO, 675.6 ps
=====  =======================================  =====  ================  =================
a      step masked, placed by every net pin     594    -633.7            n/a
b      as a, placed by its registers            594    -165.5            n/a
c      held at the D pin, bound on each         333    +2.9              -25.0
       coefficient
d      diamond, bound on each tap               393    -112.6, +15.2     -138.5, stopped
e      diamond and reflection sum               546    n/a               -126.4
f      as e, judged before the steps, 400 ps    606    -51.2, +4.6       -76.0, +1.6
g      as f with the review's fixes             491    -5.3, +3.8        -33.5, +2.2
h      as g, reset through its own buffer       492    -3.9, +10.9       -34.6, +2.2
       (final)
=====  =======================================  =====  ================  =================

The round of trial d on the ECO revision stopped at once:

.. code-block:: text

   [ERROR ODB-0368] Attempt to change master of dont_touch instance u_base.u_gate_symbol.u_icg

A clock gate ended a gating check on the list of paths under the margin,
and the round ranked a path's end cell for a Vt swap. Clock gates belong
to the clock network and are now left out of that ranking. Release 1.0.1's
ECO revision, rebuilt with the changed script, came out bit for bit as
released (DEF sha256 18729066...).

3 Result
========

The table gives the final edit and round on each revision.

==================================  ===============  ===============
Figure                              Base             ECO revision
==================================  ===============  ===============
Setup before the edit (flow)        +25.8 ps         +2.2 ps
Setup after the edit (flow)         -3.9 ps          -34.6 ps
Setup after the round (flow)        +10.9 ps         +2.2 ps
Hold after the round (flow, FF)     +9.9 ps          +9.8 ps
Cells added                         492              492
Vt swapped by the round             28               99
Cells moved                         0                0
Changed over release 1.0.1          520 (0.33%)      591 (0.38%)
SLVT share                          30.4%            30.5%
Router violations                   0                0
==================================  ===============  ===============

The counts of changes are ``scripts/eco_changes.py`` against each
revision's release 1.0.1 DEF, and the SLVT share ``scripts/slvt_share.py``.
The region logic is the same netlist on both revisions, with the reset's
BUFx2 beside it: 151 inverters, 82
AO22 (the selects at the D pins and the read data), 27 AO21, 26 AO32, 16
each of OR2 and AND3, 15 each of XOR2 and NOR2, 14 AO221, 13 each of full
adders and AND4, 12 OA21, and 61 cells of 23 other kinds, as synthesized
with 297 of them SLVT; the rounds take a few more to SLVT.

The figures ``doc/figures/region_base_changes.png`` and
``doc/figures/region_eco_changes.png`` (``make eco_picture``) draw the
changed cells. The logic lies at the south edge below the coefficient
unit, beside the adaptation's registers, with a few cells of the STATUS
and ID decode near the register port.

4 Checks
========

Sign-off's ``frozen`` check passed on the ECO revision's result (ports,
pins, pin order, outline and clock tree against release 1.0.1's ECO
revision), as did ``size``, ``structure`` and ``crossings``. Its ``equiv``
check, the final netlist against release 1.1's synthesized RTL, left 84
registers of the weight stages undecided while the patched RTL was
synthesized on its own, because the changed coefficient unit was built
with other multipliers than the frozen netlist has. Synthesis now builds
the patched RTL with release 1.0.1's operator choices (424 of 465 operators
built as before), and the check passed.

The region logic was simulated against a model of the rule of section 4.4
on 200,000 random and corner vectors with no difference, and the same
vectors gave 2,367 differences on the logic of trial f, whose rule for a
step from -1 to 0 was the old one. The proofs of each revision's netlist
against release 1.1's RTL are in section 5.

5 Proofs
========

Release 1.1's synthesized netlist was proved against release 1.1's RTL
with its synthesis stages as hints (``make equiv_region_synth``):
EQUIVALENT in about 1.5 minutes. The sign-off command's ``equiv`` check
proved the ECO revision's final netlist against that synthesized netlist
(``make equiv_region_eco``: 1 of 1 checks passed). Together they prove the
layout against release 1.1's RTL.

A direct proof of each layout netlist against the RTL, as release 1.0.1's
ECO round is proved, did not end. With the patched synthesis' stages as
hints, and with release 1.0.1's, the prover ran out of its 20 minutes with
every point or most of them undecided:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 18316 compare points are not decided

The layouts' internal names come from release 1.0.1's synthesis, and the
patched synthesis renames them, so its hints do not reach the layout
netlist, and release 1.0.1's hints do not reach the changed RTL. The
direct proof is therefore not part of the sign-off targets.
