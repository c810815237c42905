The kit's extra DRC rules
=========================

The sign-off configuration sets ``[decks] extra_rules = false``, as the
command's release does above 10,000 cells, so the sign-off DRC runs only
the kit's main rules. To run the extra rules once, the command's drc ran
from a copy of the configuration without that setting
(``signoff run ... --only drc`` with an output folder of its own). We also ran
the kit's own DRC runner on the released GDS.

Layout of 3d20dcb
-----------------

The command's drc with the extra rules took 11,993 s (3 h 20 min) and at
most 4.0 GB, and ended with an error on one part. The command ran the main
rules in three tiled sessions and split the extra rules into six flat
sessions of one thread each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Session
     - Rules
     - Time (s)
     - Markers
   * - Main rules, back end
     - every back-end table
     - 680
     - 0
   * - Main rules, front end
     - active, contact, poly, latch-up, implant and oxide tables
     - 783
     - 0
   * - Main rules, wells
     - NWell and buried layer
     - 612
     - 0
   * - Extra, parts 1 to 3
     - latch-up distance rules (LU), one each
     - 1,085, 1,339, 1,122
     - 0
   * - Extra, part 4
     - LU.c and LU.c1
     - 10,739
     - 0
   * - Extra, part 5
     - 88 metal, via, fill and slot rules
     - 820
     - 0
   * - Extra, part 0
     - 179 front-end rules (seal ring, pSD, contact bars, NWell, npn,
       pad, resistor, MIM, gate, thick oxide and others)
     - stopped at 10,800
     - not known

The command stopped part 0 at its time-out ("klayout had not finished after
180 minutes"), so that check ended as ERROR. Every session that finished
found no marker.

Released layout (712ac67)
-------------------------

The command's drc with the extra rules ran once more on the GDS of the
working build, whose SHA-256 (b574897...) is the one in the release's
manifest, so it is the released layout. It passed in 11,289 s (3 h 8 min),
with no marker in any session:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11289 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Markers
   * - Main rules: back end, front end, wells
     - 664, 694, 696
     - 0
   * - Extra, parts 1 to 3 (LU)
     - 997, 1,318, 1,291
     - 0
   * - Extra, part 4 (LU.c, LU.c1)
     - 10,101
     - 0
   * - Extra, part 5 (88 metal, via, fill and slot rules)
     - 941
     - 0
   * - Extra, part 0 (179 front-end rules)
     - 9,356
     - 0

Part 0 finished here within the command's time-out of 180 minutes, where
on 3d20dcb it did not. Parts 0 and 4 each run on one thread and took 2.6
and 2.8 hours, so the machine's other load decides whether part 0 finishes
in time.

We also ran the kit's own runner (``run_drc.py``, deep mode, eight parts,
no density) on the released GDS. Every main-rule table and the angle table
ended with no marker. The off-grid table marked 1,024 Metal1 pin shapes,
all inside the kit's SRAM layout (``RM_IHPSG13_1P_2048x64_c2_bm_bist``, for
example at (687.481, 34.2) in the cell), which the sign-off checks as a
black box. They are the kit's own shapes and are left as they are. Its
extra-rule deck had reported no rule after 1 h 40 min in deep mode and was
stopped, since the command's run above covers the same rules.

No marker needed a fix.

Release 1.1's layout (be7c5ee)
------------------------------

The command's drc with the extra rules ran once more, on the GDS of release
1.1. A clean checkout of be7c5ee ran ``make spares-gds THREADS=8`` on a
replaced machine, and its GDS had the SHA-256 of release 1.1's manifest
(2e25d82...). The configuration was a copy of
``signoff/naivasha_ici_1_1.toml`` whose shared settings leave out ``[decks]
extra_rules = false``, run with ``--only drc`` and an output folder of its
own. It passed in 10,749 s (3 h), with no marker in any session:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 10749 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Markers
   * - Main rules: back end, front end, wells
     - 584, 652, 660
     - 0
   * - Extra, parts 1 to 3 (LU)
     - 926, 1,295, 1,268
     - 0
   * - Extra, part 4 (LU.c, LU.c1)
     - 9,755
     - 0
   * - Extra, part 5 (metal, via, fill and slot rules)
     - 909
     - 0
   * - Extra, part 0 (front-end rules)
     - 9,283
     - 0

So the spare clusters, their tie nets and the fill put back around them
break none of the kit's extra rules either. Parts 0 and 4 again took most of
the 180 minutes that the command allows; the run shared the machine with
the second metal-only trial's checks and a release rebuild.

