#!/usr/bin/env python3
"""Run-time copies of the SRAM views."""

import os
import re
import sys
from pathlib import Path

SRAM_DIR = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros"
MASTERS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
ANTENNA_GATE_AREA = 0.06


def liberty(text):
    # Drop the 0.04 ns pin slew limit, which no cell of the kit can meet at the
    # slow corner. The SDC's max transition binds these pins instead.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)


def lef(text):
    # Give every input pin a gate area, so that the router's antenna check sees
    # the nets into the macro.
    return re.sub(r"(^\s*DIRECTION INPUT ;\s*\n)",
                  rf"\1      ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n", text, flags=re.M)


def main():
    out = Path(sys.argv[1] if len(sys.argv) > 1 else "build/kit")
    out.mkdir(parents=True, exist_ok=True)
    for master in MASTERS:
        source = SRAM_DIR / "lib" / f"{master}_TT_1p8V_25C.lib"
        text = source.read_text()
        limits = len(re.findall(r"max_transition\s*:\s*0\.04", text))
        (out / f"{master}.lib").write_text(liberty(text))
        print(f"kit_views: {master}.lib, {limits} pin slew limits dropped")

        # A second copy under its own library name serves the fast corner,
        # because the timer keeps one library of each name
        fast = re.sub(r"^library\s*\(\s*(\w+)\s*\)", r"library (\1_fast)", liberty(text), count=1, flags=re.M)
        (out / f"{master}.fast.lib").write_text(fast)

        source = SRAM_DIR / "lef" / f"{master}.lef"
        text = lef(source.read_text())
        inputs = text.count("ANTENNAGATEAREA")
        (out / f"{master}.lef").write_text(text)
        print(f"kit_views: {master}.lef, {inputs} input pins with a gate area")


if __name__ == "__main__":
    main()
