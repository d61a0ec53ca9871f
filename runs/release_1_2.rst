Release 1.2
===========

Release 1.2 is the flow of commit deb2843, built from a clean checkout with
nothing set but ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and an empty
``HOME``. ``make signoff SIGNOFF_FLAGS=--record`` ended in SIGNOFF PASS and
every own check passed, ``make check-views`` passed, and the release run
``signoff run --release`` ended in SIGNOFF PASS. The commits after deb2843 up
to daf7b8b add records and documents only.

It carries the fixes of the hand-off review (design review R24 to R29):

* the hand-off SDC written for any timer, the chain table, and the lanes
  timed as the chip sees them, in ``make views`` and ``make check-views``
  (runs/handoff_sdc.rst),
* the lane offset derived from chip-level hold at fast, +1.12 ns at slow
  and +0.515 ns at fast (Gridiron-ZSE plan, Lane offset),
* ``scan_en`` and the bypassed resets timed in shift mode, with capture
  (runs/scan_enable_timing.rst),
* ``make check-tools`` and the release's thread counts as defaults
  (runs/signoff_environment.rst),
* the post-route ECO stage between route and final (runs/eco.rst),
* the readout base tree set from what the insertion limit protects
  (runs/clock_shift.rst, attempt C),
* and 600 spare cells in ten clusters (runs/spare_cells.rst).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - result
   * - commit 57be335, clean checkout
     - stopped in the ECO stage with needs left after its repair; two faults
       of the stage, fixed in 0cd8146 (runs/eco.rst)
   * - commit ba2c11a, clean checkout, base tree at 2.1 ns
     - sign-off failed ``crossings`` in shift only (1,344 crossings from the
       false-pathed functional inputs), listed as static in 027fdf1; the
       clock-tree check failed the readout shift mean by 1 ps at fast
       (runs/clock_shift.rst)
   * - commit deb2843, clean checkout, base tree at 2.15 ns
     - release 1.2

Every step ran with ``env -i PATH=$PATH PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome11`` in front. CI (``bash
.ci/run`` with an empty ``HOME``) ran beside the last two steps on commit
53ac141 and passed in 6 min 48 s.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 56 min 26 s, of which the build to GDS 27 min and the DRC deck
       24 min
     - ``TOOLS FOUND``, the ECO stage ``nothing needed``, SIGNOFF PASS with
       28 checks passed, figures written to runs/signoff.csv, ``SIGNOFF
       TARGETS PASSED``
   * - ``make views``
     - 3 min 25 s
     - every view, the two hand-off SDC files and the chain table
   * - ``make check-views``
     - 25 s
     - 48 PASS, 0 FAIL
   * - ``signoff run signoff/gridiron_zse.toml --release -j 8``
     - 8 min 12 s
     - SIGNOFF PASS, 29 checks passed, goals 2 of 2 and record 16 of 16
       within 2% of runs/signoff.csv

Stage times of the build, 8 threads: synthesis 55 s, placement 101 s,
stitching 15 s, clock trees 386 s, global route with repair in both modes
271 s, detailed route 680 s, ECO reports 98 s, fill and GDS 11 s.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build
   * - setup, func, slow / typical / fast
     - 0
     - +0.556 / +2.796 / +3.156 ns
   * - hold, func, slow / typical / fast
     - 0
     - +0.009 / +0.012 / +0.015 ns
   * - setup, shift, slow
     - 0
     - +16.085 ns
   * - hold, shift, slow / typical / fast
     - 0
     - +0.009 / +0.012 / +0.015 ns
   * - ``lane_d`` output hold, func, fast
     - 0
     - +0.130 ns
   * - clock latency, ``scan_clk`` mean at slow
     - 2.7 ns
     - 2.188 ns
   * - port skew, worst
     - 0.5 ns in func, 1.2 ns in shift
     - 0.214 ns in func, 0.306 ns in shift
   * - clock slew, worst at typical
     - 150 ps
     - 95 ps
   * - capacitance, fanout, slew, port buffers
     - 0 over
     - 0
   * - DRC deck, router markers, LVS
     - clean
     - 0, 0, clean
   * - static IR drop
     - 3%
     - 0.092%
   * - power, workload run, typical
     -
     - 57.88 mW
   * - standard-cell area, placed cells
     -
     - 948,830 um2 with 9,635 um2 of spares, 49,232
   * - timed endpoints, exceptions
     -
     - 45,820, 25
   * - bench drain of four full memories
     - at most 82,000 ns
     - 81,920 ns
   * - gate simulations
     - every run
     - 24 of 24
   * - line and branch coverage
     - 90%
     - 99.69% and 99.28%
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 20 of 20

The worst hold in both modes at slow, +0.009 ns, is a scan path from a read
register (``bank_mux.read_address[4]``, at 1.749 ns) to a base register
(``bank_mux.word_count[29]/SCD``, at 2.348 ns) of ``clk_ro``. The later
base tree takes that margin; it is positive, so the ECO stage had nothing
to do.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tools
     - ``TOOLS FOUND: 9 tools, read_slang, klayout.db, 15 kit files``
   * - floorplan on the final database
     - pass, every floorplan rule, 600 spare cells in 10 clusters within
       163.2 um of their units, inputs tied, none in a chain or on a clock
   * - skew schedule, slow
     - pass, A_CLK -0.960 to -0.878 ns, B_CLK -0.883 to -0.876 ns, lanes
       +1.179 to +1.180 ns against plan -0.90 and +1.12, every offset
       within 1.2 ns
   * - skew schedule, fast
     - pass, A_CLK -0.393 to -0.364 ns, B_CLK -0.376 to -0.368 ns, lanes
       +0.511 ns against plan -0.41 and +0.515
   * - clock tree, func
     - pass, clk_line skew 0.485 ns at slow and 0.241 ns at fast, clk_ro
       0.443 and 0.150 ns, pclk 0.029 and 0.016 ns; latest register 2.467 ns
       (a lane register), latest unscheduled ``clk_ro`` register 2.271 ns
   * - clock tree, shift
     - pass, the readout domain's mean 0.058 ns before the line domain's at
       slow (at most 0.32) and 0.033 ns at fast (at most 0.12), the APB
       domain's 0.148 and 0.046 ns after it
   * - hold buffers
     - pass, 579 cells, 1.01% of the standard-cell area
   * - scan shift on the final netlist
     - pass, 7,919 flops in 8 chains, 70 spare flops apart
   * - four-state simulation on the final netlist
     - pass
   * - TopMetal2 spacing
     - pass, 60 straps, widest 4.80 um
   * - hand-off views
     - ``make check-views`` pass, 48 checks, among them the standalone SDC
       within 3.9 ps of sign-off at every endpoint, the chip view of
       ``lane_d`` (hold +0.955 and +0.086 ns, setup +2.859 and +4.242 ns at
       slow and fast) and the chain table

Open items
----------

* Two mutants survive and are listed in runs/mutants.rst: the never-reset
  ``line_reset_sync.synced`` and the inverted test enable of one scanner's
  working-register clock gate.
* The metal-only ECO that maps a netlist change onto the spare cells is not
  built (doc/integration.rst, Spare cells).
* The ECO stage's repair path ran on release 1.1's routed block under the
  new lane plan (runs/eco.rst); on this build it found nothing to do.
* Hold margins are thin: +0.009 ns at slow and +0.015 ns at fast, in both
  modes.
