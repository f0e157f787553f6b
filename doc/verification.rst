.. ===========================================================================
.. verification.rst -- FERRET-ISER testbench and reference model
.. ===========================================================================

==========================================
FERRET-ISER Testbench and Reference Model
==========================================

1 Testbench
===========

The top-level testbench ``ferret_iser_tb`` drives ``ferret_iser`` at its
ports only. It plays the transport engine on the west streams, the array's
command processor on the east streams and the host on the control port, and
checks every output transfer against a transaction-level reference model
written from the interface specification. The bench and the model were
written from the specification alone, without the RTL.

The bench is self-checking. Each run ends with ``BENCH PASS``, or with
``BENCH FAIL`` and the reason. Every mismatch is printed on a ``MISMATCH``
line with its cycle. Figures are printed as ``FIGURE name value``. With
``+trace`` the bench also prints every transfer on ``wr_``, ``tc_``, ``rs_``,
``cq_`` and ``cs_``, and ``+seed=N`` changes the random choices of a run.

The files are listed below in compile order.

.. table:: Testbench files

   ============================ ==================================================
   File                         Content
   ============================ ==================================================
   ``tb/iser_ref_model.sv``     Package ``iser_ref_model_pkg``: the engine model,
                                the task record and the receive packet
   ``tb/iser_bench_pkg.sv``     Package ``iser_bench_pkg``: class ``iser_bench``
                                with the transport engine, the command processor,
                                the control port master, the traffic generator,
                                reset control and the port checks
   ``tb/iser_runs_pkg.sv``      Package ``iser_runs_pkg``: class ``iser_runs``,
                                one task for each run
   ``tb/ferret_iser_tb.sv``     Module ``ferret_iser_tb``: clocks, the design
                                instance, output sampling, input drive
   ============================ ==================================================

The RTL files and the macro models (``models/``) come between the packages and
the module. The kit's models of ``ICGx2_ASAP7_75t_R`` and
``DFFASRHQNx1_ASAP7_75t_R`` are needed for a standalone simulation.

1.1 Clocks and sampling
-----------------------

One process makes both clocks, so that every second rising edge of
``core_clk`` is a rising edge of ``ctrl_clk``. The period is taken from
``+period_ns`` (default 1.06667 ns). Each half period is rounded to the 1 ps
time precision, which gives 1.066 ns and 2.132 ns, 0.06% short.

All design outputs are sampled on the falling edge of ``core_clk`` and used
at the next rising edge. All design inputs are computed at the rising edge and
applied with nonblocking assignments. The bench therefore has no race with
zero-delay cell models in a netlist simulation. The control port is driven
only at rising edges of ``ctrl_clk``.

1.2 Start state
---------------

Every bench variable is set at time 0, and both resets are held low from time
0 for 16 ``core_clk`` cycles. No output is judged before both resets have been
released, and an unknown value on a ``tvalid``, ``tready``, ``axil_*ready``,
``axil_bvalid`` or ``axil_rvalid`` output is a failure from two cycles after
release. The checks therefore hold from a random start state and in four-state
simulation.

1.3 Code size
-------------

The simulator inlines every module-level task at each call site. The runs and
the agents are therefore class methods, which are compiled once, and the
module only moves values between the class and the ports. The bench builds in
about 15 s on four threads.

2 Reference Model
=================

The model follows the session table, the 512 slots, the epoch and the nine
counters as the specification defines them, and is advanced by the transfers
that the bench sees on the ports. It predicts the following for each transfer:

* a receive packet: malformed, dropped by the window check or accepted, from
  the raw beats,
* ``cq_`` command descriptors in the order of the accepted commands, with every
  field, and a free slot,
* ``cs_`` beats taken or dropped, from the slot state and epoch,
* every work request of a started task: count, order, and every field of the
  descriptor and of ``wr_id``,
* ``tc_`` reports taken or dropped, and the error state of the task,
* one response per task, matched by initiator task tag, with every payload
  byte, ``tkeep``, ``tlast`` and ``rs_tuser``,
* one transfer-done notice per started task, with its error bit,
* the session read-back registers, the open and closing flags, STATUS and the
  counters.

2.1 Order
---------

Order is checked only where the specification fixes it. Command descriptors
must leave in the order of the accepted commands. Work requests of one task
must leave in the order of their index. Responses of one session carry
consecutive StatSN values and the MaxCmdSN that their own update gives.
Responses of different sessions, work requests of different tasks and notices
against commands are matched by key (slot, ``wr_id``, initiator task tag).

2.2 Margins
-----------

Some rules of the specification name no cycle count, or depend on timing that
the ports do not show. The model checks them with the margins below.

.. table:: Margins of the model

   ======================= ======== ==================================================
   Rule                    Margin   Check
   ======================= ======== ==================================================
   Free slot               24       A slot that has been free since 24 cycles before
                                    a command's last beat must not be passed over by
                                    a higher slot. The ``slots`` run checks the slot
                                    exactly, since nothing else is in flight there
   Notice order            16       A notice must not go ahead of a lower slot whose
                                    notice has been pending since 16 cycles before the
                                    previous notice was first offered (one notice
                                    register and the output register may hold
                                    notices chosen earlier)
   Turn length             24       No task waits behind more than 16 work requests
                                    of another task, plus 8 for the start latency
   ExpCmdSN in a response  range    Between the value after the commands seen on
                                    ``cq_`` before the task ended and the value after
                                    every command sent so far, and not below the
                                    session's previous response
   Reset grace             4        Outputs of a domain must be idle from 4 cycles
                                    after its reset is asserted
   Decision latency        32       A window check, report or status is decided
                                    within 32 cycles of its transfer, which matters
                                    only for counters near a reset
   Control reset release   12       Events within 12 cycles after a control reset is
                                    released may or may not be counted
   ======================= ======== ==================================================

