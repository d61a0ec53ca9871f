Antennas at the macros
======================

The SRAMs' abstracts carry neither their own wires nor their gates, so
``check_antennas`` in the flow and sign-off's antenna check, which runs it on
the routed database, judge a net into or out of a macro without them.
Release 2.0 passed both, and its GDS breaks the ratio limit on nets into
SRAM address pins. We put a diode beside each macro input and each gate that
a macro output drives (Gridiron-ZSE plan, Antennas), and check the GDS with
a copy of the kit's antenna deck that counts each driver and diode only from
the metal that joins it.

The check
---------

``make check-antenna-gds`` writes the copy of the kit's deck into
``build/flow/checks`` with three edits made by ``sed``:

* the per-layer ratio of a net is zero once a diffusion of more than
  0.16 um2, a driver or a diode, is joined to the gate at that layer,
* the diode flag is always clear, so every ratio is held to the limit
  without a diode, 200,
* the deck is read from the kit's folder, for its rule values.

``scripts/check_antenna_gds.py`` reads the report. It fails on any marker,
on a value that it cannot parse, on a report without rules, and on a deck
that lacks one of the edits. It groups the markers of one net by their
per-layer ratios and prints each net's first failing layer and ratio.

``make test-antenna-gds`` draws four layouts of an sg13g2_inv_1 with an
sg13g2_antennanp beside it, runs the strict deck on each and compares each
verdict with the one written beside it. CI runs it.

.. list-table::
   :header-rows: 1

   * - case
     - input wires
     - expected
     - strict deck
   * - short_wire
     - 5 um2 of Metal2
     - PASS
     - PASS, 0 markers
   * - long_wire
     - 75 um2 of Metal2, no diode
     - FAIL
     - FAIL, ``Ant.b from Metal2: ratio 311``
   * - long_wire_diode_metal1
     - 75 um2 of Metal2, diode joined on Metal1
     - PASS
     - PASS, 0 markers
   * - long_wire_diode_metal3
     - 75 um2 of Metal2, diode joined only through Metal3
     - FAIL
     - FAIL, ``Ant.b from Metal2: ratio 311``

The kit's own deck, unedited, gives no marker on long_wire_diode_metal3.

``make check-macro-diodes`` reads the final database. It fails unless each
signal input of a macro, and each standard-cell input on a net that a macro
output drives, has a diode on its net within ``MACRO_DIODE_REACH``.

Release 2.0 as a bad input
--------------------------

We rebuilt release 2.0 from commit bed3d77, whose base files are 4997671's.
Its ``10_final.odb`` and ``final.gds`` have the release's sha256 sums,
a5be51d4...8f24 and 216a89a2...17b4. On them::

  make check-antenna-gds FINAL_GDS=<release 2.0>/final.gds CHECKS_DIR=build/checks20 LOGS=build/checks20
  make check-macro-diodes FINAL_DB=<release 2.0>/10_final.odb LOGS=build/checks20

.. list-table::
   :header-rows: 1

   * - check
     - time
     - result
   * - check-antenna-gds
     - 17 min 37 s
     - FAIL, ``40 markers, 3 nets over a cumulative limit``, each ``Ant.b
       from Metal3``: ratio 269 at (526.15, 219.22) um and 201 at (550.12,
       223.67) um, both in ``banks[1].bank.memory_1.memory``, and 223 at
       (1342.61, 223.67) um in ``banks[3].bank.memory_1.memory``
   * - check-macro-diodes
     - under a minute
     - FAIL, ``2720 pins have no diode within 40 um``

The gates of the first two nets lie inside the SRAMs, under the pins
``B_ADDR[7]`` (net17728) and ``B_ADDR[5]`` (net17736). The third net, at
201, is also an address net into banks[1]'s second SRAM.

Sign-off's own antenna check, as ``signoff`` 1.6d gives it, still passes
this rebuild of release 2.0, with the three nets above 200 in its GDS::

  signoff run signoff/gridiron_zse.toml --only antenna --out build/signoff/antenna_retry
  PASS  antenna      1 of 1 items passed, 70 s

So the ``tool:`` row of ``signoff/pending`` stands, and
``make check-antenna-gds`` still stands in for it.

Development build
-----------------

Commit 7677a79 built from the clock-tree stage's output of the release 2.0
rebuild, whose stages 01 to 07 read the same files. The stages after it ran
in the checkout with ``make build/flow/final.gds``.

.. list-table::
   :header-rows: 1

   * - stage or check
     - result
   * - global route, func session
     - ``macro diodes: 2593 added, 2720 pins, farthest 37.5 um, 0 beyond
       reach``
   * - global route, shift session after the repairs
     - ``macro diodes: 52 added, 2720 pins, farthest 39.9 um, 0 beyond
       reach``, no overflow, ``pins over their limits on the final routes:
       0 capacitance, 0 slew``
   * - detailed route
     - ``router markers: 0``, ``Found 0 net violations``
   * - post-route ECO
     - four needs, slew over the limit at 2 pins at slow in each mode and
       hold at fast +0.017 ns in each mode, all met; ``macro diodes: 0
       added``
   * - check-macro-diodes
     - ``2720 pins to protect, 2601 diodes beside them, farthest 39.9 um``,
       PASS
   * - check-antenna-gds
     - ``0 markers``, PASS, in 17 min 23 s

The 2,720 pins are the 2,464 inputs of the eight SRAMs and 256 gate inputs
on their read data. A diode serves every pin of its net within reach, so the
check counts 2,601 diodes as the nearest of some pin. The final database
holds the 2,645 diodes that the stages placed, 2,634 of them on a net with a
macro pin. The other 11 were left on the driver's side of a cell that a
later repair put between them and their pin. ``repair_antennas`` placed 186
diodes besides. The release build of the same commit is in
runs/release_2_1.rst.
