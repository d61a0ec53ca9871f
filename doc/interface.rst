======================
Gridiron-ZSE interface
======================

Gridiron-ZSE reads the 1,024 columns of a 512-row rolling-shutter matrix as
four banks of 256 columns. It drives the row select, takes each row back as
four 64-bit beats per bank, keeps only the hits as short runs, packs them into
frame memories and sends each finished frame out on four serial lanes. An APB
port holds the hot-column mask, the settings and the counters.

This note specifies what is seen at the ports and registers. The data path,
latency, floorplan and clocking are in the Gridiron-ZSE plan.

Conventions
===========

* The block has three functional clocks, ``clk_line`` (140 MHz), ``clk_ro``
  (100 MHz) and ``pclk`` (25 MHz), which are mutually asynchronous.
  ``scan_clk`` is used in scan shift only.
* Cycle c of a clock is the interval after its rising edge c. An input that is
  high in cycle c is driven after edge c and sampled by the block at edge c+1.
  Every output changes just after a rising edge of its clock.
* All resets are active low. Each is asserted asynchronously and released
  through a two-flop synchronizer in its own domain.
* ``test_mode`` is 0 in normal operation. When it is 1, every functional clock
  is replaced by ``scan_clk`` and the reset synchronizers are bypassed.
* A hit is a 1 in the row data. Matrix column m belongs to bank m/256, bank
  column m mod 256.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_line``
     - in
     - 1
     -
     - line clock, row sequencer, banks, registers
   * - ``clk_ro``
     - in
     - 1
     -
     - readout clock, memory reads and lanes
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock
   * - ``rst_line_n``
     - in
     - 1
     -
     - reset of the line domain and of every register
   * - ``rst_ro_n``
     - in
     - 1
     -
     - reset of the readout domain
   * - ``presetn``
     - in
     - 1
     -
     - reset of the APB front end
   * - ``eoc_b0_data`` to ``eoc_b3_data``
     - in
     - 64
     - clk_line
     - beat data of bank 0 to 3, registered at the pin
   * - ``eoc_b0_valid`` to ``eoc_b3_valid``
     - in
     - 1
     - clk_line
     - beat valid of bank 0 to 3
   * - ``eoc_b0_beat`` to ``eoc_b3_beat``
     - in
     - 2
     - clk_line
     - beat index of bank 0 to 3
   * - ``frame_sync``
     - in
     - 1
     - clk_line
     - frame start and end request
   * - ``row_addr``
     - out
     - 9
     - clk_line
     - row address, registered at the pin
   * - ``row_latch``
     - out
     - 1
     - clk_line
     - one-cycle row latch pulse, registered at the pin
   * - ``lane_d``
     - out
     - 4
     - clk_ro
     - serial lanes 0 to 3, registered at the pin
   * - ``lane_clk``
     - out
     - 1
     - clk_ro
     - forwarded clock, ``clk_ro`` through a clock gate that is enabled while
       the readout is out of reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - transfer end and error, both registered
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs, connected when the chains are stitched
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs, low in the RTL and driven once the chains are
       stitched
   * - ``test_mode``
     - in
     - 1
     -
     - static test mode select

The RTL has one parameter, ``SCAN_COLS`` (columns per segment scanner, 32 to
64 accepted), set to 32, which gives eight scanners per bank. The RTL in
``rtl/`` builds release 2.2, all-layer revision 3 (see "Revisions").

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - ports
     - clock
     - budget
   * - ``eoc_*``, ``frame_sync``
     - clk_line
     - input delay 2.9 ns
   * - ``row_addr``, ``row_latch``
     - clk_line
     - output delay 3.2 ns
   * - ``lane_d``
     - lane_clk
     - output delay 4.5 ns, output hold 0.5 ns, against ``lane_clk`` at its
       pin
   * - ``apb_*``
     - pclk
     - 16 ns in and out
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - scan_clk
     - 16 ns in and out, scan shift only

Row sequencer
=============

Row slots
---------

After ``rst_line_n`` the sequencer is idle and ``CONTROL.run`` is clear, so
no frame starts until software has written the mask and settings and then
sets ``run``. While the sequencer is idle and ``CONTROL.run`` is set,
``frame_sync`` high in cycle c starts a frame. The frame's first
``row_latch`` is then in cycle c+3.

