"""Bit-exact reference model of the zoom spectrum monitor's data path.

Every stage works on whole NumPy arrays of one channel's samples. Signed
values are held in int64 and wrapped to their register width where the
hardware would wrap.
"""

import numpy as np

FRAME_LEN = 512
HOP_LEN = 256
NUM_CHANNELS = 4
NUM_ANTENNAS = 4

CORDIC_ATAN = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652,
               326, 163, 81, 41, 20, 10, 5)
HB1_TAPS = (-1, 0, 9, 16, 9, 0, -1)
HB1_SHIFT = 5
HB2_TAPS = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)
HB2_SHIFT = 9
FIR_TAPS = (34, -43, 7, 127, -381, 4608, -381, 127, 7, -43, 34)
FIR_SHIFT = 16

# table writes made during segment 0 are seen from this segment on
FIRST_UPDATED_SEGMENT = 2

# output order of the records: bins -192 to +191
OUTPUT_BINS = np.concatenate([np.arange(320, 512), np.arange(0, 192)])

# base: every frame is summed; eco: a frame marked overrange is skipped
REVISIONS = ("base", "eco")


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((np.asarray(value, dtype=np.int64) + half) & ((1 << bits) - 1)) - half


def saturate(value, bits):
    half = 1 << (bits - 1)
    return np.clip(np.asarray(value, dtype=np.int64), -half, half - 1)


def round_half_up(value):
    return np.floor(np.asarray(value, dtype=np.float64) + 0.5).astype(np.int64)


# stimulus

def sine_table():
    return round_half_up(32767 * np.sin(2 * np.pi * np.arange(1024) / 1024))


def xorshift_noise(seed, count):
    state = seed & 0xFFFFFFFF
    if state == 0:
        raise ValueError("xorshift seed must not be 0")
    words = np.empty(count, dtype=np.uint32)
    for n in range(count):
        state ^= (state << 13) & 0xFFFFFFFF
        state ^= state >> 17
        state ^= (state << 5) & 0xFFFFFFFF
        words[n] = state
    return words


def antenna_samples(step, amp, seed, nshift, ovr_period, ovr_len, ovr_start,
                    count):
    """Return I, Q and tuser of an antenna's first count samples."""
    n = np.arange(count, dtype=np.int64)
    phase = ((n * (step & 0xFFFFFFFF)) & 0xFFFFFFFF) >> 22
    sine = sine_table()
    words = xorshift_noise(seed, count).astype(np.int64)
    noise_i = wrap(words & 0xFFFF, 16) >> nshift
    noise_q = wrap(words >> 16, 16) >> nshift
    i = saturate(((amp * sine[(phase + 256) % 1024]) >> 15) + noise_i, 16)
    q = saturate(((amp * sine[phase]) >> 15) + noise_q, 16)
    if ovr_period:
        since = n - ovr_start
        user = (since >= 0) & (np.mod(since, ovr_period) < ovr_len)
    else:
        user = np.zeros(count, dtype=bool)
    return i, q, user


# segments and tuning

def segment_length(settle, frames):
    """Segment length K in output samples."""
    return settle + FRAME_LEN + HOP_LEN * (frames - 1)


def segment_entries(num_offsets, nseg):
    return np.arange(nseg) % num_offsets


def tuning_words(table, num_offsets, updates, nseg):
    """Tuning word of each segment.

    The updates are written during segment 0, after the read of segment 1's
    word, so they reach every segment from 2 on.
    """
    early = list(table)
    late = list(table)
    for entry, value in updates:
        late[entry] = value & 0xFFFFFFFF
    words = []
    for j in range(nseg):
        source = early if j < FIRST_UPDATED_SEGMENT else late
        words.append(source[j % num_offsets])
    return np.array(words, dtype=np.int64)


def nco_phase(count, segment_inputs, words):
    """NCO phase of input samples 0 to count-1, restarting every segment."""
    n = np.arange(count, dtype=np.int64)
    segment = n // segment_inputs
    local = n - segment * segment_inputs
    return (local * words[segment]) & 0xFFFFFFFF


# mixer

def cordic(i, q, phase):
    """Rotate (I, Q) by -2*pi*phase/2^32; returns 20-bit (x, y)."""
    x = 4 * np.asarray(i, dtype=np.int64)
    y = 4 * np.asarray(q, dtype=np.int64)
    angle = ((1 << 20) - (np.asarray(phase, dtype=np.int64) >> 12)) & 0xFFFFF
    quadrant = angle >> 18
    z = angle & 0x3FFFF

    # coarse quarter turns
    x, y = (np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x, -y, -x], y),
            np.select([quadrant == 0, quadrant == 1, quadrant == 2], [y, x, -y], -x))
    x = wrap(x, 20)
    y = wrap(y, 20)

    # micro-rotations
    for step, table in enumerate(CORDIC_ATAN):
        down = z >= 0
        dx = y >> step
        dy = x >> step
        x = wrap(np.where(down, x - dx, x + dx), 20)
        y = wrap(np.where(down, y + dy, y - dy), 20)
        z = wrap(np.where(down, z - table, z + table), 21)
    return x, y


