Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner for setup and the worse of both corners for hold, in ns; placed
figures use ideal clocks. Area is the standard-cell area without fill. The
records beside this file give the cause and fix of each run that changed the
design or the flow.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 10 8 10 12

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow (gcells)
     - DRC
     - Area (mm2)
     - Record
   * - Q trial
     - f3d8589
     - synthesis at Q = 2, 3, 4
     - 
     - 
     - 
     - 
     - 
     - 0.55 / 0.67 / 0.79
     - ``q_choice.rst``
   * - First placement (Q = 3)
     - a3faecd
     - detailed placement
     - +0.38
     - 0
     - -0.67
     - 
     - 
     - 0.79
     - 
   * - First global route
     - f8f31fb (RTL), flow scripts before b35b361
     - global route
     - 
     - 
     - 
     - 31,712
     - 
     - 
     - ``grid_overflow.rst``
   * - First routed layout (Q = 2)
     - f8f31fb (RTL), flow scripts before b35b361
     - GDS, whole sign-off
     - +0.81 (global route)
     - 0
     - +0.10
     - 1
     - 0 (router), drc stopped
     - 0.67
     - ``first_signoff.rst``
   * - Root clock gate
     - 95aae68 (RTL), flow of b35b361
     - GDS, power script
     - +0.36
     - 0
     - +0.07
     - 1
     - 0 (router)
     - 0.67
     - ``root_gate_power.rst``
   * - Release run
     - 957ebe6
     - GDS, whole sign-off
     - +0.60
     - 0
     - +0.035
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``release.rst``
   * - SRAM lead 1.1 ns
     - 3d20dcb
     - GDS, whole sign-off
     - +0.77
     - 0
     - +0.082
     - 1
     - 0 (router and kit deck)
     - 0.68
     - ``release.rst``
   * - Grid and global-route fixes
     - d578bd5 (flow), 4c2f2a4 (records)
     - GDS, sign-off placement, grid, macros, antenna, electrical, slack,
       routing, ir
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router), kit deck not run
     - 0.67
     - ``ir_rails.rst``, ``route_overflow.rst``
   * - Release 1.0
     - 712ac67
     - GDS, views, whole sign-off with ``--release``, own checks
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 0.67
     - ``release.rst``
   * - Extra DRC rules
     - 3d20dcb, 712ac67, be7c5ee and a69d4c0 layouts
     - sign-off drc with the kit's extra rules
     - 
     - 
     - 
     - 
     - 0 (one part stopped at the time-out on 3d20dcb; all parts finished on
       712ac67, be7c5ee and a69d4c0)
     - 
     - ``extra_drc.rst``
   * - Power unknowns
     - 712ac67 layout, power scripts of 2873551
     - power check
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_unknowns.rst``
   * - Slicer assertion, random start
     - RTL of 712ac67 with the patches in ``eco/``
     - RTL bench from random register values
     - 
     - 
     - 
     - 
     - 
     - 
     - ``slicer_assertion.rst``
   * - Spare cells (release 1.1 ECO)
     - aab8e4f
     - GDS, sign-off frozen, equiv and timing
     - +0.886
     - 0
     - +0.064
     - 0 (release 1.0's global route)
     - 0 (router)
     - 0.68
     - ``spares.rst``
   * - Metal-only trial
     - aab8e4f
     - GDS, sign-off frozen, equiv, routing, antenna, drc, lvs, timing;
       base layers equal to release 1.1's in the GDS (86e5466)
     - +0.886
     - 0
     - +0.064
     - 
     - 0 (router and kit deck)
     - 0.68
     - ``metal_trial.rst``
   * - Metal-only trial, spare flop on a clock leaf
     - a19760d
     - GDS, base layers, sign-off frozen, equiv, routing, antenna, drc, lvs,
       timing
     - +0.886
     - 0
     - +0.064
     - 
     - 0 (router and kit deck)
     - 0.68
     - ``metal_trial.rst``
   * - Release 1.1
     - be7c5ee
     - GDS, views, whole sign-off with ``--release``, own checks
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``release.rst``
   * - Release 1.1, confirmed on a later commit
     - f7ce438
     - GDS, views, whole sign-off with ``--release``, own checks
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``release.rst``
   * - Release 1.2 change on the release 1.1 database
     - 88afc02
     - metal-only stage, GDS, mask compare; sign-off groups one at a time
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``status_length.rst``
   * - Release 1.2, first clean run
     - 42332e0
     - GDS, views, whole sign-off with ``--release``, own checks; record and
       gate-rules failed
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``release.rst``
   * - Release 1.2
     - a69d4c0
     - GDS, views, whole sign-off with ``--release``, own checks
     - +0.886
     - 0
     - +0.064
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``release.rst``
   * - Power figures compared
     - e33cd51 build (release 1.1 layout)
     - power script on the whole workload test
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_figures.rst``
   * - Flops' share of the power check, flop by flop
     - f7ce438 build (release 1.1 layout)
     - power script's session, with per-instance power against Liberty and
       SAIF toggles
     - 
     - 
     - 
     - 
     - 
     - 
     - ``power_figures.rst``
   * - Grade trial: release 1.2's RTL at 8.75 ns
     - 3c51366 (flow), release 1.2's sources
     - detailed placement
     - -0.26 (flow mode only; clk +0.19)
     - -0.26
     - -0.64 (ideal clocks)
     -
     -
     - 0.66
     - ``grade_placement.rst``
   * - Grade, first placement and routing
     - 54213bb
     - GDS; sign-off stopped on power and IR
     - +0.10 placed, +0.328 routed
     - 0
     - +0.005
     - 0
     - 0 (router)
     - 0.66
     - ``grade_placement.rst``, ``grade_signoff.rst``
   * - Grade, root gate without the decision pair
     - 2291495
     - GDS, own checks; sign-off failed frozen (pins)
     - -0.10 placed, +0.395 routed
     - 0
     - +0.016
     - 0
     - 0 (router)
     - 0.66
     - ``grade_placement.rst``, ``grade_signoff.rst``
   * - Grade, first full sign-off
     - 0ac1006 (RTL of 696e393)
     - GDS, whole sign-off (record failed: no row yet), own checks
     - +0.398
     - 0
     - +0.065
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``grade_signoff.rst``
   * - Grade, figures recorded
     - 0ac1006 (RTL of 696e393)
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +0.398
     - 0
     - +0.065
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``grade_signoff.rst``
   * - Grade with spares, first build and sign-off
     - 58bebd5
     - GDS, whole sign-off (record failed: cell area and power moved)
     - +0.563
     - 0
     - +0.084
     - 0
     - 0 (router and kit deck)
     - 0.69
     - ``grade_spares.rst``, ``grade_closure.rst``
   * - Grade, spare stage ahead of placement (scratch copy)
     - 58bebd5 with the stage moved
     - place stage, stopped by the spare count
     -
     -
     -
     -
     -
     -
     - ``grade_spares.rst``
   * - Grade, spare flops' clocks tied low (scratch copy)
     - 58bebd5 with the clocks tied
     - GDS, for the clock costs
     - +0.259 routed
     - 0
     - +0.063
     - 1
     - 0 (router)
     -
     - ``grade_spares.rst``
   * - Grade, free clk_active leaf drivers added after the tree (scratch copy)
     - 58bebd5 with the clocks tied and 34 drivers added
     - GDS, for the clock costs
     - +0.292 routed
     - 0
     - +0.063
     - 1
     - 0 (router)
     -
     - ``grade_spares.rst``
   * - Grade with spares, figures recorded
     - 58bebd5 (recorded in 91f52b1)
     - whole sign-off with ``--record``: SIGNOFF PASS
     - +0.563
     - 0
     - +0.084
     - 0
     - 0 (router and kit deck)
     - 0.69
     - ``grade_closure.rst``
   * - Grade, power gap split
     - 58bebd5
     - ``make grade-power`` and a whole-test activity run
     -
     -
     -
     -
     -
     -
     - ``power_figures_grade.rst``
   * - Release 2.0 run, and release 1.2 in the same checkout
     - 94d0cda, clean checkout
     - ``make grade-signoff``: GDS, views, ``--release`` SIGNOFF PASS, every
       own check; then ``make signoff``: SIGNOFF PASS
     - +0.563
     - 0
     - +0.084
     - 0
     - 0 (router and kit deck)
     - 0.69
     - ``grade_release.rst``
   * - Grade, metal-only trial of a register copy (scratch copy)
     - 12ef0e8
     - metal-only stage, GDS, sign-off checks with ``--only``
     - +0.563
     - 0
     - +0.084
     -
     - 0 (router and kit deck)
     - 0.69
     - ``grade_metal_trial.rst``
   * - Grade, the kit's extra DRC rules
     - release 2.0's GDS (94d0cda)
     - sign-off drc with the extra rules, ``--only drc``
     -
     -
     -
     -
     - 0 (862 rules)
     -
     - ``extra_drc.rst``
   * - Compact part, channels open (working tree)
     - before 7902ff7
     - global route (failed: channel logic)
     - -0.74 placed
     - -2.05
     - -0.62 placed
     - 24
     -
     -
     - ``compact_placement.rst``
   * - Compact part, soft, then hard channel keep-outs, gate copy
     - before 7902ff7
     - detailed placement, global route
     - -1.03, -0.90, -0.83 placed
     -
     -
     - 0
     -
     -
     - ``compact_placement.rst``
   * - Compact part, setup repair at placement, density 0.50
     - before 7902ff7
     - global route (failed)
     - +0.86, +1.06 placed
     - 0
     -
     - 1, 1 (Metal3)
     -
     -
     - ``compact_placement.rst``
   * - Compact part, Metal3 0.45, first whole sign-off
     - before 7902ff7
     - GDS, whole sign-off (record failed: no figures yet); spare clocks
       failed
     - +0.536
     - 0
     - +0.080
     - 0
     - 0 (router and kit deck)
     - 0.69
     - ``compact_placement.rst``, ``compact_closure.rst``
   * - Compact part, 20-row mouth, density cap trial (scratch copy)
     - before 7902ff7
     - global route
     - +0.97, -0.66 placed
     - 0
     -
     - 1, 0
     -
     -
     - ``compact_placement.rst``
   * - Compact part, fixed outline, figures recorded
     - 7902ff7 (recorded in 2d05833)
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS; every own check
     - +0.514
     - 0
     - +0.086
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``compact_closure.rst``
   * - Release 3.0 run, and releases 2.0 and 1.2 in the same checkout
     - b210c85, clean checkout
     - ``make compact-signoff``: GDS, views, ``--release`` SIGNOFF PASS,
       every own check; ``make grade-signoff`` and ``make signoff``:
       SIGNOFF PASS
     - +0.514
     - 0
     - +0.086
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``compact_release.rst``
   * - Memory BIST part, placed
     - d054802
     - placement, judged beside release 3.0
     - +0.91
     - 0
     - -0.63 placed
     - 
     - 
     - 
     - ``mbist_placement.rst``
   * - Memory BIST part, first route
     - d054802
     - GDS; sign-off of layout and timing (22 checks, ``--only``): all
       passed
     - +0.483
     - 0
     - +0.085
     - 0
     - 0 (router and kit deck)
     - 0.70
     - ``mbist_placement.rst``
   * - Memory BIST part, first whole sign-off
     - b8ec5c5 sources; the layout of d054802's flow, built at 4 threads
     - GDS, whole sign-off: 30 passed, failed faults (three items named
       without their ``run/`` prefix) and record (no row yet)
     - +0.483
     - 0
     - +0.085
     - 0
     - 0 (router and kit deck)
     - 0.70
     - ``mbist_closure.rst``
   * - Memory BIST part, figures recorded
     - 96e0f48 sources (recorded in dc03a0a)
     - GDS, whole sign-off with ``--record``: SIGNOFF PASS, 31 passed
     - +0.483
     - 0
     - +0.085
     - 0
     - 0 (router and kit deck)
     - 0.70
     - ``mbist_closure.rst``
   * - Release 4.0 run, and releases 3.0, 2.0 and 1.2 in the same checkout
     - af63a26, clean checkout
     - ``make mbist-signoff``: GDS, views, ``--release`` SIGNOFF PASS;
       own checks but xcheck and gate rules (the latter passing from
       3016308); the three earlier parts' targets: SIGNOFF PASS, every own
       check
     - +0.483
     - 0
     - +0.085
     - 0
     - 0 (router and kit deck)
     - 0.70
     - ``mbist_release.rst``
   * - Grade, release 2.1 sources, placed
     - 093b9ab
     - detailed placement, 4 threads
     - -0.04
     - -0.06
     - -0.64
     - 
     - 
     - 
     - ``access_and_start.rst``
   * - Memory BIST part, release 4.1 sources, placed
     - 093b9ab
     - detailed placement, 4 threads
     - +0.96
     - 0
     - -0.61
     - 
     - 
     - 
     - ``access_and_start.rst``
   * - Grade, release 2.1, figures recorded
     - 0314800
     - GDS at 8 threads, whole sign-off with ``--record``: SIGNOFF PASS, 30
       passed
     - +0.205
     - 0
     - +0.066
     - 0
     - 0 (router and kit deck)
     - 0.69
     - ``access_and_start.rst``
   * - Memory BIST part, release 4.1, figures recorded
     - 0314800
     - GDS at 8 threads, whole sign-off with ``--record``: 30 passed,
       failed frozen (the compact part's pins had moved)
     - +0.453
     - 0
     - +0.074
     - 0
     - 0 (router and kit deck)
     - 0.70
     - ``access_and_start.rst``
   * - Compact part, release 3.1 with its own pin placement
     - 093b9ab
     - GDS at 8 threads; slack sign-off only
     - +0.336
     - 0
     - +0.095
     - 0
     - 0 (router)
     - 0.68
     - ``access_and_start.rst``
   * - Compact part, release 3.0's pins, Metal3 at 0.40 and at 0.35, and
       with routability-driven placement
     - 3395e8a (before its relief box)
     - global route, stopped
     - +0.95 placed
     - 
     - 
     - 1 each time
     - 
     - 
     - ``access_and_start.rst``
   * - Compact part, release 3.1, relief box, figures recorded
     - 3395e8a
     - GDS at 8 threads, whole sign-off with ``--record``: SIGNOFF PASS, 29
       passed; the memory BIST part's frozen check against it 4 of 4
     - +0.410
     - 0
     - +0.061
     - 0
     - 0 (router and kit deck)
     - 0.68
     - ``access_and_start.rst``
   * - Release 2.1, 3.1 and 4.1 runs, and release 1.2, in one checkout
     - baae33f, clean checkout
     - ``make mbist-signoff``, ``grade-signoff``, ``compact-signoff`` and
       ``signoff``: GDS, views equal to the manifests, ``--release``
       SIGNOFF PASS each; every own check but the memory BIST part's
       xcheck (compute-first)
     - +0.453 (4.1), +0.205 (2.1), +0.410 (3.1)
     - 0
     - +0.074, +0.066, +0.061
     - 0
     - 0 (router and kit deck)
     - 0.70, 0.69, 0.68
     - ``access_and_start.rst``
