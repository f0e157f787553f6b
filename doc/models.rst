.. ===========================================================================
.. models.rst -- Murphi models of the session protocol and pipeline
.. ===========================================================================

=============================
FERRET-ISER Protocol Models
=============================

1 Models
========

The ordering rules of a session are model-checked in two Murphi models before
the RTL of ``seq_window`` is written. The first model covers the messages of
one session between the initiator, the engine, the command processor and the
transport engine. The second covers the session-state pipeline cycle by cycle,
with both register file macros, its bypass and its three requesters. Both are
at the smallest size at which requests collide, and both are checked with
Rumur 2025.02.02, whose C output is compiled with ``cc -O2 -mcx16 -pthread``
and run on 4 threads.

The files are listed below.

.. table:: Model files

   ============================ ================================================
   File                         Content
   ============================ ================================================
   model/session_pipeline.m     Session-state pipeline, cycle by cycle
   model/session_protocol.m     Message protocol of one session
   model/run.sh                 Builds and runs both models and their variants
   ============================ ================================================

``make model`` runs ``model/run.sh`` outside CI. The script builds in
``build/model``, limits every run to 300 s, and fails on an error, a deadlock,
a liveness failure, a run that does not finish, or a variant whose defect is
not found. Each model has switches (constants) that put a known defect into
it. The script runs each such variant and requires a counterexample, so every
check of the models is seen to fail once.

2 Session-State Pipeline Model
==============================

2.1 Design modelled
-------------------

One rule of the model is one ``core_clk`` cycle. In cycle N the arbiter grants
one request, in the order response, control operation, window check, and
drives the read address of the macros that the request needs. The macro
captures the read at the edge that ends cycle N. In cycle N+1 the data is
taken from the macro output, or from the bypass, the new state and the result
are computed, and the write is driven. It takes place at the edge that ends
cycle N+1. A read captured at that same edge returns the old word.

RF0 holds MaxCmdSN and ExpCmdSN, RF1 holds the count of outstanding tasks and
StatSN. The open and closing flags are flops. Each macro has one bypass
register, loaded at every edge with the write enable, the session and the
word written. In cycle N+1 a request takes the bypass word of a macro instead
of its output when the bypass is valid and holds the same session. No request
is stalled other than by the arbiter.

The read and write enables of each request are given below. A dropped window
check, a close and a read operation write no macro.

.. table:: Macro accesses per request

   ============== =========== =================================================
   Request        Reads       Writes in cycle N+1
   ============== =========== =================================================
   Window check   RF0, RF1    RF0 (ExpCmdSN + 1), RF1 (count + 1), if accepted
   Response       RF0, RF1    RF0 (MaxCmdSN + 1), RF1 (StatSN + 1, count - 1)
   Open           none        RF0, RF1 (staged values, count 0), if allowed
   Close          RF1         none, flags only
   Read           RF0, RF1    none
   ============== =========== =================================================

2.2 Size
--------

The model is sized as follows.

.. table:: Pipeline model size

   ================================= ==========================================
   Item                              Value
   ================================= ==========================================
   Sessions                          2
   Serial numbers                    3 bits, serial arithmetic
   Window at open                    2 (ExpCmdSN 6, MaxCmdSN 7, StatSN 5)
   Requests waiting per requester    1
   Session operations in flight      1
   CmdSN of a command                the expected one, or the one after it
   ================================= ==========================================

A response may be raised in any cycle for any task that the reference counts
as outstanding, and a command or session operation in any cycle. This is a
superset of the rates of the design.

2.3 Checks
----------

A reference entry for each session is updated atomically when a request is
granted, and the request carries a copy of the expected result and of the
entry after its update. In cycle N+1 the model compares the result (accept or
drop, the response's StatSN, ExpCmdSN and MaxCmdSN, the operation's outcome,
the read-back values) and the entry as it stands after the write with that
copy. This checks that no update is lost, and, because the reference moves by
exactly one per accepted command and per response, that CmdSN and StatSN stay
in order. Macro words of a closed session and the power-up contents are
undefined, so any use of them is an error. Deadlock freedom is checked by the
checker's deadlock search and as liveness: from every state, a state with no
request waiting and none in the pipeline is reachable.

2.4 Results
-----------

The figures below come from ``sh model/run.sh``.

.. table:: Pipeline model runs

   ======================= ============== ============ ============ ==========
   Run                     Result         States       Rules fired  Time
   ======================= ============== ============ ============ ==========
   session_pipeline        No error found 3,523,181    11,095,839   38 s
   ======================= ============== ============ ============ ==========

2.5 Counterexamples
-------------------

Two variants put a defect into the pipeline. Each gives a counterexample, and
each counterexample maps to a testbench run, as listed below. The window
check pair and the last response before a command have runs of their own,
which drive their traces at the ports. The other counterexamples are points
of the ``pipeline`` run's sweeps, named as the run prints them. How close to
each trace the ports allow is given in the FERRET-ISER Testbench and
Reference Model, section 4.

