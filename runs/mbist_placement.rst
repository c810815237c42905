Memory BIST part: floorplan, placement and first route
========================================================

Release 4.0 is the compact part with the memory BIST of eco/release_4_0. It
keeps release 3.0's outline, macro rows and pins, so the floorplan takes the
outline as given (``CORE_ROWS = 500`` in ``flow/config_mbist.mk``) and places
every signal pin where release 3.0's final DEF has it (``flow/compact_pins.tcl``,
written by ``make compact-pins``). The figures below come from ``make
mbist-gds THREADS=8`` at d054802, the first build of the part, judged beside
release 3.0's build from the same checkout.

Synthesis and floorplan
-----------------------

Synthesis gave 37,451 cells against the grade's 35,844, so the BIST costs
1,607 cells where the plan expected about 1,200. The controller has 38 flops
and each macro one fail flop. The rest is the mux input ahead of each macro's
address and write data registers (75 bits a macro) and the comparators
(64-bit XOR and reduction a macro).

The floorplan netlist fills 75.44% of the core (3,520,423 um2 with the
macros), against 75.05% for release 3.0. Under the compact part's rule of at
least 75% in whole rows, two more rows would have been added and the die
would pass its 4,770,000 um2 limit, which is why the outline is given. ``make
mbist-check-floorplan`` holds the placed DEF to release 3.0's outline and
measures the utilization:

.. code-block:: text

   pass  utilization 75.44% of 37451 cells (3520423 um2) in a core of 2469.12 x 1890.00 um, measured
   pass  release 3.0's outline: core 2469.12 um wide in 500 rows, die 2489.28 x 1912.68 um
   check_floorplan_compact: all passed

On a copy of the placed DEF with the die 3.78 um taller it failed on the
outline, the die limit and the pin sides (3 failed).

Placement
---------

At placement (slow corner, scan flops stitched, clock gates in, OCV and
uncertainty in, ideal clocks) the part has +0.91 ns setup and -0.63 ns
hold, against +0.97 and -0.61 ns for release 3.0. ``make interface-paths``
(``scripts/interface_paths.tcl``) reports the worst setup path into each
SRAM's interface registers and into its clock gates' enables, run on both
placed layouts with ``CLOCK_TREE_BUILT=0``:

.. list-table::
   :header-rows: 1

   * - Endpoints (slack in ns)
     - Release 3.0
     - Release 4.0
     - Worst start in release 4.0
   * - Ring address registers, worst of five
     - 4.984
     - 4.251
     - ``u_mbist.element[0]``
   * - Ring write data registers, worst of five
     - 3.114
     - 1.772
     - ``u_mbist.idle_cycle``
   * - Ring write enables, worst of five
     - 3.768
     - 4.353
     - ``u_pass_sequencer.stage0_read``
   * - Ring gate enables, worst of five
     - 3.718
     - 2.473
     - ``u_ahb_bridge.hold_word[4]``
   * - Decision SRAM address / write data
     - 6.424 / 7.448
     - 4.917 / 3.513
     - ``u_slicer.head_full`` / ``u_mbist.element[0]``
   * - Decision SRAM gate enables
     - 3.539
     - 2.494
     - ``u_ahb_bridge.hold_word[4]``

The BIST's request now starts the worst paths into the write data registers,
through the pattern of each background, and the start decoded from the
register write reaches the fail flops' gates. Every one keeps more than
1.7 ns. The feed-through from ``si_start`` to ``si_ready``, which the BIST's
running bit now also gates, has 0.98 ns at placement against 1.05 ns in
release 3.0 (``make mbist-paths``), and ``si_valid`` to the root gate 3.25
against 3.31 ns.

The band holds 46.0% of its area in cells against 44.7% (``make
layout-figures`` on the routed layouts). In the placement picture the cells
fill the band from end to end with a few denser groups, and the channels
hold cells only at their mouths.

.. image:: ../doc/naivasha_ici_mbist_placement.png
   :width: 100%

Tree, route and ECO
-------------------

The spare stage placed 50 clusters of 14 cells (700 cells) with every logic
cell within 136.8 um of one, against 46 clusters in release 3.0. After the
tree and its repair the slack was +0.204 / +0.101 ns (release 3.0 +0.188 /
+0.100). Global route had no gcell over its adjusted capacity, and detailed
routing ended with 0 router markers and 0 antenna violations at +0.281 /
+0.078 ns by the layout tool's own timing. The ECO stage found nothing to
repair. The SRAM clock lead at the slow corner is 0.970 to 1.094 ns
(``make mbist-clock-report``), above the 0.9 ns floor.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 4.0
   * - Placed cells, routed
     - 41,583
     - 43,344
   * - Signal wire
     - 2,568 mm
     - 2,643 mm
   * - Clock buffers and inverters, clock wire
     - 1,230, 204.7 mm
     - 1,149, 189.4 mm
   * - Scan flops (clk chains, hclk chain)
     - 4,973, 75
     - 5,019, 75

All 46 new flops joined the eight clk chains, which hold 627 or 628 flops
each, and ``make mbist-scan-sim`` shifted every chain with 0 wrong bits.

A first sign-off run of the layout and timing groups on this database
(``--only`` every check but the bench, coverage, mutants, gate-level runs,
rtl, power, IR, goals, faults and record) passed all 22 checks it ran, with
setup +0.483 ns, hold +0.085 ns and frozen 4 of 4 against release 3.0's
final DEF.

.. image:: ../doc/naivasha_ici_mbist_routed.png
   :width: 100%
