=========================================================
thp_tributary: tributary precoder, design specification
=========================================================

1 Design
========

``thp_tributary`` is one tributary of a parallel Tomlinson-Harashima
transmit precoder with reflection cancellation. Every ``core_clk`` cycle it
takes one block of 32 PAM4 symbols from the mapper and, a fixed number of
cycles later, delivers 32 precoded 8-bit samples to the DAC serializer.
There is no back-pressure, so the throughput is 32 symbols a cycle: 45.4 GBd
at 1.42 GHz (base revision) and 47.4 GBd at 1.48 GHz (ECO revision). The chip
places four copies, one for each of the XI, XQ, YI and YQ tributaries.

The precoder cancels a two-tap dense inter-symbol interference (driver and
modulator roll-off) and up to ``TAPS`` single reflections 448 to 1,984
symbols late (double reflections between connectors). Its coefficients are
written through a 32-bit register port on its own 250 MHz clock and are
adapted in the core from a stream of error signs returned by the monitor
receiver. From release 1.1 the adaptation keeps them inside the region in
which the precoder makes no errors of its own (section 4.4).

The block is hardened as one flat level on ASAP7. Sections 2 to 5 define the
function exactly. Section 6 gives the clocks and resets, section 7 the
pipeline and the two feedback loops, section 8 the memories and section 9 the
floorplan. Ports and registers are in the interface specification
(``doc/interface.rst``).

2 Number formats
================

All values are two's complement integers counted in a unit of a power of
two. The table below gives each format; a capital letter names the integer,
a small letter its real value.

=================  =========  ========  =================  ======================
Quantity           Integer    Bits      Unit               Range
=================  =========  ========  =================  ======================
Symbol             a          3         1                  -3, -1, +1, +3
Sample             X          8         1/32               [-4, 4)
Dense coefficient  C1, C2     9         1/256              [-1, 1)
Reflection coeff.  R_t        5         1/64               [-0.25, 0.234]
Tap delay          D_t        11        1 symbol           448 to 1,984
Weight             H_j        12        1/512              [-4, 4)
Reflection sum     RS         6         1/32               [-1, 1)
Offset             k          2         8                  -1, 0, +1
=================  =========  ========  =================  ======================

The 2-bit code ``c`` of a lane gives the symbol a = 2c - 3. Lane i of block
b carries symbol index n = 32b + i; lane 0 is the earliest symbol of the
block. ``x >> s`` is an arithmetic shift right (a floor division by 2^s).
``sat_w(v)`` clips v to the range of a w-bit signed integer.

3 Function
==========

3.1 Weights
-----------

The dense recursion is 1/(1 + c1 z^-1 + c2 z^-2). Its impulse response
h_j is formed from the coefficients in use for the block, with one rounding
at each step::

    H_0 = 512
    H_1 = sat_12(-2 * C1)
    H_j = sat_12((-C1 * H_(j-1) - C2 * H_(j-2) + 128) >> 8)     j = 2 .. 9

The window length is L = 10 for the symbol part and L_R = 7 for the
reflection part (section 3.3).

3.2 Reflection sum
------------------

Tap t contributes the sample D_t symbols earlier, weighted by r_t::

    RS[n] = sat_6((sum over unmasked taps t of R_t * X[n - D_t] + 32) >> 6)

R_t * X is in units of 1/2048, so RS is rounded to the sample unit of 1/32.
A tap is masked for block b when fewer than 64 blocks have been taken since
the core reset (section 5.4), or when its delay in block b differs from its
delay in block b - 1. A masked tap contributes zero.

3.3 Base value
--------------

The linear part of the recursion is unrolled over the window::

    PA[n] = sum for j = 0 .. 9 of H_j * a[n - j]          unit 1/512
    PR[n] = sum for j = 0 .. 6 of H_j * RS[n - j]         unit 1/16384
    P[n]  = 32 * PA[n] - PR[n]                            unit 1/16384
    V0[n] = (P[n] + 256) >> 9                             unit 1/32

PA does not depend on earlier samples and is computed ahead of the
reflection loop. PR reaches up to six RS values of the previous block. RS
values of an earlier block are those formed for that block, with its own
coefficients, delays and masks. Symbols, RS values and offsets of symbols
before the first block after a core reset, and those of a gap block
(section 5.1), are taken as zero.

3.4 Candidates and selection
----------------------------

Each lane forms one candidate for each of the nine pairs (k1, k2) of the
offsets of the two preceding symbols::

    K(k1, k2) = (H_1 * k1 + H_2 * k2 + 1) >> 1           unit 1/32
    V         = V0[n] + K(k1, k2)
    X         = ((V + 128) mod 256) - 128
    k         = clip(-((V + 128) >> 8), -1, +1)

X is V reduced modulo 8 into [-4, 4), and k is the offset of that reduction,
clipped to the three values that the next lanes select on. The sample of
symbol n is the candidate chosen by (k[n-1], k[n-2]), and its offset is
k[n]. The chain is resolved across the 32 lanes of a block, seeded by the
last two offsets of the previous block (zero after a core reset or a gap
block).

3.5 Departure from the sample-serial recursion
----------------------------------------------

The sample-serial precoder is x[n] = (a[n] - c1 x[n-1] - c2 x[n-2] -
sum r_t x[n - D_t]) mod 8. The function above equals it except for three
terms, which the reference model reports as figures:

