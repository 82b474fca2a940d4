#!/usr/bin/env python3
# Tracker model tests

import itertools
import math
import os
import sys
import time
import traceback

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import closed_loop as cl
import tracker_model as tm

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# Fixed-point primitives

SAT_TABLE = [((200, 8), 127), ((-200, 8), -128), ((127, 8), 127), ((-128, 8), -128),
             ((-129, 8), -128), ((1000, 10), 511), ((-1000, 10), -512), ((5, 10), 5)]

RND_TABLE = [((5, 0), 5), ((-5, 0), -5), ((3, 1), 2), ((-3, 1), -1), ((1, 1), 1),
             ((-1, 1), 0), ((-2, 1), -1), ((8192, 14), 1), ((-8192, 14), 0),
             ((-8193, 14), -1), ((24575, 14), 1), ((24576, 14), 2), ((-6000000000, 16), -91553)]


def table_holds(function, table):
    return all(function(*arguments) == expected for arguments, expected in table)


@test
def sat_hand_values():
    check(table_holds(tm.sat, SAT_TABLE), "sat table")
    array = tm.sat(np.array([300, -300, 17]), 8)
    check(list(array) == [127, -128, 17], f"sat on arrays gives {array}")

    # show that the table rejects a wrapping clamp
    check(not table_holds(lambda v, n: tm.to_signed(v, n), SAT_TABLE), "table misses wrapping")


@test
def rnd_hand_values():
    check(table_holds(tm.rnd, RND_TABLE), "rnd table")

    # show that the table rejects rounding half away from zero
    def away(value, shift):
        return int(math.copysign(math.floor(abs(value) / 2 ** shift + 0.5), value))
    check(not table_holds(away, RND_TABLE), "table misses half-away rounding")


# Error unit

@test
def error_hand_values():
    config = tm.Config(r2_cma=10000, r2_rd=(100, 300, 500))
    check(tm.error_unit(100, -50, True, config) == (15, -8), "CMA error of (100, -50)")

    # pick the lower radius on a tie
    check(tm.select_radius(200, False, config) == 100, "tie goes to rd0")
    check(tm.select_radius(201, False, config) == 300, "201 goes to rd1")
    check(tm.select_radius(10 ** 6, False, config) == 500, "large power goes to rd2")
    check(tm.select_radius(200, True, config) == 10000, "CMA radius in CMA mode")


@test
def error_saturation():
    config = tm.Config(r2_cma=0)
    check(tm.error_unit(511, 511, True, config) == (511, 511), "positive limit")
    check(tm.error_unit(-512, -512, True, config) == (-512, -512), "negative limit")
    config = tm.Config(r2_cma=(1 << 20) - 1)
    check(tm.error_unit(3, -3, True, config) == (-192, 192), "small output, large radius")
    check(tm.error_unit(300, 0, True, config) == (-512, 0), "negative saturation")

    # show that an unsaturated product would leave the 10-bit range
    raw = tm.rnd(-512 * (512 * 512 * 2), 14)
    check(not tm.fits(raw, tm.ERROR_BITS), "raw error fits, so the limit check proves nothing")


def ideal_cma_errors(level, r2_cma):
    config = tm.Config(r2_cma=r2_cma)
    errors = []
    for a, b in itertools.product((-3, -1, 1, 3), repeat=2):
        errors += tm.error_unit(4 * level * a, 4 * level * b, True, config)
    return errors


@test
def cma_error_headroom():
    errors = ideal_cma_errors(cl.LEVEL, cl.RECOMMENDED.r2_cma)
    print(f"    level {cl.LEVEL}, R2_CMA {cl.RECOMMENDED.r2_cma}: largest CMA error {max(map(abs, errors))}")
    for r2_cma in (0x10000, 0x1A666):
        clipped = sum(abs(e) >= 511 for e in ideal_cma_errors(23, r2_cma))
        print(f"    level 23, R2_CMA {r2_cma:#x}: {clipped} of 32 error components at the limit")
    check(max(map(abs, errors)) < 511, "recommended level saturates the CMA error")

    # show that the check sees saturation at the reset-value level
    check(max(map(abs, ideal_cma_errors(23, 0x1A666))) >= 511, "level 23 does not saturate")


