Clock gate rules of the memory BIST part
========================================

The gate checker in ``tests/clock_gate_rules.sv`` runs beside every bench run
of the memory BIST part with ``+gate_rules_mbist``. Until now that mode gave
the memory test's allowance to every write of 1 to ``MBIST`` bit 0, whatever
its size, its response, and whether the start was taken. The end of such a
write let the root gate pass 81,923 + 3 more edges and the input stage one
more edge. In the ``registers`` run the first such write is the wrong-size
write of 0xFFFFFFFF to ``MBIST``, answered with ERROR, which ends at clk edge
10,667, so the root gate went unjudged from there to edge 92,593. A refused
start or a write answered with ERROR runs no test, so that allowance hid any
root gate left open after it.

Such a design is kept as
``eco/release_4_1/checks/refused_start_keeps_clock.patch``, which applies
after release 4.0's patches to the copy. Its ``compute_active`` also takes
``mbist_refused``, so a refused start keeps the root clock running until the
next start that is taken. With the old rules it passed the ``registers`` run
(root gate open at 83,073 of 85,282 quiet edges, against 82,938 for the
released design).

Cause and fix
-------------

The allowance came from the write, not from the test. The checker now
credits a test only when the ports show it taken. A taken start drops
``si_ready`` at the edge E0 that takes it, and the test holds it low to its
end edge E81,923 (Specification, Memory BIST, Algorithm). The checker takes
E0 as the edge after which ``si_ready`` falls while a write of 1 to ``MBIST``
bit 0 is in its data phase, ``rst_n`` is high, no carrier is offered and the
block holds no symbol or result. Nothing else drops ``si_ready`` there,
because the write queue, the ring and the records are empty.

The edges come from the RTL. ``compute_active`` in ``naivasha_ici.v`` takes
``mbist_running``, which ``ici_mbist`` sets at E0 and clears at the edge of
the last compare, E81,923. ``active_tail`` holds the root gate's enable two
edges more, so the gate may pass up to E81,925. The input stage's enable
takes ``mbist_end`` at E81,923 alone, where the writer clears its pointers.
So each edge of a taken test, while ``si_ready`` is still low and up to
E0 + 81,923, allows the root gate that edge and two more, and the end edge
allows the input stage one edge. A compute reset ends the allowance with the
test. If the write that took the test ends with ERROR, outside a fabric
reset, the allowance is withdrawn. Without ``+gate_rules_mbist`` nothing of
this is active, and the grade's and the compact part's rules are unchanged.
The Specification, Closing rules, has the new rows.

Two scratch copies of the checker confirmed the edges on release 4.0's
``registers`` run, where the first test is taken at E0 = 13,377. With a tail
of one edge the run fails at clk edge 95,302 (E81,925), and with a test of
81,922 edges it fails at 95,300, where the input stage is clocked at the
test's end.

Runs
----

Every run used the simulator command that ``make -n mbist-gate-rules``
prints, on copies of the sources made in our own build folder as
``make mbist-sources`` makes them, because that target rewrites the shared
copy. Each run had ``+period_ns=8.75 +gate_rules_mbist``. Release 4.1 was
taken as its two patches stood (``10_access_priority.patch``
e3333ee2c84c, ``20_start_drops_waiting_decisions.patch`` e56ba2fe60c3).

The bad design on release 4.0, ``+test=registers +mbist_check
+mbist_complete=1``, fails after the refused start in test mode::

    [107292.500 ns] clock gate rules, clk edge 12262: root gate passed a clk edge 1 edges after the last one the rules allow
    BENCH FAIL: clock gate rules: root gate passed a clk edge 1 edges after the last one the rules allow

The patch applies to release 4.1's copy as well (offset 1 line), and the
same run fails at the same edge there.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Old rules
     - New rules
   * - Bad design, ``registers``
     - pass
     - fail at clk edge 12,262
   * - Release 4.0, eleven runs
     - pass
     - pass
   * - Release 4.1, eleven runs
     -
     - pass
   * - Grade (``rtl_114``), eleven runs, without ``+gate_rules_mbist``
     - pass
     - pass, summary lines identical

The summary lines of release 4.0:

.. code-block:: text

   smoke: root gate open at 51 of 312 quiet clk edges, input stage clocked 5 times for 17 symbols, 0 memory tests taken and 0 ended
   workload: root gate open at 65 of 37970 quiet clk edges, input stage clocked 4 times for 4 symbols, 0 memory tests taken and 0 ended
   partial: root gate open at 62 of 58503 quiet clk edges, input stage clocked 0 times for 4 symbols, 0 memory tests taken and 0 ended
   idle: root gate open at 10 of 20018 quiet clk edges, input stage clocked 0 times for 0 symbols, 0 memory tests taken and 0 ended
   mbist: root gate open at 82004 of 82818 quiet clk edges, input stage clocked 1 times for 1 symbols, 1 memory tests taken and 1 ended
   backpressure+framing: root gate open at 159 of 10481 quiet clk edges, input stage clocked 0 times for 0 symbols, 0 memory tests taken and 0 ended
   latency8k+ring_full: root gate open at 120 of 850 quiet clk edges, input stage clocked 2 times for 5 symbols, 0 memory tests taken and 0 ended
   registers: root gate open at 82938 of 85282 quiet clk edges, input stage clocked 3 times for 3 symbols, 2 memory tests taken and 1 ended
   compute_reset+fabric_reset: root gate open at 104886 of 110071 quiet clk edges, input stage clocked 5 times for 5 symbols, 2 memory tests taken and 1 ended
   mbist_faults: root gate open at 44951 of 44976 quiet clk edges, input stage clocked 0 times for 0 symbols, 1 memory tests taken and 0 ended
   mbist_faults, restart: root gate open at 81816 of 81860 quiet clk edges, input stage clocked 0 times for 0 symbols, 2 memory tests taken and 1 ended

Release 4.1 gives the same lines but three: ``smoke`` (root gate open at 47
of 310 quiet edges, input stage clocked 4 times), ``backpressure+framing``
(159 of 10,477) and ``compute_reset+fabric_reset`` (104,877 of 110,062).
A test taken but not ended is one that a compute reset cut or that the run
left running. The input stage's count, which restarts at each compute reset,
no longer holds the tests' end edges, so ``registers``,
``compute_reset+fabric_reset`` and the restart run show one less than under
the old rules.

Not run
-------

``make mbist-gate-rules`` itself was not run, only its commands on our own
copies. ``make power`` now passes ``+gate_rules_mbist`` to its netlist runs
as well; they start no test, and in the release run of baae33f they passed
on the memory BIST part's routed netlist, as did all eleven RTL runs of
``make mbist-gate-rules`` and the grade's and compact part's runs. The compact part's
runs were not run apart from the grade's, whose RTL and bench they share.
The grade was run on ``rtl_114`` (release 2.0), not on release 2.1's copy.
The withdrawal for a write answered with ERROR was tried once, on a scratch
bridge that answers a write of START with ERROR after it lands. There the
bench stopped first (``mbist: timed write of 0x01c ended with ERROR``), and
the summary showed the take withdrawn (0 memory tests taken), so no gate
failure from it was seen.
