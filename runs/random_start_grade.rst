Random start of the 114.29 MHz grade
====================================

``make grade-random-start`` builds the grade's RTL and bench with Verilator,
as the sign-off bench is built, and runs the smoke test from random register
values (``+verilator+rand+reset+2``) with seeds 7, 49 and 53. The bench is
built with ``tests/reset_level_start.sv``, so that every asynchronous reset
acts on its level from time zero, and the target says so in its first line.
Release 1.2's ``make random-start`` is unchanged, with seeds 7 and 49 and no
reset model.

The runs below used the sources of commit 58bebd5 (``rtl_114/``, ``tb/`` and
``design_114.json`` as committed), with the new random-start section of the
Makefile and ``tests/reset_level_start.sv`` in the working tree. The first runs
were made at 174d4ae, whose bench sources are the same, and gave the same
lines.

Cause of the plain misses
-------------------------

Every asynchronous reset in ``rtl_114/`` is ``compute_rst_n`` or
``fabric_rst_n``, the outputs of the two ``ici_reset_sync`` instances, or the
reset pin of a synchronizer itself. Verilator applies an asynchronous reset
only when its net falls. Seeds 37 and 49 start ``u_reset_sync_clk`` with
``stages[1]`` at 0, so ``compute_rst_n`` is low from time zero and never
falls. Flops whose clock gate stays shut through the reset keep their random
values. In both seeds the slicer's ``head_full`` and ``second_full`` are
still 1 when ``rst_n`` rises, and a stale word reaches the decision SRAM. In
silicon the low level clears these flops, so the misses are the simulator's
and not the design's. Seed 53 passes either way. It starts with ``test_mode``
and ``rst_n`` at 1, which holds ``compute_rst_n`` high through the
synchronizer's test term until the bench drives its pins at 0.1 ns.

The model is bound into ``ici_reset_sync``. At time zero it forces both
stages of each synchronizer to 1, which is one of the random starts. At
0.05 ns it sets them to 0 where the reset pin is low, as the level would, and
hands them back to their own logic. No clock edge comes before 4.375 ns, so
no flop sees the short released interval, and from 0.05 ns on each reset net
falls with an edge when it goes low. The model also stops the run if a
synchronizer's output is low at its first clock edge without having fallen.
A side build with the forces taken out stopped seeds 37 and 49 there at
4 ns.

Level model
-----------

Command::

    make grade-random-start BUILD=/var/cache/rs_work/naivasha_ici_114 THREADS=4

Output::

    random start: asynchronous resets modelled as level-sensitive from time zero by tests/reset_level_start.sv because the simulator applies them only on an edge
    seed 7: smoke: 843 results checked in 5597 clk cycles
    seed 49: smoke: 843 results checked in 5601 clk cycles
    seed 53: smoke: 843 results checked in 5599 clk cycles

The same build with ``RANDOM_START_SEEDS`` set to seeds 1 to 60 passed all
60.

Plain build
-----------

Command::

    make grade-random-start BUILD=/var/cache/rs_work/naivasha_ici_114 THREADS=4 RANDOM_START_MODEL= RANDOM_START_SEEDS="37 49"

Output::

    seed 37 FAILED: [5018000] %Fatal: naivasha_ici_114_tb.sv:302: Assertion failed in naivasha_ici_tb.fail: BENCH FAIL: smoke: result 5 (symbol 3 carrier 0): expected start 1 last 0 csi 224 q -200 i -613, got start 1 last 0 csi 224 q -189 i -607
    seed 49 FAILED: [5027000] %Fatal: naivasha_ici_114_tb.sv:302: Assertion failed in naivasha_ici_tb.fail: BENCH FAIL: smoke: result 5 (symbol 3 carrier 0): expected start 1 last 0 csi 224 q -200 i -613, got start 1 last 0 csi 224 q -189 i -607

Both stay misses of the plain build, for the cause above. Over seeds 1 to 60
the plain build passed 58, and only 37 and 49 failed.

Bad input
---------

To show that the check still fails on a design fault, ``rtl_114/`` was
copied to ``/var/cache/rs_work/bad_114/rtl_114``. In the copy's
``ici_input_writer.v``, ``records_used``, the writer's count of symbol
records in use, was moved to an always block of its own without a reset, so
that it starts random. ``/var/cache/rs_work/bad_114/design_114.json`` is
``design_114.json`` with its file list pointing at the copy. The grade's
sources were not changed.

Command::

    make grade-random-start BUILD=/var/cache/rs_work/naivasha_ici_114_bad THREADS=4 RANDOM_DESIGN=/var/cache/rs_work/bad_114/design_114.json

Output::

    random start: asynchronous resets modelled as level-sensitive from time zero by tests/reset_level_start.sv because the simulator applies them only on an edge
    seed 7: smoke: 843 results checked in 5597 clk cycles
    seed 49 FAILED: [4196000] %Fatal: naivasha_ici_114_tb.sv:302: Assertion failed in naivasha_ici_tb.fail: BENCH FAIL: smoke: result 1 (symbol 1 carrier 0): expected start 1 last 0 csi 211 q -301 i -263, got start 1 last 0 csi 208 q 515 i -530
    seed 53 FAILED: [4169000] %Fatal: naivasha_ici_114_tb.sv:302: Assertion failed in naivasha_ici_tb.fail: BENCH FAIL: smoke: result 1 (symbol 1 carrier 0): expected start 1 last 0 csi 211 q -301 i -263, got start 1 last 0 csi 208 q 515 i -530

The target failed. A probe of the same build showed ``records_used`` at 0, 2
and 3 when ``rst_n`` rises in seeds 7, 49 and 53, so seed 7 passes because
it happens to start the count at 0.
