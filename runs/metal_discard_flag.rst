Discard flag on release 2.0's base
==================================

The discard flag is a scratch change on the base layers of release 2.0,
made to run the metal-only stage and its sign-off on that base. It is not a
release, no revision of the chip, and ``ID`` keeps its value. The folder
``eco/changes/discard_flag`` holds it: patches to the RTL, model, cases and
bench, the netlist change ``metal_patch.tcl`` and the sign-off
configuration ``gridiron_zse_eco.toml``.

The sections from The change to The stage's checks failing once record the
first layout of the change and the runs that led to it. That layout failed
the floorplan check's spare reach. The section Flag from the discard net
records the present layout, which loads the flag without a NAND2 and was
placed by a stage that weighs the reach a spare leaves.

The change
----------

``STATUS`` bit 3 reads 1 once a hand-over has discarded its frame, and is
cleared by ``rst_line_n`` alone. In the RTL the flag is set by
``discarding``, the next state of the discard counter's event register
``frame_ctrl.count_discarded``. On the base layers it takes five spares:

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - gate
     - kind
     - spare
     - function
   * - ``discarded``
     - line flop
     - ``spare_tile72_line_flop_0`` behind ``spare_tile72_line_icg_0``
     - ``GATE`` of the clock gate on the discard register's ``D``, so the
       flop loads ``D`` (1) at the edge where that register rises. Reset from
       ``place16430``, a buffer of the synchronized ``rst_line_n``.
   * - ``one``
     - nand2
     - ``spare_tile72_nand2_0``
     - both inputs left on their tie-low cell, the flop's 1
   * - ``status_n``
     - inverter
     - ``spare_tile16_inverter_0``
     - the base's STATUS decode ``_65159_/Y``, inverted
   * - ``status_read``
     - nor2
     - ``spare_tile74_nor2_0``
     - a served STATUS read, from ``status_n`` and the base's inverted
       served read on ``place15350/X``
   * - ``status_bit``
     - mux2
     - ``spare_tile22_mux2_0``
     - ``A0`` the old ``D`` of ``apb_regs.response_data[3]``, ``A1`` the
       flag, ``S`` the served STATUS read, into that register's ``D``

The flop's ``CLK`` stays on the spare clock gate's ``GCLK``, where the base
put it, so the line tree has the same sinks as before. ``eco/metal_locate.py``
found the two base nets of the read path in the base's hand-off netlist
``build/views/gridiron_zse.v``, with the roots ``_65159_/Y`` and
``_65192_/X``:

::

    cone of 18 nets and 13 inputs, 16384 vectors
    target status: a0&a1&~(a2|a3|a4|a5|a6|a7|a8|a9), true in 5834 of 16384 vectors
      equal   net _31441_ driven by _65159_ (sg13g2_nor2_1), 1 loads
    target served_read_n: ~(rs&~ack&~hw), true in 12359 of 16384 vectors
      equal   net _31474_ driven by _65192_ (sg13g2_or2_1), 4 loads

and, searched over the cones of all 32 response registers, the buffered
copies of ``_31474_``:

::

    cone of 897 nets and 1489 inputs, 16384 vectors
    target served_read_n: ~(rs&~ack&~hw), true in 12343 of 16384 vectors
      equal   net _31474_ driven by _65192_ (sg13g2_or2_1), 4 loads
      equal   net net15349 driven by place15350 (sg13g2_buf_1), 6 loads
      equal   net net15350 driven by place15351 (sg13g2_buf_1), 8 loads
      equal   net net15351 driven by place15352 (sg13g2_buf_1), 6 loads

The leaves were ``apb_hold_address[0]`` to ``[9]`` (``a0`` to ``a9``),
``apb_front.hold_write`` (``hw``), ``apb_regs.apb_request_sync.synced``
(``rs``) and ``apb_ack`` (``ack``). ``make eco-source eco-cases
CHANGE=discard_flag`` applied the four patches without fuzz and printed
``12 cases equal the model's``.

Base and commands
-----------------

The base is the development build of commit 4997671, copied whole into the
worktree's ``build`` with ``cp -a --reflink=auto``. That build printed
``SIGNOFF PASS gridiron_zse: 29 passed`` and ``SIGNOFF TARGETS PASSED
(signoff/gridiron_zse.toml)`` and ended with ``rc 0``:

::

    a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24  build/flow/10_final.odb
    216a89a2fa3dec1b707a00b563bb6d41b07797e67a54bb804b3f4fad325917b4  build/flow/final.gds

