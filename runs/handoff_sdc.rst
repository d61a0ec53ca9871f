Hand-off SDC, chip view of the lanes and chain table
====================================================

We ran these on the release 1.1 database, with a sign-off run of the
parasitics and slack groups on that database under the current shift
constraints (scan_en and the resets as inputs with budgets on scan_clk).

Cause
-----

The views shipped ``constraints/func.sdc`` and ``constraints/shift.sdc``
unchanged. Both source the sign-off helper for their port budgets, so a
plain ``sta`` stops at their first line. Past it, the clocks stay ideal
because they are propagated only when the helper's tree variable is set.

Fix
---

* ``make views`` writes ``gridiron_zse_func.sdc`` and
  ``gridiron_zse_shift.sdc`` from the final database
  (``flow/handoff_sdc.tcl``). The script reads the mode's SDC command by
  command in one session with the slow, typical and fast corners and their
  view parasitics. It runs every command, as sign-off does, and writes it
  back with its comments. Each ``at_mean_arrival`` is replaced by its
  words, ``-clock CLOCK -reference_pin [get_pins {PIN}]``, under a comment
  that gives the mean register arrival at each corner and the reference
  register's distance from it. The helper's ``source`` is dropped, and the
  tree test becomes a plain ``set_propagated_clock [all_clocks]``.
* The written means agree with sign-off's own register arrivals to 1 ps
  (clk_line 2.155, 1.353 and 0.900 ns; pclk 0.854, 0.526 and 0.337 ns;
  scan_clk 2.197, 1.375 and 0.914 ns at slow, typical and fast).
* ``flow/views.tcl`` now removes the derates before it writes the Liberty
  views. The writer already left them out: with and without the derates it
  wrote byte-identical arcs, and the release 1.1 fast view equals the new
  one. The explicit removal keeps the views free of derates whatever the
  writer does.
* ``make views`` writes ``gridiron_zse_chains.tsv`` from the final database
  (``flow/chain_table.tcl``), one row for each flop and lockup latch with
  its chain, position from the scan input, clock and scan ports.

Checks
------

``make check-views`` reads each written SDC in a fresh ``sta`` session with
the hand-off netlist, the view's SPEF and the kit's Liberty, and compares the
worst setup and hold slack of every endpoint with the sign-off run's
``sta.tsv``. The tolerance is 1 ps for rounding plus the distance between
the arrivals of our reference register and the one that sign-off picks at
that corner, both taken from sign-off's own register arrivals.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, sta / sign-off (ns)
     - hold, sta / sign-off (ns)
     - endpoints apart, tolerance (ps)
   * - func, slow
     - 0.8205 / 0.8205
     - 0.1642 / 0.1642
     - 1.49, 2.34
   * - func, typical
     - 2.8605 / 2.8590
     - 0.0835 / 0.0835
     - 1.53, 2.51
   * - func, fast
     - 3.1770 / 3.1770
     - 0.0188 / 0.0188
     - 1.38, 2.32
   * - shift, slow
     - 15.7003 / 15.6985
     - -0.0406 / -0.0391
     - 1.76, 2.60
   * - shift, typical
     - 18.2666 / 18.2666
     - -0.0363 / -0.0390
     - 2.79, 3.75
   * - shift, fast
     - 18.4766 / 18.4766
     - -0.0520 / -0.0540
     - 2.09, 3.06

The shift misses are removal checks from ``rst_line_n`` and ``presetn``
into the reset synchronizers, which the new shift constraints time on a
database built before them. ``lane_d`` output checks agree exactly in
``func``. Every loaded driver has parasitics, and 1,116 drivers without
loads (dummy clock loads, unused macro port A outputs, the two unread
address bits) have none.

Two bad inputs were shown to fail:

* A copy of the functional SDC with the ``eoc_*`` input budget at 3.0 ns in
  place of 2.9 ns leaves every worst slack unchanged, but moves endpoints by
  98.5, 101.5 and 100.0 ps at slow, typical and fast, and fails the three
  ``sdc/func`` items.
* A copy of the shift SDC without ``set_propagated_clock`` fails
  ``sdc/shift/standalone`` and the three corners, with ideal clocks and
  endpoints up to 1,042 ps apart.

The chain table matches a separate trace of the hand-off netlist for all
eight chains, with 7,919 scan flops listed once each and the lengths of the
stitch report (1,248 or 1,249, 337 and 92).

Chip view of the lanes
----------------------

A wrapper (``tests/cases/chip_lane``) times ``lane_d`` on the block's
Liberty alone, with ``lane_clk`` generated from ``clk_ro`` at the block's
pin, the 5% derates and the interface budgets.

.. list-table::
   :header-rows: 1

   * - corner
     - lane_d setup (ns)
     - lane_d hold (ns)
   * - slow
     - 3.262
     - 0.693
   * - fast
     - 4.401
     - -0.026

Flat timing on the same database gives +0.0188 ns at fast. The 0.045 ns
between the two figures comes from these lines of the two reports:

* Flat timing credits ``-0.0433 clock reconvergence pessimism`` for the
  clk_ro path from the port to ``lane_hub``, which both clocks share
  (0.4469 ns late against 0.4036 ns early). The view's arcs start at the
  block's pin, so the wrapper reports ``0.0000``.
* The view's ``lane_clk`` arc, derated late, is 0.5918 ns against 0.5861 ns
  in flat timing (0.0057 ns against the view).
* The view's ``lane_d`` arc, derated early, is 1.1155 ns against 1.1116 ns
  in flat timing (0.0039 ns for the view).

The derates count once. The release 1.1 fast view gives the same
-0.0264 ns. Derated arcs with the wrapper's 5% on top would give about
-0.11 ns. So we could not reproduce the -0.054 ns figure on this build.
The lane offset of the current skew schedule is sized for exactly this
loss of credit, and it has not been built yet. Until then,
``chip/lane_d/fast`` fails on the release 1.1 views.

Not run
-------

* ``make views`` and ``make check-views`` ran on the release 1.1 database
  only, and no new flow build was made.
* The hand-off SDC was not read by any timer other than OpenSTA.
