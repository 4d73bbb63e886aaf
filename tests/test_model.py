#!/usr/bin/env python3
import os
import subprocess
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import damson_model as model  # noqa: E402
import gen_cases  # noqa: E402

# workload: mean slicer error power over the last 500 symbols of each channel
WORKLOAD_BOUND = 0.12
# and over the first 100 symbols, to show that the run starts unconverged
WORKLOAD_START = 0.3


def power(decisions):
    return float(np.mean([(item.error[0] ** 2 + item.error[1] ** 2) / 2 ** 20 for item in decisions]))


def straight_transcription(samples, config, lanes, symbols):
    """The formulas of the specification written out again, tap by tap, with
    the tap-to-lane map taken from its range formulas. Returns per symbol
    (soft, decision, detect in force)."""

    def rnd(v, s):
        return v if s == 0 else (v + (1 << (s - 1))) >> s

    def sat(v, w):
        return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, v))

    def mcoef(c):
        return (sat(rnd(c[0], 16), 16), sat(rnd(c[1], 16), 16))

    def cmul(a, b):
        return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])

    def csgn(v):
        return (-1 if v[0] < 0 else 1, -1 if v[1] < 0 else 1)

    def delta(err, x):
        s = csgn(err)
        return (s[0] * x[0] + s[1] * x[1], s[1] * x[0] - s[0] * x[1])

    def owner(filter_taps, first, tap):
        count = filter_taps - first
        for lane in range(lanes):
            if first + count * lane // lanes <= tap < first + count * (lane + 1) // lanes:
                return lane
        raise AssertionError("tap without lane")

    ffe_step = config.step & 0xF
    dfe_step = (config.step >> 4) & 0xF
    pred_step = (config.step >> 8) & 0xF
    alpha = (config.step >> 16) & 0xF
    on_gain = config.detect & 0xFF
    off_gain = (config.detect >> 8) & 0xFF
    main_tap = (config.ctrl >> 16) & 0xF

    c = [[0, 0] for _ in range(12)]
    b = [[0, 0] for _ in range(16)]
    w = [[0, 0] for _ in range(8)]
    if main_tap < 12:
        c[main_tap][0] = 1 << 30
    x = {}
    d = {}
    r = {}
    e = {}
    pe = {}
    prod_b = (0, 0)
    prod_w = (0, 0)
    sr = sp = 0
    flag = 0
    out = []

    def xs(i):
        return x.get(i, (0, 0))

    def ds(i):
        v = d.get(i, (0, 0))
        return (v[0] * 64, v[1] * 64)

    def rs(i):
        return r.get(i, (0, 0))

    for n in range(symbols):
        x[2 * n] = samples[2 * n]
        x[2 * n + 1] = samples[2 * n + 1]
        acc_y = [[0, 0] for _ in range(lanes)]
        acc_p = [[0, 0] for _ in range(lanes)]
        for k in range(12):
            p_ = cmul(mcoef(c[k]), xs(2 * n + 1 - k))
            lane = owner(12, 0, k)
            acc_y[lane] = [acc_y[lane][0] + p_[0], acc_y[lane][1] + p_[1]]
        for k in range(1, 16):
            p_ = cmul(mcoef(b[k]), ds(n - 1 - k))
            lane = owner(16, 1, k)
            acc_y[lane] = [acc_y[lane][0] + p_[0], acc_y[lane][1] + p_[1]]
        for k in range(1, 8):
            p_ = cmul(mcoef(w[k]), rs(n - 1 - k))
            lane = owner(8, 1, k)
            acc_p[lane] = [acc_p[lane][0] + p_[0], acc_p[lane][1] + p_[1]]
        y = [prod_b[a] + sum(sat(rnd(acc_y[l][a], 10), 20) for l in range(lanes)) for a in (0, 1)]
        p = [prod_w[a] + sum(sat(rnd(acc_p[l][a], 10), 20) for l in range(lanes)) for a in (0, 1)]
        z = [sat(y[a] - p[a], 16) if flag else sat(y[a], 16) for a in (0, 1)]
        dec = tuple(min(15, max(-15, 2 * (z[a] >> 11) + 1)) for a in (0, 1))
        e[n] = (z[0] - dec[0] * 1024, z[1] - dec[1] * 1024)
        rf = (y[0] - dec[0] * 1024, y[1] - dec[1] * 1024)
        r[n] = (sat(rnd(rf[0], 4), 11), sat(rnd(rf[1], 4), 11))
        pe[n] = (rf[0] - p[0], rf[1] - p[1])
        pq = (sat(rnd(pe[n][0], 4), 11), sat(rnd(pe[n][1], 4), 11))
        soft = (sat(rnd(z[0], 5), 10), sat(rnd(z[1], 5), 10))
        out.append((soft, dec, flag))
        d[n] = dec

        # lane taps: error and operands of symbol n-1
        if n >= 1:
            for k in range(12):
                u = delta(e[n - 1], xs(2 * (n - 1) + 1 - k))
                c[k] = [sat(c[k][a] - (u[a] << ffe_step), 32) for a in (0, 1)]
            for k in range(1, 16):
                u = delta(e[n - 1], ds(n - 2 - k))
                b[k] = [sat(b[k][a] - (u[a] << dfe_step), 32) for a in (0, 1)]
            for k in range(1, 8):
                u = delta(pe[n - 1], rs(n - 2 - k))
                w[k] = [sat(w[k][a] + (u[a] << pred_step), 32) for a in (0, 1)]

        # first taps: product for n+1 first, then the error of symbol n
        prod_b = tuple(rnd(v, 10) for v in cmul(mcoef(b[0]), ds(n)))
        prod_w = tuple(rnd(v, 10) for v in cmul(mcoef(w[0]), rs(n)))
        u = delta(e[n], ds(n - 1))
        b[0] = [sat(b[0][a] - (u[a] << dfe_step), 32) for a in (0, 1)]
        u = delta(pe[n], rs(n - 1))
        w[0] = [sat(w[0][a] + (u[a] << pred_step), 32) for a in (0, 1)]

        mr = abs(r[n][0]) + abs(r[n][1])
        mp = abs(pq[0]) + abs(pq[1])
        sr += rnd((mr << 8) - sr, alpha)
        sp += rnd((mp << 8) - sp, alpha)
        if flag == 0 and 16 * sr > on_gain * sp:
            flag = 1
        elif flag == 1 and 16 * sr < off_gain * sp:
            flag = 0
    return out


