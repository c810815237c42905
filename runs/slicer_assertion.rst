Slicer assertion from a random start
====================================

The slicer hands its decision words to the sequencer through a two-word write
buffer, whose state is the pair ``head_full`` and ``second_full``. An
immediate assertion in ``rtl/ici_slicer.v`` (line 231) checks at every ``clk``
edge that a word never arrives at a full buffer::

    assert (!(push && second_full && !pop));

In release 1.0 the check runs in reset as well. The flags are cleared by the
slicer's ``rst_n``, which is ``compute_rst_n`` from the reset synchronizer
``u_reset_sync_clk``, so before that reset has acted they hold whatever the
simulator started them at.

Failing run
-----------

We built the release bench and RTL in Verilator as the sign-off bench does,
with random initial values available, and ran the smoke test from seed 7::

    verilator --binary --timing --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
        -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --timescale 1ns/1ps \
        --top-module naivasha_ici_tb -Mdir build/random_start/obj -o bench -j 4 \
        KIT_MODELS rtl/*.v (design.json order) tb/naivasha_ici_tb.sv
    build/random_start/obj/bench +verilator+rand+reset+2 +verilator+seed+7 +test=smoke

``KIT_MODELS`` is the Makefile's list of the kit's cell and SRAM models. The run
stops at the first ``clk`` edge (5.469 ns, printed as 5 ns)::

    [5000] %Error: ici_slicer.v:231: Assertion failed in naivasha_ici_tb.dut.u_slicer: 'assert' failed.
    %Error: rtl/ici_slicer.v:231: Verilog $stop

The same run with every register at 0 passes (843 results in 5,327 ``clk``
cycles).

Cause
-----

The obvious fix, checking only while the slicer's ``rst_n`` is high, is not
enough for seed 7. With it the run still stops at the same edge, on line 234
of the patched file. The bench sets ``rst_n`` low at time 0. A four-state
simulator sees that as a fall from X and clears every asynchronous register at
once. Verilator starts the pin at a random 0 or 1, and when it starts at 0
there is no fall. The synchronizer then keeps its random stages until the
first ``clk`` edge, and in seed 7 ``compute_rst_n`` is high at that edge while
the pin is low. Nothing inside the slicer can tell this apart from a released
reset.

A side build with a wrapper that dumps a trace (its random draw differs from
the plain build, so its seed numbers do too) showed both kinds of start. In
one, ``u_reset_sync_clk.stages`` started at ``10``, so ``compute_rst_n`` was
high from time 0 and fell only at the first edge. In the other, the stages
started at ``00`` and ``compute_rst_n`` never fell, so ``second_full`` kept
its random 1 through the reset and the assertion fired at the edge after the
first push, at 4,195 ns. This second case is an artefact of modelling an
asynchronous reset by its edge. In silicon the reset acts on its level.

Fix
---

Two patches are applied by ``make eco-sources`` to the copy in
``build/eco``. Release 1.0's ``rtl/`` and ``tb/`` are unchanged.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Patch
     - Change
   * - ``eco/10_slicer_assert.patch``
     - The assertion is checked only while ``rst_n`` is high.
   * - ``eco/20_bench_reset_edge.patch``
     - The bench drives ``rst_n`` high at time 0 and lets it fall at 0.1 ns,
       before any clock edge, so that the fall is an edge in every simulator.

Each patch is needed for a different start. ``make random-start`` runs seeds
7 and 49, and ``ECO_PATCHES`` picks the patches applied:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Patches
     - Seed 7
     - Seed 49
   * - none (release 1.0 sources)
     - assertion, first edge
     - assertion, first edge
   * - slicer only
     - assertion, first edge
     - pass
   * - bench only
     - pass
     - assertion, first edge
   * - both
     - pass, 843 results
     - pass, 843 results

Netlist
-------

We synthesized the patched copy with release 1.0's script and settings::

    make synth BUILD=build/eco_synth RTL_FILES="build/eco/rtl/... (all 14)" THREADS=4

and release 1.0's sources with ``make synth THREADS=4``. Both give 35,900
cells, and the netlists are byte-identical:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Netlist
     - SHA-256
   * - ``build/naivasha_ici/synth/naivasha_ici.v``, release 1.0 sources
     - ``a4190beda12a87a464a823b071c859b01733025f20e495b0532d946f358df8db``
   * - ``build/eco_synth/synth/naivasha_ici.v``, patched copy
     - ``a4190beda12a87a464a823b071c859b01733025f20e495b0532d946f358df8db``

Release 1.0's netlist in the main build folder has the same sum. The
two synthesis logs differ only in their own output paths. The bench patch
does not reach synthesis.

Seed run in sign-off
--------------------

``eco/design.json`` names the patched copy and adds the run ``+test=smoke
+verilator+rand+reset+2 +verilator+seed+7``, the twelfth the bench allows.
The sign-off bench builds with ``--x-initial unique`` and starts each run with
its own ``+verilator+seed+1``, then the entry's plusargs and ``+period_ns``.
The later seed wins, which we checked on the built bench: seed 1 alone passes,
and the line as sign-off gives it fails as seed 7 does. We ran

::

    signoff run /tmp/slicer_signoff.toml --only design,bench --out build/signoff_bench

with a configuration that includes the locked limits and the sources file and
is otherwise ``signoff/naivasha_ici.toml`` with ``design = "eco/design.json"``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Copy in ``build/eco``
     - Bench items
     - Seed-7 run
   * - unpatched
     - 15 of 16
     - ``ici_slicer.v:231: Assertion failed``
   * - slicer patch only
     - 15 of 16
     - ``ici_slicer.v:234: Assertion failed``
   * - bench patch only
     - 16 of 16
     - pass
   * - both patches
     - 16 of 16
     - pass

Design passed 14 of 14 items every time. Run alone, the bench took 28 to 29 s
for all twelve runs. The eleven release runs pass on the patched copy, and the smoke
run in the simulator with the clock gate checker gives the same result and
gate line on the patched copy as on release 1.0.

Other seeds
-----------

Seed 7 is one start of many. Over seeds 1 to 200 of the smoke test in our own
Verilator build, both patches together leave 6 failures:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Sources
     - Passed
     - Failures
   * - release 1.0
     - 172
     - 12 at the first edge, 8 after reset on the assertion, 8 wrong results
   * - slicer patch
     - 177
     - 7 at the first edge, 8 after reset, 8 wrong results
   * - bench patch
     - 192
     - 2 at the first edge (49, 175), 2 after reset, 4 wrong results
   * - both patches
     - 194
     - 2 after reset on the assertion (55, 106), 4 wrong results (28, 37,
       167, 180)

The failures after reset stop on the assertion at 4,195 ns. The wrong results
are in symbol 3, carrier 0, except one in symbol 0 on the release sources. A
trace of one such seed showed an internal reset net that starts at its
asserted level and so never sees an edge, which leaves the registers behind
it at their random start values. We did not trace each of the six.

``make random-sweep`` (added after release 1.1) settles it for all six. It
builds the bench twice on release 1.1's sources, once as sign-off does and
once with ``tests/reset_sync_edge.sv``, which starts both reset
synchronizers released, so that their outputs fall with the reset pins and
every asynchronous reset in the design sees an edge. Silicon applies an
asynchronous reset at its level and needs no such edge::

    plain: 194 of 200 seeds pass; failing: 28 37 55 106 167 180
    edge: 200 of 200 seeds pass; failing: none

The six failures are therefore the simulator's edge-only reset and not the
design. The sweep fails unless every seed passes with the edge. On release
1.0's sources (``ECO_PATCHES=`` empty, 50 seeds) it failed, at seeds 7 and
49, which stop on the slicer's assertion. Built with Verilator's
``--x-initial-edge``, which fires the edges from X to the start values at time
0, release 1.0's sources pass 184 of 200 seeds and fail only at time 0 on the
assertion (16 seeds), which points at the same artefact. We did not follow
these seeds further, and they are not sign-off runs.

Checks on the patched copy
--------------------------

The release 1.1 run of ``make signoff`` judged the patched copy with the
whole sign-off command: bench 16 of 16, coverage, mutants, gate-level runs
(24 of 24, the seed-7 run on both netlists among them) and the RTL
equivalence passed (``release.rst``). The project's ``gate-rules`` and
``power`` still read ``design.json`` and the release 1.0 sources, whose
logic is the same.
