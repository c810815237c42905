Idle power and the root clock gate
==================================

The power script on the first routed layout (Q = 2) measured the three
workloads at the typical corner over standard cells:

.. code-block:: text

   Run       Window                                Internal Switching   Leakage  Total mW
   workload  21120 clk cycles from 235030.3 ns        5.132     4.417     0.009     9.558
   partial   21120 clk cycles from 235030.3 ns        2.128     1.249     0.009     3.386
   idle      16000 clk cycles from 22023.7 ns         1.539     0.729     0.009     2.277
   idle / full                         23.8%        15%  FAIL
   idle energy per clk cycle        24.91 pJ      12 pJ  FAIL

Of the 2.28 mW in idle, 1.67 mW was the clock network. The idle activity file
showed every leaf of the compute tree toggling on every cycle: 62 leaf nets
that reach 66 region clock gates and about 260 ungated flops (sequencer 164,
register file 58, bridge 39). The region gates are spread along the whole
strip, so the ungated part of the tree ran its full length.

We added a root gate at the clock entry (``u_gate_compute``), below which all
units but the bridge's request side run. Its enable is ``si_valid``, any unit
busy, a register access under way, or the compute reset, held two cycles
after the activity ends so that registered event pulses are counted. The
design review table has this as R6.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without root gate
     - With root gate
     - Limit
   * - Full load (mW)
     - 9.558
     - 8.321
     -
   * - Partial load (mW)
     - 3.386
     - 1.749
     -
   * - Idle (mW)
     - 2.277
     - 0.504
     -
   * - Idle / full
     - 23.8%
     - 6.1%
     - 15%
   * - Partial / full
     - 35.4%
     - 21.0%
     - 40%
   * - Idle energy a cycle
     - 24.91 pJ
     - 5.51 pJ
     - 12 pJ

Both columns come from ``make power`` on routed layouts of the same flow; the
second is the layout of commit 95aae68's RTL. The enable path from
``si_valid`` to the root gate was the worst path before repair at the clock
tree (-2.98 ns), and repair closed it. The simulation has zero delay, so
glitches are not counted, and 2.5 to 4.4% of net time is unknown (X) in the
windows, which counts as no toggling.
