Compact part: floorplan and placement
=====================================

The compact part (level ``naivasha_ici_compact``) takes the grade's RTL at
its freeze (696e393), its design description, synthesis and SDC, and places
the synthesized netlist in an outline of its own: the six SRAMs in two
facing rows of three on the same columns, with the logic band between them.
This record gives the floorplan, the runs that led to it, and the placement
that fixed the outline. Every figure comes from ``make compact-TARGET
THREADS=8`` on the working tree of 7902ff7 or of the runs named, with the
build folder ``build/naivasha_ici_compact``.

Same netlist as the grade
-------------------------

``make compact-same-netlist`` synthesizes the grade's sources in the compact
part's build folder and in the grade's own, and compares the two files:

.. code-block:: text

   25f89a1dd7aa527fde9e52ac0770fa2c4ca6b70a70fbc60b9cdeaae5bbabd33b  build/naivasha_ici_compact/synth/naivasha_ici.v
   25f89a1dd7aa527fde9e52ac0770fa2c4ca6b70a70fbc60b9cdeaae5bbabd33b  build/naivasha_ici_114/synth/naivasha_ici.v
   same-netlist: build/naivasha_ici_compact/synth/naivasha_ici.v equals build/naivasha_ici_114/synth/naivasha_ici.v

Given a copy of the netlist with one cell changed as its reference, the
target fails (``same-netlist: ... differs from /tmp/netlist_bad.v``).

Floorplan
---------

``flow/floorplan_compact.tcl`` computes the outline from the netlist and the
settings of ``flow/config_compact.mk``. Columns run west to east from the
core's west edge, each on the site grid: SRAM, 30 um narrow channel, SRAM,
85 um signal channel, SRAM. The core ends on the site grid at the third
column, and its height is the largest whole number of rows that keeps the
floorplan netlist (cells and macros, 3,502,210 um2) at 75% of the core or
more. The die adds the strip's margins of 10.08 and 11.34 um. The stage
stops on a utilization under 75% or a die over 4,770,000 um2.

.. code-block:: text

   cell area 3502210.3 um2, core 2469.12 x 1890.00 um (500 rows), utilization 75.05%
   die 2489.28 x 1912.68 um, 4761196 um2
   band 616.60 um between the halos, from 648.04 to 1264.64 um
   north signal channel 1619.12 to 1684.40 um between the halos
   south signal channel 1619.12 to 1684.40 um between the halos
   u_ring.u_ring0.u_macro           R0 at 10.08 1274.64
   u_ring.u_ring1.u_macro           R0 at 824.64 1274.64
   u_ring.u_ring2.u_macro           R0 at 1694.40 1274.64
   u_ring.u_ring3.u_macro           MX at 10.08 11.34
   u_pass_sequencer.u_dec.u_macro   MX at 824.64 11.34
   u_ring.u_ring4.u_macro           MX at 1694.40 11.34

One row more would give 74.90%. The narrow channels are 30.08 um and the
signal channels 85.28 um, both from the site grid. Each macro has a 10 um
hard halo on its sides and its pin edge, from its outer core edge; a 30%
density cap over the 30 um of rows along its pin edge; and each narrow
channel a hard keep-out from the core's edge to the halo line. Pins are
placed by query: the 68 ``si_*`` pins over the north signal channel between
its halos (1619.90 to 1684.22 um), the 44 ``so_*`` pins over the south
channel (1642.94 to 1684.22 um), and the 110 AHB, clock, reset and scan pins
on the west edge along the band (647.96 to 1264.52 um), read back from the
LEF view.

The grid is the strip's (``flow/pdn_compact.tcl``): Metal1 rails, Metal5
stripes over the logic and across the SRAMs' Metal4 supply pins, TopMetal1
straps at 75.6 um as the supply pins, no TopMetal2. The strap pair is
centred on the north row's signal gap, which the south row shares, so one
VDD and one VSS strap run through both signal channels and feed their rows.
``signoff/naivasha_ici_compact.sources.toml`` holds 293 feed points (165 on the 33 VDD straps, 128 on the 32 VSS straps) where an
assumed chip TopMetal2 grid of 400 um pitch crosses the straps, generated
from the compact part's routed DEF by ``make compact-power-sources``.

Runs to the fixed outline
-------------------------

Each run was judged at placement (slow corner, ideal clocks, scan flops,
clock gates, 5% OCV and uncertainty in) and at global route.

