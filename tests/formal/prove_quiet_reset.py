#!/usr/bin/env python3
"""The ring's requests are low while the compute reset is low."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import json  # noqa: E402

from prove_mutants import ROOT, SOURCES, modules, run  # noqa: E402


# Reset branches, each the first block of its kind in the module. Release
# 4.0 repeats most of their lines in a branch for the memory test's end.
SEQUENCER_RESET = "        if (!rst_n) begin\n            stage0_valid <= 1'b0;\n            stage0_read <= 1'b0;\n"
WRITER_RESET = "".join(f"            {line}\n" for line in [
    "running <= 1'b0;", "symbol_open <= 1'b0;", "symbol_carriers <= 13'd0;", "queue_full <= 1'b0;",
    "ring_full <= 1'b0;", "records_full <= 1'b0;", "queue_count <= 3'd0;"])
CONTROLLER_RESET = "            test_refused <= 1'b0;\n            issuing <= 1'b0;\n"


def tested(rtl):
    return (ROOT / rtl / "ici_mbist.v").exists()


def cases(rtl):
    """The proofs of mutants 108 of release 1.x and 104 of the grade assume
    that rd_valid and wr_valid stay low while the ring's reset is low. Each is
    proved here on the module that drives it, and the top is checked to give
    all three modules the same reset. With a memory test, the ring and the
    sequencer also take its requests, which must be low in reset too, and the
    controller joins the reset check."""
    sequencer = modules(rtl)["ici_pass_sequencer"]["files"]
    writer = ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_input_writer.v"]
    controller = ["tb/models/sg13g2_slgcp_1.v", f"{rtl}/ici_clock_gate.v", f"{rtl}/ici_mbist.v"]
    test = [
        {"name": "mbist_request_quiet", "module": "ici_mbist", "output": "mbist_request",
         "files": controller, "expect": "PASS"},
        {"name": "mbist_request_reset_high", "module": "ici_mbist", "output": "mbist_request",
         "files": controller, "expect": "FAIL",
         "edit": (CONTROLLER_RESET, CONTROLLER_RESET.replace("issuing <= 1'b0", "issuing <= 1'b1"))},
    ] if tested(rtl) else []
    return [
        {"name": "rd_valid_quiet", "module": "ici_pass_sequencer", "output": "rd_valid",
         "files": sequencer, "expect": "PASS"},
        {"name": "wr_valid_quiet", "module": "ici_input_writer", "output": "wr_valid",
         "files": writer, "expect": "PASS"},
        # Controls: the same proofs with the driving register reset to a
        # non-zero value must fail.
        {"name": "rd_valid_reset_high", "module": "ici_pass_sequencer", "output": "rd_valid",
         "files": sequencer, "expect": "FAIL",
         "edit": (SEQUENCER_RESET, SEQUENCER_RESET.replace("stage0_read <= 1'b0", "stage0_read <= 1'b1"))},
        {"name": "wr_valid_reset_high", "module": "ici_input_writer", "output": "wr_valid",
         "files": writer, "expect": "FAIL",
         "edit": (WRITER_RESET, WRITER_RESET.replace("queue_count <= 3'd0", "queue_count <= 3'd1"))},
    ] + test


# The SRAM's read data is free: the proofs do not rest on it.
SRAM_FREE = """module ici_sram_2048x64 (
    input         clk,
    input         enable,
    input         write,
    input  [10:0] addr,
    input  [63:0] wdata,
    output [63:0] rdata
);
    (* anyseq *) reg [63:0] free;
    assign rdata = free;
endmodule
"""

SHARED_RESET = {"u_ring": "ici_ring", "u_pass_sequencer": "ici_pass_sequencer",
                "u_input_writer": "ici_input_writer"}
CONTROLLER = {"u_mbist": "ici_mbist"}


def fail(message):
    sys.exit(f"prove_quiet_reset: {message}")


def top_resets(rtl):
    """The net on each instance's rst_n in the top"""
    source = (ROOT / rtl / "naivasha_ici.v").read_text()
    nets = {}
    for instance, module in dict(SHARED_RESET, **(CONTROLLER if tested(rtl) else {})).items():
        match = re.search(rf"\b{module}\b(?:\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+{instance}\s*\((.*?)\);",
                          source, re.S)
        if not match:
            fail(f"no instance {instance} of {module} in the top")
        reset = re.search(r"\.rst_n\s*\(\s*(\w+)\s*\)", match.group(1))
        if not reset:
            fail(f"{instance} has no rst_n connection")
        nets[instance] = reset.group(1)
    return nets


