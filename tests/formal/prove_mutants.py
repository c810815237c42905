#!/usr/bin/env python3
"""Equivalence of surviving mutants with the RTL, one module at a time."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Source folders: release 1.x's RTL, and the 114.29 MHz grade's, whose
# pipeline has one more stage from stage 1 on. The value is that shift. The
# grade's and the compact part's sources are rtl_114 with release 2.1's
# change (make grade-sources), and the memory BIST part's those with release
# 4.0's and 4.1's changes (make mbist-sources).
SOURCES = {"rtl": 0, "rtl_114": 1, "build/eco_2_1/rtl": 1, "build/eco_4_1/rtl": 1}


def tag_consumers(rtl):
    """The harness of the cancel stages and the slicer, with the memory
    test's take where the slicer has it"""
    slicer = (ROOT / rtl / "ici_slicer.v").read_text() if (ROOT / rtl / "ici_slicer.v").exists() else ""
    if re.search(r"\binput\s+mbist_clear\b", slicer):
        return "tests/formal/tag_consumers_mbist.v"
    return "tests/formal/tag_consumers.v"


def modules(rtl):
    """The last file of a module is the one that a case changes. The changed
    copy is renamed <module>_mutant."""
    return {
        "ici_ring": {
            "files": ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_ring.v"],
            # The sequencer's stage-0 read and the writer's queue are cleared
            # by the same reset, so the ring sees no request while it is low.
            "quiet_in_reset": ["rd_valid", "wr_valid"],
        },
        "ici_pass_sequencer": {
            "files": ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_pass_sequencer.v"],
            "quiet_in_reset": [],
            # A memory test is taken only with the engine idle, and nothing
            # enters the block while it runs (prove_access_rule's
            # invariants), so the test's request, take and end never meet
            # a busy engine.
            "idle_in_test": "engine_busy",
        },
        # Where the sequencer's last-stage tags go
        "tag_consumers": {
            "files": ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_cancel_equalize.v",
                      f"{rtl}/ici_slicer.v", tag_consumers(rtl)],
            "quiet_in_reset": [],
        },
    }


def ring_flag_edit(flag_block, read_flags):
    """Macro 0 of the ring with access_flag in a block of its own, so that a
    case can change that flop's reset alone"""
    resets = "".join(f"                    {flag} <= 1'b0;\n" for flag in read_flags)
    flags = ("            always @(posedge macro_clk or negedge rst_n) begin\n"
             "                if (!rst_n) begin\n"
             "                    access_flag <= 1'b0;\n"
             f"{resets}"
             "                end else begin\n"
             "                    access_flag <= load[m];\n"
             "                    read_flag2 <= access_flag & ~ring_write[m];")
    return (flags, f"""            if (m == 0) begin : g_changed
{flag_block}
            end else begin : g_kept
                always @(posedge macro_clk or negedge rst_n)
                    if (!rst_n)
                        access_flag <= 1'b0;
                    else
                        access_flag <= load[m];
            end

            always @(posedge macro_clk or negedge rst_n) begin
                if (!rst_n) begin
{resets}                end else begin
                    read_flag2 <= access_flag & ~ring_write[m];""")


