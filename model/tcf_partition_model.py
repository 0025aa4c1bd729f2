"""Bit-exact reference model of one tcf_partition at the level of frames and register accesses."""

CHANNELS = 8
ADAPT_LANES = 6
SECTIONS = 3
SLOTS = CHANNELS * SECTIONS
FRAME_CYCLES = 28
LATENCY = 7
COEF_MAX = 32704
DEPTH = 256
WINDOW_PRE = 16
WINDOW_POST = DEPTH - WINDOW_PRE - 1
TAIL_START = 48
QUIET_FRAMES = 32
REPLAY_CYCLES = DEPTH * 24
TRANSFER_MAX = 48

# the specification bounds load and store but not the hand-over between
# the swap and the first load, so this allowance is an assumption of the bench
PASS_OVERHEAD_MAX = 64
PASS_CYCLES_MAX = REPLAY_CYCLES + 2 * TRANSFER_MAX + PASS_OVERHEAD_MAX

# register map
CTRL = 0x000
STATUS = 0x004
BOUND = 0x008
OVERRUN = 0x00C
DET_THRESH = 0x010
SWAP_TIMEOUT = 0x014
LMS_STEP = 0x018
PASS_CYCLES = 0x01C
SWAP_REQ = 0x020
PASS_COUNT = 0x024
PEDESTAL = 0x040
ACTIVE = 0x080
PENDING = 0x100
SNAP_ADDR = 0x180
SNAP_WDATA_LO = 0x184
SNAP_WDATA_HI = 0x188
SNAP_CMD = 0x18C
SNAP_RDATA_LO = 0x190
SNAP_RDATA_HI = 0x194

RUN = 1
ADAPT_EN = 2
AUTO_LOAD = 4


class ModelUncertain(Exception):
    """An outcome depends on timing that the specification leaves open."""


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def history(p, z, y_prev, x_prev):
    return (p * y_prev - z * x_prev + (1 << 14)) >> 15


def cascade_step(coefs, x_state, y_state, x1, adjust=None):
    """One sample through three sections; returns section inputs, outputs and history terms.

    adjust, when given, adds one value to each history term, so that a caller can see what a
    wrong rounding would change.
    """
    inputs = []
    outputs = []
    terms = []
    x = x1
    for k in range(SECTIONS):
        p, z = coefs[k]
        h = history(p, z, y_state[k], x_state[k])
        if adjust is not None:
            h += adjust[k]
        y = sat16(x + h)
        inputs.append(x)
        outputs.append(y)
        terms.append(h)
        x = y
    return inputs, outputs, terms


class Lane:
    """Shadow cascade of one adaptation lane, one window sample at a time."""

    def __init__(self, coefs, step):
        self.coefs = [list(pair) for pair in coefs]
        self.step = step
        self.x_state = [0] * SECTIONS
        self.y_state = [0] * SECTIONS
        self.index = 0
        self.bound = False
        self.hits = set()

    def residual(self, x1):
        """y3 of the next sample for input x1, without taking the sample."""
        return cascade_step(self.coefs, self.x_state, self.y_state, x1)[1][-1]

    def copy(self):
        other = Lane(self.coefs, self.step)
        other.x_state = list(self.x_state)
        other.y_state = list(self.y_state)
        other.index = self.index
        other.bound = self.bound
        other.hits = set(self.hits)
        return other

    def sample(self, x1, decide=True, adjust=None):
        """Takes one sample and returns its residual y3.

        decide=False leaves out the update of this sample, so that a caller
        can see whether the decision changes the result.
        """
        inputs, outputs, _ = cascade_step(self.coefs, self.x_state, self.y_state, x1, adjust)
        error = outputs[-1]
        if decide and self.index >= TAIL_START and error != 0:
            sign = 1 if error > 0 else -1
            for k in range(SECTIONS):
                p = self.coefs[k][0] - sign * (self.y_state[k] >> self.step)
                z = self.coefs[k][1] + sign * (self.x_state[k] >> self.step)
                if p < 0 or p > COEF_MAX or z < 0 or z > COEF_MAX:
                    self.bound = True
                    self.hits.add("lower" if min(p, z) < 0 else "upper")
                self.coefs[k][0] = max(0, min(COEF_MAX, p))
                self.coefs[k][1] = max(0, min(COEF_MAX, z))
        self.x_state = inputs
        self.y_state = outputs
        self.index += 1
        return error

    def result(self):
        return [tuple(pair) for pair in self.coefs], self.bound


