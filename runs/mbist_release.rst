Release 4.0 run
===============

Release 4.0 is commit af63a26. A clean clone of it with an empty build
folder, outside the lock's folder, ran ``make mbist-signoff THREADS=8``. It
built release 3.0's layout for the frozen check and the memory BIST part
from RTL to GDS with its spares and views, ran ``signoff run
signoff/naivasha_ici_mbist.toml --release`` and then every own check of the
part, the memory test's power and drop run among them. It took 99 minutes
on a machine shared with the other release runs below.

The sign-off command ended (``runs/excerpts/release_4_0_signoff.txt``; the other parts' verdicts are
in ``runs/excerpts/release_4_0_others.txt``):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 840 s
   PASS  faults       4 of 4 items passed, 192 s
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_mbist_cycles=81923 power_mw=23.927 setup_slack_ns=0.4834 hold_slack_ns=0.085213 ...
   SIGNOFF PASS naivasha_ici_mbist: 31 passed; not applicable: lock, rebuilt, levels

The report's verdict is PASS with ``release`` true. Lock has nothing to
compare beside a clone outside the lock's folder, and in the working
checkout ``--only lock`` passes 3 of 3.

Own checks
----------

Two own checks failed and the rest passed
(``runs/excerpts/release_4_0_checks.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``power``
     - 10.713 mW full load, partial 19.3%, idle 4.5%, 4.19 pJ a cycle
   * - ``scan-sim``
     - SCAN PASS, 9 chains, 5,094 flops
   * - ``xcheck``
     - FAILED: compute first, 50 unknown samples of ``si_ready``; fabric
       first and both first pass
   * - ``clock-report``
     - SRAM clock lead 0.970 to 1.094 ns at the slow corner
   * - ``gate-rules``
     - FAILED in five runs that start a test: ``root gate passed a clk edge
       1 edges after the last one the rules allow``
   * - ``proofs``
     - access rule over the test, mutant, quiet-reset and survivor proofs,
       all as expected
   * - ``random-start``
     - seeds 7, 49 and 53 pass
   * - ``spare-clocks``
     - every logic cell within 136.6 um of a cluster
   * - ``check-floorplan``, ``power-sources-check``, ``read-bus``
     - pass, 293 feed points, longest read bus 1,749 um
   * - ``release-manifest``
     - all 13 views equal ``runs/release_4_0_manifest.txt``
   * - ``test-power``
     - power 4 of 4 (70.97 mW on the clean test), drop 2 of 2 (0.103%)

The gate rules failed on the rules, not the design. They allowed the root
gate open only for ports' activity and four edges after a register access,
and the memory test keeps the root gate open to its end, as the
specification says, and clocks the input stage once at its end to clear its
pointers. From 3016308 the rules take ``+gate_rules_mbist`` for this part:
a write of START to ``MBIST`` may keep the root gate open for the test's
81,923 edges after the write ends, and each such write allows one more edge
of the input stage. ``make mbist-gate-rules THREADS=8`` at 3016308 in the
same checkout, on the same build, then passed all eleven runs that the
simulator takes, and ``make compact-gate-rules`` kept its results. Without
the new allowance for the input stage the rules had still failed four runs
(``input stage clocked 1 times without si_valid or a recent carrier``).

The four-state check's compute-first failure is the open item that
``runs/mbist_closure.rst`` explains.

Releases 3.0, 2.0 and 1.2 in the same checkout
----------------------------------------------

In the same checkout, started beside the part's run, ``make grade-signoff
THREADS=8`` gave ``SIGNOFF PASS naivasha_ici_114: 30 passed`` with
``--release`` and every own check passing (81 minutes, from 22:41 to
00:02). ``make compact-signoff THREADS=8``, started once the part's
sign-off command had ended, gave ``SIGNOFF PASS naivasha_ici_compact: 29
passed`` with ``--release``, its synthesized netlist equal to the grade's
and every own check passing (51 minutes). ``make signoff THREADS=8`` then
gave release 1.2 ``SIGNOFF PASS naivasha_ici: 30 passed`` with
``--release`` and every own check passing (53 minutes). Each part's 13 views equalled its
manifest (``runs/release_3_0_manifest.txt``, ``runs/release_2_0_manifest.txt``
and ``runs/release_1_2_manifest.txt``).

The four-state check passed for releases 3.0 and 2.0 in all three runs.
Its bench no longer judges the outputs once the scan sweep begins (83ca5ba),
which does not change their results.
