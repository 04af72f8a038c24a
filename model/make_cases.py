#!/usr/bin/env python3
# ============================================================================
# make_cases.py -- generates the top-level test cases
# ============================================================================

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spur_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/make_cases.py"

LANE_HOLD_FOLDER = "lane_hold"
HOLD_EDIT_FOLDER = "hold_edit"


# ----------------------------------------------------------------------------
# Spur source
# ----------------------------------------------------------------------------

class SpurSource:
    """Aggressor with fixed coupling, built from the basis terms."""

    def __init__(self, rng, taps, weights, increment, counts, noise):
        self.rng = rng
        self.taps = taps
        self.weights = weights
        self.phase = rng.randrange(65536)
        self.increment = increment
        self.counts = counts
        self.noise = noise
        self.history = []

    def restart(self):
        self.history = []

    def next(self, count=None):
        if count is None:
            count = self.rng.randrange(self.counts[0], self.counts[1] + 1)
        phase = self.phase
        self.phase = (self.phase + self.increment) & 0xFFFF
        self.history.append(model.basis_terms(phase, count))
        fill = min(len(self.history), model.WINDOW)

        spur = []
        for chain in range(2):
            sum_i = 0
            sum_q = 0
            for lane in range(len(self.taps)):
                operands = []
                for delay in self.taps[lane]:
                    if delay < fill:
                        operands.extend(self.history[-1 - delay])
                    else:
                        operands.extend([model.ZERO] * 4)
                for t, (w_i, w_q) in enumerate(self.weights[lane][chain]):
                    x_i, x_q = operands[t]
                    sum_i += w_i * x_i - w_q * x_q
                    sum_q += w_i * x_q + w_q * x_i
            spur.append((sum_i >> 15, sum_q >> 15))

        received = [(model.saturate(s_i + self.gaussian(), 16),
                     model.saturate(s_q + self.gaussian(), 16)) for s_i, s_q in spur]
        return phase, count, spur, received

    def gaussian(self):
        # Sum of four uniform draws, integer only so that every Python
        # version gives the same cases.
        if not self.noise:
            return 0
        return sum(self.rng.randint(-self.noise, self.noise) for _ in range(4)) // 2


def random_weights(rng, lanes, scales):
    weights = []
    for _ in range(lanes):
        chains = []
        for chain in range(2):
            row = []
            for t in range(model.OPERANDS):
                scale = scales[t % 4]
                row.append((rng.randint(-scale, scale), rng.randint(-scale, scale)))
            chains.append(row)
        weights.append(chains)
    return weights


def pack_rx(received):
    word = 0
    for chain, (value_i, value_q) in enumerate(received):
        word |= model.unsigned(value_i, 16) << (32 * chain)
        word |= model.unsigned(value_q, 16) << (32 * chain + 16)
    return word


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, lanes):
        self.name = name
        self.seed = seed
        self.lanes = lanes
        self.last = lanes - 1
        self.rng = random.Random(seed)
        self.lines = []
        self.spur_log = []

    def note(self, text):
        self.lines.append(f"# {text}")

    def barrier(self):
        self.lines.append("B")

    def gap(self, cycles):
        self.barrier()
        self.lines.append(f"G {cycles}")

    def reset(self, cycles):
        self.barrier()
        self.lines.append(f"X {cycles}")

    def beat(self, user, last, data):
        self.lines.append(f"F {user} {last} {data & 0xFFFFFFFF:08x}")

    def reference(self, phase, count, high_bits=0, last=0):
        self.beat(0, last, (high_bits << 26) | (count << 16) | phase)

    def receive(self, received):
        self.lines.append(f"R {pack_rx(received):016x}")

    def header(self, opcode, lane=0, argument=0, marker=model.MARKER):
        return (marker << 24) | (opcode << 20) | (lane << 16) | (argument & 0xFFFF)

    def packet(self, opcode, lane=0, argument=0, data=(), marker=model.MARKER):
        beats = [self.header(opcode, lane, argument, marker)] + list(data)
        for index, value in enumerate(beats):
            self.beat(1, int(index == len(beats) - 1), value)

    def restart(self):
        self.barrier()
        self.packet(model.RESTART)
        self.barrier()

    def set_taps(self, lane, delay0, delay1):
        self.packet(model.SET_TAPS, lane, data=[(delay1 << 16) | delay0])

    def set_all_taps(self, taps):
        for lane, (delay0, delay1) in enumerate(taps):
            self.set_taps(lane, delay0, delay1)

    def load(self, lane, address, real, imag):
        self.packet(model.LOAD, lane, address, data=[real, imag])

    def hold(self, mask, lane=0, ignored=0):
        self.packet(model.SET_HOLD, lane, (ignored << 6) | mask)

    def edit_word(self, set_mask, clear_mask, ignored=0):
        fields = (0x3F << model.EDIT_CLEAR_SHIFT) | (0x3F << model.EDIT_SET_SHIFT)
        return ((ignored & ~fields) | (clear_mask << model.EDIT_CLEAR_SHIFT)
                | (set_mask << model.EDIT_SET_SHIFT))

    def edit(self, set_mask=0, clear_mask=0, lane=0, argument=0, ignored=0):
        self.packet(model.HOLD_EDIT, lane, argument,
                    data=[self.edit_word(set_mask, clear_mask, ignored)])

    def sample(self, phase, count, received, spur=None):
        self.reference(phase, count)
        self.receive(received)
        self.spur_log.append(spur)

    def traffic(self, source, samples, count=None):
        for _ in range(samples):
            phase, value, spur, received = source.next(count)
            self.sample(phase, value, received, spur)

    def random_received(self, amplitude):
        return [(self.rng.randint(-amplitude, amplitude),
                 self.rng.randint(-amplitude, amplitude)) for _ in range(2)]

    def write(self, folder):
        heading = f"# generated by {GENERATOR}, case {self.name}, seed {self.seed}"
        if self.lanes != model.DEFAULT_LANES:
            heading += f", {self.lanes} lanes"
        result = model.run(self.lines, self.lanes)
        with open(os.path.join(folder, self.name + ".stim"), "w") as handle:
            handle.write("\n".join([heading] + self.lines) + "\n")
        with open(os.path.join(folder, self.name + ".expect"), "w") as handle:
            handle.write("\n".join([heading] + result.expect) + "\n")
        return result


