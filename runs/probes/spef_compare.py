#!/usr/bin/env python3
"""Study probe (not a check): compare two SPEF files of one block.

Prints the nets whose total capacitance differs, largest first, and for each net named with --detail the
capacitance entries (ground and coupling, by node) that differ between the two files. Used in run 023's
record to find where release 1.2's change moved the clock roots' load.

usage: spef_compare.py BASE.spef CHANGED.spef [--top N] [--detail NET[,NET...]]
"""
import argparse
import sys


def read_spef(path, detail):
    """Total capacitance of every net, and the *CAP entries of the nets in detail."""
    names = {}
    totals = {}
    entries = {}
    in_map = False
    net = None
    section = None

    def name(token):
        base, _, node = token.partition(":")
        full = names.get(base, base)
        return full + (":" + node if node else "")

    with open(path) as stream:
        for line in stream:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, value = line.split(None, 1)
                    names[key] = value.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"spef_compare: unparsed line in {path}: {line.strip()}")
                net = names.get(fields[1], fields[1])
                totals[net] = float(fields[2])
                section = None
                continue
            if net in detail:
                if line.startswith("*CAP"):
                    section = "cap"
                    continue
                if line.startswith("*"):
                    section = None
                    continue
                if section == "cap" and line.strip():
                    fields = line.split()
                    if len(fields) == 3:
                        key = ("ground", name(fields[1]))
                    elif len(fields) == 4:
                        key = ("coupling",) + tuple(sorted((name(fields[1]), name(fields[2]))))
                    else:
                        sys.exit(f"spef_compare: unparsed line in {path}: {line.strip()}")
                    value = float(fields[-1])
                    entries.setdefault(net, {})
                    entries[net][key] = entries[net].get(key, 0.0) + value
    if not totals:
        sys.exit(f"spef_compare: no net in {path}")
    return totals, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", type=int, default=20)
    parser.add_argument("--detail", default="")
    args = parser.parse_args()
    detail = set(filter(None, args.detail.split(",")))
    base, base_entries = read_spef(args.base, detail)
    changed, changed_entries = read_spef(args.changed, detail)
    only = sorted(set(base) ^ set(changed))
    if only:
        print(f"spef_compare: {len(only)} nets in one file only: {' '.join(only[:10])}")
    moved = sorted(((changed[n] - base[n], n) for n in base if n in changed and changed[n] != base[n]),
                   key=lambda item: -abs(item[0]))
    print(f"spef_compare: {len(moved)} of {len(base)} nets with another total capacitance")
    for delta, net in moved[:args.top]:
        print(f"  {delta * 1000:+8.3f} fF  {net}  ({base[net] * 1000:.3f} to {changed[net] * 1000:.3f} fF)")
    for net in sorted(detail):
        if net not in base or net not in changed:
            sys.exit(f"spef_compare: net {net} is not in both files")
        a = base_entries.get(net, {})
        b = changed_entries.get(net, {})
        for kind in ("ground", "coupling"):
            total_a = sum(v for k, v in a.items() if k[0] == kind)
            total_b = sum(v for k, v in b.items() if k[0] == kind)
            print(f"{net}: {kind} {total_a * 1000:.3f} to {total_b * 1000:.3f} fF")
        deltas = sorted(((b.get(k, 0.0) - a.get(k, 0.0), k) for k in set(a) | set(b)), key=lambda item: -abs(item[0]))
        for delta, key in deltas:
            if abs(delta) < 5e-6:
                break
            print(f"  {delta * 1000:+8.3f} fF  {' '.join(key)}")


if __name__ == "__main__":
    main()
