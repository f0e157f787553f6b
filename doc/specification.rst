.. ===========================================================================
.. specification.rst -- FERRET-ISER block specification and plan
.. ===========================================================================

==========================
FERRET-ISER Specification
==========================

1 Design
========

FERRET-ISER is the iSER target datapath engine for one 200 Gb/s port of the
storage array adapter. The adapter has two such ports, each with its own
instance of the block. The block receives SCSI Command PDUs from the
transport engine as RDMA Send payloads, checks each command against the
command window of its session, allocates one of 512 task slots and passes a
command descriptor to the array's command processor. The command processor
answers with a start or a final status. A started task is split into RDMA
Write or RDMA Read work requests of at most 4 KB, and the SCSI Response
follows in a Send with Invalidate once the last work request of the task has
completed.

Every port, field and register, and the outcome wherever two requests meet on
one resource, is given in the FERRET-ISER Interface Specification. This
document does not repeat those rules. It gives the structure of the block,
its memories, clocks and resets, and the budgets from which the layout is
built.

The block is one flat level, ``ferret_iser``, in the ASAP7 kit. It holds 12
SRAM macros and about 50,000 standard-cell instances. The core clock of
937.5 MHz is 1.2 times the rate of a 200 Gb/s line on a 256-bit bus
(781.25 MHz), which leaves room for header beats. At 256 bytes a command the
line carries 97.7 million commands a second, one every 9.6 core cycles, so
the designed rate of one command every 8 cycles has 20% in hand.

2 Units and Pipeline
====================

2.1 Units
---------

Each unit is one module, or a small group of modules, of the RTL. The units
are listed below.

.. table:: Units

   ======================= ====================== ========== ==========================================
   Unit                    Module                 Clock      Function
   ======================= ====================== ========== ==========================================
   Receive parser          ``rx_parser``          core_clk   Assembles the 28-byte iSER header and the
                                                             48-byte BHS from three beats, checks
                                                             them and emits one command record
   Sequence window         ``seq_window``         core_clk   Session table of 64 sessions, one
                                                             read-modify-write update a cycle with
                                                             bypass
   Task manager            ``task_manager``       core_clk   Free bitmap of 512 slots with a pipelined
                                                             find-first allocator, slot state, context
                                                             writes and reads on two banks
   Transfer segmenter      ``segmenter``          core_clk   Splits a started task into work requests
                                                             of at most 4 KB, one every two cycles
   Work request arbiter    ``wr_arbiter``         core_clk   Merges the segmenters onto ``wr_``, one
                                                             descriptor a cycle
   Response builder        ``response_builder``   core_clk   Matches ``tc_`` reports and final
                                                             statuses to slots, reads the context and
                                                             then the session, sends the response
   Command queue           ``command_queue``      core_clk   256 descriptors in single-port SRAM with
                                                             an output prefetch register, and the
                                                             pending notices
   Control port            ``control_regs``       ctrl_clk   AXI4-Lite slave, staging and read-back
                                                             registers, session operations, counters
   Clock and reset control ``clock_control``      both       Root clock gates and their enable flops,
                                                             reset synchronizers, phase signal, epoch,
                                                             test-mode bypasses
   ======================= ====================== ========== ==========================================

The parameter ``SEGMENTERS`` sets the number of segmenters. It is 4. The
trial syntheses gave 44,109 cells with 2 segmenters, 46,503 with 3 and
48,938 with 4, and 4 comes nearest to the planned 50,000. Each segmenter
adds half a work request a cycle, so two already reach one work request a
cycle, and one alone cannot and is not used.

2.2 Flow of a task
------------------

A command takes three beats on ``rx_``. The parser checks the packet, and the
window check reads and updates the session in ``seq_window``. An accepted
command gets the lowest free slot, its context is written to the bank that
slot bit 0 selects, and its descriptor is written to the command queue and
leaves on ``cq_``.

The command processor answers on ``cs_``. A start carries the buffer handle
and goes to a segmenter, which reads the task context and issues work
requests on ``wr_``. A final status goes straight to the response builder, so
every allocated slot gets exactly one response.

The transport engine reports the last work request of every task and every
work request that fails or is flushed. The report of the last work request
ends the task. The response builder reads the task context, then makes the
session update, and sends the three-beat response on ``rs_``. A started task
also gets a transfer-done notice on ``cq_``. The slot is freed once its
response has been sent and, for a started task, its notice has been taken.

The cycle-level schedule of each unit, its stalls and bypasses, and the count
of the completion-to-response latency are given in the FERRET-ISER Units and
Pipeline document.

2.3 Task context and slot state
-------------------------------

The task context is written once, at allocation. Its fields are listed below.

.. table:: Task context word (192 bits)

   ============ ============= ==============================================
   Bits         Field         Content
   ============ ============= ==============================================
   [31:0]       itt           Initiator task tag
   [63:32]      stag          Read or write STag of the command
   [127:64]     raddr         Remote base offset
   [151:128]    edtl          Expected data transfer length (up to 16 MB)
   [157:152]    session       Session index
   [158]        write         1 for a write command
   [159]        nodata        1 for a no-data command
   [191:160]    -             Reserved, written as 0
   ============ ============= ==============================================

Progress is not kept in the context. It travels with the task in the
registers of its segmenter and in the segmenter's start queue, together with
the buffer handle. A segmenter holds its current task and the next one in
registers and loads the next task's context during the current burst. It
issues at most 16 work requests of one task and then turns to the next task
if one is waiting, and the unfinished task goes back to its start queue with
its progress. No
context word is ever written after allocation, so a read of a slot can never
race a write-back to it.

The state of each slot is held in flops, one bit per slot for each flag
below. Every flag is cleared when the slot is freed and by a core reset.

.. table:: Per-slot state flags

   ============ =========================================================
   Flag         Set when
   ============ =========================================================
   busy         The slot is allocated
   nodata       The command has EDTL = 0
   started      A start is taken for the slot
   answered     A final status, or the report of the last work request,
                is taken
   failed       A report with error is taken
   notice       A transfer-done notice is pending, with its error bit
   ============ =========================================================

2.4 Session update
------------------

The session table has one update a cycle, shared by the window check, the
response and the control operations, in the order given in the FERRET-ISER
Interface Specification, section 8.1. The read is issued in cycle N, the
data returns in N+1, and the new state is computed and written in N+1. A
request in N+1 to the same session takes the entry just written through a
bypass. The update is fixed at one cycle, and its budget is derived in
section 5.6.

A response raises its session's MaxCmdSN by one in the same update in which
it takes StatSN, so the response carries the raised MaxCmdSN and the next
window check on that session sees it. The 64 open flags and 64 closing flags
are flops with reset, and a session open writes the whole table entry.

2.5 Rates
---------

The block takes one new command every 8 cycles and issues one work request
every cycle, sustained. By Little's law, 512 slots at one command every 8
cycles hold the full rate while the average task turns around within
512 x 8 = 4,096 cycles.

Each command makes three accesses to one task bank (the context write, the
segmenter's read and the response builder's read). Each bank therefore has
3 accesses in 16 cycles at the full rate, 19% of its cycles. The command
queue has one write and one read for each command, 2 accesses in 8 cycles.
Both single-port memories have ample room for their rates.

3 Memories
==========

3.1 Organization
----------------

The block holds three memories in 12 macros, as listed below.

.. table:: Memories

   ============== ========== ================================ ============================
   Memory         Words x    Macros                           Arrangement
                  bits
   ============== ========== ================================ ============================
   Task contexts  512 x 192  6 x ``fakeram_256x64``           Bank = slot[0], 3 macros
                             (16.72 x 42.0 um, single port)   wide per bank
   Command queue  256 x 256  4 x ``fakeram_256x64``           4 macros wide
   Session state  64 x 128   2 x ``fakeregfile_64x64``        RF0 = {MaxCmdSN, ExpCmdSN},
                             (8.36 x 28.0 um, one read and    RF1 = {outstanding count,
                             one write port)                  StatSN}
   ============== ========== ================================ ============================

The macro area is 10 x 702.24 + 2 x 234.08 = 7,490.6 um2.

3.2 Wrappers, access and clock gating
-------------------------------------

Every macro is instantiated through a wrapper. The wrapper holds the macro's
own clock gate, whose enable is the access enable, so the macro's clock pin
toggles only in a cycle with an access. The chip enable, read enable and
write enable are driven only on an access. No SRAM is therefore enabled or
clocked in an idle cycle. In test mode the wrapper's gate passes the clock,
and the enables follow whatever the chains hold, so a scan test can write
the memories and their contents are not kept across it.

Each macro type has its own behavioural model in the project, because the
kit's model of the register file has the wrong ports. The clock pins of the
macros are balanced with the registers that they exchange data with, and are
not placed on a separate macro tree.

3.3 Timing view
---------------

The macros have one typical view only. It gives a clock-to-output of 218 ps
and setup and hold of 50 ps, the same at every corner. Timing at the macros
carries the 10% derate that applies to typical-only views, which makes the
clock-to-output 240 ps and the setup and hold 55 ps. Every figure that rests
on these views is an estimate: slack on paths to and from the macros, hold
repair at their inputs, the session update budget of section 5.6 and the
SRAM power of section 3.4.

The view gives the same 55 ps of hold at the fast corner, where the cells
driving the macros are fastest, so the macro inputs need delay cells there.
The channels of section 6.5 leave room for them.

3.4 Power by access rate
------------------------

The macros' Liberty charges 1.345 pJ for each clock edge, so one access costs
2 x 1.345 = 2.69 pJ. A clock pin that toggles every cycle at 937.5 MHz
therefore draws 2.52 mW, which is the estimate of 2.5 mW for an SRAM accessed
every cycle. Because the wrappers gate each clock pin per access, each macro
draws 2.52 mW times its access rate. A register file has two clock pins and
counts each port on its own.

The table below estimates the SRAM power at full load from the access counts
of section 2.5.

.. table:: SRAM power at full load (estimate)

   ============== ======== ============================= =========== =========
   Memory         Macros   Accesses per macro            Power per   Total
                                                         macro (mW)  (mW)
   ============== ======== ============================= =========== =========
   Task contexts  6        3 per 16 cycles (0.1875)      0.47        2.84
   Command queue  4        2 per 8 cycles (0.25)         0.63        2.52
   Session state  2        read 0.25, write 0.25         1.26        2.52
   All            12                                                 7.88
   ============== ======== ============================= =========== =========

Counting every macro at 2.52 mW would give 30.3 mW. A design that reads the
context again for each transfer-done notice adds one access per task, about
0.95 mW over the six task macros. In the idle workload the SRAM power is
zero. The measured SRAM power comes from the workload's activity at the
clock pins.

4 Clocks, Modes and Resets
==========================

4.1 Clocks
----------

The block has two clocks, both entering on the north edge. They are listed
below.

.. table:: Clocks

   ========== ============ =========== ================================================
   Clock      Frequency    Period      Use
   ========== ============ =========== ================================================
   core_clk   937.5 MHz    1.06667 ns  Every unit but the control port
   ctrl_clk   468.75 MHz   2.13333 ns  AXI4-Lite port, staging registers, counters,
                                       epoch
   scan clock 200 MHz      5.0 ns      Both clock ports in shift mode
   ========== ============ =========== ================================================

The chip divides ctrl_clk from core_clk. Their rising edges coincide at the
block's ports on every second core_clk edge, and the two are timed as
related synchronous clocks. No synchronizer lies between them.

4.2 Phase rule
--------------

A core_clk cycle that ends on a ctrl_clk edge is a control phase. The core
derives a phase signal from a toggle flop in the control domain, which
changes at every ctrl_clk edge, compared with its value one core cycle
earlier. The core takes a control request only in a control phase, holds
every result for the control domain for two core cycles aligned to the
control cycle, and sums its events over each control cycle (0 to 2) before
they reach the counters. Every control request is therefore taken once and
every event counted once. The transfers themselves are given in the
FERRET-ISER Interface Specification, section 8.5.

4.3 Modes and corners
---------------------

The block has two modes, as listed below.

.. table:: Modes

   ======== ========= ============ ==============================================
   Mode     scan_en   test_mode    Clocks
   ======== ========= ============ ==============================================
   func     0         0            core_clk and ctrl_clk as in section 4.1
   shift    1         1            The 200 MHz scan clock on both clock ports
   ======== ========= ============ ==============================================

In shift mode every clock gate passes the clock through its test enable, and
the reset synchronizers are bypassed (section 9).

The corners are listed below. Every corner carries 5% on-chip variation,
early and late, on cells and nets.

.. table:: Corners

   ======== ========== ============== =========================================
   Corner   Supply     Temperature    Use
   ======== ========== ============== =========================================
   SS       0.63 V     100 C          Setup and hold, the specification's
                                      targets
   FF       0.77 V     0 C            Hold and setup
   TT       0.70 V     25 C           Power, IR drop and clock slew
   ======== ========== ============== =========================================

4.4 Resets
----------

Each clock domain has its own reset, ``core_rst_n`` for the core and
``ctrl_rst_n`` for the control domain. Assertion is asynchronous at the port.
Release is synchronized by a two-flop synchronizer on the domain's own clock
(``DFFASRHQNx1_ASAP7_75t_R``). Every other flop uses synchronous reset,
because the kit's scan flops have no asynchronous reset. The synchronizer
output feeds one flop of the same clock and nothing else (``core_reset_q``
and ``ctrl_reset_q``), which is set at the first rising edge after the
assertion. The logic takes its synchronous reset from that flop, so it acts
normally at that edge and is reset from the next one. A domain is in reset
from the first rising edge of its clock after the assertion at its port until
the second rising edge after the port is released.

Every clock gate of a domain is forced open while the domain is in reset, so
the synchronous reset reaches every register. Every handshake output of a
domain (each output ``tvalid`` and ``tready``, ``axil_*ready``,
``axil_bvalid`` and ``axil_rvalid``) is masked by the same flop. A port
therefore takes its last transfer at the first edge after the assertion, in
step with the logic behind it, and the outputs fall just after that edge.
Every handshake output changes only just after a rising edge of its own
clock, so a neighbour that keeps running through the reset samples it as any
other output. A port may take its first transfer in the first cycle after its
domain leaves reset.

The effect of each reset at the ports and registers is given in the
FERRET-ISER Interface Specification, section 8.3. In short, a core reset
alone clears all traffic state and advances the epoch, a control reset alone
clears the control port's state and counters while traffic goes on, and both
together do both and clear the epoch. Configuration that the core uses is
held in the core domain, so a control reset does not disturb traffic.

4.5 Minimum reset length
------------------------

A reset must clear the registers of its own domain and reach the part of the
other domain that responds to it. The table below gives the worst case for
each step, in core_clk cycles after the assertion at the port.

.. table:: Reset steps (worst case)

   ============================================================= ============
   Step                                                          core_clk
                                                                 cycles
   ============================================================= ============
   Registered reset set, and reaching every register             1
   Core gates forced open and one core edge taken                2
   Control gates forced open and one ctrl_clk edge taken         4
   Core reset registered again, then taken at a ctrl_clk edge    3
   Epoch enable flop set, then the epoch updated (two edges)     4
   ============================================================= ============

