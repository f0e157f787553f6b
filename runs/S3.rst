.. ===========================================================================
.. S3.rst -- second whole sign-off, after the fixes of S2
.. ===========================================================================

=================================
 S3: Second Whole Sign-off
=================================

1 Run
=====

Layout L4 was built from commit 6200b33, in which each bump column carries
four interleaved 2 um VDD and VSS pairs on M9 instead of one 8 um strap a
rail, and the sign-off configuration lists the constant outputs and unread
inputs with their reasons. Floorplan to finish took 3 min 54 s on four
threads. The whole sign-off then ran from 06:14 to 06:33 UTC with
``--record`` and ended::

    SIGNOFF FAIL ferret_iser (not signed off): 26 passed; failed: mutants, rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

2 Results
=========

The checks that S2 failed, and their state in S3, are listed below.

.. table:: S2 against S3

   ========== =============================================== ===============================================
   Check      S2 (layout L3)                                  S3 (layout L4)
   ========== =============================================== ===============================================
   drc        FAIL, rule M9.W.5, 6 markers in 64 windows      PASS, 0 markers
   structure  FAIL, 198 constant outputs, 101 unread inputs   PASS, all listed with reasons
   ir         0.85% (VSS), 0.78% (VDD)                        0.88% (VSS, 6.13 mV)
   mutants    25 of 30, control passes                        24 of 30 (80%), control 14 of 20 (70%)
   rtl        ERROR, the RTL read was killed                  ERROR, the RTL read was killed
   ========== =============================================== ===============================================

Slack (setup +27.1 ps at SS, hold +8.9 ps at FF), clocks (port skew
15.7 ps, clock slew 39.1 ps at TT), power (19.16 mW at TT on
``workload_full``), lvs, gatesim, coverage (99.2% of lines, 98.1% of
branches) and equiv passed as in S2.

3 The rtl check
===============

The check ended::

    ERROR rtl          0 of 1 items passed, 440 s
            error run: read_slang: yosys exited with -9: no output

The kernel log shows the reader killed for memory at 12.8 GB, while the
equivalence proofs and the timing sessions of the same run held most of the
rest of the 48 GB. Read alone, the same script took 10 min 3 s and 14.5 GB.
The check is therefore run on its own after the whole run, and it stays in
the pending list until that run passes.

4 Mutants
=========

The six survivors over all modules were notices for slots 256 and up, a
session-table write enable held high, a constant of the started state, the
hold counter of a session operation's result and a ready term of the
control port. The bench then gained the slots run, a pool filled to all 512
slots before the command processor answers, random values on idle input
buses and stray ``cs_`` beats; a trial with that bench caught 27 of 30 and
16 of 20. That trial is not a whole run.
