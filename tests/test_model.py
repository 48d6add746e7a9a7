#!/usr/bin/env python3
"""Self-checks of the Shimoni-SE reference model."""

import math
import random
import sys
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import shimoni_model as model  # noqa: E402

TURN = 1 << 16
NORMALISATION = model.WINDOW * (model.WINDOW ** 2 - 1) // 6
CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


# stimulus
def profile(seed, low=8000, high=12000):
    rng = random.Random(seed)
    return [(rng.uniform(low, high), rng.random()) for _ in range(model.SWEEP_BINS)]


def samples(bins, phase=lambda k: 0.0, override=None):
    """One sweep of samples, phase(k) in units of 2^-16 turn on top of the profile."""
    override = override or {}
    result = []
    for k, (amplitude, start) in enumerate(bins):
        amplitude, extra = override.get(k, (amplitude, phase(k)))
        angle = 2 * math.pi * (start + extra / TURN)
        result.append((round(amplitude * math.cos(angle)), round(amplitude * math.sin(angle))))
    return result


def started(threshold=model.THRESHOLD_RESET, scale=model.SCALE_RESET, engine=None):
    engine = engine or model.Engine()
    engine.idle(4, rst_n=0)
    engine.idle(4)
    engine.feed([(0, 0)])
    engine.idle(4)
    engine.configure(threshold, scale)
    return engine


def capture(engine, sweep_samples):
    engine.request_capture(True)
    sweep = engine.feed(sweep_samples)
    engine.idle(20)
    assert sweep.capture and engine.baseline_valid
    return sweep


def strains(sweep):
    return [model.split_output(word)[0] for word in sweep.words]


def circular(a, b):
    return abs(model.signed(a - b, 16))


# checks
@check
def cordic_phase_within_four_lsb():
    rng = random.Random(1)
    vectors = [(1, 0), (0, 1), (-1, 0), (0, -1), (-1, -1), (3, -5), (1 << 31, 0),
               (-(1 << 31) + (1 << 16), 5), (12345, -(1 << 30)), (-7, 1 << 20)]
    for _ in range(20000):
        size = rng.randint(0, 31)
        vectors.append((rng.randint(-(1 << size), 1 << size), rng.randint(-(1 << size), 1 << size)))

    worst = 0
    for re, im in vectors:
        if re == 0 and im == 0:
            continue
        phase, _ = model.cordic(*model.normalise(re, im)[:2])
        exact = round(math.atan2(im, re) / (2 * math.pi) * TURN) & 0xFFFF
        worst = max(worst, circular(phase, exact))
    assert worst <= 4, f"worst phase error {worst} LSB"


@check
def quality_is_eighths_of_an_octave():
    rng = random.Random(2)
    for _ in range(2000):
        x = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        b = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        re, im = model.conjugate_product(x, b)
        if re == 0 and im == 0:
            continue
        _, q = model.measure(x, b)
        level = math.floor(8 * math.log2(math.hypot(re, im)))
        assert abs(q - level) <= 1, f"{x} {b}: q {q}, level {level}"
    assert model.measure((0, 0), (1000, 0))[1] == 0
    assert model.measure((-32768, -32768), (-32768, -32768))[1] == 248


@check
def pure_phase_slope_gives_expected_strain():
    bins = profile(3)
    scale = model.SCALE_RESET // 2
    engine = started(scale=scale)
    capture(engine, samples(bins))

    # The slope is built over four sweeps, because each bin is unwrapped
    # along time and may move by less than half a turn a sweep.
    rate = 25
    for n in range(1, 5):
        sweep = engine.feed(samples(bins, lambda k: n * rate * k))
        engine.idle(40)

    expected = 4 * rate * NORMALISATION * scale / 65536
    values = strains(sweep)
    edge = model.HALF_WINDOW - 1
    interior = values[edge:model.SWEEP_BINS - model.HALF_WINDOW]
    assert all(abs(value - expected) <= 1 for value in interior), \
        f"strain {min(interior)} to {max(interior)}, expected {expected:.2f}"
    assert all(value == 0 for value in values[:edge] + values[-model.HALF_WINDOW:]), "edge bins not zeroed"

    first = engine.outputs[-model.SWEEP_BINS]
    assert first.cycle - first.input_cycle == 26 + model.WINDOW // 2


@check
def wrap_through_128_turns_gives_no_false_strain():
    bins = profile(4)
    plain = started(scale=200)
    shifted = started(scale=200)
    capture(plain, samples(bins))
    capture(shifted, samples(bins))

    # Start one engine 127 turns up, so that bins pass 2^23 in sweep 3.
    offset = 127 * TURN
    shifted.unwrap = [(offset, 255)] * model.SWEEP_BINS

    crossed = False
    for n in range(1, 5):
        sweep_samples = samples(bins, lambda k: n * (0.3 * TURN + 20 * k))
        a = plain.feed(sweep_samples)
        b = shifted.feed(sweep_samples)
        plain.idle(40)
        shifted.idle(40)
        assert a.words == b.words, f"outputs differ in sweep {n}"
        crossed |= min(b.phase) < (1 << 23) <= max(b.phase)
    assert crossed, "no sweep had bins on both sides of 2^23"
    assert max(strains(a)) > 0


