Hand-off views
==============

We built the hand-off views of the release run ``release_1_0``
(``runs/release_1_0.rst``) with ``make gds views`` in its clean checkout of
commit 970fc54, from ``build/flow/10_final.odb`` (sha256 3e0c821c...),
the database that its sign-off run judged. ``make check-views`` checked them
after that run. The views and their logs are in the checkout's
``build/views/``. The figures below were printed by
``scripts/handoff_figures.py`` (``runs/handoff_figures.rst``).

Release 1.1 (``runs/release_1_1.rst``) has its views made the same way
from its own final database (sha256 d802b062...), and ``make check-views``
passed 29 checks with 0 failures on them.

Release 1.2 (``runs/release_1_2.rst``) adds the hand-off SDC written for any
timer, the chain table and the chip view of the lanes
(``runs/handoff_sdc.rst``). ``make check-views`` passed 48 checks with 0
failures on its views (final database sha256 858f72fe...).

Release 1.4 (``runs/release_1_4.rst``) builds the base's views into
``build/views`` and the revised block's into ``build/eco/views``, and
``make check-views`` passed 48 checks with 0 failures on each. The figures
of the views in ``doc/integration.rst`` are those of the revised block
(``runs/handoff_figures.rst``). The tables below are release 1.0's.

Checks of the release views
---------------------------

``scripts/check_views.py`` gave 29 PASS and 0 FAIL in
``build/views/logs/check_views.log``.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - check
     - verdict
     - log line
   * - gds
     - PASS
     - ``equal to build/flow/final.gds``
   * - lef/size
     - PASS
     - ``1896.0 x 1822.0 against the DEF's 1896.0 x 1822.0``
   * - lef/pin_names
     - PASS
     - ``392 pins, 392 in the DEF``
   * - lef/signal_pins
     - PASS
     - ``bottom Metal2 5, left Metal3 106, top Metal2 279``
   * - lef/VDD
     - PASS
     - ``{'TopMetal2': 30}``
   * - lef/VSS
     - PASS
     - ``{'TopMetal2': 30}``
   * - lef/overlap
     - PASS
     - ``OVERLAP polygon [0.0, 0.0, 0.0, 1822.0, 1232.0, 1822.0, 1232.0, 1093.0, 1896.0, 1093.0, 1896.0, 0.0]``
   * - lef/obs/Metal1
     - PASS
     - ``2970456 of 2970456 um2 of the L, 0 in the notch``
   * - lef/obs/Metal2
     - PASS
     - ``2970456 of 2970456 um2 of the L, 0 in the notch``
   * - lef/obs/Metal3
     - PASS
     - ``2970456 of 2970456 um2 of the L, 0 in the notch``
   * - lef/obs/Metal4
     - PASS
     - ``2970456 of 2970456 um2 of the L, 0 in the notch``
   * - lef/obs/Metal5
     - PASS
     - ``2970456 of 2970456 um2 of the L, 0 in the notch``
   * - lef/obs/TopMetal1
     - PASS
     - ``2970456 of 2970456 um2 of the L, 0 in the notch``
   * - lef/obs/TopMetal2
     - PASS
     - ``32 rectangles, 0 within 5.0 um of a strap, 0 in the notch``
   * - netlist
     - PASS
     - ``48480 instances against 48480 in the DEF without fill, 0 VDD pins joined``
   * - netlist_powered
     - PASS
     - ``48480 instances against 48480 in the DEF without fill, 48480 VDD pins joined``
   * - spef/slow
     - PASS
     - ``*C_UNIT 1.12 PF, lines 13 on equal to slow_1p08V_125C.spef``
   * - spef/typ
     - PASS
     - ``*C_UNIT 1.0 PF, lines 13 on equal to typ_1p20V_25C.spef``
   * - spef/fast
     - PASS
     - ``*C_UNIT 0.88 PF, lines 13 on equal to fast_1p32V_m40C.spef``
   * - lib/slow
     - PASS
     - ``1.08 V 125.0 C, 2869 table values up to 5.162, lane_clk arcs ['combinational']``
   * - lib/typ
     - PASS
     - ``1.20 V 25.0 C, 2869 table values up to 3.201, lane_clk arcs ['combinational']``
   * - lib/fast
     - PASS
     - ``1.32 V -40.0 C, 2869 table values up to 2.040, lane_clk arcs ['combinational']``
   * - lib/fast_vs_slow
     - PASS
     - ``row_latch clock-to-output 1.40099192139738 ns at fast, 3.5183242576419214 ns at slow``
   * - lib/shift_slow
     - PASS
     - ``1.08 V 125.0 C, 1632 table values up to 5.163, lane_clk arcs ['combinational']``
   * - lib/shift_typ
     - PASS
     - ``1.20 V 25.0 C, 1632 table values up to 3.199, lane_clk arcs ['combinational']``
   * - lib/shift_fast
     - PASS
     - ``1.32 V -40.0 C, 1632 table values up to 2.041, lane_clk arcs ['combinational']``
   * - lib/shift_fast_vs_slow
     - PASS
     - ``row_latch clock-to-output 1.402082270742358 ns at fast, 3.5187337991266374 ns at slow``
   * - sdc/func
     - PASS
     - ``equal to constraints/func.sdc``
   * - sdc/shift
     - PASS
     - ``equal to constraints/shift.sdc``

