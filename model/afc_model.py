import math

import numpy as np

PILOTS = 819
TAPS = 64
ANTENNAS = 4
TABLE_SIZE = 1024

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)

# REGISTER MAP
REGISTERS = {
    "ID": (0x000, 0xFFFFFFFF, 0x41464301),
    "CONTROL": (0x004, 0x00000001, 1),
    "ITERATIONS": (0x008, 0x0000000F, 4),
    "POWER_THRESHOLD": (0x00C, 0xFFFFFFFF, 0x00001000),
    "WINDOW_HALF": (0x010, 0x00000007, 2),
    "LEAK_SHIFT": (0x014, 0x0000000F, 2),
    "TAP_STEP": (0x018, 0x0000FFFF, 1024),
    "TAP_ORIGIN": (0x01C, 0x0000003F, 32),
    "PILOT_SPAN": (0x020, 0x000003FF, 64),
    "TAP_SHIFT": (0x024, 0x0000001F, 12),
    "LOOP_GAIN": (0x028, 0x00000F0F, 0x102),
    "PHASE_GAIN": (0x02C, 0x0000FFFF, 957),
    "PAIR_TIMEOUT": (0x030, 0x000FFFFF, 0x40000),
}
ADDRESS_TO_NAME = {address: name for name, (address, _, _) in REGISTERS.items()}

ADDR_STATUS = 0x040
ADDR_PAIR_COUNT = 0x044
ADDR_SYMBOL_COUNT = 0x048
ADDR_FREQ0 = 0x04C
ADDR_FREQ1 = 0x050
ADDR_WINDOWS = 0x054
ADDR_POWER_A = 0x058
ADDR_POWER_B = 0x05C
ADDR_PHASES = 0x060


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sign16(value):
    return wrap(value, 16)


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


# SINE TABLE
def make_table():
    cos_table = []
    sin_table = []
    for i in range(TABLE_SIZE):
        angle = 2.0 * math.pi * i / TABLE_SIZE
        cos_table.append(round_half_away(16383.0 * math.cos(angle)))
        sin_table.append(round_half_away(16383.0 * math.sin(angle)))
    return cos_table, sin_table


COS_T, SIN_T = make_table()
COS_NP = np.array(COS_T, dtype=np.int64)
SIN_NP = np.array(SIN_T, dtype=np.int64)


def table_word(i):
    return ((COS_T[i] & 0xFFFF) << 16) | (SIN_T[i] & 0xFFFF)


class Registers:
    def __init__(self):
        self.values = {name: reset for name, (_, _, reset) in REGISTERS.items()}

    def write(self, address, data, strobe=0xF):
        name = ADDRESS_TO_NAME.get(address)
        if name is None or name == "ID":
            return
        _, mask, _ = REGISTERS[name]
        byte_mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                byte_mask |= 0xFF << (8 * byte)
        old = self.values[name]
        self.values[name] = ((old & ~byte_mask) | (data & byte_mask)) & mask

    def __getitem__(self, name):
        return self.values[name]

    @property
    def kp_shift(self):
        return self.values["LOOP_GAIN"] & 0xF

    @property
    def ki_shift(self):
        return self.values["LOOP_GAIN"] >> 8 & 0xF

    @property
    def pilot_span(self):
        return min(self.values["PILOT_SPAN"], PILOTS)

    @property
    def iterations(self):
        return max(1, self.values["ITERATIONS"])


# CORRELATOR
def correlate(pilot_i, pilot_q, regs):
    """Taps and tap powers of one stored symbol.

    pilot_i and pilot_q are integer arrays of shape (819, 4). Returns tap_i,
    tap_q of shape (64, 4) and power of shape (64,), all int64.
    """
    span = regs.pilot_span
    k = np.arange(span, dtype=np.int64)
    pi = pilot_i[:span].astype(np.int64)
    pq = pilot_q[:span].astype(np.int64)
    tap_i = np.zeros((TAPS, ANTENNAS), dtype=np.int64)
    tap_q = np.zeros((TAPS, ANTENNAS), dtype=np.int64)
    shift = regs["TAP_SHIFT"]

    for t in range(TAPS):
        step = ((t - regs["TAP_ORIGIN"]) * regs["TAP_STEP"]) % 65536
        theta = (k * step) % 65536
        c = COS_NP[theta >> 6][:, None]
        s = SIN_NP[theta >> 6][:, None]
        re = (pi * c - pq * s) >> 8
        im = (pi * s + pq * c) >> 8
        for a in range(ANTENNAS):
            acc_re = wrap(int(re[:, a].sum()), 36)
            acc_im = wrap(int(im[:, a].sum()), 36)
            tap_i[t, a] = sat(acc_re >> shift, 16)
            tap_q[t, a] = sat(acc_im >> shift, 16)

    power = (tap_i * tap_i + tap_q * tap_q).sum(axis=1) >> 6
    return tap_i, tap_q, power


