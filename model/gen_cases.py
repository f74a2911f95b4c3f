#!/usr/bin/env python3
# Plecotus-DCS test case generator

import argparse
import math
import pathlib
import sys

import numpy as np

import dcs_model as model

SEED = 7031
REPO = pathlib.Path(__file__).resolve().parent.parent
CASE_DIR = REPO / "tests" / "cases"

START = 48
N_SAMPLES = START + model.CAPTURE_SAMPLES + 48
PAD = 64
FILTER_HALF = 8
BRANCHES = 8


def default_nbr(branch):
    return ((branch + 1) % 8) | ((branch + 7) % 8) << 3 | ((branch + 2) % 8) << 6


def polar(magnitude, angle):
    return magnitude * complex(math.cos(angle), math.sin(angle))


# Case table
#   refs: "band" (band-limited noise), "white" (uniform pseudo-random),
#         "burst" (band-limited, silent before the capture), "fullscale"
#   delay: true observation delay in samples, file index of y minus file index of x
#   noise_db: noise power relative to the noiseless observation power
CASES = [
    dict(name="nominal", branch=2, nbr=None, refs="band", rms=4000.0, delay=5.3,
         gains=[polar(0.07, 0.6), polar(0.012, -1.1), polar(0.009, 2.4), polar(0.006, -2.9)],
         noise_db=-50.0, spacing=2, phase=0, flags=0),
    dict(name="strong", branch=4, nbr=3 | 6 << 3 | 1 << 6, refs="band", rms=4000.0, delay=12.0,
         gains=[polar(0.05, -0.4), polar(0.04, 1.3), polar(0.035, -2.2), polar(0.03, 0.5)],
         noise_db=-45.0, spacing=4, phase=0, flags=1),
    dict(name="fullscale", branch=7, nbr=None, refs="fullscale", rms=None, delay=2.0,
         gains=[polar(0.06, 0.0), polar(0.005, 0.9), polar(0.005, -1.6), polar(0.005, 2.8)],
         noise_db=None, spacing=2, phase=0, flags=0),
    dict(name="lag_m32", branch=0, nbr=None, refs="white", rms=6000.0, delay=-32.0,
         gains=[polar(0.04, -2.0), polar(0.01, 0.2), polar(0.008, 1.4), polar(0.005, -0.7)],
         noise_db=-50.0, spacing=6, phase=0, flags=0),
    dict(name="lag_p32", branch=1, nbr=None, refs="white", rms=6000.0, delay=32.0,
         gains=[polar(0.04, 2.2), polar(0.01, -0.5), polar(0.008, 0.8), polar(0.005, 3.0)],
         noise_db=-50.0, spacing=3, phase=0, flags=0),
    dict(name="lag_p316", branch=5, nbr=None, refs="band", rms=4000.0, delay=31.6,
         gains=[polar(0.07, -1.2), polar(0.012, 0.4), polar(0.009, -2.6), polar(0.006, 1.9)],
         noise_db=-50.0, spacing=5, phase=0, flags=0),
    dict(name="zero_obs", branch=3, nbr=None, refs="band", rms=4000.0, delay=0.0,
         gains=[0j, 0j, 0j, 0j], noise_db=None, spacing=2, phase=0, flags=0),
    dict(name="edge_l20", branch=6, nbr=None, refs="band", rms=4000.0, delay=20.0,
         gains=[polar(0.06, 1.0), polar(0.015, 0.3), polar(0.01, -1.7), polar(0.008, 2.9)],
         noise_db=-40.0, spacing=3, phase=0, flags=1),
    dict(name="phase_in", branch=1, nbr=None, refs="burst", rms=4000.0, delay=6.4,
         gains=[polar(0.07, 0.3), polar(0.01, -2.1), polar(0.01, 1.2), polar(0.007, -0.2)],
         noise_db=-50.0, spacing=2, phase=0, flags=0),
    dict(name="phase_out", same_data="phase_in", phase=1),
]


# Stimulus synthesis

def band_limited(rng, length, rms, bandwidth=0.4, taps=63):
    white = rng.normal(size=length + taps) + 1j * rng.normal(size=length + taps)
    k = np.arange(taps) - (taps - 1) / 2
    lowpass = bandwidth * np.sinc(bandwidth * k) * np.blackman(taps)
    signal = np.convolve(white, lowpass, mode="valid")[:length]
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2) / 2)


def pseudo_random(rng, length, rms):
    limit = rms * math.sqrt(3)
    return rng.uniform(-limit, limit, length) + 1j * rng.uniform(-limit, limit, length)


def full_scale(length, corner, frequency, switch):
    # Hold a full-scale corner up to the switch index, then a 0 dBFS complex tone.
    t = np.arange(length)
    tone = 32767 * np.exp(2j * np.pi * frequency * t)
    return np.where(t < switch, complex(*corner), tone)