The abstract has 279 signal pins on Metal2 at the top, from x = 29.76 to
1202.40 (pin centres), 106 on Metal3 at the left from y = 123.06 to 836.64
and 5 on Metal2 at the bottom from x = 936.00 to 960.00, all 0.20 x 0.72 um.
``VDD`` and ``VSS`` have 30 TopMetal2 straps each, 4.80 um wide, 18 of each
from x = 17.76 to 1878.24 and 12 to x = 1230, at a 60 um pitch from
y = 36.50 for ``VSS`` and 14.80 um above for ``VDD``, the highest ending at
y = 1796.10.

Each view session reports the worst slack on the view's constraints, which
we compare with the sign-off run's figures.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - mode, corner
     - setup, view
     - setup, sign-off
     - hold, view
     - hold, sign-off
   * - func, slow
     - 0.75
     - 0.752
     - 0.16
     - 0.160
   * - func, typical
     - 2.88
     - 2.876
     - 0.08
     - 0.082
   * - func, fast
     - 3.20
     - 3.198
     - 0.02
     - 0.019
   * - shift, slow
     - 18.14
     - 18.152
     - 0.16
     - 0.160
   * - shift, typical
     - 18.40
     - 18.408
     - 0.08
     - 0.082
   * - shift, fast
     - 18.57
     - 18.571
     - 0.02
     - 0.021

Each Liberty file has 392 pin bits in 15 buses, with 695 arcs in func mode
and 75 in shift mode at every corner, and every table value between
-1.80 and 5.16.

Port timing of the views
------------------------

The worst value over each group of ports, in ns, read from the release
views' Liberty tables: setup and hold at the smallest transition,
clock-to-output at the pin's own capacitance plus the interface's load
(20 fF, 30 fF on ``lane_d`` and ``lane_clk``). The ``scan_in`` and
``scan_out`` rows come from the shift views, the others from the func views.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 14 14 14

   * - ports
     - clock
     - figure
     - slow
     - typical
     - fast
   * - ``eoc_*``
     - clk_line
     - setup, hold
     - -0.887, 1.670
     - -0.578, 1.051
     - -0.409, 0.713
   * - ``frame_sync``
     - clk_line
     - setup, hold
     - -1.059, 1.232
     - -0.718, 0.829
     - -0.527, 0.590
   * - APB inputs
     - pclk
     - setup, hold
     - 3.000, 0.365
     - 1.840, 0.227
     - 1.157, 0.134
   * - ``scan_in``
     - scan_clk
     - setup, hold
     - -0.620, 1.314
     - -0.453, 0.883
     - -0.346, 0.629
   * - ``row_*``
     - clk_line
     - clock-to-output
     - 3.575
     - 2.197
     - 1.427
   * - APB outputs
     - pclk
     - clock-to-output
     - 2.087
     - 1.252
     - 0.779
   * - ``lane_d``
     - clk_ro
     - clock-to-output
     - 3.016
     - 1.893
     - 1.269
   * - ``lane_clk``
     - clk_ro
     - delay
     - 1.322
     - 0.850
     - 0.570
   * - ``scan_out``
     - scan_clk
     - clock-to-output
     - 3.961
     - 2.427
     - 1.549

