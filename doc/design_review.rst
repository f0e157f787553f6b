.. ===========================================================================
.. design_review.rst -- FERRET-ISER review findings and their fixes
.. ===========================================================================

===========================
FERRET-ISER Design Review
===========================

1 Findings
==========

The plan of FERRET-ISER was reviewed before design work began, by working
concrete cases through it and recomputing its budgets. Rows R1 to R12 come
from the first review, rows S1 to S5 from a second review of the revised
plan, and row D1 from the detailed design of the segmenter. Every fix is now
part of the FERRET-ISER Specification or the FERRET-ISER Interface
Specification.

A finding is serious when the design would fail its function or a target,
and minor when a margin is at risk. The last column names the testbench run
or the check that must cover the case. The table records no result.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - Nothing came back from the command processor. A read's RDMA Writes
       could be posted before the array had staged the data, a write's
       response could free the slot before the array knew that the data had
       landed, and no work request carried a local buffer.
     - The command status stream ``cs_`` on the east edge carries a start
       with the buffer handle, or a final status. Transfers begin only on a
       start, and every work request carries the handle.
     - late_cp, with answers late and out of order. workload_full, with
       descriptors checked against the reference model.
   * - R2
     - Serious
     - A zero-length command (TEST UNIT READY) issued no work request, so
       it got no completion, no response and no slot free. Enough of them to
       fill the window closed the session for good.
     - A final status on ``cs_`` goes straight to the response builder, so
       every allocated slot gets exactly one response.
     - errors and window, with zero-length and failed commands among reads
       and the window still open afterwards.
   * - R3
     - Serious
     - With a context read and a progress write-back between bursts of 16,
       two segmenters gave 16 work requests in 33 cycles, 970 per 1,000
       cycles against the goal of 1,000.
     - Each segmenter holds its next task in registers and loads its
       context during the current burst. Progress travels with the task
       (D1).
     - throughput, ``FIGURE wr_per_kcycle`` at least 1,000.
   * - R4
     - Serious
     - A completion from before a core reset matched the next task in its
       slot after the reset. It gave a false good response, an early STag
       invalidation and a double free. A session closed and reopened with
       tasks in flight failed the same way.
     - A 4-bit epoch, advanced by each core reset, is carried in every
       ``wr_id`` and ``cq_`` descriptor. Returns with an old epoch or for a
       free slot are dropped and counted. A session close waits for its
       tasks.
     - resets, with completions and statuses from before a core reset
       delivered after it. window, with a close while tasks are in flight.
       The message model under ``make model``, with an old-epoch message.
   * - R5
     - Serious
     - Session flags kept in the register file survived a core reset and
       were unknown at power-up. A stale command passed the window check,
       and ``cq_tvalid`` went unknown in four-state simulation.
     - The open and closing flags are flops with reset, and a session open
       writes the whole table entry.
     - resets, with a command on a session after a core reset dropped.
       Four-state simulation, with no control output unknown after reset.
   * - R6
     - Serious
     - A core reset during a response left the transport engine's packet
       open, and the next response was appended to it. A reset after one
       receive beat made the parser take the next beat as a header.
     - The transport engine's ends of the four west streams are reset with
       ``core_rst_n``.
     - resets, with a core reset in each beat of a receive packet and of a
       response, and the bench's transport model reset with it.
   * - R7
     - Serious
     - A core event lasting one cycle was missed or counted at half rate by
       the control domain, and a control request held for two core cycles
       was carried out twice.
     - A phase signal from a control-domain toggle flop. Requests are taken
       once, results are held for two core cycles, and events are summed
       (0 to 2) over each control cycle.
     - throughput, with the counters equal to the model's counts after
       each phase. resets, with a reset in each cycle of a transfer
       between the clocks.
   * - R8
     - Serious
     - Input registers on an ungated branch and output registers behind two
       gate levels differed by about 90 ps of insertion, more than the
       53 ps (5% of the period) allowed around the mean arrival.
     - Every port register is behind exactly one gate, and the input stages
       are gated by their ``tvalid``.
     - Sign-off check clocks at SS and FF, and the port-register skew in
       the clock tree run.
   * - R9
     - Serious
     - With every SRAM counted at 2.5 mW, the task banks drew 2.6 W/mm2 and
       the drop reached about 5.5% at 1.25 times full load, with one source
       point a bump.
     - Each SRAM counts 2.5 mW times its access rate at full load, which
       its Liberty gives once its clock is gated per access. The bump grid
       is aligned to the block origin, and each IR map is read at the banks
       first.
     - Sign-off check ir, and the project's drop at 1.25 times full-load
       power with its map.
   * - R10
     - Minor
     - The required context fields filled all 192 bits and left no room for
       the session or the direction.
     - The length takes 24 bits (up to 16 MB). Progress, at first 12 bits
       in 4 KB units, is now kept out of the context (D1).
     - The bench's large-transfer cases, with a 16 MB transfer. errors, with
       a length of 2^24 dropped as malformed.
   * - R11
     - Minor
     - About 380 ungated flops, and input registers clocked in every idle
       cycle, put the 95% gating share and the idle power at risk.
     - The input stages sit behind gates that ``tvalid`` opens. Only the
       gate-enable flops, the phase toggle flop and the synchronizers are
       ungated.
     - The project's gating-share and power checks on the final netlist,
       with workload_idle and workload_full.
   * - R12
     - Minor
     - Channels of 6 um beside the macros got no taps, and the placer filled
       them with the hold buffers of the SRAM inputs.
     - Every pin edge of a macro faces the open core or a channel of at
       least 14 um. Narrower channels get hard placement blockages.
     - Floorplan check in CI, and the tap rule in sign-off's early run and
       check placement.
   * - S1
     - Serious
     - After an error the connection flushes the task's later work
       requests. When the first error report ended the task and freed its
       slot, a flush report for the old task could match the next task
       given that slot, because the epoch changes only at a core reset.
     - An error report only marks the task failed. The task is segmented to
       its end and ends at the report of its last work request (Interface
       Specification, section 6.3).
     - errors, with a late flush report for a slot that would otherwise
       have been reused.
   * - S2
     - Serious
     - The command processor was never told when a read's buffer could be
       used again.
     - Every started task, read or write and failed or not, gets a
       transfer-done notice on ``cq_`` before its slot can be reused
       (Interface Specification, section 5.2).
     - late_cp, workload_full and workload_quarter, each checking a notice
       for every started task.
   * - S3
     - Serious
     - A reset of both domains brought back an old epoch, so stale statuses
       and reports were accepted.
     - The epoch is kept across a control reset alone, advanced by a core
       reset alone and cleared only while both are in reset. The neighbours
       discard all earlier work before both resets are released (Interface
       Specification, sections 8.3 and 8.4).
     - resets.
   * - S4
     - Serious
     - The response path waited to put a write's data notice on ``cq_``.
       When the command processor held ``cq_tready`` low until its statuses
       on ``cs_`` were taken, and ``cs_`` waited for the response path,
       neither side could move.
     - Pending notices are held as one bit per slot, so the response path
       never waits for ``cq_``. The slot is held until its notice has been
       taken.
     - late_cp, with ``cq_tready`` low while ``cs_`` delivers statuses.
   * - S5
     - Serious
     - Each rail had a 50 um bump grid of its own, the two offset by 25 um.
       That needs twice the bumps that a 50 um package pitch allows.
     - VDD and VSS alternate on one 50 um grid aligned to the block origin.
       The IR analysis takes its sources at those sites, and the straps are
       sized for the same-rail spacing of about 71 um.
     - Sign-off check ir with those sources, and the project's drop at 1.25
       times full-load power.
   * - D1
     - Serious
     - A segmenter wrote a task's progress back to the context when it
       turned to another task. A quick re-read of the same slot could take
       the context before the write-back landed and repeat or skip work
       requests.
     - Progress travels with the task in the segmenter's registers and its
       start queue, and the context is never written after allocation.
     - throughput on 64 KB transfers, and the bench's large-transfer cases.

