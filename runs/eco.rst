Post-route ECO
==============

The ECO stage (``flow/eco.tcl``, ``flow/eco.mk``) takes the routed block
``09_route.odb`` and writes ``09_eco.odb``, which the final stage reads for
fill. It runs on every build, between routing and the final stage, so that
``make gds`` and ``make signoff`` go through it. It retunes the scheduled
clock branches, repairs hold in both modes, setup and the electrical limits,
and routes again only the nets that it touched.

The stage
---------

Each step is an OpenROAD session of its own:

.. list-table::
   :header-rows: 1

   * - step
     - corners
     - what it does
   * - report, before
     - one a session
     - func and shift at slow, fast and typical on ``09_route.odb``, each
       with its verdict (next section)
   * - parasitics
     - slow and fast
     - extraction of ``09_route.odb``, SPEF for each corner, no database
       written
   * - func
     - slow and fast
     - clock ECO, ``repair_design``, drivers sized up, ``repair_timing
       -setup``, ``repair_timing -hold``, legalization
   * - parasitics
     - slow and fast
     - extraction of ``09_eco_func.odb``
   * - shift
     - slow and fast
     - ``repair_timing -hold`` in shift mode, global route of the nets
       without wires, detailed route, antenna repair
   * - report, after
     - one a session
     - func and shift at slow, fast and typical on the routed result,
       which becomes ``09_eco.odb`` only if none of them needs anything

- Parasitics are extracted by OpenRCX with the kit's rules, with the
  capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off does.
  Nets without wires take the placement estimate.
- Only the report and parasitics sessions extract. The repair sessions read
  their SPEF (section DRT-1010).
- Unchanged cells are LOCKED around each ``detailed_placement``. Every net
  whose pins changed, or whose cells are new, resized or moved, loses its
  wires. A full ``global_route`` then routes every net without wires, and
  only those, before the detailed route.
- The stage stops on any global-route overflow (GRT-0116), router marker,
  net left without wires, or a wire in extraction order before the detailed
  route. It also stops when an after-report still needs anything.
- The ``lane_d`` outputs are left alone in the functional session, which
  loads two corners and then misjudges the forwarded clock. Their hold is
  judged by the one-corner report sessions.

When the block needs an ECO
---------------------------

A build needs the ECO when one of the before-reports (one mode and one
corner each, on extracted routes) breaks a limit that sign-off or one of our
own checks holds there. Each report lists its figures under ``Limits`` and
names each broken limit in a ``needed:`` line that starts with its kind.

.. list-table::
   :header-rows: 1

   * - kind
     - limit
     - corners
     - held by
     - repaired by
   * - ``offset``
     - within the band of plan, at most the offset limit, and the lane
       registers at least their need at fast
     - slow, fast
     - skew-schedule check
     - clock ECO: delay cells added, masters swapped, delay cells taken out
   * - ``setup``, ``hold``
     - worst slack, recovery, removal and gating included, at least 0
     - all
     - sign-off
     - ``repair_timing``, delay cells in front of leftovers
   * - ``pulse``
     - pulse width and period checks met
     - all
     - sign-off
     - none
   * - ``slew``, ``capacitance``
     - the libraries' and the constraints' limits
     - all
     - sign-off
     - ``repair_design``, drivers sized up or buffered
   * - ``fanout``
     - the constraints' limit, antenna diodes left out
     - all
     - sign-off
     - ``repair_design``
   * - ``port-buffer``
     - a buffer between each signal port and the logic; clock ports meet
       their clock muxes
     - all
     - sign-off
     - none
   * - ``port-skew``
     - registers on timed port paths, the lane registers aside, within the
       larger of a share of the period and a floor of the mean arrival
     - all
     - sign-off
     - none
   * - ``clock-pin``
     - clock-pin slew
     - typical
     - sign-off
     - none
   * - ``insertion``, ``skew``, ``balance``
     - insertion delay, skew within a domain in func, the domains' mean
       arrivals in shift
     - slow, fast
     - clock-tree check
     - none
   * - ``hold-buffer``
     - hold-buffer area in percent of the standard-cell area
     - all
     - hold-buffer check
     - none