def random_coefficient(rng, bits):
    return rng.randint(-(1 << bits), 1 << bits)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(lanes):
    case = Case("workload", 11, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 320), rng.randrange(0, 320)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1200, 700, 400, 200))
    source = SpurSource(rng, taps, weights, 0x0A3D, (200, 1000), noise=120)
    case.noise = source.noise

    case.restart()
    case.note("random taps, adaptation on")
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=256)
    case.packet(model.SET_ADAPT, argument=1)
    case.note("sustained traffic on a stationary spur")
    case.traffic(source, 1500)

    case.note("DRX gap for the idle power window")
    case.gap(2000)
    return case


def case_taps(lanes):
    case = Case("taps", 12, lanes)
    rng = case.rng
    case.restart()

    case.note("random coefficients in gain state 0")
    for lane in range(lanes):
        for address in range(16):
            case.load(lane, address, random_coefficient(rng, 24), random_coefficient(rng, 24))
    case.packet(model.SET_STEP, argument=256)
    case.packet(model.SET_FLOOR, argument=1024)
    case.packet(model.SET_ADAPT, argument=1)

    extremes = [(0, 1023), (1023, 0), (1023, 1023), (0, 0), (3, 1023), (0, 1020), (1022, 2)]
    extremes = extremes[:lanes]
    segments = [("delays 0 and 1023 through the first fill", extremes, 1040)]
    for shift in range(1, lanes):
        rotated = [extremes[(lane + shift) % lanes] for lane in range(lanes)]
        segments.append((f"delays 0 and 1023, lanes rotated by {shift}", rotated, 17))
    segments.append(("every lane on one bank pair, all lanes on the same pair",
                     [(4 * lane, 1020 - 4 * lane) for lane in range(lanes)], 18))
    segments.append(("every lane on its own bank pair",
                     [(lane, lane + 1016) for lane in range(lanes)], 19))
    segments.append(("two equal taps on every lane",
                     [(delay, delay) for delay in (0, 1023, 1, 2, 511, 1022, 3)[:lanes]], 17))
    segments.append(("equal taps at delay 1023 and 0 on every lane",
                     [(1023, 1023)] * 3 + [(0, 0)] * (lanes - 3), 18))

    for text, taps, samples in segments:
        case.note(text)
        case.set_all_taps(taps)
        for _ in range(samples):
            case.sample(rng.randrange(65536), rng.randrange(1024), case.random_received(600))
    case.barrier()
    return case


def case_gains(lanes):
    case = Case("gains", 13, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 40), rng.randrange(0, 40)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x1111, (300, 1000), noise=100)
    case.restart()
    case.set_all_taps(taps)

    case.note("preset gain states 1 and 2 with adaptation off")
    for lane in range(lanes):
        for address in range(16, 32):
            case.load(lane, address, random_coefficient(rng, 22), random_coefficient(rng, 22))
    for address in range(32, 48):
        case.load(1, address, random_coefficient(rng, 22), random_coefficient(rng, 22))
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.packet(model.SET_GAIN, argument=0)
    case.traffic(source, 120)

    case.note("readback of inactive state 1 during traffic")
    case.packet(model.READBACK, lane=2, argument=1)
    case.traffic(source, 40)
    case.barrier()

    case.note("readback of active state 0 while it adapts")
    case.traffic(source, 30)
    case.packet(model.READBACK, lane=4, argument=0)
    case.traffic(source, 30)
    case.barrier()

    case.note("gain switches with updates in flight")
    case.traffic(source, 10)
    case.packet(model.SET_GAIN, argument=1)
    case.traffic(source, 120)
    case.packet(model.SET_GAIN, argument=0)
    case.traffic(source, 60)

    case.note("readback of active state 0 with adaptation off")
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 20)
    case.barrier()
    case.traffic(source, 5)
    case.packet(model.READBACK, lane=0, argument=0)
    case.traffic(source, 30)
    case.barrier()

    case.note("loads during traffic with adaptation off")
    case.load(1, 3, random_coefficient(rng, 26), random_coefficient(rng, 26))
    case.traffic(source, 20)
    case.load(case.last, 48 + 7, random_coefficient(rng, 26), random_coefficient(rng, 26))
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=case.last, argument=3)
    case.traffic(source, 30)
    case.barrier()

    case.note("readback of inactive state 2 while state 0 adapts")
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=1, argument=2)
    case.traffic(source, 30)

    case.note("full-scale coefficients in gain state 3 saturate error and update")
    case.barrier()
    for lane in range(lanes):
        for address in range(48, 64):
            sign = 1 if (lane + address) % 2 else -1
            case.load(lane, address, sign * 0x7FFFFFF0, -sign * 0x7FFFFF00)
    case.packet(model.SET_GAIN, argument=3)
    case.traffic(source, 30)
    case.packet(model.SET_GAIN, argument=0)
    case.traffic(source, 10)

    case.note("load and readback in a gap")
    case.gap(400)
    case.load(3, 32 + 5, random_coefficient(rng, 26), random_coefficient(rng, 26))
    case.packet(model.READBACK, lane=3, argument=2)
    case.barrier()
    case.packet(model.READBACK, lane=0, argument=0)
    case.gap(200)
    source.restart()
    case.restart()
    case.traffic(source, 60)
    case.barrier()
    return case


def case_drx(lanes):
    case = Case("drx", 14, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 8), rng.randrange(0, 8)) for _ in range(3)]
    taps += [(rng.randrange(0, 8), rng.randrange(100, 200)) for _ in range(lanes - 3)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x0777, (250, 1000), noise=100)
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 350)

    case.note("reference sample offered into the gap")
    phase, count, _, _ = source.next()
    case.reference(phase, count)
    case.gap(1500)

    case.note("restart, long taps read zero until the fill count passes them")
    source.restart()
    case.restart()
    case.traffic(source, 250)

    case.note("receive beat offered into a second gap")
    case.receive(case.random_received(1000))
    case.gap(300)
    source.restart()
    case.restart()
    case.traffic(source, 50)
    case.barrier()
    return case


