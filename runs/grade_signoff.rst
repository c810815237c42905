114.29 MHz grade: first full sign-off
=====================================

The grade's routed layout went through every check of ``signoff run
signoff/naivasha_ici_114.toml``, and the project's own checks ran on the same
build. Two runs before it stopped short and changed the design or the flow.

Runs before the first full pass
-------------------------------

The first run (layout of 54213bb) stopped on the power and IR checks at
once, because ``[power] workload`` named the run ``test=workload``, while
the grade's runs carry their period (``test=workload,period_ns=8.75``). The
grade's mode file now names that run.

The second run (layout of 2291495) failed ``frozen`` against release 1.2's
final DEF:

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 645 s
           fail pins: 204 changes: ahb_haddr[0] (was Metal3 0.0 1040.24 0.72 1040.44,
                is Metal3 0.0 1062.92 0.72 1063.12), ...
           fail pin_order: 194 changes: ...

Pin placement had spread the pins by the grade's own netlist. The grade's
floorplan now puts every signal pin back at its place in release 1.2's final
DEF (``flow/floorplan_114.tcl`` with the generated ``flow/slot_pins.tcl``).
On the same layout, ``make grade-equivalence`` had not ended after
540 seconds, because the reference gave the ring's write hold, a read of a
5-bit vector at a 3-bit index, as unknown for codes 5 to 7
(``tools/README.rst``). The hold now takes a one-hot of the macro (696e393),
and the job proves the placed netlist equal in under a minute. The sign-off
run was stopped there, since the RTL had changed under it.

Gate rules and random start
---------------------------

The project's clock gate rules failed on the first grade RTL in seven of
eleven runs, each by one edge: ``root gate passed a clk edge 1 edges after
the last one the rules allow``. The RTL held the root gate open while the
slicer's decision word pair waited for its write slots. Without that term
the rules pass in every run, and the pair is written at the next wake-up,
as in release 1.2 (2291495).

``make grade-random-start`` failed on seed 49 with a wrong result, and seed
37 failed too in a probe of seeds 1 to 60. Built with every asynchronous
reset given an edge (``tests/reset_sync_edge.sv``), seed 49 passes. Both
start with the compute reset synchronizer's output already low, so the
simulator, which applies an asynchronous reset only on an edge, leaves the
flops at their random values. This is the failure class that release 1.2's
sweep shows too. The grade's registers move every seed's start, so the
grade keeps seed 7 and takes seed 53, which starts as seed 49 does for
release 1.2 (reset low from ``01``, slicer buffer full), in place of 49.
That swap was later undone: the check now runs seeds 7, 49 and 53 with every
asynchronous reset acting on its level from time zero, and a later probe
found that seed 53 starts with the compute reset high, not as seed 49 does
(``runs/random_start_grade.rst``).

First full pass
---------------

The layout of 0ac1006 (RTL of 696e393, eight threads) gave:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  frozen       4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for naivasha_ici_114: run once with --record, and commit it
   SIGNOFF FAIL naivasha_ici_114 (not signed off): 30 passed; failed: record

Every check passed but the record check, which had no recorded figures for
the new level to compare against. A second whole run of the same layout with
``--record`` wrote its 16 main figures to ``runs/signoff.csv``, the same as
the first run's, and ended::

   SIGNOFF PASS naivasha_ici_114: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/excerpts/grade_first_signoff.txt`` and
``runs/excerpts/grade_record_signoff.txt`` hold the two reports. Neither run
had ``--release``, since the grade's spares, views and release follow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade
     - Release 1.2
     - Limit
   * - Setup slack, slow corner (ns)
     - +0.398
     - +0.886
     - >= 0
   * - Hold slack, fast corner (ns)
     - +0.065
     - +0.064
     - >= 0
   * - Clock latency, skew (ns)
     - 2.981, 0.254
     -
     -
   * - Static IR drop
     - 0.045%
     - VDD 0.031%, VSS 0.029%
     - 3%
   * - Synthesized cells, placed cells
     - 35,844, 41,530
     - 35,783, 41,754
     - about 33,000
   * - Standard-cell area (um2), utilization
     - 676,831, 54.7%
     - 681,752
     -
   * - Wire length (m)
     - 3.06
     -
     -
   * - Mutants caught, all and in control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
     - 26 of 30, 14 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 90%
   * - Sign-off power, workload (mW)
     - 14.713
     -
     -

