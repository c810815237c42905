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

What failed and what is open
----------------------------

The VSS drop is 3.14% at the west end. The feed points (where an assumed chip
TopMetal2 grid of 400 um pitch crosses the TopMetal1 straps) read 0 V in the
solver's map, and the drop grows between the feed rows and along the strip
toward the west end, where the clock root and the AHB bridge sit; VDD peaks at
1.21%. The rails meet every TopMetal1 strap through a via stack, evenly along
the strip, so the cause is not yet known. Both misses stand in
``signoff/pending``. The kit's extra DRC rules and density were not run.
The power figures of ``make power`` and the bench figures are the same as on
the earlier layout of the same RTL, since the flow repeats exactly at a fixed
thread count. ``runs/signoff.csv`` holds this run's main figures.