The counters are exact in every run but ``resets``. Near a reset the model
keeps each counter as a range: an event decided within 32 cycles before a core
reset may be lost, and an event near a control reset may or may not be
counted. Events taken at a port (work requests, responses, notices) are
counted exactly across a core reset.

2.3 Window decisions
--------------------

The model raises MaxCmdSN only when it sees a response, so it may lag the
design. A command whose fate would depend on a response not yet seen is a
bench fault, and the model reports it. The generator sends a command only when
the model's MaxCmdSN admits it, and the window runs send their edge cases
with no response in flight. Session operations are applied to the model when
``op_busy`` has cleared, and only on sessions with no traffic in flight.

3 Bench Agents
==============

3.1 Transport engine
--------------------

The transport engine takes every work request on ``wr_``, checks it against
the model and posts it to the connection of its session. A connection
completes its work requests in posting order, after a latency drawn for each
run, and reports only signaled work requests.

An error can be injected on a chosen work request or at random. The
connection then reports the failed work request with ``error`` set and enters
a flushing state, in which every work request already posted and every one
posted later is reported with ``error`` set. The connection recovers when its
queue has run empty: the next work request finds it re-established and
completes normally.

The transport engine's stream ends are reset with ``core_rst_n``. A half-sent
receive packet is abandoned and a half-received response is discarded. Reports
still queued at a core reset are kept and delivered after the reset, where
they must be dropped for their old epoch. When both resets act together they
are discarded, as the specification requires.

3.2 Command processor
---------------------

The command processor takes every beat on ``cq_``, checks it against the model
and answers each command descriptor on ``cs_`` with a start (with a random
64-bit buffer handle) or a final status. Data commands get a start, or a final
CHECK CONDITION (0x02) when the run fails them. No-data commands get a final
GOOD or CHECK CONDITION. The delay of each answer is drawn from a range, so
answers leave in any order. A run can hold all answers and release them later.
Statuses still pending at a core reset are delivered after it, as the reports
are.

An answer can carry a stray second beat, which is offered right after the
first one is taken, so that it meets a known slot state. The stray beats are
listed below, with the outcome that the model expects.

.. table:: Stray command status beats

   ====================== ======================== =============================
   Answer                 Stray beat               Expected outcome
   ====================== ======================== =============================
   Final status, no-data  Start before the final   Start dropped, final taken
   Start                  Second start             Second start dropped
   Start                  Final status             Final status dropped
   Final status, data     Start                    Start dropped
   ====================== ======================== =============================

3.3 Control port master
-----------------------

The control port master has one write engine and one read engine, which can
work in the same cycle. A write can send the address and data together, the
address first or the data first. ``axil_bready`` and ``axil_rready`` can be
held low at random. Read data must stay stable while ``axil_rvalid`` waits,
and a response with no request outstanding is a failure.

3.4 Port checks
---------------

In the error runs every input bus carries random values while its ``tvalid``
(or ``axil_*valid``) is low, so that the design must not take data outside a
transfer. In the workloads idle buses hold their last value.

On ``wr_``, ``rs_`` and ``cq_`` a beat must not change or be withdrawn before
it is taken. A response must have exactly three beats, with ``tlast`` on the
third and equal ``rs_tuser`` on all of them. While a domain is in reset, from
4 cycles after assertion, its outputs must be idle and no transfer may take
place. ``cq_tready`` is held high and a ``cs_`` beat is offered during a core
reset to see that neither is taken.

4 Runs
======

Each run is selected with ``+test=NAME``. Every run has a watchdog on its
total length and fails when no port moves for 5,000 cycles with work
outstanding. At the end of every run the bench waits until no work is left,
checks that every task has responded and every started task has had its
notice, and reads all nine counters. The runs are listed below.

