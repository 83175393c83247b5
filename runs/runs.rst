=============================
thp_tributary: table of runs
=============================

1 Runs
======

The table lists every run that decided something, with the stage it
reached. Slack is at the SS corner with 5% OCV and uncertainty, with
placement parasitics and ideal clocks up to run p4, at the base period of
704.2 ps, with the ECO period in parentheses (675.7 ps up to run v1,
675.6 ps from run e2). Hold is the worst FF-corner hold slack
before hold repair. Overflow is the global router's after its last pass.
Area is the placed standard-cell and macro area. Each run has a record of
the same name.

===  ===============  =======  ===============  =============  =========  ========  ====  ===============
Run  Stage reached    Taps     WNS (ps)         TNS (ns)       Hold (ps)  Overflow  DRC   Area (um2)
===  ===============  =======  ===============  =============  =========  ========  ====  ===============
s1   synthesis        8 and 4  -317 (-346)      n/a            n/a        n/a       n/a   29,462 / 21,779
p1   placement        8        -323.9 (-352.4)  -305 (-421)    -10.3      0         n/a   n/a
p2   placement        8        -45.1 (-73.6)    -23.0 (-91)    -10.1      0         n/a   n/a
p3   placement        4        +5.5 (-23.0)     0 (-2.0)       -8.7       0         n/a   25,012
p4   placement        4        -4.3 (-32.8)     -0.01 (-5.9)   -9.2       0         n/a   24,904
r1   GDS              4        -13.5 (-42.0)    -0.59 (-28.8)  +1.3       0         0     n/a
r2   sign-off         4        -6.9             -0.058         met        n/a       pass  n/a
t1   ECO              4        +0.7 (-27.8)     0 (-24.1)      +10.2      0         0     n/a
r3   sign-off         4        +1.5 (-27.1)     0 (n/a)        +7.5       0         pass  n/a
t2   ECO              4        +10.1 (-18.4)    0 (n/a)        +9.7       0         0     n/a
r4   sign-off         4        +17.3            0              +9.5       0         pass  26,339
r5   sign-off         4        +17.3            0              +9.5       0         pass  26,339
e0   ECO rounds       4        +28.8 (+0.3)     0 (0)          +7.9       0         0     n/a
t3   clock tree       4        -18.8 (-47.3)    -0.42 (-18.1)  n/a        n/a       n/a   n/a
r6   ECO              4        +23.7 (-4.8)     0 (-0.01)      +10.5      0         0     n/a
r7   sign-off         4        +31.1 (-2.8)     0 (-0.01)      +9.8       0         pass  26,255
e1   ECO rounds       4        (+2.1)           (0)            +9.8       0         0     n/a
v1   release          4        +31.1 (+6.0)     0 (0)          +9.8       0         pass  26,255
e2   sign-off         4        (+5.9)           (0)            +9.5       0         pass  26,255
v2   release          4        +31.1 (+5.9)     0 (0)          +9.8       0         pass  26,255
f1   ECO, 1.1         4        +10.9 (+2.2)     0 (0)          +9.8       0         0     26,255
f2   model            n/a      n/a              n/a            n/a        n/a       n/a   n/a
f4   sign-off, 1.1    4        +18.2 (+5.9)     0 (0)          +9.8       0         pass  26,304
v3   release, 1.1     4        +18.2 (+5.9)     0 (0)          +9.8       0         pass  26,304
g1   sign-off, 1.1.1  4        +18.2 (+5.9)     0 (0)          +9.8       0         pass  26,304
v4   release, 1.1.1   4        +18.2 (+5.9)     0 (0)          +9.8       0         pass  26,304
h1   sign-off, 1.1.2  4        +18.2 (+5.9)     0 (0)          +9.8       0         pass  26,308
v5   release, 1.1.2   4        +18.2 (+5.9)     0 (0)          +9.8       0         pass  26,308
===  ===============  =======  ===============  =============  =========  ========  ====  ===============

