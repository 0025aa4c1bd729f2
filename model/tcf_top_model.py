"""Zero suppression and cluster packing of the Adare-TCF top level.

Words and their order in the stream are bit exact, including the admission of new
clusters against the cycles left in a frame's window. When words move, the FIFO
level and the admission of clusters against free space are not modelled, because
they depend on link_ready and on three asynchronous clocks.
"""

import tcf_partition_model as partition_model

CHANNELS = 32
PARTITION_CHANNELS = 8
SECTIONS = 3
ADC_BITS = 10
PRE_SAMPLES = 2
POST_SAMPLES = 2
CLUSTER_MAX_SAMPLES = 16
WINDOW_WORDS = 28
TIME_STAMP_MASK = 0xFFFF
RESTART_WORD = 0x8200_0000
DROP_LIMIT = 255

# register map
BROADCAST_BASE = 0x800
ZS_CTRL = 0xC10
ZS_THRESH_BASE = 0xC40
ZS_THRESH_RESET = 0x7FFF

PART_CTRL = 0x000
PART_DET_THRESH = 0x010
PART_SWAP_TIMEOUT = 0x014
PART_SWAP_REQ = 0x020
PART_PEDESTAL_BASE = 0x040
PART_PENDING_BASE = 0x100

CTRL_RUN = 1
CTRL_ADAPT_EN = 2


def broadcast_address(offset):
    return BROADCAST_BASE | offset


def zs_thresh_address(channel):
    return ZS_THRESH_BASE + 4 * channel


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def header_word(channel, time_stamp):
    return (1 << 31) | (channel << 26) | (time_stamp & TIME_STAMP_MASK)


def sample_word(channel, sample, last):
    return (channel << 26) | (int(last) << 25) | (sample & 0xFFFF)


# filter

def pedestal_sample(code, pedestal):
    """x1 of the specification: an 11-bit signed value, sign-extended."""
    return to_signed(code - pedestal, 11)


def filter_frames(adc_frames, pedestals, coefficients=None):
    """Filtered samples of every channel over a run of accepted frames from a
    core reset on. coefficients[channel] holds (p, z) of the three sections,
    active from the first frame on."""
    if coefficients is None:
        coefficients = [[(0, 0)] * SECTIONS for _ in range(CHANNELS)]
    x_state = [[0] * SECTIONS for _ in range(CHANNELS)]
    y_state = [[0] * SECTIONS for _ in range(CHANNELS)]
    filtered = []
    for frame in adc_frames:
        samples = []
        for channel in range(CHANNELS):
            x1 = pedestal_sample(frame[channel], pedestals[channel])
            inputs, outputs, _ = partition_model.cascade_step(
                coefficients[channel], x_state[channel], y_state[channel], x1)
            x_state[channel] = inputs
            y_state[channel] = outputs
            samples.append(outputs[-1])
        filtered.append(samples)
    return filtered


# zero suppression

class Cluster:
    def __init__(self, channel, time_stamp):
        self.channel = channel
        self.time_stamp = time_stamp
        self.samples = []
        self.closed = False
        self.admitted = True

    def words(self):
        result = [header_word(self.channel, self.time_stamp)]
        for index, sample in enumerate(self.samples):
            last = self.closed and index == len(self.samples) - 1
            result.append(sample_word(self.channel, sample, last))
        return result


class ChannelSuppressor:
    def __init__(self, channel):
        self.channel = channel
        self.cluster = None
        self.post_left = 0
        self.continue_next = False
        self.last_clustered_frame = -1
        self.run_first_frame = 0
        self.history = {}
        self.clusters = []

    def _add(self, frame, sample, above):
        cluster = self.cluster
        cluster.samples.append(sample)
        self.last_clustered_frame = frame
        self.post_left = POST_SAMPLES if above else self.post_left - 1
        full = len(cluster.samples) == CLUSTER_MAX_SAMPLES
        if self.post_left == 0 or full:
            cluster.closed = True
            self.cluster = None
            self.continue_next = self.post_left > 0

    def step(self, frame, sample, above):
        """Processes one frame. Returns ('open', words) for a sample of a cluster
        opened earlier, ('new', words) for a cluster that opens now, or None."""
        result = None
        if self.cluster is not None:
            self._add(frame, sample, above)
            last = self.cluster is None
            result = ('open', [sample_word(self.channel, sample, last)])
        elif self.continue_next or above:
            continuation = self.continue_next
            self.continue_next = False
            pre_frames = []
            if not continuation:
                self.post_left = POST_SAMPLES
                for back in range(PRE_SAMPLES, 0, -1):
                    earlier = frame - back
                    if earlier >= self.run_first_frame and earlier > self.last_clustered_frame:
                        pre_frames.append(earlier)
            first_frame = pre_frames[0] if pre_frames else frame
            self.cluster = Cluster(self.channel, first_frame)
            self.clusters.append(self.cluster)
            cluster = self.cluster
            for earlier in pre_frames:
                cluster.samples.append(self.history[earlier])
            self._add(frame, sample, above)
            words = [header_word(self.channel, first_frame)]
            words += [sample_word(self.channel, value, False) for value in cluster.samples[:-1]]
            words.append(sample_word(self.channel, sample, self.cluster is None))
            result = ('new', words)
        self.history[frame] = sample
        self.history.pop(frame - PRE_SAMPLES, None)
        return result

    def stop(self, next_frame):
        """Acquisition stops before next_frame. Returns 'dropped' for an admitted cluster that had
        not completed, 'ended' for a refused one, or None."""
        outcome = None
        if self.cluster is not None:
            outcome = 'dropped' if self.cluster.admitted else 'ended'
            self.cluster.admitted = False
            self.cluster = None
        self.continue_next = False
        self.run_first_frame = next_frame
        return outcome

    def is_open(self):
        return self.cluster is not None

    def is_admitted_open(self):
        return self.cluster is not None and self.cluster.admitted


