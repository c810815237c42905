Release 3.0 run
===============

Release 3.0 is the compact part with its spares, views and own checks,
judged at the release bars. The runs below are one clean clone of commit
b210c85 with an empty build folder, on eight threads, on one machine:
``make compact-signoff``, and in the same checkout ``make grade-signoff``
started four minutes later beside it, then ``make signoff``.

make compact-signoff
--------------------

``make compact-signoff THREADS=8`` synthesized the grade's frozen RTL into
the compact part's build folder, ran the floorplan and grid of the compact
part and the grade's stages with the spare stage ahead of the tree (every
later stage counted 46 clusters, 644 cells, 1,012 tie loads and 92 spare
flops on ``clk_active``, 0 findings), streamed the GDS, drew the routed
picture, wrote the 13 views and read them back. It then ran ``signoff run
signoff/naivasha_ici_compact.toml --release`` and every own check. The
whole target took 18 minutes 41 seconds and exited 0.

The sign-off command ended::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS naivasha_ici_compact: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Its report has ``"verdict": "PASS"`` and ``"release": true``, and nothing
left unrun. The lock check had nothing to compare beside the clean clone; in
the working checkout ``signoff lock`` gave LOCK PASS (0 of 42 locked files
missing or changed) and ``--only lock`` on the compact configuration, with
its own ``--out``, passed 3 of 3. Frozen has nothing to hold: the compact
part has an outline of its own.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release run
   * - Setup slack, both modes, all corners
     - +0.514 ns (func, slow corner)
   * - Hold slack
     - +0.086 ns (func, fast corner)
   * - Die, core
     - 4,761,196 um2, 4,666,637 um2
   * - Cell area
     - 682,243 um2
   * - Wire length
     - 2,758,895 um
   * - Workload power (sign-off, whole test, with SRAMs)
     - 14.851 mW
   * - IR drop
     - 0.049% (VSS), 0.045% (VDD)
   * - RTL compare points on random cycles
     - 76 of 16,959
   * - Mutants
     - 28 of 30, 18 of 20
   * - Goals: latency, workload cycles, die area
     - 27,696 and 71,928 cycles, 4,761,196 um2

These are the figures that the record run of the same layout wrote into
``runs/signoff.csv`` (2d05833), to the last digit.

The own checks, in the order the target runs them:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Result
   * - ``power``
     - full 10.464 mW, partial 1.939 mW (18.5%), idle 0.375 mW (3.6%),
       idle energy 3.28 pJ a cycle, 0 unknown nets, 0 flops without a clock
       (92 unused spares left out of that count)
   * - ``scan-sim``
     - 9 chains, 5,048 flops, 0 wrong or unknown bits, SCAN PASS
   * - ``xcheck``
     - XCHECK PASS with each reset first and both, 5,048 flops clocked
   * - ``clock-report``
     - SRAM clock lead 1.002 to 1.129 ns at the slow corner
   * - ``gate-rules``
     - all eleven runs pass with the gate checker bound
   * - ``proofs``
     - access rule proved and its four controls fail as expected, mutant
       proofs and the quiet-reset proofs all as expected
   * - ``random-start``
     - seeds 7, 49 and 53 pass, with every asynchronous reset acting on its
       level from time zero
   * - ``spare-clocks``
     - 46 of 46 clusters with their flops on ``clk_active``, every logic
       cell within 137.5 um of a cluster's centre
   * - ``check-floorplan``
     - every item passed: 75.05%, 74.90% with one row more, die 4,761,196
       um2, pins 68 north, 44 south, 110 west, the feed-through's cells in
       the north mouth, nine complete chains
   * - ``same-netlist``
     - the compact part's synthesized netlist equals the grade's (SHA-256
       25f89a1d...)
   * - ``power-sources-check``
     - the committed feed points equal the 293 of the routed DEF
   * - ``read-bus``
     - longest read bus 1,662.4 um (ring 4)
   * - ``release-manifest``
     - every one of the 13 views ``same`` as in
       ``runs/release_3_0_manifest.txt``

``runs/excerpts/release_3_0_signoff.txt`` and ``release_3_0_checks.txt``
hold the report lines.

make grade-signoff and make signoff in the same checkout
--------------------------------------------------------

``make grade-signoff THREADS=8`` started four minutes after ``make
compact-signoff`` in the same checkout and ran beside it. It rebuilt the
grade with its spares and views, built release 1.2's layout for the frozen
check (the mask compare found the eight base layers equal), ran ``signoff
run signoff/naivasha_ici_114.toml --release`` and the grade's own checks. It
took 25 minutes 16 seconds and exited 0::

    PASS  frozen       4 of 4 items passed, 260 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS naivasha_ici_114: 30 passed; not applicable: lock, rebuilt, levels, faults

Its report has ``"verdict": "PASS"`` and ``"release": true``, with release
2.0's figures (setup +0.563, hold +0.084 ns, ``power_mw`` 15.507; 76 of
16,959 RTL compare points on random cycles). Every own check passed (full
11.007 mW, partial 19.6%, idle 4.4%; SCAN PASS; XCHECK PASS; eleven gate-rule
runs; the proofs as expected; seeds 7, 49 and 53; 58 of 58 spare clusters),
and all 13 views were ``same`` as in ``runs/release_2_0_manifest.txt``.

Then ``make signoff THREADS=8`` ran in the same checkout. It rebuilt
release 1.0's database, release 1.1's spares and release 1.2's metal-only
change, wrote release 1.2's views, ran ``signoff run
signoff/naivasha_ici_1_2.toml --release`` and the own checks. It took 19
minutes 31 seconds and exited 0::

    PASS  frozen       5 of 5 items passed, 269 s
    PASS  goals        58 of 58 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS naivasha_ici: 30 passed; not applicable: lock, rebuilt, levels, faults

Every own check passed with release 1.2's figures (full 8.160 mW, partial
19.8%, idle 4.8%, idle energy 4.25 pJ a cycle, SCAN PASS, XCHECK PASS, all
eleven gate-rule runs, the proofs as expected, random-start seeds 7 and 49),
and all 13 views were ``same`` as in ``runs/release_1_2_manifest.txt``. Its
RTL check left 76 of 16,890 compare points on random cycles, as in the run
of release 2.0's checkout, against 91 in the release 1.2 run itself: that
number moves between runs of the same layout. ``runs/excerpts/release_3_0_strips.txt``
holds the lines of both runs.

CI
--

``.ci/run`` on a clean clone of b210c85 with an empty build folder and an
empty ``HOME`` ended ``22 passed, 0 failed`` in 13 minutes 7 seconds, with
the compact part's netlist comparison, flow checks, early sign-off and
floorplan check among them.

Not run or not checked
----------------------

- The kit's extra DRC rules were not run on release 3.0's GDS; the release
  runs take the main deck, as for releases 1.x and 2.0.
- Gate-level power comes from simulation without cell delays, so glitch
  power is left out.
- The compact part was not timed with the 91.43 MHz part's constraints.
- No metal-only change was tried on the compact part's spares.