2 Review of ECO 1
=================

The plan of ECO 1 (counters cleared by a write, FERRET-ISER Specification,
section 12, with FERRET-ISER Interface Specification, section 9.1) was
reviewed before its RTL, by working cases cycle by cycle through the plan,
the counter and clock-gate logic of release 1.0 and its routed netlist. Rows
E1 to E4 come from a first reading of the plan and were folded into it before
it was written down. Rows F1 to F6 come from the review of the written plan,
and each fix is now part of the plan.

.. list-table:: Review findings of ECO 1
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - Serious
     - A clear written on an idle block, or with the core in reset, was
       lost. The counters run on the gated ``counter_clk``, whose enable
       opens only on an event or the control reset, so the clear got no
       clock edge.
     - The clearing write opens the counter gate in the control cycle in
       which it acts, without a new flop.
     - counter_clear_idle and counter_clear_core_reset, each from a count
       that is not zero. The ECO's second fault, which drops the write from
       the gate's enable.
   * - E2
     - Serious
     - The finish stage fills every site, so the patch had no legal place.
       Fill taken out and put back counts as removed and added start cells,
       and a plain detailed route moves untouched wires.
     - Fill is taken out only in windows around the new cells, and is
       listed and counted apart from the patch's cells. The rerouted-nets
       goal comes from a trial round.
     - Sign-off check frozen of the ECO, and its goals.
   * - E3
     - Serious
     - Release 1.0 routed at 54.17% against the utilization bar of 54.2%.
       A clear on 288 counter bits adds at least one gate a bit, about
       17 um2 at the smallest cell, so the check failed.
     - The net area of the change is measured from its synthesis first.
       Area is recovered by in-place downsizing inside the ECO if the patch
       needs more than the margin. The outline stays frozen.
     - The project's utilization check on the ECO's layout.
   * - E4
     - Minor
     - A clear in the first cycle after the control reset cannot be
       produced: the write ports are held in reset, so the first write is
       taken in the third cycle. The bench's model treated the counters as
       ranges for 12 cycles after a control reset.
     - The write is presented in the first cycle after release, and the
       interface gives the cycle in which it acts. Work requests are taken
       through the control reset in that run, so WR_ISSUED is not zero when
       the clear acts, and the model holds it exactly from the clear on.
     - counter_clear_after_reset. The ECO's first fault.
   * - F1
     - Serious
     - Bit 1 of a counter has no adder cell of its own. Its stored value
       reaches the adder through one inverter that also feeds the carry into
       bit 2. Masking only a gate private to bit 1 gave a count of 0 instead
       of 2 for a clear with two events in its cycle.
     - The stored bits 0 and 1 are masked at every load of the flop output
       inside the fan-in of bits 0 and 1 (the full adder's input for bit 0,
       the inverter for bit 1). The carry that this also changes only reaches
       bits that ``keep`` clears. The read multiplexer and the scan input
       keep the unmasked output.
     - Sign-off checks equiv and rtl on the ECO's layout. counter_clear_read
       and counter_clear_twice, with 1 or 2 events in the clear's cycle.
   * - F2
     - Minor
     - The gate planned before ``count_enable_q`` lands on a core path from
       ``cq_tready`` with 56 to 78 ps of setup slack at SS. A trial round put
       it at 0.1 ps.
     - The clear term joins at the gate's enable pin, after
       ``count_enable_q``. The gate's latch samples it while ``ctrl_clk`` is
       low, with a full control period from the control flops.
     - Sign-off check slack of the ECO, SS and FF.
   * - F3
     - Minor
     - The scan-input paths from bits 0 and 1 of the counters have 15 to
       31 ps of hold slack at FF. The masks replace the adder's input load on
       those flop outputs with a smaller one, so the paths get faster.
     - Each mask is placed beside the cell that it feeds. A path that goes
       short gets a hold buffer at its scan input only.
     - Sign-off check slack of the ECO, hold at FF in both modes.
   * - F4
     - Minor
     - The area margin is 7.7 um2, not about 9: release 1.0 uses 16,084.7 of
       29,690.8 um2 (54.174%).
     - The figure is corrected. The patch is measured on the ECO's layout.
     - The project's utilization check on the ECO's layout.
   * - F5
     - Minor
     - The interface did not say at the ports which events count after a
       clear. A work request taken at the core edge of the write's later
       transfer counts after the clear, and a read whose address transfer is
       at that edge leaves it out.
     - The interface gives it for the events of port transfers: those at the
       core edge of the write's later transfer, and at the next core edge,
       count after the clear.
     - counter_clear_read, with one work request swept over the core edges
       around the clear.
   * - F6
     - Minor
     - The only planned fault restored the release 1.0 counter, which every
       new run fails. It could not show that the runs guarding E1 work: with
       only the gate's term dropped, a clear with an event in its cycle
       still passes.
     - A second fault drops the clear from the gate's enable. The idle and
       core-reset runs start from a count that is not zero.
     - The ECO's faults.

