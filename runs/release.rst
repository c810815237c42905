Release runs
============

Release 1.2
-----------

``make signoff THREADS=8`` on a clean checkout of commit a69d4c0, with an
empty build folder, rebuilt release 1.0's database and release 1.1's spares
with the unchanged stages, resynthesized the release 1.2 sources, made the
change in metal only (``make release-1-2``) and compared the GDS base layers
with release 1.1's, wrote the views of the result, ran ``signoff run
signoff/naivasha_ici_1_2.toml --release`` and the project's own checks.
The release run ended ``SIGNOFF PASS naivasha_ici: 31 passed; not
applicable: rebuilt, levels, faults`` (goals 58 of 58, record 17 of 17,
frozen 5 of 5), every own check passed, and the whole target took 3,300 s
(55 minutes) and exited 0. The GDS is the one of the working build on which
the kit's extra DRC rules ran (SHA-256 dd28b4f...), and
``runs/release_1_2_manifest.txt`` lists every view with its size and
SHA-256. ``runs/excerpts/release_1_2_signoff.txt``,
``release_1_2_checks.txt``, ``release_1_2_power.txt`` and
``release_1_2_views.txt`` hold the report lines. On the same build folder,
``make gds THREADS=8`` then streamed release 1.0's final database, and its
GDS had the SHA-256 of ``runs/release_1_0_manifest.txt`` (b574897...), so
the release 1.0 stages still rebuild release 1.0.

Frozen compared the release 1.2 layout with release 1.1's final DEF, as the
run rebuilt it, and kept ports, pins, pin order, outline and base layers
(``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=34``), and ``make release-1-2`` found the eight base layers of
the GDS equal to release 1.1's. Equiv proved the final netlist against the
release 1.2 sources as the unchanged script resynthesized them, and rtl
against the sources. The goals are release 1.1's, release 1.0's figures
within 2%, and release 1.1's own figures within 2%.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 622 s
   PASS  equiv        6 of 6 items passed, 426 s
   PASS  gatesim      24 of 24 items passed, 585 s
   PASS  rtl          7 of 7 items passed, 1961 s
   PASS  drc          3 of 3 items passed, 2478 s
   PASS  lvs          10 of 10 items passed, 2516 s
   PASS  goals        58 of 58 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS naivasha_ici: 31 passed; not applicable: rebuilt, levels, faults

The first clean run, on commit 42332e0, failed in two places, and both were
mended before the run above. The release run ended ``SIGNOFF FAIL
naivasha_ici: 30 passed; failed: record``, on ``excepted_endpoints 2942,
recorded as 2936``: the new register comes under the crossing and reset
exceptions that already cover ``u_regfile.framing``, and the figure may not
move, so the timing figures were recorded again on the same layout
(``signoff run --only timing --record``). The own checks passed but for
``gate-rules``, which passed the twelfth run's plusargs, joined into one
word, to the simulator (``unknown test
smoke+verilator+rand+reset+2+verilator+seed+7``). That run sets Verilator's
own random start and is now left out of the gate-rule runs. Every other
check of that run passed, and its GDS, DEF and netlist were byte for byte
those of the working build on which the groups of sign-off had run one at a
time.

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 751 s
   PASS  power        4 of 4 items passed, 870 s
   PASS  rtl          7 of 7 items passed, 1950 s
   PASS  drc          3 of 3 items passed, 2559 s
   PASS  lvs          10 of 10 items passed, 2646 s
   PASS  goals        58 of 58 items passed, 0 s
   FAIL  record       16 of 17 items passed, 0 s
           fail excepted_endpoints: 2942, recorded as 2936 (within 0.02)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.1
   * - Setup slack (ns)
     - +0.8858
     - +0.8858
   * - Hold slack (ns)
     - +0.0639
     - +0.0638
   * - Clock skew (ns)
     - 0.334
     - 0.334
   * - Cell area (um2)
     - 681,752
     - 681,752
   * - Wire length (m)
     - 2.983
     - 2.980
   * - Sign-off power, whole workload test with the SRAMs (mW)
     - 12.049
     - 12.048
   * - Static IR drop, VDD / VSS
     - 0.031% / 0.029%
     - 0.031% / 0.029%
   * - Standard-cell power, full / partial / idle (mW, ``make power``)
     - 8.160 / 1.612 / 0.388
     - 8.158 / 1.611 / 0.388
   * - Idle energy (pJ a cycle)
     - 4.25
     - 4.25
   * - SRAM clock lead, slow corner (ns)
     - 0.997 to 1.287
     - 0.997 to 1.287
   * - Registers, timed endpoints, excepted endpoints
     - 5,025, 23,539, 2,942
     - 5,024, 23,535, 2,936
   * - Synthesized cells
     - 35,783 (release 1.2 sources)
     - 35,894

