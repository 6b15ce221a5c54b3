#!/usr/bin/env python3
"""Copies a SPEF without the nets named in a list, optionally with their estimates in their place.

Used by the routed ECOs (flow/scripts/b0_eco.tcl, flow/grade/eco.tcl) to read the routed parasitics
again for the nets whose pins the repairs left as they were. The header and the name map are copied
whole; each *D_NET section whose net is listed is left out. With --estimates, the listed nets'
sections are then taken from that SPEF (the placement estimates that estimate_parasitics -spef_file
writes), scaled to the first file's units, so that every net of the session has parasitics: OpenSTA's
read_spef drops the parasitics of every net that the file does not hold. Net names are compared
without SPEF's escape characters.

Fails on a first file without a name map or without any *D_NET section, on a section without *END,
on a unit that it does not know, on a line that it does not parse, and, with --estimates, on a listed
net that the estimates do not hold.
"""
import argparse
import sys

UNITS = {
    "T": {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12, "FS": 1e-15},
    "C": {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15},
    "R": {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6},
}


def plain(name):
    return name.replace("\\", "")


def unit_line(line, path, number):
    """Returns (kind, scale in SI) for a *T_UNIT, *C_UNIT or *R_UNIT line, else None."""
    for kind in UNITS:
        if line.startswith(f"*{kind}_UNIT"):
            fields = line.split()
            try:
                return kind, float(fields[1]) * UNITS[kind][fields[2].upper()]
            except (IndexError, KeyError, ValueError):
                sys.exit(f"{path}:{number}: unparsed unit: {line.strip()}")
    return None


def read_estimates(path, wanted):
    """Returns the units and the *D_NET sections of the wanted nets, by plain net name."""
    units = {}
    sections = {}
    current = None
    with open(path) as src:
        for number, line in enumerate(src, 1):
            unit = unit_line(line, path, number)
            if unit:
                units[unit[0]] = unit[1]
                continue
            if line.startswith("*NAME_MAP"):
                sys.exit(f"{path}:{number}: a name map in the estimates is not supported")
            if line.startswith("*D_NET"):
                if current is not None:
                    sys.exit(f"{path}:{number}: *D_NET inside a section without *END")
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
                current = [plain(fields[1]), [line]]
                continue
            if current is not None:
                current[1].append(line)
                if line.startswith("*END"):
                    if current[0] in wanted:
                        sections[current[0]] = current[1]
                    current = None
    if current is not None:
        sys.exit(f"{path}: the last *D_NET section has no *END")
    for kind in ("C", "R"):
        if kind not in units:
            sys.exit(f"{path}: no *{kind}_UNIT")
    return units, sections


def scaled(section, cap_factor, res_factor, path):
    """Rewrites a section's total, *CAP and *RES values by the factors."""
    out = []
    block = None
    for line in section:
        fields = line.split()
        if line.startswith("*D_NET"):
            try:
                out.append(f"*D_NET {fields[1]} {float(fields[2]) * cap_factor:.6g}\n")
            except ValueError:
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            continue
        if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
            block = fields[0]
            if block == "*INDUC":
                sys.exit(f"{path}: unsupported section *INDUC")
            out.append(line)
            continue
        if not fields:
            out.append(line)
            continue
        if block == "*CONN":
            if not fields[0] in ("*I", "*P"):
                sys.exit(f"{path}: unparsed line: {line.strip()}")
            out.append(line)
            continue
        factor = {"*CAP": cap_factor, "*RES": res_factor}.get(block)
        if factor is None or (block == "*CAP" and len(fields) not in (3, 4)) \
                or (block == "*RES" and len(fields) != 4):
            sys.exit(f"{path}: unparsed line: {line.strip()}")
        try:
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
        except ValueError:
            sys.exit(f"{path}: unparsed line: {line.strip()}")
        out.append(" ".join(fields) + "\n")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file with one net name a line")
    parser.add_argument("--estimates", help="SPEF whose sections replace the dropped nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.drop) as f:
        drop = {plain(line.strip()) for line in f if line.strip()}

    names = {}
    units = {}
    kept = dropped = 0
    in_map = seen_map = False
    skipping = in_net = False
    with open(args.spef) as src, open(args.out, "w") as out:
        for number, line in enumerate(src, 1):
            unit = unit_line(line, args.spef, number)
            if unit:
                units[unit[0]] = unit[1]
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
        estimated = 0
        if args.estimates:
            for kind in ("C", "R"):
                if kind not in units:
                    sys.exit(f"{args.spef}: no *{kind}_UNIT")
            est_units, sections = read_estimates(args.estimates, drop)
            missing = sorted(drop - set(sections))
            if missing:
                sys.exit(f"{args.estimates}: no section for {len(missing)} listed nets: {missing[:10]}")
            cap_factor = est_units["C"] / units["C"]
            res_factor = est_units["R"] / units["R"]
            for net in sorted(sections):
                out.write("\n")
                out.writelines(scaled(sections[net], cap_factor, res_factor, args.estimates))
                estimated += 1
    print(f"{args.out}: {kept} nets kept, {dropped} left out, {estimated} from the estimates")


if __name__ == "__main__":
    main()
