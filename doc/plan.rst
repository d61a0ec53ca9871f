=================
Gridiron-ZSE plan
=================

Gridiron-ZSE is the zero-suppression engine of a binary-readout vertex-detector
sensor with 1,024 columns and 512 rows, read as a rolling shutter. We build it
as one flat level, ``gridiron_zse``, in IHP SG13G2. It has about 32,000 cells
and eight RM_IHPSG13_2P_256x32_c2_bm_bist two-port SRAMs, and closes at
140 MHz on the line clock with a scheduled clock skew.

One level keeps the SRAM clock offsets in one clock tree per domain, and keeps
the IR-drop and port budgets whole. The four banks are placement regions, not
hardened blocks.

What is seen at the ports and registers is specified in the Gridiron-ZSE
interface. This note gives the units, the cycle budget, the floorplan and the
clocking, with the arithmetic behind each size and margin. No synthesis or
layout has been run yet. Every figure below is a plan figure, and those that
rest on the SRAM's Liberty views are estimates until they are timed on the
layout.

Units and data flow
===================

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - clock
     - contents
   * - ``zse_row_seq``
     - line
     - 24-cycle row slots, ``row_addr``, ``row_latch``, frame start and end
   * - ``zse_frame_ctrl``
     - line
     - frame number, frame close, ping and pong swap, hand-over, discard
   * - ``zse_capture``
     - line
     - pin registers, 256-bit mask, row tag FIFO, beat checks, assembly buffer
   * - ``zse_seg_scanner``
     - line
     - working register, lowest-hit search, 4-column clear, state FIFO
   * - ``zse_merger``
     - line
     - column order, state count, overflow flags, row header
   * - ``zse_frame_writer``
     - line
     - halfword packing, capacity check, fill and bank header writes
   * - ``zse_bank``
     - line, ro
     - one capture stage, the scanners, merger, frame writer and two memories
   * - ``zse_bank_mux``
     - ro
     - memory reads, lane framing, word holding registers
   * - ``zse_serializer``
     - ro
     - one lane, shift register and pin register
   * - ``zse_apb_front``
     - pclk
     - APB protocol, ``ID``, requests to the line domain, timeout
   * - ``zse_apb_regs``, ``zse_event_counter``
     - line
     - mask, settings, status and counters
   * - ``zse_sram_2p``, ``zse_clock_gate``, ``zse_clock_mux``, ``zse_sync``,
       ``zse_reset_sync``
     -
     - wrappers of the macro, the kit's clock gate and mux, and the
       synchronizers

A row flows through the block as follows.

* At each ``row_latch`` the row sequencer pushes a row tag (row address and
  frame number) into each bank's tag FIFO. The tag is due back L cycles later.
* The capture stage registers the four beats at the pins, checks each beat's
  cycle and index, masks hot columns and assembles the row. A good row moves
  with its tag into the scanners' working registers, so the next row can
  assemble while this one is scanned.
* Each segment scanner emits one state per cycle, at most six.
* The merger orders the states by column, keeps nine, and sends the row header
  and the states to the frame writer as halfwords, two per cycle.
* The frame writer packs the halfwords into the bank's ping memory on port A,
  writing each half of a word in place with the bit mask.
* After the frame's last row, the frame controller closes the frame, the banks
  write their headers, and the frame is handed to the readout across a
  request and acknowledge handshake.
* The bank multiplexer reads the four pong memories on port B, one word every
  eight ``clk_ro`` cycles, and four serializers send the words on the lanes.

Latency
=======

We count cycles of ``clk_line`` from the frame's last row. Cycle 1 is the
cycle in which the pin register holds the row's expected beat 3, so cycle k is
t_s + L + 3 + k for a row latched at t_s. Bank 3 has one more register stage
on its write bus, so each of its macro writes is one cycle later, shown in
parentheses.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - cycle
   * - beat 3 registered at the pin
     - 1
   * - masked row in the assembly buffer
     - 2
   * - row moved to the scanners' working registers
     - 3
   * - six states per scanner
     - 4 to 9
   * - state count and overflow known, header formed
     - 10
   * - header and up to nine states, two halfwords per cycle
     - 11 to 15
   * - last macro write of the row
     - 16 (17)
   * - bound on a row's last macro write, checked by an RTL assertion
     - 22
   * - frame end known to the sequencer, at the end of the last row's slot
     - 20 - L, at most 18
   * - frame close reaches the frame writers
     - 20
   * - fill halfword, only when the halfword count is odd
     - 23 (24)
   * - bank header word 0
     - 24 (25)
   * - bank header word 1
     - 25 (26)
   * - used-word counts valid
     - 27
   * - hand-over (swap, holding registers, request)
     - 28
   * - first macro write of the next frame, at the earliest
     - 35 (36)

The requirement is at most 22 cycles from a row's last beat to its last macro
write. The row path uses 16 (17 in bank 3), which leaves five spare cycles for
the bank beside the notch and for long paths found in layout.

