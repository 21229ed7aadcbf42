#!/usr/bin/env python3
# MCOR bench case generator

import argparse
import os
import sys

import numpy as np

import mcor_model as model
import scenes

# Script operations
OP_END = 0x00
OP_SEND = 0x01
OP_WAIT_DONE = 0x03
OP_WAIT_CYCLES = 0x04
OP_WAIT_BEAT = 0x05
OP_WAIT_WORDS = 0x06
OP_DELAY = 0x07
OP_RESET = 0x08
OP_READY = 0x09
OP_GAPS = 0x0A
OP_LABEL = 0x0B
OP_FIGURES = 0x0C
OP_PRINT = 0x0D
OP_EXPECT_NEXT = 0x0E

RESET_CORE = 1
RESET_FAB = 2
RESET_BOTH = 3

READY_HIGH = 0
READY_LOW = 1
READY_HALF = 2
READY_QUARTER = 3

FLAG_OPTIONAL = 1
FLAG_LATENCY = 2
FLAG_SUSTAINED = 4

BEAT_LATENCY = 1 << 65
BEAT_RUN = 1 << 66
MINIMUM_RESET_PS = 80_000


class Scenario:
    """Input beats, bench script and expected results of one bench run."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.beats = []
        self.script = []
        self.expected = {model.KIND_MATCH: [], model.KIND_ERROR: [], model.KIND_READBACK: []}
        self.correlator = model.Correlator()
        self.phase = 0
        self.optional = False
        self.released = 0
        self.open_reset = None
        self.setup_known = True
        self.known_parts = set()
        self.next_tag = 1
        self.tiles = 0

    # Tags and junk

    def tag(self):
        value = self.next_tag
        self.next_tag = self.next_tag % 255 + 1
        return value

    def junk(self):
        return int(self.rng.integers(0, 1 << 40))

    # Stream

    def add(self, beats, latency=False, flags=0):
        """Append one packet; tlast goes on its last beat."""
        for index, data in enumerate(beats):
            word = data & model.MASK64
            if index == len(beats) - 1:
                word |= 1 << 64
                if latency:
                    word |= BEAT_LATENCY
            self.beats.append(word)
        packet_type = (beats[0] >> 56) & 0xFF
        if packet_type == model.TYPE_TILE and not self.setup_known:
            raise ValueError(f"{self.name}: TILE while CONFIG or template is unknown")
        results = self.correlator.packet(beats)
        if packet_type == model.TYPE_TEMPLATE or (packet_type == model.TYPE_CONFIG and not results):
            self.known_parts.add(packet_type)
        if self.known_parts >= {model.TYPE_CONFIG, model.TYPE_TEMPLATE}:
            self.setup_known = True
        for result in results:
            self.expect(result, flags)
        return results

    def expect(self, result, flags=0):
        if self.optional:
            flags |= FLAG_OPTIONAL
        words = result.record if result.kind == model.KIND_MATCH else result.words
        if result.kind == model.KIND_READBACK:
            words = words[:1]
        source = len(self.beats) - 1
        self.expected[result.kind].append((flags, self.phase, source, list(words)))

    def config(self, coarse_threshold, fine_threshold, count, origin_x, origin_y, tag=None):
        tag = self.tag() if tag is None else tag
        return self.add(model.config_packet(tag, coarse_threshold, fine_threshold, count,
                                            origin_x, origin_y, self.junk()))

    def template(self, sign, gray, tag=None):
        tag = self.tag() if tag is None else tag
        return self.add(model.template_packet(tag, sign, gray, self.junk()))

    def tile(self, sign, gray, tag=None, latency=False, sustained=False):
        tag = self.tag() if tag is None else tag
        self.tiles += 1
        flags = (FLAG_LATENCY if latency else 0) | (FLAG_SUSTAINED if sustained else 0)
        self.add(model.tile_packet(tag, sign, gray, self.junk()), latency=latency, flags=flags)
        return tag

    def job(self, scene, tag=None, latency=False, sustained=False):
        """CONFIG, TEMPLATE and TILE of one scene; returns the job's tag."""
        self.config(scene.coarse_threshold, scene.fine_threshold, scene.count,
                    scene.origin_x, scene.origin_y)
        self.template(scene.template_sign, scene.template_gray)
        return self.tile(scene.tile_sign, scene.tile_gray, tag, latency, sustained)

    def long_packet(self, packet_type, payload):
        """A packet whose payload is one beat line that the bench repeats."""
        tag = self.tag()
        head = model.header(packet_type, tag, 0, self.junk())
        for result in self.correlator.packet([head] + [0] * payload):
            self.expect(result)
        self.beats.append(head & model.MASK64)
        self.beats.append(BEAT_RUN | (payload - 1))
        self.beats.append((1 << 64) | 0x5A5A_0000_0000_0000)

    def readback(self, tag):
        self.add(model.readback_packet(tag, self.junk()))

    def raw(self, beats):
        """A packet exactly as given, well formed or not."""
        return self.add(beats)

    # Script

    def op(self, code, a=0, b=0):
        self.script.append(((code & 0xFF) << 56) | ((a & 0xFF_FFFF) << 32) | (b & 0xFFFF_FFFF))

    def release(self):
        count = len(self.beats) - self.released
        if count == 0:
            return
        if self.open_reset is not None:
            self.script[self.open_reset] |= count
            self.open_reset = None
        else:
            self.op(OP_SEND, 0, count)
        self.released = len(self.beats)

    def wait_done(self, idle=24):
        self.release()
        self.op(OP_WAIT_DONE, 0, idle)
        self.phase += 1

    def wait_cycles(self, cycles):
        self.release()
        self.op(OP_WAIT_CYCLES, 0, cycles)

    def ready(self, mode):
        self.op(OP_READY, 0, mode)

    def gaps(self, percent):
        self.op(OP_GAPS, 0, percent)

    def label(self, text):
        data = text.encode("ascii")
        for start in range(0, len(data), 7):
            chunk = data[start:start + 7].ljust(7, b"\0")
            self.op(OP_LABEL, int.from_bytes(chunk[:3], "big"), int.from_bytes(chunk[3:], "big"))
        self.op(OP_PRINT)

    def disrupt(self):
        """Results from here to the next reset may be cut or dropped."""
        self.optional = True

    def reset(self, which, length_ps=MINIMUM_RESET_PS, beat=None, delay_ps=0, words=None):
        """Reset while the packets released so far are in flight.

        beat: the global index of a beat whose acceptance starts the delay.
        words: (kind, count) of a result packet that must be partly out first.
        The packets added after this call are offered from the reset on, and
        the bench forbids every result of a packet that the reset cut.
        """
        self.release()
        if beat is not None:
            self.op(OP_WAIT_BEAT, 0, beat)
        if words is not None:
            self.op(OP_WAIT_WORDS, words[0], words[1])
        if delay_ps:
            self.op(OP_DELAY, 0, delay_ps)
        self.open_reset = len(self.script)
        self.op(OP_RESET, (which << 20) | length_ps, 0)
        self.phase += 1
        self.optional = False
        if which & RESET_CORE:
            self.correlator.reset_core()
            self.known_parts = set()
            self.setup_known = True
        else:
            self.correlator.config = None
            self.correlator.template = None
            self.known_parts = set()
            self.setup_known = False

    def finish(self):
        self.wait_done(idle=200)
        self.op(OP_END)

    # Output

    def write(self, folder):
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "beats.hex"), "w") as handle:
            for word in self.beats:
                handle.write(f"{word:017x}\n")
        with open(os.path.join(folder, "script.hex"), "w") as handle:
            for word in self.script:
                handle.write(f"{word:016x}\n")
        names = {model.KIND_MATCH: "match.hex", model.KIND_ERROR: "error.hex",
                 model.KIND_READBACK: "readback.hex"}
        for kind, name in names.items():
            with open(os.path.join(folder, name), "w") as handle:
                for flags, phase, source, words in self.expected[kind]:
                    for index, word in enumerate(words):
                        line = (source << 64) | (kind << 60) | (flags << 56) | (phase << 40) | (index << 32) | word
                        handle.write(f"{line:021x}\n")
                handle.write(f"{0xF << 60:021x}\n")

    def summary(self):
        counts = {kind: len(entries) for kind, entries in self.expected.items()}
        return (f"{self.name}: {len(self.beats)} beats, {self.tiles} tiles, "
                f"{counts[model.KIND_MATCH]} MATCH, {counts[model.KIND_ERROR]} ERROR, "
                f"{counts[model.KIND_READBACK]} READBACK, {len(self.script)} script lines")


