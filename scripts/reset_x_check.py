#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", re.MULTILINE)
GROUP = re.compile(r"^group (\S+): (\d+) samples, (\d+) unknown, first at (-?[0-9.]+) ns$")
START = re.compile(r"^start state unknown: ([01])$")
READS = re.compile(r"^reads completed: (\d+)$")

# signals and when the interface specification has them known
GROUPS = {
    "vout_syncs": "vout_de, vout_hsync, vout_vsync from the first pix_clk edge of reset",
    "vout_pix": "vout_pix0, vout_pix1 from the first pix_clk edge of reset",
    "apb_pready": "apb_pready from the fall of presetn",
    "apb_pslverr": "apb_pslverr from the third pclk edge of reset",
    "irq": "irq from the third pclk edge of reset",
    "apb_prdata_in_reset": "apb_prdata from the third pclk edge of reset to its end",
    "apb_prdata_in_reads": "apb_prdata in the completing cycle of every read",
}
EXPECTED_READS = 8


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--design", type=Path, nargs="+", required=True)
    parser.add_argument("--netlist", action="store_true")
    parser.add_argument("--cell-models", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.bench, *args.design]:
        if not path.is_file():
            fail(f"{args.name}: input {path} is missing")
    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        fail("SIM_RUN does not give the simulator's command")
    args.out.mkdir(parents=True, exist_ok=True)

    # the kit has RVT models only, and its LVT and SLVT cells have the same functions; the RTL
    # takes them too, for the clock gate cell
    sources = [str(path) for path in args.design]
    if args.netlist:
        netlist = args.out / "netlist_rvt_models.v"
        netlist.write_text(CELL_SUFFIX.sub(r"\1R\3", args.design[0].read_text()))
        sources[0] = str(netlist)
    models = sorted(args.cell_models.glob("asap7sc7p5t_*_RVT_*.v")) + [args.cell_models / "empty.v"]
    if len(models) < 6 or not all(path.is_file() for path in models):
        fail(f"cell models are missing in {args.cell_models}")
    sources += [str(path) for path in models]

    command = shlex.split(simulator) + ["reset_x_tb", str(args.bench), *sources]
    log_path = args.out / "simulation.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{args.name}: the simulation ran past {args.timeout} s")
    log_path.write_text(run.stdout)

    groups = {}
    start = None
    reads = None
    for line in run.stdout.splitlines():
        line = line.strip()
        if match := GROUP.match(line):
            groups[match.group(1)] = (int(match.group(2)), int(match.group(3)), float(match.group(4)))
        elif match := START.match(line):
            start = match.group(1) == "1"
        elif match := READS.match(line):
            reads = int(match.group(1))

    failures = 0
    if start is None:
        print(f"FAIL {args.name} start state: no report in {log_path}")
        failures += 1
    else:
        print(f"{'PASS' if start else 'FAIL'} {args.name} start state: outputs {'are' if start else 'are not'} unknown before reset")
        failures += 0 if start else 1
    for group, rule in GROUPS.items():
        if group not in groups:
            print(f"FAIL {args.name} {group}: no report in {log_path}")
            failures += 1
            continue
        count, unknown, first = groups[group]
        good = count > 0 and unknown == 0
        detail = f", first at {first:.2f} ns" if unknown else ""
        print(f"{'PASS' if good else 'FAIL'} {args.name} {group}: {unknown} of {count} samples unknown{detail} ({rule})")
        failures += 0 if good else 1
    if reads != EXPECTED_READS:
        print(f"FAIL {args.name} reads: {reads} of {EXPECTED_READS} completed")
        failures += 1
    else:
        print(f"PASS {args.name} reads: {reads} of {EXPECTED_READS} completed")
    if run.returncode != 0:
        print(f"FAIL {args.name} simulation: exit {run.returncode}, see {log_path}")
        failures += 1
    if failures:
        print(f"reset X check {args.name}: {failures} failures")
        sys.exit(1)
    print(f"reset X check {args.name}: no control output unknown after reset")


if __name__ == "__main__":
    main()
