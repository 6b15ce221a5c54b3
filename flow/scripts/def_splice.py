"""Splices the wiring of the nets that B0's route laid into the layout that keeps every other net's
wires as A0 left them.

The route session holds the kept nets as special wires, and the router's writer drops the regular
wires of every net it holds, so its DEF carries wiring for the routed nets only. This script writes
the route's DEF with each kept net's statement taken from the route's input DEF, which holds A0's
wires. It fails when a routed net is missing from either file, when the route's DEF has wiring on a
net that it did not route, or when the two files' components or nets differ."""

import argparse
import sys


def read_sections(path):
    """Returns the file's lines, and for the COMPONENTS and NETS sections a list of statements, each
    (name, first line index, last line index), with the name that follows the statement's dash."""
    with open(path) as handle:
        lines = handle.readlines()
    sections = {}
    section = None
    start = None
    for index, line in enumerate(lines):
        if section is None:
            for keyword in ("COMPONENTS", "NETS"):
                if line.startswith(keyword + " "):
                    section = keyword
                    sections[section] = []
            continue
        if line.startswith("END "):
            if start is not None:
                raise ValueError(f"{path}: unterminated statement in {section} at line {start + 1}")
            section = None
            continue
        if start is None:
            stripped = line.strip()
            if not stripped.startswith("- "):
                raise ValueError(f"{path}: line {index + 1} starts no statement: {stripped[:60]}")
            start = index
        if line.rstrip().endswith(";"):
            name = lines[start].split()[1]
            sections[section].append((name, start, index))
            start = None
    for keyword in ("COMPONENTS", "NETS"):
        if keyword not in sections:
            raise ValueError(f"{path}: no {keyword} section")
    return lines, sections


def is_wired(lines, first, last):
    text = "".join(lines[first:last + 1])
    return any(word in text for word in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True, help="the route's input DEF, with the kept wires")
    parser.add_argument("--routed", required=True, help="the route's output DEF")
    parser.add_argument("--nets", required=True, help="the nets that the route laid, one a line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.nets) as handle:
        routed_names = {line.strip() for line in handle if line.strip()}
    base_lines, base = read_sections(arguments.base)
    routed_lines, routed = read_sections(arguments.routed)

    errors = []
    base_components = ["".join(base_lines[a:b + 1]) for _, a, b in base["COMPONENTS"]]
    routed_components = ["".join(routed_lines[a:b + 1]) for _, a, b in routed["COMPONENTS"]]
    if base_components != routed_components:
        errors.append("the components of the two files differ")

    routed_nets = {name: (first, last) for name, first, last in routed["NETS"]}
    base_names = {name for name, _, _ in base["NETS"]}
    for name in sorted(routed_names - base_names):
        errors.append(f"routed net {name} is not in the input DEF")
    for name in sorted(routed_names - routed_nets.keys()):
        errors.append(f"routed net {name} is not in the route's DEF")
    unrouted_wired = [name for name, (first, last) in routed_nets.items()
                      if name not in routed_names and is_wired(routed_lines, first, last)]
    for name in unrouted_wired[:20]:
        errors.append(f"the route's DEF has wiring on net {name}, which it was not to route")
    if len(unrouted_wired) > 20:
        errors.append(f"... {len(unrouted_wired)} such nets in all")
    # A supply net may stand in the input's NETS section and only in the SPECIALNETS section of the
    # route's file; any other difference in the nets is an error.
    for name, first, last in base["NETS"]:
        if name in routed_nets:
            continue
        text = "".join(base_lines[first:last + 1])
        if "+ USE POWER" not in text and "+ USE GROUND" not in text:
            errors.append(f"net {name} of the input DEF is not in the route's DEF")
    for name in sorted(routed_nets.keys() - base_names):
        errors.append(f"net {name} of the route's DEF is not in the input DEF")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    # The route's file is the frame, since its VIAS section may hold vias that the router made for
    # the new wires; each kept net's statement comes from the input, whose vias the route's file
    # carries as well.
    base_nets = {name: (first, last) for name, first, last in base["NETS"]}
    kept = 0
    output = []
    position = 0
    for name, first, last in routed["NETS"]:
        if name in routed_names:
            continue
        output.extend(routed_lines[position:first])
        base_first, base_last = base_nets[name]
        output.extend(base_lines[base_first:base_last + 1])
        position = last + 1
        kept += 1
    output.extend(routed_lines[position:])
    with open(arguments.out, "w") as handle:
        handle.writelines(output)
    print(f"PASS {len(routed['NETS']) - kept} routed nets and {kept} nets with the input's wires, "
          f"{len(routed['NETS'])} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
