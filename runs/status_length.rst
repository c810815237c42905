Release 1.2: STATUS.LENGTH in metal only
=========================================

Release 1.2 adds ``STATUS.LENGTH`` and moves ``ID`` to version 2. The
function is given by ``eco/release_1_2/30_status_length.patch``, and the
layout change by ``eco/release_1_2/status_length.tcl``, a change file that
``flow/metal_eco.tcl`` runs on release 1.1's routed database as make rebuilds
it (``make release-1-2``). The target took 4 min 21 s at eight threads on
this machine, GDS and mask compare included, and it rewires spare cells
only.

Cells used
----------

Fifteen spare cells from five clusters were used. Every other input of a
used cell stays on its cluster's tie net, which gives the mux's 0 input
its value.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Cell
     - Kind
     - Use
   * - ``spare_c36_mux2``
     - mux2
     - ``ev_length``: ``framing_pulse`` when ``symbol_carriers[0]`` is 0,
       beside the writer's registers
   * - ``spare_c36_buf8``
     - buf_8
     - drives ``ev_length`` towards the register file
   * - ``spare_c25_buf8``
     - buf_8
     - repeater halfway along the 1.27 mm from the writer
   * - ``spare_c16_nor2``
     - nor2
     - ``write & is_status``
   * - ``spare_c16_nand2``
     - nand2
     - the clear, inverted: ``~(write & is_status & wdata[2])``
   * - ``spare_c16_aoi21``, ``spare_c16_inv0``
     - a21oi, inv
     - next state: ``ev_length | length & ~clear``
   * - ``spare_c16_dff0``
     - dfrbpq_1
     - ``u_regfile.length``, on ``clknet_leaf_33__00401_`` (the leaf of
       ``u_regfile.framing``, behind ``u_gate_compute``) and compute reset
       net ``net7333``; not scanned
   * - ``spare_c00_nor2``
     - nor2
     - ``is_status``
   * - ``spare_c00_aoi21``, ``spare_c00_inv0``
     - a21oi, inv
     - read data bit 2, ``old | is_status & length``
   * - ``spare_c13_nor2``
     - nor2
     - ``is_id``
   * - ``spare_c13_mux2``
     - mux2
     - read data bit 4, 0 when ``is_id``
   * - ``spare_c13_aoi21``, ``spare_c13_inv0``
     - a21oi, inv
     - read data bit 5, ``old | is_id``

The terms come from the nets that synthesis made for the framing flag and
the read data. The low four bits of the word decode (``_02289_``, word 2, and
``_02317_``, word 0) and the upper two (``net10530``) build ``is_status`` and
``is_id``. ``net2253``, the inverted ``valid & hold_write & word[5:4] == 0``
that the framing clear also uses, gives the write strobe. The change file
checks the cell that drives each of these nets, the leaf's gate and the
reset net before it changes anything, and it stopped as it should on a copy
that named a register bank's leaf (``clock leaf clknet_leaf_9__00398_ is
behind u_regfile.bank[3].u_gate.u_cell, not behind u_gate_compute``).

Nets
----

34 nets were rerouted, as the frozen check counts them: the 15 new nets, the
seven tie nets that lost a pin, the three read data nets that now end at a
spare, and nine nets of the logic that gained a load (``framing_pulse``,
``symbol_carriers[0]``, the four decode nets, ``hold_wdata[2]``, the reset
net and the clock leaf). The reset net and ``net10530`` now drive 8 loads,
the Liberty limit, and the clock leaf 7. The stage also took out the 1,232
nets that held no pin, port or wire, so the DEF has 41,588 nets against
42,805 in release 1.1, and the netlist no longer declares them. The router
ended with 0 DRC markers and 0 antenna violations. Sign-off's routing and
antenna checks passed on the result (6 of 6 and 1 of 1), as did its drc (3
of 3) and lvs (10 of 10).

Timing
------

Worst slack over the block did not move, from the stage's report with
parasitics extracted before and after the change:

