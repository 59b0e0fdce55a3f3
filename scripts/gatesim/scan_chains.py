#!/usr/bin/env python3
import argparse
import re
import sys

import netlist

SCAN_CHAINS = 39
LANE_SCAN_CHAINS = 8
LANES = [f"u_lane{index}" for index in range(4)]

REPEATER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class ChainError(Exception):
    pass


def output_ports(module):
    if not hasattr(module, "output_nets"):
        module.output_nets = {}
        for bit, direction in module.ports.items():
            if direction == "output" and bit.startswith("scan_out["):
                module.output_nets.setdefault(module.net(bit), []).append(bit)
    return module.output_nets


# scan flops (by SI), lane scan inputs and scan_out ports that a net reaches
# through repeaters, each with the inversion on the way
def scan_loads(module, connections, net, seen):
    if net in seen:
        raise ChainError(f"net {net} reached twice through repeaters")
    seen.add(net)
    found = []
    for port in output_ports(module).get(net, []):
        found.append(("port", port, 0))
    for instance, pin in connections.get(net, []):
        if REPEATER.match(instance.cell) and pin == "A":
            parity = 1 if INVERTER.match(instance.cell) else 0
            output = instance.pins.get("Y")
            if output is None:
                continue
            for kind, item, inverted in scan_loads(module, connections, module.net(output), seen):
                found.append((kind, item, inverted ^ parity))
        elif SCAN_FLOP.match(instance.cell) and pin == "SI":
            found.append(("flop", instance, 0))
        elif instance.name in LANES and pin.startswith("scan_in["):
            found.append(("lane", (instance, pin), 0))
    return found


def describe(load):
    kind, item, _ = load
    if kind == "port":
        return f"port {item}"
    if kind == "flop":
        return f"{item.name}.SI"
    return f"{item[0].name}.{item[1]}"


# flops in shift order, inversion and end port of the chain from one net
def walk(module, connections, start, lane_chains):
    net = module.net(start)
    flops = []
    parity = 0
    visited = set()
    while True:
        loads = scan_loads(module, connections, net, set())
        if not loads:
            raise ChainError(f"net {net} reaches no scan flop and no scan_out port")
        if len(loads) > 1:
            raise ChainError(f"net {net} forks to {', '.join(describe(load) for load in loads)}")
        kind, item, inverted = loads[0]
        parity ^= inverted

        if kind == "port":
            return flops, parity, item

        if kind == "flop":
            if item.name in visited:
                raise ChainError(f"loop through {item.name}")
            visited.add(item.name)
            flops.append(item.name)
            parity ^= 1
            output = item.pins.get("QN")
            if output is None:
                raise ChainError(f"{item.name} has no QN net")
            net = module.net(output)
            continue

        instance, pin = item
        if (instance.name, pin) in visited:
            raise ChainError(f"loop through {instance.name}.{pin}")
        visited.add((instance.name, pin))
        chain = int(pin[len("scan_in["):-1])
        if chain not in lane_chains:
            raise ChainError(f"enters {instance.name}.{pin}, whose lane chain does not trace")
        lane_flops, lane_parity, lane_end = lane_chains[chain]
        flops.extend(f"{instance.name}/{name}" for name in lane_flops)
        parity ^= lane_parity
        output = instance.pins.get(lane_end)
        if output is None:
            raise ChainError(f"{instance.name}.{lane_end} is not connected")
        net = module.net(output)


def scan_flops(module):
    return [instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of are_top through the lane netlist, "
                                     "and write the length and inversion of each.")
    parser.add_argument("--lane", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    failures = []

    lane = netlist.read(args.lane)["are_lane"]
    lane_connections = lane.connections()
    lane_chains = {}
    for chain in range(LANE_SCAN_CHAINS):
        try:
            flops, parity, end = walk(lane, lane_connections, f"scan_in[{chain}]", {})
        except ChainError as error:
            failures.append(f"lane chain {chain}: {error}")
            continue
        if end != f"scan_out[{chain}]":
            failures.append(f"lane chain {chain}: starts on scan_in[{chain}] and ends on {end}")
        lane_chains[chain] = (flops, parity, end)
        print(f"lane chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, ends on {end}")

    top = netlist.read(args.top, {"are_lane": netlist.port_bits(lane)})["are_top"]
    top_connections = top.connections()
    chains = {}
    on_chains = []
    for chain in range(SCAN_CHAINS):
        try:
            flops, parity, end = walk(top, top_connections, f"scan_in[{chain}]", lane_chains)
        except ChainError as error:
            failures.append(f"chain {chain}: {error}")
            continue
        if end != f"scan_out[{chain}]":
            failures.append(f"chain {chain}: starts on scan_in[{chain}] and ends on {end}")
        chains[chain] = (len(flops), parity)
        on_chains.extend(flops)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, ends on {end}")

    # every scan flop of both levels on exactly one chain
    lane_instances = sorted(instance.name for instance in top.instances if instance.cell == "are_lane")
    if lane_instances != LANES:
        failures.append(f"lane instances are {', '.join(lane_instances)}, not {', '.join(LANES)}")
    everything = set(scan_flops(top))
    for instance in lane_instances:
        everything.update(f"{instance}/{name}" for name in scan_flops(lane))
    lane_count = len(scan_flops(lane))
    top_count = len(scan_flops(top))
    print(f"scan flops: lane {lane_count} x {len(lane_instances)} + top {top_count} = "
          f"{top_count + len(lane_instances) * lane_count}, on chains {len(on_chains)}")
    repeated = len(on_chains) - len(set(on_chains))
    if repeated:
        failures.append(f"{repeated} scan flops are on more than one chain")
    missing = sorted(everything - set(on_chains))
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, first {', '.join(missing[:5])}")

    for cell in sorted({instance.cell for instance in top.instances + lane.instances}):
        if re.match(r"^(DFF|DHL|DLL)", cell):
            count = sum(instance.cell == cell for instance in top.instances)
            count += len(lane_instances) * sum(instance.cell == cell for instance in lane.instances)
            print(f"note: {count} {cell} are not scan flops")

    with open(args.out, "w") as handle:
        for chain in range(SCAN_CHAINS):
            length, parity = chains.get(chain, (0, 0))
            handle.write(f"{chain} {length} {parity}\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print(f"scan trace: {SCAN_CHAINS} chains traced, every scan flop on one chain")


if __name__ == "__main__":
    try:
        main()
    except (netlist.NetlistError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"FAIL cannot read the netlists: {error}")
        sys.exit(1)