Synthesis slack (s1) is the tool's own figure with ideal clocks and no
repair, at eight taps. From run t1 on, the RTL has gap blocks and refused
commits and is frozen, and the outline is 172.8 by 276.48 um; run t1 gives
the flow's figures after its ECO stage, and runs m2 and m3 (bench,
coverage and mutants only; m3 with the new clock gate check) have no row. Run r1 gives the flow's figures on extracted
routed wires (hold is after repair), and run r2 the sign-off command's,
where DRC is the kit's deck. Run r3 gives the flow's figures after the ECO
stage; sign-off's setup and hold items passed there, but its slack figures
were not kept. Run t2 gives the flow's figures of its layout t2-B, and runs
r4 and r5 the sign-off command's, with the area of the final layout's
cells and macros. Run r5 is the first ``SIGNOFF PASS``. Run e0 gives the
flow's figures after the second timing ECO round of the ECO revision on
the layout of run r4, where hold is after the rounds.

Run t3 gives the tree that run r7 took (one gate a stage) at the clock
tree stage on the new grid, with the other four trees in its record. Run
r6 gives the flow's figures of the leaf-gate layout after the ECO stage,
whose netlist the proof could not settle. Run r7 gives the sign-off
command's figures at 704.2 ps and, in parentheses, the flow's at 675.7 ps
after the ECO stage; it is the rebuilt base and the netlist freeze. Run
e1 gives the flow's figures at 675.7 ps of the ECO revision built on it by
one round, where hold is after the round.

Run v1 is the release build: both revisions rebuilt from an empty build
folder at commit 11330d9 and signed off with the release bars. It gives
the sign-off command's figures of the base at 704.2 ps and, in
parentheses, of the ECO revision at 675.7 ps, with the hold and area of
the base.

Run v2 is the release 1.0.1 build of commit 5902a55 from an empty build
folder, in one command, with the base's figures and, in parentheses, the
ECO revision's at 675.6 ps. Run e2 is the ECO revision at 675.6 ps, the 1.48 GHz period rounded down,
built by one round on the base rebuilt bit for bit from an empty build
folder. It gives the sign-off command's figures of the ECO revision, with
its hold and area.

Run f1 is release 1.1's functional ECO on both revisions, with the
flow's figures of the base at 704.2 ps and, in parentheses, of the ECO
revision at 675.6 ps after the edit and one timing round, where hold is
the ECO revision's; the 492 added cells are not in the area, which is
release 1.0.1's. Run f2 is the model's search of the supported region and
the figure of the hold.

Run f4 is the whole sign-off of both release 1.1 revisions, built from an
empty build folder, with the figures written to ``runs/signoff.csv``. It
gives the sign-off command's figures of the base's 1.1 layout at 704.2 ps
and, in parentheses, of the ECO revision's at 675.6 ps, with the base's
hold and the area of its cells and macros. Run v3 is the release 1.1 build of
commit 94622df from an empty build folder, in one command, with the same
figures, held to those of run f4.

Run g1 is release 1.1.1's edit of one gate on both release 1.1 revisions
and the whole sign-off of each, in a build folder whose earlier stages
were current, with the sign-off command's figures as for run f4. The ECO
revision's function checks were run again in a run of their own once the
testbench was held to the new reset table.
Run v4 is release 1.1.1 signed off with the release bars in run g1's
build folder, with the same figures, held to those of run g1.

Run h1 is release 1.1.2's edit of 42 cells on both release 1.1.1
revisions and the whole sign-off of each, in a build folder whose earlier
stages were current, with the sign-off command's figures as for run f4.
Run v5 is release 1.1.2 signed off with the release bars in run h1's
build folder, with the same figures, held to those of run h1.

``runs/signoff.csv`` holds the main figures of run r7 for the base and of
run e2 for the ECO revision (runs r5 and e1 before them), and those of run
f4 for both release 1.1 revisions, of run g1 for both release 1.1.1
revisions and of run h1 for both release 1.1.2 revisions, as the
sign-off command
wrote them with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``);
its record check holds later runs to them, and run v1 passed it in both
configurations.