The frame-end writes sit where they do for these reasons.

* The last row is known only at the end of its slot. The sequencer decides at
  t_s + 23, which is cycle 20 - L. With the smallest L of 2 that is cycle 18,
  so a bank header at cycles 17 and 18 would be due before the frame's end is
  known (design review R11).
* The frame controller delays the sequencer's frame end by L cycles, the same
  delay as the row tags, so the frame close reaches the banks at cycle 20 for
  every L.
* A row may write as late as cycle 22. The fill and header writes follow at 23
  to 25, so the halfword count and the per-frame counts in the header include
  every row of the frame, good or dropped.
* Bank 3's last header write is at 26. The banks' used-word counts are
  registered and valid at 27, and the hand-over loads them into the holding
  registers and swaps the memories at 28.
* The next frame's row 0 is at the earliest one slot later, and its first
  write is at its own cycle 11, which is cycle 35. The hand-over comes seven
  cycles before it, so no row of the next frame reaches the old ping memory.

Drain
=====

A full frame fills every memory. Each bank then has two header words and 254
words of 508 halfwords, so the frame is 4 x 256 = 1,024 words.

* Four lanes carry 1,024 / 4 = 256 groups.
* A group is 32 bits on each lane at one bit per 10 ns ``clk_ro`` cycle, which
  is 320 ns.
* 256 groups take 256 x 32 = 8,192 cycles, 81.92 us from the first to the
  last bit. The limit is 82 us, so 80 ns remain.
* The multiplexer reads one word every eight cycles, four words per group,
  which is exactly the rate at which the lanes send them.

All four serializers load in the same cycle. If each loaded its word as soon
as the multiplexer had read it, lane k would start 8k cycles after lane 0 and
the frame would take 8,192 + 24 = 8,216 cycles, 82.16 us, over the limit
(design review R14).

A frame lasts 512 x 24 x 7.143 ns = 87.77 us. The frame's first bit leaves
on the 38th to 69th ``clk_ro`` edge after the ``clk_line`` edge that raises
the hand-over request, or one edge later when the request synchronizer
resolves late. The edges go to the request synchronizer, two cycles to arm,
up to 31 cycles to a group boundary, one group of reads, the lane load and
the pin register. The line side sees the acknowledge fall two or three
``clk_line`` cycles after it falls. The readout is therefore free about
82.7 us after a hand-over, about 5 us before the next full frame is handed
over.

Floorplan
=========

Macro
-----

The RM_IHPSG13_2P_256x32_c2_bm_bist macro is 702.83 x 136.97 um, 96,266.6 um2
(its datasheet, Physical Layout, and its LEF abstract). Every signal pin is on
Metal2 along one long edge, the bottom edge in R0. The data and mask pins
spread over the whole 703 um, with the address pins near the middle. The macro
blocks Metal1 to Metal4, so signals cross it only on Metal5 between the power
straps.

Outline
-------

The outline is an L with a notch of 35% of the width and 40% of the height at
the top right, for the bias DACs and bandgap. The core follows from a starting
utilization of 52% (cells and macros over the L-shaped core).

For cell area A_cells and bounding box W x H::

   A_core = (A_cells + 8 x 96,266.6 um2) / 0.52
   W x H  = A_core / (1 - 0.35 x 0.40) = A_core / 0.86
   H      = W x H / W

We sized the outline on the netlist synthesized at RTL freeze, with the
bounding box's height to width at 0.961, which leaves about 150 um beside the
2 x 2 macro block for the vertical buses. That synthesis, with ``SCAN_COLS`` =
32, gave 0.707 mm2 of cells (``runs/placement.rst``):

* A_core = (0.707 + 0.770) mm2 / 0.52 = 2.840 mm2, and the L-shaped core of
  the rows is 2,835,096 um2 (52.11%).
* The die is 1,896 x 1,822 um with a notch of 664 x 729 um. The full-height
  part is 1,232 um wide, and the part below the notch is 1,093 um tall.
* The bounding box is 3,454,512 um2, within the die-area goal of
  3,455,000 um2.

From RTL freeze on the outline is fixed. The floorplan settings give the die
(``DIE_WIDTH``, ``DIE_HEIGHT``) and the notch's lower left corner
(``NOTCH_X``, ``NOTCH_Y``) as figures, so a later netlist change moves no
edge, and the floorplan report still gives the utilization. Our floorplan
check fails if the die, the notch or the core box differs from these figures,
or if the starting utilization is more than 0.5 points from 52%
(``runs/floorplan_fixed_outline.rst``).

Macro pairs
-----------

Each bank's ping and pong macros face each other across a channel. The upper
macro stands in R0 with its pins on its lower edge, the lower one in MX with
its pins on its upper edge.

* A pair is 702.83 um wide and 2 x 136.97 um + c tall, which is 333.9 to
  353.9 um for a channel c of 60 to 80 um.
