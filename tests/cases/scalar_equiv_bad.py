#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
NETLIST = "build/flow/results/asap7/are_top/base/1_2_yosys.v"
SCALAR = "are_scalar$are_top.u_scalar"
DIVIDE = "are_fp32_div$are_top.u_scalar.u_divide"
# kit cells with the same pins and a different function
SWAPS = {
    "AND2x2_ASAP7_75t_L": "OR2x2_ASAP7_75t_L",
    "OR2x2_ASAP7_75t_L": "AND2x2_ASAP7_75t_L",
    "NAND2x1_ASAP7_75t_L": "NOR2x1_ASAP7_75t_L",
    "NOR2x1_ASAP7_75t_L": "NAND2x1_ASAP7_75t_L",
    "AO21x1_ASAP7_75t_L": "OA21x2_ASAP7_75t_L",
    "OA21x2_ASAP7_75t_L": "AO21x1_ASAP7_75t_L",
    "XOR2x2_ASAP7_75t_L": "XNOR2x2_ASAP7_75t_L",
    "XNOR2x2_ASAP7_75t_L": "XOR2x2_ASAP7_75t_L",
}
FLOP = re.compile(r"(DFFHQNx\d_ASAP7_75t_\w+ \\(\S+?)\$_\S+\s+\(\s*\.CLK\(\w+\),\s*\.D\()([^)]+)(\),)")


def module_span(text, name):
    start = text.find(f"module \\{name} ")
    if start < 0:
        sys.exit(f"scalar_equiv_bad: no module {name} in the netlist")
    return start, text.index("endmodule", start)


def changed_gate(text, module, net):
    start, end = module_span(text, module)
    gate = re.compile(r"(\w+_ASAP7_75t_\w+) (\S+) \(((?:(?!\);).)*?\.Y\(" + re.escape(net) + r"\))", re.S)
    found = gate.search(text, start, end)
    if not found or found.group(1) not in SWAPS:
        return None
    kind = found.group(1)
    mutant = text[:found.start(1)] + SWAPS[kind] + text[found.end(1):]
    return mutant, f"{kind} {found.group(2)} made {SWAPS[kind]}"


def changed_next_state(text, module, register):
    start, end = module_span(text, module)
    for flop in FLOP.finditer(text, start, end):
        if flop.group(2).startswith(register):
            changed = changed_gate(text, module, flop.group(3).strip())
            if changed:
                return changed[0], f"{changed[1]}, before {flop.group(2)}"
    sys.exit(f"scalar_equiv_bad: no gate of a known function drives a {register} register")


def swapped_inputs(text, first, second):
    start, end = module_span(text, SCALAR)
    flops = {flop.group(2): flop for flop in FLOP.finditer(text, start, end)}
    if first not in flops or second not in flops:
        sys.exit(f"scalar_equiv_bad: no registers {first} and {second} in u_scalar")
    edits = sorted([(flops[first].span(3), flops[second].group(3)), (flops[second].span(3), flops[first].group(3))],
                   reverse=True)
    for (left, right), net in edits:
        text = text[:left] + net + text[right:]
    return text, f"D inputs of u_scalar.{first} and {second} swapped"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=NETLIST)
    parser.add_argument("--out", default="build/scalar_equiv_bad")
    args = parser.parse_args()
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    python = os.environ.get("PYTHON_EXE") or sys.executable
    text = (ROOT / args.netlist).read_text()

    divide_text, divide_note = changed_next_state(text, DIVIDE, "remainder_q")
    engine_text, engine_note = swapped_inputs(text, "engine_state_q[1]", "engine_state_q[2]")
    output = changed_gate(text, SCALAR, "sc_in_ready")
    if not output:
        sys.exit("scalar_equiv_bad: no gate of a known function drives sc_in_ready")
    output_text, output_note = output
    (out / "divide_gate.v").write_text(divide_text)
    (out / "engine_swap.v").write_text(engine_text)
    (out / "output_gate.v").write_text(output_text)

    # case, netlist, what the check must print
    cases = [
        ("divide_gate", out / "divide_gate.v", divide_note, r"^registers of u_divide: (\d+) of (\d+) proven$"),
        ("engine_swap", out / "engine_swap.v", engine_note, r"^state encoding: (\d+) of (\d+) proven$"),
        ("output_gate", out / "output_gate.v", f"{output_note}, before sc_in_ready",
         r"^outputs from any state with the pairs equal: (\d+) of (\d+) proven$"),
        ("missing_netlist", out / "missing.v", "no netlist", r"^scalar_equiv: FAIL: cannot run: no netlist"),
    ]
    status = 0
    for name, netlist, note, expected in cases:
        log = out / f"{name}.log"
        command = [python, str(ROOT / "scripts/scalar_equiv.py"), "--netlist", str(netlist),
                   "--out", str(out / name)]
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        lines = log.read_text().splitlines()
        found = [re.match(expected, line) for line in lines]
        found = [match for match in found if match]
        caught = result.returncode != 0 and found and (not found[0].groups() or found[0].group(1) != found[0].group(2))
        verdict = "failed as it must" if caught else "was not caught"
        shown = lines[-1] if lines else "no output"
        print(f"{name} ({note}): {verdict}: {found[0].group(0) if found else shown}")
        unproven = [line for line in lines if line.startswith("unproven:")]
        if unproven:
            print(f"  {unproven[0]}{f' and {len(unproven) - 1} more lines' if len(unproven) > 1 else ''}")
        if not caught:
            status = 1
    print(f"scalar_equiv_bad: {'PASS' if status == 0 else 'FAIL'}")
    sys.exit(status)


if __name__ == "__main__":
    main()
