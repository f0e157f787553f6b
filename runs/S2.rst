.. ===========================================================================
.. S2.rst -- first whole sign-off
.. ===========================================================================

==========================
 S2: First Whole Sign-off
==========================

1 Run
=====

The whole sign-off ran on 2026-12-25 from about 05:40 to 05:58 UTC, on the
layout of L3 (commit dd78be8), the RTL of commit 098c5e9 and the testbench as
later committed in b363b90. It ended::

    SIGNOFF FAIL ferret_iser (not signed off): 24 passed; failed: mutants, rtl, structure, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks that passed, with their main figures, are listed below.

.. table:: Checks passed in S2

   ======== =========================================================== ==============
   Check    Result                                                      Limit
   ======== =========================================================== ==============
   slack    42 of 42; setup +27.1 ps (func, SS), hold +8.9 ps (FF)      at least 0
   clocks   13 of 13; port skew 15.7 ps, clock slew 39.1 ps at TT       53.3 ps, 60 ps
   ir       VDD 0.78% (5.43 mV), VSS 0.85% (5.92 mV)                    2.4%
   power    19.16 mW at TT on ``workload_full``, 100% of pins annotated \-
   lvs      7 of 7; no short, none of 61,695 nets open                  \-
   gatesim  20 of 20; ten runs on the synthesized and final netlists    \-
   coverage lines 99.2%, branches 98.1%                                 90%
   equiv    6 of 6; final netlist equal to the synthesized one          \-
   bench    14 of 14; 200 commands and 1,000 work requests per          125, 1,000, 9
            1,000 cycles, latency 7 cycles
   routing  6 of 6; 0 router violations                                 \-
   ======== =========================================================== ==============

Lock, size, design, crossings, placement, grid, macros, electrical,
parasitics, corners, constrained, exceptions, sdc and goals passed as well.

2 Failed Checks
===============

The drc check failed on one rule::

    FAIL  drc          3 of 4 items passed, 693 s
            fail rule/M9.W.5: 6 of 'Max. width of M9 : 2000nm' at (95.50, 79.92) in ferret_iser, (104.50, 79.92) in ferret_iser, (45.50, 79.92) in ferret_iser and 3 more; stock blocks have none
            note: the deck ran on 64 of the die's 320 windows; --seed draws others

Grid C of run R5 drew the M9 metal of each rail under a bump column as one
strap 8 um wide, and the deck allows at most 2 um. The markers lie on the
strap centres. The flow and sign-off's grid check had passed it.

The structure check failed on two lists::

    FAIL  structure    4 of 6 items passed, 32 s
            fail constant_output: 198 constant outputs not listed under [[allow]] what = "constant_output": axil_bresp[0], axil_rresp[0], axil_rresp[1], cq_tdata[1], cq_tdata[23] and 193 more
            fail unread_input: 101 unread inputs not listed under [[allow]] what = "unread_input": axil_araddr[0], axil_araddr[1], axil_awaddr[0], axil_awaddr[1], axil_wstrb[0] and 96 more

The 198 outputs are fixed header and reserved fields driven from tie cells,
and the 101 inputs are address low bits, write strobes, reserved fields and
the work request sequence number of a completion. The lists had been left
out until RTL freeze, because a listed name that matches nothing fails.

The rtl check could not run::

    ERROR rtl          0 of 1 items passed, 465 s

Its flat read of the RTL was stopped at the check's time limit with no
output. Run alone it takes about ten minutes and 14 GB. The check's
plain Verilog reader then stopped at ``rtl/slot_finder.sv`` line 21 on
SystemVerilog syntax.

The mutants check failed on the whole draw and passed on the control draw::

    FAIL  mutants      1 of 2 items passed, 853 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The control draw caught 15 of 20 (75%, at least 70%). Record S1 lists the
survivors and the tests that they need.

3 Fixes
=======

Three fixes followed, and the mutants wait for better tests.

- ``flow/floorplan.tcl`` draws the 8 um of M9 metal of each rail under a
  bump column as four straps of 2 um, interleaved with the other rail's at
  1 um gaps, 23 um across and kept inside the core. The IR source points
  moved with them, and the sign-off configuration took the new points.
- The sign-off configuration lists the 198 constant outputs and the 101
  unread inputs under ``[[allow]]``, in groups, each with its reason.
- The sign-off configuration sets ``patience = 4``, which multiplies every
  time-out of the command by four, with the reason beside it.

The table gives the changes against the configuration of S2.

.. table:: Changes after S2

   =================================== ========================= =========================
   Item                                S2                        After the fixes
   =================================== ========================= =========================
   M9 metal of a rail at a bump column one strap, 8 um           four straps of 2 um
   VDD source points, x (um)           3.773, 45.5, 95.5, 145.5  3.160, 51.5, 101.5, 151.5
   VSS source points, x (um)           7.999, 54.5, 104.5, 154.5 6.160, 48.5, 98.5, 148.5
   Constant outputs listed             0 of 198                  198, in 4 groups
   Unread inputs listed                0 of 101                  101, in 3 groups
   ``patience``                        not set                   4
   Mutants caught                      25 of 30                  awaits better tests
   =================================== ========================= =========================

4 Not Checked
=============

No sign-off run has checked these fixes yet. The DRC and the drop of the
grid with 2 um straps, and the structure and rtl checks under the new
configuration, are therefore not known. S2 itself left these points open:

- The DRC deck ran on 64 of the die's 320 windows. 52,436 markers in 15
  rules that stock blocks also break were not judged.
- ASAP7 has no LVS deck. The check traced the GDS's metal and vias to the
  cells' pins and extracted no device, and the macros were black boxes taken
  as their LEF pins.
- The macros have typical-only timing views, so every path that touches
  them is an estimate. The worst setup path, a session register file read
  to its own write, is one of them.
- Macro power is only what Liberty and the configuration state, so the power
  and the IR drop are estimates. The activity comes from a run without cell
  delays, which leaves glitch power out.
- The crossings check took ``core_rst_n`` as listed with a reason and did not
  verify it, and it did not search the shift mode.
- The equiv check compared the netlists only with ``scan_en`` and
  ``test_mode`` at 0, and left the 16 ``scan_out`` bits out.
- The kit has no antenna rules.
