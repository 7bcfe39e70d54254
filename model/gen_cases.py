#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py    Writes the testbench cases under tests/cases
# -----------------------------------------------------------------------------

import argparse
import os
import sys
import time
from dataclasses import replace

import numpy as np

from che_model import (CONTINUAL, CUT_BOUND, DATA, DEFAULT_TAPS, EDGE, IDLE_WORD, NODE_ID, REG_APPLY,
                       REG_BOOST, REG_CTRL, REG_GAIN, REG_ID, REG_NOC, REG_NUC0, REG_QPSK,
                       REG_STATUS, REGISTER_DEFAULTS, Config, CoreInput, Datapath, ModelError,
                       apply_edge, clk_after, clk_time, ring_after, ring_time)
from ring_model import UNKNOWN, cosimulate, pack_ring
from scenario import FFT_SIZE, Channel, FlatChannel, Transmission, send_symbol

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

START_MARGIN = 24           # clk edges from an apply to the symbol start it serves
RISE_DELAY   = 100          # the bench changes an input 1 ns after its clock edge


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:

    def __init__(self, name, seed, summary):
        self.name = name
        self.seed = seed
        self.summary = summary
        self.rng = np.random.default_rng(seed)
        self.fft = []
        self.ring = []
        self.sent = {}
        self.exact = []
        self.open = []
        self.transmissions = []
        self.channel = None
        self.channels = []
        self.notes = []
        self.test_mode = 0
        self.bus_rng = np.random.default_rng([seed, 1])
        self.checks = []

    # FFT side
    def idle_to(self, edge):
        if edge < len(self.fft):
            raise ModelError(f"{self.name}: FFT timeline at {len(self.fft)}, asked for {edge}")
        self.fft.extend([IDLE_WORD] * (edge - len(self.fft)))

    # Words without fft_valid that carry random start, type and cell bits
    def noise_to(self, edge):
        if edge < len(self.fft):
            raise ModelError(f"{self.name}: FFT timeline at {len(self.fft)}, asked for {edge}")
        count = edge - len(self.fft)
        bits = self.bus_rng.integers(0, 1 << 23, count)
        self.fft.extend(int(IDLE_WORD | word) for word in bits)

    def core_reset(self, edge, length):
        if edge + length > len(self.fft):
            self.idle_to(edge + length)
        for n in range(edge, edge + length):
            self.fft[n] &= ~(1 << 24)
        self.notes.append(f"core reset, rst_n low at clk edges {edge} to {edge + length - 1}")
        return edge + length

    def send(self, edge, transmission, index, cut=None, gap_at=None, gap_length=0, retag=None,
             loud=None, channel=None):
        if transmission not in self.transmissions:
            self.transmissions.append(transmission)
        channel = channel or self.channel
        if channel not in self.channels:
            self.channels.append(channel)
        sent = send_symbol(transmission, channel, index, self.rng, loud)
        kinds = np.repeat(sent.kinds, 4)
        values_i = sent.cells_i.T.reshape(-1)
        values_q = sent.cells_q.T.reshape(-1)
        words = ((1 << 24) | (1 << 23) | (kinds << 20) | ((values_i & 0x3FF) << 10)
                 | (values_q & 0x3FF))
        words[0] |= 1 << 22
        for (carrier, antenna), kind in (retag or {}).items():
            position = 4 * carrier + antenna
            words[position] = words[position] & ~(3 << 20) | kind << 20
        words = [int(word) for word in words]
        if cut is not None:
            words = words[:cut]
        if gap_at is not None:
            words = words[:gap_at] + [IDLE_WORD] * gap_length + words[gap_at:]
        self.idle_to(edge)
        self.fft.extend(words)
        self.sent[edge] = sent
        return len(self.fft)

    # ring side
    @property
    def ring_free(self):
        return len(self.ring)

    def ring_to(self, edge, rst_n=1):
        if edge < len(self.ring):
            raise ModelError(f"{self.name}: ring timeline at {len(self.ring)}, asked for {edge}")
        self.ring.extend([[rst_n, 0, 0, 0] for _ in range(edge - len(self.ring))])

    def frame(self, edge, data, check=True, rst_n=1):
        self.ring_to(edge)
        checks = check if isinstance(check, (list, tuple)) else [check] * len(data)
        for byte, flag in zip(data, checks):
            self.ring.append([rst_n, 1, byte, int(flag)])
        self.ring.append([rst_n, 0, 0, 0])
        return len(self.ring)

    def write(self, edge, register, value, address=NODE_ID, ack=0, check=True):
        return self.frame(edge, [address, 0x80 | ack << 6 | register, value >> 8 & 0xFF,
                                 value & 0xFF], check)

    def read(self, edge, register, address=NODE_ID, ack=0, check=True):
        return self.frame(edge, [address, ack << 6 | register, 0, 0], check)

    def configure(self, edge, config, previous=None):
        for register, value in config.registers().items():
            if previous is None or previous.registers()[register] != value:
                edge = self.write(edge, register, value)
        return edge

    def apply(self, edge, exact=False):
        after = self.write(edge, REG_APPLY, 0)
        if exact:
            self.exact.append(edge + 3)
        return after, apply_edge(edge + 3)

    # An APPLY whose byte 1 may meet a core release, with the acknowledge left unchecked
    def open_apply(self, edge):
        self.open.append(edge + 1)
        return self.frame(edge, [NODE_ID, 0x80 | REG_APPLY, 0, 0], [True, False, True, True])

    def apply_between(self, earliest, low, high):
        edge = max(earliest, self.ring_free)
        while apply_edge(edge + 3) < low:
            edge += 1
        if apply_edge(edge + 3) > high:
            raise ModelError(f"{self.name}: no apply fits between clk edges {low} and {high}")
        return self.apply(edge)

    def aligned_apply(self, earliest):
        # Byte 3 is placed where the next clk edge comes 4 to 9 ns later, to keep
        # the exact first-cell check clear of setup windows in a timed simulation.
        edge = max(earliest, self.ring_free)
        while not 400 <= clk_time(clk_after(ring_time(edge + 3))) - ring_time(edge + 3) <= 900:
            edge += 1
        return self.apply(edge, exact=True)


