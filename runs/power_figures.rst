Sign-off power against the power check
======================================

On the release 1.1 layout the sign-off report gives ``power_mw`` = 12.048 mW
for the ``workload`` test, and ``make power`` gives 8.158 mW at full load.
Both are at the typical corner. We split the gap into its parts on the same
layout (commit e33cd51's build, which is byte for byte the release's).

First, the window. The power check takes one symbol period of 21,120 ``clk``
cycles from the start of symbol 1, and sign-off the whole test (793.7 us,
72,567 cycles). We ran the netlist simulation once more with the activity
recorded from time 0 to the end of the test and gave that SAIF to
``scripts/power.tcl`` in place of the window's::

    poppy sim ... +test=workload --activity whole.saif --activity-scope naivasha_ici_tb.dut --activity-from 0
    (DURATION 793728025), 6820 results checked in 72567 clk cycles, BENCH PASS

The groups below come from the power script's JSON and from the sign-off
report's figures, in mW:

================  ===============  ==============  ========
Group             Power check,     Power check,    Sign-off
                  symbol window    whole test      
================  ===============  ==============  ========
Sequential        2.912            3.370           5.254
Combinational     3.540            4.113           4.120
Clock             1.706            1.945           1.931
Standard cells    8.158            9.428           11.304
SRAMs             0.719            0.744           0.744
Total             8.877            10.172          12.048
================  ===============  ==============  ========

Over the same whole test the two analyses agree within 0.5% on the clock
tree, the combinational cells and the SRAMs. The window accounts for
1.27 mW of the standard-cell gap: the whole test is busier on average than a
steady symbol period. The rest, 1.88 mW, lies in the sequential group alone,
where sign-off counts 56% more. We did not look further, because that
would mean taking apart the sign-off command's own activity and power
analysis. The idle and partial ratios are measured against the symbol window
in both releases, so they are not affected.

The whole-test SAIF and its report were written to a scratch folder and are
not part of ``make power``.
