#!/usr/bin/env python3
# Design description of mcor_compact_eco

"""Generates the design description of the patched copy from design.json."""

import argparse
import json
import os
import sys


def moved(path, source):
    """The path of a copied file under the patched sources."""
    top = path.split("/", 1)[0]
    if top in ("rtl", "tb", "model"):
        return os.path.join(source, path)
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the design description of the patched sources.")
    parser.add_argument("design", help="released design.json")
    parser.add_argument("source", help="folder of the patched rtl/, tb/ and model/")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)

    # Move the sources
    design["files"] = [moved(path, arguments.source) for path in design["files"]]
    design["inc"] = [moved(path, arguments.source) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path, arguments.source) for path in bench["files"]]
    bench["inc"] = [moved(path, arguments.source) for path in bench["inc"]]
    design["model"] = moved(design["model"], arguments.source)

    # Check that every named file is there
    named = design["files"] + design["inc"] + bench["files"] + bench["inc"] + bench["data"] + [design["model"]]
    missing = [path for path in named if not os.path.exists(path)]
    if missing:
        print(f"make_design: FAIL, missing {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"make_design: generated {arguments.output} from {arguments.design}, "
          f"{len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
