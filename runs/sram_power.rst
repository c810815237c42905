SRAM power from access counts
=============================

The six 2048x64 SRAMs of the block (five ring macros ``u_ring.u_ring0..4.u_macro``
and the decision SRAM ``u_pass_sequencer.u_dec.u_macro``) each sit behind a
clock gate that pulses only for an access. The power check gave them 0.178 mW
at full load in release 2.0's window, far below what their access energy
suggests, so we counted the accesses and priced them directly.

Energies
--------

From the kit's SRAM Liberty, typical corner, pin A_CLK (energy in pJ a rising
edge, every fall_power is 0):

.. list-table::
   :header-rows: 1

   * - Condition
     - Energy (pJ)
   * - A_MEN & !A_WEN & A_REN (read)
     - 122.3940
   * - A_MEN & A_WEN & !A_REN (write)
     - 155.3678
   * - A_MEN & A_WEN & A_REN
     - 156.4309
   * - !A_MEN & A_WEN & !A_REN
     - 0.6834
   * - !A_MEN & !A_WEN & A_REN
     - 0.5559
   * - !A_MEN & A_WEN & A_REN
     - 2.0936
   * - !A_MEN & !A_WEN & !A_REN, A_MEN & !A_WEN & !A_REN (clock without access)
     - 0

The cell's leakage is 1,584.1239 nW a macro. The data, address and mask pins
carry small per-toggle energies of their own, which the count leaves out.

Method
------

``make sram-power`` (release 1.2, from ``make eco-sources-1-2``, 10.9375 ns)
and ``make grade-sram-power`` (the grade, design_114.json, 8.75 ns) run the
workload, partial and idle tests on the RTL with ``tests/sram_access_count.sv``
as a second top. It opens the power check's window by the same rule and sorts
every rising A_CLK edge by A_MEN, A_WEN and A_REN. ``scripts/sram_access_power.py``
prices each edge with the Liberty group whose condition holds and divides by
the window. The script was seen to fail on a log missing a macro, on unknown
enables, on reads that disagree with the edges, on an unclosed window, and on
a Liberty with overlapping conditions or without pin A_CLK. Run at 25fd924.

Results
-------

Every ring macro has the same counts, so one row stands for each of the five.
Clock edges without an access were 0 in every window.

.. list-table::
   :header-rows: 1

   * - Release, mode
     - Window
     - Ring macro reads / writes
     - Ring macro mW
     - Decision reads / writes
     - Decision mW
     - Six macros mW
     - Power check mW
   * - 2.0 and 3.0, workload
     - 21,120 cycles, 184.800 us
     - 1,705 / 341
     - 1.4159
     - 856 / 1,070
     - 1.4665
     - 8.556
     - 0.178
   * - 2.0 and 3.0, partial
     - 21,120 cycles, 184.800 us
     - 341 / 341
     - 0.5125
     - 0 / 215
     - 0.1808
     - 2.753
     - 0.065
   * - 2.0 and 3.0, idle
     - 16,000 cycles, 140.000 us
     - 0 / 0
     - 0
     - 0 / 0
     - 0
     - 0.0095
     - 0.010
   * - 1.2, workload
     - 21,120 cycles, 231.011 us
     - 1,705 / 341
     - 1.1327
     - 856 / 1,070
     - 1.1732
     - 6.846
     - 0.719 (integration notes)
   * - 1.2, partial
     - 21,120 cycles, 231.011 us
     - 341 / 341
     - 0.4100
     - 0 / 213
     - 0.1433
     - 2.203
     -
   * - 1.2, idle
     - 16,000 cycles, 175.008 us
     - 0 / 0
     - 0
     - 0 / 0
     - 0
     - 0.0095
     -

Mode totals include leakage (0.0016 mW a macro). Release 3.0 has the grade's
netlist and bench, so its counts are the grade's. The ring takes 8,525 reads
and 1,705 writes a symbol and the decision SRAM 856 reads and 1,070 writes,
exactly the expected figures, and the grade's window opens at 188,645,625 ps
as in the power check's netlist run. Release 1.2's window is 10.938 ns a
cycle because the simulator rounds the period to 1 ps. The power check's
figures for the grade are from ``make grade-power`` on the routed layout.

Cause
-----

The analysis prices each conditional A_CLK entry at the clock's rate times
the product of the enables' static probabilities, as if they were independent
of the gated clock. For ring 0 in the grade's workload SAIF, the clock pin
(``_00450_``) has 4,092 toggles (2,046 rises, equal to the counted 1,705 reads
and 341 writes) and the duties are A_MEN 0.0969, A_WEN 0.0161 and A_REN
0.0807. The product of duties gives 1.236 pJ a rising edge, about 0.0137 mW
for the macro, where each edge is in fact an access of 122 or 155 pJ
(1.4159 mW). The weighting thus understates the clock-pin power about a
hundredfold, which matches the power check's 0.178 mW against 8.556 mW.

Not done
--------

The analysis's own figure for one macro (an instance report on the routed
layout) was not run, so the 0.0137 mW is a hand figure from the SAIF and the
Liberty, compared only with the six macros' 0.178 mW total. Release 1.2's
power check was not rerun. No fix of the power check is proposed here.
