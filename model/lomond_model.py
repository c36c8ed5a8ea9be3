#!/usr/bin/env python3
import argparse
import random
import shlex
import sys

TERMS = 28
ENTRIES = 434
PHASES = 4
WINDOW = 1024
INSTANTS = 256
FIRST_INSTANT = 4
LANES = 5
FEEDBACK = TERMS  # operand index of Y in an entry pair
ZERO = (0, 0)

# (l1, l2) of the cubic terms, q = 0..5
PAIRS = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))

# Entry e is phi_i conj(phi_j) for e < 406, else phi_i conj(Y).
ENTRY_ORDER = [(i, j) for i in range(TERMS) for j in range(i, TERMS)] + [(i, FEEDBACK) for i in range(TERMS)]

# REGISTER ADDRESSES
ID = 0x0000
STATUS = 0x0020
IRQ_STATUS = 0x0024
COMPUTE_CYCLES = 0x0030
RESIDUAL_LO = 0x0040
RESIDUAL_HI = 0x0044
ACC_I = 0x1000
ACC_Q = 0x1004


# ARITHMETIC

def sat16(value):
    return max(-0x8000, min(0x7FFF, value))


def sat32(value):
    return max(-0x80000000, min(0x7FFFFFFF, value))


def round15(value):
    return sat16((value + 0x4000) >> 15)


def mul(a, b):
    return (round15(a[0] * b[0] - a[1] * b[1]), round15(a[0] * b[1] + a[1] * b[0]))


def mulc(a, b):
    return (round15(a[0] * b[0] + a[1] * b[1]), round15(a[1] * b[0] - a[0] * b[1]))


# WORD FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_complex(word, bits):
    return (signed(word, bits), signed(word >> bits, bits))


def pack_complex(value, bits):
    mask = (1 << bits) - 1
    return (value[0] & mask) | ((value[1] & mask) << bits)


def pack_taps(taps):
    return [(taps[2 * w] & 0xFFFF) | ((taps[2 * w + 1] & 0xFFFF) << 16) for w in range(4)]


# BASIS

def raw_terms(window):
    """b_k(s) for s = 0..len(window)-1 as terms[k][s], with samples before the window read as zero."""
    scaled = [(16 * i, 16 * q) for i, q in window]
    count = len(scaled)

    def x(s):
        return scaled[s] if s >= 0 else ZERO

    pairs = [[mul(x(s), x(s - d)) for s in range(count)] for d in range(3)]

    def pair(d, s):
        return pairs[d][s] if s >= 0 else ZERO

    envelope = [mulc(v, v) for v in scaled]
    envelope2 = [mul(a, a) for a in envelope]
    envelope3 = [mul(a2, a) for a2, a in zip(envelope2, envelope)]

    terms = [[x(s - lag) for s in range(count)] for lag in range(8)]
    for l1, l2 in PAIRS:
        for l3 in range(3):
            terms.append([mulc(pair(l2 - l1, s - l1), x(s - l3)) for s in range(count)])
    terms.append([mul(v, a2) for v, a2 in zip(scaled, envelope2)])
    terms.append([mul(v, a3) for v, a3 in zip(scaled, envelope3)])
    return terms


# BAND-LIMITING FILTER

def regressor(term, taps, m):
    sum_i = 0
    sum_q = 0
    for t, tap in enumerate(taps):
        if m - t >= 0:
            sum_i += tap * term[m - t][0]
            sum_q += tap * term[m - t][1]
    return (round15(sum_i), round15(sum_q))


def regressors(terms, taps, n, phase):
    m = 4 * n + phase
    return [regressor(term, taps, m) for term in terms]


def feedback_value(sample):
    return (4 * sample[0], 4 * sample[1])


# COVARIANCE AND CROSS-CORRELATION

def accumulate(entry, a, b, shift, first):
    """Returns the new entry and whether a part was clipped."""
    sum_i = (a[0] * b[0] + a[1] * b[1]) >> shift
    sum_q = (a[1] * b[0] - a[0] * b[1]) >> shift
    if not first:
        sum_i += entry[0]
        sum_q += entry[1]
    result = (sat32(sum_i), sat32(sum_q))
    return result, result != (sum_i, sum_q)


