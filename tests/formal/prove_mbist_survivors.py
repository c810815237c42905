#!/usr/bin/env python3
"""Equivalence of the memory test part's surviving mutants with its RTL, one module at a time."""

import argparse
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import prove_mutants  # noqa: E402
from prove_mutants import ROOT, ring_flag_edit  # noqa: E402

READ_FLAGS = ["read_flag2", "read_flag3", "read_flag4"]

# The flag and the gates it opens in macro 0 and the west half
FLAG_CONES = [r"g_macro\[0\]\.access_flag", r"g_macro\[0\]\.u_gate_(sram|macro)\.", r"u_gate_west\."]


def cases(rtl):
    ring = {
        "module": "ici_ring",
        "files": ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_ring.v"],
        # The sequencer's stage-0 read, the writer's queue and the test
        # controller's issuing flag are cleared by the ring's own reset.
        "quiet_in_reset": ["rd_valid", "wr_valid", "mbist_request"],
        # sram_active reaches only the test controller's start, whose flops
        # are held by the same reset, so it is compared out of reset.
        "out_of_reset": ["sram_active"],
        "qualified": {},
        "differ": FLAG_CONES,
    }
    return [
        # Survivor 106. The macro gate's enable holds access_flag, so a flag
        # that powers up at 1 opens its own clock and loads the idle load[0]
        # at the first edge in reset.
        dict(ring, name="access_flag_without_reset", expect="equal",
             edits=[ring_flag_edit("                always @(posedge macro_clk)\n"
                                   "                    access_flag <= load[m];", READ_FLAGS)]),
        dict(ring, name="access_flag_reset_high", expect="differ",
             edits=[ring_flag_edit("                always @(posedge macro_clk or negedge rst_n)\n"
                                   "                    if (!rst_n)\n"
                                   "                        access_flag <= 1'b1;\n"
                                   "                    else\n"
                                   "                        access_flag <= load[m];", READ_FLAGS)]),
    ]


def writer_end_checks():
    """The state that survivor 99 leaves at a test's end, and the invariants that carry it there"""
    lines = ["", "    // Proof invariants, records and queue",
             "    wire [13:0] proof_input_index = {input_row, 2'b00} + {3'd0, input_row} + {11'd0, input_macro};",
             "    wire [13:0] proof_ring_index = {ring_row, 2'b00} + {3'd0, ring_row} + {11'd0, ring_macro};",
             "    wire [13:0] proof_index_gap = proof_input_index - proof_ring_index;"]
    for entry in range(4):
        lines.append(f"    wire [1:0] proof_tag_{entry} = queue_tags[{2 * entry + 1}:{2 * entry}] - record_head;")
    for step in range(4):
        lines.append(f"    wire [1:0] proof_record_{step} = record_head + 2'd{step};")
    live = " + ".join(f"((records_used > 3'd{step}) ? {{2'd0, record_count[proof_record_{step}]}} : 16'd0)"
                      for step in range(4))
    lines.append(f"    wire [15:0] proof_live_words = {live};")
    lines += ["", "    always @* begin",
              "        assert (records_used <= 3'd4);  // invariant",
              "        assert (record_tail == record_head + records_used[1:0]);  // invariant",
              "        assert (input_macro <= 3'd4 && ring_macro <= 3'd4);  // invariant",
              "        assert (proof_index_gap + (proof_input_index < proof_ring_index ? 14'd10240 : 14'd0)"
              " == {11'd0, queue_count});  // invariant",
              "        assert ({2'd0, occupancy} == proof_live_words + {13'd0, queue_count});  // invariant",
              "        assert (occupancy <= 14'd10240);  // invariant",
              "        assert (queue_full == (queue_count == 3'd4));  // invariant",
              "        assert (ring_full == (occupancy == 14'd10240));  // invariant",
              "        assert (records_full == (records_used == 3'd4));  // invariant",
              "        if (symbol_open)",
              "            assert (records_used != 3'd0 && !record_ended[open_record]);  // invariant"]
    for step in range(4):
        lines.append(f"        if (records_used > 3'd{step} && !(symbol_open && records_used == 3'd{step + 1}))")
        lines.append(f"            assert (record_ended[proof_record_{step}]);  // invariant")
    for entry in range(4):
        lines.append(f"        if (proof_held_{entry})")
        lines.append(f"            assert ({{1'b0, proof_tag_{entry}}} < records_used);  // invariant")
        later = (entry + 1) % 4
        lines.append(f"        if (proof_held_{later} && proof_offset_{later} != 2'd0)")
        lines.append(f"            assert (proof_tag_{entry} <= proof_tag_{later});  // invariant")
    lines += ["    end", "",
              "    // Survivor 99: a test's end finds the state that it clears",
              "    always @* begin",
              "        if (rst_n && mbist_end) begin",
              "            assert (!symbol_open && queue_count == 3'd0 && occupancy == 14'd0);",
              "            assert (!queue_full && !ring_full && !records_full);",
              "            assert (!framing_pulse && !symbol_in_pulse && !discard_pulse);",
              "            assert (queue_head == queue_tail && input_macro == ring_macro && input_row == ring_row);",
              "            assert (!accept && !wr_accept && !rec_release);",
              "        end",
              "    end", ""]
    return "\n".join(lines)