3 Review of ECO 2
=================

The plan of ECO 2 (the core_clk net over the clock slew bar, FERRET-ISER
Specification, section 13) was read against the release 1.1 records, the own
clock slew check and release 1.0's final DEF, which has the same clock tree
as release 1.1. Slews in this reading are Elmore estimates from the kit's
layer RC and the Liberty transition tables. Rows C1 to C5 were folded into
the plan before it was written down.

.. list-table:: Review findings of ECO 2
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Finding
     - Fix in the plan
     - Covered by
   * - C1
     - Serious
     - Upsizing the driver ``clkbuf_leaf_1_core_clk`` from BUFx16f to BUFx24
       cuts its output transition by only 11 to 15% at 46 to 92 fF. The
       wire part of the slew, about 55 ps, stays, so
       ``clkbuf_3_2_0_core_clk/A`` stays near 66 ps. The cell also abuts
       logic cells on both sides, so a larger cell moves placed cells.
     - Upsizing is struck as a fix. The remedy given for the open clock
       slew item is replaced by the one that the diagnosis finds.
     - The own clock slew check on ECO 2's layout and the sign-off check
       frozen (runs O6 and S16, record E2).
   * - C2
     - Serious
     - A change of metal alone cannot reach the aim of 55 ps. The net is
       237 um long (126 um on M6, 105 um on M7) and carries about 55 fF, and
       the route to the worst pin is within 12 um of its Manhattan length.
       A wider rule on M6 and M7 estimates at 56 to 59 ps, because the
       driver's own slew rises with the added capacitance.
     - Load must leave this driver, by a split or by moving loads to
       another net. A metal-only change is weighed against this estimate in
       the record.
     - The own clock slew check. Record E2, which also gives a trial with
       twice the width on another clock net.
   * - C3
     - Serious
     - A goal on rerouted nets taken from the plan fails sign-off. In ECO 1
       the router moved 11 neighbours beyond the 105 planned nets, and wires
       beside the tree's double-spacing rule on M6 and M7 move more.
     - The goal is bounded from a trial round, with its reason. The
       exception list of the frozen check has one reason that covers every
       name in it.
     - The goals and frozen check of the ECO 2 configuration (run S16).
   * - C4
     - Serious
     - The first diagnosis named the wrong cause. The farthest buffer
       (``clkbuf_3_3_0_core_clk``) passes. The worst pins hang on an M7
       trunk at x = 44.4 um that carries six of the eight loads. The net's
       parent, ``clkbuf_1_0__f_core_clk`` at (97.6, 94.5) um, lies between
       the two task-bank buffers, so their clock runs 55 um west and then
       92 um back east. Hung on that parent, the task-bank branches, with
       six SRAM clock pins, arrive about 35 ps earlier at TT. Hung on a new
       buffer below ``clknet_leaf_1_core_clk``, they arrive a buffer later.
     - The detour is recorded and its reason looked for in the tree
       builder's log. The arrival shift of each choice of parent is
       estimated at SS and FF before it is tried.
     - The clock report on ECO 2's layout and the endpoint comparison with
       release 1.1 (record E2).
   * - C5
     - Minor
     - The skew figure of 34.0 ps in the integration notes came from layout
       L7. Release 1.1 reads 33.9 ps, so holding that figure would leave
       0.1 ps for a change that moves half of core_clk's root gates.
     - An allowance on the skew is derived from the hold margin at FF
       (+11.3 ps), the port skew (21.6 of 53.3 ps) and the setup slack of
       the paths between the moved branches and the rest, and the result is
       held to it.
     - The clock report, and the sign-off checks slack and clocks (runs O6
       and S16).

