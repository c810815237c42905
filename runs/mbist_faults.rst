Broken memory test controllers and the proofs over the test
=============================================================

Review finding M1 asks that a controller with a wrong March C- fails a run.
We keep four broken controllers as patches on ``eco/release_4_0/ici_mbist.v``
in ``eco/release_4_0/faults``, each listed as a ``[[fault]]`` in
``signoff/naivasha_ici_mbist.faults.toml``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Patch
     - Change
   * - ``down_steps_up``
     - M3 and M4 step the rows upward (``row = count``)
   * - ``checkerboard_without_row``
     - The checkerboard drops its row term, so bit b takes (b + v) mod 2
   * - ``first_background_compares``
     - Reads are compared only in the solid background
   * - ``no_final_r0``
     - The test ends after M4 of the checkerboard, without the last up(r0)

Scratch runs
------------

The bench's memory test runs were not there yet, so each controller was
planted in a copy of the project (``patch -p1``, then ``make mbist-sources``)
and run in a scratch testbench in the build folder. It holds the part's RTL
with the SRAM shell as the macro model, starts one test from an idle block by
writing 1 to ``MBIST``, and at the end checks that ``si_ready`` was low for
81,923 cycles, that ``MBIST[3:1]`` reads DONE alone and that ``FAIL`` is as
expected. Every run had ``+mbist_check +mbist_complete=1 +period_ns=8.75``. A
second run added ``+mbist_fault=ring4:bridge``, which only the checkerboard
finds, and expected ``FAIL`` bit 4 (ring 4).

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Controller
     - Clean test
     - Bridge on ring 4
   * - As released
     - pass, 81,923 cycles, ``MBIST`` 0x004
     - pass, ``MBIST`` 0x104
   * - ``down_steps_up``
     - fails at op 10,240 (shell)
     - fails at op 10,240 (shell)
   * - ``checkerboard_without_row``
     - fails at op 20,481 (shell)
     - fails at op 20,481 (shell)
   * - ``first_background_compares``
     - passes
     - fails, ``FAIL`` 0x00 against 0x10
   * - ``no_final_r0``
     - fails, 77,827 cycles, 0 of 1 tests complete
     - fails, 77,827 cycles

The first error line of each failing run::

    down_steps_up:
    %Error: sram_march_shell.sv:298: Assertion failed in mbist_run_tb.dut.u_pass_sequencer.u_dec.u_macro.check_access:
      MBIST SHELL dec: op 10240 expected M3 r0 row 2047 in the solid background (data 0000000000000000),
      got read row 0 (data 0000000000000000 mask ffffffffffffffff)

    checkerboard_without_row:
    %Error: sram_march_shell.sv:298: Assertion failed in mbist_run_tb.dut.u_pass_sequencer.u_dec.u_macro.check_access:
      MBIST SHELL dec: op 20481 expected M0 w0 row 1 in the checkerboard background (data 5555555555555555),
      got write row 1 (data aaaaaaaaaaaaaaaa mask ffffffffffffffff)

    first_background_compares, bridge run:
    HARNESS: MBIST FAIL 0x00, expected 0x10
    (the shell had seen the bridge: "fault bridge first detected by M1 in the checkerboard background (op 22528, r0 row 0)")

    no_final_r0:
    MBIST SHELL ring0: test aborted at 681594385 after op 38911 (M4 w0 row 0 in the checkerboard background)
    %Error: sram_march_shell.sv:408: Assertion failed in mbist_run_tb.dut.u_ring.u_ring0.u_macro:
      MBIST SHELL ring0: 0 tests complete, 1 required

The simulator stops at the first error, which came from the decision SRAM's
shell. A controller that compares in the solid background only makes
exactly the accesses of a good one, so the clean test cannot catch it. Its
entry names the whole bench, where the fault run with a checkerboard-only
fault fails it. The other three name the clean test's run,
``run/test=mbist,mbist_check,mbist_complete=1,period_ns=8.75``.

Sign-off's fault check was run once with a scratch configuration that
includes the new file. All four patches applied and ``make mbist-sources``
rebuilt the sources, but the bench then had only its twelve earlier runs, so
the check failed 0 of 4 (``no item of bench:test=mbist,... went from pass to
fail``). It can pass only once the bench's memory test runs land.

With the bench's memory test runs in, the first whole sign-off of the part
still failed faults 1 of 4. Each broken controller did fail the clean test's
run, but the three entries named it ``test=mbist,...`` while the command
names its bench items ``run/test=mbist,...``, so it found no item of that
name going from pass to fail. With the names corrected (96e0f48), ``signoff
run signoff/naivasha_ici_mbist.toml --only faults`` gave:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 169 s

``first_background_compares`` fails the bench in the fault runs, whose
bridges only the checkerboard finds.

Proofs on the part
------------------

``make mbist-proofs`` runs the three proof scripts on ``build/eco_4_0/rtl``.
The access rule harness adds ``ici_mbist``, the cancel stages and the slicer
to the writer, ring and sequencer, so the test's requests and the decision
writes come from the RTL. A start beside a waiting decision word must then be
excluded by the start condition, and the new control that drops
``slicer_idle`` from it shows that it is. The induction closes from depth 16,
where a position left in the cancel stages reaches ``eq_valid`` inside the
window, and is run at 18. At depth 14 it stops at the slicer invariant, so it
is not proved there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Case
     - Grade (rtl_114)
     - Part
     - Result
   * - ``access_rule``
     - PASS, 8 s
     - PASS, 22 s
     - proved
   * - ``reader_stall_removed``
     - FAIL, 52 s
     - FAIL, 203 s
     - ring 0 / ring 2
   * - ``writer_avoids_read_only``
     - FAIL, 32 s
     - FAIL, 32 s
     - ring 1
   * - ``decision_slots_alternate``
     - FAIL, 8 s
     - FAIL, 390 s (step 44)
     - decision SRAM
   * - ``reader_stall_removed_pins``
     - FAIL, 20 s
     - FAIL, 45 s
     - SRAM clock pin
   * - ``test_requests_back_to_back``
     -
     - FAIL, 5 s
     - decision SRAM
   * - ``test_start_beside_decision_write``
     -
     - FAIL, 611 s (step 52)
     - decision SRAM
   * - Whole target
     - 3 min 17 s
     - 13 min 37 s
     -

The part's controls search to depth 56, because with the slicer in the
harness the first decision write comes only at the end of a symbol's first
pass. In the grade ``dw_valid`` is a free input, so its controls still search
to 40.

The mutant proofs did not hold on the patched text as first run: the ring's
``access_flag_without_reset`` failed on the new ``sram_active`` output, which
shows the flag in reset, and the sequencer's two proofs stayed undecided.
A free test request could clock the decision SRAM between a read and its
capture, and for ``stage0_parity_without_issue`` a free test end could also
hold the engine's stages while a position issued. On the part the harnesses now keep the test's inputs to what the
top gives (no request in reset, no SRAM clocked at consecutive edges, no
request, take or end beside a busy engine), and compare ``sram_active`` from
the end of reset. All eight cases and all six quiet-reset cases, with the new
proof that the controller's request is low in reset, are then as expected.
The generated files for ``rtl`` and ``rtl_114`` are byte for byte those of
the scripts before the change.
