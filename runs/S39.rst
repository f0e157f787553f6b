.. ===========================================================================
.. S39.rst -- release 1.4 from a fresh clone
.. ===========================================================================

=====================================
 S39: Release 1.4 from a Fresh Clone
=====================================

1 Run
=====

Release 1.4 is commit 72da363: clock ECO 3 on the 1 GHz grade (layout E3)
beside releases 1.0 to 1.3. Commit 72da363 was cloned afresh into an empty
build folder, with the locked limits beside the clone, and built with the
flow's thread count of 4. ``make signoff`` ran the five configurations two
at a time with 6 jobs each, and release 1.1's alone with 8, which changes
none of their figures. The own checks ran beside the second pair, and the
views beside the last sign-off run and the release bars, since neither is a
sign-off run.

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make signoff``              S33 to S37,   14:25-15:59   Five layouts rebuilt, SIGNOFF PASS on
                                 O13, O14                    all five configurations, every own
                                                             check passes on releases 1.2 and 1.4
   ``make release``              S38, S39      16:00-16:43   SIGNOFF PASS under the release bars on
                                                             releases 1.2 and 1.4
   ``make views``                V8            15:42-16:14   Views of releases 1.2 and 1.4 written
                                                             and checked
   ============================= ============= ============= ======================================

``make signoff`` took 94 minutes: the five layouts 25 minutes, the two
sign-off pairs 22 and 27 minutes, and release 1.1's run 20 minutes. The
same five runs one after another at 8 jobs took about 20 minutes each in
release 1.3's clone (record S27).
The layouts' ``6_final.def`` are byte for byte those of the working build:
release 1.0 ``cfb6e593``, release 1.1 ``323c4bc1``, release 1.2
``90ad555c`` and release 1.3 ``1969b3bf``, all as at release 1.3, and
release 1.4 ``fbecfbfa`` (layout E3).

2 Sign-off
==========

Inside ``make signoff``, S33 signed off release 1.4 beside S34, release
1.2. S35, release 1.3, then ran beside S36, release 1.0, and S37 signed off
release 1.1 alone::

    SIGNOFF PASS ferret_iser_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ferret_iser_eco1: 31 passed; not applicable: antenna, rebuilt, levels

S38 and S39, ``make release``, ended::

    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, levels

Release 1.4's own items in S33::

    frozen   ports, pins, pin_order, outline, logic, placement: 0 changes against release 1.3's final DEF
    goals    cells_added 184 (at most 200), cells_removed 0, cells_moved 0, cells_resized 0 (at most 10), nets_rerouted 369 (at most 400)
    faults   eco1_counter_not_cleared and eco1_gate_not_opened caught by the bench
    record   20 of 20 figures within 2% of runs/signoff.csv (run S32)

3 Release 1.3 Against Release 1.4
=================================

The worst slack of each check in functional mode, from S35 (release 1.3)
and S33 (release 1.4), in ps:

.. table:: Worst slack, S35 against S33

   ================ ======== ========
   Check            S35      S33
   ================ ======== ========
   setup func SS    49.4     23.9
   hold func SS     30.8     19.6
   setup func TT    180.5    178.1
   hold func TT     19.3     18.0
   setup func FF    249.0    248.0
   hold func FF     8.9      8.2
   hold shift FF    8.9      8.2
   ================ ======== ========

Release 1.4's core_clk port-register skew in functional mode is 18.2 ps at
SS against 50 ps (release 1.3: 44.7 ps), and sign-off's port skew figure,
which is the shift mode's scan_clk figure against 250 ps, 20.7 ps (46.6
ps). Its worst clock pin slew is 38.1 ps at TT, its static drop at full
load 0.94% (0.92%) and its power 17.35 mW (17.24 mW).

4 Own Checks
============

Run O13, beside S35 and S36, ran every own check on release 1.4's final
layout, after the skew check's bad case on release 1.3, and all pass::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output
    power quarter (6_final.v, TT, 44000 ns, 44000 cycles): 3.367 mW standard cells, 37.5% of full
    power idle    (6_final.v, TT, 44028 ns, 44028 cycles): 0.905 mW standard cells, 10.1% of full
    SRAMs in the idle window (6_final.v, 44028 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable
    threshold voltages (6_final.v): RVT 55086, LVT 3395, SLVT 1057 of 59538 cells (1.8% SLVT, limit 32%)
    PASS  utilization (6_final.def): 54.10% of a 29690.8 um2 core, target 54% within 0.2 points
    IR drop at 1.25 x full load (6_final.def, TT, 17.32 mW at full load): VDD 1.14%, VSS 1.14%, limit 3%
    TEST PASS  16 of 16 cases gave the expected result
    PASS  clock slew: 23876 tree pins at or below 60.0 ps at TT
    FAIL  clock detour: 1 of 556 tree buffers reach a load over 45 um out of the way   (bad case, release 1.1)
    PASS  clock detour: 621 tree buffers, worst load 37.6 um out of the way, limit 45 um
    FAIL  register file clocks: ... worst write clock lead 224.1 ps at SS ...          (bad case, read clocks late)
    FAIL  clock skew: core_clk flops 74.5 ps at SS (allowance 42.0), 43.0 ps at FF (allowance 26.0)  (bad case, release 1.3)
    PASS  clock skew: core_clk flops 38.9 ps at SS (allowance 42.0), 22.0 ps at FF (allowance 26.0)
    PASS  clock mean: core_clk flops 358.4 ps at SS (reference 354.8), 194.5 ps at FF (reference 192.5), tolerance 10.0 ps
    PASS  register file clocks: 2 register files, worst write clock lead -0.7 ps at SS, limit 10.0 ps

Run O14 gave release 1.2 the figures of run O6, and its skew check passes
at 34.1 ps at SS and 21.7 ps at FF against 45 ps and 28 ps, with the write
clock 4.6 ps ahead of the read clock.

5 Views
=======

Run V8 wrote release 1.2's views in ``build/eco2/pnr/views`` and release
1.4's in ``build/eco3/pnr/views``, each with its checks passing. Release
1.3's abstract was written first, and release 1.4's LEF was held to it
after its six bad cases failed as they must::

    size     193.590 BY 161.190               193.590 BY 161.190               pass
    origin   0.000 0.000                      0.000 0.000                      pass
    pins     1488                             1488                             pass
    order    1488 pins in common                                               pass
    shapes   1532 in pins in common                                            pass
    PASS

Release 1.4's hand-off SDC, read back alone in OpenSTA, gives sign-off's
worst slack of S33 in every mode and corner to within 0.001 ps (for example
func SS setup 23.869 ps, func FF hold 8.165 ps). Its Liberty views are at
SS, TT and FF, and in shift mode at SS and FF, each written in a session of
its own corner. Release 1.2's hand-off SDC gives S34's slacks in the same way
(func SS setup 47.529 ps, func FF hold 8.148 ps).

6 Not Checked
=============

* Flat timing of release 1.4 inside a chip was not run, so the 6 ps of hold
  kept for it is an assumption, as in release 1.3.
* The SRAM paths, the SRAM power and every IR figure rest on the macros'
  typical-only views and are estimates.
* Release 1.3's full views (``make grade-views``) were not written in this
  clone; only its abstract, the reference of release 1.4's.
