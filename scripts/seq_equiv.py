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
PDR_LIMIT = int(os.environ.get("SEQ_EQUIV_PDR_LIMIT", "60"))
SLICES = os.environ.get("SLICES", "20")
# cycles from reset of the bounded run that the induction starts from,
# which assumes 20 cycles
BASE_CYCLES = 23
STAGES = {"seq1": "equiv_simple", "seq4": "equiv_simple -seq 4", "pdr": "reachability (pdr)",
          "induct": "equiv_induct -seq 20"}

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


def finish(job, log):
    began = time.time()
    try:
        code = job.wait(timeout=time_left(os.path.basename(log)))
    except subprocess.TimeoutExpired:
        job.kill()
        job.wait()
        raise CheckError(f"time limit of {LIMIT} s reached in {log}")
    return code, time.time() - began


def yosys(commands, log, cwd):
    job = subprocess.Popen(["yosys", "-q", "-l", os.path.abspath(log), "-p", commands], cwd=cwd,
                           stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    code, seconds = finish(job, log)
    if code != 0:
        raise CheckError(f"Yosys failed, see {log}")
    return seconds


def abc(commands, log, cwd):
    with open(log, "w") as file:
        job = subprocess.Popen(["yosys-abc", "-c", commands], cwd=cwd, stdout=file, stderr=subprocess.STDOUT)
        code, seconds = finish(job, log)
    if code != 0:
        raise CheckError(f"ABC failed, see {log}")
    return open(log).read(), seconds


def unproven(status, design):
    """Unproven lemmas of a design in the equiv module's JSON, with their
    count of bits, checked against the count of the equiv_status report."""
    if not os.path.exists(status):
        raise CheckError(f"no status report {status}")
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", open(status).read())
    if not counts:
        raise CheckError(f"{status} holds no status")
    module = load(design)
    names = names_of(module)
    lemmas = {}
    for cell in module["cells"].values():
        if cell["type"] == "$equiv" and cell["connections"]["A"] != cell["connections"]["B"]:
            lemma = lemma_of(cell, names)
            if lemma is None:
                raise CheckError(f"an unproven $equiv cell of {design} has no matched name")
            lemmas[lemma] = lemmas.get(lemma, 0) + 1
    if sum(lemmas.values()) != int(counts.group(2)):
        raise CheckError(f"{design} holds {sum(lemmas.values())} unproven bits against {counts.group(2)} in {status}")
    return lemmas


def load(path):
    with open(path) as file:
        return json.load(file)["modules"]["equiv"]


# matched names: the registers and the outputs and cut pins
KNOWN = set()


def names_of(module):
    """Matched names of each bit, from the wires that equiv_make named after
    them (a bit can carry other names)."""
    names = {}
    for name, net in module["netnames"].items():
        if name in KNOWN:
            for bit in net["bits"]:
                names.setdefault(bit, name)
    return names


def lemma_of(cell, names):
    return next((names[bit] for bit in cell["connections"]["Y"] if bit in names), None)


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


def lemma_model(source, work, properties):
    """The equiv module with each $equiv read as its gold side, so that a
    run from reset meets the first difference of any matched pair. rst_n
    is held low for the first four edges, the specification's shortest
    reset, and each output flags a difference in one set of lemmas from
    the edge after the core reset on. Writes base.aig."""
    module = load(source)
    cells, ports = module["cells"], module["ports"]
    names = names_of(module)
    pairs = {}
    for name, cell in list(cells.items()):
        if cell["type"] == "$equiv":
            pins = cell["connections"]
            lemma = lemma_of(cell, names)
            if pins["A"] != pins["B"] and lemma is not None:
                gold, gate = pairs.setdefault(lemma, ([], []))
                gold += pins["A"]
                gate += pins["B"]
            cells[name] = cell_of("$pos", {"A": pins["A"]}, pins["Y"])
    for name in [name for name, port in ports.items() if port["direction"] == "output"]:
        del ports[name]
    bits = iter(range(1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)),
                      1 << 30))

    def add(kind, inputs, width):
        output = [next(bits) for _ in range(width)]
        cells[f"$seq_equiv${len(cells)}"] = cell_of(kind, inputs, output)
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
    for index, lemmas in enumerate(properties):
        gold = [bit for lemma in sorted(lemmas) if lemma in pairs for bit in pairs[lemma][0]]
        gate = [bit for lemma in sorted(lemmas) if lemma in pairs for bit in pairs[lemma][1]]
        if not gold:
            raise CheckError(f"no unproven pair among {sorted(lemmas)[:3]}")
        difference = add("$reduce_or", {"A": add("$xor", {"A": gold, "B": gate}, len(gold))}, 1)
        ports[f"bad{index:05d}"] = {"direction": "output", "bits": add("$and", {"A": checked, "B": difference}, 1)}
    with open(os.path.join(work, "base.json"), "w") as file:
        json.dump({"creator": "seq_equiv", "modules": {"base": module}}, file)
    yosys(f"script {SCRIPTS}/seq_equiv_base.ys", os.path.join(work, "base.log"), work)


