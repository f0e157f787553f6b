.. ===========================================================================
.. L5.rst -- slot-table gating and the passing sign-off
.. ===========================================================================

=================================================
 L5: Slot-Table Gating and the Passing Sign-off
=================================================

1 Cause
=======

The project's power check on layout L3 gave quarter-load standard-cell power
of 4.470 mW against 11.071 mW at full load, 40.4%, over the limit of 40%.
Clock power was 2.2 mW of the quarter-load figure. A count of the root-gate
enables in RTL simulation over the bench's load window showed the task
manager's gate open in 46% of quarter-load cycles, and its 2,048 slot-state
flops took about 975 uW at quarter load though they change on about 5 of the
task manager's 15 clocked edges per command. Each slot had its own enable,
so synthesis put no leaf gate on them. Four wake terms also asked for edges
that did no work: every segmenter was woken when the start queue was not
empty, the response builder by every ``cs_`` beat, and the command queue by
every report and by a taken descriptor.

2 Fix
=====

Commit 62f31af splits the slot table into 16 groups of 32 slots, each
behind an instantiated leaf gate (SE on ``test_mode``, open in reset) whose
enable comes from flops: an allocation, a status, a report, a response or a
notice that names a slot of the group. Only the segmenter that will be
granted a start is woken, the response builder only by a final status or a
last report, and the command queue only by a last report. All eleven bench
runs pass with the figures unchanged.

3 Results
=========

Layout L5 ran from floorplan to finish in about 5 minutes. The flow's own
report after detailed routing, with extracted parasitics::

    func_ss  setup WNS     32.1  TNS        0.0  hold WNS     28.9  TNS        0.0
    func_ff  setup WNS    276.8  TNS        0.0  hold WNS      9.7  TNS        0.0
    Router violations: 0

The whole sign-off S4 passed every check but failed two pending rows that
no longer had anything under them (mutants and rtl; the flat RTL read of the
new task manager took 191 s instead of being killed). With the rows removed,
S5 ended::

    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project checks O2 on the same layout gave the figures below, against L3.

.. table:: L3 against L5

   ============================== ================ ================
   Figure                         L3               L5
   ============================== ================ ================
   Full-load power, std cells     11.071 mW        8.137 mW
   Quarter over full              40.4%            36.6%
   Idle over full                 6.3%             9.9%
   Sign-off power with macros     19.16 mW         16.07 mW
   Setup slack, func SS           +27.1 ps         +40.6 ps
   Hold slack, func FF            +8.9 ps          +10.0 ps
   Mutants, all and control       24/30, 14/20     27/30, 15/20
   Synthesized cells              48,532           47,311
   IR at 1.25 times full (VSS)    1.81%            1.87%
   ============================== ================ ================

Idle over full rose because full-load power fell more than idle power.

4 Not checked
=============

In O2 the self-test of the IR check failed to run on its bad case, whose
VSS source point lay between the new 2 um M9 straps. The point was moved
onto a VSS strap and the self-tests were run again: all nine checks failed
on their bad inputs, as they must. The floorplan still takes
its outline from the synthesized netlist; the frozen outline of the
specification, section 6.2, is not yet used.

5 Run S6
========

After the bench gained the pipeline run, the whole sign-off ran again on the
same layout at commit b72a7be (08:02 to 08:21 UTC), with all twelve runs in
the bench and gatesim checks, and ended::

    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
