Mutants and coverage
====================

Sign-off draws 30 mutants over all modules and 20 more in control logic, and
counts a mutant as caught when a bench run fails or hangs. The figures below
come from this run on the RTL of commit ddb7270 (``SCAN_COLS`` = 32), with
the bench that adds the lane clock checks below::

    signoff run signoff/gridiron_zse.toml --only lock,design,bench,coverage,mutants -j 2

The draw and every verdict are the same as without those checks. Sign-off's
gatesim check with this bench, run as ``--only gatesim``, passes all 24 items
on the synthesized and final netlists built by the flow of commit d6414bb.

Metal revision 1 of the RTL (``REVISION`` at its default of 1), with the
bench that sets ``run`` before each run's first frame, gives the same
figures. This run on the bench of commit ba7ca04::

    signoff run signoff/gridiron_zse.toml --only bench,coverage,mutants -j 4

drew the same 50 mutants as the bench of release 1.2 (commit daf7b8b), and
every one has the same verdict. The two survivors below are unchanged.

The base layers are revision 0. With this bench, ``--only gatesim`` on the
synthesized and final netlists of release 1.2 fails all 24 items, each run
at its first ``ID`` read::

    BENCH FAIL:  read 0x000 returned 5a5e0001 (mask ffffffff), expected 5a5e0002..5a5e0002

On release 1.3's netlists, the synthesis of revision 1 and the revised
block of the metal-only stage, gatesim passes 24 of 24
(runs/release_1_3.rst).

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
     - 99.69% (650 of 652)
     - 90%
   * - branch coverage
     - 99.28% (276 of 278)
     - 90%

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
  power but changes no port in the twelve runs. It changes the ports only
  with ``scan_en`` at 1, where the gate then closes in idle cycles, but there
  the netlist's flip-flops take their scan inputs and the RTL's do not, so no
  run compares outputs in shift. The bench may not look at the gate itself
  (see above). We have no proof that the mutant is equivalent, only the runs.