SEQUENCER_END_CHECKS = """
    // Proof invariants, the writer's head record
    always @* begin
        if ((active & ~released) | release_pulse)
            assert (rec_valid);  // invariant
        if ((active & length_known & ~released) | release_pulse)
            assert (rec_closed);  // invariant
    end
"""


def fail(message):
    sys.exit(f"prove_mbist_survivors: {message}")


def compare_out_of_reset(case, work):
    path = work / "harness.sv"
    text = path.read_text()
    for name in case["out_of_reset"]:
        check = f"        assert (original_{name} == mutant_{name});\n"
        if text.count(check) != 1:
            fail(f"{case['name']}: no single comparison of {name} in the harness")
        text = text.replace(check, f"        if (rst_n)\n    {check}")
    path.write_text(text)


def assume_access_rule(srams, work):
    """No macro of the original copy is clocked at two consecutive edges"""
    lines = ["", "    // Access rule"]
    for sram in srams:
        clock = f"original_{sram}_clk"
        lines += [f"    wire {clock}_rose = past_valid && {clock} && !{clock}_past;",
                  f"    reg {clock}_rose_past = 1'b0;",
                  f"    reg {clock}_rose_before = 1'b0;",
                  "    always @($global_clock) begin",
                  f"        {clock}_rose_past <= {clock}_rose;",
                  f"        {clock}_rose_before <= {clock}_rose_past;",
                  "    end",
                  "    always @*",
                  f"        assume (!({clock}_rose && {clock}_rose_before));"]
    path = work / "harness.sv"
    text = path.read_text()
    if not text.endswith("endmodule\n"):
        fail(f"{path} does not end with its endmodule")
    path.write_text(text[:-len("endmodule\n")] + "\n".join(lines) + "\n\nendmodule\n")


# Survivor 99 keeps the writer's state at a test's end. The check runs in the
# access rule's harness, whose sequencer, controller and slicer drive the
# writer as in the part. Its control starts a test beside an open symbol and
# ends it after one request, so that the end comes within the search depth.
END_CASES = [
    {"name": "writer_state_at_test_end", "expect": "PASS", "edits": {}},
    {"name": "test_end_beside_open_symbol", "expect": "FAIL", "test": True,
     "edits": {"naivasha_ici": [("(writer_idle & sequencer_idle", "(sequencer_idle")],
               "ici_mbist": [("wire last_op = background & (element == 3'd5) & row_end;", "wire last_op = 1'b1;")]}},
]