def accumulate_instant(accumulators, phi, y, shift, first):
    operands = phi + [y]
    saturated = False
    for e, (i, j) in enumerate(ENTRY_ORDER):
        accumulators[e], clipped = accumulate(accumulators[e], operands[i], operands[j], shift, first)
        saturated = saturated or clipped
    return saturated


# RESIDUAL

def residual_error(coefficients, phi, y):
    estimate_i = 0
    estimate_q = 0
    for c, a in zip(coefficients, phi):
        estimate_i += c[0] * a[0] - c[1] * a[1]
        estimate_q += c[0] * a[1] + c[1] * a[0]
    return (y[0] - ((estimate_i + 0x800) >> 12), y[1] - ((estimate_q + 0x800) >> 12))


def residual_increment(error):
    return (error[0] * error[0] + error[1] * error[1]) >> 8


# CAPTURE

def capture(stream, triggers, align):
    """Stored windows r_p(0..1023) from stream[cycle] = (low sample, high sample) and each phase's trigger cycle."""
    windows = []
    for trigger in triggers:
        window = []
        for stored in range(WINDOW):
            sample = align + stored
            cycle = trigger + (sample >> 1)
            if not 0 <= cycle < len(stream):
                raise ValueError(f"reference window leaves the stream at cycle {cycle}")
            window.append(stream[cycle][sample & 1])
        windows.append(window)
    return windows


# FIT

