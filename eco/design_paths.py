#!/usr/bin/env python3
# ============================================================================
# design_paths.py
# Design description of the patched copy, root-relative
# ============================================================================

"""Usage: eco/design_paths.py COPY_DIR OUTPUT

Sign-off resolves the paths of a design.json from the project's root, so
every file and data path of COPY_DIR/design.json is given the prefix
COPY_DIR/ and the result is written to OUTPUT.
"""

import json
import os
import sys

# Path keys of design.json
TOP_LISTS   = ("files", "inc", "verilog")
TOP_PATHS   = ("spec", "model")
BENCH_LISTS = ("files", "inc", "data")
FLOW_LISTS  = ("sdc",)
FLOW_PATHS  = ("config",)


def prefixed(prefix, path):
    if os.path.isabs(path):
        raise SystemExit(f"absolute path in design.json: {path}")
    return f"{prefix}/{path}"


def prefix_keys(table, prefix, lists, paths):
    for key in lists:
        if table.get(key) is not None:
            table[key] = [prefixed(prefix, path) for path in table[key]]
    for key in paths:
        if table.get(key) is not None:
            table[key] = prefixed(prefix, table[key])


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    copy_dir = sys.argv[1].rstrip("/")
    output = sys.argv[2]

    with open(os.path.join(copy_dir, "design.json")) as source:
        design = json.load(source)

    prefix_keys(design, copy_dir, TOP_LISTS, TOP_PATHS)
    if design.get("bench") is not None:
        prefix_keys(design["bench"], copy_dir, BENCH_LISTS, ())
    if design.get("flow") is not None:
        prefix_keys(design["flow"], copy_dir, FLOW_LISTS, FLOW_PATHS)

    # Every path must name something in the copy
    missing = []
    for path in design["files"] + design["bench"]["files"] + design["bench"]["data"]:
        if not os.path.exists(path):
            missing.append(path)
    if missing:
        raise SystemExit("missing in the copy: " + " ".join(missing))

    with open(output, "w") as target:
        json.dump(design, target, indent=2)
        target.write("\n")


main()