def test_transcription_matches_model():
    """checks: the model equals the straight transcription, symbol by symbol,
    for 420 symbols of the CW source (the detect flag sets at symbol 307, so
    subtraction and predictor adaptation are compared too), for LANES 3, 4, 5"""
    _, samples = gen_cases.make_stream(gen_cases.SOURCES["cw0"])
    config = model.Config(gen_cases.CTRL, gen_cases.STEP, gen_cases.DETECT)
    for lanes in (3, 4, 5):
        block = model.DamsonModel(config, lanes)
        symbols = 420
        decisions = model.run_stream(block, 0, samples[:2 * symbols])
        reference = straight_transcription(samples, config, lanes, symbols)
        assert any(item[2] for item in reference), "detect flag never set in the compared symbols"
        for n, (item, expected) in enumerate(zip(decisions, reference)):
            assert (item.soft, item.decision, item.detect) == expected, f"LANES {lanes}, symbol {n}"


def test_alpha_zero():
    """checks: ALPHA = 0 is accepted, Sr and Sp then equal the latest
    magnitudes (shifted by 8) after every symbol, the flag follows its set and
    clear tests on them, and the model equals the straight transcription with
    a = 0 over 420 symbols of the CW source, in which the flag changes"""
    _, samples = gen_cases.make_stream(gen_cases.SOURCES["cw0"])
    step = (gen_cases.STEP & ~0x000F_0000) | (0 << 16)
    config = model.Config(gen_cases.CTRL, step, gen_cases.DETECT)
    assert config.alpha == 0
    block = model.DamsonModel(config)
    symbols = 420
    changes = 0
    for n in range(symbols):
        before = block.channels[0].detect
        item = block.run_symbol(0, samples[2 * n], samples[2 * n + 1])
        state = block.channels[0]
        stored_error = tuple(model.saturate(model.round_shift(v, 4), 11) for v in item.prediction_error)
        assert state.residual_power == (abs(item.residual[0]) + abs(item.residual[1])) << 8, f"Sr at symbol {n}"
        assert state.error_power == (abs(stored_error[0]) + abs(stored_error[1])) << 8, f"Sp at symbol {n}"
        if before:
            expected = 0 if 16 * state.residual_power < config.off_gain * state.error_power else 1
        else:
            expected = 1 if 16 * state.residual_power > config.on_gain * state.error_power else 0
        assert state.detect == expected, f"flag after symbol {n}"
        changes += state.detect != before
    assert changes >= 2, f"the flag changed {changes} times, so the clear test was not reached"

    block = model.DamsonModel(config)
    decisions = model.run_stream(block, 0, samples[:2 * symbols])
    reference = straight_transcription(samples, config, 4, symbols)
    for n, (item, expected) in enumerate(zip(decisions, reference)):
        assert (item.soft, item.decision, item.detect) == expected, f"ALPHA 0, symbol {n}"


