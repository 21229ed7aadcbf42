#!/usr/bin/env python3
"""MCOR floorplan and scan check."""

import argparse
import fnmatch
import itertools
import json
import sys

UTILIZATION_TOLERANCE = 0.015
ASPECT_RATIO = 1.3
ASPECT_TOLERANCE = 0.01

# Outline by level. The released block's starting utilization is fixed, and
# the compact derivative's follows from its die area limit.
LEVELS = {
    "mcor": {"utilization": 0.45, "max_die_area": None, "die_aspect": None, "pocket": False, "spare_clusters": 0},
    "mcor_compact": {"utilization": 0.626, "max_die_area": 4500000.0, "die_aspect": (1.28, 1.32), "pocket": True,
                     "spare_clusters": 43},
}
MACRO_SPACING = 60.0
EDGE_SPACING = 60.0
MACROS = 10
GRID = 0.005
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met4", "met5"}
SUPPLY_PIN_LAYER = "met5"
SUPPLY_PIN_SIDES = {"west", "east"}
CHAINS = 8

# Spare clusters: reach from any logic cell, and distance to the control
# logic that each group of clusters stands beside
SPARE_REACH = 250.0
SPARE_TARGET_DISTANCE = 100.0

# Pin sides by port prefix
PIN_SIDES = [
    ("s_axis_*", "west"), ("clk_fab", "west"), ("rst_fab_n", "west"),
    ("m_res_*", "south"), ("clk_core", "south"), ("rst_core_n", "south"), ("scan_*", "south"),
]

# Macro orientation by wrapper name: sign and lower fine row mirrored
ORIENTATIONS = [
    ("*sign*", "MX"), ("*template0*", "R0"), ("*template1*", "MX"),
    ("*gray0*", "R0"), ("*gray1*", "R0"), ("*gray2*", "MX"), ("*gray3*", "MX"),
    ("*record*", "R0"),
]


class Check:
    def __init__(self, verbose):
        self.failures = 0
        self.passes = 0
        self.verbose = verbose

    def expect(self, name, condition, detail):
        if condition:
            self.passes += 1
            if self.verbose:
                print(f"ok   {name}: {detail}")
        else:
            self.failures += 1
            print(f"FAIL {name}: {detail}")


