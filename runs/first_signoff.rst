First whole sign-off run
========================

The first routed layout (Q = 2, before the root clock gate) went through a
whole ``signoff run`` to see every class of violation. It ran for 52 minutes;
the extra DRC rules were still running then and were stopped, so DRC gave no
verdict.

What failed
-----------

.. code-block:: text

   ERROR rtl          yosys exited with 1: ... ERROR: Cannot add cell `\constant_0'
                      because a signal with the same name was already created
   ERROR structure, equiv, crossings, power, ir   (the same error)
   FAIL  parasitics   2 of 42567 loaded nets have no or partial parasitics:
                      constant_0, constant_1
   FAIL  constrained  input_delay/func: 9 inputs have no set_input_delay: scan_in[0] ...
   FAIL  sdc          driver/func: scan_in[0] ... no [[timing.port]] gives its driver
   ERROR gatesim      the bench did not compile (fork sync variable lost in a
                      split function)

Cause and fix
-------------

The tie cell and the net it drove were both named ``constant_0``, which the
sign-off command's netlist reader refuses; the final stage now names the tie
instances apart, and structure, equiv, crossings and parasitics pass on the
next layout. Once stitched, ``scan_in`` reaches the scan flops' data pins in
func too, so the SDC now gives the scan ports their 40% budget in every mode
and the configuration a func entry with the driver. The bench was rewritten
without forks and with waits on module-level targets, after which Verilator's
coverage and split builds compile it.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fixes (on the next layout, with ``--only``)
   * - structure, equiv, crossings
     - ERROR
     - PASS (7 of 7, 6 of 6, 8 of 8)
   * - parasitics
     - FAIL (2 nets)
     - PASS (3 of 3)
   * - sdc, constrained, exceptions
     - FAIL, FAIL, PASS
     - PASS (21 of 21, 19 of 19, 3 of 3)
   * - slack, electrical, clocks
     - PASS
     - PASS (setup slack 0.58 ns, hold 0.077 ns)
   * - lvs, routing, grid, placement, antenna
     - PASS
     - not run again until the release run
