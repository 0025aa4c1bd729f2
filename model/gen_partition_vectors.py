#!/usr/bin/env python3
"""Writes the partition bench vectors into tests/cases/partition/, and those of the eight-lane bench into lanes8/ below it."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tcf_partition_model as tcf
from tcf_partition_model import (
    ACTIVE, ADAPT_EN, AUTO_LOAD, BOUND, CHANNELS, CTRL, DET_THRESH, LMS_STEP, OVERRUN,
    PASS_COUNT, PASS_CYCLES, PEDESTAL, PENDING, RUN, SECTIONS, SLOTS, SNAP_ADDR, SNAP_CMD,
    SNAP_RDATA_HI, SNAP_RDATA_LO, SNAP_WDATA_HI, SNAP_WDATA_LO, STATUS, SWAP_REQ, SWAP_TIMEOUT,
    PartitionModel,
)

# Each operation is one 256-bit word: opcode [255:248], flags [247:240], argument [239:224] and
# [223:208], then adc_data [207:128] and the expected filt_data [127:0] of a frame, or the address
# [104:96], write data [95:64], expected read data [63:32] and mask [31:0] of a register access.
# tb/tcf_partition_bench.svh decodes the same layout.
OP_FRAME = 0x01
OP_WRITE = 0x02
OP_READ = 0x03
OP_IDLE = 0x04
OP_POLL = 0x05
OP_WAIT_PASS = 0x06
OP_PASS_CHECK = 0x07
OP_RESET = 0x08
OP_RACE = 0x09
OP_READ_RACE = 0x0A
OP_MEMTEST = 0x0B
OP_FIGURES = 0x0C
OP_SNAP_SWEEP = 0x0D
OP_END = 0xFF

FRAME_ACCEPTED = 1
FRAME_EXACT = 2
FRAME_SUSTAINED = 4

MEMTEST_MARCH = 1
MEMTEST_UNIQUE = 2
MEMTEST_WALK = 4
MEMTEST_MASK = 8
MEMTEST_CHECKER = 16
MEMTEST_FILL = 32

CFG_CYCLES_MIN = 2
CFG_ANSWER_CYCLES = 4
CFG_CYCLES_MAX = 32
MEMTEST_CYCLES_MIN = 10000

OUTPUT_DIR = os.path.join("tests", "cases", "partition")


def coef_word(p, z):
    return (p & 0xFFFF) | (z & 0xFFFF) << 16


def unique_word(macro, address):
    """The address-unique word of the bench's memory test."""
    a = address & 0xFF
    fields = [(~a & 0xFF, 8), (macro & 0x3F, 6), (1, 2), (a, 8), ((macro * 37 + 11) & 0xFF, 8), (a ^ 0x5A, 8),
              (~a & 0xFF ^ 0x3C, 8), (a * 3 & 0xFF, 8), (a, 8)]
    word = 0
    for value, bits in fields:
        word = word << bits | value
    return word


