Release 2.0 run
===============

Release 2.0 is the 114.29 MHz grade with its spares, views and own checks,
judged at the release bars. The run below is a clean clone of commit 94d0cda
with an empty build folder, on eight threads, on one machine.

make grade-signoff
------------------

``make grade-signoff THREADS=8`` synthesized the grade's frozen RTL, ran the
layout stages with the spare stage ahead of the tree (every later stage
counted 58 clusters, 812 cells, 1,276 tie loads and 116 spare flops on
``clk_active``, 0 findings), streamed the GDS, drew the routed picture,
wrote the 13 views and read them back, and built release 1.2's layout,
whose final DEF the frozen check reads. It then ran ``signoff run
signoff/naivasha_ici_114.toml --release`` and every own check of the grade.
The whole target took 24 minutes 22 seconds and exited 0.

The sign-off command ended::

    PASS  frozen       4 of 4 items passed, 258 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS naivasha_ici_114: 30 passed; not applicable: lock, rebuilt, levels, faults

Its report has ``"verdict": "PASS"`` and ``"release": true``. The lock check
had nothing to compare beside the clean clone. It passed 3 of 3 in the
working checkout (``--only lock``, its own ``--out``), where the lock
comparison also reported 0 of 41 locked files missing or changed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release run
   * - Setup slack, both modes, all corners
     - +0.563 ns
   * - Hold slack
     - +0.084 ns (fast corner)
   * - Cell area, placed cells
     - 693,500 um2, 42,406
   * - Wire length
     - 3,074,125 um
   * - Workload power (sign-off, whole test, with SRAMs)
     - 15.507 mW
   * - IR drop
     - 0.044%
   * - RTL compare points on random cycles
     - 76 of 16,959
   * - Mutants
     - 28 of 30, 18 of 20

These are the figures that the record run of the same layout wrote into
``runs/signoff.csv`` (91f52b1), to the last digit.

The own checks, in the order the target runs them:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``power``
     - full 11.007 mW, partial 2.159 mW (19.6%), idle 0.479 mW (4.4%),
       idle energy 4.20 pJ a cycle, 0 unknown nets, 0 flops without a clock
       (116 unused spares left out of that count)
   * - ``scan-sim``
     - 9 chains, 5,048 flops, 0 wrong or unknown bits, SCAN PASS
   * - ``xcheck``
     - XCHECK PASS with each reset first and both, 5,048 flops clocked
   * - ``clock-report``
     - SRAM clock lead 0.941 to 1.131 ns at the slow corner
   * - ``gate-rules``
     - all eleven runs pass with the gate checker bound
   * - ``proofs``
     - access rule proved and its four controls fail as expected, mutant
       proofs and the quiet-reset proofs all as expected
   * - ``random-start``
     - seeds 7, 49 and 53 pass, with every asynchronous reset acting on its
       level from time zero
   * - ``spare-clocks``
     - 58 of 58 clusters with their flops on a leaf of
       ``u_gate_compute.u_cell``, every logic cell within 140.2 um of a
       cluster
   * - ``release-manifest``
     - every one of the 13 views ``same`` as in
       ``runs/release_2_0_manifest.txt``

``runs/excerpts/release_2_0_signoff.txt`` and ``release_2_0_checks.txt``
hold the report lines.

make signoff in the same checkout
---------------------------------

Then ``make signoff THREADS=8`` ran in the same checkout. It rebuilt
release 1.0's database, release 1.1's spares and release 1.2's metal-only
change (the mask compare found the eight base layers equal), wrote release
1.2's views, ran ``signoff run signoff/naivasha_ici_1_2.toml --release`` and
the own checks. It took 21 minutes 22 seconds and exited 0::

    PASS  frozen       5 of 5 items passed, 254 s
    PASS  goals        58 of 58 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS naivasha_ici: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed, with release 1.2's figures (full 8.160 mW, partial
19.8%, idle 4.8%, idle energy 4.25 pJ a cycle, SCAN PASS, XCHECK PASS, all
eleven gate-rule runs, the proofs as expected, random-start seeds 7 and 49),
and ``release-manifest`` found all 13 views the same as in
``runs/release_1_2_manifest.txt``. ``runs/excerpts/release_2_0_release_1_2.txt``
holds the lines.

Not run or not checked
----------------------

- The kit's extra DRC rules are not part of the release run, as for 1.x.
  They ran apart on the same GDS and found no marker
  (``runs/extra_drc.rst``).
- Gate-level power comes from simulation without cell delays, so glitch
  power is left out.
- The spare flops' clocking of a real fix was not tried on the grade. Release
  1.2's fix and the metal-only trials ran on release 1.1's spares.
