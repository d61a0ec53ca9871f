Release 1.2 review: lane need, hand-off SDC tolerance and lane plan
===================================================================

We ran these on a copy of the release 1.2 build (flow, views and sign-off
run) with 4 threads. In the copy, synthesis ran once more for the RTL's
revision parameter and wrote the release's ``01_synth.v`` byte for byte
(``cmp``). Every later stamp equals the release's, and no later stage ran.
``make views`` wrote the views again, since the scripts in the checkout are
newer than the copied files. They equal the release's byte for byte, apart
from the date line of each SPEF.

Lane offset at fast
-------------------

Cause
~~~~~

The schedule check accepted each offset within 0.1 ns of plan, so the
lanes at fast passed from 0.415 ns up. Below 0.48 ns the chip's view of
``lane_d`` hold loses the 0.06 ns kept for movement between builds, and at
0.415 ns it has none (Gridiron-ZSE plan, Lane offset). The chip view is
timed only by ``make check-views``, which ``make signoff`` does not run. A
build in that band ended in ``SIGNOFF TARGETS PASSED``.

Fix
~~~

* ``flow/cts.mk`` states the need once, ``LANE_OFFSET_NEED_FAST = 0.48``,
  with the plan's section. The variable is in no stage's stamp.
* ``scripts/check_skew_schedule.tcl`` takes the lanes' lower bound at fast
  from it, where it lies above the band's lower edge. The upper bound stays
  plan + 0.1 ns and the 1.2 ns limit. Each line now gives the accepted
  range, and the check stops if the variable is not a number.

Runs
~~~~

``make check-skew-schedule THREADS=4
CLOCK_CHECK_SPEF_DIR=build/signoff/gridiron_zse_spef``, with
``CLOCK_CHECK_DB`` and ``LANE_OFFSET_NEED_FAST`` set as the table says.
The scratch database is release 1.2's with the last cell of the lane chain,
``lane_registers_delay_2``, changed from sg13g2_dlygate4sd2_1 to
sg13g2_dlygate4sd1_1 in a session of its own. It kept every net, and the
check's header still found every loaded net annotated by sign-off's SPEF.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - input
     - lanes, slow
     - lanes, fast
     - before
     - after
   * - release 1.2
     - +1.179 to +1.180 ns
     - +0.511 ns
     - pass
     - pass
   * - scratch database, lane chain shortened
     - +1.100 to +1.101 ns
     - +0.473 ns
     - pass
     - fail at fast
   * - release 1.2, need set to 0.52 ns
     - +1.179 to +1.180 ns
     - +0.511 ns
     -
     - fail at fast
   * - release 1.2, need set empty
     -
     -
     -
     - stops at fast

Release 1.2 before::

   PASS fast lanes[0].serializer.lane_d$_DFF_PN0_/CLK       +0.511 ns against port lane_clk, plan +0.515, limit 1.2
   check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at fast

and after::

   PASS slow lanes[3].serializer.lane_d$_DFF_PN0_/CLK       +1.180 ns against port lane_clk, plan +1.120, accepted +1.020 to +1.200
   check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at slow
   PASS fast lanes[0].serializer.lane_d$_DFF_PN0_/CLK       +0.511 ns against port lane_clk, plan +0.515, accepted +0.480 to +0.615
   check_skew_schedule: every offset within 0.1 ns of plan, the lanes at least 0.480 ns, and 1.2 ns of zero at fast

The scratch database before::

   PASS fast lanes[0].serializer.lane_d$_DFF_PN0_/CLK       +0.473 ns against port lane_clk, plan +0.515, limit 1.2
   check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at fast

and after::

   FAIL fast lanes[0].serializer.lane_d$_DFF_PN0_/CLK       +0.473 ns against port lane_clk, plan +0.515, accepted +0.480 to +0.615
   check_skew_schedule: 4 failures at fast

With the need set to 0.52 ns the four lanes fail at +0.511 ns (``accepted
+0.520 to +0.615``). With it empty the check stops with ``Error:
check_skew_schedule.tcl, 15 LANE_OFFSET_NEED_FAST is not a number`` and
make fails. All 104 lines of release 1.2 pass at both corners, as before.

Hand-off SDC against sign-off
-----------------------------

Cause
~~~~~

``scripts/check_views.py`` allows a port path to move by the distance
between the SDC's reference register and sign-off's, from sign-off's
register arrivals. A reference that sign-off did not list as a register of
its clock set that distance to infinity, so the three corners of the mode
passed whatever the slacks were.

Fix
~~~

* A reference that is no register of its clock in sign-off's figures, a
  clock that sign-off refers to and the SDC does not, and a
  ``-reference_pin`` line that the check cannot read each fail the item.
