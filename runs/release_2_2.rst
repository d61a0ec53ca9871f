Release 2.2
===========

Release 2.2 is all-layer revision 3. Its RTL differs from release 2.1's in
one constant, so that ``ID`` reads ``0x5A5E_0301`` (Gridiron-ZSE interface,
Revisions). Release 2.1 changed every layer and still read release 2.0's
``0x5A5E_0101`` (design review R48). The value sits in the netlist as the
logic that loads ``apb_prdata``, so synthesis and every later stage were
redone, and the placement, clock trees and wires all differ from release
2.1's. The flow, settings and constraints are release 2.1's.

Release 2.2 is the flow of commit ebfb00e, built from a clean checkout with
nothing set but ``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and an empty
``HOME``::

  env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome22 make signoff SIGNOFF_FLAGS=--record

The one command built every stage to ``10_final.odb`` and GDS, ran the whole
sign-off and every own check, and ended in SIGNOFF PASS and SIGNOFF TARGETS
PASSED. The commits after ebfb00e add records, documents, the base's hash
and manifest and the figures of ``signoff/pending``.

``sha256sum`` on the final database and GDS in the release checkout::

  a479122c3a46bb3cdb04f396bd215d1c363bc46cafa5389450fafbbdd153ce9a  build/flow/10_final.odb
  618e38b4515d77e527f2cbd2e15bed0fcef1d22677be9e5ca5a8969f3837ec38  build/flow/final.gds

``make metal-base`` at the head, pointed at that database, printed ``BASE
IS THE RELEASE'S`` and ``BASE SCRIPTS ARE THE RELEASE'S: 61 files``. On
release 2.1's database it stops with ``BASE CHANGED``.

The ID in the bench
-------------------

The bench holds the released ``ID`` apart from the model's cases, and every
run fails on an ``ID`` read of another value or on a run without one
(runs/mutants.rst, Release 2.2 in the bench). Sign-off's bench and gate
simulation runs use that bench, so the synthesized and final netlists of
this build read ``0x5A5E_0301`` in all 12 runs from each start.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``, release checkout
     - 159 min 12 s, with CI beside it for 8 min. By the runtime files:
       synthesis 127 s, placement 171 s, clock tree 895 s, global route
       693 s, detailed route 1340 s, post-route ECO 1174 s. Sign-off took
       49 min, its DRC deck 2915 s of it, and the own checks and views
       36 min, the strict antenna deck 18 min 48 s of them.
     - ``TOOLS FOUND: 13 tools, read_slang, klayout.db, 15 kit files``,
       ``eco: 2 needs`` (hold at fast +0.010 ns, in each mode) and ``eco:
       every need of reports/09_eco_needs.txt met``, ``SIGNOFF PASS
       gridiron_zse: 28 passed; not applicable: lock, frozen, rebuilt,
       levels, faults, record``, ``14 figures were written to
       runs/signoff.csv``, ``FLOORPLAN CHECK PASSED``, ``SCAN SHIFT PASS``,
       ``XPROP PASS``, ``PASS every pin has a diode within 40 um``, ``PASS
       no antenna marker in 31 rules``, ``check_views: 0 failures`` and
       ``SIGNOFF TARGETS PASSED (signoff/gridiron_zse.toml)``
   * - ``signoff run signoff/gridiron_zse.toml --release -j 4 --out
       build/signoff/gridiron_zse_release``, release checkout with the
       build's ``runs/signoff.csv``
     - 23 min 26 s
     - ``SIGNOFF PASS gridiron_zse: 29 passed; not applicable: lock,
       frozen, rebuilt, levels, faults``, with goals 3 of 3 and record 16
       of 16. The release checkout has no locked limits beside it to
       compare, and ``signoff lock`` in the development checkout printed
       ``LOCK PASS``.
   * - ``python3 scripts/handoff_figures.py``, ``make spare-table`` and
       ``make layout-png``, release checkout
     - under a minute each
     - status 0, the figures of runs/handoff_figures.rst,
       doc/spare_clusters.rst and doc/layout.png

