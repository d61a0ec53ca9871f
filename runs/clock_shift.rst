Clock balance in shift mode
===========================

In shift mode (``constraints/shift.sdc``, ``test_mode`` = 1) the three clock
muxes (``line_clock_mux``, ``readout_clock_mux``, ``apb_clock_mux``, each an
sg13g2_mux2_2) pass ``scan_clk`` to all three trees. The trees were built for
their own clocks, so ``scan_clk`` reached the domains at different times,
and hold failed from the early domains into the line domain.

Reference build
---------------

Sign-off of the reference build (``build/signoff_full``) in shift mode::

   -0.7580   slack (VIOLATED)   apb_front.line_request -> apb_regs.apb_request_sync.first_stage/D, slow
   -0.2803   slack (VIOLATED)   apb_front.pready -> scan_out[7], slow
   port_skew/shift/slow_1p08V_125C/scan_clk  1.284 ns against 1.2, apb_front.pready against the mean

We timed the routed reference one corner a session on sign-off's extraction
(``build/signoff_full_corners``) and grouped the hold misses by the domain
that launches and the one that captures:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - ``clk_line`` tree, mean insertion in shift
     - 2.257 ns
     - 0.944 ns
   * - ``clk_ro`` tree
     - 1.671 ns
     - 0.689 ns
   * - ``pclk`` tree
     - 0.939 ns
     - 0.369 ns
   * - hold misses
     - 18
     - 150
   * - from ``pclk`` registers into ``clk_line``, worst
     - -0.758 ns
     - -0.394 ns
   * - from ``clk_ro`` into ``clk_line`` (``bank_mux.drain_ack``)
     - -0.087 ns
     - -0.146 ns

The ``pclk`` tree is 1.32 ns shorter than the line tree at slow and 0.58 ns
at fast, the readout tree 0.59 ns and 0.26 ns. Both differences shrink to
0.44 of their slow value at fast, as a delay cell does.

Fix
---

``flow/cts.tcl`` now measures the three trees in shift after the schedule
is built (``scan_clk`` created, ``test_mode`` held at 1, both corners
loaded) and puts delay cells in series on the ``scan_clk`` input (A1) of
two muxes:

* ``apb_shift_delay_*`` in front of ``apb_clock_mux.mux/A1``, until the
  ``pclk`` tree's mean arrival meets the line tree's at slow.
* ``readout_shift_delay_*`` in front of ``readout_clock_mux.mux/A1``, by as
  much as the readout tree's latest register (the ``lane_d`` registers) can
  take under ``SHIFT_CEILING`` = 2.6 ns at slow.

In func the muxes select A0, so no functional clock passes these cells. The
scan chains and the functional D pins keep their constraints. The tree check
(``scripts/check_clock_tree.tcl``) now gives each domain's insertion in shift,
one corner a session, and fails where a domain's mean is further from the
line domain's than a register's clock to Q less the hold uncertainty
(0.32 ns at slow, 0.12 ns at fast, ``doc/plan.rst``, Trees).

The new part of the check fails on the reference build, read with
sign-off's extraction (``MODE=shift CORNER=slow CHECK_DB=build/flow/10_final.odb
CHECK_SPEF=build/signoff_full_corners/slow.spef openroad
scripts/check_clock_tree.tcl``, and the same at fast)::

   FAIL shift slow readout  mean 0.586 ns from the line domain's, at most 0.32
   FAIL shift slow apb      mean 1.318 ns from the line domain's, at most 0.32
   FAIL shift fast readout  mean 0.256 ns from the line domain's, at most 0.12
   FAIL shift fast apb      mean 0.576 ns from the line domain's, at most 0.12

Trial 1
-------

Built in ``build/clock/flow`` (``make FLOW_DIR=build/clock/flow THREADS=4
ROUTE_THREADS=4 final``, tree stage 490 s, detailed route 1,497 s, 0 router
markers) and judged by ``signoff run signoff/gridiron_zse.toml -D
flow=build/clock/flow --only parasitics,slack,clocks,electrical --out
build/clock/signoff -j 4``. The export read
``/work/main/build/clock/flow/10_final.odb``, so the flow variable is
honoured. The tree stage put three delay cells and a buffer on the APB leg
and one sg13g2_dlygate4sd1_1 on the readout leg::

   apb_shift                             4 delay elements, short of plan by 0.023 ns at slow and 0.033 ns at fast
   readout_shift                         1 delay elements, short of plan by 0.022 ns at slow and 0.012 ns at fast

