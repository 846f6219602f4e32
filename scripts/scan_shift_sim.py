#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"^(\s*\w+_ASAP7_75t_)(L|SL)(\s)", re.MULTILINE)
SCAN_INSTANCE = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\w\S*)\s*\(", re.MULTILINE)
CHAIN_HEADER = re.compile(r"^chain (\d+) (\S+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
RESULT = re.compile(
    r"^chain (\d+) port (\d+) clock (\S+) length (\d+): (\d+) bits compared, (\d+) mismatches, first at bit (-?\d+)$"
)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = CHAIN_HEADER.match(line)
        if header:
            index, clock, port_in, port_out, length = header.groups()
            if port_in != port_out:
                fail(f"chain list line {number}: chain {index} enters at scan_in[{port_in}] and leaves at scan_out[{port_out}]")
            chains.append({"index": int(index), "clock": clock, "port": int(port_in), "length": int(length), "flops": []})
        elif line.startswith("  ") and chains:
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
        else:
            fail(f"chain list line {number} cannot be read: {line!r}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--cell-models", type=Path, required=True)
    parser.add_argument("--memory-models", type=Path, nargs="+", required=True)
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--min-chains", type=int, required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench, *args.memory_models]:
        if not path.is_file():
            fail(f"input {path} is missing")
    simulator = os.environ.get("SIM_RUN", "")
    if not simulator:
        fail("SIM_RUN does not give the simulator's command")

    # chain list against the netlist
    chains = read_chains(args.chains)
    if not chains:
        fail(f"{args.chains} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['index']} lists {len(chain['flops'])} flops but gives its length as {chain['length']}")
        if chain["clock"] not in ("pix_clk", "pclk"):
            fail(f"chain {chain['index']} is on clock {chain['clock']}, which is neither pix_clk nor pclk")
    ports = [chain["port"] for chain in chains]
    if len(set(ports)) != len(ports):
        fail("two chains share a scan port")
    verdict = "PASS" if len(chains) >= args.min_chains else "FAIL"
    print(f"{verdict} chain count: {len(chains)} chains, at least {args.min_chains}")
    if verdict == "FAIL":
        sys.exit(1)

    netlist = args.netlist.read_text()
    scan_flops = {name.lstrip("\\") for _, name in SCAN_INSTANCE.findall(netlist)}
    listed = [flop for chain in chains for flop in chain["flops"]]
    unlisted = scan_flops - set(listed)
    missing = set(listed) - scan_flops
    if len(listed) != len(set(listed)):
        fail("a flop is listed in more than one chain place")
    if unlisted or missing:
        fail(
            f"chain list and netlist disagree: {len(unlisted)} scan flops in no chain"
            f"{' (first ' + sorted(unlisted)[0] + ')' if unlisted else ''}, {len(missing)} listed flops not in the netlist"
            f"{' (first ' + sorted(missing)[0] + ')' if missing else ''}"
        )
    print(f"chain list: {len(chains)} chains hold all {len(scan_flops)} scan flops of the netlist")

    # the kit has RVT models only, and its LVT and SLVT cells have the same functions
    args.out.mkdir(parents=True, exist_ok=True)
    sim_netlist = args.out / "netlist_rvt_models.v"
    sim_netlist.write_text(CELL_SUFFIX.sub(r"\1R\3", netlist))

    longest = max(chain["length"] for chain in chains)
    width = max(ports) + 1
    with open(args.out / "scan_chains.svh", "w") as header:
        header.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
        header.write(f"localparam int SCAN_PORTS = {width};\n")
        header.write(f"localparam int LONGEST_CHAIN = {longest};\n")
        header.write(f"localparam int CHAIN_PORT [CHAIN_COUNT] = '{{{', '.join(str(c['port']) for c in chains)}}};\n")
        header.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{', '.join(str(c['length']) for c in chains)}}};\n")
        header.write(
            f"localparam bit CHAIN_ON_PCLK [CHAIN_COUNT] = '{{{', '.join('1' if c['clock'] == 'pclk' else '0' for c in chains)}}};\n"
        )

    models = sorted(args.cell_models.glob("asap7sc7p5t_*_RVT_*.v")) + [args.cell_models / "empty.v"]
    if len(models) < 6 or not all(path.is_file() for path in models):
        fail(f"cell models are missing in {args.cell_models}")
    command = shlex.split(simulator) + [
        "scan_shift_tb",
        f"+incdir+{args.out}",
        str(args.bench),
        str(sim_netlist),
        *map(str, models),
        *map(str, args.memory_models),
    ]
    log_path = args.out / "simulation.log"
    try:
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s")
    log_path.write_text(run.stdout)

    results = {}
    for line in run.stdout.splitlines():
        match = RESULT.match(line.strip())
        if match:
            index, port, clock, length, compared, mismatches, first = match.groups()
            results[int(index)] = (int(port), clock, int(length), int(compared), int(mismatches), int(first))

    failures = 0
    for position, chain in enumerate(chains):
        if position not in results:
            print(f"FAIL chain {chain['index']}: no result in {log_path}")
            failures += 1
            continue
        port, clock, length, compared, mismatches, first = results[position]
        good = mismatches == 0 and compared > 0 and port == chain["port"] and length == chain["length"]
        detail = f", first wrong bit {first}" if mismatches else ""
        print(
            f"{'PASS' if good else 'FAIL'} chain {chain['index']} scan_in[{port}] to scan_out[{port}] on {clock}, "
            f"{length} flops: {compared} bits compared, {mismatches} wrong{detail}"
        )
        failures += 0 if good else 1
    if run.returncode != 0:
        print(f"FAIL simulation: exit {run.returncode}, see {log_path}")
        failures += 1
    if failures:
        print(f"scan shift: {failures} failures")
        sys.exit(1)
    print(f"scan shift: every one of {len(chains)} chains shifts its pattern in exactly its length")


if __name__ == "__main__":
    main()
