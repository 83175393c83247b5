=================================================================
Run g1: release 1.1.1, the core reset seen by the register port
=================================================================

1 Cause
=======

The register side of the port (``u_regs``) is cleared only by the
register reset, and its held access is never reset. The core side
(``u_reg_cdc``) took any request that it found high as soon as the core
reset ended. After power-up or a scan shift, with the core reset released
before the register reset, a request left in the register domain was
therefore carried out: a held write of 0x0F01 to CONTROL enabled
adaptation in releases 1.0.1 and 1.1, and other held words armed a commit,
marked a field or set ERR_DELAY.

Release 1.1.1 holds the core's acknowledge high in every cycle of a core
reset, and after it until the request falls:

.. code-block:: verilog

   xfer_ack <= rst | (request_seen & (xfer_ack | reading));

The register side then finishes a held access with one ``reg_ack``
without the core taking it, and accepts no request while the core is in
reset. An access accepted in the first three ``reg_clk`` cycles of a core
reset, before the port sees it, is acknowledged without being carried
out, which changes two rows of the interface specification's section 4.1.
The patch is ``eco/reset/rtl.patch``.

2 Checks before and after the mend
==================================

The four-state reset check (``tests/reset_xcheck_tb.sv``) now also runs a
second copy of the design whose register reset is asserted only after its
core reset has ended, from the all-unknown start, and three starts with a
write held in the register domain (CONTROL 0x0F01, COMMIT 0x7FFF,
ERR_DELAY 0xF) at both core periods. Its closing lines on each release's
RTL:

.. code-block:: text

   1.0.1   XCHECK 56566 checks, 6193 output errors, 0 input rules broken
           XCHECK FAIL
   1.1     XCHECK ... 351 output errors ...
           XCHECK FAIL
   1.1.1   XCHECK 56784 checks, 0 output errors, 0 input rules broken
           XCHECK PASS

On releases 1.0.1 and 1.1 CONTROL read 0x0000_0F01, COMMIT 0x0001_7FFF,
ERR_DELAY 15 and C2 and R_0 to R_3 -1 after both resets, and the second
copy gave unknown reads.

Release 1.1.1's testbench (``eco/reset/tb.patch``) gives the run
``+test=reg_resets +seed=10 +phase=11`` the plusarg
``+core_reset_first``: it starts with the register reset high and the
core reset low, raises a CONTROL write in the core reset, and asserts the
register reset after the core reset ends. On release 1.1's RTL it failed
(``CONTROL after the core reset ended first: read 0x00000f01`` from a
start of zeros, 1,936 sample errors in four states), and on release
1.1.1's RTL it passes.

With the mend, three runs of release 1.1's bench failed on release 1.1.1's
RTL, as the sign-off run of section 4 shows. ``core_resets`` (seeds 7 and
8) held the old table, in which a write raised early in a core reset is
carried out after it. The test now sorts each access by the time at which
it was accepted and holds it to the new rows: acknowledged without being
carried out before the port can see the reset, carried out after the
reset once the port must see it, and either, consistently, in between. On
release 1.1's RTL it fails (``write accepted 3.4 ns into a core reset,
acknowledged after it: CONTROL 0x00000c01, expected 0``). ``region``
(seed 12) expected C1 = 125 after exactly 64 error words, which holds only
at some ``reg_clk`` phases: release 1.1's own bench fails it at 9 of 16
``+phase`` settings, and its reference model then holds C1 = 124. The
test now steps until the model reaches 125 (66 to 70 words) and passes at
all 16 phases. Release 1.1's bench is frozen with that weakness.

3 Layout edit
=============

``eco/reset.tcl`` adds one ``OR2x2_ASAP7_75t_R`` between the acknowledge
register's data net and its D pin on each routed 1.1 revision, with the
core reset from the net of the region logic's reset buffer
(``eco_region_net_reset``, 29.4 um away), the nearest net of that reset's
buffer tree. The gate was legalized at (82.242, 7.560) um with every other
cell locked, three nets were routed again and three fill cells gave way.

=======================  ===============  ===============
Figure                   Base             ECO revision
=======================  ===============  ===============
Period                   704.2 ps         675.6 ps
Flow setup, before       +10.86 ps        +2.21 ps
Flow setup, after        +10.88 ps        +2.21 ps
Flow hold, after         +9.90 ps         +9.79 ps
Router violations        0                0
Cells added              1                1
Run time                 3.1 min          3.3 min
DEF sha256               2fe9a32a...      b61c8a60...
=======================  ===============  ===============

Through the new gate the ECO revision's worst setup path, from
``u_reg_cdc.reading``, has 361.3 ps of slack. Release 1.1.1's synthesized
netlist was proved EQUIVALENT to its RTL (``make equiv_reset_synth``), and
each layout against that netlist by sign-off's ``equiv`` check.

