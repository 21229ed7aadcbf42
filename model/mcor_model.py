# MCOR reference model

from dataclasses import dataclass, field

import numpy as np

TYPE_CONFIG = 0x01
TYPE_TEMPLATE = 0x02
TYPE_TILE = 0x03
TYPE_READBACK = 0x04

PAYLOAD_BEATS = {
    TYPE_CONFIG: 2,
    TYPE_TEMPLATE: 144,
    TYPE_TILE: 960,
    TYPE_READBACK: 0,
}

KIND_MATCH = 1
KIND_READBACK = 2
KIND_ERROR = 3

STATUS_MATCH = 0
STATUS_WEAK = 1
STATUS_NO_FIT = 2
STATUS_NO_PEAK = 3

FOUND = 0
NOT_FOUND = 1

ERROR_TYPE = 1
ERROR_LENGTH = 2
ERROR_RANGE = 3
ERROR_SETUP = 4

TEMPLATE_SIZE = 32
TILE_SIZE = 80
OFFSETS = 48
RECORD_SLOTS = 8
MASK64 = (1 << 64) - 1


# Packet encoding

def header(packet_type, tag, length, junk=0):
    """Header beat. junk fills the bits that the header does not name."""
    junk_bits = (junk << 16) & 0x0000_FFFF_FFFF_0000
    return ((packet_type & 0xFF) << 56) | ((tag & 0xFF) << 48) | junk_bits | (length & 0xFFFF)


def config_packet(tag, coarse_threshold, fine_threshold, count, origin_x, origin_y, junk=0):
    first = (coarse_threshold & 0x7FF) | ((fine_threshold & 0xFFFF) << 16) | ((count & 0xF) << 32)
    first |= (junk & 0x1F) << 11
    first |= ((junk >> 5) & 0x0FFF_FFFF) << 36
    second = (origin_x & 0xFFFF) | ((origin_y & 0xFFFF) << 16)
    second |= ((junk >> 7) & 0xFFFF_FFFF) << 32
    return [header(TYPE_CONFIG, tag, 2, junk), first & MASK64, second & MASK64]


def template_packet(tag, sign, gray, junk=0):
    sign = np.asarray(sign, dtype=np.uint8)
    gray = np.asarray(gray, dtype=np.uint8)
    beats = [header(TYPE_TEMPLATE, tag, 144, junk)]
    for k in range(16):
        beats.append(row_bits(sign[2 * k]) | (row_bits(sign[2 * k + 1]) << 32))
    beats.extend(gray_beats(gray))
    return beats


def tile_packet(tag, sign, gray, junk=0):
    sign = np.asarray(sign, dtype=np.uint8)
    gray = np.asarray(gray, dtype=np.uint8)
    beats = [header(TYPE_TILE, tag, 960, junk)]
    for y in range(TILE_SIZE):
        bits = row_bits(sign[y])
        upper = (bits >> 64) | ((junk * (y + 1) * 0x9E37_79B9) & 0xFFFF_FFFF_FFFF) << 16
        beats.append(bits & MASK64)
        beats.append(upper & MASK64)
    beats.extend(gray_beats(gray))
    return beats


def readback_packet(tag, junk=0):
    return [header(TYPE_READBACK, tag, 0, junk)]


def row_bits(row):
    value = 0
    for column, bit in enumerate(row):
        if bit:
            value |= 1 << column
    return value


def gray_beats(gray):
    pixels = np.asarray(gray, dtype=np.uint8).reshape(-1)
    beats = []
    for start in range(0, pixels.size, 8):
        value = 0
        for i in range(8):
            value |= int(pixels[start + i]) << (8 * i)
        beats.append(value)
    return beats


# Packet decoding

def decode_template(beats):
    sign = np.zeros((TEMPLATE_SIZE, TEMPLATE_SIZE), dtype=np.uint8)
    for k in range(16):
        word = beats[1 + k]
        for c in range(32):
            sign[2 * k][c] = (word >> c) & 1
            sign[2 * k + 1][c] = (word >> (32 + c)) & 1
    gray = decode_gray(beats[17:145], TEMPLATE_SIZE)
    return sign, gray


