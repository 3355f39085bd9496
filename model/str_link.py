import math
from dataclasses import dataclass, field

import numpy as np

BLOCK_BITS = 64
MULTIBLOCK = 32
SCRAMBLER_TAPS = (39, 58)
CRC_POLY = 0x80F
CRC_POSITIONS = (0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14)
COMMAND_POSITIONS = (16, 17, 18, 20, 21, 22, 24)
END_OF_EXTENDED = 25
HEADER_ONE = 0b10
HEADER_ZERO = 0b01


# bit order

def words_to_bits(words):
    words = np.asarray(words, dtype=np.uint64)
    shifts = np.arange(BLOCK_BITS, dtype=np.uint64)
    return ((words[:, None] >> shifts) & np.uint64(1)).astype(np.uint8).reshape(-1)


def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, BLOCK_BITS)
    shifts = np.arange(BLOCK_BITS, dtype=np.uint64)
    return np.bitwise_or.reduce(bits << shifts, axis=1)


# scrambler x^58 + x^39 + 1

def scramble_bits(bits, history=None):
    """Returns the scrambled bits and the last 58 of them for the next call."""
    bits = np.asarray(bits, dtype=np.uint8)
    out = np.zeros(58 + len(bits), dtype=np.uint8)
    out[:58] = np.zeros(58, dtype=np.uint8) if history is None else history
    for start in range(58, len(out), 39):
        stop = min(start + 39, len(out))
        out[start:stop] = bits[start - 58:stop - 58] ^ out[start - 39:stop - 39] ^ out[start - 58:stop - 58]
    return out[58:], out[-58:].copy()


def descramble_bits(bits, history=None):
    bits = np.asarray(bits, dtype=np.uint8)
    line = np.concatenate([np.zeros(58, dtype=np.uint8) if history is None else history, bits])
    return line[58:] ^ line[58 - 39:-39] ^ line[:-58], line[-58:].copy()


# CRC-12, x^12 + x^11 + x^3 + x^2 + x + 1, MSB first, zero start, no inversion

def crc12(bits):
    crc = 0
    for bit in bits:
        feedback = (int(bit) ^ (crc >> 11)) & 1
        crc = (crc << 1) & 0xFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


_crc_columns = {}


def _crc_step(crc):
    top = crc >> 11
    crc = (crc << 1) & 0xFFF
    return crc ^ CRC_POLY if top else crc


def crc12_fast(bits):
    """Same result as crc12. The CRC is linear, so it is the XOR of the columns of the set bits."""
    bits = np.asarray(bits, dtype=np.uint8)
    length = len(bits)
    if length not in _crc_columns:
        tail = [CRC_POLY]
        for _ in range(length - 1):
            tail.append(_crc_step(tail[-1]))
        _crc_columns[length] = np.array(tail[::-1], dtype=np.int64)
    selected = _crc_columns[length][bits.astype(bool)]
    return int(np.bitwise_xor.reduce(selected)) if len(selected) else 0


# sync word

def sync_word(crc, command=0, end_of_extended=1):
    word = [0] * MULTIBLOCK
    for bit, position in enumerate(CRC_POSITIONS):
        word[position] = (crc >> (11 - bit)) & 1
    for position in (3, 7, 11, 15, 19, 23, 31):
        word[position] = 1
    for bit, position in enumerate(COMMAND_POSITIONS):
        word[position] = (command >> bit) & 1
    word[END_OF_EXTENDED] = end_of_extended
    return word


# samples and payload

def pack_samples(samples):
    """(I, Q) pairs, 16-bit, two a payload word with the earlier sample in bits 31:0."""
    samples = np.asarray(samples, dtype=np.int64) & 0xFFFF
    if len(samples) % 2:
        samples = np.concatenate([samples, np.zeros((1, 2), dtype=np.int64)])
    pairs = samples.reshape(-1, 4).astype(np.uint64)
    return pairs[:, 0] | (pairs[:, 1] << np.uint64(16)) | (pairs[:, 2] << np.uint64(32)) | (pairs[:, 3] << np.uint64(48))


def unpack_samples(words):
    words = np.asarray(words, dtype=np.uint64)
    fields = np.stack([(words >> np.uint64(16 * n)) & np.uint64(0xFFFF) for n in range(4)], axis=1).astype(np.int64)
    fields = np.where(fields >= 0x8000, fields - 0x10000, fields)
    return fields.reshape(-1, 2)


@dataclass
class LinkErrors:
    flipped_bits: list = field(default_factory=list)
    bad_headers: list = field(default_factory=list)
    broken_patterns: list = field(default_factory=list)