* A slot is 24 cycles. ``row_latch`` is high for one cycle, the first cycle of
  the slot, which we call t_s for slot s.
* ``row_addr`` is valid from t_s until the next ``row_latch``.
* Rows 0 to 511 follow in consecutive slots, so t_(s+1) = t_s + 24.
* ``row_latch`` is low and ``row_addr`` is 0 from reset until the first frame.

Sync windows
------------

``frame_sync`` high in a cycle c with t_s - 2 <= c <= t_s + 21 belongs to slot
s. The windows of consecutive slots therefore join without a gap. More than
one sync in one window acts as one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``frame_sync`` high in cycle c
     - outcome
   * - sequencer idle, ``CONTROL.run`` set
     - a frame starts, its row 0 ``row_latch`` is in cycle c+3
   * - sequencer idle, ``CONTROL.run`` clear
     - ignored. No ``row_latch`` follows, no frame number is used and no
       counter or ``STATUS`` bit changes.
   * - in the window of slot s of a running frame, s < 511
     - row s is the frame's last row and the frame is truncated. The next slot
       is row 0 of a new frame if ``CONTROL.run`` is set. Otherwise the
       sequencer is idle from cycle t_s + 22 on.
   * - in the window of row 511's slot
     - the frame is full (not truncated). The next slot is row 0 of a new
       frame if ``CONTROL.run`` is set, so back-to-back frames lose no slot.
   * - no sync in the window of row 511's slot
     - the frame is full and the sequencer is idle from cycle t_511 + 22 on,
       where the idle rule applies

We expect ``frame_sync`` as a one-cycle pulse. Row 0's window begins in the
cycle after a sync that starts a frame from idle, so a sync held high for two
cycles gives a frame of one row.

* A frame is truncated when it ends with fewer than 512 rows.
* The frame number is 16 bits. It is 0 for the first frame after
  ``rst_line_n`` and increases by one at each frame start, wrapping at 65,535.
  A frame that is later discarded uses a number too.

Beats and the row tag
=====================

Each row latched in slot s is due back in every bank at a fixed time. With the
applied return latency L (``LATENCY``, 2 to 48), beat b (b = 0 to 3) of that
row is expected in cycle t_s + L + b, with ``eoc_bK_valid`` high and
``eoc_bK_beat`` equal to b.

* Bit i of beat b on ``eoc_bK_data`` is bank column 64b + i of bank K.
* The block records the row address and frame number of every ``row_latch``
  (the row tag), so a row's data is labelled with its own address whatever L
  is.

A row is good when each of its four expected cycles carries a valid beat with
the expected index. Every other case has one of the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - four valid beats with index 0, 1, 2, 3 in the four expected cycles
     - good row, scanned and written
   * - an expected cycle without valid
     - row dropped
   * - an expected cycle with valid and a wrong index (a repeated, swapped or
       out-of-order beat)
     - row dropped
   * - a valid beat in a cycle where no beat is expected
     - beat ignored and counted as a stray beat. The rows are not affected.
   * - beat 3 repeated one cycle late
     - row good, and the repeat is a stray beat
   * - an earlier beat repeated, so the later beats slip by one cycle
     - row dropped, and the beat that slipped past the last expected cycle is
       a stray beat
   * - all four beats one cycle late
     - row dropped, and beat 3 is a stray beat

A dropped row is dropped whole. Nothing of it is written, and it counts once
as a beat drop in the bank header's per-frame count and in the bank's
``BEAT_DROPS`` counter. The rows around it are not affected.

Disabled banks
--------------

The bank enables in ``CONTROL`` are applied at each frame start and hold for
that frame's rows. A bank disabled for a frame ignores the beats of its rows,
counts neither drops nor stray beats, writes no rows and still writes its bank
header (with a halfword count of 0 and all per-frame counts 0).

The enable of a frame covers the beat cycles from t_0 + L of its row 0 until
t_0 + L of the next frame's row 0. Until the first frame after ``rst_line_n``
reaches t_0 + L, every bank counts stray beats. A stray beat within two cycles
of such a boundary may be counted under either frame's enable.

