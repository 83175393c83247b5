==================================================
thp_tributary: ports, registers and register port
==================================================

1 Ports
=======

The block has the ports below. Inputs are driven by ``BUFx2_ASAP7_75t_L``;
the DAC outputs carry 12 fF and the other outputs 4 fF. Budgets are
counted from the mean clock arrival at the port registers.

=================  ====  =====  =========  ==================================================
Port               Dir   Bits   Clock      Function
=================  ====  =====  =========  ==================================================
core_clk           in    1      n/a        core clock
core_rst_n         in    1      async      core reset, active low
sym_valid          in    1      core_clk   a block of symbols is presented, else a gap
sym_level          in    64     core_clk   2-bit code of lane i in bits 2i+1:2i
dac_valid          out   1      core_clk   a block of samples is presented, else zero
dac_sample         out   256    core_clk   sample of lane i in bits 8i+7:8i
err_valid          in    1      core_clk   an error word is presented
err_sign           in    32     core_clk   error sign of lane i in bit i, 1 = negative
reg_clk            in    1      n/a        register clock
reg_rst_n          in    1      async      register port reset, active low
reg_req            in    1      reg_clk    access request, held until reg_ack
reg_write          in    1      reg_clk    1 = write, 0 = read
reg_addr           in    16     reg_clk    register address (32-bit words)
reg_wdata          in    32     reg_clk    write data
reg_ack            out   1      reg_clk    access done, high for one cycle
reg_rdata          out   32     reg_clk    read data, valid with reg_ack
scan_en            in    1      n/a        scan shift enable
scan_in            in    64     n/a        scan chain inputs
scan_out           out   64     n/a        scan chain outputs
=================  ====  =====  =========  ==================================================

The table gives the timing budgets of the functional mode. In the scan
shift mode every port has 40% of the 10 ns period.

==============  ===========================  ===========================
Interface       Base (704.2 ps)              ECO (675.6 ps)
==============  ===========================  ===========================
sym_*           input delay 282 ps (40%)     input delay 270 ps
dac_*           output delay 317 ps (45%)    output delay 304 ps
err_*           input delay 387 ps (55%)     input delay 372 ps
reg_*           2.0 ns in and out            2.0 ns in and out
==============  ===========================  ===========================

2 Data interfaces
=================

The first block after a core reset is the one presented in the first cycle
in which ``sym_valid`` is high (section 5 gives the earliest cycle). From
then on the core takes a block in every cycle. A cycle in which
``sym_valid`` is low is a gap, which the core sends as a block of zero
samples and writes to its history as such, and the block after a gap starts
its dense feedback afresh (design specification, section 5.1). There is no
back-pressure, and gaps of any length are allowed.

Each block leaves on ``dac_sample`` exactly LATENCY core cycles after it is
presented, in order, with ``dac_valid`` high for a block of symbols and low
for a gap. LATENCY is given in section 6. ``dac_sample`` is zero whenever
``dac_valid`` is low, gaps and the time before the first block included.

An error word is accepted in each cycle in which ``err_valid`` is high and
the core is out of reset (section 4 of the design specification). Words
may come in any cycle; a word whose block was not on ``dac_sample`` E
cycles earlier is ignored.

3 Registers
===========

Registers are 32 bits wide at word addresses. Unused bits read as zero and
are ignored on write. A read of an unmapped address returns zero, a write
to it is ignored, and both are acknowledged. The table lists the map; t is
the tap number, 0 to TAPS - 1.

=============  ============  ======  ============================================================
Address        Name          Access  Content
=============  ============  ======  ============================================================
0x0000         ID            RO      0x5448_0001 in release 1.0.1, 0x5448_0101 in releases 1.1 to 1.1.2
0x0001         CONTROL       RW      bit 0: adapt C1 and C2; bit 8 + t: adapt R_t
0x0002         ERR_DELAY     RW      bits 3:0: error latency E = 8 + value core cycles
0x0003         STATUS        RW1C    bit 0: late commit (write 1 to clear); bit 1: commit armed
                                     (RO); bit 2: history filled, 64 blocks since reset (RO);
                                     bit 3: commit refused (write 1 to clear); bit 4: edge, the
                                     coefficients in use on or beyond the edge of the supported
                                     region (RO, from release 1.1)
0x0004         BLOCK_COUNT   RO      bits 15:0: count b of the next block, the number of blocks taken
                                     since the core reset, gap blocks included, modulo 65,536
0x0005         COMMIT        RW      write: bits 15:0 = N, arms a commit unless one is armed;
                                     read: bits 15:0 = N of the last armed commit, bit 16 = armed
0x0010         C1            RW      bits 8:0; write to shadow, read the value in use
0x0011         C2            RW      bits 8:0; as C1
0x0020 + t     R_t           RW      bits 4:0; as C1
0x0030 + t     D_t           RW      bits 10:0; as C1, 448 to 1,984, saturated on write
=============  ============  ======  ============================================================

Reads of C1, C2 and R_t return the value in use, sign-extended to 32 bits.
Reads of D_t return the delay in use. CONTROL and ERR_DELAY act directly;
an error word accepted within four cycles of their write is treated under
either the old or the new setting.

4 Register port protocol
========================

All register port signals are sampled at the rising edge of ``reg_clk``.

1. The master drives ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``, and holds all four until it samples ``reg_ack`` high or the
   register reset is asserted. ``reg_req`` must be low while ``reg_rst_n`` is
   low.
2. A request is accepted at an edge at which ``reg_req`` is high, the port is
   idle and the register domain is out of reset.
