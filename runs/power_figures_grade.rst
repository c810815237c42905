Sign-off power against the power check, 114.29 MHz grade
========================================================

On the grade's layout with spare cells (commit 58bebd5, 58 clusters whose
116 ``sg13g2_dfrbpq_1`` spare flops hang on ``clk_active`` leaves) the
sign-off report gives ``power_mw`` = 15.507 mW for the ``workload`` test,
and ``make grade-power`` gives 11.007 mW at full load. Both are at the
typical corner. We split the 4.50 mW between them as ``runs/power_figures.rst``
does for release 1.1, first the window and then each group.

The power check ran on a copy of the grade's build of 58bebd5, whose final
DEF and netlist are byte for byte those of ``build/naivasha_ici_114/final``.
The sign-off figures come from a whole sign-off run of the same layout (the
DEF's checksum in the report's inputs is the copy's). That run passed 30
checks and failed the record check alone, on two figures that were recorded
before the spares::

    cell_area_um2: 6.935e+05, recorded as 6.7683e+05 (within 1.35e+04)
    power_mw: 15.507, recorded as 14.713 (within 0.294)

Its power check annotated 100% of 149,694 pins.

The spares raise the power check's full-load figure by 0.50 mW and sign-off's
by 0.79 mW. The RTL freeze column is the README's grade table and the
grade's ``power_mw`` in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - RTL freeze layout
     - With spares (58bebd5)
   * - ``make grade-power``, full load
     - 10.504 mW
     - 11.007 mW
   * - ``make grade-power``, partial load
     - 2.091 mW
     - 2.159 mW
   * - ``make grade-power``, idle
     - 0.515 mW
     - 0.479 mW
   * - Idle / full
     - 4.9%
     - 4.4%
   * - Partial / full
     - 19.9%
     - 19.6%
   * - Idle energy a ``clk`` cycle (8.75 ns)
     - 4.50 pJ
     - 4.20 pJ
   * - Sign-off ``power_mw``, whole ``workload`` test
     - 14.713 mW
     - 15.507 mW

The power check's report on the layout with spares reads::

    Run       Window                                Internal Switching   Leakage  Total mW
    workload  21120 clk cycles from 188645.6 ns        5.757     5.241     0.009    11.007
    partial   21120 clk cycles from 188645.6 ns        1.193     0.957     0.009     2.159
    idle      16000 clk cycles from 17626.9 ns         0.255     0.216     0.009     0.479

    idle / full                          4.4%        15%  pass
    partial / full                      19.6%        40%  pass
    idle energy per clk cycle         4.20 pJ      12 pJ  pass
    5048 flops judged for a clock, 116 unused spare flops left out

A second run of ``make grade-power`` on the same copy gave the same JSON
files and report.

The window and the groups
-------------------------

The power check takes one symbol period of 21,120 ``clk`` cycles from the
start carrier of symbol 1, and sign-off the whole test (635.97 us, 72,682
``clk`` cycles in its bench). We ran the netlist simulation once more with
the activity recorded from time 0 to the end of the test (the
``sim_activity`` settings of ``tools/tools.mk`` with a start of 0,
``+test=workload`` and the power check's other arguments, so with the same
random start, SRAM fill and ``+period_ns=8.75``). That SAIF went to
``scripts/power.tcl`` in place of the window's, beside the partial and idle
SAIFs of the run above. The bench ended::

    workload: 6820 results checked in 72683 clk cycles
    BENCH PASS

The SAIF spans 635.97 us, the same as sign-off's ``workload_ns`` of
635,972.977 ns. The groups below come from the power script's JSON and from
the sign-off report's figures, in mW:

================  ===============  ==============  ========
Group             Power check,     Power check,    Sign-off
                  symbol window    whole test
================  ===============  ==============  ========
Sequential        3.693            4.273           6.837
Combinational     4.568            5.299           5.312
Clock             2.745            3.146           3.122
Standard cells    11.007           12.717          15.271
SRAMs             0.178            0.237           0.237
Total             11.184           12.954          15.507
================  ===============  ==============  ========

Over the same whole test the two analyses agree within 0.3% on the
combinational cells, 0.8% on the clock tree and 0.04% on the SRAMs. The gap
between sign-off's total and the power check's full-load figure splits as
below (sums of the unrounded figures):

================================================  ======
Part                                              mW
================================================  ======
Window, whole test against the symbol window      1.711
SRAMs, in sign-off's total only                   0.237
Sequential, sign-off against the whole test       2.564
Combinational, sign-off against the whole test    0.013
Clock, sign-off against the whole test            -0.024
Gap                                               4.501
================================================  ======

The whole test is 15.5% busier on average than a steady symbol period, the
same share as in release 1.1. The SRAMs sit in sign-off's total but outside
the power check's figure, which covers the standard cells. The rest, 2.56 mW,
lies in the sequential group alone, where sign-off counts 60% more (56% in
release 1.1). So the grade's gap has the same shape as release 1.1's, and
the power check's own flop charge was not checked again (see "The flops'
share in the power check" in ``runs/power_figures.rst``).

Where the sequential gap sits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two comparisons over the whole test narrow the part down. Both read only
files that sign-off writes, its per-pin activity and its per-instance power
table.

First, the activity. A short Python script compared sign-off's toggle rate
and duty on every pin of the 5,164 flops with the SAIF's figures for the net
on that pin. The clock pins have the same rates and duties. On the D, Q and
SCD pins the summed rates agree within 0.02%, and single duties differ by at
most 0.10. The spare flops' D and reset pins are tied low in both.

Second, the charge. A session of the layout tool was set up as
``scripts/power.tcl`` is, through ``scripts/read_layout.tcl``, and read the
whole-test SAIF with a copy of the script's ``read_activity`` procedure. Its
group figures came out byte for byte as the whole test's JSON, and it gave
the power of each flop. The flops' switching power is 0.419 mW in the power
check and 0.414 mW in sign-off, so the gap is all internal power. By the
clock that reaches the flops, in mW of internal power:

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Flops
     - Count
     - Power check
     - Sign-off
     - Ratio
   * - Scan flops behind clock gates
     - 4,962
     - 3.605
     - 5.871
     - 1.63
   * - Scan flops on ``clk``, no gate
     - 11
     - 0.027
     - 0.052
     - 1.91
   * - Scan flops on ``hclk``, no gate
     - 75
     - 0.078
     - 0.156
     - 2.01
   * - Spare flops on ``clk_active`` leaves
     - 116
     - 0.140
     - 0.340
     - 2.42
   * - All
     - 5,164
     - 3.850
     - 6.419
     - 1.67

Per flop behind a clock gate the ratio runs from 1.00 to 2.08 (median 1.72).
Against the power check, sign-off charges most where little but the clock
moves. The spare flops, which are held in reset with D low, toggle
only their clock pin, at 1.09e8 transitions a second. There the power check
charges 11.1 fJ a transition (1.206 uW for ``spare_c00_dff0``), and sign-off
26.8 fJ (2.925 uW). With the same activity at every pin, the extra charge
lies in how sign-off turns clock-pin toggles into internal power. We did not
take apart the sign-off command's power analysis, so the 2.56 mW stays
unexplained, as release 1.1's 1.88 mW does.

Ratios with the sequential group raised
---------------------------------------

We bounded the three figures that go to chip integration as for release 1.1.
The Sequential group of each window (its total from the JSON) was multiplied
by the whole-test factor 6.837 / 4.273 = 1.600, and the standard-cell totals
were summed again. The idle energy is the idle total times the ``clk`` period
of 8.75 ns. The worst case raises the idle and partial windows and leaves
full load as reported.

.. list-table::
   :header-rows: 1
   :widths: 24 15 17 17 10 17

   * - Figure
     - As reported
     - Every window raised
     - Full load not raised
     - Limit
     - Worst margin
   * - Full load (mW)
     - 11.007
     - 13.223
     - 11.007
     -
     -
   * - Partial load (mW)
     - 2.159
     - 2.642
     - 2.642
     -
     -
   * - Idle (mW)
     - 0.479
     - 0.545
     - 0.545
     -
     -
   * - Idle / full
     - 4.36%
     - 4.12%
     - 4.95%
     - 15%
     - 10.1 points
   * - Partial / full
     - 19.62%
     - 19.98%
     - 24.00%
     - 40%
     - 16.0 points
   * - Idle energy a cycle
     - 4.20 pJ
     - 4.77 pJ
     - 4.77 pJ
     - 12 pJ
     - 7.23 pJ

The Sequential groups of the windows are 3.693 mW (workload), 0.804 mW
(partial) and 0.109 mW (idle). All three figures keep a wide margin even in
the worst case, as in release 1.1.

Commands
--------

The power check, on the copy of the build::

    make grade-power BUILD=<copy of build/naivasha_ici_114 at 58bebd5> THREADS=4

A scratch makefile, kept outside the repository, includes the project's
Makefile and adds three targets, run from the repository's top as
``make -f <scratch makefile> GRADE=114 BUILD=<copy> THREADS=4 TARGETS``:

- ``whole-sim`` runs the power check's workload simulation once, with the
  activity from time 0 and no ``+window_from``, so the window module reports
  its window and lets the bench run to its end.
- ``whole-power`` runs ``scripts/power.tcl`` with ``POWER_ACTIVITY_WORKLOAD``
  set to that SAIF, the window's partial and idle SAIFs, and ``CHECK_WORK``
  and ``POWER_REPORT`` in the scratch folder.
- ``whole-flops`` runs the per-flop session described above.

The sign-off figures were read from the whole run's report and its power
and activity files. The sign-off command's power step was not run on its
own, since that report gave every figure needed. All runs used four threads.
The whole-test SAIF, the sessions' files and the Python scripts are in a
scratch folder and are not part of ``make grade-power``.

Not checked
-----------

The sign-off command's own power analysis was not looked into, so why it
charges a clock-pin transition more than the power check does is still open.
Release 1.1's flop-by-flop check of the power check against the Liberty
tables was not repeated on the grade. It covered the scan flops, and the
spare cell ``sg13g2_dfrbpq_1`` was not clocked in release 1.1, so its charge
has not been checked against its tables. Only the typical corner was
checked. The partial and idle tests were not simulated over their whole
length, since the ratios are measured against the windows. The simulation
has zero delay, so glitches are counted in neither analysis.
