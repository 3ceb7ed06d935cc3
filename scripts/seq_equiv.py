"""Sequential equivalence check of two RTL copies of the block.

python3 scripts/seq_equiv.py GOLD_RTL GATE_RTL OUT_DIR

GOLD_RTL is release 2.3's rtl/ and GATE_RTL release 2.4's. Prints lines
that begin with "seq-equiv:", writes OUT_DIR/report.txt and
OUT_DIR/groups.txt, and exits 0 when every output and cut pin is proved
equal in every cycle after reset, 1 when one is not, and 2 when the check
could not run.
"""
import filecmp
import json
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
# the TAP is cut out at its pins, so these sources must be the same
TAP_SOURCES = ("halley_tap.v", "halley_sync.v", "halley_clock_mux.v")
ROUNDS = 8
LIMIT = int(os.environ.get("SEQ_EQUIV_LIMIT", "2400"))
SLICES = os.environ.get("SLICES", "20")
STAGES = (("seq1", "equiv_simple"), ("seq4", "equiv_simple -seq 4"), ("induct", "equiv_induct -seq 20"))
BASE_CYCLES = 23

start = time.time()


class CheckError(Exception):
    pass


def say(text):
    print(f"seq-equiv: {text}", flush=True)


def time_left(what):
    left = LIMIT - (time.time() - start)
    if left <= 0:
        raise CheckError(f"time limit of {LIMIT} s reached before {what}")
    return left


def yosys(commands, log, cwd, wait=True):
    command = ["yosys", "-q", "-t", "-l", os.path.abspath(log), "-p", commands]
    job = subprocess.Popen(command, cwd=cwd, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    return finish(job, log) if wait else job


def finish(job, log):
    began = time.time()
    try:
        code = job.wait(timeout=time_left(os.path.basename(log)))
    except subprocess.TimeoutExpired:
        job.kill()
        job.wait()
        raise CheckError(f"time limit of {LIMIT} s reached in {log}")
    return code, time.time() - began


def unproven(path):
    """The unproven $equiv bits of an equiv_status report, by matched name
    and bit."""
    if not os.path.exists(path):
        raise CheckError(f"no status report {path}")
    text = open(path).read()
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not counts:
        raise CheckError(f"{path} holds no status")
    bits = set()
    for line in text.splitlines():
        line = re.sub(r"^\[\d+\.\d+\] ", "", line)
        match = re.match(r"\s*Unproven \$equiv \S+: \\(\S+?)_gold(?: \[(\d+)\])? \\", line)
        if match:
            bits.add((match.group(1), int(match.group(2) or 0)))
        elif "Unproven" in line:
            raise CheckError(f"cannot read a line of {path}: {line.strip()}")
    if len(bits) != int(counts.group(2)):
        raise CheckError(f"{path} lists {len(bits)} unproven bits against a count of {counts.group(2)}")
    return bits


def stage_times(log):
    stamps = []
    for line in open(log):
        match = re.match(r"\[(\d+\.\d+)\] [\d.]+ Executing (EQUIV_SIMPLE|EQUIV_INDUCT|EQUIV_STATUS)", line)
        if match:
            stamps.append((match.group(2), float(match.group(1))))
    if [name for name, _ in stamps] != ["EQUIV_SIMPLE", "EQUIV_STATUS"] * 2 + ["EQUIV_INDUCT", "EQUIV_STATUS"]:
        raise CheckError(f"cannot read the stages of {log}")
    return {stage: stamps[2 * index + 1][1] - stamps[2 * index][1] for index, (stage, _) in enumerate(STAGES)}


def base_model(work):
    """The equiv module with each $equiv read as its gold side, so that a
    bounded run compares every matched pair from its first difference. rst_n
    is held low for the first four edges, the specification's shortest
    reset, and the single output flags a difference from the edge after the
    core reset on."""
    with open(os.path.join(work, "equiv.json")) as file:
        module = json.load(file)["modules"]["equiv"]
    cells, ports = module["cells"], module["ports"]
    gold, gate = [], []
    for name, cell in list(cells.items()):
        if cell["type"] != "$equiv":
            continue
        pins = cell["connections"]
        gold += pins["A"]
        gate += pins["B"]
        cells[name] = cell_of("$pos", {"A": pins["A"]}, pins["Y"])
    if not gold:
        raise CheckError("the equiv module holds no $equiv cell")
    for name in [name for name, port in ports.items() if port["direction"] == "output"]:
        del ports[name]
    bits = iter(range(1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)),
                      1 << 30))

    def add(kind, inputs, width):
        output = [next(bits) for _ in range(width)]
        cells[f"$seq_equiv$base{len(cells)}"] = cell_of(kind, inputs, output)
        return output

    clock = ports["clk"]["bits"]
    cycle = [next(bits) for _ in range(3)]
    module["netnames"]["base_cycle"] = {"hide_name": 0, "bits": cycle, "attributes": {"init": "000"}}
    released = add("$eq", {"A": cycle, "B": ["0", "0", "1"]}, 1)
    step = add("$add", {"A": cycle, "B": ["1"]}, 3)
    cells["$seq_equiv$cycle"] = {"hide_name": 1, "type": "$dff", "attributes": {},
                                 "parameters": {"CLK_POLARITY": 1, "WIDTH": 3},
                                 "port_directions": {"CLK": "input", "D": "input", "Q": "output"},
                                 "connections": {"CLK": clock, "D": add("$mux", {"A": step, "B": cycle, "S": released}, 3),
                                                 "Q": cycle}}
    rst_n = ports["rst_n"]["bits"]
    held = add("$and", {"A": rst_n, "B": released}, 1)
    for name, cell in cells.items():
        if not name.startswith("$seq_equiv$"):
            for port, pins in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    cell["connections"][port] = [held[0] if bit == rst_n[0] else bit for bit in pins]
    checked = add("$ge", {"A": cycle, "B": ["1", "1", "0"]}, 1)
    difference = add("$reduce_or", {"A": add("$xor", {"A": gold, "B": gate}, len(gold))}, 1)
    ports["base_bad"] = {"direction": "output", "bits": add("$and", {"A": checked, "B": difference}, 1)}
    with open(os.path.join(work, "base.json"), "w") as file:
        json.dump({"creator": "seq_equiv", "modules": {"base": module}}, file)
    return len(gold)