def encode_lane(samples, seed=1, errors=None, end_of_extended=1):
    """Transmit stream of 66-bit blocks (Python ints) for a whole number of multiblocks.

    flipped_bits holds (block, payload bit) pairs flipped on the line, after the CRC is taken.
    bad_headers holds (block, header) pairs, header 0b00 or 0b11.
    broken_patterns holds multiblocks whose sync bit 27 is sent as 1.
    """
    errors = errors or LinkErrors()
    words = pack_samples(samples)
    blocks = -(-len(words) // MULTIBLOCK) * MULTIBLOCK
    words = np.concatenate([words, np.zeros(blocks - len(words), dtype=np.uint64)])

    rng = np.random.default_rng(seed)
    history = rng.integers(0, 2, 58).astype(np.uint8)
    history[0] = 1
    scrambled, _ = scramble_bits(words_to_bits(words), history)
    scrambled_words = bits_to_words(scrambled)

    sync_bits = []
    crc = 0
    for multiblock in range(blocks // MULTIBLOCK):
        word = sync_word(crc, end_of_extended=end_of_extended)
        if multiblock in errors.broken_patterns:
            word[27] = 1
        sync_bits.extend(word)
        payload = scrambled[multiblock * MULTIBLOCK * BLOCK_BITS:(multiblock + 1) * MULTIBLOCK * BLOCK_BITS]
        crc = crc12_fast(payload)

    line = [int(w) for w in scrambled_words]
    for block, bit in errors.flipped_bits:
        line[block] ^= 1 << bit
    headers = [HEADER_ONE if bit else HEADER_ZERO for bit in sync_bits]
    for block, header in errors.bad_headers:
        headers[block] = header
    return [(header << 64) | payload for header, payload in zip(headers, line)]


# signal generator

def rrc_pulse(t, roll_off):
    """Root-raised-cosine impulse response, t in symbol periods, unit energy per symbol."""
    t = np.asarray(t, dtype=float)
    beta = roll_off
    out = np.empty_like(t)
    near_zero = np.abs(t) < 1e-9
    near_edge = np.abs(np.abs(t) - 1 / (4 * beta)) < 1e-9
    other = ~(near_zero | near_edge)
    x = t[other]
    out[other] = (np.sin(math.pi * x * (1 - beta)) + 4 * beta * x * np.cos(math.pi * x * (1 + beta))) / (
        math.pi * x * (1 - (4 * beta * x) ** 2))
    out[near_zero] = 1 - beta + 4 * beta / math.pi
    out[near_edge] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta)) +
                                            (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return out


def qpsk_symbols(count, seed):
    rng = np.random.default_rng(seed)
    return (rng.integers(0, 2, count) * 2 - 1) + 1j * (rng.integers(0, 2, count) * 2 - 1)


def qpsk_rrc(length, roll_off, delay=0.0, rate_offset=0.0, rms=10000.0, seed=1, span=12):
    """16-bit (I, Q) samples at two a symbol.

    Symbol m sits at sample 2 (1 + rate_offset) m + delay, so a positive rate_offset is a
    lower symbol rate. rms is the level of each of I and Q. Returns the samples and the symbols,
    symbols[m + span] being symbol m.
    """
    period = 2 * (1 + rate_offset)
    count = int(length / period) + 2 * span + 2
    symbols = qpsk_symbols(count, seed)
    times = period * (np.arange(count) - span) + delay
    signal = np.zeros(length, dtype=complex)
    reach = int(math.ceil(span * period))
    n = np.arange(length)
    for index, (time, symbol) in enumerate(zip(times, symbols)):
        low = max(0, int(math.floor(time)) - reach)
        high = min(length, int(math.ceil(time)) + reach + 1)
        if high > low:
            signal[low:high] += symbol * rrc_pulse((n[low:high] - time) / period, roll_off)
    signal *= rms / math.sqrt(np.mean(np.abs(signal) ** 2) / 2)
    samples = np.stack([np.round(signal.real), np.round(signal.imag)], axis=1).astype(np.int64)
    return np.clip(samples, -32768, 32767), symbols


def matched_filter_coefs(roll_off, taps=29, gain=1.0):
    """COEF[0..127] of a zero-phase root-raised-cosine response, taps at two a symbol, DC gain gain."""
    half = taps // 2
    k = np.arange(-half, half + 1)
    h = rrc_pulse(k / 2, roll_off)
    h *= gain / h.sum()
    return taps_to_coefs(h)


def taps_to_coefs(taps):
    """A symmetric tap vector centred on its middle to 128 real bin coefficients (16-bit words)."""
    taps = np.asarray(taps, dtype=float)
    half = len(taps) // 2
    full = np.zeros(128)
    full[np.arange(-half, half + 1) % 128] = taps
    spectrum = np.fft.fft(full).real * 0x4000
    return [int(v) & 0xFFFF for v in np.clip(np.round(spectrum), -32768, 32767)]
