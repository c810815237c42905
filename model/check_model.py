#!/usr/bin/env python3
"""Self-check of the reference model against hand-worked values."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import naivasha_model as model  # noqa: E402
import gen_cases  # noqa: E402

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def expect(name, got, wanted):
    if got == wanted:
        return
    if isinstance(got, list) and isinstance(wanted, list) and len(got) == len(wanted):
        index = next(i for i, (a, b) in enumerate(zip(got, wanted)) if a != b)
        raise AssertionError(f"{name}: item {index} is {got[index]}, expected {wanted[index]}")
    if isinstance(got, list) and isinstance(wanted, list):
        raise AssertionError(f"{name}: {len(got)} items, expected {len(wanted)}")
    raise AssertionError(f"{name}: got {got}, expected {wanted}")


# Slicer

@check
def slicer_example():
    expect("16-QAM z 500 CSI 256", model.slice_axis(500, 256, 1), 2)
    expect("d of level 2", model.decision_value(2, 1), 324)

    # 16-QAM at CSI 256 has T = 165,888, so z = 648 sits on the upper threshold
    expect("on +T", model.slice_axis(648, 256, 1), 3)
    expect("below +T", model.slice_axis(647, 256, 1), 2)
    expect("on -T", model.slice_axis(-648, 256, 1), 1)
    expect("below -T", model.slice_axis(-649, 256, 1), 0)
    expect("QPSK zero", model.slice_axis(0, 300, 0), 1)
    expect("QPSK minus one", model.slice_axis(-1, 300, 0), 0)
    expect("64-QAM CSI 0 zero", model.slice_axis(0, 0, 2), 7)
    expect("64-QAM CSI 0 negative", model.slice_axis(-1, 0, 2), 0)
    expect("256-QAM top", model.slice_axis(8191, 256, 3), 15)
    expect("256-QAM bottom", model.slice_axis(-8192, 256, 3), 0)
    expect("decision values", [model.decision_value(n, 3) for n in (0, 7, 8, 15)],
           [-1185, -79, 79, 1185])


# Rounding and saturation

@check
def rounding_half_up():
    expect("0.5", model.round_half_up(32, 6), 1)
    expect("just below 0.5", model.round_half_up(31, 6), 0)
    expect("-0.5", model.round_half_up(-32, 6), 0)
    expect("just below -0.5", model.round_half_up(-33, 6), -1)
    expect("1.5", model.round_half_up(96, 6), 2)
    expect("-1.5", model.round_half_up(-96, 6), -1)

    # OUT ties through the datapath: H = 1 LSB, so Z equals E
    expect("OUT +0.5/-0.5", model.cancel_equalize(32, -32, 1, 0, 0, 0), (1, 0, 0))
    expect("OUT -33", model.cancel_equalize(-33, 95, 1, 0, 0, 0), (-1, 1, 0))
    expect("OUT 1.5/-1.5", model.cancel_equalize(96, -96, 1, 0, 0, 0), (2, -1, 0))

    # CSI tie at H = (8, 8), 128/256
    expect("CSI 0.5", model.cancel_equalize(0, 0, 8, 8, 0, 0)[2], 1)
    expect("CSI below 0.5", model.cancel_equalize(0, 0, 8, 7, 0, 0)[2], 0)

    # L tie: 2 * 2^20 is exactly half an LSB at 22 fraction bits
    coefs = [(0, 0), (2, 0), (0, 0), (0, 0)]
    expect("L +0.5", model.leakage([(1 << 20, -(1 << 20)), (0, 0)], 1, coefs, 2), (1, 0))
    expect("L -0.5", model.leakage([(-(1 << 20), 1 << 20), (0, 0)], 1, coefs, 2), (0, 1))
    expect("L -0.5 - 1", model.leakage([(-(1 << 20) - 1, 0), (0, 0)], 1, coefs, 2), (-1, 0))


@check
def saturation_edges():
    expect("s14 high", model.sat_signed(8192, 14), 8191)
    expect("s14 top", model.sat_signed(8191, 14), 8191)
    expect("s14 low", model.sat_signed(-8193, 14), -8192)
    expect("s14 bottom", model.sat_signed(-8192, 14), -8192)
    expect("u12 high", model.sat_unsigned(4096, 12), 4095)
    expect("u12 top", model.sat_unsigned(4095, 12), 4095)

    # OUT: 1023 * 1023 = 1,046,529 rounds to 16,352 and clamps
    expect("OUT high", model.cancel_equalize(1023, 1023, 1023, 0, 0, 0), (8191, 8191, 4088))
    expect("OUT low", model.cancel_equalize(-1024, -1024, 1023, 0, 0, 0), (-8192, -8192, 4088))

    # OUT just inside: z = 1023*512 + 448*1 = 524,224 = 8191 * 64
    expect("OUT 8191 exact", model.cancel_equalize(1023, 448, 512, 1, 0, 0)[0], 8191)

    # E uses 13 bits: Y = -1024 minus L = 2047 is -3071
    expect("E wide", model.cancel_equalize(-1024, 0, 1, 0, 2047, 0)[0], -48)

    # CSI: 2 * 1023^2 = 2,093,058 rounds to 8,176 and clamps
    expect("CSI high", model.cancel_equalize(0, 0, 1023, 1023, 0, 0)[2], 4095)
    expect("CSI corner", model.cancel_equalize(0, 0, -1024, -1024, 0, 0)[2], 4095)
    expect("CSI zero", model.cancel_equalize(5, 5, 0, 0, 0, 0), (0, 0, 0))

    # L: four slots of 2047 on the largest product, 9,935,646,720 / 2^22 = 2,369
    top = 1213440
    expect("largest product", model.neighbour_product(-512, 511, 0, 15, 3), (1185, -1212255))
    expect("largest product magnitude", model.neighbour_product(-512, -512, 0, 15, 3)[0], top)
    products = [(top, -top)] * 5
    expect("L high", model.leakage(products, 2, [(2047, 0)] * 4, 2), (2047, -2048))
    expect("L low", model.leakage(products, 2, [(-2048, 0)] * 4, 2), (-2048, 2047))


# Formats

@check
def word_formats():
    word = model.encode_carrier(-1024, 1023, -1, 5, -512, 511)
    expect("carrier fields", model.decode_carrier(word), (-1024, 1023, -1, 5, -512, 511))
    expect("carrier bits", word, 0x7FE0000BFFDFFC00)
    expect("ctrl reset", model.decode_ctrl(model.CTRL_RESET), (4, 1, 2))
    expect("coef", model.encode_coef(-1, 326), 0x01460FFF)
    expect("coef fields", model.decode_coef(0x0800F801), (-2047, -2048))
    expect("result", model.pack_result(1, 0, 4095, -1, -8192), 0x2FFFFFFE000)
    expect("slot offsets Q=3", [model.slot_offset(s, 3) for s in range(6)], [-3, -2, -1, 1, 2, 3])
    expect("slot offsets Q=2", [model.slot_offset(s, 2) for s in range(4)], [-2, -1, 1, 2])


# Framing

def stream_of(flags, ctrl=0x94):
    return [(ctrl, start, last, index) for index, (start, last) in enumerate(flags)]


def framed(flags):
    symbols, counters = model.frame(stream_of(flags))
    return [symbol.words for symbol in symbols], counters


@check
def framing_rules():
    # Two stray carriers, then a 3-carrier and a 1-carrier symbol
    words, counters = framed([(0, 0), (0, 1), (1, 0), (0, 0), (0, 1), (1, 1)])
    expect("stray symbols", words, [[2, 3, 4], [5]])
    expect("stray counters", counters, {"symbols_in": 2, "discarded": 2, "framing": 0})

    # A start inside a symbol ends it at the previous carrier
    words, counters = framed([(1, 0), (0, 0), (1, 0), (0, 0), (0, 1)])
    expect("restart symbols", words, [[0, 1], [2, 3, 4]])
    expect("restart counters", counters, {"symbols_in": 2, "discarded": 0, "framing": 1})

    # A start on a one-carrier open symbol
    words, counters = framed([(1, 0), (1, 1)])
    expect("restart after one", words, [[0], [1]])
    expect("restart after one framing", counters["framing"], 1)

    # 8,195 carriers without last: 8,192 kept, 3 discarded, then a clean symbol
    flags = [(1, 0)] + [(0, 0)] * 8194 + [(1, 1)]
    words, counters = framed(flags)
    expect("long sizes", [len(symbol) for symbol in words], [8192, 1])
    expect("long last kept", words[0][-1], 8191)
    expect("long counters", counters, {"symbols_in": 2, "discarded": 3, "framing": 1})

    # A last flag on carrier 8,192 is a clean end
    words, counters = framed([(1, 0)] + [(0, 0)] * 8190 + [(0, 1), (0, 0)])
    expect("full size", [len(symbol) for symbol in words], [8192])
    expect("full counters", counters, {"symbols_in": 1, "discarded": 1, "framing": 0})

    # A start right after the cut is not discarded
    words, counters = framed([(1, 0)] + [(0, 0)] * 8191 + [(1, 1)])
    expect("cut then start", [len(symbol) for symbol in words], [8192, 1])
    expect("cut then start counters", counters, {"symbols_in": 2, "discarded": 0, "framing": 1})

    # Settings are taken at the start carrier
    stream = [(0x11, 1, 0, 0), (0xC7, 0, 1, 1)]
    symbols, _ = model.frame(stream)
    expect("settings", (symbols[0].iterations, symbols[0].fft_size, symbols[0].constellation),
           (1, 1, 0))

    # DISCARDED stops at 0xFFFF and SYMBOLS_IN wraps
    _, counters = framed([(0, 0)] * 70000)
    expect("discard saturates", counters["discarded"], 0xFFFF)
    _, counters = framed([(1, 1)] * 65537)
    expect("symbols wrap", counters["symbols_in"], 1)


@check
def block_stream():
    rng = random.Random(7)
    block = model.NaivashaModel(3)
    flags = [(0, 0)] + [(1, 0)] + [(0, 0)] * 4 + [(1, 0), (0, 1)]
    stream = [(0x94, start, last, rng.getrandbits(64)) for start, last in flags]
    words, symbols, registers = block.run(stream)
    expect("result count", len(words), 7)
    expect("result flags", [word >> 40 for word in words], [2, 0, 0, 0, 1, 2, 1])
    expect("registers", registers,
           {"symbols_in": 2, "symbols_out": 2, "discarded": 1, "framing": 1})


# Passes and candidates

def reference_symbol(carriers, constellation, pass_coefs, q):
    """Straight loop over passes, written apart from the model's code."""
    levels = model.LEVELS[constellation]
    step = model.STEPS[constellation]
    offsets = list(range(-q, 0)) + list(range(1, q + 1))
    count = len(carriers)
    decisions = None
    results = None
    for pass_index, coefs in enumerate(pass_coefs):
        results = []
        for k in range(count):
            y_i, y_q, h_i, h_q = carriers[k][:4]
            leak_i = leak_q = 0
            if pass_index > 0:
                acc_re = acc_im = 0
                for offset, (c_re, c_im) in zip(offsets, coefs):
                    j = k + offset
                    if j < 0 or j >= count:
                        continue
                    s_i, s_q = carriers[j][4:]
                    d_i = (2 * decisions[j][0] - levels + 1) * step
                    d_q = (2 * decisions[j][1] - levels + 1) * step
                    p_re = s_i * d_i - s_q * d_q
                    p_im = s_i * d_q + s_q * d_i
                    acc_re += c_re * p_re - c_im * p_im
                    acc_im += c_re * p_im + c_im * p_re
                leak_i = max(-2048, min(2047, (acc_re + (1 << 21)) >> 22))
                leak_q = max(-2048, min(2047, (acc_im + (1 << 21)) >> 22))
            e_i = y_i - leak_i
            e_q = y_q - leak_q
            out_i = max(-8192, min(8191, (e_i * h_i + e_q * h_q + 32) >> 6))
            out_q = max(-8192, min(8191, (e_q * h_i - e_i * h_q + 32) >> 6))
            csi = min(4095, (h_i * h_i + h_q * h_q + 128) >> 8)
            threshold = 2 * step * csi
            level_i = sum(out_i * 256 >= j * threshold for j in range(1 - levels // 2, levels // 2))
            level_q = sum(out_q * 256 >= j * threshold for j in range(1 - levels // 2, levels // 2))
            results.append((out_i, out_q, csi, level_i, level_q))
        decisions = [(r[3], r[4]) for r in results]
    return results


def random_carriers(rng, count):
    return [(rng.randint(-700, 700), rng.randint(-700, 700),
             rng.randint(-400, 400), rng.randint(-400, 400),
             rng.randint(-512, 511), rng.randint(-512, 511))
            for _ in range(count)]


def random_set(rng, q):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(2 * q)]


@check
def passes_against_reference():
    rng = random.Random(11)
    for q in (2, 3, 4):
        for count in (1, 2, q, 2 * q, 2 * q + 1, 37):
            carriers = random_carriers(rng, count)
            constellation = rng.randrange(4)
            iterations = rng.randint(1, 4)
            sets = [random_set(rng, q) for _ in range(iterations + 1)]
            expect(f"Q={q} N={count}",
                   model.run_passes(carriers, constellation, sets, q)[-1],
                   reference_symbol(carriers, constellation, sets, q))


@check
def commit_candidate_rule():
    rng = random.Random(12)
    distinct = 0
    for q in (2, 3, 4):
        carriers = random_carriers(rng, 50)
        iterations = 3
        constellation = 1 + rng.randrange(3)
        old = random_set(rng, q)
        new = random_set(rng, q)
        candidates = model.commit_candidates(carriers, iterations, constellation, old, new, q)
        expect(f"Q={q} candidate count", len(candidates), iterations + 1)
        for switch, results in enumerate(candidates, start=1):
            sets = [old] * switch + [new] * (iterations + 1 - switch)
            expect(f"Q={q} candidate {switch}", results,
                   reference_symbol(carriers, constellation, sets, q))
        expect(f"Q={q} first is all new", candidates[0],
               model.run_symbol(carriers, iterations, constellation, new, q))
        distinct += len({tuple(results) for results in candidates})
    if distinct < 6:
        raise AssertionError(f"candidates hardly differ ({distinct} distinct)")


@check
def commit_free_symbol():
    rng = random.Random(13)
    block = model.NaivashaModel(3)
    old = random_set(rng, 3)
    new = random_set(rng, 3)
    block.load_bank(2, old)
    ctrl = model.encode_ctrl(5, 2, 2)
    carriers = random_carriers(rng, 40)
    stream = gen_cases.symbol_stream(ctrl, [model.encode_carrier(*c) for c in carriers])
    words, _, _ = block.run(stream)
    candidates = model.commit_candidates(carriers, 5, 2, old, new, 3)
    expect("commit-free equals candidate I+1", words, model.result_words(candidates[-1]))
    if words == model.result_words(candidates[0]):
        raise AssertionError("candidate 1 equals the old set, so the check shows nothing")


# Channel

@check
def ici_derivation():
    # The closed form against the sum over the ramp for a small FFT
    size = 64
    for offset in (-3, -1, 1, 2, 5):
        w = cmath.exp(2j * math.pi * offset / size)
        direct = sum((n - (size - 1) / 2) * w ** n for n in range(size)) / size ** 2
        closed = complex(*gen_cases.ici_coefficient(offset, size))
        if abs(direct - closed) > 1e-12:
            raise AssertionError(f"offset {offset}: {direct} against {closed}")
    expect("2K bank Q=3", gen_cases.ici_bank(1, 3),
           [(0, 109), (0, 163), (0, 326), (0, -326), (0, -163), (0, -109)])
    expect("1K real part", gen_cases.ici_bank(0, 2)[0][0], -1)


@check
def cancellation_helps():
    rng = random.Random(14)
    q = 3
    for fft_size, constellation, symbols in ((1, 2, 2), (2, 1, 1)):
        channel = gen_cases.Channel(rng, fft_size)
        coefs = gen_cases.ici_bank(fft_size, q)
        count = gen_cases.ACTIVE_CARRIERS[fft_size]
        errors = [0] * 5
        energy = [0] * 5
        for _ in range(symbols):
            words, sent = channel.symbol(count, constellation)
            carriers = [model.decode_carrier(word) for word in words]
            passes = model.run_passes(carriers, constellation, [coefs] * 5, q)
            for index, results in enumerate(passes):
                for (out_i, out_q, csi, level_i, level_q), (sent_i, sent_q) in zip(results, sent):
                    errors[index] += (level_i, level_q) != (sent_i, sent_q)
                    target_i = model.decision_value(sent_i, constellation) * csi
                    target_q = model.decision_value(sent_q, constellation) * csi
                    energy[index] += (out_i * 256 - target_i) ** 2 + (out_q * 256 - target_q) ** 2
        total = symbols * count
        rates = [f"{e / total:.4f}" for e in errors]
        levels = [f"{10 * math.log10(e / total / 2 ** 36):.1f}" for e in energy]
        print(f"    FFT {1 << fft_size}K const {constellation}: symbol error rate by pass "
              f"{' '.join(rates)}, error energy dB {' '.join(levels)}")
        if errors[-1] > errors[0]:
            raise AssertionError(f"symbol errors rise from {errors[0]} to {errors[-1]}")
        if energy[-1] >= energy[0]:
            raise AssertionError("error energy does not fall from pass 0 to the last pass")


def main():
    failed = 0
    for function in CHECKS:
        try:
            function()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {function.__name__}: {error}")
        except Exception as error:  # a crash in the model counts as a failure
            failed += 1
            print(f"FAIL {function.__name__}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {function.__name__}")
    passed = len(CHECKS) - failed
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
