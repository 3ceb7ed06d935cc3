#!/usr/bin/env python3
import argparse
import collections
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import connect, plain, read_activity, read_instances, read_liberty, read_netlist, read_text, trace_clock  # noqa: E402

NEEDED_MW = 123.65 - 118.0

# registers that hold through the peak workload and that a gate can hold,
# each with the registers its enable is built from
HELD = [(f"BIST collar, slice {s}", rf"gen_slice\[{s}\]\.u_slice\.u_action_collar\.", "bist_sel, rst")
        for s in range(20)] + [
    ("BIST collar, ingress table", r"u_front_ing\.u_table_collar\.", "bist_sel, rst"),
    ("BIST collar, egress table", r"u_front_egr\.u_table_collar\.", "bist_sel, rst"),
    ("BIST sequencer and operation register", r"u_mbist_ctrl\.", "start, state, rst"),
    ("read-back of registers", r"u_config\.register_value_q\[", "register_read"),
    ("read-back of action words", r"u_config\.readback\[", "action_read_2"),
    ("error bits", r"u_config\.error\[", "unexpected, missing, overflow, register_write, target_error, rst"),
    ("packet registers of the configuration", r"u_config\.(reply_next_table_q|reply_pred_q|index_q|word_q|write_q"
     r"|target_\w+|table_egress|cfg_mask_q)\b", "cfg_accept, rst"),
]

DELAY_LINE = r"u_delay_(ing|egr)\.(tag|pred|default)_line\["
RING_ENTRIES = 10
RING_GATES = 20
MUX_CELLS_PER_BIT = 5
RING_BITS = 2 * 40
GATE_SPAN_UM = 50.0
HOLD_MARGINS_PS = (5.0, 10.0)
SLACK_STEPS_PS = (25.0, 50.0)


def stop(message):
    print(f"power pricing: {message}")
    print("power pricing: FAIL")
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def read_placement(path):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    places = {}
    units = None
    with open(path) as file:
        inside = False
        for line in file:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
                continue
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if found:
                places[plain(found.group(1))] = (int(found.group(3)) / units, int(found.group(4)) / units)
    if not places:
        stop(f"{path}: no placed component")
    return places