def case_burst(lanes):
    case = Case("burst", 15, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 16), rng.randrange(0, 16)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x2345, (800, 800), noise=100)
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=4096)
    case.packet(model.SET_FLOOR, argument=0)
    case.packet(model.SET_ADAPT, argument=1)

    case.note("quiet bus")
    case.traffic(source, 600, count=0)
    case.note("burst at count 800")
    case.traffic(source, 300, count=800)
    case.barrier()
    return case


def case_packets(lanes):
    case = Case("packets", 16, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 24), rng.randrange(0, 24)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x0F0F, (300, 1000), noise=100)
    case.restart()
    case.set_all_taps(taps)
    for address in range(16, 32):
        case.load(case.last, address, random_coefficient(rng, 24), random_coefficient(rng, 24))
    case.packet(model.SET_STEP, argument=1024)
    case.packet(model.SET_FLOOR, argument=32)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 60)

    case.note("bad marker, unknown opcodes")
    case.packet(model.SET_STEP, argument=0xFFFF, marker=0xC4)
    case.packet(model.SET_ADAPT, argument=0, marker=0x45)
    case.traffic(source, 5)
    for opcode in (0, 9, 15):
        case.packet(opcode, lane=1, argument=0x0002)
        case.traffic(source, 3)

    case.note("short and long packets")
    case.packet(model.SET_TAPS, lane=0, argument=0)
    case.packet(model.LOAD, lane=0, argument=0, data=[0x40000000])
    case.packet(model.LOAD, lane=0, argument=0, data=[0x40000000] * 6)
    case.traffic(source, 4)
    case.packet(model.SET_STEP, argument=0xFFFF, data=[0x00000000])
    case.packet(model.SET_GAIN, argument=3, data=[0xC5200003])
    case.packet(model.RESTART, data=[0xC5800000])
    case.traffic(source, 4)
    case.packet(model.READBACK, lane=0, argument=0, data=[0])
    case.beat(1, 0, case.header(model.SET_STEP, argument=0xFFFF))
    case.beat(1, 1, case.header(model.SET_GAIN, argument=2))
    case.traffic(source, 4)

    case.note(f"lane field of {lanes} and above")
    case.packet(model.SET_TAPS, lane=lanes, data=[0x00000000])
    case.packet(model.SET_TAPS, lane=15, data=[0x03FF03FF])
    case.packet(model.READBACK, lane=lanes, argument=0)
    case.traffic(source, 6)
    case.barrier()
    case.packet(model.LOAD, lane=lanes + 1, argument=0, data=[0x7FFFFFFF, 0x7FFFFFFF])
    case.traffic(source, 6)

    case.note("valid packets with unnamed bits set")
    case.packet(model.SET_STEP, lane=9, argument=1536)
    case.packet(model.SET_ADAPT, lane=3, argument=0xFFF1)
    case.traffic(source, 10)
    case.packet(model.SET_TAPS, lane=2, data=[0xFC00FC00 | (taps[2][1] << 16) | taps[2][0]])
    case.traffic(source, 10)

    case.note("reference samples inside packets")
    case.beat(1, 0, case.header(model.SET_TAPS, lane=4))
    phase, count, spur, received = source.next()
    case.reference(phase, count, high_bits=0x2A, last=1)
    case.receive(received)
    case.spur_log.append(spur)
    case.beat(1, 1, (taps[4][0] << 16) | taps[4][1])
    case.traffic(source, 20)
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 4)
    case.barrier()
    case.beat(1, 0, case.header(model.LOAD, lane=2, argument=48 + 3))
    case.traffic(source, 2)
    case.beat(1, 0, 0x01020304)
    case.traffic(source, 1)
    case.beat(1, 1, 0xFFFF0000)
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=case.last, argument=1)
    case.traffic(source, 20)
    case.barrier()
    case.packet(model.READBACK, lane=2, argument=3)
    case.traffic(source, 10)
    case.barrier()

    case.note("load cut by reset after two beats")
    case.beat(1, 0, case.header(model.LOAD, lane=1, argument=2))
    case.beat(1, 0, 0x00123456)
    case.reset(8)
    case.beat(1, 1, 0x3F00C500)
    case.sample(rng.randrange(65536), rng.randrange(1024), case.random_received(800))
    source.restart()
    case.restart()
    case.note("defaults after reset, output equals input")
    for _ in range(20):
        case.sample(rng.randrange(65536), rng.randrange(1024), case.random_received(800))
    case.packet(model.READBACK, lane=1, argument=0)
    case.barrier()

    case.note("load cut by reset after its header")
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=1024)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 40)
    case.beat(1, 0, case.header(model.LOAD, lane=0, argument=1))
    case.reset(11)
    case.beat(1, 0, 0x35250001)
    case.beat(1, 1, 0x00000001)
    source.restart()
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=1024)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 60)
    case.barrier()
    return case


def case_reset(lanes):
    case = Case("reset", 17, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 30), rng.randrange(0, 30)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x0ABC, (300, 1000), noise=100)

    def configure(floor=True):
        case.set_all_taps(taps)
        case.packet(model.SET_STEP, argument=2048)
        if floor:
            case.packet(model.SET_FLOOR, argument=64)
        case.packet(model.SET_ADAPT, argument=1)

    case.restart()
    configure()
    case.traffic(source, 100)

    for length, leftover in ((8, "reference"), (9, "receive"), (40, None), (200, "reference")):
        case.note(f"reset of {length} cycles in mid-traffic")
        if leftover == "reference":
            phase, count, _, _ = source.next()
            case.reference(phase, count)
        elif leftover == "receive":
            case.receive(case.random_received(1000))
        case.reset(length)

        case.note("traffic and configuration before the restart")
        case.sample(rng.randrange(65536), rng.randrange(1024), case.random_received(1000))
        case.packet(model.SET_FLOOR, argument=512)
        case.sample(rng.randrange(65536), rng.randrange(1024), case.random_received(1000))
        case.packet(model.READBACK, lane=length % lanes, argument=0)
        case.barrier()
        source.restart()
        case.restart()

        case.note("cleared coefficients, output equals input")
        case.traffic(source, 20)
        case.barrier()
        case.note("floor set before the restart still applies")
        configure(floor=False)
        case.traffic(source, 80)
    case.barrier()
    return case


