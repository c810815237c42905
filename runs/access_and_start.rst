Access priority and the memory test's start (releases 2.1, 3.1 and 4.1)
=========================================================================

Two defects of the 114.29 MHz line were mended as patches on copies of the
grade's frozen RTL and bench, and the three parts were laid out again from
RTL with their own flows. Figures are at ``clk`` 8.75 ns and ``hclk``
20.8333 ns.

Later passes at the source's pace
---------------------------------

With CTRL at four iterations, 2K and 64-QAM and ``so_ready`` high, a
1,705-carrier symbol entered a free engine at one carrier a cycle and the
next symbol followed from a source that raised ``si_valid`` every other
cycle. The first symbol's last result left 11,958 cycles after its last
carrier in the bench (``paced_source``, grade's frozen RTL and release
4.0), against 4 x 1,705 + 200 = 7,020. Behind three carriers in four it took
7,427 cycles and behind one in seven 7,986.

In each pair of cycles of pass 1 the writer's queue head named the macro of
the reader's next position. The ring took the write, because its rule only
held the head back from a macro read now or accessed in the last cycle, and
the sequencer held its read for a cycle (``macro_free``), since a read
issued then would clock the macro at the edge after the write. In the next
cycle the read issued, and the next carrier of the paced symbol reached the
queue head for the next macro just as the reader moved there. Both walk
the macros in the same order, so the reader stayed one step behind the
writer and ran at its pace.