Hit encoding
============

Masking
-------

A column whose ``MASK`` bit is 1 reads as 0 before scanning. The mask applies
to whole rows (see "Where requests meet").

Segment scanners
----------------

Each bank has ceil(256 / ``SCAN_COLS``) scanners. Scanner i owns bank columns
i * ``SCAN_COLS`` up to but excluding min(256, (i+1) * ``SCAN_COLS``), its
segment.

A scanner emits one state per step:

#. It takes the lowest remaining hit p of its segment.
#. It forms a 4-bit window of columns p to p+3. Bit i of the window is column
   p+i after masking. Window bits beyond the segment are 0.
#. It emits a state with the bank column of p, the window, and the length,
   which is the run of consecutive ones from window bit 0 (1 to 4).
#. It clears columns p to p+3 that lie inside its own segment.

After six states a scanner stops. If hits remain in its segment, the row has a
scanner overflow. A run that crosses a segment boundary becomes two states,
one from each scanner.

For example, hits at bank columns 0 to 5 and 7 give two states. The first
has p = 0, length 4 and window ``1111``. The second has p = 4, length 2 and
window ``1011`` in bits [3:0] (columns 4, 5 and 7), and its clear removes
column 7 as well.

Merger
------

The merger orders the states by column, scanner 0 first and each scanner in
its own order, and keeps the first nine. A row has a row overflow when its
scanners emitted more than nine states. The merger then writes the row header
followed by the kept states as 16-bit halfwords.

A row with no states writes nothing, not even a header.

Halfword formats
----------------

.. list-table:: Row header
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [15]
     - 1
   * - [14]
     - row overflow (more than nine states)
   * - [13]
     - scanner overflow (a scanner stopped with hits left)
   * - [12:9]
     - state count, 1 to 9
   * - [8:0]
     - row address from the row tag

.. list-table:: State
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [15:14]
     - 00
   * - [13:6]
     - bank column of p
   * - [5:4]
     - length minus one
   * - [3:0]
     - window, bit i is column p+i

The fill halfword is ``0x0000``.

Frame memory
============

Each bank has two 256 x 32 memories, ping and pong. The line side writes a
frame into the bank's ping memory while the readout may drain the pong memory.

Layout
------

* Words 0 and 1 hold the bank header.
* Halfword h of a frame (h counts from 0 over the frame's row halfwords in
  this bank) goes to word 2 + h/2, in bits [15:0] when h is even and in bits
  [31:16] when h is odd. Each half is written in place with the bit mask.
* When the frame ends with an odd halfword count, the upper half of the last
  word is written with the fill halfword.
* The used words of a bank are 2 + ceil(count / 2), where count is the
  halfword count in the bank header.

Capacity rule
-------------

A row with n states needs 1 + n halfwords. It is written only if the bank's
halfword count for the frame plus 1 + n is at most 508. Otherwise the row is
dropped whole and counted as a space drop, in the header and in
``SPACE_DROPS``. A later row that fits is still written. A row is therefore
never split over the end of a memory.

Bank header
-----------

The bank header is written after the frame's last row, good or dropped, in
every bank, enabled or not.

.. list-table:: Bank header word 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:28]
     - ``4'hA``
   * - [27:26]
     - bank number
   * - [25]
     - truncated frame
   * - [24:16]
     - halfword count, 0 to 508
   * - [15:0]
     - frame number

.. list-table:: Bank header word 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [31:24]
     - rows dropped for beats
   * - [23:16]
     - rows dropped for space
   * - [15:8]
     - rows with a scanner overflow
   * - [7:0]
     - rows with a row overflow

Each count covers the rows of this frame in this bank and saturates at 255.
The two overflow counts, here and in the counters, include good rows that
were then dropped for space.

Hand-over and readout
=====================

Hand-over
---------

A fixed number of cycles after the expected beat 3 of a frame's last row, the
line side hands the frame over (the cycle is given in the Gridiron-ZSE plan,
Latency). At that point:

* If the previous handed frame has been released and this frame's readout
  enable (``CONTROL`` bit 1, applied at its start) is set, ping and pong swap
  in all four banks, the readout is asked to drain the frame, and
  ``FRAMES_HANDED`` counts.
