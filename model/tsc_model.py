#!/usr/bin/env python3
# ============================================================================
# tsc_model.py : Firefinch-TSC bit-accurate reference model
# ============================================================================

import argparse
import functools
import math
from dataclasses import dataclass, field

LINKS = 4
LINK_CHANNELS = 36
CHANNELS = LINKS * LINK_CHANNELS
GROUPS = 10
WIDTH = 48
HEIGHT = 30
NODES = WIDTH * HEIGHT
SET_NIBBLES = 4 * LINK_CHANNELS
LISTEN_GROUP = 15
TRACKS = 10
REPORT_FIFO_DEPTH = 16

EVENT_DOWN = 1
EVENT_MOVE = 2
EVENT_UP = 3

MODE_STOP = 0
MODE_SCAN = 1
MODE_DOZE = 2

# IRQ_STATUS bits
IRQ_REPORT_PENDING = 0x01
IRQ_REPORT_OVERFLOW = 0x02
IRQ_LINK0_STOP = 0x04
IRQ_DOZE_TOUCH = 0x08
IRQ_BIST_DONE = 0x10
IRQ_LINK_ERROR = 0x20
IRQ_FRAME_DONE = 0x40

# STATUS bits
STATUS_SEEDING = 0x04


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


RESET_INCREMENTS = (9216, 11264, 13312, 15360, 1024, 3072, 5120, 7168, 12800, 3584)


def reset_increments(frequencies=10):
    return list(RESET_INCREMENTS[:frequencies])


# ----------------------------------------------------------------------------
# Sample links
# ----------------------------------------------------------------------------

def serialize_set(samples, first_strobe=True):
    """Nibbles and strobes of one set, as (nibble, strobe) per lnk_clk edge."""
    edges = []
    for channel, sample in enumerate(samples):
        word = sample & 0xFFFF
        for index in range(4):
            nibble = (word >> (12 - 4 * index)) & 0xF
            strobe = first_strobe and channel == 0 and index == 0
            edges.append((nibble, strobe))
    return edges


@dataclass
class LinkSample:
    sequence: int
    set_index: int
    channel: int
    value: int


@dataclass
class LinkError:
    kind: str
    sequence: int


