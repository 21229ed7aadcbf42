#!/usr/bin/env python3
# SRAM pin summary

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description="Summarize and judge an SRAM pin table")
    parser.add_argument("table", help="table written by scripts/sram_pin_table.tcl")
    parser.add_argument("--max-slew", type=float, default=0.8, help="input pin slew limit (ns)")
    parser.add_argument("--max-load", type=float, default=22.0, help="load limit of every pin (fF)")
    parser.add_argument("--worst", type=int, default=10, help="rows of the worst pins to list")
    args = parser.parse_args()

    with open(args.table) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    if not rows:
        print(f"sram_pin_summary: FAIL {args.table} has no pins")
        return 1
    inputs = [row for row in rows if row["direction"] == "input"]
    outputs = [row for row in rows if row["direction"] == "output"]
    slew_misses = [row for row in inputs if float(row["slew_ns"]) > args.max_slew]
    input_load_misses = [row for row in inputs if float(row["load_ff"]) > args.max_load]
    load_misses = [row for row in outputs if float(row["load_ff"]) > args.max_load]
    worst_slew = max(inputs, key=lambda row: float(row["slew_ns"]))
    worst_input_load = max(inputs, key=lambda row: float(row["load_ff"]))
    worst_load = max(outputs, key=lambda row: float(row["load_ff"]))
    print(f"sram_pin_summary: {args.table}: {len(inputs)} input and {len(outputs)} dout pins")
    print(f"  input slew over {args.max_slew} ns: {len(slew_misses)}, worst {worst_slew['slew_ns']} ns at {worst_slew['pin']}")
    print(f"  input load over {args.max_load} fF: {len(input_load_misses)}, worst {worst_input_load['load_ff']} fF at {worst_input_load['pin']}")
    print(f"  dout load over {args.max_load} fF: {len(load_misses)}, worst {worst_load['load_ff']} fF at {worst_load['pin']}")
    far = [row for row in inputs if row["driver_master"] not in ("PORT",) and float(row["distance_um"]) > 40]
    print(f"  input pins whose driver is over 40 um away: {len(far)}")
    shared = [row for row in inputs if int(row["loads"]) > 1]
    print(f"  input pins on a net with other loads: {len(shared)}")
    for row in sorted(slew_misses, key=lambda row: -float(row["slew_ns"]))[:args.worst]:
        print(f"  slew {row['slew_ns']} ns  {row['pin']}  from {row['driver']} ({row['driver_master']}, {row['distance_um']} um, {row['loads']} loads)")
    for row in sorted(input_load_misses + load_misses, key=lambda row: -float(row["load_ff"]))[:args.worst]:
        print(f"  load {row['load_ff']} fF  {row['pin']}  ({row['loads']} loads)")
    if input_load_misses:
        print(f"sram_pin_summary: FAIL {len(input_load_misses)} input pins over {args.max_load} fF")
    if far:
        print(f"sram_pin_summary: FAIL {len(far)} input pins driven from over 40 um away")
    if shared:
        print(f"sram_pin_summary: FAIL {len(shared)} input pins share their net with other loads")
    if slew_misses or input_load_misses or load_misses or far or shared:
        print("sram_pin_summary: FAIL")
        return 1
    print("sram_pin_summary: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
