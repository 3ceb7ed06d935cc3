#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_table import plain, read_liberty, read_netlist, read_text  # noqa: E402

UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def stop(message):
    print(f"vcd activity: {message}")
    print("vcd activity: FAIL")
    sys.exit(1)


def read_vcd(path, scope, window=None):
    if not os.path.isfile(path):
        stop(f"missing file {path}")
    wanted = scope.split(".")
    bits = collections.defaultdict(list)
    timescale = None
    stack = []
    with open(path) as file:
        header = []
        for line in file:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            stop(f"{path}: no $enddefinitions")
        text = " ".join(header)
        found = re.search(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", text)
        if not found or found.group(2) not in UNITS:
            stop(f"{path}: unread $timescale")
        timescale = int(found.group(1)) * UNITS[found.group(2)]
        for declaration in re.findall(r"\$(scope|upscope|var)\b(.*?)\$end", text, re.S):
            kind, body = declaration
            words = body.split()
            if kind == "scope":
                stack.append(words[1])
            elif kind == "upscope":
                stack.pop()
            elif stack == wanted:
                width, code, name = int(words[1]), words[2], plain(words[3])
                if width == 1:
                    bits[code].append(name)
                else:
                    found = re.match(r"\[(\d+):(\d+)\]$", words[4]) if len(words) > 4 else None
                    if not found:
                        stop(f"{path}: {name} is {width} bits wide with no range")
                    high, low = int(found.group(1)), int(found.group(2))
                    step = -1 if high >= low else 1
                    bits[code].append([f"{name}[{bit}]" for bit in range(high, low + step, step)])
        if not bits:
            stop(f"{path}: no variable in scope {scope}")

        # toggles and time high of each bit, from the first time to the last
        value = {}
        toggles = collections.Counter()
        high = collections.Counter()
        unknown = collections.Counter()
        since = {}
        now = None
        first = None

        def settle(key, new):
            old = value.get(key)
            if old == new:
                return
            if old is not None:
                span = now - since[key]
                if old == "1":
                    high[key] += span
                elif old != "0":
                    unknown[key] += span
                if {old, new} == {"0", "1"}:
                    toggles[key] += 1
            value[key] = new
            since[key] = now

        for number, line in enumerate(file, start=len(header) + 1):
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            if line[0] == "#":
                now = int(line[1:])
                if first is None:
                    first = now
                continue
            if now is None:
                stop(f"{path}:{number}: a value before the first time")
            if line[0] in "01xXzZ":
                code = line[1:]
                for name in bits.get(code, []):
                    settle(name, line[0].lower())
            elif line[0] in "bB":
                word, code = line[1:].split()
                for names in bits.get(code, []):
                    word = word.rjust(len(names), "0" if word[0] == "1" else word[0])
                    for name, bit in zip(names, word[-len(names):]):
                        settle(name, bit.lower())
            elif line[0] in "rR":
                stop(f"{path}:{number}: real values are not read")
            else:
                stop(f"{path}:{number}: unread line: {line[:60]}")
        if first is None or now == first:
            stop(f"{path}: no time passes")
        for key in list(value):
            settle(key, "end")
    span = now - first
    if window is not None:
        start, end = (round(value * 1e-9 / timescale) for value in window)
        if first != start or now != end:
            stop(f"{path} runs from {first} to {now} in its time unit, the window from {start} to {end}")
    activity = {}
    for key in value:
        rate = toggles[key] / (span * timescale)
        duty = (high[key] + 0.5 * unknown[key]) / span
        activity[key] = (rate, duty, unknown[key] > 0)
    return activity, span * timescale


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the netlist, such as idle_tb.dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="+", required=True)
    parser.add_argument("--window-log", help="the simulation log, whose FIGURE lines give the window")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    window = None
    if args.window_log:
        figures = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) (\S+)$", read_text(args.window_log), re.M))
        if len(figures) != 2:
            stop(f"{args.window_log}: no FIGURE lines of the window")
        window = (float(figures["idle_start_ns"]), float(figures["idle_end_ns"]))

    cells = read_liberty(args.liberty, args.macro_liberty)
    ports, instances = read_netlist(args.netlist, cells)
    nets, seconds = read_vcd(args.vcd, args.scope, window)

    lines = ["pin\trate\tduty"]
    missing = set()
    for port in sorted(ports):
        if port not in nets:
            missing.add(port)
            continue
        lines.append(f"{port}\t{nets[port][0]:.6g}\t{nets[port][1]:.6g}")
    for name in sorted(instances):
        for pin, net in sorted(instances[name][1].items()):
            if net not in nets:
                missing.add(net)
                continue
            lines.append(f"{name}.{pin}\t{nets[net][0]:.6g}\t{nets[net][1]:.6g}")
    if missing:
        stop(f"{len(missing)} nets of the netlist are not in the VCD, such as {sorted(missing)[0]}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    unknown = sum(1 for entry in nets.values() if entry[2])
    toggling = sum(1 for entry in nets.values() if entry[0] > 0)
    print(f"vcd activity: {len(nets)} nets over {seconds * 1e9:.3f} ns, {toggling} toggle, "
          f"{unknown} unknown for part of the window; {len(lines) - 1} pins and ports written to {args.out}")


if __name__ == "__main__":
    main()
