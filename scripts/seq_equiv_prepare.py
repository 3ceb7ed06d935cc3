"""Both flattened RTLs made ready for the sequential equivalence check.

python3 scripts/seq_equiv_prepare.py GOLD.json GATE.json OUT_DIR

Each input is Yosys's JSON of the flat top after dffunmap. Writes
OUT_DIR/gold.json and OUT_DIR/gate.json (modules gold and gate),
claims.txt, registers.txt and groups.tsv. Exits 1 where a gate breaks the
specification's rules for gated groups, and 2 where a design cannot be
read this way.
"""
import json
import os
import re
import sys

TOP = "halley"
CLOCK = "clk"
HELD = {"test_mode": "0", "scan_en": "0"}
GATE_CELL = "ICGx1_ASAP7_75t_R"
SRAM_CELLS = {"fakeram_256x64", "fakeram7_256x32"}
CUT_CELLS = SRAM_CELLS | {"halley_tap"}
CUT_PREFIX = "cut."


class Design:
    def __init__(self, path, name):
        self.name = name
        with open(path) as file:
            self.module = json.load(file)["modules"][TOP]
        self.cells = self.module["cells"]
        self.ports = self.module["ports"]
        self.netnames = self.module["netnames"]
        self.next_bit = 1 + max(bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int))
        self.next_cell = 0
        self.errors = []
        self.rules = []
        self.groups = {}

    def new_bits(self, width):
        bits = list(range(self.next_bit, self.next_bit + width))
        self.next_bit += width
        return bits

    def add_cell(self, kind, inputs, width):
        self.next_cell += 1
        name = f"$seq_equiv${self.next_cell}"
        output = self.new_bits(width)
        connections = dict(inputs, Y=output)
        parameters = {"Y_WIDTH": width}
        directions = {port: "input" for port in inputs}
        directions["Y"] = "output"
        if kind == "$mux":
            parameters = {"WIDTH": width}
        else:
            for port, bits in inputs.items():
                parameters[f"{port}_SIGNED"] = 0
                parameters[f"{port}_WIDTH"] = len(bits)
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return output

    def port_bits(self, name):
        if name not in self.ports:
            self.errors.append(f"{self.name}: no port {name}")
            return []
        return self.ports[name]["bits"]

    def substitute(self, mapping):
        def swap(bits):
            return [mapping.get(bit, bit) for bit in bits]
        for cell in self.cells.values():
            cell["connections"] = {port: swap(bits) for port, bits in cell["connections"].items()}
        for net in self.netnames.values():
            net["bits"] = swap(net["bits"])


def gate_rules(design):
    """The specification's rules for a gated group: every gate passes
    every edge while test_mode is high, and its enable is a function of
    registers alone."""
    test_mode = design.port_bits("test_mode")
    drivers = {}
    for name, cell in design.cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    drivers[bit] = (name, cell)
    inputs = {bit: name for name, port in design.ports.items() if port["direction"] == "input" for bit in port["bits"]}
    for name, cell in design.cells.items():
        if cell["type"] != GATE_CELL:
            continue
        if cell["connections"]["SE"] != test_mode:
            design.rules.append(f"{design.name}: gate {name} does not take test_mode on SE")
        todo, seen = list(cell["connections"]["ENA"]), set()
        while todo:
            bit = todo.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            if bit in inputs:
                design.rules.append(f"{design.name}: enable of gate {name} reads input {inputs[bit]}")
                break
            source, driver = drivers.get(bit, (None, None))
            if driver is None:
                design.rules.append(f"{design.name}: enable of gate {name} reads an undriven net")
                break
            if driver["type"] == "$dff":
                continue
            if not driver["type"].startswith("$"):
                design.rules.append(f"{design.name}: enable of gate {name} reads {source}, a {driver['type']}")
                break
            todo += [bit for port, bits in driver["connections"].items()
                     if driver["port_directions"].get(port) == "input" for bit in bits]


