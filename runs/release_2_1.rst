Release 2.1
===========

Release 2.1 is release 2.0 with an antenna diode beside each macro input
and each gate that a macro output drives (Gridiron-ZSE plan, Antennas, and
runs/antenna_macros.rst). Its RTL, constraints and stages up to the clock
tree are release 2.0's. It is the flow of commit 7677a79, built from a clean
checkout with nothing set but ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and
an empty ``HOME``::

  env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome21 make signoff SIGNOFF_FLAGS=--record

The one command built every stage to ``10_final.odb`` and GDS, ran the whole
sign-off and every own check, and ended in SIGNOFF PASS and SIGNOFF TARGETS
PASSED. The commits after 7677a79 add records, documents, the base's hash
and manifest, the ``tool:`` row of ``signoff/pending``, and one corrected
comment in flow/signoff.mk, the strict antenna deck's run time.
``eco/base_manifest.sha256`` was written at the head, so it holds that
comment's file as the head has it.

``sha256sum`` on the final database and GDS in the release checkout::

  1bb3e33cd0530d42ed2fcbf4cbc9d8396a292e3d879ac3298d150bfd131a0733  build/flow/10_final.odb
  9a03b92be1dea856a13506c31da44aa6f250d661fe6ffe4b4b350da1f2b9413a  build/flow/final.gds

A development build of the same commit, which took its stages up to the
clock tree from a rebuild of release 2.0, wrote the same ``07_cts.odb``,
``08_grt.odb``, ``09_route.odb``, ``10_final.odb`` and ``final.gds``.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``, release checkout
     - 182 min 50 s, beside two other builds for most of it. By the runtime
       files: clock tree 1176 s, global route 685 s, detailed route 1922 s,
       post-route ECO 1674 s. The strict antenna deck took 18 min 8 s.
     - ``TOOLS FOUND: 13 tools, read_slang, klayout.db, 15 kit files``,
       ``eco: 4 needs`` (slew over the limit at 2 pins at slow and hold at
       fast +0.017 ns, in each mode) and ``eco: every need of
       reports/09_eco_needs.txt met``, ``SIGNOFF PASS gridiron_zse: 28
       passed; not applicable: lock, frozen, rebuilt, levels, faults,
       record``, ``14 figures were written to runs/signoff.csv``,
       ``FLOORPLAN CHECK PASSED``, ``SCAN SHIFT PASS``, ``XPROP PASS``,
       ``PASS every pin has a diode within 40 um``, ``PASS no antenna marker
       in 31 rules``, ``check_views: 0 failures`` and ``SIGNOFF TARGETS
       PASSED (signoff/gridiron_zse.toml)``
   * - ``signoff run signoff/gridiron_zse.toml --release -j 4 --out
       build/signoff/gridiron_zse_release``, development checkout with the
       release's ``runs/signoff.csv``
     - 30 min 14 s
     - ``SIGNOFF PASS gridiron_zse: 30 passed; not applicable: frozen,
       rebuilt, levels, faults``, with lock passing, goals 3 of 3 and
       record 16 of 16
   * - ``python3 scripts/handoff_figures.py``, release checkout
     - under a minute
     - status 0, the figures of runs/handoff_figures.rst

The first ``--release`` run in the development checkout failed on record
alone, since ``runs/signoff.csv`` still held release 2.0's figures
(``fail setup_slack_ns: 0.84134, recorded as 0.45703``).

Figures
-------

