#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ring_model.py    Ring node model and ring-core co-simulation
# -----------------------------------------------------------------------------

from che_model import (APPLY_PENDING, CLK_PERIOD, CORE_RESET, IDLE_WORD, NODE_ID, REG_APPLY,
                       REG_ID, REG_STATUS, REGISTER_DEFAULTS, REGISTER_MASKS, RING_PERIOD,
                       AmbiguityError, Apply, Config, ModelError, apply_edge, clk_after,
                       clk_time, ring_after, ring_time)

UNKNOWN = "unknown"

APPLY_FAILED = 6

# ring edges after a core reset release before a dropped apply is surely cleared
DROP_SETTLE = 8

# The core ready flag reaches the ring from the third to the sixth ring edge
# after the rst_n pin rises. Counted from the clk edge before the pin, the
# count can be one too high, so the flag is surely low up to edge 2 and
# surely high from edge 8.
READY_LOW_LAST = 2
READY_HIGH_FIRST = 8

# ring edges from the copy to the ring side's own record of the acknowledge
ACK_EARLY = 2
ACK_LATE = 3


def pack_ring(rst_n, valid, data, check=0, expect_valid=0, expect_data=0):
    return (rst_n << 19 | valid << 18 | (data & 0xFF) << 10 | check << 9
            | expect_valid << 8 | (expect_data & 0xFF))


