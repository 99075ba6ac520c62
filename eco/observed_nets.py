#!/usr/bin/env python3
"""Nets of the ECO netlist that carry named nets of the release 1.1 netlist.

The logic patch copies each cone cell of the resynthesized netlist as
eco_<n> (n counting the cells of the patch file from 1) and gives the nets
that it creates names of its own. A bench that reads a net of the new RTL by
name (the lane runs read event_skew_warn) finds it in the ECO netlist through
this map: the first copied cell whose output pin the patch file connects to
the named net, and the net on that pin in the ECO netlist.

Usage: observed_nets.py PATCH_JSON NETLIST NAME...

Prints one "--alias NAME=NET" a name, for tests/lanes/run.sh. Fails when a
name is driven by no copied cell, or when the cell or its pin is not in the
netlist.
"""

import json
import re
import sys

OUTPUT_PINS = ("Y", "QN", "CON", "SN", "H", "L")


def main(argv):
    if len(argv) < 4:
        sys.stderr.write(__doc__)
        return 2
    patch_path, netlist_path, names = argv[1], argv[2], argv[3:]
    with open(patch_path) as f:
        cells = json.load(f)["cells"]
    with open(netlist_path) as f:
        netlist = f.read()

    for name in names:
        driver = None
        for index, cell in enumerate(cells, start=1):
            for pin, reference in cell["pins"].items():
                if pin in OUTPUT_PINS and reference.get("net") == name:
                    driver = (f"eco_{index}", pin, cell["master"])
                    break
            if driver:
                break
        if driver is None:
            sys.exit(f"observed_nets: no copied cell drives {name} in {patch_path}")
        instance, pin, master = driver
        match = re.search(rf"\b{re.escape(master)}\s+{instance}\s*\((.*?)\);", netlist, re.S)
        if match is None:
            sys.exit(f"observed_nets: no instance {instance} of {master} in {netlist_path}")
        connection = re.search(rf"\.{pin}\s*\(\s*([^\s()]+(?: )?)\s*\)", match.group(1))
        if connection is None:
            sys.exit(f"observed_nets: pin {pin} of {instance} is not connected in {netlist_path}")
        net = connection.group(1).strip()
        if net.startswith("\\"):
            net = net[1:]
        print(f"--alias {name}={net}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
