Unknown nets in the power windows
=================================

The power check takes each net's toggles and duty from a gate-level run of
the routed netlist, and a net that is unknown (X) counts as not toggling.
The release 1.0 report ended with these lines:

.. code-block:: text

   workload: nets were unknown (X) for 2.8909% of their time in the window.
   partial: nets were unknown (X) for 3.1913% of their time in the window.
   idle: nets were unknown (X) for 4.6931% of their time in the window.

Sources
-------

We traced every unknown net of the three release activity files to its
driver in the final netlist. Each of them was X for the whole window, and
they fall into two groups.

.. list-table::
   :header-rows: 1
   :widths: 24 14 22 40

   * - Source
     - Nets
     - Runs
     - Cause
   * - Empty nets of the layout
     - 1,232
     - all three
     - Nets emptied in the detailed placement stage stay in the database
       with no pin and no wire (``- net793 + USE SIGNAL ;``, first in
       ``place.def``). The netlist declares them as wires that nothing
       drives, so the simulator reports them as X.
   * - SRAM read register
     - 64 outputs and one buffer each, for every macro concerned
     - idle (all six macros, 768 nets), partial (decision SRAM, 128 nets)
     - The kit's SRAM model starts its read register at X, and the random
       start of the runs covers only the cells' flops and latches. In idle
       no SRAM clock pin toggles from time 0 on, and in the partial run the
       decision SRAM is written but never read.

The shares follow from these counts over the 42,616 nets of the activity
file: 1,232 nets give 2.8909% in the workload window, 1,360 give 3.1913% in
the partial window and 2,000 give 4.6931% in idle. No input port, flop or
other net was unknown. The bench drives the stream and AHB inputs to 0 or to
random values while they are idle, so no bench change was needed and there
is no ``eco/20_bench_inputs.patch``. No SRAM word was read before it was
written either. In a partial run from time 0 with the kit's start, the ring
SRAM outputs were X only for their first 4.06 us, until the first read.

Fix
---

The window module (``tests/power_window.sv``) now fills the array and the
read register of all six SRAM models with random values at time 0, as
silicon starts. ``make power POWER_SIM_ARGS=+sram_start=unknown`` keeps the
kit's start.

The power check now counts the empty nets apart, because they have no pin to
carry activity and no parasitics (the extracted SPEF holds 41,384 nets). The
unknown share is taken over the nets with pins and is printed for every run,
and any net with a pin that is X in the window fails the check, naming its
driver. With the SRAMs started at X the check fails as below:

.. code-block:: text

   Run       Nets with pins   Unknown nets       Unknown time   Pinless nets
   workload           41384              0            0.0000%           1232
   partial            41384            128            0.3093%           1232
   idle               41384            768            1.8558%           1232

   FAIL: partial: 128 nets with pins are unknown (X) in the window, such as _00328_ (from u_pass_sequencer.u_dec.u_macro/A_DOUT[0])
   FAIL: idle: 768 nets with pins are unknown (X) in the window, such as _00008_ (from u_ring.u_ring2.u_macro/A_DOUT[0])

The 128 and 768 nets plus the 1,232 empty ones give the release shares again.

Results
-------

Every run is on release 1.0's routed layout (commit 712ac67), and every bench
run passed. The power figures below carry the six digits of the power
reports (``workload.json`` and the others beside ``power.txt``).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Release 1.0
     - SRAMs started at X
     - SRAMs started random
   * - Command
     - release run's ``make power``
     - ``make power THREADS=4 POWER_SIM_ARGS=+sram_start=unknown``
     - ``make power THREADS=4``
   * - Scripts
     - 712ac67
     - 2873551
     - 2873551
   * - Full load (mW)
     - 8.156411
     - 8.156411
     - 8.156411
   * - Partial load (mW)
     - 1.610996
     - 1.610996
     - 1.610997
   * - Idle (mW)
     - 0.388117
     - 0.388117
     - 0.388122
   * - Idle / full
     - 4.7584%
     - 4.7584%
     - 4.7585%
   * - Partial / full
     - 19.7513%
     - 19.7513%
     - 19.7513%
   * - Idle energy a cycle
     - 4.2450 pJ
     - 4.2450 pJ
     - 4.2451 pJ
   * - Unknown nets with pins (workload, partial, idle)
     - not counted
     - 0, 128, 768
     - 0, 0, 0
   * - Check
     - pass
     - FAIL (unknown nets)
     - pass

The run with the kit's start repeats the release figures exactly, and the
workload activity file of the random start is byte for byte the release
one. The SRAM outputs that were X do not toggle in silicon either, since
their macros are not read in those windows, so only their duty changed.
That moved idle power by 5 nW and partial load by 1 nW, and the printed
figures (8.156, 1.611 and 0.388 mW, 4.8%, 19.8% and 4.25 pJ) stay as
released.

What remains unknown is the 1,232 empty nets. They have no pin and no
parasitics, so no activity on them can reach a figure, and their bound is
0 mW on all three loads, 0 on both ratios and 0 pJ on the idle energy. The
design itself leaves no net with a pin unknown in any window.

Not checked
-----------

The random SRAM contents come from the simulator's default seed, and other
seeds were not run. The empty nets are still in the layout, because removing
them is a change of the flow. The sign-off bench was not changed, so it was
not rerun. Glitch power is still left out.