def asserted(text):
    return {int(output): int(frame) for output, frame in
            re.findall(r"Output +(\d+)(?: of miter \S+)? was asserted in frame +(\d+)", text)}


def falsify(source, work, lemmas):
    """Lemmas that differ in a run from reset, with the cycle of their first
    difference, as far as reachability finds them within its time limit."""
    order = sorted(lemmas)
    lemma_model(source, work, [{lemma} for lemma in order])
    text, seconds = abc(f"read_aiger base.aig; pdr -a -T {PDR_LIMIT}", os.path.join(work, "falsify.log"), work)
    if not re.search(r"Properties: +All = \d+", text):
        raise CheckError(f"the search for differences gave no summary, see {work}/falsify.log")
    return {order[index]: frame for index, frame in asserted(text).items()}, seconds


def lemma_groups(module, left):
    """Unproven lemmas joined where one reads another, or where both read
    the same logic that is not proven, back to the proven $equiv cells."""
    names = names_of(module)
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    drivers[bit] = name
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    owner = {}
    for name, cell in module["cells"].items():
        pins = cell["connections"]
        if cell["type"] != "$equiv" or pins["A"] == pins["B"]:
            continue
        lemma = lemma_of(cell, names)
        if lemma not in left:
            continue
        find(("lemma", lemma))
        todo, seen = list(pins["A"] + pins["B"]), set()
        while todo:
            bit = todo.pop()
            if bit in seen or not isinstance(bit, int) or bit not in drivers:
                continue
            seen.add(bit)
            source = module["cells"][drivers[bit]]
            if source["type"] == "$equiv":
                other = lemma_of(source, names)
                if source["connections"]["A"] != source["connections"]["B"] and other in left:
                    parent[find(("lemma", other))] = find(("lemma", lemma))
                continue
            if drivers[bit] in owner:
                parent[find(owner[drivers[bit]])] = find(("lemma", lemma))
                continue
            owner[drivers[bit]] = ("lemma", lemma)
            todo += [pin for port, pins_in in source["connections"].items()
                     if source["port_directions"].get(port) == "input" for pin in pins_in]
    groups = {}
    for lemma in left:
        groups.setdefault(find(("lemma", lemma)), set()).add(lemma)
    return sorted(groups.values(), key=lambda group: sorted(group)[0])


def read_groups(path):
    groups = {}
    for line in open(path):
        side, group, width, members = line.rstrip("\n").split("\t")
        groups[(side, group)] = (int(width), members.split())
    return groups


