#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib

NETS = ["VDD", "VSS"]


def stop(message):
    print(f"ir alignments: {message}")
    print("ir alignments: FAIL")
    sys.exit(1)


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def signoff_drops(report_path):
    """Sign-off's drop on each rail in percent, from the items of its ir check."""
    if not os.path.isfile(report_path):
        stop(f"missing file {report_path}")
    with open(report_path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or check.get("status") not in ("pass", "fail"):
        stop(f"sign-off's ir check in {report_path} did not run")
    drops = {}
    for item in check.get("items", []):
        name = re.fullmatch(r"drop/(\w+)", str(item.get("name", "")))
        value = re.match(r"([0-9.]+) %", str(item.get("text", "")))
        if name and value and number(value[1]) is not None:
            drops[name[1]] = float(value[1])
    missing = [net for net in NETS if net not in drops]
    if missing:
        stop(f"no drop of {', '.join(missing)} in the ir check of {report_path}")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if number(str(figure)) is None or abs(float(figure) - max(drops.values())) > 0.001:
        stop(f"ir_drop_pct of {report_path} ({figure}) is not the worst of its rails {drops}")
    return drops, report.get("figures", {})


def nominal_voltage(power_tcl):
    """The supply of the first Liberty file of sign-off's power run."""
    with open(power_tcl) as file:
        listed = re.search(r"^set ::so::libs \[list (.*)\]$", file.read(), re.M)
    if not listed:
        stop(f"no Liberty list in {power_tcl}")
    first = listed[1].split()[0].strip('"{}')
    if not os.path.isfile(first):
        stop(f"missing file {first}")
    with (gzip.open if first.endswith(".gz") else open)(first, "rt") as file:
        for line in file:
            found = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
            if found:
                return float(found[1])
    stop(f"no nom_voltage in {first}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lefs", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's run folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--step-x", type=float, default=10.0)
    parser.add_argument("--step-y", type=float, default=5.0)
    parser.add_argument("--refine-y", type=float, default=0.1)
    parser.add_argument("--refine-y-span", type=float, default=2.5, help="0 for the grid alone")
    parser.add_argument("--refine-x", type=float, default=2.0)
    parser.add_argument("--refine-x-span", type=float, default=25.0, help="0 for the grid alone")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--tolerance", type=float, default=0.05, help="percentage points")
    parser.add_argument("--workers", type=int, default=8, help="solver sessions of one thread each")
    parser.add_argument("--threads", type=int, default=4, help="threads of the power window")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default="openroad")
    args = parser.parse_args()
    start = time.time()

    inputs = {name: os.path.join(args.signoff, name) for name in
              ["power/power.tcl", "activity/activity.tcl", "parasitics/TT.spef", "report.json"]}
    for path in [args.layout, args.limits, *inputs.values()]:
        if not os.path.isfile(path):
            stop(f"missing file {path}")
    with open(args.limits, "rb") as file:
        limits = tomllib.load(file)
    limit = limits.get("limits", {}).get("ir_drop_pct")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if number(str(limit)) is None or not macro_mw:
        stop(f"no [limits] ir_drop_pct or [power] macro_mw in {args.limits}")
    signoff, report_figures = signoff_drops(inputs["report.json"])
    supply = nominal_voltage(inputs["power/power.tcl"])
    here = os.path.dirname(os.path.abspath(__file__))

    steps = []
    for step in (args.step_x, args.step_y):
        count = round(args.pitch / step)
        if count < 1 or abs(count * step - args.pitch) > 1e-9:
            stop(f"the step {step:g} um does not divide the pitch {args.pitch:g} um")
        steps.append([round(index * step, 3) for index in range(count)])
    offsets = [(dx, dy) for dy in steps[1] for dx in steps[0]]

    os.makedirs(args.out, exist_ok=True)

    # instance power at the peak workload, from sign-off's Liberty list,
    # activity and parasitics, which must add up to sign-off's power
    os.makedirs(os.path.join(args.out, "power"), exist_ok=True)
    power_table = os.path.join(args.out, "power", "instances.tsv")
    if os.path.exists(power_table):
        os.remove(power_table)
    env = dict(os.environ, POWER_LEFS=args.lefs, POWER_SIGNOFF_TCL=inputs["power/power.tcl"], POWER_DEF=args.layout,
               POWER_SPEF=inputs["parasitics/TT.spef"], POWER_ACTIVITY_TCL=inputs["activity/activity.tcl"],
               POWER_OUT=os.path.join(args.out, "power"))
    command = [args.openroad, "-no_splash", "-threads", str(args.threads), "-exit", os.path.join(here, "power_window.tcl")]
    with open(os.path.join(args.out, "power", "window.log"), "w") as log:
        try:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "a time-out"
    if status != 0 or not os.path.isfile(power_table):
        stop(f"the power window ended with {status}; see {args.out}/power/window.log")
    cells_w, macros = 0.0, 0
    with open(power_table) as file:
        header = file.readline().rstrip("\n").split("\t")
        for line in file:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            if number(row.get("total_w", "")) is None:
                stop(f"unreadable row in {power_table}: {line.strip()}")
            cells_w += float(row["total_w"])
            if row.get("cell") in macro_mw:
                cells_w += 1e-3 * float(macro_mw[row["cell"]])
                macros += 1
    signoff_mw = number(str(report_figures.get("power_mw")))
    if signoff_mw is None or abs(1e3 * cells_w - signoff_mw) > 1e-3 * signoff_mw:
        stop(f"the power window gives {1e3 * cells_w:.3f} mW with {macros} SRAMs, sign-off {signoff_mw} mW")
    print(f"ir alignments: {1e3 * cells_w:.3f} mW with {macros} SRAMs at the specification's figures, "
          f"sign-off {signoff_mw:.3f} mW, at {supply:g} V")

    # the grid, then a line in y and one in x through each rail's worst
    found = {net: {} for net in NETS}
    run_alignments(args, here, "grid", {net: offsets for net in NETS}, found, power_table, supply, macro_mw, start)
    print(f"ir alignments: {len(offsets)} alignments a rail at a {args.pitch:g} um pitch, "
          f"{args.step_x:g} um steps in x and {args.step_y:g} um in y")
    lines = {net: [] for net in NETS}
    for axis, step, span in ((1, args.refine_y, args.refine_y_span), (0, args.refine_x, args.refine_x_span)):
        count = round(span / step)
        batch = {}
        for net in NETS:
            centre = max(found[net], key=lambda offset: found[net][offset]["pct"])
            batch[net] = []
            for index in range(-count, count + 1):
                offset = list(centre)
                offset[axis] = round((centre[axis] + index * step) % args.pitch, 3)
                if tuple(offset) not in found[net] and tuple(offset) not in batch[net]:
                    batch[net].append(tuple(offset))
            lines[net].append((axis, centre, sorted(batch[net] + [centre], key=lambda offset: offset[axis])))
        run_alignments(args, here, "xy"[axis], batch, found, power_table, supply, macro_mw, start)
    print(f"ir alignments: lines through each rail's worst, {args.refine_y:g} um steps within "
          f"{args.refine_y_span:g} um in y and {args.refine_x:g} um steps within {args.refine_x_span:g} um in x")

    # the drop table of each rail, dy down and dx across
    for net in NETS:
        print(f"ir alignments: {net} drop in % at the peak workload, bump grid moved by dx (across) and dy (down) in um")
        print("ir alignments: " + " " * 6 + "".join(f"{dx:>7g}" for dx in steps[0]))
        for dy in steps[1]:
            print(f"ir alignments: {dy:>6g}" + "".join(f"{found[net][(dx, dy)]['pct']:>7.3f}" for dx in steps[0]))
        for axis, centre, line in lines[net]:
            if len(line) < 2:
                continue
            print(f"ir alignments: {net} along d{'xy'[axis]} at d{'yx'[axis]} {centre[1 - axis]:g}: " + ", ".join(
                f"{offset[axis]:g} {found[net][offset]['pct']:.3f}" for offset in line))

    failures, over_limit = [], []
    print("ir alignments: rail  centred (own, sign-off)  worst at dx, dy (place)  best at dx, dy")
    for net in NETS:
        centred = found[net][(0.0, 0.0)]["pct"]
        worst_key = max(found[net], key=lambda offset: found[net][offset]["pct"])
        best_key = min(found[net], key=lambda offset: found[net][offset]["pct"])
        worst, best = found[net][worst_key], found[net][best_key]
        print(f"ir alignments: {net}  {centred:.3f} %, {signoff[net]:.3f} %  "
              f"{worst['pct']:.3f} % ({worst['mv']:.2f} mV) at {worst_key[0]:g}, {worst_key[1]:g} "
              f"(x {float(worst['x_um']):.1f}, y {float(worst['y_um']):.1f} um, {worst['instance']}, {worst['bumps']} bumps)  "
              f"{best['pct']:.3f} % at {best_key[0]:g}, {best_key[1]:g}")
        if abs(centred - signoff[net]) > args.tolerance:
            failures.append(f"{net} at the centred alignment reads {centred:.3f} % against sign-off's {signoff[net]:.3f} %, "
                            f"more than {args.tolerance:g} points apart")
        over = [offset for offset in found[net] if found[net][offset]["pct"] > float(limit)]
        if over:
            over_limit.append(f"{net} is over {float(limit):g} % at {len(over)} of {len(found[net])} alignments, "
                              f"at most {worst['pct']:.3f} % at dx {worst_key[0]:g}, dy {worst_key[1]:g}")
    print(f"ir alignments: {time.time() - start:.0f} s")

    # a miss that the pending list holds under this check's key stays open
    listed = pending_row(args.pending, "ir-alignments")
    for failure in failures + over_limit:
        print(f"ir alignments: {failure}")
    if failures or (over_limit and not listed):
        print("ir alignments: FAIL")
        sys.exit(1)
    if listed and not over_limit:
        print(f"ir alignments: {args.pending} lists ir-alignments, but no alignment is over the limit: remove the row")
        print("ir alignments: FAIL")
        sys.exit(1)
    if listed:
        print(f"ir alignments: OPEN, listed in {args.pending}: {listed}")
        return
    print("ir alignments: PASS")


def pending_row(path, key):
    if not path or not os.path.isfile(path):
        return None
    with open(path) as file:
        for line in file:
            words = line.split(None, 1)
            if words and words[0] == key:
                return words[1].strip() if len(words) > 1 else ""
    return None


def run_alignments(args, here, name, offsets, found, power_table, supply, macro_mw, start):
    """Each rail's alignments dealt out to its share of the workers, one solver session each."""
    share = max(1, args.workers // len(NETS))
    jobs = []
    for net in NETS:
        for part in range(share):
            mine = offsets[net][part::share]
            if not mine:
                continue
            stem = os.path.join(args.out, f"{name}.{net}.{part}")
            env = dict(os.environ, IR_LEFS=args.lefs, IR_DEF=args.layout, IR_POWER=power_table,
                       IR_SUPPLY=f"{supply:g}", IR_NET=net, IR_PITCH=f"{args.pitch:g}", IR_TABLE=stem + ".tsv",
                       IR_OFFSETS=" ".join(f"{dx:g},{dy:g}" for dx, dy in mine),
                       IR_MACRO_MW=" ".join(f"{macro} {mw}" for macro, mw in macro_mw.items()))
            if os.path.exists(stem + ".tsv"):
                os.remove(stem + ".tsv")
            log = open(stem + ".log", "w")
            command = [args.openroad, "-no_splash", "-threads", "1", "-exit", os.path.join(here, "ir_alignments.tcl")]
            jobs.append((net, stem, log, subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT)))

    failed = []
    for net, stem, log, process in jobs:
        try:
            status = process.wait(timeout=max(1, args.timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "a time-out"
        log.close()
        with open(stem + ".log", errors="replace") as file:
            text = file.read()
        if status != 0 or re.search(r"\[ERROR|^Error", text, re.M):
            failed.append(f"{stem}.log ended with {status}")
        elif re.search(r"PSM-007[123]\]", text):
            failed.append(f"{stem}.log: the solver found no node under some feed points and made up its own")
    if failed:
        stop("; ".join(failed))

    for net, stem, _, _ in jobs:
        if not os.path.isfile(stem + ".tsv"):
            stop(f"missing file {stem}.tsv")
        with open(stem + ".tsv") as file:
            header = file.readline().rstrip("\n").split("\t")
            for line in file:
                row = dict(zip(header, line.rstrip("\n").split("\t")))
                values = [number(row.get(key, "")) for key in ["dx", "dy", "bumps", "drop_mv", "drop_pct", "x_um", "y_um"]]
                if row.get("net") != net or None in values:
                    stop(f"unreadable row in {stem}.tsv: {line.strip()}")
                key = (round(values[0], 3), round(values[1], 3))
                if key in found[net]:
                    stop(f"{net} twice at dx {key[0]:g}, dy {key[1]:g} in {stem}.tsv")
                found[net][key] = row | {"pct": values[4], "mv": values[3]}
    for net in NETS:
        missing = [offset for offset in offsets[net] if offset not in found[net]]
        if missing:
            stop(f"{net} has no figure at {len(missing)} alignments, the first dx {missing[0][0]:g}, dy {missing[0][1]:g}")


if __name__ == "__main__":
    main()
