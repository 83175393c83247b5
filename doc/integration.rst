==================================
thp_tributary: integration notes
==================================

1 Block
=======

``thp_tributary`` is hardened once as a flat block of 172.8 by 276.48 um
and is placed four times on the chip, for the XI, XQ, YI and YQ
tributaries. The base revision runs ``core_clk`` at 704.2 ps (1.42 GHz) and
the ECO revision at 675.6 ps (1.48 GHz, whose period of 675.676 ps is
rounded down). The two revisions have the same
outline, pins and clock tree, so one floorplan of the chip serves both
(section 9).

The figures of the base revision come from run v1, the release 1.0 build,
which rebuilt both revisions from an empty build folder and signed them
off. Its base layout is the same as that of run r7, the netlist freeze,
and run e2 rebuilt it again bit for bit (the same DEF, database and netlist
hashes). The figures of the ECO revision at 675.6 ps come from run e2 and
from the views of its layouts. Each table names the run that its figures
come from.

``make views`` writes the hand-off views of the base revision to
``build/flow/views/`` and those of the ECO revision to
``build/eco_revision/views/``. The table lists the files of one revision,
where REV is ``base`` or ``eco``.

================================  ==============================================
File                              Content
================================  ==============================================
thp_tributary.lef                 abstract with the signal pins and the M9 supply
                                  pins
thp_tributary.gds                 layout, with the 16 register files as empty
                                  cells
thp_tributary.v                   netlist without physical cells
thp_tributary_physical.v          netlist with supplies and physical cells
thp_tributary_ss.spef             parasitics at SS
thp_tributary_ff.spef             parasitics at FF, a copy of the SS file, as
                                  the kit has one set of RC rules
thp_tributary_func.sdc            functional constraints, resolved on the built
                                  tree
thp_tributary_shift.sdc           scan shift constraints, resolved on the built
                                  tree
thp_tributary_REV_func_ss.lib     timing model, functional mode, SS
thp_tributary_REV_func_ff.lib     timing model, functional mode, FF
thp_tributary_REV_shift_ss.lib    timing model, scan shift mode, SS
thp_tributary_REV_shift_ff.lib    timing model, scan shift mode, FF
thp_tributary_pins.txt            each pin's edge, layer and position
================================  ==============================================

The abstract and the pin list are the same files in both revisions
(run v1).

The register file ``fakeregfile_64x64`` has no layout in the kit. Its 16
instances stay empty cells in the GDS, and the chip's GDS merge must allow
them as the block's merge does.

2 Clocks
========

2.1 Pins and trees
------------------

``core_clk`` and ``reg_clk`` are asynchronous to each other. Both enter on
M5 near the middle of the south edge, ``core_clk`` at x = 86.700 um and
``reg_clk`` at x = 85.884 um, and each feeds one tree of its own. The
core tree reaches 18,107 registers and the register tree 71 (run v1).
In the functional mode ``reg_clk`` has a period of 4.0 ns, and in the scan
shift mode both clocks run at 10 ns (design specification, section 6.1).

2.2 Insertion delay
-------------------

Sign-off takes the mean clock arrival at the block's registers as the
insertion delay. It counts from the input of the ``BUFx2_ASAP7_75t_L``
that the constraints place on each input, the clock ports included. The
port budgets of section 3 count from this mean, and the top balances the
clocks of its registers at the four instances' ports against it. The
table gives the mean arrival in ps at each corner.

==========  ======  ======  ======  ====
Clock       SS      TT      FF      Run
==========  ======  ======  ======  ====
core_clk    306.7   236.0   196.9   v1
reg_clk     67.4    50.7    41.1    v1
==========  ======  ======  ======  ====

The arrivals are the same in both revisions and in both modes, and the
same as in run r7.

The clock report gives the spread of the register sinks at SS and FF, with
the same driver, on the base revision. It has no TT figures. The table
gives its figures in ps.

