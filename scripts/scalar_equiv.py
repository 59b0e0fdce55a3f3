#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL_TOP = "are_scalar"
SUBMODULES = ["u_adder", "u_divide", "u_sqrt"]
LIBRARY_GROUPS = ["AO", "OA", "INVBUF", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "SLVT"]
RTL_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
GATES = {"$_AND_", "$_OR_", "$_NOT_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_",
         "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_BUF_"}
FLOP_SUFFIX = re.compile(r"\$_[A-Z0-9]+_(?:[A-Z0-9]+_)?$")


def cannot_run(message):
    print(f"scalar_equiv: FAIL: cannot run: {message}")
    sys.exit(1)


class Clock:
    def __init__(self, seconds):
        self.started = time.time()
        self.seconds = seconds

    def elapsed(self):
        return time.time() - self.started

    def left(self):
        left = self.seconds - self.elapsed()
        if left <= 0:
            cannot_run(f"time-out of {self.seconds:.0f} s")
        return left


def yosys(name, script, out, clock):
    (out / f"{name}.ys").write_text(script)
    log = out / f"{name}.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(out / f"{name}.ys")], cwd=ROOT,
                                stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, timeout=clock.left())
    except subprocess.TimeoutExpired:
        cannot_run(f"yosys {name} ran past the time-out of {clock.seconds:.0f} s ({log})")
    except OSError as error:
        cannot_run(f"yosys: {error}")
    return result.returncode == 0, log


def read_json(path, module):
    try:
        return json.loads(path.read_text())["modules"][module]
    except (OSError, ValueError, KeyError) as error:
        cannot_run(f"{path} unreadable: {error}")