The mutant survivors are the grade's counterparts of release 1.2's:
``active_tail[0]`` and ``input_enable`` stuck at 1 (clock enables, power
only), the stage-0 tag loads taken on every cycle, and the ring's
``access_flag`` without its reset. ``make grade-proofs`` proves the last two
equivalent on the grade's RTL (each with a control that gives a
counterexample), with the proof that the ring's requests are low in reset,
which the second rests on. Run on scratch copies with the first two applied,
``make grade-gate-rules`` failed in all eleven runs, on the root gate
(``root gate passed a clk edge 1 edges after the last one the rules
allow``) and on the input stage gate (``input stage clocked 1 times without
si_valid or a recent carrier``). The RTL check proved 16,868 of 16,959 compare points, and the other 91
rest on 20,000 random cycles, the same datapath registers as in release 1.2.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the grade
   * - ``make grade-power`` (typical corner, 114.29 MHz)
     - workload 10.504 mW, partial 2.091 mW (19.9%, limit 40%), idle
       0.515 mW (4.9%, limit 15%), idle energy 4.50 pJ a cycle (limit
       12 pJ), no unknown net
   * - ``make grade-scan-sim``
     - 9 chains, 5,048 flops, ``STATUS.LENGTH`` among them, no wrong bit
   * - ``make grade-xcheck``
     - no unknown control output after each reset alone and both
   * - ``make grade-clock-report``
     - SRAM clock lead 0.950 to 1.166 ns at the slow corner (0.9 ns needed)
   * - ``make grade-gate-rules``
     - every run of the bench on the RTL keeps the closing rules
   * - ``make grade-proofs``
     - access rule proved, four controls fail; survivors 99 and 104 proved
       equivalent, the ring's requests low in reset, every control fails
   * - ``make grade-random-start``
     - seeds 7 and 53 pass

The power check's figures are from the layout of 0ac1006. Its sign-off
counterpart, 14.713 mW over the whole workload test, counts the whole test
and the SRAMs, as the integration notes explain for release 1.x.

Clean rebuild
-------------

A clean checkout of 470c705, with an empty build folder, ran ``make
grade-signoff THREADS=8``. It rebuilt release 1.2's layout for the frozen
check and the grade from its RTL, with the same routed figures as the build
above (router's setup +0.124 ns, hold +0.158 and +0.032 ns), and ended::

   SIGNOFF PASS naivasha_ici_114: 30 passed; not applicable: lock, rebuilt, levels, faults

The record check passed 18 of 18 items against the recorded figures, and
every own check passed (power 4.9%, 19.9% and 4.50 pJ again). The whole
target took 52 minutes. The lock check was not applicable there, since
that folder has no lock to compare with.


On a replaced machine, a clean clone of 3fbbb53 (the same build inputs as
470c705), with an empty build folder, first ran ``make signoff THREADS=8``:
``SIGNOFF PASS naivasha_ici: 30 passed`` with ``--release``, every own check
passed, and every view equal in size and SHA-256 to
``runs/release_1_2_manifest.txt`` (22 minutes). ``make grade-signoff
THREADS=8`` then ran in the same checkout, reusing release 1.2's layout from
the first run, and ended ``SIGNOFF PASS naivasha_ici_114: 30 passed`` with
record 18 of 18, setup +0.398 ns and hold +0.065 ns as recorded, and every
own check passed (power 4.9%, 19.9% and 4.50 pJ; 20 minutes).
