#!/usr/bin/env python3
"""Copies a SPEF without the nets named in a list.

Used by the B0 ECO (flow/scripts/b0_eco.tcl) to read the routed A0 parasitics again for the nets
whose pins the repairs left as they were, after the repairs have replaced some of them by placement
estimates. The header and the name map are copied whole; each *D_NET section whose net is listed is
left out. Net names are compared without SPEF's escape characters.

Fails on a file without a name map or without any *D_NET section, and on a section without *END.
"""
import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one net name a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as f:
        drop = {plain(line.strip()) for line in f if line.strip()}

    names = {}
    kept = dropped = 0
    in_map = seen_map = False
    skipping = in_net = False
    with open(args.spef) as src, open(args.out, "w") as out:
        for number, line in enumerate(src, 1):
            if line.startswith("*NAME_MAP"):
                in_map = seen_map = True
                out.write(line)
                continue
            if in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    names[fields[0]] = plain(fields[1])
                    out.write(line)
                    continue
                if not fields:
                    out.write(line)
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                if in_net:
                    sys.exit(f"{args.spef}:{number}: *D_NET inside a section without *END")
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"{args.spef}:{number}: unparsed line: {line.strip()}")
                net = names.get(fields[1], plain(fields[1]))
                in_net = True
                skipping = net in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if in_net and line.startswith("*END"):
                in_net = skipping = False
    if not seen_map:
        sys.exit(f"{args.spef}: no *NAME_MAP")
    if in_net:
        sys.exit(f"{args.spef}: the last *D_NET section has no *END")
    if kept + dropped == 0:
        sys.exit(f"{args.spef}: no *D_NET section")
    print(f"{args.out}: {kept} nets kept, {dropped} left out")


if __name__ == "__main__":
    main()
