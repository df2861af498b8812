import math
import sys
from dataclasses import dataclass, field
from fractions import Fraction

MASK32 = (1 << 32) - 1
SYNC = bytes([0x1A, 0xCF, 0xFC, 0x1D])
POSITION_INVALID = 0x8000
BINS = 32

# the PI integral: integ >>> 12 moves the step by up to +-2^29 (+-6.25 MHz at 50 MSPS)
INTEGRAL_BITS = 42

FLAG_DAMAGED = 1
FLAG_BASELINE_INITIAL = 2
FLAG_BASELINE_INVALID = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def crc16(data, crc=0xFFFF):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


# tables

def sine_table():
    words = []
    for k in range(256):
        sine = round(32767 * math.sin(2 * math.pi * k / 256))
        cosine = round(32767 * math.cos(2 * math.pi * k / 256))
        words.append(((sine & 0xFFFF) << 16) | (cosine & 0xFFFF))
    return words


def tap_width(taps):
    return 64 // taps


def tap_lead(taps):
    return 2 if taps == 5 else 1


def lagrange_weights(taps, delay):
    nodes = [tap_lead(taps) - i for i in range(taps)]
    point = -Fraction(delay)
    weights = []
    for i, node in enumerate(nodes):
        weight = Fraction(1)
        for j, other in enumerate(nodes):
            if j != i:
                weight *= (point - other) / (node - other)
        weights.append(weight)
    return weights


def coef_pack(values, taps):
    width = tap_width(taps)
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


def coef_unpack(word, taps):
    width = tap_width(taps)
    return [signed(word >> (width * i), width) for i in range(taps)]


def coef_table(taps=4):
    width = tap_width(taps)
    scale = 1 << (width - 2)
    table = []
    for entry in range(64):
        weights = lagrange_weights(taps, Fraction(entry, 32))
        values = [saturate(math.floor(w * scale + Fraction(1, 2)), width) for w in weights]
        table.append(coef_pack(values, taps))
    return table


# phase tracker arithmetic

def rstep(step_eff):
    return (1 << 40) // max(step_eff & MASK32, 1 << 24)


def coef_address(phase, rstep_value):
    return min(63, ((phase & ((1 << 27) - 1)) * rstep_value) >> 35)


class Nco:
    # pending saturates at the 2-bit range, which normal operation never reaches
    def __init__(self):
        self.phase = 0
        self.pending = 0

    def cycle(self, stepmul=None, corr=None):
        total = self.phase + (stepmul if stepmul is not None else 0) + (corr if corr is not None else 0)
        wrap = total >> 32
        self.phase = total & MASK32
        net = self.pending + wrap
        if stepmul is None:
            self.pending = max(-2, min(1, net))
            return None
        carry = 1 if net >= 1 else 0
        self.pending = max(-2, min(1, net - carry))
        return carry


@dataclass
class Config:
    freq_word: int
    harmonic: int = 1
    turns: int = 16
    window_start: int = 0
    window_length: int = 0
    taps: int = 4
    lpf_shift: int = 4
    kp: int = 0
    ki: int = 0

    @property
    def h(self):
        value = self.harmonic & 0xF
        return 1 if value == 0 else min(value, 8)

    @property
    def n(self):
        return max(16, self.turns & 0xFFFF)

    @property
    def window_register(self):
        return (self.window_start & 0x1F) | ((self.window_length & 0x3F) << 8)

    def in_window(self, bin_index):
        return (bin_index - self.window_start) % BINS < self.window_length


@dataclass
class Entry:
    acq: int
    page: int
    bucket: int
    carry: int
    bin: int
    coef_address: int
    damaged: int
    phase: int
    page_index: int

    def pack(self):
        word = self.acq
        word = (word << 1) | self.page
        word = (word << 3) | self.bucket
        word = (word << 1) | self.carry
        word = (word << 5) | self.bin
        word = (word << 6) | self.coef_address
        return (word << 1) | self.damaged


def track(config, drops):
    if config.window_length >= BINS:
        raise ValueError("window refused")
    nco = Nco()
    rstep_value = rstep(config.freq_word)
    running = False
    bucket = turn = page = 0
    page_index = -1
    entries = []
    for count in drops:
        stepmul = ((count + 1) * config.freq_word) & MASK32
        carry = nco.cycle(stepmul=stepmul)
        phase = nco.phase
        if carry:
            if not running:
                running = True
                page_index = 0
            else:
                bucket = (bucket + 1) % config.h
                if bucket == 0:
                    turn += 1
                    if turn == config.n:
                        turn = 0
                        page ^= 1
                        page_index += 1
        entries.append(Entry(
            acq=int(running),
            page=page if running else 0,
            bucket=bucket if running else 0,
            carry=carry if running else 0,
            bin=phase >> 27,
            coef_address=coef_address(phase, rstep_value),
            damaged=int(count > 0),
            phase=phase,
            page_index=page_index,
        ))
    return entries