.. table:: Runs

   ==================================== ==================================================================
   Run                                  Content
   ==================================== ==================================================================
   ``workload_full``                    64 sessions, one command every 8 cycles for 40,000 cycles,
                                        256-byte reads and writes in equal parts, all sinks ready. Prints
                                        ``load_start_ns`` and ``load_end_ns`` for the power window.
   ``workload_quarter``                 8 sessions, 256-byte reads, one command every 32 cycles.
   ``workload_idle``                    64 sessions open, no commands, STATUS, OPEN_LO and OPEN_HI polled
                                        for 44,000 cycles and checked on every read.
   ``throughput``                       Three phases, each started with no work left and the run's default
                                        settings, and each ended by reading all nine counters. First,
                                        commands back to back on 64 sessions, all sinks ready, prompt
                                        answers. Command descriptors on ``cq_`` are counted over 4,000
                                        cycles from 1,000 cycles after the first, which gives
                                        ``cmd_per_kcycle``. Second, 64 KB reads and writes on the same
                                        sessions. Work requests are counted over 4,000 cycles from 1,000
                                        cycles after the first of the phase, which gives
                                        ``wr_per_kcycle``. Third, one task at a time on session 4, closed
                                        and opened again: reads and writes of 256 B to 64 KB, no-data
                                        commands and failed commands, with report and status timing
                                        varied. Prints ``response_latency_cycles``, the largest number of
                                        cycles from the ``tc_`` report or ``cs_`` final status that ends a
                                        task of this phase to the first cycle with ``rs_tvalid`` high.
   ``window``                           Register map (read-write, read-only and unlisted addresses, low
                                        address bits and strobes ignored, address and data in either
                                        order). CmdSN across 2^32 up to MaxCmdSN and one beyond, CmdSN not
                                        equal to ExpCmdSN, a window of size 0, MaxCmdSN 2^31 - 1 and 2^31
                                        ahead, CmdSN across 2^31, a session never opened, close with tasks
                                        in flight (closing flags, commands dropped, close and open
                                        refused, read-back, closed by the last response), open on an open
                                        session, zero-length and failed commands in a stream of reads with
                                        the window still open afterwards, a second SESSION_CMD while the
                                        first may be busy. Backpressure on every output, gaps on every
                                        input.
   ``resets``                           Core reset alone on both phases of ``ctrl_clk`` and control reset
                                        alone on both phases, in mid-traffic, and both together; each at
                                        16 cycles. STATUS.core_reset during a core reset, SESSION_CMD
                                        refused during it, every session closed after it, the epoch
                                        advanced, kept or cleared. An access on every port in the first
                                        cycle after each reset. Reports and statuses from before a core
                                        reset delivered afterwards against new tasks in the same slots.
                                        Core, control and both resets 0 to 5 cycles after a SESSION_CMD
                                        handshake (the operation done whole or not at all). Core reset
                                        after beat 0, 1 and 2 of a receive packet and in beat 0, 1 and 2
                                        of a response.
   ``errors``                           Malformed packets of every kind in the specification (beat count
                                        1, 2, 4, 5; every ``tkeep`` wrong; iSER flags, opcode, immediate
                                        bit, F bit, AHS and data segment lengths, R and W together, EDTL
                                        2^24 and above, EDTL without R or W, missing STag flags), each
                                        followed by a good command. Accepted edge cases (EDTL 0 with R or
                                        W, EDTL 1, 4096, 4097, 8191). An error in the middle of a 64 KB
                                        read with other tasks of the session flushed, an error on a
                                        signaled work request, random errors in traffic. A late flush
                                        report for a failed task's slot after the slot was given to a new
                                        task that is not started yet. Reports and statuses for free slots,
                                        old epochs, unstarted and answered slots, a second start, a final
                                        status for a started task, a start for a no-data command. A
                                        16,777,215-byte write and a 1 MB read beside small tasks (turn
                                        length), and EDTL 2^24 rejected. Reserved bits of ``cs_``, ``tc_``
                                        and ``rx_tuser`` random.
   ``late_cp``                          16 sessions, mixed commands, answers after 20 to 900 cycles in any
                                        order. Three times, all 512 slots are allocated with every answer
                                        held and then answered in any order, with random transport errors
                                        and session operations on a spare session meanwhile; the kinds of
                                        answer rotate, so every slot gets a no-data command with a stray
                                        start, a start with a stray final and a failed command with a
                                        stray start. Then ``cq_tready`` is held low for 2,000 and 2,500
                                        cycles; final statuses must still be taken and responses sent
                                        meanwhile.
   ``slots``                            Every slot in turn: with slots 0 to k-1 held by parked tasks, a
                                        probe task must get slot k and end alone, then a parked task takes
                                        slot k and a report for it must be dropped. For started probes the
                                        response and the notice are held and released 0 to 4 cycles apart,
                                        so the last response beat and the notice also fall in one cycle.
                                        At the end the 512 parked tasks are started in any order.
   ``pipeline``                         Two requests on one session swept against each other over port
                                        offsets of -16 to +16 cycles: an open against a command with the
                                        staged CmdSN, the last report of a task against a command in the
                                        window's one free place, a close and a read against a command on
                                        an open idle session. A close that follows an accepted command
                                        must leave the session closing until that task's response, and a
                                        command that follows the close must be dropped. The session is
                                        read back after every point. The same sweeps are repeated with the
                                        two requests on different sessions.
   ``pipe_window_back_to_back``         Seven commands on session 50 with ``rx_tvalid`` held high from the
                                        first beat to the last, in a window of four places across 2^32
                                        (ExpCmdSN E, MaxCmdSN E + 3): CmdSN E, E + 1, E + 1 again, E + 2,
                                        E + 3, E + 3 again and E + 4, with every answer held. The last
                                        beats must be at most 8 cycles apart, CMD_ACCEPTED must rise by 4
                                        and CMD_WINDOW_DROP by 3, and the read-back must give ExpCmdSN
                                        E + 4, MaxCmdSN E + 3 and 4 tasks outstanding. The answers are
                                        then released, and the same seven commands are sent on the window
                                        that the four responses open again.
   ``pipe_last_response_then_command``  Session 51 is closed while its one task waits for the report of
                                        its last work request. The report is then taken on ``tc_``, and a
                                        command on the session with CmdSN equal to ExpCmdSN has its last
                                        beat taken at port offsets of -1 to +6 cycles from the report. The
                                        command must be dropped (CMD_ACCEPTED unchanged, CMD_WINDOW_DROP
                                        up by 1), the response must close the session (open and closing
                                        flags 0, read-back zeros, the next open succeeds), and the sweep
                                        must have driven port offsets 2 and 3. At the end the session is
                                        opened and takes a command.
   ==================================== ==================================================================

