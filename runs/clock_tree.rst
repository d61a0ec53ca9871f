Clock trees and skew schedule at stage 07
=========================================

We built the clock trees on the stitched block (``make cts``,
``flow/cts.tcl``, input ``06_stitch.odb`` at ``SCAN_COLS`` = 32) and tuned
the skew schedule (``constraints/skew_schedule.tsv``) at the slow and the
fast corner. Every figure here is taken with placement parasitics, since the
sign-off command extracts from routed wires only. The schedule and tree
checks read each corner in a session of their own.

Structure
---------

Each mux at the left edge is FIRM and drives its branches directly or
through one root buffer.

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - built as
   * - line macro trunk
     - ``A_CLK`` of the eight macros
     - buf_16 every 450 um along the bank 1 channel and up the spine to a hub,
       one buf_8 beside each pair, one or two delay elements a pin
   * - line gates, line registers
     - 52 clock gates, 3,150 flops and the gated nets below them
     - tree builder from a root beside the mux, buf_16 repeaters on the top
       wire
   * - readout macro trunk
     - ``B_CLK`` of the eight macros
     - as the line trunk, no delay
   * - read registers
     - the 13 ``bank_mux`` registers that drive the B pins
     - tree builder, then delay elements to 0.9 ns after ``B_CLK``
   * - lane branch
     - lane clock gate and the four ``lane_d`` registers
     - buf_16 down the left edge and along the bottom to a hub, delay elements
       in front of the registers
   * - readout base
     - the other 316 readout flops and the lockup latch
     - tree builder, a delay at its root and at its earliest nets
   * - readout reset synchronizer
     - two flops beside the root
     - delay elements to the base tree's mean
   * - APB
     - 92 flops
     - tree builder from the mux

Stock tree
----------

The tree builder, left to itself, moved the muxes to the middle of their
sinks and balanced the gated flops by delay buffers::

   1    0.248    0.719    0.717    7.860 ^ clk_line (in)
   2    0.051    0.177    0.533    8.393 ^ line_clock_mux.mux/X (sg13g2_mux2_2)
   [INFO CTS-0036]  inserted 43 delay buffers

The ``clk_line`` port drove 1.2 mm of wire to the moved mux, insertion was
3.2 to 3.36 ns, and the tree took 2,035 sg13g2_buf_16 (92,000 um2). We fixed
the muxes in place, gave each kind of sink a branch of its own, built the
nets with ``-clk_nets`` and took buf_4 and buf_8 for the tree, buf_8 at its
roots.

Early branch floor
------------------

With the tree builder on the macro nets, ``B_CLK`` arrived at 1.11 ns at
slow; the tree builder leaves the root's wire to the tree's middle
unbuffered. A trunk of buf_16 every 450 um and one buffer per pair reach
1.13 ns, and no branch tried reached 1.0 ns over the 1.65 mm from the root.
The registers that drive the B pins sat at the base insertion, 1.4 ns, so
the offset could not exceed 0.3 ns. They now have a branch of their own, set
0.9 ns after ``B_CLK`` at 2.03 ns. The other readout flops are held between
1.53 and 1.74 ns, inside 0.5 ns of them and under the plan's 1.8 ns.

Offsets at the fast corner
--------------------------

Built from stacked delay cells alone, the offsets missed at fast::

   slow   banks[0].bank.memory_0.memory/B_CLK          -0.764 ns
   fast   banks[0].bank.memory_0.memory/B_CLK          -0.311 ns

Measured in place, sg13g2_dlygate4sd1_1 to 4sd3_1 keep 0.40 to 0.43 of
their slow delay at fast and sg13g2_buf_2 0.47, while the wire-bound
macro trunks keep 0.55 to 0.57. A pair of buf_16 each driving 600 um keeps
0.58. The tuner now adds one element at a time, the first of the set of at
most four elements that leaves the least error over both corners, and
measures again. The read registers, which set the B offset, took one such
wire pair, a sg13g2_dlygate4sd2_1 and a sg13g2_buf_2.

Forwarded clock with two corners loaded
---------------------------------------

With both corners in one session, the latency of ``lane_clk`` at its port
mixes them::

   lane_clk min 1036 slow ^min lane_clk ^ (clock prop) ... 8.320830136021584e-10
   lane_clk max 1040 slow ^max lane_clk ^ (clock prop) ... 1.6236486599652267e-9

The slow early latency is the fast one, so ``repair_timing -hold`` put a
sg13g2_dlygate4sd3_1 (``hold18009``) on ``lane_d[0]``. The lane outputs
are now ``dont_touch`` during repair, and the flow measures the forwarded
clock at its port buffer's output. At one corner a session the lane hold
is +0.095 ns at fast, and its clock path runs through the gate's CLK to
GCLK arc, not through the enable's register.

Readout skew and clock-pin slew
-------------------------------

``make check-clock-tree`` failed on the first full structure::

   FAIL func slow clk_ro    skew 0.826 ns over 333 unscheduled pins, 1.294 to 2.121 ns

