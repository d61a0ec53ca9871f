Metal revision 1
================

Release 1.3 is revision 1 of the RTL on the base layers of release 1.2. The
specification changed first (Gridiron-ZSE interface, Register map, When
settings apply, Resets and Metal revisions), for the reason in design
review R30:

* ``CONTROL`` resets to ``0x0000_00F2``. ``run`` is clear after
  ``rst_line_n``, so no frame starts until software has written the mask and
  settings and then sets ``run``.
* ``ID`` reads ``0x5A5E_0002``, so that software tells the revision from the
  base layers, which read ``0x5A5E_0001``.

This specification change is the reason for the RTL change after the freeze.
The RTL's top parameter ``REVISION`` selects the function. Its default, 1, is
the new one, and 0 builds the base: synthesised with ``REVISION=0``, the RTL
gives release 1.2's ``01_synth.v`` byte for byte (``cmp`` against release
1.2's build). The flow builds the base from revision 0 and signs off
revision 1.

Release 1.4 makes the same patch again as an ECO that holds every untouched
wire, with the stage's scripts in eco/ and the revision's sources as patches
to a copy (runs/metal_eco.rst). The file names below are release 1.3's.

Every figure below comes from the build of release 1.3
(``runs/release_1_3.rst``), apart from the derivation, which was made on the
base before the change. The stage's own files are in ``build/flow``:
``reports/11_metal.rpt``, ``11_metal_spares.tsv``,
``reports/11_metal_timing.txt`` and ``reports/11_metal_wires.txt``.

Derivation
----------

Revision 1 changes the next state of three registers. We found them with
sign-off's ``equiv`` of the base's final netlist against the synthesis of
revision 1 (``-D final=10_final -D synth=revision/01_synth.v --only equiv``
on an integration build of the same base):

::

    FAIL  equiv        5 of 6 items passed, 28 s
            fail registers: 22 of 7920 registers' next states differ from the synthesised netlist: apb_front.prdata[0], apb_front.prdata[1], apb_regs.response_data[0], apb_regs.run, row_seq.frame_start and 17 more

``apb_regs.run``, ``apb_front.prdata[0]`` and ``apb_front.prdata[1]`` change
function. The other 19 read ``run``, and differ only because the base holds
``run`` inverted: Yosys maps its reset to 1 as a register that resets to 0
behind an inverter on D, with every reader taking the inverted Q.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - register
     - base next state
     - revision 1
   * - ``apb_regs.run``, held inverted
     - ``D`` from the write logic, resets to 0 (run set)
     - ``run`` itself, resets to 0 (run clear)
   * - ``apb_front.prdata[0]``
     - ``D0``, which is 1 on an ID read
     - ``D0`` and not an ID read
   * - ``apb_front.prdata[1]``
     - ``D1``, which is 0 on an ID read
     - ``D1`` or an ID read

An ID read is ``psel``, ``penable``, no ``pready``, not waiting, a read and
``paddr[11:2]`` zero. ``flow/metal_locate.py`` simulates the fan-in cone of
the read data registers with biased random inputs and compares every net's
signature with that function. ``make metal-locate`` runs it with the leaves
and target in ``flow/metal.mk``. The search reads the base's hand-off
netlist, ``gridiron_zse.v`` as ``make views`` builds it from the base's
``10_final.odb``. The base already has the function, at the output of the
NOR3 ``_69984_`` (net ``_34693_``):

::

    make metal-locate
    cone of 52 nets and 31 inputs, 16384 vectors
    target id_read: psel&penable&~pready&~waiting&~pwrite&~(a2|a3|a4|a5|a6|a7|a8|a9|a10|a11), true in 1867 of 16384 vectors
      equal   net _34693_ driven by _69984_ (sg13g2_nor3_1), 1 loads
      equal   net net15463 driven by place15464 (sg13g2_buf_1), 7 loads
      equal   net net15464 driven by place15465 (sg13g2_buf_1), 4 loads

A function that no net computes fails the search, for example
``METAL_LOCATE_TARGET='wrong=psel&~penable&pready&pwrite&~(a2|a3)'``:

::

    target wrong: psel&~penable&pready&pwrite&~(a2|a3), true in 66 of 16384 vectors
    metal_locate: no net matches a target
    make: *** [flow/metal.mk:59: metal-locate] Error 1

A matching signature is only a lead. Sign-off's ``equiv`` and ``rtl`` on the
revised block are the proof.

