=====================================================
Run r3: whole sign-off run of the frozen design
=====================================================

1 Run
=====

The sign-off command ran every check, in both modes and at every corner,
on the routed database of the frozen RTL at the frozen outline (172.8 by
276.48 um), after the flow's timing ECO stage (``signoff run`` with four
parallel jobs and a patience of 3). The flow was the one committed with
the scan tracer that follows clock-type buffers. The report folder was not
kept past the run, so the lines below are those read from it while the run
was open. The mutant check had not ended when the run was stopped, and has
no result here.

2 Result
========

The table lists the checks with their result.

=============  ======  =====================================================
Check          Result  Item or figure
=============  ======  =====================================================
lock           pass
size           pass
design         pass
structure      pass
grid           pass
crossings      pass    both modes
bench          pass
coverage       pass    100% of lines and branches
equiv          pass
rtl            pass
gatesim        pass    24 of 24
lvs            pass
drc            pass
macros         pass
power          pass
placement      pass
electrical     pass    13 of 13 items
parasitics     pass
corners        pass
constrained    pass
clocks         pass    16 of 16 items
exceptions     pass
sdc            pass
routing        pass    no router violation
slack          fail    setup/func/SS met; the pending row for it was stale
ir             fail    drop/VSS 5.82% (at most 3%); VDD passed
mutants        open    had not ended
=============  ======  =====================================================

The failing IR item:

.. code-block:: text

   fail drop/VSS: 5.82% (at most 3), 40.8 mV at u_select.table_entry[390]
        (164.673, 220.86)

The flow's own figures of the same database were: setup +1.45 ps at
704.2 ps and -27.05 ps at 675.7 ps on its extraction after the ECO stage
(29 clock-pin buffers, 0.02% of instances), hold +7.51 ps, no router
violation, no global-route overflow, an SLVT share of about 28.3%, a mean
clock insertion of 311.9 ps and a worst port-register spread of 15.0 ps.
The routed design has 160,106 cells, 6,217 of them taps. The scan shift
through the 64 chains of the final netlist and the proof of the routed
netlist against the RTL both passed.

3 Diagnosis
===========

The worst instance sits in the top full row east of the keep-out's west
edge, on the VSS rail at y = 220.86 um. The floorplan blocked M5 from
0.27 um below the keep-out, so that a strap end would not overhang into
it. pdngen then ended every M5 strap east of x = 117.5 um at its last via
below that blockage: VSS at 220.33 um and VDD at 220.60 um. The rails at
220.86 um (VSS, shared by two rows) and 221.13 um (VDD, one row) got no via
over the last 53 um of their length and were fed along M1 and M2 from the
west. The earlier outline (run r2) had no such halo and read 2.92% on VSS.

The flow's own drop analysis at placement showed the same rail, but no
step judged its figure. Cutting the top row back under the halo brought
the flow's figure from about 14% to 4.3%, but changed the placement, and
the routed design then ended 8.7 ps short at 704.2 ps after the ECO stage,
against +1.5 ps, so that change was taken back.

4 Follow-up
===========

The halo is now 0.12 um: wider than half an M5 strap (0.108 um), so no
strap end enters the keep-out, and narrow enough that the VSS via at
220.86 um keeps its spacing to the blockage. The VDD rail at 221.13 um
still has no via east of the keep-out's west edge, because any via there
would lie within M5 spacing of the keep-out. Run r4 signs off that
floorplan.
