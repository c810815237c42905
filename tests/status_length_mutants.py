#!/usr/bin/env python3
"""Mutants of the release 1.2 logic (STATUS.LENGTH and the ID version), each run through every bench run."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
DESIGN = ROOT / "eco/release_1_2/design.json"

# Each mutant replaces one text of a source file of the release 1.2 copy. A
# text that is not found exactly once stops the run.
MUTANTS = [
    ("cut and start swapped", "rtl/ici_input_writer.v",
     "assign ev_length = framing_pulse & ~symbol_carriers[0];",
     "assign ev_length = framing_pulse & symbol_carriers[0];"),
    ("every framing error sets LENGTH", "rtl/ici_input_writer.v",
     "assign ev_length = framing_pulse & ~symbol_carriers[0];",
     "assign ev_length = framing_pulse;"),
    ("count bit 1 in place of bit 0", "rtl/ici_input_writer.v",
     "assign ev_length = framing_pulse & ~symbol_carriers[0];",
     "assign ev_length = framing_pulse & ~symbol_carriers[1];"),
    ("LENGTH never set", "rtl/ici_input_writer.v",
     "assign ev_length = framing_pulse & ~symbol_carriers[0];",
     "assign ev_length = 1'b0;"),
    ("clear beats a new cut", "rtl/ici_regfile.v",
     """        else if (ev_length)
            length <= 1'b1;
        else if (write && is_status && reg_wdata[2])
            length <= 1'b0;""",
     """        else if (write && is_status && reg_wdata[2])
            length <= 1'b0;
        else if (ev_length)
            length <= 1'b1;"""),
    ("cleared by write data bit 0", "rtl/ici_regfile.v",
     "else if (write && is_status && reg_wdata[2])\n            length <= 1'b0;",
     "else if (write && is_status && reg_wdata[0])\n            length <= 1'b0;"),
    ("cleared by a write of 0", "rtl/ici_regfile.v",
     "else if (write && is_status && reg_wdata[2])\n            length <= 1'b0;",
     "else if (write && is_status && !reg_wdata[2])\n            length <= 1'b0;"),
    ("cleared by a write to any register", "rtl/ici_regfile.v",
     "else if (write && is_status && reg_wdata[2])\n            length <= 1'b0;",
     "else if (write && reg_wdata[2])\n            length <= 1'b0;"),
    ("never cleared", "rtl/ici_regfile.v",
     "else if (write && is_status && reg_wdata[2])\n            length <= 1'b0;",
     "else if (1'b0)\n            length <= 1'b0;"),
    ("reset value 1", "rtl/ici_regfile.v",
     "            length <= 1'b0;\n        else if (ev_length)",
     "            length <= 1'b1;\n        else if (ev_length)"),
    ("read back on bit 3", "rtl/ici_regfile.v",
     "reg_rdata = {29'd0, length, busy, framing};",
     "reg_rdata = {28'd0, length, 1'b0, busy, framing};"),
    ("read back as FRAMING", "rtl/ici_regfile.v",
     "reg_rdata = {29'd0, length, busy, framing};",
     "reg_rdata = {29'd0, framing, busy, framing};"),
    ("ID version 3", "rtl/ici_regfile.v",
     "localparam [31:0] ID_VALUE = 32'h49434920 + Q;",
     "localparam [31:0] ID_VALUE = 32'h49434930 + Q;"),
    ("ID version 1", "rtl/ici_regfile.v",
     "localparam [31:0] ID_VALUE = 32'h49434920 + Q;",
     "localparam [31:0] ID_VALUE = 32'h49434910 + Q;"),
]


def kit_models():
    pdk = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
    return [str(pdk / path) for path in (
        "sg13g2_stdcell/verilog/sg13g2_udp.v",
        "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        "sg13g2_sram/verilog/RM_IHPSG13_1P_2048x64_c2_bm_bist.v")]


def run_mutant(number, mutant, design, source_root, out, threads):
    name, path, old, new = mutant
    work = out / (f"mutant{number:02d}" if number >= 0 else "unchanged")
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(source_root, work / "src")
    if path:
        target = work / "src" / path
        text = target.read_text()
        if text.count(old) != 1:
            return number, name, "not applied", f"the text to change is in {path} {text.count(old)} times"
        target.write_text(text.replace(old, new))

    copy_root = pathlib.Path(design["files"][0]).parents[1]
    files = [str(work / "src" / pathlib.Path(f).relative_to(copy_root)) for f in design["files"]]
    bench = [str(work / "src" / pathlib.Path(f).relative_to(copy_root)) for f in design["bench"]["files"]]
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL", "--timescale", "1ns/1ps",
         "--top-module", design["bench"]["top"], "-Mdir", str(work / "obj"), "-o", "bench", "-j", str(threads),
         *kit_models(), *files, *bench],
        capture_output=True, text=True)
    if build.returncode != 0:
        return number, name, "no build", build.stderr.strip().splitlines()[-1] if build.stderr else ""

    # The first run that fails catches the mutant.
    for plusargs in design["bench"]["plusargs"]:
        result = subprocess.run([str(work / "obj/bench"), *plusargs.split()], cwd=ROOT,
                                capture_output=True, text=True, timeout=300)
        lines = result.stdout.strip().splitlines()
        passed = (result.returncode == 0 and any(line.startswith("BENCH PASS") for line in lines)
                  and not any("BENCH FAIL" in line or "Assertion failed" in line or "%Error" in line
                              for line in lines))
        if not passed:
            failure = next((line for line in lines if "FAIL" in line or "%Error" in line),
                           f"exit {result.returncode}, no BENCH PASS")
            shutil.rmtree(work / "obj", ignore_errors=True)
            return number, name, "caught", f"{plusargs}: {failure.strip()}"
    shutil.rmtree(work / "obj", ignore_errors=True)
    return number, name, "survived", "every run passed"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.loads(DESIGN.read_text())
    source_root = ROOT / pathlib.Path(design["files"][0]).parents[1]
    if not source_root.is_dir():
        sys.exit(f"{source_root} is missing: run make eco-sources-1-2 first")
    args.out.mkdir(parents=True, exist_ok=True)

    # The unchanged sources must pass every run, or no mutant can be judged.
    unchanged = ("unchanged sources", None, None, None)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_mutant, number, mutant, design, source_root, args.out.resolve(), args.threads)
                for number, mutant in [(-1, unchanged), *enumerate(MUTANTS)]]
        results = sorted(job.result() for job in jobs)

    _, _, verdict, text = results.pop(0)
    if verdict != "survived":
        sys.exit(f"the unchanged sources fail the bench ({verdict}: {text}), so no mutant was judged")
    print("unchanged sources: every run passed")

    caught = 0
    with open(args.out / "mutants.txt", "w") as report:
        for number, name, verdict, text in results:
            line = f"{number:2d} {verdict:11s} {name}: {text}"
            print(line)
            report.write(line + "\n")
            caught += verdict == "caught"
        summary = f"{caught} of {len(MUTANTS)} mutants of the release 1.2 logic caught"
        print(summary)
        report.write(summary + "\n")
    return 0 if caught == len(MUTANTS) else 1


if __name__ == "__main__":
    sys.exit(main())
