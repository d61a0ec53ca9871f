=========================
Gridiron-ZSE integration
=========================

Gridiron-ZSE is delivered as one hardened block, ``gridiron_zse``, with an
L-shaped outline. These notes give what the chip needs to place, supply,
clock, time and test it. The ports and registers are specified in the
Gridiron-ZSE interface, and the sizes and the clock plan in the Gridiron-ZSE
plan.

The block is signed off. Its sign-off run ends in SIGNOFF PASS, and every
own check passes. ``signoff/pending`` holds two rows. One is the spare area,
an own target that sign-off does not judge. The other is a ``tool:`` row for
antennas on the nets into the macros. Sign-off's antenna check reads the
routed database, which holds no wire or gate inside the SRAMs, so it cannot
judge those nets. ``make check-antenna-gds`` stands in for it on the GDS.
Every measured figure below names the run record that holds it. From release
2.0 the released block is the base build itself. Release 2.2 is all-layer
revision 3, and its ``ID`` reads ``0x5A5E_0301`` (Gridiron-ZSE interface,
Revisions). The figures of ``runs/handoff_figures.rst`` come from the release
run ``release_2_2`` (``runs/release_2_2.rst``), the clean build of commit
ebfb00e, signed off by ``make signoff SIGNOFF_FLAGS=--record``. They are
those of its final database ``build/flow/10_final.odb`` and GDS
``build/flow/final.gds``, and cover its sign-off run with
``signoff/gridiron_zse.toml``, its own checks and its views in
``build/views/``. The figures are replaced together when the block is
rebuilt.

Views
=====

