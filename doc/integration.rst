.. ===========================================================================
.. integration.rst -- FERRET-ISER notes for chip integration
.. ===========================================================================

===============================
FERRET-ISER Integration Notes
===============================

1 Block
=======

FERRET-ISER is delivered as one flat hard block, ``ferret_iser``, that serves
one 200 Gb/s port. The adapter uses two instances, one for each port. The
block holds 12 SRAM macros and about 50,000 standard-cell instances. Its
first outline estimate is a die of 181.1 x 150.9 um, with the core 2.16 um
inside it on every side. The outline is fixed at RTL freeze, and the
FERRET-ISER Specification, section 6.2, then gives it.

Signals use M1 to M7 inside the block. M8 and M9 carry the chip's grid over
the block, and the chip routes no signal over it. The SRAM macros are the
kit's ``fakeram_256x64`` and ``fakeregfile_64x64``, which have abstracts and
timing views but no layout. The block's GDS holds them as empty cells at
their placed positions.

Ports, formats and registers are given in the FERRET-ISER Interface
Specification. These notes give what the chip must provide around the block.

2 Edges and Pin Groups
======================

The transport engine abuts the west edge and the command processor lies
across the die to the east. The pin groups are listed below. The south edge
has no pins.

.. table:: Pin groups

   ======== ======================================== ======= ======== ==========
   Edge     Group, in order along the edge           Pins    Layers   Clock
   ======== ======================================== ======= ======== ==========
   West     ``rx_`` receive stream (north end)       299     M4, M6   core_clk
   West     ``tc_`` transport completions            66      M4, M6   core_clk
   West     ``wr_`` work requests                    258     M4, M6   core_clk
   West     ``rs_`` response sends (south end)       331     M4, M6   core_clk
   East     ``cq_`` command queue                    258     M4, M6   core_clk
   East     ``cs_`` command status                   130     M4, M6   core_clk
   North    Scan pairs 0 to 7 (west end)             16      M5, M7   Scan clock
   North    ``axil_`` control port                   106     M5, M7   ctrl_clk
   North    ``test_mode``, ``scan_en``               2       M5, M7   None
   North    Resets and clocks (west of bank 0)       4       M5, M7   None
   North    Scan pairs 8 to 15 (east of bank 0)      16      M5, M7   Scan clock
   ======== ======================================== ======= ======== ==========

The west edge carries 954 pins over its whole length, which uses about 18%
of its M4 and M6 tracks. The transport engine's pins must face them in the
same order. The east pins lie over the 84 um beside the command queue, at
the middle of the east edge. On the north edge every group but the last lies
west of task bank 0, in the order listed.

3 Clocks
========

The block has two clock ports on the north edge. They are listed below.

.. table:: Clock ports

   ========== ============ =========== ===============================================
   Port       Frequency    Period      Requirement
   ========== ============ =========== ===============================================
   core_clk   937.5 MHz    1.06667 ns  From the chip's clock at the port
   ctrl_clk   468.75 MHz   2.13333 ns  Divided from core_clk by the chip, with rising
                                       edges that coincide with every second core_clk
                                       rising edge at the block's ports
   ========== ============ =========== ===============================================

The block treats the two clocks as related synchronous clocks and has no
synchronizer between them. Its constraints assume that the edges coincide
at its ports. Any offset between them at the boundary adds directly to the
skew of the paths between the domains, and the chip's flat timing must cover
it.

The Liberty views carry the block's clock insertion delay in their arcs.
They are written without a driving cell at the clock ports, so the chip's
own clock driver counts once. In shift mode both clock ports carry the same
200 MHz scan clock.

4 Resets
========

The block has one active-low reset for each clock. Their requirements are
listed below.

.. table:: Reset ports

   ============ ============ ==============================================================
   Port         Domain       Requirement
   ============ ============ ==============================================================
   core_rst_n   core_clk     Asserted at any time, released at any time, held low for at
                             least 16 core_clk cycles with both clocks running
   ctrl_rst_n   ctrl_clk     Asserted at any time, released at any time, held low for at
                             least 8 ctrl_clk cycles (16 core_clk cycles) with both clocks
                             running
   ============ ============ ==============================================================

Assertion acts at once. Release is synchronized inside the block and takes
effect two cycles of the domain's clock later. While a domain is in reset no
port of that domain accepts a transfer, and its valid and ready outputs fall
at the assertion itself. The effect of each reset, alone and together, is
given in the FERRET-ISER Interface Specification, section 8.3.

The chip must meet the following rules around the resets.

* The transport engine's ends of ``rx_``, ``wr_``, ``tc_`` and ``rs_`` are
  reset with ``core_rst_n``, that is, whenever ``core_rst_n`` is asserted.
  No packet is then left half sent across a core reset.
* After both resets together the epoch restarts at 0. The command processor
  and the transport engine must discard every earlier command, start and
  work request before both resets are released.