def gap(a, b):
    """Clear distance between two boxes, 0 when they touch or overlap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    if dx > 0 and dy > 0:
        return (dx * dx + dy * dy) ** 0.5
    return max(dx, dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


def layers_of(text):
    """met1-met4 as a set of layer names."""
    low, high = text.split("-")
    return {f"met{n}" for n in range(int(low[3:]), int(high[3:]) + 1)}


def check_outline(check, facts, level):
    settings = facts["settings"]
    planned = level["utilization"]
    check.expect("utilization setting", abs(settings["utilization"] - planned) < 1e-9,
                 f"{settings['utilization']:.3f} against {planned}")
    check.expect("aspect setting", abs(settings["aspect_ratio"] - ASPECT_RATIO) < 1e-9,
                 f"{settings['aspect_ratio']} against {ASPECT_RATIO}")

    core = facts["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height
    check.expect("aspect ratio", abs(ratio - ASPECT_RATIO) <= ASPECT_TOLERANCE * ASPECT_RATIO,
                 f"core {width:.1f} x {height:.1f} um, {ratio:.3f}")

    area = facts["area"]
    used = (area["cells"] + area["taps"] + area["macros"]) / area["core"]
    check.expect("utilization", abs(used - planned) <= UTILIZATION_TOLERANCE,
                 f"{100 * used:.1f}% of {area['core'] / 1e6:.3f} mm2 "
                 f"(cells {area['cells']:.0f}, taps {area['taps']:.0f}, macros {area['macros']:.0f} um2)")

    die = facts["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    if level["max_die_area"] is not None:
        check.expect("die area", die_width * die_height <= level["max_die_area"],
                     f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height:.0f} um2 "
                     f"against {level['max_die_area']:.0f}")
    if level["die_aspect"] is not None:
        low, high = level["die_aspect"]
        check.expect("die aspect", low <= die_width / die_height <= high,
                     f"{die_width / die_height:.4f}, {low} to {high}")


def check_keepouts(check, facts, level):
    """No flop in a placement blockage, and the pocket east of the sign row blocked."""
    blockages = facts["blockages"]
    for blockage in blockages:
        check.expect(f"keep-out {blockage['bbox']}", blockage["flops"] == 0,
                     f"{blockage['flops']} flops inside")
    if not level["pocket"]:
        return
    core = facts["core"]
    signs = [macro["bbox"] for macro in facts["macros"] if fnmatch.fnmatch(macro["name"], "*sign*")]
    if not signs:
        check.expect("pocket keep-out", False, "no sign macro")
        return
    east = max(box[2] for box in signs)
    bottom = min(box[1] for box in signs)
    pocket = [east, bottom, core[2], core[3]]
    covered = any(b["bbox"][0] <= pocket[0] + 1e-3 and b["bbox"][1] <= pocket[1] + 1e-3
                  and b["bbox"][2] >= pocket[2] - 1e-3 and b["bbox"][3] >= pocket[3] - 1e-3 for b in blockages)
    check.expect("pocket keep-out", covered, f"blockage over {[round(v, 2) for v in pocket]}")


def check_macros(check, facts):
    core = facts["core"]
    macros = facts["macros"]
    check.expect("macro count", len(macros) == MACROS, f"{len(macros)} macros")

    for macro in macros:
        name, box = macro["name"], macro["bbox"]
        check.expect(f"macro {name} fixed", macro["status"] in ("FIRM", "LOCKED", "COVER"),
                     f"status {macro['status']}")
        check.expect(f"macro {name} grid", all(on_grid(v) for v in box), f"{box}")
        inside = box[0] >= core[0] and box[1] >= core[1] and box[2] <= core[2] and box[3] <= core[3]
        check.expect(f"macro {name} inside", inside, f"{box} in core {core}")
        check.expect(f"macro {name} supply", macro["supply_connected"], "vccd1 and vssd1 connected")

        edges = {"west": box[0] - core[0], "east": core[2] - box[2],
                 "south": box[1] - core[1], "north": core[3] - box[3]}
        for side in macro["pin_sides"]:
            check.expect(f"macro {name} {side} edge", edges[side] >= EDGE_SPACING - 1e-6,
                         f"{edges[side]:.2f} um from the core edge, pins on that side")

        wanted = next((orient for pattern, orient in ORIENTATIONS if fnmatch.fnmatch(name, pattern)), None)
        check.expect(f"macro {name} orientation", wanted is not None and macro["orient"] == wanted,
                     f"{macro['orient']}, planned {wanted}")

    for first, second in itertools.combinations(macros, 2):
        distance = gap(first["bbox"], second["bbox"])
        legal = not overlaps(first["bbox"], second["bbox"]) and distance >= MACRO_SPACING - 1e-6
        check.expect(f"macro spacing {first['name']} {second['name']}", legal, f"{distance:.2f} um apart")


def check_pins(check, facts):
    settings = facts["settings"]
    for pattern, side in PIN_SIDES:
        listed = settings["pins_west"] if side == "west" else settings["pins_south"]
        check.expect(f"pin setting {pattern}", pattern in listed, f"{side} in the flow settings")

    signal = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal:
        wanted = next((s for pattern, s in PIN_SIDES if fnmatch.fnmatch(pin["name"], pattern)), None)
        if wanted is None:
            check.expect(f"pin {pin['name']} side", False, "no planned side")
            continue
        if pin["side"] != wanted or pin["layer"] not in SIGNAL_LAYERS:
            check.expect(f"pin {pin['name']}", False, f"{pin['side']} on {pin['layer']}, planned {wanted}")
    check.expect("signal pins", all(
        pin["layer"] in SIGNAL_LAYERS and pin["side"] == next(
            (s for pattern, s in PIN_SIDES if fnmatch.fnmatch(pin["name"], pattern)), None)
        for pin in signal), f"{len(signal)} pins on their planned edges, met1 to met4")

    for use in ("POWER", "GROUND"):
        supply = [pin for pin in facts["pins"] if pin["use"] == use]
        sides = {pin["side"] for pin in supply}
        layers = {pin["layer"] for pin in supply}
        check.expect(f"{use.lower()} pins", supply and sides == SUPPLY_PIN_SIDES and layers == {SUPPLY_PIN_LAYER},
                     f"{len(supply)} pins on {sorted(layers)}, sides {sorted(sides)}")


def check_layers(check, facts):
    settings = facts["settings"]
    signal = layers_of(settings["signal_layers"])
    clock = layers_of(settings["clock_layers"])
    check.expect("signal layers", signal == SIGNAL_LAYERS, f"{settings['signal_layers']}")
    check.expect("clock layers", clock <= SIGNAL_LAYERS, f"{settings['clock_layers']}")
    supply = set(facts["supply_layers"])
    check.expect("grid layers", SUPPLY_LAYERS <= supply <= SUPPLY_LAYERS | {"met1"},
                 f"supply wiring on {sorted(supply)}")


def check_scan(check, facts):
    scan = facts["scan"]
    check.expect("scan replacement", scan["plain_flops"] == 0 and scan["scan_flops"] > 0,
                 f"{scan['scan_flops']} scan flops, {scan['plain_flops']} plain flops")
    chains = scan["chains"]
    if not chains:
        print("note scan chains: not stitched yet")
        return
    check.expect("scan chains", len(chains) == CHAINS, f"{len(chains)} chains")
    for chain in chains:
        wanted = ["clk_fab"] if chain["input"] == "scan_in[0]" else ["clk_core"]
        check.expect(f"scan chain {chain['input']}", chain["clocks"] == wanted,
                     f"{chain['length']} flops on {chain['clocks']}")


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check_spares(check, spares, level, used=()):
    """Spare clusters: count, contents, ties, places and reach. Spare cells
    that an ECO took into the function are exempt from the tie rule."""
    wanted = level["spare_clusters"]
    if spares is None:
        check.expect("spare report", wanted == 0, "no spare report" + (" for a level with spares" if wanted else ""))
        return
    check.expect("spare reach setting", spares["settings"]["reach"] <= SPARE_REACH,
                 f"{spares['settings']['reach']} um against {SPARE_REACH}")

    # Clusters by name prefix, each with the cluster's cells
    clusters = {}
    for cell in spares["spares"]:
        clusters.setdefault(cell["name"].split("_")[0], []).append(cell)
    check.expect("spare clusters", len(clusters) == wanted, f"{len(clusters)} clusters, planned {wanted}")
    table = spares["settings"]["cluster"]
    incomplete = []
    for name, cells in sorted(clusters.items()):
        counts = {}
        for cell in cells:
            counts[cell["master"]] = counts.get(cell["master"], 0) + 1
        if counts != table:
            incomplete.append(name)
    check.expect("spare cluster contents", not incomplete,
                 f"{len(clusters) - len(incomplete)} of {len(clusters)} clusters hold the planned cells"
                 + (f", not {incomplete[:5]}" if incomplete else ""))

    # Ties: every input on its cluster's tie nets, every output open. A flop
    # on a clock or scan net would show here as a foreign net.
    loose = []
    for name, cells in sorted(clusters.items()):
        ties = {f"{name}_low", f"{name}_high"}
        for cell in cells:
            if cell["name"] in used:
                continue
            for pin, direction, net in cell["pins"]:
                tied = net in ties if direction == "input" else (net == "" or net in ties and "conb" in cell["master"])
                if not tied:
                    loose.append(f"{cell['name']}/{pin} on '{net}'")
    check.expect("spare ties", not loose, f"{len(loose)} pins off their cluster's ties" +
                 (f": {loose[:4]}" if loose else ", inputs tied and outputs open"))
    wrong_flag = [cell["name"] for cell in spares["spares"]
                  if cell["dont_touch"] != ("sdf" not in cell["master"])]
    check.expect("spare dont_touch", not wrong_flag,
                 f"gates dont_touch and flops free" + (f", not {wrong_flag[:4]}" if wrong_flag else ""))

    # Places: no spare cell over a keep-out, the pocket or a pin strip
    blocked = []
    for cell in spares["spares"]:
        box = cell["bbox"][0]
        for kind in ("keepouts", "pocket", "strips"):
            if any(overlaps(box, other) for other in spares[kind]):
                blocked.append(f"{cell['name']} in {kind}")
    check.expect("spare places", not blocked, f"{len(blocked)} spare cells over keep-outs, the pocket or pin strips" +
                 (f": {blocked[:4]}" if blocked else ""))
    check.expect("pocket box", len(spares["pocket"]) == 1, f"{len(spares['pocket'])} pocket blockages found")

    # Reach: Manhattan distance from each logic cell to the nearest cluster
    # centre, within the logic areas and outside the pin strips. Cells in the
    # strips and outside the areas are reported, not judged.
    centres = []
    for name, cells in sorted(clusters.items()):
        xs = [(c["bbox"][0][0] + c["bbox"][0][2]) / 2 for c in cells]
        ys = [(c["bbox"][0][1] + c["bbox"][0][3]) / 2 for c in cells]
        centres.append((name, sum(xs) / len(xs), sum(ys) / len(ys)))
    if not centres:
        return
    worst = {"logic": (0.0, None), "strips": (0.0, None), "elsewhere": (0.0, None)}
    judged = 0
    for point in spares["logic_cells"]:
        nearest = min(abs(point[0] - x) + abs(point[1] - y) for _, x, y in centres)
        if any(inside(point, box) for box in spares["strips"]):
            kind = "strips"
        elif any(inside(point, area[0]) for area in spares["areas"].values()) and \
                not any(inside(point, box) for box in spares["keepouts"]):
            kind = "logic"
            judged += 1
        else:
            kind = "elsewhere"
        if nearest > worst[kind][0]:
            worst[kind] = (nearest, point)
    distance, point = worst["logic"]
    check.expect("spare reach", judged > 0 and distance <= SPARE_REACH,
                 f"{judged} logic cell sites, farthest {distance:.0f} um from a cluster at {point}")
    for kind in ("strips", "elsewhere"):
        distance, point = worst[kind]
        print(f"note spare reach in {kind}: farthest {distance:.0f} um from a cluster at {point} (not judged)")

    # Beside the control logic
    for target in spares["targets"]:
        if target["centre"] is None:
            check.expect(f"spares beside {target['group']}", False, "no control register found")
            continue
        cx, cy = target["centre"]
        near = [name for name, x, y in centres if abs(x - cx) + abs(y - cy) <= SPARE_TARGET_DISTANCE]
        check.expect(f"spares beside {target['group']}", len(near) >= target["clusters"],
                     f"{len(near)} clusters within {SPARE_TARGET_DISTANCE:.0f} um of {target['registers']} "
                     f"control registers, at least {target['clusters']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="JSON written by flow/floorplan_report.tcl")
    parser.add_argument("--level", choices=sorted(LEVELS), default="mcor", help="level whose outline is planned")
    parser.add_argument("--spares", help="JSON written by flow/spare_report.tcl")
    parser.add_argument("--eco-report", help="report of a metal-only ECO, whose 'cell' lines name the spare cells it used")
    parser.add_argument("-v", "--verbose", action="store_true", help="print passed checks too")
    arguments = parser.parse_args()
    with open(arguments.facts) as handle:
        facts = json.load(handle)

    check = Check(arguments.verbose)
    check.expect("level", facts.get("level") == arguments.level,
                 f"report of {facts.get('level')}, checked as {arguments.level}")
    level = LEVELS[arguments.level]
    for part in (check_outline, check_keepouts, check_macros, check_pins, check_layers, check_scan):
        before = check.passes + check.failures
        if part in (check_outline, check_keepouts):
            part(check, facts, level)
        else:
            part(check, facts)
        print(f"check_floorplan: {part.__name__[6:]}, {check.passes + check.failures - before} checks")
    spares = facts.get("spare_facts")
    if arguments.spares:
        with open(arguments.spares) as handle:
            spares = json.load(handle)
    used = set()
    if arguments.eco_report:
        with open(arguments.eco_report) as handle:
            used = {line.split()[1] for line in handle if line.startswith("cell ")}
        check.expect("ECO spare cells", len(used) > 0, f"{len(used)} spare cells used by the ECO, exempt from the tie rule")
    before = check.passes + check.failures
    check_spares(check, spares, level, used)
    print(f"check_floorplan: spares, {check.passes + check.failures - before} checks")
    print(f"check_floorplan: {check.passes} passed, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
