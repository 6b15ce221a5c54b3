#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("lists", nargs="+")
    arguments = parser.parse_args()

    instances = None
    touched = set()
    for path in arguments.lists:
        with open(path) as handle:
            lines = handle.read().splitlines()
        if not lines or not lines[0].startswith("instances "):
            sys.exit(f"{path}: no instance count on the first line")
        count = int(lines[0].split()[1])
        if instances is not None and count != instances:
            sys.exit(f"{path}: {count} instances, other lists have {instances}")
        instances = count
        touched.update(line for line in lines[1:] if line.strip())

    if not instances:
        sys.exit("no instances counted")
    hold = sum(1 for item in touched if item.startswith("hold "))
    slew = sum(1 for item in touched if item.startswith("slew "))
    share = 100.0 * len(touched) / instances
    print(f"B0 fixes: {hold} hold endpoints, {slew} slow nets, {len(touched)} of {instances} instances,"
          f" {share:.2f}% (limit {arguments.limit_pct}%)")
    if share > arguments.limit_pct:
        sys.exit(f"the B0 ECO would touch {share:.2f}% of the instances")


if __name__ == "__main__":
    main()
