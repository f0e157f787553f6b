.. ===========================================================================
.. E1.rst -- functional ECO 1 on release 1.0's routed database
.. ===========================================================================

===========================================
 E1: Counter Clear as an ECO on Release 1.0
===========================================

1 Change and Size
=================

Release 1.1 clears an event counter on a write to its address (FERRET-ISER
Interface Specification, section 9.1). The plan is FERRET-ISER Specification,
section 12, with the fixes of its review (FERRET-ISER Design Review, section
2). The RTL change is ``eco/rtl.patch`` and was run through ``make eco1`` at
commit 7bc7708 with the release 1.0 database rebuilt by ``make`` (layout L7)
as its start.

Synthesis of the patched RTL with release 1.0's script gives the changed
cones below (``build/eco1/synth/cones.rpt``)::

    Cone           Sinks Cells before Cells after  Added um2 before um2 after Added um2
    counters         288          807          888    +81     76.312    82.508    +6.197
    counter gate       1            1           37    +36      0.044     2.843    +2.799
    net change                                      +117                         +8.996

Release 1.0 leaves 7.7 um2 under the utilization bar, so copying these cones
would not fit. The patch written from the routed netlist instead
(``build/eco1/pnr/patch.rpt``) is::

    Control reset net:       _013834_
    Cells added:             62
    Cells removed:           4
    Pins moved to new nets:  305

The change could not be metal-only, because the block has no spare cells and
the finish stage fills every free site. It cost 62 cells (5.2 um2 net of the
4 removed reset buffers) and 116 rerouted nets.

2 First Trial
=============

The first trial joined the clear at ``count_enable_q``'s input, as the plan
then said. It routed clean but left setup at SS at +0.1 ps on the path from
``cq_tready`` into that flop, which ends at an OR3 that the new OR2 followed::

    cq_tready (in) ... _073213_/Y (OR3x1_ASAP7_75t_L) 1300.8
    eco_count_enable/Y (OR2x2_ASAP7_75t_R)   55.7   1356.5
    u_clock_control.count_enable_q$_DFF_P_/D        1357.9
    slack (MET)                                        0.1

The review found the same (row F2). The term now joins at the counter gate's
enable pin, where it has a full control period, and the RTL says the same.
The second trial gave the figures below, and the layout was then built by
``make eco1`` with the same result.

3 Layout
========

.. table:: ECO 1 layout against release 1.0 (flow extraction, ``7_eco1.rpt``)

   ================================= ============ ============
   Figure                            Release 1.0  ECO 1
   ================================= ============ ============
   Setup WNS, func SS (ps)           +40.1        +40.1
   Hold WNS, func FF (ps)            +11.9        +11.9
   Router violations                 0            0
   Cells (placed, fill apart)        59,667       59,725
   Cell area (um2)                   8,458.9      8,464.1
   Utilization                       54.17%       54.19%
   Fill cells taken out and put back \-           1,754
   Largest legalizer move (um)       \-           2.4
   Wire length (um)                  513,372      515,141
   ================================= ============ ============

Fill was taken out only in a window of 3.0 x 0.54 um around the place
chosen for each new cell, and the finish stage of release 1.0 put it back.
The sign-off frozen check counts no fill, so the four removed buffers are the
only exceptions of the ``[frozen]`` table.

``make eco1`` compares the worst 200 endpoints of each path group in every
scene, with the flow's extraction (``eco1_timing.rpt``). No core_clk endpoint
among them moved by more than 3 ps. Shift-mode setup at SS rose by 18.8 ps
on the read-back registers, whose paths start at ``ctrl_rst_n``: the reset
tree lost 270 loads to the new ``keep`` nets and 4 buffers. A few ctrl_clk
hold paths at the counters' scan inputs gained 3 to 8 ps.

.. table:: Worst ctrl_clk endpoint (flow extraction, ps)

   ======== ====== ====== ====== ==================================================================
   Scene    Check  Before After  Path
   ======== ====== ====== ====== ==================================================================
   func_ss  setup  150.4  148.9  ``u_rx_parser.event_malformed`` to ``counter_q[1][31]/D``
   func_ff  hold   14.6   14.6   ``op_expcmdsn[24]`` to ``readback_statsn_q[24]/SI``
   ======== ====== ====== ====== ==================================================================

4 Sign-off
==========

Run S11 signed off the ECO configuration with ``--record`` (commit 7bc7708
with the goal on rerouted nets, ``-j 8``, 15:14 to 15:38 UTC) and wrote its
figures to ``runs/signoff.csv``. It ended::

    SIGNOFF PASS ferret_iser_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

Excerpts::

    frozen  placement: 0 changes (frozen.except allows 4 changes); clock_tree: 0 changes
    goals   cells_added 62 (at most 117); cells_removed 4 (at most 12); cells_resized 0 (at most 0)
            cells_moved 0 (at most 0); nets_rerouted 116 (at most 125)
    equiv   10238 of 10238 registers' next states proved equal to the synthesised netlist
    rtl     10238 of 10238 registers' next states proved equal to the RTL
    faults  eco1_gate_not_opened and eco1_counter_not_cleared caught by bench:run/test=counter_clear_read
    slack   setup/func/SS 0.04752 ns; hold/func/FF 0.011274 ns; setup/shift/SS 1.5803 ns
    clocks  port_skew/func/SS/core_clk 0.021575 ns; slew/func/TT 39.326 ps
    ir      drop/VSS 0.89614 % (at most 2.4)
    power   16.14 mW on the run test=workload_full, mode func, corner TT

Against release 1.0's run S9, setup at func SS is unchanged (+47.52 ps on the
same session-update path), and hold at FF is 0.009 ps lower (+11.274 against
+11.283 ps, the same path). Shift-mode setup at SS rose from 1.5616 to
1.5803 ns, for the reason given in section 3.

5 Not Checked Here
==================

The project's own checks on the ECO's layout, and the views, were run in
the release (record S14: runs O5 and V2).