The longest chain is the core reset's effect on the epoch, with the tree,
the control domain's registering of the reset and the epoch update, which is
1 + 3 + 4 = 8 core cycles. The control reset alone needs 1 + 4 = 5. The
specification doubles the longest chain to 16 cycles. Each reset must be held low for at least 16 core_clk cycles
(8 ctrl_clk cycles) with both clocks running, alone or together with the
other. The synchronizer's two cycles after release come on top and are not
part of this length.

4.6 Epoch
---------

The epoch is a 4-bit register in the control domain. It is carried in every
command descriptor, notice and work request identifier, and every ``cs_``
beat and ``tc_`` report whose epoch differs from it is dropped.

At each ctrl_clk edge the epoch takes both synchronized resets as they stood
at the previous ctrl_clk edge, the core reset through two core_clk flops and
the control reset through ``ctrl_reset_q``. It is cleared when both resets
stood active at that edge. Otherwise it adds 1 (mod 16) when the core reset
stood active at that edge and not at the edge before. A control reset alone
leaves it unchanged. Both resets
held low together for the minimum length therefore leave an epoch of 0,
whichever asserts first. Resets that overlap for less than the minimum
length leave the epoch at 0 or advanced by one, and the neighbours must
treat them as both together.

After both resets together the epoch repeats its earlier values, so the
command processor and the transport engine must discard all earlier work
before both resets are released. After 16 core resets alone it repeats as
well, so no neighbour may hold work from before the last 15 core resets.

5 Timing Budgets
================

5.1 Period, uncertainty and derates
-----------------------------------

Setup is timed with 32 ps of uncertainty and hold with 8 ps, in every mode
and on both clocks. With a period of 1,066.7 ps, a register-to-register path
in the core has 1,066.7 - 32 = 1,034.7 ps at SS, less the flop's setup and
clock-to-output. The derates are 5% on every cell and net, early and late,
and 10% on the macros (section 3.3).

5.2 Port budgets
----------------

The port budgets are fractions of the period of the port's clock, counted
from the mean clock arrival at the registers of the port. The minimum input
and output delays are 0. The budgets are listed below.

.. table:: Port budgets

   ================== ========= ========== ========== =========== ================
   Ports              Clock     Fraction   Exact      Limit       Left inside
                                                                  after 32 ps
   ================== ========= ========== ========== =========== ================
   West streams       core_clk  40%        426.7 ps   427 ps      607.7 ps
   East streams       core_clk  50%        533.3 ps   533 ps      501.3 ps
   Control port       ctrl_clk  50%        1,066.7 ps 1.07 ns     1,031.3 ps
   Shift mode ports   scan      40%        2.0 ns     None        2,968 ps
                      clock
   ================== ========= ========== ========== =========== ================

The west streams are ``rx_``, ``wr_``, ``tc_`` and ``rs_``, and the east
streams ``cq_`` and ``cs_``. The west budget is 40% because the transport
engine abuts the block, and the east budget is 50% because the command
processor lies across the die. The constraints use the rounded limits. The
west and control port limits lie just above their exact fractions, and
533 ps lies 0.3 ps below 50%, within the rounding of the figure.

In functional mode ``scan_in`` and ``scan_out`` are timed with the east
budget on core_clk. In shift mode ``scan_in``, ``scan_out`` and every data
port of the streams and the control port get 2.0 ns, 40% of the shift
period.

Every port is driven by ``BUFx4_ASAP7_75t_R``. The loads are 3 fF on the west
streams, the control port, the clocks, resets and test ports, and 10 fF on
the command processor's streams.

The registers of each interface must lie within 5% of the period of their
mean clock arrival, which is 53 ps for core_clk ports and 107 ps for ctrl_clk
ports. Every port register is therefore behind exactly one clock gate
(section 8.2).

5.3 Paths between the clocks
----------------------------

Paths between core_clk and ctrl_clk are timed as single-cycle paths of the
core period, since the timer takes the closest pair of edges. No multicycle
path is used, although a result is held for two core cycles, so the timing is
conservative. The tree gives ctrl_clk the same insertion delay as core_clk
at the registers, within 53 ps at SS, so that these paths need no hold
repair.

5.4 Root-gate enable path
-------------------------

A root clock gate sits near the clock root, so its clock arrives early, while
the flop that drives its enable sits at the leaves. The enable therefore gets
only part of the period. The table below estimates the budget at SS with an
RVT tree.

.. table:: Root-gate enable path at SS (estimate)

   ============================================================== ===========
   Item                                                           ps
   ============================================================== ===========
   Period                                                         1,066.7
   Setup uncertainty                                              -32
   Clock at the root gate, 80 ps with 5% early derate             +76
   Clock at the enable flop, 400 ps with 5% late derate           -420
   Gate setup (``ICGx4``, ENA, 40 to 80 ps slews)                 -80
   Left for the enable path                                       610.7
   Flop clock-to-output with derate                               -130
   Route to the gate with one buffer, about 60 um                 -100
   Slack                                                          about 380
   ============================================================== ===========

The enable of a root gate comes straight from a flop, with no logic between,
because a few gate levels would use up much of this slack. The reset forcing
of section 4.4 is the only gate on that path.

5.5 Input-stage gate enable
---------------------------

The input stages of ``rx_``, ``tc_`` and ``cs_`` are gated by their own
``tvalid``. That path starts from the port budget and ends at a leaf gate,
whose clock arrives about one gate delay (40 ps) before the registers behind
it. For the west inputs it leaves
1,066.7 - 427 - 32 - 80 - 40 = 487.7 ps for the route from the pin to the
gate. For ``cs_tvalid`` it leaves 381.4 ps. The input-stage gates are placed
beside their pins.

5.6 Session update
------------------

The one-cycle session update of section 2.4 starts at the register file's
read data and ends at its write port and at the bypass register. The table
below gives its budget at SS.

.. table:: Session update budget at SS (estimate)

   ============================================================== ===========
   Item                                                           ps
   ============================================================== ===========
   Period                                                         1,066.7
   Setup uncertainty                                              -32
   Register file clock-to-output, 218 ps with 10% derate          -239.8
   Register file write setup, 50 ps with 10% derate               -55
   Left for compare, increment, bypass select and wiring          739.9
   ============================================================== ===========

The register file's read clock and write clock must arrive with the flops of
``seq_window``. A later macro clock comes straight off this budget.

5.7 Exceptions
--------------

The reset ports are asynchronous inputs. In functional mode each reaches only
the clear of its synchronizer's first stage and the preset of its second
stage, and those paths are bounded by a maximum delay of one period of the
reset's own clock (1,066.665 ps for ``core_rst_n`` and 2,133.33 ps for
``ctrl_rst_n``), without a hold check. Only assertion is asynchronous and
release is resynchronized, so a bound is enough. Every other path of a reset
starts at ``core_reset_q`` or ``ctrl_reset_q`` and is timed as a clocked
path, the handshake outputs of section 4.4 included. In shift mode the resets bypass the
synchronizers, and the tester holds them still while the clock runs, so
their paths are bounded by 2.5 ns, half the shift period, again without a
hold check.
``test_mode`` and ``scan_en`` are held by case analysis in each mode. No other
timing exception is planned, and every exception in the constraints carries
its reason beside it.

6 Floorplan
===========

6.1 Outline
-----------

The die is a rectangle 1.2 times as wide as it is tall, and the core lies 8
rows (2.16 um) inside it on every side. The core is sized so that the routed
design fills 54% of it, counting the cells, taps and macros, which is the
utilization that the placement check reports.

The first estimate of the cell area, with scan flops, taps, repair buffers
and the clock tree, is 6,500 um2, about 0.13 um2 an instance at 50,000
instances. The cells and macros then take 6,500 + 7,490.6 = 13,990.6 um2, and
the core at 54% is 13,990.6 / 0.54 = 25,908 um2. A die of height *H* has a
core of (1.2 *H* - 4.32) x (*H* - 4.32) um, and setting that equal to
25,908 um2 gives *H* = 150.9 um. The die is then 181.1 x 150.9 um and the
core 176.8 x 146.6 um.

6.2 Outline at RTL freeze
-------------------------

The RTL is frozen at commit 62f31af. The routed block of that RTL (layout L5
of the run table) has 8,415 um2 of cells, 134 um2 of taps and 7,491 um2 of
macros, 16,040 um2 in all, in a core of 29,158 um2, which is 55.0%. At 54%
the same area needs a core of 16,040 / 0.54 = 29,704 um2. With the die
margin of 2.16 um on each side and a die 1.2 times as wide as it is tall,
the die height *H* solves (1.2 *H* - 4.32)(*H* - 4.32) = 29,704, so *H* is
161.3 um and the die is 193.6 x 161.3 um.

.. table:: Frozen outline

   ============================== ===================
   Item                           Value
   ============================== ===================
   Cell area at freeze            8,415 um2
   Die width                      193.6 um
   Die height                     161.3 um
   Die area                       31,228 um2
   Utilization                    54%
   Aspect ratio                   1.2
   ============================== ===================

The floorplan script takes these two figures and snaps the die to the grid,
the width to the 0.054 um site and the height to the 0.27 um row with the
core 8 rows inside. That gives a die of 193.59 x 161.19 um (31,205 um2) and a
core of 189.27 x 156.87 um (29,691 um2, 581 rows). The core's height is no
multiple of the M4 pitch, so the north bank's origin rounds down to the pitch
and its top edge stands 6 nm below the core's edge.

The checks hold the layout to the frozen outline with tolerances that come
from the grid. They are listed below.

.. table:: Outline tolerances

   ========================= ===================== ==========================================
   Figure                    Tolerance             Derivation
   ========================= ===================== ==========================================
   Die width                 0.027 um              Half a site
   Die height                0.135 um              Half a row
   Aspect                    1.2 within 0.0012     Half a site and 1.2 half rows over the
                                                   die height
   Utilization, routed       54% within 0.2 points The die band of one row and one site
                                                   (31,100 to 31,300 um2) at the frozen area
   Utilization, placed       50.6% to 54.2%        Less the 3.2 points of tree and repair
                                                   planned at 12% of the cells
   ========================= ===================== ==========================================

After freeze an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit.

6.3 Pins
--------

The transport engine abuts the west edge, the command processor lies across
the die to the east, and control, clocks, resets and scan enter on the north.
The south edge has no pins. The pins of each edge are listed below.

.. table:: Pins by edge

   ======== ========================================= ======= ==============
   Edge     Groups, in order                          Pins    Layers
   ======== ========================================= ======= ==============
   West     ``rx_`` 299, ``tc_`` 66, ``wr_`` 258,     954     M4, M6
            ``rs_`` 331, from north to south
   East     ``cq_`` 258, ``cs_`` 130                  388     M4, M6
   North    Scan pairs 0 to 7, ``axil_`` 106, from    122     M5, M7
            west to east, west of bank 0
   North    ``test_mode``, ``ctrl_rst_n``,            6       M5, M7
            ``ctrl_clk``, ``core_clk``,
            ``core_rst_n``, ``scan_en``, over the
            channel inside bank 0
   North    Scan pairs 8 to 15, east of bank 0        16      M5, M7
   ======== ========================================= ======= ==============

Pins alternate between their two layers and sit on the tracks of each. The
west edge of the core is 156.87 um long. It holds 156.87 / 0.048 = 3,268
tracks on M4 and 156.87 / 0.064 = 2,451 on M6, 5,719 in all. Its 954 pins use
17% of them, spread over the whole edge. The east pins lie beside the
command queue, over its 84 um, where 1,750 M4 and 1,312 M6 tracks give 3,062,
of which they use 13%. The north-west group spreads over the 56 um west of
bank 0, with 1,166 M5 and 874 M7 tracks, of which it uses 6%. The clocks,
resets and test controls enter over the 16.2 um channel between bank 0's
pair and its third macro, where the root clock gates are placed beside them.

6.4 Macro placement
-------------------

The data flow runs from the west edge into the task banks and back out
west. Only the command processor's streams go east. The regions are listed
below.

.. table:: Regions

   ================== ============================================================
   Region             Contents
   ================== ============================================================
   West strip         ``rx_parser``, ``response_builder``, ``wr_arbiter``, the
                      input stages, the session table macros
   Centre band        ``task_manager`` and the segmenters, between the two banks
   North and south    Task bank 0 (north) and bank 1 (south), three macros in a
                      row each, flush with the core edge
   East               ``command_queue`` with its four macros, its output stage
                      and the ``cq_`` and ``cs_`` pins
   North-west         ``control_regs`` and ``clock_control``, beside the clock,
                      reset and control port pins
   ================== ============================================================

Macros are never rotated, so their M4 pins stay on a vertical edge. All pins
of a macro lie on its west edge in the R0 orientation, and on its east edge
when mirrored (MY). The floorplan script finds the macros by query and places
them by the rules below, relative to the core edges, so the positions follow
the frozen outline.

* The command queue stands as two columns back to back, centred on the core's
  height, one channel from the east edge. Its west column faces west, where
  the descriptors come in, and its east column faces east, towards the
  output stage and the pins.
* Each task bank is a back-to-back pair followed by one macro facing east.
  The pair's west macro faces the west strip and its east macro faces the
  channel to the third macro. The third macro faces the channel to the
  command queue. Bank 0 is flush with the north edge and bank 1 with the
  south edge.
* The session table is stacked at the core's middle height, one channel from
  the west edge, with its pins facing east into the centre band.

The positions on the frozen core are listed below, measured from the core's
lower left corner to each macro's lower left corner. The floorplan log of
layout L6 prints them.

.. table:: Macro positions

   ========================= ====== ================== ===================== ==========
   Macros (count)            Orient x (um)             y (um)                Pins face
   ========================= ====== ================== ===================== ==========
   Session table (2)         MY     16.2               50.352, 78.432        East
   Task bank 0 (3)           R0,    57.064, 73.784,    114.864 (north)       West,
                             MY, MY 106.704                                  east, east
   Task bank 1 (3)           R0,    57.064, 73.784,    0 (flush south)       West,
                             MY, MY 106.704                                  east, east
   Command queue, west (2)   R0     139.63             36.336, 78.432        West
   Command queue, east (2)   MY     156.35             36.336, 78.432        East
   ========================= ====== ================== ===================== ==========

From the east edge, the width is shared out as one channel, the command
queue's two columns back to back, a channel, the third bank macro, a channel
and the bank pair. That is 16.2 + 33.44 + 16.2 + 16.72 + 16.2 + 33.44 =
132.2 um, which leaves a west strip of 189.27 - 132.2 = 57.07 um beside the
bank rows. The pair's west pins need one channel of open core in front of
them, so the arrangement holds for a frozen core width down to
132.2 + 16.2 = 148.4 um.

6.5 Channels and blockages
--------------------------

Every pin edge of a macro faces the open core or a channel with at least
14 um of rows. Each macro has a halo of 1.08 um at its sides and 0.54 um at
its top and bottom, so a channel is 14 + 2 x 1.08 = 16.16 um between macro
edges, rounded up to 16.2 um on the site grid. Its rows get taps and room for
the delay cells at the SRAM inputs. The centre band between the two bank rows
is 114.864 - 42 = 72.9 um high, from the top of bank 1 to the foot of bank 0.