# Packet variants

def bad_packet(scenario, packet_type, length_field, payload, tag=None):
    """A header with any type and length field, then payload random beats."""
    tag = scenario.tag() if tag is None else tag
    beats = [model.header(packet_type, tag, length_field, scenario.junk())]
    beats.extend(int(value) for value in scenario.rng.integers(0, 1 << 63, payload))
    return beats


def cut(beats, total):
    """The first total beats of a packet (header included)."""
    return beats[:total]


def extended(beats, extra, rng):
    return beats + [int(value) for value in rng.integers(0, 1 << 63, extra)]


# Runs

def run_workload(scenario):
    rng = scenario.rng
    scenario.label("idle-start tiles")
    for rank in (4, 7):
        scene = scenes.decoy_scene(rng, "workload", rank)
        scenario.job(scene, latency=True)
        scenario.wait_done()

    scenario.label("sustained tiles")
    previous = None
    for index in range(8):
        scene = scenes.decoy_scene(rng, "workload", 4 + index % 4)
        tag = scenario.job(scene, sustained=True)
        if previous is not None:
            scenario.readback(previous)
        previous = tag
    scenario.wait_done()
    scenario.readback(previous)
    scenario.wait_done()
    scenario.op(OP_FIGURES)


def content_scenes(rng):
    return [
        scenes.decoy_scene(rng, "true match at survivor 6", 5),
        scenes.local_maximum_scene(rng),
        scenes.flat_template_scene(rng),
        scenes.flat_region_scene(rng, False),
        scenes.flat_region_scene(rng, True),
        scenes.inverted_scene(rng),
        scenes.threshold_scene(rng, 0, False),
        scenes.threshold_scene(rng, 65535, True),
        scenes.threshold_scene(rng, 65535, False),
        scenes.few_peaks_scene(rng),
        scenes.edge_scene(rng, 0, 0, 0, 0),
        scenes.edge_scene(rng, 48, 20, 47, 20),
        scenes.edge_scene(rng, 47, 47, 47, 47),
        scenes.coarse_tie_scene(rng),
        scenes.fine_tie_scene(rng),
        scenes.plateau_scene(rng, False),
        scenes.plateau_scene(rng, True),
        scenes.threshold_edge_scene(rng, 16384),
        scenes.threshold_edge_scene(rng, 16385),
        scenes.coarse_threshold_scene(rng, 1024, True),
        scenes.coarse_threshold_scene(rng, 1024, False),
        scenes.coarse_threshold_scene(rng, 0, False),
        scenes.decoy_scene(rng, "true match at survivor 8", 7),
    ] + [scenes.natural_scene(rng, f"random setup {index}", count=int(rng.integers(1, 9)),
                              coarse_threshold=int(rng.integers(500, 800)),
                              fine_threshold=int(rng.integers(0, 65536)))
         for index in range(4)]


