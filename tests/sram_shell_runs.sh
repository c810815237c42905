#!/bin/bash
# Unit runs of the SRAM simulation shell, built once with Verilator
set -u
cd "$(dirname "$0")/.."

work=${SHELL_RUNS_DIR:-build/sram_shell}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=+period_ns=8.75
mkdir -p "$work"

# Shell build and a reference build on the kit's own wrapper
build() {
    local name=$1; shift
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Mdir "$work/$name" "$@" \
        --top-module sram_shell_tb -o tb -j 4 > "$work/build_$name.log" 2>&1
}
build shell "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" tb/models/sram_march_shell.sv \
    tests/sram_shell_tb.sv || { echo "shell build failed"; exit 1; }
build kit -DFUNCTIONAL "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" tests/sram_shell_tb.sv || { echo "kit build failed"; exit 1; }

passed=0
failed=0

verdict() {
    if [ "$2" = ok ]; then
        passed=$((passed + 1)); echo "$1: as expected ($3)"
    else
        failed=$((failed + 1)); echo "$1: NOT AS EXPECTED ($3), log $work/$1.log"
    fi
}

# A run that must pass, with every further pattern in its log
expect_pass() {
    local name=$1 args=$2; shift 2
    "$work/shell/tb" $period $args > "$work/$name.log" 2>&1
    local status=$? result=ok
    [ $status -eq 0 ] && grep -q '^SHELL TB PASS' "$work/$name.log" || result=bad
    grep -q '%Error' "$work/$name.log" && result=bad
    for pattern in "$@"; do
        grep -Eq "$pattern" "$work/$name.log" || { result=bad; echo "  missing: $pattern"; }
    done
    verdict "$name" $result "pass, $(grep -c 'complete at' "$work/$name.log") macro tests complete"
}

# A run that the shell must reject with the given error
expect_error() {
    local name=$1 args=$2 pattern=$3
    "$work/shell/tb" $period $args > "$work/$name.log" 2>&1
    local line result=bad
    line=$(grep -m1 '%Error' "$work/$name.log")
    echo "$line" | grep -Eq "MBIST SHELL .*$pattern" && result=ok
    verdict "$name" $result "error: ${line#*MBIST SHELL }"
}

# A fault run: the testbench's comparator fails exactly the faulty macros, and
# the shell's first detection is in the testbench's first miscompare's element
expect_fault() {
    local name=$1 faults=$2 class=$3
    local checks=() item macro kind
    for item in ${faults//,/ }; do
        macro=${item%%:*}; kind=${item#*:}
        checks+=("MBIST SHELL $macro: fault $kind first detected by $class")
    done
    expect_pass "$name" "+mbist_check +mbist_complete=1 +sequence=clean +mbist_fault=$faults" "${checks[@]}"
    for item in ${faults//,/ }; do
        macro=${item%%:*}; kind=${item#*:}
        shell=$(grep -m1 "MBIST SHELL $macro: fault $kind first" "$work/$name.log" | sed 's/.*detected by \(M[0-9] in the [a-z]* background\).*/\1/')
        bench=$(grep -m1 "SHELL TB $macro: first miscompare" "$work/$name.log" | sed 's/.*miscompare by \(M[0-9] in the [a-z]* background\).*/\1/')
        [ -n "$shell" ] && [ "$shell" = "$bench" ] || { failed=$((failed + 1)); echo "  $macro: shell '$shell', testbench '$bench'"; }
    done
}

expect_pass clean "+mbist_check +mbist_complete=2 +sequence=clean" "MBIST SHELL dec: 2 tests complete, 0 aborted"
expect_pass abort "+mbist_check +mbist_complete=1 +sequence=abort" "MBIST SHELL ring0: test aborted" \
    "MBIST SHELL ring4: 1 tests complete, 1 aborted"

expect_fault sa0 ring1:sa0 "M[0-5] in the solid"
expect_fault sa1 ring3:sa1 "M[0-5] in the solid"
expect_fault cf dec:cf "M[34] in the (solid|checkerboard)"
expect_fault bridge ring4:bridge "M[0-5] in the checkerboard"
expect_fault mixed ring2:cf,ring0:sa0,dec:bridge "M[0-5]"

expect_error down_up "+mbist_check +sequence=down_up" "op 10240 expected M3 r0 row 2047"
expect_error checker_no_row "+mbist_check +sequence=checker_no_row" "op 20481 expected M0 w0 row 1 in the checkerboard"
expect_error no_final_r0 "+mbist_check +mbist_complete=2 +sequence=no_final_r0" "0 tests complete, 2 required"
expect_error missed_edge "+mbist_check +sequence=missed_edge" "came 4.000 clock periods after"

# Without plusargs the shell reads as the kit's wrapper does
shell_signature=$("$work/shell/tb" $period +sequence=random | sed -n 's/^SHELL TB random read signature //p')
kit_signature=$("$work/kit/tb" $period +sequence=random | sed -n 's/^SHELL TB random read signature //p')
[ -n "$shell_signature" ] && [ "$shell_signature" = "$kit_signature" ] && result=ok || result=bad
verdict random $result "shell $shell_signature, kit wrapper $kit_signature"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