# position unit

def position(numerator, total):
    magnitude = min(32767, (abs(numerator) << 15) // total)
    return (-magnitude if numerator < 0 else magnitude) & 0xFFFF


def result_word(sums, hits):
    total = sum(sums)
    if hits and total > 0:
        a, b, c, d = sums
        x = position((a + d) - (b + c), total)
        y = position((a + b) - (c + d), total)
    else:
        x = y = POSITION_INVALID
    return (x << 48) | (y << 32) | ((total >> 1) & MASK32)


def baseline_update(used, residual, count):
    if count == 0:
        return list(used)
    return [saturate(used[i] + divide_toward_zero(residual[i], count), 16) for i in range(len(used))]


@dataclass
class Frame:
    block: int
    h: int
    n: int
    flags: int
    dropped: int
    words: list

    def header(self):
        return bytes([
            (self.block >> 8) & 0xFF, self.block & 0xFF,
            (self.n >> 8) & 0xFF, self.n & 0xFF,
            self.h, self.flags, min(self.dropped, 255), 0x00,
        ])

    def payload(self):
        return b"".join(word.to_bytes(8, "big") for word in self.words)

    def to_bytes(self):
        body = self.header() + self.payload()
        return SYNC + body + crc16(body).to_bytes(2, "big")


@dataclass
class Page:
    index: int
    sums: list = field(default_factory=list)
    hits: list = field(default_factory=list)
    residual: list = field(default_factory=lambda: [0, 0, 0, 0])
    count: int = 0
    baseline: list = field(default_factory=lambda: [0, 0, 0, 0])
    damaged: int = 0
    complete: bool = False


@dataclass
class Result:
    entries: list
    pages: list
    frames: list
    saturated_inputs: int
    saturated_outputs: int


def run(config, samples, drops=None, coefficients=None):
    taps = config.taps
    lead = tap_lead(taps)
    width = tap_width(taps)
    half = 1 << (width - 3)
    slots = config.h * BINS

    # zeros follow the last sample, as on the bench
    stream = list(samples) + [(0, 0, 0, 0, 0)] * lead
    drops = list(drops) if drops is not None else [0] * len(samples)
    drops += [0] * lead
    entries = track(config, drops)
    weights = [coef_unpack(word, taps) for word in (coefficients or coef_table(taps))]

    pages = []

    def page_for(index):
        while len(pages) <= index:
            page = Page(len(pages))
            page.sums = [[0] * slots for _ in range(4)]
            page.hits = [0] * slots
            if page.index >= 2:
                source = pages[page.index - 2]
                page.baseline = baseline_update(source.baseline, source.residual, source.count)
            pages.append(page)
        return pages[index]

    # baseline subtraction per sample, with the baseline of the sample's own page
    corrected = []
    saturated_inputs = 0

    def correct(index):
        nonlocal saturated_inputs
        entry = entries[index]
        baseline = page_for(entry.page_index).baseline if entry.acq else [0, 0, 0, 0]
        values = []
        for i in range(4):
            difference = stream[index][i] - baseline[i]
            if saturate(difference, 15) != difference:
                saturated_inputs += 1
            values.append(saturate(difference, 15))
        corrected.append(values)

    def history(index, button):
        return corrected[index][button] if index >= 0 else 0

    saturated_outputs = 0
    for n in range(len(samples)):
        while len(corrected) <= n + lead:
            correct(len(corrected))
        entry = entries[n]
        coefficient = weights[entry.coef_address]
        outputs = []
        for button in range(4):
            total = sum(coefficient[i] * history(n + lead - i, button) for i in range(taps))
            value = (total + half) >> (width - 2)
            if saturate(value, 14) != value:
                saturated_outputs += 1
            outputs.append(saturate(value, 14))
        if not entry.acq:
            continue

        page = page_for(entry.page_index)
        slot = entry.bucket * BINS + entry.bin
        page.hits[slot] = 1
        page.damaged |= entry.damaged
        for button in range(4):
            page.sums[button][slot] = signed(page.sums[button][slot] + outputs[button], 31)
        if not config.in_window(entry.bin):
            page.count = (page.count + 1) & MASK32
            for button in range(4):
                page.residual[button] = signed(page.residual[button] + outputs[button], 40)

    last_index = max((e.page_index for e in entries[:len(samples)]), default=-1)
    for page in pages:
        page.complete = page.index < last_index

    frames = []
    for page in pages:
        if not page.complete:
            continue
        flags = page.damaged * FLAG_DAMAGED
        if page.index < 2:
            flags |= FLAG_BASELINE_INITIAL
        if page.count == 0:
            flags |= FLAG_BASELINE_INVALID
        words = [
            result_word([page.sums[button][slot] for button in range(4)], page.hits[slot])
            for slot in range(slots)
        ]
        frames.append(Frame(page.index & 0xFFFF, config.h, config.n, flags, 0, words))
    return Result(entries, pages, frames, saturated_inputs, saturated_outputs)


# closed loop, sample level (not cycle exact)

@dataclass
class LoopTrace:
    phase: list
    error: list
    integral: list
    step: list
    carry: list


def closed_loop(config, reference, latency=5, divider_interval=12, drops=None):
    sine = [(signed(word >> 16, 16), signed(word, 16)) for word in sine_table()]
    nco = Nco()
    drops = drops or [0] * len(reference)
    shift = max(1, config.lpf_shift & 0xF)
    integral = 0
    applied = 0
    inphase = quadrature = 0
    reciprocal = (1 << 24) - 1
    scheduled = {}
    trace = LoopTrace([], [], [], [], [])
    for index, sample in enumerate(reference):
        if index in scheduled:
            correction, applied = scheduled.pop(index)
            nco.cycle(corr=correction)

        step_eff = (config.freq_word + (applied >> 12)) & MASK32
        carry = nco.cycle(stepmul=((drops[index] + 1) * step_eff) & MASK32)
        phase = nco.phase

        sine_value, cosine_value = sine[phase >> 24]
        inphase += (sample * cosine_value - inphase) >> shift
        quadrature += (sample * sine_value - quadrature) >> shift
        if index % divider_interval == 0:
            amplitude = max(64, abs(inphase) >> 14)
            reciprocal = min((1 << 24) - 1, (1 << 30) // amplitude)
        error = saturate((saturate(quadrature >> 14, 16) * reciprocal) >> 16, 16)

        integral = saturate(integral + error * config.ki, INTEGRAL_BITS)
        proportional = signed(error * config.kp, 32)
        correction = max(-(1 << 24) + 1, min((1 << 24) - 1, proportional >> 8))
        scheduled[index + latency] = (correction, integral)

        trace.phase.append(phase)
        trace.error.append(error)
        trace.integral.append(applied)
        trace.step.append(step_eff)
        trace.carry.append(carry)
    return trace


def lock_index(trace, threshold=512, span=64, hold=2000):
    # the mixer leaves a ripple at twice the RF, so the error is averaged over span samples
    averages = []
    running = 0
    for index, error in enumerate(trace.error):
        running += error
        if index >= span:
            running -= trace.error[index - span]
        averages.append(running / min(index + 1, span))
    index = len(averages)
    while index > span and abs(averages[index - 1]) < threshold:
        index -= 1
    return index if len(averages) - index >= hold else None


def phase_offset(trace, rf_hz, sample_hz=50e6, span=1000):
    # NCO phase minus reference phase, in cycles, over the last span samples
    total = 0.0
    for index in range(len(trace.phase) - span, len(trace.phase)):
        total += (trace.phase[index] / (1 << 32) - rf_hz * index / sample_hz) % 1.0
    return total / span


def frequency_word(rf_hz, sample_hz=50e6):
    return round(rf_hz / sample_hz * (1 << 32)) & MASK32


def loop_demo(rf_hz=3.752e6, nominal_hz=3.75e6, kp=20000, ki=200, count=40000):
    config = Config(freq_word=frequency_word(nominal_hz), kp=kp, ki=ki, lpf_shift=4)
    reference = [round(6000 * math.sin(2 * math.pi * rf_hz * k / 50e6)) for k in range(count)]
    trace = closed_loop(config, reference)
    locked = lock_index(trace)
    offset = sum(trace.step[-1000:]) / 1000 - frequency_word(rf_hz)
    print(f"rf {rf_hz / 1e6:.6f} MHz, nominal {nominal_hz / 1e6:.6f} MHz, kp {kp}, ki {ki}")
    print(f"lock at sample {locked}, phase offset {phase_offset(trace, rf_hz):.4f} cycle, step offset {offset:+.1f} lsb")
    return locked


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "loop":
        arguments = [float(value) for value in sys.argv[2:]]
        rf = arguments[0] if arguments else 3.752e6
        kp = int(arguments[1]) if len(arguments) > 1 else 20000
        ki = int(arguments[2]) if len(arguments) > 2 else 200
        loop_demo(rf, kp=kp, ki=ki)
    else:
        print("usage: bpm_model.py loop [rf_hz [kp [ki]]]")
