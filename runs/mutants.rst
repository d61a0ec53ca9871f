Mutants and coverage
====================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts a mutant as caught when a bench run fails or hangs. The figures below
come from release 2.0's RTL (all-layer revision 1, ``SCAN_COLS`` = 32) with
the model, cases and bench of commit 4f29cae, from the worktree's root::

    signoff run signoff/gridiron_zse.toml --only lock,design,bench,coverage,mutants --out build/signoff/bench

Sign-off printed::

    PASS  design       14 of 14 items passed, 1 s
    PASS  bench        18 of 18 items passed, 20 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 106 s
            note: survivor 8 (all): rtl/zse_sync.sv:13: apb_front.line_reset_sync.synced is never reset
            note: survivor 13 (all): rtl/zse_clock_gate.sv:9: banks[0].bank.capture.quarter[0].gate.test_enable inverted at pin SCE of banks[2].bank.segment[5].scanner.work_gate.gate
    figures: bench_drain_ns=81920

Its lock check had nothing to compare and counts as not applicable. The
coverage and mutant items read::

    lines 100 % (at least 90), 652 of 652 covered
    branches 100 % (at least 90), 278 of 278 covered
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - bar
   * - bench runs passed
     - 12 of 12
     - all
   * - mutants caught, all modules
     - 28 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20
     - 14 of 20
   * - line coverage
     - 100% (652 of 652)
     - 90%
   * - branch coverage
     - 100% (278 of 278)
     - 90%

Sign-off holds this RTL to lines and branches. It counts toggles only for
emitted Verilog, so there is no toggle figure. Gate simulation was not run
with this bench, because it needs release 2.0's synthesized and final
netlists, which the flow has not built yet.

Release 2.0's first run, on commit d683073 before the two tests below, gave
the figures of the benches of release 1.2 (commit ddb7270) and release 1.4
(commit ba7ca04): 28 of 30 and 20 of 20 with the same two survivors, 650 of
652 lines and 276 of 278 branches. It left lines 232 and 233 of
``zse_frame_ctrl.sv`` and the ``else`` of line 100 of ``zse_bank_mux.sv``
unreached.

Release 2.0 in the bench
------------------------

The cases take their expected values from the model, which gives ``ID`` as
``0x5A5E_0101`` from all-layer revision 1 and metal revision 0, and
``CONTROL`` after ``rst_line_n`` as ``0x0000_00F2``. Every run reads ``ID``
after power-up. The runs ``sync``, ``clockstop``, ``reset_line`` and
``reset_all`` read ``CONTROL`` straight after a reset and expect
``0x0000_00F2``. ``sync`` (after power-up) and
``reset_line`` (after ``rst_line_n`` alone) also send a ``frame_sync``
before software sets ``run``, and the bench fails on any ``row_latch`` that
follows. Every other case sets ``run`` before its first frame, and the model
refuses to start a frame with ``run`` clear. The bench needs no folder
argument for its cases, since they sit in tests/cases.

Each check fails on a copy of the RTL with the old constants, outside the
repository, run through ``tb/run_bench.sh``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL copy
     - result
   * - release 1.2's values, ``ID`` ``0x5A5E_0001`` and ``run`` set after
       reset
     - all 12 runs fail with ``read 0x000 returned 5a5e0001 (mask
       ffffffff), expected 5a5e0101..5a5e0101``
   * - release 1.4's ``ID``, ``0x5A5E_0002``
     - all 12 runs fail at the first ``ID`` read
   * - ``run`` set after reset, ``ID`` right
     - ``sync``, ``clockstop``, ``reset_line`` and ``reset_all`` fail with
       ``read 0x004 returned 000000f3 (mask ffffffff), expected
       000000f2..000000f2``, the other 8 pass
   * - the same, with the ``CONTROL`` reads taken out of the cases of
       ``sync`` and ``reset_line``
     - both fail with ``unexpected row_latch (row_addr 0)`` after the
       ``frame_sync`` that must start nothing

Release 2.2 in the bench
------------------------

The model gives ``ID`` as ``0x5A5E_0301`` from all-layer revision 3 and
metal revision 0, and the cases of commit ebfb00e are written from it. The
bench also holds the released ``ID`` as a constant of its own. Every ``ID``
read that completes without ``apb_pslverr`` must return it, whatever the
case expects, and a run that reads no ``ID`` fails.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - copy run through ``tb/run_bench.sh``
     - result
   * - commit ebfb00e's parent, release 2.1's RTL and cases with ``ID``
       ``0x5A5E_0101``, and ebfb00e's bench
     - all 12 runs fail with ``read 0x000 returned 5a5e0101, the released ID
       is 5a5e0301``
   * - commit ebfb00e, with the three ``ID`` reads taken out of the case
       ``reset_apb``
     - ``reset_apb`` fails with ``ID was never read``

On ebfb00e itself all 12 runs pass, and ``signoff run
signoff/gridiron_zse.toml --only lock,design,bench,coverage,mutants``
passes with the same two survivors, 8 and 13, as release 2.0's draw.

Branches that no run reached
----------------------------

Two tests cover the branches that the earlier bench left unreached. Each
fails on a copy of the RTL with the branch taken out, and the other 11 runs
pass on that copy.

