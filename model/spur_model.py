#!/usr/bin/env python3
# ============================================================================
# spur_model.py -- bit-exact sample-level model of the spur canceller
# ============================================================================

import argparse
import math
import sys
from collections import deque

# ----------------------------------------------------------------------------
# Block constants
# ----------------------------------------------------------------------------

DEFAULT_LANES = 6
OPERANDS = 8
WINDOW = 1024
MARKER = 0xC5

SET_TAPS = 1
SET_GAIN = 2
SET_STEP = 3
SET_FLOOR = 4
SET_ADAPT = 5
LOAD = 6
READBACK = 7
RESTART = 8
SET_HOLD = 10
HOLD_EDIT = 11

PACKET_BEATS = {SET_TAPS: 2, SET_GAIN: 1, SET_STEP: 1, SET_FLOOR: 1,
                SET_ADAPT: 1, LOAD: 3, READBACK: 1, RESTART: 1}
LANE_CHECKED = (SET_TAPS, LOAD, READBACK)
CHANGE_OPCODES = (SET_TAPS, SET_GAIN, RESTART)

ZERO = (0, 0)

# Lane counts whose block knows SET_HOLD and HOLD_EDIT. The six-lane block
# has them from releases 1.3 and 1.5, and the seven-lane derivative keeps
# release 1.2, where opcodes 10 and 11 are unknown. The committed cases of
# releases before 1.5 send opcode 11 only as one-beat packets, which every
# release drops.
HOLD_LANE_COUNTS = (6,)

# Fields of the second beat of HOLD_EDIT
EDIT_SET_SHIFT = 0
EDIT_CLEAR_SHIFT = 16

# A sample with this many reference samples behind it ahead of a packet has
# begun its filter frame at least a frame before the packet is applied. At
# most three wait in the reference buffer, one is admitted per frame, and
# the filter frame is an admitted sample's third.
HOLD_REACH = 6


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Fixed-point arithmetic
# ----------------------------------------------------------------------------

def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Basis generator
# ----------------------------------------------------------------------------

SINE = [math.floor(32767 * math.sin(math.pi / 2 * j / 256) + 0.5)
        for j in range(257)]
SINE.append(SINE[256])


def quarter_wave(u):
    i = u >> 6
    f = u & 63
    return SINE[i] + (((SINE[i + 1] - SINE[i]) * f) >> 6)


def phasor(phase):
    quadrant = (phase >> 14) & 3
    u = phase & 0x3FFF
    rising = quarter_wave(u)
    falling = quarter_wave(16384 - u)
    if quadrant == 0:
        return falling, rising
    if quadrant == 1:
        return -rising, falling
    if quadrant == 2:
        return -falling, -rising
    return rising, -falling


def basis_terms(phase, count):
    cos, sin = phasor(phase)
    activity = count * 32
    power = activity
    terms = []
    for _ in range(4):
        terms.append(((cos * power) >> 15, (sin * power) >> 15))
        power = (power * activity) >> 15
    return terms


# ----------------------------------------------------------------------------
# Configuration copy
# ----------------------------------------------------------------------------

class Config:
    def __init__(self, lanes):
        self.taps = [(0, 0)] * lanes
        self.gain = 0
        self.step = 0
        self.floor = 0
        self.adapt = 0
        self.hold = 0

    def copy(self):
        other = Config(len(self.taps))
        other.taps = list(self.taps)
        other.gain = self.gain
        other.step = self.step
        other.floor = self.floor
        other.adapt = self.adapt
        other.hold = self.hold
        return other


class Sample:
    pass