class Script:
    def __init__(self, name, lanes):
        self.name = name
        self.model = PartitionModel(lanes)
        self.ops = []
        self.cfg_since_frame = 0
        self.blocked = True
        self.frames = 0
        self.outputs = []

    @property
    def ready(self):
        """True when the next frame can keep its exact spacing."""
        return self.cfg_since_frame <= 1 and not self.blocked

    def _op(self, opcode, flags=0, arg=0, arg2=0, low=0):
        word = opcode << 248 | (flags & 0xFF) << 240 | (arg & 0xFFFF) << 224 | (arg2 & 0xFFFF) << 208
        self.ops.append(word | low)

    def _cfg_time(self):
        self.model.elapse(CFG_CYCLES_MIN, CFG_CYCLES_MAX)
        self.cfg_since_frame += 1

    # register accesses

    def write(self, addr, data, expect_err=None):
        err = self.model.write(addr, data)
        if expect_err is not None:
            assert err == expect_err, (self.name, hex(addr), err)
        self._op(OP_WRITE, int(err), low=addr << 96 | (data & 0xFFFFFFFF) << 64)
        self._cfg_time()
        return err

    def read(self, addr, expect=None):
        value, mask, err = self.model.read(addr)
        if expect is not None:
            assert value & mask == expect & mask, (self.name, hex(addr), hex(value), hex(expect))
        self._op(OP_READ, int(err), low=addr << 96 | (value & mask) << 32 | mask)
        self._cfg_time()
        return value

    def set_coefs(self, channel, sections):
        for k, (p, z) in enumerate(sections):
            self.write(PENDING + 4 * (3 * channel + k), coef_word(p, z), expect_err=False)

    # frames

    def frame(self, adc, gap=tcf.FRAME_CYCLES, sustained=False):
        exact = self.ready
        if sustained:
            assert exact and gap == tcf.FRAME_CYCLES, (self.name, self.frames)
        accepted, outputs = self.model.frame(adc, gap, exact)
        adc_word = 0
        for c in range(CHANNELS):
            adc_word |= (adc[c] & 0x3FF) << (10 * c)
        filt_word = 0
        if accepted:
            for c in range(CHANNELS):
                filt_word |= (outputs[c] & 0xFFFF) << (16 * c)
        flags = (FRAME_ACCEPTED if accepted else 0) | (FRAME_EXACT if exact else 0)
        flags |= FRAME_SUSTAINED if sustained else 0
        self._op(OP_FRAME, flags, arg=gap, low=adc_word << 128 | filt_word)
        self.cfg_since_frame = 0
        self.blocked = False
        self.frames += 1
        if accepted:
            self.outputs.append(outputs)
        return accepted, outputs

    def idle(self, cycles):
        self._op(OP_IDLE, arg=cycles)
        self.model.advance(cycles)
        self.blocked = True

    def poll(self, enable):
        self._op(OP_POLL, arg=int(enable))

    def wait_pass(self):
        self._op(OP_WAIT_PASS)
        self.model.wait_pass()
        self.model.collapse()
        self.blocked = True

    def pass_check(self, figure=False):
        """PASS_CYCLES and the PASS_BUSY interval of the recalibration that just ended."""
        value, _, _ = self.model.read(PASS_CYCLES)
        self._op(OP_PASS_CHECK, int(figure), arg=self.model.passes_per_recal, low=value << 64)
        self._cfg_time()

    def reset(self, low_ps, delay_cycles=0, chatter=False, phase_ps=0, first=None):
        """core_rst_n falls delay_cycles after the last frame and rises at a falling clock edge.
        With first given as (write, address, data), adc_valid is high at the first three edges
        after the release and that access is requested at the third, the first that is taken."""
        flags = int(chatter)
        low = phase_ps & 0xFFFFFFFF
        self.model.reset()
        self.model.advance(delay_cycles + low_ps // 7272 + 1)
        if first is not None:
            write, addr, data = first
            flags |= 2 | (4 if write else 0)
            if write:
                err = self.model.write(addr, data)
                expect = 0
            else:
                expect, mask, err = self.model.read(addr)
                assert mask == 0xFFFFFFFF, (self.name, hex(addr))
            assert not err, (self.name, hex(addr))
            low |= addr << 96 | (data & 0xFFFFFFFF) << 64 | (expect & 0xFFFFFFFF) << 32
            self.model.advance(2 * CFG_ANSWER_CYCLES + 4)
        self._op(OP_RESET, flags, arg=low_ps // 100, arg2=delay_cycles, low=low)
        self.model.collapse()
        self.blocked = True

    def memtest(self, tests, macros=0xF):
        """The bench's memory tests on the macros set in macros, ending with the march, which
        leaves zeros, or with address-unique words when MEMTEST_FILL is set."""
        assert tests & MEMTEST_MARCH, "the memory test must end with a known content"
        self._op(OP_MEMTEST, arg=tests, arg2=0 if macros == 0xF else macros)
        assert self.model.recal_state() == "idle" and not self.model.ctrl & RUN
        selected = [m for m in range(4) if macros >> m & 1]
        for macro in selected:
            for address in range(tcf.DEPTH):
                word = unique_word(macro, address) if tests & MEMTEST_FILL else 0
                self.model.memory[macro][address] = [word >> (16 * f) & 0xFFFF for f in range(4)]

        # the bench ends by reading word 0 of the first macro and clearing the address and data
        first = self.model.memory[selected[0]][0]
        self.model.snap_rdata = (sum(first[f] << (16 * f) for f in range(4)), 0xFFFFFFFFFFFFFFFF)
        self.model.snap_addr = 0
        self.model.snap_wdata = 0
        self.model.advance(MEMTEST_CYCLES_MIN)
        self.model.collapse()
        self.blocked = True

    def snap_sweep(self, start, stop):
        """SNAP_CMD writes back to back from start to stop cycles after the last frame's
        adc_valid, alternately a write of all fields and a read; every one must be refused."""
        model = self.model
        assert not model.ctrl & RUN and start >= 40
        model.time_lo = max(model.time_lo, model.last_frame_lo + start)
        model.time_hi = max(model.time_hi, model.last_frame_hi + start)
        model.settle()
        assert model.certain_recal_state("snapshot sweep") == "busy"
        self._op(OP_SNAP_SWEEP, 1, arg=start, arg2=stop)
        model.time_lo = max(model.time_lo, model.last_frame_lo + stop)
        model.time_hi = max(model.time_hi, model.last_frame_hi + stop + CFG_CYCLES_MAX)
        model.settle()
        assert model.certain_recal_state("snapshot sweep") == "busy"
        self.cfg_since_frame += 1

    def figures(self):
        self._op(OP_FIGURES)

    def race_frame(self, adc, slot, new_word, offset, gap=48):
        """A PENDING write offset cycles from the frame's adc_valid, racing the swap edge."""
        old = self.model.pending[slot]
        self._op(OP_RACE, arg=offset & 0xFFFF, low=(PENDING + 4 * slot) << 96 | new_word << 64)
        accepted, outputs = self.frame(adc, gap)
        assert accepted
        channel = slot // 3
        assert all(v == 0 for v in self.model.x_state[channel] + self.model.y_state[channel])
        self.model.pending[slot] = (tcf.signed(new_word, 16), tcf.signed(new_word >> 16, 16))
        # either set is legal here, and with zero state and input the filter cannot tell them apart
        self.model.active[slot] = (0, 0)
        self._cfg_time()
        return coef_word(*old)

    def phase_read(self, addr, offset, adc, gap=tcf.FRAME_CYCLES):
        """A register read offset cycles from the next frame's adc_valid, which is sent on time
        while the read is under way. Only for reads whose value cannot change around the frame."""
        value, mask, err = self.model.read(addr)
        assert not err and -gap < offset <= 0, (self.name, hex(addr), offset)
        self._op(OP_RACE, 1, arg=offset & 0xFFFF, low=addr << 96 | (value & mask) << 32 | mask)
        self.frame(adc, gap)
        after, after_mask, _ = self.model.read(addr)
        assert (after, after_mask) == (value, mask), (self.name, hex(addr), offset)
        return value, mask

    def read_race(self, slot, old_word, new_word):
        self._op(OP_READ_RACE, low=(ACTIVE + 4 * slot) << 96 | old_word << 64 | new_word << 32)
        self._cfg_time()

    def save(self, directory):
        self._op(OP_END)
        path = os.path.join(directory, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_partition_vectors.py from the partition model, do not edit\n")
            for word in self.ops:
                handle.write("%064x\n" % word)
        return path


class Signal:
    """ADC codes of eight channels: pedestal, small noise and shaped pulses."""

    def __init__(self, rng, pedestal, noise=2):
        self.rng = rng
        self.pedestal = pedestal
        self.noise = noise
        self.pulses = [[] for _ in range(CHANNELS)]
        self.overrides = {}

    def pulse(self, channel, frame, amplitude, fast=0.6, slow=0.96, ratio=0.15):
        self.pulses[channel].append((frame, amplitude, fast, slow, ratio))

    def value(self, channel, frame):
        total = 0.0
        for start, amplitude, fast, slow, ratio in self.pulses[channel]:
            n = frame - start
            if n < 0:
                continue
            if n == 0:
                total += 0.55 * amplitude
            else:
                total += amplitude * ((1 - ratio) * fast ** (n - 1) + ratio * slow ** (n - 1))
        return total

    def build(self, frames, threshold):
        """Codes for frames 0 to frames-1, with no rising edge other than the pulse starts."""
        codes = [[0] * CHANNELS for _ in range(frames)]
        for c in range(CHANNELS):
            starts = {start for start, *_ in self.pulses[c]}
            previous = 0
            for f in range(frames):
                if (c, f) in self.overrides:
                    x1 = self.overrides[(c, f)]
                else:
                    x1 = int(round(self.value(c, f))) + self.rng.randint(-self.noise, self.noise)
                    x1 = max(-1023, min(1023, x1))
                    rising = x1 > threshold and previous <= threshold
                    if rising and f not in starts:
                        x1 = threshold
                    if f in starts and not rising:
                        x1 = max(x1, threshold + 1)
                code = max(0, min(1023, x1 + self.pedestal[c]))
                previous = code - self.pedestal[c]
                codes[f][c] = code
        return codes


def sections_of(model, channel, pending=False):
    table = model.pending if pending else model.active
    return [table[3 * channel + k] for k in range(SECTIONS)]


def read_pending_all(script):
    for slot in range(SLOTS):
        script.read(PENDING + 4 * slot)


INITIAL_COEFS = [
    [(16384, 29491), (9830, 24576), (4915, 16384)],
    [(18000, 30000), (8000, 26000), (5000, 15000)],
    [(15000, 29000), (11000, 23000), (6000, 17000)],
    [(17000, 30500), (9000, 25000), (3000, 14000)],
    [(16000, 29800), (10000, 24000), (4000, 16500)],
    [(19000, 30200), (7000, 25500), (5500, 15500)],
    [(14000, 28800), (12000, 23500), (4500, 16000)],
    [(16500, 29300), (9500, 24500), (5200, 15200)],
]


def setup(script, pedestal, coefs, ctrl, step=None, threshold=None, timeout=None):
    for c in range(CHANNELS):
        script.write(PEDESTAL + 4 * c, pedestal[c], expect_err=False)
    for c in range(CHANNELS):
        script.set_coefs(c, coefs[c])
    if step is not None:
        script.write(LMS_STEP, step, expect_err=False)
    if threshold is not None:
        script.write(DET_THRESH, threshold & 0x7FF, expect_err=False)
    if timeout is not None:
        script.write(SWAP_TIMEOUT, timeout, expect_err=False)
    script.write(SWAP_REQ, 0xFF, expect_err=False)
    script.write(CTRL, ctrl, expect_err=False)


def spread_reads(script, codes, start, addresses):
    """One register read in each frame gap, so the frames keep their 28-cycle spacing."""
    f = start
    for addr in addresses:
        script.read(addr)
        script.frame(codes[f], sustained=True)
        f += 1
    return f


def gen_workload(rng, lanes):
    script = Script("workload", lanes)
    swap_at = 280 + 300 * script.model.passes_per_recal
    pedestal = [40 + 13 * c for c in range(CHANNELS)]
    signal = Signal(rng, pedestal)
    # channel 7 gets no second window, so bank B never fills and the run holds one recalibration
    for c in range(CHANNELS):
        signal.pulse(c, 40 + 3 * c, 420 + 40 * c, fast=0.55 + 0.02 * c, slow=0.95 + 0.003 * c)
        if c < CHANNELS - 1:
            signal.pulse(c, 330 + 3 * c, 500 - 20 * c, fast=0.6, slow=0.955)
        signal.pulse(c, swap_at - 1 - c % 2, 300 + 10 * c)
    frames = swap_at + 20
    codes = signal.build(frames, 64)
    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN, step=9)
    script.read(SWAP_REQ)
    script.poll(True)

    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    swap_frame = f - 1
    end_hi = script.model.recal_end()[1]

    # the recalibration runs under sustained traffic, and its end is awaited with margin
    while script.model.time_lo < end_hi + 4 * tcf.FRAME_CYCLES:
        script.frame(codes[f], sustained=True)
        f += 1
    assert script.model.stats["swaps"] == 1 and script.model.recal_state() == "idle"
    results = script.model.recal_results
    assert len(results) == CHANNELS and not any(bound for _, bound in results.values()), results
    f = spread_reads(script, codes, f, [STATUS, PASS_COUNT, BOUND])
    script.pass_check(figure=True)
    script.frame(codes[f], sustained=True)
    f += 1
    f = spread_reads(script, codes, f, [PENDING + 4 * s for s in range(SLOTS)])
    for c in range(CHANNELS):
        assert sections_of(script.model, c, pending=True) == results[c][0]

    # swap request: frame m still uses the old set and m+1 the new one
    assert f < swap_at, f
    while f < swap_at:
        script.frame(codes[f], sustained=True)
        f += 1
    script.write(SWAP_REQ, 0xFF, expect_err=False)
    old = [sections_of(script.model, c) for c in range(CHANNELS)]
    new = [sections_of(script.model, c, pending=True) for c in range(CHANNELS)]
    check_swap_sensitivity(script.model, codes[f], codes[f + 1], old, new)
    for _ in range(2):
        script.frame(codes[f], sustained=True)
        f += 1
    f = spread_reads(script, codes, f, [ACTIVE + 4 * s for s in (0, 4, 8, 23)] + [SWAP_REQ])
    while f < frames - 20:
        script.frame(codes[f], sustained=True)
        f += 1
    script.poll(False)
    script.idle(40)
    script.figures()
    print("workload: swap after frame %d, pass results %s" % (swap_frame, {c: r[0][0] for c, r in results.items()}))
    return script


def check_swap_sensitivity(model, codes_m, codes_next, old, new):
    """The outputs of frames m and m+1 must tell the old set from the new one."""
    for c in range(CHANNELS):
        x1 = codes_m[c] - model.pedestal[c]
        with_new = tcf.cascade_step(new[c], model.x_state[c], model.y_state[c], x1)
        with_old = tcf.cascade_step(old[c], model.x_state[c], model.y_state[c], x1)
        x1_next = codes_next[c] - model.pedestal[c]
        after_old = tcf.cascade_step(old[c], with_old[0], with_old[1], x1_next)
        after_new = tcf.cascade_step(new[c], with_old[0], with_old[1], x1_next)
        if with_new[1][-1] != with_old[1][-1] and after_old[1][-1] != after_new[1][-1]:
            return
    raise AssertionError("swap frame does not tell the sets apart")


def gen_stop_march(rng, lanes):
    script = Script("stop_march", lanes)
    pedestal = [60 + 9 * c for c in range(CHANNELS)]
    signal = Signal(rng, pedestal)
    for c in range(CHANNELS):
        signal.pulse(c, 36 + 2 * c, 380 + 50 * c, fast=0.5 + 0.03 * c, slow=0.94 + 0.004 * c)
        signal.pulse(c, 320 + 5 * c, 300 + 30 * c)
    codes = signal.build(500, 64)
    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN, step=8)
    script.poll(True)
    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    job = script.model.passes[0]

    # stop in mid-pass, while the last frame is still inside the partition
    while script.model.time_hi < job.start_lo + 3000:
        script.frame(codes[f], sustained=True)
        f += 1
    script.write(CTRL, ADAPT_EN, expect_err=False)
    script.read(STATUS)
    script.write(SNAP_CMD, 0, expect_err=True)
    script.write(PENDING + 4 * 5, coef_word(1, 2), expect_err=True)
    script.idle(60)
    script.read(STATUS)

    # with RUN = 0 and the last frame gone, the running pass alone refuses snapshot accesses
    script.write(SNAP_ADDR, 5, expect_err=False)
    script.write(SNAP_WDATA_LO, 0x5A5A5A5A, expect_err=False)
    script.write(SNAP_WDATA_HI, 0xA5A5A5A5, expect_err=False)
    script.write(SNAP_CMD, 0xF1, expect_err=True)
    script.write(SNAP_CMD, 0, expect_err=True)
    script.read(SNAP_RDATA_LO)
    script.read(SNAP_RDATA_HI)
    for _ in range(3):
        script.frame(codes[f], gap=40)
        f += 1
    script.read(OVERRUN, expect=0)
    script.wait_pass()
    script.pass_check()
    for addr in (STATUS, PASS_COUNT, PASS_CYCLES, BOUND):
        script.read(addr)
    read_pending_all(script)

    # the refused write left the replay bank as the frames wrote it
    script.write(SNAP_CMD, 0, expect_err=False)
    script.read(SNAP_RDATA_LO)
    script.read(SNAP_RDATA_HI)

    # march over every macro with the datapath and adaptation stopped
    script.memtest(MEMTEST_MARCH)
    script.write(SNAP_ADDR, 0x3FF, expect_err=False)
    script.write(SNAP_CMD, 0, expect_err=False)
    script.read(SNAP_RDATA_LO, expect=0)
    script.read(SNAP_RDATA_HI, expect=0)

    # restart from the state kept across the stop
    script.write(SWAP_REQ, 0xFF, expect_err=False)
    script.write(CTRL, RUN | ADAPT_EN, expect_err=False)
    for _ in range(24):
        script.frame(codes[f], sustained=script.ready)
        f += 1
    script.read(STATUS)
    for s in (0, 11, 23):
        script.read(ACTIVE + 4 * s)
    script.poll(False)
    script.idle(40)
    return script


def gen_windows(rng, lanes):
    script = Script("windows", lanes)
    pedestal = [100 + 5 * c for c in range(CHANNELS)]
    threshold = 90
    timeout = 360
    signal = Signal(rng, pedestal)
    # channel 0: a lone pulse too soon after reset for the quiet rule
    signal.pulse(0, 20, 400)
    # channel 1: one lone pulse
    signal.pulse(1, 40, 450)
    # channel 2: a second edge closes the window, a later one opens another
    signal.pulse(2, 40, 350)
    signal.pulse(2, 60, 350)
    signal.pulse(2, 108, 380)
    # channel 3: a second edge 60 frames on closes the first window and opens its own
    signal.pulse(3, 40, 300)
    signal.pulse(3, 100, 500)
    # after the timeout swap: channel 4 too soon for the bank count, channel 5 in time
    signal.pulse(4, timeout + 10, 400)
    signal.pulse(5, timeout + 30, 420)
    frames = timeout + 300
    codes = signal.build(frames, threshold)
    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN | AUTO_LOAD, step=9, threshold=threshold, timeout=timeout)
    script.poll(True)

    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        if f in (30, 262, 285, 300, 345):
            script.read(STATUS)
        f += 1
    assert f == timeout, f
    valid = [c for c in range(CHANNELS) if script.model.replay_valid[c]]
    assert valid == [1, 2, 3], valid
    starts = script.model.replay_start
    assert starts[1] == 24 and starts[2] == 92 and starts[3] == 84, starts
    results = script.model.pass_results()
    assert sorted(results) == [1, 2, 3] and not any(b for _, b in results.values()), results

    # refused accesses during the pass, and no second timeout swap
    script.frame(codes[f], sustained=True)
    f += 1
    script.write(SWAP_TIMEOUT, 0, expect_err=False)
    for _ in range(6):
        script.frame(codes[f], sustained=True)
        f += 1
    script.read(STATUS)
    script.frame(codes[f], sustained=True)
    f += 1
    script.write(PENDING + 4 * 15, coef_word(123, 456), expect_err=True)
    script.frame(codes[f], sustained=True)
    f += 1
    script.write(SNAP_CMD, 0, expect_err=True)
    while f < timeout + 40:
        script.frame(codes[f], sustained=True)
        f += 1
    script.read(STATUS)

    # auto-load: the stored channels request their swap
    script.wait_pass()
    script.pass_check()
    for addr in (SWAP_REQ, BOUND, PASS_COUNT, STATUS):
        script.read(addr)
    read_pending_all(script)
    script.frame(codes[f], gap=28)
    f += 1
    script.read(SWAP_REQ, expect=0)
    for s in range(SLOTS):
        script.read(ACTIVE + 4 * s)

    # channel 5 freezes, channel 4 never opened a window
    while f < frames:
        script.frame(codes[f], sustained=script.ready)
        if f in (timeout + 268, timeout + 275):
            script.read(STATUS)
        f += 1
    assert script.model.frozen[5] and not script.model.frozen[4]
    script.poll(False)
    script.idle(40)
    return script


