#!/usr/bin/env python3
"""Clock tree insertion and skew check, with an optional clock pin slew margin."""

import argparse
import re
import sys
from pathlib import Path


def read_dump(path):
    header = {}
    sinks = []
    tree = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            fields = line[1:].split()
            header.update(zip(fields[0::2], fields[1::2]))
            continue
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "sink" and len(fields) == 7:
            clock, kind, pin = fields[1:4]
            late, early, slew = (float(value) for value in fields[4:7])
            sinks.append((clock, kind, pin, late, early, slew))
        elif fields[0] == "tree" and len(fields) == 7:
            clock, master, pin = fields[1:4]
            late, early, slew = (float(value) for value in fields[4:7])
            tree.append((clock, master, pin, late, early, slew))
        else:
            raise ValueError(f"{path}: unreadable line '{line}'")
    return header, sinks, tree


def clock_path_slew_limit(sdc_files):
    # The tightest set_max_transition with -clock_path, if any SDC sets one
    limit = None
    for sdc in sdc_files:
        for line in Path(sdc).read_text().splitlines():
            line = line.split("#", 1)[0]
            if "set_max_transition" not in line or "-clock_path" not in line:
                continue
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)", line)
            if value:
                number = float(value.group(1))
                limit = number if limit is None else min(limit, number)
    return limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("dumps", nargs="+")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--max-insertion", type=float, default=3.2, metavar="NS")
    parser.add_argument("--max-skew", type=float, default=0.6, metavar="NS")
    parser.add_argument("--max-slew", type=float, default=None, metavar="PS",
                        help="clock pin slew at the typical corner, a margin under the sign-off clock check")
    parser.add_argument("--macros", type=int, default=20)
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--slow", default="ss_100C_1v60")
    parser.add_argument("--typical", default="tt_025C_1v80")
    args = parser.parse_args()
    pin_slew_limit = None if args.max_slew is None else args.max_slew / 1000

    slew_limit = clock_path_slew_limit(args.sdc)
    failures = 0
    slow_seen = False
    typical_seen = False
    for path in args.dumps:
        header, sinks, tree = read_dump(path)
        corner = header.get("corner", "?")
        mode = header.get("mode", "?")
        is_slow = corner == args.slow
        is_typical = corner == args.typical
        slow_seen |= is_slow
        typical_seen |= is_typical
        clock_sinks = [sink for sink in sinks if sink[0] == args.clock]
        macros = [sink for sink in clock_sinks if sink[1] == "macro"]
        registers = [sink for sink in clock_sinks if sink[1] == "register"]
        print(f"clock_tree_check: {path}: {mode} at {corner}, "
              f"{len(registers)} register and {len(macros)} macro clock pins")
        if not registers or len(macros) != args.macros:
            print(f"FAIL {path}: expected registers and {args.macros} macro clock pins "
                  f"on {args.clock}, found {len(registers)} and {len(macros)}")
            failures += 1
            continue

        latest = max(clock_sinks, key=lambda sink: sink[3])
        earliest = min(clock_sinks, key=lambda sink: sink[3])
        skew = latest[3] - earliest[3]
        macro_late = max(sink[3] for sink in macros)
        macro_early = min(sink[3] for sink in macros)
        register_late = max(sink[3] for sink in registers)
        register_early = min(sink[3] for sink in registers)
        print(f"  insertion {latest[3]:.3f} ns at {latest[2]}")
        print(f"  earliest  {earliest[3]:.3f} ns at {earliest[2]}")
        print(f"  skew      {skew:.3f} ns")
        print(f"  registers {register_early:.3f} to {register_late:.3f} ns, "
              f"macros {macro_early:.3f} to {macro_late:.3f} ns")

        # Judge insertion and skew at the slow corner only
        if is_slow:
            if latest[3] > args.max_insertion:
                over = sum(1 for sink in clock_sinks if sink[3] > args.max_insertion)
                print(f"FAIL {path}: insertion {latest[3]:.3f} ns over {args.max_insertion} ns "
                      f"at {over} pins, worst {latest[2]}")
                failures += 1
            if skew > args.max_skew:
                print(f"FAIL {path}: skew {skew:.3f} ns over {args.max_skew} ns "
                      f"between {latest[2]} and {earliest[2]}")
                failures += 1

        # Judge the slew at register and macro clock pins at the typical corner
        pin_worst = max(sinks, key=lambda sink: sink[5])
        print(f"  clock pin slew {pin_worst[5]:.3f} ns at {pin_worst[2]}")
        if is_typical and pin_slew_limit is not None:
            over = [sink for sink in sinks if sink[5] > pin_slew_limit]
            if over:
                print(f"FAIL {path}: clock pin slew over {args.max_slew:g} ps at {len(over)} pins, "
                      f"worst {pin_worst[5]:.3f} ns at {pin_worst[2]}")
                failures += 1

        if slew_limit is not None:
            over = [pin for pin in tree + sinks if pin[5] > slew_limit]
            worst = max(tree + sinks, key=lambda pin: pin[5])
            print(f"  slew      {worst[5]:.3f} ns at {worst[2]}, limit {slew_limit} ns")
            if over:
                print(f"FAIL {path}: {len(over)} clock tree pins over the {slew_limit} ns "
                      f"clock path slew limit, worst {worst[2]}")
                failures += 1

    if not slow_seen:
        print(f"FAIL no dump at the slow corner {args.slow}")
        failures += 1
    if pin_slew_limit is not None and not typical_seen:
        print(f"FAIL no dump at the typical corner {args.typical}")
        failures += 1
    if failures:
        print(f"clock_tree_check: FAIL, {failures} failures")
        return 1
    print("clock_tree_check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
