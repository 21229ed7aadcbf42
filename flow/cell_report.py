#!/usr/bin/env python3
"""Synthesized cells by unit."""

import json
import re
import sys
from collections import Counter, defaultdict

KIT = "sky130_fd_sc_hd__"
# Cells that the late kit update bans and that synthesis chooses
ADDERS = re.compile(r"^(fa|fah|fahcin|fahcon)_\d+$")
XOR3 = re.compile(r"^xor3_\d+$")
XNOR3 = re.compile(r"^xnor3_\d+$")
FLOPS = re.compile(r"^s?e?df")
RISK_SHARE = 0.10


def leaf_counts(modules, name, memo):
    if name in memo:
        return memo[name]
    total = Counter()
    for cell, count in modules[name]["num_cells_by_type"].items():
        key = "\\" + cell
        if key in modules:
            for leaf, number in leaf_counts(modules, key, memo).items():
                total[leaf] += number * count
        else:
            total[cell] += count
    memo[name] = total
    return total


def unit_of(module, top):
    # Slang names each elaborated module after its instance path, module$top.path
    path = module.split("$", 1)[1] if "$" in module else module
    if path.startswith(top + "."):
        path = path[len(top) + 1:]
    first = re.split(r"\.(?![^\[]*\])", path)[0]
    return re.sub(r"\[\d+\]", "", first)


def main():
    stat_path, top = sys.argv[1], sys.argv[2]
    out_path = sys.argv[3] if len(sys.argv) > 3 else None
    modules = json.load(open(stat_path))["modules"]
    top_key = "\\" + top
    memo = {}

    units = defaultdict(Counter)
    for cell, count in modules[top_key]["num_cells_by_type"].items():
        key = "\\" + cell
        if key in modules:
            for leaf, number in leaf_counts(modules, key, memo).items():
                units[unit_of(cell, top)][leaf] += number * count
        else:
            units["(top)"][cell] += count

    rows = []
    for unit, cells in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        kinds = Counter()
        for cell, count in cells.items():
            short = cell[len(KIT):] if cell.startswith(KIT) else cell
            kinds["cells"] += count
            kinds["flops"] += count if FLOPS.match(short) else 0
            kinds["fa"] += count if ADDERS.match(short) else 0
            kinds["xor3"] += count if XOR3.match(short) else 0
            kinds["xnor3"] += count if XNOR3.match(short) else 0
            kinds["macros"] += 0 if cell.startswith(KIT) else count
        rows.append((unit, kinds))

    total = Counter()
    for _, kinds in rows:
        total.update(kinds)

    lines = [f"{'unit':<24} {'cells':>8} {'flops':>7} {'fa':>6} {'xor3':>6} {'xnor3':>6} {'banned %':>9}"]
    for unit, kinds in rows + [("total", total)]:
        banned = kinds["fa"] + kinds["xor3"] + kinds["xnor3"]
        share = 100.0 * banned / kinds["cells"] if kinds["cells"] else 0.0
        lines.append(f"{unit:<24} {kinds['cells']:>8} {kinds['flops']:>7} {kinds['fa']:>6} "
                     f"{kinds['xor3']:>6} {kinds['xnor3']:>6} {share:>8.1f}%")
    banned = total["fa"] + total["xor3"] + total["xnor3"]
    share = banned / total["cells"] if total["cells"] else 0.0
    verdict = "RISK" if share > RISK_SHARE else "ok"
    lines.append(f"full adders, xor3 and xnor3: {banned} of {total['cells']} instances "
                 f"({100 * share:.1f}%, limit {100 * RISK_SHARE:.0f}%): {verdict}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out_path:
        with open(out_path, "w") as handle:
            handle.write(text)
        summary = {unit: dict(kinds) for unit, kinds in rows}
        summary["total"] = dict(total)
        with open(out_path.rsplit(".", 1)[0] + ".json", "w") as handle:
            json.dump(summary, handle, indent=1)


if __name__ == "__main__":
    main()