def lms_replay(samples, coefs, step, hits=None):
    """Replay one window through a shadow cascade; returns (coefs, bound).

    hits, when given, collects "lower" and "upper" for the bounds reached.
    """
    lane = Lane(coefs, step)
    for x1 in samples:
        lane.sample(x1)
    if hits is not None:
        hits.update(lane.hits)
    return lane.result()


class Pass:
    def __init__(self, index, channels, start_lo, start_hi):
        self.index = index
        self.channels = channels
        self.start_lo = start_lo
        self.start_hi = start_hi
        self.results = {}
        self.hits = {}

    @property
    def end_lo(self):
        return self.start_lo + REPLAY_CYCLES

    @property
    def end_hi(self):
        return self.start_hi + PASS_CYCLES_MAX


class PartitionModel:
    """Time is kept in core_clk cycles as a lower and an upper bound, because the
    specification fixes the replay length of a pass but only bounds its load and store."""

    def __init__(self, lanes=ADAPT_LANES):
        assert 6 <= lanes <= CHANNELS
        self.lanes = lanes
        self.memory = [[[None] * 4 for _ in range(DEPTH)] for _ in range(4)]
        self.time_lo = 0
        self.time_hi = 0
        self.last_frame_lo = None
        self.last_frame_hi = None
        self.reset()

    # reset and time

    def reset(self):
        self.ctrl = 0
        self.bound = 0
        self.overrun = 0
        self.det_thresh = 64
        self.swap_timeout = 4096
        self.lms_step = 8
        self.pass_cycles = 0
        self.swap_req = 0
        self.pass_count = 0
        self.pedestal = [0] * CHANNELS
        self.active = [(0, 0)] * SLOTS
        self.pending = [(0, 0)] * SLOTS
        self.snap_addr = 0
        self.snap_wdata = 0
        self.snap_rdata = (0, 0xFFFFFFFFFFFFFFFF)

        self.x_state = [[0] * SECTIONS for _ in range(CHANNELS)]
        self.y_state = [[0] * SECTIONS for _ in range(CHANNELS)]
        self.frame_number = 0
        self.last_accept = None
        self.last_x1 = [0] * CHANNELS
        self.quiet = [0] * CHANNELS

        self.write_bank = 0
        self.bank_count = 0
        self.bank_frames = 0
        self.window_end = [None] * CHANNELS
        self.window_start = [0] * CHANNELS
        self.frozen = [False] * CHANNELS
        self.replay_valid = [False] * CHANNELS
        self.replay_start = [0] * CHANNELS

        self.passes = []
        self.recal_results = {}
        self.recal_hits = {}
        self.stats = {"windows": 0, "swaps": 0, "big_history": 0, "saturated": 0}

    def advance(self, cycles):
        self.time_lo += cycles
        self.time_hi += cycles
        self.settle()

    def elapse(self, cycles_lo, cycles_hi):
        self.time_lo += cycles_lo
        self.time_hi += cycles_hi
        self.settle()

    def collapse(self):
        """Forget the spread of the time bounds after a long blocking step with no pass running."""
        assert not self.passes
        spread = self.time_hi - self.time_lo
        self.time_hi = self.time_lo
        if self.last_frame_hi is not None:
            self.last_frame_hi -= spread
        if self.last_accept is not None:
            self.last_accept = (self.last_accept[0], self.last_accept[1] - spread)

    def settle(self):
        while self.passes and self.time_lo >= self.passes[0].end_hi:
            self._finish_pass()
        if not self.passes:
            self.collapse()

    def _pass_end_open(self):
        self.settle()
        return bool(self.passes) and self.time_hi >= self.passes[0].end_lo

    @property
    def passes_per_recal(self):
        return 1 if self.lanes == CHANNELS else 2

    def recal_end(self):
        """Lower and upper bound of the end of the recalibration in progress."""
        self.settle()
        current = self.passes[0]
        end_lo = current.end_lo
        end_hi = current.end_hi
        if current.index == 0 and self.lanes < CHANNELS:
            end_lo += REPLAY_CYCLES
            end_hi += PASS_CYCLES_MAX
        return end_lo, end_hi

    def recal_state(self):
        """'idle', 'busy' or None when the end of the recalibration is not certain."""
        self.settle()
        if not self.passes:
            return "idle"
        if self.time_hi < self.recal_end()[0]:
            return "busy"
        return None

    def certain_recal_state(self, what):
        state = self.recal_state()
        if state is None:
            raise ModelUncertain(what + " while the end of a recalibration is open")
        return state

    def certain_results(self, what):
        if self._pass_end_open():
            raise ModelUncertain(what + " while the end of a pass is open")

    def wait_pass(self):
        """Frames and accesses stop until PASS_BUSY falls."""
        while self.passes:
            current = self.passes[0]
            self.time_lo = max(self.time_lo, current.end_lo)
            self.time_hi = max(self.time_hi, current.end_hi)
            self._finish_pass()

    # adaptation

    def _pass_channels(self, index):
        if self.lanes == CHANNELS:
            return list(range(CHANNELS))
        if index == 0:
            return list(range(self.lanes))
        return list(range(self.lanes, CHANNELS))

    def _start_pass(self, index, start_lo, start_hi):
        job = Pass(index, self._pass_channels(index), start_lo, start_hi)
        for channel in job.channels:
            if not self.replay_valid[channel]:
                continue
            bank_macro = (1 - self.write_bank) * 2 + channel // 4
            field = channel % 4
            start = self.replay_start[channel]
            samples = []
            for offset in range(DEPTH):
                word = self.memory[bank_macro][(start + offset) % DEPTH]
                value = word[field]
                if value is None:
                    raise ModelUncertain("replay of an unwritten snapshot field")
                samples.append(signed(value, 16))
            coefs = [self.active[3 * channel + k] for k in range(SECTIONS)]
            hits = set()
            job.results[channel] = lms_replay(samples, coefs, self.lms_step, hits)
            job.hits[channel] = hits
        if index == 0:
            self.recal_results = {}
            self.recal_hits = {}
        self.recal_results.update(job.results)
        self.recal_hits.update(job.hits)
        self.passes.append(job)

    def _finish_pass(self):
        job = self.passes.pop(0)
        for channel, (coefs, bound) in job.results.items():
            if bound:
                self.bound |= 1 << channel
                continue
            for k in range(SECTIONS):
                self.pending[3 * channel + k] = coefs[k]
            if self.ctrl & AUTO_LOAD:
                self.swap_req |= 1 << channel
        self.pass_count = min(self.pass_count + 1, 0xFFFF)
        self.pass_cycles = REPLAY_CYCLES
        if job.index == 0 and self.lanes < CHANNELS:
            self._start_pass(1, job.end_lo, job.end_hi)

    def pass_results(self):
        """Results of every pass now queued, for the generator's own checks."""
        merged = {}
        for job in self.passes:
            merged.update(job.results)
        return merged

    # frames

    def frame(self, adc, gap, exact=False):
        """An adc_valid pulse gap cycles after the previous one; returns (accepted, outputs).

        An exact frame is sent exactly gap cycles after the previous pulse,
        otherwise at least gap cycles after it and after the accesses before it.
        """
        if self.last_frame_lo is not None:
            if exact:
                self.time_lo = self.last_frame_lo + gap
                self.time_hi = self.last_frame_hi + gap
            else:
                self.time_lo = max(self.time_lo + 1, self.last_frame_lo + gap)
                self.time_hi = max(self.time_hi + 1, self.last_frame_hi + gap)
        self.settle()
        now_lo = self.time_lo
        now_hi = self.time_hi
        self.last_frame_lo = now_lo
        self.last_frame_hi = now_hi

        if not self.ctrl & RUN:
            return False, None
        if self.last_accept is not None:
            since_lo = min(now_lo - self.last_accept[0], now_hi - self.last_accept[1])
            since_hi = max(now_lo - self.last_accept[0], now_hi - self.last_accept[1])
            if since_hi < FRAME_CYCLES:
                self.overrun = min(self.overrun + 1, 0xFFFF)
                return False, None
            if since_lo < FRAME_CYCLES:
                raise ModelUncertain("frame spacing close to 28 cycles")
        self.last_accept = (now_lo, now_hi)
        return True, self._accept(adc)

    def _accept(self, adc):
        m = self.frame_number
        x1 = [adc[c] - self.pedestal[c] for c in range(CHANNELS)]

        # filter with the set that was active before this edge
        outputs = []
        for c in range(CHANNELS):
            coefs = [self.active[3 * c + k] for k in range(SECTIONS)]
            inputs, sections, terms = cascade_step(coefs, self.x_state[c], self.y_state[c], x1[c])
            for k in range(SECTIONS):
                if abs(terms[k]) > 32767 and -32768 < inputs[k] + terms[k] < 32767:
                    self.stats["big_history"] += 1
                if inputs[k] + terms[k] != sections[k]:
                    self.stats["saturated"] += 1
            self.x_state[c] = inputs
            self.y_state[c] = sections
            outputs.append(sections[-1])

        # coefficient swap at the accepting edge
        if self.swap_req:
            if self.ctrl & AUTO_LOAD and self._pass_end_open():
                raise ModelUncertain("auto-load request near the end of a pass")
            for c in range(CHANNELS):
                if self.swap_req >> c & 1:
                    for k in range(SECTIONS):
                        self.active[3 * c + k] = self.pending[3 * c + k]
            self.swap_req = 0

        # snapshot ring
        address = m % DEPTH
        for c in range(CHANNELS):
            if not self.frozen[c]:
                macro = self.write_bank * 2 + c // 4
                self.memory[macro][address][c % 4] = x1[c] & 0xFFFF

        # detector
        self.bank_count = min(self.bank_count + 1, DEPTH)
        self.bank_frames = min(self.bank_frames + 1, 0xFFFF)
        threshold = signed(self.det_thresh, 11)
        for c in range(CHANNELS):
            rising = x1[c] > threshold and self.last_x1[c] <= threshold
            quiet = min(self.quiet[c] + 1, 255)
            if rising and not self.frozen[c]:
                self.window_end[c] = None
                if quiet >= QUIET_FRAMES and self.bank_count >= WINDOW_PRE + 1:
                    self.window_end[c] = m + WINDOW_POST
                    self.window_start[c] = (m - WINDOW_PRE) % DEPTH
                    self.stats["windows"] += 1
            if not self.frozen[c] and self.window_end[c] == m:
                self.frozen[c] = True
                self.window_end[c] = None
            self.quiet[c] = 0 if rising else quiet
            self.last_x1[c] = x1[c]

        self.frame_number += 1

        # bank swap after the frame is written
        timeout = self.swap_timeout != 0 and self.bank_frames >= self.swap_timeout
        if all(self.frozen) or timeout:
            if self.certain_recal_state("bank swap condition") == "idle":
                self._swap_banks()
        return outputs

    def _restart_write_bank(self):
        # the detector's edge and quiet history is kept, because the rule names only the
        # windows, the frozen flags and the two frame counts
        if self.last_accept is not None and self.time_lo - self.last_accept[0] < 40:
            raise ModelUncertain("acquisition start while the last frame may be inside the partition")
        self.frozen = [False] * CHANNELS
        self.window_end = [None] * CHANNELS
        self.bank_count = 0
        self.bank_frames = 0

    def _swap_banks(self):
        self.stats["swaps"] += 1
        self.replay_valid = list(self.frozen)
        self.replay_start = list(self.window_start)
        self.write_bank ^= 1
        self.bank_count = 0
        self.bank_frames = 0
        self.frozen = [False] * CHANNELS
        self.window_end = [None] * CHANNELS
        if self.ctrl & ADAPT_EN and any(self.replay_valid):
            self._start_pass(0, self.time_lo, self.time_hi)

    # registers

    def status(self):
        """STATUS value and the mask of bits that the model knows."""
        mask = 0xFFFFFFFF
        value = self.write_bank << 2
        state = self.recal_state()
        if state is None:
            mask &= ~0x2
        elif state == "busy":
            value |= 0x2
        # PASS_INDEX is defined only while a recalibration runs
        if not self.passes or self._pass_end_open():
            mask &= ~0x8
        else:
            value |= self.passes[0].index << 3
        if self.last_accept is not None and self.time_lo - self.last_accept[0] < 40:
            mask &= ~0x1
        value |= sum(1 << c for c in range(CHANNELS) if self.frozen[c]) << 8
        value |= sum(1 << c for c in range(CHANNELS) if self.replay_valid[c]) << 16
        return value, mask

    def read(self, addr):
        """Returns (value, mask, err)."""
        if addr == CTRL:
            return self.ctrl, 0xFFFFFFFF, False
        if addr == STATUS:
            value, mask = self.status()
            return value, mask, False
        if addr in (BOUND, PASS_COUNT, PASS_CYCLES) or PENDING <= addr < PENDING + 4 * SLOTS:
            self.certain_results("read of a pass result")
        if addr == BOUND:
            return self.bound, 0xFFFFFFFF, False
        if addr == OVERRUN:
            return self.overrun, 0xFFFFFFFF, False
        if addr == DET_THRESH:
            return self.det_thresh, 0xFFFFFFFF, False
        if addr == SWAP_TIMEOUT:
            return self.swap_timeout, 0xFFFFFFFF, False
        if addr == LMS_STEP:
            return self.lms_step, 0xFFFFFFFF, False
        if addr == PASS_CYCLES:
            return self.pass_cycles, 0xFFFFFFFF, False
        if addr == SWAP_REQ:
            if self.ctrl & AUTO_LOAD:
                self.certain_results("read of SWAP_REQ with AUTO_LOAD")
            return self.swap_req, 0xFFFFFFFF, False
        if addr == PASS_COUNT:
            return self.pass_count, 0xFFFFFFFF, False
        if PEDESTAL <= addr < PEDESTAL + 4 * CHANNELS:
            return self.pedestal[(addr - PEDESTAL) // 4], 0xFFFFFFFF, False
        if ACTIVE <= addr < ACTIVE + 4 * SLOTS:
            p, z = self.active[(addr - ACTIVE) // 4]
            return (p & 0xFFFF) | (z & 0xFFFF) << 16, 0xFFFFFFFF, False
        if PENDING <= addr < PENDING + 4 * SLOTS:
            p, z = self.pending[(addr - PENDING) // 4]
            return (p & 0xFFFF) | (z & 0xFFFF) << 16, 0xFFFFFFFF, False
        if addr == SNAP_ADDR:
            return self.snap_addr, 0xFFFFFFFF, False
        if addr == SNAP_WDATA_LO:
            return self.snap_wdata & 0xFFFFFFFF, 0xFFFFFFFF, False
        if addr == SNAP_WDATA_HI:
            return self.snap_wdata >> 32, 0xFFFFFFFF, False
        if addr == SNAP_RDATA_LO:
            return self.snap_rdata[0] & 0xFFFFFFFF, self.snap_rdata[1] & 0xFFFFFFFF, False
        if addr == SNAP_RDATA_HI:
            return self.snap_rdata[0] >> 32, self.snap_rdata[1] >> 32, False
        if addr == SNAP_CMD:
            raise ModelUncertain("read of the write-only SNAP_CMD")
        return 0, 0, True

    def write(self, addr, data):
        """Returns err."""
        data &= 0xFFFFFFFF
        if addr == CTRL:
            if data & AUTO_LOAD != self.ctrl & AUTO_LOAD:
                self.certain_results("change of AUTO_LOAD")
            if data & RUN and not self.ctrl & RUN:
                self._restart_write_bank()
            self.ctrl = data & 7
        elif addr == BOUND:
            self.certain_results("BOUND clear")
            self.bound &= ~data & 0xFF
        elif addr == OVERRUN:
            self.overrun = 0
        elif addr == DET_THRESH:
            self.det_thresh = data & 0x7FF
        elif addr == SWAP_TIMEOUT:
            self.swap_timeout = data & 0xFFFF
        elif addr == LMS_STEP:
            if self.certain_recal_state("LMS_STEP change") == "busy":
                raise ModelUncertain("LMS_STEP change during a recalibration")
            self.lms_step = data & 0xF
        elif addr == SWAP_REQ:
            self.swap_req |= data & 0xFF
        elif PEDESTAL <= addr < PEDESTAL + 4 * CHANNELS:
            self.pedestal[(addr - PEDESTAL) // 4] = data & 0x3FF
        elif PENDING <= addr < PENDING + 4 * SLOTS:
            if self.certain_recal_state("PENDING write") == "busy":
                return True
            self.pending[(addr - PENDING) // 4] = (signed(data, 16), signed(data >> 16, 16))
        elif addr == SNAP_ADDR:
            self.snap_addr = data & 0x3FF
        elif addr == SNAP_WDATA_LO:
            self.snap_wdata = (self.snap_wdata & ~0xFFFFFFFF) | data
        elif addr == SNAP_WDATA_HI:
            self.snap_wdata = (self.snap_wdata & 0xFFFFFFFF) | data << 32
        elif addr == SNAP_CMD:
            return self._snapshot_access(data)
        else:
            return True
        return False

    def _snapshot_access(self, command):
        if self.ctrl & RUN:
            return True
        if self.certain_recal_state("snapshot access") == "busy":
            return True
        if self.last_accept is not None and self.time_lo - self.last_accept[0] < 40:
            raise ModelUncertain("snapshot access while FRAME_BUSY may be set")
        macro = self.snap_addr >> 8
        word = self.memory[macro][self.snap_addr & 0xFF]
        if command & 1:
            for field in range(4):
                if command >> (4 + field) & 1:
                    word[field] = self.snap_wdata >> (16 * field) & 0xFFFF
        else:
            value = 0
            known = 0
            for field in range(4):
                if word[field] is not None:
                    value |= word[field] << (16 * field)
                    known |= 0xFFFF << (16 * field)
            self.snap_rdata = (value, known)
        return False

    def fill_memory(self, value=0):
        for macro in range(4):
            for address in range(DEPTH):
                self.memory[macro][address] = [value >> (16 * f) & 0xFFFF for f in range(4)]
