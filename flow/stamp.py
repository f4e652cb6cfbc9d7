#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py  Content stamp of a flow stage's inputs
# ----------------------------------------------------------------------------
# stamp.py STAMP [FILE ...] -- [SETTING ...]
# The stamp is rewritten only when the sha256 of the files' contents and the
# settings changes, so make sees a new date only after a real change.
import hashlib
import os
import sys


def main():
    stamp = sys.argv[1]
    args = sys.argv[2:]
    if "--" in args:
        split = args.index("--")
        files, settings = args[:split], args[split + 1:]
    else:
        files, settings = args, []

    digest = hashlib.sha256()
    for name in files:
        digest.update(name.encode() + b"\0")
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    old = None
    if os.path.exists(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != line:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(line)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
