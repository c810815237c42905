Global route with no gcell over capacity
========================================

The layouts of 3d20dcb and of the root clock gate went from global route to
detailed routing with one gcell edge over its adjusted capacity. Both times
the router stopped its congestion rounds early with GRT-9010 ("exceed the
adjusted capacity by 1 tracks; all have free tracks"), although 100 rounds
were allowed.

First cause: one tie per SRAM pin
---------------------------------

On 3d20dcb the congestion report named a gcell in the decision SRAM's pin
row:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:_00366_ net:_00367_ net:net11686 net:net11688 net:net12398 net:net13133 net:u_pass_sequencer.dec_wdata\[38\]
       comment: capacity:6 usage:7 congestion:1
       bbox = (3117.6000, 633.6000) - (3124.8000, 640.8000) on Layer -

Each SRAM bit has five signal pins on its north edge, and three of them are
constant (``A_BM``, ``A_BIST_DIN``, ``A_BIST_BM``). Repair gave every
constant pin a tie of its own above the 10 um keep-out, so each of those
pins took a wire of its own down through the keep-out, as many as the
signals. The gcell straddles the SRAM's edge, so half of it lies under the
SRAM's obstruction, and it had six tracks for seven nets. Commit d578bd5
connects runs of up to eight adjacent constant pins of one value to one tie
above the keep-out (162 ties in all), so their wire runs along the pin row
and only one wire a run crosses the keep-out. The fanout limit of 8 holds.

Second cause: the rows above the pin rows
-----------------------------------------

With the shared ties the router again ended with one edge over, now
horizontal, 40 um above ring 2:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:19 usage:20 congestion:1
       bbox = (2361.6000, 662.4000) - (2368.8000, 669.6000) on Layer -

Its 20 nets were long horizontal wires of the read and write buses between
the rings and the engine, with both ends in the first rows above the
macros. The guides showed horizontal demand near capacity all along the
first 40 um above the halos, and the placed cell density there was 41% in
the first 15 um against 17 to 26% higher up. The interface registers of
every macro gather there, and the buses along the strip join them. Adding
``-routability_driven`` to global placement gave the same placement to the
bit. Commit d578bd5 puts a partial keep-out of 30 um at 30% density above
each macro's halo, which spreads those registers and their wires over more
rows. Global route then ended with no gcell over capacity, and the global
route stage now fails on any.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gcells over at global route
     - Setup WNS at global route, before repair (ns)
   * - 3d20dcb
     - 1 (decision SRAM pin row)
     - +0.494
   * - Shared ties
     - 1 (40 um above ring 2)
     - +0.482
   * - Shared ties and density cap (d578bd5)
     - 0
     - +0.762

The last row's layout then routed with 0 router markers and 0 antenna
faults. The release run in ``release.rst`` gives the figures of the
released layout.
