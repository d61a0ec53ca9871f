Repair on the final global routes
=================================

Release 1.0 (``runs/release_1_0.rst``) missed one capacitance limit at
sign-off::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place15586/X 302.6 fF (at most 300)

Cause
-----

``place15586`` is an sg13g2_buf_1 that placement put in front of one input
of an sg13g2_mux2_1 by bank 0. Its net ``net15585`` has two loads, about
710 um from the driver in half-perimeter.

.. list-table::
   :header-rows: 1

   * - view of ``net15585`` on the release build
     - length
     - capacitance
   * - global route of ``08_grt.odb`` in a probe session of its own, with
       ``flow/rc.tcl`` and the stage's layer adjustments, 4 threads
     - 734 um (Metal2 14, Metal4 259, Metal5 461)
     - 0.15 pF estimated
   * - the stage's own final global route
       (``reports/08_grt_wire_length.txt``)
     - 1,656 um (Metal5 1,058)
     - not estimated
   * - detailed route, ``09_route.odb``
     - 1,420 um (Metal5 1,007)
     - 0.267 pF extracted at the nominal rules, 302.6 fF with pins at slow

The functional session of the global-route stage repairs slew and
capacitance on a global route of its own, in which the net took the short
way. The shift session then routes the whole block again for the detailed
router, and that route took the net round the macros of bank 0 at more than
twice the length. No repair judged the net on the route that the detailed
router followed, so the 40% capacitance margin did not cover it.

First fix, on the final route (commit da602b2)
----------------------------------------------

``flow/grt.tcl`` repairs slew and capacitance once more in the shift
session, on the final global route and with the same margins, and routes
the changed nets incrementally (``global_route -start_incremental``,
``detailed_placement``, ``-end_incremental``), as the flow's own global-route
step does after its repair. The mechanism was tried first on the release's
``08_grt.odb`` in a probe session: the repair changed 67 nets in 10 s and left
no net without a route guide. On the clean build of da602b2 it changed 58
nets (29 buffers, 2 resized), and sign-off found no pin over its capacitance
limit, so the listed row had nothing under it::

   fail pending/capacitance/*: nothing fails under the pending row gridiron_zse:electrical:capacitance/*: remove the row

That build's global-route report read -0.008 ns of hold at fast on one scan
path, so commit 47bbb11 repairs hold once more after that repair (one
buffer on its build, +0.002 ns in the report after the stage). Sign-off
hold at fast was +0.0066 ns on da602b2 and +0.0135 ns on 47bbb11.

Second fix, after the antenna repair (commit 2de4d1f)
-----------------------------------------------------

The build of 449483f, which changes only the readout clock base, missed the
limit again on another buf_1 by bank 0::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place15335/X 317 fF (at most 300)

We ran the shift session of that build again with the net's global route and
capacitance printed after each step (probe copy of ``flow/grt.tcl`` on its
``08_grt_func.odb``, 8 threads):

.. list-table::
   :header-rows: 1

   * - step
     - ``net15334`` global route
     - capacitance, slow
   * - full global route
     - 813.6 um
     - 0.16 pF
   * - repair on the final route, hold repair
     - 813.6 um
     - 0.16 pF
   * - antenna repair (183 diodes, each net routed again)
     - 1,339.2 um
     - 0.27 pF

The antenna repair puts a diode beside the net's far load and routes the
net again incrementally, and that route went round the macros. Release 1.0's
net had a diode too (``ANTENNA_124``). The repair on the final route then
runs once more after the antenna repair, and the antenna repair runs again
on the nets that it changed. Last, the stage counts the pins over their
capacitance and slew limits on the final routes and stops on any.

Results
-------

On the build of 2de4d1f the repair after the antenna repair changed 43
nets (25 buffers, 2 resized), the antenna repair that followed added 5
diodes, and the stage printed::

   pins over their limits on the final routes: 0 capacitance, 0 slew

Sign-off of that build, release 1.1 (``runs/release_1_1.rst``)::

   capacitance/func/slow_1p08V_125C | 0 pins over; worst banks[3].bank.memory_1.memory/B_DOUT[0] 15.17 fF (at most 64)

No pin of the block is over its capacitance limit in any mode or corner,
and setup at slow is +0.820 ns.

The stop on pins over their limits was seen to fail once: the shift session
of 449483f's build, run from a copy of the new ``flow/grt.tcl`` with
``set_max_capacitance 0.05`` put in front of the count, printed ``pins over
their limits on the final routes: 2958 capacitance, 0 slew`` and stopped
with its error.
