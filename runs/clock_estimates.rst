Clock wire estimates and the skew schedule on the routed block
==============================================================

On the routed reference build 8 of the 20 macro and lane offsets at slow and
12 at fast were more than 100 ps off plan, and the macro branches moved by
up to 0.5 ns from one routing of the same tree to the next
(``runs/route_grt_setup_margin.rst``).
The tree stage tunes the offsets on placement estimates. We compared those
estimates with sign-off's extraction of the same clock nets, changed the
macro branches and the estimate, and routed three trials.

Reference build
---------------

``make check-skew-schedule`` on ``build/flow/10_final.odb`` with sign-off's
extraction (``build/signoff_full_corners``)::

   FAIL slow banks[2].bank.memory_0.memory/B_CLK            -0.523 ns against 10 drivers, plan -0.900
   FAIL fast banks[0].bank.memory_0.memory/A_CLK            -0.331 ns against 43 drivers, plan -0.450

We read the tree stage's database (``build/flow/07_cts.odb``) with the
platform's estimate (``setRC.tcl``, clock wires at 2.49 ohm and 0.145 fF per
um) and the routed one with sign-off's slow extraction, net by net over the
2,452 nets of the clock trees (``report_net``, ``report_wire_length
-detailed_route``), and followed the clock paths of bank 2's ``B_ADDR[0]``:

.. list-table::
   :header-rows: 1

   * - nets
     - count
     - wire capacitance estimated, pF
     - extracted at slow, pF
     - ratio
   * - leaf nets of the trees
     - 1,731
     - 25.19
     - 26.92
     - 1.07
   * - other tree nets
     - 549
     - 12.51
     - 15.56
     - 1.24
   * - schedule delay nets
     - 21
     - 0.56
     - 0.74
     - 1.33
   * - macro trunks
     - 11
     - 0.97
     - 2.01
     - 2.07

.. list-table::
   :header-rows: 1

   * - bank 2, slow
     - estimated
     - routed
   * - ``readout_macro_trunk_2_net``, hub to the four pair buffers
     - 0.253 pF, Steiner about 1,520 um
     - 0.634 pF, 3,080 um, 1,958 of them on Metal5
   * - ``readout_macro_trunk_1_net``, channel to hub
     - 0.111 pF, 651 um apart
     - 0.303 pF, 1,181 um
   * - ``B_CLK`` arrival
     - 1.184 ns
     - 1.338 ns
   * - read registers (wire pair of buf_16 driving 600 um each)
     - 1.920 ns
     - 1.715 ns
   * - offset
     - -0.74 ns
     - -0.38 ns

What differs:

* Detours. The hub net and the channel-to-hub net each had a bend, and one
  way round the bend crosses a macro, which blocks Metal1 to Metal4. The
  router went round, and took twice the Steiner length. Which way it went
  changed from one routing to the next.
* Per-layer resistance. Long clock nets run on Metal3 to Metal5 (30, 34 and
  29% of their length): 1.02 ohm per um with vias, against the estimate's
  2.49. Wire delays of the long nets, among them the 600 um wire pairs of
  the read registers, were estimated too high.
* Capacitance. All clock nets together carry 0.155 fF per um with coupling at
  the nominal rules (short nets 0.152, long nets 0.159), and sign-off scales
  it by 1.12 at slow and 0.88 at fast. The estimate used 0.145 at every
  corner.

Changes
-------

In ``flow/cts.tcl`` and ``flow/cts.mk``:

* Clock wires are estimated at ``CLOCK_WIRE_RES`` = 1.02 ohm and
  ``CLOCK_WIRE_CAP`` = 0.155 fF per um, times 1.12 at slow and 0.88 at fast
  (``set_wire_rc -clock -corner``). The schedule and tree checks use the same
  figures on an unrouted database.
* Each macro trunk has a buffer every 450 um and on each bend, and ends in
  the spine at the mouth of the nearest channel, where it drives one buffer
  per channel (``*_macro_channel_*``) that drives the pair buffers on both
  sides. Every net of a macro branch is one straight wire in a channel or in
  the spine. A trunk point less than ``TRUNK_JOG`` = 50 um from the one
  before replaces it.
* The registers that drive each bank's A pins hang on a branch of their own
  (``line_write_root_<bank>``) from the channel net of the bank's pair
  buffer. They share the trunk with ``A_CLK``, and the A offset rests on the
  two short branches below the channel.