# CLUSTERING
def cluster(profile, regs):
    half = regs["WINDOW_HALF"]
    values = [int(p) for p in profile]

    peak_a = max(range(TAPS), key=lambda t: (values[t], -t))
    far = [t for t in range(TAPS) if abs(t - peak_a) > half]
    peak_b = max(far, key=lambda t: (values[t], -t)) if far else peak_a

    def window(peak):
        return max(0, peak - half), min(TAPS - 1, peak + half)

    def energy(peak):
        low, high = window(peak)
        return min(sum(values[low:high + 1]), 0xFFFFFFFF)

    energy_a = energy(peak_a)
    energy_b = energy(peak_b)
    overlap = abs(peak_a - peak_b) <= 2 * half
    threshold = regs["POWER_THRESHOLD"]
    return {
        "pA": peak_a,
        "pB": peak_b,
        "EA": energy_a,
        "EB": energy_b,
        "overlap": overlap,
        "validA": energy_a >= threshold and not overlap,
        "validB": energy_b >= threshold and not overlap,
        "windowA": window(peak_a),
        "windowB": window(peak_b),
    }


# CORDIC
def cordic_angle(x, y):
    n = max(abs(x), abs(y)).bit_length()
    if n > 22:
        x >>= n - 22
        y >>= n - 22

    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 32768

    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
            angle += step
        else:
            x, y = x - (y >> i), y + (x >> i)
            angle -= step

    return angle % 65536


# JOINT FITTER
def fit_step(u, v, window, peak_other, phase_other, regs):
    """One fitter step on the target window.

    u and v are (tap_i, tap_q) pairs of the first and second symbol. With
    peak_other None nothing is stripped.
    """
    u_i, u_q = u
    v_i, v_q = v
    leak = regs["LEAK_SHIFT"]
    z_re = 0
    z_im = 0

    if peak_other is not None:
        c = COS_T[phase_other >> 6]
        s = SIN_T[phase_other >> 6]

    for t in range(window[0], window[1] + 1):
        for a in range(ANTENNAS):
            m1_re = m1_im = m2_re = m2_im = 0
            if peak_other is not None:
                shift = abs(t - peak_other) * leak
                if shift < 16:
                    m1_re = int(u_i[peak_other, a]) >> shift
                    m1_im = int(u_q[peak_other, a]) >> shift
                m2_re = (m1_re * c - m1_im * s) >> 14
                m2_im = (m1_re * s + m1_im * c) >> 14

            ur = int(u_i[t, a]) - m1_re
            ui = int(u_q[t, a]) - m1_im
            vr = int(v_i[t, a]) - m2_re
            vi = int(v_q[t, a]) - m2_im
            z_re = wrap(z_re + ur * vr + ui * vi, 48)
            z_im = wrap(z_im + ur * vi - ui * vr, 48)

    return cordic_angle(z_re, z_im)


def joint_fit(u, v, clusters, regs):
    valid_a = clusters["validA"]
    valid_b = clusters["validB"]
    phase_a = 0
    phase_b = 0

    if valid_a and valid_b:
        phase_a = fit_step(u, v, clusters["windowA"], None, 0, regs)
        for _ in range(regs.iterations):
            phase_b = fit_step(u, v, clusters["windowB"], clusters["pA"], phase_a, regs)
            phase_a = fit_step(u, v, clusters["windowA"], clusters["pB"], phase_b, regs)
    elif valid_a:
        phase_a = fit_step(u, v, clusters["windowA"], None, 0, regs)
    elif valid_b:
        phase_b = fit_step(u, v, clusters["windowB"], None, 0, regs)

    return phase_a, phase_b


def phase_to_word(phase, regs):
    return (sign16(phase) * regs["PHASE_GAIN"]) >> 8


# MATCHING AND LOOPS
def match(estimates, words):
    """Loop index for each estimate, as a list of (loop, estimate)."""
    if len(estimates) == 2:
        high, low = sorted(estimates, reverse=True)
        high_loop = 0 if words[0] >= words[1] else 1
        return [(high_loop, high), (1 - high_loop, low)]
    if len(estimates) == 1:
        est = estimates[0]
        loop = 0 if abs(est - words[0]) <= abs(est - words[1]) else 1
        return [(loop, est)]
    return []


class Loop:
    def __init__(self):
        self.word = 0
        self.integ = 0
        self.updated = False

    def update(self, estimate, regs):
        err = sat(estimate - self.word, 32)
        self.integ = sat(self.integ + (err >> regs.ki_shift), 32)
        self.word = sat(self.integ + (err >> regs.kp_shift), 32)
        self.updated = True


# DEROTATOR
class Derotator:
    def __init__(self):
        self.phase = [0, 0]

    def beat(self, samples, words):
        """Derotate one beat of four (x, y) samples by both NCOs."""
        outputs = []
        for n in range(2):
            index = self.phase[n] >> 22
            c = COS_T[index]
            s = SIN_T[index]
            outputs.append([
                (sat((x * c + y * s + 8192) >> 14, 16), sat((y * c - x * s + 8192) >> 14, 16))
                for x, y in samples
            ])
            self.phase[n] = (self.phase[n] + words[n]) % (1 << 32)
        return outputs