def hold_ports(design):
    mapping = {}
    for name, value in HELD.items():
        for bit in design.port_bits(name):
            mapping[bit] = value
        design.ports.pop(name, None)
    design.substitute(mapping)


def gates_to_enables(design):
    """Moves every register on a gate's output to the gate's clock, with
    the gate's enable (ENA | SE) as its load enable."""
    gates = {name: cell for name, cell in design.cells.items() if cell["type"] == GATE_CELL}
    gated = {}
    for name, cell in gates.items():
        gclk = cell["connections"]["GCLK"]
        if len(gclk) != 1 or not isinstance(gclk[0], int):
            design.errors.append(f"{design.name}: gate {name} drives no net")
            continue
        gated[gclk[0]] = name
    clock = design.port_bits(CLOCK)

    # every use of a gated clock must be a register's or another gate's clock pin
    loads = {name: 0 for name in gates}
    for cell_name, cell in design.cells.items():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if bit not in gated:
                    continue
                if cell["type"] == "$dff" and port == "CLK":
                    loads[gated[bit]] += 1
                elif cell["type"] == GATE_CELL and port == "CLK":
                    pass
                elif cell_name == gated[bit] and port == "GCLK":
                    pass
                else:
                    design.errors.append(f"{design.name}: gated clock of {gated[bit]} reaches {cell_name} pin {port}")
    for net_name, net in design.ports.items():
        for bit in net["bits"]:
            if bit in gated:
                design.errors.append(f"{design.name}: gated clock of {gated[bit]} reaches port {net_name}")

    for cell_name, cell in list(design.cells.items()):
        if cell["type"] != "$dff":
            continue
        chain = []
        bit = cell["connections"]["CLK"][0]
        while bit in gated and len(chain) <= len(gates):
            chain.append(gated[bit])
            bit = gates[gated[bit]]["connections"]["CLK"][0]
        polarity = int(str(cell["parameters"]["CLK_POLARITY"]), 2) if isinstance(cell["parameters"]["CLK_POLARITY"], str) else cell["parameters"]["CLK_POLARITY"]
        if [bit] != clock or polarity != 1:
            design.errors.append(f"{design.name}: register {cell_name} is not on the rising edge of {CLOCK}")
            continue
        if not chain:
            continue
        enable = None
        for gate in chain:
            pins = gates[gate]["connections"]
            term = design.add_cell("$or", {"A": pins["ENA"], "B": pins["SE"]}, 1)
            enable = term if enable is None else design.add_cell("$and", {"A": enable, "B": term}, 1)
        pins = cell["connections"]
        width = len(pins["D"])
        pins["D"] = design.add_cell("$mux", {"A": pins["Q"], "B": pins["D"], "S": enable}, width)
        pins["CLK"] = clock
        design.groups.setdefault(chain[0], set()).update(pins["Q"])

    for name in gates:
        if loads[name] == 0 and not any(gates[other]["connections"]["CLK"] == gates[name]["connections"]["GCLK"] for other in gates):
            design.errors.append(f"{design.name}: gate {name} clocks no register")
        del design.cells[name]


