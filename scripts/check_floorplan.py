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
    "mcor": {"utilization": 0.45, "max_die_area": None, "die_aspect": None, "pocket": False},
    "mcor_compact": {"utilization": 0.626, "max_die_area": 4500000.0, "die_aspect": (1.28, 1.32), "pocket": True},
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("facts", help="JSON written by flow/floorplan_report.tcl")
    parser.add_argument("--level", choices=sorted(LEVELS), default="mcor", help="level whose outline is planned")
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
    print(f"check_floorplan: {check.passes} passed, {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