Gaps narrower than a channel get hard placement blockages, and the floorplan
script stops if a pin edge faces one. The mouths of the channels between two
macros get soft blockages 8 rows deep, so that the placer does not crowd
them.

Signals route on M1 to M7. M8 and M9 carry the supply only.

6.6 Placement of the units
--------------------------

The placer has no region for any unit, so each unit lies where its nets pull
it. The layout picture colours the cells of each unit, and
``scripts/unit_placement.tcl`` gives the figures below for layout L7. A cell
belongs to its unit by name where the netlist keeps the unit's prefix (22% of
the cells), else to the unit of most of its neighbours. Clusters are groups
of at least 8% of a unit's cells, and the crossing wire is the half-perimeter
length of the nets between them.

.. table:: Units on the layout

   ================= ====== ============ =========== ============== =========================================
   Unit              Cells  Centroid     Clusters    Crossing wire  Position
                            (um)
   ================= ====== ============ =========== ============== =========================================
   rx_parser         2,417  83, 121      1           0              From the ``rx_`` pins along bank 0 to
                                                                    the command queue, which takes its CDB
   seq_window        2,266  28, 98       1           0              Around the session table, between the
                                                                    parser and the centre band
   task_manager      26,193 101, 80      1           0              Centre band between the banks
   segmenters        5,765  52, 62       2           4.0 mm         Between the task manager and the ``wr_``
                                                                    pins; 621 cells beside bank 1's third
                                                                    macro
   wr_arbiter        1,374  26, 67       2           2.8 mm         At the ``wr_`` pins, in two groups
   response_builder  1,867  36, 61       2           1.7 mm         Output stage at the ``rs_`` pins; its
                                                                    queue of 598 cells beside the task manager
   command_queue     4,472  136, 93      3           10.2 mm        Beside its macros and the east pins;
                                                                    notice logic west of the queue and in
                                                                    the channel inside bank 0
   control_regs      2,594  30, 116      2           3.7 mm         Beside the ``axil_`` pins, port
                                                                    registers at the edge
   clock_control     143    64, 102      3           0.5 mm         Root gates near the units they gate
   ================= ====== ============ =========== ============== =========================================

