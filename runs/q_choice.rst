Choice of Q from the first synthesis count
==========================================

The specification plans about 33,000 cells and lets Q, the number of
neighbours on either side, be 2 to 4 after trial synthesis. We synthesized the
whole block at each Q with the project's synthesis script (slow corner,
registers kept by name, same polarity, technology LEF for wire estimates) on
the RTL of commit f3d8589, where only the parameter differs.

.. list-table::
   :header-rows: 1

   * - Q
     - Cells
     - Registers
     - Clock gates
     - Area with macros (mm2)
     - Distance from 33,000
   * - 2
     - 35,785
     - 5,021
     - 86
     - 3.503
     - +2,785
   * - 3
     - 45,797
     - 5,445
     - 88
     - 3.620
     - +12,797
   * - 4
     - 56,601
     - 5,865
     - 90
     - 3.743
     - +23,601

Q = 3 ran in ``build/naivasha_ici`` and Q = 2 and 4 in side folders with
``make synth Q=N BUILD=...``. The regenerator alone grows by about 9,500 cells
for each step of Q, because each step adds four 12 x 22 Booth-recoded complex
band terms to the carry-save tree. Everything else changes little.

Q = 2 comes nearest the planned size, so the top's parameter default is now 2,
the cases are regenerated with ``make cases`` (``--q 2``), and ``ID[3:0]``
reads 2. Throughput does not depend on Q. The cell count is an estimate before
scan, clock tree and repair; no function was added or removed to reach it.