* Delay cells at the head of the line macro trunk (``line_macro_delay_*``)
  bring ``A_CLK`` and the write registers together to the mean of the other
  line registers (``runs/clock_tree_quality.rst``).
* The trunk, channel, lane trunk and read root nets get a non-default rule
  of twice the minimum spacing (``clock_trunk``), against coupling to the
  buses beside them.
* The schedule is tuned at slow only, from delay cells alone. The wire
  pairs (``sg13g2_buf_16@600``) are gone. A cell that leaves the error larger
  than before it is taken out again.

Tree-stage runs
---------------

Each in its own folder on copies of the reference build's stages 01 to 06,
``make FLOW_DIR=build/clock/<folder> THREADS=4 cts``, 490 to 573 s.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - 1, ``flow``
     - estimate, straight trunks with a hub in the spine between the
       channels, shift legs, fanout twins; tuned at both corners
     - offsets within 0.06 ns of plan; ``clk_ro`` skew 0.608 ns at slow:
       the hub and mouth buffers put ``B_CLK`` 0.17 ns later, and the read
       registers with it above the readout base's window. Routed as trial 1.
   * - 2 and 3, ``flow2``
     - trunk ends at the nearest mouth, no hub
     - read registers tuned 0.154 ns past plan at slow: with the wire pairs
       the tuner met fast and overshot slow, and no cell could take it back.
       Stopped.
   * - 4, ``flow2``
     - tuned at slow only, no wire pairs, cells taken out again
     - every offset within 0.05 ns of plan at slow. Routed as trial 2.
   * - 5, ``flow3``
     - write-register branches, trunk capacitance 0.20 fF per um
     - stopped with a Tcl error at the shift tuning: ``flow/cts.tcl`` was
       edited while it ran, and OpenROAD reads the script as it goes
   * - 6, ``flow4``
     - loads behind a macro split
     - split the pair buffers from their own macro pins. Stopped.
   * - 7, ``flow4``
     - macro pins left out of that split, 0.20 fF per um on every clock net
     - ``clk_line`` in shift estimated at 2.749 ns, over the 2.7 ns limit:
       0.20 fF holds for the trunks beside the buses, not for the trees.
       Not routed.
   * - 8, ``flow4``
     - back to 0.155 fF, twice the spacing on the trunks
     - A -0.864 to -0.911 ns, B -0.852 to -0.932 ns, lanes +0.911 ns at
       slow. Routed as trial 3.
   * - 9, ``flow5``
     - split behind macros by a twin of the driver, line macro trunk lifted
       to the line registers' mean (``line_macro_delay_*``)
     - A -0.871 to -0.940 ns, B -0.852 to -0.932 ns, lanes +0.909 ns at
       slow; ``clk_line`` skew 0.439 ns. The lift took one sg13g2_buf_2: on
       the estimate the write registers were only 0.08 ns under the mean.
       Routed as trial 4.

Routed trials
-------------

``make FLOW_DIR=build/clock/<folder> THREADS=4 ROUTE_THREADS=4 final``, then
``signoff run signoff/gridiron_zse.toml -D flow=build/clock/<folder> --only
parasitics,slack,clocks,electrical --out build/clock/<signoff> -j 4`` and
``make check-skew-schedule check-clock-tree FLOW_DIR=build/clock/<folder>
CLOCK_CHECK_SPEF_DIR=<sign-off's slow and fast extraction>``. Detailed
routing took 1,497 s (trial 1) and 1,371 s (trial 2) on four threads, with no
router markers. The global-route stage was the one in the working tree at
the time (``flow/grt.tcl`` with the shift-mode hold repair).

The straight trunks routed at their straight length in both trials, and the
two routings agree to 30 um:

.. list-table::
   :header-rows: 1

   * - net
     - straight
     - trial 1
     - trial 2
   * - ``readout_macro_channel_0_net``, spine to both pairs
     - 790 um
     - 829 um
     - 827 um
   * - ``readout_macro_channel_1_net``
     - 790 um
     - 798 um
     - 798 um
   * - readout trunk along the channel, two nets
     - 456 and 443 um
     - 478 and 458 um
     - 478 and 458 um
   * - ``line_macro_channel_0_net``
     - 788 um
     - 800 um
     - 814 um

Their capacitance was higher than the estimate: 0.20 fF per um at the
nominal rules over the long trunk nets of trial 1, and 0.25 on trial 2's
``readout_macro_channel_0_net``, against 0.155 for the clock nets at large.
Each trunk stage came 0.02 to 0.03 ns later than estimated.