def cases(rtl):
    """Each case changes one module by text edits, each of which must match
    exactly once. Every proof ("equal") has a control ("differ"): the same
    harness on a change that does reach an output, which must give a
    counterexample."""
    later = SOURCES[rtl]
    issued = f"stage{4 + later}_parity"
    tags = range(5 + later, 12 + later)
    sliced = 12 + later
    read_flags = ["read_flag2", "read_flag3", "read_flag4"][:2 + later]
    modules_of = modules(rtl)
    found = [
        {
            "name": "stage0_parity_without_issue",
            "module": "ici_pass_sequencer",
            "expect": "equal",
            "edits": [("            stage0_read <= issue & ~zero;\n",
                       "            stage0_read <= issue & ~zero;\n            stage0_parity <= pass[0];\n")],
            # The tags mean something only with the valid bit of their stage
            "qualified": {"pos_parity": "pos_valid"},
            "differ": [r"stage0_parity", r"stage_parity", issued],
        },
        {
            "name": "stage0_parity_inverted",
            "module": "ici_pass_sequencer",
            "expect": "differ",
            "edits": [("                stage0_parity <= pass[0];\n", "                stage0_parity <= ~pass[0];\n")],
            "qualified": {"pos_parity": "pos_valid"},
            "differ": [r"stage0_parity", r"stage_parity", issued],
        },
        # The cancel datapath and the slicer carry a bubble's parity, which must
        # reach no output that matters
        {
            "name": "bubble_parity_ignored",
            "module": "tag_consumers",
            "expect": "equal",
            "edits": [("    wire entering_parity = pos_parity;\n",
                       "    wire entering_parity = pos_valid ? pos_parity : bubble_parity;\n")],
            "qualified": {"eq_parity": "eq_valid", "dw_copy": "dw_valid"},
            "differ": [r"u_cancel_equalize\.tags\[", rf"u_slicer\.parity_{sliced}", r"u_slicer\.second_copy",
                       r"u_slicer\.head_copy"],
            # The arithmetic lies outside the parity's forward cone, which is
            # checked on the netlist, so the sequential proof leaves it out.
            "outside_cone": ("entering_parity", ["eq_i", "eq_q", "eq_csi", "dw_data"]),
            # A parity bit may differ only where no carrier is held
            "invariants": [f"(({{o:u_cancel_equalize.tags[{k}]}} ^ {{m:u_cancel_equalize.tags[{k}]}}) & 6'b111011) == 0"
                           for k in tags]
                        + [f"!{{o:u_cancel_equalize.valid}}[{k - tags[0]}] || "
                           f"{{o:u_cancel_equalize.tags[{k}]}}[2] == {{m:u_cancel_equalize.tags[{k}]}}[2]"
                           for k in tags]
                        + [f"!{{o:u_slicer.valid_{sliced}}} || "
                           f"{{o:u_slicer.parity_{sliced}}} == {{m:u_slicer.parity_{sliced}}}",
                           "!{o:u_slicer.second_full} || {o:u_slicer.second_copy} == {m:u_slicer.second_copy}",
                           "!{o:u_slicer.head_full} || {o:u_slicer.head_copy} == {m:u_slicer.head_copy}"],
        },
        {
            "name": "bubble_parity_everywhere",
            "module": "tag_consumers",
            "expect": "differ",
            "edits": [("    wire entering_parity = pos_parity;\n", "    wire entering_parity = bubble_parity;\n")],
            "qualified": {"eq_parity": "eq_valid", "dw_copy": "dw_valid"},
            "differ": [r"u_cancel_equalize\.tags\[", rf"u_slicer\.parity_{sliced}", r"u_slicer\.second_copy",
                       r"u_slicer\.head_copy"],
            "outside_cone": ("entering_parity", ["eq_i", "eq_q", "eq_csi", "dw_data"]),
        },
        # The sequencer reads the copy bit of a decision word only with its valid bit
        {
            "name": "decision_copy_ignored",
            "module": "ici_pass_sequencer",
            "expect": "equal",
            "edits": [("{dw_copy, dw_word}", "{dw_valid ? dw_copy : ~dw_copy, dw_word}")],
            "qualified": {},
            "differ": [],
        },
        {
            "name": "decision_copy_inverted",
            "module": "ici_pass_sequencer",
            "expect": "differ",
            "edits": [("{dw_copy, dw_word}", "{~dw_copy, dw_word}")],
            "qualified": {},
            "differ": [],
        },
    ]

    # Mutant 27 is caught in the grade
    if later == 0:
        found += [
            {
                "name": "stage0_pop_without_reset",
                "module": "ici_pass_sequencer",
                "expect": "equal",
                "edits": [("            stage0_pop <= 1'b0;\n", ""),
                          ("                stage0_pop <= word_end;\n", ""),
                          ("    assign rd_valid = stage0_read;\n",
                           "    always @(posedge clk)\n        if (issue)\n            stage0_pop <= word_end;\n\n"
                           "    assign rd_valid = stage0_read;\n")],
                "qualified": {},
                "differ": [r"stage0_pop", r"stage_pop"],
            },
            {
                "name": "stage0_valid_reset_high",
                "module": "ici_pass_sequencer",
                "expect": "differ",
                "edits": [("            stage0_valid <= 1'b0;\n", "            stage0_valid <= 1'b1;\n")],
                "qualified": {},
                "differ": [r"stage0_pop", r"stage_pop"],
            },
        ]

    found += [
        {
            "name": "access_flag_without_reset",
            "module": "ici_ring",
            "expect": "equal",
            "edits": [ring_flag_edit("                always @(posedge macro_clk)\n"
                                     "                    access_flag <= load[m];", read_flags)],
            "qualified": {},
            # The flag and the gates it opens in macro 0 and the west half
            "differ": [r"g_macro\[0\]\.access_flag", r"g_macro\[0\]\.u_gate_(sram|macro)\.", r"u_gate_west\."],
        },
        {
            "name": "access_flag_reset_high",
            "module": "ici_ring",
            "expect": "differ",
            "edits": [ring_flag_edit("                always @(posedge macro_clk or negedge rst_n)\n"
                                     "                    if (!rst_n)\n"
                                     "                        access_flag <= 1'b1;\n"
                                     "                    else\n"
                                     "                        access_flag <= load[m];", read_flags)],
            "qualified": {},
            # The flag and the gates it opens in macro 0 and the west half
            "differ": [r"g_macro\[0\]\.access_flag", r"g_macro\[0\]\.u_gate_(sram|macro)\.", r"u_gate_west\."],
        },
    ]
    for case in found:
        case.update(modules_of[case["module"]])
    return found


