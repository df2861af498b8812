import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bpm_model as model
import make_cases

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def expect(actual, wanted, what):
    if actual != wanted:
        raise AssertionError(f"{what}: got {actual!r}, expected {wanted!r}")


@test
def crc_check_value():
    expect(model.crc16(b"123456789"), 0x29B1, "crc of 123456789")


@test
def position_saturation():
    expect(model.position(1, 2), 16384, "half scale")
    expect(model.position(-1, 2), 0x10000 - 16384, "negative half scale")
    expect(model.position(5, 5), 32767, "full scale clips at 32767")
    expect(model.position(1000, 3), 32767, "large positive")
    expect(model.position(-1000, 3), 0x8001, "large negative")
    expect(model.position(0, 7), 0, "zero")
    expect(model.position(1, 3), 10922, "floor of 32768 / 3")
    expect(model.result_word([10, 10, 10, 10], 0) >> 32, 0x80008000, "no hit")
    expect(model.result_word([5, -5, 3, -4], 1) >> 32, 0x80008000, "negative sum")
    expect(model.result_word([0, 0, 0, 0], 1) >> 32, 0x80008000, "zero sum")
    expect(model.result_word([-3, 0, 0, 0], 1) & 0xFFFFFFFF, 0xFFFFFFFE, "sum field is S >>> 1")


@test
def wrap_counting_near_zero():
    # a negative correction just after a carry must not give a second carry
    nco = model.Nco()
    nco.phase = (1 << 32) - 10
    expect(nco.cycle(stepmul=20), 1, "step across zero")
    expect(nco.phase, 10, "phase after the carry")
    expect(nco.cycle(corr=-100), None, "correction cycle")
    expect(nco.pending, -1, "borrow held as pending")
    expect(nco.cycle(stepmul=200), 0, "step back across zero is no new bucket")
    expect(nco.pending, 0, "pending cleared")
    expect(nco.phase, 110, "phase")
    expect(nco.cycle(stepmul=(1 << 32) - 200), 0, "no carry below zero")
    expect(nco.cycle(stepmul=200), 1, "next real carry counts")

    # a positive correction across zero is counted at the next step
    nco = model.Nco()
    nco.phase = (1 << 32) - 5
    nco.cycle(corr=10)
    expect(nco.pending, 1, "carry held as pending")
    expect(nco.cycle(stepmul=100), 1, "pending carry pushed by the next step")
    expect(nco.cycle(stepmul=100), 0, "only once")

    # step and correction in one cycle
    nco = model.Nco()
    nco.phase = 5
    expect(nco.cycle(stepmul=100, corr=-200), 0, "net borrow in a step cycle")
    expect(nco.pending, -1, "borrow kept")


@test
def open_loop_phase():
    config = model.Config(freq_word=model.frequency_word(3.75e6), harmonic=2)
    entries = model.track(config, [0] * 100)
    for k, entry in enumerate(entries):
        expect(entry.phase, ((k + 1) * config.freq_word) & model.MASK32, f"phase of sample {k}")
    first = next(k for k, entry in enumerate(entries) if entry.acq)
    expect(first, 13, "first carrying sample")
    expect((entries[first].carry, entries[first].bucket, entries[first].page), (1, 0, 0), "run start")
    expect(entries[first - 1].acq, 0, "wait for carry")
    second = next(k for k in range(first + 1, 100) if entries[k].carry)
    expect(entries[second].bucket, 1, "next bucket")

    # a drop count advances the phase by (c + 1) steps
    entries = model.track(config, [0, 2, 0])
    expect(entries[1].phase, 4 * config.freq_word, "phase after two drops")
    expect(entries[1].damaged, 1, "damaged entry")