Figures
-------

Each figure of the README, with the line of this build that gives it.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - figure
     - line
   * - cells
     - ``size cells: 31627 cells (at most 96000), buffers and ties aside``,
       ``7919 scan flops, 0 plain flops, 57 spare flops apart``
   * - outline
     - ``die 1896.00 x 1822.00 um, 6 corners, box 3454512 um2``, ``52.04% of
       the 2835096 um2 L-shaped core at the floorplan``
   * - setup, func
     - ``setup/func/slow_1p08V_125C: 0.64922 ns``, ``typ_1p20V_25C: 3.0453
       ns``, ``fast_1p32V_m40C: 3.3948 ns``
   * - hold, func and shift
     - ``hold/func/slow_1p08V_125C: 0.17588 ns``, ``typ_1p20V_25C: 0.10451
       ns``, ``fast_1p32V_m40C: 0.055268 ns``, in shift 0.16498, 0.091446
       and 0.055268 ns, and the goal ``hold_slack_ns 0.055268 (at least
       0.02)``
   * - ``lane_d`` hold at fast
     - ``sdc/func/fast ... lane_d hold 0.1760/0.1760`` and ``chip/lane_d/fast
       lane_d setup 4.159986 hold 0.130858 ns over 4 and 4 outputs``
   * - lane offset
     - ``slow lane_d registers +0.742 to +0.743 ns over 4, plan +0.700`` and
       ``fast lane_d registers +0.310 to +0.310 ns over 4, plan +0.300``
   * - port skew, clock slew
     - ``port_skew/func/slow_1p08V_125C/clk_line: 0.29346 ns``,
       ``port_skew/shift/slow_1p08V_125C/scan_clk: 0.30531 ns``,
       ``slew/func/typ_1p20V_25C: 126.71 ps``, at ``scan_lockup_6_0/GATE_N``
   * - skew schedule
     - ``check_skew_schedule: every offset within 0.1 ns of plan`` at slow
       and at fast, 20 offset and 32 spread lines at each corner, all PASS
   * - skew within a domain, insertion
     - ``func slow clk_line skew 0.594 ns over 7490 unscheduled pins``,
       ``insertion at most 2.425 ns``, ``shift slow scan_clk insertion at
       most 2.475 ns``
   * - domains' shift insertion
     - ``shift slow readout mean -0.145 ns``, ``shift slow apb mean -0.083
       ns``, ``shift fast readout mean -0.048 ns``, ``shift fast apb mean
       -0.030 ns``
   * - capacitance, fanout, slew, port buffers
     - ``electrical 19 of 19 items passed``, each with ``0 pins over``
   * - hold buffers
     - ``635 hold buffers, 10369 um2 of 952580 um2 standard-cell area,
       1.09%``
   * - spare reach
     - ``inverter 189.7, nand2 187.3, nor2 186.2, mux2 188.6, buffer 190.8,
       line_flop 279.2, readout_flop 287.8, apb_flop 271.0`` over 37842
       logic cells
   * - spare area
     - ``77 clusters, 662 cells, 11031.6 um2``
   * - IR drop
     - ``drop/VSS: 0.094 %``, ``drop/VDD: 0.088583 %``
   * - DRC, LVS
     - ``drc 3 of 3 items passed``, ``ran 862 KLayout rules``, ``router
       markers: 0``, ``lvs 10 of 10 items passed``, ``compared 155545
       instances, 49777 nets and 392 ports``
   * - antennas in the GDS
     - ``0 markers, 0 nets over a cumulative limit, 0 markers of other
       rules``, and ``8 macros, 2720 pins to protect, 2603 diodes beside
       them, farthest 39.6 um``
   * - power
     - ``58.04 mW on the run test=workload, mode func, corner
       typ_1p20V_25C``
   * - drain
     - ``bench_drain_ns: 81920 (at most 82000)``
   * - testbench, gate simulation
     - ``bench 18 of 18 items passed``, ``gatesim 24 of 24 items passed``
   * - coverage
     - ``652 of 652 covered``, ``278 of 278 covered``
   * - mutants
     - ``28 of 30 caught``, ``20 of 20 caught``