def cut_cells(design):
    """Turns each SRAM and the TAP into cut points: their inputs become
    outputs of the top, their outputs inputs shared by both designs."""
    cuts = {}
    for name, cell in list(design.cells.items()):
        kind = cell["type"]
        if kind.startswith("$"):
            continue
        if kind not in CUT_CELLS:
            design.errors.append(f"{design.name}: {name} is a {kind}, which the check cannot read")
            continue
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        cuts[name] = (kind, json.dumps(cell.get("parameters", {}), sort_keys=True),
                      tuple(sorted((port, directions.get(port), len(bits)) for port, bits in pins.items())))
        for port, bits in pins.items():
            wire = f"{CUT_PREFIX}{name}.{port}"
            if directions.get(port) == "output":
                if any(not isinstance(bit, int) for bit in bits) or len(set(bits)) != len(bits):
                    design.errors.append(f"{design.name}: output {port} of {name} is tied or joined")
                    continue
                design.ports[wire] = {"direction": "input", "bits": bits}
            elif directions.get(port) == "input":
                # a macro acts on its address and write enable only while
                # ce_in is high, and on its data only while it writes
                if kind in SRAM_CELLS and port in ("we_in", "addr_in"):
                    mask = pins["ce_in"] * len(bits)
                    bits = design.add_cell("$and", {"A": bits, "B": mask}, len(bits))
                elif kind in SRAM_CELLS and port == "wd_in":
                    write = design.add_cell("$and", {"A": pins["ce_in"], "B": pins["we_in"]}, 1)
                    bits = design.add_cell("$and", {"A": bits, "B": write * len(bits)}, len(bits))
                else:
                    bits = design.add_cell("$pos", {"A": bits}, len(bits))
                design.ports[wire] = {"direction": "output", "bits": bits}
            else:
                design.errors.append(f"{design.name}: pin {port} of {name} has no direction")
            design.netnames[wire] = {"hide_name": 0, "bits": design.ports[wire]["bits"] if wire in design.ports else bits, "attributes": {}}
        del design.cells[name]
    return cuts


def register_names(design):
    """Public names whose bits are all register outputs, each with the
    instance path of the register that drives its first bit."""
    paths = {}
    for name, cell in design.cells.items():
        if cell["type"] == "$dff":
            path = name.replace("$flatten", "", 1).replace("\\", "")
            path = path[:path.rfind(".$")] if ".$" in path else ""
            for bit in cell["connections"]["Q"]:
                paths[bit] = path
    # async2sync leaves the public name of a register with an asynchronous
    # clear on the multiplexer after it
    for name, cell in design.cells.items():
        if cell["type"] == "$mux" and "async2sync" in name:
            source = cell["connections"]["B"]
            if all(bit in paths for bit in source):
                for bit in cell["connections"]["Y"]:
                    paths[bit] = paths[source[0]]
    names = {}
    for name, net in design.netnames.items():
        if name in design.ports or name.startswith("$") or not net["bits"]:
            continue
        if all(bit in paths for bit in net["bits"]):
            names[name] = paths[net["bits"][0]]
    return names


def match_registers(gold, gate):
    """One name for each register bit, the same in both designs, taken
    from the register's own instance where it can. A register that is
    also an output port is matched as the port."""
    gold_names = register_names(gold)
    gate_names = register_names(gate)
    common = [name for name in gold_names if name in gate_names
              and len(gold.netnames[name]["bits"]) == len(gate.netnames[name]["bits"])]

    def order(name):
        inside = name.rsplit(".", 1)[0] == gold_names[name] if "." in name else gold_names[name] == ""
        return (0 if inside else 1, -len(gold.netnames[name]["bits"]), name)

    used = {id(gold): set(), id(gate): set()}
    for design in (gold, gate):
        for port in design.ports.values():
            used[id(design)].update(bit for bit in port["bits"] if isinstance(bit, int))
    kept = set()
    for name in sorted(common, key=order):
        gold_bits = gold.netnames[name]["bits"]
        gate_bits = gate.netnames[name]["bits"]
        if len(set(gold_bits)) != len(gold_bits) or len(set(gate_bits)) != len(gate_bits):
            continue
        if used[id(gold)].isdisjoint(gold_bits) and used[id(gate)].isdisjoint(gate_bits):
            used[id(gold)].update(gold_bits)
            used[id(gate)].update(gate_bits)
            kept.add(name)
    return kept, used


def prune_names(design, kept, matched):
    """Removes every other name of a matched bit, since equiv_make rewires
    the readers of a bit only through the name that it matches, and hides
    the rest, so that only registers and ports are matched."""
    for name in list(design.netnames):
        if name in design.ports or name in kept:
            continue
        net = design.netnames.pop(name)
        if matched.isdisjoint(net["bits"]) and any(isinstance(bit, int) for bit in net["bits"]):
            design.netnames[name if name.startswith("$") else "$" + name] = dict(net, hide_name=1)


