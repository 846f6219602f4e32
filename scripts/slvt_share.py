#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
MACRO = re.compile(r"^fakeram\w*$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
NETLIST_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)


def fail(message):
    print(f"FAIL slvt share: {message}")
    sys.exit(1)


def def_masters(text):
    found = re.search(r"^COMPONENTS (\d+) ;\s*$(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not found:
        fail("the DEF has no COMPONENTS section")
    stated = int(found.group(1))
    masters = []
    for statement in found.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            fail(f"component statement cannot be read: {statement.strip()[:80]!r}")
        masters.append(words[2])
    if len(masters) != stated:
        fail(f"the DEF states {stated} components but {len(masters)} were read")
    return masters


def netlist_masters(text):
    return [master for master, _ in NETLIST_INSTANCE.findall(text) if master not in KEYWORDS]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", type=Path)
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    if not args.design.is_file():
        fail(f"{args.design} is missing")
    text = args.design.read_text()
    masters = def_masters(text) if args.design.suffix == ".def" else netlist_masters(text)

    counts = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = 0
    for master in masters:
        if MACRO.match(master):
            macros += 1
            continue
        cell = STANDARD_CELL.match(master)
        if not cell:
            fail(f"master {master} is neither a standard cell nor an SRAM")
        if PHYSICAL_ONLY.match(cell.group(1)):
            physical += 1
            continue
        counts[cell.group(2)] += 1

    # taps, fillers and decaps carry no logic and are left out of the count
    cells = sum(counts.values())
    if cells == 0:
        fail(f"{args.design} holds no standard cell")
    share = 100.0 * counts["SL"] / cells
    print(
        f"{args.design}: {cells} standard cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), "
        f"{physical} tap, filler and decap cells and {macros} SRAMs not counted"
    )
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"{verdict} slvt share: {share:.2f}% of standard cells, limit {args.limit_pct:g}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