def case_order(lanes):
    case = Case("order", 18, lanes)
    rng = case.rng
    taps = [(rng.randrange(0, 30), rng.randrange(0, 30)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x1357, (300, 1000), noise=100)
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 40)

    def buffered(packets, ahead=2):
        """Reference samples wait ahead of their receive beats while packets pass."""
        case.barrier()
        pending = []
        for _ in range(ahead):
            phase, count, spur, received = source.next()
            case.reference(phase, count)
            pending.append((received, spur))
        packets()
        case.barrier()
        for received, spur in pending:
            case.receive(received)
            case.spur_log.append(spur)
        case.traffic(source, 20)

    case.note("step changed behind two buffered samples")
    buffered(lambda: case.packet(model.SET_STEP, argument=8192))
    case.note("taps and gain changed behind two buffered samples")
    buffered(lambda: (case.set_taps(3, 1, 2), case.packet(model.SET_GAIN, argument=2)))
    case.note("floor and adaptation changed behind one buffered sample")
    buffered(lambda: (case.packet(model.SET_FLOOR, argument=30000),
                      case.packet(model.SET_ADAPT, argument=0)), ahead=1)
    case.note("load behind two buffered samples reaches both")
    buffered(lambda: case.load(0, 32 + 4, 0x20000000, -0x20000000))
    case.packet(model.SET_ADAPT, argument=1)
    case.packet(model.SET_GAIN, argument=0)
    case.traffic(source, 10)

    case.note("receive beats ahead, packet between reference samples")
    pending = []
    for _ in range(2):
        phase, count, spur, received = source.next()
        case.receive(received)
        pending.append((phase, count, spur))
    case.barrier()
    case.reference(pending[0][0], pending[0][1])
    case.packet(model.SET_STEP, argument=512)
    case.reference(pending[1][0], pending[1][1])
    case.spur_log.extend(spur for _, _, spur in pending)
    case.traffic(source, 30)
    case.barrier()
    return case


def case_readback(lanes):
    case = Case("readback", 19, lanes)
    rng = case.rng
    last = case.last
    taps = [(rng.randrange(0, 40), rng.randrange(0, 40)) for _ in range(lanes)]
    weights = random_weights(rng, lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, 0x0C35, (300, 1000), noise=100)

    def read_during_traffic(lane, state, samples=20):
        case.packet(model.READBACK, lane=lane, argument=state)
        case.traffic(source, samples)
        case.barrier()

    case.restart()
    case.set_all_taps(taps)

    case.note("inactive gain states 1 to 3 preset in every lane")
    for lane in range(lanes):
        for address in range(16, 64):
            case.load(lane, address, random_coefficient(rng, 24), random_coefficient(rng, 24))
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 40)

    case.note("inactive state of every lane while state 0 filters and adapts")
    for lane in range(lanes):
        read_during_traffic(lane, 1 + lane % 3)

    case.note("active state 0 of every lane while it adapts")
    for lane in range(lanes):
        read_during_traffic(lane, 0)

    case.note("switch to state 2, then the adapted state 0 and state 3 are inactive")
    case.packet(model.SET_GAIN, argument=2)
    case.traffic(source, 10)
    for lane in range(lanes):
        read_during_traffic(lane, 3 * (lane % 2))
    read_during_traffic(2, 2)

    case.note("switch to state 1, readback of the adapted state 2")
    case.packet(model.SET_GAIN, argument=1)
    case.traffic(source, 10)
    for lane in (last, 3, 1):
        read_during_traffic(lane, 2)

    case.note("loads into every lane with the clock gates closed, then readback")
    case.gap(300)
    loaded = []
    for lane in range(lanes):
        address = 16 * ((lane + 1) % 4) + rng.randrange(16)
        case.load(lane, address, random_coefficient(rng, 30), random_coefficient(rng, 30))
        loaded.append(address >> 4)
    for lane in (3, 5, 0, 1, 2, 4) + tuple(range(6, lanes)):
        case.packet(model.READBACK, lane=lane, argument=loaded[lane])
        case.barrier()

    case.note("reset after a readback, then a fresh start")
    case.packet(model.READBACK, lane=4, argument=3)
    case.reset(8)
    source.restart()
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 30)
    read_during_traffic(3, 1)
    read_during_traffic(last, 0)

    case.note("gain switch from 0 to 1 during the readback of state 3")
    for address in range(48, 64):
        case.load(4, address, random_coefficient(rng, 24), random_coefficient(rng, 24))
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=4, argument=3)
    case.traffic(source, 6)
    case.packet(model.SET_GAIN, argument=1)
    case.traffic(source, 24)
    case.barrier()

    case.note(f"bypass of lane {last} left from a readback of lane 0, then a readback of lane {last}")
    case.packet(model.SET_ADAPT, argument=0)
    case.packet(model.SET_GAIN, argument=0)
    case.set_taps(last, 0, taps[last][1])
    case.traffic(source, 10)
    case.barrier()
    case.load(last, 0, 0x3000_0000, -0x2000_0000)
    case.barrier()
    case.traffic(source, 1)
    case.load(1, 48 + 15, 0x0100_0000, 0x0200_0000)
    case.load(1, 48, 0x0200_0000, 0x0100_0000)
    case.packet(model.READBACK, lane=0, argument=1)
    case.barrier()
    case.load(last, 0, -0x1000_0000, 0x4000_0000)
    case.barrier()
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=last, argument=1)
    case.traffic(source, 24)
    case.barrier()

    case.note("load of coefficient 0 of state 3 followed by its readback")
    case.load(2, 48, random_coefficient(rng, 30), random_coefficient(rng, 30))
    case.packet(model.READBACK, lane=2, argument=3)
    case.barrier()

    # The READBACK follows three samples and four packets that restate the
    # step. With the frame offsets of the RTL this places its first read slot
    # in the first filter frame after the gap, where the lane can serve it
    # only from its bypass register.
    def read_after_gap(lane, state):
        case.traffic(source, 3)
        for _ in range(4):
            case.packet(model.SET_STEP, argument=2048)
        case.packet(model.READBACK, lane=lane, argument=state)
        case.traffic(source, 24)
        case.barrier()

    case.note(f"coefficient 0 of lane {last} loaded while lane 0 reads back in a gap, "
              f"then a readback of lane {last} from the first filter frame")
    case.load(last, 0, 0x2800_0000, -0x1800_0000)
    case.barrier()
    case.packet(model.READBACK, lane=0, argument=2)
    case.load(1, 40, random_coefficient(rng, 24), random_coefficient(rng, 24))
    case.load(1, 41, random_coefficient(rng, 24), random_coefficient(rng, 24))
    case.load(last, 0, -0x3000_0000, 0x1000_0000)
    case.barrier()
    read_after_gap(last, 1)

    case.note("lane 3 idle through a readback of lane 0 in a gap, "
              "then a readback of lane 3 from the first filter frame")
    case.packet(model.READBACK, lane=0, argument=3)
    case.barrier()
    read_after_gap(3, 1)

    # The 48 packets ahead of the sample place the seventh read (word 6) in
    # the first filter frame after the gap. The 22 packets between the sample
    # and the LOAD put its write in the frame before, the operand frame, at
    # the middle of a window of 16 counts (15 to 30) that all do so.
    case.note(f"readback of lane {last} in a gap, a load of state 3 of lane {last} in the "
              "last empty frame, then the next word in the first filter frame")
    case.packet(model.READBACK, lane=last, argument=2)
    for _ in range(48):
        case.packet(model.SET_STEP, argument=2048)
    case.traffic(source, 1)
    for _ in range(22):
        case.packet(model.SET_STEP, argument=2048)
    case.load(last, 48 + 7, 0x1234_0000, -0x0567_0000)
    case.traffic(source, 24)
    case.barrier()
    return case


