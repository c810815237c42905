#!/usr/bin/env python3
"""No SRAM of the 114.29 MHz grade is clocked at two consecutive edges."""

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
TOP = "rtl_114/naivasha_ici.v"
INSTANCES = {"u_input_writer": "ici_input_writer", "u_ring": "ici_ring",
             "u_pass_sequencer": "ici_pass_sequencer"}
SOURCES = {
    "ici_input_writer": "rtl_114/ici_input_writer.v",
    "ici_ring": "rtl_114/ici_ring.v",
    "ici_pass_sequencer": "rtl_114/ici_pass_sequencer.v",
}
LIBRARY = ["tb/models/sg13g2_slgcp_1.v", "rtl_114/ici_clock_gate.v", "rtl_114/ici_sram_2048x64.v"]

# Nets of the top that the harness drives itself. The three units share
# clk_active, so the root gate stops them together and a free-running clock
# covers every pattern of it. The multicycle holds in the functional mode
# only, so scan_en is low.
HARNESS_NETS = {"clk_active": "clk", "compute_rst_n": "rst_n", "scan_en": "1'b0"}

# Ports that carry the accesses between the units. The net on each must
# join these instance ports and no others in the top.
REQUEST_NETS = {
    "wr_accept": ("u_ring", ["u_input_writer", "u_pass_sequencer"]),
    "wr_macro": ("u_input_writer", ["u_ring", "u_pass_sequencer"]),
    "rd_valid": ("u_pass_sequencer", ["u_ring"]),
    "rd_macro": ("u_pass_sequencer", ["u_ring"]),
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


CHECKS = {"ici_input_writer": writer_checks(), "ici_ring": RING_CHECKS, "ici_pass_sequencer": SEQUENCER_CHECKS}

# The proof, then controls that break one part of the rule each and must
# give a counterexample from reset. The last control states the check at the
# SRAM clock pins alone, to show that this check can fail too.
CASES = [
    {"name": "access_rule", "expect": "PASS", "edits": {}},
    {"name": "reader_stall_removed", "expect": "FAIL",
     "edits": {"ici_pass_sequencer": [("credit_ready & macro_free;", "credit_ready;")]}},
    {"name": "writer_avoids_read_only", "expect": "FAIL",
     "edits": {"ici_ring": [("wire [4:0] write_held = read_hit | access;", "wire [4:0] write_held = read_hit;")]}},
    {"name": "decision_slots_alternate", "expect": "FAIL",
     "edits": {"ici_pass_sequencer": [("(slot == 2'd0) & fetch_ready", "~slot[0] & fetch_ready"),
                                      ("(slot == 2'd2) & dw_valid", "slot[0] & dw_valid")]}},
    {"name": "reader_stall_removed_pins", "expect": "FAIL", "pins_only": True,
     "edits": {"ici_pass_sequencer": [("credit_ready & macro_free;", "credit_ready;")]}},
]


def fail(message):
    sys.exit(f"prove_access_rule: {message}")


def top_instances():
    """Parameters and port connections of the three units in the top"""
    source = (ROOT / TOP).read_text()
    default = re.search(r"\bmodule\s+naivasha_ici\s*#\s*\(\s*parameter\s+Q\s*=\s*(\d+)\s*\)", source)
    if not default or int(default.group(1)) != Q:
        fail(f"the top's Q is not {Q}")
    instances = {}
    for instance, module in INSTANCES.items():
        match = re.search(rf"\b{module}\b\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s+{instance}\s*\((.*?)\);", source, re.S)
        if not match:
            fail(f"no instance {instance} of {module} in the top")
        parameters = re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(1) or "")
        if parameters not in ([], [("Q", "Q")]):
            fail(f"{instance} takes parameters {parameters}, not the top's Q")
        connections = {}
        for port, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(2)):
            net = net.strip()
            if not re.fullmatch(r"\w+", net):
                fail(f"{instance}.{port} is connected to '{net}', not to a plain net")
            connections[port] = net
        instances[instance] = {"module": module, "Q": bool(parameters), "connections": connections}
    return instances


def module_ports(work):
    """Port directions and widths of the three units, read by Yosys"""
    files = " ".join(str(ROOT / path) for path in LIBRARY + list(SOURCES.values()))
    script = f"read_verilog -formal -sv {files} kit_macro.v; hierarchy -check; proc; write_json ports.json"
    if run(["yosys", "-q", "-p", script], work / "ports.log", work) != 0:
        fail(f"Yosys could not read the units, see {work / 'ports.log'}")
    modules = json.loads((work / "ports.json").read_text())["modules"]
    return {module: {name: (port["direction"], len(port["bits"])) for name, port in modules[module]["ports"].items()}
            for module in SOURCES}