Every unit sits between the macros and ports that it serves. The split
units are split along their data flow: each detached cluster lies beside the
unit that it exchanges most signals with (the command queue's notice logic
beside the task manager's slot table, the response builder's queue beside
the task manager's reports). The crossing wire totals 22.9 mm, 4.5% of the
513 mm of signal wire. A region that pulled a cluster back to the rest of its
unit would lengthen the wires to that neighbour instead, so no region is set.
This was judged from the picture and the net counts; no run with regions was
made.

7 Power Grid and Bumps
======================

7.1 Grid
--------

The grid layers are listed below.

.. table:: Power grid

   ========= =========== =========== ========== ==========================================
   Layer     Direction   Width (um)  Pitch (um) Use
   ========= =========== =========== ========== ==========================================
   M1, M2    Horizontal  0.018       Rows       Rails along the cell rows
   M5        Vertical    0.12        5.4        Straps over the core
   M5        Vertical    0.12        2.16       Straps over the macros, crossing their M4
                                                supply bars
   M6        Horizontal  0.288       5.4        Straps over the core
   M7        Vertical    0.544       10.8       Sparse straps
   M8        Horizontal  2.0         25         One strap of each rail, 1.0 um apart, along
                                                each bump row and midway between rows
   M9        Vertical    2.0         50         Four interleaved pairs of VDD and VSS
                                                straps, 1.0 um apart, centred on each bump
                                                column (8 um of metal a rail)
   ========= =========== =========== ========== ==========================================

M8 and M9 carry the chip's grid over the block. The deck allows them at most
2 um wide, so the M9 metal under each bump column is split into interleaved
pairs, which spread a bump's current over 8 um of each rail. Their straps lie along the
rows and columns of the bump grid of section 7.2, so the chip's grid joins
them at the same pitch. A pair whose bump line lies on the core's edge, or
beyond it, moves inside the core. The block's supply pins are its M9
straps.

7.2 Bump plan
-------------

The package's bumps lie on one 50 um grid aligned to the block's origin, the
lower left corner of the die, and VDD and VSS alternate on it. A site at
(x, y) carries VDD when (x + y) / 50 is even and VSS when it is odd, so the
origin is a VDD site. Bumps of the same rail are then 50 x 1.414 = 70.7 um
apart on the diagonals. Each bump feeds 70.7 x 70.7 = 5,000 um2 of its rail,
and the farthest point of a rail lies 50 um from its nearest bump.

On the frozen die the sites lie at x = 0, 50, 100 and 150 um and at
y = 0, 50, 100 and 150 um. That makes 16 sites, 8 of each rail. Each bump is
one source of the IR analysis, on the M9 strap of its rail under the site,
and the floorplan script writes these points for the sign-off configuration. Bumps beyond the die also feed the chip's grid but are not
counted, so the analysis is pessimistic near the east and north edges. The
M8 and M9 straps are sized for the same-rail spacing of 70.7 um.

7.3 IR drop
-----------

The static drop must be at most 3% per rail at 1.25 times full-load power. The
target is judged on the project's IR check, which analyses both rails at
exactly that load and fails above 3% (21.0 mV of the 0.70 V supply at TT). The
sign-off command's check ``ir`` analyses the same rails at full-load power and
holds them to 2.4%, which is the same limit, because static drop is linear in
the current. Its figure is reported beside the project's but does not decide
the target.

Both analyses read the final layout, the full-load activity, the TT corner at
0.70 V with the typical libraries and TT parasitics, and the eight bumps of
each rail that the floorplan script writes. Each bump feeds the M9 strap of
its rail under the site through a square as wide as the strap (2 um). The grid
analysis ties a source only to the grid nodes that lie inside its shape and
drops a source that holds none without a message. The project's check
therefore stops with a failure unless every bump carries at least 5% of its
rail's mean bump current and the bumps together carry the whole load current
within 1%.

The two analyses gave different figures on layout L5 until the source shape
was changed. The project's check fed each bump through a 0.1 um square. The
nodes of an M9 strap lie 0.8 um apart, so the four bumps of each rail at y =
50 um and y = 150 um fell between two nodes and fed nothing. Half of the bumps
then carried the whole load, which doubled the drop. The table below separates
the causes on VSS at full load, on layout L5.

.. table:: Causes of the difference between the IR figures (VSS, full load, layout L5)

   ========================================================= ========= ===========
   Analysis                                                  Drop (mV) Drop (%)
   ========================================================= ========= ===========
   Project check with 0.1 um sources, 4 of 8 bumps feeding   10.46     1.49
   Same with strap-wide sources, 8 of 8 bumps feeding        5.25      0.75
   Same with the sign-off command's M8 and M9 resistance     5.58      0.80
   Sign-off command, run S6                                  5.55      0.79
   ========================================================= ========= ===========

The sources account for a factor of 1.99. The rest of the difference comes
from the sheet resistance of M8 and M9. The kit's RC file stops at M7, so the
project's check takes M8 and M9 from the kit's extraction rules (0.338 and
0.356 ohm per square), whereas the sign-off command carries the M7 value of
0.401 ohm per square up to both layers. This adds 6% to the drop. The other
inputs agree, as listed below.

.. table:: Inputs of the two IR analyses

   ===================== ================================= =================================
   Input                 Project check                     Sign-off command
   ===================== ================================= =================================
   Full-load power       16.04 mW                          16.07 mW
   SRAM power            7.91 mW (49%)                     7.98 mW (50%)
   Corner                TT, 0.70 V, 25 C                  TT, 0.70 V, 25 C
   M1 to M7, vias        Kit RC file                       Kit RC file
   M8, M9                0.338, 0.356 ohm per square       0.401 ohm per square
   Bumps                 8 per rail, strap-wide squares    8 per rail, 2 um squares
   Load                  1.25 x full load                  Full load
   ===================== ================================= =================================

Both take the SRAM power from the macros' Liberty at the measured activity of
their clock pins, which charges 2.52 mW to an SRAM port accessed every cycle
(section 3.4). The full-load workload never accesses the four command-queue
macros, because a descriptor skips the SRAM whenever none waits in it and the
command processor keeps up, so the measured SRAM power (6.36 mW dynamic, 1.55
mW leakage) is below the 7.88 mW of section 3.4. Counting each SRAM at its
section 3.4 rate gives 17.54 mW and 0.93% on VSS at 1.25 times that load.
Counting every SRAM port as accessed every cycle gives 44.96 mW and 2.82% on
VSS (2.71% on VDD) at 1.25 times that load, which is still within the limit.
These two figures are estimates and come from the same grid analysis with the
macro powers replaced.

The project's check gives the figures below on layouts L5 and L7.

.. table:: Static IR drop at TT, 0.70 V

   ====== ====== ============== ============== ============== ==================================================
   Layout Rail   Full load      1.25 x full    Worst pin (um) Worst instance
   ====== ====== ============== ============== ============== ==================================================
   L5     VDD    5.17 mV, 0.74% 6.46 mV, 0.92% 43.47, 82.89   ``clkbuf_leaf_11__011001_``
   L5     VSS    5.26 mV, 0.75% 6.57 mV, 0.94% 22.54, 93.84   ``u_seq_window.u_table.gen_regfile[0].u_regfile``
   L7     VDD    5.87 mV, 0.84% 7.34 mV, 1.05% 127.82, 131.49 ``FILLER_479_2326``
   L7     VSS    6.00 mV, 0.86% 7.50 mV, 1.07% 16.58, 96.66   ``clkbuf_leaf_0__011002_``
   ====== ====== ============== ============== ============== ==================================================

On layout L5 both worst pins lie in the west half of the core near the
session-state register files, 27 um (VSS) and 34 um (VDD) from the nearest
bump of their rail. The maps show the drop at the cells' M1 rails at 1.25
times full-load power, with the bumps of both rails and the worst pin marked.

8 Clock Gating and Idle Power
=============================

8.1 Root gates
--------------

The idle limit counts the clock tree, so gating at the leaves alone is not
enough. Each unit but the clock and reset control hangs on its own root
clock gate, an ``ICGx*`` cell placed near the clock root with its test enable
(``SE``) on ``test_mode``. The root gates are listed below.

.. table:: Root clock gates

   ============================ ========== ===========================================
   Gate                         Clock      Opened by
   ============================ ========== ===========================================
   ``rx_parser``                core_clk   A beat in the input stage, or a packet in
                                           progress
   ``seq_window``               core_clk   An update request from any requester
   ``task_manager``             core_clk   An allocation, a context access or a free
   ``segmenter`` (each)         core_clk   A task held or waiting in its start queue
   ``wr_arbiter``               core_clk   A work request offered or not yet taken
   ``response_builder``         core_clk   A report or status in its input stage, or
                                           a response in progress
   ``command_queue``            core_clk   A queued descriptor, a write, or a pending
                                           notice
   ``control_regs``             ctrl_clk   An AXI4-Lite request, a session operation
                                           or a counted event
   Counters                     ctrl_clk   A core event in the last two core cycles
   Epoch                        ctrl_clk   A core reset or a control reset
   ============================ ========== ===========================================

Each root-gate enable comes from a flop (section 5.4). A valid input raises
its unit's enable for the next cycle. Below the root gates, synthesis adds
leaf gates on register banks. The task manager's 2,048 slot-state flops
change on about 5 of its 15 clocked edges per command, but each slot has its
own enable, which synthesis does not gate. They are therefore split into 16
groups of 32 slots, each behind an instantiated leaf gate that opens only
for a cycle in which an allocation, a status, a report, a response or a
notice names a slot of the group, and during reset. Only the gate-enable
flops, a few flags
beside them (the input beat flags, the core reset flag and the two phase
flops) and the reset synchronizers are ungated.

8.2 Input stages and port registers
-----------------------------------

The input stages of ``rx_``, ``tc_`` and ``cs_`` sit behind leaf gates that
their own ``tvalid`` opens, so an idle input clocks nothing. These gates
hang on the clock beside the root gates and not below them, so that a beat is
taken while its unit is asleep.

Every port register is behind exactly one gate. An input-stage register is
behind its ``tvalid`` gate, and an output register is behind its unit's root
gate. Synthesis adds no leaf gate on a port register. The tree can then hold
the registers of each interface within 5% of the period of their mean
arrival.

8.3 Gating share
----------------

At least 95% of all flops must be behind a clock gate whose enable is
functional, that is, not tied. The share is counted on the final netlist.

8.4 Idle and quarter-load power
-------------------------------

In the idle workload, sessions are open, no command arrives, and the control
port reads status registers that are held in flops. No SRAM is enabled or
clocked, and no core register but the ungated flops of section 8.1
receives a clock.

Standard-cell power is the power of the final netlist less the macros' power,
with extracted parasitics, from each workload's activity. Idle standard-cell
power must be at most 15% of full-load standard-cell power, and quarter-load
standard-cell power at most 40% of it, both at SS, 0.63 V, 100 C, the
corner of the requirements. The project's power script reads the SS
libraries of every threshold voltage there, and reports TT (0.70 V, 25 C)
beside it. The kit has one set of extraction rules, so the parasitics are
the same at both corners, and so is the activity. The clock network is the
timer's clock group, which holds every cell whose outputs are all clocks
(the clock-tree buffers and the clock gates) with the clock nets that they
drive. Registers are the flops, with the power of their own clock pins. The
SRAM views are typical only, so the ratios leave the SRAMs out and their
figures are estimates.

The table below gives the standard-cell power of releases 2.0 to 2.2 at
SS from the project checks O21 to O23, with TT beside it.

.. table:: Standard-cell workload power of releases 2.0 to 2.2 (mW)

   ========================= ========= ========= ======== ========= ========= ========
   Figure                    2.0 SS    2.1 SS    2.2 SS   2.0 TT    2.1 TT    2.2 TT
   ========================= ========= ========= ======== ========= ========= ========
   Full load                 6.871     7.359     6.949    8.468     9.129     8.607
   Quarter load              2.645     2.953     2.713    3.098     3.529     3.221
   Idle                      0.806     1.035     0.850    0.748     1.079     0.839
   Leakage, quarter load     0.232     0.200     0.201    0.026     0.020     0.020
   Clock network, quarter    1.419     1.688     1.513    1.819     2.166     1.941
   Quarter over full (40%)   38.5%     40.1%     39.0%    36.6%     38.7%     37.4%
   Idle over full (15%)      11.7%     14.1%     12.2%    8.8%      11.8%     9.8%
   ========================= ========= ========= ======== ========= ========= ========

Leakage at SS, 100 C is 8 to 10 times that at TT. It takes 7 to 9% of the
quarter load and 19 to 29% of the idle power at SS, so both ratios rise
from TT to SS. Release 2.1 misses the quarter-load limit at SS by 0.1
points, and the miss is listed open. Its clock network is the cause: its
core_clk tree holds 72 buffers ahead of any gate, against 37 in release 2.0,
and these run in every cycle of every workload (record N1). Idle power is
mostly the clock network up to the root gates and the ungated flops. The
four command-queue SRAMs are not accessed at full load, because a
descriptor passes by the SRAM whenever none waits in it and the command
processor keeps up.

8.5 Threshold voltages
----------------------

At most 32% of the cells are SLVT, counted over the logic cells of the final
netlist without taps, fill or decaps, to hold the idle leakage. Flops and
clock buffers are RVT.

9 Test
======

The design has full scan, shifted at 200 MHz. The flops are stitched into 16
chains by location after global placement. Each chain holds flops of one
clock domain only, and the chains are shared between the domains in
proportion to their flop counts, with at least one chain each. Chains of one
domain differ in length by at most one flop. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``.

The flops of the two reset synchronizers are the only flops outside the
chains. With ``test_mode`` at 1, each synchronizer's output is bypassed to
its reset port, so the tester drives the resets directly. Every clock gate
passes the clock while ``test_mode`` is 1. ``scan_en`` gets its own buffer
tree.

The scan ports exist in the RTL, with ``scan_out`` tied low until the chains
are stitched. A shift simulation through every chain checks the stitched
netlist. Capture uses the scan clock with ``scan_en`` at 0 and ``test_mode``
at 1. It is not a separate timing mode, because its paths are the functional
ones at about five times the period.

The SRAM macros have no built-in self-test. Scan covers the logic around
them.

10 Verification
===============

The verification plan, with the reference model, the testbench and every
run, is given in the FERRET-ISER Testbench and Reference Model document. The
testbench is written from this
specification and the FERRET-ISER Interface Specification, by an author
other than the RTL's. Its runs are listed below.

.. table:: Testbench runs

   ===================================== ====================================================
   Run                                   Purpose
   ===================================== ====================================================
   ``workload_full``                     Full-load workload, activity for power
   ``workload_quarter``                  Quarter-load workload, activity for power
   ``workload_idle``                     Idle workload, activity for power, no SRAM access
   ``throughput``                        Command rate (``FIGURE cmd_per_kcycle``), work
                                         request rate on 64 KB transfers (``FIGURE
                                         wr_per_kcycle``) and uncontended
                                         completion-to-response latency (``FIGURE
                                         response_latency_cycles``), one after another
   ``window``                            Window edge cases with serial wrap-around, session
                                         open and close
   ``resets``                            Each reset alone and both together, in mid-traffic,
                                         at the minimum length
   ``errors``                            Malformed packets, failed work requests, failed
                                         commands
   ``late_cp``                           Command processor answering late and out of order,
                                         with ``cq_tready`` held low
   ``slots``                             All 512 task slots in use, freed and reused
   ``pipeline``                          Session operations, window checks and responses
                                         swept cycle by cycle against one another, on one
                                         session and on two
   ``pipe_window_back_to_back``          Commands on one session as close as the receive port
                                         allows, across the serial-number wrap
   ``pipe_last_response_then_command``   A closing session's last response with a command
                                         from one cycle before to six cycles after it
   ===================================== ====================================================

Two Murphi models run under ``make model``, outside CI. One covers the
message protocol of one session at the smallest size at which requests
collide. The other covers the session update of section 2.4 cycle by cycle,
with its bypass and all three requesters. They check order, the window, lost
updates and deadlock. Both pass, and their findings and the choices that they
force are given in the FERRET-ISER Protocol Models document. Each
counterexample is a testbench run or a sweep of the pipeline run.

11 Targets
==========

The targets of the specification are listed below, with the place where each
is measured. Sign-off's own bars on slew, capacitance, fanout, clock-pin
slew, placement, routing, DRC and LVS apply as well and are not repeated.

.. table:: Targets

   ================================ ============================== ==================================
   Target                           Limit                          Measured by
   ================================ ============================== ==================================
   core_clk period                  1.06667 ns, setup and hold     Sign-off check slack, func mode,
                                    met                            SS and FF
   ctrl_clk period                  2.13333 ns                     Sign-off check slack
   Shift clock                      5.0 ns (200 MHz)               Sign-off check slack, shift mode
   Uncertainty                      32 ps setup, 8 ps hold         Sign-off check sdc
   On-chip variation                5% (10% on the macros)         Sign-off check sdc
   West port budget                 427 ps in and out              Sign-off checks sdc and slack
   East port budget                 533 ps in and out              Sign-off checks sdc and slack
   Control port budget              1.07 ns in and out             Sign-off checks sdc and slack
   Drivers and loads                BUFx4, 3 fF west and north,    Sign-off check sdc
                                    10 fF east
   Port-register skew               53 ps (core), 107 ps (ctrl)    Sign-off check clocks, SS and FF
   Command rate                     At least 125 per 1,000 cycles  Run throughput, sign-off goals
   Work request rate                At least 1,000 per 1,000       Run throughput, sign-off goals
                                    cycles
   Completion-to-response latency   At most 9 cycles               Run throughput, sign-off goals
   Cell count                       About 50,000 instances,        Sign-off check size
                                    locked count 100,000
   Outline                          Die aspect 1.2, 54%            Floorplan check in CI
                                    utilization
   Pin edges and groups             Section 6.3                    Floorplan check in CI
   Macro orientation and channels   Not rotated, 14 um or more     Floorplan check in CI
   Routing layers                   Signals M1 to M7, supply to M9 Sign-off check routing, floorplan
                                                                   check in CI
   Reset length                     16 core_clk cycles             Run resets
   Control outputs after reset      None unknown                   Four-state simulation
   Scan                             16 chains, one domain each     Floorplan check in CI, shift
                                                                   simulation
   SLVT share                       At most 32% of cells           Project script, final netlist
   Gating share                     At least 95% of flops          Project script, final netlist
   Idle power                       At most 15% of full-load       Project power script at SS,
                                    standard-cell power at SS,     runs workload_idle and
                                    0.63 V, 100 C                  workload_full
   Quarter-load power               At most 40% of full-load       Project power script at SS,
                                    standard-cell power at SS,     runs workload_quarter and
                                    0.63 V, 100 C                  workload_full
   SRAM in idle cycles              None enabled or clocked        Run workload_idle
   Static IR drop                   3% at 1.25 x full load (2.4%   Sign-off check ir with the bump
                                    at full load)                  sources, project IR script
   ================================ ============================== ==================================

12 Functional ECO 1: Counter Clear
==================================

Release 1.1 adds one function to release 1.0 (commit ``ddeb157``): a write
to an event counter clears it (FERRET-ISER Interface Specification, section
9.1). The change is made as an ECO on release 1.0's routed database. The RTL
and scripts of release 1.0 stay as they are, so ``make`` still rebuilds that
database exactly, and the changed RTL, reference model and testbench are
patches in ``eco/`` that ``make`` applies to a copy. The plan below includes
the fixes of its review (FERRET-ISER Design Review, section 2).

12.1 Logic
----------

A write acts in the control cycle in which ``write_act`` is set. In that
cycle, a decoder on the held write address (word addresses 0x40 to 0x48)
raises ``counter_clear[i]`` for the addressed counter, and the counter loads
the sum of the cycle's events in place of its old value plus that sum. The
response path is unchanged, since a write to a read-only address was already
answered OKAY.

The counters run on ``counter_clk``, from the gate ``u_gate_counter``, whose
enable ``count_enable_q`` opens only on an event or the control reset. A
clear on an idle block, or with the core in reset, would get no clock edge
and be lost. The write must therefore open the gate in the cycle in which it
acts. The OR of the nine clears (``counter_write``) joins ``count_enable_q``
at the gate's enable pin. The gate's latch is transparent while ``ctrl_clk``
is low, and ``write_act`` and the held address come from control flops that
are stable for the whole control cycle, so the edge that ends the cycle
passes. The path from the control flops to the gate has a full control
period. The term was first planned at ``count_enable_q``'s input, which ends
a core path from ``cq_tready`` with about 60 ps of slack, and a trial round
left that path at 0.1 ps. No flop is added.

12.2 Size of the change
-----------------------

Synthesis of the patched RTL, with the script of release 1.0, gives the
figures below for the fan-in cones of the changed registers and of the
counter gate's enable. The rest of the netlist changes too, because
synthesis does not repeat its structure after a small change (47,323 cells
in release 1.0, 47,182 with the patch), so only these cones are compared.

.. table:: Cones of the change in synthesis (``make eco1``, cones.rpt)

   ================ ====== ============ =========== ===== ========== ========= =========
   Cone             Sinks  Cells before Cells after Added um2 before um2 after Added um2
   ================ ====== ============ =========== ===== ========== ========= =========
   Counters         288    807          888         +81   76.31      82.51     +6.20
   Counter gate     1      1            37          +36   0.04       2.84      +2.80
   Net change                                       +117                       +9.00
   ================ ====== ============ =========== ===== ========== ========= =========

Copying those cones whole into the routed database would replace 807 placed
cells and add 9.0 um2, more than the area left under the utilization bar.
The routed netlist offers a smaller patch. In release 1.0 every counter bit
from 2 to 31 takes the control reset at one or two pins of a gate that feeds
that bit alone. The patch therefore adds, for each counter:

* ``keep``, which is 1 when the reset is released and no clear is set, as
  one gate and its complement, to replace the reset net at the reset pins of
  bits 2 to 31;
* two OR gates that present the stored bits 0 and 1 as 0 while the clear is
  set, at every load of those flop outputs inside the fan-in of bits 0 and 1
  (the full adder's input for bit 0, an inverter for bit 1). The carry that
  this also changes reaches only bits that ``keep`` clears, and the read
  multiplexer and the scan input keep the unmasked output.

The decoder (15 gates) is shared, and one OR gate joins the counter gate's
enable. That is 62 cells. The reset buffers that are left without a load are
removed. The patch is written by a script from release 1.0's final netlist,
which finds the reset pins and the adder inputs by tracing each counter
bit's fan-in, and which stops when a bit does not have the expected form.
The ECO layout's netlist is proved equal to the synthesis of the patched RTL
(sign-off check equiv, with that synthesis as ``files.synth``) and to the
patched RTL (check rtl).

12.3 Placement, routing and area
--------------------------------

The block has no spare cells, and the finish stage fills every free site, so
the change cannot be made in metal alone. Each new cell is given the centre
of the cells that it connects. Fill is taken out only in a window of
3.0 x 0.54 um around each of those places, which covers the control
registers and their neighbours, and the new cells are legalized with every
other cell locked. Incremental global routing and detailed routing then
connect the nets whose pins changed, and the finish stage of release 1.0
puts fill back and writes the DEF, GDS, netlist, SPEF per corner and the
picture. The router also moves some neighbouring wires, so the goal on
rerouted nets is set from a trial round (section 12.5).

Release 1.0 uses 16,084.7 of 29,690.8 um2 of core (54.174%), which leaves
7.7 um2 under the bar of 54.2%. The patch adds 5.2 um2 net of the removed
buffers, so no area is recovered. Had it needed more, cells with slack near
the patch would have been downsized in place and named in the run record.

12.4 ECO stages
---------------

The ECO is a chain of scripted stages after release 1.0's ``finish``, in its
own build folder (``build/eco1``), built by ``make eco1``:

.. table:: ECO stages

   =============== ===================================================================
   Stage           Work
   =============== ===================================================================
   eco_sources     Applies the patches in ``eco/`` to a copy of the RTL and testbench
   eco_synth       Synthesizes the patched RTL with release 1.0's script, and
                   compares the changed cones with release 1.0's synthesis
   eco_netlist     Writes the patch from release 1.0's final netlist and DEF
   eco_route       Takes fill out of the windows, adds and places the patch cells,
                   routes the changed nets
   eco_finish      Release 1.0's finish stage on the routed patch: fill, DEF, GDS,
                   netlist, SPEF per corner and the layout picture
   =============== ===================================================================

12.5 Sign-off
-------------

The ECO has its own sign-off configuration with the same limits. Its
``[frozen]`` table holds the ports, pin shapes and order, the outline, the
clock tree and the placement of every start cell of release 1.0. Fill that
the windows give up, and start cells that the patch removes, are listed under
``except`` with their reason. Its goals bound cells added and removed (fill
apart), cells moved (none) and nets rerouted.

The testbench of the ECO adds one directed run for each case of the
FERRET-ISER Interface Specification, section 9.1, that a bench can produce.
Two faults in the ECO configuration must fail the new runs: one restores the
release 1.0 counter, and one drops the clear from the counter gate's enable.

13 Clock ECO 2: Task-Bank Branches
==================================

Release 1.2 changes the core_clk tree of release 1.1 (commit ``e201107``),
whose net ``clknet_leaf_1_core_clk`` breaks the clock slew bar of 60 ps at
TT held at every pin of the trees. The RTL, the testbench and the scripts of
releases 1.0 and 1.1 stay as they are, and the change is an ECO on release
1.1's routed database. The plan below includes the fixes of its review
(FERRET-ISER Design Review, section 3).

13.1 Cause
----------

The tree builder clusters the root gates and the SRAM branches of core_clk
below two buffers of the root net. One of them, ``clkbuf_1_0__f_core_clk`` at
(97.6, 94.5) um, drives only ``clkbuf_leaf_1_core_clk`` at (43.0, 92.1) um.
That buffer drives eight loads spread over about 70 x 85 um: the task-bank
branches ``clkbuf_3_2_0_core_clk`` and ``clkbuf_3_3_0_core_clk``, which lie
east on either side of its own parent, three other tree buffers and three
segmenter clock gates. The clock of the task banks therefore runs 55 um west
and back east. Below each task-bank buffer two more buffers stand within
1.5 um of it, which delay those branches to the arrival of the gated
branches. The tree builder's log gives no reason for the leaf buffer's
place. The table below gives the net in release 1.1.

.. table:: ``clknet_leaf_1_core_clk`` in release 1.1, TT (record E2)

   ============================================== ========== ========= ============
   Load                                           Slew (ps)  Sinks     Arrival (ps)
   ============================================== ========== ========= ============
   ``clkbuf_3_2_0_core_clk/A`` (task bank 1)      68.6       3 SRAMs   127.2
   ``gen_segmenter_gate[0]`` (ICGx5)              63.5       445 flops 124.9
   ``gen_segmenter_gate[1]`` (ICGx4)              62.9       445 flops 124.7
   ``gen_segmenter_gate[3]`` (ICGx5)              59.4       445 flops 123.0
   ``clkbuf_3_3_0_core_clk/A`` (task bank 0)      58.9       3 SRAMs   123.0
   ``clkbuf_leaf_4_core_clk/A``                   56.6       710 flops 121.7
   ``clkbuf_3_0__f_core_clk/A``                   55.3       930 flops 121.1
   ``clkbuf_3_1__f_core_clk/A``                   55.0       295 flops 121.1
   ============================================== ========== ========= ============

The net has 237.9 um of wire (126.5 um on M6, 104.7 um on M7) and 45 to 50 fF
of load, and its driver's output slew is 41.6 ps. At the worst pin the wire
adds 27 ps, so taken in quadrature the wire's part is 54.5 ps. A BUFx24 in
the driver's place would cut only its own part, by 11 to 15%, and the cell
abuts logic cells on both sides. Load must therefore leave this driver.

13.2 Change
-----------

Every load of the net that lies nearer the parent's driver than its own is
moved to a new BUFx16f placed beside ``clkbuf_1_0__f_core_clk`` and fed from
its net. These are the two task-bank buffers. The new buffer gives the
task-bank branches the same depth of buffers as before and keeps their long
wires off the parent's net, whose other load heads 3,270 flops and four
register files. The choices were weighed as below. Estimates are at TT.

.. table:: Choices for the overloaded net

   ============================================= =============================================================
   Choice                                        Estimate and outcome
   ============================================= =============================================================
   Driver upsized to BUFx24                      Worst pin near 66 ps, and placed cells move
   Wider rule on M6 and M7 (metal only)          56 to 59 ps, since the driver's slew rises with the added load
   Task-bank buffers hung on the parent's net    Task banks about 35 ps earlier. The parent's net then also
                                                 carries the wires to both task banks, so the leaf buffer's
                                                 input slows and its 3,270 flops arrive later
   New buffer below ``clknet_leaf_1_core_clk``   One buffer later for the task banks, and the net still runs
                                                 55 um east to reach it
   New buffer beside the parent's driver         Task banks earlier by the wire that they no longer share,
                                                 the leaf buffer's branches within a few ps
   ============================================= =============================================================

13.3 Allowance
--------------

The change moves the arrival of whole branches, so an allowance is set on
each kind of move from release 1.1's sign-off (run S13):

* Hold at FF is +11.3 ps, and 5 ps of it is kept for flat timing at the chip,
  so no group of flops may move against another by more than 6 ps at FF.
  That is about 11 ps at SS, where latencies are 1.8 times as long, so
  core_clk skew at the flops may rise from 33.9 ps to 45 ps at SS and from
  21.7 ps to 28 ps at FF.
* The port registers are 21.6 ps apart against 53.3 ps, which leaves more
  room than the first rule.
* The paths into the task-bank SRAMs have at least 218 ps of setup at SS and
  18.4 ps of hold at FF, and the paths out of them 222 ps and 152 ps. Their
  branches may therefore arrive up to 13 ps later or 140 ps earlier at FF.

Every tree pin should end at 55 ps or less at TT, which keeps a margin under
the bar of 60 ps.

13.4 Placement, routing and area
--------------------------------

The new buffer takes the run of fill nearest the parent's driver that holds
it, and only that fill is taken out. Incremental global routing and detailed
routing then connect the three nets whose pins changed, and release 1.0's
finish stage puts fill back and writes the DEF, GDS, netlist, SPEF per corner
and the picture. Release 1.1 uses 16,089.9 um2 of its 29,690.8 um2 core
(54.19%), which leaves 2.5 um2 under the bar of 54.2%. The buffer adds
0.32 um2.

.. table:: ECO 2 stages (``make eco2``, build folder ``build/eco2``)

   =============== ===================================================================
   Stage           Work
   =============== ===================================================================
   eco2_route      Places the new buffer in fill, moves the loads, routes the changed
                   nets
   eco2_finish     Release 1.0's finish stage on the routed change
   eco2_timing     Endpoint slacks against ECO 1's table, and the changed nets at every
                   corner, one corner a session
   =============== ===================================================================

13.5 Sign-off
-------------

ECO 2 has its own sign-off configuration with the same limits, and the
design, testbench and faults of release 1.1. Its ``[frozen]`` table starts
from release 1.1's final DEF and holds the ports, pin shapes and order, the
outline, the placement of every start cell and the clock tree, with the new
buffer and the two moved buffers under ``except``. Its goals allow one cell
added and none removed, resized or moved, and bound the rerouted nets from a
trial round.

14 Speed Grade at 1 GHz
=======================

Release 1.3 is a second speed grade of the block. It runs core_clk at
1.0 ns (1 GHz) and ctrl_clk at 2.0 ns (500 MHz), and replaces release 1.2
on the chip without change to the chip's floorplan, grid or package. Its
function and RTL are release 1.1's. The findings of its review are part of
this section (FERRET-ISER Design Review, section 4).

14.1 Grade
----------

Everything that the chip sees of release 1.2 stays, except its timing. The
table below lists what stays and what changes.

.. table:: Release 1.2 and the 1 GHz grade

   ============================== ============================= =============================
   Item                           Release 1.2                   Release 1.3
   ============================== ============================= =============================
   core_clk                       937.5 MHz, 1,066.7 ps         1 GHz, 1,000 ps
   ctrl_clk                       468.75 MHz, 2,133.3 ps        500 MHz, 2,000 ps
   Scan shift clock               200 MHz                       200 MHz
   RTL, reference model and       Release 1.1's                 Release 1.1's
   testbench
   Outline                        193.59 x 161.19 um            Same
   Ports, pin shapes, pin order   Section 6.3                   Same
   Macro places                   Section 6.4                   Same
   Power grid and bumps           Section 7                     Same
   Netlist, placement and clock   Release 1.0's, with ECO 1     New, from synthesis at
   tree                           and ECO 2                     1.0 ns
   Timing views                   937.5 MHz                     1 GHz
   ============================== ============================= =============================

ctrl_clk is still divided by two from core_clk, and their rising edges
coincide at the ports on every second core_clk edge, so the phase rule of
section 4.2 holds unchanged. Shift mode keeps its constraints.

The period shrinks by 66.7 ps on every path, which no ECO on a routed
database can win back, so the grade is laid out anew from synthesis of
release 1.1's RTL, which it keeps unchanged. The cycle behaviour, the locked
testbench and the one-cycle session update of section 2.4 are therefore
those of release 1.1.

The grade builds in ``build/grade`` (``make grade``) with its own
constraints and design file and release 1.0's scripts, of which the
floorplan, pin, macro, grid, bump and scan scripts are unchanged. It adds
two steps to the clock tree (sections 14.3 and 14.5), area recovery at
routing and its own hold margin (section 14.4). Release 1.0's stages run
without them.

14.2 Budgets
------------

The budgets of section 5 are derived again at the grade's period. The port
budgets keep their fractions, and the skew and reset bounds keep their
share of the period. The table below gives both grades.

.. table:: Budgets at 937.5 MHz and 1 GHz

   ============================================== ====================== ======================
   Item                                           937.5 MHz              1 GHz
   ============================================== ====================== ======================
   core_clk period, less 32 ps setup uncertainty  1,066.7 ps, 1,034.7 ps 1,000 ps, 968 ps
   ctrl_clk period                                2,133.3 ps             2,000 ps
   West streams, 40% of core_clk                  427 ps                 400 ps
   East streams and scan ports in functional      533 ps                 500 ps
   mode, 50% of core_clk
   Control port, 50% of ctrl_clk                  1.07 ns                1.0 ns
   Every data port in shift mode                  2.0 ns                 2.0 ns
   Port-register skew, 5% of the port's period    53.3 ps, 106.7 ps      50 ps, 100 ps
   Reset bounds, one period of the reset's clock  1,066.7 ps, 2,133.3 ps 1,000 ps, 2,000 ps
   Root-gate enable slack at SS (estimate)        About 380 ps           About 314 ps
   Input-stage gate enable, west and              487.7 ps, 381.4 ps     448 ps, 348 ps
   ``cs_tvalid``
   ============================================== ====================== ======================

Inside the block, the ports leave 568 ps after the west budget, 468 ps
after the east budget and 968 ps after the control port's budget, with the
uncertainty taken. The control reset's bound of 2,000 ps ends at its
synchronizer, as in section 5.7. In shift mode the resets keep their bound of
2.5 ns.

The root-gate estimate repeats the table of section 5.4 with the grade's
period. It leaves 1,000 - 32 + 76 - 420 - 80 = 544 ps for the enable path,
and about 314 ps after the flop's 130 ps and the route's 100 ps. The
input-stage estimate repeats section 5.5. It leaves
1,000 - 400 - 32 - 80 - 40 = 448 ps from the west pins to their gates, and
1,000 - 500 - 32 - 80 - 40 = 348 ps for ``cs_tvalid``.

Timed with the grade's constraints (run W1), release 1.2's final layout
fails only setup at SS, at 57 endpoints (WNS -26.6 ps), and synthesis at
1.0 ns and the layout's repair close all of them in the grade's first
layout (A1). Thirty-one are
the session update of section 5.6 and its bypass register. The update is
budgeted below from the worst path of run W1, register file 0's read data
to its write data. The grade's column holds the write clock at the offset
limit of section 14.3 and no hold delay on the path. The write setup reads
50.0 ps, since the timer derates the macros' delays but not their checks.

.. table:: Session update budget at SS (ps, estimates as in section 3.3)

   ============================================== ================ ============
   Item                                           Release 1.2 (W1) Grade
   ============================================== ================ ============
   Period less setup uncertainty                  968.0            968.0
   Register file clock-to-output, 218 ps with     -239.8           -239.8
   10% derate
   Register file write setup, as timed            -50.0            -50.0
   Write clock ahead of read clock, mean arrivals -4.6             -10.0
   Derate on the separate read and write branches -20.1            -20.1
   Hold delay on the write data                   -133.8           0
   Left for compare, increment, bypass select     519.7            648.1
   and wire
   Used on the worst path                         546.2
   ============================================== ================ ============

14.3 Session update
-------------------

Each register file's read and write clocks pass a clock gate and a leaf
buffer of their own (``u_read_gate`` and ``u_write_gate`` in
``u_seq_window.u_table``). Timing gives back as clock reconvergence
pessimism only the derate of the path that the two clocks share. After the
tree is built and routed globally, ``flow/regfile_clocks.tcl`` moves each
write gate onto its read gate's leaf net and places it beside the read
gate, so the two clocks part only at the two gates. In layout A1, built
without the move, they parted below ``clkbuf_leaf_0_core_clk`` and 20.5 ps
came back. In layout A2 they share the path to ``clkbuf_leaf_13_core_clk``
and 38.5 ps come back. The table below gives the worst path at SS with the
flow's extraction.

.. table:: Session update at SS (ps, estimates as in section 3.3)

   ================================================ ================ ============= =============
   Item                                             Release 1.2 (W1) Layout A1     Layout A2
   ================================================ ================ ============= =============
   Read clock at ``rclk``, late                     429.9            391.9         393.7
   Write clock at ``wclk``, early                   365.1            339.8         337.8
   Clock reconvergence pessimism                    40.1             20.5          38.5
   Delay between the write-data mux and the port    133.8            70.2          0
   Setup slack                                      -26.6            +40.4         +44.7
   ================================================ ================ ============= =============

The write clock offset is the read clock's arrival less the write clock's,
each the mean of its early and late arrival at SS over the register files
of one write clock net. It must be at most 10 ps. The script measures it
after the move. As a fallback, it then inserts delay buffers (``BUFx16f``)
on the write clock net, up to four, while the offset is over the limit, and
stops the flow if it is still over. Layout A2 needed no buffer: its write
clock arrives 1.1 and 1.6 ps after the read clock.

The limit is set by the tree's own spread (in release 1.2 the flops of the
``seq_window`` branch spread over 13.9 ps at SS) and by one delay buffer,
which adds about 30 ps at SS. A write clock over 10 ps ahead then ends
between 10 ps ahead and about 20 ps behind. A write clock that trails the
read clock costs the update nothing, but raises the write port's hold
requirement by as much.

Release 1.2 met the write port's hold requirement with delay cells between
the write-data mux and the write port, on the segment that the update path
shares. The grade's tree step holds the 128 nets into the write data pins,
so that repair can put no cell there, and the hold delay goes on the paths
from the flops that feed the mux, the bypass register and the control
operation's values. A flop's clock-to-output at SS is about 110 ps against
the register file's 239.8 ps, so up to about 130 ps of delay there still
brings the data no later than the read data. Paths from the read data need
none, since the read data leave at least 196.2 ps after the read clock,
against a hold requirement of 50 ps and 8 ps of uncertainty. In layout A2
the write data pins keep at least +29.3 ps of hold at FF.

14.4 Area and threshold voltages
--------------------------------

The grade fills the same core of 29,690.8 um2, and the utilization check
holds it to 54% within 0.2 points, which is 15,973.6 to 16,092.4 um2 of
cells, taps and macros. Less the macros (7,490.6 um2) and the taps
(135.2 um2), that leaves 8,347.8 to 8,466.6 um2 for the cells. Release 1.2
has 8,464.4 um2 (54.19%).

Two settings keep the grade in that band. The hold margin is 8 ps at
routing and as the ECO stage's goal, and 13 ps at the tree step, where
release 1.0 keeps 10 and 15 ps. Sign-off reads hold about 1.3 ps below the
flow's extraction (layout A2: +10.6 ps in the flow, +9.3 ps in run S20), so
8 ps leaves about 6.7 ps at sign-off, above the 6 ps of section 14.5. After
the routing stage's repair and ahead of detailed routing,
``flow/area_recovery.tcl`` sizes down, and sets back to RVT, the cells
whose paths keep 10 ps of setup slack. The ECO stage then meets its setup
goal of 40 ps by threshold-voltage swaps, which keep the footprint.

The final layout, A8, has 8,420.2 um2 of cells (54.04%), 46.4 um2 under the
top of the band, and the area recovery took 9.4 um2 from it. Layouts A1
(54.40%) and A4 (54.21%) missed the band.

Flops, clock gates and clock buffers stay RVT. At most 32% of the cells
may be SLVT (section 8.5), and the added leakage is capped as well,
because SLVT cells leak far more than the RVT cells that they replace. The table below gives some kinds at TT from the kit's Liberty, as
the mean of their leakage states.

.. table:: Cell leakage at TT (nW)

   ============ ====== ======
   Cell         RVT    SLVT
   ============ ====== ======
   ``INVx2``    0.1    10.2
   ``AND2x2``   0.1    14.9
   ``XOR2x1``   0.2    22.9
   ``BUFx4``    0.2    23.8
   ``BUFx6f``   0.4    40.8
   ============ ====== ======

The kinds that the flow may use leak 17 to 18 nW at the median as SLVT, so
the 32% share of about 60,000 cells would add about 0.33 to 0.35 mW. At
1.0 ns the dynamic figures rise by 6.7% and the shares of section 8.4 stay,
but added leakage raises both, and from run O6's figures quarter load
reaches 40% of full load at about 0.40 mW. The standard-cell leakage of the
full-load power report at TT may therefore rise by at most 0.35 mW over the
0.023 mW of section 8.4, where quarter load reads about 39.7% and idle
about 13.0% (estimates).

Layout A8 has 1,057 SLVT cells of 59,354 (1.8%) and 3,395 LVT. On layout
A2, with 2.3% SLVT, the leakage row of sign-off's power report reads
1.574 mW against 1.570 mW for release 1.2 (runs S20 and S15), so the grade
adds 0.004 mW against the cap of 0.35 mW.

14.5 Clock tree
---------------

Every pin of both trees must read at most 60 ps at TT, as in release 1.2.
No tree buffer may sit away from its parent, as ``clkbuf_leaf_1_core_clk``
did in release 1.1 (section 13.1). The detour of a buffer's load is the
Manhattan distance from the buffer to the load less that from the parent's
driver to the load, both taken between cell centres, and must be at most
45 um. Release 1.1's task-bank branches have 52.2 and 49.5 um, and release
1.2 keeps every load within 42.7 um, so the limit fails the fault of
release 1.1 and passes its fix.

Both rules were broken on earlier layouts. On layout A2 one buffer below
the ``cs_`` input-stage gate drove eleven leaf buffers over about
97 x 56 um, whose inputs read up to 69.8 ps, and on layout A7 a load lay
56.0 um out of the way. After the tree is built and routed globally,
``flow/clock_split.tcl`` moves such loads to twins of their buffer, fed
from the buffer's input net. Every load keeps its number of levels, so
the branch's latency stays where the tree builder balanced it. First, a
load with a detour over 40 um moves to a twin placed beside the parent's
driver. The aim keeps 5 um under the limit. The script then reads
the slew at every tree pin at TT on the global routes. A net whose loads
read over 55 ps gets a twin beside its buffer, and the loads on the far
half of the wider spread move to it. The aim of 55 ps leaves room for the
difference between the estimate and extraction. A clock gate that then
feeds two buffers goes one size up. In layout A8, three loads move to twins
beside their parents and three nets are split. Its worst load lies 38.6 um
out of the way, and its worst pin reads 56.1 ps at TT.

Skew at the flops keeps the share of the period that section 13.3 allowed
(45 ps at SS and 28 ps at FF at 1,066.7 ps), since a new tree is repaired
for hold after it is built. At 1.0 ns core_clk skew at the flops may be
42 ps at SS and 26 ps at FF (release 1.2: 34.1 and 21.7 ps, record E2).

ctrl_clk is balanced to core_clk at the registers as in section 5.3. Hold
at FF must end at +6 ps or more inside the block, so that flat timing at
the chip, which can read hold a few ps worse than the block alone, keeps a
margin.

14.6 Power and IR drop
----------------------

At 1.0 ns every dynamic figure rises by 6.7% and leakage stays. The table
below scales release 1.2's figures (run O6, with 1.57 mW of leakage) and the
SRAM estimate of section 3.4. The static drop is linear in the current.

.. table:: Power and IR drop at TT (estimate)

   ======================================= ================ ============================
   Figure                                  Release 1.2      Grade
   ======================================= ================ ============================
   Full-load power                         16.12 mW         About 17.1 mW, 17.4 mW at
                                                            the leakage cap
   An SRAM accessed every cycle            2.52 mW          2.69 mW
   SRAMs at full load (section 3.4)        7.88 mW          8.41 mW
   Static drop at 1.25 x full load (VSS)   1.07%            1.13% to 1.16%
   ======================================= ================ ============================

On layout A2, sign-off reads 17.23 mW at full load and a static drop of
0.93% (run S20, against 0.90% for release 1.2 in run S15), both resting on
the SRAMs' estimated power. The workload windows of sign-off and of the
project's checks follow the testbench at 1.0 ns.

14.7 Sign-off
-------------

The grade's sign-off configuration, ``ferret_iser_1ghz``, includes the
grade's locked limits and its own shared settings, since those of the
937.5 MHz grade name its constraints and cannot be overridden. Its design
file has the clocks at 1.0 and 2.0 ns and release 1.1's RTL and testbench,
and its modes read ``constraints/func_1ghz.sdc`` and
``constraints/shift.sdc``.

The ``[frozen]`` table keeps the ports, pin shapes, pin order and outline
of release 1.2's final DEF, which shows that the grade is a drop-in
replacement. The two faults of ECO 1 must still fail the locked testbench.
The locked list of open items has one row, ``*``, so ``signoff/pending``
may list any miss of the grade with its figure and cause. The targets of
section 11 hold for the grade, with the changes below.

.. table:: Targets of the grade that differ from section 11

   ================================ ============================== ==================================
   Target                           Limit                          Measured by
   ================================ ============================== ==================================
   Periods                          1.0 ns and 2.0 ns, setup and   Sign-off check slack, func mode,
                                    hold met                       SS and FF
   Port budgets and port-register   Section 14.2                   Sign-off checks sdc, slack and
   skew                                                            clocks
   Cell count                       Locked count 100,000, size     Sign-off check size
                                    ratio 1.0
   Register file clock offset       Write at most 10 ps ahead of   Tree step, which stops the flow
                                    read at SS                     above the limit
   Clock tree detour                Section 14.5                   Project clock detour script
   Added leakage                    At most 0.35 mW at TT          Project power script, leakage
                                                                   of run workload_full
   Hold at FF                       +6 ps or more                  Sign-off check slack, FF
   ================================ ============================== ==================================

Every project check runs on the grade's final layout at 1.0 ns, as on
release 1.2's. Release 1.3 is made from a fresh clone, with both grades
under the release bars and each with its own hand-off views.

14.8 Results
------------

Release 1.3 is layout A8, signed off from a fresh clone of commit b424d88
(runs S23 and S27). The main figures are listed below, and every target
with the run that gave it is in the README's table for the 1 GHz grade.

.. table:: Release 1.3 against its targets

   ====================================== ====================== =========================
   Figure                                 Target                 Release 1.3
   ====================================== ====================== =========================
   Setup slack, func mode, SS             0 or more              +49.4 ps (run S23)
   Hold slack, FF                         6 ps or more           +8.9 ps (run S23)
   Port-register skew, core_clk           50 ps or less          44.7 ps (run S23)
   Write clock ahead of read clock        10 ps or less          none ahead (run O9)
   Tree slew at TT                        60 ps or less          56.1 ps (run O9)
   Tree detour                            45 um or less          38.6 um (run O9)
   Skew at the core_clk flops, SS and FF  42 ps and 26 ps        74.5 ps and 43.0 ps,
                                                                 missed (run O9)
   Cell area, utilization                 54% within 0.2 points  8,420.2 um2, 54.04%
   Added leakage at TT                    0.35 mW or less        +0.0002 mW (runs S15, S23)
   SLVT share                             32% or less            1.8%
   Quarter and idle over full load        40% and 15%            37.4% and 9.9% (run O9)
   Static drop at 1.25 times full load    3% or less             1.12% (run O9, estimate)
   ====================================== ====================== =========================

The flop skew is the one miss. The tree step's twin buffers made the
branches below them up to 40 ps early against the tree as the tree builder
balanced it, and a trial that balanced each twin's registers back to their
arrival before the change still left 70.6 ps, since the gated branches also
differ as the tree builder and repair leave them. Timing closes with it,
and the port registers stay within their limit. It is listed as an open
item of release 1.3, and release 1.4 closes it (section 15).

15 Clock ECO 3 on the 1 GHz Grade
=================================

Release 1.4 is release 1.3 with its core_clk tree balanced at the flops. The
change is a clock ECO on release 1.3's routed database, ``make eco3`` in the
build folder ``build/eco3``, as ECO 2 was on release 1.1. Release 1.3 stays
as it is and is still rebuilt exactly. Ports, pins, outline, logic and the
place of every cell of release 1.3 stay, so the chip takes release 1.4 with
new timing views only.

15.1 Fault
----------

Release 1.3 ends with 74.5 ps of skew at the core_clk flops at SS and
43.0 ps at FF, against the allowance of 42 ps and 26 ps of section 14.5.
Its core_clk port-register skew in functional mode is 44.7 ps at SS against
50 ps (release 1.2: 20.2 ps). Two causes add up. The tree step moves loads
to twin buffers (section 14.5), and the branches below a twin arrive up to
40 ps early, since the twin drives a lighter net. The gated branches also
end apart as the tree builder and the timing repair leave them. Record A8
gives both.

15.2 Groups and window
----------------------

The registers on one leaf net are a group. Release 1.3 has 9,526 core_clk
flops on 1,215 leaf nets. Each group's arrival is timed at SS and FF on the
layout's extracted parasitics, midway between early and late arrival, as in
the clock report of section 14.5.

The window at each corner ends at the latest group's arrival, 379.9 ps at
SS and 205.6 ps at FF. It is 38 ps wide at SS and 24 ps at FF, 4 ps and
2 ps under the allowance, which leaves room for the routed wires of the new
cells. The window thus starts at 341.9 ps at SS and 181.6 ps at FF. A group
that starts before the window at either corner is early. Release 1.3 has
189 early groups with 1,538 flops. Lifting every group to the latest one
would cost up to 74.5 ps of setup on paths out of the earliest groups, and
hold repair far beyond the area that the utilization band leaves.

The mean arrival of all core_clk flops, from which the port budgets count
(section 14.2), is 354.8 ps at SS and 192.5 ps at FF. It must stay within
10 ps of these figures.

.. table:: Allowances of release 1.4

   ================================================= ======================= ==================
   Figure                                            Release 1.3             Release 1.4
   ================================================= ======================= ==================
   core_clk skew at the flops, SS and FF             74.5 ps, 43.0 ps        42 ps, 26 ps
   Mean arrival of the core_clk flops, SS and FF     354.8 ps, 192.5 ps      Within 10 ps
   Port-register skew, core_clk, func mode, SS       44.7 ps (limit 50 ps)   Aim 35 ps
   Write clock ahead of read clock, SS               None ahead              10 ps
   Setup at SS, hold at FF                           +49.4 ps, +8.9 ps       0, +6 ps
   Tree pin slew at TT, tree detour                  56.1 ps, 38.6 um        60 ps, 45 um
   Utilization                                       54.04%                  54% within 0.2
   Idle and quarter over full-load power             9.9%, 37.4%             15%, 40%
   ================================================= ======================= ==================

15.3 Delays
-----------

The tree is searched from the root buffer down. A tree cell heads an early
branch when at least half of the flops below it are in early groups and all
its groups fit in the window at both corners after one common lift. The
search stops there. Elsewhere it goes a level down, and an early group hung
directly on a cell that heads no early branch gets a delay of its own,
which drives only that group's flops.

An early branch gets one delay cell where it leaves the shared tree, at the
input of its twin, gate or branch buffer. Where a root gate heads the whole
branch, the cell goes on the gate's output, so that it stops in idle
cycles. Loaded tree buffers are not sized down, since a smaller buffer
breaks the slew bar at its output. Every twin of release 1.3 stays, since
it serves the slew bar or a load out of its buffer's way, and a twin's
branch is delayed at the twin's input. The register files' read and write
gates share one leaf net and have no flops, so a delay for either can only
go above that net.

The delay cells are RVT buffers, as the rest of the tree, from ``BUFx2`` to
``BUFx24``. One such cell lifts a branch by 14 to 35 ps at SS, and by
about 0.5 to 0.6 of that at FF. Each branch takes the cell with the
smallest lift that brings its earliest group to the window's start at both
corners, keeps its latest group inside the window, and stays under the
branch's launch cap. Where no single cell reaches the start, the branch
takes two: each first cell that fits is tried from the smallest lift up,
and the first pair that reaches the start is kept. Where no pair fits
either, the branch is replaced by the branches and groups below it.

The launch cap is the worst setup slack at SS of the paths that the
branch's flops launch into flops outside the branch, less 10 ps. Flops
outside are lifted less or not at all, so every lift is taken from those
paths. A branch that cannot be lifted enough is reported with its worst
path.

15.4 Routing and repair
-----------------------

The delay cells are placed in the nearest stretch of fill that holds them,
and only the fill under each is taken out. The nets at their pins are routed
again, and every other net keeps its wires. Hold is then repaired at 10 ps
on the ends that miss it, and setup at SS by threshold-voltage swaps of the
same footprint. The grade's flow keeps 8 ps, but after the delays the
flow's extraction read hold at the input ports 2 ps above sign-off, which
left +6.1 ps at FF (record E3), so the ECO keeps 2 ps more. The area of the hold cells is
paid for by smaller cells where setup keeps 10 ps, each in its own place.
Fill gives way to the hold cells, and release 1.0's finish stage fills every
gap again. No cell of release 1.3 moves.

.. table:: ECO 3 stages (``make eco3``, build folder ``build/eco3``)

   =============== ===================================================================
   Stage           Work
   =============== ===================================================================
   eco3_clock      Groups, window and branches on release 1.3's extraction; delay
                   cells chosen, placed in fill and timed with no data repair
   eco3_route      Delayed clock nets routed, extracted and timed; hold and setup
                   repaired; touched nets routed again
   eco3_finish     Release 1.0's finish stage on the routed change
   =============== ===================================================================

15.5 Sign-off
-------------

ECO 3 has its own sign-off configuration, ``ferret_iser_1ghz_eco3``, with the
grade's locked limits, its shared settings and design file, release 1.1's
testbench and the two faults of ECO 1. Its ``[frozen]`` table starts from
release 1.3's final DEF and keeps the ports, pin shapes, pin order, outline,
logic and the placement of every start cell. Its goals bound the cells
added, removed, resized and moved, and the nets rerouted, from the first
trial.

Every project check of section 14 runs on the ECO's layout. The clock
report judges the skew at the core_clk flops at SS and FF against the
allowance of the layout, the write clock's lead at SS, and for the ECO the
mean arrival against release 1.3's. The allowance is 45 ps and 28 ps for
releases 1.0 to 1.2 (section 13.3) and 42 ps and 26 ps for releases 1.3
and 1.4. The report fails release 1.3's layout, and ``make eco3-own-checks``
first runs it there as its bad case.

15.6 Results
------------

Release 1.4 is layout E3, signed off in the working build (runs S31 and
O12) and again from a fresh clone of commit 72da363 with the same figures
(runs S33, O13 and S39). Its figures against the allowances of section 15.2
and the targets of section 14.7 are listed below. Every target with the
run that gave it is in the README's table for the 1 GHz grade.

.. table:: Release 1.4 against its targets

   ====================================== ====================== =========================
   Figure                                 Target                 Release 1.4
   ====================================== ====================== =========================
   Skew at the core_clk flops, SS and FF  42 ps and 26 ps        38.9 ps and 22.0 ps
                                                                 (run O12)
   Mean arrival, SS and FF                Within 10 ps of        358.4 ps and 194.5 ps
                                          354.8 ps and 192.5 ps  (run O12)
   Port-register skew, core_clk           Aim 35 ps, limit 50 ps 18.2 ps (run S31)
   Write clock ahead of read clock        10 ps or less          none ahead (run O12)
   Setup slack, func mode, SS             0 or more              +23.9 ps (run S31)
   Hold slack, FF                         6 ps or more           +8.2 ps (run S31)
   Tree slew at TT                        60 ps or less          56.1 ps (run O12)
   Tree detour                            45 um or less          37.6 um (run O12)
   Cell area, utilization                 54% within 0.2 points  8,437.8 um2, 54.10%
   Quarter and idle over full load        40% and 15%            37.5% and 10.1% (run O12)
   Static drop at 1.25 times full load    3% or less             1.14% (run O12, estimate)
   Cells added, resized, moved            Goals 200, 10, 0       184, 0, 0 (run S31)
   ====================================== ====================== =========================

Setup at SS fell by 25.5 ps, since the flops of the lifted branches launch
into flops lifted less. The worst path runs from the ``tc_`` input stage,
whose flops rose by about 28 ps at SS, into the response builder. Every
branch kept at least 10 ps of launch slack on the flow's extraction, and
sign-off reads 23.9 ps.

16 Compact Derivative
=====================

Release 1.5 is a derivative of the 937.5 MHz grade that does the same work
in about 15% less die area. It takes release 1.1's RTL, testbench and
synthesis, and release 1.2's clocks, modes, constraints, port budgets, port
list, pin edges and pin order. The outline changes, and with it the macro
places, the pin positions, the straps of the power grid, the bumps over the
block and the clock tree, and every port buffer is held beside its pin. The
block is laid out anew in ``build/compact`` (``make compact``), and its
sign-off configuration is ``ferret_iser_compact``. Releases 1.0 to 1.4 stay
as they are. The findings of its review are part of this section
(FERRET-ISER Design Review, section 6).

The derivative's layouts are listed below. Layout C5 is the release's.

.. table:: Layouts of the derivative

   ==== ================= ============ ========== =========== ==================================
   Run  Outline (um)      Port buffers Tree slew  Utilization Outcome
                                       aim (ps)   routed
   ==== ================= ============ ========== =========== ==================================
   C1   178.4 x 148.7     Free         60         Not routed  Global route only, arrangement
                                                              of the macros kept
   C2   178.4 x 148.7     Free         60         63.92%      Views check fails at
                                                              ``rx_tdata[232]`` (run V9)
   C3   178.4 x 148.7     Held         60         64.21%      Over the band, outline sized
                                                              again
   C4   178.74 x 149.04   Held         60         64.10%      Tree slew 83.9 ps at TT (run O16)
   C5   178.74 x 149.04   Held         50         64.04%      Release layout
   ==== ================= ============ ========== =========== ==================================

16.1 Outline
------------

The die stays a rectangle 1.2 times as wide as it is tall, with the core 8
rows inside it on every side, and the routed block must fill 64% of the core
within 0.2 points, counting cells, taps and macros as the utilization check
does. The outline is sized from the routed instance area of a trial and
never from the placed area alone (FERRET-ISER Design Review, section 6, row
D2).

The trial outline of 178.4 x 148.7 um is the one that release 1.2's routed
area of 16,089 um2 gives at 64%. The floorplan snaps it to a die of 178.416
x 148.770 um and a core of 25,148.2 um2. Its placement holds 15,419.8 um2 of
instances, 61.32% (run C1). Routed with free port buffers, the block took
16,074.1 um2 or 63.92% (run C2). With the port buffers held at their pins
(section 16.3), the same placement flow gave 15,419.0 um2 placed and 16,148.7
um2 routed, 64.21%, which lies over the band (run C3). The outline was
therefore sized again from run C3's routed area.

A die of height *H* has a core of (1.2 *H* - 4.32) x (*H* - 4.32) um
(section 6.2). At 64%, run C3's 16,148.7 um2 needs a core of 25,232.3 um2,
which a die of about 178.76 x 148.97 um gives. The setting of 178.74 x
149.04 um is that die on whole sites (0.054 um) and rows (0.27 um). The
table below sizes the outline at 64% from each estimate of the instance area
and gives the share of each core that the release layout's routed 16,164.7
um2 would fill.

.. table:: Outline at 64% from each estimate

   ===================== ======== ========== ================= ========= ============
   Instance area taken   um2      Core (um2) Die (um)          Die (um2) Layout C5
   ===================== ======== ========== ================= ========= ============
   Placed alone (C5)     15,416.0 24,087.5   174.77 x 145.64   25,453    67.11%
   Placed plus 950 um2   16,366.0 25,571.9   179.93 x 149.94   26,978    63.21%
   Routed (C3)           16,148.7 25,232.3   178.76 x 148.97   26,630    64.06%
   Release outline                25,242.1   178.740 x 149.040 26,639.4  64.04%
   ===================== ======== ========== ================= ========= ============

The locked die band is 26,100 to 26,900 um2. The placed area alone gives a
die under the band, and release 1.2's growth of 950 um2 a die over it. Both
would miss 64% within 0.2 points.

The release outline has a core of 174.420 x 144.720 um (2.16 to 176.58 um by
2.16 to 146.88 um, 536 rows, 25,242.1 um2), one row and six sites more than
the trial outline. The die is 26,639.4 um2 (aspect 1.1993), 14.6% less than
release 1.2's 31,204.8 um2, and the core 15.0% less than its 29,690.8 um2.
Layout C5 places 7,805.3 um2 of cells, 120.1 um2 of taps and 7,490.6 um2 of
macros, 15,416.0 um2 or 61.07%. Routed, its cells take 8,554.0 um2 and the
block 16,164.7 um2, 64.04% (run O17). At this core, 63.8% to 64.2% is
16,104.5 to 16,205.4 um2 of instances, which leaves the block 60.2 um2 above
the floor of the band and 40.7 um2 below its ceiling. The tree and the
repair added 748.7 um2, 3.0 points of the core, against 654.3 um2 in layout
C2 and 950 um2 (3.2 points at 54%) in release 1.2. The placed band of the
floorplan check is 60.0% to 64.2%, the routed band less the 950 um2 planned
for tree and repair, which are 3.8 points of this core.

16.2 Floorplan
--------------

The released rules of sections 6.4 and 6.5 stay. The data flow runs from the
west edge into the task banks and back west, and the command queue stands on
the east edge with its output stage. Macros are mirrored and never rotated.
Every pin edge of a macro faces at least 14 um of rows, gaps narrower than a
channel get hard blockages, and channel mouths get soft blockages. The
floorplan script takes the outline as a setting and finds every object by
query. From the east edge the macro row still takes 132.2 um of the core's
width, so the west strip and the band between the banks shrink. The regions
of layout C5 below are read from its floorplan log, in um from the die's
origin.

.. table:: Regions (um)

   ====================== ================================= =================================
   Region                 Release 1.2                       Release 1.5
   ====================== ================================= =================================
   Core, x and y          2.16 to 191.43, 2.16 to 159.03    2.16 to 176.58, 2.16 to 146.88
   West strip, x          2.16 to 59.22 (57.06)             2.16 to 44.37 (42.21)
   Session table, x and y 18.36 to 26.72, 52.51 to 108.59   18.36 to 26.72, 46.42 to 102.50
   Bank pair, x           59.22 to 92.66                    44.37 to 77.81
   Third bank macro, x    108.86 to 125.58                  94.01 to 110.73
   Command queue, x and y 141.79 to 175.23, 38.50 to 122.59 126.94 to 160.38, 32.40 to 116.50
   Band between banks, y  44.16 to 117.02 (72.86)           44.16 to 104.88 (60.72)
   ====================== ================================= =================================

Every channel is 16.2 um wide. None is narrow enough to be closed, and the
six channel mouths are kept sparse.

The trial was first routed globally at 178.4 x 148.7 um, and its congestion
map, unit placement and worst paths were read before detailed routing (run
C1). The router left no overflow there, 27 gcells were congested, all
between x = 92.9 and 122.0 um, and setup and hold met the trial's gates
after the routing stage's repair (setup at least -20 ps, hold at least -5
ps). The released arrangement was therefore kept, and no second
arrangement, such as the third bank macros beside the command queue, was
built. The trial was run again on layout C5's tree (run C1), and those
figures follow.

