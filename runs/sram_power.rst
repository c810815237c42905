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

``make mbist-sram-power`` (the memory BIST part, eco/release_4_0/design.json,
8.75 ns, with the SRAM simulation shell) runs the same three tests and adds
the clean memory test (``+test=mbist +mbist_check +mbist_complete=1``). Its
window is the one that the run prints and the test's power check takes,
from ``FIGURE mbist_from_ns`` (the take edge E0) to ``FIGURE mbist_to_ns``
(E81,923). The test therefore runs once alone for those figures and again
with the counter set to them by ``+sram_from_ns`` and ``+sram_to_ns``. The
counter stops when either end misses a clk edge, and the script refuses a
log whose window differs from the figures that the same run prints. Each of
these was seen to fail: the counter without the plusargs and with a start
off a clk edge, the script on a log without ``mbist_to_ns`` and on one whose
``mbist_from_ns`` was moved by a cycle, and the target on a bench without
the test and on one that prints no ``mbist_to_ns``. Run at af43dfe.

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
   * - 4.0, workload
     - 21,120 cycles, 184.800 us
     - 1,705 / 341
     - 1.4159
     - 856 / 1,070
     - 1.4665
     - 8.556
     -
   * - 4.0, partial
     - 21,120 cycles, 184.800 us
     - 341 / 341
     - 0.5125
     - 0 / 215
     - 0.1808
     - 2.753
     -
   * - 4.0, idle
     - 16,000 cycles, 140.000 us
     - 0 / 0
     - 0
     - 0 / 0
     - 0
     - 0.0095
     -
   * - 4.0, memory test
     - 81,923 cycles, 716.826 us
     - 20,480 / 20,480
     - 7.9373
     - 20,480 / 20,480
     - 7.9373
     - 47.624
     -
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

Release 4.0's workload, partial and idle counts and windows equal the
grade's, since the BIST controller and its clock gate stay idle outside a
test. In the memory test each macro takes 5 reads and 5 writes a row in
each background, 20,480 of each, as the specification's March C- gives,
and every clock edge in the window is an access. The window opens at
336,875 ps, the first access follows two cycles later, and the shells
recognized one complete test in every macro and no abort.

The memory test row was first made with a scratch testbench, kept out of
the project, that reset the block, wrote 1 to ``MBIST`` (0x01C) over AHB and
took E0 and E81,923 from ``si_ready``. With the bench's own ``mbist`` run in
(e427705), ``make mbist-sram-power`` at 12889e4 gave the same counts in
every macro, 20,480 reads and 20,480 writes, 7.9373 mW a macro and 47.6241
mW for the six, over 716,826.250 ns and 81,923 cycles.

Sign-off configurations
-----------------------

The memory BIST part adds the counted power to each SRAM instance through
``macro_mw``, so that ``power_mw`` and the static drop carry it. The analysis
keeps each macro's leakage and its own duty-weighted clock-pin figure, so
``macro_mw`` is the access power alone, without leakage:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Workload
     - ``macro_mw``
     - Derivation
   * - ``signoff/naivasha_ici_mbist.toml``
     - ``workload``
     - 1.4665
     - The decision SRAM at full load, the busiest of the six: (856 x
       122.394 + 1,070 x 155.368) pJ in 184.800 us
   * - ``signoff/naivasha_ici_mbist_test.toml``
     - ``mbist``, between ``mbist_from_ns`` and ``mbist_to_ns``
     - 7.9358
     - Every macro in the memory test: 20,480 x (122.394 + 155.368) pJ in
       716.826 us

The first configuration's power and drop checks ran with the file as at
af43dfe on the part's routed layout (``make mbist-gds`` at a84605b), as
``signoff run signoff/naivasha_ici_mbist.toml --only power,ir``:

.. code-block:: text

   PASS  power        4 of 4 items passed, 270 s
   PASS  ir           2 of 2 items passed, 504 s
   drop/VDD  0.041333 % (at most 3), 0.496 mV at _36501_ (19.253, 944.633)
   drop/VSS  0.054667 % (at most 3), 0.656 mV at _36502_ (20.647, 949.065)
   figures: power_mw=23.927

Its ``macro_power_mw`` is 9.035 mW over the whole ``workload`` test, the
six times 1.4665 mW added plus the analysis's own 0.236 mW, which is thus
counted twice (2.7%).

The second configuration's power and drop checks ran at 12889e4 on the
same routed layout, with the bench's ``mbist`` run as the workload
(``signoff run signoff/naivasha_ici_mbist_test.toml --only power,ir``, the
command that ``make mbist-test-power`` runs):

.. code-block:: text

   PASS  power        4 of 4 items passed, 632 s
   PASS  ir           2 of 2 items passed, 964 s
   total      70.97 mW on the run test=mbist,mbist_check,mbist_complete=1,period_ns=8.75, mode func, corner typ_1p20V_25C
   drop/VDD   0.1025 % (at most 3), 1.23 mV at rebuffer6112 (1438.63, 1225)
   drop/VSS   0.083667 % (at most 3), 1 mV at rebuffer11624 (1408.5, 1228.19)

Its ``macro_power_mw`` is 59.312 mW: the six times 7.9358 mW added plus the
analysis's own 11.697 mW, which in the test, with every enable busy half
the time, is no longer small. The test's 70.97 mW thus counts about 11.7 mW
of SRAM power twice, and the counted figure for the block is about 59.3 mW
(11.66 mW of standard cells and the counted 47.62 mW of SRAMs). The drop of 0.103% is well inside 3% either way.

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
