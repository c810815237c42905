Memory test survivors
=====================

The release 4.0 part adds the memory test controller ``ici_mbist`` to the
grade's RTL. The mutant check of sign-off passed its bars but left three
survivors in the new logic. We tried a proof or a control for each on the
sources from ``make mbist-sources`` (``build/eco_4_0/rtl``).

============  ===========================================  ================================  ==========================
Survivor      Mutant                                       Check                             Result
============  ===========================================  ================================  ==========================
7             ``u_mbist.sram_active`` stuck at 0            access rule, control case         no counterexample in 56 steps
106           ring macro 0 ``access_flag`` never reset      ``prove_mbist_survivors.py``      equivalent (PASS, 74 s)
106 control   the same flag reset to 1                      ``prove_mbist_survivors.py``      FAIL as expected (8 s)
99            writer's ``mbist_end`` clear stuck at 0       end-state invariants              undecided, stopped at 25 min
============  ===========================================  ================================  ==========================

Survivor 106
------------

The macro gate's enable holds ``access_flag`` itself, so a flag that powers
up at 1 opens its own clock and loads the idle ``load[0]`` at the first edge
in reset. We proved the ring with the flop's reset removed equivalent to the
original by k-induction from reset, with the flop free at power-up. Two
harness details differ from the grade's proof. ``sram_active`` is compared
only out of reset, because it reaches only the test start, whose flops the
same reset holds. The test request is a free input that takes every macro at
once, so the harness assumes the access rule at the SRAM clock pins, which
the access rule proof shows for the part::

    access_flag_without_reset    ici_ring  PASS    expected PASS as expected in 74 s: 79 register pairs, 4 free to differ, SRAMs u_ring0, u_ring1, u_ring2, u_ring3, u_ring4
    access_flag_reset_high       ici_ring  FAIL    expected FAIL as expected in 8 s: ...; fails assert (original_sram_active == mutant_sram_active);

Without the access rule assumption the induction failed on ``ring1_rdata``.
In that trace a test write followed a test read at the next edge.

Survivor 7
----------

We added a control to the access rule proof that wires ``1'b0`` to the
controller's ``sram_active`` and ran it on the part at the default search
depth of 56 steps. No counterexample was found in 745 s, so the control
failed as a control and it is not in the script. The other cases were as
expected on the part (``access_rule`` PASS in 28 s, seven controls FAIL), and
the grade's default run was unchanged (``access_rule`` PASS in 10 s, four
controls FAIL). A start beside an SRAM access needs a block that looks idle
while an access is still in flight. We did not find out whether such a state
is reachable or only lies deeper than 56 steps.

Survivor 99
-----------

An idle writer's pointers are consistent wherever they are. We tried to show
that at a test's end the writer already holds what the clear writes: an
empty queue, no open symbol, zero occupancy, no flags or pulses, and the
input position equal to the ring position. The check runs in the access rule
harness with invariants on the records (``writer_state_at_test_end``). Two
inductions failed on invariants that we then corrected (the ring index gap
and an occupancy bound). The third run was still waiting for the solver after
25 minutes and was stopped, so the check is undecided. Its control
(``test_end_beside_open_symbol``) was not run.

If the end state holds, the mutant leaves only ``symbol_carriers`` and the
ring position. The first is overwritten by the next start carrier before it
is read. A kept position rotates every ring index by the same amount, and
every read is made from a record's start, so the sequencer reads the same
words. Because 10,240 words are 5 x 2,048, the rotation maps each macro to
one other macro at every index, and the macros' access timing is the same.
No port shows the pointers, so we expect the outputs to be the same, but this
is not proved.