The release build of the same commit, in a clean worktree of its own,
wrote ``10_final.odb`` and ``final.gds`` with the same two sha256 sums and
signed off with ``SIGNOFF PASS``. Release 2.0's record gives that build's
figures. ``BASE_SHA256`` in ``eco/eco.mk`` holds the database's sum,
and ``make base-manifest`` wrote ``eco/base_manifest.sha256``, 60 files,
which the release worktree's files also pass. Both runs below used this
environment and four threads, on a machine that also ran the release
build:

::

    env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/scratch2home \
      make metal CHANGE=discard_flag THREADS=4 ROUTE_THREADS=4
    env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/scratch2home \
      make signoff-eco CHANGE=discard_flag THREADS=4 ROUTE_THREADS=4

``make metal`` built ``11_metal.odb`` with its spacing and clock checks in
4 min 2 s. ``make signoff-eco`` then found it up to date, and the change's
synthesis too, which the first attempt below had made in 83 s. It ran the
GDS, the timing reports, the views, sign-off and the own checks.

The stage
---------

From ``make metal``:

::

    BASE IS THE RELEASE'S: build/flow/10_final.odb sha256 a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24
    BASE SCRIPTS ARE THE RELEASE'S: 60 files of eco/base_manifest.sha256
    rerouted nets 14, touched 14, untouched 0, clock nets 0 (0 named by the patch), faults 0
    metal: 172 s
    PASS spacing: 495 shapes of 14 touched nets keep the spacing of 15 nets of non-default rules and 2335 clock nets (94333 shapes), 326 shapes reaching within 1.0 um of 60 touched pins measured outside that
    PASS clock parasitics: 2350 clock nets compared, largest change 0.829 fF on clknet_2_0_0_line_register_root_net, tolerance 1.0 fF, faults 0

The route logs:

::

    metal route pass 1: 14 nets to route, 48268 held nets with 735738 shapes
    metal route pass 1: 15 held nets of non-default rules and 2335 other clock nets, 94333 shapes grown by their extra spacing, 19 of them cut back around 60 pins of the touched nets
    metal route pass 1: router markers 0, nets without wires 0, antenna violations 0 on 0 nets
    metal route pass 2: 1 nets to route, 48281 held nets with 305 shapes
    metal route pass 2: router markers 0, nets without wires 0, antenna violations 0 on 0 nets

The closest new wires to clock nets, from ``reports/11_metal_spacing.txt``:

::

    closest clock net on Metal2     0.755 um (needs 0.630 um), net16429 to clknet_3_6__leaf_line_write_root_0_net
    closest clock net on Metal3     0.635 um (needs 0.630 um), metal_discarded to clknet_2_0_1_line_register_root_net
    closest clock net on Metal4     1.720 um (needs 0.630 um), metal_status_n to clknet_7_16__leaf_line_register_root_net
    closest clock net on Metal5     1.480 um (needs 0.630 um), _06902_ to clknet_4_0_0_line_gate_root_net

The rerouted nets, from ``reports/11_metal_rerouted.txt``. The stage wrote
the goal ``nets_rerouted`` at 14 for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - net
     - state
     - why it is touched
   * - ``_01741_``
     - changed
     - old ``D`` of ``response_data[3]``, now the mux's ``A0``
   * - ``_06902_``
     - changed
     - the discard register's ``D``, now also the clock gate's ``GATE``
   * - ``_31441_``
     - changed
     - the STATUS decode, now also the inverter's input
   * - ``net15349``
     - changed
     - the inverted served read, now also the NOR2's ``B``
   * - ``net16429``
     - changed
     - the line reset from ``place16430``, now also the flop's ``RESET_B``
   * - ``metal_discarded``, ``metal_one``, ``metal_status_bit``,
       ``metal_status_n``, ``metal_status_read``
     - added
     - the patch's new nets
   * - ``spare_tile16_tie_0_net``, ``spare_tile22_tie_0_net``,
       ``spare_tile72_tie_1_net``, ``spare_tile74_tie_0_net``
     - changed
     - tie nets that lost the pins which the patch wired

The stage's timing reports against the base's, worst slack in ns through
the nets that the patch reads, from ``reports/11_metal_timing.txt``:

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - net
     - report
     - base
     - change
   * - ``_01741_``
     - func slow setup and hold
     - +5.639, +0.851
     - +4.469, +1.656
   * - ``_06902_``
     - func slow setup and hold
     - +2.748, +1.296
     - +1.932, +1.994
   * - ``_01741_``
     - func fast hold
     - +0.308
     - +0.584
   * - ``net16429``
     - func fast hold
     - +0.739
     - +0.706 at the spare flop's ``RESET_B``