3. The access is carried out in the core. ``reg_ack`` is then high for
   exactly one cycle, and ``reg_rdata`` holds the read data (zero for a write)
   from that cycle until the next acknowledge, or until a register reset
   acts, which clears it to zero.
4. The port is idle again from the second edge after the one that raised
   ``reg_ack``. A request that is still high at that edge is a new request.

An access takes at most 12 ``reg_clk`` cycles from acceptance to
acknowledge while the core is out of reset. While the core is in reset it
holds its side of the handshake in the acknowledge state. The port sees
that within three ``reg_clk`` cycles and then accepts no request, and an
access that it holds is acknowledged without being carried out, with the
reset value of its register as read data. This needs the ``reg_clk``
period to be at least five ``core_clk`` periods, which the rated clocks
give (5.68 at 704.2 ps).

4.1 Accesses that meet a reset
------------------------------

The table gives the outcome wherever an access meets a reset of either
domain. In every case an accepted request gets at most one ``reg_ack``, and
no access is carried out twice. A register reset acts once its
synchronizer has passed it, at the second or third rising edge of
``reg_clk`` after ``reg_rst_n`` falls. A ``reg_ack`` that falls due before
then still appears, and that access is complete. A master that held
``reg_req`` high through a register reset would make a new request after
it, and a cancelled write could then be carried out twice, which is why
``reg_req`` must be low during the reset.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
Core reset before the core took the access,     Acknowledged once, not carried out. A read
the request accepted before the port sees the   returns the register's reset value and a
reset (up to three ``reg_clk`` cycles into it)  write returns zero.
Request while the port sees the core in reset   Not accepted until the port sees the core's
                                                acknowledge fall, within four ``reg_clk``
                                                cycles after the core reset ends; then carried
                                                out once and acknowledged.
Core reset after the access was carried out,    Acknowledged once, with the read data as
before the acknowledge                          carried out. A written value is then cleared
                                                by the reset.
Request while the register domain is in reset   Not accepted.
Register reset acting before the acknowledge    Cancelled: no ``reg_ack``. The access is carried
                                                out once or not at all, depending on whether the
                                                core had taken it; the order is free. The master
                                                drops ``reg_req`` and may request again once
                                                ``reg_rst_n`` is high.
First edge after the register reset ends        A request is accepted as soon as any withdrawn
                                                access has finished in the core.
Both resets together: the register reset acts   Cancelled: no ``reg_ack`` once the register
while the core is in reset                      reset acts. The access is not carried out after
                                                the core reset, and a value that it wrote
                                                before the core reset is cleared by it.
==============================================  ===============================================

After power-up and after a scan shift the handshake can hold any state.
Both resets at their minimum lengths, in either order or overlapping,
leave every register at its reset value and carry out no access. A
``reg_ack`` without a request can appear until the register reset acts,
and never after it.

4.2 Requests that meet on one field
-----------------------------------

The table gives the outcome where requests can meet on one register or
coefficient.

================================================  =============================================
Case                                              Outcome
================================================  =============================================
Shadow write and adaptation step on one field     Independent: the step changes the value in
                                                  use, the write changes the shadow.
Commit and adaptation step at one edge            The committed value is taken; the step is
                                                  dropped for that field only.
Steps of one error word that would leave the       The steps that move their coefficient away
supported region                                  from zero are not applied (release 1.1),
                                                  judged on the values after all of the
                                                  word's steps (design specification, section
                                                  4.4); the accumulator keeps its value,
                                                  fraction bits included.
Commit and a held step at one edge                The committed value is taken. The steps of
                                                  the other fields are judged on the values
                                                  that the steps alone would give, without
                                                  the commit.
Write and commit of a value outside the region    Used as written; STATUS.edge reads 1 and
                                                  adaptation moves the value only toward the
                                                  region.
Adaptation on after a value outside the region    While the values after a word's steps lie
                                                  outside, its steps away from zero are held
                                                  and its steps toward zero are applied.
Commit and a read of the same field               The read returns the old or the new value;
                                                  the order is free.
Two writes of one field before a commit write     The last value is committed.
Shadow write while a commit is armed              Kept, and marked for the next commit write.
COMMIT written while a commit is armed            Refused: the armed commit keeps its N and
                                                  fields, and STATUS.refused is set.
COMMIT written at the edge at which one applies   Refused, as above.
Delay change while the tap is in use              The tap is masked in the first block under
                                                  the new delay.
Read of BLOCK_COUNT during traffic                A count from within the access; the order is
                                                  free.
================================================  =============================================

5 Resets
========

``core_rst_n`` must be low for at least 48 ``core_clk`` cycles and
``reg_rst_n`` for at least 8 ``reg_clk`` cycles. The design specification,
section 6.2, gives what each reset clears.

``sym_valid`` must be low at the first four rising edges of ``core_clk``
after ``core_rst_n`` rises. The core's reset synchronizer releases at the
second or the third of those edges, depending on how it resolves, so an
earlier block could be lost in one tributary and not in another.
``reg_req`` must be low while ``reg_rst_n`` is low.

6 Latency
=========

A block presented with ``sym_valid`` high in cycle t leaves with
``dac_valid`` high in cycle t + 20. A gap in cycle t, after the first block,
leaves as zero samples with ``dac_valid`` low in cycle t + 20.

``reg_ack`` is sampled high at the fourth or fifth rising edge of
``reg_clk`` after the one that accepted the request, depending on the phase
of the clocks. The limit is the 12 cycles of section 4.
