.. ===========================================================================
.. S59.rst -- sign-off, project checks and views of releases 2.0 to 2.2
.. ===========================================================================

======================================================
 S54 to S59: Sign-off and Release of Releases 2.0 to 2.2
======================================================

1 Runs
======

Releases 2.0 to 2.2 are layouts N12, N10 and N15 of record N1, built by
``make`` from the sources of commit db7e24e in the working build folder at
the flow's thread count of 4. Each was signed off in a record run, which
also wrote its figures to ``runs/signoff.csv``, one at a time since they
share the file. The project's own checks ran beside them, the release bars
followed, and then the views. No fresh clone was signed off (section 5).

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make grade-record``         S54           08:07-08:30   Release 2.1, SIGNOFF PASS, 30 passed
   ``make record``               S55           08:31-09:00   Release 2.0, SIGNOFF PASS, 30 passed
   ``make compact-record``       S56           09:00-09:31   Release 2.2, SIGNOFF PASS, 30 passed
   ``make own-checks``,          O21, O23      08:24-08:59   Every check passes on releases 2.0 and
   ``make compact-own-checks``                               2.2
   ``make grade-own-checks``     O22           09:43-10:18   Every check passes on release 2.1 but
                                                             the quarter-load power at SS, 40.1%
   Release bars                  S57 to S59    09:34-10:59   SIGNOFF PASS under the release bars on
                                                             all three, 31 passed each
   ``make views``                V12, V13      10:20-11:14,  Views of the three written and checked;
                                                11:14-11:16   V13 after the reference fix
   ============================= ============= ============= ======================================

S54 first started at 07:59 and was stopped at 08:06, when the five reset
faults were added to the configurations; the run above is its second start.
Antenna, rebuilt views, levels and the record comparison were not
applicable in S54 to S56, the last because a record run writes the figures
that it would compare.

2 Sign-off
==========

The verdicts read::

    SIGNOFF PASS ferret_iser_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ferret_iser: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS ferret_iser_compact: 30 passed; not applicable: antenna, rebuilt, levels, record

Every configuration lists both faults of ECO 1 and the five reset faults,
and the faults check caught all seven in each run, for example in S54::

    reset_masks_asynchronous | caught by bench:run/test=counter_clear_idle,reset_outputs_on_clock:
        BENCH FAIL: 95 mismatches in reset_outputs_on_clock
    reset_session_from_request | caught by bench:run/test=counter_clear_read,reset_control_op_window:
        %Error: seq_window.sv:345: Assertion failed in ferret_iser_tb.dut.u_seq_window

The frozen check held the ports, pins, pin order and outline of releases
2.0 and 2.1, and the ports and pin order of release 2.2, to release 1.0's
floorplan with 0 changes. The crossing check found the four synchronizer
flops as the reset's only crossings, and the timing check now times the
masked outputs from the reset flops, for example on release 2.1::

    reset/core_rst_n      | 4 crossings
    recovery/func/SS      | 0.90909 ns, core_rst_n to u_clock_control.u_core_reset_sync.u_stage2/SETN
    output_setup/func/TT  | 0.23733 ns, u_clock_control.core_reset_q$_DFF_P_/QN to cs_tready
    output_setup/shift/SS | 2.5459 ns, u_clock_control.core_reset_q$_DFF_P_/QN to tc_tready

The ten timing exceptions of each configuration all have reasons and all
match paths. The DRC deck ran on 68 of the 340 windows of releases 2.0 and
2.1 and on 54 of 270 of release 2.2, and every marker lies in the 13 to 15
rules that stock blocks break too (55,768, 55,206 and 47,730 markers).

The figures of the three, against the releases that they replace, are
listed below. Releases 1.2, 1.4 and 1.5 are runs S51 to S53 of record S53.

