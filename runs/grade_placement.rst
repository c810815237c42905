114.29 MHz grade: first synthesis and placement
===============================================

The grade was judged at placement first, with scan flops, clock gates, OCV
and uncertainty in and ideal clocks, as release 1.0 was. Its target was a
slow-corner WNS within 5% of the 8.75 ns period, no worse than -0.44 ns.

Release 1.2's RTL at 8.75 ns
----------------------------

Before any RTL change we placed release 1.2's sources with the grade's
constraints (flow of 3c51366, build ``build/trial_114_base``). Synthesis gave
35,911 cells and placement met the clk group, whose worst endpoint was an
output port:

.. code-block:: text

   so_i[12] (output)                       4.99    4.79    0.19 (MET)
   scan_out[8] (output)                    0.42    0.68   -0.26 (VIOLATED)

The only miss was a path from ``scan_en`` through the scan output gate to
``scan_out[8]``. It exists only in the flow mode, where ``scan_en`` is free
and bounded to one clk period, while the fabric chain's output delay is
8.33 ns, leaving 0.42 ns. In both sign-off modes ``scan_en`` is held, so the
grade's SDC drops that path in the flow mode with a written reason. So the
stages of release 1.2 already fit 8.75 ns at placement, and the SRAM read,
now a two-cycle path, was the one change that timing needed.

First synthesis of the grade
----------------------------

The first ``make grade-place`` on the grade's RTL (2939ac0) synthesized
release 1.0's sources: ``make grade-TARGET`` ran a second make that took
``RTL_FILES`` from the first one's environment. The register list showed it,
since it had neither ``u_regfile.length`` nor the new ``read_flag4``
registers. 54213bb takes the exported defaults out of the environment, and
the synthesis then read ``rtl_114/``.

.. list-table::
   :header-rows: 1

   * - Sources
     - Commit
     - Cells
     - Registers
     - Cell area (um2, macros in)
   * - Release 1.2 (``make synth-1-2``)
     - a69d4c0
     - 35,783
     - 5,034
     -
   * - Release 1.2's RTL, grade constraints
     - 3c51366
     - 35,911
     - 5,025
     - 3,501,283
   * - Grade, first synthesis
     - 54213bb
     - 35,961
     - 5,048
     - 3,502,834
   * - Grade, root gate without the decision pair
     - 2291495
     - 35,923
     - 5,048
     - 3,503,544

The grade adds a read flag per ring macro, a tag stage in the sequencer, a
decision read stage and a slot bit, 23 registers in all. Q stays 2, since
the cases and ``ID`` are Q = 2's, and the count stays near 36,000 as in
release 1.2.

Placement
---------

Placement of the grade (54213bb) met the target with room. ``make paths``
with the placed DEF reported, at the slow corner:

.. code-block:: text

   worst path of clk           coefficients[48] -> sum_re[19]   arrival 8.02  required 8.12   +0.10
   si_valid to the root gate   input delay 3.50, arrival 5.28  required 8.26                   +2.97
   si_start to si_ready        input delay 3.50, arrival 4.56  required 4.99                   +0.42
   ring 0 read data to merge   arrival 2.74                    required 7.99                   +5.25

The worst register path is the regenerator's carry-save tree, at 8.02 ns
against 8.12. The ``si_valid`` term of the root gate takes 1.78 ns inside the
block and has 2.97 ns to spare, and the ``si_start`` to ``si_ready``
feed-through takes 1.06 ns of the 1.49 ns between the two port budgets
(+0.42 ns). Ring 0's read bus needs no merge register midway: it had 5.25 ns
to spare at placement and the routed layout keeps it within the cycle. No
stage had to be split.

With 2291495 (the root gate no longer held open for the decision pair) the
worst placed endpoint became ``so_csi[8]``, an output port, at -0.10 ns
(arrival 5.09, required 4.99), while the feed-through kept +0.40 ns and the
bus +5.26 ns. Both runs are within the 5% target.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS (ns)
     - Routed setup, slow (ns)
     - Routed hold, slow and fast (ns)
     - Overflow
     - Router DRC
   * - Release 1.2's RTL (3c51366)
     - -0.26 (flow mode only), clk +0.19
     -
     -
     -
     -
   * - Grade (54213bb)
     - +0.10
     - +0.328
     - +0.116, +0.005
     - 0
     - 0
   * - Grade (2291495)
     - -0.10
     - +0.395
     - +0.080, +0.016
     - 0
     - 0

On the routed layout of 2291495, with the clock tree and extracted
parasitics, ``make grade-paths`` gave +1.15 ns for the ``si_valid`` term of
the root gate, which now meets a gate clock that arrives early, +0.40 ns for
the ``si_start`` to ``si_ready`` feed-through, and +0.40 ns on the worst
register path. Ring 0's read data reached the merged read register 5.99 ns
after the edge, clock latency included, with 4.60 ns to spare. These are the
router's own timing with the platform's extraction. The sign-off figures are
in the grade's sign-off record.

Placed hold shows -0.63 ns at the SRAM data inputs with ideal clocks. The
clock tree's lead of the SRAM clock over its interface registers mends it,
as in release 1.x: after the tree the slow corner showed leads of 0.950 to
1.166 ns (``make grade-clock-report``) against the 0.9 ns that the macro
inputs' hold needs.
