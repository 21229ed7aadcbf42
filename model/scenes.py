# MCOR test scenes

from dataclasses import dataclass

import numpy as np

import mcor_model as model

SIZE = model.TILE_SIZE
SPAN = model.TEMPLATE_SIZE


@dataclass
class Scene:
    name: str
    template_sign: np.ndarray
    template_gray: np.ndarray
    tile_sign: np.ndarray
    tile_gray: np.ndarray
    coarse_threshold: int
    fine_threshold: int
    count: int
    origin_x: int
    origin_y: int

    def job(self, tag):
        sum_t, sum_t2 = model.template_sums(self.template_gray)
        return model.Job(tag, self.coarse_threshold, self.fine_threshold, self.count,
                         self.origin_x, self.origin_y, self.template_sign,
                         self.template_gray, sum_t, sum_t2)

    def outcome(self):
        return model.run_job(self.job(0), self.tile_sign, self.tile_gray)


class SceneError(Exception):
    pass


# Gray and sign planes

def smooth(rng, size, cells):
    grid = rng.random((cells + 1, cells + 1))
    position = np.arange(size) * cells / size
    index = np.floor(position).astype(int)
    fraction = position - index
    rows = grid[index] * (1 - fraction)[:, None] + grid[index + 1] * fraction[:, None]
    return rows[:, index] * (1 - fraction)[None, :] + rows[:, index + 1] * fraction[None, :]


def natural_gray(rng, size=SIZE):
    gray = 70 * smooth(rng, size, 4) + 50 * smooth(rng, size, 9) + 30 * smooth(rng, size, 20)
    gray += rng.normal(0, 10, (size, size))
    gray = (gray - gray.min()) / (gray.max() - gray.min()) * 225 + 15
    return np.clip(np.rint(gray), 0, 255).astype(np.uint8)


def sign_plane(gray):
    padded = np.pad(gray.astype(np.int64), 2, mode="edge")
    total = np.zeros(gray.shape, dtype=np.int64)
    for dy in range(5):
        for dx in range(5):
            total += padded[dy:dy + gray.shape[0], dx:dx + gray.shape[1]]
    return (gray.astype(np.int64) * 25 > total).astype(np.uint8)


def noisy(rng, gray, amplitude):
    values = gray.astype(np.int64) + rng.integers(-amplitude, amplitude + 1, gray.shape)
    return np.clip(values, 0, 255).astype(np.uint8)


def flipped(rng, bits, count):
    result = bits.copy().reshape(-1)
    if count > 0:
        chosen = rng.choice(result.size, size=count, replace=False)
        result[chosen] ^= 1
    return result.reshape(bits.shape)


def paste(plane, block, x, y):
    plane[y:y + block.shape[0], x:x + block.shape[1]] = block


def random_config(rng):
    return dict(fine_threshold=int(rng.integers(20000, 50000)),
                origin_x=int(rng.integers(0, 65536)),
                origin_y=int(rng.integers(0, 65536)))


def base_scene(rng, name, x, y, sign_flips=20, gray_noise=3, **config):
    """Template cut from a natural tile at (x, y)."""
    tile_gray = natural_gray(rng)
    tile_sign = sign_plane(tile_gray)
    template_gray = noisy(rng, tile_gray[y:y + SPAN, x:x + SPAN], gray_noise)
    template_sign = flipped(rng, tile_sign[y:y + SPAN, x:x + SPAN], sign_flips)
    settings = dict(coarse_threshold=650, count=8)
    settings.update(random_config(rng))
    settings.update(config)
    return Scene(name, template_sign, template_gray, tile_sign, tile_gray, **settings)


def winner_at(outcome, x, y):
    return outcome.winner is not None and (outcome.winner.x, outcome.winner.y) == (x, y)


def survivor_positions(outcome):
    return [(x, y) for _, y, x in outcome.survivors]


# Decoy peaks

def grid_positions(rng, count):
    """Offsets near a 3x3 grid, so that no window is mostly overwritten."""
    points = [(gx, gy) for gy in (1, 23, 45) for gx in (1, 23, 45)]
    chosen = rng.permutation(len(points))[:count]
    positions = []
    for index in chosen:
        gx, gy = points[index]
        positions.append((gx + int(rng.integers(-1, 3)), gy + int(rng.integers(-1, 3))))
    return positions