The values are settings, stated once: ``SKEW_BAND``, ``OFFSET_LIMIT``,
``LANE_OFFSET_NEED_FAST``, ``CLOCK_SKEW_LIMIT``, ``INSERTION_LIMIT``,
``SHIFT_BALANCE_slow`` and ``_fast`` and ``HOLD_BUFFER_LIMIT`` in
``flow/cts.mk``, which our clock and hold-buffer checks read too, and
``ECO_CLOCK_SLEW``, ``ECO_PORT_SKEW_SHARE`` and ``ECO_PORT_SKEW_FLOOR`` in
``flow/eco.mk`` for sign-off's limits that no library or constraint states.

Each report ends with one ``needed:`` line per need, or ``needed:
nothing``. A report without that line stops the stage. When no report needs
anything, ``09_eco.odb`` is a copy of ``09_route.odb`` and
``reports/09_eco.rpt`` says so. Otherwise the needs go to
``reports/09_eco_needs.txt``. A need of a kind that no step repairs
(``ECO_REPAIRS`` lists those that one does) stops the stage at once, with
the need listed. Otherwise the repair steps run.

``make eco-report ECO_REPORT_INPUT=FILE ECO_REPORT_TAG=NAME`` runs the same
six reports on any routed database, the final one by default, and fails on
any need.

The same verdicts judge the after-reports. The gate was seen to fail on
release 1.1's before-reports given as after-reports (``eco: needs left
after the ECO``, 10 lines), and on a set with one verdict line removed
(``no verdict in 09_eco_after_shift_fast.rpt``). It passed on the run's own
after-reports (``build/gate_test_*.log``).

Earlier runs
------------

The first full run of the stage (on the reference build of commit
d6414bb's flow, old lane plan) routed with three faults, each fixed since:

- 51 nets were left without wires, the outputs of cells that the
  functional session added. The detailed router skips a net without guides
  without a message. A full ``global_route`` now guides every net without
  wires, and the stage stops on any net still without wires.
- Hold repaired to 0.03 ns on extracted routes came back at -0.006 ns after
  the nets were routed again (slack moved by up to 0.036 ns). The margin is
  now 0.06 ns.
- ``repair_design`` left 14 of 16 pins over 300 fF, since it judges the
  nets it buffers on placement estimates. Drivers still over their limits
  are now sized up one step, or buffered at the largest size.

Runs 2 to 7 stopped in the detailed route on DRT-1010 (next section).

DRT-1010
--------

Runs 3 to 7 of the shift session stopped in the detailed route on DRT-1010
(non-orthogonal wire) on nets that no edit touched, and the first run and
run 7 got past it only on a retry::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(209.76, 335.58)
   end=(211.68, 344.11), layer Metal2 on net net489

Cause:

- ``extract_parasitics`` first runs ``odb::orderWires`` on the block,
  which re-encodes every net's wire as long paths in connection order and
  flags the net as wire-ordered. The functional session extracted and then
  wrote ``09_eco_func.odb`` (47,406 nets flagged in run 5's, against 0 in
  ``09_route.odb``).
- ``net489`` in ``09_route.odb`` is three one-segment paths. After
  extraction it is one path: Metal1 point, ``Via1_XY``, point (211.68,
  335.58), extended point (211.68, 344.11). The router's reader checks for
  a bend only when the next point is a plain point, so it joins the point
  before the via and the extended point into one diagonal segment.
- The router stops on the first such segment in each worker, so each
  attempt named about 45 other nets. Routing the named nets again never
  reached the rest.

Approaches:

.. list-table::
   :header-rows: 1

   * - approach
     - result
   * - A. Retry: the named nets' wires taken off inside ``global_route
       -start_incremental`` and ``-end_incremental`` (earlier runs 3 to 7)
     - stopped on DRT-1010 in every run but one, whose second attempt
       routed; no cause known then
   * - Control: ``09_route.odb``, global route and detailed route in one
       session, with and without ``extract_parasitics`` first
       (``build/drt1010``)
     - without extraction 0 DRT-1010, 0 markers after 4 min 12 s; with it
       47 DRT-1010 lines, stopped
   * - C. Extraction in sessions that write no database; the repair
       sessions read their SPEF, and the shift session stops before the
       route if any net is flagged wire-ordered
     - routed with 0 markers (next section)

Approach B (the changed nets routed from DEF in a scratch session) was not
tried, since C removes the cause. The wire-order check was seen to fail on
the functional database of run 5, which had been written after extraction.
The shift step stopped 2 minutes in, before the route
(``build/guard_test.log``)::

   Error: eco.tcl, 706 47356 nets carry wires in extraction order: _00000_ ...

Release 1.1 under the new lane plan
-----------------------------------

We ran the stage on a copy of release 1.1's build (commit c378ecd, with the
new shift constraints and the lane plan of +1.12 ns at slow and +0.515 ns
at fast), 4 threads::

   make -o build/flow/09_route.odb final gds FLOW_DIR=build/flow \
     THREADS=4 ROUTE_THREADS=4

