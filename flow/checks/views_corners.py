"""Checks that each corner's timing model holds that corner's delays.

With several corners loaded in one session, write_timing_model gave the fast view the slow corner's
clock-to-output, which hides hold misses at the parent. flow/scripts/views_timing.tcl writes each model
in a session of its own; this check reads the three models back and requires, for every clock-to-output
arc that all three hold, the largest delay of its tables to fall strictly from SS to TT to FF.

Usage: views_corners.py --ss A.lib --tt B.lib --ff C.lib --report OUT
Exit 1 on any arc out of order, on a model without clock-to-output arcs, or on arcs that differ
between the models.
"""

import argparse
import re
import sys

EDGE_TYPES = ("rising_edge", "falling_edge")


def blocks(text, keyword):
    """Yields (argument, body) for each `keyword (argument) { body }` group in text, braces balanced."""
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword, text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        if depth:
            raise ValueError("unbalanced braces after %s (%s)" % (keyword, match.group(1)))
        yield match.group(1), text[match.end():position - 1]


def clock_arcs(path):
    """Maps (pin, related pin, timing type, table) to the largest value of that delay table."""
    text = open(path).read()
    arcs = {}
    for pin, body in blocks(text, "pin"):
        for _, timing in blocks(body, "timing"):
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", timing)
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            if not kind or kind.group(1) not in EDGE_TYPES or not related:
                continue
            for table in ("cell_rise", "cell_fall"):
                for _, values_body in blocks(timing, table):
                    values = re.search(r"values\s*\(([^)]*)\)", values_body, re.S)
                    if not values:
                        raise ValueError("%s: %s of %s has no values" % (path, table, pin))
                    numbers = [float(x) for x in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", values.group(1))]
                    if not numbers:
                        raise ValueError("%s: %s of %s has empty values" % (path, table, pin))
                    arcs[(pin, related.group(1), kind.group(1), table)] = max(numbers)
    return arcs


def main():
    parser = argparse.ArgumentParser()
    for corner in ("ss", "tt", "ff"):
        parser.add_argument("--" + corner, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    models = {corner: clock_arcs(getattr(args, corner.lower())) for corner in ("SS", "TT", "FF")}
    failures = []
    for corner, arcs in models.items():
        if not arcs:
            failures.append("%s model has no clock-to-output arc" % corner)
    keys = set(models["SS"])
    for corner in ("TT", "FF"):
        if set(models[corner]) != keys:
            failures.append("%s model's clock-to-output arcs differ from SS's (%d against %d)"
                            % (corner, len(models[corner]), len(keys)))
    common = sorted(keys & set(models["TT"]) & set(models["FF"]))
    out_of_order = [key for key in common
                    if not models["SS"][key] > models["TT"][key] > models["FF"][key]]
    with open(args.report, "w") as report:
        report.write("clock-to-output arcs in all three models: %d\n" % len(common))
        for corner in ("SS", "TT", "FF"):
            values = [models[corner][key] for key in common]
            if values:
                report.write("%s: largest %.1f, mean of largest %.1f\n"
                             % (corner, max(values), sum(values) / len(values)))
        for key in out_of_order[:20]:
            report.write("out of order: %s %s %s %s: SS %.1f TT %.1f FF %.1f\n"
                         % (key + tuple(models[c][key] for c in ("SS", "TT", "FF"))))
        for failure in failures:
            report.write("FAIL %s\n" % failure)
    if out_of_order:
        failures.append("%d of %d clock-to-output arcs not slower at SS than TT than FF"
                        % (len(out_of_order), len(common)))
    if failures:
        print("FAIL timing models by corner: " + "; ".join(failures))
        return 1
    print("PASS timing models by corner: %d clock-to-output arcs, each slower at SS than TT than FF" % len(common))
    return 0


if __name__ == "__main__":
    sys.exit(main())