def decoy_scene(rng, name, rank, peaks=8, count=8, attempts=200, **config):
    """True match at survivor index rank among exactly peaks sign peaks.

    The sign and gray planes are independent, so the decoys are sign pastes
    over gray that does not match the template. The pastes overlap, so each
    score is then set by flipping tile signs that lie in its own window only.
    """
    for _ in range(attempts):
        scene = base_scene(rng, name, 0, 0, **config)
        scene.count = count
        positions = grid_positions(rng, peaks)
        true_x, true_y = positions[0]
        scene.template_gray = noisy(rng, scene.tile_gray[true_y:true_y + SPAN, true_x:true_x + SPAN], 3)
        scene.template_sign = scene.tile_sign[true_y:true_y + SPAN, true_x:true_x + SPAN].copy()
        for index in list(rng.permutation(np.arange(1, peaks))) + [0]:
            x, y = positions[index]
            paste(scene.tile_sign, scene.template_sign, x, y)
        if set_scores(rng, scene, positions, rank):
            outcome = scene.outcome()
            places = survivor_positions(outcome)
            if len(outcome.peaks) == peaks and len(places) == min(count, peaks) \
                    and rank < len(places) and places[rank] == (true_x, true_y) \
                    and winner_at(outcome, true_x, true_y):
                return scene
    raise SceneError(f"{name}: no layout with the true match at survivor {rank}")


def set_scores(rng, scene, positions, rank, top=1010, step=7, floor=690):
    """Lower each pasted window to a target score, the true one to rank."""
    cover = np.zeros((SIZE, SIZE), dtype=np.int64)
    for x, y in positions:
        cover[y:y + SPAN, x:x + SPAN] += 1
    scores = model.coarse_scores(scene.template_sign, scene.tile_sign)
    others = sorted(positions[1:], key=lambda p: -scores[p[1]][p[0]])
    targets = []
    previous = top + step
    for x, y in others:
        previous = min(int(scores[y][x]), previous - step)
        targets.append(previous)
    if rank < len(others):
        upper = targets[rank - 1] if rank > 0 else top + step
        true_target = (upper + targets[rank]) // 2
        if upper - targets[rank] < 4:
            return False
    else:
        true_target = targets[-1] - step
    ranking = others[:rank] + [positions[0]] + others[rank:]
    targets = targets[:rank] + [true_target] + targets[rank:]
    if min(targets) < floor:
        return False
    for (x, y), target in zip(ranking, targets):
        window = scene.tile_sign[y:y + SPAN, x:x + SPAN]
        agree = (window == scene.template_sign) & (cover[y:y + SPAN, x:x + SPAN] == 1)
        excess = int(scores[y][x]) - target
        candidates = np.argwhere(agree)
        if excess < 0 or excess > len(candidates):
            return False
        for row, column in candidates[rng.permutation(len(candidates))[:excess]]:
            window[row][column] ^= 1
    return True


# Special content

def flat_template_scene(rng):
    scene = base_scene(rng, "flat template", 12, 30)
    scene.template_gray = np.full((SPAN, SPAN), 117, dtype=np.uint8)
    outcome = scene.outcome()
    assert outcome.status == model.STATUS_NO_FIT
    return scene


def flat_region_scene(rng, all_flat):
    """Stronger sign peaks over a flat gray area."""
    for _ in range(200):
        scene = base_scene(rng, "flat region", 40, 8, sign_flips=120, coarse_threshold=700, count=3)
        flat_x, flat_y = 2, 40
        scene.tile_gray[flat_y - 1:flat_y + SPAN + 2, flat_x - 1:flat_x + SPAN + 2] = 90
        if all_flat:
            scene.template_sign = flipped(rng, scene.template_sign, 0)
            scene.tile_sign[8:8 + SPAN, 40:40 + SPAN] = sign_plane(natural_gray(rng))[:SPAN, :SPAN]
            scene.count = 1
        paste(scene.tile_sign, flipped(rng, scene.template_sign, 5), flat_x + 1, flat_y + 1)
        outcome = scene.outcome()
        if all_flat:
            if outcome.status == model.STATUS_NO_FIT and len(outcome.survivors) == 1:
                scene.name = "flat region only"
                return scene
        elif survivor_positions(outcome)[0] == (flat_x + 1, flat_y + 1) and winner_at(outcome, 40, 8):
            return scene
    raise SceneError("flat region")


def inverted_scene(rng):
    for _ in range(200):
        scene = base_scene(rng, "inverted template", 20, 17, count=4, coarse_threshold=0,
                           fine_threshold=3000)
        scene.template_gray = (255 - scene.template_gray).astype(np.uint8)
        outcome = scene.outcome()
        places = survivor_positions(outcome)
        true_offsets = [o for o in outcome.offsets if (o.x, o.y) == (20, 17)]
        if places and places[0] == (20, 17) and true_offsets[0].num < 0 and outcome.winner is not None:
            return scene
    raise SceneError("inverted template")


