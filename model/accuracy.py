#!/usr/bin/env python3
# Mitosis-CRE arithmetic accuracy

import argparse
import numpy as np

TAPS = 32
GROUPS = 16
REFERENCE_LENGTH = 256
REFERENCE_RMS = 127.0 / np.sqrt(3.0)
ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_GAIN = float(np.prod([np.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(16)]))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def group_bins():
    return 2 * np.arange(GROUPS) - GROUPS


def twiddle_table():
    angle = -2.0 * np.pi * np.outer(group_bins(), np.arange(TAPS)) / TAPS
    cosine = np.round(16384 * np.cos(angle)).astype(np.int64)
    sine = np.round(16384 * np.sin(angle)).astype(np.int64)
    return cosine, sine


def window_matrix(samples, offset):
    index = offset + np.arange(REFERENCE_LENGTH)[None, :] + np.arange(TAPS)[:, None]
    return samples[index]


# Fixed-point path

def correlate_fixed(sample_i, sample_q, ref_i, ref_q, offset, corr_shift):
    window_i = window_matrix(sample_i, offset)
    window_q = window_matrix(sample_q, offset)
    acc_i = wrap(window_i @ ref_i + window_q @ ref_q, 30)
    acc_q = wrap(window_q @ ref_i - window_i @ ref_q, 30)
    return saturate(acc_i >> corr_shift, 16), saturate(acc_q >> corr_shift, 16)


def average_fixed(average, tap, avg_shift):
    if average is None:
        return tap.copy()
    return average + (wrap(tap - average, 17) >> avg_shift)


def dft_fixed(h_i, h_q, cosine, sine):
    x_i = wrap(cosine @ h_i - sine @ h_q, 38)
    x_q = wrap(sine @ h_i + cosine @ h_q, 38)
    return saturate(x_i >> 14, 24), saturate(x_q >> 14, 24)


def cordic_fixed(y_i, y_q):
    negative = y_i < 0
    x = np.where(negative, -y_i, y_i)
    y = np.where(negative, -y_q, y_q)
    z = np.where(negative, 0x8000, 0)

    # Rotate onto the x axis in 26-bit registers
    for i in range(16):
        x_shifted = x >> i
        y_shifted = y >> i
        up = y >= 0
        x_next = np.where(up, x + y_shifted, x - y_shifted)
        y_next = np.where(up, y - x_shifted, y + x_shifted)
        z = np.where(up, z + ATAN[i], z - ATAN[i])
        x = wrap(x_next, 26)
        y = wrap(y_next, 26)
        z = z & 0xFFFF

    gain = np.minimum(x >> 4, 65535)
    return gain, z


def peak_fixed(h_i, h_q):
    power = [int(i) * int(i) + int(q) * int(q) for i, q in zip(h_i, h_q)]
    strongest = max(power)
    tap = power.index(strongest)
    if tap == 0 or tap == TAPS - 1:
        return tap, 0

    numerator = power[tap + 1] - power[tap - 1]
    denominator = 2 * power[tap] - power[tap - 1] - power[tap + 1]
    if denominator == 0:
        return tap, 0

    quotient = (abs(numerator) * 128) // denominator
    if numerator >= 0:
        return tap, min(quotient, 127)
    return tap, -quotient


# Floating-point path

def correlate_float(sample_i, sample_q, ref_i, ref_q, offset, corr_shift):
    window = window_matrix(sample_i + 1j * sample_q, offset).astype(complex)
    reference = ref_i + 1j * ref_q
    return (window @ np.conj(reference)) / 2.0 ** corr_shift


def peak_float(h):
    power = np.abs(h) ** 2
    tap = int(np.argmax(power))
    if tap == 0 or tap == TAPS - 1:
        return float(tap)
    numerator = power[tap + 1] - power[tap - 1]
    denominator = 2 * power[tap] - power[tap - 1] - power[tap + 1]
    if denominator <= 0:
        return float(tap)
    return tap + numerator / (2.0 * denominator)


# Channel and capture burst

def fractional_delay(sequence, delay, length):
    output = np.zeros(length, dtype=complex)
    whole = int(np.floor(delay))
    fraction = delay - whole
    kernel_index = np.arange(-16, 17)
    kernel = np.sinc(kernel_index - fraction) * np.hamming(kernel_index.size)
    shaped = np.convolve(sequence, kernel)
    start = whole - 16
    for n, value in enumerate(shaped):
        if 0 <= start + n < length:
            output[start + n] += value
    return output


def make_burst(rng, reference, burst_length, offset, paths, noise_rms):
    signal = np.zeros(burst_length, dtype=complex)
    for delay, amplitude, rotation in paths:
        delayed = fractional_delay(reference, offset + delay, burst_length)
        signal += amplitude * np.exp(1j * rotation) * delayed
    noise = noise_rms * (rng.standard_normal(burst_length) + 1j * rng.standard_normal(burst_length))
    signal += noise
    sample_i = np.clip(np.round(signal.real), -2048, 2047).astype(np.int64)
    sample_q = np.clip(np.round(signal.imag), -2048, 2047).astype(np.int64)
    return sample_i, sample_q