def kind(name):
    return re.sub(r"\[\d+\]", "[*]", name)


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
    KNOWN.update(claims | registers)
    make = f"script {SCRIPTS}/seq_equiv_make.ys"
    simple = os.path.join(work, "simple.json")

    # Registers that differ from release 2.3 in a run from reset are
    # dropped from the matching, and the rest is proved again without them.
    # A dropped register differs from release 2.3 in some cycle, and the
    # registers and outputs that read it must still prove equal. A lemma
    # left by equiv_simple is proved by reachability from reset in its
    # group, or else by induction.
    dropped, differ, pdr_seconds = set(), {}, {}
    times = {stage: 0.0 for stage in STAGES}
    for round_number in range(1, ROUNDS + 1):
        with open(os.path.join(work, "drop.txt"), "w") as file:
            file.writelines(f"{name}\n" for name in sorted(dropped))
        seconds = yosys(f"{make}; script {SCRIPTS}/seq_equiv_simple.ys", os.path.join(work, f"round{round_number}.log"), work)
        status = {"seq1": unproven(os.path.join(work, "status_seq1.txt"), os.path.join(work, "simple1.json")),
                  "seq4": unproven(os.path.join(work, "status_seq4.txt"), simple)}
        times["seq1"] = times["seq4"] = seconds
        left = set(status["seq4"])
        found, search = falsify(simple, work, left) if left else ({}, 0.0)
        new = {name for name in found if name in registers and name not in claims}
        differ.update({name: frame for name, frame in found.items() if name in claims})
        say(f"round {round_number}: {sum(status['seq4'].values())} bits of {len(left)} names unproven by equiv_simple "
            f"({seconds:.0f} s), {len(found)} differ from reset ({search:.0f} s)")
        if differ or not left:
            groups, proved, open_groups = [], set(), []
            break
        if new:
            dropped |= new
            continue

        groups = lemma_groups(load(simple), left)
        proved, open_groups = set(), []
        for index, group in enumerate(groups):
            lemma_model(simple, work, [group])
            text, seconds = abc(f"read_aiger base.aig; pdr -T {PDR_LIMIT}", os.path.join(work, f"pdr{index}.log"), work)
            times["pdr"] += seconds
            if "Property proved" in text:
                proved |= group
                pdr_seconds.update({name: seconds for name in group})
                result = "proved"
            elif asserted(text):
                frame = asserted(text)[0]
                found, _ = falsify(simple, work, group)
                new |= {name for name in found if name in registers and name not in claims}
                differ.update({name: cycle for name, cycle in found.items() if name in claims})
                result = f"a difference in cycle {frame}"
                if not found:
                    open_groups.append(group)
                    result += ", not placed on a name"
            else:
                open_groups.append(group)
                result = "open"
            say(f"group {index + 1} of {len(groups)}: {len(group)} names ({sorted(group)[0]} ...), {result}, {seconds:.0f} s")
        if differ:
            break
        if new:
            dropped |= new
            continue
        break
    else:
        raise CheckError(f"the matching did not settle in {ROUNDS} rounds")

    # the induction on what is left, and the bounded run from reset that
    # it starts from
    base_held = False
    if differ:
        status["induct"] = status["seq4"]
        say("the induction and the bounded run from reset were not run, since an output or cut pin differs")
    else:
        module = load(simple)
        names = names_of(module)
        for cell in module["cells"].values():
            if cell["type"] == "$equiv" and lemma_of(cell, names) in proved:
                cell["connections"]["B"] = cell["connections"]["A"]
        with open(os.path.join(work, "marked.json"), "w") as file:
            json.dump({"creator": "seq_equiv", "modules": {"equiv": module}}, file)
        times["induct"] = yosys(f"script {SCRIPTS}/seq_equiv_induct.ys", os.path.join(work, "induct.log"), work)
        status["induct"] = unproven(os.path.join(work, "status_induct.txt"), os.path.join(work, "proved.json"))
        yosys(f"{make}; write_json equiv.json", os.path.join(work, "equiv.log"), work)
        module = load(os.path.join(work, "equiv.json"))
        names = names_of(module)
        all_lemmas = {lemma_of(cell, names) for cell in module["cells"].values() if cell["type"] == "$equiv"} - {None}
        lemma_model(os.path.join(work, "equiv.json"), work, [all_lemmas])
        text, base_seconds = abc(f"read_aiger base.aig; bmc3 -F {BASE_CYCLES}", os.path.join(work, "bmc.log"), work)
        base_held = f"No output asserted in {BASE_CYCLES} frames" in text
        if not base_held and not asserted(text):
            raise CheckError(f"the bounded run from reset did not finish, see {work}/bmc.log")
        say(f"equiv_simple left {sum(status['seq1'].values())} bits, and -seq 4 {sum(status['seq4'].values())}, "
            f"{times['seq1']:.0f} s in the last round")
        say(f"reachability proved {len(proved)} names in {len(groups) - len(open_groups)} of {len(groups)} groups, "
            f"{times['pdr']:.0f} s")
        say(f"after equiv_induct -seq 20: {sum(status['induct'].values())} bits unproven, {times['induct']:.0f} s")
        say(f"bounded run from reset over {BASE_CYCLES} cycles, {len(all_lemmas)} matched names: "
            f"{'equal' if base_held else 'a difference found'}, {base_seconds:.0f} s")

    left = set(status["induct"]) | set(differ)
    failing_claims = sorted(name for name in left if name in claims)
    failing_registers = sorted(name for name in left if name not in claims)
    passed = not left and base_held

    # release 2.4's gated groups, by kind, and the stage that decided them
    decided_at = {}
    for name in status["seq1"]:
        decided_at[name] = "seq4"
    for name in status["seq4"]:
        decided_at[name] = "pdr" if name in proved else "induct"
    if not os.path.exists(os.path.join(work, "equiv.json")):
        yosys(f"{make}; write_json equiv.json", os.path.join(work, "equiv.log"), work)
    module = load(os.path.join(work, "equiv.json"))
    names = names_of(module)
    readers = {}
    for cell in module["cells"].values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "output":
                for bit in bits:
                    readers.setdefault(bit, []).append(cell)

    def reached(members):
        """Matched names that release 2.4's side reaches from the given
        registers through logic that is not matched."""
        todo = [bit for name, net in module["netnames"].items()
                if name.endswith("_gate") and name.lstrip("$")[:-5] in members for bit in net["bits"]]
        seen, found = set(), set()
        while todo:
            bit = todo.pop()
            if bit in seen or not isinstance(bit, int):
                continue
            seen.add(bit)
            for cell in readers.get(bit, []):
                if cell["type"] == "$equiv":
                    found.update(names[out] for out in cell["connections"]["Y"] if out in names)
                    continue
                todo += [out for port, bits in cell["connections"].items()
                         if cell["port_directions"].get(port) == "output" for out in bits]
        return found

    order = list(STAGES)
    kinds = {}
    for (side, group), (width, members) in sorted(read_groups(os.path.join(work, "groups.tsv")).items()):
        if side != "gate":
            continue
        entry = kinds.setdefault(kind(group), {"copies": 0, "bits": 0, "equal": set(), "dropped": set(), "new": set(),
                                               "matched": set(), "others": set()})
        entry["copies"] += 1
        entry["bits"] += width
        matched = {member for member in members if (member in registers or member in claims) and member not in dropped}
        entry["matched"] |= matched
        entry["others"] |= set(members) - matched
        entry["equal"].update(kind(member) for member in matched)
        entry["dropped"].update(kind(member) for member in members if member in dropped)
        entry["new"].update(kind(member) for member in set(members) - matched - dropped)
    for entry in kinds.values():
        deciding = entry["matched"] | (reached(entry["others"]) if entry["others"] else set())
        entry["open"] = len(deciding & left)
        entry["differ"] = len(deciding & set(differ))
        entry["stage"] = max((decided_at.get(name, "seq1") for name in deciding), key=order.index, default="seq1")
        entry["seconds"] = times[entry["stage"]]
        if entry["stage"] == "pdr":
            entry["seconds"] = max(pdr_seconds.get(name, 0.0) for name in deciding)

    lines = [f"{'group (release 2.4 gate)':<58} {'copies':>6} {'bits':>6}  result"]
    for name, entry in sorted(kinds.items()):
        if entry["differ"]:
            result = f"differs, {entry['differ']} names differ from release 2.3"
        elif entry["open"]:
            result = f"undecided, {entry['open']} names unproven"
        elif not passed:
            result = "-"
        else:
            result = f"decided by {STAGES[entry['stage']]} ({entry['seconds']:.0f} s)"
        lines.append(f"{name:<58} {entry['copies']:>6} {entry['bits']:>6}  {result}")
        for label, key in (("equal to release 2.3", "equal"), ("differ from release 2.3", "dropped"),
                           ("release 2.4 alone", "new")):
            if entry[key]:
                lines.append(f"    {label}: {' '.join(sorted(entry[key]))}")
    with open(os.path.join(out, "groups.txt"), "w") as file:
        file.write("\n".join(lines) + "\n")

    undecided = sorted(name for name, entry in kinds.items() if entry["open"])
    report += [f"dropped from the matching: {len(dropped)} registers"] + [f"  {name}" for name in sorted(dropped)]
    report += [f"outputs and cut pins that differ from reset: {len(differ)}"]
    report += [f"  {name} in cycle {cycle}" for name, cycle in sorted(differ.items())]
    report += [f"unproven outputs and cut pins: {len(failing_claims)}"] + [f"  {name}" for name in failing_claims]
    report += [f"unproven registers: {len(failing_registers)}"] + [f"  {name}" for name in failing_registers]
    report += [f"undecided groups: {len(undecided)}"] + [f"  {name}" for name in undecided]
    with open(os.path.join(out, "report.txt"), "w") as file:
        file.write("\n".join(report) + "\n")

    say(f"{len(dropped)} registers dropped from the matching, {len(failing_claims)} outputs or cut pins "
        f"and {len(failing_registers)} registers unproven")
    for name, cycle in sorted(differ.items()):
        say(f"differs: {name}, cycle {cycle} from reset")
    for name in failing_claims:
        say(f"unproven: {name}")
    for name in undecided:
        say(f"{'differing' if kinds[name]['differ'] else 'undecided'} group: {name}")
    say(f"groups in {out}/groups.txt, report in {out}/report.txt, {time.time() - start:.0f} s in all")
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


try:
    sys.exit(main())
except (CheckError, OSError, json.JSONDecodeError) as error:
    say(f"ERROR: {error}")
    say("FAIL")
    sys.exit(2)