# Gradient terms

@test
def gradient_full_scale():
    window = (np.full(9, -128), np.full(9, -128))
    g_re, g_im = tm.gradient_terms((-512, -512), (-512, -512), window, window)
    check(int(g_re[0]) == 1 << 17 and int(g_im[0]) == 0, f"full-scale term {g_re[0]}, {g_im[0]}")

    # search every corner for the largest term
    largest = 0
    corners = itertools.product((-512, 511), (-512, 511), (-128, 127), (-128, 127))
    for e_re, e_im, s_re, s_im in corners:
        largest = max(largest, abs(e_re * s_re + e_im * s_im), abs(e_im * s_re - e_re * s_im))
    check(largest == 1 << 17, f"largest term {largest}")

    # sum 16 terms of each sign
    check(tm.fits(16 * (1 << 17), tm.ACCUMULATOR_BITS), "16 positive terms")
    check(tm.fits(-16 * (1 << 17), tm.ACCUMULATOR_BITS), "16 negative terms")
    check(not tm.fits(32 * (1 << 17), tm.ACCUMULATOR_BITS), "32 terms fit, so the check proves nothing")


@test
def gradient_hand_values():
    window_x = (np.arange(9), np.arange(9) - 4)
    window_y = (np.full(9, 2), np.full(9, -3))
    g_re, g_im = tm.gradient_terms((5, -7), (-2, 3), window_x, window_y)

    # tap 4 is xx center: (5 - 7i) * conj(4 + 0i)
    check((int(g_re[4]), int(g_im[4])) == (20, -28), "xx center")

    # tap 13 is xy center: (5 - 7i) * conj(2 - 3i) = 31 + 1i
    check((int(g_re[13]), int(g_im[13])) == (31, 1), "xy center")

    # tap 18 is yx k=0: (-2 + 3i) * conj(0 - 4i) = -12 - 8i
    check((int(g_re[18]), int(g_im[18])) == (-12, -8), "yx k=0")


# Word layouts

def covers_once(lanes, taps_of_word):
    seen = []
    for word in range(tm.words_per_subcarrier(lanes)):
        seen += taps_of_word(lanes, word)
    return sorted(seen) == list(range(tm.TAPS))