def run_sequence(scenario):
    rng = scenario.rng

    scenario.label("back-to-back tiles, true match at survivors 5 to 8")
    previous = None
    for rank in (4, 5, 6, 7):
        scene = scenes.decoy_scene(rng, "sequence", rank)
        tag = scenario.job(scene)
        if previous is not None:
            scenario.readback(previous)
        previous = tag
    scenario.wait_done()
    scenario.readback(previous)

    scenario.label("templates B and C while tile 1 runs")
    a, b, c = [scenes.decoy_scene(rng, f"template {name}", 5) for name in "ABC"]
    scenario.config(a.coarse_threshold, a.fine_threshold, a.count, a.origin_x, a.origin_y)
    scenario.template(a.template_sign, a.template_gray)
    first = scenario.tile(a.tile_sign, a.tile_gray)
    scenario.template(b.template_sign, b.template_gray)
    scenario.template(c.template_sign, c.template_gray)
    scenario.config(c.coarse_threshold, c.fine_threshold, c.count, c.origin_x, c.origin_y)
    second = scenario.tile(c.tile_sign, c.tile_gray)
    scenario.wait_done()
    scenario.readback(first)
    scenario.readback(second)
    scenario.wait_done()


def run_content(scenario):
    rng = scenario.rng
    previous = None
    for scene in content_scenes(rng):
        scenario.label(scene.name)
        tag = scenario.job(scene)
        if previous is not None:
            scenario.readback(previous)
        previous = tag
    scenario.wait_done()
    scenario.readback(previous)
    scenario.wait_done()


