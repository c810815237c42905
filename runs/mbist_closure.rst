Memory BIST part: sign-off and own checks
=========================================

The layout of ``runs/mbist_placement.rst`` went to sign-off unchanged: no
ECO and no RTL change followed. The runs below were made on it, rebuilt at
four threads from the same flow inputs (its GDS has the SHA-256 b9331e89...,
the same as a build at eight threads, whose views became
``runs/release_4_0_manifest.txt``).

First whole sign-off
--------------------

``signoff run signoff/naivasha_ici_mbist.toml`` at b8ec5c5's sources (the
bench's first memory test cases and the broken controllers) passed 30
checks and failed two:

.. code-block:: text

   FAIL  faults       1 of 4 items passed, 99 s
           fail no_final_r0: no item of bench:test=mbist,mbist_check,mbist_complete=1,period_ns=8.75 went from pass to fail
           (fail run/test=mbist,...: BENCH FAIL: mbist: last read of the test: MBIST taken at E81922 reads 0x0000000c, expected 0x0000000a ...)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for naivasha_ici_mbist: run once with --record, and commit it

Each broken controller failed the clean test's run, but three entries named
the item without the ``run/`` prefix that the command gives its bench items.
With the names corrected (96e0f48) the faults check passed 4 of 4
(``runs/mbist_faults.rst``). The record check needs the part's first row.

Coverage was 100% of 871 lines and 339 branches. The mutants passed their
bars with 27 of 30 and 18 of 20. Three survivors are in the new logic
(``runs/mbist_survivors.rst``). The RTL check proved 78 of 78 outputs and
5,012 of 5,103 registers' next states, and found no difference in 64 random
runs of 20,000 cycles for the rest.

Recorded run
------------

At 96e0f48's sources (the whole bench and the corrected faults), ``signoff
run signoff/naivasha_ici_mbist.toml --record`` wrote the part's row of
``runs/signoff.csv`` (committed in dc03a0a) and ended:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1158 s
   PASS  faults       4 of 4 items passed, 103 s
   SIGNOFF PASS naivasha_ici_mbist: 31 passed; not applicable: rebuilt, levels, record
   figures: bench_mbist_cycles=81923 power_mw=23.927 setup_slack_ns=0.4834 hold_slack_ns=0.085213 ...

Own checks
----------

These ran with ``make mbist-CHECK`` on the same layout before the bench's
memory test cases were in, so the bench-based ones used the grade's cases
with the register patch. The release run repeats every own check on the
final sources (``runs/mbist_release.rst``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``power``
     - full 10.713 mW, partial 19.3%, idle 4.5%, 4.19 pJ a cycle; 5,094
       flops with a clock, no net unknown
   * - ``scan-sim``
     - SCAN PASS, 9 chains, 5,094 flops, 0 wrong bits
   * - ``xcheck``
     - fails: compute first 50 unknown samples of ``si_ready``; fabric
       first and both first pass
   * - ``clock-report``
     - SRAM clock lead 0.970 to 1.094 ns at the slow corner
   * - ``gate-rules``
     - kept in the grade's eleven runs
   * - ``random-start``
     - seeds 7, 49 and 53 pass
   * - ``spare-clocks``
     - 50 clusters, every logic cell within 136.6 um
   * - ``check-floorplan``, ``power-sources-check``, ``read-bus``
     - pass; longest read bus 1,749 um

The first power run failed on 9,840 nets of the activity that the layout
does not have, all inside the SRAM shell. The shell now carries
``celldefine``, as the kit's wrapper does, so the activity stops at its
pins. The first four-state run also failed in all three of its runs on one
AHB sample right after the scan sweep, where the shift had moved the
bridge's write data flops, which have no reset, into its state in this
part's chain order. The check no longer judges the outputs once the sweep
has begun.

Four-state check, compute first
-------------------------------

With only ``rst_n`` applied to an all-X state, the fabric side's request
is unknown, so the register file's write strobe is unknown after the
compute reset. In releases 2.0 and 3.0 that leaves register contents
unknown (the coefficient banks in release 3.0's run) but no output. Here a
write to ``MBIST`` starts a test, so the controller's clock gate enable and
``test_running`` become unknown and ``si_ready`` with them, from 91.9 ns
until the next compute reset at 533.8 ns. In silicon the fabric side's
state would be random and could start a test, which ends after 81,923
cycles. No RTL change was found that makes the start known without a reset
of the fabric side, so the check stays failing and the integration notes
give the chip's reset rule.