@test
def master_word_layout():
    check([tm.words_per_subcarrier(n) for n in (4, 6, 9)] == [9, 6, 8], "words per subcarrier")
    for lanes in (4, 6, 9):
        check(covers_once(lanes, tm.master_word_taps), f"LANES {lanes} covers every tap once")
    check(tm.master_word_taps(4, 8) == [32, 33, 34, 35], "LANES 4 word 8")
    check(tm.master_word_taps(6, 5) == [30, 31, 32, 33, 34, 35], "LANES 6 word 5")
    check(tm.master_word_taps(9, 0) == [0, 1, 2, 3, 4], "LANES 9 word 0")
    check(tm.master_word_taps(9, 3) == [14, 15, 16, 17], "LANES 9 word 3")
    check(tm.master_word_taps(9, 4) == [18, 19, 20, 21, 22], "LANES 9 word 4")
    check(tm.master_word_taps(9, 7) == [32, 33, 34, 35], "LANES 9 word 7")

    # match lane words to master words
    for lanes in (4, 6, 9):
        for c in range(tm.TAPS // lanes):
            covered = sum((tm.master_word_taps(lanes, w) for w in tm.master_words_of_lane_word(lanes, c)), [])
            check(covered == tm.lane_word_taps(lanes, c), f"LANES {lanes} lane word {c}")

    # show that the cover check rejects a layout with a gap
    check(not covers_once(9, lambda lanes, w: tm.master_word_taps(lanes, w)[:4]), "gap not seen")


@test
def packed_fields():
    word = tm.pack_master_word([(0, 0), (-1, 5)])
    check((word >> 40) & 0xFFFFF == 0xFFFFF and (word >> 60) & 0xFFFFF == 5, "master slot 1")
    check(tm.unpack_master_word(word, 2) == [(0, 0), (-1, 5)], "master round trip")

    beat = tm.pack_tap_beat([(1, 2)] * 5 + [(-2048, 2047)])
    check((beat >> 120) & 0xFFFFFF == 0x7FF800, "beat slot 5")
    check(beat >> 144 == 0, "beat width")

    entry = tm.pack_lane_entry(-1, 1)
    check(entry == 0x7FFFFF | (1 << 23), "lane entry layout")

    window = (np.arange(9) - 4, -np.arange(9))
    data = tm.pack_observation(window, window, (-512, 511), (3, -3), 2)
    check((data >> 288) & 0x3FF == 0x200 and (data >> 298) & 0x3FF == 0x1FF, "x output fields")
    check(data >> 328 == 2, "tag field")
    wx, wy, out_x, out_y, tag = tm.unpack_observation(data)
    check(list(wx[0]) == list(window[0]) and list(wy[1]) == list(window[1]), "window round trip")
    check(out_x == (-512, 511) and out_y == (3, -3) and tag == 2, "output round trip")


@test
def jones_negation():
    entries = tm.jones_entries((100, -32768), (-32768, 5))
    check(entries[1] == (32767, 5), f"xy {entries[1]}")
    check(entries[2] == (-32768, 5), f"yx {entries[2]}")
    check(entries[3] == (100, 32767), f"yy {entries[3]}")
    data = tm.pack_jones(entries)
    check(tm.unpack_jones(data) == entries, "Jones round trip")
    check(tm.IDENTITY_JONES == [(16384, 0), (0, 0), (0, 0), (16384, 0)], "identity")


# Partition schedule

@test
def initial_taps():
    for lanes in (4, 6, 9):
        part = tm.Partition(lanes)
        beats = part.reset()
        check(len(beats) == 4 * tm.words_per_subcarrier(lanes), f"LANES {lanes} beat count")
        check([b.subcarrier for b in beats] == sorted(b.subcarrier for b in beats), "subcarrier order")
        taps = part.master_taps(2)
        for j, tap in enumerate(taps):
            expected = (tm.MASTER_ONE, 0) if j in (4, 31) else (0, 0)
            check(tap == expected, f"LANES {lanes} tap {j}")


def run_block_schedule(lanes, lengths):
    part = tm.Partition(lanes)
    part.reset()
    zero = (np.zeros(9, np.int64), np.zeros(9, np.int64))
    closes, reports = [], []
    for block_len in lengths:
        config = tm.Config(block_len=block_len)
        beats, report = part.observe(1, zero, zero, (0, 0), (0, 0), config)
        closes.append(sorted({b.word for b in beats}))
        reports.append(report is not None)
    return closes, reports


@test
def block_close_schedule():
    for lanes in (4, 6, 9):
        cycles = tm.TAPS // lanes
        for block_len in range(max(6, cycles), 17):
            closes, reports = run_block_schedule(lanes, [block_len] * (3 * block_len))
            for count, words in enumerate(closes):
                position = count % block_len
                expected = tm.master_words_of_lane_word(lanes, position) if position < cycles else []
                check(words == expected, f"LANES {lanes} N {block_len} observation {count}")
                check(reports[count] == (position == block_len - 1), f"report at {count}")

    # change the length in mid-block and see it apply at the next block
    closes, reports = run_block_schedule(6, [8] * 4 + [12] * 16)
    check([i for i, r in enumerate(reports) if r] == [7, 19], f"reports {reports}")


@test
def updater_hand_values():
    part = tm.Partition(6)
    part.reset()
    config = tm.Config(mu_shift=4, reg_shift=2)
    gradient = {j: (0, 0) for j in range(6)}
    gradient[4] = (1000, -1000)
    beat = part.update_word(0, 0, gradient, config)

    # m1 = 262144 - 63, pull 16 back, tap rnd_8(262097) = 1024
    check(part.master_taps(0)[4] == (262097, 47), f"master {part.master_taps(0)[4]}")
    check(beat.taps[4] == (1024, 0), f"tap {beat.taps[4]}")
    check(beat.word == 0 and len(beat.taps) == 6, "beat word")

    # saturate the master at 20 bits
    gradient[2] = (-(1 << 21), 1 << 21)
    part.update_word(0, 0, gradient, tm.Config(mu_shift=0, reg_shift=0))
    check(part.master_taps(0)[2] == (524287, -524288), f"master saturation {part.master_taps(0)[2]}")
    check(tm.Partition.output_tap((524287, -524288)) == (2047, -2048), "tap saturation")


@test
def stokes_hand_values():
    check(tm.stokes((3, 4), (1, 2)) == (20, 22, -4), "S1 S2 S3")
    check(tm.stokes_products((300, 0), (0, 200)) == (0, -91553, 0), "products")


# Collector

def report(p12, p13=0, power=0):
    return tm.StokesReport(0, p12, p13, 0, power)


@test
def collector_rounds():
    collector = tm.Collector()
    enable = 0x000F

    # replace a repeated report before the close
    check(collector.clock([(0, report(1)), (1, report(2))], enable) is None, "cycle 0")
    check(collector.clock([(0, report(10)), (2, report(3))], enable) is None, "cycle 1")
    check(collector.clock([(3, report(4)), (5, report(100))], enable) is None, "closing cycle")

    # report in the registering cycle belongs to the next round
    registered = collector.clock([(1, report(20))], enable)
    check(registered is not None and registered.sum12 == 10 + 2 + 3 + 4, f"round {registered}")
    check(registered.p12 == [19, 0, 0, 0] and registered.enabled == 4, "partial sums")
    check(collector.reported[1] and not collector.reported[0], "flags after the close")
    check(collector.clock([(0, report(1)), (2, report(1)), (3, report(1))], enable) is None, "close")
    registered = collector.clock([], enable)
    check(registered.sum12 == 23, f"second round {registered.sum12}")

    # never close a round with nothing enabled
    empty = tm.Collector()
    check(all(empty.clock([], 0) is None for _ in range(3)), "empty enable")


# Rotation tracker

@test
def tracker_hand_values():
    check([tm.average_factor(n) for n in (1, 3, 7, 16)] == [65536, 21845, 9362, 4096], "q(n)")
    check(tm.average_factor(1) < 1 << 17, "q(1) fits 17 bits")
    tracker = tm.RotationTracker()
    entries = tracker.update(1 << 20, -(1 << 20), 1, 10)
    check(tracker.delta == (1024, 1024), f"delta {tracker.delta}")
    check(tracker.a == (16320, 0) and tracker.b == (1020, 1020), f"a {tracker.a} b {tracker.b}")
    check(entries[1] == (-1020, 1020) and entries[3] == (16320, 0), "entries")

    # saturate delta
    tracker = tm.RotationTracker()
    tracker.update(1 << 34, -(1 << 34), 1, 0)
    check(tracker.delta == (32767, 32767), f"delta saturation {tracker.delta}")


@test
def tracker_norm():
    rng = np.random.default_rng(7)
    tracker = tm.RotationTracker()
    worst = 0.0
    for _ in range(2000):
        sums = rng.integers(-(1 << 22), 1 << 22, 2)
        tracker.update(int(sums[0]), int(sums[1]), 16, 8)
        norm = (tracker.a[0] ** 2 + tracker.a[1] ** 2 + tracker.b[0] ** 2 + tracker.b[1] ** 2) / 2 ** 28
        worst = max(worst, abs(norm - 1))
    print(f"    largest norm error over 2000 rounds {worst:.2e}")
    check(worst < 2e-3, f"norm error {worst}")


# R1: error sign

@test
def r1_one_tap_converges():
    for lanes in (4, 6, 9):
        for start in (1.2, 0.8):
            taps = cl.one_tap(start, lanes=lanes)
            print(f"    LANES {lanes} from {start}: xx {taps[0]:.4f} yy {taps[1]:.4f} after 60 blocks")
            for tap in taps:
                check(abs(tap - 1) < 0.25 * abs(start - 1), f"LANES {lanes} from {start}: {taps}")


@test
def r1_one_tap_wrong_sign_diverges():
    for start in (1.2, 0.8):
        taps = cl.one_tap(start, error_sign=-1)
        print(f"    opposite sign from {start}: xx {taps[0]:.4f} yy {taps[1]:.4f}")
        for tap in taps:
            check(abs(tap - 1) > abs(start - 1), f"opposite sign converged from {start}: {taps}")


def phase_figures(history, cma_blocks):
    cma_first = history[0]["error_power"]
    cma_last = cl.mean_of(history, "error_power", cma_blocks - 10, cma_blocks)
    rd_first = history[cma_blocks]["error_power"]
    rd_last = cl.mean_of(history, "error_power", len(history) - 10, len(history))
    return cma_first, cma_last, rd_first, rd_last


@test
def r1_butterfly_converges():
    loop = cl.butterfly()
    history = loop.history
    cma_first, cma_last, rd_first, rd_last = phase_figures(history, 80)
    snr = [history[i]["snr"] for i in (0, 79, 80, 159)]
    print(f"    CMA error power {cma_first:.0f} -> {cma_last:.0f} (factor {cma_first / cma_last:.2f}), "
          f"snr {snr[0]:.1f} -> {snr[1]:.1f} dB")
    print(f"    RD error power {rd_first:.0f} -> {rd_last:.0f} (factor {rd_first / rd_last:.2f}), "
          f"snr {snr[2]:.1f} -> {snr[3]:.1f} dB")
    check(cma_first / cma_last > 1.3, "CMA error power factor")
    check(rd_first / rd_last > 5, "RD error power factor")
    check(snr[1] - snr[0] > 3 and snr[3] > 30, "output SNR")


@test
def r1_butterfly_wrong_sign_diverges():
    loop = cl.butterfly(error_sign=-1, cma_blocks=40, rd_blocks=40)
    history = loop.history
    cma_first, cma_last, rd_first, rd_last = phase_figures(history, 40)
    print(f"    opposite sign: error power {cma_first:.0f} -> {rd_last:.0f}, "
          f"snr {history[0]['snr']:.1f} -> {history[-1]['snr']:.1f} dB")
    check(rd_last > cma_first and history[-1]["snr"] < history[0]["snr"], "opposite sign converged")


# R2: rotation

def rotated_outputs(axis, degrees, count=20000, seed=11):
    rng = np.random.default_rng(seed)
    levels = np.array([-3, -1, 1, 3]) * 4 * cl.LEVEL
    symbols = levels[rng.integers(0, 4, (2, count))] + 1j * levels[rng.integers(0, 4, (2, count))]
    outputs = np.round(cl.rotation(axis, degrees) @ symbols)
    x = (outputs[0].real.astype(np.int64), outputs[0].imag.astype(np.int64))
    y = (outputs[1].real.astype(np.int64), outputs[1].imag.astype(np.int64))
    return x, y


@test
def r2_first_order_means_are_blind():
    for axis, product in (("S3", 0), ("S2", 1)):
        x, y = rotated_outputs(axis, 10.0)
        for index, component in enumerate(tm.stokes(x, y)):
            ratio = abs(component.mean()) / np.sqrt(np.mean(component.astype(float) ** 2))
            check(ratio < 0.03, f"{axis}: mean of S{index + 1} is {ratio:.3f} of its rms")
        values = {}
        for degrees in (-10.0, 0.0, 10.0):
            x, y = rotated_outputs(axis, degrees)
            p = np.array(tm.stokes_products(x, y)[product], dtype=float)
            values[degrees] = (p.mean(), p.std() / math.sqrt(p.size))
        print(f"    {axis}: mean p1{product + 2} at -10, 0, +10 deg "
              + ", ".join(f"{values[d][0]:.0f}" for d in (-10.0, 0.0, 10.0))
              + f" (standard error {values[10.0][1]:.0f})")
        check(abs(values[10.0][0]) > 10 * values[10.0][1], "second-order product sees the rotation")
        check(values[10.0][0] * values[-10.0][0] < 0, "product changes sign with the rotation")


def rotation_figures(axis, loop):
    residual = [entry["residual"] for entry in loop.history]
    first = cl.first_below(residual, 1.0)
    settled = float(np.mean(residual[60:]))
    print(f"    {axis}: residual below 1 deg at round {first}, mean of rounds 60-79 {settled:.2f} deg, "
          f"max {max(residual[60:]):.2f} deg, Jones estimate {loop.history[-1]['jones']:.2f} deg")
    return first, settled


@test
def r2_rotation_about_s2():
    first, settled = rotation_figures("S2", cl.rotation_case("S2", blocks=80))
    check(first is not None and first <= 50 and settled < 0.5, "S2 rotation not removed")


@test
def r2_rotation_about_s3():
    first, settled = rotation_figures("S3", cl.rotation_case("S3", blocks=80))
    check(first is not None and first <= 50 and settled < 0.5, "S3 rotation not removed")


@test
def r2_without_tracking_rotation_stays():
    for axis in ("S2", "S3"):
        loop = cl.rotation_case(axis, blocks=30, track_en=0)
        residual = loop.history[-1]["residual"]
        print(f"    {axis} with track_en clear: residual {residual:.2f} deg after 30 rounds")
        check(residual > 8, f"{axis} removed without tracking")


@test
def r2_wrong_sign_diverges():
    for axis in ("S2", "S3"):
        loop = cl.rotation_case(axis, blocks=30, tracker_sign=-1)
        residual = loop.history[-1]["residual"]
        print(f"    {axis} with the opposite tracker sign: residual {residual:.2f} deg after 30 rounds")
        check(residual > 20, f"{axis} converged with the opposite sign")


# Register reset values

@test
def reset_values_converge():
    loop = cl.reset_values_case()
    gain = abs(loop.center_matrix(0)[0, 0])
    snr = cl.mean_of(loop.history, "snr", 150, 160)
    print(f"    reset-value radii at level 16: center gain {gain:.3f}, "
          f"snr of blocks 150-159 {snr:.1f} dB")
    check(snr > 30, "radius-directed mode locks at the wrong gain after CMA with the reset values")


@test
def mismatched_cma_radius_fails():
    loop = cl.reset_values_case(r2_cma=cl.MISMATCHED_CMA)
    gain = abs(loop.center_matrix(0)[0, 0])
    snr = cl.mean_of(loop.history, "snr", 150, 160)
    print(f"    R2_CMA {cl.MISMATCHED_CMA:#x} with the other reset values: center gain {gain:.3f}, "
          f"snr of blocks 150-159 {snr:.1f} dB")

    # show that the convergence check rejects a radius out of ratio
    check(snr < 30, "a CMA radius out of ratio with the 16QAM radii still converged")


def main():
    passed = failed = 0
    start = time.time()
    for function in TESTS:
        begin = time.time()
        print(f"{function.__name__} ...", flush=True)
        try:
            function()
        except Exception as error:
            failed += 1
            detail = "".join(traceback.format_exception_only(type(error), error)).strip()
            print(f"FAIL {function.__name__} ({time.time() - begin:.1f} s): {detail}", flush=True)
        else:
            passed += 1
            print(f"PASS {function.__name__} ({time.time() - begin:.1f} s)", flush=True)
    print(f"total {time.time() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
