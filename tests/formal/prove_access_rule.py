#!/usr/bin/env python3
"""No SRAM of the 114.29 MHz grade, or of a part built on it, is clocked at two consecutive edges."""

import argparse
import concurrent.futures
import json
import pathlib
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from prove_mutants import ROOT, run  # noqa: E402

Q = 2
INSTANCES = {"u_input_writer": "ici_input_writer", "u_ring": "ici_ring",
             "u_pass_sequencer": "ici_pass_sequencer"}

# With a memory test in the top, its controller drives every SRAM's interface
# registers. A test's take drops the decision words that wait in the slicer,
# and a test may start only when no position is in the cancel stages, so
# these units join the harness and dw_valid is no longer a free input.
TEST_INSTANCES = {"u_mbist": "ici_mbist", "u_cancel_equalize": "ici_cancel_equalize", "u_slicer": "ici_slicer"}
TEST_NETS = {
    "mbist_request": ("u_mbist", ["u_ring", "u_pass_sequencer"]),
    "mbist_write": ("u_mbist", ["u_ring", "u_pass_sequencer"]),
    "mbist_end": ("u_mbist", ["u_input_writer", "u_pass_sequencer"]),
    "pos_valid": ("u_pass_sequencer", ["u_cancel_equalize"]),
    "eq_valid": ("u_cancel_equalize", ["u_slicer"]),
    "dw_valid": ("u_slicer", ["u_pass_sequencer"]),
}

# Nets of the top that the harness drives itself. The units share
# clk_active, so the root gate stops them together and a free-running clock
# covers every pattern of it. The multicycle holds in the functional mode
# only, so scan_en is low.
HARNESS_NETS = {"clk_active": "clk", "compute_rst_n": "rst_n", "scan_en": "1'b0"}

# Ports that carry the accesses between the units. The net on each must
# join these instance ports and no others among the harness's units.
REQUEST_NETS = {
    "wr_accept": ("u_ring", ["u_input_writer"]),
    "wr_macro": ("u_input_writer", ["u_ring"]),
    "rd_valid": ("u_pass_sequencer", ["u_ring"]),
    "rd_macro": ("u_pass_sequencer", ["u_ring"]),
    "rd_next": ("u_pass_sequencer", ["u_ring"]),
    "rd_next_macro": ("u_pass_sequencer", ["u_ring"]),
}

# The kit macro with free read data. Its clock pin is watched as well, in
# reset too. The clock toggles at every global step, so rising edges two steps
# apart are consecutive edges of clk.
KIT_MACRO = """module RM_IHPSG13_1P_2048x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [10:0] A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [10:0] A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
    (* anyseq *) reg [63:0] free;
    assign A_DOUT = free;

    reg clock_past = 1'b0;
    reg rose_past = 1'b0;
    reg rose_before = 1'b0;
    wire rose = A_CLK & ~clock_past;

    always @($global_clock) begin
        clock_past <= A_CLK;
        rose_past <= rose;
        rose_before <= rose_past;
    end

    always @* begin
        assert (!(rose && rose_before));  // property: macro clock pin
    end
endmodule
"""

# Property on the ring's gate enables, at every step while rst_n is high
RING_CHECKS = "\n".join(
    ["", "    // Access rule, all five macros", "    always @* begin", "        if (rst_n) begin"]
    + [f"            assert (!(load[{m}] & access[{m}]));  // property: ring {m}" for m in range(5)]
    + ["        end", "    end", ""])

SEQUENCER_CHECKS = """
    // Access rule, decision SRAM
    always @* begin
        if (rst_n)
            assert (!(dec_access_next & dec_access));  // property: decision SRAM
    end

    // Proof invariant
    // The bound keeps a pass's last position (length + Q - 1) inside 14 bits.
    // If it wrapped, that position would need a ring read, and the next pass
    // would read the same macro at the next edge.
    always @* begin
        assert (length <= 14'd8196);  // invariant
    end
"""


