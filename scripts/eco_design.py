#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_design.py    Design description of an ECO's patched sources
# ----------------------------------------------------------------------------
"""Print design.json with its RTL and bench files taken from the patched copy.

Every file that the copy holds is named there; test data, the model and the
specification stay where they are.
"""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True, help="folder of the patched rtl/ and tb/")
    args = parser.parse_args()
    with open(args.design) as stream:
        design = json.load(stream)

    def moved(path):
        copy = os.path.join(args.source, path)
        return copy if os.path.exists(copy) else path

    missing = [path for path in design["files"] + design["bench"]["files"]
               if not os.path.exists(os.path.join(args.source, path))]
    if missing:
        sys.exit(f"eco_design: not in {args.source}: {', '.join(missing)}")
    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
