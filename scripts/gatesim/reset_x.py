#!/usr/bin/env python3

import argparse
import os
import re
import sys
import time

import simulation

HERE = os.path.dirname(os.path.abspath(__file__))
CONTROL_OUTPUTS = ["gin_ready", "gout_valid", "sc_out_valid", "sc_in_ready", "ltx_valid", "lrx_credit",
                   "ahb_hreadyout", "ahb_hresp"]


def main():
    parser = argparse.ArgumentParser(description="Reset are_top from an unknown state at gate level in Icarus, "
                                     "and check that no control output is unknown after the reset.")
    parser.add_argument("--lane", help="lane netlist (default: the routed lane's 6_final.v)")
    parser.add_argument("--top", help="top netlist (default: 6_final.v, else written from 3_place.odb)")
    parser.add_argument("--work", default=os.path.join(simulation.ROOT, "build/gatesim/reset_x"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for the simulation")
    parser.add_argument("--period", type=float, default=1.25, help="core clock period in ns")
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
        files = simulation.sources(args.work, lane, top)
        image = simulation.build(args.work, "reset_x", os.path.join(HERE, "reset_x_tb.sv"), "reset_x_tb", files,
                                 defines=[f"CORE_PERIOD={args.period}"])
        output = simulation.run(["vvp", "-n", image], os.path.join(args.work, "reset_x_sim.log"), args.timeout)
    except (simulation.SimulationError, OSError) as error:
        print(f"FAIL {error}")
        print("RESET X FAIL")
        sys.exit(1)

    # one result for every control output, and the bench's own verdict
    reported = set()
    verdict = None
    for line in output.splitlines():
        match = re.match(r"^(?:FAIL )?output (\w+)", line)
        if match:
            reported.add(match.group(1))
            print(line)
            if line.startswith("FAIL"):
                failures.append(f"{match.group(1)} unknown")
        elif line.startswith(("RESET X PASS", "RESET X FAIL")):
            verdict = line
        elif line.startswith(("core_rst_n released", "note:")):
            print(line)
        elif line.startswith("FAIL"):
            print(line)
            failures.append(line[5:])
    missing = [name for name in CONTROL_OUTPUTS if name not in reported]
    if missing:
        failures.append(f"simulation reported nothing for {', '.join(missing)}")
    if verdict is None:
        failures.append("simulation printed no verdict")
    elif verdict.startswith("RESET X FAIL") and not failures:
        failures.append(verdict)
    else:
        print(f"bench: {verdict}")

    print(f"run time {time.time() - start:.0f} s")
    if failures:
        print(f"FAIL {len(failures)} item(s): {'; '.join(failures)}")
        print("RESET X FAIL")
        sys.exit(1)
    print("RESET X PASS")


if __name__ == "__main__":
    main()
