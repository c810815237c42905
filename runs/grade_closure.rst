Closure of the grade with spares
================================

The spares take sites and clock wire in a layout that had 0.4 ns of setup
slack at sign-off, so the first build with them (58bebd5, eight threads) was
judged stage by stage before any routed figure was trusted. The left column
is the grade at RTL freeze without spares (the clean build of 3fbbb53, which
is 0ac1006's layout), the right one the same RTL with spares. Slack is from
the flow's own reports in ns, setup at the slow corner and hold at the fast
one.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Without spares
     - With spares
   * - Placed, ideal clocks (setup / hold)
     - +0.282 / -0.640
     - +0.282 / -0.640
   * - After the tree and its repair
     - +0.085 / +0.101
     - +0.182 / +0.101
   * - Global route, before repair
     - +0.125 / -0.092, 0 gcells over
     - +0.228 / +0.048, 0 gcells over
   * - Global route, after repair and antennas
     - +0.126 / +0.100
     - +0.302 / +0.102
   * - Detailed route, extracted
     - +0.124 / +0.032, 0 markers
     - +0.306 / +0.088, 0 markers
   * - ECO stage
     - nothing fails
     - nothing fails
   * - Sign-off, both modes, all corners
     - +0.398 / +0.065
     - +0.563 / +0.084

Nothing moved for the worse. At placement the spares changed no path, since
they are tied off and every placed cell stayed where it was. After the tree
the slow corner came out 0.1 ns better, which we put down to the tree
builder's different clustering of the root gate's sinks with 116 more of
them, since the logic is the same. The tree stage's repair found one setup
endpoint and 41 hold endpoints and added 861 and 35 buffers. Its worst
setup paths afterwards were the port-fed ``si_ready`` (+0.18 ns) and the
leakage regenerator's sum registers (+0.59 ns). Global route had no gcell
over capacity and the router no marker, so the ECO stage found nothing to
repair and passed the routed database through unchanged.

The clock report of the routed layout (``make grade-clock-report``) gives
the SRAMs' clock lead over their interface registers as 0.941 to 1.131 ns at
the slow corner, against the 0.9 ns that the macro inputs' hold needs.

First whole sign-off with spares
--------------------------------

``signoff run signoff/naivasha_ici_114.toml`` on that layout passed 30
checks and failed the record check alone, on the two figures that the spares
move::

    FAIL  record       16 of 18 items passed, 0 s
            fail cell_area_um2: 6.935e+05, recorded as 6.7683e+05 (within 1.35e+04)
            fail power_mw: 15.507, recorded as 14.713 (within 0.294)
    SIGNOFF FAIL naivasha_ici_114 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Cell area rose by 16,669 um2 (2.5%). The 812 spares take 12,733 um2, and
the tree for their flops took 123 clock buffers of 2,834 um2 more than a
build with the flops' clocks tied low. Repair accounts for the rest. Power rose by 0.79 mW, which the power
records put in the spare flops' clock pins and the longer clock tree
(``runs/grade_spares.rst``, ``runs/power_figures_grade.rst``). Frozen kept
ports, pins, pin order and outline against release 1.2's final DEF, die
area stayed 6,771,943 um2, and IR drop was 0.044%.

A second whole run of the same layout with ``--record`` wrote the new
figures into ``runs/signoff.csv`` (91f52b1) and ended::

    SIGNOFF PASS naivasha_ici_114: 30 passed; not applicable: rebuilt, levels, faults, record

No change to ``rtl_114/`` was needed, and no stage needed an ECO.