# decimation filters

def cic(x, ratio):
    """Four-stage CIC decimating by ratio; one output per ratio inputs."""
    mask = (1 << 40) - 1
    s1 = np.cumsum(np.asarray(x, dtype=np.int64)) & mask
    # every later integrator adds the previous stage's old value
    s2 = np.concatenate([[0], np.cumsum(s1)[:-1]]) & mask
    s3 = np.concatenate([[0], np.cumsum(s2)[:-1]]) & mask
    s4 = np.concatenate([[0], np.cumsum(s3)[:-1]]) & mask
    comb = s4[ratio - 1::ratio]
    for _ in range(4):
        comb = (comb - np.concatenate([[0], comb[:-1]])) & mask
    comb = wrap(comb, 40)
    return wrap(comb >> (4 * (ratio.bit_length() - 1)), 20)


def halfband(x, taps, shift):
    """Half-band decimator by 2, output after every odd input."""
    x = np.asarray(x, dtype=np.int64)
    length = len(taps)
    count = len(x) // 2
    padded = np.concatenate([np.zeros(length - 1, dtype=np.int64), x])
    acc = np.zeros(count, dtype=np.int64)
    for k, tap in enumerate(taps):
        if tap:
            start = length - k
            acc += tap * padded[start:start + 2 * count:2]
    return saturate((acc + (1 << (shift - 1))) >> shift, 20)


def fir(x):
    x = np.asarray(x, dtype=np.int64)
    taps = FIR_TAPS
    length = len(taps)
    padded = np.concatenate([np.zeros(length - 1, dtype=np.int64), x])
    acc = np.zeros(len(x), dtype=np.int64)
    for k, tap in enumerate(taps):
        acc += tap * padded[length - 1 - k:length - 1 - k + len(x)]
    return saturate((acc + (1 << (FIR_SHIFT - 1))) >> FIR_SHIFT, 16)


# overrange marking

def mark_stage(marks, width, step, first):
    """Marks of a stage's outputs.

    The rem counter is positive after input n exactly when one of inputs
    n - width + 1 to n is marked. Outputs are taken at inputs first,
    first + step and so on.
    """
    count = np.concatenate([[0], np.cumsum(np.asarray(marks, dtype=np.int64))])
    n = np.arange(first, len(marks), step)
    low = np.maximum(n + 1 - width, 0)
    return (count[n + 1] - count[low]) > 0


# channel filter chain

def filter_chain(i, q, user, phase, decimation):
    """Mixer to FIR; returns output I, Q (16-bit) and their marks."""
    ratio = decimation // 4
    x, y = cordic(i, q, phase)
    out = []
    for part in (x, y):
        part = cic(part, ratio)
        part = halfband(part, HB1_TAPS, HB1_SHIFT)
        part = halfband(part, HB2_TAPS, HB2_SHIFT)
        out.append(fir(part))
    marks = mark_stage(user, 4 * ratio, ratio, ratio - 1)
    marks = mark_stage(marks, len(HB1_TAPS), 2, 1)
    marks = mark_stage(marks, len(HB2_TAPS), 2, 1)
    marks = mark_stage(marks, len(FIR_TAPS), 1, 0)
    return out[0], out[1], marks


def frame_samples(settle, frames, nseg):
    """Output sample index of every frame sample, shape (nseg, frames, 512)."""
    length = segment_length(settle, frames)
    segment = np.arange(nseg)[:, None, None]
    frame = np.arange(frames)[None, :, None]
    sample = np.arange(FRAME_LEN)[None, None, :]
    return segment * length + settle + HOP_LEN * frame + sample


# window and FFT

def full_window(half):
    half = np.asarray(half, dtype=np.int64)
    return np.concatenate([half, half[::-1]])


def apply_window(re, im, half):
    w = full_window(half)
    return (re * w + (1 << 15)) >> 16, (im * w + (1 << 15)) >> 16


def twiddle_table():
    e = np.arange(FRAME_LEN)
    return (round_half_up(32768 * np.cos(2 * np.pi * e / FRAME_LEN)),
            round_half_up(-32768 * np.sin(2 * np.pi * e / FRAME_LEN)))


