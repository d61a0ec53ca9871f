Release 2.0
===========

Release 2.0 is the block's first all-layer revision. It carries revision 1
in the RTL (``CONTROL`` resets with ``run`` clear, ``ID`` reads
0x5A5E_0101), a delay cell on each ``lane_d`` data path, hold repaired with
a margin, and gated spare flops and spare gates spread over the core. It is
the flow of commit 4997671, built from a clean checkout with nothing set but
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and an empty ``HOME``::

  env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome20c make signoff SIGNOFF_FLAGS=--record

The one command built every stage to ``10_final.odb`` and GDS, ran the whole
sign-off and every own check, and ended in SIGNOFF PASS. ``signoff run
--release`` then passed on the same build. The commits after 4997671 add
records, documents, the base's hash and manifest for later metal-only
changes, fixes to the metal-only stage in eco/ and to the clock-tree check,
the scratch change and its record, and a second spare planning that was
built, did not sign off and was taken out again (Later builds). At the head
of main no file that the base's stages read differs from 4997671's
(``eco/base_manifest.sha256`` lists those files).

``sha256sum`` on the final database and GDS, run in the release checkout
once its final stage had written them::

  a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24  build/flow/10_final.odb
  216a89a2fa3dec1b707a00b563bb6d41b07797e67a54bb804b3f4fad325917b4  build/flow/final.gds

The GDS is written with zero times in its headers (design review R45), and
a development build of the same commit, which took its stages up to route
from the first clean build below, wrote both files with the same sums.
Release 1.2's full hash, 858f72fe..., was first recorded by release 1.3's
clean build of 6d5c09f, which rebuilt release 1.2's base.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - result
   * - commit 4310d8e, clean checkout
     - stopped in the global-route stage with GRT-0116 after an incremental
       route (runs/global_route_overflow.rst)
   * - commit 9192f79, clean checkout
     - cut off in the clock-tree stage when the machine stopped
   * - commit d14acf4, clean checkout
     - routed with 0 router markers and stopped in the post-route ECO stage
       after 61 min: ``repair_design`` split 11 nets that were over the
       fanout limit only with antenna diodes, and one new sg13g2_buf_1
       drove 333 fF against 300 (runs/hold_margin.rst)
   * - commit b99bb35, copy of d14acf4's routed database
     - the ECO stopped at once with ``invalid command name "check_types"``,
       a proc defined after the functional session. A clean build of the
       same commit was stopped before it reached the ECO
   * - commit a25f49f, copy of d14acf4's routed database
     - held 10 nets and still split the 11th, which
       ``report_check_types`` had left out. It was stopped for the next fix,
       and so was a clean build of the same commit before it reached the
       ECO
   * - commit 4997671, copy of d14acf4's routed database
     - ``make signoff``: SIGNOFF PASS gridiron_zse, 29 passed, the same
       ``10_final.odb`` and ``final.gds`` sums as the release
   * - commit 4997671, clean checkout
     - release 2.0

Commands
--------

Every command ran with ``env -i PATH=$PATH PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome20c`` in front, in the clean
checkout.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 108 min 10 s. The stages to ``10_final.odb`` took 60 min by their
       runtime files: clock tree 774 s, global route 630 s, detailed route
       919 s and the post-route ECO 17 min. The sign-off run took 33 min,
       its DRC deck 1994 s, and the own checks 14 min after it.
     - ``TOOLS FOUND: 13 tools, read_slang, klayout.db, 15 kit files``,
       ``eco: 2 needs`` (hold at fast +0.016 ns in each mode) and ``eco:
       every need of reports/09_eco_needs.txt met``, ``SIGNOFF PASS
       gridiron_zse: 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record``, ``14 figures were written to
       runs/signoff.csv``, ``FLOORPLAN CHECK PASSED``, ``SCAN SHIFT PASS``,
       ``XPROP PASS``, ``check_views: 0 failures`` and ``SIGNOFF TARGETS
       PASSED (signoff/gridiron_zse.toml)``
   * - ``signoff run signoff/gridiron_zse.toml --release -j 7 --out
       build/signoff/gridiron_zse_release``
     - 14 min 15 s
     - ``SIGNOFF PASS gridiron_zse: 29 passed; not applicable: lock,
       frozen, rebuilt, levels, faults``, with goals 3 of 3 and record 16 of
       16. Its DRC ran without the kit's extra rules (``this is a release of
       over 10,000 cells``). The sign-off run of ``make signoff`` printed no
       such note and took 1994 s on its DRC
   * - ``python3 scripts/handoff_figures.py``
     - under a minute
     - status 0, the figures of runs/handoff_figures.rst

