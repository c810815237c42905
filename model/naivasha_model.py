"""Bit-exact reference model of naivasha_ici at its ports."""

LEVELS = (2, 4, 8, 16)
STEPS = (724, 324, 158, 79)
MAX_CARRIERS = 8192
CTRL_RESET = 0x94
BANKS = 4


# Number formats

def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat_signed(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def sat_unsigned(value, bits):
    high = (1 << bits) - 1
    return 0 if value < 0 else high if value > high else value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Words and settings

def decode_carrier(word):
    """Returns (y_i, y_q, h_i, h_q, slope_i, slope_q) of a 64-bit carrier word."""
    return (to_signed(word, 11), to_signed(word >> 11, 11),
            to_signed(word >> 22, 11), to_signed(word >> 33, 11),
            to_signed(word >> 44, 10), to_signed(word >> 54, 10))


def encode_carrier(y_i, y_q, h_i, h_q, slope_i, slope_q):
    return ((y_i & 0x7FF) | (y_q & 0x7FF) << 11 | (h_i & 0x7FF) << 22
            | (h_q & 0x7FF) << 33 | (slope_i & 0x3FF) << 44
            | (slope_q & 0x3FF) << 54)


def decode_ctrl(ctrl):
    """Returns (iterations, fft_size, constellation) of a CTRL value."""
    return ctrl & 7, (ctrl >> 4) & 3, (ctrl >> 6) & 3


def encode_ctrl(iterations, fft_size, constellation):
    return (iterations & 7) | (fft_size & 3) << 4 | (constellation & 3) << 6


def decode_coef(word):
    return to_signed(word, 12), to_signed(word >> 16, 12)


def encode_coef(real, imag):
    return (real & 0xFFF) | (imag & 0xFFF) << 16


def pack_result(start, last, csi, out_q, out_i):
    return (start << 41 | last << 40 | (csi & 0xFFF) << 28
            | (out_q & 0x3FFF) << 14 | (out_i & 0x3FFF))


def slot_offset(slot, q):
    return slot - q if slot < q else slot - q + 1


# Datapath

def decision_value(level, constellation):
    return (2 * level - (LEVELS[constellation] - 1)) * STEPS[constellation]


def slice_axis(z, csi, constellation):
    half = LEVELS[constellation] // 2
    threshold = 2 * STEPS[constellation] * csi
    scaled = z * 256
    return sum(1 for j in range(1 - half, half) if scaled >= j * threshold)


def neighbour_product(slope_i, slope_q, level_i, level_q, constellation):
    d_i = decision_value(level_i, constellation)
    d_q = decision_value(level_q, constellation)
    return slope_i * d_i - slope_q * d_q, slope_i * d_q + slope_q * d_i


def leakage(products, k, coefs, q):
    count = len(products)
    sum_re = 0
    sum_im = 0
    for slot, (c_re, c_im) in enumerate(coefs):
        j = k + slot_offset(slot, q)
        if 0 <= j < count:
            p_re, p_im = products[j]
            sum_re += c_re * p_re - c_im * p_im
            sum_im += c_re * p_im + c_im * p_re
    return (sat_signed(round_half_up(sum_re, 22), 12),
            sat_signed(round_half_up(sum_im, 22), 12))


def cancel_equalize(y_i, y_q, h_i, h_q, leak_i, leak_q):
    e_i = y_i - leak_i
    e_q = y_q - leak_q
    z_re = e_i * h_i + e_q * h_q
    z_im = e_q * h_i - e_i * h_q
    out_i = sat_signed(round_half_up(z_re, 6), 14)
    out_q = sat_signed(round_half_up(z_im, 6), 14)
    csi = sat_unsigned(round_half_up(h_i * h_i + h_q * h_q, 8), 12)
    return out_i, out_q, csi


# Passes

def run_pass(carriers, previous, coefs, constellation, q):
    """One pass over a decoded symbol.

    previous is None for pass 0, else the previous pass's list of results.
    Each result is (out_i, out_q, csi, level_i, level_q).
    """
    count = len(carriers)
    if previous is None:
        leaks = [(0, 0)] * count
    else:
        products = [neighbour_product(c[4], c[5], r[3], r[4], constellation)
                    for c, r in zip(carriers, previous)]
        leaks = [leakage(products, k, coefs, q) for k in range(count)]

    results = []
    for (y_i, y_q, h_i, h_q, _, _), (leak_i, leak_q) in zip(carriers, leaks):
        out_i, out_q, csi = cancel_equalize(y_i, y_q, h_i, h_q, leak_i, leak_q)
        results.append((out_i, out_q, csi,
                        slice_axis(out_i, csi, constellation),
                        slice_axis(out_q, csi, constellation)))
    return results


def run_passes(carriers, constellation, pass_coefs, q):
    """All passes of a symbol; pass_coefs holds the working set of each pass."""
    passes = []
    previous = None
    for coefs in pass_coefs:
        previous = run_pass(carriers, previous, coefs, constellation, q)
        passes.append(previous)
    return passes


def run_symbol(carriers, iterations, constellation, coefs, q):
    """Results of the last pass with one coefficient set throughout."""
    return run_passes(carriers, constellation, [coefs] * (iterations + 1), q)[-1]


def commit_candidates(carriers, iterations, constellation, old, new, q):
    """Last-pass results for a commit during the symbol.

    Candidate b (1 to I+1) has passes below b on the old set and the rest
    on the new one, so the last candidate is the symbol without the commit.
    """
    return [run_passes(carriers, constellation,
                       [old] * switch + [new] * (iterations + 1 - switch),
                       q)[-1]
            for switch in range(1, iterations + 2)]


def result_words(results):
    last = len(results) - 1
    return [pack_result(int(index == 0), int(index == last), csi, out_q, out_i)
            for index, (out_i, out_q, csi, _, _) in enumerate(results)]


# Framing

class Symbol:
    def __init__(self, ctrl):
        self.ctrl = ctrl
        self.words = []
        self.iterations, self.fft_size, self.constellation = decode_ctrl(ctrl)


def frame(stream):
    """Splits a carrier stream into kept symbols.

    stream holds (ctrl, start, last, word) for every carrier accepted, with
    ctrl the CTRL value in force. Returns the symbols and the counters.
    """
    symbols = []
    counters = {"symbols_in": 0, "discarded": 0, "framing": 0}
    open_symbol = None
    for ctrl, start, last, word in stream:
        if start:
            if open_symbol is not None:
                counters["framing"] = 1
            open_symbol = Symbol(ctrl)
            symbols.append(open_symbol)
            counters["symbols_in"] = (counters["symbols_in"] + 1) & 0xFFFF
        elif open_symbol is None:
            counters["discarded"] = min(counters["discarded"] + 1, 0xFFFF)
            continue

        open_symbol.words.append(word)
        if last:
            open_symbol = None
        elif len(open_symbol.words) == MAX_CARRIERS:
            counters["framing"] = 1
            open_symbol = None
    return symbols, counters


# Block

class NaivashaModel:
    def __init__(self, q=3):
        if not 2 <= q <= 4:
            raise ValueError("Q must be 2 to 4")
        self.q = q
        self.banks = [[(0, 0)] * (2 * q) for _ in range(BANKS)]

    def load_bank(self, bank, coefs):
        if len(coefs) != 2 * self.q:
            raise ValueError("a bank holds 2Q coefficients")
        self.banks[bank] = list(coefs)

    def symbol_passes(self, symbol):
        carriers = [decode_carrier(word) for word in symbol.words]
        coefs = self.banks[symbol.fft_size]
        return run_passes(carriers, symbol.constellation,
                          [coefs] * (symbol.iterations + 1), self.q)

    def symbol_results(self, symbol):
        return self.symbol_passes(symbol)[-1]

    def run(self, stream):
        """Returns the result words in order, the kept symbols and the registers."""
        symbols, counters = frame(stream)
        words = []
        for symbol in symbols:
            words.extend(result_words(self.symbol_results(symbol)))
        registers = {
            "symbols_in": counters["symbols_in"],
            "symbols_out": len(symbols) & 0xFFFF,
            "discarded": counters["discarded"],
            "framing": counters["framing"],
        }
        return words, symbols, registers