def writer_checks():
    """Invariants of the writer's queue and record counts"""
    lines = ["", "    // Proof invariants",
             "    // A record counts at most 8,192 words. The bound allows for the four",
             "    // queue entries on top, so that it holds whichever records are in use."]
    for entry in range(4):
        lines.append(f"    wire [1:0] proof_offset_{entry} = 2'd{entry} - queue_head;")
    for entry in range(4):
        lines.append(f"    wire proof_held_{entry} = (proof_offset_{entry} < queue_count);")

    def queued(tag):
        return " + ".join(f"{{2'd0, proof_held_{e} & (queue_tags[{2 * e + 1}:{2 * e}] == {tag})}}"
                          for e in range(4))

    for record in range(4):
        tag = f"2'd{record}"
        lines.append(f"    wire [2:0] proof_queued_{record} = {queued(tag)};")
    lines.append(f"    wire [2:0] proof_queued_open = {queued('open_record')};")
    lines.append("")
    lines.append("    always @* begin")
    lines.append("        assert (queue_count <= 3'd4);  // invariant")
    lines.append("        assert (queue_tail == queue_head + queue_count[1:0]);  // invariant")
    for record in range(4):
        lines.append(f"        assert (record_count[{record}] + proof_queued_{record} <= 15'd8196);  // invariant")
    lines.append("        if (symbol_open)")
    lines.append("            assert (record_count[open_record] + proof_queued_open <= symbol_carriers + 15'd4);"
                 "  // invariant")
    lines.append("    end")
    lines.append("")
    return "\n".join(lines)


MBIST_CHECKS = """
    // Proof invariants
    // Requests go out only while a test runs, and the end marker follows the
    // last request alone.
    always @* begin
        if (issuing)
            assert (test_running);  // invariant
        assert ($onehot0(last_stage));  // invariant
        if (last_stage != 4'd0)
            assert (test_running && !issuing);  // invariant
    end
"""

# Nothing enters the block while a test runs, because si_ready is low, and a
# test is taken only in an idle block. The cancel stages are not listed: a
# position in them shows at eq_valid within seven cycles, inside the
# induction depth.
TEST_INVARIANTS = """
    // Proof invariants, a test in an idle block
    always @* begin
        if (mbist_running) begin
            assert (writer_idle);  // invariant
            assert (!engine_busy && !rec_release);  // invariant
            assert (!eq_valid && slicer_idle && !dw_valid);  // invariant
        end
    end
"""

CHECKS = {"ici_input_writer": writer_checks(), "ici_ring": RING_CHECKS, "ici_pass_sequencer": SEQUENCER_CHECKS,
          "ici_mbist": MBIST_CHECKS, "ici_cancel_equalize": "", "ici_slicer": ""}

# The slicer's own assertion is about its write buffer's depth, and is
# dropped.
UNCHECKED = "chformal -remove ici_slicer\n"

# The proof, then controls that break one part of the rule each and must
# give a counterexample from reset. The last control states the check at the
# SRAM clock pins alone, to show that this check can fail too.
CASES = [
    {"name": "access_rule", "expect": "PASS", "edits": {}},
    {"name": "writer_ignores_issued_read", "expect": "FAIL",
     "edits": {"ici_ring": [("write_held = read_hit | read_next | access;", "write_held = read_hit | access;")]}},
    {"name": "writer_avoids_reads_only", "expect": "FAIL",
     "edits": {"ici_ring": [("write_held = read_hit | read_next | access;", "write_held = read_hit | read_next;")]}},
    {"name": "decision_slots_alternate", "expect": "FAIL",
     "edits": {"ici_pass_sequencer": [("(slot == 2'd0) & fetch_ready", "~slot[0] & fetch_ready"),
                                      ("(slot == 2'd2) & dw_valid", "slot[0] & dw_valid")]}},
    {"name": "writer_ignores_issued_read_pins", "expect": "FAIL", "pins_only": True,
     "edits": {"ici_ring": [("write_held = read_hit | read_next | access;", "write_held = read_hit | access;")]}},
    # A test's requests on consecutive cycles
    {"name": "test_requests_back_to_back", "expect": "FAIL", "test": True,
     "edits": {"ici_mbist": [("wire request = issuing & ~idle_cycle;", "wire request = issuing;")]}},
    # A take that keeps the decision write requested in its cycle, or the
    # words that wait for a write slot
    {"name": "test_start_keeps_decision_request", "expect": "FAIL", "test": True,
     "edits": {"ici_pass_sequencer": [("dec_access <= dec_access_next & ~mbist_clear;",
                                       "dec_access <= dec_access_next;")]}},
    {"name": "test_start_keeps_waiting_words", "expect": "FAIL", "test": True,
     "edits": {"ici_slicer": [(".enable      (push | pop | mbist_clear),", ".enable      (push | pop),")]}},
]