class RingNode:

    def __init__(self, core, exact_edges=(), open_edges=()):
        self.core = core
        self.exact_edges = set(exact_edges)
        self.open_edges = set(open_edges)
        self.registers = dict(REGISTER_DEFAULTS)
        self.in_reset = False
        self.first_edge = 0
        self.pending = None
        self.frame = None
        self.expected = {}
        self.status_reads = []
        self.applies = []
        self.log = []
        self.edge = -1
        self.core_changes = []
        self.failed_events = []
        self.taken_applies = []

    # apply pending flag as seen at one ring edge
    def _pending(self, edge):
        apply = self.pending
        if apply is None:
            return False
        if apply.copy_edge is not None:
            if edge < ring_after(clk_time(apply.copy_low)):
                return True
            if edge <= ring_after(clk_time(apply.copy_edge)) + 3:
                return UNKNOWN
            self.pending = None
            return False
        if apply.dropped_edge is not None:
            release = None
            for reset in self.core.resets:
                if reset["assert"] <= apply.dropped_edge:
                    release = reset["release"]
            if release is None or edge < ring_after(clk_time(release + 2)) + DROP_SETTLE:
                return UNKNOWN
            self.pending = None
            return False
        return True

    # core ready flag as the ring sees it from ring edge `edge` to the next
    def _core_ready(self, edge):
        last = None
        for clk_edge, in_reset in self.core_changes:
            if clk_time(clk_edge - 1) >= ring_time(edge + 1):
                break
            last = (clk_edge, in_reset)
        if last is None:
            return 0
        clk_edge, in_reset = last
        if in_reset:
            return UNKNOWN if clk_time(clk_edge) > ring_time(edge + 1) - CLK_PERIOD else 0
        count = edge - ring_after(clk_time(clk_edge - 1)) + 1
        if count <= READY_LOW_LAST:
            return 0
        if count >= READY_HIGH_FIRST:
            return 1
        return UNKNOWN

    # APPLY_FAILED after ring edge `edge`: None while it may be changing
    def _failed(self, edge):
        value = 0
        for low, high, event in sorted(self.failed_events, key=lambda item: item[0]):
            if high <= edge:
                value = event
            elif low <= edge:
                return None
        return value

    # A core reset before the acknowledge reaches the ring cancels the apply.
    def _cancellations(self):
        for commit, apply in self.taken_applies:
            decided = ring_time(commit - 1)
            for clk_edge, in_reset in self.core_changes:
                if not in_reset or clk_time(clk_edge) <= decided:
                    continue
                fall_low = max(ring_after(clk_time(clk_edge - 1)), commit + 2)
                fall_high = max(ring_after(clk_time(clk_edge)), commit + 2)
                if apply.copy_edge is None:
                    self.failed_events.append((fall_low, fall_high, 1))
                else:
                    seen = ring_after(clk_time(apply.copy_edge))
                    if clk_time(clk_edge) < ring_time(seen + ACK_EARLY - 1):
                        self.failed_events.append((fall_low, fall_high, 1))
                    elif clk_time(clk_edge - 1) <= ring_time(seen + ACK_LATE):
                        self.failed_events.append((fall_low, fall_high, None))
                break

    def _read(self, register):
        if register == REG_ID:
            return REGISTER_DEFAULTS[REG_ID]
        if register in (REG_APPLY,):
            return 0
        return self.registers[register]

    def _end_frame(self):
        frame = self.frame
        self.frame = None
        if frame is None or len(frame["edges"]) >= 4 or frame["address"] != NODE_ID:
            return
        for edge in frame["edges"][1:]:
            self.expected[edge] = None
        frame["short"] = True
        if frame.get("status"):
            self.status_reads.remove(frame)

    def _enter_reset(self, edge):
        state = self._pending(edge)
        if state is UNKNOWN or (state and self.pending is not None
                                and self.pending.copy_edge is None):
            raise AmbiguityError(f"ring reset at edge {edge} while an apply is pending")
        self.pending = None
        self.registers = dict(REGISTER_DEFAULTS)
        self.failed_events.append((edge, edge, 0))
        self.log.append((edge, "ring reset"))

    def step(self, edge, rst_n, valid, data):
        if edge != self.edge + 1:
            raise ModelError(f"ring edge {edge} out of order")
        self.edge = edge
        if edge == 0 and rst_n:
            raise ModelError("the ring timeline must begin with ring_rst_n low")
        if not rst_n:
            if not self.in_reset and edge > 0:
                self._enter_reset(edge)
            self.in_reset = True
            self._end_frame()
            self.expected[edge] = (0, 0)
            return
        if self.in_reset:
            self.in_reset = False
            self.first_edge = edge + 2
        if edge < self.first_edge:
            self.expected[edge] = (0, 0)
            return
        if not valid:
            self._end_frame()
            self.expected[edge] = None
            return

        if self.frame is None:
            self.frame = {"edges": [], "address": data, "pending": [], "first_edge": self.first_edge}
        frame = self.frame
        index = len(frame["edges"])
        frame["edges"].append(edge)
        frame["pending"].append(self._pending(edge))
        out = data
        if index == 1:
            frame["write"] = data >> 7
            frame["register"] = register = data & 0x3F
            ours = frame["address"] == NODE_ID
            if not ours:
                taken = False
            elif not frame["write"]:
                taken = register <= REG_STATUS
            elif 1 <= register <= REG_APPLY:
                states = frame["pending"]
                if UNKNOWN in states or len(set(states)) > 1:
                    raise AmbiguityError(f"write at ring edge {edge} against a clearing apply")
                taken = not states[-1]
                if taken and register == REG_APPLY and edge in self.open_edges:
                    # Byte 1 in the edges of a core release that the interface leaves open.
                    # The outcome is not modelled, so no later STATUS value is determined.
                    frame["taken"] = False
                    self.failed_events.append((edge + 1, edge + 1, None))
                    self.log.append((edge, "APPLY against a core release, outcome open"))
                    self.expected[edge] = (1, UNKNOWN)
                    return
                if taken and register == REG_APPLY:
                    ready = self._core_ready(edge)
                    if ready is UNKNOWN:
                        raise AmbiguityError(f"APPLY at ring edge {edge} against a core reset")
                    frame["ready"] = ready
                    if not ready:
                        taken = False
                        self.failed_events.append((edge + 1, edge + 1, 1))
                        self.log.append((edge, "APPLY refused, core in reset"))
            else:
                taken = False
            frame["taken"] = taken
            if taken:
                out = data | 0x40
        elif index == 2:
            frame["high"] = data
            if frame["taken"] and not frame["write"]:
                if frame["register"] == REG_STATUS:
                    frame["status"] = True
                    self.status_reads.append(frame)
                    out = UNKNOWN
                else:
                    frame["value"] = self._read(frame["register"])
                    out = frame["value"] >> 8
        elif index == 3 and frame["taken"]:
            if frame["write"]:
                states = frame["pending"]
                if UNKNOWN in states or len(set(states)) > 1:
                    raise AmbiguityError(f"write at ring edge {edge} against a clearing apply")
                register = frame["register"]
                value = frame["high"] << 8 | data
                if register == REG_APPLY:
                    if self._core_ready(frame["edges"][1]) != frame["ready"]:
                        raise AmbiguityError(f"APPLY at ring edge {frame['edges'][1]} against a "
                                             f"core reset")
                    self.failed_events.append((edge + 1, edge + 1, 0))
                    apply = Apply(edge=apply_edge(edge),
                                  config=Config.from_registers(self.registers),
                                  ring_time=ring_time(edge), exact=edge in self.exact_edges)
                    self.pending = apply
                    self.applies.append(apply)
                    self.taken_applies.append((edge, apply))
                    self.core.offer_apply(apply)
                    self.log.append((edge, f"apply, copy edge {apply.edge} or later"))
                else:
                    self.registers[register] = value & REGISTER_MASKS[register]
                    self.log.append((edge, f"write {register:#04x} = "
                                           f"{self.registers[register]:#06x}"))
            elif frame["register"] == REG_STATUS:
                out = UNKNOWN
            else:
                out = frame["value"] & 0xFF
        self.expected[edge] = (1, out)

    def resolve_status(self):
        self._cancellations()
        for frame in self.status_reads:
            first, last = frame["edges"][0], frame["edges"][3]
            low = clk_after(ring_time(first) - 3 * RING_PERIOD) - 2
            high = clk_after(ring_time(last))
            value = self.core.status_value(low, high)
            states = frame["pending"]
            ready = self._core_ready(frame["edges"][2])
            failed = self._failed(frame["edges"][2])
            if first < frame["first_edge"] + 4 or value is None or UNKNOWN in states \
                    or len(set(states)) > 1 or ready is UNKNOWN or failed is None:
                frame["value"] = None
                self.expected[frame["edges"][2]] = None
                self.expected[frame["edges"][3]] = None
                continue
            value &= ~(1 << CORE_RESET)
            value |= int(not ready) << CORE_RESET | int(states[0]) << APPLY_PENDING
            value |= failed << APPLY_FAILED
            frame["value"] = value
            self.expected[frame["edges"][2]] = (1, value >> 8)
            self.expected[frame["edges"][3]] = (1, value & 0xFF)


def cosimulate(fft_words, ring_inputs, core, exact_edges=(), open_edges=()):
    ring = RingNode(core, exact_edges, open_edges)
    n = m = 0
    while n < len(fft_words) or m < len(ring_inputs):
        if m < len(ring_inputs) and ring_time(m) < clk_time(n):
            ring.step(m, *ring_inputs[m])
            m += 1
        else:
            in_reset = core.in_reset
            core.step(n, fft_words[n] if n < len(fft_words) else IDLE_WORD)
            if core.in_reset != in_reset:
                ring.core_changes.append((n, core.in_reset))
            n += 1
    core.finish()
    while core.pending is not None:
        core.step(core.edge + 1, IDLE_WORD)
    ring.resolve_status()
    return ring