With the row of ``signoff/pending`` in place, ``signoff run
signoff/gridiron_zse.toml --release -j 4`` on the development build of the
same commit, whose database and GDS are the release's, passed again
(``SIGNOFF PASS gridiron_zse: 29 passed``, 1284 s).

Lock is not applicable in the release checkout, which has no shared lock
beside it. In the project's own checkout ``signoff run --only lock``
passes.

Figures
-------

Each figure of the README, with the line of this build that gives it.
Sign-off's lines are from ``build/flow/logs/signoff.log`` and its report
``build/signoff/gridiron_zse/report.json``, the own checks' from their logs
in ``build/flow/logs``.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - line
   * - cells
     - ``size cells: 31642 cells (at most 96000), buffers and ties aside``,
       and in the floorplan check ``7919 scan flops, 0 plain flops, 58 spare
       flops apart`` and ``79 clusters, 673 cells, 11213.0 um2``
   * - outline
     - ``die 1896.00 x 1822.00 um, 6 corners, box 3454512 um2``, ``664.00 x
       729.00 um from (1232.00, 1093.00)``, ``52.04% of the 2835096 um2
       L-shaped core at the floorplan``, and the goal ``die_area_um2
       3.4545e+06 (at most 3.455e+06)``
   * - setup, func
     - ``setup/func/slow_1p08V_125C: 0.45703 ns``, ``typ_1p20V_25C: 3.063
       ns``, ``fast_1p32V_m40C: 3.4355 ns``
   * - hold, func and shift
     - ``hold/func/slow_1p08V_125C: 0.15775 ns``, ``typ_1p20V_25C: 0.097874
       ns``, ``fast_1p32V_m40C: 0.060541 ns``, the same three in shift
       (0.15775, 0.097837, 0.060541 ns), and the goal ``hold_slack_ns
       0.060541 (at least 0.02)``
   * - ``lane_d`` hold at fast
     - ``make check-views``: ``sdc/func/fast ... lane_d hold
       0.1662/0.1662`` and ``chip/lane_d/fast lane_d setup 4.249549 hold
       0.121125 ns over 4 and 4 outputs``
   * - lane offset
     - skew schedule check: ``lanes[0].serializer.lane_d$_DFF_PN0_/CLK
       +0.695 ns against port lane_clk, plan +0.700`` at slow, the same for
       each lane, and +0.301, +0.300, +0.300, +0.300 ns against plan +0.300
       at fast
   * - port skew, clock slew
     - ``port_skew/func/slow_1p08V_125C/clk_line: 0.10128 ns (at most
       0.5)``, ``port_skew/shift/slow_1p08V_125C/scan_clk: 0.33246 ns (at
       most 1.2)``, ``slew/func/typ_1p20V_25C: 118.25 ps (at most 150)``
   * - skew schedule
     - ``check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns
       of zero at slow`` and ``... the lanes at least 0.240 ns, and 1.2 ns of
       zero at fast``, 20 offset and 32 spread lines at each corner, all
       PASS
   * - skew within a domain, insertion
     - clock tree check: ``func slow clk_line skew 0.539 ns over 7490
       unscheduled pins``, ``insertion at most 2.496 ns
       (banks[3].bank.capture.row_address[0]$_DFFE_PP_/CLK)``, ``shift slow
       scan_clk insertion at most 2.552 ns``
   * - domains' shift insertion
     - ``shift slow readout mean -0.001 ns from the line domain's``, ``shift
       slow apb mean 0.023 ns``, ``shift fast readout mean 0.015 ns``,
       ``shift fast apb mean 0.005 ns``
   * - capacitance, fanout, slew, port buffers
     - ``electrical 19 of 19 items passed``, each with ``0 pins over``, and
       ``port_buffers: 0 ports meet logic with no buffer or pad between``
   * - hold buffers
     - ``457 hold buffers, 7463 um2 of 934971 um2 standard-cell area,
       0.80%``
   * - spare reach
     - ``spare_reach worst in um over 37649 logic cells (1285 in no
       domain): inverter 191.1, nand2 188.7, nor2 188.5, mux2 185.9, buffer
       192.7, line_flop 266.3, readout_flop 288.4, apb_flop 271.0``
   * - spare area
     - ``spare_cells 79 clusters, 673 cells, 11213.0 um2 (1.20% of the
       934971 um2 of logic cells)``, against release 1.2's 9,634.5 um2
       (runs/spare_cells.rst)
   * - IR drop
     - ``drop/VSS: 0.0895 % (at most 3)``, ``drop/VDD: 0.0775 %``
   * - DRC, LVS
     - ``drc 3 of 3 items passed``, ``deck: ran 862 KLayout rules``,
       ``routing rules: 0 violations``, the route's last ``Number of
       violations = 0``, ``lvs 10 of 10 items passed``, ``top/gridiron_zse:
       compared 153801 instances, 49585 nets and 392 ports``
   * - power
     - ``total: 58.13 mW on the run test=workload, mode func, corner
       typ_1p20V_25C``
   * - drain
     - ``goals bench_drain_ns: 81920 (at most 82000)``
   * - testbench, gate simulation
     - ``bench 18 of 18 items passed`` with ``BENCH PASS`` for each of the
       12 runs, ``gatesim 24 of 24 items passed``
   * - coverage
     - ``lines: 100 % (at least 90), 652 of 652 covered``, ``branches: 100
       % (at least 90), 278 of 278 covered``
   * - mutants
     - ``all: 93.333 % (at least 85), 28 of 30 caught``, ``control: 100 %
       (at least 70), 20 of 20 caught``