* The channel holds the bank's macro-side registers (about 100 scan flops of
  63.5 um2, 6,400 um2) and the tie cells of the BIST and unused inputs. That is
  15% of a 60 um channel, so its width is set by routing.
* Along the channel run the write bus (32 data, 32 mask, 8 address and the
  enables, about 75 bits, shared by both macros) and the read side (64 data
  bits from the two macros, 8 address bits and the enables), about 150 bits.
  Metal3 and Metal5 give 2 x 142 tracks at 0.42 um pitch in 60 um and
  2 x 190 in 80 um, so the buses take 53% to 40% of them.

2 x 2 block
-----------

The pairs form a 2 x 2 block in the part below the notch, with bank 0 upper
left, bank 1 lower left, bank 2 upper right and bank 3 lower right.

* The block is 2 x 702.83 um + s wide, 1,485.7 to 1,505.7 um for a spine s of
  80 to 100 um, and 667.9 to 707.9 um tall before halos.
* It fits in the 1,896 x 1,093 um below the notch, with a readout strip of
  about 100 um along the bottom and room between the block and the notch for
  bank 3's write bus.
* Write buses enter a channel at the end nearer their front end and read buses
  leave at the other end. With the front ends in quarters of the 1,232 um
  band, the write buses of banks 0 and 1 come down the left side and bank 2's
  comes down the spine. Bank 3's runs under the notch and down the right side
  rather than down the spine, which keeps the spine to one write bus. The read
  buses of banks 0, 1 and 3 leave into the spine and bank 2's down the right
  side.
* The spine therefore carries one write bus and three read buses (about 42
  bits each: 32 data, 8 address and two controls), about 200 bits. Metal2 and
  Metal4 give 2 x 166 tracks at 0.48 um pitch in 80 um and 2 x 208 in 100 um,
  so the buses take 60% to 48% of them, which leaves room for repeaters and
  the clock trunks.
* Bank 3's write bus is the longest path, more than 1.2 mm from its front end
  to the right end of its channel, so it has a register stage at the right
  side.

Front ends and other regions
----------------------------

* The four bank front ends (capture, scanners, merger, frame writer) sit in a
  band above the macro block in the full-height part, banks 0 to 3 from left
  to right, each under its ``eoc_*`` pins.
* The row sequencer and the ``row_*`` pins are at the top left.
* The readout and serializers form a strip along the bottom edge, with the
  lane pins at its middle.
* The APB front end and registers, and the clock, reset, APB and scan pins,
  are at the left edge.
* Each scanner's working register, search and clear logic is one compact
  group.

Spare cells
-----------

We keep spare gates and gated spare flops spread over the core, so that a
metal-only change finds a usable spare of each kind near any logic cell.

* A logic cell is every standard cell that is not a spare, fill, tap, tie,
  antenna diode or clock-tree cell (a cell that passes a clock from a root
  mux to the register and macro clock pins, the functional clock gates
  included).
* Distances are Manhattan between cell centres, since a new wire runs in x
  and y. Every logic cell has an unused spare inverter, nand2, nor2, mux2 and
  buffer within 200 um, and an unused spare flop of each of its clock
  domains within 300 um.
* A register's domain is the clock mux at the root of its clock pin's tree
  (line, readout or APB). A macro pin takes the domain of its port's clock
  pin. A cell takes the domains of the registers and macro pins that it
  feeds through logic, scan pins left out, or failing those the domains of
  the registers that feed it.
* Gate clusters stand on a checkerboard of 180 um pitch, whose diamonds of
  180 um Manhattan radius cover the core, 20 um inside the limit for the
  cluster's box and later moves. A point that serves logic keeps its
  cluster, at the nearest free spot clear of the macros and their halos, the
  20 um gaps between macro pairs included. Logic still beyond 180 um gets a
  cluster at the free spot nearest it.
* For each domain, flop groups go to clusters until every cell of the
  domain lies within 265 um of one, 35 um inside the limit. The cell that
  the fewest clusters reach is served first, by the cluster that reaches
  most cells not yet served, and a group whose cells the others all reach
  is dropped.
* The repairs at global route add repeaters after the sites are planned,
  and a few stand beyond reach. At the end of that stage, after its timing
  and electrical repairs, every logic cell beyond 200 um of a spare gate
  kind gets a gate cluster at the free spot nearest it, and every cell
  beyond 300 um of a spare flop of its domain gets a flop group in a
  cluster of its own, without gates, each within the margins above. The
  stage legalizes the new cells, connects their supplies and routes their
  nets before it writes its database.

Each cluster holds one sg13g2_inv_2, sg13g2_nand2_2, sg13g2_nor2_2,
sg13g2_mux2_2 and sg13g2_buf_2, and for each flop group one sg13g2_slgcp_1
clock gate and one sg13g2_sdfrbpq_1 behind it. We use sg13g2_slgcp_1 as
``zse_clock_gate`` does, so that a used spare register is gated like every
other one.