The offsets of the ``pipeline`` run are port offsets. The interface fixes
the order of updates that meet in one cycle, but not the delay from a port
transfer to its update, so the model takes the order of a near tie from the
ports (the acceptance, the read-back or the response's ExpCmdSN) and then
predicts every result. The order must agree with the port times: an
operation acts between its SESSION_CMD write and the STATUS read that shows
``op_busy`` clear, and a window check within 32 cycles of the command's last
beat. A later command must never be ordered ahead where an earlier one was
not. In this checkout the order changes at a port offset of 5 cycles for the
session operations and of 1 cycle for the response, so the sweep holds every
update offset from -4 to +4.

The ``pipe_window_back_to_back`` and ``pipe_last_response_then_command`` runs
drive the traces of two counterexamples of the session-state pipeline model
(FERRET-ISER Protocol Models, section 2.5) at the ports. A beat 2 is taken
only once the command register is free, so two commands reach the session
table at least five cycles apart (FERRET-ISER Units and Pipeline, section 2),
and the ports cannot place two window checks in consecutive cycles as the
model's trace does. The ``pipe_window_back_to_back`` run drives the closest
spacing that the ports allow, 5 cycles between last beats in this checkout.
In the ``pipe_last_response_then_command`` run, port offsets 2 and 3 grant the
window check in the cycle after the response's update, by the schedules of
sections 2 and 5 of the same document. At offset 2 both requests are ready in
one cycle and the response is granted first.

The sign-off command's bench check takes at most twelve runs, and
``design.json`` lists the twelve runs of the table. To make room for the two
counterexample runs, the command rate, the work request rate and the
response latency share the ``throughput`` run. They serve one purpose, the
performance figures, all with every sink ready. Apart from their figures they
check only what the model and the counters check, and each phase still reads
the counters at its end. The work request phase keeps the 64 sessions of the
first phase with their window of 64 places, where the separate run opened
them with 16. The window does not limit the figure, which reaches one work
request per cycle, the most that ``wr_`` can carry. The latency phase opens
session 4 again with the window of 64 places from ExpCmdSN 2^31, as the
separate run did, and only its own responses count toward the figure, so it
still measures tasks without contention.

The ``window`` run stays apart from ``pipeline``, although both check the
session table. It runs with random backpressure, input gaps and random
values on idle buses, while the sweeps of ``pipeline`` rely on exact port
timing with every sink ready, and ``pipeline`` is already the longest run.

Each run seeds its random choices from its name, so the ``throughput`` run
draws other choices than the three runs that it replaces. The command rate
depends on these choices. With the seed of the former ``saturation`` run
(``+seed=-2027442541``) the first phase gives 200 commands per 1,000 cycles,
as that run did, and with ``+seed=1`` to ``+seed=8`` it gives 182.50 to 200
in Verilator. Every value is above the specification's 125.

5 Results
=========

All twelve runs pass on the RTL of this checkout in Verilator 5.046
(``--binary --timing``, 1.06667 ns) with the RTL's own ``SEGMENTERS`` value
of 4, which is also the value at which the sign-off command's bench check runs
them. All twelve also pass in the four-state simulator with the command line
of ``make bench``. The bench's checks for unknown values on valid, ready and
transferred outputs passed in every run. The Verilator times below are
wall-clock seconds of one run on one thread, without the build. The
four-state times are wall-clock seconds of the whole simulator command. Cycles
are ``core_clk`` cycles of the whole run, as the run prints them in Verilator.
The random choices differ between the two simulators, so the figures can
differ too.

.. table:: Run results

   =================================== ======== ========== ========== ==================================
   Run                                 Cycles   Verilator  Four-state Figure
   =================================== ======== ========== ========== ==================================
   ``workload_full``                   45,017   1.21       2.3
   ``workload_quarter``                44,883   1.04       1.3
   ``workload_idle``                   48,871   0.79       0.4
   ``throughput``                      20,415   0.41       1.0        ``cmd_per_kcycle`` 194.50 (184.25
                                                                      in the four-state simulator),
                                                                      ``wr_per_kcycle`` 1000,
                                                                      ``response_latency_cycles`` 7
   ``window``                          4,479    0.08       0.3
   ``resets``                          20,125   0.41       0.6
   ``errors``                          14,941   0.31       0.6
   ``late_cp``                         26,821   0.66       1.4
   ``slots``                           30,981   0.97       1.0
   ``pipeline``                        75,739   1.44       0.8
   ``pipe_window_back_to_back``        1,007    0.02       0.2
   ``pipe_last_response_then_command`` 4,005    0.07       0.3
   =================================== ======== ========== ========== ==================================

The twelve runs take 7.4 s together in Verilator. The times were measured
while other jobs shared the machine. The sign-off command's design, bench,
coverage and mutation checks (``--only design,bench,coverage,mutants``) pass
on this checkout. The design check counts 12 runs, every run ends with
``BENCH PASS``, all 16 items of the bench check pass, and the runs take
4.3 s together by the simulator's own times in the bench check's logs. The
runs cover 99.27% of the RTL's lines (811 of 817) and 98.09% of its branches
(359 of 366), the same as before the three performance runs were merged.

The netlist results below were made with the earlier list of runs, in which
the command rate, the work request rate and the latency had runs of their
own and the two counterexample runs were not listed. On the synthesized
netlist, with the kit's cell models, the first eleven runs of that list also
pass in the four-state simulator, from unknown values and from a random
two-state start of the design. The sign-off command's gate-level check
passed too, with every run of that list on the synthesized netlist and on
the routed netlist of the flow run then in the build folder, from three
random starts and from all ones. The ``throughput``,
``pipe_window_back_to_back`` and ``pipe_last_response_then_command`` runs
have not been run on a netlist, and the gate-level check has not been
repeated on the present list.

The sign-off command's mutation check passes with 27 of 30 mutants caught
over all modules and 15 of 20 in control logic. The draw and every verdict
are the same as in sign-off run S6, which used the earlier list of runs, so
no mutant is missed because of the merge. The survivors are listed in section 6.

Every check that the ``pipe_window_back_to_back`` and
``pipe_last_response_then_command`` runs add was seen to fail once on a bad
input. Each bad input was one change in a scratch copy of the checkout
outside the repository, run with the four-state simulator's command line. The
bad inputs and their outcomes are listed below.

.. table:: Counterexample runs on bad inputs

   =================================== ============================= =====================================
   Check                               Bad input                     Outcome
   =================================== ============================= =====================================
   Last beats at most 8 cycles apart   Limit set to 4                Fails, each beat 2 taken 5 cycles
                                                                     after the one before
   4 accepted, 3 dropped               3 accepted and 4 dropped      Fails in both rounds
                                       expected, the outcome of the
                                       model's trace
   Read-back ExpCmdSN E + 4            E + 3 expected                Fails in both rounds
   Read-back MaxCmdSN E + 3            E + 4 expected                Fails in both rounds
   4 tasks outstanding                 3 expected                    Fails in both rounds
   Command after the last response     Acceptance expected           Fails at all 8 offsets
   dropped
   Session closed by the last response Open and closing expected     Fails at all 8 offsets
   Port offsets 2 and 3 driven         Sweep ending at offset 2      Fails (sweep missed offsets 2 and 3)
   Every check of                      Open and closing flags taken  Fails at offsets 2 and 3 (OPEN_HI and
   ``pipe_last_response_then_command`` when the request is granted,  CLOSING_HI show session 51 open and
                                       without the flag bypass, in   closing with no task, and the next
                                       ``seq_window`` (the model's   open fails). Offsets -1 to 1 and 4 to
                                       FLAGS_AT_ISSUE true)          6 pass
   Every check of                      Entry bypass removed in       Passes (section 6). The ``pipeline``
   ``pipe_window_back_to_back``        ``seq_window`` (the model's   run fails on the same RTL, in its
                                       BYPASS false)                 response sweep
   =================================== ============================= =====================================

The last row was repeated on the present list of runs in Verilator. With the
entry bypass removed, ``pipe_window_back_to_back`` and ``throughput`` pass,
and ``pipeline`` fails in its response sweep (RB_EXPCMDSN one short, then the
outstanding-count assertion of ``seq_window``).

6 Not Checked
=============

The bench does not check the following.

* Which free slot a command gets, beyond the free-slot margin of section 2.2.
* The alternation of command descriptors and notices on ``cq_``.
* The response latency bound of 9 cycles as a pass condition. It is printed
  as a figure and held by the sign-off goal.
* Outputs of a domain in the first 4 cycles after its reset is asserted.
* Two window checks on one session in consecutive cycles, the trace of the
  ``pipe_window_back_to_back`` counterexample. The ports cannot bring them
  closer than five cycles (section 4), and the run passes with the session
  table's entry bypass removed. With the bypass removed, the ``pipeline``
  run fails in its sweep of a response against a command on the same session.
* A session operation in the cycle after the last response of a closing
  session. Only a command is placed there.
* An open followed at once by a command, without the entry bypass. The open
  sweep of the ``pipeline`` run passes with the bypass removed, because a
  command that reads the entry from before the open is dropped, which the
  bench takes as the command going first (the change of order moves from
  port offset 5 to 7).
* ``scan_out``, which carries the scan chains in a netlist.
* Sixteen core resets in a row, after which the epoch repeats.
* Whether ``axil_*ready`` rises without a request, and the order of a read
  against a write to the same register, which the specification leaves free.
* A second SESSION_CMD refused while ``op_busy`` is 1: the outcome depends on
  timing that the ports do not show, so the bench checks only that the result
  agrees with the answer.
* A master that breaks the rule of one transfer outstanding per channel. Two
  surviving mutants of the control port's ready logic (``axil_wready`` while
  write data is held, ``axil_awready`` while a write response waits) change
  behaviour only for such a master.
* A write enable of the session table held high between updates. The
  surviving mutant rewrites the word last written, which no port shows.
* The root clock gate of ``seq_window`` held open. This mutant changes power
  only.
* Three surviving mutants that the bench does not explain: the hold counter of
  a control operation's result in ``seq_window``, and two terms of the slot
  free and slot error logic of ``task_manager``. Runs with session operations
  during heavy response traffic and with every slot in every state did not
  catch them.
* The turn counter of the fourth segmenter never counting, so that a task
  there does not give way after 16 work requests. The large-transfer cases of
  the ``errors`` run do not catch this mutant, and no run has been written
  for it yet.

7 Release 1.1: Counter Clear
============================

Release 1.1 clears an event counter on a write to its address (FERRET-ISER
Interface Specification, section 9.1). The testbench, the reference model and
the RTL of release 1.0 stay as they are. The changes for release 1.1 are the
patch ``eco/bench.patch`` to ``tb/``, which the build applies to a copy, and
the list of runs in ``eco/design.json``.

7.1 Model
---------

The model keeps each counter as a range, as in release 1.0, and beside it the
events counted since the last control reset and the part of them that clears
have removed. A clear is applied at the port cycle of its later transfer.
For the counters of port transfers (WR_ISSUED, RESP_SENT and NOTICE_SENT) the
model places each transfer as the interface does: one at the edge of that
transfer or later is counted after the clear, and an earlier one before it.
A transfer after a clear is counted even inside the margin that follows the
release of a control reset. For the other counters, an event taken at a port
after that cycle is counted after the clear, an event whose latest possible
arrival lies two cycles before it is lost, and any other event may fall on
either side, which widens the range. A read of the cleared counter whose
address transfer is in the same cycle as the clear's later transfer returns
the value before the clear. The model checks that value against its range and
then holds the counter at the total less the values read before each clear,
which is exact wherever the total is exact.

The counters of port transfers are therefore exact after every clear, also
within 12 cycles of a control reset's release. The other counters are exact
after a clear when no event is near it, and after every clear with a read in
the same cycle. They are a range after a clear near an event with no such
read, and near a control reset or a core reset as in release 1.0. Writes to
read-only and unlisted registers are still ignored by the model, and the
``window`` run now expects RESP_SENT to read 0 after its write.

7.2 Joined runs
---------------

The sign-off command's bench check takes at most twelve runs, and release 1.1
adds five. ``+test=`` therefore takes a comma-separated list. Each run of the
list starts on a fresh bench and model, with both resets held for the minimum
length from an edge of the same ctrl_clk phase as in a run alone, and is
checked at its end as a run alone. A failing run ends the simulation with
``BENCH FAIL``, and only the last run of the list prints ``BENCH PASS``. The
runs are joined in ``eco/design.json`` as follows: ``workload_quarter`` with
``workload_idle``, ``window`` with ``slots``, ``resets`` with
``pipe_last_response_then_command``, ``errors`` with ``late_cp``, and
``pipeline`` with ``pipe_window_back_to_back``.

7.3 Runs
--------

The five runs below cover every case of the table of requests that meet on
one counter (FERRET-ISER Interface Specification, section 9.1). Each run first
gives every counter at least one event, on four sessions.

.. table:: Counter clear runs

   ============================= =====================================================================
   Run                           Content
   ============================= =====================================================================
   ``counter_clear_read``        A clear of four counters with a read taken in the same cycle, on an
                                 idle block: the read returns the count, a later read 0. Sixteen such
                                 clears in traffic, then the values read at the clears and the value
                                 at the end must add up to every event. Reads taken one, two and three
                                 control cycles after a clear on an idle block return 0. Two work
                                 requests in consecutive cycles, swept from 6 cycles before to 6
                                 cycles after the clear's later transfer: with a read in the same
                                 cycle no event is lost and none moves back across the clear, and
                                 with a read one control cycle later the value is at most 2 and is 2
                                 at some offset.
   ``counter_clear_after_reset`` Work requests taken in nearly every cycle through a control reset
                                 alone, with ``ctrl_rst_n`` released on a ctrl_clk edge and between
                                 two. A clear of WR_ISSUED and a read presented in the first cycle
                                 after the control domain leaves reset. Address and data must be
                                 taken in cycle 3 and the response valid from cycle 5. The read
                                 returns at least the work requests taken from the edge that ends
                                 cycle 1 and at most those from the edge at which the domain leaves
                                 reset, and WR_ISSUED then holds exactly the work requests from the
                                 clear's later transfer on. Two clears met by a control reset 0 and
                                 1 core cycles after the later transfer: no response, and every
                                 counter 0.
   ``counter_clear_idle``        Writes to unlisted addresses next to the counters and to read-only
                                 registers change no counter. Each of the nine counters is cleared
                                 with no port transfer for 40 cycles before, with varied data,
                                 strobes, order of address and data and low address bits. The counter
                                 reads 0 after its clear and the other eight keep their values.
   ``counter_clear_core_reset``  All nine counters cleared and read 0 while the core is held in reset,
                                 and counted from 0 after it. WR_ISSUED cleared in traffic with a
                                 core reset 0, 1 and 2 core cycles after the later transfer: the
                                 value read at the clear and the value after the reset add up to
                                 every work request.
   ``counter_clear_twice``       Two clears as fast as the port takes them, each with a read in its
                                 own cycle: one counter twice and two counters, on an idle block and
                                 in traffic. The writes must be taken at least 3 control cycles apart
                                 and the second after the first response. The values read and the
                                 value at the end must add up to every event.
   ============================= =====================================================================

The cycles of ``counter_clear_after_reset`` are counted as the specification
defines the end of a reset: the control domain leaves reset at the second
ctrl_clk edge after ``ctrl_rst_n`` is released (FERRET-ISER Specification,
section 4.4), as the interface's table states, and cycle 1 ends at the edge
after that. Counted from the release at the port, the clear is taken in
cycle 5.

7.4 Results
-----------

All twelve entries of ``eco/design.json`` pass in the four-state simulator
with ``make eco-bench`` on the patched RTL, and all twelve runs of release
1.0 pass with ``make bench``. The sign-off command's design and bench checks
(``--only design,bench``, in Verilator) pass on the ECO configuration with 14
of 14 and 16 of 16 items. The times below are wall-clock seconds of the whole
simulator command of ``make eco-bench``, build included. Cycles are
``core_clk`` cycles of the run, summed over the runs of a joined entry.

.. table:: Release 1.1 run results

   =============================================== ======== ========
   Entry                                           Cycles   Seconds
   =============================================== ======== ========
   ``workload_full``                               45,025   2.0
   ``workload_quarter,workload_idle``              93,791   1.7
   ``throughput``                                  20,577   0.7
   ``window,slots``                                35,349   1.1
   ``resets,pipe_last_response_then_command``      23,977   0.5
   ``errors,late_cp``                              41,559   1.5
   ``pipeline,pipe_window_back_to_back``           76,857   0.9
   ``counter_clear_read``                          6,141    0.4
   ``counter_clear_after_reset``                   4,423    0.2
   ``counter_clear_idle``                          2,969    0.3
   ``counter_clear_core_reset``                    6,537    0.5
   ``counter_clear_twice``                         2,383    0.2
   =============================================== ======== ========

In ``counter_clear_twice`` the two writes are taken 5 control cycles apart.
In the sweep of ``counter_clear_read`` the work requests are counted before
the clear up to an offset of -2, one of them at -1 and neither from 0, and
the read one control cycle later returns 1, 2 and 1 at offsets -1, 0 and 1.
In ``counter_clear_after_reset`` six work requests are taken from the edge at
which the control domain leaves reset to the clear's later transfer, after
both releases of ``ctrl_rst_n``. WR_ISSUED reads 4 at the clear, so the two
work requests at the first two of those edges are not counted.

The fault ``tests/cases/faults/eco1_counter_not_cleared.patch`` restores the
release 1.0 counter in the patched RTL. It was applied to a copy of the
patched sources outside the build folder and run with the command line of
``make eco-bench``. The results are listed below.

.. table:: Runs on the release 1.0 counter

   ============================= ======= ==============================================================
   Run                           Result  First mismatch
   ============================= ======= ==============================================================
   ``counter_clear_read``        Fails   WR_ISSUED reads 16 after its clear on an idle block
   ``counter_clear_idle``        Fails   CMD_MALFORMED reads 4 after its clear
   ``counter_clear_core_reset``  Fails   CMD_ACCEPTED reads 16 after its clear in a core reset
   ``counter_clear_twice``       Fails   CMD_ACCEPTED reads 16 at the second clear, 0 expected
   ``counter_clear_after_reset`` Fails   WR_ISSUED reads 426 after its clear that follows a control
                                         reset, 422 expected
   Other seven entries           Pass    The ``window`` run clears RESP_SENT while it is 0
   ============================= ======= ==============================================================

A second fault, ``tests/cases/faults/eco1_gate_not_opened.patch``, drops the
clear from the counter gate's enable (FERRET-ISER Design Review, finding
F6). With it, ``counter_clear_read``, ``counter_clear_idle``,
``counter_clear_core_reset`` and ``counter_clear_twice`` fail, and the other
eight entries pass. In ``counter_clear_idle`` the first mismatch is
CMD_MALFORMED reading 4 after its clear, 0 expected. Work requests open the
counter gate in nearly every cycle of ``counter_clear_after_reset``, so that
run passes with this fault. The sign-off command's faults check caught both
faults in run S11, with the earlier form of ``counter_clear_after_reset``,
which held the core idle, and again with the present form in runs S16 and
S18 (releases 1.2 and 1.1). It names only the first run that fails, which is
``counter_clear_read`` in each, so the failure of
``counter_clear_after_reset`` on the first fault rests on the simulator runs
above.