* Otherwise the frame is discarded and ``FRAMES_DISCARDED`` counts. The same
  ping memories take the next frame, whose halfword counts start again at 0.

A frame is released when the line side sees the readout's acknowledge fall at
the end of its drain. ``FRAMES_RELEASED`` counts every such fall. The line side
never writes the memory that a high acknowledge names.

With ``CONTROL`` at its reset value, back-to-back full frames are all handed
over, because a full drain ends before the next frame's hand-over.

Lane framing
------------

A frame on the lanes is the used words of bank 0, then of banks 1, 2 and 3.
Each bank's words start with its two header words, so every frame carries
four bank headers.

* Word i of the frame goes on lane i mod 4 in group i/4.
* A group is 32 ``clk_ro`` cycles in which each lane sends one word. All four
  lanes start their words in the same cycle, so the lanes share their word
  boundaries.
* When the frame's word count is not a multiple of 4, the last group carries
  the idle word on the lanes it does not fill.
* Between frames every lane sends the idle word ``32'hFFFF_FFFE``, 31 ones
  followed by a single 0. A frame may follow the previous one without an idle
  group.
* A receiver finds a frame as the first group whose lane 0 word has
  ``4'hA`` in bits [31:28], and takes each bank's length from its header
  word 0. The idle word never starts with ``4'hA``.

Bit order and timing
--------------------

* Each lane sends its word MSB first, one bit per ``clk_ro`` cycle.
* ``lane_d`` is launched on a rising edge of ``clk_ro``. The receiver samples
  it on the rising edge of ``lane_clk`` one cycle later.
* While ``rst_ro_n`` is asserted, ``lane_d`` is 0 and ``lane_clk`` is stopped
  low. After the release the lanes send idle words. Word boundaries from then
  on are 32 cycles apart and shared by all lanes, and the first comes at most
  32 ``clk_ro`` cycles after ``lane_clk`` restarts.

APB
===

Protocol
--------

The port is APB3 with wait states, on ``pclk``.

* An access is a setup cycle (``apb_psel`` high, ``apb_penable`` low) followed
  by access cycles (``apb_psel`` and ``apb_penable`` high) that end in the
  cycle in which ``apb_pready`` is high.
* ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. ``apb_prdata``
  is 0 for an access that ends with ``apb_pslverr``.
* The master keeps the address, direction and write data stable until
  ``apb_pready``, as APB3 requires.
* ``apb_paddr`` is a byte address of a 32-bit word. Bits [1:0] are ignored.

``ID`` is answered on the ``pclk`` side. Every other
address is a line access, passed to the line domain as a request level with
holding registers for address, direction and write data, and answered with an
acknowledge level and a holding register for the read data.

* A line access that has seen no acknowledge by its 64th access cycle ends
  with ``apb_pslverr`` in its 65th.
* Every access ends within 68 ``pclk`` cycles of its first access cycle,
  whatever happens to the other clocks, as long as ``pclk`` runs and
  ``presetn`` is high.