The block's worst func slow setup went from +0.457 to +0.448 ns, and hold
stayed +0.158 ns at slow and +0.061 ns at fast. The timing step printed:

::

    eco-report: 4 needs on build/eco/discard_flag/flow/11_metal.odb
    needed: func slow clock-tree spare_tile72_line_flop_0/CLK is a spare flop on clk_line
    metal timing: nothing needed on build/eco/discard_flag/flow/11_metal.odb but 4 clocked spare flop lines of the patch's flops

Sign-off
--------

The change's sign-off ran with its own configuration, the base's
``10_final.odb`` as the frozen start and the stage's goal file. Every check
passed but ``record``, since ``runs/signoff.csv`` had no row for the new
configuration name:

::

    PASS  equiv        6 of 6 items passed, 187 s
    PASS  frozen       11 of 11 items passed, 314 s
    PASS  clocks       13 of 13 items passed, 362 s
    PASS  routing      6 of 6 items passed, 412 s
    PASS  lvs          10 of 10 items passed, 753 s
    PASS  drc          3 of 3 items passed, 2314 s
    PASS  goals        9 of 9 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gridiron_zse_discard_flag: run once with --record, and commit it
    figures: bench_drain_ns=81920 synth_cells=43250 die_area_um2=3.4545e+06 core_area_um2=3.3194e+06 cell_area_um2=9.4618e+05 wire_length_um=3.056e+06 power_mw=58.128 period_ns=7.143 setup_slack_ns=0.44774 hold_slack_ns=0.060541 timed_endpoints=45824 exceptions=25 excepted_endpoints=3497 max_delays_ns=171.43
    SIGNOFF FAIL gridiron_zse_discard_flag (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

The change is therefore not signed off. The goals include
``nets_rerouted`` at 14 from the stage's goal file and no added, removed,
resized or moved cell. The frozen check holds the base layers, placement
and clock tree, so the tree has no new sink: the spare flop's ``CLK`` was
on its gate's ``GCLK`` in the base. With the gate enabled, timing counts it
as a clocked pin, and the line domain's unscheduled pins go from 7,490 in
the base's clock-tree check to 7,491. The rerouted nets listed again from
sign-off's frozen DEFs (``eco/rerouted_nets.py`` on ``frozen/start.def``
and ``frozen/final.def``):

::

    rerouted nets 14, touched 14, untouched 0, clock nets 0 (0 named by the patch), faults 0

The own checks on the changed block, in the order that they ran. The
spacing and clock-parasitics checks were up to date from ``make metal``
above, and neither failed:

::

    PASS  spare_used             6 of 673 spares used as listed (build/eco/discard_flag/flow/11_metal_spares.tsv), off 2350 clock-tree nets and the chains
    FAIL  spare_reach            2 faults, first 70 of 37649 logic cells lie beyond 200.0 um of an unused mux2, worst 225.9 um from _64517_ to spare_tile62_mux2_0
                                 115 of 34469 logic cells lie beyond 300.0 um of an unused line_flop, worst 356.3 um from _43904_ to spare_tile18_line_flop_0
    FLOORPLAN CHECK FAILED: 1
    check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at slow
    PASS func slow 58 spare flops behind 58 spare clock gates, 1 gates enabled
    PASS func slow clk_line  skew 0.539 ns over 7491 unscheduled pins, 1.957 to 2.496 ns (banks[2].bank.segment[3].scanner.step[2]$_DFFE_PN1P_/CLK to banks[3].bank.capture.row_address[0]$_DFFE_PP_/CLK), limit 0.6
    check_clock_tree: clean in shift at fast
    PASS hold buffers take 0.80% of the standard-cell area, limit 8%
    SCAN SHIFT PASS: build/eco/discard_flag/views/gridiron_zse.v, 7919 scan flops in 8 chains, 58 spare flops apart
    XPROP PASS: netlist build/eco/discard_flag/views/gridiron_zse.v
    PASS  tm2_spacing  60 TopMetal2 shapes, widest 4.80 um, 0 wider than 5 um, none closer than 5 um over more than 50 um
    check_views: 0 failures
    SIGNOFF TARGETS FAILED (eco/changes/discard_flag/gridiron_zse_eco.toml): signoff:FAIL check-floorplan-final

``make signoff-eco`` took 64 min 19 s and ended with status 2.