def decode_tile(beats):
    sign = np.zeros((TILE_SIZE, TILE_SIZE), dtype=np.uint8)
    for y in range(TILE_SIZE):
        low = beats[1 + 2 * y]
        high = beats[2 + 2 * y] & 0xFFFF
        bits = low | (high << 64)
        for x in range(TILE_SIZE):
            sign[y][x] = (bits >> x) & 1
    gray = decode_gray(beats[161:961], TILE_SIZE)
    return sign, gray


def decode_gray(beats, size):
    pixels = np.zeros(size * size, dtype=np.uint8)
    for j, word in enumerate(beats):
        for i in range(8):
            pixels[8 * j + i] = (word >> (8 * i)) & 0xFF
    return pixels.reshape(size, size)


# Coarse stage

def coarse_scores(template_sign, tile_sign):
    """S(ox, oy) as an array indexed [oy][ox]."""
    template_sign = np.asarray(template_sign, dtype=np.int32)
    tile_sign = np.asarray(tile_sign, dtype=np.int32)
    windows = np.lib.stride_tricks.sliding_window_view(tile_sign, (TEMPLATE_SIZE, TEMPLATE_SIZE))
    windows = windows[:OFFSETS, :OFFSETS]
    ones = np.einsum("yxrc,rc->yx", windows, template_sign)
    zeros = np.einsum("yxrc,rc->yx", 1 - windows, 1 - template_sign)
    return (ones + zeros).astype(np.int64)


def beats_offset(scores, p, q):
    """True when offset p = (x, y) beats offset q."""
    score_p = scores[p[1]][p[0]]
    score_q = scores[q[1]][q[0]]
    if score_p != score_q:
        return score_p > score_q
    return OFFSETS * p[1] + p[0] < OFFSETS * q[1] + q[0]


def find_peaks(scores, threshold):
    """Every peak as (score, y, x), best first."""
    peaks = []
    for y in range(OFFSETS):
        for x in range(OFFSETS):
            if scores[y][x] < threshold:
                continue
            is_peak = True
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if dx == 0 and dy == 0:
                        continue
                    nx = x + dx
                    ny = y + dy
                    if 0 <= nx < OFFSETS and 0 <= ny < OFFSETS:
                        if not beats_offset(scores, (x, y), (nx, ny)):
                            is_peak = False
            if is_peak:
                peaks.append((int(scores[y][x]), y, x))
    peaks.sort(key=lambda entry: (-entry[0], OFFSETS * entry[1] + entry[2]))
    return peaks


def peak_list(scores, threshold):
    return find_peaks(scores, threshold)[:8]


# Fine stage and winner selection

@dataclass
class Offset:
    survivor: int
    x: int
    y: int
    eligible: bool
    num: int = 0
    var_m: int = 0
    sum_tm: int = 0
    sum_m: int = 0
    sum_m2: int = 0


def template_sums(gray):
    gray = np.asarray(gray, dtype=np.int64)
    return int(gray.sum()), int((gray * gray).sum())


def fine_offsets(survivors, template_gray, tile_gray, sum_t):
    """Every evaluated offset, in evaluation order."""
    template_gray = np.asarray(template_gray, dtype=np.int64)
    tile_gray = np.asarray(tile_gray, dtype=np.int64)
    offsets = []
    for index, (_, cy, cx) in enumerate(survivors):
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                ox = cx + dx
                oy = cy + dy
                in_range = 0 <= ox <= 48 and 0 <= oy <= 48
                entry = Offset(index, ox, oy, False)
                if in_range:
                    window = tile_gray[oy:oy + TEMPLATE_SIZE, ox:ox + TEMPLATE_SIZE]
                    entry.sum_tm = int((template_gray * window).sum())
                    entry.sum_m = int(window.sum())
                    entry.sum_m2 = int((window * window).sum())
                    entry.num = 1024 * entry.sum_tm - sum_t * entry.sum_m
                    entry.var_m = 1024 * entry.sum_m2 - entry.sum_m * entry.sum_m
                    entry.eligible = entry.num > 0 and entry.var_m > 0
                offsets.append(entry)
    return offsets