The checks of the cycle after a control reset and of the spacing of two
clears were also seen to fail once, with cycle 4 and 6 control cycles
expected in a scratch copy of the testbench. In the same way, the bound on
the value read at the clear after a control reset failed with the work
requests of the first two edges required (4 read, 5 to 6 expected), and the
bench's check that the model knows WR_ISSUED exactly after that clear failed
with the model's earlier clear rule, which kept 387 to 396. The release 1.0
counter reads 395 there, inside that range.

7.5 Not Checked
---------------

* Whether the work requests taken at the edge at which the control domain
  leaves reset and at the next edge are counted. They come after the end of
  the reset as the FERRET-ISER Specification, section 4.4, defines it, but
  the FERRET-ISER Interface Specification gives the delay from a transfer to
  its counter only around a clear (section 9.1). The RTL leaves both out
  (section 7.4), and ``counter_clear_after_reset`` accepts either.
* A clear after a control reset is checked on WR_ISSUED alone. The other
  counters are checked against their ranges in that run, since events near
  the release may or may not be counted.
* A clear of a counter of events inside the core (CMD_ACCEPTED, CMD_MALFORMED,
  CMD_WINDOW_DROP, TC_ERROR, TC_DROPPED, CS_DROPPED) in the same cycle as an
  event, with no read in that cycle: the interface defines only the sums
  there, so the model keeps the counter as a range, and exactness comes from
  the clears with a read in the same cycle.