class LinkReceiver:
    """Front end of one link, driven one lnk_clk edge at a time."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.aligned = False
        self.position = 0
        self.word = 0
        self.tag = (False, 0)
        self.set_index = 0
        self.samples = []
        self.errors = []

    def _flag(self, kind, tag):
        running, sequence = tag
        if running:
            self.errors.append(LinkError(kind, sequence))

    def _start_set(self, tag):
        running, sequence = tag
        previous_running, previous_sequence = self.tag
        if running and previous_running and sequence == previous_sequence:
            self.set_index += 1
        else:
            self.set_index = 0
        self.tag = tag
        self.aligned = True
        self.position = 0
        self.word = 0

    def clock(self, nibble, strobe, tag=(True, 0)):
        # strobe checks
        if strobe:
            if self.aligned and self.position != 0:
                self._flag("framing", self.tag)
            self._start_set(tag)
        elif not self.aligned:
            return
        elif self.position == 0:
            self._flag("framing", tag)
            self.aligned = False
            self.tag = (False, 0)
            return

        # sample assembly
        self.word = (self.word << 4) | (nibble & 0xF)
        self.position += 1
        if self.position % 4 == 0:
            running, sequence = self.tag
            if running:
                self.samples.append(LinkSample(sequence, self.set_index,
                                               self.position // 4 - 1,
                                               to_signed(self.word, 16)))
            self.word = 0
        if self.position == SET_NIBBLES:
            self.position = 0

    def run(self, edges, tag=(True, 0)):
        for edge in edges:
            if len(edge) == 3:
                self.clock(*edge)
            else:
                self.clock(edge[0], edge[1], tag)


def collect_slot(receiver, sequence, sets):
    """Back end: take one slot's sets from a receiver, and whether it is bad.

    Samples of an earlier slot are dropped, samples beyond sets x 36 are
    dropped, and the next slot's samples stay in the receiver. A slot that
    ends short or on an error is bad.
    """
    values = [[None] * LINK_CHANNELS for _ in range(sets)]
    count = 0
    while receiver.samples:
        sample = receiver.samples[0]
        if sample.sequence != sequence and count:
            break
        receiver.samples.pop(0)
        if sample.sequence != sequence:
            continue
        if count < sets * LINK_CHANNELS and sample.set_index < sets:
            values[sample.set_index][sample.channel] = sample.value
            count += 1
    failed = any(error.sequence == sequence for error in receiver.errors)
    receiver.errors = [error for error in receiver.errors if error.sequence != sequence]
    return values, failed or count < sets * LINK_CHANNELS


def slot_from_links(receivers, sequence, sets):
    """SlotSamples of one slot collected from the four receivers."""
    chip_sets = [[None] * CHANNELS for _ in range(sets)]
    errors = {}
    for link, receiver in enumerate(receivers):
        values, bad = collect_slot(receiver, sequence, sets)
        for set_index in range(sets):
            chip_sets[set_index][LINK_CHANNELS * link:LINK_CHANNELS * (link + 1)] = values[set_index]
        if bad:
            errors[link] = "framing"
    return SlotSamples(chip_sets, errors)


# ----------------------------------------------------------------------------
# Reference phase and demodulation
# ----------------------------------------------------------------------------

QUARTER_WAVE = [int(math.floor(2047 * math.sin((2 * i + 1) * math.pi / 1024) + 0.5))
                for i in range(256)]


def sine(phase):
    phase &= 0xFFFF
    quadrant = phase >> 14
    address = (phase >> 6) & 0xFF
    if quadrant == 0:
        return QUARTER_WAVE[address]
    if quadrant == 1:
        return QUARTER_WAVE[255 - address]
    if quadrant == 2:
        return -QUARTER_WAVE[address]
    return -QUARTER_WAVE[255 - address]


@functools.lru_cache(maxsize=None)
def reference(sample_index, increment):
    phase = (sample_index * increment) & 0xFFFF
    return sine(phase + 16384), sine(phase)


def demodulate_slot(sets, increments):
    """I and Q per frequency and channel; sets[s][c], None for a missing sample."""
    in_phase = [[0] * CHANNELS for _ in increments]
    quadrature = [[0] * CHANNELS for _ in increments]
    for set_index, samples in enumerate(sets):
        for channel, sample in enumerate(samples):
            if sample is None:
                continue
            sample_index = LINK_CHANNELS * set_index + channel % LINK_CHANNELS
            for frequency, increment in enumerate(increments):
                cosine, sine_value = reference(sample_index, increment)
                in_phase[frequency][channel] = to_signed(
                    in_phase[frequency][channel] + sample * cosine, 32)
                quadrature[frequency][channel] = to_signed(
                    quadrature[frequency][channel] + sample * sine_value, 32)
    return in_phase, quadrature


# ----------------------------------------------------------------------------
# Readout arithmetic
# ----------------------------------------------------------------------------

def log_power(in_phase, quadrature):
    magnitude_i = abs(in_phase)
    magnitude_q = abs(quadrature)
    shift = max(0, max(magnitude_i, magnitude_q).bit_length() - 12)
    power = (magnitude_i >> shift) ** 2 + (magnitude_q >> shift) ** 2
    if power == 0:
        return 0

    # bits below bit 0 read as zero
    exponent = power.bit_length() - 1
    fraction = ((power << 2) >> exponent) & 3
    return min(255, 4 * exponent + fraction + 8 * shift)


def raw_value(in_phase, quadrature, raw_shift):
    larger = max(abs(in_phase), abs(quadrature))
    smaller = min(abs(in_phase), abs(quadrature))
    magnitude = larger + (smaller >> 1)
    return min(65535, magnitude >> raw_shift)


def delta_value(raw, baseline):
    return saturate(raw - baseline, -32768, 32767)


# ----------------------------------------------------------------------------
# Noise estimate and frequency choice
# ----------------------------------------------------------------------------

def update_noise(average, power, noise_shift):
    return average + ((power - average) >> noise_shift)


def noise_excess(powers, averages, drive):
    """Largest lp - avg of one channel over the frequencies other than drive."""
    return max(powers[f] - averages[f] for f in range(len(powers)) if f != drive)


def noisy_slot(powers, averages, drive, channels, noise_threshold, noisy_count):
    """powers and averages are [channel][frequency]."""
    count = 0
    for channel in channels:
        if noise_excess(powers[channel], averages[channel], drive) > noise_threshold:
            count += 1
    return count > noisy_count


def choose_frequency(averages, drive, hop_margin):
    """Chosen frequency and whether to hop; averages are [channel][frequency]."""
    frequencies = len(averages[0])
    sums = [sum(row[f] for row in averages) for f in range(frequencies)]
    chosen = min(range(frequencies), key=lambda f: (sums[f], f))
    hop = chosen != drive and sums[chosen] + hop_margin < sums[drive]
    return chosen, hop


# ----------------------------------------------------------------------------
# Baselines, seeding and carry
# ----------------------------------------------------------------------------

def group_deltas(raws, baselines, enabled):
    return [delta_value(raw, baseline) if use else 0
            for raw, baseline, use in zip(raws, baselines, enabled)]


EXPONENT_LOW = -8
EXPONENT_HIGH = 18


def leading_one(value):
    """Position of the leading one, 0 for 0."""
    return max(value.bit_length() - 1, 0)


def carry_scale(raw_sum, base_sum):
    """Scale of one channel across a hop as (m, e), for k = m x 2^e / 256.

    e = L(raw_sum) - L(base_sum) - 1 limited to -8 to 18, and
    m = floor(256 x raw_sum / (base_sum x 2^e)). Both sides are taken times
    2^8, so that every e is a left shift. A channel with no baseline in its
    sums has no scale (None).
    """
    if base_sum == 0:
        return None
    exponent = leading_one(raw_sum) - leading_one(base_sum) - 1
    exponent = min(EXPONENT_HIGH, max(EXPONENT_LOW, exponent))
    return (raw_sum << 16) // (base_sum << (exponent + 8)), exponent


def carry_baseline(baseline, scale):
    """p = min(65535, floor(baseline x m x 2^e / 256))."""
    mantissa, exponent = scale
    return min(65535, (baseline * mantissa << (exponent + 8)) >> 16)


def carry_scales(deltas, baselines, previous_deltas, records, touch_threshold):
    """(m, e) of every channel over the recorded groups that carry its link.

    deltas holds the raw words of the carried nodes. A node touched in the
    previous frame stays out of the sums, and so does a node whose raw value
    or baseline is saturated; previous_deltas is None when there is no
    previous frame.
    """
    scales = []
    for channel in range(CHANNELS):
        raw_sum = 0
        base_sum = 0
        for group, links in records.items():
            node = group * CHANNELS + channel
            if channel // LINK_CHANNELS not in links:
                continue
            if previous_deltas is not None and previous_deltas[node] > touch_threshold:
                continue
            if deltas[node] & 0xFFFF == 65535 or baselines[node] == 65535:
                continue
            raw_sum += deltas[node] & 0xFFFF
            base_sum += baselines[node]
        scales.append(carry_scale(raw_sum, base_sum))
    return scales


def carry_pass(deltas, baselines, previous_deltas, records, touch_threshold, scales=None):
    """Deltas and baselines after the carry pass; records maps a group to its carried links.

    scales, when given, are the ones kept from an earlier pass for the same
    hop, and the sums of this pass are not formed.
    """
    if scales is None:
        scales = carry_scales(deltas, baselines, previous_deltas, records, touch_threshold)
    deltas = list(deltas)
    baselines = list(baselines)
    for group, links in records.items():
        for channel in range(CHANNELS):
            if channel // LINK_CHANNELS not in links:
                continue
            node = group * CHANNELS + channel
            raw = deltas[node] & 0xFFFF
            scale = scales[channel]
            touched = previous_deltas is not None and previous_deltas[node] > touch_threshold
            predicted = carry_baseline(baselines[node], scale) if scale is not None else raw
            excess = raw - predicted
            if (scale is not None and excess > touch_threshold and baselines[node] < 65535
                    and (touched or baselines[node] > touch_threshold)):
                baselines[node] = predicted
                deltas[node] = min(32767, excess)
            else:
                baselines[node] = raw
                deltas[node] = 0
    return deltas, baselines


def delta_words(deltas):
    """Delta frame macro words: node n in bits 16 (n & 3) + 15 to 16 (n & 3) of word n >> 2."""
    words = []
    for address in range(NODES // 4):
        word = 0
        for index in range(4):
            word |= (deltas[4 * address + index] & 0xFFFF) << (16 * index)
        words.append(word)
    return words


def update_baselines(deltas, baselines, touch_threshold, base_shift):
    updated = []
    for delta, baseline in zip(deltas, baselines):
        if delta > touch_threshold:
            updated.append(baseline)
        else:
            updated.append(saturate(baseline + (delta >> base_shift), 0, 65535))
    return updated


# ----------------------------------------------------------------------------
# Image engine
# ----------------------------------------------------------------------------

def neighbours(node):
    x, y = node % WIDTH, node // WIDTH
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if (dx or dy) and 0 <= x + dx < WIDTH and 0 <= y + dy < HEIGHT:
                yield node + dy * WIDTH + dx


def is_peak(deltas, node, touch_threshold):
    delta = deltas[node]
    if delta <= touch_threshold:
        return False
    for other in neighbours(node):
        if other < node and not delta > deltas[other]:
            return False
        if other > node and delta < deltas[other]:
            return False
    return True


def find_peaks(deltas, touch_threshold, limit=TRACKS):
    peaks = []
    for node in range(NODES):
        if is_peak(deltas, node, touch_threshold):
            peaks.append(node)
            if len(peaks) == limit:
                break
    return peaks


def centroid(deltas, node):
    x, y = node % WIDTH, node // WIDTH
    total = 0
    moment_x = 0
    moment_y = 0
    for dy in (-1, 0, 1):
        for dx in (-1, 0, 1):
            if 0 <= x + dx < WIDTH and 0 <= y + dy < HEIGHT:
                weight = max(deltas[node + dy * WIDTH + dx], 0)
                total += weight
                moment_x += dx * weight
                moment_y += dy * weight

    def offset(moment):
        quotient = (16 * abs(moment)) // total
        return quotient if moment >= 0 else -quotient

    return 16 * x + offset(moment_x), 16 * y + offset(moment_y)


@dataclass
class Peak:
    node: int
    cx: int
    cy: int
    z: int


def image_peaks(deltas, touch_threshold, z_shift):
    peaks = []
    for node in find_peaks(deltas, touch_threshold):
        cx, cy = centroid(deltas, node)
        peaks.append(Peak(node, cx, cy, min(255, deltas[node] >> z_shift)))
    return peaks


# ----------------------------------------------------------------------------
# Tracking and reports
# ----------------------------------------------------------------------------

@dataclass
class Track:
    active: bool = False
    cx: int = 0
    cy: int = 0
    z: int = 0


def report_bytes(event, number, cx, cy, z):
    return bytes([
        (event << 6) | (number & 0xF),
        cx & 0xFF,
        (cx >> 8) & 0x3,
        cy & 0xFF,
        (cy >> 8) & 0x1,
        z & 0xFF,
    ])


class Tracker:
    """Ten tracks and the host's view of them."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.tracks = [Track() for _ in range(TRACKS)]
        self.host_active = [False] * TRACKS

    def update(self, peaks, track_distance):
        # match tracks in number order
        assigned = [False] * len(peaks)
        for track in self.tracks:
            if not track.active:
                continue
            best = None
            best_distance = None
            for index, peak in enumerate(peaks):
                if assigned[index]:
                    continue
                distance = abs(peak.cx - track.cx) + abs(peak.cy - track.cy)
                if best is None or distance < best_distance:
                    best = index
                    best_distance = distance
            if best is not None and best_distance <= track_distance:
                assigned[best] = True
                peak = peaks[best]
                track.cx, track.cy, track.z = peak.cx, peak.cy, peak.z
            else:
                track.active = False

        # new tracks from leftover peaks
        # A number is free only once the host has seen it go up, so that a
        # release and a new finger never share one report.
        for index, peak in enumerate(peaks):
            if assigned[index]:
                continue
            for number, track in enumerate(self.tracks):
                if not track.active and not self.host_active[number]:
                    self.tracks[number] = Track(True, peak.cx, peak.cy, peak.z)
                    break

    def reports(self):
        frame = []
        for number, track in enumerate(self.tracks):
            if track.active:
                event = EVENT_MOVE if self.host_active[number] else EVENT_DOWN
            elif self.host_active[number]:
                event = EVENT_UP
            else:
                continue
            frame.append(report_bytes(event, number, track.cx, track.cy, track.z))
        return frame

    def reported(self):
        self.host_active = [track.active for track in self.tracks]