def select_winner(offsets):
    winner = None
    for entry in offsets:
        if not entry.eligible:
            continue
        if winner is None:
            winner = entry
        elif entry.num * entry.num * winner.var_m > winner.num * winner.num * entry.var_m:
            winner = entry
    return winner


@dataclass
class Job:
    tag: int
    coarse_threshold: int
    fine_threshold: int
    count: int
    origin_x: int
    origin_y: int
    template_sign: np.ndarray
    template_gray: np.ndarray
    sum_t: int
    sum_t2: int


@dataclass
class JobResult:
    status: int
    words: list
    record: list
    survivors: list
    peaks: list
    scores: np.ndarray
    winner: object
    offsets: list = field(default_factory=list)


def run_job(job, tile_sign, tile_gray):
    scores = coarse_scores(job.template_sign, tile_sign)
    peaks = find_peaks(scores, job.coarse_threshold)
    survivors = peaks[:min(job.count, 8)]
    var_t = 1024 * job.sum_t2 - job.sum_t * job.sum_t
    offsets = fine_offsets(survivors, job.template_gray, tile_gray, job.sum_t)
    winner = select_winner(offsets)

    if not survivors:
        status = STATUS_NO_PEAK
    elif winner is None:
        status = STATUS_NO_FIT
    elif winner.num * winner.num * 65536 >= job.fine_threshold * var_t * winner.var_m:
        status = STATUS_MATCH
    else:
        status = STATUS_WEAK

    words = match_words(job, status, winner, survivors, var_t)
    record = words + survivor_words(survivors)
    return JobResult(status, words, record, survivors, peaks, scores, winner, offsets)


def match_words(job, status, winner, survivors, var_t):
    count = len(survivors)
    words = [result_header(KIND_MATCH, status, job.tag, 8)]
    if winner is None:
        words.append((job.origin_x & 0xFFFF) | ((job.origin_y & 0xFFFF) << 16))
        words.append(count << 12)
        words.extend([0, 0, 0, 0])
    else:
        map_x = (job.origin_x + winner.x) & 0xFFFF
        map_y = (job.origin_y + winner.y) & 0xFFFF
        score = survivors[winner.survivor][0]
        words.append(map_x | (map_y << 16))
        words.append(score | (count << 12) | (winner.x << 16) | (winner.y << 24))
        num = winner.num & ((1 << 38) - 1)
        words.append(num & 0xFFFF_FFFF)
        high = num >> 32
        if high & 0x20:
            high |= 0xFFFF_FFC0
        words.append(high)
        words.append(winner.var_m & 0xFFFF_FFFF)
        words.append((winner.var_m >> 32) & 0x1F)
    words.append(var_t & 0xFFFF_FFFF)
    words.append((var_t >> 32) & 0x1F)
    return words


def survivor_words(survivors):
    words = []
    for i in range(8):
        if i < len(survivors):
            score, y, x = survivors[i]
            words.append((1 << 31) | (y << 24) | (x << 16) | score)
        else:
            words.append(0)
    return words


def result_header(kind, status, tag, length):
    return ((kind & 0xF) << 28) | ((status & 0xF) << 24) | ((tag & 0xFF) << 16) | (length & 0xFF)


def error_words(code, tag, packet_type, beats):
    return [result_header(KIND_ERROR, code, tag, 1),
            (packet_type & 0xFF) | (min(beats, 65535) << 16)]


# Records

