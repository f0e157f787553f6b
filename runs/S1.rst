.. ===========================================================================
.. S1.rst -- mutant check on the layout of L3
.. ===========================================================================

==================
 S1: Mutant Check
==================

1 Failure
=========

Sign-off's mutants check ran alone on 2026-12-25 from 05:21 to 05:32 UTC,
on the RTL of 098c5e9 with the layout of L3 and the testbench before its
commit. It took 675 s and failed both items::

    FAIL  mutants      0 of 2 items passed, 675 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (1 others proved equivalent)
            fail control: 60 % (at least 70), 12 of 20 caught (1 others proved equivalent, 1 set aside)

2 Cause
=======

The survivors fall into a few groups, each a behaviour that the testbench
did not reach.

.. table:: Surviving mutants of S1

   =================== ==================================== ============================================
   Mutants             Place                                Behaviour not reached
   =================== ==================================== ============================================
   4, 24               ``command_queue.sv`` lines 177, 179  Notices for slots 256 and above
   16, 25, 29, 92, 94, ``task_manager.sv`` lines 193 to 214 State bits of high slots, with all 512 slots
   102, 107, 109                                            allocated
   27                  ``seq_window.sv`` line 282           Session operations back to back while
                                                            responses and checks are busy
   28, 97, 98          ``control_regs.sv`` lines 137 to 147 Control port write orderings
   15                  ``session_memory.sv`` line 34        A write of the first session register file
                                                            in a cycle without an update
   103                 ``clock_control.sv`` line 126        ``seq_window`` gate enable stuck at 1,
                                                            which changes only power
   =================== ==================================== ============================================

3 Fix
=====

The RTL stays as it is, and the testbench gets better tests. The tests
needed keep more than 256 tasks outstanding, with the command processor
holding its answers until the pool of 512 slots is full and then answering
out of order, and they send notices, final statuses and starts for high
slots in scattered order. Session operations must come back to back while
responses and window checks are busy. On the control port the tests need
address before data, data before address, both together, ``bready`` held
low with a second write pending and writes back to back, each checked for
the register that it lands in.

4 Before and After
==================

The table compares S1 with the mutants check of run S2, which ran with the
testbench as later committed in b363b90.

.. table:: Mutants before and after

   ======================= ================ =======================
   Figure                  S1               S2
   ======================= ================ =======================
   All mutants caught      22 of 30 (73.3%) 25 of 30 (83.3%)
   Control mutants caught  12 of 20 (60%)   15 of 20 (75%)
   Mutants killed since S1 \-               4, 25, 29, 94, 98, 109
   Verdict                 fail, fail       fail (85% needed), pass
   ======================= ================ =======================

Still surviving in S2: 15, 16, 24, 27 and 28 of the whole draw, and 92, 97,
102, 103 and 107 of the control draw. They need the tests above.
