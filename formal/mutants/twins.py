from pyosys import libyosys as ys

REGISTER_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
                  "$dffsr", "$dffsre", "$ff", "$dlatch", "$adlatch"}


class SameStart(ys.Pass):
    def __init__(self):
        super().__init__("same_start", "start both copies of a miter in one arbitrary state")

    def help(self):
        ys.log("\n    same_start GOLD GATE\n\n"
               "Every register bit of the instance prefix GOLD and its twin of the same name under GATE\n"
               "read one shared $anyconst value in the first cycle, so both copies start in the same\n"
               "arbitrary state. A bit without a twin reads an $anyconst of its own. Run after flatten,\n"
               "memory_map and dffunmap, so that every hold path reads the register through its named\n"
               "output, and give the registers, whose first value no logic sees, an init value after it.\n\n")

    def execute(self, args, design):
        if len(args) != 3:
            ys.log_cmd_error("same_start needs the gold and the gate instance names\n")
        gold, gate = args[1], args[2]
        for module in design.selected_whole_modules_warn():
            self.share(module, gold, gate)

    def share(self, module, gold, gate):
        initial = module.Initstate(ys.IdString("$same_start$initstate"))
        starts = {}
        counts = {gold: [0, 0], gate: [0, 0]}
        serial = 0

        # gold first, so that the gate's bits find their shared value
        cells = [cell for cell in module.cells_.values() if cell.type.str() in REGISTER_TYPES]
        enables = [cell.name.str() for cell in cells if cell.type.str() != "$dff"]
        if enables:
            ys.log_error(f"same_start: registers other than $dff, run dffunmap first: {' '.join(enables[:8])}\n")
        order = {gold: 0, gate: 1}
        cells.sort(key=lambda cell: order.get(self.copy_of(cell, gold, gate), 2))

        for cell in cells:
            copy = self.copy_of(cell, gold, gate)
            if copy is None:
                continue
            output = cell.getPort(ys.IdString("\\Q"))
            width = output.size()
            serial += 1
            raw = module.addWire(ys.IdString(f"$same_start$raw{serial}"), width)
            start = ys.SigSpec()
            own = None
            for index, bit in enumerate(output.to_sigbit_vector()):
                key = None
                if bit.wire is not None and bit.wire.name.str().startswith(f"\\{copy}."):
                    key = (bit.wire.name.str()[len(copy) + 2:], bit.offset)
                if copy == gate and key in starts:
                    start.append(starts[key])
                    counts[copy][0] += 1
                    continue
                if own is None:
                    own = module.Anyconst(ys.IdString(f"$same_start$start{serial}"), width)
                value = own.extract(index, 1)
                start.append(value)
                if copy == gold and key is not None:
                    starts[key] = value
                    counts[copy][0] += 1
                else:
                    counts[copy][1] += 1
            cell.setPort(ys.IdString("\\Q"), ys.SigSpec(raw))
            module.addMux(ys.IdString(f"$same_start$mux{serial}"), ys.SigSpec(raw), start,
                          ys.SigSpec(initial), output)

        ys.log(f"same_start: {module.name.str()}: {counts[gold][0]} register bits shared, "
               f"{counts[gold][1]} of {gold} and {counts[gate][1]} of {gate} without a twin\n")

    @staticmethod
    def copy_of(cell, gold, gate):
        name = cell.getPort(ys.IdString("\\Q")).to_sigbit_vector()[0].wire
        name = name.name.str() if name is not None else ""
        for copy in (gold, gate):
            if name.startswith(f"\\{copy}."):
                return copy
        return None


class CutTwin(ys.Pass):
    def __init__(self):
        super().__init__("cut_twin", "let the gate copy read the gold copy's value of a signal")

    def help(self):
        ys.log("\n    cut_twin GOLD GATE NAME...\n\n"
               "Every reader of the net GATE.NAME, under any of its names, reads GOLD.NAME instead, and an\n"
               "assertion holds the gate's own value of it equal to GOLD.NAME in every cycle. While that\n"
               "assertion holds, the two copies run as they did before the cut, so a proof of the cut\n"
               "miter is a proof of the miter. Run after same_start.\n\n")

    def execute(self, args, design):
        if len(args) < 4:
            ys.log_cmd_error("cut_twin needs the gold and the gate instance names and a signal\n")
        gold, gate = args[1], args[2]
        for module in design.selected_whole_modules_warn():
            for name in args[3:]:
                self.cut(module, gold, gate, name)

    def cut(self, module, gold, gate, name):
        gold_wire = module.wire(ys.IdString(f"\\{gold}.{name}"))
        gate_wire = module.wire(ys.IdString(f"\\{gate}.{name}"))
        if gold_wire is None or gate_wire is None:
            ys.log_error(f"cut_twin: no signal {name} in both {gold} and {gate}\n")
        width = gate_wire.width
        own = module.addWire(ys.IdString(f"$cut_twin${gate}.{name}"), width)

        # the net of each bit, through the module's assignments
        parent = {}

        def key(bit):
            return (bit.wire.name.str(), bit.offset) if bit.wire is not None else None

        def find(item):
            while parent.get(item, item) != item:
                item = parent[item]
            return item

        for left, right in module.connections():
            for one, other in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
                if key(one) is not None and key(other) is not None:
                    parent[find(key(one))] = find(key(other))
        nets = {find((gate_wire.name.str(), offset)): offset for offset in range(width)}

        driven = 0
        for cell in list(module.cells_.values()):
            for port, signal in list(cell.connections().items()):
                if not cell.output(port):
                    continue
                bits = signal.to_sigbit_vector()
                if not any(key(bit) is not None and find(key(bit)) in nets for bit in bits):
                    continue
                replaced = ys.SigSpec()
                for bit in bits:
                    if key(bit) is not None and find(key(bit)) in nets:
                        replaced.append(ys.SigSpec(own, nets[find(key(bit))], 1))
                        driven += 1
                    else:
                        replaced.append(ys.SigSpec(bit, 1))
                cell.setPort(port, replaced)
        if driven != width:
            ys.log_error(f"cut_twin: {gate}.{name} has {driven} of {width} bits driven by cells\n")
        module.connect(ys.SigSpec(gate_wire), ys.SigSpec(gold_wire))
        same = module.Eq(ys.IdString(f"$cut_twin$eq${gate}.{name}"), ys.SigSpec(own), ys.SigSpec(gold_wire))
        module.addAssert(ys.IdString(f"$cut_twin$assert${gate}.{name}"), same, ys.SigSpec(ys.State.S1, 1))
        ys.log(f"cut_twin: {gate}.{name} ({width} bits) read from {gold}.{name}, own value asserted equal\n")


same_start_pass = SameStart()
cut_twin_pass = CutTwin()