def fail(message):
    sys.exit(f"prove_access_rule: {message}")


def units(rtl):
    """Instances, modules and sources of the harness, from the top in the source folder"""
    top = ROOT / rtl / "naivasha_ici.v"
    if not top.exists():
        fail(f"no top in {rtl}")
    instances = dict(INSTANCES)
    if re.search(r"\bici_mbist\b", top.read_text()):
        instances.update(TEST_INSTANCES)
    return {
        "rtl": rtl,
        "top": f"{rtl}/naivasha_ici.v",
        "instances": instances,
        "sources": {module: f"{rtl}/{module}.v" for module in instances.values()},
        "library": ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_sram_2048x64.v"],
        "test": "u_mbist" in instances,
    }


def edited(text, edits, name, path):
    for old, new in edits:
        if text.count(old) != 1:
            fail(f"{name}: edit text found {text.count(old)} times in {path}")
        text = text.replace(old, new)
    return text


def top_instances(design, case=None):
    """Parameters and port connections of the harness's units in the top"""
    source = (ROOT / design["top"]).read_text()
    if case:
        source = edited(source, case["edits"].get("naivasha_ici", []), case["name"], design["top"])
    default = re.search(r"\bmodule\s+naivasha_ici\s*#\s*\(\s*parameter\s+Q\s*=\s*(\d+)\s*\)", source)
    if not default or int(default.group(1)) != Q:
        fail(f"the top's Q is not {Q}")
    instances = {}
    for instance, module in design["instances"].items():
        match = re.search(rf"\b{module}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s+{instance}\s*\((.*?)\);", source, re.S)
        if not match:
            fail(f"no instance {instance} of {module} in the top")
        parameters = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1) or "")
        if parameters not in ([], [("Q", "Q")]):
            fail(f"{instance} takes parameters {parameters}, not the top's Q")
        connections = {}
        for port, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(2)):
            connections[port] = " ".join(net.split())
        instances[instance] = {"module": module, "Q": bool(parameters), "connections": connections}
    return instances


def module_ports(design, work):
    """Port directions and widths of the units, and the widths of the top's nets, read by Yosys"""
    library = " ".join(str(ROOT / path) for path in design["library"])
    files = " ".join(str(ROOT / path) for path in design["sources"].values())
    script = f"read_verilog -formal -sv {library} {files} kit_macro.v; hierarchy -check; proc; write_json ports.json"
    if run(["yosys", "-q", "-p", script], work / "ports.log", work) != 0:
        fail(f"Yosys could not read the units, see {work / 'ports.log'}")
    modules = json.loads((work / "ports.json").read_text())["modules"]
    ports = {module: {name: (port["direction"], len(port["bits"])) for name, port in modules[module]["ports"].items()}
             for module in design["sources"]}

    # The top is read with every unit outside the harness as a black box
    known = set(design["sources"].values()) | set(design["library"]) | {design["top"]}
    others = sorted(str(path) for path in (ROOT / design["rtl"]).glob("*.v")
                    if str(path.relative_to(ROOT)) not in known)
    script = (f"read_verilog -sv -lib {' '.join(others)}; read_verilog -formal -sv {library} {files} kit_macro.v "
              f"{ROOT / design['top']}; hierarchy -top naivasha_ici; proc; write_json top.json")
    if run(["yosys", "-q", "-p", script], work / "top.log", work) != 0:
        fail(f"Yosys could not read the top, see {work / 'top.log'}")
    nets = json.loads((work / "top.json").read_text())["modules"]["naivasha_ici"]["netnames"]
    widths = {name: len(net["bits"]) for name, net in nets.items() if not name.startswith("$")}
    return ports, widths