* The allowance stops at 10 ps. Both registers lie within a few ps of the
  same mean (at most 4 ps on release 1.2, as the SDC's notes give), and on
  release 1.2 the tolerance reached 4.66 ps.

Runs
~~~~

``make check-views THREADS=4`` on the copied build, and
``scripts/check_views.py`` with the same arguments on scratch folders in
``build/`` that link the release's views and hold one altered functional
SDC each. Their four ``clk_line`` budgets (or four ``pclk`` budgets) count
from:

* ``clock_fanout_22/X``, the output of the clock buffer that drives the
  reference register's leaf buffer,
* ``banks[1].bank.capture.quarter[2].masked[46]$_DFF_P_/CLK``, a
  ``clk_line`` register 0.21 ns after the mean at slow,
* the ``pclk`` reference unchanged, but written after ``-reference_pin``
  rather than before it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SDC
     - before
     - after
   * - release 1.2
     - 0 failures
     - 0 failures
   * - clock buffer output as reference
     - 0 failures, tolerance inf
     - ``sdc/func`` fails at 3 corners
   * - register 0.21 ns from the mean
     - ``sdc/func`` fails at 3 corners, tolerance 214.28 ps at slow
     - ``sdc/func`` fails at 3 corners, tolerance 10.00 ps
   * - reference written in another order
     - 0 failures
     - ``sdc/func`` fails at 3 corners, line unread

With the clock buffer output as reference, before::

   PASS  sdc/func/fast            setup 3.0720 hold -0.0277 ns against sign-off's 3.1561 0.0151, lane_d setup 4.2859/4.2859 lane_d hold 0.1305/0.1305, endpoints apart by at most 84.14 ps (tolerance inf), 0 unmatched, 0 loaded and 1584 unloaded drivers without parasitics, ideal clocks none
   check_views: 0 failures

and after::

   FAIL  sdc/func/fast            setup 3.0720 hold -0.0277 ns against sign-off's 3.1561 0.0151, lane_d setup 4.2859/4.2859 lane_d hold 0.1305/0.1305, endpoints apart by at most 84.14 ps (tolerance 2.10), 0 unmatched, 1 references unmatched (clk_line clock_fanout_22/X), 0 loaded and 1584 unloaded drivers without parasitics, ideal clocks none
   check_views: 3 failures (sdc/func/slow, sdc/func/typ, sdc/func/fast)

The altered SDC reads -0.028 ns of hold at fast where sign-off has
+0.015 ns, and it passed before. With the late register as reference the
old tolerance grew with the distance to 214.28 ps at slow, and the item
failed only because some endpoints moved 9.66 ps further. The SDC with the
reference written in another order times exactly as the release's, and
fails now because the check cannot read its ``pclk`` lines (``5 references
unmatched``, the four lines and the ``pclk`` reference that sign-off uses).

Release 1.2 after, ``make check-views``::

   PASS  sdc/func/fast            setup 3.1527 hold 0.0151 ns against sign-off's 3.1561 0.0151, lane_d setup 4.2859/4.2859 lane_d hold 0.1305/0.1305, endpoints apart by at most 3.42 ps (tolerance 4.25), 0 unmatched, 0 references unmatched, 0 loaded and 1584 unloaded drivers without parasitics, ideal clocks none
   PASS  sdc/shift/fast           setup 18.4016 hold 0.0151 ns against sign-off's 18.4016 0.0151, lane_d setup none/none lane_d hold none/none, endpoints apart by at most 3.85 ps (tolerance 4.66), 0 unmatched, 0 references unmatched, 0 loaded and 1584 unloaded drivers without parasitics, ideal clocks none
   PASS  chip/lane_d/fast         lane_d setup 4.242132 hold 0.085507 ns over 4 and 4 outputs
   check_views: 0 failures

Every item passed before and after, with the same figures.

Lane offset plan
----------------

The plan took 0.46 as the share of its slow delay that the lane chain keeps
at fast. Two builds under the present plan measured 0.428 (release 1.1
after the post-route ECO, +1.126 and +0.482 ns) and 0.433 (release 1.2,
+1.180 and +0.511 ns). The Gridiron-ZSE plan, Lane offset, now derives the
slow value from them. Meeting the need takes 1.11 to 1.12 ns at slow and
meeting the fast plan 1.19 to 1.20 ns, so release 1.2 has 0.020 ns to the
1.2 ns limit, not 0.08 ns. The same section gives the remedy for the next
all-layer revision: one sg13g2_dlygate4sd3_1 on each ``lane_d`` between
register and port buffer (about 0.56 ns at slow and 0.24 ns at fast), with
the offset at +0.64 ns and +0.275 ns, 0.56 ns under the limit and with
about 2.84 ns of chip-view setup at slow. No flow setting changed for it.

Open
----

* The post-route ECO stage judges each offset by its 0.1 ns band alone,
  so it does not retune lanes that sit above 0.415 ns and below the need.
  Such a build now fails ``make signoff`` in the schedule check, but the
  stage does not repair it. The band is a stage setting, which this
  release keeps.
* The chip view of the scratch database was not timed, since no views were
  written from it. By the plan's arithmetic it keeps +0.05 ns of hold at
  +0.473 ns, under the 0.06 ns kept for movement.
* The remedy's figures are estimates from release 1.2's reports. No build
  with the data-path delay was made.
* ``make check-views`` is still outside ``make signoff``.
