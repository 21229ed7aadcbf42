#!/usr/bin/env python3
"""Write bad copies of a GDS for the base layer check's self-test."""

import argparse

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", help="GDS to copy")
    parser.add_argument("case", choices=["landing", "moved"], help="mcon via off li1, or one cell moved by a site")
    parser.add_argument("out", help="GDS to write")
    arguments = parser.parse_args()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()

    # Put an mcon via in the die's corner, where no cell draws li1
    if arguments.case == "landing":
        via = layout.cell("VIA_L1M1_PR_MR")
        if via is None:
            raise SystemExit("base_layers_case: no VIA_L1M1_PR_MR in the layout")
        top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(2000, 2000))))
        print("base_layers_case: mcon via added at 2.0, 2.0 um")

    # Move the first instance of a standard cell by one site
    if arguments.case == "moved":
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            if name.startswith("sky130_fd_sc_hd__") and "fill" not in name and "tap" not in name:
                instance.transform(db.Trans(db.Vector(460, 0)))
                print(f"base_layers_case: {name} at {instance.trans} moved by 0.46 um")
                break

    layout.write(arguments.out)


if __name__ == "__main__":
    main()