The floorplan check holds every logic cell within 200 um of an unused
spare gate of each kind and 300 um of an unused spare flop of its domain,
and the base leaves little over (mux2 185.9 um, line flop 266.3 um).
Taking ``spare_tile22_mux2_0`` and the ``spare_tile72`` line flop group
leaves 70 and 115 cells beyond those limits. ``make
check-floorplan-final`` in a scratch copy, on the layout with the served
read from ``place15350`` and the first reset, which used the
``spare_tile22`` group, its NAND2 and the ``spare_tile16`` mux2, failed on
the NAND2 instead (``worst 223.8 um from _70039_ to spare_tile60_nand2_0``).
The stage then picked the nearest free spare and did not weigh the cover
left behind, and both layouts of this change broke the cover. We did not
change the check for it.
Two ways were open: take the flop's ``D`` from the discard net itself,
which is 1 whenever the gate is enabled, so that no NAND2 is needed, and
let the stage prefer, among near spares, one whose use keeps the cover.
Both were run later (Flag from the discard net, below).

We then recorded the change's figures, ``signoff run
eco/changes/discard_flag/gridiron_zse_eco.toml -D flow=build/flow -D
eco=build/eco/discard_flag/flow --record --only
design,size,bench,placement,routing,parasitics,corners,slack,exceptions,constrained,power``,
into ``runs/signoff.csv``, in 7 min 46 s. It printed ``N/A   record       14
figures were written to runs/signoff.csv, not compared`` and the same
figures as the full run. No full run has yet shown the record check
passing with that row.

What failed on the way
----------------------

The first three runs of the stage on this base failed, each for a reason
that the next fix removed. The first two routes ran in a scratch copy of
the worktree on the development build's database, as ``make metal
CHANGE=discard_flag METAL_BASE=... METAL_BASE_DEF=... BASE_SHA256=...
BASE_MANIFEST=...`` with four threads (3 min 19 s and 4 min 3 s). The
third route ran there too, and again in the first ``make signoff-eco`` of
the worktree, which wrote the same ``11_metal.def`` (sha256
196199018f...) and stopped after about 19 minutes.

* The first route took ``spare_tile16_line_flop_0``, the nearest free line
  flop group, and stopped with ``metal route pass 1: router markers 2``:
  two shorts on Metal2 between ``metal_discarded`` and
  ``banks\[0\].bank.write_data\[1\]`` at (194.3, 549.2) um. The base routes
  a vertical Metal2 wire of that net from 543.38 to 553.66 um over the
  flop's open ``Q`` pin, so no via reaches the pin, and the router may not
  move held wires. The stage now passes over a spare whose wired pin has no
  room for a Via1 landing at Metal2's spacing from other nets' shapes, and
  lists it in ``reports/11_metal.rpt`` (commit 2542df1). On this base the
  ``Q`` pins of ``spare_tile16``, ``spare_tile15`` and ``spare_tile10``'s
  line flops are covered so, and with the first reset net also the ``X``
  pin of ``spare_tile74_mux2_0``.
* The second route passed, but the clock comparison failed:

  ::

      FAULT clknet_7_17__leaf_line_register_root_net moved by -1.270 fF total and -1.963 fF coupling
      FAIL clock parasitics: 2350 clock nets compared, largest change 1.963 fF on clknet_7_17__leaf_line_register_root_net, tolerance 1.0 fF, faults 1

  The served read ``_31474_`` runs 0.22 to 0.28 um beside that clock leaf
  for 24 um in the base, and its new route keeps three times the minimum,
  so the coupling went. The patch now reads the same function from
  ``net15349``, which in the base has no run of over 0.5 um within
  0.63 um of a clock net (commit 464962a). The largest change fell to
  0.822 fF.
* The first ``make signoff-eco`` stopped at the timing reports with 10
  needs:

  ::

      needed: func slow fanout over the limit at 1 drivers, place16363/X with 9 loads, limit 8
      needed: func slow clock-tree spare_tile22_line_flop_0/CLK is a spare flop on clk_line

  The flop's reset came from the discard register's own reset net, whose
  buffer already drove eight loads. The patch now takes the reset from
  ``place16430``, a buffer of the same tree with five loads (commit
  267a813), which also moved the flop to ``spare_tile72``. The clock-tree
  line is the base's rule that every spare clock gate stays disabled, which
  a patch that enables one breaks by design. The stage now accepts that
  line for the flops in the used-spare list alone and fails on any other
  need (commit ee308e9).