The router leaves no overflow. At the first global route 72 gcell edges go
over their adjusted capacity, by 74 tracks in all, and after the repair 43
edges by 43 tracks, and each keeps free tracks. The congestion report names
41 gcells, 37 horizontal and 4 vertical. Of these, 28 lie along the east
edges of the two third bank macros (x = 108.9 to 110.6 um, y = 99.2 to
120.3 um at bank 0 and 33.6 to 37.6 um at bank 1), 5 at the mouth of the
channel from bank 0's third macro to the command queue, 6 at the east end
of the band and 2 in the west strip beside the session table (x = 25.7 um,
y = 82.1 to 84.9 um). The density of the free rows (rows less the macros and
their halos) after the routing stage's repair is listed below.

.. table:: Standard-cell density by region at global route (run C1 on layout C5)

   ==================== ================================ =========== =============== =======
   Region               Box (um)                         Cells (um2) Free rows (um2) Density
   ==================== ================================ =========== =============== =======
   West strip           2.16 to 44.37, full height       2,788.9     5,407.8         51.6%
   Band                 44.37 to 110.73, 44.16 to 104.88 2,574.1     3,960.3         65.0%
   Third macro to queue 110.73 to 126.94, full height    1,426.8     2,156.2         66.2%
   East of the queue    160.38 to 176.58, full height    438.2       2,252.3         19.5%
   Core                                                  8,457.5     16,942.3        49.9%
   ==================== ================================ =========== =============== =======