@test
def coefficient_address():
    step = model.frequency_word(5e6)
    value = model.rstep(step)
    expect(value, (1 << 40) // step, "rstep")
    expect(model.coef_address((1 << 27) - 1, value), 9, "last address of a bin at 5 MHz")
    slow = model.frequency_word(0.5e6)
    expect(model.coef_address((1 << 27) - 1, model.rstep(slow)), 63, "saturated below 0.78 MHz")
    expect(model.rstep(1000), 1 << 16, "rstep floor at 2^24")


@test
def coefficient_table():
    table = model.coef_table(4)
    expect(model.coef_unpack(table[0], 4), [0, 16384, 0, 0], "entry 0 passes s(n)")
    expect(model.coef_unpack(table[32], 4), [0, 0, 16384, 0], "entry 32 passes s(n-1)")
    expect(sum(model.coef_unpack(table[12], 4)), 16384, "unity gain")
    expect(model.coef_unpack(model.coef_table(5)[0], 5), [0, 0, 1024, 0, 0], "taps 5")
    expect(model.coef_unpack(model.coef_table(3)[0], 3), [0, 1 << 19, 0], "taps 3")


@test
def baseline_rules():
    expect(model.baseline_update([7, -3, 0, 100], [5, 5, 5, 5], 0), [7, -3, 0, 100], "count 0 keeps")
    expect(model.baseline_update([0, 0, 0, 0], [-7, 7, 9, -9], 2), [-3, 3, 4, -4], "truncation toward zero")
    expect(model.baseline_update([32000, -32000, 0, 0], [2000, -2000, 0, 0], 1), [32767, -32768, 0, 0],
           "clamped to 16 bits")

    # no sample outside the window: invalid flag on every frame, baseline stays 0
    case = next(case for case in make_cases.CASES if case.name == "window5mhz")
    config = case.config
    samples = make_cases.signals(case, make_cases.sample_count(case))
    result = model.run(config, samples)
    flags = [frame.flags for frame in result.frames[:3]]
    expect(flags, [6, 6, 4], "flags of window5mhz frames")
    expect(result.pages[2].baseline, [0, 0, 0, 0], "baseline kept")

    # page p's measurement applies from page p + 2
    case = next(case for case in make_cases.CASES if case.name == "rational5")
    samples = make_cases.signals(case, make_cases.sample_count(case))
    result = model.run(case.config, samples)
    page = result.pages[0]
    expect(result.pages[1].baseline, [0, 0, 0, 0], "page 1 starts from 0")
    expect(result.pages[2].baseline, model.baseline_update([0] * 4, page.residual, page.count), "page 2")
    # the three-tap interpolator leaves about one LSB of the bunch tail outside the window
    expect(abs(result.pages[2].baseline[0] - 50) <= 1, True, "offset of button a within one LSB of 50")


@test
def frame_layout():
    for h in (1, 8):
        frame = model.Frame(3, h, 16, 2, 0, [0x0123456789ABCDEF] * (32 * h))
        data = frame.to_bytes()
        expect(len(data), 256 * h + 14, f"frame length for h {h}")
        expect(data[:4], model.SYNC, "sync")
        expect(data[4:12], bytes([0, 3, 0, 16, h, 2, 0, 0]), "header")
        expect(data[12:20], bytes.fromhex("0123456789abcdef"), "first word")
        expect(int.from_bytes(data[-2:], "big"), model.crc16(data[4:-2]), "crc")
        expect(model.crc16(data[4:]), 0, "crc residue")


@test
def workload_positions():
    case = next(case for case in make_cases.CASES if case.name == "workload")
    samples = make_cases.signals(case, make_cases.sample_count(case))
    result = model.run(case.config, samples)
    expect(len(result.frames), case.frames, "frames")
    for frame in result.frames[2:]:
        for bucket in range(8):
            word = frame.words[bucket * 32 + 16]
            x = model.signed(word >> 48, 16) / 32768
            y = model.signed(word >> 32, 16) / 32768
            if abs(x - 0.10) > 0.005 or abs(y + 0.05) > 0.005:
                raise AssertionError(f"bucket {bucket}: x {x:.4f} y {y:.4f}")


@test
def committed_cases():
    for case in make_cases.CASES:
        folder = make_cases.ROOT / case.name
        lines = (folder / "frames.hex").read_text().split()
        count = int((folder / "meta.hex").read_text().split()[0], 16)
        samples = make_cases.signals(case, count)
        result = model.run(case.config, samples)
        stream = b"".join(frame.to_bytes() for frame in result.frames[:case.frames])
        expect(bytes(int(line, 16) for line in lines), stream, f"{case.name} frames.hex")


@test
def closed_loop_lock():
    config = model.Config(freq_word=model.frequency_word(3.75e6), kp=20000, ki=200)
    rf = 3.752e6
    reference = [round(6000 * model.math.sin(2 * model.math.pi * rf * k / 50e6)) for k in range(20000)]
    trace = model.closed_loop(config, reference)
    locked = model.lock_index(trace)
    if locked is None or locked > 12000:
        raise AssertionError(f"no lock: {locked}")
    offset = model.phase_offset(trace, rf)
    if abs(offset - 0.25) > 0.01:
        raise AssertionError(f"phase offset {offset:.4f} cycle")


# a ramp of 50 kHz per ms from 1.583 MHz takes the RF 25 kHz from FREQ_WORD
# within 0.5 ms; the phase lag of the loop must stay within one bin of its
# value at the start of the ramp, which the integral's range decides
@test
def closed_loop_ramp():
    config = model.Config(freq_word=model.frequency_word(1.583e6), kp=20000, ki=2000)
    start = 5000
    rate = 50e3 / 1e-3
    turns = []
    for k in range(start + 25000):
        t = k / 50e6
        ramp = 0.5 * rate * (t - start / 50e6) ** 2 if k > start else 0.0
        turns.append(1.583e6 * t + ramp)
    reference = [round(6000 * model.math.sin(2 * model.math.pi * turn)) for turn in turns]
    trace = model.closed_loop(config, reference)
    lags = []
    for first in range(start, len(turns), 2500):
        total = 0.0
        for k in range(first, first + 2500):
            total += (trace.phase[k] / (1 << 32) - turns[k] + 0.5) % 1.0 - 0.5
        lags.append(total / 2500)
    moved = max(abs(lag - lags[0]) for lag in lags)
    if abs(lags[0] - 0.25) > 0.01 or moved > 1 / 32:
        raise AssertionError(f"lag {lags[0]:.4f} cycle at the start, moved by up to {moved:.4f} cycle")


# ramps of 500 kHz per ms across the whole RF range, up from 0.78125 MHz and
# down from 5 MHz, with FREQ_WORD left at the start: the integral carries the
# offset of 4.2 MHz, and the lag stays within one bin of its value at the start
@test
def closed_loop_range():
    for first, last in ((0.78125e6, 5e6), (5e6, 0.78125e6)):
        config = model.Config(freq_word=model.frequency_word(first), kp=30000, ki=20000)
        start = 5000
        rate = (last - first) / abs(last - first) * 500e3 / 1e-3
        count = start + round(abs(last - first) / abs(rate) * 50e6)
        turns = []
        for k in range(count):
            t = k / 50e6
            turns.append(first * t + (0.5 * rate * (t - start / 50e6) ** 2 if k > start else 0.0))
        reference = [round(6000 * model.math.sin(2 * model.math.pi * turn)) for turn in turns]
        trace = model.closed_loop(config, reference)
        lags = []
        for begin in range(start, count - 5000, 5000):
            total = 0.0
            for k in range(begin, begin + 5000, 5):
                total += (trace.phase[k] / (1 << 32) - turns[k] + 0.5) % 1.0 - 0.5
            lags.append(total / 1000)
        moved = max(abs(lag - lags[0]) for lag in lags)
        offset = (trace.step[-1] - config.freq_word + (1 << 31)) % (1 << 32) - (1 << 31)
        wanted = model.frequency_word(last) - config.freq_word
        if abs(lags[0] - 0.25) > 0.01 or moved > 1 / 32 or abs(offset - wanted) > abs(wanted) / 100:
            raise AssertionError(f"{first / 1e6} to {last / 1e6} MHz: lag {lags[0]:.4f} cycle at the start, "
                                 f"moved by up to {moved:.4f} cycle, step offset {offset} for {wanted}")


def main():
    failures = 0
    for function in TESTS:
        try:
            function()
            print(f"pass {function.__name__}")
        except Exception:
            failures += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=1)
    print(f"{len(TESTS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