Release 1.1
-----------

``make signoff THREADS=8`` on a clean checkout of commit be7c5ee, with an
empty build folder, rebuilt release 1.0's database from RTL to the final DEF
with the unchanged stages, added the spare cells, wrote the GDS and the
hand-off views of the result, ran ``signoff run
signoff/naivasha_ici_1_1.toml --release`` (40 minutes) and the project's own
checks (power, scan-sim, xcheck, clock-report, gate-rules, proofs,
random-start). The whole target took 46 min 40 s and exited 0. The rebuilt
release 1.0 final DEF is byte for byte the one of the release 1.0 run, and
the views equal, byte for byte, those of the working build made from the
same files.

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 536 s
   PASS  power        4 of 4 items passed, 607 s
   PASS  routing      6 of 6 items passed, 1156 s
   PASS  rtl          7 of 7 items passed, 1719 s
   PASS  ir           2 of 2 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 2294 s
   PASS  lvs          10 of 10 items passed, 2296 s
   PASS  goals        28 of 28 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS naivasha_ici: 31 passed; not applicable: rebuilt, levels, faults

Frozen compared the release 1.1 layout with release 1.0's final DEF, as the
run rebuilt it, and kept ports, pins, pin order, outline, placement, clock
tree and logic (``cells_added=882 cells_removed=0 cells_resized=0
cells_moved=0``). The goals hold release 1.0's main figures within 2%, and
the record check compared with ``runs/signoff.csv``, which a whole
non-release run of the same layout had recorded just before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.0
   * - Setup slack (ns)
     - +0.8858
     - +0.8859
   * - Hold slack (ns)
     - +0.0638
     - +0.0642
   * - Clock skew (ns)
     - 0.334
     - 0.334
   * - Cell area (um2)
     - 681,752
     - 667,921
   * - Wire length (m)
     - 2.980
     - 2.971
   * - Sign-off power, whole workload test with the SRAMs (mW)
     - 12.048
     - 12.046
   * - Static IR drop, VDD / VSS
     - 0.031% / 0.029%
     - 0.031% / 0.029%
   * - Standard-cell power, full / partial / idle (mW, ``make power``)
     - 8.158 / 1.611 / 0.388
     - 8.156 / 1.611 / 0.388
   * - Idle energy (pJ a cycle)
     - 4.25
     - 4.25
   * - SRAM clock lead, slow corner (ns)
     - 0.997 to 1.287
     - 0.997 to 1.287
   * - Bench runs (RTL, synthesized, final)
     - 12, 12, 12
     - 11, 11, 11

The own checks named the spares and left them out: 126 spare flops in the
clock report, the scan check and each x-check run, and the power check
judged 5,024 flops for a clock. ``runs/excerpts/release_1_1_signoff.txt``,
``release_1_1_checks.txt``, ``release_1_1_power.txt`` and
``release_1_1_views.txt`` hold the report lines, and
``runs/release_1_1_manifest.txt`` the views' sizes and SHA-256.

Confirmation on a later commit
------------------------------

