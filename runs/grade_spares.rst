Spare cells in the grade's flow
===============================

Release 1.1 added its spares to a finished layout. In the grade they are part
of the flow: ``flow/place_spares.tcl`` runs after the place stage and before
the clock tree, so the tree, the router and sign-off all see them. The runs
below are builds of 58bebd5 at eight threads (``make grade-gds``), from the
grade's frozen RTL (696e393).

The spare stage
---------------

The stage lays release 1.1's grid over the placed logic: tiles whose half
diagonal is at most 140 um, a cluster at the centre of each tile that holds
logic, and four clusters anchored at the AHB bridge, the register file, the
input writer and the output stage. Each cluster is release 1.1's 14 cells
(two ``sg13g2_dfrbpq_1``, NAND2, NOR2, two inverters, AOI21, OAI21, MUX2,
XOR2, ``buf_8`` and three ``tielo``). Every cell of the placed design is
LOCKED while the clusters are legalized into free sites of the placed rows::

    Grid: 21 x 4 tiles of 220.1 x 168.2 um over the logic (13.0..4635.0, 625.6..1298.4 um), 54 hold logic
    Clusters: 58 of 14 cells each, 812 spare cells, 3 ties each
    Spare flop clocks on _00401_, the clock of u_gate_compute.u_cell
    Placed cells moved 0
    Reach: 34450 logic cells, the farthest 141.6 um from a cluster, 0 beyond 150 um

Legalization moved the spares by 46.9 um at most. Utilization went from
54.5% to 54.7%, and the placed slack did not move (setup +0.282 ns, hold
-0.640 ns with ideal clocks, as before the spares).

The first version of the stage took every cell where placement had left it,
and gave 51 clusters over x = 13 to 3,517 um. On the routed layout the new
spare clock check then found four clock gates beyond 150 um of any cluster:
``u_ring.g_macro[0].u_gate_sram`` (294 um), ``g_macro[3]`` (387 um),
``g_macro[4]`` (1,198 um) and ``u_ring.u_gate_east`` (799 um). The tree stage
moves every gate to the middle of its loads, which for the ring's gates is at
their SRAMs. The stage now counts a clock gate at that point, the grid
reaches x = 4,635 um, and the routed layout has every logic cell within
140.2 um of a cluster's centre.

Nothing after the stage may merge, buffer or remove a spare. The spares and
their tie nets are ``dont_touch``, and ``flow/spare_guard.tcl`` runs the
tree, global route, detailed route, ECO and final stages and then counts
each cluster's cells, each tie net's loads and each spare flop's clock gate.
All five stages reported the same::

    final: 58 clusters, 812 cells, 1276 tie loads, 116 spare flops on the clock of u_gate_compute.u_cell, 0 findings

The count seen to fail
~~~~~~~~~~~~~~~~~~~~~~

We moved the stage ahead of the place stage in a scratch copy (the spare
stage on the stitched database, the place stage on its result and under the
count). It failed three ways in turn:

#. The place stage's constant-net pass stopped on the spare inverters, whose
   outputs are open (a call on a missing net).
#. With the pass in the copy taught to skip open outputs, the layout tool
   refused to disconnect ``spare_c00_dff0/RESET_B`` because the cell is
   ``dont_touch``.
#. With ``dont_touch`` also taken off in the copy, the pass joined every tied
   spare pin to its one ``constant_0`` net and deleted the ties, and the
   count stopped the flow::

       place: 58 clusters, 638 cells, 0 tie loads, 116 spare flops on the clock of u_gate_compute.u_cell, 508 findings
       FAIL: spare_c00_tie0 (sg13g2_tielo) is missing
       FAIL: tie net spare_c00_low0 is missing

   The 508 findings are the 174 ties, their 174 nets (three each) and 160
   repair buffers with spare names that are not in the stage's listing.

Clocks of the spare flops
-------------------------

A spare flop helps a fix only under the gate of the register it replaces,
which for most registers is the root gate's clock ``clk_active``. We weighed
two ways to give every cluster such a clock within 150 um:

A. The spare flops' clock pins join ``clk_active`` before the tree. They stop
   with the engine in idle, the tree balances them, and a fix that uses one
   needs no clock wire.
B. The spare flops' clock pins stay tied low, as in release 1.x, and the tree
   keeps a ``clk_active`` leaf with a free load within 150 um of each cluster.
   A fix then joins the flop to that leaf in metal, unbalanced.