def write_sources(case, work):
    files = []
    for path in case["files"]:
        source = (ROOT / path).read_text()
        if path == case["files"][-1] and "edit" in case:
            old, new = case["edit"]
            if source.count(old) != 1:
                fail(f"{case['name']}: edit text found {source.count(old)} times in {path}")
            source = source.replace(old, new)
        target = work / pathlib.Path(path).name
        target.write_text(source)
        files.append(target.name)
    (work / "sram_free.v").write_text(SRAM_FREE)
    files.append("sram_free.v")
    return files


def module_ports(module, files, work):
    """Port names, directions and widths, read by Yosys"""
    script = f"read_verilog -formal -sv {' '.join(files)}; hierarchy -top {module}; proc; write_json ports.json"
    if run(["yosys", "-q", "-p", script], work / "ports.log", work) != 0:
        fail(f"Yosys could not read {module}, see {work / 'ports.log'}")
    ports = json.loads((work / "ports.json").read_text())["modules"][module]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def write_harness(case, ports, work):
    lines = ["module harness ("]
    inputs = [(name, width) for name, direction, width in ports if direction == "input"]
    lines.append(",\n".join(f"    input {f'[{w - 1}:0] ' if w > 1 else ''}{name}" for name, w in inputs))
    lines.append(");")
    for name, direction, width in ports:
        if direction == "output":
            lines.append(f"    wire {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
    lines.append(f"    {case['module']} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for name, _, _ in ports))
    lines.append("    );")
    lines.append("    always @* begin")
    lines.append(f"        if (!rst_n) assert (!{case['output']});")
    lines.append("    end")
    lines.append("endmodule")
    (work / "harness.sv").write_text("\n".join(lines) + "\n")


def prove(files, work):
    sby = "[options]\nmode prove\ndepth 4\nmulticlock on\n\n[engines]\nsmtbmc yices\n\n[script]\n"
    sby += "".join(f"read_verilog -formal -sv {name}\n" for name in files)
    # The modules' own assertions are dropped, because the harness starts
    # from any state and not from a reset.
    sby += "chformal -remove\n"
    sby += "read_verilog -formal -sv harness.sv\nprep -top harness\n\n[files]\n"
    sby += "".join(f"{work / name}\n" for name in files + ["harness.sv"])
    (work / "proof.sby").write_text(sby)
    run(["sby", "-f", "proof.sby"], work / "sby.log", work)
    status_file = work / "proof" / "status"
    return status_file.read_text().split()[0] if status_file.exists() else "ERROR"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "build" / "formal_reset"))
    parser.add_argument("--rtl", default="rtl", choices=sorted(SOURCES), help="source folder")
    args = parser.parse_args()

    nets = top_resets(args.rtl)
    shared = len(set(nets.values())) == 1
    print(f"top: rst_n of {', '.join(f'{i} = {n}' for i, n in nets.items())}: "
          f"{'one reset' if shared else 'NOT one reset'}")
    wrong = 0 if shared else 1
    for case in cases(args.rtl):
        work = pathlib.Path(args.out).resolve() / case["name"]
        work.mkdir(parents=True, exist_ok=True)
        files = write_sources(case, work)
        ports = module_ports(case["module"], files, work)
        write_harness(case, ports, work)
        status = prove(files, work)
        verdict = "as expected" if status == case["expect"] else "WRONG"
        wrong += status != case["expect"]
        print(f"{case['name']:22s} {case['module']:19s} {case['output']:9s} {status:6s} "
              f"expected {case['expect']:4s} {verdict}")
    print(f"prove_quiet_reset: {'all as expected' if wrong == 0 else f'{wrong} not as expected'}")
    sys.exit(1 if wrong else 0)


if __name__ == "__main__":
    main()