Margins against release 1.4
---------------------------

Of the README's figures that have a limit, these four keep less margin than
in release 1.4:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - figure
     - release 1.4
     - release 2.0
     - cause
   * - setup, func, slow
     - +0.555 ns
     - +0.457 ns
     - The worst path, ``banks[0].bank.writer.halfword_count[2]`` to
       ``space_drops[4]``, launches from a leaf at 2.509 ns and captures on
       one at 2.088 ns, 0.42 ns apart before 0.105 ns of reconvergence
       credit, and runs through ``fanout19354``, an sg13g2_buf_1 of the
       global-route stage's repair that drives 230 fF in 1.185 ns. The
       post-route ECO repairs setup only below zero, so it left the path
       alone. Setup at typical and fast grew, to +3.063 and +3.436 ns.
   * - clk_line skew at slow, insertion
     - 0.485 ns, at most 2.467 ns
     - 0.539 ns, at most 2.496 ns in func and 2.552 ns in shift
     - The latest register, ``banks[3].bank.capture.row_address[0]``,
       shares its leaf net ``clknet_leaf_446_line_register_root_net`` with
       a spare clock gate. 48 of the 1,743 leaf nets carry one.
   * - port skew in shift
     - 0.306 ns
     - 0.332 ns
     - The same register is the latest ``scan_clk`` pin, at 2.552 ns against
       a mean of 2.22 ns.
   * - clock slew at typical
     - 95 ps
     - 118 ps
     - The slowest pin, ``banks[0].bank.read_select_data``, shares
       ``clock_pin_split_0_net`` with four spare readout clock gates at
       (20, 9), (23, 185), (81, 276) and (287, 327) um, which joined the
       nearest readout leaf with fewer than eight loads. Their wire runs
       about 600 um from the net's driver at (306, 329) um.