class SegmentResult:
    """Stream of one run of frames from a core reset on, which begins with the restart word.

    words, frame_words and open_masks follow the window rule, so a new cluster that finds
    too few cycles left in its frame's window is dropped and counted in drops. all_words
    holds every cluster as if none were dropped, with all_word_end its count after each frame.
    """

    def __init__(self):
        self.words = [RESTART_WORD]
        self.all_words = [RESTART_WORD]
        self.frame_word_end = []
        self.all_word_end = []
        self.open_masks = []
        self.frame_words = []
        self.drops = [0] * CHANNELS
        self.clusters = []


def stop_all(channels, result, next_frame):
    """A stop: every admitted cluster that has not completed is dropped and counted, and the
    restart word follows if there was one. Every other cluster and continuation simply ends."""
    outcomes = [channel.stop(next_frame) for channel in channels]
    for channel, outcome in enumerate(outcomes):
        if outcome == 'dropped':
            result.drops[channel] += 1
    if 'dropped' in outcomes:
        result.words.append(RESTART_WORD)
    if any(outcomes):
        result.all_words.append(RESTART_WORD)


def suppress(filtered_frames, zs_thresh, zs_enable=True, settings=None, stops=()):
    """Zero suppression and window admission of all channels over frames numbered
    from 0 (the first processed frame after the core reset). settings, when given, maps a
    frame number to the thresholds and enable written before that frame. stops holds the
    frame numbers before which acquisition stops, after the frame before has been processed."""
    channels = [ChannelSuppressor(channel) for channel in range(CHANNELS)]
    result = SegmentResult()
    for frame, samples in enumerate(filtered_frames):
        if frame in stops:
            stop_all(channels, result, frame)
        if settings and frame in settings:
            zs_thresh, zs_enable = settings[frame]
        open_words = []
        all_open_words = []
        new_clusters = []
        for channel in range(CHANNELS):
            sample = samples[channel]
            above = zs_enable and sample > to_signed(zs_thresh[channel], 16)
            admitted = channels[channel].is_admitted_open()
            step = channels[channel].step(frame, sample, above)
            if step is None:
                continue
            if step[0] == 'open':
                all_open_words += step[1]
                if admitted:
                    open_words += step[1]
            else:
                new_clusters.append((channels[channel].clusters[-1], step[1]))

        # open clusters first, then new ones in channel order while the window lasts
        cycles = WINDOW_WORDS - len(open_words)
        assert cycles >= 0, 'open clusters overrun the window'
        frame_words = list(open_words)
        for cluster, words in new_clusters:
            if len(words) <= cycles:
                frame_words += words
                cycles -= len(words)
            else:
                cluster.admitted = False
                result.drops[cluster.channel] += 1
                cycles = max(0, cycles - 1)
        result.words += frame_words
        result.frame_words.append(len(frame_words))
        result.frame_word_end.append(len(result.words))
        result.all_words += all_open_words
        for _, words in new_clusters:
            result.all_words += words
        result.all_word_end.append(len(result.all_words))
        mask = 0
        for channel in range(CHANNELS):
            if channels[channel].is_admitted_open():
                mask |= 1 << channel
        result.open_masks.append(mask)
    if len(filtered_frames) in stops:
        stop_all(channels, result, len(filtered_frames))
    for channel in channels:
        result.clusters += channel.clusters
    return result


def check_lossless_load(result, frames_per_window=64, average_limit=14, frame_limit=WINDOW_WORDS):
    """The load that the specification says streams without loss with link_ready high."""
    counts = result.frame_words
    worst_frame = max(counts) if counts else 0
    worst_window = 0
    for start in range(max(1, len(counts) - frames_per_window + 1)):
        worst_window = max(worst_window, sum(counts[start:start + frames_per_window]))
    ok = worst_frame <= frame_limit and worst_window <= average_limit * frames_per_window
    return ok, worst_frame, worst_window / frames_per_window