* Which counters a control reset that meets a clear leaves behind beyond all
  being 0, since the reset clears them all.
* Clears at netlist level outside the sign-off command's gate-level check,
  which passed on the ECO's synthesis and final netlist (run S11).
* With the kit's Verilog cell models in Verilator (not the sign-off command's
  own models), both flops of the reset synchronizer take the release at the
  same edge, so a clear after a control reset is taken one cycle early and
  ``counter_clear_after_reset`` fails. The sign-off command's bench check
  passes.

8 Releases 2.0 to 2.2: Reset Faults
===================================

Releases 2.0 to 2.2 carry the reset mend (FERRET-ISER Design Review,
section 7). The testbench and release 1.1's patch stay locked, so the five
runs that cover the faults are the patch ``eco/reset_bench.patch``, applied
after ``eco/bench.patch``, and the list of runs in ``eco/reset_design.json``.
The twelve runs of release 1.1 give the same logs with and without it.

8.1 Bench additions
-------------------

A reset can be asserted a given fraction of a period after a clock edge,
optionally only once a named output is 1, and released between edges. The
bench registers it at the next edge. After such an assertion in the second
half of a cycle, the outputs are sampled again just before the next rising
edge. A monitor, switched on in ``reset_outputs_on_clock`` only, fails when a
handshake output changes at any time other than a rising edge of its own
clock.