* The clock gate's ``CLK`` is a sink of its domain's tree: a leaf net of the
  ``clk_line`` register tree, of the ``clk_ro`` base tree, or of the
  ``pclk`` tree. It is never behind a trunk, a macro branch, a scheduled
  branch or a functional clock gate, whose enable would stop a used spare
  register. The tree builder builds the trees without the spare clock gates,
  and once the schedule is built each joins the nearest leaf net of its
  domain with fewer than eight loads. As sinks of the tree builder they drew
  the balanced trees out to clusters far from any register, and routed skew
  reached 0.64 ns on ``clk_line`` and 0.70 ns on ``clk_ro``. A used spare
  register is clocked one clock-gate delay after its leaf, so a change must
  time it as such.
* ``GATE`` and ``SCE`` are tied low, so the gate's output is held low. Its
  output net drives the group's flop alone, and the tree stage builds nothing
  behind it.
* The flop's ``D``, ``RESET_B``, ``SCD`` and ``SCE`` are tied low. With its
  clock stopped and its reset asserted the flop is a constant 0, and the
  timer sees a constant clock and no timing path.
* Spare flops stay out of the scan chains, used or not. A used spare
  register is therefore not scan-tested, which we accept for the few that a
  change needs: joining a chain would re-stitch a chain and re-balance its
  domain's lengths, which no metal-only change can do safely.
* A change uses a flop by re-tying the clock gate's ``GATE`` to the new
  enable (or to a tie-high cell for a free-running register), ``D`` to its
  logic and ``RESET_B`` to the domain's synchronized reset. ``SCE`` stays
  tied low. No new sink joins the clock tree.

Each input is tied by a tie cell of its own cluster, at most eight pins a
tie. Gates, tie cells, tie nets and the gated clock nets are dont_touch.
The clock gates and flops are not, since the tree builder stops on a
dont_touch sink (ODB-0370). Repair leaves them alone because the flops have
no timing path and sg13g2_slgcp_1 is on the don't-use list, and the
floorplan check holds every spare's master.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 10 20

   * - edge
     - length
     - ports
     - pins
     - pitch
   * - top
     - 1,232 um
     - ``eoc_*`` (268), ``frame_sync``, ``row_addr``, ``row_latch``
     - 279
     - 4.4 um, 4.6 um within a bank's group of 67
   * - left
     - 1,822 um
     - clocks, resets, APB (81), scan and ``test_mode`` (18)
     - 106
     - 16 um
   * - bottom
     - 1,896 um
     - ``lane_d``, ``lane_clk``
     - 5
     - at the middle
   * - right and notch
     -
     - none
     - 0
     -

The top edge is the only crowded one. At 4.4 um a pin uses one track in
about nine on Metal2 or Metal4.

Clocking
========

Trees
-----

* Each functional clock has a ``zse_clock_mux`` (sg13g2_mux2_2) at its root,
  next to its pin on the left edge, which selects ``scan_clk`` when
  ``test_mode`` is 1.
* A trunk leaves each root. The ``clk_line`` trunk runs to the front-end band
  and to the channels. The ``clk_ro`` trunk runs along the bottom strip and up
  to the channels. ``pclk`` stays in the APB group at the left.
* The macro trunks of ``clk_line`` and ``clk_ro`` run along the nearest
  channel into the spine, with a buffer every 450 um and on each bend. In the
  spine the trunk drives one buffer at the mouth of each channel, which drives
  the pairs on both sides along the channel. Every net of a macro branch is
  then one straight wire in a channel or in the spine, and the router has no
  way round a macro to choose from one routing to the next. These nets, the
  lane trunk and the read registers' root net are routed at twice the
  minimum spacing, away from the buses beside them.
* The channel registers that drive each bank's A pins hang on a branch of
  their own from the channel net of the bank's pair buffer, so that they
  share the trunk with ``A_CLK``. The registers that drive the B pins sit in
  the readout strip and have their own branch from the ``clk_ro`` root.
* The tree stage estimates clock wires at 1.02 ohm and 0.155 fF per um, times
  1.12 at slow and 0.88 at fast, as sign-off extracts the routed clock nets.
* The trees are built to a fanout of 8, the kit's limit on clock nets too.
  Clock-pin slew is at most 150 ps at the typical corner.
* Clock gates are ``zse_clock_gate`` (sg13g2_slgcp_1, GATE = enable,
  SCE = ``scan_en``). ``lane_clk`` is ``clk_ro`` through one of them, enabled
  while the readout is out of reset, and is a generated clock on its output
  port.
* Each scanner's working register hangs on its own branch.
* The registers on the ``eoc_*`` and ``row_*`` paths stay at the mean arrival
  of ``clk_line``, since the port budgets count from it.
