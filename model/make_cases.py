import math
import random
import sys
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bpm_model as model

SAMPLE_HZ = 50_000_000
REFERENCE_AMPLITUDE = 6000
ROOT = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    name: str
    rf_khz: int
    harmonic: int
    frames: int
    window_start: int
    window_length: int
    offsets: tuple = (40, -25, 10, 0)
    taps: int = 3
    turns: int = 16
    amplitude: float = 5000.0
    sigma_bins: float = 2.0
    centre_bin: float = 16.0
    x: float = 0.10
    y: float = -0.05
    noise: float = 2.0
    seed: int = 1
    note: str = ""

    @property
    def config(self):
        return model.Config(
            freq_word=model.frequency_word(self.rf_khz * 1000, SAMPLE_HZ),
            harmonic=self.harmonic,
            turns=self.turns,
            window_start=self.window_start,
            window_length=self.window_length,
            taps=self.taps,
        )


CASES = [
    Case("workload", 3750, 8, 4, 12, 8,
         note="workload at 3.75 MHz, every bin hit, baseline applied from page 2"),
    Case("harmonic1", 2500, 1, 3, 12, 8, seed=2,
         note="h = 1, 20 phases recur so 12 bins stay empty (x = y = 0x8000)"),
    Case("harmonic8", 1250, 8, 2, 12, 8, seed=3,
         note="h = 8 at 1.25 MHz, coefficient entries beyond one sample period"),
    Case("window5mhz", 5000, 2, 3, 3, 30, seed=4,
         note="5 MHz, 10 phases recur, window 3 + 30 leaves no sample outside: baseline_invalid"),
    Case("rational5", 5000, 8, 4, 12, 8, offsets=(50, 0, 0, 0), seed=5,
         note="5 MHz, 10 phases recur, 50 LSB offset on button a removed from page 2"),
    Case("window3mhz", 3125, 2, 3, 2, 31, seed=8,
         note="3.125 MHz, 16 phases on even bins, window 2 + 31 leaves only bin 1 outside, never hit: baseline_invalid"),
    Case("rational3", 3125, 8, 4, 12, 8, offsets=(50, 0, 0, 0), seed=9,
         note="3.125 MHz, 16 phases recur, 50 LSB offset on button a removed from page 2"),
    Case("workload5", 5000, 8, 4, 12, 8, seed=10,
         note="revision B workload at 5 MHz, needs the 120 MHz core clock"),
    Case("drift3mhz", 3124, 2, 10, 14, 31, offsets=(40, -25, 10, -30), amplitude=8000.0, x=-0.30, seed=11,
         note="3.124 MHz, 16 phases drifting, so bin 13 alone outside the window is hit on some pages only; "
              "x = -0.30 at 8000 LSB"),
]


def clip14(value):
    return max(-8192, min(8191, value))


def signals(case, count):
    # sample k sits at NCO phase (k + 1) * FREQ_WORD, bucket 0 opens at the first carry
    rng = random.Random(case.seed)
    step = case.config.freq_word / (1 << 32)
    weights = (
        (1 + case.x + case.y) / 4,
        (1 - case.x + case.y) / 4,
        (1 - case.x - case.y) / 4,
        (1 + case.x - case.y) / 4,
    )
    samples = []
    for k in range(count):
        cycles = (k + 1) * step
        bunch = 0.0
        period = math.floor(cycles)
        for passage in (period - 1, period, period + 1):
            if passage < 1:
                continue
            bucket = (passage - 1) % case.harmonic
            amplitude = case.amplitude * (1 - 0.04 * bucket)
            distance = (cycles - passage) * model.BINS - case.centre_bin
            bunch += amplitude * math.exp(-distance * distance / (2 * case.sigma_bins ** 2))
        buttons = [
            clip14(round(bunch * weights[i] + case.offsets[i] + rng.gauss(0.0, case.noise)))
            for i in range(4)
        ]
        reference = round(REFERENCE_AMPLITUDE * math.sin(2 * math.pi * case.rf_khz * 1000 * k / SAMPLE_HZ))
        samples.append(tuple(buttons) + (reference,))
    return samples


def sample_count(case):
    # end half a period after the last carry of page F, whose boundaries read out page F - 1
    config = case.config
    period = SAMPLE_HZ / (case.rf_khz * 1000)
    estimate = int((case.frames + 2) * config.n * config.h * period + 4 * period)
    entries = model.track(config, [0] * estimate)
    last = max(i for i, entry in enumerate(entries) if entry.carry and entry.page_index == case.frames)
    return last + math.ceil(period / 2)


def hex_lines(values, digits):
    return "".join(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n" for value in values)


def write_case(case):
    config = case.config
    count = sample_count(case)
    samples = signals(case, count)
    result = model.run(config, samples)
    frames = result.frames[:case.frames]
    if len(frames) != case.frames:
        raise SystemExit(f"{case.name}: {len(result.frames)} frames, {case.frames} wanted")
    if result.saturated_inputs:
        raise SystemExit(f"{case.name}: baseline subtraction left the 15-bit range")

    # the link must be idle when the next page is ready
    frame_cycles = (256 * config.h + 14) / 2
    page_samples = config.n * config.h * SAMPLE_HZ / (case.rf_khz * 1000)
    if frame_cycles >= 0.9 * page_samples:
        raise SystemExit(f"{case.name}: frame does not fit in a page")

    folder = ROOT / case.name
    folder.mkdir(parents=True, exist_ok=True)
    meta = [
        count, case.frames, config.h, config.n, config.freq_word, config.window_register,
        config.lpf_shift, (config.ki << 16) | config.kp, case.taps, case.rf_khz,
    ] + [0] * 6
    (folder / "meta.hex").write_text(hex_lines(meta, 8))
    packed = []
    for sample in samples:
        word = 0
        for value in sample:
            word = (word << 16) | (value & 0xFFFF)
        packed.append(word)
    (folder / "adc.hex").write_text(hex_lines(packed, 20))
    (folder / "sine.hex").write_text(hex_lines(model.sine_table(), 8))
    (folder / "coef.hex").write_text(hex_lines(model.coef_table(case.taps), 16))
    stream = b"".join(frame.to_bytes() for frame in frames)
    (folder / "frames.hex").write_text(hex_lines(stream, 2))
    (folder / "info.txt").write_text(
        f"generated by model/make_cases.py: {case.note}; RF {case.rf_khz} kHz, h {config.h}, "
        f"N {config.n}, window {case.window_start} + {case.window_length}, TAPS {case.taps}, "
        f"{count} samples, {case.frames} frames\n"
    )
    return count, frames, result


def summary(case, count, frames, result):
    print(f"{case.name}: {count} samples, {len(frames)} frames, taps {case.taps}, "
          f"freq_word 0x{case.config.freq_word:08x}")
    for frame, page in zip(frames, result.pages):
        centre = [word for slot, word in enumerate(frame.words) if slot % model.BINS == int(case.centre_bin)]
        x = [model.signed(word >> 48, 16) / 32768 for word in centre]
        y = [model.signed(word >> 32, 16) / 32768 for word in centre]
        invalid = sum(1 for word in frame.words if (word >> 48) == model.POSITION_INVALID)
        print(f"  block {frame.block} flags {frame.flags} baseline {page.baseline} count {page.count} "
              f"centre x {sum(x) / len(x):+.4f} y {sum(y) / len(y):+.4f} invalid {invalid}")


def main():
    names = sys.argv[1:]
    for case in CASES:
        if names and case.name not in names:
            continue
        count, frames, result = write_case(case)
        summary(case, count, frames, result)


if __name__ == "__main__":
    main()
