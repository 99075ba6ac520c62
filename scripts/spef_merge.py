#!/usr/bin/env python3
"""Merge extracted and estimated parasitics into one SPEF file.

The logic patch of release 1.1 repairs its new cones before they are
routed. Every net of release 1.0 that the patch leaves as it was keeps its
extracted parasitics (BASE, the final SPEF of 1.0); every other net takes
its placement estimate (ESTIMATE, written by estimate_parasitics
-spef_file). OpenSTA's read_spef replaces all parasitics of a corner, so the
two must be read as one file.

Usage: spef_merge.py CHANGED BASE ESTIMATE OUT

CHANGED holds one net name a line, as the database gives it: nets of BASE
that the patch touched or removed. OUT holds BASE's header and name map,
BASE's D_NET sections of every other net, and ESTIMATE's D_NET section of
every net that is not kept from BASE, with ESTIMATE's name-map indices
written out as names.

The script fails when a listed net is not a D_NET of BASE, when either file
has no name map or no D_NET, or when a name-map index of ESTIMATE is
unknown, so that a wrong file or list never passes as a merged copy.
"""

import re
import sys

INDEX = re.compile(r"\*(\d+)")


def plain(name):
    return name.replace("\\", "")


SCALE = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def units(header, path):
    """Capacitance and resistance units of a header, in F and ohm."""
    found = {}
    for line in header:
        parts = line.split()
        if len(parts) == 3 and parts[0] in ("*C_UNIT", "*R_UNIT"):
            if parts[2].upper() not in SCALE:
                sys.exit(f"spef_merge: unknown unit {parts[2]} in {path}")
            found[parts[0]] = float(parts[1]) * SCALE[parts[2].upper()]
    if len(found) != 2:
        sys.exit(f"spef_merge: no *C_UNIT or *R_UNIT in {path}")
    return found["*C_UNIT"], found["*R_UNIT"]


def name_map(path, required=True):
    """Index to name, and the header lines up to the first D_NET."""
    mapping = {}
    header = []
    in_map = False
    with open(path) as f:
        for line in f:
            if line.startswith("*D_NET"):
                break
            header.append(line)
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map and line.startswith("*PORTS"):
                in_map = False
            if in_map:
                parts = line.split()
                if len(parts) == 2 and INDEX.fullmatch(parts[0]):
                    mapping[parts[0]] = parts[1]
    if required and not mapping:
        sys.exit(f"spef_merge: no name map in {path}")
    return mapping, header


def sections(path):
    """(net key, lines) for each D_NET section of a file."""
    current = None
    with open(path) as f:
        for line in f:
            if line.startswith("*D_NET"):
                current = [line.split()[1], [line]]
            elif current is not None:
                current[1].append(line)
                if line.startswith("*END"):
                    yield current
                    current = None
    if current is not None:
        sys.exit(f"spef_merge: {path} ends inside the D_NET of {current[0]}")


def main(argv):
    if len(argv) != 5:
        sys.stderr.write(__doc__)
        return 2
    changed_path, base_path, estimate_path, out_path = argv[1:]
    with open(changed_path) as f:
        changed = {plain(line.strip()) for line in f if line.strip()}

    base_map, header = name_map(base_path)
    estimate_map, estimate_header = name_map(estimate_path, required=False)
    base_c, base_r = units(header, base_path)
    estimate_c, estimate_r = units(estimate_header, estimate_path)
    c_factor = estimate_c / base_c
    r_factor = estimate_r / base_r

    def rescale(line, section):
        """A D_NET, *CAP or *RES line of the estimate in the base's units."""
        fields = line.split()
        if line.startswith("*D_NET"):
            fields[2] = f"{float(fields[2]) * c_factor:.6g}"
        elif section == "*CAP" and len(fields) in (3, 4) and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * c_factor:.6g}"
        elif section == "*RES" and len(fields) == 4 and fields[0].isdigit():
            fields[-1] = f"{float(fields[-1]) * r_factor:.6g}"
        else:
            return line
        return " ".join(fields) + "\n"

    def base_name(key):
        return plain(base_map.get(key, key))

    def estimate_name(key):
        if INDEX.fullmatch(key) and key not in estimate_map:
            sys.exit(f"spef_merge: index {key} is not in the name map of {estimate_path}")
        return estimate_map.get(key, key)

    def spell(match):
        key = match.group(0)
        if key not in estimate_map:
            sys.exit(f"spef_merge: index {key} is not in the name map of {estimate_path}")
        return estimate_map[key]

    kept = set()
    found = set()
    base_nets = 0
    with open(out_path, "w") as out:
        out.writelines(header)
        for key, lines in sections(base_path):
            base_nets += 1
            name = base_name(key)
            if name in changed:
                found.add(name)
                continue
            kept.add(name)
            out.writelines(lines)
        if base_nets == 0:
            sys.exit(f"spef_merge: no D_NET in {base_path}")
        missing = changed - found
        if missing:
            sys.exit(f"spef_merge: {len(missing)} listed nets have no D_NET in {base_path}, "
                     f"first {sorted(missing)[0]}")

        estimated = 0
        estimate_nets = 0
        for key, lines in sections(estimate_path):
            estimate_nets += 1
            if plain(estimate_name(key)) in kept:
                continue
            estimated += 1
            section = "*D_NET"
            for line in lines:
                word = line.split()[0] if line.split() else ""
                if word in ("*CONN", "*CAP", "*RES", "*END"):
                    section = word
                # Index tokens start a field: *12, *12:A, *12:4
                line = re.sub(r"(?<![\w\\])\*\d+(?=[:\s])", spell, line)
                out.write(rescale(line, section))
        if estimate_nets == 0:
            sys.exit(f"spef_merge: no D_NET in {estimate_path}")

    print(f"spef_merge: {len(kept)} extracted nets kept, {len(found)} changed nets dropped, "
          f"{estimated} nets from the estimate, in {out_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