* An access that ends at once, an ``ID`` access or a line access refused on
  the ``pclk`` side, has one wait state.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 14 36

   * - address
     - name
     - access
     - reset
     - fields
   * - ``0x000``
     - ``ID``
     - RO
     - ``0x5A5E_0301``
     - [31:16] ``0x5A5E``, [15:8] all-layer revision, [7:0] metal revision
       plus 1, answered on the ``pclk`` side
   * - ``0x004``
     - ``CONTROL``
     - RW
     - ``0x0000_00F2``
     - [0] run, [1] readout enable, [7:4] bank enable, bit 4+b for bank b
   * - ``0x008``
     - ``LATENCY``
     - RW
     - ``0x0000_0018``
     - [5:0] return latency L
   * - ``0x00C``
     - ``STATUS``
     - RO
     - ``0x0000_0000``
     - [0] frame running, [1] hand-over pending, [2] ping select, [31:16]
       frame number of the current or last frame
   * - ``0x010``
     - ``FRAMES_STARTED``
     - counter
     - 0
     - frame starts
   * - ``0x014``
     - ``FRAMES_HANDED``
     - counter
     - 0
     - frames handed to the readout
   * - ``0x018``
     - ``FRAMES_DISCARDED``
     - counter
     - 0
     - frames discarded at their hand-over
   * - ``0x01C``
     - ``FRAMES_RELEASED``
     - counter
     - 0
     - falls of the readout acknowledge seen by the line side
   * - ``0x040 + 0x20*b``
     - ``BEAT_DROPS`` of bank b
     - counter
     - 0
     - rows dropped for beats
   * - ``0x044 + 0x20*b``
     - ``SPACE_DROPS`` of bank b
     - counter
     - 0
     - rows dropped for space
   * - ``0x048 + 0x20*b``
     - ``STRAY_BEATS`` of bank b
     - counter
     - 0
     - stray beats
   * - ``0x04C + 0x20*b``
     - ``SCANNER_OVERFLOWS`` of bank b
     - counter
     - 0
     - rows with a scanner overflow
   * - ``0x050 + 0x20*b``
     - ``ROW_OVERFLOWS`` of bank b
     - counter
     - 0
     - rows with more than nine states
   * - ``0x400 + 4*k``, k = 0 to 31
     - ``MASK`` k
     - RW
     - 0
     - bit i masks matrix column 32k + i, which is bank k/8, bank column
       32 (k mod 8) + i

* Unused bits read 0 and ignore writes.
* Other addresses read 0 and ignore writes, without an error. They are line
  accesses all the same, so they end with ``apb_pslverr`` where any line
  access would.
* Writes to ``ID`` and ``STATUS`` are ignored without an error.
* A write to ``LATENCY`` whose whole 32-bit value is outside 2 to 48 ends
  with ``apb_pslverr`` and has no effect. This is the only register error.
* ``STATUS`` bit 0 is set from the cycle before a frame's first
  ``row_latch`` until cycle t_s + 22 of its last row.
* Bit 1 is set from a hand-over to the readout until the line side sees the
  readout's acknowledge fall. A discarded frame does not set it, and after
  ``rst_line_n`` it stays set until a drain that began before the reset ends.
* Bit 2 is the memory (0 or 1) that the line side writes and changes at each
  hand-over to the readout. After ``rst_line_n`` it reads 0 until cycle
  t_0 + L - 1 of the first frame, when it changes to 1 if the readout is
  draining memory 0.
* All registers (mask, settings and counters) sit in the line domain and are
  reset by ``rst_line_n`` alone.

Revisions
---------

``ID`` names the revision of the layers, so that software can tell every
release apart. [15:8] counts the all-layer revisions, which may change every
mask, and [7:0] is the metal revision on those layers plus 1, which a
metal-only change of the base's spare cells and wires raises. A later
metal-only change on release 2.2 reads ``0x5A5E_0302``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - release
     - layers
     - ``ID``
     - ``CONTROL`` after ``rst_line_n``
   * - 1.2
     - all-layer 0, metal 0
     - ``0x5A5E_0001``
     - ``0x0000_00F3``, ``run`` set
   * - 1.4
     - all-layer 0, metal 1
     - ``0x5A5E_0002``
     - ``0x0000_00F2``, ``run`` clear
   * - 2.0
     - all-layer 1, metal 0
     - ``0x5A5E_0101``
     - ``0x0000_00F2``, ``run`` clear
   * - 2.1
     - all-layer 2, metal 0
     - ``0x5A5E_0101``
     - ``0x0000_00F2``, ``run`` clear
   * - 2.2
     - all-layer 3, metal 0
     - ``0x5A5E_0301``
     - ``0x0000_00F2``, ``run`` clear

The register map above is that of release 2.2. Releases 1.2 to 2.1 have
the same map and differ from it only in these two values. Release 2.1 reads
release 2.0's ``ID``, so software cannot tell the two apart by it. With
``run`` set after reset, release 1.2 could start a frame from ``frame_sync``
before software had written the mask and settings. Since release 1.4 a frame
starts only once software sets ``run``.

Counters
--------

* Counters are 16 bits, read in [15:0], and saturate at ``0xFFFF``.
* A write of any value clears a counter.
* An event in the same line cycle as the clear is lost. That cycle is not
  visible at the APB port, so a counter read after a clear may already show
  an event that came close to the clear.
