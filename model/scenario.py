#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scenario.py    Four-antenna ATSC 3.0 scenario generator
# -----------------------------------------------------------------------------

import math
from dataclasses import dataclass

import numpy as np

from che_model import CONTINUAL, DATA, EDGE, SCATTERED, Config, ModelError, reference_signs

FFT_SIZE            = 8192
INPUT_SCALE         = 128
CONTINUAL_AMPLITUDE = 1.5
CONTINUAL_FIRST     = 37
CONTINUAL_STEP      = 142

# First-quadrant points w0 to w3 of the 16QAM non-uniform constellation at
# code rate 11/15, from the ATSC 3.0 physical layer protocol standard, section
# on constellation mapping, the table of 16QAM non-uniform constellation points.
NUC16_POINTS = (complex(0.9342, 0.9847), complex(0.9866, 0.2903),
                complex(0.2716, 0.9325), complex(0.2901, 0.2695))

QPSK_POINT = complex(1, 1) / math.sqrt(2)


# -----------------------------------------------------------------------------
# Layers and registers
# -----------------------------------------------------------------------------

def layer_amplitudes(injection_db):
    if injection_db is None:
        return 1.0, 0.0
    beta = 10 ** (-injection_db / 20)
    alpha = 1 / math.sqrt(1 + beta * beta)
    return alpha, beta


@dataclass
class Transmission:
    dx: int
    dy: int
    noc: int
    constellation: int
    injection_db: float | None
    boost: int
    edge_pilots: bool = True
    snr_db: float | None = 27.0
    mu: int = 6
    cl_shift: int = 2
    el_shift: int = 2
    cancel_trim: int = 0
    level_trim: int = 0

    @property
    def amplitudes(self):
        return layer_amplitudes(self.injection_db)

    def config(self):
        alpha, beta = self.amplitudes

        # A core layer alone keeps the register defaults beyond the pattern.
        if not beta:
            config = Config(dx=self.dx, dy=self.dy, mu=self.mu, cl_shift=self.cl_shift,
                            el_shift=self.el_shift, noc=self.noc, boost=self.boost)
            config.check()
            return config
        level = round(INPUT_SCALE * alpha * QPSK_POINT.real)
        nuc = [complex(INPUT_SCALE * alpha * point.real, INPUT_SCALE * alpha * point.imag)
               for point in NUC16_POINTS]
        nuc_u = tuple(round(point.real) for point in nuc)
        nuc_v = tuple(round(point.imag) for point in nuc)

        # The cancel gain scales the sliced point back to the exact core amplitude
        # in the least-squares sense, which trims the rounding of the point registers.
        if self.constellation:
            exact = [c for point in nuc for c in (point.real, point.imag)]
            rounded = [c for m in range(4) for c in (nuc_u[m], nuc_v[m])]
        else:
            exact = [INPUT_SCALE * alpha * QPSK_POINT.real]
            rounded = [level]
        cancel_gain = round(128 * sum(a * a for a in exact) / sum(a * q for a, q in zip(exact, rounded)))
        cancel_gain += self.cancel_trim
        level += self.level_trim
        el_gain = round(64 / (alpha * beta))
        if el_gain > 255:
            raise ModelError(f"injection level {self.injection_db} dB needs EL_GAIN {el_gain}")
        config = Config(dx=self.dx, dy=self.dy, constellation=self.constellation, mu=self.mu,
                        cl_shift=self.cl_shift, el_shift=self.el_shift, noc=self.noc,
                        boost=self.boost, qpsk_level=level, nuc_u=nuc_u, nuc_v=nuc_v,
                        cancel_gain=cancel_gain, el_gain=el_gain)
        config.check()
        return config

    def describe(self):
        alpha, beta = self.amplitudes
        name = "16-point (16QAM NUC, rate 11/15)" if self.constellation else "QPSK"
        layers = (f"enhanced QPSK {self.injection_db:.1f} dB below (alpha {alpha:.4f} "
                  f"beta {beta:.4f})" if beta else "no enhanced layer")
        noise = f"SNR {self.snr_db:.1f} dB" if self.snr_db is not None else "no noise"
        return (f"Dx {self.dx} Dy {self.dy} NOC {self.noc} core {name}, {layers}, "
                f"pilot amplitude {INPUT_SCALE / self.boost:.4f}, "
                f"edge pilots {'on' if self.edge_pilots else 'off'}, {noise}"
                + (f", cancel gain trimmed by {self.cancel_trim:+d}" if self.cancel_trim else "")
                + (f", QPSK level trimmed by {self.level_trim:+d}" if self.level_trim else ""))


# -----------------------------------------------------------------------------
# Channel
# -----------------------------------------------------------------------------