def threshold_scene(rng, fine_threshold, exact):
    scene = base_scene(rng, f"fine threshold {fine_threshold}", 33, 5, gray_noise=0 if exact else 40,
                       fine_threshold=fine_threshold, count=1)
    outcome = scene.outcome()
    if exact or fine_threshold == 0:
        assert outcome.status == model.STATUS_MATCH, outcome.status
    else:
        assert outcome.status == model.STATUS_WEAK, outcome.status
    return scene


def few_peaks_scene(rng):
    for _ in range(100):
        scene = decoy_scene(rng, "fewer peaks than count", 1, peaks=3, count=8, coarse_threshold=700)
        outcome = scene.outcome()
        if len(outcome.survivors) == 3:
            return scene
    raise SceneError("few peaks")


def edge_scene(rng, true_x, true_y, sign_x, sign_y):
    """True match at a grid corner or just past the last coarse offset."""
    for _ in range(200):
        scene = base_scene(rng, f"edge offset {true_x},{true_y}", true_x, true_y,
                           coarse_threshold=800, count=2)
        block = flipped(rng, scene.template_sign, 10)
        paste(scene.tile_sign, block, sign_x, sign_y)
        outcome = scene.outcome()
        if (sign_x, sign_y) in survivor_positions(outcome) and winner_at(outcome, true_x, true_y):
            return scene
    raise SceneError("edge")


def coarse_tie_scene(rng):
    """Two exact sign pastes of score 1024, the gray match at the later one."""
    for _ in range(200):
        scene = base_scene(rng, "coarse tie", 36, 30, sign_flips=0, coarse_threshold=900, count=2)
        paste(scene.tile_sign, scene.template_sign, 3, 6)
        paste(scene.tile_sign, scene.template_sign, 36, 30)
        outcome = scene.outcome()
        if survivor_positions(outcome) == [(3, 6), (36, 30)] and winner_at(outcome, 36, 30) \
                and outcome.survivors[0][0] == outcome.survivors[1][0] == 1024:
            return scene
    raise SceneError("coarse tie")


def fine_tie_scene(rng):
    """The same gray patch under two survivors: the first evaluated keeps the win."""
    for _ in range(200):
        scene = base_scene(rng, "fine tie", 40, 35, sign_flips=0, coarse_threshold=800, count=2,
                           gray_noise=0)
        patch = scene.tile_gray[35:35 + SPAN, 40:40 + SPAN].copy()
        paste(scene.tile_gray, patch, 5, 2)
        paste(scene.tile_sign, flipped(rng, scene.template_sign, 40), 5, 2)
        outcome = scene.outcome()
        if survivor_positions(outcome) == [(40, 35), (5, 2)] and winner_at(outcome, 40, 35):
            same = [o for o in outcome.offsets if (o.x, o.y) in ((40, 35), (5, 2))]
            if same[0].num == same[1].num and same[0].var_m == same[1].var_m:
                return scene
    raise SceneError("fine tie")


def coarse_threshold_scene(rng, threshold, exact):
    scene = base_scene(rng, f"coarse threshold {threshold}", 25, 25, sign_flips=0 if exact else 3,
                       coarse_threshold=threshold, count=8)
    outcome = scene.outcome()
    if threshold == 1024:
        assert len(outcome.survivors) == (1 if exact else 0)
    else:
        assert len(outcome.survivors) == 8
    return scene


