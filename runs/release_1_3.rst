Release 1.3
===========

Release 1.3 is the first metal-only revision of release 1.2. It is the flow
of commit 6d5c09f, built from a clean checkout with nothing set but
``PATH``, ``PDK_ROOT`` and ``FLOW_HOME`` and an empty ``HOME``. One command,
``make signoff SIGNOFF_FLAGS=--record``, rebuilt release 1.2's base from
revision 0 of the RTL, applied revision 1 on spare cells
(runs/metal_revision.rst), and signed the revised block off: SIGNOFF PASS,
with frozen, equiv and rtl among the checks, and every own check passing,
``make check-views`` included. The release run ``signoff run --release``
then ended in SIGNOFF PASS. The commit after 6d5c09f, 4978e35, changed the
flow. It added the target ``make metal-locate`` to ``flow/metal.mk``, the
search of runs/metal_revision.rst, which no step of ``make signoff`` runs.
The commits after it up to 6586fcf add records and documents only.

The base that the build rebuilt is release 1.2's:

::

    858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132  build/flow/10_final.odb

This equals the sha256 of release 1.2's own build of commit deb2843.

It carries the corrections of the review of release 1.2 (design review R31
to R35) and the change of the specification behind revision 1 (R30):

* ``make signoff`` builds the views and runs ``make check-views`` among its
  own checks, and the schedule check holds the lanes at fast to their need
  of 0.48 ns (runs/review_1_2_views.rst),
* the post-route ECO stage judges every limit that sign-off and the own
  checks hold, at slow, fast and typical, and its lane retune can take delay
  out (runs/eco.rst, Needs as wide as sign-off),
* the standalone-SDC check fails an unmatched reference and caps its
  allowance at 10 ps (runs/review_1_2_views.rst),
* the spare checks hold at most the placed spares, with used spares named in
  the used-spare list (runs/spare_cells.rst, Used spares),
* the lane offset derived with the delay chain's measured ratio, and its
  remedy planned for the next all-layer revision (Gridiron-ZSE plan, Lane
  offset),
* and the metal-only stage, which maps a netlist change onto spare cells
  and routes only the touched nets (runs/metal_revision.rst).

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - result
   * - commit 45fbf70, on a copy of release 1.2's build
     - the metal-only stage, and SIGNOFF PASS with 30 checks on the revised
       block. Two own checks failed: the floorplan check of that commit
       still wanted every spare tied (``FAIL spare_ties 11 faults, first
       spare_bank0_writer_inverter_1/A is not tied``), and the four-state
       bench never set ``run`` (``too little activity to judge``). Both
       were fixed before the release (R34, and the bench in a738762)
   * - commit 6d5c09f, clean checkout
     - release 1.3

Every step ran with ``env -i PATH=$PATH PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome13`` in front.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 70 min 20 s, of which the base to GDS 27 min and the DRC deck
       24 min
     - ``TOOLS FOUND``, the ECO stage ``nothing needed``, the metal-only
       stage with 0 markers, ``eco-report: nothing needed`` on both
       databases, SIGNOFF PASS with 29 checks passed, figures written to
       runs/signoff.csv, ``SIGNOFF TARGETS PASSED``
   * - ``signoff run signoff/gridiron_zse.toml --release -j 8``
     - 8 min 10 s
     - SIGNOFF PASS, 30 checks passed, goals 2 of 2 and record 16 of 16
       within 2% of runs/signoff.csv

