.. ===========================================================================
.. B7.rst -- balance of the related clocks
.. ===========================================================================

===================================
 B7: Balance of the Related Clocks
===================================

1 Runs
======

``ctrl_clk`` is divided from ``core_clk``, and the tree must give both the
same insertion delay at the registers within 53 ps at SS so that the paths
between them need no hold repair (FERRET-ISER Specification, section 5.3).
B7 ran the back end from 03:47 to 04:02 UTC on 2026-12-25, on the trial
placement of 03:24 (RTL before commit 9707e8d), with both modes, and changed
one thing in each run.

.. table:: Back-end runs of B7, extracted figures

   === =========================================== ============= ============ ====== ============================
   Run Change                                      SS setup (ps) FF hold (ps) Router ctrl_clk minus core_clk (ps)
   === =========================================== ============= ============ ====== ============================
   B7a Routing and ECO time both modes             +44.9         +6.2         6      +25.6
   B7b Clocks balanced on global-route estimates   +28.1         +6.2         6      +25.4
   B7c Last root buffer dropped when it overshoots +86.8         +8.4         6      +3.3
   B7d No skew bound and no slew aim               \-            \-           \-     \-
   === =========================================== ============= ============ ====== ============================

2 Cause
=======

On placement estimates the ``core_clk`` tree, with its long gated trunks,
read 368 ps and the ``ctrl_clk`` tree 379 ps. Extracted they came to 343 and
369 ps. The global-route estimates (361 and 383 ps) carry most of that
difference, so balancing on placement estimates left ``ctrl_clk`` about
25 ps late.

3 Decision
==========

The two clocks are balanced on global-route estimates, and of the root
buffer counts on ``ctrl_clk`` the one that lands closest is kept (4, not 5).
B7d, a tree alone without the tree builder's bounds, gave register
latencies of 187 to 366 ps and 179 ps of skew, so the skew bound of 30 ps
and the slew aim of 60 ps stay. They are options of the tree builder and
stand in the tool include.

4 Open
======

The estimate error differs from run to run. In run B8 the clocks ended
21 ps apart (329.7 against 350.7 ps) although the global-route estimate put
them 6 ps apart. In run L3 the tree gave 386.9 ps against 390.6 ps, and
sign-off measured mean arrivals at SS of 369.6 ps on ``core_clk`` and
372.2 ps on ``ctrl_clk`` in run S2.
