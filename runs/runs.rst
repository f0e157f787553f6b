.. ===========================================================================
.. runs.rst -- FERRET-ISER run table
.. ===========================================================================

==================
 FERRET-ISER Runs
==================

1 Run Table
===========

FERRET-ISER is built flat in ASAP7 at 937.5 MHz, and at 1 GHz in the speed
grade of release 1.3. The netlist from
synthesis goes through floorplan, placement, clock tree, routing and
finishing, and the layout is then checked by the sign-off command. This file
lists the runs that decided something. A synthesis made only to feed
a placement run is counted with that run.

The series are Y for synthesis, R for floorplan and placement, B for the
clock tree, routing and finishing, L for the whole layout flow, F for the
testbench and equivalence findings, S for sign-off, O for the project's
own checks, V for the hand-off views, E for the layout of an ECO, W for a
final layout timed under other constraints, A for the layouts of the
1 GHz grade and T for the trials of clock ECO 3. F1-2 and F-EQ-2
repeat F1 and F-EQ after the fix. A run on RTL that had not yet been
committed names the commit whose RTL it matches, or says that it came before
commit 9707e8d.

Runs B1 to B5 used a test design that was built only to settle the behaviour
of the tree builder, so their figures say nothing about FERRET-ISER itself.
Runs B6 to B8 and L1 to L3 ran through detailed routing and finishing. The
note names the record of each run that decided something.

The runs are listed below, with times in UTC, slacks in ps and areas in um2.

