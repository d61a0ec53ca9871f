Release 1.4
===========

Release 1.4 makes revision 1 again as an ECO on release 1.2's final
database, with every wire that the change does not touch held (design review
R38 to R40, runs/metal_eco.rst). It is the flow of commit 59b340d, built
from a clean checkout with nothing set but ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME`` and an empty ``HOME``. One command, ``make signoff
SIGNOFF_FLAGS=--record``, rebuilt the base and signed it off with its own
configuration, then signed off the revised block with the ECO's
configuration. Both ended in SIGNOFF PASS with every own check passing, and
``signoff run --release`` passed on both configurations. After 59b340d,
commit cb58db7 moved the DEF reader of the metal-only stage's two sessions into
one proc (``eco/def_nets.tcl``) and corrected a comment of the patch.
``make metal`` at cb58db7, on a copy of the base, wrote ``11_metal.odb``,
``11_metal.def``, the used-spare list and the stage's report byte for byte
as the release build did (``11_metal.odb`` sha256 b9a3d2fe...), so the
release's sign-off stands for it. The other commits after 59b340d add
records and documents only.

The base that the build rebuilt is release 1.2's, as ``make metal-base``
printed before the metal-only stage and again before the revision's sign-off:

::

    BASE IS RELEASE 1.2: build/flow/10_final.odb sha256 858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132

Its sign-off figures in runs/signoff.csv equal release 1.2's row for row.
The revised block's files:

::

    b9a3d2fe9a7d4a2ad8cc051f8e53b782d11e9f048e014dfdcb303344259e83ca  build/eco/flow/11_metal.odb
    65572704fd87f536977983bc72c1d1b89e1d61120d9f338ddfc6893436a80485  build/eco/flow/11_metal.gds

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - result
   * - commits 8b32260 to 4a5bcc5, on a copy of release 1.3's build
     - the held-wire route and its trials (runs/metal_eco.rst). On
       8b32260's layout the revision's sign-off failed routing and
       ``M2.b`` in the DRC deck at one spot, where a held patch had been
       left out, and passed every other check but the record
   * - commit 4a5bcc5, clean checkout
     - stopped during the base's route, once a trial on the copy showed
       that the final database read from DEF failed the floorplan check
   * - commit 59b340d, on the copy
     - the revision's level alone (``make signoff-eco``): SIGNOFF PASS but
       for the record, which had no row yet, and every own check passing
   * - commit 59b340d, clean checkout
     - release 1.4

Every step ran with ``env -i PATH=$PATH PDK_ROOT=/opt/pdk
FLOW_HOME=/opt/orfs/flow HOME=/tmp/relhome14`` in front.

.. list-table::
   :header-rows: 1

   * - command
     - time
     - result
   * - ``make signoff SIGNOFF_FLAGS=--record``
     - 68 min 54 s. The base's stages to ``10_final.odb`` took 30 min by
       their runtime files, the detailed route 11 min of it, and the two
       levels then ran side by side.
       The metal-only stage took 104 s and the DRC deck 22 min on the
       revised block.
     - ``TOOLS FOUND``, ``BASE IS RELEASE 1.2``, the metal-only stage with
       ``rerouted nets 11, touched 11, untouched 0, clock nets 0``,
       ``eco-report: nothing needed`` on both databases, ``SIGNOFF PASS
       gridiron_zse: 28 passed`` and ``SIGNOFF PASS gridiron_zse_eco: 29
       passed``, 14 figures of each written to runs/signoff.csv, and
       ``SIGNOFF TARGETS PASSED`` for both configurations
   * - ``signoff run eco/gridiron_zse_eco.toml --release -j 7``
     - 8 min 14 s
     - SIGNOFF PASS, 30 checks passed, goals 7 of 7 and record 16 of 16
   * - ``signoff run signoff/gridiron_zse.toml --release -j 7``
     - 8 min 20 s, beside the one above
     - SIGNOFF PASS, 29 checks passed, record 16 of 16
   * - ``python3 scripts/handoff_figures.py``
     - under a minute
     - status 0, the revised block's figures (runs/handoff_figures.rst)

Lock is not applicable in the release checkout, which has no shared lock
beside it. In the project's own checkout ``signoff run --only lock`` passes
for both configurations.

The metal-only change
---------------------

Sign-off's ``frozen`` and ``goals`` on the revised block:

::

    frozen base_layers, placement, clock_tree, ports, pins, pin_order, outline: 0 changes
    frozen layer/TopMetal1, layer/TopVia1, layer/TopVia2, layer/TopMetal2: 0 changes
    goals nets_rerouted pass 11 (at most 11)
    goals cells_added pass 0 (at most 0)
    goals cells_removed pass 0 (at most 0)
    goals cells_resized pass 0 (at most 0)
    goals cells_moved pass 0 (at most 0)