def writer_end_state(rtl, out, depth, control_depth, selected):
    import prove_access_rule as access

    design = access.units(rtl)
    if not design["test"]:
        fail(f"no memory test in {rtl}")
    access.CHECKS = dict(access.CHECKS,
                         ici_input_writer=access.CHECKS["ici_input_writer"] + writer_end_checks(),
                         ici_pass_sequencer=access.CHECKS["ici_pass_sequencer"] + SEQUENCER_END_CHECKS)
    out.mkdir(parents=True, exist_ok=True)
    (out / "kit_macro.v").write_text(access.KIT_MACRO)
    ports, widths = access.module_ports(design, out)
    wrong = 0
    for case in END_CASES:
        if selected and case["name"] not in selected:
            continue
        work, files = access.prepare(design, case, ports, widths, out)
        status, seconds, failed, right = access.judge(
            design, case, depth if case["expect"] == "PASS" else control_depth, work, files)
        wrong += not right
        detail = f"; fails {failed[0]}" if failed else ""
        print(f"{case['name']:28s} harness   {status:7s} expected {case['expect']:4s} "
              f"{'as expected' if right else 'WRONG'} in {seconds:.0f} s{detail}")
    return wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/eco_4_1/rtl", help="source folder, from the project's root")
    parser.add_argument("--out", default=str(ROOT / "build" / "formal" / "mbist_survivors"))
    # Six clock cycles, as for the ring's flag in the grade
    parser.add_argument("--depth", type=int, default=12, help="induction depth in global clock steps")
    parser.add_argument("--control-depth", type=int, default=40, help="search depth for the controls")
    # Nine cycles, as in the access rule's proof with a memory test
    parser.add_argument("--end-depth", type=int, default=18, help="induction depth of the test's end check")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    args = parser.parse_args()

    if not (ROOT / args.rtl / "ici_mbist.v").exists():
        fail(f"no memory test controller in {args.rtl}; run make mbist-sources")
    found = cases(args.rtl)
    names = [case["name"] for case in found + END_CASES]
    for name in args.cases:
        if name not in names:
            fail(f"no case {name}; cases are {', '.join(names)}")

    wrong = 0
    for case in found:
        if args.cases and case["name"] not in args.cases:
            continue
        work = pathlib.Path(args.out).resolve() / case["name"]
        work.mkdir(parents=True, exist_ok=True)
        (work / "sram_stub.v").write_text(prove_mutants.SRAM_STUB)
        prove_mutants.write_mutant(case, work)
        ports = prove_mutants.module_ports(case, work)
        prove_mutants.write_pair(case["module"], ports, work)
        pair_ports = prove_mutants.flatten_pair(case, work)
        registers, excluded, srams = prove_mutants.write_harness(case, ports, pair_ports, None, work)
        compare_out_of_reset(case, work)
        # The test controller's request is a free input here and takes every
        # macro at once, so a write could follow a read at the next edge and
        # change the word before it is registered. The part never does this,
        # as prove_access_rule shows, and we assume the same rule.
        assume_access_rule(srams, work)

        start = time.monotonic()
        status = prove_mutants.prove(case, args.depth if case["expect"] == "equal" else args.control_depth,
                                     args.rtl, work)
        seconds = time.monotonic() - start
        wanted = "PASS" if case["expect"] == "equal" else "FAIL"
        wrong += status != wanted
        detail = prove_mutants.failed_assertion(work) if status == "FAIL" else ""
        print(f"{case['name']:28s} {case['module']:9s} {status:7s} expected {wanted:4s} "
              f"{'as expected' if status == wanted else 'WRONG'} in {seconds:.0f} s: "
              f"{registers} register pairs, {excluded} free to differ, SRAMs {', '.join(srams) or 'none'}{detail}")
    # The end-state induction is undecided after 25 minutes, so it runs only when named
    if set(args.cases) & {case["name"] for case in END_CASES}:
        wrong += writer_end_state(args.rtl, pathlib.Path(args.out).resolve() / "test_end", args.end_depth,
                                  args.control_depth, args.cases)
    print(f"prove_mbist_survivors: {'all as expected' if wrong == 0 else f'{wrong} not as expected'}")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