.. table:: Runs

   ====== ====================== ==================== ==================== ====== ====== ===== ======== ============ ====== ========= ======================================
   ID     Time (UTC)             Design               Stage reached        WNS    TNS    Hold  Overflow DRC /        Area   Instances Note
                                                                           [#w]_  [#w]_  [#h]_ [#o]_    router [#d]_ [#a]_  [#i]_
   ====== ====================== ==================== ==================== ====== ====== ===== ======== ============ ====== ========= ======================================
   Y1     2026-12-25 03:40       RTL before           synthesis            -36    \-     \-    \-       \-           13,273 44,109    Record Y1. Every path below 0 at ideal
                                 commit 9707e8d,                                                                                      clocks starts at a port (Y4)
                                 SEGMENTERS 2
   Y2     2026-12-25 03:40       RTL before           synthesis            -37    \-     \-    \-       \-           13,748 46,503    Record Y1
                                 commit 9707e8d,
                                 SEGMENTERS 3
   Y3     2026-12-25 03:40       RTL before           synthesis            -41    \-     \-    \-       \-           14,127 48,938    Record Y1. Nearest the planned 50,000
                                 commit 9707e8d,
                                 SEGMENTERS 4
   Y4     2026-12-25 05:00       Commit 9707e8d,      synthesis            -9     \-     \-    \-       \-           13,354 44,397    Record Y4. No path below +98 ps at
                                 SEGMENTERS 2                                                                                         ideal clocks
   Y5     2026-12-25 05:06       RTL of 098c5e9,      synthesis            \-     \-     \-    \-       \-           14,062 48,544    Netlist of L3, after the fix of F1
                                 SEGMENTERS 4
   R1     2026-12-25 03:20       RTL before           detailed placement   -183.6 -993.2 \-    0        \-           \-     \-        ``ctrl_rst_n`` to the control port
                                 commit 9707e8d                                                                                       outputs, core_clk alone -53.0
                                 (44,109 cells)
   R2     2026-12-25 03:22       As R1                detailed placement   +23.2  0      \-    \-       \-           \-     \-        Only the SDC changed, which shows
                                                                                                                                      the spread between placements
   R3     2026-12-25 03:30       RTL before           detailed placement   +13.1  0      \-    0        \-           \-     \-        Density 0.65, placed utilization
                                 commit 9707e8d                                                                                       53.0%
                                 (44,807 cells)
   R4     2026-12-25 03:36       As R3                detailed placement   +29.5  0      \-    0        \-           \-     \-        Record R4. Density 0.70 chosen
   R5     2026-12-25 03:55       Placement of R4      grid drop estimate   \-     \-     \-    \-       \-           \-     \-        Record R5. Grid C, estimated worst
                                                                                                                                      drop 43.8 mV (VDD)
   R6     2026-12-25 03:58       RTL before           detailed placement   -6.3   -45.7  \-    0        \-           \-     \-        ``cs_stage`` to ``start_handle_q``,
                                 commit 9707e8d                                                                                       later removed by the fix of F1
                                 (44,731 cells)
   B1     2026-12-25 03:14       Test design [#t]_    clock tree           \-     \-     \-    \-       \-           \-     \-        Record B1. SRAM clock pins kept on
                                                                                                                                      their gates
   B2     2026-12-25 03:17       Test design          clock tree           \-     \-     \-    \-       \-           \-     \-        Record B2. BUFx16f, root gates at
                                                                                                                                      the clock port
   B3     2026-12-25 03:20       Test design          hold repair          \-     \-     \-    \-       \-           \-     \-        1,349 hold buffers with the HB*xp67
                                                                                                                                      cells allowed, against 2,731
   B4     2026-12-25 03:30       Test design          clock tree           \-     \-     \-    \-       \-           \-     \-        Forced interface branches and enable
                                                                                                                                      flops at the root, both dropped
   B5     2026-12-25 03:35       Test design          repair in both modes +36.1  \-     +15.2 \-       \-           \-     \-        Shift scenes defined before their SDC
                                                                                                                                      is read (shift hold was -168 ps)
   B6     2026-12-25 03:33       RTL before           finish               +19.5  0      +10.0 0        \- / 6       \-     \-        Six markers at stacked macro edges
                                 commit 9707e8d
                                 (44,807 cells)
   B7     2026-12-25 03:47-04:02 As B6                finish               +86.8  0      +8.4  0        \- / 6       \-     \-        Record B7. Related clocks balanced on
                                                                                                                                      global-route estimates
   B8     2026-12-25 04:08-04:14 RTL before           finish               +70.1  0      +9.7  0        \- / 6       \-     \-        Sign-off on B7 fails routing and
                                 commit 9707e8d                                                                                       electrical (record L1)
                                 (placement of 04:05)
   L1     2026-12-25 04:34-05:00 Commit 9707e8d,      finish, seven        +70.9  0      +11.1 0        \- / 0       15,180 59,448    Record L1. Sign-off electrical fails
                                 SEGMENTERS 2         sign-off checks                                                                 on slew at 61 pins
   L2     2026-12-25 05:00-05:25 As L1                finish, seven        +69.0  0      +11.7 0        \- / 0       15,179 59,442    Record L2. Seven checks pass
                                                      sign-off checks
   L3     2026-12-25 05:06-05:38 RTL of 098c5e9,      finish, seven        +18.5  0      +9.6  0        \- / 0       16,061 64,898    Record L3. Seven checks pass
                                 SEGMENTERS 4,        sign-off checks
                                 layout of dd78be8
   F-EQ   2026-12-25 04:06-04:11 Commit 9707e8d       equivalence,         \-     \-     \-    \-       \-           \-     \-        Record F-EQ. No answer after about
                                                      RTL to netlist                                                                  6 min
   F1     2026-12-25 04:20       Commit 9707e8d,      testbench,           \-     \-     \-    \-       \-           \-     \-        Record F1. Four runs fail
                                 SEGMENTERS 2         ten runs
   F1-2   2026-12-25 05:15       RTL of 098c5e9,      testbench,           \-     \-     \-    \-       \-           \-     \-        Record F1. All ten pass
                                 SEGMENTERS 2 to 4    ten runs
   F-EQ-2 2026-12-25 05:15       RTL of 098c5e9,      equivalence,         \-     \-     \-    \-       \-           \-     \-        Record F-EQ. Equivalent in 15 s
                                 SEGMENTERS 2, 4      RTL to netlist
   S1     2026-12-25 05:21-05:32 As L3                sign-off,            \-     \-     \-    \-       \-           \-     \-        Record S1. 22 of 30 mutants caught
                                                      mutants only
   S2     2026-12-25 05:40-05:58 As L3                whole sign-off       +27.1  0      +8.9  \-       6 / 0        15,926 60,278    Record S2. Fails mutants, rtl,
                                                                                                                                      structure and drc
   L4     2026-12-25 06:10-06:14 Commit 6200b33       finish               +27.1  0      +8.9  0        0 / 0        15,926 60,278    Record S3. M9 as four 2 um pairs a
                                                                                                                                      bump column
   S3     2026-12-25 06:14-06:33 As L4                whole sign-off       +27.1  0      +8.9  \-       0 / 0        15,926 60,278    Record S3. Fails mutants (24 of 30)
                                                                                                                                      and rtl (killed for memory)
   L5     2026-12-25 06:53-06:58 Commit 62f31af       finish               +32.1  0      +9.7  0        0 / 0        15,906 59,261    Record L5. Slot table behind 16
                                                                                                                                      leaf gates
   S4     2026-12-25 06:58-07:14 As L5                whole sign-off       +40.6  0      +10.0 \-       0 / 0        15,906 59,261    Record L5. Every check passes; the
                                                                                                                                      stale pending rows fail
   S5     2026-12-25 07:14-07:30 Commit 35154cb, L5   whole sign-off       +40.6  0      +10.0 \-       0 / 0        15,906 59,261    Record L5. SIGNOFF PASS
   S6     2026-12-25 08:02-08:21 Commit b72a7be, L5   whole sign-off       +40.6  0      +10.0 \-       0 / 0        15,906 59,261    Record L5. SIGNOFF PASS with the
                                                                                                                                      pipeline run
   O2     2026-12-25 07:14-07:30 Commit 35154cb, L5   project checks       \-     \-     \-    \-       \-           \-     \-        Record L5. Quarter load 36.6%, idle
                                                                                                                                      9.9%
   L6     2026-12-25 08:42-08:50 Commit 2776409       finish               +26.0  0      +11.9 0        \- / 0       15,949 59,667    Record L6. Frozen outline, ECO has
                                                                                                                                      nothing to fix
   S7     2026-12-25 08:51-09:13 As L6                whole sign-off       +36.2  0      +11.3 \-       0 / 0        15,949 59,667    Record L6. SIGNOFF PASS, setup 4.4 ps
                                                                                                                                      below L5
   L7     2026-12-25 09:15-09:18 Commit 2c3e075       finish               +40.1  0      +11.9 0        \- / 0       15,949 59,667    Record L6. ECO swaps 14 cells to
                                                                                                                                      faster flavours
   S8     2026-12-25 09:18-09:40 As L7                whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record L6. All pass but record
                                                                                                                                      (cmd_per_kcycle moved)
   O3     2026-12-25 09:46-10:13 Commit edc308d, L7   project checks       \-     \-     \-    \-       \-           \-     \-        Record L6. All pass; its IR figure
                                                                                                                                      (2.04%) came from the faulty check,
                                                                                                                                      see S10
   S9     2026-12-25 10:42-11:21 Commit ddeb157, L7   whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record S10. SIGNOFF PASS inside make
                                 rebuilt from a fresh                                                                                 signoff
                                 clone
   O4     2026-12-25 11:21-11:50 As S9                project checks       \-     \-     \-    \-       \-           \-     \-        Record S10. All pass; IR 1.07% (VSS)
                                                                                                                                      at 1.25 times full load
   S10    2026-12-25 11:54-12:31 As S9                release sign-off     +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record S10. Release 1.0, SIGNOFF PASS
                                                                                                                                      under the release bars
   V1     2026-12-25 11:54-12:09 As S9                hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S10. Every view checked, SDC
                                                                                                                                      equal to S9 within 0.001 ps
   E1     2026-12-25 15:02-15:05 Commit 7bc7708, ECO  ECO finish           +40.1  0      +11.9 0        \- / 0       15,955 59,725    Record E1. 62 cells added, 4
                                 1 on L7                                                                                              removed, 116 nets rerouted
   S11    2026-12-25 15:14-15:38 As E1, ECO           whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,955 59,725    Record E1. SIGNOFF PASS, figures
                                 configuration                                                                                        recorded
   S12    2026-12-25 16:30-17:09 Commit e201107, L7   whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record S14. Release 1.0 in make
                                 rebuilt from a fresh                                                                                 signoff, SIGNOFF PASS
                                 clone
   S13    2026-12-25 17:09-17:42 As S12, ECO 1 (E1)   whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,955 59,725    Record S14. ECO in make signoff,
                                 rebuilt                                                                                              SIGNOFF PASS, 31 passed
   O5     2026-12-25 17:42-18:01 As S13               project checks       \-     \-     \-    \-       \-           \-     \-        Record S14. All pass but clock
                                                                                                                                      slew (68.6 ps, pending)
   S14    2026-12-25 17:43-18:18 As S13               release sign-off     +47.5  0      +11.3 \-       0 / 0        15,955 59,725    Record S14. Release 1.1, SIGNOFF PASS
                                                                                                                                      under the release bars
   V2     2026-12-25 17:44-18:01 As S13               hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S14. Every view checked
   E2     2026-12-25 21:10-21:12 Commit dc14786, ECO  ECO finish           +40.1  0      +8.8  0        \- / 0       15,955 59,726    Record E2. One buffer added, 2 loads
                                 2 on E1                                                                                              moved, 182 nets rerouted
   S15    2026-12-25 21:13-21:33 As E2, ECO 2         whole sign-off       +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record E2. SIGNOFF PASS, figures
                                 configuration                                                                                        recorded
   S16    2026-12-25 21:56-22:29 Commit 9fc9017, E2   whole sign-off       +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record S19. Release 1.2 in make
                                 rebuilt from a fresh                                                                                 signoff, SIGNOFF PASS, 31 passed
                                 clone
   O6     2026-12-25 22:29-22:49 As S16               project checks       \-     \-     \-    \-       \-           \-     \-        Record S19. All pass, clock slew
                                                                                                                                      55.8 ps
   S17    2026-12-25 22:29-23:01 As S16, L7           whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record S19. Release 1.0 in make
                                                                                                                                      signoff, SIGNOFF PASS
   S18    2026-12-25 23:01-23:36 As S16, E1           whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,955 59,725    Record S19. Release 1.1 in make
                                                                                                                                      signoff, SIGNOFF PASS
   V3     2026-12-25 22:37-22:52 As S16               hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S19. Views written; check
                                                                                                                                      failed on its own fault
   V4     2026-12-25 22:59-23:00 Commit 71d8374, E2   hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S19. Every view checked
   V5     2026-12-26 00:25-00:26 Commit b6b5b25, E2   hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S19. As V4, bad reports
                                                                                                                                      fail the check
   S19    2026-12-25 23:38-00:14 As V4                release sign-off     +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record S19. Release 1.2, SIGNOFF PASS
   W1     2026-12-26 03:20-03:21 Release 1.2 (E2),    timing at SS, TT     -26.6  -616.6 +8.8  \-       \-           \-     \-        Record W1. 57 endpoints fail setup
                                 grade's constraints  and FF                                                                          at SS, 31 of them the session update
   A1     2026-12-26 03:22-03:28 Release 1.1's RTL    finish               +40.4  0      +15.0 \-       \- / 0       16,015 60,974    Record A1. Utilization 54.40%; read
                                 at 1.0 ns, scripts                                                                                   and write gates on separate leaves
                                 before 33561d7
   A2     2026-12-26 03:30-03:34 As A1, write gate    finish               +44.7  0      +10.6 \-       \- / 0       15,956 59,764    Record A2. Clock pessimism 38.5 ps,
                                 on the read gate's                                                                                   utilization 54.20%
                                 leaf net
   S20    2026-12-26 03:36-03:55 As A2, grade's       whole sign-off       +51.3  0      +9.3  \-       0 / 0        15,956 59,764    Record A2. Fails only record; own
                                 configuration                                                                                        clock slew check fails (69.8 ps)
   A3     2026-12-26 03:36-03:42 As A2, tree slew     finish               +31.0  0      \-    \-       \-           15,992 \-        Record A4. Clock slew 63.0 ps,
                                 bound 50 ps                                                                                          utilization 54.32%; rejected
   A4     2026-12-26 03:55-03:59 As A2, nets split,   finish               +50.2  0      +9.2  \-       \-           15,961 \-        Record A4. Clock slew 55.4 ps,
                                 hold margin 8 ps                                                                                     utilization 54.21% fails
   A5     2026-12-26 04:01-04:14 As A4, area          finish               +46.8  0      \-    \-       \-           16,005 \-        Record A7. Figures of (a); cells
                                 recovery, two                                                                                        grow to 8,514.4 to 8,548.5 um2
                                 trials
   A6     2026-12-26 04:12-04:16 As A4, hold margin   finish               +37.7  0      +7.1  \-       \-           15,948 \-        Record A7. Utilization 54.17%, hold
                                 7 ps                                                                                                 too close to 6 ps; rejected
   A7     2026-12-26 04:15-04:18 As A4, area          finish               +40.4  0      +8.5  0        \- / 0       15,945 59,805    Record A7. Utilization 54.16%, clock
                                 recovery at routing                                                                                  slew 56.8 ps; rebuilt 04:21-04:26,
                                                                                                                                      same DEF; replaced by A8, fails the
                                                                                                                                      detour check (56.0 um)
   A8     2026-12-26 05:16-05:22 As A7, loads out of  finish               +40.0  0      +8.7  0        \- / 0       15,911 59,354    Record A8. Utilization 54.04%, clock
                                 the way on twins                                                                                     slew 56.1 ps, detour 38.6 um; rebuilt
                                 beside the parent                                                                                    05:25-05:31, same DEF, committed as
                                                                                                                                      8aaf6b3
   S21    2026-12-26 05:31-05:40 As A8, commit        record, grade        +49.4  0      +8.9  \-       \-           15,911 59,354    Record A8. make grade-record: bench,
                                 8aaf6b3                                                                                              size, placement, routing, power,
                                                                                                                                      slack, constrained and exceptions;
                                                                                                                                      figures into runs/signoff.csv
   O7     2026-12-26 05:31-05:51 As S21               project checks       \-     \-     \-    \-       \-           \-     \-        Record A8. All pass; flop skew 74.5 ps
                                                                                                                                      at SS, 43.0 ps at FF, over the
                                                                                                                                      allowance (open)
   S22    2026-12-26 05:40-06:16 Fresh clone of       whole sign-off       +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record S27. make signoff: all four
                                 b424d88, ECO 2                                                                                       layouts rebuilt, DEF byte for byte;
                                                                                                                                      release 1.2 SIGNOFF PASS, 31 passed
   S23    2026-12-26 06:16-06:36 As S22, grade        whole sign-off       +49.4  0      +8.9  \-       0 / 0        15,911 59,354    Record S27. Grade SIGNOFF PASS, 31
                                                                                                                                      passed; port skew 44.7 ps
   O8     2026-12-26 06:16-06:38 As S22, ECO 2        project checks       \-     \-     \-    \-       \-           \-     \-        Record S27. All pass, as O6; detour
                                                                                                                                      check 42.7 um
   S24    2026-12-26 06:36-06:55 As S22, release 1.0  whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record S27. SIGNOFF PASS, 29 passed
   O9     2026-12-26 06:36-07:01 As S23               project checks       \-     \-     \-    \-       \-           \-     \-        Record S27. All pass, as O7
   S25    2026-12-26 06:55-07:15 As S22, release 1.1  whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,955 59,725    Record S27. SIGNOFF PASS, 31 passed
   S26    2026-12-26 07:15-07:35 As S22               release sign-off     +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record S27. Release 1.2 under the
                                                                                                                                      release bars, SIGNOFF PASS
   S27    2026-12-26 07:35-07:56 As S23               release sign-off     +49.4  0      +8.9  \-       0 / 0        15,911 59,354    Record S27. Release 1.3, SIGNOFF PASS
   V6     2026-12-26 07:15-07:48 As S22               hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S27. Both grades; the grade's
                                                                                                                                      LEF held to release 1.2's
   A9     2026-12-26 05:46-05:52 As A8, far buffer    tree step            \-     \-     \-    \-       \-           \-     \-        Record A8. Flop spread 98.6 ps at the
                                 for slew                                                                                             tree step; not released
   A10    2026-12-26 05:53-05:59 As A8, gated         finish               \-     \-     \-    \-       \-           \-     \-        Record A8. Flop spread 70.3 ps at the
                                 branches delayed                                                                                     tree step; not released
   A11    2026-12-26 06:04-06:10 As A8, twins         finish               +31.3  0      +10.8 \-       \-           \-     \-        Record A8. Flop spread 65.8 ps at the
                                 balanced                                                                                             tree step, 70.6 ps final; not released
   T1     2026-12-26 12:10-12:12 Release 1.3, ECO 3   clock ECO delays     +29.0  0      +2.0  \-       \-           \-     \-        Record E3. Flop spread 60.9 ps in the
                                 first stage                                                                                          stage's session; two branches not
                                                                                                                                      lifted
   T2     2026-12-26 12:15-12:17 As T1, second cell   clock ECO delays     +24.7  0      +2.0  \-       \-           \-     \-        Record E3. 51.5 ps; lifts read lower
                                 or branches below                                                                                    once the cells were placed
   T3     2026-12-26 12:21-12:24 As T2, cells placed  finish               +12.1  0      +8.1  \-       \- / 0       15,925 59,475    Record E3. Routed flop skew 38.9 ps
                                 after the choices,                                                                                   at SS, 22.0 ps at FF; 71 hold cells
                                 hold margin 8 ps
   S28    2026-12-26 12:33-12:54 As T3, rebuilt by    whole sign-off       +23.9  0      +6.1  \-       0 / 0        15,925 59,475    Record E3. All pass but record; hold
                                 make eco3                                                                                            +6.1 ps at FF on cs_tdata[8]
   O10    2026-12-26 12:35-12:59 As S28               project checks       \-     \-     \-    \-       \-           \-     \-        Record E3. All pass; the layout was
                                                                                                                                      rebuilt during the run (E3), so O11
                                                                                                                                      repeats it
   T4     2026-12-26 12:55-12:57 As T3, hold margin   finish               +12.1  0      +10.2 \-       \- / 0       15,928 59,535    Record E3. 131 hold cells; twin_1's
                                 10 ps                                                                                                branch lifted 17 ps past the start
   S29    2026-12-26 12:57-13:21 T4, commit 2e73c65   whole sign-off       +23.9  0      +8.2  \-       0 / 0        15,928 59,535    Record E3. SIGNOFF PASS, 31 passed
   S30    2026-12-26 12:57-13:12 As S29               record sign-off      +23.9  0      +8.2  \-       \-           15,928 59,535    Bench, size, placement, routing,
                                                                                                                                      power, slack, constrained and
                                                                                                                                      exceptions; figures into
                                                                                                                                      runs/signoff.csv
   O11    2026-12-26 13:23-13:48 As S29               project checks       \-     \-     \-    \-       \-           \-     \-        Record E3. All pass; flop skew 38.9 ps
                                                                                                                                      at SS, 22.0 ps at FF
   E3     2026-12-26 13:52-13:56 As T4, two cells     finish               +12.1  0      +10.1 \-       \- / 0       15,928 59,538    Record E3. Release 1.4's layout; 50
                                 from the smallest                                                                                    delay and 134 hold cells
                                 first lift up
   S31    2026-12-26 13:58-14:20 E3, commit 72da363   whole sign-off       +23.9  0      +8.2  \-       0 / 0        15,928 59,538    Record E3. SIGNOFF PASS, 31 passed
   S32    2026-12-26 13:58-14:12 As S31               record sign-off      +23.9  0      +8.2  \-       \-           15,928 59,538    Figures of E3 into runs/signoff.csv
   O12    2026-12-26 14:17-14:39 As S31               project checks       \-     \-     \-    \-       \-           \-     \-        Record E3. All pass; flop skew 38.9 ps
                                                                                                                                      at SS, 22.0 ps at FF
   V7     2026-12-26 14:21-14:39 As S31               hand-off views       \-     \-     \-    \-       \-           \-     \-        Record E3. Release 1.4's views; LEF
                                                                                                                                      equal to release 1.3's
   S33    2026-12-26 14:50-15:11 Fresh clone of       whole sign-off       +23.9  0      +8.2  \-       0 / 0        15,928 59,538    Record S39. make signoff: five layouts
                                 72da363, ECO 3                                                                                       rebuilt, DEF byte for byte; release
                                                                                                                                      1.4 SIGNOFF PASS, 31 passed
   S34    2026-12-26 14:50-15:12 As S33, ECO 2        whole sign-off       +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record S39. SIGNOFF PASS, 31 passed
   S35    2026-12-26 15:12-15:39 As S33, grade        whole sign-off       +49.4  0      +8.9  \-       0 / 0        15,911 59,354    Record S39. SIGNOFF PASS, 31 passed
   S36    2026-12-26 15:12-15:37 As S33, release 1.0  whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,949 59,667    Record S39. SIGNOFF PASS, 29 passed
   O13    2026-12-26 15:12-15:39 As S33               project checks       \-     \-     \-    \-       \-           \-     \-        Record S39. All pass, as O12; skew
                                                                                                                                      check fails release 1.3 (bad case)
   O14    2026-12-26 15:12-15:39 As S34               project checks       \-     \-     \-    \-       \-           \-     \-        Record S39. All pass, as O6; skew 34.1
                                                                                                                                      ps at SS against 45 ps
   S37    2026-12-26 15:39-15:59 As S33, release 1.1  whole sign-off       +47.5  0      +11.3 \-       0 / 0        15,955 59,725    Record S39. SIGNOFF PASS, 31 passed
   S38    2026-12-26 16:00-16:21 As S34               release sign-off     +47.5  0      +8.1  \-       0 / 0        15,955 59,726    Record S39. Release 1.2 under the
                                                                                                                                      release bars, SIGNOFF PASS
   S39    2026-12-26 16:21-16:43 As S33               release sign-off     +23.9  0      +8.2  \-       0 / 0        15,928 59,538    Record S39. Release 1.4, SIGNOFF PASS
   V8     2026-12-26 15:42-16:14 As S33               hand-off views       \-     \-     \-    \-       \-           \-     \-        Record S39. Releases 1.2 and 1.4; 1.4's
                                                                                                                                      LEF held to release 1.3's
   ====== ====================== ==================== ==================== ====== ====== ===== ======== ============ ====== ========= ======================================

.. [#w] Setup WNS and TNS at SS in ps. Y1 to Y4 give synthesis's own estimate,
   with estimated wires and clock tree. R1 to R6 were timed after detailed
   placement with estimated parasitics, ideal clocks, 32 ps of uncertainty and
   5% derates (10% on the macros). B5 gives the figure after repair at the
   clock tree, with estimated parasitics and propagated clocks. B6 to B8 and L1
   to L3 give the flow's own figures after detailed routing, with extracted
   parasitics, propagated clocks and both modes. S2 gives sign-off's slack
   check, on its own extraction, and so does S20. W1 gives the flow's
   extraction of release 1.2's layout under the grade's constraints. A1 to
   A8 give the flow's own figures, at the end of the flow for A1, A2, A4, A7
   and A8 and after routing for A3, A6 and A11. A5 gives the figures of its trial
   (a). A positive WNS leaves TNS at 0.
.. [#h] Hold WNS at FF in ps over both modes, measured as the setup figures of
   the same row.
.. [#o] Global-route overflow against the real capacity. For R1 to R6 the
   placed DEF was routed globally by a separate open router outside the flow,
   and for B6 to L3 by the flow's own global route.
.. [#d] Markers of sign-off's DRC deck in judged rules, then violations left by
   the router after detailed routing. S2 ran the deck on 64 of the die's 320
   windows.
.. [#a] Area of standard cells and macros in um2. Y1 to Y5 give the netlist's
   Liberty area, of which the macros are 7,338 um2. L1 to L3 give the design
   area of the stage reports, with the macros at their LEF outlines of
   7,491 um2. S2 gives sign-off's cell area (8,435.7 um2) plus its macro area
   (7,490.6 um2). A1 to A8 add the macros' 7,490.6 um2 to the cell area
   of the project's utilization check, and S20 to sign-off's cell area.
.. [#i] Y1 to Y5 count every cell of the netlist, the 12 macros included. L1 to
   L3 count standard, tie and tap cells and the macros, without fill. S2 gives
   sign-off's own count of placed cells for the layout of L3, which differs
   from the stage report's 64,898. A1, A7 and A8 count the standard and tie
   cells of the final report, and A2 and S20 give sign-off's count of placed
   cells.
.. [#t] A reduced design with the real port list, about 11,000 cells, 2,400
   flops, 5 root gates and 7 ``fakeram_256x64`` macros at 51% utilization. It
   is not part of the project.

2 Records
=========

Each record below is kept in a file named after its run, such as L3.rst.
Run S20 is recorded in A2.rst.

.. table:: Run records

   ====== ========================================== ================================================
   Record Subject                                    Decision
   ====== ========================================== ================================================
   Y1     Trial synthesis at 2, 3 and 4 segmenters   SEGMENTERS 4
   Y4     Port paths after the RTL fixes             Readies kept off deep logic, reset ports bounded
                                                     at one period
   R4     Global placement density                   Target density 0.70
   R5     Power grid against the bump plan           Grid C, with M9 8 um wide (replaced after S2)
   B1     SRAM clock pins during the tree            Pins stay on their wrapper gates
   B2     Tree buffer and root gates                 BUFx16f at every level, root gates at the port
   B7     Balance of the related clocks              Balance on global-route estimates, skew bound
                                                     kept
   L1     Macro spacing, clock pins and port buffers Wide-metal spacing between stacked macros
   L2     Slew repair on the test nets               Design repair with the case analysis lifted
   L3     Whole layout flow at 4 segmenters          Layout committed as dd78be8
   F1     Second start taken on ``cs_``              Readies raised only in a clocked cycle
   F-EQ   Out-of-range start queue read              Guarded select at the queue head
   S1     Mutant check                               Better tests, the RTL unchanged
   S2     First whole sign-off                       M9 in 2 um pairs, allow lists, patience 4
   S3     Second whole sign-off, after the fixes     rtl check run alone; bench gets the slots run
   L5     Slot-table gating, sign-off passes         RTL frozen at 62f31af
   L6     Frozen outline and the ECO stage           ECO in the chain, setup goal 40 ps by
                                                     threshold-voltage swaps
   S10    Release 1.0 from a fresh clone             Release at ddeb157
   E1     Counter clear as an ECO on release 1.0     Clear joined at the counter gate's enable;
                                                     patch written from the routed netlist
   S14    Release 1.1 from a fresh clone             Release at e201107
   E2     Core_clk net over its slew bar, ECO 2      Task-bank branches on a new buffer beside
                                                     their parent's driver
   S19    Release 1.2 from a fresh clone             Release at 71d8374
   W1     Release 1.2 timed at the 1 GHz grade       Session update fixed at its cause; other
                                                     endpoints left to synthesis at 1.0 ns
   A1     First layout of the 1 GHz grade            Write gate to share the read gate's leaf;
                                                     ECO hold goal 8 ps
   A2     Register file clocks at their cause        Write gate on the read gate's leaf net, write
                                                     data nets held
   S20    First whole sign-off of the grade, on A2   Layout passes; clock slew fixed next (A4)
   A4     Clock nets over the slew bar               Twin buffer beside the driver of a net over
                                                     55 ps at TT, its gate one size up
   A7     Cell area over the utilization band        Area recovery at routing, hold margin 8 ps;
                                                     flow committed as c305c56
   A8     Tree buffers away from their parent        Loads over 40 um out of the way on a twin
                                                     beside the parent; own check at 45 um
   S27    Release 1.3 from a fresh clone             Release at b424d88; flop skew listed open
   E3     Core_clk flop skew, clock ECO 3            Early branches delayed into a window; hold
                                                     repaired at 10 ps on missed ends only
   S39    Release 1.4 from a fresh clone             Release at 72da363; flop skew closed
   ====== ========================================== ================================================