def local_maximum_scene(rng):
    """A row of offsets that only the row below suppresses, then a weaker real peak.

    The template sign is a checkerboard, so every offset of a checkerboard
    region with ox + oy even scores 1024 less the flipped tile bits in its
    window. Flips in tile row 10 lower offset row 10 only, and flips in tile
    row 42 lower offset row 11 only, which sets row 10 (x = 0, 2, .., 14) one
    below row 11 (x = 1, 5, 9, 13) and the isolated peak (30, 10) one below
    row 10.
    """
    rows, columns = np.indices((SPAN, SPAN))
    template_sign = ((rows + columns) & 1).astype(np.uint8)
    tile_gray = natural_gray(rng)
    tile_sign = rng.integers(0, 2, (SIZE, SIZE)).astype(np.uint8)
    y_index, x_index = np.indices((SIZE, SIZE))
    checker = ((y_index + x_index) & 1).astype(np.uint8)
    tile_sign[9:44, 0:64] = checker[9:44, 0:64]

    row10 = [1, 3, 5, 7, 9, 11, 28, 33, 35, 37, 39, 41, 43, 46, 47, 48, 49, 62, 63]
    row42 = [3, 4, 7, 8, 11, 12, 33, 34, 37, 38, 41, 42, 45, 46, 47, 48] + list(range(49, 64))
    spread = list(range(0, 64, 5))
    for row, columns_flipped in ((10, row10), (42, row42), (9, spread), (43, spread)):
        for x in columns_flipped:
            tile_sign[row][x] ^= 1

    template_gray = noisy(rng, tile_gray[10:10 + SPAN, 30:30 + SPAN], 3)
    scene = Scene("local maximum", template_sign, template_gray, tile_sign, tile_gray,
                  coarse_threshold=900, fine_threshold=30000, count=8, origin_x=65520, origin_y=7)
    outcome = scene.outcome()
    scores = outcome.scores
    places = survivor_positions(outcome)
    peaks = {(x, y) for _, y, x in outcome.peaks}
    isolated = scores[10][30]
    assert all((x, 11) in peaks for x in (1, 5, 9, 13)), places
    assert (30, 10) in places, places
    assert all(scores[10][x] > isolated and (x, 10) not in peaks for x in range(0, 16, 2))
    assert winner_at(outcome, 30, 10)
    return scene


def natural_scene(rng, name, **config):
    for _ in range(100):
        x = int(rng.integers(0, 48))
        y = int(rng.integers(0, 48))
        scene = base_scene(rng, name, x, y, **config)
        outcome = scene.outcome()
        if winner_at(outcome, x, y):
            return scene
    raise SceneError(name)


def plateau_scene(rng, vertical):
    """Two neighbouring offsets that both score 1024; the earlier one is the peak.

    A template whose rows (or columns) are constant matches a tile region one
    column (or row) wider than itself at two neighbouring offsets.
    """
    x, y = (14, 20) if vertical else (20, 14)
    scene = base_scene(rng, "vertical tie" if vertical else "horizontal tie", x, y + 1 if vertical else y,
                       coarse_threshold=900, count=3)
    values = rng.integers(0, 2, SPAN).astype(np.uint8)
    if vertical:
        scene.template_sign = np.tile(values, (SPAN, 1))
        scene.tile_sign[y:y + SPAN + 1, x:x + SPAN] = np.tile(values, (SPAN + 1, 1))
        second = (x, y + 1)
    else:
        scene.template_sign = np.tile(values[:, None], (1, SPAN))
        scene.tile_sign[y:y + SPAN, x:x + SPAN + 1] = np.tile(values[:, None], (1, SPAN + 1))
        second = (x + 1, y)
    outcome = scene.outcome()
    places = survivor_positions(outcome)
    assert outcome.scores[y][x] == outcome.scores[second[1]][second[0]] == 1024
    assert places[0] == (x, y) and second not in places, places
    return scene


def threshold_edge_scene(rng, fine_threshold):
    """A winner whose squared NCC is exactly 1/4, against a threshold of 16384 or one more.

    Template and window are 100 + 50 u and 100 + 50 v with balanced u and v in
    -1 and +1 that agree on 768 pixels, so num^2 * 65536 = 16384 * varT * varM.
    """
    x, y = 9, 27
    scene = base_scene(rng, f"fine threshold {fine_threshold} at NCC 1/2", x, y,
                       fine_threshold=fine_threshold, count=1)
    signs = np.array([1] * 512 + [-1] * 512)
    template = rng.permutation(signs)
    plus = np.flatnonzero(template > 0)
    minus = np.flatnonzero(template < 0)
    window = template.copy()
    window[rng.choice(plus, 128, replace=False)] = -1
    window[rng.choice(minus, 128, replace=False)] = 1
    scene.template_gray = (100 + 50 * template).reshape(SPAN, SPAN).astype(np.uint8)
    scene.tile_gray[y:y + SPAN, x:x + SPAN] = (100 + 50 * window).reshape(SPAN, SPAN).astype(np.uint8)
    outcome = scene.outcome()
    winner = outcome.winner
    sum_t, sum_t2 = model.template_sums(scene.template_gray)
    var_t = 1024 * sum_t2 - sum_t * sum_t
    assert winner_at(outcome, x, y)
    assert winner.num * winner.num * 65536 == 16384 * var_t * winner.var_m
    expected = model.STATUS_MATCH if fine_threshold <= 16384 else model.STATUS_WEAK
    assert outcome.status == expected, outcome.status
    return scene
