..
   ============================================================================
   004-signoff-full1.rst
   First whole sign-off run on the routed layout
   ============================================================================

==================================
004 Sign-off of run 003
==================================

1 Run
=====

``make signoff SIGNOFF_OUT=build/signoff/full1 SIGNOFF_JOBS=3`` rebuilt
nothing (the layout of run 003 was current) and ran the whole sign-off
command on it, alone on the machine apart from other users' jobs.

2 Verdict
=========

The run gave no verdict line. It was stopped after 96 minutes, with every
group reported but the constraint audit of the timing group (sdc,
constrained, exceptions and clocks), which had spent 50 minutes on the
functional mode and was starting on the shift mode. Stopping it freed the
machine for the layout of run 005. The own scripts that ``make signoff``
calls after the command did not run in this make, and clock-report and
slvt-check were run on their own (run 005).

The checks that failed are listed in the following table with their
figures and the part of the project that they point to.

==========  =========================================================  ========================
Check       Figure                                                     Points to
==========  =========================================================  ========================
structure   2 constant outputs (cfg_bresp[0], cfg_rresp[0]) and 22     RTL or [[allow]]
            unread inputs (cfg_araddr[1:0], cfg_awaddr[1:0],
            cfg_wdata[31:16], cfg_wstrb[3:2]) not listed
crossings   2,672 crossings from the three resets with no              sign-off config
            [[crossing]] entry
bench       test=stream: write 17c accepted at edge 1994, due at 2000  testbench or RTL
gatesim     the same test on the synthesized and the final netlist     testbench or RTL
mutants     error: the bench does not pass on the RTL                  testbench or RTL
coverage    error: the bench does not pass on the RTL                  testbench or RTL
rtl         561 of 20,759 registers differ in u_ingress.u_queue,       synthesis or [[retimed]]
            which equivalence checking proves
electrical  slew 269 ps against 70 on 544 pins at SS, all on           layout flow (run 005)
            scan_en, and 246 ports without a buffer
ir          VDD 20.6 % (144 mV) at u_track.g_line_macro[0], VSS        supply grid
            21.8 % (152 mV) at u_track.g_tap_macro[1], against 2 %
==========  =========================================================  ========================

These passed: lock, size, design, placement, grid, macros, routing (6 of
6), drc (3 of 3, with 98,669 markers in 14 rules that stock blocks also
break), lvs (7 of 7), equiv (6 of 6), parasitics, corners, slack (42 of
42) and power.

3 Causes and fixes
==================

The slew misses all lie on the scan enable net. The functional SDC holds
scan_en at 0, so repair_design and buffer_ports never saw that net, and it
reached 20,900 scan and clock gate enable pins with 269 ps of slew at the
slow corner. The same cause left 246 ports without a buffer. The clock tree
stage now lets scan_en and scan_mode free for port buffering and one
design repair, then holds them again (run 005).

Timing itself passed: all 42 slack items, setup at the slow corner and
hold at every corner in both modes, on sign-off's own extraction. Routing,
placement, grid, LVS and the macro checks passed too. The 11 router markers
between abutting macros (run 003) are not counted by sign-off's router
check.

4 Unchecked
===========

The constraint audit (sdc, constrained, exceptions, clocks) has no result
from this run. The DRC deck ran on 105 of the die's 522 windows. The
scan shift simulation and the four-state check were not run here. The
fakeram and fakeregfile views are typical only, so every path through a
macro, the power and the IR drop are estimates.