==========  ======  ======  ======  ======  ======  ====
Clock       Corner  Min     Mean    Max     Spread  Run
==========  ======  ======  ======  ======  ======  ====
core_clk    SS      288.5   305.6   337.3   48.9    v1
core_clk    FF      185.2   194.8   227.4   42.2    v1
reg_clk     SS      63.2    66.1    68.1    4.8     v1
reg_clk     FF      38.3    40.4    42.4    4.1     v1
==========  ======  ======  ======  ======  ======  ====

The report's mean lies within 3 ps of sign-off's at SS and FF, and the
port budgets count from sign-off's. The worst clock pin slew at TT is
25.0 ps against a limit of 60 ps (run v1).

2.3 Latency in the timing models
--------------------------------

The timing models are written with propagated clocks, so each setup,
hold and clock-to-output arc already holds the block's tree and counts
from the edge at the block's clock pin. The top must not add the block's
insertion delay to the instance's clock pins again. For balancing, each
model gives the least and the greatest clock tree path of each clock.

The models have no driver on their ports (section 8.1), so their tree
paths count from the pin and read lower than the arrivals of section 2.2,
which include the assumed buffer. The table gives the tree paths for a
rising edge with a 20 ps transition at the pin, and the capacitance of the
clock pin.

==========  ======  ================  ================  ============  ====
Clock       Model   Least path (ps)   Greatest path     Pin (fF)      Run
                                      (ps)
==========  ======  ================  ================  ============  ====
core_clk    SS      268.6             329.9             3.95          v1
core_clk    FF      177.9             226.1             4.20          v1
reg_clk     SS      53.8              60.5              3.04          v1
reg_clk     FF      35.2              40.2              3.29          v1
==========  ======  ================  ================  ============  ====