def span_parts(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    half_perimeter = max(xs) - min(xs) + max(ys) - min(ys)
    return max(1, math.ceil(half_perimeter / GATE_SPAN_UM))


def size_of(master):
    found = re.match(r"^(.*?)x(\d+)(f|DC)?_ASAP7_75t_(R|L|SL)$", master)
    if not found:
        return None
    return (found.group(1), found.group(3) or "", found.group(4)), int(found.group(2))


# mean of the internal energy tables of each cell, to scale a cell's
# internal power to a smaller size of it
def internal_energies(paths):
    energies = {}
    for path in paths:
        stack = []
        cell = None
        for line in read_text(path).splitlines():
            line = line.strip()
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{\s*\\?$", line)
            if group:
                stack.append(group.group(1))
                if group.group(1) == "cell" and len(stack) == 2:
                    cell = group.group(2).strip().strip('"')
                    energies[cell] = []
            elif "internal_power" in stack and cell is not None and (line.startswith("values") or line.startswith('"')):
                text = line.split("values", 1)[-1]
                energies[cell] += [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
    return {cell: sum(values) / len(values) for cell, values in energies.items() if values}


# each hold buffer's power split by its worst path: the delay beyond the
# margin that the path no longer needs, the delay that the clock skew
# calls for, and the rest
def hold_shares(holds, worst, watts, margin):
    share = collections.defaultdict(float)
    kinds = collections.defaultdict(lambda: collections.defaultdict(float))
    for name in holds:
        power = watts(name)
        share["all"] += power
        if name not in worst:
            share["no hold path"] += power
            continue
        row = worst[name]
        delay = float(row["hold_buffer_ps"])
        slack = float(row["slack_ps"])
        skew = float(row["capture_ps"]) - float(row["launch_ps"]) + float(row["crpr_ps"])
        surplus = min(delay, max(0.0, slack - margin))
        by_skew = min(delay - surplus, max(0.0, skew))
        kind = "port to register" if "/" not in row["startpoint"] else "register to register"
        if "u_macro" in row["endpoint"]:
            kind = kind.replace("to register", "to SRAM")
        elif row["endpoint"].endswith("/SI"):
            kind = kind.replace("to register", "to scan input")
        for part, value in (("surplus", surplus), ("skew", by_skew), ("needed", delay - surplus - by_skew)):
            fraction = value / delay if delay > 0 else 0.0
            share[part] += power * fraction
            kinds[kind][part] += power * fraction
        kinds[kind]["all"] += power
    return share, kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="folder of the power table at the peak workload")
    parser.add_argument("--report", required=True, help="sign-off's power report by instance")
    parser.add_argument("--activity", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--slack", required=True, help="folder of the slack runs, one folder a mode")
    parser.add_argument("--setup-modes", default="func,mbist")
    parser.add_argument("--hold-modes", default="func,mbist,shift")
    parser.add_argument("--title", default="")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rows = {row["instance"]: row for row in read_tsv(os.path.join(args.table, "instances.tsv"))}
    report = read_instances(args.report)
    activity = read_activity(args.activity)
    cells = read_liberty(args.liberty, args.macro_liberty)
    ports, instances = read_netlist(args.netlist, cells)
    drivers, loads = connect(instances, cells)
    clock_role, clock_root, sink_gate, sink_root, clock_nets = trace_clock(["clk", "tck"], ports, instances, cells, loads)
    places = read_placement(args.def_file)
    found = re.search(r"nom_voltage\s*:\s*([\d.]+)", read_text(args.liberty[0]))
    if not found:
        stop(f"{args.liberty[0]}: no nom_voltage")
    volts = float(found.group(1))
    if set(rows) != set(instances):
        stop("the power table lists other instances than the netlist")

    def watts(name):
        return float(rows[name]["total_w"])

    def mean(names):
        return sum(watts(name) for name in names) / len(names) if names else 0.0

    clock_rate = activity["clk"][0]
    registers = [name for name in rows if rows[name]["part"].startswith("registers")]
    core = [name for name in registers if sink_root[name] == "clk"]
    free_holding = [name for name in core if not rows[name]["gate"] and rows[name]["part"] == "registers clocked, data holds"]
    free_changing = [name for name in core if not rows[name]["gate"] and rows[name]["part"] == "registers clocked and changing"]
    closed = [name for name in core if rows[name]["part"] == "registers behind a closed gate"]
    gates = [name for name in rows if rows[name]["part"] == "clock gates"]
    gate_closed = [name for name in gates if activity[f"{name}.GCLK"][0] == 0]
    gate_open = [name for name in gates if activity[f"{name}.GCLK"][0] >= 0.99 * activity[f"{name}.CLK"][0]]
    logic = [name for name in rows if rows[name]["part"] == "other logic"]
    gate_master = instances[gates[0]][0]
    gate_pin_w = 0.5 * cells[gate_master].capacitance["CLK"] * 1e-15 * volts ** 2 * clock_rate
    p_held, p_changing, p_closed = mean(free_holding), mean(free_changing), mean(closed)
    p_gate_closed, p_gate_open, p_logic = mean(gate_closed), mean(gate_open), mean(logic)
    p_gate = p_gate_closed + gate_pin_w

    # the share of its clock driver's power that each sink loads
    def leaf_share(name):
        master, pins = instances[name]
        clock_pin = next(iter(cells[master].clock_pins))
        net = pins[clock_pin]
        driver = drivers.get(net)
        if driver is None or driver[0] not in clock_role:
            return 0.0
        sinks = len(loads[net])
        return watts(driver[0]) / sinks

    # the net under a tap, where the gates take the clock
    tap_nets = set()
    for name in gates:
        master, pins = instances[name]
        tap_nets.add(pins[next(iter(cells[master].clock_pins))])

    def tap_of(name):
        master, pins = instances[name]
        net = pins[next(iter(cells[master].clock_pins))]
        while net not in tap_nets:
            driver = drivers.get(net)
            if driver is None or clock_role.get(driver[0]) not in ("buffer", "inverter"):
                return None
            master, pins = instances[driver[0]]
            net = pins[cells[master].inputs[0]]
        return net

    lines = []
    if args.title:
        lines += [args.title, ""]
    lines.append("measured per cell, uW:")
    lines.append(f"  register on the free-running clock, Q holds: {p_held * 1e6:.3f} ({len(free_holding)} registers)")
    lines.append(f"  register on the free-running clock, Q toggles: {p_changing * 1e6:.3f} ({len(free_changing)})")
    lines.append(f"  register behind a gate closed for the whole window: {p_closed * 1e6:.4f} ({len(closed)})")
    lines.append(f"  gate closed for the whole window: {p_gate_closed * 1e6:.3f} ({len(gate_closed)}), "
                 f"its clock pin on the tap net {gate_pin_w * 1e6:.3f} ({gate_master}, "
                 f"{cells[gate_master].capacitance['CLK']:.3f} fF at {volts} V)")
    lines.append(f"  gate open at every edge: {p_gate_open * 1e6:.3f} ({len(gate_open)})")
    lines.append(f"  other logic: {p_logic * 1e6:.3f} ({len(logic)})")

    # lever 1: gates on the held groups
    lines.append("")
    lines.append(f"{'held group':40s} {'regs':>5s} {'held':>5s} {'now uW':>8s} {'gated':>7s} {'leaves':>7s} "
                 f"{'copies':>6s} {'gates':>7s} {'saved uW':>9s}")
    total_gates = 0.0
    columns = collections.Counter()
    taken = set()
    for label, pattern, _ in HELD:
        members = [name for name in core if re.match(pattern, name)]
        if not members:
            stop(f"no register of group {label}")
        taken.update(members)
        holding = [name for name in members if rows[name]["part"] == "registers clocked, data holds" and not rows[name]["gate"]]
        now = sum(watts(name) for name in members)
        gated = len(members) * p_closed
        leaves = sum(leaf_share(name) for name in members)
        by_tap = collections.defaultdict(list)
        for name in members:
            by_tap[tap_of(name)].append(places[name])
        copies = sum(span_parts(points) for points in by_tap.values())
        cost = copies * p_gate
        saved = now - gated + leaves - cost
        total_gates += saved
        columns.update({"now": now, "gated": gated, "leaves": leaves, "copies": copies, "cost": cost})
        lines.append(f"{label:40s} {len(members):5d} {len(holding):5d} {now * 1e6:8.1f} {gated * 1e6:7.2f} "
                     f"{leaves * 1e6:7.1f} {copies:6d} {cost * 1e6:7.1f} {saved * 1e6:9.1f}")
    lines.append(f"{'gates on the held groups':40s} {len(taken):5d} {'':5s} {columns['now'] * 1e6:8.1f} "
                 f"{columns['gated'] * 1e6:7.2f} {columns['leaves'] * 1e6:7.1f} {int(columns['copies']):6d} "
                 f"{columns['cost'] * 1e6:7.1f} {total_gates * 1e6:9.1f}")

    # what else holds on the free-running clock
    rest = collections.defaultdict(list)
    for name in free_holding:
        if name not in taken:
            group = re.sub(r"(\[\d+\])?\$.*$", "", name)
            group = re.sub(r"^gen_slice\[\d+\]", "gen_slice[*]", group)
            rest[group].append(name)
    lines.append("")
    lines.append("other registers that hold on the free-running clock, largest first:")
    for group, members in sorted(rest.items(), key=lambda item: -sum(watts(name) for name in item[1]))[:25]:
        lines.append(f"  {group:56s} {len(members):5d} {sum(watts(name) for name in members) * 1e6:8.1f} uW")

    # lever 2: the delay lines as gated rings
    line_regs = [name for name in core if re.match(DELAY_LINE, name)]
    now = sum(watts(name) for name in line_regs)
    leaves = sum(leaf_share(name) for name in line_regs)
    ring_regs = now / RING_ENTRIES
    ring_gates = RING_GATES * (p_gate + (p_gate_open - p_gate_closed) / RING_ENTRIES)
    mux = RING_BITS * MUX_CELLS_PER_BIT * p_logic
    pointer = 2 * RING_ENTRIES * p_changing
    ring_saved = now + leaves * (1 - 1 / RING_ENTRIES) - ring_regs - ring_gates - mux - pointer
    lines.append("")
    lines.append(f"delay lines as rings: {len(line_regs)} registers draw {now * 1e3:.3f} mW and load "
                 f"{leaves * 1e3:.3f} mW of leaf buffers; as rings the registers draw {ring_regs * 1e3:.3f} mW, "
                 f"the leaves {leaves / RING_ENTRIES * 1e3:.3f} mW, {RING_GATES} gates {ring_gates * 1e3:.3f} mW, "
                 f"the read multiplexer ({RING_BITS * MUX_CELLS_PER_BIT} cells) {mux * 1e3:.3f} mW and the "
                 f"pointers ({2 * RING_ENTRIES} registers) {pointer * 1e3:.3f} mW: {ring_saved * 1e3:.3f} mW saved")

    # lever 3: hold buffers, by the path that needs each most
    modes = args.hold_modes.split(",")
    worst = {}
    for mode in modes:
        for row in read_tsv(os.path.join(args.slack, mode, f"hold_{mode}.tsv")):
            if row["slack_ps"] == "-":
                continue
            if row["buffer"] not in worst or float(row["slack_ps"]) < float(worst[row["buffer"]]["slack_ps"]):
                worst[row["buffer"]] = row
    holds = [name for name in rows if rows[name]["part"] == "hold buffers"]
    missing = [name for name in holds if name not in worst]
    for margin in HOLD_MARGINS_PS:
        share, kinds = hold_shares(holds, worst, watts, margin)
        lines.append("")
        lines.append(f"hold buffers: {len(holds)} draw {share['all'] * 1e3:.3f} mW; on each one's worst hold path "
                     f"(fast corner, modes {', '.join(modes)}) {share['surplus'] * 1e3:.3f} mW pad beyond "
                     f"{margin:.0f} ps of slack, {share['skew'] * 1e3:.3f} mW stand for skew and "
                     f"{share['needed'] * 1e3:.3f} mW would be needed without skew; {len(missing)} buffers "
                     f"({share['no hold path'] * 1e3:.3f} mW) lie on no hold path")
        for kind, parts in sorted(kinds.items()):
            lines.append(f"  {kind:24s} {parts['all'] * 1e3:7.3f} mW: surplus {parts['surplus'] * 1e3:.3f}, "
                         f"skew {parts['skew'] * 1e3:.3f}, needed {parts['needed'] * 1e3:.3f}")
    share, kinds = hold_shares(holds, worst, watts, HOLD_MARGINS_PS[0])

    # lever 4: one size smaller where setup slack allows
    modes = args.setup_modes.split(",")
    slack = {}
    for mode in modes:
        for row in read_tsv(os.path.join(args.slack, mode, f"slack_{mode}.tsv")):
            value = float(row["setup_ps"])
            name = plain(row["instance"])
            slack[name] = min(value, slack.get(name, value))
    downsized = {}
    energies = internal_energies(args.liberty)
    families = collections.defaultdict(dict)
    for master in cells:
        sized = size_of(master)
        if sized:
            families[sized[0]][sized[1]] = master
    lines.append("")
    for threshold in SLACK_STEPS_PS:
        saved = collections.defaultdict(float)
        counted = collections.Counter()
        for name, row in rows.items():
            part = row["part"]
            if part != "other logic" and not part.startswith("registers"):
                continue
            if name in taken or name in line_regs:
                continue
            master = instances[name][0]
            sized = size_of(master)
            if not sized or name not in slack or slack[name] < threshold:
                continue
            family, size = sized
            smaller = [other for other in families[family] if other < size]
            if not smaller:
                continue
            target = families[family][max(smaller)]
            if master not in energies or target not in energies or energies[master] <= 0:
                stop(f"no internal energy of {master} or {target} in the Liberty files")
            value = report[name][1] * max(0.0, 1 - energies[target] / energies[master])
            pins = instances[name][1]
            for pin in cells[master].inputs:
                if pin in pins and pin in cells[master].capacitance and pin in cells[target].capacitance:
                    rate = activity.get(f"{name}.{pin}", (0.0, 0.0))[0]
                    value += 0.5 * rate * volts ** 2 * (cells[master].capacitance[pin] - cells[target].capacitance[pin]) * 1e-15
            kind = "registers" if part.startswith("registers") else part
            saved[kind] += value
            counted[kind] += 1
        lines.append(f"one size smaller at {threshold:.0f} ps of setup slack or more (slow corner, modes {', '.join(modes)}): "
                     + ", ".join(f"{kind} {counted[kind]} cells {saved[kind] * 1e3:.3f} mW" for kind in sorted(saved))
                     + f"; {sum(saved.values()) * 1e3:.3f} mW")
        downsized.setdefault("all", sum(saved.values()))

    # the levers together
    levers = [
        ("gates on the held groups", total_gates, total_gates - columns["leaves"]),
        ("delay lines as gated rings", ring_saved, ring_saved - leaves * (1 - 1 / RING_ENTRIES)),
        (f"hold buffers padding beyond {HOLD_MARGINS_PS[0]:.0f} ps", share["surplus"], share["surplus"]),
        ("hold buffers that skew causes", share["skew"], share["skew"]),
        (f"one size smaller at {SLACK_STEPS_PS[0]:.0f} ps of slack", downsized["all"], downsized["all"]),
    ]
    lines.append("")
    lines.append(f"{'lever':44s} {'mW':>7s} {'without leaves':>15s}")
    for label, value, bare in levers:
        lines.append(f"{label:44s} {value * 1e3:7.3f} {bare * 1e3:15.3f}")
    total = sum(value for _, value, _ in levers)
    bare_total = sum(bare for _, _, bare in levers)
    lines.append(f"{'clock tree (trial trees)':44s} {'':>7s}")
    lines.append(f"{'sum without the tree':44s} {total * 1e3:7.3f} {bare_total * 1e3:15.3f}")
    lines.append(f"{'needed, 123.65 to 118.0 mW':44s} {NEEDED_MW:7.3f} {NEEDED_MW:15.3f}")
    lines.append(f"{'margin without the tree':44s} {total * 1e3 - NEEDED_MW:7.3f} {bare_total * 1e3 - NEEDED_MW:15.3f}")

    report_text = "\n".join(lines) + "\n"
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "pricing.txt"), "w") as file:
        file.write(report_text)
    print(report_text, end="")
    print(f"power pricing: written to {args.out}; {NEEDED_MW:.2f} mW are needed")


if __name__ == "__main__":
    main()