``make check-clock-tree FLOW_DIR=build/clock/flow
CLOCK_CHECK_SPEF_DIR=build/clock/trial1_spef`` on sign-off's extraction::

   INFO shift slow line     insertion 1.993 to 2.679 ns, mean 2.226 ns over 7490 registers
   INFO shift slow readout  insertion 1.832 to 2.486 ns, mean 2.018 ns over 338 registers
   INFO shift slow apb      insertion 2.277 to 2.298 ns, mean 2.286 ns over 92 registers
   INFO shift fast line     insertion 0.838 to 1.128 ns, mean 0.929 ns over 7490 registers
   INFO shift fast readout  insertion 0.752 to 1.069 ns, mean 0.828 ns over 338 registers
   INFO shift fast apb      insertion 0.942 to 0.950 ns, mean 0.947 ns over 92 registers

Sign-off, shift mode:

.. list-table::
   :header-rows: 1

   * - item
     - reference
     - trial 1
   * - hold, slow
     - -0.758 ns, 17 endpoints
     - +0.018 ns
   * - hold, fast
     - -0.394 ns, 150 endpoints
     - -0.038 ns, 1 endpoint (``scan_in[0]`` into a line register's SCD)
   * - output hold ``scan_out[7]``, slow
     - -0.280 ns
     - pass, worst +0.747 ns on ``scan_out[0]``
   * - ``scan_clk`` port skew, slow
     - 1.284 ns
     - 0.143 ns

No path between domains misses hold any more. The one miss left is an input
path: ``scan_in[0]`` is timed from the mean arrival, and its first register
sits 0.04 ns later at fast than the port path's delay allows; it wants a
hold buffer, not a clock change.

Trial 3
-------

Trial 3 (``build/clock/flow4``, ``runs/clock_estimates.rst``) carries the
same fix; the tree stage put two sg13g2_dlygate4sd3_1 and a
sg13g2_dlygate4sd1_1 on the APB leg and one sg13g2_dlygate4sd2_1 on the
readout leg. On sign-off's extraction, one corner a session::

   INFO shift slow line     insertion 2.023 to 2.733 ns, mean 2.254 ns over 7490 registers
   INFO shift slow readout  insertion 1.807 to 2.526 ns, mean 1.943 ns over 338 registers
   INFO shift slow apb      insertion 2.288 to 2.310 ns, mean 2.296 ns over 92 registers
   PASS shift slow readout  mean 0.311 ns from the line domain's, at most 0.32
   INFO shift fast line     insertion 0.855 to 1.149 ns, mean 0.943 ns over 7490 registers
   INFO shift fast readout  insertion 0.749 to 1.088 ns, mean 0.806 ns over 338 registers
   INFO shift fast apb      insertion 0.943 to 0.951 ns, mean 0.947 ns over 92 registers
   FAIL shift fast readout  mean 0.137 ns from the line domain's, at most 0.12

Sign-off in shift: hold +0.181 ns at slow and +0.019 ns at fast, output hold
+0.774 ns at slow (``scan_out[0]``), ``scan_clk`` port skew 0.260 ns at
slow.

The readout tree stays 0.14 ns early at fast. Its latest registers are the
four ``lane_d`` registers, 0.9 ns after the readout base by the schedule,
and they reach the 2.6 ns ceiling with one delay cell on the readout leg.
The few paths from ``clk_ro`` into ``clk_line`` (the drain acknowledge and
drained-memory synchronizers) then need hold buffers, which the shift-mode
hold repair at global route gives them: sign-off found no miss between
domains. A readout leg that clears the check needs a faster lane trunk,
so that the lane registers leave room under the ceiling.

Trial 4
-------

Trial 4 (``build/clock/flow5``) is built by the committed tree stage. Its
APB leg has two sg13g2_dlygate4sd3_1, a sg13g2_dlygate4sd1_1 and a
sg13g2_buf_2 (``apb_shift_delay_0`` to ``_3``), its readout leg one
sg13g2_dlygate4sd2_1 (``readout_shift_delay_0``). ``make check-clock-tree
FLOW_DIR=build/clock/flow5 CLOCK_CHECK_SPEF_DIR=build/clock/trial4_spef``::

   INFO shift slow line     insertion 1.923 to 2.603 ns, mean 2.192 ns over 7490 registers
   INFO shift slow readout  insertion 1.800 to 2.542 ns, mean 1.956 ns over 338 registers
   INFO shift slow apb      insertion 2.259 to 2.280 ns, mean 2.267 ns over 92 registers
   PASS shift slow readout  mean 0.236 ns from the line domain's, at most 0.32
   PASS shift slow apb      mean -0.075 ns from the line domain's, at most 0.32
   check_clock_tree: clean in shift at slow
   INFO shift fast line     insertion 0.804 to 1.098 ns, mean 0.909 ns over 7490 registers
   INFO shift fast readout  insertion 0.743 to 1.093 ns, mean 0.806 ns over 338 registers
   INFO shift fast apb      insertion 0.927 to 0.935 ns, mean 0.931 ns over 92 registers
   PASS shift fast readout  mean 0.103 ns from the line domain's, at most 0.12
   PASS shift fast apb      mean -0.022 ns from the line domain's, at most 0.12
   check_clock_tree: clean in shift at fast

.. list-table::
   :header-rows: 1

   * - sign-off, shift mode
     - reference
     - trial 4
   * - hold, slow
     - -0.758 ns
     - +0.112 ns
   * - hold, fast
     - -0.394 ns, 150 endpoints
     - +0.015 ns
   * - output hold, slow
     - -0.280 ns on ``scan_out[7]``
     - +0.752 ns on ``scan_out[0]``
   * - ``scan_clk`` port skew, slow
     - 1.284 ns
     - 0.214 ns

The readout balance at fast passes here with 0.017 ns to spare and failed
on trial 3 by 0.017 ns, so it stays close to its limit for the reason given
above.


Release 1.0 and two further attempts
------------------------------------

Release 1.0 (``runs/release_1_0.rst``) failed the readout balance at both
corners with one sg13g2_dlygate4sd1_1 on the readout leg::

   FAIL shift slow readout  mean 0.389 ns from the line domain's, at most 0.32
   FAIL shift fast readout  mean 0.178 ns from the line domain's, at most 0.12

The leg was capped by ``SHIFT_CEILING`` = 2.6 ns on the tree stage's
estimate of the latest readout register, the lane registers. On sign-off's
extraction those registers were at 2.432 ns against 2.581 ns estimated: the
lane trunk's long nets couple less than the clock wire estimate.

Attempt A, ``SHIFT_CEILING`` at the limit (commit da602b2). With the ceiling
at 2.7 ns the tree stage put a sg13g2_dlygate4sd1_1 and a sg13g2_buf_2 on
the readout leg. The same build's own check on its sign-off parasitics
(``build/flow`` of a clean checkout of da602b2, run with the shift part of
``make check-clock-tree``)::

   PASS shift slow scan_clk  insertion at most 2.531 ns (lanes[3].serializer.lane_d$_DFF_PN0_/CLK), limit 2.7
   INFO shift slow line     insertion 1.967 to 2.468 ns, mean 2.231 ns over 7490 registers
   INFO shift slow readout  insertion 1.711 to 2.531 ns, mean 1.900 ns over 338 registers
   FAIL shift slow readout  mean 0.331 ns from the line domain's, at most 0.32
   INFO shift fast line     insertion 0.824 to 1.055 ns, mean 0.929 ns over 7490 registers
   INFO shift fast readout  insertion 0.713 to 1.087 ns, mean 0.780 ns over 338 registers
   FAIL shift fast readout  mean 0.150 ns from the line domain's, at most 0.12

The estimate again put the lanes 0.147 ns later than the extraction (2.678
against 2.531 ns). The leg moves the lanes with the rest of the domain, so
the limit on the lanes caps what any leg can do.

Attempt B, a later readout base (commit 449483f). The base tree holds most
of the domain's registers and sat at 1.387 to 1.652 ns at slow, under
``BASE_CEILING`` = 1.70 ns, while the plan allows 1.8 ns. With the ceiling at
1.78 ns the tree stage put a sg13g2_buf_2 at the base root, and the base
moved to 1.523 to 1.761 ns on the estimate. The lane registers hang on
their own trunk and do not move, so the readout leg stays as in attempt A.
Tree-stage estimate, shift mode::

   slow   shift line     2.050 to 2.507 ns, mean 2.281 ns over 7490 registers
   slow   shift readout  1.894 to 2.678 ns, mean 2.024 ns over 338 registers
   fast   shift line     0.874 to 1.051 ns, mean 0.962 ns over 7490 registers
   fast   shift readout  0.780 to 1.155 ns, mean 0.831 ns over 338 registers

The same checks on that build's sign-off parasitics (``signoff run --only
parasitics,electrical,slack,clocks`` into a scratch folder, then the shift
part of ``make check-clock-tree``)::

   INFO shift slow line     insertion 1.971 to 2.482 ns, mean 2.204 ns over 7490 registers
   INFO shift slow readout  insertion 1.877 to 2.539 ns, mean 2.045 ns over 338 registers
   PASS shift slow readout  mean 0.159 ns from the line domain's, at most 0.32
   INFO shift fast line     insertion 0.826 to 1.061 ns, mean 0.917 ns over 7490 registers
   INFO shift fast readout  insertion 0.777 to 1.090 ns, mean 0.835 ns over 338 registers
   PASS shift fast readout  mean 0.082 ns from the line domain's, at most 0.12