- the offset terms 8 h_j k[n - j] for lags j of 3 and more, which the
  candidate form leaves out (one sample unit, 32 LSB, for c1 = -0.5);
- the tail of the windows, beyond L = 10 and L_R = 7;
- the rounding of H_j, RS and V0.

The window range, over which the window tails together stay under half
an LSB (1/64), is

- abs(c1) + 2 abs(c2) <= 0.5, which keeps every pole of the recursion within
  0.5 and abs(h_j) at most 0.5^j, so the tail beyond lag L sums to at most
  2 * 0.5^L, and
- the sum of abs(r_t) at most 1/8, which keeps abs(RS) at most 0.5.

The bound of the tails over that range is 3 * 2 * 0.5^10 + 0.5 * 2 * 0.5^7
= 0.0137, against 1/64 = 0.0156. Coefficients outside the range are accepted
and processed by the same rules, without the bound.

The figures of the model over the window range are given in section 10.1.
The supported region of release 1.1 (section 4.4) is the part of the
coefficient range in which the noiseless receiver sees no symbol error, and
is found by the model in section 10.2.

4 Adaptation
============

4.1 Error stream
----------------

The monitor receiver returns one 32-bit word of error signs for each block
that it has received. err_sign[i] = 1 means that the error of lane i was
negative. The word accepted in cycle t (``err_valid`` high) refers to the
block that was on ``dac_sample`` in cycle t - E, where E is the error
latency, 8 to 23 core cycles, set in the register ERR_DELAY. If
``dac_valid`` was low in cycle t - E (no block, or a gap block), the word
is ignored.

4.2 Correlation
---------------

Only the lanes S = {4, 12, 20, 28} are correlated, so the delay lines hold
few bits. With s(v) = +1 for v >= 0 and -1 for v < 0, and e_i = -1 where
err_sign[i] is 1 and +1 elsewhere, the steps of one error word, for the
block b that it refers to, are::

    G1   = sum over i in S of e_i * s(X[32b + i - 1])
    G2   = sum over i in S of e_i * s(X[32b + i - 2])
    GR_t = sum over i in S of e_i * s(X[32b + i - D_t(b)])    tap t unmasked in b

Each step lies in -4 .. +4. The sign convention converges c1 and c2 to the
channel's dense taps and r_t to the channel's reflections, because the
residual error of a lane is the difference of the two times the sample at
that lag.

4.3 Accumulators
----------------

Each adapted coefficient is held in an accumulator with eight more
fraction bits, and the coefficient in use is the accumulator shifted right
by 8. The accumulators of C1 and C2 are 17 bits wide, those of R_t 13 bits,
and each saturates at its range. The eight bits set the step to at most
4/256 LSB a block. A sign-sign loop swings by about its delay times its
step, and the delay from a sample to its step is about 40 blocks, so the
swing stays under one LSB. A step is added when its enable in CONTROL is set:
bit 0 for C1 and C2, bit 8 + t for R_t. GR_t of a tap masked in block b is
not added. The step of the word accepted in cycle t is added at the end of
cycle t + 3, so it is used by blocks taken in cycle t + 2 and later.

4.4 Supported region
--------------------

Release 1.1 keeps the coefficients inside the supported region, in which
the noiseless receiver sees no symbol error (section 10.2)::

    abs(C1) + 2 abs(C2) <= 125        sum over the taps of abs(R_t) <= 16

In release 1.0.1 the accumulators saturate only at the ends of their
formats, so adaptation can take a coefficient into the range where the
block-parallel form itself makes errors (section 10.1).

The steps of one error word are judged together, C1 and C2 against the
first bound and the taps against the second. For each coefficient, C' is
the value in use that its accumulator would hold after its step, formed
without the accumulator's saturation. A tap that takes no step in the block
(masked, or not enabled in CONTROL) keeps its value in the sum, and so does
a dense coefficient whose step is zero. A step moves its coefficient away
from zero when it is positive and the coefficient in use is 0 or more
before it, or negative and C' < 0. A step from -1 to 0 therefore moves
toward zero.

- When abs(C1') + 2 abs(C2') > 125, a step of C1 or C2 that moves it away
  from zero is not applied.