def ring_at(edge):
    return ring_after(clk_time(edge))


def power_up(case, core_low=8, ring_low=3):
    case.fft = [0] * core_low
    case.ring = [[0, 0, 0, 0] for _ in range(ring_low)]
    return ring_low + 4


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def qpsk(dx, dy, noc, boost, **options):
    return Transmission(dx=dx, dy=dy, noc=noc, constellation=0, injection_db=10.0, boost=boost,
                        **options)


def nuc(dx, dy, noc, boost, **options):
    return Transmission(dx=dx, dy=dy, noc=noc, constellation=1, injection_db=11.5, boost=boost,
                        **options)


def channel_for(case, dx):
    case.channel = Channel(case.rng, max_delay=0.15 * FFT_SIZE / dx)


def start_traffic(case, transmission):
    edge = power_up(case)
    edge = case.configure(edge, transmission.config())
    _, copy = case.apply(edge)
    return copy + START_MARGIN


def case_workload():
    case = Case("workload", 101, "whole 8K symbols back to back at one cell per cycle")
    channel_for(case, 12)
    tx = nuc(12, 2, 6913, 75)
    edge = start_traffic(case, tx)
    for index in range(3):
        edge = case.send(edge, tx, index)
    return case


def case_pattern_8_4():
    case = Case("pattern_8_4", 102, "Dx 8 Dy 4 with gaps of 0 to 40 cycles between symbols, then "
                                   "NOC 385 with gaps of 0 to 12 and a symbol cut short")
    channel_for(case, 8)
    tx = qpsk(8, 4, 577, 70, edge_pilots=False)
    case.notes.append("edge pilots are off, so carriers 0 and NOC - 1 carry data and the gaps "
                      "decide which corrections they see")
    edge = start_traffic(case, tx)
    # The gaps after the warm-up fall in the three ranges (below 4, 4 to 7, 8 and
    # more) that decide whether carrier 0 sees carrier NOC - 3, NOC - 2 or NOC - 1.
    gaps = [0, 1, 11, 40, 3, 7, 8, 0]
    for index, gap in enumerate(gaps):
        start = edge
        edge = case.send(edge, tx, index) + gap
    index = len(gaps)

    # Short gaps with edge pilots, after the warm-up that the new NOC starts
    short = qpsk(8, 4, 385, 70)
    ring = case.configure(ring_at(start + 200), short.config(), tx.config())
    case.apply_between(ring, start + 300, edge - 100)
    case.notes.append(f"from symbol {index}, NOC {short.noc} with edge pilots, whose last column "
                      f"{short.config().last_column} is even like column 0; the change of NOC "
                      f"starts a warm-up of {short.dy} symbols")
    for _ in range(short.dy):
        edge = case.send(edge, short, index) + 3
        index += 1
    case.notes.append(f"symbols {index} to {index + 12}: gaps of 0 to 12 cycles, so that the "
                      f"window reads of the last column meet the pilot accesses of column 0 at "
                      f"every offset")
    first_gap = edge
    for gap in range(13):
        edge = case.send(edge, short, index) + gap
        index += 1
    case.checks.append(lambda core, cells: weighted_from(core, cells, first_gap, 13))

    # Early start in a symbol of Dy 4
    cut_carrier = 200
    cut = case.send(edge, short, index, cut=4 * cut_carrier + 2)
    case.notes.append(f"symbol {index} (phase {index % 4}): the next start cell arrives in place "
                      f"of antenna 2 of carrier {cut_carrier}, so no pilot from that carrier on "
                      f"updates the grid")
    case.checks.append(lambda core, cells: warm_after_cut(core, cells, cut, short.dy))
    edge = cut
    index += 1
    for _ in range(short.dy + 1):
        edge = case.send(edge, short, index) + 3
        index += 1
    return case


# The design specification, sections 2.9 and 2.10, asks for a warm-up of Dy
# symbols after a symbol with an input error, with every data carrier at zero
# weight. The check reads the model's cells, not its warm-up flags.
def warm_after_cut(core, cells, cut_edge, dy, cause="the cut one"):
    following = [symbol.number for symbol in core.symbols if symbol.start >= cut_edge]
    if len(following) < dy + 1:
        raise ModelError(f"only {len(following)} symbols after {cause}")
    for number in following[:dy]:
        weighted = sum(1 for cell in cells if cell.symbol == number and cell.full)
        if weighted:
            raise ModelError(f"symbol {number} after {cause} has {weighted} cells of "
                             f"full weight, expected a warm-up")
    number = following[dy]
    if not any(cell.full for cell in cells if cell.symbol == number):
        raise ModelError(f"symbol {number} still has zero weight after {dy} warm-up symbols")


def weighted_from(core, cells, edge, count):
    numbers = [symbol.number for symbol in core.symbols if symbol.start >= edge][:count]
    for number in numbers:
        if not any(cell.full for cell in cells if cell.symbol == number):
            raise ModelError(f"symbol {number} has no cell of full weight")