def cell_of(kind, inputs, output):
    parameters = {"Y_WIDTH": len(output)}
    if kind == "$mux":
        parameters = {"WIDTH": len(output)}
    else:
        for port, pins in inputs.items():
            parameters[f"{port}_SIGNED"] = 0
            parameters[f"{port}_WIDTH"] = len(pins)
    directions = dict({port: "input" for port in inputs}, Y="output")
    return {"hide_name": 1, "type": kind, "attributes": {}, "parameters": parameters,
            "port_directions": directions, "connections": dict(inputs, Y=output)}


def load_module(path):
    with open(path) as file:
        module = json.load(file)["modules"]["equiv"]
    names, drivers, readers = {}, {}, {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append((re.sub(r"_(gold|gate)$", "", name.lstrip("$")), index))
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            for bit in bits:
                if cell["port_directions"].get(port) == "output":
                    drivers[bit] = cell
                else:
                    readers.setdefault(bit, []).append(cell)
    return module, names, drivers, readers


def cone_names(work, failing):
    """Names met going back from the failing $equiv bits through unproven
    logic, up to the proven $equiv cells."""
    module, names, drivers, _ = load_module(os.path.join(work, "proved.json"))
    todo = []
    for cell in module["cells"].values():
        pins = cell["connections"]
        if cell["type"] == "$equiv" and pins["A"] != pins["B"]:
            if any(entry in failing for bit in pins["Y"] for entry in names.get(bit, [])):
                todo += pins["A"] + pins["B"]
    seen, cone = set(), set()
    while todo:
        bit = todo.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        cone.update(name for name, _ in names.get(bit, []))
        cell = drivers.get(bit)
        if cell is None or (cell["type"] == "$equiv" and cell["connections"]["A"] == cell["connections"]["B"]):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                todo += bits
    return cone


def reader_names(equiv, members):
    """Matched names that release 2.4's side reaches from the given
    registers through logic that is not matched."""
    module, names, _, readers = equiv
    todo = [bit for net_name, net in module["netnames"].items()
            if net_name.endswith("_gate") and net_name.lstrip("$")[:-5] in members for bit in net["bits"]]
    seen, found = set(), set()
    while todo:
        bit = todo.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        for cell in readers.get(bit, []):
            if cell["type"] == "$equiv":
                found.update(name for out in cell["connections"]["Y"] for name, _ in names.get(out, []))
                continue
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    todo += bits
    return found


def read_groups(path):
    groups = {}
    for line in open(path):
        side, group, width, members = line.rstrip("\n").split("\t")
        groups[(side, group)] = (int(width), members.split())
    return groups


def kind(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def prove(work, dropped):
    """The proof beside the bounded run from reset that it starts from."""
    make = f"script {SCRIPTS}/seq_equiv_make.ys"
    with open(os.path.join(work, "drop.txt"), "w") as file:
        file.writelines(f"{name}\n" for name in sorted(dropped))
    final_log = os.path.join(work, "final.log")
    final = yosys(f"{make}; script {SCRIPTS}/seq_equiv_simple.ys; script {SCRIPTS}/seq_equiv_induct.ys",
                  final_log, work, wait=False)
    try:
        code, _ = yosys(f"{make}; write_json equiv.json", os.path.join(work, "equiv.log"), work)
        if code != 0:
            raise CheckError(f"the equiv module was not written, see {work}/equiv.log")
        width = base_model(work)
        code, _ = yosys(f"script {SCRIPTS}/seq_equiv_base.ys", os.path.join(work, "base.log"), work)
        if code != 0:
            raise CheckError(f"the bounded run's model was not written, see {work}/base.log")
        bmc = subprocess.Popen(["yosys-abc", "-c", f"read_aiger base.aig; bmc3 -F {BASE_CYCLES}"], cwd=work,
                               stdout=open(os.path.join(work, "bmc.log"), "w"), stderr=subprocess.STDOUT)
        base_code, base_seconds = finish(bmc, os.path.join(work, "bmc.log"))
        final_code, _ = finish(final, final_log)
    finally:
        if final.poll() is None:
            final.kill()
    if final_code != 0:
        raise CheckError(f"the proof failed to run, see {final_log}")
    bmc_text = open(os.path.join(work, "bmc.log")).read()
    base_held = base_code == 0 and f"No output asserted in {BASE_CYCLES} frames" in bmc_text
    if not base_held and not re.search(r"Output 0 of miter \S+ was asserted in frame \d+", bmc_text):
        raise CheckError(f"the bounded run from reset did not finish, see {work}/bmc.log")
    status = {stage: unproven(os.path.join(work, f"status_{stage}.txt")) for stage, _ in STAGES}
    return status, stage_times(final_log), base_held, base_seconds, width


def main():
    gold_rtl, gate_rtl, out = sys.argv[1:4]
    work = os.path.join(out, "work")
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        os.remove(os.path.join(work, name))

    for name in TAP_SOURCES:
        if not filecmp.cmp(os.path.join(gold_rtl, name), os.path.join(gate_rtl, name), shallow=False):
            raise CheckError(f"{name} differs between the releases, and the TAP is compared only at its pins")

    # both RTLs, flat
    jobs = []
    for side, rtl in (("gold", gold_rtl), ("gate", gate_rtl)):
        env = dict(os.environ, SEQ_EQUIV_RTL=os.path.abspath(rtl), SLICES=SLICES,
                   SEQ_EQUIV_JSON=os.path.abspath(os.path.join(out, f"{side}_flat.json")))
        log = os.path.abspath(os.path.join(out, f"read_{side}.log"))
        job = subprocess.Popen(["yosys", "-q", "-l", log, "-c", os.path.join(SCRIPTS, "seq_equiv_read.tcl")],
                               env=env, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
        jobs.append((side, log, job))
    for side, log, job in jobs:
        code, _ = finish(job, log)
        if code != 0:
            raise CheckError(f"reading the {side} RTL failed, see {log}")

    prepare = subprocess.run(["python3", os.path.join(SCRIPTS, "seq_equiv_prepare.py"), os.path.join(out, "gold_flat.json"),
                              os.path.join(out, "gate_flat.json"), work],
                             capture_output=True, text=True, timeout=time_left("the preparation"))
    print(prepare.stdout + prepare.stderr, end="", flush=True)
    if prepare.returncode == 1 and "rule broken" in prepare.stdout:
        say("FAIL")
        return 1
    if prepare.returncode != 0:
        raise CheckError("the designs cannot be read as the check needs them")
    report = [prepare.stdout.strip()]
    claims = set(open(os.path.join(work, "claims.txt")).read().split())
    registers = set(open(os.path.join(work, "registers.txt")).read().split())
    groups = read_groups(os.path.join(work, "groups.tsv"))

    # Registers that do not prove equal are dropped from the matching and
    # the rest is proved again without them. A dropped register differs
    # from release 2.3 in some cycle, and the registers and outputs that
    # read it must still prove equal.
    dropped = set()
    for round_number in range(1, ROUNDS + 1):
        with open(os.path.join(work, "drop.txt"), "w") as file:
            file.writelines(f"{name}\n" for name in sorted(dropped))
        log = os.path.join(work, f"round{round_number}.log")
        code, seconds = yosys(f"script {SCRIPTS}/seq_equiv_make.ys; script {SCRIPTS}/seq_equiv_simple.ys", log, work)
        if code != 0:
            raise CheckError(f"round {round_number} failed, see {log}")
        left = unproven(os.path.join(work, "status_seq4.txt"))
        new = {name for name, _ in left if name in registers} - dropped
        say(f"round {round_number}: {len(left)} bits unproven by equiv_simple -seq 4, "
            f"{len(new)} registers dropped, {seconds:.0f} s")
        if not new:
            break
        dropped |= new
    else:
        raise CheckError(f"the matching did not settle in {ROUNDS} rounds")

    # registers that the induction leaves open are dropped in the same way
    for attempt in range(1, 4):
        status, times, base_held, base_seconds, base_width = prove(work, dropped)
        left = status["induct"]
        open_registers = {name for name, _ in left if name not in claims}
        if not open_registers or left - {bit for bit in left if bit[0] in open_registers}:
            break
        say(f"proof {attempt}: {len(open_registers)} registers left open by the induction are dropped")
        dropped |= open_registers

    for stage, command in STAGES:
        say(f"after {command}: {len(status[stage])} bits unproven, {times[stage]:.0f} s")
    say(f"bounded run from reset over {BASE_CYCLES} cycles, {base_width} matched bits: "
        f"{'equal' if base_held else 'a difference found'}, {base_seconds:.0f} s")

    failing_claims = sorted({name for name, _ in left if name in claims})
    failing_registers = sorted({name for name, _ in left if name not in claims})
    cone = cone_names(work, left) if left else set()
    passed = not left and base_held

    # release 2.4's gated groups, by kind
    order = [stage for stage, _ in STAGES]
    proved_at = {}
    for stage, later in zip(order, order[1:]):
        for name, _ in status[stage]:
            proved_at[name] = later
    kinds = {}
    blamed = set()
    for (side, group), (width, members) in sorted(groups.items()):
        if side != "gate":
            continue
        entry = kinds.setdefault(kind(group), {"copies": 0, "bits": 0, "equal": set(), "dropped": set(),
                                               "new": set(), "blamed": 0, "matched": set(), "others": set()})
        entry["copies"] += 1
        entry["bits"] += width
        matched = {member for member in members if (member in registers or member in claims) and member not in dropped}
        if any(member in failing_registers or member in failing_claims or (member not in matched and member in cone)
               for member in members):
            entry["blamed"] += 1
            blamed.add(group)
        entry["matched"] |= matched
        entry["others"] |= set(members) - matched
        entry["equal"].update(kind(member) for member in matched)
        entry["dropped"].update(kind(member) for member in members if member in dropped)
        entry["new"].update(kind(member) for member in set(members) - matched - dropped)
    equiv = load_module(os.path.join(work, "equiv.json"))
    for entry in kinds.values():
        deciding = entry["matched"] | (reader_names(equiv, entry["others"]) if entry["others"] else set())
        entry["stage"] = max((proved_at.get(name, "seq1") for name in deciding), key=order.index, default="seq1")

    lines = [f"{'group (release 2.4 gate)':<58} {'copies':>6} {'bits':>6}  result"]
    for name, entry in sorted(kinds.items()):
        if entry["blamed"]:
            result = f"undecided in {entry['blamed']} of {entry['copies']}"
        elif not passed:
            result = "-"
        else:
            result = f"decided by {dict(STAGES)[entry['stage']]} ({times[entry['stage']]:.0f} s)"
        lines.append(f"{name:<58} {entry['copies']:>6} {entry['bits']:>6}  {result}")
        for label, key in (("equal to release 2.3", "equal"), ("differ from release 2.3", "dropped"),
                           ("release 2.4 alone", "new")):
            if entry[key]:
                lines.append(f"    {label}: {' '.join(sorted(entry[key]))}")
    with open(os.path.join(out, "groups.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")

    report += [f"dropped from the matching: {len(dropped)} registers"] + [f"  {name}" for name in sorted(dropped)]
    report += [f"unproven outputs and cut pins: {len(failing_claims)}"] + [f"  {name}" for name in failing_claims]
    report += [f"unproven registers: {len(failing_registers)}"] + [f"  {name}" for name in failing_registers]
    report += [f"undecided groups: {len(blamed)}"] + [f"  {name}" for name in sorted(blamed)]
    with open(os.path.join(out, "report.txt"), "w") as file:
        file.write("\n".join(report) + "\n")

    say(f"{len(dropped)} registers dropped from the matching, {len(failing_claims)} outputs or cut pins "
        f"and {len(failing_registers)} registers unproven")
    for name in failing_claims:
        say(f"unproven: {name}")
    for name in sorted({kind(group) for group in blamed}):
        say(f"undecided group: {name}")
    say(f"groups in {out}/groups.txt, report in {out}/report.txt, {time.time() - start:.0f} s in all")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


try:
    sys.exit(main())
except (CheckError, OSError, json.JSONDecodeError) as error:
    say(f"ERROR: {error}")
    say("FAIL")
    sys.exit(2)