def quantize(signal, bits):
    top = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return np.clip(np.round(signal.real), low, top).astype(np.int64), \
        np.clip(np.round(signal.imag), low, top).astype(np.int64)


def delayed(signal, delay):
    """Delay a padded signal by a real number of samples with a windowed sinc."""
    whole = math.floor(delay)
    frac = delay - whole
    taps = np.arange(-FILTER_HALF + 1, FILTER_HALF + 1)
    kernel = np.sinc(taps - frac) * np.kaiser(2 * FILTER_HALF, 6.0)
    if frac == 0:
        kernel = (taps == 0).astype(float)
    out = np.zeros(N_SAMPLES, dtype=complex)
    for tap, weight in zip(taps, kernel):
        source = PAD - whole - tap
        out += weight * signal[source:source + N_SAMPLES]
    return out


def synthesize(rng, case):
    branch = case["branch"]
    nbr = case["nbr"] if case["nbr"] is not None else default_nbr(branch)
    streams = [branch] + model.nbr_fields(nbr)
    length = N_SAMPLES + 2 * PAD

    # draw every branch, selected or not
    padded = []
    for b in range(BRANCHES):
        if case["refs"] == "white":
            padded.append(pseudo_random(rng, length, case["rms"]))
        elif case["refs"] == "fullscale":
            corners = [(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)]
            frequency = 0.0173 + 0.0617 * streams.index(b) if b in streams else 0.29 - 0.031 * b
            corner = corners[streams.index(b)] if b in streams else corners[b % 4]
            padded.append(full_scale(length, corner, frequency, PAD + START + 512))
        else:
            padded.append(band_limited(rng, length, case["rms"] if b in streams else 3000.0))
            if case["refs"] == "burst":
                padded[-1][:PAD + START] = 0

    # quantize the references as stored in the file
    ref_i = np.zeros((BRANCHES, length), dtype=np.int64)
    ref_q = np.zeros((BRANCHES, length), dtype=np.int64)
    for b in range(BRANCHES):
        ref_i[b], ref_q[b] = quantize(padded[b], 16)
    quantized = ref_i + 1j * ref_q

    # observation from the four selected streams
    clean = np.zeros(N_SAMPLES, dtype=complex)
    for gain, stream in zip(case["gains"], streams):
        clean += gain * delayed(quantized[stream], case["delay"])
    noise = np.zeros(N_SAMPLES, dtype=complex)
    if case["noise_db"] is not None:
        power = np.mean(np.abs(clean) ** 2) * 10 ** (case["noise_db"] / 10)
        noise = (rng.normal(size=N_SAMPLES) + 1j * rng.normal(size=N_SAMPLES)) * math.sqrt(power / 2)
    obs_i, obs_q = quantize(clean + noise, 12)

    refs_words = []
    for t in range(N_SAMPLES):
        samples = [(int(ref_i[b, PAD + t]), int(ref_q[b, PAD + t])) for b in range(BRANCHES)]
        refs_words.append(model.pack_ref(samples))
    obs_words = [model.pack_obs((int(i), int(q))) for i, q in zip(obs_i, obs_q)]
    return refs_words, obs_words, nbr


# Strobe pairing

def strobe_starts(spacing, phase):
    """Play the strobes as the testbench does and return the capture origin."""
    first = 10
    obs_cycles = [first + spacing * t for t in range(N_SAMPLES)]
    ref_cycles = [cycle + phase for cycle in obs_cycles]
    trigger = obs_cycles[START - 1] + 1
    return model.pair_capture(ref_cycles, obs_cycles, trigger)


# Case files

def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(directory, params, refs_words, obs_words, outcome):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / "params.hex", params, 8)
    write_hex(directory / "refs.hex", refs_words, 64)
    write_hex(directory / "obs.hex", obs_words, 6)
    write_hex(directory / "expect.hex", outcome["results"], 16)
    write_hex(directory / "capture.hex", outcome["capture"], 16)
    write_hex(directory / "solver.hex", outcome["solver"], 16)


# Report and sanity checks

def db(ratio):
    return 10 * math.log10(ratio) if ratio > 0 else float("-inf")


