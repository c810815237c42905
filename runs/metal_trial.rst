Metal-only trial on release 1.1
===============================

The metal-only stage (``flow/metal_eco.tcl``) is what the first fix on the
spares will use. We tried it on scratch copies that no release takes, first
with a change that keeps the function: ``eco/metal_trial.tcl`` puts the two
spare inverters of cluster ``spare_c37`` in series ahead of the D pin of
``u_cancel_equalize.line[1][23]``, a register of the cancel-and-equalize
datapath in the pass engine, 7 um from the cluster. ``make metal-trial
THREADS=8`` read the routed release 1.1 database (``spares.odb``), applied
the change, destroyed the wires of the four nets whose pins changed, routed
them incrementally and wrote the DEF, netlist and GDS under
``build/naivasha_ici/metal_trial``. The stage took 43 s::

    Nets changed: _27122_, eco_trial_0, eco_trial_1, spare_c37_low1
    Routed: 0 router DRC markers, 0 antenna violations

The stage stops if any cell is added, removed, moved or resized, or if a
router DRC marker, an antenna violation or negative slack is left. Its first
run stopped on the spares' dont_touch, which the router will not rewire
(``Attempt to disconnect term A of dont_touch instance spare_c37_inv0``), so
the flag is now lifted for each edit and set again after it.

Sign-off of the trial
---------------------

``signoff/naivasha_ici_metal_trial.toml`` includes the locked limits, points
``[files]`` at the trial's DEF and GDS, and has ``[frozen]`` start on the
release 1.1 DEF with ``keep = ["base_layers", "logic", "pins", "outline"]``.
Each check ran with ``--only`` and an ``--out`` of its own. The checked
layout was built by the stage as it stood before its slack report was added.
``flow/metal_eco.tcl`` of commit aab8e4f, which adds that report, rebuilt it
with the same SHA-256 for the DEF and the GDS.

===========  ===========================  ========
Check        Items                        Verdict
===========  ===========================  ========
frozen       4 of 4                       pass
equiv        6 of 6                       pass
routing      6 of 6, 0 router violations  pass
antenna      1 of 1                       pass
drc          3 of 3, 0 violations         pass
lvs          10 of 10                     pass
timing       8 checks, 135 items          pass
===========  ===========================  ========

``frozen`` gave ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=5``: the router laid the four changed nets and
one neighbour again, and no cell or fill changed.

Setup and hold (ns), from the sign-off timing group on release 1.1 and on
the trial, and at the changed register from the stage's own extraction:

==========================================  ===========  =========
Figure                                      Release 1.1  Trial
==========================================  ===========  =========
Setup slack, worst over modes and corners   +0.8858      +0.8858
Hold slack, worst over modes and corners    +0.0638      +0.0638
Setup slack at ``line[1][23]`` D            +6.474       +6.391
Hold slack at ``line[1][23]`` D             +0.250       +0.283
==========================================  ===========  =========

The inverter pair adds about 80 ps to a path with 6.4 ns to spare and gives
the same amount to hold. Nothing of the trial is released: its outputs stay
in the build folder, and release 1.1's views come from the spares stage.

The metal-only stage checks the cells, their masters and places itself, and
sign-off frozen checks them again, both from the DEF.

Base layers in the GDS
----------------------

``make metal-trial`` now ends with a mask-by-mask compare of the trial's GDS
against release 1.1's (``scripts/base_layers.py``). The script flattens each
base layer of the top cell, SRAMs and standard cells included, and forms the
XOR of the two files in tiles of 250 um. The wiring layers are those that
the kit's stream map gives the router (Metal1 to TopMetal2, their vias and
every datatype of them); the text layer and the placement boundary, the map's
NAME and COMP rows, are left out as no masks. Every other layer in either
file is compared, and any difference fails the stage.

On the build of commit 6609fdc with the script added, where the release 1.1
GDS has the release's SHA-256 (2e25d82...) and the trial's DEF and GDS have
SHA-256 3efe2e8... and 3cdbbae..., the eight base layers were equal. They
are the Activ, GatPoly, Cont, pSD and NWell masks and three marker layers
that the cells and SRAMs carry (DigiBnd 16/0, SRAM 25/0, Recog.diode
99/31)::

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

