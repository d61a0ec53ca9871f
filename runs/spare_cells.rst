Spare cells
===========

The first part of this record is release 2.0's spread of gated spares, the
second a later planning of fewer spares that did not reach sign-off. The
rest records the ten clusters of releases 1.1 to 1.4 that release 2.0
replaces.

The same planning placed 673 spares of 11,213.0 um2 in release 2.1 and 662
spares of 11,031.6 um2 in 77 clusters in release 2.2, whose placement
differs (runs/release_2_2.rst).

Release 2.0: spread and gated spares
------------------------------------

Release 1.4's ten clusters sat beside their units, so a change could meet
spares up to 340 um from its logic, and no spare flop could be used: each
had ``CLK`` tied low, and a clock on it would have been a new sink. We
replaced them with clusters spread over the core, each spare flop behind a
spare clock gate on a leaf of its domain's tree (Gridiron-ZSE plan, Spare
cells). The build ran in build/flow with ``THREADS=4 ROUTE_THREADS=4``.
Stages 01 to 04 were taken unchanged from release 1.4's build, whose stamps
they match.

Cells and area
~~~~~~~~~~~~~~

The placement stage planned over 35,668 logic cells at global placement
(``build/flow/logs/05_place.log``)::

  spare sites: 58 on the checkerboard of 180 um, 20 added for logic out of reach
  spare flop groups of domain line: 39 over 33743 cells
  spare flop groups of domain readout: 14 over 1426 cells
  spare flop groups of domain apb: 3 over 424 cells
  spare cells: 667, 11009.8 um2

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - um2
   * - sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2, sg13g2_mux2_2, sg13g2_buf_2
     - 78 each
     - 4,528.7
   * - sg13g2_slgcp_1 and sg13g2_sdfrbpq_1 (line 39, readout 14, apb 3)
     - 56 each
     - 5,283.5
   * - sg13g2_tielo
     - 165
     - 1,197.5
   * - total
     - 667
     - 11,009.8

Release 1.2's spares, from its settings, are ten clusters of ten inv_2, ten
nand2_2, ten nor2_2, four mux2_2, six buf_2, seven sdfrbpq_1 and 13 tielo,
963.4 um2 each and 9,634.5 um2 in all, as its database also gives. Release
2.0's take 14.3% more, over the 10% we aimed at. Most of the rise is the 20
clusters added where the checkerboard's clusters had to move off the macros
(1,452 um2), and the tie cells, two for each cluster, since a cluster's
nine gate inputs are one more than a tie may drive.

Reach
~~~~~

The floorplan check on the placed and on the tree stage's database, worst
Manhattan distance from a logic cell to the nearest unused spare, in um:

.. list-table::
   :header-rows: 1

   * - spare
     - limit
     - 05_place
     - 07_cts
   * - inverter
     - 200
     - 190.8
     - 190.1
   * - nand2
     - 200
     - 183.1
     - 183.1
   * - nor2
     - 200
     - 184.5
     - 185.9
   * - mux2
     - 200
     - 186.3
     - 186.3
   * - buffer
     - 200
     - 193.0
     - 193.0
   * - line flop
     - 300
     - 281.2
     - 281.2
   * - readout flop
     - 300
     - 263.5
     - 263.5
   * - apb flop
     - 300
     - 257.0
     - 257.0

On the tree stage's database the check ends::

  PASS  spare_cells            78 clusters, 667 cells, 11009.8 um2 (1.18% of the 931056 um2 of logic cells)
  PASS  spare_reach            worst in um over 37580 logic cells (1267 in no domain): inverter 190.1, nand2 183.1, nor2 185.9, mux2 186.3, buffer 193.0, line_flop 281.2, readout_flop 263.5, apb_flop 257.0
  PASS  spare_ties             every input of the unused spares tied in its cluster or on its clock, at most 8 pins a tie, outputs open
  PASS  spare_used             no spare used (USED_SPARES unset), 2375 clock-tree nets
  FLOORPLAN CHECK PASSED

Logic cells are counted as the plan defines them, 37,075 on the placed
database. The 1,263 cells in no domain are almost all the ``scan_en``
buffers that electrical repair adds, which feed only scan pins. They are
held to the gate limit and not to a flop's.

Clock checks
~~~~~~~~~~~~

``make check-clock-tree check-skew-schedule CLOCK_CHECK_DB=build/flow/07_cts.odb``
passes in both modes at both corners, on the tree stage's wire estimate.
Each run begins::

  PASS func slow 56 spare flops behind 56 spare clock gates, 0 gates enabled
  PASS slow 56 spare flops behind 56 spare clock gates, none on a scheduled branch

.. list-table::
   :header-rows: 1

   * - figure, slow
     - limit
     - release 2.0
   * - ``clk_line`` insertion, skew, ns
     - 2.7, 0.6
     - 2.552, 0.479
   * - ``clk_ro`` insertion, skew, ns
     - 2.7, 0.6
     - 2.573, 0.379
   * - ``pclk`` insertion, skew, ns
     - 2.7, 0.6
     - 1.017, 0.026
   * - shift, readout and APB mean from the line domain's, ns
     - 0.32
     - 0.189, -0.007
   * - shift at fast, readout and APB, ns
     - 0.12
     - 0.118, 0.036

The first tree build hung the ``clk_line`` spare clock gates on the gate
tree beside the functional clock gates. That tree then spanned the core,
and the gated registers came 0.3 ns later::

  FAIL func slow clk_line  skew 0.716 ns over 7490 unscheduled pins, 1.970 to 2.685 ns (banks[0].bank.writer.next_word[4]$_DFFE_PN0P_/CLK to banks[2].bank.segment[4].scanner.fifo[0][8]$_DFF_P_/CLK), limit 0.6
  FAIL shift slow scan_clk  insertion at most 2.747 ns (banks[2].bank.segment[4].scanner.fifo[0][8]$_DFF_P_/CLK), limit 2.7
  FAIL shift fast readout  mean 0.124 ns from the line domain's, at most 0.12