All three clock figures stay inside their limits (0.6 ns, 2.7 ns, 1.2 ns and
150 ps). The spare clock gates that load them are the cost of clocking every spare
flop from a leaf of its own domain (Gridiron-ZSE plan, Spare cells). A later
all-layer release can give the far readout gates a leaf of their own.

Targets of the release
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - target
     - aim
     - release 2.0
   * - lane registers' offset at slow
     - at most 1.0 ns
     - +0.695 ns, plan +0.700
   * - ``lane_d`` hold at fast in the chip's view
     - at least +0.06 ns
     - +0.121 ns
   * - ``lane_d`` setup at slow in the chip's view
     - met
     - +2.911 ns
   * - insertion
     - at most 2.7 ns
     - 2.496 ns in func, 2.552 ns in shift
   * - worst hold at slow, typical and fast in both modes
     - at least +0.020 ns
     - +0.158, +0.098 and +0.061 ns
   * - hold buffers
     - under 8% of the standard-cell area
     - 0.80%
   * - spare gate of each kind within reach of every logic cell
     - 200 um
     - at most 192.7 um (buffer)
   * - spare flop of the cell's domain within reach
     - 300 um
     - at most 288.4 um (readout)
   * - spare area
     - about release 1.2's 9,634.5 um2
     - 11,213.0 um2, missed (open items)
   * - specification's targets as in release 1.4
     - every one met
     - met: setup at every corner, the schedule within 100 ps at slow and
       fast, skew, insertion, outline, IR, DRC and LVS

The spare area is the one target missed. The global-route fix-up added
one gate cluster and one flop group (``spare fix-up: 10 cells in 1 gate
clusters and 1 flop groups`` in ``08_grt_shift.log``), taking the area from
the placed 11,009.8 um2 to 11,213.0 um2. A second planning of fewer spares
was built twice after the release and reached 10,189.7 um2 after global
route, but neither build signed off (Later builds below), so the area stays
at the first build's.

Continuous integration
----------------------

``bash .ci/run`` in clean checkouts of main under ``env -i`` with only
``PATH`` and an empty ``HOME``, each ending with status 0:

.. list-table::
   :header-rows: 1

   * - commit
     - steps
     - machine
     - time
   * - 4ba6312
     - bench, coverage and mutants beside the flow to placement
     - beside release 2.0's first build
     - 387 s
   * - 4939966
     - the same
     - beside the scratch change's sign-off
     - 522 s
   * - eb439a0
     - the same
     - idle
     - 565 s, synthesis 107 s, placement 209 s
   * - 0aa5cd1
     - bench, coverage and mutants beside the flow to placement
     - idle
     - 479 s
   * - eb439a0
     - one after another, ``make ci`` called from ``.ci/run``
     - idle
     - 597 s, synthesis 100 s, placement 163 s
   * - a2668ee
     - as at 0aa5cd1, with ``make -j3 flow-place early`` so that the timing
       report, the floorplan check and the early run go side by side
     - idle
     - 402 s, synthesis 104 s, placement 161 s, early run 95 s
   * - fe079a8
     - the same
     - idle
     - 397 s
   * - 34b7552
     - the same, on a later host of the same kind
     - idle
     - 307 s, synthesis 75 s, placement 115 s, early run 84 s

At 34b7552 CI came under the six minutes aimed at, with the same stages and
scripts as at fe079a8, so the 90 s gained is the host's. On the hosts before
it CI stayed over six minutes. Synthesis, placement, stitching and the early
run on the stitched database take most of it, and their stages are the
base's, which stay as release 2.0 built them. The second spare
planning would have added about two minutes to placement (runs/spare_cells.rst).

Open items
----------

* The spares take 11,213.0 um2, 16.4% more than release 1.2's 9,634.5 um2,
  where the aim was about the same area. Four attempts are recorded in
  runs/spare_cells.rst. The second planning came to 10,189.7 um2, but its
  far spare readout clock gates slowed a readout register's clock to
  0.173 ns at typical, and with one gate a leaf to 0.182 ns, which the
  post-route ECO cannot repair.
