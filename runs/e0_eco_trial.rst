=========================================================
Run e0: timing ECO rounds toward the ECO revision
=========================================================

1 Run
=====

``make eco_revision`` ran the two rounds of ``eco/`` on the routed, filled
database of the base revision as signed off in run r4, with four threads.
Each round times the core clock at 675.7 ps on its own extraction and
changes only data-path cells. The clock network, found by the timer from
the clock ports to the register and macro clock pins (1,579 nets and 1,577
buffers and clock gates), is kept as it is. The last round's layout was
then proved against the RTL (``make equiv_eco``) and judged by the sign-off
command's ``frozen``, ``slack``, ``electrical`` and ``clocks`` checks under
``signoff/thp_tributary_eco.toml``.

2 Cause
=======

On the base layout 435 endpoints miss setup at 675.7 ps at SS, by 18.4 ps
at worst, with hold at FF 9.7 ps to spare. The table gives the failing
endpoints by launching and capturing unit.

=============================  =========  ===========
Units                          Endpoints  Worst (ps)
=============================  =========  ===========
u_base to u_base               185        -18.37
taps to u_refl_sum             12         -15.89
u_base to u_candidates         133        -15.75
u_coef to u_adapt              8          -11.08
u_coef to u_coef               61         -11.02
u_refl_sum to u_base           34         -9.44
u_candidates to u_select       1          -1.56
u_select to u_select           1          -0.71
=============================  =========  ===========

The worst paths are the carry-save chains of the base sum: a register,
two or three wide buffers, an OA222 and six to nine ``FAx1`` cells with an
inverter between each, into a ``base_rows`` register. Before the rounds
half of these cells were LVT or RVT. ``FAx1`` has no larger size, so Vt is
the main lever on them.

3 Fix
=====

A round takes the fill out, extracts the routed wires and then edits in
four steps, each aimed at the paths under a 2 ps margin:

1. Vt passes. The cells on those paths are ranked by their delay times
   the path's shortfall, summed over the paths, and the first 200 a pass
   go one Vt faster, RVT to LVT freely and LVT to SLVT while SLVT stays
   under 32% of the logic cells. The capturing register counts too, since
   its setup time falls with its Vt. A Vt twin has the same outline and
   pins, so it needs no legalization, but the incremental router rewires
   its nets (3,913 nets in round 1, with no violation left).
2. The layout tool's setup repair, with no rebuilt logic, no removed
   buffer, no copied register and no cell moves. It sizes cells.
3. Sizing. Each cell on a path still under the margin is tried at every
   drive of its function and Vt, scan flip-flops included, and a size is
   kept only if the total negative slack falls, the worst slack does not,
   and hold stays above 5 ps.
4. Like pins. Inputs whose exchange leaves every output function of the
   Liberty cell unchanged are tried on the late input of each cell on a
   failing path, on the same terms.

Unchanged cells are then LOCKED while the detailed placer legalizes the
changed ones, and get their own status back. Global routing runs
incrementally over the touched nets, and detailed routing after it. Fill
goes back under its own name wherever no changed cell lies, and the
filler command closes the gaps that are left, so that the fill of the base
stays but for a few hundred cells. Hold repair runs only where hold fails
(it did not).

Trial rounds from the base led to these steps. The layout tool's repair
alone, under the limits above, sized 214 cells and stopped at -14.1 ps on
its own estimate, judging further steps not worth their area, and on the
routed database it took back every step. Vt passes over the cells' outputs
only, then the repair, reached -14.5 ps routed, since the worst chains
were SLVT already. Counting the capturing register reached -3.7 ps
routed, and sizing by measured slack, scan flip-flops included, closed the
rest. Like-pin exchanges gained nothing on the paths left. In the run
recorded here round 1 met the period, and round 2 ran the same steps on
its result and changed seven cells.

4 Result
========

The table gives the flow's figures on its own extraction of each round's
routed layout, setup at SS and hold at FF, at 675.7 ps.

==========================  ==============  ==============  ==============
Figure                      Base            Round 1         Round 2
==========================  ==============  ==============  ==============
Setup WNS                   -18.37 ps       +0.32 ps        +0.32 ps
Setup TNS                   -2,355.7 ps     0               0
Failing endpoints           435             0               0
Hold WNS at FF              +9.68 ps        +7.87 ps        +7.87 ps
Cells Vt-swapped            n/a             1,021           4
Cells resized               n/a             72              3
Buffers added               n/a             0               0
Cells moved                 n/a             28              2
Pins exchanged              n/a             0               0
Router violations           0               0               0
SLVT share                  30.12%          30.57%          30.57%
Run time                    n/a             4.5 min         4.4 min
==========================  ==============  ==============  ==============