They now hang on the register tree, where the tree builder gives them a
branch of their own (``line_register_root_net`` for macros has 39 sinks),
as it does for the 14 readout ones on the base tree.

Timing against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ns, func mode, on the tree stage's databases with placement
parasitics (``flow/cts_timing.tcl`` on each, one corner a session):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4 setup, hold
     - release 2.0 setup, hold
   * - ``clk_line``, slow
     - +0.438, +0.166
     - +0.264, +0.225
   * - ``clk_ro``, slow
     - +2.059, +0.253
     - +2.187, +0.078
   * - ``clk_line``, fast
     - +3.084, +0.019
     - +3.018, -0.069 (59 endpoints)
   * - ``clk_ro``, fast
     - +3.833, +0.061
     - +3.850, +0.028

Release 2.0 leaves 59 hold misses at fast after the tree stage, down to
-0.069 ns, on bank 1 and bank 3 frame writer paths (for example
``banks[3].bank.writer.write_data[29]`` to ``data_stage[29]``). Its hold
repair, with both corners in one session, inserted 497 buffers against
release 1.4's 347 and ended as both do::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The global-route stage repairs hold again. We have not shown whether the
changed trees or the placement with spares moved these paths.

``make THREADS=4 ROUTE_THREADS=4 build/flow/08_grt.odb`` took 312 s. Worst
slack in ns on the global routes, func mode, from the stage's reports
(``reports/08_grt_timing_*.rpt``):

.. list-table::
   :header-rows: 1

   * - group
     - release 1.4 setup, hold
     - release 2.0 setup, hold
   * - ``clk_line``, slow
     - +0.800, +0.195
     - +0.733, +0.156
   * - ``clk_ro``, slow
     - +1.433, +0.141
     - +1.395, +0.199
   * - ``clk_line``, fast
     - +3.136, +0.002
     - +3.143, -0.010 (8 endpoints, -0.047 TNS)
   * - ``clk_ro``, fast
     - +4.208, +0.031
     - +4.193, +0.038
   * - ``scan_clk`` in shift, fast
     - +18.313, +0.002
     - +18.297, -0.010 (8 endpoints)

Eight hold misses of up to 10 ps stay at fast, the worst from
``banks[1].bank.writer.data_stage[15]`` to ``carry_halfword[3]``, on the
same writer paths as after the tree. Detailed routing and the post-route
ECO stage, which repair hold again, were not run.

The floorplan check failed on the global-route database of that build.
Repair at global route adds repeaters on long wires, and two of them lay
beyond reach::

  FAIL  spare_reach            6 faults, first 1 of 37959 logic cells lie beyond 200.0 um of an unused inverter, worst 221.5 um from wire19511 to spare_tile5_inverter_0

``wire19511`` stood at (678.2, 26.5) um in the readout strip, 221.5 um from
the nearest spare gates and up to 5 um over the limit for the other four
kinds, and ``wire19430`` at (1,739.0, 400.7) um, right of bank 3's macros,
358.7 um from the nearest readout flop. The sites are planned on the placed
logic and cannot see these repeaters. The fix-up below closes this.

Fix-up at global route
~~~~~~~~~~~~~~~~~~~~~~

The global-route stage now ends with a spare fix-up in its shift session,
after the repair on the antenna routes and before the last antenna repair
(Gridiron-ZSE plan, Spare cells). It finds every logic cell beyond 200 um
of a spare of some gate kind, or beyond 300 um of a spare flop of one of its
domains, and adds clusters with the placement stage's own procedures, now
in ``flow/spare_sites.tcl``: a gate cluster at the free spot nearest the
farthest such cell, and for a domain a flop group in a cluster of its own.
The new clock gate's ``CLK`` joins the nearest leaf net of its domain with
fewer than eight loads. The cells are legalized, supplied and routed in one
incremental global route, and the stage stops if a spare clock gate then
fails the spare clock rules of ``scripts/spare_clocks.tcl``.

The spares build's stamps no longer matched: the merged branches had
changed the RTL and the tree stage (the lane data delay cells, which
``flow/grt.tcl`` now requires). ``make grt THREADS=4`` therefore rebuilt
every stage from synthesis (placement 139 s, tree 675 s, global route
288 s). Placement planned 77 clusters, 58 on the checkerboard and 19
added, with 39 line, 15 readout and 3 APB flop groups, 663 cells. The
shift session printed (``build/flow/logs/08_grt_shift.log``)::

  spare cluster tile77    7 cells at (680.0, 30.4) um, gates, flops of no domain
  spare clock gate of domain readout on clknet_leaf_41_readout_register_root_net_regs, 242.3 um from its nearest cell
  spare cluster tile78    3 cells at (677.9, 42.6) um, no gates, flops of readout
  spare fix-up: 10 cells in 1 gate clusters and 1 flop groups
  spare cells: 673, 11213.0 um2

The gate cluster holds the five gates and two tie cells, 72.6 um2, and the
flop group a clock gate, a flop and a tie cell, 101.6 um2. Legalization
after the fix-up moved cells by 5.7 um in all, at most 1.2 um. The stage
ended with 0 antenna violations and no pin over its capacitance or slew
limit.

To see what the fix-up served, we ran the shift session once more from the
same func-session database with the fix-up left out (``build/nofixup``,
a scratch copy of ``flow/grt.tcl``). There one repeater in the readout strip,
``wire19360``, lay beyond reach of all five gate kinds and of the readout
flops, and both new clusters stand beside it. Worst distance in um:

