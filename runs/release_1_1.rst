Release 1.1
===========

Release 1.1 is the flow of commit 2de4d1f with the pending list of 8f2330d,
which is empty. It is signed off: ``make signoff`` ended in SIGNOFF PASS and
every own check passed, and the release run ``signoff run --release`` ended
in SIGNOFF PASS too. Later commits add records and documents only.

Builds
------

The release build was made in steps, each stage rebuilt where its inputs
changed: the clean build of da602b2 gave the stages up to scan stitching,
the build of 449483f the clock trees, and the checkout of 2de4d1f the rest.
To show that this equals a build from nothing, a clean checkout of 8f2330d
was built again with the same thread counts. Every database from the clock
trees to ``10_final.odb`` is the same file byte for byte (sha256 of
``10_final.odb`` d802b062...). The two ``final.gds`` differ only in the
date records of the library and its cells: with those zeroed, both hash to
1bbda482... (a reading of the GDS records in a scratch script).

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make gds views THREADS=8 ROUTE_THREADS=8``, clean checkout of
       8f2330d
     - 29 min 33 s, beside a sign-off run
     - databases equal to the release build's, 0 router markers, no
       overflow
   * - ``make signoff SIGNOFF_JOBS=8 THREADS=8 SIGNOFF_FLAGS=--record`` on
       the release build, at 8f2330d
     - 27 min 33 s, 24 of them the DRC deck, beside a build
     - SIGNOFF PASS, 28 checks passed, figures written to runs/signoff.csv,
       ``SIGNOFF TARGETS PASSED``
   * - ``make check-views``
     - under 1 min
     - 29 checks, 0 failures
   * - ``signoff run signoff/gridiron_zse.toml -D flow=build/flow --release``
       on the release build
     - 9 min 9 s
     - SIGNOFF PASS, 29 checks passed, goals 2 of 2 and record 16 of 16
       within 2% of runs/signoff.csv
   * - ``make signoff SIGNOFF_JOBS=6 THREADS=6`` on the clean rebuild, at
       ab8844f, which holds the recorded figures
     - 26 min 55 s, beside other runs
     - SIGNOFF PASS, 29 checks passed, record 16 of 16 within 2% of
       runs/signoff.csv, ``SIGNOFF TARGETS PASSED``

Stage times of the clean rebuild, with 8 threads and a sign-off run beside
it:

.. list-table::
   :header-rows: 1

   * - stage
     - time, s
   * - synthesis
     - 68
   * - placement
     - 112
   * - clock trees
     - 487
   * - global route, repair in both modes, reports
     - 240
   * - detailed route, 8 threads
     - 688
   * - floorplan, scan, grid, stitching, fill, GDS
     - 37

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build
   * - setup, func, slow / typical / fast
     - 0
     - +0.820 / +2.859 / +3.177 ns
   * - hold, func, slow / typical / fast
     - 0
     - +0.164 / +0.083 / +0.019 ns
   * - setup, shift, slow
     - 0
     - +17.935 ns
   * - hold, shift, slow / typical / fast
     - 0
     - +0.164 / +0.083 / +0.033 ns
   * - clock latency, ``scan_clk`` mean at slow
     - 2.7 ns
     - 2.197 ns
   * - port skew, worst
     - 0.5 ns in func, 1.2 ns in shift
     - 0.199 ns
   * - clock slew, worst at typical
     - 150 ps
     - 107 ps
   * - capacitance, fanout, slew, port buffers
     - 0 over
     - 0
   * - DRC deck, router markers, LVS
     - clean
     - 0, 0, clean
   * - static IR drop
     - 3%
     - 0.077%
   * - power, workload run, typical
     -
     - 57.87 mW
   * - standard-cell area, placed cells
     -
     - 937,413 um2, 48,498
   * - die, utilization
     - at most 3,455,000 um2
     - 3,454,512 um2, 51.44% over the core box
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

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan on the final database
     - pass, outline, notch, core and every floorplan rule
   * - skew schedule, slow
     - pass, A_CLK -0.946 to -0.875 ns, B_CLK -0.885 to -0.863 ns, lanes
       +0.897 ns against plan -0.90 and +0.90
   * - skew schedule, fast
     - pass, A_CLK -0.388 to -0.364 ns, B_CLK -0.383 to -0.364 ns, lanes
       +0.390 to +0.391 ns against plan -0.41 and +0.41
   * - clock tree, func
     - pass, clk_line skew 0.506 ns at slow and 0.239 ns at fast, clk_ro
       0.341 and 0.153 ns, pclk 0.025 and 0.014 ns
   * - clock tree, shift
     - pass, the readout domain's mean insertion 0.153 ns before the line
       domain's at slow (at most 0.32) and 0.080 ns at fast (at most 0.12),
       the APB domain's 0.077 and 0.016 ns after it
   * - hold buffers
     - pass, 487 cells, 0.85% of the standard-cell area
   * - scan shift on the final netlist
     - pass, chains of 1,248 to 1,249 flops (0 to 5), 337 and 92 traced
       through the netlist and each flushed with 0 mismatches
   * - four-state simulation on the final netlist
     - pass, 11,900 samples with 0 unknown
   * - TopMetal2 spacing
     - pass, 60 straps, widest 4.80 um
   * - hand-off views
     - ``make check-views`` pass, 29 checks, 0 failures

What changed since release 1.0
------------------------------

* Global route repairs slew and capacitance on the routes that the detailed
  router follows, after its final route and after the antenna repair, and
  stops on any pin over its limit there (runs/grt_final_repair.rst).
* Hold is repaired once more after the repair on the final route.
* The readout base tree is set later, to 1.78 ns on the tree estimate, and
  the readout shift leg may take the lane registers to 2.7 ns on that
  estimate (runs/clock_shift.rst).

Open items
----------

* The ECO stage (``make eco``) is outside the chain to GDS, since its
  incremental route still stops on the router's DRT-1010 (runs/eco.rst). The
  release needs no post-route repair.
* Two mutants survive and are listed in runs/mutants.rst: the never-reset
  ``line_reset_sync.synced`` and the inverted test enable of one scanner's
  working-register clock gate.
* The latest unscheduled ``clk_ro`` register, a synchronizer of the base
  tree, is at 1.877 ns at slow, 0.077 ns over the plan's base figure of
  1.8 ns. The lane registers, which that figure protects, are at 2.192 ns,
  under the 2.7 ns limit (Gridiron-ZSE plan, Insertion).