The base tree is now set as late as a ceiling of 1.70 ns allows, its
earliest nets are lifted into the window below the read registers, and the
reset synchronizer at the left edge has its own branch. Five tree nets
reached far flops over long wires, up to 256 ps of clock-pin slew at
typical against sign-off's 150 ps; their far flops now get a buffer fed
beside the leaf buffer. The top wire of the line gate tree cost 0.57 ns at
slow in its first buffer and now has repeaters.

.. list-table::
   :header-rows: 1

   * - figure, slow corner
     - before
     - now
   * - ``clk_ro`` skew, unscheduled flops
     - 0.826 ns
     - 0.491 ns
   * - ``clk_line`` insertion, latest flop
     - 2.640 ns
     - 2.581 ns
   * - ``clk_line`` insertion in shift
     - 2.693 ns
     - 2.635 ns
   * - clock-pin slew at typical, worst
     - 256 ps
     - 106 ps

Schedule as built
-----------------

Measured by ``make check-skew-schedule CLOCK_CHECK_DB=build/flow/07_cts.odb``.
The macro offsets are against the mean of each macro's own driving
registers, the lane offset against the clock at the ``lane_clk`` pin.

.. list-table::
   :header-rows: 1

   * - entry
     - plan, slow / fast
     - measured at slow
     - measured at fast
   * - ``A_CLK``, eight macros
     - -0.90 / -0.45 ns
     - -0.854 to -0.942 ns
     - -0.429 to -0.457 ns
   * - ``B_CLK``, eight macros
     - -0.90 / -0.45 ns
     - -0.882 to -0.888 ns
     - -0.421 to -0.426 ns
   * - four ``lane_d`` registers
     - +0.90 / +0.45 ns
     - +0.865 to +0.866 ns
     - +0.469 ns
   * - 32 scanner working registers
     - spread 0.1 ns
     - at most 0.016 ns
     - at most 0.016 ns

Tree and timing
---------------

.. list-table::
   :header-rows: 1

   * - domain
     - insertion at slow
     - insertion at fast
     - skew at slow, unscheduled
   * - ``clk_line``, flops
     - 2.107 to 2.581 ns
     - 1.056 to 1.379 ns
     - 0.475 ns
   * - ``clk_line``, ``A_CLK``
     - 1.393 to 1.497 ns
     - 0.759 to 0.800 ns
     -
   * - ``clk_ro``, flops
     - 1.533 to 2.023 ns, lane registers 2.317 ns
     - 0.705 to 1.182 ns
     - 0.491 ns
   * - ``clk_ro``, ``B_CLK``
     - 1.127 to 1.131 ns
     - 0.633 to 0.636 ns
     -
   * - ``pclk``
     - 0.815 to 0.837 ns
     - 0.346 to 0.368 ns
     - 0.023 ns

Slack after repair, one corner a session (``make cts-timing``), all TNS 0:

.. list-table::
   :header-rows: 1

   * - group
     - setup slow
     - hold slow
     - setup fast
     - hold fast
   * - ``clk_line``
     - +0.840
     - +0.152
     - +3.192
     - +0.035
   * - ``clk_ro``
     - +1.762
     - +0.337
     - +4.051
     - +0.046
   * - ``lane_clk``
     - +2.480
     - +0.760
     - +4.034
     - +0.095
   * - ``pclk``
     - +17.759
     - +0.266
     - +20.718
     - +0.077

The tree has 2,928 cells (55,490 um2), the branches 31 (971 um2), the
schedule's delay elements 30 (524 um2) and the lane port buffers 5. Hold
repair added 654 sg13g2_dlygate4sd3_1, 10,680 um2, 1.15% of the 927,265 um2
of standard cells (``make check-hold-buffers``). The stage takes 340 to
450 s on four threads.

Checks on bad inputs
--------------------

On ``06_stitch.odb``, which has no tree, ``check-skew-schedule`` fails all
20 offsets at each corner and ``check-clock-tree`` fails insertion and skew
(60.5 ns of insertion on the unbuffered line net). ``check-hold-buffers`` fails a copy of
the database with 5,000 more hold cells (9.14%). With a copy of the
constraints that adds ``set_max_transition 0.25 -clock_path``, the slew part
of ``check-clock-tree`` fails 6 of 14,096 tree pins at slow. A missing
database fails each check.

Not done or not known
---------------------

* Sign-off's timing group refuses the unrouted database ("extraction found
  no routed net"); its early run on ``07_cts.odb`` passes sdc, constrained
  and exceptions. The schedule is judged on the routed block, where the
  offsets will move with the wires; the tuning procedure can be run again
  on it as an ECO.
* The offsets drift up to 0.05 ns between tuning and the end of the stage,
  as legalization moves tree buffers; ``A_CLK`` of bank 0 ends 0.046 ns
  short at slow.
* The read, lane and reset branches each hold a pair of buf_16 that drive
  600 um of wire each, for the fast-corner ratio.
* ``clk_line`` insertion in shift is 2.635 ns, 65 ps under the limit.
* The hold repair stops with RSZ-0064 short of its 0.05 ns margin; the worst
  hold is +0.035 ns at fast.
