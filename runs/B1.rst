.. ===========================================================================
.. B1.rst -- SRAM clock pins during the clock tree
.. ===========================================================================

===========================================
 B1: SRAM Clock Pins during the Clock Tree
===========================================

1 Run
=====

Runs B1 to B5 used a test design with the real port list, about 11,000
cells, 2,400 flops, 5 root gates and 7 ``fakeram_256x64`` macros at 51%
utilization. It was built only to settle the tree builder's behaviour and is
not part of the project. The run was made on 2026-12-25 at 03:14 UTC.

Each SRAM group sits behind its wrapper's own clock gate (FERRET-ISER
Specification, section 3.2), and the tree builder treats the macros as sinks
of the register tree below that gate. A common practice disconnects the
macro clock pins before the tree and reconnects them after it, and B1 tried
this against keeping them connected.

2 Result
========

With the pins disconnected the wrapper gates had no load while the tree was
built. After reconnection the macros hung off a weak gate with long wires.
The table gives the offset of the SRAM clock pins from the mean register
arrival at SS.

.. table:: SRAM clock offset from the register mean

   ============= ======================== =================================
   Macros        Kept on their gates (ps) Disconnected and reconnected (ps)
   ============= ======================== =================================
   Task banks    +5.6 to +10.7            +304 to +359
   Command queue +4.4 to +8.3             +388 to +494
   ============= ======================== =================================

3 Decision
==========

The macro clock pins stay on their wrapper gates during the tree, and
``flow/cts.tcl`` reports each macro's offset from the register mean. On the
trial layouts the macros then lay within 5.3 ps of the mean (B6) and at
+0.0 to +10.3 ps with extracted parasitics (B7).

Not checked: the macro offsets of the layouts L1 to L3 are in their clock
reports but were not copied into these records, and sign-off's clocks
check has no item for the macros.
