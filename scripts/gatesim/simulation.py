import glob
import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
REGFILE_MODEL = os.path.join(ROOT, "tb/models/fakeregfile_128x64.sv")


class SimulationError(Exception):
    pass


# the routed lane and top, or a netlist written from the placed top until the
# top is routed
def netlists(work, lane=None, top=None):
    lane = lane or os.path.join(RESULTS, "are_lane/base/6_final.v")
    if not os.path.exists(lane):
        raise SimulationError(f"no netlist {lane}")
    note = ""
    if top is None:
        top = os.path.join(RESULTS, "are_top/base/6_final.v")
        if not os.path.exists(top):
            odb = os.path.join(RESULTS, "are_top/base/3_place.odb")
            if not os.path.exists(odb):
                raise SimulationError(f"no top netlist: neither {top} nor {odb} exists")
            top = os.path.join(work, "are_top_3_place.v")
            if os.path.exists(top):
                os.remove(top)
            run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                 os.path.join(ROOT, "scripts/gatesim/write_netlist.tcl")],
                os.path.join(work, "write_netlist.log"), 300,
                dict(os.environ, GATESIM_ODB=odb, GATESIM_NETLIST=top))
            if not os.path.exists(top):
                raise SimulationError(f"openroad wrote no netlist from {odb}")
            note = f"the top has no 6_final.v yet, so its netlist is written from {os.path.relpath(odb, ROOT)}"
    if not os.path.exists(top):
        raise SimulationError(f"no netlist {top}")
    return lane, top, note


# kit cell models, macro models and copies of both netlists for Icarus
def sources(work, lane, top, lean=False):
    cells = sorted(glob.glob(os.path.join(KIT, "stdcell/asap7sc7p5t_*.v")))
    if len(cells) != 5:
        raise SimulationError(f"expected 5 kit cell model files in {KIT}/stdcell, found {len(cells)}")
    if lean:
        cells = [lean_models(work, path) if "_SEQ_" in path else path for path in cells]

    # the kit has behavioural models of the RVT cells alone, and every LVT and
    # SLVT cell has the function of the RVT cell of the same name
    copies = []
    for path, name in ((lane, "are_lane.v"), (top, "are_top.v")):
        with open(path) as handle:
            text = handle.read()
        copy = os.path.join(work, name)
        with open(copy, "w") as handle:
            handle.write(re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text))
        copies.append(copy)

    # Icarus rejects the edge path (posedge clk *> rd_out) in the specify
    # block of the kit's fakeram model, so the copy leaves the block out
    ram = os.path.join(KIT, "fakeram_256x128.v")
    if not os.path.exists(ram):
        raise SimulationError(f"no kit model {ram}")
    with open(ram) as handle:
        text = handle.read()
    text, count = re.subn(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    if count != 1:
        raise SimulationError(f"{ram}: expected one specify block, found {count}")
    ram_copy = os.path.join(work, "fakeram_256x128.v")
    with open(ram_copy, "w") as handle:
        handle.write(text)

    if not os.path.exists(REGFILE_MODEL):
        raise SimulationError(f"no model {REGFILE_MODEL}")
    return cells + [ram_copy, REGFILE_MODEL] + copies


# a copy of the kit's sequential models without the gates that only form the
# conditions of their timing checks, which Icarus ignores. They are half the
# gates of a scan flop, so the shift runs about a quarter faster without them
def lean_models(work, path):
    with open(path) as handle:
        text = handle.read()
    modules = re.findall(r"^module .*?^endmodule", text, flags=re.S | re.M)
    if not modules:
        raise SimulationError(f"{path}: no modules")
    for module in modules:
        block = re.search(r"\t// Additional timing gates\n(.*?)(?=^\s*specify\b)", module, flags=re.S | re.M)
        if not block:
            continue
        outputs = re.findall(r"^\s*\w+\s*\(\s*(\w+)\s*,", block.group(1), flags=re.M)
        rest = module.replace(block.group(0), "")
        rest = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", rest, flags=re.S | re.M)
        rest = re.sub(r"^\s*wire\b[^;]*;", "", rest, flags=re.M)
        for name in outputs:
            if re.search(rf"\b{re.escape(name)}\b", rest):
                raise SimulationError(f"{path}: timing gate output {name} is used outside the specify block")
        text = text.replace(module, module.replace(block.group(0), ""))
    copy = os.path.join(work, os.path.basename(path).replace(".v", "_lean.v"))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def execute(command, log, timeout, env=None):
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout, env=env, cwd=ROOT)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log, "w") as handle:
            handle.write(output)
        raise SimulationError(f"{os.path.basename(command[0])} timed out after {timeout} s, log {log}")
    except OSError as error:
        raise SimulationError(f"cannot run {command[0]}: {error}")
    with open(log, "w") as handle:
        handle.write(result.stdout)
    print(f"{os.path.basename(command[0])}: {time.time() - start:.0f} s, log {os.path.relpath(log, ROOT)}")
    return result.returncode, result.stdout


def run(command, log, timeout, env=None):
    code, output = execute(command, log, timeout, env)
    if code != 0:
        lines = [line for line in output.splitlines() if "sorry: ifnone" not in line]
        tail = "\n".join(lines[-10:])
        raise SimulationError(f"{os.path.basename(command[0])} exited with {code}, log {log}\n{tail}")
    return output


def build(work, name, bench, top_module, files, timeout=600, defines=()):
    image = os.path.join(work, f"{name}.vvp")
    if os.path.exists(image):
        os.remove(image)
    run(["iverilog", "-g2012", "-o", image, "-s", top_module] + [f"-D{define}" for define in defines] + [bench] + files,
        os.path.join(work, f"{name}_compile.log"), timeout)
    return image
