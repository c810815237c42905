Compact part: full pass and closure
===================================

From the fixed outline (``runs/compact_placement.rst``) the compact part ran
the grade's stages: spares, clock tree with repair at both corners, global
route with repair and antenna repair, detailed route, the ECO stage, the
final stage and GDS, all with ``make compact-gds THREADS=8`` on the working
tree of 7902ff7. No RTL change was made, and the grade's netlist and layout
are unchanged: ``make grade-views`` and ``make views`` on the same tree
rebuilt releases 2.0 and 1.2 with every view equal to
``runs/release_2_0_manifest.txt`` and ``runs/release_1_2_manifest.txt``.

Stages
------

Slow-corner setup and fast-corner hold from the stage reports, estimated
parasitics up to global route and extracted after detailed route:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
     - Cells
     - Notes
   * - Placed, ideal clocks
     - +0.97
     - -0.61 (SRAM inputs before the tree)
     - 39,730
     - the fixed outline
   * - Spares placed, ideal clocks
     - +0.966
     - -0.609
     - 40,374
     - 46 clusters, 644 cells; farthest logic cell 136.3 um; 0 placed
       cells moved
   * - Clock tree, before repair
     - -2.142 (one endpoint)
     - -0.013
     - 41,604
     - the one endpoint is the root gate's enable
       (``u_gate_compute.u_cell/GATE``), whose clock pin sits near the
       tree's root; repair met it
   * - Clock tree, after repair
     - +0.188
     - +0.100
     - 41,514
     - SRAM clock lead 1.09 to 1.15 ns at placement estimates
   * - Global route
     - +0.229
     - +0.036
     - 41,514
     - 0 gcells over the adjusted capacity
   * - Global route, after repair and antennas
     - +0.282
     - +0.102
     - 41,582
     - 0 antenna violations
   * - Detailed route
     - +0.301
     - +0.083
     - 41,583
     - 0 router DRC markers
   * - ECO and final stages
     - +0.301
     - +0.083
     - 41,583
     - nothing to repair

The spare guard counted every cluster's cells, tie loads and flop clocks
after the tree, global route, detailed route, ECO and final stages with no
finding. ``make compact-spare-clocks`` on the routed layout: 46 of 46
clusters with their flops on ``clk_active`` leaves, every logic cell within
137.5 um of a cluster's centre.

The routed layout (``make compact-routed-picture``):

.. image:: ../doc/naivasha_ici_compact_routed.png
   :width: 100%

Sign-off
--------

The first whole run, ``signoff run signoff/naivasha_ici_compact.toml``, was
made on the layout with a 10-row mouth and Metal3 at 0.45
(``runs/compact_placement.rst``): 29 checks passed and only record failed,
since the level had no recorded figures yet (setup +0.536, hold +0.080 ns,
``power_mw`` 15.036). The spare clock check then failed on that layout, and
the fixed outline was routed again. The run with ``--record`` on the fixed
outline's layout wrote the compact part's rows of ``runs/signoff.csv`` and
ended:

.. code-block:: text

   figures: bench_cycles=71928 bench_latency_cycles=27696 synth_cells=35844 die_area_um2=4.7612e+06
     core_area_um2=4.6666e+06 cell_area_um2=6.8224e+05 wire_length_um=2.7589e+06 power_mw=14.851
     period_ns=8.75 setup_slack_ns=0.51381 hold_slack_ns=0.086348 ...
   SIGNOFF PASS naivasha_ici_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check of the grade passed on this layout (``make compact-power``,
``scan-sim``, ``xcheck``, ``clock-report``, ``gate-rules``, ``proofs``,
``random-start``, ``spare-clocks``), with the compact part's own
(``check-floorplan``, ``same-netlist``, ``power-sources-check``,
``read-bus``, ``release-manifest``). The release run of these checks is in
``runs/compact_release.rst``.

The compact part beside release 2.0
-----------------------------------

Release 2.0's column is the grade's released layout (94d0cda, rebuilt in
the same working tree with its views equal to its manifest); the compact
part's is the layout above, whose views are
``runs/release_3_0_manifest.txt``. Sources: ``make layout-figures`` (die,
utilization, band, wire, clock buffers and wire), ``make clock-report``
(insertion delay, slow corner), the sign-off runs (slack, ``power_mw``, IR;
release 2.0's from ``runs/signoff.csv`` and its release run), ``make power``
(typical corner, 114.29 MHz) and ``make read-bus``, each with the part's
prefix.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Compact part
     - Release 2.0
   * - Die
     - 2,489.28 x 1,912.68 um, 4,761,196 um2
     - 5,162.88 x 1,311.66 um, 6,771,943 um2
   * - Utilization of the floorplan netlist (3,502,210 um2)
     - 75.05%
     - 52.83%
   * - Band and its placed cell density
     - 2,469.12 x 616.60 um, 44.7%
     - 5,142.72 x 652.28 um, 20.6%
   * - Placed cells (fill left out)
     - 41,577, 682,243 um2
     - 42,406, 693,500 um2
   * - Routed wire, signal nets (sign-off's ``wire_length_um``)
     - 2,567.7 mm (2,758.9 mm)
     - 2,891.8 mm (3,074.1 mm)
   * - Clock tree buffers and inverters
     - 1,230, 19,260 um2
     - 1,250, 20,915 um2
   * - Routed clock wire
     - 204.7 mm
     - 195.5 mm
   * - Insertion delay at the slow corner, registers of ``clk``
     - 2.269 to 2.503 ns (SRAM clocks 1.293 to 1.344 ns)
     - 2.507 to 2.798 ns (SRAM clocks 1.605 to 1.670 ns)
   * - SRAM clock lead at the slow corner
     - 1.002 to 1.129 ns
     - 0.941 to 1.131 ns
   * - Setup, worst of both modes and three corners
     - +0.514 ns
     - +0.563 ns
   * - Hold, worst of both modes and three corners
     - +0.086 ns
     - +0.084 ns
   * - Power at full, partial and idle load
     - 10.464, 1.939 (18.5%), 0.375 mW (3.6%); 3.28 pJ a cycle idle
     - 11.007, 2.159 (19.6%), 0.479 mW (4.4%); 4.20 pJ a cycle idle
   * - Sign-off ``power_mw`` (whole ``workload``, SRAMs in)
     - 14.851 mW
     - 15.507 mW
   * - Static IR drop, worst rail
     - 0.049% (VSS, 0.588 mV)
     - 0.044%
   * - Longest read bus, SRAM read data pin to the merged read register
     - 1,662.4 um (ring 4)
     - 3,212.3 um (ring 4)
   * - ``si_start`` to ``si_ready``, routed, slow corner (``make paths``)
     - +0.30 ns
     - +0.31 ns

The die is 29.7% smaller. The band holds the same cells at more than twice
the density, and the signal wire is 11% shorter; the read buses are half as
long. The clock tree has about as many buffers, with 9 mm more wire,
since its trunk now reaches up and down the band to both macro rows, and a
shorter insertion delay. Slack moved by 0.05 ns. The three power figures
fell by 5%, 10% and 22%, most of it in switching power (full load 5.241 to
4.868 mW, idle 0.216 to 0.134 mW), with internal power 3 to 9% lower
(release 2.0's split from ``make grade-power`` on the same tree).