* In shift mode all three trees carry ``scan_clk``, and a path between two
  domains holds only while their mean arrivals differ by less than a clock to
  Q less the 0.05 ns uncertainty, 0.32 ns at slow and 0.12 ns at fast. The
  ``pclk`` tree is about 1.3 ns shorter than the ``clk_line`` tree at slow
  and the ``clk_ro`` tree about 0.6 ns. Delay cells on the ``scan_clk`` input
  of the ``pclk`` and ``clk_ro`` muxes bring their mean arrival in shift to
  the ``clk_line`` tree's, the ``clk_ro`` tree's only as far as its latest
  register stays under 2.7 ns at slow on the tree estimate. The late base
  (Insertion) closes most of the ``clk_ro`` gap, and with the lane registers
  0.70 ns after the ``lane_clk`` pin the leg closes the rest with one
  sg13g2_dlygate4sd1_1. The functional clocks do not pass these cells.

Skew schedule
-------------

An offset built from cells shrinks at the fast corner. The kit's
sg13g2_dlygate4sd3_1 falls from 0.61 to 0.64 ns at slow to 0.28 to 0.29 ns at
fast, and the clock-to-Q of sg13g2_dfrbpq_1 from 0.37 to 0.17 ns, a factor
of about 0.46. Each entry therefore has a slow and a fast value, and our
schedule check holds each offset within 100 ps of plan on the routed block at
each corner, and the lanes at fast no lower than their need (Lane offset).

The tree stage sets each offset at slow from a chain of delay cells, and the
chain then fixes the offset at fast. The first plan asked for half the slow
value at fast, 0.45 ns, which no chain that meets 0.9 ns at slow builds: on
the macro pins the tuner found no cell that brought both corners nearer
(``runs/clock_estimates.rst``). Placed chains keep less than a lone cell,
0.42 on the macro branches and 0.43 on the lane chain at the tree stage. The
macro fast values are 0.46 times the slow ones, 0.41 ns, which their
branches meet at 0.36 to 0.38 ns, inside the band, and each is checked below
against the hold it must cover at fast. The lane values are planned from the
lane chain's own ratio around the delay on the data path (Lane offset).

.. list-table::
   :header-rows: 1
   :widths: 24 24 10 10 32

   * - endpoints
     - reference
     - slow
     - fast
     - reason
   * - ``A_CLK`` and ``B_CLK`` of the eight macros
     - the channel registers that drive the macro pins
     - -0.9 ns
     - -0.41 ns
     - macro input hold, and more time for the read access
   * - the four ``lane_d`` output registers
     - the ``lane_clk`` output path
     - +0.70 ns
     - +0.30 ns
     - ``lane_d`` output hold against the forwarded clock
   * - each scanner's working register
     - its own mean
     - 0, spread at most 0.1 ns
     - 0, spread at most 0.1 ns
     - spread comes straight out of the scanner loop

Macro offset
~~~~~~~~~~~~

The figures come from the macro's slow (1.08 V, 125 C) and fast (1.32 V,
-55 C) Liberty views, at a clock slew of 0.1 to 0.2 ns and a data slew of
0.06 ns.

* Hold of ``A_DIN`` and ``A_BM`` is 0.95 to 1.04 ns at slow and 0.35 to
  0.39 ns at fast. ``A_ADDR`` reaches 0.97 ns and 0.40 ns. The setup of data,
  mask and address is negative.
* Clock-to-Q of the channel register (sg13g2_dfrbpq_1, 0.1 ns clock slew,
  20 fF) is 0.37 ns at slow and 0.17 ns at fast.
* Hold slack at a macro pin is clock-to-Q plus the offset, less the hold time
  and the 50 ps uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - hold slack
   * - slow, no offset
     - 0.37 - 1.04 - 0.05 = -0.72 ns
   * - slow, -0.9 ns
     - 0.37 + 0.90 - 1.04 - 0.05 = +0.18 ns
   * - fast, -0.41 ns
     - 0.17 + 0.41 - 0.40 - 0.05 = +0.13 ns
   * - slow, -0.6 ns (first plan, design review R8)
     - 0.37 + 0.60 - 1.04 - 0.05 = -0.12 ns

Without the offset each of about 600 write-port inputs (75 per macro) would
need one or two sg13g2_dlygate4sd3_1, 9,800 to 19,600 um2. The 5% derate on
the launch and capture clock paths, which split at the root, takes about
0.14 ns of the slow margin and 0.07 ns of the fast one, so the offsets leave
small positive margins at both corners.

The offset costs setup on the write path from the channel registers, which
keeps 7.143 - 0.214 - 0.9 - 0.45 = 5.58 ns for clock-to-Q and a short wire at
slow (0.45 ns is the largest setup of ``A_WEN`` and ``A_MEN``). On the read
side an early ``B_CLK`` moves the 5.32 ns access earlier, so the data reaches
the readout strip with 10 - 0.3 - 5.32 + 0.9 = 5.28 ns left instead of
4.38 ns.