.. list-table::
   :header-rows: 1

   * - spare
     - limit
     - 08_grt without the fix-up
     - 08_grt
   * - inverter
     - 200
     - 223.6
     - 191.1
   * - nand2
     - 200
     - 221.2
     - 188.7
   * - nor2
     - 200
     - 217.8
     - 188.5
   * - mux2
     - 200
     - 213.2
     - 185.9
   * - buffer
     - 200
     - 207.0
     - 192.7
   * - line flop
     - 300
     - 261.4
     - 261.4
   * - readout flop
     - 300
     - 343.0
     - 293.8
   * - apb flop
     - 300
     - 271.0
     - 271.0

``make check-floorplan-grt`` on the stage's output::

  PASS  spare_cells            79 clusters, 673 cells, 11213.0 um2 (1.20% of the 937130 um2 of logic cells)
  PASS  spare_reach            worst in um over 37756 logic cells (1282 in no domain): inverter 191.1, nand2 188.7, nor2 188.5, mux2 185.9, buffer 192.7, line_flop 261.4, readout_flop 293.8, apb_flop 271.0
  PASS  spare_ties             every input of the unused spares tied in its cluster or on its clock, at most 8 pins a tie, outputs open
  PASS  spare_used             no spare used (USED_SPARES unset), 2383 clock-tree nets
  FLOORPLAN CHECK PASSED

Every other check of the floorplan check passed as well.
``make check-clock-tree check-skew-schedule CLOCK_CHECK_DB=build/flow/08_grt.odb``
passed in both modes at both corners, every run with ``58 spare flops
behind 58 spare clock gates``, and the schedule check with ``none on a
scheduled branch``.

.. list-table::
   :header-rows: 1

   * - figure, slow
     - limit
     - with the fix-up
   * - ``clk_line`` insertion, skew, ns
     - 2.7, 0.6
     - 2.538, 0.407
   * - ``clk_ro`` insertion, skew, ns
     - 2.7, 0.6
     - 2.371, 0.378
   * - ``pclk`` insertion, skew, ns
     - 2.7, 0.6
     - 0.831, 0.018
   * - shift, readout and APB mean from the line domain's, ns
     - 0.32
     - 0.044, -0.014
   * - shift at fast, readout and APB, ns
     - 0.12
     - 0.067, 0.018

Worst slack in ns on the global routes, from the stage's reports
(``reports/08_grt_timing_*.rpt``), against the spares build:

.. list-table::
   :header-rows: 1

   * - group
     - spares build setup, hold
     - without the fix-up setup, hold
     - with the fix-up setup, hold
   * - ``clk_line``, slow
     - +0.733, +0.156
     - +0.648, +0.231
     - +0.648, +0.231
   * - ``clk_ro``, slow
     - +1.395, +0.199
     - +1.307, +0.185
     - +1.307, +0.185
   * - ``clk_line``, fast
     - +3.143, -0.010 (8 endpoints)
     - +2.907, -0.002 (1 endpoint)
     - +2.907, -0.002 (1 endpoint)
   * - ``clk_ro``, fast
     - +4.193, +0.038
     - +3.859, +0.039
     - +3.859, +0.039
   * - ``scan_clk`` in shift, slow
     - +15.278, +0.156
     - +15.744, +0.185
     - +15.744, +0.185
   * - ``scan_clk`` in shift, fast
     - +18.297, -0.010 (8 endpoints)
     - +17.964, -0.018 (2 endpoints)
     - +17.964, -0.018 (2 endpoints)

The fix-up changes no figure, to the ps. The differences from the spares
build come from the RTL and tree-stage changes merged since. Two paths
miss hold at fast: ``apb_front.line_request`` to
``apb_regs.apb_request_sync.first_stage`` in shift (-0.018 ns), and
``banks[0].bank.writer.data_stage[7]`` to ``closed_frame_number[9]`` in
both modes (-0.002 ns). Detailed routing and the post-route ECO stage,
which repair hold again, were not run.

The first build of the fix-up joined the readout clock gate to
``clock_pin_split_0_net``, a twin buffer that drives one register at
(600, 650) um, 697.5 um away. The nearer readout leaves were passed over
because the tree builder's dummy loads (``clkload7`` on
``clknet_leaf_41``) counted as clock-tree buffers. A dummy load drives no
net, so it now counts as a sink, and the clock gate joins
``clknet_leaf_41`` at 242.3 um. Reach and timing were the same in both
builds.

Placement in this build ran on the new RTL, so its 77 clusters cannot be
set against the spares build's 78. To check the split of
``flow/spares.tcl``, we stripped the spares from this build's placed
database and ran the earlier and the split script on it, each in a scratch
session. Both made the same 633 cells in 72 clusters, with the same names,
places and nets.

Open after the fix-up:

* Detailed routing and the post-route ECO stage can still add repeaters,
  and no fix-up follows them. ``make check-floorplan-final`` judges the
  final database.
* The new readout clock gate sits 242 um from the nearest cell of its leaf,
  so its clock wire is longer than a planned group's. It loads a leaf of
  six sinks, and the clock checks above pass with it.

Checks seen failing
~~~~~~~~~~~~~~~~~~~

* ``make check-floorplan-grt FLOORPLAN_GRT_DB=...`` on the spares build's
  global-route database, which has no fix-up, failed on the repeater in the
  readout strip for all five gate kinds::

    FAIL  spare_reach            6 faults, first 1 of 37959 logic cells lie beyond 200.0 um of an unused inverter, worst 221.5 um from wire19511 to spare_tile5_inverter_0
    FLOORPLAN CHECK FAILED: 1

* ``tests/cases/spare_gate_on_branch.tcl`` writes a scratch copy of the
  fix-up build's global-route database with ``spare_tile78_readout_icg_0/CLK``
  moved onto ``readout_read_root_net``, the read registers' scheduled
  branch. ``make check-skew-schedule`` on the copy printed at both corners::

    FAIL slow spare clock: spare_tile78_readout_icg_0/CLK is behind readout_read_root, a trunk or scheduled branch

  This is the upstream walk that the fix-up uses to keep its clock gates
  off such branches.