- When the sum of abs(R_t') over the taps is above 16, a step of a tap that
  moves it away from zero is not applied.
- Every other step is added as in section 4.3.

A step that is not applied leaves the accumulator, its fraction bits
included, as it was. Without a commit, a set of coefficients inside the
region therefore never leaves it through adaptation, a set outside never
moves further out, and a step toward zero is always applied. The bounds
are judged on the coefficients in use, not on the fraction bits, so the
accumulators move freely on the edge until a step would carry a
coefficient beyond it. Where the channel lies beyond the edge, adaptation
stops on the edge and leaves that part of the channel uncancelled (section
10.3).

A value that is written and committed outside the region is used as
written. Clipping it would need a rule for which coefficient of a pair to
change, and would make a read return another value than the one written.
Adaptation then moves the coefficients only toward the region. A commit is
not seen by the judgement of the same edge: the committed fields take their
values (section 5.3), and the steps of the other fields are judged on the
values that the steps alone would give. A commit that lands on the edge
together with an outward step of another field can therefore leave the set
beyond the bound, by up to 2 in abs(C1) + 2 abs(C2) (C2 committed, C1
stepping, or C1 committed and C2 stepping) and by up to TAPS - 1 in the
reflection sum, and the outward steps that follow are then held. Software
that commits coefficients near the edge clears the adaptation enables in
CONTROL around the commit to avoid this. Judging the committed values
would put the commit's select ahead of the region logic, on paths that the
frozen layouts cannot lengthen.

STATUS.edge (bit 4, read only) reads 1 while abs(C1) + 2 abs(C2) >= 125 or
the sum of abs(R_t) >= 16, for the coefficients in use. It follows the
coefficients cycle by cycle and holds no state, because a register for it
cannot be added to the frozen layouts. A 1 means that an outward step can be
held. Held on the edge, the sign-sign loop moves the coefficients in and
out by one, so reads alternate between 0 and 1. Software tells a set on the
edge from one beyond it by reading C1, C2 and R_t. The ID register reads
0x5448_0101 from release 1.1.

5 Coefficients, commits and masking
===================================

5.1 Blocks and the block count
------------------------------

After a core reset the core is idle until ``sym_valid`` is first high
(section 6.2 gives when it may be). That block is block 0, and from then on
the core takes one block in every cycle, because the DAC line, and with it
every echo that the taps cancel, moves on by one block in every cycle. A
cycle in which ``sym_valid`` is low carries a gap block. Its symbols and
samples are zero, the zero samples are written to the history, and the next
block sees zero symbols, RS values and offsets in its windows and seed, so
the dense feedback starts again as after a reset. A gap block leaves with
``dac_valid`` low and ``dac_sample`` zero.

The block count b runs from zero, gap blocks included, modulo 65,536.

5.2 Values in use
-----------------

The block taken in cycle t uses the coefficients, delays and
masks as they stand at the end of cycle t + 1, including every change made
at that edge. Every pipeline stage keeps its own copy of what it needs and
switches it when that block reaches it, so no block mixes old and new
values.

5.3 Commits
-----------

C1, C2, R_t and D_t are written into shadow fields, and a field that has
been written since the last commit write is marked. A write of COMMIT with
a block count N, made while no commit is armed, copies every marked field
into the commit's own set of fields, clears the marks and arms the commit.
The commit applies to the first block taken in a later cycle than the one
that carries out the write whose count b
satisfies (b - N) mod 65,536 < 32,768, so N may lie at most 32,768 blocks
ahead of the next block, and a count further ahead is taken as passed. At the end of the cycle
after the one that takes block b, every field of the set is copied into the
coefficient in use (an accumulator is loaded with the value and zero
fraction bits) and the commit is disarmed. If b is not N the commit arrived
late, and STATUS.late is set.

A write of COMMIT while a commit is armed, up to and including the edge at
which it applies, is refused. The armed commit keeps its N and its fields,
and STATUS.refused is set. Shadow writes made while a commit is armed stay
marked for the next commit write. Software that writes R_1 = 3, commits it
for block 10,000, and then writes R_1 = 7 therefore sees 3 from block 10,000
and 7 only after a second commit written once the first has applied.

A field that is written twice before a commit write takes the last value. A
step of adaptation that lands at the same edge as a commit is dropped for
each committed field and added for the others. Fields that are not in the
commit's set keep their adapted values.

A delay outside 448 to 1,984 is stored as the nearer end of that range.

5.4 Delay changes and the history
---------------------------------

A tap whose delay changes at block b is masked in block b, because the older
word of its aligner was read under the old delay. It is used again from
block b + 1. All taps are masked in blocks 0 to 63 after a core reset,
because their history has not yet been written.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The two clocks are asynchronous to each other. The table gives their
periods in each mode.

==========  ================  ================  =======================
Clock       Base revision     ECO revision      Scan shift (``shift``)
==========  ================  ================  =======================
core_clk    704.2 ps          675.6 ps          10 ns
reg_clk     4.0 ns            4.0 ns            10 ns
==========  ================  ================  =======================

1.48 GHz is a period of 675.676 ps, so the ECO revision is timed at 675.6 ps,
which carries 32 symbols at 47.365 GBd. The base revision was synthesized and
its layout repaired against 675.7 ps, the ECO period as first set, and it is
frozen with that setting. Its layout is therefore rebuilt exactly as
released, and the 0.1 ps is closed by the ECO rounds.

6.2 Resets
----------

Both resets are active low, asynchronous at the pin and synchronized by two
flip-flops of their own clock. Flip-flops have synchronous resets only,
because no ASAP7 scan flip-flop has an asynchronous one. Every clock gate's
enable includes the synchronized reset, so that a gated register sees its
reset.

``core_rst_n`` must be held low for at least 48 ``core_clk`` cycles, which is
at least eight ``reg_clk`` periods at either core frequency. The
synchronizer starts the core reset at the second or third rising edge of
``core_clk`` after ``core_rst_n`` falls, and ``dac_valid`` and
``dac_sample`` are cleared at the edge after. The length covers the
synchronizer (two cycles), the longest valid pipeline of the core (under
32 cycles, the error delay line included), and the register port's round
trip through a core reset. The first two run one after the other (at most
34 cycles).

In every cycle of a core reset the core holds the register port's
acknowledge high, and after the reset it keeps it high until the request
falls, so the core takes no access from the start of the reset until the
request has fallen. The register side sees the acknowledge within three
``reg_clk`` periods, finishes a held access with one ``reg_ack`` without it
being carried out, and drops its request at the next edge, which the core
sees within three cycles. In every cycle of the reset in which the core
neither reads an access taken before the reset nor sees a request with
its acknowledge high, it loads the port's read data with the reset value
of the held address (zero for a write), so that an access it had not taken
returns the reset value of its register. The data of an access carried out
before the reset are kept while its request is seen.
The held address is bounded to one core period less 50 ps into the read
data registers, so that it has settled when the request's synchronizer
stops the loads. The port samples the read data one ``reg_clk`` period
after it accepted the access at the earliest, and the last load comes at
most four core periods after the acceptance, with one more to the port's
register, so the ``reg_clk`` period must be at least five ``core_clk``
periods (5.68 at 4.0 ns and 704.2 ps). This round trip takes at most 28 cycles at 675.6
ps (16 ns of ``reg_clk`` and four core cycles) and runs beside the first
two, so 48 cycles leave 14 in hand. A request that power-up or a scan shift
leaves in the register domain is finished the same way, so both resets, in
either order or overlapping, leave every register at its reset value. The
round trip ends inside the reset only when ``reg_clk`` runs at its rated
period of 4.0 ns through the core reset; with a slower or stopped
``reg_clk`` the held request is still never carried out, and its ``reg_ack``
comes after the reset. A core reset alone

- clears every valid bit, the block counter, the offset seeds, the symbol
  and RS history, the error delay line's valid bits and the commit state
  (the marks, the armed commit and its N, which reads 0, STATUS.late and
  STATUS.refused);
- sets every coefficient, shadow field and register to its reset value
  (C1 = C2 = 0, R_t = 0, D_t = 448, CONTROL = 0, ERR_DELAY = 0);
- drives ``dac_valid`` low and ``dac_sample`` to zero;
- leaves the memories unchanged; the 64-block mask covers them.

While the core is in reset, ``sym_valid`` and ``err_valid`` are ignored and
no register access is carried out. The synchronizer ends the core reset at
the second rising edge of ``core_clk`` after ``core_rst_n`` rises, or at the
third when ``core_rst_n`` rises close to an edge, and the core can take a
block from the edge after that. ``sym_valid`` must therefore be low at the
first four rising edges after ``core_rst_n`` rises.
The first block sent is then block 0 in every tributary, whichever way each
synchronizer resolves. A block sent earlier can be lost, and the four
tributaries would then count blocks apart and apply one commit to
different blocks.

``reg_rst_n`` must be held low for at least 8 ``reg_clk`` cycles, which is
at least 45 ``core_clk`` cycles. A register reset alone clears the register
port and withdraws an access that is still waiting for its acknowledge
(interface specification, section 4). The core and its traffic are not
disturbed.

6.3 Registers that are reset
----------------------------

The reset registers are the ones named in section 6.2, the register port's
state and read data, and the synchronizers. The datapath registers, the
aligner words and the delay lines' data are not reset. No output depends on
them until a valid block has passed, because every stage is loaded only
with its valid bit and the taps are masked until block 64.

A clock gate opens only for a load of its registers (a block, gap blocks
included, in its stage, a register access, an error word or a step of
adaptation) and in every cycle of the synchronized core reset (section
6.2). Out of reset and before the first block, while no register access or
error word comes in, only the error delay line is clocked, at the one slot
that the cycle writes, so at most one clock gate is open in such a cycle.

6.4 Modes
---------

The functional mode ``func`` runs both clocks at speed with ``scan_en`` low.
The scan shift mode ``shift`` runs both clocks at 10 ns with ``scan_en``
high. Full scan uses the ASAP7 mux-scan flip-flops, inserted after the
floorplan and stitched by location after global placement, with at most
600 flip-flops a chain and separate chains for each clock. No chain ends on
the first stage of a synchronizer. The functional state after power-up and
after a scan shift is undefined, and both resets, in either order, are
required before functional use.

6.5 Clock tree
--------------

``core_clk`` enters at the south edge (x = 86.7 um) and feeds one tree. Its
registers fall into 170 clock-gated groups, one a unit stage (the symbol,
base, candidate, selection, tap and output stages, and the coefficient and
adaptation loads), and a few hundred free-running ones. The clock gates and
the free-running registers are the sinks of the tree, which the tree
builder builds from the pin with ``BUFx12_ASAP7_75t_SL`` throughout and a
skew bound of 20 ps. Below each gate it builds a subtree of its own and
balances the gated registers against the free-running ones at their clock
pins. Clock nets route on M4 to M7, and the tree's upper nets get the tree
builder's double-spacing rule. The register port's clock ``reg_clk`` has 71
sinks on a tree of its own.

A stage's registers spread over most of the die (the base stage's 2,208
over 116 by 200 um), so a path between two stages parts from its capture
clock near the root and pays the derates of two long branches. Splitting
each gate into one gate a leaf cluster of 24 registers let launch and
capture share one more driver and cut the tree's cost on the worst paths
from 34 to 27 ps (run t3), but the routed netlist with the copied gates
could not be proved equal to the RTL in the proof's time, so the tree keeps
one gate a stage.

