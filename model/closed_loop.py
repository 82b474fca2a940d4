#!/usr/bin/env python3
# Tracker closed-loop simulation

import math
import os
import sys
import time
from dataclasses import dataclass, replace

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tracker_model as tm

# Recommended settings for a window level of 16 (16QAM levels 16 and 48)
LEVEL = 16
RECOMMENDED = tm.Config(
    block_len=16,
    acq_len=1024,
    mu_shift=6,
    reg_shift=2,
    r2_cma=54067,
    r2_rd=(8192, 40960, 73728),
    track_shift=10,
    track_en=1,
    sc_enable=0xFFFF,
)


@dataclass
class Channel:
    subcarriers: int = 16
    level: int = LEVEL
    axis: str = "S3"
    degrees: float = 0.0
    mixing: float = 0.0
    isi: float = 0.0
    noise: float = 0.0
    seed: int = 1


def rotation(axis, degrees):
    """Return the Jones matrix of a Stokes-space rotation about S2 or S3."""
    half = math.radians(degrees) / 2
    c, s = math.cos(half), math.sin(half)
    if axis == "S3":
        return np.array([[c, -s], [s, c]], complex)
    if axis == "S2":
        return np.array([[c, -1j * s], [-1j * s, c]], complex)
    raise ValueError(axis)


def s1_axis_angle(matrix):
    """Return the angle in degrees by which a 2x2 matrix moves the S1 axis.

    A rotation about S1 is a relative phase and is ignored, because neither
    the error unit nor the Stokes products can see it.
    """
    angles = []
    for column, own in ((0, 0), (1, 1)):
        vector = matrix[:, column]
        power = np.sum(np.abs(vector) ** 2)
        s1 = (abs(vector[own]) ** 2 - abs(vector[1 - own]) ** 2) / power
        angles.append(math.degrees(math.acos(max(-1.0, min(1.0, s1)))))
    return 0.5 * (angles[0] + angles[1])


def jones_matrix(entries):
    xx, xy, yx, yy = [complex(re, im) / tm.JONES_ONE for re, im in entries]
    return np.array([[xx, xy], [yx, yy]])


