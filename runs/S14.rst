.. ===========================================================================
.. S14.rst -- release 1.1 from a fresh clone
.. ===========================================================================

=====================================
 S14: Release 1.1 from a Fresh Clone
=====================================

1 Run
=====

Release 1.1 is commit e201107: release 1.0 with functional ECO 1 (record
E1). It was cloned afresh into an empty build folder, with the locked limits
beside the clone, and built with the flow's thread count of 4, as below.
The own checks and the views ran beside the release run, since neither is a
sign-off run.

.. table:: Release steps

   ============================= ============= ============= ======================================
   Step                          Runs          Time (UTC)    Result
   ============================= ============= ============= ======================================
   ``make signoff``              L7, E1, S12,  16:17-18:01   Both layouts rebuilt, SIGNOFF PASS on
                                 S13, O5                     both configurations, every own check
                                                             passes but clock slew (pending)
   ``make release``              S14           17:43-18:18   SIGNOFF PASS under the release bars
   ``make views``                V2            17:44-18:01   Every view written and checked
   ============================= ============= ============= ======================================

The rebuilt ``6_final.def`` of release 1.0 and of the ECO, and the ECO's
synthesis, are byte for byte those of the working build (layouts L7 and
E1), so both chains repeat exactly at 4 threads. The ECO's stages took 74 s
(patch from the netlist), 27 s (placement and routing), 59 s (finish) and
13 s (synthesis of the patched RTL).

2 Sign-off
==========

Inside ``make signoff``, run S12 signed off release 1.0 and run S13 the ECO::

    SIGNOFF PASS ferret_iser: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ferret_iser_eco1: 31 passed; not applicable: antenna, rebuilt, levels

S14, ``signoff run signoff/ferret_iser_eco1.toml --release -j 4``, ended::

    SIGNOFF PASS ferret_iser_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's own figures in S13::

    frozen  ports, pins, pin_order, outline, clock_tree, placement: 0 changes (4 removed buffers excepted)
    goals   cells_added 62 (at most 117); cells_removed 4 (at most 12); cells_resized 0; cells_moved 0;
            nets_rerouted 116 (at most 125)
    faults  eco1_counter_not_cleared and eco1_gate_not_opened caught by bench:run/test=counter_clear_read
    record  20 of 20 figures within 2% of runs/signoff.csv

3 Release 1.0 Against the ECO
=============================

The worst slack of each check in both modes at SS, TT and FF, from S12
(release 1.0) and S13 (ECO 1), in ps:

.. table:: Worst slack, S12 against S13

   ================ ======== ======== ====== ==========================================================
   Check            S12      S13      Change Path in S13
   ================ ======== ======== ====== ==========================================================
   setup func SS    47.5     47.5     +0.0   Session table read to write (``u_regfile``)
   hold func SS     40.8     40.8     +0.0   ``command_address[54]`` to ``command_length[15]/SI``
   setup func TT    209.2    209.1    -0.1   ``cq_tready`` to a clock gate's enable
   hold func TT     24.1     24.1     +0.0   ``out_cdb_q[126]`` to ``head_q[232]/SI``
   setup func FF    280.4    280.2    -0.2   ``cs_tvalid`` to ``u_gate_cs_stage`` enable
   hold func FF     11.3     11.3     -0.0   ``stage_data[209]`` to ``open_q[23]/SI``
   setup shift SS   1561.6   1580.3   +18.7  ``ctrl_rst_n`` to ``readback_statsn_q[6]/D``
   hold shift SS    40.8     40.8     +0.0   As hold func SS
   setup shift TT   1871.1   1883.2   +12.1  As setup shift SS
   hold shift TT    24.1     24.1     +0.0   As hold func TT
   setup shift FF   2039.2   2045.9   +6.7   ``core_rst_n`` to a slot state register
   hold shift FF    11.3     11.3     -0.0   As hold func FF
   ================ ======== ======== ====== ==========================================================

Every worst path is the same in both, apart from shift-mode setup, whose
reset paths got faster because the control reset's tree lost 270 loads and
4 buffers to the ECO's ``keep`` nets. No core_clk path among the worst 200
of each group moved by more than 3 ps (``eco1_timing.rpt``, record E1), and
the worst ctrl_clk paths are given there.

4 Own Checks
============

Run O5, at the end of ``make signoff``, ran every own check on the ECO's
final layout. All pass but the clock slew check, whose miss stands in
``signoff/pending``, so ``make signoff`` ended with an error, as it must::

    scan shift (6_final.v): 16 of 16 chains shift, 3417 shifts, 10229 flops
    unknown control outputs after reset (6_final.v): 247 cycles checked, 0 with an unknown control output
    power quarter (6_final.v, TT): 3.055 mW standard cells, 37.2% of full
    power idle    (6_final.v, TT): 0.772 mW standard cells, 9.4% of full
    SRAMs in the idle window (6_final.v, 46934 ns): 12 of 12 macros never enabled or clocked
    clock gating (6_final.v): 10209 of 10233 flops (99.8%) behind a gate with a functional enable
    threshold voltages (6_final.v): 1.8% SLVT, limit 32%
    PASS  utilization (6_final.def): 54.19% of a 29690.8 um2 core, target 54% within 0.2 points
    IR drop at 1.25 x full load (6_final.def, TT, 16.11 mW at full load): VDD 1.05%, VSS 1.07%, limit 3%
    TEST PASS  16 of 16 cases gave the expected result
    FAIL  clock slew: 6 of 23746 tree pins over 60.0 ps at TT

The six pins are three pins in each mode, all loads of one net of the
core_clk tree, ``clknet_leaf_1_core_clk``, whose buffer drives eight tree
buffers and two segmenter clock gates::

    func_tt   core_clk   11083 pins, worst  68.6 ps at clkbuf_3_2_0_core_clk/A, 3 over 60.0 ps
         63.5 ps  u_clock_control.gen_segmenter_gate[0].u_gate.u_cell/CLK
         62.9 ps  u_clock_control.gen_segmenter_gate[1].u_gate.u_cell/CLK

Release 1.0's tree is the same and reads the same slews. Sign-off's own
clock-pin check, which reads register clock pins, gives 39.3 ps. The ECO
keeps the tree's cells, so the driver is left for the next full layout. The
clock insertion table is that of release 1.0 within 0.2 ps.

5 Views
=======

Run V2 wrote release 1.1's views from the ECO's layout and held them to S13.
Every check passed, and its reports equal those of the same views built in
the working build before the release::

    func   SS      setup      47.520     47.520     47.520    0.000  pass
    func   FF      hold       11.274     11.274     11.274    0.000  pass
    shift  SS      setup    1580.348   1580.348   1580.348    0.000  pass
    SS      hold    1181 wr_tready                  61.290     49.929  -11.361  pessimistic
    M9: 32 pin shapes, 97 obstructions, 0.000 um2 neither pin nor obstruction, 0 of 4433 tracks usable beside the pins
    Ports: 1488; unread 101, arcs 1185, constant 198, case 2, supply 2

The abstract check failed on both of its bad copies, as it must.