def fade_run(fades, engine_class=model.Engine, sweeps=6):
    """Steady strain rate, with bin k replaced by a weak sample in the sweeps listed in fades[k]."""
    bins = profile(5)
    engine = started(threshold=150, scale=100, engine=engine_class())
    capture(engine, samples(bins))

    rate = 19
    result = []
    for n in range(1, sweeps + 1):
        override = {}
        for k, faded_sweeps in fades.items():
            if n in faded_sweeps:
                # weak and almost opposite in phase to the true sample
                override[k] = (3.0, n * rate * k + 0.45 * TURN)
        result.append(engine.feed(samples(bins, lambda k: n * rate * k, override)))
        engine.idle(40)
    return result


@check
def faded_bin_recovers():
    reference = fade_run({})
    faded = fade_run({400: {3}})
    assert faded[2].quality[400] < 150 <= reference[2].quality[400]
    assert faded[2].words != reference[2].words
    for n in (3, 4, 5):
        assert faded[n].words == reference[n].words, f"sweep {n + 1} differs after recovery"


class PassesFadedIncrement(model.Engine):
    """Step 4 that wrongly takes the increment of a bin that fades now."""

    def select_increment(self, increment, faded, faded_before, used_before):
        return used_before if faded_before else increment


@check
def fade_moving_along_range_keeps_neighbour_on_its_turn():
    # bin 701 fades in sweep 3, bin 700 in sweep 4 while 701 recovers
    fades = {701: {3}, 700: {4}}
    reference = fade_run({})
    faded = fade_run(fades)
    for n in (4, 5):
        assert faded[n].words == reference[n].words, f"sweep {n + 1} differs after the fade"

    broken = fade_run(fades, PassesFadedIncrement)
    assert broken[4].words != reference[4].words, "case does not separate a wrong step 4"


@check
def errored_sweep_leaves_memory_after_the_error():
    bins = profile(6)
    engine = started()
    capture(engine, samples(bins))
    engine.feed(samples(bins, lambda k: 2000))
    engine.idle(40)
    before = list(engine.unwrap), list(engine.previous)

    sweep = engine.feed(samples(bins, lambda k: 4000)[:501])
    engine.idle(40)
    assert engine.events[-2][1:] == ("length_error", 500)
    edge = sweep.good - model.HALF_WINDOW
    assert sweep.good == 500 and sweep.words[edge - 1] and not any(sweep.words[edge:])
    assert engine.unwrap[500:] == before[0][500:] and engine.previous[500:] == before[1][500:]
    assert engine.unwrap[499] != before[0][499]

    engine.feed(samples(bins, lambda k: 4000)[:300], tlast=False)
    engine.idle(3)
    engine.feed(samples(bins, lambda k: 4000)[300:])
    assert ("gap_error" in [event[1] for event in engine.events[-3:]])
    assert engine.sweeps[-1].good == 300


@check
def outputs_zero_until_capture_and_after_core_reset():
    bins = profile(7)
    engine = started()
    sweep = engine.feed(samples(bins))
    assert not any(sweep.words)
    capture(engine, samples(bins))
    sweep = engine.feed(samples(bins, lambda k: 10 * k))
    assert any(sweep.words)

    engine.idle(10, rst_n=0)
    engine.idle(5)
    dropped = len(engine.sweeps)
    engine.feed(samples(bins))
    assert len(engine.sweeps) == dropped and engine.dropping is False
    sweep = engine.feed(samples(bins))
    assert not any(sweep.words) and engine.sweep_count == 1


@check
def tlast_at_release_depends_on_test_mode():
    bins = profile(9)
    for test_mode in (0, 1):
        for offset in (0, 1):
            engine = started()
            engine.idle(6, rst_n=0, test_mode=test_mode)
            engine.idle(offset, test_mode=test_mode)
            engine.feed([(0, 0)], test_mode=test_mode)
            engine.idle(3, test_mode=test_mode)
            engine.feed(samples(bins), test_mode=test_mode)
            accepted = len(engine.sweeps) == 1
            assert accepted == bool(test_mode), \
                f"TLAST on edge {offset} after the release, test_mode {test_mode}: accepted {accepted}"

    engine = started()
    engine.idle(6, rst_n=0)
    engine.idle(2)
    try:
        engine.feed([(0, 0)])
    except model.Unpredictable:
        return
    raise AssertionError("a TLAST on the third edge after the release was taken as certain")


@check
def unknown_memory_is_refused():
    engine = started()
    engine.baseline_valid = True
    try:
        engine.feed(samples(profile(8)))
    except model.Unpredictable:
        return
    raise AssertionError("output from unknown memory content was accepted")


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {function.__name__}")
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print(f"pass {function.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
