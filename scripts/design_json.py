#!/usr/bin/env python3
"""Print the RTL files or the first clock period of a design.json for the Makefile."""

import json
import os
import sys


def main():
    path, item = sys.argv[1], sys.argv[2]
    with open(path) as handle:
        design = json.load(handle)
    folder = os.path.dirname(path)
    if item == "files":
        print(" ".join(os.path.normpath(os.path.join(folder, name)) for name in design["files"]))
    elif item == "period_ps":
        print(round(design["clocks"][0]["period_ns"] * 1000))
    else:
        sys.exit(f"design_json.py: unknown item {item}")


if __name__ == "__main__":
    main()