SRAM_STUB = """(* blackbox *)
module ici_sram_2048x64 (
    input         clk,
    input         enable,
    input         write,
    input  [10:0] addr,
    input  [63:0] wdata,
    output [63:0] rdata
);
endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def fail(message):
    sys.exit(f"prove_mutants: {message}")


def write_mutant(case, work):
    module = case["module"]
    path = case["files"][-1]
    source = (ROOT / path).read_text()
    for old, new in case["edits"]:
        count = source.count(old)
        if count != 1:
            fail(f"{case['name']}: edit text found {count} times in {path}")
        source = source.replace(old, new)
    header = f"module {module} "
    if source.count(header) != 1:
        fail(f"{case['name']}: no single module header in {path}")
    source = source.replace(header, f"module {module}_mutant ")
    (work / "mutant.v").write_text(source)


def module_ports(case, work):
    """Port names, directions and widths, read by Yosys"""
    module = case["module"]
    files = [str(ROOT / f) for f in case["files"]]
    script = (f"read_verilog -sv {' '.join(files)}; read_verilog -sv sram_stub.v; "
              f"hierarchy -top {module}; proc; write_json ports.json")
    if run(["yosys", "-q", "-p", script], work / "ports.log", work) != 0:
        fail(f"Yosys could not read {module}, see {work / 'ports.log'}")
    ports = json.loads((work / "ports.json").read_text())["modules"][module]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_pair(module, ports, work):
    lines = ["module pair ("]
    decls = []
    for name, direction, width in ports:
        if direction == "input":
            decls.append(f"    input {declare(width)}{name}")
        else:
            decls.append(f"    output {declare(width)}original_{name}")
            decls.append(f"    output {declare(width)}mutant_{name}")
    lines.append(",\n".join(decls))
    lines.append(");")
    for copy, kind in (("original", module), ("mutant", f"{module}_mutant")):
        connections = []
        for name, direction, _ in ports:
            signal = name if direction == "input" else f"{copy}_{name}"
            connections.append(f"        .{name}({signal})")
        lines.append(f"    {kind} {copy} (\n" + ",\n".join(connections) + "\n    );")
    lines.append("endmodule")
    (work / "pair.v").write_text("\n".join(lines) + "\n")


def flatten_pair(case, work):
    """Flattens both copies into one module, with every register and the SRAM pins as ports"""
    files = [str(ROOT / f) for f in case["files"]]
    script = "; ".join([
        f"read_verilog -sv {' '.join(files)} mutant.v pair.v",
        "read_verilog -sv sram_stub.v",
        "hierarchy -top pair",
        "proc",
        "flatten",
        "hierarchy -top pair",
        "chformal -remove",
        "opt_clean",
        "expose -dff pair",
        "expose -evert pair/t:ici_sram_2048x64",
        "opt_clean",
        "write_rtlil pair.il",
        "write_json pair.json",
    ])
    if run(["yosys", "-q", "-p", script], work / "pair.log", work) != 0:
        fail(f"Yosys could not build the pair, see {work / 'pair.log'}")
    pair = json.loads((work / "pair.json").read_text())["modules"]["pair"]
    # Bits that an asynchronous reset sets while it is low. Their power-up
    # value cannot show, because the reset acts from the first step.
    reset_bits = set()
    for cell in pair["cells"].values():
        if cell["type"] in ("$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre"):
            reset_bits.update(b for b in cell["connections"]["Q"] if isinstance(b, int))
    return {name: (port["direction"], len(port["bits"]), bool(reset_bits & set(port["bits"])))
            for name, port in pair["ports"].items()}


def outside_cone(case, work):
    """Checks that no path from the changed wire reaches the given outputs of
    the changed copy, and returns the registers that the other outputs read"""
    module = case["module"]
    wire, outputs = case["outside_cone"]
    files = [str(ROOT / f) for f in case["files"]]
    top = f"{module}_mutant"
    read = [f"read_verilog -sv {' '.join(files[:-1])} mutant.v", f"hierarchy -top {top}", "proc", "flatten",
            "chformal -remove", "opt_clean", f"select -assert-any w:{wire}"]

    # Bit by bit, on gates only and with every wire split into its bits
    reached = " ".join(f"o:{o}*" for o in outputs)
    script = "; ".join(read + ["techmap", "opt_clean", "splitnets -ports",
                               f"select -set reached {reached}",
                               f"select -assert-none w:{wire} %co* @reached %i",
                               "select -set others o:* @reached %d",
                               "tee -q -o cone.txt select -list @others %ci*"])
    if run(["yosys", "-q", "-p", script], work / "cone.log", work) != 0:
        fail(f"{case['name']}: {wire} reaches one of {', '.join(outputs)}, or the cone check failed, "
             f"see {work / 'cone.log'}")

    # Register names of the bits that the other outputs read
    prefix = f"{top}/"
    cone = set()
    for line in (work / "cone.txt").read_text().splitlines():
        if line.startswith(prefix):
            name = line[len(prefix):].strip()
            cone.add(name)
            cone.add(re.sub(r"\[\d+\]$", "", name))
    return cone


def escaped(name):
    return f"\\{name} " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_harness(case, ports, pair_ports, cone, work):
    module = case["module"]
    inputs = [(n, w) for n, d, w in ports if d == "input" and n not in ("clk", "rst_n", "scan_en")]
    outputs = [(n, w) for n, d, w in ports if d == "output"]
    differ = [re.compile(p) for p in case["differ"]]
    compared = [n for n, _ in outputs]

    # Memory test inputs
    # The test's requests reach the SRAMs beside the module's own, so the
    # harness keeps them to what the top gives: none in reset, which
    # prove_quiet_reset shows, and no SRAM clocked at two consecutive edges,
    # which prove_access_rule shows. Without the rule, an access between a
    # read and its capture would give each copy a free word. sram_active is
    # read only by the controller's start, whose flops the same reset holds,
    # so it is compared from the end of reset.
    test = any(n == "mbist_request" for n, _ in inputs)
    quiet = case["quiet_in_reset"] + (["mbist_request"] if test else [])
    test_inputs = [n for n, _ in inputs if n in ("mbist_request", "mbist_clear", "mbist_end")]
    if "outside_cone" in case:
        compared = [n for n in compared if n not in case["outside_cone"][1]]

    # Registers of both copies, paired by name
    registers = []
    for name, (direction, width, reset) in sorted(pair_ports.items()):
        if direction != "output" or not name.startswith("original."):
            continue
        twin = "mutant." + name[len("original."):]
        if twin in pair_ports and not name.endswith((".clk", ".enable", ".write", ".addr", ".wdata")):
            local = name[len("original."):]
            registers.append((local, width, any(p.search(local) for p in differ), reset or pair_ports[twin][2]))
    srams = sorted({name.split(".")[1] for name in pair_ports if name.endswith(".rdata")})
    if not registers:
        fail(f"{case['name']}: the pair shows no registers")

    body = ["module harness ("]
    ins = ["    input clk", "    input rst_in_n"]
    ins += [f"    input {declare(w)}{n}" for n, w in inputs]
    ins += [f"    input [63:0] {copy}_{sram}_value" for copy in ("original", "mutant") for sram in srams]
    body.append(",\n".join(ins))
    body.append(");")
    body.append("")
    body.append("    wire rst_n;")
    body.append("    ici_reset_sync reset_sync (.clk(clk), .rst_in_n(rst_in_n), .test_mode(1'b0), .rst_out_n(rst_n));")
    body.append("")

    connections = ["        .clk(clk)", "        .rst_n(rst_n)", "        .scan_en(1'b0)"]
    connections += [f"        .{n}({n})" for n, _ in inputs]
    for copy in ("original", "mutant"):
        for n, w in outputs:
            body.append(f"    wire {declare(w)}{copy}_{n};")
            connections.append(f"        .{copy}_{n}({copy}_{n})")
        for index, (local, w, _, _) in enumerate(registers):
            body.append(f"    wire {declare(w)}{copy}_register_{index};")
            connections.append(f"        .{escaped(copy + '.' + local)}({copy}_register_{index})")
        for sram in srams:
            for pin, w in (("clk", 1), ("enable", 1), ("write", 1), ("addr", 11), ("wdata", 64), ("rdata", 64)):
                body.append(f"    wire {declare(w)}{copy}_{sram}_{pin};")
                connections.append(f"        .{escaped(copy + '.' + sram + '.' + pin)}({copy}_{sram}_{pin})")
    body.append("")
    body.append("    pair dut (\n" + ",\n".join(connections) + "\n    );")
    body.append("")

    # Global-clock history
    stimulus = "{" + ", ".join(n for n, _ in inputs) + "}"
    width = sum(w for _, w in inputs)
    body.append("    reg past_valid = 1'b0;")
    body.append("    reg past_clk = 1'b0;")
    body.append(f"    reg [{width - 1}:0] past_stimulus;")
    body.append("    always @($global_clock) begin")
    body.append("        past_valid <= 1'b1;")
    body.append("        past_clk <= clk;")
    body.append(f"        past_stimulus <= {stimulus};")
    body.append("    end")
    body.append("    wire clk_rose = past_valid && clk && !past_clk;")
    body.append("")

    # SRAM at its pins: the output changes only at an access, to a value
    # that is the same in both copies when both read one address together.
    # That holds because both write the same words, which is asserted.
    for sram in srams:
        for copy in ("original", "mutant"):
            p = f"{copy}_{sram}"
            body.append(f"    reg {p}_clk_past = 1'b0;")
            body.append(f"    reg {p}_enable_past;")
            body.append(f"    reg {p}_write_past;")
            body.append(f"    reg [10:0] {p}_addr_past;")
            body.append(f"    reg [63:0] {p}_wdata_past;")
            body.append(f"    reg [63:0] {p}_held;")
            body.append("    always @($global_clock) begin")
            for pin in ("clk", "enable", "write", "addr", "wdata"):
                body.append(f"        {p}_{pin}_past <= {p}_{pin};")
            body.append(f"        {p}_held <= {p}_rdata;")
            body.append("    end")
            body.append(f"    wire {p}_access = past_valid && {p}_clk && !{p}_clk_past && {p}_enable_past;")
            body.append(f"    wire {p}_read = {p}_access && !{p}_write_past;")
            body.append(f"    wire {p}_written = {p}_access && {p}_write_past;")
            body.append(f"    assign {p}_rdata = {p}_access ? {p}_value : {p}_held;")
        if test:
            p = f"original_{sram}"
            body.append(f"    reg {p}_rose_past = 1'b0;")
            body.append(f"    reg {p}_rose_before = 1'b0;")
            body.append(f"    wire {p}_rose = past_valid && {p}_clk && !{p}_clk_past;")
            body.append("    always @($global_clock) begin")
            body.append(f"        {p}_rose_past <= {p}_rose;")
            body.append(f"        {p}_rose_before <= {p}_rose_past;")
            body.append("    end")
        body.append("")

    body.append("    always @* begin")
    body.append("        // Power-up in reset, one chip for both copies")
    body.append("        if (!past_valid) begin")
    body.append("            assume (!rst_in_n);")
    for index, (_, _, _, reset) in enumerate(registers):
        if not reset:
            body.append(f"            assume (original_register_{index} == mutant_register_{index});")
    for sram in srams:
        body.append(f"            assume (original_{sram}_held == mutant_{sram}_held);")
    body.append("        end")
    body.append("")
    body.append("        // A running clock, and inputs that move just after its rising edge or in reset")
    body.append("        if (past_valid)")
    body.append("            assume (clk != past_clk);")
    body.append(f"        if (past_valid && rst_n && !clk_rose)")
    body.append(f"            assume ({stimulus} == past_stimulus);")
    for name in quiet:
        body.append(f"        if (!rst_n)")
        body.append(f"            assume (!{name});")
    if test:
        for sram in srams:
            body.append(f"        assume (!(original_{sram}_rose && original_{sram}_rose_before));")
        if case.get("idle_in_test"):
            body.append(f"        if ({' || '.join(test_inputs)})")
            body.append(f"            assume (!original_{case['idle_in_test']});")
    body.append("")
    for sram in srams:
        o, m = f"original_{sram}", f"mutant_{sram}"
        body.append(f"        if ({o}_read && {m}_read && {o}_addr_past == {m}_addr_past)")
        body.append(f"            assume ({o}_value == {m}_value);")
        body.append(f"        assert ({o}_written == {m}_written);")
        body.append(f"        if ({o}_written)")
        body.append(f"            assert ({o}_addr_past == {m}_addr_past && {o}_wdata_past == {m}_wdata_past);")
    body.append("")
    body.append("        // The reset acts from the first step, so the copies agree from there on")
    for n in compared:
        qualifier = case["qualified"].get(n)
        if test and n == "sram_active":
            body.append("        if (rst_n)")
            body.append(f"            assert (original_{n} == mutant_{n});")
        elif qualifier:
            body.append(f"        if (original_{qualifier})")
            body.append(f"            assert (original_{n} == mutant_{n});")
        else:
            body.append(f"        assert (original_{n} == mutant_{n});")
    # A proof also holds every register pair equal but those the mutation
    # may leave apart, and states where these may differ, which makes the
    # induction close. A control is judged on its outputs alone.
    if case["expect"] == "equal":
        for index, (local, _, excluded, _) in enumerate(registers):
            if not excluded and (cone is None or local in cone):
                body.append(f"        assert (original_register_{index} == mutant_register_{index});  // {local}")
        index_of = {local: index for index, (local, _, _, _) in enumerate(registers)}

        def register(match):
            copy, local = match.group(1), match.group(2)
            if local not in index_of:
                fail(f"{case['name']}: no register {local} for an invariant")
            return f"{'original' if copy == 'o' else 'mutant'}_register_{index_of[local]}"

        for invariant in case.get("invariants", []):
            body.append(f"        assert ({re.sub(r'{([om]):([^}]+)}', register, invariant)});")
    body.append("    end")
    body.append("")
    body.append("endmodule")
    (work / "harness.sv").write_text("\n".join(body) + "\n")
    return len(registers), sum(1 for r in registers if r[2]), srams


def failed_assertion(work):
    """The text of the first assertion that a counterexample breaks"""
    log = (work / "sby.log").read_text()
    found = re.search(r"failed assertion .* at harness\.sv:(\d+)\.", log)
    if not found:
        return ""
    line = (work / "harness.sv").read_text().splitlines()[int(found.group(1)) - 1].strip()
    return f"; fails {line}"


def prove(case, depth, rtl, work):
    mode = "prove" if case["expect"] == "equal" else "bmc"
    sby = f"""[options]