* The epoch wraps after 16 core resets alone. No neighbour may hold work
  from before the last 15 core resets.
* The AXI4-Lite master must be reset with ``ctrl_rst_n``, or drop a
  transaction in progress when it asserts, because the block's ready and
  valid outputs fall at once.

After a core reset alone, late statuses on ``cs_`` and late reports on
``tc_`` carry an old epoch and are dropped by the block, so the command
processor and the transport engine need not be reset with it.

5 Port Budgets, Drivers and Loads
=================================

The block is timed with the external budgets below. They count from the mean
clock arrival at the block's registers of each port, for inputs and outputs
alike.

.. table:: Port budgets and assumed drivers and loads

   ================= ======== ============= ====================== ==========
   Ports             Clock    Outside the   Driver at each input   Load at
                              block                                each output
   ================= ======== ============= ====================== ==========
   West streams      core_clk 427 ps (40%)  ``BUFx4_ASAP7_75t_R``  3 fF
   East streams      core_clk 533 ps (50%)  ``BUFx4_ASAP7_75t_R``  10 fF
   Control port      ctrl_clk 1.07 ns (50%) ``BUFx4_ASAP7_75t_R``  3 fF
   Other ports       None     None          ``BUFx4_ASAP7_75t_R``  3 fF
   ================= ======== ============= ====================== ==========

The other ports are the clocks, the resets and the test ports. In
functional mode ``scan_in`` and ``scan_out`` are timed like the east streams.
In shift mode the scan ports and the data ports of the streams and the
control port are timed with 2.0 ns outside the block, 40% of the shift
period.

An input must arrive at the block's pin within the outside budget of the
clock edge, and the neighbour must capture an output within the same budget,
its setup included. For the east streams the 533 ps include the wire across
the die and its repeaters. The minimum delays are 0, so the neighbours must
hold their outputs to the block until the clock edge at the block's
registers and need no hold time beyond that edge for the block's outputs. A
weaker driver or a larger load than the table gives must be checked in the
chip's timing.

6 Power
=======

The block has one supply pair, VDD and VSS. Its grid runs from the M1 and M2
rails through straps on M5, M6 and M7 to M8 and M9 straps. M8 has one 2 um
strap of each rail along every bump row and midway between rows. M9 has four
interleaved pairs of 2 um VDD and VSS straps centred on every bump column.
Its supply pins lie on those M9 straps.

The package's bumps are expected on one 50 um grid aligned to the block's
origin, with VDD and VSS alternating. A site at (x, y) from the origin
carries VDD when (x + y) / 50 is even, so the origin is a VDD site, and bumps
of the same rail are 70.7 um apart. The chip must place the block in R0 with
its origin on a VDD site of the bump grid. A mirrored copy changes which
sites fall on which straps, and needs its own IR analysis.

The block's IR budget is a static drop of at most 3% per rail at 1.25 times
its full-load power, or 2.4% at full-load power, fed from the bumps over the
block. Drop in the package and in the chip's grid outside the block is not
part of this budget. The chip's grid must meet the block's M8 and M9 straps
at the same 50 um pitch.

7 Hand-off Views
================

The Makefile builds the hand-off views from the final database. They are
listed below. None of them is kept in the repository.

.. table:: Hand-off views

   ============ ================================================================
   View         Content
   ============ ================================================================
   GDS          Layout of the block, with the SRAM macros as empty cells
   LEF          Abstract with the outline, signal pins, supply pins on M9 and
                obstructions
   Liberty      Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
                (0.77 V, 0 C), each written with only its own corner loaded
   Netlist      Final Verilog netlist with the stitched scan chains
   SPEF         Parasitics extracted from the final layout, one file per corner
   SDC          Constraints for each mode, ``func`` and ``shift``
   ============ ================================================================

8 Test Mode
===========

The block has full scan in 16 chains. Chain *i* runs from ``scan_in[i]`` to
``scan_out[i]`` and holds flops of one clock domain only, so no chain needs a
lockup latch. The chain order is in the final netlist. The chip must keep to
the rules below.

* ``test_mode`` and ``scan_en`` are held at 0 in functional operation.
* ``test_mode`` is 1 throughout any scan test. Every clock gate then passes
  the clock, and the reset synchronizers are bypassed, so ``core_rst_n`` and
  ``ctrl_rst_n`` act directly on their domains.
* ``scan_en`` is 1 while shifting. The SRAM clocks pass in test mode and
  their enables follow the chains, so a scan test can write the memories,
  and their contents are not kept across it.
* Shift runs at up to 200 MHz, with the same scan clock on ``core_clk`` and
  ``ctrl_clk``.
* Capture uses the same scan clock with ``scan_en`` at 0 and ``test_mode``
  at 1.

The flops of the two reset synchronizers are outside the chains. The SRAM
macros have no built-in self-test, and scan covers only the logic around
them.
