#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


def stop(message):
    print(f"scan chains: {message}")
    print("scan chains: FAIL")
    sys.exit(1)


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def plain(name):
    return name.replace("\\", "").strip()


def read_outputs(model_files):
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as file:
            for line in file:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = base_name(found.group(1))
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    for pin in found.group(1).split(","):
                        outputs[module].add(pin.strip())
    return outputs


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    header = text.find(");")
    ports = {}
    instances = {}
    raw_names = {}
    body = text[header + 2:]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)", statement)
            direction, high, low, name = found.groups()
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            continue
        if words[0] == "assign":
            stop(f"assign statements are not handled: {statement[:80]}")
        if words[0] == "wire":
            continue
        cell = words[0]
        rest = words[1]
        found = re.match(r"(\\\S+|\S+)\s*\((.*)\)\s*$", rest, re.S)
        if not found:
            stop(f"unparsed statement: {statement[:80]}")
        name = plain(found.group(1))
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", found.group(2)):
            if net:
                pins[pin] = plain(net)
        instances[name] = (cell, pins)
        raw_names[name] = found.group(1)
    return ports, instances, raw_names


def drivers_of(instances, outputs):
    drivers = {}
    unknown = set()
    for name, (cell, pins) in instances.items():
        kind = base_name(cell)
        if kind not in outputs:
            unknown.add(kind)
            continue
        for pin, net in pins.items():
            if pin in outputs[kind]:
                if net in drivers:
                    stop(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    if unknown:
        stop(f"no model gives the pins of {', '.join(sorted(unknown))}")
    return drivers


def trace_chain(chain, ports, instances, drivers, elements=None):
    net = f"scan_out[{chain}]"
    flops = []
    lockups = []
    inversions = 0
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            break
        if net in ports and net != f"scan_out[{chain}]":
            stop(f"chain {chain}: reaches port {net}, not scan_in[{chain}]")
        if net not in drivers:
            stop(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        if name in seen:
            stop(f"chain {chain}: loop at {name}")
        seen.add(name)
        cell, pins = instances[name]
        kind = base_name(cell)
        if FLOP.match(kind):
            if pin != "QN":
                stop(f"chain {chain}: {name} drives the chain from {pin}")
            flops.append(name)
            inversions += 1
            net = pins.get("SI")
            if elements is not None:
                elements.append(("flop", name, cell, inversions))
        elif LATCH.match(kind):
            if not name.startswith("scan_lockup_"):
                stop(f"chain {chain}: latch {name} is not a lockup latch")
            lockups.append(name)
            net = pins.get("D")
            if elements is not None:
                elements.append(("lockup", name, cell, inversions))
        elif BUFFER.match(kind):
            net = pins.get("A")
        elif INVERTER.match(kind):
            inversions += 1
            net = pins.get("A")
        else:
            stop(f"chain {chain}: unexpected cell {cell} ({name}) on the chain")
        if net is None:
            stop(f"chain {chain}: {name} has an open input")
    flops.reverse()
    lockups.reverse()
    if elements is not None:
        elements.reverse()
        # each element's count ran from its input to scan_out, and now runs
        # from scan_in to its input
        elements[:] = [(kind, name, cell, (inversions - after) % 2) for kind, name, cell, after in elements]
    return flops, lockups, inversions % 2


def write_description(path, netlist, chains, elements, period):
    with open(path, "w") as file:
        file.write(f"# scan chains of {os.path.basename(netlist)}, one block of lines for each chain\n")
        file.write("# setting: name, value, meaning\n")
        file.write("# chain: index, scan-in port, scan-out port, flops, lockup latches, inversion from scan-in to scan-out\n")
        file.write("# flop, lockup: chain, shift position of the flop (of the flop before a lockup), instance, cell,\n")
        file.write("#   inversion from scan-in to the element's scan input\n")
        file.write("setting\ttest_mode\t1\theld for the whole test\n")
        file.write("setting\tscan_en\t1\tshift, 0 captures\n")
        file.write(f"setting\tshift_clock\tclk\t{period / 1000:g} ns period, rising edge\n")
        for chain, ((flops, lockups, inverted), items) in enumerate(zip(chains, elements)):
            file.write(f"chain\t{chain}\tscan_in[{chain}]\tscan_out[{chain}]\t{len(flops)}\t{len(lockups)}\t{inverted}\n")
            position = 0
            for kind, name, cell, inversion in items:
                if kind == "flop":
                    position += 1
                file.write(f"{kind}\t{chain}\t{position}\t{name}\t{cell}\t{inversion}\n")


def enable_source(net, ports, instances, drivers):
    inversions = 0
    while net not in ports:
        if net not in drivers:
            return None
        name, _ = drivers[net]
        cell, pins = instances[name]
        kind = base_name(cell)
        if INVERTER.match(kind):
            inversions += 1
        elif not BUFFER.match(kind):
            return None
        net = pins.get("A")
    return net if inversions % 2 == 0 else "~" + net


def read_report(path):
    chains = {}
    with open(path) as file:
        next(file)
        for line in file:
            fields = line.rstrip("\n").split("\t")
            chains.setdefault(int(fields[0]), []).append(plain(fields[2]))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--lengths", default="522,523")
    parser.add_argument("--report")
    parser.add_argument("--out")
    parser.add_argument("--describe", help="write the chains element by element, from scan-in to scan-out")
    parser.add_argument("--shift-period", type=float, default=5000, help="shift clock period in ps, for --describe")
    parser.add_argument("--swap", help="write a copy of the netlist with the SI nets of two flops swapped")
    parser.add_argument("--swap-out")
    arguments = parser.parse_args()

    model_files = []
    for pattern in arguments.models:
        model_files.extend(sorted(glob.glob(pattern)))
    outputs = read_outputs(model_files)
    ports, instances, raw_names = read_netlist(arguments.netlist)
    drivers = drivers_of(instances, outputs)

    failures = []
    chains = []
    elements = []
    for chain in range(arguments.chains):
        elements.append([])
        chains.append(trace_chain(chain, ports, instances, drivers, elements[-1]))

    # every scan flop once, on scan_en
    scan_flops = {name for name, (cell, _) in instances.items() if FLOP.match(base_name(cell))}
    on_chains = [name for flops, _, _ in chains for name in flops]
    if len(on_chains) != len(set(on_chains)):
        failures.append("a flop sits on two chains")
    missing = scan_flops - set(on_chains)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
    for name in sorted(scan_flops):
        source = enable_source(instances[name][1].get("SE"), ports, instances, drivers)
        if source != "scan_en":
            failures.append(f"{name}: SE comes from {source}, not scan_en")
            break

    # lengths
    allowed = {int(length) for length in arguments.lengths.split(",")}
    lengths = [len(flops) for flops, _, _ in chains]
    for chain, length in enumerate(lengths):
        if length not in allowed:
            failures.append(f"chain {chain} has {length} flops, not {arguments.lengths}")
    if max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")

    # order against the layout's scan report
    if arguments.report:
        report = read_report(arguments.report)
        for chain, (flops, _, _) in enumerate(chains):
            if report.get(chain) != flops:
                listed = report.get(chain, [])
                first = next((i for i, (a, b) in enumerate(zip(listed, flops)) if a != b),
                             min(len(listed), len(flops)))
                failures.append(f"chain {chain} differs from the scan report at position {first}")

    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("# chain flops inverted lockups\n")
            for chain, (flops, lockups, inverted) in enumerate(chains):
                file.write(f"{chain} {len(flops)} {inverted} {len(lockups)}\n")
    if arguments.describe:
        write_description(arguments.describe, arguments.netlist, chains, elements, arguments.shift_period)

    # bad input: two SI pins traded between chains 0 and 1 at one position, so that the
    # lengths stay the same and only the shifted data can tell
    if arguments.swap:
        position = int(arguments.swap)
        first = chains[0][0][position]
        second = chains[1][0][position]
        with open(arguments.netlist) as file:
            text = file.read()
        nets = [instances[first][1]["SI"], instances[second][1]["SI"]]
        for name, old, new in ((first, nets[0], nets[1]), (second, nets[1], nets[0])):
            start = text.find(" " + raw_names[name] + " ")
            if start < 0:
                stop(f"{name} not found for the swap")
            end = text.find(";", start)
            block, count = re.subn(r"\.SI\(" + re.escape(old) + r"\)", f".SI({new})", text[start:end])
            if count != 1:
                stop(f"SI of {name} not found for the swap")
            text = text[:start] + block + text[end:]
        with open(arguments.swap_out, "w") as file:
            file.write(text)
        print(f"scan chains: SI of {first} and {second} swapped in {arguments.swap_out}")

    counts = sorted(set(lengths))
    lockups = sum(len(latches) for _, latches, _ in chains)
    print(f"scan chains: {len(on_chains)} flops in {len(chains)} chains of "
          f"{' or '.join(str(c) for c in counts)}, {lockups} lockup latches, "
          f"{sum(inv for _, _, inv in chains)} chains inverting")
    for failure in failures:
        print(f"scan chains: {failure}")
    print(f"scan chains: {'PASS' if not failures else 'FAIL'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
