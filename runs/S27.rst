.. ===========================================================================
.. S27.rst -- release 1.3 from a fresh clone
.. ===========================================================================

=====================================
 S27: Release 1.3 from a Fresh Clone
=====================================

1 Run
=====

Release 1.3 is commit b424d88: the 1 GHz grade (layout A8) beside releases
1.0 to 1.2. Commit b424d88 was cloned afresh into an empty build folder,
with the locked limits beside the clone, and built with the flow's thread
count of 4. Sign-off ran with 8 jobs, which changes none of its figures.
The own checks ran beside the sign-off runs, and the views beside the
release bars, since neither is a sign-off run.

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make signoff``              S22, S23,     05:40-07:15   Four layouts rebuilt, SIGNOFF PASS on
                                 S24, S25,                   all four configurations, every own
                                 O8, O9                      check passes on both grades
   ``make release``              S26, S27      07:15-07:56   SIGNOFF PASS under the release bars on
                                                             both grades
   ``make views``                V6            07:15-07:48   Both grades' views written and
                                                             checked
   ============================= ============= ============= ======================================

The four layouts took 15 minutes. Their ``6_final.def`` are byte for byte
those of the working build: release 1.0 ``cfb6e593``, release 1.1
``323c4bc1``, release 1.2 ``90ad555c`` (the same as at release 1.2) and the
grade ``1969b3bf`` (layout A8). The GDS files differ from the working build
only in their date fields.

2 Sign-off
==========

Inside ``make signoff``, S22 signed off release 1.2, S23 the grade, S24
release 1.0 and S25 release 1.1::

    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ferret_iser_eco1: 31 passed; not applicable: antenna, rebuilt, levels

S26 and S27, ``make release``, ended::

    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz: 31 passed; not applicable: antenna, rebuilt, levels

The grade's own items in S23::

    frozen  ports, pins, pin_order, outline: 0 changes against release 1.2's final DEF
    faults  eco1_gate_not_opened and eco1_counter_not_cleared caught by the bench
    record  20 of 20 figures within 2% of runs/signoff.csv (run S21)
    size    48,237 synthesized cells, 47,857 logic cells of the 100,000 planned

3 Release 1.2 Against the Grade
===============================

The worst slack of each check in both modes at SS, TT and FF, from S22
(release 1.2, at 1,066.7 ps) and S23 (the grade, at 1,000 ps), in ps:

.. table:: Worst slack, S22 against S23

   ================ ======== ========
   Check            S22      S23
   ================ ======== ========
   setup func SS    47.5     49.4
   hold func SS     39.1     30.8
   setup func TT    208.5    180.5
   hold func TT     22.6     19.3
   setup func FF    279.0    249.0
   hold func FF     8.1      8.9
   setup shift SS   1580.3   1404.1
   hold shift SS    39.1     31.9
   setup shift TT   1883.2   1766.8
   hold shift TT    22.6     19.3
   setup shift FF   2045.5   1968.2
   hold shift FF    8.1      8.9
   ================ ======== ========

The grade keeps 1.9 ps more setup at SS than release 1.2 with 66.7 ps less
period. Its core_clk port-register skew in functional mode at SS is
44.7 ps against a limit of 50 ps (release 1.2: 20.2 ps). Sign-off's port
skew figure of 46.6 ps (release 1.2: 24.4 ps), which this record first gave
as the core_clk figure, is the shift mode's scan_clk figure against 250 ps.
Its clock skew figure is 79.7 ps (47.4 ps), its worst clock pin
slew 38.0 ps at TT, its static drop at full load 0.92% (0.90%) and its
signal wire 523.0 mm (515.2 mm).

4 Own Checks
============

Run O9, beside S24 inside ``make signoff``, ran every own check on the
grade's final layout, and all pass::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output
    power full    (6_final.v, TT, 40000 ns, 40000 cycles): 8.882 mW standard cells
    power quarter (6_final.v, TT, 44000 ns, 44000 cycles): 3.318 mW standard cells, 37.4% of full
    power idle    (6_final.v, TT, 44028 ns, 44028 cycles): 0.883 mW standard cells, 9.9% of full
    SRAMs in the idle window (6_final.v, 44028 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable
    threshold voltages (6_final.v): RVT 54902, LVT 3395, SLVT 1057 of 59354 cells (1.8% SLVT, limit 32%)
    PASS  utilization (6_final.def): 54.04% of a 29690.8 um2 core, target 54% within 0.2 points
    IR drop at 1.25 x full load (6_final.def, TT, 17.21 mW at full load): VDD 1.10%, VSS 1.12%, limit 3%
    TEST PASS  16 of 16 cases gave the expected result
    PASS  clock slew: 23776 tree pins at or below 60.0 ps at TT
    FAIL  clock detour: 1 of 556 tree buffers reach a load over 45 um out of the way   (bad case, release 1.1)
    PASS  clock detour: 571 tree buffers, worst load 38.6 um out of the way, limit 45 um

Run O8, beside S23, gave release 1.2 the same figures as O6, and its detour
check passes at 42.7 um. The grade's clock report gives the register files'
write clocks 0.6 and 0.7 ps after their read clocks at SS, and 74.5 ps of
skew at the core_clk flops at SS and 43.0 ps at FF. That skew is over the
specification's allowance (section 14.5) and is the one item of the grade
listed in ``signoff/pending`` after this run; record A8 gives its cause.

5 Views
=======

Run V6 wrote release 1.2's views in ``build/eco2/pnr/views`` and the
grade's in ``build/grade/pnr/views``, each with its checks passing. The
grade's LEF was first held to release 1.2's LEF, after its six bad cases
failed as they must::

    size     193.590 BY 161.190               193.590 BY 161.190               pass
    pins     1488                             1488                             pass
    order    1488 pins in common                                               pass
    shapes   1532 in pins in common                                            pass
    PASS

The grade's hand-off SDC, read back alone in OpenSTA, gives sign-off's
worst slack of S23 in every mode and corner to 0.000 ps (for example func
SS setup 49.401 ps, func FF hold 8.942 ps). The grade's Liberty views are at
SS, TT and FF, and in shift mode at SS and FF, each written in a session of
its own corner.

6 Not Checked
=============

* Flat timing of either grade inside a chip was not run, so the 6 ps of
  hold kept for it is an assumption, as in release 1.2.
* The SRAM paths, the SRAM power and every IR figure rest on the macros'
  typical-only views and are estimates.
* ``signoff/pending`` was empty in this clone. The skew row was added after
  it, and no release run has seen it.