def libraries(source, work):
    work.mkdir(parents=True, exist_ok=True)
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(source.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                cannot_run(f"no {group} {threshold} library in {source}")
            library = found[0]
            if library.suffix != ".gz":
                files.append(library)
                continue
            plain = work / library.name[:-3]
            if not plain.exists() or plain.stat().st_mtime < library.stat().st_mtime:
                with gzip.open(library, "rb") as packed, open(plain, "wb") as target:
                    shutil.copyfileobj(packed, target)
            files.append(plain)
    return files


def bit_names(netnames):
    names = collections.defaultdict(set)
    for name, net in netnames.items():
        if net.get("hide_name"):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
            names[bit].add(f"{name}[{index}]")
            if width == 1:
                names[bit].add(name)
    return names


def read_encodings(path):
    encodings = {}
    codes = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == ".fsm" and len(fields) == 3:
            codes = encodings.setdefault(fields[2], [])
        elif fields and fields[0] == ".map" and len(fields) == 3 and codes is not None:
            codes.append((fields[1], fields[2]))
        elif fields:
            cannot_run(f"unread line in {path}: {line}")
    return encodings


def width_parameter(value):
    return format(value, "032b")


class Side:
    def __init__(self, module):
        self.module = module
        self.last_bit = max([bit for net in module["netnames"].values() for bit in net["bits"]
                             if isinstance(bit, int)] + [1])
        self.added = {}
        self.points = {}

    def bit(self):
        self.last_bit += 1
        return self.last_bit

    def cell(self, kind, parameters, connections):
        directions = {port: "output" if port == "Y" else "input" for port in connections}
        self.added[f"$added{len(self.added)}"] = {"hide_name": 1, "type": kind, "parameters": parameters,
                                                  "attributes": {}, "port_directions": directions,
                                                  "connections": connections}

    def point(self, name, bit):
        self.points[f"register:{name}"] = {"hide_name": 0, "bits": [bit], "attributes": {}}

    # every name but the ports and the compared points is dropped, so that equiv_make pairs nothing else
    def json(self, name):
        cells = {f"$cell{n}": dict(cell, hide_name=1) for n, cell in enumerate(self.module["cells"].values())}
        cells.update(self.added)
        netnames = {port: self.module["netnames"][port] for port in self.module["ports"]}
        netnames.update(self.points)
        module = {"attributes": {}, "ports": self.module["ports"], "cells": cells, "netnames": netnames}
        return json.dumps({"creator": "scalar_equiv", "modules": {name: module}})

    # registers removed, each pair read from an input of its own, the others left undriven and so free
    def cut_json(self, name, cuts):
        cells = {f"$cell{n}": dict(cell, hide_name=1) for n, cell in enumerate(self.module["cells"].values())
                 if cell["type"] not in RTL_FLOPS and cell["type"] != "$_DFF_P_"}
        ports = dict(self.module["ports"])
        netnames = {port: self.module["netnames"][port] for port in self.module["ports"]}
        for point, (state, inverted) in cuts.items():
            value = self.bit()
            ports[f"register:{point}"] = {"direction": "input", "bits": [value]}
            netnames[f"register:{point}"] = {"hide_name": 0, "bits": [value], "attributes": {}}
            cells[f"$cut{len(cells)}"] = {"hide_name": 1, "type": "$_NOT_" if inverted else "$_BUF_", "parameters": {},
                                          "attributes": {}, "port_directions": {"A": "input", "Y": "output"},
                                          "connections": {"A": [value], "Y": [state]}}
        module = {"attributes": {}, "ports": ports, "cells": cells, "netnames": netnames}
        return json.dumps({"creator": "scalar_equiv", "modules": {name: module}})


def group_of(name):
    first = name.split(".")[0]
    return f"registers of {first}" if first in SUBMODULES else f"registers of {RTL_TOP}"


def main():
    parser = argparse.ArgumentParser(description="the synthesized scalar unit against its RTL, register by register")
    parser.add_argument("--netlist", default="build/flow/results/asap7/are_top/base/1_2_yosys.v")
    parser.add_argument("--module", default="are_scalar$are_top.u_scalar")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", help="ASAP7 NLDM folder (default $PLATFORM_DIR/lib/NLDM)")
    parser.add_argument("--out", default="build/scalar_equiv")
    parser.add_argument("--depth", type=int, default=1, help="induction depth in cycles")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=900, help="seconds for the whole check")
    args = parser.parse_args()
    clock = Clock(args.timeout)

    # inputs
    netlist = ROOT / args.netlist
    if not netlist.is_file():
        cannot_run(f"no netlist {args.netlist}")
    try:
        design = json.loads((ROOT / args.design).read_text())
        sources = [ROOT / name for name in design["files"]]
        includes = [ROOT / name for name in design.get("inc") or []]
    except (OSError, ValueError, KeyError, TypeError) as error:
        cannot_run(f"design {args.design}: {error}")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        cannot_run(f"no RTL {' '.join(missing)}")
    platform = os.environ.get("PLATFORM_DIR") or "/opt/orfs/flow/platforms/asap7"
    liberty = pathlib.Path(args.liberty or f"{platform}/lib/NLDM")
    if not liberty.is_dir():
        cannot_run(f"no liberty folder {liberty}")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["rtl", "netlist", "proof", "outputs"]:
        for suffix in [".ys", ".log", ".json"]:
            (out / f"{stale}{suffix}").unlink(missing_ok=True)
    for stale in ["rtl_constants.json", "gold.json", "gate.json", "gold_cut.json", "gate_cut.json", "fsm_encoding.txt",
                  "status.txt", "outputs.txt", "report.txt"]:
        (out / stale).unlink(missing_ok=True)
    cells = libraries(liberty, out / "liberty")

    # rtl, with its state encoding as synthesis recodes it
    # the second copy only names the registers that synthesis can tie off; each tie is proven below, not trusted
    include_options = "".join(f" -I {path}" for path in includes)
    script = f"""read_slang -j {args.threads}{include_options} --top {RTL_TOP} {' '.join(map(str, sources))}
hierarchy -check -top {RTL_TOP}
proc
flatten -noscopeinfo
opt_clean
design -save rtl
opt_expr
opt_clean
opt -nodffe -nosdff
fsm -encfile {out}/fsm_encoding.txt
design -load rtl
memory -nordff
opt_clean
write_json {out}/rtl.json
opt -full
opt_dff -sat
opt_clean
write_json {out}/rtl_constants.json
"""
    passed, log = yosys("rtl", script, out, clock)
    if not passed:
        cannot_run(f"yosys could not read the RTL ({log})")

    # netlist, with the kit's cell functions
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in cells)
    script += f"""read_verilog {netlist}
hierarchy -check -top {args.module}
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
opt_clean
write_json {out}/netlist.json
"""
    passed, log = yosys("netlist", script, out, clock)
    if not passed:
        # the kit's clock gates have no function, so read_liberty skips them and they show up here
        undefined = re.findall(r"Module `\\?(\S+?)' referenced in module .* is not part of the design",
                               log.read_text(errors="replace"))
        reason = f"cells without a model: {', '.join(sorted(set(undefined)))}" if undefined else "see the log"
        cannot_run(f"yosys could not read module {args.module} of {args.netlist}, {reason} ({log})")

    rtl = read_json(out / "rtl.json", RTL_TOP)
    constants_module = read_json(out / "rtl_constants.json", RTL_TOP)
    gate_module = read_json(out / "netlist.json", args.module)
    encodings = read_encodings(out / "fsm_encoding.txt")

    # ports
    if set(rtl["ports"]) != set(gate_module["ports"]):
        cannot_run(f"ports differ: RTL only {sorted(set(rtl['ports']) - set(gate_module['ports']))}, "
                   f"netlist only {sorted(set(gate_module['ports']) - set(rtl['ports']))}")
    for name, port in rtl["ports"].items():
        other = gate_module["ports"][name]
        if len(port["bits"]) != len(other["bits"]) or port["direction"] != other["direction"]:
            cannot_run(f"port {name} differs in width or direction")

    # netlist registers, named after their instances
    gate = Side(gate_module)
    names_of_bit = collections.defaultdict(set)
    for name, net in gate_module["netnames"].items():
        for bit in net["bits"]:
            names_of_bit[bit].add(name)
    gate_registers = {}
    gate_flops = {}
    for name, cell in gate_module["cells"].items():
        if cell["type"] in GATES:
            continue
        if cell["type"] != "$_DFF_P_":
            cannot_run(f"netlist cell {name} of type {cell['type']} has no model here")
        if cell["connections"]["C"] != gate_module["ports"]["core_clk"]["bits"]:
            cannot_run(f"netlist register {name} is not clocked by core_clk")
        state = cell["connections"]["Q"][0]
        pins = [net for net in names_of_bit[state] if net.endswith((".IQ", ".IQN"))]
        if len(pins) != 1:
            cannot_run(f"netlist register {name}: no single state pin among {sorted(names_of_bit[state])}")
        instance, pin = pins[0].rsplit(".", 1)
        register = FLOP_SUFFIX.sub("", instance)
        if register in gate_registers:
            cannot_run(f"two netlist registers named {register}")
        gate_flops[register] = (state, pin == "IQN")
        if pin == "IQN":
            value = gate.bit()
            gate.cell("$_NOT_", {}, {"A": [state], "Y": [value]})
            state = value
        gate_registers[register] = state

    # rtl registers
    gold = Side(rtl)
    aliases = bit_names(rtl["netnames"])
    gold_registers = []
    for name, cell in rtl["cells"].items():
        if cell["type"] in RTL_FLOPS:
            if cell["connections"]["CLK"] != rtl["ports"]["core_clk"]["bits"]:
                cannot_run(f"RTL register {name} is not clocked by core_clk")
            gold_registers.extend(cell["connections"]["Q"])
        elif not cell["type"].startswith("$") or re.search(r"dff|dlatch|mem|sr$", cell["type"]):
            cannot_run(f"RTL cell {name} of type {cell['type']} is not handled")

    # recoded state registers
    lines = []
    points = {}
    encoded_bits = set()
    for signal, codes in encodings.items():
        if signal not in rtl["netnames"]:
            cannot_run(f"state register {signal} of the encoding is not in the RTL")
        width = len(codes[0][1])
        one_hot = all(len(new) == width and new.count("1") == 1 and set(new) <= {"1", "-"} for _, new in codes)
        positions = sorted(width - 1 - new.index("1") for _, new in codes if "1" in new)
        flops = sorted(name for name in gate_registers if re.fullmatch(re.escape(signal) + r"\[\d+\]", name))
        if not one_hot or positions != list(range(width)) or flops != sorted(f"{signal}[{k}]" for k in range(width)):
            cannot_run(f"encoding of {signal} ({len(codes)} codes over {width} bits) does not fit the netlist's "
                       f"registers {', '.join(flops) or 'none'}")
        state = rtl["netnames"][signal]["bits"]
        selects = []
        for old, new in codes:
            position = width - 1 - new.index("1")
            select = gold.bit()
            gold.cell("$eq", {"A_SIGNED": width_parameter(0), "B_SIGNED": width_parameter(0),
                              "A_WIDTH": width_parameter(len(state)), "B_WIDTH": width_parameter(len(state)),
                              "Y_WIDTH": width_parameter(1)},
                      {"A": state, "B": list(reversed(old)), "Y": [select]})
            gold.point(f"{signal}[{position}]", select)
            gate.point(f"{signal}[{position}]", gate_registers[f"{signal}[{position}]"])
            points[f"register:{signal}[{position}]"] = "state encoding"
            selects.append(select)
        # a state outside the codes has no partner, so the RTL must be shown never to enter one
        valid = gold.bit()
        gold.cell("$reduce_or", {"A_SIGNED": width_parameter(0), "A_WIDTH": width_parameter(len(selects)),
                                 "Y_WIDTH": width_parameter(1)}, {"A": selects, "Y": [valid]})
        gold.point(f"{signal}.valid", valid)
        gate.point(f"{signal}.valid", "1")
        points[f"register:{signal}.valid"] = "state encoding"
        encoded_bits.update(state)
        encoding = ", ".join(f"{old}->{signal}[{width - 1 - new.index('1')}]" for old, new in codes)
        lines.append(f"state {signal}: {len(codes)} codes, one-hot on the netlist's {width} registers ({encoding})")

    # pairs by name, then registers that the netlist holds constant
    constant_of = {}
    for bit, names in bit_names(constants_module["netnames"]).items():
        if bit in ("0", "1", "x"):
            constant_of.update(dict.fromkeys(names, bit))
    tied = {}
    unwritten = []
    gold_only = []
    paired = set()
    gold_cuts = {}
    gate_cuts = {}
    for bit in gold_registers:
        if bit in encoded_bits:
            continue
        partners = sorted(aliases[bit] & set(gate_registers))
        for partner in partners:
            gold.point(partner, bit)
            gate.point(partner, gate_registers[partner])
            points[f"register:{partner}"] = group_of(partner)
            paired.add(partner)
        if partners:
            gold_cuts[partners[0]] = (bit, False)
            gate_cuts[partners[0]] = gate_flops[partners[0]]
            continue
        name = min(aliases[bit]) if aliases[bit] else f"bit {bit}"
        values = {constant_of[alias] for alias in aliases[bit] if alias in constant_of}
        if values in ({"0"}, {"1"}):
            tied[name] = values.pop()
            gold.point(name, bit)
            gate.point(name, tied[name])
            points[f"register:{name}"] = "RTL registers that the netlist holds constant"
        elif values == {"x"}:
            unwritten.append(name)
        else:
            gold_only.append(name)
    gate_only = sorted(set(gate_registers) - paired - {name[len("register:"):] for name in points})

    # proof
    # equiv_simple is left out: a point that it proves is no longer assumed by equiv_induct, which then fails
    (out / "gold.json").write_text(gold.json("gold"))
    (out / "gate.json").write_text(gate.json("gate"))
    script = f"""read_json {out}/gold.json
read_json {out}/gate.json
equiv_make gold gate equiv
hierarchy -top equiv
equiv_induct -seq {args.depth}
tee -o {out}/status.txt equiv_status
"""
    passed, log = yosys("proof", script, out, clock)
    status = out / "status.txt"
    if not passed or not status.is_file():
        cannot_run(f"yosys could not run the proof ({log})")

    # outputs from every state with the pairs equal, not only from states that the induction reaches
    (out / "gold_cut.json").write_text(gold.cut_json("gold", gold_cuts))
    (out / "gate_cut.json").write_text(gate.cut_json("gate", gate_cuts))
    script = f"""read_json {out}/gold_cut.json
read_json {out}/gate_cut.json
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o {out}/outputs.txt equiv_status
"""
    passed, log = yosys("outputs", script, out, clock)
    if not passed or not (out / "outputs.txt").is_file():
        cannot_run(f"yosys could not run the check of the outputs ({log})")
    outputs_summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven",
                                (out / "outputs.txt").read_text())
    if not outputs_summary:
        cannot_run(f"unread {out / 'outputs.txt'}")
    outputs_total, outputs_proven = (int(number) for number in outputs_summary.groups())
    text = status.read_text()
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                        text)
    if not summary:
        cannot_run(f"unread {status}")
    total, proven, unproven = (int(number) for number in summary.groups())
    failing = []
    for gold_signal in re.findall(r"Unproven \$equiv \S+: (\\\S+(?: \[\d+\])?) ", text):
        match = re.fullmatch(r"\\(\S+)_gold(?: \[(\d+)\])?", gold_signal)
        if not match:
            cannot_run(f"unread point {gold_signal} in {status}")
        failing.append(match.group(1) + (f"[{match.group(2)}]" if match.group(2) else ""))
    if len(failing) != unproven:
        cannot_run(f"{unproven} unproven points, {len(failing)} read from {status}")

    # groups
    outputs = {f"{name}[{k}]" if len(port["bits"]) > 1 else name: "outputs"
               for name, port in rtl["ports"].items() if port["direction"] == "output"
               for k in range(len(port["bits"]))}
    points.update(outputs)
    if outputs_total != len(outputs):
        cannot_run(f"{outputs_total} points in the check of the outputs, {len(outputs)} output bits")
    if len(points) != total:
        cannot_run(f"{total} points in the proof, {len(points)} set up ({status})")
    unknown = [name for name in failing if name not in points]
    if unknown:
        cannot_run(f"unproven points that were not set up: {', '.join(unknown[:5])}")
    order = ["outputs", f"registers of {RTL_TOP}"] + [f"registers of {name}" for name in SUBMODULES] \
        + ["state encoding", "RTL registers that the netlist holds constant"]
    for group in order:
        members = [name for name, owner in points.items() if owner == group]
        bad = [name for name in failing if points[name] == group]
        lines.append(f"{group}: {len(members) - len(bad)} of {len(members)} proven")
        if group == "outputs":
            lines.append(f"outputs from any state with the pairs equal: {outputs_proven} of {outputs_total} proven")
    for name, value in sorted(tied.items()):
        lines.append(f"note: {name} is {value} in the netlist and is proven to stay {value} in the RTL")
    if unwritten:
        lines.append(f"note: {len(unwritten)} register bits of the mapped RTL are never written, so they hold no "
                     f"state of the RTL and have no partner: {', '.join(unwritten)}")
    if gold_only:
        lines.append(f"note: {len(gold_only)} RTL registers have no partner: {', '.join(gold_only)}")
    if gate_only:
        lines.append(f"note: {len(gate_only)} netlist registers have no partner: {', '.join(gate_only)}")
    for name in failing[:20]:
        lines.append(f"unproven: {name.replace('register:', '', 1)}")
    if len(failing) > 20:
        lines.append(f"unproven: {len(failing) - 20} more in {status}")
    failed = unproven > 0 or proven != total or outputs_proven != outputs_total
    lines.append(f"scalar_equiv: {'FAIL' if failed else 'PASS'}: {proven} of {total} points proven "
                 f"({len(outputs)} output bits, {len(paired)} register pairs, "
                 f"{sum(owner == 'state encoding' for owner in points.values())} state points, {len(tied)} constants) "
                 f"in {clock.elapsed():.0f} s")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