At global route, setup at SS reads -37.8 ps (TNS -59.0 ps) with 183 slew
violations, and hold at FF -1.8 ps in both modes. After the routing stage's
repair they read +22.3, +10.8 and +10.8 ps, with no slew or capacitance
violation. The worst path at SS runs from a task slot's state into the slot
allocator, and the next from a session table register file into the bypass
of section 2.4.

16.3 Pins
---------

The pins keep their groups, layers and order along each edge (section 6.3)
and move with the outline. The span of each group along its edge in layout
C5 is listed below, in um from the origin.

.. table:: Pin spans by edge (um)

   ===== ================================== ==== ====== ================ ================
   Edge  Groups                             Pins Layers Release 1.2      Release 1.5
   ===== ================================== ==== ====== ================ ================
   West  ``rx_``, ``tc_``, ``wr_``, ``rs_`` 954  M4, M6 2.19 to 158.94   2.19 to 146.80
   East  ``cq_``, ``cs_``                   388  M4, M6 38.54 to 122.46  32.46 to 116.36
   North Scan pairs 0 to 7, ``axil_``       122  M5, M7 2.36 to 57.87    2.32 to 43.09
   North Clocks, resets, test               6    M5, M7 94.91 to 106.58  80.03 to 91.73
   North Scan pairs 8 to 15                 16   M5, M7 128.65 to 189.39 113.82 to 174.54
   ===== ================================== ==== ====== ================ ================

