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
     - func and shift at slow and at fast on ``09_route.odb``, each with
       its verdict (next section)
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
     - func and shift at slow and at fast on the routed result, which
       becomes ``09_eco.odb`` only if none of them needs anything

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
corner each, on extracted routes) shows any of these:

- a skew-schedule offset more than 0.1 ns from its plan at that corner (the
  band of the schedule check),
- a hold slack below zero,
- a setup slack below zero.

Each report ends with one ``needed:`` line per need, or ``needed:
nothing``. A report without that line stops the stage. When no report needs
anything, ``09_eco.odb`` is a copy of ``09_route.odb`` and
``reports/09_eco.rpt`` says so. Otherwise the needs go to
``reports/09_eco_needs.txt`` and the repair steps run.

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

Open
----

- The offsets after the route differ from the functional session's
  estimates by up to 0.016 ns at slow and 0.008 ns at fast on the lanes.
  The search aims at the plan, not at the middle of the band.
- ``A_CLK`` of bank 0 sits at -0.364 ns at fast against -0.41 ns of plan,
  inside the band but not improved by the swap search.
- Not judged on the ECO output here: DRC, LVS, antennas by the kit's deck,
  power, and the project's own checks but the skew schedule and the hold
  buffers.