def gen_bound(rng, lanes):
    script = Script("bound", lanes)
    pedestal = [30 + 11 * c for c in range(CHANNELS)]
    signal = Signal(rng, pedestal, noise=1)
    coefs = [list(row) for row in INITIAL_COEFS]
    # zeros of channels 0, 2 and 7 start near the top of the range and poles of 1 and 3 near
    # zero; at six lanes channel 7 reaches its bound in the second pass
    coefs[0] = [(20000, 32680), (9000, 25000), (4000, 16000)]
    coefs[1] = [(100, 10000), (9000, 25000), (4000, 16000)]
    coefs[2] = [(20000, 32600), (9000, 25000), (4000, 16000)]
    coefs[3] = [(500, 10000), (9000, 25000), (4000, 16000)]
    coefs[7] = [(20000, 32640), (9000, 25000), (4000, 16000)]
    for c in range(CHANNELS):
        if c in (0, 2, 7):
            signal.pulse(c, 40 + 4 * c, 800, fast=0.8, slow=0.998, ratio=0.3)
        elif c in (1, 3):
            signal.pulse(c, 40 + 4 * c, 800, fast=0.8, slow=0.985, ratio=0.3)
        else:
            signal.pulse(c, 40 + 4 * c, 150 + 50 * (c - 4), fast=0.4, slow=0.9, ratio=0.05)
    codes = signal.build(320, 64)
    setup(script, pedestal, coefs, RUN | ADAPT_EN | AUTO_LOAD, step=3)
    script.poll(True)
    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    script.wait_pass()
    script.pass_check()
    results = script.model.recal_results
    hits = script.model.recal_hits
    bound = [c for c, (_, b) in sorted(results.items()) if b]
    stored = [c for c, (_, b) in sorted(results.items()) if not b]
    upper = [c for c in bound if "upper" in hits[c]]
    lower = [c for c in bound if "lower" in hits[c]]
    assert len(results) == CHANNELS and upper and lower and stored, results
    assert 7 in bound and 6 in stored, (bound, stored)
    for addr in (BOUND, SWAP_REQ, PASS_COUNT):
        script.read(addr)
    read_pending_all(script)
    script.frame(codes[f], gap=28)
    f += 1
    for s in range(SLOTS):
        script.read(ACTIVE + 4 * s)

    # BOUND is write-one-to-clear
    script.write(BOUND, 1 << bound[0], expect_err=False)
    script.read(BOUND)
    script.write(BOUND, 0xFF, expect_err=False)
    script.read(BOUND, expect=0)
    script.poll(False)
    script.idle(40)
    print("bound: bound channels %s (upper %s, lower %s), stored %s" % (bound, upper, lower, stored))
    return script


def gen_fullscale(rng, lanes):
    script = Script("fullscale", lanes)
    pedestal = [0, 0, 1023, 1023, 512, 0, 1023, 512]
    minus_one = -32768
    coefs = [
        [(minus_one, 0), (32440, -32440), (0, 0)],
        [(minus_one, 0), (32440, 32440), (32440, -32440)],
        [(minus_one, 0), (32440, -32440), (32704, 0)],
        [(32704, minus_one), (32440, 32440), (0, 0)],
        [(minus_one, 32767), (32767, 32767), (minus_one, minus_one)],
        [(32767, 0), (32767, minus_one), (32767, 32767)],
        [(minus_one, minus_one), (minus_one, minus_one), (minus_one, minus_one)],
        [(32767, 32767), (minus_one, 32767), (32767, minus_one)],
    ]
    codes = []
    for f in range(160):
        row = []
        for c in range(CHANNELS):
            phase = f // 20
            if phase % 4 == 0:
                code = 1023 if f % 2 else 0
            elif phase % 4 == 1:
                code = 1023 if c % 2 else 0
            elif phase % 4 == 2:
                code = 0 if c % 2 else 1023
            else:
                code = rng.choice((0, 1023, 512, 511))
            row.append(code)
        codes.append(row)
    setup(script, pedestal, coefs, RUN)
    for f, row in enumerate(codes):
        script.frame(row, sustained=f > 0)
    for s in range(SLOTS):
        script.read(ACTIVE + 4 * s)
    stats = script.model.stats
    assert stats["big_history"] > 20 and stats["saturated"] > 100, stats
    script.idle(40)
    print("fullscale: %d history terms beyond 16 bits with an unsaturated sum, %d saturated sums"
          % (stats["big_history"], stats["saturated"]))
    return script


