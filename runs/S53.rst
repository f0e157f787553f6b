.. ===========================================================================
.. S53.rst -- release 1.5 from a fresh clone
.. ===========================================================================

=====================================
 S53: Release 1.5 from a Fresh Clone
=====================================

1 Run
=====

Release 1.5 is commit 63767fc: the compact derivative of the 937.5 MHz
grade (layout C5, record C3) beside releases 1.0 to 1.4. Commit 63767fc was
cloned afresh into an empty build folder, with the locked limits beside the
clone, and built with the flow's thread count of 4. ``make signoff`` ran the
six configurations two at a time with 6 jobs each, which changes none of
their figures: the derivative beside release 1.4, release 1.2 beside release
1.3, and release 1.0 beside release 1.1. The own checks of releases 1.5 and
1.4 ran beside the second pair, and those of release 1.2 beside the third.
The views ran beside the release bars, since they are no sign-off run.

The first ``make release`` and ``make views``, started at 23:47 and 23:17,
stopped at about 23:55 when the disk filled (errno 28, no space left on
device): the sign-off of release 1.2 under the release bars failed writing
its DRC windows, and release 1.4's views failed writing a log. Release 1.4's
clone folder and scratch layouts were removed, which left 40 GB free, and
both steps were run again from 00:03 on the same build folder. The runs
below are those of the second start.

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make signoff``              S45 to S50,   21:56-23:47   Six layouts rebuilt, SIGNOFF PASS on
                                 O18 to O20                  all six configurations, every own
                                                             check passes on releases 1.2, 1.4
                                                             and 1.5
   ``make release``              S51 to S53    00:03-01:08   SIGNOFF PASS under the release bars on
                                                             releases 1.2, 1.4 and 1.5
   ``make views``                V11           00:03-00:29   Views of releases 1.2, 1.4 and 1.5
                                                             written and checked
   ============================= ============= ============= ======================================

``make signoff`` took 112 minutes: the six layouts 25 minutes (21:56 to
22:21), and the three sign-off pairs 28, 28 and 31 minutes. Release 1.4's
clone took 94 minutes for five configurations (record S39). The layouts'
``6_final.def`` are byte for byte those of the working build: release 1.0
``cfb6e593``, release 1.1 ``323c4bc1``, release 1.2 ``90ad555c``, release
1.3 ``1969b3bf`` and release 1.4 ``fbecfbfa``, all as at release 1.4, and
release 1.5 ``8f8372f9`` (layout C5).

2 Sign-off
==========

Inside ``make signoff``, S45 signed off release 1.5 beside S46, release
1.4. S47, release 1.2, then ran beside S48, release 1.3, and S49, release
1.0, beside S50, release 1.1::

    SIGNOFF PASS ferret_iser_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ferret_iser_eco1: 31 passed; not applicable: antenna, rebuilt, levels

S51 to S53, ``make release`` from 00:03, ended (S51 at 00:25, S52 at 00:46, S53
at 01:08)::

    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz_eco3: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_compact: 31 passed; not applicable: antenna, rebuilt, levels

Under the release bars ``signoff/pending`` is empty for all three.

Release 1.5's own items in S45::

    frozen   ports, pin_order: 0 changes against release 1.2's final DEF
    goals    die_area_um2 26,639 (26,100 to 26,900)
    faults   eco1_counter_not_cleared and eco1_gate_not_opened caught by the bench
    record   20 of 20 figures within 2% of runs/signoff.csv (run S43)

3 Release 1.2 Against Release 1.5
=================================

The worst slack of each check, from S47 (release 1.2) and S45 (release
1.5), in ps:

.. table:: Worst slack, S47 against S45

   ================ ======== ========
   Check            S47      S45
   ================ ======== ========
   setup func SS    47.5     45.1
   hold func SS     39.1     43.9
   setup func TT    208.5    205.9
   hold func TT     22.6     27.0
   setup func FF    279.0    277.0
   hold func FF     8.1      14.3
   hold shift FF    8.1      14.3
   ================ ======== ========

