Figures of the integration notes
================================

The measured figures of ``doc/integration.rst`` come from the release run
``release_1_1`` (``runs/release_1_1.rst``), the flow of commit 2de4d1f with
the pending list of 8f2330d, built with ``make gds views``, signed off with
``make signoff SIGNOFF_JOBS=8 THREADS=8 SIGNOFF_FLAGS=--record`` and then
checked with ``make check-views`` (29 checks, 0 failures). Its sign-off
report names ``build/flow/10_final.odb`` with sha256 d802b062... and
``build/flow/final.gds`` with sha256 23af61b1..., the files of the release
build. A clean checkout of 8f2330d, built again with the same thread counts,
gave the same databases byte for byte and a GDS that differs only in its
date records (``runs/release_1_1.rst``, Builds). The own checks read the
same database with the parasitics that the sign-off run extracted, and the
views were made from it (``runs/handoff_views.rst``).

The figures below were printed by ``scripts/handoff_figures.py``, run in the
checkout of the release build after its checks, and the tables here and in
``doc/integration.rst`` were written from its output.

::

   python3 scripts/handoff_figures.py > handoff_figures.txt

The script reads the sign-off report, the own checks' logs, the chain report,
the views and their logs, each at its usual place under ``build/``
(``--flow``, ``--signoff`` and ``--views`` point it elsewhere). It ends with
status 1 and lists what it could not find when a file, a report item or a
log line is missing. Run in the checkout of release 1.0 while its sign-off
was still running, it ended with status 1 and listed the missing report and
logs. On the release 1.1 build, run before ``make check-views``, it ended
with status 1 and named the missing ``check_views.log``. On the earlier reference build (``build/flow``, ``build/signoff_full``
and the views in ``build/handoff/views``) it printed every measured figure
of the former integration notes again. A rebuilt block needs it run again
and every figure replaced.

Sign-off report
---------------

From ``build/signoff/gridiron_zse/report.json``, either ``figures[KEY]`` or
the ``text`` of an item of ``checks[CHECK]['items']``.

.. list-table::
   :header-rows: 1
   :widths: 42 30 28

   * - figure
     - value
     - key or item
   * - power, ``test=workload``, func, typical corner
     - 57.87 mW
     - ``power_mw``, item power/total
   * - internal, switching, leakage
     - 44.21, 13.65, 0.013 mW
     - ``internal_power_mw`` and the next two
   * - clock network, macros
     - 22.86, 0.36 mW
     - ``clock_power_mw``, ``macro_power_mw``
   * - workload run length
     - 356,614.59 ns
     - ``workload_ns``
   * - static drop on ``VDD``
     - 0.077417%, 0.929 mV
     - item ir/drop/VDD
   * - static drop on ``VSS``
     - 0.073%, 0.876 mV
     - item ir/drop/VSS
   * - mean register arrival, ``clk_line``, slow and fast
     - 2.155, 0.900 ns
     - ``clock_arrival_clk_line_func_*_ns``
   * - the same, ``clk_ro``
     - 1.701, 0.695 ns
     - ``clock_arrival_clk_ro_func_*_ns``
   * - the same, ``pclk``
     - 0.854, 0.337 ns
     - ``clock_arrival_pclk_func_*_ns``
   * - the same, ``scan_clk`` in shift
     - 2.197, 0.914 ns
     - ``clock_arrival_scan_clk_shift_*_ns``
   * - ``clk_line`` port registers from the mean, slow and fast
     - 0.199, 0.081 ns over 279 registers
     - items clocks/port_skew/func/\*/clk_line
   * - worst slack, func, slow, typical and fast
     - setup 0.820, 2.859, 3.177 ns; hold
       0.164, 0.083, 0.019 ns
     - ``setup_slack_func_*_ns``, ``hold_slack_func_*_ns``
   * - worst slack, shift, slow, typical and fast
     - setup 17.935, 18.267, 18.477 ns; hold
       0.164, 0.083, 0.033 ns
     - ``setup_slack_shift_*_ns``, ``hold_slack_shift_*_ns``
   * - output hold in func at fast, the worst pin
     - +0.019 ns on ``lane_d[0]``
     - item slack/output_hold/func/fast_1p32V_m40C
   * - output hold in shift, the worst pin and corner
     - +0.254 ns on ``scan_out[0]`` at fast
     - item slack/output_hold/shift/fast_1p32V_m40C
   * - ``scan_clk`` port skew at slow
     - 0.121 ns against 1.2
     - item clocks/port_skew/shift/slow_1p08V_125C/scan_clk
   * - ports without a buffer
     - 0
     - item electrical/port_buffers

The run ends in SIGNOFF PASS (sign-off version 1.6d) with 28 checks passed,
and the script lists no item that did not pass.

Clock checks
------------

From the project's clock checks on ``build/flow/10_final.odb`` with the
sign-off run's parasitics (``build/signoff/gridiron_zse_spef/``), in
``build/flow/logs/``. Insertion ranges are over the pins that the skew
schedule leaves at the base of the tree, and the largest insertion is over
every register.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - clock
     - slow (``check_clock_tree_*_slow.log``)
     - fast (``check_clock_tree_*_fast.log``)
   * - ``clk_line``
     - 1.925 to 2.432 ns over 7,490 pins, at most 2.432 ns
     - 0.810 to 1.049 ns, at most 1.049 ns
   * - ``clk_ro``
     - 1.536 to 1.877 ns over 333 pins, at most 2.192 ns on
       the lane registers
     - 0.638 to 0.791 ns, at most 0.948 ns
   * - ``pclk``
     - 0.846 to 0.871 ns over 92 pins
     - 0.332 to 0.345 ns
   * - ``scan_clk``, shift
     - at most 2.541 ns
     - at most 1.090 ns

``check_clock_tree`` is clean in func and in shift at both corners. On
``scan_clk`` the readout tree's mean arrival is 0.153 ns before the line
domain's at slow (limit 0.32 ns) and 0.080 ns before it at fast (limit
0.12 ns), and the APB tree's is 0.077 and 0.016 ns after it. The other own
checks pass too: the hold buffers (487 cells, 0.85% of the standard-cell
area), the floorplan check on the final database, the TopMetal2 spacing, and
the scan shift and four-state simulations of the final netlist.

The skew-schedule offsets of ``doc/integration.rst`` are the lines of
``check_skew_schedule_slow.log`` and ``check_skew_schedule_fast.log``, with
0 and 0 of them more than 100 ps off plan. Both macros of a bank agree
within 1 ps, and the scanners' largest spread is 0.016 ns at slow and
0.009 ns at fast.

Scan chains
-----------

From ``build/flow/reports/06_chains.txt``: chains 0 to 5 in ``clk_line`` with
1,248, 1,248, 1,249, 1,248, 1,248 and 1,249 flip-flops, chain 6 in
``clk_ro`` with 337 and the lockup latch ``scan_lockup_6_0``, chain 7 in
``pclk`` with 92 ending on ``apb_front.prdata[31]``, 7,919 in all, which is
the register count of the sign-off report (7919).

Outline, pins and straps
------------------------

From the abstract ``build/views/gridiron_zse.lef`` (``runs/handoff_views.rst``):
the pin positions, which the script gives as pin centres, the layers and
counts by edge, and the TopMetal2 straps. The distance from each edge to the
nearest strap follows from the strap ends (x = 17.76, 1230 and 1878.24) and
from the lowest and highest straps (y = 36.50 and 1796.10) and the highest
one below the notch (ending at y = 1076.10).

Port timing of the views
------------------------

From the func and shift Liberty views in ``build/views/``, read as in
``runs/handoff_views.rst``, Port timing of the views.