.. list-table::
   :header-rows: 1
   :widths: 30 12 18 40

   * - Layout
     - Placed WNS
     - Global route
     - Cause read, and the next change
   * - Channels open, feed-through cells moved to the north mouth
     - -0.74 ns
     - 24 gcells over, all in the north signal channel (x 1620 to 1692,
       y 1375 to 1483 um)
     - The picture showed the input writer's logic pulled two thirds of
       the way up the north channel by the ``si_*`` pins, and the worst
       paths ran from ``si_start`` to the writer's registers through a
       ``nor2_1`` driving 0.12 pF down the channel. A soft keep-out over
       both signal channels.
   * - Soft keep-out over the channels
     - -1.03 ns
     - 0 over
     - Global placement still put ``ring_full`` and three gates of the
       writer at 1,712 to 1,814 um in the channel, so the signal ran down
       and back up. The feed-through's ``and2`` also fed the writer from
       the mouth: a copy of such a gate at its other loads.
   * - Copy of the shared gate
     - -0.90 ns
     - not run
     - A hard keep-out over each signal channel from its halo line to a
       mouth of 10 rows at the core's edge, soft over the mouth.
   * - Hard keep-out, 10-row mouth
     - -0.83 ns
     - not run
     - Five endpoints, all ``si_start`` to the writer's registers, where a
       ``nor2_1`` still drove the 630 um down the channel. Setup repair in
       the place stage (``PLACE_SETUP_REPAIR``).
   * - Setup repair at placement
     - +0.86 ns
     - 1 gcell edge one track over on Metal3 (x 835, y 1188 um)
     - The band held its cells at 55 to 60% in every 36 um bin, near the
       target density of 0.55, against 45% on average. Target 0.50.
   * - Target density 0.50
     - +1.06 ns
     - 1 over on Metal3 (x 828, y 1210 um)
     - The same spot, where ring 0's buses pass the narrow channel's mouth
       under ring 0's east end and ring 1's west end; Metal3 34% used
       overall, and the router had free tracks there (GRT-9010).
       ``-routability_driven`` gave the same placement. Metal3 adjustment
       0.45.
   * - Metal3 0.45
     - +1.06 ns
     - 0 over
     - Routed with 0 markers, +0.295 / +0.094 ns. The first whole
       sign-off run passed every check but record; ``make
       compact-spare-clocks`` then failed: one gate in the mouth 162.9 um
       from its cluster, whose flops, ``buf_8`` and ``mux2`` had found no
       site in the mouth and were legalized 630 um away in the band. A
       mouth of 20 rows.
   * - 20-row mouth
     - +0.97 ns
     - 1 over on Metal3 (x 720, y 1174 um)
     - The same corner again. A density cap of 40% under both narrow
       channels' mouths gave 0 over but -0.66 ns placed and 92% in its
       tightest area; Metal3 at 0.40 gave 0 over and 83% there.
   * - Metal3 0.40 (the fixed outline)
     - +0.97 ns
     - 0 over, tightest area 83% of what detailed routing can fill
     - Routed with 0 markers.

The place stage moves the cells of the ``si_start`` to ``si_ready`` path,
port buffers included, found forward from the input and backward from the
output without passing a register, to the north channel's mouth midway
between the two pins (C1). A gate of the path that also feeds logic off the
path leaves a copy (``feed_copy_*``) at that logic; one ``and2`` did. The
spare stage anchors a cluster at the feed-through (``spare_c04`` at 1,645.7,
1,857.9 um). The place stage's setup repair rebuilt the path into the input
buffer, one ``a21oi_2`` (``remap11805``) and the output buffer; on the
routed layout each of the three lies within 30 um of every cell of
``spare_c04``, and hold repair has made the output cell a
``dlygate4sd3_1``. ``make compact-paths`` on the routed layout: 0.95 ns pin
to pin (0.72 ns in that delay cell), +0.30 ns of slack; the root gate's
``si_valid`` term +1.38 ns.

Placement
---------

The fixed outline's placement (``make compact-place``), slow corner, ideal
clocks; the hold figure is the SRAM inputs' before the tree, which the SRAM
clocks' lead then covers, as in the grade (-0.64 ns there):

.. code-block:: text

   worst slack max 0.97
   worst slack min -0.61
   tns max 0.00
   max_delay/setup group clk :: u_leakage_regen.sum_re[13]$_DFF_P_/D    8.13    7.17    0.97 (MET)
   max_delay/setup group hclk :: u_ahb_bridge.state[2]$_DFFE_PP0P_/D   19.84   12.21    7.63 (MET)
   max_delay/setup group asynchronous :: ...base_previous[4]$_DFFE_PP0P_/RESET_B  8.16  5.40  2.76 (MET)

The worst register path is the regenerator's carry-save tree, as in the
grade. The paths of ``make compact-paths`` on the placed DEF
(``CLOCK_TREE_BUILT=0``), beside the grade's placement on the same
command:

.. list-table::
   :header-rows: 1

   * - Path, slow corner
     - Compact part, placed
     - Grade (release 2.0 flow), placed
   * - ``si_valid`` to the root clock gate ``u_gate_compute``
     - +3.31 ns
     - +3.14 ns
   * - ``si_start`` to ``si_ready``
     - +1.05 ns
     - +0.71 ns
   * - Ring 0 read data to the merged read register
     - +6.87 ns
     - +5.58 ns
   * - Worst of clk
     - +0.97 ns
     - +0.28 ns

That is within 5% of 8.75 ns, and global route had no gcell over its
adjusted capacity, so the outline was fixed here.

.. image:: ../doc/naivasha_ici_compact_placement.png
   :width: 100%

The band and its cells, from ``make compact-layout-figures`` on the routed
layout and on release 2.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact part
     - Release 2.0
   * - Band (core width between the halo lines)
     - 2,469.12 x 616.60 um
     - 5,142.72 x 652.28 um (halo line to core top)
   * - Placed cells in the band
     - 680,917 um2, 44.7%
     - 692,152 um2, 20.6%
   * - Pins per edge (north, south, west)
     - 68, 44, 110
     - 68, 44, 110

Units, by the median x of their named registers on the routed layout
(``make compact-tcl SCRIPT=scripts/unit_positions.tcl``): AHB bridge 49,
reset synchronizers 21, register file 165, regenerator 664, sequencer 1,451,
slicer 1,518, cancel-and-equalize 1,606, input writer 1,669 and output stage
2,259 um. The regenerator thus stands west of the engine's middle, as it did
in release 2.0 (1,615 against 2,662 um for cancel-and-equalize there).

The interface registers do not all sit at their SRAM's pin edge in either
part. ``make compact-read-bus`` gives each SRAM's address and write data
registers' wire to its pins as a mean of 75 to 770 um (ring 1 75 um, ring 3
770 um), against 70 to 1,469 um in release 2.0; the SRAM paths have their
whole cycle, and the read is a two-cycle path, so placement puts them
between the pins and the logic they serve.

Trial: interface registers at the pin edges
-------------------------------------------

In release 1.2 the read data registers stand within 125 um of their SRAM's
pins, since its read is a one-cycle path, while its address and write data
registers average up to 1,431 um away (``make read-bus`` on release 1.2's
layout). The grade's two-cycle read let placement move the read registers
too. A scratch copy of the fixed outline's flow (f08f61e with its global
placement changed, not committed) moved every SRAM's 840 interface
registers, found as the release's clock report finds them, to their pins'
x at the middle of the pin-edge density cap, held them there and placed the
rest again. Every register then stood within 145 um of its pins (read
registers within 117 um), and placed WNS stayed +0.97 ns, but global route
ended with one gcell edge one track over at x 907, y 1,202 um under ring 1's
west end, and its tightest area at 87% of what detailed routing can fill
against 83%. The release keeps the placer's choice, and the README lists
this as an open item.

Floorplan check
---------------

``make compact-check-floorplan`` (``scripts/check_floorplan_compact.tcl``)
holds the placed DEF to the settings and targets: the rows' order,
orientations, core edges and shared columns, each macro's signal pins on
the edge facing the band, the channel widths, the hard keep-outs over the
narrow channels, the halos and the density caps on each pin edge, the pins'
edges and spans, a VDD and a VSS strap in the signal channels, nothing on
TopMetal2, the feed-through's cells in the north mouth within 150 um of both
pins, the utilization (at least 75%, and under it with one row more), the
die and the nine scan chains. On the fixed outline every item passed:

.. code-block:: text

   pass  utilization 75.05% of 35850 cells (3502210 um2) in a core of 2469.12 x 1890.00 um, at least 75%
   pass  height in whole rows, rounded down: one row more gives 74.90%
   pass  die 2489.28 x 1912.68 um, 4761196 um2, at most 4770000
   pass  the signal channels of both rows lie in the same gap
   note  pins per edge: 68 north, 44 south, 110 west, 0 east
   pass  VDD: 1 TopMetal1 strap(s) in the signal channels between the halos, feeding both channels' rows
   pass  si_start to si_ready: 3 cells in the north channel's mouth, within 150.0 um of both pins; elsewhere:
   check_floorplan_compact: all passed

On a copy of the placed DEF with ``u_ring1`` turned from N to FS (MX), it
failed:

.. code-block:: text

   FAIL  u_ring.u_ring1.u_macro MX at 824.64 1274.64, on the north edge, pins facing south
   FAIL  u_ring.u_ring1.u_macro: signal pins on the edge facing the band (352 on the far half)
   FAIL  pin-band density cap along u_ring.u_ring1.u_macro's pin edge
   check_floorplan_compact: 3 failed

``make compact-power-sources-check`` compares the committed feed points with
those of the routed DEF; given the grade's routed DEF (``FINAL=
build/naivasha_ici_114/final``), it failed.