The 954 west pins use 18% of the 3,015 M4 and 2,261 M6 tracks along the
core's 144.72 um (17% in release 1.2). The east pins stay beside the command
queue, and the north-west group uses 8% of the tracks over the 42.2 um west
of bank 0. The clocks, resets and test controls enter over the channel
between bank 0's pair and its third macro (x = 77.81 to 94.01 um), near the
middle of the north edge at 89.37 um.

Every port has one buffer of its own, the single buffer load of an input or
the buffer that drives an output. In the derivative the placement step
moves each such buffer that lies more than 5 um from its pin to the pin and
marks every one do-not-touch, so that no later repair removes, moves or
resizes it. Layout C5 holds 1,383 port buffers, of which 16 were moved (18
in layout C3). Releases 1.0 to 1.4 leave the setting off, and the
placements of releases 1.0 and 1.3 come out unchanged.

The rule answers the views check of run V9 on layout C2, which failed at
``rx_tdata[232]``. Its shift-mode Liberty view read 112.695 ps of hold slack
at SS against 103.608 ps in the netlist with its SPEF, 9.1 ps optimistic,
and 51.168 ps against 45.261 ps at FF, 5.9 ps optimistic, where the check
allows 5 ps (FERRET-ISER Integration Notes, section 7.3.1). The
timing-driven global placement had already buffered that port before the
port buffers were inserted. Its only load was a buffer at (114.26, 113.40)
um beside the flop ``u_rx_parser.stage_data[232]``, 116 um from the pin, so
the port drove a 116 um wire itself. The netlist gave that wire 49.9 ps at
SS, and the view gave the pin 23.1 fF. Layout C2 had 15 ports with a load
more than 20 um from the pin. Release 1.2 has 14 (worst 104.2 um, at
``rx_tdata[228]``) and releases 1.3 and 1.4 have 17 (worst 94.9 um, at
``rx_tdata[232]``), and their views pass, so a long port wire does not by
itself fail the check. Marking only the 1,170 buffers that the port step
inserts did not help, because the buffer of ``rx_tdata[232]`` came from the
placement and stayed 116.25 um away. With the rule, no port of layout C3
has a load more than 7 um from its pin. On layout C5 the views check
passes, and no port's shift-mode view is more than 5 ps optimistic (run
V10).

16.4 Power grid and bumps
-------------------------

The grid keeps the layers, widths and pitches of section 7.1, and its M8 and
M9 straps follow the bump lines that cross the die. On the bump grid of
section 7.2 the derivative lies under the columns x = 0, 50, 100 and 150 um
and the rows y = 0, 50 and 100 um. The row y = 150 um lies 0.96 um above the
die, so the block has 6 bumps a rail against 8, and 6 M8 straps a rail
against 7, while the M9 straps stay at 16 a rail. The floorplan script
writes one IR source a bump, on the M9 strap of its rail under the site. The
VDD sources lie at (3.160, 2.151), (3.160, 100.000), (51.500, 50.000),
(101.500, 2.151), (101.500, 100.000) and (151.500, 50.000) um, and the VSS
sources at (6.160, 50.000), (48.500, 2.151), (48.500, 100.000), (98.500,
50.000), (148.500, 2.151) and (148.500, 100.000) um. The trial outline had
the same 12 sources.

The derivative's shared sign-off settings are its own and list these 12
points, since those of the 937.5 MHz grade list 8 bumps a rail, four of them
at y = 150 um, and an included file cannot override another (FERRET-ISER
Design Review, section 6, row D1). ``make compact-checks`` compares the two
lists and fails when they disagree. The static drop must stay at most 3% per
rail at 1.25 times full-load power, judged on the project's IR check
(section 7.3). On layout C5 it reads 1.35% on VDD and 1.39% on VSS, from
16.12 mW at full load (run O17, estimate). Fewer bumps feed the same
current, and the worst points of both rails lie at the north edge of the
core at x = 78.95 um, about 47 um from the bump row y = 100 um.

At the trial outline the floorplan log reported 14 places on VSS along the
north edge of the command queue (y = 116.31 um) where no via was placed
between M5 and M6. At the release outline it reports none, and release 1.2's
log reports none either. The cause was not looked into.

16.5 Clock tree
---------------

The tree builder aims at 50 ps of slew at the registers, where releases 1.0
to 1.4 aim at 60 ps. After it, the derivative's tree step puts a buffer
beside the pin of each clock whose farthest load lies more than 50 um from
the pin (``flow/clock_root.tcl``). This comes before ctrl_clk is balanced to
core_clk (section 5.3), so that the balance counts the new buffer. The
register files' write gates then move onto their read gates' leaf net, and
the write data nets are held, as in section 14.3. No load moves to a twin
buffer. The allowances are release 1.2's (sections 13.3 and 14.5), and hold
at FF keeps +6 ps for flat timing at the chip.

The step was chosen from five trials on one placement in the trial outline
(runs C-A to C-E, record C2), listed below. Skew at the tree step is an
estimate on the global routes.