Stage times of the build, 8 threads: synthesis 53 s, placement 135 s,
stitching 16 s, clock trees 468 s, global route with repair in both modes
212 s, detailed route 591 s, ECO reports 123 s, fill and GDS 13 s, the
metal-only stage 203 s, its reports on both databases 314 s, and the
synthesis of revision 1 64 s. They are the lines of the runtime files,
``build/flow/reports/*_runtime.txt`` and, for revision 1's synthesis,
``build/flow/revision/reports/01_synth_runtime.txt``, summed where a step
has several. The metal-only stage's line is ``metal: 203 s`` in
``11_metal_runtime.txt``. The base's stages from
synthesis to fill took their inputs from the same files as release 1.2, and
each wrote the same database.

CI, ``make ci`` on a clean checkout of commit 56c9f3c, which holds this
release's flow and records, passed in 6 min 45 s. Its log ends with the
shell's time and status::

   real	6m44.824s
   user	16m4.077s
   sys	0m47.034s
   exit 0

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release build
   * - setup, func, slow / typical / fast
     - 0
     - +0.548 / +2.796 / +3.156 ns
   * - hold, func, slow / typical / fast
     - 0
     - +0.008 / +0.012 / +0.014 ns
   * - setup, shift, slow
     - 0
     - +16.084 ns
   * - hold, shift, slow / typical / fast
     - 0
     - +0.008 / +0.012 / +0.014 ns
   * - ``lane_d`` output hold, func, fast
     - 0
     - +0.131 ns
   * - clock latency, ``scan_clk`` mean at slow
     - 2.7 ns
     - 2.188 ns
   * - port skew, worst
     - 0.5 ns in func, 1.2 ns in shift
     - 0.213 ns in func, 0.308 ns in shift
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
   * - logic cells of the synthesis of revision 1, buffers and ties aside,
       and registers
     - at most 96,000 cells
     - 31,589 and 7,919
   * - standard-cell area, placed cells
     -
     - 948,830 um2 with 9,635 um2 of spares, 49,232
   * - frozen against the base: cells added, removed, resized, moved
     - 0 each (base layers, placement and clock tree kept)
     - 0, 0, 0, 0, with 190 nets rerouted
   * - equiv against the synthesis of revision 1, rtl against the RTL
     - every point proved
     - 7,920 of 7,920 and 8,519 of 8,519 registers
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

The worst hold in both modes at slow, +0.008 ns, is the scan path of
release 1.2, from ``bank_mux.read_address[4]`` to
``bank_mux.word_count[29]/SCD`` on ``clk_ro``. The change did not touch it.

The cell count is sign-off's ``size`` check on
``build/flow/revision/01_synth.v``, in the log of ``make signoff`` and, with
its limit, in ``build/signoff/gridiron_zse/report.json``, whose ``size``
figures also give ``registers`` as 7919::

   PASS  size         2 of 2 items passed, 7 s
           note: the design has 31589 of the 64000 cells planned

   "text": "31589 cells (at most 96000), buffers and ties aside; 64000 planned"

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - tools
     - ``TOOLS FOUND: 9 tools, read_slang, klayout.db, 15 kit files``
   * - floorplan on the revised database
     - pass, every floorplan rule, ``spare_used 4 of 600 spares used as
       listed``, the 596 others tied, none in a chain or on a clock
   * - skew schedule, slow
     - pass, 20 of 20 offsets (16 macro clock pins, 4 lane registers) and
       32 of 32 scanner spreads, A_CLK -0.960 to -0.875 ns, B_CLK -0.883 to
       -0.875 ns, lanes +1.179 to +1.180 ns against plan -0.90 and +1.12,
       every offset within 1.2 ns
   * - skew schedule, fast
     - pass, 20 of 20 offsets and 32 of 32 scanner spreads, A_CLK -0.393 to
       -0.363 ns, B_CLK -0.376 to -0.368 ns, lanes +0.511 ns against plan
       -0.41 and +0.515, at least the 0.48 ns need
   * - clock tree, func
     - pass, clk_line skew 0.485 ns at slow and 0.241 ns at fast, clk_ro
       0.444 and 0.151 ns, pclk 0.027 and 0.016 ns; latest register 2.467 ns
       (a lane register), latest unscheduled ``clk_ro`` register 2.270 ns
   * - clock tree, shift
     - pass, the readout domain's mean 0.058 ns before the line domain's at
       slow (at most 0.32) and 0.033 ns at fast (at most 0.12), the APB
       domain's 0.151 and 0.047 ns after it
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
       within 3.84 ps of sign-off at every endpoint, the chip view of
       ``lane_d`` (hold +0.955 and +0.086 ns, setup +2.858 and +4.242 ns at
       slow and fast) and the chain table

At each corner the schedule check prints one line for each of the 20
offsets, the ``A_CLK`` and ``B_CLK`` pins of the eight macros and the four
``lane_d`` registers, and one for the spread of each of the 32 scanners'
working registers, 52 lines in all (``build/flow/logs/check_skew_schedule_slow.log``
and ``_fast.log``). The hand-off figures give the same count
(runs/handoff_figures.rst)::

   slow A_CLK bank 0                            -0.875 to -0.875 ns over 2, plan -0.900, 0 failed, pair difference 0.000
   slow lane_d registers                        +1.179 to +1.180 ns over 4, plan +1.120, 0 failed, pair difference 0.001
   slow scanner spread                          largest 0.012 ns over 32 scanners, 0 failed

Release 1.2's build prints the same 52 lines at each corner. The README's
"40 of 40 at each corner" for release 1.2 counted its 20 offsets at both
corners together.

Open items
----------

* The lane offset sits at +1.180 ns at slow, 20 ps under its 1.2 ns limit,
  because the delay chain keeps 0.43 of its slow delay at fast where the
  plan took 0.46 (design review R35). The remedy, a delay cell on each
  ``lane_d`` between register and port buffer, is planned for the next
  all-layer revision (Gridiron-ZSE plan, Lane offset). This release keeps
  release 1.2's base layers.
* The metal-only stage's detailed router moved the wires of 152 nets that
  the change did not touch, 13 of them clock nets (runs/metal_revision.rst).
* No spare flop can be used by a metal-only change. Their ``CLK`` and
  ``RESET_B`` are tied, the floorplan and clock tree checks fail a spare
  flop on a clock tree, and a new clock sink would change the clock tree
  that ``[frozen]`` keeps (Gridiron-ZSE integration, Spare cells).
* The comment of ``constraints/skew_schedule.tsv`` still states the
  plan's old ratio of 0.46. The file is an input of the clock-tree stage, so
  correcting it waits for the next all-layer revision.
* Hold margins are thin: +0.008 ns at slow and +0.014 ns at fast, in both
  modes, on a path that the change did not touch.
* Two mutants survive and are listed in runs/mutants.rst: the never-reset
  ``line_reset_sync.synced`` and the inverted test enable of one scanner's
  working-register clock gate.
* The ECO stage's repair path ran on scratch copies of release 1.2's routed
  block (runs/eco.rst); on this build it found nothing to do.
* ``signoff run`` reports ``lock`` as not applicable in the release
  worktree, which has no lock folder beside it. In the main checkout of the
  same commit's limits, ``signoff run --only lock`` passed 2 of 2 items.
