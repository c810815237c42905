Spare cells on release 1.0 (release 1.1 ECO)
============================================

``make spares-gds THREADS=8`` reads release 1.0's final database, as the
unchanged 1.0 stages rebuild it (its GDS has the SHA-256 of the release 1.0
manifest, ``b574897...``), and runs ``flow/spares.tcl``. The whole stage,
extraction and the incremental route included, took 45 s on 8 threads.

What the stage did
------------------

The units' logic (33,754 cells made by synthesis) spans 11.0 to 5,025.4 um in
x and 659.6 to 1,298.4 um in y. The grid came out as 28 x 3 tiles of 179.1 x
212.9 um, 61 of which hold logic. The four anchors (AHB bridge, register
file, input writer, output stage) covered two tiles whole, so 59 tile
clusters and 4 anchor clusters were placed::

    Grid: 28 x 3 tiles of 179.1 x 212.9 um over the logic (11.0..5025.4, 659.6..1298.4 um), 61 hold logic
    Clusters: 63 of 14 cells each, 882 spare cells
    Fill cells removed 5840, cells of release 1.0 moved 0
    Reach: 33754 logic cells, the farthest 141.1 um from a cluster, 0 beyond 150 um
    Routed: 0 router DRC markers, 0 antenna violations

The anchors landed at (919, 1030) for the AHB bridge, (1192, 1072) for the
register file, (2447, 781) for the input writer and (2904, 1144) for the
output stage. No hold repair was needed, so the stage added no cell beyond
the spares and the fill put back in the windows.

Before and after, from the stage's own extraction (ns):

======  ===============  ===============  ==============  ==============
Corner  Setup WNS (1.0)  Setup WNS (1.1)  Hold WNS (1.0)  Hold WNS (1.1)
======  ===============  ===============  ==============  ==============
slow    0.603            0.603            0.195           0.201
fast    1.310            1.310            0.069           0.069
======  ===============  ===============  ==============  ==============

The sign-off command's timing group on the release 1.1 layout (``--only
timing``, its own ``--out``) gave setup +0.8858 ns and hold +0.0638 ns, against
+0.8859 and +0.0642 ns in the release 1.0 run. Its equiv check proved the
release 1.1 netlist equal to the synthesized one (78 outputs, 5,033
registers, 1,728 macro inputs), and frozen passed ports, pins, pin order,
outline, placement, clock tree and logic against release 1.0's final DEF,
with ``cells_added=882 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=297``.

Misses on the way
-----------------

- The first extraction stopped on a name clash. The tie nets had the names of
  their tie cells (``spare_c00_tie0``), which Yosys refuses in the sign-off
  netlist: ``Cannot add cell `\spare_c00_tie0' because a signal with the same
  name was already created``. The nets are now ``spare_cNN_low0`` to
  ``low2``.
- With the grid laid out for the full 150 um, legalization moved two
  clusters far enough that two logic cells ended 150.4 um away, and the reach
  check stopped the stage. The grid is now laid out for 140 um.
- The first ``[frozen]`` table also excepted the fill (``FILLER_*``,
  ``ECO_FILL_*``). The check counts no fill cells and failed the unused
  patterns (``2 frozen.except names that match no change``), so only
  ``spare_*`` is excepted.
- Run on its own output, the stage stops before it writes anything:
  ``spare_c00_dff0: the database already holds spare cells``.

Not checked here: the spares' own function (they are tied and unobservable
until a fix uses them) and any spare-to-spare timing, which a fix must time
when it uses them.