* ``SPARE_REACH_LIMIT=10 make check-floorplan`` on the placed database::

    FAIL  spare_reach            8 faults, first 36784 of 37075 logic cells lie beyond 10.0 um of an unused inverter, worst 190.8 um from apb_regs.bank_counter\[1\].index\[1\].counter.value\[4\]$_DFFE_PN0P_ to spare_tile4_inverter_0

* ``tests/cases/spare_ungated_flop.tcl`` writes a scratch copy of the tree
  stage's database (``SPARE_CASE_INPUT``, ``SPARE_CASE_OUTPUT``) with
  ``spare_tile74_line_flop_0/CLK`` moved onto the clock net of its own clock
  gate's ``CLK``, an ungated ``clk_line`` leaf. On the final tree build the
  clock tree check in func at slow and the skew-schedule check at slow
  printed::

    FAIL func slow spare clock: spare_tile74_line_flop_0/CLK is on clknet_leaf_0_line_register_root_net, not on a spare clock gate's output
    FAIL func slow spare_tile74_line_flop_0/CLK: a spare flop behind a disabled clock gate reached by clk_line
    FAIL slow spare clock: spare_tile74_line_flop_0/CLK is on clknet_leaf_0_line_register_root_net, not on a spare clock gate's output

  and the floorplan check, on the same change to the first tree build::

    FAIL  spare_ties             1 faults, first unused spare_tile74_line_flop_0/CLK is on clknet_5_4__leaf_line_gate_root_net, not on spare_tile74_line_clock held dont_touch


We saw the placement stage fail twice on the way:

* Every spare inverter and buffer had its input open. A list comprehension
  in the tie proc reused the loop's variable, so the first pin of each tie
  was never connected. The floorplan check found it::

    FAIL  spare_ties             154 faults, first unused spare_tile0_inverter_0/A is open, not tied by a tie cell of tile0

* With the sites planned before the port buffers existed and 20 um of margin
  on the flops, two port buffers and then one readout cell lay beyond reach::

    FAIL  spare_reach            1 faults, first 1 of 1433 logic cells lie beyond 300.0 um of an unused readout_flop, worst 308.2 um from _57078_ to spare_tile58_readout_flop_0

  The sites are now planned after the port buffers, and the flops with 35 um
  of margin (``SPARE_FLOP_MARGIN``).

In the first tree build the spare clock gates of ``clk_ro`` joined the
readout base tree, where the tree builder gave them a branch of their own,
and the base's tuning took their arrival for a register's. The tuning now
leaves them out.

Release 2.0: a second planning, not released
--------------------------------------------

The first build of release 2.0 planned 663 spare cells of 11,038.8 um2 at
placement (``05_place.log`` of the build of 4997671) and ended with 673
cells of 11,213.0 um2, 16.4% over release 1.2's 9,634.5 um2. Most of the
area was flop groups: every group stood in a gate cluster, and the cover of
each domain, chosen from the 77 gate sites alone, took 39 groups for the
line domain, 15 for readout and 3 for APB. The gate sites stood on a
checkerboard fixed at the core's corner, and 19 of them were added for
logic that the moved checkerboard points left out of reach.

We planned the spares a second way on the same RTL, in three steps (commit
aa0b0ca), and built it twice. Neither build reached sign-off, so release 2.0
keeps the first build's spares, and the base's files at the head of main
are again those of commit 4997671 (commit 94276a1).

* Each domain's flop groups stand on a checkerboard of their own, of
  265 um pitch, in clusters without gates, each with one tie cell.
* Each checkerboard takes the offset, on a grid of a quarter pitch, that
  needs the fewest clusters for a sample of about 4,000 of its cells. A
  trial moves a point off a macro or the notch by the shortest step that
  clears it, which is quicker than the free-spot search that places the
  chosen plan.
* A cluster whose cells all lie within the planned reach of other clusters
  is dropped, latest first.

Trials
~~~~~~

``scripts/spare_trial.tcl`` takes a placed database, removes its spares and
plans them again with ``flow/spares.tcl`` as the checkout holds it. We ran
it on the first build's placed database with the planning of commit
aa0b0ca, and with that planning's offset grid and sample changed as each
row below gives::

  TRIAL_DB=.../build/flow/05_place.odb openroad -no_init -no_splash -exit scripts/spare_trial.tcl

The planned logic there is the legalized logic, not the globally placed
logic that the placement stage plans over, so a trial's figures differ a
little from a build's. Variants of the offset search on that database,
each with the same checkerboards and drops:

.. list-table::
   :header-rows: 1

   * - offset grid, sample
     - spare cells
     - um2
     - planning time
   * - sixth of a pitch, every eighth cell, full free-spot search in trials
     - 617
     - 9,710.7
     - 657 s
   * - sixth of a pitch, every eighth cell
     - 617
     - 9,710.7
     - 226 s
   * - quarter pitch, every 32nd cell
     - 626
     - 10,015.5
     - 42 s
   * - sixth of a pitch, about 2,000 cells
     - 625
     - 9,652.6
     - 161 s
   * - quarter pitch, about 4,000 cells (chosen)
     - 606
     - 9,667.1
     - 144 s

Two of the rows ran side by side with other jobs, so the times compare only
roughly. The chosen variant prints::

  spare sites: 66 on the checkerboard of 180 um at offset (135.0, 135.0) um, 11 added for logic out of reach, 3 dropped
  spare flop groups of domain line: 33 over 33575 cells, on the checkerboard of 265 um at offset (463.0, 66.0) um, 4 added, 1 dropped
  spare flop groups of domain readout: 12 over 1422 cells, on the checkerboard of 265 um at offset (66.0, 66.0) um, 0 added, 4 dropped
  spare flop groups of domain apb: 3 over 430 cells, on the checkerboard of 265 um at offset (0.0, 0.0) um, 1 added, 2 dropped
  spare trial: 606 cells, 9667.1 um2, planned in 144 s