.. table:: Tree step trials

   === ============================ ================ ==============================================
   Run Step after the tree builder  Skew SS, FF (ps) Outcome
   === ============================ ================ ==============================================
   C-A Register file clocks and     42.9, 33.7       Four twins and two gates one size up.
       twins, as in the 1 GHz grade                  Segmenter gate 2 went from ICGx1 to ICGx2 and
                                                     its branch ran early (mean 376.4 against 392.7
                                                     ps), so FF was over 28 ps
   C-B C-A, then the router's own   42.9, 33.7       No round kept a change (Tools, section 5)
       tree repair, four rounds
   C-C Register file clocks         30.2, 23.7       Routed: skew 36.8 and 24.6 ps, detour 42.2 um,
                                                     write clock 1.0 ps after read, but 63.4 ps at
                                                     TT at ``clkbuf_0_core_clk/A`` on a port net of
                                                     100 um
   C-D None, as in release 1.0      30.2, 23.7       Write clock 7.6 ps ahead of read
   C-E Clock pin buffers, then      About 30         Chosen, the same layout as C2
       register file clocks
   === ============================ ================ ==============================================

In run C-A the twins and the larger gates put FF skew over its allowance,
and run C-C kept every load within 45 um without them, so the step has no
twin and none can be left early. Run C-C missed only the slew at the root
buffer, which the tree builder puts at the middle of the loads, 100 um from
the core_clk pin. A buffer beside the pin drives that wire instead and
delays every register of the clock alike. In layout C5 core_clk's farthest
load lay 58.1 um from its pin and ctrl_clk's 71.1 um, so both got one.
ctrl_clk then took five root buffers, at a mean latency of 402.3 ps against
392.6 ps for core_clk at the tree step. The register file step moved the
write gate from ``clknet_leaf_10_core_clk`` to ``clknet_leaf_11_core_clk``
and held 128 write data nets.

The slew aim was set on the release outline. Layout C4 kept the aim of 60
ps, and its tree read 83.9 ps at TT at ``clockgate$_169/CLK``, with 428 of
its 23,768 tree pins over 60 ps (run O16). All of them hang on the leaves of
the task manager's gated clock (``u_clock_control.u_gate_task_manager``).
Seven leaves drive 19 to 35 loads each, every load reads over 60 ps, and the
leaves' inputs read 30 to 37 ps, so the leaves themselves are overloaded.
One leaf drives 34 slot clock gates spread over x = 91 to 134 um and y = 3
to 57 um. The tree builder had estimated 61.5 ps at the registers. Layout C3
had read 55.0 ps with the same settings on the trial outline, one row
smaller, so the way the
leaves cluster moves with the placement. Two trials on layout C4's placement
then aimed lower, as listed below.

.. table:: Slew aim of the tree builder on the release outline

   ======== ======== ============== ========================================= ================ ===========
   Run      Aim (ps) Estimate at    Worst tree pin at TT                      Skew SS, FF (ps) Utilization
                     registers (ps)
   ======== ======== ============== ========================================= ================ ===========
   C4       60       61.5           83.9 ps, 428 pins over 60 ps              40.4, 27.2       64.10%
   C-G      55       55.3           75.3 ps, 368 pins over 60 ps              32.1, 19.1       63.87%
   C-F (C5) 50       50.4           56.6 ps at ``clkbuf_3_5__f__011019_/A``   35.1, 20.6       64.04%
   ======== ======== ============== ========================================= ================ ===========

An aim of 55 ps still left leaves of the same gated clock over the bar, at
up to 75.3 ps. On both failing trees the builder's estimate at the
registers lay about 20 ps under the worst routed pin (61.5 against 83.9 ps,
55.3 against 75.3 ps), so the margin must be taken in the aim. At 50 ps the worst routed pin reads
56.6 ps, 3.4 ps under the bar. No aim between 50 and 55 ps and none under 50
ps was tried.

Run C-F gave layout C5, byte for byte. Its worst tree pin reads 56.6 ps at
TT over 23,778 pins, the skew 35.1 ps at SS and 20.6 ps at FF, and the
write clock of the register files comes 3.6 ps after the read clock (run
O17). The worst detour is 45.0 um, at the limit, where
``clkbuf_leaf_0__011018_`` on segmenter gate 2's clock reaches its load
``clkbuf_leaf_11__011018_``. The slew check reads every corner and judges
TT only, as for the released layouts. At SS the worst tree pin reads 70.1
ps.

16.6 Budgets
------------

The derivative keeps release 1.2's bars and adds those of its outline. The
table below gives both releases, each limit with the measured figure and the
run that made it. The release 1.5 figures are those of layout C5. The skew
rows are core_clk's, the port-register skew is taken at SS in functional
mode, the IR row gives VDD and then VSS, and the power ratios are of
standard-cell power over full load. Figures that rest on the SRAMs'
typical-only views are estimates.

.. table:: Budgets of release 1.2 and the derivative

   ========================= ==================== ================== ==================== ===================
   Item                      Release 1.2 limit    Release 1.2        Release 1.5 limit    Release 1.5
   ========================= ==================== ================== ==================== ===================
   Die area                  31,100 to 31,300 um2 31,205 um2 (S19)   26,100 to 26,900 um2 26,639 um2 (S44)
   Utilization, routed       54% within 0.2       54.19% (O6)        64% within 0.2       64.04% (O17)
   Utilization, placed       50.6% to 54.2%       Not recorded       60.0% to 64.2%       61.07% (C5)
   Global-route overflow     0                    0 (L7)             0                    0 (C1)
   Setup at SS               0 or more            +47.5 ps (S19)     0 or more            +45.1 ps (S44)
   Hold at FF                0, ECO 2 kept 5 ps   +8.1 ps (S19)      +6 ps or more        +14.3 ps (S44)
   Port-register skew        53.3 ps              20.2 ps (S19)      53.3 ps              18.4 ps (S44)
   Flop skew, SS and FF      45 ps, 28 ps         34.1, 21.7 ps (O6) 45 ps, 28 ps         35.1, 20.6 ps (O17)
   Tree pin slew at TT       60 ps                55.8 ps (O6)       60 ps                56.6 ps (O17)
   Tree detour               45 um                42.7 um (A8)       45 um                45.0 um (O17)
   Write clock ahead of read None set                                10 ps                3.6 ps after (O17)
   Bumps, VDD and VSS        8, 8                                    6, 6
   IR at 1.25 x full load    3% per rail          1.05%, 1.07% (O6)  3% per rail          1.35%, 1.39% (O17)
   SLVT cells                32%                  1.8% (O6)          32%                  2.5% (O17)
   Idle, quarter load        15%, 40%             9.5%, 37.3% (O6)   15%, 40%             10.2%, 37.1% (O17)
   Gated flops               95%                  99.8% (O6)         95%                  99.8% (O17)
   SRAMs in idle cycles      None                 None (O6)          None                 None (O17)
   ========================= ==================== ================== ==================== ===================

Every figure meets its limit. The tree detour lies at its limit
(section 16.5). The worst setup path at SS runs from a session table
register file into the bypass of section 2.4, and the worst hold path at FF
lies on the scan path between two task queue entries. Against layout C2
(runs S40 and O15) setup fell by 2.1 ps and hold rose by 2.9 ps. Idle power
rose from 9.0% to 10.2% of full load, mostly in the clock network, whose
idle power went from 0.554 mW to 0.627 mW. The cause of that rise was not
looked into.

16.7 Sign-off
-------------

The configuration ``ferret_iser_compact`` includes the derivative's locked
limits, which hold release 1.2's bars with the die band of section 16.1, and
its own shared settings with the sources of section 16.4. Its design file
and testbench are release 1.1's, and the two faults of ECO 1 must still fail
the testbench. Its ``[frozen]`` table starts from release 1.2's final DEF
and keeps the ports and the pin order, so the chip connects the derivative
as it connects release 1.2. The locked list of open items has one row,
``*``.

Every project check runs on the derivative's layout (``make
compact-own-checks``), and the utilization check at 64% is first seen to
fail at a target of 54%. CI runs the derivative's lock, design and bench
checks, its placement with the placed checks and the early sign-off, and the
floorplan check with its outline and placed band. The runs of the working
build on each layout are listed below.

.. table:: Sign-off, project checks and views by layout

   ====== ================== ==================================================
   Layout Runs               Outcome
   ====== ================== ==================================================
   C2     S40, S41, O15, V9  S40 passed 30 checks and failed only the record
                             check, since the recorded figures held no row of
                             the derivative yet, and S41 recorded them.
                             O15 passed. V9 failed the shift-mode view check at
                             ``rx_tdata[232]`` (section 16.3)
   C3     \-                 Routed at 64.21%, over the band (section 16.1).
                             Its clock checks passed, with 55.0 ps of tree
                             slew at TT
   C4     O16                Failed the clock slew check, 83.9 ps at TT
                             (section 16.5)
   C5     O17, S43, S44, V10 O17 passed. S43 (``make compact-record``)
                             recorded the figures again. S44 gave SIGNOFF PASS,
                             with 31 checks passed and antenna, rebuilt views
                             and levels not applicable. V10 wrote the views,
                             and every views check passed (section 16.3)
   ====== ================== ==================================================

In run O17 all 16 scan chains shift on the placed and the final netlist
(3,417 shifts through 10,229 flops), no control output is unknown after
reset on the RTL or the final netlist over 247 cycles, and none of the 12
SRAMs is enabled or clocked in the idle window. The bad cases of the
detour check (release 1.1's tree) and of the register file clocks (read
clocks 600 ps late) fail as they must, and the 16 cases of the checks' own
tests give the expected result. In run S44 the DRC deck ran on 54 of the
die's 270 windows, 44,594 markers lie in the 16 rules that stock blocks
break too, and LVS traced the metal to the cells' pins, since the kit has
no LVS deck. The testbench catches 27 of 30 mutants (90%) and 15 of 20
control mutants (75%).

Release 1.5 is made from a fresh clone, with release 1.2, release 1.4 and
the derivative under the release bars, and the release's figures are those
of record S53.

17 Releases 2.0 to 2.2
======================

17.1 Content
------------

Releases 2.0 to 2.2 carry the reset mend of sections 4.4 to 4.6 and 5.7 in
the RTL of the three layouts of the block. Release 2.0 is the 937.5 MHz
grade, release 2.1 the 1 GHz grade of section 14 and release 2.2 the compact
derivative of section 16. Each keeps the clocks, modes, constraints, port
budgets, ports, pin edges and pin order of the release that it replaces,
and the outline of that release. The RTL is release 1.0's with release
1.1's patch and the mend's patch, and the testbench release 1.0's with
release 1.1's patch and the patch of the mend's runs (FERRET-ISER Testbench
and Reference Model, section 8). Synthesis of the mend adds 370 cells
(21.1 um2) and one register, ``core_reset_last_q``, to release 1.1's.

17.2 Flow
---------

The three layouts are new runs of one flow, each from its own synthesis:
release 1.0's stages with the compact derivative's tree step (section
16.5), held port buffers (section 16.3) and the routing stage's power
recovery of section 14.4. Two changes come from the trials of record N1.

* The tree builder gives a tree buffer at most half its capacitance limit,
  and keeps at most 60 um between two cells of the tree. It aims its slew at
  the registers' clock pins only. Without these bounds it left tree nets of
  170 to 220 um of wire to ten or more leaf buffers, whose farthest inputs
  read up to 66 ps at TT against the bar of 60 ps. The 1 GHz grade keeps the
  first bound alone, because the second raised its skew at SS from 26 to 39
  ps against 42 ps and its hold repair took it over the utilization band.
* The tree step moves a tree buffer along the line to its parent's driver,
  by at most 20 um, until no load lies more than 40 um out of its way, 5 um
  inside the detour limit of section 14.5. The builder places a buffer at
  the middle of its loads, and one that lay beside the buffer's parent left
  a detour of 45.3 um in the derivative.

17.3 Budgets
------------

The table below gives each release's limits and measured figures, with the
run that made each figure. The skew rows are core_clk's, the port-register
skew is taken at SS in functional mode, the IR rows give VDD and then VSS,
and the power ratios are of standard-cell power at SS, 0.63 V, 100 C.
Figures that rest on the SRAMs' typical-only views are estimates.

.. table:: Budgets of releases 2.0 to 2.2

   ========================= ===================== =================== =================== ===================
   Item                      Limit                 2.0                 2.1                 2.2
   ========================= ===================== =================== =================== ===================
   Die area                  31,100 to 31,300 um2, 31,205 um2 (S55)    31,205 um2 (S54)    26,639 um2 (S56)
                             2.2: 26,100 to 26,900
   Utilization, routed       54% within 0.2, 2.2:  54.07% (O21)        54.13% (O22)        63.93% (O23)
                             64%
   Setup at SS               0 or more             +49.8 ps (S55)      +42.5 ps (S54)      +45.0 ps (S56)
   Hold at FF                +6 ps or more         +11.7 ps (S55)      +8.0 ps (S54)       +12.3 ps (S56)
   Port-register skew, SS    5% of the period      19.4 ps (S55)       14.1 ps (S54)       17.2 ps (S56)
   Flop skew, SS and FF      45, 28 ps; 2.1: 42,   38.7, 21.5 ps (O21) 36.0, 19.2 ps (O22) 40.1, 22.5 ps (O23)
                             26 ps
   Tree pin slew at TT       60 ps                 54.4 ps (O21)       51.3 ps (O22)       48.6 ps (O23)
   Tree detour               45 um                 30.0 um (O21)       37.5 um (O22)       39.4 um (O23)
   Write clock ahead of read 10 ps                 0.5 ps (O21)        17.1 ps after (O22) 5.1 ps (O23)
   IR at full load, sign-off 2.4% per rail         0.82%, 0.86% (S55)  0.86%, 0.87% (S54)  1.09%, 1.14% (S56)
   IR at 1.25 x full load    3% per rail           0.96%, 1.04% (O21)  1.01%, 1.03% (O22)  1.27%, 1.35% (O23)
   SLVT cells                32%                   1.9% (O21)          1.3% (O22)          1.2% (O23)
   Quarter load at SS        40%                   38.5% (O21)         40.1% (O22), open   39.0% (O23)
   Idle at SS                15%                   11.7% (O21)         14.1% (O22)         12.2% (O23)
   Gated flops               95%                   99.8% (O21)         99.8% (O22)         99.8% (O23)
   SRAMs in idle cycles      None                  None (O21)          None (O22)          None (O23)
   ========================= ===================== =================== =================== ===================

Every figure meets its limit but release 2.1's quarter-load power at SS
(section 8.4). The worst setup paths at SS run from a session table
register file into the bypass of section 2.4 (releases 2.1 and 2.2) and
within a segmenter (release 2.0). In all three the handshake outputs are
timed from ``core_reset_q`` and ``ctrl_reset_q`` like any clocked output.
On release 2.1, for example, the worst output path of ``cs_tready`` at TT
starts at ``core_reset_q``, with 237 ps of slack.

17.4 Sign-off
-------------

Each release has one sign-off configuration, ``ferret_iser``,
``ferret_iser_1ghz`` and ``ferret_iser_compact``, which includes that
grade's locked limits and shared settings. The three share the design file
``eco/reset_design.json`` (at the 1 GHz grade's periods
``eco/reset_design_1ghz.json``). Each ``[frozen]`` table starts from
release 1.0's floorplan, which ``make reference`` builds from the frozen RTL,
and keeps the ports, pins, pin order and outline, or for the derivative the
ports and pin order. The testbench must fail on both faults of ECO 1 and on
each of the five reset faults, which ``tests/cases/faults`` puts back into
the mended RTL one at a time.
