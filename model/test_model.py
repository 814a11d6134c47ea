#!/usr/bin/env python3
"""Checks of the reference model against floating-point and literal references.

Run without options to check the model. With --break NAME one stage of the
model is made wrong on purpose, and the checks must then fail; --break all
does this for every stage in turn and passes only if every check caught its
own fault.
"""

import argparse
import contextlib
import math
import sys
import traceback

import numpy as np

import zsm_model as model

CHECKS = {}


def check(function):
    CHECKS[function.__name__.removeprefix("check_")] = function
    return function


def require(condition, message):
    if not condition:
        raise AssertionError(message)


def float_cic(x, ratio):
    kernel = np.ones(ratio)
    for _ in range(3):
        kernel = np.convolve(kernel, np.ones(ratio))
    full = np.convolve(np.asarray(x, dtype=np.float64), kernel)[:len(x)]
    # output m carries inputs up to m*R + R - 4
    delayed = np.concatenate([np.zeros(3), full])[:len(x)]
    return delayed[ratio - 1::ratio] / ratio ** 4


def float_decimate(x, taps, scale):
    return np.convolve(np.asarray(x, dtype=np.float64), taps)[:len(x)][1::2] / scale


# stimulus

def scalar_antenna(step, amp, seed, nshift, ovr_period, ovr_len, ovr_start, count):
    sine = [math.floor(32767 * math.sin(2 * math.pi * i / 1024) + 0.5) for i in range(1024)]

    def signed16(v):
        return v - 65536 if v >= 32768 else v

    def sat16(v):
        return max(-32768, min(32767, v))

    state = seed
    out = []
    for n in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        phase = ((n * step) % 2 ** 32) >> 22
        i = sat16(((amp * sine[(phase + 256) % 1024]) >> 15) + (signed16(state & 0xFFFF) >> nshift))
        q = sat16(((amp * sine[phase]) >> 15) + (signed16(state >> 16) >> nshift))
        user = (ovr_period != 0 and n >= ovr_start
                and (n - ovr_start) % ovr_period < ovr_len)
        out.append((i, q, user))
    return out


@check
def check_stimulus():
    require(int(model.xorshift_noise(1, 1)[0]) == 270369,
            "xorshift32 from seed 1 must start with 270369")
    sine = model.sine_table()
    require(sine[0] == 0 and sine[256] == 32767 and sine[768] == -32767,
            "sine table end points")
    # no value of the tables lies on a rounding tie
    for values in (32767 * np.sin(2 * np.pi * np.arange(1024) / 1024),
                   32768 * np.cos(2 * np.pi * np.arange(512) / 512)):
        fraction = np.abs(values - np.floor(values) - 0.5)
        require(fraction.min() > 1e-6, "rounding tie in a table")

    for settings in [dict(step=0x0A3D70A4, amp=9000, seed=0x1234567, nshift=3,
                          ovr_period=700, ovr_len=3, ovr_start=150),
                     dict(step=0xD1EB851F, amp=32767, seed=0xFFFFFFFF, nshift=0,
                          ovr_period=1, ovr_len=1, ovr_start=2999)]:
        i, q, user = model.antenna_samples(count=3000, **settings)
        expected = scalar_antenna(count=3000, **settings)
        got = list(zip(i.tolist(), q.tolist(), user.tolist()))
        bad = [n for n in range(3000) if got[n] != expected[n]]
        require(not bad, f"stimulus differs from the literal generator at n = {bad[:5]}")


# mixer