On a replaced machine, ``make signoff THREADS=8`` ran again on a clean
checkout of commit f7ce438, whose later commits add documents, proofs, the
random-start sweep and the metal-only trials' compare, none of which
``make signoff`` builds. It ended ``SIGNOFF PASS naivasha_ici: 31 passed;
not applicable: rebuilt, levels, faults`` with ``--release``, the own
checks ran through to random-start without a failure, and the target took
50 min 19 s. Its figures are the release run's (setup slack +0.88581 ns,
hold slack +0.063825 ns, power 12.048 mW, cell area 6.8175e+05 um2), and every
file of the views has the SHA-256 of ``runs/release_1_1_manifest.txt``.

Release 1.0
-----------

``make signoff THREADS=8`` on a clean checkout of commit 712ac67,
with an empty build folder, rebuilt the block from RTL to
GDS and the hand-off views in about five minutes, then ran ``signoff run
signoff/naivasha_ici.toml --release`` (40 minutes) and the project's own
checks (power, scan-sim, xcheck, clock-report, gate-rules, proofs). The whole
target took 50 minutes and exited 0. The layout carries the grid fix of
``ir_rails.rst`` and the global-route fixes of ``route_overflow.rst``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1761 s
   PASS  rtl          7 of 7 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 2397 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          10 of 10 items passed, 2408 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS naivasha_ici: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Cells
   * - Global route, before repair
     - +0.762
     - -0.005 / -0.079
     - 40,774
   * - Global route, after repair
     - +0.630
     - +0.281 / +0.101
     - 40,871
   * - Detailed route, extracted
     - +0.603
     - +0.195 / +0.069
     - 40,872
   * - Sign-off (both modes, three corners)
     - +0.886
     - +0.064
     - 40,872

Global route ended with no gcell over capacity, and detailed routing with 0
router markers and 0 antenna faults. The static drop was 0.031% on VDD and
0.029% on VSS, both near the middle of the strip. Standard-cell power at the
typical corner was 8.156 mW at full load, 1.611 mW (19.8%) at partial load
and 0.388 mW (4.8%) in idle, or 4.25 pJ a cycle. The SRAMs lead their
interface registers by 0.997 ns (decision SRAM) to 1.287 ns at the slow
corner. Every chain shifted clean, no control output was unknown after any
reset, the clock gate rules held in all eleven runs on the RTL and in the
three power runs on the routed netlist, and every proof of ``make proofs``
and its control ended as required.

The sign-off command's mutant check caught 28 of 30 and 18 of 20 in control
logic. Its survivors 10 and 29 fail the project's gate-rule runs, and 102 and
108 are proved equivalent by ``make proofs`` (``tests/bench_plan.rst``).

The excerpts are ``excerpts/release_1_0_signoff.txt``,
``release_1_0_power.txt``, ``release_1_0_checks.txt`` and
``release_1_0_views.txt``. ``release_1_0_manifest.txt`` is the manifest of
the views that ``make views`` wrote (generated by
``scripts/view_manifest.py``). The working build, made at eight threads
from the same RTL and flow files before the release commit, gave the same
bytes for every view, GDS included (``scripts/view_manifest.py compare``).

Earlier runs
------------

The runs below signed off the layout of 3d20dcb, which had no die-area goal
yet and ran the command without ``--release``.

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
~~~~~~~~~~~~~~~~~~~~~~

The VSS drop was 3.14% at the west end (14.6, 1032.2 um), next to leaf
clock buffers of the compute tree. The feed points (where an assumed chip
TopMetal2 grid of 400 um pitch crosses the TopMetal1 straps) read 0 V in the
solver's map, and the rails meet every TopMetal1 strap through a via stack,
evenly along the strip. ``make clock-report`` found the decision SRAM's clock
0.886 ns ahead of its earliest interface register against the plan's 0.9 ns,
with 1.0 ns asked of the tree builder. Both misses went into
``signoff/pending``.

Second run on 3d20dcb
~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

``signoff run signoff/naivasha_ici.toml`` on the same layout, with the
repository at commit fd8b644 and the pending list empty, gave the verdict:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1550 s
   PASS  drc          3 of 3 items passed, 2118 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS naivasha_ici: 30 passed; not applicable: frozen, rebuilt, levels, faults