class ReportFifo:
    def __init__(self, depth=REPORT_FIFO_DEPTH):
        self.depth = depth
        self.entries = []

    def space(self):
        return self.depth - len(self.entries)

    def push_frame(self, reports):
        """All or nothing; False when the frame was dropped."""
        if len(reports) > self.space():
            return False
        self.entries.extend(reports)
        return True

    def pop(self):
        if not self.entries:
            return bytes(6)
        return self.entries.pop(0)


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

@dataclass
class Registers:
    mode: int = MODE_STOP
    slot_sets: int = 2
    link_enable: int = 0xF
    link_reset: int = 0
    doze_group: int = 0
    touch_threshold: int = 0x0100
    raw_shift: int = 0
    base_shift: int = 4
    noise_shift: int = 2
    noise_threshold: int = 0x10
    noisy_count: int = 8
    hop_margin: int = 0x0100
    track_distance: int = 0x0030
    z_shift: int = 4
    rescan_limit: int = 2
    freq_inc: list = field(default_factory=reset_increments)

    def sets(self):
        return saturate(self.slot_sets, 2, 16)

    def threshold(self):
        return self.touch_threshold & 0x7FFF

    def group(self):
        return min(self.doze_group & 0xF, GROUPS - 1)

    def active_links(self):
        """Links that take part in a slot issued now: enabled and not in reset."""
        return [bool((self.link_enable >> link) & 1) and not (self.link_reset >> link) & 1
                for link in range(LINKS)]