.. list-table::
   :header-rows: 1
   :widths: 30 22 24 24

   * - run
     - line flop group
     - stopped at
     - largest clock-net change
   * - first route
     - ``spare_tile16``
     - 2 router markers
     - -
   * - pins that a via reaches
     - ``spare_tile22``
     - clock parasitics, 1 fault
     - 1.963 fF
   * - served read from ``place15350``
     - ``spare_tile22``
     - timing reports, 10 needs
     - 0.822 fF
   * - reset from ``place16430``
     - ``spare_tile72``
     - ``SIGNOFF FAIL`` on record, floorplan check on spare reach
     - 0.829 fF

The stage's checks failing once
-------------------------------

Each check of the stage failed on a bad input on this base. The base checks
ran in a scratch copy of the worktree, whose ``build/flow`` is the worktree's,
and every file was restored after:

::

    make metal-base BASE_SHA256=858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132
    BASE CHANGED: build/flow/10_final.odb has sha256 a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24, the release's has 858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132

    make metal-base METAL_BASE=/tmp/scratch2work/10_final_flipped.odb     (one bit changed at byte 45,000,001)
    BASE CHANGED: /tmp/scratch2work/10_final_flipped.odb has sha256 2bee30193c8ff7c8a6a8b356533836ef70315e5079bd5c2cbee5afc01dcc135f, the release's has a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24

    make metal-base     (a comment line added to flow/route.tcl)
    BASE SCRIPTS CHANGED since the release (eco/base_manifest.sha256):
      flow/route.tcl: FAILED

    make metal-base     (an empty flow/extra.tcl added)
    BASE SCRIPTS CHANGED since the release (eco/base_manifest.sha256): files added or removed
      added   flow/extra.tcl

    make metal-base     (constraints/skew_schedule.tsv removed)
    BASE SCRIPTS CHANGED since the release (eco/base_manifest.sha256):
      constraints/skew_schedule.tsv: FAILED open or read

Each of these ended with status 2. The copy passed again once restored.

``eco/rerouted_nets.py`` on the base's DEF and the third route's, whose
13 nets were all touched, with ``metal_status_read`` left out of the
touched list, and then with ``_31474_`` added to it:

::

    FAULT metal_status_read added but not touched by the patch
    rerouted nets 13, touched 12, untouched 1, clock nets 0 (0 named by the patch), faults 1
    FAULT _31474_ touched by the patch but not rerouted
    rerouted nets 13, touched 13, untouched 0, clock nets 0 (0 named by the patch), faults 1

``eco/metal_spacing.tcl`` on a copy of the third route's ``11_metal.odb``
with a net ``spacing_probe`` added, a 2 um Metal3 wire 0.30 um beside
``clknet_7_17__leaf_line_register_root_net``:

::

    FAULT spacing_probe on Metal3 0.300 um from clknet_7_17__leaf_line_register_root_net, which needs 0.630 um, at 103.500 610.660 um
    FAIL spacing: 1 new shapes closer to a trunk or clock net than its spacing

The clock comparison failed on the second route above. The timing check's
``grep`` of the used spare flops, on the needs file of the first ``make
signoff-eco``, kept the six fanout lines and accepted the four clock-tree
lines of ``spare_tile22_line_flop_0``.

Flag from the discard net
-------------------------

Both ways named under Sign-off were taken at commit c6edc66.

* The flop's ``D`` is the discard register's next state
  (``frame_ctrl.count_discarded$_DFF_PN0_/D``), the net that also enables
  its clock gate. The gate passes an edge only while that net is 1, so the
  flop loads 1 as before, and the NAND2 ``one`` is gone.
* The stage takes, among the spares of a kind that lie within the kind's
  reach (200 um for gates, 300 um for flops) of the pins' mean, one whose use
  keeps every logic cell within reach of another unused spare of that kind.
  Of those it takes the nearest whose wired pins a via reaches. Where no
  near spare keeps the cover, it takes the one that leaves the fewest cells
  beyond. The
  floorplan check's reach rules moved into ``scripts/spare_reach.tcl``,
  which the check and the stage both source, and the stage reads the logic
  cells and their domains with the base's ``flow/clock_domains.tcl``. The
  stage writes the reach that each used spare's kind keeps into
  ``reports/11_metal.rpt``.
* The wire walk that the patch, route and spacing steps each had is one
  file, ``eco/wire_shapes.tcl``.

The floorplan check with the rules moved printed the same lines on the
base's ``10_final.odb`` as before the move, 50 s against 52 s.