* ``reset_line`` fills four memories, and 500 cycles after their hand-over,
  while the readout drains memory 0, resets the line domain alone and starts
  a frame. The reset sets the ping to memory 0, so the line side must move to
  memory 1 before the frame's first row (``zse_frame_ctrl.sv`` line 232).
  ``STATUS`` must read ``0x0000_0007`` in that frame, and both frames must
  leave the lanes intact. With the move taken out, the run fails with
  ``read 0x00c returned 00000003``, and the drained frame shows the new
  frame's rows in place of its own from word 258, the first data word of
  bank 1.
* ``clockstop`` stops ``clk_line`` for 5 us from two cycles after a hand-over
  of a short frame, so the readout ends its drain while it still sees the
  request high and must hold its acknowledge (``zse_bank_mux.sv`` line 100).
  The frame must leave the lanes once. With the acknowledge dropped at the
  end of the drain whatever the request, the readout drains the frame again
  and the run fails with ``frame number 0 (record 4) expected with first word
  a2140000, got a2100003``.

Clock gates in the bench
------------------------

The Gridiron-ZSE interface, Clock gates, specifies when each clock gate is
open. The bench sees only the ports, and ``lane_clk`` is the one gate output
among them, so the bench checks that gate edge by edge.

* In every run, 0.5 ns after each rising edge of the readout clock
  (``clk_ro``, or ``scan_clk`` in test mode), ``lane_clk`` must be high from
  the fourth edge after ``rst_ro_n`` rises, may be high at the third, and must
  be low at the first two and at every edge with ``rst_ro_n`` low. In test
  mode it must be high exactly at the edges at which ``rst_ro_n`` is high. An
  edge in the same instant as a change of ``rst_ro_n`` leaves the next five
  edges unchecked.
* ``+test=clockstop`` enters test mode, holds all three resets for six
  ``scan_clk`` cycles and raises ``scan_en`` for four of them. ``lane_clk``
  must pulse at each of the four edges although ``rst_ro_n`` is low, and the
  run fails unless all four were checked. The resets keep the port registers
  still while the scan flops of a netlist shift.

Each check fails on a copy of the RTL with one change, run through
``tb/run_bench.sh``. The bench of commit ddb7270 passes all three copies.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change in the RTL copy
     - result with the lane clock checks
   * - lane clock gate enabled by ``rst_ro_n`` instead of the synchronized
       readout reset
     - all 12 runs fail with ``lane_clk`` pulsed at readout clock edge 1
       after ``rst_ro_n`` rose
   * - test enable of the lane clock gate tied to 0
     - ``+test=clockstop`` fails with ``lane_clk`` missed a readout clock
       edge with ``scan_en`` set, the other 11 runs pass
   * - test enable of the working-register gate of bank 2, scanner 5,
       inverted (survivor 13)
     - all 12 runs pass

The other 84 gates are inside the design. A checker bound to the kit's gate
cell, comparing its test enable pin with ``scan_en`` at every clock edge,
fails survivor 13 in all twelve runs, but sign-off's design check counts the
bind as a place where the bench reaches inside the design
(``bench/inside``), so the bench does not carry it.

Survivors and what followed
---------------------------

The first draw, at ``SCAN_COLS`` = 64, left five survivors. Three were caught
after the bench gained a test-mode phase clocked by ``scan_clk`` (the APB clock
mux select stuck at 0), an APB mask write aimed inside a row's beat window (a
mask write that no longer waits for the row to end), and a line reset with
``clk_line`` stopped while the acknowledge is high (``apb_regs.ack`` never
reset). Moving to 32 columns per scanner changed the draw. Its new survivors in
the scanner (a window bit and a FIFO index) and the merger's never-reset
overflow flag were caught once the case generator built its overflow,
boundary and fill rows from the scanner width and put a state at every window
position of every segment.

Two survivors remain, and we list them as weaknesses of the bench:

* ``apb_front.line_reset_sync.synced`` never reset (survivor 8). The flop's
  reset is the APB domain's synchronized reset, which stays asserted until
  the second or third ``pclk`` edge after ``presetn`` rises and holds the
  flop's input, the first stage, at 1. Each of those edges loads the 1 that
  the reset would give, however short ``presetn`` is. Until the domain leaves
  reset the flop reaches no port, since ``apb_pready``, ``apb_pslverr``,
  ``apb_prdata`` and the request are held in reset, and the holding registers
  load only when the request rises, which the acknowledge synchronizer's
  reset value of 1 prevents. In test mode the synchronizer is bypassed, and
  only a ``presetn`` without a ``scan_clk`` edge, shorter than its minimum of
  five cycles, leaves an old 0 in the flop. That makes a line access in the
  first two cycles after the release end with ``apb_pslverr``, which the
  interface allows within five ``pclk`` cycles after ``presetn`` rises. No
  test can therefore show this mutant.
* The test enable of a scanner's working-register clock gate inverted
  (survivor 13). With ``scan_en`` low the gate is then always open and the
  register also clocks in idle cycles. The next row reloads it, and the
  merger reads only states that the current row counted, so the mutant costs
  power but changes no port in the twelve runs of release 2.0 either. It changes the ports only
  with ``scan_en`` at 1, where the gate then closes in idle cycles, but there
  the netlist's flip-flops take their scan inputs and the RTL's do not, so no
  run compares outputs in shift. The bench may not look at the gate itself
  (see above). We have no proof that the mutant is equivalent, only the runs.