8.2 Joined runs
---------------

The sign-off command's bench check takes at most twelve runs, and
``eco/reset_design.json`` already holds twelve. Each new run is therefore
joined after one of release 1.1's counter clear runs, which runs first and
passes before it starts, as listed below.

.. table:: Reset runs

   =============================== ====================================================================
   Run                             Content
   =============================== ====================================================================
   ``reset_control_op_window``     SESSION_CMD read, open and close on session B, with a control reset
                                   0.25 or 0.75 cycle after the write's later transfer X, or one cycle
                                   later, and a no-data command on session A whose second beat is
                                   taken at X+2, and also at X, X+1, X+3 and X+4. The command gets its
                                   descriptor and response, and A's ExpCmdSN becomes 1001. B is
                                   unchanged or the operation took effect whole. With B in A's state,
                                   A still closes at once. Joined after ``counter_clear_read``.
   ``reset_epoch_after_control``   Epoch 0 and 5. A control reset alone, then a core reset 0 to 5
                                   cycles, plus 0.25 or 0.75, after the control domain leaves reset.
                                   STATUS.epoch reads e + 1, and the next descriptor carries it.
                                   Joined after ``counter_clear_after_reset``.
   ``reset_outputs_on_clock``      Every core and control handshake output at 1 when a reset asserts,
                                   at three offsets each and both ctrl_clk phases, releases between
                                   edges, and two cases of both resets. The monitor of section 8.1
                                   passes. Joined after ``counter_clear_idle``.
   ``reset_counters_masked_beat``  WR_ISSUED, RESP_SENT and NOTICE_SENT, each with a core reset 0.1 to
                                   0.9 cycle after an edge at both ctrl_clk phases while a beat is
                                   offered (30 points). Each counter rises by the beats that the bench
                                   saw taken, and a beat taken at the first edge after the assertion
                                   is accepted. Joined after ``counter_clear_core_reset``.
   ``reset_readback_dropped``      A read of session S after a read of session O, with a core reset 0
                                   to 6 cycles after the read acts, in quarter cycles. Either
                                   op_dropped is 1 and the read-back registers hold O's values, or
                                   op_dropped is 0 and they hold S's. op_failed is never set. Joined
                                   after ``counter_clear_twice``.
   =============================== ====================================================================