Lane offset
~~~~~~~~~~~

The receiver needs ``lane_d`` to hold 0.5 ns after the ``lane_clk`` edge at
the pins, plus 50 ps of uncertainty. Both leave the block from the same
``clk_ro`` tree, the data through the lane registers and the clock through
the lane clock gate, so the offset is the lane registers' clock arrival less
the arrival at the ``lane_clk`` pin. A delay cell on each lane's data path
carries half of the hold (Delay on the data path), and the offset carries the
rest.

We size the two for the timer at chip level, which reads the block's timing
view. It derates the data path by 0.95 and the forwarded clock by 1.05 over
their whole length and gives no credit for the clock path that the two share
inside the block. Flat sign-off credits that shared path, so it reads more
hold than the chip does. The need binds at fast:

* ``L``, the ``lane_clk`` path from ``clk_ro`` to the pin (clock mux, root,
  four trunk buffers, lane hub, clock gate, port buffer), is 0.56 ns at fast.
* ``T``, clock-to-Q of sg13g2_sdfrbpq_1 into 10 fF and the sg13g2_buf_4
  port buffer into 30 fF, is 0.22 ns at fast.
* ``D``, the data-path delay cell, is 0.24 ns at fast (0.243 to 0.248 ns
  on lanes 0 to 2, measured at the tree stage and on the routed block).
* ``M``, a margin of 0.06 ns for movement between builds. Integration
  builds of the same RTL moved this hold by up to 0.06 ns.

The data changes at 0.95 (L + offset + D + T) and the clock edge is at
1.05 L, so 0.95 (offset + D + T) - 0.10 L must reach 0.55 + M. The chip's
timer derates ``D`` like the offset, so it replaces offset one for one.
Without it the offset needs 0.48 ns at fast, and with it 0.24 ns. Our
schedule check holds the lanes at fast to that need (``LANE_OFFSET_NEED_FAST``
in the tree settings).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - hold slack, chip view, fast
   * - +0.30 ns (plan)
     - 0.95 x (0.30 + 0.24 + 0.22) - 0.10 x 0.56 - 0.55 = +0.116 ns
   * - +0.24 ns (need)
     - 0.95 x (0.24 + 0.24 + 0.22) - 0.10 x 0.56 - 0.55 = +0.059 ns
   * - +0.20 ns (lower edge of the 0.1 ns band)
     - 0.95 x (0.20 + 0.24 + 0.22) - 0.10 x 0.56 - 0.55 = +0.021 ns
   * - +0.515 ns without ``D`` (release 1.4 plan)
     - 0.95 x (0.515 + 0.22) - 0.10 x 0.56 - 0.55 = +0.092 ns
   * - +0.304 ns, routed, read on the block's fast view
     - +0.130 ns, with 0.47 ns for ``D + T``

The offset is one chain of delay cells and buffers on the lane trunk, which
the tree stage's tuner builds to the slow plan, and the chain then fixes
the fast value. The plan's fast value therefore follows from the chain's
own ratio as built, not from a lone cell's 0.46. On this build the tuner
chose sg13g2_dlygate4sd3_1, sg13g2_dlygate4sd2_1 and sg13g2_buf_2:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - tree stage, placement parasitics
     - slow
     - fast
     - fast / slow
   * - lane chain, three cells
     - 1.008 ns
     - 0.437 ns
     - 0.434
   * - lane offset
     - +0.685 ns
     - +0.300 ns
     - 0.438
   * - lane offset, routed, sign-off's parasitics
     - +0.700 ns
     - +0.304 ns
     - 0.434

The offset is the chain less 0.323 ns at slow and 0.137 ns at fast, by
which the clock gate and port buffer on the ``lane_clk`` side outlast the
lane registers' own leaf. A slow plan of 0.70 ns
then gives 0.434 x 1.023 - 0.137 = 0.307 ns at fast, and the plan is
+0.70 ns and +0.30 ns.

* The fast plan is 0.06 ns over the need, as 0.515 ns was over 0.48 ns
  before. The slow plan is 0.50 ns under the 1.2 ns limit, where release
  1.4 kept 0.021 ns.
* The schedule check holds the lanes at fast to the need of 0.24 ns, above
  the band's lower edge of 0.20 ns, where the chip view keeps only 0.02 ns.
  A build whose lanes fall below the need fails the check, though flat
  sign-off still credits the shared clock path and passes it.
* At slow the band spans 0.60 to 0.80 ns, all of it inside the limit, and
  the slow values that meet the need at fast start near 0.55 ns.
* At slow the data leaves 0.57 + 0.70 - 1.18 = 0.09 ns later than in
  release 1.4, which setup does not feel: the chip view keeps +2.884 ns of
  ``lane_d`` setup at slow on the routed block, against +2.859 ns in release
  1.4.