Its ten needs were the four lane offsets at each corner (-0.223 ns from
plan at slow, -0.125 ns at fast) and shift-mode hold under the new shift
constraints (-0.161 ns on 5 endpoints at slow, -0.163 ns on 7 at fast).

- Func session: two ``buf_2`` added in front of the lane registers and
  then swapped to ``buf_8``; one macro pair buffer of the write clocks
  (``buf_8`` to ``buf_4``) and a buffer of the read registers' branch
  (``buf_2`` to ``buf_4``) swapped; 8 buffers from ``repair_design``, 27
  hold buffers; 75 nets touched, 38 of them with wires.
- Shift session: 17 hold buffers, 34 nets touched; 109 nets without wires
  guided, no overflow; detailed route 301 markers after the first
  iteration, 0 after the fifth; one antenna round (1 net, 3 diodes, 9 nets
  guided), 0 markers.

.. list-table::
   :header-rows: 1

   * - figure (stage reports, one corner a session)
     - before
     - after
   * - lane offsets, slow / fast, ns
     - +0.897 / +0.390
     - +1.126 / +0.482
   * - ``A_CLK`` offsets, slow / fast, ns
     - -0.946 to -0.875 / -0.388 to -0.364
     - -0.921 to -0.875 / -0.380 to -0.364
   * - ``B_CLK`` offsets, slow / fast, ns
     - -0.885 to -0.863 / -0.383 to -0.364
     - -0.942 to -0.920 / -0.412 to -0.393
   * - func setup, slow, ns
     - +0.820
     - +0.821
   * - func hold, slow / fast, ns
     - +0.164 / +0.019
     - +0.192 / +0.063
   * - shift hold, slow / fast, ns
     - -0.161 / -0.163
     - +0.192 / +0.040
   * - pins over slew or capacitance limits
     - 0
     - 0

We ran it twice. The second run, after a fix that put each report's path
listing back into the report file, wrote the same ``09_eco.odb`` byte for
byte, and its reports gave the same figures.

Run times: reports 19 to 29 s each, parasitics 14 to 18 s, func 118 and
125 s, shift with route and antennas 618 and 627 s, final and GDS 5 s each.
The logs are ``build/flow/logs/09_eco_*.log`` and the reports
``build/flow/reports/09_eco_*``.

A block that needs nothing
--------------------------

Two routed blocks needed nothing in any report. On each the stage ran the
four report sessions only (about 90 s) and wrote ``09_eco.odb`` as a
byte-for-byte copy of ``09_route.odb`` (``cmp``):

.. list-table::
   :header-rows: 1

   * - routed block
     - lane offsets, slow / fast, ns
     - worst hold, func / shift, ns
   * - the ECO result above as input (``build/flow_clean``)
     - +1.126 / +0.482
     - +0.063 / +0.040
   * - a routed block built with the new lane plan (``build/flow_a``)
     - +1.179 / +0.511
     - +0.032 / +0.032

