Runs
====

One row per run that decided something; its record is named in the first
column. Setup and hold are the worst slack in ns at the slow corner unless
the record says otherwise, TNS is the setup total. Overflow is global
routing's total, and DRC counts the detailed router's markers and the kit
deck's, where they ran. Area is the standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS, ns
     - TNS, ns
     - hold, ns
     - overflow
     - DRC
     - area, um2
   * - placement_abc_script (speed script)
     - 05_place, ideal clocks
     - +0.616
     - 0
     - -0.529
     -
     -
     - 757,033
   * - route_quick_tree, global route
     - 08_grt
     - +0.053
     - 0
     - -0.395
     - 0
     -
     -
   * - route_quick_tree, sign-off on GDS
     - final GDS
     - -0.762
     - -11.12
     - -1.820 (shift)
     - 0
     - 0 router, 0 deck
     - 826,000
   * - route_quick_tree, global route with repair
     - 08_grt
     - +0.057
     - 0
     - -0.352
     - 0
     -
     -
   * - route_grt_margins, no margins
     - final database, sign-off timing
     - -1.774
     - -50.89
     - +0.158
     - 0
     - 0 router
     - 917,190
   * - route_grt_margins, margins
     - final database, sign-off timing
     - -0.155
     - -0.281
     - +0.187
     - 0
     - 0 router
     -
   * - placement (SCAN_COLS 32)
     - 05_place, ideal clocks
     - +1.224
     - 0
     - -0.528
     -
     -
     - 707,376 at synthesis
   * - clock_tree
     - 07_cts, placement parasitics
     - +0.840
     - 0
     - +0.035 (fast)
     -
     -
     - 927,265
   * - signoff_first_full
     - final GDS, full sign-off
     - -0.806
     -
     - -0.548 (shift)
     - 0
     - 0 router, 0 deck
     -
   * - signoff_release (commit 07fa01e)
     - final GDS, full sign-off
     - -1.289
     - -13.51
     - -0.777 (shift), -0.101 (func)
     - 0
     - 0 router
     - 932,010
   * - route_grt_setup_margin, incremental
     - final database, sign-off timing
     - -0.952
     - -13.97
     - -0.302 (func)
     - 0
     - 0 router
     -
   * - route_grt_setup_margin, margin 1.0
     - final database, sign-off timing
     - -0.182
     - -0.564
     - -0.120 (func)
     - 0
     - 0 router
     -
   * - route_grt_setup_margin, full sign-off of the rebuilt block
     - final GDS, full sign-off
     - -0.182
     - -0.564
     - -0.758 (shift), -0.120 (func)
     - 0
     - 0 router, 0 deck
     - 932,366
   * - mutants (lane clock checks)
     - RTL, bench 12 of 12, mutants 28 of 30 and 20 of 20
     -
     -
     -
     -
     -
     -
   * - mutants (release 2.0)
     - RTL, bench 12 of 12, mutants 28 of 30 and 20 of 20, lines 652 of 652, branches 278 of 278
     -
     -
     -
     -
     -
     -
   * - checks_final_layout, own checks on the reference build
     - final database, GDS and netlist
     -
     -
     -
     -
     - 0 deck
     - 932,366
   * - checks_lane_offset, sign-off clocks with the lane offset entry
     - final database, sign-off clocks
     -
     -
     -
     -
     -
     -
   * - floorplan_fixed_outline
     - 02_floorplan, byte for byte the reference
     -
     -
     -
     -
     -
     - 707,376
   * - floorplan_port_buffers, placement
     - 05_place, ideal clocks
     - +1.027
     - 0
     - -0.515
     -
     -
     - 852,494
   * - floorplan_port_buffers, routed trial
     - final database, sign-off electrical
     - +0.872 (global route)
     - 0
     - +0.133
     - 0
     - 0 router
     - 935,020
   * - estimates, global route (fitted wire values, both corners, both modes)
     - 08_grt
     - +0.694
     - 0
     - +0.205, -0.076 at fast
     - 0
     -
     -
   * - estimates, sign-off timing
     - final database, sign-off timing
     - +0.578
     - 0
     - +0.192, +0.015 at fast, lane_d -0.014
     - 0
     - 0 router
     - 939,064
   * - clock_estimates, trial 1
     - final database, sign-off timing and clocks
     - +0.497
     - 0
     - +0.183, -0.038 at fast in shift
     - 0
     - 0 router
     -
   * - clock_estimates, trial 2
     - final database, sign-off timing and clocks
     - +0.674
     - 0
     - +0.194, -0.013 at fast in shift
     - 0
     - 0 router
     -
   * - clock_estimates, trial 3
     - final database, sign-off timing and clocks
     - +0.520
     - 0
     - +0.181, +0.019 at fast
     - 0
     - 0 router
     -
   * - clock_estimates, trial 4
     - final database, sign-off timing and clocks
     - +0.624
     - 0
     - +0.112, +0.015 at fast
     - 0
     - 0 router
     -
   * - eco, first run
     - 09_eco, final database, sign-off timing
     - +0.099
     - 0
     - -0.006 at fast
     - 0
     - 0 router, 51 open nets
     - 934,106
   * - eco, second round
     - 09_eco, incremental route stopped by DRT-1010
     -
     -
     -
     -
     -
     -
   * - integration_builds, build 1
     - final GDS, full sign-off
     - +0.581
     - 0
     - +0.145, -0.033 lane_d at fast
     - 0
     - 0 router, 0 deck
     - 942,084
   * - integration_builds, build 2
     - final GDS, full sign-off
     - +0.866
     - 0
     - +0.173, +0.001 at fast
     - 0
     - 0 router, 0 deck
     - 934,851
   * - integration_builds, build 3
     - final GDS, full sign-off
     - +0.503
     - 0
     - +0.106, -0.014 at fast
     - 0
     - 0 router, 0 deck
     - 935,630
   * - release_1_0
     - final GDS, full sign-off and release run
     - +0.752
     - 0
     - +0.160, +0.019 at fast
     - 0
     - 0 router, 0 deck
     - 936,786
   * - grt_final_repair, build of da602b2
     - final GDS, full sign-off
     - +0.719
     - 0
     - +0.140, +0.007 at fast
     - 0
     - 0 router, 0 deck
     - 937,580
   * - grt_final_repair, build of 47bbb11
     - final GDS, full sign-off
     - +0.618
     - 0
     - +0.147, +0.014 at fast
     - 0
     - 0 router, 0 deck
     - 937,618
   * - clock_shift attempt B, build of 449483f
     - final GDS, sign-off timing, clocks and electrical only
     - +0.738
     - 0
     - +0.019 at fast
     - 0
     - 0 router
     - -
   * - release_1_1
     - final GDS, full sign-off, release run, clean rebuild
     - +0.820
     - 0
     - +0.164, +0.019 at fast
     - 0
     - 0 router, 0 deck
     - 937,413
   * - clock_shift attempt C, trial 1 (lanes +1.12 ns, base 1.78 ns)
     - final GDS, sign-off timing, clocks and electrical only
     - +0.629
     - 0
     - -0.009 at fast, shift
     - 0
     - -
     - -
   * - clock_shift attempt C, trial 2 (base 2.2 ns)
     - final GDS, sign-off timing, clocks and electrical only
     - +0.678
     - 0
     - +0.031 at fast
     - 0
     - 0 router
     - 939,525
   * - eco, release 1.1 under the new lane plan
     - 09_eco, final database, sign-off timing and routing
     - +0.821
     - 0
     - +0.192, +0.063 at fast
     - 0
     - 0 router
     - 938,250
   * - spare_cells, trial build
     - final GDS, sign-off timing, equivalence, electrical, routing
     - +0.541
     - 0
     - +0.164, +0.052 at fast
     - 0
     - 0 router
     - 936,963 and 9,635 of spares
   * - eco, first release 1.2 build (57be335)
     - 09_eco stopped on needs left after the repair
     - -
     - -
     - -0.050 at fast, shift, as the stage read it
     - -
     - -
     - -
   * - clock_shift attempt C, second release 1.2 build (ba2c11a, base 2.1 ns)
     - final GDS, full sign-off and own checks
     - +0.541
     - 0
     - +0.040 at fast; shift readout mean 0.121 ns at fast against 0.12
     - 0
     - 0 router, 0 deck
     - 946,881 with the spares
   * - release_1_2
     - final GDS, full sign-off, views, release run
     - +0.556
     - 0
     - +0.009, +0.015 at fast
     - 0
     - 0 router, 0 deck
     - 948,830 with 9,635 of spares
   * - review_1_2_views, schedule and view checks on a copy of release 1.2
     - final database and views, lanes +0.511 ns at fast against a 0.48 ns need
     -
     -
     -
     -
     -
     -
   * - eco, lanes late (scratch of release 1.2, lanes +1.216 ns at slow)
     - 09_eco, lanes retuned, routed again
     - +0.554
     - 0
     - +0.181, +0.062 at fast
     - 0
     - 0 router
     -
   * - eco, long net and fanout (scratch of release 1.2, 0.321 pF, 9 loads)
     - 09_eco, buffered, routed again
     - +0.554
     - 0
     - +0.177, +0.062 at fast
     - 0
     - 0 router
     -
   * - metal_revision, revision 1 on four spare cells of release 1.2's base
     - 11_metal, 11 nets touched and 190 rerouted by sign-off's count, 0 cells added or moved
     - +0.548
     - 0
     - +0.008, +0.014 at fast
     - 0
     - 0 router
     - 948,830 with 9,635 of spares
   * - release_1_3, clean checkout of 6d5c09f
     - final GDS of the revision, full sign-off, views, release run
     - +0.548
     - 0
     - +0.008, +0.014 at fast
     - 0
     - 0 router, 0 deck
     - 948,830 with 9,635 of spares
   * - metal_eco, one pass, untyped held wires (trial before 8b32260)
     - 11_metal scratch route
     -
     -
     -
     - 0
     - 2 router
     -
   * - metal_eco, two passes, held patches missing (8b32260)
     - 11_metal, sign-off on GDS
     - +0.555
     - 0
     - +0.009
     - 0
     - 0 router, 1 deck (``M2.b``)
     - 948,830 with 9,635 of spares
   * - release_1_4, clean checkout of 59b340d
     - final GDS of base and revision, both sign-offs, views, release run
     - +0.555
     - 0
     - +0.009, +0.015 at fast
     - 0
     - 0 router, 0 deck
     - 948,830 with 9,635 of spares
   * - metal_stage, release 1.4's change with trunks and clock nets held
     - 11_metal, sign-off's frozen, goals, routing and antenna
     -
     -
     -
     - 0
     - 0 router
     -
   * - lane_data_delay, delay cell on each ``lane_d``
     - 10_final and views, sign-off's timing groups only
     - +0.803
     - 0
     - +0.036, +0.013 at fast
     - 0
     - 0 router
     - 936,929 and 9,634 of spares, from the hold-buffer check
   * - spare_cells, release 2.0 spread and gated spares
     - 08_grt, own floorplan and clock checks at 07_cts
     - +0.733
     - 0
     - +0.156, -0.010 at fast (8 endpoints)
     - -
     - -
     - 11,010 of spares
   * - spare_cells, spare fix-up at global route
     - 08_grt, own floorplan and clock checks at 08_grt
     - +0.648
     - 0
     - +0.185, -0.018 at fast in shift (2 endpoints)
     - 0
     - -
     - 11,213 of spares
   * - hold_margin, release 2.0's first routed block (d14acf4)
     - 09_eco stopped, one new sg13g2_buf_1 at 333 fF against 300
     - +0.440
     - 0
     - +0.156
     - 0
     - 0 router
     -
   * - release_2_0, clean checkout of 4997671
     - final GDS, full sign-off, views, release run
     - +0.457
     - 0
     - +0.158, +0.061 at fast
     - 0
     - 0 router, 0 deck
     - 946,184 with 11,213 of spares
   * - spare_cells, second planning, clean checkout of 2c3b08a
     - 09_eco stopped before repair, clock-pin slew 0.173 ns at typical against 0.150
     - +0.532
     - 0
     - +0.168, +0.023 at fast before repair
     - 0
     - 0 router
     - 10,190 of spares
   * - spare_cells, second planning with one spare clock gate a leaf (a7e9898), stages to stitching from 2c3b08a
     - 09_eco stopped before repair, clock-pin slew 0.182 ns at typical against 0.150
     - +0.778
     - 0
     - +0.075, +0.032 at fast before repair
     - 0
     - 0 router
     - 10,190 of spares
   * - metal_discard_flag, scratch change on release 2.0's base, not a release, first layout
     - 11_metal, sign-off of the change (fails on record alone) and own checks (floorplan fails on spare reach)
     - +0.448
     - 0
     - +0.061 at fast
     - -
     - 0 router, 0 deck
     - 946,180 with 11,213 of spares
   * - metal_discard_flag, flag from the discard net, spares chosen by reach
     - 11_metal, sign-off of the change with its record written (``SIGNOFF PASS``) and every own check passing
     - +0.331
     - 0
     - +0.061 at fast
     - -
     - 0 router, 0 deck
     - 946,184 with 11,213 of spares
   * - antenna_macros, release 2.0 rebuilt at bed3d77, GDS antenna check
     - final GDS with release 2.0's sums, strict antenna deck and diode check, both failing
     - -
     - -
     - -
     - -
     - 40 strict antenna markers on 3 nets
     - -
   * - release_2_1, clean checkout of 7677a79
     - final GDS, full sign-off with the GDS antenna check, views, release run
     - +0.841
     - 0
     - +0.164, +0.060 at fast
     - 0
     - 0 router, 0 deck, 0 strict antenna markers
     - 960,937 with 11,213 of spares
   * - release_2_2, clean checkout of ebfb00e
     - final GDS, full sign-off with the GDS antenna check, views, release run
     - +0.649
     - 0
     - +0.165, +0.055 at fast
     - 0
     - 0 router, 0 deck, 0 strict antenna markers
     - 963,612 with 11,032 of spares
