Spare cells
===========

We added a set of spare cells for later metal-only changes. There are 600
cells in ten clusters of 60, one beside each bank's front end (capture,
scanners and merger), one beside each bank's frame writer, one in the
readout strip and one with the APB logic at the left edge. The build was
run from placement to GDS with ``THREADS=4 ROUTE_THREADS=4``, and stages 01
to 04 were taken unchanged from the release build.

Cells
-----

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
are replaced by, so a spare flop can join a chain as any other.

Names are ``spare_<cluster>_<kind>_<n>``, for example
``spare_bank2_writer_nand2_3``, and each tie cell drives the net
``spare_<cluster>_tie_<n>_net``. Every input is tied low by a tie cell of its
own cluster, at most eight pins a tie. The flop's ``CLK`` and ``RESET_B`` are
tied as well, so the flop is held in reset and no clock reaches it. Outputs
are open. Gates, tie cells and tie nets are dont_touch. The flops are not,
because the tree builder stops on a dont_touch flop (ODB-0370).

Flow
----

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
------------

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
------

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
-------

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
----------------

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
