#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time

import simulation

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 39


def main():
    parser = argparse.ArgumentParser(description="Shift a pseudo-random pattern through every scan chain of "
                                     "are_top at gate level in Icarus.")
    parser.add_argument("--lane", help="lane netlist (default: the routed lane's 6_final.v)")
    parser.add_argument("--top", help="top netlist (default: 6_final.v, else written from 3_place.odb)")
    parser.add_argument("--work", default=os.path.join(simulation.ROOT, "build/gatesim/scan_shift"))
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulation")
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    failures = []

    try:
        lane, top, note = simulation.netlists(args.work, args.lane, args.top)
        print(f"lane netlist: {lane}")
        print(f"top netlist: {top}")
        if note:
            print(f"note: {note}")

        # expected lengths and inversions from the netlists alone
        table = os.path.join(args.work, "chains.txt")
        code, output = simulation.execute(
            [sys.executable, os.path.join(HERE, "scan_chains.py"), "--lane", lane, "--top", top, "--out", table],
            os.path.join(args.work, "trace.log"), 300)
        print(output, end="")
        if code != 0 or not os.path.exists(table):
            failures.append("chain trace")

        files = simulation.sources(args.work, lane, top, lean=True)
        image = simulation.build(args.work, "scan_shift", os.path.join(HERE, "scan_shift_tb.sv"), "scan_shift_tb", files)
        output = simulation.run(["vvp", "-n", image, f"+chains={table}"],
                                os.path.join(args.work, "scan_shift_sim.log"), args.timeout)
    except (simulation.SimulationError, OSError) as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)

    # every chain reported once, and the bench's own verdict
    reported = set()
    verdict = None
    for line in output.splitlines():
        match = re.match(r"^chain (\d+) ok: ", line) or re.match(r"^FAIL chain (\d+): ", line)
        if match:
            reported.add(int(match.group(1)))
            print(line)
            if line.startswith("FAIL"):
                failures.append(f"chain {match.group(1)} in simulation")
        elif line.startswith(("SCAN SHIFT PASS", "SCAN SHIFT FAIL")):
            verdict = line
        elif line.startswith("FAIL"):
            print(line)
            failures.append(line[5:])
    missing = sorted(set(range(CHAINS)) - reported)
    if missing:
        failures.append(f"simulation reported no result for chains {missing}")
    if verdict is None:
        failures.append("simulation printed no verdict")
    elif verdict.startswith("SCAN SHIFT FAIL") and not failures:
        failures.append(verdict)
    else:
        print(f"bench: {verdict}")

    print(f"run time {time.time() - start:.0f} s")
    if failures:
        print(f"FAIL {len(failures)} item(s): {'; '.join(failures)}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