def check_wiring(instances, ports):
    """The nets that carry the accesses join the same ports as in the top"""
    for instance, data in instances.items():
        for port, net in (("clk", "clk_active"), ("rst_n", "compute_rst_n"), ("scan_en", "scan_en")):
            if data["connections"].get(port) != net:
                fail(f"{instance}.{port} is not on {net} in the top")
    print("top: clk_active, compute_rst_n and scan_en reach all three units")
    for port, (driver, readers) in REQUEST_NETS.items():
        nets = {instance: instances[instance]["connections"].get(port) for instance in [driver] + readers}
        joined = sorted(i for i, c in instances.items() for p, n in c["connections"].items()
                        if n == nets[driver])
        if len(set(nets.values())) != 1 or joined != sorted([driver] + readers):
            fail(f"the top wires {port} as {nets}, net {nets[driver]} reaches {joined}")
        if ports[instances[driver]["module"]][port][0] != "output":
            fail(f"{driver}.{port} does not drive {port}")
        print(f"top: {port} from {driver} to {', '.join(readers)} on net {nets[driver]}")


def declare(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def write_harness(instances, ports, work):
    """The three units wired as in the top, with every other net free"""
    driven = {}
    for instance, data in instances.items():
        for port, net in data["connections"].items():
            direction, width = ports[data["module"]][port]
            if direction == "output":
                driven[net] = width
    free = {}
    for instance, data in instances.items():
        for port, net in data["connections"].items():
            direction, width = ports[data["module"]][port]
            if direction == "input" and net not in driven and net not in HARNESS_NETS:
                free[net] = width

    lines = ["module harness ("]
    lines.append(",\n".join(["    input clk", "    input rst_n"]
                            + [f"    input {declare(w)}{net}" for net, w in sorted(free.items())]))
    lines.append(");")
    lines.append("")
    lines += [f"    wire {declare(w)}{net};" for net, w in sorted(driven.items())]
    for instance, data in instances.items():
        lines.append("")
        parameters = f" #(.Q({Q}))" if data["Q"] else ""
        connections = [f"        .{port}({HARNESS_NETS.get(net, net)})" for port, net in data["connections"].items()]
        lines.append(f"    {data['module']}{parameters} {instance} (\n" + ",\n".join(connections) + "\n    );")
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


def write_sources(case, work):
    files = []
    for path in LIBRARY:
        (work / pathlib.Path(path).name).write_text((ROOT / path).read_text())
        files.append(pathlib.Path(path).name)
    for module, path in SOURCES.items():
        source = (ROOT / path).read_text()
        for old, new in case["edits"].get(module, []):
            if source.count(old) != 1:
                fail(f"{case['name']}: edit text found {source.count(old)} times in {path}")
            source = source.replace(old, new)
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


def prove(case, files, depth, work):
    mode = "prove" if case["expect"] == "PASS" else "bmc"
    sby = f"[options]\nmode {mode}\ndepth {depth}\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n"
    sby += "".join(f"read_verilog -formal -sv {name}\n" for name in files + ["harness.sv"])
    if case.get("pins_only"):
        sby += "hierarchy -top harness\nchformal -remove ici_input_writer ici_ring $paramod*ici_pass_sequencer*\n"
    sby += "prep -top harness\n\n[files]\n"
    sby += "".join(f"{work / name}\n" for name in files + ["harness.sv"])
    (work / "proof.sby").write_text(sby)
    start = time.monotonic()
    run(["sby", "-f", "proof.sby"], work / "sby.log", work)
    seconds = time.monotonic() - start
    status_file = work / "proof" / "status"
    status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
    return status, seconds


def prepare(case, instances, ports, out):
    work = out / case["name"]
    work.mkdir(parents=True, exist_ok=True)
    files = write_sources(case, work)
    write_harness(instances, ports, work)
    return work, files


def judge(case, depth, work, files):
    status, seconds = prove(case, files, depth, work)
    failed = failed_assertions(work) if status == "FAIL" else []
    rule = [f for f in failed if "// invariant" not in f]
    right = status == case["expect"]
    # A control counts only when the rule breaks, not an invariant
    if case["expect"] == "FAIL" and not rule:
        right = False
    return status, seconds, rule or failed, right


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "naivasha_ici_114" / "formal" / "access_rule"))
    # A clock cycle takes two global steps. The rule ties each access to the
    # load at the edge before, and the pin check looks back two steps, so the
    # induction closes from depth 3. We take two whole cycles.
    parser.add_argument("--depth", type=int, default=4, help="induction depth in global clock steps")
    # The controls fail within 25 steps of reset
    parser.add_argument("--control-depth", type=int, default=40, help="search depth for the controls")
    parser.add_argument("--jobs", type=int, default=4, help="cases run at once")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "kit_macro.v").write_text(KIT_MACRO)
    instances = top_instances()
    ports = module_ports(out)
    check_wiring(instances, ports)
    free = write_harness(instances, ports, out)
    print(f"harness: {', '.join(INSTANCES)} as in the top, free inputs {', '.join(free)}")

    prepared = [prepare(case, instances, ports, out) for case in CASES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(judge, case, args.depth if case["expect"] == "PASS" else args.control_depth, *work)
                for case, work in zip(CASES, prepared)]
        results = [run.result() for run in runs]

    wrong = 0
    for case, (status, seconds, failed, right) in zip(CASES, results):
        wrong += not right
        detail = f"; fails {failed[0]}" if failed else ""
        print(f"{case['name']:26s} {status:7s} expected {case['expect']:4s} "
              f"{'as expected' if right else 'WRONG'} in {seconds:.0f} s{detail}")
    print(f"prove_access_rule: {'all as expected' if wrong == 0 else f'{wrong} not as expected'}")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