The search adds about two minutes to the placement stage, which took 292 s
in the clean build of 2c3b08a against 180 s in release 2.0's first build.

The stitched block
~~~~~~~~~~~~~~~~~~

The clean build of commit 5696007, which carries the second planning and a
fix of the clock-tree check, planned 612 cells of 9,870.3 um2. We stopped it
in the clock-tree stage, since ``make check-floorplan`` on a copy of its
stitched block failed::

  FAIL  spare_reach            5 faults, first 1 of 36902 logic cells lie beyond 200.0 um of an unused inverter, worst 263.0 um from scan_en_1_990_buffer to spare_tile7_inverter_0

The scan stage put each scan-enable buffer at the centre of its eight
loads, and this one, whose loads lay far apart, fell at (666.7, 124.7) um,
in the channel below the lowest macro row, where no logic stood when the
spares were planned. The old plan reached it by chance. We tried two
fixes, each through ``make flow-place``:

* Gate clusters planned over a 20 um grid of the free core as well as the
  logic (5,001 points): the check passed, but with 75 gate clusters and
  675 cells of 10,523.5 um2, 9.2% over release 1.2's.
* Each scan-enable buffer at the load nearest its loads' centre, so that it
  stands beside logic that the plan covers (commit 2c3b08a): the check
  passed with 612 cells of 9,870.3 um2, worst reach 190.4 um to a spare
  buffer and 270.7 um to a spare line flop. We kept this one.

The post-route ECO
~~~~~~~~~~~~~~~~~~

The clean build of 2c3b08a, under ``env -i`` with ``make signoff
SIGNOFF_FLAGS=--record``, planned the same 612 cells. The global-route
fix-up added 3 gate clusters and 1 flop group (``spare fix-up: 24 cells in 3
gate clusters and 1 flop groups``, ``spare cells: 636, 10189.7 um2`` in
``08_grt_shift.log``), 5.8% over release 1.2's area. The post-route ECO then
stopped the build after 2,983 s::

  eco: needs that no step of the stage repairs
  needed: func typical clock-pin slew 0.173 ns at banks[0].bank.read_select_data$_DFFE_PP_/CLK, 1 pins over 0.150 ns
  needed: shift typical clock-pin slew 0.173 ns at banks[0].bank.read_select_data$_DFFE_PP_/CLK, 1 pins over 0.150 ns

The register's clock net in ``09_route.odb`` is ``clock_pin_split_0_net``,
driven by an sg13g2_buf_8 at (611.0, 657.7) um, and it also carries the
``CLK`` of five spare readout clock gates: ``spare_tile103`` at (20.6,
275.9) um, ``spare_tile104``, ``spare_tile107``, ``spare_tile111`` and
``spare_tile119``. The tree stage hangs each spare clock gate on the nearest
leaf net of its domain with fewer than eight loads. The readout domain has
few leaves and they lie near the banks' read logic, while its 1,422 logic
cells spread over the core, so standalone readout flop groups placed for
reach stand up to 653 um from their leaf (``07_cts.log``: ``spare clock
gate of domain readout on clknet_leaf_4_readout_register_root_net, 652.8
um from its nearest cell``, against at most 512.1 um in the first build).
The first build already had four such gates on this net and a clock slew of
118 ps.

The tree stage measured a leaf net's distance from any of its cells, the
spare clock gates already on it included, so far gates chained onto one
net. A fourth build (commit a7e9898) took the stages to stitching from the
build of 2c3b08a, whose inputs they match, and hung each spare clock gate
on a leaf net that clocks no other, measured from the net's driver and
registers alone. The chaining went, but the far gates then joined leaves
of their own from farther away (``spare clock gate of domain readout on
clknet_leaf_8_readout_register_root_net, 976.4 um from its nearest cell``),
and the post-route ECO stopped again after 2,822 s::

  needed: func typical clock-pin slew 0.182 ns at banks[3].bank.read_select_data$_DFFE_PP_/CLK, 1 pins over 0.150 ns

That register's net ``clknet_3_7__leaf_readout_register_root_net`` is
driven by an sg13g2_buf_8 at (1060.3, 279.7) um and clocks one spare gate,
``spare_tile110_readout_icg_0`` at (1415.0, 650.2) um, 725 um away. One far
gate on a register's leaf is enough to break the clock-pin slew.

Four attempts at the area have now been made: the first build's plan, the
second planning with the scan-enable buffers at the centre of their loads,
the same with the buffers at their nearest load, and the same with one
spare gate a leaf. The best area that signed off is the first build's
11,213.0 um2. What limits a smaller area is the readout domain: its 1,422
logic cells spread over the core while its clock leaves lie by the banks'
read logic, so fewer readout flop groups stand farther from the leaves,
and a gate's wire slows the leaf's register. A next all-layer release can
take the second planning if each far spare clock gate gets a clock buffer
of its own at the leaf, or if the readout flop groups are planned within a
few hundred um of a readout register.


The rest of this record is the earlier design.

Releases 1.1 to 1.4
-------------------

We added a set of spare cells for later metal-only changes. There are 600
cells in ten clusters of 60, one beside each bank's front end (capture,
scanners and merger), one beside each bank's frame writer, one in the
readout strip and one with the APB logic at the left edge. The build was
run from placement to GDS with ``THREADS=4 ROUTE_THREADS=4``, and stages 01
to 04 were taken unchanged from the release build.

Cells
~~~~~