def random_paths(rng):
    main_delay = rng.uniform(3.0, 20.0)
    main_amplitude = 7.0 * 10.0 ** rng.uniform(-1.2, 0.0)
    paths = [(main_delay, main_amplitude, rng.uniform(-np.pi, np.pi))]
    for _ in range(rng.integers(0, 3)):
        paths.append((main_delay + rng.uniform(1.5, 8.0),
                      main_amplitude * 10.0 ** rng.uniform(-1.0, -0.3),
                      rng.uniform(-np.pi, np.pi)))
    return paths


# Run one channel through both paths

def run_channel(rng, references, cosine, sine):
    burst_length = int(rng.integers(288, 513))
    offset = int(rng.integers(0, burst_length - 287 + 1))
    ref_i, ref_q = references[int(rng.integers(0, 4))]
    avg_shift = int(rng.integers(1, 4))
    bursts = int(rng.integers(1, 6))
    paths = random_paths(rng)
    noise_rms = paths[0][1] * REFERENCE_RMS * 10.0 ** (-rng.uniform(5.0, 25.0) / 20.0)

    # Pick CORR_SHIFT so that the strongest expected tap stays below half scale
    peak_estimate = sum(amplitude for _, amplitude, _ in paths) * 2.0 * REFERENCE_RMS ** 2 * REFERENCE_LENGTH
    corr_shift = max(0, int(np.ceil(np.log2(peak_estimate / 16384.0))))

    average_i = average_q = None
    average_float = None
    saturated = 0
    for _ in range(bursts):
        sample_i, sample_q = make_burst(rng, ref_i + 1j * ref_q, burst_length, offset, paths, noise_rms)
        tap_i, tap_q = correlate_fixed(sample_i, sample_q, ref_i, ref_q, offset, corr_shift)
        saturated += int(np.sum((tap_i == 32767) | (tap_i == -32768) | (tap_q == 32767) | (tap_q == -32768)))
        average_i = average_fixed(average_i, tap_i, avg_shift)
        average_q = average_fixed(average_q, tap_q, avg_shift)
        tap_float = correlate_float(sample_i, sample_q, ref_i, ref_q, offset, corr_shift)
        if average_float is None:
            average_float = tap_float
        else:
            average_float = average_float + (tap_float - average_float) / 2.0 ** avg_shift

    y_i, y_q = dft_fixed(average_i, average_q, cosine, sine)
    gain, phase = cordic_fixed(y_i, y_q)
    tap, fraction = peak_fixed(average_i, average_q)

    exact = np.exp(-2j * np.pi * np.outer(group_bins(), np.arange(TAPS)) / TAPS) @ average_float
    gain_float = CORDIC_GAIN * np.abs(exact) / 16.0
    phase_float = np.degrees(np.angle(exact))

    gain_error = 20.0 * np.log10(np.maximum(gain, 1) / gain_float)
    phase_error = (phase * 360.0 / 65536.0 - phase_float + 180.0) % 360.0 - 180.0
    delay_error = abs(tap + fraction / 256.0 - peak_float(average_float))
    return gain, gain_error, phase_error, delay_error, saturated


def main():
    parser = argparse.ArgumentParser(description="Fixed-point against floating-point accuracy of the estimator")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--channels", type=int, default=400)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    references = [(rng.integers(-127, 128, REFERENCE_LENGTH), rng.integers(-127, 128, REFERENCE_LENGTH))
                  for _ in range(4)]
    cosine, sine = twiddle_table()

    gains = []
    gain_errors = []
    phase_errors = []
    delay_errors = []
    saturated = 0
    print(f"seed {arguments.seed}, {arguments.channels} channels")
    for channel in range(arguments.channels):
        gain, gain_error, phase_error, delay_error, clipped = run_channel(rng, references, cosine, sine)
        gains.extend(gain)
        gain_errors.extend(np.abs(gain_error))
        phase_errors.extend(np.abs(phase_error))
        delay_errors.append(delay_error)
        saturated += clipped
        if (channel + 1) % 100 == 0:
            print(f"  {channel + 1} channels done")

    # Report the error table
    print(f"saturated taps: {saturated}")
    print(f"gain words: median {np.median(gains):.0f}, 1st percentile {np.percentile(gains, 1):.0f}, "
          f"max {np.max(gains)}")
    large = np.asarray(gain_errors) > 0.5
    if large.any():
        print(f"gain errors above 0.5 dB: {int(large.sum())}, at gain words up to {np.asarray(gains)[large].max()}")
    print(f"{'quantity':<24}{'median':>10}{'p99':>10}{'max':>10}")
    for name, values in (("gain error (dB)", gain_errors),
                         ("phase error (deg)", phase_errors),
                         ("peak delay error (taps)", delay_errors)):
        values = np.asarray(values)
        print(f"{name:<24}{np.median(values):>10.4f}{np.percentile(values, 99):>10.4f}{np.max(values):>10.4f}")


if __name__ == "__main__":
    main()
