#!/usr/bin/env python3
# MCOR model self-check

import sys

import numpy as np

import mcor_model as model
import scenes


def check(condition, text):
    if not condition:
        raise AssertionError(text)


def check_packets(rng):
    sign = rng.integers(0, 2, (80, 80)).astype(np.uint8)
    gray = rng.integers(0, 256, (80, 80)).astype(np.uint8)
    beats = model.tile_packet(9, sign, gray, junk=123456789)
    check(len(beats) == 961, "TILE length")
    decoded_sign, decoded_gray = model.decode_tile(beats)
    check((decoded_sign == sign).all() and (decoded_gray == gray).all(), "TILE round trip")
    template_sign = sign[:32, :32]
    template_gray = gray[:32, :32]
    beats = model.template_packet(3, template_sign, template_gray, junk=987654321)
    check(len(beats) == 145, "TEMPLATE length")
    decoded_sign, decoded_gray = model.decode_template(beats)
    check((decoded_sign == template_sign).all() and (decoded_gray == template_gray).all(), "TEMPLATE round trip")
    print("packets: encode and decode agree", flush=True)


def check_coarse(rng):
    scene = scenes.natural_scene(rng, "coarse check")
    scores = model.coarse_scores(scene.template_sign, scene.tile_sign)
    for _ in range(40):
        ox = int(rng.integers(0, 48))
        oy = int(rng.integers(0, 48))
        count = 0
        for r in range(32):
            for c in range(32):
                count += int(scene.template_sign[r][c] == scene.tile_sign[oy + r][ox + c])
        check(scores[oy][ox] == count, f"coarse score at {ox},{oy}")
    print("coarse: 40 sampled offsets agree with direct counting", flush=True)


def check_peaks(rng):
    for trial in range(6):
        scores = rng.integers(0, 12, (48, 48)) * 80
        peaks = model.find_peaks(scores, 160 * (trial % 3))
        places = {(x, y) for _, y, x in peaks}
        for _, y, x in peaks:
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if (dx or dy) and (x + dx, y + dy) in places:
                        raise AssertionError("two neighbouring peaks")
        for first, second in zip(peaks, peaks[1:]):
            check(first[0] > second[0] or (first[0] == second[0] and first[1:] < second[1:]), "peak order")
        for y in range(48):
            for x in range(48):
                if (x, y) in places or scores[y][x] < 160 * (trial % 3):
                    continue
                beaten = False
                for dy in (-1, 0, 1):
                    for dx in (-1, 0, 1):
                        nx, ny = x + dx, y + dy
                        if (dx or dy) and 0 <= nx < 48 and 0 <= ny < 48:
                            beaten |= model.beats_offset(scores, (nx, ny), (x, y))
                check(beaten, f"offset {x},{y} is neither a peak nor beaten")
    print("peaks: local maxima, ordering and coverage hold on 6 random score maps", flush=True)


def check_winner(rng):
    for trial in range(8):
        scene = scenes.natural_scene(rng, "winner check", count=8, coarse_threshold=0)
        outcome = scene.outcome()
        sum_t, sum_t2 = model.template_sums(scene.template_gray)
        var_t = 1024 * sum_t2 - sum_t * sum_t
        best = None
        for entry in outcome.offsets:
            if not entry.eligible:
                continue
            ncc = entry.num / np.sqrt(float(var_t) * float(entry.var_m))
            if best is None or ncc > best[0] + 1e-12:
                best = (ncc, entry)
        check(best is not None and outcome.winner is best[1], "winner is the first offset of highest NCC")
        passes = best[0] * best[0] * 65536 >= scene.fine_threshold - 1e-6
        check(passes == (outcome.status == model.STATUS_MATCH), "fine threshold")
    print("winner: cross-multiplication agrees with floating-point NCC on 8 tiles", flush=True)


def check_stream(rng):
    scene = scenes.natural_scene(rng, "stream check", count=2)
    stream = []
    packets = [
        model.tile_packet(1, scene.tile_sign, scene.tile_gray),
        model.config_packet(2, scene.coarse_threshold, scene.fine_threshold, scene.count,
                            scene.origin_x, scene.origin_y),
        model.template_packet(3, scene.template_sign, scene.template_gray),
        model.tile_packet(4, scene.tile_sign, scene.tile_gray),
        model.readback_packet(4),
        model.template_packet(5, scene.template_sign, scene.template_gray)[:40],
        model.tile_packet(6, scene.tile_sign, scene.tile_gray),
        model.readback_packet(7),
    ]
    for beats in packets:
        stream.extend((data, index == len(beats) - 1) for index, data in enumerate(beats))
    results = model.expected_results(stream)
    summary = [(result.kind, result.words[0] >> 24 & 0xF, result.tag) for result in results]
    check(summary == [(model.KIND_ERROR, model.ERROR_SETUP, 1), (model.KIND_MATCH, model.STATUS_MATCH, 4),
                      (model.KIND_READBACK, model.FOUND, 4), (model.KIND_ERROR, model.ERROR_LENGTH, 5),
                      (model.KIND_ERROR, model.ERROR_SETUP, 6), (model.KIND_READBACK, model.NOT_FOUND, 7)],
          f"stream results {summary}")
    check(results[2].words[1:] == results[1].record[1:17], "READBACK returns the record")
    check(results[3].words[1] == (0x02 | (39 << 16)), "ERROR word 1")
    print("stream: errors, job, readback and a failed TEMPLATE give the expected packets", flush=True)


def main():
    rng = np.random.default_rng(1)
    check_packets(rng)
    check_coarse(rng)
    check_peaks(rng)
    check_winner(rng)
    check_stream(rng)
    print("model check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
