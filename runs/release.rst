Release run
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean checkout of
commit 957ebe6, with an empty build folder, rebuilt the block from RTL to GDS
in about six minutes and ran the sign-off command (47 minutes) and the
project's own checks. The first attempt on commit d3aa2d5 stopped at global
route, because the router writes no congestion report when no gcell is over
capacity, which the stage then failed to open; commit 957ebe6 fixed the
stage, and the run went through.

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1700 s
           fail drop/VSS: 3.1367 % (at most 3), 37.6 mV at _34721_ (14.625, 1032.2)
   PASS  drc          3 of 3 items passed, 2305 s
   PASS  lvs          10 of 10 items passed, 2330 s
   SIGNOFF FAIL naivasha_ici (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow
     - Hold WNS slow / fast
     - Cells
   * - Placement (ideal clocks)
     - +0.01
     - -0.67 / (not timed)
     - 41,505
   * - Global route, after repair
     - +0.358
     - +0.198 / +0.100
     - 41,977
   * - Detailed route, extracted
     - +0.360
     - +0.203 / +0.066
     - 41,983
   * - Sign-off (both modes, three corners)
     - +0.60
     - +0.035
     - 41,983

Global route ended with no gcell over capacity, detailed route with 0 router
markers and 0 antenna faults. The SRAM clocks lead their interface registers
by 0.93 to 1.15 ns in the flow's own report, which measures from the latest
register, and by 0.886 to 1.051 ns in ``make clock-report``, which measures
from the earliest one; the decision SRAM misses the plan's 0.9 ns there by
14 ps while sign-off's hold is met.

What failed on 957ebe6
----------------------

The VSS drop was 3.14% at the west end (14.6, 1032.2 um), next to leaf
clock buffers of the compute tree. The feed points (where an assumed chip
TopMetal2 grid of 400 um pitch crosses the TopMetal1 straps) read 0 V in the
solver's map, and the rails meet every TopMetal1 strap through a via stack,
evenly along the strip. ``make clock-report`` found the decision SRAM's clock
0.886 ns ahead of its earliest interface register against the plan's 0.9 ns,
with 1.0 ns asked of the tree builder. Both misses went into
``signoff/pending``.

Second run on 3d20dcb
---------------------

Commit 3d20dcb asked the tree for 1.1 ns of SRAM lead. ``make signoff``
rebuilt every stage (the settings file changed) and ran the command and the
project's checks again.

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1553 s
           fail pending/drop/VSS: nothing fails under the pending row
           naivasha_ici:ir:drop/VSS: remove the row
   VDD.log:Percentage drop  : 1.34 %
   VSS.log:Percentage drop  : 2.07 %
   SIGNOFF FAIL naivasha_ici (not signed off): 28 passed; failed: ir

.. list-table::
   :header-rows: 1

   * - Figure
     - 957ebe6
     - 3d20dcb
   * - Setup slack, sign-off (ns)
     - +0.60
     - +0.77
   * - Hold slack, sign-off (ns)
     - +0.035
     - +0.082
   * - IR drop VSS / VDD
     - 3.14% / 1.21%
     - 2.07% / 1.34%
   * - Decision SRAM lead, slow corner (ns)
     - 0.886
     - 1.023
   * - Idle / partial against full load
     - 6.1% / 21.0%
     - 5.3% / 20.4%
   * - Cells after layout
     - 41,983
     - 41,869

The new tree moved the leaf buffers at the west end, and the drop there fell
below the limit; we did not find out which part of the old tree drew the
current, so a layout change can bring the drop back near 3%, and it should be
watched. All four project checks passed. The command failed only the stale
pending row, so both rows are removed and the pending list is empty. A whole
run with the empty list has not been made; it is the next run. The kit's
extra DRC rules and density were not run. ``runs/signoff.csv`` holds the
3d20dcb run's main figures.

Confirming run
--------------

``signoff run signoff/naivasha_ici.toml`` on the same layout, with the
repository at commit fd8b644 and the pending list empty, gave the verdict:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS naivasha_ici: 30 passed; not applicable: frozen, rebuilt, levels, faults