The base is release 2.0's release build, copied whole into the worktree's
``build`` with ``cp -a --reflink=auto``. Its ``10_final.odb`` has sha256
a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24. The
runs used this environment and four threads:

::

    env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/scratch3home \
      make metal CHANGE=discard_flag THREADS=4 ROUTE_THREADS=4
    env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/scratch3home \
      make check-floorplan-final CHANGE=discard_flag FINAL_DB=build/eco/discard_flag/flow/11_metal.odb \
      FINAL_DEF=build/eco/discard_flag/flow/11_metal.def FINAL_SPARES=build/eco/discard_flag/flow/11_metal_spares.tsv \
      LOGS=build/eco/discard_flag/flow/logs CHECKS_DIR=build/eco/discard_flag/flow/checks THREADS=4 ROUTE_THREADS=4
    env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/scratch3home \
      make signoff-eco CHANGE=discard_flag THREADS=4 ROUTE_THREADS=4 SIGNOFF_FLAGS=--record

The second command passes the variables that ``make signoff-eco`` gives
``signoff-level``, so the floorplan check ran on the changed block with its
used-spare list as sign-off would run it. A variable given on make's
command line passes to every recursive make, so ``SIGNOFF_FLAGS`` reached
``signoff-level`` and the record check wrote the change's row in the same
run.

The stage
~~~~~~~~~

The patch now takes four spares and a clock gate:

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 22 22

   * - gate
     - kind
     - spare
     - distance from the pins' mean, um
     - reach its kind keeps, um
   * - ``discarded``
     - line flop
     - ``spare_tile22_line_flop_0`` behind ``spare_tile22_line_icg_0``
     - 175.42
     - 298.1, limit 300
   * - ``status_n``
     - inverter
     - ``spare_tile16_inverter_0``
     - 82.35
     - 192.2, limit 200
   * - ``status_read``
     - nor2
     - ``spare_tile74_nor2_0``
     - 59.10
     - 188.5, limit 200
   * - ``status_bit``
     - mux2
     - ``spare_tile16_mux2_0``
     - 149.74
     - 185.9, limit 200

Each was the nearest spare of its kind whose pins a via reaches, so the
reach passed over no spare in this patch. ``spare_tile74_mux2_0`` at
106.46 um was passed over because no via reaches its ``X``. From
``reports/11_metal.rpt``:

::

    Reach kept by the kind of each used spare
      spare_tile22_line_flop_0       line_flop  worst 298.1 um from _70039_ to spare_tile72_line_flop_0 over 34469 logic cells, 0 beyond 300 um
      spare_tile16_inverter_0        inverter   worst 192.2 um from banks\[0\].bank.writer.data_stage\[5\]$_DFF_P_ to spare_tile15_inverter_0 over 37649 logic cells, 0 beyond 200 um
      spare_tile74_nor2_0            nor2       worst 188.5 um from place17201 to spare_tile68_nor2_0 over 37649 logic cells, 0 beyond 200 um
      spare_tile16_mux2_0            mux2       worst 185.9 um from _58992_ to spare_tile43_mux2_0 over 37649 logic cells, 0 beyond 200 um

``make metal`` took 4 min 34 s:

::

    BASE IS THE RELEASE'S: build/flow/10_final.odb sha256 a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24
    BASE SCRIPTS ARE THE RELEASE'S: 60 files of eco/base_manifest.sha256
    rerouted nets 12, touched 12, untouched 0, clock nets 0 (0 named by the patch), faults 0
    metal: 212 s
    PASS spacing: 471 shapes of 12 touched nets keep the spacing of 15 nets of non-default rules and 2335 clock nets (94333 shapes), 273 shapes reaching within 1.0 um of 49 touched pins measured outside that
    PASS clock parasitics: 2350 clock nets compared, largest change 0.822 fF on spare_tile22_line_clock, tolerance 1.0 fF, faults 0

The route needed one pass:

::

    metal route pass 1: 12 nets to route, 48269 held nets with 735774 shapes
    metal route pass 1: 15 held nets of non-default rules and 2335 other clock nets, 94333 shapes grown by their extra spacing, 11 of them cut back around 49 pins of the touched nets
    metal route pass 1: router markers 0, nets without wires 0, antenna violations 0 on 0 nets

and the closest new wires to clock nets were:

::

    closest clock net on Metal2     0.755 um (needs 0.630 um), metal_discarded to clknet_3_1__leaf_line_write_root_0_net
    closest clock net on Metal3     0.635 um (needs 0.630 um), metal_status_read to clock_pin_split_0_net
    closest clock net on Metal4     0.755 um (needs 0.630 um), _06902_ to clknet_7_26__leaf_line_register_root_net

