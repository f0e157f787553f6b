.. ===========================================================================
.. F-EQ.rst -- out-of-range start queue read
.. ===========================================================================

=====================================
 F-EQ: Out-of-Range Start Queue Read
=====================================

1 Failure
=========

The equivalence proof of the synthesized netlist against the RTL of commit
9707e8d ran on 2026-12-25 from 04:06 to 04:11 UTC, with the RTL's unknown
values left free. It gave no answer after about 6 minutes. The second link
of the chain, the placed netlist against the synthesized netlist, was proved
equivalent in about 20 s.

2 Cause
=======

``rtl/task_manager.sv`` read the start queue head as
``start_head = queue_entry_q[queue_head_q]``. The queue has
``QUEUE_DEPTH = SEGMENTERS + 4`` entries, 6 at 2 segmenters, and the
pointer has 3 bits, so the RTL yields an unknown value for the pointer values
6 and 7. The pointer never reaches them from reset, but the proof starts in
any state. Synthesis also listed an unknown on ``u_task_manager.start_head``.

Two trials confirmed it. With ``QUEUE_DEPTH = 8`` the same strict proof
passed in 16 s. Taking the RTL's unknowns as don't-care also passed, in 14 s,
but would let every unknown of the RTL pass, so the proof keeps them free.

3 Fix
=====

Commit 098c5e9 reads ``start_head`` through a guarded select over the
existing entries, and a pointer past the depth reads entry 0. No index
leaves the array at any segmenter count, and the depth is unchanged.

4 Before and After
==================

The table gives the strict proof of a fresh synthesis against the RTL.

.. table:: Equivalence before and after

   ====================================== =========================== ==================
   Figure                                 9707e8d                     098c5e9
   ====================================== =========================== ==================
   Proof at 2 segmenters                  no answer after about 6 min equivalent in 15 s
   Proof at 4 segmenters                  \-                          equivalent in 15 s
   Unknown on ``start_head`` in synthesis listed                      not listed
   ====================================== =========================== ==================

5 Not Checked
=============

The proofs after the fix were made on fresh syntheses of the same RTL. In
run S2 sign-off's equiv check proved the final netlist equal to the
synthesized one, but its rtl check, which compares the RTL with the
netlist, did not run to an end (record S2). The link from the RTL to the
netlist therefore rests on the project's own proof.
