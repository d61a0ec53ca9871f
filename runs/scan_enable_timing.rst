Scan enable and capture in shift mode
=====================================

Cause
-----

Up to release 1.1, ``constraints/shift.sdc`` held ``scan_en`` at 1 and the
three resets at 1 by case analysis, and ``constraints/func.sdc`` holds
``scan_en`` at 0. The net from ``scan_en`` to the SE pins of 7,919 scan flops
and to the test enables of the clock gates therefore had no check in either
mode. The limits' 16 ns budget on ``scan_en`` in shift was set in no SDC, and
capture cycles on ``scan_clk`` were never timed, since the constant select
blocked every functional D input.

Fix
---

* In shift mode only ``test_mode`` is a constant. ``scan_en`` is an input on
  ``scan_clk`` with -min 0 and -max 16 ns from the mean clock arrival, as the
  scan data ports are.
* The bypassed resets reach the flops' reset pins directly in test mode, so
  they are inputs on ``scan_clk`` with the left edge's 16 ns as well, and
  their recovery and removal are timed. Our sign-off configuration gives
  them that budget in shift.
* The functional ports keep their false paths in shift. The reason now
  states the tester's part: it applies them before a capture cycle and
  holds them through it, and strobes the outputs only after capture.
* Capture is timed on ``scan_clk``, including every path between the three
  functional domains, which all carry ``scan_clk`` in test mode. The hold
  across domains is what the shift balance of the trees serves
  (``runs/clock_shift.rst``), and no exception covers an SE pin.
* The chain order ships with the views as ``gridiron_zse_chains.tsv``
  (``runs/handoff_sdc.rst``).

Results
-------

The sign-off ``constrained`` and ``exceptions`` checks, release 1.1 against
an early run on the stitched database with the new constraints:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - new constraints
   * - timed endpoints
     - 35,390
     - 45,820
   * - exceptions
     - 27
     - 25

On the second trial build (commit a13e7de's constraints, readout base at
2.2 ns), before any ECO, one corner a session on sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - SCE pins timed
     - worst setup, ns
     - worst hold, ns
   * - slow
     - 8,004 of 8,004
     - +15.874
     - +2.821
   * - fast
     - 8,004 of 8,004
     - +20.138
     - +1.045

The shortest ``scan_en`` path at fast, from the report::

   0.886    0.886   clock network delay (propagated)
   0.000    0.886 v input external delay
   0.165    1.055 v scan_en_port_buffer/X (sg13g2_buf_1)
   ...
   0.003    2.020 v banks[0].bank.capture.quarter[3].masked[32]$_DFF_P_/SCE (sg13g2_sdfrbpq_1)
  -0.114    0.975   library hold time

The enable tree of five buffer levels behind the port buffer is longer than
the spread of the clock trees, so no SE pin needs a hold buffer. The shift
session of global route repaired 13 hold endpoints on the first trial, and
sign-off met hold in shift at every corner on the second (+0.031 ns at
fast). The first trial, with the readout base tree at 1.78 ns, missed shift
hold by 0.009 ns at fast on ``scan_in[7]`` into the APB chain, and the
readout domain's shift mean by 0.455 ns at slow (``runs/clock_shift.rst``,
attempt C).

The release figures are in ``runs/release_1_2.rst``.