Each cluster holds the same cells, set by ``SPARE_CELLS`` in the PLACEMENT
section of ``flow/settings.mk``.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - count
     - um2 each
   * - inverter
     - sg13g2_inv_2
     - 10
     - 7.26
   * - nand2
     - sg13g2_nand2_2
     - 10
     - 10.89
   * - nor2
     - sg13g2_nor2_2
     - 10
     - 10.89
   * - mux2
     - sg13g2_mux2_2
     - 4
     - 19.96
   * - buffer
     - sg13g2_buf_2
     - 6
     - 9.07
   * - flop
     - sg13g2_sdfrbpq_1
     - 7
     - 63.50
   * - tie
     - sg13g2_tielo
     - 13
     - 7.26

The gates are drive 2. A spare lies up to 160 um from the logic that it
serves, so a change can add a few hundred um of wire. At 50 fF and 0.1 ns of
input slew at the slow corner the kit's tables give 0.17 ns of output slew
for inv_2 against 0.32 ns for inv_1, 0.26 against 0.47 ns for nand2 and 0.34
against 0.65 ns for nor2. The input capacitance of about 5.3 fF is still
small. The flop is sg13g2_sdfrbpq_1, the scan flop that the netlist's flops
are replaced by. No metal-only change can use a spare flop, since its
``CLK`` and ``RESET_B`` are tied and the checks fail a spare flop on a clock
tree (Gridiron-ZSE integration, Spare cells).

Names are ``spare_<cluster>_<kind>_<n>``, for example
``spare_bank2_writer_nand2_3``, and each tie cell drives the net
``spare_<cluster>_tie_<n>_net``. Every input is tied low by a tie cell of its
own cluster, at most eight pins a tie. The flop's ``CLK`` and ``RESET_B`` are
tied as well, so the flop is held in reset and no clock reaches it. Outputs
are open. Gates, tie cells and tie nets are dont_touch. The flops are not,
because the tree builder stops on a dont_touch flop (ODB-0370).

Flow
~~~~

``flow/spares.tcl`` is sourced by ``flow/place.tcl`` after global placement.
For each cluster it takes the centroid of the instances under the unit's
names (``SPARE_CLUSTERS``) and looks for the nearest spot, on a 5 um grid,
where a box of seven times the cluster's cell area (``SPARE_DENSITY`` of
0.15) lies inside the L-shaped core, 10 um clear of every macro, with its
far corner within ``SPARE_REACH`` of the centroid. The box is twice as wide
as tall, or four times in a macro channel. The cells are spread over every
other row of the box with even gaps, each tie just ahead of the pins it
drives, and are legalized with the rest by ``detailed_placement``. The
stage writes ``build/flow/reports/05_spares.txt``.

``flow/stitch.tcl`` leaves the spare flops out of the chains. The report
step after placement and the clock tree check skip the spare flops' clock
pins, which OpenSTA lists as unclocked.

Problems met
~~~~~~~~~~~~

* odb refuses a connection to a dont_touch cell or net::

    [ERROR ODB-0369] Attempt to connect iterm of dont_touch instance spare_bank0_front_tie_0

  The cells are now connected first and made dont_touch last.

* ``global_connect`` skips dont_touch cells, which left the spares' supply
  pins open after placement::

    [WARNING ODB-0383] spare_apb_tie_12 is marked do not touch and will be skipped in global connections.

  ``flow/spares.tcl`` now runs ``global_connect`` before it sets dont_touch.
  Every later ``global_connect`` still prints this warning for each of the
  530 dont_touch spares.

* Bank 0's frame writer has its centroid over the lower macro. A box twice
  as wide as tall does not fit the 71 um channel with its clearance, so the
  writer clusters take a box four times as wide.

* Bank 3's front end has its centroid over the notch, at (1,367, 1,170) um.
  Its cluster lies below the notch, with its farthest cell 163 um from the
  centroid, so ``SPARE_REACH`` is 200 um.

* The placement timing step stopped on the spare flops (``check_setup: 70
  findings, first There are 70 unclocked register/latch pins.
  spare_apb_flop_0/CLK``), and the clock tree check on the tree stage's
  database failed 70 times with ``spare_apb_flop_6/CLK: reached by 0
  clocks``. Both now skip a spare flop's clock pin.

Checks
~~~~~~

``scripts/check_floorplan.tcl`` counts the spares apart from the logic
cells and the scan flops, and adds three checks. ``spare_cells`` compares
each cluster's cells by kind and master with ``SPARE_CELLS``.
``spare_places`` holds every cell within ``SPARE_REACH`` of its unit's
centroid, found again from the checked database. ``spare_ties`` wants every
input tied by a tie cell of its own cluster, at most eight pins a tie, no
input traced back to a clock port, every output open, and dont_touch as
above. A spare found in a chain fails ``scan_chains``. We saw each check fail
on a copy of the stitched database:

.. list-table::
   :header-rows: 1

   * - change to the copy
     - verdict
   * - ``spare_bank1_writer_nand2_3`` moved 1 mm, ``spare_apb_inverter_0``
       removed, a spare flop's ``CLK`` on a ``clk_line`` leaf net
     - ``FAIL spare_cells 1 faults, first apb has 9 inverter (sg13g2_inv_2), not 10 sg13g2_inv_2``,
       ``FAIL spare_places 1 faults, first bank1_writer reaches 747.8 um from its unit's centroid``,
       ``FAIL spare_ties 4 faults``
   * - only the flop's ``CLK`` on the leaf net
     - ``FAIL spare_ties 1 faults, first spare_readout_flop_2/CLK is not tied by a tie cell of readout``
   * - ``spare_apb_flop_0`` spliced into chain 7
     - ``FAIL scan_chains 5 faults, first chain 7 takes spare spare_apb_flop_0``