4 Review of the 1 GHz Grade
===========================

The plan of the 1 GHz grade (FERRET-ISER Specification, section 14) was
reviewed before its first layout, against the requirements, the grade's
draft limits, the records of release 1.2 (L6, E2 and S19), the
specification's sections on clocks, timing budgets and idle power, the
sign-off configurations, the constraints and the TT Liberty of the three
threshold voltages. Rows G1 to G7 were folded
into the plan before it was written down.

.. list-table:: Review findings of the 1 GHz grade
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Finding
     - Fix in the plan
     - Covered by
   * - G1
     - Serious
     - The session update budget at 1.0 ns left out two items that release
       1.2's own path spends. The path report times the write clock 65 ps
       ahead of the read clock, since each has its own gate and leaf
       buffer, and hold delay cells on the write data took 128 ps on layout
       L6's worst path. With both, about 480 ps are left for logic that
       takes about 499 ps in release 1.2, and placement and threshold
       voltages, the remaining levers, are already partly used.
     - The budget carries both items. The write clock is brought to the
       read clock within an offset that the specification sets, and the
       write data's hold delay moves to the short flop-fed inputs of the
       write-data mux.
     - Run W1. Layout A2, whose write gate shares the read gate's leaf net
       (38.5 ps of pessimism back, 20.5 ps in layout A1) and which has no
       cell between the write-data mux and the write port. Sign-off setup
       at SS on A2, +51.3 ps (run S20).
   * - G2
     - Serious
     - A new netlist in the same core fails the utilization check. Release
       1.2 reads 54.19% against 54% within 0.2 points, which leaves about
       2 um2 for the cells to grow. A netlist 0.1% larger (8.5 um2) reads
       54.22%.
     - The cells are budgeted at 8,348 to 8,467 um2. Timing is closed at
       its cause and by threshold-voltage swaps, and any upsizing is paid
       for by downsizing cells with slack. A miss after three attempts
       stays listed with its figure.
     - The project's utilization check on the grade's final layout, A8,
       54.04% (layouts A1 and A4 failed it), in runs O7 and O9.
   * - G3
     - Serious
     - With the testbench locked and no locked list of open items,
       ``signoff/pending`` could hold only rows of tool faults, so a miss of
       the grade could not be listed.
     - The locked list of open items has one row, ``*``.
     - Sign-off check lock with the locked list (runs S20 and S23). After
       run S23 the grade's flop skew, over the specification's allowance,
       was listed in ``signoff/pending`` under a project key, and
       ``signoff lock`` passed with it.
   * - G4
     - Serious
     - With release 1.1's design file, the testbench, the sign-off power
       workload and the project's power and IR checks would run at
       1,066.7 ps. Full-load power would read about 16.1 mW where the grade
       draws about 17.1 to 17.4 mW, and no check would notice. The shared settings
       of the 937.5 MHz grade name its constraints and the 533 ps scan
       budget, and an included file cannot override them.
     - The grade has its own design file (1.0 and 2.0 ns), its own
       constraints by mode and its own shared settings. The project's
       checks read the grade's design file.
     - Sign-off power at 1.0 ns, 17.23 mW on layout A2 (run S20) and
       17.24 mW on layout A8 (run S23). The project's power and IR checks on
       the grade (runs O7 and O9).
   * - G5
     - Serious
     - The SLVT leakage was taken from ``INVx2`` (10 nW). The SLVT cells
       that the flow may use leak about 17 to 18 nW at the median, and 23 to
       41 nW as ``XOR2x1``, ``BUFx4`` and ``BUFx6f``. Near the 32% share,
       quarter load then reads 39.7 to 40.6% against 40%.
     - The added leakage is capped at 0.35 mW at TT, read from the power
       report, and cells with slack are swapped back to RVT after timing
       is closed.
     - Leakage on layout A2, 0.004 mW over release 1.2 (run S20), and
       1.8% SLVT on layout A8. The project's quarter-load, idle power and
       SLVT share checks on the grade (runs O7 and O9); the leakage row of
       run S23 is 0.0002 mW over release 1.2's.
   * - G6
     - Minor
     - A locked count of 100,000 cells with the sign-off command's size
       ratio of 1.5 allows 150,000 synthesized cells, three times the
       estimate of about 50,000.
     - The grade's limits set the size ratio to 1.0, so the ceiling is
       100,000. Release 1.0's limits keep their form, and its 47,227 cells
       lie far under either bound.
     - Sign-off check size, 47,857 of 100,000 cells on layouts A2 and A8
       (runs S20 and S23).
   * - G7
     - Minor
     - A hold margin of 5 ps at FF, kept for flat timing at the chip, reads
       -1 ps there if flat timing reads hold 6 ps worse than the block
       alone.
     - The grade keeps 6 ps.
     - Sign-off hold at FF, +9.3 ps on layout A2 (run S20) and +8.9 ps on
       the final layout, A8 (run S23).