class Channel:

    def __init__(self, rng, max_delay, doppler=0.012, paths=3):
        self.max_delay = max_delay
        self.doppler = doppler
        profile = np.array([1.0, 0.4, 0.15][:paths])
        spans = [(0.0, 0.1), (0.2, 0.6), (0.6, 1.0)][:paths]
        self.delays = np.zeros((4, paths))
        self.gains = np.zeros((4, paths), dtype=complex)
        self.rates = np.zeros((4, paths))
        for antenna in range(4):
            power = profile * rng.uniform(0.7, 1.3, paths)
            power *= rng.uniform(0.8, 1.1) ** 2 / power.sum()
            for p, (low, high) in enumerate(spans):
                self.delays[antenna, p] = rng.uniform(low, high) * max_delay
            self.gains[antenna] = np.sqrt(power) * np.exp(2j * np.pi * rng.uniform(0, 1, paths))
            self.rates[antenna] = rng.uniform(-doppler, doppler, paths)

    def response(self, time, carriers):
        rotation = self.gains * np.exp(2j * np.pi * self.rates * time)
        delay = np.exp(-2j * np.pi * carriers[None, None, :] * self.delays[:, :, None] / FFT_SIZE)
        return (rotation[:, :, None] * delay).sum(axis=1)

    def describe(self):
        lines = [f"{self.delays.shape[1]} paths per antenna, delays within "
                 f"{self.max_delay:.0f} samples of the 8K FFT, Doppler within "
                 f"{self.doppler} cycles per symbol"]
        for antenna in range(4):
            paths = ", ".join(f"{self.delays[antenna, p]:6.1f} smp {abs(self.gains[antenna, p]):.3f} "
                              f"{self.rates[antenna, p]:+.4f}/sym"
                              for p in range(self.delays.shape[1]))
            lines.append(f"  antenna {antenna}: {paths}")
        return lines


class FlatChannel:

    def __init__(self, gain=0.7, phase_step=0.3):
        self.gain = gain
        self.phase_step = phase_step

    def response(self, time, carriers):
        taps = self.gain * np.exp(1j * self.phase_step * np.arange(4))
        return np.repeat(taps[:, None], len(carriers), axis=1)

    def describe(self):
        return [f"flat, gain {self.gain} and phase {self.phase_step} a rad on antenna a, "
                f"the same in every symbol"]


# -----------------------------------------------------------------------------
# Symbols
# -----------------------------------------------------------------------------

@dataclass
class SentSymbol:
    index: int
    phase: int
    transmission: Transmission
    kinds: np.ndarray
    cells_i: np.ndarray
    cells_q: np.ndarray
    data: np.ndarray
    core: np.ndarray
    core_index: np.ndarray
    enhanced: np.ndarray
    clipped: int
    loud: tuple = ()


def continual_pilots(noc):
    return np.arange(CONTINUAL_FIRST, noc - 1, CONTINUAL_STEP)


def pilot_kinds(transmission, phase):
    noc, dx, dy = transmission.noc, transmission.dx, transmission.dy
    carriers = np.arange(noc)
    kinds = np.zeros(noc, dtype=np.int64)
    kinds[carriers % (dx * dy) == dx * phase] = SCATTERED
    kinds[continual_pilots(noc)] = CONTINUAL
    if transmission.edge_pilots:
        if kinds[0] != SCATTERED:
            kinds[0] = EDGE
        kinds[noc - 1] = EDGE
    return kinds


def send_symbol(transmission, channel, index, rng, loud=None):
    noc = transmission.noc
    phase = index % transmission.dy
    kinds = pilot_kinds(transmission, phase)
    signs = np.array(reference_signs(noc), dtype=float)
    alpha, beta = transmission.amplitudes

    cells = np.zeros(noc, dtype=complex)
    pilots = (kinds == SCATTERED) | (kinds == EDGE)
    cells[pilots] = signs[pilots] * INPUT_SCALE / transmission.boost
    continual = kinds == CONTINUAL
    cells[continual] = signs[continual] * CONTINUAL_AMPLITUDE

    data = np.nonzero(kinds == DATA)[0]
    count = len(data)
    quadrant = (1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))
    if transmission.constellation:
        point_index = rng.integers(0, 4, count)
        points = np.array(NUC16_POINTS)[point_index]
    else:
        point_index = np.zeros(count, dtype=np.int64)
        points = np.full(count, QPSK_POINT)
    core = quadrant.real * points.real + 1j * quadrant.imag * points.imag
    enhanced = ((1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))) \
        / math.sqrt(2)
    cells[data] = alpha * (core + beta * enhanced)
    for carrier, value in (loud or {}).items():
        if kinds[carrier] != DATA:
            raise ModelError(f"loud carrier {carrier} is not a data carrier")
        cells[carrier] = value

    response = channel.response(index, np.arange(noc))
    received = response * cells[None, :]
    if transmission.snr_db is not None:
        sigma = math.sqrt(10 ** (-transmission.snr_db / 10) / 2)
        received = received + sigma * (rng.standard_normal((4, noc))
                                       + 1j * rng.standard_normal((4, noc)))
    scaled_i = np.round(INPUT_SCALE * received.real)
    scaled_q = np.round(INPUT_SCALE * received.imag)
    clipped = int(((scaled_i < -512) | (scaled_i > 511) | (scaled_q < -512) | (scaled_q > 511)).sum())
    cells_i = np.clip(scaled_i, -512, 511).astype(np.int64)
    cells_q = np.clip(scaled_q, -512, 511).astype(np.int64)
    return SentSymbol(index, phase, transmission, kinds, cells_i, cells_q, data, core,
                      point_index, enhanced, clipped, tuple(loud or ()))
