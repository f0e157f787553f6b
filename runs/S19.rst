.. ===========================================================================
.. S19.rst -- release 1.2 from a fresh clone
.. ===========================================================================

=====================================
 S19: Release 1.2 from a Fresh Clone
=====================================

1 Run
=====

Release 1.2 is commit 71d8374: release 1.1 with clock ECO 2 (record E2).
Commit 9fc9017 was cloned afresh into an empty build folder, with the locked
limits beside the clone, and built with the flow's thread count of 4, as
below. The first ``make views`` failed on a fault of the project's views
check (section 5). Its fix, commit 71d8374, changes only
``flow/views_sdc_compare.tcl``, which ``make signoff`` and ``make release``
do not read. It was pulled into the same clone and ``make views`` was run
again. The own checks and the views ran beside the sign-off of the older
releases, since neither is a sign-off run.

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make signoff`` at 9fc9017   L7, E1, E2,   21:46-23:37   Three layouts rebuilt, SIGNOFF PASS on
                                 S16, S17,                   all three configurations, every own
                                 S18, O6                     check passes
   ``make views`` at 9fc9017     V3            22:37-22:52   Views written; the SDC check failed
                                                             on its own fault
   ``make views`` at 71d8374     V4            22:59-23:00   Every view written and checked
   ``make views`` at b6b5b25     V5            00:25-00:26   As V4, with the check's bad cases
   ``make release`` at 71d8374   S19           23:38-00:14   SIGNOFF PASS under the release bars
   ============================= ============= ============= ======================================

The rebuilt ``6_final.def`` of releases 1.0, 1.1 and 1.2, and ECO 1's
synthesis, are byte for byte those of the working build, so all three
chains repeat exactly at 4 threads. ECO 2's stages took 21 s (change and
routing) and 47 s (finish). The layout picture and the IR maps in ``runs/``
are those of this build.

2 Sign-off
==========

Inside ``make signoff``, run S16 signed off release 1.2, S17 release 1.0 and
S18 release 1.1::

    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ferret_iser_eco1: 31 passed; not applicable: antenna, rebuilt, levels

S19, ``signoff run signoff/ferret_iser_eco2.toml --release -j 4``, ended::

    SIGNOFF PASS ferret_iser_eco2: 31 passed; not applicable: antenna, rebuilt, levels

ECO 2's own figures in S16::

    frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes (frozen.except allows 3 changes)
    goals   cells_added 1 (at most 1); cells_removed 0; cells_resized 0; cells_moved 0;
            nets_rerouted 182 (at most 190)
    faults  eco1_gate_not_opened and eco1_counter_not_cleared caught by bench:run/test=counter_clear_read
    record  18 of 18 figures within 2% of runs/signoff.csv

3 Release 1.1 Against Release 1.2
=================================

The worst slack of each check in both modes at SS, TT and FF, from S13
(release 1.1, record S14) and S16 (release 1.2), in ps:

.. table:: Worst slack, S13 against S16

   ================ ======== ======== ====== ==========================================================
   Check            S13      S16      Change Path in S16
   ================ ======== ======== ====== ==========================================================
   setup func SS    47.5     47.5     +0.0   Session table read to write (``u_regfile``)
   hold func SS     40.8     39.1     -1.7   ``stage_data[246]`` to ``cdb_head_q[22]/D``
   setup func TT    209.1    208.5    -0.6   ``cq_tready`` to a clock gate's enable
   hold func TT     24.1     22.6     -1.5   ``stage_data[209]`` to ``open_q[23]/SI``
   setup func FF    280.2    279.0    -1.2   ``cs_tvalid`` to ``u_gate_cs_stage`` enable
   hold func FF     11.3     8.1      -3.1   ``stage_data[209]`` to ``open_q[23]/SI``
   setup shift SS   1580.3   1580.3   +0.0   ``ctrl_rst_n`` to ``readback_statsn_q[6]/D``
   hold shift SS    40.8     39.1     -1.7   As hold func SS
   setup shift TT   1883.2   1883.2   +0.0   As setup shift SS
   hold shift TT    24.1     22.6     -1.5   As hold func TT
   setup shift FF   2045.9   2045.5   -0.4   ``core_rst_n`` to a slot state register
   hold shift FF    11.3     8.1      -3.1   As hold func FF
   ================ ======== ======== ====== ==========================================================

Every hold path that lost slack starts in the rx_parser input stage, whose
branch below ``clkbuf_3_1__f_core_clk`` now clocks 3 to 8 ps earlier
(record E2, section 4). core_clk port skew at SS is 20.2 ps (21.6 ps in S13).

4 Own Checks
============

Run O6, beside S17 inside ``make signoff`` (22:29 to 22:49), ran every own
check on ECO 2's final layout, and all pass::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output
    power quarter (6_final.v, TT): 3.064 mW standard cells, 37.3% of full
    power idle    (6_final.v, TT): 0.780 mW standard cells, 9.5% of full
    SRAMs in the idle window (6_final.v, 46934 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable
    threshold voltages (6_final.v): 1.8% SLVT, limit 32%
    PASS  utilization (6_final.def): 54.19% of a 29690.8 um2 core, target 54% within 0.2 points
    IR drop at 1.25 x full load (6_final.def, TT, 16.12 mW at full load): VDD 1.05%, VSS 1.07%, limit 3%
    TEST PASS  16 of 16 cases gave the expected result
    func_tt   core_clk   11084 pins, worst  55.8 ps at clkbuf_2_0__f_core_clk/A, 0 over 60.0 ps
    func_ss   core_clk   11084 pins, worst  71.9 ps at clkbuf_0_core_clk/A, not judged
    func_ff   core_clk   11084 pins, worst  52.2 ps at clkbuf_2_0__f_core_clk/A, not judged
    PASS  clock slew: 23748 tree pins at or below 60.0 ps at TT

``signoff/pending`` is empty. The clock insertion table is given in the
README and in the FERRET-ISER Integration Notes, section 3.3.

5 Views
=======

Run V3 wrote every view of release 1.2 from ECO 2's layout, and every
timing figure of the hand-off SDC was within 0.001 ps of S16's, but the check then
failed::

    build/signoff/ferret_iser_eco2/report.json is of another layout than build/eco2/pnr/6_final.def

ECO 2's sign-off report lists two files named ``6_final.def``, its own and
release 1.1's start layout, and the check compared the first it found,
release 1.1's. Commit 71d8374 looks the layout up by its own path. The fixed
check was seen to fail on two altered copies of S16's report, one with
another hash for the layout and one without it, and to pass on S16's. Run
V4 then passed, and its reports equal V3's::

    func   SS      setup      47.529     47.529     47.529    0.000  pass
    func   FF      hold        8.148      8.148      8.148    0.000  pass
    shift  SS      setup    1580.348   1580.348   1580.348    0.000  pass
    SS      hold    1181 wr_tready                  61.832     50.469  -11.363  pessimistic
    Ports: 1488; unread 101, arcs 1185, constant 198, case 2, supply 2

The abstract check failed on both of its bad copies, as it must.

Commit b6b5b25 makes those two altered reports bad cases of ``make views``,
which the check must fail before it runs on the real report. Run V5, in the
same clone at that commit, saw both fail and then passed as V4::

    other_layout.json is of another layout than build/eco2/pnr/6_final.def
    no_layout.json names no build/eco2/pnr/6_final.def among its inputs

6 Not Checked Here
==================

The items of the FERRET-ISER Integration Notes, section 10, still stand.