Over both rounds, ``scripts/eco_changes.py`` counts against the base's DEF:

.. code-block:: text

   base instances       157116  (fill, taps and decaps left out)
   added                     0
   resized                  75
   Vt swapped             1025
   moved                    30
   removed                   0
   changed                1100  0.70% of the base, limit 4%
   fill and taps kept   565081  of 565261

Of the Vt swaps, 638 are registers (366 to SLVT), and seven scan
flip-flops went from x1 or x2 to x4. Resized and moved cells overlap, so
the 1,100 instances changed are fewer than the sum of the kinds. A round
takes about a minute and a half to edit and route and three minutes to
write the GDS. The committed scripts, run again into another build folder,
gave the same DEF and netlist byte for byte, and a third call of the
target redid no round.

5 Sign-off checks
=================

The last round's netlist is proved equal to the RTL, with scan held off
and the scan outputs taken off both sides (``make equiv_eco``):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate
   of mode replace, with registers free (not paired one to one), assuming
   inputs held at constants: scan_en=0

The sign-off command ran the checks ``frozen``, ``slack``,
``electrical`` and ``clocks`` on the final layout of round 2 (``signoff
run signoff/thp_tributary_eco.toml --only frozen,slack,electrical,clocks
--out build/eco_check -j 4``):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 427 s
   PASS  electrical   13 of 13 items passed, 1629 s
   PASS  slack        36 of 36 items passed, 1631 s
   PASS  clocks       16 of 16 items passed, 3864 s
   figures: period_ns=0.6757 setup_slack_ns=0.003321 hold_slack_ns=0.007416
   SIGNOFF PARTIAL thp_tributary-eco (not signed off): 4 passed

The frozen check kept ports, pins, pin order, outline, clock tree and
logic, and its figures agree with the project's count: cells_added=0,
cells_removed=0, cells_resized=1100 (Vt swaps included), cells_moved=30,
nets_rerouted=2116. Fill did not enter them, since it goes back under its
own name and the few new fillers are not counted. The clocks check found
the port registers of core_clk 15.9 ps from the mean arrival at SS
(at most 33.8 ps) and 23.7 ps of clock slew at TT (at most 60 ps).

Sign-off read setup at 675.7 ps 3.0 ps above the flow, and hold at FF
0.5 ps below it. The table gives its worst slack in each mode and corner.

==============  ==========  ==========
Mode, corner    Setup (ps)  Hold (ps)
==============  ==========  ==========
func, SS        +3.3        +23.5
func, FF        +124.1      +7.4
shift, SS       +5,407      +23.5
shift, FF       +5,667      +7.4
==============  ==========  ==========

The worst setup path runs from ``u_base.refl_sum[124]`` to
``u_base.base_rows[1557]``, in the base sum as before the rounds.

A second run judged power and static drop with the workload at the ECO
period (``--only power,ir --out build/eco_ir -j 2``). The first attempt
failed because the workload ran the bench's default 704.2 ps, and the
configuration now passes the period to the bench. The drop on VSS is over
its limit:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1503 s
   FAIL  ir           1 of 2 items passed, 2112 s
         fail drop/VSS: 3.0881 % (at most 3), 21.6 mV at
              taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)
   figures: power_mw=236.46

VDD dropped 2.62%. Against the base at 704.2 ps (228.1 mW, 2.54% and
2.98%), power rose 3.7%, almost all in the register files (155 mW of the
total) and the clock, while leakage is 2.7 mW. No change of data-path
cells within the 4% limit can take back the 7 mW that the VSS rail needs,
so the miss stands in ``signoff/pending`` for the ECO configuration. It
falls to the power grid of the rebuilt base: a denser strap over the top
macro row, or more feed points there, as run r4 proposed.

6 Not checked
=============

The setup margin is thin: 0.3 ps in the flow and 3.3 ps at sign-off.
The decks, LVS, routing, gate simulation, goals and the other checks of
the configuration were not run. They belong to the whole run of ``make
signoff_eco``, whose record check will fail until a first run with
``SIGNOFF_FLAGS=--record`` writes the configuration's figures. The
round's own guards (an error when the repair changes a clock cell or a
start cell is removed) were not seen to fail, since no round tripped
them. ``scripts/eco_changes.py`` was seen to fail on a limit of 0.5% and
on a DEF cut short. The base's build has stale stamps (its floorplan and
placement were rebuilt after the final stage, and ``flow/config.mk``
changed since), so ``make final`` would rebuild the base from the clock
tree on; ``make eco_revision`` takes the base as it stands.
