#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# che_model.py    Bit-exact reference model of Okehampton-CHE
# -----------------------------------------------------------------------------

import argparse
import math
import sys
from collections import deque
from dataclasses import dataclass, replace
from fractions import Fraction

import numpy as np


# -----------------------------------------------------------------------------
# Constants
# -----------------------------------------------------------------------------

NODE_ID        = 0x2C
DEFAULT_TAPS   = 4
MAX_COLUMNS    = 1024
LOOP_LAG       = 12
NOC_MIN        = 385
NOC_MAX        = 6913
SPACINGS       = (8, 12, 16)

# An early start whose first lost carrier lies below this bound leaves every
# data carrier of the cut symbol at zero weight. The bound is the look-ahead
# depth of 256 cycles, which still holds every cell of such a symbol when the
# next symbol's first pilots rewrite the grid.
CUT_BOUND      = 64

# pilot reference sequence of A/322, X^13 + X^4 + X^3 + X + 1
PRBS_SEED      = 0x001B
PRBS_HEAD      = "11011000" "00000001" "01000000" "11101110"

DATA, SCATTERED, CONTINUAL, EDGE = 0, 1, 2, 3

# registers
REG_ID         = 0x00
REG_CTRL       = 0x01
REG_NOC        = 0x02
REG_BOOST      = 0x03
REG_QPSK       = 0x04
REG_NUC0       = 0x05
REG_GAIN       = 0x09
REG_APPLY      = 0x0A
REG_STATUS     = 0x0B

REGISTER_DEFAULTS = {
    0x00: 0xC4E1, 0x01: 0x0060, 0x02: 6913,   0x03: 64,
    0x04: 91,     0x05: 0x5B5B, 0x06: 0x5B5B, 0x07: 0x5B5B,
    0x08: 0x5B5B, 0x09: 0x8040, 0x0A: 0,      0x0B: 0,
}
REGISTER_MASKS = {
    0x01: 0x3FFF, 0x02: 0x1FFF, 0x03: 0x00FF, 0x04: 0x00FF,
    0x05: 0xFFFF, 0x06: 0xFFFF, 0x07: 0xFFFF, 0x08: 0xFFFF,
    0x09: 0xFFFF, 0x0A: 0x0000,
}

# status bits
INPUT_ERROR    = 0
PHASE_MISMATCH = 1
WARM_UP        = 2
CORE_RESET     = 3
APPLY_PENDING  = 4
CONFIG_VALID   = 5

# Status changes are given a window of core cycles, because the specification
# fixes the event and not the cycle in which the flag follows it.
STATUS_SETTLE  = 600
ERROR_SETTLE   = 40

# The core ready flag, which CORE_RESET shows, rises at the sixth clk edge after
# the first edge that samples rst_n high: two edges of the reset synchronizer and
# four of the release count, plus the flag's own.
READY_EDGE     = 6

# A symbol with a cell taken within this many cycles before a core reset may
# lose output cells to the flush.
CUT_LATENCY    = 1000

# margins around the points where the apply outcome is free
APPLY_MARGIN   = 4
RESET_MARGIN   = 20

CLK_PERIOD     = 1266          # 0.01 ns
CLK_OFFSET     = 633
RING_PERIOD    = 4000
RING_OFFSET    = 2000


class ModelError(Exception):
    pass


class AmbiguityError(ModelError):
    pass


# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------

