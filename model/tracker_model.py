# Polarization tracker reference model

from dataclasses import dataclass, field

import numpy as np

POSITIONS = 9
CENTER = 4
FILTERS = 4
TAPS = FILTERS * POSITIONS
LOCAL_SUBCARRIERS = 4
PARTITIONS = 4
SUBCARRIERS = LOCAL_SUBCARRIERS * PARTITIONS

SAMPLE_BITS = 8
OUTPUT_BITS = 10
ERROR_BITS = 10
ACCUMULATOR_BITS = 23
MASTER_BITS = 20
TAP_BITS = 12
JONES_BITS = 16
STOKES_BITS = 32
ROUND_SUM_BITS = 36

JONES_ONE = 1 << 14
MASTER_ONE = 1 << 18
TAP_ONE = 1 << 10
ACQ_COUNT_MAX = (1 << 16) - 1


# Fixed-point primitives

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def fits(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if isinstance(value, np.ndarray):
        return bool(np.all((value >= low) & (value <= high)))
    return low <= value <= high


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def to_signed(field_value, bits):
    field_value &= (1 << bits) - 1
    if field_value >> (bits - 1):
        return field_value - (1 << bits)
    return field_value


def pack_complex(re, im, bits):
    return to_unsigned(re, bits) | (to_unsigned(im, bits) << bits)


def unpack_complex(value, bits):
    return to_signed(value, bits), to_signed(value >> bits, bits)


# Configuration

@dataclass
class Config:
    block_len: int = 16
    acq_len: int = 1024
    mu_shift: int = 8
    reg_shift: int = 4
    r2_cma: int = 0x0D333
    r2_rd: tuple = (0x02000, 0x0A000, 0x12000)
    track_shift: int = 10
    track_en: int = 0
    sc_enable: int = 0xFFFF


# Error unit

def select_radius(power, cma, config):
    if cma:
        return config.r2_cma
    best = config.r2_rd[0]
    for radius in config.r2_rd[1:]:
        if abs(power - radius) < abs(power - best):
            best = radius
    return best


def error_unit(out_re, out_im, cma, config, sign=1):
    """Return the 10-bit error and the power of one equalizer output.

    sign is 1 for the specified arithmetic. The closed-loop tests pass -1
    to show that the opposite sign does not converge.
    """
    power = out_re * out_re + out_im * out_im
    difference = power - select_radius(power, cma, config)
    e_re = sat(rnd(sign * out_re * difference, 14), ERROR_BITS)
    e_im = sat(rnd(sign * out_im * difference, 14), ERROR_BITS)
    return e_re, e_im


# Gradient terms

def gradient_terms(error_x, error_y, window_x, window_y):
    """Return the 36 gradient terms (re, im arrays indexed by tap j)."""
    err_re = np.array([error_x[0], error_x[0], error_y[0], error_y[0]], dtype=np.int64)
    err_im = np.array([error_x[1], error_x[1], error_y[1], error_y[1]], dtype=np.int64)
    s_re = np.stack([window_x[0], window_y[0], window_x[0], window_y[0]]).astype(np.int64)
    s_im = np.stack([window_x[1], window_y[1], window_x[1], window_y[1]]).astype(np.int64)
    g_re = err_re[:, None] * s_re + err_im[:, None] * s_im
    g_im = err_im[:, None] * s_re - err_re[:, None] * s_im
    return g_re.reshape(TAPS), g_im.reshape(TAPS)


# Lane words and master words

def words_per_subcarrier(lanes):
    return {4: 9, 6: 6, 9: 8}[lanes]


def lane_word_taps(lanes, c):
    return list(range(lanes * c, lanes * c + lanes))


def master_word_taps(lanes, word):
    if lanes in (4, 6):
        return list(range(lanes * word, lanes * word + lanes))
    base = POSITIONS * (word // 2)
    if word % 2 == 0:
        return list(range(base, base + 5))
    return list(range(base + 5, base + 9))


def master_words_of_lane_word(lanes, c):
    if lanes == 9:
        return [2 * c, 2 * c + 1]
    return [c]


def master_address(subcarrier, word):
    return (subcarrier << 4) | word


def pack_master_word(taps):
    word = 0
    for slot, (re, im) in enumerate(taps):
        word |= to_unsigned(re, MASTER_BITS) << (40 * slot)
        word |= to_unsigned(im, MASTER_BITS) << (40 * slot + 20)
    return word


def unpack_master_word(word, count):
    return [(to_signed(word >> (40 * slot), MASTER_BITS),
             to_signed(word >> (40 * slot + 20), MASTER_BITS)) for slot in range(count)]


def pack_tap_beat(taps):
    beat = 0
    for slot, (re, im) in enumerate(taps):
        beat |= pack_complex(re, im, TAP_BITS) << (24 * slot)
    return beat


def unpack_tap_beat(beat):
    return [unpack_complex(beat >> (24 * slot), TAP_BITS) for slot in range(6)]


def pack_lane_entry(re, im):
    return to_unsigned(re, ACCUMULATOR_BITS) | (to_unsigned(im, ACCUMULATOR_BITS) << 23)


def pack_jones(entries):
    data = 0
    for index, (re, im) in enumerate(entries):
        data |= pack_complex(re, im, JONES_BITS) << (32 * index)
    return data


def unpack_jones(data):
    return [unpack_complex(data >> (32 * index), JONES_BITS) for index in range(4)]


def pack_stokes(p12, p13, p23):
    return (to_unsigned(p12, 32) | (to_unsigned(p13, 32) << 32)
            | (to_unsigned(p23, 32) << 64))


def pack_observation(window_x, window_y, out_x, out_y, subcarrier):
    data = 0
    for k in range(POSITIONS):
        data |= pack_complex(window_x[0][k], window_x[1][k], SAMPLE_BITS) << (16 * k)
        data |= pack_complex(window_y[0][k], window_y[1][k], SAMPLE_BITS) << (144 + 16 * k)
    data |= pack_complex(out_x[0], out_x[1], OUTPUT_BITS) << 288
    data |= pack_complex(out_y[0], out_y[1], OUTPUT_BITS) << 308
    data |= subcarrier << 328
    return data


def unpack_observation(data):
    window_x = (np.zeros(POSITIONS, np.int64), np.zeros(POSITIONS, np.int64))
    window_y = (np.zeros(POSITIONS, np.int64), np.zeros(POSITIONS, np.int64))
    for k in range(POSITIONS):
        window_x[0][k], window_x[1][k] = unpack_complex(data >> (16 * k), SAMPLE_BITS)
        window_y[0][k], window_y[1][k] = unpack_complex(data >> (144 + 16 * k), SAMPLE_BITS)
    out_x = unpack_complex(data >> 288, OUTPUT_BITS)
    out_y = unpack_complex(data >> 308, OUTPUT_BITS)
    return window_x, window_y, out_x, out_y, (data >> 328) & 3


# Jones entries

def jones_entries(a, b):
    """Return the broadcast entries xx, xy, yx, yy for J = [[a, -b*], [b, a*]]."""
    return [
        a,
        (sat(-b[0], JONES_BITS), b[1]),
        b,
        (a[0], sat(-a[1], JONES_BITS)),
    ]


IDENTITY_JONES = jones_entries((JONES_ONE, 0), (0, 0))


# Stokes products

def stokes(out_x, out_y):
    s1 = out_x[0] ** 2 + out_x[1] ** 2 - out_y[0] ** 2 - out_y[1] ** 2
    s2 = 2 * (out_x[0] * out_y[0] + out_x[1] * out_y[1])
    s3 = 2 * (out_x[1] * out_y[0] - out_x[0] * out_y[1])
    return s1, s2, s3


def stokes_products(out_x, out_y):
    s1, s2, s3 = stokes(out_x, out_y)
    return rnd(s1 * s2, 16), rnd(s1 * s3, 16), rnd(s2 * s3, 16)


@dataclass
class TapBeat:
    subcarrier: int
    word: int
    taps: list

    def data(self):
        return pack_tap_beat(self.taps)


@dataclass
class StokesReport:
    subcarrier: int
    p12: int
    p13: int
    p23: int
    error_power: int

    def data(self):
        return pack_stokes(self.p12, self.p13, self.p23)


# Partition

class Partition:
    def __init__(self, lanes=6, error_sign=1):
        if lanes not in (4, 6, 9):
            raise ValueError("LANES must be 4, 6 or 9")
        self.lanes = lanes
        self.cycles = TAPS // lanes
        self.words = words_per_subcarrier(lanes)
        self.error_sign = error_sign
        self.reset()

    def reset(self):
        """Clear the state and return the initial tap beats."""
        self.acc_re = np.zeros((LOCAL_SUBCARRIERS, TAPS), np.int64)
        self.acc_im = np.zeros((LOCAL_SUBCARRIERS, TAPS), np.int64)
        self.block_count = [0] * LOCAL_SUBCARRIERS
        self.block_len = [0] * LOCAL_SUBCARRIERS
        self.acq_count = [0] * LOCAL_SUBCARRIERS
        self.stokes_sums = [[0, 0, 0, 0] for _ in range(LOCAL_SUBCARRIERS)]
        self.jones = list(IDENTITY_JONES)
        self.memory = [0] * 64

        # write identity center taps
        beats = []
        for subcarrier in range(LOCAL_SUBCARRIERS):
            for word in range(self.words):
                taps = []
                for j in master_word_taps(self.lanes, word):
                    f, k = divmod(j, POSITIONS)
                    one = MASTER_ONE if k == CENTER and f in (0, 3) else 0
                    taps.append((one, 0))
                self.memory[master_address(subcarrier, word)] = pack_master_word(taps)
                beats.append(TapBeat(subcarrier, word, [self.output_tap(m) for m in taps]))
        return beats

    def load_jones(self, entries):
        self.jones = [tuple(entry) for entry in entries]

    @staticmethod
    def output_tap(master):
        return (sat(rnd(master[0], 8), TAP_BITS), sat(rnd(master[1], 8), TAP_BITS))

    def master_taps(self, subcarrier):
        """Return the 36 master taps of one subcarrier as (re, im) pairs."""
        taps = [None] * TAPS
        for word in range(self.words):
            indices = master_word_taps(self.lanes, word)
            values = unpack_master_word(self.memory[master_address(subcarrier, word)], len(indices))
            for j, value in zip(indices, values):
                taps[j] = value
        return taps

    def set_master_tap(self, subcarrier, j, value):
        for word in range(self.words):
            indices = master_word_taps(self.lanes, word)
            if j in indices:
                address = master_address(subcarrier, word)
                values = unpack_master_word(self.memory[address], len(indices))
                values[indices.index(j)] = value
                self.memory[address] = pack_master_word(values)
                return

    def lane_entry(self, lane, subcarrier, c):
        j = self.lanes * c + lane
        return pack_lane_entry(int(self.acc_re[subcarrier, j]), int(self.acc_im[subcarrier, j]))

    def update_word(self, subcarrier, word, gradient, config):
        address = master_address(subcarrier, word)
        indices = master_word_taps(self.lanes, word)
        values = unpack_master_word(self.memory[address], len(indices))
        new_values = []
        for j, (m_re, m_im) in zip(indices, values):
            g_re, g_im = gradient[j]
            m1 = (sat(m_re - rnd(g_re, config.mu_shift), MASTER_BITS),
                  sat(m_im - rnd(g_im, config.mu_shift), MASTER_BITS))
            f, k = divmod(j, POSITIONS)
            r = config.reg_shift
            if k == CENTER and r > 0:
                target = (self.jones[f][0] << 4, self.jones[f][1] << 4)
                m2 = (sat(m1[0] + rnd(target[0] - m1[0], r), MASTER_BITS),
                      sat(m1[1] + rnd(target[1] - m1[1], r), MASTER_BITS))
            else:
                m2 = m1
            new_values.append(m2)
        self.memory[address] = pack_master_word(new_values)
        return TapBeat(subcarrier, word, [self.output_tap(m) for m in new_values])

    def observe(self, subcarrier, window_x, window_y, out_x, out_y, config):
        """Process one observation and return (tap beats, Stokes report or None)."""
        # select the mode
        cma = self.acq_count[subcarrier] < config.acq_len
        self.acq_count[subcarrier] = min(self.acq_count[subcarrier] + 1, ACQ_COUNT_MAX)

        # form the errors
        error_x = error_unit(out_x[0], out_x[1], cma, config, self.error_sign)
        error_y = error_unit(out_y[0], out_y[1], cma, config, self.error_sign)

        # accumulate the gradient
        g_re, g_im = gradient_terms(error_x, error_y, window_x, window_y)
        self.acc_re[subcarrier] += g_re
        self.acc_im[subcarrier] += g_im
        assert fits(self.acc_re[subcarrier], ACCUMULATOR_BITS)
        assert fits(self.acc_im[subcarrier], ACCUMULATOR_BITS)

        # close a lane word
        count = self.block_count[subcarrier]
        if count == 0:
            self.block_len[subcarrier] = config.block_len
        beats = []
        if count < self.cycles:
            taps = lane_word_taps(self.lanes, count)
            gradient = {j: (int(self.acc_re[subcarrier, j]), int(self.acc_im[subcarrier, j]))
                        for j in taps}
            self.acc_re[subcarrier, taps] = 0
            self.acc_im[subcarrier, taps] = 0
            for word in master_words_of_lane_word(self.lanes, count):
                beats.append(self.update_word(subcarrier, word, gradient, config))

        # accumulate the Stokes products
        sums = self.stokes_sums[subcarrier]
        p12, p13, p23 = stokes_products(out_x, out_y)
        sums[0] += p12
        sums[1] += p13
        sums[2] += p23
        sums[3] += error_x[0] ** 2 + error_x[1] ** 2 + error_y[0] ** 2 + error_y[1] ** 2
        assert all(fits(value, STOKES_BITS) for value in sums)

        # end the block
        report = None
        if count == self.block_len[subcarrier] - 1:
            report = StokesReport(subcarrier, *sums)
            self.stokes_sums[subcarrier] = [0, 0, 0, 0]
            self.block_count[subcarrier] = 0
        else:
            self.block_count[subcarrier] = count + 1
        return beats, report


# Stokes collector

@dataclass
class RoundSums:
    p12: list
    p13: list
    error_power: list
    enabled: int

    @property
    def sum12(self):
        return sum(self.p12)

    @property
    def sum13(self):
        return sum(self.p13)


class Collector:
    def __init__(self):
        self.store = [None] * SUBCARRIERS
        self.reported = [False] * SUBCARRIERS
        self.closing = False

    def clock(self, reports, sc_enable):
        """Advance one cycle.

        reports is a list of (global subcarrier, StokesReport) stored in this
        cycle. The return value is the round registered in this cycle, if any.
        """
        enabled = [bool((sc_enable >> sc) & 1) for sc in range(SUBCARRIERS)]
        registered = None

        # register the round that closed in the previous cycle
        if self.closing:
            partial = [[0, 0, 0] for _ in range(PARTITIONS)]
            for sc in range(SUBCARRIERS):
                if enabled[sc]:
                    stored = self.store[sc]
                    part = partial[sc // LOCAL_SUBCARRIERS]
                    part[0] += stored.p12
                    part[1] += stored.p13
                    part[2] += stored.error_power
            registered = RoundSums([p[0] for p in partial], [p[1] for p in partial],
                                   [p[2] for p in partial], sum(enabled))
            self.reported = [False] * SUBCARRIERS
            self.closing = False

        # store the reports of this cycle
        for sc, report in reports:
            self.store[sc] = report
            self.reported[sc] = True

        # close the round
        if any(enabled) and all(self.reported[sc] for sc in range(SUBCARRIERS) if enabled[sc]):
            self.closing = True
        return registered


# Rotation tracker

def average_factor(n):
    return (2 * 65536 + n) // (2 * n)


class RotationTracker:
    def __init__(self, sign=1):
        self.sign = sign
        self.reset()

    def reset(self):
        self.a = (JONES_ONE, 0)
        self.b = (0, 0)

    def entries(self):
        return jones_entries(self.a, self.b)

    def update(self, sum12, sum13, n, track_shift):
        """Apply one round and return the new Jones entries.

        sign is 1 for the specified arithmetic. The closed-loop tests pass -1
        to show that the opposite sign does not converge.
        """
        assert fits(sum12, ROUND_SUM_BITS) and fits(sum13, ROUND_SUM_BITS)
        q = average_factor(n)
        m12 = (sum12 * q) >> 16
        m13 = (sum13 * q) >> 16
        d_re = sat(self.sign * rnd(m12, track_shift), JONES_BITS)
        d_im = sat(-self.sign * rnd(m13, track_shift), JONES_BITS)
        self.delta = (d_re, d_im)

        # rotate
        a_re, a_im = self.a
        b_re, b_im = self.b
        a1 = (a_re - rnd(d_re * b_re + d_im * b_im, 14),
              a_im - rnd(d_re * b_im - d_im * b_re, 14))
        b1 = (b_re + rnd(d_re * a_re - d_im * a_im, 14),
              b_im + rnd(d_re * a_im + d_im * a_re, 14))

        # renormalize with one Newton step
        nrm = rnd(a1[0] ** 2 + a1[1] ** 2 + b1[0] ** 2 + b1[1] ** 2, 14)
        k = (3 * JONES_ONE - nrm) >> 1
        self.a = (sat(rnd(a1[0] * k, 14), JONES_BITS), sat(rnd(a1[1] * k, 14), JONES_BITS))
        self.b = (sat(rnd(b1[0] * k, 14), JONES_BITS), sat(rnd(b1[1] * k, 14), JONES_BITS))
        return self.entries()


# Top

class Top:
    def __init__(self, lanes=6, error_sign=1, tracker_sign=1):
        self.partitions = [Partition(lanes, error_sign) for _ in range(PARTITIONS)]
        self.collector = Collector()
        self.tracker = RotationTracker(tracker_sign)
        self.rounds = []

    def reset(self):
        beats = [part.reset() for part in self.partitions]
        self.collector = Collector()
        self.tracker.reset()
        self.rounds = []
        return beats

    def clock(self, reports, config):
        """Advance the collector one cycle and broadcast a new Jones matrix if one is made.

        reports is a list of (partition, StokesReport).
        """
        stored = [(4 * p + report.subcarrier, report) for p, report in reports]
        registered = self.collector.clock(stored, config.sc_enable)
        if registered is None:
            return None
        self.rounds.append(registered)
        if not config.track_en:
            return None
        entries = self.tracker.update(registered.sum12, registered.sum13,
                                      registered.enabled, config.track_shift)
        for part in self.partitions:
            part.load_jones(entries)
        return entries
