Sign-off environment
====================

``make signoff`` must repeat the release on any machine that has the tools
named in the README, with nothing set but ``PATH``, ``PDK_ROOT`` and
``FLOW_HOME``.

Cause
-----

* ``flow/signoff.mk`` ran the TopMetal2 check as ``$(PYTHON_EXE)
  scripts/check_tm2.py``. No project file set ``PYTHON_EXE``, and the script
  had no interpreter line and no run bit, so the shell tried to run the
  script itself.
* ``flow/settings.mk`` defaulted ``THREADS`` to 4, while every release
  build and the byte-equal rebuild used 8. A bare ``make signoff`` therefore
  built a different layout from the release's.

Before, on commit c378ecd, against the release 1.1 GDS::

   env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow HOME=/tmp/emptyhome \
     make -o .../build/flow/final.gds check-tm2 FLOW_DIR=.../build/flow

   /bin/bash: line 1: scripts/check_tm2.py: Permission denied
   make: *** [flow/signoff.mk:64: check-tm2] Error 126

Fix
---

* The check runs under ``python3``, as every other project script does.
  The README names Python 3 with the KLayout module. The script has an
  interpreter line and its run bit.
* ``THREADS`` defaults to 8, which ``ROUTE_THREADS`` and ``SIGNOFF_JOBS``
  already were.
* ``make check-tools`` runs first in ``make signoff``. It looks up each
  tool on ``PATH``, ``read_slang`` in Yosys, the ``klayout.db`` module in
  ``python3``, and each kit file that the flow reads, and names whatever is
  missing.

After, on the same GDS with the same command::

   PASS  tm2_spacing  60 TopMetal2 shapes, widest 4.80 um, 0 wider than 5 um, none closer than 5 um over more than 50 um

and ``make check-tools`` with only the README's variables::

   env -i PATH=$PATH PDK_ROOT=/opt/pdk FLOW_HOME=/opt/orfs/flow make check-tools
   TOOLS FOUND: 9 tools, read_slang, klayout.db, 15 kit files

It fails without ``PDK_ROOT`` (every kit file is named, starting with
``/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef``)
and with ``PATH=/usr/bin:/bin`` (``TOOLS MISSING: signoff yosys openroad
sta yosys:read_slang``).

The release 1.2 build ran ``make signoff`` under ``env -i`` with only these
variables and an empty ``HOME`` (``runs/release_1_2.rst``).
