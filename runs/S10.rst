.. ===========================================================================
.. S10.rst -- release 1.0 from a fresh clone
.. ===========================================================================

=====================================
 S10: Release 1.0 from a Fresh Clone
=====================================

1 Run
=====

Release 1.0 is commit ddeb157. It was cloned afresh into an empty build
folder and built with the flow's thread count of 4, as below. The release
run's command line was ``signoff run signoff/ferret_iser.toml --release -j 4
--out build/signoff/release``.

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make signoff``              L7, S9, O4    10:35-11:50   Layout rebuilt, SIGNOFF PASS, every
                                                             project check passes
   ``signoff run --release``     S10           11:54-12:31   SIGNOFF PASS under the release bars
   ``make views``                V1            11:54-12:09   Every view written and checked
   ============================= ============= ============= ======================================

The layout stages took the wall times below. The rebuilt ``6_final.def``,
``6_final.v`` and ECO report are byte for byte those of layout L7 in the
working build, so the flow repeats exactly at 4 threads. The GDS differs only
in its time stamps.

.. table:: Layout stages in the release build

   ========== ======== ========== ========
   Stage      Time (s) Stage      Time (s)
   ========== ======== ========== ========
   Synthesis  13       Tree       157
   Floorplan  2        Routing    108
   Placement  15       ECO        32
   Picture    21       Finish     63
   ========== ======== ========== ========

2 Sign-off
==========

Run S9, inside ``make signoff``, ended::

    SIGNOFF PASS ferret_iser: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check had nothing to compare in that clone, whose folder had no
locked limits beside it. They were put beside the clone before S10, which
judged the lock as well. S10, under the release bars, ended::

    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks took the times below in S9, on 4 cores (seconds from the start of
the run).

.. table:: Sign-off checks in S9

   ============ ======== ============ ======== ============ ========
   Check        Time (s) Check        Time (s) Check        Time (s)
   ============ ======== ============ ======== ============ ========
   design       93       macros       676      sdc          1,598
   structure    38       slack        677      power        1,748
   placement    82       corners      677      ir           1,931
   grid         173      electrical   675      gatesim      1,978
   equiv        228      routing      928      drc          2,081
   crossings    271      bench        1,192    mutants      2,347
   lvs          312      coverage     1,198
   rtl          452      clocks       1,596
   ============ ======== ============ ======== ============ ========

Excerpts of the S9 report::

    setup/func/SS : 0.04752 ns (at least 0), u_seq_window.u_table.gen_regfile[0].u_regfile/rdata_out[33] to
                    u_seq_window.u_table.gen_regfile[0].u_regfile/wdata_in[52]
    hold/func/FF  : 0.011283 ns (at least 0), u_rx_parser.stage_data[209]$_DFF_P_/QN to u_seq_window.open_q[23]$_DFFE_PP_/SI
    port_skew/shift/SS/scan_clk : 0.02318 ns (at most 0.25); port_skew/func/SS/core_clk : 0.021571 ns (at most 0.053333)
    slew/func/TT  : 39.326 ps (at most 60); 0 of 10233 pins over
    drop/VDD      : 0.85871 % (at most 2.4), 6.01 mV at clkbuf_leaf_28__011010_ (127.818, 131.49)
    drop/VSS      : 0.896 % (at most 2.4), 6.27 mV at clkbuf_leaf_0__011002_ (16.578, 96.66)
    drc deck      : ran 258 rules; lvs: 0 shorts, 0 of 61075 nets open
    goals         : die_area_um2 31205 (31100 to 31300); bench_response_latency_cycles 7 (at most 9)

3 Project checks
================

Run O4, the own checks of ``make signoff``, passed every check::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output
    power full    (6_final.v, TT, 42640 ns, 39975 cycles): 8.205 mW standard cells, SRAMs 7.906 mW apart (estimate)
    power quarter (6_final.v, TT, 46904 ns, 43972 cycles): 3.054 mW standard cells, 37.2% of full
    power idle    (6_final.v, TT, 46934 ns, 44000 cycles): 0.772 mW standard cells, 9.4% of full
    SRAMs in the idle window (6_final.v, 46934 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable, limit 95%
    threshold voltages (6_final.v): RVT 56611, LVT 1966, SLVT 1090 of 59667 cells (1.8% SLVT, limit 32%)
    PASS  utilization (6_final.def): 54.17% of a 29690.8 um2 core, target 54% within 0.2 points
    IR drop at 1.25 x full load (6_final.def, TT, 16.11 mW at full load): VDD 1.05%, VSS 1.07%, limit 3%
    TEST PASS  11 of 11 checks failed on their bad inputs

The IR figure of O3 (2.04% on both rails) came from the check before its fix
(specification, section 7.3) and is replaced by O4's. The maps in ``runs/``
are O4's, at 1.25 times full load, with the bumps of both rails and the worst
point marked.

4 Views
=======

Run V1 (``make views`` in the release build, against S9) wrote the LEF,
the Liberty views at SS, TT and FF, the SPEF of each corner, the netlist, the
GDS and one SDC for each mode and corner, and every check passed. Its
reports equal those of the views run on layout L7 in the working build.
Excerpts::

    mode   corner  check    sign-off    project   hand-off     diff  result
    func   SS      setup      47.520     47.520     47.520    0.000  pass
    func   FF      hold       11.283     11.283     11.283    0.000  pass
    shift  SS      setup    1561.623   1561.623   1561.623    0.000  pass
    shift  FF      hold       11.283     11.283     11.283    0.000  pass
    Ports: 1488; unread 101, arcs 1185, constant 198, case 2, supply 2

The first ``make release`` stopped at once, because the sign-off command
refuses ``--record`` in a release run. S10 was then run with the same
command line less that option, in the same clone at ddeb157, and the target
was corrected in commit 777dba7. While S10 ran, ``make views`` ran beside it
on its own cores. An earlier start of the views step, which overlapped a
second copy of itself, was stopped, its outputs were deleted, and V1 ran
from an empty views folder.

5 Not checked
=============

The SRAM figures (power, their share of the IR drop, and the SRAM paths at
SS and FF) rest on typical-only views and are estimates. The equivalence
proof is a chain of two proofs with the scan inputs held at 0, so shift mode
is covered only by the scan simulation. The hand-off SDC files hold at their
own corner only, and the hand-off Liberty views hold no shift-mode arcs.