Run W1 later divided the 65 ps of row G1. By the mean of early and late
arrivals the write clock leads by 4.6 ps. Of the rest, 40.1 ps come back
as common-path pessimism and 20.1 ps are the derate of the two separate
branches, which no offset removes (FERRET-ISER Specification, section
14.2). The hold delay of row G1 is the larger item. Layout A1 then showed a
loss that the review did not foresee. Its new tree hung the read and write
gates on different leaf nets, so only 20.5 ps of the derate came back, and
the grade's tree step now moves the write gate onto the read gate's leaf
net (records A1 and A2).

The review recomputed the following and found them to hold: the port
budgets (400, 500 and 1,000 ps, and 2.0 ns in shift mode), the port-register
skew bars (50 and 100 ps), the reset bounds (1,000 and 2,000 ps), the
root-gate and input-stage enable estimates, the 6.7% rise of dynamic power,
the static drop of about 1.15%, the band on die area, and the items that
count cycles (the phase rule, the minimum reset length and the testbench).
It did not check the CI time, the time of a ``make signoff`` over
four configurations, the real slack on the reset bounds, hold on a new
tree, the clock-domain crossings, whether the frozen pins include the
supply pins, or the RTL.

5 Review of Clock ECO 3
=======================

The plan of clock ECO 3 (FERRET-ISER Specification, section 15) was read
against the requirements, the grade's records (A8 and S27), ECO 2's record
(E2), the specification's sections on clocking, ECO 2 and the grade, the
tree step, the kit's RVT Liberty tables and the sign-off command's help on
the frozen check. Figures at FF and the repair capacity are estimates from
those records and tables. Rows K1 to K5 were folded into the plan before it
was written down.

