Lane offset for the chip's view
===============================

Cause
-----

Release 1.1 planned the lane registers +0.90 ns at slow and +0.41 ns at
fast after the ``lane_clk`` pin. That plan counted the offset, clock-to-Q
and port buffer against the 0.55 ns needed, and left out two things: the
5% early derate on the offset itself, and the clock path that ``lane_d``
and ``lane_clk`` share inside the block. Flat sign-off credits the shared
path as clock reconvergence pessimism. A chip-level timer reads the block's
Liberty view, whose arcs start at the block's pins, and cannot.

Release 1.1 at fast, the same build read both ways (runs/handoff_sdc.rst)::

   flat sign-off, lane_d[0]:   -0.0433    0.5928   clock reconvergence pessimism
                                           0.0188   slack (MET)
   wrapper on the fast view:                -0.026   lane_d hold

Fix
---

The offset is derived again from the need at fast with OCV on both paths,
no shared-path credit and 0.06 ns for movement between builds (Gridiron-ZSE
plan, Lane offset). The plan is now +1.12 ns at slow and +0.515 ns at fast,
in ``constraints/skew_schedule.tsv``. The schedule check also fails any
offset over the 1.2 ns limit. ``make check-views`` times ``lane_d`` in a
wrapper on the views alone on every build and fails on a negative setup or
hold at slow or fast.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - lane offset, slow / fast, ns
     - +0.897 / +0.390
     - +1.180 / +0.511
   * - ``lane_d`` output hold, flat sign-off, fast, ns
     - +0.019
     - +0.130
   * - ``lane_d`` hold, chip view, slow / fast, ns
     - +0.693 / -0.026
     - +0.955 / +0.086
   * - ``lane_d`` setup, chip view, slow / fast, ns
     - +3.262 / +4.401
     - +2.859 / +4.242
   * - latest lane register, slow, ns
     - 2.192
     - 2.467

From ``make check-views`` on release 1.2 (runs/release_1_2.rst)::

   PASS  chip/lane_d/slow         lane_d setup 2.858567 hold 0.955046 ns over 4 and 4 outputs
   PASS  chip/lane_d/fast         lane_d setup 4.242132 hold 0.085507 ns over 4 and 4 outputs

The chip view at fast keeps +0.086 ns, against the plan's +0.09 ns at the
planned offset. The slow offset came out at +1.180 ns, 0.06 ns over plan
and 0.02 ns under the 1.2 ns limit, since the tree stage's tuner weighs
both corners and the delay chain keeps 0.43 of its slow delay at fast.