Release 1.5's port-register skew in functional mode is 18.4 ps for core_clk
and 8.6 ps for ctrl_clk at SS, against 53.3 ps and 106.7 ps. Its worst
clock pin slew at TT is 33.0 ps (release 1.2: 39.3 ps), its static drop at
full load 1.17% (0.90%) with six bumps a rail for eight, its power
16.154 mW (16.148 mW), its signal wire 527,647 um (515,197 um) and its
placed instances 61,253 (59,726). The die is 26,639 um2 (31,205 um2) and
the utilization 64.04% (54.19%).

4 Own Checks
============

Run O18, beside S47 and S48, ran every own check on release 1.5's final
layout, and all pass, with the utilization check first failing at release
1.2's target as its bad case::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output
    power quarter (6_final.v, TT, 46904 ns, 43972 cycles): 3.049 mW standard cells, 37.1% of full
    power idle    (6_final.v, TT, 46934 ns, 44000 cycles): 0.835 mW standard cells, 10.2% of full
    SRAMs in the idle window (6_final.v, 46934 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable
    threshold voltages (6_final.v): RVT 56940, LVT 2754, SLVT 1559 of 61253 cells (2.5% SLVT, limit 32%)
    PASS  utilization (6_final.def): 64.04% of a 25242.1 um2 core, target 64% within 0.2 points
    FAIL  utilization (6_final.def): 64.04% of a 25242.1 um2 core, target 54% within 0.2 points   (bad case)
    IR drop at 1.25 x full load (6_final.def, TT, 16.12 mW at full load): VDD 1.35%, VSS 1.39%, limit 3%
    TEST PASS  16 of 16 cases gave the expected result
    PASS  clock slew: 23778 tree pins at or below 60.0 ps at TT
    FAIL  clock detour: 1 of 556 tree buffers reach a load over 45 um out of the way   (bad case, release 1.1)
    PASS  clock detour: 572 tree buffers, worst load 45.0 um out of the way, limit 45 um
    FAIL  register file clocks: ... worst write clock lead 218.1 ps at SS ...          (bad case, read clocks late)
    PASS  clock skew: core_clk flops 35.1 ps at SS (allowance 45.0), 20.6 ps at FF (allowance 28.0)
    PASS  register file clocks: 2 register files, worst write clock lead -3.6 ps at SS, limit 10.0 ps

Run O19 gave release 1.4 the figures of run O13, with the skew check first
failing on release 1.3 (74.5 and 43.0 ps), and run O20 gave release 1.2
the figures of run O14 (skew 34.1 and 21.7 ps, write clock 4.6 ps ahead of
read). The derivative's clock mean is not judged, since no reference mean
is set for it.

5 Views
=======

Run V11 wrote release 1.2's views in ``build/eco2/pnr/views``, release
1.4's in ``build/eco3/pnr/views`` and release 1.5's in
``build/compact/pnr/views``, each with its checks passing (00:03 to 00:29).
Release 1.4's LEF is held to release 1.3's as in record S39. Release 1.5's
LEF was held to release 1.2's in the derivative's mode of the comparison,
after its four bad cases failed as they must and release 1.2's pins moved
along their edges into the new outline passed::

    PASS
    The abstract holds the reference's 1488 pins with the same direction, use and layers, on the same
    edges and in the same order along each edge: west 954, east 388, north 144, south 0, on no edge 2 (VDD VSS).

Release 1.5's hand-off SDC, read back alone in OpenSTA, gives S45's worst
slack in every mode and corner to within 0.001 ps (func SS setup 45.095 ps,
func FF hold 14.303 ps). Its shift-mode Liberty views are pessimistic or
equal at every port against the netlist, at most 10.5 ps at SS
(``rx_tlast`` setup); ``rx_tdata[232]``, whose view read 9.1 ps of hold
too much in run V9 before its port buffer was held at its pin (record C3),
no longer stands out.

6 Not Checked
=============

* Flat timing of release 1.5 inside a chip was not run, so the 6 ps of hold
  kept for it is an assumption, as in releases 1.2 to 1.4.
* The SRAM paths, the SRAM power and every IR figure rest on the macros'
  typical-only views and are estimates.
* The worst tree load of release 1.5 lies 45.0 um out of its buffer's way,
  at the limit of the detour check, which it passes.
* CI ran on a clean clone of 63767fc before this run (18 steps, 18 passed,
  about 15 minutes); the commits after 63767fc change documents and run
  records only.