class Readback:
    pass


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class SpurModel:
    def __init__(self, lanes=DEFAULT_LANES):
        self.lanes = lanes
        self.packet_beats = dict(PACKET_BEATS)
        if lanes in HOLD_LANE_COUNTS:
            self.packet_beats[SET_HOLD] = 1
            self.packet_beats[HOLD_EDIT] = 2
        self.epoch = 0
        self.expect = []
        self.records = []
        self.trace = []
        self.line_number = 0
        self.last_kind = None
        self.barrier_due = False
        self.ref_sequence = 0
        self.reset()

    def reset(self):
        self.coef = [[[0, 0] for _ in range(64)] for _ in range(self.lanes)]
        self.config = Config(self.lanes)
        self.change_pending = True
        self.synchronized = False
        self.accepted = 0
        self.rx_queue = deque()
        self.ref_queue = deque()
        self.history = deque(maxlen=WINDOW)
        self.recent = deque(maxlen=2)
        self.packet = []
        self.sample_number = 0
        self.open_epoch()

    def open_epoch(self):
        self.epoch += 1
        self.updated_in_epoch = set()
        self.readbacks = []
        self.epoch_samples = []
        self.load_watches = []
        self.hold_events = []
        self.epoch_hold = self.config.hold

    def fail(self, message):
        raise ModelError(f"stimulus line {self.line_number}: {message}")

    # Stimulus lines

    def feed(self, text):
        self.line_number += 1
        tokens = text.split()
        if not tokens or tokens[0].startswith("#"):
            return
        kind = tokens[0]
        if self.barrier_due and kind != "B":
            self.fail("RESTART must be followed by a barrier")
        if kind == "R":
            self.receive_beat(int(tokens[1], 16))
        elif kind == "F":
            self.reference_beat(int(tokens[1]), int(tokens[2]),
                                int(tokens[3], 16))
        elif kind == "B":
            self.barrier_due = False
            self.close_epoch()
            self.expect.append("B")
        elif kind in ("G", "X"):
            if self.last_kind != "B":
                self.fail(f"'{kind}' must follow a barrier")
            cycles = int(tokens[1])
            if kind == "X":
                if cycles < 8:
                    self.fail("reset shorter than 8 cycles")
                self.reset()
        else:
            self.fail(f"unknown line '{text.strip()}'")
        self.last_kind = kind

    def finish(self):
        if self.barrier_due:
            self.fail("RESTART must be followed by a barrier")
        self.close_epoch()

    def receive_beat(self, word):
        if not self.synchronized:
            return
        self.rx_queue.append(word)
        self.pair()

    def reference_beat(self, user, last, data):
        self.ref_sequence += 1
        if user:
            self.packet.append(data)
            if last:
                beats = self.packet
                self.packet = []
                self.apply_packet(beats)
            return
        if not self.synchronized:
            return
        entry = Sample()
        entry.phase = data & 0xFFFF
        entry.count = (data >> 16) & 0x3FF
        entry.config = self.config.copy()
        entry.change = self.change_pending
        entry.sequence = self.ref_sequence
        entry.epoch = self.epoch
        entry.order = self.accepted
        self.accepted += 1
        self.change_pending = False
        self.ref_queue.append(entry)
        self.pair()

    # Configuration packets

    def apply_packet(self, beats):
        header = beats[0]
        marker = header >> 24
        opcode = (header >> 20) & 0xF
        lane = (header >> 16) & 0xF
        argument = header & 0xFFFF
        if marker != MARKER or opcode not in self.packet_beats:
            return
        if len(beats) != self.packet_beats[opcode]:
            return
        if opcode in LANE_CHECKED and lane >= self.lanes:
            return
        if opcode in CHANGE_OPCODES:
            self.change_pending = True

        if opcode == SET_TAPS:
            self.config.taps[lane] = (beats[1] & 0x3FF, (beats[1] >> 16) & 0x3FF)
        elif opcode == SET_GAIN:
            self.config.gain = argument & 3
        elif opcode == SET_STEP:
            self.config.step = argument
        elif opcode == SET_FLOOR:
            self.config.floor = argument
        elif opcode == SET_ADAPT:
            self.config.adapt = argument & 1
        elif opcode == LOAD:
            self.load(lane, argument & 63, signed(beats[1], 32), signed(beats[2], 32))
        elif opcode == READBACK:
            self.request_readback(lane, argument & 3)
        elif opcode == RESTART:
            self.restart()
        elif opcode == SET_HOLD:
            self.set_hold(argument & ((1 << self.lanes) - 1))
        elif opcode == HOLD_EDIT:
            lane_bits = (1 << self.lanes) - 1
            set_mask = (beats[1] >> EDIT_SET_SHIFT) & lane_bits
            clear_mask = (beats[1] >> EDIT_CLEAR_SHIFT) & lane_bits
            self.set_hold(set_mask | (self.config.hold & ~clear_mask))

    def restart(self):
        if self.last_kind != "B":
            self.fail("RESTART must follow a barrier")
        self.barrier_due = True
        self.rx_queue.clear()
        self.ref_queue.clear()
        self.history.clear()
        self.recent.clear()
        self.synchronized = True

    # The hold register also drops the update of a sample accepted before
    # the packet whose filter frame starts after it is applied. That order is
    # fixed when a barrier lies between the packet and the pairing of the
    # sample, or when HOLD_REACH samples follow the sample ahead of the
    # packet. For every other sample the model keeps the register values
    # that its filter frame may see.
    def set_hold(self, mask):
        self.config.hold = mask
        event = (self.ref_sequence, self.accepted, mask)
        self.hold_events.append(event)
        for sample in self.epoch_samples:
            if self.hold_reaches(event, sample):
                sample.hold_masks.add(mask)
                self.check_hold(sample)

    def hold_reaches(self, event, sample):
        sequence, accepted, _ = event
        return sequence > sample.sequence and accepted - sample.order - 1 < HOLD_REACH

    def check_hold(self, sample):
        if not sample.update_applied:
            return
        for lane in range(self.lanes):
            if sample.config.hold >> lane & 1:
                continue
            if len({mask >> lane & 1 for mask in sample.hold_masks}) > 1:
                self.fail(f"hold of lane {lane} races the update at sample "
                          f"{sample.number}; whether it applies depends on timing")

    def load(self, lane, address, real, imag):
        # The frame that takes the load is fixed only against samples whose
        # reference beat follows the packet, so every earlier sample that may
        # still be in flight must neither read this state nor update.
        watch = (lane, address, self.ref_sequence)
        for sample in self.epoch_samples:
            self.check_load(watch, sample)
        self.load_watches.append(watch)
        self.write_coefficient(lane, address, [real, imag], by_update=False)

    def check_load(self, watch, sample):
        lane, address, sequence = watch
        if sample.sequence > sequence:
            return
        if sample.config.gain == address >> 4 or lane in sample.updated_lanes:
            self.fail(f"LOAD of lane {lane} address {address} races sample "
                      f"{sample.number}; its timing is not defined")

    def request_readback(self, lane, state):
        if self.readbacks:
            self.fail("second READBACK before a barrier; whether it is "
                      "ignored depends on timing")
        readback = Readback()
        readback.lane = lane
        readback.state = state
        readback.values = [list(self.coef[lane][state * 16 + k]) for k in range(16)]
        readback.exact = [(lane, state * 16 + k) not in self.updated_in_epoch
                          for k in range(16)]
        self.readbacks.append(readback)

    def write_coefficient(self, lane, address, value, by_update):
        if self.coef[lane][address] == value:
            return
        self.coef[lane][address] = value
        if by_update:
            self.updated_in_epoch.add((lane, address))
        for readback in self.readbacks:
            if readback.lane == lane and address >> 4 == readback.state:
                readback.exact[address & 15] = False

    def close_epoch(self):
        if len(self.rx_queue) > 2:
            self.fail("more than two receive beats wait at a barrier")
        if len(self.ref_queue) > 2:
            self.fail("more than two reference samples wait at a barrier")
        for readback in self.readbacks:
            for k in range(16):
                last = 1 if k == 15 else 0
                if readback.exact[k]:
                    real, imag = readback.values[k]
                    word = (unsigned(imag, 32) << 32) | unsigned(real, 32)
                    self.expect.append(f"K {last} {word:016x}")
                else:
                    self.expect.append(f"K {last} -")
        self.open_epoch()

    # Sample arithmetic

    def pair(self):
        while self.rx_queue and self.ref_queue:
            self.process(self.ref_queue.popleft(), self.rx_queue.popleft())

    def process(self, sample, rx_word):
        config = sample.config
        sample.number = self.sample_number
        self.sample_number += 1

        terms = basis_terms(sample.phase, sample.count)
        self.history.append(terms)
        fill = len(self.history)

        operands = []
        for lane in range(self.lanes):
            lane_operands = []
            for delay in config.taps[lane]:
                if delay < fill:
                    lane_operands.extend(self.history[fill - 1 - delay])
                else:
                    lane_operands.extend([ZERO] * 4)
            operands.append(lane_operands)

        power = 0
        for lane_operands in operands:
            for x_i, x_q in lane_operands:
                power += (x_i >> 8) ** 2 + (x_q >> 8) ** 2
        factor = min(65535, (config.step * 32768) // (power + config.floor + 1))

        # Filter and error
        received = [(signed(rx_word, 16), signed(rx_word >> 16, 16)),
                    (signed(rx_word >> 32, 16), signed(rx_word >> 48, 16))]
        filtered = []
        errors = []
        scaled = []
        for chain in range(2):
            sum_i = 0
            sum_q = 0
            for lane in range(self.lanes):
                base = config.gain * 16 + chain * 8
                for t in range(OPERANDS):
                    c_i, c_q = self.coef[lane][base + t]
                    c_i >>= 16
                    c_q >>= 16
                    x_i, x_q = operands[lane][t]
                    sum_i += c_i * x_i - c_q * x_q
                    sum_q += c_i * x_q + c_q * x_i
            y = (sum_i >> 15, sum_q >> 15)
            r = received[chain]
            e = (saturate(r[0] - y[0], 16), saturate(r[1] - y[1], 16))
            scaled_error = (saturate((e[0] * factor) >> 15, 8),
                            saturate((e[1] * factor) >> 15, 8))
            filtered.append(y)
            errors.append(e)
            scaled.append(scaled_error)

        # Update of sample n - 2, in the lanes that are not held
        sample.update_applied = (config.adapt and not sample.change
                                 and len(self.recent) == 2
                                 and not self.recent[1].change)
        if sample.epoch == self.epoch:
            register = config.hold
        else:
            register = self.epoch_hold
        sample.hold_masks = {register}
        sample.hold_masks.update(event[2] for event in self.hold_events
                                 if self.hold_reaches(event, sample))
        held = config.hold | register
        sample.updated_lanes = set()
        if sample.update_applied:
            sample.updated_lanes = {lane for lane in range(self.lanes)
                                    if not held >> lane & 1}
            self.check_hold(sample)
            older = self.recent[0]
            for chain in range(2):
                e_i, e_q = older.scaled[chain]
                base = config.gain * 16 + chain * 8
                for lane in sorted(sample.updated_lanes):
                    for t in range(OPERANDS):
                        x_i, x_q = older.operands[lane][t]
                        d_i = e_i * x_i + e_q * x_q
                        d_q = e_q * x_i - e_i * x_q
                        c_i, c_q = self.coef[lane][base + t]
                        value = [saturate(c_i + 4 * d_i, 32),
                                 saturate(c_q + 4 * d_q, 32)]
                        self.write_coefficient(lane, base + t, value, by_update=True)

        sample.operands = operands
        sample.scaled = scaled
        self.recent.append(sample)
        for watch in self.load_watches:
            self.check_load(watch, sample)
        self.epoch_samples.append(sample)

        word = 0
        for chain in range(2):
            word |= unsigned(errors[chain][0], 16) << (32 * chain)
            word |= unsigned(errors[chain][1], 16) << (32 * chain + 16)
        self.expect.append(f"C {word:016x}")
        self.records.append((received, filtered, errors))
        self.trace.append(
            f"{sample.number:6d} fill {fill:4d} gain {config.gain} "
            f"change {int(sample.change)} update {int(sample.update_applied)} hold {held:02x} "
            f"power {power:7d} factor {factor:5d} "
            f"e0 {errors[0][0]:6d} {errors[0][1]:6d} e1 {errors[1][0]:6d} {errors[1][1]:6d} "
            f"E0 {scaled[0][0]:4d} {scaled[0][1]:4d} E1 {scaled[1][0]:4d} {scaled[1][1]:4d}")


def run(lines, lanes=DEFAULT_LANES):
    model = SpurModel(lanes)
    for line in lines:
        model.feed(line)
    model.finish()
    return model


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Expected outputs of a stimulus file.")
    parser.add_argument("stim")
    parser.add_argument("--lanes", type=int, choices=(6, 7), default=DEFAULT_LANES,
                        help="lane count of the block (default 6)")
    parser.add_argument("-o", "--output", help="expect file to write (default stdout)")
    parser.add_argument("--compare", help="expect file to compare against")
    parser.add_argument("--trace", action="store_true",
                        help="print the per-sample arithmetic on stderr")
    args = parser.parse_args()

    with open(args.stim) as handle:
        try:
            model = run(handle, args.lanes)
        except ModelError as error:
            print(f"{args.stim}: {error}", file=sys.stderr)
            return 1
    if args.trace:
        print("\n".join(model.trace), file=sys.stderr)

    if args.compare:
        with open(args.compare) as handle:
            committed = [line.strip() for line in handle
                         if line.strip() and not line.startswith("#")]
        if committed != model.expect:
            print(f"{args.compare}: differs from the model", file=sys.stderr)
            return 1
        return 0

    text = "\n".join(model.expect) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
