"""Fan-in cones of the changed registers of a functional ECO, as Tcl.

Reads the resynthesized netlist, flattened by yosys into JSON, and writes
the cells to copy into the routed database with their pins, the registers
that they feed, and where each cone starts: a register's output, a port or
a constant cell. Gate and net names of the two netlists differ, register
names do not.
"""

import argparse
import json
import re

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")


def tcl(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", default="are_top")
    parser.add_argument("--registers", nargs="+", required=True,
                        help="regular expressions of the changed registers' names")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.json) as handle:
        module = json.load(handle)["modules"][args.top]
    cells = module["cells"]
    ports = module["ports"]

    # the driver of every bit
    drivers = {}
    for name, port in ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index, len(port["bits"]))
    for name, cell in cells.items():
        directions = cell.get("port_directions")
        if not directions:
            raise SystemExit(f"cell {name} of type {cell['type']} has no port directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    if bit in drivers:
                        raise SystemExit(f"bit {bit} has two drivers")
                    drivers[bit] = ("cell", name, pin)

    def is_sequential(name):
        return bool(SEQUENTIAL.match(cells[name]["type"]))

    def is_macro(name):
        return not cells[name]["type"].endswith(tuple(["_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"]))

    registers = sorted(name for name in cells
                       if is_sequential(name) and any(re.fullmatch(pattern, name) for pattern in args.registers))
    for pattern in args.registers:
        if not any(re.fullmatch(pattern, name) for name in registers):
            raise SystemExit(f"no register matches {pattern}")

    # cones, from each register's D back to registers, ports and macros
    cone = set()
    starts = {}
    work = []
    for register in registers:
        cell = cells[register]
        if cell["type"].startswith(("ASYNC", "ICG", "DHL", "DLL")):
            raise SystemExit(f"register {register} is a {cell['type']}, which the ECO can't copy")
        work.extend(cell["connections"]["D"])
    while work:
        bit = work.pop()
        if bit in ("0", "1", "x", "z"):
            raise SystemExit(f"constant {bit} in a cone: the netlist should carry tie cells")
        if bit in starts:
            continue
        if bit not in drivers:
            raise SystemExit(f"bit {bit} has no driver")
        driver = drivers[bit]
        if driver[0] == "port":
            starts[bit] = ("port", driver[1] if driver[3] == 1 else f"{driver[1]}[{driver[2]}]")
            continue
        name, pin = driver[1], driver[2]
        if is_sequential(name) or is_macro(name):
            starts[bit] = ("pin", name, pin)
            continue
        if name in cone:
            continue
        cone.add(name)
        cell = cells[name]
        for input_pin, bits in cell["connections"].items():
            if cell["port_directions"][input_pin] == "input":
                work.extend(bits)

    # copied cells in order, each after the cells that drive it
    copied = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        cell = cells[name]
        for pin, bits in sorted(cell["connections"].items()):
            if cell["port_directions"][pin] != "input":
                continue
            for bit in bits:
                driver = drivers.get(bit)
                if bit not in starts and driver and driver[0] == "cell" and driver[1] in cone:
                    visit(driver[1])
        copied.append(name)

    for name in sorted(cone):
        visit(name)

    # new nets for the bits that a copied cell drives
    cell_names = {name: f"{args.prefix}_cell_{index}" for index, name in enumerate(copied)}
    net_names = {}

    def net_of(bit):
        if bit in starts:
            return ["start"] + list(starts[bit])
        driver = drivers[bit]
        if driver[0] == "cell" and driver[1] in cone:
            if bit not in net_names:
                net_names[bit] = f"{args.prefix}_net_{len(net_names)}"
            return ["net", net_names[bit]]
        if driver[0] == "cell" and driver[1] in registers:
            return ["start", "pin", driver[1], driver[2]]
        raise SystemExit(f"bit {bit} is neither a cone start nor driven in the cone")

    lines = []
    lines.append("# written by flow/scripts/eco_cones.py from " + args.json)
    lines.append("set eco_cells {")
    for name in copied:
        cell = cells[name]
        pins = []
        for pin, bits in sorted(cell["connections"].items()):
            if len(bits) != 1:
                raise SystemExit(f"pin {name}/{pin} has {len(bits)} bits")
            direction = cell["port_directions"][pin]
            if direction == "output":
                if bits[0] not in net_names:
                    net_names[bits[0]] = f"{args.prefix}_net_{len(net_names)}"
                pins.append([pin, "output", net_names[bits[0]]])
            else:
                pins.append([pin] + net_of(bits[0]))
        lines.append("  " + tcl(" ".join([cell_names[name], cell["type"], tcl(name),
                                           tcl(" ".join(tcl(" ".join(tcl(x) for x in pin)) for pin in pins))])))
    lines.append("}")

    lines.append("set eco_registers {")
    for register in registers:
        cell = cells[register]
        data = net_of(cell["connections"]["D"][0])
        lines.append("  " + tcl(" ".join([tcl(register), cell["type"], tcl(" ".join(tcl(x) for x in data))])))
    lines.append("}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(registers)} registers, {len(copied)} cells copied, {len(starts)} cone starts, "
          f"{len(net_names)} new nets")


if __name__ == "__main__":
    main()