Each figure of the README, with the line of this build that gives it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - line
   * - cells
     - ``size cells: 31642 cells (at most 96000), buffers and ties aside``,
       ``7919 scan flops, 0 plain flops, 58 spare flops apart``
   * - outline
     - ``die 1896.00 x 1822.00 um, 6 corners, box 3454512 um2``, ``52.04% of
       the 2835096 um2 L-shaped core at the floorplan``
   * - setup, func
     - ``setup/func/slow_1p08V_125C: 0.84134 ns``, ``typ_1p20V_25C: 3.107
       ns``, ``fast_1p32V_m40C: 3.4322 ns``
   * - hold, func and shift
     - ``hold/func/slow_1p08V_125C: 0.16368 ns``, ``typ_1p20V_25C: 0.099939
       ns``, ``fast_1p32V_m40C: 0.060028 ns``, in shift 0.16368, 0.099903
       and 0.060024 ns, and the goal ``hold_slack_ns 0.060024 (at least
       0.02)``
   * - ``lane_d`` hold at fast
     - ``sdc/func/fast ... lane_d hold 0.1682/0.1682`` and ``chip/lane_d/fast
       lane_d setup 4.246472 hold 0.122986 ns over 4 and 4 outputs``
   * - lane offset
     - +0.702, +0.701, +0.701, +0.701 ns against plan +0.700 at slow, and
       +0.302 ns for each lane against plan +0.300 at fast
   * - port skew, clock slew
     - ``port_skew/func/slow_1p08V_125C/clk_line: 0.10438 ns``,
       ``port_skew/shift/slow_1p08V_125C/scan_clk: 0.31528 ns``,
       ``slew/func/typ_1p20V_25C: 124.99 ps``
   * - skew schedule
     - ``check_skew_schedule: every offset within 0.1 ns of plan`` at slow
       and at fast, 20 offset and 32 spread lines at each corner, all PASS
   * - skew within a domain, insertion
     - ``func slow clk_line skew 0.534 ns over 7490 unscheduled pins``,
       ``insertion at most 2.467 ns``, ``shift slow scan_clk insertion at
       most 2.525 ns``
   * - domains' shift insertion
     - ``shift slow readout mean -0.015 ns``, ``shift slow apb mean 0.048
       ns``, ``shift fast readout mean 0.005 ns``, ``shift fast apb mean
       0.011 ns``
   * - capacitance, fanout, slew, port buffers
     - ``electrical 19 of 19 items passed``, each with ``0 pins over``
   * - hold buffers
     - ``447 hold buffers, 7299 um2 of 949724 um2 standard-cell area, 0.77%``
   * - spare reach
     - ``inverter 191.1, nand2 188.7, nor2 188.5, mux2 185.9, buffer 192.7,
       line_flop 261.4, readout_flop 295.9, apb_flop 271.0`` over 37719
       logic cells
   * - spare area
     - ``79 clusters, 673 cells, 11213.0 um2``
   * - IR drop
     - ``drop/VSS: 0.08875 %``, ``drop/VDD: 0.075333 %``
   * - DRC, LVS
     - ``drc 3 of 3 items passed``, ``ran 862 KLayout rules``, ``routing
       rules: 0 violations``, ``lvs 10 of 10 items passed``, ``compared
       155451 instances, 49655 nets and 392 ports``
   * - antennas in the GDS
     - ``0 markers, 0 nets over a cumulative limit, 0 markers of other
       rules``, and ``8 macros, 2720 pins to protect, 2601 diodes beside
       them, farthest 39.9 um``
   * - power
     - ``58.12 mW on the run test=workload, mode func, corner
       typ_1p20V_25C``
   * - drain
     - ``bench_drain_ns: 81920 (at most 82000)``
   * - testbench, gate simulation
     - ``bench 18 of 18 items passed``, ``gatesim 24 of 24 items passed``
   * - coverage
     - ``652 of 652 covered``, ``278 of 278 covered``
   * - mutants
     - ``28 of 30 caught``, ``20 of 20 caught``

Against release 2.0
-------------------

* Setup at slow rose from +0.457 to +0.841 ns. The worst path is now
  ``banks[2].bank.segment[2].scanner.state_count[0]`` to
  ``banks[2].bank.merger.pair_high[12]``. The global-route stage's repairs
  now run with the diodes placed, and release 2.0's worst path, through
  ``fanout19354``, is not the worst any more. We have not traced which
  repair moved it.
* The standard-cell area grew from 946,184 to 960,937 um2 by sign-off's
  figure, about 14,400 um2 of it the 2,645 macro diodes of 5.44 um2.
* Hold, clock slew, skew and the other figures moved by a few ps. Clock slew
  at typical rose from 118 to 125 ps, on ``banks[3].bank.read_select_data``.
* The worst readout spare flop reach rose from 288.4 to 295.9 um, within
  300. Some spare clusters lie a few um from where release 2.0 had them
  (doc/spare_clusters.rst).

CI
--

``bash .ci/run`` under ``env -i PATH=$PATH HOME=<empty folder>`` on a clean
clone of d542033 passed in 584 s on an idle host, with synthesis 163 s,
placement 204 s and stitching 43 s by their runtime lines. Its stages to
placement are release 2.0's, and the same stages took 113 to 115 s for
synthesis in this session's release builds, against 75 s at 34b7552, so the
host is slower. ``make test-antenna-gds`` gave its four expected verdicts
in it.