4 Sign-off
==========

``make signoff_r111_eco SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` ran first,
at commit 02f4389, with the testbench of section 2 before the two tests
were held to the new table. Every layout, timing, power and equivalence
check passed, and the three runs failed in ``bench`` and ``gatesim``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 587 s
   PASS  frozen       5 of 5 items passed, 725 s
   FAIL  gatesim      18 of 24 items passed, 1204 s
   PASS  slack        36 of 36 items passed, 1528 s
   PASS  drc          3 of 3 items passed, 1831 s
   SIGNOFF FAIL thp_tributary-eco-r111 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS   0.005935 ns, u_select.entry_state[33]$_DFF_P_/QN to u_output.dac_sample[119]$_DFF_P_/D
   hold/func/FF    0.009509 ns, u_candidates.cand_offset[89]$_DFF_P_/QN to u_candidates.cand_offset[74]$_DFF_P_/SI
   drop/VDD        1.9926 % (at most 3), 13.9 mV at hold67383 (164.511, 221.13)
   drop/VSS        2.1653 % (at most 3), 15.2 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

Once the two tests had been held to the new table (commit 9bbfca0), the
function checks of the ECO configuration ran again with ``--record
--only design,bench,coverage,mutants,gatesim``, on the same layout and
synthesized RTL:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 156 s
   PASS  gatesim      24 of 24 items passed, 725 s
   PASS  mutants      2 of 2 items passed, 1083 s

Coverage is 99.6% of lines (551 of 553) and 99.4% of branches, and 29
of 30 mutants and 16 of 20 control mutants are caught. Of the survivors,
102 (``thp_regs.v:39``, ``~xfer_req`` stuck at 1 in ``accept``) lies in
the changed port: it only loads the held access again from the master's
words while a request is in flight, and the master must hold them then
(interface specification, section 4), so no legal input shows it. The
others (12, 91, 96 and 99) lie outside the port and were not pursued in
this run.

``make signoff_r111_base SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` followed
at commit 9bbfca0 in the same build folder, where every stage up to the
edit was current, and ended in ``SIGNOFF PASS``:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  slack        36 of 36 items passed, 1549 s
   PASS  drc          3 of 3 items passed, 1931 s
   PASS  mutants      2 of 2 items passed, 1954 s
   PASS  ir           2 of 2 items passed, 2413 s
   SIGNOFF PASS thp_tributary-r111: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   setup/func/SS   0.018191 ns, u_coef.block_count[1]$_DFF_P_/QN to u_coef.tap[0].accumulator_refl[11]$_DFF_P_/D
   hold/func/FF    0.009809 ns, u_output.dac_sample[180]$_DFF_P_/QN to u_output.dac_sample[173]$_DFF_P_/SI
   drop/VDD        1.9106 % (at most 3), 13.4 mV at hold67383 (164.511, 221.13)
   drop/VSS        2.0926 % (at most 3), 14.6 mV at taps[2].u_tap.rows[3].u_ram.u_macro (88.42, 238.56)

The project's own checks passed in both revisions: the proof of release
1.1.1's synthesized netlist against its RTL, the SLVT share, the
instances changed, the four-state reset check on release 1.1.1's RTL, the
scan shift through every chain of the final netlist, and the register
files' derates at each revision's period:

.. code-block:: text

   macro_derate: PASS, no negative register file slack at late derates 1.10 and 1.35, core_clk 704.2 ps

5 Results
=========

The table compares release 1.1.1 with release 1.1 (run f4). Figures are
sign-off's, at SS for setup and FF for hold.

================================  ===========  ===========  ===========  ===========
Figure                            Base 1.1     Base 1.1.1   ECO 1.1      ECO 1.1.1
================================  ===========  ===========  ===========  ===========
Setup slack                       +18.2 ps     +18.2 ps     +5.9 ps      +5.9 ps
Hold slack                        +9.8 ps      +9.8 ps      +9.5 ps      +9.5 ps
Drop, VDD and VSS                 1.92, 2.09%  1.91, 2.09%  1.99, 2.17%  1.99, 2.17%
Power at the workload, TT         239.4 mW     239.2 mW     248.0 mW     248.0 mW
Instances changed over 1.0.1      520          521          591          592
SLVT share                        30.4%        30.4%        30.5%        30.5%
Register files at 1.35, read      n/a          +109.4 ps    n/a          +80.8 ps
Four-state reset check            fails        passes       fails        passes
================================  ===========  ===========  ===========  ===========

Release 1.1's sign-off did not run the derate check on its revisions, so
its figures are missing; on release 1.1's final databases the check gives
the same slacks as on release 1.1.1's. The whole sign-off of the ECO
revision with the final testbench was not run in this record: its layout
checks come from the first run and its function checks from the second,
both on the same layout.