# ----------------------------------------------------------------------------
# Chip
# ----------------------------------------------------------------------------

@dataclass
class SlotRequest:
    kind: str
    group: int
    frequency: int
    sets: int
    sequence: int
    attempt: int = 0


@dataclass
class SlotSamples:
    """sets[s][c] for the 144 chip channels.

    errors maps a link to framing, overflow, clock or timeout. A timeout makes
    the slot invalid for the link without a sticky bit.
    """
    sets: list
    errors: dict = field(default_factory=dict)


@dataclass
class SlotRecord:
    request: SlotRequest
    valid: bool
    noisy: bool = False
    accepted: bool = False
    seeded_links: tuple = ()
    carried: bool = False
    carried_links: tuple = ()
    bad_links: tuple = ()
    abandoned: bool = False


@dataclass
class FrameResult:
    mode: int
    slots: list = field(default_factory=list)
    hop: bool = False
    drive_frequency: int = 0
    frame_reject: int = 0
    peaks: list = field(default_factory=list)
    reports: list = field(default_factory=list)
    pushed: bool = True
    carried: dict = field(default_factory=dict)
    abandoned: bool = False


class Chip:
    """Frame-level behaviour, fed with the sample sets of every slot."""

    def __init__(self, registers=None, num_lanes=4):
        if num_lanes not in (3, 4):
            raise ValueError("the noise field below 8 bits is not modelled")
        self.frequencies = 2 * num_lanes
        self.registers = registers or Registers()
        self.baselines = [0] * NODES
        self.noise = [[0] * self.frequencies for _ in range(CHANNELS)]
        self.fifo = ReportFifo()
        self.tracker = Tracker()
        self.irq_status = 0
        self.link_err = 0
        self.link_clock = 0
        self.doze_node = 0
        self.frame_reject = 0
        self.perf = {"frames": 0, "rescans": 0, "hops": 0}
        self.reset()

    def reset(self):
        """Core reset, which keeps configuration and sticky status."""
        self.drive_frequency = 0
        self.forced_frequency = None
        self.sequence = 0
        self.deltas = [0] * NODES
        self.fifo = ReportFifo()
        self._seed_everything()

    def bist_finished(self):
        self._seed_everything()
        self.irq_status |= IRQ_BIST_DONE

    def _seed_everything(self):
        self.previous_deltas = None
        self.seed_links = [[True] * LINKS for _ in range(GROUPS)]
        self.carry_groups = set()
        self.carry_records = {}
        self.kept_scales = None
        self.seed_noise = True
        self.tracker.clear()

    def _hold_seed_flags(self):
        # The model reads LINK_CTRL only at slot issue and at STATUS reads, so a
        # link disabled and enabled again between two of them keeps its flags.
        for link, active in enumerate(self.registers.active_links()):
            if not active:
                for flags in self.seed_links:
                    flags[link] = True

    def write_drive_frequency(self, frequency):
        self.forced_frequency = min(frequency & 0xF, self.frequencies - 1)

    def read_report(self):
        return self.fifo.pop()

    def status(self):
        pending = IRQ_REPORT_PENDING if self.fifo.entries else 0
        return self.irq_status | pending

    def status_register(self):
        """STATUS between frames, when the busy bits are 0."""
        self._hold_seed_flags()
        active = self.registers.active_links()
        seeding = (bool(self.carry_groups) or self.seed_noise
                   or any(flags[link] for flags in self.seed_links
                          for link in range(LINKS) if active[link]))
        return (self.drive_frequency << 4) | (STATUS_SEEDING if seeding else 0)

    def _stopped(self):
        return self.registers.mode == MODE_STOP or bool(self.registers.link_reset & 1)

    def _hop(self, frequency):
        self.drive_frequency = frequency
        self.carry_groups = set(range(GROUPS))
        self.kept_scales = None
        self.perf["hops"] += 1

    # slot issue and readout
    def _issue(self, source, kind, group, attempt=0):
        request = SlotRequest(kind, group, self.drive_frequency, self.registers.sets(),
                              self.sequence, attempt)
        self.sequence = (self.sequence + 1) & 3

        # A link in reset at issue counts as disabled for the whole slot.
        self._hold_seed_flags()
        active = self.registers.active_links()

        samples = source(request)
        if not isinstance(samples, SlotSamples):
            samples = SlotSamples(samples)
        bad = tuple(link for link in range(LINKS)
                    if active[link] and link in samples.errors)
        for link in bad:
            kind_of_error = samples.errors[link]
            if kind_of_error == "timeout":
                continue
            if kind_of_error == "overflow":
                self.link_err |= 0x10 << link
            elif kind_of_error == "clock":
                self.link_clock |= 0x10 << link
                if link == 0:
                    self.irq_status |= IRQ_LINK0_STOP
            else:
                self.link_err |= 0x01 << link
            self.irq_status |= IRQ_LINK_ERROR
        in_phase, quadrature = demodulate_slot(samples.sets, self.registers.freq_inc[:self.frequencies])
        return request, in_phase, quadrature, bad, active

    def _powers(self, in_phase, quadrature):
        return [[log_power(in_phase[f][c], quadrature[f][c]) for f in range(self.frequencies)]
                for c in range(CHANNELS)]

    def _update_noise_averages(self, powers, channel_active, skip):
        for channel in range(CHANNELS):
            if not channel_active[channel]:
                continue
            for frequency in range(self.frequencies):
                if frequency == skip:
                    continue
                if self.seed_noise:
                    self.noise[channel][frequency] = powers[channel][frequency]
                else:
                    self.noise[channel][frequency] = update_noise(
                        self.noise[channel][frequency], powers[channel][frequency],
                        self.registers.noise_shift)

    def _listen(self, source, result):
        request, in_phase, quadrature, bad, active = self._issue(source, "listen", LISTEN_GROUP)
        result.slots.append(SlotRecord(request, not bad, bad_links=bad))
        if bad:
            return
        channel_active = [active[c // LINK_CHANNELS] for c in range(CHANNELS)]
        powers = self._powers(in_phase, quadrature)
        self._update_noise_averages(powers, channel_active, None)
        self.seed_noise = False
        rows = [self.noise[c] for c in range(CHANNELS) if channel_active[c]]
        chosen, hop = choose_frequency(rows, self.drive_frequency, self.registers.hop_margin)
        if hop:
            self._hop(chosen)
            result.hop = True

    def _drive(self, source, group, attempt, scan):
        registers = self.registers
        threshold = registers.threshold()
        request, in_phase, quadrature, bad, active = self._issue(source, "drive", group, attempt)
        channel_active = [active[c // LINK_CHANNELS] for c in range(CHANNELS)]
        record = SlotRecord(request, not bad, bad_links=bad)
        drive = request.frequency

        # A stop written while a scan slot runs abandons the frame. The slot is
        # still read out, but it is never judged.
        record.abandoned = scan and self._stopped()

        # noise judgement and update
        if scan and not bad and not record.abandoned and not self.seed_noise:
            powers = self._powers(in_phase, quadrature)
            channels = [c for c in range(CHANNELS) if channel_active[c]]
            record.noisy = noisy_slot(powers, self.noise, drive, channels,
                                      registers.noise_threshold, registers.noisy_count)
            self._update_noise_averages(powers, channel_active, drive)

        # seeded and carried links
        carry = group in self.carry_groups
        record.seeded_links = tuple(link for link in range(LINKS) if active[link]
                                    and (self.seed_links[group][link] or (carry and not scan)))
        record.carried = carry and scan
        if record.carried:
            record.carried_links = tuple(link for link in range(LINKS)
                                         if active[link] and link not in record.seeded_links)
        seeded = [c // LINK_CHANNELS in record.seeded_links for c in range(CHANNELS)]
        carried = [c // LINK_CHANNELS in record.carried_links for c in range(CHANNELS)]
        read = [use and not seed for use, seed in zip(channel_active, seeded)]

        # deltas during readout
        # Seeded baselines are written here, also for a slot that is then
        # rejected, and the accepted slot writes them again. A carried node
        # holds its raw word in the delta frame until the carry pass.
        first = group * CHANNELS
        raws = [raw_value(in_phase[drive][c], quadrature[drive][c], registers.raw_shift)
                for c in range(CHANNELS)]
        for channel in range(CHANNELS):
            if seeded[channel]:
                self.baselines[first + channel] = raws[channel]
        baselines = self.baselines[first:first + CHANNELS]
        deltas = group_deltas(raws, baselines, read)
        for channel in range(CHANNELS):
            if carried[channel]:
                deltas[channel] = raws[channel]
        self.deltas[first:first + CHANNELS] = deltas
        if record.abandoned or not record.valid or record.noisy:
            return record

        # pass after acceptance
        record.accepted = True
        for link in range(LINKS):
            if active[link]:
                self.seed_links[group][link] = False
        if record.carried_links:
            self.carry_records[group] = record.carried_links
        else:
            if not record.carried:
                self.baselines[first:first + CHANNELS] = update_baselines(
                    deltas, baselines, threshold, registers.base_shift)
            self.carry_groups.discard(group)
        return record

    def _reject(self, record):
        # A carry slot clears the whole group, because its other links hold raw words.
        group = record.request.group
        for channel in range(CHANNELS):
            if record.carried or record.valid or channel // LINK_CHANNELS in record.bad_links:
                self.deltas[group * CHANNELS + channel] = 0

    def _start_frame(self, result):
        if self.forced_frequency is not None:
            self._hop(self.forced_frequency)
            self.forced_frequency = None
            result.hop = True

    def run_frame(self, source):
        """One frame in the current mode; source(SlotRequest) gives its samples."""
        mode = self.registers.mode
        result = FrameResult(mode)

        # Link 0's reset holds the driver control, so no slot is issued.
        if self.registers.link_reset & 1:
            self._hold_seed_flags()
        elif mode == MODE_DOZE:
            self._start_frame(result)
            self._doze(source, result)
        elif mode == MODE_SCAN:
            self._start_frame(result)
            self._scan(source, result)
        result.drive_frequency = self.drive_frequency
        return result

    def _scan(self, source, result):
        registers = self.registers
        self._listen(source, result)

        # groups in order, then rescans in group order
        failed = {}
        pending = list(range(GROUPS))
        for attempt in range((registers.rescan_limit & 3) + 1):
            failed = {}
            for group in pending:
                if attempt:
                    self.perf["rescans"] += 1
                record = self._drive(source, group, attempt, True)
                result.slots.append(record)
                if record.abandoned:
                    self.carry_records = {}
                    result.abandoned = True
                    return
                if not record.accepted:
                    failed[group] = record
            pending = sorted(failed)
            if not pending:
                break

        # final rejection
        for group, record in failed.items():
            self._reject(record)
            result.frame_reject |= 1 << group

        # carry pass
        # Groups left over from the hop frame are carried with the scales of
        # the first pass, because their own sums may hold only a few nodes.
        threshold = registers.threshold()
        if self.carry_records:
            result.carried = self.carry_records
            self.carry_groups -= set(self.carry_records)
            if self.kept_scales is None:
                self.kept_scales = carry_scales(self.deltas, self.baselines, self.previous_deltas,
                                                self.carry_records, threshold)
            self.deltas, self.baselines = carry_pass(self.deltas, self.baselines, self.previous_deltas,
                                                     self.carry_records, threshold, self.kept_scales)
            self.carry_records = {}

        # image engine and reports
        result.peaks = image_peaks(self.deltas, threshold, registers.z_shift)
        self.tracker.update(result.peaks, registers.track_distance)
        result.reports = self.tracker.reports()
        result.pushed = self.fifo.push_frame(result.reports)
        if result.pushed:
            self.tracker.reported()
        else:
            self.irq_status |= IRQ_REPORT_OVERFLOW
        self.frame_reject = result.frame_reject
        self.previous_deltas = list(self.deltas)
        self.perf["frames"] += 1
        self.irq_status |= IRQ_FRAME_DONE

    def _doze(self, source, result):
        group = self.registers.group()
        record = self._drive(source, group, 0, False)
        result.slots.append(record)
        self.perf["frames"] += 1
        self.irq_status |= IRQ_FRAME_DONE
        if not record.accepted:
            return
        threshold = self.registers.threshold()
        for channel in range(CHANNELS):
            node = group * CHANNELS + channel
            if self.deltas[node] > threshold:
                self.doze_node = node
                self.irq_status |= IRQ_DOZE_TOUCH
                break


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def tone_sample(amplitude, phase_degrees, increment, sample_index):
    """Sample of a tone whose I and Q correlation sits at phase_degrees."""
    angle = 2 * math.pi * ((sample_index * increment) & 0xFFFF) / 65536
    value = round(amplitude * math.cos(angle - math.radians(phase_degrees)))
    return saturate(value, -32768, 32767)


def tone_sets(amplitude, phase_degrees, increment, sets):
    return [[tone_sample(amplitude, phase_degrees, increment,
                         LINK_CHANNELS * s + c % LINK_CHANNELS)
             for c in range(CHANNELS)] for s in range(sets)]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(arguments=None):
    parser = argparse.ArgumentParser(
        description="Raw value and log powers that Firefinch-TSC computes for a tone "
                    "on every channel, per link channel j (k = 36 s + j).")
    parser.add_argument("--amplitude", type=float, default=1000.0,
                        help="tone amplitude in sample units (default 1000)")
    parser.add_argument("--phase", type=float, default=0.0,
                        help="tone phase in degrees (default 0)")
    parser.add_argument("--frequency", type=int, default=0,
                        help="frequency index of the tone and drive (default 0)")
    parser.add_argument("--sets", type=int, default=2, help="SLOT_SETS, N (default 2)")
    parser.add_argument("--raw-shift", type=int, default=0, help="RAW_SHIFT (default 0)")
    parser.add_argument("--lanes", type=int, default=4, help="NUM_LANES (default 4)")
    parser.add_argument("--channel", type=int, default=None,
                        help="one link channel 0 to 35 (default every one)")
    parser.add_argument("--increments", default=None,
                        help="FREQ_INC table, comma separated (default the reset table)")
    options = parser.parse_args(arguments)

    increments = reset_increments(2 * options.lanes)
    if options.increments:
        increments = [int(value, 0) & 0xFFFF for value in options.increments.split(",")]
    sets = saturate(options.sets, 2, 16)
    sets_samples = tone_sets(options.amplitude, options.phase,
                             increments[options.frequency], sets)
    in_phase, quadrature = demodulate_slot(sets_samples, increments)
    channels = range(LINK_CHANNELS) if options.channel is None else [options.channel]

    header = "{:>7} {:>11} {:>11} {:>6}".format("channel", "I", "Q", "raw")
    header += "".join(" {:>4}".format("lp" + str(f)) for f in range(len(increments)))
    print("N = {}, RAW_SHIFT = {}, tone at frequency {} (FREQ_INC {})".format(
        sets, options.raw_shift, options.frequency, increments[options.frequency]))
    print(header)
    raws = []
    for channel in channels:
        i_value = in_phase[options.frequency][channel]
        q_value = quadrature[options.frequency][channel]
        raw = raw_value(i_value, q_value, options.raw_shift)
        raws.append(raw)
        powers = [log_power(in_phase[f][channel], quadrature[f][channel])
                  for f in range(len(increments))]
        line = "{:>7} {:>11} {:>11} {:>6}".format(channel, i_value, q_value, raw)
        line += "".join(" {:>4}".format(power) for power in powers)
        print(line)
    print("raw from {} to {}".format(min(raws), max(raws)))


if __name__ == "__main__":
    main()