def run_readback(scenario):
    rng = scenario.rng

    # Fill every record slot, back to back
    scenario.label("nine jobs back to back")
    tags = []
    for index in range(9):
        scene = scenes.natural_scene(rng, f"readback {index}", count=1 + index % 8)
        tags.append(scenario.job(scene))
        if index > 0:
            scenario.readback(tags[index - 1])
    scenario.label("readback of the oldest, the newest and an absent tag while job 9 runs")
    scenario.readback(tags[0])
    scenario.readback(tags[7])
    scenario.readback(250)
    scenario.wait_done()

    scenario.label("readback after slot reuse")
    for tag in tags:
        scenario.readback(tag)
    scenario.wait_done()

    scenario.label("same tag in two records")
    scene = scenes.natural_scene(rng, "repeated tag", count=3)
    scenario.job(scene, tag=tags[8])
    scenario.readback(tags[8])
    scenario.readback(tags[8])
    scenario.wait_done()
    scenario.readback(tags[8])
    scenario.wait_done()


def run_malformed(scenario):
    rng = scenario.rng
    good = [scenes.natural_scene(rng, f"good {index}", count=2 + index % 7) for index in range(8)]
    tile_beats = lambda scene, tag: model.tile_packet(tag, scene.tile_sign, scene.tile_gray, scenario.junk())

    scenario.label("tile before config and template")
    scenario.gaps(15)
    scenario.tile(good[0].tile_sign, good[0].tile_gray)
    scenario.config(700, 20000, 4, 100, 200)
    scenario.tile(good[0].tile_sign, good[0].tile_gray)
    scenario.job(good[0])
    scenario.wait_done()

    scenario.label("tile tlast early at 162, 500, 960 and late")
    for total in (162, 500, 960, 963):
        tag = scenario.tag()
        beats = tile_beats(good[1], tag)
        if total < len(beats):
            beats = cut(beats, total)
        else:
            beats = extended(beats, total - len(beats), rng)
        scenario.raw(beats)
        scenario.tile(good[0].tile_sign, good[0].tile_gray)
        scenario.wait_done()

    scenario.label("unknown types and wrong lengths")
    scenario.raw(bad_packet(scenario, 0x07, 3, 3))
    scenario.raw(bad_packet(scenario, 0x00, 0, 0))
    scenario.raw(bad_packet(scenario, 0xFF, 960, 960))
    scenario.raw(bad_packet(scenario, 0x05, 2, 1))
    scenario.raw(extended(model.readback_packet(scenario.tag()), 1, rng))
    scenario.raw([model.header(model.TYPE_READBACK, scenario.tag(), 1)])
    config = model.config_packet(scenario.tag(), 100, 100, 3, 5, 5)
    config[0] = model.header(model.TYPE_CONFIG, (config[0] >> 48) & 0xFF, 3)
    scenario.raw(config)
    tag = scenario.tag()
    wrong_tile = tile_beats(good[2], tag)
    wrong_tile[0] = model.header(model.TYPE_TILE, tag, 961)
    scenario.raw(wrong_tile)
    scenario.wait_done()

    scenario.label("bad config keeps the previous one")
    scenario.config(good[2].coarse_threshold, good[2].fine_threshold, good[2].count,
                    good[2].origin_x, good[2].origin_y)
    scenario.template(good[2].template_sign, good[2].template_gray)
    scenario.raw(cut(model.config_packet(scenario.tag(), 0, 0, 1, 9, 9), 2))
    scenario.raw(model.config_packet(scenario.tag(), 1025, 0, 1, 9, 9))
    scenario.raw(model.config_packet(scenario.tag(), 2047, 0, 1, 9, 9))
    scenario.raw(model.config_packet(scenario.tag(), 0, 0, 0, 9, 9))
    scenario.raw(model.config_packet(scenario.tag(), 0, 0, 9, 9, 9))
    scenario.raw(model.config_packet(scenario.tag(), 0, 0, 15, 9, 9))
    scenario.raw(cut(model.config_packet(scenario.tag(), 1500, 0, 0, 9, 9), 2))
    scenario.tile(good[2].tile_sign, good[2].tile_gray)
    scenario.wait_done()

    scenario.label("truncated template leaves no template")
    scenario.raw(cut(model.template_packet(scenario.tag(), good[3].template_sign, good[3].template_gray), 40))
    scenario.tile(good[3].tile_sign, good[3].tile_gray)
    scenario.raw(cut(tile_beats(good[3], scenario.tag()), 300))
    scenario.template(good[3].template_sign, good[3].template_gray)
    scenario.config(good[3].coarse_threshold, good[3].fine_threshold, good[3].count,
                    good[3].origin_x, good[3].origin_y)
    scenario.tile(good[3].tile_sign, good[3].tile_gray)
    scenario.wait_done()

    scenario.label("template with a wrong length field")
    tag = scenario.tag()
    wrong_template = model.template_packet(tag, good[4].template_sign, good[4].template_gray)
    wrong_template[0] = model.header(model.TYPE_TEMPLATE, tag, 100)
    scenario.raw(wrong_template)
    scenario.tile(good[4].tile_sign, good[4].tile_gray)
    scenario.job(good[4])
    scenario.wait_done()

    scenario.label("template with a late tlast")
    scenario.raw(extended(model.template_packet(scenario.tag(), good[4].template_sign, good[4].template_gray), 2, rng))
    scenario.tile(good[4].tile_sign, good[4].tile_gray)
    scenario.job(good[4])
    scenario.wait_done()

    scenario.label("errors between back-to-back tiles")
    scenario.job(good[5])
    scenario.raw(bad_packet(scenario, 0x09, 0, 0))
    scenario.raw(cut(tile_beats(good[6], scenario.tag()), 500))
    scenario.job(good[6])
    scenario.raw(cut(model.template_packet(scenario.tag(), good[7].template_sign, good[7].template_gray), 17))
    scenario.job(good[7])
    scenario.wait_done()
    scenario.gaps(0)

    scenario.label("beat count saturates at 65535")
    scenario.long_packet(0x05, 65_537)
    scenario.long_packet(model.TYPE_TILE, 65_536)
    scenario.tile(good[7].tile_sign, good[7].tile_gray)
    scenario.wait_done()


