#!/usr/bin/env python3
# ============================================================================
# detour_spef.py
# SPEF copy with one net's wire lengthened
# ============================================================================

import sys


def spef_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: detour_spef.py SOURCE TARGET NET FACTOR")
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])

    # Resistance and capacitance of the net grow alike, as for a detour of
    # FACTOR times its routed length.
    index = None
    inside = False
    scaled = 0
    with open(source) as spef_in, open(target, "w") as spef_out:
        for line in spef_in:
            fields = line.split()
            if index is None and len(fields) == 2 and fields[1] == spef_name(net):
                index = fields[0]
            elif index is not None and fields[:2] == ["*D_NET", index]:
                inside = True
                line = f"*D_NET {index} {float(fields[2]) * factor:g}\n"
                scaled += 1
            elif inside and fields and fields[0] == "*END":
                inside = False
            elif inside and len(fields) in (3, 4) and fields[0].isdigit():
                fields[-1] = f"{float(fields[-1]) * factor:g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            spef_out.write(line)

    if index is None or scaled < 3:
        sys.exit(f"net {net} not found in {source}")
    print(f"{net} ({index}): {scaled - 1} resistors and capacitors scaled by {factor:g}")


if __name__ == "__main__":
    main()