The register files' clock pins are taken off before the tree is built. Each
macro then gets a buffer of its own beside its clock pins, driven from one
level above the nearest free-running leaf, which clocks it within about
15 ps of the registers' mean. The hold of the macro inputs is built by hold
buffers on those pins (section 8).

The layout's last stage adds one buffer on the clock pin of a register that
misses setup at the base's repair target of 675.7 ps by less than 3 ps,
where the paths that it launches keep 18 ps of setup slack at SS and the
paths into it 15 ps of hold slack at FF in the functional mode (useful
skew). Shift-mode hold is
left to sign-off. These buffers belong to the tree, which is frozen with
the netlist. The ECO rounds keep every clock buffer and gate as it is and
in place, and every clock net as routed. A register may take another size
or Vt, which changes the load on its leaf net by a fraction of a
femtofarad; sign-off times the result.

The table gives the targets of the tree and the figures of the routed base
(run r7, flow figures on extracted wires after the last stage).

=================================  =================  =====================
Item                               Target             Run r7
=================================  =================  =====================
Insertion delay at SS, mean        at most 330 ps     305.6 ps
Insertion delay at SS, min to max                     288.5 to 337.3 ps
Insertion delay at FF, mean        at most 220 ps     194.8 ps
Insertion delay at FF, min to max                     185.2 to 227.4 ps
Spread at register pins, SS        at most 50 ps      48.9 ps
Spread at register pins, FF        at most 50 ps      42.2 ps
Registers on port paths            within 30 ps of    24.1 ps (SS),
                                   their mean         26.9 ps (FF)
