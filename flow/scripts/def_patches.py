"""Lists the patch rectangles (RECT items) of every net's routing in a DEF, one a line, as
"net layer x1 y1 x2 y2" in database units.

B0's route holds the kept nets by copying their wires into special wires. OpenROAD's wire-path
iterator, which the copy walks, skips the router's patches, so without this list the copies lack
them. flow/scripts/b0_route.tcl adds these rectangles to the copies. Adding them did not remove the
corner-spacing and end-of-line markers between new and kept nets on the spliced layout (run 9: 159
markers naming a routed net, against 149 without them on run 8). The script fails on a RECT item
that it cannot read."""

import argparse
import re
import sys

RECT = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)"
                  r"(?:\s+MASK\s+\d+)?\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    section = None
    name = None
    patches = []
    unread = 0
    with open(arguments.def_path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
            if "RECT" not in stripped:
                continue
            found = RECT.findall(stripped)
            if len(found) != stripped.count("RECT"):
                print(f"FAIL unread RECT item in net {name}: {stripped[:120]}")
                unread += 1
                continue
            for layer, x, y, dx1, dy1, dx2, dy2 in found:
                x, y = int(x), int(y)
                patches.append(f"{name} {layer} {x + int(dx1)} {y + int(dy1)} {x + int(dx2)} {y + int(dy2)}\n")
    if section is None:
        print("FAIL no NETS section")
        return 1
    if unread:
        return 1
    with open(arguments.out, "w") as handle:
        handle.writelines(patches)
    print(f"PASS {len(patches)} patches listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