* The lane registers sit at the ``lane_clk`` path plus the offset, which the
  insertion limit caps (Insertion). On the routed block they are at
  1.995 ns at slow, 0.47 ns earlier than release 1.4's 2.467 ns.

Delay on the data path
^^^^^^^^^^^^^^^^^^^^^^

One sg13g2_dlygate4sd3_1 (``port_delay_lane_d_N``) sits between each lane
register's ``Q`` and its port buffer, beside the buffer at the pin.

* It is on the port's branch alone. The register's ``Q`` net carries the
  scan path to the chain's next scan input (``scan_out[6]`` after lane 3)
  and the delay cell's input, so the scan path keeps its timing and gains
  one input pin of load.
* The tree stage inserts it with the port buffers, before the trees are
  built, and the tuner sets the offset around it. The tree, global-route
  and ECO stages keep it out of repair, as they keep the port buffers, so
  that it is never resized or removed.
* sg13g2_dlygate4sd3_1 is the kit's longest delay cell. One cell takes the
  need at fast from 0.48 to 0.24 ns and the offset 0.5 ns under its limit.
  A second would leave the offset nearly nothing to cover and add another
  0.57 ns at slow to the ``lane_d`` setup path.

Measured into the port buffer (``make lane-delays``, early arrivals) at
the tree stage on placement parasitics and on the routed block with
sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - lane
     - delay cell, slow
     - delay cell, fast
     - fast / slow
     - clock-to-Q, slow / fast
   * - 0 to 2, tree stage
     - 0.565 to 0.591 ns
     - 0.244 to 0.248 ns
     - 0.42 to 0.43
     - 0.25 to 0.27 / 0.10 ns
   * - 3, tree stage
     - 0.920 to 0.980 ns
     - 0.358 to 0.379 ns
     - 0.39
     - 1.02 to 1.15 / 0.38 to 0.44 ns
   * - 0 to 2, routed
     - 0.567 to 0.591 ns
     - 0.243 to 0.246 ns
     - 0.41 to 0.43
     - 0.25 to 0.27 / 0.10 ns
   * - 3, routed
     - 0.644 to 0.661 ns
     - 0.268 to 0.269 ns
     - 0.41
     - 0.38 to 0.39 / 0.14 to 0.15 ns

At the tree stage lane 3's register also drives the long scan route to the
``scan_out[6]`` buffer at the left edge, so its ``Q`` edge is slow and the
delay cell is slower behind it. The global-route stage's repair buffers that
route, which brings lane 3 near the others on the routed block. The need
of 0.24 ns takes the fastest cell.

Scanner spread
~~~~~~~~~~~~~~

A scanner finds the lowest hit in 64 columns, clears four columns and loads
its working register in one cycle, which leaves about 6.4 ns of logic after
the 0.214 ns uncertainty, clock-to-Q and setup. Skew between two bits of the
working register comes straight out of that. The 0.6 ns allowed within a
domain would cost 8.4% of the period, and a spread of at most 0.1 ns costs
1.4%. We keep each scanner in one compact group under one branch for this.

Insertion
---------

Insertion delay is at most 2.7 ns at slow to any flop or macro pin, offsets
included, to line up with the end-of-column latches.

* ``clk_ro``: the lane registers hang on a trunk of their own and sit
  0.70 ns after the ``lane_clk`` pin, so the ``lane_clk`` path must stay at or
  below 2.7 - 0.70 - 0.1 = 1.90 ns at slow, the 0.1 ns being the schedule's
  band. On the routed block the lane registers are at 1.995 ns at slow. The other ``clk_ro`` registers are bounded only by the
  2.7 ns limit and the 0.6 ns skew within the domain. Their base tree is set
  late, with its latest register at 2.15 ns on the tree estimate, 0.55 ns
  inside the limit. In shift that keeps the readout domain near the line
  domain together with the ``scan_clk`` leg (Trees). ``B_CLK`` is 0.9 ns
  earlier than the read registers, through a short early branch from the
  root.
* ``clk_line``: there is no late offset, so the latest flop may reach 2.7 ns.
  With the 0.6 ns skew window the mean stays near 2.4 ns or below. ``A_CLK``
  is 0.9 ns earlier, also through an early branch.
* No offset exceeds 1.2 ns, and skew within a domain is at most 0.6 ns apart
  from the schedule.

Hold buffers
------------

Hold buffers stay under 8% of the standard-cell area, 49,600 um2 for 0.62 mm2
of cells, which is about 3,000 sg13g2_dlygate4sd3_1 (16.33 um2 each). The
macro offsets take the largest group out of this budget. What remains is short
paths across the 0.6 ns skew window (a direct path with 0.6 ns of skew needs
0.6 + 0.05 - 0.37 = 0.28 ns at slow) and the few paths into the late lane
registers. Our own script measures the hold-buffer area against the
standard-cell area on the routed block.

Hold margin
-----------

Sign-off's worst hold is at least +0.020 ns at slow, typical and fast in
both modes. The sign-off configuration holds ``hold_slack_ns`` to it as a
goal, beside the locked limits.