The func views also carry clock-to-output arcs on ``scan_out``, although
the func SDC makes those paths false. The model writer does not apply
exceptions to the arcs it writes.


Reference build
---------------

What follows was measured on the views of the earlier reference build,
``build/flow/10_final.odb`` with sha256 a62c2ae8..., the database that the
full sign-off of ``runs/route_grt_setup_margin.rst`` judged. We have not
repeated it on the release build.

We built the views and the layout picture of the reference build in our own
folder. The rules are in
``flow/views.mk``, which we read through copies of the Makefile and of
``flow/signoff.mk`` and ``flow/route.mk`` with their view and picture rules
taken out. The ``-o`` options keep make from looking at the stages of the
read-only build folder, and every output and log went to ``build/handoff``.

::

   make -o build/flow/10_final.odb -o build/flow/final.gds \
     VIEWS_DIR=build/handoff/views FLOW_DIR=build/flow THREADS=2 views

The abstract and both netlists come from one session, then there is one
session for each corner in func mode (extraction, SPEF, Liberty) and one for
each corner in shift mode (Liberty from that SPEF). The first whole set took
2 min 14 s, and the last rebuild of the six timing sessions 2 min 23 s.

Changes to the view scripts
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The Liberty sessions now read the SDC after the parasitics, as sign-off
  does, so that ``at_mean_arrival`` picks its reference register on the
  extracted block.
* The model writer made ``lane_clk``, a generated clock on an output port,
  an arc from the port to itself, with 1.27e13 ns in its tables. The views
  drop that generated clock and the ``lane_d`` budgets against it. The
  writer then times ``lane_clk`` like a register output of ``clk_ro``, with
  an infinite table at typical and one half a period negative at slow and
  fast. We keep its rise after the rising edge and its fall after the
  falling edge as one non-inverting arc.
* The TopMetal2 obstruction leaves out each supply strap with 5 um on either
  side. Before, it covered the straps, the block's supply pins.
* Shift-mode Liberty at each corner and the powered netlist are new.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - view
     - check
     - result
   * - GDS
     - byte compare with ``build/flow/final.gds``
     - equal
   * - LEF
     - size, pins by edge and layer against the die, names against the
       final DEF
     - 1896 x 1822; 279 pins on Metal2 at the top, 106 on Metal3 at the
       left, 5 on Metal2 at the bottom, none on the right or at the notch;
       392 pin names, the same as the DEF's
   * - LEF
     - supply pins
     - ``VDD`` and ``VSS`` on TopMetal2 only, 30 straps each, 4.80 um wide;
       18 of each from x = 17.76 to 1878.24, 12 to x = 1230; lowest at
       y = 36.50, highest ending at y = 1796.10
   * - LEF
     - obstruction against the notch
     - every layer from GatPoly to TopMetal1 covers the L (2,970,456 um2)
       and nothing in the notch; the ``OVERLAP`` polygon is the L;
       TopMetal2 has 32 rectangles, none within 5 um of a strap
   * - Liberty
     - corner of each file
     - 1.08 V 125 C, 1.20 V 25 C, 1.32 V -40 C, in func and shift mode
   * - Liberty
     - pins and arcs
     - 392 pin bits, 15 of the ports buses; 696 arcs in func mode and 76
       in shift mode at every corner; every table value between -1.94 and
       5.26
   * - Liberty
     - clock-to-output at the pin's own capacitance plus 1 fF, against the
       corner's own timing of the same port in a session with only that
       corner loaded
     - see the table below
   * - netlists
     - instances by master against the final DEF without fill cells
     - 48,122 instances of 56 masters in both, equal to the DEF's; the
       powered netlist joins ``VDD`` and ``VSS`` on all 48,114 standard
       cells and ``VDD!``, ``VDDARRAY!``, ``VSS!`` on the 8 macros
   * - SPEF
     - against the parasitics of the sign-off run
     - ``*C_UNIT`` 1.12, 1.0 and 0.88 PF; from line 13 on, each file equals
       ``build/signoff_full/parasitics/`` of its corner
   * - SDC
     - byte compare
     - equal to ``constraints/func.sdc`` and ``constraints/shift.sdc``
   * - all sessions
     - worst slack on the view's constraints, against sign-off
     - func setup -0.18, 2.81, 3.28 ns and hold -0.12, -0.11, -0.10 ns at
       slow, typical and fast; shift setup 17.74, 18.13, 18.34 ns and hold
       -0.75, -0.52, -0.39 ns; sign-off has -0.182, 2.810, 3.283 and
       -0.120, -0.108, -0.099 ns, and 17.721, 18.124, 18.333 and -0.758,
       -0.524, -0.394 ns