.. table:: Pipeline counterexamples

   ================== ======================================================= ===============================
   Variant            Counterexample                                          Testbench run
   ================== ======================================================= ===============================
   BYPASS false       Open granted in N, window check on the same session     pipeline, sweep
                      granted in N+1 reads the unwritten entry                pipe_open_then_command
   BYPASS false       Response granted in N writes MaxCmdSN + 1 in N+1. A     pipeline, sweep
                      window check granted in N+1 reads the old word,         pipe_response_then_command
                      accepts, and writes the old MaxCmdSN and count back, so
                      the raise is lost and the count stays one too high
   BYPASS false       Two window checks on one session in N and N+1: the      pipe_window_back_to_back
                      second reads the old ExpCmdSN and is dropped
   BYPASS false       Accept in N+1, close granted in N+1 reads count 0 and   pipeline, sweep
                      closes a session that has a task outstanding            pipe_close_then_command
   FLAGS_AT_ISSUE     Close takes effect at the edge ending N+1, a window     pipeline, sweep
   true               check granted in N+1 samples the open flag at issue     pipe_close_then_command
                      and is accepted on a closed session
   FLAGS_AT_ISSUE     The last response of a closing session, granted in N,   pipe_last_response_then_command
   true               closes it at the edge ending N+1. A window check on
                      that session granted in N+1 samples the open and
                      closing flags at issue, is dropped, and writes both
                      flags back, so the session stays closing with no task
   ================== ======================================================= ===============================

The shortest trace without the bypass is the first row. The second row is the
known hazard of the window loop, the lost MaxCmdSN raise of a freed slot. In
the last row the command is dropped in either order, so the defect shows only
in the flags that the window check writes back.

2.6 Left out
------------

Resets, the ``ctrl_clk`` phase (a control request may arrive in any core
cycle, which covers the phase), 64 sessions, 32-bit serial numbers, more than
one set of staged values, and the read-back of a closed session are not
modelled.

3 Message Protocol Model
========================

3.1 Design modelled
-------------------

Each rule of the model is one step of one agent, and the agents interleave
freely. The messages are those of the FERRET-ISER Interface Specification,
sections 4 to 8: a command on ``rx_``, a descriptor or a transfer-done notice
on ``cq_``, a start or final status on ``cs_``, work requests on ``wr_``,
reports on ``tc_`` and a response on ``rs_``. Every beat that is offered is
held until it is taken.

The engine accepts a command when the session is open and not closing, CmdSN
equals ExpCmdSN and is at or before MaxCmdSN, a slot is free and ``cq_`` is
free, and drops it otherwise. It takes every ``tc_`` report and every final
status at once, and a start once the segmenter has room. A report with error
marks its task failed, and the report of the last work request ends the task
and sets its notice pending. A response takes StatSN, raises MaxCmdSN and
lowers the count in one step. The slot returns to the pool when its response
has been sent and its notice has been taken. A core reset closes the session,
frees the slots, drops the beats on ``cq_`` and ``rs_`` and the pending
notices, and advances the epoch.

The other agents behave as follows:

* The initiator sends the next CmdSN, even beyond the window it has seen, and
  sends a dropped command again. It checks each response.
* The command processor answers each descriptor with one start or one final
  status, in any order. It takes no ``cq_`` beat while its own ``cs_`` beat
  has not been taken. At a core reset it forgets the starts that it gave
  before it, since no notice will follow them.
* The transport engine completes work requests in posting order, and any of
  them may end in error. After an error, every work request still queued is
  flushed with an error report, until its queue is empty.

3.2 Size
--------

The model is sized as follows.

.. table:: Protocol model size

   ================================= ==========================================
   Item                              Value
   ================================= ==========================================
   Sessions                          1
   Task slots                        2, symmetric (any free slot is taken)
   Window at open                    2 (ExpCmdSN 6, MaxCmdSN 7, StatSN 5)
   Serial numbers                    3 bits, serial arithmetic
   Work requests per started task    2, the second signaled
   Transport send queue              2
   Started tasks being split         1
   Beats in flight                   one each on ``cq_``, ``cs_``, ``tc_``,
                                     ``rs_`` and ``rx_``
   Epoch                             1 bit
   Core resets                       1 (configuration with close: 0)
   ================================= ==========================================

Taking any free slot, and any pending notice first, covers the lowest-first
order of the specification and lets the slots be treated as symmetric.

3.3 Checks
----------

Each task carries its CmdSN as a tag that the hardware does not have. The
model checks ownership, data, order and deadlock:

* Ownership: every ``cs_`` beat and ``tc_`` report that the engine takes
  carries the tag of the task now in that slot. The command processor never
  receives a descriptor for a slot that it still holds, nor a notice for a
  task that it did not start, and a notice is taken only while its slot holds
  that task.