CASES = [case_workload, case_taps, case_gains, case_drx, case_burst,
         case_packets, case_reset, case_order, case_readback]


# ----------------------------------------------------------------------------
# Lane hold cases
# ----------------------------------------------------------------------------

def hold_source(case, increment):
    rng = case.rng
    taps = [(rng.randrange(0, 40), rng.randrange(0, 40)) for _ in range(case.lanes)]
    weights = random_weights(rng, case.lanes, (1000, 600, 300, 150))
    source = SpurSource(rng, taps, weights, increment, (300, 1000), noise=100)
    return taps, source


def adapting_start(case, taps, source, samples):
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, samples)


# Reference samples wait ahead of their receive beats while the packets
# pass. The barrier in between orders the packets before the filter frames
# of these samples.
def buffered(case, source, packets):
    case.barrier()
    pending = []
    for _ in range(2):
        phase, count, spur, received = source.next()
        case.reference(phase, count)
        pending.append((received, spur))
    packets()
    case.barrier()
    for received, spur in pending:
        case.receive(received)
        case.spur_log.append(spur)


def read_back_all(case, state):
    for lane in range(case.lanes):
        case.packet(model.READBACK, lane=lane, argument=state)
        case.barrier()


def case_hold_lanes(lanes):
    case = Case("lanes", 21, lanes)
    taps, source = hold_source(case, 0x0D21)
    adapting_start(case, taps, source, 60)

    case.note("each lane held alone and read back twice while the others adapt")
    for lane in range(lanes):
        case.barrier()
        case.hold(1 << lane)
        case.traffic(source, 10)
        case.packet(model.READBACK, lane=lane, argument=0)
        case.traffic(source, 24)
        case.barrier()
        case.packet(model.READBACK, lane=lane, argument=0)
        case.traffic(source, 24)

    case.note("every lane held")
    case.barrier()
    case.hold((1 << lanes) - 1)
    case.traffic(source, 10)
    for lane in (0, lanes - 1):
        case.packet(model.READBACK, lane=lane, argument=0)
        case.traffic(source, 24)
        case.barrier()

    case.note("release, adaptation off, then the valid SET_ADAPT c553fff1 turns it on in every lane")
    case.hold(0)
    case.traffic(source, 10)
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 20)
    case.packet(model.SET_ADAPT, lane=3, argument=0xFFF1)
    case.traffic(source, 60)
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 4)
    case.barrier()
    read_back_all(case, 0)
    return case


def case_hold_release(lanes):
    case = Case("release", 22, lanes)
    rng = case.rng
    taps, source = hold_source(case, 0x0B0B)
    adapting_start(case, taps, source, 41)

    # Each round sets a mask behind two buffered samples and releases it in
    # mid-traffic after sample n, with n mod 4 equal to the round's phase.
    # The releases follow up to three packets that restate the step, which
    # moves them within the frame in a run without stalls.
    rounds = [(0x01, 0x00), (0x06, 0x02), (0x38, 0x00), ((1 << lanes) - 1, 0x10),
              (0x24, 0x00), (0x11, 0x01), (0x0A, 0x00), (0x02, 0x00)]
    for number, (held, kept) in enumerate(rounds):
        phase = number % 4
        case.note(f"mask {held:02x} set behind two buffered samples, "
                  f"released to {kept:02x} at sample phase {phase}")
        buffered(case, source, lambda: case.hold(held))
        samples = 10 + rng.randrange(4)
        while (len(case.spur_log) + samples) % 4 != phase:
            samples += 1
        case.traffic(source, samples)
        for _ in range(number % 4):
            case.packet(model.SET_STEP, argument=2048)
        case.hold(kept)
        case.traffic(source, 14)
        if kept:
            case.barrier()
            case.hold(0)
            case.traffic(source, 6)

    case.note("every lane released in mid-traffic, one lane at a time")
    buffered(case, source, lambda: case.hold((1 << lanes) - 1))
    case.traffic(source, 6)
    mask = (1 << lanes) - 1
    for lane in (2, 5, 0, 3, 1, 4)[:lanes]:
        case.traffic(source, 1 + lane % 3)
        mask &= ~(1 << lane)
        case.hold(mask)
    case.traffic(source, 20)
    case.barrier()
    return case