def run_backpressure(scenario):
    rng = scenario.rng
    a, b, c, d = [scenes.natural_scene(rng, f"backpressure {index}", count=3 + index) for index in range(4)]

    scenario.label("results held across several jobs")
    scenario.ready(READY_LOW)
    scenario.config(a.coarse_threshold, a.fine_threshold, a.count, a.origin_x, a.origin_y)
    scenario.template(a.template_sign, a.template_gray)
    first = scenario.tile(a.tile_sign, a.tile_gray)
    scenario.template(b.template_sign, b.template_gray)
    scenario.template(c.template_sign, c.template_gray)
    scenario.config(c.coarse_threshold, c.fine_threshold, c.count, c.origin_x, c.origin_y)
    second = scenario.tile(c.tile_sign, c.tile_gray)
    scenario.raw(bad_packet(scenario, 0x06, 1, 1))
    scenario.readback(first)
    scenario.job(d)
    scenario.raw(bad_packet(scenario, 0x08, 0, 0))
    scenario.readback(second)
    scenario.wait_cycles(24000)
    scenario.ready(READY_HIGH)
    scenario.wait_done()

    scenario.label("match goes before a waiting readback")
    scenario.ready(READY_LOW)
    scenario.job(a)
    scenario.raw(bad_packet(scenario, 0x0C, 0, 0))
    scenario.readback(first)
    scenario.wait_cycles(9000)
    scenario.op(OP_EXPECT_NEXT, 0, model.KIND_ERROR)
    scenario.op(OP_EXPECT_NEXT, 0, model.KIND_MATCH)
    scenario.op(OP_EXPECT_NEXT, 0, model.KIND_READBACK)
    scenario.ready(READY_HIGH)
    scenario.wait_done()

    scenario.label("random result ready")
    scenario.ready(READY_HALF)
    scenario.gaps(30)
    tags = []
    for index in range(3):
        scene = scenes.decoy_scene(rng, "random ready", 4 + index)
        tags.append(scenario.job(scene))
        scenario.raw(bad_packet(scenario, 0x10 + index, 0, 0))
        scenario.readback(tags[-1])
    scenario.wait_done()
    scenario.ready(READY_QUARTER)
    for tag in tags:
        scenario.readback(tag)
    scenario.wait_done()
    scenario.ready(READY_HIGH)
    scenario.gaps(0)