Sign-off
--------

On the final database of that run, 4 jobs::

   signoff run signoff/gridiron_zse.toml -D flow=build/flow \
     --only parasitics,slack,clocks,electrical,routing -j 4 --out build/signoff_eco

All five groups passed (log ``build/signoff_eco.log``). ``make
check-skew-schedule`` on sign-off's SPEF gave every offset within 0.1 ns of
plan at both corners, equal to the stage's after-reports to the picosecond
(``build/check_skew_schedule_eco.log``). ``make check-hold-buffers``
counted 531 hold buffers, 0.92% of 938,250 um2 of standard-cell area (487
and 0.85% before the ECO).

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
     - stage report
   * - setup, func, slow, ns
     - +0.821
     - +0.821
   * - hold, func, slow / fast, ns
     - +0.192 / +0.063
     - +0.192 / +0.063
   * - ``lane_d`` output hold, func, fast, ns
     - +0.090
     - (in the hold figure)
   * - hold, shift, slow / fast, ns
     - +0.192 / +0.063
     - +0.192 / +0.040
   * - setup, shift, slow, ns
     - +15.037
     - +15.173
   * - router markers, open nets
     - 0, 0
     - 0, 0

The shift figures differ between sign-off and the stage's shift-mode
session at fast (hold) and at slow (setup). The cause showed on the first
release 1.2 build (next section).

The first release 1.2 build
---------------------------

The first clean build of release 1.2 (commit 57be335) stopped in the stage,
as designed, with needs left after the repair::

   needed: shift fast hold -0.050 ns, 3 endpoints
   ...
   eco: needs left after the ECO
   needed: func slow offset banks[1].bank.memory_0.memory/B_CLK -0.117 ns from plan
   needed: func slow offset banks[3].bank.memory_0.memory/B_CLK -0.118 ns from plan
   needed: shift fast hold -0.050 ns, 3 endpoints

Two faults of the stage:

- Each session read the SDC before its parasitics, so ``at_mean_arrival``
  picked the register nearest the mean of unloaded wires. In shift at fast
  the port budgets then counted from a register at 0.734 ns where sign-off's
  is at 0.876 ns, and removal from ``rst_ro_n`` into
  ``readout_reset_sync.first_stage`` read -0.050 ns. The repair sessions,
  with both corners loaded, picked yet another register, saw no miss and
  left it. The SDC is now read after the parasitics, as at sign-off.
- Any need started the search over every scheduled branch. Bank 1's and
  bank 3's ``B_CLK`` were within their band before and 0.12 ns off plan
  after it. The clock ECO now runs only when a before-report names an
  offset outside its band.

With both fixes the same routed block needs nothing, and the removal path
reads +0.092 ns::

   0.876    0.876   clock network delay (propagated)
   0.000    0.876 ^ input external delay
   ...
   0.092   slack (MET)

The repair on release 1.1 under the new lane plan was run again with the
fixed stage (commit ba2c11a, 4 threads, ``make -o build/flow/09_route.odb
eco``). Its needs were the four lane offsets at both corners and shift hold
at -0.054 ns (fast) and -0.039 ns (slow) on 4 endpoints, where the stage
had read -0.163 and -0.161 ns before. The functional session added 27 hold
buffers and 8 repair buffers and retuned the lane branch, the shift session
17 hold buffers, and the route guided 109 nets and left 0 markers.

.. list-table::
   :header-rows: 1

   * - after-report
     - setup, ns
     - hold, ns
     - lane offset, ns
   * - func, slow
     - +0.821
     - +0.192
     - +1.126 (plan +1.120)
   * - func, fast
     - +3.176
     - +0.062
     - +0.482 (plan +0.515)
   * - shift, slow
     - +15.036
     - +0.192
     -
   * - shift, fast
     - +18.373
     - +0.062
     -