Skew bound of the tree builder     20 ps
Clock pin slew at TT (sign-off)    at most 60 ps
Useful-skew buffers                                   284
=================================  =================  =====================

The timer removes the clock reconvergence pessimism of the shared part of
each path's launch and capture clocks, 10% of the shared latency under the
5% early and late derates. The upper drivers carry the trunk's wire from
the pin and take about 60 ps each at SS, so the shared latency of a path is
larger than its share of the drivers would suggest. The table gives, for
each group of the 100 worst register paths at 675.7 ps on the routed base
(run r7), the clock drivers that launch and capture share out of those on
each side, the pessimism removed, and the tree's cost: the late launch
latency less the early capture latency less the pessimism removed.

============================  =====  ===============  ==========  =========
Launch to capture             Paths  Shared drivers   Pessimism   Cost (ps)
                                                      removed
============================  =====  ===============  ==========  =========
Base sum to base sum          46     2.0 of 8.0       11.9        37.0
Base sum to candidates        38     2.0 of 8.1       11.6        34.6
Coefficient weight recursion  6      4.5 of 8.1       26.8        21.2
Taps to reflection sum        4      3.0 of 8.1       17.7        18.9
Candidates to selection       3      3.0 of 8.3       17.5        45.0
Other                         3      2.0 to 4.0       11.6 to     14.2 to
                                                      22.4        19.4
============================  =====  ===============  ==========  =========

7 Pipeline and loops
====================

7.1 Latency and loops
---------------------

A block leaves on ``dac_sample`` a fixed number of cycles after it is
accepted (the interface specification gives the number). Two loops set the
pipeline.

- Seed loop: the last two offsets of block b select the candidates of block
  b + 1 one cycle later, in the selection stage.
- Reflection loop: the shortest delay is 448 symbols, which is 14 blocks.
  The sample of block b - 14 must be in the history before block b reads
  it, so the path from the output register through the history write and
  read, the aligner, the products, the tap sum, the base sum and the
  selection back to the output register takes at most 14 cycles.

7.2 Reflection loop, stage by stage
-----------------------------------

