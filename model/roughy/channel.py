# ----------------------------------------------------------------------------
# channel.py : uplink test signals through a two-antenna channel
# ----------------------------------------------------------------------------

import numpy as np

from .arith import SYMBOL
from .code import long_code
from .pilots import field_bits, pilot_bits

# ----------------------------------------------------------------------------
# Defaults
# ----------------------------------------------------------------------------

BETA_CONTROL  = 8 / 15
BETA_DATA     = 15 / 15
DATA_SF       = 4
DATA_CODE     = np.array([1, 1, -1, -1])
NOISE_POWER   = 2.0
SAMPLE_LIMIT  = 127


def dpcch_bits(format, slot_number, rng, overrides=None):
    """Pilots, then random TFCI, FBI and TPC bits, with forced symbols."""
    pilots = field_bits(format)[0]
    bits = pilot_bits(format, slot_number) + rng.integers(0, 2, 10 - pilots).tolist()
    for symbol, value in (overrides or {}).items():
        bits[symbol] = value
    return bits


def transmit(slots, rng, beta_control=BETA_CONTROL, beta_data=BETA_DATA):
    """Unit-power chips of one user over consecutive slots, and their DPCCH bits.

    Each slot is a dict with code_number, slot_number, format and S, and may
    hold bits (a dict of symbol to forced bit value).
    """
    scale = 1 / np.sqrt(2 * (beta_control ** 2 + beta_data ** 2))
    pieces = []
    slot_bits = []
    for slot in slots:
        S = slot["S"]
        bits = dpcch_bits(slot["format"], slot["slot_number"], rng, slot.get("bits"))
        c_re, c_im = long_code(slot["code_number"], slot["slot_number"], S)
        scrambling = np.asarray(c_re) + 1j * np.asarray(c_im)

        control = np.repeat(1 - 2 * np.asarray(bits[:S // SYMBOL]), SYMBOL)
        data = np.repeat(1 - 2 * rng.integers(0, 2, S // DATA_SF), DATA_SF)
        spread = np.tile(DATA_CODE, S // DATA_SF)
        pieces.append(scale * (beta_data * spread * data + 1j * beta_control * control) * scrambling)
        slot_bits.append(bits)
    return np.concatenate(pieces), slot_bits


def random_channel(rng, delays):
    """Rayleigh taps {delay: [gain at antenna 0, gain at antenna 1]}, unit power."""
    profile = np.exp(-0.5 * np.arange(len(delays)))
    profile /= profile.sum()
    taps = {}
    for delay, power in zip(delays, profile):
        gains = rng.normal(size=2) + 1j * rng.normal(size=2)
        taps[delay] = gains * np.sqrt(power / 2)
    return taps


def propagate(chips, taps):
    """Two antenna streams of chips through taps; negative delays arrive early."""
    length = len(chips)
    streams = np.zeros((2, length), dtype=complex)
    for delay, gains in taps.items():
        moved = np.zeros(length, dtype=complex)
        if delay >= 0:
            moved[delay:] = chips[:length - delay]
        else:
            moved[:delay] = chips[-delay:]
        streams += np.outer(gains, moved)
    return streams


def quantize(streams):
    """8-bit I and Q with saturation, as chips (i0, q0, i1, q1)."""
    parts = []
    for antenna in range(2):
        parts.append(np.round(streams[antenna].real))
        parts.append(np.round(streams[antenna].imag))
    array = np.clip(np.stack(parts, axis=1), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(int)
    return [tuple(row) for row in array.tolist()]


def scenario(slots, seed, delays=(0, 1, 2), snr_db=6.0, interferer_db=None,
             interferer_code=0x5A5A5, interferer_delays=(0, 2), identical=False,
             zero_slots=(), taps=None):
    """Received 8-bit chips of consecutive slots, with the transmitted chips.

    snr_db is the user's power per antenna over the noise, interferer_db the
    interferer's. The interferer uses its own long code and channel.
    """
    rng = np.random.default_rng(seed)
    chips, slot_bits = transmit(slots, rng)
    channel = taps if taps is not None else random_channel(rng, delays)
    noise_power = NOISE_POWER
    streams = propagate(chips, channel) * np.sqrt(noise_power * 10 ** (snr_db / 10))

    if interferer_db is not None:
        other = [dict(slot, code_number=interferer_code, bits=None) for slot in slots]
        interferer, _ = transmit(other, rng, beta_control=0.5, beta_data=1.0)
        interferer_channel = random_channel(rng, interferer_delays)
        streams += propagate(interferer, interferer_channel) * np.sqrt(noise_power * 10 ** (interferer_db / 10))

    noise = rng.normal(size=streams.shape) + 1j * rng.normal(size=streams.shape)
    streams += noise * np.sqrt(noise_power / 2)

    if identical:
        streams[1] = streams[0]

    start = 0
    for index, slot in enumerate(slots):
        if index in zero_slots:
            streams[:, start:start + slot["S"]] = 0
        start += slot["S"]

    return dict(x=quantize(streams), chips=chips, bits=slot_bits, taps=channel)