The lanes stay at 2.539 ns at slow, 0.16 ns under the limit. In func the
``clk_ro`` skew over its 333 unscheduled pins is 0.342 ns at slow (limit
0.6), and its latest unscheduled register, a synchronizer of the base tree,
is at 1.874 ns. That is 0.074 ns over the plan's 1.8 ns base figure, which
the plan derives from lane registers at the base plus 0.9 ns; the lanes
hang on their own trunk at 2.193 ns in func, under the 2.7 ns limit that the
figure protects (Gridiron-ZSE plan, Insertion).

Release 1.1 (``runs/release_1_1.rst``) carries attempt B and passes at both
corners: 0.153 ns at slow and 0.080 ns at fast.

Attempt C, the lane offset of release 1.2
-----------------------------------------

Release 1.2 plans the lane registers 1.12 ns after the ``lane_clk`` pin
instead of 0.9 ns (Gridiron-ZSE plan, Lane offset). On the first trial
(commit a13e7de's constraints, with the base ceiling still at
1.78 ns) the lanes reached 2.662 ns in shift at slow on the tree estimate,
which left the readout leg no room (``readout_shift 0 delay elements``).
Its sign-off parasitics::

   INFO shift slow readout  insertion 1.606 to 2.537 ns, mean 1.752 ns over 338 registers
   FAIL shift slow readout  mean 0.455 ns from the line domain's, at most 0.32
   FAIL shift fast readout  mean 0.201 ns from the line domain's, at most 0.12

