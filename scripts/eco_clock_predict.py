#!/usr/bin/env python3
"""Clock shift of the metal-only ECO, predicted before the edit and measured after it."""

import argparse
import json
import statistics
import sys
from pathlib import Path

CORNERS = {"slow": "ss_100C_1v60", "typical": "tt_025C_1v80", "fast": "ff_n40C_1v95"}
CLOCK = "clk_core"


def fail(message):
    print(f"eco_clock_predict: FAIL {message}")
    sys.exit(1)


def read_dump(path):
    """Clock sinks of a dump: pin to (late arrival, slew)."""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    sinks = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "sink" and len(fields) == 7 and fields[1] == CLOCK:
            sinks[fields[3]] = (float(fields[4]), float(fields[6]))
    if not sinks:
        fail(f"{path} lists no {CLOCK} sink")
    return sinks


def summary(sinks):
    late = max(value[0] for value in sinks.values())
    early = min(value[0] for value in sinks.values())
    return {"insertion": late, "earliest": early, "skew": late - early,
            "pin_slew": max(value[1] for value in sinks.values())}


def predict(arguments):
    leaves = {}
    for line in Path(arguments.leaves).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, master, count, reach, late, slew, hold = line.split()
        leaves[name] = {"driver": master, "sinks": int(count), "hold_fast": float(hold)}
    if arguments.leaf not in leaves:
        fail(f"leaf {arguments.leaf} is not in {arguments.leaves}")
    prediction = {"leaf": arguments.leaf, "corners": {}}
    for corner in CORNERS:
        base = read_dump(f"{arguments.base}/func_{corner}.txt")
        base_estimate = read_dump(f"{arguments.base_estimate}/func_{corner}.txt")
        trial_estimate = read_dump(f"{arguments.trial_estimate}/func_{corner}.txt")

        # Shift each base sink by the change of its estimate, and take the
        # new sinks' estimate with the leaf's own error against extraction
        shifted = {pin for pin in base if pin in trial_estimate
                   and abs(trial_estimate[pin][0] - base_estimate[pin][0]) > 0.0005}
        new = sorted(set(trial_estimate) - set(base))
        if not shifted or not new:
            fail(f"the trial at {corner} moves {len(shifted)} base sinks and adds {len(new)}")
        error = statistics.median(base[pin][0] - base_estimate[pin][0] for pin in shifted)
        slew_error = statistics.median(base[pin][1] - base_estimate[pin][1] for pin in shifted)
        predicted = {}
        for pin, (late, slew) in base.items():
            if pin in shifted:
                late += trial_estimate[pin][0] - base_estimate[pin][0]
                slew += trial_estimate[pin][1] - base_estimate[pin][1]
            predicted[pin] = (late, slew)
        for pin in new:
            predicted[pin] = (trial_estimate[pin][0] + error, trial_estimate[pin][1] + slew_error)
        shifts = [trial_estimate[pin][0] - base_estimate[pin][0] for pin in shifted]
        prediction["corners"][corner] = {
            "before": summary(base), "predicted": summary(predicted),
            "leaf_sinks": len(shifted), "leaf_shift": max(shifts),
            "leaf_slew_before": max(base[pin][1] for pin in shifted),
            "leaf_slew_predicted": max(predicted[pin][1] for pin in list(shifted) + new),
            "new_sinks": {pin: predicted[pin][0] for pin in new}}
    fast = prediction["corners"]["fast"]
    prediction["hold_fast_before"] = leaves[arguments.leaf]["hold_fast"]
    prediction["hold_fast_predicted"] = leaves[arguments.leaf]["hold_fast"] - fast["leaf_shift"]
    Path(arguments.out).write_text(json.dumps(prediction, indent=1) + "\n")
    print(f"eco_clock_predict: leaf {arguments.leaf}, prediction in {arguments.out}")
    report(prediction)


def measure(arguments):
    prediction = json.loads(Path(arguments.prediction).read_text())
    for corner in CORNERS:
        after = read_dump(f"{arguments.after}/func_{corner}.txt")
        entry = prediction["corners"][corner]
        entry["measured"] = summary(after)
        missing = [pin for pin in entry["new_sinks"] if pin not in after]
        if missing:
            fail(f"the ECO's clock tree at {corner} lacks the new sinks {missing}")
        entry["new_sinks_measured"] = {pin: after[pin][0] for pin in entry["new_sinks"]}
    if arguments.hold is not None:
        prediction["hold_fast_measured"] = arguments.hold
    Path(arguments.out).write_text(json.dumps(prediction, indent=1) + "\n")
    report(prediction)


def report(prediction):
    print(f"eco_clock_predict: leaf {prediction['leaf']}")
    print("corner  figure        before  predicted  measured (ns)")
    for corner, entry in prediction["corners"].items():
        for figure in ("insertion", "earliest", "skew", "pin_slew"):
            measured = entry.get("measured", {}).get(figure)
            print(f"{corner:7} {figure:12} {entry['before'][figure]:7.3f} {entry['predicted'][figure]:10.3f}"
                  f" {'' if measured is None else f'{measured:9.3f}'}")
        print(f"{corner:7} leaf shift {entry['leaf_shift'] * 1000:.1f} ps on {entry['leaf_sinks']} sinks, "
              f"leaf pin slew {entry['leaf_slew_before']:.3f} to {entry['leaf_slew_predicted']:.3f} ns predicted")
        for pin, late in entry["new_sinks"].items():
            measured = entry.get("new_sinks_measured", {}).get(pin)
            print(f"{corner:7} new sink {pin} predicted {late:.3f} ns"
                  f"{'' if measured is None else f', measured {measured:.3f} ns'}")
    print(f"hold at fast on the leaf's sinks: {prediction['hold_fast_before']:.3f} ns before, "
          f"{prediction['hold_fast_predicted']:.3f} ns predicted"
          + (f", {prediction['hold_fast_measured']:.3f} ns measured" if "hold_fast_measured" in prediction else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["predict", "measure"])
    parser.add_argument("--base", help="dumps of the base, extracted")
    parser.add_argument("--base-estimate", help="dumps of the base on the placement estimate")
    parser.add_argument("--trial-estimate", help="dumps of the trial database on the placement estimate")
    parser.add_argument("--leaves", help="leaf table of the bind step")
    parser.add_argument("--leaf")
    parser.add_argument("--prediction")
    parser.add_argument("--after", help="dumps of the ECO's final database, extracted")
    parser.add_argument("--hold", type=float, help="worst hold slack at fast on the leaf's sinks after the ECO")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.step == "predict":
        predict(arguments)
    else:
        measure(arguments)


if __name__ == "__main__":
    main()