* A later metal-only change reroutes the nets that it touches. In the
  post-route ECO, rerouting the touched nets moved their hold slack by up
  to 36 ps, and release 1.4's change moved the APB clock-to-output by 5 ps
  on wires that it did not touch.
* The chip's wires over and beside the block couple onto its short paths,
  which the block's own extraction does not see.
* The post-route ECO stage counts hold below 0.03 ns as a need and repairs
  to 0.06 ns on its own extraction. The 10 ps over the goal cover the
  difference between that extraction and sign-off's, which was under 1 ps
  on release 1.4's worst hold path (+0.009 against +0.0085 ns).

Power grid
==========

* Metal1 rails, TopMetal1 vertical straps and TopMetal2 horizontal straps,
  which are the block's supply pins.
* Over each macro, Metal5 straps cross its Metal4 ``VDD!``, ``VDDARRAY!`` and
  ``VSS!`` pins and join TopMetal1. ``VDDARRAY!`` is tied to VDD.
* TopMetal2 shapes wider than 5 um keep 5 um from each other where they run
  side by side for more than 50 um, in straps and rings too.
* Static IR drop is at most 3% per rail, 36 mV on VDD and on VSS at 1.2 V, at
  the power of the workload run. The block is one level, so it has the whole
  3%. The strap pitch follows from the first power figure.

Antennas
========

* The macro abstracts carry neither the wires nor the gates inside the SRAMs,
  so ``check_antennas`` and ``repair_antennas`` judge a net into or out of a
  macro without them.
* Each signal input of a macro, tied inputs and clock pins included, and each
  standard-cell input that a macro output drives has an sg13g2_antennanp on
  its net within ``MACRO_DIODE_REACH`` of 40 um, so that a short low wire
  joins the diode to the pin whatever the route of the rest of the net.
* The global-route stage places the diodes before its first route and tops
  them up after its repairs. The post-route ECO tops them up after its hold
  repair. Either stops on a pin left beyond reach.
* ``repair_antennas`` repairs every net as the abstracts give it, with a
  ratio margin of 10%.
* The kit's antenna deck counts a driver or diode on a net even where only a
  higher metal joins it, so it passes a net whose lower wires break the
  ratio before the diode is reached. Our check runs a copy of the deck that
  counts each driver and diode only from the metal that joins it, on the
  final GDS with the SRAMs' layouts in it.

Scan
====

* Full scan with eight chains, each inside one clock domain. The line domain
  holds most flops, so six chains are in ``clk_line``, one in ``clk_ro`` and
  one in ``pclk``, balanced within the line domain after the first synthesis.
* In test mode the clock muxes select ``scan_clk`` and the reset synchronizers
  are bypassed. Shift runs at 25 MHz.
* No chain changes domain, so lockup latches are needed only inside a tree.
  The offsets of the schedule stay in shift mode, because the muxes are at
  the roots. Where a chain steps from an early to a later part of its tree by
  more than a clock-to-Q, as into the lane registers, it goes through a lockup
  latch, unless the chain order makes the step go from late to early.
* No chain ends on a synchronizer's first stage.

Budgets
=======

Port budgets are in the Gridiron-ZSE interface, Port timing.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - budget
     - basis
   * - cells
     - about 32,000; 31,821 and 0.707 mm2 at the first synthesis
     - ``SCAN_COLS`` = 32, ``runs/scan_cols.rst``
   * - starting utilization
     - 52%
     - requirements
   * - core outline
     - 1,896 x 1,822 um, notch 664 x 729 um
     - Floorplan, Outline
   * - ``clk_line`` setup
     - 7.143 ns, 0.214 ns uncertainty
     - slow corner, 5% OCV
   * - ``clk_ro`` setup
     - 10 ns, 0.3 ns uncertainty
     - slow corner, 5% OCV
   * - ``pclk``, ``scan_clk`` setup
     - 40 ns, 1.2 ns uncertainty
     - slow corner, 5% OCV
   * - hold
     - 50 ps uncertainty
     - slow and fast corners
   * - skew within a domain
     - 0.6 ns apart from the schedule
     - requirements
   * - largest offset
     - 1.2 ns, 0.90 ns planned (macros), lanes 0.70 ns
     - Skew schedule
   * - lane offset at fast
     - at least 0.24 ns, 0.30 ns planned
     - Lane offset
   * - schedule accuracy
     - 100 ps of plan at each corner
     - requirements
   * - insertion delay
     - 2.7 ns, 1.90 ns for the ``lane_clk`` path
     - Insertion
   * - hold buffers
     - under 8% of standard-cell area
     - Hold buffers
   * - static IR drop
     - 3% per rail
     - Power grid
   * - row latency
     - 22 cycles, 16 planned
     - Latency
   * - drain of a full frame
     - 82 us, 81.92 us planned
     - Drain