The plan's base figure protected only the lanes' insertion, which now
follows the ``lane_clk`` path, so the base tree may sit as late as the skew
and insertion limits allow (plan, Insertion). With ``BASE_CEILING`` at
2.2 ns the second trial put the base at 2.010 to 2.247 ns on the estimate,
and sign-off's parasitics gave::

   INFO shift slow readout  insertion 1.889 to 2.540 ns, mean 2.240 ns over 338 registers
   PASS shift slow readout  mean 0.003 ns from the line domain's, at most 0.32
   PASS shift fast readout  mean 0.011 ns from the line domain's, at most 0.12
   PASS func slow clk_ro    skew 0.549 ns over 333 unscheduled pins, 1.830 to 2.378 ns, limit 0.6

That left 0.051 ns of the 0.6 ns skew limit in func. The second clean
build of release 1.2 (commit ba2c11a, with the spare cells) set the ceiling
at 2.1 ns, and the base came out lower than a straight line between the two
trials gave: 1.763 to 2.071 ns on the estimate, since the tuner took a
sg13g2_buf_2 in place of a second delay cell. Its sign-off parasitics::

   PASS shift slow readout  mean 0.267 ns from the line domain's, at most 0.32
   FAIL shift fast readout  mean 0.121 ns from the line domain's, at most 0.12
   PASS func slow clk_ro    skew 0.382 ns over 333 unscheduled pins, 1.779 to 2.161 ns

We ran the tree stage alone on that build's placement at two more
ceilings, 8 threads each, and read the estimates:

.. list-table::
   :header-rows: 1

   * - ceiling, ns
     - base at slow, ns
     - readout shift mean from the line domain's, slow / fast, ns
   * - 2.10 (the failed build)
     - 1.763 to 2.071
     - 0.291 / 0.143
   * - 2.15
     - 1.862 to 2.170
     - 0.196 / 0.106
   * - 2.20
     - 1.942 to 2.249
     - 0.121 / 0.070

The extraction read the failed build's gaps 0.024 and 0.022 ns smaller than
its estimate, and its base's latest register 0.09 ns later. At 2.15 ns that
gives about 0.08 ns at fast against 0.12, and a skew of about 0.48 ns over
the read registers against 0.6. At 2.2 ns the skew would come within
0.05 ns of its limit again, so release 1.2 takes 2.15 ns.