The loop is pipelined for the ECO period (675.6 ps, and 675.7 ps in the
base's synthesis and repair), of which about 548 ps is left for logic and wire at the slow corner after 20 ps of uncertainty,
the flip-flop's clock-to-output and setup, and 5% OCV. Products, the tap sum
and the base sum stay in carry-save form (three rows), with one
carry-propagate add before the rounding to RS and one before the decisions.
The weights of a block are formed in the coefficient unit while its symbols
wait, so the symbol part of the base sum is ready when the block reaches the
loop.

The table gives the stages of block b, counted from the cycle A in which
the block is taken into the core (the cycle after the one in which
``sym_valid`` is sampled).

=======  ==========================================================
Cycle    Stage
=======  ==========================================================
A+2      coefficients, delays and masks of the block in use
A+9      read address; macro read at the end of the cycle
A+10     read register and older word
A+11     aligner (lane-group and in-group steps) and mask
A+12     lane products and tap sum, carry-save
A+13     carry-propagate add and rounding to RS
A+14     base sum, reflection and symbol parts, carry-save
A+15     V0 and the nine candidate adds and decisions
A+16     selection, four-lane ripple for each entry state
A+17     selection, composition levels and the seed loop
A+18     lane select
A+19     output register (``dac_valid``, 20 cycles after ``sym_valid``)
A+20     history write registers; macro write at the end of the cycle
=======  ==========================================================

With blocks back to back, block b - 14 is written at the end of cycle A+6
and block b reads at the end of cycle A+9. The loop from the output
register of block b - 14 (cycle A+5) to that of block b (cycle A+19) is 14
cycles, of which the path uses 12. The two spare cycles lie between the
macro write and the read, and can take a stage that placement shows to be
wire-bound.

The read address of tap t for block b is (b - q_t) mod 64, with
q_t = floor(D_t / 32) and r_t = D_t mod 32. Lane i of block b takes lane
i - r_t of word b - q_t when i >= r_t, and lane i - r_t + 32 of word
b - q_t - 1 otherwise. A read never meets the write of the same word in one
cycle, because q_t >= 14 and the write of block b - 14 ends two cycles
before the read for block b.

7.3 Selection
-------------

Lane i maps the pair (k[n-1], k[n-2]) to (k[n], k[n-1]), one of nine states.
The maps of four neighbouring lanes are composed by rippling each of the
nine entry states through them; three levels of composition then give the
map from the seed to every lane in two cycles. The seed is applied in the
last level. A ripple of 32 lanes, at 34 to 44 ps a lane, does not fit the
period.

8 Memories
==========

Each tap holds its own copy of the output history: 64 words of 256 bits in
four ``fakeregfile_64x64`` two-port macros, with macro k holding lanes 8k to
8k + 7. Every tap writes the same word, so the write data, address and
enable of each lane group are registered once for its row of macros. The
write mask is tied to ones. The kit ships a typical-corner Liberty only, so
every figure that rests on it is an estimate. Sign-off derates it by 10%;
the flow times it with a derate of 1.35 (about 296 ps read) to keep the
slow corner's margin. Each macro is counted at 1.5 mW for static IR drop.

The macro inputs need 50 ps of hold at every corner. The write and read
controls of each row are launched from registers beside the macros, and the
macros are clocked from the register tree within about 15 ps of the
registers' mean (section 6.5). The rest of the hold margin is built by
hold buffers on the macro input pins: 889 in run r7, in the cell count as
placed. Sign-off counts each macro at its Liberty power plus the
specification's 1.5 mW (about 9.4 mW at the workload) for static IR drop,
which is more than the 1.5 mW that the requirements name.

9 Floorplan
===========

9.1 What the floorplan sets
---------------------------

The outline is a rectangle whose north-south side is 1.6 times its
east-west side, sized for 58% utilization counted as standard cells plus
macros over the core less the keep-out. Sign-off's figure counts the
keep-out as core and reads about 4 points lower. The keep-out for the DAC
clock PLL is a square at the northeast corner whose side is one fifth of the
outline height: a hard placement blockage with routing blockages on M1 to
M5.

The outline is sized from the cells as placed. With 25,140 um2 of standard
cells and macros after placement (3,745 um2 of macros), 172.8 by 276.48 um
gives a core of 43,030 um2 less the keep-out (a 55.30 um square) and
58.4% utilization; 173.5 um gave 57.5%. The width is fixed at that value
from RTL freeze on.

The reflection bank is a grid of four rows (one lane group each, lane
group 0 at the south) and ``TAPS`` columns (one tap each), placed by the
floorplan script from x 34.99 to 101.24 um and y 21.60 to 252.64 um. Each
macro stands at the height of the eight lanes that it stores. Columns
stand back to back in pairs (R0 and MY), so that every pin edge faces a
32 um channel and no pin edge faces another macro or the die edge.

The table gives the pin edges. Each bus runs in ascending bit order, south to
north or west to east, with its valid in the middle of its lanes. The
register port takes the west half of the south edge and ends with
``reg_clk``. ``core_clk`` starts the east half at x = 86.7 um, ahead of the
core reset, ``scan_en`` and the scan chains' pin pairs.

=========================  ==============================================
Interface                  Edge
=========================  ==============================================
sym_*                      west
dac_*                      east, below the keep-out
err_*                      north, west of the keep-out
reg_*, clocks, resets      south
scan_*                     south
=========================  ==============================================

Signals route on M1 to M7; M8 and M9 carry the power mesh. Standard-cell
rails run on M1 and M2, and the macros' M4 supply stripes are reached by
straps over the macros. The static drop is at most 3% of the supply on each
rail. M5 is blocked 0.12 um beyond the keep-out, just over half a strap's
width, so that no strap end enters it while the rails of the last full row
below it keep their vias up. The top row's VDD rail east of the keep-out's
west edge lies within M5 spacing of the keep-out and is fed along M1 and M2
from the west.

``core_clk`` is distributed by the tree of section 6.5 from its pin on the
south edge.

The floorplan sets nothing else. The flow gives the placer no region,
group, fence or guide for any unit, so the standard cells lie where the
timing- and routability-driven placer put them (section 9.2). The
arrangement first planned, 32 lane strips stacked south to north with the
base sum, candidates and selection west of the bank, the output stage east
of it and adaptation at the north edge beside the error pins, was not built.

9.2 Standard cells as placed
----------------------------

The table gives, for each unit of the final layout of the base revision,
its cells found by instance name, their area, the box that holds them and
the centroid of their area (``make units`` on the layouts of run e2).
Cells that the layout
repair and the clock tree added carry names of their own and count under
no unit. The ECO revision's report is the same line for line, because its
round only changed the Vt of nine cells (run e2).

==============  ======  ========  ===========================  =============
Unit            Cells   Area um2  Box x0, y0 to x1, y1 (um)    Centroid (um)
==============  ======  ========  ===========================  =============
base sum        48,771  7,883.4   2.3, 2.4 to 148.3, 274.3     55.0, 177.6
taps            13,224  2,338.1   12.3, 4.6 to 146.7, 251.4    76.3, 55.0
reflection sum  14,159  2,244.7   2.3, 2.2 to 148.3, 77.2      63.5, 39.1
selection       13,691  2,197.7   104.5, 77.2 to 170.5, 251.6  150.1, 156.2
candidates      12,081  1,727.1   3.7, 77.8 to 170.5, 274.1    112.2, 157.5
coefficients    7,437   1,157.6   15.6, 2.2 to 170.5, 159.8    145.3, 46.9
output          3,433   539.6     102.4, 20.8 to 170.2, 249.5  130.8, 134.0
adaptation      1,455   365.1     116.5, 2.4 to 170.5, 52.9    157.5, 15.3
input           1,675   352.7     2.3, 6.8 to 103.8, 272.7     7.1, 140.3
register port   252     52.1      11.2, 2.2 to 99.5, 7.8       76.8, 4.2
no unit         39,721  3,651.7   2.3, 2.2 to 170.5, 274.3     87.2, 145.5
==============  ======  ========  ===========================  =============

The boxes are wide because a few cells of each unit stray far. The next
table gives the share of each unit's area in each quarter of the die,
split at x = 86.4 um and y = 138.2 um, from the same run.

==============  =====  =====  =====  =====
Unit            SW %   SE %   NW %   NE %
==============  =====  =====  =====  =====
base sum        24.8   4.2    57.5   13.5
taps            51.7   46.3   1.3    0.7
reflection sum  73.6   26.4   0      0
selection       0      31.9   0      68.1
candidates      6.8    40.7   10.2   42.3
coefficients    0.9    98.3   0      0.8
output          0      50.7   0      49.3
adaptation      0      100    0      0
input           43.1   0.1    56.8   0
==============  =====  =====  =====  =====

The base sum, the largest unit, covers the west half beside the upper three
macro rows. Candidates and selection fill the east half between the bank
and the DAC pins, and the output stage lies east of the bank below the
keep-out (80% of its area within x = 116.6 to 139.9 um and y = 75.7 to
218.0 um). The taps' read registers, aligners and products gather around
the south macro row (98% of their area south of the die's middle) instead
of in the channels beside every macro column, and the reflection sum lies
beside them in the southwest. The coefficient unit and adaptation sit in
the southeast corner. Only the symbol input is where it was planned, in a
strip beside the west pins (80% of its area within x = 2.9 to 13.7 um).

9.3 Ports and their first registers
-----------------------------------

The table gives the Manhattan distance from each connected pin of an
interface to the farthest register of its first stage, in um (``make
units`` on the layouts of run e2, the same in both revisions).

==============  ====  =======  =======  =======
Interface       Pins  Min      Mean     Max
==============  ====  =======  =======  =======
sym_* in        65    2.6      10.3     226.4
dac_* out       257   28.9     61.4     115.4
err_* in        5     239.2    291.5    328.8
reg_* in        34    2.6      60.2     100.8
reg_* out       33    2.5      15.2     37.1
==============  ====  =======  =======  =======

Only five error pins have loads, ``err_valid`` and the signs of lanes 4, 12,
20 and 28, because adaptation correlates those lanes alone (section 4.2).
They lie on the north edge between x = 17.6 and 103.5 um, and the error
stream's first registers lie in adaptation in the southeast corner, so its
path crosses the die from north to south. The longest runs from
``err_valid`` at (58.8, 276.4) um through nine cells to
``u_adapt.word_valid`` at (137.8, 26.6) um, 328.8 um. The input delay of
55% of the period leaves 45% of it for this path, 317 ps at 704.2 ps and
304 ps at 675.6 ps, less 20 ps of uncertainty and the register's setup.
The layout repair buffered the wire, and the error stream meets that
budget in both revisions' sign-off. Its worst setup path at SS runs from
``err_valid`` to the enable of the clock gate ``u_adapt.u_gate_word``,
with +37.4 ps at 704.2 ps (run v2) and +24.6 ps at 675.6 ps (runs e2 and
v2), and the path to ``u_adapt.word_valid`` has +38.8 and +26.0 ps. The
block's worst paths have +31.1 and +5.9 ps. The error path is the
block's worst at TT and FF (+87.3 and +121.8 ps in run e2), because
the error stream's wire delay shrinks less from SS to FF than the logic
of the paths inside the block.

The worst ``sym_*`` pin is ``sym_valid``, which fans out to the input
valid registers, one of them 226.4 um away near the south edge. The other
64 symbol pins lie 6.9 um from their registers on average.

10 Figures of the reference model
=================================

10.1 Window range
-----------------

The reference model computes the function of sections 3 to 5 in integers,
block by block. Every figure below was made by ``python3 model/figures.py``
(seed 7, 512 blocks a run, measured from block 64, 29.5 s on two threads).
The grid holds every pair of C1 from -128 to 128 and C2 from -64 to 64 in
steps of 16 with abs(C1) + 2 abs(C2) <= 128 (73 pairs). Each pair is run with four
reflection sets whose sum of abs(r_t) is 1/8 (none; 8 at 448; 4 at 449 and -4
at 1000; 2, -2, 2 and -2 at 479, 1000, 1500 and 1984). The serial recursion
is computed in floating point. The residual is the value received through
1 + c1 z^-1 + c2 z^-2 + sum r_t z^-D_t, minus the symbol, reduced modulo 8;
the receiver decides the nearest level of the reduced value, with no noise.

The table gives the figures over the whole grid.

==========================  ==============  ==============
Figure                      Function        Serial
==========================  ==============  ==============
Largest departure           128.00 LSB      n/a
RMS departure               8.20 LSB        n/a
Largest residual            33.00 LSB       0.00 LSB
Symbol error rate           1.7e-3          0
==========================  ==============  ==============

The two outputs part as soon as one offset differs, so the departure can
reach the whole modulo range. The residual is what the receiver sees. The
table gives it by abs(C1), over all reflection sets.

=======  ====================  ==================
abs(C1)  Largest residual      Symbol error rate
=======  ====================  ==================
0        17.12 LSB             0
32       20.81 LSB             0
64       21.38 LSB             0
96       26.81 LSB             0
112      22.81 LSB             0
128      33.00 LSB             6.4e-2
=======  ====================  ==================

The candidate form is therefore error-free (noiseless) for abs(c1) up to
0.4375, and at abs(c1) = 0.5 the dropped offset terms use the whole decision
margin of 32 LSB. This is a property of the requested block-parallel form.

The largest window tail over every integer pair of the window range is
0.438 LSB, at C1 = -128 and C2 = 0 (0.188 LSB from the symbol part and
0.250 LSB from the reflection part), against half an LSB.

For c1 = -0.5, c2 = 0, no reflections and every code 3, the function
settles to 2.0, -4.0 repeating and the serial recursion to -3.143, 1.429,
3.714 repeating. The residual is exactly 32 LSB, a tie between +3 and -3.
The plan's review quoted -2.0, 2.0, 3.98 for this case, which is what the
function gives without the rounding of V0.

10.2 Supported region
---------------------

The supported region of release 1.1 (section 4.4) was found by
``model/region.py`` of the release 1.1 sources (``make region_search``, run
f2: 9,309 runs of 1,024 blocks measured from block 64, seeds 7, 8 and 9,
286 million symbols, 14.8 min on four threads). The receiver is the
noiseless one of section 10.1. Every edge is first scanned in steps of 8 and
then found to 1 LSB of C by bisection on all three seeds.

The table gives the largest error-free abs(C1) for each C2, without
reflections, and the residual at that edge. Both signs of C1 give the same
edge within 2 LSB.

======  ==========  ==============  ===========================
C2      abs(C1)     Residual        First error beyond the edge
======  ==========  ==============  ===========================
-64     28          31.78 LSB       29, 1.1e-5
-48     68          31.56 LSB       69, 1.2e-4
-32     85          31.51 LSB       86, 1.1e-4
-16     103         31.98 LSB       104, 1.1e-5
0       126         31.44 LSB       127, 2.7e-3
16      143         31.91 LSB       144, 3.6e-3
32      160         31.75 LSB       161, 2.6e-2
48      176         31.88 LSB       177, 3.3e-2
64      32          31.91 LSB       33, 7.6e-5
======  ==========  ==============  ===========================

Along C1 = 0 the edge is abs(C2) = 89. For C2 of 56 and more the errors
start partway along C1 while small C1 still passes, so the error-free set
is not convex there. Of the simple forms, the diamond abs(C1) + 2 abs(C2)
<= 125 holds 15,751 integer pairs and the largest box (abs(C1) <= 68,
abs(C2) <= 48) 13,289, and the box reaches only 0.27 in c1, so the diamond
is used. It also lies inside the window range of section 3.5.

The reflections shrink the dense edge. The table gives the edge at C2 = 0
for a sum S of abs(R_t), over one, two and four taps of both signs.

=======  ==========  =================
S        abs(C1)     Cost
=======  ==========  =================
0        126         none
8        125         1 LSB
16       125         1 LSB
20       114         12 LSB
24       99          27 LSB
28       77          49 LSB
32       none        errors at C1 = 0
=======  ==========  =================

From S = 16 on, RS can leave its range of [-1, 1) and saturates: at S =
16 only where a tap at -16 meets a sample of -4, or taps summing to 16 meet
samples at the top of their range together, and by 1 LSB (for example
(2048 + 32) >> 6 = 32, clipped to 31). The runs at S = 16, a single tap at
-16 among them, saw no error, and S = 16 is taken with the dense bound of
125. Four taps at -16 see a symbol error rate
of 0.12. On the chosen region the model checked 150 boundary points (step 8
along the edge, every point within 4 LSB of a vertex, all four quadrants)
with ten reflection sets at S = 16 and all three seeds, and 57 interior
points (step 16) with one seed, 156 million symbols, with no error. The
largest residual on the boundary is 31.83 LSB, so the margin at the edge is
0.17 LSB, and the first points beyond it, (126, 0) with S = 16 and S = 17
at C1 = 125, show error rates of 3e-6 to 1e-5. The edge is therefore soft: a longer run
could move it in by an LSB or two.

10.3 Adaptation at the edge
---------------------------

The figure was made by ``model/region_figure.py`` of the release 1.1
sources (``make region_figure``, seed 7, 4,000 blocks, 2.9 s). C1 adapts
from 100 with the noiseless receiver's error signs, toward a channel at
c1 = 0.5 (C1 = 128) beyond the edge, once under release 1.0.1's rule and
once with the hold, and toward a channel at C1 = 115 inside the region
under both rules.

.. image:: figures/region_clamp.png
   :width: 100%

The table gives the coefficient reached and the symbol error rate from
block 2,500 on.

==========  =============  ==========  =================
Channel C1  Rule           C1 reached  Symbol error rate
==========  =============  ==========  =================
128         release 1.0.1  128         5.9e-2
128         release 1.1    125         2.3e-4
115         release 1.0.1  115         0
115         release 1.1    115         0
==========  =============  ==========  =================

Without the hold the precoder follows the channel into the range where it
makes errors of its own. With the hold it stops on the edge. The errors that
remain come from the 3/256 of the channel that is left uncancelled, not
from the precoder, and STATUS.edge shows the condition. Inside the region
the two rules give the same run.