The rerouted nets, listed by ``eco/rerouted_nets.py`` from the DEFs that
sign-off's frozen check wrote (``build/signoff/gridiron_zse_eco/frozen``):

::

    net                                      state    use     patch
    _00193_                                  changed  SIGNAL  touched
    _01511_                                  changed  SIGNAL  touched
    _02952_                                  changed  SIGNAL  touched
    _02953_                                  changed  SIGNAL  touched
    _34693_                                  changed  SIGNAL  touched
    metal_id_bit_0                           added    SIGNAL  touched
    metal_id_bit_1                           added    SIGNAL  touched
    metal_run                                added    SIGNAL  touched
    metal_run_next                           added    SIGNAL  touched
    spare_apb_tie_6_net                      changed  SIGNAL  touched
    spare_bank0_writer_tie_0_net             changed  SIGNAL  touched
    rerouted nets 11, touched 11, untouched 0, clock nets 0

The worst setup at slow is +0.555 ns on the base and on the revised block
(0.55552 and 0.554795 ns in runs/signoff.csv), and the worst hold at slow is
0.008546 ns on both. Release 1.3 had moved them to 0.548185 and 0.007904 ns.
The APB clock-to-output at slow in the views is 1.978 ns, against 1.973 ns
for the base in the same build (``scripts/handoff_figures.py`` with
``--flow build/flow --signoff build/signoff/gridiron_zse --views
build/views --final 10_final.odb --gds final.gds``) and 2.068 ns for
release 1.3. Compared output by output, the largest delay in each output's
arcs of the slow views is 5.5 ps later for ``apb_prdata[31]`` and 4.6 ps
later for ``apb_prdata[0]`` on the revised block, and at most 1.2 ps later
for any other APB output. Their own wires did not move, so the new wires
beside them are the likely cause, through coupling; we did not trace it
further.
The paths through the nets that the patch reads or moves, at slow in func
mode, from ``build/eco/flow/reports/11_metal_timing.txt``:

.. list-table::
   :header-rows: 1

   * - net
     - setup before, ns
     - setup after, ns
     - hold before, ns
     - hold after, ns
   * - ``_00193_`` (run, inverted)
     - +3.720
     - +3.090
     - +0.749
     - +1.483
   * - ``_01511_`` (run's next state)
     - +8.445
     - +6.846
     - +0.863
     - +2.300
   * - ``_02952_`` (``prdata[0]``'s next state)
     - +78.789
     - +77.647
     - +0.686
     - +1.443
   * - ``_02953_`` (``prdata[1]``'s next state)
     - +78.867
     - +77.769
     - +0.686
     - +1.751
   * - ``_34693_`` (ID read)
     - +20.206
     - +18.585
     - +0.975
     - +0.920

Own checks on the revised block
-------------------------------

* Floorplan and spares: ``FLOORPLAN CHECK PASSED``, with ``spare_used 4 of
  600 spares used as listed (build/eco/flow/11_metal_spares.tsv), off 2280
  clock-tree nets and the chains``.
* Skew schedule: 20 offsets (16 macro clock pins, 4 lane registers) and 32
  scanner spreads at each corner within plan, the lanes +1.179 ns at slow
  and +0.511 ns at fast.
* Clock tree clean in func and shift at slow and fast. Hold buffers 1.01% of
  the standard-cell area.
* ``SCAN SHIFT PASS: build/eco/views/gridiron_zse.v, 7919 scan flops in 8
  chains, 70 spare flops apart`` and ``XPROP PASS``.
* TopMetal2: 60 shapes, widest 4.80 um, none closer than 5 um.
* ``make check-views`` on build/eco/views: 48 checks passed, ``check_views:
  0 failures``.

The base's own checks passed the same way on build/flow/10_final.odb and
build/views, with no spare used.

Continuous integration
----------------------

``bash .ci/run`` in a clean checkout of 59b340d, under ``env -i`` with only
``PATH`` and an empty ``HOME``, took 6 min 46 s and ended with status 0
(``real 6m45.941s``). It applied the revision's patches to a copy, checked
that the patched model writes the patched cases, and passed the revision's
design and bench checks beside the base's. On commit 74b0e27, the stage's
refactoring and the records included, it took 6 min 49 s and ended with
status 0 again (``real 6m49.328s``).

Open items
----------

* The lanes sit at +1.179 ns at slow, 21 ps under their 1.2 ns limit. The
  remedy is delay on the ``lane_d`` data path in the next all-layer
  revision (Gridiron-ZSE plan, Lane offset).
* Hold margins are thin, +0.009 ns at slow and +0.015 ns at fast, on paths
  that the change does not touch.
* No spare flop can serve a metal-only change (Gridiron-ZSE integration,
  Spare cells).
* Two surviving mutants (runs/mutants.rst).
* The comment in ``constraints/skew_schedule.tsv`` still states the ratio
  0.46. Correcting it reruns the clock tree stage of the base.
* signoff/pending is empty, and no locked limit misstates the
  requirements.