def rsh(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if x < low else high if x > high else x


def usat(x, n):
    high = (1 << n) - 1
    return 0 if x < 0 else high if x > high else x


def sgn(x):
    return 1 if x >= 0 else -1


def rsh_array(x, s):
    s = np.asarray(s, dtype=np.int64)
    bias = np.where(s > 0, np.left_shift(1, np.maximum(s - 1, 0)), 0)
    return np.right_shift(x + bias, s)


def sat_array(x, n):
    return np.clip(x, -(1 << (n - 1)), (1 << (n - 1)) - 1)


def usat_array(x, n):
    return np.clip(x, 0, (1 << n) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# -----------------------------------------------------------------------------
# Clock conversions
# -----------------------------------------------------------------------------

def clk_time(edge):
    return CLK_OFFSET + CLK_PERIOD * edge


def ring_time(edge):
    return RING_OFFSET + RING_PERIOD * edge


def clk_after(time):
    return (time - CLK_OFFSET) // CLK_PERIOD + 1


def ring_after(time):
    return (time - RING_OFFSET) // RING_PERIOD + 1


def apply_edge(ring_edge):
    return clk_after(ring_time(ring_edge)) + 7


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def window_shape(taps):
    if not 4 <= taps <= 8:
        raise ModelError(f"INTERP_TAPS {taps} outside 4 to 8")
    ahead = min(3, taps // 2)
    return ahead, taps - 1 - ahead


def lagrange_table(taps):
    ahead, behind = window_shape(taps)
    nodes = [t - behind for t in range(taps)]
    table = {}
    for dx in SPACINGS:
        rows = []
        for r in range(dx):
            x = Fraction(r, dx)
            row = []
            for t in range(taps):
                basis = Fraction(1)
                for s in range(taps):
                    if s != t:
                        basis *= (x - nodes[s]) / Fraction(nodes[t] - nodes[s])
                row.append(math.floor(256 * basis + Fraction(1, 2)))
            rows.append(row)
        table[dx] = rows
    return table


def edge_weights(dx):
    return [(256 * r + dx // 2) // dx for r in range(dx)]


def reciprocal_tables():
    t0 = [math.floor(Fraction(1 << 29, (1 << 17) + (1 << 11) * i) + Fraction(1, 2))
          for i in range(65)]
    t1 = [t0[i] - t0[i + 1] for i in range(64)]
    return t0, t1


def reference_signs(count=NOC_MAX):
    register = PRBS_SEED
    signs = []
    for _ in range(count):
        signs.append(1 - 2 * (register & 1))
        feedback = (register ^ register >> 1 ^ register >> 3 ^ register >> 4) & 1
        register = register >> 1 | feedback << 12
    return signs


# -----------------------------------------------------------------------------
# Configuration
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    dx: int = 8
    dy: int = 2
    constellation: int = 0
    mu: int = 6
    cl_shift: int = 0
    el_shift: int = 0
    noc: int = 6913
    boost: int = 64
    qpsk_level: int = 91
    nuc_u: tuple = (91, 91, 91, 91)
    nuc_v: tuple = (91, 91, 91, 91)
    cancel_gain: int = 128
    el_gain: int = 64

    @classmethod
    def from_registers(cls, registers):
        ctrl = registers[REG_CTRL]
        nuc = [registers[REG_NUC0 + m] for m in range(4)]
        return cls(dx={0: 8, 1: 12}.get(ctrl & 3, 16),
                   dy=4 if (ctrl >> 2) & 1 else 2,
                   constellation=(ctrl >> 3) & 1,
                   mu=(ctrl >> 4) & 15,
                   cl_shift=(ctrl >> 8) & 7,
                   el_shift=(ctrl >> 11) & 7,
                   noc=registers[REG_NOC] & 0x1FFF,
                   boost=registers[REG_BOOST] & 0xFF,
                   qpsk_level=registers[REG_QPSK] & 0xFF,
                   nuc_u=tuple((value >> 8) & 0xFF for value in nuc),
                   nuc_v=tuple(value & 0xFF for value in nuc),
                   cancel_gain=(registers[REG_GAIN] >> 8) & 0xFF,
                   el_gain=registers[REG_GAIN] & 0xFF)

    def registers(self):
        ctrl = ({8: 0, 12: 1, 16: 2}[self.dx] | (self.dy == 4) << 2 | self.constellation << 3
                | self.mu << 4 | self.cl_shift << 8 | self.el_shift << 11)
        values = {REG_CTRL: ctrl, REG_NOC: self.noc, REG_BOOST: self.boost,
                  REG_QPSK: self.qpsk_level, REG_GAIN: self.cancel_gain << 8 | self.el_gain}
        for m in range(4):
            values[REG_NUC0 + m] = self.nuc_u[m] << 8 | self.nuc_v[m]
        return values

    @property
    def last_column(self):
        return (self.noc - 1) // self.dx

    def check(self):
        if not NOC_MIN <= self.noc <= NOC_MAX:
            raise ModelError(f"NOC {self.noc} outside {NOC_MIN} to {NOC_MAX}")
        if (self.noc - 1) % self.dx:
            raise ModelError(f"NOC - 1 = {self.noc - 1} is not a multiple of Dx {self.dx}")
        if self.last_column >= MAX_COLUMNS:
            raise ModelError(f"{self.last_column + 1} columns exceed the grid")

    def describe(self):
        name = "16-point" if self.constellation else "QPSK"
        return (f"Dx {self.dx} Dy {self.dy} NOC {self.noc} {name} MU {self.mu} "
                f"CL_SHIFT {self.cl_shift} EL_SHIFT {self.el_shift} BOOST {self.boost} "
                f"QL {self.qpsk_level} NUC {list(zip(self.nuc_u, self.nuc_v))} "
                f"CANCEL_GAIN {self.cancel_gain} EL_GAIN {self.el_gain}")


# -----------------------------------------------------------------------------
# FFT port words
# -----------------------------------------------------------------------------

IDLE_WORD = 1 << 24


def pack_fft(rst_n, valid, start, kind, i, q):
    return (rst_n << 24 | valid << 23 | start << 22 | (kind & 3) << 20
            | (i & 0x3FF) << 10 | (q & 0x3FF))


def unpack_fft(word):
    if word >> 25:
        raise ModelError(f"FFT word {word:#x} wider than 25 bits")
    return ((word >> 24) & 1, (word >> 23) & 1, (word >> 22) & 1, (word >> 20) & 3,
            signed(word >> 10, 10), signed(word, 10))


# -----------------------------------------------------------------------------
# Input stage
# -----------------------------------------------------------------------------

@dataclass
class Apply:
    edge: int                  # eighth clk edge after the ring edge
    config: Config
    ring_time: int = None
    exact: bool = False        # the case places a start cell at exactly this edge
    copy_edge: int = None
    copy_low: int = None       # earliest edge at which the hardware may copy
    dropped_edge: int = None


class Symbol:

    def __init__(self, number, start, config, epoch):
        self.number = number
        self.start = start
        self.config = config
        self.epoch = epoch
        self.kinds = []
        self.values_i = []
        self.values_q = []
        self.received = []
        self.standin_from = None
        self.error_carrier = None
        self.cut = False
        self.reset_cut = False
        self.may_cut = False
        self.warm = False
        self.acquire = False
        self.expected_phase = None
        self.phase = None
        self.mismatch = False
        self.ended = False

    @property
    def length(self):
        return len(self.kinds)

    @property
    def planned(self):
        return 4 * self.config.noc

    def take(self, kind, i, q):
        self.kinds.append(kind)
        self.values_i.append(i)
        self.values_q.append(q)
        self.received.append(True)

    def stand_in(self):
        self.kinds.append(DATA)
        self.values_i.append(0)
        self.values_q.append(0)
        self.received.append(False)


class CoreInput:

    def __init__(self, cut_latency=CUT_LATENCY):
        self.cut_latency = cut_latency
        self.symbols = []
        self.applies = []
        self.resets = []
        self.status = []
        self.edge = -1
        self.in_reset = False
        self.first_edge = 0
        self.pending = None
        self.config = None
        self.symbol = None
        self.epoch = 0
        self.restart_warm = True
        self.warm_left = 0
        self.acquire = True
        self.phase = None
        self.pattern_changed = False
        self.recent_starts = deque(maxlen=4)
        for bit, value in ((INPUT_ERROR, 0), (PHASE_MISMATCH, 0), (WARM_UP, None),
                           (CORE_RESET, 1), (CONFIG_VALID, 0)):
            self.status.append((-1, -1, bit, value))

    # status history
    def _status(self, low, high, bit, value):
        self.status.append((low, high, bit, value))

    def status_value(self, low, high):
        value = 0
        for bit in (INPUT_ERROR, PHASE_MISMATCH, WARM_UP, CORE_RESET, CONFIG_VALID):
            current = None
            for event_low, event_high, event_bit, event_value in self.status:
                if event_bit != bit:
                    continue
                if event_high < low:
                    current = event_value
                elif event_low <= high:
                    return None
            if current is None:
                return None
            value |= current << bit
        return value

    # applies
    def offer_apply(self, apply):
        self.applies.append(apply)
        if apply.ring_time is None:
            apply.ring_time = clk_time(apply.edge - 8) + CLK_PERIOD // 2
        if self.in_reset:
            apply.dropped_edge = self.edge
            return
        for reset in self.resets:
            release = clk_time(reset["release"]) if reset["release"] is not None else None
            if release is not None and abs(apply.ring_time - release) < RESET_MARGIN * CLK_PERIOD:
                raise AmbiguityError(f"apply at ring time {apply.ring_time / 100:.2f} ns "
                                     f"too close to the core reset release")
        if self.pending is not None:
            raise ModelError("an apply reached the core while another was pending")
        for start in self.recent_starts:
            self._check_start_against(apply, start)
        self.pending = apply

    def _check_start_against(self, apply, start):
        if apply.exact:
            if apply.edge - 8 <= start < apply.edge:
                raise AmbiguityError(f"start cell at {start} against apply edge {apply.edge}")
            return
        if start - APPLY_MARGIN < apply.edge <= start + 8 + APPLY_MARGIN:
            raise AmbiguityError(f"start cell at {start} against apply edge {apply.edge}")

    def _copy(self, edge):
        apply = self.pending
        apply.config.check()
        apply.copy_edge = edge

        # An idle core may copy as soon as the request arrives, which is no
        # later than the eighth edge.
        apply.copy_low = edge - 7 if edge == apply.edge else edge
        self.pending = None
        old = self.config
        new = apply.config
        if old is None or (old.dx, old.dy, old.noc) != (new.dx, new.dy, new.noc):
            self.pattern_changed = True
        self.config = apply.config
        for bit, value in ((CONFIG_VALID, 1), (INPUT_ERROR, 0), (PHASE_MISMATCH, 0)):
            self._status(apply.copy_low - 1, edge + 2, bit, value)

    # resets
    def _enter_reset(self, edge):
        self.in_reset = True
        if self.symbol is not None:
            self.symbol.reset_cut = True
            self._end_symbol()
        for symbol in self.symbols:
            if symbol.start + symbol.length - 1 >= edge - self.cut_latency:
                symbol.may_cut = True
        if self.pending is not None:
            if abs(self.pending.edge - edge) <= APPLY_MARGIN:
                raise AmbiguityError(f"core reset at {edge} against apply edge {self.pending.edge}")
            self.pending.dropped_edge = edge
            self.pending = None
        self.config = None
        self.epoch += 1
        self.restart_warm = True
        self.acquire = True
        self.pattern_changed = False
        self.resets.append({"assert": edge, "release": None})
        self._status(edge - 1, edge, CORE_RESET, 1)
        for bit, value in ((CONFIG_VALID, 0), (INPUT_ERROR, 0), (PHASE_MISMATCH, 0),
                           (WARM_UP, None)):
            self._status(edge - 1, edge + 1, bit, value)

    # symbols
    def _begin(self, edge):
        config = self.config
        symbol = Symbol(len(self.symbols), edge, config, self.epoch)
        if self.pattern_changed:
            self.restart_warm = True
            self.acquire = True
            self.pattern_changed = False
        if self.restart_warm:
            self.warm_left = config.dy
            self.restart_warm = False
        symbol.warm = self.warm_left > 0
        if symbol.warm:
            self.warm_left -= 1
        symbol.acquire = self.acquire
        self.acquire = False
        if not symbol.acquire:
            symbol.expected_phase = (self.phase + 1) % config.dy
        self.symbols.append(symbol)
        self.symbol = symbol
        self._status(edge - 1, edge + STATUS_SETTLE, WARM_UP, int(symbol.warm))

    def _error(self, symbol, carrier, edge):
        if symbol.error_carrier is None:
            symbol.error_carrier = carrier
            self._status(edge, edge + ERROR_SETTLE, INPUT_ERROR, 1)

    def _end_symbol(self):
        symbol = self.symbol
        self.symbol = None
        symbol.ended = True
        config = symbol.config
        dx, dy = config.dx, config.dy
        limit = symbol.standin_from if symbol.standin_from is not None else symbol.length
        kinds = [symbol.kinds[4 * k] for k in range((limit + 3) // 4)]
        if symbol.acquire:
            first = next((k for k, kind in enumerate(kinds) if kind == SCATTERED), None)
            if first is None or first % dx or first >= dx * dy:
                symbol.mismatch = True
            else:
                symbol.phase = first // dx
        else:
            symbol.phase = symbol.expected_phase
            expected = dx * symbol.phase
            early = any(kind == SCATTERED for kind in kinds[:expected])
            wrong = expected < len(kinds) and kinds[expected] != SCATTERED
            symbol.mismatch = early or wrong
        if symbol.reset_cut:
            return
        if symbol.mismatch:
            self._status(symbol.start, symbol.start + 4 * dx * dy + STATUS_SETTLE,
                         PHASE_MISMATCH, 1)
            self.acquire = True
            self.restart_warm = True
        else:
            self.phase = symbol.phase
        if symbol.error_carrier is not None:
            self.restart_warm = True

    # one clk edge
    def step(self, edge, word):
        if edge != self.edge + 1:
            raise ModelError(f"clk edge {edge} out of order")
        self.edge = edge
        rst_n, valid, start, kind, i, q = unpack_fft(word)
        if edge == 0 and rst_n:
            raise ModelError("the timeline must begin with rst_n low")
        if not rst_n:
            if not self.in_reset and edge > 0:
                self._enter_reset(edge)
            self.in_reset = True
            return
        if self.in_reset:
            self.in_reset = False
            self.first_edge = edge + 2
            if self.resets:
                self.resets[-1]["release"] = edge
            self._status(edge, edge + READY_EDGE, CORE_RESET, 0)
        if edge < self.first_edge:
            return

        starting = bool(valid and start)
        if starting:
            if self.pending is not None:
                self._check_start_against(self.pending, edge)
            self.recent_starts.append(edge)
        if self.pending is not None and edge >= self.pending.edge:
            if self.symbol is None or (starting and self.symbol.standin_from is None):
                self._copy(edge)
        if self.config is None:
            return

        symbol = self.symbol
        if symbol is None:
            if starting:
                self._begin(edge)
                self.symbol.take(kind, i, q)
            return
        position = symbol.length
        if symbol.standin_from is not None:
            symbol.stand_in()
        elif starting:
            self._error(symbol, position // 4, edge)
            symbol.cut = True
            self._end_symbol()
            self._begin(edge)
            self.symbol.take(kind, i, q)
            return
        elif valid:
            symbol.take(kind, i, q)
        else:
            self._error(symbol, position // 4, edge)
            symbol.standin_from = position
            symbol.stand_in()
        if symbol.length == symbol.planned:
            self._end_symbol()

    def finish(self):
        while self.symbol is not None:
            self.step(self.edge + 1, IDLE_WORD)


# -----------------------------------------------------------------------------
# Datapath
# -----------------------------------------------------------------------------

INITIAL_STATE = ((1024, 0, 1024),) * 4


@dataclass
class Cell:
    symbol: int
    may_cut: bool
    first: bool
    carrier: int
    full: bool
    cl: tuple
    el: tuple
    decision: tuple = None

    def words(self):
        head = self.symbol << 32 | int(self.may_cut) << 31 | int(self.first) << 30
        return tuple(head | (i & 0x3FF) << 20 | (q & 0x3FF) << 10 | (csi & 0xFF) << 2
                     for i, q, csi in (self.cl, self.el))


class Datapath:

    def __init__(self, taps=DEFAULT_TAPS):
        self.taps = taps
        self.ahead, self.behind = window_shape(taps)
        self.coefficients = {dx: np.array(rows, dtype=np.int64)
                             for dx, rows in lagrange_table(taps).items()}
        self.t0, self.t1 = reciprocal_tables()
        self.signs = np.array(reference_signs(), dtype=np.int64)
        self.epoch = None
        self._reset()

    def _reset(self):
        shape = (4, MAX_COLUMNS)
        self.grid_e_i = np.zeros(shape, dtype=np.int64)
        self.grid_e_q = np.zeros(shape, dtype=np.int64)
        self.grid_d_i = np.zeros(shape, dtype=np.int64)
        self.grid_d_q = np.zeros(shape, dtype=np.int64)
        self.grid_known = np.zeros(shape, dtype=bool)
        self.visible = INITIAL_STATE
        self.current = INITIAL_STATE
        self.queue = deque()
        self.last_time = None

    # correction state and loop lag
    def _seen_by(self, time):
        while self.queue and self.queue[0][0] <= time - LOOP_LAG:
            self.visible = self.queue.popleft()[1]
        return self.visible

    def _commit(self, time, state):
        if state == self.current:
            return
        self.current = state
        self.queue.append((time, state))

    # pilot updates
    def _update_grid(self, symbol):
        config = symbol.config
        dx, dy = config.dx, config.dy
        limit = symbol.length
        if symbol.error_carrier is not None:
            limit = min(limit, 4 * symbol.error_carrier)
        kinds = np.array(symbol.kinds[:limit], dtype=np.int64)
        received = np.array(symbol.received[:limit], dtype=bool)
        values_i = np.array(symbol.values_i[:limit], dtype=np.int64)
        values_q = np.array(symbol.values_q[:limit], dtype=np.int64)
        slope_shift = dy.bit_length() - 1
        for antenna in range(4):
            positions = np.arange(antenna, limit, 4)
            carriers = positions // 4
            kind = kinds[positions]
            chosen = received[positions] & (carriers % dx == 0) & ((kind == SCATTERED) | (kind == EDGE))
            positions = positions[chosen]
            carriers = carriers[chosen]
            kind = kind[chosen]
            columns = carriers // dx
            sign = self.signs[carriers]
            e_i = sat_array(rsh_array(sign * values_i[positions] * config.boost, 7), 10)
            e_q = sat_array(rsh_array(sign * values_q[positions] * config.boost, 7), 10)
            if symbol.warm:
                d_i = np.zeros_like(e_i)
                d_q = np.zeros_like(e_q)
                known = np.ones(len(columns), dtype=bool)
            else:
                shift = np.where(kind == SCATTERED, slope_shift, 0)
                d_i = sat_array(rsh_array(e_i - self.grid_e_i[antenna, columns], shift), 6)
                d_q = sat_array(rsh_array(e_q - self.grid_e_q[antenna, columns], shift), 6)
                known = self.grid_known[antenna, columns]
            self.grid_e_i[antenna, columns] = e_i
            self.grid_e_q[antenna, columns] = e_q
            self.grid_d_i[antenna, columns] = d_i
            self.grid_d_q[antenna, columns] = d_q
            self.grid_known[antenna, columns] = known

    # extrapolation, interpolation and pre-combining
    def _front(self, symbol, carriers):
        config = symbol.config
        dx, dy = config.dx, config.dy
        last = config.last_column
        columns = np.arange(last + 1)
        age = (symbol.phase - columns) % dy
        age[0] = 0
        age[last] = 0
        j0 = carriers // dx
        r = carriers % dx
        inside = (j0 - self.behind >= 0) & (j0 + self.ahead <= last)
        window = j0[:, None] - self.behind + np.arange(self.taps)[None, :]
        window = np.clip(window, 0, last)
        following = np.minimum(j0 + 1, last)
        coefficients = self.coefficients[dx][r]
        blend = np.array(edge_weights(dx), dtype=np.int64)[r]

        w_i = np.zeros((4, len(carriers)), dtype=np.int64)
        w_q = np.zeros_like(w_i)
        power = np.zeros_like(w_i)
        for antenna in range(4):
            known = self.grid_known[antenna, :last + 1]
            used = np.where(inside, known[window].all(axis=1),
                            known[j0] & np.where(r > 0, known[following], True))
            if not used.all():
                bad = int(carriers[np.argmin(used)])
                raise ModelError(f"symbol {symbol.number} carrier {bad} antenna {antenna} "
                                 f"reads a grid word not written since the warm-up")
            estimate = []
            for field_e, field_d in ((self.grid_e_i, self.grid_d_i),
                                     (self.grid_e_q, self.grid_d_q)):
                h = sat_array(field_e[antenna, :last + 1] + field_d[antenna, :last + 1] * age, 10)
                filtered = sat_array(rsh_array((coefficients * h[window]).sum(axis=1), 8), 10)
                edge = np.where(r == 0, h[j0],
                                sat_array(rsh_array((256 - blend) * h[j0] + blend * h[following], 8), 10))
                estimate.append(np.where(inside, filtered, edge))
            h_i, h_q = estimate
            positions = 4 * carriers + antenna
            y_i = np.array(symbol.values_i, dtype=np.int64)[positions]
            y_q = np.array(symbol.values_q, dtype=np.int64)[positions]
            w_i[antenna] = sat_array(rsh_array(h_i * y_i + h_q * y_q, 6), 12)
            w_q[antenna] = sat_array(rsh_array(h_i * y_q - h_q * y_i, 6), 12)
            power[antenna] = usat_array(rsh_array(h_i * h_i + h_q * h_q, 6), 12)
        return w_i.T.tolist(), w_q.T.tolist(), power.T.tolist()

    # loop arithmetic
    @staticmethod
    def _combine(state, w_i, w_q, power):
        s_i = s_q = p = 0
        for a in range(4):
            c_i, c_q, k = state[a]
            s_i += rsh(c_i * w_i[a] + c_q * w_q[a], 8)
            s_q += rsh(c_i * w_q[a] - c_q * w_i[a], 8)
            p += rsh(k * power[a], 8)
        if not (-(1 << 18) <= s_i < (1 << 18) and -(1 << 18) <= s_q < (1 << 18) and 0 <= p < (1 << 18)):
            raise ModelError(f"sums S ({s_i}, {s_q}) or P {p} exceed 19 and 18 bits")
        return s_i, s_q, p

    def _divide(self, s_i, s_q, p):
        if p == 0:
            return 0, 0
        n = p.bit_length() - 1
        m = p << (17 - n)
        index = (m >> 11) & 63
        fraction = (m >> 4) & 127
        reciprocal = self.t0[index] - rsh(self.t1[index] * fraction, 7)
        result = []
        for s in (s_i, s_q):
            normalized = sat(rsh(s << (17 - n), 7), 14)
            result.append(sat(rsh(normalized * reciprocal, 14), 11))
        return tuple(result)

    @staticmethod
    def _decide(z_i, z_q, config):
        if config.constellation == 0:
            level = 2 * config.qpsk_level
            return sgn(z_i) * level, sgn(z_q) * level, None
        a_i, a_q = abs(z_i), abs(z_q)
        best = None
        for m in range(4):
            distance = (a_i - 2 * config.nuc_u[m]) ** 2 + (a_q - 2 * config.nuc_v[m]) ** 2
            if best is None or distance < best[0]:
                best = (distance, m)
        m = best[1]
        return sgn(z_i) * 2 * config.nuc_u[m], sgn(z_q) * 2 * config.nuc_v[m], m

    def _carrier(self, time, config, w_i, w_q, power):
        used = self._seen_by(time)
        s_i, s_q, p = self._combine(used, w_i, w_q, power)
        z_i, z_q = self._divide(s_i, s_q, p)
        x_i, x_q, point = self._decide(z_i, z_q, config)
        x2 = rsh(x_i * x_i + x_q * x_q, 8)
        step = 8 - min(config.mu, 8)
        updated = []
        for a in range(4):
            c_i, c_q, _ = used[a]
            rc_i = rsh(c_i * power[a], 10)
            rc_q = rsh(c_q * power[a], 10)
            e_i = x_i * w_i[a] + x_q * w_q[a] - x2 * rc_i
            e_q = x_i * w_q[a] - x_q * w_i[a] - x2 * rc_q
            now_i, now_q, _ = self.current[a]
            new_i = sat(now_i + rsh(e_i << step, 14), 12)
            new_q = sat(now_q + rsh(e_q << step, 14), 12)
            updated.append((new_i, new_q, usat(rsh(new_i * new_i + new_q * new_q, 10), 12)))
        updated = tuple(updated)
        self._commit(time, updated)

        s2_i, s2_q, p2 = self._combine(updated, w_i, w_q, power)
        y_i, y_q = self._divide(s2_i, s2_q, p2)
        d_i = y_i - rsh(x_i * config.cancel_gain, 7)
        d_q = y_q - rsh(x_q * config.cancel_gain, 7)
        core = (sat(z_i, 10), sat(z_q, 10), usat(rsh(p, 4 + config.cl_shift), 8))
        enhanced = (sat(rsh(d_i * config.el_gain, 6), 10), sat(rsh(d_q * config.el_gain, 6), 10),
                    usat(rsh(p2, 4 + config.el_shift), 8))
        return core, enhanced, (x_i, x_q, point)

    # zero-weight span of an input error
    def _zero_from(self, symbol):
        carrier = symbol.error_carrier
        if carrier is None:
            return None
        dx = symbol.config.dx
        if symbol.cut and carrier < CUT_BOUND:
            return 0
        return max(0, dx * (-(-carrier // dx) - 3))

    # symbols
    def run(self, symbols):
        cells = []
        for symbol in symbols:
            cells.extend(self._symbol(symbol))
        return cells

    def _symbol(self, symbol):
        if symbol.epoch != self.epoch:
            self._reset()
            self.epoch = symbol.epoch
        config = symbol.config
        self._update_grid(symbol)

        complete = symbol.length // 4
        kinds = symbol.kinds
        data = [k for k in range(complete) if kinds[4 * k] == DATA]
        zero_from = self._zero_from(symbol)
        silent = symbol.warm or symbol.mismatch
        full = [k for k in data if not silent and (zero_from is None or k < zero_from)]
        if full:
            front = self._front(symbol, np.array(full, dtype=np.int64))
            fronts = dict(zip(full, zip(*front)))
        else:
            fronts = {}

        cells = []
        for index, k in enumerate(data):
            time = symbol.start + 4 * k
            if self.last_time is not None and time <= self.last_time:
                raise ModelError("carrier times must increase")
            self.last_time = time
            first = index == 0
            front = fronts.get(k)
            if front is None:
                if symbol.warm:
                    self._commit(time, INITIAL_STATE)
                cells.append(Cell(symbol.number, symbol.may_cut, first, k, False,
                                  (0, 0, 0), (0, 0, 0)))
                continue
            core, enhanced, decision = self._carrier(time, config, *front)
            cells.append(Cell(symbol.number, symbol.may_cut, first, k, True, core, enhanced,
                              decision))
        return cells


# -----------------------------------------------------------------------------
# Whole block without the ring
# -----------------------------------------------------------------------------

def run(words, applies, taps=DEFAULT_TAPS, cut_latency=CUT_LATENCY):
    core = CoreInput(cut_latency)
    waiting = sorted(applies, key=lambda apply: apply.edge)
    for edge, word in enumerate(words):
        while waiting and waiting[0].edge - 8 <= edge:
            core.offer_apply(waiting.pop(0))
        core.step(edge, word)
    edge = len(words)
    while waiting:
        core.offer_apply(waiting.pop(0))
        while core.pending is not None:
            core.step(edge, IDLE_WORD)
            edge += 1
    core.finish()
    return core, Datapath(taps).run(core.symbols)


# -----------------------------------------------------------------------------
# Table printout
# -----------------------------------------------------------------------------

def print_tables(taps, out=sys.stdout):
    ahead, behind = window_shape(taps)
    table = lagrange_table(taps)
    out.write(f"Interpolator coefficients C[Dx][r][t], INTERP_TAPS {taps}, "
              f"taps at columns j0-{behind} to j0+{ahead}\n")
    for dx in SPACINGS:
        out.write(f"\nDx {dx}\n")
        out.write("  r " + "".join(f"{f't{t}':>7}" for t in range(taps)) + "    sum      F\n")
        weights = edge_weights(dx)
        for r, row in enumerate(table[dx]):
            out.write(f"{r:3d} " + "".join(f"{value:7d}" for value in row)
                      + f"{sum(row):7d}{weights[r]:7d}\n")
    t0, t1 = reciprocal_tables()
    out.write("\nReciprocal tables\n")
    out.write("  i     T0     T1\n")
    for i in range(65):
        second = f"{t1[i]:7d}" if i < 64 else "      -"
        out.write(f"{i:3d}{t0[i]:7d}{second}\n")


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def _flat_case(noc=385, dx=8, dy=2, symbols=4, level=90, corrupt=None):
    config = Config(dx=dx, dy=dy, noc=noc, boost=64, qpsk_level=level, mu=6, cl_shift=2,
                    el_shift=2, cancel_gain=128, el_gain=64)
    signs = reference_signs(noc)
    words = [0] * 8
    apply = Apply(edge=40, config=config)
    words += [IDLE_WORD] * 40
    points = []
    rng = np.random.default_rng(1)
    for index in range(symbols):
        phase = index % dy
        start = len(words)
        symbol_points = {}
        for k in range(noc):
            if k % (dx * dy) == dx * phase:
                kind, value = SCATTERED, (2 * 128 * signs[k], 0)
            elif k in (0, noc - 1):
                kind, value = EDGE, (2 * 128 * signs[k], 0)
            else:
                bits = rng.integers(0, 2, 2)
                value = (int(90 * (1 - 2 * bits[0])), int(90 * (1 - 2 * bits[1])))
                kind = DATA
                symbol_points[k] = value
            for antenna in range(4):
                words.append(pack_fft(1, 1, int(k == 0 and antenna == 0), kind, *value))
        points.append((start, symbol_points))
        words += [IDLE_WORD] * 5
    if corrupt is not None:
        words = corrupt(words)
    return words, [apply], points


def selftest():
    failures = []

    def check(condition, text):
        print(("PASS " if condition else "FAIL ") + text)
        if not condition:
            failures.append(text)

    # tables
    for taps in range(4, 9):
        ahead, behind = window_shape(taps)
        table = lagrange_table(taps)
        for dx in SPACINGS:
            check(table[dx][0] == [256 if t == behind else 0 for t in range(taps)],
                  f"taps {taps} Dx {dx}: r = 0 selects column j0 alone")
            check(all(abs(sum(row) - 256) <= taps for row in table[dx]),
                  f"taps {taps} Dx {dx}: every row sums to 256 within the rounding")
    t0, t1 = reciprocal_tables()
    check(t0[0] == 4096 and t0[64] == 2048, "T0 spans 4096 to 2048")
    datapath = Datapath()
    worst = 0
    for p in range(1, 1 << 18, 37):
        z, _ = datapath._divide(p, 0, p)
        worst = max(worst, abs(z - 256))
    check(worst <= 1, f"S / P with S = P gives 256 within 1 (worst {worst})")

    # pilot reference sequence
    head = "".join("1" if sign < 0 else "0" for sign in reference_signs(32))
    check(head == PRBS_HEAD, f"reference bits of carriers 0 to 31 are {head}")

    # operators
    check(rsh(-3, 1) == -1 and rsh(3, 1) == 2 and rsh(-5, 2) == -1, "rsh rounds half up")
    check(sat(600, 10) == 511 and sat(-600, 10) == -512 and usat(-1, 8) == 0, "saturation")

    # loop lag
    datapath = Datapath()
    for time, value in ((0, 1), (4, 2), (8, 3)):
        datapath._commit(time, ((value, 0, 0),) * 4)
    check(datapath._seen_by(11)[0][0] == 1024, "a carrier 11 cycles later sees no update")
    check(datapath._seen_by(12)[0][0] == 1, "a carrier 12 cycles later sees the update")
    check(datapath._seen_by(20)[0][0] == 3, "updates are seen in order")

    # Flat channel without noise.  The rows for some offsets sum to 255 or 257,
    # so those carriers may leave 2 away from the sent point.
    words, applies, points = _flat_case()
    core, cells = run(words, applies)
    expected = {}
    for symbol in core.symbols:
        for start, symbol_points in points:
            if start == symbol.start:
                expected[symbol.number] = symbol_points
    full = [cell for cell in cells if cell.full]
    errors = [max(abs(cell.cl[0] - 2 * expected[cell.symbol][cell.carrier][0]),
                  abs(cell.cl[1] - 2 * expected[cell.symbol][cell.carrier][1])) for cell in full]
    check(len(core.symbols) == 4 and [s.warm for s in core.symbols] == [True, True, False, False],
          "four symbols, the first two in warm-up")
    check(len(full) > 0 and max(errors) <= 2,
          f"flat channel: core-layer cells equal the sent points within 2 (worst {max(errors)})")

    # Bad inputs must be refused.  The ring model raises the errors of the
    # imported module, which differ from this one's when it runs as a script.
    import che_model
    errors = (ModelError, che_model.ModelError)

    def refused(function, text):
        try:
            function()
        except errors as error:
            print(f"PASS {text} is refused: {error}")
            return
        print(f"FAIL {text} was accepted")
        failures.append(text)

    refused(lambda: Config(dx=12, noc=391).check(), "NOC - 1 not a multiple of Dx")
    refused(lambda: run([IDLE_WORD] + words[1:], applies), "a timeline that starts out of reset")
    refused(lambda: run([word | 1 << 25 for word in words], applies), "a 26-bit FFT word")
    core, _ = run(words, applies)
    for symbol in core.symbols:
        symbol.warm = False
    refused(lambda: Datapath().run(core.symbols),
            "symbols without their warm-up (unwritten grid words)")
    near = Apply(edge=48 + 2, config=applies[0].config)
    refused(lambda: run(words, [near]), "an apply two edges before a symbol start")

    # Ring write while the pending flag clears: the copy lands at ring edge 16.
    from ring_model import cosimulate
    ring = [(0, 0, 0)] * 3 + [(1, 0, 0)] * 7
    ring += [(1, 1, byte) for byte in (NODE_ID, 0x80 | REG_APPLY, 0, 0)] + [(1, 0, 0)]
    ring += [(1, 1, byte) for byte in (NODE_ID, 0x80 | REG_BOOST, 0, 70)] + [(1, 0, 0)]
    refused(lambda: cosimulate([0] * 8 + [IDLE_WORD] * 100, ring, CoreInput()),
            "a ring write inside the window where the apply acknowledge arrives")

    print(f"{len(failures)} failures")
    return not failures


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Okehampton-CHE reference model")
    parser.add_argument("--tables", action="store_true", help="print the coefficient tables")
    parser.add_argument("--taps", type=int, default=DEFAULT_TAPS, help="INTERP_TAPS")
    parser.add_argument("--selftest", action="store_true", help="run the self-test")
    arguments = parser.parse_args()
    if arguments.tables:
        print_tables(arguments.taps)
    if arguments.selftest:
        return 0 if selftest() else 1
    if not (arguments.tables or arguments.selftest):
        parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