.. list-table:: Review findings of clock ECO 3
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Finding
     - Fix in the plan
     - Covered by
   * - K1
     - Serious
     - Lifting every group to the latest one (379.9 ps at SS) moves the
       earliest flops by 74.5 ps, or 17.6 to 40.3 ps at FF, against 2.9 ps
       of hold above the 6 ps kept. Layouts A1 and A7 padded about 1,650
       endpoints for 90 to 97 um2, while 46.4 um2 are left in the
       utilization band.
     - Groups are lifted only to the start of a window about 38 ps wide. A
       trial with no data repair counts the hold endpoints and their cells
       first. Hold cells are paid for by smaller cells where setup has
       slack, and the goals bound the cells added and resized.
     - Record E3: 130 endpoints under 10 ps at FF with the delays alone,
       134 hold cells; hold at FF and the utilization check on the ECO's
       layout (runs S31 and O12).
   * - K2
     - Serious
     - A path from a lifted group into a group lifted less loses the lift
       in setup. At the grade's +49.4 ps, a lift of 74.5 ps leaves
       -25.1 ps, and the routing stage's area recovery had already spent
       the slack of paths with more than 10 ps.
     - Each lift is held to the worst setup slack of the paths that the
       group launches out of its branch, less 10 ps. Setup is repaired by
       threshold-voltage swaps, which keep the footprint.
     - Sign-off setup at SS on the ECO (run S31); the launch slack column
       of record E3's delay table.
   * - K3
     - Moderate
     - The port budgets count from the mean arrival of all core_clk flops,
       not from each interface's port registers. Lifting every group to
       the latest moves that mean by up to 25 ps at SS, and early port
       registers must rise for the port-skew aim of 35 ps.
     - The mean of all core_clk flops stays within 10 ps of release 1.3's
       at SS and FF. Port registers move like any other group, and the
       integration notes give their new arrivals.
     - The clock report's mean arrival check (run O12); sign-off's port
       budgets and port skew on the ECO (run S31).
   * - K4
     - Moderate
     - A plan that kept a twin only where the slew bar needs it would
       remove ``clkbuf_twin_0``, which serves a load out of its buffer's
       way. That deletes a start cell, which the frozen placement fails,
       and puts a load 56.0 um out of the way against 45 um.
     - Every twin stays, and its branch is delayed at the twin's input.
     - The frozen check and the clock detour check on the ECO (runs S31
       and O12).
   * - K5
     - Minor
     - Balancing at SS alone gains about 18 ps at FF, which leaves FF skew
       near 25.4 ps against 26 ps. A tree buffer's SS-to-FF delay ratio
       varies from 1.72 to 2.04 over the tree's slews, so FF can end over.
     - The FF window is judged as well, and a group early at FF is moved
       even where SS alone leaves it out.
     - The clock report at FF on the ECO (run O12).