``scripts/check_hold_buffers.tcl`` leaves the spares out of the
standard-cell area that it divides by, ``scripts/check_scan_shift.py`` out of
the flops that must be on a chain, and ``scripts/handoff_figures.py``
prints the clusters and subtracts the spare flops from sign-off's register
count.

Results
~~~~~~~

The final check (``build/flow/logs/check_floorplan_final.log``) gives the
clusters on the routed block. Every spare is still there with its master
and ties, so no repair step removed, resized or buffered one.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells
     - um2
     - lower left, um
     - upper right, um
     - farthest from its unit, um
   * - bank0_front
     - 60
     - 963.4
     - (128.6, 1,209.6)
     - (233.3, 1,266.3)
     - 58.8
   * - bank0_writer
     - 60
     - 963.4
     - (317.8, 646.4)
     - (467.0, 688.0)
     - 82.3
   * - bank1_front
     - 60
     - 963.4
     - (510.7, 1,262.5)
     - (615.8, 1,319.2)
     - 57.4
   * - bank1_writer
     - 60
     - 963.4
     - (476.2, 279.7)
     - (627.4, 317.5)
     - 77.6
   * - bank2_front
     - 60
     - 963.4
     - (956.6, 1,047.1)
     - (1,064.2, 1,100.0)
     - 59.4
   * - bank2_writer
     - 60
     - 963.4
     - (1,201.9, 646.4)
     - (1,354.6, 684.2)
     - 76.4
   * - bank3_front
     - 60
     - 963.4
     - (1,310.4, 1,013.0)
     - (1,421.3, 1,069.7)
     - 163.2
   * - bank3_writer
     - 60
     - 963.4
     - (1,331.5, 287.3)
     - (1,481.8, 325.1)
     - 78.5
   * - readout
     - 60
     - 963.4
     - (1,036.8, 56.7)
     - (1,141.4, 113.4)
     - 66.5
   * - apb
     - 60
     - 963.4
     - (49.4, 415.8)
     - (156.0, 468.7)
     - 57.6

The spares take 9,634.5 um2, 1.03% of the 936,963 um2 of logic cells on
the routed block. This build also carries the shift-mode constraints and the
lane offset that followed release 1.1, so it differs from that release in
more than the spares. Sign-off (``signoff run ... --only
design,equiv,timing,electrical,routing``, ``build/signoff/h3``) passed every
check but ``sdc``, whose one failing item (``input_delay/shift`` on the
three reset ports) fails in the same way on release 1.1's stitched database
under the same constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - with spares
   * - logic cells, um2
     - 937,413
     - 936,963
   * - spare cells, um2
     - 0
     - 9,634.5
   * - hold buffers
     - 487, 0.85%
     - 457, 0.80%
   * - setup, func, slow, ns
     - +0.820
     - +0.541
   * - hold, func, fast, ns
     - +0.019
     - +0.052
   * - setup, shift, slow, ns
     - +17.935
     - +15.945
   * - hold, shift, fast, ns
     - +0.033
     - +0.052
   * - wire length, um
     - 3,089,172
     - 3,097,715
   * - router markers
     - 0
     - 0

To separate the spares from the constraint changes, we ran the tree and
global-route stages once more, with the same scripts and constraints, from
release 1.1's stitched database, which has no spares
(``build/flow_ref``). Setup at slow on the global routes:

.. list-table::
   :header-rows: 1

   * - group
     - no spares, ns
     - with spares, ns
   * - clk_line after the tree
     - +0.438
     - +0.438
   * - clk_ro after the tree
     - +1.670
     - +1.674
   * - clk_line at global route
     - +0.781
     - +0.844
   * - clk_ro at global route
     - +1.042
     - +0.798

After the tree the two are equal. At global route clk_ro is 0.24 ns lower
with the spares. Its worst path runs from bank 0's read port through
``place16967``, a buffer that stands inside the ``bank0_writer`` cluster and
drives 0.34 pF down to the readout. The same path is worst at sign-off
(+0.541 ns, where the buffer drives 0.44 pF with 1.39 ns of slew). We have
not shown whether the cluster in the channel or only a different repair
causes it.

What was not run
~~~~~~~~~~~~~~~~

* ``make views`` and so the simulations of the final netlist. The scan
  shift simulation passed on the stitched netlist (7,919 flops in eight
  chains, 70 spare flops apart).
* The sign-off checks outside the groups above, among them ``gatesim``,
  ``structure``, ``crossings``, ``drc`` and ``lvs``.
* The clock tree check on the routed block with sign-off's parasitics
  fails in shift mode (readout mean 0.547 ns from the line domain's at slow,
  limit 0.32). The tree stage's database fails it in the same way without
  spares (0.544 ns), so the constraint changes and not the spares move it.
  The skew schedule check passes at both corners.

Used spares
~~~~~~~~~~~

The spare checks made the first metal-only change fail. ``spare_cells``
wanted exactly the placed count of each kind in each cluster and
``spare_ties`` wanted every spare tied, so a change failed whether it
renamed the spares that it used or not. Passing them would have meant
editing ``SPARE_CELLS``, an input of the placement stage.

We showed it on a scratch copy of release 1.2's final database. An odb
script wired in two spares of ``bank2_front`` as a metal-only change would.
``spare_bank2_front_nand2_0`` takes two nets of bank 2's scanners, its
output drives ``spare_bank2_front_inverter_0``, and the inverter's output
takes over the B input of ``_47558_``. The floorplan check of release 1.2
printed::

  FAIL  spare_ties             9 faults, first spare_bank2_front_inverter_0 is not dont_touch

and with the two spares renamed::

  FAIL  spare_cells            2 faults, first bank2_front has 9 inverter (sg13g2_inv_2), not 10 sg13g2_inv_2
  FAIL  spare_ties             2 faults, first spare_bank2_front_tie_0 or its net is not dont_touch

