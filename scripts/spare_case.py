#!/usr/bin/env python3
"""Write a floorplan check case with one spare cluster moved into the pocket."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="JSON written by flow/floorplan_report.tcl")
    parser.add_argument("spares", help="JSON written by flow/spare_report.tcl")
    parser.add_argument("out", help="case file to write")
    parser.add_argument("--cluster", default="spare30", help="cluster to move")
    arguments = parser.parse_args()
    with open(arguments.floorplan) as handle:
        facts = json.load(handle)
    with open(arguments.spares) as handle:
        spares = json.load(handle)

    # Thin the logic cells to one site in each 20 um square
    kept = {}
    for x, y in spares["logic_cells"]:
        kept.setdefault((x // 20, y // 20), [x, y])
    spares["logic_cells"] = sorted(kept.values())

    # Move the cluster's cells by the offset that puts its first cell at the
    # pocket's centre
    pocket = spares["pocket"][0]
    cells = [cell for cell in spares["spares"] if cell["name"].startswith(arguments.cluster + "_")]
    if not cells:
        raise SystemExit(f"spare_case: no cluster {arguments.cluster}")
    first = cells[0]["bbox"][0]
    dx = (pocket[0] + pocket[2]) / 2 - first[0]
    dy = (pocket[1] + pocket[3]) / 2 - first[1]
    for cell in cells:
        box = cell["bbox"][0]
        cell["bbox"][0] = [round(box[0] + dx, 3), round(box[1] + dy, 3), round(box[2] + dx, 3), round(box[3] + dy, 3)]
    print(f"spare_case: {arguments.cluster} moved by {dx:.1f}, {dy:.1f} um into the pocket")

    case = {"expect": "spare places", "generator": "scripts/spare_case.py"}
    case.update(facts)
    case["spare_facts"] = spares
    with open(arguments.out, "w") as handle:
        json.dump(case, handle)
        handle.write("\n")


if __name__ == "__main__":
    main()