The review found the following to hold: removing fill and adding buffers
pass the ``logic`` and ``placement`` keeps (ECO 2 removed 11 fill cells
with no change of placement); the idle and quarter-load ratios leave room
for about 65 always-on ``BUFx16f``; ctrl_clk's mean lies 27 ps after
core_clk's at SS and comes to about 2 ps after the lift; the register
files' clock offset holds if a delay goes above their shared leaf net; an
inserted ``BUFx2`` gives about 40 ps at SS for 0.073 um2. It did not check
the count of endpoints that need repair, which the first trial gives,
routing congestion around the new cells, or the CI time.

6 Review of the Compact Derivative
==================================

The plan of the compact derivative (FERRET-ISER Specification, section 16)
was reviewed before its trial, by a reader who had no part in it, against
the requirements, the released floorplan script, the specification's
sections on the outline and the floorplan, the sign-off settings of the
937.5 MHz grade, release 1.2's floorplan figures and the derivative's draft
limits, and its budgets were recomputed. Rows D1 and D2 of this section were
folded into the plan and the locked limits before the trial. They are not
row D1 of section 1.

.. list-table:: Review findings of the compact derivative
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Failing case
     - Fix in the plan
     - Covered by
   * - D1
     - Serious
     - The plan had the derivative include the shared sign-off settings of
       the 937.5 MHz grade, whose power sources list eight bumps a rail,
       four of them at y = 150 um. The derivative's die is about 148.7 um
       tall, so its floorplan writes six bumps a rail. The source
       comparison of ``make checks`` would fail on both rails, and sign-off's
       IR check would be fed at four points on no wire. An included file
       cannot override another.
     - The derivative has shared settings of its own, with the six bumps a
       rail that its floorplan writes.
     - The source comparison of ``make compact-checks``, in which the 12
       bump points agree. Sign-off's IR check on layout C5, fed at 6
       points a rail, 1.14% (VDD) and 1.17% (VSS) at full load against
       2.4% (run S44).
   * - D2
     - Moderate
     - The plan fixed the outline from the trial's area, and the trial
       stops at global routing. Sized from the placed area (about
       15,139 um2), the die is about 25,008 um2, and the routed block then
       fills about 68%. The draft limits bounded the die only from above
       (26,800 um2), so sign-off would pass it.
     - The outline is sized from the routed instance area (the placed area
       plus the 950 um2 of tree and repair that release 1.2 measured). The
       locked die goal is two-sided, 26,100 to 26,900 um2, which admits
       1.5% of instance area either way at 64% within 0.2 points. The
       placed band becomes 60.0% to 64.2%.
     - Sign-off's die area goal, 26,639 um2 (run S44). The project's
       utilization check on layout C5, 64.04% (run O17). The floorplan
       check's placed band in CI. Layout C5 places 61.07%.

The layouts later measured the case of row D2. At the trial outline of
178.4 x 148.7 um the block placed 15,419.8 um2 and routed 16,074.1 um2 with
free port buffers (runs C1 and C2), so the tree and the repair added 654.3
um2 and not 950 um2. Held port buffers then raised the routed area to
16,148.7 um2, 64.21% of that core, over the band (run C3), and the outline
was sized again from that routed area, as the fix of row D2 requires, to
178.74 x 149.04 um. On it layout C5 places 15,416.0 um2 and routes 16,164.7
um2, 64.04%. Sized from its placed area alone, the die would be 25,453 um2
and the block would route at 67.11%. Sized with release 1.2's 950 um2, the
die would be 26,978 um2, over the locked band, and the block would route at
63.21% (FERRET-ISER Specification, section 16.1).

The review recomputed the following and found them to hold: the outline at
64% (core 174.1 x 144.4 um, die 178.4 x 148.7 um, 15.0% smaller), the macro
row of 132.2 um with a west strip of 41.9 um, a band of 60.4 um between the
banks and channels of 16.2 um, a standard-cell density of about 51% of the
free rows against about 40% in release 1.2, the 954 west pins on 18% of the
M4 and M6 tracks, six bumps a rail with a static drop near 1.4%, the
unchanged clock, hold and slew bars, the ``[frozen]`` keys ``ports`` and
``pin_order``, and the release steps. The release outline is one row and
six sites larger. Its west strip is 42.2 um and its band 60.7 um wide, the
global-route trial on layout C5 read 49.9% over the core and 51.6% in the
west strip (run C1), and run O17 read a drop of 1.35% (VDD) and 1.39% (VSS).