``make views`` builds the hand-off views from the final database into
``build/views/`` (``VIEWS_DIR``), together with their logs. These are the
base's views. A metal-only change's views come from its level,
``make signoff-eco CHANGE=NAME``, into ``build/eco/NAME/views/``. The views
are not committed.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - view
     - file
     - contents
   * - layout
     - ``gridiron_zse.gds``
     - the final GDS, macros and standard cells included
   * - abstract
     - ``gridiron_zse.lef``
     - signal pins, ``VDD`` and ``VSS`` on TopMetal2, L-shaped obstruction
       on every layer, L-shaped ``OVERLAP`` polygon
   * - timing, func mode
     - ``gridiron_zse_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one OpenROAD session for each corner, with only that corner's
       Liberty loaded
   * - timing, shift mode
     - ``gridiron_zse_shift_slow.lib``, ``_shift_typ.lib``,
       ``_shift_fast.lib``
     - the same, with ``constraints/shift.sdc``
   * - parasitics
     - ``gridiron_zse_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - extracted with the kit's rules, capacitance scaled by 1.12, 1.0 and
       0.88 for maximum, nominal and minimum RC
   * - netlists
     - ``gridiron_zse.v``, ``gridiron_zse_powered.v``
     - the final netlist with scan chains, without fill cells, the second
       with ``VDD`` and ``VSS`` connected
   * - constraints
     - ``gridiron_zse_func.sdc``, ``gridiron_zse_shift.sdc``
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` as signed off,
       written out for any SDC timer (below)
   * - scan chains
     - ``gridiron_zse_chains.tsv``
     - each chain's flops and lockup latch in shift order from
       ``scan_in[k]``, with their clocks and scan ports

Corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast (1.32 V,
-40 C, the macros' fast view at -55 C). Each view set was checked against
the final database and the sign-off run in ``runs/handoff_views.rst``. On
release 2.2 ``make check-views`` passed 48 checks with 0 failures
(``runs/handoff_figures.rst``).

Each input of a macro and each gate that a macro output drives has an
sg13g2_antennanp on its net within 40 um (Gridiron-ZSE plan, Antennas).
``make check-antenna-gds`` checks the final GDS with the SRAMs' own layouts
in it, on a copy of the kit's antenna deck that counts each driver and diode
only from the metal that joins it (``runs/antenna_macros.rst``). On release
2.2 it finds no marker in its 31 rules (``runs/release_2_2.rst``).

Things to know when reading the timing views:

* The views count from the pins. The SDC's driving cells are left out, so
  the chip's own drivers and loads apply.
* The tables carry no derate. The writer's session has the derates of our
  SDC removed, and ``make check-views`` checks that the block's own late
  clock-to-output at ``row_latch`` is 3 to 7% above the table's. The chip
  applies its own on-chip variation to the views.
* An output pin's ``capacitance`` is the block's own wire on that port.
  Tools add it to the chip's load before they read the table.
* ``lane_clk`` has arcs from ``clk_ro``. The views leave out the generated
  clock and the ``lane_d`` budgets of our SDC, because the model writer
  cannot express a clock that is generated on an output port. The chip
  declares ``lane_clk`` as a generated clock of ``clk_ro`` at the block's
  ``lane_clk`` pin and constrains ``lane_d`` against it as in Port budgets.
* The hand-off SDC files need no project or tool file. ``make views``
  writes them from the final database (``flow/handoff_sdc.tcl``). Clocks are
  propagated, and each port budget counts from the clock pin of one named
  register (``-reference_pin``), the one nearest the clock's mean arrival
  at every corner. A comment above each group gives that mean at slow,
  typical and fast and the register's distance from it. Every exception
  keeps its comment. ``make check-views`` reads them in plain ``sta`` with
  the views alone and compares every endpoint's slack with sign-off's
  (``runs/handoff_sdc.rst``).

Outline and keep-outs
=====================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - coordinates, um
   * - die bounding box
     - (0, 0) to (1896, 1822)
   * - notch, outside the block
     - (1232, 1093) to (1896, 1822), 664 x 729
   * - core
     - (17.76, 18.90) to (1878.24, 1803.06)
   * - core notch
     - from (1214.40, 1073.52)

* The notch holds no cell, pin, wire or supply strap of the block and is
  left for the bias DACs and bandgap, which sit against the matrix. The
  abstract's obstructions and its ``OVERLAP`` polygon follow the L, so a
  macro placed in the notch does not overlap the block.
* The obstructions cover the L on every layer from GatPoly to TopMetal1.
  On TopMetal2 they leave free each supply strap with 5 um on either side,
  so that the chip grid can reach the straps across the edge.

Pins
====

All signal pins are 0.20 x 0.72 um, on the die edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 60

   * - edge
     - layer
     - position, um
     - ports, in order
   * - top
     - Metal2
     - x 29.76 to 1202.40
     - from the left ``frame_sync``, ``row_latch``, ``row_addr[0]`` to
       ``[8]``, then ``eoc_b0_*`` to ``eoc_b3_*`` in groups of 67 at 3.84 and
       4.32 um on the track grid, bank k from x = 70.08 + 284.16 k
   * - left
     - Metal3
     - y 123.06 to 836.64
     - from the bottom ``test_mode``, ``scan_en``, ``scan_in[0]`` to
       ``[7]``, ``scan_out[0]`` to ``[7]``,
       ``scan_clk``, ``clk_ro``, ``rst_ro_n``, ``clk_line``, ``rst_line_n``,
       ``pclk``, ``presetn``, then the APB ports
   * - bottom
     - Metal2
     - x 936.00 to 960.00
     - from the left ``lane_d[0]`` to ``[3]``, then ``lane_clk``
   * - right, notch
     -
     -
     - none

The pin counts are 279 on the top edge, 106 on the left and 5 on the bottom
(``runs/handoff_figures.rst``).

TopMetal2 at the boundary
-------------------------

The block's only TopMetal2 shapes are its 60 supply straps, 4.80 um wide
(``runs/handoff_figures.rst``). The kit's tech LEF asks for 2.0 um of width
and spacing on TopMetal2. The kit's rule TM2.bR holds across the boundary too. A
TopMetal2 shape wider than 5 um keeps 5 um from another where the two run
side by side for more than 50 um. The chip's TopMetal2 near the block keeps
these rules against the straps, whose distances from the edges are below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - edge
     - nearest block TopMetal2, um from the edge
   * - left
     - 17.76 (strap ends)
   * - right, below the notch
     - 17.76 (strap ends)
   * - notch, left side
     - 2.00 (strap ends at x = 1230)
   * - notch, bottom side
     - 16.90 (strap top at y = 1076.10)
   * - top
     - 25.90
   * - bottom
     - 36.50

A chip strap that continues a block strap across the edge joins it on the
same net. Strap ends face the edges over 4.8 um only, so TM2.bR does not
bind there.

Supplies and grid
=================

The grid is set in the POWER GRID section of ``flow/settings.mk``.

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - layer
     - direction
     - width, pitch
     - use
   * - Metal1
     - horizontal
     - 0.44 um, rows
     - standard-cell rails
   * - Metal5
     - vertical
     - 2.0 um, 12 um
     - over the macros, joining their Metal4 ``VDD!``, ``VDDARRAY!`` and
       ``VSS!`` to TopMetal1
   * - TopMetal1
     - vertical
     - 4.0 um, 60 um
     - straps
   * - TopMetal2
     - horizontal
     - 4.8 um, 60 um
     - the block's ``VDD`` and ``VSS`` pins, 30 straps each, ``VSS`` at
       y = 36.50 + 60 k and ``VDD`` 14.8 um above it

* The straps below the notch run from x = 17.76 to 1878.24, 18 of each net,
  and those beside it from x = 17.76 to 1230.
* The macros' ``VDDARRAY!`` pins are tied to ``VDD`` inside the block.
* The chip grid feeds the block on its TopMetal2 straps. Sign-off feeds the
  grid over the whole of every TopMetal2 pin.

The IR-drop limit is 3% per rail. Fed over its TopMetal2 pins, the block
drops 0.089% (1.06 mV) on ``VDD`` and 0.094% (1.13 mV) on ``VSS`` at the
workload power below (``runs/handoff_figures.rst``). It uses about 3.1% of
the budget, which leaves 2.91% of the supply to the chip grid, the package and
the feed points of the straps.

Power
=====

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - total, the testbench run ``test=workload``, func mode, typical corner
     - 58.04 mW
   * - internal, switching, leakage
     - 44.32, 13.71, 0.014 mW
   * - clock network
     - 23.10 mW
   * - eight macros
     - 0.36 mW

The workload run lasts 356,615 ns with every clock at its sign-off period
(``runs/handoff_figures.rst``).

Clocks
======

``clk_line``, ``clk_ro`` and ``pclk`` are mutually asynchronous. Each has a
clock mux at its root beside its pin, which selects ``scan_clk`` when
``test_mode`` is 1. Insertion is from the block's clock pin to the register
clock pins, on the routed block with the sign-off parasitics
(``runs/handoff_figures.rst``).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 20 20 20

   * - clock
     - source
     - period
     - insertion, slow
     - insertion, fast
     - mean at the registers, slow and fast
   * - ``clk_line``
     - the chip's clock receiver
     - 7.143 ns
     - 1.831 to 2.425 ns
     - 0.767 to 1.018 ns
     - 2.129, 0.887 ns
   * - ``clk_ro``
     - the readout clock pad
     - 10 ns
     - 1.882 to 2.150 ns
     - 0.776 to 0.863 ns
     - 1.992, 0.814 ns
   * - ``pclk``
     - the APB master
     - 40 ns
     - 0.858 to 0.896 ns
     - 0.335 to 0.355 ns
     - 0.866, 0.341 ns
   * - ``scan_clk``
     - the tester, shift only
     - 40 ns
     - at most 2.475 ns
     - at most 1.033 ns
     - 2.179, 0.904 ns

The insertion ranges leave out the macro clock pins and the lane registers,
which the skew schedule places on purpose. At slow the latest ``clk_ro``
register pin is an unscheduled one, so the lane registers arrive no later
than 2.150 ns. At fast the latest is a lane register,
``lanes[0].serializer.lane_d``, at 0.867 ns.

End-of-column latches
---------------------

The end-of-column latches sit outside the block and are clocked from
``clk_line`` at the block's pin. Their skew to the block's registers is the
block's insertion delay, which the plan holds to 2.7 ns at most to any
flip-flop or macro pin. On the routed block the latest ``clk_line``
register is at 2.425 ns at slow and 1.018 ns at fast. The 279 top-edge
registers that meet the ``eoc_*``, ``frame_sync`` and ``row_*`` pins are
within 0.293 ns of the clock's mean arrival at slow (limit 0.5 ns) and
0.119 ns at fast, and the port budgets count from that mean
(``runs/handoff_figures.rst``).

Skew schedule as built
----------------------

Offsets are measured on the routed block against the registers that drive
the macro pins, or against ``lane_clk`` at its pin for the lanes
(``runs/handoff_figures.rst``). The plan holds each within 100 ps, and the
lanes at fast no lower than their need for hold at the chip (Gridiron-ZSE
plan, Lane offset).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - endpoints
     - plan, slow
     - built, slow
     - plan, fast
     - built, fast
     - within 100 ps
   * - ``A_CLK``, bank 0
     - -0.90
     - -0.881 to -0.880
     - -0.41
     - -0.366 to -0.365
     - both
   * - ``A_CLK``, bank 1
     - -0.90
     - -0.907 to -0.906
     - -0.41
     - -0.372
     - both
   * - ``A_CLK``, bank 2
     - -0.90
     - -0.908
     - -0.41
     - -0.375
     - both
   * - ``A_CLK``, bank 3
     - -0.90
     - -0.947
     - -0.41
     - -0.390
     - both
   * - ``B_CLK``, bank 0
     - -0.90
     - -0.922 to -0.921
     - -0.41
     - -0.387
     - both
   * - ``B_CLK``, bank 1
     - -0.90
     - -0.838 to -0.834
     - -0.41
     - -0.361 to -0.359
     - both
   * - ``B_CLK``, bank 2
     - -0.90
     - -0.924
     - -0.41
     - -0.389
     - both
   * - ``B_CLK``, bank 3
     - -0.90
     - -0.830 to -0.829
     - -0.41
     - -0.356
     - both
   * - the four ``lane_d`` registers
     - +0.70
     - +0.742 to +0.743
     - +0.30
     - +0.310
     - both
   * - each scanner's working register, spread
     - 0.10
     - 0.015
     - 0.10
     - 0.011
     - both

Figures are in ns. Both macros of a bank agree within 4 ps.

Port budgets
============

Budgets count from the mean clock arrival at the block's registers, given
above for each clock and corner. Minimum delays are 0 unless the table says
otherwise.

.. list-table::
   :header-rows: 1
   :widths: 10 26 14 14 36

   * - edge
     - ports
     - mode
     - clock
     - budget
   * - top
     - ``eoc_*``, ``frame_sync``
     - func
     - clk_line
     - input delay at most 2.9 ns
   * - top
     - ``row_addr``, ``row_latch``
     - func
     - clk_line
     - output delay at most 3.2 ns, 20 fF
   * - bottom
     - ``lane_d``
     - func
     - lane_clk at its pin
     - output delay at most 4.5 ns, output hold 0.5 ns, 30 fF
   * - bottom
     - ``lane_clk``
     - func
     - clk_ro
     - 30 fF
   * - left
     - APB inputs and outputs
     - func
     - pclk
     - 16 ns in and out, 20 fF
   * - left
     - ``scan_in``, ``scan_out``
     - shift
     - scan_clk
     - 16 ns in and out, 20 fF
   * - left
     - ``scan_en``, ``rst_line_n``, ``rst_ro_n``, ``presetn``
     - shift
     - scan_clk
     - input delay at most 16 ns
   * - left
     - ``rst_line_n``, ``rst_ro_n``, ``presetn``
     - func
     -
     - asserted asynchronously, paths bounded by 7.143, 10 and 40 ns

In func mode the scan ports carry no path, and ``scan_en`` is held at 0. In
shift mode the functional ports carry none, since the tester holds the
inputs through each capture cycle and strobes the outputs after it.
``test_mode`` is static in each mode. In shift mode ``scan_en`` and the
resets switch on ``scan_clk``, and capture is timed.

The views give these figures at the pins, in ns, worst over each group and
without derates (``runs/handoff_figures.rst``). Setup and hold are against
the clock's edge at its pin, clock-to-output at the loads above.

.. list-table::
   :header-rows: 1
   :widths: 24 16 24 18 18

   * - ports
     - clock
     - figure
     - slow
     - fast
   * - ``eoc_*``
     - clk_line
     - setup, hold
     - -0.777, 1.537
     - -0.354, 0.658
   * - ``frame_sync``
     - clk_line
     - setup, hold
     - -1.299, 1.441
     - -0.600, 0.649
   * - APB inputs
     - pclk
     - setup, hold
     - 3.673, 0.369
     - 1.428, 0.135
   * - ``scan_in``, shift
     - scan_clk
     - setup, hold
     - -0.587, 1.439
     - -0.321, 0.642
   * - ``row_*``
     - clk_line
     - clock-to-output
     - 3.691
     - 1.461
   * - APB outputs
     - pclk
     - clock-to-output
     - 1.831
     - 0.703
   * - ``lane_d``
     - clk_ro
     - clock-to-output
     - 3.656
     - 1.500
   * - ``lane_clk``
     - clk_ro
     - delay
     - 1.324
     - 0.572
   * - ``scan_out``, shift
     - scan_clk
     - clock-to-output
     - 3.719
     - 1.499

Resets
======

All resets are active low, asserted asynchronously and released through a
two-flop synchronizer in their own domain. The minimum lengths are
derived in the Gridiron-ZSE interface, Minimum reset lengths.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - reset
     - minimum length
   * - ``rst_line_n``
     - 200 ns
   * - ``rst_ro_n``
     - 40 ns
   * - ``presetn``
     - 80 ns
   * - all three together
     - 200 ns
   * - any reset with ``test_mode`` at 1
     - five ``scan_clk`` cycles

Test
====

* ``test_mode`` is static. At 1 it switches every domain to ``scan_clk`` and
  bypasses the reset synchronizers.
* ``scan_en`` at 1 makes every flip-flop take its scan input and opens every
  clock gate. It is timed as an input on ``scan_clk`` with 16 ns, so it may
  switch between shift and capture cycles at the shift rate.
* Shift runs at 25 MHz. The SRAMs' BIST ports are tied off, and the macros
  are in no chain.

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``, 7,919 flip-flops in
all (``runs/handoff_figures.rst``). ``gridiron_zse_chains.tsv`` in the views
gives their order, and ``make check-views`` holds it to the final database.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - chain
     - domain
     - length
     - notes
   * - 0 to 5
     - clk_line
     - 1,248 or 1,249
     - chains 2 and 5 have 1,249
   * - 6
     - clk_ro
     - 337
     - ends on the lane registers behind the lockup latch
       ``scan_lockup_6_0``
   * - 7
     - pclk
     - 92
     - ends on ``apb_front.hold_write_data[22]``

Spare cells
===========

From release 2.0 the block carries spare gates and gated spare flops spread
over the core (Gridiron-ZSE plan, Spare cells). Every logic cell has an
unused spare inverter, nand2, nor2, mux2 and buffer within 200 um and an
unused spare flop of each of its clock domains within 300 um, in Manhattan
distance between cell centres. The floorplan check measures both on every
database that it reads (``spare_reach``). On release 2.2's final database it
gives the figures below over 37,842 logic cells, with no spare used
(``runs/handoff_figures.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - spare
     - limit, um
     - worst distance, um
   * - inverter
     - 200
     - 189.7
   * - nand2
     - 200
     - 187.3
   * - nor2
     - 200
     - 186.2
   * - mux2
     - 200
     - 188.6
   * - buffer
     - 200
     - 190.8
   * - flop, line domain
     - 300
     - 279.2
   * - flop, readout domain
     - 300
     - 287.8
   * - flop, APB domain
     - 300
     - 271.0

The spares stand in 77 clusters. There are 77 of each gate kind and 57 flop
groups (39 line, 15 readout, 3 APB), 662 cells in all with their clock gates
and tie cells, 11,031.6 um2 or 1.16% of the 952,580 um2 of logic cells.

* A cluster is named ``tile<n>``. Its gates are
  ``spare_tile<n>_<kind>_0`` (inverter, nand2, nor2, mux2, buffer), its flop
  groups ``spare_tile<n>_<domain>_icg_0`` (sg13g2_slgcp_1) and
  ``spare_tile<n>_<domain>_flop_0`` (sg13g2_sdfrbpq_1) with the domain
  ``line``, ``readout`` or ``apb``, and its tie cells
  ``spare_tile<n>_tie_<n>`` on the nets ``spare_tile<n>_tie_<n>_net``.
* The clock gate's ``CLK`` is a sink of its domain's tree, and its output
  net ``spare_tile<n>_<domain>_clock`` drives the group's flop alone.
* Every other input is tied low by a tie cell of its own cluster, at most
  eight pins a tie, so the clock gate's output is held low and the flop is
  held in reset. Outputs are open. Gates, tie cells, tie nets and gated clock
  nets are dont_touch. Clock gates and flops are not.
* No spare is in a scan chain, and the timer sees the spare flops as
  unclocked constants. The cell figures count the spares apart from the
  logic cells and the scan flops.

A metal-only change can:

* add logic from the spare inverters, nand2, nor2, mux2 and buffers, taking
  the nearest unused spare of each kind;
* add a register in a cluster's domain by re-tying the spare clock gate's
  ``GATE`` to the register's enable (or to a tie-high cell), the flop's
  ``D`` to its logic and ``RESET_B`` to the domain's synchronized reset. The
  register loads on the domain's clock while the enable is high, and the
  clock tree keeps the same sinks.

A metal-only change cannot:

* add a clock, or clock a spare flop from another domain than its group's;
* add a register in a domain whose group has no unused flop within reach,
  or a second register behind a group that holds one flop;
* put a used spare flop on a scan chain, so a used spare register is not
  scan-tested;
* use a tie cell, or leave a spare flop's ``CLK`` on anything but its own
  clock gate's output. The clock tree and skew-schedule checks fail a spare
  flop whose ``CLK`` is not driven by a spare clock gate.

The table below lists every cluster with its gates and flop groups. It is
generated from the database by ``make spare-table``
(``scripts/spare_table.tcl``), here from release 2.2's final database
``10_final.odb``. The lower left corner is the cluster's lowest and leftmost
cell corner, in um. The global-route stage adds a cluster for the logic cells
that its repairs leave out of reach, numbered after the placed ones. A
cluster added there for a flop group alone holds no gates. On release 2.2
that stage added none, so every cluster holds one gate of each kind.

.. include:: spare_clusters.rst

A used spare keeps its name. The change writes a used-spare list, a
tab-separated file with one row for each signal pin of each used spare, its
output too. The header line names the columns in this order:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``spare``
     - the spare's name, such as ``spare_tile12_nand2_0``
   * - ``kind``, ``cluster``
     - as in the name
   * - ``x_um``, ``y_um``
     - the spare's location, in um
   * - ``pin``
     - one signal pin of the spare
   * - ``old_net``
     - the pin's net before the change, ``-`` for none
   * - ``new_net``
     - the pin's net after the change

The floorplan check reads the list from ``USED_SPARES`` and no stage of the
flow reads it, so the spare settings and the placement stay as they are.

* Every pin of a listed spare must be on the row's ``new_net``. The spare
  must exist, stand at its row's place and have no input open.
* A spare that is not listed must still be tied, with its outputs open.
* No spare joins a scan chain, and no spare joins a clock tree but a spare
  clock gate's ``CLK`` and a spare flop's ``CLK`` on its own clock gate's
  output. Tie cells are never used.
* The check prints the used and left spares of each kind in each cluster.

Metal-only changes
==================

A metal-only change is made on the final database of the last all-layer
release, whose sources, flow and constraints stay as that release built
them. That base is release 2.2's ``build/flow/10_final.odb``, the clean
build of commit ebfb00e, with sha256
a479122c3a46bb3cdb04f396bd215d1c363bc46cafa5389450fafbbdd153ce9a
(``runs/handoff_figures.rst``). ``make signoff`` rebuilds and signs off the
base alone. A change is a folder ``eco/changes/NAME`` that holds its patches
to the sources (``*.patch``, applied in the order of their names), its
netlist change ``metal_patch.tcl`` and its sign-off configuration
``gridiron_zse_eco.toml``. Every target below takes ``CHANGE=NAME``, and
builds under build/eco/NAME.

* ``make eco-source`` copies rtl/, tb/, model/ and tests/ and applies the
  change's patches. A hunk that needs fuzz fails. ``make eco-cases``
  checks that the patched model writes the patched cases.
* ``make metal-synth`` synthesises the patched RTL for sign-off's
  equivalence.
* ``make metal`` first runs ``make metal-base``. It stops unless
  ``10_final.odb`` has the release's sha256 (``BASE_SHA256`` in eco/eco.mk,
  release 2.2's a479122c...) and unless the base's Makefile, design JSON,
  RTL, flow scripts, settings and constraints equal the release's list of
  sha256 sums ``eco/base_manifest.sha256``, which ``make base-manifest``
  writes at the release. The stage then applies the patch, routes the
  touched nets with every other wire held, and writes ``11_metal.odb``,
  ``11_metal.def``, the used-spare list ``11_metal_spares.tsv``,
  ``reports/11_metal.rpt`` and the goal file ``11_metal_goals.toml``. It
  then checks the new wires' spacing to the trunks and clock nets and
  compares the clock nets' parasitics with the base's.
* ``make signoff-eco`` signs the changed block off with the change's
  configuration. Its ``[frozen]`` table starts from the base's
  ``10_final.odb``, and it includes the stage's goal file, which holds
  ``nets_rerouted`` to exactly the touched nets. Its own checks, the
  spacing and clock parasitics among them, run on the changed block.

A later change adds its stages and checks beside the base's and edits none
of the base's files, so that make rebuilds the release's database. A change
to a build stage goes into the next all-layer release.

The patch maps flops and gates onto spares and moves pins.

* Each flop of the patch (``metal_flops``) names its clock domain and takes
  the free flop group of that domain nearest the cells on the nets that it
  joins: the spare clock gate and its first flop. A group is free while the
  gate's ``GATE`` and ``SCE`` are tied and every flop's output is open, and
  its gate's ``CLK`` must reach the domain's clock mux. The patch wires the
  gate's enable and the flop's data, reset and output. The clock pins stay
  where the base put them, so the flop was a sink of the tree before.
* Each gate of the patch takes the nearest unused spare of its kind, by the
  mean place of the cells on the nets that it joins and of the spares that
  the patch placed before it. Its listed inputs leave their tie for the
  patch's nets, and inputs that the patch leaves out stay tied.
* A spare whose wired pin has no room for a Via1 landing at Metal2's
  spacing from other nets' shapes is passed over and listed in
  ``reports/11_metal.rpt``. The trial of the scratch change
  ``discard_flag`` on release 2.0's base found three line spare flops such
  (``runs/metal_discard_flag.rst``).
* Among the candidates within their kind's reach of a gate's or flop's
  cells, the stage takes the one that leaves the fewest logic cells beyond
  reach of another unused spare of that kind, by the floorplan check's own
  rules (``scripts/spare_reach.tcl``), and the nearest of equals. Where
  every candidate leaves some cells beyond reach, the floorplan check fails
  on the changed block. ``reports/11_metal.rpt`` gives the worst reach that
  each used kind keeps.
* Spare names are read with the settings' kinds and domains, so a kind
  whose name holds an underscore is read whole, and a spare that names no
  kind of the settings stops the stage. Every signal pin of a used spare
  goes into the used-spare list, the kept ones too.
* Each move takes one pin of the base onto a new net. The base's cells,
  places, clock trees, pins and grid do not change.
* Only the touched nets get new wires, on Metal2 to Metal5, with jumpers
  where a long new wire breaks an antenna rule, since no diode may be
  added. The trunks keep their non-default rule's spacing to new wires
  (twice the minimum), and every other clock net three times the minimum.
  The output of every clock gate counts as a clock net, the spare clock
  gates' too, which the tree stage leaves as signal nets.
* Any router marker, net without wires or antenna violation stops the
  stage. So do a changed net that the patch did not touch, a touched net
  that did not change and a changed clock net that the patch does not name
  in ``metal_clock_nets``.
* The clock parasitics check extracts the base and the changed block with
  the kit's rules and fails when any clock net's capacitance or coupling
  moves by more than 1 fF, about 1.1 ps at slow behind sg13g2_buf_4.

A chip team makes a change in this way.

1. Change the specification first. Write the change to the model, the
   cases, the bench and the RTL as patches in the change's folder.
   ``make eco-source eco-cases CHANGE=NAME`` must pass.
2. Synthesise the change (``make metal-synth CHANGE=NAME``) and list the
   registers whose next state changed. A ``signoff run
   eco/changes/NAME/gridiron_zse_eco.toml --only equiv`` of the base's
   final netlist against that synthesis names them, with every register
   that reads one whose stored polarity changes.
3. Write the change as gates of the spare kinds and moves in
   ``metal_patch.tcl``. ``eco/metal_locate.py`` (``make metal-locate
   LOCATE_ARGS=...``) finds an existing net in a register's fan-in cone by
   its function, so that a decode that the base already has is reused. It
   reads the base's hand-off netlist, built by ``make views``.
4. Run ``make signoff-eco CHANGE=NAME``.

On release 2.2 no spare is used, so every spare in the cluster table is free
for a change. Every logic cell has a spare of each gate kind and a flop group
of its domain within the worst distances of Spare cells. Of the flop groups,
the readout ones come nearest their limit. The stage takes a spare within
its kind's reach of the mean place of a gate's cells, so a gate whose cells
lie close together stands within about 200 um of them.

The scratch change ``discard_flag`` was run on release 2.0's base only, at
commit c6edc66, where ``BASE_SHA256`` and the base's files are release
2.0's. Its case patch does not apply to release 2.2's cases, which read the
new ``ID``, and neither ``make signoff`` nor CI runs it. On release 2.0's
base it took one line flop group and left the worst line flop reach at
298.1 um against 300 (``runs/metal_discard_flag.rst``).

Open items at the pins
======================

No item of the release sign-off run fails (``runs/handoff_figures.rst``).
Output setup and hold pass in both modes at every corner, the ``clk_line``
and ``scan_clk`` port registers are within their skew limits, and every
switching port meets a buffer.

* ``lane_d`` output hold at fast is +0.176 ns in flat sign-off and
  +0.131 ns in a wrapper timed on the fast view alone
  (``runs/handoff_figures.rst``). The wrapper cannot credit the clock path
  that ``lane_d`` and ``lane_clk`` share inside the block
  (``runs/lane_offset.rst``). ``make check-views`` repeats that wrapper on
  every build. The chip's own timing of ``lane_d`` should use the same
  generated clock and budgets (Port budgets).