# Every data carrier below kz leaves with full weight and none from kz on, where
# the design specification, section 2.9, gives kz = 0 for a cut below the bound.
def cut_weights(core, cells, start, carrier):
    symbol = next(symbol for symbol in core.symbols if symbol.start == start)
    if symbol.error_carrier != carrier or not symbol.cut:
        raise ModelError(f"symbol {symbol.number} is not cut at carrier {carrier}")
    dx = symbol.config.dx
    zero_from = 0 if carrier < CUT_BOUND else max(0, dx * (-(-carrier // dx) - 3))
    for cell in cells:
        if cell.symbol == symbol.number and cell.full != (cell.carrier < zero_from):
            raise ModelError(f"symbol {symbol.number} cut at carrier {carrier}: carrier "
                             f"{cell.carrier} has {'full' if cell.full else 'zero'} weight, "
                             f"kz is {zero_from}")


def case_pattern_16_2():
    case = Case("pattern_16_2", 103, "Dx 16 Dy 2 with the 16-point constellation")
    channel_for(case, 16)
    tx = nuc(16, 2, 385, 72)
    edge = start_traffic(case, tx)

    # Scattered pilots of symbol 3 with one antenna cell tagged otherwise
    retag = {(80, 1): CONTINUAL, (208, 2): DATA, (336, 3): EDGE}
    case.notes.append("symbol 3: antenna 1 of carrier 80 is tagged as a continual pilot, "
                      "antenna 2 of carrier 208 as data and antenna 3 of carrier 336 as an edge "
                      "pilot, so those columns of those antennas keep their old word or take a "
                      "slope over one symbol")

    # Loud data cells in the channel's deepest fade, around carrier 243
    loud = {241: 5 + 5j, 243: -5 + 5j, 245: 5 - 5j}
    case.notes.append(f"symbol 4: the data carriers {', '.join(str(c) for c in loud)}, in the "
                      f"deepest fade of the channel, carry cells of magnitude 5 in I and Q, so that "
                      f"their core-layer value lies beyond 11 bits and the output saturates")
    for index, gap in enumerate([0, 0, 2, 0, 13, 0]):
        start = edge
        edge = case.send(edge, tx, index, retag=retag if index == 3 else None,
                         loud=loud if index == 4 else None) + gap
        if index == 4:
            case.checks.append(lambda core, cells, start=start:
                               saturated_core(case, core, cells, start, loud))
    return case


# The design specification, section 2.7, gives the core-layer cell as sat(z, 10).
# The check takes the value that the true channel equalizes each loud cell to, and
# asks for a component beyond 1,100, so that z leaves 11 bits with a margin for the
# channel estimate, and for the model's cell saturated in every such component.
def saturated_core(case, core, cells, start, loud):
    sent = case.sent[start]
    symbol = next(symbol for symbol in core.symbols if symbol.start == start)
    carriers = np.array(sorted(loud))
    response = case.channel.response(sent.index, carriers)
    received = sent.cells_i[:, carriers] + 1j * sent.cells_q[:, carriers]
    equalized = (2 * (np.conj(response) * received).sum(axis=0)
                 / (np.abs(response) ** 2).sum(axis=0))
    for carrier, value in zip(carriers, equalized):
        cell = next((cell for cell in cells
                     if cell.symbol == symbol.number and cell.carrier == carrier), None)
        if cell is None or not cell.full:
            raise ModelError(f"loud carrier {carrier} of symbol {symbol.number} has no cell of "
                             f"full weight")
        wide = [(part, output) for part, output in zip((value.real, value.imag), cell.cl[:2])
                if abs(part) > 1100]
        if not wide:
            raise ModelError(f"loud carrier {carrier} equalizes to {value:.0f}, inside 1,100")
        for part, output in wide:
            if output != (511 if part > 0 else -512):
                raise ModelError(f"loud carrier {carrier} equalizes to {value:.0f}, but its core "
                                 f"cell is {cell.cl[:2]}")
        case.notes.append(f"loud carrier {carrier} equalizes to {value:.0f} with the true channel, "
                          f"and its core cell is {cell.cl[:2]}")


def case_pattern_change():
    case = Case("pattern_change", 104, "Dx 12 Dy 4, then Dx 12 Dy 2, Dx 16 Dy 2 and Dx 8 Dy 2, "
                                      "each with its warm-up")
    channel_for(case, 16)
    sections = [(qpsk(12, 4, 385, 70), 5), (qpsk(12, 2, 385, 70), 3), (qpsk(16, 2, 385, 70), 3),
                (qpsk(8, 2, 385, 70), 3)]
    case.notes.append("the second apply changes Dy alone and the third Dx alone")
    edge = start_traffic(case, sections[0][0])
    index = 0
    for number, (tx, count) in enumerate(sections):
        for local in range(count):
            start = edge
            edge = case.send(edge, tx, index) + 6
            index += 1
            if local == count - 1 and number + 1 < len(sections):
                following = sections[number + 1][0]
                ring = case.configure(ring_at(start + 200), following.config(), tx.config())
                case.apply_between(ring, start + 300, edge - 100)

    # NOC alone, applied while the input is idle
    wider = qpsk(8, 2, 769, 70)
    ring = case.write(max(case.ring_free, ring_at(edge + 100)), REG_NOC, wider.noc)
    _, copy = case.apply(ring)
    edge = copy + START_MARGIN
    case.notes.append(f"the last apply, made while the input is idle, changes NOC alone to "
                      f"{wider.noc}, whose odd columns from 49 on no pilot has written, so "
                      f"symbols {index} and {index + 1} must be a warm-up")
    change = edge
    for _ in range(wider.dy + 1):
        edge = case.send(edge, wider, index)
        index += 1
    case.checks.append(lambda core, cells: warm_after_cut(core, cells, change, wider.dy,
                                                         "the change of NOC"))
    return case


def case_config_change():
    case = Case("config_change", 105, "QPSK to 16-point with a new injection level between "
                                     "two back-to-back symbols, then two applies in one idle "
                                     "gap, also after a core reset")
    channel_for(case, 16)
    first = qpsk(16, 2, 385, 72)
    second = nuc(16, 2, 385, 72, cancel_trim=-4)
    case.notes.append("the 16-point set trims CANCEL_GAIN by -4 so that the gain is exercised, "
                      "which leaves 3 % of the core point in the enhanced layer")
    edge = start_traffic(case, first)
    for index in range(5):
        start = edge
        edge = case.send(edge, first if index < 3 else second, index)
        if index == 1:
            case.configure(ring_at(start + 200), second.config(), first.config())
        if index == 2:
            case.apply_between(ring_at(start + 200), start + 300, edge - 100)

    # Two applies in one idle gap, then two after a core reset
    middle = qpsk(16, 2, 385, 72, mu=8, cl_shift=1)
    final = qpsk(16, 2, 385, 72, mu=4, el_shift=3, cancel_trim=3)
    index = 5
    edge = double_apply(case, edge + 40, middle, final, second, "in the idle gap")
    for _ in range(2):
        edge = case.send(edge, final, index) + 10
        index += 1

    # The core reset starts a warm-up, so two more symbols show the set
    release = case.core_reset(edge + 1100, 16)
    edge = double_apply(case, release + 40, middle, final, final,
                        f"from clk edge {release + 40}, after a core reset")
    for _ in range(final.dy + 2):
        edge = case.send(edge, final, index) + 10
        index += 1
    return case


# Both copies are made while the FFT input is idle and well inside the
# look-ahead latency of each other, so that the generation bit returns to
# its old value before the units behind the buffer have seen it change.
def double_apply(case, edge, middle, final, previous, where):
    ring = case.configure(ring_at(edge), middle.config(), previous.config())
    ring, first = case.apply(ring)
    ring = case.configure(ring + 10, final.config(), middle.config())
    _, second = case.apply(ring)
    case.notes.append(f"two applies {where}, copied at clk edges {first} and {second}, "
                      f"{second - first} edges apart")
    start = second + START_MARGIN
    case.checks.append(lambda core, cells: config_at(core, start, final.config()))
    return start


def config_at(core, start, config):
    symbol = next((symbol for symbol in core.symbols if symbol.start == start), None)
    if symbol is None or symbol.config != config:
        raise ModelError(f"symbol at clk edge {start} does not take the second apply")


def core_reset_case(name, seed, applies):
    case = Case(name, seed, f"core reset alone in mid-symbol after {applies} "
                            f"apply{'s' if applies > 1 else ''}")
    channel_for(case, 12)
    tx = qpsk(12, 2, 385, 72)
    edge = start_traffic(case, tx)
    config = tx.config()
    cut = 3 if applies == 1 else 4
    for index in range(cut + 1):
        start = edge
        edge = case.send(edge, tx, index)
        if applies == 2 and index == 2:
            changed = replace(tx, mu=10, cl_shift=0, el_shift=3)
            ring = case.configure(ring_at(start + 200), changed.config(), config)
            case.apply_between(ring, start + 300, edge - 100)
            config = changed.config()
    release = case.core_reset(start + 1200, 16)
    ring = case.write(ring_at(release + 40), REG_QPSK, config.qpsk_level)
    case.notes.append("the write after the release must be acknowledged")

    # A whole symbol before the apply must be dropped, which shows that the
    # reset made no apply of its own.
    dropped = edge + 20
    edge = case.send(dropped, tx, cut + 1)
    case.notes.append(f"the symbol sent at clk edge {dropped} comes before the apply and must "
                      f"be dropped")
    _, copy = case.apply_between(max(ring, ring_at(edge)), edge + 10, edge + 400)
    edge = copy + START_MARGIN
    for index in range(cut + 2, cut + 6):
        start = edge
        edge = case.send(edge, tx, index)
        if index == cut + 3:
            case.read(ring_at(start + 900), REG_STATUS)
    return case


def ring_reset_case(name, seed, applies):
    case = Case(name, seed, f"ring reset alone in mid-traffic after {applies} "
                            f"apply{'s' if applies > 1 else ''}")
    channel_for(case, 12)
    tx = qpsk(12, 2, 385, 72)
    edge = start_traffic(case, tx)
    config = tx.config()
    new = nuc(12, 2, 385, 72, cancel_trim=4) if applies == 1 else replace(tx, injection_db=8.0)
    reset_symbol = 2 if applies == 1 else 3
    for index in range(reset_symbol + 3):
        start = edge
        edge = case.send(edge, tx if index <= reset_symbol + 1 else new, index)
        if applies == 2 and index == 2:
            changed = replace(tx, mu=5, cl_shift=1)
            ring = case.configure(ring_at(start + 200), changed.config(), config)
            case.apply_between(ring, start + 300, edge - 100)
            config = changed.config()
        if index == reset_symbol:
            ring = ring_at(start + 700)
            release = ring + 10
            case.ring_to(ring)
            case.ring_to(ring + 3, rst_n=0)
            case.frame(ring + 3, [NODE_ID, 0x80 | REG_CTRL, 0x00, 0x01], rst_n=0)
            case.ring_to(release, rst_n=0)
            case.notes.append(f"ring reset, ring_rst_n low at ring edges {ring} to "
                              f"{release - 1}, with a dropped write frame inside")
            case.notes.append("ring byte 0 at the third edge after ring_rst_n rises")
            ring = case.read(release + 2, REG_CTRL)
            ring = case.write(ring, REG_BOOST, REGISTER_DEFAULTS[REG_BOOST])
            case.read(ring_at(start + 1100), REG_STATUS)
        if index == reset_symbol + 1:
            final = new.config()
            if applies == 2:
                final = replace(new, mu=5, cl_shift=1).config()
            ring = case.configure(ring_at(start + 200), final)
            case.apply_between(ring, start + 300, edge - 100)
    return case


def case_first_cycle():
    case = Case("first_cycle", 110, "transfers at the first accepted edges after the resets "
                                   "and the applies")
    channel_for(case, 8)
    tx = qpsk(8, 2, 385, 64)
    config = tx.config()

    # A core layer alone over a flat channel without noise, under the register
    # defaults and NOC 385, so that every full-weight cell must come out as the
    # point sent, which only the right pilot reference signs give.
    flat = Transmission(dx=8, dy=2, noc=385, constellation=0, injection_db=None, boost=64,
                        snr_db=None, cl_shift=0, el_shift=0)
    case.fft = [0] * 10
    case.ring = [[0, 0, 0, 0] for _ in range(4)]
    case.notes.append("ring byte 0 at ring edge 6, the third edge after ring_rst_n rises")
    ring = case.write(6, REG_NOC, flat.noc)
    defaults = replace(Config.from_registers(REGISTER_DEFAULTS), noc=flat.noc)
    ring = case.configure(ring, flat.config(), previous=defaults)
    ring = case.read(ring, REG_CTRL)
    _, copy = case.aligned_apply(ring)
    case.notes.append(f"start cell at clk edge {copy}, the eighth edge after the apply")
    case.notes.append("symbols 0 to 3: a QPSK core layer alone at QL 91 over a flat channel "
                      "(gain 0.7, phase 0.3 a rad on antenna a) without noise, the other "
                      "registers at their defaults")
    edge = copy
    for index in range(4):
        start = edge
        edge = case.send(edge, flat, index, channel=FlatChannel())
        if index == 2:
            case.read(ring_at(start + 800), REG_STATUS)
    case.checks.append(lambda core, cells: flat_points(case, core, cells))
    release = case.core_reset(start + 1200, 12)
    ring = case.configure(ring_at(release + 40), config, flat.config())
    _, copy = case.aligned_apply(max(ring, ring_at(edge + 10) - 3))
    case.notes.append(f"start cell at clk edge {copy}, the eighth edge after the apply")
    edge = copy
    for index in range(4, 7):
        start = edge
        edge = case.send(edge, tx, index)
        if index == 6:
            ring = case.read(ring_at(start + 800), REG_STATUS)

    # APPLY at each edge of the release window, with rst_n rising late and early in a ring cycle.
    # A ring reset inside each core reset makes the ring wait for the core's release.
    edge = max(edge + 1000, clk_after(ring_time(ring)))
    for byte_edge in range(3, 7):
        for phase in ("late", "early"):
            release = release_at_phase(edge + 40, phase)
            case.core_reset(release - 24, 24)
            first = ring_after(clk_time(release - 1) + RISE_DELAY)
            case.ring_to(first - 6)
            case.ring_to(first - 3, rst_n=0)
            ring = case.open_apply(first + byte_edge - 2)
            ring = case.read(ring + 8, REG_STATUS, check=[True, True, False, False])
            edge = clk_after(ring_time(ring))
    case.notes.append("after symbol 6, eight core resets of 24 cycles, each with a ring reset "
                      "that ends three ring edges before rst_n rises, then an APPLY whose byte 1 "
                      "comes at ring edge 3, 4, 5 or 6 after rst_n rises, which the interface "
                      "leaves open, and a STATUS read that must show the apply pending, copied "
                      "or refused")
    case.notes.append("rst_n rises within 5 ns before a ring_clk edge (late) or within 5 ns after "
                      "one (early), so that the ready flag meets the ring at both ends of its range")
    return case


# Over the flat channel every full-weight core cell must be the point sent. The
# input rounding of 0.7 times the cells and the interpolator rows that sum to 255
# or 257 leave it up to 4 away.
def flat_points(case, core, cells):
    checked = 0
    for symbol in core.symbols:
        sent = case.sent.get(symbol.start)
        if sent is None or sent.transmission.snr_db is not None:
            continue
        for cell in cells:
            if cell.symbol != symbol.number or not cell.full:
                continue
            point = sent.core[int(np.searchsorted(sent.data, cell.carrier))]
            level = 2 * sent.transmission.config().qpsk_level
            target = (int(level * np.sign(point.real)), int(level * np.sign(point.imag)))
            if max(abs(cell.cl[0] - target[0]), abs(cell.cl[1] - target[1])) > 4:
                raise ModelError(f"flat channel: symbol {symbol.number} carrier {cell.carrier} "
                                 f"leaves {cell.cl[:2]}, sent {target}")
            checked += 1
    if not checked:
        raise ModelError("flat channel: no cell of full weight")
    case.notes.append(f"flat channel: {checked} full-weight core cells, each within 4 of the "
                      f"point sent")


# First clk edge of a release at or after `edge` whose rst_n rise lies within
# 5 ns before a ring_clk edge (late) or within 5 ns after one (early)
def release_at_phase(edge, phase):
    while True:
        rise = clk_time(edge - 1) + RISE_DELAY
        before = ring_time(ring_after(rise)) - rise
        if (phase == "late" and before <= 500) or (phase == "early" and before >= 3500):
            return edge
        edge += 1


def case_input_error():
    case = Case("input_error", 111, "a gap in a symbol, a symbol cut short and a phase "
                                   "mismatch, then recovery")
    channel_for(case, 12)
    tx = qpsk(12, 2, 385, 70)
    edge = start_traffic(case, tx)
    noc = tx.noc
    index = 0
    case.notes.append("fft_valid is 0 between the symbols and in the gap of symbol 3, while the "
                      "other FFT inputs carry random bits")
    for number in range(14):
        if number > 0:
            case.noise_to(edge)
        start = edge
        if number == 3:
            case.send(edge, tx, index, cut=4 * (noc - 40) + 1)
            case.noise_to(start + 4 * (noc - 1) + 1)
            case.send(len(case.fft), tx, index + 1, cut=8)
            case.noise_to(len(case.fft) + 20)
            edge = len(case.fft)
            case.notes.append(f"symbol 3: cells stop at antenna 1 of carrier {noc - 40}, and the "
                              f"start cell of symbol 4 arrives at antenna 1 of carrier {noc - 1}, "
                              f"among the stood-in cells, so it is dropped with the 7 cells "
                              f"after it")
            case.notes.append("symbol 4 starts again 20 cycles later")
        elif number == 6:
            edge = case.send(edge, tx, index, cut=4 * 346 + 2)
            case.notes.append("symbol 6: the next start cell arrives in place of antenna 2 of "
                              "carrier 346")
        elif number == 9:
            index += 1
            edge = case.send(edge, tx, index) + 4
            case.notes.append("symbol 9: the pilot phase skips one symbol")
        else:
            edge = case.send(edge, tx, index) + 4
        index += 1
        if number in (5, 11):
            case.read(ring_at(start + 900), REG_STATUS)
        if number == 11:
            case.apply_between(ring_at(start + 1200), start + 1300, edge - 100)
        if number == 12:
            case.read(ring_at(start + 900), REG_STATUS)

    # Early starts near carrier 0 at Dx 8, over a channel that moves from symbol
    # to symbol, so that a column rewritten by the next symbol changes the cells
    cutting = qpsk(8, 2, 385, 70)
    moving = Channel(case.rng, max_delay=0.15 * FFT_SIZE / 8, doppler=0.04)
    ring = case.configure(max(case.ring_free, ring_at(edge + 100)), cutting.config(), tx.config())
    _, copy = case.apply(ring)
    edge = copy + START_MARGIN
    index += index % 2
    case.notes.append(f"last, Dx 8 over a channel with Doppler rotations up to 0.04 cycles "
                      f"per symbol, its warm-up and one whole symbol, then three symbols of "
                      f"phase 1 cut by an early start at carriers 40, {CUT_BOUND - 1} and "
                      f"{CUT_BOUND}, where {CUT_BOUND} is the bound below which the cut symbol "
                      f"has zero weight throughout, each followed by its warm-up and one whole "
                      f"symbol")
    for _ in range(cutting.dy + 1):
        edge = case.send(edge, cutting, index, channel=moving)
        index += 1
    for carrier in (40, CUT_BOUND - 1, CUT_BOUND):
        start = edge
        edge = case.send(edge, cutting, index, cut=4 * carrier, channel=moving)
        index += 1
        case.checks.append(lambda core, cells, start=start, carrier=carrier:
                           cut_weights(core, cells, start, carrier))
        case.checks.append(lambda core, cells, edge=edge:
                           warm_after_cut(core, cells, edge, cutting.dy))
        for _ in range(cutting.dy + 1):
            edge = case.send(edge, cutting, index, channel=moving)
            index += 1
    return case


def case_ring_access():
    case = Case("ring_access", 112, "register reads and writes, refused and foreign frames, "
                                   "with light FFT traffic")
    channel_for(case, 16)
    tx = qpsk(16, 2, 385, 70, cancel_trim=-96, level_trim=3)
    config = tx.config()
    case.test_mode = 1
    case.notes.append("test_mode is 1 and scan_en 0 throughout, so both reset synchronizers "
                      "are bypassed")
    case.notes.append(f"CANCEL_GAIN is {config.cancel_gain}, a quarter, so that part of the "
                      f"core layer stays in the enhanced layer and many of its cells saturate")
    case.notes.append(f"the QPSK level is trimmed by +3 to {config.qpsk_level}")
    ring = power_up(case)
    for register in range(0x0C):
        ring = case.read(ring, register, check=True if register != REG_STATUS else
                         [True, True, False, False])
    case.notes.append("the STATUS read at power-up checks the acknowledge only, because the "
                      "warm-up flag has no defined value before the first symbol")
    patterns = [(REG_CTRL, 0xFFFF), (REG_NOC, 0xFFFF), (REG_BOOST, 0xA5C3), (REG_QPSK, 0x1234),
                (REG_NUC0, 0x1357), (REG_NUC0 + 1, 0x2468), (REG_NUC0 + 2, 0x9ABC),
                (REG_NUC0 + 3, 0xDEF0), (REG_GAIN, 0xBEEF)]
    for register, value in patterns:
        ring = case.write(ring, register, value)
        ring = case.read(ring, register)
    ring = case.read(ring, REG_APPLY)
    ring = case.write(ring, REG_ID, 0x1234)
    ring = case.read(ring, REG_ID)
    ring = case.write(ring, REG_STATUS, 0x00FF)
    ring = case.read(ring, 0x0C)
    ring = case.write(ring, 0x0C, 0x5555)
    ring = case.read(ring, 0x3F)
    ring = case.write(ring, 0x20, 0x0F0F, ack=1)
    ring = case.write(ring, REG_CTRL, 0x0001, address=0x2D)
    ring = case.read(ring, REG_CTRL, address=0x00, ack=1)
    ring = case.frame(ring, [0xFF, 0x42, 0x12, 0x34])
    ring = case.read(ring, REG_CTRL, ack=1)
    ring = case.frame(ring, [NODE_ID], check=True)
    ring = case.frame(ring, [NODE_ID, 0x80 | REG_BOOST, 0x00], check=[True, False, False])
    ring = case.read(ring, REG_BOOST)
    ring = case.frame(ring, [0x11, 0x83])
    ring = case.frame(ring, [NODE_ID, 0x80 | REG_QPSK, 0x00, 0x55, 0xAA, 0x55])
    ring = case.read(ring, REG_QPSK)
    case.notes.append("short frames to the node check byte 0 only, because the acknowledge of "
                      "a frame that ends early is not defined")

    ring = case.configure(ring, config)
    _, copy = case.apply(ring)
    edge = copy + START_MARGIN
    changed = replace(tx, mu=4).config()
    for index in range(5):
        start = edge
        edge = case.send(edge, tx, index) + 300
        if index == 2:
            ring = case.write(ring_at(start + 620), REG_CTRL, changed.registers()[REG_CTRL])
            ring, _ = case.apply(ring)
            ring = case.write(ring, REG_GAIN, 0x1111)
            ring, _ = case.apply(ring)
            ring = case.read(ring, REG_GAIN)
            ring = case.read(ring, REG_STATUS)
            case.notes.append("symbol 2: writes and a second apply while an apply is pending "
                              "are refused")
        if index == 3:
            ring = case.read(ring_at(start + 700), REG_STATUS)
            ring = case.write(ring, REG_GAIN, 0x1111)
            ring = case.read(ring, REG_GAIN)
            ring = case.write(ring, REG_GAIN, changed.registers()[REG_GAIN])
            ring = case.read(ring, REG_CTRL)
    return case


CASE_BUILDERS = {
    "workload":        case_workload,
    "pattern_8_4":     case_pattern_8_4,
    "pattern_16_2":    case_pattern_16_2,
    "pattern_change":  case_pattern_change,
    "config_change":   case_config_change,
    "core_reset_one":  lambda: core_reset_case("core_reset_one", 106, 1),
    "core_reset_two":  lambda: core_reset_case("core_reset_two", 107, 2),
    "ring_reset_one":  lambda: ring_reset_case("ring_reset_one", 108, 1),
    "ring_reset_two":  lambda: ring_reset_case("ring_reset_two", 109, 2),
    "first_cycle":     case_first_cycle,
    "input_error":     case_input_error,
    "ring_access":     case_ring_access,
}


# -----------------------------------------------------------------------------
# Expected outputs and quality
# -----------------------------------------------------------------------------

def expected_ring(case, ring):
    words = []
    for edge, (rst_n, valid, data, check) in enumerate(case.ring):
        expect_valid = expect_data = 0
        if check:
            expected = ring.expected.get(edge)
            if expected is None or UNKNOWN in expected:
                raise ModelError(f"{case.name}: ring edge {edge} is checked but its output "
                                 f"is not determined")
            expect_valid, expect_data = expected
        words.append(pack_ring(rst_n, valid, data, check, expect_valid, expect_data))
    return words


def mer(reference, measured):
    error = np.sum(np.abs(measured - reference) ** 2)
    return 10 * np.log10(np.sum(np.abs(reference) ** 2) / error) if error > 0 else float("inf")


def quality(case, core, cells):
    groups = {}
    by_number = {symbol.number: symbol for symbol in core.symbols}
    for cell in cells:
        if not cell.full:
            continue
        symbol = by_number[cell.symbol]
        sent = case.sent[symbol.start]
        if cell.carrier in sent.loud:
            continue
        tx = sent.transmission
        config = symbol.config
        if (config.dx, config.dy, config.noc, config.constellation) != (
                tx.dx, tx.dy, tx.noc, tx.constellation):
            raise ModelError(f"{case.name}: symbol {symbol.number} received with a pattern "
                             f"other than the one sent")
        if symbol.phase != sent.phase:
            raise ModelError(f"{case.name}: symbol {symbol.number} phase {symbol.phase}, "
                             f"sent {sent.phase}")
        position = int(np.searchsorted(sent.data, cell.carrier))
        alpha, beta = tx.amplitudes
        core_name = "16-point" if tx.constellation else "QPSK"
        layer = (f"enhanced layer {tx.injection_db:.1f} dB below" if beta
                 else "no enhanced layer")
        name = f"Dx {tx.dx} Dy {tx.dy} NOC {tx.noc}, {core_name} core, {layer}"
        group = groups.setdefault(name,
                                  {"core": [], "sent": [], "cell": [], "el": [], "el_sent": [],
                                   "wrong": [], "symbols": set(), "layered": bool(beta)})
        core_point = sent.core[position]
        enhanced = sent.enhanced[position]
        group["core"].append(complex(cell.cl[0], cell.cl[1]) / 256)
        group["sent"].append(alpha * core_point)
        group["cell"].append(alpha * (core_point + beta * enhanced))
        group["el"].append(complex(cell.el[0], cell.el[1]) / 256)
        group["el_sent"].append(enhanced)
        x_i, x_q, point = cell.decision
        right = (np.sign(x_i) == np.sign(core_point.real) and np.sign(x_q) == np.sign(core_point.imag)
                 and (point is None or point == sent.core_index[position]))
        group["wrong"].append(not right)
        group["symbols"].add(symbol.number)
    lines = []
    for name, group in groups.items():
        wrong = np.array(group["wrong"])
        core_mer = mer(np.array(group["sent"]), np.array(group["core"]))
        cell_mer = mer(np.array(group["cell"]), np.array(group["core"]))
        el = np.array(group["el"])
        el_sent = np.array(group["el_sent"])
        lines.append(f"{name}: {len(wrong)} full-weight cells in symbols "
                     f"{sorted(group['symbols'])}")
        lines.append(f"  core-layer MER against the core point {core_mer:6.2f} dB "
                     f"(the enhanced layer counts as error)")
        lines.append(f"  core-layer MER against the whole sent cell {cell_mer:6.2f} dB")
        lines.append(f"  core-layer decision errors {wrong.mean() * 100:6.2f} %")
        if group["layered"]:
            el_mer = mer(el_sent, el)
            el_right = mer(el_sent[~wrong], el[~wrong]) if (~wrong).any() else float("nan")
            lines.append(f"  enhanced-layer MER {el_mer:6.2f} dB, {el_right:6.2f} dB over cells "
                         f"with a right core decision")
    return lines


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def generate(name, taps, directory):
    started = time.time()
    case = CASE_BUILDERS[name]()
    core = CoreInput()
    ring = cosimulate(case.fft, [row[:3] for row in case.ring], core, case.exact, case.open)
    cells = Datapath(taps).run(core.symbols)
    ring_words = expected_ring(case, ring)
    quality_lines = quality(case, core, cells)
    for check in case.checks:
        check(core, cells)

    folder = os.path.join(directory, name)
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "fft.hex"), case.fft, 7)
    write_hex(os.path.join(folder, "ring.hex"), ring_words, 5)
    write_hex(os.path.join(folder, "cl.hex"), [cell.words()[0] for cell in cells], 12)
    write_hex(os.path.join(folder, "el.hex"), [cell.words()[1] for cell in cells], 12)
    write_hex(os.path.join(folder, "test_mode.hex"), [case.test_mode], 1)
    for path, limit in (("fft.hex", 1 << 18), ("ring.hex", 1 << 16), ("cl.hex", 1 << 16)):
        lines = sum(1 for _ in open(os.path.join(folder, path)))
        if lines > limit:
            raise ModelError(f"{name}: {path} has {lines} lines, above {limit}")

    first = core.symbols[0]
    data_cells = sum(1 for cell in cells if cell.symbol == first.number)
    info = [f"case {name}",
            f"{case.summary}",
            f"generated by model/gen_cases.py, seed {case.seed}, INTERP_TAPS {taps}",
            f"symbols {len(core.symbols)} data_cells_per_symbol {data_cells} "
            f"cl_cells {len(cells)} el_cells {len(cells)} fft_words {len(case.fft)} "
            f"ring_words {len(case.ring)}",
            "",
            "Transmission"]
    info += [f"  {tx.describe()}" for tx in case.transmissions]
    info += ["", "Channel"]
    for channel in case.channels:
        info += [f"  {line}" for line in channel.describe()]
    info += ["", "Events"] + [f"  {note}" for note in case.notes]
    info += ["", "Configurations taken by the core"]
    for apply in ring.applies:
        state = (f"copied at clk edge {apply.copy_edge}" if apply.copy_edge is not None
                 else "dropped")
        info.append(f"  apply with copy edge {apply.edge} or later, {state}: "
                    f"{apply.config.describe()}")
    info += ["", "Symbols",
             "  number  start   cells  config        warm  phase  error  mismatch  may_cut"]
    for symbol in core.symbols:
        config = symbol.config
        error = "-" if symbol.error_carrier is None else str(symbol.error_carrier)
        info.append(f"  {symbol.number:6d}  {symbol.start:6d}  {symbol.length:5d}  "
                    f"Dx{config.dx:<2d} Dy{config.dy} {'NUC ' if config.constellation else 'QPSK'}"
                    f"  {'yes' if symbol.warm else 'no':4s}  "
                    f"{'-' if symbol.phase is None else symbol.phase:>5}  {error:>5}  "
                    f"{'yes' if symbol.mismatch else 'no':8s}  {'yes' if symbol.may_cut else 'no'}")
    info += ["", "Ring"]
    info += [f"  ring edge {edge:5d}  {text}" for edge, text in ring.log]
    status = [frame for frame in ring.status_reads if frame.get("value") is not None]
    info += [f"  ring edge {frame['edges'][0]:5d}  STATUS read {frame['value']:#06x}"
             for frame in status]
    clipped = sum(sent.clipped for sent in case.sent.values())
    info += ["", f"Quality of the expected cells against the sent points "
                 f"({clipped} input values clipped)"]
    info += [f"  {line}" for line in quality_lines]
    with open(os.path.join(folder, "info.txt"), "w") as handle:
        handle.write("\n".join(info) + "\n")
    print(f"{name:16s} {len(case.fft):7d} cycles {len(cells):6d} cells "
          f"{time.time() - started:5.1f} s")
    for line in quality_lines:
        print(f"    {line}")


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, help="INTERP_TAPS")
    parser.add_argument("--out", default=CASES, help="output folder")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASE_BUILDERS)
    for name in names:
        if name not in CASE_BUILDERS:
            parser.error(f"unknown case {name}")
        generate(name, arguments.taps, arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