* A read returns the value in the line cycle in which the request is served.
* A counter shows its event from the ``clk_line`` cycle in the table below.
  Row cycles count as in the Gridiron-ZSE plan, Latency, where beat 3 of the
  row is in the pin register in cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - counted from
   * - stray beat on the pins in cycle c
     - cycle c + 3
   * - beat drop of a row
     - cycle 3 of the row
   * - scanner overflow and row overflow of a row
     - cycle 11 of the row
   * - space drop of a row
     - cycle 12 of the row
   * - frame start
     - the frame's first ``row_latch``
   * - hand-over or discard
     - cycle 29 of the frame's last row
   * - release
     - four or five cycles after the readout's acknowledge falls

When settings apply
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - setting
     - applied
   * - ``CONTROL.run``
     - checked whenever a frame would start, from idle or at the end of the
       slot that a sync ends. It is clear after ``rst_line_n``.
   * - ``CONTROL`` bank enables and readout enable
     - taken at each frame start, for that frame
   * - ``LATENCY``
     - taken while the sequencer is idle and the last frame has been handed
       over or discarded, so a ``frame_sync`` in cycle t_s + L + 31 of the
       last frame's last row or later starts a frame with the new L. A frame
       started earlier keeps the old L. A read returns the value last
       written.
   * - ``MASK``
     - between two rows, before the write's ``apb_pready``
   * - counter clear
     - in the line cycle in which the write is served

Resets
======

Each reset clears its own domain at once when asserted. Release needs the
domain's clock running. The domain leaves reset at the second or third rising
edge of its clock after the reset pin rises.

No port accepts a transfer while the logic behind it is in reset.

* Beats and ``frame_sync`` are ignored during ``rst_line_n`` and counted
  nowhere.
* ``apb_pready`` is low during ``presetn``, so no APB access ends.
* A line access that the ``pclk`` side sees in ``rst_line_n`` ends at once
  with ``apb_pslverr`` and has no effect.
* During ``rst_ro_n`` the lanes carry no data.

rst_line_n alone
----------------

* The sequencer goes idle, ``row_latch`` is low and ``row_addr`` 0. The next
  frame is numbered 0.
* Every register returns to its reset value, including the mask and the
  counters. Rows in flight are lost.
* ``CONTROL.run`` is clear, so ``frame_sync`` starts no frame until software
  sets ``run`` again.
* The memories keep their contents. The holding registers of the hand-over
  have no reset, so a readout that has taken a frame drains it unchanged.
* The hand-over request falls. A readout that had not yet seen it stays idle.
* After the release the line side samples the acknowledge afresh. Each frame
  is written into the memory that a high acknowledge does not name. A drain
  that started before the reset counts as a release in ``FRAMES_RELEASED``
  when it ends.
* The ``pclk`` side sees the reset within three ``pclk`` cycles. It then
  withdraws a pending line request, ends a waiting line access with
  ``apb_pslverr``, and ends new line accesses with ``apb_pslverr`` until it
  sees the reset end.
* Beats that arrive after the release for rows latched before the reset are
  stray beats.

rst_ro_n alone
--------------

* ``lane_d`` goes to 0 and ``lane_clk`` stops low. A drain in progress stops
  in the middle of its word.
* The acknowledge falls. The line side counts the frame released and may write
  either memory from its next frame start.
* If the hand-over request is still high after the release (the line side had
  not yet seen the acknowledge), the readout drains the same frame again from
  its first word. Otherwise it sends idle words until the next hand-over.
* A hand-over during the reset raises the request, and the readout drains
  that frame once it leaves reset.
* The line side, the registers and the APB port are not affected.

presetn alone
-------------

* ``apb_pready`` and ``apb_pslverr`` go low and the request level falls. An
  access cut by the reset may or may not take effect in the line domain.
* The line registers are not affected.
* The ``pclk`` side's view of the acknowledge is set high by the reset. The
  first line request after ``presetn`` therefore waits until the acknowledge
  of any older request is seen low.
* The ``pclk`` side learns the state of ``rst_line_n`` again through its
  synchronizer. A line access whose setup cycle starts within five ``pclk``
  cycles after ``presetn`` rises may end with ``apb_pslverr`` and no effect.
  Later ones are served normally.