def fit(windows, feedback, taps, coefficients, shift, lanes=LANES):
    """A fit that completes: windows[p][0..1023], feedback[p][0..255], coefficients of the active bank."""
    accumulators = [ZERO] * ENTRIES
    powers = [0] * PHASES
    saturated = False
    first = True
    for phase in range(PHASES):
        terms = raw_terms(windows[phase])
        for n in range(FIRST_INSTANT, INSTANTS):
            phi = regressors(terms, taps, n, phase)
            y = feedback_value(feedback[phase][n])
            if accumulate_instant(accumulators, phi, y, shift, first):
                saturated = True
            first = False
            powers[phase] += residual_increment(residual_error(coefficients, phi, y))

    slot = -(-ENTRIES // lanes)
    registers = {
        ID: 0x4C445000 + lanes,
        STATUS: (PHASES - 1) << 4 | int(saturated) << 12,
        IRQ_STATUS: 0x1 | int(saturated) << 2,
        COMPUTE_CYCLES: (PHASES * INSTANTS + 1) * slot,
    }
    for phase, power in enumerate(powers):
        registers[RESIDUAL_LO + 8 * phase] = power & 0xFFFFFFFF
        registers[RESIDUAL_HI + 8 * phase] = power >> 32
    for e, (value_i, value_q) in enumerate(accumulators):
        registers[ACC_I + 8 * e] = value_i & 0xFFFFFFFF
        registers[ACC_Q + 8 * e] = value_q & 0xFFFFFFFF
    return {"accumulators": accumulators, "residuals": powers, "saturated": saturated, "registers": registers}


# STIMULUS

def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def clip(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def moderate_signal(rng, count):
    shaping = (1, 3, 6, 8, 6, 3, 1)
    white = [(sum(rng.randint(-512, 511) for _ in range(4)), sum(rng.randint(-512, 511) for _ in range(4)))
             for _ in range(count + len(shaping))]
    signal = []
    for s in range(count):
        part_i = sum(h * white[s + t][0] for t, h in enumerate(shaping)) // 21
        part_q = sum(h * white[s + t][1] for t, h in enumerate(shaping)) // 21
        signal.append((clip(part_i, 12), clip(part_q, 12)))
    return signal


def full_scale_value(rng, bits):
    extremes = (-(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    if rng.randint(0, 1):
        return extremes[rng.randint(0, 1)]
    return rng.randint(*extremes)


def amplifier_output(rng, window, phase):
    """Memory polynomial in 12-bit input units, output in 14-bit units (gains over 2^10, |x|^2 over 2^22)."""
    gain = (1000, -90)
    memory_gain = (80, 40)
    cubic = (-300, 120)
    memory_cubic = (60, -45)
    output = []
    for n in range(INSTANTS):
        m = 4 * n + phase
        current = window[m]
        previous = window[m - 1] if m else ZERO
        envelope = current[0] ** 2 + current[1] ** 2
        total = [0, 0]
        for coefficient, sample, weight in ((gain, current, 1 << 22), (memory_gain, previous, 1 << 22),
                                             (cubic, current, envelope), (memory_cubic, previous, envelope)):
            product = complex_product(coefficient, sample)
            total[0] += product[0] * weight
            total[1] += product[1] * weight
        noise = (rng.randint(-3, 3), rng.randint(-3, 3))
        output.append((clip((4 * total[0] >> 32) + noise[0], 14), clip((4 * total[1] >> 32) + noise[1], 14)))
    return output


def make_case(seed, align, shift, full_scale):
    rng = random.Random(seed)

    # reference stream, zero outside the phase's signal
    lead = 1024
    spacing = 2048
    triggers = [lead + spacing * phase for phase in range(PHASES)]
    stream = [(ZERO, ZERO)] * (triggers[-1] + spacing)
    length = WINDOW + max(align, 0) + 2
    for trigger in triggers:
        if full_scale:
            signal = [(full_scale_value(rng, 12), full_scale_value(rng, 12)) for _ in range(length)]
        else:
            signal = moderate_signal(rng, length)
        for k in range(length // 2):
            stream[trigger + k] = (signal[2 * k], signal[2 * k + 1])
    windows = capture(stream, triggers, align)

    # feedback and configuration
    if full_scale:
        feedback = [[(full_scale_value(rng, 14), full_scale_value(rng, 14)) for _ in range(INSTANTS)]
                    for _ in range(PHASES)]
        taps = [32767, 16384, -16384, 8192, 0, 0, 0, -32768]
        coefficients = [(full_scale_value(rng, 14), full_scale_value(rng, 14)) for _ in range(TERMS)]
        bank = 1
    else:
        feedback = [amplifier_output(rng, window, phase) for phase, window in enumerate(windows)]
        taps = [-600, 1200, 6800, 8984, 8984, 6800, 1200, -600]
        coefficients = [(4096 + rng.randint(-200, 200), rng.randint(-200, 200))]
        coefficients += [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(7)]
        coefficients += [(rng.randint(-600, 600), rng.randint(-600, 600)) for _ in range(TERMS - 8)]
        bank = 0

    return {"align": align, "shift": shift, "timeout": 4096, "taps": taps, "bank": bank,
            "coefficients": coefficients, "windows": windows, "feedback": feedback}


# CASE FILES

COEFFICIENT_BASE = 8
REFERENCE_BASE = COEFFICIENT_BASE + TERMS
FEEDBACK_BASE = REFERENCE_BASE + PHASES * WINDOW
ACCUMULATOR_BASE = FEEDBACK_BASE + PHASES * INSTANTS
RESIDUAL_BASE = ACCUMULATOR_BASE + 2 * ENTRIES
FLAGS_WORD = RESIDUAL_BASE + 2 * PHASES
CASE_WORDS = FLAGS_WORD + 1


def case_words(case, result):
    # One 32-bit hex word a line, readable by $readmemh, with // comment lines between sections.
    #   0           ALIGN, 32-bit two's complement (CONFIG bits 26:16 take its low 11 bits)
    #   1           SHIFT
    #   2           TIMEOUT
    #   3..6        TAPS01, TAPS23, TAPS45, TAPS67 as register values
    #   7           COEF_BANK
    #   8..35       coefficient k at 8 + k as a COEF register value, written to word k + 32 * COEF_BANK
    #   36..4131    stored reference r_p(i) at 36 + 1024p + i, I in bits 11:0, Q in bits 23:12
    #   4132..5155  feedback y_p(n) at 4132 + 256p + n, I in bits 13:0, Q in bits 27:14
    #   5156..6023  ACC_I(e) at 5156 + 2e, ACC_Q(e) at 5157 + 2e
    #   6024..6031  RESIDUAL_LO(p) at 6024 + 2p, RESIDUAL_HI(p) at 6025 + 2p
    #   6032        flags, bit 0 saturation (STATUS.SATURATED and IRQ_STATUS.SATURATION)
    # The reference stream behind the windows is zero outside each phase's signal, and the signal starts at the
    # trigger's sample 0. A bench that drives zero except in trigger cycle T + k, k >= 0, where it drives stored
    # samples 2k - ALIGN (low) and 2k + 1 - ALIGN (high), zero outside 0..1023, therefore reproduces the windows at
    # every ALIGN, negative ones included.
    sections = []
    sections.append(("configuration", [case["align"] & 0xFFFFFFFF, case["shift"], case["timeout"]]
                     + pack_taps(case["taps"]) + [case["bank"]]))
    sections.append(("coefficients", [pack_complex(c, 14) for c in case["coefficients"]]))
    for phase, window in enumerate(case["windows"]):
        sections.append((f"reference phase {phase}", [pack_complex(sample, 12) for sample in window]))
    for phase, samples in enumerate(case["feedback"]):
        sections.append((f"feedback phase {phase}", [pack_complex(sample, 14) for sample in samples]))
    registers = result["registers"]
    sections.append(("accumulators", [registers[base + 8 * e] for e in range(ENTRIES) for base in (ACC_I, ACC_Q)]))
    sections.append(("residual powers", [registers[base + 8 * p] for p in range(PHASES)
                                         for base in (RESIDUAL_LO, RESIDUAL_HI)]))
    sections.append(("flags", [int(result["saturated"])]))
    return sections


def write_case(path, case, result, command):
    sections = case_words(case, result)
    lines = [f"// generated by model/lomond_model.py: python3 model/lomond_model.py {command}",
             f"// {CASE_WORDS} words, layout in case_words() of the generator"]
    offset = 0
    for title, words in sections:
        lines.append(f"// {offset}: {title}")
        lines += [f"{word:08x}" for word in words]
        offset += len(words)
    assert offset == CASE_WORDS
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    if len(words) != CASE_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {CASE_WORDS}")

    taps = []
    for word in words[3:7]:
        taps += [signed(word, 16), signed(word >> 16, 16)]
    reference = words[REFERENCE_BASE:FEEDBACK_BASE]
    feedback = words[FEEDBACK_BASE:ACCUMULATOR_BASE]
    accumulators = words[ACCUMULATOR_BASE:RESIDUAL_BASE]
    residuals = words[RESIDUAL_BASE:FLAGS_WORD]
    case = {
        "align": signed(words[0], 32),
        "shift": words[1],
        "timeout": words[2],
        "taps": taps,
        "bank": words[7],
        "coefficients": [unpack_complex(w, 14) for w in words[COEFFICIENT_BASE:REFERENCE_BASE]],
        "windows": [[unpack_complex(w, 12) for w in reference[WINDOW * p:WINDOW * (p + 1)]] for p in range(PHASES)],
        "feedback": [[unpack_complex(w, 14) for w in feedback[INSTANTS * p:INSTANTS * (p + 1)]] for p in range(PHASES)],
    }
    expected = {
        "accumulators": [(signed(accumulators[2 * e], 32), signed(accumulators[2 * e + 1], 32))
                         for e in range(ENTRIES)],
        "residuals": [residuals[2 * p] | residuals[2 * p + 1] << 32 for p in range(PHASES)],
        "saturated": bool(words[FLAGS_WORD] & 1),
    }
    return case, expected


def run_case(case):
    return fit(case["windows"], case["feedback"], case["taps"], case["coefficients"], case["shift"])


# COMMAND LINE

def main(argv):
    parser = argparse.ArgumentParser(prog="lomond_model.py")
    commands = parser.add_subparsers(dest="command", required=True)
    case_parser = commands.add_parser("case", help="write a testbench case file")
    case_parser.add_argument("--seed", type=int, required=True)
    case_parser.add_argument("--align", type=int, required=True)
    case_parser.add_argument("--shift", type=int, required=True)
    case_parser.add_argument("--full-scale", action="store_true")
    case_parser.add_argument("--out", required=True)
    arguments = parser.parse_args(argv)

    if not -1024 <= arguments.align <= 1023:
        parser.error("ALIGN is an 11-bit signed value")
    if not 0 <= arguments.shift <= 15:
        parser.error("SHIFT is 0..15")
    case = make_case(arguments.seed, arguments.align, arguments.shift, arguments.full_scale)
    result = run_case(case)
    write_case(arguments.out, case, result, shlex.join(argv))
    print(f"{arguments.out}: saturated {int(result['saturated'])}, residuals {result['residuals']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