.. code-block:: text

   Before
   corner  setup WNS  setup TNS   hold WNS   hold TNS
   slow        0.603      0.000      0.201      0.000
   fast        1.310      0.000      0.069      0.000
   After
   slow        0.603      0.000      0.203      0.000
   fast        1.310      0.000      0.069      0.000

The new paths, from the same extraction (ns):

.. list-table::
   :header-rows: 1
   :widths: 46 13 13 14 14

   * - Path
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``framing_pulse`` to ``spare_c16_dff0/D`` (the event wire)
     - 8.892
     - 1.201
     - 9.888
     - 0.482
   * - ``symbol_carriers[0]`` to ``spare_c16_dff0/D``
     - 8.978
     - 1.056
     - 9.915
     - 0.427
   * - ``spare_c16_dff0`` to ``read_data[2]/D``
     - 9.226
     - 0.652
     - 10.034
     - 0.246
   * - ``framing_pulse`` to ``u_regfile.framing/D``, for comparison
     - 8.496
     - 1.533
     - 9.738
     - 0.598

The worst setup path into the new register comes from ``hold_word``, as for
the framing flag, and is bounded by the crossing's maximum delay. At the
changed read data registers, before and after (worst corner):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Endpoint
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``read_data[2]/D``
     - 6.597
     - 6.202
     - 0.264
     - 0.246
   * - ``read_data[4]/D``
     - 6.264
     - 5.934
     - 0.318
     - 0.436
   * - ``read_data[5]/D``
     - 6.147
     - 5.930
     - 0.283
     - 0.355

No hold repair was needed, so no spare went to delay cells. The stage's
incremental global route found two antenna violations on the changed nets
and mended both with jumpers, the router's own layer changes
(``Found 2 antenna violations``, ``Inserted 2 jumpers for 2 nets``). After
detailed routing the antenna check found none, with no diode added.

Base layers
-----------

``scripts/base_layers.py``, the last step of ``make release-1-2``, compared
the GDS with release 1.1's, layer by layer:

.. code-block:: text

      layer  shapes start  shapes end  XOR polygons  XOR area um2
       1/0       12773008    12773008             0         0.000
       5/0        9999400     9999400             0         0.000
       6/0       19087404    19087404             0         0.000
      14/0        2357048     2357048             0         0.000
      16/0         934788      934788             0         0.000
      25/0         898560      898560             0         0.000
      31/0        1975881     1975881             0         0.000
      99/31             2           2             0         0.000
   PASS: 8 base layers equal

Sign-off's frozen check, which compares the DEF with release 1.1's, kept
ports, pins, pin order, outline and base layers (``cells_added=0
cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=34``).

Views
-----

Of the views, the LEF, both SDC files and the chain description are byte
for byte release 1.1's (``runs/release_1_1_manifest.txt``). The GDS, the
netlist, the three Liberty models, the three SPEF files and the spare list
differ.

Checks that see the used spare
------------------------------

The clock report, the x-check and the power check now judge
``spare_c16_dff0`` and leave out the 125 unused spare flops, and the scan
check still leaves out all 126. On the release 1.2 layout the clock report
put the flop with the other 222 sinks behind ``u_gate_compute``, the three
x-check runs clocked 5,025 flops in the sweep, the power check judged 5,025
flops for a clock, and the shift simulation passed on the nine chains. Each
of the first three was run once more on a copy of the layout and netlist in
which the flop's clock pin was moved to its cluster's tie net, and each
failed:

.. code-block:: text

   clock report  FAIL: 1 clock pins trace to no clock port, such as spare_c16_dff0
   x-check       XCHECK FAIL: 1 flops saw no rising clock edge in the sweep, such as spare_c16_dff0
   power         FAIL: 1 of 5025 flops have no clock at their clock pin, such as spare_c16_dff0

The clock report and the power check read that copy with the parasitics of
the real layout, since the extraction stops on a net whose pins no longer
match its wires.