Offsets at slow, measured by ``make check-skew-schedule`` on sign-off's
extraction:

.. list-table::
   :header-rows: 1

   * - entry
     - plan
     - trial 1
     - trial 2
   * - ``A_CLK``
     - -0.90
     - -0.95 to -1.11, 6 off plan
     - -0.95 to -1.05, 6 off plan
   * - ``B_CLK``
     - -0.90
     - -0.77 to -0.79, 8 off plan
     - -0.71 to -0.82, 4 off plan
   * - ``lane_d`` registers
     - +0.90
     - +0.92
     - +0.91

At fast every offset of trial 1 was within 0.1 ns of the plan's -0.41 and
+0.41 ns (``A_CLK`` -0.39 to -0.47, ``B_CLK`` -0.32 to -0.33, lanes +0.40),
and in trial 2 all but the four ``B_CLK`` of banks 1 and 3 (-0.29 ns). The
reference read ``B_CLK`` -0.32 to -0.52 ns at slow and -0.05 to -0.20 ns at
fast.

* ``A_CLK`` came 0.1 to 0.2 ns early on both trials. Its own branch was
  within 0.07 ns of the estimate, but the registers that drive the A pins
  were 0.215 ns later than estimated (bank 3, trial 1): the tree of all line
  registers reaches them by wires that cross the macros and detour. Trial 3
  gives them a branch of their own below the channel.
* ``B_CLK`` came 0.1 to 0.2 ns late. The trunk and channel nets were
  0.09 ns slower than estimated (coupling), and the read registers' root net
  0.06 ns faster. Trial 3 doubles the spacing of those nets.

Trial 3
-------

Built from tree-stage run 8 in ``build/clock/flow4`` (detailed route 1,049 s,
no router markers), judged as above with ``--out build/clock/signoff4``.
``make check-skew-schedule FLOW_DIR=build/clock/flow4
CLOCK_CHECK_SPEF_DIR=build/clock/trial3_spef``::

   check_skew_schedule: every offset within 0.1 ns of plan at slow
   check_skew_schedule: every offset within 0.1 ns of plan at fast

.. list-table::
   :header-rows: 1

   * - entry
     - plan, slow / fast
     - tree stage, slow / fast
     - routed, slow
     - routed, fast
   * - ``A_CLK``, eight macros
     - -0.90 / -0.41 ns
     - -0.864 to -0.911 / -0.362 to -0.377 ns
     - -0.899 to -0.940 ns
     - -0.372 to -0.388 ns
   * - ``B_CLK``, eight macros
     - -0.90 / -0.41 ns
     - -0.852 to -0.932 / -0.372 to -0.396 ns
     - -0.822 to -0.902 ns
     - -0.348 to -0.372 ns
   * - four ``lane_d`` registers
     - +0.90 / +0.41 ns
     - +0.911 / +0.398 ns
     - +0.904 ns
     - +0.393 ns

Routed, every offset moved by at most 0.046 ns from the tree stage's own report (``reports/07_cts_schedule.rpt``).
Sign-off passed setup (+0.520 ns, a macro read into ``bank_mux.holding``),
hold in func and shift (+0.019 ns at fast), output hold on ``lane_d`` at fast
(+0.021 ns) and on ``scan_out``, every port skew, clock-pin slew (123 ps at
typical), fanout and capacitance. It failed electrical slew at slow on one
data net, ``_19065_`` from ``_50102_`` to ``_50103_`` (3.99 ns against
2.51): two sg13g2_o21ai_1 536 um apart, routed over 1,337 um round the
macros, which the repair at global route did not buffer. No clock net is
on it.

The tree check failed on trial 3 (``runs/clock_tree_quality.rst``):
``clk_line`` skew 0.709 ns at slow, from the write registers, now 0.27 ns
under the line registers' mean, to gated registers that the split behind
the macros (in series then) made later.

Trial 4
-------

Built from tree-stage run 9 in ``build/clock/flow5``, which is the committed
state of ``flow/cts.tcl``, ``flow/cts.mk`` and
``constraints/skew_schedule.tsv`` (global route 196 s, detailed route
1,277 s, no router markers), judged with ``--out build/clock/signoff5`` and
``CLOCK_CHECK_SPEF_DIR=build/clock/trial4_spef``::

   FAIL slow banks[0].bank.memory_0.memory/A_CLK            -1.008 ns against 43 drivers, plan -0.900
   FAIL slow banks[0].bank.memory_1.memory/A_CLK            -1.005 ns against 43 drivers, plan -0.900
   check_skew_schedule: 2 failures at slow
   check_skew_schedule: every offset within 0.1 ns of plan at fast