def test_main_tap_outside_filter():
    """checks: MAIN_TAP 12 to 15 is accepted and leaves every FFE word at 0"""
    for main_tap in (12, 15):
        config = model.Config((gen_cases.CTRL & ~0x000F_0000) | (main_tap << 16), gen_cases.STEP, gen_cases.DETECT)
        block = model.DamsonModel(config)
        for channel in (0, 1):
            assert all(word_i == 0 and word_q == 0 for _, _, word_i, word_q in block.window_image(channel)), \
                f"MAIN_TAP {main_tap}, channel {channel}"


def test_workload_converges():
    """checks: on both workload channels the mean slicer error power falls
    from above WORKLOAD_START (first 100 symbols) to below WORKLOAD_BOUND
    (last 500 symbols)"""
    for channel, source in ((0, "workload0"), (1, "workload1")):
        _, decisions, _ = gen_cases.run_channel(source, channel)
        start = power(decisions[:100])
        end = power(decisions[-500:])
        assert start > WORKLOAD_START, f"channel {channel} starts converged ({start:.3f})"
        assert end < WORKLOAD_BOUND, f"channel {channel} error power {end:.3f}"


def test_cw_detect_and_subtraction():
    """checks: on the CW case the detect flag sets, the error power over the
    last 500 symbols is below the stated bound, and with the flag held off
    (ON_GAIN 0xFF, OFF_GAIN 0xFF) the flag never sets and the error power is
    higher than with the subtraction on"""
    _, decisions, _ = gen_cases.run_channel("cw0", 0)
    assert any(item.detect for item in decisions), "detect flag never set"
    with_subtraction = power(decisions[-500:])
    assert with_subtraction < gen_cases.CW_ERROR_BOUND, f"error power {with_subtraction:.3f}"

    held_off = model.Config(gen_cases.CTRL, gen_cases.STEP, 0x0000_FFFF)
    _, decisions_off, _ = gen_cases.run_channel("cw0", 0, config=held_off)
    assert not any(item.detect for item in decisions_off), "detect flag set with gains 0xFF"
    without_subtraction = power(decisions_off[-500:])
    assert with_subtraction < without_subtraction, (with_subtraction, without_subtraction)