# BLOCK
class Symbol:
    def __init__(self, slot, index, pilot_i, pilot_q, beats=PILOTS, gap=0):
        self.slot = slot
        self.index = index
        self.pilot_i = pilot_i
        self.pilot_q = pilot_q
        self.beats = beats
        self.gap = gap

    @property
    def tuser(self):
        return (self.slot & 0xFF) << 4 | (self.index & 0xF)


class Afc:
    """Pair-level state of the block behind the pilot port."""

    def __init__(self, regs=None):
        self.regs = regs or Registers()
        self.reset()

    def reset(self):
        self.loops = [Loop(), Loop()]
        self.previous = None
        self.profile = np.zeros(TAPS, dtype=np.int64)
        self.pair_count = 0
        self.valid_symbols = 0
        self.dropped_symbols = 0
        self.windows = 0
        self.power_a = 0
        self.power_b = 0
        self.phases = 0
        self.last = None

    def bist(self, abandoned=False):
        self.previous = None
        if abandoned:
            self.dropped_symbols = (self.dropped_symbols + 1) & 0xFFFF

    def receive(self, symbol):
        """Ingest one symbol. Returns the pair record when it completes a pair."""
        regs = self.regs
        if symbol.beats != PILOTS:
            self.dropped_symbols = (self.dropped_symbols + 1) & 0xFFFF
            self.previous = None
            return None

        self.valid_symbols = (self.valid_symbols + 1) & 0xFFFF
        taps_i, taps_q, power = correlate(symbol.pilot_i, symbol.pilot_q, regs)
        current = {
            "slot": symbol.slot & 0xFF,
            "index": symbol.index & 0xF,
            "taps": (taps_i, taps_q),
        }

        first = self.previous
        paired = (
            first is not None
            and first["slot"] == current["slot"]
            and first["index"] + 4 == current["index"]
            and symbol.gap <= regs["PAIR_TIMEOUT"]
        )

        if not paired:
            self.profile = power.copy()
            self.previous = current
            return None

        # A second symbol closes the pair and never opens another one.
        self.previous = None
        self.profile = np.minimum(self.profile + power, (1 << 28) - 1)
        return self.fit_pair(first["taps"], current["taps"])

    def fit_pair(self, u, v):
        regs = self.regs
        clusters = cluster(self.profile, regs)
        phase_a, phase_b = joint_fit(u, v, clusters, regs)

        estimates = []
        if clusters["validA"]:
            estimates.append(phase_to_word(phase_a, regs))
        if clusters["validB"]:
            estimates.append(phase_to_word(phase_b, regs))

        assignment = []
        if regs["CONTROL"] & 1:
            assignment = match(estimates, [loop.word for loop in self.loops])
            for loop_index, estimate in assignment:
                self.loops[loop_index].update(estimate, regs)

        self.pair_count = (self.pair_count + 1) & 0xFFFF
        self.windows = (
            clusters["pA"]
            | clusters["pB"] << 8
            | int(clusters["validA"]) << 16
            | int(clusters["validB"]) << 17
            | int(clusters["overlap"]) << 18
        )
        self.power_a = clusters["EA"]
        self.power_b = clusters["EB"]
        self.phases = phase_a | phase_b << 16

        self.last = {
            "clusters": clusters,
            "phiA": phase_a,
            "phiB": phase_b,
            "estimates": estimates,
            "assignment": assignment,
            "freq0": self.loops[0].word,
            "freq1": self.loops[1].word,
            "power_a": self.power_a,
            "power_b": self.power_b,
            "phases": self.phases,
            "windows": self.windows,
            "pair_count": self.pair_count,
            "valid_symbols": self.valid_symbols,
        }
        return self.last

    def read(self, address):
        if address == ADDR_PAIR_COUNT:
            return self.pair_count
        if address == ADDR_SYMBOL_COUNT:
            return self.dropped_symbols << 16 | self.valid_symbols
        if address == ADDR_FREQ0:
            return self.loops[0].word & 0xFFFFFFFF
        if address == ADDR_FREQ1:
            return self.loops[1].word & 0xFFFFFFFF
        if address == ADDR_WINDOWS:
            return self.windows
        if address == ADDR_POWER_A:
            return self.power_a
        if address == ADDR_POWER_B:
            return self.power_b
        if address == ADDR_PHASES:
            return self.phases
        if address == ADDR_STATUS:
            return int(self.loops[0].updated) << 3 | int(self.loops[1].updated) << 4
        name = ADDRESS_TO_NAME.get(address)
        if name is not None:
            return self.regs[name]
        return 0


def word_to_hz(word, sample_rate=122.88e6):
    return word * sample_rate / 2**32


def hz_to_word(hz, sample_rate=122.88e6):
    return hz / sample_rate * 2**32