Shift hold at fast and shift setup at slow now equal sign-off's figures of
the earlier run (+0.063 and +15.037 ns) within 1 ps, so the difference
noted above was the reference register. The stage took 10 min 44 s, 5 min
15 s of it the shift session with the route.

The clean build of the fixed commit is release 1.2 (``runs/release_1_2.rst``).

Needs as wide as sign-off
-------------------------

Up to release 1.2 a report raised a need only for an offset more than
0.1 ns from plan or a setup or hold slack below zero. Slew, capacitance and
fanout, the 1.2 ns offset limit, the lanes' need at fast and every clock
tree limit raised none, and the lane retune only added delay. A block with
its lanes inside their band but over 1.2 ns, or with a net over its
capacitance limit on a path with slack, passed the stage as needing nothing
and failed the skew-schedule check or sign-off later. Both were built from
release 1.2's routed block and judged by the stage before and after the fix
(``build/scratch``, not committed):

.. list-table::
   :header-rows: 1

   * - routed block
     - report before the fix, func, slow
     - reports after the fix
   * - lanes late: ``lane_registers_delay_0`` moved 27 um away from the
       lane registers, its two nets routed again
     - lanes +1.216 ns, ``needed: nothing``
     - 4 needs, ``needed: func slow offset
       lanes[0].serializer.lane_d$_DFF_PN0_/CLK +1.216 ns, over the 1.20 ns
       limit`` and the other three lanes
   * - long net: two spare buffers in the readout and bank 2 writer
       clusters on the output of ``apb_front.hold_write_data[21]``
       (sg13g2_sdfrbpq_1, 0.3 pF limit), 0.321 pF at slow with +8.205 ns
       on its worst path; and six spare gate inputs on
       ``hold_write_data[11]``, nine loads
     - ``pins over their limits: 0 slew, 1 capacitance``, ``needed:
       nothing``
     - 8 needs: ``capacitance over the limit at 1 pins`` in func and shift
       at slow, ``fanout over the limit at 1 drivers,
       apb_front.hold_write_data[11]$_DFFE_PP_/Q with 9 loads, limit 8`` in
       every report

The fix:

- Each report judges every limit that sign-off or our own checks hold at
  its corner, lists the figures under ``Limits`` and names each broken
  limit in a ``needed:`` line (When the block needs an ECO). The reports
  run at typical too, where sign-off holds clock-pin slew.
- The lanes' need at fast is ``LANE_OFFSET_NEED_FAST``, the setting that
  the skew-schedule check holds them to. The clock-tree and hold-buffer
  checks read their limits from the same settings as the stage.
- Only the branches of offsets that a need names are retuned. The swap
  search adds ten times an offset's excess over its limits to its distance
  from plan, so a branch past its limit takes delay out, by a faster master
  or a delay cell taken out of the branch.
- A need of a kind that no step repairs stops the stage before the repair.

On release 1.2's routed block the six reports match sign-off's figures of
the release run: port skew 0.214, 0.081 and 0.130 ns for ``clk_line`` in
func at slow, fast and typical over 279 registers, 0.306, 0.155 and
0.186 ns for ``scan_clk`` in shift over 7,915, clock-pin slew 95 ps at
typical, and the clock checks' insertion, skew and shift balance to the
picosecond.

Retuning on mixed parasitics
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first repair of the late lanes kept the branch it started from::

   lane registers short of plan by -0.098 ns at slow and -0.009 ns at fast
   lane_registers_delay_2                   sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1, score 0.351 ns
   lane_registers_delay_2                   sg13g2_dlygate4sd1_1 to sg13g2_dlygate4sd2_1, score 0.029 ns

A trial that changes a cell's pins (a bypass above all) leaves its nets on
the placement estimate for the rest of the session, which put the lanes
0.085 ns earlier at slow than the extraction. The search's first score was
taken on extracted wires and the later ones on estimates, so the cells it
started from won back at 0.029 ns. The search now makes and undoes each trial
once before it starts, and corrects each offset by what the estimate misses
on the branch. That run was not finished: the shift session stopped on a
Tcl error after the script was edited while it ran.

