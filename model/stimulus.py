"""Sigma-delta bit streams for the lane and top cases."""

import cmath
import math
import random

BIT_RATE = 19.6608e9
SYMBOL_BITS = 320          # 61.44 MBd at the bit rate
WORD_BITS = 16


def pack_words(bits):
    words = []
    for start in range(0, len(bits) - WORD_BITS + 1, WORD_BITS):
        word = 0
        for m in range(WORD_BITS):
            word |= bits[start + m] << m
        words.append(word)
    return words


def bandpass_modulator(baseband, count):
    """Second-order bandpass modulator with its noise zeros at a quarter of the bit rate.

    The output is y[j] = x[j] + (1 + z^-2)^2 e[j] (error feedback), x[j] = Re{b(j) exp(-j pi j / 2)}, so the lane's
    quarter-rate split returns b.
    """
    rotation = (1, -1j, -1, 1j)
    errors = [0.0, 0.0, 0.0, 0.0]
    bits = []
    for j in range(count):
        x = (baseband(j) * rotation[j % 4]).real
        u = x + 2.0 * errors[-2] + errors[-4]
        y = 1.0 if u >= 0.0 else -1.0
        errors = errors[1:] + [y - u]
        bits.append(1 if y > 0 else 0)
    return bits


def raised_cosine(t):
    """Raised-cosine pulse of two symbols' length, t in symbols."""
    if abs(t) >= 1.0:
        return 0.0
    return 0.5 * (1.0 + math.cos(math.pi * t))


class SymbolStream:
    """QPSK symbols at 61.44 MBd whose timing drifts by drift_bits over every million bits."""

    def __init__(self, seed, amplitude, drift_ppm=0.0, offset_bits=0.0):
        self.random = random.Random(seed)
        self.amplitude = amplitude
        self.rate = 1.0 + drift_ppm * 1e-6
        self.offset = offset_bits
        self.symbols = {}

    def symbol(self, index):
        if index not in self.symbols:
            self.symbols[index] = complex(self.random.choice((-1, 1)), self.random.choice((-1, 1))) / math.sqrt(2)
        return self.symbols[index]

    def __call__(self, j):
        position = (j * self.rate + self.offset) / SYMBOL_BITS
        base = math.floor(position)
        value = 0j
        for index in (base - 1, base, base + 1):
            value += self.symbol(index) * raised_cosine(position - index)
        return self.amplitude * value


class Tones:
    """Sum of complex tones: (frequency in Hz relative to the centre, amplitude, phase)."""

    def __init__(self, tones):
        self.tones = [(2 * math.pi * f / BIT_RATE, a, p) for f, a, p in tones]

    def __call__(self, j):
        return sum(a * cmath.exp(1j * (w * j + p)) for w, a, p in self.tones)


class Sum:
    def __init__(self, *parts, dc=0j):
        self.parts = parts
        self.dc = dc

    def __call__(self, j):
        return self.dc + sum(part(j) for part in self.parts)


def full_scale_bits(count):
    """Bits that put the I rail at its peak at every phase of the shifter (1, x, 0, x repeated)."""
    return [1 if j % 4 == 0 else (0 if j % 4 == 2 else (j >> 1) & 1) for j in range(count)]


def reversing_full_scale_bits(count, block):
    """Full-scale bits whose polarity reverses every block bits, so both rails step from one peak to the other."""
    return [bit ^ ((j // block) & 1) for j, bit in enumerate(full_scale_bits(count))]