def check_wiring(design, instances, ports):
    """The nets that carry the accesses join the same ports as in the top"""
    for instance, data in instances.items():
        for port, net in (("clk", "clk_active"), ("rst_n", "compute_rst_n"), ("scan_en", "scan_en")):
            if data["connections"].get(port) != net:
                fail(f"{instance}.{port} is not on {net} in the top")
    print(f"top: clk_active, compute_rst_n and scan_en reach all {len(instances)} units")
    nets = dict(REQUEST_NETS, **(TEST_NETS if design["test"] else {}))
    for port, (driver, readers) in nets.items():
        found = {instance: instances[instance]["connections"].get(port) for instance in [driver] + readers}
        joined = sorted(i for i, c in instances.items() for p, n in c["connections"].items()
                        if n == found[driver])
        if len(set(found.values())) != 1 or not re.fullmatch(r"\w+", found[driver] or "") \
                or joined != sorted([driver] + readers):
            fail(f"the top wires {port} as {found}, net {found[driver]} reaches {joined}")
        if ports[instances[driver]["module"]][port][0] != "output":
            fail(f"{driver}.{port} does not drive {port}")
        print(f"top: {port} from {driver} to {', '.join(readers)} on net {found[driver]}")


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def names(expression):
    """Nets that a connection reads, without its numbers, bit selects aside"""
    text = re.sub(r"\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+", " ", expression)
    text = re.sub(r"\[[^\]]*\]", " ", text)
    return [name for name in re.findall(r"[A-Za-z_]\w*", text)]


def in_harness(expression):
    """A connection with the harness's own nets for the top's clock, reset and scan enable"""
    return re.sub(r"[A-Za-z_]\w*", lambda m: HARNESS_NETS.get(m.group(0), m.group(0)), expression)


def write_harness(design, instances, ports, widths, work, invariants=True):
    """The units wired as in the top, with every other net free"""
    driven = {}
    for instance, data in instances.items():
        for port, net in data["connections"].items():
            direction, width = ports[data["module"]][port]
            if direction == "output":
                if not re.fullmatch(r"\w+", net):
                    fail(f"{instance}.{port} drives '{net}', not a plain net")
                driven[net] = width
    free = {}
    for instance, data in instances.items():
        for port, net in data["connections"].items():
            direction, width = ports[data["module"]][port]
            if direction != "input":
                continue
            if re.fullmatch(r"\w+", net):
                if net not in driven and net not in HARNESS_NETS:
                    free[net] = width
                continue
            for name in names(net):
                if name not in driven and name not in HARNESS_NETS:
                    if name not in widths:
                        fail(f"{instance}.{port} reads '{name}', which is no net of the top")
                    free[name] = widths[name]

    lines = ["module harness ("]
    lines.append(",\n".join(["    input clk", "    input rst_n"]
                            + [f"    input {declare(w)}{net}" for net, w in sorted(free.items())]))
    lines.append(");")
    lines.append("")
    lines += [f"    wire {declare(w)}{net};" for net, w in sorted(driven.items())]
    for instance, data in instances.items():
        lines.append("")
        parameters = f" #(.Q({Q}))" if data["Q"] else ""
        connections = [f"        .{port}({in_harness(net)})" for port, net in data["connections"].items()]
        lines.append(f"    {data['module']}{parameters} {instance} (\n" + ",\n".join(connections) + "\n    );")
    if design["test"] and invariants:
        lines.append(TEST_INVARIANTS.rstrip("\n"))
    lines.append("""
    // Power-up in reset and a running clock
    // rst_n is otherwise free at every step. Every flop that makes a request
    // resets to idle asynchronously, so a reset at any step, shorter or
    // earlier than the synchronizer gives, lands in a state without one.
    reg past_valid = 1'b0;
    reg past_clk = 1'b0;

    always @($global_clock) begin
        past_valid <= 1'b1;
        past_clk <= clk;
    end

    always @* begin
        if (!past_valid)
            assume (!rst_n);
        else
            assume (clk != past_clk);
    end

endmodule""")
    (work / "harness.sv").write_text("\n".join(lines) + "\n")
    return sorted(free)


def write_sources(design, case, work):
    files = []
    for path in design["library"]:
        (work / pathlib.Path(path).name).write_text((ROOT / path).read_text())
        files.append(pathlib.Path(path).name)
    for module, path in design["sources"].items():
        source = edited((ROOT / path).read_text(), case["edits"].get(module, []), case["name"], path)
        if source.count("endmodule") != 1:
            fail(f"{path} does not hold exactly one module")
        source = source.replace("endmodule", CHECKS[module] + "\nendmodule")
        (work / pathlib.Path(path).name).write_text(source)
        files.append(pathlib.Path(path).name)
    (work / "kit_macro.v").write_text(KIT_MACRO)
    files.append("kit_macro.v")
    return files