We chose A. The three layouts below were built and routed from the same
placement, two of them as scratch builds of 58bebd5 with the spare flops'
clock pins tied low. One of those is B as we could build it: after the tree,
a scratch step put a copy of the nearest ``clk_active`` leaf driver, with no
load, at the centre of each cluster that had no free ``clk_active`` leaf
within 150 um, driven from the same net as that leaf. It added 34 such
drivers (``sg13g2_buf_1``), and every cluster then had a ``clk_active``
driver with free loads within 150 um. The tree builder did not balance them,
since they came after it. Both scratch builds had one gcell over the
adjusted capacity at global route, which the scratch copies let through to
routing, where the router left no marker. Power is ``make grade-power``
(typical corner, standard cells, symbol window), and skew is ``make
grade-clock-report`` over the 225 flops directly under the root gate, spares
left out.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - A (58bebd5)
     - Clocks tied low, no added leaves
     - B, 34 leaves added
   * - Clock tree buffers (area)
     - 1,250 (20,915 um2)
     - 1,127 (18,081 um2)
     - 1,161 (18,327 um2)
   * - Routed clock wire
     - 195.5 mm
     - 174.8 mm
     - 182.0 mm
   * - Power at full load
     - 11.007 mW
     - 10.479 mW
     - 10.533 mW
   * - Power at partial load
     - 2.159 mW
     - 2.104 mW
     - 2.125 mW
   * - Power in idle
     - 0.479 mW
     - 0.543 mW
     - 0.546 mW
   * - Skew under the root gate, slow / fast
     - 0.084 / 0.029 ns
     - 0.037 / 0.034 ns
     - 0.183 / 0.070 ns
   * - Routed slack, setup slow / hold fast
     - +0.306 / +0.088 ns
     - +0.259 / +0.063 ns
     - +0.292 / +0.063 ns
   * - Clusters with a ``clk_active`` clock within 150 um
     - 58, their own flops
     - 24, a free leaf
     - 58, a free leaf or an added driver

A costs 0.53 mW at full load (5%), 0.06 mW at partial load and nothing in
idle, with 123 clock buffers and 20.7 mm of clock wire. Idle came out
0.06 mW lower with A, which is the trees' difference, not the spares. B
costs 0.05 mW at full load, 34 buffers and 7.2 mm of clock wire, but its
drivers, added after the tree, loaded the nets they hang on and raised the
skew under the root gate to 0.183 ns at the slow corner. A tree built with
those drivers in it would balance them, which our flow has no way to ask
for. With B, a fix would also still have to join the spare flop to a driver
up to 150 um away and time its clock. We took A because a fix under the root
gate then needs nothing in the clock, because it costs nothing in idle and
keeps the skew low, and because all three power ratios stay far inside
their limits. The sign-off run gave the same picture: power_mw 15.507
against 14.713 mW recorded without spares.

The spare clock check
~~~~~~~~~~~~~~~~~~~~~

``make grade-spare-clocks`` reads the routed DEF and lists, for every
cluster, the leaf that clocks its spare flops with its driver, its gate, its
loads and the Manhattan distance from the cluster's centre, and the nearest
``clk_active`` leaf with a free load. A cluster passes if its flops hang on a
leaf of ``u_gate_compute.u_cell`` or such a free leaf lies within 150 um.
The check also measures every logic cell's distance to a cluster. On the
grade all 58 pass by their own flops (leaf drivers 6 to 280 um from the
cluster's centre, one to eight loads on a leaf), and the reach is 140.2 um.
On release 1.1's layout, with the same gate named, it fails::

    make spare-clocks CHECK_DEF=build/naivasha_ici/spares/naivasha_ici.def SPARE_CLOCK_GATE=u_gate_compute.u_cell
    FAIL: spare_c00 has no clock of u_gate_compute.u_cell within 150.0 um
    ...
    FAIL: spare_c62 has no clock of u_gate_compute.u_cell within 150.0 um

There, 41 of the 63 clusters have no ``clk_active`` leaf with a free load
within 150 um, against the 17 that had no leaf of any clock.

Unused spares in the other checks
---------------------------------

The grade's unused spare flops are clocked, held in reset by their own tie,
and drive nothing. The scan check, the x-check, the clock report and the
power check's count of unclocked flops leave them out by name, as for
release 1.x (116 left out in each). The power figures include them. The
clock gate rules run on the RTL, which has no spares.
