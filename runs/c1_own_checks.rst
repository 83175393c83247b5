===================================
Record c1: the project's own checks
===================================

1 Checks seen to fail
=====================

Each check that the project writes was run once on a bad input and failed
there. The table lists the input and what the check reported.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Check
     - Bad input
     - Outcome
   * - ``scripts/check_floorplan.py``
     - placed DEF with one macro of tap 3 turned to R0 and one cell moved
       to (180, 300) um, inside the keep-out; a missing DEF
     - FAIL on macro orientation and on keep-out cells, exit 1; exit 1
   * - ``scripts/check_floorplan.py``, scan chains
     - the global-placement DEF, written before the chains are stitched; a
       copy of the placed DEF in which the ``scan_in[63]`` chain ends on
       ``u_reg_reset.first``
     - ``not stitched: 18178 scan flops, no chain from 64 scan inputs``,
       exit 1; ``scan_in[63]: ends on the synchronizer stage
       u_reg_reset.first$_DFF_P_``, exit 1
   * - ``scripts/macro_derate.tcl`` (``make derate``)
     - the routed ECO stage of release 1.0.1's base timed at 580 ps; a
       parasitics file that does not exist
     - ``FAIL read setup slack -14.8 ps at late derate 1.35, core_clk
       580.0 ps``, exit 1; ``FAIL no parasitics at ...``, exit 1
   * - ``flow/place.tcl``
     - ``SCAN_STITCH_TCL`` naming a missing file
     - stops after global placement with ``no scan stitch script at
       ...``, exit 1
   * - ``scripts/slvt_share.py``
     - netlist with 49.9% SLVT cells
     - fail, exit 1
   * - ``scripts/scan_shift.py`` (scan shift simulation)
     - netlist with one scan input rewired
     - the shifted pattern differs, fail
   * - ``flow/scan_insert.tcl``
     - netlist holding a DFFHQx4, which has no scan twin
     - stops with an error
   * - ``flow/scan_stitch.tcl``
     - a chain ending on a synchronizer's first stage
     - stops with an error (a real fault of an early version, fixed)
   * - testbench
     - reference with RS rounded by 31 instead of 32; adaptation step one
       edge late; commit one block late; no mask on a delay change; error
       word off by one cycle; step not dropped at a commit
     - each caught with its block, lane, expected and actual value
   * - ``tests/reset_xcheck_tb.sv`` (``make xcheck``), first version
     - the same sequence with the first core reset left out
     - 324 of 789 checks unknown, XCHECK FAIL, exit 1
   * - ``tests/reset_xcheck_tb.sv`` (``make xcheck``), kept to the
       interface's input rules (run v2)
     - a copy of the RTL in a scratch folder with the reset of ``reg_ack``
       taken out of ``thp_regs.v`` (``make xcheck XCHECK_RTL=...``); a
       stimulus that raises ``sym_valid`` at the fourth ``core_clk`` edge
       after ``core_rst_n`` rises
     - 4 output errors (``reg_ack with no open request``), XCHECK FAIL,
       exit 2; the input-rule assertion fires (``sym_valid high at rising
       edge 4 of core_clk after core_rst_n rose``), XCHECK FAIL
   * - ``scripts/unit_report.tcl`` (``make units``)
     - a DEF with its COMPONENTS section deleted; a unit list with
       ``u_output*`` changed to ``u_outputs*``
     - ``units: no components in ...``, exit 2 (the first version stopped
       on the DEF reader's parser error instead, and was fixed); ``pattern
       u_outputs* of unit output matches no cell``, exit 2
   * - ``model/test_model.py``
     - V0 without its rounding; RS rounded by 31
     - the O1 and vector tests fail

2 Not yet seen to fail
======================

The register-port guard that waits for the core's acknowledge to fall after
a register reset was not caught when removed in a unit test, because at
these clock ratios the old acknowledge falls in time anyway.