def case_hold_loads(lanes):
    case = Case("loads", 23, lanes)
    rng = case.rng
    taps, source = hold_source(case, 0x0777)
    adapting_start(case, taps, source, 40)

    def load_state(lane, state):
        for address in range(16 * state, 16 * state + 16):
            case.load(lane, address, random_coefficient(rng, 24), random_coefficient(rng, 24))

    case.note("SET_HOLD and loads of the held lane's active state with no sample in flight")
    case.barrier()
    case.hold(1 << 2)
    load_state(2, 0)
    case.packet(model.READBACK, lane=2, argument=0)
    case.traffic(source, 24)
    case.barrier()
    case.packet(model.READBACK, lane=2, argument=0)
    case.traffic(source, 24)

    case.note("SET_HOLD and loads behind two buffered samples, lane 2 released")
    buffered(case, source, lambda: (case.hold(1 << 4), load_state(4, 0)))
    case.traffic(source, 4)
    case.packet(model.READBACK, lane=4, argument=0)
    case.traffic(source, 24)
    case.barrier()

    case.note("loads of an inactive state of the held lane during adaptation")
    case.traffic(source, 6)
    load_state(4, 1)
    case.traffic(source, 6)
    case.packet(model.READBACK, lane=4, argument=1)
    case.traffic(source, 24)
    case.barrier()

    case.note("one load of the held active state behind two buffered samples")
    buffered(case, source, lambda: (case.hold(1 << 4 | 1), case.load(0, 9, 0x0123_4567, -0x0765_4321)))
    case.traffic(source, 4)
    case.packet(model.READBACK, lane=0, argument=0)
    case.traffic(source, 24)
    case.barrier()

    case.note("release, the loaded values adapt")
    case.hold(0)
    case.traffic(source, 40)
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 4)
    case.barrier()
    for lane in (4, 0):
        case.packet(model.READBACK, lane=lane, argument=0)
        case.barrier()
    return case


def case_hold_changes(lanes):
    case = Case("changes", 24, lanes)
    rng = case.rng
    taps, source = hold_source(case, 0x1213)
    case.restart()
    case.set_all_taps(taps)
    for lane in range(lanes):
        for address in range(16, 32):
            case.load(lane, address, random_coefficient(rng, 22), random_coefficient(rng, 22))
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 40)

    case.note("lane field and bits 15:6 set, bit 6 names no lane")
    case.barrier()
    case.hold(0x0A, lane=15, ignored=0x3FF)
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=3, argument=0)
    case.traffic(source, 24)
    case.barrier()
    case.hold(0x00, lane=lanes, ignored=0x001)
    case.traffic(source, 20)

    case.note("hold set and released with adaptation off")
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 8)
    case.hold(0x21, lane=5, ignored=0x2A5)
    case.traffic(source, 10)
    case.hold(0)
    case.traffic(source, 6)
    case.hold(0x21)
    case.traffic(source, 6)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 20)

    case.note("gain switches with lanes 0 and 5 held")
    case.packet(model.SET_GAIN, argument=1)
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=5, argument=1)
    case.traffic(source, 24)
    case.barrier()
    case.packet(model.SET_GAIN, argument=0)
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=0, argument=0)
    case.traffic(source, 24)
    case.barrier()

    case.note("tap changes of a held and a free lane")
    case.set_taps(0, 3, 17)
    case.set_taps(2, 1, 30)
    case.traffic(source, 10)
    case.packet(model.READBACK, lane=0, argument=0)
    case.traffic(source, 24)
    case.barrier()

    case.note("unknown opcodes and malformed SET_HOLD packets hold nothing")
    case.hold(0)
    case.traffic(source, 6)
    for opcode in (0, 9, 11, 12, 13, 14, 15):
        case.packet(opcode, lane=0, argument=(1 << lanes) - 1)
        case.traffic(source, 2)
    case.packet(model.SET_HOLD, argument=(1 << lanes) - 1, data=[(1 << lanes) - 1])
    case.packet(model.SET_HOLD, argument=(1 << lanes) - 1, marker=0xC4)
    case.traffic(source, 30)
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 4)
    case.barrier()
    for lane in (1, 4):
        case.packet(model.READBACK, lane=lane, argument=0)
        case.barrier()

    case.note("reset clears the mask")
    case.packet(model.SET_ADAPT, argument=1)
    case.hold((1 << lanes) - 1)
    case.traffic(source, 20)
    case.reset(8)
    source.restart()
    case.restart()
    case.set_all_taps(taps)
    case.packet(model.SET_STEP, argument=2048)
    case.packet(model.SET_FLOOR, argument=64)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 40)
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 4)
    case.barrier()
    read_back_all(case, 0)
    return case


HOLD_CASES = [case_hold_lanes, case_hold_release, case_hold_loads, case_hold_changes]


# ----------------------------------------------------------------------------
# Hold edit cases
# ----------------------------------------------------------------------------

def read_held(case, source, lanes):
    for lane in lanes:
        case.packet(model.READBACK, lane=lane, argument=0)
        case.traffic(source, 24)
        case.barrier()


def load_active_state(case, lane):
    for address in range(16):
        case.load(lane, address, random_coefficient(case.rng, 24), random_coefficient(case.rng, 24))


def adapted_readback(case, source):
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 4)
    case.barrier()
    read_back_all(case, 0)