The figures are the same in all eight models of both revisions, and
``scripts/model_figures.py`` reads them from the models (run v1, and the
views of run e2's layouts).

3 Ports and budgets
===================

3.1 Budgets
-----------

A port's budget is its input or output delay, counted from the mean clock
arrival at the block's port registers (section 2.2). At the top it is the
time left between the edge at those registers and the block's pin. The
minimum delay is zero on all budgeted ports (section 3.4). The table
gives the budgets in the functional mode at the period of each revision,
and in the scan shift mode, as the resolved hand-off constraints of each
revision give them (base run v1, ECO run e2). The shares are those of the interface
specification, section 1.

=================================  ========  =======  =====  =========  =========  ======
Ports                              Clock     Dir      Share  Base       ECO        Shift
=================================  ========  =======  =====  =========  =========  ======
``sym_*``                          core_clk  in       40%    281.7 ps   270.2 ps   4.0 ns
``err_*``                          core_clk  in       55%    387.3 ps   371.6 ps   4.0 ns
``dac_*``                          core_clk  out      45%    316.9 ps   304.0 ps   4.0 ns
``reg_*``                          reg_clk   in, out  n/a    2.0 ns     2.0 ns     4.0 ns
``scan_in``, ``scan_out`` 0 to 62  core_clk  in, out  40%    281.7 ps   270.2 ps   4.0 ns
``scan_in``, ``scan_out`` 63       reg_clk   in, out  40%    1.6 ns     1.6 ns     4.0 ns
=================================  ========  =======  =====  =========  =========  ======

In the shift mode every port has 40% of the 10 ns period, counted from the
mean arrival of the clock in the table. The resets have no budget, because
they are asynchronous (section 6.1). ``scan_en`` carries the 40% budget of
the core inputs in the constraints, but each mode holds it constant, so no
path from it is timed (section 7.2).

In the resolved constraints the mean arrival is carried by a reference
register that sits at it, ``u_coef.weight_stage[7].recursion.middle.weights[1]``
for ``core_clk`` and ``u_reg_reset.first`` for ``reg_clk``, in both
revisions (runs v1 and e2).

3.2 Drivers and loads
---------------------

The block was timed with a ``BUFx2_ASAP7_75t_L`` driving each input, the
clock ports included, 12 fF on each ``dac_*`` output and 4 fF on
``reg_ack``, ``reg_rdata`` and ``scan_out``. The DAC outputs carry the
larger load because the serializer sits across the PLL. Inside the block
each switching input has a ``BUFx2_ASAP7_75t_L`` beside its pin. In the
SS models the data inputs present at most 1.9 fF, except ``err_sign[20]``,
which presents 7.9 fF (8.3 fF at FF) (run v1). A weaker driver or a larger load than assumed
uses up budget, and the timing models take the top's own drivers and loads
(section 8.1).

3.3 Port registers
------------------

The port registers are those that a budgeted port reaches with no other
register between. There are 453 on ``core_clk`` and 68 on ``reg_clk``
(run v1). Each interface's registers sit in the unit that the table
names, where the placer put it (design specification, sections 9.2 and
9.3). The error stream's registers lie at the far side of the die from its
pins.

=============  ======================================  =======================================
Ports          Unit                                    Position
=============  ======================================  =======================================
``sym_*``      symbol input (``u_input``)              west, beside the pins
``dac_*``      output stage (``u_output``)             east of the bank, below the keep-out
``err_*``      adaptation (``u_adapt``)                southeast corner, 239 to 329 um from
                                                       the pins
``reg_*``      register port (``u_regs``)              south-west
``scan_*``     first and last flip-flop of each chain  stitched by location
=============  ======================================  =======================================

``err_valid`` also reaches the enable of the adaptation's clock gate
(``u_adapt.u_gate_word``), which is the block's worst setup path at TT
and FF (section 3.4).

The tree holds the port registers close to the mean arrival, so that the
budgets hold at each register. The table gives the farthest port register
from the mean at SS and FF in the flow's clock report, against 5% of the
ECO period (33.8 ps). Sign-off's own worst figure over all corners is
26.6 ps, within its limit of 5% of the period or 30 ps, whichever is more, in both
revisions (runs v1 and e2).

==========  ======  =========  ===============  ==========  ====
Clock       Corner  Registers  From mean (ps)   Limit (ps)  Run
==========  ======  =========  ===============  ==========  ====
core_clk    SS      453        24.1             33.8        v1
core_clk    FF      453        26.9             33.8        v1
reg_clk     SS      68         2.8              200         v1
reg_clk     FF      68         2.1              200         v1
==========  ======  =========  ===============  ==========  ====

3.4 Hold at the ports
---------------------

Sign-off times the budgeted ports with a minimum delay of zero from the
mean arrival. An input must therefore not change before the mean arrival
at the block's port registers of the edge that launches it. A launching
register at the top that is balanced to that mean meets this with its
clock-to-output and wire delay in hand. An output changes no earlier than
the mean arrival plus the 8 ps hold uncertainty and the output hold slack
in the table. That slack is the margin that the top's capturing registers
may take for their own hold and their skew to the block's mean.

==================================  ========  =======  =======  =======  ====
Slack (ps)                          Revision  SS       TT       FF       Run
==================================  ========  =======  =======  =======  ====
Setup, worst path                   base      31.1     99.5     134.7    v1
Setup, worst path                   ECO       5.9      87.3     121.8    e2
Hold, worst path                    base      27.3     15.7     9.8      v1
Hold, worst path                    ECO       27.3     15.7     9.5      e2
Output setup, worst output          base      101.2    185.1    227.7    v1
Output setup, worst output          ECO       85.5     168.7    212.0    e2
Output hold, worst output           base      86.6     60.7     43.6     v1
Output hold, worst output           ECO       86.6     60.1     43.6     e2
==================================  ========  =======  =======  =======  ====

The worst setup path at TT and FF starts at ``err_valid``, and at SS it
lies inside the block. The worst hold path lies inside the block, on a
scan path. The worst output setup is on ``dac_sample[159]`` at SS and on
``dac_sample[23]`` at TT and FF, and the worst output hold is on
``dac_sample[83]`` at SS and TT and on ``scan_out[59]`` at FF.

At the top the ports are timed with the models, whose windows count from
the edge at the block's clock pin. The table gives the greatest setup and
hold of each group of inputs, with a 20 ps transition on the clock and
the data pins. A negative setup lets the data arrive after the edge, and a
negative hold lets it change before the edge. The error row holds the
inputs that the block reads (section 6.2). The figures of this table and
the next are the same in both revisions and both modes; they were read
from the models with ``scripts/model_figures.py`` (run v1, and the views
of run e2's layouts).

===============================  ========  ========  ========  ========  ====
Inputs                           SS setup  SS hold   FF setup  FF hold   Run
===============================  ========  ========  ========  ========  ====
``sym_valid``, ``sym_level``     -5.8      189.8     -24.5     141.2     v1
``err_valid``, ``err_sign``      -62.4     204.0     -45.1     135.4     v1
``reg_*`` inputs                 366.0     -24.2     171.8     -0.6      v1
``scan_in`` 0 to 62              -12.6     177.5     -53.9     138.8     v1
``scan_in`` 63                   265.5     -170.5    108.7     -69.7     v1
===============================  ========  ========  ========  ========  ====

The next table gives the earliest and the latest clock-to-output of each
group of outputs, with a 20 ps transition on the clock pin, 12 fF on
``dac_*`` and 4 fF on the others beyond the pin's own capacitance.

===============================  ========  ========  ========  ========  ====
Outputs                          SS early  SS late   FF early  FF late   Run
===============================  ========  ========  ========  ========  ====
``dac_valid``, ``dac_sample``    389.2     555.4     243.6     329.6     v1
``reg_ack``, ``reg_rdata``       171.9     266.7     92.7      132.5     v1
``scan_out`` 0 to 62             396.2     559.5     241.4     353.6     v1
``scan_out`` 63                  272.2     288.3     141.8     147.9     v1
===============================  ========  ========  ========  ========  ====

4 Outline, keep-out and pins
============================

4.1 Outline and keep-out
------------------------

The outline is 172.8 by 276.48 um (47,776 um2). The PLL keep-out is a
square at the northeast corner whose side is a fifth of the height
(55.296 um), from x = 117.504 um and y = 221.184 um to the corner. It
holds no cells of the block and no routing on M1 to M5. The M5 blockage
reaches 0.12 um further west and south (from x = 117.384 um and
y = 221.064 um), so that no M5 strap end of the block comes near the
square. Layers M6 to M9 are not kept out, and the block's supply straps on
M6 to M9 cross the square. These are the blockages of both revisions' final
layouts (run v1).

4.2 Pins
--------

Each signal pin is a shape 0.024 um wide reaching 0.084 um into the
outline. Pins on the west and east edges are on M4, those on the north and
south edges on M5. The table gives the pin edges of run v1, and the pin
list gives each pin's position.

=======================================  ====  =====  =====  =====================
Ports                                    Pins  Edge   Layer  Span (um)
=======================================  ====  =====  =====  =====================
``sym_valid``, ``sym_level``             65    west   M4     y 4.236 to 272.220
``dac_valid``, ``dac_sample``            257   east   M4     y 2.604 to 218.748
``err_valid``, ``err_sign``              33    north  M5     x 3.900 to 113.772
``reg_*`` (register port)                83    south  M5     x 2.652 to 83.916
clocks and resets                        4     south  M5     x 84.924 to 87.372
``scan_en``, ``scan_in``, ``scan_out``   129   south  M5     x 87.996 to 170.316
=======================================  ====  =====  =====  =====================

The DAC pins end below the keep-out and the error pins west of it, so no
pin of the block faces the square.

5 Power grid
============

5.1 Mesh and feed points
------------------------

The block's grid ends in a mesh on M8 and M9, with one VDD and one VSS
strap in each pitch. The top connects to it on M9, whose straps are the
supply pins of the abstract. The table gives the mesh as built in run v1.

=====  ==========  ==========  ==========  ===========  ==============================
Layer  Direction   Width (um)  Pitch (um)  Offset (um)  Straps
=====  ==========  ==========  ==========  ===========  ==============================
M8     horizontal  1.6         10.8        6.0          across the core
M9     vertical    1.6         10.8        6.0          15 VDD and 16 VSS, y 2.151 to
                                                        274.329 um
=====  ==========  ==========  ==========  ===========  ==============================

The block's static drop was computed with ideal supplies at feed points
that stand for the top's grid. There is one point every 21.6 um along each
M9 strap, from y = 12.951 um, and none inside the keep-out, which gives 180
points on VDD and 193 on VSS (run v1). The points are listed in the
sign-off configuration's feed file, ``signoff/thp_tributary.feeds.toml``.
The top's grid must join each M9 strap at these points, or more densely,
for the block's figures to hold.

5.2 Static drop
---------------

The limit is 3% of the 0.70 V supply on each rail, from the chip's supply
to the block's cells. Drops through the levels add, so the block's drop
below the feed points and the top's drop down to them share the 3%. The
table gives the drop that the block takes and what remains for the top.

=====  ============  =======================================  ============  ====
Rail   Block         Worst point                              Left for top  Run
=====  ============  =======================================  ============  ====
VDD    1.65%         row below the keep-out (x = 164.5 um)    1.35%         v1
       (11.6 mV)                                              (9.4 mV)
VSS    2.07%         ``taps[2].u_tap.rows[3].u_ram.u_macro``  0.93%         v1
       (14.5 mV)                                              (6.5 mV)
=====  ============  =======================================  ============  ====

The drop is static, at the 227.6 mW that the workload test draws at TT at
704.2 ps, with each register file counted at its Liberty power plus
1.5 mW (run v1). Four instances draw about 910 mW at that activity. At
675.6 ps the ECO revision draws 235.8 mW, and its drop is 1.72% on VDD
(12.1 mV) and 2.14% on VSS (15.0 mV) at the same points, which leaves
1.28% and 0.86% for the top (run e2). A chip that runs at 1.48 GHz must
keep its own drop within those. The worst VSS point lies
on the top row of register files, and the worst VDD point on the row below
the keep-out, whose rails reach east of the keep-out's west edge from the
west.

6 Resets and register port
==========================

6.1 Resets
----------

Both resets are active low and asynchronous at the pin, and each enters a
two-flop synchronizer of its own clock. The constraints bound only the
wire from each reset pin to the synchronizer's first stage, to one core
period, so the top need not time the release to either clock. The table
gives what the top must keep.

========================================  ===============================  ================================
Rule                                      Requirement                      Reference
========================================  ===============================  ================================
``core_rst_n`` low                        at least 48 ``core_clk`` cycles  interface specification, 5
``reg_rst_n`` low                         at least 8 ``reg_clk`` cycles    interface specification, 5
``sym_valid`` after ``core_rst_n`` rises  low at the first four rising     interface specification, 5
                                          edges of ``core_clk``
``reg_req`` while ``reg_rst_n`` is low    low                              interface specification, 4
``reg_clk`` period                        at least five ``core_clk``       interface specification, 4
                                          periods
Functional use after power-up and after   both resets, in either order     design specification, 6.4
a scan shift
========================================  ===============================  ================================

Each reset may be asserted alone. A core reset returns the coefficients and
registers to their reset values. A register access that it meets before the
core has taken it is acknowledged without being carried out, with the reset
value of its register as read data (zero for a write), and a request made
later in the reset waits until the core leaves reset. This holds while the
``reg_clk`` period is at least five ``core_clk`` periods, which the rated
clocks give. A register reset clears the register port and cancels an
access still waiting for its acknowledge, without disturbing the core or
its traffic (design specification, section 6.2, and interface
specification, section 4.1).

The four instances count blocks from the first block after a core reset
(design specification, section 5.1). For one commit to apply to the same
block in all four, the mapper must send their first blocks in the same
core cycle, with the rule on ``sym_valid`` kept in each.

6.2 Register port
-----------------

The register port is a request and acknowledge handshake on ``reg_clk``
(interface specification, section 4). The master on the top must do the
following.

1. Drive ``reg_addr``, ``reg_write`` and ``reg_wdata``, raise ``reg_req``,
   and hold all four until it samples ``reg_ack`` high.
2. Take the read data from ``reg_rdata`` in the cycle in which ``reg_ack``
   is high. ``reg_ack`` is high for one cycle, and ``reg_rdata`` holds the
   data until the next acknowledge.
3. Drop ``reg_req`` after the acknowledge unless another access follows. A
   request still high at the second edge after the one that raised
   ``reg_ack`` is a new request.
4. Allow 12 ``reg_clk`` cycles from acceptance to acknowledge while the
   core is out of reset, and longer across a core reset.
5. After a register reset that cancelled an access, request again once
   ``reg_rst_n`` is high.

The block reads ``err_sign`` bits 4, 12, 20 and 28 and ``reg_wdata`` bits
15 to 0 only. The other bits are pins with no logic behind them.

7 Scan
======

7.1 Chains
----------

The block has 64 mux-scan chains, each of one clock. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``. The table gives the chains of run v1's
final layout, whose order the flow writes to
``build/flow/final/scan_chains.tsv``.

==========  ========================  ==============  =========================
Chains      Ports                     Clock           Flip-flops a chain
==========  ========================  ==============  =========================
0 to 62     ``scan_in[62:0]``,        ``core_clk``,   287 (37 chains) or 288
            ``scan_out[62:0]``        rising edge     (26 chains)
63          ``scan_in[63]``,          ``reg_clk``,    71
            ``scan_out[63]``          rising edge
==========  ========================  ==============  =========================

The chains hold 18,178 flip-flops, the longest 288. Each scan flip-flop
stores the complement of its scan input, so a chain of odd length returns
its data inverted. The scan shift test of run v1 passed through all 64
chains of the base revision's final netlist with this rule. The ECO
revision changes no connection, so its chains are the same.

7.2 Scan enable
---------------

A shift runs with ``scan_en`` high and both clocks at a 10 ns period, with
the budgets of section 3.1. ``scan_en`` selects the scan input of each
scan flip-flop and enables each clock gate, so all gated clocks run in
the shift. In functional use ``scan_en`` must be held low, as the
functional constraints, sign-off and the proof of equivalence assume.

``scan_en`` is a constant in both modes of the block's constraints, so its
change between shift and capture is not timed in the block and has no
arc in the models. The top must time it on the netlist with the hand-off
parasitics, or change it only while both clocks are stopped. A capture
with ``scan_en`` low is timed as the functional mode.

8 Timing models and abstract
============================

8.1 Timing models
-----------------

Each revision has four Liberty models, one for each mode and corner
(section 1). Each must be read at its own corner only. Each was written in
a session with that mode and corner alone, because with several corners
loaded the fast model took the slow corner's delays. There is no TT model.
The table gives the least period of ``core_clk`` that each model states.

==========  ======  ======  =========  =========  ====
Revision    Mode    Corner  Least      Limit of   Run
                            period     use
==========  ======  ======  =========  =========  ====
base        func    SS      704.2 ps   704.2 ps   v1
base        func    FF      517.1 ps   704.2 ps   v1
ECO         func    SS      675.6 ps   675.6 ps   e2
ECO         func    FF      517.1 ps   675.6 ps   e2
both        shift   SS      709.2 ps   10 ns      v1
both        shift   FF      517.1 ps   10 ns      v1
==========  ======  ======  =========  =========  ====

A base model therefore serves the base period only, and a chip that runs
``core_clk`` at 675.6 ps uses the ECO models. The shift models hold the
scan shift constraints, with ``scan_en`` high and both clocks at 10 ns, and
their least period at SS does not bound the shift. The functional models
hold ``scan_en`` low.

The models were written from the functional constraints without their
driving cell, since a driver on a clock port would go into every arc of
the model. The top therefore times its drivers into the models' pin
capacitances, and the clock latency of each model starts at the block's
pin (section 2.3). Paths through the register files rest on the kit's
typical view and are estimates.

8.2 Abstract
------------

The abstract is a ``CLASS BLOCK`` macro of 172.8 by 276.48 um with the
signal pins of section 4.2 and the M9 straps of section 5.1 as its VDD
and VSS pins. It obstructs M1 to M9 and the threshold-voltage layers over
the whole outline, the keep-out included. The top therefore routes nothing
over the block and places nothing inside its outline. The abstract does
not open the keep-out, whose free layers (M1 to M5) are those of section
4.1.

9 Revisions
===========

The ECO revision is the base's routed database after one timing ECO
round, which moved nine cells to another threshold voltage (three RVT
cells to LVT and six LVT cells to SLVT) and added, moved or resized
nothing else (run e2). The table gives what changes between
the two revisions and what stays.

===============================  ================================================
Item                             ECO revision against the base
===============================  ================================================
``core_clk`` period              675.6 ps (1.48 GHz) against 704.2 ps (1.42 GHz)
Functional constraints           the core period, and with it the budgets of
                                 section 3.1
Timing models                    own models, with the port figures of
                                 section 3.4 and the tree paths of section 2.3
                                 unchanged
Netlist                          the cell types of nine instances
Layout                           nine cells, 0.006% of 155,915 instances
SLVT share                       30.35% against 30.35% (limit 32%)
Static drop                      1.72% VDD and 2.14% VSS against 1.65% and
                                 2.07% (section 5.2)
``reg_clk`` and the shift mode   unchanged
Outline, pins and abstract       identical
Clock tree                       identical
Function                         identical, proved against the RTL
===============================  ================================================

The ECO revision's static drop is higher because sign-off draws the
workload's power at the shorter period. A chip that runs at 1.48 GHz
must meet the ECO budgets of section 3.1 and the ECO revision's share of
the drop.

10 Release 1.1
==============

Release 1.1 holds adaptation inside the supported coefficient region
(design specification, section 4.4). It is made as a functional ECO on the
routed databases of both release 1.0.1 revisions, so each revision has a
1.1 layout beside its 1.0.1 one. ``make views`` writes the 1.1 views to
``build/region_base/views/`` and ``build/region_eco/views/``, with the
files of section 1 and REV ``r11_base`` or ``r11_eco``. The table gives
what changes against release 1.0.1 in both revisions.

===============================  ================================================
Item                             Release 1.1 against release 1.0.1
===============================  ================================================
Ports, pins, outline, abstract   unchanged
Clock tree and its sinks         unchanged (sign-off's ``frozen`` check)
Registers and clock gates        none added or removed
ID                               0x5448_0101 against 0x5448_0001
STATUS                           bit 4, edge, read only (interface
                                 specification, section 3)
Adaptation                       steps that would leave the region are held
Register writes and commits      unchanged, values outside the region are
                                 used as written
Layout                           492 cells added, 28 (base) and 99 (ECO
                                 revision) swapped to another Vt, none moved
                                 (run f1)
===============================  ================================================

The power and the block's share of the static drop (section 5.2) are
higher in release 1.1. The added logic itself draws about 0.03 mW, and the
rest of the rise comes with the longer workload of release 1.1's testbench
and the added loads, which were not measured apart. The
table gives sign-off's figures of run f4 at TT, and what each leaves for
the top on each rail.

==========  =========  ===============  ===============  ===============
Revision    Power      VDD drop         VSS drop         Left for top
==========  =========  ===============  ===============  ===============
Base 1.1    239.4 mW   1.92% (13.4 mV)  2.09% (14.7 mV)  1.08% and 0.91%
ECO 1.1     248.0 mW   1.99% (13.9 mV)  2.17% (15.2 mV)  1.01% and 0.83%
==========  =========  ===============  ===============  ===============

The worst points are those of release 1.0.1. The setup margin of the base
at 704.2 ps falls from 31.1 ps to 18.2 ps, on a path of the region logic,
and the ECO revision's stays at 5.9 ps on release 1.0.1's worst path.
Hold and every port figure are unchanged.

Software that reads ID can tell the releases apart. A link whose channel
lies beyond the region ends with STATUS.edge reading 1 some of the time
and the coefficients on the edge, and a commit of coefficients near the
edge is made with the adaptation enables in CONTROL cleared. The timing
models keep the port figures of section 3, because the change lies between
internal registers.

11 Release 1.1.1
================

Release 1.1.1 mends the register port's behaviour across a core reset
(section 6.1, and design specification, section 6.2). It is one gate added
to each routed 1.1 revision, and ``make views_r111`` writes its views to
``build/reset_base/views/`` and ``build/reset_eco/views/``, with REV
``r111_base`` or ``r111_eco``. The table gives what changes against
release 1.1 in both revisions.

===============================  ================================================
Item                             Release 1.1.1 against release 1.1
===============================  ================================================
Ports, pins, outline, abstract   unchanged
Clock tree and its sinks         unchanged (sign-off's ``frozen`` check)
Registers, clock gates and ID    unchanged; ID reads 0x5448_0101 in both
Register port across a core      an access that the core had not taken is
reset                            acknowledged without being carried out, and
                                 no request is accepted while the port sees
                                 the core in reset (interface specification,
                                 section 4.1)
Power-up and scan shift          both resets in either order leave every
                                 register at its reset value
Layout                           one OR gate added by the acknowledge register,
                                 nothing moved or resized (run g1)
===============================  ================================================

Sign-off's figures of run g1 are those of release 1.1 within 0.2 mW and
0.01% of drop (section 10), and the worst paths are the same. ID does not
tell release 1.1.1 from release 1.1.

12 Release 1.1.2
================

Release 1.1.2 mends the read data of a register access that meets the
start of a core reset (section 6.1, and interface specification, section
4.1). It adds 42 cells in front of the core side's read data registers on
each routed 1.1.1 revision, and ``make views_r112`` writes its views to
``build/reset_read_base/views/`` and ``build/reset_read_eco/views/``,
with REV ``r112_base`` or ``r112_eco``. The table gives what changes
against release 1.1.1 in both revisions.

===============================  ================================================
Item                             Release 1.1.2 against release 1.1.1
===============================  ================================================
Ports, pins, outline, abstract   unchanged
Clock tree and its sinks         unchanged (sign-off's ``frozen`` check)
Registers, clock gates and ID    unchanged; ID reads 0x5448_0101 in both
Register port across a core      an access that the core had not taken returns
reset                            its register's reset value (zero for a
                                 write), where release 1.1.1 returned the data
                                 of the access before it
Functional constraints           one exception added inside the block, from
                                 the held address to the core side's read
                                 data, in the written SDC of each 1.1.2
                                 revision
Clocks                           the ``reg_clk`` period must be at least five
                                 ``core_clk`` periods (section 6.1)
Layout                           42 cells added by the register port, nothing
                                 moved or resized (run h1)
===============================  ================================================

Sign-off's figures of run h1 are those of release 1.1.1 within 0.01 mW
and 0.01% of drop (section 11), and the worst paths are the same. The
held address has 99.1 ps of slack to its bound in the base and 55.1 ps in
the ECO revision, in the flow's extraction. ID does not tell release
1.1.2 from release 1.1.1.