.. list-table::
   :header-rows: 1

   * - entry
     - tree stage, slow / fast
     - routed, slow
     - routed, fast
   * - ``A_CLK``
     - -0.871 to -0.940 / -0.363 to -0.402 ns
     - -0.891 to -1.008 ns
     - -0.371 to -0.419 ns
   * - ``B_CLK``
     - -0.852 to -0.932 / -0.372 to -0.396 ns
     - -0.831 to -0.921 ns
     - -0.351 to -0.383 ns
   * - ``lane_d`` registers
     - +0.909 / +0.396 ns
     - +0.904 ns
     - +0.393 ns
   * - scanner working registers, spread
     - at most 0.1 ns
     - at most 0.017 ns
     - at most 0.017 ns

18 of the 20 offsets are within 0.1 ns of plan at slow and all 20 at fast.
Bank 0's ``A_CLK`` is 0.005 and 0.008 ns past the limit: it moved 0.068 ns
from the tree stage's report, the most of any offset, from -0.940 ns, which
the tuner had left 0.04 ns early since no cell is that short. Sign-off passed every
timing item: setup +0.624 ns, hold +0.015 ns (func and shift, fast),
``lane_d`` output hold +0.021 ns at fast, ``scan_out`` output hold, port
skew, clock-pin slew (117 ps at typical), fanout, capacitance and slew. The
only failures left are the 91 ports without a buffer and the pending rows
that no longer fail.

Across trials 3 and 4, two routings of trees built by the same method, each
offset landed within 0.1 ns of its tree-stage estimate, against up to 0.5 ns
between routings of the reference tree.

Delay cells of the schedule
---------------------------

The ECO stage retunes these cells on the routed database. Their names are
fixed by the entry they serve; ``<n>`` counts from the loads, 0 next to them.

.. list-table::
   :header-rows: 1

   * - cells
     - in front of
   * - ``banks_<b>_bank_memory_<m>_memory_A_CLK_delay_<n>``, likewise ``B_CLK``
     - the macro clock pin
   * - ``bank_<b>_write_registers_delay_<n>``
     - ``line_write_root_<b>``, the registers that drive bank b's A pins
   * - ``line_macro_delay_<n>``
     - ``line_macro_trunk_0``, the head of the line macro trunk, which moves
       ``A_CLK`` and the write registers together
   * - ``read_registers_delay_<n>``
     - the root buffer of the read registers' tree
   * - ``lane_registers_delay_<n>``
     - the four ``lane_d`` registers
   * - ``readout_base_delay_<n>``, ``readout_leaf_<n>``, ``readout_reset_delay_<n>``
     - the readout base tree, its earliest leaves, the reset synchronizer
   * - ``apb_shift_delay_<n>``, ``readout_shift_delay_<n>``
     - ``scan_clk`` input of the ``pclk`` and ``clk_ro`` muxes
       (``runs/clock_shift.rst``)

The fast plan
-------------

The first plan asked for -0.45 and +0.45 ns at fast, half the slow value. A
chain of delay cells keeps 0.43 to 0.47 of its slow delay at fast, and the
macro branches, which are mostly wire and strong buffers, about 0.55. On
the macro pins the tuner found no cell that brought both corners nearer
(run 1)::

   banks_0_bank_memory_0_memory_A_CLK    0 delay elements, short of plan by 0.039 ns at slow and -0.055 ns at fast

and on the read registers the fast need was 0.7 of the slow one (runs 2 and
3)::

   read_registers                       sg13g2_dlygate4sd1_1     for 0.153 and 0.107 ns

We derived the fast values again from the hold at fast, not from a measured
offset (``constraints/skew_schedule.tsv``, ``doc/plan.rst``, Skew
schedule). The slow values stay -0.90 and +0.90 ns. At fast the macro ports
need 0.40 - 0.17 + 0.05 = 0.28 ns for ``A_ADDR`` and ``B_ADDR``, and the
lanes 0.55 - 0.17 - 0.05 = 0.33 ns. A chain keeps 0.46 of 0.90 ns, 0.41 ns,
which covers both with 0.13 and 0.08 ns to spare.