Release 1.2's layout (a69d4c0)
------------------------------

The extra rules ran once on the GDS of release 1.2, from a working build
whose GDS has the SHA-256 that the clean release run of a69d4c0 then gave
(dd28b4f...). The configuration was a copy of
``signoff/naivasha_ici_1_2.toml`` whose shared settings leave out ``[decks]
extra_rules = false``, with ``patience = 2`` because the run shared the
machine with the release runs and parts 0 and 4 had taken most of the 180
minutes before. It ran with ``--only drc`` and an output folder of its own,
and passed in 11,326 s (3 h 9 min), with no marker in any session:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11326 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Markers
   * - Main rules: back end, front end, wells
     - 689, 608, 630
     - 0
   * - Extra, parts 1 to 3 (LU)
     - 1,165, 1,540, 1,431
     - 0
   * - Extra, part 4 (LU.c, LU.c1)
     - 10,029
     - 0
   * - Extra, part 5 (metal, via, fill and slot rules)
     - 1,022
     - 0
   * - Extra, part 0 (front-end rules)
     - 9,451
     - 0

So the rewired spares, the event wire and its jumpers break none of the
kit's extra rules either.

Release 2.0
-----------

The grade's GDS of the release run (SHA-256 0854114..., as in
``runs/release_2_0_manifest.txt``) went through the same extra rules: the
command's drc from a scratch copy of ``signoff/naivasha_ici_114.toml`` and
its common settings without ``extra_rules = false``, with ``patience = 2``,
``--only drc`` and an output folder of its own. It passed 3 of 3 in 4,319 s
(72 minutes on this machine, with the other runs of the day beside it), with
862 rules run and no marker in any of the nine sessions.

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Markers
   * - Main rules: back end, front end, wells
     - 229, 241, 267
     - 0
   * - Extra, parts 1 to 3 (LU)
     - 354, 413, 422
     - 0
   * - Extra, part 4 (LU.c, LU.c1)
     - 3,856
     - 0
   * - Extra, part 5 (metal, via, fill and slot rules)
     - 298
     - 0
   * - Extra, part 0 (front-end rules)
     - 3,395
     - 0

So the spares, their ties and the longer clock tree break none of the kit's
extra rules.

Release 3.0's layout (b210c85)
------------------------------

The extra rules ran once on release 3.0's GDS, rebuilt by ``make
compact-gds`` in the working checkout; its SHA-256 (2b0f2429...) is the one
in ``runs/release_3_0_manifest.txt``. ``make compact-extra-drc`` runs the
command's drc with ``signoff/naivasha_ici_compact_extra_drc.toml``, which
sets ``extra_rules = true`` and, from fd4cfb2 on, ``patience = 2``; this run
started before that setting and had the plain time-outs. It passed in
4,840 s, with no marker in any session:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4840 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Markers
   * - Main rules: back end, front end, wells
     - 525, 487, 313
     - 0
   * - Extra, parts 1 to 3 (LU)
     - 484, 1,001, 960
     - 0
   * - Extra, part 4 (LU.c, LU.c1)
     - 1,986
     - 0
   * - Extra, part 5 (metal, via, fill and slot rules)
     - 605
     - 0
   * - Extra, part 0 (front-end rules)
     - 3,822
     - 0

The compact outline, its two macro rows and its grid thus break none of the
kit's extra rules.

Release 4.0's layout
--------------------

The extra rules ran once on release 4.0's GDS, from the working build whose
SHA-256 (b9331e89...) is the one in ``runs/release_4_0_manifest.txt``, with
``make mbist-extra-drc`` (``signoff/naivasha_ici_mbist_extra_drc.toml``,
``extra_rules = true`` and ``patience = 2``). It passed in 5,708 s, with no
marker in any session, on a machine shared with sign-off runs:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5708 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist (the kit's)
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Session
     - Time (s)
     - Markers
   * - Main rules: back end, front end, wells
     - 439, 434, 345
     - 0
   * - Extra, parts 1 to 3 (LU)
     - 581, 1,156, 1,466
     - 0
   * - Extra, part 4 (LU.c, LU.c1)
     - 2,539
     - 0
   * - Extra, part 5 (metal, via, fill and slot rules)
     - 1,182
     - 0
   * - Extra, part 0 (front-end rules)
     - 4,561
     - 0

So the memory BIST's cells in release 3.0's rows break none of the kit's
extra rules either.

Metal fill and density
----------------------

The block's GDS holds no fill, and the density rules were not run. Both
belong to the chip, as the integration notes say.