* An access started before the ``pclk`` side leaves reset waits, with
  ``apb_pready`` low, until it has.

First cycle after a release
---------------------------

* Line inputs high in cycle 3 after ``rst_line_n`` rises (counting the first
  rising edge of ``clk_line`` after the rise as edge 1) or later are always
  taken. Inputs in earlier cycles may be ignored.
* A line access whose setup cycle starts within three ``pclk`` cycles after
  ``rst_line_n`` rises may be served or end with ``apb_pslverr``. Later ones
  are served.

Minimum reset lengths
---------------------

Assertion needs no clock. The minimum lengths follow from what each reset must
clear before its domain may leave reset. We count no margin from the release
synchronizers, which test mode bypasses.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - minimum
     - derivation
   * - ``rst_line_n``
     - 200 ns
     - The ``pclk`` side must withdraw a pending request before the line side
       leaves reset, or the line side would serve after its reset a write that
       already ended with ``apb_pslverr``. Seeing the reset takes up to three
       ``pclk`` cycles (the wait for the first edge and two synchronizer
       flops), dropping the request one more, and one cycle lets the low level
       settle at the line side's synchronizer. Five ``pclk`` cycles are 200 ns.
       The row pipelines clear at once, and the readout needs only the request
       to fall (three ``clk_ro`` cycles, 30 ns), since the holding registers
       keep their values.
   * - ``rst_ro_n``
     - 40 ns
     - The acknowledge falls at once, and the line side must see it low to
       count the release and stop guarding the memory it named. Its two-flop
       synchronizer needs the level for up to three ``clk_line`` cycles,
       21.4 ns, which is three ``clk_ro`` cycles when rounded up. The clock
       gate takes its enable only while ``clk_ro`` is low, so ``lane_clk``
       stops within one more cycle. Four ``clk_ro`` cycles are 40 ns.
   * - ``presetn``
     - 80 ns
     - The handshake with the line side needs no length of its own, because
       the set acknowledge view holds back any new request until the line side
       has seen the old one fall. ``presetn`` also resets the APB master, and
       two ``pclk`` cycles make sure it spans one whole ``pclk`` cycle with
       its rising edge, whatever its phase.
   * - all three together
     - 200 ns
     - the longest of the three

Test mode
=========

``test_mode`` is held at one value while the block runs and changes only
while every clock is stopped.

* With ``test_mode`` at 1, the clock muxes at the roots of ``clk_line``,
  ``clk_ro`` and ``pclk`` select ``scan_clk``, so the three domains run on one
  clock. The reset synchronizers are bypassed, so a reset port acts on its
  domain directly and its release is not delayed.
* With ``scan_en`` at 0 the block then works as in normal operation, clocked
  by ``scan_clk``. The crossings keep their synchronizers and the same
  outcomes. Minimum reset lengths count in ``scan_clk`` cycles, with five
  cycles for every reset. ``lane_clk`` is ``scan_clk`` through the lane clock
  gate.
* With ``scan_en`` at 1 every clock gate is open and every flip-flop takes
  its scan input, so the chains shift from ``scan_in`` to ``scan_out``. The
  chains are stitched by the flow and listed in its chain report.

Clock gates
===========

Every clock gate is the kit's latch gate, with its enable on ``GATE`` and
``scan_en`` on its test enable. It takes both while its clock is low, so it
passes the rising edge that ends a cycle in which either is high, and its
pulse is always whole. The table gives the enable of each gate with
``scan_en`` at 0. Row cycles count as in the Gridiron-ZSE plan, Latency, where
beat 3 of the row is in the pin register in cycle 1.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - gate
     - count
     - clock
     - open at the end of
   * - ``capture.quarter[b].gate``, quarter b of the assembly buffer
     - 4 per bank
     - ``clk_line``
     - cycle b - 2 of every row that the bank expects while it is enabled,
       when beat b is in the pin register, valid or not
   * - ``scanner.work_gate``, working register of each segment scanner
     - 8 per bank
     - ``clk_line``
     - cycles 2 to 8 of every good row of an enabled bank, the load and the
       six scan steps
   * - ``scanner.fifo_gate``, state FIFO of each segment scanner
     - 8 per bank
     - ``clk_line``
     - cycles 3 to 8 of every good row of an enabled bank, and every cycle in
       which the merger takes states from this scanner
   * - ``writer.close_gate``, frame number and truncated flag of the bank
       header
     - 1 per bank
     - ``clk_line``
     - cycle 20 of every frame's last row, when the frame close reaches the
       bank, enabled or not
   * - ``lane_clock_gate``, ``lane_clk``
     - 1
     - ``clk_ro``
     - every cycle while the readout is out of reset

