.. ===========================================================================
.. R4.rst -- global placement density
.. ===========================================================================

==============================
 R4: Global Placement Density
==============================

1 Cause
=======

Run R3 placed the netlist of 03:24 (RTL before commit 9707e8d, 44,807
cells) at a target density of 0.65 and met setup by +13.1 ps. Its picture and
congestion map showed the logic drawn into the centre band between the task
banks, at about 80% of the global-route capacity there, while the north-east
and south-east corners and the south-west stayed nearly empty. Runs R1 and
R2 had shown how far one placement can move a path on this netlist, since
the notice finder path went from -53 ps to above +9 ps with only the SDC
changed. One seed alone therefore decides nothing.

2 Density Sweep
===============

Run R4 swept the global placer's target density on the netlist and
floorplan of R3, with three seeds at 0.65, 0.70 and 0.75. The figures below
are setup WNS at SS with estimated parasitics after detailed placement, and
a global route of the placed DEF.

.. table:: Placement density sweep

   ======= =================== ============== ================= ==================
   Density WNS per seed (ps)   HPWL (mm)      Overflow (seed 1) Route (mm, seed 1)
   ======= =================== ============== ================= ==================
   0.55    -20.8               0.499          0                 678
   0.65    +13.1, -12.5, +32.3 0.435 to 0.460 0                 620
   0.70    +29.5, +8.5, +44.1  0.425 to 0.430 0                 599
   0.75    +34.4, +27.0, -19.1 0.414 to 0.424 0                 587
   0.85    +11.6               0.391          0                 562
   ======= =================== ============== ================= ==================

3 Decision
==========

The flow uses 0.70, the only density with positive WNS on all three seeds,
and its routes are 3% shorter than at 0.65. Denser settings shorten the
wires further but bring the centre bins near full global-route capacity
before the clock tree and the hold buffers arrive. The flow runs seed 1,
which gives +29.5 ps, TNS 0 and 53.0% placed utilization.

At 0.70 the routed layouts L1 and L3 had 158 and 75 gcell edges over the
adjusted capacity, all with free tracks, and no overflow.

4 Not Checked
=============

Only seed 1 at 0.70 went on to the clock tree and routing. The other
densities were not routed in detail, and only one seed was run at 0.55 and
0.85.