def gen_memory(rng, lanes):
    script = Script("memory", lanes)
    script.memtest(MEMTEST_MARCH | MEMTEST_UNIQUE | MEMTEST_WALK | MEMTEST_MASK | MEMTEST_CHECKER)

    # field writes checked against the model
    for _ in range(12):
        macro = rng.randrange(4)
        address = rng.randrange(256)
        script.write(SNAP_ADDR, macro << 8 | address, expect_err=False)
        script.write(SNAP_WDATA_LO, rng.getrandbits(32), expect_err=False)
        script.write(SNAP_WDATA_HI, rng.getrandbits(32), expect_err=False)
        script.write(SNAP_CMD, 1 | rng.randrange(16) << 4, expect_err=False)
        script.write(SNAP_CMD, 0, expect_err=False)
        script.read(SNAP_RDATA_LO)
        script.read(SNAP_RDATA_HI)
    for addr in (SNAP_ADDR, SNAP_WDATA_LO, SNAP_WDATA_HI):
        script.read(addr)

    # the frame writer fills bank A at the frame number
    pedestal = [rng.randrange(1024) for _ in range(CHANNELS)]
    for c in range(CHANNELS):
        script.write(PEDESTAL + 4 * c, pedestal[c], expect_err=False)
    script.write(CTRL, RUN, expect_err=False)
    for _ in range(20):
        script.frame([rng.randrange(1024) for _ in range(CHANNELS)], sustained=script.ready)
    script.write(CTRL, 0, expect_err=False)
    script.idle(60)
    for macro in range(4):
        for address in (0, 1, 7, 19, 20):
            script.write(SNAP_ADDR, macro << 8 | address, expect_err=False)
            script.write(SNAP_CMD, 0, expect_err=False)
            script.read(SNAP_RDATA_LO)
            script.read(SNAP_RDATA_HI)

    # refused while RUN = 1, and the refused write must not reach the macro
    script.write(SNAP_ADDR, 0x003, expect_err=False)
    script.write(SNAP_WDATA_LO, 0xDEADBEEF, expect_err=False)
    script.write(SNAP_CMD, 0, expect_err=False)
    script.write(CTRL, RUN, expect_err=False)
    script.write(SNAP_CMD, 0xF1, expect_err=True)
    script.write(SNAP_CMD, 0x00, expect_err=True)
    script.write(CTRL, 0, expect_err=False)
    script.idle(60)
    script.write(SNAP_CMD, 0, expect_err=False)
    script.read(SNAP_RDATA_LO)
    script.read(SNAP_RDATA_HI)
    script.idle(10)
    return script


def gen_errors(rng, lanes):
    script = Script("errors", lanes)
    pedestal = [rng.randrange(50, 200) for _ in range(CHANNELS)]
    coefs = [list(row) for row in INITIAL_COEFS]
    coefs[7] = [(0, 0)] * 3
    setup(script, pedestal, coefs, RUN)

    def codes():
        row = [min(1023, pedestal[c] + rng.randrange(0, 400)) for c in range(CHANNELS)]
        row[7] = pedestal[7]
        return row

    # early frames
    script.frame(codes())
    for gap, accepted in ((28, True), (27, False), (1, True), (5, False), (5, False), (5, False),
                          (13, True), (28, True), (10, False), (17, False), (1, True)):
        got, _ = script.frame(codes(), gap=gap)
        assert got == accepted, (gap, got)
    script.read(OVERRUN, expect=6)
    script.write(OVERRUN, 0, expect_err=False)
    script.read(OVERRUN, expect=0)
    for _ in range(3):
        script.frame(codes())

    # adc_valid while stopped is ignored and not counted
    script.write(CTRL, 0, expect_err=False)
    for gap in (28, 3, 28, 1):
        got, _ = script.frame(codes(), gap=gap)
        assert not got
    script.write(CTRL, RUN, expect_err=False)
    for _ in range(4):
        script.frame(codes(), gap=30)
    script.read(OVERRUN, expect=0)

    # addresses outside the map and writes to read-only registers
    for addr in (0x028, 0x03C, 0x060, 0x07C, 0x0E0, 0x160, 0x198, 0x1FC):
        script.write(addr, 0xFFFFFFFF, expect_err=True)
        script.read(addr)
    for addr in (STATUS, PASS_CYCLES, PASS_COUNT, ACTIVE, ACTIVE + 4 * 23, SNAP_RDATA_LO, SNAP_RDATA_HI):
        script.write(addr, 0xFFFFFFFF, expect_err=True)
        script.read(addr)

    # field widths
    script.write(CTRL, 0, expect_err=False)
    for addr in (CTRL, DET_THRESH, SWAP_TIMEOUT, LMS_STEP, PEDESTAL + 4 * 3, PENDING + 4 * 9, SNAP_ADDR,
                 SNAP_WDATA_LO, SNAP_WDATA_HI):
        script.write(addr, 0xFFFFFFFF, expect_err=False)
        script.read(addr)
    script.write(CTRL, 0, expect_err=False)
    for addr, value in ((DET_THRESH, 64), (SWAP_TIMEOUT, 4096), (LMS_STEP, 8), (PEDESTAL + 4 * 3, pedestal[3])):
        script.write(addr, value, expect_err=False)
    script.set_coefs(3, coefs[3])

    # SWAP_REQ sets bits and clears them at the next accepted frame
    script.write(SWAP_REQ, 0x01, expect_err=False)
    script.write(SWAP_REQ, 0x08, expect_err=False)
    script.read(SWAP_REQ, expect=0x09)
    script.write(SWAP_REQ, 0x00, expect_err=False)
    script.read(SWAP_REQ, expect=0x09)
    script.write(CTRL, RUN, expect_err=False)
    script.frame(codes(), gap=40)
    script.read(SWAP_REQ, expect=0)
    script.read(ACTIVE + 4 * 9)

    # PENDING writes racing the swap edge on a channel with zero input and state
    slot = 21
    for index, offset in enumerate((-6, -3, -2, -1, 0, 1, 2, 4)):
        old_word = coef_word(1000 + index, 2000 + index)
        new_word = coef_word(3000 + index, 4000 + index)
        script.write(PENDING + 4 * slot, old_word, expect_err=False)
        script.frame(codes(), gap=40)
        script.write(SWAP_REQ, 0x80, expect_err=False)
        script.race_frame(codes(), slot, new_word, offset)
        script.read_race(slot, old_word, new_word)
        script.read(PENDING + 4 * slot, expect=new_word)
        script.read(SWAP_REQ, expect=0)
        script.frame(codes(), gap=40)
    script.write(CTRL, 0, expect_err=False)
    script.idle(40)
    return script


def gen_reset(rng, lanes):
    script = Script("reset", lanes)

    def random_state():
        pedestal = [rng.randrange(1024) for _ in range(CHANNELS)]
        for c in range(CHANNELS):
            script.write(PEDESTAL + 4 * c, pedestal[c], expect_err=False)
        for s in range(SLOTS):
            script.write(PENDING + 4 * s, rng.getrandbits(32), expect_err=False)
        script.write(SWAP_REQ, 0xFF, expect_err=False)
        script.write(DET_THRESH, rng.getrandbits(11), expect_err=False)
        script.write(SWAP_TIMEOUT, rng.randrange(1, 30), expect_err=False)
        script.write(LMS_STEP, rng.getrandbits(4), expect_err=False)
        script.write(SNAP_ADDR, rng.getrandbits(10), expect_err=False)
        script.write(SNAP_WDATA_LO, rng.getrandbits(32), expect_err=False)
        script.write(SNAP_WDATA_HI, rng.getrandbits(32), expect_err=False)
        script.write(CTRL, RUN | rng.choice((0, ADAPT_EN, AUTO_LOAD)), expect_err=False)
        for _ in range(rng.randrange(30, 50)):
            script.frame([rng.randrange(1024) for _ in range(CHANNELS)], sustained=script.ready)
        script.write(SWAP_REQ, rng.getrandbits(8), expect_err=False)
        script.frame([rng.randrange(1024) for _ in range(CHANNELS)])

    def reset_values():
        for addr in [CTRL, STATUS, BOUND, OVERRUN, DET_THRESH, SWAP_TIMEOUT, LMS_STEP, PASS_CYCLES, SWAP_REQ,
                     PASS_COUNT, SNAP_ADDR, SNAP_WDATA_LO, SNAP_WDATA_HI, SNAP_RDATA_LO, SNAP_RDATA_HI]:
            script.read(addr)
        for c in range(CHANNELS):
            script.read(PEDESTAL + 4 * c, expect=0)
        for s in range(SLOTS):
            script.read(ACTIVE + 4 * s, expect=0)
            script.read(PENDING + 4 * s, expect=0)

    minimum_ps = 200000

    # reset in mid-traffic with a frame inside the partition, then an access in the first cycle
    random_state()
    script.reset(minimum_ps, delay_cycles=3, chatter=True, phase_ps=1500, first=(False, DET_THRESH, 0))
    script.read(SWAP_TIMEOUT, expect=4096)
    reset_values()
    script.write(CTRL, RUN, expect_err=False)
    for _ in range(6):
        script.frame([rng.randrange(1024) for _ in range(CHANNELS)], sustained=script.ready)

    # the frame count restarts at zero, whatever adc_valid did during the reset
    script.write(CTRL, 0, expect_err=False)
    script.idle(60)
    for macro in (0, 1):
        for address in range(6):
            script.write(SNAP_ADDR, macro << 8 | address, expect_err=False)
            script.write(SNAP_CMD, 0, expect_err=False)
            script.read(SNAP_RDATA_LO)
            script.read(SNAP_RDATA_HI)

    # reset between frames from another random state, a write in the first cycle and a frame at once
    random_state()
    script.reset(minimum_ps, delay_cycles=15, chatter=False, phase_ps=2900, first=(True, SNAP_WDATA_LO, 0x1234_5678))
    script.write(CTRL, RUN, expect_err=False)
    script.frame([rng.randrange(1024) for _ in range(CHANNELS)], gap=0)
    for _ in range(4):
        script.frame([rng.randrange(1024) for _ in range(CHANNELS)], sustained=script.ready)
    script.write(CTRL, 0, expect_err=False)
    script.idle(40)
    reset_values()

    # reset while a pass runs
    pedestal = [50] * CHANNELS
    signal = Signal(rng, pedestal)
    for c in range(CHANNELS):
        signal.pulse(c, 40, 400)
    codes = signal.build(300, 64)
    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN)
    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    for _ in range(20):
        script.frame(codes[f], sustained=True)
        f += 1
    script.read(STATUS)
    script.reset(minimum_ps, delay_cycles=20, phase_ps=700, first=(False, PASS_COUNT, 0))
    script.read(STATUS, expect=0)
    script.idle(100)
    script.read(STATUS, expect=0)
    script.read(PASS_COUNT, expect=0)
    return script