def case_edit_masks(lanes):
    case = Case("edits", 31, lanes)
    taps, source = hold_source(case, 0x0E1D)
    adapting_start(case, taps, source, 60)

    case.note("set alone, lanes 0 and 2 held")
    case.barrier()
    case.edit(set_mask=0x05)
    case.traffic(source, 10)
    read_held(case, source, (0, 2, 0))

    case.note("set alone adds lane 3 to the mask")
    case.edit(set_mask=0x08)
    case.traffic(source, 10)
    read_held(case, source, (3,))

    case.note("clear alone in mid-traffic releases lane 2")
    case.traffic(source, 5)
    case.edit(clear_mask=0x04)
    case.traffic(source, 30)
    read_held(case, source, (0,))

    case.note("lanes 1 and 4 free and in both masks, lane 0 cleared, lane 3 kept")
    case.edit(set_mask=0x12, clear_mask=0x13)
    case.traffic(source, 10)
    read_held(case, source, (1, 4, 3))

    case.note("lane 3 held and lane 5 free, both in both masks, lane 1 cleared")
    case.edit(set_mask=0x28, clear_mask=0x2A)
    case.traffic(source, 10)
    read_held(case, source, (3, 5))

    case.note("both masks zero")
    case.edit()
    case.traffic(source, 10)
    read_held(case, source, (4, 5))

    case.note("HOLD_EDIT right behind SET_HOLD")
    case.hold(0x03)
    case.edit(set_mask=0x04, clear_mask=0x01)
    case.traffic(source, 10)
    read_held(case, source, (1, 2))

    case.note("SET_HOLD right behind HOLD_EDIT")
    case.edit(set_mask=0x30)
    case.hold(0x09)
    case.traffic(source, 10)
    read_held(case, source, (0, 3))

    case.note("lane field, argument and the other bits of beat 2 are ignored")
    case.edit(set_mask=0x02, clear_mask=0x08, lane=15, argument=0xFFFF, ignored=0xFFFFFFFF)
    case.traffic(source, 10)
    read_held(case, source, (0, 1))
    case.edit(set_mask=0x04, clear_mask=0x01, lane=lanes, ignored=1 << 6 | 1 << 22)
    case.traffic(source, 10)
    case.edit(lane=7, argument=0x003F, ignored=0xFFC0FFC0)
    case.traffic(source, 10)
    read_held(case, source, (1, 2))

    case.note("HOLD_EDIT and LOADs of the held lane's active state with no sample in flight")
    case.edit(set_mask=0x01, clear_mask=0x06)
    load_active_state(case, 0)
    case.packet(model.READBACK, lane=0, argument=0)
    case.traffic(source, 24)
    case.barrier()
    read_held(case, source, (0,))

    case.note("HOLD_EDIT and LOADs behind two buffered samples, lane 0 released")
    buffered(case, source, lambda: (case.edit(set_mask=0x10, clear_mask=0x01),
                                    load_active_state(case, 4)))
    case.traffic(source, 4)
    read_held(case, source, (4,))

    case.note("HOLD_EDIT in a gap, then a restart")
    case.gap(300)
    case.edit(set_mask=0x20, clear_mask=0x10)
    source.restart()
    case.restart()
    case.traffic(source, 30)
    read_held(case, source, (5,))

    case.note("edits in mid-traffic with adaptation off")
    case.packet(model.SET_ADAPT, argument=0)
    case.traffic(source, 8)
    case.edit(set_mask=0x06, clear_mask=0x21)
    case.traffic(source, 10)
    case.edit(set_mask=0x08, clear_mask=0x02)
    case.traffic(source, 6)
    case.packet(model.SET_ADAPT, argument=1)
    case.traffic(source, 20)
    read_held(case, source, (2, 3))

    case.note("every lane released by an edit with a reference sample between its beats")
    case.beat(1, 0, case.header(model.HOLD_EDIT))
    phase, count, spur, received = source.next()
    case.reference(phase, count)
    case.receive(received)
    case.spur_log.append(spur)
    case.beat(1, 1, case.edit_word(0x00, 0x3F))
    case.traffic(source, 40)
    adapted_readback(case, source)
    return case


def case_edit_phases(lanes):
    case = Case("phases", 32, lanes)
    rng = case.rng
    everything = (1 << lanes) - 1
    taps, source = hold_source(case, 0x0C1B)
    adapting_start(case, taps, source, 41)

    # Each round holds lanes by an edit behind two buffered samples, and a
    # second edit releases some of them in mid-traffic after sample n, with
    # n mod 4 equal to the round's phase. An edit in mid-traffic only clears
    # lanes or sets lanes that are held already, since a set is decided by
    # the register for the samples in flight.
    rounds = [(0x01, 0x00, 0x01), (0x06, 0x02, 0x06), (0x38, 0x00, 0x38), (everything, 0x10, 0x2F),
              (0x24, 0x00, everything), (0x11, 0x01, 0x11), (0x0A, 0x00, 0x02), (0x02, 0x00, 0x02)]
    for number, (held, set_mask, clear_mask) in enumerate(rounds):
        phase = number % 4
        kept = set_mask | (held & ~clear_mask)
        case.note(f"lanes {held:02x} held, edit with set {set_mask:02x} and clear {clear_mask:02x} "
                  f"at sample phase {phase}")
        buffered(case, source, lambda: case.edit(set_mask=held, clear_mask=everything & ~held))
        samples = 10 + rng.randrange(4)
        while (len(case.spur_log) + samples) % 4 != phase:
            samples += 1
        case.traffic(source, samples)
        for _ in range(number % 4):
            case.packet(model.SET_STEP, argument=2048)
        case.edit(set_mask=set_mask, clear_mask=clear_mask)
        case.traffic(source, 14)
        if kept:
            case.barrier()
            case.edit(clear_mask=kept)
            case.traffic(source, 6)

    case.note("every lane released in mid-traffic by edits, one lane at a time")
    buffered(case, source, lambda: case.edit(set_mask=everything))
    case.traffic(source, 6)
    for lane in (4, 1, 3, 0, 5, 2)[:lanes]:
        case.traffic(source, 1 + lane % 3)
        case.edit(clear_mask=1 << lane)
    case.traffic(source, 20)
    adapted_readback(case, source)
    return case


