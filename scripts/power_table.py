#!/usr/bin/env python3
import argparse
import collections
import gzip
import os
import re
import sys
import tomllib

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PARTS = [
    "SRAMs",
    "clock buffers",
    "clock gates",
    "registers clocked and changing",
    "registers clocked, data holds",
    "registers behind a closed gate",
    "registers with a stopped clock",
    "hold buffers",
    "spare cells",
    "physical cells",
    "other logic",
]

# top-level instance prefixes of the RTL
UNITS = [
    (r"gen_slice\[\d+\]", "slices"),
    (r"u_front_(ing|egr)", "front ends"),
    (r"u_delay_(ing|egr)", "delay lines"),
    (r"u_config", "config"),
    (r"u_mbist_ctrl", "BIST controller"),
    (r"u_tap", "TAP"),
    (r"u_resolve_(ing|egr)", "resolve"),
    (r"u_arbiter", "arbiter"),
    (r"u_reset_sync|u_bist_start_sync", "synchronizers"),
]


def stop(message):
    print(f"power table: {message}")
    print("power table: FAIL")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "").strip()


def read_text(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        return file.read()


# Liberty: pin directions and what each cell is

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.clock_pins = set()
        self.functions = {}
        self.capacitance = {}
        self.buses = {}
        self.sequential = False
        self.gate = False
        self.macro = False
        self.kind = None

    def classify(self):
        if self.macro:
            self.kind = "macro"
        elif self.gate:
            self.kind = "gate"
        elif self.sequential:
            self.kind = "register"
        elif not self.inputs and not self.outputs:
            self.kind = "physical"
        elif self.outputs and all(self.functions.get(pin) in ("0", "1") for pin in self.outputs):
            self.kind = "tie"
        elif len(self.inputs) == 1 and len(self.outputs) == 1:
            function = self.functions.get(self.outputs[0], "").replace(" ", "")
            source = self.inputs[0]
            if function in (source, f"({source})"):
                self.kind = "buffer"
            elif function in (f"!{source}", f"(!{source})", f"!({source})"):
                self.kind = "inverter"
            else:
                self.kind = "logic"
        else:
            self.kind = "logic"


def read_liberty(paths, macro_paths):
    cells = {}
    for path in list(paths) + list(macro_paths):
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        types = {}
        stack = []
        cell = None
        current_type = None
        for line in text.splitlines():
            line = line.strip()
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*\\?$", line)
            if group:
                kind, name = group.group(1), group.group(2).split(",")[0].strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(name)
                    cell.macro = path in macro_paths
                    cells[name] = cell
                elif kind == "type" and len(stack) == 2:
                    current_type = types.setdefault(name, {})
                elif kind in ("ff", "latch") and cell is not None:
                    cell.sequential = True
            else:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if attribute and stack:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    owner, owner_name = stack[-1]
                    if owner == "type" and current_type is not None:
                        current_type[key] = value
                    elif owner in ("pin", "bus") and len(stack) == 3 and cell is not None:
                        if key == "direction":
                            if value == "input":
                                cell.inputs.append(owner_name)
                            elif value in ("output", "inout"):
                                cell.outputs.append(owner_name)
                        elif key in ("function", "state_function"):
                            cell.functions[owner_name] = value
                        elif key == "clock" and value == "true":
                            cell.clock_pins.add(owner_name)
                        elif key == "capacitance":
                            cell.capacitance[owner_name] = float(value)
                        elif key == "bus_type":
                            if value not in types:
                                stop(f"{path}: bus type {value} of {cell.name}/{owner_name} is not defined")
                            cell.buses[owner_name] = types[value]
                    elif owner == "cell" and key == "clock_gating_integrated_cell" and cell is not None:
                        cell.gate = True
            for _ in range(line.count("}")):
                if not stack:
                    stop(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed[0] == "cell" and len(stack) == 1:
                    cell.classify()
                    cell = None
        if stack:
            stop(f"{path}: unbalanced braces at the end")
    if not cells:
        stop("no cell read from the Liberty files")
    return cells


# the final netlist

def split_top(text):
    parts = []
    depth = 0
    start = 0
    for index, char in enumerate(text):
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == "," and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part.strip() for part in parts if part.strip()]


def read_netlist(path, cells):
    text = re.sub(r"//[^\n]*", "", read_text(path))
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = text.find(");")
    if not text.lstrip().startswith("module") or header < 0:
        stop(f"{path}: no module header")
    ports = {}
    instances = {}
    body = text[header + 2:]
    # escaped names end at white space and may hold semicolons, so split on the rest
    statements = []
    current = []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail != "endmodule":
        stop(f"{path}: does not end in endmodule ({tail[:40]})")
    for statement in statements:
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not found:
                stop(f"{path}: unread port declaration: {statement[:80]}")
            direction, high, low, name = found.groups()
            name = plain(name)
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            stop(f"{path}: assign statements are not read: {statement[:80]}")
        master = words[0]
        if len(words) < 2:
            stop(f"{path}: unread statement: {statement[:80]}")
        found = re.match(r"(\\\S+|[\w$]+)\s*\((.*)\)\s*$", words[1], re.S)
        if not found:
            stop(f"{path}: unread statement: {statement[:80]}")
        name = plain(found.group(1))
        if master not in cells:
            # fill, tap and decap cells have a LEF view alone and no pins
            if found.group(2).strip():
                stop(f"{path}: no Liberty cell {master} for {name}")
            cells[master] = Cell(master)
            cells[master].classify()
        cell = cells[master]
        pins = {}
        for connection in split_top(found.group(2)):
            pin_match = re.match(r"\.(\w+)\s*\((.*)\)$", connection, re.S)
            if not pin_match:
                stop(f"{path}: unread connection of {name}: {connection[:60]}")
            pin, expression = pin_match.group(1), pin_match.group(2).strip()
            if not expression:
                continue
            if pin in cell.buses:
                bus = cell.buses[pin]
                first, last = int(bus["bit_from"]), int(bus["bit_to"])
                bits = list(range(first, last - 1, -1)) if first >= last else list(range(first, last + 1))
                if expression.startswith("{"):
                    nets = split_top(expression[1:-1])
                else:
                    nets = [expression]
                if len(nets) != len(bits):
                    stop(f"{path}: {name}.{pin} has {len(nets)} bits, its bus {len(bits)}")
                for bit, net in zip(bits, nets):
                    if not re.match(r"\d+'[bh]", net):
                        pins[f"{pin}[{bit}]"] = plain(net)
            else:
                if expression.startswith("{"):
                    stop(f"{path}: concatenation on the single pin {name}.{pin}")
                if not re.match(r"\d+'[bh]", expression):
                    pins[pin] = plain(expression)
        instances[name] = (master, pins)
    if not instances:
        stop(f"{path}: no instance read")
    return ports, instances



def connect(instances, cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        cell = cells[master]
        for pin, net in pins.items():
            base = pin.split("[")[0]
            if base in cell.outputs:
                if net in drivers:
                    stop(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            elif base in cell.inputs:
                loads[net].append((name, pin))
            else:
                stop(f"{name}: pin {pin} is not in the Liberty cell {master}")
    return drivers, loads


# the clock network, from the clock ports through buffers, inverters, muxes
# and gates to the sinks
def trace_clock(clock_ports, ports, instances, cells, loads):
    clock_role = {}
    clock_root = {}
    sink_gate = {}
    sink_root = {}
    clock_nets = {}
    queue = collections.deque()
    for port in clock_ports:
        if port not in ports:
            stop(f"no clock port {port}")
        queue.append((port, port, None))
    while queue:
        net, root, gate = queue.popleft()
        if net in clock_nets:
            continue
        clock_nets[net] = root
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            cell = cells[master]
            onward = None
            if cell.kind in ("buffer", "inverter", "gate", "logic"):
                clock_root.setdefault(name, root)
            if cell.kind in ("buffer", "inverter"):
                clock_role[name] = cell.kind
                onward = gate
            elif cell.kind == "gate":
                if pin not in cell.clock_pins:
                    stop(f"the clock reaches {name}.{pin}, which is no clock pin of the gate")
                clock_role[name] = "gate"
                onward = name
            elif cell.kind in ("register", "macro"):
                if pin not in cell.clock_pins:
                    stop(f"the clock reaches {name}.{pin}, which is no clock pin")
                sink_gate[name] = gate
                sink_root.setdefault(name, root)
                continue
            elif cell.kind == "logic":
                clock_role[name] = "mux"
                onward = gate
            else:
                stop(f"the clock reaches {name}.{pin} of a {cell.kind} cell")
            for out_pin in cell.outputs:
                if out_pin in pins:
                    queue.append((pins[out_pin], root, onward))
    return clock_role, clock_root, sink_gate, sink_root, clock_nets


# sign-off's power report by instance

def read_instances(path):
    text = read_text(path)
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        stop(f"{path}: empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        stop(f"{path}: missing column {', '.join(missing)}")
    position = {column: header.index(column) for column in COLUMNS}
    power = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            stop(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}")
        try:
            values = [float(fields[position[column]]) for column in COLUMNS[2:]]
        except ValueError:
            stop(f"{path}:{number}: unread power figure")
        instance = fields[position["instance"]]
        if instance in power:
            stop(f"{path}:{number}: {instance} listed twice")
        power[instance] = (fields[position["cell"]], *values)
    if not power:
        stop(f"{path}: no instance")
    return power


# per-pin activity: sign-off's Tcl, or a TSV of pin, rate and duty

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def untcl(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_activity(path):
    text = read_text(path)
    activity = {}
    if path.endswith(".tsv"):
        lines = text.splitlines()
        if not lines or lines[0].split("\t") != ["pin", "rate", "duty"]:
            stop(f"{path}: the header is not pin, rate, duty")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            if len(fields) != 3:
                stop(f"{path}:{number}: unread line")
            try:
                activity[fields[0]] = (float(fields[1]), float(fields[2]))
            except ValueError:
                stop(f"{path}:{number}: unread figure")
    else:
        # sign-off's file ends in the loop that applies the table
        trailer = False
        for number, line in enumerate(text.splitlines(), start=1):
            found = ACTIVITY_LINE.match(line)
            if found and not trailer:
                try:
                    activity[untcl(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    stop(f"{path}:{number}: unread figure")
                continue
            if line.startswith("foreach {objects setter} [list [get_pins -hierarchical *]"):
                trailer = True
            if trailer and line in (
                "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {",
                "    foreach object $objects {",
                "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
                "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
                "    }",
                "}",
            ):
                continue
            stop(f"{path}:{number}: unread line: {line[:80]}")
    if not activity:
        stop(f"{path}: no activity")
    return activity


# routed length of the clock nets

def routed_lengths(path, wanted):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    lengths = {}
    units = None
    in_nets = False
    net = None
    statement = []

    def finish(text):
        total = 0
        for part in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
            tokens = part.replace("(", " ( ").replace(")", " ) ").split()
            previous = None
            index = 1
            virtual = False
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    if previous is not None and not virtual:
                        total += abs(x - previous[0]) + abs(y - previous[1])
                    previous = (x, y)
                    virtual = False
                    index = close + 1
                elif token == "RECT":
                    index = tokens.index(")", index) + 1
                elif token == "VIRTUAL":
                    virtual = True
                    index += 1
                elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 2
                elif token in ("+", "USE", "SIGNAL", "CLOCK", "SOURCE", "TIMING", "NETLIST"):
                    break
                else:
                    index += 1
        return total

    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", stripped)
                if found:
                    units = int(found.group(1))
                continue
            if not in_nets:
                if re.match(r"NETS \d+ ;", stripped):
                    in_nets = True
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = plain(stripped[2:].split()[0])
                net = name if name in wanted else None
                statement = []
            if net is not None:
                statement.append(stripped)
                if stripped.endswith(";"):
                    lengths[net] = finish(" ".join(statement)) / units
                    net = None
    if units is None or not in_nets:
        stop(f"{path}: no units or no NETS section")
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--limits", required=True, help="TOML with [power] macro_mw")
    parser.add_argument("--clock-ports", default="clk,tck")
    parser.add_argument("--hold-pattern", default=r"hold\d+")
    parser.add_argument("--title", default="")
    parser.add_argument("--against", help="another report of the same instances, which must agree")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = read_instances(args.instances)
    if args.against:
        other = read_instances(args.against)
        if set(other) != set(power):
            stop(f"{args.against} lists other instances than {args.instances}")
        worst = max(power, key=lambda name: abs(power[name][4] - other[name][4]))
        difference = abs(power[worst][4] - other[worst][4])
        if difference > 1e-9 * max(abs(other[worst][4]), 1e-6):
            stop(f"{worst} draws {power[worst][4]:.6g} W here and {other[worst][4]:.6g} W in {args.against}")
        print(f"power table: every instance agrees with {args.against}, at most {difference:.3g} W apart")
    activity = read_activity(args.activity)
    cells = read_liberty(args.liberty, args.macro_liberty)
    ports, instances = read_netlist(args.netlist, cells)
    limits = tomllib.loads(read_text(args.limits))
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not isinstance(macro_mw, dict):
        stop(f"{args.limits}: no [power] macro_mw")

    missing = sorted(set(instances) - set(power))
    if missing:
        stop(f"{len(missing)} netlist instances have no power, such as {missing[0]}")
    extra = sorted(set(power) - set(instances))
    if extra:
        stop(f"{len(extra)} reported instances are not in the netlist, such as {extra[0]}")
    for name, (master, _) in instances.items():
        if power[name][0] != master:
            stop(f"{name} is {master} in the netlist and {power[name][0]} in the report")
        if cells[master].kind == "physical" and power[name][4] != 0:
            stop(f"{name} ({master}) has no pins but draws {power[name][4]} W")

    drivers, loads = connect(instances, cells)
    clock_role, clock_root, sink_gate, sink_root, clock_nets = trace_clock(
        args.clock_ports.split(","), ports, instances, cells, loads)

    # parts
    hold_name = re.compile(args.hold_pattern + "$")
    part_of = {}
    register_figures = {}
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if cell.kind == "macro":
            part_of[name] = "SRAMs"
        elif clock_role.get(name) == "gate":
            part_of[name] = "clock gates"
        elif name in clock_role:
            part_of[name] = "clock buffers"
        elif cell.kind == "gate":
            stop(f"clock gate {name} is not on the clock network")
        elif cell.kind == "register":
            if name not in sink_gate:
                stop(f"register {name} is reached by no clock port")
            clock_pin = next(iter(cell.clock_pins))
            key = f"{name}.{clock_pin}"
            if key not in activity:
                stop(f"no activity for {key}")
            outputs = [f"{name}.{pin}" for pin in cell.outputs if pin in pins]
            if not outputs:
                stop(f"register {name} drives nothing")
            for key_out in outputs:
                if key_out not in activity:
                    stop(f"no activity for {key_out}")
            clock_rate = activity[key][0]
            q_rate = max(activity[key_out][0] for key_out in outputs)
            register_figures[name] = (clock_rate, q_rate)
            if clock_rate == 0:
                part_of[name] = "registers behind a closed gate" if sink_gate[name] else "registers with a stopped clock"
            elif q_rate > 0:
                part_of[name] = "registers clocked and changing"
            else:
                part_of[name] = "registers clocked, data holds"
        elif hold_name.match(name):
            if cell.kind != "buffer":
                stop(f"{name} is named as a hold buffer but {master} is no buffer")
            part_of[name] = "hold buffers"
        elif cell.kind == "physical":
            part_of[name] = "physical cells"
        elif cell.kind in ("buffer", "inverter", "logic", "tie"):
            part_of[name] = "other logic"
        else:
            stop(f"cannot classify {name} ({master}, {cell.kind})")

    # spares: logic whose outputs are open, and ties that feed only those
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if part_of[name] == "other logic" and cell.kind != "tie":
            if not any(pin in pins and loads.get(pins[pin]) for pin in cell.outputs) and \
                    not any(pin in pins and pins[pin] in ports for pin in cell.outputs):
                part_of[name] = "spare cells"
    for name, (master, pins) in instances.items():
        cell = cells[master]
        if part_of[name] == "other logic" and cell.kind == "tie":
            sinks = [load for pin in cell.outputs if pin in pins for load in loads.get(pins[pin], [])]
            if all(part_of[sink] == "spare cells" for sink, _ in sinks):
                part_of[name] = "spare cells"

    # units: the RTL's prefix, else the unit of the registers and macros that the cell feeds
    def prefix_unit(name):
        if "." not in name:
            return None
        top = name.split(".")[0]
        for pattern, unit in UNITS:
            if re.fullmatch(pattern, top):
                return unit
        return top

    unit_of = {}
    for name in instances:
        if part_of[name] == "clock buffers":
            unit_of[name] = "clock tree"
        elif part_of[name] == "spare cells":
            unit_of[name] = "spare cells"
        elif part_of[name] == "physical cells":
            unit_of[name] = "physical cells"
        else:
            unit_of[name] = prefix_unit(name)

    def cone(name, forward):
        counts = collections.Counter()
        seen = {name}
        frontier = [name]
        while frontier:
            following = []
            for current in frontier:
                master, pins = instances[current]
                cell = cells[master]
                if forward:
                    nets = [pins[pin] for pin in cell.outputs if pin in pins]
                    neighbours = [load for net in nets for load, _ in loads.get(net, [])]
                else:
                    nets = [pins[pin] for pin in cell.inputs if pin in pins]
                    neighbours = [drivers[net][0] for net in nets if net in drivers]
                for neighbour in neighbours:
                    if neighbour in seen or neighbour in clock_role:
                        continue
                    seen.add(neighbour)
                    if unit_of[neighbour] is not None:
                        counts[unit_of[neighbour]] += 1
                    else:
                        following.append(neighbour)
            frontier = following
        return counts

    for name in instances:
        if unit_of[name] is not None:
            continue
        counts = cone(name, True) or cone(name, False)
        if not counts:
            unit_of[name] = "ports"
            continue
        unit, count = max(sorted(counts.items()), key=lambda item: item[1])
        unit_of[name] = unit if count * 2 > sum(counts.values()) else "several units"

    # tables
    macro_cells = collections.Counter(instances[name][0] for name in instances if part_of[name] == "SRAMs")
    for master in macro_cells:
        if master not in macro_mw:
            stop(f"{args.limits}: no macro_mw for {master}")
    macro_extra_w = sum(macro_mw[master] * count for master, count in macro_cells.items()) / 1000.0

    def dynamic(name):
        return power[name][1] + power[name][2]

    totals = collections.defaultdict(lambda: [0, 0.0])
    for name in instances:
        totals[part_of[name]][0] += 1
        totals[part_of[name]][1] += dynamic(name)
    totals["SRAMs"][1] += macro_extra_w
    leakage = sum(power[name][3] for name in instances)
    reported = sum(power[name][4] for name in instances) + macro_extra_w
    counted = sum(value[1] for value in totals.values()) + leakage
    if abs(counted - reported) > 1e-9 * max(1.0, reported):
        stop(f"the parts add up to {counted * 1e3:.4f} mW against {reported * 1e3:.4f} mW reported")

    os.makedirs(args.out, exist_ok=True)
    lines = []
    if args.title:
        lines.append(args.title)
        lines.append("")
    lines.append(f"{'part':42s} {'cells':>8s} {'mW':>9s} {'uW each':>9s}")
    for part in PARTS:
        count, watts = totals.get(part, [0, 0.0])
        each = watts / count * 1e6 if count else 0.0
        lines.append(f"{part:42s} {count:8d} {watts * 1e3:9.3f} {each:9.3f}")
    lines.append(f"{'leakage of all cells':42s} {len(instances):8d} {leakage * 1e3:9.3f}")
    lines.append(f"{'total':42s} {len(instances):8d} {reported * 1e3:9.3f}")
    lines.append(f"SRAM figures: {sum(power[n][4] for n in instances if part_of[n] == 'SRAMs') * 1e3:.3f} mW "
                 f"in the report and {macro_extra_w * 1e3:.3f} mW of [power] macro_mw")

    # clock cells by size and threshold flavour
    lines.append("")
    lines.append(f"{'clock network cell':42s} {'cells':>8s} {'mW':>9s}")
    by_master = collections.defaultdict(lambda: [0, 0.0])
    for name, role in clock_role.items():
        master = instances[name][0]
        by_master[(role, master)][0] += 1
        by_master[(role, master)][1] += power[name][4]
    for (role, master), (count, watts) in sorted(by_master.items(), key=lambda item: -item[1][1]):
        lines.append(f"{role + ' ' + master:42s} {count:8d} {watts * 1e3:9.3f}")

    # the clock tree as a whole
    lengths = routed_lengths(args.def_file, set(clock_nets))
    unrouted = [net for net in clock_nets if net not in lengths and net not in ports]
    if unrouted:
        stop(f"{len(unrouted)} clock nets have no routing in {args.def_file}, such as {unrouted[0]}")
    lines.append("")
    for root in args.clock_ports.split(","):
        members = [name for name in clock_role if clock_root[name] == root]
        nets = [net for net, net_root in clock_nets.items() if net_root == root]
        wire = sum(lengths.get(net, 0.0) for net in nets)
        watts = sum(power[name][4] for name in members)
        sinks = sum(1 for name, sink_root_name in sink_root.items() if sink_root_name == root)
        lines.append(f"clock tree from {root}: {len(members)} cells ({sum(1 for n in members if clock_role[n] == 'gate')} gates), "
                     f"{len(nets)} nets, {wire:.1f} um routed, {watts * 1e3:.3f} mW, {sinks} sinks")
    all_wire = sum(lengths.values())
    all_watts = sum(power[name][4] for name in clock_role)
    lines.append(f"clock tree in all: {len(clock_role)} cells, {all_wire:.1f} um routed, {all_watts * 1e3:.3f} mW")

    # gating
    registers = [name for name in instances if cells[instances[name][0]].kind == "register"]
    gated = [name for name in registers if sink_gate[name]]
    gated_off = [name for name in gated if register_figures[name][0] == 0]
    clock_rate = activity.get(args.clock_ports.split(",")[0], (0.0, 0.0))[0]
    if clock_rate <= 0:
        stop(f"no activity on the clock port {args.clock_ports.split(',')[0]}")
    core_gated = [name for name in gated if sink_root[name] == args.clock_ports.split(",")[0]]
    edges_off = sum(1.0 - min(1.0, register_figures[name][0] / clock_rate) for name in core_gated)
    lines.append("")
    lines.append(f"registers behind a gate: {len(gated)} of {len(registers)} ({100.0 * len(gated) / len(registers):.1f}%)")
    lines.append(f"registers gated off for the whole window: {len(gated_off)} ({100.0 * len(gated_off) / len(registers):.1f}% of all, "
                 f"{100.0 * len(gated_off) / max(1, len(gated)):.1f}% of the gated)")
    lines.append(f"clock edges gated off at the gated registers of {args.clock_ports.split(',')[0]}: "
                 f"{100.0 * edges_off / max(1, len(core_gated)):.1f}%")

    # registers by how their clock runs and whether Q toggles
    def clocking(name):
        gate = sink_gate[name]
        if not gate:
            return "free-running clock"
        clock_pin = next(iter(cells[instances[gate][0]].clock_pins))
        gate_rate = activity.get(f"{gate}.{clock_pin}")
        if gate_rate is None:
            stop(f"no activity for {gate}.{clock_pin}")
        rate = register_figures[name][0]
        if rate == 0:
            return "gate closed for the whole window"
        if rate >= 0.99 * gate_rate[0]:
            return "gate open at every edge"
        return "gate open at some edges"

    matrix = collections.defaultdict(lambda: [0, 0.0])
    for name in registers:
        toggles = "Q toggles" if register_figures[name][1] > 0 else "Q holds"
        entry = matrix[(clocking(name), toggles)]
        entry[0] += 1
        entry[1] += dynamic(name)
    lines.append("")
    lines.append(f"{'registers':52s} {'cells':>8s} {'mW':>9s} {'uW each':>9s}")
    for clock_kind in ["free-running clock", "gate open at every edge", "gate open at some edges",
                       "gate closed for the whole window"]:
        for toggles in ["Q toggles", "Q holds"]:
            count, watts = matrix.get((clock_kind, toggles), [0, 0.0])
            if count:
                lines.append(f"{clock_kind + ', ' + toggles:52s} {count:8d} {watts * 1e3:9.3f} {watts / count * 1e6:9.3f}")

    # units
    unit_totals = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    for name in instances:
        entry = unit_totals[unit_of[name]][part_of[name]]
        entry[0] += 1
        entry[1] += power[name][4] + (macro_mw[instances[name][0]] / 1000.0 if part_of[name] == "SRAMs" else 0.0)
    order = sorted(unit_totals, key=lambda unit: -sum(value[1] for value in unit_totals[unit].values()))
    lines.append("")
    lines.append(f"{'unit':20s} {'cells':>8s} {'mW':>9s}   " + ", ".join(
        ["SRAM", "clock buf", "gate", "reg chg", "reg hold", "reg off", "hold buf", "logic"]) + " (mW)")
    short = ["SRAMs", "clock buffers", "clock gates", "registers clocked and changing",
             "registers clocked, data holds", "registers behind a closed gate", "hold buffers", "other logic"]
    for unit in order:
        parts = unit_totals[unit]
        count = sum(value[0] for value in parts.values())
        watts = sum(value[1] for value in parts.values())
        detail = " ".join(f"{parts[part][1] * 1e3:8.3f}" if part in parts else f"{'':8s}" for part in short)
        lines.append(f"{unit:20s} {count:8d} {watts * 1e3:9.3f}   {detail}")

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "table.txt"), "w") as file:
        file.write(report)
    print(report, end="")

    # instance by instance, and registers by RTL register
    with open(os.path.join(args.out, "instances.tsv"), "w") as file:
        file.write("instance\tcell\tpart\tunit\tgate\tclock_rate\tq_rate\ttotal_w\n")
        for name in sorted(instances):
            clock_value, q_value = register_figures.get(name, ("", ""))
            file.write(f"{name}\t{instances[name][0]}\t{part_of[name]}\t{unit_of[name]}\t{sink_gate.get(name) or ''}\t"
                       f"{clock_value}\t{q_value}\t{power[name][4]}\n")
    groups = collections.defaultdict(lambda: collections.Counter())
    group_watts = collections.defaultdict(lambda: collections.Counter())
    for name in registers:
        group = re.sub(r"\$.*$", "", name)
        group = re.sub(r"\[\d+\]$", "", group)
        group = re.sub(r"^gen_slice\[\d+\]", "gen_slice[*]", group)
        group = re.sub(r"_\d+$", "", group) if "." not in group else group
        groups[group][part_of[name]] += 1
        group_watts[group][part_of[name]] += power[name][4]
    with open(os.path.join(args.out, "groups.tsv"), "w") as file:
        file.write("group\tregisters\tchanging\tholding\tclosed\tstopped\tchanging_w\tholding_w\tclosed_w\tstopped_w\n")
        for group in sorted(groups):
            counts = groups[group]
            watts = group_watts[group]
            keys = ["registers clocked and changing", "registers clocked, data holds",
                    "registers behind a closed gate", "registers with a stopped clock"]
            file.write(f"{group}\t{sum(counts.values())}\t" + "\t".join(str(counts[key]) for key in keys) + "\t" +
                       "\t".join(f"{watts[key]:.6g}" for key in keys) + "\n")
    print(f"power table: PASS, {len(instances)} instances in {len([p for p in PARTS if totals.get(p, [0])[0]])} parts, "
          f"written to {args.out}")


if __name__ == "__main__":
    main()