def good_traffic(scenario, scene, check_tags=()):
    """CONFIG, TEMPLATE, TILE and a few checks after a reset."""
    scenario.job(scene)
    scenario.raw(bad_packet(scenario, 0x0B, 0, 0))
    for tag in check_tags:
        scenario.readback(tag)
    scenario.wait_done()


def run_reset_core(scenario):
    rng = scenario.rng
    jobs = [scenes.natural_scene(rng, f"core reset {index}", count=2 + index) for index in range(4)]

    scenario.label("core reset inside a tile")
    first = scenario.job(jobs[0])
    scenario.wait_done()
    scenario.disrupt()
    start = len(scenario.beats)
    scenario.job(jobs[1], tag=77)
    scenario.reset(RESET_CORE, beat=start + 3 + 145 + 300, delay_ps=7_300)
    scenario.label("tile right after the reset gets error 4")
    scenario.tile(jobs[1].tile_sign, jobs[1].tile_gray)
    good_traffic(scenario, jobs[2], check_tags=(77, first))

    scenario.label("core reset inside a result packet")
    scenario.disrupt()
    scenario.job(jobs[3], tag=88)
    scenario.reset(RESET_CORE, length_ps=150_000, words=(model.KIND_MATCH, 4), delay_ps=2_100)
    scenario.readback(88)
    good_traffic(scenario, jobs[0], check_tags=(88,))

    scenario.label("core reset inside a template")
    scenario.disrupt()
    start = len(scenario.beats)
    scenario.config(700, 100, 2, 1, 1)
    scenario.template(jobs[2].template_sign, jobs[2].template_gray)
    scenario.reset(RESET_CORE, beat=start + 3 + 20, delay_ps=3_100)
    scenario.tile(jobs[2].tile_sign, jobs[2].tile_gray)
    good_traffic(scenario, jobs[2])


def run_reset_fab(scenario):
    rng = scenario.rng
    jobs = [scenes.natural_scene(rng, f"fab reset {index}", count=3 + index) for index in range(4)]

    scenario.label("fab reset inside a tile gray plane")
    scenario.job(jobs[0])
    start = len(scenario.beats)
    scenario.disrupt()
    scenario.job(jobs[1], tag=66)
    scenario.reset(RESET_FAB, beat=start + 3 + 145 + 400, delay_ps=4_700)
    good_traffic(scenario, jobs[2], check_tags=(66,))

    scenario.label("fab reset while the provisional coarse pass runs")
    scenario.disrupt()
    start = len(scenario.beats)
    scenario.job(jobs[3], tag=67)
    scenario.reset(RESET_FAB, length_ps=200_000, beat=start + 3 + 145 + 260, delay_ps=11_000)
    good_traffic(scenario, jobs[3], check_tags=(67,))

    scenario.label("fab reset inside a template")
    scenario.disrupt()
    start = len(scenario.beats)
    scenario.config(700, 100, 2, 1, 1)
    scenario.template(jobs[2].template_sign, jobs[2].template_gray)
    scenario.reset(RESET_FAB, beat=start + 3 + 60, delay_ps=19_900)
    good_traffic(scenario, jobs[1])