The 12 touched nets are the first layout's five base nets, its new nets
less ``metal_one``, and ``spare_tile16_tie_0_net``,
``spare_tile22_tie_1_net`` and ``spare_tile74_tie_0_net``, which lost the
pins that the patch wired. The goal file
holds ``nets_rerouted`` at 12. The stage's timing reports, worst slack in ns
through the nets that the patch reads:

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - net
     - report
     - base
     - change
   * - ``_01741_``
     - func slow setup and hold
     - +5.639, +0.851
     - +5.142, +1.199
   * - ``_06902_``
     - func slow setup and hold
     - +2.748, +1.296
     - +2.212, +1.558 at the spare flop's ``D``
   * - ``_01741_``
     - func fast hold
     - +0.308
     - +0.435
   * - ``net16429``
     - func fast hold
     - +0.739
     - +0.642 at the spare flop's ``RESET_B``

::

    metal timing: nothing needed on build/eco/discard_flag/flow/11_metal.odb but 4 clocked spare flop lines of the patch's flops

The floorplan check on the changed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second command above took 47 s and printed ``FLOORPLAN CHECK PASSED``
with:

::

    PASS  spare_reach            worst in um over 37649 logic cells (1285 in no domain): inverter 192.2, nand2 188.7, nor2 188.5, mux2 185.9, buffer 192.7, line_flop 298.1, readout_flop 288.4, apb_flop 271.0
    PASS  spare_used             5 of 673 spares used as listed (build/eco/discard_flag/flow/11_metal_spares.tsv), off 2350 clock-tree nets and the chains

The check's worst reach of each used kind equals the stage's figure above.

The first layout's patch on the new stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the reach choose, the patch of the first layout, with its NAND2,
ran through the new stage in a scratch change folder (``make
build/eco/discard_old/flow/11_metal.odb CHANGE=discard_old
CHANGE_DIR=...``, 3 min 46 s). It routed 13 touched nets clean. Its report
listed:

::

    Spares passed over
      spare_tile72_line_flop_0 at 136.82 um, leaves 115 of 34469 logic cells beyond 300 um of an unused line_flop, worst 356.3 um
      spare_tile22_nand2_0 at 19.32 um, leaves 78 of 37649 logic cells beyond 200 um of an unused nand2, worst 223.8 um
      spare_tile74_mux2_0 at 106.46 um, no via reaches spare_tile74_mux2_0/X

The 115 cells and 356.3 um are the figures of the first layout's floorplan
check, and the 223.8 um that of the scratch copy's. No near NAND2 kept the
cover, so the stage took ``spare_tile62_nand2_0`` at 191.58 um, the one
that left fewest cells beyond. The floorplan check on that block failed
as the stage's report said:

::

    FAIL  spare_reach            1 faults, first 3 of 37649 logic cells lie beyond 200.0 um of an unused nand2, worst 201.4 um from _70335_ to spare_tile28_nand2_0

So the stage's choice alone did not keep the cover for this change, and the
flag taken from the discard net, which uses no NAND2, did.

Sign-off
~~~~~~~~

``make signoff-eco`` took 63 min 30 s and ended with status 0. It made
the GDS, the change's synthesis (88 s), the timing reports, the views,
the sign-off run with ``--record`` and the own checks. The run's lines:

::

    BASE IS THE RELEASE'S: build/flow/10_final.odb sha256 a5be51d493a1ffcbb18fe4f08ffaf4bdd3526786f82dd5d5f20f41beb95b8f24
    BASE SCRIPTS ARE THE RELEASE'S: 60 files of eco/base_manifest.sha256
    metal timing: nothing needed on build/eco/discard_flag/flow/11_metal.odb but 4 clocked spare flop lines of the patch's flops
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  frozen       11 of 11 items passed, 220 s
    PASS  clocks       13 of 13 items passed, 274 s
    PASS  routing      6 of 6 items passed, 399 s
    PASS  lvs          10 of 10 items passed, 662 s
    PASS  drc          3 of 3 items passed, 2211 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_drain_ns=81920 synth_cells=43250 die_area_um2=3.4545e+06 core_area_um2=3.3194e+06 cell_area_um2=9.4618e+05 wire_length_um=3.0554e+06 power_mw=58.128 period_ns=7.143 setup_slack_ns=0.33096 hold_slack_ns=0.060541 timed_endpoints=45826 exceptions=25 excepted_endpoints=3497 max_delays_ns=171.43
    SIGNOFF PASS gridiron_zse_discard_flag: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The own checks on the changed block, in the order that they ran:

