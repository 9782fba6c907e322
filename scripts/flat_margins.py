#!/usr/bin/env python3
"""Print the smallest flat margin of each port group in each instance.

Reads the port tables that flat timing writes (ports_func.rst and
ports_shift.rst in its output folder) and prints an RST list-table: for each
port group and instance, the smallest setup margin (ss) and the smallest hold
margin (ss and ff) over both modes, in ns, as "setup / hold".

Usage: flat_margins.py FLAT_DIR
"""
import re
import sys

INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")


def read_table(path):
    lines = open(path).read().splitlines()
    rules = [line for line in lines if line.startswith("====")]
    if not rules:
        sys.exit(f"flat_margins: no table in {path}")
    spans = [m.span() for m in re.finditer(r"=+", rules[0])]
    rows = []
    for line in lines:
        if not line.startswith("u_part"):
            continue
        cols = [line[a:(b if k < len(spans) - 1 else None)].strip() for k, (a, b) in enumerate(spans)]
        if len(cols) != 14:
            sys.exit(f"flat_margins: unparsed line in {path}: {line}")
        try:
            setup = float(cols[7])
            hold = min(float(cols[10]), float(cols[13]))
        except ValueError:
            sys.exit(f"flat_margins: unparsed figure in {path}: {line}")
        rows.append((cols[0], cols[1], setup, hold))
    if not rows:
        sys.exit(f"flat_margins: no instance rows in {path}")
    return rows


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    rows = []
    for mode in ("func", "shift"):
        rows += read_table(f"{sys.argv[1]}/ports_{mode}.rst")
    groups = []
    for _, group, _, _ in rows:
        if group not in groups:
            groups.append(group)
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port group")
    for inst in INSTANCES:
        print(f"     - ``{inst}``")
    for group in groups:
        print(f"   * - {group}")
        for inst in INSTANCES:
            found = [r for r in rows if r[0] == inst and r[1] == group]
            if not found:
                sys.exit(f"flat_margins: no figures for {group} of {inst}")
            setup = min(r[2] for r in found)
            hold = min(r[3] for r in found)
            print(f"     - {setup:+.3f} / {hold:+.3f}")


if __name__ == "__main__":
    main()