def literal_cordic(i, q, phase):
    atan = [round(math.atan(2.0 ** -k) * 2 ** 20 / (2 * math.pi)) for k in range(16)]
    x, y = 4 * i, 4 * q
    a = (2 ** 20 - (phase >> 12)) % 2 ** 20
    quadrant, z = a >> 18, a % 2 ** 18
    x, y = [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]
    for k in range(16):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - atan[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + atan[k]
    return x, y


@check
def check_cordic():
    rng = np.random.default_rng(11)
    gain = 4 * np.prod(np.sqrt(1 + 2.0 ** (-2 * np.arange(16))))
    i = rng.integers(-32768, 32768, 100000)
    q = rng.integers(-32768, 32768, 100000)
    phase = rng.integers(0, 2 ** 32, 100000)
    # full-scale corners over every phase step
    corner = np.arange(0, 2 ** 32, 2 ** 16, dtype=np.int64)
    for ci in (-32768, 32767):
        for cq in (-32768, 32767):
            i = np.concatenate([i, np.full(len(corner), ci)])
            q = np.concatenate([q, np.full(len(corner), cq)])
            phase = np.concatenate([phase, corner])
    x, y = model.cordic(i, q, phase)
    reference = gain * (i + 1j * q) * np.exp(-2j * np.pi * phase / 2 ** 32)
    error = max(np.abs(x - reference.real).max(), np.abs(y - reference.imag).max())
    require(error <= 24, f"CORDIC error {error:.1f} LSB exceeds 24 LSB")
    require(max(np.abs(x).max(), np.abs(y).max()) < 2 ** 19, "CORDIC output wraps")
    atan = tuple(round(math.atan(2.0 ** -k) * 2 ** 20 / (2 * math.pi)) for k in range(16))
    require(model.CORDIC_ATAN == atan, "arctangent table")
    for n in range(0, len(i), 97):
        expected = literal_cordic(int(i[n]), int(q[n]), int(phase[n]))
        require((int(x[n]), int(y[n])) == expected, f"CORDIC differs from the literal steps at {n}")


# decimation filters

def literal_cic(x, ratio):
    s1 = s2 = s3 = s4 = 0
    previous = [0, 0, 0, 0]
    out = []
    for n, sample in enumerate(x):
        s1, s2, s3, s4 = s1 + sample, s2 + s1, s3 + s2, s4 + s3
        if n % ratio == ratio - 1:
            value = s4
            for stage in range(4):
                value, previous[stage] = value - previous[stage], value
            out.append(value >> (4 * (ratio.bit_length() - 1)))
    return out


@check
def check_cic():
    rng = np.random.default_rng(12)
    for ratio in (2, 4, 8, 16, 32):
        x = rng.integers(-305255, 305256, 64 * ratio + 7)
        x[:40] = 305255
        got = model.cic(x, ratio)
        expected = np.floor(float_cic(x, ratio)).astype(np.int64)
        require(len(got) == len(expected), f"CIC R={ratio} output count")
        bad = np.flatnonzero(got != expected)
        require(not len(bad), f"CIC R={ratio} differs at outputs {bad[:5]}")
        require(list(got) == literal_cic(x.tolist(), ratio),
                f"CIC R={ratio} differs from the literal registers")


@check
def check_halfband():
    rng = np.random.default_rng(13)
    spec = {"hb1": ((-1, 0, 9, 16, 9, 0, -1), 5),
            "hb2": ((3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3), 9)}
    stages = {"hb1": (model.HB1_TAPS, model.HB1_SHIFT),
              "hb2": (model.HB2_TAPS, model.HB2_SHIFT)}
    for name, (taps, shift) in spec.items():
        x = rng.integers(-2 ** 19, 2 ** 19, 4001)
        # alternating full-scale run to reach saturation
        x[100:140] = np.where(np.arange(40) % 4 < 2, 2 ** 19 - 1, -2 ** 19)
        got = model.halfband(x, *stages[name])
        conv = np.convolve(x.astype(np.float64), taps)[:len(x)][1::2]
        expected = np.clip(np.floor((conv + 2 ** (shift - 1)) / 2 ** shift),
                           -2 ** 19, 2 ** 19 - 1).astype(np.int64)
        bad = np.flatnonzero(got != expected)
        require(not len(bad), f"{name} differs at outputs {bad[:5]}")


@check
def check_fir():
    rng = np.random.default_rng(14)
    taps = (34, -43, 7, 127, -381, 4608, -381, 127, 7, -43, 34)
    x = rng.integers(-2 ** 19, 2 ** 19, 5000)
    # taps' signs at full scale to reach saturation
    x[200:211] = np.where(np.array(taps[::-1]) > 0, 2 ** 19 - 1, -2 ** 19)
    x[300:311] = -x[200:211]
    got = model.fir(x)
    conv = np.convolve(x.astype(np.float64), taps)[:len(x)]
    expected = np.clip(np.floor((conv + 2 ** 15) / 2 ** 16), -32768, 32767).astype(np.int64)
    bad = np.flatnonzero(got != expected)
    require(not len(bad), f"FIR differs at outputs {bad[:5]}")
    require(expected.max() == 32767 and expected.min() == -32768, "FIR never saturates")


def float_chain(i, q, phase, decimation):
    """The cascade without rounding, mixer included."""
    ratio = decimation // 4
    gain = 4 * np.prod(np.sqrt(1 + 2.0 ** (-2 * np.arange(16))))
    mixed = gain * (i + 1j * q) * np.exp(-2j * np.pi * phase / 2 ** 32)
    out = []
    for part in (mixed.real, mixed.imag):
        part = float_cic(part, ratio)
        part = float_decimate(part, (-1, 0, 9, 16, 9, 0, -1), 32)
        part = float_decimate(part, (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3), 512)
        part = np.convolve(part, (34, -43, 7, 127, -381, 4608, -381, 127, 7, -43, 34))[:len(part)] / 65536
        out.append(part)
    return out


@check
def check_chain():
    rng = np.random.default_rng(15)
    for decimation in (8, 16, 32, 64, 128):
        count = 300 * decimation
        i = rng.integers(-20000, 20000, count)
        q = rng.integers(-20000, 20000, count)
        phase = rng.integers(0, 2 ** 32, count)
        out_i, out_q, _ = model.filter_chain(i, q, np.zeros(count, bool), phase, decimation)
        ref_i, ref_q = float_chain(i, q, phase, decimation)
        require(len(out_i) == count // decimation, f"D={decimation} output count")
        error = max(np.abs(out_i - ref_i).max(), np.abs(out_q - ref_q).max())
        require(error <= 1, f"D={decimation} chain error {error:.2f} LSB exceeds 1 LSB")


@check
def check_response():
    """Gain from antenna to FIR output across the kept band."""

    def gain(decimation, bin_position):
        count = 3072 * decimation
        n = np.arange(count)
        tone = 8000 * np.exp(2j * np.pi * bin_position / 512 / decimation * n)
        i = np.floor(tone.real + 0.5).astype(np.int64)
        q = np.floor(tone.imag + 0.5).astype(np.int64)
        out_i, out_q, _ = model.filter_chain(i, q, np.zeros(count, bool),
                                             np.zeros(count, np.int64), decimation)
        out = (out_i + 1j * out_q)[1024:]
        m = np.arange(len(out))
        return abs(np.mean(out * np.exp(-2j * np.pi * bin_position / 512 * m))) / 8000

    for decimation in (8, 16, 128):
        dc = gain(decimation, 0)
        require(abs(dc - 0.41175) < 0.002, f"D={decimation} DC gain {dc:.4f}, expected 0.4117")
        # the ripple bound is 0.13 dB for large R, at D = 8 it reaches 0.18 dB
        bound = 0.19 if decimation == 8 else 0.13
        for bin_position in (25, 60, 100, 130, 160, 175, 185, 192):
            ripple = 20 * np.log10(gain(decimation, bin_position) / dc)
            require(abs(ripple) <= bound,
                    f"D={decimation} bin {bin_position}: {ripple:.3f} dB off the DC gain")
        edge = 20 * np.log10(gain(decimation, 204.8) / dc)
        require(-0.7 < edge < -0.3, f"D={decimation}: {edge:.3f} dB at 0.4 of the rate")


# overrange marking

def mark_stage_counter(marks, width, step, first):
    """Marks from the rem counter itself, sample by sample."""
    rem = 0
    out = []
    for n, marked in enumerate(marks):
        rem = width if marked else max(rem - 1, 0)
        if n >= first and (n - first) % step == 0:
            out.append(rem > 0)
    return np.array(out, dtype=bool)


@check
def check_overrange():
    rng = np.random.default_rng(16)
    marks = rng.random(5000) < 0.004
    for width, step, first in ((8, 2, 1), (128, 32, 31), (7, 2, 1), (11, 2, 1), (11, 1, 0)):
        got = model.mark_stage(marks, width, step, first)
        expected = mark_stage_counter(marks, width, step, first)
        require(np.array_equal(got, expected),
                f"marks of W={width} differ from the rem counter")

    # one marked sample marks the outputs whose chain support, with the
    # 3 samples still in the CIC, holds it: D*m - 66*R <= n0 <= D*m + D - 1
    for decimation in (8, 32, 128):
        ratio = decimation // 4
        count = 200 * decimation
        for n0 in (0, 5, 37 * decimation + 3, 37 * decimation + decimation - 1, 150 * decimation):
            user = np.zeros(count, bool)
            user[n0] = True
            zero = np.zeros(count, np.int64)
            _, _, marks = model.filter_chain(zero, zero, user, zero, decimation)
            m = np.arange(len(marks))
            expected = (decimation * m - 66 * ratio <= n0) & (n0 <= decimation * m + decimation - 1)
            require(np.array_equal(marks, expected),
                    f"D={decimation} mark at {n0}: outputs {np.flatnonzero(marks)[[0, -1]]}")


# FFT

def literal_fft(frame):
    def half(v):
        return (v[0] >> 1, v[1] >> 1)

    def add(a, b):
        return (a[0] + b[0], a[1] + b[1])

    def sub(a, b):
        return (a[0] - b[0], a[1] - b[1])

    def sat16(v):
        return max(-32768, min(32767, v))

    def tw(v, e):
        wr = round(32768 * math.cos(2 * math.pi * e / 512))
        wi = round(-32768 * math.sin(2 * math.pi * e / 512))
        return (sat16((v[0] * wr - v[1] * wi + 2 ** 14) >> 15),
                sat16((v[0] * wi + v[1] * wr + 2 ** 14) >> 15))

    d = list(frame)
    length = 512
    for _ in range(4):
        for s in range(0, 512, length):
            for n in range(length // 2):
                a, b = d[s + n], d[s + n + length // 2]
                d[s + n], d[s + n + length // 2] = half(add(a, b)), half(sub(a, b))
            for h in (0, 1):
                for n in range(length // 4):
                    i = s + h * length // 2 + n
                    a, b = d[i], d[i + length // 4]
                    if h:
                        b = (b[1], -b[0])
                    d[i], d[i + length // 4] = half(add(a, b)), half(sub(a, b))
            for k1 in (0, 1):
                for k2 in (0, 1):
                    for n in range(length // 4):
                        i = s + k1 * length // 2 + k2 * length // 4 + n
                        d[i] = tw(d[i], n * (k1 + 2 * k2) * 512 // length)
        length //= 4
    for s in range(0, 512, 2):
        a, b = d[s], d[s + 1]
        d[s], d[s + 1] = half(add(a, b)), half(sub(a, b))
    out = [None] * 512
    for s in range(512):
        out[int(format(s, "09b")[::-1], 2)] = d[s]
    return out


@check
def check_fft():
    rng = np.random.default_rng(17)
    re = rng.integers(-20000, 20000, (200, 512))
    im = rng.integers(-20000, 20000, (200, 512))
    n = np.arange(512)
    for k in (0, 1, 37, 128, 255, 256, 300, 511):
        tone = 19000 * np.exp(2j * np.pi * (k + 0.3) * n / 512)
        re = np.vstack([re, np.floor(tone.real + 0.5)])
        im = np.vstack([im, np.floor(tone.imag + 0.5)])
    impulse = np.zeros(512)
    impulse[3] = 32767
    re = np.vstack([re, impulse, np.full(512, -32768)]).astype(np.int64)
    im = np.vstack([im, -impulse, np.full(512, 32767)]).astype(np.int64)
    got_re, got_im = model.fft(re, im)
    reference = np.fft.fft(re + 1j * im, axis=1) / 512
    error = max(np.abs(got_re - reference.real).max(), np.abs(got_im - reference.imag).max())
    require(error <= 5, f"FFT error {error:.2f} LSB exceeds 5 LSB")
    # full-scale sign patterns saturate the twiddles, so they are compared
    # with the literal algorithm only
    signs_re = rng.choice([-32768, 32767], (3, 512))
    signs_im = rng.choice([-32768, 32767], (3, 512))
    sat_re, sat_im = model.fft(signs_re, signs_im)
    re, im = np.vstack([re, signs_re]), np.vstack([im, signs_im])
    got_re, got_im = np.vstack([got_re, sat_re]), np.vstack([got_im, sat_im])
    for row in (0, 1, 203, 208, 209, 210, 211, 212):
        expected = literal_fft(zip(re[row].tolist(), im[row].tolist()))
        require(list(zip(got_re[row].tolist(), got_im[row].tolist())) == expected,
                f"FFT of frame {row} differs from the literal algorithm")
    require(np.array_equal(model.bitrev9(model.bitrev9(n)), n) and model.bitrev9(1) == 256,
            "bit reversal")


# power and max-hold

@check
def check_max_code():
    boundaries = {0: 0, 2047: 2047, 2048: 2048, 4095: 4095, 4096: 4096,
                  4097: 4096, 8191: 6143, 8192: 6144, 2 ** 23: 26624, 2 ** 24 - 1: 28671}
    got = model.max_code(np.array(list(boundaries)))
    for (p, code), value in zip(boundaries.items(), got):
        require(int(value) == code, f"code of {p} is {value}, expected {code}")

    # every p, in pieces: monotonic, and the literal rule on a sample
    previous = -1
    for low in range(0, 2 ** 24, 2 ** 20):
        p = np.arange(low, low + 2 ** 20)
        code = model.max_code(p)
        require(code[0] >= previous and np.all(np.diff(code) >= 0),
                f"code falls between {low} and {low + 2 ** 20}")
        previous = code[-1]
        for value in p[::4099]:
            value = int(value)
            if value < 2048:
                literal = value
            else:
                exponent = value.bit_length() - 1 - 10
                literal = exponent * 2048 + ((value >> (exponent - 1)) % 2048)
            require(int(code[value - low]) == literal, f"code of {value}")
    require(previous == 28671, "largest code")
    p = model.power(np.array([-32768, 32767, -5]), np.array([-32768, 0, 16]))
    require(list(p) == [2 ** 23, (32767 ** 2) >> 8, 281 >> 8], "power")


# segments, frames and tuning

@check
def check_frames():
    for settle, frames, nseg in ((0, 1, 3), (100, 2, 4), (37, 16, 2), (3, 5, 3)):
        length = settle + 512 + 256 * (frames - 1)
        require(model.segment_length(settle, frames) == length, "segment length K")
        index = model.frame_samples(settle, frames, nseg)
        require(index.shape == (nseg, frames, 512), "frame shape")
        for j in range(nseg):
            kept = np.arange(j * length + settle, (j + 1) * length)
            require(len(kept) == 256 * (frames + 1), "kept sample count")
            require(index[j, -1, -1] == (j + 1) * length - 1, "last frame ends the segment")
            for i, sample in enumerate(kept):
                owners = [f for f in (i // 256 - 1, i // 256) if 0 <= f < frames]
                found = [f for f in range(frames) if sample in index[j, f]]
                require(found == owners, f"kept sample {i} of segment {j} in frames {found}")


@check
def check_tuning():
    table = [0x1000, 0x2000, 0x3000, 0x4000]
    words = model.tuning_words(table, 3, [(0, 0xAAAA), (1, 0xBBBB), (2, 0xCCCC)], 8)
    # entries 0 1 2 0 1 2 0 1, updates reach segments 2 on
    expected = [0x1000, 0x2000, 0xCCCC, 0xAAAA, 0xBBBB, 0xCCCC, 0xAAAA, 0xBBBB]
    require(list(words) == expected, f"tuning words {list(map(hex, words))}")
    words = model.tuning_words(table, 2, [(1, 0x5555), (1, 0x7777)], 4)
    require(list(words) == [0x1000, 0x2000, 0x1000, 0x7777], "last update of an entry wins")
    require(list(model.segment_entries(3, 5)) == [0, 1, 2, 0, 1], "entries")

    inputs = 40
    words = np.array([0xFFFFFFFF, 0x12345678, 0x80000001])
    phase = model.nco_phase(3 * inputs, inputs, words)
    for n in range(3 * inputs):
        j = n // inputs
        require(phase[n] == ((n - j * inputs) * int(words[j])) % 2 ** 32, f"phase of sample {n}")


# records

@check
def check_records():
    step = 0x2468ACE1
    bins = [40.3, -75.6, 150.1]
    words = [0] * 512
    words[0] = 3
    words[1] = 1 << 2
    words[2 + 1], words[6 + 1], words[10 + 1], words[14 + 1] = step, 12000, 99, 4
    words[18 + 1], words[22 + 1], words[26 + 1] = 5000, 1, 3000
    words[32 + 2] = 1 | (1 << 4) | (0 << 8)
    words[36 + 2] = 2 - 1
    words[40 + 2] = 5
    words[44 + 2] = 3 - 1
    for e, b in enumerate(bins):
        words[64 + 32 * 2 + e] = (step - round(b * 2 ** 20)) % 2 ** 32
    n = np.arange(512)
    window = np.floor(65535 * np.sin(np.pi * (n[:256] + 0.5) / 512) ** 2 + 0.5).astype(np.int64)
    result = model.run_block(words, window)[2]

    records = result["records"]
    require(records.shape == (3, 384), "record count")
    frame = model.frame_words(result)
    for j in range(3):
        fields = [(int(r) & 0xFFFFFFFF, (int(r) >> 32) & 0xFFFF, (int(r) >> 48) & 0x1FF,
                   (int(r) >> 57) & 0x1F, int(r) >> 62) for r in records[j]]
        require(all(f[2:] == (2, j, 2) for f in fields), f"segment {j} frames, entry, channel")
        sums = np.array([f[0] for f in fields])
        peak = int(np.argmax(sums)) - 192
        require(abs(peak - bins[j]) <= 1, f"segment {j} peaks at {peak}, tone at {bins[j]}")
        for r in range(384):
            k = (r - 192) % 512
            p = result["power"][j, :, k]
            require(fields[r][0] == p.sum(), f"sum of record {r}")
            require(fields[r][1] == model.max_code(p).max(), f"max of record {r}")
            require(all(int(frame[j, f, r]) == int(p[f]) | (int(model.max_code(p[f])) << 32)
                        for f in range(2)), f"frame words of record {r}")

    # marks at inputs 3000, 8000, 13000 and 18000 (D = 8, K = 773) reach kept
    # samples 370, 222, 74 and 699 on, in segments 0, 1, 2 and 2
    expected = [0b11, 0b01, 0b11]
    require(list(model.overrange_words(result)) == expected,
            f"frame marks {list(model.overrange_words(result))}")


@check
def check_revision():
    # D = 8, F = 2, S = 0: K = 768 outputs, 6,144 inputs a segment
    settle, frames, nseg, decimation = 0, 2, 4, 8
    segment_inputs = model.segment_length(settle, frames) * decimation
    count = nseg * segment_inputs
    i, q, _ = model.antenna_samples(0x1234567, 14000, 0x2545F491, 3, 0, 0, 0, count)
    user = np.zeros(count, dtype=bool)
    # segment 1 wholly, frame 0 alone of segment 2, frame 1 alone of segment 3
    user[segment_inputs:segment_inputs + 5000] = True
    user[2 * segment_inputs + 800] = True
    user[3 * segment_inputs + 5200] = True
    expected_marks = [[False, False], [True, True], [True, False], [False, True]]
    words = np.full(nseg, 0x1234567 - 40 * 2 ** 20 // decimation)
    n = np.arange(512)
    window = np.floor(65535 * np.sin(np.pi * (n[:256] + 0.5) / 512) ** 2 + 0.5).astype(np.int64)
    results = {revision: model.run_channel(1, (i, q, user), decimation, frames, settle, 1, words,
                                           window, nseg, revision)
               for revision in model.REVISIONS}
    base, eco = results["base"], results["eco"]
    require(base["frame_marks"].tolist() == expected_marks, f"frame marks {base['frame_marks'].tolist()}")
    require(np.array_equal(base["power"], eco["power"]), "frame powers differ between revisions")
    require(np.array_equal(model.frame_words(base), model.frame_words(eco)), "frame words differ")

    for j in range(nseg):
        kept = [f for f in range(frames) if not expected_marks[j][f]]
        for revision, result, summed in (("base", base, list(range(frames))), ("eco", eco, kept)):
            for r, record in enumerate(result["records"][j]):
                record = int(record)
                k = (r - 192) % 512
                p = result["power"][j, :, k]
                want_sum = int(sum(p[f] for f in summed))
                require(record & 0xFFFFFFFF == want_sum, f"{revision} segment {j} record {r} sum")
                require((record >> 32) & 0xFFFF == int(model.max_code(p).max()),
                        f"{revision} segment {j} record {r} max-hold takes every frame")
                require((record >> 48) & 0x1FF == len(summed), f"{revision} segment {j} frame count")
                require(record >> 57 == (1 << 5), f"{revision} segment {j} entry and channel")
    require(not np.any(eco["records"][1] & np.uint64(0xFFFFFFFF)), "a wholly skipped segment has zero sums")
    require(np.array_equal(base["records"][0], eco["records"][0]), "an unmarked segment is the same in both")
    try:
        model.summed_frames(base["frame_marks"], "late")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown revision is accepted")


# deliberate faults, one per check

def delayed(function):
    return lambda x, *args: function(np.concatenate([[0], x[:-1]]), *args)


FAULTS = {
    "stimulus": lambda: patch(sine_table=lambda: ORIGINAL["sine_table"]() + 1000 * (np.arange(1024) % 64 == 5)),
    "cordic": lambda: patch(CORDIC_ATAN=tuple(t + (100 if i == 3 else 0)
                                              for i, t in enumerate(model.CORDIC_ATAN))),
    "cic": lambda: patch(cic=delayed(ORIGINAL["cic"])),
    "halfband": lambda: patch(HB2_TAPS=(3, 0, -25, 0, 151, 256, 150, 0, -25, 0, 3)),
    "fir": lambda: patch(FIR_SHIFT=15),
    "chain": lambda: patch(fir=delayed(ORIGINAL["fir"])),
    "response": lambda: patch(FIR_TAPS=(34, -43, 7, 127, -381, 4708, -381, 127, 7, -43, 34)),
    "overrange": lambda: patch(mark_stage=lambda m, w, s, f: ORIGINAL["mark_stage"](m, w - 1, s, f)),
    "fft": lambda: patch(twiddle_table=lambda: tuple(-v if i else v for i, v in
                                                     enumerate(ORIGINAL["twiddle_table"]()))),
    "max_code": lambda: patch(max_code=lambda p: ORIGINAL["max_code"](p) + (np.asarray(p) == 4096)),
    "frames": lambda: patch(segment_length=lambda s, f: 512 + 256 * (f - 1)),
    "tuning": lambda: patch(FIRST_UPDATED_SEGMENT=1),
    "records": lambda: patch(OUTPUT_BINS=np.arange(384)),
    "revision": lambda: patch(summed_frames=lambda marks, revision:
                              np.ones_like(np.asarray(marks, dtype=bool))),
}

ORIGINAL = {name: getattr(model, name) for name in
            ("sine_table", "cic", "fir", "mark_stage", "twiddle_table", "max_code")}


@contextlib.contextmanager
def patch(**values):
    saved = {name: getattr(model, name) for name in values}
    for name, value in values.items():
        setattr(model, name, value)
    try:
        yield
    finally:
        for name, value in saved.items():
            setattr(model, name, value)


def run(names, verbose=True):
    failed = []
    for name in names:
        try:
            CHECKS[name]()
            status = "pass"
        except AssertionError as error:
            status = f"FAIL: {error}"
            failed.append(name)
        except Exception:
            status = "FAIL: " + traceback.format_exc().strip().splitlines()[-1]
            failed.append(name)
        if verbose:
            print(f"{name:10s} {status}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--break", dest="fault", choices=["all", *FAULTS],
                        help="make one stage wrong on purpose")
    parser.add_argument("checks", nargs="*", default=list(CHECKS))
    args = parser.parse_args()

    if args.fault is None:
        failed = run(args.checks)
        print(f"{len(args.checks) - len(failed)} of {len(args.checks)} checks pass")
        return 1 if failed else 0

    if args.fault != "all":
        with FAULTS[args.fault]():
            failed = run(args.checks)
        print(f"with fault {args.fault}: {len(failed)} checks fail")
        return 1 if failed else 0

    missed = []
    for name, fault in FAULTS.items():
        with fault():
            failed = run([name], verbose=False)
        print(f"fault {name:10s} {'caught' if failed else 'MISSED'}")
        if not failed:
            missed.append(name)
    print(f"{len(FAULTS) - len(missed)} of {len(FAULTS)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