def failed_assertions(work):
    """Source lines of the assertions that a counterexample breaks"""
    log = (work / "sby.log").read_text()
    found = []
    for name, line in re.findall(r"Assert failed in \S+: (\S+?):(\d+)", log):
        path = work / pathlib.Path(name).name
        if path.exists():
            text = path.read_text().splitlines()[int(line) - 1].strip()
            found.append(f"{path.name}:{line} {text}")
    return list(dict.fromkeys(found))


def prove(design, case, files, depth, work):
    mode = "prove" if case["expect"] == "PASS" else "bmc"
    sby = f"[options]\nmode {mode}\ndepth {depth}\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n"
    sby += "".join(f"read_verilog -formal -sv {name}\n" for name in files + ["harness.sv"])
    if case.get("pins_only"):
        sby += "hierarchy -top harness\nchformal -remove ici_input_writer ici_ring $paramod*ici_pass_sequencer*\n"
    # Flattened, the datapath that no check reads drops out of the model
    if design["test"]:
        sby += "hierarchy -top harness\n" + UNCHECKED + "flatten\n"
    sby += "prep -top harness\n\n[files]\n"
    sby += "".join(f"{work / name}\n" for name in files + ["harness.sv"])
    (work / "proof.sby").write_text(sby)
    start = time.monotonic()
    run(["sby", "-f", "proof.sby"], work / "sby.log", work)
    seconds = time.monotonic() - start
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status, seconds


def prepare(design, case, ports, widths, out):
    work = out / case["name"]
    work.mkdir(parents=True, exist_ok=True)
    files = write_sources(design, case, work)
    # The controls search from reset, where the invariants add nothing, and a
    # control that breaks one would stop there before the rule.
    write_harness(design, top_instances(design, case), ports, widths, work, invariants=case["expect"] == "PASS")
    return work, files


def judge(design, case, depth, work, files):
    status, seconds = prove(design, case, files, depth, work)
    failed = failed_assertions(work) if status == "FAIL" else []
    rule = [f for f in failed if "// invariant" not in f]
    right = status == case["expect"]
    # A control counts only when the rule breaks, not an invariant
    if case["expect"] == "FAIL" and not rule:
        right = False
    return status, seconds, rule or failed, right


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="build/eco_2_1/rtl", help="source folder, from the project's root")
    parser.add_argument("--out", default=str(ROOT / "build" / "naivasha_ici_114" / "formal" / "access_rule"))
    # A clock cycle takes two global steps. The rule ties each access to the
    # load at the edge before, and the pin check looks back two steps, so the
    # induction closes from depth 3. We take two whole cycles. With a memory
    # test, a position left in the cancel stages must reach eq_valid inside
    # the depth, and the induction closes from depth 16. We take nine cycles.
    parser.add_argument("--depth", type=int, help="induction depth in global clock steps (4, or 18 with a test)")
    # The grade's controls fail within 25 steps of reset. With the slicer in
    # the harness, the first decision write comes at the end of a symbol's
    # first pass, and those controls fail at steps 44 and 52.
    parser.add_argument("--control-depth", type=int, help="search depth for the controls (40, or 56 with a test)")
    parser.add_argument("--jobs", type=int, default=4, help="cases run at once")
    args = parser.parse_args()

    design = units(args.rtl)
    depth = args.depth or (18 if design["test"] else 4)
    control_depth = args.control_depth or (56 if design["test"] else 40)
    cases = [case for case in CASES if design["test"] or not case.get("test")]
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "kit_macro.v").write_text(KIT_MACRO)
    instances = top_instances(design)
    ports, widths = module_ports(design, out)
    check_wiring(design, instances, ports)
    free = write_harness(design, instances, ports, widths, out)
    print(f"harness: {', '.join(design['instances'])} of {args.rtl} as in the top, free inputs {', '.join(free)}")

    prepared = [prepare(design, case, ports, widths, out) for case in cases]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(judge, design, case, depth if case["expect"] == "PASS" else control_depth, *work)
                for case, work in zip(cases, prepared)]
        results = [run.result() for run in runs]

    wrong = 0
    for case, (status, seconds, failed, right) in zip(cases, results):
        wrong += not right
        detail = f"; fails {failed[0]}" if failed else ""
        print(f"{case['name']:32s} {status:7s} expected {case['expect']:4s} "
              f"{'as expected' if right else 'WRONG'} in {seconds:.0f} s{detail}")
    print(f"prove_access_rule: {'all as expected' if wrong == 0 else f'{wrong} not as expected'}")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