* Data: each response carries the next StatSN, a MaxCmdSN one above the last,
  an ExpCmdSN between the last one seen and the next CmdSN, the tag of an
  outstanding command, and the outcome of that task (final status, target
  failure after any error report, or good). The count of outstanding tasks
  equals the tasks not yet responded, and the free window places plus that
  count equal the window.
* Order: descriptors reach the command processor in CmdSN order.
* Deadlock: the checker's deadlock search, and liveness: from every state, a
  state with every slot free and no beat in flight is reachable.

A core reset empties the engine, so liveness alone could hide a deadlock
before the reset. After the one reset has been used no reset remains, and
every state reached before the reset is also reached, with the other epoch
value, by a run that resets first. The liveness check therefore covers both.

3.4 Results
-----------

Reset and close together did not finish within 300 s (more than 36 million
states), so the model runs in two configurations. The figures below come from
``sh model/run.sh``.

.. table:: Protocol model runs

   ======================= ============== ============ ============ ==========
   Run                     Result         States       Rules fired  Time
   ======================= ============== ============ ============ ==========
   session_protocol        No error found 10,146,220   47,525,126   128 s
   session_protocol_close  No error found 1,444,430    6,219,019    16 s
   ======================= ============== ============ ============ ==========

The whole of ``model/run.sh``, with both models and all seven variants, took
3 min 52 s.

3.5 Counterexamples
-------------------

Five variants put a defect into the engine or widen the epoch's reuse. Each
gives a counterexample, and each is a testbench case.

.. table:: Protocol counterexamples

   ================== ======================================================= ===============================
   Variant            Counterexample                                          Testbench case
   ================== ======================================================= ===============================
   END_AT_ERROR true  A task's first work request fails and its report ends   proto_error_then_late_flush
                      the task. The slot is freed and taken by the next
                      task, which then takes the flush report of the first
                      task's last work request
   STOP_AT_ERROR true A failed task is not split to its end, so its last      proto_failed_task_split_to_end
                      report never comes. It holds its slot, a window place
                      and the segmenter, the next start waits on ``cs_``,
                      and the command processor takes no more ``cq_`` beats
                      (deadlock)
   FREE_AT_RESPONSE   The slot is freed when the response is sent, while its  proto_slot_held_until_notice
   true               notice is still on ``cq_``. The notice is then taken
                      for a slot that has moved on
   EPOCH_CHECK false  A start queued before a core reset is taken, after      proto_old_epoch_start,
                      the session is opened again, by the new task in the     proto_old_epoch_report
                      same slot
   RESETS 2           With a 1-bit epoch, two core resets bring the epoch     proto_epoch_after_resets
                      back. The command processor still holds an unanswered
                      task of that epoch and receives a new descriptor for
                      the same slot
   ================== ======================================================= ===============================

The model cannot show why notices are held as one bit per slot. If a notice
were sent straight to ``cq_`` and the ``tc_`` path waited for it, a deadlock
would need four tasks at once: one being split with the send queue full, one
with its last report on ``tc_``, one with a start on ``cs_``, and a descriptor
on ``cq_``. With one session and a window of 2 it cannot form. A trial variant
with that notice path found no deadlock at a window of 2, and with 3 slots, a
window of 3 and a send queue of 1 it did not finish within 300 s, so it was
not kept. The testbench case proto_cp_holds_cq covers it instead.

3.6 Left out
------------

More than one session, close and reset in one run, no-data commands (a final
status on a data command takes the same path), tasks of one work request,
buffer handles and data, the timing of the session table, the control reset,
and the counters and status register are not modelled.

4 Decisions for the Specification
=================================

Writing the models required the decisions below. Each must be stated in the
FERRET-ISER Interface Specification.

* There is no stall in the session-state pipeline. A request granted in the
  cycle after an update of the same session takes the written words through
  a bypass, one per macro, and the open and closing flags are read in the
  update cycle (section 8.1).
* The fixed priority lets responses and session operations hold back a window
  check. The models show only that a waiting check is served once they pause.
* The command processor and the transport engine must deliver or discard
  every ``cs_`` beat and ``tc_`` report, and forget every command, before 15
  further core resets have passed, since the 4-bit epoch then repeats. The
  specification states this today only for both resets together (section
  8.3).
* After a core reset alone the command processor receives no transfer-done
  notice for tasks started before it and must release them itself. It must
  not reuse their buffers while the transport engine may still run their work
  requests. This rests on reasoning, since the model has no buffers.
* MaxCmdSN is raised by the response, before a slot whose notice is pending
  returns, so a command within the window can wait on ``rx_`` for a slot.
* The engine takes every final status and every ``tc_`` report without
  waiting for ``cq_`` or ``rs_``, and a start waits only for a segmenter. The
  command processor may then hold ``cq_`` while its ``cs_`` beat waits.
* Whether a command that will be dropped waits for a free slot is free.
* What the read-back registers show after a read operation on a closed
  session must be stated.