The target reads ``gridiron_zse.v`` in the views folder (``VIEWS_DIR``),
whatever build wrote it. The output above is of the base's netlist, in which
``_34693_`` has one load, the buffer ``place15465``. In the revised netlist
it also drives the two muxes' ``S`` pins and ``id_bit_1``'s ``A1``. After
release 1.3's ``make signoff`` the views folder held the revised block's
views (``make check-views``: ``gds equal to build/flow/11_metal.gds``), so
``make metal-locate`` in that build reads the revised netlist, and the
search cannot be repeated there as written. It must be run where the views
folder holds the base's views.

The patch
---------

``flow/metal_patch.tcl`` holds the change as four gates of the spare kinds
and five moves of base pins:

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - gate
     - kind
     - function
   * - ``id_bit_0``
     - mux2
     - ``S`` the ID read, ``A0`` the old ``D0``, ``A1`` left on its tie (0),
       into ``prdata[0]/D``
   * - ``id_bit_1``
     - mux2
     - ``S`` and ``A1`` the ID read, ``A0`` the old ``D1``, into
       ``prdata[1]/D``
   * - ``run_next``
     - inverter
     - the old ``D`` of ``run`` into its ``D``
   * - ``run_loads``
     - inverter
     - ``run``'s ``Q`` onto the old ``Q`` net and its five readers

``run``'s ``Q`` keeps the scan path to the next register of its chain
(``apb_regs.frame_counter[3].counter.value[1]``, pin ``SCD``), so no chain
inverts.

The stage
---------

``make signoff`` runs the stage after the base's ``10_final.odb``. From
``reports/11_metal.rpt``, with distances from the spare to each load:

::

    gate       kind      spare                                 spare at um   pins' mean at um  distance
    id_bit_0   mux2      spare_apb_mux2_0                 110.16   436.59     29.34   559.44   203.67 um
                 load apb_front.prdata\[0\]$_DFFE_PN0P_/D 295.2 um
    id_bit_1   mux2      spare_apb_mux2_1                 118.80   432.81     28.48   539.28   196.79 um
                 load apb_front.prdata\[1\]$_DFFE_PN0P_/D 334.1 um
    run_next   inverter  spare_bank0_writer_inverter_0    324.96   652.05    184.56   824.04   312.39 um
                 load apb_regs.run$_DFFE_PN1P_/D 308.6 um
    run_loads  inverter  spare_bank0_writer_inverter_1    331.20   652.05    144.03   789.75   324.87 um
                 load _65445_/A 320.3 um
                 load _65984_/A 339.4 um
                 load _70794_/A_N 316.1 um
                 load _70807_/A 323.3 um
                 load _70874_/A 322.3 um

    Moves
      apb_front.prdata\[0\]$_DFFE_PN0P_/D                              _02952_ -> metal_id_bit_0
      apb_front.prdata\[1\]$_DFFE_PN0P_/D                              _02953_ -> metal_id_bit_1
      apb_regs.run$_DFFE_PN1P_/D                                       _01511_ -> metal_run_next
      apb_regs.run$_DFFE_PN1P_/Q                                       _00193_ -> metal_run
      apb_regs.frame_counter\[3\].counter.value\[1\]$_DFFE_PN0P_/SCD   _00193_ -> metal_run

    Touched nets 11, router markers 0, antenna violations 0

The nearest inverters to ``run`` are in ``bank0_writer``, 310 to 340 um from
their loads. The APB cluster's lie about 440 um away, since the APB logic
spreads from the left edge to ``run`` at (178, 820) um.

The first route of the two mux outputs broke the antenna rule on
``metal_id_bit_1`` (a cumulative ratio of 214.65 against 200 at
``prdata[1]/D``). A metal-only change may add no diode, so the stage runs
``repair_antennas -jumper_only`` on the global routes (``GRT-0012 Found 2
antenna violations``, then jumpers) before the detailed route, which ended
with 0 markers and ``ANT-0002 Found 0 net violations``. The stage took 203 s
on 8 threads (``metal: 203 s`` in ``reports/11_metal_runtime.txt``).

Wires
-----

``flow/metal_wires.py`` reads the base's and the revision's DEF. Lengths in
um, base > revision:

::

    net                                 Metal1    Metal2    Metal3    Metal4    Metal5  (um, base -> revision)
    _00193_                             0>0      56>149   100>258    45>76      0>0
    _01511_                             0>0       8>33      0>148     0>141     0>0
    _02952_                             0>0       3>17     11>79      0>192     0>0
    _02953_                             0>0       4>2       4>53      0>238     0>43
    _34693_                             0>0       3>18      6>42      0>24      0>50
    metal_id_bit_0                      0>0       0>0       0>0       0>211     0>91
    metal_id_bit_1                      0>0       0>156     0>77      0>85      0>28
    metal_run                           0>0       0>140     0>173     0>37      0>0
    metal_run_next                      0>0       0>24      0>4       0>147     0>144
    spare_apb_tie_6_net                 0>0      10>6      29>22      0>0       0>0
    spare_bank0_writer_tie_0_net        0>0      21>12     45>46      0>0       0>0

    nets whose wires changed: 163 (152 beside the touched ones)
    layer           base um  revision um   added um
    Metal1              0.0          0.0       +0.0
    Metal2         788862.4     789793.7     +931.3
    Metal3        1097768.6    1098493.8     +725.3
    Metal4         790063.2     790668.2     +605.0
    Metal5         424842.2     425284.2     +442.0

The detailed router moved the wires of 152 nets that the change did not
touch, 13 of them clock nets, while it cleared the new wires' markers.
Sign-off counts 190 nets rerouted (below). No cell, place or clock-tree sink
changed, and the clock checks pass on the revision.

Paths before and after
----------------------

``make signoff`` runs the post-route ECO stage's reports on both databases
(``make eco-report``, tags ``base`` and ``metal``) with the worst path through
each base net that the patch reads or moves. Both need nothing. Worst slack
in ns, in func mode, from ``reports/11_metal_timing.txt``:

.. list-table::
   :header-rows: 1
   :widths: 22 30 12 12 12 12

   * - net
     - paths
     - setup slow, base
     - setup slow, rev. 1
     - hold fast, base
     - hold fast, rev. 1
   * - ``_00193_``
     - ``run`` to its readers
     - +3.720
     - +3.149
     - +0.255
     - +0.511
   * - ``_01511_``
     - write logic to ``run``
     - +8.445
     - +7.273
     - +0.308
     - +0.686
   * - ``_02952_``
     - read data bit 0
     - +78.789
     - +77.744
     - +0.247
     - +0.488
   * - ``_02953_``
     - read data bit 1
     - +78.867
     - +77.712
     - +0.250
     - +0.626
   * - ``_34693_``
     - ID read decode
     - +20.206
     - +18.882
     - +0.975 at slow
     - +0.822 at slow

Every touched path keeps more than 3 ns of setup at slow. Hold gains from
the added cells and wire. The block's worst slacks stay on paths the change
did not touch (``runs/release_1_3.rst``).

The timing views show the change at the APB pins. The APB inputs' setup
at the pins rose from 2.978 to 3.278 ns at slow and from 1.135 to 1.190 ns
at fast, since ``paddr`` now reaches the two muxes through the ID decode.
The APB outputs' worst clock-to-output rose from 1.973 to 2.068 ns at slow,
which we have not traced to a net (``runs/handoff_figures.rst`` against
release 1.2's). Both stay far inside the 40 ns ``pclk`` period, and sign-off
holds the port budgets.

Sign-off's frozen check
-----------------------

``[frozen]`` starts from the base's ``10_final.odb`` and keeps the base
layers, placement, clock tree, ports, pins, pin order, outline, and the
TopMetal1, TopVia2 and TopMetal2 layers. All 10 items report 0 changes.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 0
   * - cells_moved
     - 0
   * - nets_rerouted
     - 190

``equiv`` proves 7,920 of 7,920 registers' next states equal to the synthesis
of revision 1 (``build/flow/revision/01_synth.v``), and ``rtl`` 8,519 of
8,519 equal to the RTL. ``gatesim`` passes 24 of 24 on both netlists.

Spares used and left
--------------------

The floorplan check reads ``11_metal_spares.tsv``:

::

    PASS  spare_used             4 of 600 spares used as listed (build/flow/11_metal_spares.tsv), off 2280 clock-tree nets and the chains
                                 used/left      inverter    nand2     nor2     mux2   buffer     flop
                                 bank0_writer        2/8     0/10     0/10      0/4      0/6      0/7
                                 apb                0/10     0/10     0/10      2/2      0/6      0/7

The other eight clusters use none. Gridiron-ZSE integration, Metal-only
changes, gives the spares left for the next change.

Open
----

* The router moved 152 untouched nets' wires, 13 of them clock nets. Holding
  them needs the touched nets routed in a scratch database where every other
  net is fixed, and their wiring spliced back. We have not built that.
* ``run``'s inverters sit 310 to 340 um from their loads, since the nearest
  spare inverters are in ``bank0_writer``. The paths keep 3.1 ns of setup.
* The signature search leads to a net and proves nothing. The proof is
  sign-off's ``equiv`` and ``rtl``.