8.3 Results
-----------

Each run was run alone in the simulator on release 1.1's RTL and on the
mended RTL. On release 1.1 each fails on its own fault, as listed below,
and the other seven entries pass. On the mend all twelve entries pass, and
the sign-off command's design and bench checks in Verilator pass 14 of 14
and 16 of 16 items, the twelve entries taking 14.4 s of the 40 s budget.

.. table:: Reset runs on release 1.1's RTL

   =============================== ============ ===========================================================
   Run                             Mismatches   First mismatch
   =============================== ============ ===========================================================
   ``reset_control_op_window``     26           Control reset at X + 0.25, beat 2 at X+2: the command on A
                                                is taken at the ports, and no descriptor follows within
                                                300 cycles
   ``reset_epoch_after_control``   4            Epoch 0, core reset at E + 0.25: STATUS.epoch reads 0,
                                                1 expected
   ``reset_outputs_on_clock``      92           cq_tvalid changed 0.107 ns after the last core_clk edge
   ``reset_counters_masked_beat``  18           WR_ISSUED rose by 58 with 57 taken at the port, at one
                                                ctrl_clk phase
   ``reset_readback_dropped``      4            Core reset 2.75 cycles after the read of S acts:
                                                op_dropped 1, and RB_EXPCMDSN reads S's 0x33330002
   =============================== ============ ===========================================================

On the mend the read of S is dropped for resets up to 2.75 cycles after it
acts and completes from 3 cycles on, the operation on B is always dropped,
and the beat at the first edge after the assertion is taken and counted.
Each fault patch of section 7 of the design review puts one fault back into
the mended RTL, and its run fails in the simulator: 26, 4, 92, 6 and 4
mismatches in the order of the table. The sign-off configurations of
releases 2.0 to 2.2 list the five patches, so that sign-off's faults check
runs them too.

8.4 Not Checked
---------------

* With the kit's cell models in Verilator, both flops of a reset
  synchronizer take a release at the same edge, so ``reset_epoch_after_control``
  passes on release 1.1 there. Sign-off's bench check uses its own cell
  models and fails it.
* A zero-delay simulation shows at which time an output changes, not its
  setup and hold window at the neighbour. The outputs' timing rests on
  sign-off's timing and crossing checks.
* Whether a control reset that meets a SESSION_CMD write in the cycle in
  which it acts drops the operation or lets it act whole. Both are accepted.
* A second beat taken before X in ``reset_control_op_window``, and a stale
  start or report of epoch 0 after the reset of ``reset_epoch_after_control``.
  The run checks STATUS and the next descriptor only.
* Events of the core's own counters at the first core_clk edge after a core
  reset asserts (FERRET-ISER Interface Specification, section 8.3).