The mend (``eco/release_2_1/10_access_priority.patch``, and the same change
on release 4.0's sources in ``eco/release_4_1/10_access_priority.patch``)
gives the read the macro: the sequencer sends the ring the macro of the
position it issues in that cycle (``rd_next``, ``rd_next_macro``), the queue
head also waits while its macro is named there, and ``macro_free`` is gone,
so reads never wait for the writer. The writer now waits up to three cycles
for each read of its macro and then follows the reader a macro behind.

.. list-table::
   :header-rows: 1

   * - Case (``paced_source``)
     - Frozen grade RTL, release 4.0
     - Releases 2.1 and 4.1
   * - Source 1 on, 1 off, three symbols behind
     - 11,958 cycles (run fails)
     - 6,862
   * - Source 3 on, 1 off
     - 7,427 (bound check turned into a message)
     - 6,865 (2.1), 6,863 (4.1)
   * - Source 1 on, 6 off
     - 7,986 (the same)
     - 6,865

The workload (``bench_cycles`` 71,928) and the 8K latency (27,696) are
unchanged. The ``framing`` run's cycles with a carrier waiting on a full
queue went from 178 to 197 and the ``backpressure`` run's from 3 to 8
(``make grade-ready-low``).

As first written for release 2.1, the specification's Access scheduling and
the integration notes' Input throttle said that ``si_ready`` falls for a
cycle behind a later pass, as in release 1.2. With the writer
waiting up to three cycles for each read, a full queue holds ``si_ready``
low for up to three cycles at a time, and the reader can also be pass 0 of
a symbol stored while the engine was busy. Both documents now say so, with
the argument for the bound in the specification. A scratch bench outside
the repository (DUT ports only, ``so_ready`` high, clean framing, a
``COMMIT`` of bank 1 and then ``CTRL`` with 2K and 64-QAM) drove the RTL of
the three releases and counted the longest run of cycles in which a carrier
waited on a low ``si_ready`` with the write queue full:

* Three 1,705-carrier symbols at ITERATIONS 1, back to back at one carrier
  a cycle, first start carrier at edge S: in releases 2.1 and 4.1 the third
  symbol's tenth carrier was taken at S + 3,422 after three cycles with
  ``si_ready`` low, while the engine ran pass 0 of the second symbol, and
  its last carrier at S + 5,117; in release 1.2, S + 3,419 and S + 5,114
  with ``si_ready`` high throughout.
* 240 random cases of two to four symbols of 1 to 2,400 carriers at 1 to 7
  iterations, where the ring and the records never fill: longest run 3 in
  releases 2.1 and 4.1 (76 cases reached it), 1 in release 1.2 (13 cases).
  In every case the longest run of low ``si_ready`` with or without a full
  queue was the same.
* 400 random cases of 10 to 40 symbols of 1 to 60 carriers at 1 to 7
  iterations, so that passes end often: longest run with the queue full 3
  in releases 2.1 and 4.1 (332 cases reached it), 1 in release 1.2 (33
  cases). Here a start carrier also waited for a free symbol record, for up
  to 508 cycles in a row, which the bound does not cover.

The bench is not kept, and these runs bound only the cases drawn; the bound
itself rests on the specification's argument.

A lone memory test start refused
--------------------------------

After a symbol, every result taken and a quiet stretch, a write of 1 to
``MBIST`` that was the only register access since the symbol was refused
in release 4.0 (``mbist_idle``: the first round's start, K 1,117 cycles after
the last result, read back 0x8). The root gate closes two edges after the
last activity, and the slicer's end-of-pass word pair waits for a write slot
every fourth cycle, so the gate can close with a word waiting or with its
access registered (``dec_access``). The START write wakes the gate a cycle or
two before its K, and the start condition then saw the decision SRAM busy
(``slicer_idle`` low, or ``sram_active`` or ``sram_active_last``). A pass
that ends one carrier into a decision word (N mod 8 = 1) always leaves a
word waiting, which is why the bench's rounds of 273 and 65 carriers reach
the case.

The mend (``eco/release_4_1/20_start_drops_waiting_decisions.patch``) takes
the decision SRAM out of the start condition. The take clears the slicer's
two-word buffer and cancels a decision write requested in its own cycle,
and an access registered before the take clocks the SRAM at E0 at the
latest, two edges ahead of the test's first access at E2. The test
overwrites the decision SRAM and its end clears the sequencer, so no pass
reads a dropped word. The four rounds of ``mbist_idle`` are taken in release
4.1, each with ``si_ready`` low for exactly 81,923 cycles.

Proofs
------

``tests/formal/prove_access_rule.py`` follows the new nets. On release 2.1's
copy the rule is proved and the controls ``writer_ignores_issued_read``,
``writer_avoids_reads_only``, ``decision_slots_alternate`` and the pin-level
control fail. On release 4.1's copy the rule is proved over the memory test
too, and the controls ``test_requests_back_to_back``,
``test_start_keeps_decision_request`` (the take keeps the write requested in
its cycle) and ``test_start_keeps_waiting_words`` (the take leaves the
buffer) fail at the decision SRAM's assertion:

.. code-block:: text

   access_rule                      PASS    expected PASS as expected in 24 s
   test_start_keeps_decision_request FAIL    expected FAIL as expected in 448 s; fails ici_pass_sequencer.v:646 assert (!(dec_access_next & dec_access));  // property: decision SRAM
   test_start_keeps_waiting_words   FAIL    expected FAIL as expected in 569 s; fails ici_pass_sequencer.v:646 assert (!(dec_access_next & dec_access));  // property: decision SRAM
   prove_access_rule: all as expected

The mutant proofs first failed on release 4.1's copy: the harness of the
cancel stages and the slicer left the slicer's new ``mbist_clear`` input
undriven, so the two copies saw different values at the buffer's gate
(``bubble_parity_ignored`` failed at ``u_slicer.u_second_gate``). The part
now uses ``tests/formal/tag_consumers_mbist.v`` with the input shared, and
all cases are as expected on both copies.

Layouts
-------

Each part was rebuilt from RTL at eight threads in the working checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade (2.1)
     - Compact part (3.1)
     - Memory BIST part (4.1)
   * - Cells at synthesis
     - 36,099 (2.0: 35,844)
     - 36,099 (3.0: 35,844)
     - 37,386 (4.0: 37,451)
   * - Placed setup WNS, ideal clocks
     - -0.04 ns (``so_i[5]``, four threads)
     - +0.72 ns (+0.95 before the relief box)
     - +0.96 ns
   * - Flow's routed setup WNS, slow corner
     - +0.047 ns (``si_start`` to ``si_ready``)
     - +0.37 ns (the same path)
     - +0.29 ns (the same path)
   * - Sign-off setup and hold slack
     - +0.205 and +0.066 ns (2.0: +0.563, +0.084)
     - +0.410 and +0.061 ns (3.0: +0.514, +0.086)
     - +0.453 and +0.074 ns (4.0: +0.483, +0.085)

The grade's synthesis gave 255 cells more than release 2.0's for a change of
a few gates, and the memory BIST part's 65 fewer, since its start lost the
decision SRAM's terms. Sign-off's worst setup paths (``--only
slack,electrical`` on each routed layout) are these:

.. list-table::
   :header-rows: 1

   * - Part
     - Worst setup path, slow corner
     - ``si_start`` to ``si_ready``
   * - Grade
     - +0.205 ns, ``u_cancel_equalize.channel_im[1]`` to ``out_im[3]``
     - +0.310 ns
   * - Compact part, own pin placement (not kept)
     - +0.336 ns, ``u_input_writer.record_head[0]`` to the gate of
       ``u_ring.u_gate_west``
     - +0.633 ns
   * - Compact part, release 3.0's pins and the relief box (kept)
     - +0.410 ns, ``u_pass_sequencer.stage5_dec[5]`` to
       ``u_leakage_regen.window_re[0][18]``
     - +0.574 ns
   * - Memory BIST part
     - +0.453 ns, ``u_cancel_equalize.channel_im[3]`` to ``out_im[3]``
     - +0.496 ns

The flow's own report put the grade's feed-through first at +0.047 ns, with
a 0.35 ns hold delay cell (``dlygate4sd2``) on ``si_start`` ahead of the
branch to ``si_ready``; sign-off, with extracted parasitics and its port
budgets, gives it +0.310 ns, as release 2.0's 0.31 ns. In the compact part
the west ring gate's enable now carries the writer's queue head through
the ring's write accept, which also reads the sequencer's issue decision,
and it was that layout's worst path. No ECO was made on any part.

The compact part's pins and route
---------------------------------

The first layout of release 3.1 placed its pins with ``place_pins`` from its
own netlist, as release 3.0's floorplan did, and they moved: the memory
BIST part's frozen check against it failed with 172 pins and 174 places in
the pin order changed (``ahb_haddr[0]`` from y 934.4 to 943.64 um, for
example). Since release 3.1 must drop into release 3.0's space, the compact
floorplan now places every signal pin from ``flow/compact_pins.tcl``,
release 3.0's pin-out, when ``COMPACT_PINS`` names it.

With those pins, global route ended with one gcell edge one track over the
adjusted capacity, and the stage stopped:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:20 usage:21 congestion:1
   bbox = (835.2000, 1195.2000) - (842.4000, 1202.4000) on Layer -
   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.

It is the spot that release 3.0's trials met, where ring 0's buses pass
the narrow channel's mouth at ring 1's west end. A Metal3 reservation of
0.35 instead of 0.40 gave the same edge 21 tracks and the router used 22.
Routability-driven global placement found nothing crowded by its own
estimate (top 1% at 0.807 of the target) and placed the same cells, with
the same overflow. Neither is kept. A 30% density cap on x 800 to 900 and
y 1160 to 1234 um, below the pin band, takes the local cells out of the
edges the buses use: global route then ended with no edge over, the
tightest area at 85% of what detailed routing can fill. Placed WNS went
from +0.95 to +0.72 ns, and the flow's routed WNS is +0.37 ns on the
feed-through.

The memory BIST part has its own floorplan script and no relief box.
Rebuilt after these changes to the shared settings, its GDS is byte for
byte the one signed off before them (SHA-256 477076626d7e...).

Release run
-----------

Releases 2.1, 3.1 and 4.1 are commit baae33f. A clean clone ran ``make
mbist-signoff THREADS=8`` (78 min) beside ``make grade-signoff``, ``make
compact-signoff`` and ``make signoff`` in turn (62, 31 and 31 min), while a
CI run of the same commit shared the machine. Each sign-off command ended
with ``SIGNOFF PASS`` and ``--release``: ``naivasha_ici_mbist`` 31 passed
(faults 4 of 4, frozen 4 of 4, record 21 of 21), ``naivasha_ici_114`` 30,
``naivasha_ici_compact`` 29 and ``naivasha_ici`` 30. Every view equalled
its part's manifest, and the figures equal the recorded ones.

Every own check passed but one: the memory BIST part's four-state check
failed its compute-first run (50 unknown samples of ``si_ready``, the last
at 533.75 ns), as in release 4.0. The clock gate rules passed eleven runs
on each part, ``mbist_idle`` with four tests taken and ended; the proofs,
scan, random starts, spares, floorplan and feed-point checks passed; the
memory test's power run gave 71.129 mW and a 0.071% drop. In the memory
BIST part's mutant draw 12 is now caught by the SRAM shell, and 17, which
the record run had proved equivalent, survived (28 of 30, 19 of 20).
Excerpts are in ``runs/excerpts/release_4_1_signoff.txt`` and
``release_4_1_checks.txt``. CI on a clean clone of baae33f with an empty
HOME passed 29 of 29 jobs.

The kit's extra DRC rules ran on the working checkout's compact and memory
BIST GDS, whose views equal the manifests: no marker, 2,741 and 2,909 s.