Clock-to-output in ns, the worse of rise and fall:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - port
     - view, slow
     - own, slow
     - view, typical
     - own, typical
     - view, fast
     - own, fast
   * - ``row_latch``
     - 2.693
     - 2.827
     - 1.706
     - 1.791
     - 1.148
     - 1.205
   * - ``lane_d[0]``
     - 2.724
     - 2.859
     - 1.734
     - 1.820
     - 1.175
     - 1.233
   * - ``apb_pready``
     - 1.626
     - 1.703
     - 0.992
     - 1.039
     - 0.629
     - 0.659
   * - ``lane_clk``
     - 1.353
     -
     - 0.872
     -
     - 0.586
     -

The block's own timing is 4.7% to 5.0% above the view's at every port and
corner, which is the 5% late derate of ``constraints/func.sdc``: the writer
leaves derates out. The fast view's values are the fast corner's, 0.43 times
the slow ones.

``build/handoff/checks/check_views.py`` repeats the checks of the table
except the comparison with the block's own timing, with one verdict each.
It gave 29 PASS on these views. The checks were shown to fail on bad
inputs:

* The LEF of the former abstract script has its TopMetal2 obstruction
  within 5 um of all 60 straps, and a copy of the new LEF with the lower
  rectangle of each layer stretched to the top edge shows 1 rectangle in
  the notch on each layer.
* One session with the slow and the fast corner loaded, its fast view
  written with ``write_timing_model -scene fast``, gives 2.693 ns at
  ``row_latch`` and 2.724 ns at ``lane_d[0]``, the slow corner's figures,
  against 1.205 and 1.233 ns from the fast corner's own timing.
* ``check_views.py`` on a copy of the views with the former LEF, that
  two-corner fast Liberty, the unpowered netlist in place of the powered one
  and the slow SPEF in place of the typical one failed those 5 checks, and
  with the stretched LEF the 6 obstruction checks from Metal1 to TopMetal1.

The chip's view
~~~~~~~~~~~~~~~

A wrapper netlist around the block, timed by ``sta`` on the block's Liberty
alone, with ``lane_clk`` declared as a generated clock of ``clk_ro`` at the
block's pin, the 5% derates, 50 ps of hold uncertainty and the budgets of
the interface, reads ``lane_d`` output hold at -0.054 ns at fast and
+0.610 ns at slow, and output setup at +4.513 and +3.596 ns. Flat sign-off
reads -0.006 ns at fast, since it credits the clock path that ``lane_d`` and
``lane_clk`` share, which a view cannot. The same wrapper now runs in ``make
check-views``. On release 1.1's views it read -0.026 ns, and on release
1.2's, with the lane offset derived for this view, +0.086 ns
(``runs/lane_offset.rst``).

Layout picture
~~~~~~~~~~~~~~

``make layout-png`` runs ``flow/unit_picture.tcl`` on the final database,
which writes each placed cell with its unit, the macros, the outline and the
pins to a table, and ``flow/unit_picture.py``, which draws them in KLayout at
800 pixels wide with the legend in the notch. Both took 12 s.

Flat synthesis keeps the hierarchical names of the registers and macros
only. They seeded 16,449 cells, and six passes over the nets of at most 24
pins gave the other 31,673 cells the unit most of their neighbours had.
16 cells reached no named cell and count with the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - standard cells, um2
     - macros, um2
   * - bank 0
     - 167,112
     - 192,533
   * - bank 1
     - 166,146
     - 192,533
   * - bank 2
     - 166,152
     - 192,533
   * - bank 3
     - 168,834
     - 192,533
   * - readout (bank mux, serializers)
     - 34,011
     -
   * - APB front end and registers
     - 178,390
     -
   * - rest (row sequencer, frame control, synchronizers, clock roots)
     - 51,721
     -

The picture shows the four front ends above the macros in bank order, the
readout at the bottom middle, and the APB registers spread into the
front-end band. We take those to be the hot-column mask bits, placed beside
the capture stages that read them.