def report(case, outcome):
    delay = outcome["delay"] / 256
    residual_db = db(outcome["residual"] / outcome["observation"]) if outcome["observation"] else None
    flags = [name for name in ("no_interp", "not_pd", "coef_sat") if outcome[name]]
    print(f"{case['name']}: L0 {outcome['L0']}, fraction {outcome['fraction']}, "
          f"offset {outcome['offset']}, delay {delay:.4f} (true {case['delay']:.4f})")
    for k, (coef, gain) in enumerate(zip(outcome["coefs"], case["gains"])):
        value = complex(*coef) / 16384
        print(f"    c{k} {value.real:+.5f}{value.imag:+.5f}j  true {gain.real:+.5f}{gain.imag:+.5f}j")
    residual_text = "n/a (no observation energy)" if residual_db is None else f"{residual_db:.2f} dB"
    print(f"    residual {residual_text}, flags {', '.join(flags) or 'none'}")

    # show the headroom of the 40-bit sums and the solver inputs
    def bits(values):
        return max(max(abs(v[0]), abs(v[1])) for v in values).bit_length()
    clipped = sum(1 for word in outcome["solver"] for half in model.unpack_pair(word, 32)
                  if half in (-(1 << 31), (1 << 31) - 1))
    print(f"    magnitude bits: c {bits(outcome['corr'].values())}, A {bits(outcome['A'].values())}, "
          f"p {bits(outcome['p'])}, m {max(outcome['m'].values()).bit_length()}; "
          f"saturated solver inputs {clipped}")
    return residual_db


def coefficient_error(case, outcome):
    return max(abs(complex(*coef) / 16384 - gain) for coef, gain in zip(outcome["coefs"], case["gains"]))


def sanity(case, outcome, residual_db):
    name = case["name"]
    problems = []

    def expect(condition, text):
        if not condition:
            problems.append(f"{name}: {text}")

    delay_error = abs(outcome["delay"] / 256 - case["delay"])
    if name in ("nominal", "strong", "edge_l20", "phase_in", "phase_out", "fullscale"):
        expect(delay_error < 0.15, f"delay off by {delay_error:.3f} samples")
        expect(not outcome["no_interp"] and not outcome["not_pd"], "unexpected flag")
    if name in ("strong", "edge_l20"):
        expect(coefficient_error(case, outcome) < 2e-3, "coefficients off")
    if name in ("nominal", "phase_in", "phase_out"):
        expect(coefficient_error(case, outcome) < 2e-2, "coefficients off")
    if name == "strong":
        expect(residual_db < -40, f"residual {residual_db:.1f} dB")
    if name == "lag_m32":
        expect(outcome["L0"] == -32 and outcome["no_interp"], "L0 is not -32 with NO_INTERP")
    if name == "lag_p32":
        expect(outcome["L0"] == 32 and outcome["no_interp"], "L0 is not 32 with NO_INTERP")
    if name == "lag_p316":
        expect(outcome["L0"] == 32 and outcome["no_interp"], "L0 is not 32 with NO_INTERP")
    if name == "zero_obs":
        expect(outcome["observation"] == 0 and outcome["residual"] == 0, "energies not zero")
        expect(all(c == (0, 0) for c in outcome["coefs"]), "coefficients not zero")
        expect(outcome["L0"] == -32 and outcome["no_interp"], "L0 is not -32 with NO_INTERP")
    if name == "edge_l20":
        expect(outcome["L0"] == 20, f"L0 is {outcome['L0']}")
        expect(residual_db is not None and -42.5 < residual_db < -37.5,
               f"residual {residual_db:.1f} dB, expected near -40 dB")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Write the Plecotus-DCS test cases.")
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    args = parser.parse_args()

    rng = np.random.default_rng(SEED)
    problems = []
    data = {}
    outcomes = {}
    for entry in CASES:
        case = dict(next(c for c in CASES if c["name"] == entry["same_data"]), **entry) \
            if "same_data" in entry else entry
        name = case["name"]
        if "same_data" in entry:
            refs_words, obs_words, nbr = data[entry["same_data"]]
        else:
            refs_words, obs_words, nbr = synthesize(rng, case)
            data[name] = (refs_words, obs_words, nbr)

        # check the origin the strobe pattern gives
        ref_start, obs_start = strobe_starts(case["spacing"], case["phase"])
        if obs_start != START or ref_start != START - case["phase"]:
            problems.append(f"{name}: strobe pairing gives ref {ref_start}, obs {obs_start}")

        outcome = model.run_capture(refs_words, obs_words, case["branch"], nbr, ref_start, obs_start)
        outcomes[name] = outcome
        params = [case["branch"], nbr, N_SAMPLES, ref_start, obs_start, case["spacing"],
                  case["phase"], case["flags"]]
        write_case(args.out / name, params, refs_words, obs_words, outcome)

        residual_db = report(case, outcome)
        problems += sanity(case, outcome, residual_db)

    if outcomes["phase_in"]["results"][0] & 0xFFFFFFFF != outcomes["phase_out"]["results"][0] & 0xFFFFFFFF:
        problems.append("phase_in and phase_out give different delay words")

    size = sum(f.stat().st_size for f in args.out.rglob("*") if f.is_file())
    print(f"wrote {len(CASES)} cases to {args.out}, {size / 1e6:.2f} MB")
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