def bitrev9(index):
    index = np.asarray(index)
    out = np.zeros_like(index)
    for bit in range(9):
        out |= ((index >> bit) & 1) << (8 - bit)
    return out


def fft(re, im):
    """512-point FFT of frames along the last axis, in the block's arithmetic.

    Returns re, im in natural bin order (bin k at index k), 16-bit, scaled by
    1/512.
    """
    re = np.array(re, dtype=np.int64).reshape(-1, FRAME_LEN)
    im = np.array(im, dtype=np.int64).reshape(-1, FRAME_LEN)
    nframes = re.shape[0]
    wr, wi = twiddle_table()
    length = FRAME_LEN
    for _ in range(4):
        blocks = FRAME_LEN // length
        quarter = length // 4
        re = re.reshape(nframes, blocks, 2, 2, quarter)
        im = im.reshape(nframes, blocks, 2, 2, quarter)

        # stage 2p: halves of each block
        a_re, b_re = re[:, :, 0], re[:, :, 1]
        a_im, b_im = im[:, :, 0], im[:, :, 1]
        re = np.stack([(a_re + b_re) >> 1, (a_re - b_re) >> 1], axis=2)
        im = np.stack([(a_im + b_im) >> 1, (a_im - b_im) >> 1], axis=2)

        # stage 2p+1: quarters, -j on the second half
        a_re, b_re = re[:, :, :, 0], re[:, :, :, 1].copy()
        a_im, b_im = im[:, :, :, 0], im[:, :, :, 1].copy()
        b_re[:, :, 1], b_im[:, :, 1] = b_im[:, :, 1], -b_re[:, :, 1]
        re = np.stack([(a_re + b_re) >> 1, (a_re - b_re) >> 1], axis=3)
        im = np.stack([(a_im + b_im) >> 1, (a_im - b_im) >> 1], axis=3)

        # twiddles, exponent n * (k1 + 2*k2) * 512 / L
        n = np.arange(quarter)
        k1 = np.arange(2)[:, None, None]
        k2 = np.arange(2)[None, :, None]
        exponent = n[None, None, :] * (k1 + 2 * k2) * (FRAME_LEN // length)
        cos_part = wr[exponent]
        sin_part = wi[exponent]
        re, im = (saturate((re * cos_part - im * sin_part + (1 << 14)) >> 15, 16),
                  saturate((re * sin_part + im * cos_part + (1 << 14)) >> 15, 16))
        re = re.reshape(nframes, FRAME_LEN)
        im = im.reshape(nframes, FRAME_LEN)
        length //= 4

    # stage 8: pairs
    re = re.reshape(nframes, FRAME_LEN // 2, 2)
    im = im.reshape(nframes, FRAME_LEN // 2, 2)
    re = np.stack([(re[..., 0] + re[..., 1]) >> 1, (re[..., 0] - re[..., 1]) >> 1], axis=2)
    im = np.stack([(im[..., 0] + im[..., 1]) >> 1, (im[..., 0] - im[..., 1]) >> 1], axis=2)
    re = re.reshape(nframes, FRAME_LEN)
    im = im.reshape(nframes, FRAME_LEN)

    # position s carries bin bitrev9(s)
    order = np.empty(FRAME_LEN, dtype=np.int64)
    order[bitrev9(np.arange(FRAME_LEN))] = np.arange(FRAME_LEN)
    return re[:, order], im[:, order]


# power and max-hold

def power(re, im):
    return (re * re + im * im) >> 8


def max_code(p):
    p = np.asarray(p, dtype=np.int64)
    top = np.zeros_like(p)
    for bit in range(24):
        top = np.where(p >> bit, bit, top)
    exponent = np.maximum(top - 10, 1)
    code = exponent * 2048 + ((p >> (exponent - 1)) & 2047)
    return np.where(p < 2048, p, code)


# frames that reach the sums

def summed_frames(frame_marks, revision):
    """Frames summed, shape (nseg, frames). The max-hold takes every frame."""
    marks = np.asarray(frame_marks, dtype=bool)
    if revision == "base":
        return np.ones_like(marks)
    if revision == "eco":
        return ~marks
    raise ValueError(f"unknown revision {revision!r}, expected one of {REVISIONS}")


# whole channel and block

def decimation_of(code):
    return 8 << min(code, 4)


def run_channel(channel, antenna, decimation, frames, settle, num_offsets,
                words, window, nseg, revision="base"):
    """One channel's spectra.

    antenna is (I, Q, tuser) from the channel's sample 0 on; words holds the
    tuning word of every segment. Returns a dict of arrays: power and code
    (nseg, frames, 512) in bin order, frame marks and summed frames (nseg,
    frames) and the records (nseg, 384) as unsigned 64-bit words. In the
    revision eco a segment whose frames are all skipped has zero sums and a
    frame count of 0.
    """
    length = segment_length(settle, frames)
    inputs = nseg * length * decimation
    i, q, user = (np.asarray(part)[:inputs] for part in antenna)
    if len(i) < inputs:
        raise ValueError("antenna stream too short")
    phase = nco_phase(inputs, length * decimation, np.asarray(words, dtype=np.int64))
    out_i, out_q, marks = filter_chain(i, q, user, phase, decimation)

    index = frame_samples(settle, frames, nseg)
    re, im = apply_window(out_i[index], out_q[index], window)
    re, im = fft(re, im)
    p = power(re, im).reshape(nseg, frames, FRAME_LEN)
    code = max_code(p)
    frame_marks = marks[index].any(axis=2)
    summed = summed_frames(frame_marks, revision)

    total = (p * summed[:, :, None]).sum(axis=1)[:, OUTPUT_BINS]
    peak = code.max(axis=1)[:, OUTPUT_BINS]
    counts = summed.sum(axis=1)
    entries = segment_entries(num_offsets, nseg)
    records = (total.astype(np.uint64)
               | (peak.astype(np.uint64) << np.uint64(32))
               | (counts.astype(np.uint64)[:, None] << np.uint64(48))
               | (entries.astype(np.uint64)[:, None] << np.uint64(57))
               | (np.uint64(channel) << np.uint64(62)))
    return {
        "power": p,
        "code": code,
        "frame_marks": frame_marks,
        "summed": summed,
        "records": records,
        "output": (out_i, out_q, marks),
    }


def frame_words(result):
    """Per-frame words in output order: power in 23:0, code in 47:32."""
    p = result["power"][:, :, OUTPUT_BINS].astype(np.uint64)
    code = result["code"][:, :, OUTPUT_BINS].astype(np.uint64)
    return p | (code << np.uint64(32))


def overrange_words(result):
    marks = result["frame_marks"]
    words = np.zeros(marks.shape[0], dtype=np.int64)
    for f in range(marks.shape[1]):
        words |= marks[:, f].astype(np.int64) << min(f, 31)
    return words


def parse_params(words):
    """Case settings from the 512 words of params.hex."""
    words = [int(w) & 0xFFFFFFFF for w in words]
    case = {"nseg": words[0], "mask": words[1], "antennas": [], "channels": {}}
    for a in range(NUM_ANTENNAS):
        case["antennas"].append({
            "step": words[2 + a], "amp": words[6 + a], "seed": words[10 + a],
            "nshift": words[14 + a], "ovr_period": words[18 + a],
            "ovr_len": words[22 + a], "ovr_start": words[26 + a],
        })
    updates = [tuple(words[321 + 3 * k:324 + 3 * k]) for k in range(words[320])]
    for c in range(NUM_CHANNELS):
        if not (case["mask"] >> c) & 1:
            continue
        ctrl = words[32 + c]
        case["channels"][c] = {
            "antenna": (ctrl >> 4) & 3,
            "decimation": decimation_of((ctrl >> 8) & 7),
            "frames": (words[36 + c] & 0xFF) + 1,
            "settle": words[40 + c] & 0xFFFF,
            "num_offsets": (words[44 + c] & 0x1F) + 1,
            "table": words[64 + 32 * c:96 + 32 * c],
            "updates": [(entry, value) for channel, entry, value in updates
                        if channel == c],
        }
    return case


def run_block(words, window, revision="base"):
    """All enabled channels of a case; returns {channel: run_channel result}."""
    case = parse_params(words)
    nseg = case["nseg"]
    needed = [0] * NUM_ANTENNAS
    for cfg in case["channels"].values():
        count = nseg * segment_length(cfg["settle"], cfg["frames"]) * cfg["decimation"]
        needed[cfg["antenna"]] = max(needed[cfg["antenna"]], count)
    streams = {}
    for a, count in enumerate(needed):
        if count:
            streams[a] = antenna_samples(count=count, **case["antennas"][a])
    results = {}
    for c, cfg in case["channels"].items():
        words_per_segment = tuning_words(cfg["table"], cfg["num_offsets"],
                                         cfg["updates"], nseg)
        results[c] = run_channel(c, streams[cfg["antenna"]], cfg["decimation"],
                                 cfg["frames"], cfg["settle"], cfg["num_offsets"],
                                 words_per_segment, window, nseg, revision)
    return results