* A used spare register is clocked one clock-gate delay after its leaf, so
  a change must time it as such. A flop group that the global-route fix-up
  adds stands in a cluster of its own, without spare gates.
* Setup at slow is +0.457 ns, 98 ps under release 1.4's (see above).
* Two surviving mutants (runs/mutants.rst).
* Four spare readout clock gates hang on one clock net about 600 um from
  its driver (see above), and the latest ``clk_line`` pins at slow are
  spare clock gates (``spare clock gates 2.074 to 2.496 ns over 39 pins``
  below).
* The scratch change on this base signs off, but its new wires cost setup:
  the worst func setup at slow fell from +0.457 to +0.331 ns by coupling onto
  untouched nets, which the metal-only stage does not keep new wires away
  from (runs/metal_discard_flag.rst).
* signoff/pending holds one row, the spare area, added after the release
  run. It names an own target, which sign-off does not judge. No locked
  limit misstates the requirements.

Closed after the release
------------------------

These changes came after the release build and touch no file that its
stages read. ``sha256sum --check eco/base_manifest.sha256`` passes at the
head of main.

* The clock-tree check took the spare clock gates' ``CLK`` pins from
  ``all_registers -clock_pins``, which returns none of them, so its test that
  one clock reaches each gate and its line on their arrival never ran. It
  now takes the pins by name and fails when their count differs from the
  spare clock gates in the database (commit 5696007).
* The metal-only stage weighs the reach that a used spare leaves, and the
  scratch change ``discard_flag`` signs off on release 2.0's base
  (runs/metal_discard_flag.rst).

The clock-tree check at 5696007, ``make check-clock-tree
CLOCK_CHECK_DB=<release>/build/flow/10_final.odb
CLOCK_CHECK_SPEF_DIR=<release>/build/signoff/gridiron_zse_spef``, on this
build passed in both modes at both corners and printed::

  INFO func slow clk_ro    spare clock gates 2.045 to 2.351 ns over 16 pins
  INFO func slow clk_line  spare clock gates 2.074 to 2.496 ns over 39 pins
  INFO func slow pclk      spare clock gates 0.711 to 0.744 ns over 3 pins
  INFO shift slow scan_clk  spare clock gates 2.131 to 2.552 ns over 58 pins

With ``set_case_analysis 0 [get_pins spare_tile72_line_icg_0/CLK]`` added to
a copy of constraints/func.sdc and given as ``CHECK_SDC``, the same command
failed::

  FAIL func slow spare_tile72_line_icg_0/CLK: a spare clock gate reached by 0 clocks
  check_clock_tree: 1 failures in func at slow

and the check of commit 498622a, on the same input, printed
``check_clock_tree: clean in func at slow``.

Later builds
------------

Four builds tried a second spare planning after the release, each under
``env -i`` with ``make signoff SIGNOFF_FLAGS=--record``, the first three
from clean checkouts and the fourth from the stitched stages of the third.
None is a release, and the base's files at the head are again the
release's (runs/spare_cells.rst).

.. list-table::
   :header-rows: 1

   * - commit
     - result
   * - aa0b0ca
     - stopped in placement by hand, to take the clock-tree check's fix
   * - 5696007
     - stopped in the clock-tree stage by hand, since ``make
       check-floorplan`` on a copy of its stitched block failed spare reach
       (a scan-enable buffer 263.0 um from the nearest spare inverter)
   * - 2c3b08a
     - placement 292 s, 636 spare cells of 10,189.7 um2 after global route,
       stopped by the post-route ECO after 2,983 s on ``clock-pin slew
       0.173 ns at banks[0].bank.read_select_data$_DFFE_PP_/CLK`` at typical
   * - a7e9898, one spare clock gate a leaf
     - the same 636 spare cells, stopped by the post-route ECO after 2,822 s
       on ``clock-pin slew 0.182 ns at
       banks[3].bank.read_select_data$_DFFE_PP_/CLK`` at typical