Only ``lane_clk`` shows a gate at a port. In normal operation it pulses from
the third or fourth ``clk_ro`` edge after ``rst_ro_n`` rises, and not at the
edge after a low phase of ``clk_ro`` in which ``rst_ro_n`` was low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - mode
     - every clock gate
   * - ``test_mode`` 0, ``scan_en`` 0
     - open as in the table, on its functional clock
   * - ``test_mode`` 1, ``scan_en`` 0
     - open as in the table, on ``scan_clk``. The lane clock gate follows
       ``rst_ro_n`` without a synchronizer, so ``lane_clk`` pulses at every
       ``scan_clk`` edge at which ``rst_ro_n`` is high.
   * - ``test_mode`` 1, ``scan_en`` 1 (shift)
     - open at every edge, in reset or not

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``MASK`` write while rows are being captured
     - The line domain applies the write only between rows, when no row beat
       window is open in any bank. Each row is masked entirely with the old or
       entirely with the new mask. A row whose beats all arrive before the
       access's setup cycle uses the old mask, and a row whose beat 0 arrives
       after its ``apb_pready`` uses the new one. For a row in between the
       order is free.
   * - ``CONTROL`` write near a frame start
     - A frame that starts while the write is in flight takes the old or the
       new value. The order is free.
   * - ``LATENCY`` write while frames run
     - The stored value changes at once and the applied L follows as "When
       settings apply" gives. Rows already latched keep the old L. A frame
       that starts while the write is in flight takes the old or the new L.
       The order is free.
   * - ``frame_sync`` in the cycle of a hand-over
     - The sync acts on the slot in whose window it falls, and the hand-over
       of the previous frame is not moved. The new frame's own hand-over comes
       at least one slot later, and is a discard if the readout is still
       draining.
   * - readout still draining at the next hand-over
     - The new frame is discarded and counted, and its ping memories take
       the next frame.
   * - readout enable clear at a frame's start
     - That frame is discarded at its hand-over.
   * - memory full in the middle of a frame
     - A row that does not fit is dropped whole before any of it is written,
       and counted. Later rows that fit are written.
   * - beat in the wrong cycle or with the wrong index
     - See the table under "Beats and the row tag".
   * - line access while ``rst_line_n`` is asserted
     - Ends at once with ``apb_pslverr`` and no effect once the ``pclk`` side
       sees the reset. A request already pending is withdrawn.
   * - line access with ``clk_line`` stopped
     - Ends with ``apb_pslverr`` in its 65th access cycle. ``ID`` still
       answers.
   * - any access with ``clk_ro`` stopped
     - Not affected, since the readout has no registers on the APB port.
       Hand-overs wait for the readout and the frames after them are
       discarded.
   * - timed-out line access whose clock resumes
     - The timed-out request and its holding registers stay as they are.
       Until that handshake completes (acknowledge seen rising and falling)
       or the line domain is seen in reset, every new line access ends at
       once with ``apb_pslverr`` and no effect. When ``clk_line`` resumes the
       line side serves the old request. A timed-out write then takes effect,
       and the data of a timed-out read is dropped. Line accesses are served
       normally again after that.
   * - ``rst_line_n`` during a hand-over
     - The request falls. A readout that took the frame drains it from the
       unchanged holding registers. One that had not yet seen the request
       stays idle, and the frame is lost.
   * - ``rst_ro_n`` during a drain
     - See "rst_ro_n alone".
   * - ``presetn`` during a line access
     - The access is abandoned. A write may still take effect in the line
       domain, and the next line access waits for the old handshake to end.
