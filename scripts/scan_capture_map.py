#!/usr/bin/env python3
"""Chain map and reference netlist for the scan capture run."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

REGISTER = re.compile(r"^(DFF|SDF)")
LATCH = re.compile(r"^(DLL|DHL|DLH)")


def stop(message):
    print(f"capture map: {message}")
    print("capture map: FAIL")
    sys.exit(1)


def trace(chain, ports, instances, drivers):
    """Elements from scan_in to scan_out: (kind, name, inverts)."""
    net = f"scan_out[{chain}]"
    elements = []
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in ports and net != f"scan_out[{chain}]":
            stop(f"chain {chain}: reaches port {net}, not scan_in[{chain}]")
        if net not in drivers:
            stop(f"chain {chain}: net {net} has no driver")
        name, pin = drivers[net]
        if name in seen:
            stop(f"chain {chain}: loop at {name}")
        seen.add(name)
        cell, pins = instances[name]
        kind = scan_chains.base_name(cell)
        if scan_chains.FLOP.match(kind):
            if pin != "QN":
                stop(f"chain {chain}: {name} drives the chain from {pin}")
            elements.append(("flop", name, 1))
            net = pins.get("SI")
        elif scan_chains.LATCH.match(kind):
            if not name.startswith("scan_lockup_"):
                stop(f"chain {chain}: latch {name} is not a lockup latch")
            elements.append(("lockup", name, 0))
            net = pins.get("D")
        elif scan_chains.BUFFER.match(kind):
            elements.append(("buffer", name, 0))
            net = pins.get("A")
        elif scan_chains.INVERTER.match(kind):
            elements.append(("inverter", name, 1))
            net = pins.get("A")
        else:
            stop(f"chain {chain}: unexpected cell {cell} ({name}) on the chain")
        if net is None:
            stop(f"chain {chain}: {name} has an open input")
    elements.reverse()
    return elements


def read_instances(path):
    """Cell and name of every instance, for a netlist that is only paired by name."""
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for cell, name in re.findall(r"(?:^|;)\s*(\w+)\s+(\\\S+|\w+)\s*\(", text):
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        instances[scan_chains.plain(name)] = cell
    return text, instances


def output_pin(kind, outputs):
    # the model files also hold primitives, whose lower-case pins read_outputs gives to the
    # module before them
    pins = outputs.get(kind, set()) & {"Q", "QN"}
    if len(pins) != 1:
        stop(f"register cell {kind} has outputs {sorted(outputs.get(kind, set()))}, not one Q or QN")
    return pins.pop()


def macro_shape(kind, model_files):
    for path in model_files:
        with open(path) as file:
            text = file.read()
        found = re.search(r"\bmodule\s+" + re.escape(kind) + r"\b(.*?)\bendmodule", text, re.S)
        if not found:
            continue
        body = found.group(1)
        bits = re.search(r"parameter\s+BITS\s*=\s*(\d+)", body)
        words = re.search(r"parameter\s+WORD_DEPTH\s*=\s*(\d+)", body)
        if not (bits and words and re.search(r"\breg\s*\[[^\]]*\]\s*mem\b", body)
                and re.search(r"\boutput\s+reg\s*\[[^\]]*\]\s*rd_out\b", body)):
            stop(f"the model of {kind} has no BITS, WORD_DEPTH, mem or rd_out to deposit into")
        return int(bits.group(1)), int(words.group(1))
    stop(f"no model of the macro {kind}")


PORTS = {}


def model_ports(kind, model_files):
    if kind not in PORTS:
        PORTS[kind] = find_ports(kind, model_files)
    return PORTS[kind]


def find_ports(kind, model_files):
    for path in model_files:
        with open(path) as file:
            text = file.read()
        found = re.search(r"\bmodule\s+" + re.escape(kind) + r"_ASAP7_75t_[LRS]+\s*\(([^)]*)\)", text)
        if found:
            return [pin.strip() for pin in found.group(1).split(",")]
    return None


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the netlist under test, with its chains")
    parser.add_argument("reference", help="the reference netlist, without chains")
    parser.add_argument("--models", nargs="+", required=True, help="cell models, as for scan_chains.py")
    parser.add_argument("--macro-models", nargs="+", required=True, help="the SRAM models")
    parser.add_argument("--chains", type=int, default=24)
    parser.add_argument("--out-dir", required=True)
    arguments = parser.parse_args()

    model_files = []
    for pattern in arguments.models:
        model_files.extend(sorted(glob.glob(pattern)))
    macro_files = []
    for pattern in arguments.macro_models:
        macro_files.extend(sorted(glob.glob(pattern)))
    macro_kinds = set()
    for path in macro_files:
        with open(path) as file:
            macro_kinds.update(re.findall(r"^\s*module\s+(\w+)", file.read(), re.M))
    outputs = scan_chains.read_outputs(model_files)

    # netlist under test
    ports, instances, _ = scan_chains.read_netlist(arguments.netlist)
    drivers = scan_chains.drivers_of(instances, outputs)
    chains = []
    for chain in range(arguments.chains):
        elements = trace(chain, ports, instances, drivers)
        # the same chain as scan_chains.py traces, flop for flop
        flops, lockups, inverted = scan_chains.trace_chain(chain, ports, instances, drivers)
        mine = [name for kind, name, _ in elements if kind == "flop"]
        parity = sum(inverts for _, _, inverts in elements) % 2
        if mine != flops or parity != inverted or len(lockups) != sum(k == "lockup" for k, _, _ in elements):
            stop(f"chain {chain}: the trace differs from scan_chains.py")
        chains.append(elements)

    flop_rows = []
    chain_rows = []
    for chain, elements in enumerate(chains):
        inversions = 0
        latches = 0
        position = 0
        for kind, name, inverts in elements:
            if kind == "flop":
                flop_rows.append((chain, position, inversions % 2, latches, name))
                position += 1
            if kind == "lockup":
                latches += 1
            inversions += inverts
        chain_rows.append((chain, position, inversions % 2, latches))
    scan_flops = {row[4] for row in flop_rows}
    if len(scan_flops) != len(flop_rows):
        stop("a flop sits on two chains")
    missing = [name for name, (cell, _) in instances.items()
               if scan_chains.FLOP.match(scan_chains.base_name(cell)) and name not in scan_flops]
    if missing:
        stop(f"{len(missing)} scan flops on no chain, e.g. {missing[0]}")
    other_registers = {name: scan_chains.base_name(cell) for name, (cell, _) in instances.items()
                       if REGISTER.match(scan_chains.base_name(cell)) and name not in scan_flops}
    macros = {name: cell for name, (cell, _) in instances.items() if cell in macro_kinds}

    # reference, paired by name
    reference_text, reference = read_instances(arguments.reference)
    reference_registers = {name: scan_chains.base_name(cell) for name, cell in reference.items()
                           if REGISTER.match(scan_chains.base_name(cell))}
    reference_latches = [name for name, cell in reference.items() if LATCH.match(scan_chains.base_name(cell))]
    if reference_latches:
        stop(f"the reference holds latches that are neither set nor paired, e.g. {reference_latches[0]}")
    unpaired = sorted(scan_flops - set(reference_registers))
    if unpaired:
        stop(f"{len(unpaired)} scan flops have no register of the same name in the reference, "
             f"e.g. {unpaired[0]}")
    unpaired = sorted(set(other_registers) - set(reference_registers))
    if unpaired:
        stop(f"{len(unpaired)} registers on no chain are missing from the reference, e.g. {unpaired[0]}")
    unpaired = sorted(set(reference_registers) - scan_flops - set(other_registers))
    if unpaired:
        stop(f"{len(unpaired)} registers of the reference are in no chain and not in the netlist, "
             f"e.g. {unpaired[0]}")
    reference_macros = {name: cell for name, cell in reference.items() if cell in macro_kinds}
    if reference_macros != macros:
        stop(f"the SRAMs differ: {len(macros)} in the netlist, {len(reference_macros)} in the reference "
             f"or of other kinds")
    for kind in sorted(set(reference_registers.values()) | set(other_registers.values())):
        output_pin(kind, outputs)

    os.makedirs(arguments.out_dir, exist_ok=True)

    # the bench's table
    with open(os.path.join(arguments.out_dir, "capture_map.txt"), "w") as file:
        file.write(f"# traced from {arguments.netlist}\n")
        file.write("# chain CHAIN FLOPS INVERTED LOCKUPS\n")
        for chain, length, inverted, latches in chain_rows:
            file.write(f"chain {chain} {length} {inverted} {latches}\n")
        file.write("# flop INDEX CHAIN POSITION INVERSIONS_BEFORE LOCKUPS_BEFORE NAME\n")
        for index, (chain, position, inversions, latches, name) in enumerate(flop_rows):
            file.write(f"flop {index} {chain} {position} {inversions} {latches} {name}\n")

    # The bench sets the reference's scan registers in parallel, apart from the chains: each
    # becomes the kit's scan flop of the same drive, with SE on the reference's new input
    # capture_set and SI on capture_load[i], i the flop's index in the map, so that one edge of
    # the reference's clock with capture_set high loads the state. D, CLK and QN stay as
    # synthesized. The kit's flops hold their state in a primitive, which the simulator's
    # deposit does not reach; a force on each output, or behavioural registers that the bench
    # reads, slowed the whole run some fifteenfold.
    flop_index = {row[4]: index for index, row in enumerate(flop_rows)}
    swaps = {}
    for name in scan_flops:
        cell = reference[name]
        found = re.match(r"^DFFHQN(x\d+)(_ASAP7_75t_\w+)$", cell)
        if not found or model_ports(scan_chains.base_name(cell), model_files) != ["QN", "D", "CLK"]:
            stop(f"cannot set {cell} ({name}): only rising-edge flops with QN, D and CLK are handled")
        scan_cell = f"SDFH{found.group(1)}{found.group(2)}"
        if model_ports(scan_chains.base_name(scan_cell), model_files) != ["QN", "D", "SE", "SI", "CLK"]:
            stop(f"no scan flop {scan_cell} with QN, D, SE, SI and CLK for {cell}")
        swaps[cell] = scan_cell

    def swap(match):
        name = scan_chains.plain(match.group(4))
        if name in scan_flops and match.group(2) == reference[name]:
            swap.count += 1
            index = flop_index[name]
            return (match.group(1) + swaps[match.group(2)] + match.group(3) + match.group(4) + match.group(5)
                    + f" .SE(capture_set), .SI(capture_load[{index}]),")
        return match.group(0)
    swap.count = 0

    with open(arguments.reference) as file:
        original = file.read()
    found = re.search(r"\bmodule\s+(\w+)\s*\(", reference_text)
    top = found.group(1)
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(([^;]*)\)\s*;", original)
    if not header:
        stop("cannot rename the reference's module")
    renamed = (original[:header.start()] + f"module {top}_reference (capture_set, capture_load, "
               + header.group(1) + ");\n"
               + "  input capture_set;\n"
               + f"  input [{len(flop_rows) - 1}:0] capture_load;\n"
               + original[header.end():])
    renamed = re.sub(r"^([ \t]*)(\w+)([ \t]+)(\\\S+|\w+)([ \t]*\()", swap, renamed, flags=re.M)
    if swap.count != len(scan_flops):
        stop(f"{swap.count} of the reference's {len(scan_flops)} scan registers could be set")
    with open(os.path.join(arguments.out_dir, f"{top}_reference.v"), "w") as file:
        file.write(renamed)

    # the bench's code; a register's value is the complement of QN, or Q
    others = sorted(other_registers)
    macro_names = sorted(macros)
    shapes = [macro_shape(macros[name], macro_files) for name in macro_names]
    width = max([b for b, _ in shapes] + [1])

    def value(scope, name, kind):
        pin = output_pin(kind, outputs)
        return f"~{scope}.{escaped(name)}.QN" if pin == "QN" else f"{scope}.{escaped(name)}.Q"

    lines = [
        "// generated by scripts/scan_capture_map.py; do not edit",
        f"// netlist {arguments.netlist}",
        f"// reference {arguments.reference}",
        f"localparam int MAP_FLOPS = {len(flop_rows)};",
        f"localparam int MAP_OTHERS = {len(others)};",
        f"localparam int MAP_MACROS = {len(macro_names)};",
        f"localparam int MAP_MACRO_WORDS = {max([w for _, w in shapes] + [1])};",
        "localparam string MAP_OTHER_NAMES [MAP_OTHERS] = '{",
        ",\n".join(f'  "{name}"' for name in others),
        "};",
        "localparam string MAP_MACRO_NAMES [MAP_MACROS] = '{",
        ",\n".join(f'  "{name}"' for name in macro_names),
        "};",
        "",
        "logic loaded [MAP_FLOPS];",
        "logic ref_value [MAP_FLOPS];",
        "logic dut_value [MAP_FLOPS];",
        "logic other_ref [MAP_OTHERS];",
        "logic other_dut [MAP_OTHERS];",
        f"logic [{width - 1}:0] sram_words [MAP_MACROS][MAP_MACRO_WORDS];",
        f"logic [{width - 1}:0] sram_read [MAP_MACROS];",
        "",
    ]
    lines.append("// every scan flop read by name in both designs, apart from the chains")
    lines.append("task read_flops();")
    for index, (_, _, _, _, name) in enumerate(flop_rows):
        lines.append(f"  ref_value[{index}] = {value('reference', name, scan_chains.base_name(swaps[reference[name]]))};")
        lines.append(f"  dut_value[{index}] = {value('dut', name, scan_chains.base_name(instances[name][0]))};")
    lines.append("endtask")
    lines.append("")
    lines.append("// the registers on no chain, kit cells in both")
    lines.append("task read_others();")
    for index, name in enumerate(others):
        lines.append(f"  other_ref[{index}] = {value('reference', name, reference_registers[name])};")
        lines.append(f"  other_dut[{index}] = {value('dut', name, other_registers[name])};")
    lines.append("endtask")
    lines.append("")
    lines.append("// the same SRAM contents and read data in both designs")
    lines.append("task deposit_srams();")
    for index, (name, (bits, words)) in enumerate(zip(macro_names, shapes)):
        lines.append(f"  for (int w = 0; w < {words}; w++) begin")
        lines.append(f"    dut.{escaped(name)}.mem[w] = sram_words[{index}][w][{bits - 1}:0];")
        lines.append(f"    reference.{escaped(name)}.mem[w] = sram_words[{index}][w][{bits - 1}:0];")
        lines.append("  end")
        lines.append(f"  dut.{escaped(name)}.rd_out = sram_read[{index}][{bits - 1}:0];")
        lines.append(f"  reference.{escaped(name)}.rd_out = sram_read[{index}][{bits - 1}:0];")
    lines.append("endtask")
    lines.append("")
    lines.append("task compare_srams(inout int compared, inout int differ, inout int unknown);")
    for index, (name, (bits, words)) in enumerate(zip(macro_names, shapes)):
        dut_word = f"dut.{escaped(name)}.mem[w]"
        ref_word = f"reference.{escaped(name)}.mem[w]"
        lines.append(f"  for (int w = 0; w < {words}; w++) begin")
        lines.append("    compared++;")
        lines.append(f"    if ($isunknown({ref_word})) unknown++;")
        lines.append(f"    if ({dut_word} !== {ref_word}) begin")
        lines.append("      differ++;")
        lines.append(f'      if (differ <= 5) $display("ERROR: SRAM %s word %0d: %h, reference %h", '
                     f'MAP_MACRO_NAMES[{index}], w, {dut_word}, {ref_word});')
        lines.append("    end")
        lines.append("  end")
    lines.append("endtask")
    with open(os.path.join(arguments.out_dir, "capture_access.svh"), "w") as file:
        file.write("\n".join(lines) + "\n")

    behind = sum(1 for row in flop_rows if row[3] % 2)
    print(f"capture map: {len(flop_rows)} scan flops in {len(chain_rows)} chains, "
          f"{sum(row[3] for row in chain_rows)} lockup latches, {behind} flops behind a lockup latch")
    print(f"capture map: every scan flop paired by name with a register of {arguments.reference}; "
          f"{len(others)} registers on no chain in both, {len(macro_names)} SRAMs")
    print("capture map: PASS")


if __name__ == "__main__":
    main()