.. table:: Sign-off figures against the replaced releases

   ======================== ========= ========= ========= ========= ========= =========
   Figure                   1.2       2.0       1.4       2.1       1.5       2.2
   ======================== ========= ========= ========= ========= ========= =========
   Setup at SS (ps)         +47.5     +49.8     +23.9     +42.5     +45.1     +45.0
   Hold at FF (ps)          +8.1      +11.7     +8.2      +8.0      +14.3     +12.3
   core_clk port skew, SS   20.2      19.4      18.2      14.1      18.4      17.2
   (ps)
   Synthesized cells        47,227    47,597    48,237    47,333    47,227    47,597
   Placed cells             59,726    59,008    59,538    58,814    61,253    60,132
   Cell area (um2)          8,464.4   8,428.1   8,437.8   8,446.8   8,554.0   8,525.9
   Power, full load (mW)    16.148    16.397    17.350    17.481    16.154    16.531
   Mutants, all and control 90, 75%   90, 80%   90, 75%   90, 80%   90, 75%   90, 80%
   ======================== ========= ========= ========= ========= ========= =========

3 Project Checks
================

O21 and O23 passed every check. Every scan chain shifts on the placed and the
final netlists (3,417 shifts through 10,230 flops), no control output is
unknown after reset on the RTL or the final netlist, none of the 12 SRAMs is
enabled or clocked in the idle window, and 99.8% of the flops are behind a
gate with a functional enable. The bad cases of the checks fail as they
must, among them the clock detour check at a limit of 5 um (69 of 610 tree
buffers over it on release 2.0) and the SS power check on idle SLVT
buffers. Release 2.1 (O22) passed every check but the quarter-load power at
SS::

    FAIL  quarter load standard-cell power at SS, 0.63 V, 100 C (6_final.v): 40.1% of full load, limit 40%
    PASS  idle standard-cell power at SS, 0.63 V, 100 C (6_final.v): 14.1% of full load, limit 15%

Its cause and the two attempts at it are in record N1, section 5, and the
miss stands in ``signoff/pending``, so release 2.1 is not signed off on
that target.

4 Release Bars
==============

S57 (release 2.0) and S59 (release 2.2) ran side by side from 09:34 with 6
jobs each, and S58 (release 2.1) from 10:15, beside the views. Each gave
SIGNOFF PASS with 31 checks passed, among them the record check, which holds
the main figures within 2% of ``runs/signoff.csv``::

    SIGNOFF PASS ferret_iser: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_1ghz: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ferret_iser_compact: 31 passed; not applicable: antenna, rebuilt, levels

S58 ran with release 2.1's quarter-load miss in ``signoff/pending``. The row
is the project's own, under a key without a colon, and the release bars did
not read it.

The views check of V12 compared the 1 GHz grade's and the derivative's
abstracts with themselves and not with release 2.0's: the reference path
followed each target's own layout folder. Commit 16eed44 names release
2.0's abstract, and V13 ran the views again on the same build, writing only
what had changed and repeating every check. In V13 release 2.1's abstract
holds release 2.0's 1,488 pins with the same 1,532 shapes, order, origin and
outline, and release 2.2's holds them with the same direction, use and
layers on the same edges in the same order (west 954, east 388, north 144)
in an outline of 85.4% of the area. Every other views check passed in both
runs, among them the SDC views held to the record runs S55, S54 and S56 and
the shift-mode views timed against the netlists.

5 Not Run
=========

* No fresh clone of the release commit ran ``make release`` and ``make
  views``. The runs above used the working build,
  whose layouts ``make`` built from the committed sources. A fresh clone of
  c53b0a3 rebuilt the three layouts in 8 minutes (10:28 to 10:36, ``make
  -j3 finish grade compact``), each ``6_final.def`` byte for byte that of the
  working build (``52667021``, ``53387061`` and ``c1edf5f4``). In
  that clone, pulled to 16eed44 (a change of the views target only),
  ``make signoff`` found the layouts up to date and gave SIGNOFF PASS with
  31 checks passed on release 2.2 and release 2.1 (10:50 to 11:40, side by
  side) and on release 2.0 (11:40 to 12:16). Its own checks of the three
  were still running when these records were written, so that ``make
  signoff`` has no exit status here; it must fail on release 2.1's
  quarter-load power at SS, as O22 did.
* Flat timing at the chip, and the SRAMs' timing and power at SS and FF,
  which rest on typical-only views.