def case_edit_malformed(lanes):
    case = Case("malformed", 33, lanes)
    everything = (1 << lanes) - 1
    taps, source = hold_source(case, 0x0A5A)
    adapting_start(case, taps, source, 40)

    # Every packet below would hold all lanes if it were taken as an edit.
    # The header of the one-beat packet has the set field in its argument.
    case.note("opcode 11 with one and three to six beats, masks that set every lane")
    for beats in (1, 3, 4, 5, 6):
        case.packet(model.HOLD_EDIT, argument=everything,
                    data=[case.edit_word(everything, 0)] * (beats - 1))
        case.traffic(source, 2)
    case.note("two-beat packets of opcodes 3, 9, 10 and 15 with beat 2 set to 0000003f")
    for opcode in (model.SET_STEP, 9, model.SET_HOLD, 15):
        case.packet(opcode, argument=everything, data=[0x0000003F])
        case.traffic(source, 2)
    case.packet(model.HOLD_EDIT, data=[case.edit_word(everything, 0)], marker=0xC4)
    case.traffic(source, 30)
    case.barrier()

    # With every lane held, the same packets with the clear field set would
    # release them. The one-beat header names lane 15, which fills bits
    # 21:16 with ones.
    case.note("every lane held by an edit")
    case.edit(set_mask=everything)
    case.traffic(source, 10)
    case.note("opcode 11 with one and three to six beats, masks that clear every lane")
    for beats in (1, 3, 4, 5, 6):
        case.packet(model.HOLD_EDIT, lane=15,
                    data=[case.edit_word(0, everything)] * (beats - 1))
        case.traffic(source, 2)
    case.note("two-beat packets of opcodes 3, 9, 10 and 15 with beat 2 set to 003f0000")
    for opcode in (model.SET_STEP, 9, model.SET_HOLD, 15):
        case.packet(opcode, data=[0x003F0000])
        case.traffic(source, 2)
    case.packet(model.HOLD_EDIT, data=[case.edit_word(0, everything)], marker=0xC4)
    case.traffic(source, 2)

    # Opcode 3 differs from 11 in one bit, and the header of SET_STEP has
    # ones in bits 21:20, in the clear field of an edit.
    case.note("a valid SET_STEP that restates the step")
    case.packet(model.SET_STEP, argument=2048)
    case.traffic(source, 30)
    case.barrier()
    read_back_all(case, 0)

    case.note("every lane released by a valid edit")
    case.edit(clear_mask=everything)
    case.traffic(source, 40)
    adapted_readback(case, source)
    return case


def case_edit_reset(lanes):
    case = Case("reset", 35, lanes)
    everything = (1 << lanes) - 1
    taps, source = hold_source(case, 0x0D3C)
    adapting_start(case, taps, source, 40)

    case.note("edits, then a reset in mid-traffic")
    case.barrier()
    case.edit(set_mask=everything)
    case.traffic(source, 10)
    case.edit(clear_mask=0x09)
    case.traffic(source, 10)
    case.reset(8)

    case.note("the mask is zero after the reset, every lane adapts")
    source.restart()
    adapting_start(case, taps, source, 40)
    adapted_readback(case, source)

    case.note("an edit sets lane 2 alone from the cleared mask")
    case.packet(model.SET_ADAPT, argument=1)
    case.edit(set_mask=0x04)
    case.traffic(source, 10)
    read_held(case, source, (2,))

    case.note("HOLD_EDIT cut by a reset after its header")
    case.beat(1, 0, case.header(model.HOLD_EDIT))
    case.reset(11)
    case.beat(1, 1, case.edit_word(everything, 0))
    source.restart()
    adapting_start(case, taps, source, 40)
    adapted_readback(case, source)
    return case


EDIT_CASES = [case_edit_masks, case_edit_phases, case_edit_malformed, case_edit_reset]

# Lane count, folder and cases of each case set
CASE_SETS = [(6, "", CASES), (7, "seven_lanes", CASES), (6, LANE_HOLD_FOLDER, HOLD_CASES),
             (6, HOLD_EDIT_FOLDER, EDIT_CASES)]


# ----------------------------------------------------------------------------
# Convergence figure
# ----------------------------------------------------------------------------

def decibels(value):
    return 10 * math.log10(value) if value > 0 else float("-inf")


def residual_power(case, result, first, last, cancelled=True):
    total = 0
    count = 0
    for index in range(first, last):
        spur = case.spur_log[index]
        _, filtered, _ = result.records[index]
        for chain in range(2):
            for part in range(2):
                residual = spur[chain][part]
                if cancelled:
                    residual -= filtered[chain][part]
                total += residual ** 2
                count += 1
    return total / count


def print_convergence(case, result, prefix):
    end = len(result.records)
    spur = residual_power(case, result, end - 300, end, cancelled=False)
    early = residual_power(case, result, 300, 600)
    late = residual_power(case, result, end - 300, end)
    noise = case.noise ** 2 / 3
    print(f"{prefix}{case.name}: power per part, spur {decibels(spur):.1f} dB, "
          f"residual spur {decibels(early):.1f} dB (samples 300 to 599) and "
          f"{decibels(late):.1f} dB (last 300), noise {decibels(noise):.1f} dB")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def generate(root, quiet):
    for lanes, subfolder, builders in CASE_SETS:
        folder = os.path.join(root, subfolder)
        os.makedirs(folder, exist_ok=True)
        prefix = os.path.join(subfolder, "") if subfolder else ""
        for build in builders:
            case = build(lanes)
            result = case.write(folder)
            if not quiet:
                print(f"{prefix}{case.name}: {len(result.records)} samples, "
                      f"{sum(1 for line in case.lines if line == 'B')} barriers")
            if case.name == "workload" and not quiet:
                print_convergence(case, result, prefix)


def case_files(folder):
    if not os.path.isdir(folder):
        return []
    return sorted(name for name in os.listdir(folder)
                  if name.endswith((".stim", ".expect")))


def check():
    status = 0
    with tempfile.TemporaryDirectory() as root:
        generate(root, quiet=True)
        for _, subfolder, _ in CASE_SETS:
            fresh_folder = os.path.join(root, subfolder)
            committed_folder = os.path.join(CASE_DIR, subfolder)
            fresh = case_files(fresh_folder)
            committed = case_files(committed_folder)
            for name in sorted(set(fresh) | set(committed)):
                label = os.path.join(subfolder, name) if subfolder else name
                if name not in fresh or name not in committed:
                    print(f"{label}: present on one side only")
                    status = 1
                elif not filecmp.cmp(os.path.join(fresh_folder, name),
                                     os.path.join(committed_folder, name), shallow=False):
                    print(f"{label}: differs from a fresh run")
                    status = 1
    print("cases match the generator" if status == 0 else "cases are stale")
    return status


def main():
    parser = argparse.ArgumentParser(
        description="Write the six-lane cases into tests/cases, the seven-lane "
                    "cases into tests/cases/seven_lanes, the lane hold cases "
                    "into tests/cases/lane_hold and the hold edit cases into "
                    "tests/cases/hold_edit.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate every set into a temporary folder and compare")
    args = parser.parse_args()
    if args.check:
        return check()
    generate(CASE_DIR, quiet=False)
    return 0


if __name__ == "__main__":
    sys.exit(main())