Repairs
~~~~~~~

Each was run with 4 threads, ``make -o build/scratch/X/09_route.odb
build/scratch/X/09_eco.odb FLOW_DIR=build/scratch/X THREADS=4
ROUTE_THREADS=4``.

Lanes late (15 min 18 s)::

   lanes[0].serializer.lane_d$_DFF_PN0_/CLK estimate corrected by +0.085 ns at slow, +0.028 ns at fast
   lane_registers_delay_2                   sg13g2_dlygate4sd2_1 to sg13g2_dlygate4sd1_1, score 0.044 ns
   ...
   router markers: 0
   eco: every need of reports/09_eco_needs.txt met

Long net and fanout (16 min 41 s)::

   [INFO RSZ-0035] Found 8 fanout violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 11 buffers in 9 nets.
   drivers sized up for slew and capacitance: 0
   ...
   router markers: 0
   eco: every need of reports/09_eco_needs.txt met

.. list-table::
   :header-rows: 1

   * - figure (stage reports)
     - lanes late, before
     - lanes late, after
     - long net, before
     - long net, after
   * - lane offsets, slow / fast, ns
     - +1.216 / +0.521
     - +1.137 / +0.484
     - +1.180 / +0.511
     - +1.180 / +0.511
   * - func setup, slow, ns
     - +0.555
     - +0.554
     - +0.555
     - +0.554
   * - func hold, slow / fast, ns
     - +0.008 / +0.014
     - +0.181 / +0.062
     - +0.008 / +0.014
     - +0.177 / +0.062
   * - shift hold, slow / fast, ns
     - +0.008 / +0.014
     - +0.181 / +0.063
     - +0.008 / +0.014
     - +0.177 / +0.063
   * - pins over capacitance, drivers over fanout, slow
     - 0, 0
     - 0, 0
     - 1, 1
     - 0, 0
   * - hold buffers, share of cell area
     - 1.01%
     - 1.03%
     - 1.01%
     - 1.03%
   * - router markers after the repair
     -
     - 0
     -
     - 0

With the committed scripts, ``make eco-report`` gave each scratch block's
needs again before its repair, and ``eco-report: nothing needed`` on each
``09_eco.odb``. The lanes at +0.484 ns at fast keep the need of 0.48 ns by
4 ps. No chain
of the kit's delay cells puts them nearer both plans, since the cells keep
about 0.43 of their slow delay at fast.

Needs that fire on bad input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-report`` on release 1.2's routed block with each new limit set
just under the block's own figure (``LANE_OFFSET_NEED_FAST=0.52
OFFSET_LIMIT=1.17 ECO_CLOCK_SLEW=0.09 ECO_PORT_SKEW_SHARE=0.02
ECO_PORT_SKEW_FLOOR=0.2 INSERTION_LIMIT=2.45 CLOCK_SKEW_LIMIT=0.45
SHIFT_BALANCE_slow=0.1 HOLD_BUFFER_LIMIT=1``) named 21 needs, among
them::

   needed: func slow offset lanes[3].serializer.lane_d$_DFF_PN0_/CLK +1.180 ns, over the 1.17 ns limit
   needed: func slow port-skew clk_line 0.214 ns at banks[0].bank.capture.pin_valid$_DFF_PN0_/CLK, over 0.200 ns
   needed: func slow skew clk_line 0.485 ns, apb_regs.mask[149]$_DFFE_PN0P_/CLK to banks[3].bank.capture.tag_due[2][5]$_DFFE_PP_/CLK, over 0.45 ns
   needed: func slow insertion clk_ro 2.467 ns at lanes[3].serializer.lane_d$_DFF_PN0_/CLK, over 2.45 ns
   needed: func slow hold-buffer area 1.01% of the standard-cell area, limit 1%
   needed: func fast offset lanes[3].serializer.lane_d$_DFF_PN0_/CLK +0.511 ns, under the lane registers' need of +0.520 ns
   needed: func typical clock-pin slew 0.095 ns at lanes[3].serializer.lane_d$_DFF_PN0_/CLK, 6 pins over 0.090 ns
   needed: shift slow balance apb mean -0.148 ns from the line domain's, over 0.10 ns
   eco-report: 21 needs on build/flow/09_route.odb