def group_registers(design, kept, own):
    """Registers behind each gate, by the output port or the matched name
    of each bit, or else by a name of its own design."""
    outputs = sorted(name for name, port in design.ports.items() if port["direction"] == "output")
    names = outputs + sorted(kept) + sorted(own - kept)
    groups = {}
    for gate, bits in design.groups.items():
        left = set(bits)
        members = []
        for name in names:
            net = design.ports.get(name) or design.netnames.get(name)
            if net and left & set(net["bits"]):
                members.append(name)
                left -= set(net["bits"])
        groups[re.sub(r"\.u_icg$", "", gate)] = (len(bits), members)
    return groups


def write(design, path, module):
    with open(path, "w") as file:
        json.dump({"creator": "seq_equiv_prepare", "modules": {module: design.module}}, file)


def main():
    gold_path, gate_path, out = sys.argv[1:4]
    os.makedirs(out, exist_ok=True)
    gold = Design(gold_path, "release 2.3")
    gate = Design(gate_path, "release 2.4")
    outputs = sorted(name for name, port in gold.ports.items() if port["direction"] == "output")
    cuts = {}
    for design in (gold, gate):
        gate_rules(design)
        hold_ports(design)
        gates_to_enables(design)
        cuts[design.name] = cut_cells(design)
    errors = gold.errors + gate.errors

    if cuts[gold.name] != cuts[gate.name]:
        for name in sorted(set(cuts[gold.name]) | set(cuts[gate.name])):
            if cuts[gold.name].get(name) != cuts[gate.name].get(name):
                errors.append(f"cut point {name} differs between the releases")
    gold_ports = {name: (port["direction"], len(port["bits"])) for name, port in gold.ports.items()}
    gate_ports = {name: (port["direction"], len(port["bits"])) for name, port in gate.ports.items()}
    for name in sorted(set(gold_ports) | set(gate_ports)):
        if gold_ports.get(name) != gate_ports.get(name):
            errors.append(f"port {name} differs between the releases")

    if errors:
        for error in errors:
            print(f"seq-equiv: {error}")
        sys.exit(2)
    if gold.rules or gate.rules:
        for rule in gold.rules + gate.rules:
            print(f"seq-equiv: rule broken: {rule}")
        sys.exit(1)

    gold_own = set(register_names(gold))
    gate_own = set(register_names(gate))
    matched, used = match_registers(gold, gate)
    groups = {"gold": group_registers(gold, matched, gold_own), "gate": group_registers(gate, matched, gate_own)}
    prune_names(gold, matched, used[id(gold)])
    prune_names(gate, matched, used[id(gate)])
    write(gold, os.path.join(out, "gold.json"), "gold")
    write(gate, os.path.join(out, "gate.json"), "gate")
    claims = outputs + sorted(name for name, port in gold.ports.items()
                              if name.startswith(CUT_PREFIX) and port["direction"] == "output")
    with open(os.path.join(out, "claims.txt"), "w") as file:
        file.writelines(f"{name}\n" for name in claims)
    with open(os.path.join(out, "registers.txt"), "w") as file:
        file.writelines(f"{name}\n" for name in sorted(matched))
    with open(os.path.join(out, "groups.tsv"), "w") as file:
        for side, entries in groups.items():
            for group, (width, members) in sorted(entries.items()):
                file.write(f"{side}\t{group}\t{width}\t{' '.join(members)}\n")
    print(f"seq-equiv: {len(claims)} claims ({len(outputs)} outputs, {len(claims) - len(outputs)} cut pins), "
          f"{len(matched)} registers matched by name, "
          f"{len(gold.groups)} and {len(gate.groups)} gates read as enables")


main()