::

    FLOORPLAN CHECK PASSED
    check_skew_schedule: every offset within 0.1 ns of plan and 1.2 ns of zero at slow
    check_skew_schedule: every offset within 0.1 ns of plan, the lanes at least 0.240 ns, and 1.2 ns of zero at fast
    PASS func slow 58 spare flops behind 58 spare clock gates, 1 gates enabled
    PASS func slow clk_line  skew 0.583 ns over 7491 unscheduled pins, 1.957 to 2.540 ns (banks[2].bank.segment[3].scanner.step[2]$_DFFE_PN1P_/CLK to spare_tile22_line_flop_0/CLK), limit 0.6
    PASS hold buffers take 0.80% of the standard-cell area, limit 8%
    SCAN SHIFT PASS: build/eco/discard_flag/views/gridiron_zse.v, 7919 scan flops in 8 chains, 58 spare flops apart
    XPROP PASS: netlist build/eco/discard_flag/views/gridiron_zse.v
    PASS  tm2_spacing  60 TopMetal2 shapes, widest 4.80 um, 0 wider than 5 um, none closer than 5 um over more than 50 um
    check_views: 0 failures
    SIGNOFF TARGETS PASSED (eco/changes/discard_flag/gridiron_zse_eco.toml)
    rerouted nets 12, touched 12, untouched 0, clock nets 0 (0 named by the patch), faults 0

The spacing and clock-parasitics checks were up to date from ``make
metal``. The last line lists the rerouted nets again from sign-off's frozen
DEFs. The record check wrote the change's 14 figures into
``runs/signoff.csv`` in place of the row of the first layout's partial run.
The change is signed off.

Two figures came closer to their limits:

* The worst setup at slow went from +0.457 to +0.331 ns, on
  ``banks[0].bank.merger.header_pending`` to
  ``banks[0].bank.writer.space_drops[4]``, whose nets the patch did not
  touch. The new route of ``_06902_``, which now reaches the flop at
  ``spare_tile22``, runs beside two of them: in sign-off's slow extraction it couples 11.24 fF onto
  ``net17631`` (``place17632/X``, 97.7 to 106.3 fF in all) and 4.90 fF onto
  ``net14689``, and ``metal_discarded`` couples 5.12 fF onto ``_30191_``.
  The stage holds new wires three times the minimum apart from clock nets
  alone. The first layout cost 9 ps of setup.
* The line domain's skew at slow went from 0.539 ns on the first layout to
  0.583 ns against 0.6,
  since the used flop's ``CLK`` at ``spare_tile22`` is the domain's latest
  pin at 2.540 ns. It was a sink of the tree before, behind its disabled
  gate, and the tree is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first layout
     - flag from the discard net
   * - spares used, with clock gates
     - 6
     - 5
   * - touched and rerouted nets
     - 14
     - 12
   * - largest clock-net change
     - 0.829 fF
     - 0.822 fF
   * - worst reach of a used kind, um
     - mux2 225.9, line flop 356.3
     - mux2 185.9, line flop 298.1
   * - floorplan check
     - fails on spare reach
     - passes
   * - worst setup at slow, ns
     - +0.448
     - +0.331
   * - worst hold at fast, ns
     - +0.061
     - +0.061
   * - clk_line skew at slow, ns
     - 0.539
     - 0.583
   * - sign-off
     - ``SIGNOFF FAIL``, on record alone
     - ``SIGNOFF PASS``, record written
   * - ``make signoff-eco``
     - 64 min 19 s, status 2
     - 63 min 30 s, status 0

Not run
-------

* The goal ``nets_rerouted`` failing. Release 1.4's change showed it in the
  record of the metal-only stage.
* ``make signoff`` of the base at this commit. The development build ran
  it at commit 4997671, whose base files are the same.
* Any simulation of the change on the routed layout beyond sign-off's own
  gate-level bench.
* The stage's pin check reads each net's wire and special wires, but not
  the RECT patches of the DEF, so a patch over a spare's pin would still
  stop the route with a marker.
* A metal-only route that keeps new wires away from data nets of little
  setup slack. The present layout lost 126 ps of setup on ``banks[0]``'s
  ``space_drops`` paths by coupling alone.
* The stage's choice on a change that uses two spares of one kind. The
  stage counts the spares taken before each choice, but no patch has used
  two of one kind yet.
