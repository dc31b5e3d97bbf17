import math

import numpy as np

from afc_model import PILOTS, ANTENNAS, Symbol

SAMPLE_RATE = 122.88e6
PILOT_SPACING = 120e3
SYMBOL_SAMPLES = 4384
SLOT_SAMPLES = 61440
FRAME_SAMPLES = 1228800
TAP_ORIGIN = 32
TAPS_PER_PERIOD = 64


class Site:
    """One Doppler cluster seen at all four antennas.

    delay is in taps of the reset tap grid, where tap t is a path delay of
    (t - 32) * 130.2 ns, and may be fractional so that the path leaks into
    its neighbours. doppler is in Hz. gains holds one complex gain per
    antenna, in LSB of the 16-bit pilot.
    """

    def __init__(self, delay, doppler, gains):
        self.delay = delay
        self.doppler = doppler
        self.gains = np.asarray(gains, dtype=complex)


def make_gains(rng, amplitude):
    phases = rng.uniform(0.0, 2.0 * math.pi, ANTENNAS)
    spread = rng.uniform(0.8, 1.0, ANTENNAS)
    return amplitude * spread * np.exp(1j * phases)


def symbol_time(slot, index, frame=0):
    """Start of a symbol in seconds, 30 kHz numerology with 4384-sample symbols."""
    samples = frame * FRAME_SAMPLES + slot * SLOT_SAMPLES + index * SYMBOL_SAMPLES
    return samples / SAMPLE_RATE


def trs_pilots(sites, time, rng, noise=24.0):
    """Quantized pilots of one TRS symbol as int arrays of shape (819, 4).

    Pilot k of antenna a for a site is
    gain[a] * exp(-j 2 pi k 120 kHz tau) * exp(+j 2 pi f t), with tau the
    site delay and t the symbol start. Complex Gaussian noise of the given
    RMS per rail is added before rounding to 16 bits.
    """
    k = np.arange(PILOTS)[:, None]
    value = np.zeros((PILOTS, ANTENNAS), dtype=complex)
    for site in sites:
        delay_turns = (site.delay - TAP_ORIGIN) / TAPS_PER_PERIOD
        rotation = np.exp(2j * math.pi * site.doppler * time)
        value += site.gains[None, :] * np.exp(-2j * math.pi * k * delay_turns) * rotation

    value += noise * (rng.standard_normal(value.shape) + 1j * rng.standard_normal(value.shape))
    pilot_i = np.clip(np.rint(value.real), -32768, 32767).astype(np.int64)
    pilot_q = np.clip(np.rint(value.imag), -32768, 32767).astype(np.int64)
    return pilot_i, pilot_q


def trs_symbol(sites, slot, index, rng, frame=0, beats=PILOTS, gap=0, noise=24.0):
    pilot_i, pilot_q = trs_pilots(sites, symbol_time(slot, index, frame), rng, noise)
    if beats > PILOTS:
        extra = beats - PILOTS
        pilot_i = np.vstack([pilot_i, pilot_i[:extra]])
        pilot_q = np.vstack([pilot_q, pilot_q[:extra]])
    return Symbol(slot, index, pilot_i, pilot_q, beats=beats, gap=gap)


def two_sites(rng, delay_high=24.3, delay_low=37.6, doppler=1200.0,
              amplitude_high=7000.0, amplitude_low=4500.0):
    """Two sites with opposite Doppler, the stronger one approaching.

    Per-antenna gains have random phases and magnitudes of 0.8 to 1.0 times
    the amplitude, so a 7000 LSB site gives taps of about 6000 LSB with the
    reset TAP_SHIFT. The default delays are 13.6 taps (1.77 us) apart.
    """
    return [
        Site(delay_high, +doppler, make_gains(rng, amplitude_high)),
        Site(delay_low, -doppler, make_gains(rng, amplitude_low)),
    ]
