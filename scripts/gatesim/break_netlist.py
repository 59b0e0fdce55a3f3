#!/usr/bin/env python3

import argparse
import re
import sys

import netlist
import scan_chains


def statement(text, name):
    escaped = "\\" + name + " " if not re.fullmatch(r"[A-Za-z_]\w*", name) else name
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(.*?\);", text, flags=re.S | re.M)
    if not match:
        sys.exit(f"FAIL no instance {name}")
    return match.start(), match.end()


def pin(text, name, pin_name):
    start, end = statement(text, name)
    match = re.search(r"\." + pin_name + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"FAIL {name} has no pin {pin_name}")
    return match.group(1), start + match.start(1), start + match.end(1)


def reconnect(text, name, pin_name, net):
    _, start, end = pin(text, name, pin_name)
    return text[:start] + net + text[end:]


def chain_flop(path, chain, position):
    lane = netlist.read(path)["are_lane"]
    flops, _, _ = scan_chains.walk(lane, lane.connections(), f"scan_in[{chain}]", {})
    return flops[position]


def tie_cell(text, cell, pin_name, net, name):
    declaration = f" wire {net};\n"
    instance = f" {cell} {name} (.{pin_name}({net}));\n"
    position = text.rindex("endmodule")
    text = text[:position] + instance + text[position:]
    position = text.index("\n wire ") + 1
    return text[:position] + declaration + text[position:]


def main():
    parser = argparse.ArgumentParser(description="Write a broken copy of a netlist for the gate-level checks.")
    parser.add_argument("fault", choices=["swap-scan", "open-scan", "scan-enable", "tie-reset"],
                        help="swap-scan (lane): the 100th flops of chains 1 and 2 trade scan inputs; "
                        "open-scan (lane): the 100th flop of chain 4 has SI open; "
                        "scan-enable (lane): the 100th flop of chain 3 has SE on a tie-low cell; "
                        "tie-reset (top): both flops of the core reset synchronizer lose their reset input")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    with open(args.input) as handle:
        text = handle.read()
    suffix = re.search(r"_ASAP7_75t_(L|SL|R)\b", text).group(1)

    if args.fault == "swap-scan":
        first = chain_flop(args.input, 1, 100)
        second = chain_flop(args.input, 2, 100)
        first_net = pin(text, first, "SI")[0]
        second_net = pin(text, second, "SI")[0]
        text = reconnect(text, first, "SI", second_net)
        text = reconnect(text, second, "SI", first_net)
        print(f"{first}.SI: {first_net.strip()} -> {second_net.strip()}")
        print(f"{second}.SI: {second_net.strip()} -> {first_net.strip()}")
    elif args.fault == "open-scan":
        flop = chain_flop(args.input, 4, 100)
        old = pin(text, flop, "SI")[0]
        text = reconnect(text, flop, "SI", "")
        print(f"{flop}.SI: {old.strip()} -> open")
    elif args.fault == "scan-enable":
        flop = chain_flop(args.input, 3, 100)
        old = pin(text, flop, "SE")[0]
        text = reconnect(text, flop, "SE", "broken_scan_enable")
        text = tie_cell(text, f"TIELOx1_ASAP7_75t_{suffix}", "L", "broken_scan_enable", "broken_scan_enable_tie")
        print(f"{flop}.SE: {old.strip()} -> tie low")
    else:
        # the first flop is reset and the second set by the reset input
        reset = pin(text, "u_core_reset_sync/u_first", "RESETN")[0]
        text = tie_cell(text, f"TIEHIx1_ASAP7_75t_{suffix}", "H", "broken_reset", "broken_reset_tie")
        for flop in ("u_core_reset_sync/u_first", "u_core_reset_sync/u_second"):
            for pin_name in ("RESETN", "SETN"):
                if pin(text, flop, pin_name)[0] == reset:
                    text = reconnect(text, flop, pin_name, "broken_reset")
                    print(f"{flop}.{pin_name}: {reset.strip()} -> tie high")

    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"wrote {args.output}")


if __name__ == "__main__":
    main()