With release 1.0's GDS as the start and release 1.1's as the end, the same
script fails, since the spares bring their own active, poly, contact, pSD
and NWell shapes. The first difference listed, at (4037.12, 759.93) um,
lies at ``spare_c57_buf8``, placed at (4037.28, 759.78)::

        1/0       12770872    12773008          3278      5852.727
        5/0        9996231     9999400          1950      5367.035
        6/0       19058475    19087404         22365       572.544
       14/0        2356758     2357048           252       214.487
       16/0         934788      934788             0         0.000
       25/0         898560      898560             0         0.000
       31/0        1975736     1975881           126       228.073
       99/31             2           2             0         0.000
    FAIL: 5 of 8 base layers differ

Each compare took about 5.5 minutes on four threads and 1 GB.

Second trial: a spare flop on a clock leaf
------------------------------------------

The first trial used gates alone. The second one clocks a spare flop, as a
fix that adds a register would, and follows the specification's Spare cells
on where its clock and reset come from. ``eco/metal_trial_flop.tcl`` makes
``spare_c43_dff0`` a copy of the pass sequencer's register
``u_pass_sequencer.fifo_tail``, 8 um away. The copy's clock pin joins the
register's own leaf, ``clknet_leaf_38__00401_``, which the spare list names
as cluster ``spare_c43``'s nearest leaf with a free load (6 loads, 19.9 um).
Its reset pin joins the register's reset net (6 loads) and its D pin the
register's D net (1 load), so each of the three nets ends with 7 loads at
most, under the Liberty fanout limit of 8. The copy's Q drives two of the
register's four loads (``_32765_/A`` and ``_32764_/A``); the register keeps
the XOR that forms its next state and its scan path. The change file stops
if the register is on another leaf, if any of the three nets already drives
8 loads, or if a moved pin is not a load of the register.

``make metal-trial THREADS=8 METAL_TRIAL_NAME=metal_trial_flop`` ran the
stage in about 5 minutes, GDS and base-layer compare included (files of
commit a19760d)::

    Nets changed: _31127_, clknet_leaf_38__00401_, eco_trial_flop_q, net7428, spare_c43_low0, u_pass_sequencer.fifo_tail
    Routed: 0 router DRC markers, 0 antenna violations
    PASS: 8 base layers equal

At the stage's own extraction, worst slack stayed at +0.603 ns setup and
+0.069 ns hold. At the copy's D pin setup slack is +9.711 ns and hold
+0.176 ns; at the moved loads +9.498 and +9.541 ns setup, +0.336 and +0.302
ns hold; through the clock pins of the leaf's other six sinks hold slack is
+0.149 ns or more.

``signoff/naivasha_ici_metal_trial_flop.toml`` is the trial's configuration:
the locked limits, ``[files]`` on the trial's DEF and GDS, and ``[frozen]``
start on the release 1.1 DEF. With ``keep = ["base_layers", "logic", "pins",
"outline"]``, as in the first trial, frozen failed on logic (3 of 4 items)::

    fail logic: 129 changes: spare_c43_dff0 (its cell or an input differs),
    u_pass_sequencer.g_fifo[0].entry_word[0] (its logic differs from
    u_pass_sequencer.g_fifo[0].u_gate_entry.u_cell.GCLK on), ... and 124 more

The logic item allows sizes, buffers, inverter pairs, cloned gates and
swapped pins, and counts a copied register as a change: the copy itself
and the 128 FIFO entry registers whose clock gate enables read the moved
loads. A fix that adds a register changes the logic by its nature, so the
configuration now keeps ``["base_layers", "placement", "pins", "outline"]``
and the function rests on equiv, which proves the trial's netlist equal to
the synthesized one. Each check ran with ``--only`` and an ``--out`` of its
own:

===========  ==============================  ========
Check        Items                           Verdict
===========  ==============================  ========
frozen       4 of 4                          pass
equiv        6 of 6                          pass
routing      6 of 6                          pass
antenna      1 of 1                          pass
drc          3 of 3, 0 violations            pass
lvs          10 of 10                        pass
timing       8 checks                        pass
===========  ==============================  ========

``frozen`` gave ``cells_added=0 cells_removed=0 cells_resized=0
cells_moved=0 nets_rerouted=7``. The timing group gave setup slack +0.88581
ns and hold slack +0.063825 ns, release 1.1's figures, over 23,539 timed
endpoints against release 1.1's 23,535.

What this trial shows for a flop fix: the clock and reset come from the
spare list's leaf and the register's reset net, within the fanout limit;
the router takes a rewired clock leaf without a DRC marker; and the
configuration of a fix that adds a register keeps placement, not logic, and
proves the function with equiv against the resynthesized netlist. The
equivalence here compares with ``scan_en`` at 0 only; the copy is off the
scan chains, so its stuck-at faults are reached only through the FIFO
entries' clock gates.
