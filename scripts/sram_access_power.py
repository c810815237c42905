#!/usr/bin/env python3
"""SRAM power per macro and mode from counted clock edges and the Liberty's energies."""

import argparse
import re
import sys

PINS = ("A_MEN", "A_WEN", "A_REN")
MODES = ("workload", "partial", "idle")


def fail(message):
    sys.exit(f"sram_access_power: {message}")


def block_after(text, start):
    """The text between the brace that follows start and its partner."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    fail("unbalanced braces in the Liberty")


def holds(condition, values):
    """Evaluates a Liberty when string (!, &, |, parentheses) on the enables."""
    expression = condition.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    names = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"}
    if not names <= set(PINS):
        fail(f"condition {condition!r} names pins other than {', '.join(PINS)}")
    return bool(eval(expression, {"__builtins__": {}}, dict(zip(PINS, values))))


def clock_energies(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    unit = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"1V"', text)
    leakage_unit = re.search(r'leakage_power_unit\s*:\s*"1nW"', text)
    if not (unit and voltage and leakage_unit):
        fail(f"{path} does not give energy in pJ (1 pF x 1 V^2) and leakage in nW")

    pin = re.search(r"\bpin\s*\(\s*A_CLK\s*\)", text)
    if not pin:
        fail(f"{path} has no pin A_CLK")
    body = block_after(text, pin.end())

    groups = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)", body):
        group = block_after(body, match.end())
        when = re.search(r'when\s*:\s*"([^"]*)"', group)
        energy = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(edge + r'\s*\([^)]*\)\s*\{\s*values\s*\(\s*"?([-0-9.eE]+)"?\s*\)', group)
            if not table:
                fail(f"an A_CLK internal_power group in {path} has no scalar {edge}")
            energy += float(table.group(1))
        groups.append((when.group(1) if when else "", energy))
    if not groups:
        fail(f"pin A_CLK in {path} has no internal_power group")

    # Every edge must fall in exactly one group, or the energy is ambiguous.
    energies = {}
    for code in range(8):
        values = tuple((code >> shift) & 1 for shift in (2, 1, 0))
        found = [energy for when, energy in groups if holds(when, values)]
        if len(found) != 1:
            fail(f"enables {code:03b} match {len(found)} A_CLK groups in {path}")
        energies[f"{code:03b}"] = found[0]

    leakage = re.search(r"\bcell_leakage_power\s*:\s*([-0-9.eE]+)", text)
    if not leakage:
        fail(f"{path} has no cell_leakage_power")
    return groups, energies, float(leakage.group(1))


def read_counts(path):
    text = open(path, errors="replace").read()
    window = re.search(r"^SRAM WINDOW (\w+) from (\d+) ps$", text, re.M)
    closing = re.search(r"^SRAM WINDOW (\w+) to (\d+) ps, (\d+) clk cycles$", text, re.M)
    if not (window and closing):
        fail(f"{path} shows no closed window")
    mode = window.group(1)
    length_ns = (int(closing.group(2)) - int(window.group(2))) / 1000.0

    # A test outside the power check's own rules, such as the memory test,
    # is counted in the window that it prints, so the two must agree.
    if mode not in MODES:
        for end, printed_ps in (("from", window.group(2)), ("to", closing.group(2))):
            figure = re.search(rf"^FIGURE {mode}_{end}_ns ([0-9.]+)$", text, re.M)
            if not figure:
                fail(f"{path} prints no FIGURE {mode}_{end}_ns for its window")
            if abs(float(figure.group(1)) * 1000.0 - int(printed_ps)) > 0.5:
                fail(f"{path}: the window's {end} end, {printed_ps} ps, is not the run's "
                     f"FIGURE {mode}_{end}_ns {figure.group(1)}")

    macros = {}
    pattern = r"^SRAM ACCESS (\w+) (\S+) reads (\d+) writes (\d+) edges ((?:[01]{3}:\d+ ?){8}) unknown:(\d+)$"
    for access in re.finditer(pattern, text, re.M):
        if access.group(1) != mode:
            fail(f"{path} mixes the {access.group(1)} and {mode} windows")
        edges = {key: int(count) for key, count in re.findall(r"([01]{3}):(\d+)", access.group(5))}
        if int(access.group(6)):
            fail(f"{path}: {access.group(2)} has {access.group(6)} edges with unknown enables")
        if int(access.group(3)) != edges["101"] or int(access.group(4)) != edges["110"]:
            fail(f"{path}: {access.group(2)}'s reads and writes disagree with its edges")
        macros[access.group(2)] = edges
    if len(macros) != 6:
        fail(f"{path} counts {len(macros)} macros, not 6")
    return mode, length_ns, int(closing.group(3)), macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    groups, energies, leakage_nw = clock_energies(args.liberty)
    leakage_mw = leakage_nw * 1e-6

    lines = ["SRAM power from access counts, typical Liberty, pin A_CLK", ""]
    for when, energy in groups:
        lines.append(f"  {when or '(always)':32s} {energy:9.4f} pJ")
    lines.append(f"  {'leakage':32s} {leakage_nw:9.4f} nW a macro")

    results = {}
    for path in args.logs:
        mode, length_ns, cycles, macros = read_counts(path)
        if mode in results:
            fail(f"two logs give the {mode} window")
        results[mode] = (length_ns, cycles, macros)

    totals = []
    for mode in [mode for mode in MODES if mode in results] + sorted(set(results) - set(MODES)):
        length_ns, cycles, macros = results[mode]
        lines += ["", f"{mode}: {length_ns:.3f} ns, {cycles} clk cycles",
                  f"  {'macro':32s} {'reads':>7s} {'writes':>7s} {'other':>6s} {'access mW':>10s} {'total mW':>9s}"]
        mode_access = 0.0
        for name, edges in macros.items():
            energy_pj = sum(count * energies[key] for key, count in edges.items())
            access_mw = energy_pj / length_ns
            other = sum(edges.values()) - edges["101"] - edges["110"]
            mode_access += access_mw
            lines.append(f"  {name:32s} {edges['101']:7d} {edges['110']:7d} {other:6d} "
                         f"{access_mw:10.4f} {access_mw + leakage_mw:9.4f}")
        mode_total = mode_access + len(macros) * leakage_mw
        totals.append((mode, mode_total))
        lines.append(f"  {'six macros':32s} {'':7s} {'':7s} {'':6s} {mode_access:10.4f} {mode_total:9.4f}")

    lines.append("")
    lines += [f"SRAM POWER {mode} {total:.4f} mW" for mode, total in totals]
    report = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(report)
    print(report, end="")


if __name__ == "__main__":
    main()
