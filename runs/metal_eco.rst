Metal-only ECO with held wires
==============================

Release 1.4 makes revision 1 again as an ECO on release 1.2's final
database, with every wire that the change does not touch held in place
(design review R38 to R40). The patch is the one of release 1.3
(runs/metal_revision.rst): four spares, five moves and 11 touched nets. This
record gives the route's passes, the trials that shaped them and the checks
of the stage. The trials ran on a copy of release 1.3's build, whose
``10_final.odb`` is release 1.2's (sha256 858f72fe...), at the commits named
below. The release figures are in runs/release_1_4.rst.

Release 1.3's route
-------------------

Release 1.3's stage ran ``global_route`` and ``detailed_route`` on the whole
revised database. Sign-off's ``frozen`` counted 190 nets rerouted. Listed by
``eco/rerouted_nets.py`` from the DEFs that sign-off's frozen check wrote in
that build (``build/signoff/gridiron_zse/frozen/start.def`` and
``final.def``):

::

    rerouted nets 195, touched 11, untouched 184, clock nets 28

The listing compares each net's whole DEF entry, so a net whose wires were
written again in another order with the same shapes counts too, which
explains the 5 nets over sign-off's 190. ``flow/metal_wires.py`` of release
1.3 compared length per layer only and had given 152 untouched nets and 13
clock nets. The listing exits with 1 there, which is its failing case.

The stage
---------

``make metal`` runs these steps, each with its log in
``build/eco/flow/logs``.

#. ``make metal-base`` compares ``10_final.odb`` with release 1.2's sha256
   and stops on any other.
#. ``eco/metal.tcl`` applies ``eco/metal_patch.tcl`` on the base database,
   destroys the touched nets' wires and writes ``11_patched.odb``,
   ``11_patched.def``, the touched nets and the used-spare list.
#. ``eco/metal_route.tcl``, pass 1, reads that DEF in a scratch session.
   Every other net becomes special, with each wire shape, via and RECT
   patch as a special wire, and each shape also stands as an obstruction
   for the global router. Metal2 and Metal3 keep the flow's adjustments.
   It routes the touched nets with jumpers for the antenna rule and
   writes ``11_route_1.def``.
#. Pass 2, only if a net of pass 1 breaks the antenna rule, routes that net
   again on pass 1's DEF, every other net held, with Metal2 and Metal3 open.
#. ``eco/metal_splice.py`` replaces the touched nets' entries of the patched
   DEF with the routed ones.
#. ``eco/metal_final.tcl`` reads ``11_patched.odb``, encodes each touched
   net's routing from the spliced DEF into its wire as the DEF reader does,
   checks for nets without wires and antenna violations, and writes
   ``11_metal.odb`` and ``11_metal.def``. That DEF must equal the spliced
   DEF byte for byte.
#. ``eco/rerouted_nets.py`` compares ``11_metal.def`` with the base's
   ``10_final.def`` and fails if a net that the patch did not touch
   changed.

A DEF written from ``10_final.odb``, read into a fresh session and written
again came out byte for byte equal, and sign-off's ``frozen`` on the
database read from that DEF gave 0 changes and ``nets_rerouted=0`` (51 s).
A database read from DEF still loses what DEF does not carry (trial 7), so
the final database is the patched one.

Trials
------

Each trial below changed one thing, for the cause named.

#. Special wires without a shape type. The detailed router extends both
   ends of such a wire by half its width, so two held wires grew into the
   access of the moved flop pins:

   ::

       violation type: Metal Spacing
               srcs: net:metal_id_bit_0 net:scan_en_1_996
               bbox = (20.3600, 647.9600) - (20.5400, 648.1600) on Layer Metal2
       violation type: Metal Spacing
               srcs: net:metal_id_bit_1 net:net18524
               bbox = (20.7400, 674.8400) - (20.9200, 675.0400) on Layer Metal2

   Typed STRIPE, which the router takes as they are, the route ended with 0
   markers in 43 s.