A spare gate's input joined straight to the net of ``apb_pwdata[0]``
gave ``needed: func slow port-buffer missing at 1 ports: apb_pwdata[0]``
in each of the six reports. The two scratch blocks above showed the
offset limit, capacitance and fanout needs.

Kinds that no step repairs stop the stage at once. With clock-pin slew
held to 90 ps and port skew to 0.2 ns, on a copy of the release block::

   eco: needs that no step of the stage repairs
   needed: func slow port-skew clk_line 0.214 ns at banks[0].bank.capture.pin_valid$_DFF_PN0_/CLK, over 0.200 ns
   needed: func typical clock-pin slew 0.095 ns at lanes[3].serializer.lane_d$_DFF_PN0_/CLK, 6 pins over 0.090 ns
   needed: shift typical clock-pin slew 0.095 ns at lanes[3].serializer.lane_d$_DFF_PN0_/CLK, 6 pins over 0.090 ns
   make: *** [flow/eco.mk:89: build/scratch/c/09_eco.odb] Error 1

Release 1.2
~~~~~~~~~~~

In this worktree's copy of the release build, ``make
build/flow/10_final.odb THREADS=4 ROUTE_THREADS=4`` ran the six reports
again, since the stage's scripts and settings changed::

   eco report shift typical before: 27 s
   eco: nothing needed, 09_eco.odb is 09_route.odb

``09_eco.odb`` equals ``09_route.odb`` (``cmp``), and ``10_final.odb``
kept its hash, 858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132,
since the final stage's inputs did not change. The first such run also
routed again, because the route stage's settings record its thread count
(8 in the release build); with 4 threads it wrote ``09_route.odb`` byte for
byte as before (1,352 s). ``make eco-report`` on the final database, with
its fill, needed nothing as well.

The clock-tree and hold-buffer checks, which now read their limits from
``flow/cts.mk``, gave the release run's lines on sign-off's parasitics
(``check_clock_tree: clean`` in both modes at both corners, ``PASS hold
buffers take 1.01% of the standard-cell area, limit 8%``). With
``CLOCK_SKEW_LIMIT=0.45``, ``SHIFT_BALANCE_fast=0.04`` and
``HOLD_BUFFER_LIMIT=1`` they failed on ``clk_line`` skew (0.485 ns), the
APB domain in shift at fast (-0.046 ns) and the hold buffers (1.01%).

Open
----

- The offsets after the route differ from the functional session's
  estimates by up to 0.016 ns at slow and 0.008 ns at fast on the lanes
  (0.002 and 0.002 ns on the late lanes above). The search aims at the
  plan, not at the middle of what the limits allow, so the late lanes came
  out 4 ps over their need at fast.
- ``repair_design`` counts antenna diodes as fanout, so every repair buffers
  the nets that carry many diodes (9 buffers in 7 nets on the late lanes),
  where neither sign-off nor the stage sees a need.
- The pulse-width and period need was seen to count violators only in a
  session of its own, with a 4 ns minimum pulse width set on ``clk_line``
  (16,670 pins), not through the stage.
- ``scripts/check_skew_schedule.tcl`` states its band and offset limit
  itself; ``SKEW_BAND`` and ``OFFSET_LIMIT`` hold the same figures for the
  stage.
- ``A_CLK`` of bank 0 sits at -0.364 ns at fast against -0.41 ns of plan,
  inside the band but not improved by the swap search.
- Not judged on the ECO output here: DRC, LVS, antennas by the kit's deck,
  power, and the project's own checks but the skew schedule and the hold
  buffers.
