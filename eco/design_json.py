#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# design_json.py  Design description of the ECO's patched sources
# ----------------------------------------------------------------------------
# design_json.py BASE SOURCE_DIR OUTPUT
# Writes BASE (the block's design.json) with every RTL and bench file that
# exists under SOURCE_DIR taken from there, so that the patched copies of
# rtl/ and tb/ replace the frozen ones. Files that the patches do not touch
# (the macro models) keep their own paths only if SOURCE_DIR has no copy.
import json
import os
import sys


def relocate(path, source_dir):
    candidate = os.path.join(source_dir, path)
    if not os.path.exists(candidate):
        sys.exit(f"design_json: {path} has no patched copy in {source_dir}")
    return candidate


def main():
    base, source_dir, output = sys.argv[1:4]
    with open(base) as handle:
        design = json.load(handle)
    design["files"] = [relocate(path, source_dir) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [relocate(path, source_dir) for path in bench["files"]]
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