#. One pass with the flow's adjustments and no obstructions. The route was
   clean, but the old ``prdata[1]`` data net ``_02953_`` broke the antenna
   rule:

   ::

       Layer: Metal4
         Partial area ratio:  207.11
         Cumulative area ratio:  291.74
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

   Its global route ran 234 um up Metal2, where the global router estimated
   a cumulative ratio of 86, but the detailed router found no Metal2 track
   there among the held wires and took Metal4 instead. The global router
   had taken no account of the held special wires. Given to it as
   obstructions too, in trial 3, they moved its routes.
#. Held wires as obstructions, with the flow's adjustments. ``_02953_`` then
   went over Metal5 and passed, but the new ``metal_id_bit_1`` ran up
   Metal4 and no jumper could be placed (``Inserted 0 jumpers for 0
   nets``): a jumper lifts a run by two layers, and Metal4 has none above
   Metal5 in the routing layers.
#. Held wires as obstructions and no adjustment. ``metal_id_bit_1`` took
   Metal2 with a jumper to Metal4 and passed, but ``_02953_`` broke the
   rule again as in trial 2.
#. The two passes of the stage: pass 1 as trial 3, pass 2 for the one net
   left as trial 4 (commit 8b32260):

   ::

       metal route pass 1: router markers 0, nets without wires 0, antenna violations 1 on 1 nets
       metal route pass 2: router markers 0, nets without wires 0, antenna violations 0 on 0 nets
       rerouted nets 11, touched 11, untouched 0, clock nets 0

#. Sign-off on that layout failed one routing item:

   ::

       FAIL  routing      5 of 6 items passed, 319 s
               fail rules/Metal_Spacing/Metal2: 1 in .../routing/violations.txt: _34641_ and _34693_ at 27.840 470.192 um

   The wire path iterator returns segments and vias but not the RECT
   patches of a wire, so the held net ``_34641_`` had lost its Metal2
   patch at the pin of ``_69984_``, and the new route of the ID read net put
   its own patch 0.115 um below it. The scratch session now reads the
   patches from the DEF and holds them too: 739,066 held shapes where
   there had been 658,943, the difference being the 80,123 RECT patches of
   the patched DEF. On the new layout (commit 4a5bcc5):

   ::

       PASS  antenna      1 of 1 items passed, 26 s
       PASS  frozen       11 of 11 items passed, 60 s
       PASS  routing      6 of 6 items passed, 129 s
       figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=11 ...

#. The own checks on that layout, whose database the stage had read from
   the spliced DEF, failed the floorplan check:

   ::

       FAIL  core                   (17.76, 18.90) (1878.24, 1803.06), notch from (1214.40, 1073.52)
       FAIL  utilization            52.11% of the 1972313 um2 L-shaped core at the floorplan (52% wanted)
       FAIL  spare_used             11 faults, first spare_apb_mux2_0/A0 joins the clock tree of pclk on _02952_

   DEF carries neither the core's L-shaped polygon nor the masters'
   sequential marks, so the check read a rectangular core and traced the
   clock trees through the flops. The stage now encodes the routed wires
   into the patched database and checks that its DEF equals the spliced
   one. On that layout (commit 59b340d):

   ::

       PASS  core                   (17.76, 18.90) (1878.24, 1803.06), notch from (1214.40, 1073.52)
       PASS  utilization            52.11% of the 2835096 um2 L-shaped core at the floorplan (52% wanted)
       PASS  spare_used             4 of 600 spares used as listed (build/eco2/flow/11_metal_spares.tsv), off 2280 clock-tree nets and the chains

Checks of the stage seen to fail
--------------------------------

* ``make metal-base METAL_BASE=build/flow/09_eco.odb``:

  ::

      BASE CHANGED: build/flow/09_eco.odb has sha256 2f8e75afeb469e17fadf84396cc703bcd9a4a71fda443e9eabec3485b5c43b61, release 1.2's has 858f72fe3eba11abe2d9e60bd7f2082ece5ceae839d5ae376238fdebeaba2132

* ``eco/rerouted_nets.py`` on release 1.3's layout, above, exits with 1.
* ``eco/metal_splice.py`` with a touched list that names one net more than
  was routed:

  ::

      touched net _00000_ missing from the routed DEFs
