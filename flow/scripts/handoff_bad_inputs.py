import os
import re
import shutil
import subprocess
import sys

import klayout.db


def folder_of_links(views, folder):
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in os.listdir(views):
        os.symlink(os.path.abspath(os.path.join(views, name)), os.path.join(folder, name))


def replace(folder, name, text):
    path = os.path.join(folder, name)
    os.remove(path)
    with open(path, "w") as handle:
        handle.write(text)


def read(views, name):
    with open(os.path.join(views, name)) as handle:
        return handle.read()


def edited(text, pattern, replacement, flags=0):
    result, count = re.subn(pattern, replacement, text, count=1, flags=flags)
    if count != 1:
        sys.exit(f"bad input not made: no match for {pattern}")
    return result


def group_span(text, head):
    start = text.index(head)
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return start, index + 1
    sys.exit(f"bad input not made: {head} is not closed")


def without_group(text, head):
    start, end = group_span(text, head)
    return text[:start] + text[end:]


def tree_swapped(text, clock):
    start, end = group_span(text, f'pin("{clock}")')
    group, count = re.subn(r"\b(min|max)_clock_tree_path\b",
                           lambda match: {"min": "max", "max": "min"}[match.group(1)] + "_clock_tree_path",
                           text[start:end])
    if count != 2:
        sys.exit(f"bad input not made: pin {clock} has {count} clock tree paths, not 2")
    return text[:start] + group + text[end:]


def make_read(check, folder, *settings):
    return ["make", "--no-print-directory", "handoff-read", f"HANDOFF_READ={check}",
            f"HANDOFF_READ_DIR={folder}", *settings]


def main():
    views, bad = sys.argv[1:]
    python = os.environ.get("PYTHON_EXE", sys.executable)
    cases = []

    # abstract: a pin away from its port, and a wider outline
    folder = os.path.join(bad, "abstract_pin_moved")
    folder_of_links(views, folder)
    replace(folder, "are_top.lef", edited(read(views, "are_top.lef"),
            r"(PIN ltx_valid\b.*?RECT\s+)([0-9.]+)", lambda match: f"{match.group(1)}{float(match.group(2)) + 1:g}", re.S))
    cases.append(("abstract_pin_moved", "pin ltx_valid at", make_read("abstract", folder)))

    folder = os.path.join(bad, "abstract_outline")
    folder_of_links(views, folder)
    replace(folder, "are_top.lef", edited(read(views, "are_top.lef"), r"SIZE 414\.72 BY", "SIZE 415.72 BY"))
    cases.append(("abstract_outline", "outline 415.72 x 207.36 um", make_read("abstract", folder)))

    # models: the fast view with the slow delays, a port without its pin, and
    # the slow view with core_clk's earliest and latest clock arrival swapped
    folder = os.path.join(bad, "models_fast_as_slow")
    folder_of_links(views, folder)
    replace(folder, "are_top_fast.lib", read(views, "are_top_slow.lib"))
    cases.append(("models_fast_as_slow", "not ordered slow < typ < fast", make_read("models", folder)))

    folder = os.path.join(bad, "models_missing_pin")
    folder_of_links(views, folder)
    for corner in ("slow", "typ", "fast"):
        name = f"are_top_{corner}.lib"
        replace(folder, name, without_group(read(views, name), 'pin("ltx_credit")'))
    cases.append(("models_missing_pin", "ports of the netlist not in the model", make_read("models", folder)))

    folder = os.path.join(bad, "models_tree_swapped")
    folder_of_links(views, folder)
    replace(folder, "are_top_slow.lib", tree_swapped(read(views, "are_top_slow.lib"), "core_clk"))
    cases.append(("models_tree_swapped", "below min_clock_tree_path", make_read("models", folder)))

    # parasitics: one net left out, and a reference pin that the netlist lacks
    folder = os.path.join(bad, "parasitics_missing_net")
    folder_of_links(views, folder)
    replace(folder, "are_top_slow.spef", edited(read(views, "are_top_slow.spef"), r"\*D_NET \*4 .*?\*END\n", "", re.S))
    cases.append(("parasitics_missing_net", "drivers of a load without parasitics",
                  make_read("parasitics", folder, "HANDOFF_LEVEL=are_top", "CORNERS=slow", "HANDOFF_MODE=func")))

    folder = os.path.join(bad, "sdc_unknown_pin")
    folder_of_links(views, folder)
    replace(folder, "are_top_func.sdc", edited(read(views, "are_top_func.sdc"), r"-reference_pin \[get_pins \{[^}]*\}\]",
                                                "-reference_pin [get_pins {u_no_such_register/CLK}]"))
    cases.append(("sdc_unknown_pin", "u_no_such_register",
                  make_read("parasitics", folder, "HANDOFF_LEVEL=are_top", "CORNERS=slow", "HANDOFF_MODE=func")))

    # layout: a shape outside the outline
    folder = os.path.join(bad, "gds_outline")
    folder_of_links(views, folder)
    layout = klayout.db.Layout()
    layout.read(os.path.join(views, "are_top.gds"))
    top = layout.cell("are_top")
    top.shapes(layout.layer(19, 0)).insert(klayout.db.DBox(415.0, 10.0, 416.0, 11.0))
    os.remove(os.path.join(folder, "are_top.gds"))
    layout.write(os.path.join(folder, "are_top.gds"))
    cases.append(("gds_outline", "box 416.000 x 207.360 um",
                  [python, "flow/scripts/handoff_check_gds.py", os.path.join(folder, "are_top.gds"),
                   os.path.join(folder, "are_top.lef")]))

    # each read must fail, and for the reason that its bad input was made for
    status = 0
    for name, message, command in cases:
        log = os.path.join(bad, f"{name}.log")
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        with open(log) as handle:
            text = handle.read()
        if result.returncode == 0:
            print(f"{name}: passed a bad input ({log})")
            status = 1
        elif message in text:
            print(f"{name}: failed as it must")
            lines = [line for line in text.splitlines() if message in line or line.endswith("FAIL")]
            for line in lines[:3]:
                print(f"  {line.strip()}")
        else:
            print(f"{name}: failed without '{message}' ({log})")
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
