#!/usr/bin/env python3
"""Desman-RTSA bit-exact reference model, with its self-test when run as a script."""

import math
import sys
from collections import deque
from dataclasses import dataclass, field

# The width that desman_rtsa is built with
TWIDDLE_WIDTH = 12
FRAME_SIZE = 256
HALF_SIZE = 128
RESULT_DEPTH = 16
TRACE_DEPTH = 32
COUNT_BANKS = 8

BURST_OFF = "OFF"
BURST_RISING = "RISING"
BURST_ON = "ON"
BURST_FALLING = "FALLING"

DIGIT_ORDER = (0, 2, 1, 3)


# Fixed-point primitives

def sat16(x):
    if x > 32767:
        return 32767
    if x < -32768:
        return -32768
    return x


def bitrev8(p):
    return int(f"{p & 0xFF:08b}"[::-1], 2)


BITREV8 = [bitrev8(p) for p in range(FRAME_SIZE)]


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def sample_from_tdata(tdata):
    return to_signed16(tdata), to_signed16(tdata >> 16)


def sample_to_tdata(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def _check_width(width):
    if not 12 <= width <= 16:
        raise ValueError(f"twiddle width {width} is outside 12 to 16")


def twiddle(e, width=TWIDDLE_WIDTH):
    _check_width(width)
    amplitude = (1 << (width - 1)) - 1
    angle = 2.0 * math.pi * (e % FRAME_SIZE) / FRAME_SIZE
    return (math.floor(amplitude * math.cos(angle) + 0.5),
            math.floor(amplitude * math.sin(angle) + 0.5))


def window_sample(x, w):
    return (x * w + 32768) >> 16


# FFT

_twiddle_tables = {}


def _twiddle_table(width):
    # One (C, S) pair per frame position for each of the three twiddle stages
    table = _twiddle_tables.get(width)
    if table is None:
        table = []
        for stage in range(3):
            length = FRAME_SIZE >> (2 * stage)
            quarter = length >> 2
            step = FRAME_SIZE // length
            row = []
            for n in range(FRAME_SIZE):
                offset = n % length
                e = (offset % quarter) * DIGIT_ORDER[offset // quarter] * step
                row.append(twiddle(e, width))
            table.append(row)
        _twiddle_tables[width] = table
    return table


def _half(t):
    # Only a difference of 32767 and -32768 rounds to +32768
    t = (t + 1) >> 1
    if t > 32767:
        return 32767
    if t < -32768:
        return -32768
    return t


def fft256(frame, width=TWIDDLE_WIDTH):
    _check_width(width)
    table = _twiddle_table(width)
    shift = width - 1
    rounding = 1 << (width - 2)
    re = [sample[0] for sample in frame]
    im = [sample[1] for sample in frame]
    if len(re) != FRAME_SIZE:
        raise ValueError(f"frame has {len(re)} samples, not {FRAME_SIZE}")

    for stage in range(4):
        length = FRAME_SIZE >> (2 * stage)
        quarter = length >> 2
        for base in range(0, FRAME_SIZE, length):
            for i in range(base, base + quarter):
                j = i + quarter
                k = j + quarter
                m = k + quarter

                # BF2I
                ar = _half(re[i] + re[k])
                ai = _half(im[i] + im[k])
                cr = _half(re[i] - re[k])
                ci = _half(im[i] - im[k])
                br = _half(re[j] + re[m])
                bi = _half(im[j] + im[m])
                dr = _half(re[j] - re[m])
                di = _half(im[j] - im[m])

                # BF2II, with d' times -j
                re[i] = _half(ar + br)
                im[i] = _half(ai + bi)
                re[j] = _half(ar - br)
                im[j] = _half(ai - bi)
                re[k] = _half(cr + di)
                im[k] = _half(ci - dr)
                re[m] = _half(cr - di)
                im[m] = _half(ci + dr)

        # Twiddle
        if stage < 3:
            row = table[stage]
            for n in range(FRAME_SIZE):
                cosine, sine = row[n]
                x = re[n]
                y = im[n]
                re[n] = sat16((x * cosine + y * sine + rounding) >> shift)
                im[n] = sat16((y * cosine - x * sine + rounding) >> shift)

    return list(zip(re, im))


# Detector and frame power

def log_power(power):
    if power <= 0:
        return 0
    exponent = power.bit_length() - 1
    if exponent >= 11:
        mantissa = (power >> (exponent - 11)) & 0x7FF
    else:
        mantissa = (power << (11 - exponent)) & 0x7FF
    return (exponent << 11) | mantissa


def frame_log(total):
    if total <= 0:
        return 0
    exponent = total.bit_length() - 1
    if exponent >= 10:
        mantissa = (total >> (exponent - 10)) & 0x3FF
    else:
        mantissa = (total << (10 - exponent)) & 0x3FF
    return (exponent << 10) | mantissa


def persist_level(log, base, shift):
    if log < base:
        return 0
    return min(15, (log - base) >> shift)


def spectrum_beat(log, upper, lower, pos, k, seq, truncated=False):
    return ((log & 0xFFFF)
            | (int(bool(upper)) << 16)
            | (int(bool(lower)) << 17)
            | (int(bool(truncated)) << 18)
            | (int(pos == 0) << 19)
            | ((k & 0xFF) << 20)
            | ((seq & 0xF) << 28))


def burst_result_word(t10, t90, d90, d10):
    rise = min(255, (t90 - t10) & 0xFFFF)
    fall = min(255, (d10 - d90) & 0xFFFF)
    width = (d90 - t90) & 0xFFFF
    return rise | (fall << 8) | (width << 16)


# Capture

def frames_from_samples(samples):
    samples = list(samples)
    count = 0
    if len(samples) >= FRAME_SIZE:
        count = (len(samples) - FRAME_SIZE) // HALF_SIZE + 1
    return [samples[HALF_SIZE * f:HALF_SIZE * f + FRAME_SIZE] for f in range(count)]


# Channel power (drop revision)

BANDS = 4

# Results show from this cycle on, counted from the last bin in the FFT output register
CHAN_PUBLISH_CYCLE = 20

CHAN_CFG = 0x100
CHAN_STATUS = 0x104
CHAN_IRQ_STATUS = 0x108
CHAN_IRQ_ENABLE = 0x10C
CHAN_SUM_HI = 0x110
BAND_CFG = 0x120
BAND_LIMIT = 0x124
BAND_SUM_LO = 0x140
BAND_LEVEL = 0x144
BAND_STRIDE = 8

BAND_CFG_RESET = 0x0000_FF00
BAND_LIMIT_RESET = 0x0000_FFFF
CHAN_RESULT = 1 << 4


def band_contains(low, high, k):
    # A reversed band wraps through bin 255 to bin 0
    if low <= high:
        return low <= k <= high
    return k >= low or k <= high


def band_size(low, high):
    return ((high - low) & 0xFF) + 1


def band_fields(word):
    return word & 0xFF, (word >> 8) & 0xFF, bool(word >> 16 & 1)


def limit_fields(word):
    return word & 0xFFFF, bool(word >> 16 & 1)


def band_sums(band_words, powers):
    sums = [0] * BANDS
    bands = [band_fields(word) for word in band_words]
    for pos, power in enumerate(powers):
        k = BITREV8[pos]
        for b, (low, high, enable) in enumerate(bands):
            if enable and band_contains(low, high, k):
                sums[b] += power
    return sums


def band_over(level, ratio, ratio_valid, enable, limit, adjacent):
    if adjacent:
        return ratio_valid and ratio > to_signed16(limit)
    return enable and level > limit


@dataclass(slots=True)
class ChannelResult:
    seq: int
    main: int
    enabled: list
    sums: list
    levels: list
    ratios: list
    ratio_valid: list
    over: list


class ChannelPower:
    def __init__(self):
        self.reset()

    def reset(self):
        self.main = 0
        self.main_min = 0
        self.band_cfg = [BAND_CFG_RESET] * BANDS
        self.band_limit = [BAND_LIMIT_RESET] * BANDS
        self.irq_enable = 0
        self.irq_status = 0
        self.frame_bands = None
        self.latest = None
        self.sum_hi = 0

    # Settings

    def write(self, address, word):
        word &= 0xFFFFFFFF
        if address == CHAN_CFG:
            self.main = word & 0x3
            self.main_min = (word >> 16) & 0xFFFF
        elif address == CHAN_IRQ_STATUS:
            self.irq_status &= ~word & 0x1F
        elif address == CHAN_IRQ_ENABLE:
            self.irq_enable = word & 0x1F
        elif BAND_CFG <= address < BAND_SUM_LO and address % 4 == 0:
            b, slot = divmod(address - BAND_CFG, BAND_STRIDE)
            if slot == 0:
                self.band_cfg[b] = word & 0x1_FFFF
            else:
                self.band_limit[b] = word & 0x1_FFFF

    def set_band(self, b, low, high, enable=True):
        self.write(BAND_CFG + BAND_STRIDE * b, (int(bool(enable)) << 16) | ((high & 0xFF) << 8) | (low & 0xFF))

    def set_limit(self, b, limit, adjacent=False):
        self.write(BAND_LIMIT + BAND_STRIDE * b, (int(bool(adjacent)) << 16) | (limit & 0xFFFF))

    def set_main(self, main, main_min=0):
        self.write(CHAN_CFG, ((main_min & 0xFFFF) << 16) | (main & 0x3))

    # Results

    @property
    def status(self):
        result = self.latest
        if result is None:
            return 0
        word = (result.seq & 0xFFFF) << 16
        for b in range(BANDS):
            word |= (int(result.over[b]) << b) | (int(result.ratio_valid[b]) << (4 + b))
            word |= int(result.enabled[b]) << (8 + b)
        return word

    @property
    def irq_request(self):
        return bool(self.irq_status & self.irq_enable)

    def read(self, address):
        if address == CHAN_CFG:
            return (self.main_min << 16) | self.main
        if address == CHAN_STATUS:
            return self.status
        if address == CHAN_IRQ_STATUS:
            return self.irq_status
        if address == CHAN_IRQ_ENABLE:
            return self.irq_enable
        if address == CHAN_SUM_HI:
            return self.sum_hi
        if BAND_CFG <= address < BAND_SUM_LO and address % 4 == 0:
            b, slot = divmod(address - BAND_CFG, BAND_STRIDE)
            return self.band_cfg[b] if slot == 0 else self.band_limit[b]
        if BAND_SUM_LO <= address < BAND_SUM_LO + BANDS * BAND_STRIDE and address % 4 == 0:
            b, slot = divmod(address - BAND_SUM_LO, BAND_STRIDE)
            result = self.latest
            total = result.sums[b] if result is not None else 0
            if slot == 4:
                if result is None:
                    return 0
                return ((result.ratios[b] & 0xFFFF) << 16) | result.levels[b]
            seq = result.seq if result is not None else 0
            # A read of the lower word latches the upper word of the same sum
            self.sum_hi = ((seq & 0xFFFF) << 16) | (b << 8) | ((total >> 32) & 0xFF)
            return total & 0xFFFFFFFF
        return 0

    # One frame

    def start_frame(self):
        self.frame_bands = list(self.band_cfg)

    def end_frame(self, seq, powers):
        if self.frame_bands is None:
            raise RuntimeError("end_frame without start_frame")
        if len(powers) != FRAME_SIZE:
            raise ValueError(f"frame has {len(powers)} powers, not {FRAME_SIZE}")
        bands = self.frame_bands
        self.frame_bands = None

        # Main band, MAIN_MIN and limits as they stand at the frame end. The unit holds writes of them that
        # arrive in cycles 0 to 9, so a write made after end_frame serves the next frame only.
        main = self.main
        limits = [limit_fields(word) for word in self.band_limit]

        # A frame with no band enabled leaves every result and interrupt bit as it was
        enabled = [band_fields(word)[2] for word in bands]
        if not any(enabled):
            return None
        sums = band_sums(bands, powers)
        levels = [frame_log(total) for total in sums]
        main_valid = enabled[main] and levels[main] >= self.main_min
        ratio_valid = [enabled[b] and main_valid for b in range(BANDS)]
        ratios = [sat16(levels[b] - levels[main]) if ratio_valid[b] else 0 for b in range(BANDS)]
        over = [band_over(levels[b], ratios[b], ratio_valid[b], enabled[b], *limits[b]) for b in range(BANDS)]

        result = ChannelResult(seq & 0xFFFF, main, enabled, sums, levels, ratios, ratio_valid, over)
        self.latest = result
        for b in range(BANDS):
            if over[b]:
                self.irq_status |= 1 << b
        self.irq_status |= CHAN_RESULT
        return result


# Analyzer

@dataclass(slots=True)
class BinResult:
    pos: int
    k: int
    re: int
    im: int
    P: int
    L: int
    level: int
    upper: bool
    lower: bool
    trigger: bool
    beat: int
    last: bool


@dataclass(slots=True)
class FrameResult:
    seq: int
    bins: list
    F: int
    G: int
    result: int = None
    result_lost: bool = False
    spectrum: list = field(default_factory=list)
    channel: ChannelResult = None


class Analyzer:
    # drop=True builds the drop revision, with the channel-power unit in self.channel
    def __init__(self, width=TWIDDLE_WIDTH, drop=False):
        _check_width(width)
        self.width = width
        self.channel = ChannelPower() if drop else None

        # Memory contents survive a core reset, so they are set here only
        self.window = [65535] * FRAME_SIZE
        self.mask = [0xFFFF0000] * FRAME_SIZE
        self.counts = [[0] * FRAME_SIZE for _ in range(COUNT_BANKS)]
        self.reset()

    def reset(self):
        self.persist_base = 0
        self.persist_shift = 11
        self.burst_low = 0xFFFF
        self.burst_high = 0xFFFF
        self.trig_upper_en = False
        self.trig_lower_en = False

        self.burst_state = BURST_OFF
        self.t10 = 0
        self.t90 = 0
        self.d90 = 0
        self.d10 = 0
        self.results = deque()
        self.results_lost = 0

        self.trace = [0] * TRACE_DEPTH
        self.trace_pos = 0
        self.trace_seq = 0
        self.power = 0
        self.power_seq = 0

        self.frame_count = 0
        self.violation_count = 0

        if self.channel is not None:
            self.channel.reset()

    # Registers

    @property
    def persist_cfg(self):
        return ((self.persist_shift & 0xF) << 16) | (self.persist_base & 0xFFFF)

    @persist_cfg.setter
    def persist_cfg(self, word):
        self.persist_base = word & 0xFFFF
        self.persist_shift = (word >> 16) & 0xF

    @property
    def burst_cfg(self):
        return ((self.burst_high & 0xFFFF) << 16) | (self.burst_low & 0xFFFF)

    @burst_cfg.setter
    def burst_cfg(self, word):
        self.burst_low = word & 0xFFFF
        self.burst_high = (word >> 16) & 0xFFFF

    def set_mask(self, k, upper, lower):
        self.mask[k] = ((upper & 0xFFFF) << 16) | (lower & 0xFFFF)

    @property
    def result_word(self):
        return self.results[0] if self.results else 0

    @property
    def result_status(self):
        return (self.results_lost << 16) | len(self.results)

    @property
    def trace_pos_word(self):
        return ((self.trace_seq & 0xFFFF) << 16) | self.trace_pos

    @property
    def power_lo(self):
        return self.power & 0xFFFFFFFF

    @property
    def power_hi(self):
        return ((self.power_seq & 0xFFFF) << 16) | ((self.power >> 32) & 0xFF)

    def pop_result(self):
        return self.results.popleft() if self.results else None

    def clear_stats(self):
        self.results_lost = 0
        self.violation_count = 0

    # Count memory

    def clear_counts(self):
        for bank in self.counts:
            bank[:] = [0] * FRAME_SIZE

    def count_word(self, level_hi, k):
        return self.counts[level_hi][k]

    def count_region_word(self, index):
        return self.counts[(index >> 8) & 0x7][index & 0xFF]

    def count(self, level, k):
        return (self.counts[level >> 1][k] >> (16 * (level & 1))) & 0xFFFF

    def _count_up(self, level, k):
        bank = self.counts[level >> 1]
        shift = 16 * (level & 1)
        word = bank[k]
        if (word >> shift) & 0xFFFF != 0xFFFF:
            bank[k] = word + (1 << shift)

    # Burst detector

    def _push_result(self):
        word = burst_result_word(self.t10, self.t90, self.d90, self.d10)
        if len(self.results) < RESULT_DEPTH:
            self.results.append(word)
            return word, False
        self.results_lost = min(0xFFFF, self.results_lost + 1)
        return word, True

    def step_burst(self, log, seq):
        # The first matching condition of a state wins, which also settles LOW above HIGH
        n = seq & 0xFFFF
        low = self.burst_low
        high = self.burst_high
        state = self.burst_state
        if state == BURST_OFF:
            if log >= high:
                self.t10 = n
                self.t90 = n
                self.burst_state = BURST_ON
            elif log >= low:
                self.t10 = n
                self.burst_state = BURST_RISING
        elif state == BURST_RISING:
            if log >= high:
                self.t90 = n
                self.burst_state = BURST_ON
            elif log < low:
                self.burst_state = BURST_OFF
        elif state == BURST_ON:
            if log < low:
                self.d90 = n
                self.d10 = n
                self.burst_state = BURST_OFF
                return self._push_result()
            if log < high:
                self.d90 = n
                self.burst_state = BURST_FALLING
        elif state == BURST_FALLING:
            if log < low:
                self.d10 = n
                self.burst_state = BURST_OFF
                return self._push_result()
            if log >= high:
                self.burst_state = BURST_ON
        return None, False

    # One frame through the pipeline

    def frame(self, raw_samples, mask_on=True, persist_on=True, burst_on=True, during=None):
        # during() stands for register writes taken from the frame-start cycle up to the cycle before the frame end.
        # Writes made between two calls arrive at the frame end or later, and so serve the next frame.
        if len(raw_samples) != FRAME_SIZE:
            raise ValueError(f"frame has {len(raw_samples)} samples, not {FRAME_SIZE}")
        seq = self.frame_count
        self.frame_count = (seq + 1) & 0xFFFFFFFF
        if self.channel is not None:
            self.channel.start_frame()
        if during is not None:
            during(self)

        window = self.window
        windowed = []
        for n, (i, q) in enumerate(raw_samples):
            if not (-32768 <= i <= 32767 and -32768 <= q <= 32767):
                raise ValueError(f"sample {n} ({i}, {q}) is not a signed 16-bit pair")
            windowed.append((window_sample(i, window[n]), window_sample(q, window[n])))
        spectrum = fft256(windowed, self.width)

        bins = []
        total = 0
        for pos, (re, im) in enumerate(spectrum):
            k = BITREV8[pos]
            power = re * re + im * im
            log = log_power(power)
            total += power

            upper = False
            lower = False
            if mask_on:
                limits = self.mask[k]
                upper = log > ((limits >> 16) & 0xFFFF)
                lower = log < (limits & 0xFFFF)
            trigger = (upper and self.trig_upper_en) or (lower and self.trig_lower_en)
            if trigger:
                self.violation_count = (self.violation_count + 1) & 0xFFFFFFFF

            level = persist_level(log, self.persist_base, self.persist_shift)
            if persist_on:
                self._count_up(level, k)

            beat = spectrum_beat(log, upper, lower, pos, k, seq)
            bins.append(BinResult(pos, k, re, im, power, log, level, upper, lower, bool(trigger), beat,
                                  pos == FRAME_SIZE - 1))

        result = FrameResult(seq, bins, total, frame_log(total), spectrum=spectrum)

        # Frame power, trace, then the burst detector
        if burst_on:
            self.power = total
            self.power_seq = seq
            self.trace[self.trace_pos] = ((seq & 0xFFFF) << 16) | result.G
            self.trace_pos = (self.trace_pos + 1) % TRACE_DEPTH
            self.trace_seq = seq
            result.result, result.result_lost = self.step_burst(result.G, seq)

        # The channel-power unit sums every frame, whatever the other units and the stream do
        if self.channel is not None:
            result.channel = self.channel.end_frame(seq, [entry.P for entry in bins])
        return result

    def run(self, samples, **engaged):
        return [self.frame(raw, **engaged) for raw in frames_from_samples(samples)]


# Self-test

def _float_flow_graph(x, np, scale=None, bias=0.0):
    # Without scale the transform is exact and unscaled. With it, every butterfly halves and adds
    # bias to both parts, and every twiddle is multiplied by scale.
    v = np.array(x, dtype=complex)
    for stage in range(4):
        length = FRAME_SIZE >> (2 * stage)
        quarter = length >> 2
        blocks = v.reshape(-1, 4, quarter)
        a, b, c, d = blocks[:, 0], blocks[:, 1], blocks[:, 2], blocks[:, 3]
        if scale is None:
            half = 1.0
            offset = 0.0
        else:
            half = 0.5
            offset = bias * (1 + 1j)
        a1 = (a + c) * half + offset
        c1 = (a - c) * half + offset
        b1 = (b + d) * half + offset
        d1 = (b - d) * half + offset
        jd = -1j * d1
        out = np.stack([(a1 + b1) * half + offset, (a1 - b1) * half + offset,
                        (c1 + jd) * half + offset, (c1 - jd) * half + offset], axis=1)
        if stage < 3:
            r = np.arange(quarter)
            exponents = np.outer(np.array([0, 2, 1, 3]), r) * (FRAME_SIZE // length)
            factor = np.exp(-2j * np.pi * exponents / FRAME_SIZE)
            if scale is not None:
                factor = factor * scale
            out = out * factor[np.newaxis, :, :]
        v = out.reshape(-1)
    return v


def _channel_self_test(model, check, rng, np):
    bands = model.BANDS
    stride = model.BAND_STRIDE

    def unit_with(settings, limits=(), main=0):
        unit = model.ChannelPower()
        for b, (low, high, enable) in settings.items():
            unit.set_band(b, low, high, enable)
        for b, (limit, adjacent) in limits:
            unit.set_limit(b, limit, adjacent)
        unit.write(model.CHAN_CFG, main)
        return unit

    def publish(unit, powers, seq=0):
        unit.start_frame()
        return unit.end_frame(seq, powers)

    # Band edges in natural bin order
    examples = {(1, 3): {1, 2, 3}, (10, 10): {10}, (250, 5): set(range(250, 256)) | set(range(6)),
                (0, 255): set(range(256)), (128, 127): set(range(256)), (255, 0): {255, 0}, (0, 0): {0}}
    got = {edges: {k for k in range(FRAME_SIZE) if model.band_contains(*edges, k)} for edges in examples}
    pairs = [(int(low), int(high)) for low, high in rng.integers(0, 256, size=(3000, 2))]
    sizes = all(model.band_size(low, high) == sum(model.band_contains(low, high, k) for k in range(FRAME_SIZE))
                for low, high in pairs + list(examples))
    check("channel band edges", got == examples and sizes,
          f"{len(examples)} listed bands and {len(pairs)} random edge pairs, bin counts match")

    # Bit-reversed arrival: a distinct power at every position
    powers = [pos + 1 for pos in range(FRAME_SIZE)]
    unit = unit_with({0: (1, 3, True), 1: (10, 10, True), 2: (250, 5, True), 3: (0, 255, True)})
    result = publish(unit, powers)
    listed = result.sums == [129 + 65 + 193, 81, sum(model.BITREV8[k] + 1 for k in examples[(250, 5)]),
                             sum(powers)]
    arrival = [(pos, model.BITREV8[pos]) for pos in range(FRAME_SIZE) if model.band_contains(1, 3, model.BITREV8[pos])]
    ordered = arrival == [(64, 2), (128, 1), (192, 3)]
    check("channel bit reversal", listed and ordered,
          f"sums {result.sums} for bins 1 to 3, 10, 250 to 5 and 0 to 255; bins 1 to 3 arrive as "
          f"(position, bin) {arrival}")

    # One-bin bands
    single = True
    for k in range(FRAME_SIZE):
        unit.set_band(0, k, k)
        result = publish(unit, powers)
        single = single and result.sums[0] == model.BITREV8[k] + 1 and result.levels[0] == frame_log(result.sums[0])
    check("channel one-bin band", single, "LOW = HIGH = k sums exactly the power at position bitrev8(k), every k")

    # Full scale over 256 bins
    full = [1 << 31] * FRAME_SIZE
    unit = unit_with({0: (0, 255, True), 1: (7, 7, True)})
    result = publish(unit, full, seq=0x1_2345)
    low_word = unit.read(model.BAND_SUM_LO)
    high_word = unit.read(model.CHAN_SUM_HI)
    ok = (result.sums == [1 << 39, 1 << 31, 0, 0] and result.levels[:2] == [39936, 31744]
          and low_word == 0 and high_word == 0x2345_0080 and unit.read(model.BAND_LEVEL) == 39936
          and unit.read(model.BAND_LEVEL + stride) == 0xE000_7C00)
    check("channel full scale", ok,
          f"S = {result.sums[0]:#x}, LEVEL {result.levels[0]}, SUM_LO {low_word:#x}, CHAN_SUM_HI {high_word:#x}")

    # Level examples and accuracy against 10*log10
    examples = {0: 0, 1: 0, 3: 1536, 1_000_000: 20385, 1 << 36: 36864, 1 << 39: 39936}
    got = {total: model.frame_log(total) for total in examples}
    totals = list(range(1, 1 << 12)) + [int(t) for t in rng.integers(1, 1 << 39, size=20000)] + [1 << 39]
    step = 10 * math.log10(2) / 1024
    # Within an octave the error peaks just below a mantissa step near x = 0.4427, so the last sum of each
    # step from 440 to 470 is checked in every octave besides the random ones
    totals += [(1 << e) + ((j + 1) << (e - 10)) - 1 for e in range(10, 39) for j in range(440, 470)]
    errors = [10 * math.log10(total) - model.frame_log(total) * step for total in totals]
    worst = max(range(len(totals)), key=lambda index: errors[index])
    review = 10 * math.log10(188_671) - model.frame_log(188_671) * step
    check("channel level", got == examples and min(errors) >= 0 and max(errors) < 0.2621
          and totals[worst] == 396_479_168_511 and model.frame_log(188_671) == 17857 and review > 0.2620,
          f"examples {got}, 10*log10(S) - LEVEL in dB within [{min(errors):.5f}, {max(errors):.5f}], worst at "
          f"S = {totals[worst]}, S = 188,671 reads {review:.5f} dB low")

    # Ratio accuracy and sign
    pairs = [(int(a), int(b)) for a, b in rng.integers(1, 1 << 39, size=(20000, 2), endpoint=True)]
    pairs += [(int(a), int(b)) for a, b in rng.integers(1, 1 << 12, size=(5000, 2))]
    pairs += [(totals[worst], 1 << 20), (1 << 20, totals[worst])]
    worst_ratio = 0.0
    clipped = 0
    for band, main in pairs:
        ratio = model.sat16(model.frame_log(band) - model.frame_log(main))
        if abs(ratio) >= 32767:
            clipped += 1
            continue
        worst_ratio = max(worst_ratio, abs(ratio * step - 10 * math.log10(band / main)))
    weaker = True
    for band in [int(t) for t in rng.integers(1, 1 << 38, size=20000)] + list(range(1, 5000)):
        main = -(-band * 1025 // 1024)
        if main == band:
            main += 1
        weaker = weaker and model.frame_log(band) - model.frame_log(main) < 0
        weaker = weaker and model.frame_log(band - 1) - model.frame_log(band) <= 0
    close = model.frame_log(2048) == model.frame_log(2049) == 11264
    top = model.sat16(model.frame_log(1 << 36) - model.frame_log(1)) == 32767
    check("channel ratio accuracy", worst_ratio < 0.2621 and clipped == 0 and weaker and close and top,
          f"{len(pairs)} pairs of nonzero sums, |RATIO in dB - 10*log10(S/S_main)| at most {worst_ratio:.5f} dB; "
          f"a band weaker by 2^-10 or more reads below 0 {weaker}; 2,048 and 2,049 share a level {close}; "
          f"2^36 against 1 clips to 32,767 {top}")

    # Disabled and reversed bands
    noise = [int(p) for p in rng.integers(0, 1 << 31, size=FRAME_SIZE, endpoint=True)]
    unit = unit_with({0: (250, 5, True), 1: (250, 5, False), 2: (6, 249, True)}, main=1)
    result = publish(unit, noise)
    by_bin = {model.BITREV8[pos]: power for pos, power in enumerate(noise)}
    wrapped = sum(by_bin[k] for k in list(range(250, 256)) + list(range(6)))
    ok = (result.sums == [wrapped, 0, sum(noise) - wrapped, 0] and result.levels[1] == 0
          and result.ratio_valid == [False] * bands and result.ratios == [0] * bands
          and unit.read(model.CHAN_STATUS) & 0xFFFF == 0x0500)
    check("channel disabled and reversed band", ok,
          f"wrapped sum {wrapped}, disabled band 0, status {unit.read(model.CHAN_STATUS):#010x}")

    # Ratio sign, the worked example, saturation and a silent main band
    powers = [0] * FRAME_SIZE
    for k, power in ((110, 1 << 21), (128, 1 << 36), (140, 1 << 22)):
        powers[model.BITREV8[k]] = power
    adjacent_limit = round(-45 * 1024 / (10 * math.log10(2)))
    unit = unit_with({1: (103, 119, True), 2: (120, 136, True), 3: (137, 153, True)},
                     limits=[(1, (adjacent_limit, True)), (3, (adjacent_limit, True))], main=2)
    unit.write(model.CHAN_IRQ_ENABLE, 0x0F)
    result = publish(unit, powers)
    worked = (adjacent_limit & 0xFFFF == 0xC435 and result.levels[1:] == [21504, 36864, 22528]
              and result.ratios == [0, -15360, 0, -14336] and result.over == [False, False, False, True]
              and unit.read(model.BAND_LEVEL + 3 * stride) == 0xC800_5800
              and unit.irq_status == 0x18 and unit.irq_request)
    unit.write(model.CHAN_CFG, 3)
    result = publish(unit, powers)
    positive = result.ratios == [0, -1024, 14336, 0] and result.over == [False, True, False, True]
    extremes = [1 << 39 if k == 20 else 0 for k in model.BITREV8]
    unit = unit_with({0: (20, 20, True), 1: (21, 21, True)}, limits=[(0, (0x7FFF, True)), (1, (0x8000, True))],
                     main=1)
    result = publish(unit, extremes)
    saturated = result.ratios[:2] == [32767, 0] and result.over[:2] == [False, True]
    unit.write(model.CHAN_CFG, 0)
    result = publish(unit, extremes)
    saturated = saturated and result.ratios[:2] == [0, -32768] and result.over[:2] == [False, False]
    unit = unit_with({0: (1, 1, True), 1: (2, 2, True)}, limits=[(0, (0, True))], main=1)
    silent = [0 if k == 2 else 7 for k in model.BITREV8]
    result = publish(unit, silent)
    silent_main = result.ratios[:2] == [frame_log(7), 0] and result.over[0] is True
    unit.write(model.BAND_CFG + stride, 0)
    unit.start_frame()
    result = unit.end_frame(0, silent)
    no_main = result.ratio_valid == [False] * bands and result.over == [False] * bands
    check("channel ratio sign", worked and positive and saturated and silent_main and no_main,
          f"worked example {worked}, positive {positive}, saturation {saturated}, main band of zero sum "
          f"{silent_main}, main band disabled {no_main}")

    # Absolute limits pass at equality
    unit = unit_with({0: (0, 0, True)}, limits=[(0, (36864, False))])
    at_limit = publish(unit, [(1 << 36) if k == 0 else 0 for k in model.BITREV8]).over[0]
    above = publish(unit, [(1 << 36) + (1 << 26) if k == 0 else 0 for k in model.BITREV8]).over[0]
    unit.set_limit(0, 0xFFFF)
    never = publish(unit, [1 << 31] * FRAME_SIZE).over[0]
    check("channel absolute limit", not at_limit and above and not never,
          f"LEVEL = LIMIT flags {at_limit}, one step above flags {above}, reset limit at full scale flags {never}")

    # Registers, before and after the first frame, and interrupt clearing
    unit = model.ChannelPower()
    addresses = [model.CHAN_CFG, model.CHAN_STATUS, model.CHAN_IRQ_STATUS, model.CHAN_IRQ_ENABLE,
                 model.CHAN_SUM_HI] + [base + stride * b for b in range(bands)
                                       for base in (model.BAND_CFG, model.BAND_LIMIT, model.BAND_SUM_LO,
                                                    model.BAND_LEVEL)]
    reset_words = {address: unit.read(address) for address in addresses}
    expected = {address: 0 for address in addresses}
    for b in range(bands):
        expected[model.BAND_CFG + stride * b] = 0x0000_FF00
        expected[model.BAND_LIMIT + stride * b] = 0x0000_FFFF
    unit.write(model.CHAN_CFG, 0xFFFF_FFFF)
    unit.write(model.CHAN_STATUS, 0xFFFF_FFFF)
    masked = (unit.read(model.CHAN_CFG) == 0xFFFF_0003 and unit.read(model.CHAN_STATUS) == 0
              and unit.read(0x1FC) == 0)
    unit.write(model.CHAN_CFG, 0)
    unit.set_band(2, 0, 255)
    unit.write(model.CHAN_IRQ_ENABLE, model.CHAN_RESULT)
    publish(unit, [5] * FRAME_SIZE, seq=9)
    unit.read(model.BAND_SUM_LO + 2 * stride)
    latched = unit.read(model.CHAN_SUM_HI) == 0x0009_0200
    raised = unit.irq_request and unit.read(model.CHAN_IRQ_STATUS) == model.CHAN_RESULT
    unit.write(model.CHAN_IRQ_STATUS, model.CHAN_RESULT)
    cleared = not unit.irq_request and unit.read(model.CHAN_IRQ_STATUS) == 0
    unit.write(model.BAND_CFG + 2 * stride, 0x0000_FF00)
    unit.start_frame()
    kept = unit.end_frame(10, [6] * FRAME_SIZE) is None and unit.read(model.CHAN_STATUS) == 0x0009_0400
    unit.reset()
    after_reset = all(unit.read(address) == expected[address] for address in addresses)
    check("channel registers", reset_words == expected and masked and latched and raised and cleared and kept
          and after_reset,
          f"reset values {reset_words == expected}, CHAN_SUM_HI latch {latched}, W1C {raised and cleared}, "
          f"no band keeps results {kept}, core reset {after_reset}")

    # Through the analyzer: the switch, the whole-frame band and the copy points
    n = np.arange(HALF_SIZE * 9)
    tone = 20000 * np.exp(2j * np.pi * 37.3 * n / FRAME_SIZE) + 300 * rng.normal(size=n.size)
    stream = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    base = model.Analyzer()
    base.trig_upper_en = True
    drop = model.Analyzer(drop=True)
    drop.trig_upper_en = True
    for analyzer in (base, drop):
        for k in range(FRAME_SIZE):
            analyzer.set_mask(k, 50000, 0)
    drop.channel.set_band(0, 0, 255)
    drop.channel.set_band(1, 36, 38)
    drop.channel.write(model.CHAN_CFG, 0)
    frames = model.frames_from_samples(stream)
    base_results = [base.frame(raw) for raw in frames]
    drop_results = []

    def widen(analyzer):
        analyzer.channel.set_band(1, 30, 44)
        analyzer.channel.set_limit(1, -3000, adjacent=True)

    for number, raw in enumerate(frames):
        drop_results.append(drop.frame(raw, during=widen if number == 3 else None))
    same = all(a.bins == b.bins and a.F == b.F and a.G == b.G and a.result == b.result
               for a, b in zip(base_results, drop_results))
    same = same and base.counts == drop.counts and base.trace == drop.trace and base_results[0].channel is None
    whole = all(r.channel.sums[0] == r.F and r.channel.levels[0] == r.G for r in drop_results)
    check("channel switch", same and whole,
          f"{len(frames)} frames: base outputs unchanged {same}, band 0 to 255 equals F and G {whole}")

    narrow = [sum(entry.P for entry in r.bins if 36 <= entry.k <= 38) for r in drop_results]
    wide = [sum(entry.P for entry in r.bins if 30 <= entry.k <= 44) for r in drop_results]
    sums = [r.channel.sums[1] for r in drop_results]
    copies = sums[:4] == narrow[:4] and sums[4:] == wide[4:] and narrow != wide
    copies = copies and not any(r.channel.over[1] for r in drop_results[:3])
    copies = copies and all(r.channel.over[1] == (r.channel.ratios[1] > -3000) for r in drop_results[3:])
    copies = copies and drop_results[3].channel.ratios[1] > -3000
    check("channel shadowing", copies,
          f"BAND_CFG written during frame 3 sums from frame 4, BAND_LIMIT written then checks frame 3, "
          f"band 1 sums {sums[2:6]}")

    # Main band below MAIN_MIN: band 2 main, bands 1 and 3 adjacent at -45 dB, in silence, noise and a burst
    settings = {1: (103, 119, True), 2: (120, 136, True), 3: (137, 153, True)}
    neighbours = [(1, (adjacent_limit, True)), (3, (adjacent_limit, True))]
    silence = [0] * FRAME_SIZE
    noise = [0] * FRAME_SIZE
    for k in range(103, 154):
        noise[model.BITREV8[k]] = 61681
    burst = [0] * FRAME_SIZE
    for k, power in ((110, 1 << 21), (128, 1 << 36), (140, 1 << 22)):
        burst[model.BITREV8[k]] = power

    def frame_with(main_min, frame_powers):
        unit = unit_with(settings, limits=neighbours, main=2)
        unit.set_main(2, main_min)
        return unit, publish(unit, frame_powers)

    unit, result = frame_with(0, silence)
    quiet_fails = result.over == [False, True, False, True] and unit.irq_status == 0x1A
    unit, result = frame_with(0, noise)
    noise_fails = result.levels[1:] == [20480] * 3 and result.over == [False, True, False, True]
    unchecked = True
    for frame_powers in (silence, noise):
        unit, result = frame_with(35840, frame_powers)
        unchecked = unchecked and result.ratio_valid == [False] * bands and result.ratios == [0] * bands
        unchecked = unchecked and result.over == [False] * bands and unit.irq_status == model.CHAN_RESULT
        unchecked = unchecked and unit.read(model.CHAN_STATUS) & 0xFF == 0
    unit, result = frame_with(35840, burst)
    checked = result.ratios == [0, -15360, 0, -14336] and result.over == [False, False, False, True]
    checked = checked and unit.read(model.CHAN_CFG) == 0x8C00_0002
    edge = frame_with(36864, burst)[1].ratio_valid == [False, True, True, True]
    edge = edge and frame_with(36865, burst)[1].ratio_valid == [False] * bands
    unit = unit_with({0: (5, 5, True), 2: (120, 136, True)}, limits=[(0, (100, False))], main=2)
    unit.set_main(2, 35840)
    level_only = publish(unit, [1 << 20 if k == 5 else 0 for k in model.BITREV8]).over[0] is True
    check("channel main minimum", quiet_fails and noise_fails and unchecked and checked and edge and level_only,
          f"MAIN_MIN 0 flags silence {quiet_fails} and noise {noise_fails}; MAIN_MIN 35,840 leaves both unchecked "
          f"{unchecked}, checks the burst {checked}, valid from LEVEL = MAIN_MIN {edge}, level check stays "
          f"{level_only}")

    # Write windows: a BAND_LIMIT write at position 255 serves the next frame, and a set-up written across a
    # frame start is clean from sequence number FRAME_COUNT + 1
    n = np.arange(HALF_SIZE * 13)
    tone = 20000 * np.exp(2j * np.pi * 37.3 * n / FRAME_SIZE) + 300 * rng.normal(size=n.size)
    frames = model.frames_from_samples([(int(round(v.real)), int(round(v.imag))) for v in tone])

    def old_setup(analyzer):
        analyzer.channel.set_band(0, 36, 38)
        analyzer.channel.set_band(1, 30, 44)
        analyzer.channel.set_main(1)

    def new_setup(analyzer, bands_only=None):
        edges = {0: (30, 44), 1: (36, 38), 2: (20, 29), 3: (45, 54)}
        for b in bands_only if bands_only is not None else range(bands):
            analyzer.channel.set_band(b, *edges[b])

    frame_count = {}

    def widen_band0(analyzer):
        analyzer.channel.set_band(0, 30, 44)

    def finish_setup(analyzer):
        new_setup(analyzer, [2, 3])
        frame_count["N"] = analyzer.frame_count

    drop = model.Analyzer(drop=True)
    old_setup(drop)
    results = []
    for number, raw in enumerate(frames):
        if number == 6:
            new_setup(drop, [0, 1])
        results.append(drop.frame(raw, during={3: widen_band0, 6: finish_setup}.get(number)))
        if number == 3:
            drop.channel.set_limit(0, 0)
    narrow = [sum(entry.P for entry in r.bins if 36 <= entry.k <= 38) for r in results]
    wide = [sum(entry.P for entry in r.bins if 30 <= entry.k <= 44) for r in results]
    late_limit = (results[3].channel.sums[0] == narrow[3] and not results[3].channel.over[0]
                  and results[4].channel.sums[0] == wide[4] and results[4].channel.over[0])
    clean = (frame_count["N"] + 1) & 0xFFFF
    reference = model.Analyzer(drop=True)
    old_setup(reference)
    new_setup(reference)
    reference.channel.set_limit(0, 0)
    expected = [reference.frame(raw).channel for raw in frames]
    mixed = (results[6].channel.enabled == [True, True, False, False]
             and results[6].channel.sums[:2] == expected[6].sums[:2])
    same = all(results[seq].channel == expected[seq] for seq in range(clean, len(frames)))
    check("channel write windows", late_limit and mixed and same and clean == 8,
          f"BAND_CFG at position 100 and BAND_LIMIT at 255 give frame 3 old bands and old limits {late_limit}; "
          f"frame 6 mixes old and new bands {mixed}; FRAME_COUNT {frame_count['N']} after the last write, frames "
          f"{clean} to {len(frames) - 1} equal the new set-up {same}")

    # A frame with no band enabled publishes nothing and sets no interrupt bit
    drop = model.Analyzer(drop=True)
    drop.channel.set_band(0, 0, 255)
    drop.channel.set_limit(0, 100)
    drop.channel.write(model.CHAN_IRQ_ENABLE, 0x1F)
    published = drop.frame(frames[0])
    words = [drop.channel.read(address) for address in (model.CHAN_STATUS, model.BAND_SUM_LO, model.BAND_LEVEL)]
    over = published.channel.over[0] and words[0] == 0x0000_0111 and drop.channel.irq_status == 0x11
    drop.channel.write(model.CHAN_IRQ_STATUS, 0x1F)
    drop.channel.set_band(0, 0, 255, enable=False)
    drop.channel.set_limit(0, 0xFFFF)
    silent = drop.frame(frames[1])
    kept = [drop.channel.read(address) for address in (model.CHAN_STATUS, model.BAND_SUM_LO, model.BAND_LEVEL)]
    held = silent.channel is None and kept == words and drop.channel.irq_status == 0 and not drop.channel.irq_request
    check("channel frame without a band", over and held,
          f"frame 0 published with OVER 1 {over}; frame 1 without a band keeps CHAN_STATUS {kept[0]:#010x}, the sum "
          f"and the level, sets no interrupt bit {held}")

    # Reading one frame across the first publication after a core reset
    def publish_first(unit, seq):
        unit.start_frame()
        unit.end_frame(seq, [3] * FRAME_SIZE)

    unit = model.ChannelPower()
    unit.set_band(0, 0, 255)
    low = unit.read(model.BAND_SUM_LO)
    high = unit.read(model.CHAN_SUM_HI)
    publish_first(unit, 0)
    level = unit.read(model.BAND_LEVEL)
    last = unit.read(model.CHAN_STATUS)
    old_rule = (high >> 16) == (last >> 16) and low != 768
    unit.reset()
    unit.set_band(0, 0, 255)
    first = unit.read(model.CHAN_STATUS)
    low = unit.read(model.BAND_SUM_LO)
    publish_first(unit, 0)
    level = unit.read(model.BAND_LEVEL)
    last = unit.read(model.CHAN_STATUS)
    rejected = not ((first >> 16) == (last >> 16) and first & 0xF00)
    first = unit.read(model.CHAN_STATUS)
    low = unit.read(model.BAND_SUM_LO)
    level = unit.read(model.BAND_LEVEL)
    last = unit.read(model.CHAN_STATUS)
    kept = (first >> 16) == (last >> 16) and first & 0xF00 and low == 768 and level == model.frame_log(768)
    first = unit.read(model.CHAN_STATUS)
    publish_first(unit, 1)
    last = unit.read(model.CHAN_STATUS)
    moved = (first >> 16) != (last >> 16)
    check("channel first publication", old_rule and rejected and bool(kept) and moved,
          f"BAND_SUM_LO first keeps a reset sum with frame 0 {old_rule}; CHAN_STATUS first and last rejects it "
          f"{rejected}, keeps a clean read {bool(kept)}, rejects a read across the next publication {moved}")

    # Reachable range. The FFT scales by 1/256, so a frame's power is the mean power of its samples plus what
    # rounding adds. Each butterfly scales the frame's norm by 1/sqrt(2) and each twiddle by at most its largest
    # coefficient, and every rounding adds at most half a step to each of the 512 parts.
    parts = math.sqrt(2 * FRAME_SIZE)
    gain = max(math.hypot(*model.twiddle(e)) for e in range(FRAME_SIZE)) / (1 << (model.TWIDDLE_WIDTH - 1))
    norm = parts * 32768
    for stage in range(4):
        norm = (norm / math.sqrt(2) + parts / 2) / math.sqrt(2) + parts / 2
        if stage < 3:
            norm = gain * norm + parts / 2
    bound = math.floor(norm * norm)
    corners = [(32767, 32767), (-32768, 32767), (-32768, -32768), (32767, -32768)]
    analyzer = model.Analyzer(drop=True)
    analyzer.window = [65535] * FRAME_SIZE
    analyzer.channel.set_band(0, 0, 0)
    analyzer.channel.set_band(1, 1, 1)
    analyzer.channel.set_main(1)
    constant = [analyzer.frame([corner] * FRAME_SIZE) for corner in corners]
    top = all(r.F == 2_141_065_922 and r.G == 31737 and r.channel.sums[:2] == [r.F, 0]
              and r.channel.ratios[0] == 31737 and r.channel.ratio_valid[0] for r in constant)
    picks = np.random.default_rng(31744).integers(0, 4, size=(16, FRAME_SIZE))
    spread = [analyzer.frame([corners[c] for c in row]).F for row in picks]
    turning = [analyzer.frame([corners[(n * step) % 4] for n in range(FRAME_SIZE)]).F for step in (1, 2, 3)]
    reachable = (bound == 2_148_705_256 and model.frame_log(bound) == 31744 and 31744 < 32767
                 and max(spread + turning) <= bound)

    # The limit check's worked example with reachable sums: noise of about 2^14 per band, a burst of 2^30
    noise = [0] * FRAME_SIZE
    for k in range(103, 154):
        noise[model.BITREV8[k]] = 964
    burst = [0] * FRAME_SIZE
    for k, power in ((110, 1 << 15), (128, 1 << 30), (140, 1 << 16)):
        burst[model.BITREV8[k]] = power
    main_min = model.frame_log(1 << 29)
    unit, result = frame_with(main_min, burst)
    example = (main_min == 29696 and 14336 - adjacent_limit < main_min and sum(burst) <= bound
               and unit.read(model.CHAN_CFG) == 0x7400_0002 and result.levels[1:] == [15360, 30720, 16384]
               and result.ratios == [0, -15360, 0, -14336] and result.over == [False, False, False, True])
    for frame_powers in (silence, noise):
        unit, result = frame_with(main_min, frame_powers)
        example = example and result.ratio_valid == [False] * bands and not any(result.over)
        unit, result = frame_with(0, frame_powers)
        example = example and result.over == [False, True, False, True]
    example = example and frame_with(0, noise)[1].levels[1:] == [14336] * 3
    check("channel reachable range", reachable and top and example,
          f"F <= {bound:,} (LEVEL {model.frame_log(bound):,}); constant full-scale corners give F "
          f"{constant[0].F:,}, LEVEL {constant[0].G:,} and a ratio of {constant[0].channel.ratios[0]:,} against an "
          f"empty main band {top}; {len(spread) + len(turning)} other corner frames reach F {max(spread + turning):,}; "
          f"worked example with MAIN_MIN {main_min:,} {example}")


def _self_test(model):
    import os

    for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
        os.environ.setdefault(name, "1")
    import numpy as np

    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            failures.append(name)

    rng = np.random.default_rng(20240611)
    widths = range(12, 17)
    positions = np.array([int(f"{p:08b}"[::-1], 2) for p in range(FRAME_SIZE)])
    reversed_ok = all(model.bitrev8(p) == positions[p] for p in range(FRAME_SIZE))
    check("bit reversal", reversed_ok and model.BITREV8 == list(positions), "bitrev8 over 0 to 255")

    # Flow graph order with exact arithmetic
    worst = 0.0
    for _ in range(8):
        x = rng.normal(size=FRAME_SIZE) + 1j * rng.normal(size=FRAME_SIZE)
        worst = max(worst, float(np.max(np.abs(_float_flow_graph(x, np) - np.fft.fft(x)[positions]))))
    check("flow graph order", worst < 1e-9, f"exact flow graph against DFT at bitrev8(k), max error {worst:.1e}")

    # Twiddle coefficients
    for width in widths:
        amplitude = (1 << (width - 1)) - 1
        pairs = [model.twiddle(e, width) for e in range(FRAME_SIZE)]
        ties = [e for e in range(FRAME_SIZE)
                for value in (amplitude * math.cos(2 * math.pi * e / 256), amplitude * math.sin(2 * math.pi * e / 256))
                if abs(value - math.floor(value) - 0.5) < 1e-6]
        exact = (pairs[0] == (amplitude, 0) and pairs[64] == (0, amplitude)
                 and pairs[128] == (-amplitude, 0) and pairs[192] == (0, -amplitude))
        inside = all(c * c + s * s <= (1 << (2 * width - 2)) for c, s in pairs)
        check(f"twiddle T={width}", exact and inside and not ties,
              f"A={amplitude}, axes exact {exact}, |W| <= 1 {inside}, rounding ties {len(ties)}")

    # FFT against numpy on random frames and tones
    for width in widths:
        gain = (((1 << (width - 1)) - 1) / (1 << (width - 1))) ** 3 / FRAME_SIZE
        # Every rounding adds at most sqrt(0.5) LSB to the complex error, and halving and rotating never
        # grow it. A coefficient off by 0.5 in C and S adds sqrt(0.5) * 32768 * sqrt(2) / 2^(T-1).
        bound = 8 * math.sqrt(0.5) + 3 * (math.sqrt(0.5) + 2.0 ** (16 - width))
        frames = []
        for _ in range(12):
            # Keep |x| below 32767 so that no twiddle product saturates
            frames.append(rng.integers(-23170, 23171, size=(FRAME_SIZE, 2)))
        n = np.arange(FRAME_SIZE)
        for bin_index in (0, 1, 5, 64, 100, 128, 200, 255):
            phase = rng.uniform(0, 2 * np.pi)
            tone = 32000 * np.exp(1j * (2 * np.pi * bin_index * n / FRAME_SIZE + phase))
            frames.append(np.stack([np.round(tone.real), np.round(tone.imag)], axis=1).astype(int))
        worst = 0.0
        for frame in frames:
            samples = [(int(i), int(q)) for i, q in frame]
            got = model.fft256(samples, width)
            got = np.array([complex(re, im) for re, im in got])
            want = np.fft.fft(frame[:, 0] + 1j * frame[:, 1])[positions] * gain
            worst = max(worst, float(np.max(np.abs(got - want))))
        check(f"fft T={width}", worst <= bound,
              f"{len(frames)} frames (random and tones), max |error| {worst:.2f} LSB, bound {bound:.2f} LSB")

    # Rounding bias on small random frames
    # (t + 1) >> 1 rounds half up, so a butterfly output is 0.25 LSB high on average. The small amplitude
    # keeps the coefficient error out of the mean.
    for width in widths:
        scale = ((1 << (width - 1)) - 1) / (1 << (width - 1))
        gain = scale ** 3 / FRAME_SIZE
        predicted = _float_flow_graph(np.zeros(FRAME_SIZE), np, scale=scale, bias=0.25)
        total = np.zeros(FRAME_SIZE, dtype=complex)
        count = 96
        for _ in range(count):
            frame = rng.integers(-2048, 2048, size=(FRAME_SIZE, 2))
            got = model.fft256([(int(i), int(q)) for i, q in frame], width)
            got = np.array([complex(re, im) for re, im in got])
            total += got - np.fft.fft(frame[:, 0] + 1j * frame[:, 1])[positions] * gain
        deviation = np.abs(total / count - predicted)
        worst = float(max(np.max(np.abs(deviation.real)), np.max(np.abs(deviation.imag))))
        check(f"fft bias T={width}", worst <= 0.2,
              f"{count} frames, mean error off the predicted bias by at most {worst:.3f} LSB (limit 0.2)")

    # Full-scale QPSK corners with a rectangular window
    corners = np.array([32767 + 32767j, -32768 + 32767j, -32768 - 32768j, 32767 - 32768j])
    n = np.arange(FRAME_SIZE)
    for width in widths:
        gain = (((1 << (width - 1)) - 1) / (1 << (width - 1))) ** 3 / FRAME_SIZE
        bound = 8 * math.sqrt(0.5) + 3 * (math.sqrt(0.5) + 2.0 ** (16 - width))
        frames = [corners[rng.integers(0, 4, size=FRAME_SIZE)] for _ in range(8)]
        frames += [np.full(FRAME_SIZE, corner) for corner in corners]
        for bin_index in (1, 3, 17, 37, 85, 128, 201):
            for direction in (0.0, 0.25 * np.pi, 0.5 * np.pi, np.pi):
                # Corner nearest to the bin's phasor turned to the chosen direction
                target = np.exp(1j * (2 * np.pi * bin_index * n / FRAME_SIZE + direction))
                frames.append(corners[np.argmax((np.conj(target)[:, None] * corners[None, :]).real, axis=1)])
        checked = 0
        flipped = 0
        clipped = 0
        railed = 0
        for frame in frames:
            raw = [(int(value.real), int(value.imag)) for value in frame]
            windowed = [(model.window_sample(i, 65535), model.window_sample(q, 65535)) for i, q in raw]
            got = np.array([complex(re, im) for re, im in model.fft256(windowed, width)])
            want = np.fft.fft(np.array([complex(i, q) for i, q in windowed]))[positions] * gain
            for part_got, part_want in ((got.real, want.real), (got.imag, want.imag)):
                # Clipping inside the transform spreads a few thousand LSB into other bins, so only
                # components above a quarter of full scale must keep their sign
                strong = np.abs(part_want) > 8192
                checked += int(np.count_nonzero(strong))
                flipped += int(np.count_nonzero(strong & (np.sign(part_got) != np.sign(part_want))))
                beyond = np.abs(part_want) > 32767
                clipped += int(np.count_nonzero(beyond))
                railed += int(np.count_nonzero(beyond & (np.abs(part_got) >= 32767 - bound)
                                               & (np.sign(part_got) == np.sign(part_want))))
        check(f"full-scale corners T={width}", flipped == 0 and clipped > 0 and railed == clipped,
              f"{len(frames)} frames, {checked} components above 8192 with {flipped} of wrong sign, "
              f"{clipped} beyond 16 bits of which {railed} at the rail")

    # Log power and frame log power
    examples = {1: 0, 2: 2048, 3: 3072, 2 ** 31: 63488}
    got = {power: model.log_power(power) for power in examples}
    check("log power examples", got == examples, f"{got}")
    powers = list(range(1, 1 << 14)) + [int(p) for p in rng.integers(1, (1 << 31) + 1, size=20000)] + [1 << 31]
    worst_low = 0.0
    worst_high = 0.0
    exact = True
    for power in powers:
        log = model.log_power(power)
        exponent, fraction = power.bit_length() - 1, power / 2.0 ** (power.bit_length() - 1) - 1
        exact = exact and log == 2048 * exponent + math.floor(fraction * 2048)
        error = math.log2(power) - log / 2048
        worst_low = min(worst_low, error)
        worst_high = max(worst_high, error)
    # log2(1 + x) - x peaks at 0.08607, and the mantissa is truncated to 1/2048
    check("log power", exact and worst_low >= 0 and worst_high <= 0.08607 + 1 / 2048 and model.log_power(0) == 0,
          f"{len(powers)} values, log2(P) - L/2048 in [{worst_low:.5f}, {worst_high:.5f}] octave")
    totals = list(range(1, 1 << 12)) + [int(t) for t in rng.integers(1, 1 << 39, size=20000)] + [1 << 39]
    worst_low = 0.0
    worst_high = 0.0
    for total in totals:
        error = math.log2(total) - model.frame_log(total) / 1024
        worst_low = min(worst_low, error)
        worst_high = max(worst_high, error)
    top = model.frame_log(1 << 39)
    check("frame log", worst_low >= 0 and worst_high <= 0.08607 + 1 / 1024 and top == 39936 and model.frame_log(0) == 0,
          f"{len(totals)} values, log2(F) - G/1024 in [{worst_low:.5f}, {worst_high:.5f}] octave, G(2^39) = {top}")

    # Window
    extremes = [model.window_sample(x, w) for x in (-32768, 32767) for w in (0, 1, 32768, 65535)]
    check("window", extremes == [0, 0, -16384, -32767, 0, 0, 16384, 32767],
          f"products of the extremes {extremes}")

    # Burst detector, one case per table row
    low = 1000
    high = 2000
    cases = [
        ("OFF, G >= HIGH", BURST_OFF, [2500], BURST_ON, None),
        ("OFF, LOW <= G < HIGH", BURST_OFF, [1500], BURST_RISING, None),
        ("RISING, G >= HIGH", BURST_OFF, [1500, 1500, 2000], BURST_ON, None),
        ("RISING, G < LOW", BURST_OFF, [1500, 999], BURST_OFF, None),
        ("ON, G < LOW", BURST_OFF, [1000, 2000, 2000, 2000, 999], BURST_OFF, 0x0003_0001),
        ("ON, LOW <= G < HIGH", BURST_OFF, [2000, 1999], BURST_FALLING, None),
        ("FALLING, G < LOW", BURST_OFF, [1000, 2000, 1500, 1500, 1500, 0], BURST_OFF, 0x0001_0301),
        ("FALLING, G >= HIGH", BURST_OFF, [2000, 1500, 2000, 1500, 500], BURST_OFF, 0x0003_0100),
        ("OFF, G < LOW holds", BURST_OFF, [999, 0], BURST_OFF, None),
        ("rise time of 254", BURST_OFF, [1000] + [1500] * 253 + [2000, 500], BURST_OFF, 0x0001_00FE),
        ("rise time saturates", BURST_OFF, [1000] + [1500] * 300 + [2000, 500], BURST_OFF, 0x0001_00FF),
        ("fall time saturates", BURST_OFF, [2000] + [1500] * 300 + [0], BURST_OFF, 0x0001_FF00),
    ]
    for name, start, levels, end, expected in cases:
        analyzer = model.Analyzer()
        analyzer.burst_low = low
        analyzer.burst_high = high
        analyzer.burst_state = start
        pushed = []
        for seq, log in enumerate(levels, start=100):
            word, _ = analyzer.step_burst(log, seq)
            if word is not None:
                pushed.append(word)
        ok = analyzer.burst_state == end and pushed == ([] if expected is None else [expected])
        check(f"burst {name}", ok, f"state {analyzer.burst_state}, results {[hex(w) for w in pushed]}")

    # Sequence numbers wrap in the result
    analyzer = model.Analyzer()
    analyzer.burst_low = low
    analyzer.burst_high = high
    for seq, log in ((0xFFFE, 2000), (0x10001, 1500), (0x10003, 0)):
        word, _ = analyzer.step_burst(log, seq)
    check("burst wrap", word == 0x0003_0200, f"result {hex(word)} across a 16-bit wrap")

    # Result FIFO overflow
    analyzer = model.Analyzer()
    analyzer.burst_low = low
    analyzer.burst_high = high
    seq = 0
    for _ in range(18):
        analyzer.step_burst(2000, seq)
        analyzer.step_burst(0, seq + 1)
        seq += 2
    popped = analyzer.pop_result()
    check("result FIFO", len(analyzer.results) == 15 and analyzer.results_lost == 2 and popped == 0x0001_0000,
          f"held {len(analyzer.results)} after one pop, lost {analyzer.results_lost}")

    # Analyzer on a tone stream
    analyzer = model.Analyzer()
    analyzer.persist_cfg = 0x000B_0000
    for k in range(FRAME_SIZE):
        analyzer.set_mask(k, 40000, 0)
    analyzer.trig_upper_en = True
    n = np.arange(HALF_SIZE * 9)
    tone = 30000 * np.exp(2j * np.pi * 10 * n / FRAME_SIZE)
    stream = [(int(round(v.real)), int(round(v.imag))) for v in tone]
    results = analyzer.run(stream)
    first = results[0]
    peak = max(first.bins, key=lambda entry: entry.P)
    beats_ok = all(entry.beat >> 20 & 0xFF == entry.k and (entry.beat >> 19 & 1) == (entry.pos == 0)
                   and entry.beat & 0xFFFF == entry.L for entry in first.bins)
    triggers = [entry.k for entry in first.bins if entry.trigger]
    ok = (len(results) == 8 and peak.k == 10 and triggers == [10] and beats_ok
          and analyzer.count(15, 10) == 8 and analyzer.count(0, 10) == 0
          and [r.seq for r in results] == list(range(8)) and analyzer.trace_pos == 8
          and analyzer.trace[7] >> 16 == 7 and results[-1].bins[-1].last and results[-1].bins[0].beat >> 28 == 7)
    check("analyzer tone", ok, f"{len(results)} frames, peak bin {peak.k} at L={peak.L}, triggers on {triggers}")

    _channel_self_test(model, check, rng, np)

    print(f"{len(failures)} failures")
    return not failures


def _load_mutant(old, new):
    import types

    with open(__file__) as handle:
        source = handle.read()
    if old not in source:
        raise SystemExit(f"mutation text not found: {old!r}")
    mutant = types.ModuleType("rtsa_model_mutant")
    mutant.__file__ = __file__
    sys.modules[mutant.__name__] = mutant
    exec(compile(source.replace(old, new, 1), __file__, "exec"), mutant.__dict__)
    return mutant


if __name__ == "__main__":
    # --mutate OLD NEW runs the self-test on a copy with the first OLD in this file replaced by NEW
    if len(sys.argv) == 4 and sys.argv[1] == "--mutate":
        target = _load_mutant(sys.argv[2], sys.argv[3])
        print(f"mutant: {sys.argv[2]!r} -> {sys.argv[3]!r}")
    elif len(sys.argv) == 1:
        target = sys.modules[__name__]
    else:
        raise SystemExit("usage: rtsa_model.py [--mutate OLD NEW]")
    sys.exit(0 if _self_test(target) else 1)