def random_traffic(scenario, scenes_pool, packets):
    """Random packets, and the index of the first beat of the last one."""
    rng = scenario.rng
    start = len(scenario.beats)
    for _ in range(packets):
        start = len(scenario.beats)
        choice = int(rng.integers(0, 7))
        scene = scenes_pool[int(rng.integers(0, len(scenes_pool)))]
        if choice == 0:
            scenario.config(scene.coarse_threshold, scene.fine_threshold, scene.count,
                            scene.origin_x, scene.origin_y)
        elif choice == 1:
            scenario.template(scene.template_sign, scene.template_gray)
        elif choice == 2:
            scenario.readback(int(rng.integers(1, 256)))
        elif choice == 3:
            scenario.raw(bad_packet(scenario, 0x20, 0, int(rng.integers(0, 5))))
        elif choice == 4 and scenario.setup_known:
            scenario.tile(scene.tile_sign, scene.tile_gray)
        elif choice == 5:
            scenario.raw(cut(model.config_packet(scenario.tag(), 5, 5, 2, 0, 0), 2))
        else:
            scenario.job(scene)
    return start


def run_reset_min(scenario):
    rng = scenario.rng
    pool = [scenes.natural_scene(rng, f"random {index}", count=1 + index) for index in range(3)]
    checks = [scenes.natural_scene(rng, f"after reset {index}", count=8 - index) for index in range(6)]

    for index, which in enumerate((RESET_CORE, RESET_FAB, RESET_BOTH) * 2):
        name = {RESET_CORE: "core", RESET_FAB: "fab", RESET_BOTH: "both"}[which]
        scenario.label(f"{name} reset at minimum length from random traffic")
        scenario.disrupt()
        scenario.gaps(int(rng.integers(0, 40)))
        scenario.ready(int(rng.choice([READY_HIGH, READY_HALF, READY_QUARTER])))
        start = random_traffic(scenario, pool, 4 + index)
        last_length = len(scenario.beats) - start
        beat = start + int(rng.integers(0, last_length))
        scenario.reset(which, beat=beat, delay_ps=int(rng.integers(0, 30_000)))
        scenario.ready(READY_HIGH)
        scenario.gaps(0)
        good_traffic(scenario, checks[index], check_tags=(1, 2, 3))


def run_reset_sweep(scenario):
    rng = scenario.rng
    scene = scenes.natural_scene(rng, "sweep", count=2)
    scenario.label("record for the sweep")
    known = scenario.job(scene)
    scenario.wait_done()

    # Reset start over consecutive clk_fab and clk_core phases of a beat crossing
    # A reset exactly on the acceptance edge would race the port checks, so no delay is 0
    delays = sorted(set(list(range(137, 140_000, 2_900)) +
                        [20_000 * k + offset for k in range(6) for offset in (-150, 150)]))
    delays = [delay for delay in delays if delay > 0]
    for which in (RESET_FAB, RESET_CORE, RESET_BOTH):
        name = {RESET_CORE: "core", RESET_FAB: "fab", RESET_BOTH: "both"}[which]
        scenario.label(f"{name} reset sweep, {len(delays)} phases")
        for delay in delays:
            scenario.disrupt()
            scenario.readback(scenario.tag())
            scenario.raw(bad_packet(scenario, 0x30, 0, 1))
            start = len(scenario.beats)
            scenario.raw(bad_packet(scenario, 0x31, 0, 4))
            scenario.reset(which, beat=start, delay_ps=delay)
            scenario.readback(known if which == RESET_FAB else scenario.tag())
            scenario.raw(bad_packet(scenario, 0x32, 0, 2))
            scenario.wait_done(idle=8)
        if which != RESET_FAB:
            scenario.label("record again")
            known = scenario.job(scene)
            scenario.wait_done()


RUNS = {
    "workload": (run_workload, 11),
    "sequence": (run_sequence, 19),
    "content": (run_content, 12),
    "malformed": (run_malformed, 13),
    "readback": (run_readback, 20),
    "backpressure": (run_backpressure, 14),
    "reset_core": (run_reset_core, 15),
    "reset_fab": (run_reset_fab, 16),
    "reset_min": (run_reset_min, 17),
    "reset_sweep": (run_reset_sweep, 18),
}


def main():
    parser = argparse.ArgumentParser(description="Write the MCOR bench cases.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    arguments = parser.parse_args()
    for name in arguments.runs:
        function, seed = RUNS[name]
        scenario = Scenario(name, seed)
        function(scenario)
        scenario.finish()
        scenario.write(os.path.join(arguments.out, name))
        print(scenario.summary(), flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