The review did not check routing congestion in the west strip and the band,
which the trial was to give. The router left no overflow at either outline.
At the trial outline no congested gcell lay in the west strip, and on
layout C5 two lie there beside the session table (FERRET-ISER
Specification, section 16.2). Nor did it check timing at the smaller
outline, which layouts C2 and C5 measured (setup at SS +45.1 ps and hold at
FF +14.3 ps in run S44). The CI time and the duration of a ``make signoff``
over six configurations were neither checked nor measured.

The review came before the trial, so it did not see three later changes:
the outline sized again after layout C3, each port buffer held beside its
pin after the views check of run V9 failed, and the tree builder's slew aim
lowered to 50 ps after the clock slew check of run O16 failed
(FERRET-ISER Specification, sections 16.1, 16.3 and 16.5). The first
follows the fix of row D2. The other two change only the derivative's
layout flow.

7 Reset Faults of Release 1.1
=============================

The five faults below were found in release 1.1's RTL, which releases 1.2
to 1.5 carry, from the specification's reset rules. Four were seen at the
ports in simulation. The third was found by reading, since a zero-delay
simulation shows when an output changes but not against which edge. All
five come from the way the resets reached the logic, and the mend is the
RTL patch of releases 2.0 to 2.2 (FERRET-ISER Specification, sections 4.4
to 4.6 and 5.7). Each run named below fails on release 1.1's RTL and passes
on the mend, and each fault patch puts one fault back into the mended RTL
for sign-off's testbench check to catch.

.. list-table:: Reset faults of release 1.1
   :header-rows: 1
   :widths: 5 8 34 34 19

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - Serious
     - A control reset asserted within the core cycle after a SESSION_CMD
       write's last transfer, with a no-data command on another session
       whose second beat is taken two edges later. The grant was gated by
       the synchronizer output, which falls at the port, and the session
       choice was not, so the window check read and wrote the operation's
       session. The command got no descriptor, or was accepted against the
       other session, whose count then fell below 0.
     - The session choice follows the grants, and the grants take the
       registered control reset. No synchronizer output reaches core or
       control logic other than ``core_reset_q`` and ``ctrl_reset_q``.
     - Run ``reset_control_op_window``. Fault
       ``reset_session_from_request``.
   * - R2
     - Serious
     - A core reset asserted between the ctrl_clk edge at which the control
       domain leaves reset and the next core edge cleared the epoch, since
       the control reset's flop stood one ctrl_clk edge later than the core
       reset's. Work of epoch 0 from up to 15 core resets back could then
       be taken for a new task.
     - The epoch takes both resets as they stood at the previous ctrl_clk
       edge, the core reset through a second core_clk flop.
     - Run ``reset_epoch_after_control``. Fault
       ``reset_epoch_one_edge_late``.
   * - R3
     - Serious
     - The handshake outputs were masked by the synchronizer outputs, so
       they fell at an asynchronous moment, inside the setup and hold window
       of a neighbour that keeps running through the reset.
     - Each output is masked by ``core_reset_q`` or ``ctrl_reset_q``, so it
       changes only just after an edge of its clock, and the port takes its
       last transfer at the first edge after the assertion, in step with the
       logic. The reset exceptions end at the synchronizers.
     - Run ``reset_outputs_on_clock``. Fault ``reset_masks_asynchronous``.
       Sign-off's crossing check with three stages, and its timing of the
       outputs from the reset flops.
   * - R4
     - Moderate
     - WR_ISSUED, RESP_SENT and NOTICE_SENT counted the beat that the
       asynchronous mask had withheld, one more than the transfers taken.
     - Each port event is taken from the masked valid that the port shows,
       and its delayed copy has no reset, so a transfer at the first edge
       after the assertion is counted at either ctrl_clk phase.
     - Run ``reset_counters_masked_beat``. Fault
       ``reset_issued_event_cleared``.
   * - R5
     - Moderate
     - A read operation whose result met a core reset in the same ctrl_clk
       cycle was reported dropped and still loaded the read-back registers.
     - An operation ends only when no core reset meets it, so a dropped read
       leaves the read-back registers unchanged.
     - Run ``reset_readback_dropped``. Fault ``reset_dropped_read_loads``.

The counters of events inside the core (CMD_ACCEPTED, CMD_MALFORMED,
CMD_WINDOW_DROP, TC_ERROR, TC_DROPPED and CS_DROPPED) keep a delayed copy
that the core reset clears. An event at the first core_clk edge after the
assertion is therefore counted only when a ctrl_clk edge follows it at the
next core edge. These events belong to packets, reports and statuses that
the reset then drops, and no run covers them.