The global-route stage placed 2,591 macro diodes before its first route and
56 after its repairs, the farthest 39.6 um from its pin, and the post-route
ECO placed none. Global routing ended with no overflow.

Against release 2.1
-------------------

* Setup at slow fell from +0.841 to +0.649 ns. The worst path is now
  ``frame_ctrl.queue_read[0]`` to ``frame_ctrl.close_frame_number[9]``.
* Hold at fast fell from +0.060 to +0.055 ns, on
  ``apb_regs.mask[549]`` to ``banks[2].bank.capture.quarter[0].masked[37]``.
  The hold buffers grew from 447 to 635.
* ``clk_line`` skew at slow rose from 0.534 to 0.594 ns, against the own
  limit of 0.6 ns, from ``banks[1].bank.segment[1].scanner.overflow`` at
  1.831 ns to ``banks[3].bank.capture.row_address[7]`` at 2.425 ns. The
  same early register sets the port skew in shift, and the port skew in
  func rose from 0.104 to 0.293 ns, from
  ``banks[0].bank.capture.pin_beat[1]`` at 1.835 ns against a mean of
  2.129 ns. Each of the two early registers hangs straight on a buffer of
  the tree's seventh level, ``clkbuf_7_91__f_line_register_root_net`` and
  ``clkbuf_7_65__f_line_register_root_net``, beside the leaf buffers and a
  load inverter that it drives, so its clock passes one buffer fewer than
  a register on a leaf. The latest register sits on
  ``clkbuf_leaf_435_line_register_root_net``. We have not traced which step
  of the clock-tree stage put the two registers there.
* The lane offsets at slow rose from +0.701 to +0.743 ns, within 0.1 ns of
  the plan's +0.700.
* The spares came to 662 cells of 11,031.6 um2 in 77 clusters, against 673
  of 11,213.0 um2 in 79. The worst readout spare flop reach fell from 295.9
  to 287.8 um.
* Eight spare readout clock gates hang, four each, on the two clock nets
  that also clock the ``read_select_data`` registers of banks 0 and 2:

  .. list-table::
     :header-rows: 1

     * - net
       - driver
       - spare readout clock gates
       - farthest, Manhattan
     * - ``clock_macro_split_4_net``
       - ``clock_macro_split_4`` at (604, 650) um
       - ``spare_tile0``, ``15``, ``16`` and ``74``
       - 1,194 um, ``spare_tile0`` at (41, 19) um
     * - ``clock_macro_split_2_net``
       - ``clock_macro_split_2`` at (1351, 650) um
       - ``spare_tile8``, ``20``, ``58`` and ``73``
       - 831 um, ``spare_tile8`` at (1645, 113) um

  In release 2.1 one net, ``clock_pin_split_0_net``, carried four. The
  worst clock slew at typical, 126.71 ps, is not on either net.
* The standard-cell area grew from 960,937 to 963,612 um2 by sign-off's
  figure, and power fell from 58.12 to 58.04 mW.

CI
--

``bash .ci/run`` under ``env -i PATH=$PATH HOME=<empty folder>`` on a clean
clone of ebfb00e passed in 491 s, beside this build's detailed routing,
with synthesis 145 s and placement 176 s by their runtime lines. Its
floorplan check read the same spare reach as the release's placement, and
``make test-antenna-gds`` gave its four expected verdicts. On a clean
clone of 42cbcf3, which adds this record, it passed in 455 s on an idle
host, with synthesis 118 s and placement 153 s.