class ClosedLoop:
    def __init__(self, channel, config, lanes=6, error_sign=1, tracker_sign=1,
                 initial_center=None):
        self.channel = channel
        self.config = config
        self.rng = np.random.default_rng(channel.seed)
        self.top = tm.Top(lanes, error_sign, tracker_sign)
        self.active = list(range(channel.subcarriers))
        self.taps = np.zeros((tm.SUBCARRIERS, 2, tm.TAPS), np.int64)
        self.time = 0
        self.history = []

        # load the initial taps
        for partition, beats in enumerate(self.top.reset()):
            for beat in beats:
                self.apply_beat(partition, beat)
        if initial_center is not None:
            value = int(round(initial_center * tm.MASTER_ONE))
            for sc in self.active:
                part = self.top.partitions[sc // 4]
                for j in (tm.CENTER, 3 * tm.POSITIONS + tm.CENTER):
                    part.set_master_tap(sc % 4, j, (value, 0))
                    self.taps[sc, 0, j] = tm.sat(tm.rnd(value, 8), tm.TAP_BITS)
                    self.taps[sc, 1, j] = 0

        # draw the channel of every subcarrier
        self.common = rotation(channel.axis, channel.degrees)
        self.mixing = []
        for _ in range(tm.SUBCARRIERS):
            taps = np.zeros((3, 2, 2), complex)
            taps[1] = np.eye(2)
            taps[1] += channel.mixing * self.complex_normal((2, 2))
            taps[0] += channel.isi * self.complex_normal((2, 2))
            taps[2] += channel.isi * self.complex_normal((2, 2))
            self.mixing.append(taps)
        self.symbols = None
        self.received = None

    def complex_normal(self, shape):
        return (self.rng.standard_normal(shape) + 1j * self.rng.standard_normal(shape)) / math.sqrt(2)

    def apply_beat(self, partition, beat):
        sc = 4 * partition + beat.subcarrier
        lanes = self.top.partitions[partition].lanes
        for j, tap in zip(tm.master_word_taps(lanes, beat.word), beat.taps):
            self.taps[sc, 0, j], self.taps[sc, 1, j] = tap

    def draw(self, length):
        """Draw symbols and the quantized received samples for length observations."""
        levels = np.array([-3, -1, 1, 3])
        total = length + tm.POSITIONS - 1
        count = tm.SUBCARRIERS
        shape = (count, 2, total)
        symbols = (levels[self.rng.integers(0, 4, shape)]
                   + 1j * levels[self.rng.integers(0, 4, shape)]) * self.channel.level
        received = np.zeros(shape, complex)
        for sc in range(count):
            taps = self.mixing[sc]
            mixed = taps[1] @ symbols[sc]
            mixed[:, 1:] += taps[0] @ symbols[sc][:, :-1]
            mixed[:, :-1] += taps[2] @ symbols[sc][:, 1:]
            received[sc] = self.common @ mixed
        received += self.channel.noise * self.complex_normal(shape) * math.sqrt(2)
        quantized_re = tm.sat(np.round(received.real).astype(np.int64), tm.SAMPLE_BITS)
        quantized_im = tm.sat(np.round(received.imag).astype(np.int64), tm.SAMPLE_BITS)
        self.symbols = symbols
        self.received = (quantized_re, quantized_im)

    def equalize(self, sc, window_x, window_y):
        taps_re = self.taps[sc, 0].reshape(tm.FILTERS, tm.POSITIONS)
        taps_im = self.taps[sc, 1].reshape(tm.FILTERS, tm.POSITIONS)
        outputs = []
        for first, second in ((0, 1), (2, 3)):
            re = (taps_re[first] @ window_x[0] - taps_im[first] @ window_x[1]
                  + taps_re[second] @ window_y[0] - taps_im[second] @ window_y[1])
            im = (taps_re[first] @ window_x[1] + taps_im[first] @ window_x[0]
                  + taps_re[second] @ window_y[1] + taps_im[second] @ window_y[0])
            outputs.append((tm.sat(tm.rnd(int(re), 8), tm.OUTPUT_BITS),
                            tm.sat(tm.rnd(int(im), 8), tm.OUTPUT_BITS)))
        return outputs

    def center_matrix(self, sc):
        taps = self.taps[sc, 0] + 1j * self.taps[sc, 1]
        center = [taps[f * tm.POSITIONS + tm.CENTER] for f in range(tm.FILTERS)]
        return np.array([[center[0], center[1]], [center[2], center[3]]]) / tm.TAP_ONE

    def residual_angle(self):
        """Mean S1-axis angle of center taps times the common rotation, over the active subcarriers."""
        return float(np.mean([s1_axis_angle(self.center_matrix(sc) @ self.common)
                              for sc in self.active]))

    def jones_angle(self):
        return s1_axis_angle(jones_matrix(self.top.tracker.entries()) @ self.common)

    def run(self, blocks, config=None):
        """Run whole blocks of every active subcarrier and append one record per block."""
        if config is not None:
            self.config = config
        length = blocks * self.config.block_len
        self.draw(length)
        re, im = self.received
        outputs_log = np.zeros((tm.SUBCARRIERS, 2, length), complex)
        block_power = []
        for n in range(length):
            reports = [[] for _ in range(tm.PARTITIONS)]
            for sc in self.active:
                window_x = (re[sc, 0, n:n + tm.POSITIONS], im[sc, 0, n:n + tm.POSITIONS])
                window_y = (re[sc, 1, n:n + tm.POSITIONS], im[sc, 1, n:n + tm.POSITIONS])
                out_x, out_y = self.equalize(sc, window_x, window_y)
                outputs_log[sc, 0, n] = complex(*out_x)
                outputs_log[sc, 1, n] = complex(*out_y)
                partition = self.top.partitions[sc // 4]
                beats, report = partition.observe(sc % 4, window_x, window_y, out_x, out_y,
                                                  self.config)
                for beat in beats:
                    self.apply_beat(sc // 4, beat)
                if report is not None:
                    reports[sc // 4].append(report)
                    block_power.append(report.error_power / self.config.block_len)

            # feed the collector one report per partition and cycle
            while any(reports):
                self.top.clock([(p, reports[p].pop(0)) for p in range(tm.PARTITIONS)
                                if reports[p]], self.config)
            self.top.clock([], self.config)

            if (n + 1) % self.config.block_len == 0:
                self.history.append({
                    "time": self.time + n + 1,
                    "error_power": float(np.mean(block_power)),
                    "residual": self.residual_angle(),
                    "jones": self.jones_angle(),
                    "snr": self.output_snr(outputs_log, n + 1 - self.config.block_len, n + 1),
                })
                block_power = []
        self.time += length
        self.outputs = outputs_log
        return self.history

    def output_snr(self, outputs, start, stop):
        """Return the output SNR in dB after a least-squares 2x2 fit to the sent symbols.

        The fit removes any remaining common rotation and gain, so the figure
        shows the equalizer's own convergence.
        """
        ratios = []
        for sc in self.active:
            sent = self.symbols[sc][:, start + 4:stop + 4] * 4
            got = outputs[sc][:, start:stop]
            fit, *_ = np.linalg.lstsq(got.T, sent.T, rcond=None)
            error = got.T @ fit - sent.T
            ratios.append(np.mean(np.abs(sent) ** 2) / max(np.mean(np.abs(error) ** 2), 1e-9))
        return 10 * math.log10(np.mean(ratios))


def mean_of(history, key, first, last):
    return float(np.mean([entry[key] for entry in history[first:last]]))


# Demonstrations

def one_tap(start, error_sign=1, blocks=60, lanes=6):
    """Return the xx and yy center taps after blocks, starting from start times 1.0."""
    config = replace(RECOMMENDED, reg_shift=0, track_en=0, acq_len=65535, sc_enable=0x1)
    loop = ClosedLoop(Channel(subcarriers=1, noise=0.5), config, lanes=lanes,
                      error_sign=error_sign, initial_center=start)
    loop.run(blocks)
    taps = loop.top.partitions[0].master_taps(0)
    return (taps[tm.CENTER][0] / tm.MASTER_ONE,
            taps[3 * tm.POSITIONS + tm.CENTER][0] / tm.MASTER_ONE)


def butterfly(error_sign=1, cma_blocks=80, rd_blocks=80, config=None, subcarriers=4):
    config = replace(config or replace(RECOMMENDED, reg_shift=0, track_en=0),
                     acq_len=cma_blocks * RECOMMENDED.block_len,
                     sc_enable=(1 << subcarriers) - 1)
    channel = Channel(subcarriers=subcarriers, mixing=0.15, isi=0.08, noise=0.5, seed=3)
    loop = ClosedLoop(channel, config, error_sign=error_sign)
    loop.run(cma_blocks + rd_blocks)
    return loop


def rotation_case(axis, degrees=10.0, blocks=60, track_en=1, tracker_sign=1, config=None):
    config = replace(config or RECOMMENDED, track_en=track_en, acq_len=0)
    channel = Channel(subcarriers=16, axis=axis, degrees=degrees, noise=0.5, seed=5)
    loop = ClosedLoop(channel, config, tracker_sign=tracker_sign)
    loop.run(blocks)
    return loop


# CMA radius in the ratio of an older reset value, 0.61 of the right one
MISMATCHED_CMA = 0x0D333 * 0x10000 // 0x1A666


def reset_values_case(blocks=160, r2_cma=tm.Config.r2_cma):
    """Run one subcarrier with the register reset values at the level they imply (16)."""
    config = replace(tm.Config(), reg_shift=0, mu_shift=6, sc_enable=0x1, r2_cma=r2_cma)
    channel = Channel(subcarriers=1, level=16, noise=0.5, seed=3)
    loop = ClosedLoop(channel, config)
    loop.run(blocks)
    return loop


def pull_case(reg_shift, track_shift, blocks=160):
    """Run the mixing channel with a 10-degree S2 rotation, tracking on, CMA then RD."""
    config = replace(RECOMMENDED, reg_shift=reg_shift, track_shift=track_shift,
                     acq_len=blocks // 2 * RECOMMENDED.block_len)
    channel = Channel(subcarriers=16, mixing=0.15, isi=0.08, noise=0.5, seed=3,
                      axis="S2", degrees=10.0)
    loop = ClosedLoop(channel, config)
    loop.run(blocks)
    return loop


def first_below(values, limit):
    return next((index for index, value in enumerate(values) if value < limit), None)


def main():
    start = time.time()

    # run the one-tap cases
    for begin in (1.2, 0.8):
        xx, yy = one_tap(begin)
        print(f"one tap from {begin}: xx {xx:.4f} yy {yy:.4f} after 60 blocks")

    # run the butterfly equalizer
    loop = butterfly()
    history = loop.history
    for index in (0, 10, 40, 79, 80, 90, 120, 159):
        entry = history[index]
        mode = "cma" if index < 80 else "rd "
        print(f"butterfly {mode} block {index:3d} error power {entry['error_power']:9.1f} "
              f"snr {entry['snr']:5.1f} dB")

    # run the rotation cases
    for axis in ("S2", "S3"):
        loop = rotation_case(axis, blocks=80)
        residual = [entry["residual"] for entry in loop.history]
        print(f"rotation about {axis}: below 1 deg at round {first_below(residual, 1.0)}, "
              f"mean of rounds 60-79 {np.mean(residual[60:]):.2f} deg, "
              f"max {np.max(residual[60:]):.2f} deg")

    # trade the pull against the per-subcarrier mixing
    for reg_shift, track_shift in ((0, 10), (2, 10), (6, 12)):
        loop = pull_case(reg_shift, track_shift)
        snr = mean_of(loop.history, "snr", 150, 160)
        print(f"mixing channel, reg_shift {reg_shift} track_shift {track_shift}: "
              f"snr of blocks 150-159 {snr:.1f} dB")

    # run the register reset values
    for r2_cma in (tm.Config.r2_cma, MISMATCHED_CMA):
        loop = reset_values_case(r2_cma=r2_cma)
        gain = abs(loop.center_matrix(0)[0, 0])
        snr = mean_of(loop.history, "snr", 150, 160)
        print(f"reset values with R2_CMA {r2_cma:#x}: center gain {gain:.3f}, "
              f"snr of blocks 150-159 {snr:.1f} dB")
    print(f"run time {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