def residual_window(rng, lane, level, low, high, threshold, targets):
    """Window samples that steer the residual y3 of a lane onto each target value in turn.

    Samples 0 to 15 stay at or below the threshold and sample 16 is the rising edge. The input
    stays above the threshold until the steering first needs a value at or below it, and never
    rises again after that, so the detector sees exactly one edge. Returns the samples and the
    sample index at which each reached target was placed.
    """
    assert level > threshold >= 20
    samples = []
    for _ in range(tcf.WINDOW_PRE):
        samples.append(rng.randint(-20, 20))
    while len(samples) < tcf.TAIL_START:
        samples.append(level)
    for x1 in samples:
        lane.sample(x1)

    pending = list(targets)
    placed = {}
    raised = True
    best = None
    stalled = 0
    while len(samples) < tcf.DEPTH:
        x1 = None
        history_term = lane.residual(0)
        while pending and x1 is None:
            target = pending[0]
            wanted = target - history_term
            if raised and wanted <= threshold:
                raised = False
            lowest, highest = (threshold + 1, high) if raised else (low, threshold)
            if lowest <= wanted <= highest and lane.residual(wanted) == target:
                x1 = wanted
                placed[target] = len(samples)
                pending.pop(0)
                best = None
                stalled = 0
                continue
            candidate = max(lowest, min(highest, wanted))
            distance = abs(lane.residual(candidate) - target)
            if best is not None and distance >= best:
                stalled += 1
            else:
                best = distance
                stalled = 0
            # a target that four samples in a row bring no closer is given up
            if stalled >= 4:
                pending.pop(0)
                best = None
                stalled = 0
            else:
                x1 = candidate
        if x1 is None:
            x1 = rng.randint(low // 4, threshold) if not raised else rng.randint(threshold + 1, high)
        samples.append(x1)
        lane.sample(x1)
    return samples, placed


def decisive_targets(samples, coefs, step, placed):
    """The placed targets whose update decision changes the lane's result."""
    reference = tcf.lms_replay(samples, coefs, step)
    decisive = []
    for target, index in placed.items():
        lane = tcf.Lane(coefs, step)
        for i, x1 in enumerate(samples):
            lane.sample(x1, decide=i != index)
        if lane.result() != reference:
            decisive.append(target)
    return sorted(decisive)


def noise_window(rng, threshold, amplitude):
    samples = [rng.randint(-amplitude, amplitude) for _ in range(tcf.DEPTH)]
    samples[tcf.WINDOW_PRE] = rng.randint(threshold + 1, threshold + 3 * amplitude)
    return samples


def gen_recal(rng, lanes):
    """Two recalibrations in a row, the first from bank A and the second from bank B."""
    script = Script("recal", lanes)
    threshold = 50
    pedestal = [300 + 7 * c for c in range(CHANNELS)]
    low = [-p for p in pedestal]
    high = [1023 - p for p in pedestal]
    # the steered windows hold large residuals for long, so the first pass takes a coarse step
    first_step = 10
    second_step = 4
    coefs = [
        [(32000, 3000), (9000, 8000), (7000, 6000)],
        [(32200, 2500), (8000, 9000), (6000, 7000)],
        [(31900, 3500), (9500, 8500), (7500, 5500)],
        [(31500, 3000), (9000, 32400), (7000, 6000)],
        [(32000, 2000), (10000, 7000), (8000, 6500)],
        [(32100, 4000), (8500, 9500), (6500, 7500)],
        [(32000, 3000), (9000, 8000), (7000, 6000)],
        [(31800, 3500), (9000, 7500), (7200, 5800)],
    ]
    # The residual of each bank A window is steered onto single-bit values from the top down.
    # Every lane that stores its result must meet 2^0 to 2^12 at a sample whose update decision
    # changes that result, so the nonzero test of the residual is seen bit by bit.
    targets = [1 << k for k in range(14, -1, -1)] + [-(1 << k) for k in range(15)]

    # channel 1 rises last in group 0 and channel 5 last in group 1, so each writes its group's
    # words alone for its last frames, and bank B does the same with channels 2 and 7; channel 3
    # starts its second zero near the top so that the first pass drives it to a bound
    first_edges = [40, 70, 42, 44, 46, 72, 50, 52]
    second_edges = [330, 332, 350, 334, 336, 338, 340, 352]
    frames = max(second_edges) + tcf.WINDOW_POST + 1
    x1 = [[rng.randint(-20, 20) for _ in range(frames)] for _ in range(CHANNELS)]
    # noise for the frames that run on while bank B waits for the recalibration to end
    extra = 240

    # bank A gets the steered windows and bank B small noise, whose replay shows any wrong sample
    decisive = {}
    for c in range(CHANNELS):
        lane = tcf.Lane(coefs[c], first_step)
        window, placed = residual_window(rng, lane, high[c] - 100, low[c], high[c], threshold, targets)
        decisive[c] = decisive_targets(window, coefs[c], first_step, placed)
        start = first_edges[c] - tcf.WINDOW_PRE
        x1[c][start:start + tcf.DEPTH] = window
        window = noise_window(rng, threshold, 30)
        start = second_edges[c] - tcf.WINDOW_PRE
        x1[c][start:start + tcf.DEPTH] = window
    for c in range(CHANNELS):
        x1[c] += [rng.randint(-20, 20) for _ in range(extra)]
    codes = [[x1[c][f] + pedestal[c] for c in range(CHANNELS)] for f in range(frames + extra)]

    setup(script, pedestal, coefs, RUN | ADAPT_EN, step=first_step, threshold=threshold)
    script.poll(True)
    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    assert f == max(first_edges) + tcf.WINDOW_POST + 1, f
    first = script.model.passes[0]
    end_lo = script.model.recal_end()[0]
    two_passes = script.model.passes_per_recal == 2

    # with two passes the timeout expires in pass 0, so the swap rule also meets the hand-over
    # to pass 1
    timeout = 100
    if two_passes:
        script.write(SWAP_TIMEOUT, timeout, expect_err=False)

    # the results of pass 0 are readable as soon as it ends
    while script.model.time_lo < first.end_hi + 2 * tcf.FRAME_CYCLES:
        script.frame(codes[f], sustained=True)
        f += 1
    f = spread_reads(script, codes, f, [STATUS, PASS_COUNT, BOUND] + [PENDING + 4 * s for s in range(SLOTS)])

    # bank B fills during pass 1 and must not swap before the recalibration ends
    if two_passes:
        assert script.model.bank_frames >= timeout and script.model.passes[0].index == 1
        while not all(script.model.frozen):
            script.frame(codes[f], sustained=True)
            f += 1
        assert f == frames, (f, frames)
        assert script.model.time_hi + 20 * tcf.FRAME_CYCLES < end_lo
        f = spread_reads(script, codes, f, [STATUS, PASS_COUNT])
        for _ in range(8):
            script.frame(codes[f], sustained=True)
            f += 1
        script.read(STATUS)
        script.wait_pass()

    # results of the first recalibration, then the step of the second
    script.pass_check()
    results = script.model.recal_results
    bound = sorted(c for c, (_, b) in results.items() if b)
    assert sorted(results) == list(range(CHANNELS)) and bound == [3], (sorted(results), bound)
    for c in range(CHANNELS):
        if c not in bound:
            assert all(1 << k in decisive[c] for k in range(13)), (c, decisive[c])
    if two_passes:
        for addr in (STATUS, PASS_COUNT, BOUND):
            script.read(addr)
        read_pending_all(script)
    script.write(BOUND, 0xFF, expect_err=False)
    script.write(LMS_STEP, second_step, expect_err=False)
    script.read(BOUND, expect=0)
    script.read(LMS_STEP, expect=second_step)

    # bank B swaps when it is full, or with the first frame after the recalibration when it had
    # to wait, and the second recalibration replays it
    resumed = f
    while script.model.stats["swaps"] == 1:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    assert f == (resumed + 1 if two_passes else frames), (f, resumed, frames)
    script.write(CTRL, ADAPT_EN, expect_err=False)
    script.wait_pass()
    results = script.model.recal_results
    bound = sorted(c for c, (_, b) in results.items() if b)
    assert sorted(results) == list(range(CHANNELS)) and not bound, (sorted(results), bound)
    script.pass_check()
    for addr in (STATUS, PASS_COUNT, BOUND):
        script.read(addr)
    read_pending_all(script)

    # the words that one channel of a group wrote alone, read back from both banks
    script.poll(False)
    script.idle(40)
    words = []
    for bank, edges in enumerate((first_edges, second_edges)):
        for group in range(2):
            members = range(4 * group, 4 * group + 4)
            last = max(members, key=lambda c: edges[c])
            alone = range(max(edges[c] for c in members if c != last) + tcf.WINDOW_POST + 1,
                          edges[last] + tcf.WINDOW_POST + 1)
            assert len(alone) >= 10, (bank, group, alone)
            words += [(2 * bank + group, f % tcf.DEPTH) for f in alone]
    for macro, address in words:
        script.write(SNAP_ADDR, macro << 8 | address, expect_err=False)
        script.write(SNAP_CMD, 0, expect_err=False)
        script.read(SNAP_RDATA_LO)
        script.read(SNAP_RDATA_HI)
    print("recal: single-bit residuals that decide a result, by channel: %s"
          % {c: len(values) for c, values in decisive.items()})
    return script


ROUNDING = 1 << 14
MODULUS = 1 << 15
# a product that comes out one low moves the sum p*y - z*x + 2^14 of the history term down, and
# one that comes out one high moves it up, so each product is met at both edges of a rounding step
BOUNDARY_KINDS = [(product, residue) for product in ("p*y", "z*x") for residue in (0, MODULUS - 1)]


def boundary_kinds(lane, x1):
    """The rounding boundaries that the history terms of the next sample meet after x1.

    A product is listed only when both its factors are odd, so that its lowest bit is set.
    """
    inputs, outputs, _ = tcf.cascade_step(lane.coefs, lane.x_state, lane.y_state, x1)
    coefs = next_coefs(lane, outputs[-1])
    found = []
    for k in range(SECTIONS):
        p, z = coefs[k]
        residue = (p * outputs[k] - z * inputs[k] + ROUNDING) % MODULUS
        if residue not in (0, MODULUS - 1):
            continue
        if p & 1 and outputs[k] & 1:
            found.append((k, ("p*y", residue)))
        if z & 1 and inputs[k] & 1:
            found.append((k, ("z*x", residue)))
    return found


def next_coefs(lane, error):
    """The lane's coefficients after the update of a sample with this residual."""
    if lane.index < tcf.TAIL_START or error == 0:
        return lane.coefs
    sign = 1 if error > 0 else -1
    coefs = []
    for k in range(SECTIONS):
        p = lane.coefs[k][0] - sign * (lane.y_state[k] >> lane.step)
        z = lane.coefs[k][1] + sign * (lane.x_state[k] >> lane.step)
        coefs.append((max(0, min(tcf.COEF_MAX, p)), max(0, min(tcf.COEF_MAX, z))))
    return coefs


def boundary_inputs(lane, lowest, highest):
    """Inputs from lowest to highest after which a history term of the next sample lies on a
    rounding boundary, found by solving the congruence of each section instead of trying all.

    Without saturation, section k's input is x1 + H(k-1) and its output x1 + H(k), where H(k) is
    the sum of the first k history terms, so each boundary is a linear congruence in x1.
    """
    terms = tcf.cascade_step(lane.coefs, lane.x_state, lane.y_state, 0)[2]
    sums = [0]
    for h in terms:
        sums.append(sums[-1] + h)
    # the sign of the residual x1 + H(3) selects the updated coefficients
    regions = [(lowest, min(highest, -sums[3] - 1), -1), (max(lowest, -sums[3]), min(highest, -sums[3]), 0),
               (max(lowest, -sums[3] + 1), highest, 1)]
    found = set()
    for first, last, sign in regions:
        if first > last:
            continue
        coefs = next_coefs(lane, sign)
        for k in range(SECTIONS):
            p, z = coefs[k]
            a = (p - z) % MODULUS
            b = p * sums[k + 1] - z * sums[k] + ROUNDING
            for residue in (0, MODULUS - 1):
                c = (residue - b) % MODULUS
                g = math.gcd(a, MODULUS)
                if c % g:
                    continue
                period = MODULUS // g
                x0 = (c // g) * pow(a // g, -1, period) % period if period > 1 else 0
                x1 = first + (x0 - first) % period
                while x1 <= last:
                    found.add(x1)
                    x1 += period
    return sorted(found)


def boundary_adjust(section, kind):
    adjust = [0] * SECTIONS
    adjust[section] = -1 if kind[1] == 0 else 1
    return adjust


def rounding_window(rng, coefs, step, low, high, threshold, wanted):
    """Window samples that put history terms of the lane exactly on a rounding boundary.

    Samples 0 to 15 stay at or below the threshold and the rest above it, so the detector sees
    one edge. In the tail region, a sample is chosen that puts a term of the next sample on a
    boundary of a kind still wanted, and the next sample is chosen so that a term off by one
    would move one of its regressors across a step of LMS_STEP, which the update then shows.
    Returns the samples and the (sample, section, kind) of each boundary placed.
    """
    lane = tcf.Lane(coefs, step)
    samples = [rng.randint(low, threshold) for _ in range(tcf.WINDOW_PRE)]
    for x1 in samples:
        lane.sample(x1)
    counts = {kind: 0 for kind in BOUNDARY_KINDS}
    placed = []
    target = None
    while len(samples) < tcf.DEPTH:
        index = len(samples)
        candidates = list(range(threshold + 1, high + 1))
        rng.shuffle(candidates)
        choice = None
        if target is not None:
            section, kind = target
            for x1 in candidates:
                right = lane.copy()
                right.sample(x1)
                wrong = lane.copy()
                wrong.sample(x1, adjust=boundary_adjust(section, kind))
                if [v >> step for v in right.x_state + right.y_state] != [v >> step for v in wrong.x_state + wrong.y_state]:
                    choice = x1
                    placed.append((index, section, kind))
                    counts[kind] += 1
                    break
            target = None
        elif tcf.TAIL_START - 1 <= index < tcf.DEPTH - 3:
            best = None
            for x1 in boundary_inputs(lane, threshold + 1, high):
                for section, kind in boundary_kinds(lane, x1):
                    if counts[kind] < wanted and (best is None or counts[kind] < counts[best[2]]):
                        best = (x1, section, kind)
            if best is not None:
                choice = best[0]
                target = best[1:]
        if choice is None:
            choice = candidates[0]
        samples.append(choice)
        lane.sample(choice)
    return samples, placed


def decisive_boundaries(samples, coefs, step, placed):
    """The placed boundaries at which a history term off by one changes the stored result."""
    reference = tcf.lms_replay(samples, coefs, step)
    if reference[1]:
        return []
    decisive = []
    for index, section, kind in placed:
        lane = tcf.Lane(coefs, step)
        for i, x1 in enumerate(samples):
            lane.sample(x1, adjust=boundary_adjust(section, kind) if i == index else None)
        if lane.result() != reference:
            decisive.append(kind)
    return decisive


def gen_rounding(rng, lanes):
    """One recalibration of windows that meet the rounding boundaries of every lane's products."""
    script = Script("rounding", lanes)
    pedestal = [512] * CHANNELS
    low = -512
    high = 511
    threshold = -500
    step = 4
    wanted = 2
    edges = [40 + 2 * c for c in range(CHANNELS)]
    frames = max(edges) + tcf.WINDOW_POST + 1
    x1 = [[rng.randint(low, threshold) for _ in range(frames)] for _ in range(CHANNELS)]
    coefs = []
    tries = []
    for c in range(CHANNELS):
        for attempt in range(200):
            sections = [(rng.randrange(4000, 16000) | 1, rng.randrange(2000, 12000) | 1) for _ in range(SECTIONS)]
            window, placed = rounding_window(rng, sections, step, low, high, threshold, wanted)
            decisive = decisive_boundaries(window, sections, step, placed)
            if all(decisive.count(kind) >= wanted for kind in BOUNDARY_KINDS):
                break
        else:
            raise AssertionError("no window meets every rounding boundary on channel %d" % c)
        tries.append(attempt + 1)
        coefs.append(sections)
        start = edges[c] - tcf.WINDOW_PRE
        x1[c][start:start + tcf.DEPTH] = window
    codes = [[x1[c][f] + pedestal[c] for c in range(CHANNELS)] for f in range(frames)]

    setup(script, pedestal, coefs, RUN | ADAPT_EN, step=step, threshold=threshold)
    script.poll(True)
    f = 0
    while script.model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
    assert f == frames, (f, frames)
    script.wait_pass()
    script.pass_check()
    results = script.model.recal_results
    assert sorted(results) == list(range(CHANNELS)) and not any(b for _, b in results.values()), results
    for addr in (STATUS, PASS_COUNT, BOUND):
        script.read(addr)
    read_pending_all(script)
    script.poll(False)
    script.idle(40)
    print("rounding: windows tried by channel %s" % tries)
    return script


def steady_window(rng, lane, low, high, threshold, length):
    """Window samples up to length that hold the lane's residual at zero in the tail region
    wherever an input allows it. Samples 0 to 15 stay at or below the threshold and the rest
    above it, so the detector sees one edge."""
    samples = [rng.randint(low, threshold) for _ in range(tcf.WINDOW_PRE)]
    for x1 in samples:
        lane.sample(x1)
    while len(samples) < length:
        choice = rng.randint(threshold + 1, high)
        if len(samples) >= tcf.TAIL_START:
            quiet = -sum(tcf.cascade_step(lane.coefs, lane.x_state, lane.y_state, 0)[2])
            if threshold < quiet <= high and lane.residual(quiet) == 0:
                choice = quiet
        samples.append(choice)
        lane.sample(choice)
    return samples


def limit_window(rng, coefs, step, low, high, threshold, word, target):
    """Window samples whose last update, and no earlier one, takes one coefficient to target.

    word counts p1, z1, p2, z2, p3, z3 from 0. The update of sample 255 must give target before
    the clamp and leave the other five inside the range. Returns None when the samples held
    before it leave no such choice.
    """
    lane = tcf.Lane(coefs, step)
    samples = steady_window(rng, lane, low, high, threshold, tcf.DEPTH - 2)
    candidates = list(range(threshold + 1, high + 1))
    rng.shuffle(candidates)
    for before in candidates:
        trial = lane.copy()
        trial.sample(before)
        if trial.bound:
            continue
        for sign in (1, -1):
            words = []
            for k in range(SECTIONS):
                words.append(trial.coefs[k][0] - sign * (trial.y_state[k] >> step))
                words.append(trial.coefs[k][1] + sign * (trial.x_state[k] >> step))
            others = [w for j, w in enumerate(words) if j != word]
            if words[word] != target or not all(0 <= w <= tcf.COEF_MAX for w in others):
                continue
            for last in candidates:
                error = trial.residual(last)
                if error != 0 and (error > 0) == (sign > 0):
                    return samples + [before, last]
    return None


def still_window(rng, coefs, step, low, high, threshold):
    """Window samples with a zero residual at every tail sample, so no update ever happens and a
    loaded coefficient outside the range is stored as it was. Returns None when that fails."""
    lane = tcf.Lane(coefs, step)
    samples = steady_window(rng, lane, low, high, threshold, tcf.DEPTH)
    if lane.result() != ([tuple(pair) for pair in coefs], False):
        return None
    return samples


def gen_limits(rng, lanes):
    """Two recalibrations that take a coefficient of each channel exactly to an end of the range
    or one past it, by the last update, and that store coefficients loaded outside the range
    which no update touched."""
    script = Script("limits", lanes)
    pedestal = [512] * CHANNELS
    low = -512
    high = 511
    threshold = -500
    step = 0
    top = tcf.COEF_MAX

    # per channel, (word, value of the last update before the clamp) with word counting
    # p1, z1, p2, z2, p3, z3 from 0, or ("loaded", word, value) for a coefficient loaded outside
    # the range and never updated, so every lane meets both kinds; z3 is the word that the ring
    # holds last while a sample waits for its update
    plans = [
        [(1, top), (0, top + 1), (3, 0), (2, -1), (5, top + 1), (4, top), (1, -1), (0, 0)],
        [("loaded", 5, -1), ("loaded", 0, -300), ("loaded", 5, top + 1), ("loaded", 3, 32750),
         ("loaded", 5, -32768), ("loaded", 4, -1), ("loaded", 5, 32767), ("loaded", 1, top + 1)],
    ]

    def windows(plan):
        coefs = []
        samples = []
        for c, entry in enumerate(plan):
            for _ in range(100):
                sections = [[rng.randrange(6000, 20000), rng.randrange(3000, 12000)] for _ in range(SECTIONS)]
                if entry[0] == "loaded":
                    _, word, value = entry
                    sections[word // 2][word % 2] = value
                    sections = [tuple(pair) for pair in sections]
                    window = still_window(rng, sections, step, low, high, threshold)
                else:
                    word, target = entry
                    start = top - rng.randrange(50, 400) if target > 0 else rng.randrange(50, 400)
                    sections[word // 2][word % 2] = start
                    # a pole near 1 gets a zero beside it, so the section stays tame
                    if word % 2 == 0 and target > 0:
                        sections[word // 2][1] = start - rng.randrange(0, 200)
                    sections = [tuple(pair) for pair in sections]
                    window = limit_window(rng, sections, step, low, high, threshold, word, target)
                if window is not None:
                    break
            else:
                raise AssertionError("no window for channel %d of %s" % (c, entry))
            coefs.append(sections)
            samples.append(window)
        return coefs, samples

    def expect(plan, results):
        for c, entry in enumerate(plan):
            coefs, bound = results[c]
            if entry[0] == "loaded":
                assert not bound and coefs[entry[1] // 2][entry[1] % 2] == entry[2], (c, entry, results[c])
            else:
                word, target = entry
                assert bound == (not 0 <= target <= top), (c, entry, bound)
                assert bound or coefs[word // 2][word % 2] == target, (c, entry, coefs)

    # bank A holds the first windows, bank B the second, which start once the first
    # recalibration has ended
    first_coefs, first_windows = windows(plans[0])
    second_coefs, second_windows = windows(plans[1])
    first_edges = [40 + 2 * c for c in range(CHANNELS)]
    swap_frame = max(first_edges) + tcf.WINDOW_POST + 1
    second_edges = [swap_frame + 20 + 2 * c for c in range(CHANNELS)]
    frames = max(second_edges) + tcf.WINDOW_POST + 1
    x1 = [[rng.randint(low, threshold) for _ in range(frames)] for _ in range(CHANNELS)]
    for c in range(CHANNELS):
        for edges, samples in ((first_edges, first_windows), (second_edges, second_windows)):
            start = edges[c] - tcf.WINDOW_PRE
            x1[c][start:start + tcf.DEPTH] = samples[c]
    codes = [[x1[c][f] + pedestal[c] for c in range(CHANNELS)] for f in range(frames)]

    setup(script, pedestal, first_coefs, RUN | ADAPT_EN | AUTO_LOAD, step=step, threshold=threshold)
    script.poll(True)
    f = 0
    for plan, coefs in ((plans[0], None), (plans[1], second_coefs)):
        if coefs is not None:
            script.write(BOUND, 0xFF, expect_err=False)
            for c in range(CHANNELS):
                script.set_coefs(c, coefs[c])
            script.write(SWAP_REQ, 0xFF, expect_err=False)
        swaps = script.model.stats["swaps"]
        while script.model.stats["swaps"] == swaps:
            script.frame(codes[f], sustained=script.ready)
            f += 1
        script.wait_pass()
        script.pass_check()
        expect(plan, script.model.recal_results)
        for addr in (STATUS, PASS_COUNT, BOUND, SWAP_REQ):
            script.read(addr)
        read_pending_all(script)
    assert f == frames, (f, frames)
    script.frame(codes[-1], gap=28)
    for s in range(SLOTS):
        script.read(ACTIVE + 4 * s)
    script.poll(False)
    script.idle(40)
    print("limits: BOUND %02x after the second recalibration" % script.model.bound)
    return script

def gen_restart_windows(rng, lanes):
    """Acquisition stops with channels 0 to 6 frozen in bank A and the window of channel 7 still
    filling, a march rewrites bank A, and acquisition starts again. No window from before the stop
    may survive it, so the timeout swap replays channel 7's new window alone."""
    script = Script("restart_windows", lanes)
    model = script.model
    pedestal = [80 + 6 * c for c in range(CHANNELS)]
    threshold = 64
    timeout = 290
    signal = Signal(rng, pedestal)
    for c in range(CHANNELS - 1):
        signal.pulse(c, 40 + 2 * c, 400 + 20 * c)

    # the window of channel 7 would freeze at the tenth frame after the restart if it survived
    old_edge = 100
    stop = old_edge + tcf.WINDOW_POST - 9

    # after the restart channel 6 rises before the bank count allows a window, and channel 7
    # opens the window that the timeout swap hands over
    signal.pulse(7, old_edge, 450)
    signal.pulse(6, stop + 8, 380)
    new_edge = stop + 40
    signal.pulse(7, new_edge, 420)
    codes = signal.build(stop + timeout + 8, threshold)
    markers = [[(1000 + 100 * c + k, 2000 + 100 * c + k) for k in range(SECTIONS)] for c in range(CHANNELS - 1)]

    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN | AUTO_LOAD, step=9, threshold=threshold)
    script.poll(True)
    f = 0
    while f < stop:
        script.frame(codes[f], sustained=script.ready)
        f += 1
        if f in (200, stop - 4):
            script.read(STATUS)
    assert model.frozen == [True] * (CHANNELS - 1) + [False], model.frozen
    assert model.window_end[7] == old_edge + tcf.WINDOW_POST, model.window_end

    # stop, march over bank A with address-unique words left behind, restart
    script.write(CTRL, ADAPT_EN | AUTO_LOAD, expect_err=False)
    script.idle(60)
    script.read(STATUS)
    script.memtest(MEMTEST_MARCH | MEMTEST_FILL, macros=0x3)
    for c in range(CHANNELS - 1):
        script.set_coefs(c, markers[c])
    script.write(SWAP_TIMEOUT, timeout, expect_err=False)
    script.write(CTRL, RUN | ADAPT_EN | AUTO_LOAD, expect_err=False)

    # FROZEN reads 0 after the restart, also past the frame at which the old window would freeze
    checks = (stop + 1, stop + 12, stop + 30, stop + 285)
    while model.stats["swaps"] == 0:
        script.frame(codes[f], sustained=script.ready)
        f += 1
        if f in checks:
            script.read(STATUS)
    assert f == stop + timeout, (f, stop + timeout)
    assert model.replay_valid == [False] * (CHANNELS - 1) + [True], model.replay_valid
    assert model.replay_start[7] == (new_edge - tcf.WINDOW_PRE) % tcf.DEPTH, model.replay_start
    for _ in range(4):
        script.frame(codes[f], sustained=True)
        f += 1

    # channel 7 alone is replayed and stored, the markers of channels 0 to 6 stay
    script.wait_pass()
    script.pass_check()
    results = model.recal_results
    assert sorted(results) == [7] and not results[7][1], results
    assert results[7][0] != [tuple(pair) for pair in INITIAL_COEFS[7]], results
    for addr in (STATUS, PASS_COUNT, BOUND, SWAP_REQ):
        script.read(addr)
    read_pending_all(script)
    script.frame(codes[f], gap=28)
    for s in range(SLOTS):
        script.read(ACTIVE + 4 * s)
    for c in range(CHANNELS - 1):
        assert sections_of(model, c, pending=True) == markers[c]
        assert sections_of(model, c) == list(INITIAL_COEFS[c])
    script.poll(False)
    script.idle(40)
    return script


def gen_recal_access(rng, lanes):
    """Snapshot commands during pass 0, across the hand-over to pass 1 and during pass 1, with
    acquisition stopped, so that PASS_BUSY alone refuses them. Commands on the bus are four cycles
    apart, so four recalibrations start the sweep over the hand-over at each phase of that step."""
    assert lanes < CHANNELS, "the hand-over exists only with two passes"
    script = Script("recal_access", lanes)
    model = script.model
    pedestal = [120 + 4 * c for c in range(CHANNELS)]
    threshold = 64
    rounds = 4
    period = 300
    signal = Signal(rng, pedestal)
    for r in range(rounds):
        for c in range(CHANNELS):
            signal.pulse(c, r * period + 40 + 2 * c, 380 + 15 * c)
    codes = signal.build(rounds * period, threshold)

    # pass 0 ends from REPLAY_CYCLES to PASS_CYCLES_MAX after the swap frame's adc_valid
    sweep_start = tcf.REPLAY_CYCLES - tcf.PASS_OVERHEAD_MAX
    sweep_stop = tcf.PASS_CYCLES_MAX + tcf.PASS_OVERHEAD_MAX

    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN, step=9, threshold=threshold)
    script.poll(True)
    f = 0
    for r in range(rounds):
        if r > 0:
            script.write(CTRL, RUN | ADAPT_EN, expect_err=False)
        while model.stats["swaps"] == r:
            script.frame(codes[f], sustained=script.ready)
            f += 1
        assert all(model.replay_valid), model.replay_valid
        replay = 1 - model.write_bank
        script.write(CTRL, ADAPT_EN, expect_err=False)
        script.idle(60)
        targets = []

        def aim(macro, address):
            script.write(SNAP_ADDR, macro << 8 | address, expect_err=False)
            script.write(SNAP_WDATA_LO, rng.getrandbits(32), expect_err=False)
            script.write(SNAP_WDATA_HI, rng.getrandbits(32), expect_err=False)
            targets.append((macro, address))

        # during pass 0
        aim(2 * replay + r % 2, rng.randrange(tcf.DEPTH))
        script.write(SNAP_CMD, 0xF1, expect_err=True)
        script.write(SNAP_CMD, 0x00, expect_err=True)
        script.read(SNAP_RDATA_LO)
        script.read(SNAP_RDATA_HI)
        script.read(STATUS)

        # across the hand-over
        aim(2 * replay + 1 - r % 2, rng.randrange(tcf.DEPTH))
        script.snap_sweep(sweep_start + r, sweep_stop)
        script.read(STATUS)
        assert model.passes[0].index == 1

        # during pass 1, on the write bank once frames have written it
        macro = 2 * (1 - replay) + r % 2 if r > 0 else 2 * replay + r % 2
        aim(macro, rng.randrange(tcf.DEPTH))
        script.write(SNAP_CMD, 0x51, expect_err=True)
        script.write(SNAP_CMD, 0x00, expect_err=True)
        script.read(SNAP_RDATA_LO)
        script.read(SNAP_RDATA_HI)
        script.read(STATUS)

        script.wait_pass()
        script.pass_check()
        results = model.recal_results
        assert sorted(results) == list(range(CHANNELS)), results
        for addr in (STATUS, PASS_COUNT, BOUND):
            script.read(addr)
        read_pending_all(script)

        # the refused commands left every aimed word as the frames wrote it
        for macro, address in targets:
            word = model.memory[macro][address]
            assert all(field is not None for field in word), (macro, address)
            script.write(SNAP_ADDR, macro << 8 | address, expect_err=False)
            script.write(SNAP_CMD, 0, expect_err=False)
            script.read(SNAP_RDATA_LO)
            script.read(SNAP_RDATA_HI)
    script.poll(False)
    script.idle(40)
    return script

IDLE_FRAMES = 900


def gen_pass_order(rng, lanes):
    """Register writes that meet a running recalibration: acquisition stops, ADAPT_EN and
    AUTO_LOAD clear during pass 0, and both passes still run and store. AUTO_LOAD is read at each
    pass's store, so no SWAP_REQ bit is set, and a second recalibration with AUTO_LOAD set again
    during pass 0 sets them all."""
    script = Script("pass_order", lanes)
    model = script.model
    pedestal = [110 + 5 * c for c in range(CHANNELS)]
    threshold = 64
    period = 300
    signal = Signal(rng, pedestal)
    for r in range(2):
        for c in range(CHANNELS):
            signal.pulse(c, r * period + 40 + 2 * c, 360 + 20 * c)
    codes = signal.build(2 * period, threshold)
    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN | AUTO_LOAD, step=9, threshold=threshold)
    script.poll(True)
    f = 0
    for r, during in enumerate((0, ADAPT_EN | AUTO_LOAD)):
        if r > 0:
            script.write(CTRL, RUN | ADAPT_EN, expect_err=False)
        while model.stats["swaps"] == r:
            script.frame(codes[f], sustained=script.ready)
            f += 1
        script.idle(60)
        script.write(CTRL, during, expect_err=False)
        script.read(SWAP_REQ, expect=0)
        script.wait_pass()
        script.pass_check()
        assert sorted(model.recal_results) == list(range(CHANNELS)), model.recal_results
        for addr in (STATUS, PASS_COUNT, BOUND, SWAP_REQ):
            script.read(addr)
        read_pending_all(script)
        assert model.swap_req == (0 if r == 0 else 0xFF & ~model.bound), (r, model.swap_req, model.bound)
        script.write(SWAP_REQ, 0xFF, expect_err=False)
        script.write(CTRL, RUN, expect_err=False)
        script.frame(codes[f], gap=40)
        f += 1
        for s in range(SLOTS):
            script.read(ACTIVE + 4 * s)
    script.poll(False)
    script.write(CTRL, 0, expect_err=False)
    script.idle(40)
    return script


def gen_idle(rng, lanes):
    """Acquisition stopped for longer than the workload run, with the workload's configuration and
    the ADC still sending a frame every 28 cycles, for the idle power of the partition."""
    script = Script("idle", lanes)
    model = script.model
    pedestal = [40 + 13 * c for c in range(CHANNELS)]
    threshold = 64
    running = 8
    restart = 6
    sweep = tcf.FRAME_CYCLES
    frames = running + IDLE_FRAMES + sweep + restart
    signal = Signal(rng, pedestal, noise=6)
    for c in range(CHANNELS):
        signal.pulse(c, 1 + c % 3, 420 + 40 * c, fast=0.55 + 0.02 * c, slow=0.95 + 0.003 * c)
        for start in range(running + 60 + 7 * c, running + IDLE_FRAMES, 150):
            signal.pulse(c, start, 300 + 25 * c)
    codes = signal.build(frames, threshold)
    setup(script, pedestal, INITIAL_COEFS, RUN | ADAPT_EN, step=9, threshold=threshold)
    f = 0
    for _ in range(running):
        script.frame(codes[f], sustained=script.ready)
        f += 1
    assert any(y != 0 for channel in model.y_state for y in channel)

    # stop, then a quiet bus while the ADC goes on sending frames
    script.write(CTRL, ADAPT_EN, expect_err=False)
    kept = [list(channel) for channel in model.y_state]
    for _ in range(IDLE_FRAMES):
        accepted, _ = script.frame(codes[f])
        assert not accepted
        f += 1

    # STATUS read at every phase of the frame period: FRAME_BUSY and PASS_BUSY stay 0
    for offset in range(1 - sweep, 1):
        value, mask = script.phase_read(STATUS, offset, codes[f])
        assert mask & 0x3 == 0x3 and value & 0x3 == 0, (offset, hex(value), hex(mask))
        f += 1
    for addr in (STATUS, OVERRUN, PASS_COUNT, BOUND, SWAP_REQ):
        script.read(addr)
    assert model.overrun == 0 and model.pass_count == 0 and model.stats["swaps"] == 0
    assert model.y_state == kept

    # the restarted filter continues from the state kept across the stop
    script.write(CTRL, RUN | ADAPT_EN, expect_err=False)
    for _ in range(restart):
        accepted, _ = script.frame(codes[f], sustained=script.ready)
        assert accepted
        f += 1
    script.write(CTRL, ADAPT_EN, expect_err=False)
    script.idle(40)
    script.read(STATUS)
    return script


GENERATORS = [
    ("workload", gen_workload, 1000),
    ("stop_march", gen_stop_march, 1001),
    ("windows", gen_windows, 1002),
    ("bound", gen_bound, 1003),
    ("fullscale", gen_fullscale, 1004),
    ("memory", gen_memory, 1005),
    ("errors", gen_errors, 1006),
    ("reset", gen_reset, 1007),
    ("recal", gen_recal, 1009),
    ("rounding", gen_rounding, 1010),
    ("limits", gen_limits, 1011),
    ("restart_windows", gen_restart_windows, 1012),
    ("recal_access", gen_recal_access, 1013),
    ("idle", gen_idle, 1014),
    ("pass_order", gen_pass_order, 1015),
]

# the runs whose outcome depends on the lane count, repeated at eight lanes for tb/tcf_partition_lanes8_tb.sv
LANES8_RUNS = ["workload", "stop_march", "windows", "bound", "reset", "recal", "rounding", "limits", "restart_windows"]


def write_reset_case(directory):
    """The reset run with a wrong model value for the first read after the first reset; the
    partition bench must fail on it."""
    script = gen_reset(random.Random(dict((name, seed) for name, _, seed in GENERATORS)["reset"]), tcf.ADAPT_LANES)
    index = next(i for i, word in enumerate(script.ops) if word >> 248 == OP_RESET and word >> 241 & 1)
    script.ops[index] ^= 1 << 32
    script.name = "partition_reset_wrong"
    return script.save(directory)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=OUTPUT_DIR)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    if not args.only or "reset" in args.only:
        print("failing case -> %s" % write_reset_case(os.path.join("tests", "cases", "reset")))
    sets = [(tcf.ADAPT_LANES, args.out, [name for name, _, _ in GENERATORS]),
            (CHANNELS, os.path.join(args.out, "lanes8"), LANES8_RUNS)]
    for lanes, directory, names in sets:
        os.makedirs(directory, exist_ok=True)
        for name, generator, seed in GENERATORS:
            if name not in names or (args.only and name not in args.only):
                continue
            script = generator(random.Random(seed), lanes)
            path = script.save(directory)
            print("%s: %d ops, %d frames -> %s" % (name, len(script.ops), script.frames, path))


if __name__ == "__main__":
    main()