class Records:
    def __init__(self):
        self.clear()

    def clear(self):
        self.slots = [None] * RECORD_SLOTS
        self.next_slot = 0

    def write(self, record):
        self.slots[self.next_slot] = list(record)
        self.next_slot = (self.next_slot + 1) % RECORD_SLOTS

    def lookup(self, tag):
        """Newest record with the tag, or None."""
        for age in range(RECORD_SLOTS):
            slot = (self.next_slot - 1 - age) % RECORD_SLOTS
            record = self.slots[slot]
            if record is not None and (record[0] >> 16) & 0xFF == tag:
                return record
        return None

    def readback_words(self, tag):
        record = self.lookup(tag)
        if record is None:
            return [result_header(KIND_READBACK, NOT_FOUND, tag, 0)]
        return [result_header(KIND_READBACK, FOUND, tag, 16)] + record[1:17]


# Stream level

@dataclass
class Result:
    kind: int
    words: list
    tag: int
    record: list = None
    job: object = None


class Correlator:
    """Parser, job and record state, one input packet at a time."""

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.config = None
        self.template = None
        self.records = Records()

    def packet(self, beats):
        """Results of one packet (header first, tlast on the last beat)."""
        head = beats[0]
        packet_type = (head >> 56) & 0xFF
        tag = (head >> 48) & 0xFF
        length = head & 0xFFFF
        received = len(beats) - 1

        if packet_type == TYPE_TEMPLATE:
            self.template = None

        if packet_type not in PAYLOAD_BEATS:
            return [self.error(ERROR_TYPE, tag, packet_type, received)]
        expected = PAYLOAD_BEATS[packet_type]
        if length != expected or received != expected:
            return [self.error(ERROR_LENGTH, tag, packet_type, received)]

        if packet_type == TYPE_CONFIG:
            coarse = beats[1] & 0x7FF
            fine = (beats[1] >> 16) & 0xFFFF
            count = (beats[1] >> 32) & 0xF
            if coarse > 1024 or count == 0 or count > 8:
                return [self.error(ERROR_RANGE, tag, packet_type, received)]
            origin_x = beats[2] & 0xFFFF
            origin_y = (beats[2] >> 16) & 0xFFFF
            self.config = (coarse, fine, count, origin_x, origin_y)
            return []

        if packet_type == TYPE_TEMPLATE:
            sign, gray = decode_template(beats)
            sum_t, sum_t2 = template_sums(gray)
            self.template = (sign, gray, sum_t, sum_t2)
            return []

        if packet_type == TYPE_TILE:
            if self.config is None or self.template is None:
                return [self.error(ERROR_SETUP, tag, packet_type, received)]
            coarse, fine, count, origin_x, origin_y = self.config
            sign, gray, sum_t, sum_t2 = self.template
            job = Job(tag, coarse, fine, count, origin_x, origin_y, sign, gray, sum_t, sum_t2)
            tile_sign, tile_gray = decode_tile(beats)
            outcome = run_job(job, tile_sign, tile_gray)
            self.records.write(outcome.record)
            return [Result(KIND_MATCH, outcome.words, tag, outcome.record, outcome)]

        return [Result(KIND_READBACK, self.records.readback_words(tag), tag)]

    def cut(self, beats):
        """A packet that a fab reset cut after these beats: dropped, no result.

        A TILE's job and a CONFIG's values are lost with it. A TEMPLATE
        header has already invalidated the current template.
        """
        if beats and (beats[0] >> 56) & 0xFF == TYPE_TEMPLATE:
            self.template = None

    @staticmethod
    def error(code, tag, packet_type, received):
        return Result(KIND_ERROR, error_words(code, tag, packet_type, received), tag)


def split_packets(stream):
    """Cut a list of (data, last) beats into packets."""
    packets = []
    current = []
    for data, last in stream:
        current.append(data)
        if last:
            packets.append(current)
            current = []
    return packets, current


def expected_results(stream):
    """Result packets of a stream of (data, last) beats, in parser order.

    MATCH, ERROR and READBACK packets are each in their own order. A READBACK
    reply here assumes that every earlier MATCH has left, which holds when the
    source waits for those MATCH packets before it sends the request.
    """
    correlator = Correlator()
    packets, _ = split_packets(stream)
    results = []
    for beats in packets:
        results.extend(correlator.packet(beats))
    return results