Two more gaps showed up on such copies. With a spare flop's ``CLK`` on a
``clk_line`` leaf net, the clock tree check counted it as an ordinary sink
(7,491 pins against 7,490) and passed. A spare buffer spliced ahead of a
scanner flop's ``SCD`` passed ``scan_chains``, because the chain trace
steps through buffers.

Fix
^^^

The metal-only change writes a used-spare list (Gridiron-ZSE integration,
Spare cells), one row for each pin of each used spare, and the floorplan
check reads it from ``USED_SPARES``. No stage reads it, and the spare
settings and ``flow/spares.tcl`` are unchanged.

* ``spare_cells`` allows at most the placed count of each kind in each
  cluster, every cell with its kind's master.
* ``spare_ties`` holds only the spares that are not listed: every input on
  a tie cell of the cluster, outputs open, gates dont_touch. A tie net that
  the list names may have lost dont_touch, since odb moves no pin off a
  dont_touch net.
* ``spare_used`` is new. It fails on a list that is set but cannot be
  read, a bad header or a row that does not parse, a listed spare that does
  not exist or is a tie cell, a place outside the spare's cell, a pin not
  listed or on another net than the row's ``new_net``, an open or undriven
  input, a pin on a clock tree, ``SCD`` off its ties and an output that
  feeds a scan chain. Clock trees are traced from the four clock ports
  through buffers, muxes and clock gates, 2,280 nets on release 1.2, the
  same nets that the tree stage marks as clock nets.
* The check prints the used and left spares of each kind in each cluster.
* ``scripts/check_clock_tree.tcl`` fails on a spare flop that a clock
  reaches, instead of counting it as a sink.

``scripts/check_hold_buffers.tcl`` needed no change. It finds hold buffers
by the names that ``repair_timing`` gives them, so a used spare is never
one, and it keeps every spare out of the standard-cell area.

Results
^^^^^^^

The check on release 1.2's final database without a list now ends::

  PASS  spare_cells            10 clusters, 600 cells, 9634.5 um2 (1.03% of the 939195 um2 of logic cells)
  PASS  spare_places           every cell within 163.2 um of its unit's centroid, limit 200
  PASS  spare_ties             every input of the unused spares tied in its cluster, at most 8 pins a tie, no clock, outputs open
  PASS  spare_used             no spare used (USED_SPARES unset), 2280 clock-tree nets
  FLOORPLAN CHECK PASSED

Every other line is as before, and the table of used and left spares shows
0 used in every cluster. On the scratch copies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - database and list
     - verdict
   * - two spares wired in, correct list
     - ``PASS  spare_used  2 of 600 spares used as listed``, every check
       passes, ``bank2_front`` shows inverter 1/9 and nand2 1/9
   * - the same, the nand2's rows left out
     - ``FAIL  spare_ties  5 faults, first unused
       spare_bank2_front_nand2_0/A is on net17027, not tied by a tie cell
       of bank2_front``
   * - the same, the inverter's ``Y`` listed on ``net15939``
     - ``FAIL  spare_used  1 faults, first spare_bank2_front_inverter_0/Y
       is on eco_spare_inverter_net, listed on net15939``
   * - correct list, ``spare_apb_nor2_3/B`` cut from its tie
     - ``FAIL  spare_ties  3 faults, first unused spare_apb_nor2_3/B is
       open, not tied by a tie cell of apb``
   * - ``spare_bank2_front_flop_0`` also used, ``CLK`` on a ``clk_line``
       leaf net and listed so
     - ``FAIL  spare_used  1 faults, first spare_bank2_front_flop_0/CLK
       joins the clock tree of clk_line``. The clock tree check at slow in
       func: ``FAIL func slow spare_bank2_front_flop_0/CLK: a spare flop
       reached by clk_line``
   * - ``spare_bank2_front_buffer_0`` also used, spliced ahead of a
       scanner flop's ``SCD`` and listed so
     - ``FAIL  spare_used  1 faults, first spare_bank2_front_buffer_0/X
       drives a scan chain``, with ``scan_chains`` passing
   * - list path that does not exist, or set empty
     - ``FAIL  spare_used  ... cannot be read``, and ``spare_ties`` on the
       two wired spares
   * - a row of four fields, a changed header, a listed
       ``spare_bank2_front_inverter_12``, a tie cell, a wrong place, a pin
       left out
     - ``FAIL  spare_used`` with ``does not parse``, ``does not begin with
       the header``, ``is listed but does not exist``, ``is a tie cell,
       which is never used``, ``is listed at (900.000, 1047.060) um but
       stands at (966.240, 1047.060) um`` and ``/A is not listed``

On the copy with two spares wired in, the other own checks read the same
as on release 1.2:

* the hold-buffer check, 579 hold buffers and 1.01% of the standard-cell
  area, 600 spare cells apart
* the clock tree check in func and shift at slow, line for line, on
  parasitics that it extracted itself (the release SPEF leaves the three
  changed nets unannotated, which the check fails)
* the skew-schedule check at slow, line for line on the same extraction
* the scan shift and four-state simulations of a netlist written from the
  copy: ``SCAN SHIFT PASS: ..., 7919 scan flops in 8 chains, 70 spare flops
  apart`` and ``XPROP PASS``

What was not run
^^^^^^^^^^^^^^^^

* The scratch nets were not routed, so no sign-off run, GDS, TopMetal2
  check or views were made of the copies.
* Without sign-off's SPEF, the clock checks' own extraction does not
  reproduce sign-off's figures. On release 1.2 itself it puts all 92
  ``pclk`` registers at 0.540 ns, fails the APB shift balance at slow
  (-0.438 ns against 0.32) and fails eight skew-schedule entries at slow.
  ``make signoff`` always gives the checks the sign-off SPEF, so the
  comparisons above are of the copy against release 1.2 on the same
  extraction, not figures of the block.