def test_window_timing():
    """checks: a lane-tap window write between passes n-1 and n changes
    symbol n, a first-tap write changes symbol n+1 but not symbol n, and an
    unused slot keeps the written word"""
    _, samples = gen_cases.make_stream(gen_cases.SOURCES["workload0"])
    config = model.Config(gen_cases.CTRL, gen_cases.STEP, gen_cases.DETECT)
    count = 300
    base = model.run_stream(model.DamsonModel(config), 0, samples[:2 * count])

    def lane_write(block, channel):
        main = block.place[("ffe", block.config.main_tap)]
        word_i, word_q = block.window_read(channel, *main)
        block.window_write(channel, main[0], main[1], (word_i + 0x0100_0000) & 0xFFFF_FFFF, word_q)
        block.window_write(channel, 0, 0, 0x1234_5678, 0x9ABC_DEF0)

    def first_tap_write(block, channel):
        block.window_write(channel, model.COMBINER, 0, 0x0100_0000, 0)

    block = model.DamsonModel(config)
    lane = model.run_stream(block, 0, samples[:2 * count], events={200: lane_write})
    assert lane[199].z == base[199].z and lane[200].z != base[200].z
    assert block.window_read(0, 0, 0) == (0x1234_5678, 0x9ABC_DEF0)

    first = model.run_stream(model.DamsonModel(config), 0, samples[:2 * count], events={200: first_tap_write})
    assert first[200].z == base[200].z and first[201].z != base[201].z


def test_impulse_freeze():
    """checks: the freeze threshold lies at three decision distances either side
    (6143 and -6144 pass, 6144 and -6145 freeze); on the impulse source a
    symbol is frozen exactly when one of its last eight errors, its own
    included, was beyond the threshold; no tap word changes over a frozen
    stretch; and the option off gives the base revision's results"""
    assert not model.beyond_threshold((6143, 0)) and model.beyond_threshold((6144, 0))
    assert not model.beyond_threshold((0, -6144)) and model.beyond_threshold((0, -6145))

    _, samples = gen_cases.make_stream(gen_cases.SOURCES["impulse0"])
    config = model.Config(*gen_cases.CASE_CONFIG["impulse"])
    symbols = 600
    base = model.run_stream(model.DamsonModel(config), 0, samples[:2 * symbols])
    off = model.run_stream(model.DamsonModel(config, impulse_freeze=False), 0, samples[:2 * symbols])
    assert [item.soft for item in off] == [item.soft for item in base]
    assert not any(item.frozen for item in off)

    block = model.DamsonModel(config, impulse_freeze=True)
    images = []

    def record(done):
        return lambda model_block, channel: images.append((done, model_block.window_image(channel)))

    events = {done: record(done) for done in range(1, symbols)}
    frozen = model.run_stream(block, 0, samples[:2 * symbols], events=events)
    images = dict(images)
    beyond = [model.beyond_threshold(item.error) for item in frozen]
    assert sum(beyond) > 2, "the impulse source gives too few impulses"
    for n, item in enumerate(frozen):
        assert item.frozen == any(beyond[max(0, n - 7):n + 1]), f"symbol {n}"

    # images[k] is taken after k symbols: first taps hold over passes n to n + 7, lane taps over n + 1 to n + 8
    stretches = 0
    for n in range(1, symbols - 10):
        if all(item.frozen for item in frozen[n:n + 8]) and n + 9 in images:
            assert images[n][-2:] == images[n + 8][-2:], f"first taps moved in the freeze from symbol {n}"
            assert images[n + 1][:-2] == images[n + 9][:-2], f"lane taps moved in the freeze from symbol {n}"
            stretches += 1
    assert stretches > 0, "no frozen stretch of eight symbols"
    assert [item.soft for item in frozen] != [item.soft for item in base]


def test_generated_cases_current():
    """checks: tests/cases equals a fresh run of model/gen_cases.py"""
    result = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_cases.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = failed = 0
    for test in tests:
        try:
            test()
        except Exception as failure:
            failed += 1
            print(f"FAIL {test.__name__}: {failure!r}")
        else:
            passed += 1
            print(f"pass {test.__name__}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