mode {mode}
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_rtlil pair.il
read_verilog -sv ici_reset_sync.v
read_verilog -formal -sv harness.sv
prep -top harness

[files]
{work / 'pair.il'}
{work / 'harness.sv'}
{ROOT / rtl / 'ici_reset_sync.v'}
"""
    (work / "proof.sby").write_text(sby)
    run(["sby", "-f", "proof.sby"], work / "sby.log", work)
    status = (work / "proof" / "status").read_text().split()[0] if (work / "proof" / "status").exists() else "ERROR"
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--rtl", default="rtl", choices=sorted(SOURCES), help="source folder")
    parser.add_argument("--depth", type=int, help="induction depth in global clock steps")
    parser.add_argument("--control-depth", type=int, default=40, help="search depth for the controls")
    parser.add_argument("cases", nargs="*", help="case names, all by default")
    args = parser.parse_args()

    # The induction spans the sequencer from stage 0 to its tag outputs, two
    # global steps a stage, and the grade has one stage more.
    depth = args.depth or 10 + 2 * SOURCES[args.rtl]

    found = cases(args.rtl)
    names = [case["name"] for case in found]
    for name in args.cases:
        if name not in names:
            fail(f"no case {name}; cases are {', '.join(names)}")
    wrong = 0
    for case in found:
        if args.cases and case["name"] not in args.cases:
            continue
        work = pathlib.Path(args.out).resolve() / case["name"]
        work.mkdir(parents=True, exist_ok=True)
        (work / "sram_stub.v").write_text(SRAM_STUB)
        write_mutant(case, work)
        ports = module_ports(case, work)
        write_pair(case["module"], ports, work)
        pair_ports = flatten_pair(case, work)
        cone = outside_cone(case, work) if "outside_cone" in case else None
        registers, excluded, srams = write_harness(case, ports, pair_ports, cone, work)
        status = prove(case, depth if case["expect"] == "equal" else args.control_depth, args.rtl, work)
        wanted = "PASS" if case["expect"] == "equal" else "FAIL"
        verdict = "as expected" if status == wanted else "WRONG"
        wrong += status != wanted
        detail = failed_assertion(work) if status == "FAIL" else ""
        print(f"{case['name']:28s} {case['module']:19s} {status:7s} expected {wanted:4s} {verdict}: "
              f"{registers} register pairs, {excluded} free to differ, SRAMs {', '.join(srams) or 'none'}"
              f"{detail}")
    print(f"prove_mutants: {'all as expected' if wrong == 0 else f'{wrong} not as expected'}")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
