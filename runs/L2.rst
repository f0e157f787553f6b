.. ===========================================================================
.. L2.rst -- slew repair on the test nets
.. ===========================================================================

==================================
 L2: Slew Repair on the Test Nets
==================================

1 Failure
=========

Sign-off on the layout of L1 failed electrical on slew::

    fail slew/func/SS: 61 pins over; worst u_task_manager.u_bank0.u_gate.u_cell/SE 0.4394 ns (at most 0.32)

The 61 pins are the ``SE`` pins of clock gates and the reset bypass inputs,
all on the ``test_mode`` tree.

2 Cause
=======

Case analysis holds ``test_mode`` and ``scan_en`` in both modes
(FERRET-ISER Specification, section 5.7), and the timer then gives those nets
neither wire estimates nor slew. On the clock tree database ``net578`` read
0.0 fF of wire and 15 ps of slew at the gate, against 15.3 fF and 447 ps once
the case analysis was lifted and the wires estimated again. Timing repair
during the tree had therefore shrunk the net's buffers to ``HB1xp67`` and
``INVx1`` (``rebuffer578`` was a ``BUFx8`` after placement), while the root
gates that the net feeds had moved about 100 um to the clock port.

3 Fix
=====

``flow/held_nets.tcl`` lifts the case analysis on ``scan_en`` and
``test_mode`` in both modes, estimates the wires again, runs
``repair_design`` and reads both SDC files again. ``flow/cts.tcl`` calls it
after the hold rounds, where it found 4 slew violations, resized 5 cells and
added 3 buffers. ``flow/route.tcl`` calls it after the repair at global
route, where it found none, and ``flow/eco.tcl`` after its own repair on
extracted parasitics. Run L2 repeated L1 with this change on the same
netlist, on 2026-12-25 from 05:00 to 05:25 UTC.

4 Before and After
==================

The table compares L1 and L2.

.. table:: Test net slew before and after

   =============================================== ================ ================================
   Figure                                          L1               L2
   =============================================== ================ ================================
   Worst slew at ``u_bank0.u_gate.u_cell/SE`` (ps) 439.4 (sign-off) 128 (flow, case analysis lifted)
   Pins over 320 ps                                61               0
   Sign-off electrical                             fail             13 of 13 pass
   SS setup WNS, flow and sign-off (ps)            +70.9, +73.9     +69.0, +74.3
   FF hold WNS, flow and sign-off (ps)             +11.1, +11.4     +11.7, +11.8
   Router violations                               0                0
   Area (um2)                                      15,180           15,179
   Instances                                       59,448           59,442
   =============================================== ================ ================================

Sign-off ran the same seven checks from 05:03 to 05:21 UTC, and all
passed. The other checks of the whole sign-off, among them drc, lvs, ir and
power, were not run on L2.
